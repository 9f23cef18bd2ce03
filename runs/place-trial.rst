.. ==========================================================================
.. place-trial.rst : trial netlist placed on the L floorplan
.. ==========================================================================

=======================================
Trial netlist placed on the L floorplan
=======================================

``make place THREADS=8`` rebuilt the tile from synthesis to detailed
placement on the committed scripts, with two candidates (55,634 cells) and
the scan enable held at 0 for the timing-driven steps. It took 18 minutes
(floorplan 20 s, power grid 4 s). Timing is from estimated placement
parasitics with ideal clocks, at SS with 5% derates and 30 ps of setup
uncertainty.

.. code-block:: text

   Design area 22258 um^2 44% utilization.
   worst slack max 0.92
   tns max 0.00
   u_route.u_local_table.local_table.u_macro/rd_out[5]  u_route.s3_minimal_base[6]$_DFF_P_/D  0.92
   u_route.s2_vc[1]$_DFF_P_/QN  u_route.s3_candidate_base[4]$_DFF_P_/D  5.26
   xb_grant[0] (input)  u_vc_buffer.u_bank_v0_even.u_macro/addr_in[3]  5.43

The worst paths are the cycle 2 table-data path of finding R6 and the grant
path to the bank enables and address select, both with a few picoseconds to
spare. Placement repair added 2,874 buffers for slew, most of them on the
scan enable tree and the wide buses, and resized or buffered 36 setup
endpoints. The floorplan check passed all 13 of its groups. A second run of the whole
test command from a clean clone of commit 9bee38c, with an empty build
folder, gave the same synthesized netlist byte for byte and the same slack. The early
sign-off run on this database judged the constraints and taps.

The table gives the main figures.

==============================  ==================================
figure                          value
==============================  ==================================
outline (bounding box)          275.40 x 183.60 um, L 40,450.8 um2
cells, macros                   9,369.8 um2, 12,887.7 um2
utilization over the L          55.7%
WNS, TNS at SS (ideal clock)    +0.92 ps, 0 ps
scan chains                     8 of 1,409 or 1,410 flops
==============================  ==================================

Utilization is 2.7 points above the 53% target, because scan flops and
placement repair added about 1,900 um2 to the synthesized 7,409 um2. The
outline is fixed at RTL freeze from the measured area. Not run here: clock
tree, global and detailed routing, hold repair and both sign-off modes on
extracted parasitics.
