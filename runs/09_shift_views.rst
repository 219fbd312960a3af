Shift-mode timing views
=======================

The parent times its scan chains through the block at 100 MHz, so
``make views`` now also writes ``dsc_culler_shift_ss.lib`` and
``dsc_culler_shift_ff.lib``. Each is written in a layout-tool session with one
corner's libraries loaded, from ``constraints/views_shift.sdc``. That file
holds ``scan_en``, ``scan_mode`` and both resets at 1, runs both clocks at
10 ns and leaves the scan ports free. It carries the derates of
``constraints/views.sdc`` and no driving cell, load or uncertainty. The func
views keep their names and their constraints. On the layout of the first run
below they were written again and equalled the committed copies byte for
byte.

``make view-check`` times all four views. The shift views sit in a parent
with ``tests/cases/views/parent_shift.sdc`` (both clocks at 10 ns, 27 and 8 ps
uncertainty, 5% cell derate, every scan port on ``clk_apb`` with 5 ns
budgets, the functional ports with their func budgets). The scan ports form
two groups, chains 0 to 6 on ``clk_core`` (``scan_in``, ``scan_out``) and
chain 7 on ``clk_apb`` (``scan_in7``, ``scan_out7``). The eight functional
groups are compared as well, since their registers still launch and capture
on the shift clocks.

The figures come from ``make views view-check
VIEWS_DIR=/var/cache/dsc_views/views VIEW_CHECK_DIR=/var/cache/dsc_views/view_check``
on the layout in ``build/flow`` as it stood during the run (``10_final.odb``
SHA-1 af95bfa, ``10_final.spef`` 751c82c), which was rebuilt from a working
tree and not from a commit. Worst slack of the scan groups in
ps, view minus flat:

.. list-table::
   :header-rows: 1

   * - Group
     - SS flat
     - SS view
     - Difference
     - FF flat
     - FF view
     - Difference
   * - Chains 0 to 6 in, setup
     - 5012.9
     - 5011.8
     - -1.1
     - 5008.3
     - 5007.1
     - -1.2
   * - Chains 0 to 6 in, hold
     - -149.1
     - -150.1
     - -1.0
     - -98.2
     - -99.3
     - -1.1
   * - Chains 0 to 6 out, setup
     - 4601.5
     - 4599.9
     - -1.6
     - 4762.3
     - 4760.5
     - -1.8
   * - Chains 0 to 6 out, hold
     - 277.9
     - 277.0
     - -0.9
     - 158.3
     - 157.3
     - -1.0
   * - Chain 7 in, setup
     - 5074.5
     - 5074.4
     - -0.1
     - 5033.0
     - 5032.9
     - -0.1
   * - Chain 7 in, hold
     - -177.0
     - -177.1
     - -0.1
     - -105.0
     - -105.2
     - -0.2
   * - Chain 7 out, setup
     - 4615.4
     - 4614.8
     - -0.6
     - 4779.7
     - 4779.3
     - -0.4
   * - Chain 7 out, hold
     - 302.9
     - 302.7
     - -0.2
     - 162.3
     - 162.1
     - -0.2

Over all groups, every view reads pessimistic, and the west outputs in setup
are the furthest off:

.. list-table::
   :header-rows: 1

   * - View
     - Mode
     - Corner
     - Groups and sides
     - View minus flat (ps)
   * - ``dsc_culler_ss.lib``
     - func
     - SS
     - 16
     - -3.6 to -0.1
   * - ``dsc_culler_ff.lib``
     - func
     - FF
     - 16
     - -3.3 to -0.1
   * - ``dsc_culler_shift_ss.lib``
     - shift
     - SS
     - 24
     - -3.6 to -0.1
   * - ``dsc_culler_shift_ff.lib``
     - shift
     - FF
     - 24
     - -3.3 to -0.1

::

  ok   scan_in   max view  5011.8 flat  5012.9 difference  -1.1 ps
  ok   west_out  max view  9016.9 flat  9020.5 difference  -3.6 ps
  PASS the view /var/cache/dsc_views/views/dsc_culler_shift_ss.lib is within 1 ps optimistic and 10 ps pessimistic of the flat block
  PASS the view /var/cache/dsc_views/views/dsc_culler_shift_ff.lib is within 1 ps optimistic and 10 ps pessimistic of the flat block

A first run, on the layout that stood in ``build/flow`` before it was
rebuilt during this work, also passed in both modes, from -4.0 to -0.1 ps at
SS and from -3.5 to -0.1 ps at FF. As in func mode, the input hold slacks are negative
only because the parent's budgets count from the clock at the block's pins.

With the two shift views swapped, the check failed in 47 of the 48 group
sides, by up to 252.1 ps, and ``make view-check`` exited with an error::

  FAIL scan_out  max view  4760.5 flat  4601.5 difference 159.0 ps
  FAIL west_out  max view  9016.9 flat  9269.0 difference -252.1 ps
  FAIL the view .../bad_views/dsc_culler_shift_ss.lib departs from the flat block
  FAIL the view .../bad_views/dsc_culler_shift_ff.lib departs from the flat block

Given the func views in place of the shift views, the check stopped at the
first group, because a func view has no arc at ``scan_in``::

  Error: view_check_model.tcl, 36 no max path for scan_in

The sign-off command's ``rebuilt`` entry ``views/dsc_culler_*.lib`` already
takes in the shift views. Run alone in a scratch copy of the tree, it compared
five items, and it failed when ``dsc_culler_shift_ff.lib`` was missing from
the built views (4 files are committed and 3 built). Against views built from
the current layout, the committed func views now differ (1 entry each), since
they were written from the earlier one. They are to be written again from the
final layout.

On the closing layout of ``11_closing_signoff.rst``, written from a clean
checkout, the same check read every view 0.2 to 4.6 ps pessimistic, in both
modes at both corners.

Not run here: a whole sign-off, the func and shift views in a real parent, and any
timer other than the layout tool's. ``make handoff`` ran only to see that it
copies the shift views. The views give only the paths that start or end at a
port, so the chains inside the block are checked by the block's own sign-off
and ``make scan-shift``, not here.
