Tarboro-PFE integration notes
=============================

Tarboro-PFE is delivered to the SoC as one hard block, ``pfe_top``, in ASAP7
for an 800 MHz core clock. The block contains four copies of the hardened
cluster partition ``pfe_cluster`` (``u_cluster0`` to ``u_cluster3``) in a row
along its south edge, and its own logic and two SRAMs in a band above them.
You place and connect ``pfe_top``. The cluster's views come with it, because
the top's GDS, netlist and timing views refer to the cluster, and you need
them for a full netlist or for flat timing. Both revisions, the base and the
range-noise revision, keep the same outlines and pins, so these notes apply to
both. The range-noise revision's sign-off runs compare its pins, their order
and its outline with the base layout at each level (see "Pin comparison").

Hand-off files
--------------

``make signoff`` writes the hand-off of both revisions at its end, from the
layouts that it has just built and judged. ``make handoff`` builds the views
of the base revision from the layouts in the build folder, and ``make handoff
VARIANT=final`` those of the range-noise revision. Each level gets a folder
``build/handoff/<level>-<variant>`` that contains the files below and a
``SHA256SUMS`` list of them.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Built from
   * - ``<level>.gds``
     - Routed layout with the standard cells' layouts merged in. The top's
       GDS contains the cluster's layout. The SRAMs are referenced by name
       only, because the kit's fakerams have no layout.
     - The flow's ``6_final.gds``
   * - ``<level>.v``
     - Final netlist, without taps, fill and other physical-only cells. The
       top's netlist instantiates ``pfe_cluster``, which the cluster's
       netlist defines.
     - The flow's ``6_final.v``
   * - ``<level>.spef``
     - Parasitics extracted from the routed layout. ASAP7 has one set of
       extraction rules, so this one file serves the slow, typical and fast
       corners.
     - The flow's ``6_final.spef``
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - Constraints of each mode, in ps and fF
     - The level's own constraints, read and written out by OpenROAD
   * - ``<level>.lef``
     - Abstract with the outline, the pins and an obstruction on every layer
       that the level uses
     - The cluster's from ``make views``, the top's written by ``make
       handoff``
   * - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - Timing models of the functional mode at SS (0.63 V, 100 C), TT
       (0.70 V, 25 C) and FF (0.77 V, 0 C)
     - As the LEF

The kit's own files are not part of the hand-off. You read them from the
ASAP7 platform of OpenROAD-flow-scripts.

.. list-table::
   :header-rows: 1

   * - View
     - Kit files
   * - Technology LEF
     - ``asap7_tech_1x_201209.lef``
   * - Cell LEF
     - ``asap7sc7p5t_28_R_1x_220121a.lef``, ``asap7sc7p5t_28_L_1x_220121a.lef``
   * - Cell Liberty (NLDM)
     - ``asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT}_{SS,TT,FF}_nldm_*.lib``
   * - Cell GDS
     - ``asap7sc7p5t_28_R_220121a.gds``, ``asap7sc7p5t_28_L_220121a.gds``
   * - SRAM abstracts (LEF and Liberty)
     - ``fakeram_256x64``, ``fakeram_256x128``, ``fakeram7_64x28``

Both levels use RVT and LVT cells only. The kit ships no simulation model for
``fakeram7_64x28``, and the project's own is in ``macros/``.

How the target builds them
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` reads each level's routed results in
``build/flow/<level>/results/asap7/<level>/<variant>/``. It stops with a
message that names the first of ``6_final.odb``, ``6_final.gds``,
``6_final.v`` and ``6_final.spef`` that is missing, and it prints each step as
it goes. The cluster's LEF and Liberty are the views that ``make signoff``
writes beside the cluster's results for the top's own build, and they are
written again if the cluster's layout is newer.

The top's Liberty views are written one OpenROAD session per corner, with
that corner's cell libraries, the SRAM views and the cluster's hand-off
Liberty of the same corner loaded. Several corners in one session would give
every view the slow corner's clock-to-output. The constraints are read
without input drivers, because ``write_timing_model`` would count the clock
port's driver into every arc. The top's LEF is written in the slow session.
Each SDC takes one session more. ``HANDOFF_THREADS`` sets each session's
threads (4 by default), and the logs go to ``build/handoff/logs``.

Constraints
~~~~~~~~~~~

Each level's own SDC chooses its mode from the Tcl or environment variable
``SIGNOFF_MODE`` and falls back to ``func`` without a warning when the
variable is unset. It also sources the sign-off tool's helper to count the
port budgets from the mean clock arrival at the port registers. Rather than
hand you that file with its variable and its helper, ``make handoff`` writes
one SDC for each mode. Each is read as sign-off reads it, with the extracted
wires in, the clock tree built and the slow corner's libraries loaded, and
written with every value resolved. The clocks are propagated, and each port
budget names its reference register (``-reference_pin``). The files are in the
kit's units (ps and fF) and say so in a ``set_units`` line, which OpenSTA
checks against the libraries.

Note that the reference register is the one picked at the slow corner.
Sign-off picks one at each corner, and on the base top it picks other
registers for the ``clk`` ports at TT and FF. Your hold figures at the ports at those corners can
therefore differ from sign-off's by the difference between the two registers'
clock arrivals.

Outline, pins and layers
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Top die
     - 601.344 x 205.2 um
   * - Clusters
     - Four of 142.236 x 109.89 um in R0 on the south edge, 6.372 um apart
   * - North band
     - Top logic, log-weight store (``fakeram_256x64``) and prefix-sum store
       (``fakeram_256x128``)
   * - Signal layers
     - M1 to M7
   * - Supply layers
     - M8 and M9, with the supply pins on M9

The LEF blocks M1 to M9 over the whole outline, so you route nothing across
the block. It gives every pin's exact shape.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Count
   * - North
     - M5
     - AXI4 read master (180), APB3 (81), ``clk``, ``pclk``, ``rst_n``,
       ``presetn``, ``irq``, ``scan_en``, ``test_mode``, ``scan_in[19:0]``,
       ``scan_out[19:0]``
     - 308
   * - West
     - M4
     - Beam stream slave, within the north band's span
     - 35
   * - East
     - M4
     - Pose stream master, within the north band's span
     - 67
   * - Whole die
     - M9
     - ``VDD`` and ``VSS``, 29 straps each
     - 2

Ports, registers and protocols are given in the Tarboro-PFE interface.

Power
-----

``VDD`` and ``VSS`` are the top's M9 straps. They are 1.6 um wide and run
south to north from the die's south edge to 203.05 um, alternating between
the nets, with each net at a 21.6 um pitch. Join every strap of both nets
along its length from your grid above it, through V9 from the Pad layer.
The drop figures below were measured with each strap held at the supply over
its whole length, so a strap that is joined only at one end adds drop that
the budget does not cover. If you
build the V9 arrays with pdngen, check their cut spacing against the DRC
deck, because its default cut pitch broke the via spacing at V6 and V8 in
this design.

Static IR drop may reach 3% per rail for the engine, from its M9 pins down
to the cells. The drops of the two levels add, so the budget is split as
1.5% inside the cluster and 1.5% in the top. Inside the block, the top's M7
straps join each cluster's M6 supply pins, and the clusters draw about 60 mA
a rail each.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured in the recorded sign-off runs
   * - Cluster
     - 1.5%
     - 0.86% (6.03 mV on VDD)
   * - Top
     - 1.5%
     - 1.17% on VDD (8.18 mV) and 0.95% on VSS, each cluster drawing 42.55 mW
   * - Both
     - 3%
     - 2.03%

The drop analysis assumes the SRAM powers below.

.. list-table::
   :header-rows: 1

   * - Macro
     - Assumed power
     - In each cluster
     - In the top
   * - ``fakeram_256x64``
     - 2.5 mW
     - 7
     - 1
   * - ``fakeram_256x128``
     - 4 mW
     - 0
     - 1
   * - ``fakeram7_64x28``
     - 0.8 mW
     - 1
     - 0

A cluster's SRAMs are therefore taken to draw 18.3 mW and the top's 6.5 mW.
The engine as a whole drew 184.5 mW in sustained scoring in the top's last
recorded sign-off run.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Domain
   * - ``clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - Everything but the APB bus side, including all four clusters
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB bus state and handshake, asynchronous to ``clk``

Uncertainty is 35 ps for setup and 8 ps for hold on both clocks. Timing is
signed off at SS with 5% OCV on cells and nets, and hold also at FF. The
SRAM cells are derated by 10%, since their views are typical only. ``clk``
is also meant to be the LPDDR5 controller's clock, so that tile reads from
memory stay in one domain. The APB handshake is the only crossing inside the
block.

.. list-table::
   :header-rows: 1

   * - Reset
     - Active
     - Minimum length
     - Note
   * - ``rst_n``
     - low
     - 28 ``clk`` cycles
     - Assert it only together with the reset of the AXI4 interconnect port
       that the engine faces.
   * - ``presetn``
     - low
     - 4 ``pclk`` cycles
     - Resets the APB side only. The core keeps running.

Either reset may be asserted at any time and need not be synchronous to its
clock. It acts within four cycles of its clock and is released within six.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 800 MHz, ``pclk`` 100 MHz
   * - ``shift``
     - 1
     - 1
     - Both 100 MHz

In ``test_mode`` the reset synchronizers are bypassed, so the tester drives
``rst_n`` and ``presetn`` directly. The Liberty views are of the functional
mode, where ``scan_en`` and ``test_mode`` are held at 0 and have no arcs.
Time the shift mode on the netlist with its SPEF and the shift SDC.

Scan
~~~~

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and no chain mixes
clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - Where
   * - 0 to 2
     - ``clk``
     - 1,136 each
     - Top
   * - 3
     - ``pclk``
     - 86
     - Top, APB domain
   * - 4 + 4k to 7 + 4k
     - ``clk``
     - 1,498 each
     - Cluster k, passed straight through the top

The counts are those of the base layouts. Every flip-flop except the
synchronizer stages is an ASAP7 ``SDFH`` scan flip-flop whose QN output
feeds the next scan input. The data therefore inverts at each flip-flop of a
chain, and your shift test must expect each bit inverted once per flip-flop
that it has passed.

Port budgets
------------

The top's port budgets count from the mean clock arrival at the port
registers. Each delay below is the time that your side of the port may take,
and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - AXI4 read master (``m_axi_*``)
     - ``clk``
     - 625 ps
     - 560 ps
   * - Beam stream (``s_axis_beam_*``) and pose stream (``m_axis_pose_*``)
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``irq``
     - ``clk``
     -
     - 500 ps
   * - APB3 (``s_apb_*``)
     - ``pclk``
     - 4.0 ns
     - 4.0 ns
   * - ``scan_in``, ``scan_out`` of chain 3
     - ``pclk``
     - a fifth of the ``clk`` period
     - a fifth of the ``clk`` period
   * - Other ``scan_in``, ``scan_out``
     - ``clk``
     - a fifth of the ``clk`` period
     - a fifth of the ``clk`` period

A fifth of the ``clk`` period is 250 ps in ``func`` and 2 ns in ``shift``.
Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF. ``scan_en`` and ``test_mode`` are held constant in both modes and
are not timed. ``rst_n`` and ``presetn`` are bounded by one period of the
clock that they reset, with no hold check. The specification's limits keep
each port register within 5% of the period (62.5 ps for ``clk``) of the mean
arrival that the budgets count from.

Inside the top, each cluster pin has 750 ps outside the cluster (60% of the
period), and the cluster keeps the other 500 ps. That matters to you only if
you time a cluster on its own.

Estimates
---------

Every figure that rests on the fakeram abstracts is an estimate. That
includes the SRAM sizes, every slack of both levels, the Liberty views of
both levels (whose SRAM arcs come from one typical view at every corner),
the power and the IR drop. The GDS holds no SRAM layout. Real memories must
take the place of ``fakeram_256x64``, ``fakeram_256x128`` and
``fakeram7_64x28`` with the same size and pins, and the block must then be
timed, extracted and checked again.

What is open
------------

The cluster partition is signed off in both revisions. The top is not, and
neither is the engine as a whole.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Top, base revision
     - The last recorded sign-off run (third top) passes 27 checks and leaves
       two open. Clocks fail on port-register skew (73.9 ps against 62.5 ps
       on 9 of 351 registers) and on clock-pin slew (72.7 ps against 60 ps
       at TT on 6 pins), and electrical fails on signal slew over 0.32 ns on
       17 pins. Flat timing of that top with the cluster misses hold at FF
       by 5.5 ps inside the clusters. A fourth top carries the fixes and is
       in its ECO stage. It still needs its sign-off run, flat timing and
       the scan shift simulation.
   * - Top, range-noise revision
     - At detailed route. It needs its finish stage and sign-off run, which
       is the top's pin comparison with the base. Until then ``make handoff
       VARIANT=final`` stops at the top.
   * - Range-noise scoring
     - Scoring with the revision's enable set is not measured.

Build the hand-off again from each top once it is signed off.

What was checked
~~~~~~~~~~~~~~~~

``make handoff`` was run on the signed-off base cluster and on the routed
base top of the working build, which is the third top and older than the
fourth. The sessions ran on one thread, and the target wrote every file of
both levels in about five minutes. The checks below were made on its output.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SPEF against sign-off's extraction
     - Equal at SS, TT and FF at both levels, apart from the date line
   * - Cluster ``func`` SDC read back on the cluster's layout at SS
     - Same reference register as sign-off, setup +101.8 ps and hold
       +25.5 ps as in sign-off
   * - Cluster ``shift`` SDC read back at SS
     - Setup +3,694.2 ps and hold +28.0 ps against sign-off's +3,697.0 ps
       and +25.5 ps. Sign-off reads the clock gates without their ``when``
       conditions and picks another reference register in this mode.
   * - Top ``func`` SDC read back on the top's layout at SS
     - Setup +15.1 ps and hold +31.4 ps as in sign-off
   * - Top Liberty views
     - One a corner, ``irq`` clock-to-output 824, 592 and 461 ps at SS, TT
       and FF at the smallest load
   * - ``make handoff VARIANT=final``
     - Wrote the final cluster's folder and stopped at the top's missing
       ``6_final.odb`` with an error

The top's ``shift`` SDC was not read back, and the TT and FF reference
registers were not compared. No view has been read into a chip-level tool,
and the GDS has not been checked by LVS or DRC in a chip context.
