First synthesis and placement at two and four lanes
===================================================

The whole RTL was synthesized at the slow corner (SS, LVT and SLVT) with
``LANES`` at 2 and at 4, and both netlists were taken through the floorplan,
grid, scan swap, global placement, chain stitching and detailed placement.
Timing is at SS in ``func`` with ideal clocks, 5% OCV and 27 ps of setup
uncertainty, with the scan flops and clock gates in. The RTL was the working
tree just ahead of commit 2d2ca9f (the same RTL without its two port-path
fixes).

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized cells
     - Flops
     - SLVT
     - Cell area (um2)
     - Placed cells
     - Core (um)
     - WNS / TNS (ps)
   * - 2
     - 57,478
     - 13,506
     - 13.0%
     - 8,465
     - 59,597
     - 230.8 x 115.6
     - -46.9 / -82.9
   * - 4
     - 71,999
     - 15,709
     - 13.6%
     - 10,370
     - 74,674
     - 246.8 x 123.4
     - -46.5 / -272.4

Placement added 3.7% to the cell count before any clock tree or hold repair.
With the 15% that the tree and repair are expected to add from synthesis, two
lanes come to about 66,000 placed cells and four to about 83,000, so
``LANES`` is set to 2, the value nearest the planned 50,000. Neither is near
it. The flops alone are 13,500 against the 7,000 of the first estimate: every
ASAP7 flop has only an inverted output, so most flops carry an inverter; base
setup needs 4,400 flops and 20,800 cells for one job every 8 cycles against an
estimate of 12,000; the parent stage is 9,300 cells against 4,000. Nothing was
cut or padded. The corrected planned size is about 57,500 synthesized and
66,000 placed cells at two lanes.

The worst paths at two lanes were both port paths:

.. code-block:: text

   ray_valid -> u_ray_setup.u_free_list.free_count[6:5]        -46.9 ps
   u_apb.u_core_reset.second_stage -> fill_ready                 -6.5 ps

The first runs ``ray_valid`` (364 ps of input delay) through the free-slot
count's add and subtract. The count now selects between two counts computed
ahead of the accept. The second passes the synchronized reset through the scan
bypass mux and the whole reset tree before the port gate. The port gates now
take a flop of their own after the synchronizer. Both fixes are in 2d2ca9f,
whose run is ``02_placement``.

At four lanes the lane's last stage (``stage8_x`` to ``survive``, -46.5 ps)
and its stage 5 (-32 ps) were the worst, which two lanes do not reach.
