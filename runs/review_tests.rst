Testbench runs for review rows S4 and S8 to S11
===============================================

Five rows of the design review had no test (``doc/design_review.rst``). The
bench now times writes to the cycle against a packet's first and last word,
and the cluster unit bench runs on the range-noise RTL. All checks were run
at 6923f22 and pass on the frozen RTL, so no miss is added.

How the bench finds the cycle of a write
----------------------------------------

Only a ``COMMAND`` write shows at a port the cycle in which the core carries
it out, because ``s_axis_beam_tready`` falls in that cycle. The bench
measures that latency (8 ``clk`` cycles after ``psel`` rises) and takes it
for every register, since every access crosses the same handshake. It then
holds back one beam word and offers it a chosen number of cycles before or
after that cycle::

   the core carries out a write 8 clk cycles after psel rises

Runs
----

=========================================== ============================== ==============
Command                                     RTL                            Result
=========================================== ============================== ==============
``make final-bench``                        range-noise patch              13 of 13 pass
``tests/revision/run.sh``, base             frozen RTL                     12 of 12 pass
``signoff run`` top, ``lock,design,bench``  frozen RTL                     bench 14 of 14
``signoff run`` cluster, same checks        frozen RTL                     bench 6 of 6
=========================================== ============================== ==============

``errors`` now takes 84 us of simulated time (92 us in the revision) and
``range_noise`` 1.8 ms, about 25 s of wall time.

Scoring time with ``ENABLE`` set (S11), case ``throughput`` of the cluster
unit bench on an empty map:

========= ======================= ======== ============== ======
Marchers  Cycles a particle       Increase Margin in the  Limit
          with ``ENABLE`` set              plan
========= ======================= ======== ============== ======
3         2,616.9                 0.1      21.3           2,800
4         1,962.2                 0.1      20.0           2,100
6         1,312.8                 0.1      10.6           1,400
========= ======================= ======== ============== ======

Only the limit of 2,100 x 4 / N fails the case, since the interface leaves
the time with ``ENABLE`` set unspecified. In case ``counts``, on a random
map, an enabled score of 16 particles took 19,047 cycles against 19,041.

Each check seen to fail
-----------------------

Each new check was run once on a bad copy under ``build/`` and failed:

========================================================== ==========================================
Bad input                                                  First failure
========================================================== ==========================================
``tready`` ignores ``COMMAND`` writes (RTL copy)           ``errors`` at the Shift trial, ``range_noise`` at ``FACTOR10``
``BUSY`` set in the first word's cycle (RTL copy)          write in the first word's cycle refused
``BUSY`` clears a cycle late (RTL copy)                    write one cycle after ``tlast`` refused
A one-word packet sets ``BUSY`` (RTL copy)                 write one cycle after its word refused
The trial writes another value than its reference (bench)  "accepted, but the update gave ..."
Counts written with ``ENABLE`` clear (cluster RTL copy)    ``counts``: 32 exchange words mismatched
Motion and Shift keep the count byte (cluster RTL copy)    ``counts`` and ``functional``
Pair halves swapped (model copy)                           ``throughput``: log-weights mismatched
Limit set to 1,962.15 (model copy)                         ``throughput`` on the ``ENABLE``-set figure
========================================================== ==========================================

The cluster unit bench's lint had stopped on both RTLs under the installed
Verilator (5.046) with ``PROCASSINIT``, on the assertions' reset flags that
carry an initial value (``reset_seen`` in ``pfe_scorer``), so ``make unit``
failed at its second bench. That warning is now off in the lint.

Not covered
-----------

* No setting other than ``SIGMA_XY``, ``INV_VAR``, ``SEED`` and the three
  revision registers, and no Init or load-map command, is timed against the
  first word.
* ``BUSY`` is seen only through accepted and refused writes.
* ``counts`` runs only at four marchers.
* Scoring with ``ENABLE`` set is not timed at five marchers or on maps where
  rays hit walls.
* The cluster's mutant run was repeated on this bench at ce7f6a6
  (``signoff run signoff/pfe_cluster.toml --only mutants -j 3``, 850 s): it
  passes, 2 of 2 items, with the same four survivors that the README lists
  (the tile walker's north exit, the beam setup window, the weight
  collector's valid in reset and bit 5 of the motion unit's slot count).
  The top's was repeated at 6a50f31
  (``signoff run signoff/pfe_top.toml --only mutants -j 2``, 2,351 s): it passes, 2 of 2 items, with the same four survivors that the
  README lists (the exchange's write valid in reset, a map bank's read
  enable, the odometry heading decode and bit 7 of the normalizer's slot).
