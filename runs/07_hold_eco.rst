Hold ECO on the routed layout
=============================

Through 05_power_grid the least hold slack at FF was +5.4 ps beyond the 8 ps
uncertainty, at the APB input ``apb_pwrite``. Flat timing of a block inside
its parent can read hold a few picoseconds worse than the block alone, so that
margin would not have survived integration. An OpenROAD session on the routed
DEF of 05_power_grid counted 498 ends under 10 ps at FF in func mode, most of
them scan inputs of neighbouring flops, and 11 under 5 ps::

  func ff hold endpoints below ps: 0:0 5:11 10:498 15:5115 20:12790

Commit cf7ec02 adds ``flow/eco.tcl`` between detailed routing and the final
stage. It extracts the routed layout, repairs hold in func and then in shift
mode to a margin of 12 ps (``eco_hold_margin``), reroutes the changed nets and
refills the rows. The layout tool's extraction read hold within 2 ps of
OpenROAD's on this layout, so 12 ps was aimed at to leave about 10 at
sign-off. The stage inserted 1,669 buffers in func mode and 1,118 in shift
mode, and the router ended with no violation::

  [INFO RSZ-0046] Found 597 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1669 hold buffers.
  [INFO RCX-0911] Round 1 kept: setup slack 26.219, total 0.000, hold slack 12.003, pins at or over limits 0.
  [INFO RSZ-0032] Inserted 1118 hold buffers.
  [INFO RCX-0911] Round 1 kept: setup slack 4425.315, total 0.000, hold slack 12.180, pins at or over limits 0.

``make signoff SIGNOFF_ARGS=--record`` then ran from a clean checkout of
7928756. The flow rebuilt the same final database as the working build, the
committed views equalled the rebuilt ones, and the views stayed within 0.1 to
4.0 ps of the flat block, always pessimistic::

  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  slack        39 of 39 items passed, 375 s
  PASS  ir           2 of 2 items passed, 1115 s
  SIGNOFF PASS dsc_culler: 29 passed; not applicable: frozen, antenna, levels, faults, record
  pass signoff-run
  pass clock-report
  pass stall-paths
  pass scan-shift-final
  pass reset-x
  pass check-floorplan-final
  pass view-check

.. list-table::
   :header-rows: 1

   * - Figure
     - 05_power_grid
     - 07_hold_eco
   * - Hold slack at FF / SS (ps)
     - +5.4 / +16.6
     - +9.7 / +24.9
   * - Setup slack at SS (ps)
     - +30.5
     - +30.5
   * - Placed cells
     - 72,075
     - 74,862
   * - Cell area (um2)
     - 10,851
     - 11,084
   * - Utilization
     - 59.8%
     - 60.7%
   * - Power at the workload (mW)
     - 47.4
     - 47.5
   * - Static IR drop, VDD / VSS
     - 2.92% / 2.42%
     - 2.92% / 2.42%
   * - Wire length (um)
     - 379,896
     - 382,496

Sign-off reads 9.7 ps at FF, short of the 10 ps aimed at, on a path from
``u_base_setup.u_intake.g_beat[0].beat_data[38]`` to
``u_base_setup.u_transform.job_first_beat[38]``. The ECO's buffers cost 2.1%
of cell area and 0.2% of power, and setup and the clock tree were unchanged.
The VDD drop keeps its margin of 0.08 points.

A plain ``make signoff`` from a clean checkout of 9895a03, with the new
``signoff.csv``, then passed every check, the record included::

  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF PASS dsc_culler: 30 passed; not applicable: frozen, antenna, levels, faults
