Squamish-DSC integration
========================

``dsc_culler`` is delivered as one hard macro of 232.794 x 117.450 µm. It is
placed in the ray-tracing unit between the traversal block on its west edge,
the L1 fill source on its north edge and the intersection block on its east
edge, with the APB bus, clocks, resets and scan on its south edge. Each
configuration comes in two revisions with the same outline, pins and abstract,
which differ in two registers (Revision 2).
``make handoff`` collects the views below into ``build/handoff/`` from the
routed layout. The LEF and the four Liberty views are also kept in ``views/``,
and sign-off checks that the committed copies equal the rebuilt ones.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``dsc_culler.gds``
     - Layout, with the kit's cells and the SRAM macros' layouts merged in
   * - ``dsc_culler.lef``
     - Abstract with the signal pins, the supply pins and an obstruction of
       every routing layer from M1 to M9 over the whole outline
   * - ``dsc_culler_ss.lib``, ``dsc_culler_ff.lib``,
       ``dsc_culler_shift_ss.lib``, ``dsc_culler_shift_ff.lib``
     - Timing views of func and shift mode at SS and FF, from the routed
       layout's extracted parasitics (Clocks and timing views)
   * - ``dsc_culler.v``
     - Final netlist, scan chains and clock tree included
   * - ``dsc_culler.spef``
     - Parasitics of the routed layout, extracted with the kit's rules
   * - ``dsc_culler.func.sdc``, ``dsc_culler.shift.sdc``
     - The block's constraints for each mode, with the port budgets resolved
       against the built clock tree
   * - ``dsc_culler.odb``
     - Routed database, in the layout tool's own format (``tools/README.rst``)

Pins
----

Every signal pin is on the die edge. The parent must route no wire over the
block, since the abstract obstructs every routing layer.

.. list-table::
   :header-rows: 1
   :widths: 12 40 14 34

   * - Edge
     - Pins
     - Layers
     - Position (µm along the edge)
   * - West
     - ``desc_data``, ``desc_info``, ``desc_ready``, ``desc_valid``,
       ``ray_data``, ``ray_ready``, ``ray_valid``
     - M4, M6
     - 1.2 to 116.2 from the south
   * - North
     - ``fill_data``, ``fill_last``, ``fill_ready``, ``fill_valid``
     - M5
     - 73.3 to 186.8 from the west
   * - East
     - ``cand_data``, ``cand_end``, ``cand_ready``, ``cand_valid``
     - M4, M6
     - 36.1 to 81.3 from the south
   * - South
     - APB from 50.3 to 182.2, then ``scan_en``, ``scan_mode``, ``clk_apb``,
       ``rst_apb_n``, ``clk_core`` (116.4) and ``rst_core_n``
     - M5
     - 50.3 to 182.2 from the west
   * - South
     - ``scan_in``, ``scan_out``
     - M7
     - 17.0 to 215.8 from the west

Port budgets
------------

Every functional port has a maximum external delay and a minimum of 0, on
inputs and outputs alike. The delays are counted from the clock at the
neighbouring blocks' registers, which the parent must balance with the block's
mean register arrival (Clocks and timing views).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - External delay
     - Left inside the block at SS
   * - ``ray_*``, ``desc_*``
     - west
     - ``clk_core``
     - 364 ps
     - 518 ps
   * - ``fill_*``
     - north
     - ``clk_core``
     - 500 ps
     - 382 ps
   * - ``cand_*``
     - east
     - ``clk_core``
     - 364 ps
     - 518 ps
   * - ``apb_*``
     - south
     - ``clk_apb``
     - 5 ns
     - 4.973 ns
   * - ``scan_*`` (shift mode)
     - south
     - ``clk_apb``
     - 5 ns
     - 4.973 ns

The share inside the block is the period less the external delay and the
27 ps setup uncertainty. The paths from ``rst_core_n`` to ``ray_ready``,
``desc_ready``, ``fill_ready`` and ``cand_valid``, and from ``rst_apb_n`` to
``apb_pready``, are bounded to one period of their clock less the output
delay, as ``doc/specification.rst`` (Port budgets) gives.

Supplies
--------

``VDD`` and ``VSS`` are pins on the block's M8 and M9 mesh of 1.7 µm straps
at a 5.4 µm pitch, and the parent's bumps land on the M9 straps. Below the
mesh, the east 81 µm of the core has extra M6 straps of both nets
(``doc/specification.rst``, Power grid). The static drop at SS is judged with
each rail fed from bumps on a 50 µm lattice, the VSS lattice offset by half a
pitch, each bump at the nearest crossing of its rail's M9 and M8 straps
(``scripts/bump_points.tcl``, which takes the lattice's offset). The drop is
worst where a lattice column falls just east of the die and a row just north
of it, which leaves a register file at the east edge 55 µm from the nearest
bump. The sign-off configuration feeds each rail at that worst phase, where
the drop is 1.45% on VDD and 1.50% on VSS against the 3% limit, at 30.4 mW
(release 1.4 sign-off, ``runs/30_release.rst``). That phase was found with
release 1.2's power, 47.1 mW, and the phases were not searched again.

The block held 3% per rail at every phase of the 50 µm lattice that was
solved, 87 for VDD and 92 for VSS, each bump on one point of its rail's M9
straps. With the chip's bump map, the parent must give the block its real
feed points (in ``signoff/dsc_culler.toml``, and in
``signoff/dsc_culler_eco.toml`` for revision 2) and run the block's IR
analysis again. The parent's own drop adds to the block's, so the 3% must be
shared between the levels.

Clocks and timing views
-----------------------

``clk_core`` enters at the middle of the south edge. Its tree reaches the
registers 233 to 253 ps after the pin at SS (mean 242 ps) and 138 to 153 ps at
FF (mean 144 ps), with 20.1 and 15.1 ps of skew, macros included, as
``make clock-report`` read them on the release 1.4 layout
(``runs/30_release.rst``). Revision 2 has the same tree. The timing views give these delays as the clock
tree path of ``clk_core``, and the parent balances its tree with them, because
the port budgets are referred to the clock at the neighbouring blocks'
registers, which must arrive with the block's mean register arrival. In func
mode ``clk_apb`` is asynchronous to ``clk_core``, and every path between them
inside the block is bounded and synchronized.

Each timing view was written with one corner's libraries loaded and the
constraints of one mode:

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - File
     - Mode
     - Corner
     - Use
   * - ``dsc_culler_ss.lib``
     - func
     - SS
     - Setup at the functional ports with ``clk_core`` at 909 ps
   * - ``dsc_culler_ff.lib``
     - func
     - FF
     - Hold at the functional ports
   * - ``dsc_culler_shift_ss.lib``
     - shift
     - SS
     - Setup of the parent's scan chains through the block at 100 MHz
   * - ``dsc_culler_shift_ff.lib``
     - shift
     - FF
     - Hold of the parent's scan chains through the block

The timing views carry the block's own variation in their setup and hold
checks (5% on cells and wires, 10% on the SRAM macros), and no driving cell,
load or clock uncertainty. Their clock-to-output arcs carry no derate, so the
parent applies its usual cell derate to the block's instance as to any other
cell, and its own uncertainty at the block's pins.

The func views hold ``scan_en``, ``scan_mode`` and ``scan_in`` at 0, so they
have no arcs at the scan inputs. The shift views hold ``scan_mode`` and both
resets at 1, which leaves these three pins without arcs, and the parent must
hold them the same way in shift mode. They leave ``scan_en`` free: they time
the scan and the functional captures both, and carry setup and hold of
``scan_en`` itself, for the cycles where the parent changes it. (Held at 1,
``scan_en`` made the model writer read the hold of ``cand_ready`` up to
31.8 ps and the setup of the west outputs up to 12.4 ps more pessimistic than
the flat block; ``constraints/views_shift.sdc`` gives the experiment.) Both
clocks run at 10 ns in shift mode and are timed as synchronous. Chains 0 to 6
start and end on ``clk_core`` and chain 7 on ``clk_apb``, and the parent times
every scan port against ``clk_apb`` with a 5 ns budget, as
``dsc_culler.shift.sdc`` does. The functional ports keep their arcs in the
shift views.

Under the parent constraints in ``tests/cases/views/parent.sdc`` (func) and
``tests/cases/views/parent_shift.sdc`` (shift), ``make view-check`` compares
the worst setup and hold slack of each port group in each view with the flat
block, and fails if a view reads more than 1 ps optimistic or 10 ps
pessimistic. On the release 1.4 layouts every view of both revisions reads
between 0.2 and 4.1 ps pessimistic, in both modes (``runs/32_release.rst``).

Hold at the block's pins
------------------------

The block meets hold with a minimum external delay of 0 at every port. At
sign-off its least hold slack beyond the 8 ps uncertainty is 8.7 ps at FF and
28.9 ps at SS, over all paths, ports included, and 6.8 ps at FF in revision 2,
on a shift path (release 1.4 record, ``runs/30_release.rst``). The timing views read hold at the ports no better
than the flat block does, so the parent needs no margin of its own for the
block. The parent must keep its minimum delays into the block at 0 or more
against the block's mean clock arrival, and check hold at the block's pins at
FF with the views.

Resets and bring-up
-------------------

Each reset must be asserted for at least four periods of each clock added
together, 44 ns at the rated periods, which is long enough for the request and
acknowledge between the clocks to settle in both domains during a transfer.
Either may be released first.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_core_n``
     - 44 ns at the rated periods
     - Every job, context, ray slot, queue pointer, outstanding count,
       reservation, bank state and word count, the partial descriptor in the
       intake, the stall register, the counters and the core copy of the
       configuration. SRAM contents are kept.
   * - ``rst_apb_n``
     - 44 ns at the rated periods
     - The APB-side registers, which return to their reset values and are
       sent to the core after the release.

While ``rst_core_n`` is asserted and until one edge after its release is
synchronized, the ray, descriptor and fill ports refuse transfers and
``cand_valid`` is low, so the neighbouring blocks need no reset sequencing of
their own. During an APB reset ``apb_pready`` is low. The behaviour of each
reset alone and together is given in ``doc/specification.rst`` (Resets) and
``doc/interface.rst``.

Scan
----

Scan is full, in eight chains, each from the ``scan_in`` bit to the
``scan_out`` bit of its number. ``scan_en`` and ``scan_mode`` are both 1 in
shift mode and 0 in func mode, both clocks run at 10 ns, and both resets must
stay released while the chains shift. Each chain takes the flops of one clock
gate together.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Output
   * - 0, 1, 3, 5
     - ``scan_in`` and ``scan_out`` bits of the chain's number
     - ``clk_core``
     - 1,936
     - as shifted in
   * - 2, 4, 6
     - ``scan_in`` and ``scan_out`` bits of the chain's number
     - ``clk_core``
     - 1,937
     - inverted
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_apb``
     - 71
     - inverted

The lengths and polarities are those of the final netlist, as read by ``make
scan-shift`` and shown by its shift simulation on the release 1.4 layout
(``runs/30_release.rst``), spare flops included. The test pattern generator must read them from the
netlist of each release, since a new layout restitches the chains.

Estimates
---------

The SRAM macros have only a typical timing view, with no corners. Every figure
that passes through them is therefore an estimate: the setup and hold slack at
the macros' pins and on the paths from their outputs (with a 10% derate on the
macros' own delays at every corner), and the power and static IR drop, which
take the macros' power from the specification's figures (3 mW for each pyramid
and ray buffer macro, 1.5 mW for each queue register file) rather than from a
model. The macro views add 1.345 pJ for each edge at a macro clock pin whether
or not the macro is enabled, and each macro clock is gated for that reason
(``runs/26_power_recovery.rst``). With memories whose views charge an idle
edge less, the gates save less than here, where they take the macros' power
from 33.4 to 17.8 mW at two lanes.

Four-lane configuration
-----------------------

``dsc_culler_quad`` is the same block built with four lanes, for twice the
throughput: one parent, four child tests, per cycle. It has the same ports,
pin edges, clocks, modes, port budgets and resets as the two-lane block, and
everything above holds for it except where this section says otherwise. A
chip uses one configuration for all its cullers.

Both configurations define the same cell, ``dsc_culler``, in their LEF,
Liberty, GDS and netlist, and their Liberty libraries carry the same names.
Only the file names carry the configuration, so a flow must read the views
of one configuration alone. ``make BLOCK=dsc_culler_quad handoff`` collects
them into ``build/dsc_culler_quad/handoff/``: ``dsc_culler_quad.gds``,
``.lef``, ``_ss.lib``, ``_ff.lib``, ``_shift_ss.lib``, ``_shift_ff.lib``,
``.v``, ``.spef``, ``.func.sdc``, ``.shift.sdc`` and ``.odb``. The LEF and the
four Liberty views are kept in ``views/`` and checked against rebuilt copies
at sign-off.

The die is 248.562 x 125.550 µm. Its pins keep their edges and layers, at
these positions:

.. list-table::
   :header-rows: 1
   :widths: 12 40 14 34

   * - Edge
     - Pins
     - Layers
     - Position (µm along the edge)
   * - West
     - ``desc_*`` from the south, then ``ray_*``
     - M4, M6
     - 1.2 to 124.3 from the south
   * - North
     - ``fill_*``
     - M5
     - 73.2 to 202.5 from the west
   * - East
     - ``cand_*``
     - M4, M6
     - 36.2 to 89.4 from the south
   * - South
     - APB, ``scan_en``, ``scan_mode``, ``clk_apb``, ``rst_apb_n``,
       ``clk_core`` (124.3) and ``rst_core_n``
     - M5
     - 50.2 to 198.1 from the west
   * - South
     - ``scan_in``, ``scan_out``
     - M7
     - 18.2 to 230.4 from the west

The supply mesh is the two-lane block's. Below it, the extra M6 straps span
the east 178.5 µm of the core, and the east 81 µm have extra M5 straps
(``doc/specification.rst``, Power grid). Four bump columns cover the wider
die, so the east bumps feed the whole east side. The worst phase of the
assumed 50 µm lattice is an offset of 37, 27 µm for VDD and 12, 0.5 µm for
VSS, where the drop is 1.48% and 1.56% at 37.4 mW in the release 1.4
sign-off (``runs/30_release.rst``). The parent must run the block's IR
analysis again with its bump map, as for the two-lane block.

``clk_core`` reaches the registers 255 to 286 ps after the pin at SS (mean
267 ps) and 151 to 178 ps at FF (mean 161 ps), with 31.2 and 26.7 ps of
skew, macros included. The parent balances its tree with these delays, which
the timing views carry. Under the parent constraints of ``make view-check``
every view of both revisions reads between 0.2 and 5.0 ps pessimistic
against the flat block, in both modes. Hold is met with a minimum external delay of 0 at
every port, and the least hold slack beyond the 8 ps uncertainty is 8.9 ps
at FF and 29.4 ps at SS, and 8.7 ps at FF in revision 2, so the parent must
not bring its minimum delays into this block below 0. These figures, and the
scan chain lengths below, come from the release 1.4 layouts
(``runs/30_release.rst``, ``runs/32_release.rst``).

The scan chains are eight, as in the two-lane block, with seven of 2,262 or
2,263 flops on ``clk_core`` (the chains of 2,263 invert) and one of 71 on
``clk_apb``. Their order and
polarities are those of the derivative's final netlist.

Spare cells
-----------

The base layers of both configurations hold groups of spare cells, so that a
later change of the logic can be made in the metal layers alone
(``doc/specification.rst``, Spare cells). Their inputs are tied to the group's
tie cells and their outputs are left open, so the spare gates draw leakage
only. The spare flops are clocked from the block's trees and stitched into the
scan chains with the other flops of their clock. Most are on ``clk_core``, in
chains 0 to 6, and one flop of each of the six groups around the APB block is
on ``clk_apb``, in chain 7. The chain lengths of a base with spare cells count
them, and its clock arrivals and power include them.

A spare flop that a later change puts to use is already on its clock tree and
its chain, and a metal-only change leaves it there. The chains keep their
number, lengths and order through such a change, and scan stays full. The
flops that are put to use capture new logic, so the test patterns must still
be generated from the netlist of each revision. A metal-only change moves no
cell but reroutes nets, so the clock arrivals, slack and timing views of a
revision are taken from its own sign-off.

Revision 2
----------

Revision 2 of each configuration adds the counter freeze. ``ID`` reads
0x44534302 where revision 1 reads 0x44534301, and ``CONTROL[1]``
(``FREEZE_COUNTERS``) holds every counter while it is 1. In revision 1 that bit
reads as 0 and is ignored on write. ``doc/interface.rst`` (Registers) and
``doc/specification.rst`` (Counter freeze) give the register and its timing
around each reset.

Nothing changes at the block's boundary. The pins, their layers and places,
the outline and the obstructions are those of revision 1, and the revision-2
LEF equals the base's byte for byte. The port budgets, supplies, resets, scan
modes and chains are the same. The timing views, netlist, parasitics and GDS
differ, so the parent must time the chip again with the revision-2 views and
merge the revision-2 GDS.

In release 1.4 both revisions of both blocks are signed off by one release run
from a clean checkout; at four lanes the change takes three spare buffers as
repeaters (``runs/32_release.rst``).

Revision 2 is a metal-only change of the base's routed layout, with no new
synthesis or placement. A layout ECO connects spare cells of the base to the
changed logic, reroutes only the nets that it changes, and writes the same
outputs as the base flow (extraction, GDS and views). It moves, adds and
removes no cell, and changes no fill and no pin. The new wiring lies on M2 to
M4, and the few long nets of the base whose pins change lose their old wire,
up to M6 at two lanes and M7 at four. Sign-off holds the masters and places of
the cells, the fill, the pins, their order and the outline to the base's, and
the layers above: V6 to M9 at two lanes, V7 to M9 at four. Each ECO
level records its change: ``build/<level>/eco_record/cells.txt`` lists the
spare cells used, and ``build/<level>/eco_record/layers.txt`` counts the nets
whose wiring changed on each layer.

Each revision-2 level collects its views under its build folder, with the
same kinds of file as its base:

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Level
     - Command
     - Folder
     - Files
   * - ``dsc_culler_eco``
     - ``make BLOCK=dsc_culler_eco handoff``
     - ``build/dsc_culler_eco/handoff/``
     - ``dsc_culler_rev2.gds``, ``.lef``, ``_ss.lib``, ``_ff.lib``,
       ``_shift_ss.lib``, ``_shift_ff.lib``, ``.v``, ``.spef``,
       ``.func.sdc``, ``.shift.sdc``, ``.odb``
   * - ``dsc_culler_quad_eco``
     - ``make BLOCK=dsc_culler_quad_eco handoff``
     - ``build/dsc_culler_quad_eco/handoff/``
     - ``dsc_culler_quad_rev2`` with the same endings

The LEF and the four Liberty views of revision 2 are also kept in ``views/``
and checked against rebuilt copies at sign-off. Both revisions define the same
cell, ``dsc_culler``, in every view, and their Liberty libraries carry the same
names, as both configurations do. Only the file names carry the revision, so a
flow must read the views of one revision alone.
