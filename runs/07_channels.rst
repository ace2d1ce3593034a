Run 07: 140 um channels
=======================

Run 06 overflowed by 3,219 edges, mostly horizontal Metal3 and Metal5 where the
column gaps meet the channel between the top and middle rows. The channels went from
100 to 140 um. The fine clock gates also took scan_en as their test enable (design
review row R15), which changed no cell count. Flow of commit 205453b with
FRF_MACRO_CHANNEL = 140, ``make place NUM_CORES=8`` and ``make place-report``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - Logic cells
     - 91,751
     - 91,751
   * - WNS (ns)
     - -1.41
     - -1.52
   * - TNS (ns)
     - -22.0
     - -22.2
   * - Overflow
     - 3,219
     - 4,462

The wider channels did not help. The overflow is still at the crossings of the gaps
with the upper channel (x = 1,500 to 1,750 um and 2,250 to 2,750 um), and the nets
named most often there are the slices' read registers and, next, their transport
registers. The worst path shows why the transport registers travel::

    4    0.169    1.065    1.006    1.006 ^ u_banks.g_bank[1].u_bank.transport[24]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    2    0.137    0.894    1.311    2.317 v _184356_/Y (sg13g2_inv_1)
    ...
                                    11.457 v u_banks.g_bank[3].u_bank.u_sram.u_macro/A_DIN[63]
    -1.523   slack (VIOLATED)

A transport register of bank 1 feeds the A_DIN adder of bank 3, in another row.
Every slice loaded its transport register on every cycle from the broadcast product
bus, so slices whose two load phases and lanes coincided in part held identical
registers, and flat synthesis merged them. One flop then served slices across the
array, which defeats the transport stage and adds long wires to the crowded
channels. The next worst paths (-0.73 ns) end at the intake's g1 zero flags, which
were still taken from the return bus in its arrival cycle, behind a 64-bit zero
test.

Two RTL changes follow in run 08. Each slice's transport register now loads only
at the edges that bring its own products and holds otherwise, so no two slices
have the same register, and the intake takes the raw C0 and P0 words, the tag and
the flags from its return registers, one cycle later. The flags then reach the
result store a cycle after the window's advance, long before the header is sent.
Both benches, the lanes and banks unit bench and the latency script passed
(15 cycles, bound 17).

.. image:: images/place_07.png
   :width: 600
