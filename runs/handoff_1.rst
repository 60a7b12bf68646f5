Hand-off views, XOR through M1 and spare reports
================================================

This run wrote the top's own LEF and Liberty for revisions A and B1, filled
the hand-off folders of both levels and both revisions, compared A's and
B1's GDS through M1 and reported the spare cells of every level. It ran
while this record's commits (dc495d4 onwards) went in, and each folder's
MANIFEST names the commit it was written at. The top was rebuilt with its
new power grid and clock tree while the run went on, and B1's top was made
again on it, so the top's steps ran twice. The layouts were these:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Layout
     - Files, GDS checksum (sha256, first digits)
     - Made by
   * - A, first
     - ``build/{mcf_lane,bahia_mcf}/layout/final.*`` of 19:47 and 19:50,
       lane e3c4d6d9, top 42d3ce67
     - the rebuild of *top_signoff_1*, frozen RTL (0f7152d)
   * - B1, first
     - ``build/b1/{mcf_lane,bahia_mcf}/layout/final.*`` of 21:55 and 21:56,
       lane 82dd7ed5, top 86ae91db
     - the B1 ECO targets on A's databases (85474b4)
   * - A, rebuilt top
     - ``build/bahia_mcf/layout/final.*`` of 22:25, top 84e38047
     - the top's rebuild with the new grid and tree, on the same lane
   * - B1, rebuilt top
     - ``build/b1/bahia_mcf/layout/final.*`` of 22:41, top 8935a9f3
     - the B1 ECO on the rebuilt top, on the same B1 lane

The layouts were taken as they stood. Their sources are newer than the
databases, so a plain ``make handoff`` would have rebuilt both levels of A
from synthesis, and we ran the targets with ``-o`` on every layout file and
lane view instead. The hand-off folders now hold the rebuilt tops and the
lanes above. A's top was built once more from 22:50 to 22:53 (GDS 2eaa0a6c),
after these runs, and nothing here covers that layout.

Top views
---------

``make top-views`` and ``make top-views-b1`` ran ``flow/bahia_mcf/views.tcl``
once for each corner, 4 threads each, in 4 to 9 s a session. Each session
dropped the one ``set_driving_cell`` line from its copy of the constraints.
The fast view carries fast delays (below), so the corners did not mix.

.. list-table:: Clock tree paths of the top's views at zero input slew (ps)
   :header-rows: 1

   * - View
     - clk early
     - clk late
     - pclk early
     - pclk late
   * - A first, SS
     - 576.5
     - 688.8
     - 183.3
     - 202.8
   * - A first, FF
     - 310.5
     - 379.2
     - 95.5
     - 111.4
   * - A rebuilt, SS
     - 673.4
     - 759.6
     - 201.1
     - 210.7
   * - A rebuilt, TT
     - 478.6
     - 545.0
     - 140.6
     - 148.7
   * - A rebuilt, FF
     - 361.6
     - 420.5
     - 105.2
     - 113.6
   * - B1 rebuilt, SS
     - 673.4
     - 759.6
     - 201.1
     - 210.7

The rebuilt top has the first one's outline, and its pins lie on the same
edges, layers and spans. Its M9 supply straps are now 125 a rail, 1.16 um
wide at 4.32 um pitch, in place of 62 and 63 at 1.6 um and 8.64 um. B1's top
LEF is identical to A's but for its header, both times, and B1's lane LEF is
identical to A's.

Each session warned that exceptions written with ``-to`` are left out of the
model (the clk and pclk crossing bounds of the common constraints), and that
some lane pins of the top (``cfg_in_valid`` with ``scan_in[1]`` of six lanes,
and the tied ``lane_id`` pins) may switch together in ways a model cannot
show. Neither changes a port arc.

Hand-off folders
----------------

``make handoff-a handoff-b1`` filled ``build/handoff/{A,B1}/{mcf_lane,bahia_mcf}``
with ten files each and a ``MANIFEST`` of their checksums and sources. The
SDCs in every folder are the ones in ``constraints/``, since B1 changes no
constraint.

XOR through M1
--------------

Every layer below V1 and M2 was compared, 20 of them at both levels (wells,
fins, gate, active, selects, LIG, LISD, V0, M1 with its pins, the Vt and SDT
markers, cell boundaries, blockages and the die area), with their labels
and the placement of every cell that is not a router's via.

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Run
     - Result
     - Time and figures
   * - ``xor-lane``, A against A
     - PASS
     - 40 s, 160,151 placements
   * - ``xor-lane``, A against one NAND2 moved by 54 nm
     - FAIL
     - 87 differences on 17 layers and one placement
   * - ``xor-lane``, A against one 36 nm M1 square added
     - FAIL
     - 1 difference, on 19/0 only
   * - ``xor-lane``, A against B1
     - PASS
     - 160,151 placements
   * - ``xor-top``, A against A, first top
     - PASS
     - 9 min 15 s, 1,166,213 placements
   * - ``xor-top``, A against B1, first tops
     - PASS
     - about 9 min, 1,166,213 placements
   * - ``xor-top``, A against B1, rebuilt tops
     - PASS
     - about 9 min, 1,165,106 placements
   * - ``xor-top``, A against one INVx1 moved by 54 nm inside the lane cell
     - FAIL
     - 570 differences on 16 layers, eight times over, and one placement

The failing run on the moved cell ended so:

.. code-block:: text

     placements  160151 and 160151 (instances of every cell but the router's vias, by parent, cell, position and orientation)
     placements DIFFER: 1 only in the first, 1 only in the second
         only in the first: mcf_lane/NAND2x1_ASAP7_75t_L at (62.58600, 81.54000) turned 0
         only in the second: mcf_lane/NAND2x1_ASAP7_75t_L at (62.64000, 81.54000) turned 0
     differences written to build/handoff/checks/xor_mcf_lane.gds
   gds xor of mcf_lane: FAIL (87 differences)
   make: *** [checks/checks.mk:92: xor-lane] Error 1

Ahead of that, 17 layers had differences in the cell's footprint, the
labels of its pins among them.

At the top the inverter moved in all eight lanes, and the check named it
once, as ``mcf_lane/INVx1_ASAP7_75t_R`` at (67.662, 49.140) against
(67.716, 49.140).

One more run of ``xor-top`` began while B1's top was being made again on
the rebuilt A, and read a B1 GDS of 22:36 that its own DEF of 22:41 then
replaced. It reported 1,160,476 label differences on 1/251 before we stopped
it, and the rerun on the settled files is the one in the table.

A missing file, a LEF in place of a GDS, an empty file and
a missing layer map each stopped the check as unable to run (exit 2). The
mutants were made with KLayout in ``build/h_handoff``. Most of the top's
time goes into flattening the labels of the eight lanes.

Spare reports
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 14 22

   * - Level
     - Groups
     - Free spare area (um2)
     - Cell area (um2)
     - Share
     - Worst distance
   * - lane, A
     - 43
     - 60.81
     - 2,515.60
     - 2.42%
     - 12.53 um at (123.28, 96.12)
   * - top, A first
     - 96
     - 135.77
     - 3,236.69
     - 4.19%
     - 26.13 um at (171.25, 9.72)
   * - lane, B1
     - 43
     - 60.68
     - 2,515.60
     - 2.41%
     - 12.53 um
   * - top, B1 first
     - 96
     - 135.33
     - 3,236.69
     - 4.18%
     - 26.13 um
   * - top, A rebuilt
     - 96
     - 135.77
     - 3,297.25
     - 4.12%
     - 26.21 um at (171.32, 9.72)
   * - top, B1 rebuilt
     - 96
     - 135.33
     - 3,297.25
     - 4.10%
     - 26.21 um

Every level passes 2% and 30 um. B1 uses ``spare_42_nor2`` and
``spare_42_inv`` in the lane and ``spare_94_nor3``, ``spare_94_inv``,
``spare_95_nor3`` and ``spare_95_inv`` at the top, on both tops, the cells
that the dry run planned. The placed layouts' own figures were 2.59% and
11.96 um in the lane and 5.21% and 25.72 um at the top (*own_checks_1*). The
shares are lower
here because the tree and repairs added cell area after placement, and the
distances a little higher because the report measures along every row edge
up to the rows' ends, where the flow's report takes points 1 um apart on
each row's middle. Over the rows' area the exact figure is at most 0.14 um
above the reported one.

The report was seen to fail on two copies of the lane's DEF:

.. code-block:: text

   spare report of mcf_lane: FAIL, cannot run: no spare cells in the design
   spare report of mcf_lane: FAIL (share 0.90 % is under 2.00 %; a row point lies 76.61 um from the nearest group)

The first has every spare cell taken out, the second keeps only the groups
east of x = 70 um.

Not checked
-----------

- Everything here stands on the layouts above. When the top is rebuilt, or
  B1 is made again, ``make top-views top-views-b1 handoff``, the XORs and the
  spare reports have to run again.
- The views were not compared against flat timing of the top, and the
  top's views have not been read by any parent.
- The report does not measure the extra groups near the B1 nets (15 um),
  which the layout flow reports at placement.
- The hand-off SDCs source ``/opt/signoff/sdc.tcl`` for their port
  references, which the folders do not carry.
