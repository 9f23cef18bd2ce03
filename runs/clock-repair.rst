.. ==========================================================================
.. clock-repair.rst : clock slew of the routed tree
.. ==========================================================================

=============================
Clock slew of the routed tree
=============================

The requirements hold every pin of the clock tree (buffer and gate inputs
as well as clock pins) to 80 ps at every corner and mode. The final layout
of 39e789e passed the sign-off command (run signoff-pass), but the own
clock slew check (``scripts/clock_tree_report.tcl``) failed with 106.9 ps
at SS on 11 pins, 101.5 ps at TT and 99.8 ps at FF. The ECO revision
freezes the tree, so it inherited the same pins (107.4 ps, run eco-route).

1. Cause
========

Only three nets of the 3,289 in the tree carry a pin over 65 ps at SS on
the extracted layout, as read by ``scripts/explore/clock_nets.tcl`` on
the final database of 39e789e and its SS parasitics. The wire lengths
and routes below were read from the same database and its DEF.

.. code-block:: text

   106.9  u_vc_buffer.gen_channel[2].u_staging_gate.u_cell/CLK  clknet_leaf_127_clk  driver slew 36.0  2 loads  56.2 um
   101.6  clkbuf_balance_18721934/A                             clknet_3_5_0_clk_regs  driver slew 55.4  11 loads  43.1 um
    95.4  clkbuf_leaf_9_..gen_channel[1].staging_clk/A          clknet_1_0__leaf_..gen_channel[1].staging_clk  driver slew 50.0  7 loads  47.6 um

The first net joins a leaf buffer at (143.3, 52.4) to the channel 2
staging clock gate at (96.0, 43.5), on either side of bank v2_odd
(x 99.3 to 132.5 um, y 19.0 to 65.8 um). The bank blocks M1 to M4, and
clock nets are routed from M4 up, so the router took M4 round the bank's
south end at y = 15 um: 118.5 um of wire for 56 um between the pins, with
2.8 kohm on the net. The other two nets are driven by one BUFx12 each
with 7 and 11 buffer inputs spread over 48 and 43 um, 162.5 um of wire on
the second. The tree stage reads all three on placement estimates with
clock wires on M5 at 58 to 64 ps (run of ``scripts/clock_tree_report.tcl``
on the tree database of the same build), so neither the tree builder nor
its long-wire repair (50 um) sees them.

2. Fix
======

A stage of its own, ``flow/clock_repair.tcl``, now runs between detailed
routing and the post-route repair. It reads the routed layout with its
extracted parasitics (SS), walks the tree from ``clk``, and gives every
net with a pin over 70 ps a second driver: a copy of its buffer, placed
beside it on the same input net, takes the half of the loads that lies
farther from it (split at the median along the longer side of the loads'
box). Both halves keep their stage count, so the balance below them
stays. The changed nets lose their wires and are routed again with clock
layers M5 to M7, so that a clock route crosses a bank on M6 above its
blockage. The layout is then extracted again in a session of its own,
and the post-route repair reads that layout and its parasitics. A net
whose driver is not a buffer, or that has one load, would only be routed
again; none occurred.

.. code-block:: text

   clock repair: 3289 nets in the tree, 3 with a pin over 70 ps at SS
   clock repair: clknet_leaf_127_clk 106.9 ps at ..gen_channel\[2\].u_staging_gate.u_cell/CLK, 1 of 2 loads to clkbuf_split_0
   clock repair: clknet_1_0__leaf_..gen_channel\[1\].staging_clk 95.0 ps at clkbuf_leaf_9_.., 4 of 7 loads to clkbuf_split_1
   clock repair: clknet_3_5_0_clk_regs 101.5 ps at clkbuf_balance_18721934/A, 5 of 11 loads to clkbuf_split_2
   clock repair: 9 nets to route again on M5 to M7, 6 wires removed
   [INFO DRT-0199]   Number of violations = 90.     (pass 1, 8 min 22 s)
   [INFO DRT-0199]   Number of violations = 1.      (pass 2, 8 min 39 s)
   [INFO DRT-0199]   Number of violations = 0.

3. Result
=========

The run (run clock-repair) started from the routed database of 39e789e,
whose stages up to detailed routing are unchanged, and ran ``make
finish`` at 14 threads: extraction, the clock stage (17 min 10 s in its
router), extraction again and the post-route repair, 46 min 23 s in all.
The post-route repair then made 61 threshold swaps and 463 new cells, and
routed 1,312 nets in 5 passes (1,259, 92, 36, 2, 2, 0 violations). The
clock figures below are those of the own check on the final layout with
the parasitics of ``make views``, in both modes.

=====================================  ==============  ==============
figure                                 39e789e         clock-repair
=====================================  ==============  ==============
worst clock pin slew, SS               106.9 ps        64.7 ps
worst clock pin slew, TT               101.5 ps        57.2 ps
worst clock pin slew, FF               99.8 ps         54.5 ps
pins over 80 ps, SS / TT / FF          11 / 5 / 5      0 / 0 / 0
register clock skew, SS                71.0 ps         50.8 ps
insertion delay mean, SS               543.9 ps        542.9 ps
flow setup slack, SS (final report)    +0.84 ps        +0.77 ps
flow hold slack, FF (final report)     +1.38 ps        +2.12 ps
=====================================  ==============  ==============

The sign-off run of this layout (``scripts/signoff.sh`` at 14 threads)
ended ``SIGNOFF PASS ipu: 29 passed``, with setup +0.77 ps at SS
(``u_route.u_local_table`` ``rd_out[3]`` to ``s3_minimal_base[8]``, the
same path as before), hold +2.12 ps at FF, register clock pin slew
44.4 ps at TT, port skew 19.4 ps at SS (27.2 ps on 39e789e), data slew
118.6 ps at SS, IR drop 1.69% and 90.93 mW. Every own check of the base
passed, the clock slew among them. The committed LEF and Liberty of the
base equal the built ones (the sign-off command's rebuilt check).

The stage adds about 20 min to the flow (two extractions of 2 min and
the router's two passes over every region), which counts against the
5 h of one ``make signoff``.
