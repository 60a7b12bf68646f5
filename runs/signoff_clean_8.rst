Clean run of make signoff at commit 5af4cec: release 1.3
========================================================

``make signoff SIGNOFF_C_FLAGS=--release`` ran in a fresh clone of commit
5af4cec with an empty build folder, on 15 cores and 47 GiB, from 18:55 to
21:59 UTC on 2026-12-23 (3 h 4 min). It builds and signs off revisions A,
B1 and C at both levels and derivative D's top, with the mended RTL (run
record rtl_mends_1), and runs every own check of the four. C's and D's
sign-off runs are release runs. An earlier start at commit cc914ef was
stopped in its first phase, once CI had shown that the two added bench
runs broke the design check's limit of 12 runs (run record
fourstate_traffic_1).

.. list-table::
   :header-rows: 1

   * - Phase
     - Steps, side by side
     - Time
     - Result
   * - 1
     - every layout of A, B1, C and D from the committed sources, with B1's
       change scripts, views and dry runs
     - 18:55 to 19:09
     - built
   * - 2
     - sign-off of the three lanes; beside them the own checks of A, then
       those of B1
     - 19:09 to 19:44
     - SIGNOFF PASS mcf_lane, mcf_lane_b1 and mcf_lane_c (release); own
       checks of A and B1 passed
   * - 3
     - sign-off of A's and C's tops; beside them the own checks of D
     - 19:44 to 20:49
     - SIGNOFF PASS bahia_mcf and bahia_mcf_c (release); D's own flat and
       shift timing failed at FF, the rest of D's own checks passed
   * - 4
     - sign-off of B1's and D's tops; beside them the own checks of C
     - 20:49 to 21:59
     - SIGNOFF PASS bahia_mcf_b1 and bahia_mcf_d (release); C's own flat
       and shift timing failed, every other own check of C passed

The make ended with ``make signoff: failed: own-d own-c`` and exit status 2
(``own-c: failed: c-shift-timing c-flat-timing``, ``own-d: failed:
d-shift-timing d-flat-timing``). A's and B1's final GDS match those of the
working build of run record rtl_mends_1 byte for byte.

Own checks that failed
----------------------

Both are hold at the top's inputs, counted from the mean clock arrival over
every register, the lanes' included. The sign-off runs of both tops pass on
the same layouts.

.. code-block:: text

   D  flat timing of bahia_mcf at ff: FAIL (hold violations: 1)    hold -0.03 ps (ups_sum[9])
   D  shift timing of bahia_mcf at ff: FAIL (hold violations: 4)   hold -1.29 ps (ups_sum, ups_valid)
   C  flat timing of bahia_mcf at ss: FAIL (hold violations: 1)    hold -1.34 ps (cap_in[53])
   C  flat timing of bahia_mcf at ff: FAIL (hold violations: 4)    hold -2.62 ps (cap_in, ups_sum[12])
   C  shift timing of bahia_mcf at ss: FAIL (hold violations: 1)   hold -0.33 ps
   C  shift timing of bahia_mcf at ff: FAIL (hold violations: 4)   hold -3.23 ps

D's misses were known before the run (run record rtl_mends_1): its
board-link inputs are also its worst setup paths at SS, so its input hold
reserve cannot grow. C's are new. C's top in release 1.2 had sign-off hold
+7.1 ps and flat FF hold +5.1 ps; the new layout, whose repair on global
routes now counts from the port reference it picks on those routes, ends
with sign-off hold +1.08 ps, and the flat reference takes the rest. A hold
reserve for C's inputs, as D has, is the next step; it was not tried in
this session. All four rows stand in signoff/pending.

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
     - +7.7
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
     - +15.1
     - +1.1
     - 2.42%
     - 581.1
   * - bahia_mcf_d (release)
     - PASS, 30 passed
     - +3.9
     - +8.7
     - 2.35%
     - 577.4

The mutant draws now leave mutant 12 of the tops alive: bit 13 of the
constant in ``total_i >= TOTAL_LIMIT`` (mcf_mac_sum) inverted. The I part's
sum of four taps can reach at most 2^29 - 7168 (each tap at most
2^26 + (2^26 - 2048)), so the I part's limit never acts and no bench can
tell the mutant from the RTL. This rests on that arithmetic alone; no proof
was run. The other survivors are those of earlier releases (91, 96 at the
top, 97 in the lane, 27 in C's lane, 25 at C's top).

Memory was sampled once a minute with ``free``: at most 45,687 MiB in use,
at 19:56 in phase 3, out of 47 GiB.
