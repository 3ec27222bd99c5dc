Reference model and test cases
==============================

The reference model (``model/pfe_model.py``) computes every result of
Tarboro-PFE to the bit, from the rules of *Tarboro-PFE interface*. It is a
Python 3.11 module that uses only the standard library and integer
arithmetic. The case generator (``model/gen_cases.py``) drives the model with
register writes, commands and beam packets, and writes each sequence together
with the expected pose beats as a test case under ``tests/cases/``. The
self-checking testbench replays these cases against the RTL.

What the model covers
---------------------

The model covers every part of the engine that decides a value at the ports:

* the register file as seen over APB, including the direction-table writes
  through ``DIR_INDEX``, ``DIR_LO`` and ``DIR_HI`` and the refusal of
  unsupported values;
* the map load, with the beat and tile layout of the occupancy window;
* the five xorshift generators, their seeds and the noise samples;
* Init, motion and Shift, with saturation of x and y;
* the ray march with its three stop rules, the hit and no-hit error rule, the
  beam cost and the log-weight;
* normalization with the exponent table, the prefix sums, the weighted sums,
  the division and the CORDIC arctangent;
* systematic resampling, the copy to cluster k div n, slot k mod n, and the
  pose beat with the low byte of ``UPDATE_COUNT``.

The final revision's range noise is in the model behind ``Engine(revision=1)``:
the 16 factors, the margin of a short reading and its clamp, the count in the
particle word's reserved byte, and ``SHORT_SUM`` and ``SHORT_MAX``. The
default, ``revision=0``, is the base revision, and every case under
``tests/cases/`` is generated with it except the three whose names begin with
``final_``, which the generator writes with ``--revision 1``. They are
described in *Tarboro-PFE testbench*, section Range-noise revision.

Timing is not modelled. ``SCORE_CYCLES``, the cluster counters behind
``STAT_DATA``, the busy rules, resets and the error paths of the AXI4 reader
and the beam stream are left to the testbench.

Readings of the specification
-----------------------------

Where *Tarboro-PFE interface* leaves room, the model reads it as follows, and
the RTL must agree:

* The start cell of a ray is not counted as entered. A ray therefore tests at
  most 121 cells for occupancy, the start cell and 120 entered cells, and the
  last of them is tested before the 120-cell stop applies.
* Init, motion and Shift touch only the active slots 0 to n - 1, and Init and
  motion draw three times for each active slot only.
* ``SIGMA_XY``, ``SIGMA_H``, ``INIT_SIGMA_XY`` and ``INIT_SIGMA_H`` are
  unsigned.
* Motion takes its direction entry from the heading before the step.
* The weighted sums and the pose use the particles after motion, that is the
  particles that were scored, before the copy.
* Only the values 1, 2 and 3 are accepted in ``COMMAND``. Other values,
  including those with bits above [1:0], are refused.

Running it
----------

Run these from the repository root:

.. code-block:: sh

   python3 model/gen_cases.py              # write every case
   python3 model/gen_cases.py rays smoke   # write only the named cases
   python3 model/gen_cases.py --revision 1 # write the final revision's cases
   python3 -m unittest discover -s model   # self-checks of the model

The generator is deterministic, since every seed is fixed in the script, and
it finishes in under twenty seconds, or about three minutes with
``--revision 1``, most of it in ``final_range_n256``. It prints the weight spread, the mean ray
length and the pose of each update as it goes, and it stops with an assertion
when a case no longer tests what it is meant to (for example when a weight
other than the last one survives in ``last_weight``). Commit the regenerated folders
together with any change to the model or the generator.

The self-checks compare the ray march with a floating-point walk on random
rays, check that the end of every full-length ray lies on the exact line,
check the CORDIC against ``math.atan2``, check the direction table and the
exponent table, and run updates with equal weights, with all weight on the
last particle and with a saturating Shift. Note that the arctangent as
specified is accurate to about 3.7 heading units (0.02 degrees), because the
16 angles are rounded to whole units, so the check allows 4 units.

Case format
-----------

Each case is a folder with three files. ``map.hex`` holds the occupancy
window as 512 lines of 32 hex digits, one AXI4 beat a line in beat order, most
significant digit first. The testbench serves it at the ``MAP_BASE`` that the
case writes. ``ops.txt`` holds one operation a line with numbers in hex, and
lines that begin with ``#`` are comments.

.. list-table::
   :header-rows: 1

   * - Operation
     - Meaning
   * - ``write ADDR DATA``
     - APB write, which must end without ``pslverr``
   * - ``read ADDR DATA``
     - APB read, which must end without ``pslverr`` and return ``DATA``
   * - ``command CODE``
     - Write ``CODE`` to ``COMMAND``, wait for its completion bit in
       ``IRQ_STATUS`` (bit 1 for code 1, bit 4 for codes 2 and 3), fail on a
       map error and clear ``IRQ_STATUS``
   * - ``packet``
     - The next 66 lines are the beam packet, one 32-bit word a line
   * - ``pose DATA``
     - Compare the next pose beat with the 16 hex digits of ``DATA``, wait for
       ``IRQ_STATUS`` bit 0 and clear ``IRQ_STATUS``
   * - ``cycles_max N``
     - Limit in decimal on the scoring cycles per particle (``workload`` only)

Every case starts from reset values. It writes ``MAP_BASE``, all 256
direction-table entries and the settings, sets ``CONTROL.ENABLE``, loads the
window and runs Init before its first packet.

``trace.txt`` is for debugging and is not read by the testbench. For each
Init and Shift it lists the particles that result. For each update it lists
every active particle after motion with its cost sum, log-weight and weight,
then M, W, the sums Sx, Sy, Sc and Ss, the pose, the resampling draw r and the
source particle g of each sample k.

Cases
-----

The scoring column estimates the cycles that a cluster spends scoring over
the whole case, as n x 64 x (mean ray length + 8) / 4 for each update. The
whole set comes to about 295,000 cycles.

.. list-table::
   :header-rows: 1

   * - Case
     - ``LOG2_N``
     - Updates
     - Scoring
     - What it tests
   * - ``smoke``
     - 0
     - 2
     - 1,200
     - A rectangular room with walls 20 to 40 cells from the start and some
       clutter, small noise and odometry with turns.
   * - ``update_n1``
     - 0
     - 3
     - 800
     - Particles in a corridor close to its wall, so that the weights differ
       strongly and resampling duplicates particles across clusters. Bits
       [31:16] of packet word 1 carry nonzero values, which must be ignored.
   * - ``update_n16``
     - 4
     - 2
     - 12,000
     - 64 particles in a room of 24 x 24 cells with two doors, inside a
       cluttered one. Pose sensitive (see below).
   * - ``update_n256``
     - 8
     - 1
     - 72,000
     - 1,024 particles in a closed room of 14 x 13 cells inside a dense map,
       with headings over the whole turn, so that the mean ray is 9.7 cells
       long. Pose sensitive.
   * - ``sensitive``
     - 3
     - 3
     - 21,000
     - 32 particles in a room by the east edge of the window. The room is
       open to the north, where rays run 120 cells, and has a door through
       which rays leave the window. Its walls and clutter stand in the first
       cell after a tile change as seen from inside. Pose sensitive.
   * - ``workload``
     - 4
     - 1
     - 33,000
     - Particles near the window centre with nothing occupied within 125
       cells, so that every ray runs 120 cells. It sets ``cycles_max 2100``
       for the throughput figure. ``INV_VAR`` is 0x4000, so half a cell of
       error costs 16. Each range is 0xFFFF, the longest end distance D of
       its ray over the particles, D - 1 or D - 16 to D - 31, so every cost
       is 0 and every weight equal, while the particles that reach D take the
       branch R < D of the no-hit rule. The generator checks that adding 1
       to every fourth beam of cluster 0, or costing half a cell of error on
       every fourth beam where the rule gives 0 (in cluster 0 or in all
       four), moves the pose for each of the four offsets.
   * - ``shift_edge``
     - 0
     - 4
     - 2,000
     - Init at x = 188.0 without noise, a reload of a window whose contents
       repeat every 60 cells in x, and a Shift of -60 cells, after which the
       pose reads x = 128.0 with the same weights. A Shift of +200 cells then
       saturates x at 0xFFFFF, and one of (-300, -120) cells saturates x and y
       at 0.
   * - ``rays``
     - 2
     - 16
     - 81,000
     - Rays on the entries next to both axes (0, 63, 64, 127, 128, 191, 192
       and 255) from twelve Init points without noise. Eight of them cover
       every value of x mod 8 and y mod 8 near the window centre, where rays
       run 120 cells, and four lie on or near the window edges. Motion noise
       is off for the first four points and spreads the particles over
       neighbouring cells for the rest. For a third of the rays an occupied
       cell sits six cells after the point where the ray changes row or
       column. The ranges include exact matches, values one unit off, values
       beyond the free space and values shorter than it. The window starts at
       0x00012300, which is not aligned to 8 KiB. Four more points lie on
       cell boundaries (60.0, 60.0), (200.0, 66.3), (70.6, 190.0) and
       (190.0, 200.0), where the first-crossing factor 256 - fx or
       256 - fy is exactly 256. Heading noise alone spreads their rays over
       the entries next to both axes in all four quadrants and a cost clamp
       of 8 keeps the weights close. The generator checks that cutting that
       factor to 0 in any one cluster, in x or in y, changes a pose.
   * - ``seeds``
     - 1
     - 10
     - 12,000
     - Five Inits with noise and ``SEED`` 0, 0x9E3779B9, 0xFFFFFFFF,
       0x12345678 and 0x78DDE6E4, so that cluster 0, cluster 1 and the
       resampling generator each start once from 0x6C078965. Each Init is
       followed by two updates, so the second pose depends on the copy made
       after the first. The generator checks that the clusters draw
       different particles, that the first copy of each Init is not the
       identity, and that the second pose moves when a bit of the
       resampling generator's start value is flipped. It prints how many of
       the 64 stuck bits of that value change a pose (49).
   * - ``equal_weights``
     - 4
     - 2
     - 8,000
     - Particles near the south-west corner facing it, with every range
       beyond the free space, so that every log-weight is 65535 and
       resampling keeps every particle in its own place.
   * - ``last_weight``
     - 8
     - 1
     - 47,000
     - 1,024 widely spread particles in a dense map. The ranges are those
       that particle 1023 (cluster 3, slot 255) measures, and every other
       particle is at least 256 below it, so every sample copies particle
       1023.
   * - ``table``
     - 2
     - 2
     - 4,700
     - A direction table with the standard cosines and sines but long steps
       near the axes. Within four entries of an axis the step across it is
       0xFFFF on the axis entry and the standard step plus 0x8000 on the
       others, and the step along it is doubled. 16 particles in a room
       with clutter aim 48 of the 64 beams within six entries of an axis,
       and most of their rays hit after crossings on both axes. The generator checks that every
       crossing distance t stays below 1024 cells (the 18-bit accumulators)
       and that clearing bit 15 of every ``step_x``, of every ``step_y`` or
       of both moves the pose of both updates.
   * - ``long_rays``
     - 3
     - 1
     - 12,700
     - 32 particles spread over several cells in the middle of a large room,
       with rays of 91 cells on average. Each marcher is still stepping when
       its next beam arrives, so it holds a waiting beam across a change of
       particle. The generator checks that neighbouring slots start in
       different cell columns and that most weights differ.

Settings of ``INV_VAR`` and ``COST_CLAMP`` are chosen per case so that the
best log-weights of an update differ by tens to hundreds of units.

Pose-sensitive cases
--------------------

The testbench sees a cluster only through the pose, so a fault in one
cluster shows only if it changes a pose beat. In most cases the particles of
one cluster carry almost no weight, or every beam reaches ``COST_CLAMP``, and
a wrong distance there goes unseen. The cases ``sensitive``, ``update_n16``
and ``update_n256`` are built so that every particle counts:

* ``INV_VAR`` is 0x0020, so that an error of e cells costs e x e / 8, and
  ``COST_CLAMP`` is 0x0400, which no beam reaches;
* the particles are spread over several cells, and in ``update_n256`` their
  headings cover the whole turn;
* the generator runs the motion of each packet ahead of time and keeps only
  bearings whose rays end alike for every particle (all hit within 8 or 10
  cells of each other, or none hit). ``update_n256`` keeps its even fan;
* each range lies at least a cell short of or beyond the ray of every
  particle (or at 0xFFFF for a beam that no particle's ray hits), so that a cell more or less changes the cost of two thirds of
  the beams in ``sensitive`` and of nearly all in the other two. Among the
  allowed ranges the generator picks the one that keeps the cost sums closest
  together, and every log-weight ends within 65 of the largest.

The generator checks each update of the three cases and stops when a check
fails:

* for at least 95 % of the particles of every cluster, both lw + 1 and
  lw - 1 in that particle alone move the pose beat (in fact every particle
  does in ``sensitive`` and ``update_n16``, and at least 248 of 256 in
  ``update_n256``);
* for every cluster, the pose moves when slot s of that cluster takes the
  particle word of slot s + 1 after motion, the last slot keeping its own,
  and the cluster is scored again. The last slot is not wrapped to slot 0
  because the weighted sums do not depend on the order of the particles, so
  a mere rotation cannot move the pose of the same update;
* no beam cost reaches ``COST_CLAMP``.

It prints these counts, the ray outcomes and how many hits follow a tile
change in both x and y (about half in ``sensitive`` and ``update_n16``, 30 %
in ``update_n256``).
