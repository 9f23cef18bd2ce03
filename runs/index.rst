.. ==========================================================================
.. index.rst : table of flow runs
.. ==========================================================================

==========
Flow runs
==========

Every run that decided something is listed below, newest last. Timing is at
SS. It uses estimated placement parasitics and ideal clocks up to
placement, propagated clocks from the clock tree on, and global-route
parasitics at global route and extracted parasitics after detailed
routing. Hold is the functional mode's worst slack, at
SS and FF together. Overflow and DRC are blank where the run stopped before
global or detailed routing. Cells are those of the synthesized netlist.
Each run has a record of its own in this folder.

========================================  ============  ========  ==========  =========  ========  ===  ===========  ======  =================
run                                       stage         WNS (ps)  TNS (ps)    hold (ps)  overflow  DRC  area (um2)   cells   record
========================================  ============  ========  ==========  =========  ========  ===  ===========  ======  =================
first synthesis, N = 2, 3, 4              synthesis     -         -           -          -         -    7,409 (N=2)  55,634  size
place, scan enable free, ABC 1000 ps      placement     -631.8    -3,149,637  -          -         -    22,200       54,830  place-scan-enable
place, scan enable held, ABC 1000 ps      placement     -15.6     -65.0       -          -         -    21,957       54,830  place-scan-enable
place, scan enable held, ABC 700 ps       placement     +0.45     0           -          -         -    22,112       56,951  place-abc-target
place, multicycle on enable, ABC 1000 ps  global route  -14.4     -49.6       -          0 (0.25)  -    22,180       54,830  place-abc-target
trial netlist, N = 2, make place          placement     +0.92     0           -          -         -    22,258       55,634  place-trial
outline at freeze, 696 rows               placement     -31.56    -79.2       -          -         -    22,333       55,634  place-freeze
first clock tree, trial placement         clock tree    +1.92     -           -          -         -    23,691       55,634  cts-trial
clock tree, hold per mode (b739db7)       clock tree    -18.20    -432.3      -5.17      -         -    23,407       55,634  cts-balance
same, global route                        global route  -36.97    -303.8      -4.27      0         -    23,549       55,634  cts-balance
ungated branch balanced (8708cc4)         clock tree    -3.92     -57.8       -6.33      -         -    23,593       55,634  cts-balance
same, global route                        global route  -22.26    -220.7      -16.87     0         -    23,756       55,634  cts-balance
same, detailed route, stopped at fill     detailed      -         -           -          -         1    -            55,634  route-first
same, detailed route again (647da5a)      detailed      -12.03    -24.45      -24.15     -         1    23,756       55,634  route-repair
same, filled, sign-off probe (stopped)    detailed      -         -           -          -         1    23,756       55,634  signoff-probe
scan_out drive chain removed (83bef66)    placement     -31.56    -79.22      -          -         -    22,332       55,634  signoff-probe
tables 2.16 um apart                      placement     -1.22     -2.13       -          -         -    22,348       55,634  place-table-gap
tree stopped short of gated mean          clock tree    -2.70     -12.91      -4.09      -         -    23,834       55,634  route-table-gap
same, global route, one round             global route  -75.82    -1,874.0    -38.63     0         -    23,959       55,634  route-table-gap
same, global route, two rounds            global route  -76.70    -1,264.1    -1.97      0         -    23,999       55,634  route-table-gap
same, detailed route, extracted           detailed      -60.79    -955.4      -13.56     -         0    23,999       55,634  route-table-gap
same, post-route repair, final layout     final         -76.32    -1,138.4    -7.67      -         0    24,059       55,634  route-table-gap
same, sign-off run (e218ce0)              sign-off      -76.32    -1,142      -7.67      -         0    24,059       55,634  signoff-final
VC copies, grid as before                 placement     -13.99    -15.90      -          -         -    22,173       55,752  route-vc-copies
same, clock tree                          clock tree    +4.90     0           -4.20      -         -    23,683       55,752  route-vc-copies
same, global route                        global route  -36.01    -156.53     -3.90      0         -    23,943       55,752  route-vc-copies
VC copies and grid fixes (a9bf367)        placement     -13.68    -42.26      -          -         -    22,169       55,752  route-vc-copies
same, clock tree                          clock tree    +3.90     0           -5.52      -         -    23,483       55,752  route-vc-copies
same, global route                        global route  -35.94    -265.39     -4.49      0         -    23,738       55,752  route-vc-copies
macros fed a level higher                 clock tree    -27.19    -620.83     -5.52      -         -    23,178       55,752  route-vc-copies
same, global route                        global route  -22.53    -191.59     -2.82      0         -    23,430       55,752  route-vc-copies
same, detailed route, extracted           detailed      -23.51    -85.72      -8.11      -         0    23,430       55,752  route-vc-copies
same, post-route repair, final layout     final         -15.04    -45.17      -0.65      -         0    23,513       55,752  route-vc-copies
same, sign-off run (c196972)              sign-off      -15.04    -46.3       -0.65      -         0    23,513       55,752  signoff-vc-copies
ECO trial, slew margin 15% (0221fe0)      global route  -48.43    -           -4.89      -         -    23,727       55,752  eco-trial
ECO trial, slew to limit (7ad3193)        global route  -17.03    -           -4.58      -         -    23,590       55,752  eco-trial
ECO trial, hold margin 5 ps (08cd8fb)     global route  -17.03    -           -0.44      -         -    23,745       55,752  eco-trial
pads, balanced tree, M2-M4 reserve        placement     -15.59    -45.47      -          -         -    22,169       55,752  route-time
same, clock tree (0980e65)                clock tree    -18.98    -222.91     -2.75      -         -    23,333       55,752  route-time
same, global route                        global route  -45.67    -321.51     -11.89     0         -    23,674       55,752  route-time
same, detailed route, extracted           detailed      -39.11    -187.0      -10.16     -         0    23,674       55,752  route-time
repair rule kept, reports per pass        final         -         -           -          -         -    -            55,752  route-time
threshold swaps, rule off (f91fa54)       final         -0.04     -0.04       +1.38      -         0    23,717       55,752  route-time
same, sign-off run                        sign-off      -0.04     -0.04       +1.38      -         0    23,717       55,752  route-time
swap after the route (b09dfbf), sign-off  sign-off      >= 0      -           +1.38      -         0    23,717       55,752  route-time
swaps with 8 ps margin (a20d267)          final         +0.84     0           +1.38      -         0    23,717       55,752  route-time
same, sign-off run                        sign-off      +0.84     0           +1.375     -         0    23,717       55,752  route-time
global-route trial, repair after slew     global route  -35.84    -98.13      +4.00      0         -    23,721       55,752  route-time
same, threshold swaps after it            global route  +2.64     0           +7.76      0         -    23,805       55,752  route-time
ECO stage on a20d267, router stopped      ECO           +5.83     -           +5.00      -         -    -            55,752  eco-trial
no extraction in the stage (39e789e)      final         +0.84     0           +1.38      -         0    23,717       55,752  route-time
same, sign-off run (SIGNOFF PASS)         sign-off      +0.84     0           +1.375     -         0    23,717       55,752  route-time
ECO stage on 39e789e, routed              ECO           +2.69     -           -5.13      -         0    -            55,752  eco-trial
clock stage after the route               final         +0.77     0           +2.12      -         0    23,722       55,742  clock-repair
same, sign-off run (SIGNOFF PASS)         sign-off      +0.77     0           +2.12      -         0    23,722       55,742  clock-repair
ECO in two rounds, on clock-repair        ECO           +3.87     -           +2.97      -         0    -            55,742  eco-trial
same, slew pass on a full update          ECO           +5.98     -           +3.03      -         0    -            55,742  eco-trial
same, third round by hand (partial run)   ECO           +5.90     -           +3.03      -         0    -            55,742  eco-trial
one make signoff from empty (2ede906)     final         +0.11     0           +2.67      -         0    23,702       55,742  signoff-empty
same, base sign-off run (rebuilt fails)   sign-off      +0.17     0           +2.67      -         0    23,702       55,742  signoff-empty
same, ECO in two rounds                   ECO           +4.97     -           +2.54      -         0    -            55,742  signoff-empty
same, ECO sign-off run (slew open)        sign-off      +4.97     -           +2.54      -         0    -            55,742  signoff-empty
same, base sign-off, views committed      sign-off      +0.17     0           +2.67      -         0    23,702       55,742  signoff-empty
second call from empty (99c9565)          clock tree    -18.98    -222.9      -2.75      -         -    23,333       55,742  flow-repeat
tree stage, mirroring moved (c536783)     clock tree    -22.70    -291.4      -3.50      -         -    23,333       55,742  flow-repeat
base of c536783 (repeat-base)             final         -3.48     -4.23       +2.54      -         0    23,722       55,742  flow-repeat
same, sign-off run (slack, rebuilt fail)  sign-off      -3.48     -4.23       +2.54      -         0    23,722       55,742  flow-repeat
same, repair margin 16 ps (91442c4)       final         +3.45     0           +2.54      -         0    23,722       55,742  flow-repeat
same, sign-off run (rebuilt fails)        sign-off      +3.45     0           +2.54      -         0    23,722       55,742  flow-repeat
one make signoff from empty (3492c68)     final         +3.45     0           +2.54      -         0    23,722       55,742  signoff-third
same, base sign-off run (SIGNOFF PASS)    sign-off      +3.45     0           +2.54      -         0    23,722       55,742  signoff-third
same, ECO in two rounds                   ECO           +2.88     -           +3.00      -         0    -            55,742  signoff-third
same, ECO sign-off run (slew open)        sign-off      +2.88     -           +3.00      -         0    -            55,742  signoff-third
same, round 2 with slew guard (partial)   sign-off      +3.27     -           +3.00      -         0    -            55,742  signoff-third
same, guard 75 ps on changed nets (part)  sign-off      -2.42     -           +2.99      -         -    -            55,742  eco-swap
eco-guard layout, threshold swaps (part)  sign-off      +3.27     -           +3.00      -         -    -            55,742  eco-swap
one make signoff from empty (ad275a9)     final         +3.45     0           +2.54      -         0    23,722       55,742  signoff-fourth
same, base sign-off run (SIGNOFF PASS)    sign-off      +3.45     0           +2.54      -         0    23,722       55,742  signoff-fourth
same, ECO in two rounds                   ECO           +3.27     -           +3.00      -         0    -            55,742  signoff-fourth
same, ECO sign-off run (slew open)        sign-off      +3.27     -           +3.00      -         0    -            55,742  signoff-fourth
same, ECO with swaps (8823333, PASS)     sign-off      +3.27     -           +3.00      -         0    -            55,742  signoff-fourth
grt db, scan_en hold -64.8 ps (shift)     global route  -         -           -          -         -    -            55,742  signoff-fifth
scan_en timed, 5fabc93 then 27b9372       final         +3.45     0           +2.56      -         0    23,722       55,742  signoff-fifth
same, base sign-off run (rebuilt fails)   sign-off      +3.45     0           +2.56      -         0    23,722       55,742  signoff-fifth
========================================  ============  ========  ==========  =========  ========  ===  ===========  ======  =================

Area is the cell and macro area of the placed design. Hold is not judged
before the clock tree is built. The ECO trials are timed with the ECO
revision's 10 ps of hold uncertainty, on global-route parasitics in a
session of their own. The ECO stage's row on a20d267 is its own estimate after its
repair, on the base's extracted parasitics and placement estimates for
its new nets; the row on 39e789e is its sign-off run at FF with 10 ps of
hold uncertainty.
