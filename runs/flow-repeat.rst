.. ==========================================================================
.. flow-repeat.rst : a flow that repeats from run to run, and its run time
.. ==========================================================================

=================================================
A flow that repeats from run to run, and its time
=================================================

Run signoff-empty built both revisions from an empty build folder, and its
base failed only ``rebuilt``, on views committed from an earlier layout.
Its own views were committed (c9b0d1d), on the reading that a second call
at 14 threads would repeat its layout. This record shows that it would
not, gives the cause and the change that makes the flow repeat, and
measures where the time of one ``make signoff`` goes.

1. A second call does not repeat the first
==========================================

Commit 99c9565 (views of run signoff-empty committed) was checked out into
a fresh worktree with an empty build folder under /var/cache and HOME
empty, and ``make signoff THREADS=14`` started at 19:46:33 (run
signoff-repeat). Synthesis and the placed database came out equal to those
of run signoff-empty (same MD5), the clock-tree database did not. The two
stage logs differ in three lines, all at the end of the stage:

.. code-block:: text

   run signoff-empty   [INFO DPL-0020] Mirrored 29157 instances
                       [INFO DPL-0022] HPWL after           618689.8 u
   run signoff-repeat  [INFO DPL-0020] Mirrored 29160 instances
                       [INFO DPL-0022] HPWL after           618690.6 u

Every later stage would have made a layout of its own, whose Liberty views
differ from the committed ones by more than the 1% or 0.5 ps that
``rebuilt`` allows (781 to 919 entries did, for the same kind of
difference, in run signoff-empty). The call was stopped in global routing.

2. Cause: cell mirroring after the tree
=======================================

The tree stage was run twice more on the same placed database, at 14
threads side by side (run tree-repeat, ``flow/cts.tcl`` of 99c9565 with the
database written before the final legalization, before the mirroring and
after it):

=====================================  ==================  ==================
database                               first run           second run
=====================================  ==================  ==================
before legalization                    af9725d5...         af9725d5...
after legalization, before mirroring   ecb1d80f...         ecb1d80f...
after mirroring (29,159 cells each)    6e89f077...         25f98d3e...
=====================================  ==================  ==================

The tree, the repairs and the legalization repeat; ``optimize_mirroring``,
run in the session that built the tree and its buffers, does not (four
runs: 29,157, 29,159, 29,159 and 29,160 cells, two different databases at
29,159). The same command on the legalized database read in a session of
its own gave one database in three runs, two at 14 threads side by side
and one at 1 thread (29,158 cells, HPWL 627,350.9 to 618,690.1 um,
-1.4%). The placement stage's mirroring, which follows only single-thread
steps, has given the same database in every build (three MD5s equal).

Commit c536783 moves the mirroring out of the tree stage to the first step
of the global-route stage, after the database is read.

The global-route stage of 99c9565 was run again on run signoff-empty's
tree database at 1 thread (run grt-repeat): its database equals that of
run signoff-empty, built at 14 threads (same MD5). The stage repeats and
does not depend on the thread count. Detailed routing had given the same
wire and via counts after its first pass at 8 and 14 threads
(runs/route-time.rst section 1), and the post-route repair the same
changes and passes on the same routed base in three runs (section 8
there).

3. Where the time of one call goes
==================================

Run signoff-empty took 6 h 16 min 37 s against the 5 h target. Its logs,
and the global-route stage run again with a time stamp after each step
(run grt-repeat, 1 thread, 46 min 36 s against 44 min 51 s at 14 threads),
give the parts:

=============================================  ===========  =================================
part                                           time         what sets it
=============================================  ===========  =================================
detailed route, passes 0 to 3                  108.4 min    14,827 violations after pass 0
detailed route, passes 4 to 63                 about 6 min  2 markers it never clears
clock stage route (7 nets)                     23 min 33 s  two passes over every region
post-route repair route (1,164 nets)           19 min 26 s  two passes over every region
ECO round 1 route (6,391 nets)                 26 min 22 s  two passes over every region
ECO round 2 route (384 nets)                   18 min 39 s  two passes over every region
global-route stage: repair of slew             22.0 min     904, 248 and 166 s, three calls
global-route stage: global routes              9.6 min      four routes, 278, 125, 166, 4 s
global-route stage: setup and hold repair      12.7 min     two rounds
placement, clock tree                          31 min       -
views, GDS, reports of both revisions          23 min       one session after the other
sign-off runs of both revisions                38 min       not beside the ECO's routes
=============================================  ===========  =================================

The router's incremental mode, used by every route after the first, takes
about as long for its first two passes whatever the number of nets to
route, as a pass over the whole tile would: 9 min 0 s to 11 min 24 s each for 7 to 6,391 nets, against 9 s
to 1.5 min for the passes after them. The four incremental routes spend
78 min in those passes. A sign-off run needs up to 23 GB and a route up to
34.5 GB of the machine's 47 GB, so the base's sign-off run cannot run
beside the ECO's routes (it ran out of memory so in run eco-second).

4. Changes of c536783 for the run time
======================================

- ``scripts/signoff.sh`` builds each revision's GDS, views and flow reports
  with ``make -j 4``. On the final layouts of run signoff-empty (run
  views-parallel, the base's and the ECO's views removed and rebuilt):
  3 min 45 s for the base against 13 min 30 s, 3 min 5 s for the ECO
  against about 10 min, with every Liberty view and LEF equal to the
  committed ones and the parasitics equal but for the date line.
- The route stage and the clock stage's route stop after 24 passes
  instead of 64: in run signoff-empty they spent about 6 and 5 min on the
  2 markers that only the post-route repair's route cleared.

Together about 27 min of the 6 h 16 min, so that one call is still about
50 min over the 5 h target. The rest lies in the router: its first pass
leaves 14,827 violations on a placement that is 53% utilized over the L
(most on M2, where the cells' pins are reached), and its incremental mode
costs two full passes per route.

5. The base of c536783 (run repeat-base)
========================================

Commit c536783 was checked out into a fresh worktree whose build folder
held the synthesis, floorplan, grid and placement of run signoff-empty
(their inputs are unchanged and they repeat, section 1), and the base's
steps of ``scripts/signoff.sh`` ran at 14 threads from 20:37:43 (run
repeat-base): ``make -j 4 gds views report``, then the sign-off run beside
the own checks. The tree stage's database equals those of run tree-repeat
before their mirroring (same MD5), and the global-route stage mirrored
29,158 cells, as in section 2.

==========================================  ============  ==============
stage                                       this run      signoff-empty
==========================================  ============  ==============
clock tree                                  13 min 31 s   14 min 40 s
global route and its repair                 43 min 31 s   44 min 51 s
detailed route (24 passes)                  1 h 41 min    1 h 56 min
extraction, clock stage, extraction         25 min 31 s   26 min 50 s
post-route repair and its route             33 min 1 s    28 min 5 s
GDS, views, flow timing reports             5 min 1 s     12 min 44 s
tree stage to the end of the views          3 h 42 min    4 h 4 min
==========================================  ============  ==============

The times come from the output files' times (a watch every 30 s). The
detailed route's passes took 24.6, 39.0, 20.0 and 8.8 min (14,857, 1,238,
596 and 17 violations) and it stopped after pass 24 with 2 markers, a
spacing marker on M6 between ``net18950`` and the notch's obstruction at
x = 169.128 um. The clock stage split three nets and routed a fourth
again (4 nets with a pin over 70 ps at SS, the worst 106.8 ps at the
channel 1 staging leaf) in 23 min, its router 21 min 21 s, of which its first two passes
19.5 min. The
post-route repair made 40 threshold swaps to +8.01 ps on its estimate
and 464 new cells, and routed 1,333 nets (first two passes 12.0 and
11.6 min) to 0 violations.

The sign-off run (19 min) failed ``rebuilt``, as it had to on the views of
run signoff-empty, and ``slack``:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.00348 ns (at least 0), u_route.u_local_table.local_table.u_macro/rd_out[4]
           to u_route.s3_minimal_base[2]$_DFF_P_/D; 2 of 25382 endpoints miss, by 0.004226 ns in all
   SIGNOFF FAIL ipu (not signed off): 27 passed; failed: slack, rebuilt

Every other check and every own check passed: hold +2.54 ps at FF,
register clock pin slew 43.3 ps at TT, port register skew 21.1 ps at SS,
IR drop 1.69%, 90.97 mW, 75,133 cells, 732.8 mm of wire; scan shift
(8 chains), four-state reset, SLVT 2.42%, hold buffers 4.73%, clock slew
77.1 ps at SS against 80 ps, ECO budget 436 (0.6%), latency 7 cycles.

The routed path came out 11.5 ps under the repair's estimate, where the
earlier layouts had come out 3.8 and 7.7 ps under it (runs/route-time.rst
section 8). Commit 91442c4 raises the threshold swaps' margin from 8 to
16 ps.

The post-route repair of 91442c4 was then run alone on the same clock
stage database and parasitics, with the recipe's command
(``openroad ... flow/finish.tcl``, 14 threads, 36 min); the recipe's
earlier commands, the extractions and the clock stage, are unchanged in
91442c4. Its threshold
swaps stopped at +11.08 ps on their estimate, short of the 16 ps margin
on 15 endpoints (74 cells swapped, against 40), and the route of the same
1,333 nets ended at 0 violations. The views, GDS and flow reports
(``make -j 4``) and the sign-off run beside the own checks followed
(01:19:21 to 01:49:46):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  rebuilt      1 of 4 items passed
           fail views/ipu/ipu_ss.lib: 1448 entries differ from build/ipu/views/ipu_ss.lib: ...
   SIGNOFF FAIL ipu (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` failed on the views of run signoff-empty, as it had to; every
other check passed:

=====================================  ==================  ==================
figure                                 signoff-empty       repeat-base
=====================================  ==================  ==================
setup, func, SS                        +0.17 ps            +3.45 ps
hold, FF, both modes                   +2.67 ps            +2.54 ps
register clock pin slew, TT            35.1 ps             43.3 ps
port register skew, SS                 21.7 ps             21.1 ps
static drop, VDD                       1.69%               1.69%
power at TT                            90.90 mW            90.97 mW
cells, final                           74,965              75,133
wire                                   729.8 mm            732.8 mm
=====================================  ==================  ==================

The own checks passed: scan shift (8 chains, 7,084 cycles), four-state
reset, utilization 52.95% placed, SLVT 2.47% of cells (1,853), hold
buffers 4.73% of cell area (4,949), clock slew 77.1 ps at SS against
80 ps, ECO budget 436 (0.6%), latency 7 cycles. The Liberty views of this
run are committed (``views/ipu``; the LEF is unchanged), and
``runs/signoff.csv`` holds its base figures; the ECO's rows are still those
of run signoff-empty.

6. What is open
===============

- One ``make signoff`` from an empty build folder at this commit. It
  should repeat the databases of run repeat-base stage by stage (their
  MD5s are the check) and give SIGNOFF PASS on the base with these views
  committed. Not run.
  (Run at commit 3492c68 since, as run signoff-third: it repeated this
  run's base stage by stage and gave SIGNOFF PASS; runs/signoff-third.rst.)
- The ECO revision has not been built on this base; its committed views
  and figures are those of run signoff-empty, so its ``rebuilt`` fails
  until it is.
- The 5 h target: the changes of section 4 take about 27 min off the
  6 h 16 min of run signoff-empty, by the stage times of run repeat-base
  and run views-parallel; one call is still about 50 min over. The parts
  that set the rest are in section 3.

With these views in the worktree, ``signoff run signoff/ipu.toml --only
rebuilt`` passed 4 of 4 items (a partial run, SIGNOFF PARTIAL); a whole
sign-off run with them committed has not been run.
