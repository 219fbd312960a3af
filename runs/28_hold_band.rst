Hold band between the ECO and sign-off
======================================

Release 1.3 signs off the four-lane block with hold at FF of +0.5 ps, against
+5.0 ps at release 1.2. The worst end is ``desc_data[25]`` into
``u_base_setup.u_intake.g_beat[0].beat_data[25]``, which the ECO's reading puts at
+9.5 ps. The ECO repairs hold to its margin on the layout tool's own extraction
and timer, and the margin of 9 ps rested on a band of 8.2 ps between that
reading and sign-off's (``10_hold_buffers.rst``).

Measurement
-----------

``make hold-band`` times every end of the final database at FF the way
``flow/eco.tcl`` does (``scripts/hold_band.tcl``) and sets it beside the
``sta.tsv`` of a sign-off run of the same layout (``SIGNOFF_RUN``), mode by mode.
``scripts/hold_band.py`` gives the median, 95% and worst of the layout tool's
slack minus sign-off's over the ends within 30 ps of the target, so a positive
figure is optimism that the margin must cover. The check fails where a class lies
beyond the margin, where the two lists do not hold the same ends, where the
sign-off run is older than the database, and on a line that it cannot read. ``make hold-band-selftest`` runs the cases in
``tests/cases/hold_band``, five of which must fail.

On the release 1.3 layouts (the release's own builds and sign-off runs), func
mode. Shift mode gives the same figures within 0.1 ps. No macro output, clock
gate enable or output port lies within 30 ps of the target.

.. list-table:: Layout tool minus sign-off, hold at FF (ps), release 1.3
   :header-rows: 1

   * - Block
     - Class
     - Ends
     - Median
     - 95%
     - Worst
   * - ``dsc_culler_quad``
     - input port to register
     - 1,009
     - +8.4
     - +9.3
     - +9.9
   * - ``dsc_culler_quad``
     - register to register
     - 2,933
     - +0.8
     - +1.9
     - +5.0
   * - ``dsc_culler_quad``
     - register to macro input
     - 447
     - +2.9
     - +4.8
     - +6.3
   * - ``dsc_culler_quad``
     - scan shift
     - 12,677
     - +0.6
     - +1.2
     - +3.9
   * - ``dsc_culler``
     - input port to register
     - 1,010
     - +3.4
     - +4.2
     - +4.8
   * - ``dsc_culler``
     - register to register
     - 2,397
     - +0.9
     - +2.2
     - +4.6
   * - ``dsc_culler``
     - register to macro input
     - 487
     - +2.2
     - +4.3
     - +7.5
   * - ``dsc_culler``
     - scan shift
     - 11,267
     - +0.6
     - +1.2
     - +4.2

Port inputs
-----------

The port inputs are shifted as a class, by 8.4 ps at the median at four lanes
and 3.4 ps at two, while every other class stays within a few ps. Their input
delays count from the register nearest the mean clock arrival
(``at_mean_arrival`` in the constraints), which is picked when the constraints
are read. ``flow/eco.tcl`` reads them before its extraction, so the layout tool
picks the register on a tree with no wires. At four lanes it picked
``u_base_setup.u_transform.kz[0]``, which after extraction lies 6.7 ps after the
mean at FF, halfway between its early and late arrival. Sign-off picks its
register on its own parasitics, ``g_lane[0].u_lane.stage7_d[44]``, at the
mean. On the worst end the two launch edges are 154.6 and 146.8 ps::

  ECO       0.00  154.59   v input external delay        (kz[0] reference)
  sign-off  0.0000 0.1468  v input external delay        (stage7_d[44] reference)

The capture clock of the end reads 182.4 ps in the layout tool and 182.0 ps at
sign-off, and the data path 46.8 and 45.2 ps, so the reference register alone
makes 7.8 of the 9.0 ps. Timed with the constraints read after the extraction
(``HOLD_BAND_CONSTRAINTS=after_wires``), the same layouts give for the port
inputs:

.. list-table:: Port inputs, layout tool minus sign-off (ps), release 1.3
   :header-rows: 1

   * - Block
     - Constraints read
     - Median
     - 95%
     - Worst
   * - ``dsc_culler_quad``
     - before extraction
     - +8.4
     - +9.3
     - +9.9
   * - ``dsc_culler_quad``
     - after extraction
     - +1.2
     - +2.1
     - +2.7
   * - ``dsc_culler``
     - before extraction
     - +3.4
     - +4.2
     - +4.8
   * - ``dsc_culler``
     - after extraction
     - +0.9
     - +1.8
     - +2.4

The error before extraction depends on which register happens to lie nearest
the mean on the tree without wires. On the layouts with spare cells below it is
+2.7 ps at worst at two lanes and +3.4 ps at four, against +9.9 ps on the
four-lane layout of release 1.3.

The late clock branch
---------------------

The beat registers of base setup (``u_base_setup.u_intake.g_beat[0]`` to
``[4]``, 128 each) sit at the west edge, each bank under its own gate
(``g_beat[N].u_gate.u_icg``) at x = 4.6 to 6.3 um, enabled from logic at
x = 22 to 23 um. At sign-off's FF the mean arrival over the 15,713 registers of
``clk_core`` is 159.5 ps, and the beat banks' means lie 6.4 to 10.2 ps after it,
their latest register 11.5 ps. The capture path of the worst end is::

  clkbuf_0_clk_core (123.8, 51.6) -> clkbuf_3_0__f_clk_core (47.3, 52.9)
  -> clkbuf_4_1__f -> clkbuf_leaf_13 -> g_beat[0].u_gate.u_icg (4.6, 47.3)
  -> clkbuf_0__016463_ -> clkbuf_leaf_9__016463_ (BUFx4) -> beat_data[25]/CLK

It has the same number of levels as the registers at the mean. The lateness
comes from the first-level wire to the west quarter, 76 um from the root buffer
to ``clkbuf_3_0__f_clk_core``. The tree is balanced on the placement's wire
estimate, which puts that stage at 32.4 ps at FF. Extracted, it takes 42.8 ps.
Every other stage of the path agrees within 1 ps, and on the estimate the beat
registers lie 2.2 to 2.8 ps from the mean. Every branch under that buffer
comes late by it, ``kz[0]``, the ECO's reference register, among them, and the
skew at FF grows from 15.7 ps at the tree to 29.3 ps on the extracted wires.

A late capture clock makes hold at a port input worse, by 10 ps on the beat
registers, but the ECO repairs every port input to its margin in its own
reading, so the branch costs hold buffers on those ends and not slack at
sign-off. The miss at sign-off comes from the reference register. Two tree
settings were tried on the release 1.3 four-lane placement, with the ECO reading
the constraints after extraction:

* ``-distance_between_buffers 40`` split the long wires, and raised the
  insertion delay at SS at the tree to 355.7 ps on average and 365.1 ps at
  most, over the cap of 350 ps. The run was stopped there.
* ``-max_skew 10`` in place of 20 gave the same final layout byte for byte. The
  tree builder reached 15.9 ps of skew with either limit.

Neither is kept. Balancing the routed tree on extracted wires would take the
west quarter's lateness out, and was not tried.

Margin
------

With the constraints read after the extraction, sign-off read hold on the
release 1.3 layouts up to 6.3 ps below the ECO at four lanes and 7.5 ps at two,
both on macro inputs, and 95% of the ends within 4.8 ps. The ECO's hold margin
is now 12 ps (``eco_hold_margin`` in ``flow/route_settings.tcl``), so that an
end that the ECO repairs keeps about 5 ps at sign-off. The margin of the repair after the
tree (``hold_margin``, 6 ps on the placement's estimate) was not measured again
and stays.

Result
------

Each row is a layout and a sign-off run of it with ``--only slack``. The release
1.3 rows are the release's own runs, and the trials under them rerun the ECO on
release 1.3's routed databases. The rows with spare cells are full flows with
commit 81b74aa merged, and the row that reads the constraints before the
extraction reruns the ECO of the flow of this change on its routed database,
with ``flow/eco.tcl`` and the margin as they were. "After" is a change of
``flow/eco.tcl`` that is not part of these commits: it reads the constraints
after the first extraction.

.. list-table::
   :header-rows: 1

   * - Layout
     - Constraints in the ECO
     - ECO hold margin
     - Hold at FF
     - Setup at SS
     - Hold buffers
   * - ``dsc_culler_quad``, release 1.3
     - before
     - 9 ps
     - +0.5 ps
     - +32.5 ps
     - 2,734
   * - ``dsc_culler_quad``, release 1.3 routed
     - after
     - 9 ps
     - +5.5 ps
     - +32.5 ps
     - not counted
   * - ``dsc_culler_quad``, release 1.3 routed
     - after
     - 12 ps
     - +8.8 ps
     - +32.0 ps
     - 3,059
   * - ``dsc_culler``, release 1.3
     - before
     - 9 ps
     - +5.7 ps
     - +33.3 ps
     - 2,090
   * - ``dsc_culler``, release 1.3 routed
     - after
     - 12 ps
     - +7.0 ps
     - +32.9 ps
     - 2,311
   * - ``dsc_culler_quad``, spare cells
     - before
     - 9 ps
     - +6.0 ps
     - +32.7 ps
     - 2,347
   * - ``dsc_culler_quad``, spare cells
     - after
     - 12 ps
     - +8.9 ps
     - +32.7 ps
     - 2,743
   * - ``dsc_culler``, spare cells
     - after
     - 12 ps
     - +8.7 ps
     - +34.8 ps
     - 2,346

Reading the constraints after the extraction took the four-lane block from
+0.5 to +5.5 ps on release 1.3's routed database, and the 12 ps margin to
+8.8 ps, for 325 more hold buffers (12%). With spare cells, the flow as it was
gives +6.0 ps at four lanes, because the register that it picks for the port
delays now lies near the mean, and its worst end is a macro input read 3.7 ps
better by the ECO. This change gives +8.9 ps there, for 396 more hold buffers
(17%), and +8.7 ps at two lanes. Setup at SS stays within 0.5 ps.

On the layouts with spare cells, ``make hold-band`` with
``HOLD_BAND_CONSTRAINTS=after_wires``:

.. list-table:: Layout tool minus sign-off, hold at FF (ps), layouts with spare cells
   :header-rows: 1

   * - Block
     - Class
     - Ends
     - Median
     - 95%
     - Worst
   * - ``dsc_culler_quad``
     - input port to register
     - 1,004
     - +1.6
     - +2.7
     - +3.9
   * - ``dsc_culler_quad``
     - register to register
     - 2,941
     - +0.8
     - +1.9
     - +4.9
   * - ``dsc_culler_quad``
     - register to macro input
     - 411
     - +2.3
     - +4.0
     - +5.8
   * - ``dsc_culler_quad``
     - scan shift
     - 12,824
     - +0.6
     - +1.2
     - +3.9
   * - ``dsc_culler``
     - input port to register
     - 983
     - +1.3
     - +2.6
     - +3.3
   * - ``dsc_culler``
     - register to register
     - 2,641
     - +0.8
     - +2.2
     - +3.8
   * - ``dsc_culler``
     - register to macro input
     - 466
     - +2.1
     - +3.7
     - +5.1
   * - ``dsc_culler``
     - scan shift
     - 11,385
     - +0.6
     - +1.2
     - +2.9

The two-lane layout was rebuilt once more from the tree on, after a comment in
``flow/route_settings.tcl`` changed, and came out the same byte for byte. The
check then refused the older sign-off run, and passed on a new one.

Not run: the rest of sign-off on these layouts (power, IR drop, electrical and
the others), the project's steps, and the two-lane block with the ECO as it
stands. The extra hold buffers were not priced in power.
