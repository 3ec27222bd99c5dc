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
