.. ==========================================================================
.. place-table-gap.rst : placement with a gap between the route tables
.. ==========================================================================

==========================================
Placement with a gap between the route tables
==========================================

The only marker of the detailed routes (runs route-first and
route-repair) is an M4 spacing fault of a wire to the group table's lowest
pin against the local table, which abutted it at y 79.78. The floorplan now
places the local table eight rows (2.16 um) lower:

.. code-block:: text

   [INFO MPL-0035] Macro u_route.u_group_table.group_table.u_macro placed. Bounding box (37.640um, 79.776um), (46.000um, 121.776um). Orientation R0
   [INFO MPL-0035] Macro u_route.u_local_table.local_table.u_macro placed. Bounding box (31.370um, 71.616um), (46.000um, 77.616um). Orientation R0

``make place THREADS=3`` ran from the floorplan on, with this floorplan and the
scan stitch of commit 83bef66, in a separate build folder. The 2 um macro
halos leave the gap empty of cells. The placement checks pass, and setup
came out less negative than at freeze:

==========================  ================  ====================
figure                      at freeze         with the gap
==========================  ================  ====================
setup WNS at SS             -31.56 ps         -1.22 ps
setup TNS at SS             -79.2 ps          -2.13 ps
cell and macro area         22,332 um2        22,348 um2
floorplan check             13 of 13          13 of 13
early sign-off              5 passed          5 passed
scan shift                  pass              pass (8 chains, 203 s)
==========================  ================  ====================

The slack difference is mostly placement variation: the gap moves one
macro by 2.16 um, and global placement then finds another solution. Whether
the gap removes the marker is known only after the next detailed route,
which was not run.
