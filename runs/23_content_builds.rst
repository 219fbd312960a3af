Rebuilds by content
===================

Until 972335d every rule depended on its inputs' dates. A checkout laid anew
over a kept build folder gives every committed file a new date, so ``make``
redid both blocks from synthesis, and a stage that wrote an identical
database still rebuilt every stage after it. On a fresh checkout over a
complete build, ``make -n BLOCK=dsc_culler gds views`` with the old Makefile
listed::

   synth floorplan pdn scan_swap place scan_stitch detail_place cts global_route
   detail_route eco_shift eco_func finish gds final_func and the seven views

Each file rule now depends on checksum files under ``build/sums/``, one for
each input: RTL, constraints, scripts, settings, ``tools/tools.mk``, the
netlist and the database before it. A checksum file is rewritten only when the
checksum changes, and make reads its date again after the recipe, so an
unchanged input stops the chain. The SPEF's checksum leaves out its date line.

The runs below used the Makefile of 0a0d6e3 in a clone with its own build
folder, both blocks side by side at four threads each. Which stages ran was
read from the stage time files written after a marker file.

.. list-table::
   :header-rows: 1
   :widths: 34 40 12 14

   * - Step
     - Stages run in each block
     - Time
     - Routed DEFs
   * - 1. The new rules over a build from the old ones (no checksums yet,
       and ``tools/tools.mk`` a new input)
     - synthesis, floorplan to finish, final report; GDS not, since the DEF
       came out the same
     - 322 s
     - equal to release 1.1
   * - 2. A new clone over the kept build folder, every file newly dated
     - none; only build/sums/ was read, and no build file was written
     - 3 s
     - unchanged
   * - 3. ``flow/cts.tcl`` writes a property into its database
       (scratch change)
     - cts, global route, detail route, both ECO sessions, finish; not
       floorplan to detailed placement, not synthesis
     - 169 s
     - equal to release 1.1
   * - 4. ``flow/cts.tcl`` restored
     - the same as step 3
     - 129 s
     - equal to release 1.1

The routed DEFs are 46df9dd12b0acb172804a110604bbf23 (``dsc_culler``) and
2ebed6946417c21f9ee5d52f1354e980 (``dsc_culler_quad``) after every step, and
the synthesized netlists dc6474ce3f2c3f0660ddb6ef404fa49e and
205655ac3cb0cb114110ef9af519f326. In step 3 the new property changed each
database from cts on but not the routing, so the DEF, the GDS and the final
reports were left alone. A comment added to ``flow/cts.tcl`` instead reruns
cts alone, whose database comes out identical.

Sign-off's fault commands call make with ``-o`` on the final database and SPEF
after planting a change in ``constraints/func.sdc``. With the late-clock fault
planted in the four-lane block, ``make clock-report`` reported
``FAIL insertion delay 411.8 ps is over 350.0 ps at ss`` and no layout stage
ran.

Not covered: ``make -n`` can list stages that ``make`` does not run. It cannot
know that a stage will write the same database again, so after a stage has
rewritten a file with the same content it lists every stage after that file,
as it did before step 2 here, while ``make`` itself only computes the
checksum and runs nothing. The kit's cell models (scan simulation) and the
pictures in ``runs/`` still go by date, and ``design.json``, whose file list
names the RTL, is not itself an input of synthesis.
