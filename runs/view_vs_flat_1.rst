The top timed through the lanes' timing views, against flat timing
==================================================================

A top that takes each partition from its timing view can pass where flat
timing fails: a view written with several corners loaded carries the slow
corner's clock to output at the fast corner, and a driver on the clock port
adds its delay to every arc. The lane's views are written one corner a
session and from constraints without drivers (tools/pnr.mk,
flow/mcf_lane/views.tcl), and the fast view's clock to output is the
shortest of the three: 211.4 ps for ``cfg_out_done`` at the smallest slew,
against 294.7 ps typical and 422.6 ps slow (build/mcf_lane/views). This
record measures how far timing through the views stands from flat timing,
pin by pin at every lane's edge. It judges the views that the top's
sign-off and a chip integrator use; the sign-off's own timing of the top,
which it extracts itself, is not part of the comparison.

What ran
--------

``make view-vs-flat TIMING_THREADS=1`` at commit 9074593, on revision A's
layouts of the working build folder (the same bytes as the clean run's,
run record signoff_clean_2). For each of SS and FF it ran two sessions of
the static timer with the flow's parasitics and the functional constraints
(scan_en held at 0):

- flat: the flat timing check (checks/flat_timing.tcl; PASS at both corners
  again), every lane in full;
- views: the top's netlist with each lane taken from ``mcf_lane_slow.lib`` or
  ``mcf_lane_fast.lib``.

Each session wrote the worst setup and hold slack through each of the 2,328
lane pins other than ``clk`` (into a lane, the view's figure is the check at
the pin). checks/view_vs_flat.py set the tables side by side and fails where
a view is more optimistic than flat by over 8 ps, the hold uncertainty of the
constraints. With one thread a session and four sessions side by side, the
flat pin queries took 34 to 36 minutes a corner after the flat check, the
views' under 1.5 minutes.

Results
-------

Differences are views minus flat in ps: positive where the view promises
more slack than flat. Pins with no path at either side (34 inputs such as
``lane_id``, ``scan_en`` and unused ring flags, 16 outputs) are left out.

.. list-table::
   :header-rows: 1

   * - Corner
     - Direction
     - Check
     - Pins compared
     - Mean
     - Most optimistic
     - Most pessimistic
   * - SS
     - into a lane
     - setup
     - 1,438
     - -1.32
     - +0.22
     - -6.76
   * - SS
     - out of a lane
     - setup
     - 840
     - -2.41
     - +6.11 (``u_lane7/scan_out[3]``)
     - -6.76
   * - SS
     - into a lane
     - hold
     - 1,438
     - -3.92
     - +3.51 (``u_lane0/scan_in[0]``)
     - -15.81 (``u_lane0/cfg_in_addr[1]``)
   * - SS
     - out of a lane
     - hold
     - 840
     - -4.80
     - +1.85
     - -15.44
   * - FF
     - into a lane
     - setup
     - 1,438
     - -0.30
     - +0.65
     - -3.07
   * - FF
     - out of a lane
     - setup
     - 840
     - -0.57
     - +0.65
     - -3.07
   * - FF
     - into a lane
     - hold
     - 1,438
     - -1.99
     - +0.92 (``u_lane5/smp_data[31]``)
     - -8.49 (``u_lane6/cfg_in_addr[1]``)
   * - FF
     - out of a lane
     - hold
     - 840
     - -2.49
     - +0.70
     - -8.49

Both corners pass the 8 ps bar. At FF, where hold is judged, no view is more
than 0.92 ps optimistic. The largest optimism, 6.11 ps of setup at SS, is on a
scan chain's link out of lane 7, with 116.0 ps of slack in the views and
109.9 ps flat. The views are pessimistic on the config ring's
paths by up to 15.8 ps of hold at SS, which costs nothing there (their flat
hold slack is above 150 ps).

On the worst hold path out of a lane at FF (``u_lane4`` ``psum_out_sum[16]``
to the crossbar's launch register) flat timing gives +20.84 ps and the views
+20.83 ps. A separate session of the same kind, with the path reported in
full, showed the lane's fast arc at 196.3 ps from ``clk`` to the pin, which
stands for the lane's clock tree, the register's clock to output and the
output buffer of the flat path.

The comparison was seen to fail on bad input at the FF tables: a view table
with one hold slack raised by 20 ps (``FAIL out of u_lane0/cfg_out_done
(hold): views 184.63, flat 164.85``), one with a line that does not parse,
and one missing a pin (``is in one table only``), each with exit status 1.

Revision B1
-----------

The same target on B1's layouts and lane views (``make view-vs-flat
TIMING_THREADS=1 TIMING_OUT=build/checks_b1 TIMING_LANE_VIEWS=build/b1/mcf_lane/views``
with B1's netlists and parasitics for both levels) passed at both corners.
The summary figures differ from A's by at most 0.11 ps: at SS the views are at most
+6.00 ps optimistic for setup (``u_lane7/scan_out[3]``) and +3.61 ps for hold
(``u_lane0/scan_in[0]``), and pessimistic by up to 15.80 ps of hold; at FF
at most +0.65 ps for setup and +0.92 ps for hold (``u_lane5/smp_data[31]``).

What this does not cover
------------------------

- The top's own timing views for the chip integrator (bahia_mcf_*.lib of
  make handoff) were not compared with flat timing.
- The comparison holds the parasitics fixed (the flow's SPEF of each level);
  it measures the views, not the extraction.
- The SRAMs' arcs are typical views at every corner in both sessions, so
  this comparison cannot show an error in them.

Port reference of the two sessions
----------------------------------

The flat session counts the top's port delays from the register nearest the
mean of every register, the lanes' included, and the views session from the
one nearest the mean of the top's own. On revision C that moved the port
delays 9.5 ps apart and failed the check on eight scan pins (run record
c_own_checks_1). The flat session now takes the views session's register.
Run again so on A's layouts (``make view-vs-flat TIMING_THREADS=3``), both
corners pass: at SS no view is more than +1.85 ps optimistic
(``u_lane2/scan_in[3]``, hold; the +6.11 ps above was the port reference),
and at FF at most +0.92 ps, as before.
