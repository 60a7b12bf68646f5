A clk reset must clear the sticky flags: a bench case and two planted faults
============================================================================

A one-line fault in ``rtl/lane/mcf_config_node.sv`` passed every run of CI
at commit 6aff4ce: line 197, ``flag_tag_error <= 1'b0;`` in the reset branch,
replaced by an empty statement. A clk reset then leaves a lane's
``LANE_FLAGS.TAG_ERR`` as it was, although the interface resets every
register of the clk domain, the status flags included (doc/interface.rst,
APB registers). No RTL was changed for it; the bench gained the missing case.

Why no run saw it
-----------------

The reference model leaves every sticky flag unchecked after a clk reset
until it is cleared, so a flag that stays set through a reset reads as
allowed, and no run wrote out the value it expected of a flag after a clk
reset. The same holds for the reset of ``flag_missing`` on line 196.

The case
--------

The status run now ends with a case of its own (commits 7b6def8 and
b86e20d, ``expect_sticky_flags`` in tb/bahia_mcf_tests.svh), after the
board has locked again following its short clk resets:

1. one wrong upstream tag, which is the chain input of every lane in turn,
   so it sets ``STATUS.TAG_ERR`` and every lane's ``TAG_ERR``;
2. the sample streams stop, so every lane's ``MISSING`` sets and the board
   cannot lock again after the reset;
3. ``STATUS`` and the eight ``LANE_FLAGS`` are read, and ``TAG_ERR`` of
   both and every lane's ``MISSING`` must read 1;
4. a clk reset of eight cycles, then 40 cycles;
5. ``STATUS.PHASE_ERR``, ``STATUS.TAG_ERR`` and every lane's ``MISSING``
   and ``TAG_ERR`` must read 0;
6. the streams start again and the board locks.

The expected values are written out in the case, beside the model's check
of every read. Step 3 makes sure that each flag whose reset is judged was
set; with no sample and no lock between steps 4 and 5, no tag check and no
slot runs that could set a flag again.

Runs
----

The two faults are planted in tb/faults (``tag_flag_reset.patch``, the fault
as found, and ``missing_flag_reset.patch``, the same on line 196), each
with the status run as the run that must fail, and ``make sim-faults`` now
runs them with the four faults before.

On the bench of commit 6aff4ce (a clone of it with the two patches and the
new tb/sim.mk rows), ``make sim-fault-tag_flag_reset`` and ``make
sim-fault-missing_flag_reset`` both failed with ``run status passed on the
planted fault``: the fault as found is invisible to the old status run.

On the bench of commit b86e20d, ``make -j 3 sim-faults`` passed, each fault
failing its run as it must. The status run on each flag fault fails on
every lane after the reset:

.. code-block:: text

   tag_flag_reset:     BENCH FAIL [33093.3 ns, cycle 37225] LANE_FLAGS of lane 0 reads 00000002 after the clk reset, expected MISSING and TAG_ERR 0
                       (the same for lanes 1 to 7; 8 errors in run status)
   missing_flag_reset: BENCH FAIL [33093.3 ns, cycle 37225] LANE_FLAGS of lane 0 reads 00000001 after the clk reset, expected MISSING and TAG_ERR 0
                       (the same for lanes 1 to 7; 8 errors in run status)

On the real RTL at the same commit, ``make sim`` (nine runs), ``make
b1-sim`` and ``make c-sim`` (C at 813 ps, the converter run included)
passed; the status run passed with seeds 1 to 24 on revision A, and C's
extra status run (seed 5, at 813 ps) passed on C's tree.

The sign-off's own mutant draws hold no mutant of lines 196 and 197 (the
mutants.csv of A's lane and top and of C's top, below), so the fault as
found is judged by the planted patch, not by a draw. With the case,
``signoff run signoff/bahia_mcf_c.toml --only
lock,design,bench,coverage,mutants -j 4`` at commit b86e20d caught C's top
mutant 25 (lane 3's ``flag_tag_error`` stuck at 0) with the design's own
status run (seed 9), where only the extra run with seed 5 had caught it:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 403 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

with survivors 12, 91 and 96, as at A's top. At commit 7b6def8 (the case
with only lane 0's ``TAG_ERR`` required before the reset) the same partial
runs of A's lane and top passed bench, coverage and mutants with the
survivors of release 1.5 (97 in the lane; 12, 91 and 96 at the top).

CI
--

A CI step after the top's sign-off of sources runs ``make sim-faults``,
three fault builds at a time (2 min 36 s in ``make ci-sim-faults`` with
the files of commit 042f5a4), so a landing that stops any run from
catching its planted fault fails CI.

What the case does not cover
----------------------------

The model still leaves the sticky flags unchecked after a clk reset and
after a pclk reset until they are cleared. This case judges only the clk
reset of flags that are set. That a pclk reset leaves the flags as they
are (doc/interface.rst: ``presetn`` resets none) is read by no run with
its value written out, so a fault in which ``presetn`` clears a flag would
not be seen.
