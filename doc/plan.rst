bahia-mcf plan
==============

bahia-mcf is the convolution fabric of the channel emulator. Eight lanes each
take one antenna's sample stream and add their share of eight outputs into a
partial sum. The sum passes from lane to lane in a programmable order and then
leaves for the next board, so boards can be chained to build larger arrays. The
top orders the lanes through a crossbar, lines up the upstream board's sums,
saturates the last board's output, carries the capture memory's bus across the
block and holds the APB registers.

The block is built on ASAP7 at 1.125 GHz as two levels. The lane partition
``mcf_lane`` is hardened once and placed eight times, and the top
``bahia_mcf`` holds the lanes and its own logic. Ports, registers, number
formats and the exact timing at the ports are given in the interface
specification (Interface). This plan explains how the design meets them and
derives the main sizes and margins.

Function
--------

Every 8 cycles (one slot, 140.6 MS/s at 889 ps) each lane takes one complex
sample. Over the same slot it computes eight outputs, one a cycle. For output
``o`` it reads row ``snapshot * 8 + o`` of its active tap bank, which holds four
sparse taps, each a delay into the lane's sample history and a complex
coefficient. Four MACs form the four products in parallel, the lane adds them,
rounds once and adds the result into the passing partial sum.

For example, with lane 2 at chain position 0 and a tap of delay 3 and
coefficient 0.5 (``0x400`` in I, 0 in Q) on output 5, output 5 of slot 100
gets half of lane 2's sample 97 added into it. A sample of 1000 + 0j then adds
500 to the I part of the sum.

Coefficients are fractions with 11 fractional bits. The lane's products are
summed exactly (31 bits) and rounded once, half up, so two half-LSB products
give 1 and not 0. The rounded contribution is then limited to 2^18 - 1, which
changes only the positive extreme of four full-scale products (exactly +2^18).
One lane adds less than 2^18 to a part and one board less than 2^21, so four
chained boards fit the 24-bit sum at full scale. Beyond that the sums wrap
modulo 2^24. Only the last board's saturator clamps, to 16 bits.

Tap banks
~~~~~~~~~

Each lane has two tap banks (fakeram_256x128, single port). A row is a
snapshot's taps for one output, so a bank holds 32 snapshots of 8 outputs. The
MACs read the active bank every cycle. APB reaches only the shadow bank, so an
APB access never meets a MAC read on one memory. The tap memory has no write
mask, so the lane collects the four 32-bit words of a row and writes the row
once all four are in.

The snapshot index steps under a fading timer (every ``FADE.PERIOD`` slots,
wrapping after ``FADE.LAST``) or at a requested slot, and the banks swap at a
requested slot. Both are decided on the global slot count in every lane alike,
and recorded per slot in the lane's slot table, so each lane applies them at
its own slot boundary (see Latency).

History
~~~~~~~

Each MAC has its own copy of the last 256 samples in a fakeregfile_128x64
(1R1W), two samples a row. The copies are written alike, so every MAC can read
any delay in the same cycle. A row is written whole, once its second sample is
in, in a cycle in which no read of the lane meets that row. Reads of the
newest samples, which are not yet in the memory, are served from the lane's
registers. The memory's behaviour on a read and a write of one row in one
cycle is undefined, and this schedule never asks for it.

Revision A advances the write pointer once a slot and stores a zero sample
when none arrived. Revision B1 advances and writes only on a valid sample.
Because reads use the pointer value recorded for each slot and never the live
pointer, B1 is a gate on the advance enable alone.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - slot timer
     - locks on the first ``smp0_valid`` after reset, then counts the phase
       and the 16-bit slot number, sent to every lane with one latency
   * - sample pipeline
     - one input register per stream at the west edge, then the lane port
   * - alignment buffer
     - 32 stages of sum, tag and valid between the ``ups`` port and the
       crossbar: the input register, which serves depth 0, and 31 circular
       entries, with the delay set by ``BOARD.DEPTH``
   * - crossbar
     - for each destination (eight lanes and ``dns``) a mux and a register
       beside the destination, with a launch register beside every source
   * - saturator
     - clamps I and Q to 16 bits on the last board, with the clamp flags
       formed beside each source
   * - pass-through
     - ``cap_in`` to ``cap_out`` in two register stages
   * - APB bridge
     - APB3 slave in pclk and a request and acknowledge handshake into clk
   * - global registers
     - chain order, board lag and depth, first and last board, fading
       timer, step and swap requests, status
   * - config ring
     - carries lane register and tap-bank accesses from the bridge through
       the eight lanes and back, with one register of the top between lanes
       3 and 4 because that hop crosses the die

Latency
-------

A hop from one lane's ``psum_in`` port to the next lane's takes exactly 4 cycles:
the lane's input register, the lane's sum register (its output port), the
top's launch register beside the source and the top's destination register
beside the destination. The ``dns`` register takes the place of the top's
destination register of the next lane, with the saturator's final select in front of it.

A lane at chain position ``p`` therefore adds output ``o`` of slot ``s`` 4p
cycles after the first lane does. If the lanes shared the top's slot phase, a
lane at an odd position would apply output ``o + 4``'s taps to output ``o``, and
a step or a swap would reach the far lanes in the middle of a slot. Instead
each lane runs its own slot count, delayed by its lag

.. code-block:: text

   lag = 4 * p + 8 * b   cycles

where ``b`` is the board lag in slots. The local count picks the output row,
the snapshot and the bank, and the history read base is the write address that
the same slot left, read from a 32-entry slot table indexed by the slot
number. A lag of at most 15 + 3.5 slots stays well inside the table.

Board lag and alignment depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two boards fed by one converter interface lock to the same sample phase, so
their slot counts agree in time. Output ``(s, o)`` leaves the upstream board
in cycle ``8s + o + 43 + 8 b1``. With a link that shows it at our ``ups`` port
``L - 1`` cycles later, and with our input register, the alignment buffer
(``DEPTH + 1`` cycles), the launch and the destination registers, it reaches
our first lane in cycle ``8s + o + 43 + 8 b1 + L + DEPTH + 3``. Our first lane
adds output ``(s, o)`` in cycle ``8s + o + 12 + 8 b2``. The two agree when

.. code-block:: text

   8 (b2 - b1) = 34 + L + DEPTH

A buffer that can only delay cannot absorb a sum that arrives late, so the
downstream board computes every slot later by ``b2 - b1 = ceil((34 + L) / 8)``
slots and the buffer takes the remainder ``DEPTH = 8 (b2 - b1) - 34 - L``,
which is 0 to 7. For a direct wire (``L = 1``) the board lag grows by 5 and the
depth is 5. A 4-bit lag allows links of up to 86 cycles on a two-board chain.

The upstream tag travels with each sum. The top compares it with the output
that the first lane adds and sets ``STATUS.TAG_ERR`` on a mismatch, and each
lane does the same on its own chain input.

Delay range
~~~~~~~~~~~

A lane with a lag reads its history later than the first lane does, while the
history is written at the same time in every lane. The oldest sample still
held is therefore newer for a far lane. For a read of output 7 of slot ``s``,
``lag`` cycles late, the sample ``s - d`` must not yet have been overwritten by
sample ``s - d + 256``, which is written about 8 cycles after it arrives in
slot ``s - d + 256``. With the lane's read schedule that leaves

.. code-block:: text

   DMAX(p, b) = 252 - b - floor(p / 2)

with two samples of margin for the pipeline. A larger delay is clamped to
``DMAX``, which costs an 8-bit compare and a mux in the stage that forms the
history address.

.. list-table:: DMAX at board lag 0 and 5
   :header-rows: 1

   * - Position
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - b = 0
     - 252
     - 252
     - 251
     - 251
     - 250
     - 250
     - 249
     - 249
   * - b = 5
     - 247
     - 247
     - 246
     - 246
     - 245
     - 245
     - 244
     - 244

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 889 ps in func, 10 ns in shift
     - datapath, SRAMs, lanes, crossbar, global registers
   * - ``pclk``
     - 10 ns
     - APB side of the bridge only, asynchronous to ``clk``

There are two modes. In ``func`` ``scan_en`` is held at 0, and in ``shift`` it
is held at 1 with both clocks at 100 MHz. Setup is checked at SS (0.63 V,
100 C) with 5% OCV, hold at SS and FF, and TT gives power. Uncertainty is 27 ps
for setup and 8 ps for hold. The SRAM views are typical only, so they carry a
10% derate, and figures that depend on them are estimates.

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Both assert
asynchronously and release through a two-flop synchronizer in their own
domain, and every other register uses a synchronous reset from that
synchronizer, because no ASAP7 scan flop has an asynchronous reset.

A reset of one domain leaves the other working:

- A clk reset clears the datapath, the slot timer, the lanes and the global
  registers. SRAM contents stay. ``dns_valid`` is 0, ``cap_out`` is 0 and
  samples and upstream sums are dropped until the clk domain leaves reset and
  the timer locks again.
- A pclk reset clears the APB side of the bridge only, and the datapath keeps
  running.

Only the clk side of the bridge decides whether an access is done. Its
handshake registers are reset by ``presetn`` synchronized into clk, not by
``rst_n``, and while the clk domain is in reset it acknowledges every request
with an error and does nothing. The pclk side never completes an access on its
own, and waits for the acknowledge to fall before the next request. A pulse of
``rst_n`` that the pclk side never sees therefore cannot leave a stale
acknowledge behind.

After a clk reset the slot timer waits for the next ``smp0_valid`` and starts
slot 0 there. Because the converter delivers every stream and every board at
one sample phase, a board that is reset alone in mid-traffic locks to the same
phase as its neighbours, and the same lag and depth settings align it again.

Floorplan and clocking
----------------------

This section is the first cut. The first synthesis replaces the cell areas
with measured ones, and the lane's outline then follows from 54% utilization
(cells, taps and macros over the lane's core).

.. list-table::
   :header-rows: 1

   * - Item
     - First cut
   * - lane macros
     - 4 x 280.9 + 2 x 1404.5 = 3,933 um2
   * - lane cells
     - about 2,900 um2 at 0.11 um2 a cell
   * - lane core at 54%
     - about 12,600 um2, 120 x 106 um
   * - die width
     - 4 lanes, 3 channels of 10 um and 2 edge channels of 5 um, 520 um
   * - die height
     - 2 lanes, a 30 um spine and 2 edge channels of 10 um, 262 um

.. code-block:: text

   north channel: cap[255:128], two stages at 1/3 and 2/3 of the width
   | L4 | L5 | L6 | L7 |   upper row, mirrored about x, ports face south
   spine: samples, ups, alignment buffer | crossbar, slot timer, bridge | saturator, dns
   | L0 | L1 | L2 | L3 |   lower row, ports face north
   south channel: cap[127:0]; APB, clocks, resets and scan at the centre

Every lane's ports face the spine, so no lane signal crosses another lane. The
capture bus runs in the north and south channels and stays out of the spine.
The busiest cut of the spine lies just east of the L0 and L4 ports. It carries
156 crossbar wires eastbound, 312 westbound, 198 sample wires, two config ring
segments (about 98) and about 10 slot and scan wires, about 770 in all. A 30 um
spine has 625 M4 and 469 M6 tracks, so that is 70% of them, and the top can
also use M6 and M7 over the lanes, which stop at M5.

Inside a lane the ports and port registers lie along the spine edge. The two
tap SRAMs stand at the two side edges and the four history SRAMs between them
at the far edge, each pin edge facing the MAC logic and each history SRAM's
pins near a tap SRAM's pins. Macros are placed N, FN, S or FS only.

``clk`` enters at the south centre, runs up the centre channel to the spine and
is distributed along it to the top's registers and to each lane's clock pin at
the middle of its spine edge. The tree builder meets each lane's latest
register, the max_clock_tree_path of the lane's timing view, which lies about
23 ps after the lane's mean at SS. A delay cell ahead of each lane's clock
pin therefore brings the lane's mean register latency, from the lane's own
final report, to the mean of the top's registers, so the block has one mean
clock arrival for its port budgets (run record top_clock_1). SRAM clock pins
hang on the register tree. ``pclk`` is a small tree at the spine centre.

The dns cycle
~~~~~~~~~~~~~

The longest one-cycle path runs from the launch register of a source at the
west end of the spine to the ``dns`` register at the east edge, about 450 um.
The clamp flags are formed from each source's sum in the cycle before its
launch register, where the wire is short, so the dns cycle holds only the
wire, the mux and the final select.

.. list-table::
   :header-rows: 1

   * - Item
     - ps at SS
   * - register clock to output
     - 106
   * - 450 um on M6 with repeaters
     - 293
   * - 9-to-1 mux
     - 130
   * - final select
     - 56
   * - setup, 27 ps uncertainty and OCV
     - 142
   * - total
     - 727, leaving 162

Revision A keeps at least 100 ps of setup slack on bit 0 of I and Q at the
``dns`` register, for B1.

Power
-----

Lanes route signals on M1 to M5 and the top on M1 to M7, with the top's power
mesh on M8 and M9. Signal routing starts at M2 at both levels, so a metal-only
ECO never touches M1. A lane has M1 and M2 rails and 0.12 um M5 straps at
2.688 um per rail, which are also its supply pins. The top has rails and M5
straps in its own regions and an M8/M9 mesh over the die, joined to every
lane's M5 pins by stacks through M6 and M7. The 3% static drop per rail is
shared as 0.5% inside a lane and 2.5% at the top. The lane's own analysis
feeds it along the whole length of its M5 pins, so the drop along those
straps between the top's stacks counts at the top. Each lane counts at the
power of its own sign-off run on the workload.

The specification's SRAM power (6 mW per 256x128 and 3 mW per 128x64, 24 mW
a lane) is what the sign-off adds to each SRAM instance. The SRAM models have
Liberty power of their own, which the analysis counts as well, so every SRAM
is counted twice and the power and drop figures below are upper bounds. The
lane's sign-off run splits as follows (run record power_split_1).

.. list-table::
   :header-rows: 1

   * - Part of a lane's power
     - Revision A (mW)
     - Revision C (mW)
   * - SRAM models' own Liberty power, 4 x 128x64 and 2 x 256x128
     - 31.23 (6.21 and 3.20 each)
     - 34.09 (6.78 and 3.49 each)
   * - specification's SRAM power, added per instance
     - 24.00
     - 26.40
   * - macros in all
     - 55.23
     - 60.49
   * - sequential cells
     - 3.60
     - 3.81
   * - combinational cells
     - 2.76
     - 3.19
   * - clock tree
     - 1.81
     - 1.95
   * - lane in all
     - 63.39
     - 69.45

With the SRAMs at the specification's figure alone a lane would draw about
32.2 mW (A) and 35.4 mW (C). The drop analysis draws the whole figure in the
table from the lane's M5 pins, so the lane's 0.20% and the top's 2.22% are
figures for about twice the real SRAM power. The C column is from run
record c_layout_1.

Top grid
~~~~~~~~

The first grid had 1.6 um M8 and M9 straps at 8.64 um per rail, so each lane
strap met a six-cut stack of its rail every 8.64 um. At each lane's own power
it dropped 3.63% on VDD and 4.37% on VSS (run record top_ir_1). The sign-off's
analysis draws a lane's current from the middle of each M5 pin, so nearly all
of a lane's 90 mA per rail enters the mesh in one row across the lane. Three
analyses of that layout, each with one part of the grid made ideal, split the
drop as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - VDD (mV)
     - VSS (mV)
   * - the rest, mostly lane M5 straps from their middle to the nearest stack
     - 8.4
     - 16.9
   * - six-cut stacks, M5 to M8
     - 5.5
     - 4.1
   * - M8, M9 and bumps
     - 11.5
     - 9.6
   * - whole drop
     - 25.4
     - 30.6

VSS is worse because its nearest M8 strap lies 3.16 um from the lanes' middle
row, against 1.16 um for VDD, and a 0.12 um M5 strap has 3.9 ohm per um. The
grid was therefore changed at both causes.

- M8 straps of 0.62 um at 3.24 um per rail, so every lane strap meets a stack
  of each rail at most 1.62 um from any point.
- M9 straps of 1.16 um at 4.32 um per rail, about 3.7 straps of a rail under
  each 16 um bump pad in place of 1.85, and about five times the M8 to M9 via
  arrays.
- Long M8 and M9 edges need 1 um of spacing (M8.S.8, M9.S.8), which sets the
  widths.
- Stacks into the lanes keep six cuts, within the 0.64 um M6 pad height
  (M6.W.2). In the spine and channels the top's own stacks take two cuts, so
  that their M6 pads close fewer M6 tracks to the spine's signals.

An analysis of this grid on the same routed layout gave 2.33% on VDD and
2.28% on VSS, and 2.52% at the worst alignment of the M8 straps to the lanes'
middle rows (run record top_ir_1). Bumps land on their straps through a V9
array along the whole pad, so every strap that lies fully under a pad is fed
along that length. On the layout built with this grid the sign-off read
2.22% on VDD and 2.12% on VSS at 531.6 mW (run record top_ir_1). M8 stays
free of signals. Over the lanes the stack pads close about 30% of the M6
tracks and 9% of the M7 tracks, where the top's signals use 2.4% and 1.4% of
them. In the spine the two-cut stacks close 14% of the
M6 tracks, against 12% with the first grid.

Test and ECO readiness
----------------------

Scan is mux-D with SDFHx1 (QN only, so chains invert), stitched by location,
with separate chains per clock domain, and no chain ends on a synchronizer's
first stage. A lane has four chains. At the top, chains 0 to 3 thread through
the eight lanes, chain 4 holds the top's clk registers and chain 5 its pclk
registers. Clock gates are ICGx1 with SE driven by ``scan_en``.

Spare groups are placed after global placement at both levels. They hold
NAND2, NOR2, INV, AOI21, AOI22, a three-input NOR (AOI211 with a tied input),
XOR2, a 2:1 mux (an AO22 with the group's inverter on the select), an SDFHx1
and tie cells. They make up at least 2% of each level's cell area and no point
of the level's cell area is more than 30 um from a group. Extra groups sit
within 15 um of the ``dns`` register's bit-0 logic and of the lane's
write-pointer enable.

Both B1 changes are planned now:

- The saturator's low clamp is written as ``x <= -32768``, the same function
  as revision A's rule, and the clamp flags and the muxed bit 0 are kept as
  nets. B1 then changes bit 0 of I and Q alone, to the OR of the two flags and
  bit 0, which is a few spare gates each.
- The lane's history advance is one named enable. B1 ANDs it with the slot's
  sample valid.

Measured floorplan
~~~~~~~~~~~~~~~~~~

The first synthesis gave 13,039 cells (1,994 um2) a lane with four MACs and
9,780 cells at the top, against the estimates of 26,000 and 16,000 (run
record synth_first). With the growth of the scan swap and the taps the lane
needs 11,396 um2 of core at 54%. Its south edge holds the macro row (two tap
SRAMs and two back-to-back pairs of history SRAMs with three 18 um channels),
which sets a core of at least 120.9 um width, so the core is 121.3 x 94.0 um.
A 2.16 um margin puts the SRAM pins on the M4 tracks, and the lane's outline
is 125.6 x 98.3 um. The routed lane's die, 125.442 x 98.28 um, has been kept
since RTL freeze, so that a later RTL change leaves the lane's footprint and
pins and the tops' floorplans as they are. The lane of the mended RTL fills
it to 54.13% at the floorplan.

.. list-table::
   :header-rows: 1

   * - Item
     - Measured
   * - lane outline
     - 125.6 x 98.3 um, core utilization 54.00% at the floorplan
   * - die width
     - 4 lanes, 3 channels of 10.4 um and 2 edges of 5 um, 542.6 um
   * - die height
     - 2 lanes, a 30.2 um spine and 2 channels of 10.3 um, 247.3 um
   * - aspect
     - 2.19:1

The lane came out shorter than the first cut, because it has half the
estimated cells while its width is fixed by the macro row, so the die is a
little wider than 2:1.

Planned size
~~~~~~~~~~~~

The requirements give about 224,000 cells as an estimate. The first
synthesis measured every unit at full function, with four MACs a lane, the
most the requirements accept, and the plan's size is corrected to that
measurement. Scan, the clock trees, timing repair, spares and taps then add
about 18% to a lane and 75% to the top's own logic, whose port and crossbar
paths take most of the repair buffers. Nothing is added to reach a size, and
nothing is cut.

.. list-table::
   :header-rows: 1

   * - Level
     - Requirements' estimate
     - First synthesis
     - Corrected plan, as placed
   * - one lane
     - 26,000
     - 13,039
     - about 15,400
   * - top's own logic
     - 16,000
     - 9,780
     - about 17,200
   * - whole design
     - about 224,000
     - 114,092
     - about 140,000

The targets check holds the placed count within 10% of the corrected plan.
The figures as placed come from the routed layouts of the frozen RTL (run
records lane_signoff_2 and top_route_1): 15,367 cells a lane and 17,183 at
the top, 140,119 in all.

Revision C, the 1.23 GHz grade
------------------------------

Revision C is the same block at 813 ps (1.23 GHz), so that a lane keeps up
with a 153.6 MS/s converter stream (8 x 19.2 MHz). It is synthesized and laid
out in full from B1's sources, so both of B1's changes are in its RTL, and it
keeps A's outline, pins, supply pins, grid and bump feed points, so it drops
into the same place in the chip. The levels are ``mcf_lane_c`` and
``bahia_mcf_c``, and the modules, ports, clocks and modes keep A's names.

A lane takes one sample a slot, so at 813 ps it can take 153.75 MS/s, just
above the stream. About one slot in 1,015 then has no sample. B1's write
pointer moves only on a valid sample, so such a gap slot leaves every delay
as it was, and this is what makes the grade usable. In revision A's RTL the
same gap would shift every delay by one sample.

Budgets at 813 ps
~~~~~~~~~~~~~~~~~

After 27 ps of uncertainty 786 ps of the cycle remain, 76 ps less than at
889 ps. The ports keep the specification's outside delays, because the pins
and the neighbours stay, so every port path loses the whole 76 ps.

.. list-table::
   :header-rows: 1

   * - Budget
     - Revision A (889 ps)
     - Revision C (813 ps)
   * - lane side of a lane pin
     - 302 ps
     - 302 ps
   * - top side of a lane pin
     - 560 ps
     - 484 ps
   * - wire of a config ring hop, lane output register to the next lane's
       input register
     - 258 ps
     - 182 ps
   * - scan ports, 40% of the period, rounded up
     - 356 ps
     - 326 ps
   * - bound on the resets and on the clk to pclk crossings
     - 889 ps
     - 813 ps
   * - samples; ups, dns and cap; APB
     - 360 ps; 440 ps; 4 ns
     - the same

The lane keeps its 302 ps sides, since its port registers and buffers do not
get faster, so the top's side takes the cut. Its worst case, from the west
edge to the far lanes, needs about 419 ps of the 484, and a ring hop about
89 ps of the 182. The ``dns`` cycle holds about 727 ps of wire, mux and
select in the first estimate above, plus B1's OR in bit 0, so C keeps no
bit-0 reserve for spare gates (``BIT_ZERO_MARGIN`` 0). A's and B1's flows
keep 100 ps. On the routed top bit 0 had +127.5 ps (I) and +146.0 ps (Q)
at SS (run record c_layout_1).

The constraints are A's with the period set to 813 ps in C's own
functional files, and every derived budget above follows from the period
there. The lane's shift constraints are A's, since shift runs at 10 ns.

Layout
~~~~~~

C's floorplans read A's floorplan DEFs and take the die, the cores and every
signal pin from them, so macros, taps, grids and pins land where A has them.
C's lane has 545 more cells than A's as placed, so its utilization at A's
outline is 54.46% at the floorplan against A's 54.01%. The first synthesis
and placement at 813 ps closed with positive slack at both levels, within the
35% SLVT cap (run record c_trial_1), so no pipeline stage was added.

On C's first top layout the tree left the registers on port paths ahead of
the lanes' registers, and the capture bus inputs missed setup after repair.
C's clock step therefore delays each leaf of the top's tree whose earliest
register on a port path leads the top's mean clock arrival by 15 ps or more,
with one sized buffer at the leaf's driver (design review C3). A's and B1's
trees are built without this step.

C's lanes' registers come a few picoseconds before the top's (8.8 ps at SS
and 5.3 ps at FF on the release 1.3 layout), so the inputs' hold counted
from the mean over every register, the lanes' included, is that much
shorter than counted from the top's registers, and on that layout flat and
shift timing missed hold at FF by up to 3.2 ps on capture bus and
board-link inputs. The capture bus inputs had no hold buffer then, since
their setup stood at the margin that hold repair keeps. C's layout flow
gives the clk data and scan inputs 8 ps more hold than their budgets need
behind the tree (``INPUT_HOLD_RESERVE``, as D), and hold repair pads with
LVT buffers, which give 0.59 of their SS delay at FF against RVT's 0.54,
so the same hold costs less setup at SS. Setup repair keeps the port
buffers, as on D. Flat and shift timing then keep about 4.5 ps of hold at
FF, for 6.8% more cell area at the top (run record c_hold_1).

SRAM power is the specification's, scaled with the clock to 6.6 mW per
256x128 and 3.3 mW per 128x64, and the drop limits stay 0.5% in a lane and
2.5% at the top.

Derivative D, the tall outline
------------------------------

Derivative D is revision C's fabric for a second chip floorplan, whose slot
is a column at most 290 um wide along the chip's west side. D is a new top
layout only: its netlist is C's synthesized top, its eight lanes are C's
signed lane used unchanged, and its clock, modes, ports and port budgets
are C's. Its level is ``bahia_mcf_d``.

A lane is 125.442 x 98.280 um with every port on M5 at its north edge, and a
lane can only be mirrored, so its ports must face a horizontal spine. Two
columns fit the width, 5 + 125.4 + 10.2 + 125.4 + 5 = 271.3 um, and D stacks
two halves of A's arrangement, each a pair of rows around its own spine.

.. code-block:: text

   north channel: cap[255:128], stages at 1/3 and 2/3 of the width
   | L7 | L6 |   mirrored about x, ports face south
   north spine: ports, sample registers of lanes 4 to 7
   | L4 | L5 |   ports face north
   centre spine: phase check, ups, alignment buffer | crossbar, ring relay 3-4, bridge, resets | dns
   | L3 | L2 |   mirrored about x, ports face south
   south spine: ports, sample registers of lanes 0 to 3
   | L0 | L1 |   ports face north
   south channel: cap[127:0]; APB, clocks, resets and scan on the column channel

The lanes' supply current leaves each lane at the middle of its M5 pins, so
the drop depends on where the M8 straps and the bump pads fall against each
lane's middle row. Rows snap to 0.27 um and the M8 rails repeat every
3.24 um, so each row-to-row step is kept a whole number of rail pitches,
and every lane row sees the strap offset that A's lower row has. The first
cut took half spines of 28.08 um and a centre spine of 31.32 um (steps of
39 and 40 pitches). On that layout the middle of lanes 4 and 5 lay 16.6 um
from the nearest row of bump pads and the drop there read 2.68% (run record
d_drop_1). The bump rows repeat every 35 um and can only be slid as a
whole, so the spines were chosen again, in whole pitches, to put every lane
middle under a pad.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Size
   * - width
     - 5.184 + 125.442 + 10.206 + 125.442 + 5, on the 0.432 um lane grid
     - 271.296 um
   * - row steps
     - 98.28 + 21.60 = 37 pitches, 98.28 + 34.56 = 41 pitches (twice)
     - 119.88, 132.84, 132.84 um
   * - height
     - 10.26 + 4 x 98.28 + 21.60 + 34.56 + 34.56 + 10.26
     - 504.360 um
   * - die
     - at most 290 um wide and 138,000 um2
     - 136,831 um2, 1:1.86
   * - strap offset of every lane row's middle
     - the same for all four rows
     - +0.62 um to VDD, -1.00 um to VSS
   * - bumps
     - every whole 16 um pad at the 35 um checkerboard: columns
       floor((271.3 - 16) / 35) + 1 = 8, rows floor((504.4 - 16) / 35) + 1 = 14;
       rows from y 31.84 um
     - 112 (56 VDD, 56 VSS)
   * - lane middles against the pad rows
     - middles at 59.40, 179.28, 312.12 and 444.96 um
     - every one within 7.44 um of a pad row's centre

The spine widths are the smallest largest distance from a lane middle to a
pad row that whole pitches, the area limit and a centre spine no narrower
than the first cut's allow. The south spine's busiest cut carried 394 wires
across 1,750 tracks at 28.08 um, so 21.6 um leaves it about 30% full. The
north spine takes the width that the south one gives up.

A's count rule (whole pitches of the die) would give D 7 x 14 = 98 bumps,
fewer than A's 105 for C's power. Filling the outline gives 112, about 7%
more than C, for the same 582 mW, so the drop at C's power was estimated at
about C's 2.43%. The sign-off's drop check on D's first routed layout read
2.68%, at the one lane row whose middle was not under a pad, and the spines
above followed (run records d_drop_1 and d_signoff_1).

Crossbar wires reach a half spine north-south through the column channel
and over the lanes on M7, the only layer over a lane that runs north-south
and is free (M6 runs east-west). No repeater can stand on a lane, so each
crossing is an unbuffered span of about 100 um, with the repeaters in the
spines and the column channel. The crossbar's muxes stand in the centre
spine, so its worst path crosses a lane row twice. On the first global route
of the final floorplan it had +101.5 ps at SS with a longest unbuffered span
of 122.5 um, and the ring's hop from lane 3 to its relay register +431.9 ps
(run record d_floorplan_1).

The clock enters at the south edge on the column channel and climbs 250 um
to the centre spine before it feeds the two half spines. That trunk made the
first tree 170 ps longer than C's, and the derates on it cost every port
path window, so D's tree uses LVT buffers. The port-leaf step of C also
runs again on the first global routes, which gave a port skew of 20.6 ps at
SS on the final layout against 40.7 ps allowed (run record d_clock_1).

The lanes' own trees are RVT, so against D's LVT tree the lanes' registers
come about as early as the top's at SS but 13 to 18 ps earlier at FF. A
delay cell at a lane's clock pin moves both corners alike, so it cannot
close a gap that grows from SS to FF without putting the lanes, and the
flat timing's reference with them, well after the top's registers at SS,
which costs the inputs' setup there as much as a hold buffer would. Counted from
the mean over every register, the lanes' included, the inputs' hold windows
at FF are then up to 9 ps shorter than counted from the top's registers, so
D's layout flow gives the clk data and scan inputs 16 ps more hold than
their budgets need (``INPUT_HOLD_RESERVE``; run records d_hold_1 and
d_hold_2), and hold repair pads with LVT buffers, which give the same hold
for about 8% less setup at SS than RVT ones (as on C, above). Setup
repair behind the tree takes out none of its port buffers, since it
otherwise takes some of them out on the padded inputs, which the sign-off's
``electrical`` check fails (run record signoff_clean_6), but it may size
them. The board-link inputs are then both D's worst setup paths at SS and
its worst hold paths at FF in flat timing, which keeps +3.5 ps of setup at
SS and +6.5 ps of hold at FF on them; shift timing keeps +6.5 ps of hold at
FF (run record signoff_clean_10).

The sign-off holds register clock pins to 60 ps of slew at TT, a corner
that the flow does not repair at. On the routed database D's clock leaf
stage therefore sizes up, by two LVT sizes, each leaf driver whose register
clock pins read over 50 ps at TT, legalizes it and routes the touched nets
again; a leaf still over 55 ps then takes the next faster threshold flavour
of its driver, whose footprint and pins are the same. On the released
layout six leaves were sized, the worst register clock pin read 48.0 ps at
TT, and no flavour was swapped (run record d_hold_2).

The reset synchronizers and the APB bridge stand in the centre spine on the
column channel's line, so no lane's reset pin is more than about 250 um from
its synchronizer, and the top's own scan chains run north first and end near
their ports at the south edge (``SCAN_END``). The lanes' chains still end at
lane 7, as the RTL links them.

Status
------

The RTL is frozen at commit 0f7152d. The die is 542.6 x 247.3 um (134,194
um2, 2.19:1) and the lane 125.6 x 98.3 um (12,344 um2), both from the routed
layouts. From here an RTL change needs a reason from a report, a review or a
failing test, and revision B1 is made as an ECO on the routed databases.
