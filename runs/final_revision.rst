Final revision: first placement of the cluster
==============================================

The range-noise patch (``eco/range_noise.patch``) was applied by
``make final-rtl`` and the cluster was built through placement with the base
scripts and outline, on four cores, at 3890d57 with the patched copy::

   make -f flow/Makefile.flow LEVEL=pfe_cluster VARIANT=final NUM_CORES=4 synth place
   make -f flow/Makefile.flow LEVEL=pfe_cluster VARIANT=final -k check

The floorplan, macro, M6-band, Vt and chain checks pass. Utilization does
not::

   utilization: 5122.1 um2 of cells in 8656.8 um2 of rows
   utilization: 59.2% against 52.0 to 56.0% for final
   utilization: FAIL

======================== ============== ==============
Placed cluster           Base (2eee8ba) Final
======================== ============== ==============
Cell area                4,460.6 um2    5,122.1 um2
Utilization of the rows  51.5%          59.2%
Flip-flops               5,992          6,730
Cells                    \-             33,210
Setup slack, ideal clock +154.2 ps      +200.5 ps
======================== ============== ==============

The revision adds 14.8% of cell area against the 8% that the outline was
sized for. Most of it is the 738 new flip-flops (the 16 factors of 16 bits,
the 64 x 4 array of spare bits, the margin, the held particle word of the
count write and the counts) and the four 16-bit factor multiplexers, one in
each scorer. Since the outline is fixed for both revisions, the patch must
shrink by about 390 um2 of cells to place at 54%. Selecting the factor once
in the beam setup and sending its 16-bit value with the beam to the scorer
would remove three of the four multiplexers and the factor table's fan-out
to the scorers. That change has not been made or measured.

Final revision: second placement
================================

A synthesis of the first patch with the hierarchy kept, using the flow's
libraries and clock gating, showed where its area went. The cluster control
wrote its 16 factors through an indexed store, which gave each of the 256
bits a hold multiplexer of its own. Each scorer carried a 16-way factor
multiplexer, the 64 x 4 spare-bit array had a 64-way read and a write decode,
and the count write held a 56-bit word, its slot and its count. Even with
those built lean, a cluster that keeps its own copy of the factor table
needs about 620 more flip-flops than the base, and two such versions of the
patch placed at 56.2% and 56.8%.

The second patch (97c24ac) is built as follows.

* The factors stay in the top, whose register block already holds them for
  readback. The top sends them on the beam port in every cycle without a
  beam word, two at a time with ``beam_valid`` at 0. A scorer takes its
  beam's factor from these pairs while it squares the error (12 cycles,
  against 8 for a round of pairs) and keeps it in its cost register, which
  is free until the clamp.
* The spare bits are kept in a 64 x 4 ring. A beam write shifts a select in
  and a dispatch turns the ring by one, so the ring needs neither a write
  decode nor a read multiplexer. This relies on the top writing a packet's
  beams in index order, which it does.
* Each marcher has a queue of two selects beside the beam setup's count of
  beams in flight, so the select does not travel through the marcher.
* The count write reads the slot in its second cycle and writes the word
  back from the bank's output in its third, so nothing is held.

The cluster keeps ``INV_VAR`` and uses it while the enable is clear, so its
own ports then behave as the base cluster's. The change is visible at the
cluster ports only, where the Tarboro-PFE interface, section "Range-noise
revision", now gives the factor pairs and the beam order. The APB
registers, the streams and the reference model are unchanged.

The patch was applied and the cluster synthesized and placed in the base
outline on two cores::

   make final-rtl
   make -f flow/Makefile.flow LEVEL=pfe_cluster VARIANT=final NUM_CORES=2 redo-synth
   make -f flow/Makefile.flow LEVEL=pfe_cluster VARIANT=final NUM_CORES=2 place
   make -f flow/Makefile.flow LEVEL=pfe_cluster VARIANT=final NUM_CORES=2 -k check

Every check passes::

   utilization: 4718.4 um2 of cells in 8656.8 um2 of rows
   utilization: 54.5% against 52.0 to 56.0% for final
   scan chains: PASS cover: 6351 scan flip-flops, 0 on no chain, 0 on more than one

======================== ============== ============== ==============
Placed cluster           Base (2eee8ba) First patch    Second patch
======================== ============== ============== ==============
Cell area                4,460.6 um2    5,122.1 um2    4,718.4 um2
Added to the base        \-             14.8%          5.8%
Utilization of the rows  51.5%          59.2%          54.5%
Flip-flops               5,992          6,730          6,351
Cells                    \-             33,210         31,433
Setup slack, ideal clock +154.2 ps      +200.5 ps      +161.2 ps
======================== ============== ============== ==============

The units that the patch touches, from the synthesis with the hierarchy
kept (cell area before the scan swap, in um2):

================== ====== =========== ============
Unit               Base   First patch Second patch
================== ====== =========== ============
Cluster control    135.6  310.3       142.9
Beam setup         170.9  303.1       278.9
Four scorers       504.4  737.6       570.8
Particle store     36.1   68.1        47.8
Weight collector   120.2  149.9       149.9
================== ====== =========== ============

Note that ABC maps the flat cluster as one network, so a small change to the
patch can move the synthesized area by up to about 100 um2 either way. The
figures above are those of the committed patch.

With the enable clear, the patched RTL passes the ten runs of the testbench
(``updates``, ``cases``, ``workload``, ``registers``, ``errors``,
``core_resets``, ``apb_resets``, ``apb_sweep`` and ``random`` with seeds 1
and 2) under Verilator, and each log matches the base RTL's line for line
and to the cycle. The one exception is ``registers``, which runs 360 ns
shorter because with ``CAPS`` revision 1 the testbench does not check
offsets 0x080 to 0x0FC as unmapped. The four-state check passes under
Icarus. The cluster unit testbench passes at 4, 3 and 6 marchers, run with
the ``PROCASSINIT`` lint warning off, since that lint stops on the
assertion-arming registers of the base RTL as well. The top unit testbench
fails exactly its two checks of revision 0 (``CAPS`` reads 0x414, and offset
0x080 is mapped), as it did on the first patch. ``make model-test`` passes.

With the enable set, two scratch cases written from the model (the
revision on with 8 and with 256 particles a cluster, random spare bits, 16
different factors, a margin of 0x0300 and then 0, and an update with the
revision off) pass against the model, and a copy of the RTL whose scorer
takes the wrong half of the pair fails the first of them. These cases are
not committed, since the bench checks of the revision are to be written by
someone other than the patch's author.

Not run: the mutant and coverage runs, sign-off, the clock tree and routing
of the final cluster, the marcher unit testbench (the marcher is
unchanged), and any run of the top. The top's extra logic (a three-bit
count and an 8-way multiplexer of 32 bits beside its factor registers) has
not been synthesized, and the power of the beam port, whose data now
changes in every cycle of scoring, has not been estimated.

Final revision: bench checks
============================

The revision's bench checks were written from the Tarboro-PFE interface,
section "Range-noise revision", without reference to the patch, and run at
4977d82 on two cores::

   make final-bench

The target applies the patch, builds the testbench on ``build/rtl_final``,
runs the ten base runs and ``range_noise`` with ``+revision=1`` and then the
top unit testbench, and took about two minutes. Every run passes on the
final RTL, so no miss was found. The same testbench without ``+revision``
passes the ten base runs on ``rtl/``, and each log matches that of the
previous testbench line for line apart from the wall time. The top unit
testbench passes on both RTLs, reading revision 0 and revision 1 from
``CAPS``.

=========================== ========== ==========
Run                         Base RTL   Final RTL
=========================== ========== ==========
Ten base testbench runs     10 PASS    10 PASS
``range_noise``             \-         PASS
Top unit testbench          PASS       PASS
=========================== ========== ==========

Each new check was seen to fail once on a bad input. The RTL inputs are
copies of ``build/rtl_final`` with the one line named changed, and none of
them is committed.

============================================ ============================================== ====================================================
Check                                        Bad input                                      First failure
============================================ ============================================== ====================================================
``CAPS`` against ``+revision``               base RTL with ``+revision=1``                  ``registers``: CAPS reads 00000404, expected revision 1
Revision settings refused while busy         ``RANGE_CONTROL`` accepted while busy          ``errors`` and ``range_noise``: write ended without pslverr
Reset values                                 ``SHORT_MARGIN`` reset 0xFFFE                  ``registers`` and top unit testbench
Offsets 0x0D0 to 0x0FC refused               offset 0x0D0 decoded as mapped                 ``registers`` and top unit testbench
``SHORT_SUM`` and ``SHORT_MAX`` read-only    both writable                                  ``registers`` and top unit testbench
Poses of the final cases, pair check         factor pair halves swapped                     ``range_noise`` pose 1, top unit testbench pair 0
Forwarding of ``SHORT_MARGIN``               sent to ``cfg_addr`` 0x32                      ``range_noise`` pose 1, top unit testbench
Update with the revision off                 clusters' enable forced on by any write        ``range_noise`` pose 2 of ``final_range_n2``
Figures cleared by a core reset              ``SHORT_SUM`` kept through reset               ``range_noise``: SHORT_SUM reads 00000200, expected 0
``SHORT_SUM`` and ``SHORT_MAX`` of the cases expected value of update 1 off by one          ``range_noise``: case line 668, or 669
No beam word during score                    a beam word every eighth cycle                 top unit testbench: beam word 5 during score
============================================ ============================================== ====================================================

Not run: the four-state check and the top unit testbench's integration
build on the final RTL, the cluster unit testbench with the revision,
sign-off's bench, coverage and mutant runs with the final RTL, and any
gate-level run. Review rows S8 to S11 stay uncovered: a write in the cycle
after a discarded packet's ``tlast`` or in the cycle of a start, the
reserved byte at a cluster's exchange port after the revision is switched
off, and the scoring time with ``ENABLE`` set. The beam-port checks are
made only in the top unit testbench, on the cluster stand-in.

Final revision: sign-off configuration and function checks
==========================================================

The final revision is judged at each level by a configuration of its own,
``signoff/pfe_cluster_final.toml`` and ``signoff/pfe_top_final.toml``. Each
includes the locked limits of its level and keeps the base's levels, clocks,
modes and port names. Its design description (``designs/pfe_cluster_final.json``
and ``designs/pfe_top_final.json``) names the patched copy in
``build/rtl_final`` in place of ``rtl/``, and its bench runs are the base runs
with ``+revision=1`` and ``range_noise`` added, 4 at the cluster and 11 at the
top. The layout files are those of the ``final`` variant. A ``[frozen]`` table
holds the pins, their order and the outline to the base layout of the same
level, and that check is the pin comparison of the hand-off.

The base cluster's allowance for ``beam_data[31:28]`` unread is not carried
over. In the final cluster's synthesized netlist each of the four bits drives
the D input of its input register (``beam_data_q[28]`` to ``beam_data_q[31]``),
so the revision reads them. The allowance for ``test_mode`` stays.

You run the whole sign-off of the revision with::

   make signoff VARIANT=final

It writes ``build/rtl_final`` first and then runs the same stages as the base,
with the final configurations (d1360d2). Only the RTL files whose text changed are
replaced, because the flow synthesizes again whenever an RTL file is newer
than its netlist. Note that the four-state check in that target still reads
``rtl/``, so it judges the base RTL.

Function checks on the final RTL
--------------------------------

The configurations were committed at 60d93aa and run on three cores, each
group with its own output folder::

   signoff run signoff/pfe_cluster_final.toml --only lock,design,bench -j 3 --out build/signoff_final_function_pfe_cluster
   signoff run signoff/pfe_top_final.toml --only lock,design,bench -j 3 --out build/signoff_final_function_pfe_top
   signoff run signoff/<level>_final.toml --only coverage -j 3 --out build/signoff_final_coverage_<level>
   signoff run signoff/<level>_final.toml --only mutants -j 3 --out build/signoff_final_mutants_<level>

Every check that ran passes::

   PASS  bench        7 of 7 items passed, 120 s
           note: the runs took 71 s in all; over 40 s makes gatesim and mutants slow
   SIGNOFF PARTIAL pfe_cluster-final (not signed off): 3 passed; not run: ...
   PASS  bench        15 of 15 items passed, 111 s
           note: the runs took 85 s in all; over 40 s makes gatesim and mutants slow
   SIGNOFF PARTIAL pfe_top-final (not signed off): 3 passed; not run: ...

The bench runs take 71 s at the cluster and 85 s at the top, against the 40 s
that the command advises, because ``range_noise`` alone takes about 26 s.
Gate-level and mutant runs of the revision take longer for that reason.

The base figures come from the CI run of a fresh clone at 3890d57, on the
same base RTL.

============================ ============ ============= ========== ==========
Check                        Cluster base Cluster final Top base   Top final
============================ ============ ============= ========== ==========
lock, design, bench          PASS         PASS          PASS       PASS
Bench runs                   3            4             10         11
Scoring cycles a particle    1,964        1,964         1,964      1,964
Lines covered                99.61%       99.63%        99.25%     99.28%
Branches covered             99.04%       99.10%        98.81%     98.77%
Mutants caught, all          27 of 30     27 of 30      28 of 30   27 of 30
Mutants caught, control      19 of 20     20 of 20      18 of 20   18 of 20
============================ ============ ============= ========== ==========

The lines and branches left uncovered are those of the base (unreachable
case defaults and the weight collector's saturation), so every line and
branch that the patch adds is reached. The cluster's three
surviving mutants are the ones already reviewed on the base: the tile
walker's north edge, the window of particles in flight in the beam setup and
the weight collector's valid bit during reset. Five of the cluster's catches
came from ``range_noise``, among them the spare bits of the beam word, the
scorers' short flag and the weight collector's counts.

The top's five survivors include four reviewed on the base: the exchange's
write valid during reset, a map bank's read enable, the decode of the
odometry heading register and one bit of the normalizer's slot count. The
fifth is new to the draw, though its RTL is unchanged by the patch. It holds
the first stage of the APB reset synchronizer at 1, so the APB side leaves
reset one ``pclk`` cycle earlier, still within the six cycles after release
that the Tarboro-PFE interface allows in its section "Clocks and resets". At
the top ``range_noise`` caught one mutant, in the register block's factor
pair index. The mutant runs took 23 minutes at the cluster and 24 at the
top.

The scoring figure comes from the ``workload`` run, in which the revision's
enable is clear. Scoring with the enable set is still to be measured.

What the sign-off command cannot check
--------------------------------------

The lock binds a configuration to a locked limits file by the
configuration's file name. For ``pfe_cluster_final.toml`` and
``pfe_top_final.toml`` it finds no locked limits file of that name and checks
only that the locked files are unchanged (1 of 1 items). A scratch copy of
the final cluster configuration without the include passed the lock with a
note that its limits are its own. The final configurations therefore include
the locked limits by review, and the lock would not notice if one stopped.

The command freezes RTL only through the lock, which compares committed
files with their locked copies. This project's lock holds the two limits
files alone, and a copy written under ``build/`` cannot be locked, so no
check of the command shows that ``build/rtl_final`` is the frozen base with
the range-noise patch applied. That rests on ``make final-rtl``, which
applies the patch to a fresh copy of ``rtl/`` with no fuzz and stops if a
hunk does not fit.

Not run
-------

The layout groups were not run, because the final layouts are still being
built. That leaves out gatesim, size, equiv, rtl, structure, crossings,
frozen, every timing, layout and deck check, levels, goals, faults and
record. The first whole run of each level must add its figures to
``runs/signoff.csv`` with ``--record``, since the file holds no rows for
``pfe_cluster-final`` or ``pfe_top-final``. ``make signoff VARIANT=final``
itself was not run.

The four-state check now runs on the final RTL (``make xcheck VARIANT=final``,
which applies the patch and passes ``+revision=1``) and passes, as it does on
the base RTL. Pointed at a missing RTL folder it fails.

Final revision: cluster to GDS, top to global route
===================================================

The patched cluster was built to GDS at d990a09 with the base scripts and
outline. It routed with no marker, the ECO stage found nothing to repair,
and its own sign-off configuration gives SIGNOFF PASS in 29 checks, the
frozen pins, pin order and outline among them (*Whole sign-off runs*,
section *Sixth pass*). The layout checks pass on it as on the base::

   utilization: 62.7% against 52.0 to 56.0% for final
   utilization: 929 clock-tree buffers, so this is a later stage, reported and not judged
   vt_share: SLVT share 0.0% against at most 35.0%
   m6 band: 584 free tracks in the band, 1717 M6 tracks over the die
   floorplan: 0 failed

Its views were written one corner a session, and the top was built on them
with the base scripts to global route, with no overflow. There the flow read
+2.7 ps of setup, but the stage timing in sign-off's order (the SDC read
after the wires) read -27.9 ps at SS::

   _35942_/ENA (ICGx1_ASAP7_75t_R)      1615.62 1643.52  -27.90 (VIOLATED)
   u_sequencer.engine_active$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1738.48 1758.73  -20.24 (VIOLATED)

The path runs from ``m_axis_pose_tready`` on the east edge through four wire
buffers (about 300 ps) to the sequencer's clock gate, whose clock arrives
170 ps before the register that the port budgets count from. The stock
repair at global route had worked against the register that the tree stage
picked (*Port budgets in the flow's and sign-off's sessions*). The top's flow
now repairs again after global routing with the constraints read on the
global routes (``flow/pfe_top/grt_repair.tcl``, db1dc13). On this top it
took 65 seconds::

   grt_repair: picked again, setup WNS -27.9 ps, hold WNS 19.5 ps
   [INFO RSZ-0051] Resized 5 instances: 2 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0032] Inserted 2 hold buffers.
   grt_repair: repaired, setup WNS 3.1 ps, hold WNS 20.0 ps

============================== ================== ==================
Top at global route            Base (clean run)   Final revision
============================== ================== ==================
Standard cells                 32,664             36,518
Standard-cell area             3,962.8 um2        4,372.9 um2
Hold buffers from the tree     6,106              6,097
Overflow                       0                  0
Wire length                    \-                 491,408 um
Setup at SS, sign-off's order  \-                  +3.1 ps
============================== ================== ==================

The base top of the clean run was built before that hook, and its routed
ECO stage read +21.9 ps of setup at SS in sign-off's order. The final top's
detailed route was started twice and stopped both times: first after 12
minutes, because two top routes would not fit in memory, and then after its
third pass, because the base top's ECO had shown that its placement left
APB input buffers far from their pins. The final top was placed again at
1538bd4 with the input buffers moved to their pins and the slew repaired after
the timing repair at global route (*Top detailed route, first try*, section
*Fifth top to global route*)::

   place repair: 48 cluster outputs buffered at their pins
   place repair: 87 input buffers moved to their pins
   grt_repair: picked again, setup WNS -17.6 ps, hold WNS 19.6 ps
   grt_repair: repaired, setup WNS 1.7 ps, hold WNS 20.0 ps, 0 slew and 0 load violations

Its global route has no overflow. Its detailed route, finish and sign-off
runs are not yet done.

Both range-noise layouts were then routed in the tenth pass of
``runs/signoff.rst``, with no marker at either level, and the top's clock
pins were repaired on its routed database (``runs/top_clock.rst``, *Clock
pins repaired on the routed database*). Their pictures, signal wires shown,
are ``runs/cluster_final_routed.png`` (the tenth pass's range-noise cluster)
and ``runs/top_final_routed.png`` (its top after that ECO, at 665d2ad).
