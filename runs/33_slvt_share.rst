SLVT share on the final layout of every level
=============================================

The specification allows SLVT on at most 32% of the cells, and sign-off
measures no threshold-voltage mix, so the project's own scripts hold the bar.
Until 13c66c1 only synthesis compared the share with 32%. The placement and
final reports printed it, and nothing read the print, while the clock tree,
the repairs, the Vt swap and both ECOs change the mix after synthesis.

Fix
---

``scripts/vt_share.tcl`` reads a layout (DEF or database) and counts its
standard cells as synthesis counts its netlist: every cell but the macros.
Taps, fill and decap cells have no signal pin and are in no netlist, so they
are left out. It fails above 32% SLVT and on an input that it cannot read
(run once on a missing file: ``FAIL /nonexistent.def cannot be read``, exit 1).
It also fails where it finds no standard cell, which was not tried, and
``make`` fails it when no pass line is printed. ``make signoff`` runs it on the
final DEF of all four levels (``vt-share-final``).

``make vt-share-selftest`` runs it on the placed two-lane DEF, which must
pass, then on two bad inputs, which must fail. It is a CI step. In the CI run
below:

.. code-block:: text

   pass over_limit: FAIL SLVT on 32.50% of 60525 cells, over the limit of 32%
   pass tight_limit: FAIL SLVT on 11.32% of 60525 cells, over the limit of 5%

``over_limit`` makes LVT and RVT cells of the placed DEF SLVT until the share
is 32.5%, and ``tight_limit`` lowers the limit to 5%.

Run
---

A clean checkout of 13c66c1, with a new, empty build folder, ran
``make signoff SIGNOFF_ARGS=--release``. It rebuilt the four levels' layouts,
signed them off and ran every project step, in 127.1 minutes, peaking at
11.6 GB in one process, and exited 0. For its first 25 minutes it shared the
machine with the CI run below, pinned to eight cores. The routed DEFs equal
those of release 1.4 (``32_release.rst``) byte for byte:

.. code-block:: text

   fcfea26cf6abb14df185c69b0a4f75f8  build/flow/10_final.def
   82d88ca8ceb370c22438e29f5dd99d05  build/dsc_culler_quad/flow/10_final.def
   25bcab9ed8bf27970fb99863357d8d4b  build/dsc_culler_eco/flow/10_final.def
   74c066d2a01d5bf771e296ff62309b8e  build/dsc_culler_quad_eco/flow/10_final.def

Verdicts:

.. code-block:: text

   SIGNOFF PASS dsc_culler: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS dsc_culler_quad: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS dsc_culler_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS dsc_culler_quad_eco: 31 passed; not applicable: antenna, levels, faults

The project's steps: 44 passed, none failed, the 40 of release 1.4 and
``vt-share-final`` at each level. Mutants caught: 90% of all and 90% of
control at every level (27 of 30 and 18 of 20). Sign-off's timing, power and
IR figures and the clock report's insertion and skew equal those of
``32_release.rst`` to the digits given there.

``vt-share-final``, from each level's log:

.. code-block:: text

   dsc_culler           cells 63877 (left out: 5 macros, 84589 taps, fill and decap cells)
                        PASS SLVT on 8.98% of 63877 cells, limit 32%
   dsc_culler_quad      cells 78878 (left out: 5 macros, 100628 taps, fill and decap cells)
                        PASS SLVT on 13.00% of 78878 cells, limit 32%
   dsc_culler_eco       cells 63877 (left out: 5 macros, 84589 taps, fill and decap cells)
                        PASS SLVT on 8.98% of 63877 cells, limit 32%
   dsc_culler_quad_eco  cells 78878 (left out: 5 macros, 100628 taps, fill and decap cells)
                        PASS SLVT on 13.00% of 78878 cells, limit 32%

.. list-table::
   :header-rows: 1

   * - Stage, two-lane base
     - SLVT share
     - Read by
   * - synthesis (this checkout)
     - 15.2% of 57,363 cells
     - synthesis, fails above 32%
   * - detailed placement
     - 11.32% of 60,525 cells
     - ``make vt-share``, in CI through its self-test
   * - final layout, both revisions
     - 8.98% of 63,877 cells
     - ``make vt-share-final`` in ``make signoff``

The metal-only ECO changes no master, so each revision 2 has its base's
share.

CI
--

``.ci/run`` on a fresh clone of d37ddac, with an empty HOME, pinned to seven
cores beside the run above: 29 passed, 0 failed, in 1,053 s.
