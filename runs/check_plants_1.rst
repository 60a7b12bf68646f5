Checks seen to fail: B1's gate guard, the B1 bench's counts, GDS dates
=====================================================================

Three checks that the project wrote had not been seen to fail on a bad
input: the guard that stops a B1 change script at 30 gates or at a gate that
is no spare, the minimum counts in the B1 bench's directed runs, and the new
step that zeroes a GDS file's dates. Each now has a planted case. The runs
below were made at commit b42c038 (guard test and bench plants) and 922f186
(GDS dates), in the working build folder.

B1 change scripts' guard
------------------------

``make b1-guard-test`` sources eco/b1/common.tcl in the layout tool's Tcl
and feeds ``check_gate_counts`` the record that a change script builds: 29
spare gates in one change, 30 spare gates in one change, and two gates of
which one is no spare. It reads no database.

.. code-block:: text

   guard test: 29 spare gates in change a: accepted, as expected
   guard test: 30 spare gates in change a: refused, as expected: change a uses 30 gates, 30 or more
   guard test: 2 gates in change b, one of them no spare: refused, as expected: change b uses u_history/advance_inv, which is no spare
   guard test: 3 of 3 cases judged as expected

The test was also run once on a scratch copy of common.tcl with the limit
raised to 31. It then failed, as it should (exit status 1):

.. code-block:: text

   guard test: 30 spare gates in change a: FAIL, accepted
   Error: guard_test.tcl, 57 guard test: 1 of 3 cases not judged as expected

B1 bench's minimum counts
-------------------------

The directed runs fail when they check too few outputs: low_clamp below 1,900
outputs at full negative scale, gap_delays below 4,000 delay probes or below
1,000 probes read across a gap. ``make b1-bench-plants`` weakens one run's
stimulus in a copy of the patched tree, builds the bench from it and passes
only when the run then fails through the named count.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Plant
     - Edit of tb/bahia_mcf_b1_tests.svh
     - Result
   * - short_window
     - full negative scale held for 200 slots, not 290
     - low_clamp: ``only 1338 saturated outputs at full negative scale``
   * - probes_off
     - ``probes_on`` left at 0
     - gap_delays: ``only 0 delay probes checked``
   * - no_gaps
     - no forced gap at any position
     - gap_delays: ``only 0 delay probes read across a gap``

On the unplanted bench the same runs count 2,058 outputs at full negative
scale, and 7,960 probes of which 2,531 read across a gap (build/b1/bench).
With no gaps the run still checked 6,326 probes, so the across-a-gap count
is the check that catches it.

GDS dates
---------

flow/common/gds_dates.py zeroes the date words of the BGNLIB and BGNSTR
records of a GDS file and nothing else. On the lane's GDS it changed 2,730
bytes, all inside its 195 date records (a byte compare with the original),
and the dates then read as all zero, as the layout viewer's own writer puts
them with its time stamps switched off. It refused three bad inputs: a file cut after 1,000 bytes (``record of
length 44 at byte 962 does not parse``), a file with two bytes after ENDLIB
(``data after ENDLIB``) and a text file (``record of length 26725 at byte 0
does not parse``).
