Run 01: trial netlist through placement
=======================================

The first run of the flow on the whole RTL (three lanes, the first solver, about
105,000 logic cells) took the design through scan insertion and detailed
placement at the mission clock, with both corners, scan flops, clock gates, 5%
OCV and 0.29 ns of uncertainty in. Core 3,395 x 2,608 um, sized for 46% from the
synthesized area (46.09% at the floorplan, 48.42% after placement), 143,017
standard cells, eight scan chains (seven of about 1,670 flops on clk, 96 on hclk).

From the placed report at the slow corner, mode func::

    tns max -361.89
    wns max -2.24
    Startpoint: u_solver.u_det.count[1]$_DFFE_PN0P_
    Endpoint: u_solver.u_det.product[43]$_DFF_P_

The worst paths all lie in the solver: the determinant's 32 x 17 product, the
operand selects in front of the floating-point multipliers and the alignment of the
sum units, each with 9 to 10 ns of logic. The AHB side meets with 6.8 ns to spare.
The fix is in the RTL: those stages are split (run 03).

The global-route estimate showed 17,573 overflowed edges, mostly on Metal2 and
Metal4. Nearly all of it (89%) is vertical demand between the macro rows, which
has to pass over the macros where only Metal5 is free, or through the two 80 um
gaps between macro columns. Trials with 140 um channels between rows left the
overflow unchanged (17,940), while 140 um gaps between columns cut it to 5,648
at similar timing, so the gaps were widened to 140 um (run 02).

.. image:: images/place_01.png
   :width: 600

Not checked in this run: hold, the test modes, IR drop and anything after
placement. signoff's early run passed sdc, constrained, exceptions and lock, and
scripts/check_floorplan.tcl passed 56 of 56 items on the placed database.
