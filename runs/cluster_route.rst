Cluster detailed route, first try
=================================

The one-pass global route of commit a8671ae (see the global-route record)
was carried into detailed routing on twelve cores to learn how the router
fares on the cluster before hold at the SRAM inputs is mended::

   taskset -c 0-11 make -f flow/Makefile.flow LEVEL=pfe_cluster NUM_CORES=12 route

The run was stopped in its fourth iteration, because the session's landing
came first. It gives no DRC count of a finished route. The router's own
lines after the first two of its three finished iterations::

   [INFO DRT-0199]   Number of violations = 11072.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   eolKeepOut           0      0   2823      0    444      0    203      0      9      0      0
   Recheck             23      0   2339      0   1425      0    262      0     73      0      7
   Short                0      1    895     29    248      6    138      3     41      3     28
   [INFO DRT-0267] cpu time = 02:59:39, elapsed time = 00:16:10, memory = 10488.23 (MB), peak = 12619.66 (MB)

   [INFO DRT-0199]   Number of violations = 1384.
   eolKeepOut           0    378     50      0     30      0      6      0      0
   Metal Spacing        6     31    217      0     22      0     11      0     18
   [INFO DRT-0267] cpu time = 04:23:30, elapsed time = 00:23:33, memory = 11099.98 (MB), peak = 14072.55 (MB)

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Elapsed
     - Peak memory
   * - 0
     - 11,072
     - 16 min
     - 12.6 GB
   * - 1
     - 1,384
     - 24 min
     - 14.1 GB
   * - 2
     - 960
     - 16 min
     - 14.1 GB

The violations fell by a factor of eight in the first iteration and by a
third in the next, most of them on M2 and M3 end-of-line rules, so the route
converges, though more slowly after the second iteration. At about 20 minutes
an iteration on twelve cores a finished route needs an hour or more. Where
the remaining markers lie (SRAM pin channels or the standard-cell area) was
not read. The wire length after the first iteration was 205,020 um, most of
it on M3 (86,987 um) and M2 (47,881 um), with 6,003 um on M6.

Not done: the finished route, its DRC count, timing with extracted
parasitics, and the repair of the fast-corner hold misses at the map banks'
``wd_in``, which should come before the next detailed route.

Second try, the scan-stitched cluster
-------------------------------------

The scan-stitched run of 4d8a245 (see ``runs/scan.rst``) went from its
global route into detailed routing on eight cores::

   taskset -c 0-7 make -f flow/Makefile.flow route NUM_CORES=8

The first four iterations took the violations from 11,255 to 60, most of
the first iteration's on M2 and M3 end-of-line and spacing rules::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0    457      0    130      0     63      0      3      0      0
   Metal Spacing       28    257      0    755      0    227      0     43      0      8
   Short                0    975     29    304      8    173      4     26      1      5
   eolKeepOut           0   2844      0    454      0    289      0     12      0      0

========== ========== ===================
Iteration  Violations Elapsed
========== ========== ===================
0          11,255     25 min
1          1,480      35 min
2          949        21 min
3          60         12 min
4 to 28    43 to 7    2 to 5 min each
29 to 51   5          2 to 10 min each
========== ========== ===================

From iteration 29 on, the router's stubborn and guide iterations left five
markers, all on M4 at SRAM pin edges, where a signal wire meets the macro's
obstruction or a supply pin beside the signal pins::

   Metal Spacing  inst:u_particle_store.g_bank\[0\].u_bank.u_ram net:u_particle_store.bank_read_data\[64\]  (17.78, 43.10) on M4
   Metal Spacing  net:u_map_store.g_bank\[1\].read_data\[33\] net:VDD   (57.16, 10.68) on M4
   Short          inst:u_map_store.g_bank\[1\].u_bank.u_ram net:u_map_store.g_bank\[1\].read_data\[46\]  (57.21, 14.40) on M4
   Short          net:net3365 inst:u_map_store.g_bank\[2\].u_bank.u_ram  (63.26, 25.10) on M4
   Short          inst:u_map_store.g_bank\[1\].u_bank.u_ram net:u_map_store.g_bank\[1\].read_data\[33\]  (57.16, 10.66) on M4

The platform's default of 64 iterations lets the router go on with these
for another hour or more, so the run had not ended when the session landed,
and it gives no routed database yet. Two changes follow for the next run.
The route stage is capped by ``DETAILED_ROUTE_END_ITERATION``, since beyond
about 30 iterations the count no longer falls, and the ECO stage routes the
nets of the router's last markers again from their guides with every other
wire in place (``flow/scripts/eco.tcl``). Whether that clears the five
markers is not known yet.

Third try, chains ordered by clock gate, to GDS
-----------------------------------------------

The cluster was carried from the global route of the chain order by clock
gate (see ``runs/scan.rst``) through detailed routing and the finish stage
on eight cores, at commit 16277c3::

   taskset -c 0-7 make -f flow/Makefile.flow LEVEL=pfe_cluster NUM_CORES=8 route finish

The route ended at its cap of 32 iterations after 2 h 17 min, with 14
markers that it had held from iteration 18 on:

========== ========== =======
Iteration  Violations Elapsed
========== ========== =======
0          12,254     27 min
1          1,645      33 min
2          1,082      21 min
3          82         13 min
4 to 17    51 to 19   1 to 9 min each
18 to 31   14 to 18   under 2 min each
========== ========== =======

All 14 lie on M4 at the pin edges of map banks 1, 2 and 3 and particle
bank 0, ten shorts and four spacing violations::

   Viol/Layer          M4
   Metal Spacing        4
   Short               10

The DEF shows the pattern. The read-data net of map bank 3's ``rd_out[56]``
leaves the 24 nm pin westward on M4 into the macro, to a V4 at x = 96.588,
and climbs on M5 over the macro::

   NEW M4 ( 96588 17292 ) ( 96668 * 0 )
   NEW M5 ( 96588 17292 ) ( * 43356 )
   NEW M4 ( 96588 17292 ) VIA45

The macro's M4 obstruction covers the whole block and its VSS strap on that
row starts 48 nm inside the edge, so the stub and the via's landing short
to both. Each of the three 6 um pin channels carries the pins of two facing
SRAMs, about 280 nets, which must leave the channel on M3 or M5, and the
router took M5 over the macros where the channel ran out. This is a
floorplan fault, and the next run widens the channels or takes rows out of
them.

With ``ECO_HOLD_MARGIN`` at 10 ps, the ECO stage read +0.8 ps of hold at the
fast corner on the extracted wires, added 21 hold buffers and rerouted the
8 marked nets. The router then routed the whole block again: its first
pass took 25 minutes and left 1,038 markers, mostly M1 and M2 spacing, so
the stage was stopped. The ECO now acts only on real misses (margins of
0 ps) and leaves the markers' nets as routed unless
``ECO_REROUTE_MARKERS`` is set, and the stage was run again::

   eco: before slow setup WNS 88.4 TNS 0.0, hold WNS 26.1 TNS 0.0
   eco: before fast setup WNS 338.0 TNS 0.0, hold WNS 0.8 TNS 0.0
   eco: 14 router violations left, on 8 signal nets
   eco: nothing to repair, the fill stage's copy of the route stands

The slack is in the flow's mode, with the test pins free. The final
layout has 31,813 cells, and ``scripts/utilization.tcl`` counts 5,080.1 um2
of cells in 8,816.7 um2 of rows (57.6%), which it reports without judging
once a clock tree is in. The routed picture is ``runs/cluster_routed.png``.

Fourth try, wider pin channels
------------------------------

The third try had put its 14 markers down to the pin channels. The
floorplan of 994163b moves the beam buffer onto the direction table, which
gives up the strip's own channel for it, and widens the three pin channels
from 6 to 7.5 um. A 1 um M5 blockage inside each SRAM pin edge
(``grt_pre.tcl``) keeps the router from taking a pin from the macro's side.
``clock_split.tcl`` gives far sinks of a clock leaf their own copy of the
leaf's driver. The run, on eight cores::

   taskset -c 0-7 make -f flow/Makefile.flow LEVEL=pfe_cluster NUM_CORES=8 redo-floorplan
   ... redo-place, redo-cts, redo-grt, redo-route, redo-finish

A first floorplan with 13 um channels had placed at 55.7% of the rows, since
the strip then held no rows at all, against the 48 to 52% that the base is
held to. 7.5 um leaves 17.3 um of rows at the strip's east end and placed at
51.4%. The placement, floorplan, macro, supply and chain checks pass.

The tree builder left one gated leaf with nine sinks far from the rest,
and the split took them onto their own buffer::

   clock split: 3 sinks of clknet_3_3__leaf__26706_ on clkbuf_split_0
   clock split: 9 sinks of clknet_3_7__leaf__26709_ on clkbuf_split_1

After the tree the flow read +85.6 ps setup and +6.7 ps hold, and at global
route +41.9 ps with no overflow; M3 was 36.8% used and M5 8.9%.

================= ============ ============
Iteration         Third try    Fourth try
================= ============ ============
0                 12,254       11,236
1                 1,645        1,362
2                 1,082        1,083
3                 82           22
last              14 (32nd)    2
route time        2 h 17 min   2 h 05 min
================= ============ ============

The pin channels routed clean. The two markers left are M4 spacing
violations at the lowest pin of each stacked macro::

   Metal Spacing  inst:u_particle_store.g_bank\[0\].u_bank.u_ram
                  net:u_particle_store.bank_read_data\[64\]  (17.776, 43.104) on M4
   Metal Spacing  inst:u_beam_setup.u_direction_table.u_ram
                  net:u_beam_setup.beam_word\[0\]  (107.180, 43.104) on M4

Bank B and the beam buffer stood directly on the macros below them. Their
lowest pin is 48 nm above their bottom edge, and the via landing on it
reached within 24 nm of the lower macro's M4 obstruction. One of the third
try's 14 markers was this one. From 5ea0433 the stacked macros stand six
M4 tracks higher, which the macro check passes on the floorplan; that
change had no run to routing yet.

The finish stage's ECO read the extracted wires as::

   eco: before slow setup WNS 92.5 TNS 0.0, hold WNS 29.1 TNS 0.0
   eco: before fast setup WNS 309.9 TNS 0.0, hold WNS -2.4 TNS -3.4

It inserted three hold buffers and routed their six nets again, and the
router stopped 23 minutes in, in its first iteration with 518 violations,
on a pin of a net that the ECO had not touched::

   [ERROR DRT-1231] Pin u_ctrl.direction_low\[31\]$_SDFF_PN0_/SE does not have access point

The finish stage then ran with the ECO held to measuring
(``ECO_HOLD_MARGIN=-1e9 ECO_SETUP_MARGIN=-1e9``). Sign-off read +6.5 ps of
hold at FF on the same layout, so the ECO's -2.4 ps was not a sign-off miss.
An ECO route that takes off the wires of the nets around a pin that loses its
access point, and routes again, is still to be written.

``redo-finish`` ran the stock ``do-finish``, which stops after the report, so
the first sign-off run read the previous GDS. ``make ... orfs-do-gds`` wrote
the GDS, and since 13846b8 ``redo-finish`` does so itself.

Fifth try, stacked macros clear of the strip
--------------------------------------------

The cluster ran again from its floorplan at 2eee8ba, with the stacked macros
six M4 tracks above the strip (5ea0433), the leaf split that also takes
leaves with a dummy load (1e123f6), and the repairs holding a fifth of the
slew and load limits in hand, as the top already did::

   taskset -c 0-7 make -f flow/Makefile.flow LEVEL=pfe_cluster NUM_CORES=8 redo-floorplan
   ... redo-place, redo-cts, redo-grt, orfs-do-5_2_route ... orfs-do-5_route.sdc

Placement used 51.5% of the rows. The split moved 33 sinks onto 9 copies
of their leaf drivers. After the tree the flow read +116.1 ps setup and
+5.2 ps hold, and at global route +88.3 ps and +10.0 ps with no overflow and
no slew or load miss.

================= ============ ============ ============
Iteration         Third try    Fourth try   Fifth try
================= ============ ============ ============
0                 12,254       11,236       7,745
1                 1,645        1,362        1,127
2                 1,082        1,083        755
3                 82           22           28
last              14 (32nd)    2            0 (7th)
route time        2 h 17 min   2 h 05 min   2 h 00 min
================= ============ ============ ============

The route ended clean in its seventh iteration, so the gap under the
stacked macros cured the last two markers.

The finish stage's ECO measured only (``ECO_HOLD_MARGIN=-1e9
ECO_SETUP_MARGIN=-1e9 ECO_ELECTRICAL=0``)::

   eco: before slow setup WNS 101.8 TNS 0.0, hold WNS 25.5 TNS 0.0
   eco: before fast setup WNS 325.0 TNS 0.0, hold WNS -1.3 TNS -1.3
   eco: before electrical 0 slew, 0 cap, 0 fanout violations, worst slew slack 55.5 ps

It was held to measuring because an ECO route on this block takes hours.
On a copy of the fourth try, with the ECO of 0efbffe, repair_design added 9
buffers on 6 nets, the net of the five slow pins among them, and hold
repair added three buffers. The route then stopped
after 57 minutes on the same pin without an access point as before
(``u_ctrl.direction_low[31]/SE``), took the wires off 196 nets within 2 um of
it and started again, and passed that point. Its first pass over the kept
wires found 1,524 markers, mostly M1 and M2 spacing on nets it had not
touched, and it was stopped in its second pass with 1,359 left, so no
routed result came out of it.

A probe then read the fifth try's clean route (``5_route.odb``, 0 markers) in
a session of its own and ran ``detailed_route`` on it unchanged, on four
cores. Its first pass had 817 markers at 80% after 41 minutes, so the
router reworks a routed block whatever the ECO changes, and any ECO that
routes costs about as much as the later passes of a whole route. Repairs
that keep every cell's footprint need no route: a swap between Vt flavors
of the same cell leaves its pins in place and changes only the GDS, and it
can take small hold, setup and slew misses. The fourth try's ECO
read 9 ps less hold at FF than sign-off did on the same layout, so the
-1.3 ps above is judged by sign-off itself.
