Verification holes of revision A: surviving mutants, bridge faults, resets
==========================================================================

The testbench checks bahia-mcf against the reference model at the ``dns`` and
``cap_out`` ports and on every APB answer. The sign-off mutants check of the
top (build/signoff/bahia_mcf/mutants, on the bench of commit d7454a6) left
seven survivors, and two faults planted in the APB bridge went through every
run. This record covers what each survivor is, the case that now kills it or
the reason it cannot be killed, the two bridge faults and the reset runs. The
RTL was not changed. The work is in commits 9d68669 (bench cases), 1b79f4f
(planted faults) and 9a8a9f1 (a check that the back-to-back accesses really
follow each other).

The sign-off command reads its runs from ``designs/*.json``, and every new
test went in as a case inside one of the nine existing runs, so no run was
added.

Surviving mutants of the top
----------------------------

Numbers are those of build/signoff/bahia_mcf/mutants/mutants.csv. The
failing lines come from the mutated bench built in build/h_verif/mut_top from
that report's mutated.v, with ``+signoff_mutant=N`` (logs in
build/h_verif/mut_top/runs).

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - Mutant
     - Change
     - Case that kills it (run)
     - First failing line
   * - 12
     - ``u_lane1.pending_sample[31]`` stuck at 1, so the newest sample
       forwarded to a delay-0 tap turns negative
     - every lane at every position at lag 0 (gaps)
     - ``slot 4140 output 2: dns_sum expected I 65582 Q 41991 ... seen I
       56190 Q 14759``
   * - 24
     - the compare of ``CHAIN`` with lane 4 at position 0 reads lane 6, so
       lane 4 keeps its old position
     - the same rotations, each order read back (gaps)
     - ``read of 0008 ... returned 00688fa8, expected 00688fac``
   * - 91
     - ``config_bank_read`` of lane 6 loads when no access issues
     - none, see below
     - survives
   * - 96
     - lane 7's ``entry_valid`` reads ``written`` with index bit 4 at 1
     - none, see below
     - survives
   * - 98
     - ``u_pclk_reset.stage2`` has no reset, so ``pready`` can stay high
       until the pclk edge after ``presetn`` falls
     - ``pready`` checked 10 ps after every fall of ``presetn``, and three
       falls inside a ``pready`` cycle (apb_reset)
     - ``pready is 1 just after presetn fell``
   * - 103
     - lane 7 holds its ring input whenever its MACs read the shadow bank
     - lane register reads just after a swap, with lane 7 at position 7 and
       lag 15 (gaps)
     - ``APB read of 4004 hangs: no pready after 2001 pclk cycles``
   * - 108
     - lane 2's ``counting`` inverted, so its fading timer may count at
       slot 0 and step one slot early
     - a second lock at the other cycle parity, with FADE period 2 set
       before the lock (order_step_swap)
     - ``slot 33 output 0: dns_sum expected I 98344 ... seen I 6964``

Mutant 103 needs a request at lane 7 while its own slot is still before the
swap. That window lasts ``4 * 7 + 8 * 15`` = 148 cycles at lag 15. The mutant
drops the request there, since the ring has no back-pressure, and the bus
hangs.

Mutant 108 depends on the cycle parity between the lane's reset release and
the lock. The inverted register toggles every cycle until the first slot
start, and it counts at slot 0 only when that start meets the right parity.
Every earlier lock met the other one. The new case takes the parity of the
first lock from the clk reset mirror and locks again at the other one.

The MAC's forward on delay 0 (mutant 105 in this draw, ``delay == 0`` stuck
at 1 in lane 7) was already caught by gaps. The rotations now put every lane
at position 0 at lag 0, where the forward is used, and also fail on it
(``slot 3882 output 0: dns_sum expected I -152041 ... seen I -97731``).

Mutant 91 makes no difference at the ports in functional mode. The register
only matters in the cycle after a tap read issues, and it differs from the
original only when ``active_bank`` changed in the cycle before that issue.
``active_bank`` changes at a swap or at a clk reset. The global registers hold
every tap-bank access from the accepted ``SWAP`` write until 24 slots after
the swap, and the lanes are at most 18.5 slots behind, so no tap read reaches
a lane near a swap. A clk reset clears the ring and returns every lane to
bank 0 in the same cycle, and no access issues during the reset. This holds with ``scan_en`` at 0. With
``scan_en`` at 1 the clock gates of the command registers open every cycle,
which is likely why the sign-off proof did not close.

Mutant 96 does change the ports, but only in outputs the interface leaves
unspecified. The bit matters only while entries 16 to 31 of the slot table
are not yet written, so at lags below 16 slots lane 7 skips its tap reads in
its local slots 0 to 15 after each lock. Those outputs belong to slots 0 to 15, and any output of
slots 0 to 31 is unspecified. A check of them would fail a correct design, so
mutant 96 stays a survivor.

Surviving mutants of the lane
-----------------------------

The lane's report (build/signoff/mcf_lane/mutants) had three survivors. The
mutated bench built in build/h_verif/mut_lane gave these results.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Result
   * - 11
     - bank 1 row address bit 4 stuck at 0
     - killed by the row address walk (taps), ``read of 8000 ... returned
       12b6121c, expected 11aa0900``
   * - 27
     - ``request_done`` flips while the ring input is held
     - survives; differs only when a tap access waits on ``blocked``
   * - 97
     - ``entry_bank`` reads ``written`` with index bit 2 at 0
     - survives; differs only for a slot-table index whose entry is unwritten
       while the entry 4 below it is written

Lane mutant 27 shows only when a tap access is held because the MACs read the
shadow bank (a tap read answered without reading, or a blocked row write).
That needs a tap access within the lane's lag of a swap, which the top's swap
hold prevents, as for mutant 91. Lane mutant 97 needs an unwritten entry at
the lane's read index while the entry 4 below is written. After a lock the
entries are written in order and a lane reads at most 18.5 slots behind the
newest slot. An unwritten read index then belongs to a slot before the lock,
and the entry 4 below it is still unwritten too, so the case never arises
through the top. Both differences can be driven at the lane's own ports,
which is why the lane-level proof leaves them open.

Bridge faults
-------------

Both faults are in tb/faults, and ``make sim-faults SIM_BUILD=build/h_verif``
plants each in a copy of the RTL, builds the bench from it and passes only
when the named run fails. Pointed at the status run, which does not catch
``reset_lag``, the target failed with ``reset_lag: run status passed on the
planted fault``, so it is seen to fail.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Fault
     - Case that catches it
     - On the fault
     - On the real RTL
   * - ``reset_lag``
     - accesses started while ``rst_n`` is low, timed to reach the clk side
       in reset, in the first cycle after it and later (clk_reset)
     - ``APB write of 0010 data 00030005: pslverr expected 0 seen 1``
     - clk_reset passes, 2 of the 10 timed accesses in the first cycle
   * - ``ack_wait``
     - back-to-back accesses, then the same with clk at 12 ns (apb_reset)
     - ``read of 0008 ... returned 00030011, expected 00fac688``
     - apb_reset passes

The bench before commit 9d68669 passed all nine runs on both faults
(build/h_verif/faults/ack_wait/old_bench_logs and
build/h_verif/old_tb/reset_lag/logs). Its clk resets never placed a request
in the one cycle where ``reset_lag`` differs. For ``ack_wait``, the
acknowledge falls within 3 clk cycles of the request at 889 ps, long before
the next pclk edge, so starting early is harmless and even back-to-back
accesses pass. The fault shows only once clk is slow enough that the
acknowledge outlasts a pclk cycle, so the case repeats its 24 back-to-back
accesses with clk at 12 ns and then returns clk to 889 ps. The bench counts
on the bus the setup phases that follow a completed access with no idle
cycle and fails below 23 of 24. With back-to-back mode switched off in a
scratch build it failed with ``only 0 of 23 accesses followed the one before
with no idle cycle``.

Three other plants for an access during a clk reset were tried first and
dropped, because clk_reset already failed on them. With ``ack`` and
``wait_low`` also reset by the clk reset, an access in a long reset hung (``APB
write of 0010 hangs``). With ``ack`` alone forced low in the reset, or with no
answer during the reset, the run ran into its watchdog.

The timed accesses pick a pclk edge at least 0.15 ns from any clk edge and
release ``rst_n`` 1.8 and 0.9 ns before it, at it, and 0.9 and 1.8 ns after
it. The bench tells from its reset mirror whether the request met the clk
side in reset, and expects ``pslverr`` there and a normal answer otherwise.
In the clk_reset run the offsets gave this.

.. list-table::
   :header-rows: 1

   * - Release against the request edge
     - -1.8 ns
     - -0.9 ns
     - 0 ns
     - +0.9 ns
     - +1.8 ns
   * - Request met the clk side
     - later
     - later
     - first cycle after reset
     - in reset
     - in reset

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - What
     - Run
     - Case
   * - ``rst_n`` alone in traffic
     - clk_reset
     - pulses of 0.3 ns to 1200 cycles at 8 offsets against APB accesses,
       with streams and upstream sums checked
   * -
     - two_board
     - this board alone reset while the upstream board goes on
   * -
     - status
     - short clk resets, ``dns_valid`` and ``cap_out`` at 0
   * - ``presetn`` alone in traffic
     - apb_reset
     - pulses at each phase of an access, a request held through
       ``presetn``, a drop during a pending swap, and now inside a ``pready``
       cycle, with the datapath checked throughout
   * - access in the first cycle after a clk reset
     - clk_reset
     - new, the timed accesses above (one write and one read land there)
   * - access in the first cycle after ``presetn``
     - apb_reset
     - the read after every ``presetn`` pulse, which drives ``psel`` right
       after the edge at which the pclk mirror comes up, so the bridge
       takes it at the first edge out of reset

The last row was confirmed by reading apb_transfer and the mirror, not by a
check in the bench.

Run lengths
-----------

All nine runs pass with ``make sim SIM_BUILD=build/h_verif/bench``. The
simulated lengths below come from the sign-off bench check, before on the
bench of commit d7454a6 (build/signoff/bahia_mcf/bench) and after on commit
9a8a9f1 (build/h_verif/top_mut/bench). The bench check reported 11.5 s of
RTL simulation for all runs together before and 10.8 s after. The total
fell although the runs grew, so that figure follows the machine's load more
than the bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (us)
     - After (us)
     - Wall time after (s)
   * - workload
     - 34
     - 34
     - 0.97
   * - order_step_swap
     - 89
     - 92
     - 2.64
   * - gaps
     - 32
     - 38
     - 1.03
   * - two_board
     - 27
     - 27
     - 0.86
   * - taps
     - 35
     - 63
     - 1.66
   * - clk_reset
     - 36
     - 37
     - 1.12
   * - apb_reset
     - 27
     - 34
     - 1.02
   * - saturate
     - 27
     - 27
     - 0.79
   * - status
     - 32
     - 32
     - 1.00

Sign-off mutants check
----------------------

Both levels were run as ``signoff run signoff/bahia_mcf.toml --only
bench,mutants --out build/h_verif/top_mut -j 4`` and the same for
``signoff/mcf_lane.toml`` with ``--out build/h_verif/lane_mut -j 3``, on the
bench of commit 9a8a9f1. The draw is the same as before, because the RTL did
not change. The bench check passed 13 of 13 items at the top and 12 of 12
at the lane.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (build/signoff)
     - After (build/h_verif)
   * - top, all
     - 28 of 30, 93.3%
     - 30 of 30, 100%
   * - top, control
     - 15 of 20, 75%
     - 18 of 20, 90%
   * - lane, all
     - 28 of 30, 93.3%
     - 29 of 30, 96.7%
   * - lane, control
     - 19 of 20, 95%
     - 19 of 20, 95%

At the top, mutants 12, 24, 103 and 105 were caught by gaps, 98 by apb_reset
and 108 by order_step_swap, and 91 and 96 survive. The failing lines in the
first table come from the mutated bench of commit 9d68669, run outside make, and
the sign-off run repeated the verdicts on the final bench. At the lane,
mutant 11 was caught by taps, and 27 and 97 survive.

What stays open
---------------

- Mutant 96 survives, and the lane's 27 and 97 survive, for the reasons above.
  Mutant 91 is argued equivalent in functional mode but is not proved.
- The presetn first-cycle row rests on reading the bench code.
- No run was added, because the sign-off runs are listed in
  ``designs/*.json``. The new cases lengthen taps (35 to 63 us) and apb_reset
  (27 to 34 us) the most.
- Coverage and gate-level simulation were not rerun with the new cases.
- The slowed clk is outside the 889 ps of the interface. It is used only to
  show the handshake rule and is not a timing claim.
