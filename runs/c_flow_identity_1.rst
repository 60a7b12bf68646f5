Revisions A and B1 after the flow changes for revision C
========================================================

Revision C shares the constraints, the synthesis script and the layout
scripts with A and B1. The changes take the clk period from a variable with
A's 889 ps as default, let a floorplan take its outline and pins from an
earlier DEF, copy every constraints file for the top's views, and add the
port-register clock step, which is off unless C's flow sets
``PORT_CLOCK_MIN_LEAD``. None of them may change A's or B1's layouts, so
both were rebuilt and compared byte for byte with those of a clean build of
commit 55f35d6, the last commit of release 1.0's layout inputs.

First, ``make layouts`` in a fresh clone of 55f35d6 on this machine gave the
same sums as the earlier clean make signoff of 55f35d6, so those sums stand
as the reference. Then ``make layouts`` in a fresh clone of commit d157eaa
(every flow change for C in), with an empty build folder, ran in 554 s and
gave:

.. code-block:: text

   415a335385b961f77e53d38012bfef7f42788ca527cd01b67d2860be2161a284  build/mcf_lane/layout/final.gds
   76c2a9e98ea06aad8c088213abef43e46a8a26247eda801299c810c615c89097  build/mcf_lane/layout/final.v
   569801d023c94aa4256df79e629927f9e7dc8f20d13987ceb75af71c0df4ce97  build/bahia_mcf/layout/final.gds
   56ae1e1159ea92399eb8fe0a0591588798b4f4603be0f02ff45113da8c90afbf  build/bahia_mcf/layout/final.v
   7491e45de06f9b80cb88824768c068677b6ff7e33f642ff3822359c1d297858b  build/b1/mcf_lane/layout/final.gds
   0b18eb8cf88542df66a5361cca636225bdacad13117b18fbd73f1033ce9b253a  build/b1/mcf_lane/layout/final.v
   0a50f8278b62c025b680883fa1d32b2ed525d2a60be337cee585ae651116cbba  build/b1/bahia_mcf/layout/final.gds
   f4251ad8400c1b092f8c6b8c9381f50fec66f433f89047da20e04ea0ab6971f8  build/b1/bahia_mcf/layout/final.v

.. list-table::
   :header-rows: 1

   * - Layout
     - 55f35d6
     - d157eaa
   * - A lane, GDS and netlist
     - reference
     - identical
   * - A top, GDS and netlist
     - reference
     - identical
   * - B1 lane, GDS and netlist
     - reference
     - identical
   * - B1 top, GDS and netlist
     - reference
     - identical

So A's and B1's signed-off layouts come out unchanged, and their earlier
sign-off runs stand for these bytes. The same comparison had already passed in
the working checkout with the first of these changes (the period variable,
the outline and pin branches and the synthesis options), before the
port-register clock step existed. What this does not cover: later commits that
touch the flow again must be compared anew, and the own checks and sign-off
configurations of A and B1 were not run again here, except A's lane
sign-off (run record power_split_1).
