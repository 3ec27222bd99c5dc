# Tarboro-PFE

Tarboro-PFE is the particle-filter localization engine of a mobile-robot SoC,
in ASAP7 at 800 MHz. It holds 1,024 particles in four identical cluster
partitions (`pfe_cluster`, hardened once and placed four times) under a top
level (`pfe_top`). For every lidar update it moves each particle by odometry
and noise, scores it by marching 64 beams through a 256 x 256 occupancy
window, normalizes and resamples the set, and streams the weighted mean
pose. The host configures it over APB3, the window arrives over a 128-bit
AXI4 read master, and odometry and beams arrive on a 32-bit AXI4-Stream. The
design holds 34 SRAMs, eight in each cluster and two in the top. It comes in
two revisions with the same outlines and pins: the base revision, with one
global range variance, and the range-noise revision, whose RTL is the base
with `eco/range_noise.patch` and whose scorers weight each beam by one of 16
programmable factors.

![Routed range-noise top of the seventeenth run, after its ECO: four clusters along the south edge, top logic and both SRAMs in the north band](runs/top_final_routed.png)

**The design is not signed off yet.** One `make signoff` from a fresh clone,
recorded with `--record` at 52ba46f (`runs/signoff.rst`, twelfth pass),
built both revisions from an empty build folder, and three of its four
levels sign off: both clusters and the range-noise top give SIGNOFF PASS,
and the range-noise revision's frozen checks, which are the pin comparison,
find the pins, their order and the outline of both levels unchanged from the
base layouts. The base top gives SIGNOFF FAIL on hold at FF (-29.4 ps on 132
endpoints), and the project's clock-tree transition script reads 224.1 ps
at SS on two of its tree pins. Those layouts predate the APB handshake
change of 112f53b, which changes the top's RTL in both revisions, so both
tops must be laid out and judged again. The seventeenth `make signoff`
(`runs/signoff.rst`), from a fresh clone at 214375b brought to fa09c66
before the tops' tree stages, built both revisions again on the current RTL
with the top's lift-once clock repair. Both of its clusters give SIGNOFF
PASS. Both tops routed with no marker and no tree net over its target. The
range-noise top's ECO ended after one pass with nothing over any target in
its own reading, and the base top's ended after four passes with setup
+3.8 ps at SS and hold +2.4 ps at FF. A first, unrecorded sign-off run of
the range-noise top passed every check that ended before it was stopped,
the crossings among them. Neither top of that run has been judged yet, so the last judged top
layouts are those of 52ba46f, which predate 112f53b and still have the
core-reset fault of the APB handshake that it mends. The seventeenth run's
build folder was lost with its machine before the tops were judged. The
eighteenth run, from a fresh clone at 1add458 on a machine about half as
fast, had both clusters finished and the tops in routing at this writing.
Release 1.0 is not declared.

## Targets and measured results

Every figure below comes from the recorded `make signoff` run at 52ba46f
(`runs/signoff.rst`, twelfth pass), except the clusters' setup, hold, power
and sign-off verdicts, which come from the seventeenth run's layouts (clone
of 214375b at fa09c66, on the same cluster RTL; figures of all in
`runs/signoff.csv`). The top figures are of layouts built before 112f53b. A
"sign-off" figure is that run's `signoff` report of the level and revision
named, and a script figure is the project's own script in the same run.
Every timing, power and IR figure rests on the fakeram abstracts and their
typical views, so all are estimates.

| Target (requirements) | Base revision | Range-noise revision | Where from | State |
|---|---|---|---|---|
| Core clock 800 MHz at SS (0.63 V, 100 C), 5% OCV, 35 ps setup uncertainty | cluster +114.4 ps (seventeenth pass), top +8.0 ps | cluster +79.7 ps (seventeenth pass), top +21.8 ps | sign-off slack, func at SS | met |
| Hold with 8 ps uncertainty at SS and FF | cluster +3.7 ps at FF (seventeenth pass; +23.9 ps at SS in the twelfth); top +20.2 ps at SS and **-29.4 ps at FF** (132 endpoints at FF and 20 at TT, on short paths in the normalizer's prefix sums) | cluster +3.0 ps at FF (seventeenth pass; +25.8 ps at SS in the twelfth); top +30.4 ps and +10.1 ps | sign-off slack | base top open, clusters met; both tops to be judged again on the current RTL |
| Flat timing across the hierarchy | **hold -29.44 ps at FF func**; SS func setup +7.97 ps, hold +20.24 ps; shift passes | SS func setup +9.43 ps, hold +29.76 ps; FF func hold +5.79 ps; shift passes | `scripts/flat_timing.sh`, SS and FF, both modes | base open, range-noise met |
| APB clock 100 MHz, asynchronous | crossings pass at both levels | crossings pass at both levels | sign-off crossings | met |
| Modes func and scan shift at 100 MHz | shift setup +3.69 ns in the cluster, +5.49 ns in the top | +3.64 ns, +5.51 ns | sign-off slack, shift at SS | met |
| Full scan | cluster 4 chains of 1,498; top 3 of 1,136 on `clk` and 86 on `pclk`, and the clusters' 16 through it; shift simulation passes through all 20 chains (284 s) | cluster 1,587 to 1,588; top 1,245 to 1,246, 86, and the clusters' 16; passes (305 s) | `tests/scan/run.sh` on `6_final.v` | met |
| Clock gating | 149 ICG cells in the cluster, 99 in the top, enables including the reset | 159 and 102 | the flow's synthesis report | met |
| Clock-pin slew at TT at most 60 ps (sign-off's bar for ASAP7) | cluster 53.4 ps, top 46.1 ps | cluster 53.7 ps, top 53.7 ps | sign-off clocks | met |
| Clock-path transition at most 100 ps at every pin of the trees (both SDCs) | cluster 66.2 ps at SS; top read flat **224.1 ps at SS** on 2 of 41,342 pins (`clkbuf_eco_1_6/A`) | cluster 59.5 ps; top 94.7 ps, 0 of 44,150 pins over | `scripts/clock_slew.sh`, SS, TT and FF in both modes | base top open, the rest met |
| I/O delays (AXI4 625/560 ps, streams 500 ps, `irq` 500 ps, APB 4.0 ns) and port-register skew at most 62.5 ps | in `constraints/pfe_top.sdc`; skew: cluster 28.5 ps, top 60.5 ps | cluster 27.5 ps, top 41.2 ps | sign-off sdc and clocks | met |
| SLVT at most 35% of cells | 0% (cluster 31,468 cells, top 28,910) | 0% (33,662 and 32,680) | `scripts/vt_share.py` on `6_final.odb` | met |
| Static IR drop 3% per rail, 1.5% in each level | cluster 0.86% (6.03 mV); top 1.17% (8.17 mV); both 2.03% | cluster 0.86% (6.03 mV); top 1.18% (8.25 mV); both 2.04% | sign-off ir | met |
| Cluster outline about 1.3:1, all pins north | 142.236 x 109.89 um (1.29:1), 444 signal pins on the north edge on M5 | the same, frozen | `scripts/floorplan_check.tcl`; sign-off frozen | met |
| Die area at the freeze outline (the specification's goals: cluster at most 15,650 um2, top at most 123,500 um2) | cluster 15,630.3 um2, top 123,395.8 um2 | the same | sign-off goals | met |
| Cluster layers M1 to M6, a third of M6 free for the top | M6 band 43.5 um tall, 584 free tracks against 573 | the same | `scripts/m6_band.tcl` | met |
| Cluster utilization 54% final, near 50% base | 51.5% at placement | 54.5% at placement | `scripts/utilization.tcl` on `3_place.odb` | met |
| Top: clusters in a row along the south edge, channels at most 10 um | 6.372 um channels, die 601.344 x 205.2 um | the same | `scripts/channel_width.tcl` | met |
| Top pins AXI4 and APB north, beam west, pose east; signals on M1 to M7, M8 and M9 power | 410 pins on their sides, no signal above M7, straps up to M9 | the same | `scripts/top_floorplan_check.tcl` | met |
| Scoring at most 2,100 cycles a particle (4 marchers), 16 particles of full-length beams | 1,964 cycles | 1,964 cycles on the base workload | sign-off bench figure | met |
| Cells: cluster 26,000 planned, top 16,000 | cluster 28,552 synthesized, 31,468 placed; top 17,892 synthesized | 30,353 and 33,662; top 20,386 | sign-off size | within the limits |
| Engine power in sustained scoring | 184.3 mW (each cluster 42.49 mW, again 42.49 mW in the seventeenth pass) | 186.8 mW (each cluster 42.91 mW, again 42.91 mW in the seventeenth pass), with the range-noise enable, factors and margin set | sign-off power | recorded |
| Both revisions in the same outlines and pins | | cluster and top: pins, pin order and outline unchanged from the base layout | sign-off frozen of `signoff/pfe_cluster_final.toml` and `signoff/pfe_top_final.toml` | met |
| `signoff run` PASS at every level | cluster SIGNOFF PASS (27 passed, twelfth and seventeenth passes); top **SIGNOFF FAIL (27 passed, slack failed)**, RTL before 112f53b | cluster SIGNOFF PASS (28 passed, twelfth and seventeenth passes); top SIGNOFF PASS (29 passed), RTL before 112f53b | sign-off | clusters signed off; both tops open until judged on the current RTL |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the bit-accurate reference model and
its cases, the RTL of both levels and both revisions, the self-checking
testbench and the four-state check. Coverage in the recorded run is 99.6% of
lines and 99.0% of branches in the base cluster and 99.2% and 98.8% in the
base top, with 90% and 93% of the drawn mutants caught (the survivors are
listed in `runs/history.rst`). The base cluster, the range-noise cluster and
the range-noise top sign off in the recorded run, and the project's scripts
pass on the whole range-noise revision of that run (scan shift through all
20 chains, flat timing, the clock-tree transition, the final-layout checks
and the four-state check), whose top layout predates 112f53b. Both
clusters sign off again in the seventeenth pass, on layouts of the current
RTL. CI passed at fe06834.

Open, in the order they will be taken:

1. Both tops, judged on the RTL of 112f53b. In the seventeenth pass
   (`runs/signoff.rst`) the top's clock repair lifts a split's copy only
   once (b9ad4cd), and neither top's tree stage left a net over the 80 ps
   target. The range-noise top's routed database read setup +9.9 ps at SS
   and hold +1.4 ps at FF, and its ECO's one pass split three leaf nets and
   left setup +18.0 ps, hold +1.4 ps at FF and no clock pin or port
   register over the ECO's targets. The base top routed with setup -11.7 ps
   at SS on one endpoint and hold -2.3 ps at FF. Its ECO split two nets in
   the first pass and one in the second, and its third pass repaired timing
   on the extracted wires to setup +2.4 ps at SS and hold -0.4 ps at FF on
   one endpoint. The fourth and last pass left setup +3.8 ps and hold
   +2.4 ps at FF. Eight port registers (`m_axi_araddr[7:0]`) read
   up to 51.5 ps after the mean at SS, over the ECO's 50 ps but within
   sign-off's 62.5 ps, and have no nearer leaf. The tops are judged by
   `make signoff-top signoff-scripts signoff-handoff` for each revision once
   the base top is finished. The RSZ-0074 stop of the fifteenth run's
   range-noise ECO did not recur, because no second pass ran there, and its
   cause is not known.
2. The base top's hold at FF and clock-path transition of the recorded run
   (-29.4 ps, and 224.1 ps at SS on the input of `clkbuf_eco_1_6`), both in
   `signoff/pending`, until a layout on the current RTL is judged.
3. The release run. `signoff` refuses `--release` together with `--record`,
   so it is a second `make signoff`, with `SIGNOFF_FLAGS=--release`, on the
   commit that holds the record of the same layouts. The hand-off views and
   the integration notes are then rebuilt from it.
4. Run time. The twelfth pass took about six and a half hours. In the
   seventeenth, both clusters were finished in 1 h 30 min and both tops
   routed side by side in 1 h 11 min at 22 GB each, but the base top's ECO
   took four passes of about 50 minutes, so a whole run with its sign-off
   runs does not fit a sitting of six hours. On the eighteenth run's
   machine every route took about twice as long (cluster routes 2 h 9 min
   and 2 h 27 min). Each ECO route runs the detailed router over every
   wire of the top. Holding the kept wires as fixed shapes was tried on a
   small block and on the base cluster. The router's first iteration still
   crossed the whole die (20% in 40 minutes on one core), so it is not in
   the ECO. A sign-off run must have its cores to itself, because
   gatesim's 20-minute limit is in wall-clock time.
5. The base top's gated port registers. The eighteenth run's base tree
   leaves `u_normalizer.particle_bin[2]` and the odometry word counter of
   `u_beam_in` up to 102.6 ps after the port registers' mean at SS behind
   their clock gates, which the port-register balance does not move. It
   depends on the placement: the seventeenth run's tree had none of them
   over its window.

## Building and testing

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/` for each level
  and revision. Only its SIGNOFF PASS counts as signed off.
- OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7) and its
  Yosys
- Verilator and Icarus Verilog
- Python 3
- ImageMagick (`convert`), for the layout pictures only

The test command that CI runs is `.ci/run`. It runs two lanes of `make`
steps side by side, each pinned to half of the cores that it may use:
`function` (sign-off lock, design, bench and coverage at both levels) and
`mutants` in one, and `cluster-ci` (the cluster through global placement with
its floorplan, scan and supply checks), `views`, `top-synth` and `early` in
the other. From a fresh clone at fe06834 with an empty HOME, on seven cores,
all six steps passed in 1,514 s.

`make signoff` builds both revisions side by side (cores 0-6 and 7-13, seven
threads each), every level to GDS with its routed-database ECO and the
cluster's views in between. It then runs `signoff` on the four layouts, the
project's own scripts on each revision (scan shift simulation through every
chain, flat timing at SS and FF in both modes, the clock-tree transition,
the final-layout checks and the four-state check) and writes the hand-off
views into `build/handoff/`. It prints the four verdicts, each script's
result and the hand-off's, and exits with an error unless all pass. A
stopped run goes on from its last finished stage. A stopped ECO stage goes on from
the saved result of its last finished pass N-1 with `ECO_RESUME_PASS=N`. Pass
`SIGNOFF_FLAGS=--record` to record the figures, and `--release` for the
release bars, which compare the figures with the committed record. The
recorded run took about six and a half hours on this machine's 15 cores and 48 GB.

| Target | What it does |
|---|---|
| `make function`, `make mutants` | sign-off's function checks and mutants at both levels |
| `make cluster`, `make top` | each level through placement |
| `make unit`, `make xcheck` | unit benches, four-state check (`VARIANT=final` on the patched RTL) |
| `make cases`, `make model-test` | test cases from the reference model, and the model's own tests |
| `make final-rtl`, `make final-bench` | the range-noise RTL, and its testbench runs |
| `make scan`, `make flat-timing`, `make clock-slew`, `make final-checks` | the project's scripts on the final layouts |
| `make handoff` | hand-off views of one revision (`VARIANT=final` for the range-noise one) |
| `make signoff-revision VARIANT=...` | builds and judges one revision alone |
| `make -f flow/Makefile.flow LEVEL=... orfs-<target>` | one step of the stock flow, such as `orfs-do-5_2_route` |

`build/` holds every result and is not committed. The run records, the run
table (`runs/runs.rst`) and the closure history with the surviving mutants
(`runs/history.rst`) are in `runs/`.

| Folder | Contents |
|---|---|
| `rtl/`, `eco/` | SystemVerilog, one module per file, and the range-noise patch |
| `tb/`, `tests/` | testbench, unit benches, generated cases, scan and four-state checks |
| `model/` | reference model and case generator |
| `constraints/` | SDC of both levels, by clock and interface |
| `flow/` | flow settings and Tcl hooks by stage, ECO scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | plan, interface, design review, model and testbench guides, integration notes |
| `runs/` | run records, run table, closure history and layout pictures |
