First routed layout and full sign-off run
=========================================

Commit 4fec315 with ``make signoff``: the flow from synthesis to GDS, the
sign-off command on every check, and the project's own checks on the final
layout. The clock tree, global and detailed routing, fill, GDS merge and the
final timing report ran for the first time.

.. list-table::
   :header-rows: 1

   * - Figure
     - 02_placement
     - 03_first_signoff
   * - Placed cells (no fill, decap or tap)
     - 59,549
     - 72,014
   * - Utilization
     - 55.4%
     - 59.8%
   * - Setup slack, SS func (ps)
     - -0.5 (ideal clocks)
     - +29.6
   * - Hold slack, FF func and shift (ps)
     - -
     - +4.8
   * - clk_core insertion, SS / FF (ps)
     - -
     - 233.8 / 139.9 (max)
   * - clk_core skew, SS / FF (ps)
     - -
     - 20.3 / 16.0
   * - Port registers from the mean arrival (ps)
     - -
     - 8.8
   * - Global-route overflow
     - -
     - 0
   * - Router violations
     - -
     - 0
   * - Power at the workload (mW)
     - -
     - 47.4
   * - Static IR drop, worst rail
     - -
     - 3.06% (VSS)

The sign-off command passed 24 checks, among them bench, coverage, mutants,
gatesim, equiv, rtl, slack, clocks, electrical, sdc, constrained, exceptions,
routing, lvs, power and goals (``bench_child_tests_per_lane_cycle`` 0.99). The
clock report, the stall-path listing (56 paths, all positive), the scan shift
through the final netlist and the four-state reset simulation passed. It
failed five checks:

.. code-block:: text

   FAIL  structure    6 constant outputs, 14 unread inputs not listed
   FAIL  crossings    901 crossings with no [[crossing]] entry
   FAIL  ir           drop/VSS: 3.0616 % (at most 3), 19.3 mV at u_sequencer.u_work_queue.u_ram
   FAIL  drc          rule/M6.W.2: 119, rule/V7.M7.EN.1: 23; stock blocks have none
   FAIL  record       runs/signoff.csv has no row for dsc_culler

The structure items are the spare bits that the specification fixes (candidate
bits 63 to 58 at zero, the byte-address bits of the APB address and the
reserved stream fields), now listed with their reason. The crossings are the
configuration and counter handshakes, their held data, and the reset
assertion, which reaches the synchronous resets of the control registers at
once by design; each now has an entry. The drc markers lie on the grid's M5 to
M8 via stacks, whose M6 landing is 1.6 um long where the rule allows 640 nm,
and whose V7 cuts lack M7 enclosure. The IR figure was taken with the supply
fed over all eleven M9 pin shapes of each rail, not at the bump points that the
specification names.

Placement grew by 21% in cell count, of which about 11,500 are hold buffers:
the 5% derates act on about 230 ps of clock latency, and scan links between
differently gated groups need hold padding. Hold at FF keeps 4.8 ps.
