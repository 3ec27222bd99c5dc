Tarboro-PFE plan
================

Tarboro-PFE is the particle-filter localization engine of a mobile-robot SoC,
built in ASAP7 for an 800 MHz core clock. It keeps 1,024 particles in four
identical clusters of 256. For every lidar packet it moves each particle by the
odometry plus noise, scores it by marching its 64 beams through a 256 x 256
occupancy window, weights and resamples the whole set at the top, and sends
the weighted mean pose. You drive it and check it through the ports, registers
and arithmetic given in the Tarboro-PFE interface, which this plan does not
repeat.

Levels and units
----------------

The design has two levels. The cluster partition is hardened once and placed
four times, so the clusters share one layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
   * - Cluster partition
     - ``pfe_cluster``
     - ``u_cluster0`` to ``u_cluster3``
     - 26,000 base, about 28,100 with the range-noise revision
     - 8 each
   * - Top
     - ``pfe_top``
     - one
     - 16,000 of its own logic
     - 2

With the clusters counted in, the engine is about 120,000 placed cells. The
SRAMs, clock gates and synchronizers are instantiated through wrappers
(``pfe_sram_256x64``, ``pfe_sram_256x128``, ``pfe_sram_64x28``,
``pfe_clock_gate`` and ``pfe_sync``), so that no other module names a cell of
the kit. The kit ships no usable simulation model for ``fakeram7_64x28``, and
the project keeps its own.

Cluster units
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``pfe_cluster_ctrl``
     - Decodes register writes and commands, runs the phases, holds the
       cluster registers and counters
   * - ``pfe_map_store``
     - Four map banks, their broadcast write port, and the read crossbar with
       a round-robin arbiter at each bank
   * - ``pfe_particle_store``
     - Two particle banks used in turn, and the choice of their ports between
       motion, beam setup and the exchange
   * - ``pfe_motion``
     - Init, motion and Shift, with the cluster's noise generator
       (``pfe_noise``)
   * - ``pfe_beam_setup``
     - Beam buffer, direction table, start state of each beam and its
       dispatch to a free marcher
   * - ``pfe_marcher``
     - Tile walker (``pfe_tile_walker``), prefetch queue and cell stepper,
       one per marcher
   * - ``pfe_scorer``
     - Range error, square, inverse-variance scale and clamp, one per
       marcher
   * - ``pfe_weight_collector``
     - Sums the scorers' costs by particle tag and sends the log-weights in
       slot order

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``pfe_apb_regs``
     - APB3 slave in ``pclk`` and its half of the handshake
   * - ``pfe_registers``
     - Register file in ``clk``, the core half of the handshake and the
       cluster register writes
   * - ``pfe_map_reader``
     - AXI4 read master and the broadcast of tile pairs to the clusters
   * - ``pfe_beam_in``
     - Beam stream slave, packet checks, odometry and beam broadcast
   * - ``pfe_sequencer``
     - Update phases, cluster commands and the interrupt
   * - ``pfe_normalizer``
     - Log-weight store, maximum, exponent table, prefix-sum store and the
       weighted pose sums
   * - ``pfe_resampler``
     - Systematic resampling walk and the copy commands
   * - ``pfe_exchange``
     - 64-bit crossbar between the clusters' exchange read and write ports
   * - ``pfe_pose_out``
     - Mean pose division, arctangent and the pose stream master
   * - ``pfe_reset``
     - Reset synchronizers and the registered reset tree

The APB side holds only the bus state and its half of the handshake. The
registers all live in the core domain, so a reset of one domain alone cannot
leave two copies of a setting that disagree.

Memories
~~~~~~~~

The engine contains 34 SRAMs, eight in each cluster and two in the top. The
sizes come from the fakeram abstracts and are estimates.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Size (um)
     - Count
     - Position
   * - Map banks 0 to 3
     - ``fakeram_256x64``
     - 16.72 x 42
     - 4 a cluster
     - South strip, second to fifth from the west
   * - Particle bank A
     - ``fakeram_256x64``
     - 16.72 x 42
     - 1 a cluster
     - South strip, west end
   * - Particle bank B
     - ``fakeram_256x64``
     - 16.72 x 42
     - 1 a cluster
     - Above bank A at the west edge
   * - Direction table
     - ``fakeram_256x64``
     - 16.72 x 42
     - 1 a cluster
     - South strip, east end
   * - Beam buffer
     - ``fakeram7_64x28``
     - 14.63 x 6
     - 1 a cluster
     - Above the direction table at the east end
   * - Log-weight store
     - ``fakeram_256x64``
     - 16.72 x 42
     - 1
     - Middle of the top's north band
   * - Prefix-sum store
     - ``fakeram_256x128``
     - 16.72 x 84
     - 1
     - Middle of the top's north band

Tile (tx, ty) of the window is kept in map bank {ty[0], tx[0]} at address
{ty[4:1], tx[4:1]}. The two tiles of a bus beat then go to different banks,
and each cluster writes both in the same cycle. The fakerams have no write
mask, so the top packs four 16-bit log-weights, or four 32-bit prefix sums,
before it writes a word.

Number of marchers
~~~~~~~~~~~~~~~~~~

``NUM_MARCHERS`` sets the number of marchers and scorers in each cluster, and
with it the requesters on the map crossbar. Four are planned. Any count from 3
to 6 is accepted, and the count is fixed after the first synthesis as the one
that brings the base cluster nearest 26,000 cells. The scoring time scales
inversely with the count, and the throughput budget below holds at each of
them. ``CAPS`` reports the count.

One update
----------

A packet of odometry and 64 beams starts an update once it has been received
complete, with ``tlast`` on its 66th word, and only while the particle set has
been initialized. The phases then run in this order.

1. Reception. ``pfe_beam_in`` sends the odometry words to the four clusters
   as register writes and the 64 beam words, bits 27:0, to their beam
   buffers.

2. Motion. Each cluster reads its active slots from the current particle
   bank, adds the odometry turned into each particle's heading (cosine and
   sine from the direction table) and three noise samples, and writes the
   result to the other bank, which then becomes current.

3. Scoring. The beam setup unit reads one particle at a time, forms each
   beam's direction index from heading and bearing, reads the direction
   table, and computes the start cell and the first crossing distances. Beams
   leave it as one stream that runs on across particles, each beam to the next
   free marcher and tagged with its particle. Each marcher steps until it hits
   an occupied cell, has entered 120 cells or leaves the window, and passes
   the end distance to its scorer. The scorers' costs are summed by tag, and
   each particle's log-weight is sent to the top in slot order.

4. Normalization. The top stores the 1,024 log-weights and finds their
   maximum. A second pass reads them back, turns each into a linear weight
   through a base-2 exponent table, and writes the prefix sums. On the same
   pass each particle is read over the exchange, and the weighted sums of x,
   y and the cosine and sine of the heading are formed. The cosine and sine
   come from a constant quarter-wave table in the normalizer with the
   direction table's bins.

5. Resampling. The walk compares evenly spaced sample points with the prefix
   sums in order and finds the source of each sample. The source cluster
   reads the particle from its current bank, and the exchange carries sample
   k to cluster k div n, which writes it to slot k mod n of its other bank.
   The clusters then swap their banks.

6. Pose. The top divides the weighted x and y sums by the total weight, forms
   the heading by a 16-step CORDIC arctangent, and offers the pose beat. The
   update ends, and ``irq`` can be raised, in the cycle after the beat is
   taken.

The number of active particles per cluster is a power of two (n = 1 to 256),
so the sample spacing is a shift and k div n a bit field. Slots from n up take
no part in any phase. Memories, crossbars and marchers are always full size,
so a short testbench run with a small n exercises the same logic as a full
one.

The walk feeds one destination at a time, so the copy takes at least N cycles
for N active particles, and about N + N/4 cycles when all the weight sits on
the last particle.

From the cycle after a command or a packet's first word is accepted until the
command or the update ends, register writes that would change a setting in
use are refused, so each phase sees the settings that were in force when the
command or the packet began. A packet of the wrong length, or one that
arrives before Init, is consumed, flagged and discarded without starting an
update, and writes are accepted again from the cycle after its ``tlast``. The
Tarboro-PFE interface gives the exact rules in its sections "Busy and the
order of accesses" and "Beam stream slave".

Commands outside an update
~~~~~~~~~~~~~~~~~~~~~~~~~~

Load map, Init and Shift run only while the engine is idle. A load reads the
8 KiB window in 32 bursts and writes each beat into all four clusters at once.
Init is a motion pass that ignores the particles it reads and writes a set
around the initial pose. You run it to get the first set after reset, or a new
one for relocalization. Before each Init the top writes each cluster a seed
of its own, derived from ``SEED``, so that the four clusters draw different
noise. Shift is a motion pass without rotation or noise that moves every
particle by whole cells. You run it after each move of the window so that the
particles stay where the map now is.

Step loop and tile fetch
------------------------

The cell stepper enters one cell a cycle and cannot be pipelined, because each
step depends on the compare of the two crossing distances from the step
before. Both candidate next states (a step in x and a step in y) are computed
in parallel and selected by the compare. The occupancy bit is read from the
current tile register through a 64-to-1 multiplexer. When the ray leaves the
tile, the stepper loads the head of its prefetch queue, and it stalls only
while that queue is empty. This loop is the cluster's critical path and must
close at 1.25 ns at the slow corner with scan flip-flops and OCV included.

A tile walker in each marcher runs the same traversal at tile granularity,
with the same tie rule, and requests tiles ahead of the stepper into a queue
of at least six tiles. Where the stepper adds ``step_x`` once a cell, the
walker adds 8 ``step_x`` once a tile, so its crossing distances equal the
stepper's at each tile boundary and it visits the same tiles that the
stepper will enter.

A tile request that meets no conflict reaches the prefetch queue in five
cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Where
   * - 1
     - Request register
     - Marcher
   * - 2
     - Arbiter and address register
     - Map bank
   * - 3
     - SRAM read
     - Map bank
   * - 4
     - Bank output register
     - Map bank
   * - 5
     - Return register, then the prefetch queue
     - Marcher

Requests for the same bank and address in the same cycle are merged into one
read. A request that loses arbitration is held and retried in the next cycle.
The order of grants changes only when a beam is scored, never its result.

Distance widths
~~~~~~~~~~~~~~~

The largest step of the direction table is 1/sin(0.703 degrees), 81.5 cells.
The stepper stops once it has entered 120 cells, so the crossing distances it
holds stay below 120 + 81.5 = 201.5 cells and fit unsigned 8.8. The walker
moves by whole tiles and holds a distance up to a full tile step ahead of the
march, 120 + 8 x 81.5 = 772 cells. Its distances are therefore unsigned 10.8,
and 8.8 would overflow on rays close to an axis.

Throughput
~~~~~~~~~~

A cluster must score a particle in at most 2,100 cycles with four marchers,
measured over 16 particles of full-length beams without bank conflicts, and
the figure scales to 2,100 x 4 / N cycles at N marchers. The 16 particles
carry 1,024 beams of 120 steps. Because beams are dispatched across particle
boundaries, the busiest of N marchers carries ceil(1,024 / N) of them.

.. list-table::
   :header-rows: 1

   * - N
     - Beams of the busiest marcher
     - Cycles for 16 particles
     - Cycles a beam
     - Beyond 120 steps
     - Margin a particle at 130 cycles a beam
   * - 3
     - 342
     - 44,800
     - 131.0
     - 11.0
     - 21.3
   * - 4
     - 256
     - 33,600
     - 131.3
     - 11.3
     - 20.0
   * - 5
     - 205
     - 26,880
     - 131.1
     - 11.1
     - 14.4
   * - 6
     - 171
     - 22,400
     - 131.0
     - 11.0
     - 10.6

About 11 cycles a beam remain beyond its steps at each accepted count, and
the plan budgets 10. The beam setup, the first tile fetch of each beam and the
change to the next particle must therefore overlap the previous march. With
that budget the busiest marcher stays under the limit by the last column's
cycles for each particle, and the range-noise revision's count writes must
fit in that margin. The testbench measures the figure at the
chosen count (``SCORE_CYCLES`` and the cluster counters give the cycles).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Logic
   * - ``clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - Everything but the APB bus side, and the only clock in the cluster
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB bus state and handshake, asynchronous to ``clk``

Uncertainty is 35 ps for setup and 8 ps for hold on both clocks. Timing is
signed off at SS (0.63 V, 100 C) with 5% OCV on cells and nets, and hold also
at FF. ``clk`` is also the LPDDR5 controller's clock, so tile reads from
memory stay in one domain. The APB handshake is the only crossing between the
domains. Its request and acknowledge, and the core's reset status, pass
through ``pfe_sync``. The access word that the request qualifies, and the
response that the acknowledge qualifies, are written with their handshake
signal and have no reset, so each stays as it is through a reset of either
domain until the next access.

In the shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz. The design has full scan. All flip-flops except the synchronizer
stages are replaced by an ASAP7 ``SDFH`` scan flip-flop. The QN output feeds
the next scan input, so the data inverts at each flip-flop of a chain, and a
shift test must expect each bit inverted once per flip-flop that it has
passed. Chains are stitched by placement and never mix clocks. The top has
four chains and each cluster four, in the order given in the Tarboro-PFE
interface, section "Scan". At both levels, each chain takes its ungated
registers first and then each clock gate's registers together, because the
tree builder clocks the ungated registers well after the gated ones, and a
hop the other way would need that difference in hold buffers. The scan ports are declared in the RTL at both
levels, with their outputs tied low until scan insertion, so the cluster's RTL
and its abstract always have the same ports.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells inserted by synthesis through
``pfe_clock_gate``, with SE driven by ``scan_en``. Each gate's enable includes
the synchronous reset, because otherwise a register whose enable is low would
keep its value through a reset. The synchronizer stages are the only
flip-flops with an asynchronous clear, because ASAP7 has no scan flip-flop
with one, and they stay out of the chains. The other flip-flops have a
synchronous reset or none.

The clock trees are built for the slow corner, the top's from
``BUFx12_ASAP7_75t_L`` and the cluster's from ``BUFx24_ASAP7_75t_L``, the
tree builder's own pick. The builder estimates the clock wires at 31.3 ohm
and 0.137 fF per um, as measured with its vias on a routed branch net of the
top, since M5's 19 ohm/um gave branch nets too long for their routed wires.
The SRAM clock pins are taken off the clock before the tree is built and
hung on a copy of the nearest register leaf's driver afterwards, so that an
SRAM is clocked with the flip-flops that read it. The tree is then held to
the clock-path transition limit below. At the top, the port registers' clock
arrivals are then brought within 30 ps of their mean in the tree's estimate,
because the port budgets count from that mean and the specification's limits
allow each port register 5% of the period from it. A group that arrives early
gets a chain of clock buffers of its own, and a late ungated register moves
to a nearby leaf that is nearer the mean.

Both SDCs limit the transition at every pin of the clock trees to 100 ps
(``set_max_transition -clock_path``), at every corner and in both modes.
The value comes from the period and the cells' tables:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Customary bound on a clock transition, 10% of the 1.25 ns period
     - 125 ps
   * - ``BUFx12_ASAP7_75t_R`` delay at SS into 23 fF, 40 ps and 160 ps at its input
     - 54.8 ps and 86.2 ps (0.26 ps per ps)
   * - ``SDFHx1_ASAP7_75t_R`` clock-to-QN at SS into 2.9 fF, 40 ps and 160 ps at CLK
     - 103.4 ps and 129.1 ps (0.21 ps per ps)
   * - Ratio of SS to TT output transition of ``BUFx12`` into 23 fF to 46 fF
     - 1.42 (L) to 1.53 (R)

At 100 ps, a leaf that reaches its registers at the limit and one that
reaches them at a sharp 40 ps differ by about 0.26 x 60 = 16 ps in their last
buffer and 0.21 x 60 = 13 ps in the registers' clock-to-output, 29 ps
together, which stays inside the 35 ps of setup uncertainty. The 125 ps bound
would allow 40 ps. On a net that its driver dominates, 100 ps at SS is about
65 ps at TT, next to sign-off's 60 ps bar for clock pins at TT.

The trees are built to the limit at SS with 20% in hand, because the
extracted leaf wires read slower than their estimate (detours and vias).
After the tree and its edits, ``flow/scripts/clock_repair.tcl`` estimates
the leaf nets on M2 and M3, where the router lays them, and the nets that
drive buffers at the measured 31.3 ohm and 0.137 fF per um. It holds the
inputs of tree cells to 80 ps. In the cluster it holds the clock pins of
registers and macros to 48 ps, 80% of sign-off's 60 ps bar at TT, because a
leaf's slew is mostly its wire's and reads about the same at SS and at TT.
The top's leaves keep the tree's 80 ps, since the tighter target moved its
port registers far from their mean. A net over that gets the largest clock buffer of its driver's Vt
(``BUFx24``). Next, the half of its loads that lies farther away moves onto a
copy of its driver on the same input net, or, where a clock gate drives that
input net, behind a buffer of its own among those loads, because a clock
gate's output must not take more load. This goes on round by round until no
net is over. In the top a copy is lifted onto its parent net only once. A
net whose far half holds an earlier copy, or that has a single load, gets a
buffer halfway out to those loads instead. The top's macro tree is one level
deep and ends its legs in single long wires, and repeated lifting moved such
a wire up one level each round until the root net of the range-noise top
read 194.4 ps. The cluster's repair ends under the target without this rule.

The estimate cannot see a leaf that the router takes round a crowded bin,
or a leaf driver left far from its loads, so the ECO stage on the routed
database reads the extracted clock pins again. Register, gate and macro
clock pins over 58 ps at TT (sign-off's bar is 60 ps) and tree-buffer inputs
over 98 ps at SS (the SDC's limit is 100 ps) have their nets split in two by
the places of their loads.
The far half gets a copy of the buffer driver on its input net, or the
buffer moves to its loads where all of them lie away from it, and the
changed nets are routed again. A copy stands at most 110 um from the driver
of that input net, on the way to its loads where they lie farther, because
its wire shares the input net's resistance from the driver out. At the
branch nets' 31.3 ohm and 0.137 fF per um,
110 um of wire into a ``BUFx24`` input has an Elmore delay of 34 ps, about
74 ps of transition of its own. At the top the same stage counts the port
registers that lie over 50 ps from their mean arrival at SS or FF and
balances them with ``flow/pfe_top/port_skew.tcl``. A pass that splits nets
repairs no setup or hold, because the split nets have no extracted wires
until they are routed. A pass that leaves a miss is followed by another on
its result, up to four, and the last splits nothing, so that timing is
repaired on extracted wires. ``scripts/clock_slew.sh`` reads the slew
at every pin of the clock network on the final layouts, the cluster alone
and the top flat over its four clusters, at SS, TT and FF in both modes, and
``make signoff`` fails where one is over the SDC's limit.

Resets
------

Each reset is synchronized to its own clock in ``pfe_reset``. The synchronized
core reset then passes through one register for the top logic and one for each
cluster, placed apart, and each cluster registers it again at its pin. The
four cluster paths have the same depth, so the clusters leave reset in the
same cycle. Inside the cluster ``rst_n`` is an ordinary synchronous input. In
``test_mode`` both synchronizers are bypassed and the pins act directly, so
that scan controls the resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Derivation
   * - ``rst_n``
     - 28 ``clk`` cycles
     - The APB side must see the core in reset before it ends, which takes
       three ``pclk`` periods (24 ``clk`` cycles), and the core's request
       synchronizer adds four cycles.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - The reset acts through its synchronizer within four ``pclk`` cycles
       and clears the APB bus state and the APB half of the handshake.

What a reset of one domain alone does is given in the Tarboro-PFE interface,
section "Clocks and resets". In short, a core reset returns every setting to
its reset value, marks the map and the particle set invalid, ends with
``pslverr`` every APB access that it has not yet answered, and ignores a
request still pending at its end until the request has been withdrawn. An APB
reset drops the access in progress and leaves the core running. Because
``rst_n`` is also the reset of the AXI4 read port, the SoC asserts it only
together with the reset of the interconnect port that it faces, so no beat of
an old burst can arrive after a core reset.

Boundary budgets
----------------

Each cluster input is registered next to its pin and each cluster output
comes straight from a flip-flop. A path between the top and a cluster is then
one cycle from register to register. The cluster keeps 40% of the period
(500 ps) on its side of the pin and the top has the other 60% (750 ps), which
the top spends on the wire between its registers in the north band and the
cluster's pins. In the cluster's constraints each input and output has an
external delay of 750 ps.

The top's ports are budgeted from the mean clock arrival at the port
registers, with minimum delays of 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
   * - AXI4 read master
     - 625 ps
     - 560 ps
   * - Beam stream and pose stream
     - 500 ps
     - 500 ps
   * - ``irq``
     -
     - 500 ps
   * - APB3
     - 4.0 ns
     - 4.0 ns

The inputs are driven by ``BUFx4_ASAP7_75t_R`` and the outputs drive 10 fF.

Cluster floorplan
-----------------

Utilization is the standard-cell area divided by the core area less the
macros and their keep-outs. The outline serves both revisions. It is sized
so that the range-noise revision places at about 54% and the base near 50%,
and the table below gives both as placed.

The macros have all their pins on the west edge on M4, so they are placed in
facing pairs (one of them mirrored) that share a pin channel of 7.5 um. Along
the south edge they run from west to east as particle bank A, map banks 0 to
3 and the direction table, three pairs of 2 x 16.72 + 7.5 = 40.9 um that
stand back to back from the core's west edge. The 17.3 um left at the east end
of the strip hold rows. Particle bank B stands on bank A at the west edge and
the beam buffer on the direction table at the east edge, each with its pins
toward the logic.

About 280 nets of two facing macros leave each pin channel, and they can
only use M3 and M5, since the macros block M4 and the band takes M6. A 6 um
channel offers about 290 tracks on those two layers, and the router ran out
of them at the pin edges. At 7.5 um it offers about 360. A 1 um M5 blockage
inside each pin edge keeps the router from reaching a pin from the macro's
side.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Core
     - 140.076 x 107.73 um, 15,090 um\ :sup:`2`
     - Die of 142.236 x 109.89 um less 1.08 um at each edge
   * - Macro strip
     - 124.7 x 44 um, 5,490 um\ :sup:`2`
     - Three pairs of 40.9 um and the 2 um row halo, rows in the 15.4 um
       east of it
   * - Bank B
     - about 19 x 42 um, 790 um\ :sup:`2`
     - Macro and halo above the strip
   * - Beam buffer
     - about 19 x 6 um, 120 um\ :sup:`2`
     - Macro and halo above the strip
   * - Rows
     - 8,656.8 um\ :sup:`2`
     - Measured at placement, against about 8,690 um\ :sup:`2` from the
       sizes above
   * - Base revision
     - 4,460.6 um\ :sup:`2` of cells, 51.5%
     - Measured at placement
   * - Range-noise revision
     - 4,718.4 um\ :sup:`2` of cells, 54.5%
     - Measured at placement of the second patch

The macro sizes in this table come from the fakeram abstracts, and the cell
areas and the rows from the placed cluster. Motion and the exchange ports are
placed at the west end beside the particle banks. The marchers and scorers
are placed directly north of the map banks, and the beam setup with the beam
buffer at the east end beside the direction table.

Pins
~~~~

All signal pins are on the north edge on M5, grouped by interface in the order
of the logic below them.

.. list-table::
   :header-rows: 1

   * - Section of the north edge
     - Pins
   * - West
     - ``xrd_``, ``xwr_``, ``lw_``
   * - Middle
     - ``map_``, ``cfg_``, ``ctl_``, ``stat_``, ``clk``, ``rst_n``, scan
   * - East
     - ``beam_``

The cluster has 444 pins besides power. At four M5 tracks (0.192 um) apiece
they take 85 um of the 131 um edge.

Routing layers
~~~~~~~~~~~~~~

The cluster routes its signals on M1 to M6, and its power pins are its M6
straps. The top needs a third of the M6 tracks over each cluster for its
east-west buses. The cluster therefore keeps a full-width M6 band, placed over
the macro strip, free of its own signal wires. The cluster's M6 straps run on
through the band at their normal pitch, because without them M5 alone would
carry the current past the SRAMs under the band and the drop would exceed the
cluster's share. A third of the 101 um height is 34 um of tracks, and with the
straps in it the band is made about 38 um tall.

Top floorplan
-------------

The four clusters are placed in a row along the south edge, all in R0, with
channels of at most 10 um between them. Four outlines of 131 um and three
channels of 10 um make 554 um, so the die is about 560 um wide. The north
band holds the top logic and both SRAMs. The prefix-sum store is 84 um tall
by its abstract, which makes the band about 95 um and the die about 560 x 200
um. The normalizer and the resampler are placed at the middle of the band so
that the exchange and broadcast wires to the four clusters are about equal in
length. The map reader and the APB registers are placed near their pins, the
beam input at the west end and the pose output at the east end. The band is
sparse, and its free area is filled with decap.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - AXI4 read master, APB3, ``clk``, ``pclk``, ``rst_n``, ``presetn``,
       ``irq``, scan
   * - West
     - Beam stream, within the north band's span
   * - East
     - Pose stream, within the north band's span

The top routes its signals on M1 to M7. M8 and M9 carry only power.

Power and cell budgets
----------------------

Static IR drop may reach 3% per rail in all. The drops of the two levels add,
so the budget is split as 1.5% inside the cluster and 1.5% in the top. The
drop analysis assumes the SRAM powers below. They are estimates, because the
fakerams are abstracts and not real memories.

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

The analysis draws each cluster's current at its M6 supply pins, about 60 mA
a rail per cluster, so the top's grid is densest over the clusters. Its M7
straps stand at a 2.7 um pitch and its M8 straps at 7.2 um, and the M9
straps at 21.6 um are the top's supply pins.

SLVT cells may make up at most 35% of the cells at each level.

Range-noise revision
--------------------

The final revision makes the beam noise depend on range. The four spare bits
of each beam word select one of 16 programmable inverse-variance factors in
each scorer. A reading shorter than the expected range by more than a
programmable margin is clamped, and such readings are counted per particle.
The count travels in the reserved byte of the particle word. Scoring writes it
into the current bank once the particle's 64 costs are summed, so it reaches
the top on the normalization pass that forms the pose sums, and the top
reports its sum and maximum over APB in the register offsets kept for the
revision. ``CAPS`` reads revision 1. An enable bit, clear at reset, leaves
every result and every cycle as in the base revision. The base cases that read
``CAPS`` (0x404 in the base, 0x414 in the final revision) or expect
``pslverr`` at offset 0x080 read the revision from ``CAPS`` and check
accordingly, as bench run ``registers`` and the top unit testbench do. Every
other base case runs unchanged on the final RTL. The Tarboro-PFE interface gives the
registers and the arithmetic in its section "Range-noise revision".

Each count is written back by a read and a write of the particle's word in
the current bank. The particle banks have one port and no write mask, and
only the beam setup reads the current bank during scoring, so the beam setup
waits for the three cycles of each count write. It waits only when it would
have read in those cycles, so each particle's count write delays the beam
stream by at most three cycles. That fits the margin of the throughput table
at every accepted count, the smallest being that at six marchers. With the
enable set, the cluster unit bench's case ``throughput`` at 6923f22 measured
1,962.2 cycles a particle at four marchers against 2,100, 0.1 cycles more than
with the enable clear (run record "Testbench runs for review rows S4 and S8 to
S11").

The factors stay in the top's register block, which sends them to the clusters
on the beam port, two in every cycle that carries no beam word. A scorer takes
its beam's factor from these pairs while it squares the error, so a cluster
keeps no copy of the table. The cluster adds a 64 x 4 register ring for the
spare bits beside the beam buffer, a queue of two selects for each marcher,
the margin compare and the short flag in each scorer, the counts in the weight
collector and the count write in the particle store. Most of the added cell
area is in the 359 added flip-flops, and the floorplan table and section
"Sizes from the first synthesis" give the placed cluster. The top gains a
small register block. The revision adds no port, no pin and no SRAM, and both
levels keep the base outlines and pin positions. In the base revision the
spare bits are unread and the reserved byte is written as zero.

The base RTL and scripts stay as frozen. The revision is a patch in ``eco/``
that make applies to a copy of the frozen base (``make final-rtl`` writes
``build/rtl_final``), which the same scripts then build into the same
outlines. Its sign-off configuration uses the same limits
and a frozen table that holds the pins, their order and the outline to the
base layout at each level, and that check is the pin comparison of the
hand-off.

Sizes from the first synthesis
------------------------------

Apart from the floorplan table, which gives the placed cluster, the cell
counts and the outlines above were first estimates, and the first synthesis
replaced them. Where they differ, the
figures below are the plan.

.. list-table::
   :header-rows: 1

   * - Size
     - First estimate
     - From synthesis and floorplan
   * - Cluster cells, base revision
     - 26,000
     - 28,600 at four marchers (23,400 at three)
   * - Cluster cells, range-noise revision
     - 28,100
     - 31,433 placed, 6,351 of them flip-flops (second patch)
   * - Top cells of its own
     - 16,000
     - 17,900
   * - Cluster die
     - about 131 x 101 um core
     - 142.236 x 109.89 um (1.29 : 1)
   * - Cluster M6 band
     - about 38 um
     - 43.5 um (584 free tracks, 573 needed)
   * - Top die
     - about 560 x 200 um
     - 601.344 x 205.20 um, channels 6.372 um

Four marchers were kept: the cluster at three marchers lies 2,577 cells under
the first estimate and at four 2,567 over it, so four are marginally nearer,
and they keep the throughput figure further from its limit. The cluster is
larger than estimated because each marcher, with its tile walker and its
six-tile prefetch queue, takes about 3,300 cells rather than the 2,500 that
the estimate allowed. The top is larger because the normalizer keeps a
collection buffer for each cluster's log-weights and because the pose
output's divider and CORDIC take about 3,000 cells. Both levels stay well
under the specification's ceilings (52,000 and 32,000 cells). The outline,
which follows the cluster's cell area, joins the limits at RTL freeze.

RTL freeze
----------

The base revision's RTL is frozen at commit cae5a94, the last change to
``rtl/``, and its testbench at 1780d07. The first full pass through scan,
clock trees, routing and the ECO stage called for no RTL change. From here
on, a change to ``rtl/`` needs a reason from a report, a review or a failing
test, named in its commit and in ``runs/``. Coverage at the freeze is 99.6%
of lines and 99.0% of branches in the cluster and 99.1% and 97.8% in the top,
and ``make function`` checks it in CI. The range-noise revision is built as a
patch on this frozen base, as described above.

One change followed the freeze, at 811c8f4. The top's gate-level run in
sign-off stopped at its first clock edge on a marcher assertion, because the
clusters, simulated as RTL, saw ``rst_n`` high before any reset had reached
them. The assertions of the marcher, map store, scorer, tile walker and
exchange now wait for a first reset. They are left out of synthesis, so the
netlists are unchanged. The map store's block was rearranged twice more
(13846b8, ddd2bfa) so that sign-off's design check and Verilator both
accept it.

One weakness of the frozen RTL is known and listed. The scorer's sequential
shift-and-add takes about 31 cycles a beam, which limits scenes in which most
beams hit a wall within a few cells. It changes no result that the
specification defines.
