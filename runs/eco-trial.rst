.. ==========================================================================
.. eco-trial.rst : ECO stage on the final layout, stopped before routing
.. ==========================================================================

=============================================
ECO trial on the final layout, before routing
=============================================

The ECO revision's stage (``eco/ipu_eco.tcl``) was run on the final layout
of commit c196972, the build of runs route-vc-copies and
signoff-vc-copies (``build/ipu/final.odb`` with its SPEF files
``views/ipu_ss.spef`` and ``views/ipu_ff.spef``). Each run was
``make eco-trial THREADS=4``, which sets ``ECO_STOP=before_route``: the
stage repairs, legalizes, removes the wires of the nets to route again and
global-routes them, then writes ``build/ipu_eco/before_route.odb`` and
stops ahead of detailed routing. Each run took 6 to 8 minutes. No detailed
routing, fill or extraction was run, so none of the figures below is a
sign-off figure.

1. Base layout with the ECO's margins
=====================================

With 10 ps of hold uncertainty and a 100 ps data slew limit
(``eco/margins.sdc``), the base reads as follows on its extracted
parasitics, in the functional mode at SS and FF and with the scan enable
free for slew:

.. code-block:: text

   eco: base build/ipu/final.odb, 73682 standard cells without fill, taps and macros, change limit 4% (2947 cells)
   eco base: setup at slow     1 endpoints under 0 ps, worst -15.04 ps, -15.0 ps in all
   eco base: hold at slow     1 endpoints under 10 ps, worst -0.02 ps, -0.0 ps in all
   eco base: hold at fast   732 endpoints under 10 ps, worst -5.65 ps, -1571.8 ps in all
   eco base: data slew over 100 ps at 69 pins on 38 nets, worst 188.0 ps
   eco base: clock slew over 80 ps at 8 pins, worst 93.1 ps

2. First run: slew margin 15%
=============================

The first run (script of commit 0221fe0, log kept as
``build/ipu_eco/logs/eco_trial_margin15.log``) repaired slew to 85 ps, a margin
of 15% for the nets that lose their extracted parasitics when the repair
changes them, and setup with 2 ps of margin:

.. code-block:: text

   [INFO RSZ-0034] Found 1326 slew violations.
   [INFO RSZ-0038] Inserted 1478 buffers in 990 nets.
   [INFO RSZ-0032] Inserted 763 hold buffers.
   eco: 2241 new, 359 resized, 0 moved, 0 removed cells; 2600 changed, 3.53% of 73682 base cells (limit 4%)
   eco: 9374 nets to route again (4947 on changed pins, 4141 beside changed cells, 286 with stubs in a pin), 7133 wires removed

The margin buffered 990 nets for 38 that exceed the limit. Timed on
global-route parasitics in a session of its own
(``scripts/explore/route_estimate.tcl``, log
``build/ipu_eco/explore/route_estimate_trial_margin15.log``), the layout missed setup by
48.4 ps at SS, against 17.0 ps for the base under the same estimate. The
worst path runs from the local table's read to ``s3_minimal_base[1]``
through repeaters that the slew repair added (``wire30670``, ``wire30354``,
``load_slew29752``), which the repair had timed without wire parasitics.

The first run also timed its layout on global-route parasitics in the
stage's own session, after the repair. There the clock pins read 34.3 ps
of slew, against 93.1 ps extracted and 105.5 ps for the base on
global-route parasitics in a fresh session, and hold at FF read -39.5 ps.
Those figures are not used, and the stage now writes the layout for a
separate session instead.

3. Second run: slew to the limit, setup margin 5 ps
===================================================

The second run (script of commit 7ad3193, log kept as
``build/ipu_eco/logs/eco_trial_hold0.log``) repaired slew to the 100 ps
limit itself and setup with 5 ps of margin:

.. code-block:: text

   [INFO RSZ-0034] Found 38 slew violations.
   [INFO RSZ-0038] Inserted 26 buffers in 38 nets.
   [INFO RSZ-0046] Found 732 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 738 hold buffers.
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [INFO RSZ-0051] Resized 32 instances: 4 up, 0 up match, 0 down, 28 VT
   eco: 764 new, 29 resized, 0 moved, 0 removed cells; 793 changed, 1.08% of 73682 base cells (limit 4%)
   eco: 3222 nets to route again (1570 on changed pins, 1361 beside changed cells, 291 with stubs in a pin), 2458 wires removed

On the repair's own view, in which the untouched nets keep their extracted
parasitics and the new nets have none, setup ended at +5.08 ps and hold at
0.00 ps at both corners. Data slew stayed over 100 ps at 22 pins on 15
nets. The worst two, ``wire18872/A`` and ``_53398_/A1`` (188.0 ps), are
the loads of a BUFx5 net that spans 11.3 um and whose wires are unchanged
since the base. The repair left them, as the base's post-route repair did.

On global-route parasitics the setup misses stayed those of the base, with
the grant paths into bank v2 odd added (``ce_in`` -10.20 ps), but 99 hold
endpoints at FF still missed, by up to 4.58 ps.

4. Third run: hold margin 5 ps
==============================

The third run added a hold margin of 5 ps to the second (script of commit
08cd8fb, which differs from what ran by a comment only; log kept as
``build/ipu_eco/logs/eco_trial_08cd8fb.log``). It was run again with the
script of commit 1f4e191, which moves two settings, and gave the same lines
(log ``build/ipu_eco/logs/eco_trial.log``):

.. code-block:: text

   [INFO RSZ-0034] Found 38 slew violations.
   [INFO RSZ-0046] Found 2255 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2250 hold buffers.
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [INFO RSZ-0051] Resized 32 instances: 4 up, 0 up match, 0 down, 28 VT
   max displacement           17.3 u
   eco: 2276 new, 29 resized, 0 moved, 0 removed cells; 2305 changed, 3.13% of 73682 base cells (limit 4%)
   eco: 8398 nets to route again (4544 on changed pins, 3570 beside changed cells, 284 with stubs in a pin), 6122 wires removed

The repair's view ended at +5.08 ps of setup and +5.00 ps of hold, with 22
data pins on 15 nets over 100 ps as in the second run. The own checks on
``before_route.odb`` gave:

.. code-block:: text

   eco_changes: PASS, 2305 changed cells, 3.13% of 73682 base cells, limit 4% (2947)
   macro_places: PASS, 10 macros in the base's places and orientations
   cell_budget: slvt_share         PASS  2.85% of cells (2166 of 75958), 1.92% of area, limit 32%
   cell_budget: hold_buffer_area   PASS  6.20% of cell area (6497 buffers, 662.9 um2), limit under 8%

``signoff run --only frozen`` on a copy of ``signoff/ipu_eco.toml`` that
names this layout (and on the second run's, before it) passed all six kept
kinds with no change. It counted 2,276 cells added, 29 resized, none moved
or removed, and 6,122 nets to route, the figures of the stage's own count.

``signoff run signoff/ipu_eco.toml --early`` on the second run's layout
(now kept as ``build/ipu_eco/before_route_hold0.odb``) passed lock, placement, exceptions, constrained
and sdc, so the base's constraints with ``eco/margins.sdc`` meet the ECO's
limits in both modes.

5. Before and after
===================

The table compares the base with the layouts of the second and third runs.
The first column of figures is the base on its extracted parasitics, as
the stage reads it. The others come from
``scripts/explore/route_estimate.tcl``, which gives each layout the same
global-route parasitics in a session of its own (logs
``route_estimate_base.log``, ``route_estimate_trial.log`` and
``route_estimate_trial_hold5.log`` in ``build/ipu_eco/explore/``).

============================  ================  ================  ================  ================
figure                        base, extracted   base, estimate    second run        third run
============================  ================  ================  ================  ================
setup WNS at SS               -15.04 ps         -17.03 ps         -17.03 ps         -17.03 ps
setup endpoints under 0       1                 11                16                16
hold WNS at SS (10 ps)        -0.02 ps          -0.21 ps          none under 0      none under 0
hold WNS at FF (10 ps)        -5.65 ps          -7.05 ps          -4.58 ps          -0.44 ps
hold endpoints under 0, FF    732               607               99                1
data nets over 100 ps         38                27                21                22
worst data pin slew           188.0 ps          180.4 ps          180.4 ps          180.4 ps
worst clock pin slew          93.1 ps           105.5 ps          105.5 ps          105.5 ps
standard cells                73,682            73,682            74,446            75,958
changed cells                 -                 -                 793 (1.08%)       2,305 (3.13%)
hold buffers                  4,247             4,247             4,985             6,497
hold buffer area              433.3 um2, 4.14%  433.3 um2, 4.14%  508.6 um2, 4.82%  662.9 um2, 6.20%
SLVT cells                    2,120 (2.88%)     2,120 (2.88%)     2,166 (2.91%)     2,166 (2.85%)
============================  ================  ================  ================  ================

The worst setup endpoint under the estimate is ``u_route.pending_count[128]``
on every layout. The third run's grant paths into bank v2 odd miss by up to
12.61 ps (``addr_in[2]``), against 10.20 ps in the second, where the
repair's view had them met. The hold margin closes hold on the estimate for
three times the hold buffers of the second run, and leaves 642 of the 2,947
changed cells that the limit allows.

6. What failed or went unchecked
================================

Detailed routing, fill, extraction and the sign-off run of the ECO were not
run, so the final figures of the ECO revision are unknown. In particular,
whether removing the wires of the nets beside changed cells keeps the
router from the M1 spacing violations of the base's repair is not shown,
and the third run leaves 8,398 nets to route, against 2,309 in the base's
repair. The global-route estimate does not reproduce the extracted base:
it reads 607 hold endpoints at FF against 732, and a different worst setup
path. The shift mode was not timed in the stage, whose constraints hold the
core clock only; its hold comes through the SI pins, which the functional
mode repairs. The 22 data pins over 100 ps on the repair's view, the grant
paths to bank v2 odd, and the base's setup miss on the local table
(-15.04 ps extracted) remain open. The clock pin slew (93.1 ps against
80 ps) belongs to the frozen tree and cannot change in the ECO. The
configuration's limits are not locked, so the sign-off command's lock
check does not hold them; ``scripts/check_eco_limits.py`` holds them to
the locked base limits in CI.

7. Runs on the new base layouts
===============================

The stage (``eco/ipu_eco.tcl`` of f91fa54) was first run on the base's
final layout of b09dfbf (run signoff-route-swap) in ``scripts/signoff.sh``,
14 threads. It stopped in its slew repair (run eco-first):

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: ipu_eco.tcl, 193 EST-0104

Fill was removed after the parasitics had been read; commit a20d267 removes
it before them. The stage of a20d267 on the base's final layout of a20d267
(run signoff-swap-margin; run eco-second) repaired as follows, on the
base's extracted parasitics with the ECO's margins:

.. code-block:: text

   eco base: hold at fast   289 endpoints under 10 ps, worst -3.62 ps, -271.0 ps in all
   eco base: data slew over 100 ps at 281 pins on 121 nets, worst 118.6 ps
   eco base: clock slew over 80 ps at 11 pins, worst 106.9 ps
   eco repair: setup at slow     0 endpoints under 0 ps
   eco repair: hold at fast     0 endpoints under 10 ps
   eco repair: data slew over 100 ps at 8 pins on 6 nets, worst 116.7 ps
   eco: 1832 new, 8 resized, 0 moved, 0 removed cells; 1840 changed, 2.45% of 75087 base cells (limit 4%)
   eco: 6370 nets to route again (3656 on changed pins, 2577 beside changed cells, 137 with stubs in a pin)

The base's final layout already has no non-default rule (the base's
repair took it off), so the ECO took it off no net. The router was killed
by the kernel for want of memory in its first pass (``make`` error 137,
33 GB resident), since the base's sign-off run was started beside it; the
ECO's layout, views and sign-off run do not exist. The repair leaves 8
data pins over 100 ps on its own estimate, and the 11 clock pins over
80 ps belong to the frozen tree.

8. Route and sign-off on the signed-off base
============================================

The stage of 39e789e ran alone beside the base's own checks, on the
base's final layout of 39e789e (run signoff-pass; run eco-route,
``scripts/signoff.sh`` ECO steps, 14 threads). Its repair was the same as
in run eco-second (1,832 new, 8 resized, 2.45% of 75,087 cells), with
6,366 nets routed again (3,656 on changed pins, 2,574 beside changed
cells, 136 for stubs in a pin). The route took 23.8 min: 10,185
violations after the first pass (11.1 min), 268 (10.9 min), 103
(1.4 min), then 0.

The sign-off run of ``signoff/ipu_eco.toml`` ended ``SIGNOFF FAIL
ipu_eco``: 27 checks passed, among them frozen (logic, clock tree, ports,
pins, pin order and outline: 0 changes), DRC, LVS, routing, IR drop
(1.69%) and power (91.01 mW), and setup passed at +2.69 ps. Two failed:

.. code-block:: text

   fail hold/func/FF: -0.005126 ns (at least 0), u_write_path.s3_flit[36]$_DFF_P_/QN to
        u_write_path.s2_flit[36]$_DFF_P_/SI; 7 of 25382 endpoints miss, by 0.01392 ns in all
   fail slew/func/SS: 41 pins over; worst place15695/A 0.1127 ns (at most 0.1), _53367_/A1 0.1104 ns
   fail slew/func/TT: 2 pins over; worst u_vc_buffer.gen_channel[2].u_staging_gate.u_cell/CLK 0.1019 ns
   fail slew/func/FF: 1 pins over; worst u_vc_buffer.gen_channel[2].u_staging_gate.u_cell/CLK 0.1002 ns

The hold misses are scan inputs of the write path at FF with the 10 ps
uncertainty, which the repair had read as met (+5.00 ps) with its new
nets on placement estimates; the slew misses are data pins that the
repair's estimate put under 100 ps or left over it (8 pins), and the
clock pin of the channel 2 staging gate, which belongs to the frozen tree
and is the same pin that fails the base's own clock slew check. The
ECO's own checks: changed cells 1,840 (2.45%, limit 4%), the macros in
the base's places and orientations, the scan shift through the 8 chains,
the four-state reset, SLVT 2.44% of cells and hold buffers 6.23% of cell
area (6,627 buffers, 676.2 um2) pass; the clock slew fails at 107.4 ps
at SS on 11 tree pins, the base's tree, which the ECO keeps. The misses
stay in ``signoff/pending``. A second round of the stage on its
own extracted route, or more hold and slew margin for the new nets, is
the next step; the gate's clock pin needs the base's tree to be mended
before the tree is frozen.

9. Two rounds on the mended tree
================================

The stage now runs twice (``make eco``). Round 1 repairs on the base's
final layout and its extracted parasitics as before, routes and fills;
its layout is extracted in a session of its own; round 2 then repairs on
round 1's routed layout and its own parasitics, with 3 ps of hold margin
in place of 5 ps, and routes what it changed. Data nets that
``repair_design`` leaves over 100 ps get a repeater halfway between
driver and loads, since their routes run two to three times their pins'
distance (6 nets of run eco-route, 74 to 136 um of wire for 32 to 61 um).
The run (run eco-two-rounds) started from the final layout of run
clock-repair, whose tree meets 80 ps at every pin, and took 1 h 14 min at
14 threads for both rounds, the extraction between them, GDS and views,
with 35.9 GB at most.

.. code-block:: text

   eco round 1: 1836 new, 8 resized, 0 moved, 0 removed cells; 1844 changed, 2.45% of 75140 base cells (limit 4%)
   eco: 6393 nets to route again (3664 on changed pins, 2593 beside changed cells, 136 with stubs in a pin), 4557 wires removed
   [INFO DRT-0199]   Number of violations = 10324.   (10 min 51 s)
   [INFO DRT-0199]   Number of violations = 298.     (11 min 17 s)
   [INFO DRT-0199]   Number of violations = 105.     (1 min 21 s)
   [INFO DRT-0199]   Number of violations = 0.
   eco start: setup at slow     1 endpoints under 0 ps, worst -4.32 ps, -4.3 ps in all
   eco start: hold at fast     5 endpoints under 10 ps, worst -4.03 ps, -5.5 ps in all
   eco start: data slew over 100 ps at 41 pins on 14 nets, worst 108.7 ps
   eco round 2: 27 new, 1 resized, 0 moved, 0 removed cells; 28 changed, 0.04% of 75140 base cells (limit 4%)
   eco: 225 nets to route again (56 on changed pins, 40 beside changed cells, 129 with stubs in a pin), 198 wires removed
   [INFO DRT-0199]   Number of violations = 522.     (9 min 16 s)
   [INFO DRT-0199]   Number of violations = 20.      (10 min 43 s)
   [INFO DRT-0199]   Number of violations = 0.

The lines headed ``eco start`` are round 1's routed result as round 2
read it. Round 2 buffered 14 slew nets (12 buffers), added 15 hold
buffers and upsized one cell for setup; its own estimate after the
repair left 3 data pins at up to 101.9 ps. Its router, though it routed
only 225 nets, took two full passes over every region (20 min).

The sign-off run of ``signoff/ipu_eco.toml`` ended ``SIGNOFF FAIL
ipu_eco`` with 28 checks passed. Slack passed in both modes at both
corners (setup +3.87 ps at SS, hold +2.97 ps at FF with 10 ps
uncertainty); its check failed only because ``signoff/pending`` still
listed the hold miss of run eco-route. Electrical failed on 3 data pins
over 100 ps at SS, the same 3 that round 2 had read at up to 101.9 ps:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst wire29440/A 0.1019 ns (at most 0.1), wire27831/A 0.1005 ns (at most 0.1)

Every own check of the ECO passed: changed cells 1,872 (2.49% of 75,140,
limit 4%), the macros in the base's places, the scan shift through the 8
chains, the four-state reset, SLVT 2.44% of cells, hold buffers 6.28% of
cell area (6,689 buffers, 682.5 um2) and clock slew (64.5 ps at SS, 57.1
at TT, 54.5 at FF).

==========================================  ==============  ==================
figure, ECO sign-off run                    eco-route       eco-two-rounds
==========================================  ==============  ==================
setup, SS                                   +2.69 ps        +3.87 ps
hold, FF, 10 ps uncertainty                 -5.13 ps (7)    +2.97 ps
data pins over 100 ps, SS / TT / FF         41 / 2 / 1      3 / 0 / 0
worst data slew, SS                         112.7 ps        101.9 ps
worst clock tree pin, SS (own check)        107.4 ps        64.5 ps
changed cells (own check)                   1,840 (2.45%)   1,872 (2.49%)
hold buffers, share of cell area            6.23%           6.28%
==========================================  ==============  ==================

The 3 pins were under 100 ps after round 2's slew repair and went over
once its hold buffers loaded their nets. The stage therefore repairs
slew, with the repeaters, once more after hold and setup (section 10).

10. Slew pass on a full update
==============================

The pass after hold and setup in run eco-two-rounds reported no net over
the limit, and the summary printed right after it found the 3 pins that
sign-off failed. The pass had read slews on input pins only, without a
full delay update after the repairs, so it now calls ``sta::find_delays``
first, reads every pin, and hangs all loads of a driver over the limit on
the repeater. Its target is 98 ps, 2 ps under the limit, because the new
nets are timed on placement estimates. The database and timer do not
spell bracketed names alike, so the pass finds nets and instances through
the timer's own objects.

The pass alone was run on round 1's routed layout of run eco-two-rounds
and its parasitics, after ``repair_design`` (a session of its own, 14
threads): it put repeaters on 41 nets, among them ``net27822`` (the net
of ``wire27831/A``) and SRAM write data and address nets, where the
earlier pass had found none.

With the new pass, the stage was run again on the layout of run
clock-repair (run eco-slew-update, ``make eco`` at 14 threads, 1 h 19 min,
35.7 GB). Round 1 put repeaters on 53 nets and changed 1,888 cells
(6,548 nets routed: 11,374, 342, 117, 0 violations in 13.2, 11.3 and
1.3 min); on its route round 2 read hold at -7.21 ps on 10 endpoints at
FF and 36 data pins over 100 ps on 9 nets, and added 13 repeaters and 21
hold buffers (43 cells, 284 nets routed: 676, 30, 3, 0 violations). Its
estimate after the repair had no data pin over 98 ps (97.9 ps worst).

The sign-off run ended ``SIGNOFF OPEN ipu_eco``: 29 checks passed,
slack among them (setup +5.98 ps at SS, hold +3.03 ps at FF with 10 ps
uncertainty), and electrical stayed open on 4 data pins of one net at
SS, the route queue's write data into ``route_q[7]`` of VC 2:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst u_vc_buffer.u_route_queue.gen_vc[2].gen_entry[39].route_q[7]$_DFF_P_/D 0.1002 ns (at most 0.1)

Every own check passed: 1,931 cells changed (2.57%), SLVT 2.44%, hold
buffers 6.28% of cell area, clock slew 64.4 ps at SS, the macros, scan
shift and four-state reset. Round 2's estimate had put every data pin
at 97.9 ps or less, so a third round, on round 2's routed layout and its
own extraction, was added (section 11).

11. Third round
===============

A third round, on the routed layout of the round before and its own
extraction with 3 ps of hold margin, was tried. It was run by
hand on round 2's routed layout of run eco-slew-update (run eco-third-round),
with the commands of the recipe: the layout extracted in a session of its
own, then ``ECO_ROUND=3``, then the ECO's GDS and views, then the ECO's
sign-off steps of ``scripts/signoff.sh``. The stage's record of changes
after round 2 (``changes_round2.txt``, base cells and changes so far) was
written by hand from round 1's and round 2's logs (75,140 and 1,931),
since round 2 of that run wrote only round 1's record.

Round 3 read round 2's routed layout as sign-off had: 4 data pins on
one net at up to 100.2 ps at SS, hold and setup met. It added 2 cells
(``repair_design`` on that net, and a repeater on an SRAM write data net
over 98 ps), and routed 109 nets (101 of them for stubs in a pin) with
204, 17, 1 and 0 violations after its passes. Its first attempt stopped
before routing, because the hand-run command lacked the ``THREADS``
variable that make exports; the second, with it, wrote the final layout
in 33 min at 14 threads.

.. code-block:: text

   eco start: data slew over 100 ps at 4 pins on 1 nets, worst 100.2 ps
   eco round 3: 2 new, 0 resized, 0 moved, 0 removed cells; 2 changed, 0.00% of 75140 base cells (limit 4%)
   eco: 109 nets to route again (4 on changed pins, 4 beside changed cells, 101 with stubs in a pin), 107 wires removed
   eco: detailed route violations 0

A sign-off run of the ECO's parasitics, electrical and slack checks
alone on that layout (``--only``, not a sign-off) gave slack met (setup
+5.90 ps, hold +3.03 ps) and 3 other data pins over the limit at SS,
worst ``_54592_/A1`` at 105.7 ps, which round 3 had read at 97.9 ps or
less before its route. Each round's route moves nets that its estimate
cannot follow, so the third round made the worst pin worse, and the
stage stays at two rounds. The best figure is that of run
eco-slew-update (4 pins at 100.2 ps); the three attempts (runs
eco-two-rounds, eco-slew-update and eco-third-round) all missed the
100 ps limit by up to 5.7 ps on a few pins.
