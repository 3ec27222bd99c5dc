Cluster placement with the registered reset
===========================================

The cluster was run again from synthesis after the reset became a register
at its pin, flat and in the base outline, on eight cores::

   taskset -c 0-7 make -f flow/Makefile.flow redo-synth NUM_CORES=8
   taskset -c 0-7 make -f flow/Makefile.flow place NUM_CORES=8
   make -f flow/Makefile.flow -k check
   make -f flow/Makefile.flow early
   make -f flow/Makefile.flow paths PATHS_MODE=func
   make -f flow/Makefile.flow timing

Setup and hold are read in the functional mode at the slow corner (SS, scan
flip-flops in, 5% OCV, 35 ps setup and 8 ps hold uncertainty), with an ideal
clock and placement parasitics. Hold is also read at the fast corner.

Reset path
----------

In the previous placement the worst functional path started at the
``rst_n`` port, whose 750 ps input budget left 53 ps for the fanout to the
marchers::

   53.4      6  rst_n (pfe_cluster)    g_marcher[1].u_marcher.probe_limit$_DFF_P_/D

With the reset registered at the pin these paths start at a flip-flop, and
the worst path is now inside the beam setup, 18 levels deep::

   124.4     18  u_beam_setup.particle_read_slot[0]$_SDFF_PP0_/QN   u_beam_setup.running$_DFFE_PP_/D
   165.8     20  u_motion.operand_part[2]$_DFF_P_/QN                u_motion.product_low_nibble[19]$_DFF_P_/D
   166.1     19  u_weight_collector.taken_tag[0]$_DFF_P_/QN         u_weight_collector.sum[58]$_SDFF_PP0_/D

The slack is far above the -62 ps at which the paths would go back to their
modules' owners. The marchers' step loop does not appear among the 30 worst
endpoints.

Open supply pins
----------------

The new supply check found 3,428 open supply pins on the previous
placement::

   supply: FAIL connected: 3428 supply pins unconnected (place3963/VDD, place3963/VSS, ...)

They belong to the 1,714 buffers that timing-driven placement and
``repair_design`` add after the power grid is built. The stock flow connects
them only in its final report. ``flow/scripts/supply_connect.tcl`` now runs
``global_connect`` after detailed placement (and after global routing), and
the check reads 0 open pins on all 59,216 supply pins.

Results
-------

The third column is the clean CI run of the same cluster RTL with the
settings and constraints as committed, which time both corners from the
floorplan on and leave the test controls' setup out of the flow mode.

==========================================  ============  ============  ============
Figure                                      Previous      This run      CI run
==========================================  ============  ============  ============
Standard cells (taps left out)              28,370        28,345        28,222
Flip-flops (all SDFHx1)                     5,971         5,992         5,992
Clock gates (ICGx1)                         149           149           149
Buffers and inverters                       4,396         4,570         4,447
Cell area, taps left out (um2)              4,443.3       4,434.1       4,421.0
Utilization of the rows                     50.8%         50.7%         50.6%
Setup WNS, func, slow (ps)                  +53.4         +124.4        +97.4
Setup TNS, func, slow (ps)                  0             0             0
Hold WNS, func, slow, ideal clock (ps)      +18.4         +18.2         +18.4
Hold WNS, func, fast, ideal clock (ps)      not read      -4.7          not read
SLVT share                                  0%            0%            0%
Open supply pins                            3,428         0             0
Early sign-off                              PARTIAL       PARTIAL       PARTIAL
==========================================  ============  ============  ============

Every check of ``make check`` passes on this run and on the CI run:
utilization, SLVT share, the M6 band (584 free tracks against 573 needed),
floorplan and scan, macros and supplies. The early sign-off passes lock,
placement (taps), exceptions, constrained and sdc, with 25,622 timed
endpoints, and fails nothing.

In the flow's own mode, where ``scan_en`` is left free, the worst path was
``scan_en`` into a clock gate's ``SE`` at +31.0 ps. That check binds in
neither sign-off mode, and it became a setup false path of the flow mode
once the tree was built (see the clock tree record).

What was not checked
--------------------

Hold at placement is read with an ideal clock, and the fast corner's -4.7 ps
(the direction table's ``wd_in`` inputs against the SRAM's 50 ps hold time)
is left to the repair after the tree. The scan chains are still not
stitched, so the flip-flops' scan inputs take their own outputs. The CI run
took 14 minutes on four cores from an empty build folder, of which global
placement took about 4.
