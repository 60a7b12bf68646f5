Derivative D, input hold with LVT hold buffers and resized clock leaves
=======================================================================

Release 1.4 left D's top unsigned: the project's flat timing missed hold at
FF by 0.03 ps and its shift timing by 1.29 ps on board-link inputs, whose
setup at SS was D's worst (+3.9 ps in the sign-off), with RVT hold buffers
and a 12 ps input hold reserve (run record signoff_clean_9). Trial d2 of
run record c_hold_1, with LVT hold buffers and a 16 ps reserve, passed both
checks with +6.48 ps but failed the sign-off's clock slew at TT on one
gated leaf of the alignment buffer, whose driver's faster flavour still
read 72.75 ps there. This record is the fix of that leaf and the layout it
gives. It was made in the working build on 2026-12-24 between 02:45 and
03:30 UTC, after the clean run of release 1.4.

Clock leaves sized up on the routed database
--------------------------------------------

A probe script on d2's routed database (7_route.odb; not kept, since the
same steps now stand in D's clock leaf stage) listed the leaf drivers whose
register clock pins read over 50 ps at TT on extracted wires, sized each up
two LVT buffer sizes, took the fillers out, legalised, took the wires of
the touched nets off, routed them again globally and in detail, and put
the fillers back:

.. code-block:: text

   clock leaf port_clock_delay4_315499: BUFx3_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, 52.4 ps at TT
   clock leaf clkbuf_leaf_3__04772_: BUFx4_ASAP7_75t_L to BUFx8_ASAP7_75t_L, 78.0 ps at TT
   clock leaf clkbuf_leaf_7__04778_: BUFx4_ASAP7_75t_L to BUFx8_ASAP7_75t_L, 59.4 ps at TT
   clock leaf port_clock_delay4_1315509: BUFx3_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, 70.8 ps at TT
   clock leaf port_clock_delay4_1515511: BUFx3_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, 63.0 ps at TT
   clock leaf port_clock_delay4_1715513: BUFx3_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, 51.9 ps at TT

The detailed route ended with no violation, and the worst register clock
pin read 48.0 ps at TT. No leaf was then over the 55 ps of the flavour
swaps. Four of the six drive port registers behind D's routed clock step,
so the port clocks moved: the flow's final setup at SS fell from +17.5 ps
(d2) to +3.6 ps, hold stayed +6.6 ps with the reserve counted.

Commit d921429 puts these steps at the head of D's clock leaf stage
(flow/bahia_mcf_d/7_eco_select.tcl, ``ECO_RESIZE_SLEW`` = 50 ps at TT,
writing 7_resize.odb, which the final stage reads), and sets D's reserve
to 16 ps and its hold buffers to LVT (flow/bahia_mcf_d/settings.tcl).
``make d-top-final`` with those scripts sized the same six leaves and gave
a final GDS equal byte for byte to the probe's layout (sha256
2dc5e6173530).

Checks of that layout
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - release 1.4 layout
     - commit d921429
   * - flat timing SS: setup / hold
     - +14.70 / +26.77 ps
     - +3.53 / +25.55 ps
   * - flat timing FF: hold
     - -0.03 ps
     - +6.48 ps
   * - shift timing SS / FF: hold
     - +26.77 / -1.29 ps
     - +25.55 / +6.48 ps
   * - sign-off setup / hold (limited run)
     - +3.9 / +8.7 ps
     - +13.1 / +7.0 ps
   * - sign-off clocks, electrical (limited run)
     - pass
     - pass
   * - cell area, hold buffers (at ports)
     - 3,460.2 um2, 5,114 (3,120)
     - 3,436.1 um2, 5,579 (3,426)

The sign-off run was limited to size, placement, routing, power, slack,
constrained, exceptions, clocks and electrical (9 passed, about 10 minutes); its figures
updated runs/signoff.csv for ``bahia_mcf_d`` (release 1.4's figures stay in
its commit): cell area 3,436.1 um2, wire 624.2 mm,
setup +13.1 ps, hold +7.0 ps, and power 577.6 mW (the top's own 23.6 mW,
which a limited run gives without the lanes, and eight lanes at 69.25 mW).

D's flat setup at SS is now thin: +3.53 ps, on the paths whose hold the
reserve pads. The two own checks pass on this layout, but D's whole
sign-off run (a release run), its other own checks (four-state, scan shift,
routed equivalence, views against flat, hand-off, targets, spares, drop)
and a clean ``make signoff`` were not run on it, so D is not signed off at
this commit, and its two rows stay in signoff/pending until such a run.
