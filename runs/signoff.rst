Whole sign-off runs
===================

Cluster, base revision
----------------------

The cluster's final layout (route of 16277c3, finish of c15b106, see
``runs/cluster_route.rst``) went through a whole run on eight cores, with
its figures recorded in ``runs/signoff.csv``::

   taskset -c 0-7 signoff run signoff/pfe_cluster.toml -D variant=base -j 8 --record \
     --out build/signoff/pfe_cluster-base

It took about half an hour and ended::

   SIGNOFF FAIL pfe_cluster-base (not signed off): 24 passed; failed: structure, routing, lvs, clocks

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and next step
   * - structure
     - FAIL: five unread inputs not listed, ``beam_data[31:28]`` and
       ``test_mode``
     - The spare beam bits are read only in the final revision, and the
       cluster has nothing for ``test_mode`` to switch. Both are listed
       under ``[[allow]]`` with their reasons, and ``--only structure``
       then passed (7 of 7 items).
   * - routing
     - FAIL: 14 router markers on M4, 10 shorts and 4 spacing
     - Read-data wires at the pin edges of map banks 1 to 3 and particle
       bank 0 leave the pin inward and climb on M5 over the SRAM. The next
       floorplan gives the pin channels more tracks.
   * - lvs
     - FAIL: 2 shorts, VSS to ``g_bank[3].read_data[56]`` and VDD to three
       read-data nets of banks 1 and 3
     - The same wires reach the SRAMs' M4 supply straps beside the pins.
   * - clocks
     - FAIL: clock-pin slew 85.1 ps at TT against 60 ps, on 4 of 5,992
       pins
     - One leaf net, ``clknet_3_7__leaf__26709_``, spans 100 um (x = 24 to
       125 um) with ten loads. The next clock tree limits the sinks'
       spread within a cluster.
   * - every other check
     - PASS, among them slack, equiv, gatesim, mutants, coverage, power,
       ir, drc and macros
     -

Figures of that run, each from ``build/signoff/pfe_cluster-base/report.json``:

=============================== =============
Figure                          Value
=============================== =============
Setup slack, func, SS           +88.4 ps
Hold slack, func, FF            +0.76 ps
Hold slack, func, SS            +26.1 ps
Setup slack, shift, SS          +3,718 ps
Clock skew                      45 ps
Clock latency, SS               268 ps
Clock-pin slew, worst at TT     85.1 ps
Static IR drop                  1.10% (7.67 mV)
Power, sustained scoring        42.6 mW, of which SRAMs 36.6 mW
Cells, placed                   31,813
Standard-cell area              5,043.5 um2
Router markers                  14
DRC violations, judged rules    0 (14,084 markers in 14 rules that stock blocks break too)
Coverage, lines and branches    99.6% and 99.0%
Mutants killed                  90%
=============================== =============

The ECO stage's own reading of the routed database (+88.4 ps setup, +0.8 ps
hold at FF) equals sign-off's, which confirms that reading the extracted
wires once a corner in a fresh session serves. The slack and the power rest
on the fakeram abstracts and their typical views, so they are estimates.

Top, base revision
------------------

The top's layout (route of 4d8a245 on the cluster's tree-built views,
taken onto the final cluster LEF and finished on the final views at
ab15c43, see ``runs/top_route.rst``) went through a whole run on six cores::

   taskset -c 8-13 signoff run signoff/pfe_top.toml -D variant=base -j 6 --record \
     --out build/signoff/pfe_top-base

A first run on the top's first refresh was stopped once it showed three
faults of the project's own making. The DEF pass of the refresh had left
369,302 supply pins on no net, scan chain 3, which shifts the APB domain,
was timed on ``clk`` at ``scan_out[3]`` (a crossing from ``prdata[21]``),
and the constant AXI4 burst fields were not listed. The refresh now connects
the supplies and fails if any pin is left open, chain 3's ports count from
``pclk``, and the constant outputs are listed with their reason. In the
second run grid, crossings, structure and routing pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and next step
   * - slack
     - FAIL: setup -0.07 ps at SS on one endpoint; hold -48.1 ps at FF and
       -12.2 ps at SS on four scan hops, in both modes
     - The ECO ran without repair, since any repair sends the top through
       the router again. The next ECO run repairs them on eight cores.
   * - electrical
     - FAIL: 248 pins over the 0.32 ns slew limit at SS, worst 0.56 ns on
       ``net1073`` (88 loads over 69 um); ``scan_in[3]`` without a port
       buffer
     - Repair by ``repair_design`` in the same ECO run. The scan stitch
       connects ``scan_in[3]`` straight to the first flip-flop's SI, after
       the ports were buffered, and must buffer it.
   * - clocks
     - FAIL: clock-pin slew 87.5 ps at TT on 20 of 3,504 pins; port-register
       skew up to 98.9 ps against 62.5 ps on 43 of 351 registers at SS
     - The top's tree was balanced to the tree-built cluster views and is
       built again on the final ones when the top is rebuilt.
   * - gatesim
     - FAIL: every run stops at 1 ns on the marcher's queue assertion
       (``pfe_marcher.sv`` line 427), in a cluster simulated as RTL under
       the top's netlist
     - At the first clock edge the clusters' reset registers still hold
       their power-up values, so ``disable iff (!rst_n)`` does not hold the
       assertion off. The cluster's own gate-level runs pass.
   * - ir
     - FAIL: 2.07% on VDD and 2.93% on VSS against the top's 1.5%, both
       worst points inside a cluster's outline
     - Not analysed yet. The cluster's own drop is 1.10%.
   * - drc
     - FAIL: 524 markers of M5.AUX.3 (M5 may not bend) in the 257 of 1,281
       windows that the deck ran on, the first at (319.26, 166.30) um
       beside the 256x128 SRAM
     - Stock blocks have none. Where the jogs come from was not read yet.
   * - levels
     - FAIL: the cluster's own run says FAIL
     - Follows the cluster.
   * - every other check
     - PASS, among them routing (no marker), lvs, grid, crossings,
       structure, equiv, power, mutants, coverage and macros
     -

The run took 79 minutes, most of it in the DRC windows, and ended::

   SIGNOFF FAIL pfe_top-base (not signed off): 22 passed; failed: gatesim, ir, drc, slack, clocks, electrical, levels

=============================== =============
Figure                          Value
=============================== =============
Setup slack, func, SS           -0.07 ps
Hold slack, func, FF            -48.1 ps
Setup slack, shift, SS          +5,504 ps
Clock skew                      237 ps
Clock latency, SS               474 ps
Static IR drop                  2.93% (VSS), 2.07% (VDD)
Power, sustained scoring        184.5 mW, each cluster at 42.6 mW
Cells, placed (top's own)       27,783
Cells, all levels               122,828
Standard-cell area (top's own)  3,662.2 um2
Router markers                  0
Wire length                     427,152 um
Coverage, lines and branches    99.2% and 98.8%
Mutants killed                  90%
=============================== =============

Flat timing of the two final netlists, each cluster copy with its own
parasitics (``make flat-timing``, four sessions on one core), reads the
same worst slack as the top's own run. Its total of hold misses at FF is
-99.9 ps against the top run's -88.7 ps, so a few endpoints that the top
alone does not see miss as well. They were not read yet::

   FAIL setup and hold corner slow mode func setup WNS -0.07 TNS -0.07 hold WNS -12.23 TNS -16.71 ps endpoints 60271
   FAIL hold corner slow mode shift setup WNS 5519.17 TNS 0.00 hold WNS -13.62 TNS -13.62 ps endpoints 60271
   FAIL hold corner fast mode func setup WNS 304.70 TNS 0.00 hold WNS -48.09 TNS -99.87 ps endpoints 60271
   FAIL hold corner fast mode shift setup WNS 5710.47 TNS 0.00 hold WNS -11.60 TNS -11.60 ps endpoints 60271

Second pass, both levels
------------------------

Both levels were run whole again on the layouts of this pass, with the RTL
and bench of ddd2bfa, each in a run of its own::

   taskset -c 0-7 make signoff-cluster JOBS=8
   taskset -c 8-14 make signoff-top JOBS=7

A first cluster run read a stale GDS, since ``redo-finish`` did not write
one (130,902 cells differ in LVS), and failed the design check on a
simulation-only block in the map store that held no assertion. Both were
mended (13846b8, ddd2bfa) and the runs started again. The cluster ended::

   SIGNOFF FAIL pfe_cluster-base (not signed off): 25 passed; failed: lvs, electrical;
     open: routing, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Its LVS failed only on the pending row of the last pass's shorts, which no
longer occur, and the row has been removed.

=============================== ================ ================
Cluster figure                  First pass       Second pass
=============================== ================ ================
Setup slack, func, SS           +88.4 ps         +92.5 ps
Hold slack, func, FF            +0.76 ps         +6.5 ps
Setup slack, shift, SS          +3,718 ps        +3,694 ps
Clock skew                      45 ps            63 ps
Clock latency, SS               268 ps           275 ps
Clock-pin slew, worst at TT     85.1 ps, 4 pins  75.2 ps, 1 pin
Signal slew over 0.32 ns at SS  0 pins           5 pins (0.335 ns)
Static IR drop                  1.10%            0.87% (6.07 mV)
Power, sustained scoring        42.6 mW          42.5 mW
Cells, placed                   31,813           32,325
Router markers                  14               2
LVS shorts                      2                0
DRC violations, judged rules    0                0
Mutants caught                  90%              90%
=============================== ================ ================

The ECO stage had read -2.4 ps of hold at FF on its own extraction, where
sign-off reads +6.5 ps. The cause of the difference was not traced.

The top ended::

   SIGNOFF FAIL pfe_top-base (not signed off): 23 passed; failed: ir, drc, slack, record;
     open: clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Its ir, drc and slack checks failed only on the pending rows of the first
pass, which no longer fail, and the rows have been removed. The record
check failed because setup, hold and power moved by more than 2% from the
first pass's recorded figures; this pass's runs were not made with
``--record``.

This run's power and IR drop leave out the clusters. The cluster's own run
was made without ``--record``, so the top found no run that had judged the
cluster's GDS (the levels check) and gave the four cluster instances no
power: 0.0 W each in the drop script, against 42.6 mW each in the first
pass. The top's 14.2 mW and its drops of 0.35% and 0.31% are therefore not
a measure of the grid with the clusters drawing current. The grid trial of
``runs/top_grid.rst``, with the clusters' 42.6 mW, read 0.95% on VSS, and
that is the estimate until both levels run again with ``--record``.

=============================== ================ ================
Top figure                      First pass       Second pass
=============================== ================ ================
Setup slack, func, SS           -0.07 ps         +26.2 ps
Hold slack, func, FF            -48.1 ps         +3.2 ps
Hold slack, func, SS            -12.2 ps         +15.2 ps
Clock-pin slew, worst at TT     87.5 ps, 20 pins 79.6 ps, 5 pins
Port-register skew, SS          98.9 ps, 43 regs 98.2 ps, 64 regs
Signal slew over 0.32 ns at SS  248 pins         18 pins (0.400 ns)
Port without a buffer           scan_in[3]       none
Static IR drop, VSS             2.93%            not measured (clusters unpowered)
DRC, judged rules               524 M5.AUX.3     0
LVS                             pass             pass
Router markers                  0                0
Gate-level simulation           0 of 20          20 of 20
=============================== ================ ================

Flat timing of the two final netlists, each cluster copy with its own
parasitics (``make flat-timing``): setup +26.2 ps and hold +17.3 ps at SS
func, setup +343.1 ps and hold +0.9 ps at FF func, hold +31.8 ps at SS
shift and +7.1 ps at FF shift, all on 60,271 endpoints.

The scan shift simulation (``tests/scan/run.sh``) passed on both final
netlists of this pass: the cluster's 4 chains in 502 s and the top's 20 in
650 s.

Third pass: the cluster signed off
----------------------------------

The fifth cluster try (``runs/cluster_route.rst``) routed clean, and its
first whole run failed only on the pending rows of the three items that it
no longer missed (routing, clocks, electrical)::

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row pfe_cluster:electrical: remove the row

That run was stopped once the clocks check had reported, the three rows
were removed (18d7a47), and the cluster was run again whole with
``--record`` on eight cores, in 46 minutes::

   signoff run signoff/pfe_cluster.toml -D variant=base -j 8 --record --out build/signoff/pfe_cluster-base
   SIGNOFF PASS pfe_cluster-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``.

=============================== ================ ================
Cluster figure                  Second pass      Third pass
=============================== ================ ================
Setup slack, func, SS           +92.5 ps         +101.8 ps
Hold slack, func, FF            +6.5 ps          +0.9 ps
Clock latency, SS (mean)        275 ps           286 ps
Port-register skew, SS          \-               30.5 ps, 0 of 435 over
Clock-pin slew, worst at TT     75.2 ps, 1 pin   38.3 ps, 0 pins
Signal slew, worst at SS        0.335 ns, 5 pins 0.265 ns, 0 pins
Static IR drop                  0.87% (6.07 mV)  0.86% (6.03 mV, VDD)
Power, sustained scoring        42.5 mW          42.6 mW
Cells, placed                   32,325           32,128
Router markers                  2                0
DRC violations, judged rules    0                0
Mutants caught                  90%              90% (control 95%)
Coverage, lines and branches    99.6%, 99.0%     99.6%, 99.0%
=============================== ================ ================

The worst hold path at FF, +0.9 ps, runs from a direction-table register
to the direction table's write data (``u_ctrl.direction_low[13]`` to
``wd_in[13]``). Hold inside a block can read a few ps worse in flat timing
than in the block's own run, so this path is the first to look at in the
next flat run, which waits for the third routed top.

Fourth pass: the third top, whole and recorded
----------------------------------------------

The third routed top (``runs/top_route.rst``), on the signed-off fifth
cluster's views and GDS, was run whole with ``--record`` on seven cores at
4219e93. It took 2 h 19 min, most of it in mutants (103 min) and DRC
(139 min, run alongside)::

   taskset -c 8-14 signoff run signoff/pfe_top.toml -D variant=base -j 7 --record --out build/signoff/pfe_top-base
   SIGNOFF OPEN pfe_top-base (not signed off): 27 passed; open: clocks, electrical;
     not applicable: frozen, antenna, rebuilt, faults, record

Both open checks fail only on their pending rows, with the figures that the
partial run had read. The levels check now passes, since the cluster's
recorded run judged the GDS that the top uses, and the IR drop is measured
with each cluster drawing the 42.55 mW of its own run. The run rewrote the
top's rows of ``runs/signoff.csv``.

=============================== ================ ================
Top figure                      Second pass      Fourth pass
=============================== ================ ================
Setup slack, func, SS           +26.2 ps         +15.1 ps
Hold slack, func, FF            +3.2 ps          +4.4 ps
Hold slack, func, SS            +15.2 ps         +31.4 ps
Clock-pin slew, worst at TT     79.6 ps, 5 pins  72.7 ps, 6 pins
Port-register skew, SS          98.2 ps, 64 regs 73.9 ps, 9 regs
Signal slew over 0.32 ns at SS  18 pins (0.400)  17 pins (0.3995)
Static IR drop, VDD             not measured     1.17% (8.18 mV)
Static IR drop, VSS             not measured     0.95% (6.62 mV)
Power, sustained scoring        184.5 mW         184.5 mW
Standard-cell area (top's own)  3,662.2 um2      3,693.3 um2
DRC, judged rules               0                0
LVS                             pass             pass
Router markers                  0                0
Gate-level simulation           20 of 20         20 of 20
Mutants caught                  90%              93.3% (control 90%)
Coverage, lines and branches    99.2%, 98.8%     99.2%, 98.8%
=============================== ================ ================

The top's drop of 1.17% on VDD and the cluster's own 0.86% add to 2.03%,
within the 3% of the requirements, and each level stays under its 1.5%
share.

Flat timing of this pair (``make flat-timing`` on both sign-off runs'
netlists and parasitics, one core, about 25 minutes) fails hold at FF in
the functional mode, inside the clusters::

   PASS corner slow mode func setup WNS 14.37 TNS 0.00 hold WNS 25.45 TNS 0.00 ps endpoints 60279
   PASS corner slow mode shift setup WNS 5519.41 TNS 0.00 hold WNS 27.98 TNS 0.00 ps endpoints 60279
   FAIL hold corner fast mode func setup WNS 332.05 TNS 0.00 hold WNS -5.52 TNS -22.25 ps endpoints 60279
   PASS corner fast mode shift setup WNS 5717.67 TNS 0.00 hold WNS 3.21 TNS 0.00 ps endpoints 60279

The ten worst are the cluster's own worst paths: the direction table's
write data from ``u_ctrl.direction_low[13]`` (-5.5 ps in ``u_cluster3``,
+0.9 ps in the cluster's run) and the beam buffer's write data from
``u_beam_setup.beam[1:0]`` (-1.4 ps). The top drives each cluster's clock
pin from a leaf buffer 60 to 100 um away, one leaf for two clusters, and
the clock reaches the cluster's first buffer with 130 ps of slew at FF,
where the cluster was timed with a BUFx4 at its pin. The cluster's tree
then skews its SRAM branches against its register branches by 6.4 ps more
than in its own run. The fix is in the top (``runs/top_route.rst``).

The scan shift simulation passed on this pair's final netlists: the top's
20 chains in 1,341 s (``tests/scan/run.sh pfe_top`` with the cluster's
netlist).

Fifth pass: the cluster rebuilt from a clean checkout
-----------------------------------------------------

A fresh clone of the repository at 4219e93, with an empty build folder,
was taken through the first half of ``make signoff``: the cluster's flow to
GDS on eight cores, its views, and its sign-off run. The clone was brought
to 6c13822 before its finish stage, since that commit changed the ECO
stage's timing and nothing before it::

   taskset -c 0-7 make -f flow/Makefile.flow LEVEL=pfe_cluster VARIANT=base NUM_CORES=8 route
   git pull
   taskset -c 0-7 make -f flow/Makefile.flow LEVEL=pfe_cluster VARIANT=base NUM_CORES=8 finish
   taskset -c 0-5 make views VIEWS=$R CLUSTER_ODB=$R/6_final.odb
   taskset -c 0-5 make signoff-cluster JOBS=6

The flow took about three hours with other runs on the machine. The route
is not the fifth try's bit for bit (11,866 markers after the router's first
pass against 11,934), but it ended clean in the same number of passes, and
the ECO stage, timing one corner a session, found nothing to repair. The
sign-off run ended::

   SIGNOFF PASS pfe_cluster-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its record check compared the run with the fifth try's recorded figures in
``runs/signoff.csv`` and passed. The lock check is not applicable there,
since the clone has no copy of the locked limits beside it.

=============================== ================ ================
Cluster figure                  Fifth try        Clean rebuild
=============================== ================ ================
Setup slack, func, SS           +101.8 ps        +99.6 ps
Hold slack, func, FF            +0.9 ps          +1.9 ps
Port-register skew, SS          30.5 ps          30.6 ps
Clock-pin slew, worst at TT     38.3 ps          36.6 ps
Signal slew, worst at SS        0.265 ns         0.267 ns
Static IR drop                  0.86%            0.86% (6.03 mV)
Power, sustained scoring        42.6 mW          42.6 mW
Cells, placed                   32,128           32,128
Standard-cell area              \-               5,067.5 um2
Router markers                  0                0
DRC violations, judged rules    0                0
Mutants caught                  90%              90%
Coverage, lines and branches    99.6%, 99.0%     99.6%, 99.0%
=============================== ================ ================

The top half of ``make signoff`` (the top's flow on these views, its
sign-off run and the project's scripts) was not run in this pass.

Sixth pass: the final revision's cluster
----------------------------------------

The range-noise revision's cluster was built at d990a09 from the patched RTL
(``make final-rtl``) by the base scripts in the base outline, on eight
threads while other runs held the rest of the machine, and judged by its own
configuration, whose ``[frozen]`` table holds the pins, their order and the
outline to the base layout::

   make final-rtl
   taskset -c 8-14 make -f flow/Makefile.flow VARIANT=final LEVEL=pfe_cluster NUM_CORES=8 finish
   make views VIEWS=$R CLUSTER_ODB=$R/6_final.odb
   taskset -c 12-14 signoff run signoff/pfe_cluster_final.toml -j 3 --record --out build/signoff/pfe_cluster-final

The flow took three hours, two and a half of them in detailed routing, which
ended with no marker. The ECO stage found nothing to repair (setup +76.3 ps at
SS, hold +3.2 ps at FF, no slew miss). The sign-off run took 107 minutes
and ended::

   PASS  frozen       3 of 3 items passed, 216 s
   SIGNOFF PASS pfe_cluster-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change to the pins, their order or the outline
against the base layout of the fifth try, so this is the cluster's pin
comparison. Its figures are the first for ``pfe_cluster-final`` and were
written to ``runs/signoff.csv``.

=============================== ================ ================
Cluster figure                  Base, fifth try  Final revision
=============================== ================ ================
Setup slack, func, SS           +101.8 ps        +76.3 ps
Hold slack, func, FF            +0.9 ps          +3.2 ps
Port-register skew, SS          30.5 ps          22.2 ps
Clock-pin slew, worst at TT     38.3 ps          57.8 ps
Signal slew, worst at SS        0.265 ns         0.264 ns
Static IR drop                  0.86%            0.86% (6.03 mV)
Power, sustained scoring        42.6 mW          42.8 mW
Cells at synthesis              28,552           30,353
Standard-cell area              5,067.5 um2      5,387.8 um2
Wire length                     216,930 um       231,080 um
Mutants caught, all and control 90%, 95%         90%, 100%
Coverage, lines and branches    99.6%, 99.0%     99.6%, 99.1%
=============================== ================ ================

The worst setup path runs from the weight collector's window base to a clock
gate's enable, and the worst clock-pin slew, 57.8 ps against 60 ps at TT, is
at a beam setup register. The power figure is that of the base workload run
with the revision's enable clear, so the factor table and the scorers' new
logic switch little in it. Scoring with the enable set is not measured.

Seventh pass: the top half of the clean-checkout run
----------------------------------------------------

The clone of the fifth pass, pulled to d990a09, ran ``make signoff`` on
twelve cores. The cluster's stages and views were up to date, so the run
went on with the top's detailed route from the saved global route. The clone
was brought to 98504ba during that route, so that the ECO stage times its
corners with the SDC read after the wires. Nothing that the route or the
earlier stages read changed in that pull::

   taskset -c 0-11 make signoff JOBS=12
   git pull

The detailed route took 2 hours 39 minutes on eight threads (22.2 GB) and
ended with no marker. The ECO stage timed each corner in a session of its
own::

   eco: before slow setup WNS 21.9 TNS 0.0, hold WNS 39.3 TNS 0.0
   eco: before slow electrical 2 slew, 0 cap, 0 fanout violations, worst slew slack -37.6 ps
   eco: before fast setup WNS 348.6 TNS 0.0, hold WNS 7.9 TNS 0.0
   eco: before fast electrical 0 slew, 0 cap, 0 fanout violations, worst slew slack 20.9 ps

Timing needs nothing. Two pins are over the 320 ps slew limit at SS: an input
buffer's input (``input284/A``, 357.7 ps) and ``_17078_/Y`` (342.1 ps). With
the flow's 20% slew margin, ``repair_design`` took 18 pins on 16 nets with 14
buffers and two resized cells, and the ECO routed the 34 changed nets again.
That route runs the detailed router over the whole top. Its first pass over
the kept wires found 1,344 markers, nearly all metal spacing on M1 and M2
between clock nets and the VDD and VSS rails, and the first round stopped
after 77 minutes in its third pass on a pin without access point::

   [ERROR DRT-1231] Pin u_normalizer.high_product\[4\]$_SDFF_PN0_/SE does not have access point
   eco: route round 1 stopped after 77 min on 1 pins without access point: u_normalizer.high_product\[4\]$_SDFF_PN0_/SE
   eco: 106 nets more to route again

The second round, with the wires of 106 nets around that pin taken off too,
read 1,484, 829 and 824 markers after its first three passes, then 2 and 0,
and ended clean after 1 hour 40 minutes. The cause of the spacing markers on
wires that the main route left clean was not traced. The repaired database
was worse than the routed one::

   eco: after slow setup WNS 22.0 TNS 0.0, hold WNS 39.1 TNS 0.0
   eco: after slow electrical 18 slew, 1 cap, 0 fanout violations, worst slew slack -275.1 ps

   input284/A                            320.00  595.08 -275.08 (VIOLATED)
   wire8511/Y                            320.00  589.23 -269.23 (VIOLATED)

The two pins over the limit before the ECO were the input of ``input284``
and ``_17078_/Y``. ``input284`` is the input buffer of ``s_apb_paddr[4]``,
placed 167 um from its pin on the north edge (five more APB inputs lie 130 to
170 um from theirs), so the specification's ``BUFx4`` driver sees the whole
wire. The ECO session, which runs inside the fill stage, had no dont-use list,
and ``repair_design`` split those wires with ``HB1xp67`` delay cells, the
platform's weakest buffers, which the flow bars everywhere else. The ECO
then kept its result without comparing it with the routed database.

The ECO now sets the flow's dont-use list before it repairs, and keeps the
routed database when the repair leaves setup, hold or the electrical count
worse (44d3331). Neither change has been exercised on a routed database
yet. The clean run went on with the worse top: its GDS was written and the
cluster's sign-off run started. Its top can't sign off, since the
electrical check fails on 18 pins, which the pending row for electrical
names from the third top. The lasting fix is to place each input buffer of a
long port net at its pin, as the top's placement already does for the
clusters' outputs.

Eighth pass: ``make signoff`` whole from a clean checkout
---------------------------------------------------------

A fresh clone at 28653e1, with an empty build folder, ran ``make signoff``
on eight cores. The run was stopped once at the top's global route, pulled
to 9db6b03 (which changed that stage), started again from there, and ended
by the end of a session during the top's detailed route. It was pulled to
ce7f6a6 (run records alone since 9db6b03) and started a third time; make
went on from the saved global route::

   taskset -c 0-7 make signoff
   git pull --ff-only
   taskset -c 0-7 make signoff

Every stage of both levels, the cluster's views, both sign-off runs and
the project's scripts ran from this clone's build folder, so this is the
first whole run of ``make signoff``. The top routed with no marker in
2 h 12 min. Its ECO stage, one corner a session, read +18.9 ps of setup
at SS, +7.7 ps of hold at FF and no slew, load or fanout miss, so it
repaired nothing. The verdicts it printed::

   pfe_cluster: SIGNOFF PASS pfe_cluster-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   pfe_top: SIGNOFF FAIL pfe_top-base (not signed off): 26 passed; failed: electrical, record; open: clocks; not applicable: lock, frozen, antenna, rebuilt, faults

and make ended with an error, since the top's verdict is not a pass. The
top's misses:

* electrical: nothing fails under the pending row ``pfe_top:electrical``
  (the third top's slew misses), so the row is stale. It was taken out at
  427f1bc.
* record: cell area 3,824.6 um2 against the third top's 3,693.3, and core
  area 119,990 um2 against 53,773, more than 2% apart. The third top's
  figures stand in ``runs/signoff.csv`` until a top is recorded.
* clocks, open on its pending row: the port-register skew passes (the row's
  other half), and three clock pins read 65.1 ps at TT against 60 ps, the
  far end of one gated leaf (``runs/top_route.rst``, "Both tops routed").

The other 26 checks pass, slack among them (hold +7.7 ps at FF, setup
+18.9 ps at SS), with DRC, LVS, IR drop, routing, gate-level simulation and
the levels check against this clone's cluster. The project's scripts that
``make signoff`` runs after the sign-off runs all pass:

================================ =======================================
Script                           Result
================================ =======================================
Scan shift simulation, cluster   PASS, 4 chains of 1,498 in 147 s
Scan shift simulation, top       PASS, 20 chains (4 of the top, 16
                                 through the clusters) in 702 s
Flat timing, SS func / shift     PASS, setup +18.86 ps, hold +11.20 ps /
                                 +16.92 ps
Flat timing, FF func / shift     PASS, hold +2.62 ps in both modes
Final checks, cluster            PASS: utilization 59.0% (reported),
                                 SLVT 0.0%, M6 band 584 free tracks
                                 against 573, floorplan, scan chains
Final checks, top                PASS: channels at most 10 um, floorplan,
                                 pin sides, layers, grid, 20 scan chains
                                 covering 3,494 flip-flops
Four-state check                 PASS
================================ =======================================

Flat timing, with each cluster copy's netlist and parasitics in place of
its views, now passes hold at FF (+2.62 ps): on the third top it read
-5.5 ps inside ``u_cluster3``, before each cluster's clock pin got a buffer
beside it.

Ninth pass: the sixth top signs off
-----------------------------------

The sixth base top (``runs/top_route.rst``, "Both tops routed"; global
route and later at 3fe27de, on the fifth top's synthesis, placement and
tree) was copied into ``build/flow/pfe_top`` with the fifth cluster's views
and GDS beside it, and run whole at c985748 with the pending list emptied
of the third top's rows (427f1bc, 872a7cf), on seven cores while other runs
held the rest::

   taskset -c 8-14 signoff run signoff/pfe_top.toml -D variant=base -j 7 --record --out build/signoff/pfe_top-base

It took 90 minutes (DRC last, at 5,397 s) and ended::

   SIGNOFF PASS pfe_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures replace the third top's in ``runs/signoff.csv``. With the
cluster's third pass, the base revision's two levels are signed off.

=============================== ================ ================
Top figure                      Third top        Sixth top
=============================== ================ ================
Setup slack, func, SS           +15.1 ps         +9.9 ps
Hold slack, func, FF            +4.4 ps          +8.7 ps
Port-register skew, clk, SS     73.9 ps (9 over) 46.1 ps (0 of 351)
Clock-pin slew, worst at TT     72.7 ps (6 over) 40.7 ps (0 of 3,504)
Signal slew, worst at SS        0.3995 ns        0.3114 ns (of 0.32)
Static IR drop, VDD / VSS       1.17% / 0.95%    1.17% / 0.95%
Power, workload at TT           184.5 mW         184.5 mW
Standard-cell area              3,693.3 um2      3,855.8 um2
Wire length                     428,156 um       428,693 um
=============================== ================ ================

The sixth top was built by hand in a work folder, so ``make signoff`` has
not built this layout; its whole run from a clean checkout (eighth pass)
was at ce7f6a6, before the change of 3fe27de.

On this pair (the sixth top with the fifth cluster) at ab69cb1, after the
cluster's parasitics were written again into its sign-off folder
(``signoff run signoff/pfe_cluster.toml --only parasitics``), the project's
scripts pass:

================================ =======================================
Script                           Result
================================ =======================================
``make flat-timing``, SS         PASS, setup +9.93 ps, hold +25.46 ps
                                 (func); shift hold +27.98 ps
``make flat-timing``, FF         PASS, hold +1.91 ps (func), +3.21 ps
                                 (shift)
Scan shift simulation, top       PASS, 20 chains, 27,462 flip-flops,
                                 596 s
================================ =======================================

Tenth pass: ``make signoff`` of both revisions from a clean checkout
--------------------------------------------------------------------

This session's machine was new, with an empty build folder. A fresh clone
at 748c578 (the clock-path limit and its tree repair of 2fde0e9, and two
fixes to the new target) ran ``make signoff``, which builds the base
revision on cores 0-6 and the range-noise revision on cores 7-13, seven
threads each. Two first starts stopped at once: at 2fde0e9 the sign-off
folder was not made before each revision's log was opened (62c2de5), and at
62c2de5 the outer ``-j 2 -k`` reached the stock flow's rules, which stopped
the clusters' floorplan after two minutes (``No rule to make target
... 2_1_floorplan.sdc``), so each revision's make now runs one job at a time
(748c578).

Stage times from ``build/flow/stages.log``::

   stage: pfe_cluster base place ended ... after 0:03:38, peak 1.0 GB, exit code 0
   stage: pfe_cluster base cts ended ... after 0:01:54, peak 1.0 GB, exit code 0
   stage: pfe_cluster base grt ended ... after 0:03:24, peak 1.3 GB, exit code 0
   stage: pfe_cluster base route ended ... after 0:46:09, peak 12.2 GB, exit code 0
   stage: pfe_cluster final route ended ... after 0:49:12, peak 12.6 GB, exit code 0
   stage: pfe_top base grt ended ... after 0:06:43, peak 2.2 GB, exit code 0
   stage: pfe_top final grt ended ... after 0:08:42, peak 2.3 GB, exit code 0

Both clusters routed with no marker (base in eight iterations, 12,038 to 0;
range-noise in seven, 12,546 to 0), and the ECO found nothing to repair:

======================== ==================== ====================
ECO's timing             Base cluster         Range-noise cluster
======================== ==================== ====================
Setup at SS              +90.8 ps             +91.1 ps
Hold at FF               +3.2 ps              +2.0 ps
Slew, load, fanout       0                    0
Cells                    33,068               34,888
======================== ==================== ====================

``scripts/clock_slew.sh`` on the two clusters' final layouts passes at every
corner and mode (worst 91.0 ps and 65.1 ps at SS against 100 ps), but the
base cluster's worst register clock pin reads 64.0 ps at TT, over the 60 ps
of sign-off's clocks check (``runs/top_clock.rst``, "Routed clusters"). The
tree stage holds clock pins to 48 ps at SS since 2683dea, which this run
does not have, so its base cluster is expected to miss sign-off's clocks
check by 4 ps.

At global route the tops read, in sign-off's order after the repair, setup
+3.4 ps (base) and +1.2 ps (range-noise) with hold +20.0 ps and no slew or
load miss. Both routed with no marker, in 57 and 58 minutes at up to
22.1 GB (base 12,097, 2,189, 1,616, 132, 19, 17, 17, 2, 0). The base top's
ECO found nothing to repair (setup +16.8 ps at SS, hold +10.4 ps at FF).
The range-noise top's ECO found one slew miss at SS (-43.9 ps of slack) and
-7.0 ps of hold at FF, added 20 cells and resized 4, and routed again in
37 minutes with no marker; after it the top reads setup +17.8 ps at SS,
hold +4.0 ps at FF and no slew miss.

The base cluster's sign-off run (``signoff run signoff/pfe_cluster.toml -D
variant=base``, seven jobs, not recorded) ends ``SIGNOFF FAIL pfe_cluster-base
(not signed off): 26 passed; failed: clocks, electrical``. Its figures: setup
+90.8 ps at SS, hold +3.2 ps at FF, port-register skew 36.0 ps, IR drop
0.86% (6.03 mV), power 42.5 mW, 0 DRC violations, and a die of
15,630 um2 against the new goal of 15,650 um2. The two misses::

   FAIL  electrical   12 of 13 items passed, 54 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
   FAIL  clocks       8 of 10 items passed, 507 s
           fail slew/func/TT: 64.01 ps (at most 60), u_map_store.bank_output[2][0]$_DFF_P_/CLK; 1 of 5992 pins over

The clock pin is the one that ``scripts/clock_slew.sh`` reads at 64.0 ps.
The scan input reached its first SI pin with no buffer because the stock
flow buffers the ports in global placement, before the scan stitch exists,
and until now a hold buffer on that path had stood in; with the new tree
none was needed. The scan stitch now puts a ``BUFx2`` at each scan input.
Both misses stand in ``signoff/pending``.

The base top's sign-off run (not recorded) ends ``SIGNOFF FAIL pfe_top-base
(not signed off): 27 passed; failed: clocks, levels``, the levels check
because the base cluster's own run fails. Its figures: setup +16.8 ps at SS,
hold +10.4 ps at FF, IR drop 1.17%, power 184.5 mW, 0 DRC violations, and a
die of 123,395.8 um2 against the goal of 123,500 um2. Its electrical check
passes although
``scripts/clock_slew.sh`` reads 116.4 ps at SS at a tree buffer's input, so
the trees' own pins are judged by the project's script alone::

   FAIL  clocks       13 of 16 items passed, 380 s
           fail port_skew/func/SS/clk: 0.077655 ns (at most 0.0625), u_map_reader.map_data[110]$_SDFF_PN0_/CLK at 0.5414, mean 0.6191; 2 of 351 port registers over
           fail slew/func/TT: 95.107 ps (at most 60), u_normalizer.term[6]$_SDFF_PN0_/CLK; 14 of 3504 pins over

``scripts/clock_slew.sh`` on the routed base top, read flat, fails at every
corner (116.4 ps at SS; register clock pins up to 95.1 ps at TT), see
``runs/top_clock.rst``, "Routed tops". The range-noise cluster's run
(``signoff/pfe_cluster_final.toml``) ends ``SIGNOFF FAIL pfe_cluster-final
(not signed off): 28 passed; failed: electrical``, on the same scan input
without a port buffer; its frozen check (pins, pin order and outline
against this run's base cluster) and its clocks check pass. The range-noise
top's run and the scripts of both revisions had not finished at this
landing and are not recorded here.

What the build folder held when the next session read it: the range-noise
top's run had stopped with the session after its power check (600 s), with
its clocks check failing on 31 of 3,832 register clock pins (114.88 ps at
TT at ``u_pose_out.remainder[5]``), and the range-noise scripts had not
started. The base revision's scripts ended ``scan PASS flat-timing FAIL
clock-slew FAIL final-checks PASS xcheck PASS``. Flat timing failed on hold
at the AXI4 read data inputs alone (-11.47 ps at FF func, -25.13 ps at SS
shift), where the SDC's port budgets counted from a register in
``u_cluster3``, and every path between registers passed (hold +3.21 ps at
FF, +16.17 ps at SS).

Eleventh pass: trials of the routed clock-pin repair
----------------------------------------------------

These are trials, not a clean run at one commit, and none is recorded with
``--record``. A fresh clone at 7b77c83 ran ``make signoff-revision
VARIANT=base`` on cores 0-6 with seven threads. Its clone was brought to
61b5d9b while the cluster was still routing, so that both levels' ECO
stages ran the new clock-pin and port-register reading (665d2ad) and the
scripts ran the new flat-timing judgement (61b5d9b). The range-noise top of
the tenth pass was taken through the same ECO from its routed database in a
work folder of its own, and signed off in a scratch project with the tenth
pass's clusters.

Stage times of the base revision (``build/flow/stages.log``)::

   stage: pfe_cluster base place ended ... after 0:03:22, peak 1.0 GB, exit code 0
   stage: pfe_cluster base cts ended ... after 0:01:47, peak 1.0 GB, exit code 0
   stage: pfe_cluster base route ended ... after 0:45:45, peak 12.1 GB, exit code 0
   stage: pfe_cluster base finish ended ... after 0:02:37, peak 1.4 GB, exit code 0
   stage: pfe_top base place ended ... after 0:02:07, peak 0.8 GB, exit code 0
   stage: pfe_top base grt ended ... after 0:05:51, peak 2.2 GB, exit code 0
   stage: pfe_top base route ended ... after 0:59:00, peak 21.3 GB, exit code 0
   stage: pfe_top base finish ended ... after 0:43:49, peak 20.4 GB, exit code 0

The base cluster, on the tree stage's 48 ps clock-pin target and the scan
stitch's input buffers, routed with no marker, and its ECO found nothing to
repair::

   eco: before slow setup WNS 116.5 TNS 0.0, hold WNS 24.2 TNS 0.0
   eco: before fast setup WNS 339.3 TNS 0.0, hold WNS 3.1 TNS 0.0
   eco: before typical clock 0 of 6194 sink pins over 54.0 ps

Its sign-off run passes every check that has a miss to judge. It ends
SIGNOFF FAIL with 26 passed only because the two pending rows of the tenth
pass no longer have a miss under them::

   FAIL  electrical   13 of 14 items passed, 54 s
           fail pending/port_buffers: nothing fails under the pending row pfe_cluster-base:electrical:port_buffers: remove the row
   FAIL  clocks       10 of 11 items passed, 280 s
           fail pending/*: nothing fails under the pending row pfe_cluster-base:clocks: remove the row

Its figures: setup +116.5 ps at SS, hold +3.1 ps at FF, worst register
clock pin 52.0 ps at TT, port-register skew 28.3 ps, IR drop 0.86%
(6.03 mV), power 42.5 mW, 0 DRC violations, 15,630 um2. Both rows are
removed, and so is the range-noise cluster's row for the same scan input,
since its scan stitch is the same script.

The base top's ECO found four register clock pins over 54 ps at TT, split
two leaves (``clknet_leaf_33_clk_regs``, 3 of 9 loads; ``clknet_1_1_0__17018_``,
1 of 12) and routed the 19 changed nets again in 36 minutes with no marker.
After it the top reads setup +26.4 ps at SS, hold +10.4 ps at FF and no
clock pin over 54 ps. Its sign-off run ends SIGNOFF FAIL with 26 passed;
the slew items of its clocks check pass, and the port-register skew does
not::

   OPEN  clocks       14 of 16 items passed, 228 s
           fail port_skew/func/SS/clk: 0.081405 ns (at most 0.0625), u_map_reader.map_data[110]$_SDFF_PN0_/CLK at 0.544, mean 0.6254; 2 of 351 port registers over

The ECO's own count had passed it, with 348 port registers: the balance
script left out every scan port, and the two early registers are the last
flip-flops of core chains, which drive their scan outputs in the functional
mode too. 40fa82c counts the scan outputs, which gives sign-off's 351.

This top's run was started beside the cluster's own run to save time, and
its power check read no cluster report, so its power (14.4 mW) and IR drop
count no cluster and are not figures of this layout; the ``record`` item
fails on that power. The Makefile keeps the cluster's run first, and says
why.

The project's scripts on this base revision (``make signoff-scripts`` on
cores 0-6) end ``scan PASS flat-timing FAIL clock-slew PASS final-checks
PASS xcheck PASS``. ``scripts/clock_slew.sh`` passes at every corner and
mode (the cluster 65.6 ps and the top read flat 91.7 ps at SS, both at a
tree buffer's input). Flat timing misses hold on one path between a
cluster and the top::

   FAIL hold corner slow mode func register paths setup WNS 26.39 hold WNS -1.29 ps, port paths setup 87.92 hold -19.71 ps (not judged), endpoints 60237

The path runs from ``u_cluster2/lw_index[3]`` to
``u_normalizer.arrived_index[2][3]``, which the top's sign-off run, timed on
the cluster's view, reads at +16.1 ps: there the cluster's clock-to-output
arc is 367.4 ps, 17 ps later than the flat netlist's earliest path. A view
written with the cluster's derates removed came out byte for byte the same,
so the view keeps one delay an arc, its latest. The ECO stage now times the
cluster instances 10% early (``ECO_BLOCK_EARLY_DERATE``), which reads this
layout's hold at SS as -3.2 ps, and repairs to it (below).

With 40fa82c, the ECO run again on this top's result counts 351 port
registers, as sign-off does, and finds the two chain ends 69 ps early at SS
(their own reading). It puts three clock buffers in front of them and
routes the nine changed nets again in 40 minutes with no marker::

   eco: before slow port skew 2 of 351 port registers over 50.0 ps from the mean 649.1 ps (579.9 to 692.8)
   port skew: round 1, 2 early registers of clknet_4_11__leaf__17044_ behind 3 buffers
   eco: after slow port skew 0 of 351 port registers over 50.0 ps from the mean 649.5 ps (608.2 to 692.8)
   eco: after fast setup WNS 336.0 TNS 0.0, hold WNS 2.5 TNS 0.0

Setup stays +26.1 ps at SS and hold +2.5 ps at FF. Sign-off was not run
again on this database.

With 2635ce3 the ECO ran once more on that result. Timing the cluster
instances 10% early it read hold at SS at -3.2 ps, found no Vt swap for it,
added three hold buffers and routed the five changed nets again in 20
minutes on 14 threads with no marker (setup +24.2 ps at SS, hold +7.3 ps at
SS and +2.5 ps at FF in its own reading). On that database flat timing
passes, read with the top's netlist and parasitics from the flow and the
cluster's from its sign-off run::

   PASS corner slow mode func register paths setup WNS 24.24 hold WNS 9.31 ps, port paths setup 87.04 hold -20.28 ps (not judged), endpoints 60237
   PASS corner fast mode func register paths setup WNS 413.75 hold WNS 2.47 ps, port paths setup 340.68 hold -21.11 ps (not judged), endpoints 60237

A sign-off run of three checks alone (``--only clocks,slack,electrical``,
its own output folder) passes all three, the port-register skew among
them::

   PASS  electrical   13 of 13 items passed, 53 s
   PASS  slack        45 of 45 items passed, 53 s
   PASS  clocks       16 of 16 items passed, 125 s

The pending list is empty after this pass. The next clean run is the test
of every fix of this pass at one commit.
