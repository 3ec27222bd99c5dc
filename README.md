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

The design is **not signed off**. The RTL (frozen at cae5a94), the reference
model and the testbench are complete and pass. Both levels of the base
revision are routed to GDS, and each has had one whole sign-off run
(`runs/signoff.rst`). Each level misses on a few items, listed with their
figures and causes in `signoff/pending`. The cluster misses on 14 router
markers at SRAM pin edges (with the two LVS shorts that they make) and on
the clock slew of four pins. The top misses hold by up to 48 ps on four
endpoints, setup by 0.07 ps on one, clock and signal slew, port-register
skew, IR drop (2.93% against its 1.5%), 524 M5 bend markers in DRC, and its
gate-level simulation. The range-noise revision is not built.

## Targets and measured results

Figures name the run that gave them. "Sign-off" is a whole `signoff run` of
that level, recorded in `runs/signoff.rst` and `runs/signoff.csv`. Every
timing and power figure rests on the fakeram abstracts and their typical
views, so all are estimates.

| Target (requirements) | Measured | Where from | State |
|---|---|---|---|
| Core clock 800 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | cluster +88.4 ps; top -0.07 ps on one endpoint; flat SS func -0.07 ps | sign-off runs of the cluster (layout of 16277c3, finish c15b106) and of the top (route of 4d8a245, finish ab15c43); `make flat-timing` on their netlists and SPEF | cluster met; top open by 0.07 ps |
| Hold 8 ps uncertainty at SS and FF | cluster +0.76 ps at FF; top -48.1 ps at FF and -12.2 ps at SS on scan hops into `u_normalizer.partial_word` | same runs | cluster met; top open |
| APB clock 100 MHz, asynchronous | crossings pass; bounded by `set_max_delay` with a hold false path | sign-off crossings and constrained, both levels | met |
| Modes func and scan shift at 100 MHz | both modes timed at both levels; shift setup +3.7 ns at the cluster | sign-off slack | met at the cluster; top hold open as in func |
| Full scan | cluster 4 x 1,498 flip-flops, top 3 x 1,136 on clk and 86 on pclk, 16 more through the clusters; shift simulation passes on both final netlists (4 and 20 chains) | `scripts/scan_chain_check.tcl`, `tests/scan/run.sh` on `6_final.v` | met |
| Clock gating | 149 ICGx1 gates in the cluster, 96 in the top; enables include the reset | runs/synthesis.rst | met at synthesis |
| Clock-pin slew at TT at most 60 ps (sign-off's bar for ASAP7) | cluster 85.1 ps on 4 of 5,992 pins; top 87.5 ps on 20 of 3,504 pins, at TT | sign-off clocks | open at both levels |
| I/O delays: AXI4 625/560 ps, streams 500 ps, irq 500 ps, APB 4.0 ns | in `constraints/pfe_top.sdc`, from the mean clock arrival; port-register skew 98.9 ps against 62.5 ps on 43 of 351 registers at SS | sign-off sdc and clocks, top | open: port skew |
| SLVT at most 35% of cells | 0% at both levels on the final layouts | `scripts/vt_share.py` on `6_final.odb` | met |
| Static IR drop 3% per rail (1.5% each level) | cluster 1.10% (7.67 mV); top 2.93% on VSS and 2.07% on VDD | sign-off ir | cluster met; top open |
| Cluster outline about 1.3:1, all pins north | 142.236 x 109.89 um die (1.29:1), 444 pins north on M5 | `scripts/floorplan_check.tcl` on the final layout | met |
| Cluster layers M1 to M6, a third of M6 free for the top | M6 band 43.5 um, 584 free tracks against 573 | `scripts/m6_band.tcl` on the final layout | met |
| Cluster utilization 54% final, near 50% base | 50.6% base at placement (4d8a245); 57.6% of the rows on the final layout, with the clock tree and repair | `scripts/utilization.tcl` | base met at placement; final revision not built |
| Top: clusters in a row on the south edge, channels at most 10 um | 6.372 um channels, die 601.3 x 205.2 um | `scripts/channel_width.tcl` on the final layout | met |
| Top pins AXI4/APB north, beam west, pose east; signals M1 to M7, M8 and M9 power | 410 pins on their sides, no signal above M7, straps up to M9 | `scripts/top_floorplan_check.tcl` on the final layout | met |
| Scoring at most 2,100 cycles a particle (4 marchers), 16 particles of full-length beams | 1,964 cycles | bench figure `scoring_cycles_per_particle` in the cluster's sign-off run | met |
| Cells: cluster 26,000 planned, top 16,000 | cluster 28,552 at synthesis, 31,813 placed; top's own 17,892 at synthesis | sign-off size, runs/synthesis.rst | within the limits' ceilings |
| Both revisions in the same outlines and pins | base only | | open: the range-noise revision is not built |
| `signoff run` PASS at every level | cluster FAIL on routing, lvs and clocks (structure passed once its unread inputs were listed); top FAIL on slack, electrical, clocks, gatesim, ir, drc and levels | runs/signoff.rst | open |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the bit-accurate reference model and
its cases (`model/`, `tests/cases/`), the full RTL of both levels (frozen at
cae5a94, see the plan's section "RTL freeze"), the self-checking testbench
(`tb/pfe_tb.sv`, ten runs) and the four-state check (`tests/xcheck/run.sh`).
Coverage is 99.6% of lines and 99.0% of branches in the cluster and 99.1%
and 97.8% in the top. Both levels are floorplanned from the data flow,
scan-stitched, given their clock trees and routed to GDS, the cluster with
the ECO stage measuring its routed database and the top through the same
stage on the cluster's final views. At the cluster, slack, equivalence,
gate-level simulation, mutants, power, IR drop, DRC and the macro checks
pass in sign-off. The project's scan, floorplan, macro, supply, Vt, M6-band,
channel and top-floorplan checks pass on both final layouts.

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

Open, in the order they will be taken:

1. The cluster's pin channels. Read-data wires at the pin edges of the map
   banks and particle bank 0 short to the SRAMs' M4 straps, because the 6 um
   channels between facing SRAMs are short of M3 and M5 tracks. The next
   floorplan gives them more room, and the cluster is routed again.
2. Clock-pin slew at both levels: a few leaf nets span up to 100 um. The
   next trees limit the sinks' spread.
3. The top's ECO run with repair on eight cores: hold on four scan hops,
   setup on one path, the signal slew of 248 pins at SS (worst 0.56 ns
   behind `load_slew1078`), port-register skew, and a buffer at
   `scan_in[3]`, which the scan stitch connects straight to a flip-flop.
   Any repair sends the whole top through the detailed router again.
4. The top's gate-level simulation fails at its first clock edge: the
   marchers' queue assertions are checked while the clusters' reset
   registers still hold their power-up values. See `signoff/pending`.
5. The top's IR drop, with both worst points inside a cluster's outline,
   and the M5 bends beside its 256x128 SRAM.
6. The top rebuilt from synthesis on the routed cluster's views, as
   `make signoff` does. The top of this pass was routed on views of the
   cluster's global route and finished on its final views.
7. The range-noise revision.

## Using the repository

The project needs the installed sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys, Verilator,
Icarus Verilog and Python 3. The test command that CI runs is

    .ci/run

which runs `make` step by step: `function` (sign-off lock, design, bench and
coverage at both levels), `mutants`, `cluster-ci` (the cluster through placement with
its floorplan, scan and supply checks), `views`, `top-synth` and `early`, and
ends with a count of passed and failed steps. From a fresh clone at commit
1fa045f it passed all six steps in 34 minutes, most of it in the mutants
(15 minutes) and the cluster's flow through placement and its checks
(13 minutes). The later commits change the top's constraints, both sign-off
configurations' listings and scripts outside CI. The top's early run and
`--only lock,design` at both levels passed on them.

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
records say, except that the top was routed on views of the cluster's
global route. `make -f flow/Makefile.flow LEVEL=pfe_top refresh-cluster`
takes a top routed on earlier views onto the cluster's final LEF. `build/` holds every result and is not committed.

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
