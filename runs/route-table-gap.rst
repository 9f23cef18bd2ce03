.. ==========================================================================
.. route-table-gap.rst : tree, global and detailed route of the table gap
.. ==========================================================================

==============================================
Tree and routes of the table gap placement
==============================================

The placement of run place-table-gap (commit c6847ec, with the scan_out
fix) was taken through the clock tree, global route and detailed route
with 12 threads. Two stage scripts changed on the way, and the post-route
repair got a new rule for the nets that it routes again.

1. Clock tree
=============

The first run of ``flow/cts.tcl`` (commit b958ac4) stopped in hold repair:

.. code-block:: text

   mean clock arrival: gated 504.5 ps (9398), ungated 465.4 ps (1878), ungated root delaynet_90_core_clk
   mean clock arrival: gated 504.5 ps (9398), ungated 488.9 ps (1878), ungated root delaynet_90_core_clk
   mean clock arrival: gated 504.5 ps (9398), ungated 512.4 ps (1878), ungated root delaynet_90_core_clk
   ...
           0 |       0 |       0 |            0 |    +0.0% | -123.613 | -227091.703 | u_vc_buffer.u_bank_v3_odd.u_macro/wd_in[79]
       final |     448 |    8973 |            0 |    +3.9% | -50.522 | -4711.228 | u_vc_buffer.u_bank_v3_even.u_macro/wd_in[8]
   [ERROR RSZ-0060] Max buffer count reached.

The balancing loop stopped once the ungated mean was no more than 12 ps
below the gated mean. On this placement the stage delay (23.5 ps) took it
from 15.6 ps below to 7.9 ps above, so the banks, which hang on the
ungated branch, were clocked after the registers that write them, and each
bank input needed more hold buffers than the cap allows. On the earlier
placement the same loop had stopped 6.2 ps below.

The loop now also stops when one more stage would take the ungated mean
past the gated mean (commit 5415dfe). The rerun stopped at 488.9 ps:

.. code-block:: text

   next stage (23.5 ps) would pass the gated mean
        final |     207 |    8044 |            0 |    +3.5% |   0.006 |   0.000 | u_route.u_congestion.broadcast_data[51]$_DFF_P_/D
   worst slack max -2.70
   worst slack min -4.09

2. Global route
===============

The first global-route run repaired setup to +5.3 ps on global-route
parasitics, legalized, and routed the moved nets incrementally. It ended
far worse than the repair had left it, with ten clock pins of one staging
leaf at 203 to 206 ps among the slew violations. A full global route of the same database, read
alone, gave -26.5 ps. The stage now runs two rounds of repair, each ending
in legalization and a full global route (commit 4099770).

The table compares the two scripts at the end of the stage (SS, functional
mode, global-route parasitics).

===========================  ===============  ===============
figure                       one round        two rounds
===========================  ===============  ===============
setup WNS                    -75.82 ps        -76.70 ps
setup TNS                    -1,874.0 ps      -1,264.1 ps
hold WNS                     -38.63 ps        -1.97 ps
hold TNS                     -228.95 ps       -7.81 ps
slew and load violations     69               48
clock pins among them        10               0
design area                  23,959 um2       23,999 um2
overflow                     0                0
===========================  ===============  ===============

The second round started at -27.57 ps, and the full route after it took
the worst path back to -76.70 ps. The worst paths in both runs are the
fanout of ``u_route.s2_vc[0]`` to the candidate bases, whose global route
swings by 50 ps from one route to the next. It is left to the repair on
extracted parasitics after detailed routing.

3. Nets routed again after the repair
=====================================

The post-route repair of run route-repair stopped twice in the third
iteration of its detailed route, on pins of cells that the repair had not
touched:

.. code-block:: text

   [ERROR DRT-1231] Pin s4_write_data\[73\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_vc_buffer.u_route_queue.gen_vc\[1\].gen_entry\[108\].route_q\[7\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_vc_buffer.gen_flags\[3\].u_tail_flags.gen_row\[3\].gen_slot\[2\].flag_q$_DFFE_PP_/SE does not have access point

The repair was replayed on the routed base of that run without detailed
routing, and ``pin_access`` was run on the result. The three pins kept the
access points of the first route (for s4_write_data[73] D, x = 160.749 um
on M2). Pin access run again on the unchanged base also gave every one of
its 248,054 pins the same preferred access point. The rule of commit
2059a3e, which routed again the nets of cells beside repaired cells, rested
on a wrong cause and was removed.

The wire of each failing net ends in a short M2 stub that lies wholly
inside the pin:

.. code-block:: text

   New path: layer M2, point 160605 115983, point(ext) 160740 115983
   New path: layer M2, point 160740 115983, point(ext) 160749 115983

The point at 160.740 um lies inside the pin (160.718 to 160.870 um) and is
not an access point. The router's search for the pins of a net in a work
region starts from such points, and where the edge of the region falls
between the stub's ends it finds the pin but no access point inside the
region. ``flow/finish.tcl`` now routes again every net with an M2 segment
wholly inside an M2 pin of the same net (commit 4619e43). On the routed
base of run route-repair the rule flags 449 nets (390 scan enable nets on
SE pins, 22 D, 22 clock gate CLK, 14 SI and one XOR input), the three
failing nets among them, and the repair then routes 1,463 nets again
instead of 3,656.

A broader rule, which also counted any M2 wire point inside such a pin
other than the pin's preferred access point, flagged 13,164 nets on the
same base. Only stubs failed in the two stopped runs, so the narrower rule
was kept.

4. Detailed route
=================

``make route THREADS=12`` routed the two-round global-route database with
no violation left, the first clean route of the tile. The one marker of
the earlier runs, between the two tables, is gone with the 2.16 um gap.

.. code-block:: text

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 691067 um.
   Total number of vias = 785983.
   [INFO DRT-0267] cpu time = 26:51:14, elapsed time = 02:34:35, memory = 27300.70 (MB), peak = 31812.64 (MB)
   detailed route violations: 0

The violations fell from 16,609 after the first iteration to 1,810, 1,059,
14, 2 and 2, and to none in the seventh.

Extracted and read at SS and FF in the functional mode by ``make finish``,
the routed base misses setup by 60.79 ps (TNS -955.42 ps) on the fanout of
``u_route.s2_vc[0]``, as the global route had foreseen, and hold by
13.56 ps (TNS -223.62 ps), with 75 slew and load violations (the worst
210 ps).

5. Post-route repair
====================

The repair on those parasitics inserted 453 buffers in 413 nets for slew,
189 hold buffers (hold +0.032 ps at the macro inputs' 10 ps) and resized
201 cells for setup, which it brought to +2.00 ps before routing again:

.. code-block:: text

   repair: 643 new, 219 resized or moved, 0 removed cells; 2206 nets to route again (0 from violations, 461 with stubs in a pin), 1563 wires removed

The repair's route passed its third iteration, where both earlier repair
routes had stopped with DRT-1231, with no error. The violations fell from
12,142 after the first iteration to 4,071 and 3,970; the first iteration
took 45 minutes, as before, since the router visits the whole tile again.

The route then went on to 19, 5 and 5 violations and to none in its eighth
iteration. Fill (117,326 cells) and the supply checks passed, and the stage
wrote ``final.odb``:

.. code-block:: text

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 689383 um.
   Total number of vias = 794265.
   [INFO DRT-0267] cpu time = 27:36:05, elapsed time = 02:37:06, memory = 30412.38 (MB), peak = 34722.53 (MB)
   detailed route violations after repair: 0
   Design area 24059 um^2 46% utilization.

The repair's route, like the full route, took two and a half hours, since
every iteration visits the whole tile.

6. Final layout
===============

``make report`` extracted ``final.odb`` and timed it per mode at SS and FF
(``build/ipu/reports/final_*.rpt``):

.. code-block:: text

   functional   worst slack max -76.32   tns max -1138.37   worst slack min -7.67   tns min -13.82
   shift        worst slack max 5535.25  tns max 0.00       worst slack min -0.71   tns min -0.71
   _53298_/A1     150.00  178.36  -28.36 (VIOLATED)
   place20055/A   150.00  178.35  -28.35 (VIOLATED)
   place19283/A   150.00  152.39   -2.39 (VIOLATED)

The repair had brought setup to +2.00 ps on the routed base's parasitics,
and routing its nets again took the fanout of ``u_route.s2_vc[0]`` back to
-76.32 ps. That path runs through a chain of ten buffers, one of them a BUFx2
with a 71 ps output slew (``wire36364``), on the way to the candidate
bases, so its delay follows the route of each of its nets. Repair on the
rerouted parasitics alone does not converge on it, and a fix belongs in the
placement or the RTL (a register copy of ``s2_vc`` for each group of
candidates). Not run: GDS, views and the sign-off command on this layout.

7. Sign-off checks on the final layout, partial
===============================================

``make gds`` streamed ``final.odb`` (202,305 instances of 133 masters,
every via streamed, the three macro masters as black boxes), and
``signoff run signoff/ipu.toml --only
structure,routing,antenna,lvs,grid,placement,macros -j 12`` ran on it in
a separate output folder, nothing recorded. Each of the seven checks found
nothing, and failed only on its pending row:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 27 s
           fail pending/*: nothing fails under the pending row ipu:antenna: remove the row
   FAIL  placement    4 of 5 items passed, 59 s
   FAIL  structure    7 of 8 items passed, 85 s
   FAIL  grid         7 of 8 items passed, 103 s
   FAIL  macros       15 of 16 items passed, 128 s
   FAIL  lvs          7 of 8 items passed, 257 s
   FAIL  routing      6 of 7 items passed, 732 s

The seven rows were removed from ``signoff/pending``. Not run on this
layout: drc, equiv, rtl, gatesim, crossings, timing, power, ir, the views
and the project's own checks.
