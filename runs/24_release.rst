Release sign-off of f47713f
===========================

Release 1.2 is commit f47713f. It holds the testbench of
``22_release_testbench.rst`` with its recorded bench figures and the rules of
``23_content_builds.rst``, and no change to the RTL, the constraints or the
layout scripts since release 1.1. A clean checkout of it, with a new build
folder, ran ``make signoff SIGNOFF_ARGS=--release``, which builds and signs off
both blocks side by side. It took 44.8 minutes and peaked at 10.4 GB in one
process.

.. code-block:: text

   dsc_culler
   PASS  slack        39 of 39 items passed, 612 s
   PASS  ir           2 of 2 items passed, 1286 s
   PASS  drc          3 of 3 items passed, 1644 s
   PASS  mutants      2 of 2 items passed, 1795 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS dsc_culler: 31 passed; not applicable: frozen, antenna, levels

   dsc_culler_quad
   PASS  slack        39 of 39 items passed, 408 s
   PASS  ir           2 of 2 items passed, 1330 s
   PASS  drc          3 of 3 items passed, 1998 s
   PASS  mutants      2 of 2 items passed, 2205 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS dsc_culler_quad: 31 passed; not applicable: frozen, antenna, levels

Every project step passed for both blocks: ``signoff-run``,
``equivalence-final``, ``clock-report``, ``stall-paths``,
``scan-shift-final``, ``reset-x``, ``check-floorplan-final`` and
``view-check``.

The routed DEFs are those of release 1.1 byte for byte:

.. code-block:: text

   46df9dd12b0acb172804a110604bbf23  build/flow/10_final.def
   2ebed6946417c21f9ee5d52f1354e980  build/dsc_culler_quad/flow/10_final.def

Mutants at a release
--------------------

.. list-table::
   :header-rows: 1

   * - Draw
     - Block
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - first
     - ``dsc_culler``
     - 27 (one more proved equivalent)
     - 18
   * - first
     - ``dsc_culler_quad``
     - 27
     - 18
   * - second
     - ``dsc_culler``
     - 27
     - 20
   * - second
     - ``dsc_culler_quad``
     - 27
     - 20

The first draw is this run's. For the second, ``signoff run --release --seed 2``
ran on the same checkout and build for each block, and gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1781 s
   SIGNOFF PASS dsc_culler: 31 passed; not applicable: frozen, antenna, levels
   PASS  mutants      2 of 2 items passed, 2129 s
   SIGNOFF PASS dsc_culler_quad: 31 passed; not applicable: frozen, antenna, levels

The survivors of both draws, each with the reason that no test can catch it,
are listed in ``22_release_testbench.rst``.

CI (``.ci/run`` with an empty ``HOME``, in a fresh clone of f47713f) passed
16 steps of 16 in 768 s.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dsc_culler``
     - ``dsc_culler_quad``
   * - setup at SS / hold at FF / hold at SS
     - +33.5 / +6.4 / +13.6 ps
     - +33.1 / +5.0 / +22.8 ps
   * - ``clk_core`` insertion at SS (min, mean, max)
     - 227.1, 234.2, 248.4 ps
     - 234.1, 246.8, 261.8 ps
   * - ``clk_core`` insertion at FF (min, mean, max)
     - 134.9, 141.8, 152.0 ps
     - 135.3, 146.6, 160.1 ps
   * - skew at SS / FF
     - 21.3 / 17.0 ps
     - 27.7 / 24.8 ps
   * - static IR drop, VDD / VSS
     - 2.86% / 2.95%
     - 2.61% / 2.73%
   * - power, workload
     - 47.06 mW
     - 53.02 mW
   * - placed cells
     - 64,782
     - 80,902
   * - timing views against the flat block
     - 0.2 to 4.5 ps pessimistic
     - 0.2 to 4.3 ps pessimistic
   * - scan chains 0 to 6 / 7 (flops)
     - 1,919 or 1,920 / 65
     - 2,243 or 2,244 / 65
   * - coverage, lines / branches
     - 98.6% / 96.3%
     - 98.6% / 96.1%

Not run in this release: the further DRC draws of ``make drc-draws``, which
stand as in ``20_drc_draws_and_ci.rst`` for these same layouts.
