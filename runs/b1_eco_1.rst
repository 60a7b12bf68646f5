Revision B1 as metal-only changes on revision A's routed databases
==================================================================

B1's two changes were made on A's final databases of both levels with spare
cells that A placed, routed again from M2 up, and signed off at both levels.
The scripts are ``eco/b1/lane_eco.tcl``, ``eco/b1/top_eco.tcl`` and
``eco/b1/common.tcl``, run by the targets of ``tools/eco.mk`` (see
``tools/README.rst`` for the tools). The cells, places and slacks are in
``doc/spare_cells.rst``.

What ran
--------

The lane change ran on A's lane as it stands in ``build/mcf_lane``, and the
top change on A's top with the new grid and clock tree (its final database
of 22:52 in ``build/bahia_mcf``). Other work in the checkout had edited A's
flow files, so every B1 make call was given ``-o`` for A's final files, to
keep make from rebuilding A in the middle of the run::

    make -o build/mcf_lane/layout/final.odb ... b1-lane-eco b1-views
    make -o build/bahia_mcf/layout/final.odb ... b1-top-eco
    make ... B1_THREADS=4 b1-dry-run b1-equiv-routed
    signoff run signoff/mcf_lane_b1.toml -j 4 --record --out build/b1/signoff/mcf_lane
    signoff run signoff/bahia_mcf_b1.toml -j 4 ... --out build/b1/signoff/bahia_mcf

Each change script takes under a minute (lane 11 s, top 41 s with the GDS).
The change scripts' logs end so:

.. code-block:: text

   b1: change b uses 2 spare gates
   b1: router markers 0
   b1: signal wires and patches on M1: 0

   b1: change a uses 4 spare gates
   b1: router markers 0
   b1: signal wires and patches: 0 on M1, 0 on M8, 0 on M9

What changed in the layout
--------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Spares used
     - Nets rewired
     - Nets routed again (DEF)
     - Cells, special nets, pins
   * - lane
     - 2 (INVx1, NOR2x1)
     - 5
     - 6
     - unchanged
   * - top
     - 4 (2 AOI211x1, 2 INVx1)
     - 14
     - 34
     - unchanged

The nets routed again count every net whose routing differs between A's and
B1's DEF, from a comparison of the two files. Beyond the rewired ones the
router moved one neighbour in the lane and 20 at the top. A's fill stays as
it was, since no spare moved. The [frozen] check of both sign-off runs gave
``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0`` with
``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline`` and
``ports`` unchanged, and ``nets_rerouted`` 6 in the lane and 34 at
the top.

A trial with ``layers = ["M1"]`` in [frozen] failed on four V1 vias
(``VIA12 new at 48.573 92.925`` and three more), since a V1 via is counted
on both its layers. The vias' M1 enclosures lie within the cells' M1 pins:
a KLayout XOR of layers 19/0 (M1) and 18/0 (V0), run once outside make on the
merged shapes of A's and B1's GDS, found no difference at either level,
and the hand-off's own XOR through M1 passed on both levels
(``runs/handoff_1.rst``). The sign-off configurations therefore leave
``layers`` out.

Equivalence
-----------

``make b1-equiv-routed`` proved both routed netlists equal to the patched
RTL, with scan_en at 0 and the scan outputs taken off both sides. As a
control, the same targets on A's routed netlists must fail, and did.

.. list-table::
   :header-rows: 1

   * - Proof
     - Result
   * - lane, B1 routed netlist against B1 RTL
     - EQUIVALENT (exit 0), 6 SRAM boxes, 1 min 51 s
   * - top, B1 routed netlist against B1 RTL
     - EQUIVALENT (exit 0), 8 lane boxes, 17 s
   * - lane, A routed netlist against B1 RTL
     - NOT-EQUIVALENT (exit 1), first at the history SRAM's ``wen_in``
   * - top, A routed netlist against B1 RTL
     - NOT-EQUIVALENT (exit 1), first at ``dns_sum[0]``

Sign-off
--------

The lane took four runs. The first had A's bench on B1's RTL, before the B1
bench landed, and failed six of its bench runs, as it should (for example
``saturate``: ``expected I -32768 Q 1000 ... seen I -32767``). The second,
with the patched bench, failed only ``coverage``: the bench copy in
``build/b1/tree`` was made again while the run read it, and ``coverage`` on
its own passed once it settled. The third failed only ``record``, since
``runs/signoff.csv`` had no rows for ``mcf_lane_b1``, and the fourth ran with
``--record``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mcf_lane_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top took two runs, after the lane had passed and with A's top settled
at its last rebuild. The first left ``drc`` and ``record`` out and passed
every other check, ``levels`` among them, which read the lane's passing
report. The second ran whole with ``--record`` in 68 minutes, with ``drc``
ending 4090 s in, on a machine loaded by other runs:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bahia_mcf_b1: 30 passed; not applicable: antenna, rebuilt, faults, record

The rows that both ``--record`` runs wrote are committed in
``runs/signoff.csv``, and the make targets run without it, as A's do.

.. list-table:: Figures of the passing runs
   :header-rows: 1

   * - Figure
     - Lane A
     - Lane B1
     - Top B1
   * - setup slack (ns)
     - 0.033995
     - 0.033997
     - 0.029573
   * - hold slack (ns)
     - 0.00978
     - 0.00978
     - 0.006416
   * - wire length (um)
     - 150,677
     - 150,739
     - 649,437
   * - power (mW)
     - 63.39
     - 63.39
     - 531.61
   * - static drop (%)
     - 0.20
     - 0.20
     - 2.22 (VDD), 2.12 (VSS)

Lane A is the recorded run in ``runs/signoff.csv``. The rebuilt A top has no
sign-off run yet to set beside B1's, and its own final report gives 28.5 ps
of setup and 7.9 ps of hold slack (scan_en at 0) from the flow's timing.
Neither level's worst path runs through a change, and bit 0 at the top
keeps 134 and 152 ps at SS.

What failed on the way
----------------------

At the top, the first script moved each ``dns_sum`` register's D pin to the
spare OR. In A a chain of repair inverters about 260 um long drives that
pin, so a spare INVx1 ended up driving the whole wire, with 373 ps of slew
and -3.5 ps of setup slack at SS on bit 0 of Q (on the first build of A's
top). The script now hands the loads of A's bit 0 gate to the spare OR and
keeps the chain. Two ways of choosing the spares were then compared. Spares
nearest the middle of the flag drivers and the chain put I and Q into each
other's group on one build of A's top. Spares nearest the chain's first
cell, 35 um from the old gate on the last build, left the NOR with the
flags' long wires (112 and 126 ps of setup at SS). Spares beside the old
gate gave 134 and 152 ps, and the script keeps that choice.

Scan shift
----------

The project's scan shift check (``checks/scan_shift.py`` through
``tools/check.mk``) ran once on the B1 netlists, given in place of A's with
``SCAN_SHIFT=build/b1/scan_shift`` and the two netlist variables. Every
chain of both levels shifted its pattern through:

.. code-block:: text

   517 shifted bits compared
   SCAN PASS
   6897 shifted bits compared
   SCAN PASS

Not checked
-----------

No flat timing of the B1 top with its lanes was run (``make flat-timing``
reads A's files). B1's DRC ran as part of the sign-off on the deck's sampled
windows only (36 of 130 in the lane, 275 of 1,375 at the top). The GDS XOR
of layers 19/0 and 18/0 above was a one-off and is not a kept check.
