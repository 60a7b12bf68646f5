Top static drop: cause and a new grid
====================================

The top's last whole sign-off run (commit d45e2d7, layout of commit e73d26e)
counted each lane at the 63.4 mW of its own run and failed ``ir``:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 510 s
           fail drop/VDD: 3.6321 % (at most 2.25), 25.4 mV at u_lane3 (474.972, 59.4)
           fail drop/VSS: 4.366 % (at most 2.25), 30.6 mV at u_lane3 (474.78, 59.404)

The limit is now 2.5% at the top and 0.5% in the lane.

Where the drop accumulates
--------------------------

The analysis writes the current of every resistor of the grid. Each lane's
current leaves the mesh at one node on each of its 45 M5 pins per rail, the
middle of the pin (y = 59.4 um in the lower row), at 1.5 to 3.1 mA a pin and
90.6 mA in all. From there it runs along the 0.12 um M5 strap to the nearest
six-cut stack and up into M8. On the pin at x = 68.03 um, the segment from
the middle to the stack 1.16 um below carried 2.45 mA (4.5 ohm, 11 mV) and
the stack 2.09 mA. The largest currents of the whole grid, up to 10.7 mA, are
on the M9 straps next to the bumps closest to the lanes' middle rows.

To split the drop, the same routed layout was analysed with one part of the
grid made ideal (1e-4 ohm), using the sign-off's own solver script, sources
and instance powers. Worst lane, in mV:

.. list-table::
   :header-rows: 1

   * - Analysis
     - VDD
     - VSS
   * - as signed off
     - 25.4
     - 30.6
   * - V5, M6, V6, M7 and V7 ideal
     - 19.9
     - 26.5
   * - M8, V8, M9 and V9 ideal
     - 13.9
     - 21.0

So the six-cut stacks take about 5 mV, the M8/M9 mesh and the bumps 10 to
12 mV, and the lanes' M5 straps between their middle and the nearest stack
the rest: 8 mV on VDD and 17 mV on VSS. VSS is the worse rail because its
nearest M8 strap lies 3.16 um from the middle row, against 1.16 um for VDD
(the two rails' straps are offset by 4.32 um on an 8.64 um pitch), and the
M5 strap has 3.9 ohm per um. Bump placement is alike for both rails, and the
25 um bump run had already shown that the bumps are not the cause.

Candidates
----------

Each candidate grid was built on the same routed layout (pdngen after
removing the old grid) and analysed with the same sources, the bumps
placed again on its M9.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Note
   * - 1.6 um M8 and M9 at 8.64 um per rail (signed off)
     - 3.63%
     - 4.37%
     - stacks every 8.64 um along a lane strap
   * - 0.48 um M8 at 2.16 um over the lanes only, M9 as before
     - 3.34%
     - 2.47%
     - M5 fixed, but thin M8 and sparse M9 now limit; breaks M8.S.8 (1 um
       between long M8 edges); no VDD on M8 in the west edge strip
   * - 0.62 um M8 at 3.24 um and 1.16 um M9 at 4.32 um over the die
     - 2.33%
     - 2.28%
     - every lane within 0.1 points; spacing 1 um on M8 and M9
   * - the same, two-cut stacks for the top's own M5 straps
     - 2.33%
     - 2.28%
     - frees M6 tracks in the spine; the top's own cells 1.25% at worst
   * - the same, at the worst alignment of M8 to the lanes' middle row
     - 2.52%
     - 2.28%
     - M8 offset moved by half a pitch (3.24 um); with 1.62 um, 2.48% and
       2.31%

With the second candidate made ideal part by part, M8 alone took 13 mV and M9
alone 16 mV of VDD's 23.4 mV, which is why the chosen grid widens and
multiplies both layers.

Bump feed points
----------------

These analyses fed each M9 strap under a bump pad at two points, as the first
grid did, and counted a strap that lay only 36 to 76 nm under the pad. A bump
lands on its straps through a V9 array along the whole overlap, so the feed
points now tile every strap that lies fully under a pad, one 1.6 um square
after another (flow/bahia_mcf/bumps.tcl). With that model the chosen grid
reads 2.18% and 2.11%, and 2.39% and 2.09% at the worst alignment.

Result on the layout
--------------------

The top was laid out again from the grid stage with the new grid and the
clock fix of run record top_clock_1 (commit 58b5c92 and the bump model of
0690bfd), and the sign-off's power and ir checks were run on it:

.. code-block:: text

   PASS  power        4 of 4 items passed, 250 s
           note: each mcf_lane counts with the 63.39 mW of its own run
   ir     drop/VDD: 2.2183 % (at most 2.5), 15.5 mV at u_lane2 (339.324, 59.4)
          drop/VSS: 2.1167 % (at most 2.5), 14.8 mV at u_lane7 (474.78, 187.915)
   figures: power_mw=531.58

The pending row for the drop was then removed. The router left no marker on
the new grid. The whole sign-off with DRC is the run in the run table.
