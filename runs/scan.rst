Scan chain stitching
====================

The flip-flops are swapped for SDFH scan flip-flops after the floorplan
(``flow/scripts/scan_swap.tcl``) and stitched after timing-driven global
placement (``flow/scripts/scan_stitch.tcl``, the hook
``POST_GLOBAL_PLACE_TCL``), so that the stitch sees real locations and the
resizer that follows buffers the chain wires and the scan ports. Each
clock's flip-flops are cut into equal strips from west to east, one strip a
chain, and each strip is walked in bands of four rows from north to south.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.

Cluster
-------

The cluster has one clock, so its four chains are equal::

   scan stitch: chain 0 on clk, 1498 flip-flops, from (9.2, 103.8) to (45.4, 47.2) um
   scan stitch: chain 1 on clk, 1498 flip-flops, from (81.2, 108.1) to (71.7, 8.4) um
   scan stitch: chain 2 on clk, 1498 flip-flops, from (93.0, 108.0) to (87.1, 8.5) um
   scan stitch: chain 3 on clk, 1498 flip-flops, from (113.1, 103.8) to (122.3, 16.0) um
   scan stitch: 5992 flip-flops on 4 chains, 4 constant drivers removed

Every chain hop is a flip-flop output straight into the next scan input, so
shift hold depends on the clock skew between neighbours. The flow mode of
the constraints leaves ``scan_en`` free, so the repair after the clock tree
sees these paths. Stitched by location, the cluster needed 5,659 hold
buffers after the tree (+4.2% cell area), against 2,007 without chains in
the run of a8671ae, and then met hold with the 10 ps margin::

   [INFO RSZ-0046] Found 3916 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5659 hold buffers.
   worst slack max 16.23
   worst slack min 5.53

Top
---

The top has two clocks. The APB domain's 86 flip-flops get chain 3 of their
own, so that no chain mixes clocks and no lockup latch is needed. Chains 4
to 19 pass straight through the clusters' chains.

Stitched by location alone, the top's repair after the tree could not meet
shift hold::

   [INFO RSZ-0046] Found 3674 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack min -50.54

The tree builder puts the clock gates on one tree with the clusters' clock
pins and the ungated registers on another, and balances them coarsely: the
ungated registers were clocked up to 150 ps after the gated ones. A chain
hop from a gated register into an ungated one then needs about 150 ps of
delay buffers. ``PFE_SCAN_ORDER = gates`` now takes each strip's ungated
registers first and then each clock gate's registers together, gate after
gate along the walk. The one hop between the two trees then runs from the
later clock to the earlier, and hops between gates are few. The chain wires
grew from 9,095 um to 14,195 um of hops, and the repair met hold::

   [INFO RSZ-0046] Found 2904 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 508 hold buffers.
   worst slack max 9.26
   worst slack min 19.99

=====================  ===============  ======================
Top, after the tree    By location      Ungated first, by gate
=====================  ===============  ======================
Hold misses found      3,674            2,904
Hold buffers           5                508
Hold WNS after (ps)    -50.5            +20.0
Setup WNS after (ps)   +6.2             +9.3
Chain hops (um)        9,095            14,195
=====================  ===============  ======================

Both top runs used views of the placed cluster, so their figures are
estimates.

The cluster was then carried to global routing once more with the same
order, in a work folder of its own from the same floorplan
(``PFE_SCAN_ORDER=gates`` on the command line), while the run by location
went on into detailed routing:

=======================  ===============  ======================
Cluster                  By location      Ungated first, by gate
=======================  ===============  ======================
Hold buffers, tree       5,659            2,042
Hold buffers, route      267              197
Cells at global route    36,750           33,068
Cell area (um2)          5,345.4          5,080.1
Setup WNS, route (ps)    +33.7            +44.0
Hold WNS, route (ps)     +9.4             +10.0
Routing resources used   25.01%           25.36%
Overflow                 0                0
=======================  ===============  ======================

The order by gate saves 3,700 cells and 5% of cell area and gains 10 ps
of setup for 1.4% more wire. The cluster run that this pass signs off was
already routing by location and stays so in ``flow/pfe_cluster/config.mk``.
The next cluster run takes the order by gate.

Checks
------

``scripts/scan_chain_check.tcl`` (make targets ``check-chains`` and
``check`` in CI) walks each chain back from ``scan_out`` through buffers and
inverters to its ``scan_in``, passes through a hardened block from its
``scan_out[j]`` to its ``scan_in[j]``, and fails unless every scan
flip-flop is on exactly one chain and every chain has one clock. On a copy
of the cluster with one scan input moved to ``scan_en`` it failed::

   scan chains: FAIL chain 2: 755 flip-flops from scan_en
   scan chains: FAIL cover: 5992 scan flip-flops, 743 on no chain, 0 on more than one
   scan chains: 2 failed

The shift simulation through every chain of the final netlists is
``tests/scan/run.sh``.

Final netlists
--------------

From 16277c3 the cluster orders its chains by clock gate too. Both final
netlists were shifted through every chain with ``tests/scan/run.sh``, the
cluster alone and the top with four copies of the cluster's final netlist::

   scan: pfe_cluster PASS in 120 s
   scan: pfe_top PASS in 572 s

The top run shifts 20 chains, its own four and the four of each cluster,
27,462 flip-flops in all. ``scripts/scan_chain_check.tcl`` passes on both
final layouts (``make final-checks``). Sign-off's shift mode times the same
chains at both corners. The cluster meets it, and the top misses hold on
the scan hop into ``u_normalizer.partial_word[2][39]`` (``runs/signoff.rst``).
