.. ==========================================================================
.. place-scan-enable.rst : placement with the scan enable timed at 1 GHz
.. ==========================================================================

==============================================
Placement with the scan enable timed at 1 GHz
==============================================

The first placement of the full netlist (54,830 cells, three candidates,
ABC target 1000 ps) read the flow SDC, which leaves ``scan_en`` free so that
shift paths get hold repair later. Timing-driven placement and repair then
treated the enable as a 1 GHz input with a 400 ps budget into 11,299 SE pins.

The report after detailed placement:

.. code-block:: text

   u_vc_buffer.u_route_queue.gen_vc[3].gen_entry[117].route_q[5]$_DFF_P_/SE
     (SDFHx1_ASAP7_75t_L)  921.65 1553.45 -631.80 (VIOLATED)
   worst slack max -631.80
   tns max -3149637.25

``repair_design`` had built a chain of about 65 buffers on the enable, and
``repair_timing`` spent its effort there without effect. The functional mode
holds ``scan_en`` at 0 and the shift mode times it against 10 ns, so no
sign-off mode has this path.

The fix keeps the flow SDC as it is and sets the mode in the placement
script: the timing-driven steps (global placement, timing repair, reports)
run with ``scan_en`` held at 0 by case analysis, and the electrical steps
(``repair_design``) run with it free, so that its buffer tree is still built
for slew and capacitance. No exception was added.

The table compares the two runs on the same netlist.

========================  ==============  ==============
figure                    enable free     enable held 0
========================  ==============  ==============
WNS at SS (ps)            -631.8          -15.6
TNS at SS (ps)            -3,149,637      -65.0
failing endpoints         9,755           a few
========================  ==============  ==============

Both runs used estimated parasitics after placement and ideal clocks. The
second was made with the case analysis in a copy of the SDC; the placement
script now does the same by itself.
