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
They come from ``reports/spares.rpt`` of each level's B1 run (run record
``runs/b1_eco_1.rst``).

.. list-table::
   :header-rows: 1

   * - Change
     - Instance
     - Cell
     - Location (um)
     - Function in B1
   * - (b) lane
     - ``spare_42_inv``
     - INVx1_ASAP7_75t_R
     - 33.318, 45.630
     - ``b1_slot_start_n``, the inverse of ``slot_start``
   * - (b) lane
     - ``spare_42_nor2``
     - NOR2x1_ASAP7_75t_R
     - 32.994, 45.630
     - ``history_advance``, the NOR of ``b1_slot_start_n`` and QN of
       ``sample_valid``
   * - (a) top, I
     - ``spare_94_nor3``
     - AOI211x1_ASAP7_75t_R
     - 274.590, 126.360
     - ``b1_bit0_i_n``, the NOR of ``sat_low_i``, ``sat_high_i`` and
       ``dns_bit0_i``
   * - (a) top, I
     - ``spare_94_inv``
     - INVx1_ASAP7_75t_R
     - 273.564, 126.630
     - ``b1_bit0_i``, bit 0 of I into A's repeater chain to ``dns_sum[24]``
   * - (a) top, Q
     - ``spare_95_nor3``
     - AOI211x1_ASAP7_75t_R
     - 274.590, 119.070
     - ``b1_bit0_q_n``, the NOR of ``sat_low_q``, ``sat_high_q`` and
       ``dns_bit0_q``
   * - (a) top, Q
     - ``spare_95_inv``
     - INVx1_ASAP7_75t_R
     - 273.672, 118.800
     - ``b1_bit0_q``, bit 0 of Q into A's repeater chain to ``dns_sum[0]``

The lane change uses two gates and the top change four, against a limit of
30 a change, which the scripts enforce.

In the lane, A's driver of ``history_advance`` (an AND4x2 about 50 um from
the history logic) keeps its place and now drives ``b1_slot_start``. The
``sample_valid`` register is an SDFH with QN alone, so the AND with
``slot_start`` is a NOR of the two inverted signals. Both spares come from
the group next to the loads, so that the AND4x2, the stronger cell, still
drives the long wire.

At the top, A drives each ``dns_sum`` bit-0 register through a gate next to
the crossbar (an AO21x2, ``_15845_`` for I and ``_15715_`` for Q) and a chain
of repair inverters about 260 um long to the register at the die's east
edge. The spare OR takes over the loads of that gate, which keeps its place
with no load, and the chain stays as it was. A first try on an earlier
build of A's top moved the register's D pin instead, which left a spare
INVx1 driving the whole wire: 373 ps of slew and -3.5 ps of setup slack at
SS on bit 0 of Q.

Slack of the changed paths
--------------------------

These are our own figures, not sign-off's. Each change script times the
paths in the same layout-tool session before and after the change, on the routed
database with its extracted wires: A's ``final.spef`` before, and the SPEF
extracted from B1's routes after. Both corners are loaded (SS for setup,
FF for hold), clocks are propagated and ``scan_en`` is held at 0. Each
figure is the worst path that passes through the changed nets into the
given endpoints, in ps (run record ``runs/b1_eco_1.rst``).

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
     - 303.5
     - 224.9
     - ``u_hold_gate.u_icg/ENA``
   * -
     -
     - hold, SS
     - 153.2
     - 206.2
     - ``write_pointer[5]`` D
   * -
     -
     - setup, FF
     - 587.6
     - 558.5
     - ``u_hold_gate.u_icg/ENA``
   * -
     -
     - hold, FF
     - 52.6
     - 74.5
     - history SRAM ``wen_in``
   * - (a) top, I
     - ``dns_sum[24]`` D
     - setup, SS
     - 217.0
     - 133.8
     - same
   * -
     -
     - hold, SS
     - 186.4
     - 223.4
     - same
   * -
     -
     - setup, FF
     - 498.5
     - 464.7
     - same
   * -
     -
     - hold, FF
     - 102.1
     - 116.6
     - same
   * - (a) top, Q
     - ``dns_sum[0]`` D
     - setup, SS
     - 246.0
     - 151.9
     - same
   * -
     -
     - hold, SS
     - 190.3
     - 253.8
     - same
   * -
     -
     - setup, FF
     - 500.1
     - 461.8
     - same
   * -
     -
     - hold, FF
     - 107.8
     - 135.0
     - same

Every change adds a gate or two to its paths, so setup loses and hold gains.
The lane's paths lose 79 ps at SS and keep 225 ps. At the top, bit 0 loses
83 ps on I and 94 ps on Q at SS. A's layout flow kept 100 ps of extra setup
margin on exactly these two registers (``BIT_ZERO_MARGIN``) for this change,
and the B1 figures stay well above the top's own worst slack. Most of the
loss is the spare INVx1 driving the 35 um from the old gate to the first
inverter of the chain: 91 to 97 ps with 170 to 183 ps of slew at SS, where
A's AO21x2 took 50 ps.

Spares in revision C
--------------------

Revision C is laid out afresh with B1's changes in its RTL, so it uses no
spare cell. The same spare step places its groups after global placement,
with the extra groups beside ``history_advance`` in the lane and beside the
``dns_bit0`` nets at the top, which C keeps as named nets, so a later
metal-only change of C has the same reach as B1's had on A. On C's routed
layouts (run record c_own_checks_1) the free spares make up 2.73% of the
lane's cell area with every point within 11.73 um of a group, and 3.98% of
the top's own cell area within 26.13 um. C keeps no bit-0 reserve for spare
gates, since B1's OR is already in its saturator, and bit 0 of I and Q has
+127.5 ps and +146.0 ps of setup slack at SS with that OR (run record
c_layout_1).
