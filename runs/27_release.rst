Release sign-off of c674702
===========================

Release 1.3 is commit c674702. It holds the power recovery of
``26_power_recovery.rst`` (macro clock gates, threshold voltage by slack, RVT
hold buffers), the testbench of release 1.2 unchanged, and the sign-off
figures recorded for the new layouts.

Record
------

A clean checkout of b5cd18e, with a new build folder, ran
``make signoff SIGNOFF_ARGS=--record``. It took 48.0 minutes and peaked at
9.5 GB in one process, and wrote ``signoff.csv``, committed as c674702.

.. code-block:: text

   SIGNOFF PASS dsc_culler: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS dsc_culler_quad: 30 passed; not applicable: frozen, antenna, levels, record

Every project step passed for both blocks: ``signoff-run``,
``equivalence-final``, ``clock-report``, ``stall-paths``,
``scan-shift-final``, ``reset-x``, ``check-floorplan-final`` and
``view-check``. The record run of 2891bfa before it failed ``electrical`` at
two lanes (``26_power_recovery.rst``).

Release
-------

A clean checkout of c674702, with a new build folder, ran
``make signoff SIGNOFF_ARGS=--release``, which builds and signs off both
blocks side by side. It took 49.6 minutes and peaked at 9.5 GB in one
process.

.. code-block:: text

   dsc_culler
   PASS  slack        39 of 39 items passed, 441 s
   PASS  power        4 of 4 items passed, 1001 s
   PASS  ir           2 of 2 items passed, 1398 s
   PASS  drc          3 of 3 items passed, 1740 s
   PASS  mutants      2 of 2 items passed, 1887 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS dsc_culler: 31 passed; not applicable: frozen, antenna, levels

   dsc_culler_quad
   PASS  slack        39 of 39 items passed, 663 s
   PASS  power        4 of 4 items passed, 1360 s
   PASS  ir           2 of 2 items passed, 1732 s
   PASS  drc          3 of 3 items passed, 2009 s
   PASS  mutants      2 of 2 items passed, 2200 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS dsc_culler_quad: 31 passed; not applicable: frozen, antenna, levels

Every project step passed for both blocks. The goals check holds power at
30.365 mW against 42.3 and 37.203 mW against 47.7. At the release bars both
blocks caught 27 of 30 mutants over all modules and 18 of 20 in control
logic, the same draw and survivors as release 1.2's first draw. The routed
DEFs equal the record run's byte for byte:

.. code-block:: text

   50c3e70c88d715836513c6cccac19d90  build/flow/10_final.def
   0744e2324d9d0a0b9c41dca76b566644  build/dsc_culler_quad/flow/10_final.def

``signoff run --release --seed 2``, a second draw of mutants and sampled
points, ran on the record run's build of the same layouts: SIGNOFF PASS for
``dsc_culler`` with 27 of 30 and 20 of 20, and for ``dsc_culler_quad`` with
27 of 30 and 20 of 20. The survivors are those of release 1.2's second draw.

CI (``.ci/run`` with an empty HOME, in a fresh clone of c674702) passed 17
steps and failed none in 818 s.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dsc_culler``
     - ``dsc_culler_quad``
   * - Power at SS on the workload (goal)
     - 30.36 mW (42.3)
     - 37.20 mW (47.7)
   * - Setup slack at SS
     - +33.3 ps
     - +32.5 ps
   * - Hold slack at FF / SS
     - +5.7 / +23.9 ps
     - +0.5 / +22.5 ps
   * - IR drop VDD / VSS
     - 1.49% / 1.53%
     - 1.48% / 1.56%
   * - ``clk_core`` insertion max and skew at SS (clock report)
     - 261.7 ps, 18.6 ps
     - 286.3 ps, 33.8 ps
   * - ``clk_core`` insertion max and skew at FF (clock report)
     - 158.8 ps, 18.7 ps
     - 177.6 ps, 30.3 ps
   * - Stall-to-enable paths, least slack at SS
     - 61, +194.1 ps
     - 73, +244.1 ps
   * - Port registers from the mean arrival, worst corner
     - 9.8 ps (band 45.5)
     - 14.3 ps (band 45.5)
   * - Placed cells, SLVT share
     - 63,030, 8.6%
     - 77,783, 14.5%
   * - Mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 98.6% / 96.3%
     - 98.6% / 96.1%
   * - Throughput (``+test=workload``)
     - 0.99
     - 0.966
   * - Timing views against the flat block
     - 0.2 to 3.5 ps pessimistic
     - 0.2 to 8.2 ps pessimistic

Sign-off's rtl check proves 13,230 of 13,518 registers' next states at two
lanes and 15,370 of 15,786 at four, and rests the rest on 64 random runs of
20,000 cycles with no difference, as in release 1.2.
