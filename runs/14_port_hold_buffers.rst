Hold buffers on the input ports
===============================

In the closing layout of ``11_closing_signoff`` (f97a3ec) 1,809 of the 4,317
hold buffers serve ends behind input ports (``10_hold_buffers.rst``). The
port budgets count from the mean clock arrival at the registers, with a
minimum input delay of 0, and the earlier reading was that the port
registers are clocked 20 to 30 ps after that reference at FF. A clock tree
that clocks them earlier was tried here and not kept.

Cause
-----

Measured on a rebuild of that layout, with each register's arrival taken
midway between its early and late clock paths, the registers behind input
ports lie within -6.5 to +8.4 ps of the mean at FF and -8.6 to +9.8 ps at
SS. Sign-off's port-skew figure is at most 8.4 ps. The 20 to 30 ps come
mostly from the derates: the reference arrival is taken on the early path
(0.95) and the capture on the late one (1.05), with no common-path credit
between them. For ``ray_data[106]`` into ``u_ray_setup.direction[10]`` at FF
the reference reads 131.0 ps and the capture clock 149.3 ps. With the 8 ps
uncertainty, the flop's 5 to 6 ps of hold time and the repair margin, each
port end needs about 40 ps, three to five buffers.

Those buffers sit behind seven clock gates: the ray intake (248 registers,
773 buffers), the fill write (128 registers, 554 buffers) and the five beat
gates of base setup's intake (640 registers, 401 buffers). Repair overshoots
little: the port ends finish 15 to 20 ps above zero at FF against the ECO's
9 ps margin, less than one buffer each.

Trials
------

After the tree, ``flow/cts.tcl`` was given a step that picks the clock gates
whose registers take input ports directly and leads them, either by removing
the second level of the gate's own subtree or by moving the gate to the net
above its driver. Each trial ran from the tree to the final layout, and
``make hold-buffers`` counted its buffers. The macro column adds the buffers
on macro inputs and on logic in front of them, and classes not shown make up
the rest of each total.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers
     - On port paths
     - Register data
     - Macro inputs
     - Skew SS / FF (ps)
   * - None (baseline rebuild)
     - 4,317
     - 1,809
     - 1,007
     - 1,228
     - 23.5 / 17.2
   * - All seven gates moved up a level, then padded with delay cells
     - 5,180
     - 1,808
     - 1,450
     - 1,634
     - 52.1 / 31.2
   * - Ray intake and one beat gate, second level removed
     - 4,694
     - 1,752
     - 1,392
     - 1,256
     - 36.8 / 30.8
   * - Ray intake and beat gates 1, 3 and 4 led
     - 4,608
     - 1,765
     - 1,232
     - 1,310
     - 50.8 / 37.2
   * - Beat gates 1, 3 and 4 moved up a level
     - 4,298
     - 1,725
     - 1,072
     - 1,235
     - 41.2 / 24.6

Leading a gate moves the hold need onto the paths behind its registers, as
much or more. The ray intake feeds a copy stage, where a 7 ps lead saved 74
buffers at the ports and added about 340 behind them. The fill write drives
the write data of both pyramid banks, whose SRAM inputs need about 50 ps of
hold. Only three beat gates have few short paths behind them, and leading
them saved 19 buffers in all, while moving their gates up made about 600
other registers under the same net 6 ps later at SS and nearly doubled the
skew at SS. The registers that drive outputs are already 2 to 3 ps late at
FF with 43 ps of output hold slack, so clocking them earlier would only cost
hold.

Sign-off's clocks and slack checks passed on the baseline and on the last
two trials. The best trial read setup +37.8 ps and hold +5.5 ps at FF,
against +35.1 and +6.0 on the baseline, with port registers within 23.7 ps
of the mean at SS.

Result
------

The tree stays as it was. The input-port buffers follow from the budgets'
minimum delay of 0 at the mean arrival together with the derates on both
clock paths, and a parent that guarantees a minimum input delay would remove
most of them. The budgets are left as the specification gives them.

Not run: separate trees for the port registers, built before the clock
tree. Each port register sits behind a gate that it shares with no other
group, so that would move the same need behind them. The trials ran in
folders of their own; their flow scripts are not committed.
