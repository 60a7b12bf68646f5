Design review
=============

The plan was reviewed twice before design work, from the requirements and the
plan alone, by working concrete cases through it. Each fault below was shown
with a failing case. The fix is in the plan (bahia-mcf plan) or the interface
specification (Interface), and the last column names the test or run that
covers it and its state. The bench runs' states are those of the clean
sign-off run of both levels and revisions (run record signoff_clean_1).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 31 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A lane at position 1 adds output 4 while the shared phase selects row
       0, and a step at slot 100 reaches position 7 while it still adds slots
       96 to 99, so outputs mix snapshots and banks.
     - high
     - Each lane runs its own slot count, delayed by 4p + 8b cycles. Row,
       snapshot and bank come from that count, and steps and swaps are
       recorded per slot.
     - bench run ``order_step_swap``: non-identity order, step and swap in
       traffic, every output compared with the model (passes)
   * - R2
     - One read offset per position is one sample off for half the outputs,
       and in B1 a missing sample shifts every far lane's delays.
     - high
     - The write address that each slot left is kept in the slot table, and
       the read address is that copy minus the delay. B1 only gates the
       advance.
     - bench run ``gaps`` in A; on the B1 RTL with the B1 bench (eco/b1),
       ``gaps`` and ``gap_delays``: 16 delays from 0 to 255 with gaps at
       every chain position (pass; ``gap_delays`` fails on A's RTL as it
       should)
   * - R3
     - Upstream sums reach the first lane 35 + L cycles after it added the
       same output, and a buffer that only delays cannot fix that.
     - high
     - A board lag in whole slots delays every lane's count and read base,
       and the buffer takes the remainder. Plan, Board lag and alignment
       depth.
     - bench run ``two_board``: the bench plays the upstream board from the
       model at two link latencies (passes)
   * - R4
     - A 32-bit tap write into a 128-bit row without a write mask overwrites
       the other three taps, and a swap can split a read-modify-write.
     - medium
     - The lane collects the four words of a row and writes the row once all
       four are in.
       Tap accesses wait while a swap is pending, and a swap is accepted
       only after the lock, so a pending swap always comes. Order rules in
       Interface, Where requests meet.
     - bench run ``taps``: refused requests and answered tap accesses before
       the lock, shuffled word order with read-back, a swap right after a
       write, an access during a pending swap (passes)
   * - R5
     - An APB write meets a 25 ns clk reset. The pclk side gives up, the clk
       side performs the write later, and its acknowledge completes the next
       access with stale data. A 3 ns pulse never reaches the pclk side.
     - high
     - Only the clk side decides. Its handshake registers are reset by
       presetn synchronized into clk, and during a clk reset it answers every
       request with an error and does nothing.
     - bench run ``clk_reset``: pulses of one and many cycles at each phase of
       a handshake, then an access in the first cycle after (passes)
   * - R6
     - The dns cycle with the saturator's all-equal test in it needs about
       931 ps on M6 at SS, -42 ps, before any B1 gate.
     - high
     - Clamp flags are formed beside each source and travel with the sum,
       trunks on M6, and 100 ps is kept on bit 0 of I and Q.
     - placed and routed timing of the dns paths: bit 0 keeps 235.5 ps (Q)
       and 239.4 ps (I) at SS on the routed top (run record top_route_1 and
       its rebuild)
   * - R7
     - The busiest spine cut carries about 770 wires, 88% of a 24 um spine's
       M4 and M6 tracks.
     - medium
     - A 30 um spine (70% of tracks), the die about 520 x 262 um, and M6 and
       M7 over the lanes.
     - first top-level global route with its congestion map at that cut:
       692 wires, 41% of M4 and M6 tracks (run record top_groute_1)
   * - R8
     - B1's symmetric clamp written plainly needs a 15-input AND on each of I
       and Q, 30 gates, with too few spares near the saturator.
     - high
     - The low clamp is written as x <= -32768 and the flags and bit 0 are
       kept as nets, so B1 changes bit 0 alone. Extra spare groups near that
       logic and the lane's pointer enable.
     - dry run of both patches on the first synthesized netlists: 4 spare
       cells at the top and 2 in a lane, bit 0 gains 48 to 69 ps (run record
       b1_dry_run)
   * - S1
     - Two boards whose slot counters start from their own reset release add
       upstream output 3 to local output 0 after a reset of one of them.
     - high
     - The slot timer locks on the first valid sample after every reset, all
       streams and boards share one sample phase, and the tag of the
       upstream sum is checked against the local output.
     - bench run ``two_board``: a reset of this board alone while the
       upstream goes on (passes)
   * - S2
     - Shift paths between flops behind a clock gate are timed in neither
       sign-off mode, since the timer passes no edge through a gate with SE
       held at 1.
     - medium
     - A timing run of the project's own at SS and FF with extracted
       parasitics, shift clocks and scan_en free, failing on a violation or
       an unclocked scan flop.
     - own shift-timing script on the routed databases
       (``checks/shift_timing.tcl``): shift paths into scan inputs pass at
       both levels, gated flops included; the top's port-path hold misses
       are listed (run record own_checks_1)
   * - S3
     - A swap requested while a lane's config node is busy is taken late in
       that lane, so one slot mixes banks.
     - high
     - Steps and swaps are decided on the global slot count in every lane
       alike and recorded per slot, and tap accesses wait while a swap is
       pending, so no access is in flight at a swap.
     - bench run ``taps`` (passes)
   * - S4
     - A history read and a write meet on one row with no defined result,
       for delay 0 and for the oldest delay.
     - high
     - Full-row writes in a cycle that no read of the row meets, newest
       samples served from registers, delays clamped to DMAX. The memory
       model returns unknown data on a collision, so the bench sees one.
     - bench run ``gaps`` (passes)
   * - S5
     - Products do not fit the 24-bit sums and no scaling or rounding is
       defined, so RTL, model and software may disagree.
     - medium
     - Coefficients have 11 fractional bits, the lane's exact sum is rounded
       once, half up, and limited to 2^18 - 1, and the chain wraps modulo
       2^24 with headroom for four boards.
     - bench run ``saturate`` with full-scale values and, in its last phase,
       four boards at the positive extreme (passes)

Closure reviews
---------------

Two faults were found in revision A's layouts after the RTL freeze. The fix
of the first changes the power plan, so it was read against the analysis
figures by an engineer who had no part in it before the layout run. That
reading found four figures of the plan wrong (since corrected) and asked for
the analysis at the worst alignment of the M8 straps to the lanes' middle
rows, which is in run record top_ir_1.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 31 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - With each lane at its own 63.4 mW the top drops 3.63% on VDD and
       4.37% on VSS. The analysis draws a lane's current from the middle of
       each 0.12 um M5 pin, and the nearest six-cut stack lies up to 3.16 um
       away on an 8.64 um M8 pitch.
     - high
     - M8 of 0.62 um at 3.24 um and M9 of 1.16 um at 4.32 um per rail
       (1 um spacing, M8.S.8 and M9.S.8), six-cut stacks into the lanes and
       two-cut stacks in the spine. Bumps feed every strap that lies fully
       under a pad along the whole overlap.
     - sign-off ``ir`` and ``drc`` at the top: 2.22% VDD and 2.12% VSS, no
       DRC marker (pass; run records top_ir_1 and signoff_clean_1)
   * - C2
     - The tree meets each lane's latest register (max_clock_tree_path), so
       the top's registers arrive about 20 ps after the lanes' mean and port
       paths miss hold by up to 18.2 ps in flat timing.
     - medium
     - A delay cell ahead of each lane's clock pin, sized so the lane's
       registers meet the top's mean; scan_en budgeted against pclk in the
       layout flow as in shift mode.
     - own flat-timing and shift-timing checks at SS and FF (pass; run
       records top_clock_1 and signoff_clean_1)

Revision C, the 1.23 GHz grade
------------------------------

The plan of revision C was reviewed for its budgets from the requirements,
the plan and the draft limits alone. One more fault was found in C's first
layout (C3).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 31 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The plan set 813 ps and the draft limits 813.8 ps. At 813.8 ps a
       converter 1 ppm fast loses a sample every 6.5 ms and no gap slot ever
       occurs, and the timing limit was 0.8 ps looser than the plan.
     - high
     - 813 ps in both locked limits and in the plan.
     - the C constraints' ``create_clock`` (813 ps, set in the C functional
       constraints) and the sign-off's ``period_ns`` of 0.813 at both levels
       (run record c_layout_1)
   * - G2
     - The bench's rate comes from samples per slot at the nominal period
       and every slot is filled, so it gives clk/8 by construction and never
       drives the 153.6 MS/s stream with its gap slot about every 1,015
       slots.
     - high
     - A run outside the locked bench (``converter_rate``, a patch in
       eco/c) feeds every lane from a converter at 153.6 MS/s against the
       813 ps clock, checks every output against the model across the gaps
       and reports the rate from simulated time.
     - ``converter_rate`` in C's bench list: 153.600 MS/s, 2 gap slots a
       lane (slots 280 and 1,295), 3,916 outputs checked across a gap
       (pass); the same run on A's RTL fails at slot 280, as it should
   * - G3
     - Port budgets scaled with the period (330 ps and 403 ps) would give
       the block 37 ps that nothing outside it has.
     - medium
     - C keeps 360 ps and 440 ps in the locked limits.
     - sign-off port budgets and slack of ``bahia_mcf_c`` (pass; run record
       c_layout_1)
   * - G4
     - A's first synthesis already used 24% SLVT at 889 ps, so at 813 ps the
       MAC adder and board_lag paths might not close within the 35% cap.
     - medium
     - C is synthesized and placed at 813 ps first, with the SLVT share and
       worst paths recorded, before any other work; an RTL stage for C alone
       if needed.
     - run record c_trial_1: lane +27.3 ps placed at 3.4% SLVT, top
       +35.8 ps; no RTL change needed
   * - G5
     - A's 100 ps reserve on ``dns`` bit 0 leaves repair chasing -14 ps at
       813 ps, and B1's OR is in C's RTL anyway.
     - medium
     - C's flow sets the reserve to zero (``BIT_ZERO_MARGIN``); A's and B1's
       keep 100 ps.
     - C's routed top at SS with B1's OR: +127.5 ps (I) and +146.0 ps (Q) on
       bit 0 (run record c_layout_1)
   * - C3
     - On C's first layout the tree left the registers on port paths 25 ps
       before the lanes' registers at SS. After repair the capture bus inputs
       missed setup by 13.3 ps at global route, and the port skew was
       54.7 ps against the 40 ps allowed.
     - high
     - Every leaf of the top's tree whose earliest port register leads the
       top's mean by 15 ps or more gets a delay buffer at its driver, sized
       at SS (``PORT_CLOCK_MIN_LEAD``, C only).
     - sign-off ``clocks`` and ``slack`` of ``bahia_mcf_c`` (pass; run record
       c_layout_1)
   * - D1
     - Three 30 um spines in the tall outline give row steps of 128.43 um, a
       multiple of neither 3.24 nor 6.48 um, so the four lane rows' middles
       fall at three different offsets from the M8 straps, each worth 0.15
       to 0.19 points of drop.
     - high
     - Row steps are whole M8 rail pitches: half spines of 28.08 um and a
       centre spine of 31.32 um (271.3 x 501.1 um); spines change only in
       3.24 um steps.
     - D's floorplan: every lane row's middle at +0.62 um from VDD and
       -1.00 um from VSS straps, the floorplan stops on any other step (run
       record d_floorplan_1). The drop then moved the spines to 21.60,
       34.56 and 34.56 um, still whole pitches (run record d_drop_1).
   * - D2
     - A's bump count rule gives D 98 bumps against C's 105 for the same
       power, and the drop check before routing only compares like
       outlines.
     - high
     - D fills its outline at A's pitch (8 x 14 = 112 bumps) with rows slid
       over the lane middles; the sign-off's drop check judges D's first
       routed layout before any closure.
     - sign-off ``ir`` of ``bahia_mcf_d`` on its first routed layout (run
       record d_drop_1)
   * - D3
     - Balancing the lane pins alone gave C 54.7 ps of port skew, and D's
       port registers span about 490 um from a clock at the south edge.
     - high
     - C's port-leaf step (15 ps), edge channels fed from the half-spine
       branches, port skew read after the tree and after routing. D's first
       tree also showed the need for LVT clock buffers and a second
       port-leaf step on the global routes.
     - run record d_clock_1: 20.5 ps after the tree, 20.6 ps on the final
       layout at SS; sign-off ``clocks`` of ``bahia_mcf_d`` (run record
       d_signoff_1)
   * - D4
     - A chain that ends at lane 7 runs about 500 um to a south scan port,
       and a reset synchronizer at the south edge would be 470 um from the
       north lanes' reset pins.
     - medium
     - The top's chains are ordered to end near the south scan ports; the
       reset synchronizers stand in the centre spine.
     - D's shift timing check (pass; run records d_own_checks_1 and
       signoff_clean_10) and the sign-off's ``slack`` of ``bahia_mcf_d``, which times ``rst_n`` into every lane
       pin and the lanes' chains to ``scan_out`` (run record d_signoff_1)
   * - D5
     - The bridge was placed in the centre spine in one place and at the
       south edge in another.
     - low
     - The APB pins stay at the south edge and the bridge in the centre
       spine, with its 4 ns APB side and the crossing bounded to one clk
       period.
     - the sign-off's ``slack``, ``constrained`` and ``crossings`` of
       ``bahia_mcf_d`` (run record d_signoff_1)
   * - D6
     - The crossbar was sent over the lanes on M6, which runs east-west, and
       the wire estimate assumed repeaters over the lanes.
     - medium
     - M7 alone crosses a lane north-south, with the repeaters in the spines
       and the column channel; the worst paths are estimated again.
     - D's span report after the first global route: worst crossbar path
       +101.5 ps, longest unbuffered span 122.5 um, ring +220.7 ps on the
       final floorplan (+90.2 ps and +228.6 ps on the first; run record
       d_floorplan_1)
