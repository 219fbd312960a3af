=============
Design review
=============

The architecture was reviewed before design work by reviewers who had no part
in it, working from the requirements alone. Each finding below was shown with a
failing case. R1 to R24 are the results of that review, and R25 to R28 are cases
found later by reading the architecture, with the same treatment.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A stall rises while parent A's word is at the bank output. The frozen
       issue stage still drives parent B's address, so the macro reads B and
       A's word is lost, or the bank's output is unknown when B is in the
       other bank.
     - serious
     - While stalled, each bank's address and enable and the work queue's read
       address come from the stage-1 copy of the read in flight, so the read
       repeats.
     - ``+test=stall``, freeze assertions
   * - R2
     - A bank's job ends and fill writes a new pyramid into it, then a
       descriptor without the flag reads the new pyramid or collides with the
       fill.
     - serious
     - A bank stays current until the next flagged descriptor, jobs count on
       their bank from admission, and fill writes only a bank that is neither
       current nor counted.
     - ``+test=banks``
   * - R3
     - A job rejected at setup, or culled at an interior level, writes no
       leaf entry and never ends. After eight such jobs ``desc_ready`` stays
       low.
     - serious
     - The parent that takes the outstanding count to zero always writes a
       leaf entry with the end flag, with an empty mask if needed.
     - ``+test=cull``
   * - R4
     - Every child used the whole triangle's bounds, so a hit triangle with a
       flat map passed all 256 micro-triangles on.
     - serious
     - Each child's base bounds come from its own sub-triangle box, with the
       part shared by a parent's children formed once per parent.
     - ``+test=cull``, the reference model, cell count of the first synthesis
   * - R5
     - One micro-triangle per candidate beat gave 0.88 at four lanes, and base
       setup at one job per 16 cycles gave 0.58 for a 9-parent job.
     - serious
     - One beat per leaf-level parent with a 4-bit mask, ray and base setup at
       one job per 8 cycles or better, and a named throughput workload.
     - ``+test=workload`` figure, lower-survival figure of ``+test=cull``
   * - R6
     - A core reset alone broke the pairing of rays and descriptors, and a
       reset inside a descriptor or pyramid lost the framing.
     - serious
     - ``rst_core_n`` is shared with the traversal, fill and intersection
       interfaces, which restart after it, and ``desc_info`` carries a
       first-beat marker.
     - ``+test=core_reset``
   * - R7
     - The first job was admitted before the configuration reached the core,
       and after a core reset the core ran on reset values while the APB
       registers held others.
     - serious
     - The core copy resets, the APB side resends every register after either
       reset, writes wait for the resend, and admission waits for the
       configuration.
     - ``+test=core_reset``, ``+test=apb_reset``
   * - R8
     - A zero or subnormal dominant direction, or an overflowing scale, made
       infinities that escaped the accept rule.
     - serious
     - A zero-containing dominant interval or any non-finite setup result
       forces accept all, over the whole-job reject, and 0 times infinity
       is 0.
     - ``+test=special``
   * - R9
     - A 20-cycle stall on a parent in flight delays its survivors to about
       cycle 30, past the 13-cycle bound.
     - serious
     - The bound is counted in unstalled cycles. Throttling issue so that the
       stall never meets live work was not taken, because the required stall
       would then have nothing to freeze.
     - Latency assertion in every run, ``+test=latency``
   * - R10
     - An outline of 190 x 95 µm at 54% leaves 0.096 µm² per cell, less than
       the flops alone need.
     - serious
     - The outline is derived from the flop count and the other cells' area.
     - First synthesis, the floorplan script's utilization figure
   * - R11
     - A stall threshold of 0 freezes an empty block for good.
     - minor
     - The threshold is clamped to 1 to 127.
     - ``+test=malformed``
   * - R12
     - An early ``fill_last``, or more levels than the pyramid holds, reads
       unwritten words.
     - minor
     - Word counts per bank, at most 85 words, and such a job accepted whole
       and counted.
     - ``+test=malformed``
   * - R13
     - A levels field of 0 or 5 is undefined.
     - minor
     - The field holds L - 1 in two bits, so neither value can be expressed.
     - None needed
   * - R14
     - Gated registers with a synchronous reset see no clock edge during
       reset.
     - minor
     - The reset enables their clock gates.
     - Four-state reset simulation
   * - R15
     - ``apb_pready`` was not defined during an APB reset.
     - minor
     - It is low while ``rst_apb_n`` is asserted.
     - ``+test=apb_reset``
   * - R16
     - The reset-to-port paths were unbounded.
     - minor
     - The constraints bound them, with a written reason.
     - func-mode timing of those paths
   * - R17
     - A stalled result stage writes its queue entry and updates its count
       again in every stalled cycle.
     - minor
     - The result stage's writes and count updates freeze with it.
     - ``+test=stall``, freeze assertions
   * - R18
     - Ray setup's write and base setup's read meet on the ray buffer's single
       port.
     - minor
     - They are arbitrated, with the write first.
     - ``+test=random +seed=1``
   * - R19
     - About 700 macro input pins need hold buffers and scan shift needs more,
       beyond the growth allowed.
     - minor
     - About 15% growth from synthesis, measured at the first placement, sets
       LANES.
     - Cell count of the first placement
   * - R20
     - The clock insertion delay has little margin under 350 ps.
     - minor
     - SLVT or LVT clock buffers, and a measurement at the first clock tree.
     - The clock insertion and skew report
   * - R21
     - Static IR drop at a 50 µm bump pitch is estimated near 3%.
     - minor
     - Judged at the slow corner, with the grid designed for it from the
       first pass.
     - Static IR drop at sign-off
   * - R22
     - A freed slot crossing from the candidate port to the ray port in one
       cycle has about 150 ps for about 190 µm.
     - minor
     - It is registered.
     - func-mode timing
   * - R23
     - Port registers must sit within sign-off's band around the mean clock
       arrival.
     - minor
     - Stated as a clock tree goal.
     - Sign-off's skew check at port registers
   * - R24
     - At three lanes two lanes would idle every other cycle, and at two lanes
       the loop's reserve is two cycles, not three.
     - minor
     - Wording corrected.
     - None needed
   * - R25
     - Fill overwrites a loaded pyramid that is still waiting for its flagged
       descriptor, because that bank is neither current nor counted.
     - serious
     - A LOADED bank state. Fill starts only in an EMPTY bank with no jobs.
     - ``+test=banks``
   * - R26
     - The order of a parent's four children within the triangle was not
       defined, so a pyramid builder and the culler could disagree.
     - serious
     - The child cell mapping is defined for upright and inverted parents. A
       check against a pyramid from the real pyramid builder cannot be made
       here and stays open.
     - ``+test=cull``, the reference model
   * - R27
     - APB writes hang when the APB reset ends while the core is still in
       reset.
     - serious
     - Configuration writes complete into the APB-side copy while the core is
       in reset, and the resend starts after the core's synchronized release.
     - ``+test=apb_reset``
   * - R28
     - The scan ports are untimed if the clocks stay asynchronous in shift
       mode.
     - serious
     - The clocks are asynchronous in func only, and synchronous in shift
       with aligned rising edges.
     - Shift-mode timing

Four-lane derivative
--------------------

The plan of the four-lane derivative ``dsc_culler_quad`` was reviewed in the
same way, for what breaks between two lanes and four. The throughput argument
at one parent per cycle and the 13-cycle bound were found to hold. D1 to D5 are
the findings. D6 was found later, by the derivative's first release run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The released grid's worst-phase drop is 2.95% on VSS. The derivative
       has 1.26 times the cells and twice the lanes on a die 16 µm wider
       with no more bump columns, so the drop could pass 3%.
     - serious
     - The grid was judged on the first four-lane placement at the worst
       lattice phase with the four-lane workload. It read 2.82% on VDD and
       3.00% on VSS, so the east band's M6 was extended over the lane column,
       with wider middle straps and M5 pairs of its own over the east 81 µm.
       The worst phase then reads 2.63% and 2.75%, and 2.61% and 2.73% on
       the routed layout at sign-off.
     - ``runs/18_four_lane_power_grid.rst``, sign-off's ir check at the worst
       phase
   * - D2
     - Both configurations carry the cell name ``dsc_culler`` in their LEF,
       Liberty, GDS and netlist, and a flow that reads both keeps one.
     - minor
     - Kept, because the testbench instantiates ``dsc_culler``. The two
       are alternatives for a chip, which uses one of them for all its
       cullers. Hand-off files carry the configuration in their names.
     - ``doc/integration.rst``, hand-off file names
   * - D3
     - Lanes cannot sit beside the bank they read, since jobs alternate
       banks, and the west lanes' survivor bits cross the column to the
       sequencer.
     - serious
     - The claim was withdrawn. At placement the bank outputs reach the
       parent's first stage with 520 ps to spare and the survivors reach the
       sequencer with 141 ps, so the word is selected in the fill unit in
       cycle 1 and no spare cycle is spent. The path that missed was the
       context select, fixed by one-hot copies of the context index.
     - ``runs/17_four_lane_placement.rst``, the latency assertion at four
       lanes
   * - D4
     - Four-lane fixes edit files that both configurations elaborate, so the
       released block could be rebuilt from different logic unseen.
     - serious
     - Four-lane changes are confined to what ``LANES`` = 4 selects.
       ``make release-equivalence`` proves the two-lane elaboration of the
       current RTL equal to release 1.0's on every landing. From release 1.3
       it compares both lane counts with release 1.2, whose two-lane
       elaboration it had shown equal to release 1.0's, and proves the
       enable of every macro clock gate.
     - CI, and the released block's sign-off with its record
   * - D5
     - CI checked only the derivative's lock, design and bench, so an illegal
       macro or an unconnected supply on the new outline would pass.
     - serious
     - CI runs the derivative's flow through placement, the placed design
       and floorplan checks, the equivalence proof and its early sign-off,
       beside the released block's.
     - CI, seen to fail on a broken derivative floorplan setting
   * - D6
     - At a release the mutant check counts only the design's own
       testbench, not a configuration's extra one. The issue-schedule check
       lived in an extra four-lane testbench, so the design's testbench caught
       25 of 30 mutants at four lanes against a bar of 26, and the release
       sign-off failed where the plain one passed.
     - serious
     - The schedule check moved into the design's testbench as
       ``+test=schedule``, which reads ``LANES`` from ``PARAMS`` and runs in
       both design files. Each four-lane survivor got a directed test where
       its change can reach a port or counter, and a written reason where it
       cannot (README, mutant survivors).
     - Sign-off of both blocks with ``--release``, mutants included

Macro clock gates
-----------------

Release 1.3 gates every macro clock pin to save power. The change was
reviewed in the same way, from the requirements, the specification and the
change, with the testbench runs of both lane counts. Cycle behavior was found
unchanged. P1 to P4 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - With the gate opened by the enable alone, a bank is not clocked while
       a stall holds a read that does not repeat, so the macro keeps the word
       and the block works. A fault that drops the repeated read of a bank
       (or of the work queue at four lanes) then passes every testbench run,
       where the released block fails it with unknown candidate bits.
     - medium
     - The gate of a read port also stays open for the cycle after a read, so
       the read word turns unknown after a cycle without a read, as at an
       ungated macro. Both faults fail the testbench again.
     - ``+test=stall`` and ``+test=malformed`` at two lanes, ``+test=stall``
       at four, each on the two faults
   * - P2
     - The stall reaches the new gates of both banks, the work queue's read
       port and both queues' write ports through their enables. The stall
       path script gives those gates no stage and fails them as units that
       keep running through a stall.
     - serious
     - The script assigns each macro gate to the stage that drives its
       enable: the banks to issue, the work queue's read to fetch, and both
       writes to the result stage.
     - ``make stall-paths`` at SS and FF
   * - P3
     - The specification said that every gate is open while its stage is in
       reset, and did not name the macro gates, which are closed in a core
       reset because no access is made then.
     - low
     - The specification describes the macro gates and their enables.
     - This document and the specification
   * - P4
     - At two lanes no testbench run stalls while a work-queue read is in
       flight, so a fault in the work queue's repeated read is caught at four
       lanes only. This was so before the change.
     - low
     - None in this release, whose testbench is held unchanged. Listed among
       the open items.
     - ``+test=stall`` at four lanes

Spare cells and the metal-only ECO
----------------------------------

Release 1.4 puts spare cells into both blocks and proves them with a metal-only
ECO to revision 2. The plan was reviewed from the requirements, the released
project and the sign-off command's help. The base's own checks accept the
spares, because structure judges constant outputs and unread inputs only at
ports, and the equivalence checks note unpartnered registers. E1 to E5 are the
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The plan listed under ``[frozen] layers`` the layers that the ECO
       changes. The check passes when the named layers are unchanged, so an
       ECO that reaches a spare pin on M1 through V1 and M2 fails on them.
     - serious
     - ``keep`` holds ``base_layers``, ``pins``, ``pin_order`` and
       ``outline``. ``layers`` names M8, M9 and every layer above the highest
       that the ECO changed, as ``scripts/def_layers.py`` counts it on the
       routed ECO.
     - Sign-off's frozen check on both ECO levels, and the record of changed
       layers
   * - E2
     - The configuration transfer carries its own 8-bit data register, loaded
       at launch. An ECO that fed the core's copy from the APB-side
       ``CONTROL[1]`` would differ from the RTL after a write during a core
       reset, and a fresh synthesis as reference would leave multiplier points
       undecided in equivalence.
     - serious
     - Three flops: the APB-side bit, a ninth bit of the transfer's data
       register and the core's copy. The RTL patch is written register for
       register like the ECO netlist. The reference is the base's synthesized
       netlist with the same change, written by ``eco/eco.py`` from
       ``eco/rev2.py``, and a proof shows it equal to the patched RTL. The
       crossing is listed by the spare flop that holds the ninth bit.
     - ``make equivalence-synth`` on the patched netlist of both lane counts,
       ``make equivalence-final`` of each routed ECO netlist, its wired spare
       flops named after their registers, against that netlist, and sign-off's
       equiv, rtl and crossings checks on both ECO levels
   * - E3
     - A metal-only change cannot add hold buffers. A new path from
       ``apb_pwdata[1]`` to a spare flop was estimated at 20 to 30 ps against
       some 40 ps that a port end needs at FF, and the flow's hold repair
       places cells.
     - serious
     - The ECO was tried on a trial base of each lane count and timed at SS
       and FF with sign-off's extraction before the spare mix was fixed. Taps
       of a port's value take the net behind the port's buffer, and every
       group holds a hold delay cell for a path that still falls short.
     - The trial record, and sign-off's hold at FF on both ECO levels
   * - E4
     - A core reset clears the counters and the core's copy of the
       configuration, so the counters count from the release until the resend
       lands while ``CONTROL[1]`` reads 1. After an APB reset alone,
       ``CONTROL`` reads 0 at once while the core stays frozen until the
       resend.
     - serious
     - The specification states what the counters do in both windows, after
       both resets, and when transfers meet.
     - The revision-2 cases of the patched testbench: each reset alone and
       both together while frozen, in mid-traffic, with a counter read in the
       first cycle after
   * - E5
     - At a 25 um pitch the free area holds about 32 groups at two lanes and
       38 at four, not 40 and 45, and revision 2 needs some 25 to 40 cells near
       the APB block, with flops on both clocks where the plan had only
       ``clk_apb``.
     - minor
     - A grid of about 22 um, and a denser cluster around the APB block and
       the counters with flops on both clocks.
     - The project's count of groups and of the largest distance from a logic
       cell to its nearest group (``scripts/spare_distance.tcl``)
