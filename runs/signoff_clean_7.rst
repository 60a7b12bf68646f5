Clean run of make signoff at commit 559a166: release 1.2
========================================================

``make signoff SIGNOFF_C_FLAGS=--release`` ran in a fresh clone of commit
559a166 with an empty build folder, on 15 cores and 47 GiB, from 12:43:47
to 15:01:52 UTC on 2026-12-23 (2 h 18 min). It builds and signs off revisions A, B1 and C at both
levels and derivative D's top, and runs every own check of the four, with
C's and D's sign-off runs made as release runs. Commit 559a166 differs from
9bde978 (run record signoff_clean_6) only in holding D's port buffers from
repair. All seven sign-off runs gave SIGNOFF PASS, every own check passed,
and the make ended with ``make signoff: every step passed`` and exit
status 0, so release 1.2 is commit 559a166. During its first two phases D's flat and shift timing and a limited
sign-off run were made in the working build beside it (run record d_hold_1).

.. list-table::
   :header-rows: 1

   * - Phase
     - Steps, side by side
     - Time
     - Result
   * - 1
     - every layout of A, B1, C and D from the committed sources, with B1's
       change scripts, views and dry runs
     - 12:44 to 12:53
     - built
   * - 2
     - sign-off of the three lanes; beside them the own checks of A, then
       those of B1
     - 12:53 to 13:19
     - SIGNOFF PASS mcf_lane, mcf_lane_b1 and mcf_lane_c (release) by
       13:12; own checks of A and B1 passed
   * - 3
     - sign-off of A's and C's tops; beside them the own checks of D
     - 13:19 to 14:07
     - SIGNOFF PASS bahia_mcf and bahia_mcf_c (release) by 13:59; own
       checks of D passed by 14:07
   * - 4
     - sign-off of B1's and D's tops; beside them the own checks of C
     - 14:07 to 15:02
     - SIGNOFF PASS bahia_mcf_b1 by 14:23 and bahia_mcf_d (release) by
       14:52; own checks of C passed by 15:02

The report of ``bahia_mcf_d`` has ``release: true``. Its figures: setup
+16.0 ps, hold +8.4 ps, drop 2.36% at 577.25 mW, clock slew at TT
59.65 ps against 60 ps, port skew 18.7 ps, cell area 3,188.7 um2, wire
length 580,920 um, all within the record's 2%.

The verdict lines:

.. code-block:: text

   SIGNOFF PASS mcf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcf_lane_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mcf_lane_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bahia_mcf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bahia_mcf_c: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bahia_mcf_b1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS bahia_mcf_d: 30 passed; not applicable: frozen, antenna, rebuilt, faults

D's own checks in this run: four-state and scan shift pass; flat timing SS
setup +25.42 ps and hold +23.07 ps, FF setup +195.73 ps and hold +4.66 ps;
shift timing SS setup +225.63 ps, FF hold +3.95 ps (into SI +9.30 ps);
targets, spares, equivalence of the routed top with C's RTL, the lanes'
and the top's views against flat timing (no lane pin over 8.0 ps more
optimistic) and the hand-off pass.

Sums of the final GDS and netlists (sha256, first 8 characters), equal to
release 1.1's for A, B1 and C; D's equal the layout of run record d_hold_1
built in the working build:

.. code-block:: text

   A lane   415a3353  76c2a9e9      A top   569801d0  56ae1e11
   B1 lane  7491e45d  0b18eb8c      B1 top  0a50f827  f4251ad8
   C lane   444fa169  85e281e4      C top   6a5d056e  a50818fc
   D top    9522fd74  baf84be0

Memory, sampled once a minute with ``free``: at most 42,357 MiB in use, at
14:15 in phase 4, out of 47 GiB (44,984 MiB in the run of signoff_clean_6).
