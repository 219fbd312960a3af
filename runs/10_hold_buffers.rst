Hold buffers by cause
=====================

At 07_hold_eco the routed layout held 14,382 hold buffers among its 74,862
placed cells, about 11,600 from repair after the clock tree and at global
route and 2,787 from the ECO. ``scripts/hold_buffers.tcl`` (``make
hold-buffers``) follows each chain of hold buffers from its head to the pins
beyond its last buffer and counts its buffers under the kind of end that it
serves. A chain that ends at a logic gate is followed a few gates further to
the timing ends behind it. On the DEF of 07_hold_eco (an earlier version of
the script, which stopped at the first logic gate):

.. list-table::
   :header-rows: 1

   * - Class of end
     - Buffers
     - Chains
   * - Scan link between flops under different clock gates
     - 7,467
     - 5,655
   * - Scan link and logic, different clock gates
     - 657
     - 309
   * - Scan link under one clock gate, or from a port
     - 123
     - 100
   * - Register data (register to register)
     - 2,004
     - 1,670
   * - Logic input (macro inputs behind muxes, mostly)
     - 1,310
     - 422
   * - Input port to register, directly or through logic
     - 2,049
     - 587
   * - Macro input
     - 772
     - 250

Four causes were found and mended, in commits 9f599ad, 39be660 and 504f438.

Scan links. The chains were stitched by location alone, so a link could join
flops on branches of different clock gates, whose arrivals differ by tens of
picoseconds at FF. Each chain now takes the flops of one gate together, in the
order of the location snake, and takes the gates by their members' median
place on it. The eight chains change gate 321 times in all, and the scan wire
doubled to about 40 mm. With the margins of 07_hold_eco the buffers on links
between different gates fell from 8,124 to 306, and all hold buffers to 8,532.

Padding by the repair. The layout tool's hold repair pads ends that already
meet the margin. At global route, with two shift-mode ends missing hold, it
added 1,182 buffers and resized 206 cells, and left the worst end at 7.6 ps.
Every hold repair of the flow now gets ``-hold_missed_only`` from
``tools/tools.mk``, so only ends under the margin are repaired. Global-route
repair now fixes misses only, to zero.

Margins. ``scripts/hold_estimate.tcl`` writes the hold or setup slack of every
timing end of a stage's database under one kind of parasitics (placement
estimate, global-route estimate, the layout tool's extraction, or a SPEF), and
``scripts/hold_estimate_compare.tcl`` sets two such lists side by side, by mode
and class of end, over the ends near the target. The first comparisons showed
no macro-specific error, but they ran with the cut resistances a thousandth of
their value (odb takes ohms, and the settings held the platform's kilohms).
With the cuts corrected, on the layout of the trial run below, func mode:

.. list-table:: Extracted minus estimated hold slack (ps), ends within 30 ps
   :header-rows: 1

   * - Estimate
     - Class
     - Ends
     - Worst
     - 1%
     - 5%
     - Median
   * - Placement
     - data
     - 5,414
     - -18.7
     - -10.9
     - -5.8
     - -0.1
   * - Placement
     - macro
     - 373
     - -35.9
     - -26.5
     - -20.2
     - -6.1
   * - Placement
     - scan_in
     - 13,078
     - -23.5
     - -2.9
     - -1.3
     - 0.0
   * - Global route
     - data
     - 5,698
     - -12.5
     - -8.6
     - -4.3
     - +0.6
   * - Global route
     - macro
     - 481
     - -17.2
     - -12.7
     - -9.0
     - +2.3

The macro inputs do read hold worse after extraction, through the via stacks
to their clock pins, but only the tail of them by much. The 15 ps of extra hold
uncertainty that repair gave every macro clock pin padded all 700 macro inputs
for that tail, and it is gone. After the tree, hold is repaired to 6 ps, which
covers 95% of the data ends (5.8 ps), and the ECO stage repairs the rest on
extracted wires.

.. list-table:: OpenROAD's extraction (final report) minus the ECO's, same database
   :header-rows: 1

   * - Side
     - Class
     - Ends
     - Worst
     - 1%
     - Median
   * - Hold
     - data
     - 5,811
     - -8.2
     - -6.8
     - -2.5
   * - Hold
     - macro
     - 495
     - -8.2
     - -7.3
     - -4.2
   * - Hold
     - scan_in
     - 13,158
     - -5.8
     - -2.9
     - -1.5
   * - Setup
     - data
     - 467
     - +2.9
     - +3.4
     - +7.4

The ECO stage now repairs hold to 9 ps, which covers the worst difference of
8.2 ps, and func setup to 28 ps, which keeps at least 30.9 ps at sign-off. It
was 12 ps for hold before, kept for a loss in the parent's flat timing that no
run had shown. The view check reads every timing view 0.1 to 3.6 ps
pessimistic against the flat block, so the parent sees no better hold at the
block's pins than the block has.

ECO stage. ``flow/eco.tcl`` now keeps to OpenROAD's commands: extraction
(``extract_parasitics``, ``write_spef``, ``read_spef``), ``repair_timing``,
``global_route -start_incremental`` and ``-end_incremental`` around the edits,
legalization of the new cells with the rest locked, ``odb::dbWire_destroy``
on the changed nets, fill and ``detailed_route``. It runs one session a mode,
shift first (``9_1_eco_shift.odb``), then func with a setup repair
(``9_2_eco_func.odb``), so that the func session checks setup after the last
edit. Its own extraction and OpenROAD's were compared above. The router ended
with no violation in both sessions::

  shift hold ff wns -5.4 tns -49.1
  [INFO RSZ-0032] Inserted 533 hold buffers.
  shift router violations 0
  shift hold ff wns 9.1 tns 0.0
  func setup ss wns 19.6 tns 0.0
  [INFO RSZ-0051] Resized 17 instances: 8 up, 0 up match, 0 down, 9 VT
  func router violations 0
  func setup ss wns 28.4 tns 0.0

Tried and dropped. Moving each macro clock pin one level up its tree, to be
clocked one buffer ahead of its registers, was tried after the tree. The
macros came only 0 to 13 ps earlier at SS, because the upper nets are far
from them, and the extra load on those nets spread the registers' arrivals to
73 ps of skew. The step was taken out.

Result
------

Trial run: the flow of commit 504f438 in the working build, then a full
sign-off run, and the same with ``--release``. Each failed only the record
check, on cell area, which this change moved by 7.5%::

  PASS  slack        39 of 39 items passed, 628 s
  PASS  ir           2 of 2 items passed, 1095 s
  FAIL  record       31 of 32 items passed, 0 s
          fail cell_area_um2: 10252, recorded as 11084 (within 222)

.. list-table::
   :header-rows: 1

   * - Figure
     - 07_hold_eco
     - Trial at 504f438
     - 11_closing_signoff (f97a3ec)
   * - Placed cells
     - 74,862
     - 64,863
     - 64,842
   * - Hold buffers
     - 14,382
     - 4,338
     - 4,317
   * - Cell area (um2)
     - 11,084
     - 10,252
     - 10,253
   * - Power at SS (mW)
     - 47.5
     - 47.0
     - 47.0
   * - Setup slack at SS, func (ps)
     - +30.5
     - +36.1
     - +35.1
   * - Hold slack at FF / SS (ps)
     - +9.7 / +24.9
     - +6.1 / +20.2
     - +6.0 / +18.0
   * - SLVT share
     - 12.9%
     - 13.4%
     - 13.4%

The closing run differs from the trial by the power grid of
``08_ir_phase.rst`` alone.

.. list-table:: Hold buffers of the closing run by class
   :header-rows: 1

   * - Class of end
     - Buffers
     - Chains
   * - Input port to register, directly or through logic
     - 1,809
     - 551
   * - Macro input, directly or behind muxes
     - 1,294
     - 523
   * - Register data
     - 1,007
     - 933
   * - Scan link (117 between different clock gates)
     - 207
     - 163

Open. The input ports are now the largest class. Their budgets count from the
clock's mean arrival with a minimum delay of 0, and at FF the port registers
of the north and west edges are clocked 20 to 30 ps after that reference
(``fill_data[5]`` reaches ``u_fill.write_data[5]`` 32 ps after it), so each
input needs that skew plus the 8 ps uncertainty, the flop's 5 to 6 ps of hold
time and the 6 ps margin in buffers, three to five of them at FF. A branch of the
tree that clocks the port registers near the reference arrival, within the
port band, would remove most of them. It was not tried here. The macro class
is set by the SRAM views' hold time of about 50 ps at every input.
