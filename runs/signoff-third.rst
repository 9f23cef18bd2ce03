.. ==========================================================================
.. signoff-third.rst : one make signoff from an empty build folder at 3492c68
.. ==========================================================================

=========================================================
One ``make signoff`` from an empty build folder at 3492c68
=========================================================

Commit 3492c68 (the flow of c536783 and 91442c4, the base views of run
repeat-base committed) was checked out into a fresh worktree whose
``build`` link pointed at an empty folder under /var/cache, and built and
judged by one call, ``make signoff THREADS=14``, with HOME set to an empty
folder (run signoff-third; the third call from an empty folder, after run
signoff-empty and the stopped run signoff-repeat). The call started at
02:23:13. Nothing else ran on the machine during the run but reads of its
output files and one single-thread session that drew the layout picture
from a copy of the final database.

1. Stage times
==============

From the times of each stage's output file (a watch every 30 s) and the
times at which ``scripts/signoff.sh`` started its steps:

==========================================  ============  ============  ==============
stage                                       this run      repeat-base   signoff-empty
==========================================  ============  ============  ==============
synthesis                                   51 s          -             1 min 26 s
floorplan and power grid                    12 s          -             24 s
placement                                   11 min 45 s   -             16 min 27 s
clock tree                                  12 min 29 s   13 min 31 s   14 min 40 s
global route and its repair                 44 min 22 s   43 min 31 s   44 min 51 s
detailed route (24 passes)                  1 h 35 min    1 h 41 min    1 h 56 min
extraction, clock stage, extraction         19 min 13 s   25 min 31 s   26 min 50 s
post-route repair and its route             25 min 48 s   33 min 1 s    28 min 5 s
GDS, views, flow timing reports             3 min 36 s    5 min 1 s     12 min 44 s
base sign-off run beside its own checks     17 min 24 s   19 min        19 min 1 s
start of the call to the base's verdict     3 h 51 min    -             4 h 41 min
==========================================  ============  ============  ==============

The base's verdict came 3 h 51 min 19 s after the call started (06:14:32).
The stages that ran the same commands on the same inputs as in run
repeat-base took up to a fifth less time here (the clock stage 19 min
against 25 min): the two runs were on different machines of the same
kind, and the figures of either are those of one run. Detailed routing is
still the largest part: its log gives 1 h 34 min 24 s of elapsed time
and a peak of 33.3 GB.

2. The layout repeats run repeat-base
=====================================

Every stage of the base came out as in run repeat-base, read off the
databases and the stage logs:

- the clock-tree database has the MD5 ecb1d80f... of runs tree-repeat and
  repeat-base (runs/flow-repeat.rst sections 2 and 5), and the
  global-route stage mirrored 29,158 cells, as there;
- detailed routing left 14,857, 1,238, 596 and 17 violations after its
  first four passes, and 2 after its last, the same spacing marker on M6
  between ``net18950`` and the notch's obstruction at x = 169.128 um;
- the clock stage found the same 4 clock nets with a pin over 70 ps at SS
  (the worst 106.8 ps at the channel 1 staging leaf buffer) and split
  three of them;
- the post-route repair inserted 458 hold buffers, swapped 74 cells to
  another threshold flavour (+11.08 ps on its estimate, short of the
  16 ps margin on 15 endpoints) and routed the same 1,333 nets to 0
  violations (1,215, 82, 32, 4, 4, 0);
- the built LEF abstract and the Liberty views of all three corners are
  byte for byte those committed from run repeat-base (``cmp``).

The flow of 3492c68 therefore builds one layout from an empty folder, the
one whose figures runs/flow-repeat.rst section 5 gives.

3. Base revision
================

The base's sign-off run (``signoff run signoff/ipu.toml -j 14
--record``, 05:57:08 to 06:14:32) passed every check:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 272 s
   PASS  clocks       10 of 10 items passed, 875 s
   PASS  electrical   13 of 13 items passed, 256 s
   PASS  drc          3 of 3 items passed, 1042 s
   ...
   SIGNOFF PASS ipu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The 16 figures that it wrote to ``runs/signoff.csv`` equal those recorded
from run repeat-base, so the file did not change. Every own check of the
base passed in the same call:

=====================================  ==========================================
check or figure                        run signoff-third
=====================================  ==========================================
setup, func, SS                        +3.45 ps, ``u_route.route_q_valid`` to
                                       ``u_route.s3_candidate_base[13]``
hold, both modes, FF                   +2.54 ps, ``u_route.u_congestion.column[29]``
                                       to ``column[21].port_entries[33]`` (``SI``)
hold, SS / TT                          +6.21 / +3.16 ps, ``s1_flit[212]`` to
                                       ``u_write_path.s2_flit[212]``
setup, shift, SS                       +5.55 ns
data transition, SS                    119.8 ps at ``_58582_/B``, 0 pins over 150 ps
register clock pin slew, TT            43.3 ps at ``u_write_path.s2_flit[9]``
port register skew, SS / TT / FF       21.1 / 15.8 / 16.2 ps, 0 of 984 over
static drop, VDD / VSS                 1.69% / 1.66%
power at TT, workload test             90.97 mW
wire                                   732.8 mm
cells, final                           75,133
own: scan shift                        8 chains, 7,084 shift cycles, 0 mismatches
own: four-state reset                  pass
own: utilization, placed               52.95% over the L (53% +- 1)
own: SLVT share                        2.47% of cells (1,853)
own: hold buffer area                  4.73% of cell area (4,949 buffers)
own: clock slew, SS / TT / FF          77.1 / 60.4 / 52.8 ps, 0 pins over 80 ps
own: register skew, SS / TT / FF       52.9 / 39.8 / 35.7 ps
own: insertion delay, SS               500.5 / 541.0 / 567.6 ps (min / mean / max)
own: ECO budget                        436 endpoints and nets, 0.6% (limit 3,005)
=====================================  ==========================================

The worst clock pin at SS is still the crossbar output leaf buffer's
input, ``clkbuf_leaf_0_u_vc_buffer.u_xbar_if.output_clk/A`` (77.1 ps).
The layout picture of the README is drawn from this run's final database.

4. ECO revision
===============

``make eco`` ran its two rounds on this base (75,133 standard cells, so
the 4% allows 3,005 changed cells), from 06:14:40 to 07:20:41 with its
GDS and views (1 h 6 min; round 1 with its route 34 min 29 s, round 2
with its route 27 min 12 s):

.. code-block:: text

   eco start: hold at fast   320 endpoints under 10 ps, worst -2.46 ps, -305.9 ps in all
   eco start: data slew over 100 ps at 268 pins on 119 nets, worst 119.8 ps
   eco round 1: 1893 new, 4 resized, 0 moved, 1 removed cells; 1897 changed, 2.52% of 75133 base cells (limit 4%)
   eco: 6503 nets to route again (3756 on changed pins, 2620 beside changed cells, 127 with stubs in a pin), 4609 wires removed
   (round 2, on round 1's routed layout and its own extraction)
   eco start: data slew over 100 ps at 29 pins on 9 nets, worst 109.1 ps
   eco repair: data slew over 100 ps at 0 pins on 0 nets, worst 98.0 ps
   eco round 2: 34 new, 1 resized, 0 moved, 0 removed cells; 35 changed, 0.05% of 75133 base cells (limit 4%)
   eco: 243 nets to route again (68 on changed pins, 65 beside changed cells, 110 with stubs in a pin), 209 wires removed

Round 1's route ended with 0 violations after 10,959, 351, 91, 4, 4;
round 2's after 935, 29, 9. The ECO's sign-off run (07:20:41 to
07:37:18, beside its own checks):

.. code-block:: text

   FAIL  rebuilt      ...
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 4 pins over; worst _73738_/A 0.1047 ns (at most 0.1), _73726_/A 0.1046 ns (at most 0.1)
           fail slew/shift/SS: 4 pins over; worst _73738_/A 0.1047 ns (at most 0.1), _73726_/A 0.1046 ns (at most 0.1)
   SIGNOFF FAIL ipu_eco (not signed off): 28 passed; failed: rebuilt; open: electrical; not applicable: antenna, levels, faults, record

``rebuilt`` failed on the committed ECO views of run signoff-empty, as it
had to; this run's ECO Liberty views are now committed (the LEF is
unchanged). The 4 pins over 100 ps at SS all lie on one net, read with
``openroad`` on the ECO's final database and SPEF: ``net17724``, driven
by ``place17724`` (BUFx5_ASAP7_75t_L), whose 3 loads stand at 104.5 to
104.7 ps; at TT the worst data pin is 92.9 ps, at FF 92.3 ps. Round 2
read every data pin at 98.0 ps or less after its repair, and routed this
net again; in the same state, on round 1's extraction, its worst load
read 93.3 ps (read by a trial of round 2 with a slew guard on the same
round 1 layout, run eco-guard). It is the cause recorded for run
signoff-empty (runs/signoff-empty.rst section 4): a round judges slew
before its own route and nothing judges it after.

=====================================  ==================  ==================
figure                                 signoff-empty       signoff-third
=====================================  ==================  ==================
setup, func, SS                        +4.97 ps            +2.88 ps
hold, FF, 10 ps uncertainty            +2.54 ps            +3.00 ps
data transition over 100 ps, SS        15 pins, 113.1 ps   4 pins, 104.7 ps
data transition over 100 ps, TT / FF   5, 103.5 / 8, 107.0 0 / 0
register clock pin slew, TT            56.6 ps             43.5 ps
port register skew, SS / TT / FF       24.3 / 16.8 / 16.8  23.8 / 16.3 / 14.1
frozen kinds, macro places             0 changes, pass     0 changes, pass
own: changed cells                     1,935 (2.58%)       1,932 (2.57%)
own: SLVT share, hold buffer area      2.46%, 6.18%        2.43%, 6.26%
own: clock slew, SS / TT / FF          77.2 / 60.6 / 55.4  78.9 / 61.9 / 54.1
own: scan shift, four-state reset      pass, pass          pass, pass
cells, final                           76,867              77,059
power at TT, workload test             91.02 mW            91.09 mW
=====================================  ==================  ==================

The worst setup path of the ECO runs from the input ``xb_grant[0]`` to
``u_vc_buffer.u_bank_v0_odd.u_macro/addr_in[5]``; the worst hold path at
FF from ``u_route.pending_count[83]`` to the scan input of
``u_route.u_congestion.column[26].port_entries[18]``.

The whole call took 5 h 14 min 16 s (18,856 s) at 14 threads against the
5 h that it is to fit in: not met, by 14 min. The ECO's part (its build
1 h 6 min, its sign-off run 16 min 37 s) follows the base's sign-off run,
since the two would not fit beside each other in memory (run
eco-second).

5. Round 2 with a slew guard (run eco-guard)
============================================

Round 2 of the ECO was run again on this run's round 1 layout and
extraction (copies of ``round1.odb``, ``round1.spef`` and
``round1_changes.txt``), with ``eco/ipu_eco.tcl`` given a guard ahead of
its route: every net that the round routes again and that has a load pin
over 85 ps, 15% under the limit, gets a repeater for those pins, and the
nets to route again are found anew, up to two passes (run eco-guard,
14 threads; its detailed route waited until the call had ended, by a
wrapper that only delays ``detailed_route``):

.. code-block:: text

   eco round 2: 34 new, 1 resized, 0 moved, 0 removed cells; 35 changed, 0.05% of 75133 base cells (limit 4%)
   eco guard: repeater ... for 3 pins of net17724, worst 93.3 ps
   eco guard pass 0: 5 nets to route again with a pin over 85.0 ps, 5 repeaters
   eco guard pass 1: 1 nets to route again with a pin over 85.0 ps, 1 repeaters
   eco round 2: 40 new, 1 resized, 0 moved, 0 removed cells; 41 changed, 0.05% of 75133 base cells (limit 4%)
   eco: 258 nets to route again (79 on changed pins, 70 beside changed cells, 109 with stubs in a pin), 218 wires removed

The route ended with 0 violations (1,000, 34, 9, 0; 17 min 20 s). A
partial sign-off run (``signoff run signoff/ipu_eco.toml --only
parasitics,electrical,slack --out build/signoff/ipu_eco_guard``, not a
sign-off):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 217 s
           fail slew/func/SS: 6 pins over; worst _54971_/A1 0.1017 ns (at most 0.1), u_vc_buffer.gen_channel[3].staging_data_q[198]$_DFF_P_/D 0.1017 ns (at most 0.1)
   PASS  parasitics   3 of 3 items passed, 218 s
   PASS  slack        36 of 36 items passed, 219 s
   figures: period_ns=1 setup_slack_ns=0.003272 hold_slack_ns=0.002998
   SIGNOFF PARTIAL ipu_eco (not signed off): 2 passed; open: electrical; ...

``net17724`` no longer misses. The pins over now lie on ``net15556``
(driver ``place15556``, BUFx3_ASAP7_75t_L), which round 2's first slew
pass had given a repeater for one of its loads; its two other loads read
85 ps or less before the route, since the guard did not name the net, and
101.7 ps after it. The guard takes the worst pin from 104.7 to 101.7 ps
on the same round 1 layout, with setup +3.27 ps and hold +3.00 ps, and is
kept in the flow; the ECO Liberty views of this trial are committed with
it (the LEF is unchanged), so that they are what the committed flow
builds on this base. Neither the full ECO sign-off run nor the ECO's own
checks were run on this layout.

6. What is open
===============

- ``ipu_eco:electrical``: the call's ECO left 4 pins of one net at
  104.7 ps at SS; round 2 with the guard, 6 pins of one net at 101.7 ps;
  the best ECO layout is still run eco-slew-update's, 100.2 ps. The nets
  that the last round itself changes are read on parasitics that do not
  follow the change. Listed in signoff/pending.
- The 5 h for the whole call: 5 h 14 min 16 s here. The base's verdict
  came at 3 h 51 min; the ECO's build and sign-off take 1 h 23 min after
  it.
- A call at the commit that adds the guard has not been run.
