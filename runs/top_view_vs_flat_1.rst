The top's own timing views against flat timing
==============================================

Superseded by run record top_view_vs_flat_2: the flat session of this run
read the lanes' parasitics twice with ``-path`` before any timing update,
which doubled the lanes' wire capacitance. With the flat side corrected, the
views pass on every port, the eight scan ports included. The text below is
the record as it stood.

The chip integrator times bahia_mcf from its own timing views
(``bahia_mcf_slow.lib`` and ``bahia_mcf_fast.lib`` of ``make handoff``),
which the top's layout session writes one corner a session, with each lane
taken from its view and without input drivers. This record sets those views
against flat timing, port by port.

What ran
--------

``make top-view-vs-flat TIMING_THREADS=1`` at commit c882299 (the script as
committed there), on revision A's layouts and hand-off views in the working
build folder, at SS and FF. Two sessions a corner, with the same constraints
written by checks/top_view_vs_flat.tcl: the functional clocks, the block's
margins, derates and exceptions without drivers, ``scan_en`` held at 0, and
every port's delay at zero against its clock, so that a port's slack is the
block's own part of the path.

- flat: both routed netlists and both levels' parasitics, the SRAMs at 10%
  derate as in the flat timing check;
- view: the top's view of the corner in a generated wrapper with the same
  ports.

For each port bit, the worst setup and hold slack through it went to a table,
and checks/view_vs_flat.py compared the tables with the 8 ps bar on optimism.
``rst_n`` and ``presetn`` were left out and the log says so: the constraints
bound them with ``set_max_delay -ignore_clock_latency``, which a timing view
cannot carry, so the view's setup arc against ``clk`` is another check. The
flat sessions took about 20 minutes a corner, the view sessions 3 seconds.

Result: FAIL at both corners
----------------------------

Differences are view minus flat in ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Ports
     - Check
     - Compared
     - Mean
     - Most optimistic
     - Most pessimistic
   * - SS
     - inputs
     - setup
     - 629
     - -0.28
     - +0.15
     - -46.94 (``scan_in[1]``)
   * - SS
     - outputs
     - setup
     - 348
     - +0.03
     - +78.92 (``scan_out[3]``)
     - -1.61
   * - SS
     - inputs
     - hold
     - 629
     - +0.37
     - +51.14 (``scan_in[1]``)
     - -0.59
   * - SS
     - outputs
     - hold
     - 348
     - -1.31
     - -0.13
     - -76.81 (``scan_out[3]``)
   * - FF
     - inputs
     - setup
     - 629
     - -0.14
     - +0.05
     - -22.05 (``scan_in[1]``)
   * - FF
     - outputs
     - setup
     - 348
     - +0.19
     - +37.65 (``scan_out[3]``)
     - -0.89
   * - FF
     - inputs
     - hold
     - 629
     - +0.14
     - +24.62 (``scan_in[1]``)
     - -0.08
   * - FF
     - outputs
     - hold
     - 348
     - -0.59
     - -0.03
     - -35.50 (``scan_out[3]``)

The check fails on eight ports at each corner, the same eight:
``scan_in[0]`` to ``scan_in[3]`` (hold, view 14.6 to 51.1 ps optimistic) and
``scan_out[0]`` to ``scan_out[3]`` (setup, 32.3 to 78.9 ps optimistic). On
every other port the view stands within +0.30 ps (optimistic) and -1.61 ps
of flat timing at both corners.

Those eight ports are the only ones whose worst flat path, setup or hold,
starts or ends inside a lane: the four clk-domain scan chains enter at lane
0's ``scan_in`` and leave at lane 7's ``scan_out`` with only buffers at the
top, while every other port's worst paths end or start at a register of the
top. The same paths timed through the lane's views in
a session of the same kind agree with flat timing (run record
view_vs_flat_1, ``u_lane0/scan_in[*]`` and ``u_lane7/scan_out[*]``: within
6.7 ps, and at most 6.1 ps optimistic), so the
error arises where the top's view is written, on arcs that end at a lane's
check or start at a lane's clock to output. It was not traced further.

What it means and what stays open
---------------------------------

- The top's views are not signed off for those eight ports. In functional
  mode they carry no data (scan_en is 0); in shift mode the clock is 10 ns,
  so setup is not at risk, but hold is: the integrator's timing from the
  view would show up to 24.6 ps (FF) and 51.1 ps (SS) more hold slack at
  ``scan_in[0..3]`` than flat timing. doc/integration.rst gives these
  figures as margins to add.
- The block meets its own shift-mode hold budgets at those ports in flat
  timing (the shift timing check of run record signoff_clean_2), so the block
  is not at fault; the view is.
- A view written from a flat session of the whole block was tried once as a
  fix, at FF: it was optimistic on every port (mean +22.3 ps on inputs' hold
  and setup), so it was dropped and the views stay as ``make handoff`` writes
  them.
- Revision B1's top views were compared at FF only (``make top-view-vs-flat
  TIMING_CORNERS=ff`` with B1's layouts and hand-off views, output in
  build/checks_b1): the same eight ports fail, with figures within 0.01 ps
  of A's (hold +24.63 ps at ``scan_in[1]``, setup +37.65 ps at
  ``scan_out[3]``), and every other port stands within +0.14 ps
  (optimistic) and -0.89 ps of flat timing. SS was not run for B1.
- The check fails and stays in as a listed miss (README).
