.. ==========================================================================
.. cts-balance.rst : clock tree with the ungated branch balanced
.. ==========================================================================

=========================================
Clock tree with the ungated branch balanced
=========================================

Both runs start from the placed database of run place-freeze. The first
used ``flow/cts.tcl`` of commit b739db7 (8 threads). After it, the arrival
at every register clock pin was read at SS with estimated parasitics and
split by whether a clock gate lies above the pin:

==========  =======  ============  ==============
registers   count    mean (ps)     range (ps)
==========  =======  ============  ==============
ungated     1,878    436.1         392.3 to 487.4
gated       9,398    497.5         432.7 to 551.6
==========  =======  ============  ==============

The macros arrived between 400 and 473 ps. The port budgets count from the
register nearest the mean arrival (487 ps), so every bank was clocked
early against the ``xb_grant`` inputs, and the grant paths to the bank
addresses were the worst setup paths after the tree:

.. code-block:: text

   xb_grant[0] (input)  u_vc_buffer.u_bank_v0_even.u_macro/addr_in[2] (fakeram7_64x256)  -18.20

The second run (commit 8708cc4, 6 threads) adds BUFx12 stages at the root of
the ungated branch, which feeds the ungated registers and the macro clock
buffers, until its mean arrival is within 12 ps of the gated mean:

.. code-block:: text

   mean clock arrival: gated 499.5 ps (9398), ungated 446.4 ps (1878), ungated root delaynet_78_core_clk
   mean clock arrival: gated 499.5 ps (9398), ungated 469.9 ps (1878), ungated root delaynet_78_core_clk
   mean clock arrival: gated 499.5 ps (9398), ungated 493.3 ps (1878), ungated root delaynet_78_core_clk

The table compares the two runs after the tree, the repair and the final
legalization, at SS with estimated parasitics and propagated clocks.

============================  ==========  ==========
figure                        b739db7     8708cc4
============================  ==========  ==========
setup WNS (functional)        -18.20 ps   -3.92 ps
setup TNS                     -432.3 ps   -57.8 ps
hold WNS (functional)         -5.17 ps    -6.33 ps
hold buffers inserted         3,913       5,780
design area                   23,407 um2  23,593 um2
============================  ==========  ==========

Setup repair reached -6.7 ps in the first run and +5.0 ps in the second,
and legalization of the hold buffers then took a few picoseconds of setup
and hold in both. The banks are now clocked later, so hold at their inputs
needs more buffers. The grant paths and the local table path of finding R6
remain the worst setup paths, within 4 ps.

Both databases were then routed globally by ``flow/grt.tcl`` with no
overflow, and repaired again on global-route parasitics. The figures after
the incremental legalization at the end of that stage are:

============================  ==========  ==========
figure                        b739db7     8708cc4
============================  ==========  ==========
wire length (global)          797.4 mm    805.9 mm
setup WNS                     -36.97 ps   -22.26 ps
setup TNS                     -303.8 ps   -220.7 ps
hold WNS                      -4.27 ps    -16.87 ps
design area                   23,549 um2  23,756 um2
============================  ==========  ==========

The setup repair ended at -9.9 ps in the first run and +5.1 ps in the
second, and the hold repair met hold in both. The slack was lost after
that, when the legalized cells were routed again and every net was
estimated from the global routes. The worst setup paths
are now the cycle 2 route paths from ``s2_vc`` (fanout 576), and the worst
hold paths the staging and address registers into the VC 3 banks. The second
database was taken on to detailed routing.
