Closure history
===============

This page keeps the state of the design as it stood before the release run,
which the README carried until then. The whole sign-off runs are recorded in
``runs/signoff.rst`` by pass, and every flow run in ``runs/runs.rst``.

Layouts before the clock-path limit
-----------------------------------

The base cluster's fifth routed try signed off first (third pass), and the
range-noise cluster, routed in the base outline, signed off with its own
configuration and its frozen pins, pin order and outline (sixth pass). The
sixth base top signed off in 29 checks (ninth pass) with setup +9.9 ps, hold
+8.7 ps at FF, port-register skew 46.1 ps and a worst clock pin of 40.7 ps
at TT. That top was built partly by hand in a work folder from the fifth
top's placement and tree, so it never counted as a result of the flow. The
first ``make signoff`` from a clean checkout (ce7f6a6, eighth pass) routed a
top that missed the clock-pin slew on three pins (65.1 ps against 60 ps at
TT).

Clock-path transition limit
---------------------------

Both SDCs then limited the transition at every pin of the clock trees to
100 ps, as the plan's section "Clocks and modes" derives, and the flow built
both trees to it at SS with the clock wires estimated on M5. The first
``make signoff`` of both revisions (tenth pass) routed all four layouts with
no marker but missed at each level, because the routed leaf wires read
slower than the tree's estimate.

The eleventh pass repaired those misses in trials, each on a build that took
the new ECO stage partway:

- The ECO stage reads the clock pins again on the routed database (665d2ad).
  Every register and gate clock pin over 54 ps at TT and every tree-buffer
  input over 95 ps at SS has its net split by its loads' places, and the
  changed nets are routed again. On the tenth pass's range-noise top, 33
  pins over went to none in one 38-minute pass.
- The top's port registers are balanced again on extracted wires, and the
  chain-end flip-flops that sign-off counts are among them (40fa82c), 351
  registers in all.
- The ECO times the clusters' arcs 10% early (2635ce3), since the cluster's
  timing view keeps each arc's latest delay and flat timing read one
  cluster-output path 17 ps below the top's own reading.
- The base cluster passed every sign-off check (setup +116.5 ps, hold
  +3.1 ps, worst clock pin 52.0 ps at TT, IR 0.86%, 42.5 mW).
- The base top, after three ECO passes, passed sign-off's clocks, slack and
  electrical checks, and flat timing passed at SS and FF in both modes
  (hold +9.31 ps at SS, +2.47 ps at FF).

Open items before the release run
---------------------------------

Two items stayed open apart from the clean run, and their records stand.

- The top's hold repair in the tree stage works against about +0.5 ps of
  setup, and two tree changes stopped it at -38.7 and -86.0 ps
  (``runs/top_clock.rst``). The clock-pin target of the top's leaves
  therefore stays at the tree's 80 ps, and the routed ECO takes the rest.
  Each such ECO routes the whole top again (about 35 minutes and 20 GB).
- The top's first router iteration takes 12 to 17 minutes and leaves about
  11,500 markers. With the north band's cells spread a fifth apart they
  were of the same kinds on the same layers, so the band's density is not
  their cause and the spread stays out of the flow
  (``runs/top_route.rst``).

Surviving mutants
-----------------

These mutants survive within the specification's bars, and each was read
against the RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no output changes
   * - Cluster
     - Tile walker that does not stop at the north edge of the window
     - Its extra tiles carry the old beam's tag and are dropped. In the one
       case tried it did not change the cycle counts either.
   * - Cluster
     - Wider window of particles in flight in beam setup
     - A slot is issued only once the previous slot's 64 beams are out.
   * - Cluster
     - Weight-collector valid bit set during reset
     - It reloads from the scorers' valid, which the reset clears first.
   * - Cluster
     - One bit of the motion unit's slot count
     - It is read only while running, and cleared at each command.
   * - Top
     - Exchange write valid during reset
     - A zero word goes into a bank slot that Init rewrites before any read.
   * - Top
     - A map bank's read enable
     - It only adds bank reads.
   * - Top
     - Decode of the odometry heading register
     - The top rewrites the register before every motion.
   * - Top
     - One bit of the normalizer's slot count
     - The count is right on every cycle that issues reads.

Three earlier survivors, the particle-store bank select, the marcher's
next-beam load and the APB settle state, are caught by checks added in
2a8facd, each seen to fail on a mutated copy of the RTL. With the review
checks of S4 and S8 to S11 in the testbench, the mutant runs of both levels
were repeated (the top at 6a50f31, the cluster at ce7f6a6 in 850 s) and
passed with the same survivors.

CI time
-------

Run one step after another, CI took 40 minutes at 1538bd4, 18 of them in
the mutants. Since 4359a39 it runs two lanes side by side, each pinned to
half of the cores that it may use. From a fresh clone with an empty HOME, on
eight cores while another run held the rest, all six steps passed in 914 s
(the mutants lane 914 s, the flow lane 483 s).
