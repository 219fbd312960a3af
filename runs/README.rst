Runs
====

Each row is one run of the flow from a clean build folder. Timing is at SS in
``func``; until the clock tree is built it uses ideal clocks and estimated
wiring. A dash is a figure that the stage reached does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `01_first_synthesis <01_first_synthesis.rst>`_
     - ahead of 2d2ca9f
     - 2
     - detailed placement
     - 59,597
     - -46.9
     - -82.9
     - -
     - -
     - -
     - 8,465 (synthesis)
   * - `01_first_synthesis <01_first_synthesis.rst>`_
     - ahead of 2d2ca9f
     - 4
     - detailed placement
     - 74,674
     - -46.5
     - -272.4
     - -
     - -
     - -
     - 10,370 (synthesis)
   * - `02_placement <02_placement.rst>`_
     - 2d2ca9f
     - 2
     - detailed placement
     - 59,549
     - -0.5
     - -0.5
     - +6.1
     - -
     - -
     - 9,681.5

   * - `03_first_signoff <03_first_signoff.rst>`_
     - 4fec315
     - 2
     - GDS, full sign-off
     - 72,014
     - +29.6
     - 0
     - +4.8 (FF)
     - 0
     - 0 router, 142 deck
     - 10,845

   * - `04_final_signoff <04_final_signoff.rst>`_
     - ab0111a
     - 2
     - GDS, full sign-off, recorded
     - 72,014
     - +29.6
     - 0
     - +4.8 (FF)
     - 0
     - 0 router, 142 deck
     - 10,845

   * - `05_power_grid <05_power_grid.rst>`_
     - bb25c16
     - 2
     - GDS, SIGNOFF PASS, recorded
     - 72,075
     - +30.5
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 10,851

   * - `06_handoff_views <06_handoff_views.rst>`_
     - 2433423
     - 2
     - GDS, views, SIGNOFF PASS
     - 72,075
     - +30.5
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 10,851

   * - `07_hold_eco <07_hold_eco.rst>`_
     - 7928756
     - 2
     - GDS, hold ECO, SIGNOFF PASS, recorded
     - 74,862
     - +30.5
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 11,084

   * - `08_ir_phase <08_ir_phase.rst>`_
     - 504f438 and 275edcf
     - 2
     - GDS, power and IR over the bump phases
     - 64,842
     - +35.1
     - 0
     - +2.9 (FF, final report)
     - 0
     - 0 router
     - 10,253

   * - `09_shift_views <09_shift_views.rst>`_
     - bf7d4a7
     - 2
     - views and view check on a working build
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - `10_hold_buffers <10_hold_buffers.rst>`_
     - 504f438
     - 2
     - GDS, full sign-off (record fails)
     - 64,863
     - +36.1
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 10,252

   * - `11_closing_signoff <11_closing_signoff.rst>`_
     - f97a3ec
     - 2
     - GDS, SIGNOFF OPEN (IR listed), recorded
     - 64,842
     - +35.1
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 10,253

   * - `12_release <12_release.rst>`_
     - 68260b0
     - 2
     - GDS, release sign-off: SIGNOFF FAIL (IR only); plain: SIGNOFF OPEN
     - 64,842
     - +35.1
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 10,253

   * - `13_east_band_m6 <13_east_band_m6.rst>`_
     - 1e3a9c4
     - 2
     - GDS; power, IR and layout checks of sign-off, IR over the bump phases
     - 64,782
     - +33.5
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - -

   * - `14_port_hold_buffers <14_port_hold_buffers.rst>`_
     - ec67cce, trial scripts not committed
     - 2
     - GDS for each trial; clocks and slack of sign-off on two trials
     - 64,770 (best trial)
     - +37.8
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - -

   * - `15_closing_signoff <15_closing_signoff.rst>`_
     - ec67cce
     - 2
     - GDS, SIGNOFF PASS, recorded
     - 64,782
     - +33.5
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 10,246

   * - `16_release <16_release.rst>`_
     - 66d7c5c (and 4b45303)
     - 2
     - GDS, release sign-off and plain sign-off: SIGNOFF PASS
     - 64,782
     - +33.5
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 10,246

   * - `17_four_lane_placement <17_four_lane_placement.rst>`_
     - 0264a8a
     - 4
     - detailed placement
     - 74,092
     - -69.9
     - -2,509.2
     - +6.0
     - -
     - -
     - 11,736.1
   * - `17_four_lane_placement <17_four_lane_placement.rst>`_
     - 0264a8a
     - 4
     - GDS, sign-off run
     - 80,642
     - +33.4
     - 0
     - +6.8 (FF)
     - -
     - 0
     - 12,470.6
   * - `18_four_lane_power_grid <18_four_lane_power_grid.rst>`_
     - 642616c
     - 4
     - routed, power and IR at the worst phase
     - -
     - +28.0
     - 0
     - +9.1 (FF)
     - 8 edges
     - -
     - -
   * - `19_four_lane_signoff <19_four_lane_signoff.rst>`_
     - 6b1b379
     - 4
     - GDS, sign-off with record: SIGNOFF PASS
     - 80,902
     - +33.1
     - 0
     - +5.0 (FF)
     - -
     - 0
     - 12,482.1
   * - `24_release <24_release.rst>`_
     - f47713f
     - 2
     - GDS, release sign-off: SIGNOFF PASS
     - 64,782
     - +33.5
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 10,246
   * - `24_release <24_release.rst>`_
     - f47713f
     - 4
     - GDS, release sign-off: SIGNOFF PASS
     - 80,902
     - +33.1
     - 0
     - +5.0 (FF)
     - -
     - 0
     - 12,482.1
   * - `26_power_recovery <26_power_recovery.rst>`_
     - 2891bfa
     - 2
     - GDS, sign-off with record: SIGNOFF FAIL (electrical)
     - 63,027
     - +34.5
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 10,094.7
   * - `26_power_recovery <26_power_recovery.rst>`_
     - 2891bfa
     - 4
     - GDS, sign-off with record: SIGNOFF PASS
     - 77,735
     - +32.8
     - 0
     - +2.8 (FF)
     - 0
     - 0
     - 12,209.9
   * - `27_release <27_release.rst>`_
     - b5cd18e
     - 2
     - GDS, sign-off with record: SIGNOFF PASS
     - 63,030
     - +33.3
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 10,093.0
   * - `27_release <27_release.rst>`_
     - b5cd18e
     - 4
     - GDS, sign-off with record: SIGNOFF PASS
     - 77,783
     - +32.5
     - 0
     - +0.5 (FF)
     - 0
     - 0
     - 12,212.4
   * - `30_release <30_release.rst>`_
     - 521a16a
     - 2
     - GDS, sign-off with record, base
     - 63,877
     - +34.8
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 10,194.0
   * - `30_release <30_release.rst>`_
     - 521a16a
     - 2
     - GDS, sign-off with record, revision 2
     - 63,877
     - +34.8
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 10,194.0
   * - `30_release <30_release.rst>`_
     - 521a16a
     - 4
     - GDS, sign-off with record, base
     - 78,878
     - +32.7
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 12,325.9
   * - `30_release <30_release.rst>`_
     - 521a16a
     - 4
     - GDS, sign-off with record, revision 2
     - 78,878
     - +32.7
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 12,325.9
   * - `32_release <32_release.rst>`_
     - 83446fb
     - 2
     - GDS, release sign-off, base
     - 63,877
     - +34.8
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 10,194.0
   * - `32_release <32_release.rst>`_
     - 83446fb
     - 2
     - GDS, release sign-off, revision 2
     - 63,877
     - +34.8
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 10,194.0
   * - `32_release <32_release.rst>`_
     - 83446fb
     - 4
     - GDS, release sign-off, base
     - 78,878
     - +32.7
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 12,325.9
   * - `32_release <32_release.rst>`_
     - 83446fb
     - 4
     - GDS, release sign-off, revision 2 with repeaters
     - 78,878
     - +32.7
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 12,325.9
   * - `33_slvt_share <33_slvt_share.rst>`_
     - 13c66c1
     - 2
     - GDS, release sign-off, base
     - 63,877
     - +34.8
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 10,194.0
   * - `33_slvt_share <33_slvt_share.rst>`_
     - 13c66c1
     - 2
     - GDS, release sign-off, revision 2
     - 63,877
     - +34.8
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 10,194.0
   * - `33_slvt_share <33_slvt_share.rst>`_
     - 13c66c1
     - 4
     - GDS, release sign-off, base
     - 78,878
     - +32.7
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 12,325.9
   * - `33_slvt_share <33_slvt_share.rst>`_
     - 13c66c1
     - 4
     - GDS, release sign-off, revision 2 with repeaters
     - 78,878
     - +32.7
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 12,325.9

``signoff.csv`` holds the main figures of the record runs of 30_release for
the four levels, written by the sign-off command with ``--record`` on the checks
that give them. Before release 1.4 it held those of the record run of
27_release for
both blocks, written by the sign-off command with ``--record``. Before
release 1.3 it held those of 15_closing_signoff for ``dsc_culler`` and of
19_four_lane_signoff for ``dsc_culler_quad``, whose bench figures were written
again with ``--only bench --record`` for the testbench of
22_release_testbench.

22_release_testbench (the testbench and its mutant draws) and
25_power_breakdown (release 1.2's power by class and unit) ran no layout, and
23_content_builds (rebuilds by content) rebuilt the released layouts
unchanged, so none of them has a row. The trial layouts of
26_power_recovery were judged with ``signoff run --only power,ir,slack`` and
have rows in its own table, not here.

28_hold_band (the band between the ECO's timer and sign-off, by class of end)
and 29_eco_trial (revision 2 on trial bases with spares) have their figures in
their own records, and so has 31_shift_views_scan_en (the shift views
written again on the release 1.4 layouts, with ``scan_en`` free).

``placement.png`` is the placed design of 02_placement (cells grey, macros
hatched), from ``make runs/placement.png``. ``layout.png`` is the routed
layout of 32_release without the M8 and M9 mesh, from
``make runs/layout.png``, and ``layout_dsc_culler_quad.png`` that of the
four-lane block in the same run, from
``make BLOCK=dsc_culler_quad runs/layout_dsc_culler_quad.png``.
``layout_dsc_culler_eco.png`` and ``layout_dsc_culler_quad_eco.png`` are
revision 2 of each block in the same run, from ``make BLOCK=dsc_culler_eco
runs/layout_dsc_culler_eco.png`` and the same for four lanes.
