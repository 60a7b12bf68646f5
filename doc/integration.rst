Integration notes
=================

bahia-mcf is delivered to the chip as one hard block, ``bahia_mcf``, whose
GDS already holds its eight ``mcf_lane`` partitions. The block runs its
datapath on ``clk`` at 1.125 GHz and its APB registers on ``pclk``, and needs
from the chip its bumps, two clocks, two resets, the port timing below and a
scan tester. Port functions and registers are in the interface
specification, and the sizes are derived in the plan.

Figures on this page come from the hand-off run (runs/handoff_1.rst, named
*handoff_1* below). It wrote the top's views from revision A's final
databases on the frozen RTL (commit 0f7152d), with the top as rebuilt with
its new power grid and clock tree. Its first views, on the top of
*top_signoff_1*, had the same outline and pins and earlier clocks.

Deliverables
------------

``make handoff`` writes one folder for each revision and level,
``build/handoff/{A,B1,C}/{mcf_lane,bahia_mcf}/``, and a ``MANIFEST`` in each
that lists every file with its checksum, its source and the commit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, with the kit's cells merged (the top also holds the lanes)
   * - ``LEVEL.lef``
     - abstract with the outline, pins and supply straps, and every layer
       blocked over the die
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), times in ps and loads in fF
   * - ``LEVEL.v``, ``LEVEL.spef``
     - routed netlist and its extracted parasitics (the top's without the
       lanes' insides)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of both modes, each a file of its own that reads no
       other

Each timing model was written with its corner alone loaded, from the
functional constraints with ``scan_en`` left free and without driving cells,
so the parent applies its own drivers and the scan input arcs are present.
Path exceptions written with ``-to`` are left out of the model, which makes
it tighter than the block only on paths that the exceptions relax.

The SDCs are written from the final layout of their level (run record
handoff_2). Every port delay counts from its clock's arrival at a reference
pin, the clock pin of one register that the tree reaches through buffers and
inverters alone, whose arrival lies nearest the mean of all the block's registers
at SS, TT and FF at once. For example, revision A's top times its ``clk``
ports from ``u_crossbar.g_launch[0].launch_sum[46]$_DFF_P_/CLK``, within
0.86 ps of the mean at every corner, and its ``pclk`` ports from
``u_apb_bridge.request$_DFFE_PP_/CLK``, within 2.06 ps. The files also carry
the case analysis on ``scan_en``, the drivers, loads, uncertainty, derates
and exceptions, and can be read with the folder's netlist and SPEF alone
(``make handoff-sdc-check``).

Outline and pins
----------------

.. list-table:: Outlines (handoff_1, from the LEF views)
   :header-rows: 1

   * - Level
     - Width x height (um)
     - Signal pins
   * - ``bahia_mcf``
     - 542.592 x 247.320
     - 982, on M4 (west and east), M5 and M7 (south)
   * - ``mcf_lane``
     - 125.442 x 98.280
     - 292, all on M5 at the north edge

.. list-table:: Top pins by edge (handoff_1)
   :header-rows: 1
   :widths: 14 44 42

   * - Edge
     - Ports
     - Position (um from the south-west corner)
   * - west
     - ``smpK_data``, ``smpK_valid`` (K = 0..7)
     - K = 0..3 at y 46 to 108, K = 4..7 at y 139 to 201, about 19.5 um
       apart
   * - west
     - ``ups_sum``, ``ups_tag``, ``ups_valid``
     - y 122.2 to 127.1, on the spine
   * - west
     - ``cap_in[255:0]``
     - spread over y 1.0 to 246.3
   * - east
     - ``dns_sum``, ``dns_tag``, ``dns_valid``
     - y 122.9 to 127.8, facing ``ups`` for a chained board
   * - east
     - ``cap_out[255:0]``
     - spread over y 1.0 to 246.3
   * - south
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - x 270.4 to 271.4
   * - south
     - APB (``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``,
       ``prdata``, ``pready``, ``pslverr``)
     - x 241.6 to 301.1
   * - south
     - ``scan_en``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - x 241.4 to 242.6 (inputs), 270.0 to 301.3 (outputs)

Power
-----

The block has one supply, VDD at 0.63 to 0.77 V over the corners, and VSS.
Both are pins on the top's M9 straps, which the chip's bumps feed directly.
M8 and M9 carry only the power mesh, and no signal of the block is routed
above M7.

.. list-table:: Supply pins (handoff_1)
   :header-rows: 1

   * - Level
     - Net
     - Straps
   * - ``bahia_mcf``
     - VDD
     - 125 on M9, 1.16 um wide, 4.32 um pitch from x = 3.66, full height
   * - ``bahia_mcf``
     - VSS
     - 125 on M9, 1.16 um wide, 4.32 um pitch from x = 1.50, full height
   * - ``mcf_lane``
     - VDD, VSS
     - 45 each on M5, 0.12 um wide, 2.688 um pitch per rail

The drop was judged with 53 VDD and 52 VSS bumps on a checkerboard of
35 um pitch, so that bumps of one rail stand about 50 um apart, each a 16 um
pad over the M9 straps. Their feed points are listed in
``signoff/bahia_mcf_power.toml``, which ``make top-power`` writes from the
final layout. The chip's bumps over the block should be at least as dense.
The drop on the new grid is judged by the top's own sign-off, not by this
run.

The power that the drop analysis draws is an upper bound. Each SRAM counts
with its model's own Liberty power and, on top of that, the specification's
6 mW or 3 mW. A lane of revision A draws 63.39 mW on the workload: 31.23 mW
of SRAM models, 24.00 mW of the specification's SRAM power, and 8.16 mW of
cells (3.60 mW sequential, 2.76 mW combinational, 1.81 mW clock tree). With
the specification's SRAM power alone it would be about 32.2 mW. A lane of
revision C draws 69.45 mW in the same split (34.09, 26.40 and 8.95 mW).
The chip's own power budget should take the SRAMs from their real views
(run record power_split_1).

Clocks
------

.. list-table:: Clock insertion delay in the views at their smallest input slew (ps, revision A, views of make handoff at commit 98388ff)
   :header-rows: 1

   * - Clock
     - Corner
     - Early
     - Late
     - Minimum period in the view
   * - ``clk``
     - SS
     - 623.3
     - 733.7
     - 826.2
   * - ``clk``
     - TT
     - 444.6
     - 521.7
     - 582.9
   * - ``clk``
     - FF
     - 341.0
     - 399.8
     - 460.2
   * - ``pclk``
     - SS
     - 140.8
     - 153.6
     - 410.9
   * - ``pclk``
     - TT
     - 99.3
     - 109.2
     - 279.2
   * - ``pclk``
     - FF
     - 75.4
     - 83.4
     - 207.6

Early and late are the models' shortest and longest clock tree paths at zero
input slew, with the 5% derates included. The top's ``clk`` tree reaches the
lanes' registers through their own trees, which is why its figures hold the
lane's. ``clk`` has a period of 889 ps in functional mode, and ``pclk`` 10 ns,
asynchronous to it. Both run at 10 ns in shift mode.

Port budgets count from the mean clock arrival at the block's registers. The
layout flow's final report of the same layout gives it as 698.3 ps at SS and
378.1 ps at FF for ``clk``, and 171.1 and 89.4 ps for ``pclk``, without
derates. The chip's registers at the block's ports should be balanced to
that point.

The lanes' timing views were set against flat timing at every lane pin, both
with the layout flow's parasitics (run record view_vs_flat_1, ``make
view-vs-flat``), on revision A. At FF no view was more than 0.92 ps optimistic for hold or
setup; at SS at most 6.11 ps for setup and 3.51 ps for hold, and the views
are pessimistic by up to 15.8 ps of hold on the config ring. Timing the top
through the lane views is therefore never more optimistic than flat timing
by more than the 8 ps hold uncertainty. B1's lane views gave the same
summary figures within 0.11 ps. The 6.11 ps were on scan paths to the top's
ports, whose delays the flat session counted from another register than the
views session. With one reference in both, A's views stand at most 1.85 ps
optimistic at SS and 0.92 ps at FF, and C's at most 1.58 ps and 1.47 ps
(run record c_own_checks_1).

The top's own views (``bahia_mcf_slow.lib``, ``bahia_mcf_fast.lib``) were set
against flat timing port by port, with zero port delays (run record
top_view_vs_flat_2, ``make top-view-vs-flat``, revisions A and B1 at SS and
FF). On every compared port they stand within +0.30 ps (optimistic) and
-1.87 ps of flat timing, the scan ports into lane 0 and out of lane 7
included, so the views can be used as they are. ``rst_n`` and ``presetn``
are bounded by a maximum delay in the constraints, which the views do not
carry; apply it at the chip.

Port budgets
------------

These are the delays that sign-off applied at the top's ports
(``signoff/bahia_mcf.limits.toml`` and the constraints). Outside the block
the chip has the rest of the cycle. Inputs are driven by a BUFx2_ASAP7_75t_R
and outputs carry 4 fF in every case, and uncertainty is 27 ps for setup and
8 ps for hold, with 5% derates.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 22 22

   * - Ports
     - Mode
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``smp*``
     - func
     - clk
     - 0 to 0.36
     - -
   * - ``ups_*``, ``cap_in``, ``dns_*``, ``cap_out``
     - func
     - clk
     - 0 to 0.44
     - 0 to 0.44
   * - APB
     - func
     - pclk
     - 0 to 4.0
     - 0 to 4.0
   * - ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - func
     - clk
     - 0 to 0.356
     - 0 to 0.356
   * - ``scan_in[5]``, ``scan_out[5]``
     - func
     - pclk
     - 0 to 4.0
     - 0 to 4.0
   * - every port
     - shift
     - its domain
     - 0 to 4.0
     - 0 to 4.0

``rst_n`` and ``presetn`` have no budget. Their wires inside the block are
bounded to 889 ps, and they are not checked for hold.

Resets
------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Both are
active low, may assert at any time, and are released through a two-flop
synchronizer in their own domain. The clk domain stays in reset until the
second rising edge of ``clk`` after ``rst_n`` rises. Every other register
takes a synchronous reset from its synchronizer, because no scan flop of the
kit has an asynchronous reset, so the registers are reset only on clock
edges while the reset is asserted.

A reset of one domain leaves the other running. While ``rst_n`` is low,
``dns_valid`` and ``cap_out`` are 0 from the first rising edge of ``clk`` after
``rst_n`` falls, and every APB access answers ``pslverr``. The SRAMs keep their contents over any reset. After ``rst_n``
the block locks again on the next ``smp0_valid``.

Scan and test mode
------------------

Scan is mux-D with SDFHx1 flops, which have only a QN output, so each flop
passes its bit inverted. ``scan_en`` selects shift in every flop and forces
every clock gate open. There is no other test mode pin.

.. list-table:: Scan chains (run own_checks_1)
   :header-rows: 1

   * - Chain
     - Clock
     - Contents
   * - 0 to 3
     - clk
     - chain ``c`` of lane 0, then of lanes 1 to 7, 624 or 625 flops a lane
   * - 4
     - clk
     - the top's own clk registers (3,799)
   * - 5
     - pclk
     - the top's own pclk registers (86)

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns, and sign-off
timed that mode with the budgets above. Capture runs in functional mode.

Revision B1
-----------

B1 is a metal-only change of A, described in eco/b1/README.rst. On a low
clamp, bit 0 of I and Q at the saturator gives -32767 in place of -32768,
and a lane's history moves only on a valid sample (Interface, slot timing).
It is built from spare cells on A's routed databases, so pins, outline,
supplies and constraints are those of A.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - B1 against A
   * - GDS through M1 and cell placements
     - identical at both levels (xor-lane and xor-top in handoff_1)
   * - LEF views
     - identical to A's at both levels (handoff_1)
   * - spare cells used
     - ``spare_42_nor2`` and ``spare_42_inv`` in the lane, leaving 2.41% of
       its cell area in free spares, and the NOR3 and inverter of groups 94
       and 95 at the top, leaving 4.10% (spare reports in handoff_1)
   * - timing views
     - B1's own, written the same way, since the changed paths differ

Revision C
----------

Revision C is the 1.23 GHz grade of the block, with B1's function at every
port (Interface). It drops into the place that A and B1 take: its outline,
pin names, layers and positions and its supply pins are A's at both levels,
which a comparison of C's LEF views with A's confirms (run record
c_own_checks_1), and its grid and bump feed points are A's
(``signoff/bahia_mcf_power.toml``). ``make handoff`` writes its views to
``build/handoff/C``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - C against A
   * - ``clk``
     - 813 ps in func, 10 ns in shift; ``pclk`` 10 ns as before
   * - port budgets
     - the same outside delays (samples 360 ps; ups, dns and cap 440 ps; APB
       4 ns), so the chip's side of every port needs no change
   * - scan ports
     - 40% of the period, 326 ps at 813 ps
   * - resets and crossings
     - bounded to one clk period, 813 ps
   * - converter streams
     - 153.6 MS/s, about one slot in 1,015 without a sample; never more than
       one sample a slot
   * - power
     - a lane 69.2 mW on the workload in the sign-off of release 1.5, an
       upper bound (see Power; run record signoff_clean_10)
   * - timing views
     - C's own; timed through them, the top is at most 1.58 ps more
       optimistic than flat timing at any lane pin at SS and FF (run record
       c_own_checks_1)

Derivative D
------------

Derivative D is revision C's fabric for a slot at most 290 um wide along a
chip's west side. Its function, clock, modes, port names and outside
delays are C's, and its lanes are C's signed lane, so a D top takes C's
lane views (``build/handoff/C/mcf_lane``). ``make handoff`` writes D's top
views to ``build/handoff/D/bahia_mcf``.

.. list-table:: D's outline (from D's LEF view, release 1.5)
   :header-rows: 1

   * - Level
     - Width x height (um)
     - Signal pins
   * - ``bahia_mcf_d`` (module ``bahia_mcf``)
     - 271.296 x 504.360
     - 982, on M4 (west and east), M5 and M7 (south)

.. list-table:: D's pins by edge (from D's LEF view, release 1.5)
   :header-rows: 1
   :widths: 14 44 42

   * - Edge
     - Ports
     - Position (um from the south-west corner)
   * - west
     - ``cap_in[127:0]``; ``cap_in[255:128]``
     - y 1.0 to 13.2; y 491.1 to 503.3
   * - west
     - ``smp0_data`` .. ``smp3_data``
     - y 86.7 to 89.7, 107.9 to 110.9, 127.9 to 130.9, 148.8 to 151.8
   * - west
     - ``smp0_valid`` .. ``smp3_valid``
     - y 220.5 to 220.8
   * - west
     - ``ups_sum``, ``ups_tag``, ``ups_valid``
     - y 243.0 to 247.9
   * - west
     - ``smp4_valid`` .. ``smp7_valid``
     - y 270.7 to 271.0
   * - west
     - ``smp4_data`` .. ``smp7_data``
     - y 342.7 to 345.7, 359.9 to 362.9, 393.6 to 396.6, 411.2 to 414.2
   * - east
     - ``dns_sum``, ``dns_tag``, ``dns_valid``
     - y 238.9 to 243.8, facing ``ups`` for a chained board
   * - east
     - ``cap_out[127:0]``; ``cap_out[255:128]``
     - y 1.0 to 13.2; y 491.1 to 503.3
   * - south
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - x 135.7, 132.2, 132.0, 132.4
   * - south
     - APB (``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``,
       ``prdata``, ``pready``, ``pslverr``)
     - x 106.0 to 137.4
   * - south
     - ``scan_en``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - x 105.7 to 165.7

Power reaches D through 112 bumps (56 VDD, 56 VSS) on A's 35 um
checkerboard with 16 um pads, 8 columns from x 13.15 um and 14 rows from
y 31.84 um, listed with their feed points in
``signoff/bahia_mcf_d_power.toml``. The grid is A's recipe: M8 straps of
0.62 um at 3.24 um per rail and M9 straps of 1.16 um at 4.32 um. At
577.5 mW on the workload (an upper bound, see Power) the sign-off read
2.28% drop on VDD and 2.35% on VSS against 2.5% (run record
signoff_clean_10).
Every lane row's middle lies under a row of pads, and a chip floorplan that
moves D's bumps should keep that, since the first floorplan, with one lane
row 16.6 um from a pad row, read 2.68% (run record d_drop_1).

Estimates
---------

The SRAMs (fakeram_256x128 and fakeregfile_128x64) have typical timing
views only. Their arcs take a 10% derate each way at every corner in place
of the 5% of the logic, and their power is the models' own plus 6 mW and
3 mW (see Power). Every
lane figure that includes an SRAM arc, and so each lane and top timing view
at SS and FF, is an estimate until corner views of the memories exist.
