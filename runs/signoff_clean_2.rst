Clean run of make signoff in one pass, revisions A and B1
=========================================================

In the first clean run (run record signoff_clean_1) B1's top failed
``levels`` once: make had streamed B1's lane GDS again after the lane's
sign-off, the stream carried a new time stamp, and the top's run found a GDS
that no lane run had judged. Since commit 922f186 every GDS recipe zeroes the
dates of the stream it writes (flow/common/gds_dates.py, seen to fail on bad
input in run record check_plants_1), so the same layout streamed twice gives
the same bytes.

``make signoff SIGNOFF_JOBS=8 B1_SIGNOFF_THREADS=6`` then ran in a fresh
clone of commit 922f186 with an empty build folder, on 15 cores, from
03:21:52 to 05:00:23 (1 h 39 min), and ended with ``make signoff: every step
passed`` (exit status 0). No step was run again or by itself.

.. list-table::
   :header-rows: 1

   * - Phase
     - Steps, side by side
     - Result
   * - 1
     - every layout of A and B1 from the committed sources, B1's change
       scripts, views and dry runs
     - built; every GDS's dates zeroed (195 date records a lane, 240 a top)
   * - 2
     - sign-off of A's lane
     - SIGNOFF PASS mcf_lane: 29 passed
   * - 3
     - sign-off of A's top; sign-off of B1's lane
     - SIGNOFF PASS bahia_mcf: 30 passed; SIGNOFF PASS mcf_lane_b1: 30 passed
   * - 4
     - sign-off of B1's top; the own checks of A and then of B1
     - SIGNOFF PASS bahia_mcf_b1: 31 passed; every own check passed

The verdict lines:

.. code-block:: text

   SIGNOFF PASS mcf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bahia_mcf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mcf_lane_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bahia_mcf_b1: 31 passed; not applicable: antenna, rebuilt, faults

Each run now counts ``record`` among its passed checks: the figures matched
the rows of runs/signoff.csv, which is why every count is one above the first
clean run's.

Figures
-------

Every figure below equals the first clean run's: the layouts are built at
fixed thread counts, and the only bytes that changed are the GDS dates.

.. list-table::
   :header-rows: 1

   * - Figure
     - mcf_lane
     - bahia_mcf
     - mcf_lane_b1
     - bahia_mcf_b1
   * - setup at SS, hold at FF (ps)
     - +34.0, +9.8
     - +29.6, +6.4
     - +34.0, +9.8
     - +29.6, +6.4
   * - power on the workload (mW)
     - 63.39
     - 531.58
     - 63.39
     - 531.61
   * - static drop (worst rail)
     - 0.203%
     - 2.218%
     - 0.203%
     - 2.218%
   * - die area (um2)
     - 12,328
     - 134,194
     - 12,328
     - 134,194
   * - mutants caught, control mutants
     - 96.7%, 95%
     - 100%, 90%
     - 96.7%, 95%
     - 100%, 90%
   * - DRC markers, router markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - cells added, removed, resized, moved; nets rerouted
     - -
     - -
     - 0, 0, 0, 0; 6
     - 0, 0, 0, 0; 34

Own checks
----------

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
     - all met; 141,245 cells as placed against about 140,000
     - placement kept from A (frozen)
   * - shift timing, lane and top, SS and FF
     - pass
     - pass
   * - flat timing, SS and FF
     - pass; setup +25.80 ps, hold +14.50 ps at SS and +7.99 ps at FF
     - pass; setup +25.80 ps, hold +14.40 ps at SS
   * - routed netlists against the patched RTL
     - -
     - EQUIVALENT at both levels
   * - spares
     - lane 2.42% and 12.53 um, top 4.09% and 26.19 um
     - lane 2.41% and 12.53 um, top 4.07% and 26.19 um
   * - GDS XOR of A and B1 through M1, with the placements
     - -
     - no difference at both levels (1,164,622 placements at the top)

The logs are build/signoff_logs in the clone's build folder; they are not
committed.
