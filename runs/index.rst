.. ==========================================================================
.. index.rst : table of flow runs
.. ==========================================================================

==========
Flow runs
==========

Every run that decided something is listed below, newest last. Timing is at
SS with estimated placement parasitics and ideal clocks. Overflow and DRC
are blank where the run stopped before global routing. Each run has a
record of its own in this folder.

========================================  ============  ========  ==========  ====  ========  ===  ===========  ======  =================
run                                       stage         WNS (ps)  TNS (ps)    hold  overflow  DRC  area (um2)   cells   record
========================================  ============  ========  ==========  ====  ========  ===  ===========  ======  =================
first synthesis, N = 2, 3, 4              synthesis     -         -           -     -         -    7,409 (N=2)  55,634  size
place, scan enable free, ABC 1000 ps      placement     -631.8    -3,149,637  -     -         -    22,200       54,830  place-scan-enable
place, scan enable held, ABC 1000 ps      placement     -15.6     -65.0       -     -         -    21,957       54,830  place-scan-enable
place, scan enable held, ABC 700 ps       placement     +0.45     0           -     -         -    22,112       56,951  place-abc-target
place, multicycle on enable, ABC 1000 ps  global route  -14.4     -49.6       -     0 (0.25)  -    22,180       54,830  place-abc-target
trial netlist, N = 2, make place          placement     +0.92     0           -     -         -    22,258       55,634  place-trial
========================================  ============  ========  ==========  ====  ========  ===  ===========  ======  =================

Area is the cell and macro area of the placed design. Hold is not judged
before the clock tree is built.
