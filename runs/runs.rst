Runs
====

One row per flow run that decided something. WNS and TNS are the slow corner in
mode func at the stage reached: after detailed placement with ideal clocks up to run
08, on global-route parasitics for run 09, and extracted for runs 10 to 14 (run 13: the routed database before
its repair round; run 14: the sign-off run); run 15 on global-route parasitics with
the func SDC (probe grt_paths.tcl); run 16 at the route session's first
extraction (flow SDC, both corners); runs 17 and 18 on global-route parasitics
with the func SDC; runs 19 and 20 as their rows say. Overflow is the
global-route estimate or result, hold the worst over every mode and corner (run 13:
mode func at the fast corner, as the route stage reads it).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Core (um)
     - Cells
   * - `01 <01_trial_place.rst>`_
     - working tree after f39dc03 (three lanes)
     - placement
     - -2.24
     - -361.9
     - not run
     - 17,573
     - not run
     - 3,395 x 2,608
     - 104,878 logic
   * - `02 <02_two_lanes.rst>`_
     - dc81f3b
     - placement
     - -2.04
     - -1969.3
     - not run
     - 9,988
     - not run
     - 3,400 x 2,616
     - 105,852 logic
   * - `03 <03_solver_stages.rst>`_
     - 11fc615
     - placement
     - -1.81
     - -1799.9
     - not run
     - 7,368
     - not run
     - 3,415 x 2,627
     - 106,695 logic
   * - `04 <04_return_register.rst>`_
     - working tree after c186749
     - placement
     - -1.01
     - -14.4
     - not run
     - 6,615
     - not run
     - 3,425 x 2,635
     - 107,476 logic
   * - `05 <05_clock_gates.rst>`_
     - working tree after c186749
     - placement
     - -0.26
     - -10.4
     - not run
     - 7,980
     - not run
     - 3,396 x 2,612
     - 97,490 logic
   * - `06 <06_booth_gaps.rst>`_
     - working tree after c186749
     - placement
     - -1.41
     - -22.0
     - not run
     - 3,219
     - not run
     - 3,371 x 2,593
     - 91,751 logic
   * - `07 <07_channels.rst>`_
     - 205453b, channels 140 um
     - placement
     - -1.52
     - -22.2
     - not run
     - 4,462
     - not run
     - 3,371 x 2,593
     - 91,751 logic
   * - `08 <08_transport.rst>`_
     - 89e4a87
     - placement
     - -0.17
     - -0.43
     - not run
     - 3,551
     - not run
     - 3,381 x 2,601
     - 92,276 logic
   * - `09 <09_clock_tree.rst>`_
     - 0d798fa
     - global route
     - -0.59
     - -14.9
     - 0.051
     - 0
     - not run
     - 3,381 x 2,601
     - 92,276 logic
   * - `10 <10_route.rst>`_
     - b7f650d
     - GDS, sign-off run
     - -1.68
     - -33.7
     - -0.07
     - 0
     - 0 (router), deck pending
     - 3,381 x 2,601
     - 92,276 logic
   * - `11 <11_eco.rst>`_
     - b1d24ec
     - repair stage, GDS, sign-off run
     - -2.16 (120 trunk nets open)
     - -35.4
     - -0.28
     - congestion allowed
     - 0 (router)
     - 3,381 x 2,601
     - 92,276 logic
   * - `12 <12_clock_balance.rst>`_
     - 611a0bd
     - clock balance in the CTS stage, GDS, sign-off run
     - -1.82
     - -58.8
     - -0.07
     - 0
     - 0 (router and deck)
     - 3,381 x 2,601
     - 92,276 logic
   * - `13 <13_route_repair.rst>`_
     - cc1cf1d
     - route stage with repair in its session, stopped in the first repair round's antenna pass
     - -1.61
     - -46.6
     - -0.05
     - 0
     - 0 after the repair's route (stopped in its antenna pass)
     - 3,381 x 2,601
     - 92,276 logic
   * - `14 <14_clean_signoff.rst>`_
     - 2738709
     - make signoff from a clean checkout: route stage with one repair round, GDS, sign-off run
     - -1.57
     - -28.7
     - -0.21
     - 0
     - 0 (router and deck)
     - 3,381 x 2,601
     - 92,276 logic
   * - `15 <15_closure.rst>`_
     - b6b7367
     - return register, outline held; synthesis to global route, not routed
     - -1.24
     - -63.7
     - +0.13
     - 0
     - not routed
     - 3,381 x 2,601
     - 1,722,786 um2 of cells
   * - `16 <16_closure.rst>`_
     - 62f012a
     - return register a cycle later, pin hold cells; route stage to the first extraction, stopped in the repair round's detailed route
     - -1.54
     - -26.5
     - +0.05
     - 0
     - 0 after the first detailed route
     - 3,381 x 2,601
     - 46.62% of the core
   * - `17 <17_pin_guard.rst>`_
     - fd2f63d on b110bb0
     - pin hold cells with a 1.5 ns setup guard; clock tree and global route from run 16's placement
     - -0.65
     - -12.8
     - +0.03
     - 0
     - not routed
     - 3,381 x 2,601
     - 46.62% of the core
   * - `18 <18_module_mapping.rst>`_
     - 1f07151
     - bank slices mapped on their own in synthesis; ``make signoff`` from an
       empty build folder, recorded up to the antenna round after the first
       detailed route (clean after eight iterations)
     - -0.73
     - -26.1
     - +0.13
     - 0
     - 0 after the first detailed route
     - 3,381 x 2,601
     - 95,542 logic; 46.83% of the core
   * - `19 <19_route_stage.rst>`_
     - e4770e2 to the route stage, repair stage of 75ad657 (branch run19,
       d801228)
     - run 18's placement; diodes only at global route with the clock tree held;
       detailed route alone (1 h 50 min at 13 threads), then the repair stage;
       figures of the first extraction after the detailed route (flow SDC)
     - -1.82
     - -32.6
     - -0.037
     - 0
     - 0 after the detailed route; 295 antenna nets
     - 3,381 x 2,601
     - 95,542 logic
   * - `19, repair <20_estimates.rst>`_
     - branch run19 at ea98186 (repair stage of e9caf85 and 14a1c47 on run
       19's routed database)
     - one repair round, the whole design routed again (1 h 15 min at 13
       threads), the stage's end and the final stage by hand; whole sign-off
       run (func, slow corner)
     - -0.92
     - -10.6
     - -0.019 (fast)
     - 0
     - 0; 165 antenna nets
     - 3,381 x 2,601
     - 95,542 logic
   * - `20 <20_estimates.rst>`_
     - branch run20, 9e1d280 (estimate RC per corner, 7555d7f)
     - run 18's placement; clock tree and global route on the scaled
       estimates (func SDC, global-route estimates)
     - -1.20
     - -213.9
     - +0.13
     - 0
     - not routed
     - 3,381 x 2,601
     - 95,542 logic
   * - `21 <21_repair_stage.rst>`_
     - branch run19 at 8ba1c32 (repair stage on run 19's route)
     - one repair round on estimates under the extraction, every signal net
       routed again with the clock wires kept; round 2's extraction (flow
       SDC, both corners)
     - -1.64
     - -6.98
     - -0.037
     - 0
     - 0; 54 antenna nets, 7 clock nets open
     - 3,381 x 2,601
     - 95,542 logic
   * - `22 <21_repair_stage.rst>`_
     - branch run19 at 274ed5c
     - one detailed-route session; round 1 routed the changed nets and 9,937
       nets around them; round 2's extraction
     - -1.41
     - -4.56
     - -0.063
     - 0
     - 0; 61 antenna nets
     - 3,381 x 2,601
     - 95,542 logic
   * - `23 <21_repair_stage.rst>`_
     - branch run19 at d3bb372
     - one detailed-route session; round 1 routed the changed, diode and open
       nets alone; round 2's extraction
     - -2.22
     - -6.95
     - -0.086
     - 0
     - 0; 6 antenna nets, 1 net open
     - 3,381 x 2,601
     - 95,542 logic
   * - `24 <21_repair_stage.rst>`_
     - branch run19 at 13a63a2 (no unbuffer move)
     - one detailed-route session, changed, diode and open nets alone;
       round 2's extraction
     - -0.29
     - -0.66
     - -0.067
     - 0
     - 0; 5 antenna nets, 3 clock nets open
     - 3,381 x 2,601
     - 95,542 logic
   * - `25 <25_repair_sizing.rst>`_
     - branch run19 with main's repair stage of e95fe49
     - repair stage with the driver sizing after repair_design, nominal
       resistance in the extraction; round 2's extraction (flow SDC, both
       corners); stopped in round 2
     - -0.46
     - -1.68
     - -0.093
     - 0
     - 0; 7 antenna nets, 2 clock nets open
     - 3,381 x 2,601
     - 95,542 logic
   * - `26 <25_repair_sizing.rst>`_
     - branch run19 with main's repair stage of af649ef
     - driver sizing first, on the extraction; round 1's routed database,
       extracted before its antenna round (flow SDC, both corners)
     - -0.61
     - -2.48
     - -0.052
     - 0
     - 0; 52 antenna nets, 2 clock nets open
     - 3,381 x 2,601
     - 95,542 logic
   * - `26, sign-off <25_repair_sizing.rst>`_
     - branch run19 with main's repair stage of af649ef; the stage's end by
       hand from round 1
     - whole sign-off run on the final database (func, slow corner; hold at
       fast)
     - -0.605
     - -2.42
     - -0.101 (fast)
     - 0
     - 0; 52 antenna nets
     - 3,381 x 2,601
     - 95,542 logic
   * - `27 <27_clock_coupling.rst>`_
     - clean build: 4ede2a7's flow to the route stage, repair stage of b95cec9
     - repair stage's last extraction after two rounds (flow SDC, both corners)
     - +0.162
     - 0
     - +0.012
     - 0
     - 0; 2 antenna nets, 2 capacitance pins
     - 3,381 x 2,601
     - 95,542 logic
   * - `27, sign-off <27_clock_coupling.rst>`_
     - the same database (make signoff, Makefile of 76d6a96)
     - whole sign-off run on the final database (func, slow corner; hold at
       fast)
     - +0.1615
     - 0
     - +0.0122 (fast)
     - 0
     - 0; 2 antenna nets
     - 3,381 x 2,601
     - 95,542 logic
   * - `28 <28_line_rate.rst>`_
     - clean build: RTL of 60a48f8, flow of da1ecd8 to global route and of
       deba1d7 after it (the same stage inputs)
     - repair stage's last extraction after three rounds (flow SDC, both
       corners)
     - +0.198
     - 0
     - +0.088
     - 0
     - 0; no antenna net, no slew or capacitance pin
     - 3,381 x 2,601
     - 95,659 logic
   * - `28, sign-off <28_line_rate.rst>`_
     - the same database, sign-off run at 408007f
     - whole sign-off run on the final database (func, slow corner; hold at
       fast)
     - +0.198
     - 0
     - +0.087 (fast)
     - 0
     - 0; one clock pin's slew at typical
     - 3,381 x 2,601
     - 95,659 logic
   * - `29 <29_clock_sinks.rst>`_
     - 0f1eceb
     - clock sink stage on run 28's repaired database (five sinks given a
       buffer of their own), final stage and whole sign-off run (func, slow
       corner; hold at fast)
     - +0.198
     - 0
     - +0.087 (fast)
     - 0
     - 0; one clock pin's slew at typical
     - 3,381 x 2,601
     - 95,659 logic
   * - `30 <30_branch_sinks.rst>`_
     - 4223c85
     - clock tree stage with every sink off its branch nets, laid out again
       from the tree on (run 28's placement), whole sign-off run (func, slow
       corner; hold at fast)
     - +0.200
     - 0
     - +0.032 (fast)
     - 0
     - 0; clock-pin slew 60.2 ps at typical
     - 3,381 x 2,601
     - 95,659 logic
   * - `31 <31_eco_electrical.rst>`_
     - aafdc17
     - clock sink stage that lists pins within 1% of a capacitance or slew
       limit and names new cells afresh; base built again from that stage,
       ECO 1 on it, whole sign-off runs of both
     - +0.200 (base), +0.218 (ECO 1)
     - 0
     - +0.032 (fast)
     - 0
     - 0; clock-pin slew 60.2 ps (base), 61.7 ps (ECO 1) at typical
     - 3,381 x 2,601
     - 95,659 logic
   * - `32 <32_eco_rebuild.rst>`_
     - 739d51d
     - ECO 1 and ECO 2 built again on run 31's base with the mended patch
       and input port steps, whole sign-off runs of the base and both ECOs
     - +0.200 (base), +0.218 (ECO 1), +0.201 (ECO 2)
     - 0
     - +0.032 (fast)
     - 0
     - 0; clock-pin slew 60.2 ps (base), 61.7 ps (ECO 1), 61.6 ps (ECO 2)
       at typical
     - 3,381 x 2,601
     - 95,659 logic (base)
   * - `33 <33_clean_build.rst>`_
     - 3d6b169
     - the base from an empty build folder at 13 threads, to the final stage
     - +0.199 (repair stage's last extraction)
     - not judged
     - +0.032 (fast)
     - 0
     - 0 after the route stage
     - 3,381 x 2,601
     - 95,659 logic
   * - `ECO trial <eco_trial.rst>`_
     - eco-phys branch, ECO patches on 2738709's RTL
     - ECO 1 and 2 on run 14's final database: patch, placement, route of ECO 1
     - not judged
     - not judged
     - not judged
     - 0
     - 0 after the route stage
     - 3,381 x 2,601
     - 154 removed, 662 added (ECO 1)

Sizing synthesis: `sizing.rst`.

Stand-alone hand-off SDC against sign-off, on run 19's views: `sdc_standalone.rst`.
