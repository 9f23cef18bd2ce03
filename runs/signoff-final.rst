.. ==========================================================================
.. signoff-final.rst : full sign-off run and own checks on the final layout
.. ==========================================================================

====================================================
Sign-off run and own checks on the first final layout
====================================================

The final layout of run route-table-gap (commit 4099770, build folder of
commit e218ce0) was given to ``make signoff`` with 12 threads
(``THREADS=12 scripts/signoff.sh``). Every stage stamp of the build folder
listed the same input digests as the committed files, so ``make gds views
report`` rebuilt only the views (LEF, netlists, Liberty and SPEF at SS, TT
and FF, each corner in an openroad session of its own, and SDC per mode)
and the two flow timing reports. Nothing was rebuilt from an empty build
folder: that takes about seven hours on this machine (detailed route and
the post-route repair's route about 2.5 hours each) and was not run.

1. First sign-off run
=====================

``signoff run signoff/ipu.toml -j 12 --record``, in both modes at SS, TT
and FF, ended ``SIGNOFF FAIL`` after 27 minutes (drc the longest, 1,624 s).
Nine checks failed only because their pending rows found nothing to hold
open (gatesim, equiv, rtl, crossings, power, drc, corners, parasitics,
record), and four stayed open on real misses:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 376 s
           fail slew/func/SS: 3 pins over; worst _53298_/A1 0.1784 ns (at most 0.15), place20055/A 0.1784 ns (at most 0.15)
   OPEN  slack        33 of 36 items passed, 388 s
           fail setup/func/SS: -0.076316 ns (at least 0), u_route.s2_vc[0]$_DFF_P_/QN to u_route.s3_candidate_base[18]$_DFF_P_/D; 37 of 25350 endpoints miss, by 1.142 ns in all
           fail hold/func/FF: -0.007667 ns (at least 0), s4_write_data[169]$_SDFF_PP0_/QN to u_vc_buffer.u_bank_v0_even.u_macro/wd_in[169]; 14 of 25350 endpoints miss, by 0.01382 ns in all
           fail hold/shift/FF: -0.007667 ns (at least 0), s4_write_data[169]$_SDFF_PP0_/QN to u_vc_buffer.u_bank_v0_even.u_macro/wd_in[169]; 14 of 25340 endpoints miss, by 0.01382 ns in all
   OPEN  ir           0 of 2 items passed, 1205 s
           fail drop/VDD: 4.1344 % (at most 2.5), 28.9 mV at clkbuf_leaf_5_u_vc_buffer.u_xbar_if.output_clk (209.898, 44.55)
           fail drop/VSS: 5.6764 % (at most 2.5), 39.7 mV at u_route.u_local_table.local_table.u_macro (38.685, 74.352)
   OPEN  clocks       9 of 10 items passed, 1228 s
           fail port_skew/func/SS/core_clk: 0.0565 ns (at most 0.05), xb_flit[174]$_DFF_P_/CLK at 0.3882, mean 0.4447; 38 of 983 port registers over

The slew misses repeat at TT (2 pins, 162.4 ps) and FF (2 pins, 155.4 ps)
and in the shift mode. The slack and drop figures equal those of the flow's
own final report (``make report``), which reads the same SPEF per corner.
Figures recorded to ``runs/signoff.csv``: power 89.37 mW, wire 689,384 um,
cell area 11,011.9 um2, 51,316 timed endpoints, 2 exceptions.

The drc check ran the deck on 111 of the die's 551 windows and found no
marker outside the 15 rules that stock blocks break too (50,559 markers
there, not judged). LVS traced every via and metal shape of the GDS to the
cells' pins; the macros are black boxes.

2. Own checks
=============

.. code-block:: text

   check                pending key                     result figure
   scan shift           scan_shift                      pass  ipu_scan_tb: PASS, 8 chains, 7074 shift cycles
   four-state reset     reset_four_state                pass  ipu_xcheck_tb: PASS, no unknown output in cycles R+1 to R+200, 1 flits checked
   utilization, placed  utilization                     pass  53.37% over the L, target 53% +- 1
   SLVT share           slvt_share                      pass  3.85% of cells (3059 of 79502), 2.85% of area, limit 32%
   hold buffer area     hold_buffer_area                FAIL  8.11% of cell area (8967 buffers, 892.7 um2), limit under 8%
   utilization, final   -                               info  57.46% over the L, reported only
   clock slew           clock_slew                      pass  worst 62.0 ps at slow func, limit 80.0 ps
   ECO budget           eco_budget                      pass  621 endpoints and nets to repair, 0.8% of the instances at one change each, limit 4% (3180)
   latency              ipu:goals:bench_latency_cycles  pass  7.0 cycles, worst run 7.0, limit 7

The scan shift ran on the final netlist (1,409 or 1,410 flops a chain,
5,664 or 5,665 bits compared a chain, no mismatch). The clock tree report
read 17,445 clock pins at each corner and mode: register skew 142.2 ps at
SS, 112.1 ps at TT, 96.7 ps at FF; insertion 414.5 / 474.9 / 576.8 ps
(min / mean / max) at SS. For the ECO revision, 584 endpoints miss hold at
10 ps of uncertainty and 37 data nets exceed 100 ps at SS.

3. Diagnosis
============

Setup
-----

All 37 failing endpoints are cycle 2 route paths from ``u_route.s2_vc``.
That register selects the VC in each of the 64 congestion view columns
(576 bits), which span the 188 um height of the congestion strip, so
``s2_vc[0]`` reaches its first gate through a tree of ten buffers (320 ps
from QN at SS). Its flop also hangs on a leaf 80 ps later than the
capturing ``s3_candidate_base`` flops. Repair after routing brought the
path to +2.0 ps on the routed base's parasitics, and routing the repaired
nets again took it back to -76 ps; global route had shown the same swing.

Hold
----

The 14 failing endpoints are SRAM write inputs at FF. The worst path runs
from ``s4_write_data[169]``, on the write path's gated branch (clock at
233.4 ps at FF), to bank v0 even, whose clock pin hangs on a register leaf
behind four wire buffers and arrives at 354.8 ps, 121 ps later; the macro's
hold time is 50 ps. The post-route repair had met hold at the macro inputs
with 5 ps of extra margin; routing the repaired nets again cost at least
12.7 ps.

Hold buffers
------------

The hold buffers of the final database were sorted by what their chain
reaches (``DB=build/ipu/final.odb scripts/explore/hold_chains.tcl``, an
exploration, not a check). Of the 8,967 (892.7 um2), chains
that end at an SRAM input hold 752 buffers (55.0 um2); chains that end only
at scan inputs hold 2,113 (215.7 um2); the other 6,102 (622.0 um2) end at
data pins or at logic in front of them, 268 of them also at scan inputs.
The chains start after AO21 and NOR2 gates (2,368 chains), the staging
registers (1,030), the congestion view entries (615), the route queue
entries (540) and input ports (527). The spread of register clock arrivals (142 ps at SS) is the
likely common cause; it was not traced path by path, and no change was made
for it.

Port skew
---------

The output registers ``xb_flit`` sit on the shortest branches beside the
clock pin and are clocked up to 56.5 ps before the port registers' mean at
SS (43.8 ps at TT, 37.2 ps at FF, limit 50 ps). A loop that gives the early
port registers a clock buffer of their own after the tree was tried and not
kept in the flow. ``scripts/explore/port_registers.tcl`` (INSERT=1) on the
global-route database of the first run of route-vc-copies, with placement
parasitics, finds 984 port registers from 42.1 ps early to 92.6 ps late
around their mean at SS; three rounds (11 buffers) bring the early side to
33.9 ps and leave the late side at 89.2 ps (drain flags and view entries).
The final layout shows no such late side, so this estimate cannot steer
the fix.

Static drop
-----------

The signoff voltage file was read in 20 um bins. The VDD hot spot is the
row rail at y = 44.55 um under the VC 3 banks: its drop rises smoothly from
7 mV at x = 190 um to 28.9 mV at 210 um and falls again by 232 um, while
the rows above and below stay under 4.2 mV. ``2_pdn.odb`` shows why: the
core grid's M5 straps stop at the macro halo and end at y = 44.536 um,
5 nm below that rail (44.541 to 44.559 um), so the rail has no via over
the 40 um under the macros. The rows are cut 2 um from each macro and the
grid's halo was also 2 um, which left the last row's rail at the edge.

The VSS hot spot is the local table (6 um tall). Its macro straps meet one
VSS M6 strap (76.5 um); the other (71.1 um) passes 0.2 um below the macro.
The nearest VSS M7 straps stood 21.6 um apart, at x = 26.7 and 48.3 um,
so 2.1 mA crossed up to 10 um of M6.

An exploration script (``scripts/explore/ir_grid.tcl``) redraws the grid on
the final database in memory and solves both supplies with power from
OpenSTA at TT (input activity 0.2) and the macros at the specification's
figures. It is not a check and its cell power is higher than the sign-off
run's; it serves to compare grids. Each variant ran with one thread on the
final database and the TT SPEF of the views (about 10 minutes each). The
variants draw the local table's straps as a macro grid of its own, offset
0.54 um; the flow keeps one macro grid for all ten macros:

.. code-block:: text

   variant (VARIANT=)                              VDD      VSS      local table VSS
   grid as built (base)                            5.34%    18.54%   42.0 mV
   grid halo 1 um (halo)                           3.43%     6.12%   42.9 mV
   halo 1 um, M7 10.8 um (halo_m7)                 1.96%     3.54%   24.7 mV
   halo 1 um, M7 and M8 10.8 um (halo_m7m8)        1.73%     2.87%   20.1 mV
   same, dense M5 over the local table (table)     1.50%     2.51%   17.6 mV
   same, local table two rows lower (move)         1.65%     1.76%   12.4 mV
   same, both (table_move)                         1.44%     1.58%   11.1 mV

On the grid as built it gives 42.0 mV at the local table against the
sign-off run's 39.7 mV. The grid halo of 1 um, M7 and M8 straps at
10.8 um and the local table two rows lower (two M6 straps of each supply
across it) went into the next run (commit of run route-vc-copies). M7 held
4.35% of the signal wiring at global route, so the denser straps cost
little there.

4. Second sign-off run
======================

``signoff/pending`` was rewritten to list the four open checks with the
figures above and the own check that failed, and the rows of the nine checks
that now pass were removed. The same command, on the same layout, ended:

.. code-block:: text

   SIGNOFF OPEN ipu (not signed off): 24 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

This is the first full sign-off run on a final layout of the tile, in both
modes at every corner, with every miss listed.
