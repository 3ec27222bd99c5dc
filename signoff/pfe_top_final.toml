# Tarboro-PFE top sign-off, range-noise revision

include = "signoff/pfe_top.limits.toml"
name = "pfe_top-final"
design = "designs/pfe_top_final.json"

[vars]
# The cluster's views come from its routed final run. An early run can point
# them at the views written from the placed cluster instead, with
# -D cluster_views=build/flow/pfe_top/views.
cluster_views = "build/flow/pfe_cluster/results/asap7/pfe_cluster/final"
cluster_gds = "build/flow/pfe_cluster/results/asap7/pfe_cluster/final/6_final.gds"

[files]
synth = "build/flow/pfe_top/results/asap7/pfe_top/final/1_2_yosys.v"
odb = "build/flow/pfe_top/results/asap7/pfe_top/final/6_final.odb"
gds = "build/flow/pfe_top/results/asap7/pfe_top/final/6_final.gds"

# Pins, their order and the outline stay those of the base layout
[frozen]
start = "build/flow/pfe_top/results/asap7/pfe_top/base/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the revision adds no port, so the SoC takes either top in the same place with the same pins"

# Outputs that are constant by protocol
[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axis_pose_tlast"]
reason = "every map read is an INCR burst of 16 beats of 16 bytes, and every pose is a packet of one beat"

[[mode]]
name = "func"
sdc = ["constraints/pfe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfe_top.sdc"]

# Scan ports
# The chains shift at 100 MHz and the test pins are quasi-static, so a fifth
# of the core period stays outside in each mode.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# Functional ports in shift mode
# They keep their functional budgets, so the least of those binds here.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Top SRAMs
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# The cluster's beam buffer, which the kit ships without a model
[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

# Cluster partition, placed four times
[[macro]]
name = "pfe_cluster"
lef = "$cluster_views/pfe_cluster.lef"
gds = "$cluster_gds"
lib = { slow = "$cluster_views/pfe_cluster_slow.lib", typical = "$cluster_views/pfe_cluster_typical.lib", fast = "$cluster_views/pfe_cluster_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flip-flops for scan flip-flops after the floorplan and stitches the top's four chains by location"

# APB request into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request$*"]
reason = "the APB side's request enters the core through pfe_sync in pfe_registers"

# Acknowledge and core state back to the APB side
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge$*", "u_registers.core_alive$*"]
reason = "the core's acknowledge and reset state enter the APB side through pfe_sync in pfe_apb_regs"

# Access word into the core
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_write$*", "u_apb_regs.request_address*", "u_apb_regs.request_data*"]
reason = "written in the pclk cycle in which the request rises, held through an APB reset until the next access begins after the acknowledge is seen low, and taken only when the synchronized request starts an access"

# Response back to the APB side
[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data*", "u_registers.response_error$*"]
reason = "written in the clk cycle in which the acknowledge rises, held through a core reset until the next access, and taken only when the synchronized acknowledge and core state both show the answer"

# Resets in functional mode
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn"]
reason = "each raw reset clears only its own pfe_sync chain, whose output resets the domain"

# Resets in shift mode
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives both resets directly"

# Power from the workload's sustained scoring only
[power]
workload = "test=workload,revision=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
