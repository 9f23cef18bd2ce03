.. ==========================================================================
.. cts-trial.rst : first clock tree on the trial placement
.. ==========================================================================

=====================================
First clock tree on the trial placement
=====================================

The first version of ``flow/cts.tcl`` ran on the placed trial netlist of
run place-trial (275.4 x 183.6 um outline, 55,634 cells), with 8 threads.
It built one tree from ``clk`` with BUFx12 (LVT) at every level, clusters
of up to 24 sinks within 50 um, level balancing and the non-default rule on
the root. The ten macro clock pins were taken off the root net before the
tree and each hung on the nearest leaf net of the ungated register tree
after it.

1. Dummy loads
==============

The tree builder stopped twice before any tree was written:

.. code-block:: text

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx11_ASAP7_75t_SL.
   [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx6_ASAP7_75t_SL.

The master is in the database, and barring the SLVT clock inverters only
moved the choice to another SLVT inverter. The tree is now built with
``-dont_use_dummy_load``.

2. Clock slew
=============

The tree met timing but not the clock slew limit. With the 80 ps limit
applied to every pin, 36 clock pins were over it at SS with estimated
parasitics, the worst at 162 ps:

.. code-block:: text

   clkbuf_leaf_81_clk_regs/A              80.00  162.32  -82.32 (VIOLATED)
   u_vc_buffer.u_bank_v0_odd.u_macro/clk  80.00  162.16  -82.16 (VIOLATED)
   clkbuf_0_clk/A                         80.00  161.24  -81.24 (VIOLATED)

There were three causes. A level-3 buffer at (55.6, 65.6) drove 13 leaf
buffers spread over about 60 um, across the macro rows. The port net ran
about 90 um from the pin to the two first buffers, behind the BUFx2 that
the port budget assumes as its driver (143 ps at the pin). Two macros hung
on one leaf net 60 um long, and each macro clock pin loads 25 fF (the
Liberty's 0.025 pF), as much as 40 register clock pins.

``repair_clock_nets -max_wire_length 50`` on this database inserted 53
buffers in 33 nets, and no clock pin was then over 80 ps. The stage now
runs it after the macros are hung, and each macro gets a BUFx12 of its own
beside its pin, fed from the net that feeds the nearest leaf buffer, so
that the macro is clocked at the leaf level.

3. Hold repair
==============

Hold was repaired with the scan enable free, so that shift paths would be
included. The database afterwards held 7,640 instances named ``hold*``
(the log's own count reads 47), and misses were left:

.. code-block:: text

   [INFO RSZ-0046] Found 6147 endpoints with hold violations.
       final |      42 |      47 |            0 |    +3.4% | -39.348 | -78.614 | xb_flit[65]$_DFF_P_/SE
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

With the enable free and a 1 GHz clock, every shift path fails setup by
about 2.5 ns, so the repair refuses to add delay on them. The worst hold
misses left were the enable itself into the output register (-28.7 ps) and
the staging registers into the bank ``wd_in`` pins (-11.9 ps). Neither
sign-off mode times the enable switching, so the first kind is no real
check. Hold is now repaired once with the functional constraints and once
with the shift constraints, each with the mode's own clock, and the macro
clock pins carry 5 ps more hold uncertainty in the functional pass.

4. Figures
==========

The table gives the figures of this run. They are at SS with estimated
placement parasitics and propagated clocks.

==============================  ===========================
figure                          value
==============================  ===========================
tree buffers (clkbuf_*)         2,309, with the trees below the 608 clock gates
delay buffers for balancing     85
insertion delay at registers    about 470 to 540 ps
setup WNS (functional)          +1.92 ps after repair
setup skew (report_clock_skew)  267 ps
hold WNS (both modes)           -28.66 ps
clock pins over 80 ps           36, worst 162 ps
design area                     23,691 um2
==============================  ===========================

The skew figure compares the latest register clock pin with a clock-gate
input, which is clocked early by design. The insertion delay is long
because the register tree is delayed by seven buffers to match the gated
branches. This run was not routed.
