# Tarboro-PFE

Tarboro-PFE is the particle-filter localization engine of a mobile-robot SoC,
in ASAP7 at 800 MHz. It holds 1,024 particles in four identical cluster
partitions (`pfe_cluster`, hardened and placed four times) under a top level
(`pfe_top`). For every lidar update it moves each particle by odometry and
noise, scores it by marching 64 beams through a 256 x 256 occupancy window,
normalizes and resamples the set, and streams the weighted mean pose. The
host configures it over APB3, the window arrives over a 128-bit AXI4 read
master, and odometry and beams arrive on a 32-bit AXI4-Stream. The design
holds 34 SRAMs: eight in each cluster and two in the top.

![Placed top level: four clusters along the south edge, top logic and both SRAMs in the north band](runs/top_placed.png)

The design is **not signed off**. The RTL, the reference model and the
testbench are complete and pass, and both levels are placed with timing
met at placement. Scan stitching, the clock trees, routing and the whole
sign-off run are still open.

## Targets and measured results

Figures that rest on the fakeram abstracts, or on placement without a clock
tree or routed wires, are estimates.

| Target (requirements) | Measured | Where from | State |
|---|---|---|---|
| Core clock 800 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | cluster +53 ps, top +8.3 ps worst setup slack at placement (estimates) | commit bb1bee4, runs/cluster_place.rst; commit c5f61da, runs/top_place.rst | open: no clock tree or routing yet |
| Hold 8 ps at SS and FF | not measured | | open |
| APB clock 100 MHz, asynchronous | constrained, crossings bounded by `set_max_delay` | `signoff --early` PARTIAL, no failed item | open until sign-off |
| Modes func and scan shift at 100 MHz | both modes in the SDC of each level | `signoff --early`, both modes | open until sign-off |
| Full scan | every flip-flop but the synchronizers swapped for SDFH after the floorplan; chains not stitched | runs/cluster_place.rst | open |
| Clock gating | 149 ICGx1 gates in the cluster, 96 in the top, enables include the reset | runs/synthesis.rst, flow reports | done at synthesis |
| I/O delays: AXI4 625/560 ps, streams 500 ps, irq 500 ps, APB 4.0 ns | in constraints/pfe_top.sdc from the mean clock arrival | `signoff --early` | open until sign-off |
| SLVT at most 35% of cells | 0% at both levels (LVT and RVT only) | scripts/vt_share.py on the placed databases | met at placement |
| Static IR drop 3% per rail (1.5% each level) | not run | | open |
| Cluster outline about 1.3:1, pins on the north edge | 142.236 x 109.89 um die (1.29:1), all pins north on M5 | scripts/floorplan_check.tcl | met |
| Cluster layers M1 to M6, a third of M6 for the top | M6 band 43.5 um tall, 584 free tracks against 573 needed | scripts/m6_band.tcl | met at placement |
| Cluster utilization 54% final, near 50% base | 50.8% base | scripts/utilization.tcl | base met; final not built |
| Top: clusters in a row on the south edge, channels at most 10 um | 6.372 um channels, die 601.3 x 205.2 um | scripts/channel_width.tcl, runs/top_place.rst | met at placement |
| Top pins: AXI4 and APB north, beam west, pose east; M1 to M7, M8 and M9 power | placed so; checked | scripts/top_floorplan_check.tcl | met at placement |
| Scoring at most 2,100 cycles a particle (4 marchers) | 1,964 cycles at 4 marchers | bench run `+test=workload`, commit e4e8baa | met in RTL simulation |
| Cells: cluster 26,000 planned (ceiling 52,000), top 16,000 (ceiling 32,000) | cluster 28,567, top's own 17,944 at synthesis | runs/synthesis.rst | within the ceilings |
| Both revisions in the same outlines and pins | base only | | open: the range-noise revision is not built |
| Sign-off (`signoff run`) PASS at every level | lock, design, bench and coverage pass at both levels | `signoff run --only lock,design,bench` | open: see below |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the bit-accurate reference model and
its cases (`model/`, `tests/cases/`), the full RTL of both levels, the
self-checking testbench (`tb/pfe_tb.sv`, ten runs) and the four-state check
(`tests/xcheck/run.sh`). `signoff run --only lock,design,bench` passes at both
levels, and coverage passes at the top. Both levels are synthesized with
clock gates, floorplanned from the data flow, given their power grids and
placed, and `signoff run --early` gives PARTIAL without a failed item.

Open, in the order they will be taken: mutants (listed in
`signoff/pending`), scan stitching and the scan shift simulation, clock trees,
routing and GDS, the cluster's routed views for the top, a whole sign-off run
at both levels, flat timing across the hierarchy, IR drop, and the range-noise
revision.

## Using the repository

The project needs the installed sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys, Verilator,
Icarus Verilog and Python 3. The test command that CI runs is

    .ci/run

which runs `make` step by step: `function` (sign-off lock, design and bench
at both levels), `mutants`, `cluster-ci` (the cluster through placement with
its floorplan, scan and supply checks), `views`, `top-synth` and `early`, and
ends with a count of passed and failed steps.

Other targets: `make cluster` and `make top` (through placement),
`make unit` (unit benches), `make xcheck` (four-state check), `make cases`
(regenerate the test cases from the model), `make model-test`, and
`make signoff` (every level to GDS and the whole sign-off run). `build/` holds
every result and is not committed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, unit benches, generated cases, four-state check |
| `model/` | reference model and case generator |
| `constraints/` | SDC of both levels, by clock and interface |
| `flow/` | flow settings and Tcl hooks by stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | plan, interface, design review, model and testbench guides |
| `runs/` | run records and layout pictures |
