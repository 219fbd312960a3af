Sign-off of the four-lane derivative
====================================

``signoff run signoff/dsc_culler_quad.toml --record`` ran on the layout of
6b1b379 (the grid of ``18_four_lane_power_grid``), with its views copied into
``views/`` as this commit holds them. It gave
``SIGNOFF PASS dsc_culler_quad: 30 passed`` (record does not apply to the
recording run) in 35 minutes at four threads, and wrote the derivative's rows
of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two lanes (``15_closing_signoff``)
     - Four lanes
   * - Setup at SS, func
     - +33.5 ps
     - +33.1 ps
   * - Hold at FF / SS, func
     - +6.4 / +13.6 ps
     - +5.0 / +22.8 ps
   * - Placed cells / synthesized cells
     - 64,782 / 57,200
     - 80,902 / 71,552
   * - Cell area
     - 10,246 µm2
     - 12,482 µm2
   * - Die
     - 232.794 x 117.450 µm
     - 248.562 x 125.550 µm
   * - Power at SS (workload)
     - 47.06 mW
     - 53.02 mW
   * - IR drop at the worst phase, VDD / VSS
     - 2.86% / 2.95%
     - 2.61% / 2.73%
   * - Port skew, worst
     - 9.5 ps
     - 9.9 ps
   * - Wire length
     - 389,428 µm
     - 474,932 µm
   * - SLVT share of placed cells
     - 13.4%
     - 13.4%
   * - ``child_tests_per_lane_cycle``
     - 0.99
     - 0.966
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0

The DRC deck ran on 65 of the die's 325 windows (``20_drc_draws`` adds
further draws).

Project steps
-------------

Run with ``make BLOCK=dsc_culler_quad`` on the same layout:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``clock-report``
     - PASS. SS: insertion 234.1 to 261.8 ps (mean 246.8), skew 27.7 ps. FF:
       135.3 to 160.1 ps (mean 146.6), skew 24.8 ps. 15,713 register and 7
       macro clock pins.
   * - ``stall-paths``
     - PASS at SS and FF. 68 paths from 6 stall registers, worst at SS
       +336.8 ps (stall register to PYR0's address).
   * - ``view-check``
     - PASS. Every view reads 0.2 to 4.3 ps pessimistic against the flat
       block.
   * - ``scan-shift-final``
     - PASS, 20,141 bits through 8 chains
   * - ``check-floorplan-final``
     - PASS, starting utilization 53.92%
   * - ``equivalence-final``
     - EQUIVALENT, the routed netlist against the RTL, in 22 s
   * - ``reset-x``
     - PASS, 3,600 samples from 44.1 to 3,044.1 ns

Worst paths of func from ``make worst-paths``, in the layout tool's timer:

.. code-block:: text

   setup at SS
     31.9  u_base_setup.u_transform.a_left[112]   -> a_partial[140]        outside the loop
     32.2  g_lane[3].u_lane.stage5_v[12]           -> stage6_b[8]           5 lane3 -> 6 lane3
     33.0  u_base_setup.u_transform.a_left[10]    -> a_partial[9]          outside the loop
   hold at FF
      5.8  u_fill.write_data[124]                  -> u_fill.u_bank0.u_ram/wd_in[124]
      6.1  ray_valid                               -> u_ray_setup.busy
      6.3  u_base_setup.u_transform.h_result[7]   -> context_p0x[7]

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - Class
     - Two lanes
     - Four lanes
   * - Behind input ports
     - 1,777
     - 1,817
   * - On macro inputs or the logic in front of them
     - 1,269
     - 1,701
   * - On register data
     - 1,014
     - 1,757
   * - On scan links
     - 196
     - 261
   * - Total
     - 4,257
     - 5,536

The lanes double the register-to-register hold need inside the lane column,
and the derivative's pyramid macros are 16 µm further apart, so their inputs
take a third more buffers.

Mutants at a release
--------------------

The mutants check passed: 26 of 30 over all modules and 18 of 20 in control
logic, with the four-lane bench of ``tb/dsc_culler_quad_tb.sv`` catching the
work-queue read one cycle late (mutant 22). At a release the check counts the
design's own bench alone, which is the shared bench held unchanged for this
work: it catches 25 of 30 at four lanes against a bar of 26. A release run of
the earlier layout (``signoff run ... --release``) failed on exactly that,
``25 of 30 caught``. Three attempts were made:

1. The four-lane bench, which catches mutant 22 in every plain run.
2. Ten times the prover's patience, so that the possibly equivalent
   mutants 12 (-0 for +0 in lane 3's rounding) and 23 (the parent's valid
   held at 1) could be proved and replaced. Both stayed undecided.
3. A twelfth run of the shared bench, with another test or seed: all eleven
   tests at seeds 2 to 40, and seven of them up to seed 200, 7,925 runs on
   the five mutants, caught none. Instrumented runs showed that mutants 4 and
   12 are never triggered by the shared bench's stimulus, mutant 8 narrows the
   depth hull by one unit in the last place without changing a cull decision,
   mutant 22 shifts cycles within the latency bound, and mutant 23 changes
   no cycle count.

The derivative's release therefore stays open on mutants, with 25 of 30 by
the shared bench and 26 of 30 with its own bench.
