.. ==========================================================================
.. route-repair.rst : detailed route and post-route repair of the tile
.. ==========================================================================

==========================================
Detailed route and post-route repair
==========================================

``make route THREADS=12`` ran ``flow/route.tcl`` of commit 647da5a on the
global-route database of run cts-balance (ungated branch balanced), the
same database as run route-first. The router repeated that run's result
exactly, down to its one marker:

.. code-block:: text

   [INFO DRT-0198] Complete detail routing.
   Total number of vias = 773220.
   [INFO DRT-0267] cpu time = 26:14:44, elapsed time = 02:28:20, memory = 27358.75 (MB), peak = 32176.24 (MB)
   detailed route violations: 1

   violation type: Metal Spacing
           srcs: inst:u_route.u_local_table.local_table.u_macro net:u_route.group_data\[0\]
           bbox = (37.5730, 79.7760) - (37.6640, 79.8240) on Layer M4

The violations fell from 17,249 after the first iteration to 1,855, 981,
30 and 3, and stayed at one from the seventh iteration on.

1. Routed base
==============

``make finish`` extracted the routed base (``flow/extract.tcl``) and read
it at SS and FF in the functional mode (scan enable held at 0). Setup came
out 10 ps better than at global route and hold 7 ps worse:

.. code-block:: text

   worst slack max -12.03
   worst slack min -24.15
   tns max -24.45
   tns min -509.99

Six data pins were over the 150 ps slew limit, the worst at 189 ps on the
input of a placement buffer (``place16803/A``).

2. Repair
=========

The stage repaired slew to 35% under the limit in both modes (343 nets,
381 buffers), hold with 5 ps more at the macro inputs (144 endpoints, 114
hold buffers) and setup with 2 ps of margin (5 endpoints, 18 cells
resized). Legalization moved only new and resized cells, the farthest by
18.8 um:

.. code-block:: text

   [INFO RSZ-0038] Inserted 381 buffers in 332 nets.
   [INFO RSZ-0032] Inserted 114 hold buffers.
       final |       0 |      18 |        0 |      0 |     1 |    +0.0% |    4.458 | ...
   repair: 495 new, 36 resized or moved, 0 removed cells; 1014 nets to route again (1 from violations), 519 wires removed

3. Routing of the touched nets
==============================

The stage removed the wires of the 1,014 touched nets, closed the
incremental global route and ran the detailed router again. Its first
iteration worked over the whole tile, not only the touched nets, and took
as long as in the full route:

.. code-block:: text

   [INFO DRT-0267] cpu time = 07:34:29, elapsed time = 00:40:49, memory = 30139.10 (MB), peak = 33957.89 (MB)
   Total wire length = 688073 um.
   [INFO DRT-0199]   Number of violations = 9246.

The second iteration left 4,007. The third stopped the stage after 8
minutes, on pins of untouched cells:

.. code-block:: text

   [ERROR DRT-1231] Pin s4_write_data\[73\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_vc_buffer.u_route_queue.gen_vc\[1\].gen_entry\[108\].route_q\[7\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_vc_buffer.gen_flags\[3\].u_tail_flags.gen_row\[3\].gen_slot\[2\].flag_q$_DFFE_PP_/SE does not have access point
   Error: finish.tcl, 179 DRT-1231

The pins belong to cells whose wires were kept. The likely cause, not yet
shown, is a new or moved cell beside such a cell, which takes the access
points that its wires used. The stage now
also removes the wires of every net on a cell in the same row within 1 um
of a new or moved cell, so that those nets are routed again with fresh
access. The rerun with that change (commit 2059a3e, 3,656 nets routed
again, 2,642 of them beside repaired cells) left 13,663 markers after the
first iteration and 4,130 after the second, and stopped in the third
again, on the same pins:

.. code-block:: text

   [ERROR DRT-1231] Pin s4_write_data\[73\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_vc_buffer.u_route_queue.gen_vc\[1\].gen_entry\[108\].route_q\[7\]$_DFF_P_/D does not have access point

So the neighbour rule does not reach these pins, and the cause is still
open. Next to try: remove the wires of the nets on exactly these pins, or
read the pins' surroundings in the routed base.
