The top's own timing views against flat timing: the flat side corrected
=======================================================================

Run record top_view_vs_flat_1 found the top's own timing views optimistic
against flat timing on eight scan ports (``scan_in[0..3]``, ``scan_out[0..3]``)
and listed ``make top-view-vs-flat`` as a miss. This record traces that
difference to the comparison's flat session, not to the views, and gives the
comparison again with the flat session corrected.

Where the difference came from
------------------------------

The eight ports are the ones whose paths run inside a lane. One path was
followed at FF in three sessions, on revision A's layouts rebuilt in a clean
clone of commit c6dc34d: ``scan_in[1]`` into lane 0's first scan register
(``u_lane0/u_slot_table.g_entry[6].contents[2]``), hold, zero port delays.
The sessions ran outside make, from copies of checks/top_view_vs_flat.tcl
limited to three ports and with the full path reported; the copies are not
committed.

.. list-table::
   :header-rows: 1

   * - Session
     - Lane 0 clock, pin to register (ps)
     - Hold slack (ps)
   * - top's own view (``bahia_mcf_fast.lib`` in the wrapper)
     - -
     - -282.17
   * - flat, as checks/top_view_vs_flat.tcl stood at c6dc34d
     - 176.4
     - -306.79
   * - flat, parasitics read once
     - 149.5
     - -282.10

The view agrees with flat timing within 0.07 ps once the flat session is
right. In the old flat session every stage of lane 0's clock tree was slow:
the net ``u_lane0/clknet_1_0_0_clk`` loaded 16.78 fF against 9.72 fF in the
other sessions. Its wire capacitance in the lane's SPEF is 7.057 fF (its
``*D_NET`` total), and a session of the lane alone reports exactly that;
16.78 fF is twice the wire plus the 2.67 fF of pins.

The old script read the parasitics (the top's SPEF, then each lane's with
``read_spef -path``) once after linking and once more after the constraints,
with no timing update between. Read that way, each lane net came out with
twice its wire capacitance; the top's own nets, read without ``-path``, kept
theirs. The flat timing and shift timing checks read twice as well, but
their constraints ask for the mean clock arrival between the two reads,
which updates timing: a session that read, updated timing and read again
held every net at its SPEF's value (360 nets compared, next section).
The earlier finding, and the trial of a view written from a flat session
that run record top_view_vs_flat_1 mentions, were both measured against the
faulty flat side.

Fix and guard
-------------

- checks/top_view_vs_flat.tcl reads the parasitics once, after its
  constraints, which ask for no arrival (commit 290bf09).
- checks/parasitics_once.tcl takes the first 40 nets of the top's SPEF that
  touch no port and no lane, and the first 40 of the lane's SPEF that touch
  no port, and fails unless the wire capacitance that the session reports
  for each (in all eight lanes, 360 nets in all) equals the SPEF's total
  within 0.5% and 1 aF. The flat timing, shift timing and top-view-vs-flat
  sessions call it after their last read.
- Seen to fail on the bad input: the script as it stood at c6dc34d, with
  the guard called after its second read, stopped with ``parasitics check:
  u_lane0/_00005_ has 2.9652 fF of wire loaded, its SPEF gives 1.4826 fF``.
  With one read, and with two reads around a timing update, the same guard
  passed (``360 nets match their SPEF's wire capacitance (largest
  difference 0.0000 fF)``).

Results
-------

``make top-view-vs-flat TIMING_THREADS=2`` at commit 290bf09, on the layouts
and top views of the clean clone of c6dc34d (the top views made there by
``make top-views`` and ``make top-views-b1``), with ``TIMING_TOP_VIEWS`` and the four netlist and
SPEF settings pointed at each revision's layouts in turn, output in a build
folder of its own. Differences are view minus flat in ps; positive is optimistic.

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - Inputs, setup
     - Outputs, setup
     - Inputs, hold
     - Outputs, hold
     - Verdict
   * - A, SS
     - +0.15 / -0.77
     - -0.12 / -1.87
     - +0.30 / -0.59
     - -0.13 / -0.83
     - PASS
   * - A, FF
     - +0.06 / -0.48
     - +0.02 / -1.06
     - +0.14 / -0.12
     - -0.03 / -0.50
     - PASS
   * - B1, SS
     - +0.15 / -0.77
     - -0.12 / -1.87
     - +0.30 / -0.59
     - -0.13 / -0.83
     - PASS
   * - B1, FF
     - +0.06 / -0.48
     - +0.02 / -1.06
     - +0.14 / -0.12
     - -0.03 / -0.50
     - PASS

B1's differences equal A's to 0.01 ps. Each cell gives the most optimistic and the most pessimistic difference over
the 629 timed inputs and 348 outputs (``scan_en`` is held and has no path;
``rst_n`` and ``presetn`` are not compared, as before). On the eight scan
ports the views now stand within 1.9 ps of flat timing, pessimistic on the
outputs; ``scan_in[3]`` hold at FF reads -278.05 flat against -278.17 in the
view. Both flat sessions a revision passed the parasitics guard. The flat
sessions took 18 to 19 minutes a corner, the view sessions 5 seconds.

What this changes
-----------------

- ``make top-view-vs-flat`` passes at both corners on both revisions; the
  miss is withdrawn from the README, and the margins for the scan ports are
  removed from the integration notes.
- The project's flat and shift timing checks carry the same guard from
  commit 290bf09; their runs with it are in run record
  own_checks_guard_1.
