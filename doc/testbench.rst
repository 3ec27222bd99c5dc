Tarboro-PFE testbench
=====================

The testbench ``pfe_tb`` (``tb/pfe_tb.sv``) drives ``pfe_top`` through its
ports alone, as the SoC does. It contains an APB3 master on ``pclk``, an AXI4
read slave that holds the occupancy window, a beam stream master, a pose
stream slave and monitors on every port. It was written from the
specification (*Tarboro-PFE interface*) without reference to the RTL, so a
mismatch points at one of the two and never at a shared assumption.

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` or with
``BENCH FAIL`` and the reason, the simulated time and the step that was in
progress. Progress lines are printed as the run goes, one for each step and
for each comment of a test case.

Test cases
----------

The reference model writes each test case to ``tests/cases/NAME`` as a window
(``map.hex``, one AXI4 beat a line) and a list of operations (``ops.txt``).
The testbench serves the window from its AXI4 slave at the ``MAP_BASE`` that
the case writes, carries out the operations in order and compares every
register read and every pose beat with the model, all 64 bits of it. A case
starts from reset values, loads the direction table, the settings and the
window, runs Init and then sends its packets.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What it checks
     - Simulated
     - Wall time
   * - ``+test=updates``
     - Cases ``update_n1``, ``update_n16``, ``update_n256`` and
       ``sensitive`` against the model. After each update the counters of
       every cluster are read: 64 n beams scored, and counters 0 to 2 within
       the bounds given under the readings below. In ``update_n16`` a Shift
       by zero cells follows Init, so every later pass uses the particle
       banks the other way round
     - 546 us
     - 7 to 8 s
   * - ``+test=cases``
     - Cases ``smoke``, ``rays``, ``shift_edge``, ``seeds``,
       ``equal_weights``, ``last_weight``, ``table`` and ``long_rays`` (rays
       of about 90 cells from particles in different cells, so that each
       marcher holds a waiting beam across a particle change) with gaps on
       the beam stream, random ``tready`` on the pose stream and gaps on both AXI4
       channels
     - 767 us
     - 7 to 9 s
   * - ``+test=workload``
     - Case ``workload`` with no back-pressure and the same counter checks
       as ``updates``, or ``final_workload`` with ``+revision=1``. Prints the
       throughput figures and the counters of each cluster, and gives the
       activity for power. After the figures it runs ``sensitive``,
       ``update_n256`` and ``table``
     - 549 us, 553 us in revision 1
     - 5 to 7 s
   * - ``+test=registers``
     - Reset values, unmapped and misaligned offsets, read-only registers,
       unsupported values, reserved bits, ``DIR_INDEX`` wrap, settings kept
       through an APB reset and cleared by a core reset, accesses during a
       long core reset, resets in ``test_mode``, and the first access twelve
       ``pclk`` cycles after an APB reset taking as long as the next
     - 25 us
     - 0.3 s
   * - ``+test=apb_sweep``
     - A core reset of exactly 28 cycles started in each ``clk`` cycle of a
       ``COMMAND`` write of Init, with ``pclk`` drifting against ``clk``
     - 90 us
     - 1 s
   * - ``+test=apb_core_reset``
     - A core reset of exactly 28 cycles started in each ``clk`` cycle of an
       ``ID`` read, a ``SEED`` write and a ``COMMAND`` write of Shift, with
       ``pclk`` drifting against ``clk``. An access that ends normally must
       end within 45 ns of the fall of ``rst_n`` (see the readings below) and
       a read must return the ID. One that ends with ``pslverr`` must return
       0 and end within ten ``pclk`` cycles of the core entering reset.
       Afterwards ``SEED`` must read 1, and after the Shift ``STATUS`` and
       ``IRQ_STATUS`` must stay 0 for 3,000 cycles. Each access must end
       both ways somewhere in the sweep
     - 242 us
     - 3 s
   * - ``+test=core_resets``
     - ``rst_n`` alone during a map load (the slave is reset with it), in the
       middle of a beam packet, during scoring, and with the pose stream
       stalled and its beat pending, each followed by a full case
     - 289 us
     - 3 to 4 s
   * - ``+test=apb_resets``
     - ``presetn`` alone in each ``pclk`` cycle of a ``SEED`` write, during a
       map load and during an update, then every setting read back and the
       update finished against the model
     - 48 us
     - 0.6 s
   * - ``+test=errors``
     - Map loads ended by ``rresp`` SLVERR, an early ``rlast`` and a late
       ``rlast``, a clean load afterwards, ``irq`` against ``IRQ_ENABLE``,
       packets before Init and with ``tlast`` early or late, writes refused
       while receiving and during an update, a packet held during an update,
       and then writes timed to the cycle against packets (see below)
     - 84 us, 92 us in revision 1
     - 0.7 to 1.2 s
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Random APB, beam and AXI4 traffic, then a reset of minimum length at a
       random time: ``rst_n`` alone, ``presetn`` alone and both together, each
       followed by a full case
     - 145 us, 142 us
     - 2 s each
   * - ``+test=xcheck``
     - Four-state run under Icarus (see below). It passes trivially in a
       two-state simulator and is left out of the sign-off list
     - 6 us
     - 5 s (Icarus)
   * - ``+test=range_noise +revision=1``
     - Final revision only (see below). Cases ``final_range_n2`` under
       back-pressure and ``final_range_n256`` without, writes of the
       revision's settings refused while a packet is received and while an
       enabled update waits on the pose stream, and ``SHORT_SUM`` and
       ``SHORT_MAX`` kept through a discarded packet, writes, a Shift and an
       APB reset and cleared by a core reset, and then the revision's
       settings written to the cycle against packets (see below)
     - 1.8 ms
     - 24 to 26 s

The wall times are for one thread on the development machine, alone and
with four runs in parallel. Together the eleven sign-off runs took 21
seconds of wall time at 112f53b, one after another on one core.

The cluster partition's sign-off runs only ``+test=workload``, and it sees a
cluster only through the pose beats. That is why the workload run goes on,
after its figures, with the two cases in which every particle of every
cluster moves the pose (see *Reference model and test cases*, section
Pose-sensitive cases). A fault in a marcher, in the beam setup, in motion or
in the particle store of one cluster then shows as a wrong pose beat within
this run, unless it leaves every beam cost and particle unchanged. ``update_n256`` is needed for faults that show only with more than 32
active slots, and ``table`` for faults in bit 15 of a direction-table step,
which the standard table never sets. The figures are printed before these cases start, so
``workload_end_ns`` still bounds the workload itself.

The design review's cases are covered as follows: R1 by the packet before
Init in ``errors`` and by ``xcheck``, R2 by ``shift_edge``, R3 by
``equal_weights`` and the three update cases, R4 by ``workload``, R5 and R8
by ``core_resets`` (R8 also by ``errors``), R6 and R10 by ``rays`` and the
model's headings, R7 by ``apb_sweep``, ``apb_core_reset`` and
``registers``, R11 by ``apb_resets`` and R13 by ``last_weight``.

Writes timed to the cycle
-------------------------

Runs ``errors`` and ``range_noise`` end by placing APB writes against single
cycles of the beam stream, after the rules of the interface's section "Busy
and the order of accesses". Only a ``COMMAND`` write shows at a port the
cycle in which the core carries it out, because ``s_axis_beam_tready`` is 0
in that cycle. Each run therefore first writes a Shift while the engine is
idle and takes the cycles from the rise of ``psel`` to the fall of
``tready`` as the latency of every write. It then holds one word of a
packet back and offers it a set number of cycles before or after the cycle
in which the write is carried out. Every update below starts from Init and
uses the case's first packet, and its pose (without the count byte) is
compared with updates run beforehand with the old and with the new value.

.. list-table::
   :header-rows: 1

   * - Write
     - Word offered
     - Expected
     - Run
   * - Shift
     - First word, 3 cycles before to 2 cycles after
     - Before: the word is taken, the write is refused and the update is
       the one without the Shift. Otherwise ``tready`` falls in the write's
       cycle, the word waits for the Shift, and the update is the one after
       it
     - ``errors``
   * - ``SIGMA_XY``, ``INV_VAR``
     - First word, 1 cycle before to 1 cycle after
     - Refused when the word comes first, accepted in the same cycle and
       after. An accepted write gives the update with the new value and a
       refused one the update with the old
     - ``errors``
   * - ``FACTORk`` of beam 0, ``RANGE_CONTROL``, ``SHORT_MARGIN``
     - First word, 1 cycle before to 1 cycle after
     - As above, with ``SHORT_SUM`` and ``SHORT_MAX`` compared as well
     - ``range_noise``
   * - ``SEED``
     - ``tlast`` of a 40-word packet and the only word of a one-word
       packet, 2 cycles before to 1 cycle after
     - For the 40-word packet refused in the ``tlast`` cycle and before,
       accepted from the cycle after. Always accepted for the one-word
       packet. Read back either way
     - ``errors``
   * - ``FACTORk`` of beam 0, ``RANGE_CONTROL``, ``SHORT_MARGIN``
     - The same two packets, in the write's cycle and 1 cycle before it
     - As for ``SEED``
     - ``range_noise``

Checks on every run
-------------------

The monitors below run in every test. A reset acts within four cycles of its
clock, so a port is held to 0 from the fifth edge after its reset falls until
the second edge after it rises.

.. list-table::
   :header-rows: 1

   * - Port
     - Rule
   * - ``s_axis_beam_tready``, ``m_axi_arvalid``, ``m_axi_rready``,
       ``m_axis_pose_tvalid``, ``irq``
     - 0 while the core is in reset and in the first cycle after it
   * - ``s_apb_pready``
     - 0 while the APB side is in reset
   * - ``s_apb_prdata``
     - 0 on a write and on a refused access
   * - ``s_axis_beam_tready``
     - 0 from the second cycle after a packet's ``tlast`` until the pose
       beat is taken, and 0 during a map load. No word is taken during an
       update
   * - ``m_axis_pose_tvalid``, ``m_axis_pose_tdata``
     - Held until taken, ``tlast`` set, and no beat without an update that
       the testbench started
   * - ``m_axi_ar*``
     - ``arlen`` 15, ``arsize`` 4, ``arburst`` INCR, bursts in address order
       from ``MAP_BASE``, address held until accepted
   * - ``m_axi_rready``
     - 1 while a burst is outstanding
   * - ``irq``
     - 0 while ``IRQ_ENABLE`` is 0

Every APB access must end within 64 ``pclk`` cycles, and every run has a
watchdog on simulated time.

Figures
-------

The workload run prints these lines for sign-off. With ``+revision=1`` they
are taken from ``final_workload``.

.. list-table::
   :header-rows: 1

   * - Line
     - Value
   * - ``FIGURE particle_cycles N``
     - ``SCORE_CYCLES`` divided by the active particles a cluster (16),
       rounded up
   * - ``FIGURE marchers N``
     - ``CAPS[3:0]``
   * - ``FIGURE workload_start_ns N``, ``FIGURE workload_end_ns N``
     - The time of the first packet and of the last pose beat, which bound
       the sustained part of the run for a power window

Running a test by hand
----------------------

You build the testbench with Verilator from the repository root, with the
kit's SRAM models corrected to a plain write (they OR each write into the
old word):

.. code-block:: sh

   mkdir -p build/tb/models
   for size in 256x64 256x128; do
     sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
       $FLOW_HOME/platforms/asap7/verilog/fakeram_$size.v > build/tb/models/fakeram_$size.v
   done
   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module pfe_tb -j 4 \
     --Mdir build/tb/obj -o pfe_tb_sim \
     rtl/*_pkg.sv $(ls rtl/*.sv | grep -v _pkg) macros/fakeram7_64x28.v \
     build/tb/models/fakeram_256x64.v build/tb/models/fakeram_256x128.v tb/pfe_tb.sv
   build/tb/obj/pfe_tb_sim +test=errors +period_ns=1.25

The build takes about a minute. These plusargs are read as well:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Effect
   * - ``+period_ns=T``
     - ``clk`` period (1.25 by default)
   * - ``+pclk_period_ns=T``
     - ``pclk`` period (10, or 10.013 in ``apb_sweep``, ``apb_core_reset``
       and ``random``)
   * - ``+seed=N``
     - Seed of the random traffic and of the random choices of every run
   * - ``+case=NAME``
     - Case run after each reset (``smoke`` by default)
   * - ``+case_root=DIR``
     - Folder of the test cases (``tests/cases`` by default)
   * - ``+watchdog_us=T``
     - Watchdog on simulated time
   * - ``+apb_trace``
     - Prints every APB access with its outcome
   * - ``+revision=N``
     - Revision that ``CAPS`` must read, checked right after the power-on
       reset. With 1 the registers of the range-noise revision join the
       register map of every run. Without it the testbench takes the
       revision from ``CAPS`` where a run reads it and checks only the base
       map, and makes no extra access

Range-noise revision
--------------------

``make final-bench`` applies the range-noise patch (``make final-rtl``),
builds the testbench on the patched RTL in ``build/final_bench`` and runs
every run of the table above but ``xcheck`` with ``+revision=1``, and then
the top and cluster unit testbenches on the same RTL. It prints PASS or FAIL for each run
with the first failure, keeps each log beside the build, and fails if any run
failed. The runs are made by ``tests/revision/run.sh``, which you can also
point at another copy of the RTL:

.. code-block:: sh

   RTL_DIR=rtl REVISION= BENCH_BUILD=build/base_bench bash tests/revision/run.sh
   RTL_DIR=build/rtl_final RUNS="registers range_noise" UNIT_TOP=0 UNIT_CLUSTER=0 bash tests/revision/run.sh

With ``+revision=1`` the register checks of every run extend to the revision's
registers, as follows.

.. list-table::
   :header-rows: 1

   * - Run
     - Added checks
   * - ``registers``
     - Reset values of ``FACTOR0`` to ``FACTOR15``, ``RANGE_CONTROL``,
       ``SHORT_MARGIN``, ``SHORT_SUM`` and ``SHORT_MAX``, their reserved bits,
       write patterns, refused writes to ``SHORT_SUM`` and ``SHORT_MAX``,
       offsets 0x070, 0x0D0, 0x0D4, 0x0E8 and 0x0FC and misaligned offsets
       refused, and the settings kept through an APB reset and cleared by a
       core reset
   * - ``errors``
     - Every revision setting refused while an update waits on the pose
       stream
   * - ``random``, ``apb_resets``, ``core_resets``
     - Random accesses over offsets 0x000 to 0x0CC, every revision setting
       read back after an APB reset, and ``SHORT_SUM`` and ``SHORT_MAX`` read
       0 after every core reset
   * - ``workload``
     - Case ``final_workload`` in place of ``workload``, with ``SHORT_SUM``
       and ``SHORT_MAX`` compared with the model and printed after the
       figures
   * - Every run
     - ``CAPS`` reads revision 1. The base cases run with the revision off,
       so their poses must match the base model

The revision's cases come from the model with ``Engine(revision=1)``
(``make final-cases``). The two range cases each set 16 different factors
and run five updates. The first has the revision on with a margin of one cell. A
Shift follows, then an update with the revision off while the packet still
carries its selects and short readings, an update with the factors in
reverse order and a margin of 0, one with the margin at its reset value
0xFFFF, and one in which every reading is 0 with a margin of 0, so that
every particle counts 64 and ``SHORT_SUM`` reaches 64 N (65,536 in
``final_range_n256``). ``SHORT_SUM`` and ``SHORT_MAX`` are read after every
update.

.. list-table::
   :header-rows: 1

   * - Case
     - ``LOG2_N``
     - ``SHORT_SUM`` and ``SHORT_MAX`` after each update
   * - ``final_range_n2``
     - 1
     - 157 and 25, 0 and 0, 191 and 25, 0 and 0, 512 and 64
   * - ``final_range_n256``
     - 8
     - 17,139 and 25, 0 and 0, 40,387 and 52, 0 and 0, 65,536 and 64
   * - ``final_workload``
     - 4
     - 1,130 and 28

The generator places each range against the ray of one particle so that the
others fall on both sides of the margin, pins readings exactly at the margin,
one unit past it and at 0, and keeps the sums of the costs close. In every
update with the revision on and a margin below 0xFFFF it checks from the kept
rays that the pose moves when any factor is swapped with its partner in the
pair, when any select bit is flipped, when the margin is raised to 0xFFFF and
when the revision is switched off, and that some short readings come from
rays without a hit. In the update with the revision off it checks that
switching it on would move the pose.

``final_workload`` is the workload of revision 1. It keeps the window,
settings, Init, odometry and bearings of ``workload``, so every ray still
runs 120 cells and ``particle_cycles`` is still measured over 16 particles a
cluster. Before its one packet it writes the 16 factors of the range cases,
sets ``SHORT_MARGIN`` to 0x0300 and sets ``RANGE_CONTROL.ENABLE``. Each
factor is selected by four beams in shuffled order, and the ranges are
placed against the rays of one particle as in the range cases, so that the
factors, the short compare and the counts all change during the power
window. The margin is three cells because no error exceeds the margin on a
ray without a hit, and at one cell factors 0 and 1 would both cost 0. The
generator makes the same checks as in the range cases.

The top unit testbench reads the revision from ``CAPS``. In revision 1 it
checks the revision's registers over APB, that cluster 1 receives
``RANGE_CONTROL`` and ``SHORT_MARGIN`` at ``cfg_addr`` 0x30 and 0x31, and, at
the beam ports of clusters 0 and 3, that the pair index runs on by one in
every cycle and that every cycle without a beam word carries the two factors
that the testbench wrote. In both revisions it checks that no beam word
reaches a cluster between a score command and its ``ctl_done``.

The cluster unit testbench (``tests/unit/cluster/run.sh``) takes the RTL from
``RTL_DIR`` and the revision from ``--revision 1``. In both revisions it
sends the factors on the beam port in every cycle without a beam word, two
at a time with the pair index running on, as the top does, and a base
cluster ignores those cycles. With the revision its model scores with the
factors and the margin while ``ENABLE`` is 1 and writes each count into the
particle word, and two cases are added.

.. list-table::
   :header-rows: 1

   * - Case
     - Marchers
     - What it checks
   * - ``counts``
     - 4
     - 16 slots read over the exchange after every step: an enabled score;
       a score with ``RANGE_CONTROL`` and the margin cleared, which must
       leave the counts; motion, Shift and Init, each after an enabled
       score with the revision off and again with it on, which must write
       the byte as zero; and words with counts written over the exchange
       and made current by a swap, which keep them through a score with the
       revision off. Every log-weight and word against the model
   * - ``throughput``
     - 3, 4 and 6
     - The 16 particles scored with ``ENABLE`` clear and then set, both
       against the model. Both times must stay within 2,100 x 4 / N cycles
       a particle. The run prints the increase with ``ENABLE`` set against
       the margin of the throughput table in the Tarboro-PFE plan, and does
       not judge it

Four-state check
----------------

``tests/xcheck/run.sh`` compiles the same testbench and the RTL with Icarus
(``iverilog -g2012``) and runs ``+test=xcheck``. From the fifth edge of the
first reset, through its release, 2,000 cycles of idle and an Init, and for
2,000 cycles after it, every control output of the top (``s_apb_pready``,
``s_apb_pslverr``, ``s_axis_beam_tready``, ``m_axi_arvalid``,
``m_axi_rready``, ``m_axis_pose_tvalid``, ``m_axis_pose_tlast`` and ``irq``)
is checked for unknown bits in every cycle. The script copies the kit's
256x64 and 256x128 SRAM models into ``build/xcheck`` with the write
corrected, and drops their specify blocks, which Icarus cannot parse and
which hold only zero delays and timing checks. It prints its progress and
exits with a non-zero status on any failure.

Readings of the specification
-----------------------------

Where the specification leaves room, the testbench takes the reading below.

.. list-table::
   :header-rows: 1

   * - Point
     - Reading in the testbench
   * - A reset "acts within four cycles"
     - Ports are judged from the fifth edge after the reset falls
   * - An APB access that ends after the core enters reset
     - The core is taken to enter reset four ``clk`` cycles after ``rst_n``
       falls, the latest that the rule allows. An access ends at the
       ``pclk`` edge at which the master samples ``s_apb_pready`` high, one
       edge after the one at which it rises. A normal end must therefore
       come within 4 ``clk`` and 4 ``pclk`` cycles of the fall (45 ns), and
       an end with ``pslverr`` within 4 ``clk`` and 10 ``pclk`` cycles
       (105 ns). ``apb_sweep`` allows an end with ``pslverr`` one ``clk``
       and one ``pclk`` cycle more
   * - ``LOG2_N`` above 8
     - Judged on the field ``[3:0]``, so 0xFFFF_FFF5 is accepted as 5.
       ``COMMAND`` is judged on all 32 bits
   * - ``CAPS`` revision
     - 0 or 1 is accepted unless ``+revision`` names one. Offsets 0x080 to
       0x0FC are checked as unmapped only in revision 0
   * - Cluster counter 0
     - Must be non-zero and at most ``SCORE_CYCLES`` + 4
   * - Cluster counters 1 and 2
     - Each at most ``CAPS[3:0]`` times counter 0, because a marcher can
       wait for a tile or lose arbitration at most once a cycle
   * - Runs that start with Init
     - Every run that sends a packet runs Init first, except where a packet
       before Init is the test
   * - The cycle in which the core carries out a write
     - The fall of ``s_axis_beam_tready`` in a ``COMMAND`` write, taken as
       the same number of ``clk`` cycles after ``psel`` rises for every
       register. It holds because each access crosses the same handshake
       and ``pclk`` is a whole number of ``clk`` periods
