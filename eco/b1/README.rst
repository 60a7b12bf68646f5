Revision B1
===========

Revision B1 is a metal-only respin of revision A with two functional
changes, both made from spare cells on A's routed database. In the top's
crossbar, bit 0 of I and Q at the saturator becomes ``sat_high | sat_low |
dns_bit0``, so a low clamp gives -32767 in place of -32768. In the lane,
``history_advance`` becomes ``slot_start & sample_valid``, so only a valid
sample moves the write pointer, loads the holding register and writes a
history row. Synthesis and repair keep the nets that the change rewires under
their own names (``u_crossbar.sat_low_i``, ``sat_high_i`` and ``dns_bit0_i``
with their ``_q`` twins, and ``u_history_write.history_advance``).

The revision A sources are never edited for B1. ``make b1-rtl`` copies
``rtl/`` to ``build/b1/rtl`` and applies ``rtl.patch`` there with no fuzz
allowed, so a patch that no longer fits the sources stops the build.
``make b1-dry-run`` makes the change on each level's synthesized netlist with
spare cell types only (``dry_run.tcl``) and reports the cells and the setup
slacks, and ``make b1-equiv`` proves the changed netlists equivalent to the
patched RTL. The targets are described in tools/, which names the tools that
run them.

Layout changes
--------------

On the routed databases the changes are ``lane_eco.tcl`` and ``top_eco.tcl``
(with ``common.tcl``), run after A's final stage by ``make b1-lane-eco``,
``b1-views`` and ``b1-top-eco``. Each finds the kept nets and the nearest
free spares by query, rewires them, and routes the touched nets again from
M2 up, so no cell is added, moved or resized and everything up to M1 stays
as A drew it. The script stops if a change needs 30 gates or more, or any
cell that is no spare. The lane change takes two spares and the top change
four; ``doc/spare_cells.rst`` lists them with their slacks, and the run
record b1_eco_1 has the details. B1 is signed off by ``signoff/mcf_lane_b1.toml``
and ``signoff/bahia_mcf_b1.toml``, whose ``[frozen]`` table starts from A's
final layout.

Testbench
---------

The testbench is changed for B1 in the same way, by ``bench.patch`` on a
copy. ``make b1-tree`` copies ``rtl/``, ``tb/`` and ``model/`` to
``build/b1/tree`` and applies ``rtl.patch`` and then ``bench.patch``, both
with no fuzz. The bench patch adds one file, ``tb/bahia_mcf_b1_tests.svh``,
and four short hunks in ``tb/bahia_mcf_tb.sv``, so that it keeps applying
while the revision A bench moves on. In the patched bench:

- The model follows B1 unless the run is given ``+rev=a``.
- Every valid ``dns`` value of a last board is checked at the port, in every
  run, to lie between the low clamp and 32767. On B1 a -32768 in I or Q
  fails the run.
- ``low_clamp`` makes the board the last only once every sum ahead of the
  clamp lies between -8388608 and -32768, and then requires -32767 in I and
  in Q of every output for 290 slots. Sums on both sides of the clamp follow.
- ``gap_delays`` gives each output a probe, one tap of one lane with a
  coefficient of -1, so the port shows exactly the sample that the tap read.
  The probes cover 16 delays from 0 to 255 at lag 2, and gaps in
  ``smpK_valid`` (single ones and a burst of three) fall at every chain
  position under three chain orders. Each probe must read the sample that
  its delay selects, counted in valid samples, and every output is compared
  with the B1 model as well.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Does
   * - ``make b1-tree``
     - the patched copy in ``build/b1/tree``
   * - ``make b1-sim``
     - builds the patched copy's testbench in ``build/b1/bench``, then runs
       every run that ``tb/sim.mk`` lists and the two B1 runs, going on past
       a failure
   * - ``make b1-run-NAME``
     - one of those runs
   * - ``make b1-sim-against-a``
     - builds the patched bench on revision A's RTL in
       ``build/b1/against_a``, and passes only when each check of
       ``low_clamp`` and ``gap_delays`` fails there and both runs pass with
       ``+rev=a``

The runs of ``tb/sim.mk`` keep their arguments, so ``gaps_b1`` and
``saturate_b1`` now repeat ``gaps`` and ``saturate``.

Bench results
~~~~~~~~~~~~~

These come from ``make b1-sim`` and ``make b1-sim-against-a`` on an export of
commit c50ad89, with Verilator 5.046 building with four jobs. The two builds
took 67 s and 58 s on a shared machine, and the times below are those of the
runs alone.

.. list-table:: Patched bench on the patched RTL
   :header-rows: 1
   :widths: 22 10 10 58

   * - Run
     - Result
     - Time (s)
     - Checked at the port
   * - ``workload``
     - pass
     - 1.5
     -
   * - ``order_step_swap``
     - pass
     - 4.2
     -
   * - ``gaps``, ``gaps_b1``
     - pass
     - 1.9, 2.1
     -
   * - ``two_board``
     - pass
     - 1.4
     - 3,336 saturated values
   * - ``taps``
     - pass
     - 2.8
     -
   * - ``clk_reset``
     - pass
     - 1.7
     -
   * - ``apb_reset``
     - pass
     - 1.7
     - 32,359 saturated values
   * - ``saturate``, ``saturate_b1``
     - pass
     - 1.6, 1.4
     - 4,134 saturated values
   * - ``status``
     - pass
     - 1.8
     -
   * - ``low_clamp``
     - pass
     - 1.2
     - 2,858 saturated values, 2,058 of them at full negative scale, all
       -32767 in I and Q
   * - ``gap_delays``
     - pass
     - 2.2
     - 7,960 probes, 2,531 of them with a gap in the slots they span

.. list-table:: Patched bench on revision A's RTL
   :header-rows: 1
   :widths: 22 10 10 58

   * - Run
     - Result
     - Time (s)
     - First failure
   * - ``low_clamp``
     - fail
     - 0.9
     - slot 2950, ``dns`` Q is -32768, from the range check and from the
       full negative check (8 failures each)
   * - ``low_clamp +rev=a``
     - pass
     - 1.1
     -
   * - ``gap_delays``
     - fail
     - 2.0
     - slot 5767, a probe of delay 0 in a slot without a sample shows the
       zero that A stores (10 probe failures). Later probes of delays 2 to
       31 show the sample one valid sample nearer, or the zero when the gap
       lies exactly at their delay.
   * - ``gap_delays +rev=a``
     - pass
     - 2.3
     -

The other failures on A are the model comparisons of the same outputs, and
both runs stop at the bench's limit of 20 errors. The minimum counts that the
B1 runs require (1,900 outputs at full negative scale, 4,000 probes, 1,000
across a gap) have not been seen to fail. The patched bench has been run in
Verilator only, not in the simulator of tools/ and not through the sign-off
command.

Dry run results
---------------

These figures come from the run recorded as *Revision B1 dry run on the first
synthesized netlists* in runs/, at commit a7f3494. Slacks are setup at SS
with ideal clocks and no wires, taken on the worst path through the changed
nets.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Endpoint
     - Before (ps)
     - After (ps)
   * - (a) bit 0 of I and Q
     - 2 AOI211x1 (as NOR3), 2 INVx1
     - ``dns_sum[24]`` register D
     - 340.1
     - 388.0
   * -
     -
     - ``dns_sum[0]`` register D
     - 311.9
     - 381.0
   * - (b) history advance
     - 1 NOR2x1, 1 INVx1
     - write pointer, 8 registers
     - 504.1
     - 367.6
   * -
     -
     - holding register clock gate enable
     - 541.5
     - 423.7
   * -
     -
     - history write enable, 4 SRAMs
     - 488.1
     - 377.8

The AOI211 takes its A2 input from the spare group's tie-high cell. Both
changed netlists were proved equivalent to the patched RTL.
