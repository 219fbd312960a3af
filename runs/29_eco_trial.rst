=====================================
Revision 2 on trial bases with spares
=====================================

Before the spare mix and places were fixed, revision 2 was mapped onto trial
base layouts of both blocks, routed, and timed at SS and FF with sign-off's
extraction. The trial bases were routed from the first spare-cell stage, 58
groups at two lanes and 63 at four, before the gap groups of ``81b74aa``. The
change was ``eco/rev2.py`` as it stood then, with the layout ECO of
``flow/metal_eco.tcl`` and the routed and extracted layouts of the make flow
(``make BLOCK=dsc_culler_eco final eco-record``, and the same for four lanes).

What it needed
--------------

Both lane counts took the same cells: 34 gates and three flops, put on the
nearest free spare of each kind. The taps were found in each routed netlist by
simulation. The two-lane netlist has the write term without the address, which
the four-lane one merged with the configuration decode, so the control write
there comes from the accepted write and the address.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Use
   * - scan flop, ``clk_apb``
     - 2
     - ``CONTROL[1]`` and the ninth bit of the transfer's data register
   * - scan flop, ``clk_core``
     - 1
     - the core's copy
   * - AOI22
     - 5
     - the three flops' next states and the read data of bits 0 and 1
   * - OAI22
     - 1
     - read data bit 1
   * - NAND2
     - 1
     - the control write
   * - NOR2
     - 12
     - the resets of two flops and the ten counters' event gates
   * - inverter
     - 15
     - complements that the netlists lack, eight of them counters' events

.. list-table::
   :header-rows: 1

   * - Figure
     - Two lanes
     - Four lanes
   * - Groups used
     - 14
     - 13
   * - Farthest cell from its anchor
     - 23.3 um
     - 24.6 um
   * - Nets with changed wiring
     - 83
     - 91
   * - New wire on M2, M3, M4
     - 157, 455, 529 um
     - 198, 553, 661 um
   * - Nets changed on M5 to M7
     - 4
     - 7
   * - Worst setup slack of the change's ends, SS
     - 180.7 ps
     - 101.9 ps
   * - Worst hold slack of the change's ends, FF
     - 26.1 ps
     - 27.7 ps
   * - Hold slack, ``apb_pwdata[1]`` to the new bit, FF
     - 33.0 ps
     - 30.3 ps

The new port path taps the net behind the port's input buffer and reaches the
spare flop through an AOI22 and a NOR2:

::

   Startpoint: apb_pwdata[1] (input port clocked by clk_apb)
   Endpoint: spare_g42_flop_0 (rising edge-triggered flip-flop clocked by clk_apb)
   Path Type: min   Corner: ff
     19.7  151.6 v input2211/Y (BUFx2_ASAP7_75t_R)
     32.3  183.9 ^ spare_g42_aoi22_0/Y (AOI22xp33_ASAP7_75t_L)
     10.2  194.2 v spare_g42_nor2_0/Y (NOR2xp33_ASAP7_75t_L)
           162.4   data required time
            31.7   slack (MET)

The end needs 31 ps of delay behind the port at FF, and the path has 63 ps, so
no new path needed a group's hold delay cell.

Layers
------

The change's new wiring lies on M2 to M4, because the router ran with M4 as
its top layer and every other net that reaches M5 or above was made special
for the run. Routed with M7 as the top layer, the same change put new wire on
25 nets' M5, up to M7. What still changed on M5 to M7 are the old wires of the
few nets of the change that reached there: the long event nets of counters 7
and 9, which lose their register pin, and the port bit's buffered net, which
gains one. The router routes a net whose pins changed anew, below M5. So
``[frozen] layers`` names V7, M8, V8 and M9, the layers above the highest that
the ECO changed.

First sign-off of the trial
---------------------------

``signoff run signoff/dsc_culler_eco.toml`` on the two-lane trial found four
faults, each mended before the spare mix was fixed:

- structure: the scan inputs after the three spare flops were undriven,
  because their outputs had moved to new nets. The flops' outputs now stay on
  their scan nets, which the change's loads join.
- electrical: 11 pins of the freeze's net at 519 ps of slew at SS, against
  320, from one spare inverter across the die. A spare buffer by the inverter
  now drives the counters' gates.
- equiv: the reader refused a cell named like a net in the patched netlist.
- crossings: the new crossing, from the ninth data bit to the core's copy, is
  listed in each ECO level's configuration by its spare flops.

frozen (``base_layers``, ``pins``, ``pin_order``, ``outline``, M8 and M9), lvs,
slack and placement passed on the first run.

The spare mix
-------------

Inverters were the kind most used, 15 of 34 gates, at two a group. Four
inverters a group (da11956), which fit in the width that a group's top row
sets, were tried on the bases. The two-lane clock tree then came out with two
more buffer levels (path depths 7 to 9 against 5 to 7, 1,086 clock buffers
against 1,010), insertion at SS rose from about 252 to 307.7 ps, over the 300 ps
design target, and the shift views read the east inputs' hold up to 19.8 ps
pessimistic against the flat block, beyond the view check's 10 ps. The same
placement rebuilt with two inverters a group went back to depths of 5 to 7
(3e11bba). Since revision 2 found its inverters within 25 um of their anchors
with two a group, the mix and the density stay as planned, and the trial's
cells, groups and wire are the record of what a change of this size needs.
