Cluster clock tree and global route
===================================

The placed cluster of the registered-reset run (see the placement record)
was carried through clock tree synthesis on eight cores and global routing
on four (the final global route ran as a copy of the base variant's clock
tree database)::

   taskset -c 0-7 make -f flow/Makefile.flow redo-cts NUM_CORES=8
   taskset -c 8-11 make -f flow/Makefile.flow redo-grt NUM_CORES=4
   make -f flow/Makefile.flow timing TIMING_ODB=.../4_cts.odb
   make -f flow/Makefile.flow timing TIMING_ODB=.../5_1_grt.odb

Both corners are loaded from the tree on (``CORNERS = slow fast``), the
clock wires are estimated on M5 until they are routed, and timing is
repaired in ``POST_CTS_TCL`` with the constraints read again after
``::clock_tree_built`` is set. The flow's repair runs in the flow mode of the
constraints, where ``scan_en`` and ``test_mode`` are free.

Clock tree
----------

The tree builder puts the 149 clock gates on a tree of their own and the
1,013 ungated flip-flops on a register tree::

   [INFO CTS-0011]  Clock net "clk" for macros has 149 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1013 sinks.

The SRAM clock pins are taken off the clock net before the tree is built
(``cts_pre.tcl``) and put back on the register tree after it
(``cts_post.tcl``). Six runs decided how:

===  ==========================================================  ===========  ============
Run  Change                                                      Hold before  Hold buffers
                                                                 repair (ps)
===  ==========================================================  ===========  ============
1    SRAMs on the nearest net with a sink, which was the root    -25.0        1,330
     net for four of them. No flow-mode false path.
2    SRAMs on the nearest free register leaf, one a leaf         -137.0       4,059
3    Each SRAM on a buffer of its own, copied from the nearest   -61.5        2,756
     register leaf's driver and hung on the same parent net
5    As 3, with ``-delay_buffer_derate 0.25``                    -61.5        2,756
6    As 3, with the delay chain ahead of the register tree       -39.6        2,007
     trimmed by one buffer of four
===  ==========================================================  ===========  ============

Run 1 spent most of its repair on ``scan_en`` into the clock gates' ``SE``,
which the flow mode timed at the functional period (-186.6 ps before
repair, -5.9 ps after it)::

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -186.622 | -10113.2 | -29900.4 | 1526 | _49265_/SE

That path binds in neither sign-off mode, so the flow mode now has a setup
false path from ``scan_en`` and ``test_mode``. From run 2 on, no setup
violation was left after the tree.

In run 2 the leaves near the macros were taken first, and particle bank B
was hung on a leaf 115 um away. Its write data then missed hold by 137 ps.
In run 3 the worst hold moved to the input port registers::

   0 |  0 |  0 |  0 | +0.0% | -61.533 | -17900.936 | xwr_index_q[6]$_DFF_P_/D

These are ungated, and the tree builder had put four delay buffers ahead of
the register tree to balance it against the gated subtrees. That left them
48 ps behind the gated registers at the fast corner. Run 6 takes delay
buffers out of that chain while that brings the register tree nearer the
mean at both corners. One came out::

   clock tree: register tree 19.0 ps late and 16.4 ps early from the mean
   clock tree: 1 of 4 delay buffers taken out, register tree -1.7 ps late and 5.1 ps early from the mean

The remaining hold repair at the input ports comes from 5% OCV on both sides
of a 200 ps tree (about 20 ps) with a minimum input delay of 0, plus the 8 ps
uncertainty. Every input bit needs two or three hold buffers for that, and
sign-off will see the same.

Global route
------------

Without ``-allow_congestion`` the router stopped with 14 overflows after its
30 extra iterations, at 26.5% of the resources in use::

   M4              278930         74640           26.76%             1 /  0 / 13
   M5              321207         43487           13.54%             0 /  1 /  1
   Total          1375385        364441           26.50%             1 /  1 / 14
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflow lies in the gcell column at an SRAM's pin edge, on the write
data of the map banks and the direction table (for example ``net3479``,
which carries ``wd_in[52]`` to map banks 0 and 2), with a capacity of 0 and
a use of 1::

   violation type: Horizontal congestion
   	srcs: net:net3479
   	comment: capacity:0 usage:1 overflow:1
   	bbox = (23.3700, 22.2300) - (23.9400, 22.8000) on Layer -

The routes of these nets reach the macros' pins from above, on M5 over the
macro, and drop to M4 inside the macro's outline, because the 6 um channel
between two facing SRAMs carries 139 pins from each side and had run out of
vertical tracks with the platform's adjustment of 0.25 on every layer. A
second run with ``-allow_congestion`` passed the first route with the same
overflows, and then stopped in the incremental route after the repair, 41
minutes in::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

``flow/pfe_cluster/grt_pre.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) now keeps 90%
of M3 and M5 for routing and leaves the other layers at 0.25. The placer
does not read it. With it the route had no overflow, and the whole stage
took 12 minutes on four cores::

   M3              426700        142884           33.49%             0 /  0 /  0
   M5              368649         37288           10.11%             0 /  0 /  0
   Total          1486333        355103           23.89%             0 /  0 /  0

Results
-------

The flow's own figures are read in its global-route session, in the flow
mode at both corners with the global routes' parasitics (``5_global_route.rpt``
and the stage's metrics). The clock tree figures are read with ``make
timing`` in the functional mode.

====================================  ===============  ===============
Figure                                Clock tree       Global route
====================================  ===============  ===============
Setup WNS, slow (ps)                  +34.2            +4.6
Setup TNS (ps)                        0                0
Hold WNS, worst corner (ps)           +7.2 (fast)      +9.9
Hold TNS (ps)                         0                0
Overflow                              not routed       0
Standard cells (taps left out)        31,667           31,824
Cell area, taps left out (um2)        5,028.0          5,043.7
Utilization of the rows               57.4%            57.6%
Hold buffers added in the stage       2,007            134
Clock buffers                         846              846
SLVT share                            0%               0%
Open supply pins                      0                0
====================================  ===============  ===============

The worst setup path at global route is a clock gate's enable, from the beam
setup's particle slot register into gate ``_49162_`` (+4.6 ps). The clock
gates hang on their own tree and are clocked about 100 ps before the
registers that they feed, so their enables lose that much.


What failed or was not checked
------------------------------

Read again in a fresh session from the route guides (``make timing`` on
``5_1_grt.odb``), the same database gives different figures: setup +118.6 ps
with no clock gate among the worst paths, and hold -17.2 ps at the fast
corner (TNS -694.7 ps) on the map banks' ``wd_in`` pins against their 50 ps
hold time. The flow mode gives the same numbers there, so the difference
lies in the parasitics that the fresh session builds from the guides, not
in the constraints. Until a sign-off run with extracted parasitics settles
it, neither set should be taken as final, and hold at the SRAM inputs is the
first thing to look at.

Detailed routing was not run. Hold is repaired with a 10 ps margin in the
flow mode only. Sign-off's clock slew and port skew checks were not run.
The scan chains are still not stitched.

One pass with the committed settings
------------------------------------

The chain from synthesis to global route was then run once with the settings
as committed at a8671ae, on four cores
(``make -f flow/Makefile.flow grt NUM_CORES=4``), which the runs above had
not done in one go. The clock tree took 194 s and the global route 866 s,
and the route ended without overflow::

   Total          1486419        354425           23.84%             0 /  0 /  0

The flow's report at global route reads a worst setup slack of +33.0 ps, TNS
0 and no hold violation, with 31,653 cells. Read again in a fresh session
from the route guides (``make timing``), the same database gives::

   stage timing: slow setup WNS 150.2 TNS 0.0, hold WNS 8.6 TNS 0.0
   stage timing: fast setup WNS 360.8 TNS 0.0, hold WNS -18.3 TNS -1092.1

The fast-corner hold misses are again on the map banks' ``wd_in`` pins
(worst ``g_bank[1]`` ``wd_in[16]``, -18.3 ps against the SRAM's 50 ps hold
time), so the flow's repair, which sees other parasitics, leaves them. The
next run repairs hold at the SRAM inputs after global routing with the
routes' parasitics, or with a margin at those pins that covers the
difference.


The fast-corner hold miss was the reading's, not the design's
---------------------------------------------------------------------

The flat timing script's development showed that ``read_guides`` followed by
``estimate_parasitics -global_routing`` breaks each estimated wire into
pieces (GRT-0008) and leaves many loads without wire. ``make timing`` now
estimates from the routes that the database keeps, without the guides file.
On the scan-stitched run of this pass (``5_1_grt.odb``, see
``runs/scan.rst``), read so in a fresh session::

   stage timing: slow setup WNS 33.7 TNS 0.0, hold WNS 26.5 TNS 0.0
   stage timing: fast setup WNS 305.6 TNS 0.0, hold WNS 9.4 TNS 0.0

These equal the flow's own figures at global routing (+33.66 ps setup,
+9.43 ps hold). The -18.3 ps at the map banks' ``wd_in`` above came from the
broken wires, so no repair for it went into the flow. Hold on the routed
database is read with extracted wires by the ECO stage
(``flow/scripts/eco.tcl``).
