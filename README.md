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
trees to it. Because the routed leaf wires read slower than the tree's
estimate, the ECO stage now reads the clock pins again on the routed
database (665d2ad): every register and gate clock pin over 54 ps at TT and
every tree-buffer input over 95 ps at SS has its net split by its loads'
places, the top's port registers are balanced again on extracted wires
(40fa82c counts the chain ends among them, as sign-off does), and the
changed nets are routed again. **The current flow has not signed off in one
clean run yet.** This session's trials, on the flow of 7b77c83 with the
ECO of 61b5d9b (`runs/signoff.rst`, eleventh pass):

- The base cluster, built whole on the current tree stage and scan stitch,
  passes every sign-off check (setup +116.5 ps, hold +3.1 ps, no clock pin
  over 54 ps at TT, IR 0.86%, 42.5 mW). Its run reads SIGNOFF FAIL only
  because two pending rows (clocks, and the scan input's port buffer) no
  longer have a miss under them, so they are removed.
- The base top, built on that cluster, passes its clock-pin slew at TT
  after the ECO split two leaves (setup +26.4 ps, hold +10.4 ps), and
  its sign-off run misses only the port-register skew of two chain ends
  (81.4 ps against 62.5 ps). With 40fa82c the ECO counts them, puts three
  clock buffers in front of them and routes again with no marker, after
  which its own reading has every port register within 50 ps of the mean
  (sign-off not run again). The scripts on this top and cluster pass, but
  for flat timing, which missed hold at SS by 1.29 ps on a cluster output
  that the cluster's view reads 17 ps later. With the ECO of 2635ce3, which
  times the clusters' arcs 10% early, one more pass on that top added three
  hold buffers and routed again with no marker, and then flat timing passes
  at SS and FF in both modes (hold +9.31 ps at SS, +2.47 ps at FF) and
  sign-off's clocks, slack and electrical checks pass (a run of those three
  alone: setup +24.2 ps at SS, hold +2.5 ps at FF).
- The range-noise top of the tenth pass, taken through the new ECO from its
  route, passes 28 checks, clocks and the frozen pin comparison among them
  (33 clock pins over 54 ps at TT to none, setup +20.0 ps, hold +4.8 ps),
  and fails only levels, for the tenth pass's range-noise cluster, and the
  record.

The RTL (frozen at cae5a94, with one assertion change since, see the
plan's section "RTL freeze"), the reference model and the testbench are
complete and pass. The range-noise revision is specified, modelled and
written as a patch (`eco/range_noise.patch`, `make final-rtl`). Its cluster
is routed in the base outline and signs off with its own configuration
(SIGNOFF PASS in 29 checks, `runs/signoff.rst`, sixth pass), whose frozen
check finds the pins, their order and the outline unchanged from the base
layout. Its top routes in the base outline, and its frozen check (the pin
comparison) passes on the eleventh pass's trial.

## Targets and measured results

Figures name the run that gave them. "Sign-off" is a whole `signoff run` of
that level, recorded in `runs/signoff.rst` (`runs/signoff.csv` holds the
figures of each level's last recorded run). Every
timing and power figure rests on the fakeram abstracts and their typical
views, so all are estimates.

| Target (requirements) | Measured | Where from | State |
|---|---|---|---|
| Core clock 800 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | cluster +101.8 ps; top +9.9 ps (sixth top), +18.9 ps (clean-checkout top); flat SS func +18.86 ps (clean-checkout pair) | cluster: sign-off run at 18d7a47 of the layout of 2eee8ba; sixth top: recorded sign-off run, ninth pass; clean-checkout top and flat: `make signoff` at ce7f6a6 (its own cluster and top), eighth pass | met |
| Hold 8 ps uncertainty at SS and FF | cluster +0.9 ps at FF; top +8.7 ps at FF (sixth top), +7.7 ps (clean-checkout top); flat FF +1.91 ps func, +3.21 ps shift, SS +25.46 ps (sixth top's pair) | as above; flat: `make flat-timing` at ab69cb1, ninth pass; in the eleventh pass's base trial flat timing missed hold at SS func by 1.29 ps on a cluster output, and passes after the ECO of 2635ce3 (SS +9.31 ps, FF +2.47 ps) | met on the recorded layouts and in the trial; the clean run open |
| APB clock 100 MHz, asynchronous | crossings pass; bounded by `set_max_delay` with a hold false path | sign-off crossings and constrained, both levels | met |
| Modes func and scan shift at 100 MHz | both modes timed at both levels; shift setup +3.69 ns at the cluster | sign-off slack | met |
| Full scan | cluster 4 x 1,498 flip-flops, top 3 x 1,136 on clk and 86 on pclk, 16 more through the clusters; chain check passes and the shift simulation passes on the fifth cluster's netlist (4 chains, 165 s) and on the third top's with it (20 chains, 1,341 s) | `scripts/scan_chain_check.tcl` on `6_final.odb`, `tests/scan/run.sh` on `6_final.v` | met |
| Clock gating | 149 ICGx1 gates in the cluster, 96 in the top; enables include the reset | runs/synthesis.rst | met at synthesis |
| Clock-pin slew at TT at most 60 ps (sign-off's bar for ASAP7) | cluster 38.3 ps, 0 of 5,992 pins over; top 40.7 ps, 0 of 3,504 over (sixth top). Current flow: base cluster 52.0 ps; base top and range-noise top no pin over, after the ECO split 2 and 8 leaves; the base top's port registers pass too after the ECO of 40fa82c | recorded sign-off runs; current flow: sign-off clocks in the eleventh pass's trials (7b77c83 with the ECO of 61b5d9b, and the tenth pass's range-noise top through the ECO of 665d2ad) | met on the recorded layouts and in the trials; the clean run open |
| Clock-path transition at most 100 ps at every pin of the trees (both SDCs, derived in the plan) | base cluster 65.6 ps at SS, base top read flat 91.7 ps at SS, 0 pins over at SS, TT and FF in both modes; range-noise cluster 65.1 ps (tenth pass) | `scripts/clock_slew.sh` on the eleventh pass's base trial (PASS) and the tenth pass's range-noise cluster | met in the trial; the clean run open |
| I/O delays: AXI4 625/560 ps, streams 500 ps, irq 500 ps, APB 4.0 ns | in `constraints/pfe_top.sdc`, from the mean clock arrival; port-register skew 46.1 ps against 62.5 ps at SS, 0 of 351 over (sixth top); cluster 30.5 ps, 0 of 435 over. Current flow: base top 81.4 ps on two chain ends at SS in sign-off, then passing sign-off's clocks check after the ECO of 40fa82c balanced them; range-noise top passes | sign-off sdc and clocks, recorded runs; eleventh pass | met on the recorded layouts and in the trials; the clean run open |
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
| Both revisions in the same outlines and pins | cluster and top: the range-noise layout has the base's pins, pin order and outline (0 changes in each) | sign-off frozen checks of `signoff/pfe_cluster_final.toml` (d990a09, and the tenth pass) and of `signoff/pfe_top_final.toml` (eleventh pass, on the tenth pass's layouts) | met |
| `signoff run` PASS at every level | on the flow before the clock-path limit: base cluster SIGNOFF PASS, recorded; base top SIGNOFF PASS in 29 checks, recorded (sixth top, built partly by hand); final cluster SIGNOFF PASS in 29 checks, recorded. Current flow, trials of the eleventh pass: base cluster passes every check, failing only on two stale pending rows, now removed; base top 26 passed, clocks open on the port skew of two chain ends, and after two more ECO passes (40fa82c, 2635ce3) its clocks, slack and electrical checks pass in a run of those three alone; range-noise top 28 passed, failing levels (its tenth-pass cluster) and record | runs/signoff.rst, third, sixth, ninth, tenth and eleventh passes | base revision closed on its recorded layouts; one clean run of the current flow open |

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
run (tenth pass) all four layouts routed with no marker, and the trials of
the eleventh pass closed what that run missed at each level, as listed
above.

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

1. One clean run of the current flow that signs off both revisions at one
   commit, recorded with `--record`. The eleventh pass's trials show every
   level's misses of the tenth pass repaired, but on builds that took the
   new ECO partway (`runs/signoff.rst`). A whole run takes about four and a
   half hours on this machine: each cluster about an hour on seven cores
   (46 to 49 minutes of it in detailed routing), each top about an hour to
   route and 40 minutes of ECO when its clock pins need it, and each
   revision's sign-off runs and scripts about an hour and a half, with the
   cluster's run ahead of the top's, which reads its power.
2. The top's hold repair in the tree stage works against about +0.5 ps of
   setup, and two tree changes stopped it at -38.7 and -86.0 ps
   (`runs/top_clock.rst`), so the clock-pin target of the top's leaves stays
   at the tree's 80 ps and the routed ECO takes the rest. Each such ECO
   routes the whole top again (about 35 minutes and 20 GB).
3. Routing time. The top's first router iteration takes 12 to 17 minutes
   and leaves about 11,500 markers, the same kinds on the same layers with
   the north band's cells spread a fifth apart, so the band's density is not
   their cause and the spread stays out of the flow (`runs/top_route.rst`).

## Using the repository

The project needs the installed sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys, Verilator,
Icarus Verilog and Python 3. The test command that CI runs is

    .ci/run

which runs two lanes of `make` steps side by side, each pinned to half of
the cores that it may use: `function` (sign-off lock, design, bench and
coverage at both levels) and `mutants` in one, and `cluster-ci` (the
cluster through placement with its floorplan, scan and supply checks),
`views`, `top-synth` and `early` in the other. It ends with a count of
passed and failed steps. From a fresh clone at 4359a39 with an empty HOME,
on eight cores while another run held the rest, all six steps passed in
914 s: the mutants lane took 914 s (function 104 s, mutants 810 s) and the
flow lane 483 s. Run one after another, the steps took 40 minutes at
1538bd4.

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
