Power breakdown of release 1.2
==============================

The sign-off power of both blocks is split here by cell class and by unit. The
figures come from the clean-checkout build of release 1.2 (commit f47713f) and
its sign-off run with ``--release``, recorded in ``24_release.rst``, whose
routed DEFs are those of release 1.1. Power is computed at SS (0.63 V, 100 C)
with the activity of ``+test=workload``, which runs ``clk_core`` at 1.1 GHz for
5,159.7 ns on ``dsc_culler`` and 3,089.7 ns on ``dsc_culler_quad``. The
sign-off configuration adds 3 mW to each ``fakeram_256x128`` and
``fakeram7_64x256`` instance and 1.5 mW to each ``fakeregfile_128x64``
(``macro_mw``) on top of what the macro views give.

``scripts/power_breakdown.tcl`` (``make power-breakdown BLOCK=...``) reads the
run's ``power/instances.tsv``, its ``report.json`` and the block's sign-off
configuration. It fails when its own total differs from ``power_mw`` by more
than 0.1%, and on any input that it cannot read or classify. ``POWER_RUN``
points it at another sign-off folder, such as the one that ``signoff run
--only power,ir,slack --out X`` writes. ``make power-breakdown-selftest`` runs
it on the cases in ``tests/cases/power``, where nine bad inputs must fail with
their own message and one good input must pass. All ten did.

Classes and units
-----------------

Clock gates are the ICG cells. The buffers of the clock tree are the instances
named ``clkbuf*`` and ``clk_apb_delay*``, and ``clkload*`` would count too,
though neither layout has any. In both routed DEFs these are exactly the cells
that drive a clock net. Every net reached from ``clk_core`` and ``clk_apb``
through buffers and gates is marked as a clock net, no other net is, and their
drivers are 168 gates, 956 ``clkbuf`` and 9 ``clk_apb_delay`` buffers in
``dsc_culler``, and 180, 1,098 and 9 in ``dsc_culler_quad``. Hold buffers are
the instances named ``hold*``, as ``scripts/hold_buffers.tcl`` counts them.
Flops are the DFF and SDF cells, and no latch is placed.

The netlist is flat, so only flops, clock gates, tie cells and macros keep the
name of their unit. The synthesized logic, named ``_N_``, forms the row
``(flat logic)``, and the cells that the layout flow added (tree, hold, port
and repair buffers, taps and fill) form the row ``(layout)``.

Sign-off figures
----------------

.. list-table:: Power figures of ``report.json`` (mW)
   :header-rows: 1

   * - Figure
     - ``dsc_culler``
     - ``dsc_culler_quad``
   * - ``power_mw``
     - 47.064
     - 53.017
   * - ``internal_power_mw``
     - 29.277
     - 32.827
   * - ``switching_power_mw``
     - 3.959
     - 6.139
   * - ``leakage_power_mw``
     - 1.829
     - 2.051
   * - ``clock_power_mw``
     - 3.534
     - 4.271
   * - ``sequential_power_mw``
     - 5.496
     - 7.867
   * - ``combinational_power_mw``
     - 4.644
     - 7.446
   * - ``macro_power_mw``
     - 33.391
     - 33.433

The internal, switching and leakage figures hold the macros' Liberty power but
not the ``macro_mw`` adds, so they sum to 35.064 and 41.017 mW, 12.000 mW short
of ``power_mw`` in both blocks. The adds are counted in ``macro_power_mw``
alone, which equals the macro rows of ``instances.tsv`` (21.391 and 21.433 mW)
plus 12.000 mW to rounding. The clock, sequential, combinational and macro
figures sum to ``power_mw``, and the first three equal the script's clock tree
and gates, flops, and remaining logic to rounding.

``dsc_culler``
--------------

.. table:: Power by cell class (mW)

   ====================  ====  ======  ========  =========  =======  ========  ======  ======
   Class                 Vt     Cells  Internal  Switching  Leakage  macro_mw   Total   Share
   ====================  ====  ======  ========  =========  =======  ========  ======  ======
   macros                none       5    20.731      0.015    0.644    12.000  33.391   70.9%
   clock tree and gates  LVT     1133     1.586      1.892    0.056     0.000   3.534    7.5%
   flops                 LVT    13507     4.803      0.332    0.361     0.000   5.496   11.7%
   hold buffers          LVT     4257     0.457      0.115    0.046     0.000   0.618    1.3%
   taps, fill and decap  LVT    77568     0.000      0.000    0.000     0.000   0.000    0.0%
   taps, fill and decap  SLVT    5958     0.000      0.000    0.000     0.000   0.000    0.0%
   taps, fill and decap  all    83526     0.000      0.000    0.000     0.000   0.000    0.0%
   other logic           LVT    37208     1.167      1.221    0.299     0.000   2.687    5.7%
   other logic           SLVT    8677     0.532      0.384    0.421     0.000   1.338    2.8%
   other logic           all    45885     1.700      1.605    0.720     0.000   4.025    8.6%
   total                 all   148313    29.277      3.959    1.829    12.000  47.064  100.0%
   ====================  ====  ======  ========  =========  =======  ========  ======  ======

.. table:: Power by unit (mW)

   ============  ====  ======  ========  =========  =======  ========  ======  ======
   Unit          Vt     Cells  Internal  Switching  Leakage  macro_mw   Total   Share
   ============  ====  ======  ========  =========  =======  ========  ======  ======
   g_lane[0]     LVT      786     0.846      0.091    0.020     0.000   0.958    2.0%
   g_lane[1]     LVT      786     0.844      0.093    0.020     0.000   0.957    2.0%
   u_apb         LVT      462     0.076      0.003    0.011     0.000   0.089    0.2%
   u_base_setup  LVT     4452     0.356      0.034    0.124     0.000   0.513    1.1%
   u_context     LVT     2904     0.025      0.001    0.079     0.000   0.105    0.2%
   u_fill        none       2     5.919      0.004    0.258     6.000  12.181   25.9%
   u_fill        LVT      170     0.063      0.002    0.005     0.000   0.070    0.1%
   u_fill        all      172     5.981      0.007    0.262     6.000  12.250   26.0%
   u_output      LVT      242     0.261      0.003    0.006     0.000   0.270    0.6%
   u_parent      LVT     1739     1.686      0.092    0.044     0.000   1.822    3.9%
   u_ray_setup   none       1     2.960      0.003    0.129     3.000   6.092   12.9%
   u_ray_setup   LVT     1568     0.162      0.005    0.043     0.000   0.211    0.4%
   u_ray_setup   all     1569     3.122      0.008    0.172     3.000   6.302   13.4%
   u_sequencer   none       2    11.853      0.008    0.258     3.000  15.118   32.1%
   u_sequencer   LVT      780     0.573      0.035    0.014     0.000   0.622    1.3%
   u_sequencer   all      782    12.425      0.043    0.272     3.000  15.740   33.4%
   (flat logic)  LVT    35179     1.054      0.950    0.261     0.000   2.265    4.8%
   (flat logic)  SLVT    8000     0.522      0.350    0.381     0.000   1.253    2.7%
   (flat logic)  all    43179     1.576      1.300    0.642     0.000   3.518    7.5%
   (layout)      LVT    84605     2.067      2.251    0.136     0.000   4.454    9.5%
   (layout)      SLVT    6635     0.010      0.035    0.040     0.000   0.085    0.2%
   (layout)      all    91240     2.078      2.286    0.176     0.000   4.540    9.6%
   total         all   148313    29.277      3.959    1.829    12.000  47.064  100.0%
   ============  ====  ======  ========  =========  =======  ========  ======  ======

``dsc_culler_quad``
-------------------

.. table:: Power by cell class (mW)

   ====================  ====  ======  ========  =========  =======  ========  ======  ======
   Class                 Vt     Cells  Internal  Switching  Leakage  macro_mw   Total   Share
   ====================  ====  ======  ========  =========  =======  ========  ======  ======
   macros                none       5    20.723      0.065    0.644    12.000  33.433   63.1%
   clock tree and gates  LVT     1287     1.759      2.450    0.062     0.000   4.271    8.1%
   flops                 LVT    15775     6.779      0.670    0.418     0.000   7.867   14.8%
   hold buffers          LVT     5536     0.557      0.146    0.063     0.000   0.766    1.4%
   taps, fill and decap  LVT    93440     0.000      0.000    0.000     0.000   0.000    0.0%
   taps, fill and decap  SLVT    7934     0.000      0.000    0.000     0.000   0.000    0.0%
   taps, fill and decap  all   101374     0.000      0.000    0.000     0.000   0.000    0.0%
   other logic           LVT    47442     2.078      2.060    0.375     0.000   4.513    8.5%
   other logic           SLVT   10862     0.932      0.747    0.489     0.000   2.167    4.1%
   other logic           all    58304     3.009      2.807    0.863     0.000   6.680   12.6%
   total                 all   182281    32.827      6.139    2.051    12.000  53.017  100.0%
   ====================  ====  ======  ========  =========  =======  ========  ======  ======

.. table:: Power by unit (mW)

   ============  ====  ======  ========  =========  =======  ========  ======  ======
   Unit          Vt     Cells  Internal  Switching  Leakage  macro_mw   Total   Share
   ============  ====  ======  ========  =========  =======  ========  ======  ======
   g_lane[0]     LVT      786     0.746      0.100    0.020     0.000   0.866    1.6%
   g_lane[1]     LVT      786     0.749      0.099    0.020     0.000   0.868    1.6%
   g_lane[2]     LVT      786     0.747      0.100    0.020     0.000   0.867    1.6%
   g_lane[3]     LVT      786     0.747      0.095    0.020     0.000   0.863    1.6%
   u_apb         LVT      462     0.095      0.003    0.011     0.000   0.109    0.2%
   u_base_setup  LVT     4452     0.507      0.058    0.123     0.000   0.688    1.3%
   u_context     LVT     2904     0.034      0.001    0.079     0.000   0.114    0.2%
   u_fill        none       2     5.918      0.053    0.258     6.000  12.229   23.1%
   u_fill        LVT      170     0.073      0.004    0.005     0.000   0.081    0.2%
   u_fill        all      172     5.991      0.057    0.262     6.000  12.310   23.2%
   u_output      LVT      242     0.262      0.002    0.006     0.000   0.270    0.5%
   u_parent      LVT     2395     2.118      0.187    0.060     0.000   2.365    4.5%
   u_ray_setup   none       1     2.960      0.006    0.129     3.000   6.094   11.5%
   u_ray_setup   LVT     1568     0.188      0.009    0.043     0.000   0.240    0.5%
   u_ray_setup   all     1569     3.148      0.014    0.172     3.000   6.334   11.9%
   u_sequencer   none       2    11.845      0.007    0.258     3.000  15.110   28.5%
   u_sequencer   LVT      832     0.617      0.046    0.016     0.000   0.679    1.3%
   u_sequencer   all      834    12.462      0.053    0.274     3.000  15.789   29.8%
   (flat logic)  LVT    44679     1.916      1.695    0.324     0.000   3.935    7.4%
   (flat logic)  SLVT    9555     0.870      0.629    0.426     0.000   1.925    3.6%
   (flat logic)  all    54234     2.786      2.323    0.750     0.000   5.860   11.1%
   (layout)      LVT   102632     2.374      2.928    0.171     0.000   5.472   10.3%
   (layout)      SLVT    9241     0.061      0.118    0.062     0.000   0.242    0.5%
   (layout)      all   111873     2.435      3.046    0.233     0.000   5.714   10.8%
   total         all   182281    32.827      6.139    2.051    12.000  53.017  100.0%
   ============  ====  ======  ========  =========  =======  ========  ======  ======

Macros
------

Activity is that of ``activity/activity.tcl`` and the clock pins' energy that of
the macro views in ``power/``, read for each block's run.

.. list-table:: Macros during the workload
   :header-rows: 1

   * - Instance
     - Macro
     - Clock pins
     - Enable duty, ``dsc_culler``
     - Enable duty, ``dsc_culler_quad``
     - Liberty power (mW), ``dsc_culler`` / quad
     - ``macro_mw`` (mW)
   * - ``u_fill.u_bank0.u_ram``
     - ``fakeram_256x128``
     - ``clk``
     - ``ce_in`` 0.435
     - ``ce_in`` 0.388
     - 3.090 / 3.132
     - 3.0
   * - ``u_fill.u_bank1.u_ram``
     - ``fakeram_256x128``
     - ``clk``
     - ``ce_in`` 0.433
     - ``ce_in`` 0.386
     - 3.091 / 3.097
     - 3.0
   * - ``u_ray_setup.u_ray_buffer.u_ram``
     - ``fakeram7_64x256``
     - ``clk``
     - ``ce_in`` 0.017
     - ``ce_in`` 0.028
     - 3.092 / 3.094
     - 3.0
   * - ``u_sequencer.u_leaf_queue.u_ram``
     - ``fakeregfile_128x64``
     - ``wclk``, ``rclk``
     - ``wen_in`` 0.156, ``ren_in`` 0.156
     - ``wen_in`` 0.260, ``ren_in`` 0.260
     - 6.062 / 6.054
     - 1.5
   * - ``u_sequencer.u_work_queue.u_ram``
     - ``fakeregfile_128x64``
     - ``wclk``, ``rclk``
     - ``wen_in`` 0.122, ``ren_in`` 0.122
     - ``wen_in`` 0.204, ``ren_in`` 0.204
     - 6.057 / 6.056
     - 1.5

Every clock pin toggles 2.200 times a nanosecond with a duty of 0.499 in both
blocks, the full rate of ``clk_core``. The views charge 1.345 pJ for each rise
and each fall of a clock pin, with no condition on the enables, which is
2.959 mW a pin at that rate. This is 2.959 mW of each RAM's 2.959 to 2.960 mW
of internal power and 5.918 mW of each register file's 5.921 to 5.927 mW. The
rest of a macro's Liberty power is 0.129 mW of leakage (``cell_leakage_power``
128.9 uW in all three views, which are characterized at 0.7 V and 25 C) and at
most 0.045 mW from its other pins, so the enable duty hardly moves it.

In release 1.2 the wrappers ``dsc_sram_pyramid``, ``dsc_sram_ray`` and
``dsc_sram_queue`` connect all seven clock pins to ``clk`` with no clock gate,
and in the routed layouts each pin hangs on a leaf buffer of the ``clk_core``
tree.

Not checked here: glitch power, which the sign-off activity leaves out because
it comes from a simulation without cell delays, and any corner other than SS.

Leakage at SS
-------------

.. list-table:: Leakage at SS (mW)
   :header-rows: 1

   * - Block
     - Leakage
     - Share of the total
     - Logic leakage (less macros)
     - Logic power (less macros)
     - Share of the logic
   * - ``dsc_culler``
     - 1.829
     - 3.9%
     - 1.184
     - 13.674
     - 8.7%
   * - ``dsc_culler_quad``
     - 2.051
     - 3.9%
     - 1.406
     - 19.584
     - 7.2%
