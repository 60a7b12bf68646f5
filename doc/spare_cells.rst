Spare cells in revision B1
==========================

Revision B1 is built from revision A's routed databases by rewiring spare
cells that A's placement left in every level. No cell is added, moved or
resized, and M1 and everything below it stay as A drew them, so only the
masks from V1 up change. This note lists the spares that each B1 change
took, what they now do, and the slack of the paths they sit on.

Spare groups
------------

``flow/common/spares.tcl`` places groups of small cells after global
placement. A group holds a NAND2, NOR2, INV, AOI21, AOI22, AOI211, XOR2,
AO22 and an SDFH scan flop, all x1 and RVT, with a tie-high and a tie-low
cell. Every input sits on the group's own tie nets (``spare_N_zero``, and
``spare_N_one`` for the AOI211's A2 pin), so the AOI211 is a three-input NOR
as it stands. The lane has 43 groups, 42 on a lattice and one beside the
loads of ``history_advance``. The top has 96 groups over the spine and
channels, two of them beside the ``dns_bit0`` nets of I and Q.

The change scripts (``eco/b1/lane_eco.tcl`` and ``eco/b1/top_eco.tcl``) take
the kept nets by name and find their drivers and loads by query. For each
gate they take the nearest free spare of the right type, where free means
that every input is still on its group's tie nets and the output drives
nothing. In the lane both gates are taken nearest the middle of the loads
of ``history_advance``. At the top the inverter is the one nearest A's bit 0
gate, whose place the spares take over, and the NOR the one nearest the
inverter. Either way both gates of a change come from one group.

Cells used
----------

The locations are the lower-left corners of the cells in um, as placed in A.
They come from ``reports/spares.rpt`` of each level's B1 run in the clean
run of release 1.3 (run record ``runs/signoff_clean_8.rst``; the first B1
layouts are in ``runs/b1_eco_1.rst``).

.. list-table::
   :header-rows: 1

   * - Change
     - Instance
     - Cell
     - Location (um)
     - Function in B1
   * - (b) lane
     - ``spare_19_inv``
     - INVx1_ASAP7_75t_R
     - 95.148, 41.040
     - ``b1_slot_start_n``, the inverse of ``slot_start``
   * - (b) lane
     - ``spare_19_nor2``
     - NOR2x1_ASAP7_75t_R
     - 95.040, 40.770
     - ``history_advance``, the NOR of ``b1_slot_start_n`` and QN of
       ``sample_valid``
   * - (a) top, I
     - ``spare_94_nor3``
     - AOI211x1_ASAP7_75t_R
     - 271.728, 126.360
     - ``b1_bit0_i_n``, the NOR of ``sat_low_i``, ``sat_high_i`` and
       ``dns_bit0_i``
   * - (a) top, I
     - ``spare_94_inv``
     - INVx1_ASAP7_75t_R
     - 270.540, 126.360
     - ``b1_bit0_i``, bit 0 of I into A's repeater chain to ``dns_sum[24]``
   * - (a) top, Q
     - ``spare_95_nor3``
     - AOI211x1_ASAP7_75t_R
     - 277.668, 118.800
     - ``b1_bit0_q_n``, the NOR of ``sat_low_q``, ``sat_high_q`` and
       ``dns_bit0_q``
   * - (a) top, Q
     - ``spare_95_inv``
     - INVx1_ASAP7_75t_R
     - 276.534, 118.800
     - ``b1_bit0_q``, bit 0 of Q into A's repeater chain to ``dns_sum[0]``

The lane change uses two gates and the top change four, against a limit of
30 a change, which the scripts enforce.

In the lane, A's driver of ``history_advance`` keeps its place and now drives ``b1_slot_start``. The
``sample_valid`` register is an SDFH with QN alone, so the AND with
``slot_start`` is a NOR of the two inverted signals. Both spares come from
the group next to the loads, so that A's driver, the stronger cell, still
drives the long wire.

At the top, A drives each ``dns_sum`` bit-0 register through a gate next to
the crossbar (``_15813_`` for I and ``_15683_`` for Q) and a chain of repair
inverters to the register at the die's east edge. The spare OR takes over
the loads of that gate, which keeps its place with no load, and the chain
stays as it was. A first try on an earlier build of A's top moved the
register's D pin instead, which left a spare INVx1 driving the whole wire:
373 ps of slew and -3.5 ps of setup slack at SS on bit 0 of Q.

Slack of the changed paths
--------------------------

These are our own figures, not sign-off's. Each change script times the
paths in the same layout-tool session before and after the change, on the routed
database with its extracted wires: A's ``final.spef`` before, and the SPEF
extracted from B1's routes after. Both corners are loaded (SS for setup,
FF for hold), clocks are propagated and ``scan_en`` is held at 0. Each
figure is the worst path that passes through the changed nets into the
given endpoints, in ps, from ``reports/slack.rpt`` of each level's B1 run
(run record ``runs/signoff_clean_8.rst``).

.. list-table::
   :header-rows: 1

   * - Change
     - Endpoints
     - Check
     - A (ps)
     - B1 (ps)
     - Worst endpoint in B1
   * - (b) lane
     - 13 loads of ``history_advance``
     - setup, SS
     - 348.3
     - 256.3
     - history SRAM ``wen_in``
   * -
     -
     - hold, SS
     - 152.2
     - 214.4
     - ``write_pointer[2]`` D
   * -
     -
     - setup, FF
     - 599.0
     - 563.7
     - history SRAM ``wen_in``
   * -
     -
     - hold, FF
     - 54.4
     - 80.7
     - history SRAM ``wen_in``
   * - (a) top, I
     - ``dns_sum[24]`` D
     - setup, SS
     - 218.6
     - 146.4
     - same
   * -
     -
     - hold, SS
     - 184.2
     - 223.6
     - same
   * -
     -
     - setup, FF
     - 486.2
     - 455.9
     - same
   * -
     -
     - hold, FF
     - 108.8
     - 124.4
     - same
   * - (a) top, Q
     - ``dns_sum[0]`` D
     - setup, SS
     - 220.4
     - 100.9
     - same
   * -
     -
     - hold, SS
     - 172.3
     - 252.2
     - same
   * -
     -
     - setup, FF
     - 485.9
     - 455.9
     - same
   * -
     -
     - hold, FF
     - 94.8
     - 130.5
     - same

Every change adds a gate or two to its paths, so setup loses and hold gains.
The lane's paths lose 92 ps at SS and keep 256 ps. At the top, bit 0 loses
72 ps on I and 120 ps on Q at SS. A's layout flow kept 100 ps of extra setup
margin on exactly these two registers (``BIT_ZERO_MARGIN``) for this change,
and the B1 figures stay well above the top's own worst slack. Most of the
loss is the spare INVx1, which drives the wire from the old gate to the
first inverter of the chain where A's gate was a stronger cell.
