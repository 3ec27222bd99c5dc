Tarboro-PFE interface
=====================

Tarboro-PFE is seen by the SoC through five interfaces on ``pfe_top``: an APB3
slave for configuration, a 128-bit AXI4 read master that fetches the occupancy
window, a 32-bit beam stream slave that carries odometry and lidar beams, a
64-bit pose stream master, and an interrupt. This page gives every port,
register, data format and ordering rule that you need to drive the engine or
to check it. The same rules apply to the cluster partition ``pfe_cluster``,
whose ports are given at the end for integration.

All arithmetic below is on integers. ``>>>`` is an arithmetic (floor) shift,
``>>`` a logical one, and ``clamp(v, lo, hi)`` limits ``v`` to the range.
Every result that the engine produces is exact to the bit, so a model that
follows this page reproduces it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 800 MHz (1.25 ns). Every interface but APB is in this domain.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted only together with the reset of the
       AXI4 interconnect port that the engine faces.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low.

Both resets may be asserted at any time, alone or together, and need not be
synchronous to their clocks. The engine synchronizes each reset to its own
clock, so a reset acts within four cycles of that clock after it goes low and
is released within six cycles after it goes high.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 28 ``clk`` cycles
     - Every register of the core domain and of the four clusters, the map
       reader, both streams and the interrupt. The APB side must see the core
       in reset before it ends, which takes three ``pclk`` periods (24 ``clk``
       cycles) plus the core's own synchronizer.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - The APB bus state and the APB half of the request handshake. No
       setting is held on the APB side, so no setting changes.

A core reset alone leaves the SRAM contents undefined in use: after it the
status bits ``INITIALIZED`` and ``MAP_VALID`` read 0, every setting returns to
its reset value, and you must load the map and run Init again before the next
update.

An APB access that the core answered before it entered reset can still end
normally, because the answer is already crossing to ``pclk``. Its
``s_apb_pready`` then rises at one of the first three ``pclk`` edges after the
core enters reset, which is at most 35 ns (28 ``clk`` cycles) after ``rst_n``
falls. A read that ends this way returns the value that it read. The reset
undoes a write that ends this way, and it cancels the command of a ``COMMAND``
write, so that command sets no bit in ``IRQ_STATUS``. Every other access that
is in progress when the core enters reset, and every access that starts while
the APB side sees the core in reset, ends with ``pslverr`` within ten ``pclk``
cycles. After its reset the core ignores an APB request that is already
pending until it has seen the request withdrawn, so an access that was cut by
the reset is never carried out late.

An APB reset alone ends any access in progress without a response. A write
that was in progress has then either taken effect with its own value or had no
effect. Read the register back to tell which. ``COMMAND`` cannot be read back,
so ``STATUS.BUSY`` and the command's completion bit in ``IRQ_STATUS`` show
whether the command started. The core keeps running. The first access after
``presetn`` is released is accepted normally once the handshake has returned
to rest, which takes at most six ``pclk`` cycles, during which
``s_apb_pready`` stays low.

No port accepts a transfer while the logic behind it is in reset:
``s_axis_beam_tready``, ``m_axi_rready``, ``m_axi_arvalid``,
``m_axis_pose_tvalid`` and ``irq`` are 0 while the core is in reset and in the
first cycle after it, and ``s_apb_pready`` is 0 while the APB side is in reset.

APB3 slave
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``s_apb_psel``, ``s_apb_penable``, ``s_apb_pwrite``
     - 1
     - in
   * - ``s_apb_paddr``
     - 12
     - in
   * - ``s_apb_pwdata``
     - 32
     - in
   * - ``s_apb_prdata``
     - 32
     - out
   * - ``s_apb_pready``, ``s_apb_pslverr``
     - 1
     - out

Every register lives in the core domain. Each access, read or write, crosses
to ``clk`` through a request and acknowledge handshake, so ``s_apb_pready`` is
low for several ``pclk`` cycles. An access that meets no reset ends within six
``pclk`` cycles of its setup phase. An access ends with ``s_apb_pslverr``
high, and has no effect, when any of the following holds:

* ``s_apb_paddr[1:0]`` is not zero, or the address is not in the register map;
* a write to a read-only register;
* a write that is refused while the engine is busy (see below);
* a write of an unsupported value (``LOG2_N`` above 8, an unknown ``COMMAND``);
* the core is in reset, or enters reset during the access before it has
  answered it (see "Clocks and resets").

``s_apb_prdata`` is zero on a write and on a refused access.

Register map
~~~~~~~~~~~~

Addresses are byte offsets. Reserved bits read as zero and are ignored on a
write. The *Busy* column says whether a write is accepted while ``STATUS.BUSY``
is 1.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Busy
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5046_0001
     - \-
     - Identification
   * - 0x004
     - ``CAPS``
     - RO
     - see fields
     - \-
     - [3:0] marchers per cluster (``NUM_MARCHERS``), [7:4] revision (0 base,
       1 final), [11:8] clusters (4)
   * - 0x008
     - ``CONTROL``
     - RW
     - 0
     - refused
     - [0] ``ENABLE``: accept beam packets
   * - 0x00C
     - ``COMMAND``
     - WO
     - \-
     - refused
     - [31:0] 1 load map, 2 Init, 3 Shift. Every other value is refused.
       A read returns 0 without ``pslverr``
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - \-
     - [0] ``BUSY``, [1] ``INITIALIZED``, [2] ``MAP_VALID``, [3] ``RECEIVING``.
       ``MAP_VALID`` is cleared when a load starts and set when it completes
       without error. ``RECEIVING`` is 1 from the cycle after a packet's
       first word is accepted through the cycle in which its ``tlast`` is
       accepted, so a packet of one word never sets it
   * - 0x014
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - accepted
     - [0] update done, [1] map done, [2] map error, [3] packet error,
       [4] Init or Shift done. An event in the cycle in which a write of 1
       clears its bit leaves the bit set
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - 0
     - accepted
     - Same bits as ``IRQ_STATUS``
   * - 0x01C
     - ``MAP_BASE``
     - RW
     - 0
     - refused
     - [31:8] byte address of the window; [7:0] read as zero. Burst
       addresses wrap modulo 2^32
   * - 0x020
     - ``LOG2_N``
     - RW
     - 8
     - refused
     - [3:0] log2 of the active particles per cluster, 0 to 8
   * - 0x024
     - ``SEED``
     - RW
     - 1
     - refused
     - [31:0] noise seed
   * - 0x028
     - ``SIGMA_XY``
     - RW
     - 0
     - refused
     - [15:0] motion noise scale of x and y
   * - 0x02C
     - ``SIGMA_H``
     - RW
     - 0
     - refused
     - [15:0] motion noise scale of the heading
   * - 0x030
     - ``INIT_X``
     - RW
     - 0
     - refused
     - [19:0] initial x, cells in 8.12
   * - 0x034
     - ``INIT_Y``
     - RW
     - 0
     - refused
     - [19:0] initial y, cells in 8.12
   * - 0x038
     - ``INIT_H``
     - RW
     - 0
     - refused
     - [15:0] initial heading
   * - 0x03C
     - ``INIT_SIGMA_XY``
     - RW
     - 0
     - refused
     - [15:0] Init noise scale of x and y
   * - 0x040
     - ``INIT_SIGMA_H``
     - RW
     - 0
     - refused
     - [15:0] Init noise scale of the heading
   * - 0x044
     - ``SHIFT_X``
     - RW
     - 0
     - refused
     - [15:0] signed offset in whole cells added by Shift
   * - 0x048
     - ``SHIFT_Y``
     - RW
     - 0
     - refused
     - [15:0] signed offset in whole cells added by Shift
   * - 0x04C
     - ``INV_VAR``
     - RW
     - 0x0100
     - refused
     - [15:0] inverse-variance factor, unsigned 8.8
   * - 0x050
     - ``COST_CLAMP``
     - RW
     - 0x00FF
     - refused
     - [15:0] largest cost of one beam
   * - 0x054
     - ``DIR_INDEX``
     - RW
     - 0
     - refused
     - [7:0] direction-table entry that the next ``DIR_HI`` write fills
   * - 0x058
     - ``DIR_LO``
     - RW
     - 0
     - refused
     - [31:0] low half of a direction-table entry
   * - 0x05C
     - ``DIR_HI``
     - RW
     - 0
     - refused
     - [31:0] high half. A write stores {``DIR_HI``, ``DIR_LO``} at
       ``DIR_INDEX`` in every cluster and then adds 1 to ``DIR_INDEX``
       (modulo 256)
   * - 0x060
     - ``UPDATE_COUNT``
     - RO
     - 0
     - \-
     - [31:0] updates completed since reset
   * - 0x064
     - ``SCORE_CYCLES``
     - RO
     - 0
     - \-
     - [31:0] ``clk`` cycles of the last scoring phase, counted at the top
       from the clusters' score command to the arrival of the last
       log-weight. It is within two cycles of the largest cluster counter 0
   * - 0x068
     - ``STAT_SELECT``
     - RW
     - 0
     - accepted
     - [3:0] counter, [5:4] cluster
   * - 0x06C
     - ``STAT_DATA``
     - RO
     - 0
     - \-
     - [31:0] the selected cluster counter

Offsets 0x080 to 0x0FC are kept for the range-noise revision (section
Range-noise revision) and are not in the base revision's map. Reads of
``DIR_LO`` and ``DIR_HI`` return the last values written; the table itself
cannot be read back.

The cluster counters that ``STAT_SELECT`` chooses are cleared at the start of
each scoring phase:

.. list-table::
   :header-rows: 1

   * - Counter
     - Contents
   * - 0
     - cycles of the last scoring phase in that cluster
   * - 1
     - cycles in which a marcher had a beam but no tile to step in, summed
       over the marchers
   * - 2
     - map-bank requests that lost arbitration, summed over the marchers
   * - 3
     - beams scored
   * - 4 to 15
     - zero

Busy and the order of accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS.BUSY`` is set in the cycle after the engine accepts a command or the
first word of a beam packet. It is cleared in the cycle in which
``IRQ_STATUS`` shows the command's completion bit, or bit 0 at the end of an
update, and ``s_axis_beam_tready`` can be 1 again from that cycle. While it is
1, every write marked *refused* above ends with ``pslverr`` and changes
nothing, so the settings that an update or command uses are fixed from its
start to its end. Reads are always accepted. A write that the core carries out
in the same cycle as the acceptance of a command or of a packet's first word
is applied, and the command or update uses the new value. Two operations never
overlap: a ``COMMAND`` write while busy is refused, and the beam stream is not
ready in any cycle in which the core carries out an access to offsets 0x00C to
0x00F, so a command and a packet never start in the same cycle.

A packet that starts no update (section "Beam stream slave") clears
``STATUS.BUSY`` in the cycle after the engine accepts its ``tlast``. A write
that the core carries out in the ``tlast`` cycle is therefore refused, and
one in the next cycle is accepted. A packet of one word never sets
``STATUS.BUSY``.

The direction table and every cluster setting are copied to the four clusters
when written, so a write reaches the clusters only while the engine is idle.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Effect
     - Completion
   * - 1
     - Load map
     - Reads the 8 KiB window at ``MAP_BASE`` into every cluster's map banks
     - ``IRQ_STATUS`` bit 1, or bit 2 on an error
   * - 2
     - Init
     - Writes a new particle set around (``INIT_X``, ``INIT_Y``, ``INIT_H``)
     - bit 4; sets ``STATUS.INITIALIZED``
   * - 3
     - Shift
     - Adds (``SHIFT_X``, ``SHIFT_Y``) cells to every active particle
     - bit 4

The map banks and the particle banks keep their contents from one update to
the next. The host loads the map once after reset and again after each move of
the window, and runs Shift after a move so that the particles follow it.

Interrupt
~~~~~~~~~

``irq`` is 1 while any bit of ``IRQ_STATUS`` is 1 with its ``IRQ_ENABLE`` bit
set. It comes from a register, one cycle after the status change.

Data formats
------------

Occupancy window
~~~~~~~~~~~~~~~~

The window is 256 x 256 cells of 10 cm, one bit a cell, 1 for occupied. It is
stored as 32 x 32 tiles of 8 x 8 cells in row-major tile order. Tile (tx, ty)
is the 64-bit little-endian word at byte ``MAP_BASE + 8 * (32 * ty + tx)``,
and cell (x, y) is bit ``8 * (y mod 8) + (x mod 8)`` of tile (x div 8, y div 8).

Particle word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [19:0]
     - x
     - unsigned 8.12 cells
   * - [39:20]
     - y
     - unsigned 8.12 cells
   * - [55:40]
     - heading
     - 65,536 units a turn, counter-clockwise from +x
   * - [63:56]
     - reserved
     - written as zero in the base revision, the count of short readings in
       the final revision

x and y saturate at 0 and 0xFFFFF and never wrap.

Direction-table entry
~~~~~~~~~~~~~~~~~~~~~

Entry i describes the heading bin centred at (i + 1/2) x 360/256 degrees, so
that no entry lies on an axis. The host writes all 256 entries through
``DIR_INDEX``, ``DIR_LO`` and ``DIR_HI`` before the first Init.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value for bin angle a
   * - [15:0]
     - cosine
     - round(16384 cos a), signed
   * - [31:16]
     - sine
     - round(16384 sin a), signed
   * - [47:32]
     - step in x
     - min(round(256 / abs(cos a)), 65535), unsigned 8.8 cells
   * - [63:48]
     - step in y
     - min(round(256 / abs(sin a)), 65535), unsigned 8.8 cells

The largest step is 1/sin(0.703 degrees), 81.5 cells, so no entry saturates.

Beam packet
~~~~~~~~~~~

A packet is exactly 66 words, with ``tlast`` on the last word only.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Contents
   * - 0
     - [15:0], [31:16]
     - odometry dx and dy: signed, 1/256 cell, in the robot frame (dx forward, dy left)
   * - 1
     - [15:0]
     - odometry dh: signed heading change; [31:16] are ignored
   * - 2 to 65
     - [15:0]
     - beam range, unsigned 8.8 cells
   * -
     - [27:16]
     - beam bearing, 4,096 units a turn, relative to the heading
   * -
     - [31:28]
     - spare bits: unread in the base revision, the factor select in the
       final revision

Pose beat
~~~~~~~~~

Each update sends one beat, with ``tlast`` set: x in [19:0], y in [39:20],
heading in [55:40] in the particle word's formats, and the low byte of
``UPDATE_COUNT`` (after the update) in [63:56].

Beam stream slave
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``s_axis_beam_tdata``
     - 32
     - in
   * - ``s_axis_beam_tvalid``, ``s_axis_beam_tlast``
     - 1
     - in
   * - ``s_axis_beam_tready``
     - 1
     - out

``s_axis_beam_tready`` is 1 while a packet is being received, and otherwise
while ``CONTROL.ENABLE`` is 1, ``STATUS.BUSY`` is 0 and the core is carrying
out no access to offsets 0x00C to 0x00F. Any such access drops it for one
cycle, whether it is a read, a refused write or a misaligned access, but the
access starts nothing and no word is lost. ``s_axis_beam_tready`` is 0 during
an update and a command, so a packet that arrives then waits on the stream.
Packets are delimited by ``tlast`` alone. A packet whose ``tlast`` comes
before word 65 or after it is consumed through its ``tlast``, sets
``IRQ_STATUS`` bit 3 in the second cycle after the cycle in which its
``tlast`` is accepted, and starts no update, and the next packet is received
normally. A packet received while ``STATUS.INITIALIZED`` is 0 is treated the
same way. An update starts only after a complete packet.

AXI4 read master
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``m_axi_araddr``
     - 32
     - out
   * - ``m_axi_arlen``
     - 8
     - out
   * - ``m_axi_arsize``
     - 3
     - out
   * - ``m_axi_arburst``
     - 2
     - out
   * - ``m_axi_arvalid``, ``m_axi_rready``
     - 1
     - out
   * - ``m_axi_arready``, ``m_axi_rvalid``, ``m_axi_rlast``
     - 1
     - in
   * - ``m_axi_rdata``
     - 128
     - in
   * - ``m_axi_rresp``
     - 2
     - in

A map load reads 512 beats as 32 INCR bursts of 16 beats of 16 bytes
(``arlen`` 15, ``arsize`` 4, ``arburst`` 1), in address order, one burst
outstanding at a time. ``m_axi_rready`` is 1 for the whole load, and every beat
is broadcast to the four clusters two cycles after it is taken. Beat b
carries tiles (2 (b mod 16), b div 16) in [63:0] and (2 (b mod 16) + 1,
b div 16) in [127:64].

The reader counts the beats of each burst. A burst whose ``rlast`` comes
early or late, or any beat with ``rresp`` other than OKAY, ends the load: no
further burst is issued, the current burst is taken through its ``rlast``,
``STATUS.MAP_VALID`` stays 0, and ``IRQ_STATUS`` bit 2 is set in place of
bit 1. The beat that shows the error and every beat after it are not
written, so each tile holds either its old or its new contents.

Pose stream master
------------------

``m_axis_pose_tdata`` (64), ``m_axis_pose_tvalid`` and ``m_axis_pose_tlast``
are outputs and ``m_axis_pose_tready`` is an input. The beat stays valid and
unchanged until taken, and the update ends, with ``IRQ_STATUS`` bit 0, in the
cycle after it is taken.

Scan
----

``scan_en`` and ``test_mode`` are inputs, and ``scan_in[19:0]`` and
``scan_out[19:0]`` the chains: 0 to 3 are the top's own, and 4 + 4k to 7 + 4k
are those of cluster k. Chain 3 is clocked by ``pclk`` and every other chain
by ``clk``. The chain lengths are set by the layout. In ``test_mode`` the
reset synchronizers are bypassed, so that ``rst_n`` and ``presetn`` act
directly.

Processing of one update
------------------------

An update runs these phases in order on the particles of slot 0 to n - 1 of
every cluster, where n = 2^``LOG2_N``. Cluster c, slot s is particle
g = c n + s of N = 4n. Slots from n up take no part.

Noise generator
~~~~~~~~~~~~~~~

Each cluster and the top own a 32-bit xorshift generator. A draw replaces the
state v by ``v ^= v << 13; v ^= v >> 17; v ^= v << 5`` (on 32 bits) and
returns the new v. At each Init, generator k (cluster k for k = 0 to 3, the
top for k = 4) is loaded with ``SEED ^ C[k]``, where C is 0x00000000,
0x9E3779B9, 0x3C6EF372, 0xDAA66D2B and 0x78DDE6E4, or with 0x6C078965 where
that value is zero. The generators then advance only by draws.

A noise sample with scale sigma takes one draw d:
``g = d[7:0] + d[15:8] + d[23:16] + d[31:24] - 510`` and
``noise = (g * sigma) >>> 8``. Its standard deviation is 0.577 sigma units of
the field that it is added to.

Init, motion and Shift
~~~~~~~~~~~~~~~~~~~~~~

Each of the three reads the particles of the current bank (Init ignores them),
writes the results to the other bank, and then makes the other bank current.
Slots are processed in order, and each Init or motion step takes three draws,
for x, y and heading in that order.

For Init: ``x' = clamp(INIT_X + nx, 0, 0xFFFFF)`` and the same for y, and
``h' = (INIT_H + nh) mod 65536``, with the scales ``INIT_SIGMA_XY`` and
``INIT_SIGMA_H``.

For motion, with cosine c and sine s of direction entry ``h[15:8]`` and the
odometry (dx, dy, dh) of the packet:
``gx = (dx c - dy s) >>> 10``, ``gy = (dx s + dy c) >>> 10``,
``x' = clamp(x + gx + nx, 0, 0xFFFFF)``, the same for y, and
``h' = (h + dh + nh) mod 65536``, with the scales ``SIGMA_XY`` and ``SIGMA_H``.

For Shift: ``x' = clamp(x + 4096 SHIFT_X, 0, 0xFFFFF)`` and the same for y,
with the heading unchanged and no draw.

Scoring
~~~~~~~

Every active particle is scored against all 64 beams of the packet. For beam
b with range R and bearing B, the ray's direction entry is
``e = ((h + 16 B) mod 65536)[15:8]``, with cosine c, sine s and steps
``step_x`` and ``step_y``. The ray marches cell by cell:

1. Start in cell (cx, cy) = (x div 4096, y div 4096). With the top eight
   fraction bits fx = (x mod 4096) div 16 and fy alike, the first crossing
   distances are
   ``t_x = ((c < 0 ? fx : 256 - fx) * step_x) >> 8`` and likewise ``t_y``
   with s, in unsigned 8.8 cells. The entry distance d starts at 0.
2. If the current cell is occupied, the ray ends with a hit at distance d.
3. If 120 cells have been entered, the ray ends without a hit at distance
   min(t_x, t_y).
4. If ``t_x <= t_y``, set d = t_x, step cx by -1 if c < 0 else +1, and add
   ``step_x`` to t_x. Otherwise do the same in y.
5. If cx or cy has left 0 to 255, the ray ends without a hit at distance d.
   Otherwise go to step 2.

The end distance D is the distance saturated at 65535. The range error is
``err = R - D`` after a hit. Without a hit the free space is known only up to
D, so ``err = 0`` when R >= D and ``err = R - D`` otherwise. The beam's cost is
``q = min(abs(err), 65535) >> 4`` and
``cost = min((q * q * INV_VAR) >> 16, COST_CLAMP)``, the clamped Gaussian
log-likelihood in 1/16 of a bit. The particle's log-weight is
``lw = 65535 - min(sum of its 64 costs, 65535)``.

Normalization and mean pose
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With M the largest lw of the N particles, each particle's weight is
``w = T[(M - lw) mod 16] >> ((M - lw) >> 4)``, zero where the shift is 16 or
more, with ``T[k] = round(65535 * 2^(-k/16))``. The prefix sums are
P[g] = w[0] + ... + w[g] and the total is W = P[N - 1].

The mean pose is that of the scored particles, before resampling. It uses
the weighted sums Sx = sum of w x, Sy = sum of w y,
Sc = sum of w C[h[15:8]] and Ss = sum of w S[h[15:8]], where C and S are the
cosine and sine columns of the direction table as defined above (the top holds
its own copy of them as a constant table). The pose is ``x = Sx div W``,
``y = Sy div W`` and heading ``atan2(Ss, Sc)`` computed as follows.

* Let k be the smallest shift for which ``Sc >>> k`` and ``Ss >>> k`` both lie
  in -2^22 to 2^22 - 1, and set X = Sc >>> k, Y = Ss >>> k.
* If X < 0, set X = -X, Y = -Y and Z = 32768, else Z = 0.
* For i = 0 to 15: if Y >= 0, then X, Y, Z = X + (Y >>> i), Y - (X >>> i),
  Z + A[i], else X - (Y >>> i), Y + (X >>> i), Z - A[i], where
  A[i] = round(65536 atan(2^-i) / (2 pi)).
* The heading is Z mod 65536.

Resampling
~~~~~~~~~~

The top's generator gives one draw d per update, and r = d[15:0]. With
``step = W >> log2(N)`` and ``offset = (r * step) >> 16``, sample k (0 to N - 1)
is the point ``offset + k step``, and its source is the smallest g for which
P[g] is greater than the point. Sample k is copied to cluster k div n, slot
k mod n of that cluster's other bank, and every cluster then makes that bank
current. With equal weights every particle is copied once to its own place.

The pose is sent after the copy.

Cluster partition
-----------------

``pfe_cluster`` is placed four times in the top with the same layout. Every
input is registered next to its pin and every output comes from a register.
All pins are on the north edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - Core clock; synchronous reset, active low
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - 1, 8, 32
     - in
     - Register write
   * - ``ctl_start``, ``ctl_command``
     - 1, 3
     - in
     - Command start
   * - ``ctl_busy``, ``ctl_done``
     - 1
     - out
     - Command in progress; one-cycle completion pulse
   * - ``map_valid``, ``map_addr``, ``map_data``
     - 1, 9, 128
     - in
     - Map beat b (``map_addr``) for the map banks
   * - ``beam_valid``, ``beam_index``, ``beam_data``
     - 1, 6, 32
     - in
     - Beam word for the beam buffer, and factor pairs between beam words in
       the range-noise revision
   * - ``lw_valid``, ``lw_index``, ``lw_weight``
     - 1, 8, 16
     - out
     - Log-weight of slot ``lw_index``
   * - ``xrd_valid``, ``xrd_index``
     - 1, 8
     - in
     - Exchange read of a slot of the current bank
   * - ``xrd_rvalid``, ``xrd_data``
     - 1, 64
     - out
     - Particle word read
   * - ``xwr_valid``, ``xwr_index``, ``xwr_data``
     - 1, 8, 64
     - in
     - Exchange write of a slot of the other bank
   * - ``stat_select``, ``stat_data``
     - 4, 32
     - in, out
     - Counter readback
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - Scan shift enable; test mode
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     - Scan chains

Cluster registers
~~~~~~~~~~~~~~~~~

A ``cfg_valid`` cycle writes ``cfg_data`` to the register at ``cfg_addr``. The
top writes every cluster setting to all four clusters together, and the seed
to each cluster separately.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Register
     - Reset
   * - 0x00
     - ``LOG2_N`` [3:0]
     - 8
   * - 0x01
     - ``SEED`` [31:0]: loaded into the generator at each Init
     - 0x6C078965
   * - 0x02, 0x03
     - ``SIGMA_XY``, ``SIGMA_H`` [15:0]
     - 0
   * - 0x04, 0x05, 0x06
     - ``INIT_X``, ``INIT_Y`` [19:0], ``INIT_H`` [15:0]
     - 0
   * - 0x07, 0x08
     - ``INIT_SIGMA_XY``, ``INIT_SIGMA_H`` [15:0]
     - 0
   * - 0x09, 0x0A
     - ``SHIFT_X``, ``SHIFT_Y`` [15:0]
     - 0
   * - 0x0B
     - ``ODOM_XY``: dx [15:0], dy [31:16]
     - 0
   * - 0x0C
     - ``ODOM_H``: dh [15:0]
     - 0
   * - 0x0D, 0x0E
     - ``INV_VAR``, ``COST_CLAMP`` [15:0]
     - 0x0100, 0x00FF
   * - 0x10
     - ``DIR_INDEX`` [7:0]
     - 0
   * - 0x11
     - ``DIR_LO`` [31:0]
     - 0
   * - 0x12
     - ``DIR_HI`` [31:0]: writes {``DIR_HI``, ``DIR_LO``} at ``DIR_INDEX``, then increments it
     - 0

Other addresses are ignored; 0x20 to 0x3F are kept for the range-noise
revision (section Range-noise revision). The top sends cluster writes only
while the cluster is idle.

Cluster commands
~~~~~~~~~~~~~~~~

A one-cycle ``ctl_start`` with ``ctl_command`` starts a command while the
cluster is idle. ``ctl_busy`` is 1 from the cycle after ``ctl_start`` reaches
the input register until the command completes, and ``ctl_done`` is 1 for one
cycle at the end. Codes: 1 Init, 2 motion, 3 Shift, 4 score, 5 swap (make the
other bank current). Other codes complete at once with ``ctl_done``.

During score, ``lw_valid`` gives each active slot's log-weight once, in slot
order, and ``ctl_done`` follows the last one. The map port and the beam port
take a write in every cycle while the cluster is idle. The exchange ports are
used only while the cluster is idle. An ``xrd_valid`` in cycle t gives
``xrd_rvalid`` and the particle word of the current bank in cycle t + 3, one
read a cycle, and the same slot may be read in consecutive cycles. An
``xwr_valid`` writes the other bank, so reads and writes in the same cycles
never meet on one bank. ``stat_data`` follows ``stat_select`` two cycles later.

Within a cluster, each marcher asks a round-robin arbiter at each map bank for
the tile that it needs next. Requests for the same bank and address in the same
cycle are merged into one read. A granted request without conflict delivers
its tile to the marcher's prefetch queue in the fifth cycle after the marcher
made it, and a request that loses arbitration is held and retried in the next
cycle. The order of grants between marchers changes only the time of scoring,
never a result.

Range-noise revision
--------------------

The final revision (``CAPS`` revision 1) lets the beam noise depend on the
range. Each beam selects one of 16 inverse-variance factors with the spare
bits [31:28] of its packet word, and that factor takes the place of
``INV_VAR`` in the beam's cost. A reading that is shorter than its ray by more
than ``SHORT_MARGIN``, as when something that the map does not hold stands in
front of the sensor, is costed as if it were exactly ``SHORT_MARGIN`` short,
and it is counted. Each particle's count travels in the reserved byte of its
particle word, and the top reports the sum and the maximum of the counts of
every update.

You switch the revision on with ``RANGE_CONTROL.ENABLE``. While it is 0, its
reset value, the final revision behaves at the top's ports exactly as the
base revision, to the bit and to the cycle: the spare bits are ignored,
``INV_VAR`` scales every beam, no reading is clamped or counted, Init, motion
and Shift write the reserved byte as zero and scoring does not write it, and
``SHORT_SUM`` and ``SHORT_MAX`` read 0 after each update. Only ``CAPS`` and
the registers below tell the two revisions apart.

Registers
~~~~~~~~~

The registers follow the rules of the base register map. Every write of
``RANGE_CONTROL`` or ``SHORT_MARGIN`` is copied to the four clusters like the
base settings, and the factors stay in the top. Offsets 0x0D0 to 0x0FC stay
out of the map, so an access to them ends with ``pslverr``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Busy
     - Fields
   * - 0x080 + 4k, k = 0 to 15
     - ``FACTOR0`` to ``FACTOR15``
     - RW
     - 0x0100
     - refused
     - [15:0] inverse-variance factor k, unsigned 8.8
   * - 0x0C0
     - ``RANGE_CONTROL``
     - RW
     - 0
     - refused
     - [0] ``ENABLE``: score with the factors and the margin
   * - 0x0C4
     - ``SHORT_MARGIN``
     - RW
     - 0xFFFF
     - refused
     - [15:0] margin of a short reading, unsigned 8.8 cells
   * - 0x0C8
     - ``SHORT_SUM``
     - RO
     - 0
     - \-
     - [16:0] short readings of the last update, summed over its particles
   * - 0x0CC
     - ``SHORT_MAX``
     - RO
     - 0
     - \-
     - [7:0] largest count of short readings of one particle in the last
       update

Scoring with the factors
~~~~~~~~~~~~~~~~~~~~~~~~

While ``ENABLE`` is 1, beam b of a packet is scored as follows. Let k be bits
[31:28] of its packet word, and let R, D and err be as in section Scoring. The
reading is *short* when D - R > ``SHORT_MARGIN``, whether or not the ray
ended with a hit. Its error magnitude e is ``SHORT_MARGIN`` when it is
short and ``min(abs(err), 65535)`` otherwise. The beam's cost is then
``q = e >> 4`` and ``cost = min((q * q * FACTORk) >> 16, COST_CLAMP)``, and
the log-weight is formed from the 64 costs as in the base revision. q has 12
bits, q * q has 24 and the product before the shift 40, so nothing is rounded
or saturated before the shift and the clamp. ``INV_VAR`` is not used.

A reading exactly ``SHORT_MARGIN`` short is not short, and it costs the same
as a short one. A reading at or beyond D is never short. At its reset value
of 0xFFFF, ``SHORT_MARGIN`` makes no reading short, and only the factors
change the costs.

Count of short readings
~~~~~~~~~~~~~~~~~~~~~~~

A particle's count is the number of its 64 beams whose reading was short in
the update. It lies between 0 and 64, so it never saturates, and it is
written as an unsigned byte to bits [63:56] of the particle word.

Init, motion and Shift write that byte as zero in both revisions. While
``ENABLE`` is 1, scoring then writes each active particle's count into its
word in the current bank, after the particle's last cost and before the
cluster completes the score command. The normalization pass reads the word
with its count over the exchange. Resampling copies whole words, so after the
update each particle carries the count of the particle that it was copied
from, until the next Init, motion or Shift clears it.

The top forms two figures over the N active particles that the normalization
pass reads: the sum of their counts and the largest count. ``SHORT_SUM`` and
``SHORT_MAX`` take these values in the cycle in which the update ends, when
``UPDATE_COUNT`` advances and ``IRQ_STATUS`` bit 0 is set, and they keep them
until the next update ends. A core reset clears them. Commands, packets that
start no update and register writes leave them unchanged. The largest sum is
65,536, for 1,024 particles with 64 short readings each.

Cluster registers of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top forwards each write of the two settings to all four clusters at a
``cfg_addr`` of the APB offset divided by 4. Addresses 0x20 to 0x2F and 0x32
to 0x3F stay ignored.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Register
     - Reset
   * - 0x30
     - ``RANGE_CONTROL`` [0]
     - 0
   * - 0x31
     - ``SHORT_MARGIN`` [15:0]
     - 0xFFFF

The top sends the factors on the beam port in every cycle in which it sends
no beam word, two at a time and with ``beam_valid`` at 0. In such a cycle
``beam_index`` [5:3] are 0 and [2:0] hold the pair index j, and the port
carries factor 2j + 1 in ``beam_data`` [31:16] and factor 2j in [15:0]. The
pair index advances by one, modulo 8, in every cycle, including the cycles
that carry a beam word, so pair 5 in cycle c and a beam word in c + 1 are
followed by pair 7 in c + 2. A scorer takes the factor of its beam from
these pairs while it squares the error, which takes 12 cycles against the 8
of a round, so the clusters keep no copy of the factors. The scorer matches a
pair by ``beam_index`` [2:0] alone and does not look at ``beam_valid``.

A cluster keeps the spare bits of the beam words in the order in which the
words arrive, and takes them in the same order as it dispatches the beams.
The top must therefore write the 64 beam words of a packet in index order,
as it does. A packet cut short leaves the order right, because the next
complete packet writes all 64 again. As in the base revision, the top sends
beam words only while the cluster is idle. A beam word that reaches a cluster
during score would shift the ring in place of a dispatch and could be taken
by a scorer as a pair, so the factors of that score command's beams are
undefined.

While ``ENABLE`` is 1, a cluster writes each count back in the three cycles
after the slot's log-weight has left the weight collector. It reads the slot
from the current bank and writes the word back with the new byte. The
next slot's log-weight waits for that write, so ``lw_valid`` pulses are at
least four cycles apart, and ``ctl_done`` of the score command follows the
write of the last active slot. The count writes can lengthen scoring but
never change a result. Scoring with ``ENABLE`` at 1 meets the same bound as
the base revision, 2,100 x 4 / N cycles a particle at N marchers.

Order of accesses in the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where two requests can meet, the outcome is as follows.

* A write to ``FACTORk``, ``RANGE_CONTROL`` or ``SHORT_MARGIN`` while
  ``STATUS.BUSY`` is 1 is refused. A write that the core carries out in the
  cycle in which a command or a packet's first word is accepted applies to
  that command or update, as section "Busy and the order of accesses" gives
  for every setting.
* A read of ``SHORT_SUM`` or ``SHORT_MAX`` that the core carries out in the
  cycle in which an update ends already returns the new figure, as a read of
  ``UPDATE_COUNT`` does.
* In a cluster, the count write of a slot and a beam setup read of the
  current bank can fall due in the same cycle. The count write goes first and
  the beam setup waits.
* Motion and the exchange never use the particle banks during scoring, so
  they never meet a count write. The normalization pass starts only after
  every cluster has completed the score command, so it always reads the
  counts of the same update.
* The factors change only while ``STATUS.BUSY`` is 0, and the spare bits of
  the beam words are written only while a cluster is idle, by beam
  reception. Both are read only while a cluster scores, so a read never
  meets a write.
