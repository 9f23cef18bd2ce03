.. ==========================================================================
.. signoff-vc-copies.rst : sign-off run on the final layout of the VC copies
.. ==========================================================================

===============================================
Sign-off run on the final layout of the VC copies
===============================================

The final layout of run route-vc-copies (sections 6 and 7 of its record)
was given to ``make signoff THREADS=14`` on a checkout of commit c196972.
The build folder had been started empty at synthesis, and every stage up to
global route had run there or been copied from a folder that built it from
empty with the same input digests. The same ``make signoff`` ran detailed
routing, the post-route repair, GDS, the views and the flow reports, then
the sign-off command and the own checks, from 08:39 to 14:27 (5 h 48 min).
Detailed routing and the repair's route took 4 h 37 min of that.

1. First sign-off run
=====================

``signoff run signoff/ipu.toml -j 14 --record`` ran in both modes at SS,
TT and FF and ended ``SIGNOFF FAIL`` after 18.5 minutes (drc the longest,
1,107 s). The drop check failed only because its pending row found nothing
left to hold open. Three checks stayed open on real misses:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 960 s
           fail pending/*: nothing fails under the pending row ipu:ir: remove the row
   OPEN  electrical   7 of 13 items passed, 273 s
           fail slew/func/SS: 3 pins over; worst wire18872/A 0.188 ns (at most 0.15), _53398_/A1 0.1879 ns (at most 0.15)
   OPEN  slack        33 of 36 items passed, 294 s
           fail setup/func/SS: -0.015038 ns (at least 0), u_route.u_local_table.local_table.u_macro/rd_out[5] to u_route.s3_minimal_base[1]$_DFF_P_/D; 6 of 25382 endpoints miss, by 0.04627 ns in all
           fail hold/func/FF: -0.000649 ns (at least 0), u_write_path.s3_flit[204]$_DFF_P_/QN to s1_flit[192]$_DFF_P_/SI; 13 of 25382 endpoints miss, by 0.003756 ns in all
           fail hold/shift/FF: -0.000649 ns (at least 0), u_write_path.s3_flit[204]$_DFF_P_/QN to s1_flit[192]$_DFF_P_/SI; 13 of 25372 endpoints miss, by 0.003756 ns in all
   OPEN  clocks       7 of 10 items passed, 956 s
           fail port_skew/func/SS/core_clk: 0.055812 ns (at most 0.05), u_route.u_congestion.broadcast_data[133]$_DFF_P_/CLK at 0.5072, mean 0.4513; 150 of 984 port registers over
           fail slew/func/TT: 88.298 ps (at most 60), u_vc_buffer.gen_channel[1].staging_data_q[61]$_DFF_P_/CLK; 11 of 11292 pins over

The slew misses repeat at TT (2 pins, 176.6 ps) and FF (2 pins, 173.1 ps)
and in the shift mode, as does the clock pin slew. Drop, now within its
limit:

.. code-block:: text

   drop/VDD pass 1.6899 % (at most 2.5), 11.8 mV at u_route.u_local_table.local_table.u_macro (38.685, 74.16)
   drop/VSS pass 1.6529 % (at most 2.5), 11.6 mV at u_route.u_local_table.local_table.u_macro (38.685, 73.776)

The exploration of run signoff-final had given 1.65% and 1.76% for this
grid. Figures recorded to ``runs/signoff.csv``: power 89.14 mW, wire
701,649 um, cell area 10,465.9 um2, 51,380 timed endpoints, 2 exceptions.
Routing (0 of 76,338 nets open, no short, no rule violation), LVS (metal
and vias traced to the cells' pins; the macros are black boxes), grid,
macros, equivalence, gatesim, crossings, corners, parasitics, power and drc
pass.

2. Own checks
=============

The own checks of ``make signoff`` gave:

.. code-block:: text

   check                pending key                     result figure
   scan shift           scan_shift                      pass  ipu_scan_tb: PASS, 8 chains, 7084 shift cycles
   four-state reset     reset_four_state                pass  ipu_xcheck_tb: PASS, no unknown output in cycles R+1 to R+200, 1 flits checked
   utilization, placed  utilization                     pass  52.95% over the L, target 53% +- 1
   SLVT share           slvt_share                      pass  2.88% of cells (2120 of 73682), 1.92% of area, limit 32%
   hold buffer area     hold_buffer_area                pass  4.14% of cell area (4247 buffers, 433.3 um2), limit under 8%
   utilization, final   -                               info  56.16% over the L, reported only
   clock slew           clock_slew                      FAIL  in slow func, slow shift, typical func, typical shift, fast func, fast shift, worst 93.1 ps at slow func, limit 80.0 ps
   ECO budget           eco_budget                      pass  703 endpoints and nets to repair, 1.0% of the instances at one change each, limit 4% (2947)
   latency              ipu:goals:bench_latency_cycles  pass  7.0 cycles, worst run 7.0, limit 7

The clock tree report read 17,421 clock pins at each corner and mode
(11,292 registers, 10 macros):

.. code-block:: text

   corner   mode     pins  worst ps   over  skew reg  skew mac  insertion min/mean/max
   slow     func    17421      93.1      8     120.7      47.6   407.9 / 481.8 / 543.7
   typical  func    17421      88.3      6      98.3      36.9   306.0 / 359.7 / 411.3
   fast     func    17421      87.4      6      86.6      31.2   247.9 / 290.5 / 337.1

For the ECO revision, 666 endpoints have less than 5 ps of hold slack at
the base's uncertainty (18 macro inputs, 143 register data pins, 505 scan
inputs, nearly all at FF) and 37 data nets exceed 100 ps at SS.

3. Diagnosis
============

Against run signoff-final, setup improved from -76.3 to -15.0 ps (37 to 6
failing endpoints), hold from -7.7 to -0.65 ps, the drop from 4.13% and
5.68% to 1.69% and 1.65%, and the hold-buffer area from 8.11% to 4.14%.

Setup
-----

The six failing endpoints are reads of the local table into
``s3_minimal_base``. The local table's clock pin is reached at 451.0 ps at
SS, 45.5 ps after the clock of ``s3_minimal_base[1]``; the tree was meant
to clock every macro before the registers, and on the global-route estimate
this macro was at 450.9 ps against a register mean of 500.0 ps. The read
(239.8 ps) and the minimal-route logic behind it leave -15.04 ps.

Hold
----

The 13 endpoints miss by 3.8 ps in all at FF. The worst is a scan input
(``s1_flit[192]/SI``) fed from ``u_write_path.s3_flit[204]``, a register on
the gated write-path branch clocked 57 ps before the capturing flop.

Clock slew
----------

Two leaf nets carry every clock pin over the limits: the staging leaf
``clknet_leaf_9`` of channel 1 (14 pins, six registers at 91.1 to 93.1 ps
at SS) and a leaf of ``xb_flit`` registers (two at 84.7 ps). The same script on
the routed base (``5_route.odb`` with its SPEF) read 93.8 ps on the same
pins, so the slew comes from detailed routing or the tree, not from the
post-route repair. On run signoff-final the worst clock pin read 62.0 ps.
The route of these two nets was not examined further.

Port skew
---------

The late side now binds: 150 of 984 port registers are over 50 ps after
the mean at SS, led by the congestion broadcast registers
(``broadcast_data[133]``, 55.8 ps). ``scripts/explore/port_registers.tcl``
on this build's ``4_cts.odb`` had shown the same registers late (leaf 29,
+66.8 ps on placement parasitics) and the input registers ``s1_flit``
early (-51.3 ps). The early side passes on the final layout.

Slew
----

The three pins over 150 ps are the same as on the routed base (188.6 ps
there). The post-route repair buffers on the routed base's SPEF, and for
the nets that it changes it has no wire parasitics (EST-0027), so nets
with long wires can stay over after their route.

4. Second sign-off run
======================

``signoff/pending`` was rewritten with the figures above: the drop row was
removed, the clocks row now names the port skew and the clock pin slew, and
the own clock slew check got a row of its own. The same command, on the
same layout, ended:

.. code-block:: text

   SIGNOFF OPEN ipu (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 16.3 minutes (drc 976 s) with the same figures as the first run,
and wrote them again to ``runs/signoff.csv``.
