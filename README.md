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

![Routed top level: four clusters along the south edge, top logic and both SRAMs in the north band, signal wires shown](runs/top_routed.png)

The **base revision is signed off at both levels**: the cluster partition's
fifth routed try and the sixth routed top each give SIGNOFF PASS in a whole
`signoff run` with their figures recorded (`runs/signoff.rst`, third and
ninth passes). The range-noise revision is not yet: its cluster signs off,
and its top is routing. `make signoff` has run whole from a clean checkout
(ce7f6a6, `runs/signoff.rst`, eighth pass): it rebuilt both levels to GDS,
the cluster signs off again (SIGNOFF PASS), every project script passes
(scan shift simulation of both netlists, flat timing with hold +2.62 ps at
FF, the final-layout checks and the four-state check), and that run's top,
built before 3fe27de, ends SIGNOFF FAIL with 26 checks passing: a stale
pending row (electrical, now taken out), the third top's recorded areas
(record), and three clock pins at 65.1 ps against 60 ps at TT (clocks).
A sixth base top, routed with the repair after global routing giving the
registers that data inputs reach 20 ps more hold margin and the clock's
nets to buffers on M5 to M7 (3fe27de), has no clock pin over 50 ps, keeps
+15.5 ps of hold on the AXI read data that the fifth top missed by 2.9 ps,
and needed no ECO (`runs/top_route.rst`, "Both tops routed"). It signs off
with SIGNOFF PASS in 29 checks (setup +9.9 ps at SS, hold +8.7 ps at FF,
port-register skew 46.1 ps, clock-pin slew 40.7 ps at TT).
The RTL (frozen at cae5a94, with one assertion change since, see the
plan's section "RTL freeze"), the reference model and the testbench are
complete and pass. The range-noise revision is specified, modelled and
written as a patch (`eco/range_noise.patch`, `make final-rtl`). Its cluster
is routed in the base outline and signs off with its own configuration
(SIGNOFF PASS in 29 checks, `runs/signoff.rst`, sixth pass), whose frozen
check finds the pins, their order and the outline unchanged from the base
layout. Its top is globally routed with the sixth top's flow and routing.

## Targets and measured results

Figures name the run that gave them. "Sign-off" is a whole `signoff run` of
that level, recorded in `runs/signoff.rst` (`runs/signoff.csv` holds the
figures of each level's last recorded run). Every
timing and power figure rests on the fakeram abstracts and their typical
views, so all are estimates.

| Target (requirements) | Measured | Where from | State |
|---|---|---|---|
| Core clock 800 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | cluster +101.8 ps; top +9.9 ps (sixth top), +18.9 ps (clean-checkout top); flat SS func +18.86 ps (clean-checkout pair) | cluster: sign-off run at 18d7a47 of the layout of 2eee8ba; sixth top: recorded sign-off run, ninth pass; clean-checkout top and flat: `make signoff` at ce7f6a6 (its own cluster and top), eighth pass | met |
| Hold 8 ps uncertainty at SS and FF | cluster +0.9 ps at FF; top +8.7 ps at FF (sixth top), +7.7 ps (clean-checkout top); flat FF +1.91 ps func, +3.21 ps shift, SS +25.46 ps (sixth top's pair) | as above; flat: `make flat-timing` at ab69cb1, ninth pass | met |
| APB clock 100 MHz, asynchronous | crossings pass; bounded by `set_max_delay` with a hold false path | sign-off crossings and constrained, both levels | met |
| Modes func and scan shift at 100 MHz | both modes timed at both levels; shift setup +3.69 ns at the cluster | sign-off slack | met |
| Full scan | cluster 4 x 1,498 flip-flops, top 3 x 1,136 on clk and 86 on pclk, 16 more through the clusters; chain check passes and the shift simulation passes on the fifth cluster's netlist (4 chains, 165 s) and on the third top's with it (20 chains, 1,341 s) | `scripts/scan_chain_check.tcl` on `6_final.odb`, `tests/scan/run.sh` on `6_final.v` | met |
| Clock gating | 149 ICGx1 gates in the cluster, 96 in the top; enables include the reset | runs/synthesis.rst | met at synthesis |
| Clock-pin slew at TT at most 60 ps (sign-off's bar for ASAP7) | cluster 38.3 ps, 0 of 5,992 pins over; top 40.7 ps, 0 of 3,504 over (sixth top); the clean-checkout top 65.1 ps on 3 pins | sign-off clocks of the recorded runs; eighth pass for the clean top | met |
| I/O delays: AXI4 625/560 ps, streams 500 ps, irq 500 ps, APB 4.0 ns | in `constraints/pfe_top.sdc`, from the mean clock arrival; port-register skew 46.1 ps against 62.5 ps at SS, 0 of 351 over (sixth top); cluster 30.5 ps, 0 of 435 over | sign-off sdc and clocks, recorded runs | met |
| SLVT at most 35% of cells | 0% at both levels on the final layouts | `scripts/vt_share.py` on `6_final.odb` | met |
| Static IR drop 3% per rail (1.5% each level) | cluster 0.86% (6.03 mV on VDD); top 1.17% on VDD (8.18 mV) and 0.95% on VSS with each cluster drawing 42.55 mW; 2.03% for the two levels together | sign-off ir of both levels' recorded runs | met |
| Cluster outline about 1.3:1, all pins north | 142.236 x 109.89 um die (1.29:1), 444 pins north on M5 | `scripts/floorplan_check.tcl` on the final layout | met |
| Cluster layers M1 to M6, a third of M6 free for the top | M6 band 43.5 um, 584 free tracks against 573 | `scripts/m6_band.tcl` on the final layout | met |
| Cluster utilization 54% final, near 50% base | base 51.5% at placement (2eee8ba), 59.0% of the rows on the final layout with the clock tree and repair; final revision 54.5% at placement with the second patch (fcb0258), 62.7% of the rows on its routed layout (d990a09) | `scripts/utilization.tcl`, runs/final_revision.rst | met at placement, where the target is judged |
| Top: clusters in a row on the south edge, channels at most 10 um | 6.372 um channels, die 601.3 x 205.2 um | `scripts/channel_width.tcl` on the final layout | met |
| Top pins AXI4/APB north, beam west, pose east; signals M1 to M7, M8 and M9 power | 410 pins on their sides, no signal above M7, straps up to M9 | `scripts/top_floorplan_check.tcl` on the final layout | met |
| Scoring at most 2,100 cycles a particle (4 marchers), 16 particles of full-length beams | 1,964 cycles | bench figure `scoring_cycles_per_particle` in the cluster's sign-off run | met |
| Cells: cluster 26,000 planned, top 16,000 | cluster 28,552 at synthesis, 32,128 placed; top's own 17,892 at synthesis | sign-off size, runs/synthesis.rst | within the limits' ceilings |
| Both revisions in the same outlines and pins | cluster: the final revision's layout has the base's pins, pin order and outline (0 changes in each); top: routing | sign-off frozen check of `signoff/pfe_cluster_final.toml` at d990a09 | cluster met; top open |
| `signoff run` PASS at every level | base cluster SIGNOFF PASS, recorded, and again in the clean-checkout run; base top SIGNOFF PASS in 29 checks, recorded (sixth top); final cluster SIGNOFF PASS in 29 checks, recorded; final top not routed yet; the clean-checkout run's top (ce7f6a6) SIGNOFF FAIL, 26 passed | runs/signoff.rst, third, sixth, eighth and ninth passes | base revision closed; final revision open at the top |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the bit-accurate reference model and
its cases (`model/`, `tests/cases/`), the full RTL of both levels (frozen at
cae5a94, see the plan's section "RTL freeze"), the self-checking testbench
(`tb/pfe_tb.sv`, ten runs) and the four-state check (`tests/xcheck/run.sh`).
Coverage is 99.6% of lines and 99.0% of branches in the cluster and 99.2%
and 98.8% in the top. Both levels are floorplanned from the data flow,
scan-stitched, given their clock trees and routed to GDS. The cluster
partition is signed off: every check of its whole sign-off run passes,
with its figures in `runs/signoff.csv`, and the project's floorplan, macro,
supply, chain, Vt and M6-band checks and its scan shift simulation pass on
its final layout and netlist. `make signoff` runs whole from a clean
checkout and prints each level's verdict. At the top, 26 of the 29
applicable checks pass in that run, slack, equivalence, LVS, DRC, IR drop,
routing and gate-level simulation among them, and the scan shift
simulation, flat timing and the final-layout checks pass on its netlists
and layouts.

Mutants that survive within the bars, each reviewed: at the cluster, a tile
walker that does not stop at the north edge of the window (its extra tiles
carry the old beam's tag and are dropped, and in the one case tried it did
not even change the cycle counts), a wider window of particles in flight in
beam setup (a slot is issued only once the previous slot's 64 beams are out),
a weight-collector valid bit set during reset (it reloads from the scorers'
valid, which the reset clears first) and one bit of the motion unit's slot
count (read only while running, and cleared at each command); at the top,
the exchange's write valid during reset (a zero word into a bank slot that
Init rewrites before any read), a map bank's read enable (it only adds bank
reads), the decode of the odometry heading register (the top rewrites it
before every motion) and one bit of the normalizer's slot count (right on
every cycle that issues reads). Three survivors of the previous list, the
particle-store bank select, the marcher's next-beam load and the APB settle
state, are caught by checks added in 2a8facd, each seen to fail on a mutated
copy of the RTL. On the bench with the review checks of S4 and S8 to S11,
the mutant runs of both levels were repeated (`signoff run ... --only
mutants`: the top at 6a50f31, the cluster at ce7f6a6 in 850 s) and pass
with the same survivors.

Open, in the order they will be taken:

1. The top's clock tree and the hold of its input paths. The fifth base
   top routed with -2.9 ps of hold at FF on 24 AXI read data inputs: their
   registers' leaf hangs on a branch net of 107 um on M4 to twelve leaf
   buffers, which detailed routing made 30 ps later at FF than global
   routing estimated (`runs/top_route.rst`, "Fifth top, routed"). An input
   path's launch has no tree to follow its capture clock, so that lateness
   comes off its hold in full. Since 3fe27de the repair after global routing
   gives the registers that data inputs reach 20 ps more hold margin, and the
   nets that drive clock buffers route on M5 to M7, so that their horizontal
   wires go to M6. The sixth base top, built so, routed with no marker; the
   read data registers lost 24.9 ps again between global route and the
   routed layout and keep +15.5 ps, no clock pin is over 50 ps at TT, and the
   ECO found nothing to repair (`runs/top_route.rst`, "Both tops routed").
   Four sets of tree options and a tree built for the measured wire
   resistance were tried and not kept. The tree's branch nets are still long
   and heavily loaded (clock-buffer inputs up to 189 ps of slew at SS in the
   flow's extraction), which sign-off does not judge, since its bar is at
   the sink pins.
2. Port timing in the flow's own sessions. The port budgets count from one
   register's clock pin, which the SDC picks by its clock arrival when it is
   read (`runs/port_budget_sessions.rst`). The ECO's routed timing and the
   `timing` target now read the SDC after the wires, as sign-off does
   (98504ba), and the top repairs again after global routing with the SDC
   read on the global routes (db1dc13), which took the final revision's top
   from -27.9 ps to +3.1 ps there.
3. The base top's rebuild. The sixth top signs off (ninth pass), but it was
   built by hand from the fifth top's placement and tree in a work folder,
   and a clean-checkout `make signoff` at 3fe27de or later, which would build
   the same flow from scratch, has not been run. The clean-checkout run at
   ce7f6a6 missed three clock pins by 5.1 ps. On the sixth top's pair,
   flat timing (hold +1.91 ps at FF) and the scan shift simulation pass.
4. Small repairs by swapping cells between Vt flavors. The ECO stage now
   tries them before any routed repair (28581c8): on a copy of the signed-off
   cluster with a 6 ps hold margin it raised five of six endpoints above the
   margin with five flip-flop swaps and no route. The platform's flavors in
   use are LVT and RVT, so a hold repair can slow an LVT cell by one step
   only, and a path without an LVT cell still needs a routed repair. A
   routed ECO at the top runs the detailed router over the whole top (about
   20 GB and an hour a round), so the slew repairs that the top's ECO needs
   cost as much as a route.
5. The range-noise revision. Its sign-off configurations
   (`signoff/pfe_cluster_final.toml`, `signoff/pfe_top_final.toml`) pass
   lock, design, bench, coverage and mutants at both levels on the patched
   RTL, and the four-state check passes on it. The cluster is routed and
   signed off with its pins, pin order and outline frozen to the base. The
   top, placed again with the fixes of item 1, reads +1.7 ps of setup at SS
   in sign-off's order, +20.0 ps of hold and no slew miss at global route.
   Its global route was made again at 3fe27de with the sixth top's flow
   (+0.1 ps of setup at SS in sign-off order, +17.9 ps of hold at FF,
   +41.0 ps on the AXI read data, no slew miss). Its first route was ended
   by the kernel's out-of-memory killer beside two other runs and was
   started again from that global route. Its finish and sign-off run, which
   is the top's pin comparison, are still to come. The lock ties a configuration to
   its locked limits only by file name, so the final configurations include
   the locked limits by review, and no check of the command shows that
   `build/rtl_final` is the frozen RTL with the patch applied; `make
   final-rtl` applies it with no fuzz. Review rows S4 and S8 to S11 are now
   covered by bench runs and the cluster unit bench on the patched RTL
   (`runs/review_tests.rst`). With `ENABLE` set, scoring takes 1,962.2
   cycles a particle at four marchers on an empty map, 0.1 more than with it
   clear.

## Using the repository

The project needs the installed sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys, Verilator,
Icarus Verilog and Python 3. The test command that CI runs is

    .ci/run

which runs `make` step by step: `function` (sign-off lock, design, bench and
coverage at both levels), `mutants`, `cluster-ci` (the cluster through placement with
its floorplan, scan and supply checks), `views`, `top-synth` and `early`, and
ends with a count of passed and failed steps. From a fresh clone at commit
1538bd4, with an empty HOME and seven cores while another run held the
rest, it passed all six steps in 40 minutes, most of it in the mutants (18
minutes) and the cluster's flow through placement and its checks. The later
commits change only the run records and the README.

Other targets: `make cluster` and `make top` (through placement),
`make unit` (unit benches), `make xcheck` (four-state check), `make cases`
(regenerate the test cases from the model), `make model-test`, `make scan`
(scan shift simulation of both final netlists), `make flat-timing` (the top
with each cluster copy's netlist and parasitics, SS and FF, both modes, read
from each level's sign-off run),
`make final-checks` (the project's checks on both final layouts),
`make handoff` (both levels' hand-off views in `build/handoff/`, see the integration notes),
`make final-bench` (the range-noise revision's bench runs), `make xcheck
VARIANT=final` (the four-state check on the patched RTL), and
`make signoff`, which builds every level to GDS with its ECO stage, writes
the cluster's views, runs `signoff` on each level and the project's scripts,
and prints each level's verdict. With `VARIANT=final` it writes the
patched RTL first and judges each level by the final revision's own
configuration (`signoff/pfe_cluster_final.toml`, `signoff/pfe_top_final.toml`),
whose `[frozen]` table holds the pins, their order and the outline to the
base layout. `make signoff` takes about ten hours on eight cores. It has
run whole from a clean clone at ce7f6a6 (`runs/signoff.rst`, eighth pass),
and exits with an error while any level's verdict is short of SIGNOFF PASS. The recorded sign-off runs so far were made
stage by stage, as the run records say, and the third top was routed on an
earlier cluster's views and moved onto the signed-off cluster with
`make -f flow/Makefile.flow LEVEL=pfe_top refresh-cluster`. `make -f flow/Makefile.flow
LEVEL=... orfs-<target>` runs one step of the stock flow, such as
`orfs-do-5_2_route`. `build/` holds every result and is not committed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, unit benches, generated cases, four-state check |
| `model/` | reference model and case generator |
| `constraints/` | SDC of both levels, by clock and interface |
| `flow/` | flow settings and Tcl hooks by stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | plan, interface, design review, model and testbench guides, integration notes |
| `runs/` | run records and layout pictures |
