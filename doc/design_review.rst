.. ==========================================================================
.. design_review.rst : review findings against the plan and their cover
.. ==========================================================================

=========================================
Planigale-IPU input port: design review
=========================================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it. A second set of cases was worked later against the plan and the
requirements. Each finding that held is listed below with its failing case,
its severity, the fix, and the test or run that covers it. Test names are
runs of the testbench (``test=NAME``), models of ``make model`` and the
project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A packet queued behind a blocked packet on the same VC has its route
       only in its header inside a bank, which is read only on a grant, so
       the request cannot carry it.
     - high
     - A route queue of 128 entries per VC, pushed when the route is set and
       popped at the tail's grant, with a bypass while the VC is empty.
     - ``test=full`` (packets queued behind a blocked output on every VC,
       each packet's output checked), ``vc_pipeline`` model
   * - R2
     - The registered request cannot see the grant of the previous request,
       so single-flit packets on one VC either misroute or run at half rate.
     - high
     - Speculative request rule: each request describes the flit after the
       previously requested one, and a decline voids the next request.
     - ``test=headrate``, ``test=declines``, ``vc_pipeline`` model and its
       faulty variants 3, 4 and 5
   * - R3
     - A staged write drains in the cycle in which the shared write bus
       serves the next flit.
     - high
     - One staging register per VC in the VC's bank channel, drained through
       a local mux.
     - ``test=collide``, ``vc_pipeline`` model and its faulty variant 1
   * - R4
     - Configuration replies leave before late commands execute, are routed
       through unwritten tables, and consumed flits lose their credits.
     - high
     - The reply replaces the tail, after the tail's command, and is
       source-routed. Every consumed flit returns its credit.
     - ``test=config`` (late writes, first packet after reset, long,
       malformed and interleaved packets, credits at the end)
   * - R5
     - Flits of the first cycles after reset are lost and outputs stay active
       into reset.
     - high
     - Outputs forced low from the first reset stage, no credit held by the
       link after reset, first credit 20 cycles after release.
     - ``test=reset``, ``credit`` model and its faulty variant 2
   * - R6
     - The cycle 2 route path crosses the bank spine twice.
     - medium
     - Tables, pending counts and the choice at the east side of the
       congestion strip. The table address crosses the spine in cycle 1.
     - Placed timing at SS, recorded in the run records
   * - R7
     - The ECO revision cannot fit in 4% of the instances if the base has no
       hold and transition margin.
     - medium
     - The base is repaired with 5 ps of extra hold margin at the macro
       inputs (10 ps hold uncertainty on their clock pins during repair)
       and, up to global routing, to about 100 ps on every data net (slew
       margin of 35%). The post-route repair aims at 120 ps and keeps
       3 ps of hold margin, so that it changes few routed nets. The shift
       paths get no extra margin, because the repair cannot single out
       the SI pins.
     - ``scripts/eco_budget.tcl`` counts the endpoints and nets that the ECO
       targets would touch on every final layout (410, 0.5% of the
       instances, on the layout of run clock-repair; 402 on that of run
       signoff-empty). The ECO stage, in two repair rounds, changed 1,931
       cells (2.57%) on the first (run eco-slew-update), within the 4% and
       with hold buffers at 6.28% of the cell area. Its sign-off run met
       hold and setup, and left 4 data pins of one net at 100.2 ps at SS
       against 100 ps. On the base of run signoff-empty it changed 1,935
       cells (2.58%, hold buffers 6.18%), met hold (+2.54 ps at FF) and
       setup (+4.97 ps), and left 15 pins of two nets over 100 ps at SS
       (113.1 ps), which its second round had read at 97.9 ps or less
       before its route. On the base of run signoff-third (ECO budget 436)
       it changed 1,932 cells (2.57%, hold buffers 6.26%), met hold
       (+3.00 ps at FF) and setup (+2.88 ps), and left 4 pins of one net
       at 104.7 ps at SS, again a net that its second round routed again
       after reading it under 98 ps. Threshold swaps of the drivers after
       the last route, which keep every wire, took run eco-guard's 6 pins
       at 101.7 ps to 0 over 100 ps (worst 97.95 ps) with setup and hold
       unchanged, in a partial sign-off run (run eco-swap). On the base of
       run signoff-fourth (ECO budget 436) the ECO of ad275a9 changed
       1,938 cells and left those 6 pins at 101.7 ps; with the swaps of
       8823333 on that layout the ECO's sign-off run gave SIGNOFF PASS
       (30 checks) with hold +3.00 ps at FF, setup +3.27 ps and every own
       check passing (1,943 changed cells, 2.59%; hold buffers 6.26%).
       Not yet from one call at a commit with the swap stage.
   * - R8
     - A head read and a configuration write meet on one table in one cycle
       under the fallback that reads the tables in cycle 0.
     - medium
     - Configuration accesses run at the stage that reads the tables for
       heads. The fallback is not used, so both are in cycle 1.
     - ``test=config`` (table write followed by a head in the next cycle)
   * - R9
     - The bank spine and the output strip overlap at the stated coordinates.
     - low
     - Coordinates recomputed for the 276 x 184 outline.
     - ``scripts/check_floorplan.tcl`` in CI (regions, overlaps,
       orientation, channels)
   * - S1
     - The allocator cannot see packet ends, so two inputs' packets
       interleave on one output VC.
     - high
     - ``xb_req_tail`` per VC. The allocator reserves an output VC from a
       head's grant to its tail's grant.
     - Every run checks ``xb_req_tail`` against the model in every cycle
   * - S2
     - Nonminimal routing at every hop without a VC order lets full buffers
       wait on each other in a ring.
     - high
     - Nonminimal choice only at terminal ports, and the VC raised at every
       network hop.
     - ``test=adaptive`` (VC rule on terminal, network and ejecting heads)
   * - S3
     - The decline rule, read by allocator cycle, lets a void request be
       granted or hangs a VC.
     - high
     - The rule is stated by pin cycle. A grant of a void request is
       ignored.
     - ``test=declines``, ``vc_pipeline`` model and its faulty variant 4
   * - S4
     - A read and a consumed configuration flit free two slots of one VC in
       one cycle, and one credit is lost.
     - high
     - An owed-credit count per VC that adds every freed slot and returns
       one credit per cycle.
     - ``test=config``, ``credit`` model and its faulty variant 1
   * - S5
     - Initial credits are wrong unless the link layer is reset in step with
       the tile.
     - high
     - The link layer's reset covers the tile's and ends by *R* + 16. The
       first credit is returned in *R* + 20.
     - ``test=reset`` (no credit before *R* + 20, 128 per VC),
       ``credit`` model and its faulty variant 2
   * - V1
     - Under the deadlock-free VC rule every choice is made on output VC 0,
       so the view entries of VCs 1 to 3 never change a route.
     - low
     - None in this revision. The view per output and VC is a requirement,
       and the entries serve a choice on other VCs if the routing rule
       changes. They cost about 5,800 cells.
     - Listed as a known weakness
