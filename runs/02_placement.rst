Placement at two lanes after the port-path fixes
================================================

Commit 2d2ca9f, ``make place LANES=2``: synthesis, floorplan, grid, scan swap,
global placement, stitching and detailed placement. Timing is at SS in
``func`` with ideal clocks, estimated wiring, 5% OCV, 10% on the SRAM views
and 27 ps of setup uncertainty. Commit 2ef5602 changed only how ``scan_in`` is
held in ``func`` and gave the same database, cell for cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - 01_first_synthesis
     - 02_placement
   * - Synthesized cells
     - 57,478
     - 57,200
   * - Placed cells
     - 59,597
     - 59,549
   * - Core (um)
     - 230.8 x 115.6
     - 230.6 x 115.3
   * - Utilization after placement
     - 55.2%
     - 55.4%
   * - SLVT share of placed cells
     -
     - 14.6%
   * - WNS / TNS (ps)
     - -46.9 / -82.9
     - -0.5 / -0.5
   * - Hold WNS, ideal clocks (ps)
     -
     - +6.1

The two port paths of the first run are gone. The worst path is now inside
base setup's transform, the front half of a directed multiply fed from a scan
flop's inverted output with a fanout of five:

.. code-block:: text

   Startpoint: u_base_setup.u_transform.a_left[66]$_DFF_P_
   Endpoint:   u_base_setup.u_transform.a_partial[91]$_DFF_P_
     a_left[66]/QN (SDFHx1_ASAP7_75t_L)     139.8   139.8
     ...
     a_partial[91]/D                                859.5   data arrival time
                                                    859.0   data required time
                                                     -0.5   slack (VIOLATED)

This is within the bar of 5% of the period (-45 ps). The scan flop's 200 ps
output slew on that net is left to repair after the clock tree, which sizes
drivers. Chains: seven on ``clk_core`` of 1,919 or 1,920 flops and one on
``clk_apb`` of 65. Nothing is routed yet, so overflow and DRC are not
measured.

The placed-design check passes in both modes, the floorplan check passes
(starting utilization 53.96%, aspect 1.9986) and catches all 14 of its bad
inputs, the placed netlist is proved equal to the RTL, and the early sign-off
run passes lock, placement (taps), constrained, exceptions and sdc.
