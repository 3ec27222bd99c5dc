Top placement with the reworked beam handshake
==============================================

The top was run again from synthesis through placement at commit c5f61da.
That RTL keeps the beam stream's ``tready`` off the register file's
``tvalid`` input (``command_access`` now comes out of ``pfe_registers``), adds
a second reset stage at the top and registers ``rst_n`` at the cluster's pin.
The cluster's views were written first from its newest database, which by
then had its clock tree, one corner a session, so the die follows the new
cluster outline. The run used four threads on cores 11 to 14:

.. code-block:: sh

   openroad -exit -no_init -threads 4 flow/scripts/abstract_for_top.tcl
   make -f flow/Makefile.flow LEVEL=pfe_top NUM_CORES=4 redo-synth
   make -f flow/Makefile.flow LEVEL=pfe_top NUM_CORES=4 place
   signoff run signoff/pfe_top.toml --early \
     build/flow/pfe_top/results/asap7/pfe_top/base/3_place.odb \
     -D cluster_views=build/flow/pfe_top/views --out build/signoff_early_top

Every timing figure here is an estimate. The cluster is timed by a view of
its database after the tree, with no routed wires, and both top SRAMs have a
typical view only. Slack is the functional mode at the slow corner with the
constraints' 5% derates and 35 ps of setup uncertainty, ideal clocks and
placement parasitics.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous run
     - This run
   * - Top's own cells at synthesis (clusters and SRAMs excluded)
     - 18,063
     - 17,944
   * - Their cell area
     - 2,431 um2
     - 2,430 um2
   * - Cluster outline from its LEF
     - 162.81 x 125.82 um
     - 142.236 x 109.89 um
   * - Die
     - 682.56 x 222.48 um
     - 601.344 x 205.20 um
   * - Channels between clusters
     - 6.534 um
     - 6.372 um
   * - End of global placement
     - routing overflow 119, target not reached
     - density overflow 0.0997 at iteration 404
   * - Global placement time
     - 13 min 46 s
     - 2 min 20 s
   * - Worst setup slack before the light repair
     - -172 ps
     - -100.9 ps (14 endpoints, TNS -1,058 ps)
   * - Worst setup slack after it
     - +0.23 ps
     - +5.2 ps (no endpoint fails)
   * - Global route of the placed top
     - not run
     - 0 overflow, 429,907 um
   * - Early sign-off
     - PARTIAL, no failed item
     - PARTIAL, no failed item

The input paths that the RTL change aimed at are gone. No path from
``s_axis_beam_tvalid`` or ``m_axi_rvalid`` reaches ``u_registers`` any more.
The worst from ``s_axis_beam_tvalid`` now ends in ``u_sequencer.job[3]`` at
+166 ps. An earlier pass of this run, with views of the placed cluster before
its tree, came within 3 ps of these figures.

Why global placement stopped at overflow 119
--------------------------------------------

The previous run's placer spent 24 routability rounds inflating cells and
then gave up:

.. code-block:: text

   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0382
   [INFO GPL-0054] No improvement in routing congestion for 3 consecutive iterations (limit is 3).
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Density was not the cause, because the cells fill only 5% of the core. A
global route of that placement without its rip-up passes
(``global_route -congestion_iterations 0``) put 90,929 of its 90,976 units of
overflow in gcells that start below y = 125.82 um, the clusters' top edge,
so inside their outlines just below their pins. The cluster's LEF blocks M1
to M5 and most of M6 there, so those gcells have no capacity, and the
router's first pass still runs the pins' sideways connections through them.
No cell can move into a cluster, so inflating cells in the north band could
never lower that estimate. The full global route cleared all of it.

Routability-driven placement is therefore off for the top
(``GPL_ROUTABILITY_DRIVEN = 0`` in the top's flow settings). Placement now
ends on its density target, and a global route of the placed top in this run
reached 0 overflow after 6 of its extra iterations. Its first pass again put
127,534 of 127,540 units of overflow inside the clusters' outlines.

Worst paths
-----------

The flow keeps no database between detailed placement and the light repair,
so the figures before it were taken from the resized global placement after
legalizing and improving it the way the flow's detailed placement does.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Before repair
     - After repair
   * - ``m_axi_rlast``
     - ``u_map_reader.m_axi_araddr[*]``
     - -100.9 ps
     - +5.2 ps
   * - ``m_axi_rvalid``
     - ``u_map_reader.m_axi_araddr[*]``
     - -57.5 ps
     - +21.5 ps
   * - ``u_registers.access_address[*]``
     - ``s_axis_beam_tready``
     - -38.2 ps
     - +30.8 ps
   * - ``m_axi_rresp[*]``
     - ``u_map_reader.m_axi_araddr[*]``
     - -33.7 ps
     - +85.7 ps
   * - ``u_reset.core_reset_n``
     - ``u_sequencer.cfg_valid[2]``
     - +0.2 ps
     - +25.4 ps

The AXI read-data paths are the top's tightest and pass only after the
repair. In ``pfe_map_reader`` they start at ``m_axi_rlast``, ``m_axi_rvalid``
and ``m_axi_rresp``, and run through ``beat_taken``, ``burst_end``,
``early_last``, ``late_last``, ``beat_error`` and ``load_failed`` into the
choice between ending the load and issuing the next burst, which loads
``m_axi_araddr`` with ``map_base + burst + 1`` and increments ``burst``. They
take ten gate levels after the 625 ps that the input budget leaves outside.
Registering the R channel at the pins, or computing the next address a cycle
ahead so that the inputs only enable its load, would remove them.

The new path through ``command_access`` decodes the held address in
``pfe_registers``, passes ``engine_active || command_access`` at the top and
ends in ``pfe_beam_in``'s ``tready``. Its last 176 ps is the wire from the
output buffer to the west pin, because placement left that buffer near its
logic in the middle of the band.

With the R channel registered
-----------------------------

Commit cae5a94 registers the AXI4 read-data channel at the pins, and the top
was placed again from synthesis with the same settings. The top's own logic
is then 17,892 cells (2,454 um2), and global placement ended at iteration
400 in 1 min 55 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the light repair
     - After it
   * - Worst setup slack
     - +25.0 ps
     - +24.7 ps
   * - Failing endpoints
     - 0
     - 0
   * - Pins over the 320 ps slew limit
     - 162
     - 215

The worst path is now the ``command_access`` path to ``s_axis_beam_tready``
above. After the repair, the worst from ``m_axi_rvalid`` ends in
``u_map_reader.beat_taken`` at +440.7 ps, and the worst from
``s_axis_beam_tvalid`` in ``u_sequencer.job[1]`` at +204.4 ps. A global
route of this placement also reached 0 overflow, after 6 extra iterations,
with 422,506 um of wire, and the early sign-off run on it stayed PARTIAL with
no failed item.

Clock tree and global route
---------------------------

The same placement was carried through the tree and global routing with new
hooks in the top's flow settings. Clock wires are estimated on M5, the tree
is built of BUFx12, and both SRAMs come off the clock before the tree and go
on the nearest ungated leaf of the register tree after it. The constraints
are then read again with the tree built, and setup and hold are repaired at
both corners. Slack below is the functional mode with propagated clocks and
global-route parasitics, setup at the slow corner and hold at either.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - At global route
   * - Worst setup slack (flow's own report)
     - +3.4 ps
     - -10.2 ps (TNS -94.5 ps)
   * - Worst setup slack, functional mode
     - not measured
     - +15.5 ps at ``s_axis_beam_tready``
   * - Worst hold slack, functional mode
     - not measured
     - +8.2 ps at ``u_pose_out.scaled_cos[39]``
   * - Routing overflow
     - not measured
     - 0, 450,053 um
   * - Clock latency at the registers
     - not measured
     - up to 676 ps, against 262 ps at a cluster's pin

The flow's own report times the scan enable as an input, which the
functional mode holds at 0, and its misses are all on those paths. Hold
repair after the tree met the SRAMs' data inputs, which started at -104 ps,
except for about 2 ps within its 20 ps margin (RSZ-0064).

A first try of the tree used views of the placed cluster. Their ``clk`` pin
carried the whole unbuffered clock net (976 fF) and a clock path of up to
314 ps, so the tree builder delayed the register tree to match and reached
4.07 ns of latency and -2.47 ns of setup slack. The top's tree needs views of
a cluster that has its own tree, whose ``clk`` pin is 4.5 fF.

Layout
------

The picture beside this record (top_placed.png) shows this last placement
with the placement density over 4 um bins. The four clusters fill the south row
and the two SRAMs stand at the north edge either side of the centre line. The
top's own cells gather between and around the SRAMs at about the target
density. The rest of the north band holds only the tap columns and a few
cells at the pose and AXI pins.

Not checked, or open
--------------------

- After the light repair, 212 pins exceed the 320 ps slew limit at the slow
  corner (199 before it). They lie on cluster outputs that drive the top's
  wires (up to 481 ps) and on the scan-enable tree, where the repair's clones
  raised the worst to 661 ps at ``u_map_reader.map_data[*]``. The placement
  repair does not fix slew, and electrical limits are judged only in a whole
  sign-off run.
- At placement, hold, clock latency and skew were not judged, since clocks
  are ideal there. Detailed routing was not run.
- The early run judged only lock, taps, constraints and exceptions. It notes
  16 scan outputs without a driver, because the chains are not stitched yet.
- The views must be written again once the cluster is routed, and the top
  run again from synthesis.
