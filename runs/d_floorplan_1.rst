Derivative D, floorplan, placement and first global route
==========================================================

Derivative D puts revision C's top netlist and C's signed lane in a tall
outline for a slot at most 290 um wide (``make d-top-final``, flow/bahia_mcf_d
with the common top stages). The figures below are from the first layout,
built with commit 61dcb13's scripts in the working build on 2026-12-22
(stages of 18:49 to 18:58 UTC), unless a line names an earlier try. Its
drop missed the limit, and the second floorplan at the end of this record
moved the spines (run record d_drop_1).

Floorplan
---------

The floorplan script finds the eight lanes by their master and stacks two
halves of A's arrangement. Each half is a pair of lane rows facing its own
spine, and the centre spine between the halves faces only the lanes' backs.

.. code-block:: text

   die 271.296 x 501.120 um (135952 um2, 1:1.85), lane 125.442 x 98.280 um
   columns at 5.184 140.832, column channel 10.206 um, rows at 10.26 136.62 266.22 392.58
   spines 28.08 31.32 28.08 um, edge channels 10.260 and 10.260 um

Every row-to-row step is a whole number of M8 rail pitches (126.36 um = 39 x
3.24 um, 129.6 um = 40 x 3.24 um), so every lane row has its middle at the
same place against the straps. The script stops if a step is not, if the die
is wider than 290 um or larger than 138,000 um2, or if the column channel is
over 12 um. From ``reports/2_grid_rows.rpt``:

.. code-block:: text

   lane row  lanes             y (um)    middle (um)  to VDD strap  to VSS strap
   0         u_lane0,u_lane1     10.260       59.400        +0.620        -1.000
   1         u_lane2,u_lane3    136.620      185.760        +0.620        -1.000
   2         u_lane4,u_lane5    266.220      315.360        +0.620        -1.000
   3         u_lane6,u_lane7    392.580      441.720        +0.620        -1.000

The offsets are those of A's lower row, which ``GRID_M8_OFFSET`` was set
for.

Pins follow C's edges. The sample data of lanes 0 to 3 lie on the west edge
around the south spine and those of lanes 4 to 7 around the north spine, 31 um
a stream. The eight ``smpK_valid`` pins meet in one phase check, so they
stand just below (K = 0..3) and above (K = 4..7) the centre spine, with
``ups`` on the centre spine itself and ``dns`` facing it on the east. The
capture halves take the four corners, and ``clk`` enters at the south edge on
the column channel's centre line with APB, resets and scan within 30 um of
it.

Placement
---------

Fences hold the capture stages in the edge channels at a third and two
thirds of the width, each half's sample registers at the west end of its
spine, the phase check and the alignment buffer at the west end of the
centre spine, the ``dns`` register at its east end, the reset synchronizers
and the APB bridge on the column channel's line in the centre spine, and
each lane's chain registers beside its ports.

The first placement put the phase check's five registers, which take samples
of both halves, in one sample fence, 256 um from the other half's valids, and
``smp7_valid`` to ``phase_error`` then had +1.5 ps with ideal clocks. The
valid pins moved to the centre spine and the five registers got a fence of
their own there. That fence, 1.2 um wide at first, left no room between the
rows' end taps and the detailed placer failed on its five cells (DPL-0036),
so it is at least 6 um wide.

.. list-table::
   :header-rows: 1

   * - Figure (SS, scan_en at 0)
     - Placement
     - First global route
   * - setup WNS, scan ports aside
     - -18.6 ps
     - +12.5 ps
   * - setup WNS with the scan ports
     - -26.8 ps
     - +12.5 ps
   * - hold WNS
     - +4.2 ps
     - +3.9 ps
   * - utilization beside the lanes
     - 8.4%
     - 8.5%

At placement the worst path was the crossbar from lane 6's launch registers
to lane 1's input registers (-18.6 ps on placement estimates). On the
global routes' parasitics the same lane had +108.5 ps (span report below). The
router ended with ``Overflow: 1181 tracks on 950 gcell edges, 0 edges short
of tracks``, the same kind of figure as C's first global route (797 tracks
on 595 edges, 0 short).

Spare groups: 103 of 1.41 um2, 5.79% of the top's cell area after
placement, every point within 28.32 um of a group (the rows layout needs
more groups for the reach on a tall die than for the share).

Spines
------

The spine report counts the wires across each spine at every gcell edge
against that spine's horizontal tracks (``reports/4_groute_spine.rpt``):

.. code-block:: text

   wires across the spine from y 108.54 to 136.62 um (28.08 um high) against its tracks
   busiest cut                    x   91.77 um:  M2  104/ 727  M4  158/ 584  M6  132/ 439  all  394/1750 (23%)
   wires across the spine from y 234.90 to 266.22 um (31.32 um high) against its tracks
   busiest cut                    x   49.02 um:  M2  451/ 811  M4  413/ 652  M6  350/ 489  all 1214/1952 (62%)
   wires across the spine from y 364.50 to 392.58 um (28.08 um high) against its tracks
   busiest cut                    x   91.77 um:  M2  128/ 727  M4  175/ 585  M6  140/ 438  all  443/1750 (25%)

The half spines carry 394 and 443 wires against the plan's estimate of
about 540. The crossbar's muxes stand in the centre spine (span report
below), so its wires leave the half spines north and south. The centre spine's busiest cut is
at the east end of the alignment buffer (62% of its tracks).

Crossbar and ring over the lanes
--------------------------------

``reports/4_groute_spans.rpt`` lists, for each lane, the worst path from its
crossbar launch registers to any lane's input register and the worst ring
path out of it, at SS after the first global route with ideal clocks, with
each wire's span from driver to load. The crossbar's muxes stand in the
centre spine, so a path from a half spine crosses a lane row twice on M7,
each time as one unbuffered span of about 102 um with its repeaters in the
spines:

.. code-block:: text

   worst crossbar path (crossbar from u_lane4, slack 90.2 ps): pin, cell, x and y (um), wire span
     u_crossbar.g_launch[4].launch_sum[20]$_DFF_P_/QN   SDFHx1_ASAP7_75t_R    90.79   367.33
     load_slew8771/A                                    BUFx2_ASAP7_75t_R    132.34   347.08    60.4 um
     rebuffer1233/A                                     BUFx3_ASAP7_75t_R    149.02   262.04   101.6 um
     _13425_/A2 ... _13427_/Y                           mux in the centre spine
     load_slew7906/A                                    BUFx3_ASAP7_75t_L    195.52   265.27    48.1 um
     u_crossbar.lane_in_sum[260]$_DFF_P_/D              SDFHx1_ASAP7_75t_R   197.06   365.70   101.8 um

.. list-table::
   :header-rows: 1

   * - Paths (SS, first global route)
     - Worst slack
     - Wire, longest span
   * - crossbar, from each lane (8)
     - +90.2 ps (lane 4) to +135.6 ps (lane 2)
     - 320 to 482 um, 87 to 111 um
   * - ring, out of each lane (8)
     - +228.6 ps (lane 2 to lane 3) to +437.1 ps (lane 3 to the relay register)
     - 29 to 196 um, 29 to 104 um

The ring hop from lane 3 to the relay register in the centre spine has
144 um of wire and a longest span of 104 um over lane 3, with +437.1 ps.

Second floorplan
----------------

The second layout (stages of 19:53 to 20:01 UTC) has spines of 21.60,
34.56 and 34.56 um, a die of 271.296 x 504.360 um (136,831 um2, 1:1.86), and
every lane row's middle again at +0.62 um from a VDD strap and -1.00 um
from a VSS strap. Its figures against the first layout's:

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - First layout
     - Second layout
   * - setup WNS on the first global route, with the scan ports
     - +12.5 ps
     - +70.9 ps
   * - router's overflow on the first global route
     - 1181 tracks on 950 edges, 0 short
     - 832 tracks on 708 edges, 0 short
   * - busiest cut, south / centre / north spine
     - 394 of 1750 (23%) / 1214 of 1952 (62%) / 443 of 1750 (25%)
     - 406 of 1346 (30%) / 1290 of 2155 (60%) / 408 of 2154 (19%)
   * - worst crossbar path, first global route
     - +90.2 ps (from lane 4)
     - +101.5 ps (from lane 0), longest span 122.5 um (from lane 3)
   * - worst ring path, first global route
     - +228.6 ps (lane 2 to lane 3)
     - +220.7 ps (out of lane 6), relay hop from lane 3 +431.9 ps
   * - spare groups, share, worst distance
     - 103, 5.79%, 28.32 um
     - 98, 5.45%, 25.77 um

What was not checked here
-------------------------

The spine and span figures are the router's own, from its guides and its
estimate of the global routes. They were not compared with the routed
wires.
