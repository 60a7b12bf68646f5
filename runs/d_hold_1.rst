Derivative D, input hold against the lanes' registers
=====================================================

D's flat and shift timing, the project's own checks that read the whole
block flat (lanes and top from their final netlists and parasitics), missed
hold at FF on D's layout of commit f156715: flat timing by 1.60 ps on 8
paths from ``cap_in`` ports, shift timing by 2.05 ps on 10 port paths (run
record d_own_checks_1, and the release run's own checks there). This record
is the fix. The layout below was built in the working build on 2026-12-23:
its floorplan, placement and first global route at 07:44 with the scripts
of commit b9a8237, and its tree, routing and final stages from 07:49 to
07:58 UTC with those of commit 00ad25d, with C's lane built there at 07:40.
The clean run of commit 9bde978 (run record signoff_clean_6), which applies
the reserve behind the tree only, built the same final GDS and netlist byte
for byte.

Cause
-----

Both checks count port budgets from the register nearest the mean clock
arrival over every register of the flat session. That mean takes in the
lanes' registers, while the layout flow and the sign-off of D's top count
from the top's own registers. A query of D's tree stage (5_cts.odb, placement
estimates, the flow's ``lane_clock_lead`` for each corner; a script run by
hand and not kept in the flow) gave the time by which each lane's registers
come before the top's mean:

.. list-table::
   :header-rows: 1

   * - Lane
     - Delay cell at its clock pin
     - SS (ps)
     - FF (ps)
   * - 0, 3
     - BUFx3 LVT
     - -2.8, -2.6
     - 15.9, 16.0
   * - 1, 2
     - BUFx3 LVT
     - -9.3, -9.2
     - 13.4, 13.4
   * - 4, 7
     - none
     - 4.7, 4.7
     - 17.7, 17.8
   * - 5, 6
     - none
     - 3.3, 3.3
     - 16.8, 16.8

The top's mean is 606.6 ps at SS and 366.8 ps at FF, and the lanes' own
trees add 269.4 and 142.6 ps (C's lane report): D's tree is LVT and scales
by 0.60 from SS to FF, the lanes' RVT trees by 0.53, so every lane gains
13 to 23 ps on the top from SS to FF. A delay cell at a lane's clock pin
shifts both corners the same way, by 1 and about 0.6 times its SS delay.
Bringing lanes 4 to 7 to within 5 ps of the top at FF would take about
21 ps of delay at SS and put them about 16 ps after the top's registers
there. The flat reference follows the lanes, so it would move about as far
later at SS, and the inputs' setup at SS in flat timing would lose about
1.7 ps for each picosecond of hold gained at FF, the same rate as a hold
buffer's (about 0.6 of its SS delay at FF). The lanes' own paths to and
from the top are not the limit: in the flat runs below, the worst paths
out of a lane keep +89 ps of setup at SS, and the worst into a lane
+32.7 ps of hold at FF. Of the two, a hold
buffer acts on the input paths alone and leaves the lanes' clocks as the
sign-off and the hand-off views see them, so the reserve below was
chosen.

Change
------

Behind the clock tree, D's layout flow lowers the minimum input delay of
the clk data inputs (``smp*``, ``ups_*``, ``cap_in*``) and of
``scan_in[0]`` to ``scan_in[4]`` by 12 ps (``INPUT_HOLD_RESERVE`` in D's
settings, read by D's functional constraints only when the flow sets
``MCF_INPUT_HOLD_RESERVE``), so hold repair pads those inputs 12 ps beyond
their budgets at every corner. The sign-off, the hand-off constraints and
the project's checks read the constraints without it. A, B1 and C leave it
at 0.

Commit 00ad25d applied the reserve in every stage. Its clean run (commit
ec9a883, which only moved where the setting is read) placed D differently,
since placement read the lowered input delays too; that layout's tree left
the lanes' registers 8.2 ps before the top's at SS and 23.8 ps at FF, the
flow ended with +1.0 ps of setup at SS on ``ups_sum`` into the alignment
buffer, and flat timing at FF missed hold by 2.35 ps on 10 ``cap_in``
paths (shift timing on 13). That run was stopped, and the reserve moved
behind the tree (commit 9bde978), which keeps the placement of commit
f156715.

Results
-------

The tree is the same as before the change, since the placement it was
built on was, and the reserve acts on hold repair behind it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Figure of this layout
   * - hold buffers after the tree stage (5_cts)
     - 2,077, 1,939 of them at ports (1,756 and 1,618 without the reserve,
       the same tree built in the same session's first try)
   * - hold buffers, final
     - 5,114, 3,120 at ports
   * - flow's own timing, final (the reserve counted in)
     - setup +23.6 ps at SS, hold +19.4 ps at SS and +3.2 ps at FF
   * - cell area, final
     - 3,241.3 um2
   * - overflow after repair on global routes
     - 1,347 tracks on 1,150 gcell edges, 0 edges short
   * - detailed route
     - 0 violations, 0 antenna violations
   * - port skew at SS / FF (flow)
     - 23.7 / 16.3 ps, against 40.7 ps allowed
   * - final GDS and netlist (sha256, first 12)
     - 524e32b1072e, 531952295466

The two checks, run with ``make d-flat-timing`` and ``make d-shift-timing``
side by side at four threads each on that layout:

.. code-block:: text

   flat timing of bahia_mcf at ss: PASS    setup +25.98 ps, hold +19.42 ps
   flat timing of bahia_mcf at ff: PASS    setup +193.31 ps, hold +5.58 ps
   shift timing of bahia_mcf at ss: PASS   setup +227.95 ps, hold +19.42 ps
   shift timing of bahia_mcf at ff: PASS   setup +521.23 ps, hold +5.11 ps (into SI +6.16 ps)

The flat reference at FF was ``u_lane1/u_tap_store.tap_row[127]``, a lane
register, as before. Flat setup at SS fell from +29.64 to +25.98 ps.

A sign-off run of ``bahia_mcf_d`` limited to placement, routing, slack and
record, on this layout, passed those four (the power check could not run
in the working build, which held no copy of C's bench model): setup
+17.0 ps at SS, on ``ups_sum`` inputs into the alignment buffer behind six
hold buffers, where the release run of commit f156715 read +29.1 ps; hold
+5.8 ps (+8.6 ps there); cell area 3,241.3 um2 and wire length 580,970 um,
within the record's 2% of runs/signoff.csv.

Port buffers
------------

The full sign-off of this layout, in the clean run of commit 9bde978,
failed ``electrical``: ``cap_in[84]``, ``[89]``, ``[98]`` and ``[124]``
drove logic with no buffer between (run record signoff_clean_6). Setup
repair behind the tree had taken out their port buffers on the paths that
the reserve had padded. Commit 559a166 marks the 924 port buffers
dont_touch in D's tree and global-route stages (``KEEP_PORT_BUFFERS``).
D's layout was built again from the tree stage on, in the working build at
12:40 to 12:43 UTC from the same placement (final GDS 9522fd74e1c1, netlist
baf84be06a54):

.. list-table::
   :header-rows: 1

   * - Figure
     - Port buffers held
   * - flow's own timing, final (the reserve counted in)
     - setup +21.3 ps at SS, hold +23.1 ps at SS and +3.0 ps at FF
   * - hold buffers, final
     - 4,874, 2,971 at ports
   * - cell area, final
     - 3,188.7 um2
   * - port skew at SS / FF (flow)
     - 19.7 / 12.4 ps
   * - sign-off limited to electrical, slack, clocks and record
     - all four pass: 13 of 13 electrical items, setup +16.0 ps, hold
       +8.4 ps
   * - flat timing
     - SS setup +25.42 ps, hold +23.07 ps; FF hold +4.66 ps: PASS
   * - shift timing
     - SS setup +225.63 ps, hold +23.07 ps; FF hold +3.95 ps (into SI
       +9.30 ps): PASS

What was not run here
---------------------

On the layout with the reserve alone, D's other sign-off checks and own
checks ran in the clean run of commit 9bde978 (run record
signoff_clean_6). On the layout with the port buffers held, only the four
sign-off checks and the two timing checks above were run in the working
build; the clean run of commit 559a166 runs them all (run record
signoff_clean_7).
