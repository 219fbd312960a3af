Release 1.4: spare cells and revision 2
=======================================

Release 1.4 puts spare cells into the base layers of both blocks and adds
revision 2 of each as a metal-only ECO of its base's routed layout, four levels
in all: ``dsc_culler`` and ``dsc_culler_quad`` (revision 1, with spares) and
``dsc_culler_eco`` and ``dsc_culler_quad_eco`` (revision 2). The RTL and
testbench of the base are release 1.3's. Revision 2's changes are
``eco/rtl.patch`` and ``eco/tb.patch``, and its netlist change is
``eco/rev2.py``.

Record
------

The layouts of 521a16a were signed off with ``--record``, one run a level,
with the checks that give the recorded figures (bench, size, placement,
routing, power, slack, exceptions, constrained, sdc). Each run gave
``SIGNOFF PARTIAL`` with 9 passed, and together they wrote ``signoff.csv``,
committed as 7546ca9. Their routed DEFs are byte for byte those of the
release run below.

A first attempt at ``--release --record`` was refused by the sign-off command
("CI and releases compare figures with the record; write it in a run of your
own"), and a record run with all four levels side by side lost the four-lane
run to the machine's memory, so sign-off now runs two levels at a time.

Figures
-------

From the record runs; clock figures from ``make clock-report`` on the same
layouts. Release 1.3 is ``27_release.rst``.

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
     - +7.9 / +29.4
   * - Power at SS, workload (mW)
     - 30.36
     - 30.37
     - 30.37
     - 37.20
     - 37.36
     - 37.36
   * - ``clk_core`` insertion max at SS / FF (ps)
     - 261.7 / 158.8
     - 252.7 / 153.0
     - 252.7 / 153.0
     - 286.3 / 177.6
     - 285.8 / 178.0
     - 285.4 / 177.7
   * - Skew at SS / FF (ps)
     - 18.6 / 18.7
     - 20.1 / 15.1
     - 20.1 / 15.1
     - 33.8 / 30.3
     - 31.2 / 26.7
     - 30.7 / 26.4
   * - Placed cells
     - 63,030
     - 63,877
     - 63,877
     - 77,783
     - 78,878
     - 78,878
   * - Wire length (mm)
     - 383.7
     - 388.8
     - 389.6
     - 474.8
     - 478.7
     - 479.7

The two-lane base's hold at FF of revision 2, 6.8 ps, is on a shift path; its
func hold at FF is 8.7 ps, as in the base. The bases hold 885 and 1,005 spare
cells in 59 and 67 groups (1.39% and 1.27% of the cells), and no logic cell
lies farther than 16.50 and 17.24 µm from a group (``make
spare-distance-final``). The ECO used 38 of them at each lane count, from 13
groups.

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
   * - Nets with changed wiring (``scripts/def_layers.py``)
     - 83
     - 87
   * - Spare cells used, groups
     - 38, 13
     - 38, 13
   * - New wire on M2, M3, M4
     - 196, 478, 515 µm
     - 191, 551, 710 µm
   * - Nets whose wire changed on M5, M6, M7
     - 6, 3, 0
     - 7, 4, 3
   * - Layers held by ``[frozen] layers``
     - V6, M7, V7, M8, V8, M9
     - V7, M8, V8, M9

The change's new wiring is all on M2 to M4. The wire that changed higher up
is the old wire of the few long nets whose pins the change moves (the event
nets of counters far from the APB block, the port bit's buffered net), which
the router routes anew below M5 (``29_eco_trial.rst``). Keeping their upper
wire would need the database's wire edited segment by segment, which was not
tried.

Release
-------

A clean checkout of 7546ca9, with a new build folder, ran
``make signoff SIGNOFF_ARGS=--release``. It built the four levels' layouts,
whose routed DEFs equal those of the record runs byte for byte, and signed off
both bases in 56.3 minutes, peaking at 9.7 GB in one process:

.. code-block:: text

   dsc_culler
   PASS  power        4 of 4 items passed, 1000 s
   PASS  slack        39 of 39 items passed, 1033 s
   PASS  ir           2 of 2 items passed, 1111 s
   PASS  drc          3 of 3 items passed, 1796 s
   PASS  mutants      2 of 2 items passed, 1973 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS dsc_culler: 31 passed; not applicable: frozen, antenna, levels

   dsc_culler_quad
   PASS  slack        39 of 39 items passed, 952 s
   PASS  power        4 of 4 items passed, 975 s
   PASS  ir           2 of 2 items passed, 1299 s
   PASS  drc          3 of 3 items passed, 2054 s
   PASS  mutants      2 of 2 items passed, 2238 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS dsc_culler_quad: 31 passed; not applicable: frozen, antenna, levels

.. code-block:: text

   fcfea26cf6abb14df185c69b0a4f75f8  build/flow/10_final.def
   82d88ca8ceb370c22438e29f5dd99d05  build/dsc_culler_quad/flow/10_final.def
   25bcab9ed8bf27970fb99863357d8d4b  build/dsc_culler_eco/flow/10_final.def
   681655e19401f29b42d9cbb6bf5a8eab  build/dsc_culler_quad_eco/flow/10_final.def

The goals hold power at 30.368 mW against 42.3 and 37.359 mW against 47.7.
Static IR drop is 1.45% on VDD and 1.50% on VSS at two lanes, 1.48% and 1.56%
at four. Both bases caught 27 of 30 mutants over all modules and 18 of 20 in
control logic, with release 1.3's first-draw survivors at each lane count.

Every project step of both bases passed but ``view-check``: the shift views
read the east inputs' hold at two lanes 31.8 ps (SS) and 18.7 ps (FF) more
pessimistic than the flat block, and the west outputs' setup at four lanes
12.4 ps (SS), beyond the check's 10 ps. The func views read within 4.1 and
5.0 ps. A failed step of a base stopped the make from starting the ECO level
after it, so both ECO levels were skipped. abb3a00 changes the sign-off recipe
so that an ECO level runs after a failed step of its base.

The ECO levels were then signed off in the same build folder, from a checkout
of abb3a00, with ``make -o signoff-dsc_culler -o signoff-dsc_culler_quad
signoff-dsc_culler_eco signoff-dsc_culler_quad_eco SIGNOFF_ARGS=--release``:

.. code-block:: text

   dsc_culler_eco
   PASS  frozen       ... 0 changes in each kept item
   PASS  mutants      2 of 2 items passed
   PASS  record       33 of 33 items passed
   SIGNOFF PASS dsc_culler_eco: 31 passed; not applicable: antenna, levels, faults

   dsc_culler_quad_eco
   FAIL  electrical   slew/func/SS 11 pins over; worst spare_g58_nor2_0/B 0.6663 ns
                      (at most 0.32), spare_g54_nor2_1/B 0.5185 ns (at most 0.32)
   SIGNOFF FAIL dsc_culler_quad_eco: 30 passed, electrical failed

Sign-off's frozen check found no cell added, removed, moved or resized at
either level, 83 and 87 nets rerouted, and the held layers unchanged. Both
caught 27 of 30 mutants over all modules and 18 of 20 in control logic, with
the bases' survivors, and kept the power goals (30.369 and 37.361 mW) and the
record. At four lanes the freeze's net runs from the spare buffer by the core's
copy at (169, 14) µm to ten event gates, the farthest that of counter 7 at
(43, 49) µm, and one BUFx2 drives it to 666 ps of slew at SS against 320.
At two lanes the same buffer keeps it within the limit.

c79b328 gives a new net's loads farther than 80 µm from its buffer a spare
buffer half way to them, at four lanes only, so the two-lane ECO is unchanged.
The four-lane ECO took three repeaters (``spare_g27_buf_0``,
``spare_g13_buf_0``, ``spare_g57_buf_0``), 91 nets changed their wiring, still
none above M7, and its routed DEF is 74c066d2a01d5bf771e296ff62309b8e. On that
layout, in the main build folder, ``signoff run
signoff/dsc_culler_quad_eco.toml --release`` (e13d287, with the new views)
gave:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  electrical   13 of 13 items passed
   SIGNOFF PASS dsc_culler_quad_eco: 31 passed; not applicable: antenna, levels, faults

The project's steps were not run again on that layout.

The project's steps at the ECO levels:

.. list-table::
   :header-rows: 1

   * - Step
     - ``dsc_culler_eco``
     - ``dsc_culler_quad_eco``
   * - equivalence of the patched netlist with the patched RTL
     - pass
     - pass
   * - equivalence of the routed netlist with the patched RTL
     - fail: undecided
     - fail: undecided
   * - clock report, stall paths, scan shift
     - pass
     - pass
   * - four-state reset simulation of the netlist, revision-2 bench on it
     - pass
     - pass
   * - floorplan check
     - pass
     - pass
   * - timing views against the flat block
     - fail in shift mode
     - fail in shift mode
   * - change record
     - pass
     - pass

The undecided proof ends with no register paired with the spare flops that
hold the new bits; the checker also failed to decide with both resets named
and 2,400 s of search, and in its settled mode. Sign-off's equiv (routed
netlist against the patched synthesized netlist, every register's next state
proved) and rtl (against the patched RTL) checks passed at both levels.

CI (``.ci/run`` with an empty HOME, in a fresh clone of 521a16a, whose code
7546ca9 keeps) passed 28 steps and failed none in 822 s, and at cc49a46, with the repeaters and
the new sign-off recipe, in 841 s.
