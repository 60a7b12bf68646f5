Four-state run in traffic, and the shipped revisions' benches in CI
===================================================================

Two checks were weaker than the sign-off requirements ask. The four-state
run held every stream valid, ``ups_valid`` and ``cap_in`` at 0 and made two
APB reads, so the block never locked and the outputs were watched in the
reset state only. CI ran ``signoff run --only lock,design,bench`` on
revision A's sources alone, so B1's patched sources, B1's saturator and
write pointer and C's converter run were simulated only outside CI.

Four-state run
--------------

checks/fourstate_tb.sv now locks the block and runs it for 400 slots. All
eight streams send at phase 0 with known data, one stream misses a slot now
and then, and the upstream chain sends a valid every cycle but one slot in
40 with the tag that the alignment buffer expects. The first part keeps the
reset configuration (``CTRL.FIRST`` 0, depth 0, reset chain) and makes APB
accesses before and after the lock: ID, the reset values, a refused and an
accepted ``SWAP``, a tap row written and read back before the lock and again
behind the pending swap, and the lane registers. The second part writes
``CTRL.LAST``, ``BOARD`` and a reversed ``CHAIN`` in traffic. Every clk cycle
after reset ``dns_valid`` must be known, and ``dns_tag`` whenever
``dns_valid`` is 1. Every pclk cycle ``pready`` and ``pslverr`` must be
known. The run fails unless ``STATUS`` ends locked without a flag and
``dns_valid`` was 1 on at least 100 cycles in each part.

The check was seen to fail on a planted unknown that only traffic reaches
(``make fourstate-plant``, checks/fourstate_plants/dns_select.patch, which
takes the reset off the crossbar's dns select). These runs were made at
commit 7f96d0d in a build folder of their own, on revision A's RTL:

.. code-block:: text

   new bench, RTL:      4580 clk and 404 pclk checks, locked for 417 slots, FOURSTATE PASS
   new bench, planted:  unknown control output: dns_valid is x at 1111.250 ns, cycle 7 after the lock
                        1730 unknown control outputs (the first at 1111.250 ns) and 1 other failures
   old bench, planted:  782 clk and 66 pclk checks of the control outputs, FOURSTATE PASS

The planted select is masked while every chain valid is 0, which is why the
first part keeps the reset chain. A second plant, the reset taken off the
quiet counter in mcf_registers, was tried and dropped: in RTL simulation an
``if`` on an unknown takes the ``else`` branch, the counter settles to 0 and
the run passes, so it proves nothing about the bench. The runs on C's and
D's netlists are part of their own checks in ``make signoff`` (run record
signoff_clean_8).

CI
--

CI now also runs lock, design and the bench of mcf_lane_b1, bahia_mcf_b1,
mcf_lane_c and bahia_mcf_c, each on its patched sources. B1's bench runs at
889 ps and C's at 813 ps with the converter run, so both are run. D's top
has C's sources and C's bench at C's clock, and its run would repeat C's
top.

The new step was seen to fail on a bad input. In a copy of the patched
sources with B1's low clamp of Q put back to -32768, the step of
``bahia_mcf_c`` failed with SIGNOFF FAIL in 66 s, on four runs, for example:

.. code-block:: text

   fail run/test=low_clamp,seed=10: BENCH FAIL [19084.6 ns, cycle 23474] slot 2837 output 2:
        dns_sum expected I -32767 Q -32767 (ff8001ff8001) seen I -32767 Q -32768 (ff8001ff8000)

The first CI run with the new steps, at commit cc914ef, failed at
``bench-b1-lane``: the sign-off's design check allows 12 bench runs a
configuration, and the two runs added for the RTL mends had made 13 for B1
and 14 for C (run record rtl_mends_1). With their checks folded into
``taps`` and ``saturate``, CI passed at commit 5af4cec, all 15 steps in
13 min 25 s, beside the first phase of a clean ``make signoff`` on the same
machine. The four new steps took 33 to 40 s each.
