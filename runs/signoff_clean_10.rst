Clean run of make signoff at commit e09499a: release 1.5
========================================================

``make signoff SIGNOFF_C_FLAGS=--release`` ran in a fresh clone of commit
e09499a with an empty build folder, on 15 cores and 47 GiB, from 04:21 to
07:24 UTC on 2026-12-24 (3 h 02 min). It builds and signs off revisions A,
B1 and C at both levels and derivative D's top, with D's top laid out with
the 16 ps input hold reserve, the LVT hold buffers and the clock leaves
sized up on the routed database of run record d_hold_2, and runs every own
check of the four. C's and D's sign-off runs are release runs. Nothing else
ran on the machine during the clean run.

.. list-table::
   :header-rows: 1

   * - Phase
     - Steps, side by side
     - Time
     - Result
   * - 1
     - every layout of A, B1, C and D from the committed sources, with B1's
       change scripts, views and dry runs
     - 04:21 to 04:41
     - built
   * - 2
     - sign-off of the three lanes; beside them the own checks of A, then
       those of B1
     - 04:41 to 05:16
     - SIGNOFF PASS mcf_lane, mcf_lane_b1 and mcf_lane_c (release); own
       checks of A and B1 passed
   * - 3
     - sign-off of A's and C's tops; beside them the own checks of D
     - 05:16 to 06:21
     - SIGNOFF PASS bahia_mcf and bahia_mcf_c (release); every own check of
       D passed
   * - 4
     - sign-off of B1's and D's tops; beside them the own checks of C
     - 06:21 to 07:24
     - SIGNOFF PASS bahia_mcf_b1 and bahia_mcf_d (release); every own check
       of C passed

The make ended with ``make signoff: every step passed`` and exit status 0,
so A, B1 and C stay signed off at both levels and D's top is signed off.
The verdicts, from the logs of the seven sign-off steps (``release: true``
in the reports of ``mcf_lane_c``, ``bahia_mcf_c`` and ``bahia_mcf_d``):

.. code-block:: text

   SIGNOFF PASS mcf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcf_lane_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mcf_lane_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bahia_mcf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bahia_mcf_b1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS bahia_mcf_c: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bahia_mcf_d: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Layouts
-------

Every final GDS and netlist of the clean run equals the working build's
byte for byte (sha256, first 12 characters). Six equal release 1.4's (run
record signoff_clean_9); D's top is the layout of run record d_hold_2:

.. code-block:: text

   level          GDS           netlist
   mcf_lane       01e24d182c0b  b7366bf3de72
   bahia_mcf      ec6a6b63a6d0  c55e80b11b5a
   mcf_lane_b1    96bd4cd0c600  89745c32a06e
   bahia_mcf_b1   996514b6dd2f  11eedf14de4b
   mcf_lane_c     96d1668d7faf  c3df31d36f49
   bahia_mcf_c    3e7b6c828d29  5af5b3ad034e
   bahia_mcf_d    2dc5e6173530  fc9025765208

The other six levels' sign-off figures below equal those of release 1.4
to the last digit recorded.

Own checks of D
---------------

.. code-block:: text

   flat timing of bahia_mcf at ss: PASS    setup +3.53 ps, hold +25.55 ps
   flat timing of bahia_mcf at ff: PASS    hold +6.48 ps
   shift timing of bahia_mcf at ss: PASS   hold +25.55 ps
   shift timing of bahia_mcf at ff: PASS   hold +6.48 ps

D's other own checks passed on the same layout: four-state runs in traffic
and scan shift through every chain; the targets (271.296 x 504.360 um,
136,831 um2, 145,593 cells as placed, 48 SRAMs, every one of the 982
signal ports on its planned edge, SLVT share 0.0%); the top's spares, 4.20%
of its cell area and 26.18 um from the farthest cell; the routed netlist
equal to C's RTL (the equivalence tool's verdict EQUIVALENT, 8 lanes as
boxes); the hand-off views were written (9 files); and neither the lanes'
views nor the top's own views read any timed pin more than 8 ps more
optimistically than flat timing. D's flat setup at SS, +3.53 ps, is on
the board-link inputs whose hold the reserve pads.

The sign-off's drop check of D read 2.28% on VDD (16 mV in lane 3) and
2.35% on VSS (16.5 mV in lane 6). D's outline and pin positions in
doc/integration.rst, Derivative D, are read from this run's hand-off LEF
view (build/handoff/D/bahia_mcf/bahia_mcf.lef, 271.296 x 504.36 um, 982
signal pins: 572 on M4 west, 308 on M4 east, 64 on M5 and 38 on M7 south).

C's own checks gave the figures of release 1.4: flat timing at SS setup
+23.53 ps and hold +8.90 ps, at FF hold +4.53 ps; shift timing hold +8.48 ps
at SS and +4.64 ps at FF.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Drop
     - Power (mW)
   * - mcf_lane
     - PASS, 29 passed
     - +31.9
     - +7.7
     - 0.20%
     - 63.1
   * - mcf_lane_b1
     - PASS, 30 passed
     - +31.9
     - +7.8
     - 0.20%
     - 63.1
   * - mcf_lane_c (release)
     - PASS, 29 passed
     - +35.0
     - +6.7
     - 0.22%
     - 69.2
   * - bahia_mcf
     - PASS, 30 passed
     - +22.3
     - +7.6
     - 2.21%
     - 530.0
   * - bahia_mcf_b1
     - PASS, 31 passed
     - +22.3
     - +7.6
     - 2.21%
     - 530.0
   * - bahia_mcf_c (release)
     - PASS, 30 passed
     - +34.3
     - +6.2
     - 2.42%
     - 583.1
   * - bahia_mcf_d (release)
     - PASS, 30 passed
     - +13.1
     - +7.0
     - 2.35%
     - 577.5

B1's lane hold is 7.752 ps and A's 7.745 ps, as in release 1.4 (earlier
records round both to +7.7). D's top has 3,436.1 um2 of cells (3,460.2
before) and 624.2 mm of wire, and its setup at SS rose from +3.9 to
+13.1 ps and its hold fell from +8.7 to +7.0 ps against release 1.4; its
drop stays 2.35% and its power reads 577.5 mW (577.4 before). The record
check of each run compares its figures with runs/signoff.csv, which holds
D's figures of run record d_hold_2, and passed at all seven.

The mutant draws leave the same survivors as release 1.4 (mutants 12, 91
and 96 at the tops, 97 in the lanes, 27 in C's lane, 25 at C's and D's
tops). D's top catches 28 of 30 mutants (93.3%) and 18 of 20 control
mutants (90%).

Memory was sampled once a minute with ``free``: at most 43,063 MiB in use,
at 05:26 in phase 3, out of 47 GiB.
