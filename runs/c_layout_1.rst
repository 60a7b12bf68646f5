Revision C to GDS at both levels and its sign-off runs
======================================================

Revision C was laid out from its trial netlists (run record c_trial_1) with
``make c-lane-views c-synth-top c-top-final``, the lane first, then the top
on the lane's views, on 8 and 6 threads. Each level keeps A's outline and
pins from A's floorplan DEF, and the top's bump feed points, which make
writes beside C's layout, are byte for byte A's
(``signoff/bahia_mcf_power.toml``).

Lane
----

The lane went through clock tree, routing and its views in one pass. The
flow's final report at SS gave setup +29.5 ps (the MAC adder,
``g_mac[3].u_mac.qq_low[0]`` to ``term_i[27]``) and board_lag into
``lag_offset[7]`` at +32.1 ps, hold +29.6 ps at SS and +9.4 ps at FF, and
2.1% SLVT cells. The clock tree has 269 ps of insertion at SS and 22 ps of
skew (A: 268 and 17).

Top, first layout
-----------------

The first top layout stopped before detailed routing, at the flow's guard on
global-route slack:

.. code-block:: text

   Error: 6_groute.tcl, 44 setup slack at slow is -13.3 ps on global routes, under -10 ps

Eight capture bus inputs missed, ``cap_in[149]`` into
``u_capture_pass.stage1[149]`` the worst:

.. code-block:: text

                      783.6  783.6   clock network delay (propagated)
                      440.0 1223.6 ^ input external delay
                            1387.0   data arrival time
                      617.4 1430.4   clock network delay (propagated)
                            1373.7   data required time
                             -13.3   slack (VIOLATED)

The data path from the pin is 163 ps, so the wire was not the cause. The
input delay counts from the mean clock arrival of the top's registers, and
the stage-1 register, which stands in the south channel near the clock root,
got its clock 166 ps before that reference once OCV is counted. The flow's
report after the tree gave the registers on port paths 25 ps before the
lanes' registers (A's tree had them 23 ps after), and at global route the
port skew was 54.7 ps, over the 5% of the period (40.7 ps) that the sign-off
allows. The flow counts scan_en as a port here, so its port skew takes in
nearly every register of the top and reads higher than the sign-off's. A's tree met the same budget only because A has 76 ps more cycle.

Fix: after the lanes' clock pins are balanced, every leaf of the top's tree
whose earliest register on a port path leads the top's mean at SS by 15 ps or
more gets one buffer at its driver, sized from the lane delay cells to bring
that register nearest to the mean, in up to two rounds
(``PORT_CLOCK_MIN_LEAD`` 15, C only). The first round buffered 26 leaves and
the second 19.

Top, second layout
------------------

.. list-table::
   :header-rows: 1

   * - Figure (flow, SS)
     - First layout
     - Second layout
   * - port skew at global route
     - 54.7 ps
     - 35.0 ps
   * - port registers against the lanes' registers, at global route
     - -41.1 ps
     - +36.7 ps
   * - setup WNS at global route, ``scan_en`` at 0
     - -13.3 ps
     - +24.0 ps
   * - hold WNS at global route
     - +7.4 ps
     - +5.1 ps
   * - setup WNS, routed and extracted
     - \-
     - +8.4 ps
   * - hold WNS, routed, SS and FF
     - \-
     - +23.5 ps and +7.2 ps
   * - ``dns`` bit 0, I and Q, routed
     - \-
     - +127.5 ps and +146.0 ps

The routed top has 23,973 cells of its own (18,479 as placed), 4,625 hold
buffers, 2,322 of them at ports, and a clock pin slew of 78.2 ps at SS
(A: 45.3 ps).

Sign-off runs
-------------

``signoff run signoff/mcf_lane_c.toml --record`` passed:

.. code-block:: text

   SIGNOFF PASS mcf_lane_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +32.8 ps at SS, hold +9.4 ps at FF, 69.4 mW on the workload,
0.226% static drop, mutants 96.7% and 95% of control mutants, and
``converter_rate`` at 153.600 MS/s beside the workload's 153.752. A run
without ``--record`` before it had passed every check but ``record``, since
runs/signoff.csv had no row for the new configuration. The top's timing
checks alone (``--only slack,clocks,electrical,sdc,constrained,exceptions``)
passed on the second layout with setup +28.5 ps and hold +7.1 ps.

The whole sign-off of the top then ran on the second layout, with
``--record`` and 8 cores, from 16:40 to 17:58, after the lane's:

.. code-block:: text

   SIGNOFF PASS bahia_mcf_c: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mcf_lane_c``
     - ``bahia_mcf_c``
   * - setup and hold slack, worst mode and corner
     - +32.8 ps, +9.4 ps
     - +28.5 ps, +7.1 ps
   * - static drop, VDD and VSS (at most 0.5% and 2.5%)
     - 0.226%, 0.208%
     - 2.430%, 2.319%
   * - power on the workload
     - 69.45 mW
     - 582.07 mW with the lanes
   * - clock skew and port skew
     - 22.9 ps, 6.0 ps
     - 93.2 ps, 22.2 ps
   * - mutants, all and control
     - 96.7%, 95%
     - 96.7%, 90%
   * - coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.5%
   * - sample rate, workload and converter_rate
     - 153.752, 153.600 MS/s
     - 153.752, 153.600 MS/s

The top's drop of 2.43% at C's power on A's grid is what the plan expected
(about 2.42%), inside the 2.5% with 0.07 points to spare, so the grid was
left as it is. It was analysed by the sign-off on the routed layout, not
before routing: the grid is laid at the floorplan and the layout took about
15 minutes from floorplan to GDS, so no run before routing was made. The
top's run peaked at 19.4 GB of memory (the sum over its processes, sampled
every 20 s), and its DRC deck took 73 minutes of the 78. Its mutants draw
left 25 (a lane's ``flag_tag_error`` stuck at 0, a mutant that A's draw of
the top did not contain), 91 and 96.
