Derivative D, sign-off of the top
=================================

``bahia_mcf_d`` was signed off as a release run on D's third layout, built
in the working build with the scripts of commit f156715 (final views of
21:17 UTC), with C's lane from its own release run of 18:00 UTC in the same
build (``SIGNOFF PASS mcf_lane_c: 29 passed``, ``release: true``). A fresh
clone of f156715 built the same final GDS and netlist byte for byte (sha256
631dec2051aa... and 8d231a82663e...), and rebuilt A's and C's top final
views from the changed common scripts with release 1.1's sums.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Result
   * - ``--release``, 19:10 UTC
     - first floorplan (run record d_floorplan_1)
     - FAIL, 28 passed; ir 2.68% (run record d_drop_1), record (no row yet)
   * - ``--record``, 20:03 UTC
     - second floorplan, spines 21.60/34.56/34.56 um
     - FAIL, 28 passed; clocks: slew 60.577 ps at TT on 8 clock pins, over
       60; wrote D's row in runs/signoff.csv
   * - ``--release``, 21:08 UTC
     - the same, with the two clock leaves over 55 ps at TT on SLVT buffers
       of the same footprint (``7_eco_cells.txt``)
     - SIGNOFF PASS, 30 passed, ``release: true``

The second floorplan's clock slew came from one gated leaf of the alignment
buffer, whose BUFx4 drives eight registers spread across the fence. The flow
repairs and reports at SS and FF only, where that leaf read 79.4 ps at SS
against the 78.2 ps that C's worst leaf reads there, so the flow's own
figures gave no warning. A stage on the routed database now extracts the
wires at TT, lists every leaf whose register clock pins exceed 55 ps, and
the final stage swaps each to the next faster threshold flavour of the same
cell, which has the same footprint and pins, so no wire moves:

.. code-block:: text

   clkbuf_leaf_3__04748_ BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL 61.2
   port_clock_delay2_013097 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL 57.2
   clock leaves swapped: 2

The release run's verdict and main items:

.. code-block:: text

   SIGNOFF PASS bahia_mcf_d: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   setup/func/SS         0.029113 ns (at least 0), cap_in[195] to u_capture_pass.stage1[195]$_SDFF_PP0_/D
   output_setup/func/SS  0.060358 ns (at least 0), u_lane7/scan_out[2] to scan_out[2]
   hold/func/FF          0.008585 ns (at least 0), u_registers.board_depth[3]$_SDFFE_PP0P_/QN to u_registers.quiet_count[7]$_SDFF_PP0_/SI
   recovery/func/SS      0.59778 ns (at least 0), rst_n to u_clk_reset.stage2$_DFF_PN0_/RESETN
   port_skew/func/SS/clk 0.019789 ns (at most 0.04065), u_capture_pass.cap_out[166]$_SDFF_PP0_/CLK at 0.5836, mean 0.6034; 0 of 882 port registers over
   slew/func/TT          56.851 ps (at most 60), u_align_buffer.g_entry[0].data[11]$_DFF_P_/CLK; 0 of 3989 pins over
   drop/VDD              2.2893 % (at most 2.5), 16 mV at u_lane3 (68.028, 179.28)
   drop/VSS              2.3573 % (at most 2.5), 16.5 mV at u_lane6 (203.484, 444.955)

.. list-table::
   :header-rows: 1

   * - Figure
     - bahia_mcf_d (release run)
     - bahia_mcf_c (release 1.1, signoff_clean_5)
   * - setup, hold
     - +29.1 ps, +8.6 ps
     - +28.5 ps, +7.1 ps
   * - port skew at SS
     - 19.8 ps of 40.7
     - within 40.7
   * - static drop
     - 2.29% VDD, 2.36% VSS
     - 2.43% VDD, 2.32% VSS
   * - power on the workload (upper bound)
     - 577.2 mW
     - 582.1 mW
   * - sample rate
     - 153.752 MS/s workload, 153.600 MS/s converter
     - the same
   * - mutants by the own bench, coverage
     - 96.7% and 90%; 99.7% and 99.5%
     - 96.7% and 90%; 99.7%
   * - die
     - 136,831 um2
     - 134,194 um2

The lanes' scan chain leaves lane 7 in the north-west for ``scan_out[3:0]``
at the south edge, about 400 um away; with the 326 ps scan side it has
+60.4 ps at SS (design review D4). The reset synchronizers' paths into every
lane's reset pin are among the timed paths that pass; the flat timing check
gave +151.05 ps at SS for the worst of them into ``u_lane5`` (run record
d_own_checks_1). The APB ports and the bridge's crossing passed ``slack``,
``constrained`` and ``crossings``.

The release run leaves out the extra bench, so C's top mutant 25 survives
it here too (``survivor 25 (all)``), as do 91 and 96 (control), as in C's
release run.

Not checked
-----------

- D has not been through a clean ``make signoff``; this run's layout was
  built stage by stage in the working build, and the fresh clone rebuilt
  it only to its final views, not through the sign-off.
- The DRC deck ran on 286 of the die's 1,428 windows, as the sign-off
  draws them.
