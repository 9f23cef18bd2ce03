.. ==========================================================================
.. signoff-probe.rst : sign-off command on the filled routed base
.. ==========================================================================

==========================================
Sign-off command on the filled routed base
==========================================

While the post-route repair of run route-repair was routing, the routed
base (``5_route.odb`` of commit 647da5a, before repair) was filled with the
fill list of ``flow/finish.tcl`` (118,076 fill cells, both grids connected),
streamed by ``flow/gds.py`` and given to ``signoff run signoff/ipu.toml -j
2`` in a separate work tree. The run was a probe: the layout is not the
final one, and nothing was recorded to ``runs/signoff.csv``.

The run was stopped after 14 minutes by a memory guard (free memory under
3 GB), to keep the repair's detailed router (34 GB) alive. The DRC deck's
windows and the equivalence proofs had started. These checks had ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  antenna      0 of 1 items passed, 41 s
           fail pending/*: nothing fails under the pending row ipu:antenna: remove the row
   PASS  size         2 of 2 items passed, 61 s
   PASS  design       14 of 14 items passed, 68 s
   OPEN  structure    3 of 6 items passed, 72 s
           fail constant_output: 12 constant outputs not listed under [[allow]] ...: xb_sb[10], ...
           fail unread_input: 12 unread inputs not listed under [[allow]] ...: lk_sb[10], ...
           fail drivers: 8 nets with drivers that can fight ...: scan_out[0], scan_out[1], ...
   FAIL  lvs          7 of 8 items passed, 388 s
           fail pending/*: nothing fails under the pending row ipu:lvs: remove the row
   FAIL  grid         7 of 8 items passed, 547 s
           fail pending/*: nothing fails under the pending row ipu:grid: remove the row
   FAIL  crossings    2 of 3 items passed, 818 s
           fail pending/*: nothing fails under the pending row ipu:crossings: remove the row

Antenna, LVS (metal and vias traced to the cells' pins, since the kit has
no LVS deck), grid and crossings found nothing on this layout. Their
pending rows stay until the final layout passes them.

1. Structure
============

Sideband bits 15 to 4 are reserved by the interface specification (driven
0 on ``xb_sb``, ignored on ``lk_sb``). They are now listed under
``[[allow]]`` with that reason.

The eight ``scan_out`` bits are a real fault. The RTL ties them low, and
synthesis puts a buffer between the tie and each port. The scan stitch
disconnected the port and removed the tie only when the tie drove the old
net directly, so the buffer stayed behind, driving a net that keeps the
port's name:

.. code-block:: text

   - scan_out[0] ( _94245_ Y ) + USE SIGNAL ;
   - scan_out[0]22317 ( PIN scan_out[0] ) ( output22317 Y ) + USE SIGNAL

Both nets carry the port's name, which the check reads as two drivers on
the port bit. ``flow/scan_stitch.tcl`` now removes every cell of the old drive
chain that is left driving nothing. With the fix, ``make place`` (2 threads,
commit 83bef66) removed one buffer and one tie per chain and gave the same
slack as the placement at freeze (WNS -31.56 ps, TNS -79.22 ps), and
``make scan-shift`` passed on it (8 chains, 0 mismatches, 211 s). The
routed layout still carries the old chain: the fix needs a new run from
placement.

2. DRC, partial
===============

Two of the deck's 111 windows had ended, with 830 and 922 markers. Most
are via enclosure rules above M4 (V7.M8.AUX.2, V4.M5.AUX.2, V6.M7.AUX.2,
V5.M6.AUX.2) and M4.S.5. Whether these classes go beyond a stock block's
was not judged, since the check did not end.

Not run: drc to its end, equiv, rtl, gatesim, timing, power, ir, goals and
the project's own checks.
