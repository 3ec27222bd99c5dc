Top detailed route, first try
=============================

The top with chains ordered by clock gate (see the scan record) was carried
from its clock tree through global routing and into detailed routing on four
cores, on views of the placed cluster, to learn how the router fares on the
top while the cluster routed::

   taskset -c 8-11 make -f flow/Makefile.flow LEVEL=pfe_top NUM_CORES=4 grt route finish

At global routing the flow read -0.8 ps of setup and +17.2 ps of hold, with
617 hold buffers added in the stage and no overflow::

   Total          9184509        734608            8.00%             0 /  0 /  0

The detailed route converged slowly on four cores, and was stopped in its
fourth iteration when it was clear that it could not end before the
session's landing:

=========  ==========  =======  ===========
Iteration  Violations  Elapsed  Peak memory
=========  ==========  =======  ===========
0          9,166       49 min   17.1 GB
1          1,140       59 min   17.7 GB
2          741         23 min   17.7 GB
=========  ==========  =======  ===========

After iteration 2 most markers were M3 spacing (174) and M2 end-of-line
keep-outs (192). Where they lie was not read. The wire after iteration 2 was
424,355 um, of which 71,822 um on M6 over the clusters' band and 125,681 um
on M4.

Top on the cluster's tree-built views
-------------------------------------

The views of the placed cluster have no clock tree inside, so the top's tree
was balanced to a latency that the routed cluster does not have. A second
top run starts from synthesis on views written from the cluster's
global-routed database (``5_1_grt.odb``), one corner a session, in a work
folder of its own::

   make views VIEWS=build/flow/pfe_top_final/views_grt CLUSTER_ODB=.../5_1_grt.odb
   make -f flow/Makefile.flow LEVEL=pfe_top NUM_CORES=4 \
     WORK_HOME=build/flow/pfe_top_final CLUSTER_VIEWS=build/flow/pfe_top_final/views_grt grt

The LEF written from that database equals the placed cluster's line for
line, so the floorplan and the pins are unchanged. After the tree the flow
read +5.0 ps of setup and +20.0 ps of hold, with 538 hold buffers::

   [INFO RSZ-0046] Found 2862 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 538 hold buffers.
   worst slack max 4.99
   worst slack min 20.00

At global routing, with the same views and read again in a fresh session
(``make timing``), hold at the fast corner missed on a few shift paths::

   stage timing: slow setup WNS -66.2 TNS -6543.7, hold WNS 2.0 TNS 0.0
   stage timing: fast setup WNS 213.7 TNS 0.0, hold WNS -45.3 TNS -98.2

The worst hold path is a chain hop from ``u_normalizer.arrived_index[0][6]``,
clocked at 300 ps, into ``u_resampler.fetch_tag[5]``, clocked at 443 ps,
which repair left with three buffers (RSZ-0064). The worst setup endpoint in
that reading is the scan enable of ``u_map_reader.map_data[45]``. ``make
timing`` takes ``PFE_TEST_PINS=free`` from the top's flow settings, so
``scan_en`` was timed as data at the functional period there, which neither
sign-off mode does. The top's flow constraints lack the cluster's setup
false path from the test pins, and the flow's own session read -1.5 ps.
Neither miss was looked into further in this pass. The ECO stage times the routed
database with extracted wires and repairs what is left.

Not done: the top's detailed route on these views, its GDS, and a whole
sign-off run. At four cores the route alone takes over two hours, so it is
the first run of the next pass, on eight cores, once the routed cluster's
views exist.

Top routed to GDS on the cluster's tree-built views
---------------------------------------------------

The global route above went into detailed routing on four cores while the
cluster routed::

   taskset -c 8-11 make -f flow/Makefile.flow LEVEL=pfe_top NUM_CORES=4 \
     WORK_HOME=build/flow/pfe_top_final CLUSTER_VIEWS=build/flow/pfe_top_final/views_grt route

It ended clean after seven iterations and 2 h 50 min:

========== ========== =======
Iteration  Violations Elapsed
========== ========== =======
0          9,246      50 min
1          1,244      57 min
2          866        25 min
3          32         14 min
4          5          6 min
5          5          under 1 min
6          0          12 min
========== ========== =======

The cluster's final views have the same size and pins as the tree-built
ones, but their obstructions start at y = 0.085 um instead of 1.08 um,
since the abstract is drawn round every shape of the final layout. odb keeps
a master's obstructions once read, so the routed top went through DEF onto
the final LEF (``make -f flow/Makefile.flow LEVEL=pfe_top refresh-cluster``,
which fails if any net loses its wires). The finish stage then ran on the
final views with the ECO held to measuring, since any repair sends the whole
top through the router again (three hours on four cores)::

   make -C $FLOW_HOME ... CLUSTER_VIEWS=<cluster results> ECO_HOLD_MARGIN=-1e9 ECO_SETUP_MARGIN=-1e9 do-finish do-gds

On the extracted wires, in the flow's mode, the top misses both setup and
hold::

   eco: before slow setup WNS -62.4 TNS -62.5, hold WNS -12.9 TNS -162.1
   eco: before fast setup WNS 239.4 TNS 0.0, hold WNS -48.1 TNS -1252.7

The setup miss is one clock gate's enable (``_31248_/ENA``, -62.4 ps) and
``u_pose_out.remainder[9]`` (-0.1 ps). The worst hold misses are the scan
hop into ``u_normalizer.partial_word[2][39]`` (-48.1 ps) and the pose
stream's data outputs (``m_axis_pose_tdata[18]``, -38.9 ps), whose registers
are clocked ahead of the mean arrival that the port budget counts from. The
top's tree was balanced to the tree-built views, and these misses have not
yet been set against the two views' clock-to-output. They are left for the
ECO run of the next pass, on eight cores.

Second routed top, on the denser grid
-------------------------------------

The top was built again from its floorplan at 994163b and 040c117 on seven
cores, on the views of the third cluster try, with the grid of
``runs/top_grid.rst`` (M7 at 2.7 um, M8 at 7.2 um, ``pdn_trim.tcl``),
buffers on the 40 scan ports after stitching, the clock leaf split, and a
20% slew and load margin in the repair after global routing::

   make -f flow/Makefile.flow LEVEL=pfe_top NUM_CORES=7 CLUSTER_VIEWS=<run 3 views> redo-floorplan
   ... redo-place, redo-cts, redo-grt, orfs-do-5_2_route ...

The trim removed 815 vias at the 256x128 SRAM's west row ends. The tree
builder left 24 sinks of three leaves far from their drivers, and the split
took them onto three new buffers. After the tree the flow read +19.1 ps
setup and +17.7 ps hold, and the same database in the sign-off constraints
read +19.1 ps and +16.7 ps once the stage timing script estimated clock
wires on M5 as the tree builder does (with the platform's clock wire figure
it read -47.9 ps of hold). At global route there was no overflow; the
func mode read -22.1 ps setup at one clock gate's enable (``_31276_/ENA``)
and +19.5 ps hold at FF.

========== ========== =======
Iteration  Violations Elapsed
========== ========== =======
0          11,879     42 min
1          2,081      47 min
2          1,535      23 min
3          64         13 min
4 to 6     21 to 16   under 2 min each
7          0          29 min
========== ========== =======

The route ended clean after 2 h 37 min. ``make ... refresh-cluster`` moved it
onto the final LEF of the fourth cluster try, and the finish stage ran with
the ECO held to measuring. On the extracted wires the top met both setup and
hold in the flow's mode::

   eco: before slow setup WNS 26.2 TNS 0.0, hold WNS 15.2 TNS 0.0
   eco: before fast setup WNS 336.0 TNS 0.0, hold WNS 3.2 TNS 0.0

The final report's drop analysis then stopped on 489 floating pads
(PSM-0069 on VSS): the trim had taken the cut stacks' vias but not their
M3 to M6 pads. The trim was corrected (it now removes both) and run again on
the fill stage's database, and the report and GDS were written from it::

   openroad: read 6_1_fill.odb, source flow/pfe_top/pdn_trim.tcl, write 6_1_fill.odb
   make -f flow/Makefile.flow LEVEL=pfe_top ... orfs-do-6_1_fill.sdc orfs-do-6_final.sdc orfs-do-6_report orfs-do-gds

The flow's own drop analysis read 0.88%. A top built again from the
floorplan gets no such pads, since the trim runs once the grid is built.

Third routed top, on the new clock tree
---------------------------------------

The top ran again from its placement at 298aa8d with the tree of
``runs/top_clock.rst``: the leaf split with dummy loads counted, the long
nets it makes buffered again, and the port registers balanced after the
tree. It was built on the fourth cluster try's views, since the fifth was
still routing::

   make -f flow/Makefile.flow LEVEL=pfe_top NUM_CORES=3 CLUSTER_VIEWS=<run 4 views> redo-cts redo-grt
   make ... NUM_CORES=7 orfs-do-5_2_route orfs-do-5_3_fillcell orfs-do-5_route orfs-do-5_route.sdc

The placement is the second top's, from the floorplan of 040c117, so its
grid still has the trim of before 93889e5, and the trim runs again on the
fill stage's database as before.

At global route there was no overflow, and the flow read +0.8 ps setup and
+16.4 ps hold with no slew or load miss.

========== ============ ============
Iteration  Second top   Third top
========== ============ ============
0          11,879       9,873
1          2,081        1,898
2          1,535        1,352
3          64           61
4 to 6     21 to 16     29 to 19
last       0 (7th)      0 (8th)
route time 2 h 37 min   4 h 05 min
========== ============ ============

The route ended clean. It took longer than the second top's because other
runs shared its seven cores for its first two hours (an ECO test on four
of them). ``make ... refresh-cluster`` moved it onto the fifth cluster's
views, and the finish stage's ECO, held to measuring, read::

   eco: before slow setup WNS 4.2 TNS 0.0, hold WNS 17.4 TNS 0.0
   eco: before fast setup WNS 282.7 TNS 0.0, hold WNS -19.6 TNS -543.9
   eco: before electrical 17 slew, 0 cap, 0 fanout violations, worst slew slack -79.5 ps

The hold misses at FF in the ECO's session are the output hold of the pose
stream's data ports::

   m_axis_pose_tdata[10] (output)        397.88  378.32  -19.56 (VIOLATED)

A sign-off run of only the slack, clocks and electrical checks on the same
layout (``--only slack,clocks,electrical``, so no sign-off) disagrees::

   slack  setup/func/SS        0.015052 ns, u_pose_out.remainder[5] to u_pose_out.pose_x[0]
   slack  hold/func/FF         0.004424 ns, m_axi_rdata[19] to u_map_reader.read_data[19]
   slack  output_hold/func/FF  0.042585 ns, u_pose_out.m_axis_pose_tdata[10] to m_axis_pose_tdata[10]
   clocks port_skew/func/SS/clk 0.073929 ns (at most 0.0625), u_pose_out.angle_state[0] at 0.661,
          mean 0.587; 9 of 351 port registers over
   clocks slew/func/TT         72.713 ps (at most 60), u_normalizer.u_sums.high_add; 6 of 3504 pins over
   electrical slew/func/SS     17 pins over; worst _27224_/A2 0.3995 ns (at most 0.32)

The ECO times the constraints in the flow's mode on its own extraction, and
the cause of the difference has not been traced, so its -19.6 ps is not
taken as a sign-off miss. The new tree took port-register skew from 98.2 ps
on 64 registers to 73.9 ps on 9, the worst of them late, and clock-pin slew
from 5 pins at 79.6 ps to 6 at 72.7 ps under another leaf. The 17 slew
misses are the second top's, on the exchange read data that a cluster's
output pin drives across about 160 um (worst ``_27224_/A2``): global
routing's estimate saw no miss there, so these nets need buffers from
placement on. A whole sign-off run of this top, with ``--record``, is
still to be made.

Causes of the third top's misses
--------------------------------

The third top's layout was read again in sessions of its own: the sign-off
run's netlist and SS parasitics in OpenROAD for the clock paths, and the
routed database for the wire on each layer.

ECO timing. The ECO's session loaded the slow and the fast corner together,
and read hold differently from sign-off on output ports (the pose data) and
on register paths as well (the cluster's worst, a scan input at
``xrd_valid_q``). The cause inside the timer was not traced. Timed one
corner a session (6c13822), as sign-off times, the same layouts read as
sign-off does:

================================ ============= ============= =========
Figure                           ECO, both     ECO, one      Sign-off
                                 corners       corner each
================================ ============= ============= =========
Top setup, SS                    +4.2 ps       +15.1 ps      +15.1 ps
Top hold, FF                     -19.6 ps      +7.3 ps       +4.4 ps
Top slew misses, SS              17            17            17
Cluster setup, SS                +101.8 ps     +101.8 ps     +101.8 ps
Cluster hold, FF                 -1.3 ps       +0.9 ps       +0.9 ps
================================ ============= ============= =========

Port skew and clock-pin slew. The late pose register
(``u_pose_out.angle_state[0]``, 74 ps after the mean) hangs on a leaf whose
driver sits at the far end of a branch net of 256 um with nine loads. The
wire alone delays that leaf by 85 ps at SS::

   47.7349   40.9115   30.3008  547.5143 ^ clkbuf_3_6_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
            256.5162   85.4986  633.0128 ^ clkbuf_leaf_46_clk_regs/A (BUFx12_ASAP7_75t_L)

The tree was built for wires on M5 (``set_wire_rc -clock -layer M5``), but
the router was free to use any layer, and 46% of the clock wire went on M2
and M3, at about twice the resistance of M5:

========== ======== ======== ======== ======== ======== ========
Clock wire M2       M3       M4       M5       M6       M7
========== ======== ======== ======== ======== ======== ========
All 787    3,264 um 2,920 um 4,499 um 1,804 um 714 um   85 um
nets
Branch     1 um     70 um    58 um    59 um    25 um    44 um
3_6_0
========== ======== ======== ======== ======== ======== ========

The worst clock-pin slew (72.7 ps at TT, ``u_normalizer.u_sums.high_add``)
is on another leaf with 27 um of its 112 um on M2 and M3, whose far sink
lies 29 um from the driver.

Signal slew. Each cluster output leaves the partition through a small
buffer, whose Liberty view gives 168 ps of rise transition into 23 fF and
331 ps into 46 fF at SS. The worst net, ``u_exchange.xrd_data[30]``, runs
149 um on M6 from ``u_cluster0`` to a single AO22 and extracts to 42.1 fF,
0.27 fF/um with its coupling, where the placement and global-route
estimate takes 0.17 fF/um. Repair therefore saw about 28 fF and no miss.
Of the top's 508 nets driven by a cluster output, 24 extract above 30 fF.

Fixes for the fourth top:

* The clock is routed on M4 to M7 (``flow/pfe_top/grt_pre.tcl``,
  ``set_routing_layers -clock``), the layers that the tree was built for.
* A cluster output whose loads lie more than 80 um from its pin gets a
  BUFx6f just north of the pin (``flow/pfe_top/place_repair.tcl``). The
  cluster's driver reaches the 256 ps that repair aims at (320 ps less its
  20% margin) at about 35 fF, or about 125 um at 0.27 fF/um, and the limit
  leaves room for the far end's wire slew. 32 outputs were buffered.
* Each cluster's clock pin gets a driver of its own beside the pin
  (``flow/pfe_top/cts_repair.tcl``). The tree builder had hung the clusters
  on leaves 60 to 100 um away, one leaf for two of them, and flat timing of
  the pair read hold 6.4 ps worse inside the cluster than its own run did
  (``runs/signoff.rst``, fourth pass).
* Each SRAM's clock pin, 25 fF, gets a copy of its nearest leaf's driver on
  the same parent net, placed at the pin, where it had been hung on the
  leaf itself. On the first fourth-top trial that load made the AXI address
  registers' leaf 97 ps late at global route.

Fourth top to global route
--------------------------

The fourth top was built from the floorplan on the fifth cluster's views,
on four to six cores, in four trials, each taking the next fix:

=================================== ============= ============= ============= =============
Trial                               Outputs,      Hold cap 30%  Cluster clock SRAM clock
                                    clock layers                pin drivers   drivers
=================================== ============= ============= ============= =============
Hold buffers after the tree         5,250 (cap,   6,430         6,420         4,317
                                    RSZ-0060)
Global route overflow               \-            0             0             0
Setup at global route, flow         \-            stopped       +1.9 ps       +3.1 ps
Setup, slow corner alone            \-            \-            -22.9 ps      -12.7 ps
Hold at global route, flow          \-            -63.7 ps,     -3.1 ps       +20.0 ps
                                                  stalled
Port registers over 62.5 ps, SS     \-            \-            8 of 348      0 of 348
Slew at cluster clock pins, SS      \-            \-            24 ps         24 ps
Worst register clock-pin slew, SS   \-            \-            96.8 ps       76.9 ps
Signal slew misses                  \-            \-            0             0
=================================== ============= ============= ============= =============

"Slow corner alone" is a session of the global-route database with only
the slow corner's libraries, as sign-off times. The flow's session loads
both corners, and there its port budgets read differently: the worst path
with the slow corner alone runs from the beam stream's ``tvalid`` input to
a clock gate's enable, 12.7 ps short. Detailed routing gave the third top
about 14 ps of setup over its global route, so this path may close, but it
is the first to read in the routed fourth top. A later trace
(``runs/port_budget_sessions.rst``) found that the corners have no part in
the gap and that the worst path in that session runs from
``m_axis_pose_tready``, not from ``tvalid``. The session had read the SDC
before the wires, which moves the port budgets' reference register. Read
after the wires, as sign-off reads it, the same database gives +1.7 ps.
The worst register clock-pin
slew at SS, 76.9 ps, is not the TT figure that sign-off bounds at 60 ps, and
was not read at TT.

The detailed route of the last trial started at d8c68b1 on six cores and
was stopped after its first pass (11,631 markers in 51 minutes), since the
clean-checkout run of ``make signoff`` (``runs/signoff.rst``, fifth pass)
reached the top's route with the same scripts, and two top routes of about
20 GB each would not fit the machine's 47 GB beside the other runs. That
run's top, on the clean cluster's views, took 6,106 hold buffers after the
tree and kept the port registers between 638 and 700 ps at a mean of
668 ps in the tree's estimate.

Fifth top to global route
-------------------------

The fourth top's ECO found two pins over the slew limit at SS on the routed
database, the worse at an APB input buffer 167 um from its pin
(*Whole sign-off runs*, section *Seventh pass*). A fifth base top was built
from synthesis to global route at 34afc6f on the fifth cluster's views, in
a work folder of its own, with two changes to the top's flow: each input
buffer further than 40 um from its pin is moved to the pin after detailed
placement (78 were, 40 of them AXI read data and 37 APB), and the repair
after global routing reads the SDC again on the global routes
(*Final revision: cluster to GDS, top to global route* in the final
revision's record)::

   place repair: 78 input buffers moved to their pins
   grt_repair: picked again, setup WNS -5.1 ps, hold WNS 19.9 ps
   grt_repair: repaired, setup WNS 4.0 ps, hold WNS 20.0 ps

A session of that global route read four pins over the slew limit, all on
one 160 um net from a ``BUFx12f`` that the stock repair had inserted and its
timing pass had then unbuffered::

   _30651_/B                             320.00  385.44  -65.44 (VIOLATED)

The repair after global routing now repairs slew and load once more after
timing (f2d5d0f), and the stage was run again from the tree's database.

=================================== ============= =============
Fifth top, global route             First run     Slew repair last
=================================== ============= =============
Setup at SS, sign-off's order       +4.0 ps       +4.0 ps
Hold at FF, flow                    +20.0 ps      +20.0 ps
Signal slew misses at SS            4 (385 ps)    0 (35.7 ps in hand)
Slew at the APB input buffers       \-            16.7 ps at most
Overflow                            0             0
Hold buffers from the tree          4,316         4,316
Standard cells                      32,932        \-
=================================== ============= =============

Its detailed route was not started in this session, since it takes about
three hours and the final revision's top was routing on the other cores.

Fifth top, routed
-----------------

The fifth base top's detailed route ended with no marker after 2 h 37 min on
eight cores. Its ECO, timing one corner a session with the SDC read after
the wires, read::

   eco: before slow setup WNS 19.8 TNS 0.0, hold WNS 35.7 TNS 0.0
   eco: before slow electrical 0 slew, 0 cap, 0 fanout violations, worst slew slack 36.1 ps
   eco: before fast setup WNS 352.2 TNS 0.0, hold WNS -2.9 TNS -32.3

Every hold miss is on the AXI read data, from ``m_axi_rdata`` to
``u_map_reader.read_data`` (24 endpoints, worst ``read_data[28]``). The Vt
swap session and the repair session had read the SDC before the wires, so
they counted the port budgets from another register and read +5.2 ps and
+7.2 ps. Neither changed a cell, and the ECO then began a detailed route of
every wire of the top with nothing to route. That run was stopped. The swap
and the repair now read the SDC after the wires, and a repair that changes
no cell keeps the fill stage's database (f6a47f5). Run again, the swap
session saw the misses but found no LVT cell on their paths, and the repair
added five hold buffers on ten nets. Its route was stopped too, for the cause
below.

The late capture clock. The read data registers hang on
``clkbuf_leaf_68_clk_regs``, whose input is the far end of the branch net
``clknet_3_0_0_clk_regs``. At FF that pin sees 100 ps of slew and the wire
delays the leaf by 33 ps::

   clkbuf_3_0_0_clk_regs/Y (BUFx12_ASAP7_75t_L)   12 loads, 41.73 fF, 22.49 ps slew
   clkbuf_leaf_68_clk_regs/A                       100.26 ps slew, 33.08 ps of wire

The branch nets are long and resistive. At TT, read on the ECO's
extraction, 45 buffer inputs on the register tree see more than 45 ps of
slew, and the three worst 225 to 232 ps, on ``clknet_3_6_0_clk_regs`` (246 um
with 64 um of M3 and 5.8 kohm). The clock was to be routed on M4 to M7, but
the routed clock wire lies on the same layers as the third top's:

============================= ======== ======== ======== ======== ======== ========
Clock wire, routed            M2       M3       M4       M5       M6       M7
============================= ======== ======== ======== ======== ======== ========
Third top (787 nets)          3,264 um 2,920 um 4,499 um 1,804 um 714 um   85 um
Fifth top (799 nets)          3,131 um 2,661 um 4,266 um 1,647 um 856 um   90 um
============================= ======== ======== ======== ======== ======== ========

The global router keeps the clock's layer range only in part. A route of
the fifth top's tree database in a scratch session with the database alone
(no Liberty and no SDC) follows the range, while the stage's own first route,
before any repair, gives the same guides as the saved stage (the M1 to M3
guides of about 2,900 um each are the pins' access):

============================= ======== ======== ======== ======== ======== ========
Clock guides (um)             M2       M3       M4       M5       M6       M7
============================= ======== ======== ======== ======== ======== ========
Scratch, clock on M2 to M7    10,749   5,530    1,561    443      682      79
Scratch, clock on M4 to M7    2,920    2,981    11,889   5,683    1,069    137
Stage's first route, M4 to M7 7,229    4,247    5,485    2,250    880      88
Same without pin access       7,246    4,272    5,546    2,434    906      45
Saved stage                   7,232    4,248    5,486    2,250    880      88
============================= ======== ======== ======== ======== ======== ========

Two fixes were tried on the final revision's top and the clean checkout's
base top, and neither is kept:

* A whole global route at the end of the repair after global routing
  (9be7310) put the clock back on its layers, but the repairs had been made
  on the earlier routes, and the new routes cost 81.5 ps of setup at SS on
  the final top (``u_pose_out.pose_x[4]``, behind the reset buffers and six
  wire buffers in a row) and 32.0 ps of hold on the base top. It was taken
  out again (9db6b03).
* Holding the 4,566 cells on the clock tree in place through the stage's
  repairs, on the guess that moved flip-flops made their nets' incremental
  routes leave the range, changed no guide.

Split by the loads of each net, the saved stage's clock guides show where
the range holds. The 334 nets that drive only buffers keep to M4 and above,
and the 468 leaf nets, which drive flip-flops, SRAMs, clock gates and the
clusters, lie on the signal layers. The router applies the clock's range
only to nets without sinks, in effect, and the scratch session, with no timing data,
could not tell the two apart:

============================= ===== ======== ======== ======== ======== ======== ========
Clock guides (um), saved      Nets  M2       M3       M4       M5       M6       M7
stage
============================= ===== ======== ======== ======== ======== ======== ========
Nets to buffers only          334   559      626      3,841    1,716    583      83
Leaf nets                     468   6,670    3,620    1,644    534      297      5
============================= ===== ======== ======== ======== ======== ======== ========

So the leaf nets on M2 and M3 are the router's design, and they are short.
The late leaf of the read data registers hangs on a branch net that does
keep to its layers: ``clknet_3_0_0_clk_regs`` runs 107 um on M4 and 28 um on
M5 to twelve leaf buffers and extracts to 3.65 kohm and 25 fF, about
27 ohm/um with its 67 vias. The tree was built for M5's resistance
(``set_wire_rc -clock -layer M5``), so its branch nets are longer and more
heavily loaded than their real wires allow. The next top's tree is to be
built for the wires that its branch nets get.

A first trial of that, on the fifth top's placement in a work folder of its
own, built the tree for the branch nets' measured 31.3 ohm/um and
0.137 fF/um (``set_wire_rc -clock -resistance 0.0313 -capacitance 0.137``)
and took it to global route. It was judged there on the global routes, one
corner a session, against the fifth top's global route:

======================================= ============= =============
Global route                            Fifth top     Trial tree
======================================= ============= =============
Hold buffers from the tree's repair     4,316         6,565
Clock-net input pins over 60 ps, TT     51            48
Worst clock-net input slew, TT          268.7 ps      182.8 ps
AXI read data hold at FF                +20.3 ps      +25.3 ps
Setup / hold in the stage's repair      +4.0 / +20.0  +0.5 / +20.0
======================================= ============= =============

The gain is small against 2,249 more hold buffers, and the fifth top lost
23 ps of hold on the read data between global and detailed route, so the
global routes do not show the routed branch nets well enough to judge the
tree by. The trial is not kept. The tree's branch nets are still to be
bounded in length and load (for example by buffering long clock wires after
the tree) and judged on a routed layout.

The final revision's top and the clean checkout's base top were started
again from the stage as committed. At global route they read +1.7 ps and
+0.5 ps of setup with +20.0 ps of hold in the stage's repair and no slew
miss, and both are routing.

Tree options, and the read data registers' margin
-------------------------------------------------

Four tree trials on the fifth top's placement (work folders ``ctA`` to
``ctD``, the tree stage alone) each changed one option of the tree builder.
They were read at TT with the clock wires estimated at the routed branch
nets' 31.3 ohm/um and 0.137 fF/um:

============================================ ======= ======== ======= ========
Tree stage                                   Clock   Clock-   Worst   Hold
                                             buffers net pins clock   buffers
                                                     > 60 ps  slew
============================================ ======= ======== ======= ========
As committed (fifth top)                     701     45       161 ps  4,316
Two levels of sink clustering (same tree)    701     45       161 ps  4,316
Clock gates and clusters grouped within      675     56       158 ps  5,781
60 um (macro clustering)
Same, with leaf groups of 5 within 25 um     782     66       206 ps  6,013
============================================ ======= ======== ======= ========

Two levels of sink clustering left the register tree as it was (three
H-tree levels, up to fifteen leaves a branch). The others added up to
1,697 hold buffers for no better slew. None was kept.

The read data's miss is a property of input paths. Their launch is the
port's budget, with no tree to follow the capture clock, so every
picosecond by which detailed routing delays a port register's leaf comes off
its hold slack, where a path between registers on the same branch loses
little. Two fixes went into the stage after global routing (3fe27de):

* The registers that data input ports reach (291 on the base top) carry
  28 ps of hold uncertainty during the stage's repair in place of the SDC's
  8 ps, so that the repair leaves them 20 ps more than the margin. The
  uncertainty is taken off before the stage's constraints are written.
* The nets that drive clock buffers route on M5 to M7 in place of M4 to M7,
  so that their horizontal wires go to M6 (11.9 ohm/um in the extraction
  rules) in place of M4 (18.0 ohm/um).

On the fifth top's tree (work folder ``top7``), at global route, one corner
a session in sign-off order:

======================================= ============= =============
Global route                            Fifth top     top7
======================================= ============= =============
AXI read data hold at FF                +20.3 ps      +40.4 ps
Setup at SS                             +4.2 ps       +5.1 ps
Hold at FF                              +18.7 ps      +19.1 ps
Instances                               32,941        33,239
Clock guides on M4 / M6                 5,486 / 880   958 / 5,343
                                        um            um
======================================= ============= =============

Both tops routed
----------------

The clean checkout's ``make signoff`` (ce7f6a6, the fifth top's flow on a
cluster rebuilt from scratch) routed its base top with no marker in
2 h 12 min. Its ECO, one corner a session, read +18.9 ps of setup at SS,
+7.7 ps of hold at FF and no slew, load or fanout miss, so it repaired
nothing and the route stands. This flow lost 23 ps of read data hold
between global and detailed route on the fifth top and 12 ps here, so the
fifth top's miss was the worse of two draws.

The sixth base top (work folder ``top7``: the fifth top's placement and
tree, global route at 3fe27de) routed with no marker in 2 h 57 min on cores
shared with the clean run. Read with the flow's extraction:

======================================= ============= =============
Routed, one corner a session            Clean top     Sixth top
                                        (ce7f6a6)     (3fe27de)
======================================= ============= =============
Setup at SS (ECO)                       +18.9 ps      +9.9 ps
Hold at FF (ECO)                        +7.7 ps       +8.7 ps
AXI read data hold at FF                \-            +15.5 ps
Clock pins over 60 ps at TT             3 (sign-off)  0 (none over
                                                      50 ps)
Slew, load, fanout misses               0             0
======================================= ============= =============

The read data registers lost 24.9 ps between global route (+40.4 ps) and
the routed layout, as much as on the fifth top, and keep +15.5 ps with the
margin. The worst hold at FF is now between registers
(``u_registers.seed[29]``, +8.7 ps). The clean top's three slow clock pins
are the far end of one gated leaf (``clknet_1_1__leaf__17032_``, three
normalizer flip-flops 28 um from their BUFx12), whose wire detours to
100 um with 54.5 um on M5; sign-off reads 65.1 ps there at TT against
60 ps.

The sixth top's layout is the one taken to the base top's sign-off run (it is copied
into ``build/flow/pfe_top``, with the fifth top's synthesis and placement,
for the sign-off run). ``runs/top_routed.png`` is its picture.

Routing time on this machine, and where the markers lie
-------------------------------------------------------

This machine was new to the project in this session, so every level was
built again from an empty folder. The base cluster of c3da70c (before the
clock limit), on seven cores in a work folder of its own, ran its whole flow
in 62 min and its detailed route in 48 min, and its ECO found nothing to
repair (setup +100.6 ps at SS, hold +2.0 ps at FF):

=========  ==========  ==========
Iteration  Cluster     Top (trial)
=========  ==========  ==========
0          11,736      11,622
1          1,415       2,012
2          1,012       \-
3          27          \-
4          0           \-
Elapsed    48 min      16.5 min for iteration 0, 18.8 min for 1
Peak       12.8 GB     21.5 GB
=========  ==========  ==========

The top column is a probe of the trial top of the clock-limit record
(``runs/top_clock.rst``, trial J) on seven cores, stopped after its second
iteration (``-droute_end_iter 1``). Its first iteration's markers by layer
and type::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing       27    194      0   1350      0    106      0    183      0   1446
   Short                0    830     36    317      7    133     13     69      7    257
   eolKeepOut           0   2046      0    385      0    599      0    100      0    156
   Recheck              8   1167      0    736      0    279      0     37      0     51

The M6 markers of the first iteration (about 1,900, over the clusters' band)
are gone after the second, which leaves 30 on M6. The 2,012 markers after the
second iteration lie almost all in the north band, 1,999 of them above
y = 110.6 um and 13 at the clusters' pin edge, and most in the band's middle
third, between x = 200 and 340 um:

================================ ======= ================= =====================
20 um bin (x, y)                 Markers Cell area density Pins
================================ ======= ================= =====================
(300, 160)                       219     0.30              4,754
(220, 140)                       164     0.53              7,416
(280, 100) to (280, 120)         204     0.26 to 0.48      3,307 to 7,198
(300, 140)                       95      0.46              7,488
================================ ======= ================= =====================

That third holds the normalizer and resampler between the two SRAMs, where
the exchange and broadcast nets fan out, and the hold buffers of the SRAM
write data and the AXI read data. At 0.45 to 0.53 of the area with cells,
its bins carry 17 to 19 pins per um2, and most markers there are M2 and M3
spacing and end-of-line rules at the cells' pins. The pin access report has
no pin without an access point at either level (``#stdCellPinNoAp = 0``,
``#macroNoAp = 0``; 1,735 planar access points on the clusters' and SRAMs'
pins at the top), so the cost lies in the cells' own density, not in the
abstract. A trial of an abstract with a window in the M5 obstruction around
each cluster pin found no access point for ``u_cluster0/beam_data[0]``
(DRT-0073) and was dropped, since the pin edge holds 13 of the markers.

The global route reads 8.6% of the top's resources on average, which hides
this: the band's middle third is as dense as the cluster, and the rest of
the die is nearly empty. The fix under trial spreads the cells of the north
band (global placement density 0.35 in place of 0.45, and one site of
padding in detailed placement). At global route, against trial J on the
same views:

================================ ================ ================
Global route                     Trial J          Cells spread
================================ ================ ================
Densest 20 um bin                0.53             0.43
Pins in the densest bins         7,416 to 7,661   6,505 to 6,809
M2 / M3 usage                    14.2% / 8.2%     15.3% / 8.8%
Wire                             469,202 um       489,738 um
Hold buffers in the tree stage   3,615            6,430
Setup / hold after the tree      +4.8 / +18.4     +2.7 / +18.4
================================ ================ ================

Its first iteration was started on one core and stopped after 13 minutes at
20%, since its 15 GB beside the clean run's four routes left too little
memory. It is not in the flow until that iteration has been read.

The spread trial's first iteration was then read on eight cores, from the
same global route (run ``probePad2`` in a work folder of its own), against
trial J's on seven::

   spread: [INFO DRT-0199]   Number of violations = 11399.
   spread: cpu time = 01:32:30, elapsed time = 00:12:21, peak = 20994.56 (MB)
   J:      [INFO DRT-0199]   Number of violations = 11622.
   J:      cpu time = 01:48:51, elapsed time = 00:16:30, peak = 20899.12 (MB)

================================ ================ ================
First iteration                  Trial J          Cells spread
================================ ================ ================
Markers                          11,622           11,399
M2 end-of-line keep-out          2,046            1,983
M3 metal spacing                 1,350            1,335
M6 metal spacing                 1,446            1,436
M2 shorts                        830              754
Processor time                   108.9 min        92.5 min
Peak memory                      20.9 GB          21.0 GB
================================ ================ ================

Spreading the band's cells cuts the densest bin by a fifth, yet the first
iteration keeps 98% of its markers, with the same kinds on the same layers,
and takes 15% less processor time. The markers are therefore not set by the
band's density, and the spread's 2,815 more hold buffers buy too little, so
it is not taken into the flow. On this machine the top's first iteration
takes 12 to 17 minutes and its whole route under an hour (57 to 58 minutes
in the tenth pass), where the previous machine took 2 h 12 min to 2 h 57
min for the whole route.
