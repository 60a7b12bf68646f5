Runs
====

Each row is a run that decided something. WNS and TNS are setup at SS, hold is
the worst hold at SS or FF, area is the level's standard-cell area without
SRAMs or lanes. A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 9 9 9 10 7 10 8

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - lane synthesis
     - 507a02f
     - synthesis
     - met (estimate)
     - 0
     - -
     - -
     - -
     - 1,914
     - synth_first
   * - lane placement
     - 540add9
     - placement
     - +39.0
     - 0
     - -8.2 (ideal clock)
     - 0 (trial route)
     - -
     - 2,402
     - lane_place_1
   * - top first global route
     - 540add9
     - global route
     - -38.1
     - -907
     - -10.0 (ideal clock)
     - 0 raw, 593 over derated
     - -
     - 2,709
     - top_groute_1
   * - lane to GDS, sign-off
     - 0603ed3
     - sign-off
     - +42.9
     - 0
     - +1.8
     - 0
     - 0
     - 2,541
     - lane_signoff_1
   * - B1 dry run on the synthesized netlists
     - a7f3494
     - netlist
     - bit 0 +48/+69 (change)
     - -
     - -
     - -
     - -
     - 4 + 2 spare cells
     - b1_dry_run
   * - top to GDS on the routed lane
     - e73d26e
     - final
     - +31.3
     - 0
     - +7.9
     - 0 raw
     - 0
     - 3,481
     - top_route_1
   * - lane on the frozen RTL, sign-off
     - 0f7152d
     - sign-off PASS
     - +34.0
     - 0
     - +9.8
     - 0
     - 0
     - 2,576
     - lane_signoff_2
   * - top on the frozen RTL, sign-off
     - 0f7152d
     - sign-off FAIL (levels; ir at lane power)
     - +77.3
     - 0
     - +4.6
     - 0 raw
     - 0
     - 3,372
     - top_signoff_1
   * - top drop split and grid candidates on the routed top
     - d45e2d7
     - analysis
     - -
     - -
     - -
     - -
     - -
     - -
     - top_ir_1
   * - top, new grid and lane clock cells, power and ir
     - e6f0e51
     - sign-off ir FAIL (2.65% VDD, 2.76% VSS, two feed points a strap)
     - +27.3
     - 0
     - +10.5
     - 0
     - 0
     - -
     - top_ir_1
   * - top, the same, own flat and shift timing
     - e6f0e51
     - flat PASS, shift FAIL (scan_en into pclk SE, -10.2 ps at FF)
     - +25.8
     - 0
     - -10.2
     - 0
     - 0
     - -
     - top_clock_1
   * - top, scan_en on pclk, feed points along the pad
     - 0690bfd
     - ir PASS (2.22% VDD, 2.12% VSS); flat and shift PASS
     - +28.5
     - 0
     - +7.9
     - 0
     - 0
     - -
     - top_ir_1, top_clock_1
   * - B1 metal-only changes on A's routed databases, sign-off
     - c0fe4e4
     - sign-off PASS at both levels (B1)
     - +29.6
     - 0
     - +6.4
     - 0
     - 0
     - 3,459
     - b1_eco_1
   * - clean make signoff, A lane and top
     - 462d484
     - sign-off PASS at both levels
     - +29.6
     - 0
     - +6.4
     - 0
     - 0
     - 3,459
     - signoff_clean_1
   * - clean make signoff, B1 lane and top (second pass), release runs of all four
     - 7c552b4
     - sign-off PASS and release PASS at both levels of A and B1
     - +29.6
     - 0
     - +6.4
     - 0
     - 0
     - 3,459
     - signoff_clean_1
   * - clean make signoff in one pass, A and B1 at both levels, own checks
     - 922f186
     - sign-off PASS at both levels of A and B1
     - +29.6
     - 0
     - +6.4
     - 0
     - 0
     - 3,459
     - signoff_clean_2
   * - top through the lanes' timing views against flat timing, A
     - 9074593
     - report; views at most +0.92 ps optimistic at FF, +6.11 ps at SS
     - -
     - -
     - +7.99 (flat, FF)
     - -
     - -
     - -
     - view_vs_flat_1
   * - B1 gate guard and bench count checks, planted inputs
     - b42c038
     - each check fails on its plant
     - -
     - -
     - -
     - -
     - -
     - -
     - check_plants_1
   * - the top's own timing views against flat timing, A
     - c882299
     - FAIL on eight scan ports (hold +24.6 ps optimistic at FF, +51.1 at SS); other ports within 0.3 ps; flat side faulty (top_view_vs_flat_2)
     - -
     - -
     - -
     - -
     - -
     - -
     - top_view_vs_flat_1
   * - the top's own timing views against flat timing, A and B1, flat side read once
     - 290bf09
     - PASS at SS and FF on both revisions; views within +0.30 / -1.87 ps of flat
     - -
     - -
     - -
     - -
     - -
     - -
     - top_view_vs_flat_2
   * - clean make signoff in one pass on a replaced machine, A and B1 at both levels, own checks; guarded timing checks again
     - c6dc34d, 68c18c4
     - sign-off PASS at both levels of A and B1; own checks pass, with the guard too
     - +29.6
     - 0
     - +6.4
     - 0
     - 0
     - 3,459
     - signoff_clean_3
   * - revision C synthesized and placed at 813 ps on A's floorplan, both levels
     - 36ad41b
     - placement; no RTL change needed
     - lane +27.3, top +35.8
     - 0
     - lane +19.5, top +20.5 (ideal clock)
     - -
     - -
     - lane 2,441, top 2,790
     - c_trial_1
   * - revision C top, first layout
     - 36ad41b
     - global route after the tree; stopped at the -10 ps guard
     - -13.3
     - -41.7
     - +7.4
     - -
     - -
     - 3,336
     - c_layout_1
   * - revision C lane to GDS and sign-off
     - 36ad41b, d157eaa
     - sign-off PASS (mcf_lane_c)
     - +32.8
     - 0
     - +9.4
     - 0
     - 0
     - 2,604
     - c_layout_1
   * - revision C top with the port-register clock step, to GDS and sign-off
     - bdac1b8
     - sign-off PASS (bahia_mcf_c)
     - +28.5
     - 0
     - +7.1
     - 0
     - 0
     - 3,548
     - c_layout_1
   * - revision A and B1 layouts rebuilt with the flow changes for C
     - d157eaa
     - final GDS and netlists byte-identical to 55f35d6
     - -
     - -
     - -
     - -
     - -
     - -
     - c_flow_identity_1
   * - revision A lane sign-off again, power split
     - bdac1b8
     - sign-off PASS (mcf_lane), 63.39 mW of which 31.23 mW SRAM models
     - +34.0
     - 0
     - +9.8
     - 0
     - 0
     - 2,576
     - power_split_1
   * - own checks on revision C
     - 647775a
     - all pass; the views against flat timing after both sessions take one port reference (first run 1.2 ps over the bar at SS)
     - -
     - -
     - +5.1 (flat, FF)
     - -
     - -
     - -
     - c_own_checks_1
   * - surviving mutants: lane bench, proofs
     - 48da91d
     - lane 27 killed; 91 and 97 not proved (no verdict); 96 documented
     - -
     - -
     - -
     - -
     - -
     - -
     - verification_holes
   * - surviving mutants 91 and 97: lemmas and induction step
     - a5b1d13
     - lemmas hold (PDR) and both mutants equal the RTL under them, on A's and B1's RTL; 96 survives
     - -
     - -
     - -
     - -
     - -
     - -
     - verification_holes
   * - lanes' views against flat timing with one port reference, A and C
     - a9bc5e7
     - PASS at SS and FF; at most +1.85 ps (A) and +1.58 ps (C) optimistic
     - -
     - -
     - -
     - -
     - -
     - -
     - c_own_checks_1, view_vs_flat_1
   * - C's top drop before routing, A for reference
     - 1c1ef88
     - analyzer on 5_cts: C 0.75% / 0.94%, A 0.68% / 0.86%; C over A predicts 2.43% / 2.31% signed off
     - -
     - -
     - -
     - -
     - -
     - -
     - c_drop_placed_1
   * - clean make signoff of A, B1 and C
     - 103fedc
     - five sign-off PASS, C's top FAIL on its bench's 13 runs; every own check passed; 5 h 13 min
     - +29.6 (A top), +28.5 (C top)
     - 0
     - +6.4 (A top), +7.1 (C top)
     - 0
     - 0
     - -
     - signoff_clean_4
   * - C's top release run with the status run as an extra bench
     - 7824c35
     - SIGNOFF PASS bahia_mcf_c, release, 30 passed
     - +28.5
     - 0
     - +7.1
     - 0
     - 0
     - 3,548
     - signoff_clean_4
   * - clean make signoff of A, B1 and C: release 1.1
     - cc07f97
     - six sign-off PASS, C's two as release runs; every own check passed; A and B1 byte-identical; 4 h 36 min
     - +29.6 (A top), +28.5 (C top)
     - 0
     - +6.4 (A top), +7.1 (C top)
     - 0
     - 0
     - -
     - signoff_clean_5
   * - D's first layout: floorplan with 28.08/31.32/28.08 um spines
     - 61dcb13
     - sign-off FAIL bahia_mcf_d, 28 passed; ir 2.68% VDD over 2.5%
     - +23.9
     - 0
     - +7.2
     - 1181 tracks, 0 edges short (first global route)
     - 0
     - 3,249
     - d_floorplan_1, d_clock_1, d_drop_1
   * - D's second layout: spines 21.60/34.56/34.56 um, record run
     - 11e1594, without the clock leaf swaps
     - sign-off FAIL bahia_mcf_d, 28 passed; clock slew 60.6 ps at TT over 60; ir 2.36%
     - +29.0
     - 0
     - +8.6
     - 832 tracks, 0 edges short
     - 0
     - 3,183
     - d_drop_1, d_signoff_1
   * - D's third layout: two clock leaves on SLVT, release run
     - f156715
     - SIGNOFF PASS bahia_mcf_d, release, 30 passed; own checks pass but flat and shift hold at FF (pending)
     - +29.1
     - 0
     - +8.6
     - 832 tracks, 0 edges short
     - 0
     - 3,183
     - d_signoff_1, d_own_checks_1
   * - D's fourth layout: 12 ps input hold reserve behind the tree
     - 9bde978 (built first with 00ad25d's scripts behind the tree)
     - own flat and shift timing pass at FF (hold +5.58, +5.11 ps); sign-off FAIL bahia_mcf_d, 29 passed; electrical: four capture inputs without a port buffer
     - +17.0
     - 0
     - +5.8
     - 1,347 tracks, 0 edges short
     - 0
     - 3,241
     - d_hold_1, signoff_clean_6
   * - clean make signoff of A, B1, C and D's top: first try at release 1.2
     - 9bde978
     - six sign-off PASS, bahia_mcf_d FAIL (electrical); every own check passed; A, B1 and C byte-identical to release 1.1; 2 h 18 min
     - +17.0 (D top)
     - 0
     - +5.8 (D top)
     - -
     - 0
     - -
     - signoff_clean_6
   * - clean make signoff of A, B1, C and D's top: release 1.2
     - 559a166
     - seven sign-off PASS, C's two and D's as release runs; every own check passed; A, B1 and C byte-identical to release 1.1; 2 h 18 min
     - +16.0 (D top)
     - 0
     - +8.4 (D top)
     - -
     - 0
     - 3,189 (D top)
     - signoff_clean_7, d_hold_1
   * - mended RTL laid out again: lanes at the die of RTL freeze, C's port reference read on global routes, D's port buffers sizable and its detailed route from -40 ps
     - 676440d
     - sign-off runs limited to the recorded checks pass at all seven levels; D's flat and shift hold at FF miss by 0.03 and 1.29 ps (pending)
     - +3.9 (D top), +15.1 (C top)
     - 0
     - +1.1 (C top)
     - -
     - -
     - 3,460 (D top)
     - rtl_mends_1
   * - four-state run in traffic, and B1's and C's benches in CI
     - 7f96d0d
     - four-state run passes on A's RTL and netlist, fails on the planted dns select (the earlier bench passed on it)
     - -
     - -
     - -
     - -
     - -
     - -
     - fourstate_traffic_1
   * - clean make signoff of A, B1, C and D's top with the mended RTL: release 1.3
     - 5af4cec
     - seven sign-off PASS, C's two and D's as release runs; own checks of A and B1 pass; C's and D's own flat and shift hold at the inputs miss (pending)
     - +3.9 (D top)
     - 0
     - +1.1 (C top)
     - -
     - 0
     - 3,460 (D top)
     - signoff_clean_8, rtl_mends_1
   * - C's top: 8 ps input hold reserve and LVT hold buffers
     - 48a76ba
     - own flat and shift timing pass at FF (hold +4.53, +4.64 ps); limited sign-off setup +34.3, hold +6.2 ps; D's trial with LVT hold buffers passed both but failed the clock slew at TT (not adopted)
     - +34.3 (C top)
     - 0
     - +6.2 (C top)
     - -
     - 0 (router)
     - 3,860 (C top)
     - c_hold_1
   * - clean make signoff of A, B1, C and D's top with C's input hold reserve: release 1.4
     - 603a674
     - seven sign-off PASS, C's two and D's as release runs; own checks of A, B1 and C pass; D's own flat and shift hold at the inputs miss (pending); every layout byte-identical to the working build; 2 h 42 min
     - +3.9 (D top), +34.3 (C top)
     - 0
     - +6.2 (C top)
     - -
     - 0
     - 3,860 (C top)
     - signoff_clean_9, c_hold_1
   * - D's top: 16 ps input hold reserve, LVT hold buffers, clock leaves sized up on the routed database
     - d921429
     - own flat and shift timing pass at FF (hold +6.48 ps); sign-off limited to size, placement, routing, power, slack, constrained, exceptions, clocks and electrical passes; whole sign-off and other own checks not run
     - +13.1 (D top)
     - 0
     - +7.0 (D top)
     - -
     - 0 (router)
     - 3,436 (D top)
     - d_hold_2, c_hold_1
   * - clean make signoff of A, B1, C and D's top with D's input hold reserve, LVT hold buffers and sized clock leaves: release 1.5
     - e09499a
     - seven sign-off PASS, C's two and D's as release runs; every own check of A, B1, C and D passes; every layout byte-identical to the working build; 3 h 02 min
     - +13.1 (D top)
     - 0
     - +7.0 (D top)
     - -
     - 0
     - 3,436 (D top)
     - signoff_clean_10, d_hold_2
   * - the status run's case that a clk reset clears the sticky flags, and the two flag faults planted
     - b86e20d
     - the status run fails on each planted flag fault, as the run before the case did not; make sim, b1-sim, c-sim and sim-faults pass; C's top mutant 25 caught by the design's own bench
     - -
     - -
     - -
     - -
     - -
     - -
     - flag_reset_1
   * - clean make signoff of A, B1, C and D's top with the bench's flag reset case: release 1.6
     - 1e4861c
     - seven sign-off PASS, C's two and D's as release runs; every own check of A, B1, C and D passes; every layout byte-identical to release 1.5's; C's and D's top mutant 25 caught by the own bench; 2 h 19 min
     - +13.1 (D top)
     - 0
     - +7.0 (D top)
     - -
     - 0
     - 3,436 (D top)
     - signoff_clean_11, flag_reset_1
