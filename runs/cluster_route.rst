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
