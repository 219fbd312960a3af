Shift views with scan_en free
=============================

In release 1.4 ``make view-check`` failed in shift mode at both lane counts,
in both revisions: the shift views read the hold of ``cand_ready`` at two
lanes 31.8 ps (SS) and 18.7 ps (FF) more pessimistic than the flat block, and
the setup of the west outputs at four lanes 12.4 ps (SS), against a bound of
10 ps. The func views were within 5.0 ps.

Layouts
-------

The release 1.4 layouts in the main build folder, whose DEF checksums are
those of ``runs/30_release.rst``: ``dsc_culler`` fcfea26c,
``dsc_culler_quad`` 82d88ca8, ``dsc_culler_eco`` 25bcab9e,
``dsc_culler_quad_eco`` 74c066d2. Each shift view was written again by the
views stage with a changed constraints file and checked in the parent of
``tests/cases/views/parent_shift.sdc`` against the flat block, as
``make view-check`` does.

Cause
-----

``cand_ready`` reaches seven flops, all through their data pins, and the flat
block times all seven in shift mode. Its worst hold there is
``u_output.candidate_event`` at -119.4 ps (SS, parent constraints), and the
same path read in the views' own constraints gives a hold requirement of
113.8 ps at the port. The shift view's table gives 143.2 ps at zero slews; the
func view's gives 113.8 ps.

Two-lane ``dsc_culler_eco`` at SS, worst difference of ``east_in`` (view minus
flat, ps), by change to ``constraints/views_shift.sdc``:

.. list-table::
   :header-rows: 1

   * - Change
     - ``east_in`` min
     - ``east_in`` max
   * - none (scan_en, scan_mode and resets held at 1)
     - -31.8
     - -9.0
   * - ``clk_core`` at 909 ps instead of 10 ns
     - -31.8
     - -9.0
   * - ``scan_mode`` held at 0
     - -31.8
     - -9.0
   * - ``scan_en`` held at 0
     - -2.4
     - -2.4
   * - no case analysis at all
     - -2.4
     - -2.4
   * - ``scan_en`` at 1, the scan-enable pins of the seven flops at 0
     - -2.4
     - -2.4

``scan_en`` drives only scan-enable pins, through buffers, and the data-pin
checks of the scan flop have conditions on the scan enable. Held at 1 on the
seven flops that ``cand_ready`` reaches, it makes the model writer's checks at
that port 20 to 30 ps more pessimistic than the timer's in the flat block,
which reads the same seven checks with ``scan_en`` at 1. The cause inside the
writer was not looked into further.

Change
------

``constraints/views_shift.sdc`` leaves ``scan_en`` free and still holds
``scan_mode`` and both resets at 1. A view so written times the scan and the
functional captures both, as the flat block does with ``scan_en`` at 1, and it
carries setup and hold of ``scan_en`` itself against both clocks. All eight
shift views were written again and committed; the func views, LEF files and
mode constraints did not change.

``make BLOCK=<level> views view-check`` on each of the four levels, worst
view minus flat over all port groups, both modes and both corners:

.. list-table::
   :header-rows: 1

   * - Level
     - Before, shift
     - After, shift and func
     - Verdict
   * - ``dsc_culler``
     - -31.8 ps
     - -4.1 to -0.3 ps
     - PASS, 4 views
   * - ``dsc_culler_eco``
     - -31.8 ps
     - -4.1 to -0.2 ps
     - PASS, 4 views
   * - ``dsc_culler_quad``
     - -12.4 ps
     - -5.0 to -0.2 ps
     - PASS, 4 views
   * - ``dsc_culler_quad_eco``
     - -12.4 ps
     - -5.0 to -0.2 ps
     - PASS, 4 views

No view read optimistic. Not run here: a parent that uses the new
``scan_en`` arcs.
