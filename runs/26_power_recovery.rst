Power recovery
==============

Release 1.2 draws 47.06 mW at two lanes and 53.02 mW at four, at SS on the
workload (``25_power_breakdown.rst``). The goal of release 1.3 is at least 10%
less at the same clock, outlines, pins, port budgets and limits: 42.3 and
47.7 mW. Each fix below was chosen from a line of that breakdown, built into
both blocks from synthesis to the routed layout, and judged with
``signoff run --only power,ir,slack`` on its layout before the next was added.
The trial layouts were built in scratch checkouts, each fix on top of the one
before. The commits that hold all three rebuilt the last trial's layouts byte
for byte. The release layouts differ from them by one later correction of
the threshold voltage swap, below, and their figures are in the last table.

Macro clock gates
-----------------

The breakdown's first line: the macros take 33.39 of 47.06 mW. 12.00 mW of
it is the specification's estimate that sign-off adds to each macro, and
21.39 mW is the energy of the macro views' clock pins, 1.345 pJ on each edge
whatever the enables, at the full clock rate on all seven pins. The enables
are high in 43% of cycles for each pyramid bank, 1.7% for the ray buffer and
12 to 16% for the queue ports. On every other edge the macro's read register
loads an unknown word that nothing reads.

Each wrapper now gates its macro's clock pins with ``dsc_clock_gate``. A gate
is open when its port is enabled, and a read port's gate also for the cycle
after a read. That edge makes the read word unknown, as at an ungated macro,
so every macro output is the same as release 1.2's in every cycle and the
testbench keeps seeing logic that would rely on a held word. A first version
gated by the enable alone saved 16.6 mW (47.06 to 30.50 mW at two lanes), but
the review of the change showed that a fault dropping a bank's repeated read
under a stall then passes every testbench run (``doc/design_review.rst``,
P1). The extra edge after each read adds 0.87 mW of macro power to that
trial's 16.93 mW. The stall path listing assigns the
new gates to the stages that drive their enables (P2), and the release
equivalence proof checks each gate's enable against release 1.2
(``make release-equivalence``, both lane counts).

Threshold voltage by slack
--------------------------

With the gates, leakage is 1.70 of 31.39 mW at two lanes. Of the logic's
1.06 mW, SLVT cells leak 0.28 mW and the flops 0.36 mW, all in LVT. No RVT
cell was used. ``flow/vt_swap.tcl`` moves each data cell whose paths keep
50 ps of setup slack at SS on the placement's estimates to the next higher
threshold voltage of the same footprint, in rounds from the largest slack
down, and takes back every change on a path that falls under the floor.
Clock tree cells and gates keep theirs. It runs in the tree stage between
setup and hold repair, so hold repair sees the slower data paths at FF. The
floor lies above the ECO's setup margin of 28 ps, so the paths that set the
block's worst slack keep their cells.

At two lanes 34,817 cells kept a higher threshold voltage (41,379 at four),
and the last three rounds took back 468 to 7,881 changes each at two lanes. Leakage fell from 1.70 to 1.30 mW, the
hold buffers from 4,136 to 2,336, and power from 31.39 to 30.58 mW.

The first full sign-off of these layouts, the record run of 2891bfa, failed
``electrical`` at two lanes:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 399 s
   slew/func/SS: 12 pins over; worst u_base_setup.u_transform.u_ray_gate.u_icg/SE
   0.3513 ns (at most 0.32)

The pins hang on ``rebuffer22``, an inverter of the ``scan_en`` tree that the
swap had made RVT. ``scan_en`` is held by case analysis in ``func``, so no
timed path passes that inverter, and the swap read no slack at all for it
and took it as having room. The swap now keeps every cell that no timed path
passes, and stops the flow if it adds a slew or capacitance violation. The
four-lane block passed that run.

A second swap on the routed layout, on extracted wires, was not added. What
leaks in the logic afterwards is mostly SLVT on paths under the floor
(0.26 mW at two lanes, 0.52 mW at four), and a swap after routing would need
the fill next to each changed cell replaced, and the router run again where
decap cells change.

RVT hold buffers
----------------

After the swap the 2,336 hold buffers take 0.52 mW at two lanes, all but 96
of them LVT. Hold repair after the tree and in the routed ECO may now use the
RVT BUFx2, BUFx3 and BUFx4, which give the same delay from fewer cells that
leak less; the margins of ``10_hold_buffers.rst`` are unchanged. Hold
buffers fell to 2,087 (2,686 at four lanes), their power to 0.37 mW (0.41),
and the block's to 30.38 mW (37.18).

Dropped
-------

The clock tree and its gates take 3.66 mW at two lanes, split by the share of
workload cycles in which each branch's gate is open (from the routed DEF and
sign-off's activity, ``power/instances.tsv``):

.. list-table::
   :header-rows: 1

   * - Part of the tree
     - Buffers
     - Power (mW)
     - Registers behind it
     - Their power (mW)
   * - Free-running trunk and the gates themselves
     - 158 and 175 gates
     - 1.37
     - 508
     - 0.54
   * - Gates open over half the cycles (lanes, parent stage)
     - 256
     - 2.09
     - 3,700
     - 3.93
   * - Gates open 10 to 50% of cycles
     - 9
     - 0.05
     - 120
     - 0.05
   * - Gates open under 10% of cycles
     - 640
     - 0.14
     - 9,117
     - 0.50

The gated branches already stop when their registers are idle, and the busy
ones serve the lanes, which do useful work in 99% of the workload's cycles.
The 508 registers on the free clock are the stall, valid and pointer
registers that change in most cycles. No change to the tree or to the RTL
was justified by these figures, and the macro read registers were the only
registers found loading contents that nothing reads.

Side effects
------------

The tree was built again for the new netlist. At two lanes the tree builder
chose one buffer level more over most registers (six instead of five), and
at four lanes one or two more, which moved the mean insertion delay at SS
from 234 to 252 ps and from 247 to 266 ps. A trial with gates enabled by the
enable alone kept five levels and the release's latency, and a trial with the
final gates but no threshold voltage swap took six, so the level count
follows small changes of the netlist, not the swap. Two trials of the tree
builder's own options (sink clusters of 30, and a slew aim of 60 ps) built
no shorter tree at four lanes, and were not kept. The delays stay under the
300 ps design target and the 350 ps limit.

The worst hold slack at FF of the four-lane block fell from 5.0 to 2.8 ps, on
the input path from ``desc_data[24]`` to base setup's beat register, whose
clock gate's branch arrives 33 ps after the tree's mean at FF. The ECO
repairs it to 9 ps on the flow's own extraction, which at such ends reads up
to 8.2 ps above sign-off's (``10_hold_buffers.rst``), so the figure lies in
the band that the measured margins leave. Setup slack, skew at two lanes and
IR drop improved.

Trials
------

.. list-table:: Trial layouts, ``signoff run --only power,ir,slack``
   :header-rows: 1

   * - Layout
     - Block
     - Power (mW)
     - Leakage (mW)
     - Hold buffers
     - Setup / hold (ps)
     - IR VDD / VSS
   * - release 1.2
     - two lanes
     - 47.06
     - 1.83
     - 4,257
     - +33.5 / +6.4
     - 2.86% / 2.95%
   * - macro clock gates
     - two lanes
     - 31.39
     - 1.70
     - 4,136
     - +32.7 / +5.1
     - 1.52% / 1.56%
   * - and threshold voltage swap
     - two lanes
     - 30.58
     - 1.30
     - 2,336
     - +34.6 / +4.9
     - 1.49% / 1.54%
   * - and RVT hold buffers
     - two lanes
     - 30.38
     - 1.26
     - 2,087
     - +34.5 / +5.3
     - 1.49% / 1.53%
   * - release 1.2
     - four lanes
     - 53.02
     - 2.05
     - 5,536
     - +33.1 / +5.0
     - 2.61% / 2.73%
   * - macro clock gates
     - four lanes
     - 38.60
     - 2.10
     - 4,828
     - +32.4 / +6.3
     - 1.50% / 1.59%
   * - and threshold voltage swap
     - four lanes
     - 37.34
     - 1.60
     - 2,951
     - +33.1 / +2.2
     - 1.48% / 1.56%
   * - and RVT hold buffers
     - four lanes
     - 37.18
     - 1.58
     - 2,686
     - +32.8 / +2.8
     - 1.48% / 1.56%

Before and after
----------------

Release 1.2 is its release sign-off (``24_release.rst``) and release 1.3 the
record sign-off of b5cd18e from a clean checkout (``27_release.rst``). Power
is at SS on the workload. Cells and shares count placed cells, fill, decap
and taps left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dsc_culler`` 1.2
     - ``dsc_culler`` 1.3
     - ``dsc_culler_quad`` 1.2
     - ``dsc_culler_quad`` 1.3
   * - Power (mW)
     - 47.06
     - 30.36
     - 53.02
     - 37.20
   * - Internal / switching / leakage (mW)
     - 29.28 / 3.96 / 1.83
     - 13.23 / 3.86 / 1.27
     - 32.83 / 6.14 / 2.05
     - 17.59 / 6.01 / 1.60
   * - Clock / sequential / combinational / macros (mW)
     - 3.53 / 5.50 / 4.64 / 33.39
     - 3.66 / 5.02 / 3.88 / 17.80
     - 4.27 / 7.87 / 7.45 / 33.43
     - 4.59 / 7.32 / 6.69 / 18.61
   * - Leakage, share of the total
     - 3.9%
     - 4.2%
     - 3.9%
     - 4.3%
   * - Hold buffers
     - 4,257
     - 2,090
     - 5,536
     - 2,734
   * - Placed cells
     - 64,782
     - 63,030
     - 80,902
     - 77,783
   * - Cell area (µm²)
     - 10,245.6
     - 10,093.0
     - 12,482.1
     - 12,212.4
   * - RVT / LVT / SLVT share of cells
     - 0 / 86.6 / 13.4%
     - 56.2 / 35.2 / 8.6%
     - 0 / 86.6 / 13.4%
     - 54.5 / 31.0 / 14.5%
   * - Setup slack at SS (ps)
     - +33.5
     - +33.3
     - +33.1
     - +32.5
   * - Hold slack at FF / SS (ps)
     - +6.4 / +13.6
     - +5.7 / +23.9
     - +5.0 / +22.8
     - +0.5 / +22.5
   * - IR drop VDD / VSS
     - 2.86% / 2.95%
     - 1.49% / 1.53%
     - 2.61% / 2.73%
     - 1.48% / 1.56%
   * - ``clk_core`` insertion mean / max at SS (ps)
     - 234.3 / 248.4
     - 251.4 / 261.7
     - 246.8 / 261.8
     - 267.3 / 286.3
   * - ``clk_core`` skew at SS / FF (ps)
     - 21.3 / 17.0
     - 18.6 / 18.7
     - 27.7 / 24.8
     - 33.8 / 30.3

Both blocks meet the goal, 35.5% and 29.8% under release 1.2. The SLVT
share of the four-lane block rose from 13.4% to 14.5%: its new synthesis
gave 10,320 SLVT cells where release 1.2's gave 9,682, and placement and
repair added more. The trial without the swap placed 12,312 SLVT cells, and
release 1.3 places 11,262. The four-lane block's least hold slack at FF is
0.5 ps on the input path from ``desc_data[25]`` into base setup's first beat
register. There the ECO's timer read 9.0 ps after its repair and the flow's
final report, on the same layout and wires, reads -0.9 ps, so the flow's
timer reads this path 9.9 ps more optimistic than OpenSTA, 1.7 ps beyond the
band measured in ``10_hold_buffers.rst``. That difference lies in the clock
latency that each timer gives the port's reference register and the capture
register, not in the data path, and it was not worked further in this
release.
