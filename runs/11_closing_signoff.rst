Closing sign-off at the frozen outline
======================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
f97a3ec, which holds the scan chains stitched by clock-gate group, the ECO in
OpenROAD's commands with its measured margins (``10_hold_buffers.rst``) and
the strengthened mesh with the feed points at the worst bump phase
(``08_ir_phase.rst``). The flow rebuilt a DEF identical to the working build's.
Every check passed except the IR drop, which is listed in ``signoff/pending``,
and every project step passed::

  PASS  slack        39 of 39 items passed, 636 s
  OPEN  ir           0 of 2 items passed, 1002 s
          open drop/VDD: 3.3727 % (at most 3), 21.2 mV at u_sequencer.u_work_queue.u_ram (227.534, 99.696)
          open drop/VSS: 3.5187 % (at most 3), 22.2 mV at u_sequencer.u_work_queue.u_ram (227.534, 99.312)
  PASS  drc          3 of 3 items passed, 1547 s
  PASS  goals        2 of 2 items passed, 0 s
          pass die_area_um2: 27342 (at most 27342)
  PASS  faults       3 of 3 items passed, 17 s
  N/A   record       30 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN dsc_culler (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, levels, record
  PASS clk_core at ss: insertion 248.2 ps and skew 23.5 ps within 350 and 80 ps
  PASS clk_core at ff: insertion 150.8 ps and skew 17.2 ps within 350 and 80 ps
  PASS every frozen stage at ss has its stall paths, all with positive slack
  PASS every frozen stage at ff has its stall paths, all with positive slack
  SCAN SHIFT PASS: 17225 bits through 8 chains
  RESET X PASS: 3600 samples from 44.1 ns to 3044.1 ns
  floorplan check passed
  PASS the view build/views/dsc_culler_ss.lib is within 1 ps optimistic and 10 ps pessimistic of the flat block
  PASS the view build/views/dsc_culler_shift_ff.lib is within 1 ps optimistic and 10 ps pessimistic of the flat block
  pass signoff-run
  pass clock-report
  pass stall-paths
  pass scan-shift-final
  pass reset-x
  pass check-floorplan-final
  pass view-check

``signoff-run`` counts as passed because an open item ends the command with
exit 0. The view check read every view 0.2 to 4.6 ps pessimistic against the
flat block, in both modes at both corners.

The three faults planted for the clock report and the stall-path listing (a
150 ps source latency, a 10 ps skew bound and a 500 ps clock) each made their
script fail, and their clean copies passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 07_hold_eco (7928756)
     - This run (f97a3ec)
   * - Placed cells
     - 74,862
     - 64,842
   * - Hold buffers
     - 14,382
     - 4,317
   * - Cell area (um2)
     - 11,084
     - 10,253
   * - Power at SS, workload (mW)
     - 47.5
     - 47.0
   * - Setup slack at SS, func (ps)
     - +30.5
     - +35.1
   * - Hold slack at FF / SS (ps)
     - +9.7 / +24.9
     - +6.0 / +18.0
   * - ``clk_core`` insertion at SS / FF (ps)
     - 239.0 / 141.8
     - 248.2 / 150.8
   * - ``clk_core`` skew at SS / FF (ps)
     - 20.9 / 14.6
     - 23.5 / 17.2
   * - Static IR drop, VDD / VSS
     - 2.92% / 2.42% (one phase)
     - 3.37% / 3.52% (worst phase)
   * - Wire length (um)
     - 382,496
     - 388,850
   * - SLVT share
     - 12.9%
     - 13.4%

Worst paths
-----------

From ``make worst-paths`` on the same layout, in the layout tool's timer with
one corner loaded and the sign-off parasitics. The loop cycle is the cycle of
the specification's culling loop (``doc/specification.rst``, Culling loop) in
which the register holds its value.

.. list-table:: Setup at SS, func
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Loop cycle
   * - 33.1
     - ``u_base_setup.u_transform.a3_left[52]``
     - ``u_base_setup.u_transform.a3_partial[61]``
     - outside the loop
   * - 34.0
     - ``u_base_setup.u_transform.g_sum[2].component[13]``
     - ``u_base_setup.u_transform.depth_partial[9]``
     - outside the loop
   * - 34.1
     - ``u_base_setup.u_transform.g_sum[2].component[71]``
     - ``u_base_setup.u_transform.depth_partial[34]``
     - outside the loop
   * - 34.2
     - ``g_lane[1].u_lane.stage7_b[10]``
     - ``g_lane[1].u_lane.stage8_x[13]``
     - 7 to 8, directed add to zero test
   * - 34.4
     - ``u_base_setup.u_transform.g_sum[2].component[13]``
     - ``u_base_setup.u_transform.depth_partial[7]``
     - outside the loop

Sign-off's own worst setup path is the lane path, at 35.1 ps in lane 0. The
base setup paths are partial products of the directed multipliers and the
depth sum of the t-interval, whose stage boundaries were set for a job every
8 cycles, and the lane path ends the directed adds of cycles 6 and 7, the
deepest logic of a lane. Each is limited by its own logic depth, not by wires
or skew. With more margin wanted, the next step would be to move a stage
boundary inside the base setup multiplier, which has spare cycles, and in the
lane to balance the two add stages by moving logic from cycle 7 into cycle 6,
argued by the retiming law of "Elementary Microarchitecture Algebra".

.. list-table:: Hold at FF, func and shift alike
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Loop cycle
   * - 6.0
     - ``u_base_setup.u_transform.late[19]``
     - ``u_base_setup.u_transform.later[19]``
     - outside the loop
   * - 6.1
     - ``u_base_setup.u_transform.late[11]``
     - ``u_base_setup.u_transform.later[11]``
     - outside the loop
   * - 6.1
     - ``u_base_setup.u_transform.late[3]``
     - ``u_base_setup.u_transform.later[3]``
     - outside the loop
   * - 6.7
     - ``u_base_setup.u_transform.late[5]``
     - ``u_base_setup.u_transform.later[5]``
     - outside the loop
   * - 7.2
     - ``u_base_setup.u_transform.late[10]``
     - ``u_base_setup.u_transform.later[10]``
     - outside the loop

These are direct register-to-register copies in base setup, one cell of logic
apart, and sign-off reads the first at 6.0 ps. They are limited by the ECO's
hold margin: the stage repaired them to 9 ps in its own extraction, and
OpenROAD's reads them about 3 ps lower. They meet hold with the 8 ps
uncertainty, and nothing more is planned for them.

.. list-table:: Setup at SS, shift
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Loop cycle
   * - 4,427.5
     - ``apb_paddr[6]``
     - ``u_apb.u_regs.config_data[4]``
     - outside the loop
   * - 4,437.3
     - ``apb_paddr[6]``
     - ``u_apb.u_regs.threshold[4]``
     - outside the loop
   * - 4,441.8
     - ``apb_paddr[6]``
     - ``u_apb.u_regs.config_data[5]``
     - outside the loop
   * - 4,442.1
     - ``apb_paddr[6]``
     - ``u_apb.u_regs.config_data[6]``
     - outside the loop
   * - 4,451.9
     - ``apb_paddr[6]``
     - ``u_apb.u_regs.threshold[6]``
     - outside the loop

In shift mode both clocks run at 10 ns, and the worst setup paths are the APB
address decode against its 5 ns input budget, with 4.4 ns to spare. The
worst hold paths in shift mode are the five of func mode above.

Not run here: the views in a real parent, and any check of the IR drop with
the chip's own bump map, which does not exist yet.
