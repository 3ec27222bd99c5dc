First synthesis and the marcher count
=====================================

The first synthesis of each level counted its cells so that the number of
marchers per cluster could be set and the planned sizes checked. All counts
are Yosys's after technology mapping at the slow corner, with the SRAMs as
black boxes (each counted as one cell), before scan flip-flops, clock-tree
buffers and placement repair.

Cluster
-------

The very first cluster synthesis ran on an early cut of the RTL with
hierarchy kept. It gave 45,908 cells, of which 4,029 were in each of the four
fully pipelined scorers. The scorers were then rewritten to work by shift and
add over about 31 cycles a beam, which the marcher's 121 cycles a
full-length beam leave room for, and the cluster was synthesized flat, which
gave 4,400 fewer cells than with hierarchy kept and about the same placed
slack.

With the RTL at commit bb1bee4, flat, the counts at the two nearest marcher
counts were:

.. list-table::
   :header-rows: 1

   * - ``NUM_MARCHERS``
     - Cells
     - Distance from the planned 26,000
     - Scoring cycles a particle (limit)
   * - 3
     - 23,423
     - 2,577 under
     - 2,617 (2,800)
   * - 4
     - 28,567
     - 2,567 over
     - 1,962 (2,100)

The two counts lie almost exactly either side of the plan, and four marchers
are 10 cells nearer, so ``NUM_MARCHERS`` stays at 4. Four marchers also keep
the scaled throughput figure (1,964 cycles in the testbench's workload run)
7% under its limit, against 6.5% at three. The cluster is therefore planned
at about 28,600 cells in the base revision, 10% over the first estimate,
because each marcher with its tile walker and six-tile prefetch queue takes
about 3,300 cells, not the 2,500 that the estimate allowed.

Top
---

The top's own logic, with the four clusters as black boxes, gave 18,063 cells
in the flow's synthesis (16,324 without 1,737 buffers), 13% over the planned
16,000. Most of the excess is in the normalizer (about 7,700 cells in a
trial synthesis by module), whose per-cluster collection buffers keep the four
clusters' log-weights whatever their arrival rate, and in the pose output's
divider and CORDIC (about 3,000). Both are within the specification's
ceiling of 32,000 cells for the top and 52,000 for the cluster.

Not run
-------

No count was taken at five or six marchers in the flow (a trial synthesis
outside the flow gave 44,482 cells at six). The counts do not include the
range-noise revision, which is planned at about 8% more cells in the cluster.
