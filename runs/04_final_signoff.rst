Sign-off at the frozen RTL with the bump feed points
====================================================

Commit ab0111a, ``make signoff SIGNOFF_ARGS=--record`` in a clean clone: the
frozen RTL (2d2ca9f), the frozen outline, the structure and crossing entries,
and the supplies fed at the parent's bump points on a 50 um lattice (VSS
offset by half a pitch) instead of over every M9 pin shape. The layout is the
same as in 03_first_signoff, figure for figure. The run wrote
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL dsc_culler (not signed off): 26 passed; failed: ir; open: drc
   FAIL  ir   drop/VDD: 9.2435 % (at most 3), 58.2 mV at u_sequencer.u_leaf_queue.u_ram (227.534, 18.048)
              drop/VSS: 8.7084 % (at most 3), 54.9 mV at u_sequencer.u_work_queue.u_ram (227.534, 99.312)
   OPEN  drc  rule/M6.W.2: 119, rule/V7.M7.EN.1: 23 (pending)

.. list-table::
   :header-rows: 1

   * - Figure
     - 03_first_signoff
     - 04_final_signoff
   * - Checks passed
     - 24
     - 26 (structure, crossings now pass)
   * - Setup / hold slack (ps)
     - +29.6 / +4.8
     - +29.6 / +4.8
   * - Static IR drop, VDD / VSS
     - under 3% / 3.06%, fed over all M9 pin shapes
     - 9.24% / 8.71%, fed at the bumps
   * - Power at the workload (mW)
     - 47.4
     - 47.4

Fed at the bumps, the drop is three times the limit. The worst points are the
two register files against the east edge. The nearest VDD bump column lies at
x = 200 um, about 27 um west of them, and the lattice leaves a gap of 65 um
between the columns at 49 and 114 um, so the current of the east band and the
macros crosses the thin M9 and M8 mesh (1.6 um straps at a 21.6 um pitch)
sideways. The fix belongs to the grid: a denser or wider M8/M9 mesh, M5/M6
straps at a closer pitch over the east band, and bump columns placed over the
macros. It was not made in this run, and the drc markers on the via stacks,
which the same grid work must clear, stay pending.

The clock report (233.8 / 139.9 ps insertion, 20.3 / 16.0 ps skew at SS / FF),
the stall-path listing, the scan shift through the final netlist, the reset
simulation and the floorplan check on the final DEF passed.
