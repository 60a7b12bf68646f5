Clean run of make signoff at commit cc07f97: release 1.1
========================================================

``make signoff SIGNOFF_C_FLAGS=--release`` ran in a fresh clone of commit
cc07f97 with an empty build folder, on 15 cores and 47 GiB, from 02:04:55 to
06:41:25 (4 h 36 min). It builds and signs off revisions A, B1 and C at both
levels and runs every own check of the three revisions, with C's two
sign-off runs made as release runs. All six sign-off runs gave SIGNOFF PASS,
every own check passed, and the make ended with ``make signoff: every step
passed`` and exit status 0. This is the run that release 1.1 asks for, so
release 1.1 is commit cc07f97.

Commit cc07f97 differs from 7824c35, whose C top release run closed run
record signoff_clean_4, in the phases of ``make signoff`` (commit c3ccf6c) and in
documents only.

.. list-table::
   :header-rows: 1

   * - Phase
     - Steps, side by side
     - Time
     - Result
   * - 1
     - every layout of A, B1 and C from the committed sources, with B1's
       change scripts, views and dry runs
     - 02:05 to 02:19
     - built
   * - 2
     - sign-off of the three lanes, 4 cores each; beside them the own checks
       of A, then those of B1
     - 02:19 to 03:29
     - SIGNOFF PASS mcf_lane, mcf_lane_b1 and mcf_lane_c (release), by
       03:08; own checks of A and B1 passed by 03:29
   * - 3
     - sign-off of A's and C's tops, 7 cores each
     - 03:29 to 05:04
     - SIGNOFF PASS bahia_mcf and bahia_mcf_c (release)
   * - 4
     - sign-off of B1's top; beside it the own checks of C, with the drop
       analyses of A's and C's tops before routing
     - 05:04 to 06:41
     - SIGNOFF PASS bahia_mcf_b1 by 06:22; own checks of C passed by 06:41

The verdict lines:

.. code-block:: text

   SIGNOFF PASS mcf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcf_lane_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mcf_lane_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bahia_mcf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bahia_mcf_c: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bahia_mcf_b1: 31 passed; not applicable: antenna, rebuilt, faults

The reports of ``mcf_lane_c`` and ``bahia_mcf_c`` both have ``release:
true``. In the release runs the mutants checks listed these survivors
(extra benches are left out at a release):

.. code-block:: text

   mcf_lane_c   survivor 27 (all), survivor 97 (control)
   bahia_mcf_c  survivor 25 (all), survivor 91 (control), survivor 96 (control)

Run time and memory
-------------------

The run took 4 h 36 min, within the 5 hours that it should take; the clean
run of 103fedc, with every own check in phase 4, took 5 h 13 min (run record
signoff_clean_4). Phase 2 is now set by the own checks of A and B1 (70
minutes) rather than by the lanes (43 minutes), and phase 4 by C's own
checks (98 minutes) rather than by B1's top (78 minutes).

Memory, sampled every 30 s as the machine's used total, peaked at 3.5 GB in
phase 1, 27.0 GB in phase 2, 38.2 GB in phase 3 (03:35, both tops in their
first half hour) and 31.2 GB in phase 4. These totals include proof jobs
of run record verification_holes that ran beside the make on one or two
cores (lemma proofs of well under 2 GB each, and two induction runs of up
to 7 GB, stopped at 03:50 and 04:26); they may also have lengthened phase
3, which took 95 minutes here against 84 in the clean run of 103fedc.

Layouts
-------

The clean build gave the eight sha256 sums of A's and B1's final GDS and
netlists that the clean make signoff of commit 55f35d6 gave, so A and B1
stay as released, byte for byte:

.. code-block:: text

   415a335385b961f77e53d38012bfef7f42788ca527cd01b67d2860be2161a284  build/mcf_lane/layout/final.gds
   76c2a9e98ea06aad8c088213abef43e46a8a26247eda801299c810c615c89097  build/mcf_lane/layout/final.v
   569801d023c94aa4256df79e629927f9e7dc8f20d13987ceb75af71c0df4ce97  build/bahia_mcf/layout/final.gds
   56ae1e1159ea92399eb8fe0a0591588798b4f4603be0f02ff45113da8c90afbf  build/bahia_mcf/layout/final.v
   7491e45de06f9b80cb88824768c068677b6ff7e33f642ff3822359c1d297858b  build/b1/mcf_lane/layout/final.gds
   0b18eb8cf88542df66a5361cca636225bdacad13117b18fbd73f1033ce9b253a  build/b1/mcf_lane/layout/final.v
   0a50f8278b62c025b680883fa1d32b2ed525d2a60be337cee585ae651116cbba  build/b1/bahia_mcf/layout/final.gds
   f4251ad8400c1b092f8c6b8c9381f50fec66f433f89047da20e04ea0ab6971f8  build/b1/bahia_mcf/layout/final.v

C's final GDS and netlists have the sums of run records c_layout_1 and
signoff_clean_4:

.. code-block:: text

   444fa1693dd314b0755ea2713a17d796577075d33083eabeb66a8c60c8a763be  build/c/mcf_lane/layout/final.gds
   85e281e4a2ec12bce1abad8435cbfcf9a0a51f507f5847b8ced0db0162b759b7  build/c/mcf_lane/layout/final.v
   6a5d056e81ec451cf7f57ec54993fa8b71e90e9a5c2d0aee9c1f51985ba3aaba  build/c/bahia_mcf/layout/final.gds
   a50818fc4e2a373a38369028ac2757e4838fe67a2435fd74cd4f2bae1cb8b120  build/c/bahia_mcf/layout/final.v

Figures
-------

Every figure below is from this run's reports and logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - A (lane, top)
     - B1 (lane, top)
     - C (lane, top)
   * - setup and hold slack
     - +34.0 / +9.8 ps; +29.6 / +6.4 ps
     - +34.0 / +9.8 ps; +29.6 / +6.4 ps
     - +32.8 / +9.4 ps; +28.5 / +7.1 ps
   * - power on the workload
     - 63.39 mW; 531.58 mW
     - 63.39 mW; 531.61 mW
     - 69.45 mW; 582.07 mW
   * - sample rate
     - 140.61 MS/s
     - 140.61 MS/s
     - 153.75 MS/s workload, 153.6 MS/s converter
   * - drop before routing (own check)
     - top 0.68% VDD, 0.86% VSS
     - \-
     - top 0.75% VDD, 0.94% VSS

These equal the figures of run record signoff_clean_4. Each run's
``record`` check passed.

Own checks
----------

Every own check of A, B1 and C passed, with the results of run records
signoff_clean_4, signoff_clean_3 and c_own_checks_1: four-state, scan shift
(SCAN PASS), targets (all met), shift timing and flat timing at SS and FF,
spares, B1's routed netlists against its RTL and its GDS XOR against A, C's
routed netlists against its RTL (EQUIVALENT at both levels), C's LEF
against A's at both levels (PASS), the lanes' views against flat timing
(no timed lane pin's view over 8.0 ps more optimistic; at most +1.58 ps at
SS and +1.47 ps at FF) and the top's views against flat timing (PASS at SS
and FF).

CI
--

``.ci/run`` with an empty HOME, in a fresh clone of commit aa92d8b (the
commit of the mutant proofs' record, after cc07f97), passed: 10 passed, 0
failed, in 892 s.
