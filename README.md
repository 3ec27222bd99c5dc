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

The design is **not signed off**. The RTL (frozen at cae5a94, with one
assertion change since, see the plan's section "RTL freeze"), the reference
model and the testbench are complete and pass. Both levels of the base
revision are routed to GDS, and each has had a second whole sign-off run in
this pass (`runs/signoff.rst`). Each level misses on a few items, listed with
their figures and causes in `signoff/pending`. The cluster now passes slack,
LVS, DRC and IR drop, and misses on 2 router markers at the lowest pins of
its two stacked SRAMs, the clock slew of one pin, and the signal slew of five
pins on one net. The top now passes slack, DRC, LVS, routing and its
gate-level simulation, and misses on the signal slew of 19 pins, the clock
slew of 5 pins and port-register skew (98 ps against 62.5 ps). Its IR drop
was not measured in this pass, because the run gave the four clusters no
power; a trial of the new grid with their power estimates 0.95%. The fixes for
the cluster's two misses of routing and clock slew are committed and have
not yet been run to routing. The range-noise revision is not built.

## Targets and measured results

Figures name the run that gave them. "Sign-off" is a whole `signoff run` of
that level, recorded in `runs/signoff.rst` (`runs/signoff.csv` holds the
figures that the first pass's runs recorded). Every
timing and power figure rests on the fakeram abstracts and their typical
views, so all are estimates.

| Target (requirements) | Measured | Where from | State |
|---|---|---|---|
| Core clock 800 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | cluster +92.5 ps; top +26.2 ps; flat SS func +26.2 ps | sign-off runs of the cluster (layout of 994163b) and of the top (layout of 040c117, finished at 93889e5), both run at ddd2bfa; `make flat-timing` on their netlists and SPEF | met |
| Hold 8 ps uncertainty at SS and FF | cluster +6.5 ps at FF; top +3.2 ps at FF; flat FF func +0.9 ps, FF shift +7.1 ps | same runs | met |
| APB clock 100 MHz, asynchronous | crossings pass; bounded by `set_max_delay` with a hold false path | sign-off crossings and constrained, both levels | met |
| Modes func and scan shift at 100 MHz | both modes timed at both levels; shift setup +3.69 ns at the cluster | sign-off slack | met |
| Full scan | cluster 4 x 1,498 flip-flops, top 3 x 1,136 on clk and 86 on pclk, 16 more through the clusters; chain check passes and the shift simulation passes on both final netlists (4 and 20 chains) | `scripts/scan_chain_check.tcl` on `6_final.odb`, `tests/scan/run.sh` on `6_final.v` | met |
| Clock gating | 149 ICGx1 gates in the cluster, 96 in the top; enables include the reset | runs/synthesis.rst | met at synthesis |
| Clock-pin slew at TT at most 60 ps (sign-off's bar for ASAP7) | cluster 75.2 ps on 1 of 5,992 pins; top 79.6 ps on 5 of 3,504 pins | sign-off clocks | open at both levels |
| I/O delays: AXI4 625/560 ps, streams 500 ps, irq 500 ps, APB 4.0 ns | in `constraints/pfe_top.sdc`, from the mean clock arrival; port-register skew 98.2 ps against 62.5 ps on 64 of 351 registers at SS | sign-off sdc and clocks, top | open: port skew |
| SLVT at most 35% of cells | 0% at both levels on the final layouts | `scripts/vt_share.py` on `6_final.odb` | met |
| Static IR drop 3% per rail (1.5% each level) | cluster 0.87% (6.07 mV); top about 0.95% on VSS, an estimate from the grid trial with 42.6 mW in each cluster (this pass's top run gave the clusters no power and read 0.35%) | sign-off ir of the cluster; runs/top_grid.rst | cluster met; top to be measured |
| Cluster outline about 1.3:1, all pins north | 142.236 x 109.89 um die (1.29:1), 444 pins north on M5 | `scripts/floorplan_check.tcl` on the final layout | met |
| Cluster layers M1 to M6, a third of M6 free for the top | M6 band 43.5 um, 584 free tracks against 573 | `scripts/m6_band.tcl` on the final layout | met |
| Cluster utilization 54% final, near 50% base | 51.4% base at placement (994163b); 59.0% of the rows on the final layout, with the clock tree and repair | `scripts/utilization.tcl` | base met at placement; final revision not built |
| Top: clusters in a row on the south edge, channels at most 10 um | 6.372 um channels, die 601.3 x 205.2 um | `scripts/channel_width.tcl` on the final layout | met |
| Top pins AXI4/APB north, beam west, pose east; signals M1 to M7, M8 and M9 power | 410 pins on their sides, no signal above M7, straps up to M9 | `scripts/top_floorplan_check.tcl` on the final layout | met |
| Scoring at most 2,100 cycles a particle (4 marchers), 16 particles of full-length beams | 1,964 cycles | bench figure `scoring_cycles_per_particle` in the cluster's sign-off run | met |
| Cells: cluster 26,000 planned, top 16,000 | cluster 28,552 at synthesis, 32,325 placed; top's own 17,892 at synthesis | sign-off size, runs/synthesis.rst | within the limits' ceilings |
| Both revisions in the same outlines and pins | base only | | open: the range-noise revision is not built |
| `signoff run` PASS at every level | cluster FAIL on electrical (lvs failed only on a pending row that was no longer needed, now removed), open on routing and clocks; top FAIL on record (ir, drc and slack failed only on first-pass pending rows, now removed), open on clocks, electrical and levels | runs/signoff.rst | open |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the bit-accurate reference model and
its cases (`model/`, `tests/cases/`), the full RTL of both levels (frozen at
cae5a94, see the plan's section "RTL freeze"), the self-checking testbench
(`tb/pfe_tb.sv`, ten runs) and the four-state check (`tests/xcheck/run.sh`).
Coverage is 99.6% of lines and 99.0% of branches in the cluster and 99.1%
and 97.8% in the top. Both levels are floorplanned from the data flow,
scan-stitched, given their clock trees and routed to GDS, with the ECO stage
measuring each routed database. In sign-off, slack, equivalence, LVS, DRC,
IR drop, power, gate-level simulation, mutants and the macro checks pass at
the cluster, and slack, equivalence, LVS, DRC, routing and gate-level
simulation pass at the top. Flat timing of the two final netlists
meets setup and hold at SS and FF in both modes. The project's floorplan,
macro, supply, chain, Vt, M6-band, channel and top-floorplan checks pass on
both final layouts.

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

1. The cluster run again from its floorplan with the two fixes that have not
   reached routing yet: the stacked SRAMs stand six M4 tracks clear of the
   strip (5ea0433, for the 2 router markers), and the clock leaf split also
   takes leaves that carry the tree builder's dummy loads (1e123f6, for the
   one slow clock pin).
2. An ECO stage that survives DRT-1231. The cluster's hold repair of three
   buffers stopped in its route on a pin without an access point, on a net
   it had not touched, so this pass's ECO only measured. With that mended,
   repair_design takes the signal slew at both levels: 5 pins on one net at
   the cluster, and 19 at the top, most on exchange read data that a
   cluster's output pin drives across about 160 um.
3. The top's clock tree: 5 pins with 80 ps of slew below a leaf buffer that
   drives a delay chain 53 fF away, and 98 ps of port-register skew on 64
   of 351 registers at SS.
4. Whole sign-off runs of both levels with `--record`, so that the top's
   levels check finds the cluster's judged GDS and takes its power, which
   the top's power and IR drop need, and so that the record check holds.
5. `make signoff` run whole from a clean checkout. It needs most of a
   session with every core.
6. The range-noise revision.

## Using the repository

The project needs the installed sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys, Verilator,
Icarus Verilog and Python 3. The test command that CI runs is

    .ci/run

which runs `make` step by step: `function` (sign-off lock, design, bench and
coverage at both levels), `mutants`, `cluster-ci` (the cluster through placement with
its floorplan, scan and supply checks), `views`, `top-synth` and `early`, and
ends with a count of passed and failed steps. From a fresh clone at commit
06a0088, with an empty HOME, it passed all six steps in 35 minutes, most of
it in the mutants (15 minutes) and the cluster's flow through placement and
its checks (14 minutes). The later commits change only records, the README
and the pending list.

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
