Power grid rebuilt for the via-stack rules and IR drop
======================================================

Two sign-off misses of 04_final_signoff lay in the grid. Each M5 to M8 stack
crossed a 1.6 um M8 strap with 20 or 21 rows of cuts, so its M6 landing was
1.5 um long where M6.W.2 allows 640 nm. The V7 array had one row more than the
V6 array, so its end cuts sat flush with the end of the M7 landing, which
V7.M7.EN.1 flags wherever a deck window cuts a stack. Fed at the bumps, the
drop reached 9.24% because the 21.6 um mesh left the east band and its two
register files far from any bump, and the register files draw about six times
the power density of the other macros.

Commit 79f5c19 caps the stacks at eight rows (a 600 nm M6 landing, equal V6
and V7 arrays), brings the M8 and M9 pitch to 5.4 um on the old strap
positions, and gives the register files M5 straps at 1.08 um. The feed points
now sit on crossings of M9 and M8 straps. The layout was rebuilt from the grid
stage in a clean clone, and the sign-off command ran on it twice: once with
the old pending rows, whose only failures were those stale rows, and once at
bb25c16 without them, with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 04_final_signoff
     - 05_power_grid
   * - drc markers beyond a stock block's
     - 142
     - 0
   * - Static IR drop, VDD / VSS
     - 9.24% / 8.71%
     - 2.92% / 2.42%
   * - Setup / hold slack (ps)
     - +29.6 / +4.8
     - +30.5 / +5.4
   * - clk_core insertion, SS / FF (ps)
     - 233.8 / 139.9
     - 239.0 / 141.8
   * - clk_core skew, SS / FF (ps)
     - 20.3 / 16.0
     - 20.9 / 14.7
   * - Placed cells
     - 72,014
     - 72,075
   * - Power at the workload (mW)
     - 47.4
     - 47.4

VDD keeps only 0.08 points of margin at the worst point, the leaf-queue
register file at the east edge, and the figure follows where the bump lattice
falls; a bump map of the chip will move it. Routing and timing were unchanged
by the denser mesh. The clock report, the stall-path listing, the scan shift
through the final netlist, the reset simulation and the floorplan check passed.
