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

The last four survivors: kills, proofs and limits
-------------------------------------------------

The four survivors above were taken up again on the same frozen RTL. The
draws were repeated first with ``signoff run signoff/bahia_mcf.toml --only
mutants --out build/h_mut/bahia_mcf -j 4`` and the same for
``signoff/mcf_lane.toml`` into build/h_mut/mcf_lane. They drew the same
mutants under the same numbers.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Level
     - Result
     - Survivors
   * - top
     - all 30 of 30 caught (1 more proved equivalent), control 18 of 20
     - 91, 96
   * - lane
     - all 29 of 30, control 19 of 20
     - 27, 97

Each survivor was turned into a patch of the RTL in tests/cases/mutants, which
``checks/mutants.mk`` applies to a copy under its output folder. A patch
changes the module, so all eight lanes carry the change where the sign-off
draw of the top names a single lane. For the proofs this is the harder case,
since a proof that no lane can show the change also covers any one lane.

.. list-table::
   :header-rows: 1
   :widths: 10 30 24 36

   * - Mutant
     - Change (patch)
     - Outcome
     - Evidence
   * - lane 27
     - ``request_done`` flips at every edge at which the ring input is held
       (lane_27.patch)
     - killed by the new lane testbench
     - see below
   * - top 91
     - ``config_bank_read`` loads when no tap access issues and holds when
       one does (top_91.patch)
     - not proved, no verdict in 2400 s
     - see below
   * - lane 97
     - ``entry_bank`` reads ``written`` at the read index with bit 2 at 0
       (lane_97.patch)
     - not proved, no verdict in 2400 s
     - see below
   * - top 96
     - ``entry_valid`` reads ``written`` at the read index with bit 4 at 1
       (top_96.patch)
     - not killed, not proved, documented
     - changes only ``dns_sum`` of slots 0 to 15 after a lock

Lane mutant 27
~~~~~~~~~~~~~~

The top never sends a tap access while a lane's MACs read the shadow bank,
since it holds tap accesses for 24 slots after a swap. The lane itself still
holds such an access until its MACs have left the bank, and the mutant shows
only there, so it can only be reached at the lane's own ports. The new
testbench tests/mcf_lane_tb.sv drives one lane (lane 5 at position 7, lag 15)
the way the top's slot timer and ring master do. It swaps every 32 slots, so
no two swaps come closer than the top allows, and right after two of the
swaps it writes a row and reads a row of the bank that the MACs still read.
It checks every answer on the ring, reads both rows back once the lane has
passed the last swap, and fails unless the held write and the held read each
waited at least half the lag (74 cycles). doc/interface.rst now states this
hold in its config ring section.

``make mutant-bench MUTANT_OUT=build/h_mut/mutants`` builds and runs it on
the RTL, and ``make mutant-bench-kill`` on a copy with lane_27.patch, which
passes only when the run fails.

.. code-block:: text

   RTL:       the write of row 5 waited up to 138 cycles
              the reads of row 3 waited up to 151 cycles
              mcf_lane_tb: pass
   mutant 27: BENCH FAIL [822.5 ns, cycle 923] bank 0 within the lag: read of row 3 tap 0
              returned 00000000, expected 00653288
              lane_27: mcf_lane_tb fails on the mutant, as it must

The same bench built against the sign-off report's mutated.v of the lane
(build/h_mut/lane_tb_mut) passes with ``+signoff_mutant=150`` (no mutant) and
fails with ``+signoff_mutant=27``, with the same first line. It would go
into signoff/mcf_lane.toml as:

.. code-block:: toml

   [[extra_bench]]
   top = "mcf_lane_tb"
   files = ["model/mcf_model_pkg.sv", "tests/mcf_lane_tb.sv"]
   plusargs = ["+seed=1"]

``signoff validate`` accepts a copy of signoff/mcf_lane.toml with this entry
(build/h_mut/mcf_lane_extra.toml), and ``signoff run
build/h_mut/mcf_lane_extra.toml --only bench,mutants --out
build/h_mut/mcf_lane_extra -j 2`` ran the new bench as a second bench of
the mutants check.

.. list-table::
   :header-rows: 1

   * - Lane draw
     - Own bench (build/h_mut/mcf_lane)
     - With the extra bench (build/h_mut/mcf_lane_extra)
   * - all
     - 29 of 30, 96.7%
     - 30 of 30, 100%
   * - control
     - 19 of 20, 95%
     - 19 of 20, 95%

Mutant 27 failed there in the new bench's run, with the first line above,
and 97 is the only survivor. The report notes that the design's own bench
alone still gives 96.7% and 95%, and that this is what binds at a release.

Proofs
~~~~~~

``checks/mutant_proof/prove.sh`` proves a patched copy equal to the RTL. Both
copies are read by Yosys through its slang front end and flattened, with
``scan_en`` tied to 0. The SRAM macros are cut out, and their pins become
ports that the miter shares (outputs) or compares (inputs), so an SRAM's data
is free but the same on both sides. Every clock gate becomes the enable of
the flip-flops that it clocks, which is what the kit's latch-based cell does
when its enable comes from the same clock. The APB bridge is replaced by a
stand-in (``bridge_env.sv``) that may hand the registers any access from the
APB inputs in any cycle in which none is in progress, which includes every
order of accesses that the real bridge can give. Its answer goes to the APB
outputs and is compared there. Both copies start from zeros, as in the
sign-off proofs, with every input free, the reset included. SBY then runs a
bounded search with ABC's ``bmc3`` (depth 12, at most 900 s) and, if that
finds nothing, ABC's ``&scorr`` and ``pdr``. Only a proof passes. A
difference or no verdict within the budget (2400 s) fails the target.

A first version cut the bridge out entirely, with its outputs free. That is
too loose for this design. The registers take a new access from the bridge
at every ``command_start``, even while one is under way, so a free input can
change a lane-register access into a tap access in the cycle it enters the
ring, after the swap hold has looked at it. The real bridge never starts an
access while its ``busy`` flag is set, and the stand-in keeps that rule.

The checks on a known difference:

.. code-block:: text

   make mutant-proof-planted MUTANT_OUT=build/h_mut/mutants
     planted_bank_read.patch (config_bank_read <= ~config_bank)
     failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_4688 at step 8
     planted_bank_read: the proof fails on the planted change, as it must

In that trace lane 0 reads a tap word from the other bank, and the two sides
differ first at lane 1's SRAM write-data pins, which carry the ring's data
word as it passes.

Neither real mutant was proved. Both targets ended without a verdict and
failed, as they must:

.. code-block:: text

   make mutant-proof-top_91 MUTANT_OUT=build/h_mut/mutants
     prove: no verdict for bahia_mcf with top_91.patch (exit 124), see .../top_91/sby.log
   make mutant-proof-lane_97 MUTANT_OUT=build/h_mut/mutants
     prove: no verdict for bahia_mcf with lane_97.patch (exit 124), see .../lane_97/sby.log

These two runs still had a search budget of 300 s, which ran out during
``&scorr`` (top_91) and at depth 6 (lane_97). The search only looks for a
difference and proves nothing. ``&scorr`` merges what it can prove equal in
the two copies.

.. list-table::
   :header-rows: 1

   * - Miter
     - Latches
     - After ``&scorr``
     - PDR at the end of the budget
   * - top_91
     - 45,242
     - 22,742
     - frame 4, abstraction of 1,397 latches
   * - lane_97
     - 45,242
     - 35,466
     - frame 2, abstraction of 1,371 latches

For top_91 everything but the ring's read path merges, close to one copy.
For lane_97 ``entry_bank`` itself cannot be merged without the invariant
below, so the tap rows, MACs and partial sums behind it stay apart as well.
The same miters were also given to ABC's ``pdr`` directly, with
generalization by counterexamples (``-c``) and no abstraction
(build/h_mut/abc_direct, run outside make). They were stopped after 24
minutes, top_91 in frame 4 and lane_97 in frame 2, again without a verdict.

The invariants that a proof has to find are these, and both rest on more
than one module.

- Mutant 91 is seen only if a lane issues a tap read in the cycle after its
  active bank changed. The bank changes only at a swap or a reset. A tap
  access enters the ring only with no swap pending or draining, the ring
  carries one access at a time, no swap can be accepted while an access is
  in the ring, and a swap reaches the lanes' banks two cycles after it
  fires, with its 24-slot drain already running. A clk reset clears the
  ring one cycle after the registers, and the reset synchronizer holds the
  reset for at least two cycles, so nothing stale survives it.
- Mutant 97 is seen only if the entry at the read index is unwritten while
  the entry 4 below it is written. After a lock the slot table is written in
  order from entry 0, and the read index trails the newest entry by at most
  19 slots, so an unwritten read index lies 13 or more above the newest
  entry and the one 4 below it is unwritten too. Once all 32 entries are
  written, nothing changes until the next reset.

A next attempt would prove each of these as a lemma of the RTL alone and
give it to the miter as an assumption, which leaves the miter a short
induction.

Mutant 96
~~~~~~~~~

Mutant 96 is not equivalent, and what it changes is left unspecified by the
interface, so it can be neither killed by a test nor proved equivalent over
the defined outputs with these tools. The mutant reads ``written`` for entry
``r + 16`` in place of entry ``r`` below 16. That entry is written 16 slots
after entry ``r``, so the mutant skips the lane's tap reads in its local
slots 0 to 15 after a lock while the lag is below 16 slots, and changes
nothing once all 32 entries are written.

To see what reaches the ports, the sign-off bench of the top was built from
the report's mutated.v with a monitor that prints every ``dns`` output with
``dns_valid`` at 1 (build/h_mut/trace96, run outside make), and all nine runs
were run without a mutant and with mutant 96.

.. list-table::
   :header-rows: 1

   * - Runs
     - Valid outputs
     - Different
     - Slots of the differences
   * - order_step_swap
     - 101,639
     - 120
     - 0 to 15 after its second lock
   * - the other eight
     - 307,866
     - 0
     - none

In the other runs the outputs of the first slots after a lock are blanked by
the 256 cycles that follow the CHAIN and BOARD writes. Slots 0 to 31 were
already unspecified in the slot timing section, but the section on the dns
port did not say so. It now states that ``dns_sum`` of slots 0 to 31 after
every lock is unspecified even where ``dns_valid`` is 1, and that
``dns_valid`` and ``dns_tag`` keep their rules there.

A proof over the defined outputs only would have to model the tap SRAMs,
because the mutant changes their pins. ``prove.sh`` on top_96.patch finds
the difference at step 7, where lane 0's bank 0 read enable (``ce_in``) is 1
in the RTL and 0 in the mutant, right after the lock (trace in
build/h_mut/mutants/proofs/top_96/search). With the SRAMs cut out, a read
that one side skips leaves the two sides' read data unrelated, so the
outputs of later slots cannot be compared either. Modelling sixteen 32 kbit
SRAMs on each side was not tried. Mutant 96 therefore stays a survivor, with
the reason above.

Equivalence checker
~~~~~~~~~~~~~~~~~~~

The team's equivalence checker was tried first on mutant 91, with the RTL as
the reference and a flat netlist of the patched RTL from synthesis
(``make mutant-equivalence``, whose commands are kept in tools/). Given the
patched RTL itself as the candidate, it refused it, since the candidate had
parameters on an instance. With the flat netlist it gave no answer in 900
seconds, with both clocks, ``scan_en`` at 0 and a reset of both domains, and
left all 102,774 compare points undecided. These runs were made by hand in a
scratch folder under build/ with the commands that the target now holds, and
the target itself was only checked with ``make -n``. The checker's verdict
lines are quoted in tools/README.rst.

The open tools stand in for it on all the proofs above.

Still open
~~~~~~~~~~

- Mutant 96 survives, as above.
- Lane mutant 27 survives in the sign-off check until the extra bench is
  listed in signoff/mcf_lane.toml, which was not edited here.
- The proofs judge the RTL with its SRAMs, clock gates and bridge replaced
  as described. The stand-in's rule (no access while one is in progress) is
  read from the bridge's RTL, not proved.
- Mutants 91 and 97 are not proved. Both are argued equivalent above, and
  ``make mutant-proofs`` fails until a proof closes. (Both were proved
  later, in the section on lemmas below.)
- ``make mutant-equivalence`` was checked only with ``make -n``.

The entry now stands in signoff/mcf_lane.toml. With it, ``signoff run
signoff/mcf_lane.toml --only bench,gatesim,coverage,mutants -j 3`` (run on a
copy of the configuration that equals the committed one) passed all four
checks: bench 12 of 12 items, gatesim 18 of 18 (the new bench on the
synthesized and routed netlists included), coverage, and mutants with lane
mutant 97 the only survivor. The same entry then went into the B1 and C lane configurations, after
``--only bench,gatesim,coverage,mutants -j 4`` on copies equal to the
committed files passed there too: bench 14 of 14 (B1) and 15 of 15 (C),
gatesim 22 of 22 and 24 of 24, coverage, and mutants with 97 the only
survivor of each lane's draw, where 27 had survived before.

Revision C's top: mutant 25
---------------------------

C's draw of the top (build/signoff/bahia_mcf_c/mutants, run record
c_layout_1) left mutant 25, a draw that A's did not contain: lane 3's
``flag_tag_error`` stuck at 0, so its ``LANE_FLAGS.TAG_ERR`` never sets.
The status run injects one wrong upstream tag and reads ``LANE_FLAGS`` of
the lane at the head of the chain, which its deranged chain order decides.
With seed 9 that is not lane 3. Runs of the status test with seeds 1 to 40
on the mutated bench of that report (``+signoff_mutant=25``) failed for
seeds 1, 5, 10, 11, 19, 20, 26 and 39, each on the read of ``0x4308``
(lane 3's ``LANE_FLAGS``, 0 where 2 was expected), and seeds 5 and 26
passed on the bench without a mutant.

That run went first into C's design file as a thirteenth run (commit
3c677da), and ``signoff run signoff/bahia_mcf_c.toml --only
bench,coverage,mutants -j 6`` on the layouts of c_layout_1 caught mutant 25
with it (all mutants 100%, control 90%). The clean ``make signoff`` of
commit 103fedc then failed C's top on the design check, which allows a
bench twelve runs (``fail bench/runs: 13 runs (at most 12)``), a check that
the partial run had left out. Commit 7824c35 moves the run to an extra bench
of C's top (``+test=status +seed=5`` on C's bench, in
signoff/bahia_mcf_c.toml), and ``--only design,bench,coverage,mutants -j 5``
on the same layouts gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 71 s
   PASS  bench        16 of 16 items passed, 199 s
   PASS  coverage     3 of 3 items passed, 201 s
   PASS  mutants      2 of 2 items passed, 623 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 91 (control): ...mcf_tap_store.sv:46: ...
           note: survivor 96 (control): ...mcf_slot_table.sv:76: ...

Mutant 25 is caught by the extra bench, so only 91 and 96 survive a whole
run. An extra bench does not count at a release, where C's own bench alone
gives 96.7% of all mutants with 25 surviving, inside the bar of 26 in 30.
The lane configurations were left as they are, since a lane's sign-off
judges lane 0 alone.

Mutants 91 and 97: lemmas of the RTL, then equivalence runs
-----------------------------------------------------------

The two proofs above had to find an invariant of the whole top by
themselves and gave no verdict. Each is now split in two. A lemma states
what the earlier argument rests on, as assertions added to a copy of the
RTL (checks/mutant_proof/lemmas), and ``checks/mutant_proof/lemma.sh``
proves it on that copy alone: Yosys reads it through the slang front end
with the same cuts as the proofs (SRAMs as ports, clock gates as enables,
the bridge stand-in, ``scan_en`` at 0), and SBY runs ABC's ``pdr`` from a
start of zeros with every input free, the reset included. Only a proof
passes. The equivalence run then assumes the lemma on the RTL's side.

Lemma of mutant 97 (``lane_97.patch``): in every lane, ``written`` at the
read index with bit 2 at 0 equals ``written`` at the read index. It says
nothing of the entries' contents, so it also covers an entry whose bank bit
is left over from before a reset. This is exactly the function that the
mutant changes, so wherever the lemma holds, the mutant's ``entry_bank``
loads the same value as the RTL's.

Lemma of mutant 91 (``top_91.patch``): in every cycle in which a lane's
config node reads ``config_read_data`` (``read_pending`` at 1), the mutant's
select equals the tap store's ``config_bank_read``. The mutant's select is a
copy register in the lane with the mutant's update (load ``config_bank``
when no access issues). On its own this lemma gave no verdict in 3000 s
(``top_91_alone.patch``, the form first tried). It is asserted together with
the invariant that the argument above uses, which makes it inductive:

- the bridge stand-in is busy exactly while the registers are not idle;
- the registers' tap kind goes with bit 11 of their ring address;
- a swap pulse comes only while the 24-slot drain runs;
- at most one of the 19 ring stages holds a request (the registers' ring
  output, each lane's input and output registers, the relay and the return
  register);
- a request in the ring means that the registers are in their RING state,
  or that the lane holding it is in the first cycle of its reset;
- every request in the ring carries the registers' ring address bit 11;
- in RING with a tap access, no swap waits and none is on its way in the
  swap pulse register or any lane's ``swap_request``;
- a lane that holds a tap access and has no read pending has the mutant's
  select equal to the shadow bank (``~bank``).

``make mutant-lemmas MUTANT_OUT=build/h_mut2`` (and ``mutant-lemmas-b1`` on
B1's RTL, which is revision C's) proved both:

.. list-table::
   :header-rows: 1

   * - Lemma
     - RTL
     - Result
     - Time
   * - top_91 (with its invariant)
     - A
     - holds
     - 21 s
   * - top_91 (with its invariant)
     - B1 and C
     - holds
     - 23 s
   * - lane_97
     - A
     - holds, all eight lanes
     - 955 s
   * - lane_97
     - B1 and C
     - holds, all eight lanes
     - 971 s

Each lemma was seen to fail where it should not hold.
``make mutant-lemma-planted`` applies a change to the RTL first and passes
only when the lemma fails:

.. code-block:: text

   top_91 with no_drain.patch (SWAP.PENDING without its 24-slot drain)
     failed assertion ... bahia_mcf.sv:767 step 36
     top_91: fails on the RTL with no_drain.patch, as it must
   top_91_alone with no_drain.patch
     failed assertion ... mcf_lane.sv:328 step 40
     top_91_alone: fails on the RTL with no_drain.patch, as it must
   lane_97 with double_lag.patch (the board lag counted twice, up to 33 slots)
     failed assertion ... mcf_slot_table.sv:93 step 7
     lane_97: fails on the RTL with double_lag.patch, as it must

Without the drain the invariant breaks first (a tap access enters the ring
with a swap on its way). The lemma alone then fails too: in its trace lane 0
issues a tap read in the cycle after its bank changed, and the mutant's
select still holds the bank from before. So the drain is what keeps mutant
91 from the ports.

The equivalence runs
~~~~~~~~~~~~~~~~~~~~

``prove.sh`` now takes the lemma as a sixth argument. The lemma goes into
the RTL's side only, where its assertions become assumptions. After the
bounded search (ABC's ``bmc3``, at most 900 s), every flip-flop of both
sides is cut into its current state (an input) and its next state (an
output), paired by name (``checks/mutant_proof/cut_state.py``); for mutant
91, the mutant's ``config_bank_read`` is paired with the lemma's copy of it
(``top_91.map``). The miter of the two cut designs then asks one question:
from the same state and inputs, with the lemma holding, do both sides give
the same outputs and the same next state? ABC's ``iprove`` answers it. If
so, the two designs, which start from the same zeros, never part, because
the lemma holds in every state that the RTL reaches. Constant x bits that
the front end leaves in mux trees (400 a side) are set to 0 on both sides
alike. A failed step proves nothing and fails the target; only the search
claims a difference.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Flip-flop pairs
     - Result
   * - ``make mutant-proof-lane_97``
     - A
     - 1,510
     - no difference to depth 8 in the search; the step holds (UNSATISFIABLE
       in 0.06 s); ``equals the RTL under lane_97.patch``
   * - ``make mutant-proof-lane_97-b1``
     - B1 and C
     - 1,510
     - the same, 0.05 s
   * - ``make mutant-proof-top_91``
     - A
     - 1,510, 8 of them mapped
     - the same, 2.14 s; ``equals the RTL under top_91.patch``
   * - ``make mutant-proof-top_91-b1``
     - B1 and C
     - 1,510, 8 mapped
     - the same, 1.65 s

Nine flip-flops of the RTL's side have no partner and are left free there:
the eight RTL selects that the mapping replaces, and lane 7's
``cfg_out_addr``, which nothing but the lemma reads, so the mutant's side
loses it in optimization.

The step was seen to fail. With the lemma's assumptions removed, the step of
lane_97 is SATISFIABLE (build/lemma/t97, by hand), so the lemma is what
closes it. ``make mutant-proof-planted`` also runs top mutant 96, which does
change the outputs, under lemma lane_97 and passes only when the proof shows
the difference:

.. code-block:: text

   make mutant-proof-planted MUTANT_OUT=build/h_mut2
     planted_bank_read: failed assertion ... at step 8
     planted_bank_read: the proof fails on the planted change, as it must
     top_96 under lane_97.patch: failed assertion ... at step 7
     top_96: the proof under lane_97.patch shows the difference, as it must

What this settles and what it does not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants 91 and 97 are proved equal to the RTL, on A's RTL and on B1's
(revision C's), within the proofs' model: both sides start from zeros with
every input free, the reset included; ``scan_en`` is held at 0; the SRAMs are
cut out with their read data shared; every clock gate is the enable of its
flip-flops; the APB bridge is the stand-in, whose rule (no access while one
is in progress) is read from the bridge's RTL, not proved; constant x bits
are 0 on both sides. A start from zeros is not a power-up state: flip-flops
without a reset start unknown in silicon, and the proofs cover the states
reached from zeros, resets included, not every state. The lemma of mutant 97
holds whatever the slot table's entries hold.

``make mutant-proofs`` passes now, where it failed before on two undecided
proofs. The sign-off command's mutants check judges its draw by simulation
and still lists 91 (and, at the lanes, 97) as survivors, so the mutation
scores in the sign-off reports do not change. Mutant 96 still survives,
with the reason given above: it changes outputs that the interface leaves
unspecified.

The runs: ``make mutant-lemmas``, ``mutant-lemmas-b1``,
``mutant-lemma-planted``, ``mutant-proofs``, ``mutant-proofs-b1`` and
``mutant-proof-planted`` with ``MUTANT_OUT=build/h_mut2``, on commit
a5b1d13's scripts. Both lemmas had first been run by hand with the same
scripts and patches (build/lemma), with the same verdicts.
