Clean run of make signoff, revisions A and B1
=============================================

``make signoff`` ran in a fresh clone of commit 462d484 with an empty build
folder, on 15 cores with ``SIGNOFF_JOBS=10`` and ``B1_SIGNOFF_THREADS=8``.
It built every layout of both revisions from the committed sources in about
10 minutes, then ran the sign-off command on all four configurations and the
project's own checks. The layouts came out byte for byte the same as those of
the closure runs (top_ir_1, top_clock_1), since every stage runs at a fixed
thread count.

What ran, and in what order
---------------------------

.. list-table::
   :header-rows: 1

   * - Phase
     - Step
     - Commit
     - Result
   * - 1
     - every layout of A and B1, with B1's change scripts
     - 462d484
     - built; B1 lane change 2 spare gates, top change 4
   * - 2
     - sign-off of A's lane
     - 462d484
     - SIGNOFF PASS (28 passed)
   * - 3
     - sign-off of A's top
     - 462d484
     - SIGNOFF PASS (29 passed)
   * - 3
     - sign-off of B1's lane
     - 462d484
     - every check passed but ``record``: the B1 recipes did not pass
       ``--record``, so runs/signoff.csv had no B1 row
   * - 3
     - B1's lane again, recording
     - fd4ad90
     - SIGNOFF PASS (29 passed), frozen 6 of 6, goals 5 of 5
   * - 4
     - own checks of A and B1
     - 7c552b4
     - every check passed (below)
   * - 4
     - sign-off of B1's top
     - 7c552b4
     - 29 passed, ``levels`` failed: B1's lane GDS had been streamed again
   * - 5
     - B1's lane and then B1's top, again
     - 7c552b4
     - lane SIGNOFF PASS (29 passed), then top SIGNOFF PASS (30 passed:
       frozen, levels, ir and drc included)

The first try at phase 4 was stopped. Its B1 four-state step handed the
patched RTL lists to make under the names that synthesis also reads, so make
took A's lane and top as out of date and rebuilt them, while B1's top was in
sign-off beside it. The rebuilt files were byte for byte the same as before,
but the sign-off had read some of them in flight, so its run was not counted.
The four-state lists now have names of their own (commit cbd76cb), every
prerequisite of phase 4 is built in phase 1, and the own checks of the two
revisions run one after the other (commit 7c552b4). Phase 4 then ran again
on the same build folder.

In that second phase 4, make streamed B1's lane GDS again before B1's top
sign-off, because the first try had rewritten the lane's DEF with the same
content. KLayout writes the time into a GDS, so the new file's checksum
differed from the one that B1's lane run had judged, and the top's
``levels`` check failed ("mcf_lane: no run of its own has judged this GDS").
With the lanes not counted, that run's power also fell to 24.5 mW. B1's lane
and top were therefore signed off once more, one after the other (phase 5). Commits after 462d484 change only documents, run
records, the B1 top's choice of spares (c0fe4e4, built before phase 3's B1
lane run) and the make recipes named here.

Revision A
----------

.. code-block:: text

   SIGNOFF PASS mcf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bahia_mcf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - mcf_lane
     - bahia_mcf
   * - setup slack at SS, hold slack at FF (ps)
     - +34.0, +9.8
     - +29.6, +6.4
   * - power on the workload (mW)
     - 63.39
     - 531.58, each lane at its own 63.39
   * - static drop VDD / VSS
     - 0.203% / 0.190% (limit 0.5)
     - 2.218% / 2.117% (limit 2.5)
   * - die area (um2)
     - 12,328 (goal at most 12,400)
     - 134,194 (goal at most 134,900)
   * - clock skew, port skew (ps)
     - 18.7, 8.0
     - 90.1, 30.7 (limit 44.45)
   * - mutants caught, control mutants
     - 96.7%, 95%
     - 100% (30 of 30), 90% (18 of 20)
   * - DRC markers, router markers
     - 0, 0
     - 0, 0

Own checks
----------

Every one of the project's own checks passed on both revisions:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B1
   * - four-state, RTL and synthesized top
     - pass
     - pass (patched RTL, dry-run netlist)
   * - scan shift through every chain, lane and top
     - pass
     - pass
   * - targets, lane and top
     - pass; 141,245 cells as placed against about 140,000
     - placement kept from A (frozen)
   * - shift timing, lane and top, SS and FF
     - pass
     - pass
   * - flat timing, SS and FF
     - pass; hold +14.50 ps at SS, +7.99 ps at FF, setup +25.80 ps
     - pass; hold +14.40 ps at SS
   * - routed netlists against the patched RTL
     - -
     - EQUIVALENT at both levels (run of the first phase 4 on the same
       files)
   * - spares
     - lane 2.42% and 12.53 um, top 4.09% and 26.19 um
     - lane 2.41% and 12.53 um, top 4.07% and 26.19 um
   * - GDS XOR of A and B1 through M1, with the placements
     - -
     - no difference at both levels (160,151 and 1,164,622 placements)

Release runs
------------

``signoff run --release`` then ran on the same layouts:

.. code-block:: text

   SIGNOFF PASS mcf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcf_lane_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bahia_mcf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bahia_mcf_b1: 31 passed; not applicable: antenna, rebuilt, faults

In the release runs the record check compared each figure with
runs/signoff.csv and passed.

Revision B1
-----------

.. code-block:: text

   SIGNOFF PASS mcf_lane_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bahia_mcf_b1: 30 passed; not applicable: antenna, rebuilt, faults, record

Both keep A's base layers, placement, pins, pin order, outline and ports
(frozen, 6 of 6 at each level), with no cell added, removed, moved or
resized. The top's change rerouted 34 nets. Timing, power and drop equal A's
to the figures shown: top setup +29.6 ps and hold +6.4 ps, 531.6 mW, 2.22%
on VDD; lane +34.0 and +9.8 ps, 63.39 mW, 0.20%. Mutants stay at 100% and
90% at the top and 96.7% and 95% in the lane.

Not checked
-----------

The DRC deck runs on a sample of each
die's windows (275 of 1,375 at the top, 36 of 130 in the lane), as the
sign-off command draws them. The GDS streaming writes the time into each
file, so a layout that make streams again needs its own run again before a
parent's levels check accepts it.
