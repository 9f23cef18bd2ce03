.. ==========================================================================
.. size.rst : cell count against the size parameter
.. ==========================================================================

==========================
First synthesis and size
==========================

The first synthesis of the full RTL was run at every legal value of
``NONMIN_CANDIDATES`` with ``flow/synth.tcl`` (Yosys 0.69, ASAP7 LVT at SS,
macros as black boxes). Cells include clock gates and the ten macros. Area
is standard cells only.

The first column set was taken at an ABC delay target of 1000 ps, the
second at 700 ps, which the flow keeps (run record "Placement and the ABC delay target").

=====  ====================  ====================  ===========  ===========
N      cells, 1000 ps        cells, 700 ps         logic cells  area (um2)
=====  ====================  ====================  ===========  ===========
2      52,855                55,634                52,275       7,408.6
3      54,830                56,951                53,577       7,547.8
4      56,600                60,042                56,453       7,860.2
=====  ====================  ====================  ===========  ===========

Two candidates come nearest 50,000 cells, so the tile is built with
``NONMIN_CANDIDATES`` = 2. The count is 11% above 50,000 at that value. The
excess is mostly in the VC buffer (about 26,000 cells), whose 256-bit
write-data, pair and output muxes are built from AND-OR cells because ASAP7
has no 2-to-1 mux, and in the 608 clock gates of the route queue rows, flag
rows, view slots and delay stages. Each extra candidate costs 1,300 to 3,100
cells, less than the 2,800 of the plan's estimate.
