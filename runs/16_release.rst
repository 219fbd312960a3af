Release sign-off of 4b45303
===========================

Release 1.0 is commit 4b45303, which holds the record of
``15_closing_signoff.rst``. Two clean checkouts of it, each with its own
build folder, ran side by side: ``make signoff SIGNOFF_ARGS=--release`` in
one and a plain ``make signoff`` in the other. Both rebuilt the same DEF as
the recorded run (md5 46df9dd1), both gave ``SIGNOFF PASS`` with nothing
pending, the record check included, and every project step passed. Each
took 34 minutes and peaked at 7.7 GB (release) and 6.8 GB (plain).

The release run::

  PASS  slack        39 of 39 items passed, 640 s
  PASS  ir           2 of 2 items passed, 717 s
  PASS  drc          3 of 3 items passed, 1450 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       3 of 3 items passed, 11 s
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF PASS dsc_culler: 31 passed; not applicable: frozen, antenna, levels
  PASS clk_core at ss: insertion 248.4 ps and skew 21.3 ps within 350 and 80 ps
  PASS clk_core at ff: insertion 152.0 ps and skew 17.0 ps within 350 and 80 ps
  SCAN SHIFT PASS: 17225 bits through 8 chains
  RESET X PASS: 3600 samples from 44.1 ns to 3044.1 ns
  pass signoff-run
  pass clock-report
  pass stall-paths
  pass scan-shift-final
  pass reset-x
  pass check-floorplan-final
  pass view-check

The plain run gave the same verdict line and project steps. In both, setup
slack is +33.5 ps at SS, hold +6.4 ps at FF, the IR drop 2.95% at its worse
rail, power 47.06 mW and 64,782 placed cells, as recorded. The three
not-applicable checks are the frozen check (no ECO configuration), antennas
(ASAP7 has no antenna rules) and levels (the block has no hardened
partition).

CI (``.ci/run`` with an empty ``HOME``, in a fresh clone of 4b45303) passed
in 10.7 minutes: ``9 passed, 0 failed``.

Not run: the DRC deck covers the 58 windows of the default draw in each
run.
