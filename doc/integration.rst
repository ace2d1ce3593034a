Integration notes
=================

ERGENE-FRF is delivered as one hard block with its supply pins on TopMetal1 and
its signals on Metal2 to Metal5, so the chip may route TopMetal2 over it.

Supplies
--------

VDD and VSS are the TopMetal1 straps (2.2 um wide, 50.4 um pitch, north-south).
The chip is expected to run horizontal TopMetal2 straps at a 75.6 um pitch over
the block and to connect them to every crossing strap of the same net. The
block's IR drop budget of 3% per rail is judged with feed points at those
crossings only, so a coarser chip grid needs a new check. The drop of the chip's
own grid adds to the block's, so the chip's budget must leave room for it.

Clocks and resets
-----------------

clk (104.8576 MHz) and hclk (50 MHz) are asynchronous. rst_n may be asserted at
any time and is released inside the block through a synchronizer. ahb_hresetn
must be released synchronously to hclk, as AHB-Lite requires, because it reaches
the AHB flops directly. test_mode and scan_en must be held low in functional
operation.

Ports
-----

Port timing assumes the budgets of the specification, counted from the mean clock
arrival at the block's registers: ``bin_`` 3.8 ns, ``res_`` 5.2 ns, AHB 9 ns in and
10 ns out. bin_ovl is not read by this revision. The interface is described in
interface.rst.
