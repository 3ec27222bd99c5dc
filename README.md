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

The design is **not signed off** as a whole. The cluster partition is signed
off, since its fifth routed try gives SIGNOFF PASS in a whole `signoff run`
with its figures recorded (`runs/signoff.rst`, third pass). The top is not. Its last
whole run, on the second routed top, misses on the signal slew of 19 pins,
the clock slew of 5 pins and port-register skew (98 ps against 62.5 ps), and
was made on a cluster that had not yet passed. A third top, with a new
clock tree for those misses (`runs/top_clock.rst`), is routed clean and
moved onto the signed-off cluster. A sign-off run of its slack, clocks and
electrical checks alone passes slack (+15.1 ps setup, +4.4 ps hold at FF)
and still misses port-register skew (73.9 ps on 9 of 351 registers, from
98.2 ps on 64), clock-pin slew (72.7 ps on 6 pins) and signal slew (17
pins); it has no whole sign-off run yet. The RTL (frozen at cae5a94, with one
assertion change since, see the plan's section "RTL freeze"), the reference
model and the testbench are complete and pass. The range-noise revision is
specified, modelled and written as a patch (`eco/range_noise.patch`,
`make final-rtl`), and its cluster placed at 59.2% of the rows in the base
outline against 54%, so the patch must shrink before the revision is built
further. The bench does not test it yet.

## Targets and measured results

Figures name the run that gave them. "Sign-off" is a whole `signoff run` of
that level, recorded in `runs/signoff.rst` (`runs/signoff.csv` holds the
cluster's figures from this pass and the top's from the first pass). Every
timing and power figure rests on the fakeram abstracts and their typical
views, so all are estimates.

| Target (requirements) | Measured | Where from | State |
|---|---|---|---|
| Core clock 800 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | cluster +101.8 ps; top +26.2 ps; flat SS func +26.2 ps | cluster: sign-off run at 18d7a47 of the layout of 2eee8ba; top: sign-off run at ddd2bfa of the layout of 040c117 (finished at 93889e5), on the previous cluster; flat: `make flat-timing` on the previous pair | met |
| Hold 8 ps uncertainty at SS and FF | cluster +0.9 ps at FF; top +3.2 ps at FF; flat FF func +0.9 ps, FF shift +7.1 ps | same runs | met; flat timing not yet run on the new cluster |
| APB clock 100 MHz, asynchronous | crossings pass; bounded by `set_max_delay` with a hold false path | sign-off crossings and constrained, both levels | met |
| Modes func and scan shift at 100 MHz | both modes timed at both levels; shift setup +3.69 ns at the cluster | sign-off slack | met |
| Full scan | cluster 4 x 1,498 flip-flops, top 3 x 1,136 on clk and 86 on pclk, 16 more through the clusters; chain check passes and the shift simulation passes on the fifth cluster's netlist (4 chains, 165 s) and on the second top's (20 chains) | `scripts/scan_chain_check.tcl` on `6_final.odb`, `tests/scan/run.sh` on `6_final.v` | met |
| Clock gating | 149 ICGx1 gates in the cluster, 96 in the top; enables include the reset | runs/synthesis.rst | met at synthesis |
| Clock-pin slew at TT at most 60 ps (sign-off's bar for ASAP7) | cluster 38.3 ps, 0 of 5,992 pins over; top 72.7 ps on 6 of 3,504 pins (third top; second top 79.6 ps on 5) | sign-off clocks; for the third top a run of slack, clocks and electrical only (`runs/top_route.rst`) | cluster met; top open |
| I/O delays: AXI4 625/560 ps, streams 500 ps, irq 500 ps, APB 4.0 ns | in `constraints/pfe_top.sdc`, from the mean clock arrival; port-register skew 73.9 ps against 62.5 ps on 9 of 351 registers at SS on the third top (98.2 ps on 64 on the second); cluster 30.5 ps, 0 of 435 over | sign-off sdc and clocks | open at the top: port skew |
| SLVT at most 35% of cells | 0% at both levels on the final layouts | `scripts/vt_share.py` on `6_final.odb` | met |
| Static IR drop 3% per rail (1.5% each level) | cluster 0.86% (6.03 mV on VDD); top about 0.95% on VSS, an estimate from the grid trial with 42.6 mW in each cluster (the second top's run gave the clusters no power and read 0.35%) | sign-off ir of the cluster; runs/top_grid.rst | cluster met; top to be measured |
| Cluster outline about 1.3:1, all pins north | 142.236 x 109.89 um die (1.29:1), 444 pins north on M5 | `scripts/floorplan_check.tcl` on the final layout | met |
| Cluster layers M1 to M6, a third of M6 free for the top | M6 band 43.5 um, 584 free tracks against 573 | `scripts/m6_band.tcl` on the final layout | met |
| Cluster utilization 54% final, near 50% base | base 51.5% at placement (2eee8ba), 59.0% of the rows on the final layout with the clock tree and repair; final revision 59.2% at placement (3890d57) | `scripts/utilization.tcl`, runs/final_revision.rst | base met; final missed: the patch adds 14.8% of cell area against the 8% planned |
| Top: clusters in a row on the south edge, channels at most 10 um | 6.372 um channels, die 601.3 x 205.2 um | `scripts/channel_width.tcl` on the final layout | met |
| Top pins AXI4/APB north, beam west, pose east; signals M1 to M7, M8 and M9 power | 410 pins on their sides, no signal above M7, straps up to M9 | `scripts/top_floorplan_check.tcl` on the final layout | met |
| Scoring at most 2,100 cycles a particle (4 marchers), 16 particles of full-length beams | 1,964 cycles | bench figure `scoring_cycles_per_particle` in the cluster's sign-off run | met |
| Cells: cluster 26,000 planned, top 16,000 | cluster 28,552 at synthesis, 32,128 placed; top's own 17,892 at synthesis | sign-off size, runs/synthesis.rst | within the limits' ceilings |
| Both revisions in the same outlines and pins | base only | | open: the range-noise revision is not built |
| `signoff run` PASS at every level | cluster SIGNOFF PASS, recorded; top FAIL on record, open on clocks, electrical and levels (second top, on the previous cluster) | runs/signoff.rst | cluster closed; top open |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the bit-accurate reference model and
its cases (`model/`, `tests/cases/`), the full RTL of both levels (frozen at
cae5a94, see the plan's section "RTL freeze"), the self-checking testbench
(`tb/pfe_tb.sv`, ten runs) and the four-state check (`tests/xcheck/run.sh`).
Coverage is 99.6% of lines and 99.0% of branches in the cluster and 99.1%
and 97.8% in the top. Both levels are floorplanned from the data flow,
scan-stitched, given their clock trees and routed to GDS. The cluster
partition is signed off: every check of its whole sign-off run passes,
with its figures in `runs/signoff.csv`, and the project's floorplan, macro,
supply, chain, Vt and M6-band checks and its scan shift simulation pass on
its final layout and netlist. At the top, slack, equivalence, LVS, DRC,
routing and gate-level simulation passed on the second routed top, and
flat timing of that top with the previous cluster met setup and hold at SS
and FF in both modes.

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
copy of the RTL. The mutant runs of both levels have not been repeated on
that bench, except as the CI run below.

Open, in the order they will be taken:

1. The third top (`runs/top_clock.rst`): its clock tree splits far leaves,
   buffers the long nets that the split makes, and balances the port
   registers' clock arrivals. It is routed clean (`runs/top_route.rst`). It
   then takes the fifth cluster's views, and gets a whole sign-off run with
   `--record`, which also gives the top its levels check and the four
   clusters' power in its IR drop.
2. The third top's remaining misses (`runs/top_route.rst`): port-register
   skew of 73.9 ps on 9 registers, led by a late pose register, clock-pin
   slew of 72.7 ps on 6 pins under one leaf, and 17 slew misses on the
   exchange read data that a cluster's output pin drives across about
   160 um, which global routing's estimate did not see and which need
   buffers from placement on. The port balance can also run in the ECO
   stage (`flow/pfe_top/port_skew.tcl` works on a routed database), where a
   route costs hours, see the next item.
3. The ECO route. It now survives DRT-1231, but the router reworks a routed
   block even when nothing changed (817 markers in the first pass over the
   clean cluster), so a repair with a few buffers runs for hours
   (`runs/cluster_route.rst`, fifth try). Small misses are to be repaired by
   swapping cells between Vt flavors, which keeps every pin in place and
   needs no route.
4. Flat timing and the scan shift simulation on the third top with the fifth
   cluster. The cluster's worst hold at FF is +0.9 ps.
5. `make signoff` run whole from a clean checkout. At the present route times
   (two hours a level on seven or eight cores) it needs more than one
   session; the build folder keeps every finished stage, so a second
   `make signoff` goes on from the stage that was cut.
6. The range-noise revision: a run of both levels with VARIANT=final
   (`make final-rtl`, then the flow with `VARIANT=final`), bench checks of its
   registers and counts, written from the Tarboro-PFE interface by someone
   other than the patch's author, its own sign-off configuration with a
   `[frozen]` table against the base layout, and the pin comparison. First
   the patch must shrink: the cluster placed at 59.2% of the rows in the
   base outline, against the 54% it was sized for (`runs/final_revision.rst`).

## Using the repository

The project needs the installed sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys, Verilator,
Icarus Verilog and Python 3. The test command that CI runs is

    .ci/run

which runs `make` step by step: `function` (sign-off lock, design, bench and
coverage at both levels), `mutants`, `cluster-ci` (the cluster through placement with
its floorplan, scan and supply checks), `views`, `top-synth` and `early`, and
ends with a count of passed and failed steps. From a fresh clone at commit
3890d57, with an empty HOME and four cores, it passed all six steps in 50
minutes, most of it in the mutants (25 minutes) and the cluster's flow
through placement and its checks (17 minutes). The later commits change
only records, documents, the README and the pending list.

Other targets: `make cluster` and `make top` (through placement),
`make unit` (unit benches), `make xcheck` (four-state check), `make cases`
(regenerate the test cases from the model), `make model-test`, `make scan`
(scan shift simulation of both final netlists), `make flat-timing` (the top
with each cluster copy's netlist and parasitics, SS and FF, both modes, read
from each level's sign-off run),
`make final-checks` (the project's checks on both final layouts), and
`make signoff`, which builds every level to GDS with its ECO stage, writes
the cluster's views, runs `signoff` on each level and the project's scripts,
and prints each level's verdict. `make signoff` takes hours and has not yet
been run whole. Its stages were run one by one in this pass, as the run
records say, except that the top was routed on the previous cluster's final
views and moved onto this pass's cluster with
`make -f flow/Makefile.flow LEVEL=pfe_top refresh-cluster`, and its fill
stage's database had the grid trim run again on it. `make -f flow/Makefile.flow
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
| `doc/` | plan, interface, design review, model and testbench guides |
| `runs/` | run records and layout pictures |
