Tarboro-PFE runs
================

Every flow run that decided something is listed here, failed ones too. Slack
is the functional mode at the slow corner (SS, 0.63 V, 100 C) with scan
flip-flops, 5% OCV and 35 ps of setup uncertainty, and hold is at the corner
named. Placement slack is read with an ideal clock. Top figures before the
routed top rest on views of a placed or tree-built cluster, and every figure
rests on the fakeram abstracts, so all are estimates. Area is standard-cell
area without taps. Figures marked sign-off come from a whole ``signoff run``
(``runs/signoff.rst``), the others from the flow's own sessions. Overflow is the
global router's, and DRC is the detailed router's count at the end of its
run unless sign-off DRC is named.

Cluster
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - First synthesis, hierarchy kept, early RTL
     - before 65702ba
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 45,908 cells
     - synthesis.rst
   * - Flat synthesis, 3 and 4 marchers
     - bb1bee4
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 23,423 and 28,567 cells
     - synthesis.rst
   * - First placement
     - bb1bee4
     - placement
     - +53.4
     - 0
     - +18.4 (slow)
     - \-
     - \-
     - 4,443.3 (50.8%)
     - cluster_place.rst
   * - Reset registered at its pin
     - b652ba9
     - placement
     - +124.4
     - 0
     - -4.7 (fast)
     - \-
     - \-
     - 4,434.1 (50.7%)
     - cluster_place.rst
   * - CI run from an empty build folder
     - a8671ae
     - placement
     - +97.4
     - 0
     - +18.4 (slow)
     - \-
     - \-
     - 4,421.0 (50.6%)
     - cluster_place.rst
   * - CI run from an empty build folder, chains stitched
     - 7b512f7
     - placement
     - +101.6
     - 0
     - -4.5 (before the tree)
     - \-
     - \-
     - 4,459.2 (50.6%)
     - scan.rst
   * - Clock tree, SRAMs on the register tree (run 6 of 6)
     - b652ba9
     - clock tree
     - +34.2
     - 0
     - +7.2 (fast)
     - \-
     - \-
     - 5,028.0 (57.4%)
     - cluster_grt.rst
   * - Global route, stock layer adjustment
     - b652ba9
     - global route, failed (GRT-0116)
     - \-
     - \-
     - \-
     - 14
     - \-
     - \-
     - cluster_grt.rst
   * - Global route with congestion allowed
     - b652ba9
     - global route, failed (GRT-0232)
     - \-
     - \-
     - \-
     - 14
     - \-
     - \-
     - cluster_grt.rst
   * - Global route, M3 and M5 kept for routing
     - b652ba9
     - global route
     - +4.6
     - 0
     - +9.9
     - 0
     - \-
     - 5,043.7 (57.6%)
     - cluster_grt.rst
   * - Synthesis to global route in one pass, committed settings
     - a8671ae
     - global route
     - +33.0
     - 0
     - no violation in the flow's session; -18.3 (fast) read again from
       the route guides, TNS -1,092
     - 0
     - \-
     - 31,653 cells
     - cluster_grt.rst
   * - Detailed route of that global route, stopped in iteration 3
     - a8671ae
     - detailed route, stopped
     - \-
     - \-
     - \-
     - \-
     - 960 router violations after iteration 2
     - \-
     - cluster_route.rst
   * - Scan chains stitched by location, clock tree and global route
     - 4d8a245
     - global route
     - +33.7
     - 0
     - +9.4 (fast), 5,659 hold buffers at the tree
     - 0
     - \-
     - 5,345.4 (36,750 cells)
     - scan.rst, cluster_grt.rst
   * - Same, chains ordered by clock gate, separate work folder
     - 4d8a245 with ``PFE_SCAN_ORDER=gates``
     - global route
     - +44.0
     - 0
     - +10.0 (fast), 2,042 hold buffers at the tree
     - 0
     - \-
     - 5,080.1 (33,068 cells)
     - scan.rst
   * - Detailed route of the scan-stitched global route, by location
     - 4d8a245
     - detailed route, not ended at the landing
     - \-
     - \-
     - \-
     - \-
     - 5 router violations from iteration 29 to 51, at SRAM pin edges
     - \-
     - cluster_route.rst
   * - Chains ordered by clock gate, detailed route, ECO and GDS, whole
       sign-off run
     - 16277c3 (route), c15b106 (finish)
     - GDS, sign-off FAIL on routing, lvs, clocks and structure
     - +88.4 (sign-off)
     - 0
     - +0.76 (FF, sign-off)
     - 0
     - 14 router violations (M4, SRAM pin edges)
     - 5,043.5 (31,813 cells)
     - cluster_route.rst, signoff.rst
   * - Wider pin channels, beam buffer on the direction table, clock leaf
       split; detailed route, finish with the ECO measuring, whole sign-off
       run
     - 994163b (floorplan to finish), GDS by ``orfs-do-gds``
     - GDS, sign-off FAIL on electrical (5 slew pins), open on routing and
       clocks
     - +85.6 after the tree, +41.9 at global route, +92.5 (sign-off)
     - 0
     - +6.5 (FF, sign-off); -2.4 on the ECO's own extraction, whose repair
       route stopped on DRT-1231
     - 0
     - 2 router violations (M4, lowest pins of the stacked macros)
     - 51.4% of the rows at placement
     - cluster_route.rst, signoff.rst
   * - Stacked macros clear of the strip, leaf split with dummy loads,
       20% slew and load margin; detailed route, finish with the ECO
       measuring, whole sign-off run with ``--record``
     - 2eee8ba (floorplan to finish), sign-off at 18d7a47
     - GDS, SIGNOFF PASS
     - +116.1 after the tree, +88.3 at global route, +101.8 (sign-off)
     - 0
     - +0.9 (FF, sign-off); -1.3 on the ECO's own extraction
     - 0
     - 0 router violations, 0 sign-off DRC
     - 51.5% of the rows at placement, 5,067.5 (32,128 cells) final
     - cluster_route.rst, signoff.rst
   * - Final revision (range-noise patch), synthesis and placement in the
       base outline
     - 3890d57
     - placement, utilization check FAIL
     - +200.5 (ideal clock)
     - 0
     - \-
     - \-
     - \-
     - 5,122.1 (33,210 cells), 59.2% of the rows against 52 to 56%
     - final_revision.rst
   * - Final revision, second patch (factors sent from the top on the beam
       port, spare-bit ring, select queues), synthesis and placement in the
       base outline
     - 97c24ac
     - placement, every check PASS
     - +161.2 (ideal clock)
     - 0
     - \-
     - \-
     - \-
     - 4,718.4 (31,433 cells), 54.5% of the rows against 52 to 56%
     - final_revision.rst
   * - Clean checkout: the whole cluster flow from an empty build folder,
       then its views and sign-off run
     - 4219e93 to route, 6c13822 from the finish stage
     - GDS, SIGNOFF PASS
     - +99.6 (sign-off)
     - 0
     - +1.9 (FF, sign-off)
     - 0
     - 0 router violations, 0 sign-off DRC
     - 5,067.5 (32,128 cells)
     - signoff.rst
   * - Final revision, second patch, routed in the base outline and judged
       by its own configuration
     - d990a09
     - GDS, SIGNOFF PASS, frozen pins and outline
     - +76.3 (sign-off)
     - 0
     - +3.2 (FF, sign-off)
     - 0
     - 0 router violations, 0 sign-off DRC
     - 5,387.8 (30,353 cells at synthesis), 62.7% of the rows
     - signoff.rst
   * - Clean checkout of both revisions side by side, base cluster, clock
       trees held to the clock-path limit (tenth pass)
     - 748c578
     - GDS, ECO nothing to repair, SIGNOFF FAIL (26 passed; clocks 64.01 ps
       at TT, one scan input without a port buffer)
     - +90.8 (sign-off)
     - 0
     - +3.2 (FF, sign-off)
     - 0
     - 0 router violations, 0 sign-off DRC
     - 5,035.1 (33,068 cells)
     - signoff.rst
   * - The same run, range-noise cluster
     - 748c578
     - GDS, ECO nothing to repair
     - +91.1 (ECO)
     - 0
     - +2.0 (FF, ECO)
     - 0
     - 0 router violations
     - 34,888 cells
     - signoff.rst
   * - Base cluster whole on the tree stage's clock-pin target and the
       scan-input buffers, with the ECO of 61b5d9b (eleventh pass)
     - 7b77c83
     - GDS, ECO nothing to repair; sign-off passes every check but two
       stale pending rows
     - +116.5 (sign-off)
     - 0
     - +3.1 (FF, sign-off)
     - 0
     - 0 router violations, 0 sign-off DRC
     - 5,013.9
     - signoff.rst
   * - Base cluster of the recorded ``make signoff`` (twelfth pass)
     - 52ba46f
     - GDS, ECO nothing to repair; SIGNOFF PASS, 27 passed, recorded
     - +110.4 (sign-off)
     - 0
     - +4.2 (FF, sign-off)
     - 0
     - 0 router violations, 0 sign-off DRC
     - 5,013.9
     - signoff.rst
   * - Range-noise cluster of the same run
     - 52ba46f
     - GDS, ECO nothing to repair; SIGNOFF PASS, 28 passed with the frozen
       pins, pin order and outline, recorded
     - +72.4 (sign-off)
     - 0
     - +1.6 (FF, sign-off)
     - 0
     - 0 router violations, 0 sign-off DRC
     - 5,322.8
     - signoff.rst
   * - Base cluster of the fifteenth ``make signoff``, stopped in the tops'
       ECO
     - 90ce704
     - GDS, ECO nothing to repair; SIGNOFF PASS, 27 passed, recorded
     - +113.6 (sign-off)
     - 0
     - +3.2 (FF, sign-off)
     - 0
     - 0 router violations, 0 sign-off DRC
     - 5,013.9
     - signoff.rst
   * - Range-noise cluster of the same run
     - 90ce704
     - GDS; ECO split one leaf net for seven clock pins over 54 ps at TT,
       routed in four rounds (three DRT-1231 stops) in 2 h 41 min; not
       judged
     - +82.4 (ECO)
     - 0
     - +2.3 (FF, ECO)
     - 0
     - 0 router violations
     - \-
     - signoff.rst
   * - Range-noise cluster of the fifteenth run, judged in the sixteenth
       pass
     - 90ce704
     - GDS; SIGNOFF PASS, 28 passed, recorded
     - +82.4 (sign-off)
     - 0
     - +2.3 (FF, sign-off)
     - 0
     - 0 router violations, 0 sign-off DRC
     - 5,322.8
     - signoff.rst
   * - Base cluster of the seventeenth ``make signoff`` (fresh clone on a
       new machine)
     - 214375b, tree stage checked at fa09c66
     - GDS, ECO nothing to repair; SIGNOFF PASS, 27 passed, recorded
     - +114.4 (sign-off)
     - 0
     - +3.7 (FF, sign-off)
     - 0
     - 0 router violations, 0 sign-off DRC
     - 5,013.9
     - signoff.rst
   * - Range-noise cluster of the same run
     - 214375b, tree stage checked at fa09c66
     - GDS, ECO nothing to repair (no clock pin over 58 ps at TT); judged
       at low priority beside two top routes: SIGNOFF FAIL, gatesim's
       ``range_noise`` runs had no verdict after 20 minutes; judged again
       on cores of its own: SIGNOFF PASS, 28 passed, recorded
     - +79.7 (sign-off)
     - 0
     - +3.0 (FF, sign-off)
     - 0
     - 0 router violations, 0 sign-off DRC
     - 5,322.8
     - signoff.rst

   * - Base cluster of the eighteenth ``make signoff`` (fresh clone on a
       slower machine)
     - 1add458
     - GDS; route 2 h 9 min; ECO nothing to repair; not judged
     - +111.5 (ECO, SS)
     - 0
     - +4.0 (FF, ECO)
     - 0
     - 0 router violations
     - \-
     - signoff.rst
   * - Range-noise cluster of the same run
     - 1add458
     - GDS; route 2 h 27 min; ECO nothing to repair; not judged
     - +87.9 (ECO, SS)
     - 0
     - +3.7 (FF, ECO)
     - 0
     - 0 router violations
     - \-
     - signoff.rst

Top
---

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - First placement, routability-driven
     - bb1bee4
     - placement
     - -172.5 before repair, +0.23 after
     - 0 after repair
     - +33.7 (slow)
     - 119 (placer's estimate)
     - \-
     - 2,431 (18,063 cells)
     - top_place.rst
   * - Beam handshake off the register file
     - c5f61da
     - placement
     - -100.9 before repair, +5.2 after
     - -1,058 before repair
     - \-
     - 0 at global route
     - \-
     - 2,430 (17,944 cells)
     - top_place.rst
   * - AXI4 read channel registered
     - cae5a94
     - placement
     - +25.0 before repair, +24.7 after
     - 0
     - \-
     - \-
     - \-
     - 2,454 (17,892 cells)
     - top_place.rst
   * - Clock tree and global route
     - cae5a94
     - global route
     - +15.5
     - 0
     - +8.2
     - 0
     - \-
     - \-
     - top_place.rst
   * - Scan chains stitched by location, clock tree
     - 4d8a245 before the order by gate
     - clock tree
     - +6.2
     - 0
     - -50.5, 3,674 shift-hold misses that repair left
     - \-
     - \-
     - \-
     - scan.rst
   * - Chains ordered by clock gate, clock tree and global route
     - 4d8a245
     - detailed route, stopped in iteration 3 with 741 router violations after iteration 2
     - -0.8
     - \-
     - +17.2
     - 0
     - \-
     - 3,749.3 (32,199 cells)
     - scan.rst
   * - Detailed route of that global route on the cluster's tree-built
       views, finish on its final views, whole sign-off run
     - 4d8a245 (route), ab15c43 (finish)
     - GDS, sign-off FAIL on slack, electrical, clocks, gatesim and ir
     - -0.07 (sign-off)
     - -0.07
     - -48.1 (FF, sign-off), 4 endpoints
     - 0
     - 0 router violations; sign-off DRC 524 M5.AUX.3
     - \-
     - top_route.rst, signoff.rst
   * - Denser grid over the clusters and trimmed via stacks, scan port
       buffers, clock leaf split, 20% slew margin; route on the third
       cluster's views, finish on the fourth's, whole sign-off run
     - 040c117 (floorplan to route), 93889e5 (trim again, finish)
     - GDS, sign-off FAIL on record, open on clocks, electrical and levels
     - +19.1 after the tree, -22.1 at global route (sign-off mode), +26.2
       (sign-off)
     - 0
     - +3.2 (FF, sign-off)
     - 0
     - 0 router violations
     - \-
     - top_grid.rst, top_route.rst, signoff.rst
   * - New clock tree (far-leaf split with dummy loads, long clock nets
       buffered again, port registers balanced), global and detailed route
       on the fourth cluster's views
     - 298aa8d
     - GDS on the fifth cluster's views; sign-off of slack, clocks and
       electrical only: slack pass, port skew 73.9 ps on 9 registers,
       clock-pin slew 72.7 ps on 6 pins, 17 slew misses
     - +0.8 at global route, +15.1 (sign-off checks)
     - 0
     - +16.4 at global route, +4.4 (FF, sign-off checks); -19.6 at FF on
       the ECO's own extraction
     - 0
     - 0 router violations
     - \-
     - top_clock.rst, top_route.rst
   * - Third top, whole sign-off run with ``--record`` on the fifth
       cluster's views and GDS
     - 4219e93
     - SIGNOFF OPEN on record: 27 passed, open on clocks and electrical
     - +15.1 (sign-off)
     - 0
     - +4.4 (FF, sign-off)
     - \-
     - 0 (sign-off DRC)
     - 3,693.3
     - signoff.rst
   * - Fourth top: cluster outputs over 80 um buffered, clock routed on M4
       to M7, from the floorplan on the fifth cluster's views
     - 6c13822 with the placement and routing-layer changes of d8c68b1
     - stopped in the clock tree step: hold repair reached its cap of 20%
       of the instances (RSZ-0060, 5,250 buffers, -17.4 ps left)
     - \-
     - \-
     - -17.4 at the cap
     - \-
     - \-
     - \-
     - top_route.rst
   * - Same, hold repair cap at 30%
     - same
     - global route stopped by hand: hold repair stalled at -63.7 ps on a
       scan input of ``u_normalizer.term[0]``
     - \-
     - \-
     - -63.7 (GRT, stalled)
     - 0
     - \-
     - \-
     - top_route.rst
   * - Same, with a driver beside each cluster's clock pin
     - same, with the cluster pin drivers of d8c68b1
     - global route; 6,420 hold buffers after the tree
     - +1.9 (flow, both corners), -22.9 (slow corner alone)
     - 0
     - -3.1 (flow)
     - 0
     - \-
     - \-
     - top_route.rst
   * - Same, with a leaf driver of its own for each SRAM clock pin
     - d8c68b1
     - global route; 4,317 hold buffers after the tree; detailed route
       started
     - +3.1 (flow, both corners), -12.7 (slow corner alone)
     - 0
     - +20.0 (flow)
     - 0
     - \-
     - \-
     - top_route.rst
   * - Clean checkout: the fourth top on the clean cluster's views,
       routed, with a routed ECO for two slew pins
     - d990a09, 98504ba from the finish stage
     - detailed route (0 markers); ECO route stopped once on a pin without
       access point (DRT-1231) and run again
     - +21.9 (ECO, SS alone, SDC after the wires)
     - 0
     - +7.9 (FF, ECO)
     - 0
     - 0 router violations
     - 3,962.8 at global route (32,664 cells)
     - signoff.rst
   * - Final revision's top on the final cluster's views, to global route
     - d990a09
     - global route
     - +2.7 (flow), -27.9 (sign-off order)
     - -66.6 (sign-off order)
     - +19.5 (FF)
     - 0
     - \-
     - 4,372.9 (36,518 cells)
     - final_revision.rst
   * - Same, global route again with the repair after it (grt_repair.tcl)
     - db1dc13
     - global route; detailed route started
     - +3.1 (sign-off order)
     - 0
     - +20.0 (flow)
     - 0
     - \-
     - \-
     - final_revision.rst
   * - Final revision's top placed again with input buffers at their pins
       and slew repaired after timing at global route
     - 1538bd4
     - global route, no slew miss; detailed route not started
     - +1.7 (sign-off order)
     - 0
     - +20.0 (flow)
     - 0
     - \-
     - \-
     - final_revision.rst
   * - Fifth base top: input buffers moved to their pins, repair after
       global routing, on the fifth cluster's views
     - 34afc6f
     - global route; 4 slew misses on one unbuffered net
     - +4.0 (sign-off order)
     - 0
     - +20.0 (flow)
     - 0
     - \-
     - 3,990.5 (32,932 cells)
     - top_route.rst
   * - Same, global route again with slew repaired after timing
     - f2d5d0f
     - global route, no slew miss
     - +4.0 (sign-off order)
     - 0
     - +20.0 (flow)
     - 0
     - \-
     - \-
     - top_route.rst
   * - Fifth base top, detailed route; ECO stopped twice
     - f2d5d0f, ECO at f6a47f5
     - route, 0 markers in 2 h 37 min; ECO added 5 hold buffers, its
       route stopped
     - +19.8 (ECO, one corner a session)
     - 0
     - -2.9 at FF (ECO), 24 endpoints on the AXI read data
     - 0
     - 0
     - \-
     - top_route.rst
   * - Final revision's top, whole global route after the repair
     - 9be7310
     - global route; not kept
     - -81.5 (sign-off order)
     - -1,344.6
     - -0.0 at FF (flow)
     - 0
     - \-
     - \-
     - top_route.rst
   * - Clean checkout's base top, whole global route after the repair
     - 9be7310
     - global route; stopped, not kept
     - -9.4 (flow)
     - \-
     - -32.0 (flow)
     - 0
     - \-
     - \-
     - top_route.rst
   * - Fifth base top's tree, global route with the clock tree's cells held
       in place through the repairs
     - uncommitted trial
     - global route; same clock guides, not kept
     - +4.0 (flow)
     - 0
     - +20.0 (flow)
     - 0
     - \-
     - \-
     - top_route.rst
   * - Fifth base top's placement, tree built for 31.3 ohm/um clock wires
     - uncommitted trial
     - global route; 6,565 hold buffers, not kept
     - +0.5 (flow)
     - 0
     - +20.0 (flow)
     - 0
     - \-
     - \-
     - top_route.rst
   * - Final revision's top, global route again as committed
     - 9db6b03
     - global route, no slew miss; route stopped by the session's end
     - +1.7 (flow)
     - 0
     - +20.0 (flow)
     - 0
     - \-
     - \-
     - top_route.rst
   * - Fifth base top's placement, tree stage with four sets of tree
       options (work folders ctA to ctD)
     - ce7f6a6, uncommitted options
     - tree; none kept (same tree, or 1,465 to 1,697 more hold buffers for
       no better clock slew)
     - +6.8 to +23.1 (flow)
     - 0
     - +16.6 to +17.9 (flow)
     - \-
     - \-
     - \-
     - top_route.rst
   * - Clean checkout (``make signoff`` at ce7f6a6, the fifth top's flow):
       base top routed
     - ce7f6a6
     - route, 0 markers in 2 h 12 min; ECO found nothing to repair; GDS
     - +18.9 (ECO, one corner a session)
     - 0
     - +7.7 at FF (ECO)
     - 0
     - 0
     - \-
     - top_route.rst
   * - Sixth base top (work folder top7): the fifth top's tree, global
       route with the clock's nets to buffers on M5 to M7 and the registers
       that data inputs reach repaired with 28 ps of hold uncertainty
     - 3fe27de
     - route, 0 markers in 2 h 57 min on shared cores; ECO found nothing to
       repair; GDS
     - +9.9 (ECO, one corner a session)
     - 0
     - +8.7 at FF (ECO); AXI read data +15.5 (+40.4 at global route)
     - 0
     - 0
     - \-
     - top_route.rst
   * - Final revision's top, global route at 3fe27de
     - 3fe27de
     - global route, no slew miss; route killed by the kernel's
       out-of-memory killer beside two other routes
     - +0.1 (sign-off order)
     - 0
     - +17.9 at FF (sign-off order); AXI read data +41.0
     - 0
     - \-
     - \-
     - top_route.rst
   * - Clean checkout's base top, global route again as committed
     - 9db6b03
     - global route, no slew miss; routing
     - +0.5 (flow)
     - 0
     - +20.0 (flow)
     - 0
     - \-
     - \-
     - top_route.rst
   * - Clean checkout of both revisions side by side, base top on the
       tenth pass's base cluster (tenth pass)
     - 748c578
     - GDS, ECO nothing to repair, SIGNOFF FAIL (27 passed; clocks, and
       levels for the cluster's miss); trees over the clock-path limit
       (116.4 ps at SS, ``scripts/clock_slew.sh``)
     - +16.8 (sign-off)
     - 0
     - +10.4 (FF, sign-off)
     - 0
     - 0 router violations, 0 sign-off DRC
     - 33,729 cells
     - signoff.rst, top_clock.rst
   * - The same run, range-noise top
     - 748c578
     - GDS; the ECO repaired one slew miss at SS and -7.0 ps of hold at
       FF and routed again with no marker in 37 min
     - +17.8 (ECO)
     - 0
     - +4.0 (FF, ECO)
     - 0
     - 0 router violations
     - \-
     - signoff.rst
   * - The same run's range-noise top from its route, through the ECO
       with clock pins read at TT; signed off in a scratch project with the
       tenth pass's clusters and the range-noise workload
     - 665d2ad, signed off at 61b5d9b
     - GDS; eight leaf nets split, 33 clock pins over 54 ps at TT to none,
       routed again with no marker in 34 min; SIGNOFF FAIL (28 passed;
       clocks and frozen pass; levels for the tenth pass's range-noise
       cluster, and no record)
     - +20.0 (sign-off)
     - 0
     - +4.8 (FF, sign-off)
     - 0
     - 0 router violations, 0 sign-off DRC
     - 4,367.7 of cells in a 123,395.8 die
     - top_clock.rst
   * - Base top on the eleventh pass's base cluster, with the ECO of
       61b5d9b
     - 7b77c83
     - GDS; two leaves split, 4 clock pins over 54 ps at TT to none, routed
       again in 36 min with no marker; sign-off 26 passed, clocks open on
       the skew of two chain ends (81.4 ps); flat hold -1.29 ps at SS
     - +26.4 (sign-off)
     - 0
     - +10.4 (FF, sign-off)
     - 0
     - 0 router violations, 0 sign-off DRC
     - 3,882.7 of cells
     - signoff.rst
   * - The ECO of 40fa82c on that top's result
     - 40fa82c
     - two chain ends behind three clock buffers, routed again in 40 min
       with no marker; all 351 port registers within 50 ps of the mean in
       the ECO's reading
     - +26.1 (ECO)
     - 0
     - +2.5 (FF, ECO)
     - 0
     - 0 router violations
     - \-
     - signoff.rst
   * - The ECO of 2635ce3 on that result, clusters timed 10% early
     - 2635ce3
     - three hold buffers, routed again in 20 min with no marker; flat
       timing PASS at SS and FF in both modes; sign-off clocks, slack and
       electrical PASS (those three alone)
     - +24.2 (ECO)
     - 0
     - +2.5 (FF, ECO)
     - 0
     - 0 router violations
     - \-
     - signoff.rst
   * - Base top of the recorded ``make signoff`` (twelfth pass)
     - 52ba46f
     - GDS; ECO split seven clock nets and moved one leaf buffer, with 598
       hold buffers from a reading without the new wires; its second pass
       was turned back; SIGNOFF FAIL on hold at FF and TT, 27 passed,
       recorded; flat hold -29.44 ps at FF; two tree pins at 224.1 ps
     - +8.0 (sign-off)
     - 0
     - -29.4 (FF, sign-off)
     - 0
     - 0 router violations, 0 sign-off DRC
     - 3,935.4 of cells
     - signoff.rst
   * - Range-noise top of the same run
     - 52ba46f
     - GDS; ECO split ten clock nets and moved one leaf buffer in one pass;
       SIGNOFF PASS, 29 passed with the frozen pins, pin order and outline,
       recorded
     - +21.8 (sign-off)
     - 0
     - +10.1 (FF, sign-off)
     - 0
     - 0 router violations, 0 sign-off DRC
     - 4,342.2 of cells
     - signoff.rst
   * - Base top of the thirteenth ``make signoff``, stopped before judging
     - d064515
     - ECO of three passes (four split nets, then hold repair twice on
       extracted wires) in 3 h 59 min; not judged
     - +12.3 (ECO)
     - 0
     - -3.0 (FF, ECO)
     - 0
     - 0 router violations
     - \-
     - signoff.rst
   * - Range-noise top of the same run
     - d064515
     - ECO stopped in its third pass; the first split eight nets, and hold
       at FF fell from -4.1 to -20.1 ps on the routed split nets
     - +11.4 (ECO)
     - 0
     - -20.1 (FF, ECO)
     - 0
     - 0 router violations
     - \-
     - signoff.rst
   * - Base top of the fifteenth ``make signoff``, stopped in its ECO
     - 90ce704
     - route (+7.7 ps, +3.3 ps at FF); ECO first pass split three clock
       nets (-2.7 ps, -23.4 ps at FF); second pass repaired hold to 13 ps
       with 55 buffers, routed in 40 min; third pass running at the stop;
       not judged
     - +8.9 (ECO, after the second pass)
     - 0
     - +5.1 (FF, ECO, after the second pass)
     - 0
     - 0 router violations
     - \-
     - signoff.rst
   * - Range-noise top of the same run
     - 90ce704
     - detailed route, paused for memory and stopped
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - signoff.rst
   * - Base top of the fifteenth run, ECO run again in the sixteenth pass
     - 6a7f139, then e7c6aa4
     - ECO first pass split three nets, one copy held to 110 um from its
       input net's driver (-2.6 ps, -5.9 ps at FF, one tree pin at
       103.2 ps); second pass's split cleared it but was turned back by the
       clock-count fault that e7c6aa4 mends; resumed at the second pass,
       kept; third pass repaired timing, three port registers over 50 ps
       left; fourth pass running; not judged
     - +14.9 (ECO, third pass)
     - 0
     - +8.6 (FF, ECO, third pass)
     - 0
     - 0 router violations
     - \-
     - signoff.rst
   * - Range-noise top of the fifteenth run, routed in the sixteenth pass
     - 6a7f139
     - route 1 h 26 min (+15.0 ps, +5.8 ps at FF, root net 185.5 ps at
       SS); ECO first pass split the root (-28.5 ps, -26.7 ps at FF);
       second pass stopped with RSZ-0074; tree to be built again
     - +15.0 (ECO, before repair)
     - 0
     - +5.8 (FF, ECO, before repair)
     - 0
     - 0 router violations
     - \-
     - signoff.rst
   * - Base top of the seventeenth ``make signoff``, lift-once clock
       repair
     - fa09c66 (tree stage at b9ad4cd, same database)
     - tree stage 0 nets over 80 ps; grt 8.66%, no overflow; route 1 h 9 min
       (-11.7 ps, -2.3 ps at FF); ECO first pass split two nets, second
       one, third repaired timing with 161 cells (+2.4 ps, -0.4 ps at FF),
       fourth with 13 cells; not judged at this writing
     - +3.8 (ECO, fourth pass)
     - 0
     - +2.4 (FF, ECO, fourth pass)
     - 0
     - 0 router violations
     - \-
     - signoff.rst
   * - Range-noise top of the same run
     - fa09c66
     - tree stage 0 nets over 80 ps; grt 9.02%, no overflow; route 1 h
       11 min (+9.9 ps, +1.4 ps at FF); ECO one pass, three leaf nets
       split, nothing left over a target; not judged at this writing
     - +18.0 (ECO)
     - 0
     - +1.4 (FF, ECO)
     - 0
     - 0 router violations
     - \-
     - signoff.rst

   * - Base top of the eighteenth ``make signoff``
     - 1add458
     - tree stage 0 nets over 80 ps, gated port registers up to 102.6 ps
       after the mean at SS; grt 8.58%, no overflow; in detailed route at
       this writing (12,188 markers after the first iteration)
     - +17.1 (tree stage)
     - 0
     - +16.3 (tree stage)
     - \-
     - \-
     - \-
     - signoff.rst
   * - Range-noise top of the same run
     - 1add458
     - tree stage 0 nets over 80 ps, port registers within 26.6 ps of the
       mean; grt 9.05%, no overflow; in detailed route at this writing
     - +4.4 (tree stage)
     - 0
     - +16.2 (tree stage)
     - \-
     - \-
     - \-
     - signoff.rst

Function checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Commit
     - Result
   * - ``signoff --only lock,design,bench``, both levels
     - e4e8baa
     - PASS; scoring 1,964 cycles a particle at 4 marchers
   * - ``signoff --only mutants``, top
     - e4e8baa
     - FAIL: the Yosys view hung in update 2 of update_n16 (a part-select
       that Verilator reads wrongly in that view); fixed in c5f61da
   * - ``signoff --only mutants``, top
     - c5f61da
     - FAIL: 24 of 30 caught (bar 26)
   * - ``signoff --only mutants``, top
     - 38a2e6d
     - PASS: 27 of 30, control passed
   * - ``signoff --only mutants``, cluster
     - 38a2e6d
     - FAIL: 20 of 30 and 12 of 20 in control
   * - ``signoff --only mutants``, cluster
     - 911aabc
     - FAIL: 24 of 30, control passed
   * - ``signoff --only mutants``, cluster
     - 1780d07
     - PASS; five survivors listed in the README
   * - ``signoff --only coverage``, both levels
     - 1780d07
     - PASS
   * - ``signoff --only gatesim``, top, on the first routed top
     - 811c8f4
     - PASS: 20 of 20 simulations, where every one had stopped at 1 ns on a
       marcher assertion before the checks were armed at the first reset
   * - ``signoff --only bench``, both levels, with three new checks
     - 2a8facd
     - PASS: 14 of 14 at the top, 6 of 6 at the cluster; each new check
       fails on a hand-mutated copy of the RTL
   * - ``.ci/run`` from a fresh clone, empty HOME
     - 06a0088
     - PASS: 6 of 6 steps in 35 minutes, mutants included
   * - ``.ci/run`` from a fresh clone, empty HOME, four cores
     - 3890d57
     - PASS: 6 of 6 steps in 50 minutes, mutants included
   * - ``.ci/run`` from a fresh clone, empty HOME, three cores
     - d8c68b1
     - PASS: 6 of 6 steps in 55 minutes, mutants included
   * - ``.ci/run`` from a fresh clone, empty HOME, six cores, with the
       range-noise bench
     - 028a28c
     - PASS: 6 of 6 steps in 40 minutes, mutants included
   * - ECO timing one corner a session, on the fifth cluster and the third
       top (measure only)
     - 6c13822
     - cluster +101.8 setup, +0.9 hold at FF; top +15.1 setup, +7.3 hold at
       FF, 17 slew misses; sign-off reads the same but +4.4 ps top hold
   * - ECO Vt swaps on a copy of the fifth cluster, hold margin 6 ps
     - 28581c8
     - 5 flip-flops LVT to RVT in one round, no route; hold at FF +0.9 to
       +1.5 ps (the last endpoint, a scan input, has no LVT cell), setup
       +101.8 ps unchanged
   * - ``make flat-timing``, third top with the fifth cluster
     - 6c13822
     - FAIL: hold -5.5 ps at FF func inside ``u_cluster3``; setup +14.4 ps
       at SS func; FF shift hold +3.2 ps
   * - ``tests/scan/run.sh pfe_top``, third top with the fifth cluster
     - 6c13822
     - PASS: 20 chains in 1,341 s
   * - ``detailed_route`` again on the fifth cluster's clean route, nothing
       changed
     - fe89ae0
     - stopped at 80% of the first pass with 817 markers after 41 minutes
   * - ``make final-bench``: ten testbench runs and ``range_noise`` with
       ``+revision=1``, and the top unit testbench, on the final RTL
     - 4977d82
     - PASS: 12 of 12; the ten base runs and the top unit testbench pass on
       the base RTL as well, and each new check fails on a hand-mutated
       copy of the final RTL or a corrupted expected value
   * - ``signoff --only lock,design,bench``, then ``coverage`` and
       ``mutants``, both levels, with the final-revision configurations on
       the final RTL
     - 60d93aa
     - PASS: bench 4 runs at the cluster and 11 at the top; lines 99.63%
       and 99.28%, branches 99.10% and 98.77%; mutants 27 of 30 and 20 of
       20 at the cluster, 27 of 30 and 18 of 20 at the top, one survivor
       new to the draw (APB reset synchronizer); layout checks not run
