Clean run of make signoff on a replaced machine, revisions A and B1
====================================================================

The machine that held the build folders of run records signoff_clean_1 and
signoff_clean_2 was replaced, and its build folders went with it. So
``make signoff SIGNOFF_JOBS=8 B1_SIGNOFF_THREADS=6`` ran again in a fresh
clone of commit c6dc34d with an empty build folder, on 15 cores and 47 GiB,
from 07:43:11 to 10:52:43 (3 h 9 min), and ended with ``make signoff: every
step passed`` (exit status 0). No step was run again or by itself.

.. list-table::
   :header-rows: 1

   * - Phase
     - Steps, side by side
     - Time
     - Result
   * - 1
     - every layout of A and B1 from the committed sources, B1's change
       scripts, views and dry runs
     - 07:43 to 07:51
     - built
   * - 2
     - sign-off of A's lane
     - 07:51 to 08:12
     - SIGNOFF PASS mcf_lane: 29 passed
   * - 3
     - sign-off of A's top; sign-off of B1's lane
     - 08:12 to 09:25
     - SIGNOFF PASS bahia_mcf: 30 passed; SIGNOFF PASS mcf_lane_b1: 30 passed
   * - 4
     - sign-off of B1's top; the own checks of A and then of B1
     - 09:25 to 10:53
     - SIGNOFF PASS bahia_mcf_b1: 31 passed; every own check passed (by 10:03)

The verdict lines:

.. code-block:: text

   SIGNOFF PASS mcf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bahia_mcf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mcf_lane_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bahia_mcf_b1: 31 passed; not applicable: antenna, rebuilt, faults

The layout steps took 8 minutes in all.

Figures
-------

These figures came out as in run record signoff_clean_2:
setup +34.0 ps and hold +9.8 ps in the lane, +29.6 ps and +6.4 ps at the top
(both revisions); 63.39 mW a lane and 531.58 mW for the top; die areas of
12,328 um2 and 134,194 um2; static drop 0.203% in the lane and 2.218% at
the top; mutants 96.7% and 95% of control mutants in the lane, 100% and 90%
at the top, with the same survivors (top 91 and 96, lane 27 and 97); flat timing at SS setup +25.80 ps and hold
+14.50 ps, hold +7.99 ps at FF; GDS XOR of A and B1 through M1 with no
difference at both levels (1,164,622 placements at the top). B1 added,
removed, moved and resized no cell and rerouted 6 nets in the lane and 34 at
the top; its top drew 531.61 mW with a drop of 2.218%. Each run's
``record`` check compared its figures with the rows of runs/signoff.csv
and passed.

The DRC deck ran on 36 of the lane's 130 windows and 275 of the top's 1,375
windows, as the sign-off command draws them; the top's deck took 73 minutes.

Own checks with the parasitics guard
------------------------------------

Commit 290bf09 added a guard to the flat and shift timing checks (run record
top_view_vs_flat_2). The make signoff above ran the scripts of c6dc34d, so
the checks that carry the guard were run again at commit 68c18c4 on the same
layouts, with output in folders of their own: ``make shift-timing-lane
shift-timing-top flat-timing TIMING_THREADS=2``, once with A's netlists and
SPEFs and once with B1's.

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B1
   * - shift timing, lane, SS and FF
     - PASS; guard: 40 nets match
     - PASS; guard: 40 nets match
   * - shift timing, top, SS and FF
     - PASS; guard: 360 nets match
     - PASS; guard: 360 nets match
   * - flat timing, SS and FF
     - PASS, the same figures as without the guard; guard: 360 nets match
     - PASS, the same figures as without the guard; guard: 360 nets match

Every guard line read ``largest difference 0.0000 fF``.

Release runs
------------

After the run above, the clone was brought to commit 68c18c4 and ``signoff
run --release`` ran on its layouts, with ``--out`` folders of their own:
``bahia_mcf_b1`` with ``-j 8`` from 10:54 to 12:16 (its DRC deck 78 minutes),
and both lanes with ``-j 3`` beside it.

.. code-block:: text

   SIGNOFF PASS mcf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcf_lane_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bahia_mcf_b1: 31 passed; not applicable: antenna, rebuilt, faults

Each report has ``release: true``. ``bahia_mcf``'s release run was not
repeated here; it passed at release 1.0 (run record signoff_clean_1) and on
the layouts of run record signoff_clean_2.
