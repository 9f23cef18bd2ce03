.. ==========================================================================
.. route-first.rst : first detailed route of the tile, stopped at fill
.. ==========================================================================

==============================================
First detailed route of the tile, stopped at fill
==============================================

``make route THREADS=12`` ran ``flow/route.tcl`` of commit 8708cc4 on the
global-route database of run cts-balance (ungated branch balanced). It
routed every net on M2 to M7 and then stopped in the fill step, before the
database was written:

.. code-block:: text

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 687007 um.
   Total number of vias = 773220.
   [INFO DRT-0267] cpu time = 23:18:05, elapsed time = 02:13:06, memory = 28430.75 (MB), peak = 32780.94 (MB)
   detailed route violations: 1
   [ERROR DPL-0050] No fillers found for SLVTN.

The violations fell from 12,021 after the first iteration to 1,438, 810
and 28 after the next three, and one was left after the 64th:

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:u_route.u_local_table.local_table.u_macro net:u_route.group_data\[0\]
           bbox = (37.5730, 79.7760) - (37.6640, 79.8240) on Layer M4

1. Cause and fix
================

The repair steps swap cells to SLVT, which sits on its own implant layer,
and the fill list held LVT fillers only. The stage now places the fillers
of every flavour in use (14 masters), which placed 118,076 fill cells on
the global-route database in a test. The stage also writes
``5_route_unfilled.odb`` right after the router, so that a later stop
does not cost the route again.

The remaining spacing marker is an M4 wire of the group table's first data
bit against the local table. The two tables abut: the local table spans
y 73.78 to 79.78 and the group table starts at y 79.78, both ending at the
spine's west edge (x 46), so the group table's lowest pins sit at the
local table's top edge. It is open. A gap between the two tables is the
first thing to try.

2. Figures
==========

The table gives what this run measured. Timing was not read, because the
stage had not written its database.

==========================  ======================
figure                      value
==========================  ======================
threads                     12
elapsed, detailed route     2 h 13 min
peak memory                 32.8 GB
wire length                 687.0 mm
vias                        773,220
violations left             1 (M4 metal spacing)
==========================  ======================

Not run on this layout: fill, extraction, timing, GDS, views and the
sign-off command.
