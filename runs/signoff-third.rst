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
