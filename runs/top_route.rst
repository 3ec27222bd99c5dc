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
