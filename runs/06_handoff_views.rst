Hand-off views
==============

``make views`` writes the abstract, the timing views at SS and FF and the
resolved mode constraints from the routed layout of 05_power_grid, each timing
view in a session with one corner loaded, and from ``constraints/views.sdc``,
which has no driving cell, load or uncertainty. ``make view-check`` then times
each view inside a parent that holds one copy of the block
(``tests/cases/views/parent.sdc``: 5% cell derate, 27 and 8 ps uncertainty,
the block's port budgets counted from the clock at its pins) and compares the
worst slack of each port group with the flat block under the same
constraints.

The first views were written without derates, on the reasoning that the
parent's derate would cover them. The parent's cell derate reaches only the
view's delay arcs, not its setup and hold checks, so every input group read
optimistic, by up to 21.3 ps in setup and 15.9 ps in hold at SS. Written with
the block's own derates instead, and timed without a parent derate, the
inputs agreed but the outputs read 24.0 ps optimistic, because the views keep
the derate out of the clock-to-output arcs. The views now carry the block's
derates, and the parent applies its own cell derate to the block's instance
as usual. Worst slack of each group at SS, in ps (view minus flat):

.. list-table::
   :header-rows: 1

   * - Group
     - Views without derate
     - Derates in the view, none in the parent
     - Derates in both (delivered)
   * - West inputs, setup / hold
     - +13.4 / +12.6
     - -0.8 / -1.8
     - -0.8 / -1.8
   * - North inputs, setup / hold
     - +19.2 / +15.9
     - -1.9 / -1.4
     - -1.9 / -1.4
   * - East inputs, setup / hold
     - +21.3 / +15.0
     - -1.7 / -1.8
     - -1.6 / -1.8
   * - West outputs, setup / hold
     - -4.0 / -1.3
     - +24.0 / +15.6
     - -4.0 / -1.3

With the delivered views, every group at both corners reads between 0.1 and
4.0 ps pessimistic, within the check's bounds of 1 ps optimistic and 10 ps
pessimistic::

  ok   west_out  max view   -70.3 flat   -66.3 difference  -4.0 ps
  ok   apb_in    min view  -196.9 flat  -196.7 difference  -0.2 ps
  PASS the view build/views/dsc_culler_ss.lib is within 1 ps optimistic and 10 ps pessimistic of the flat block
  ok   west_out  max view   172.4 flat   176.0 difference  -3.6 ps
  PASS the view build/views/dsc_culler_ff.lib is within 1 ps optimistic and 10 ps pessimistic of the flat block

The slacks are negative here because the parent's budgets count from the
clock at the block's pins and not from its mean register arrival, so they are
figures for the comparison only. Given the SS view against the FF flat
figures, the check failed in every group (by up to 134.2 ps).

The sign-off command's ``rebuilt`` check compares the committed LEF and
Liberty in ``views/`` with the ones just built. ``runs/layout.png`` is the
routed layout from ``make runs/layout.png``, with the M8 and M9 mesh left out.
No shift-mode view was written.

``make signoff`` then ran from a clean checkout of commit 2433423. The flow
rebuilt the final DEF of 05_power_grid byte for byte, the committed views
equalled the rebuilt ones, and the run's figures matched ``signoff.csv``::

  PASS  rebuilt      3 of 3 items passed, 1 s
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF PASS dsc_culler: 30 passed; not applicable: frozen, antenna, levels, faults
  pass signoff-run
  pass clock-report
  pass stall-paths
  pass scan-shift-final
  pass reset-x
  pass check-floorplan-final
  pass view-check
