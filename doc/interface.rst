Interface
=========

This is what bahia-mcf shows at its ports and registers, and what the lane
partition ``mcf_lane`` shows at its own ports. The testbench is written from this
page and from the plan. Times are counted in cycles of ``clk`` unless a line
says ``pclk``.

Revision B1 differs from revision A in two places, the saturator's low clamp
and the history of a stream that misses samples. Both revisions are given
wherever they differ. Revision C has B1's function at every port and
register, with ``clk`` at 813 ps in place of 889 ps. Wherever this page says
B1, it holds for C too.

Numbers
-------

A sample is complex, 16-bit two's complement I in ``[31:16]`` and Q in
``[15:0]``. A tap holds an 8-bit unsigned delay and a 12-bit two's complement
coefficient for I and for Q, read as a fraction with 11 fractional bits
(``0x7FF`` is 2047/2048, ``0x800`` is -1). A partial sum is 48 bits, I in
``[47:24]`` and Q in ``[23:0]``, each 24-bit two's complement.

One lane's contribution to an output is computed exactly and rounded once:

.. code-block:: text

   P_I = sum over taps t of (C_I[t] * X_I[t] - C_Q[t] * X_Q[t])
   P_Q = sum over taps t of (C_I[t] * X_Q[t] + C_Q[t] * X_I[t])
   contribution = min((P + 1024) >>> 11, 2^18 - 1)   (per part, arithmetic shift)

where ``X[t]`` is the history sample that tap ``t`` selects. The limit changes
one value only: four taps at the positive extreme (coefficient -1 on a sample
of -32768 in both parts) round to exactly +2^18, and give 2^18 - 1 instead.
The most negative contribution is -(2^18 - 4). The contribution is
sign-extended to 24 bits and added into the passing sum modulo 2^24, so the
sums wrap and never saturate inside the chain. One lane contributes less than
2^18 in magnitude and one board less than 2^21, so four boards fit the 24-bit
range at full scale. Only the output saturator of the last board clamps.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Edge
     - Use
   * - ``clk``
     - in
     - south
     - core clock, 889 ps (A, B1) or 813 ps (C)
   * - ``rst_n``
     - in
     - south
     - clk-domain reset, active low, asynchronous assertion
   * - ``smpK_data[31:0]``, ``smpK_valid`` (K = 0..7)
     - in
     - west
     - sample stream of lane K; a sample is taken only at slot phase 0
   * - ``ups_sum[47:0]``, ``ups_tag[2:0]``, ``ups_valid``
     - in
     - west
     - upstream board's partial sums, one output a cycle
   * - ``dns_sum[47:0]``, ``dns_tag[2:0]``, ``dns_valid``
     - out
     - east
     - partial sums to the downstream board, or saturated outputs on the last
       board
   * - ``cap_in[255:0]``
     - in
     - west
     - capture memory bus
   * - ``cap_out[255:0]``
     - out
     - east
     - ``cap_in`` two cycles later
   * - ``pclk``, ``presetn``
     - in
     - south
     - APB clock, 10 ns, asynchronous to ``clk``, and its reset
   * - ``paddr[15:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``
     - in
     - south
     - APB3 request
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - south
     - APB3 response
   * - ``scan_en``, ``scan_in[5:0]``
     - in
     - south
     - scan shift enable and chain inputs
   * - ``scan_out[5:0]``
     - out
     - south
     - chain outputs

Scan chains 0 to 3 run through the eight lanes in lane order (each lane's chain
``c`` follows the previous lane's chain ``c``), chain 4 holds the top's own clk
registers and chain 5 its pclk registers. In functional mode ``scan_en`` is 0.

Slot timing
-----------

Every stream delivers one sample a slot of 8 cycles, and all streams share one
phase. After ``rst_n`` is released the slot timer waits for the first cycle in
which the ``smp0_valid`` port is 1. The earliest cycle that can lock is the one
that begins at the second rising edge of ``clk`` after ``rst_n`` rises. That
cycle is cycle 0 and starts slot 0. From then on the timer runs freely, the
slot phase of cycle ``n`` is ``n mod 8`` and its slot number ``n div 8`` (16
bits, wrapping). Sample ``s`` of stream K is the value at
``smpK_data`` in cycle ``8s`` while ``smpK_valid`` is 1. A valid at any other
phase is ignored and sets ``STATUS.PHASE_ERR``. Valids before the lock set no
flag, and in the lock cycle every stream's valid is taken. A stream whose valid is 0 in
cycle ``8s`` has no sample ``s``.

A board locks to its converter streams, so two boards fed by one converter
interface run the same slot phase after any reset of either one.

A slot lasts 8 cycles, so a lane takes at most 140.6 MS/s at 889 ps and
153.75 MS/s at 813 ps. Revision C runs from a 153.6 MS/s converter stream,
slower than its slots, so about one slot in 1,015 has no valid sample. Such
a gap slot is a stream with no sample ``s`` as above, and in B1 and C it
leaves every delay as it was. The streams must never deliver faster than one
sample a slot, because a second valid in a slot falls on another phase, is
ignored and sets ``STATUS.PHASE_ERR``.

Output ``o`` of slot ``s`` is

.. code-block:: text

   Y(s, o) = U(s, o) + sum over lanes K of contribution_K(s, o)

where ``U`` is the upstream board's output (zero on the first board) and lane
``K`` reads, for tap ``t``, row ``snapshot(s) * 8 + o`` of bank ``bank(s)`` and
sample number ``newest_K(s) - min(delay, DMAX(p, b))`` of its history.

- Revision A: ``newest_K(s) = s``. A stream with no sample in slot ``s`` stores
  a zero sample in its place.
- Revision B1: ``newest_K(s)`` is the number of valid samples that stream K
  delivered in slots 0 to ``s``, minus one. Delays count valid samples, and a
  slot without a sample repeats the previous slot's history.

This follows from each lane's history write pointer. In revision A the pointer
advances, and the history is written, at every slot start, so a gap in
``smpK_valid`` takes a place in the history as a zero. Until the gap is older
than a tap's delay, that tap of lane K reaches one valid sample less far back,
or reads the zero itself. In revision B1 the pointer advances, and the history
is written, only on a valid sample, so a gap changes no tap's delay. For
example, let stream 3 deliver samples in slots 97, 98, 99 and 101 and none in
slot 100. For slot 101 a tap of delay 1 on lane 3 reads the zero stored for
slot 100 on A and the sample of slot 99 on B1. For slot 100 a tap of delay 0
reads that zero on A and again the sample of slot 99 on B1. ``LANE_COUNT`` and
``LANE_FLAGS.MISSING`` behave alike in both revisions.

Samples from before the lock (the history memory keeps its contents over a
reset) give unspecified contributions, and so does any output of slots 0 to 31.

Latency
-------

The chain input register of the lane at chain position ``p`` holds output
``(s, o)`` in cycle ``8s + o + 12 + 4p + 8b``, where ``b`` is ``BOARD.LAG``. Every
hop, from one lane's ``psum_in`` port to the next lane's or to the ``dns`` port,
takes exactly 4 cycles. ``dns_*`` shows output ``(s, o)`` in cycle

.. code-block:: text

   8s + o + 43 + 8b

with ``dns_tag = o``. ``cap_out`` in cycle ``n + 2`` equals ``cap_in`` in cycle
``n``. While the clk domain is in reset the pass-through registers hold 0, from
the first rising edge of ``clk`` after ``rst_n`` falls.

The ``ups`` value present in cycle ``n`` reaches the chain input of position 0
in cycle ``n + DEPTH + 4``, where ``DEPTH`` is ``BOARD.DEPTH``. For two chained boards whose link carries the
``dns`` value of cycle ``m`` to the next board's ``ups`` port in cycle
``m + L - 1`` (so ``L = 1`` for a direct wire into our input register), the
downstream board needs ``8 * (b2 - b1) = 34 + L + DEPTH``. The smallest setting is
``b2 - b1 = ceil((34 + L) / 8)`` and ``DEPTH = 8 * (b2 - b1) - 34 - L``. For
``L = 1`` that is a lag of 5 slots more than the upstream board and a depth of 5.

Delay range
-----------

A lane at chain position ``p`` on a board with lag ``b`` reads its history
later than the first lane, so fewer old samples are still held. A tap's delay
is clamped to

.. code-block:: text

   DMAX(p, b) = 252 - b - floor(p / 2)

so a larger delay reads the oldest sample that the range allows. For ``b = 0``
the range is 252 at positions 0 and 1 and 249 at positions 6 and 7. Revision
B1 has the same range, counted in valid samples.

Outputs at the dns port
-----------------------

With ``CTRL.LAST`` at 0, ``dns_sum`` is the 48-bit sum. With ``CTRL.LAST`` at 1
each of I and Q is clamped to 16 bits and sign-extended to 24:

.. list-table::
   :header-rows: 1

   * - 24-bit value x
     - Revision A
     - Revision B1
   * - x > 32767
     - 32767
     - 32767
   * - x = -32768
     - -32768
     - -32767
   * - x < -32768
     - -32768
     - -32767
   * - otherwise
     - x
     - x

On revision B1 the range is symmetric, so -32768 never appears in I or Q on a
last board's ``dns_sum``.

``dns_valid`` follows the valid of the chain's source (``ups_valid`` through
the alignment buffer, or the first board's own start) and is 0 while ``rst_n``
is asserted (from the first rising edge of ``clk`` after ``rst_n`` falls), before
the lock, and for 256 cycles after a write to ``CTRL``,
``CHAIN``, or ``BOARD`` takes effect.

On the first board (``CTRL.FIRST`` = 1) the chain starts from a zero sum with
the valid set from the lock on; ``ups_*`` is not used. ``dns_valid`` rises 35
cycles after the lock, so the outputs of slots ``-1-LAG`` to -1 also leave
valid, with unspecified sums.

After every lock, ``dns_sum`` of the outputs of slots 0 to 31 is unspecified,
even where ``dns_valid`` is 1, so a check must not compare it. ``dns_valid``
and ``dns_tag`` keep their rules for these slots.

APB registers
-------------

The clk domain is in reset from the fall of ``rst_n`` until the second rising
edge of ``clk`` after it rises, and the pclk domain likewise with ``presetn``.

Accesses are 32 bits wide. An address that is not listed, or not a multiple
of 4, reads 0 and answers ``pslverr``, and a write there has no effect. A write
to a read-only register has no effect and no error. Read data is 0 whenever
``pslverr`` is 1. Every register but the tap banks lives in the clk domain
and is reset by ``rst_n``, the status flags included; ``presetn`` resets none.
Bits that a register does not list read 0 and ignore writes.

.. list-table:: Global registers
   :header-rows: 1
   :widths: 10 14 8 68

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D434631 (``MCF1`` in ASCII) in both revisions
   * - 0x0004
     - ``CTRL``
     - RW
     - [0] FIRST, [1] LAST. Reset 0.
   * - 0x0008
     - ``CHAIN``
     - RW
     - ``[3p+2:3p]`` lane at chain position p. Reset 0x00FAC688 (lane p at
       position p). A value that is not a permutation answers ``pslverr`` and
       is not taken.
   * - 0x000C
     - ``BOARD``
     - RW
     - [3:0] LAG in slots, [12:8] DEPTH of the alignment buffer. Reset 0.
   * - 0x0010
     - ``FADE``
     - RW
     - [15:0] PERIOD in slots (0: no steps; the counter still counts),
       [20:16] LAST snapshot index. Reset 0.
   * - 0x0014
     - ``STEP``
     - RW
     - [15:0] SLOT of a requested snapshot step, [31] PENDING (RO). Reset 0.
   * - 0x0018
     - ``SWAP``
     - RW
     - [15:0] SLOT of a requested bank swap, [31] PENDING (RO). Reset 0.
   * - 0x001C
     - ``STATUS``
     - RO, W1C
     - [0] LOCKED (RO), [1] PHASE_ERR, [2] TAG_ERR (both write 1 to clear).
       Only a tag whose valid is 1 is compared.
   * - 0x0020
     - ``SLOT``
     - RO
     - [15:0] slot number of the newest slot

``ID`` has no revision field, and neither B1 nor C changes it, so software
cannot tell the revisions apart by reading it.

.. list-table:: Lane registers, lane K at 0x4000 + 0x100 * K
   :header-rows: 1
   :widths: 10 14 8 68

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``LANE_INFO``
     - RO
     - [2:0] chain position, [15:8] DMAX, [18:16] lane number, [24:20]
       snapshot and [25] active bank of the newest slot
   * - 0x04
     - ``LANE_COUNT``
     - RO
     - [15:0] valid samples taken since reset, wrapping
   * - 0x08
     - ``LANE_FLAGS``
     - RO, W1C
     - [0] MISSING (a slot had no sample), [1] TAG_ERR (the chain input's tag
       was not the output the lane added). Only a tag whose valid is 1 is
       compared.

Tap bank words of lane K lie at ``0x8000 + 0x1000 * K + 4 * (row * 4 + tap)``,
``row`` = ``snapshot * 8 + output`` (0 to 255), ``tap`` 0 to 3. Each word is
``{delay[7:0], coef_i[11:0], coef_q[11:0]}``. APB reaches only the shadow bank,
the one that the newest slot does not use. With three MACs a lane ignores tap
3, which still reads back.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Tap writes of one row
     - The lane collects the four words of a row in any order. A word
       written again replaces the collected one, and the row is written into
       the shadow bank once all four taps are in. A write to another row
       starts a new collection and drops the words collected so far. Reading
       a tap word returns the bank's contents, not words still being
       collected.
   * - Tap access and bank swap
     - A swap is requested by writing ``SWAP.SLOT``. It is accepted when the
       block is locked (``STATUS.LOCKED``) and the slot lies 4 to 32767 slots
       after the newest slot (``SLOT``). Otherwise the write answers
       ``pslverr`` and does nothing, and so does a request while one is
       pending. Before the lock ``SLOT`` does not count, so no swap can be
       requested, and a tap-bank access goes at once to the shadow bank
       (bank 1 after ``rst_n``). Output ``(s, o)`` uses the new bank for every ``s`` from
       that slot on, in every lane. ``SWAP.PENDING`` stays 1 until 24 slots
       after the swap, and a tap-bank access made meanwhile waits (``pready``
       low) until it clears, so it reaches the new shadow bank and never meets
       a MAC read. Words collected before the swap complete into the new
       shadow bank.
   * - Snapshot step
     - ``STEP.SLOT`` is accepted as ``SWAP.SLOT`` is, so never before the
       lock. The snapshot index steps
       at the start of that slot in every lane, ``LAST`` wraps to 0, and a
       step of the fading timer in the same slot makes one step, not two.
       ``STEP.PENDING`` clears at that slot. An index above ``LAST`` counts
       on to 31 and then to 0.
   * - Fading timer
     - At the start of each slot after slot 0 a counter counts up by one. When
       ``PERIOD`` is not 0 and the counter reaches ``PERIOD``, the snapshot
       steps and the counter restarts at 0. A write to ``FADE`` is used from
       the next slot on. If ``PERIOD`` is written below the current count,
       the counter runs on through its 16-bit wrap before the next step.
   * - History read and write
     - Each history memory is written one full row (two samples) at a time,
       in a cycle in which no read of that lane meets the row. Reads of the
       newest samples that are not yet written are served from the lane's
       registers, so every delay up to ``DMAX`` returns the stated sample.
       On revision B1 a row holds two consecutive valid samples.
   * - Chain or board change in traffic
     - ``CTRL``, ``CHAIN`` and ``BOARD`` act at once in every lane and in the
       crossbar. Outputs in flight are then undefined, so ``dns_valid`` is 0
       for the following 256 cycles. After that every output is exact. A
       ``CHAIN`` or ``BOARD`` write can set ``LANE_FLAGS.TAG_ERR`` from the
       sums in flight; ``STATUS.TAG_ERR`` ignores the 256 cycles.
   * - APB access during a clk reset
     - While ``rst_n`` is asserted every access answers ``pslverr`` and has
       no effect. The first access after the reset ends is served normally.
   * - clk reset in traffic
     - The clk domain returns to its reset state, unlocks, and locks again on
       the next ``smp0_valid``. ``SLOT`` restarts at 0. Tap banks and history
       keep their contents, and bank 0 is active again.
   * - pclk reset
     - ``presetn`` clears the APB side of the bridge. ``pready`` is 0 while
       ``presetn`` is asserted. An access that the clk side had already
       started completes there and its answer is dropped; the next access
       waits for it. The datapath keeps running.
   * - Two APB requests
     - APB serves one access at a time, so accesses take effect in their bus
       order.

Lane ports
----------

``mcf_lane`` has one parameter, ``MACS_PER_LANE`` (3 or 4, default set in the
plan). Its inputs are registered inside the lane before use, apart from the
static configuration.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Use
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronous reset, active low, from the top's synchronizer
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - scan
   * - ``smp_data[31:0]``, ``smp_valid``
     - in
     - sample from the top's input register; valid only at slot phase 0
   * - ``slot_phase[2:0]``, ``slot_number[4:0]``, ``slot_locked``
     - in
     - the top's slot timer, the same in every lane; the lane needs only the
       low five bits of the slot number, which index its slot table
   * - ``slot_step``, ``slot_swap``
     - in
     - 1 at phase 0 of a slot that starts a requested step or swap
   * - ``fade_period[15:0]``, ``fade_last[4:0]``
     - in
     - fading timer settings
   * - ``board_lag[3:0]``, ``chain_pos[2:0]``, ``lane_id[2:0]``
     - in
     - static settings of this lane
   * - ``psum_in_sum[47:0]``, ``psum_in_tag[2:0]``, ``psum_in_valid``
     - in
     - chain input from the crossbar's destination register
   * - ``psum_out_sum[47:0]``, ``psum_out_tag[2:0]``, ``psum_out_valid``
     - out
     - chain output, straight from the lane's sum register
   * - ``cfg_in_valid``, ``cfg_in_write``, ``cfg_in_lane[2:0]``,
       ``cfg_in_addr[11:0]``, ``cfg_in_data[31:0]``, ``cfg_in_done``,
       ``cfg_in_err``
     - in
     - config ring request arriving at this lane
   * - ``cfg_out_*`` (the same fields)
     - out
     - config ring leaving this lane, from registers

The slot inputs arrive in every lane in the same cycle. ``slot_phase`` is 0 in
cycle ``8s + 1`` and ``slot_number`` is ``s mod 32`` from that cycle, so the lane sees
phase 0 one cycle after the port; ``smp_data`` and ``smp_valid`` hold sample
``s`` in cycle ``8s + 1``.

Config ring
-----------

The ring runs from the bridge through lanes 0 to 7 and back, with an input and
an output register in each lane and one register of the top between lanes 3
and 4. A request travels with ``done`` at 0. The lane whose number equals
``cfg_lane`` does the access, sets ``done``, puts read data in ``data``, and
sets ``err`` for an address it does not have. ``cfg_addr[11]`` selects the tap
bank (``addr[9:0]`` is the word, row * 4 + tap) over the lane registers
(``addr[7:0]`` is the byte offset). A lane holds a request in its register
while a tap-bank read is outstanding, so the ring carries one request at a
time and its order is the bus order.

A tap access for the bank that the lane's MACs still read waits in the input
register until they have left that bank, and then completes as usual. A
write that only adds a word to the collection does not wait. A tap access
that arrives in the cycle of ``slot_swap`` may reach either bank; the top
never sends one then. After a swap the MACs stay on the old bank for ``4 * chain_pos + 8 * board_lag``
cycles, 148 at most.
The top never sends such an access, because it holds tap accesses for 24
slots after a swap, but the lane does not rely on that.
