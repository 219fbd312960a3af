East-band M6 and the IR drop at the worst bump phase
====================================================

After the two grid changes of ``08_ir_phase.rst`` the static drop at the worst
phase of the bump lattice was 3.37% on VDD and 3.52% on VSS, at the
work-queue register file in the north-east corner. M8 carries most of that
current east from the last bump column, and M8 and M9 already fill their
pitch at the deck's width and spacing limits. M6 runs in the same direction
as M8 with nearly the same sheet resistance in sign-off's solver (0.380 and
0.401 ohm per square), but the core pairs give it only 0.288 µm a rail in
every 5.4 µm. The third grid change puts more M6 into the east band, where
M6 has room: unlike M8, its spacing rule does not grow with length, and
straps up to 0.608 µm (an odd multiple of the 32 nm grid, under the 640 nm
limit) are legal.

What-if runs
------------

The sign-off's own solver script was rerun on the routed layout of the
previous build (that of ``11_closing_signoff``), fed at the worst phases,
with M6 shapes added by odb before the solve. Layer resistances scaled
uniformly stand in where noted.

.. list-table::
   :header-rows: 1

   * - Change
     - VDD
     - VSS
   * - none
     - 3.37%
     - 3.52%
   * - 0.544 µm M6 under each M8 strap, east of x = 180 µm
     - 3.03%
     - 3.16%
   * - the same east of x = 150 µm
     - 2.99%
     - 3.10%
   * - the same east of x = 120 µm / over the whole core
     - 2.97% / 2.97%
     - 3.08% / 3.08%
   * - 0.608 µm under M8, east of x = 150 µm
     - 2.96%
     - 3.07%
   * - M5 with half its resistance, whole core
     - not run
     - 3.47%

So most of the gain lies in the east 80 µm. A strap under each M8 strap
meets the stacks from M5 to M8 at their M6 landings, which are 0.6 µm tall
and centred on the M8 strap, so a 0.608 µm strap encloses them and adds no
jog. The rest of the east band's M6 is signal routing, so each further strap
needs vias of its own to M5.

Change
------

``flow/pdn.tcl`` adds, after the grid generator, over the east 81 µm of the
core (from x = 150.688 µm, about 1.6 bump pitches):

- an M6 strap of 0.608 µm under each M8 strap, enclosing its landings;
- a twin of each core M6 strap, 0.384 µm further from the other net, with a
  copy of each of its vias to M5;
- a strap of each net in the 2.1 µm between the two nets' landings, 0.3 µm
  from its own net's, with the same vias, except over the SRAMs, where
  signals have only M5 to M7.

Every strap breaks around any other M6 shape of the grid that it would come
closer to than 48 nm, and ends where the core pairs end, about 4.3 µm short
of the east pins. A first build without that rule left the routing with four
rect-only markers, where landings at the register files' grid edge sit off
the M8 centre, and a build with the middle straps over the SRAMs left one
V5 spacing marker above ``u_fill.u_bank1.u_ram``, and neither was kept.

Results
-------

Each build ran from the floorplan to GDS in a folder of its own, at 4
threads. The drop at the worst phases comes from ``signoff run --only
power,ir`` on each build, fed at the same phases. Layout figures come from
the flow's logs and reports, and ``signoff run --only
macros,grid,routing,drc,lvs`` passed on both new builds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grid of 08_ir_phase
     - Under M8 and twins
     - Kept: with middle straps
   * - Drop at the worst phase, VDD
     - 3.37%
     - 2.88%
     - 2.86%
   * - Drop at the worst phase, VSS
     - 3.52%
     - 2.98%
     - 2.95%
   * - M6 global-route resource
     - 604,026
     - 511,576
     - 480,363
   * - M6 global-route usage
     - 19.3%
     - 20.7%
     - 20.5%
   * - Global-route wire length (µm)
     - 515,691
     - 516,502
     - 516,876
   * - Tightest global-route area
     - 108%
     - 109%
     - 104%
   * - Router violations
     - 0
     - 0
     - 0
   * - func setup at SS (ps, final report)
     - +35.1
     - +34.5
     - +33.5
   * - func hold at SS / FF (ps, final report)
     - +18.4 / +2.9
     - +22.4 / +3.6
     - +13.5 / +4.0
   * - shift hold at SS / FF (ps, final report)
     - +23.1 / +6.9
     - +23.0 / +8.2
     - +24.0 / +6.8
   * - Workload power (mW)
     - 47.05
     - 47.06
     - 47.07

The timing views were rebuilt from the kept grid's layout, and the view check
read all four within 0.2 to 4.5 ps, pessimistic. The abstract LEF did not
change.

Phase sweep
-----------

The worst phase was searched again on the kept grid with the solver script,
over the same sets of feed points as in ``08_ir_phase.rst``: every distinct
column set at the worst row set, every row set at the worst column set, the
pairs around the worst and the 16 coarse offsets, 87 sets for VDD and 92 for
VSS, each snapped on the new build's DEF. The worst phases stay where they
were: the drop ran from 1.08% to 2.86% on VDD and from 1.18% to 2.95% on VSS,
and the next worst sets read 2.85% (VDD, offset 32.25, 21.5 µm) and 2.92%
(VSS, offset 4.5, 28.5 µm). On the build without the middle straps the same
sets gave at most 2.88% and 2.98%, at the same phases.

The committed configuration feeds the same phases as before. Its VDD points
had been written from the DEF of the grid with 1.6 µm straps and lay 0.1 µm
off the present straps' centres; they are now the script's output for the
present DEF.

Not run
-------

- The full sign-off on this grid, which the closing run covers.
- The DRC deck ran on the 58 windows of the default draw and the 58 of
  ``--seed 1``, out of 288, on both new builds. No judged marker was found.
- Phases between the solved sets. The search assumes, as before, that the
  worst column set and the worst row set combine.
