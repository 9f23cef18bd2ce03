.. ==========================================================================
.. route-vc-copies.rst : copies of the route unit's VC, and the grid fixes
.. ==========================================================================

==================================================
Copies of the route unit's VC, and the grid fixes
==================================================

The sign-off run of the first final layout (run signoff-final) left setup
open on the fanout of ``u_route.s2_vc`` and the static drop open on two
hot spots of the power grid. This run takes an RTL change for the first
and grid changes for the second from synthesis to global route, with a
separate build folder.

1. RTL change after freeze
==========================

Reason: the report of the final layout (sign-off run, ``setup/func/SS``,
-76.3 ps, 37 endpoints, all from ``u_route.s2_vc``). One register selected
the VC in all 64 columns of the congestion view, across the 188 um of the
congestion strip; its fanout took ten buffers and 320 ps at SS, and
repair after routing did not converge on it.

Change: ``ipu_route`` registers eight copies of the VC
(``s2_view_vc``, 16 flops), one for each slot of the view, and
``ipu_congestion`` reads copy s in the columns of slot s (ports 8s to
8s+7). ``s2_vc`` stays for stage 3. Synthesis merges equal registers even
when their wires are declared keep, so ``flow/synth.tcl`` now maps each
register whose wire is declared keep to single-bit flops and keeps each
flop; it asserts that it found 18 (``s2_vc`` and the copies). With the
count set to 17 in a copy of the script, synthesis stopped with
``ERROR: Assertion failed: selection contains 18 elements instead of the
asserted 17``.

Synthesis: 55,752 cells, 11,292 flops (16 more than before); all 16 copy
flops stand in the netlist, each with loads of its own.

``signoff run signoff/ipu.toml --only lock,design,bench,coverage,mutants
-j 4`` on the change (separate --out):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 16 s
   PASS  coverage     3 of 3 items passed, 82 s
   PASS  bench        13 of 13 items passed, 83 s
   PASS  mutants      2 of 2 items passed, 242 s

2. First run: copies alone, grid as before
==========================================

``make grt`` with 4 threads to placement and 6 after it:

=============  =========  ==========  =========  ==========================
stage          WNS (ps)   TNS (ps)    hold (ps)  note
=============  =========  ==========  =========  ==========================
placement      -13.99     -15.90      -          local table read to
                                                 ``s3_minimal_base``
clock tree     +4.90      0           -4.20      8,138 hold buffers
global route   -36.01     -156.53     -3.90      overflow 0, 46 slew pins
=============  =========  ==========  =========  ==========================

At the end of global route of run route-table-gap the same figures were
-76.70 ps and -1,264.1 ps. The ``s2_vc`` paths are gone from the ten worst;
the worst now starts at ``route_q[4]`` (the forwarded route of cycle 3, to
``s3_candidate_base[3]``, -36.01 ps), then the local table's read to
``s3_minimal_base`` (-18.69 ps). The first round of repair at global route
started at -66.69 ps on ``s3_candidate_base[3]``, against -75.82 ps before.

3. Grid changes
===============

From the diagnosis of run signoff-final: the grid's macro halo is 1 um
(inside the 2 um row cut), so the core M5 straps reach the last rail beside
each macro; M7 and M8 straps stand 10.8 um apart instead of 21.6 um; and
the local table stands ten rows below the group table instead of eight, so
that two M6 straps of each supply cross it. On the new ``2_pdn.odb`` the
rail at y = 44.55 um under the VC 3 banks has an M2-to-M5 via stack at
every M5 strap, and the local table's macro straps meet both VSS M6 straps
(14 M5-to-M6 vias on each supply, 7 before on VSS).

4. Second run: copies and grid (commit a9bf367)
===============================================

``make grt`` from an empty build folder, 4 threads to synthesis and 8 after:

=============  =========  ==========  =========  ==========================
stage          WNS (ps)   TNS (ps)    hold (ps)  note
=============  =========  ==========  =========  ==========================
placement      -13.68     -42.26      -          area 22,169 um2
clock tree     +3.90      0           -5.52      6,187 hold buffers
global route   -35.94     -265.39     -4.49      overflow 0, 45 slew pins
=============  =========  ==========  =========  ==========================

The balancing loop ended with the ungated mean 3.3 ps below the gated one
(498.2 against 501.5 ps), against 15.6 ps in run route-table-gap, and hold
repair after the tree needed 6,187 buffers instead of 8,044. Global route's
two repair rounds started at -58.18 and -54.10 ps. The ten worst paths at
the end:

.. code-block:: text

   xb_grant[3] (input)                u_vc_buffer.u_bank_v3_even.u_macro/ce_in        -35.94
   xb_grant[2] (input)                u_vc_buffer.u_bank_v2_odd.u_macro/addr_in[5]    -32.88
   u_route.s2_view_vc[15]$_DFF_P_/QN  u_route.s3_candidate_base[0]$_DFF_P_/D          -26.56
   u_route.s2_view_vc[14]$_DFF_P_/QN  u_route.s3_candidate_base[18]$_DFF_P_/D         -24.66
   u_route.s2_view_vc[14]$_DFF_P_/QN  u_route.s3_candidate_base[7]$_DFF_P_/D          -24.37
   u_route.s2_view_vc[15]$_DFF_P_/QN  u_route.s3_candidate_base[9]$_DFF_P_/D          -21.42
   u_route.s2_view_vc[14]$_DFF_P_/QN  u_route.s3_candidate_base[2]$_DFF_P_/D          -19.06
   u_route.s2_view_vc[13]$_DFF_P_/QN  u_route.s3_candidate_base[10]$_DFF_P_/D         -12.44
   u_route.u_local_table...u_macro/rd_out[5]  u_route.s3_minimal_base[5]$_DFF_P_/D    -11.06
   u_route.u_local_table...u_macro/rd_out[5]  u_route.s3_minimal_base[9]$_DFF_P_/D     -9.28

The worst slack equals the first run's (-36.01 ps), with a larger TNS. The
grant paths to the banks, which the first run did not show among its worst,
and the copies of the last view slot (ports 56 to 63) now lead. The route
of a single net moved the earlier global routes by up to 50 ps, so the two
runs are not told apart here.

The checks of CI were run on this placement: ``scripts/check_floorplan.tcl``
(13 passed, 52.9% over the L), ``scripts/cell_budget.tcl`` (52.95%, SLVT
1.24%), the early sign-off run (lock, placement, exceptions, constrained
and sdc pass), ``make scan-shift`` (8 chains, 7,084 shift cycles, no
mismatch) and ``scripts/four_state.sh`` (pass).

Detailed routing of this global route was started with 14 threads and
stopped in its second iteration (0th iteration: 17,180 violations, 38.6
minutes) in favour of the tree of section 5.

5. Macros clocked a level higher
================================

On the tree of section 4 the macros were clocked late, not early as the plan
intends (``scripts/explore/macro_clocks.tcl`` on its ``5_grt.odb``,
placement parasitics, SS, register mean 501.1 ps):

.. code-block:: text

   group table 471.6   local table 566.6   v0 526.5 / 527.0   v1 519.8 / 520.8
   v2 487.5 / 488.6    v3 555.4 / 555.5

The grant path to bank v3 even's ``ce_in`` (-35.94 ps at global route)
carried two hold buffers, one of them an HB4 delay cell of 120 ps at SS:
with the bank clocked 34 ps after the mean from which the input budgets
count, its hold check needs that delay on a one-gate path.

``flow/cts.tcl`` now feeds each macro's own clock buffer one level above
the net that feeds the nearest leaf buffer. On the same placement
(``make grt`` from ``3_place.odb``, 2 threads, then again with 14 threads
and the same result at the tree and at global route; arrivals by the same
script on the new ``5_grt.odb``):

.. code-block:: text

   register mean 500.0   group table 462.6   local table 450.9
   v0 458.8 / 458.9   v1 429.6 / 430.1   v2 414.1 / 414.3   v3 438.0 / 438.0

=============  =========  ==========  =========  ==========================
stage          WNS (ps)   TNS (ps)    hold (ps)  note
=============  =========  ==========  =========  ==========================
clock tree     -27.19     -620.83     -5.52      3,131 hold buffers
global route   -22.53     -191.59     -2.82      13 slew pins, 3,766 hold
                                                 buffers in all
=============  =========  ==========  =========  ==========================

At the tree, the grant paths to the bank addresses lead (-27.19 ps), since
the banks now capture earlier; global route's repair took them to
-14.77 ps. Against section 4 the global route ends better on every figure:
-22.53 against -35.94 ps, TNS -191.59 against -265.39 ps, hold -2.82
against -4.49 ps, 13 slew pins against 45, 23,430 against 23,738 um2, and
3,766 hold buffers in all (3,131 + 472 + 163) against 6,592 (6,187 + 405;
the second round inserted none there and ended with RSZ-0066, unable to
repair all hold violations). The worst path is again a copy of the last view slot
(``s2_view_vc[15]`` to ``s3_candidate_base[6]``, -22.53 ps). The v2 banks
stand 86 ps before the register mean; whether the sign-off clocks check
counts the macros among the port registers is left to the sign-off run of
the final layout.

6. Detailed route and post-route repair (commit 6573a1d)
=========================================================

``make signoff THREADS=14`` resumed the build folder of section 5 at
``make route``: every earlier stage stamp listed the same input digests as
the committed files. Detailed routing took 2 h 23 min (27.7 CPU hours,
peak 33.0 GB) and ended with no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17089.     0th iteration, 35.6 min
   [INFO DRT-0199]   Number of violations = 1872.      1st, 57.8 min
   [INFO DRT-0199]   Number of violations = 992.       2nd, 29.3 min
   [INFO DRT-0199]   Number of violations = 11.        3rd, 12.7 min
   [INFO DRT-0199]   Number of violations = 0.         6th (stubborn tiles)
   detailed route violations: 0

The routed base holds 702.1 mm of wire and 764,973 vias (689.4 mm and
794,265 on the final layout of run route-table-gap). On its extracted
parasitics (both corners, functional mode) it reads:

.. code-block:: text

   worst slack max -23.51
   worst slack min -8.11
   tns max -85.72
   tns min -372.41

Setup is 37 ps better than on the routed base of run route-table-gap
(-60.79 ps, TNS -955.42 ps); hold is 5.4 ps better at the worst endpoint
and worse in total (-223.62 ps before). Nine data pins exceeded 150 ps
(worst ``wire18872/A``, 188.6 ps).

7. Final layout
===============

The post-route repair (``make finish``, same command) worked on the
extracted parasitics of the routed base. The hold margin at the macro
inputs was left at 10 ps: with the macros clocked before the registers, the
worst macro input read -9.1 ps against that margin, so +0.9 ps without it.
The repair's own lines:

.. code-block:: text

   [INFO RSZ-0034] Found 384 slew violations.
   [INFO RSZ-0038] Inserted 403 buffers in 361 nets.
   [INFO RSZ-0046] Found 476 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 481 hold buffers.
   [INFO RSZ-0094] Found 13 endpoints with setup violations.
   repair: 884 new, 77 resized or moved, 0 removed cells; 2309 nets to route again (0 from violations, 455 with stubs in a pin), 1425 wires removed
   detailed route violations after repair: 0

Setup repair ended at +2.37 ps on its estimate. The route of the touched
nets took 2 h 14 min (peak 35.6 GB), from 10,204 violations to none, and
fill placed 117,629 cells. The flow's report of the final layout
(``make report``, SPEF per corner, SS and FF) compares with the final
layout of run route-table-gap as follows:

==================  ===================  ===================
figure              route-table-gap      this run
==================  ===================  ===================
setup WNS, func     -76.32 ps            -15.04 ps
setup TNS, func     -1,138.37 ps         -45.17 ps
hold WNS, func      -7.67 ps             -0.65 ps
hold TNS, func      -13.82 ps            -3.75 ps
setup WNS, shift    -                    +5,515.45 ps
hold WNS, shift     -7.67 ps             +0.53 ps
data pins > 150 ps  3 at SS              3 at SS (worst 188.0 ps)
cell area           24,059 um2           23,513 um2
==================  ===================  ===================

The worst setup path now starts at the local table. Its clock pin is
reached at 451.0 ps at SS, 45.5 ps after the clock pin of the capturing
``s3_minimal_base[1]`` (405.6 ps), and its read (239.8 ps) and the
minimal-route logic leave -15.04 ps. The next two are the grant input to
bank v2 odd's address (-6.98 and -6.67 ps). The worst hold path at FF runs
from ``u_write_path.s3_flit[204]``, on the gated write-path branch (229.1
ps), to ``s1_flit[192]`` (286.4 ps), -0.65 ps. The two worst slew pins,
``wire18872/A`` and ``_53398_/A1`` (188.0 ps), are the same as on the
routed base: the repair buffered nets on its estimate, which has no wire
parasitics for the nets that it changes (EST-0027), and left these two.
