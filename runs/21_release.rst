Release sign-off of 1ee9dcf
===========================

Release 1.1 is commit 1ee9dcf. It holds the derivative's record of
``19_four_lane_signoff.rst`` and its views. A clean checkout of it, with its
own build folder, ran ``make signoff SIGNOFF_ARGS=--release``, which builds
and signs off both blocks side by side. It took 42.5 minutes and peaked at
8.0 GB in one process.

.. code-block:: text

   dsc_culler
   PASS  slack        39 of 39 items passed, 579 s
   PASS  ir           2 of 2 items passed, 854 s
   PASS  drc          3 of 3 items passed, 1576 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 12 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS dsc_culler: 31 passed; not applicable: frozen, antenna, levels

   dsc_culler_quad
   PASS  slack        39 of 39 items passed, 692 s
   PASS  ir           2 of 2 items passed, 1455 s
   PASS  drc          3 of 3 items passed, 1916 s
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 11 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF FAIL dsc_culler_quad (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

Every project step passed for both blocks: ``signoff-run`` aside,
``equivalence-final``, ``clock-report``, ``stall-paths``,
``scan-shift-final``, ``reset-x``, ``check-floorplan-final`` and
``view-check``.

The two-lane block rebuilt the routed DEF of release 1.0 byte for byte (md5
46df9dd1) and is signed off, with its figures as recorded: setup +33.5 ps at
SS, hold +6.4 ps at FF, IR 2.95% on its worse rail, 47.06 mW, 64,782 placed
cells.

The four-lane block rebuilt the DEF of its recorded run (md5 2ebed694), and
its figures match the record: setup +33.1 ps, hold +5.0 ps at FF, IR 2.73%
on its worse rail, 53.02 mW, 80,902 placed cells. It fails only the mutant
bar of a release, which counts the design's own testbench alone. That is the
shared testbench, held unchanged for this work, which catches 25 of 30 at four
lanes against a bar of 26. With the four-lane testbench the plain sign-off
catches 26 and passes (``19_four_lane_signoff.rst``, with the three attempts
made at the release bar).

An earlier clean release run of c16c291 gave the same verdict for the
derivative and failed the released block's rebuilt check, because its
pattern ``views/dsc_culler_*.lib`` also took in the derivative's views. 1ee9dcf
narrows the pattern and changes nothing else that either build reads.
