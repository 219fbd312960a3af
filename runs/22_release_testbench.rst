Testbench for the release bars
==============================

At release 1.1 the four-lane block failed only the mutant bar of a release.
A release counts the design's own testbench alone, and the issue-schedule
check sat in a second, four-lane testbench, so the design's testbench caught
25 of 30 drawn mutants against a bar of 26 (``21_release.rst``).

The schedule check is now ``+test=schedule`` in ``tb/dsc_culler_tb.sv``. It
reads ``LANES`` from ``PARAMS`` and times every candidate beat of a job that
runs alone against a plan of one parent per cycle and a 14-cycle loop at four
lanes, or one parent per two cycles and a 15-cycle loop at two. Both design
files list it, which makes twelve runs, so every later case went into an
existing run. The loop length was checked by planting its neighbours:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Loop of the plan
     - Result
   * - 4
     - 13 / 14 / 15 cycles
     - fail / pass / fail
   * - 2
     - 14 / 15 / 16 cycles
     - fail / pass / fail

Each survivor was then simulated on its own, with sign-off's mutant build and
the testbench, and given a directed case where its change can reach a port or
a counter. Cases added, each after the existing ones of its run, so that no
earlier random draw moved:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Run
     - Case
     - Catches
   * - ``+test=schedule``
     - issue schedule, cycle by cycle
     - work-queue read one cycle late (four lanes)
   * - ``+test=cull``
     - depth bound exactly at a negative t-max, in all six vertex orders
     - depth hull narrowed by one unit in the last place
   * - ``+test=special``
     - a dominant direction component of 1.5 x 2^-125, which gives an Sz
       near 2^124, finite, tested normally
     - exponent 0xfb taken as special in ray setup (second draw)
   * - ``+test=special``
     - an S.y bound that underflows to zero; NaN payloads below the
       internal fraction in every FP32 field
     - none: they reach two survivors whose changes cannot show (below)
   * - ``+test=both_resets``
     - both resets released with ``scan_mode`` high: the ports open at the
       second ``clk_core`` edge and an APB read completes without wait state
     - APB reset bypass inverted in scan mode (second draw)
   * - ``+test=latency``
     - 16 rays offered back to back, at most 8 cycles each
     - ``ray_ready`` closed in ray setup's last step (second draw)
   * - ``+test=apb_reset``
     - cycles of other slaves on the bus (``apb_psel`` low) between register
       reads, with jobs running
     - none of the drawn ones; seen to fail on a select decoded from
       ``apb_psel || apb_penable``

Each new check was seen to fail: the depth, Sz and NaN cases on a wrong input
of their own (their model check reports it), the schedule on a loop one cycle
off, and the scan-mode and rate checks on their mutants.

Results
-------

``signoff run --only design,bench,coverage,gatesim,mutants`` on 58d0724, and
``--only mutants --seed 2`` before and after the second set of cases. Gate
simulation used the netlists of the release 1.1 layouts, which the release
rebuilds byte for byte.

.. list-table::
   :header-rows: 1

   * - Draw
     - Block
     - Before (all / control)
     - After (all / control)
   * - first
     - ``dsc_culler``
     - 27 / 18 of 20 (release 1.1)
     - 27 / 18
   * - first
     - ``dsc_culler_quad``
     - 25 / 18 (release 1.1)
     - 27 / 18
   * - second (``--seed 2``)
     - ``dsc_culler``
     - 25 / 20 (testbench of 41ec517)
     - 27 / 20
   * - second (``--seed 2``)
     - ``dsc_culler_quad``
     - 25 / 19 (testbench of 41ec517)
     - 27 / 20

The bars are 26 of 30 and 14 of 20. In the first draw of the two-lane block
one more mutant was proved equivalent and replaced, as at release 1.1.

.. code-block:: text

   dsc_culler       lines 98.621 % (1001 of 1015), branches 96.341 % (395 of 410)
   dsc_culler_quad  lines 98.626 % (1005 of 1019), branches 96.088 % (393 of 409)
   both             gatesim 24 of 24 items passed (12 runs on the synthesized
                    and the final netlist, from three random starts and all ones)

The twelve runs take 2.4 to 2.7 s of simulation in either configuration. Every
recorded bench figure is unchanged, and ``--only bench --record`` added the
schedule run's figure (``bench_schedule_lead_cycles``, 38 at two lanes and 37
at four).

Survivors
---------

Every survivor was simulated alone in all twelve runs from zero, all-ones and
random starts, and every port traced in every cycle of its clock matched the
unmutated build's.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Change
     - Where
     - Why no test can catch it
   * - APB ``stale`` flag's condition held
     - first draw, both
     - It differs only after an APB reset shorter than the 44 ns minimum
       (2 and 5 ns resets catch it, 10 ns and longer do not).
   * - work-queue read one cycle late
     - first draw, two lanes
     - It happens only when both landing entries are full as the head pops.
       At two lanes the next pop is at least two cycles away, so no cycle
       moves.
   * - parent stage's valid held at 1
     - first draw, both
     - The lanes use the valid only to enable their clock gates, and the
       sequencer takes survivors by its own tags. Power alone changes.
   * - -0 for +0 in lane 3's S.y upper rounding
     - first draw, four lanes
     - S enters only the sum S + V, where a zero adds nothing, and a zero
       sum always rounds to +0. ``+test=special`` reaches it six times.
   * - clock-gate enable of the ray queue's last entry
     - first draw (control), both
     - It matters only with 64 rays queued. Base setup holds the head ray
       in its own register, so at most 63 are queued (measured in
       ``+test=banks``).
   * - reset term of tag stage 6's clock gate
     - first draw (control), both
     - The stage's valid clears one cycle later, inside a reset of 48 cycles
       or more.
   * - counter request's next state outside its wait state
     - second draw, both
     - It differs only while a configuration write waits, when APB holds
       ``apb_psel``, ``apb_pwrite`` high and the address, and the changed
       branch then leaves the request alone.
   * - origin y's NaN with a payload below bit 13 made infinite
     - second draw, both
     - Ray setup already marks the job special from the FP32 exponent, and a
       special job accepts every child whatever its geometry.
   * - sign of a NaN from base setup's adder
     - second draw, two lanes
     - Finite inputs never give the adder a NaN (no +inf lower or -inf upper
       bound, and 0 x inf is 0), so such a job is already special.
   * - lane 3's X lower bound exponent bit 6 held at 1
     - second draw, four lanes
     - The bound is used only for X.lower > 0, and the change keeps its sign
       and leaves it non-zero. Of 1,274 cycles with a changed bound, none
       changed a decision.
