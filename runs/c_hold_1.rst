Revision C, input hold against the lanes' registers
===================================================

Release 1.3 left revision C's top unsigned: the project's flat timing missed
hold by 1.34 ps at SS and 2.62 ps at FF, and its shift timing by 0.33 ps at
SS and 3.23 ps at FF, on capture bus and board-link inputs (``cap_in``,
``ups_sum``), while the sign-off passed with +1.08 ps of hold (run record
signoff_clean_8). This record is the fix. Every layout below was built in
the working build on 2026-12-23 between 22:25 and 23:20 UTC: C's lane and
the release 1.3 layout of C's top again with the scripts of commit 66f8c24,
the trials with those of commit ed6f78a and the settings named for each
given on the command line. The release 1.3 layout's flat timing repeated
the figures of the clean run of release 1.3 to the hundredth. The layout built
afterwards with the committed settings of commit 48a76ba (``make
c-top-final``) is byte-identical to trial c2 below (final GDS and netlist,
sha256 3e7b6c828d29 and 5af5b3ad034e).

Cause
-----

Both checks count the port budgets from the register nearest the mean clock
arrival over every register of the flat session, the lanes' included; the
layout flow and the sign-off of the top count from the top's own registers.
C's lanes come before the top's registers (the flow's final report of the
release 1.3 layout: 8.8 ps at SS, 5.3 ps at FF), so the flat reference lies
a few picoseconds before the top's, and flat hold reads that much worse
than the sign-off's at the ports.

The flow had no hold to spare there. The worst flat hold path at FF,
``cap_in[254]`` into ``u_capture_pass.stage1[254]``, had no hold buffer at
all: a port buffer and the reset AND gate only. The capture bus inputs'
setup at SS stood at +25.6 ps in the flow, at the setup margin that hold
repair keeps (SETUP_SLACK_MARGIN, 25 ps), so repair would pad them no
further. The window of these inputs is narrow because the 5% derates fall on
the whole clock latency (631 ps at SS) of both the reference register and
the capturing one: the flow's worst ``cap_in`` path counted its input from
701.8 ps (late) and captured at 578.0 ps (early).

A hold buffer on these paths costs its delay at SS in setup for what it
gives at FF in hold. In the kit's tables (10 ps input slew, 5.76 fF) a
BUFx4 gives 0.54 of its SS delay at FF in RVT and 0.59 in LVT (SLVT 0.62,
which the flow does not use), so LVT buffers pad the same hold for about 8%
less setup. Hold repair had used RVT buffers (3,736 BUFx2 and 2,174 BUFx4
of 6,090).

Trials
------

Each trial is C's whole top layout from the floorplan on, with C's lane of
release 1.3. The reserve lowers the minimum input delay of the clk data and
scan inputs behind the tree, in the flow only (``INPUT_HOLD_RESERVE``, read
by C's constraints since commit ed6f78a); the flow's hold figure counts it.
Flat and shift timing are the project's checks (``flat-timing``,
``shift-timing-top`` on the trial's netlist and parasitics).

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3 layout
     - c1: reserve 8 ps
     - c2: reserve 8 ps, LVT hold buffers
   * - flow, global routes after repair: setup at SS
     - \-
     - -12.0 ps
     - +15.7 ps
   * - flow, final: setup at SS / hold (with the reserve)
     - +18.9 / +8.2 ps
     - +2.5 / +7.7 ps
     - +7.9 / +6.1 ps
   * - hold buffers (at ports)
     - 6,090 (2,355)
     - 6,107 (2,368)
     - 7,649 (3,083)
   * - cell area
     - 3,614.7 um2
     - 3,598.0 um2
     - 3,859.5 um2
   * - flat timing SS: setup / hold
     - +26.13 / -1.34 ps
     - +16.68 / +10.31 ps
     - +23.53 / +8.90 ps
   * - flat timing FF: hold
     - -2.62 ps
     - +0.08 ps
     - +4.53 ps
   * - shift timing SS / FF: hold
     - -0.33 / -3.23 ps (signoff_clean_8)
     - +8.58 / -1.25 ps
     - +8.48 / +4.64 ps
   * - sign-off, slack and electrical only: setup / hold
     - +15.1 / +1.1 ps (signoff_clean_8)
     - not run
     - +34.3 / +6.2 ps, electrical PASS

c1 (``INPUT_HOLD_RESERVE=8 KEEP_PORT_BUFFERS=1 ROUTE_SETUP_LIMIT=-40``)
padded the inputs with RVT buffers, which took the flow's setup to +2.5 ps,
and shift timing still missed at FF. c2 adds
``HOLD_REPAIR_DONT_USE=BUF*_ASAP7_75t_R``: hold repair, and the routed
repair's rounds, take LVT buffers (4,058 BUFx2 and 3,363 BUFx4 of the
hold buffers are LVT, 78 RVT remain from sizing). The global routes kept
+15.7 ps of setup, so C needs no lower limit for detailed routing, and the
flat and shift checks pass with 4.5 ps in hand. The cost is 1,559 more
hold buffers and 245 um2 (6.8%) more cell area at the top. The sign-off's
setup figure rose although the flow's fell, since the flow's worst paths
are the padded inputs and the sign-off's worst were elsewhere.

C's top keeps c2's settings (``C_TOP_ENV`` in C's make include):
``INPUT_HOLD_RESERVE=8``, ``HOLD_REPAIR_DONT_USE=BUF*_ASAP7_75t_R`` and
``KEEP_PORT_BUFFERS=1``, the last so that setup repair cannot take a port
buffer out, as it once did on D.

Figures for the run table
-------------------------

Sign-off runs of ``bahia_mcf_c`` on the layout of commit 48a76ba, limited to
size, placement, routing, power, slack, constrained and exceptions (power in
a run of its own, after ``mcf_lane_c``'s power and slack run), updated
runs/signoff.csv: cell area 3,859.5 um2, wire 677.0 mm, setup +34.3 ps, hold
+6.2 ps, and power 583.1 mW (the top's own 29.1 mW, which a limited run
gives without the lanes, and eight lanes at 69.25 mW from ``mcf_lane_c``'s
run). The whole runs are in the clean run's record.

Derivative D: tried, not adopted
--------------------------------

D misses by less (flat -0.03 ps, shift -1.29 ps at FF), but its board-link
inputs are also its worst setup paths. Three trials of D's top with LVT hold
buffers:

- d1, D's reserve of 12 ps: setup at SS read -60.8 ps on the global routes
  after repair, under D's limit of -40 ps, and the flow stopped there.
- d2, reserve 16 ps: the flow ended at +17.5 ps of setup (+1.5 ps for the
  release 1.3 layout), flat timing passed with +6.48 ps of hold at FF and
  shift timing with +6.48 ps, and the sign-off's slack read +25.2 ps and
  +7.0 ps. Its ``clocks`` check failed: 13 register clock pins read up to
  72.75 ps of slew at TT, against 60 ps, the worst on one gated leaf of the
  alignment buffer, ``clknet_leaf_3__04772_``: a BUFx4 driving 7
  registers over 18.4 fF of wire (OpenSTA at TT on the flow's final
  parasitics, a probe script that is not kept). D's clock leaf selection
  on the routed layout listed that leaf (77.5 ps in the flow) and swapped
  its driver to SLVT, the only change it makes, since a faster flavour
  keeps footprint and routes; that left 73.9 ps in the flow and 72.75 ps
  in the sign-off. The leaf's wire is what limits it, so a stronger
  driver or a split leaf, routed again, would be needed.

- d3, as d2, with a trial step on D's global routes that sized up the
  drivers of clock leaves whose register clock pins read over 80 ps at SS
  along the tree's buffer list (scripts not kept): it took
  ``clkbuf_leaf_3__04772_`` from BUFx4 to BUFx8 (105.7 to 77.9 ps), but
  could not size the port registers' delay cells of D's routed clock step
  (BUFx3, 108.7 and 87.8 ps), which are kept at the size that balances
  their lead, and setup at SS on the global routes fell to -51.5 ps, so the
  flow stopped there.

D keeps the settings of release 1.3. Its two rows stay in signoff/pending.

Not run here: the whole sign-off runs and C's other own checks on the new
layout (the clean run's record has them), a sign-off run of trial c1, and
flat or shift timing of trials d1 and d3.
