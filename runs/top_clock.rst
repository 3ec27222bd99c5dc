Top clock tree: port-register skew and leaf slew
================================================

The second routed top (layout of 040c117) failed sign-off's clocks check on
two counts::

   port_skew/func/SS/clk  0.098191 ns (at most 0.0625), u_pose_out.angle_state[0]$_DFF_P_/CLK
                          at 0.6782, mean 0.58; 64 of 351 port registers over
   slew/func/TT           79.618 ps (at most 60), u_pose_out.pose_x[19]$_SDFF_PN0_/CLK; 5 of 3504 pins over

Diagnosis
---------

The clock arrival of every port register was read from that run's SS
parasitics in ``sta``, with the port registers found by tracing each data
port through logic to the first flip-flop. The 64 registers over the bar are
the pose stream's 64 data registers. They sit behind one clock gate whose
subtree is shallower than the rest, and arrive at 500 to 520 ps against a
mean of 580 ps. On the late side, a few free registers of the pose and map
units arrive at 640 to 680 ps, because their leaves hang below a long net of
the register tree.

The slow clock pins sit 113 um from their leaf driver
(``clkbuf_1_0_0__17018_``). The leaf split that was meant for such leaves
had skipped it, because the leaf also carries one of the tree builder's
dummy loads. That was corrected in 1e123f6 and had not reached a tree.

Fixes and their first trial
---------------------------

A new tree on the same placement, with the corrected split, moved 72 sinks
onto 17 copies of their leaf drivers. Each copy sits on its leaf driver's
input net, and one such net grew to about 180 um, which global routing read
at 551 ps of slew (9 slew misses in all). ``repair_clock_nets`` after the split
buffers that net (one buffer), and the global route then had no slew miss.

The port registers are balanced after the split (``flow/pfe_top/port_skew.tcl``):
an early group gets a chain of clock buffers, one for each 22 ps that it lies
early, and a late ungated register moves to a nearby leaf nearer the mean.
The tree's estimate does not see the pose registers as early, however. On
the second top, the global-route estimate and the extraction differ by a
nearly constant 81 ps for every unit except the pose data registers (110
ps), so the estimate placed them 30 ps later than extraction did, within the
30 ps window. The same script works on a routed database with its extracted
wires, so the balance can run again in the ECO stage; it has not been run
there yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Hold WNS
     - Slew misses
     - Port registers (estimate)
   * - Second top, global route (040c117)
     - +6.3 ps
     - +19.5 ps
     - 2
     - 
   * - New tree, split without repair, global route
     - -0.7 ps
     - +18.6 ps
     - 9 (551 ps on a clock net)
     - 602 to 748 ps, mean 646 ps
   * - New tree with ``repair_clock_nets``, global route (298aa8d)
     - +0.8 ps
     - +16.4 ps
     - 0
     - 617 to 693 ps, mean 645 ps, after the balance (602 to 693 before)

The first trial's figures count the registers behind the reset ports too (357
registers), which the balance now leaves out (348).

Clock-path transition limit
---------------------------

Both SDCs now limit the transition at every pin of the clock trees to
100 ps (``set_max_transition -clock_path``, derived in the plan's section
"Clocks and modes"). On the tree of this session's first top trial (views of
the base cluster's tree database, the tree as committed before the limit),
read at SS in the flow's estimate, the register clock pins are far inside
the limit, but the inputs of the tree's own buffers are not::

   clock wires estimated on M5 (the tree builder's figure)
   buf     n=  946 worst  162.7  >60:  66 >90:  17 >100:  17  clkbuf_split_2/A
   reg     n= 3504 worst   34.3  >60:   0 >90:   0 >100:   0
   clock wires estimated on M2 and M3
   buf     n=  946 worst  301.2  >60:  78 >90:  51 >100:  45  clkbuf_split_2/A

The worst inputs are those of the leaf-split copies (``clkbuf_split_*``),
the SRAM's leaf copy and the leaf drivers on the nets that the copies
lengthen. Each copy stands among its far sinks on the leaf's input net, so
that net runs out to it. The cluster's tree reads the same way on a smaller
scale (``clkbuf_split_3/A`` at 151 ps with the wires on M2 and M3).

Tree trials, all on the same placed top, one CTS stage each on four cores,
judged at the end of the stage (setup and hold after its repair, the port
registers' arrival before the skew balance, and what the new repair,
``flow/scripts/clock_repair.tcl``, left over its 80 ps target):

===== ================================================ ========== ============== ======= =============
Trial Tree                                             Left over  Port registers Hold    Setup / hold
                                                       (worst)    before balance buffers after stage
===== ================================================ ========== ============== ======= =============
ref   as committed: wires at M5, leaf split            not run    542 to 645 ps  6,178   +20.5 / +19.1
1     M5, split, repair by size and copy               0 (80)     536 to 932 ps  7,951   stopped, RSZ-0060
B     measured 31.3 ohm/um, split, no repair           8 (175)    532 to 625 ps  2,066   +17.4 / +19.0
C     B, repair by size only                           7 (179)    532 to 619 ps  3,973   +21.7 / +18.9
A     B, repair by size and copy                       1 (184)    539 to 621 ps  5,381   +0.3 / +16.2
D     A, target 100 ps                                 1 (184)    538 to 621 ps  3,887   +13.8 / +16.8
E     B, repair by a buffer among the far loads only   3 (178)    532 to 790 ps  6,670   -2.0 / +17.1
F     B, size, then a buffer among the far loads       2 (177)    531 to 643 ps  6,739   +4.7 / +17.1
G     B, size, copy, and a buffer behind a clock gate  1 (167)    539 to 646 ps  5,446   +0.3 / +16.2
I     measured, no split, no repair                    8 (165)    532 to 615 ps  5,281   +11.9 / +16.6
J     measured, no split, repair as G                  0 (78)     539 to 627 ps  3,615   +4.8 / +18.4
===== ================================================ ========== ============== ======= =============

The first trial shows why the copies alone cannot close the tree. Every copy
lengthens the net above it, and the repair climbed the subtree of the pose
stream's clock gate (64 registers spread over 254 um) up to the net that the
gate itself drives, which no repair may load. There the gate, an
``ICGx1``, drove three ``BUFx24`` inputs across the band, and the pose
registers came 932 ps after the port, 290 ps after the mean. A repair that
reaches a net whose input a clock gate drives now puts the far half of the
net's loads behind a buffer of their own, which adds no load above it.

The tree builder's own tree, built for the wires' measured resistance in
place of M5's (trial B), leaves the fewest hold buffers, and its only nets
over the target are those that the leaf split lengthens. Without the split
and with the repair (trial J), no net is over the target and the tree needs
about half the hold buffers of the committed flow. The split is taken out,
because the repair holds the leaf nets to the same target on the leaf
layers, and trial J's settings are the flow's. The count of hold buffers
moves by a thousand or more between trials that change little (B against
I), so it is read as a rough figure only. ``configure_cts_characterization
-max_slew`` was tried as well and leaves the tree builder's result
unchanged, at 80 and at 80e-12.

Routed clusters
~~~~~~~~~~~~~~~

The clean-checkout run of 748c578 built both clusters with these trees (on
seven cores each, side by side; both routed with no marker and needed no
ECO). ``scripts/clock_slew.sh`` on their final layouts, the cluster read
alone with its own constraints::

   PASS pfe_cluster corner slow mode func worst 91.0 ps at clkbuf_sram_3/A (BUFx24_ASAP7_75t_L), 0 of 8942 pins over 100.0 ps
   PASS pfe_cluster corner typical mode func worst 88.0 ps at clkbuf_sram_3/A (BUFx24_ASAP7_75t_L), 0 of 8942 pins over 100.0 ps
   PASS pfe_cluster corner fast mode func worst 90.6 ps at clkbuf_sram_3/A (BUFx24_ASAP7_75t_L), 0 of 8942 pins over 100.0 ps
   final revision:
   PASS pfe_cluster corner slow mode func worst 65.1 ps at clkbuf_leaf_47_clk_regs/A (BUFx24_ASAP7_75t_L), 0 of 9475 pins over 100.0 ps

The shift mode reads the same at every corner. The cluster of c3da70c, with
the tree as it was before the limit, read 93.2 ps at SS at a leaf-split
copy's input on its routed layout, so the flow's estimate of 151 ps there
on M2 and M3 was pessimistic and the one on M5 (84.8 ps) was optimistic.

The base cluster's worst register clock pin, however, reads 64.0 ps at TT
(``u_map_store.bank_output[2][0]``), over sign-off's 60 ps bar, while the
next one reads 48.0 ps. That register lies 89.6 um from the other five loads
of its leaf (``clknet_3_2__leaf__26581_``). A leaf's slew is mostly its
wire's, so it reads almost the same at SS as at TT, and the tree's 80 ps
target left it alone. The repair now holds clock pins of registers and
macros to 48 ps at SS, 80% of the TT bar (2683dea). On the clean run's
placed base cluster the tree stage then splits 17 nets in place of 8,
among them that leaf (60.6 ps in the estimate), and ends with 1,813 hold
buffers and +99.0 / +4.6 ps against 1,841 and +98.3 / +5.4 ps.

Clock-pin target at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same clock-pin target was tried at the top, in the tree stage of the
clean run's range-noise top placement (one core, a work folder of its own):

=============================== ============== ========= ===============
Tree stage                      Port registers Hold      Setup / hold
                                before balance buffers   after stage
=============================== ============== ========= ===============
clean run (pins at 80 ps)       572 to 714 ps  498       +0.6 / +15.5
pins at 54 ps, 12 rounds        572 to 804 ps  80        -0.1 / -86.0
halfway repeater, 12 rounds     572 to 721 ps  82        +0.5 / -38.7
=============================== ============== ========= ===============

The clean run's tree left one net over the target, a one-load net behind a
repeater (``clknet_repeat_0``, 101.9 ps in the estimate). The third trial
puts a one-load net's repeater halfway along its wire. The changes that
cleared it, and the tighter pin target, each left hold repair stopped far
short (RSZ-0064) with setup at zero, so none is kept, and the top keeps the
clean run's tree. The top's hold repair at the tree stage works against a
setup slack of about +0.5 ps, which is the next thing to read there.

Routed tops
~~~~~~~~~~~

The tenth pass routed the base top with no marker in 57 minutes, and its
ECO found nothing to repair (setup +16.8 ps at SS, hold +10.4 ps at FF).
``scripts/clock_slew.sh`` on it, read flat over four copies of the base
cluster with the top's constraints, fails at every corner::

   FAIL pfe_top corner slow mode func worst 116.4 ps at wire2079/A (BUFx24_ASAP7_75t_L), 3 of 41360 pins over 100.0 ps
   FAIL pfe_top corner typical mode func worst 112.8 ps at wire2079/A (BUFx24_ASAP7_75t_L), 2 of 41360 pins over 100.0 ps
   FAIL pfe_top corner fast mode func worst 112.4 ps at wire2079/A (BUFx24_ASAP7_75t_L), 2 of 41360 pins over 100.0 ps

The pins over the limit at SS, and the worst register clock pins:

=============================================== ======= ======= ==========================================
Pin                                             SS      TT      Net and cause
=============================================== ======= ======= ==========================================
``wire2079/A``                                  116.4   112.8   ``clknet_repair_9``: a repair copy at
                                                                (388, 130) drives two loads, one of them
                                                                94 um away at (294, 136)
``clkbuf_repair_10/A``                          106.4   \-      ``clknet_1_1_0_clk_regs`` from a BUFx12
``u_normalizer.term[6]/CLK``                    102.1   95.1    ``clknet_leaf_42_clk_regs``: a BUFx12 at
                                                                (312, 115), 12 loads, the farthest 51 um
``u_exchange.read_data[63]/CLK``                98.3    91.1    the same leaf, 16 um from its driver
=============================================== ======= ======= ==========================================

Two things go wrong. The repair's copy takes the half of the loads beyond
the median across the longer side, and when that half is two loads far
apart the copy stands between them with a long wire to each. And the leaf
and branch nets in the north band's crowded middle third read far slower
routed than in the tree's estimate: the leaf ``clknet_leaf_42_clk_regs``
stayed under 80 ps in the estimate, and its routed wire gives even a sink
16 um from the driver 98 ps, so the router detours it through the
congestion of ``runs/top_route.rst``. Sign-off's 60 ps bar for clock pins at
TT is missed by 35 ps there. The four clusters' trees read as on their own
(at most 91.0 ps, at ``clkbuf_sram_3/A``).

What the next tree needs: copies that take a compact group of loads, the
top's leaf nets estimated for the wires that the crowded band gives them
(or the band spread, as the trial in ``runs/top_route.rst`` does), and the
top's leaves held to a clock-pin target without the cascade that the 54 ps
trial started.

Clock pins repaired on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tenth pass's range-noise top failed sign-off's clocks check on 31 of its
3,832 register clock pins at TT::

   fail slew/func/TT: 114.88 ps (at most 60), u_pose_out.remainder[5]$_SDFF_PN0_/CLK; 31 of 3832 pins over

Its pins were read on the routed database, with the driver, the loads and
the routed wire of each slow leaf taken from the DEF. Two causes account for
every pin over the bar.

=================================== ====== ===== ==========================================
Leaf net                            Loads  TT     Cause
=================================== ====== ===== ==========================================
``clknet_2_0__leaf__19529_``        14     114.9 the BUFx12 at (341, 152) reaches loads
                                                 25 um west over 117 um of wire, 31 um of
                                                 it M3, up to M6 at the die's north edge
                                                 and back (3.6 kohm in all)
``clknet_3_5_0__19512_``            13     67.1  the BUFx12 stands at (536, 143), 55 um
                                                 from its 13 pose registers at x = 589 to
                                                 594, on 61.5 um of M2
``clknet_leaf_40_clk_regs``         12     72.3  one load 59 um from the driver
=================================== ====== ===== ==========================================

The tree was built on estimated wires, so neither a detour in the crowded
middle of the north band nor a leaf driver left far from its loads shows
until the route. The ECO stage (``flow/scripts/eco.tcl``) now reads the
routed clock pins itself. A session at the typical corner lists every
register, gate and macro clock pin over 54 ps, 90% of sign-off's bar, and
the slow session every tree-buffer input over 95 ps. Each listed net is
split by two-means on its loads' places: the half farther from the driver
gets a copy of the buffer driver on the same input net, so that the stage
count stays, or, where the whole group lies away from its buffer, the buffer
moves to the loads' centre. Repair, the route of the changed nets and the
timing at each corner follow as before, and a pass that leaves a miss is
followed by another on its result.

Run on the tenth pass's routed range-noise top (``5_route.odb`` of 748c578,
the ECO of 665d2ad with the tree-input target then at 90 ps), the first
pass split eight leaf nets and left nothing for a second::

   eco: before typical clock 33 of 3980 sink pins over 54.0 ps
   eco: clock net clknet_2_0__leaf__19529_: 13 of 14 loads to clkbuf_eco_1_3 (BUFx12_ASAP7_75t_L) at 317.4 153.1 um, a copy of clkbuf_2_0__f__19529_
   eco: split 8 clock nets
   eco: 34 new cells, 5 resized, 0 removed, 92 nets changed
   eco: route round 1 done in 34 min, 0 router markers left
   eco: after typical clock 0 of 3980 sink pins over 54.0 ps

=============================================== ============== ==============
Figure                                          Routed         After the ECO
=============================================== ============== ==============
Clock pins over 54 ps at TT                     33             0
Setup WNS at SS                                 +17.4 ps       +20.0 ps
Hold WNS at FF                                  -7.0 ps        +4.8 ps
Slew violations                                 1              0
Port registers, spread about the mean at SS     \-             -21.0 to +31.8 ps
Router markers                                  0              0
Stage time, peak memory                         \-             37.5 min, 22.2 GB
=============================================== ============== ==============

Sign-off's clocks check on the result (``signoff/pfe_top_final.toml`` in a
scratch project at 61b5d9b, with the tenth pass's clusters) passes all 16
items.

Root net of the range-noise top: a split that climbs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fifteenth run's range-noise top (RTL of 112f53b) left its tree stage
with ``clknet_0_clk`` at 194.4 ps in the estimate and read 185.5 ps at SS
once routed (``runs/signoff.rst``, sixteenth pass). The tree stage was run
again from that run's placement in a scratch build, seven threads, and the
HEAD script reproduced the logged figures exactly.

The tree builder makes the macro tree (clusters and clock gates, 105 sinks
in 27 groups) only one level deep, and both level-1 buffers stand beside the
root at 307.5, 147 um. Each leg's delay chain is bunched at that branch
point, so the legs end in single long wires: ``net2013`` runs 172 um to
``clkbuf_leaf_20_clk`` and ``delaynet_37_clk`` 206 um. A split whose far
half is one far load puts the copy on that load, hung from the parent net,
which only moves the long wire up one level with a ``BUFx24`` stacked at its
far end. The log shows the climb from ``net2013`` in round 2 through
``delaynet_82_clk`` and ``clknet_1_1_0_clk`` to ``clknet_0_clk`` in round 6.
At the root no copy can be made, so round 7 put a repeater at the centre of
the two far loads (204, 118 and 400, 130 um), about 200 um from each, and
round 8 split that repeater's net back onto the root. On the repaired
database ``clkbuf_leaf_25_clk`` sits under four ``BUFx24`` copies within
2 um of each other.

Two changes were tried on the tree stage, each from the cause:

- T2: no split unless the parent net reaches halfway to the far half, and a
  repeater halfway out otherwise.
- T3: a copy is lifted onto its parent only once. A far half that holds an
  earlier copy, or a net of one load, goes behind a repeater halfway out to
  its loads.

=========================== ============= ============= =============
Tree stage, range-noise top HEAD          T2            T3
=========================== ============= ============= =============
Nets over 80 ps (worst)     2 (194.4 ps)  0 (76.5 ps)   0 (76.7 ps)
Copies, repeaters           15, 1         1, 7          7, 6
Clock buffers               784           770           781
Port registers, about mean  -20.7/+48.7   -13.9/+38.7   -21.0/+21.3
Setup, hold after the stage -0.69, +18.31 -0.84, +18.10 +6.39, +13.60
RSZ-0064                    no            no            no
Global route usage          9.01%         9.03%         9.08%
Setup, hold after grt hook  -27.6, +19.9  -20.0, +19.8  -30.9, +20.0
=========================== ============= ============= =============

Figures are in ps except the counts and the usage.

No run overflowed. In all three the global-route hook repaired setup above
zero (+2.4 ps in T3) and its hold repair, with 28 ps of uncertainty on the
port registers, then took setup negative again, so that step, not the tree,
sets the -30.9 ps. T2 turned the cluster's harmless splits into extra
stages (cluster setup +86.9 to +52.3 ps, hold +7.08 to +1.44 ps at the tree
stage) and was dropped. T3 also left the base top's tree with no net over
the target (95.8 ps at HEAD) but took its setup after the stage from
+19.9 ps to -0.5 ps. On T2's base database that loss traced to
``m_axis_pose_tready`` into a clock gate's enable, whose clock the stacked
copies of HEAD had delayed by about 84 ps. T3's own path was not traced.

``flow/scripts/clock_repair.tcl`` also builds the cluster's tree, whose
HEAD run already ends under the target (71.4 ps) with 17 splits. Under T3
the range-noise cluster gets 14 splits and 2 repeaters and 521 more hold
buffers at about the same slack, so T3 should apply at the top only, to
leave the signed-off clusters' trees as built. Not run: detailed route,
extraction and sign-off of any T3 tree, the base top's global route and the
base cluster's tree stage. T3 is not in the flow yet. It changes both tops'
trees, so both tops are built again from the tree stage once it is in.
