.. ==========================================================================
.. place-freeze.rst : placement on the outline fixed at RTL freeze
.. ==========================================================================

======================================
Placement on the outline fixed at freeze
======================================

The RTL of commit 258343f is frozen, and the outline was set from the area
of its placed trial netlist (run place-trial): 22,257.5 um2 of cells, taps
and macros at 53% gives a core L of 41,995 um2, and the nearest even row
count is 696. ``make route THREADS=8`` then rebuilt the floorplan, the power
grid and the placement on the new outline (commit 80ce114). Placement took
24 minutes.

.. code-block:: text

   outline 281.88 x 187.92 um, die L 42376.7 um2, core L 41870.5 um2
   cells 9445.6 um2, macros 12887.7 um2, utilization over the L 53.3%
   Design area 22333 um^2 43% utilization.
   worst slack max -31.56
   tns max -79.22
   u_route.s2_vc[0]$_DFF_P_/QN  u_route.s3_candidate_base[13]$_DFF_P_/D  -31.56
   u_route.u_local_table.local_table.u_macro/rd_out[3]  u_route.s3_minimal_base[5]$_DFF_P_/D  -22.24

The floorplan check passed all 13 groups, and the cell budget held the
placed utilization to 53% within one point. The two cycle 2 paths of the
route unit lost about 30 ps against the trial placement (+0.92 ps). The
bank spine keeps its coordinates from the west edge, so the extra 6.5 um of
width went to the output strip and the bay. The loss was not analysed
further, and both paths were left to the repair after the clock tree.

The table compares the two placements, at SS with estimated parasitics and
ideal clocks.

=====================  ============  ============
figure                 place-trial   this run
=====================  ============  ============
rows                   680           696
core L (um2)           39,956        41,870.5
utilization over L     55.7%         53.3%
WNS (ps)               +0.92         -31.56
TNS (ps)               0             -79.22
=====================  ============  ============
