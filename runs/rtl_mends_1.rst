Two RTL faults mended, and every revision laid out again
========================================================

Two faults at the top's ports were in the code that revisions A, B1, C and
D's top share.

* A ``SWAP`` request written before the lock was accepted, since the window
  was judged against ``SLOT``, which stands at 0 until the lock. The swap
  then waited for a slot that never came, ``SWAP.PENDING`` stayed 1, and the
  next tap-bank access held APB with ``pready`` low until ``rst_n`` or the
  streams started. ``STEP`` and ``SWAP`` are now refused with ``pslverr``
  until the lock (mcf_registers), and a tap access before the lock goes at
  once to the shadow bank.
* Four taps of -1 on samples of -32768 round to exactly +2^18 in Q, eight
  lanes to 2^21, and four boards to 2^23, one more than the 24-bit sum
  holds. The chain wrapped and the last board gave the negative limit for a
  positive full-scale sum. A lane's rounded contribution is now limited to
  2^18 - 1 (mcf_mac_sum), which changes no other value.

The rules are in the interface (Numbers; Where requests meet) and the
reference model. Commit a5349ad holds the RTL.

Bench
-----

The sign-off's design check allows 12 bench runs a configuration, and C
has 12, so the new checks went into two existing runs. ``taps`` now first
writes ``SWAP`` and ``STEP`` before the lock and expects ``pslverr`` and
``PENDING`` 0, then reads and writes tap words with a bound of 2,000 clk
cycles on each answer and reads the row back. ``saturate`` ends with the
case above: a last board with ``BOARD.DEPTH`` 3, an upstream Q of
0x60_0000, and Q = +32767 checked on every output of the new bank, besides
the model. Each fails on its planted fault (tb/faults), which puts the old
code back:

.. code-block:: text

   swap_before_lock.patch:   BENCH FAIL [773.3 ns, cycle 869] write of 00000004 to 0018 before the lock answered without pslverr
   contribution_limit.patch: BENCH FAIL [49132.0 ns, cycle 55266] full scale: slot 6819 output 0: dns_sum I 0 Q -32768
                             (000000ff8000), expected I 0 Q 32767 (000000007fff)

The same run then reports the held tap access:
``APB read of 8000 hangs: no pready within 2000 clk cycles``.

On the mended RTL both runs pass on A (889 ps) and on C's patched copy
(813 ps), with every other run of the two benches.

Layouts
-------

Both levels of A, C and D's top were laid out again from the new
synthesis, and B1's change scripts ran on A's new routed databases. Four
things needed a change in the flow on the way.

The lane's outline. The lane floorplan found its die from the synthesized
cells at 54%, and the mended lane came out 0.27 um wider, which moved every
top's floorplan (A's die 544.158 um wide, not 542.592 um). In D's tall
outline a spare group was then legalized away from its site, and the worst
distance to a group read 30.99 um against 30 um. The lane now keeps the
die found at RTL freeze (125.442 x 98.28 um, utilization 54.13% at the
floorplan), so its footprint and pins and the tops' floorplans are as
released, and the bump file of A's top came out unchanged.

C's top on global routes. Setup read -18.6 ps on the capture bus outputs
(``cap_out[112]``), with the registers' clocks at 735 ps against a port
reference at 624.5 ps. The constraints pick the register nearest the mean
clock arrival when they are read, which on the stage's load is before any
wire is estimated. On the routed clock that register sat about 65 ps before
the mean, and repair stalled on ``scan_out[2]``, whose delay lies mostly in
lane 7. C's top now reads its constraints again on the first global routes
(PORT_REFERENCE_ROUTED): -8.9 ps there, +18.9 ps in the flow's final
report.

D's top on global routes. Setup read -31.8 ps on ``ups_valid``, behind a
port buffer (BUFx2) that the flow held from repair and that drove 20 fF into
the alignment buffer's input register. A level that keeps its port buffers
now has setup repair take none out but may size them. Repair then stalled
at -17.7 ps on ``scan_out[0]`` (a lane's scan output), and the hold repair
that pads the reserved inputs left them -33.2 ps short. Told to go on to
the ends within reach (a setting of the router's own, tools/rev_d.mk), and
started from -40 ps on global routes, the routed repair brought D to
+1.5 ps in the flow. Reading the constraints again on global routes, as for
C, was tried on D first and gave -50.3 ps, so D does without it.

D's own timing at FF. Flat timing misses hold by 0.03 ps on
``ups_sum[9]`` and shift timing by 1.29 ps on four board-link inputs. These
are the paths whose setup at SS is D's worst (+3.9 ps), so the input hold
reserve cannot grow to cover them. Both are pending.

Figures
-------

Sign-off runs limited to the checks whose figures the run table records
(bench, size, placement, routing, power, slack, constrained, exceptions;
clocks and electrical too for D), made in the working build at commit
676440d. A top's power there leaves out its lanes, so the table adds eight
lanes at their own runs' power. The whole runs are in run record
signoff_clean_8.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps), 1.2 / now
     - Hold (ps), 1.2 / now
     - Cell area (um2), 1.2 / now
     - Wire (mm), 1.2 / now
   * - mcf_lane (A)
     - +34.0 / +31.9
     - +9.8 / +7.7
     - 2,576 / 2,522
     - 150.7 / 139.9
   * - bahia_mcf (A)
     - +29.6 / +22.3
     - +6.4 / +7.6
     - 3,459 / 3,573
     - 649.4 / 650.7
   * - mcf_lane_c
     - +32.8 / +35.0
     - +9.4 / +6.7
     - 2,604 / 2,574
     - 150.5 / 144.7
   * - bahia_mcf_c
     - +28.5 / +15.1
     - +7.1 / +1.1
     - 3,548 / 3,615
     - 648.5 / 665.8
   * - bahia_mcf_d
     - +16.0 / +3.9
     - +8.4 / +8.7
     - 3,189 / 3,460
     - 580.4 / 612.3

Release 1.2's figures are those of its clean run (run records
signoff_clean_5 and signoff_clean_7), but for D's wire length, which is
from the limited run of run record d_hold_1. B1's levels read as A's to
within 0.03 ps. D's setup fell by 12 ps on the board-link inputs, and its
cell area grew 9%, in hold buffers on the same inputs.

Not run here: the whole sign-off runs and the own checks other than D's
flat and shift timing, which the clean run makes.
