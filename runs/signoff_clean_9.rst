Clean run of make signoff at commit 603a674: release 1.4
========================================================

``make signoff SIGNOFF_C_FLAGS=--release`` ran in a fresh clone of commit
603a674 with an empty build folder, on 15 cores and 47 GiB, from 23:39 on
2026-12-23 to 02:21 UTC on 2026-12-24 (2 h 42 min). It builds and signs off
revisions A, B1 and C at both levels and derivative D's top, with C's top
laid out with the input hold reserve and LVT hold buffers of run record
c_hold_1, and runs every own check of the four. C's and D's sign-off runs
are release runs. In phases 1 and 2, C's own checks also ran in the working
build (run record c_hold_1).

.. list-table::
   :header-rows: 1

   * - Phase
     - Steps, side by side
     - Time
     - Result
   * - 1
     - every layout of A, B1, C and D from the committed sources, with B1's
       change scripts, views and dry runs
     - 23:39 to 23:51
     - built
   * - 2
     - sign-off of the three lanes; beside them the own checks of A, then
       those of B1
     - 23:51 to 00:24
     - SIGNOFF PASS mcf_lane, mcf_lane_b1 and mcf_lane_c (release); own
       checks of A and B1 passed
   * - 3
     - sign-off of A's and C's tops; beside them the own checks of D
     - 00:24 to 01:21
     - SIGNOFF PASS bahia_mcf and bahia_mcf_c (release); D's own flat and
       shift timing failed at FF, the rest of D's own checks passed
   * - 4
     - sign-off of B1's and D's tops; beside them the own checks of C
     - 01:21 to 02:21
     - SIGNOFF PASS bahia_mcf_b1 and bahia_mcf_d (release); every own check of C passed

The make ended with ``make signoff: failed: own-d`` and exit status 2
(``own-d: failed: d-shift-timing d-flat-timing``). Every other step passed,
so A, B1 and C are signed off at both levels, and D's top is not. The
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

Every final GDS and netlist of the clean run equals the working build's of
run record c_hold_1 byte for byte (sha256, first 12 characters):

.. code-block:: text

   level          GDS           netlist
   mcf_lane       01e24d182c0b  b7366bf3de72
   bahia_mcf      ec6a6b63a6d0  c55e80b11b5a
   mcf_lane_b1    96bd4cd0c600  89745c32a06e
   bahia_mcf_b1   996514b6dd2f  11eedf14de4b
   mcf_lane_c     96d1668d7faf  c3df31d36f49
   bahia_mcf_c    3e7b6c828d29  5af5b3ad034e
   bahia_mcf_d    1e9f031433d5  4d70ab9b8217

Only C's top differs from release 1.3's layouts; the other six levels'
sign-off figures below equal those of release 1.3 (run record
signoff_clean_8) to the last digit recorded.

Own checks of C and D
---------------------

.. code-block:: text

   C  flat timing of bahia_mcf at ss: PASS    setup +23.53 ps, hold +8.90 ps
   C  flat timing of bahia_mcf at ff: PASS    hold +4.53 ps
   C  shift timing of bahia_mcf at ss: PASS   hold +8.48 ps
   C  shift timing of bahia_mcf at ff: PASS   hold +4.64 ps
   D  flat timing of bahia_mcf at ff: FAIL (hold violations: 1)   hold -0.03 ps (ups_sum[9])
   D  shift timing of bahia_mcf at ff: FAIL (hold violations: 4)  hold -1.29 ps (ups_sum, ups_valid)

C's other own checks, on its new top: four-state runs in traffic and scan
shift through every chain passed; the targets hold (cells as placed
147,019, as before, since the reserve and the hold buffers act behind the
tree); the top's spares are 3.65% of its cell area, 26.1 um from the
farthest cell (3.90% before, from the added hold buffers); the routed
netlists equal C's RTL at both levels; the lanes' views and the top's own
views against flat timing stay within 8 ps of hold on the optimistic side.
D's misses are those of release 1.3; they stand in signoff/pending.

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
     - +34.3
     - +6.2
     - 2.42%
     - 583.1
   * - bahia_mcf_d (release)
     - PASS, 30 passed
     - +3.9
     - +8.7
     - 2.35%
     - 577.4

C's top grew from 3,614.7 to 3,859.5 um2 of cells and from 665.8 to
677.0 mm of wire, and its power from 581.1 to 583.1 mW; its drop stays
2.42%. The record check of each run compares its figures with
runs/signoff.csv, which takes C top's figures from the limited runs of run
record c_hold_1, and passed at all seven.

The mutant draws leave the same survivors as release 1.3 (mutant 12, 91
and 96 at the tops, 97 in the lanes, 27 in C's lane, 25 at C's and D's
tops).

Memory was sampled once a minute with ``free``: at most 42,721 MiB in use,
at 01:40 in phase 4, out of 47 GiB.
