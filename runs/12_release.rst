Release 1.0 sign-off
====================

Release 1.0 is commit 68260b0, which holds the record of
``11_closing_signoff.rst``. ``make signoff SIGNOFF_ARGS=--release`` ran from a
clean checkout of it. The flow rebuilt the same layout, the committed views
equalled the rebuilt ones, and the record check passed against
``runs/signoff.csv``. Under the release bars nothing may be open, so the IR
drop at the worst bump phase, listed in ``signoff/pending``, fails the run.
Every other check and every project step passed::

  PASS  rebuilt      5 of 5 items passed, 2 s
  PASS  slack        39 of 39 items passed, 393 s
  FAIL  ir           0 of 2 items passed, 1401 s
          fail drop/VDD: 3.3727 % (at most 3), 21.2 mV at u_sequencer.u_work_queue.u_ram (227.534, 99.696) [open: ...]
          fail drop/VSS: 3.5187 % (at most 3), 22.2 mV at u_sequencer.u_work_queue.u_ram (227.534, 99.312) [open: ...]
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       3 of 3 items passed, 19 s
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF FAIL dsc_culler (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, levels
  fail signoff-run
  pass clock-report
  pass stall-paths
  pass scan-shift-final
  pass reset-x
  pass check-floorplan-final
  pass view-check

A plain ``make signoff`` from a second clean checkout of 68260b0 gave the
same results, with the IR drop open instead of failed::

  PASS  slack        39 of 39 items passed
  OPEN  ir           0 of 2 items passed
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF OPEN dsc_culler (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, levels
  pass signoff-run
  pass clock-report
  pass stall-paths
  pass scan-shift-final
  pass reset-x
  pass check-floorplan-final
  pass view-check

``signoff-run`` passes there because an open item ends the command with exit
0. Both runs went side by side on the same machine, four threads each.

CI (``.ci/run`` with an empty HOME, in a fresh clone of 68260b0) passed:
9 passed, 0 failed.

The release is therefore not signed off. The hand-off set of ``make handoff``
is built from this layout, and ``doc/integration.rst`` gives the bump
placement under which the block holds its 3% (a bump of each rail within
40 µm of each east register file). Not run: the IR analysis with the chip's
own bump map, which does not exist yet.
