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

Pin comparison
--------------

The range-noise revision is built in the base outlines, and its sign-off
configurations (``signoff/pfe_cluster_final.toml`` and
``signoff/pfe_top_final.toml``) hold it to the base layouts in their
``[frozen]`` checks. In the recorded run at 52ba46f both passed at both
levels, each with three items:

.. list-table::
   :header-rows: 1

   * - Item
     - Cluster
     - Top
   * - ``pins``
     - 0 changes
     - 0 changes
   * - ``pin_order``
     - 0 changes
     - 0 changes
   * - ``outline``
     - 0 changes
     - 0 changes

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
     - Base revision
     - Range-noise revision
   * - Cluster
     - 1.5%
     - 0.86% (6.03 mV)
     - 0.86% (6.03 mV)
   * - Top
     - 1.5%
     - 1.17% (8.17 mV), each cluster drawing 42.49 mW
     - 1.18% (8.25 mV), each cluster drawing 42.91 mW
   * - Both
     - 3%
     - 2.03%
     - 2.04%

The figures are those of the recorded ``make signoff`` run at 52ba46f.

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
In sustained scoring the engine draws 184.3 mW in the base revision and
186.8 mW in the range-noise revision, whose workload sets the range-noise
enable, its 16 factors and its margin.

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
     - 1,136 each (range-noise 1,245 to 1,246)
     - Top
   * - 3
     - ``pclk``
     - 86
     - Top, APB domain
   * - 4 + 4k to 7 + 4k
     - ``clk``
     - 1,498 each (range-noise 1,587 to 1,588)
     - Cluster k, passed straight through the top

The counts are those of the recorded run's layouts, where the scan shift
simulation found every chain. Every flip-flop except the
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

In the recorded ``make signoff`` run at 52ba46f, both revisions of the
cluster and the range-noise top sign off. The base top does not, so neither
does the engine as a whole.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Top, base revision
     - SIGNOFF FAIL on hold: -29.4 ps at FF on 132 endpoints and -11.5 ps
       at TT on 20, in the normalizer's prefix sums. Flat timing misses the
       same paths, and two pins of its clock tree read 224.1 ps at SS
       against the SDCs' 100 ps limit. Every other check passes. The ECO is
       being changed to repair timing only on routed wires.
   * - Release run
     - Not made. ``signoff --release`` compares its figures with the
       record, so it follows the committed record of the same layouts.

Build the hand-off again from the release run.

What was checked
~~~~~~~~~~~~~~~~

The recorded run wrote the hand-off of both revisions with ``make
handoff``, and the target passed at both levels of each. Its files were not
read back into a tool in this run. An earlier ``make handoff``, on the base
cluster and an older top, was checked as below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SPEF against sign-off's extraction
     - Equal at SS, TT and FF at both levels, apart from the date line
   * - Cluster ``func`` SDC read back on the cluster's layout at SS
     - Same reference register as sign-off, setup and hold as in sign-off
   * - Cluster ``shift`` SDC read back at SS
     - Setup within 3 ps and hold within 3 ps of sign-off's. Sign-off
       reads the clock gates without their ``when`` conditions and picks
       another reference register in this mode.
   * - Top ``func`` SDC read back on the top's layout at SS
     - Setup and hold as in sign-off
   * - Top Liberty views
     - One a corner, ``irq`` clock-to-output 824, 592 and 461 ps at SS, TT
       and FF at the smallest load

The top's ``shift`` SDC was not read back, and the TT and FF reference
registers were not compared. No view has been read into a chip-level tool,
and the GDS has not been checked by LVS or DRC in a chip context.
