Static IR drop at four lanes and the derivative's grid
=====================================================

The four-lane die is 16 µm wider than the released one and gains no bump
column, its cells are 1.26 times as many, and its parent stage and broadcast
switch twice as often. The grid was therefore judged on the first four-lane
placement, at the worst phase of the 50 µm bump lattice and with the activity
of the four-lane ``+test=workload``, before the grid was frozen. The method
is that of ``08_ir_phase.rst``: copies of ``signoff/dsc_culler_quad.toml``
that keep the block's name, fed from ``scripts/bump_points.tcl`` at each
offset, ``signoff run --only power,ir`` for the figures, and the sign-off's
own solver script rerun over many feed sets for the sweep. The sign-off's IR
check needs routed nets, so the first placement (``17_four_lane_placement``,
synthesis before 4b258df) was routed first, unchanged.

Worst phase
-----------

The sweep solved 44 feed sets for VDD and 53 for VSS: the 20 farthest from
the east register files, the 16 offsets of a 12.5 µm step, and the column and
row sets around the worst.

.. list-table::
   :header-rows: 1

   * - Rail
     - Offset x, y (µm)
     - Nearest feed point
     - Solver
     - Sign-off run
   * - VDD
     - 37, 27
     - (200.28, 76.08)
     - 2.823%
     - 2.823%, 17.8 mV
   * - VSS
     - 12, 0.5
     - (197.58, 73.38)
     - 2.996%
     - 2.996%, 18.9 mV

Total power was 53.15 mW. On both rails the worst node is the work-queue
register file in the north-east corner, 46 µm east of the last bump column
and 34 µm north of the nearest row. The next worst phases put it at the
leaf-queue register file in the south-east (2.787% on VDD at 37, 48 and
2.950% on VSS at 12, 24.5). As in ``08_ir_phase``, the search assumes that
the worst column set and the worst row set combine.

VSS passed by 0.004 points. With single layers changed at the VSS worst phase
the solver gave:

.. list-table::
   :header-rows: 1

   * - Change
     - VSS drop
   * - none
     - 2.996%
   * - M8 at half its resistance
     - 2.31%
   * - M9 at half its resistance
     - 2.52%
   * - V5 to V8 ideal
     - 2.57%
   * - M6 at half its resistance
     - 2.67%
   * - M4 ideal (the macros' supply pins)
     - 2.75%
   * - M5 at half its resistance
     - 2.94%

The drop map reads 8 to 10 mV at the east bumps near x = 198 µm, 12 to 15 mV
across x = 220 to 240 µm and 18.9 mV over the register file. The east bumps
feed the whole east side, and the drop lies in the east-west run on M8 and M6
and in the stacks from M5 up to M8. M8 and M9 already fill their pitch, so
the change adds M6 and M5 below them.

Grid change
-----------

Three steps were built, each from the floorplan to routing on the frozen
246.402 µm core, and solved at the worst phases:

.. list-table::
   :header-rows: 1

   * - Build
     - VDD
     - VSS
   * - Released grid
     - 2.798%
     - 2.969%
   * - East-band M6 over the lane column (178.5 µm)
     - 2.727%
     - 2.890%
   * - and its middle straps 0.544 µm wide
     - 2.705%
     - 2.864%
   * - and M5 pairs midway between the core pairs over the east 81 µm (kept)
     - 2.594%
     - 2.712%

The first and last rows are sign-off runs, the others solver runs. A band of
181 µm left 25 router markers where its west end fell 65 nm beside a column
of M6 landings, and 178.5 µm puts the end midway between two columns. The
settings are in ``flow/dsc_culler_quad.tcl`` (``east_band_width``,
``east_band_middle_width``, ``east_band_m5_width``), and ``flow/pdn.tcl`` adds
nothing when the last two are unset. With the edited script the released
block's grid DEF was rebuilt byte for byte, and forcing the two settings on
made it differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released grid
     - Kept grid
   * - Drop at the worst phase, VDD (sign-off run)
     - 2.798%, 17.6 mV
     - 2.625%, 16.5 mV
   * - Drop at the worst phase, VSS (sign-off run)
     - 2.969%, 18.7 mV
     - 2.746%, 17.3 mV
   * - Power
     - 53.26 mW
     - 53.42 mW
   * - Router violations
     - 0
     - 0
   * - Global-route overflow
     - 1 edge
     - 8 edges
   * - M6 / M5 routing resource
     - 559,757 / 1,023,702
     - 320,734 / 994,556
   * - Wire length
     - 471,388 µm
     - 473,030 µm
   * - func setup at SS
     - +27.6 ps
     - +28.0 ps
   * - func hold at SS / FF
     - +22.1 / +8.4 ps
     - +20.3 / +9.1 ps

A second sweep of 28 feed sets a rail on the kept grid found the same worst
phases, with 2.580% on VDD and 2.703% on VSS next. The new M5 pairs add 109
warnings of M4 to M5 vias not inserted (PDN-0110) at the west edge of PYR1, as
the core pairs already give 110 at the east edge of PYR0. DRC, LVS and the
full sign-off of the new grid are in the derivative's sign-off records.
