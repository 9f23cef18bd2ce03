.. ==========================================================================
.. signoff-empty.rst : one make signoff from an empty build folder
.. ==========================================================================

===============================================
One ``make signoff`` from an empty build folder
===============================================

Commit 2ede906 was checked out into a fresh worktree whose ``build`` link
pointed at an empty folder under /var/cache, and built and judged by one
call, ``make signoff THREADS=14`` (run signoff-empty), with HOME set to an
empty folder. The call runs ``scripts/signoff.sh``: ``make gds views
report``, the base's sign-off run beside its own checks, the latency
figure, ``make eco``, and the ECO's sign-off run beside its own checks.
Nothing else ran on the machine during the run but short reads of the
databases with one thread.

1. Stage times
==============

From the times of each stage's output file (``build/ipu`` and
``build/ipu_eco``) and the times at which ``scripts/signoff.sh`` started
its steps. The call started at 12:42:15.

==========================================  ============  ==============
stage                                       time          earlier runs
==========================================  ============  ==============
synthesis                                   1 min 26 s    1 min 4 s
floorplan and power grid                    24 s          -
placement                                   16 min 27 s   about 24 min
clock tree                                  14 min 40 s   about 17 min
global route and its repair                 44 min 51 s   about 49 min
detailed route                              1 h 56 min    1 h 42 min
extraction, clock stage, extraction         26 min 50 s   about 20 min
post-route repair and its route             28 min 5 s    about 26 min
GDS, views, flow timing reports             12 min 44 s   12 min
base sign-off run beside its own checks     19 min 1 s    20 min
base part of the call                       4 h 41 min    -
==========================================  ============  ==============

The earlier figures are those of the runs that built the layouts of runs
clock-repair and eco-slew-update stage by stage. Detailed routing is the
largest part: passes of 31.3, 46.2, 21.9 and 9.0 min (14,827, 1,159, 505
and 4 violations after them), then 42 short passes that left 2 and took
6 min in all, at 33.6 GB at most. The base's part of the call took
4 h 41 min at 14 threads; with the ECO build and its sign-off of the
earlier runs (1 h 41 min) the call comes to about 6 h 20 min, against the
5 h that it is to fit in.

2. Where this run departs from the earlier layouts
==================================================

The placed database equals the one that the earlier base layouts were built
from (same MD5). The clock tree database does not: the build that the
earlier layouts came from ran the clock tree stage at 6 threads, this run
at 14, and the detailed placement at the end of that stage mirrored 29,157
cells here against 29,159 there (HPWL 618,689.8 um against 618,690.1 um;
the stage's worst setup and hold, -18.98 ps and -2.75 ps, are the same).
Every later stage therefore made a layout of its own. With one thread
count for every stage, a second call at the same commit and 14 threads
repeats this one.

- Global route: worst setup after the first repair round -117.69 ps (the
  earlier build -89.31 ps), at the end -47.22 ps setup and -3.08 ps hold
  (-45.67 ps, -11.89 ps), no overflow.
- Detailed route: 2 violations left after 46 passes, both one spacing
  marker on M2 between ``net18954`` (a long-wire buffer pair,
  ``wire18964`` at x 167.8 um to ``wire18963`` at x 190.1 um) and the
  notch's routing obstruction at x = 169.128 um, y = 118.64 um. The
  clock stage's route kept them. The post-route repair routes the nets
  named in the router's last report again from a fresh global route; it
  took ``net18954`` among its 1,164 nets and ended with 0 violations:

  .. code-block:: text

     repair: 384 new, 0 resized or moved, 2 removed, 415 with other nets on their pins; 1164 nets to route again (1 from violations, 391 with stubs in a pin), 778 wires removed
     [INFO DRT-0199]   Number of violations = 1146.
     [INFO DRT-0199]   Number of violations = 63.
     [INFO DRT-0199]   Number of violations = 19.
     [INFO DRT-0199]   Number of violations = 0.
     detailed route violations after repair: 0

- Clock stage: the same two nets as before had a pin over 70 ps at SS
  (80.1 ps at the channel 1 staging leaf, 101.4 ps at
  ``clkbuf_balance_18721934/A``) and got a second driver each; a third,
  ``net21719`` (98.8 ps at the crossbar output leaf buffer, driven by the
  long-wire buffer ``max_length21729``), was routed again only.

3. Base revision
================

The base's sign-off run (``signoff run signoff/ipu.toml -j 14
--record``, 19 min) passed every check but one:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 2 s
           fail views/ipu/ipu_ff.lib: 781 entries differ from build/ipu/views/ipu_ff.lib: ipu/cg_valid/capacitance (0.9131 against 0.9012), ...
           fail views/ipu/ipu_ss.lib: 919 entries differ from build/ipu/views/ipu_ss.lib: ...
           fail views/ipu/ipu_tt.lib: 832 entries differ from build/ipu/views/ipu_tt.lib: ...
   SIGNOFF FAIL ipu (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The committed Liberty views were those of run clock-repair's layout, which
this run does not repeat (section 2); the LEF abstract is the same. The
views of this run are now committed (``views/ipu``), so that they equal
what the commit builds at 14 threads. Every other figure of the base:

=====================================  ==================  ==================
figure                                 clock-repair        signoff-empty
=====================================  ==================  ==================
setup, func, SS                        +0.77 ps            +0.17 ps
hold, FF, both modes                   +2.12 ps            +2.67 ps
data transition, SS                    118.6 ps            131.7 ps
register clock pin slew, TT            44.4 ps             35.1 ps
port register skew, SS / TT / FF       19.4 / 16.4 / 16.4  21.7 / 15.7 / 16.1
static drop, VDD / VSS                 1.69% / 1.66%       1.69% / 1.66%
power at TT, workload test             90.93 mW            90.90 mW
wire                                   731.8 mm            729.8 mm
cells, final                           75,140              74,965
own: clock slew, SS / TT / FF          64.7 / 57.2 / 54.5  75.0 / 58.9 / 51.8
own: register skew, SS                 50.8 ps             48.1 ps
own: SLVT share                        2.48%               2.47%
own: hold buffer area                  4.76%               4.69%
own: ECO budget                        410                 402
own: scan shift, four-state reset      pass, pass          pass, pass
=====================================  ==================  ==================

The worst setup path runs from the input ``xb_grant[2]`` to
``u_vc_buffer.u_bank_v2_odd.u_macro/addr_in[3]``; the worst hold path
from ``u_vc_buffer.u_xbar_if.gen_vc[0].u_request.next_head_q`` to the
scan input of ``gen_vc[0].gen_entry[103].route_q[2]``. The clock tree's
worst pin at SS is the crossbar output leaf buffer's input,
``clkbuf_leaf_0_u_vc_buffer.u_xbar_if.output_clk/A``, at 75.0 ps
(98.8 ps before the clock stage routed its net again). Insertion delay
min / mean / max: 499.7 / 545.6 / 569.5 ps at SS, 373.7 / 406.6 /
423.1 ps at TT, 301.5 / 327.9 / 344.6 ps at FF.
