Lane power split and what the drop analysis counts
==================================================

The lane's sign-off reports its power as one figure, and the plan had said
that SRAM power was taken as the specification's 6 mW and 3 mW. The split
below shows that the analysis counts more than that.

Revision A's lane was signed off again on this machine with
``signoff run signoff/mcf_lane.toml -j 4`` on the layout that make builds
from commit 55f35d6's flow (the same bytes, run record c_flow_identity_1):

.. code-block:: text

   SIGNOFF PASS mcf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +34.0 ps, hold +9.8 ps and 63.39 mW, as in run record
signoff_clean_3. The report's figures and power/instances.tsv give:

.. code-block:: text

   power_mw 63.387   macro_power_mw 55.227   sequential_power_mw 3.598
   combinational_power_mw 2.757   clock_power_mw 1.805
   fakeregfile_128x64  4 instances  24.83 mW (6.21 each)
   fakeram_256x128     2 instances   6.40 mW (3.20 each)
   every other cell                  8.16 mW

The macro figure is the SRAM models' own Liberty power, 31.23 mW, plus the
specification's 24 mW, which the limits' ``macro_mw`` adds to each instance.
So every SRAM is counted twice. With the specification's figure alone a lane
would draw about 32.2 mW. Revision C's lane (run record c_layout_1) splits
the same way: 34.09 mW of models, 26.40 mW from the specification scaled to
1.23 GHz, 8.95 mW of cells, 69.45 mW in all.

The lane's and the top's static drop figures are therefore for about twice
the SRAM power that the specification asks us to assume, and are upper
bounds. Nothing was changed in the limits or the configurations: the
``macro_mw`` setting is the specification's, and the models' power is the
kit's. What was not run: an analysis with the SRAM models' own power taken
out, which the sign-off offers no setting for.
