.. ==========================================================================
.. signoff-fifth.rst : scan_en timed in the shift mode, full build
.. ==========================================================================

================================================================
``scan_en`` timed in the shift mode: full build and sign-off run
================================================================

The shift mode held ``scan_en`` at 1 by case analysis and the functional
mode at 0, so no mode timed a path from the port. Commit 5fabc93 leaves
the enable free in the shift mode, so that its change between shift and
capture is timed against the mode's 4 ns port budget at the 100 MHz shift
clock, at every SE pin, clock gate test enable and SRAM enable gate that
it drives. The flow reads only the flow SDC, so the layout does not
change with it.

The commit was checked out into a fresh worktree whose ``build`` link
pointed at an empty folder under /var/cache, and built by ``make signoff
THREADS=14`` with HOME set to an empty folder, from 20:02:11. Read on the
call's clock tree and global route database (placement estimates, the
enable free), the hold from the enable failed by 64.8 ps
(``u_route.pending_count[8]``, whose SE pin is on the tree's first
repeater). Commit 27b9372 adds a step to the post-route repair for it
(section 3). The call was stopped at 23:50:19, after detailed routing had
written ``5_route.odb``, the worktree was moved to 27b9372, and ``make
signoff THREADS=14`` resumed in the same folder at 23:50:22 (run
signoff-fifth). Make found every stage up to detailed routing up to date,
and redid the clock stage and the post-route repair, whose recipe holds
``flow/finish.tcl``, and everything after them.

1. Stage times
==============

From the times of each stage's output file (a watch every 30 s) and of
the logs of ``scripts/signoff.sh``'s steps. This machine is not the one
of run signoff-fourth: the same stages on the same inputs took longer
here, detailed routing most of all.

==========================================  ============  ==============
stage                                       this run      signoff-fourth
==========================================  ============  ==============
synthesis                                   1 min 17 s    53 s
floorplan and power grid                    23 s          16 s
placement                                   13 min 50 s   11 min 40 s
clock tree                                  13 min 23 s   13 min 14 s
global route and its repair                 44 min 8 s    44 min 7 s
detailed route (24 passes)                  2 h 34 min    1 h 30 min
stop, checkout of 27b9372 and resumption     3 s           -
extraction, clock stage, extraction         33 min 10 s   19 min 34 s
post-route repair and its route             37 min 38 s   24 min 46 s
GDS, views, flow timing reports             4 min 8 s     3 min 29 s
base sign-off run beside its own checks     19 min 49 s   15 min 25 s
start of the call to the base's verdict     5 h 23 min    3 h 44 min
==========================================  ============  ==============

Detailed routing's log gives 2 h 33 min 24 s (cpu 30 h 33 min) and a peak
of 33.3 GB, with the violation counts of run signoff-fourth after every
pass (14,857, 1,238, 596, 17, 8, 8, then 2).

2. The layout up to detailed routing repeats run signoff-fourth
===============================================================

The placement, clock-tree and global-route databases have the MD5 sums of
runs signoff-third and signoff-fourth (``3_place.odb`` d206d29f...,
``4_cts.odb`` ecb1d80f..., ``5_grt.odb`` 7382500a...), and detailed
routing left the same violation counts after each pass. The constraint
change is therefore judged on the layout that runs signoff-third and
signoff-fourth signed off, up to the post-route repair.

3. Hold from the enable
=======================

The enable's tree is a chain of repeaters from the port, built by the
electrical repairs for slew and capacitance, with the SE pins hung along
it. The first repeaters drive SE pins of registers whose clock arrives
after the registers' mean, against which the port's input delay counts
(``u_route.pending_count[8]`` on ``wire21677``). The functional hold repair holds the
enable at 0 and never saw these paths. Read on the routed tree with its
extracted parasitics, before any change, in the post-route repair of this
run:

.. code-block:: text

   repair: scan_en hold -58.59 ps on the routed tree
   repair: scan_en hold -35.83 ps with 1 cells at the port (BUFx2_ASAP7_75t_L last)
   repair: scan_en hold 4.71 ps with 2 cells at the port (HB4xp67_ASAP7_75t_L last)
   repair: scan_en hold 36.08 ps with 3 cells at the port (HB4xp67_ASAP7_75t_L last)

The step, after the functional hold repair and before the setup repair,
reads the hold of every path from ``scan_en`` at SS and FF with the
enable free. The flow SDC's hold checks are then the shift mode's: the
same clock tree, 5 ps of hold uncertainty and a minimum input delay of 0
from the registers' mean arrival. It puts a BUFx2 at the port to drive
the tree as the port's budget driver did, then HB4xp67 delay cells in
front of it, until the worst path holds 10 ps, which keeps the ECO
revision's 10 ps of uncertainty covered. The three cells and their nets
are legalized and routed with the rest of the repair. Setup from the
enable has about 3 ns in hand at the shift clock, so the cells cost no
setup.

4. Paths from the enable, before and after
==========================================

``scripts/scan_enable_timing.tcl`` on the base's final layout of this run
(its SPEF at SS and FF), once with each mode's constraints; the row
before the step is the post-route repair's own reading above, on the
routed tree before the cells went in:

==========================================  =============  ===========  ===========
constraints                                 setup at SS    hold at FF   hold at SS
==========================================  =============  ===========  ===========
functional (func.sdc, unchanged)            no path        no path      no path
shift before 5fabc93 (``scan_en`` at 1)     no path        no path      no path
shift at 5fabc93, before the step           -              -58.59 ps (SS and FF)
shift at 5fabc93, final layout              +2,648.3 ps    +37.32 ps    +84.16 ps
==========================================  =============  ===========  ===========

.. code-block:: text

   scan_en setup at SS: worst slack 2648.32 ps at u_vc_buffer.u_route_queue.gen_vc[3].gen_entry[108].route_q[3]$_DFF_P_/SE
   scan_en hold at FF: worst slack 37.32 ps at u_route.pending_count[8]$_SDFFE_PN0P_/SE
   scan_en reaches: 11292 scan flop SE pins
   scan_en reaches: 608 clock gate SE pins
   scan_en reaches: 5 AOI21x1_ASAP7_75t_SL B pins
   scan_en reaches: 5 AOI21x1_ASAP7_75t_L B pins
   scan_en delay from the port: 90.2 ps min (FF) to 3204.9 ps max (SS) over 11910 pins, 0 without an arrival

The ten AOI21 inputs are the SRAM enable gates. The functional mode
still holds the enable at 0, as it is static in mission mode.

5. Base revision
================

The base's sign-off run (``signoff run signoff/ipu.toml -j 14 --record``,
01:05:21 to 01:25:10):

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 2 s
           fail views/ipu/ipu_ff.lib: 1 entries differ from build/ipu/views/ipu_ff.lib: ipu/scan_en/capacitance (5.4718 against 1.0255)
           fail views/ipu/ipu_ss.lib: 1 entries differ from build/ipu/views/ipu_ss.lib: ipu/scan_en/capacitance (5.1669 against 0.8910)
           fail views/ipu/ipu_tt.lib: 1 entries differ from build/ipu/views/ipu_tt.lib: ipu/scan_en/capacitance (5.2851 against 0.9396)
   PASS  slack        36 of 36 items passed, 386 s
   PASS  electrical   13 of 13 items passed, 381 s
   PASS  clocks       10 of 10 items passed, 1174 s
   PASS  drc          3 of 3 items passed, 1186 s
   ...
   SIGNOFF FAIL ipu (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` compared the views committed at 27b9372, those of run
signoff-fourth's layout, with this layout's: the ``scan_en`` pin now
loads one BUFx2 input in place of two repeaters. Every other check
passed: setup +3.45 ps at SS (``u_route.route_q_valid`` to
``u_route.s3_candidate_base[13]``, as before), hold +2.56 ps at FF (the
scan input of ``u_route.u_congestion.column[21].port_entries[33]``), the
shift mode's setup +2.65 ns at SS, now on ``scan_en``, and its hold that
of the functional mode, data slew 119.8 ps, register clock pin slew
43.3 ps at TT, port register skew 21.1 / 15.8 / 16.2 ps, static drop
1.69% and 1.66%, 90.97 mW. The timed endpoints went from 51,380 to 63,290
and the exceptions from 2 to 1, the case analysis on ``scan_en`` in the
shift mode being gone. The run wrote its 16 figures to
``runs/signoff.csv``. The own checks passed: scan shift through 8 chains
(7,084 cycles), four-state reset, placed utilization 52.95%, SLVT share
2.47%, hold buffers 4.73% of the cell area, clock slew 77.1 ps at SS,
ECO budget 436, latency 7 cycles. The macros are clocked 27.8 to 40.5 ps
ahead of the registers' mean arrival at SS (12.4 to 22.9 ps at FF).

The built LEF abstract equals the committed one. The three Liberty views
of this layout were then committed, and ``signoff run signoff/ipu.toml
--only rebuilt`` passed on them (``PASS rebuilt 4 of 4 items passed``,
SIGNOFF PARTIAL). No whole sign-off run has judged the base with them.

6. ECO revision
===============

``make eco`` started at 01:05:21, beside the base's sign-off run, on the
base's new final layout, and ended at 02:40:08 with its GDS and views:

.. code-block:: text

   eco start: hold at fast   318 endpoints under 10 ps, worst -2.44 ps, -306.2 ps in all
   eco start: data slew over 100 ps at 268 pins on 119 nets, worst 119.8 ps
   eco round 1: 1894 new, 4 resized, 0 moved, 1 removed cells; 1898 changed, 2.53% of 75136 base cells (limit 4%)
   eco round 1: detailed route waited 610 s for /tmp/tmp.ggwzE5zBm2/eco_route.hold to go
   eco round 2: 31 new, 0 resized, 0 moved, 0 removed cells; 31 changed, 0.04% of 75136 base cells (limit 4%)
   eco swap start: 6 data pins over 98 ps, worst data pin 98.1 ps
   eco swap end: 3 cells swapped; setup at SS 5.49 ps, hold 3.14 ps (ECO margins)
   eco swap end: 0 data pins over 98 ps, worst data pin 98.0 ps

Round 1's route took 29 min 8 s (peak 34.9 GB), round 2's 23 min 29 s
(peak 35.2 GB). The ECO's sign-off run (02:40:09 to 03:01:42, beside its
own checks):

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 2 s
           fail views/ipu_eco/ipu_ff.lib: 11 entries differ from build/ipu_eco/views/ipu_ff.lib: ipu/scan_en/capacitance (5.4734 against 1.0271), ...
   ...
   SIGNOFF FAIL ipu_eco (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

As for the base, ``rebuilt`` compared the views of the earlier ECO layout.
Every other check passed: setup +1.43 ps at SS (``xb_grant[1]`` to
``u_vc_buffer.u_bank_v1_odd.u_macro/ce_in``), hold +3.14 ps at FF with
10 ps of uncertainty (the scan input of
``u_route.u_congestion.column[11].port_entries[2]``), the shift mode's
setup +2.65 ns on ``scan_en``, data slew 98.0 ps at SS against 100 ps,
register clock pin slew 42.9 ps at TT, port register skew 24.2 / 16.6 /
14.6 ps, 91.09 mW, 733.0 mm of wire. On the ECO's final layout
``scripts/scan_enable_timing.tcl`` with the shift constraints and the
ECO's margins gives ``scan_en`` setup +2,647.0 ps at SS and hold
+34.10 ps at FF and +82.88 ps at SS; with the functional constraints, and
with the shift constraints of 9178acb, no path. The own checks passed:
1,932 changed cells (2.57%, limit 3,005), the 10 macros in place, scan
shift through 8 chains, four-state reset, SLVT share 2.44%, hold buffers
6.25% of the cell area, clock slew 78.9 ps at SS. The run recorded its
figures to ``runs/signoff.csv``. The ECO's built LEF equals the committed
one; its Liberty views were then committed, and ``signoff run
signoff/ipu_eco.toml --only rebuilt`` passed on them (SIGNOFF PARTIAL).

7. The whole call
=================

The build ran from 20:02:11 to 03:01:42, 6 h 59 min 31 s with the 3 s
stop, against 4 h 52 min 30 s for run signoff-fourth on the earlier
machine. Its verdicts were SIGNOFF FAIL on both revisions, each on
``rebuilt`` alone.

8. Sign-off runs with the new views
===================================

With the views of both layouts committed (74c73f5), ``signoff run
signoff/ipu.toml -j 8`` and ``signoff run signoff/ipu_eco.toml -j 6`` were
started side by side on the call's final layouts at 03:03:00, each with an
output folder of its own. The base's ended at 03:35:

.. code-block:: text

   SIGNOFF PASS ipu: 30 passed; not applicable: frozen, antenna, levels, faults

Every item other than ``rebuilt`` and ``record`` reads word for word as in
the call's run. ``record``, not applicable in the call's run, which wrote
the figures, compared ``runs/signoff.csv`` with them and passed. The
ECO's run ended at 03:43, with the same holding against the ECO's call
run:

.. code-block:: text

   SIGNOFF PASS ipu_eco: 31 passed; not applicable: antenna, levels, faults
