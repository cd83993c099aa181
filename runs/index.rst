Runs
====

One row per run that decided something. Timing is setup at SS with 5% derates (on the fakeram
instances 10% up to R24, and from R25 the kit's corner spread: 1.50 late, 0.70 early), ideal
clocks and placement parasitics unless a row says otherwise. Area is the placed standard-cell and
macro area of the level, as OpenROAD reports it (at the top, with the slices).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - RTL / flow commit
   * - `R01 <r01_first_synthesis.rst>`_
     - both
     - synthesis (slice at 4 and 3 lanes)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 8,258 / 8,005 slice, 4,244 top
     - b1e8213 / 9ba6c30
   * - `R02 <r02_slice_placement.rst>`_
     - ``bcd_slice``
     - detail placement, timing repair
     - 0 (+7.5)
     - 0
     - not run
     - 0
     - not run
     - 8,839
     - b1e8213 / 9ba6c30
   * - `R03 <r03_top_placement.rst>`_, first run
     - ``anatase_bcd``
     - detail placement, timing repair
     - -74.9
     - -524.1
     - not run
     - 0
     - not run
     - 142,259
     - b1e8213 / before 9ba6c30
   * - `R03 <r03_top_placement.rst>`_, fill pins moved
     - ``anatase_bcd``
     - detail placement, timing repair
     - 0 (+7.6)
     - 0
     - not run
     - 0
     - not run
     - 142,265
     - b1e8213 / 9ba6c30
   * - `R04 <r04_slice_clock_tree_trial.rst>`_
     - ``bcd_slice``
     - clock tree, repair, global route (trial)
     - -84.3 at global route (+14.9 after the tree)
     - -586
     - -87.1 at FF, global route
     - 0
     - not run
     - 9,152
     - b1e8213 / scripts of this record
   * - `R05 <r05_slice_to_gds.rst>`_
     - ``bcd_slice``
     - GDS and views (frozen RTL, 54% outline)
     - -7.9 at global route; extracted after routing -50.0, sign-off figure in the record
     - -204.4 extracted
     - -2.7 at FF, extracted
     - 0
     - 8 (router)
     - 9,497
     - d390a0c / ce96a21, finish from the routed database by hand
   * - `R06 <r06_top_first_pass.rst>`_
     - ``anatase_bcd``
     - global route; detailed route stopped
     - -230.8 at global route
     - -106,980
     - -233.0 at SS, global route
     - 0
     - not run
     - 139,592
     - 112781e / ce96a21, by hand on provisional slice views
   * - `R07 <r07_slice_second_pass.rst>`_
     - ``bcd_slice``
     - GDS, views and ``signoff run`` (from an empty build folder)
     - +16.6 in ``signoff run`` (+8.6 at global route)
     - 0
     - +7.4 at FF in ``signoff run``
     - 0
     - 0 (router), drc passes
     - 9,428
     - 112781e / 2a250f6, finish report of 05dee60
   * - `R08 <r08_top_second_pass.rst>`_
     - ``anatase_bcd``
     - GDS and ``signoff run`` (ECO passed through)
     - -119.8 in ``signoff run`` (-68.3 at global route)
     - -51,300 in ``signoff run``
     - -70.4 at FF in ``signoff run``
     - 0
     - 0 (router), drc passes on 423 of 2,112 windows; 3 shorts in lvs
     - 139,325
     - 112781e / flow of ec99e5a, slice views from R07's global route
   * - `R09 <r09_slice_third_pass.rst>`_
     - ``bcd_slice``
     - GDS, views and ``signoff run`` (OPEN: rtl, ir)
     - +15.7 in ``signoff run`` (+10.2 at global route)
     - 0
     - +8.8 at FF in ``signoff run``
     - 0
     - 0 (router, after an ECO retry), drc passes
     - 9,298
     - RTL of 4233c74 / flow of 8b9f50b
   * - `R10 <r10_top_third_pass.rst>`_
     - ``anatase_bcd``
     - GDS and ``signoff run`` (ECO passed through); FAIL on stale rows, open: slack, clocks, electrical, levels
     - -62.6 in ``signoff run`` (-93.7 at global route, -70.3 extracted)
     - -2,704 in ``signoff run``
     - -25.7 at FF in ``signoff run``
     - 0
     - 0 (router), drc passes on 423 of 2,112 windows, lvs clean
     - 140,532
     - RTL of 4233c74 / flow of 9668714, slice views from R09's global route
   * - `R11 <r11_top_fourth_pass.rst>`_
     - ``anatase_bcd``
     - GDS and ``signoff run --only`` of the timing, power and layout checks (ECO passed through)
     - -57.5 in ``signoff run --only`` (-54.8 at global route, -69.1 extracted)
     - -2,006 in ``signoff run --only``
     - -17.6 at FF in ``signoff run --only``
     - 0
     - 0 (router); drc not run
     - 140,328
     - RTL of 4233c74 / flow of 45d6b0d, slice views from R09's global route
   * - `R12 <r12_slice_fourth_pass.rst>`_
     - ``bcd_slice``
     - GDS, views and ``signoff run --record`` (OPEN: ir); two earlier runs stopped at global route
     - +5.3 in ``signoff run`` (+1.9 at global route)
     - 0
     - +7.8 at FF in ``signoff run``
     - 0
     - 0 (router), drc passes
     - 9,363
     - RTL of 4233c74 / flow of fb316d7
   * - `R13 <r13_top_fifth_pass.rst>`_
     - ``anatase_bcd``
     - global route (no detailed route in the session)
     - -67.4 at global route
     - -2,198 at global route
     - +10.1 at FF, global route
     - 0
     - not run
     - 141,450 at global route
     - RTL of 4233c74 / flow of fb316d7, slice views from R12's global route
   * - `R14 <r14_slice_fifth_pass.rst>`_
     - ``bcd_slice``
     - GDS, views and ``signoff run --record`` (FAIL: ir, clocks, electrical); first ECO left 912 violations
     - +2.8 in ``signoff run``
     - 0
     - +9.5 at FF in ``signoff run``
     - 0
     - 0 (router), drc passes
     - 9,473 at global route
     - RTL of 4233c74 / flow of f1a35e7, ECO of 3f0fef0
   * - `R15 <r15_top_sixth_pass.rst>`_
     - ``anatase_bcd``
     - global route; a register-tree variant stopped at global route
     - -56.9 at global route
     - -2,374 at global route
     - -7.7 at FF, global route
     - 0
     - not run
     - 140,794 at global route
     - RTL of 4233c74 / flow of f1a35e7, slice views from R14's global route
   * - `R16 <r16_slice_sixth_pass.rst>`_
     - ``bcd_slice``
     - GDS, views and ``signoff run --record`` (FAIL: clocks, the response registers' port skew); ir and slew pass
     - +10.7 in ``signoff run``
     - 0
     - +10.3 at FF in ``signoff run``
     - 0
     - 0 (router), drc passes
     - 9,433 at global route
     - RTL of 4233c74 / flow of bf2d1d7
   * - `R17 <r17_top_chain_order.rst>`_
     - ``anatase_bcd``
     - tree stage and global route from R15's placement, two hold margins
     - -81.7 at global route
     - -2,237 at global route
     - -2.5 at FF, global route
     - 0
     - not run
     - 140,754 at global route
     - RTL of 4233c74 / flow of 408c48e, slice views from R14's global route
   * - `R18 <r18_slice_split_groups.rst>`_
     - ``bcd_slice``
     - global route to finish from R16's tree; ECO route left 323 violations, no sign-off
     - -150.1 after the ECO
     - -4,429 after the ECO
     - +8.3 at FF after the ECO
     - 0
     - 323 (router)
     - not recorded
     - RTL of 4233c74 / flow of 15d70c9
   * - `R19 <r19_slice_gates_by_side.rst>`_
     - ``bcd_slice``
     - GDS, views and ``signoff run --record`` (FAIL: electrical, one pin's slew at SS); port skew, ir and slack pass; four ECOs
     - +7.2 in ``signoff run``
     - 0
     - +9.7 at FF in ``signoff run``
     - 0
     - 0 (router), drc passes
     - 9,321 at global route
     - RTL of 4233c74 / flow of e0b2d25, ECO of a353699
   * - `R20 <r20_top_scan_margin.rst>`_
     - ``anatase_bcd``
     - global route from R17's tree, scan inputs repaired to 10 ps
     - -51.0 at global route
     - -2,209 at global route
     - -4.6 at FF, global route
     - 0
     - not run
     - 140,262 at global route
     - RTL of 4233c74 / flow of c0e8123, slice views from R14's global route
   * - `R21 <r21_slice_detour_repeaters.rst>`_
     - ``bcd_slice``
     - GDS, views and ``signoff run --record`` (PASS); repeaters on nets routed round the macro block
     - +11.2 in ``signoff run``
     - 0
     - +3.1 at FF in ``signoff run``
     - 0
     - 0 (router), drc passes
     - not recorded
     - RTL of 4233c74 / flow of 8db1974
   * - `R22 <r22_clean_rebuild.rst>`_
     - both
     - slice: GDS, views and ``signoff run --record`` (PASS, R21's figures) from an empty build folder; top: detailed route and ECO on the signed-off slice views
     - slice +11.2 in ``signoff run``; top -10.8 at global route, -76.3 on the routed extraction
     - top -42.4 at global route, -2,737.9 on the routed extraction
     - slice +3.1 at FF in ``signoff run``; top +7.1 at FF at global route, -22.7 on the routed extraction
     - 0
     - slice 0 (router), drc passes; top 0 (router)
     - top 140,258 at global route
     - RTL of 4233c74 / flow of a41e56d
   * - `R23 <r23_top_eco_reroute.rst>`_
     - ``anatase_bcd``
     - ECO routing every net again, finish, GDS and ``signoff run --record`` (FAIL: setup, slew, port skew, one gate simulation, M4.W.3 in a slice's power vias); IR, hold and ``levels`` pass
     - -14.1 in ``signoff run`` (+13.5 after the ECO's repair, before its route)
     - -236.7 in ``signoff run``
     - +8.8 at FF in ``signoff run``, met in both modes
     - 0
     - 0 (router); 40 markers in ``signoff run``'s drc
     - 209,855 die; cell area 7,897.5 of the top's own cells
     - RTL of 4233c74 / flow of 4ed151a
   * - `R23 <r23_top_eco_reroute.rst>`_, with the flavour swap
     - ``anatase_bcd``
     - finish stage with the flavour swap, GDS and ``signoff run --record`` (OPEN: every miss under a pending row)
     - -8.6 in ``signoff run``, one endpoint
     - -8.6 in ``signoff run``
     - +8.8 at FF in ``signoff run``
     - 0
     - 0 (router); the same 40 markers
     - 209,855 die; cell area 7,897.5 of the top's own cells
     - RTL of 4233c74 / flow of 82e26af
   * - `R24 <r24_waiting_queue_and_split_trunk.rst>`_
     - ``bcd_slice``
     - second build to GDS and ``signoff run --record`` (FAIL: port register skew 58.6 ps at SS); the miss table's waiting queue and 0.12 um tag SRAM straps
     - +3.6 in ``signoff run``
     - 0
     - +3.0 at FF in ``signoff run``
     - 0
     - 0 (router), drc passes; no M4.W.3 on a clip of both tag SRAMs
     - 16,507 die; cell area 4,811.2
     - RTL of 3917ba4 / flow of fbfa4db
   * - `R24 <r24_waiting_queue_and_split_trunk.rst>`_, third build
     - ``bcd_slice``
     - from the tree stage with the gated trees set against the ungated one, to GDS and ``signoff run --record`` (FAIL only on the stale pending row; every check passes, port skew 30.6 ps)
     - +4.7 in ``signoff run``
     - 0
     - +10.7 at FF after the finish stage
     - 0
     - 0 (router), drc passes
     - 16,507 die; cell area 4,736.4
     - RTL of 3917ba4 / flow of 7478896
   * - `R24 <r24_waiting_queue_and_split_trunk.rst>`_, trial
     - ``anatase_bcd``
     - tree stage and global route on the first slice build's views, outside ``build/``: trunk split at the middle, trunk nets at double spacing, fitted layer values
     - +2.7 at global route (-111.5 after the tree stage)
     - 0 at global route
     - +10.7 at SS and +3.6 at FF at global route
     - 0
     - not routed
     - 209,855 die
     - RTL of 52ec967 / flow of fbfa4db
   * - `R25 <r25_signed_minus_one_replays_and_derate.rst>`_
     - ``bcd_slice``
     - third build to GDS and ``signoff run --record``: SIGNOFF PASS, 28 checks; SRAM derate from the kit's spread, tag SRAMs clocked 60 ps early, macro straps on the M5 tracks
     - +10.4 in ``signoff run``
     - 0
     - +9.0 at FF in ``signoff run``
     - 0
     - 0 (router), drc passes
     - 16,507 die; cell area 4,774.4
     - RTL of cff11a9 / flow of 59e4f7a
   * - `R25 <r25_signed_minus_one_replays_and_derate.rst>`_
     - ``anatase_bcd``
     - placed again, tree stage and global route on the signed-off slice's views; the global route stage stopped in its design repair (GRT-0183)
     - -320.7 after the tree stage's repair; -207.4 at global route before its repairs
     - -3,399.6 after the tree stage
     - +6.9 at SS and +6.4 at FF after the tree stage; -2.6 at SS at global route
     - 0
     - not routed
     - 209,855 die
     - RTL of cff11a9 / flow of c5d9ef9
   * - `R26 <r26_fill_match_flops_and_design_repair.rst>`_
     - ``anatase_bcd``
     - synthesis to GDS and sign-off on R25's signed-off slice views; fill match flops at the slices' pins, first design repair of the global route on the placement estimate; detailed route with no violation; the ECO's route left one M2 marker, mended by a wire patch; SIGNOFF OPEN (28 checks pass, setup open)
     - -157.7 after the tree stage; -29.9 at global route; -88.4 routed and extracted; -47.2 after the ECO's repair; -45.7 in ``signoff run``
     - -311.4 at global route; -1,060.3 routed and extracted; -691.9 in ``signoff run``
     - -17.4 at SS and -13.7 at FF routed and extracted; +21.8 at SS and +9.7 at FF in ``signoff run``
     - 0
     - 0 in ``signoff run`` (drc and routing)
     - 209,855 die
     - RTL of 6adf616 / flow of c7deb63, wire patch of 726060c
