First synthesis, placement and full pass at four lanes
=====================================================

The derivative ``dsc_culler_quad`` was synthesized at SS with ``DSC_LANES`` =
4 and taken through the floorplan, grid, scan swap, placement, stitching and
detailed placement with ``make BLOCK=dsc_culler_quad place``. Timing is at SS
in ``func`` with ideal clocks, estimated wiring, 5% OCV and 27 ps of setup
uncertainty, after design repair and before timing repair, as in
``02_placement.rst``.

Size and outline
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - 4b258df without the copies
     - 0264a8a
   * - Synthesized cells
     - 72,000
     - 71,912
     - 71,552
   * - Flops
     - 15,709
     - 15,711
     - 15,775
   * - Cell area at synthesis (um2)
     - 10,370
     - 10,367
     - 10,316
   * - Placed cells before the tree
     -
     - 74,773
     - 74,092
   * - Placed cells at sign-off
     - about 82,000
     - 
     - 80,642
   * - Core (um)
     - 
     - 246.780 x 123.390
     - 246.402 x 123.390

The counts are those of the plan, so the planned size stands. The outline is
the specification's formula on the synthesis of 0264a8a, whose cells count at
their scan twins' size (11,465.5 um2) beside 4,926.9 um2 of macros, at 54% and
2:1. It is frozen in ``flow/dsc_culler_quad.tcl`` with the RTL at 0264a8a: a
246.402 x 123.390 um core and a 248.562 x 125.550 um die (31,207 um2, the
goal in ``signoff/dsc_culler_quad.toml``). The west band is 48.4 um and the
east band 21.3 um, and the lane column between the pyramid macros is 125 um
wide against 109 um at two lanes.

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fix
     - After
   * - WNS / TNS (ps)
     - -99.9 / -3,424.7
     - -69.9 / -2,509.2
   * - Failing ends
     - 
     - 123
   * - Hold, ideal clocks (ps)
     - +6.0
     - +6.0
   * - Utilization after placement
     - 55.4%
     - 55.3%

Before the fix the worst paths ran from the read stage's context index in
the sequencer, at the east end of the column, through the decoder and the
select of the context table to the parent's first products:

.. code-block:: text

   Startpoint: u_sequencer.read_stage[10]$_DFF_P_        (context index bit 1)
   Endpoint:   u_parent.stage1_u_product[187]$_DFF_P_
     read_stage[10]/QN (SDFHx4)     13.9 fF   69.1    69.1
     rebuffer2462/Y (BUFx6f)        22.7 fF   29.0   192.1
     rebuffer1608/Y (BUFx2)          7.8 fF   77.4   269.5
     _097439_/Y (OA222x2)                     45.0   314.5
     ...
     stage1_u_product[187]/D                         958.9   data arrival time
                                                     -99.9   slack (VIOLATED)

The index register sat 80 um east of the parent stage, and one bit drove
every field of the context table's read port. At four lanes the sequencer
now keeps eight one-hot copies of the index, one for each geometry field,
loaded from the decoded issue-stage index (commit 4b258df, described in the
specification's pipeline section). The worst path from the read stage to the
parent then has +24.6 ps at placement.

The remaining paths inside the lanes start at SDFHx1 scan flops that drive
about 19 fF at 250 ps of slew, which the timing repair after the tree sizes.
The four lanes interleave over the east two thirds of the column, so a lane's
stage registers spread over most of its height:

.. code-block:: text

   Startpoint: g_lane[1].u_lane.stage7_d[54]$_DFF_P_
   Endpoint:   g_lane[1].u_lane.stage8_x[66]$_DFF_P_
     stage7_d[54]/QN (SDFHx1)       19.6 fF  247.9 slew  157.9   157.9
     ...
     stage8_x[66]/D                                        924.1   data arrival time
                                                            -69.9   slack (VIOLATED)

Lane bands were tried as a floorplan setting: the registers of each lane in
a quarter of the column's height over its east 60%. The placer closes a
region to every other cell, so the rest of the logic was pushed around the
bands and WNS fell to -126.3 ps. Bands over the whole column width left too
few rows outside them for the other cells, and global placement stopped
(GPL-0301, 160% utilization). A placement density of 0.70 or 0.55 in place
of 0.62, to pull each lane's cells closer or to give the placer room, gave
-85.6 ps (TNS -1,822.1) and -90.8 ps (TNS -3,912.7) on the frozen outline and
grid. None was kept, and the bar of about 5% of the period (-45 ps) was not
reached at placement. The full passes below meet
timing after the tree and repair with 33 ps to spare.

Pyramid read and survivor paths
-------------------------------

Every lane reads the word of whichever bank holds its job's pyramid, and
every lane's survivor bit goes east to the sequencer. At placement of
0264a8a:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack at SS (ps)
   * - Bank outputs through the bank select in the fill unit to the parent's
       first stage
     - +520.1
   * - Read stage (bank select and context) to the parent's first stage
     - +24.6
   * - Lane survivor registers to the sequencer
     - +140.8

So the bank word stays selected beside the banks, in the fill unit, in cycle
1, and neither path takes a register or one of the three spare cycles. The
latency table is unchanged: the entry is written in cycle 10 at four lanes.

Full passes
-----------

Both netlists were taken through the tree, routing, ECO and final reports
(``make BLOCK=dsc_culler_quad final``), 6 minutes from the netlist to GDS and
views at four threads.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Before the fix
     - After the fix
   * - Setup at SS after the tree, before / after repair
     - -178.8 / +22.3
     - 
   * - Setup at SS / hold at FF, global route
     - +14.6 / +0.6
     - 
   * - Final setup at SS
     - +32.6
     - +33.4
   * - Final hold at SS / FF
     - +14.5 / +2.8
     - +14.1 / +3.1
   * - Router violations
     - 0
     - 0

The project's clock report, stall-path listing, floorplan check, scan shift
and view check passed on the second pass. The four-state reset simulation
failed on the new select assertion, which compared the unreset index before
the first parent, and passed once the assertion was limited to valid read
stages (0264a8a). A sign-off run of that layout
(``signoff run signoff/dsc_culler_quad.toml``) passed 28 checks, with setup
+33.4 ps, hold +6.8 ps at FF and +15.0 ps at SS, 80,642 placed cells and
52.9 mW. It failed mutants (25 of 30 with the shared bench alone), rebuilt
(no committed views) and record (no row), and its IR figure was taken at a
lattice phase that is not the worst one.
