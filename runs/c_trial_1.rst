Revision C trial: synthesis and placement at 813 ps
===================================================

Before any other work on the 1.23 GHz grade we synthesized both levels of
revision C (B1's patched sources, ``make c-synth``) at 813 ps and placed them
on revision A's floorplan, with scan flops, clock gates, 5% OCV and 27 ps of
setup uncertainty in the constraints (``make c-lane-place c-top-place``, the
top on C's lane views). The question was whether the MAC adder and the
board_lag paths close within the 35% SLVT cap, or need a pipeline stage in
C's RTL. They close, so C's RTL is B1's unchanged.

The lane's outline and pins and the top's pins come from A's floorplan DEFs
(``OUTLINE_DEF``), so the cores, macro places, taps and grids are A's. The
lane's core is 121.122 x 93.960 um at 54.46% before placement (A: 54.01%).

Figures
-------

Synthesis figures are the synthesis tool's estimate of the layout. Placement
figures are the flow's own timing at SS with ideal clocks
(``reports/2_place.metrics`` and ``3_place.rpt``). Revision A's column is the
same step of A's flow, built in the same checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - C lane
     - A lane
     - C top
     - A top
   * - clock
     - 813 ps
     - 889 ps
     - 813 ps
     - 889 ps
   * - synthesized cells
     - 13,959
     - 13,099
     - 9,850
     - 9,900
   * - SLVT share after synthesis
     - 19.4%
     - 23.5%
     - 3.8%
     - 0.4%
   * - synthesis estimate
     - met by 7 ps
     - met by 6 ps
     - met by 0 ps
     - met by 2 ps
   * - cells as placed
     - 15,912
     - 15,367
     - 18,479
     - 18,309
   * - SLVT share as placed
     - 3.4%
     - 4.3%
     - (see the targets check)
     - 0.0%
   * - setup WNS at SS, placed
     - +27.3 ps
     - +20.1 ps
     - +35.8 ps
     - +53.6 ps
   * - hold WNS at SS, placed
     - +19.5 ps
     - +17.3 ps
     - +20.5 ps
     - +19.2 ps

Placed timing at SS is positive at both levels, well inside the 5% of the
period (41 ps) that the plan allows before routing. The SLVT share drops
from synthesis to placement because repair picks no SLVT cell and the flow's
placement resizes cells to the flavours it may use, as in A.

Worst paths
-----------

Lane, placed, at SS:

.. code-block:: text

   g_mac[1].u_mac.ii_low[0]       -> g_mac[1].u_mac.term_i[27]   +27.3 ps
   g_mac[0].u_mac.iq_low[14]      -> g_mac[0].u_mac.term_q[17]   +30.1 ps
   g_mac[0].u_mac.qi_high[15]     -> g_mac[0].u_mac.term_q[28]   +33.1 ps
   u_config_node.request_addr[0]  -> u_config_node.collect_mask[1]  +37.7 ps

The MAC's partial-product adder (``*_low``/``*_high`` into ``term_*``)
leads, as in A. The board_lag path into the delay-range register
(``board_lag[0]`` into ``lag_offset[7]``) stood at +32.1 ps in the routed
lane. Top, placed, at SS with ``scan_en`` at 0:

.. code-block:: text

   u_align_buffer.read_index[4]    -> u_align_buffer.tag_error    +35.8 ps
   u_capture_pass.cap_out[117]     -> cap_out[117]                +47.5 ps
   u_align_buffer.write_index[3]   -> u_align_buffer.read_index[4] +48.5 ps

The ``dns`` bit-0 registers had +91.2 ps (I) and +83.2 ps (Q) with B1's OR
in the RTL and no reserve (``BIT_ZERO_MARGIN`` 0).

Decision
--------

No RTL change for C. The pipeline stage that the plan held in reserve for
the MAC adder and board_lag is not needed, and the review row G4 records
this run. What was not judged here: timing after the clock tree and routing
(see run record c_layout_1), and sign-off's own timing.
