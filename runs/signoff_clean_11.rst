Clean run of make signoff at commit 1e4861c: release 1.6
========================================================

``make signoff SIGNOFF_C_FLAGS=--release`` ran in a fresh clone of commit
1e4861c with an empty build folder, on 15 cores and 47 GiB, from 07:09 to
09:28 UTC on 2026-12-25 (2 h 19 min). The RTL, constraints and layout
scripts are those of release 1.5; the bench's status run ends with the case
that a clk reset clears the sticky flags (run record flag_reset_1), and the
comments of C's and D's sign-off configurations say so. Every sign-off run
runs the bench on the RTL and on the netlists, and the mutants, with that
case. Nothing else ran on the machine during the clean run.

.. list-table::
   :header-rows: 1

   * - Phase
     - Steps, side by side
     - Time
     - Result
   * - 1
     - every layout of A, B1, C and D from the committed sources, with B1's
       change scripts, views and dry runs
     - 07:09 to 07:28
     - built
   * - 2
     - sign-off of the three lanes; beside them the own checks of A, then
       those of B1
     - 07:28 to 08:00
     - SIGNOFF PASS mcf_lane, mcf_lane_b1 and mcf_lane_c (release); own
       checks of A and B1 passed
   * - 3
     - sign-off of A's and C's tops; beside them the own checks of D
     - 08:00 to 08:43
     - SIGNOFF PASS bahia_mcf and bahia_mcf_c (release); every own check of
       D passed
   * - 4
     - sign-off of B1's and D's tops; beside them the own checks of C
     - 08:43 to 09:28
     - SIGNOFF PASS bahia_mcf_b1 and bahia_mcf_d (release); every own check
       of C passed

Phase ends are the times of the last log written in each phase. The make
ended with ``make signoff: every step passed`` and exit status 0. The
verdicts, from the logs of the seven sign-off steps (``release: true`` in
the reports of ``mcf_lane_c``, ``bahia_mcf_c`` and ``bahia_mcf_d``):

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

Every final GDS and netlist equals release 1.5's byte for byte (sha256,
first 12 characters, as in run record signoff_clean_10):

.. code-block:: text

   level          GDS           netlist
   mcf_lane       01e24d182c0b  b7366bf3de72
   bahia_mcf      ec6a6b63a6d0  c55e80b11b5a
   mcf_lane_b1    96bd4cd0c600  89745c32a06e
   bahia_mcf_b1   996514b6dd2f  11eedf14de4b
   mcf_lane_c     96d1668d7faf  c3df31d36f49
   bahia_mcf_c    3e7b6c828d29  5af5b3ad034e
   bahia_mcf_d    2dc5e6173530  fc9025765208

Figures
-------

Every timing, drop, power and area figure of the seven runs equals
release 1.5's to the last digit recorded (run record signoff_clean_10,
Figures): setup and hold +31.9 / +7.7 ps (A's lane), +31.9 / +7.8 ps
(B1's), +35.0 / +6.7 ps (C's), +22.3 / +7.6 ps (A's and B1's tops),
+34.3 / +6.2 ps (C's top) and +13.1 / +7.0 ps (D's top); drop 0.20%,
0.20%, 0.22%, 2.21%, 2.21%, 2.42% and 2.35%; power 63.1, 63.1, 69.2,
530.0, 530.0, 583.1 and 577.5 mW. The record check compared each run's
figures with runs/signoff.csv and passed at all seven.

The own checks gave release 1.5's figures too. D's flat timing: setup
+3.53 ps and hold +25.55 ps at SS, hold +6.48 ps at FF; its shift timing
hold +25.55 ps at SS and +6.48 ps at FF. C's flat timing: setup +23.53 ps
and hold +8.90 ps at SS, hold +4.53 ps at FF; its shift timing hold
+8.48 ps at SS and +4.64 ps at FF.

Mutants
-------

The draws are release 1.5's. Mutant 25 of C's and D's tops (lane 3's
``flag_tag_error`` stuck at 0) is now caught by the design's own status
run (``test=status,seed=9`` in mutants.csv), since the new case expects
every lane's ``TAG_ERR`` set before its clk reset; before, only the extra
run with seed 5 caught it, which a release run does not count.

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants
     - Control mutants
     - Survivors
   * - mcf_lane, mcf_lane_b1
     - 100% (96.7% by the own bench alone)
     - 95%
     - 97
   * - mcf_lane_c (release)
     - 96.7%
     - 95%
     - 27, 97
   * - bahia_mcf, bahia_mcf_b1
     - 96.7%
     - 90%
     - 12, 91, 96
   * - bahia_mcf_c (release)
     - 96.7% (93.3% at release 1.5)
     - 90%
     - 12, 91, 96
   * - bahia_mcf_d (release)
     - 96.7% (93.3% at release 1.5)
     - 90%
     - 12, 91, 96

No draw holds a mutant of lines 196 or 197 of mcf_config_node.sv, so the
fault of run record flag_reset_1 is judged by its planted patch
(``make sim-faults``), which this run does not include.

Memory was sampled once a minute with ``free``: at most 42,448 MiB in use,
at 08:51 in phase 4, out of 47 GiB.
