.. ==========================================================================
.. eco-swap.rst : the ECO's last slew misses, by guard and by threshold swap
.. ==========================================================================

================================================================
The ECO's last slew misses: a changed-net guard, threshold swaps
================================================================

Run signoff-third's ECO and the guard trial on its round 1 layout (run
eco-guard, runs/signoff-third.rst section 5) left data pins at 101.7 to
104.7 ps at SS against the ECO revision's 100 ps. Three runs followed, all
on copies of run signoff-third's round 1 layout and extraction
(``round1.odb``, ``round1.spef``, ``round1_changes.txt``) or of run
eco-guard's final layout, with the script of commit ad275a9 unless a change
is named. The one detailed route among them (run guard-changed) ran at
14 threads while the call of run signoff-fourth was in its clock tree and
global route stages, so that one detailed route at a time ran on the
machine.

1. Where the guard's estimate falls short (run guard-probe)
==========================================================

Round 2 of ad275a9 was run up to its global route (``ECO_STOP=before_route``)
with a wrapper that only prints, at each pass of the guard, every net that
the round is to route again with its worst load slew and whether the round
changed a cell on it. The guard added the same 6 repeaters as in run
eco-guard. Set beside run eco-guard's routed layout (read with
``openroad`` on its final database and its SS SPEF), the 248 data nets
that the round routed again give:

==============================================  ==========  =============================
nets routed again                               nets        rise of the worst load slew
==============================================  ==========  =============================
no cell of the round on the net                 171         at most +10.0 ps (net17738,
                                                            66.7 to 76.7 ps); none over
                                                            95 ps once routed
a cell of the round on the net (placement       77          net15556 +18.8 (82.9 to
estimate)                                                   101.7 ps), net15892 +14.9,
                                                            net15625 +10.2, _32915_ +9.7
==============================================  ==========  =============================

The four nets that rose most are those whose loads the round's first
slew pass had split with a repeater; their remaining part is timed on a
Steiner estimate and routed round the same obstacles as before.

2. A guard of 75 ps on changed nets (run guard-changed)
======================================================

The guard was given a second target, 75 ps, for the nets that carry a cell
of the round (the 85 ps target stays for the others), and round 2 was run
in full (script of ad275a9 with that change, not committed):

.. code-block:: text

   eco guard: repeater ... for 3 pins of net15556, worst 82.9 ps
   eco guard pass 0: 9 nets to route again with a pin over 85.0 ps, or over 75.0 ps on a changed cell's net, 9 repeaters
   eco guard pass 1: 1 nets to route again with a pin over 85.0 ps, or over 75.0 ps on a changed cell's net, 1 repeaters
   eco round 2: 44 new, 1 resized, 0 moved, 0 removed cells; 45 changed, 0.06% of 75133 base cells (limit 4%)
   eco: 267 nets to route again (83 on changed pins, 75 beside changed cells, 109 with stubs in a pin), 223 wires removed

The route ended with 0 violations (1,021, 37, 9, 0; 17 min 19 s). The
partial sign-off run (``signoff run signoff/ipu_eco.toml --only
parasitics,electrical,slack -j 8 --out build/signoff/ipu_eco_guard2``):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 204 s
           fail slew/func/SS: 1 pins over; worst _53512_/Y 0.101 ns (at most 0.1)
   FAIL  slack        35 of 36 items passed, 206 s
           fail setup/func/SS: -0.002419 ns (at least 0), xb_grant[1] to u_vc_buffer.u_bank_v1_odd.u_macro/addr_in[2]; 3 of 25382 endpoints miss, by 0.004765 ns in all

The four repeaters more removed the misses on net15556 but moved others:
an output pin now stands at 101.0 ps, and setup on an input path to a
bank's address, on which no new cell lies, fell from +3.27 to -2.42 ps
through the nets routed again around it. A guard ahead of the route
changes what the route does, so it cannot settle the last few
picoseconds. The change was not kept.

3. Threshold swaps on the routed layout (run eco-swap)
=====================================================

The cells of the platform come in threshold flavours that share their
size, pins and metal shapes and differ only in the threshold implant
layers (the cell LEF files of the L and SL flavours compared macro by
macro: only the ``LVTN``/``LVTP`` and ``SLVTN``/``SLVTP`` layer names
differ). A driver given the SL flavour keeps every wire, so the extraction
of the layout stays valid and the timing read after the swap is that of
the final layout. The implant layers abut and do not overlap, which is
what the rule deck asks of them (``VT.AUX.2``).

``eco/ipu_eco_swap.tcl`` reads the routed layout of round 2 and its
extraction, lists every data pin and output port over 98 ps at SS with
the scan enable free, gives each driver of those pins its SL flavour
unless the flow bars that cell, and takes a swap back if the functional
mode's worst setup slack at SS or worst hold slack (10 ps of uncertainty)
would fall under its zero. Run on a copy of run eco-guard's final layout
and its extraction in a session of its own (``flow/extract.tcl``), with
the committed script (a first run, before output ports were added to the
list, made the same 5 swaps and a database of the same MD5):

.. code-block:: text

   eco swap start: setup at SS 4.38 ps, hold 3.00 ps (ECO margins)
   eco swap start: 11 data pins over 98 ps, worst data pin 101.7 ps
   eco swap: _53512_ AO21x1_ASAP7_75t_L to AO21x1_ASAP7_75t_SL, setup 4.38 ps, hold 3.00 ps
   eco swap: place15293 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, setup 4.38 ps, hold 3.00 ps
   eco swap: place15556 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, setup 4.38 ps, hold 3.00 ps
   eco swap: place15607 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, setup 4.38 ps, hold 3.00 ps
   eco swap: place15648 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, setup 4.38 ps, hold 3.00 ps
   eco swap end: 5 cells swapped; setup at SS 4.38 ps, hold 3.00 ps (ECO margins)
   eco swap end: 0 data pins over 98 ps, worst data pin 98.0 ps

The 11 pins before the swap are the 6 that run eco-guard's sign-off run
found over 100 ps and 5 more between 98 and 100 ps. The partial sign-off
run on the swapped layout (``--only parasitics,electrical,slack -j 8
--out build/signoff/ipu_eco_swap``):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 204 s
           fail pending/*: nothing fails under the pending row ipu_eco:electrical: remove the row
   PASS  parasitics   3 of 3 items passed, 208 s
   PASS  slack        36 of 36 items passed, 209 s
   figures: period_ns=1 setup_slack_ns=0.003272 hold_slack_ns=0.002998

Every slew and capacitance item passed at SS, TT and FF in both modes
(worst data pin 97.95 ps at SS, ``_74801_/A``; 90.9 ps at TT, 92.3 ps at
FF); setup (+3.27 ps) and hold (+3.00 ps) are those of run eco-guard.
The ECO's Liberty views of all three corners and its LEF abstract, built
again from the swapped layout with ``make eco-views``, are byte for byte
the committed ones (``cmp``): no swapped cell lies on a path that the
interface models time.

The stage is kept: ``make eco`` now extracts round 2's routed layout in a
session of its own and runs ``eco/ipu_eco_swap.tcl`` on it to write
``final.odb`` and ``final.def``. The pending row ``ipu_eco:electrical`` is
removed, as the sign-off run asks.

The call of run signoff-fourth (at ad275a9, without this stage) built a
round 2 layout of the MD5 of run eco-guard's, so this run's layout is the
one that the flow with the stage builds. After that call, the ECO's whole
sign-off run and its own checks were run on it at commit 8823333:
``SIGNOFF PASS ipu_eco: 30 passed; not applicable: antenna, levels,
faults, record``, and every own check passed (1,943 changed cells, 2.59%
of the base's; SLVT share 2.44%; hold buffers 6.26% of the cell area;
clock slew 78.9 ps; scan shift; four-state reset; macros in place),
runs/signoff-fourth.rst section 6.

=====================================  ==============  ==============  ==============
figure (partial sign-off run)          eco-guard       guard-changed   eco-swap
=====================================  ==============  ==============  ==============
data pins over 100 ps at SS            6, 101.7 ps     1, 101.0 ps     0, 97.95 ps
setup, func, SS                        +3.27 ps        -2.42 ps        +3.27 ps
hold, FF, 10 ps uncertainty            +3.00 ps        +2.99 ps        +3.00 ps
cells changed by round 2 and after     41              45              46
=====================================  ==============  ==============  ==============
