The project's own checks on bad inputs
======================================

Each of the project's check scripts was run once on a deliberately bad input
and seen to fail, as below. The bad inputs were scratch copies under
``build/`` and are not kept. A missing input fails every script.

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - What it printed
   * - ``scripts/vt_share.py``
     - a netlist with two SLVT cells in three
     - ``SLVT share 66.7% against at most 35.0%``, FAIL, exit 1; a missing
       file gives ``does not exist``, exit 1
   * - ``scripts/utilization.tcl``
     - the placed base cluster judged as the final revision
       (``VARIANT=final``)
     - ``48.4% against 52.0 to 56.0% for final``, FAIL, exit 1
   * - ``scripts/m6_band.tcl``
     - the synthesized database, which has no band; and a placed copy with
       one added M6 wire in the band
     - ``FAIL, the design has no M6 blockage``; ``655 free tracks are fewer
       than 656``, FAIL, exit 1
   * - ``scripts/floorplan_check.tcl``
     - a copy with map bank 1 in R0 and ``clk`` moved to the south edge
     - ``FAIL orientation ... R0, planned MY`` and ``FAIL pins: 1 off the
       north edge or off M5``, 2 failed, exit 1
   * - ``scripts/supply_check.tcl``
     - the cluster placed before ``global_connect`` was added after detailed
       placement
     - ``supply: FAIL connected: 3428 supply pins unconnected
       (place3963/VDD, place3963/VSS, ...)``, exit 1
   * - ``scripts/channel_width.tcl``
     - a top copy with one channel widened to 13.128 um; a missing database
     - FAIL, exit 1, in both cases
   * - ``scripts/top_floorplan_check.tcl``
     - a top copy with one cluster mirrored and a beam pin on the north edge
     - FAIL, exit 1
   * - ``scripts/macro_check.tcl``
     - copies of the placed cluster with map bank 1 moved onto bank 0,
       particle bank A moved to x = 0, the direction table moved up 10 nm,
       and the beam buffer moved 4 um west
     - ``FAIL overlap: 1 overlapping pairs``, ``FAIL core: 1 macros beyond
       the core``, ``FAIL tracks: ... u_direction_table.u_ram R0 (139
       pins)``, ``FAIL keepout: ... 1 entered``, each with exit 1
   * - ``scripts/supply_check.tcl``
     - copies with one cell's VDD pin disconnected, a VDD pin put on VSS, and
       a floating M5 shape on VDD
     - ``FAIL connected: 1 supply pins unconnected (_27057_/VDD)``,
       ``FAIL kind: ... (_26997_/VDD on VSS)``, ``FAIL grid: check_power_grid
       on VDD`` after PSM-0038, each with exit 1
   * - ``scripts/scan_chain_check.tcl``
     - a copy of the stitched cluster with the scan input of one flip-flop
       of chain 2 moved to ``scan_en``
     - ``FAIL chain 2: 755 flip-flops from scan_en``, ``FAIL cover: 5992
       scan flip-flops, 743 on no chain``, exit 1
   * - ``tests/scan/run.sh``
     - ``--tie-si``: a copy of the stitched cluster netlist with the SI pin
       of the 100th scan flip-flop tied to 0; a made-up cell in the netlist
     - ``chain lengths sum to 4494, not 5992``, ``scan: FAIL``, exit 1; and
       ``no model for FOOx1_ASAP7_75t_R``, FAIL
   * - ``scripts/flat_timing.tcl`` and ``flat_timing.sh``
     - development netlists: a cluster netlist with one cell renamed, a top
       SPEF without the boundary net ``cfg_addr[4]``, a missing SPEF, a 5 s
       time-out
     - ``FAIL pfe_top does not link``; ``FAIL 0 wired drivers without
       parasitics and 1 partly annotated``; ``FAIL <run> gave no summary``
       (exit codes 1 and 124); each with exit 1
   * - ``scripts/top_floorplan_check.tcl``, signal layers of a routed top
     - a copy of the check with the highest signal layer set to M5, on the
       routed top
     - ``FAIL signal_layers: 1086 signal nets above M7`` (the label keeps
       the real layer), exit 1
   * - ``scripts/clock_slew.tcl``
     - ``tests/cases/clock_slew``: a buffer driving two registers through
       1 kohm and 60 fF (``over.spef``); the same SDC without
       ``clock_path_transition``; a SPEF without the clock net; a missing
       SPEF
     - ``FAIL slew_case corner slow mode func worst 499.7 ps at r0/CLK
       (DFFHQNx1_ASAP7_75t_R), 3 of 4 pins over 100.0 ps``; ``FAIL ... sets
       no clock_path_transition``; ``FAIL 1 of 1 clock drivers have no
       parasitics``; ``FAIL input ... is missing``; each with exit 1. The
       light case (``within.spef``) passes at 26.8 ps
   * - ``flow/pfe_top/refresh_cluster.tcl``, supply guard
     - a copy without the global connection after the DEF pass, on the
       routed top
     - ``[ERROR FLW-0965] refresh cluster: 369302 supply pins on no net``,
       the count that sign-off's grid check gave on the first refresh

The manufacturing-grid rule of ``scripts/macro_check.tcl`` cannot fail at
ASAP7's 1 nm grid with macros placed by the flow. It was seen to fail only
with the grid set to 5 nm in a scratch run (8 macros off it), so that rule
has not failed on a realistic input.
