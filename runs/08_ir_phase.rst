Static IR drop at the worst bump phase
======================================

The IR check feeds each supply at the bumps of a 50 um square lattice, which
``scripts/bump_points.tcl`` snaps to the nearest crossing of that rail's M9
and M8 straps. The parent's bump map can put the lattice at any phase, so the
3% limit must hold at the worst one. The script now takes an optional offset
in um, positive to the east and north::

  tclsh scripts/bump_points.tcl build/flow/10_final.def OFFSET_X OFFSET_Y

The offset moves both lattices together, so VSS stays half a pitch from VDD
as in a real bump map. Without it the script gives the same points as before.
Each rail is solved on its own, so one sweep of the joint offset over a pitch
covers every phase of each rail.

The feed points committed with 05_power_grid were not the script's output on
the routed layout. They had been computed on the 21.6 um mesh of the earlier
grid, and they gave the recorded 2.92% / 2.42%. On the same DEF the script
without offset gives 2.72% / 2.29%.

Sweep over one pitch
--------------------

``signoff run CONFIG --only power,ir`` ran on the routed DEF of the build
recorded in 07_hold_eco (7928756) for each offset, with a copy of the
configuration outside the tree that keeps the name dsc_culler, so that the
locked limits apply. A run took 7 to 9.5 minutes with 4 cores and peaked at
1.5 GB, and two ran side by side. The last two columns come from the
sign-off's own solver script rerun on the rebuilt layout with the new grid
(below), fed at the same offsets.

.. list-table::
   :header-rows: 1

   * - Offset x, y (um)
     - VDD
     - VSS
     - VDD, new grid
     - VSS, new grid
   * - 0, 0
     - 2.72%
     - 2.29%
     - 2.31%
     - 2.01%
   * - 0, 12.5
     - 2.25%
     - 1.83%
     - 1.77%
     - 1.49%
   * - 0, 25
     - 2.77%
     - 2.37%
     - 2.45%
     - 2.09%
   * - 0, 37.5
     - 2.42%
     - 1.38%
     - 2.15%
     - 1.25%
   * - 12.5, 0
     - 2.35%
     - 3.26%
     - 2.00%
     - 2.94%
   * - 12.5, 12.5
     - 1.70%
     - 3.11%
     - 1.29%
     - 2.72%
   * - 12.5, 25
     - 2.51%
     - 3.20%
     - 2.24%
     - 2.90%
   * - 12.5, 37.5
     - 2.03%
     - 2.95%
     - 1.80%
     - 2.55%
   * - 25, 0
     - 2.27%
     - 2.75%
     - 1.92%
     - 2.46%
   * - 25, 12.5
     - 1.16%
     - 2.60%
     - 1.09%
     - 2.23%
   * - 25, 25
     - 2.49%
     - 2.76%
     - 2.24%
     - 2.48%
   * - 25, 37.5
     - 1.85%
     - 2.39%
     - 1.73%
     - 2.04%
   * - 37.5, 0
     - 3.39%
     - 2.41%
     - 2.90%
     - 2.13%
   * - 37.5, 12.5
     - 3.08%
     - 2.17%
     - 2.49%
     - 1.82%
   * - 37.5, 25
     - 3.49%
     - 2.45%
     - 3.02%
     - 2.19%
   * - 37.5, 37.5
     - 3.18%
     - 1.89%
     - 2.81%
     - 1.59%

The worst point is always one of the two register files at the east edge,
u_sequencer.u_leaf_queue.u_ram in the south-east corner or
u_sequencer.u_work_queue.u_ram in the north-east corner, except at the low
figures. Because the points snap to straps 5.4 um apart, the lattice takes
about 40 distinct column sets and 22 row sets per rail, and a 12.5 um step
misses the worst of them. The solver script was therefore rerun with the
sign-off's power on every column set at the worst row set, every row set at
the worst column set and the pairs around the worst, 148 solutions in all.
The worst phases are:

.. list-table::
   :header-rows: 1

   * - Rail
     - Offset x, y (um)
     - Feed points
     - Drop, solver
     - Drop, sign-off run
   * - VDD
     - 29.5, 21.5
     - 8, nearest at (183.98, 65.18)
     - 3.98%
     - 3.97%, 25.0 mV
   * - VSS
     - 4.5, 47.75
     - 8, nearest at (181.38, 67.98)
     - 3.88%
     - 3.87%, 24.4 mV

At these phases one lattice column falls just east of the die and one row
just north of it, so the nearest bump of the rail lies 55 um from the
work-queue register file. The VSS case is the same lattice position shifted
by the half pitch. Each window is narrow, 0.43 um in y for VDD and 0.68 um in
x for VSS. The solver figures are from the DEF of 7928756 and the sign-off
runs from the rebuilt DEF of 504f438, whose grid is the same.

Cause
-----

Near the VDD worst phase the solver script was rerun with single layers made
ideal or given half their resistance. The drop follows M8, which carries the
current east along 43 um from the last bump column to the corner, and then
M9, which carries it north along 34 um:

.. list-table::
   :header-rows: 1

   * - Change to the old grid, VDD
     - Offset x, y (um)
     - Drop, unchanged
     - Drop, changed
   * - M8 ideal / half its resistance
     - 31, 25
     - 3.78%
     - 1.12% / 2.64%
   * - M9 ideal / half its resistance
     - 31, 25
     - 3.78%
     - 2.17% / 3.30%
   * - M8 and M9 resistance scaled to 1.7 um straps
     - 31, 25
     - 3.78%
     - 3.61%
   * - M4 ideal (the register files' supply pins)
     - 29.5, 21.5
     - 3.98%
     - 3.71%
   * - V5 to V7 ideal
     - 29.5, 21.5
     - 3.98%
     - 3.67%

With ideal feeds added on the six crossings of the VDD M9 strap over the
leaf-queue register file, its drop at offset 0 fell from 17.1 mV to 2.8 mV,
so most of the drop lies in the mesh between the bumps and the east band,
not in the stacks over the macro. The mesh cannot be made much denser. The
deck limits M8 and M9 to 2 um, and straps that wide need 1 um of spacing, so
two straps of 1.7 um fill the 5.4 um pitch that the M6 pairs and the via
stacks set.

Changes
-------

Two changes were built, each from the floorplan through routing, ECO and
GDS, in 4.9 to 5.3 minutes at 4 threads. A rebuild with the old grid gave a
DEF identical to the working build of 504f438, so the columns below differ
only by the grid.

1. M8 and M9 straps 1.7 um wide instead of 1.6 um, at the same pitch and
   centres for VSS (VDD moves 0.1 um).
2. In addition, the register files' own M5 straps at a 0.54 um pitch
   instead of 1.08 um, over the macros only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old grid
     - Change 1
     - Change 1 and 2 (kept)
   * - Drop at the worst phase, VDD
     - 3.97%
     - 3.52%
     - 3.37%
   * - Drop at the worst phase, VSS
     - 3.87%
     - 3.67%
     - 3.52%
   * - Drop at offset 0, VDD / VSS
     - 2.71% / 2.28%
     - not run
     - 2.31% / 2.01%
   * - Router violations
     - 0
     - 0
     - 0
   * - Wire length (um)
     - 388,643
     - 388,520
     - 388,516
   * - Global route overflow (edges)
     - 6
     - 6
     - 6
   * - func setup at SS (ps)
     - +36.1
     - +33.5
     - +35.1
   * - func hold at SS / FF (ps)
     - +20.2 / +4.1
     - +19.1 / +2.7
     - +18.4 / +2.9
   * - shift hold at SS / FF (ps)
     - +23.4 / +6.0
     - +22.4 / +6.3
     - +23.1 / +6.9

The drop figures at the worst phase are sign-off runs, and the ones at
offset 0 come from the solver script. On this build the solver script gave
the old grid's 16 offsets of the sweep within 0.07 points of the table above.
Neither change puts the worst phase under 3%, and 3% there would need about
twice the M8 conductance. In the 86 phases solved on the kept grid, the drop
stays within 3% wherever a bump of each rail lies within 40 um of the centre
of each east register file, at (227.5, 17.9) um and (227.5, 99.6) um, and the
worst case inside 40 um is 2.72%. On the old grid that bound was 36 um.

``signoff/dsc_culler.toml`` now feeds each rail at its own worst phase. The
two lists come from two positions of the same bump map, which is right for a
check that solves each rail alone. On the current build this fails ir at
3.97% / 3.87%, and on the kept grid it would read 3.37% / 3.52%.

Not run
-------

- The whole sign-off, LVS, the routing and antenna checks and the rebuilt
  check on the new grid. The supply pins of the hand-off LEF widen with the
  mesh, so ``views/dsc_culler.lef`` must be rebuilt with ``make views``.
- The DRC deck ran on the new grid only on the 58 of 288 windows that the
  default seed draws, with no judged marker and 29,984 markers in the stock
  rules. The grid check passed.
- The working build was rebuilt at 504f438 during this work, so the sweep
  table and the worst-phase runs come from two builds of the same grid. Workload power read 47.34 to 47.49 mW on the first and
  47.04 mW on the second.
- Not every pair of column set and row set was solved. The search assumes
  that the worst column set and the worst row set combine, which the pairs
  around them support but do not prove.
