Release 1.4: all four levels from one clean checkout
====================================================

Release 1.4 is commit 83446fb. It holds the layouts of ``30_release.rst``
unchanged, the shift views written with ``scan_en`` free
(``31_shift_views_scan_en.rst``) and the ECO levels' equivalence proof below.
Release 1.3 is ``27_release.rst``; the record runs that wrote
``signoff.csv`` are in ``30_release.rst``.

Run
---

A clean checkout of 83446fb, with a new, empty build folder, ran
``make signoff SIGNOFF_ARGS=--release``. It built the four levels' layouts and
signed them off with every project step, two levels at a time, in 104.5
minutes, peaking at 10.0 GB in one process, and exited 0. The routed DEFs
equal those of ``30_release.rst`` byte for byte:

.. code-block:: text

   fcfea26cf6abb14df185c69b0a4f75f8  build/flow/10_final.def
   82d88ca8ceb370c22438e29f5dd99d05  build/dsc_culler_quad/flow/10_final.def
   25bcab9ed8bf27970fb99863357d8d4b  build/dsc_culler_eco/flow/10_final.def
   74c066d2a01d5bf771e296ff62309b8e  build/dsc_culler_quad_eco/flow/10_final.def

Verdicts, each level's last lines:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 1773 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS dsc_culler: 31 passed; not applicable: frozen, antenna, levels

   PASS  lock         3 of 3 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 2182 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS dsc_culler_quad: 31 passed; not applicable: frozen, antenna, levels

   PASS  lock         2 of 2 items passed, 2 s
   PASS  frozen       10 of 10 items passed, 127 s
   PASS  mutants      2 of 2 items passed, 2193 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS dsc_culler_eco: 31 passed; not applicable: antenna, levels, faults

   PASS  lock         2 of 2 items passed, 2 s
   PASS  frozen       8 of 8 items passed, 162 s
   PASS  electrical   13 of 13 items passed, 1015 s
   PASS  mutants      2 of 2 items passed, 2434 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS dsc_culler_quad_eco: 31 passed; not applicable: antenna, levels, faults

The project's steps, as ``make signoff`` listed them: 40 passed, none failed.

.. list-table::
   :header-rows: 1

   * - Step
     - ``dsc_culler``
     - ``dsc_culler_quad``
     - ``dsc_culler_eco``
     - ``dsc_culler_quad_eco``
   * - sign-off (``signoff-run``)
     - pass
     - pass
     - pass
     - pass
   * - patched synthesized netlist against patched RTL (``equivalence-synth``)
     - 
     - 
     - pass
     - pass
   * - routed netlist (``equivalence-final``)
     - pass, against the RTL, 16 s
     - pass, against the RTL, 20 s
     - pass, against the patched synthesized netlist, 11 s
     - pass, same, 12 s
   * - clock report, stall paths, scan shift, floorplan check
     - pass
     - pass
     - pass
     - pass
   * - four-state reset simulation (``reset-x``, ``reset-x-netlist``)
     - pass
     - pass
     - pass
     - pass
   * - revision-2 bench on the routed netlist (``bench-netlist``)
     - 
     - 
     - pass
     - pass
   * - timing views against the flat block (``view-check``), 20 group sides a view
     - pass, -4.1 to -0.3 ps
     - pass, -5.0 to -0.2 ps
     - pass, -4.1 to -0.2 ps
     - pass, -5.0 to -0.2 ps
   * - spare distance, change record
     - pass
     - pass
     - pass
     - pass

Figures
-------

From the sign-off reports of this run; clock figures from ``make
clock-report`` in it. The four-lane revision 2 is the layout with repeaters,
so its hold and clock figures differ from the layout without them in
``30_release.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3, two lanes
     - 1.4 base, two lanes
     - Revision 2, two lanes
     - 1.3, four lanes
     - 1.4 base, four lanes
     - Revision 2, four lanes
   * - Setup slack at SS (ps)
     - +33.3
     - +34.8
     - +34.8
     - +32.5
     - +32.7
     - +32.7
   * - Hold slack at FF / SS (ps)
     - +5.7 / +23.9
     - +8.7 / +28.9
     - +6.8 / +28.8
     - +0.5 / +22.5
     - +8.9 / +29.4
     - +8.7 / +29.4
   * - Power at SS, workload (mW)
     - 30.36
     - 30.37
     - 30.37
     - 37.20
     - 37.36
     - 37.36
   * - Static IR drop, worst rail (%)
     - 1.53
     - 1.50
     - 1.50
     - 1.56
     - 1.56
     - 1.56
   * - ``clk_core`` insertion max at SS / FF (ps)
     - 261.7 / 158.8
     - 252.7 / 153.0
     - 252.7 / 153.0
     - 286.3 / 177.6
     - 285.8 / 178.0
     - 285.5 / 177.8
   * - Skew at SS / FF (ps)
     - 18.6 / 18.7
     - 20.1 / 15.1
     - 20.1 / 15.1
     - 33.8 / 30.3
     - 31.2 / 26.7
     - 30.6 / 26.4
   * - Placed cells
     - 63,030
     - 63,877
     - 63,877
     - 77,783
     - 78,878
     - 78,878
   * - Mutants, all / control (%)
     - 90 / 90
     - 90 / 90
     - 90 / 90
     - 90 / 90
     - 90 / 90
     - 90 / 90

The two-lane revision 2's hold at FF, 6.8 ps, is on a shift path; its func
hold at FF is 8.7 ps. Every level caught 27 of 30 mutants over all modules
and 18 of 20 in control logic, with the same survivors as the bases, as in
release 1.3's first draw.

The change
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dsc_culler_eco``
     - ``dsc_culler_quad_eco``
   * - Cells added, removed, moved, resized (sign-off's frozen check)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted (sign-off), nets with changed wiring (``eco-record``)
     - 83, 83
     - 91, 91
   * - Spare cells used
     - 38
     - 41, three of them buffers as repeaters
   * - New wire on M2, M3, M4 (µm)
     - 196, 478, 515
     - 190, 603, 663
   * - Nets whose wire changed on M5, M6, M7
     - 6, 3, 0
     - 7, 4, 3
   * - Layers held by ``[frozen] layers``, all unchanged
     - V6, M7, V7, M8, V8, M9
     - V7, M8, V8, M9
   * - Spare flops named for the proof (``eco_names/names.txt``)
     - ``spare_g42_flop_0``, ``spare_g45_flop_0``, ``spare_g05_flop_1``
     - ``spare_g47_flop_0``, ``spare_g50_flop_0``, ``spare_g06_flop_0``

The nets changed above M4, six at two lanes and seven at four, are nets that
the change gives a load (the taps of counter events and of
``apb_pwdata[1]``, and at four lanes a wired spare flop's output) or takes one
from (the old data nets of the rewired event registers), and whose old wire
ran on M5 and up. The router routes such a net anew below M5, so its upper
wire goes; the nets with upper wire that the change leaves alone are held as
special nets and keep theirs.

Equivalence of the ECO netlists
-------------------------------

The proof of the routed ECO netlist against the patched RTL ended
``INCONCLUSIVE (exit 2)``: the base's synthesis stages, which guide that proof,
do not fit the patched RTL, and without them the checker found no relation
between the registers, with or without the spare flops named. At the ECO
levels ``equivalence-final`` therefore proves the routed netlist, with the
three wired spare flops named after their registers by their D nets
(``eco/register_names.py``), against the patched synthesized netlist, and
``equivalence-synth`` proves that netlist against the patched RTL.

Made to fail, on the two-lane ECO layout (the same DEF) in the main build,
each by the same job by hand:

.. list-table::
   :header-rows: 1

   * - Candidate
     - Verdict
   * - routed netlist, spare flops named
     - EQUIVALENT (exit 0), 12 s
   * - routed netlist, spare flops not named
     - INCONCLUSIVE (exit 2)
   * - named, with ``freeze_counters`` and ``config_data[8]`` swapped
     - INCONCLUSIVE (exit 2)
   * - named, with the spare NOR2 of counter 0's event gate read as a NAND2
     - INCONCLUSIVE (exit 2)

Only exit 0 passes. ``make eco-selftest`` fails ``eco/register_names.py`` on
a spare flop that the ECO did not wire (``tests/cases/eco/names_unwired.v``).

CI
--

``.ci/run`` with an empty HOME, in a fresh clone of 83446fb, passed 28 steps and
failed none in 778 s. Its ``eco-selftest`` step ran the new failing case of
``eco/register_names.py``.
