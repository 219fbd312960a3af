DRC draws, equivalence of the routed netlists, and CI with both blocks
=====================================================================

DRC draws
---------

The sign-off's DRC check cuts the die into windows of about 10 µm and runs
the deck on a draw of them: 58 of the two-lane die's 288 and 65 of the
four-lane die's 325. The draw favours windows with more signal wiring.
``make drc-draws`` runs ``signoff run CONFIG --only drc --seed N`` for seed 0
(the default draw) and further seeds, each with its own ``--out``, and
``scripts/drc_windows.py`` places each checked window on the grid from the
shapes of its GDS and counts the distinct ones. The script fails on a report
without a drc section and on reports of different layouts
(``tests/cases/drc_windows/no_drc/report.json``).

Two lanes, on the released layout (GDS 4abad045, the DEF of release 1.0):

.. list-table::
   :header-rows: 1

   * - Seed
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - New windows
     - 58
     - 40
     - 29
     - 18
     - 18
     - 10
     - 17
     - 5
     - 10
     - 5
     - 5
     - 7
     - 3
     - 2
     - 2
   * - Covered
     - 58
     - 98
     - 127
     - 145
     - 163
     - 173
     - 190
     - 195
     - 205
     - 210
     - 215
     - 222
     - 225
     - 227
     - 229

Every draw passed with no violation. 229 of the 288 windows were checked. Of
the 59 never drawn, 41 touch a macro, whose black-box layout carries little
signal wiring, and the draws added 2 to 7 new windows each at the end. Each
draw took 8 to 10 minutes at four threads.

Four lanes, on the layout of ``19_four_lane_signoff`` (DEF 2ebed694):

.. list-table::
   :header-rows: 1

   * - Seed
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - New windows
     - 65
     - 45
     - 35
     - 20
     - 22
     - 15
     - 17
     - 11
     - 9
     - 3
     - 6
     - 5
     - 3
     - 2
     - 1
   * - Covered
     - 65
     - 110
     - 145
     - 165
     - 187
     - 202
     - 219
     - 230
     - 239
     - 242
     - 248
     - 253
     - 256
     - 258
     - 259

Every draw passed with no violation, 12 to 15 minutes each at three threads
beside other runs. 259 of the 325 windows were checked. Most of the 66 left
lie over the ray buffer and PYR0 in the west (columns 1 to 6) and over PYR1
and the register files in the east (columns 20 to 24). Neither die had every
window checked: the last draws added one to three windows each.

Equivalence of the routed netlists
----------------------------------

``make signoff`` runs the project's equivalence proof on each block's routed
netlist (``equivalence-final``). On the two-lane layout it proved 1,442 of
1,442 compare points (103 outputs, 504 register words and 835 macro pin
groups) with no difference and nothing open, in 18 s; the four-lane one
passed in 22 s. The proof leaves registers free rather than pairing them, so
it lists no register points. Its open query on the two-lane proof left only
the range and work-fetch entry registers of the reference without a partner,
so the four registers behind sign-off's 288 random-simulation points were
partnered, and it reported nothing open.

CI with both blocks
-------------------

``make ci`` runs the two blocks' steps side by side. At 6b1b379, in a fresh
clone with an empty home folder, ``.ci/run`` gave 16 passed, 0 failed in 691
s, with the machine loaded by a sign-off run and two other jobs (load 17 to
19 on 15 cores).

At 1ee9dcf, with the machine otherwise nearly idle (one DRC draw at three
threads beside it), ``.ci/run`` in a fresh clone gave 16 passed, 0 failed in
620 s: 10 steps of the released block, the last the proof against release
1.0's elaboration, and 6 of the derivative. CI of the released block alone
took 546 to 557 s before, so running the derivative beside it added about a
minute.

With the derivative's frozen core set to the released block's outline in
``flow/dsc_culler_quad.tcl``, the derivative's steps gave:

.. code-block:: text

   pass signoff-function
   pass place
   pass check-placed
   pass equivalence
   pass early
   fail check-floorplan
   FAIL utilization: starting utilization 61.65% (cells 11465.5 um2, macros 4926.9 um2, core 26589.8 um2), not 54% within 1 point

The outline was legal to place and route, so only the floorplan check catches
it.
