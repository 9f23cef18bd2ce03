.. ==========================================================================
.. route-time.rst : run time of detailed routing, and the clock balance
.. ==========================================================================

==========================================
Run time of detailed routing, and balance
==========================================

The first full pass (run route-vc-copies) took 2 h 23 min in detailed
routing and 2 h 14 min more in the post-route repair's routing of 2,309
nets, at 14 threads, so that one ``make signoff`` from an empty build
folder took about 7 h. Its sign-off run (run signoff-vc-copies) left the
clock checks open as well. This record gives the router's own figures,
the causes read from them, and the changes to placement, the clock tree,
global routing and the post-route repair that followed.

1. What the router spent its time on
====================================

The first pass of the router was run again alone on the global route of
c196972 (``scripts/explore/route_iter0.tcl``, 8 threads, with the
router's per-region debug lines), which gave the same result as the full
run (703,933 um and 776,461 vias after the pass) and its violations with
their places.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17089.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4  ...
   EOL                  0      0    752      0    151      0    116
   Metal Spacing       47      0    466      0   1251      0    491
   Recheck              2      0   2561      0   1677      0    645
   Short                0      1   1220     46    356     23    430
   eolKeepOut           0      0   4614      0    547      0    710
   [INFO DRT-0267] cpu time = 06:26:21, elapsed time = 00:52:33, peak = 27536.56 (MB)

The violations are spread over all the logic, 100 to 550 in each
20 um square, with the most in the route queue's corner right of bank
v2_odd. More than half lie on M2, where the cell pins are reached:
end-of-line keep-outs (4,614), regions left for a recheck (2,561),
shorts (1,220) and end-of-line spacing (752). 1,784 (10%) involve the
power grid, mostly M3 spacing at the M2-to-M5 via stacks, and 3,214
(19%) a clock net. The scan flop (SDFHx1) has its D, SE and SI pins
partly on M2, and so has the clock gate's CLK pin, so that 11,292 flops
block M2 tracks of their own row; the same pins are the cause of the
455 nets whose M2 stubs the post-route repair had to route again.

Each of the 3,337 work regions (4 um square) took 5.1 s of one thread on
average in the first pass; the 25 regions of the route queue's corner
under bank v2_odd took 20 to 118 s each, a quarter of the pass. The
passes after the first reroute every region that holds a violation, so
with violations in nearly every region the second pass took 58 min.

Global routing had left M5 to M7 under a quarter used:

=====  ==========  ==========  =========
layer  adjustment  resources   usage
=====  ==========  ==========  =========
M2     0.45        536,542     45.6%
M3     0.30        934,905     36.6%
M4     0.20        790,571     32.8%
M5     0.20        871,960     17.8%
M6     0.20        779,614     21.1%
M7     0.20        789,748     4.6%
=====  ==========  ==========  =========

The post-route repair's route ran the router's first three passes in its
incremental mode, in which nets that keep their wires are not ripped up,
but every region is still set up and checked: 39, 38 and 27 min. Its
2,027 M1 spacing violations did not move in those passes. They lay where
a new or moved cell abutted a routed one and met its via landings on M1,
which only the fourth pass, free to rip up routed nets, cleared.

2. Changes
==========

Placement, the clock tree, global routing and the post-route repair
change as follows (``flow/place.tcl``, ``flow/cts.tcl``,
``flow/grt.tcl``, ``flow/finish.tcl``).

- Every detailed placement keeps one free site on each side of each cell
  (``set_placement_padding -global -left 1 -right 1``), for pin access on
  M2. Utilization stays at 42% of the core after placement.
- Global routing reserves more of M2, M3 and M4 for the detailed router
  (adjustments 0.60, 0.45 and 0.30, and 0.15 on M5 to M7).
- The tree builder's register clusters span at most 25 um (50 before),
  since one staging leaf of channel 1 held two groups of registers 45 um
  apart.
- The balance of gated and ungated branches at their roots gives way to a
  balance of the whole tree (section 3).
- After the last global route, the nets still over the slew target are
  repaired once more and routed again incrementally. Nine pins had ended
  over 150 ps there (``wire18872/A`` 180 ps) and stayed so to sign-off.
- The post-route repair estimates placement parasitics before it reads
  the SPEF of the routed tile, so that the nets that it changes or adds
  carry wire (EST-0027 before). Its slew target is 120 ps, its hold repair
  keeps 3 ps in hand, and its new and resized cells keep one free site on
  each side against their routed neighbours.

3. Balance of the clock tree
============================

After the tree builder, the macros' feed and the long-wire repair, the
register clock pins arrived from 414.0 to 579.4 ps at SS on placement
parasitics (mean 504.6 ps). The latest were the congestion broadcast
registers in the far corner of the L, reached through six long-wire
repeaters, and the earliest were registers hung directly on the upper
levels of the ungated tree (``u_route.s3_minimal_base``, 419.8 ps), which
capture the local table's read. ``scripts/explore/leaf_arrivals.tcl`` gave
the same spread after routing on the final layout of c196972 (leaf means
424.6 to 545.0 ps).

``flow/cts.tcl`` now balances the whole tree from the top down. Each node
(a clock buffer or gate) whose registers all arrive more than 12 ps before
the target gets BUFx12 stages in front of it, as many as bring its mean to
the target with its latest register at most 25 ps past it; a node that
holds both early and late registers is split into its children, and early
registers hung on a mixed net get a buffer of their own first. The target
is 25 ps before the latest register, and each macro aims 35 ps before the
target. Four rounds on placement parasitics, in the run below (padded
placement, 6 threads):

.. code-block:: text

   clock arrival after the tree: registers 414.0 / 504.6 / 579.4 ps (min / mean / max), macros 375.0 to 437.6 ps
   balance round 1: target 554.4 ps, 37 nodes delayed by 90 buffers
   clock arrival after balance round 3: registers 542.7 / 556.3 / 578.2 ps (min / mean / max), macros 508.3 to 528.7 ps
   balance round 4: target 554.4 ps, 0 nodes delayed by 0 buffers

After the repairs and legalization of the stage, the leaf means lie
between 530 and 579 ps (mean 554.3 ps), and the 984 port registers within
-15.3 and +21.0 ps of their mean (``scripts/explore/port_registers.tcl``),
against the 50 ps limit. The balance added 190 clock buffers and
52 ps of mean insertion delay.

The clock tree stage ended as follows:

======================  =================  =================
figure                  c196972            this run
======================  =================  =================
setup WNS (ps)          -27.19             -18.98
setup TNS (ps)          -620.8             -222.9
hold WNS (ps)           -5.52              -2.75
hold buffers            3,131              4,176
cell area (um2)         23,178             23,333
======================  =================  =================

The hold buffers rose by a third, mostly because the macros now stand
about 35 ps before the registers instead of 60 to 125 ps, which leaves
their write inputs less hold margin.

4. Placement and global route
=============================

The run rebuilt placement, the clock tree and global routing of commit
0980e65 in a fresh build folder, from the synthesis, floorplan and grid of
c196972 (their input digests are unchanged), with ``make place`` at 8
threads, ``make cts`` at 6 and ``make grt`` at 14. Pin access of the
padded placement took 7 s in the router (5 min before).

The first global route ended with no overflow and a lower share on M2
and M3 (demand against the derated resources):

=====  ============  =============
layer  c196972       this run
=====  ============  =============
M2     244,386       186,601
M3     342,254       283,891
M4     259,632       283,755
M5     155,460       237,121
M6     164,610       206,232
M7     36,227        54,623
=====  ============  =============

The total global wire grew from 817 to 855 mm. After its two rounds of
repair and the new slew pass (289 buffers on 161 nets), the stage ended at
-45.67 ps of setup and -11.89 ps of hold at SS and FF on global-route
parasitics, worse than c196972 (-22.53 and -2.82 ps). The slew pass
added repeaters to the route unit's paths (``u_route.s2_view_vc`` to
``s3_candidate_base``, the local table to ``s3_minimal_base``) with no
setup repair after it, and the hold misses are scan inputs of
``u_route.pending_count`` between leaves 54 ps apart at FF. The balance
holds on global-route parasitics: leaf means 550 to 606 ps at SS (mean
570.8 ps) and 320 to 375 ps at FF (mean 341.6 ps).

5. Detailed route
=================

``make route`` at 14 threads (inside ``scripts/signoff.sh``) routed the
tile in 1 h 42 min with no violation left, against 2 h 23 min for
c196972:

============  ===================  ===================
pass          c196972              this run
============  ===================  ===================
0             17,089 in 35.6 min   15,178 in 28.3 min
1             1,872 in 57.8 min    1,211 in 45.6 min
2             992 in 29.3 min      445 in 20.1 min
3             11 in 12.7 min       2 in 7.8 min
last          0                    0 (pass 4)
CPU time      27.7 h               19.8 h
peak memory   33.0 GB              33.9 GB
wire, vias    702.1 mm, 764,973    731.6 mm, 755,998
============  ===================  ===================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15178.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4  ...
   Recheck              6      0   2598      0   1771      0    841
   Short                0      1    751     17    159     28    355
   eolKeepOut           0      0   3591      0    318      0    696
   [INFO DRT-0267] cpu time = 19:49:09, elapsed time = 01:41:59, memory = 28150.78 (MB), peak = 33874.95 (MB)

Wire moved up: M2 carries 106.9 mm (136.6 mm before), M5 to M7 279.1 mm
(195.2 mm). The first pass still leaves 15,178 violations, and the regions
left for a recheck on M2 and M3 did not fall, so the passes after it still
visit most regions. The gain is a quarter of the time, not the half that
the target of a 5 h ``make signoff`` needs.

On the extracted parasitics of the routed base, setup is -39.11 ps
(TNS -187.0 ps, 14 endpoints, ``u_route.s3_candidate_base``) and hold
-10.16 ps (403 endpoints, scan inputs of ``u_route.pending_count``),
against -23.51 and -8.11 ps for c196972.

6. Post-route repair
====================

The first call of the post-route repair on this route stopped in its setup
pass, after its slew pass (12 buffers at the 120 ps target, 403 buffers at
97.5 ps for c196972) and its hold pass (401 buffers):

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: finish.tcl, 96 GRT-0703

The repair ran inside an incremental global route, started ahead of it so
that the router would know the nets to route again. The stage now repairs
first and makes the guides with a full global route after legalization;
the router's first passes leave every net that keeps its wires as it is.

The second call (``flow/finish.tcl`` of fda3755) repaired setup to
+3.37 ps on its own estimate (29 resized, 4 buffers removed), with 413
new cells, 22 resized or moved and 4 removed, 1,278 nets to route again
(386 of them for stubs in a pin). Its route's first pass took 36.7 min and
left 5,350 violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5350.
   Viol/Layer          M1     M2     V2     M3     V3     M4  ...
   Metal Spacing     2011   1679      0     63      0      6
   Short                4    269     12    241      3     77
   [INFO DRT-0267] cpu time = 07:23:04, elapsed time = 00:36:39, peak = 35195.30 (MB)

The padding of the new cells did not lower the M1 spacing violations:
2,011 here with 413 padded new cells, 2,027 for c196972 with 884 new cells
abutting routed ones. Their count does not follow the new cells, so the
cause lies in how the routed base is read back into the router rather than
in the legalization of the repair; the violations' places have not been
read yet, because the router writes its report only at its end. The call
was still in its second pass when this record was written, and the final
layout, its views and the sign-off run of this build do not exist yet.

7. Result and what is open
==========================

=====================================  =============  ==============
figure                                 c196972        0980e65 build
=====================================  =============  ==============
detailed route, 14 threads             2 h 23 min     1 h 42 min
post-route repair's route, first pass  39.5 min       36.7 min
post-route repair's route, all         2 h 14 min     not finished
register clock spread at SS (GRT)      -              550 to 606 ps
port registers from their mean (CTS)   -              -15.3 to +21.0
setup / hold, routed base (ps)         -23.51 / -8.11  -39.11 / -10.16
=====================================  =============  ==============

Detailed routing is a quarter faster, but the target of one
``make signoff`` from an empty folder within 5 h is not met. In this run
placement took 24 min, the clock tree 17 min, global routing 49 min and
detailed routing 1 h 42 min (synthesis, floorplan and grid were reused and
not timed), and the post-route repair's route visits every region of the
tile in each of its first passes (37 min a pass) whatever the size of the
change. The next
steps are to find the M1 spacing violations that the read-back routed base
shows (``-drc_report_iter_step 1`` on the repair's route), to end the
global-route stage with a setup and hold repair after its slew pass, and
to take the 576 eight-register row gates of the route queue off the tree
builder, which gave each two BUFx12 levels in the corner where the router
spends most.
