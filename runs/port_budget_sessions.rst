Port budgets in the flow's and sign-off's sessions
==================================================

The top's port budgets count from one register's clock pin. In
``constraints/pfe_top.sdc``, ``at_mean_arrival clk`` picks the register whose
clock arrival lies nearest the mean of all register arrivals, and every
input and output delay of the core clock names its clock pin as
``-reference_pin``. A ``-max`` input delay then starts at that pin's late
clock arrival, and a ``-max`` output delay ends at it. The pick is made once,
when the constraints are read, on whatever timing the session has at that
moment. ``write_sdc`` writes the picked pin into the stage's SDC, so every
later stage that loads that SDC keeps it.

At global route of the fourth top's last trial (``pfe_top4``, ``5_1_grt.odb``)
the flow's session, with both corners loaded, read +3.1 ps of setup, and a
session with the slow corner alone read -12.7 ps (*Top detailed route, first
try*, section *Fourth top to global route*). The 16 ps come from the port
budgets' reference pin. Loading the fast corner has no part in it, and the
derates, the wire estimates and the capture clock are the same in both
sessions.

Sessions
--------

Each session reads the database in OpenROAD on one core, with the Liberty
files of one or both corners as the stage read them (``SLOW_LIB_FILES`` and
``FAST_LIB_FILES``, the cluster's views from ``pfe_cluster/base``), the
platform's ``setRC.tcl`` and ``flow/pfe_top/layer_rc.tcl``, clock wires on M5,
and ``estimate_parasitics -global_routing``::

   taskset -c 14 openroad -threads 1 -no_init -exit build/ana_sessions/port_session.tcl

The constraints are either the stage's own ``5_1_grt.sdc`` or
``constraints/pfe_top.sdc`` sourced afresh with ``clock_tree_built`` set, in
the ``func`` mode. They are read before the wires are estimated, as the flow
and the earlier slow-corner check read them, or after, as sign-off reads them
after its extraction. After a late read the wires are estimated again. A port
load that the constraints set after the estimate is otherwise missed, which
made the output path to ``s_axis_beam_tready`` 79 ps too fast in a first try.

====================== ================= ========================================= ========================================
Constraints            Read              Slow corner alone                         Both corners
====================== ================= ========================================= ========================================
``5_1_grt.sdc``        as written        ``u_map_reader.read_data[114]``, +3.1 ps  ``u_map_reader.read_data[114]``, +3.1 ps
``pfe_top.sdc``        before the wires  ``u_normalizer.partial_word[1][0]``,      ``u_registers.init_x[0]``, -14.9 ps
                                         -12.7 ps
``pfe_top.sdc``        after the wires   ``u_registers.access_address[4]``,        ``u_registers.access_data[22]``, +1.7 ps
                                         +1.9 ps
====================== ================= ========================================= ========================================

Each cell gives the register picked for the core clock and the worst setup at
the slow corner. With the stage's SDC, loading the fast corner changes
nothing at the slow corner. The fast corner has at least 234.8 ps of setup in
every session. Worst hold is +42.2 ps at the slow corner and +20.0 ps at the
fast corner in every session on the global route. A slow session in the
flow's mode, with the test pins free, reads exactly the figures of the
``func`` mode.

Cause
-----

The flow's global-route stage loads ``4_cts.sdc``, in which the tree stage's
repair (``flow/pfe_top/cts_repair.tcl``) froze its pick,
``u_map_reader.read_data[114]``. That pick was made with both corners on
placement estimates. A session of the tree's database read the same way
picks the same register, 0.26 ps before a slow mean of 634.24 ps. With the
global route's wires the register has drifted to 4.40 ps before the slow mean
of 651.50 ps, and its late arrival is 686.30 ps.

The slow-corner check sourced ``pfe_top.sdc`` before any wire was estimated.
``at_mean_arrival`` then ranked the registers on clock arrivals without wire
load (a slow mean of 499.02 ps) and picked ``u_normalizer.partial_word[1][0]``,
which is clocked behind the clock gate ``_31236_``. With the wires it lies
12.20 ps after the mean, and its late arrival is 707.91 ps, 21.61 ps after the
flow's reference. Every core-clock input path therefore starts 21.61 ps later
in the check, and every output path has 21.61 ps more room.

That moves the worst path. In the flow's session the worst is an output, from
``u_registers.access_address[7]`` to ``s_axis_beam_tready`` (+3.08 ps). In the
check it is an input, from ``m_axis_pose_tready`` to the enable of the clock
gate ``_31266_`` (-12.70 ps), which the flow's session reads at +8.91 ps. The
worst path from ``s_axis_beam_tvalid`` goes to ``_31305_/ENA`` and reads
-5.10 ps in the check, so the earlier record's note that the slow-corner miss
starts at the beam stream's ``tvalid`` is not right.

The pose path in the flow's session (both corners, ``5_1_grt.sdc``)::

   23.44    0.84  686.30 ^ u_map_reader.read_data[114]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                 500.00 1186.30 ^ input external delay
          78.73    0.71 1691.46 ^ _31266_/ENA (ICGx1_ASAP7_75t_R)
          21.94    1.06 1812.46 ^ _31266_/CLK (ICGx1_ASAP7_75t_R)
                 -35.00 1777.46   clock uncertainty
                 -77.09 1700.37   library setup time
                           8.91   slack (MET)

The same path in the slow-corner check (``pfe_top.sdc`` read before the wires)::

   15.26    0.64  707.91 ^ u_normalizer.partial_word[1][0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                 500.00 1207.91 ^ input external delay
          78.73    0.71 1713.07 ^ _31266_/ENA (ICGx1_ASAP7_75t_R)
          21.94    1.06 1812.46 ^ _31266_/CLK (ICGx1_ASAP7_75t_R)
                 -35.00 1777.46   clock uncertainty
                 -77.09 1700.37   library setup time
                         -12.70   slack (VIOLATED)

The figures at the slow corner, with a session that reads the constraints
in sign-off's order beside them:

====================================== ================== ================== ====================
Figure at the slow corner (ps)         Flow, both corners Check, slow alone  Sign-off order, slow
====================================== ================== ================== ====================
Reference register                     read_data[114]     partial_word[1][0] access_address[4]
Mean arrival when the SDC was read     634.24 (tree)      499.02             651.50
Mean arrival on the global-route wires 651.50             651.50             651.50
Reference midpoint from the mean       -4.40              +12.20             +0.07
Reference late arrival (input origin)  686.30             707.91             693.30
Input delay, ``-max``                  500                500                500
Data arrival at ``_31266_/ENA``        1691.46            1713.07            1698.47
Clock arrival at ``_31266_/CLK``       562.46             562.46             562.46
Required time                          1700.37            1700.37            1700.37
Pose path slack                        +8.91              -12.70             +1.90
``tvalid`` to ``_31305_/ENA`` slack    +16.51             -5.10              +9.50
``access_address[7]`` to ``tready``    +3.08              +24.69             +10.08
Worst setup                            +3.1               -12.7              +1.9
====================================== ================== ================== ====================

The tree-stage mean is the one that a session on ``4_cts.odb`` with placement
estimates reads. The derates, the clock uncertainty and the setup time are
the same in every column.

Effect on the repair
--------------------

The flow repairs setup at the slow corner, since the fast corner has over
200 ps in hand. At the top's ports, however, it counts from a register that
the tree stage picked on placement estimates to suit both corners at once,
and that pick is never made again. On this database the frozen reference is
7.00 ps earlier than the one that sign-off's order picks, so the flow's
repair sees every core-clock input 7.00 ps looser and every output 7.00 ps
tighter than sign-off will. The stage's repair worked on
``s_axis_beam_tready`` (from -67.5 ps) and left the pose input at +8.91 ps,
which reads +1.90 ps in sign-off's order. How far the reference drifts
depends on how the tree's latencies move from placement estimates to routed
wires, so the error has no fixed sign.

Loading one corner or both matters far less. With a fixed reference the slow
figures are identical. When the SDC is sourced in the session,
``at_mean_arrival`` minimizes the larger of the two corners' offsets, which
cost 0.15 ps on the pose path with the wires estimated.

Suggested change
----------------

To make the flow's sessions read like sign-off, the constraints must be
sourced again once the session's wires exist, and not carried as a written
SDC from the tree stage:

* Global route. Set ``SKIP_INCREMENTAL_REPAIR = 1`` for the top and move its
  repair into a ``POST_GLOBAL_ROUTE_TCL`` hook. The hook estimates from
  global routing, sets ``clock_tree_built``, sources ``$PFE_SDC_FILE``,
  estimates again for the port loads, and then runs ``repair_design_helper``
  and ``repair_timing_helper``, each followed by an incremental global route
  and detailed placement, as the stage does now. ORFS writes ``5_1_grt.sdc``
  after the hook, so the route and finish stages get the new pick.
* Routed timing. ``flow/scripts/eco_measure.tcl`` and
  ``flow/scripts/stage_timing.tcl`` read the SDC before the SPEF or the
  estimate, which is the order of the -12.7 ps check. They should read the
  parasitics first, source the SDC, and read the SPEF (or estimate) again.
* Corners. ``eco_measure`` already times one corner a session. The
  repair at global route can keep both corners, since the two-corner pick
  moved the worst path by 0.15 ps here.

None of this has been changed in ``flow/``.

Not checked
-----------

No flow stage and no sign-off run was started, and nothing was timed on
routed or extracted wires. The suggested hook has not been tried, so its
run time and its effect on the route are unknown. The pick of the tree stage
was not re-created in its own session, which ran before
``flow/pfe_top/port_skew.tcl`` and the repair. The session on ``4_cts.odb``
after both picks the same register. The ECO's earlier disagreements with
sign-off were not traced to this order of reading. Hold was compared only
as the worst figure per corner.
