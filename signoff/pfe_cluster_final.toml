# Cluster partition sign-off, range-noise revision
include = "signoff/pfe_cluster.limits.toml"
design = "designs/pfe_cluster_final.json"
name = "pfe_cluster-final"

[files]
synth = "build/flow/pfe_cluster/results/asap7/pfe_cluster/final/1_2_yosys.v"
odb = "build/flow/pfe_cluster/results/asap7/pfe_cluster/final/6_final.odb"
gds = "build/flow/pfe_cluster/results/asap7/pfe_cluster/final/6_final.gds"

# Pins, their order and the outline stay those of the base layout
[frozen]
start = "build/flow/pfe_cluster/results/asap7/pfe_cluster/base/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "both revisions share one outline and one pin plan, so the top places either cluster unchanged"

[[macro]]
name = "fakeram_256x64"

# The kit ships no usable model of this SRAM
[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

# The bench that tests the cluster where it stands also holds the top's store
[[macro]]
name = "fakeram_256x128"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "declared with the scan ports so that the cluster's test interface matches the top's; the cluster has no synchronizer or reset bypass for it to switch"

[[mode]]
name = "func"
sdc = ["constraints/pfe_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfe_cluster.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the clock gates' test enables are wired into the placed database, and the chains are stitched there"

# Boundary budgets: the top keeps 60% of the period on each side
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"

# Power from the workload's sustained scoring only
[power]
workload = "test=workload,revision=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
