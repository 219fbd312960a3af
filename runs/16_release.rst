Release sign-off of 66d7c5c
===========================

Release 1.0 is commit 66d7c5c. It holds the record of
``15_closing_signoff.rst`` and integration notes whose clock, hold and view
figures come from that run. Two clean checkouts of it, each with its own
build folder, ran side by side: ``make signoff SIGNOFF_ARGS=--release`` in
one and a plain ``make signoff`` in the other. Both rebuilt the same DEF as
the recorded run (md5 46df9dd1), both gave ``SIGNOFF PASS`` with nothing
pending, the record check included, and every project step passed. Each
took 34 minutes and peaked at 7.9 GB (release) and 6.7 GB (plain).

The release run::

  PASS  slack        39 of 39 items passed, 482 s
  PASS  ir           2 of 2 items passed, 1032 s
  PASS  drc          3 of 3 items passed, 1533 s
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

CI (``.ci/run`` with an empty ``HOME``, in a fresh clone of 66d7c5c) passed
in 10 minutes: ``9 passed, 0 failed``.

The same pair of runs from clean checkouts of 4b45303, the commit that first
held the record, gave the same verdicts and figures, and CI passed there too.
66d7c5c differs from it only in ``doc/integration.rst``.

Not run: the DRC deck covers the 58 windows of the default draw in each
run.
