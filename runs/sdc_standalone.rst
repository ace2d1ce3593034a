Stand-alone hand-off SDC
========================

The chip times the block from the hand-off views in a plain OpenSTA session:
frf.v, the corner's Liberty of the cells and the SRAM, the corner's SPEF and one
of the files sdc/frf_MODE_CORNER.sdc. In those files each port budget counts from
the register clock pin that at_mean_arrival chose in the hand-off session, where
sign-off picks its own pin in each of its sessions. scripts/handoff_sdc.sh runs
the chip's session for one mode and corner and takes, from a sign-off run's
facts, every endpoint whose worst path starts at an input port or ends at an
output port. It passes when the slack of each of them agrees with sign-off's
within 1 ps and at least one endpoint is compared. A missing file, an unparsed
line of the facts, a warning while the SDC is read, a SPEF node or an endpoint
that the netlist lacks, and an OpenSTA error all fail it.

It ran on run 19's database after its repair round (the database of the run
20 record, whose whole sign-off run read setup -0.919 ns at slow and hold
-0.019 ns at fast): the hand-off views written from that database before the
changes below, and the timing facts of that sign-off run. Each mode and corner
took about 35 s with OpenSTA 3.1.0 at four threads::

    scripts/handoff_sdc.sh HANDOFF SIGNOFF_OUT func slow

The views as written
--------------------

No mode or corner passed. The worst port slacks of mode func were close, but
single endpoints were off by up to 278 ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Endpoints
     - Over 1 ps
     - Not in the netlist
     - Worst difference (ps)
   * - func
     - slow
     - 872
     - 622
     - 0
     - +278.4 (scan_out[6], output setup)
   * - func
     - typ
     - 908
     - 507
     - 0
     - +238.3 (u_sum_q.total[9]/SCD from scan_in, setup)
   * - func
     - fast
     - 922
     - 741
     - 0
     - +226.8 (the same endpoint)
   * - shift, capture
     - slow
     - 1,448
     - 1,195
     - 4
     - +278.5, +278.4
   * - shift, capture
     - typ
     - 1,484
     - 926
     - 4
     - +238.3
   * - shift, capture
     - fast
     - 1,498
     - 1,314
     - 4
     - +226.8

.. list-table:: Worst port slacks in mode func
   :header-rows: 1

   * - Corner
     - Setup side, views (ns)
     - Setup side, sign-off (ns)
     - Hold side, views (ns)
     - Hold side, sign-off (ns)
   * - slow
     - 1.180083
     - 1.217034
     - 0.368128
     - 0.368829
   * - typ
     - 2.479579
     - 2.479579
     - 0.211099
     - 0.211099
   * - fast
     - 3.054863
     - 3.047160
     - 0.127344
     - 0.127653

The SDC itself was read alike. It read without a warning, OpenSTA's defaults
(on-chip variation, recovery and removal checks) are what sign-off's session
sets, and at the typical corner, once the netlist held the diodes (below), every
endpoint agreed within 0.001 ps. Two faults of the other views made the
difference, and a third followed from one of them.

Netlist without antenna diodes
------------------------------

frf.v was the final stage's 6_final.v, which leaves out physical-only cells and
with them the 1,665 antenna diodes. The SPEF is extracted from the database and
names the diodes' pins, and the RC trees of 108 nets pass through them. OpenSTA
gave 8,944 warnings on read_spef (``instance ANTENNA_5:A not found`` and the
like), dropped the segments that it could not place, and reported 108 drivers as
partially unannotated, among them bin_data[221] and bin_data[223]. Those nets
also lost the diodes' pin capacitance (1.08 fF each at typical). This alone
accounts for the typical corner, where both sides scale the rules alike: scan
paths by up to 238 ps, bin_data hold by up to -33 ps, every ahb_hresetn recovery
and removal check by +1.3 and -1.2 ps, and every bin_valid setup by 1.4 to
2.5 ps. In shift and capture, four diode pins in rst_n's fan-out are endpoints of
its max-delay bound, and the netlist has no such pins.

SPEF scaling
------------

flow/handoff.tcl scaled the resistance as well as the coupling and ground
capacitance of the nominal rules, by 1.12 at slow and 0.88 at fast. Sign-off
scales the capacitance alone (its corners check notes "max and min RC are its
capacitance times 1.12 and 0.88"), and its wire capacitance, 1,549.15 pF at slow
against 1,383.17 pF at typical, is the same ratio. Compared on all 13,696 clock
sinks, the views' slow corner put every sink 4.1 to 61.7 ps later than sign-off
(median 18.3 ps), and the fast corner 4.1 to 53.4 ps earlier (median 19.9 ps).

Reference pins
--------------

The hand-off session picks its pins with its own SPEF, so it found another mean
and another pin at slow and fast. At typical both sides picked the same pins.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Sign-off's pin, mean arrival
     - Hand-off's pin, mean arrival in the views
   * - slow
     - clk
     - g_store[1].g_entry[0].c_entry[13], 2.1091 ns
     - g_store[0].g_entry[2].x1_entry[42], 2.1307 ns
   * - slow
     - hclk
     - u_cfg_cdc.u_want_sync.stage1, 0.5475 ns
     - u_status_cdc.st_in_frame, 0.5530 ns
   * - fast
     - clk
     - g_store[2].g_entry[4].x2_upper[3], 0.9439 ns
     - g_store[2].g_entry[2].x2_upper[23], 0.9218 ns
   * - fast
     - hclk
     - u_status_cdc.u_ready_sync.stage1, 0.2428 ns
     - u_status_cdc.st_in_frame, 0.2365 ns

With the resistance put back to nominal, the hand-off's slow clk pin arrives
10.0 ps (early) to 11.1 ps (late) after sign-off's, and a session with the diodes
in the netlist, nominal resistance and the hand-off's pins still missed on 590 of
872 endpoints at slow (worst -11.08 ps) and 640 of 922 at fast (worst +9.18 ps).
In that session the pin nearest the mean is sign-off's pin, for both clocks at
both corners, and that is the pin at_mean_arrival takes.
The shift and capture files take the pins of mode func, and sign-off chose the
same pins in all three modes, so flow/handoff_sdc.tcl stays as it is.

Fix
---

The hand-off stage now writes frf.v itself (flow/abstract.tcl) with the antenna
diodes and without fill and decap cells, and flow/handoff.tcl scales the
capacitance alone. Neither change has run on a database, since this record's
material holds none. Both were emulated on the same views with probes outside the
repository: a netlist with the 1,665 diodes added from the SPEF's connection
lists, slow and fast SPEF with every resistance divided by 1.12 and 0.88, and the
SDC with the pins that session puts nearest the mean. The netlist writer was
tried on a three-cell database, where the diode stayed and the fill and decap
cells went.

On the emulated views every clock sink lay within 0.007 ps of sign-off's
arrival, read_spef gave no warning, and every mode and corner passed:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Endpoints
     - Over 1 ps
     - Worst difference (ps)
   * - func
     - slow, typ, fast
     - 872, 908, 922
     - 0
     - +0.007, 0.000, +0.006
   * - shift
     - slow, typ, fast
     - 1,448, 1,484, 1,498
     - 0
     - -0.010, 0.000, +0.008
   * - capture
     - slow, typ, fast
     - 1,448, 1,484, 1,498
     - 0
     - -0.010, 0.000, +0.008

The worst port slacks then agree with sign-off's within 0.002 ps.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - Bad input (mode func, slow, on the emulated views)
     - Result
   * - res_* output budget 5.21 ns instead of 5.2 ns
     - FAIL, 66 of 872 endpoints over 1 ps, res_data[27] at -10.002 ps
   * - clk reference pin renamed to c_entry[99]
     - FAIL, the SDC does not read (pin not found)
   * - facts with the port lines and no slack line
     - FAIL, no port endpoint
   * - facts with a slack of ``abc``
     - FAIL, unparsed slack line
   * - the views as written
     - FAIL, as above, with 8,944 SPEF warnings and 4 endpoints not in the
       netlist in shift and capture

Open
----

* The final database's views must be built with the changed stage and checked
  with the script in every mode at slow and fast. The Makefile's sign-off
  target runs it since 3fe95e3; run 25 is the first to build such views
  (runs/25_repair_sizing.rst).
* scripts/clock_tree.tcl reads the hand-off slow SPEF on the final database. On
  run 19's views it gives the figures of run 19's record exactly (1.980 to
  2.661 ns, skew 0.681 ns). On the emulated views the same late arrivals read 1.957 to 2.602 ns,
  skew 0.645 ns, still over 0.6 ns. This estimate has not been run through the
  script itself.
* flow/extract.tcl, which the repair stage and the ECO route read, still scales
  the resistance by 1.12 and 0.88, so the repair stage judges the slow corner on
  12% more wire resistance than sign-off. flow/set_rc.tcl takes the same factors
  for its estimates. Both were left as they were here; since e95fe49 both
  leave the resistance nominal (runs/25_repair_sizing.rst).
