Derivative D, clock tree
========================

D's ``clk`` enters at the south edge on the column channel's centre line,
and its port registers span about 490 um, against 237 um in A and C. The
first tree was built with C's settings (RVT buffers, the port-leaf step of
15 ps after the tree), and it stopped at the second global route. The
second try, with the two changes below, reached the final layout. Both ran
in the working build on 2026-12-22, the second with commit 61dcb13's
scripts.

First try
---------

.. code-block:: text

   5_cts:     slow_clk_latency_ps 837.2  slow_clk_port_skew_ps 18.0  hold_buffers 2622
   6_groute:  slow_clk_latency_ps 875.4  slow_clk_port_skew_ps 54.5  hold_buffers 6229 (3025 at ports)
   Error: 6_groute.tcl, 44 setup slack at slow is -46.6 ps on global routes, under -10 ps

Two causes were read from the reports.

- The tree took 837 ps at SS, 170 ps more than C's 668 ps, since the trunk
  climbs 250 um before the tree spreads. The sign-off's 5% derates turn
  about 10% of that latency into lost window at every port, at both
  corners. Hold repair then padded the inputs with up to seven buffers
  (about 300 ps at SS), and the ``ups`` inputs missed setup by 46.6 ps.
- The tree builder balanced the leaves on placement estimates with the
  clock wires on M5. On the global routes the mean of the top's registers
  moved 34 ps later, and whole leaves of port registers were left behind.
  Port registers by region against the mean at SS, on the first try's tree
  (an ad-hoc query of 5_cts.odb with ``scan_en`` at 0, not kept in the
  flow):

.. list-table::
   :header-rows: 1

   * - y (um)
     - Port registers
     - Placement estimate (ps)
     - Global routes (ps)
   * - 0 to 50 (south capture stages)
     - 256
     - -10.9 to +5.6
     - -30.2 to -15.7
   * - 100 to 150 (south spine samples and chains)
     - 133
     - -13.9 to -0.3
     - -39.5 to -20.4
   * - 200 to 300 (centre spine)
     - 113
     - -15.1 to +18.0
     - -13.2 to +32.1
   * - 350 to 400 (north spine)
     - 128
     - -12.1 to -7.0
     - -24.0 to -18.1
   * - 450 to 500 (north capture stages)
     - 256
     - -12.2 to +5.9
     - -19.7 to -0.2

Changes
-------

- D's tree is built from LVT buffers (``CTS_BUF_LIST`` in D's settings).
  A, B1 and C keep their RVT trees.
- The port-leaf step runs again on the first global routes behind the tree
  (``PORT_CLOCK_ROUTED_LEAD`` 10 ps, two rounds, D only): every leaf whose
  earliest port register leads the mean by 10 ps or more gets a sized delay
  buffer at its driver, timed on the routed wires, with the routes of the
  changed nets brought up to date after each change.

Second try
----------

.. list-table::
   :header-rows: 1

   * - Stage (SS unless named)
     - Latency
     - Port skew SS / FF
     - Lane pins
   * - after the tree (5_cts)
     - 625.3 ps
     - 14.2 / 9.7 ps
     - 350.1 to 364.8 ps
   * - first global route (6_groute_first)
     - 648.9 ps
     - 29.4 / 18.1 ps
     -
   * - after the routed port step (6_groute_clock)
     - 662.6 ps
     - 12.9 / 10.6 ps
     -
   * - after repair on global routes (6_groute)
     - 664.6 ps
     - 14.9 / 12.5 ps
     -
   * - final, extracted (8_final)
     - 624.5 ps
     - 19.7 / 10.7 ps
     - 335.1 to 349.6 ps

The sign-off's port skew limit is 5% of the period, 40.7 ps. The routed
step added 177 delay buffers on 113 and then 64 leaves. The lanes' own
registers come at 604.5 to 619.0 ps at SS on the final layout, and the
top's registers 13.8 ps after them (22.8 ps at FF). Hold buffers fell to
5,339 (2,556 at ports), and setup on the global routes went from -46.6 ps
to +15.3 ps. The final layout has +26.7 ps setup at SS and +6.6 ps hold at
FF in the flow's own timing.

The trunk follows the plan. From the ``clk`` pin the first buffers stand
at (137, 2), (136, 80), (134, 157) and (135, 234) um, up the column
channel to the centre spine, which then feeds (125, 136) in the south spine
and (139, 348) in the north spine (a query of the final database). The edge
channels' capture stages hang on the half spines' branches. Walking up from
a south stage register (``stage1[115]``) the tree passes (134, 78) and
(102, 109) in the column channel and south spine to (138, 126) in the south
spine, and from a north one (``cap_out[200]``) through (133, 463) and
(131, 420) to (108, 372) in the north spine, not to the trunk near the
root.

Final floorplan
---------------

The drop moved the spines (run record d_drop_1), and the layout was built
again with the same clock settings:

.. list-table::
   :header-rows: 1

   * - Stage (SS)
     - Latency
     - Port skew
   * - after the tree (5_cts)
     - 606.6 ps
     - 20.5 ps
   * - first global route (6_groute_first)
     - 630.3 ps
     - 21.5 ps
   * - after the routed port step (6_groute_clock)
     - 639.8 ps
     - 20.6 ps
   * - final, extracted (8_final)
     - 596.1 ps
     - 20.6 ps (14.3 ps at FF)

Here the routed step added 107 buffers. The lane pins come at 317.0 to
332.0 ps at SS and the lanes' registers at 586.4 to 601.4 ps, and the final
layout has +17.2 ps setup at SS with the scan ports and +8.0 ps hold in the
flow's own timing. The sign-off then read 60.6 ps of clock slew at TT on one
gated leaf, over its 60 ps, and the two leaves over 55 ps at TT moved to
SLVT buffers of the same footprint on the routed database; the release run
read 56.9 ps and a port skew of 19.8 ps (run record d_signoff_1).

On that layout the top's registers come 3.3 ps after the lanes' at SS but
17.9 ps at FF, since the top's tree is LVT and the lanes' trees RVT while
the lane delay cells are sized at SS alone. The sign-off counts port budgets
from the top's registers and passes, but the project's flat timing, which
counts them from the mean over every register, misses hold at FF by 1.60 ps
(run record d_own_checks_1).

What was not checked
--------------------

The region table and the tree walks above come from queries that were run
by hand and are not kept in the flow. The flow's port skew counts the registers on the paths
of every data port with ``scan_en`` at 0, which is how the sign-off's clocks
check is read here; the sign-off's own figure is in run record
d_signoff_1.
