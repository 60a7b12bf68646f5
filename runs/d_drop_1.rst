Derivative D, static drop on the first routed layout
====================================================

D's first routed layout (run record d_floorplan_1, commit 61dcb13's
scripts) went to the sign-off whole, with no closure work after routing,
so that its drop check judged the grid and the bumps at C's power before
anything else. The grid is A's recipe (M8 straps of 0.62 um at 3.24 um per
rail, M9 of 1.16 um at 4.32 um, six-cut stacks into the lanes), and the
bumps fill the outline at A's 35 um checkerboard with 16 um pads.

.. list-table::
   :header-rows: 1

   * - Item
     - First layout
   * - bumps
     - 8 columns from x 13.15 um, 14 rows from y 18.76 um: 56 VDD and 56 VSS,
       1,960 and 1,820 feed points
   * - lane middle rows (y) and the nearest pad row
     - 59.40 (5.6 um), 185.76 (8.0 um), 315.36 (16.6 um), 441.72 (3.0 um)
   * - power on the workload (upper bound)
     - 577.47 mW

The sign-off's lines, from ``signoff run signoff/bahia_mcf_d.toml
--release`` of 19:10 UTC (28 passed; ir failed, and record, for want of
D's row in runs/signoff.csv):

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1867 s
           fail drop/VDD: 2.677 % (at most 2.5), 18.7 mV at u_lane4 (68.028, 315.36)
           fail drop/VSS: 2.6391 % (at most 2.5), 18.5 mV at u_lane5 (203.484, 315.364)

Both worst points lie on the middle row of lanes 4 and 5, the one lane row
whose middle was not under a pad. Its current reaches the bumps through
16.6 um of M9, against 3 to 8 um for the other three rows and about 5.7 um
for both of C's rows, which read 2.43% at 582 mW on the same grid. That is
over the 2.4% at which the plan changes the power delivery first.

Change
------

The bump rows can only be slid as a whole, and the lane middles of the
first floorplan are 126.36, 129.6 and 126.36 um apart, which no placement
of 35 um rows puts all under a pad (the best has the farthest middle 12 um
from a row). The spine widths were therefore chosen again among whole
rail pitches, within the 138,000 um2 limit and with the centre spine at
least as wide as before, for the smallest largest distance from a lane
middle to a pad row. South spine 21.60 um, centre 34.56 um and north
34.56 um put every middle within 7.44 um of a pad row, under its pad:

.. code-block:: text

   die 271.296 x 504.360 um (136831 um2, 1:1.86), lane 125.442 x 98.280 um
   spines 21.60 34.56 34.56 um, edge channels 10.260 and 10.260 um
   bump rows: first at 31.84 um, 4 of 4 lane middle rows under a pad, the farthest 7.44 um from a row

The south spine carried 394 wires across 1,750 tracks at 28.08 um (23%),
so 21.6 um leaves it about 30% full. The bump list now prefers, among
placements with the most middles under a pad, the one whose farthest middle
is nearest a row, since the worst row sets the drop. The M8 and M9 straps,
the stacks and the pad pattern are unchanged.

On the second layout the sign-off's drop check (the record run of 20:03
UTC, which wrote D's row in runs/signoff.csv) passed:

.. code-block:: text

   pass drop/VDD: 2.2893 % (at most 2.5), 16 mV at u_lane3 (68.028, 179.28)
   pass drop/VSS: 2.3573 % (at most 2.5), 16.5 mV at u_lane6 (203.484, 444.955)

at 577.21 mW, so the grid needs no other change. The worst points are now
on two different lane rows, both under a pad row. The release run's figures
are in run record d_signoff_1.
