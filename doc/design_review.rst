Tarboro-PFE design review
=========================

The plan was reviewed by engineers who had no part in it. They read only the
requirements and the plan, and worked concrete cases through it step by step
to find faults that they could show. Rows R1 to R13 are their findings, and
rows S1 to S5 and S15 are later cases of the same kind. The plan and the Tarboro-PFE
interface now carry the fixes. The last column names the test case or check
that covers a fix, and a fix counts as shown only once that check passes in a
recorded run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Nothing writes the particle banks after reset, so the first motion
       pass reads words that were never written, and every weight, sum and
       pose after it is unknown.
     - serious
     - An Init command writes a set around a programmed pose, with noise of
       its own scales.
     - Bench run ``xcheck``, the refused update before Init in bench run
       ``errors``, and case ``smoke`` in bench run ``cases``
   * - R2
     - The host reloads the window 60 cells further east. The particles keep
       their old coordinates (x 188.0 where 128.0 is right), the beams
       clamp and the pose jumps by 6 m. A particle moved below 0 wraps to
       255.
     - serious
     - A Shift command adds a signed offset in whole cells without rotation
       or noise. x and y saturate at the window edge.
     - Case ``shift_edge`` in bench run ``cases``
   * - R3
     - With 16 active particles a cluster, samples spaced over 1,024 slots
       and sent to cluster k div 256 leave one or two distinct particles in
       each cluster, where equal weights should keep all 64.
     - serious
     - The active count n is a power of two. Samples are spaced by W / 4n
       and sample k goes to slot k mod n of cluster k div n. Inactive slots
       take no part.
     - Case ``equal_weights`` in bench run ``cases``, and bench run
       ``updates`` (n = 1, 16 and 256 against the model)
   * - R4
     - If each particle's beams are dealt out in turn, the busiest marcher
       gets ceil(64 / N) of them. At N = 3 that is 22 beams of 131 cycles,
       2,882 cycles against the 2,800 allowed.
     - serious
     - Beams form one stream across particles, each tagged with its
       particle, and go to the next free marcher. The budget is 10 cycles a
       beam beyond its steps.
     - Bench run ``workload`` at the chosen ``NUM_MARCHERS`` of 4 (1,964
       cycles), and the cluster's unit bench (``tests/unit/cluster/run.sh``)
       at 3 and 6 marchers (2,617 and 1,313 cycles against 2,800 and 1,400)
   * - R5
     - A register with a synchronous reset and an enable is gated on the
       enable alone. With the pose stream stalled, ``tvalid`` stays 1
       through a full core reset and the old pose is taken afterwards.
     - serious
     - The enable of each clock gate includes the reset.
     - Bench run ``core_resets`` (reset with the pose stream stalled), and
       sign-off equivalence of the gated netlist
   * - R6
     - A direction entry on an axis needs an infinite step. Saturated at
       256 cells in 8.8, an east ray from (100.5, 50.9) changes row after 26
       cells and stops on the wrong cell.
     - serious
     - Entry i is centred at (i + 1/2) x 360/256 degrees. The largest step
       is 81.5 cells and the stepper's distances stay below 202 cells.
     - Case ``rays`` in bench run ``cases``
   * - R7
     - A 12-cycle core reset during an APB write of a command. The APB side
       ends the access with ``pslverr``, but the core leaves reset, sees the
       request still high and runs the command. A read during a long core
       reset holds ``pready`` low for the whole reset.
     - serious
     - ``rst_n`` lasts at least 28 ``clk`` cycles. The core ignores a
       request that is high at its release until it has seen it low, and
       each access ends with ``pslverr`` while the core is seen in reset.
     - Bench run ``core_resets`` (28-cycle reset in each cycle of a
       ``COMMAND`` write), bench run ``registers`` (accesses during a long
       core reset) and bench run ``random``
   * - R8
     - A core reset alone in the middle of a map load leaves 28 beats owed
       by the slave. The next load takes them as its own, and each later
       tile is 28 beats out of place.
     - serious
     - ``rst_n`` is asserted only together with the interconnect port's
       reset. The reader counts each burst's beats against ``rlast``, checks
       ``rresp`` and reports a map error.
     - Bench run ``core_resets`` (reset in mid-load with the slave), and
       bench run ``errors`` (early or late ``rlast`` and error responses)
   * - R9
     - The six 256x64 macros block the whole 42 um strip, and bank B and
       the beam buffer need channels. In a 126 x 97 um core the final
       revision places at 56 to 60%, not 54%.
     - serious
     - First estimate of the cluster core 131 x 101 um with the strip and
       channels counted as blocked, and a top die of about 560 x 200 um.
       Both are sized again after the first synthesis.
     - Utilization check at placement, and the outline in the limits at RTL
       freeze
   * - R10
     - The mean pose needs the cosine and sine of each heading at the top,
       but no top unit has a source for them and the exchange word has no
       room to carry them.
     - minor
     - A constant quarter-wave table in the normalizer, indexed by the
       heading's top 8 bits in the direction table's bins.
     - Pose heading against the model in bench runs ``updates`` and
       ``cases``
   * - R11
     - Settings held in both domains drift apart. After an APB reset alone
       the APB copy of the particle count reads 256 while the clusters run
       16.
     - minor
     - All registers are in the core domain. The APB side holds only the bus
       state and the handshake.
     - Bench runs ``apb_resets`` and ``registers``
   * - R12
     - Without M6 straps in the band, M5 alone carries the current past the
       SRAM under it. The drop is 2.0% with the band fed from both sides and
       7.9% at the core edge, against the cluster's 1.5%.
     - minor
     - The M6 straps continue through the band at their normal pitch, and
       the band is about 38 um tall so that a third of the M6 tracks stay
       free.
     - Sign-off IR drop of the cluster, and the floorplan check of the
       band's free tracks
   * - R13
     - The copy phase was given as 256 to 1,024 cycles. One walk in order
       feeds one destination at a time, so it takes at least N cycles and
       about N + N/4 when all the weight is on the last particle.
     - minor
     - The plan gives N to about N + N/4 cycles.
     - Case ``last_weight`` in bench run ``cases``
   * - S1
     - All four clusters load the same seed at Init and draw the same noise,
       so each cluster holds a copy of the same cloud.
     - serious
     - The top writes each cluster its own seed, ``SEED`` ^ C[k], before
       each Init.
     - Case ``seeds`` in bench run ``cases``
   * - S2
     - A beam that finds no wall within its march is scored as if a wall
       stood where the march stopped, so a long reading in open space
       penalizes a particle that is in the right place.
     - serious
     - Without a hit the error is 0 when the reading is at or beyond the
       free distance.
     - Case ``rays`` in bench run ``cases``, and bench run ``workload``
   * - S3
     - A core reset in mid-packet leaves the rest of the packet on the
       stream. Counted from the reset, its tail is taken as the start of the
       next packet, and all later packets are misaligned.
     - serious
     - Packets are delimited by ``tlast`` alone. A packet of the wrong
       length is consumed, flagged and discarded.
     - Bench run ``errors`` (``tlast`` early and late), and bench run
       ``core_resets`` (reset in mid-packet)
   * - S4
     - A register write during an update has no defined effect, so an
       update can mix old and new settings and no model can predict it.
     - serious
     - Writes to the settings are refused with ``pslverr`` while the engine
       is busy. A write in the same cycle as the start is applied first, and
       the beam stream is not ready in the cycle of a ``COMMAND`` write.
     - Bench run ``errors`` in both revisions. It refuses writes while
       receiving and during an update. ``SIGMA_XY`` and ``INV_VAR``
       written in the cycle of a packet's first word are accepted and the
       update matches one run with the new value, and one cycle later they
       are refused. A Shift written with the first word offered from three
       cycles before to two cycles after finds the stream not ready in the
       write's cycle. The bench sees that cycle only as the fall of
       ``s_axis_beam_tready`` in a ``COMMAND`` write and takes the same
       latency for every register. Other settings, Init and load map are not
       timed.
   * - S5
     - On rays close to an axis the tile walker's crossing distances reach
       772 cells, overflow 8.8, and the walker fetches the wrong tiles.
     - serious
     - The walker's distances have ten integer bits (unsigned 10.8).
     - Case ``rays`` in bench run ``cases``, and the marcher unit test
   * - S15
     - A core reset that falls after the core has answered an APB access,
       but before the APB side has taken the answer. The APB side acts on
       an acknowledge sampled before the reset and takes the response that
       the reset has cleared, so a read of ``ID`` ends without ``pslverr``
       and returns 0, and a write of ``SEED`` or a Shift ends without
       ``pslverr`` although the reset undoes it.
     - serious
     - The response and the APB side's access word have no reset and
       change only when the next access starts. The interface states that
       an answered access can end normally up to the third ``pclk`` edge
       after the core enters reset, with the value that it read, and that
       the reset undoes its write or cancels its command.
     - Bench run ``apb_core_reset`` (a 28-cycle reset falling in each
       ``clk`` cycle of a read of ``ID``, a write of ``SEED`` and a Shift)

Range-noise revision
--------------------

A later review, which read only the requirements and the plan, covered the
range-noise revision after its second patch and found rows S6 to S14.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S6
     - The top's pair counter advances in every cycle, so a cluster's beam
       port carries pair 5, a beam word and then pair 7. A port check written
       from "counts up by one a cycle" expects pair 6 and fails after every
       beam word. Nothing said that a scorer takes a pair without looking at
       ``beam_valid``.
     - minor
     - The pair index advances in every cycle, beam-word cycles included,
       and a scorer does not look at ``beam_valid``.
     - Top unit testbench, pair check at the beam ports of clusters 0 and 3
   * - S7
     - A beam word at a cluster's port during score shifts the spare-bit
       ring in place of a dispatch, so the later beams take a neighbour's
       factor. No rule excluded it.
     - minor
     - Beam words are sent only while the cluster is idle, and one sent
       during score leaves the factors of that score command undefined.
     - Top unit testbench, no beam word at the beam ports of clusters 0
       and 3 between a score command and its ``ctl_done``
   * - S8
     - A 40-word packet sets ``BUSY`` after word 0 and starts no update.
       Nothing said when ``BUSY`` clears, so a ``FACTORk``,
       ``RANGE_CONTROL`` or ``SHORT_MARGIN`` write after its ``tlast`` could
       be refused or accepted.
     - minor
     - As the RTL does, ``BUSY`` clears in the cycle after such a packet's
       ``tlast``. A write in the ``tlast`` cycle is refused and one in the
       next cycle is accepted. A one-word packet never sets ``BUSY``.
     - Bench run ``range_noise``. ``FACTOR10``, ``RANGE_CONTROL`` and
       ``SHORT_MARGIN`` are refused in the ``tlast`` cycle of a 40-word
       packet and accepted in the next, and accepted in the cycle of a
       one-word packet and in the cycle after it. Bench run ``errors`` does
       the same with ``SEED`` from two cycles before to one cycle after, in
       both revisions. ``BUSY`` itself is seen only through these outcomes,
       since a ``STATUS`` read cannot be placed on one cycle.
   * - S9
     - The revision's first order rule applied a write "in the cycle that
       starts an update", and the plan starts an update once the packet is
       complete. A ``FACTORk`` write in the ``tlast`` cycle is in fact
       refused, since ``BUSY`` has been 1 from the cycle after word 0.
     - minor
     - The rule uses the base wording: a write carried out in the cycle in
       which the command or the packet's first word is accepted applies to
       it.
     - Bench run ``range_noise``. ``FACTOR10`` (the factor of beam 0),
       ``RANGE_CONTROL`` and ``SHORT_MARGIN`` written in the cycle of the
       packet's first word are accepted, and the pose, ``SHORT_SUM`` and
       ``SHORT_MAX`` match an update run with the new value. One cycle later
       they are refused and the update keeps the old value. No write can
       share a cycle with a ``COMMAND`` write, since both come through the
       one APB port, so the command half needs no run.
   * - S10
     - After an update with ``ENABLE`` at 1 and ``RANGE_CONTROL`` then
       cleared, an exchange read at a cluster port returns non-zero counts
       until the next Init, motion or Shift, against "the reserved byte
       stays zero". The top's ports do not show it.
     - minor
     - Init, motion and Shift write the byte as zero, and scoring does not
       write it.
     - Cluster unit testbench with the revision on the final RTL
       (``tests/unit/cluster/run.sh --revision 1``, run by
       ``make final-bench``), case ``counts`` at four marchers. The counts of
       an enabled score stay through a score with ``RANGE_CONTROL`` cleared,
       and after Init, motion and Shift the exchange port reads the byte as
       zero. Not run at three or six marchers.
   * - S11
     - The count writes were set against "the 136 cycles left", a bench
       result at four marchers alone. At 10 cycles a beam the margins are
       21.3, 20.0, 14.4 and 10.6 cycles a particle at 3 to 6 marchers, so
       three cycles fit, but "at most about three cycles a particle" could
       not be checked.
     - minor
     - The plan gives the margin at each count. The interface leaves the
       scoring time with ``ENABLE`` at 1 unspecified.
     - The same testbench, case ``throughput`` on an empty map. With
       ``ENABLE`` set a particle takes 2,616.9, 1,962.2 and 1,312.8 cycles
       at 3, 4 and 6 marchers, 0.1 cycles more than with it clear, against
       margins of 21.3, 20.0 and 10.6 and within 2,800, 2,100 and 1,400.
       Five marchers and maps with hits are not timed.
   * - S12
     - Two cell figures for the revision, about 30,900 cells in the sizes
       table and about 6% in the revision section.
     - minor
     - One figure, from the second placement: 31,433 cells, 6,351
       flip-flops and 4,718.4 um\ :sup:`2`.
     - Utilization check at placement of the final cluster
   * - S13
     - The floorplan table derived 54% and 50% from a 131 x 101 um core,
       but the die is 142.236 x 109.89 um, so the plan no longer showed that
       the revision places at 54%.
     - minor
     - The free area is recomputed for the present outline, 8,656.8
       um\ :sup:`2` of rows, with 51.5% for the base and 54.5% for the
       revision at placement.
     - Utilization check at placement of both revisions
   * - S14
     - "Base cases unchanged on the final RTL" fails for a case that reads
       ``CAPS`` (0x404 in the base, 0x414 in the final revision) or expects
       ``pslverr`` at offset 0x080.
     - minor
     - These cases read the revision from ``CAPS``, and every other base
       case runs unchanged. The top unit testbench reads the revision from
       ``CAPS`` as well and checks the revision's registers in revision 1.
     - Bench run ``registers`` and the top unit testbench

The review did not check the timing of the new paths from a cluster's beam
pin register to its scorers, nor the power of the beam bus, which now
toggles in every cycle on about 35 nets into the four clusters' pin
registers. It did not count either as a fault. The second placement met
setup with an ideal clock, but the final cluster has not been routed or
timed with its clock tree, and the power of the beam bus has not been
estimated.
