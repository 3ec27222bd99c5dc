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

![Routed base top of the tenth pass: four clusters along the south edge, top logic and both SRAMs in the north band, signal wires shown](runs/top_routed.png)

The **base revision was signed off at both levels** on layouts built before
the clock-path transition limit: the cluster partition's fifth routed try
and the sixth routed top each gave SIGNOFF PASS in a whole `signoff run`
with their figures recorded (`runs/signoff.rst`, third and ninth passes).
That top was built partly by hand, and the flow has changed since. Both
SDCs now limit the transition at every pin of the clock trees to 100 ps,
derived in the plan's section "Clocks and modes", and the flow builds both
trees to it: the tree builder estimates the clock wires at their measured
routed resistance, and `flow/scripts/clock_repair.tcl` holds every tree net
to 80 ps at SS (2fde0e9 to 1f104d3). `scripts/clock_slew.sh` reads the slew
at every clock pin of both levels on the final layouts at SS, TT and FF in
both modes, and `make signoff` fails where one is over. **The current flow
has not signed off yet.** Its first clean-checkout `make signoff`, of both
revisions side by side at 748c578 on this session's new machine
(`runs/signoff.rst`, tenth pass), routed both clusters with no marker in
46 and 49 minutes, with nothing for the ECO to repair, and their trees stay
within the limit (at most 91.0 ps at SS). Both tops routed with no marker in
57 and 58 minutes, and the base top's ECO found nothing to repair (setup
+16.8 ps at SS, hold +10.4 ps at FF). The misses known so far stand in
`signoff/pending`: the base cluster's sign-off run reads one register clock
pin at 64.01 ps at TT against 60 ps and a scan input with no port buffer,
and the base top's trees, read flat, reach 116.4 ps at SS at a repair
copy's input and 95.1 ps at TT at register clock pins in the north band's
crowded middle (`runs/top_clock.rst`, "Routed tops"), where its sign-off
run also finds two port registers outside the skew bar (77.7 ps against
62.5 ps); that run passes 27 checks and fails clocks and levels (setup
+16.8 ps, hold +10.4 ps, IR 1.17%, 0 DRC). The range-noise top's ECO
repaired one slew miss and 7 ps of hold and routed again with no marker
(setup +17.8 ps, hold +4.0 ps at FF). The tree stage and the scan stitch mend the cluster's two
(2683dea and e842bf0, not yet routed); the top's need more tree work.
The range-noise cluster's sign-off run passes 28 checks, its frozen pins
and outline among them, and misses the same scan input buffer; the
range-noise top's run and the scripts were still running at this landing. The range-noise top has not signed off in any
run.

The RTL (frozen at cae5a94, with one assertion change since, see the
plan's section "RTL freeze"), the reference model and the testbench are
complete and pass. The range-noise revision is specified, modelled and
written as a patch (`eco/range_noise.patch`, `make final-rtl`). Its cluster
is routed in the base outline and signs off with its own configuration
(SIGNOFF PASS in 29 checks, `runs/signoff.rst`, sixth pass), whose frozen
check finds the pins, their order and the outline unchanged from the base
layout. Its top is routing in the clean run.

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
| Clock-pin slew at TT at most 60 ps (sign-off's bar for ASAP7) | cluster 38.3 ps, 0 of 5,992 pins over; top 40.7 ps, 0 of 3,504 over (sixth top); the clean-checkout top 65.1 ps on 3 pins | sign-off clocks of the recorded runs; eighth pass for the clean top; the tenth pass's base cluster reads 64.0 ps at TT on one register (`scripts/clock_slew.sh`), repaired in the tree stage since 2683dea and not yet rebuilt | met on the recorded layouts; open in the current flow |
| Clock-path transition at most 100 ps at every pin of the trees (both SDCs, derived in the plan) | cluster 91.0 ps at SS (base), 65.1 ps (range-noise), 0 pins over at SS, TT and FF in both modes; base top read flat 116.4 ps at SS, 3 pins over | `scripts/clock_slew.sh` on the clean run's final layouts (748c578, tenth pass) | cluster met; top open |
| I/O delays: AXI4 625/560 ps, streams 500 ps, irq 500 ps, APB 4.0 ns | in `constraints/pfe_top.sdc`, from the mean clock arrival; port-register skew 46.1 ps against 62.5 ps at SS, 0 of 351 over (sixth top); cluster 30.5 ps, 0 of 435 over | sign-off sdc and clocks, recorded runs | met |
| SLVT at most 35% of cells | 0% at both levels on the final layouts | `scripts/vt_share.py` on `6_final.odb` | met |
| Static IR drop 3% per rail (1.5% each level) | cluster 0.86% (6.03 mV on VDD); top 1.17% on VDD (8.18 mV) and 0.95% on VSS with each cluster drawing 42.55 mW; 2.03% for the two levels together | sign-off ir of both levels' recorded runs | met |
| Cluster outline about 1.3:1, all pins north | 142.236 x 109.89 um die (1.29:1), 444 pins north on M5 | `scripts/floorplan_check.tcl` on the final layout | met |
| Die area at the freeze outline (the specification's goals: cluster at most 15,650 um2, top at most 123,500 um2) | cluster 142.236 x 109.89 um, 15,630.3 um2; top 601.344 x 205.2 um, 123,395.8 um2 | cluster: sign-off figure `die_area_um2` of the tenth pass's base cluster; top: its outline in `flow/pfe_top/config.mk` from the cluster's LEF | met |
| Cluster layers M1 to M6, a third of M6 free for the top | M6 band 43.5 um, 584 free tracks against 573 | `scripts/m6_band.tcl` on the final layout | met |
| Cluster utilization 54% final, near 50% base | base 51.5% at placement (2eee8ba), 59.0% of the rows on the final layout with the clock tree and repair; final revision 54.5% at placement with the second patch (fcb0258), 62.7% of the rows on its routed layout (d990a09) | `scripts/utilization.tcl`, runs/final_revision.rst | met at placement, where the target is judged |
| Top: clusters in a row on the south edge, channels at most 10 um | 6.372 um channels, die 601.3 x 205.2 um | `scripts/channel_width.tcl` on the final layout | met |
| Top pins AXI4/APB north, beam west, pose east; signals M1 to M7, M8 and M9 power | 410 pins on their sides, no signal above M7, straps up to M9 | `scripts/top_floorplan_check.tcl` on the final layout | met |
| Scoring at most 2,100 cycles a particle (4 marchers), 16 particles of full-length beams | 1,964 cycles | bench figure `scoring_cycles_per_particle` in the cluster's sign-off run | met |
| Cells: cluster 26,000 planned, top 16,000 | cluster 28,552 at synthesis, 32,128 placed; top's own 17,892 at synthesis | sign-off size, runs/synthesis.rst | within the limits' ceilings |
| Both revisions in the same outlines and pins | cluster: the final revision's layout has the base's pins, pin order and outline (0 changes in each); top: routing | sign-off frozen check of `signoff/pfe_cluster_final.toml` at d990a09 | cluster met; top open |
| `signoff run` PASS at every level | on the flow before the clock-path limit: base cluster SIGNOFF PASS, recorded; base top SIGNOFF PASS in 29 checks, recorded (sixth top, built partly by hand); final cluster SIGNOFF PASS in 29 checks, recorded; final top never signed off. On the current flow (tenth pass, 748c578): base cluster SIGNOFF FAIL, 26 passed (clocks, electrical); base top SIGNOFF FAIL, 27 passed (clocks, levels); range-noise cluster SIGNOFF FAIL, 28 passed (electrical, the same scan input), its frozen pins and outline and its clocks passing; the range-noise top's run was still going at this landing | runs/signoff.rst, third, sixth, ninth and tenth passes | base revision closed on its recorded layouts; open in the current flow and for the final revision |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the bit-accurate reference model and
its cases (`model/`, `tests/cases/`), the full RTL of both levels (frozen at
cae5a94, see the plan's section "RTL freeze"), the self-checking testbench
(`tb/pfe_tb.sv`, ten runs) and the four-state check (`tests/xcheck/run.sh`).
Coverage is 99.6% of lines and 99.0% of branches in the cluster and 99.2%
and 98.8% in the top. Both levels are floorplanned from the data flow,
scan-stitched, given their clock trees and routed to GDS. On the layouts
built before the clock-path limit, the cluster partition and the sixth top
are signed off, with their figures in `runs/signoff.csv`, and the project's
floorplan, macro, supply, chain, Vt and M6-band checks and the scan shift
simulation pass on their final layouts and netlists. With the current flow,
`make signoff` builds both revisions from a clean checkout; in its first
run (tenth pass) all four layouts route with no marker, the base cluster's
sign-off passes 26 checks and misses two, and the base top's run misses
its clock check, as listed above.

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

1. One clean run of the current flow that signs off both revisions. The
   tenth pass (748c578) is that run's first try; its base cluster has one
   register clock pin at 64.0 ps at TT, which the tree stage repairs since
   2683dea, so the next clean run starts from the current commit. Each
   stage now prints its start, end and peak memory (`build/flow/stages.log`):
   a cluster's whole flow takes about an hour on seven cores, 46 to 49
   minutes of it in detailed routing, and the two revisions run side by
   side. The range-noise top's frozen check (the pin comparison) has not
   run on a routed top yet.
2. The top's clock tree and its hold. Its branch nets are now held to 80 ps
   at SS in the tree's estimate, and no net is left over on the base top
   of the tenth pass; the range-noise top kept one net behind a repeater at
   101.9 ps in the estimate (`runs/top_clock.rst`). The top's hold repair in
   the tree stage works against about +0.5 ps of setup, and two changes
   that cleared that net stopped it at -38.7 and -86.0 ps, so the stage is
   fragile. On the routed base top the trees miss the limit: a repair copy
   drives two loads 94 um apart (116.4 ps at SS), and a leaf in the north
   band's crowded middle reads up to 102.1 ps at SS and 95.1 ps at TT,
   where its estimate stayed under 80 ps. The copies must take compact
   groups, and the top's leaves need an estimate, or a band, that matches
   their routed wires.
3. Port timing in the flow's own sessions. The port budgets count from one
   register's clock pin, which the SDC picks by its clock arrival when it is
   read (`runs/port_budget_sessions.rst`). The ECO's routed timing and the
   `timing` target now read the SDC after the wires, as sign-off does
   (98504ba), and the top repairs again after global routing with the SDC
   read on the global routes (db1dc13), which took the final revision's top
   from -27.9 ps to +3.1 ps there.
4. Small repairs by swapping cells between Vt flavors. The ECO stage now
   tries them before any routed repair (28581c8): on a copy of the signed-off
   cluster with a 6 ps hold margin it raised five of six endpoints above the
   margin with five flip-flop swaps and no route. The platform's flavors in
   use are LVT and RVT, so a hold repair can slow an LVT cell by one step
   only, and a path without an LVT cell still needs a routed repair. A
   routed ECO at the top runs the detailed router over the whole top (about
   20 GB and an hour a round), so the slew repairs that the top's ECO needs
   cost as much as a route.
5. Routing time. Detailed routing of the top on this machine takes about
   17 minutes for its first iteration and 19 for its second on seven cores
   (11,622 and 2,012 markers), and its markers lie in the north band's
   middle third, where the cells fill about half of each 20 um bin with 17
   to 19 pins per um2; the clusters' pin edge and the abstract hold almost
   none (`runs/top_route.rst`, "Routing time on this machine"). A trial with
   the band's cells spread (placement density 0.35 and one site of padding
   in detailed placement) brings the densest bin from 0.53 to 0.43 at
   global route, but its first iteration has not been read, so it is not in
   the flow.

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
minutes) and the cluster's flow through placement and its checks. At
3afdf2c, with the clock-path limit and the scan-input buffers, the steps
`cluster-ci`, `views`, `top-synth` and `early` were run again on one core
and passed (the cluster in 412 s); `function` and `mutants` were not run
again there, since the RTL and the bench have not changed.

Other targets: `make cluster` and `make top` (through placement),
`make unit` (unit benches), `make xcheck` (four-state check), `make cases`
(regenerate the test cases from the model), `make model-test`, `make scan`
(scan shift simulation of both final netlists), `make flat-timing` (the top
with each cluster copy's netlist and parasitics, SS and FF, both modes, read
from each level's sign-off run),
`make clock-slew` (the slew at every clock pin of both final layouts, the
cluster alone and the top flat, at SS, TT and FF in both modes, against the
SDC's clock-path limit),
`make final-checks` (the project's checks on both final layouts),
`make handoff` (both levels' hand-off views in `build/handoff/`, see the integration notes),
`make final-bench` (the range-noise revision's bench runs), `make xcheck
VARIANT=final` (the four-state check on the patched RTL), and
`make signoff`, which builds both revisions side by side (cores 0-6 and
7-13, seven threads each), every level to GDS with its ECO stage and the
cluster's views in between, then runs `signoff` on the four layouts and the
project's scripts on each revision (scan shift simulation, flat timing, the
clock-tree slew, the final-layout checks and the four-state check), prints
the four verdicts and each script's result, and exits with an error unless
all pass. The range-noise revision is judged on its patched RTL by its own
configurations (`signoff/pfe_cluster_final.toml`,
`signoff/pfe_top_final.toml`), whose `[frozen]` table holds the pins, their
order and the outline to the base layout. `make signoff-revision
VARIANT=...` builds and judges one revision alone. The stages are made again
only where their inputs are newer, so a stopped run goes on from its last
finished stage, but the sign-off runs and scripts always run again. The
recorded sign-off runs before the tenth pass were made stage by stage, as
the run records say. `make -f flow/Makefile.flow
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
