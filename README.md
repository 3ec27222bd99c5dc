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

The design is **not signed off**. The RTL (frozen at cae5a94), the reference
model and the testbench are complete and pass. Both levels have scan chains
stitched by location and reach global routing without overflow. The
cluster's detailed route came down to five router markers at SRAM pin edges
but had not ended at this revision (runs/cluster_route.rst). The routed
layouts, the whole sign-off runs with their pending list, flat timing and IR
drop are still open.

## Targets and measured results

Figures that rest on the fakeram abstracts, or on placement without a clock
tree or routed wires, are estimates.

| Target (requirements) | Measured | Where from | State |
|---|---|---|---|
| Core clock 800 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | cluster +33.7 ps at global route (flow and fresh session agree); top -1.5 ps at global route on the cluster's tree-built views | runs/scan.rst, runs/cluster_grt.rst (4d8a245); runs/top_route.rst | open: estimates before extraction |
| Hold 8 ps at SS and FF | cluster +9.4 ps at FF at global route; top -45.3 ps at FF on three shift paths at global route | runs/cluster_grt.rst (4d8a245), runs/top_route.rst | open: top shift-path hold; the cluster's earlier -18.3 ps was a misreading of the route guides |
| APB clock 100 MHz, asynchronous | constrained; crossings bounded by `set_max_delay` with a hold false path | `signoff --early`, PARTIAL without a failed item | open until sign-off |
| Modes func and scan shift at 100 MHz | both modes in each level's SDC | `signoff --early` | open until sign-off |
| Full scan | every flip-flop but the synchronizer stages on a chain: cluster 4 x 1,498, top 3 x 1,136 on clk and 86 on pclk, 16 more through the clusters; shift simulation passes on the stitched netlists (20 chains, 27,462 flip-flops) | scripts/scan_chain_check.tcl, tests/scan/run.sh, runs/scan.rst | open: shift simulation of the final netlists |
| Clock gating | 149 ICGx1 gates in the cluster, 96 in the top; enables include the reset | runs/synthesis.rst, runs/cluster_place.rst | done at synthesis |
| I/O delays: AXI4 625/560 ps, streams 500 ps, irq 500 ps, APB 4.0 ns | in constraints/pfe_top.sdc, from the mean clock arrival | `signoff --early` | open until sign-off |
| SLVT at most 35% of cells | 0% at both levels (LVT and RVT only) | scripts/vt_share.py on the cluster's global route (4d8a245) | met at global route |
| Static IR drop 3% per rail (1.5% each level) | not run | | open |
| Cluster outline about 1.3:1, all pins north | 142.236 x 109.89 um die (1.29:1), pins north on M5 | scripts/floorplan_check.tcl | met |
| Cluster layers M1 to M6, a third of M6 free for the top | M6 band 43.5 um, 584 free tracks against 573 | scripts/m6_band.tcl on the global route (4d8a245) | met at global route |
| Cluster utilization 54% final, near 50% base | 50.6% base at placement (4d8a245) | scripts/utilization.tcl | base met; final not built |
| Top: clusters in a row on the south edge, channels at most 10 um | 6.372 um channels, die 601.3 x 205.2 um | scripts/channel_width.tcl, runs/top_place.rst | met at placement |
| Top pins AXI4/APB north, beam west, pose east; signals M1 to M7, M8 and M9 power | placed so | scripts/top_floorplan_check.tcl | met at placement |
| Scoring at most 2,100 cycles a particle (4 marchers), 16 particles of full-length beams | 1,964 cycles | bench run `+test=workload` (figure bench_particle_cycles) | met in RTL simulation |
| Cells: cluster 26,000 planned (ceiling 52,000), top 16,000 (ceiling 32,000) | cluster 28,567, top's own 17,892 at synthesis | runs/synthesis.rst, runs/top_place.rst | within the ceilings; plan corrected |
| Both revisions in the same outlines and pins | base only | | open: the range-noise revision is not built |
| `signoff run` PASS at every level | lock, design, bench, coverage and mutants pass at both levels | runs/runs.rst | open: no routed layout yet |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the bit-accurate reference model and
its cases (`model/`, `tests/cases/`), the full RTL of both levels (frozen at
cae5a94, see the plan's section "RTL freeze"), the self-checking testbench
(`tb/pfe_tb.sv`, ten runs) and the four-state check (`tests/xcheck/run.sh`).
`signoff run --only lock,design,bench,coverage,mutants` passes at both
levels, with coverage at 99.6% of lines and 99.0% of branches in the cluster
and 99.1% and 97.8% in the top. Both levels are synthesized with clock gates,
floorplanned from the data flow, given their power grids, placed with scan
chains stitched by location, and carried through the clock tree and global
routing without overflow. The project's checks of the floorplan, macros,
supplies, Vt share, M6 band and scan chains pass on the cluster's placement
and global route.

Mutants that survive within the bars, each reviewed: at the cluster, a tile
walker that does not stop at the north edge of the window (it only fetches
tiles that the stepper discards), a wider window of particles in flight in
beam setup, a weight-collector valid bit set during reset, a particle-store
bank select forced in one branch, and one bit of the motion unit's slot count
in its last step; at the top, the exchange's write valid and the APB state
machine's settle state during reset, and a map bank's read enable during
reset, which change no port that the specification defines, and in control
logic a marcher's next-beam load, the decode of the odometry heading register
and one bit of the normalizer's slot count. They are the next targets for
better tests.

Open, in the order they will be taken: the end of the cluster's detailed
route and its ECO stage, the cluster's routed views, the top's detailed route
on them, a whole sign-off run at both levels with each miss in
`signoff/pending`, the scan shift simulation and flat timing on the final
netlists, IR drop, the cluster's chain order by clock gate (5% less cell
area, runs/scan.rst), and the range-noise revision. SLVT cells are not
loaded, since timing has closed without them so far.

## Using the repository

The project needs the installed sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys, Verilator,
Icarus Verilog and Python 3. The test command that CI runs is

    .ci/run

which runs `make` step by step: `function` (sign-off lock, design, bench and
coverage at both levels), `mutants`, `cluster-ci` (the cluster through placement with
its floorplan, scan and supply checks), `views`, `top-synth` and `early`, and
ends with a count of passed and failed steps. From a fresh clone at commit
7b512f7 it passed all six steps in 36 minutes, most of it in the mutants
(17 minutes) and the cluster's flow through placement and its checks
(13 minutes).

Other targets: `make cluster` and `make top` (through placement),
`make unit` (unit benches), `make xcheck` (four-state check), `make cases`
(regenerate the test cases from the model), `make model-test`, `make scan`
(scan shift simulation of both final netlists), `make flat-timing` (the top
with each cluster copy's netlist and parasitics, SS and FF, both modes),
`make final-checks` (the project's checks on both final layouts), and
`make signoff`, which builds every level to GDS with its ECO stage, writes
the cluster's views, runs `signoff` on each level and the project's scripts,
and prints each level's verdict. `make signoff` takes hours and has not yet
been run whole. `build/` holds every result and is not committed.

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
