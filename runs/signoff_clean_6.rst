Clean run of make signoff at commit 9bde978: first try at release 1.2
=====================================================================

``make signoff SIGNOFF_C_FLAGS=--release`` ran in a fresh clone of commit
9bde978 with an empty build folder, on 15 cores and 47 GiB, from 09:31:31
to 11:49:22 UTC on 2026-12-23 (2 h 18 min). It builds and signs off
revisions A, B1 and C at both levels and derivative D's top, and runs every
own check of the four, with C's and D's sign-off runs made as release runs.
Six of the seven sign-off runs gave SIGNOFF PASS and every own check
passed; ``bahia_mcf_d`` failed one check, so this run is not release 1.2.

Two earlier clean runs of that day were stopped and are not counted: the
one of commit 00ad25d stopped at A's top floorplan on a setting read before
its default, and the one of commit ec9a883 placed D with the input hold
reserve and was stopped once D's flat timing had failed (run record
d_hold_1).

.. list-table::
   :header-rows: 1

   * - Phase
     - Steps, side by side
     - Time
     - Result
   * - 1
     - every layout of A, B1, C and D from the committed sources, with B1's
       change scripts, views and dry runs
     - 09:31 to 09:41
     - built
   * - 2
     - sign-off of the three lanes; beside them the own checks of A, then
       those of B1
     - 09:41 to 10:09
     - SIGNOFF PASS mcf_lane, mcf_lane_b1 and mcf_lane_c (release) by
       10:01; own checks of A and B1 passed
   * - 3
     - sign-off of A's and C's tops; beside them the own checks of D
     - 10:09 to 10:59
     - SIGNOFF PASS bahia_mcf and bahia_mcf_c (release) by 10:50; own
       checks of D passed by 10:59
   * - 4
     - sign-off of B1's and D's tops; beside them the own checks of C
     - 10:59 to 11:49
     - SIGNOFF PASS bahia_mcf_b1 by 11:31; SIGNOFF FAIL bahia_mcf_d at
       11:39; own checks of C passed by 11:49

The verdict lines:

.. code-block:: text

   SIGNOFF PASS mcf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcf_lane_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mcf_lane_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bahia_mcf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bahia_mcf_c: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bahia_mcf_b1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL bahia_mcf_d (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

D's failure:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 521 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between: cap_in[124], cap_in[84], cap_in[89], cap_in[98]

In the routed netlist ``cap_in[84]`` drives an AND2x4 directly, where the
placed netlist had ``input11201`` (BUFx2) in between: setup repair behind
the tree took out port buffers on inputs that the hold reserve had padded.
The layout of run record d_hold_1 is the same layout, and the sign-off run
limited to four checks there had not run ``electrical``. Commit 559a166 holds the port buffers from repair in D's flow
(``KEEP_PORT_BUFFERS``).

D's other figures in that run: setup +17.0 ps, hold +5.8 ps, 577.65 mW,
cell area 3,241.3 um2, wire length 580,970 um; every other check passed,
``ir`` and ``drc`` among them. D's own checks on that layout: flat timing
SS setup +25.98 ps and hold +19.42 ps, FF hold +5.58 ps; shift timing FF
hold +5.11 ps; four-state, scan shift, spares, targets, equivalence with
C's RTL, the views against flat timing and the hand-off constraints pass.

Sums of the final GDS and netlists (sha256, first 8 characters), equal to
release 1.1's for A, B1 and C:

.. code-block:: text

   A lane   415a3353  76c2a9e9      A top   569801d0  56ae1e11
   B1 lane  7491e45d  0b18eb8c      B1 top  0a50f827  f4251ad8
   C lane   444fa169  85e281e4      C top   6a5d056e  a50818fc
   D top    524e32b1  53195229 (the layout of run record d_hold_1)

Memory, sampled once a minute with ``free``: at most 44,984 MiB in use, at
11:07 in phase 4 (B1's and D's top sign-off with C's own checks), out of
47 GiB; phase 3 peaked at 35,074 MiB. That leaves little room: phase 4 is
the one to split if the machine or the design grows.
