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
