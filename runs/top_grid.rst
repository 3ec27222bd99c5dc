Top power grid against the drop limit
=====================================

The top's whole sign-off run (see ``runs/signoff.rst``) measured a static
drop of 2.93% on VSS and 2.07% on VDD, against the top's share of 1.5%. Both
worst points were the cluster instances themselves::

   drop/VDD  2.0696 % (at most 1.5), 14.5 mV at u_cluster3 (523.854, 53.277)
   drop/VSS  2.9286 % (at most 1.5), 20.5 mV at u_cluster0 (78.03, 52.893)

Cause
-----

The currents written by the analysis show where the drop builds up. Each
cluster's current, about 60 mA a rail, enters at the middle of each of its
20 M6 supply pins, and the largest currents in the grid (3.5 to 4.5 mA) run
on M6 and M8 right above the middle of each cluster::

   M8  74.6110  47.8270  M8  76.2670  47.6680  4.491e-03
   M6 523.8540  93.3930  M6 524.5840  93.3930  3.811e-03

The top logic and its SRAMs dropped at most 5 mV. The path that limits the
drop is M8 and M7 above the clusters, with M7 straps every 5.4 um and M8
straps every 21.6 um. M9 straps are the supply pins, so their pitch did not
matter.

Trials
------

The grid of the last routed top's clock-tree database (4_cts.odb) was removed
and built again from a changed ``pdn.tcl``, and the sign-off run's own drop
script for VSS was run on the result, with the cell powers of that run.
Cells added after the tree have no power in it, which changes little, since
the clusters draw 170 of the 184.5 mW.

========= ===================== ============ ============ ===========
Trial     M7 straps             M8 pitch     M9 pitch     VSS drop
========= ===================== ============ ============ ===========
as built  0.288 um, 5.4 um      21.6 um      21.6 um      2.93%
A         extra M7 and M8 in    21.6 um      21.6 um      3.16%
          the cluster grid
C         0.288 um, 2.7 um      21.6 um      21.6 um      2.15%
D         0.288 um, 5.4 um      10.8 um      21.6 um      2.02%
G         0.288 um, 5.4 um      10.8 um      10.8 um      2.02%
B         0.288 um, 2.7 um      10.8 um      21.6 um      1.47%
F         0.288 um, 2.7 um      10.8 um      10.8 um      1.47%
I         0.416 um, 2.7 um      10.8 um      21.6 um      1.03%
H         0.288 um, 2.7 um      7.2 um       21.6 um      0.95%
========= ===================== ============ ============ ===========

VDD was run on trial B only and read 1.18%. Trial H is taken. M8 carries
no signals, and M7 keeps about 70% of its tracks over the whole die.

The M5 bends
------------

The same run's DRC found 524 markers of M5.AUX.3 (M5 may not bend), all at
x = 319.26 to 319.34 um from y = 115 to 195 um. The GDS there shows two M5
shapes of a rail-to-M7 via stack that cross each other: the rows end at
x = 319.356 um, under the M7 VSS strap from 319.24 to 319.528 um, so pdngen
cut the stack's V4 array to two cuts, and its M5 landing (0.120 x 0.046 um)
sticks out of the stack's M5 pad (0.082 x 0.054 um). Where a rail crosses a
strap in full the landing lies inside the pad.
``flow/pfe_top/pdn_trim.tcl`` now removes the via stacks where a rail ends
under an M7 strap. It removed 815 vias at that one row end on the rebuilt
floorplan. Each rail stays joined to the straps that it crosses in full.

Not yet checked: the drop and DRC of a top routed on this grid.
