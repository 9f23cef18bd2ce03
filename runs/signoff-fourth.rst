.. ==========================================================================
.. signoff-fourth.rst : one make signoff from an empty build folder at ad275a9
.. ==========================================================================

===========================================================
One ``make signoff`` from an empty build folder at ad275a9
===========================================================

Commit ad275a9 starts the ECO's build beside the base's sign-off run:
round 1 of the ECO reads only the base's final layout and parasitics, so
its repair and global route run while the base is judged, and its
detailed route waits in ``eco/ipu_eco.tcl`` until ``scripts/signoff.sh``
has removed a hold file at the end of the base's sign-off run and own
checks (the router and the sign-off run do not fit in memory together,
run eco-second). Nothing else of the flow changed from run signoff-third
(3492c68 and the ECO slew guard of 39e15bf). The commit was checked out
into a fresh worktree whose ``build`` link pointed at an empty folder
under /var/cache, and built and judged by one call, ``make signoff
THREADS=14``, with HOME set to an empty folder (run signoff-fourth). The
call started at 08:38:12.

Beside the call ran the runs of runs/eco-swap.rst and the ECO's own
checks on run eco-swap's layout, none of them beside the call's sign-off
runs: round 2 up to its global route and a reading of run eco-guard's
routed layout (08:39 to 08:46, one thread each), round 2 in full (08:46
to 09:12, its detailed route at 14 threads from 08:54, while the call
ended its placement, built its clock tree and began its global route),
two partial sign-off runs at 8 jobs (09:13 to 09:16 and 09:23 to 09:27),
extraction, the swap stage twice, the ECO's views at 4 jobs and the
project's test command (09:17 to 09:39) and the own checks
(09:36 to 10:02, at four threads and then one; the four-state and scan
shift checks, at one thread, in the call's detailed route). The call's
placement and clock tree stages took 11 min 40 s and 13 min 14 s, against
11 min 45 s and 12 min 29 s in run signoff-third.

1. Stage times
==============

From the times of each stage's output file (a watch every 30 s) and of
the logs of ``scripts/signoff.sh``'s steps:

==========================================  ============  ==============
stage                                       this run      signoff-third
==========================================  ============  ==============
synthesis                                   53 s          51 s
floorplan and power grid                    16 s          12 s
placement                                   11 min 40 s   11 min 45 s
clock tree                                  13 min 14 s   12 min 29 s
global route and its repair                 44 min 7 s    44 min 22 s
detailed route (24 passes)                  1 h 30 min    1 h 35 min
extraction, clock stage, extraction         19 min 34 s   19 min 13 s
post-route repair and its route             24 min 46 s   25 min 48 s
GDS, views, flow timing reports             3 min 29 s    3 min 36 s
base sign-off run beside its own checks     15 min 25 s   17 min 24 s
start of the call to the base's verdict     3 h 44 min    3 h 51 min
ECO round 1, repair and global route        8 min         about 8 min
same, wait for the base's sign-off run      7 min 30 s    -
same, detailed route (log)                  21 min 7 s    24 min 2 s
extraction of round 1, round 2 with route   25 min 41 s   28 min 19 s
ECO GDS and views                           2 min 57 s    3 min 13 s
ECO sign-off run beside its own checks      15 min 37 s   16 min 37 s
whole call                                  4 h 52 min    5 h 14 min
==========================================  ============  ==============

The base's verdict came 3 h 44 min 2 s after the call started (12:22:14).
Detailed routing's log gives 1 h 29 min 26 s and a peak of 33.2 GB,
against 1 h 34 min 24 s in run signoff-third on the same guides and with
the same counts: the two runs ran on the same machine, and the stage
times of either are those of one run. The ECO's round 1 ran its repair and
global route during the base's sign-off run and waited 450 s for its
detailed route (``eco round 1: detailed route waited 450 s``); that run
and its own checks took 15 min 25 s beside it, against 17 min 24 s
without it in run signoff-third.

2. The layout repeats run signoff-third
=======================================

Every stage of the base came out as in run signoff-third, read off the
databases and the stage logs:

- the placement, clock-tree and global-route databases have the MD5 sums
  of run signoff-third's (``3_place.odb`` d206d29f..., ``4_cts.odb``
  ecb1d80f..., ``5_grt.odb`` 7382500a...), and the global-route stage
  mirrored 29,158 cells;
- detailed routing left 14,857, 1,238, 596 and 17 violations after its
  first four passes, and 2 after its last;
- the clock stage found the same 4 clock nets with a pin over 70 ps at SS
  (the worst 106.8 ps at the channel 1 staging leaf buffer) and split
  three of them;
- the post-route repair inserted 458 hold buffers, swapped 74 cells to
  another threshold flavour and routed the same 1,333 nets again;
- the built LEF abstract and the Liberty views of all three corners are
  byte for byte those committed (``cmp``).
- the layout picture drawn from this run's final database
  (``scripts/layout_picture.tcl``, after the call) is byte for byte the
  committed ``doc/ipu_layout.png``.

3. Base revision
================

The base's sign-off run (``signoff run signoff/ipu.toml -j 14 --record``,
12:06:49 to 12:22:14) passed every check:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 265 s
   PASS  clocks       10 of 10 items passed, 796 s
   PASS  electrical   13 of 13 items passed, 255 s
   PASS  drc          3 of 3 items passed, 923 s
   ...
   SIGNOFF PASS ipu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every item of every check reads as in run signoff-third, word for word but
for the paths of the run's folder, so the figures of
runs/signoff-third.rst section 3 stand for this run too (setup +3.45 ps,
hold +2.54 ps at FF, data slew 119.8 ps, register clock pin slew 43.3 ps
at TT, port register skew 21.1 / 15.8 / 16.2 ps, static drop 1.69% and
1.66%); the 16 figures written to ``runs/signoff.csv`` did not change it.
The own checks of the base passed with the same figures: scan shift
through 8 chains (7,084 cycles), four-state reset, placed utilization
52.95%, SLVT share 2.47%, hold buffers 4.73% of the cell area, clock slew
77.1 ps at SS (limit 80 ps), ECO budget 436 endpoints and nets (0.6%,
limit 3,005), latency 7 cycles.

4. ECO revision
===============

``make eco`` started at 12:06:49, beside the base's sign-off run, and
ended at 13:15:05 with its GDS and views (1 h 8 min 16 s, of which
15 min 25 s beside the base's run). Its rounds read as in run
signoff-third and run eco-guard:

.. code-block:: text

   eco start: hold at fast   320 endpoints under 10 ps, worst -2.46 ps, -305.9 ps in all
   eco start: data slew over 100 ps at 268 pins on 119 nets, worst 119.8 ps
   eco round 1: 1893 new, 4 resized, 0 moved, 1 removed cells; 1897 changed, 2.52% of 75133 base cells (limit 4%)
   eco: 6503 nets to route again (3756 on changed pins, 2620 beside changed cells, 127 with stubs in a pin), 4609 wires removed
   eco round 1: detailed route waited 450 s for /tmp/tmp.ZcncraCMJL/eco_route.hold to go
   (round 2, on round 1's routed layout and its own extraction)
   eco start: data slew over 100 ps at 29 pins on 9 nets, worst 109.1 ps
   eco guard pass 0: 5 nets to route again with a pin over 85.0 ps, 5 repeaters
   eco guard pass 1: 1 nets to route again with a pin over 85.0 ps, 1 repeaters
   eco round 2: 40 new, 1 resized, 0 moved, 0 removed cells; 41 changed, 0.05% of 75133 base cells (limit 4%)
   eco: 258 nets to route again (79 on changed pins, 70 beside changed cells, 109 with stubs in a pin), 218 wires removed

Round 1's route ended with 0 violations after 10,959, 351, 91, 4, 4
(peak 33.9 GB), round 2's after 1,000, 34, 9 (peak 35.0 GB). Round 1's
routed database has the MD5 of run signoff-third's (2ee04ddc...), and the
final one that of run eco-guard (72f7fc1b...), so the guard trial of
runs/signoff-third.rst section 5 was this flow's result. The ECO's
sign-off run (13:15:05 to 13:30:42, beside its own checks):

.. code-block:: text

   PASS  rebuilt      ...
   OPEN  electrical   11 of 13 items passed, 240 s
           fail slew/func/SS: 6 pins over; worst _54971_/A1 0.1017 ns (at most 0.1), u_vc_buffer.gen_channel[3].staging_data_q[198]$_DFF_P_/D 0.1017 ns (at most 0.1)
           fail slew/shift/SS: 6 pins over; ...
   SIGNOFF OPEN ipu_eco (not signed off): 29 passed; open: electrical; not applicable: antenna, levels, faults, record

``rebuilt`` passed: the committed ECO views, those of run eco-guard, are
this call's. The one open check is the pending row of ad275a9; the pins
are those of run eco-guard, and at TT and FF no data pin is over (90.9
and 92.3 ps). Setup +3.27 ps at SS (``xb_grant[0]`` to
``u_vc_buffer.u_bank_v0_odd.u_macro/addr_in[5]``), hold +3.00 ps at FF
(``u_route.pending_count[83]`` to the scan input of
``u_route.u_congestion.column[26].port_entries[18]``), register clock pin
slew 43.5 ps at TT, port register skew 23.8 / 16.3 / 14.1 ps, power
91.10 mW, 733.2 mm of wire. The ECO's own checks passed: 1,938 changed
cells (2.58%, limit 3,005), the 10 macros in place, scan shift through 8
chains, four-state reset, SLVT share 2.43%, hold buffers 6.26% of the
cell area, clock slew 78.9 ps at SS. ``runs/signoff.csv`` was recorded
by this call (its ECO rows changed: setup 0.003272 ns, hold 0.002998 ns,
cell area, power and wire length).

5. The whole call
=================

The whole call took 4 h 52 min 30 s (17,550 s, 08:38:12 to 13:30:42)
at 14 threads, within the 5 h, against 5 h 14 min 16 s for run
signoff-third. Of the 21 min 46 s, about 8 min come from the ECO's
round 1 repair running beside the base's sign-off run, and the rest from
stages that ran the same commands on the same inputs in less time than
in run signoff-third: detailed routing 5 min, the ECO's two rounds 5 min
30 s, the two sign-off runs 3 min. Those are figures of one run each on
the same machine; the runs named at the top of this record ran beside
this one in its first 1 h 24 min, and its clock tree stage took 45 s more
than in run signoff-third.

6. The ECO with threshold swaps
==============================

Commit 8823333, made while this call ran, ends ``make eco`` with an
extraction of round 2's routed layout and threshold swaps on it
(runs/eco-swap.rst section 3). This call's round 2 layout is run
eco-guard's, byte for byte, so run eco-swap's layout is what the flow of
8823333 builds on this base. The whole ECO sign-off run and the ECO's own
checks were run on it after the call, at 8823333 (``scripts/signoff.sh
signoff_eco eco_changes eco_macro_places eco_scan_shift
eco_reset_four_state eco_cell_budget eco_clock_slew`` at 14 threads,
13:33:31 to 13:51:39, the base of run signoff-third, whose final database
has the MD5 of this call's):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 220 s
   PASS  drc          ... 921 s
   PASS  rebuilt      ...
   SIGNOFF PASS ipu_eco: 30 passed; not applicable: antenna, levels, faults, record

with setup +3.27 ps and hold +3.00 ps as above, every data pin at 97.95 ps
or less at SS, and every own check passing (1,943 changed cells, 2.59%;
SLVT share 2.44%; hold buffers 6.26%; clock slew 78.9 ps). It is not one
call from an empty folder: the ECO's build and judgement at 8823333 rest
on this call's round 1 and round 2 layouts and on the swap stage run
apart (run eco-swap).

