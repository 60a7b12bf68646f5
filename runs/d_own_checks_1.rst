Derivative D, the project's own checks
======================================

D's top takes C's synthesized netlist and C's hardened lane, so its own
checks are those of the top layout (``make own-d``, targets in
checks/checks.mk and ``d-equiv-routed-top`` in tools/check.mk). They were
first tried on C's top layout, with the D folders pointed at it on the make
command line, and then run on D's layout of 19:58 UTC (271.296 x 504.360
um, made with ``make d-top-final``). Every run used at most four threads.
The lanes' netlist, parasitics and views are C's throughout
(build/c/mcf_lane, files of 18:46).

The four-state run on the RTL, the lane's targets, spares and shift timing,
and the lane's equivalence read exactly C's files, so they are C's own
checks and are not run again for D.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Check
     - Trial on C's top layout
     - D
   * - four-state on the routed top (``d-fourstate``)
     - PASS, 799 clk and 62 pclk checks
     - PASS, 799 clk and 62 pclk checks
   * - scan shift, every chain (``d-scan-shift``)
     - SCAN PASS, 6,897 bits
     - SCAN PASS, 6,897 bits
   * - targets of the top (``d-targets-top``)
     - FAIL as it must on the wide outline: width 542.592 um, 4 x 2 lanes,
       four lanes turned; every other figure as C's record
     - all met: width 271.296 um, 136,831 um2, 1:1.86, column channel
       10.21 um, 2 x 4 lanes as planned, 982 ports on their edges, SLVT
       0.0%, spares 5.45% and 25.77 um, 143,356 cells, 48 SRAMs
   * - spares of the top (``spares-top-d``)
     - PASS, 3.98% and 26.13 um
     - PASS, 4.55% and 26.19 um (98 groups)
   * - flat timing (``d-flat-timing``)
     - PASS; SS setup +29.64 ps, hold +10.93 ps; FF hold +5.11 ps
     - SS PASS, setup +29.64 ps and hold +22.65 ps; FF FAIL, hold
       -1.20 ps on 5 port paths (setup +196.57 ps)
   * - shift timing of the top (``d-shift-timing``)
     - PASS; setup +155.05 ps (SS), +488.62 ps (FF)
     - SS PASS, setup +229.73 ps and hold +22.65 ps; FF FAIL, hold
       -2.02 ps on 10 port paths (hold into SI +9.04 ps)
   * - the top's views against flat timing (``d-top-view-vs-flat``)
     - PASS at SS and FF with C's hand-off views, at most +0.21 ps
       optimistic
     - PASS at SS and FF with D's hand-off views, at most +0.32 ps
       optimistic (hold into ``ups_valid`` at SS)
   * - routed top against C's RTL (``d-equiv-routed-top``)
     - equivalent (exit 0)
     - equivalent (exit 0), lanes compared at their pins

The logs are in build/checks_d/logs (D) and build/trial_c_as_d/logs (the
trial). The first trial of flat timing stopped with ``final.v changed during
the run``, since C's lane was written again while it ran, and passed once
rerun. D's layout of 18:57 was checked as well before it was replaced
(build/checks_d_layout_1857). It gave the same verdicts, with larger misses
at FF (flat hold -8.49 ps on 76 port paths, shift hold -10.04 ps on 111),
and its flat timing at FF passed with the hand-off reference below (+6.52
ps).

Hold at FF
----------

Both timing checks miss hold at FF only at the top's ports, by at most
2.02 ps:

.. code-block:: text

   flat timing of bahia_mcf at ff: FAIL (hold violations: 5)
   cap_in[206] -> u_capture_pass.stage1[206]   -1.20 ps   clock at reference 319.27 ps, at the register 379.64 ps
   ups_sum[38] -> u_align_buffer.input_data[41] -0.56 ps
   smp5_data[28] -> u_sample_in.sample_data[188] -0.09 ps
   port budgets on clk count from u_lane1/g_mac[2].u_mac.ii_high[14]$_DFF_P_/CLK

The port budgets count from the register whose clock arrives nearest the
mean. In the flat sessions that mean takes in the lanes' registers, which
D's tree clocks ahead of the top's own (22.8 ps at FF on the layout of 18:57,
run record d_clock_1). The reference is then a lane register, and every
input's hold window closes earlier than in the top's sign-off and its
hand-off constraints, which count from ``u_crossbar.lane_in_sum[289]``. In C
the flat and the top's references stood 9.6 ps apart at SS (run record
c_own_checks_1), and the same paths passed.

A session like the check's, with clk's port budgets counted from the hand-off
reference instead (a copy of the constraints, build/checks_d/diag), gave:

.. list-table::
   :header-rows: 1

   * - FF, hold
     - Reference of clk's port budgets
     - Worst hold
     - Failing
   * - flat timing, as the check runs
     - ``u_lane1/g_mac[2].u_mac.ii_high[14]``
     - -1.20 ps
     - 5
   * - flat timing, hand-off reference
     - ``u_crossbar.lane_in_sum[289]``
     - +7.98 ps
     - 0
   * - shift timing, as the check runs
     - ``u_lane0/u_config_node.cfg_out_addr[8]``
     - -2.02 ps
     - 10
   * - shift timing, hand-off reference
     - ``u_crossbar.lane_in_sum[289]``
     - +7.98 ps
     - 0

So the misses come from the flat sessions' reference alone. The checks were
left as they are, and they fail on D. Counting the port budgets from the
top's own reference in the flat sessions would change what A's and C's runs
measure, so that is left to a decision of its own.

Four-state on the routed netlist
--------------------------------

The four-state bench takes the routed netlist once fill and tap cells are
taken out, since the kit models its fill cells in RVT only. With scan_out
watched it failed on C's and D's routed netlists and on C's placed one
(3_place.v) alike. On C's:

.. code-block:: text

   ERROR: checks/fourstate_tb.sv:109: scan_out is x10000 at 3.252 ns
   FATAL: checks/fourstate_tb.sv:182: 113 unknown or wrong control outputs

The placement stage stitches the chains, so each scan_out bit is then the
last register of its chain. C's chain 5 ends on ``u_apb_bridge.prdata[25]``,
which has no reset and stays unknown until the first APB read at 94 ns. D's
ends on ``u_apb_bridge.command_data[25]``, unknown for the first three clk
checks. The synthesized netlist ties scan_out low, which is why A's and C's
runs passed. The bench has a parameter ``WATCH_SCAN_OUT`` (1 by default, so
A's, B1's and C's runs are unchanged), and ``d-fourstate`` sets it to 0. The
scan shift run covers scan_out on the same netlist.

Failures on planted input
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Plant
     - Result
   * - targets (``make d-targets-plant``, on D's placed DEF)
     - die widened to 300 um; ``u_lane2`` turned to R0; ``clk`` lifted
       20 um off the south edge
     - ``FAIL die width 300.000 um``, ``FAIL lane orientations u_lane2 R0``,
       ``FAIL ports on their edges clk off the bottom edge``
   * - four-state
     - ``dns_valid``'s driver left open in a copy of C's final.v
     - ``FATAL ... 799 unknown or wrong control outputs``
   * - scan shift
     - SE of ``relay_addr[10]`` tied low in a copy of C's final.v
     - ``FATAL ... 638 of 6897 shifted bits came out wrong``
   * - spares
     - spare groups 40 to 95 renamed in a copy of C's final.def
     - ``FAIL (share 1.62 % is under 2.00 %; a row point lies 43.91 um from
       the nearest group)``
   * - flat and shift timing
     - D's layout itself (above)
     - FAIL at FF, exit 2
   * - the top's views against flat timing
     - C's hand-off views against D's flat timing, at SS
     - ``view_vs_flat: 965 failures, limit 8.0 ps``, exit 2
   * - equivalence
     - one AND2 of D's routed top made an OR2 (``_15414_``)
     - not equivalent (exit 1), difference at ``cap_out[86]``

Every target was also run with D's layout folder pointed at a missing
folder, and with a constraint file that sets no ``clk_period``. Each stopped
with ``no ...`` and exit 2 (build/trial_c_as_d/logs/missing_inputs.log).
A's and C's targets runs gave the same report lines with the changed
checks/targets.tcl as before, and A's, B1's and C's scan shift runs the same
commands.

On the final layout
-------------------

The layout that the release run signs (commit f156715, with two clock
leaves on SLVT buffers, final views of 21:17 UTC) was checked again with
the same targets in the working build (logs of 21:23 to 22:10 UTC):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - targets, spares
     - all met, the same figures as above (the targets check reads the
       placed DEF, which the leaf swaps do not touch)
   * - scan shift, four-state
     - SCAN PASS, 6,897 bits; FOURSTATE PASS, 799 clk and 62 pclk checks
   * - equivalence with C's RTL
     - equivalent (exit 0)
   * - flat timing
     - SS PASS, setup +29.64 ps, hold +22.65 ps; FF FAIL, hold -1.60 ps on
       8 paths from ``cap_in`` ports (setup +196.18 ps)
   * - shift timing
     - SS PASS, setup +229.73 ps, hold +22.65 ps; FF FAIL, hold -2.05 ps on
       10 port paths
   * - the top's views against flat timing
     - PASS, no timed lane pin's view over 8.0 ps more optimistic than flat
   * - hand-off SDC read on its own
     - PASS for both modes (``make handoff-sdc-check-D-bahia_mcf-func`` and
       ``-shift``)
   * - the lanes' views against flat timing (``d-view-vs-flat``, added to
       own-d)
     - PASS at SS and FF, no timed lane pin's view over 8.0 ps more
       optimistic than flat

The FF misses stand in signoff/pending (``d_flat_timing``,
``d_shift_timing``). The cause is in run record d_clock_1's terms: on the
final layout the top's registers come 3.3 ps after the lanes' at SS and
17.9 ps after them at FF, since the top's tree is LVT and the lanes' trees
RVT, and the lane delay cells are sized at SS alone. A delay cell moves
both corners alike, so it does not close that gap (run record d_hold_1).

Open and not run
----------------

- Flat and shift timing fail on D at FF, as above, until the reference of
  the flat sessions is settled.
- No timing plant was run beyond D's own misses, which show both targets
  failing with exit 2.
- The lanes' views against flat timing (``d-view-vs-flat``) are now among
  D's checks and pass on the final layout; they had no planted input.
- The top's LEF is not compared with A's, whose outline D does not keep.
- The equivalence folder of the layout of 18:57 was removed with that
  layout. Its log is kept.

Later
-----

D's layout flow now gives the clk data and scan inputs 12 ps of hold beyond
their budgets behind the tree, and flat and shift timing pass at FF on the
rebuilt layout (run record d_hold_1); both pending rows were removed. D's
own checks in the clean run of release 1.2 are in run record
signoff_clean_7.
