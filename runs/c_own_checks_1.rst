The project's own checks on revision C
======================================

Each own check that runs on A and B1 was set up for revision C with C's
netlists, parasitics, constraints and views put in (``make own-c``, targets
in checks/checks.mk and tools/check.mk), and run on the layouts of run
record c_layout_1 with at most four threads. Checks with a figure of A
written in now take it from a variable with A's value as default (the clk
period of the four-state bench and of the top's view comparison, the
utilization target). The same targets with A's defaults were run on A's
layouts and gave A's recorded figures again (four-state 782 and 66 checks,
floorplan utilization 54.01%, flat setup +25.80 ps at SS, top views against
flat within +0.30 and -1.87 ps at SS), so nothing changed for A.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Revision C
   * - four-state (``c-fourstate``)
     - PASS, 799 clk and 62 pclk checks
   * - scan shift, lane and top (``c-scan-shift``)
     - SCAN PASS, 517 and 6,897 bits
   * - targets, lane (``c-targets-lane``)
     - all met; utilization 54.46% at the floorplan (reported), 56.41% as
       placed (at most 60.46%), SLVT 3.4%, spares 2.92%, 11.18 um
   * - targets, top (``c-targets-top``)
     - all met; 145,775 cells as placed, aspect 2.194, channels 10.21 um,
       SLVT 0.0%, spares 4.87%, 25.68 um, 48 SRAMs
   * - shift timing, lane and top (``c-shift-timing``)
     - PASS at SS and FF; top setup +155.05 ps (SS) and +488.62 ps (FF)
   * - flat timing (``c-flat-timing``)
     - PASS; setup +29.64 ps and hold +10.93 ps at SS, hold +5.11 ps at FF,
       clk edge at 813 ps
   * - spares, lane and top (``spares-lane-c``, ``spares-top-c``)
     - PASS; 2.73% and 11.73 um, 3.98% and 26.13 um
   * - routed netlists against C's RTL (``c-equiv-routed``)
     - lane and top equivalent (exit 0)
   * - LEF against A's, lane (``lef-compare-lane``)
     - PASS: 125.442 x 98.28 um, 294 pins, 382 shapes on M5
   * - LEF against A's, top (``lef-compare-top``)
     - PASS: 542.592 x 247.32 um, 984 pins, 1,232 shapes on M4, M5, M7, M9
   * - the top's own views against flat timing (``c-top-view-vs-flat``)
     - PASS at SS and FF
   * - the lanes' views against flat timing (``c-view-vs-flat``)
     - FAIL at SS on eight scan pins; PASS at SS and FF once both sessions
       count the port delays from one reference (below)

The LEF comparison (checks/lef_compare.py) was seen to fail on planted
input: ``make lef-compare-plant`` moves pin ``board_lag[0]`` in a copy of
A's lane LEF (exit 1, ``only in the candidate: M5 RECT 55.68 98.196 55.704
98.28``) and adds an unknown statement to the macro and to a pin (exit 2),
and passes only because all three are refused.

The miss
--------

.. code-block:: text

   FAIL out of u_lane7/scan_out[3] (setup): views 125.18, flat 116.33
   FAIL into u_lane0/scan_in[0] (hold): views 175.21, flat 166.00
   view_vs_flat: 8 failures, limit 8.0 ps

The lanes' views stand up to 9.21 ps more optimistic than flat timing on the
scan links out of lane 7 and into lane 0, where the bar is the 8 ps of hold
uncertainty. A's views are the most optimistic on the same pins (6.11 ps and
3.51 ps, run record view_vs_flat_1).

Both failing paths run between a lane and a port of the top: from
``u_lane7/scan_out[3]`` to the top's ``scan_out[3]``, and from the top's
``scan_in[0]`` to ``u_lane0/scan_in[0]``. Two sessions like those of the
check (flat and views at SS, with the paths reported in full) show where the
difference lies:

.. list-table::
   :header-rows: 1

   * - Path
     - Session
     - Port delay counts from
     - Its clock arrival
     - Data arrival
     - Slack
   * - ``u_lane7/scan_out[3]`` to ``scan_out[3]``, setup
     - flat
     - ``u_lane0/g_mac[3].u_mac.coefficient[18]``
     - 682.93 ps
     - 1,026.59 ps
     - +116.33 ps
   * - the same
     - views
     - ``u_crossbar.lane_in_sum[2]``
     - 692.56 ps
     - 1,027.38 ps
     - +125.18 ps
   * - ``scan_in[0]`` to ``u_lane0/scan_in[0]``, hold
     - flat
     - (input delay at 599.02 ps)
     - \-
     - \-
     - +166.00 ps
   * - the same
     - views
     - (input delay at 608.48 ps)
     - \-
     - \-
     - +175.21 ps

The port budgets count from the register whose clock arrives nearest the
mean. In the flat session that mean takes in the lanes' 20,000 registers,
and in the views session only the top's own, so the two sessions put the
port delays 9.6 ps (setup) and 9.5 ps (hold) apart. The lane's own part of
the path agrees within 0.8 ps. So the check's miss comes from the port
reference of its two sessions and not from the lanes' views, and it reaches
only pins whose worst path ends or starts at a port of the top. In A the
same two means stood about 6 ps apart. 
Fix: the views session now writes the pin that clk's port delays count from
(``port_reference.txt``), the make target runs the views sessions first, and
the flat session reads a copy of the constraints in which ``[at_mean_arrival
clk]`` is replaced by that pin. The flat check must still pass there, and it
did at both corners (setup +29.64 ps and hold +20.39 ps at SS). The views'
reference was ``u_crossbar.lane_in_sum[2]`` at SS and
``u_capture_pass.stage1[79]`` at FF. ``make c-view-vs-flat TIMING_THREADS=3``
then gave, as views minus flat in ps over the 2,328 lane pins:

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Mean
     - Most optimistic
     - Most pessimistic
   * - SS
     - setup
     - -1.36 (into), -2.56 (out of)
     - +0.32, -0.22
     - -7.87
   * - SS
     - hold
     - -4.00, -4.87
     - +1.58 (``u_lane1/cfg_in_done``)
     - -15.93
   * - FF
     - setup
     - -0.23, -0.48
     - +1.47 (``u_lane2/cfg_in_addr[0]``)
     - -3.34
   * - FF
     - hold
     - -2.07, -2.60
     - +0.65
     - -9.42

.. code-block:: text

   view_vs_flat: no timed lane pin's view is over 8.0 ps more optimistic than flat

So no view is more than 1.58 ps optimistic at either corner, and the bar
keeps its 8 ps. The comparison script was seen to fail on planted tables
before (run record view_vs_flat_1), and the run above without the common
reference failed on the real tables. The flat session stops if the views
session wrote no pin or if the constraints name no clk reference to replace.
