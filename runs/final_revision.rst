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
