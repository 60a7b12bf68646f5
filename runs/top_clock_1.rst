Top clock balance against the lanes' registers
==============================================

The top's own registers met the clock 20 to 40 ps after the lanes' registers
at SS. The flat timing and the shift timing count port budgets from the mean
arrival over every register of the block, the lanes' included, so the top's
port registers lay late against that reference, and hold missed on port paths
by up to 18.2 ps at SS (``cap_in[1]``, ``cap_in[19]``, ``smp7_data[11]``) and
in shift timing by 17.6 ps at SS and 8.9 ps at FF (run record own_checks_1).

Cause
-----

The tree builder takes each lane's clock pin as a sink with the insertion
delay of the lane's timing view, and meets the latest register there. The
lane's view gives only the earliest and the latest register:

.. code-block:: text

   mcf_lane_slow.lib, pin clk, rise, smallest input slew
     min_clock_tree_path   237.9 ps
     max_clock_tree_path   291.1 ps
   lane's own final report
     slow_clock_latency_ps 268.1 (mean over its registers), skew 17.4

So the top's registers were balanced some 23 ps after the lanes' mean at SS.
On the old route the lanes' pins arrived at 344.6 to 368.8 ps and the top's
registers at 644.6 ps on average, against 612.7 to 636.9 ps for the lanes'
registers (pin plus 268.1 ps). The lanes' pins also spread by 24 ps between
lanes, because each pin's max_clock_tree_path depends on its slew. The top's
port registers are not on a branch of their own: the tree report showed them
within the top's own spread (port skew 26.6 ps at SS).

Fix
---

After the tree is built, each lane's clock pin gets a buffer ahead of it,
sized from six candidates (BUFx2 to BUFx4, RVT and LVT) so that the lane's
registers (pin arrival plus the lane's own mean latency) meet the mean of the
top's registers at SS. A lane that leads by more than 6 ps gets up to two.
The cells are kept from later repair. This is ``balance_lane_clocks`` in
flow/bahia_mcf/clock.tcl, run in the tree stage ahead of timing repair. The
flat run's port reference stays the mean over every register of the block.

Results
-------

Layout of commit 58b5c92 (the new grid, the lane clock fix, and scan_en
budgeted against pclk in the layout flow), the same layout that the clean
run of ``make signoff`` built. Clock figures come from the flow's stage
reports, in ps; the lanes' registers are pin plus 268.1 ps at SS and
142.1 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (route, e73d26e)
     - After the tree
     - After route
   * - top's registers after the lanes' mean, SS
     - about +20
     - -1.8
     - -0.1
   * - top's registers after the lanes' mean, FF
     - about +10
     - -2.9
     - -2.3
   * - lanes' pins, spread at SS
     - 24.2
     - 14.4
     - 14.4
   * - farthest port register from the lanes' mean, SS
     - not reported
     - +23.7
     - -32.3
   * - farthest port register from the lanes' mean, FF
     - not reported
     - -14.6
     - -22.7

Lanes 0, 2, 4 and 6 got one BUFx4 ahead of their clock pin, lanes 1, 3, 5
and 7 a BUFx4 and a BUFx3 (LVT). After the skew fix, timing repair put 2,425
hold buffers into the top at the tree stage, 1,328 of them on paths from an
input port or to an output port, and 5,367 and 2,417 by the end of routing.

The shift-timing check also failed on a second cause: scan_en was budgeted
against clk only in the layout flow's constraints, so the flow never saw its
hold into the bridge's SE pins on pclk, which missed by up to 10.2 ps at FF
(12 endpoints, ``u_apb_bridge.command_addr[13]``). The layout flow now
budgets it against pclk as well, as the shift mode does.

.. list-table::
   :header-rows: 1

   * - Own check
     - Before
     - After
   * - flat timing, hold at SS
     - -18.2 ps (4 port paths)
     - +14.50 ps, pass
   * - flat timing, hold at FF
     - 3 port paths miss
     - +7.99 ps, pass
   * - flat timing, setup at SS
     - +25.8 ps
     - +25.80 ps
   * - shift timing of the top, hold at SS
     - -17.6 ps (4)
     - +14.20 ps, pass
   * - shift timing of the top, hold at FF
     - -8.9 ps (15)
     - +7.99 ps, pass

The sign-off's own timing of the top alone (slack, electrical, clocks) passed
42 of 42, 13 of 13 and 16 of 16 items on the first layout with the fix
(before the scan_en change), with 36.1 ps of setup and 9.3 ps of hold.
