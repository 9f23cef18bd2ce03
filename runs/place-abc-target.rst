.. ==========================================================================
.. place-abc-target.rst : placement and the ABC delay target
.. ==========================================================================

=======================================
Placement and the ABC delay target
=======================================

With the scan enable out of the way, the worst placed paths were in the
cycle 2 route logic, where the minimal port from the table data selects a
view entry and its cost. Two placements on netlists mapped by ABC for a
delay of 1000 ps and of 700 ps were compared, both with three candidates and
``scan_en`` held at 0.

=====================================  ===============  ===============
figure                                 1000 ps          700 ps
=====================================  ===============  ===============
setup misses before repair             -71 ps, 63 ends  -15 ps, 12 ends
WNS after repair and detailed place    -15.6 ps         +0.45 ps
TNS                                    -65 ps           0
placed area (um2)                      21,957           22,112
=====================================  ===============  ===============

The 700 ps target costs 3.9% more cells and 2.7% more standard-cell area and
leaves repair with little to do, so the flow keeps it.

A third placement of the same kind, with a 1000 ps netlist and the enable
held by a multicycle in a scratch copy of the SDC, gave WNS -14.4 ps and TNS
-49.6 ps. Its worst paths name the cycle 2 logic of the plan's finding R6:

===============================  ================================  ==========
startpoint                       endpoint                          slack (ps)
===============================  ================================  ==========
``u_route.s2_vc[0]``             ``u_route.s3_minimal_base[6]``    -14.36
``u_local_table`` ``rd_out[0]``  ``u_route.s3_minimal_base[1]``    -10.09
``u_route.s2_vc[0]``             ``u_route.s3_candidate_base[6]``  -10.08
``xb_grant[3]``                  bank ``v3_even`` ``addr_in[0]``   +1.11
===============================  ================================  ==========

The output VC register ``s2_vc`` selects the VC column of every view entry
and has a fanout of 576. The table-data path is the one that R6 moved into
the congestion strip. The grant path to the farthest bank has 1 ps to spare.
Global routing of that placement with the platform's layer adjustment of
0.25 had no overflow (798 mm of wire); with 0.5 it had not converged after
25 minutes and was stopped.
