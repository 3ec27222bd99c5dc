Whole sign-off runs
===================

Cluster, base revision
----------------------

The cluster's final layout (route of 16277c3, finish of c15b106, see
``runs/cluster_route.rst``) went through a whole run on eight cores, with
its figures recorded in ``runs/signoff.csv``::

   taskset -c 0-7 signoff run signoff/pfe_cluster.toml -D variant=base -j 8 --record \
     --out build/signoff/pfe_cluster-base

It took about half an hour and ended::

   SIGNOFF FAIL pfe_cluster-base (not signed off): 24 passed; failed: structure, routing, lvs, clocks

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and next step
   * - structure
     - FAIL: five unread inputs not listed, ``beam_data[31:28]`` and
       ``test_mode``
     - The spare beam bits are read only in the final revision, and the
       cluster has nothing for ``test_mode`` to switch. Both are listed
       under ``[[allow]]`` with their reasons, and ``--only structure``
       then passed (7 of 7 items).
   * - routing
     - FAIL: 14 router markers on M4, 10 shorts and 4 spacing
     - Read-data wires at the pin edges of map banks 1 to 3 and particle
       bank 0 leave the pin inward and climb on M5 over the SRAM. The next
       floorplan gives the pin channels more tracks.
   * - lvs
     - FAIL: 2 shorts, VSS to ``g_bank[3].read_data[56]`` and VDD to three
       read-data nets of banks 1 and 3
     - The same wires reach the SRAMs' M4 supply straps beside the pins.
   * - clocks
     - FAIL: clock-pin slew 85.1 ps at TT against 60 ps, on 4 of 5,992
       pins
     - One leaf net, ``clknet_3_7__leaf__26709_``, spans 100 um (x = 24 to
       125 um) with ten loads. The next clock tree limits the sinks'
       spread within a cluster.
   * - every other check
     - PASS, among them slack, equiv, gatesim, mutants, coverage, power,
       ir, drc and macros
     -

Figures of that run, each from ``build/signoff/pfe_cluster-base/report.json``:

=============================== =============
Figure                          Value
=============================== =============
Setup slack, func, SS           +88.4 ps
Hold slack, func, FF            +0.76 ps
Hold slack, func, SS            +26.1 ps
Setup slack, shift, SS          +3,718 ps
Clock skew                      45 ps
Clock latency, SS               268 ps
Clock-pin slew, worst at TT     85.1 ps
Static IR drop                  1.10% (7.67 mV)
Power, sustained scoring        42.6 mW, of which SRAMs 36.6 mW
Cells, placed                   31,813
Standard-cell area              5,043.5 um2
Router markers                  14
DRC violations, judged rules    0 (14,084 markers in 14 rules that stock blocks break too)
Coverage, lines and branches    99.6% and 99.0%
Mutants killed                  90%
=============================== =============

The ECO stage's own reading of the routed database (+88.4 ps setup, +0.8 ps
hold at FF) equals sign-off's, which confirms that reading the extracted
wires once a corner in a fresh session serves. The slack and the power rest
on the fakeram abstracts and their typical views, so they are estimates.
