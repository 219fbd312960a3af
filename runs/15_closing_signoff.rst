Closing sign-off with the east-band M6
======================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
ec67cce, which adds the east-band M6 straps of ``13_east_band_m6.rst`` to
the layout of ``11_closing_signoff`` and feeds the IR analysis at the same
worst bump phases. The flow rebuilt a DEF identical to the working build's.
Every check of the sign-off command passed, with nothing pending, and every
project step passed. The run took 34.5 minutes and peaked at 8.7 GB::

  PASS  slack        39 of 39 items passed, 718 s
  PASS  ir           2 of 2 items passed, 861 s
          note: static, with ideal supplies: VDD at the 8 points of power.sources; VSS at the 8 points of power.sources
  PASS  clocks       16 of 16 items passed, 1446 s
  PASS  drc          3 of 3 items passed, 1467 s
          note: the deck ran on 58 of the die's 288 windows; --seed draws others
          note: 30273 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       3 of 3 items passed, 12 s
  N/A   record       30 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dsc_culler: 30 passed; not applicable: frozen, antenna, levels, record
  PASS clk_core at ss: insertion 248.4 ps and skew 21.3 ps within 350 and 80 ps
  PASS clk_core at ff: insertion 152.0 ps and skew 17.0 ps within 350 and 80 ps
  PASS every frozen stage at ss has its stall paths, all with positive slack
  PASS every frozen stage at ff has its stall paths, all with positive slack
  SCAN SHIFT PASS: 17225 bits through 8 chains
  RESET X PASS: 3600 samples from 44.1 ns to 3044.1 ns
  floorplan check passed
  pass signoff-run
  pass clock-report
  pass stall-paths
  pass scan-shift-final
  pass reset-x
  pass check-floorplan-final
  pass view-check

The IR check read 2.86% on VDD and 2.95% (18.6 mV) on VSS, both at the
work-queue register file. The view check read all four timing views 0.2 to
4.5 ps pessimistic against the flat block. The three planted faults made the
clock report and the stall-path listing fail, and their clean copies passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 11_closing_signoff (f97a3ec)
     - This run (ec67cce)
   * - Placed cells
     - 64,842
     - 64,782
   * - Hold buffers (``make hold-buffers``)
     - 4,317
     - 4,257
   * - Cell area (um2)
     - 10,253
     - 10,246
   * - Power at SS, workload (mW)
     - 47.05
     - 47.06
   * - Setup slack at SS, func (ps)
     - +35.1
     - +33.5
   * - Hold slack at FF / SS (ps)
     - +6.0 / +18.0
     - +6.4 / +13.6
   * - ``clk_core`` insertion at SS / FF (ps)
     - 248.2 / 150.8
     - 248.4 / 152.0
   * - ``clk_core`` skew at SS / FF (ps)
     - 23.5 / 17.2
     - 21.3 / 17.0
   * - Port skew, worst (ps)
     - not recorded
     - 9.5
   * - Static IR drop at the worst phase, VDD / VSS
     - 3.37% / 3.52%
     - 2.86% / 2.95%
   * - Wire length (um)
     - 388,850
     - 389,428
   * - SLVT share of placed cells
     - 13.4%
     - 13.4%

The hold buffers of this layout by class: 1,777 behind input ports, 1,269
on macro inputs or the logic in front of them, 1,014 on register data and
196 on scan links (109 of them between different clock gates).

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
   * - 32.9
     - ``g_lane[0].u_lane.stage7_b[10]``
     - ``g_lane[0].u_lane.stage8_x[13]``
     - 7 to 8, directed add to zero test
   * - 33.5
     - ``u_base_setup.u_transform.e_operands[1]``
     - ``u_base_setup.u_transform.m1_partial[21]``
     - outside the loop
   * - 33.7
     - ``u_base_setup.u_transform.a_right[32]``
     - ``u_base_setup.u_transform.a_partial[38]``
     - outside the loop
   * - 34.0
     - ``u_sequencer.read_stage[9]``
     - ``u_parent.stage1_v_product[10]``
     - 1 to 2, queue read to parent vertex products
   * - 34.4
     - ``u_sequencer.read_stage[9]``
     - ``u_parent.stage1_v_product[12]``
     - 1 to 2, as above

Sign-off's own worst setup path reads 33.5 ps. The lane path ends the
directed adds of cycles 6 and 7, the deepest logic of a lane, and the base
setup paths are partial products of its multipliers, as in
``11_closing_signoff.rst``. The new pair runs from the sequencer's read
stage into the parent's vertex products, cycles 1 to 2 of the loop, and was
not taken apart here. For the lane and base setup paths the next steps are
those of that record: a stage boundary moved inside the
base setup multiplier, which has spare cycles, and logic moved from cycle 7
into cycle 6 of the lane, argued by the retiming law of "Elementary
Microarchitecture Algebra".

.. list-table:: Hold at FF, func and shift alike
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Loop cycle
   * - 6.6
     - ``u_base_setup.u_transform.late[20]``
     - ``u_base_setup.u_transform.later[20]``
     - outside the loop
   * - 6.9
     - ``u_base_setup.u_transform.late[18]``
     - ``u_base_setup.u_transform.later[18]``
     - outside the loop
   * - 7.1
     - ``u_fill.write_data[42]``
     - ``u_fill.u_bank1.u_ram/wd_in[42]``
     - outside the loop
   * - 7.1
     - ``u_base_setup.u_transform.late[38]``
     - ``u_base_setup.u_transform.later[38]``
     - outside the loop
   * - 7.1
     - ``u_base_setup.u_transform.context_ray_id[5]``
     - scan input of ``u_base_setup.u_transform.later[3]``
     - outside the loop

Sign-off reads the first at 6.4 ps. The copies in base setup are one cell of
logic apart and limited by the ECO's 9 ps hold margin, which OpenROAD's
extraction reads 2 to 3 ps lower, and the SRAM write-data input by the
macro's 50 ps hold time. Every end meets hold with the 8 ps uncertainty, and
nothing more is planned for them. In shift mode the worst setup paths are
the APB address into the configuration registers, over 4.4 ns clear at SS.

Not run
-------

The DRC deck ran on the 58 windows of the default draw. A plain ``make
signoff`` and the release sign-off from a clean checkout of the commit that
holds this record are in ``16_release.rst``.
