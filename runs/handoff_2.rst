Stand-alone hand-off SDCs
=========================

The SDCs in the hand-off folders were plain copies of ``constraints/``. Each
of them sources ``/opt/signoff/sdc.tcl`` and sets its port delays with
``at_mean_arrival``, which only the sign-off machine has, and C's files also
read A's. A chip team could read none of them. ``make handoff`` now writes
one file for each level and mode, ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``,
that reads nothing else: every port delay names its clock and a reference
pin taken from the final layout. The copies of ``LEVEL_common.tcl`` and of
A's files in C's folders are gone, since nothing reads them. The working
constraints are unchanged.

All runs below were made on the layouts that ``make layouts`` built from
commit 428e3a7 with the working tree of the day, between 17:06 and 17:20
UTC. The working tree held uncommitted changes to the top's layout scripts
for revision D, whose defaults leave A to C as they were.

.. list-table::
   :header-rows: 1

   * - Layout
     - final.odb written
     - GDS (sha256, first digits)
   * - A lane, top
     - 17:09, 17:12
     - 415a3353, 569801d0
   * - B1 lane, top
     - 17:13, 17:14
     - 7491e45d, 0a50f827
   * - C lane, top
     - 17:19 (lane again at 17:59, same bytes), 17:19
     - 444fa169, 6a5d056e

How the files are written
-------------------------

``flow/common/handoff_sdc.tcl`` runs in the router, one session for each
level and mode. It reads the final database with the kit's Liberty at SS,
TT and FF (the top with the lanes' views of each corner), the final SPEF,
then the working SDC with ``clock_tree_built`` set and without
``MCF_FREE_SCAN_ENABLE``, so ``scan_en`` keeps its case analysis. It writes
the constraints with ``write_sdc`` and puts its own reference pin into every
port delay. ``write_sdc`` keeps the clocks, uncertainty, case analysis,
drivers, loads, derates (the SRAMs' too) and exceptions. With three corners
loaded it names the slow library in every ``set_driving_cell`` and repeats
the SRAM derates, so the script drops the library name, as the working
files have it, and the repeated lines.

The reference pin of each clock is the clock pin of the register nearest
the mean arrival of all its registers (SRAMs and lanes left out) at all
three corners at once, taken among the registers that the tree reaches
through buffers and inverters alone. We first kept the pin that
``at_mean_arrival`` gave in the router, and the check below failed on A's
and B1's shift files:

.. code-block:: text

   hand-off sdc .../bahia_mcf_shift_gated_ref.sdc: FAIL (clk does not reach the reference pin u_align_buffer.g_entry[7].data[23]$_DFF_P_/CLK)

That register sits behind a clock gate. In shift mode ``scan_en`` holds the
gates open by case analysis, and OpenSTA then carries only the falling edge
through them, so every port delay against that pin went untimed (2,642
endpoints without a check against 2,280 with the working files, and no
timed output path at all). The router's timer has no such gap, so its
choice looked right there. The mean still counts every register, which is
the figure of the integration notes (698.3 ps at SS for A's ``clk``).

.. list-table:: Reference pins (make handoff of 18:23)
   :header-rows: 1

   * - Level
     - Clock
     - Registers, from the tree alone
     - Mean SS / TT / FF (ps)
     - Reference, largest gap
   * - A and B1 lane
     - clk
     - 2,548, 1,940
     - 268.1 / 188.2 / 142.1
     - ``g_mac[0].u_mac.qq_low[9]``, 0.08 ps (B1 0.09)
   * - C lane
     - clk
     - 2,554, 1,946
     - 269.4 / 189.0 / 142.7
     - ``u_mac_sum.contribution_i[12]``, 0.08 ps
   * - A and B1 top
     - clk
     - 3,899, 2,055
     - 698.3 / 495.1 / 378.1
     - ``u_crossbar.g_launch[0].launch_sum[46]``, 0.86 ps
   * - A and B1 top
     - pclk
     - 88, 6
     - 171.1 / 119.2 / 89.4
     - ``u_apb_bridge.request``, 2.06 ps
   * - C top
     - clk
     - 3,899, 2,055
     - 651.0 / 459.8 / 349.0
     - ``u_crossbar.lane_in_sum[18]``, 0.28 ps
   * - C top
     - pclk
     - 88, 6
     - 215.6 / 152.4 / 115.9
     - ``u_apb_bridge.u_ack_sync.stage1``, 1.49 ps

Both modes of a level use the same pin. A session took 6 s for a lane and
10 to 12 s for a top, and the twelve files were written again byte for
byte on a second run.

Commands
--------

The layout scripts were being changed in the same tree, so a plain
``make handoff`` would have rebuilt A's and B1's layouts. We ran it with
``-o`` on ``final.{odb,def,v,spef,gds}``, ``klayout.lyt`` and
``reports/6_final.metrics`` of the four A and B1 layouts and on A's and B1's
lane views, after checking with ``make -n`` that only the top views and the
SDCs would run:

.. code-block:: text

   make -o build/mcf_lane/layout/final.odb ... handoff
   make handoff-sdc-check > build/handoff/checks/handoff-sdc-check.log

The last ``make handoff`` ran at 18:23 and the check at 18:29. Each folder
now lists nine files in its ``MANIFEST``, the SDCs with
``build/handoff/sdc/REVISION/LEVEL_MODE.sdc`` as source, whose log lies
beside it.

Stand-alone read
----------------

``make handoff-sdc-check`` reads each hand-off SDC in OpenSTA 3.1.0 with its
folder's netlist and SPEF, the kit's cells at SS and the SRAMs or, for the
top, the lane's ``mcf_lane_slow.lib`` from the lane's folder. ``source`` is
refused during the read, any warning or error of the read fails, and so does
a port delay without a reference pin, a reference pin that its clock's
rising edge does not reach, or anything that ``check_setup`` reports on
clocks, loops or generated clocks. Logs are in ``build/handoff/checks/sdc``.
All twelve passed (2 min 2 s with four sessions at a time):

.. list-table:: handoff-sdc-check of 18:29, SS
   :header-rows: 1

   * - Folder
     - Port delays func / shift
     - Worst setup func / shift (ps)
     - Worst hold func / shift (ps)
   * - A lane
     - 576 / 582
     - 25.8 / 5043.4
     - 29.5 / 31.8
   * - B1 lane
     - 576 / 582
     - 25.8 / 5043.4
     - 29.7 / 31.8
   * - C lane
     - 576 / 582
     - 29.6 / 5159.0
     - 29.6 / 29.6
   * - A top
     - 1956 / 1956
     - 29.2 / 697.1
     - 20.9 / 20.9
   * - B1 top
     - 1956 / 1956
     - 29.2 / 697.1
     - 20.9 / 20.9
   * - C top
     - 1956 / 1956
     - 29.6 / 620.6
     - 20.6 / 20.6

From ``A_bahia_mcf_func.log``, the summary and the start of an input path,
which counts from the reference pin's clock arrival:

.. code-block:: text

   reference pin of clk: u_crossbar.g_launch[0].launch_sum[46]$_DFF_P_/CLK, clock arrival 654.9 to 743.8 ps
   reference pin of pclk: u_apb_bridge.request$_DFFE_PP_/CLK, clock arrival 159.6 to 184.7 ps
   ...
    54.9  742.0 ^ clkbuf_leaf_34_clk/Y (BUFx8_ASAP7_75t_R)
     1.7  743.8 ^ u_crossbar.g_launch[0].launch_sum[46]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
   440.0 1183.8 v input external delay
     6.8 1190.6 v ups_sum[30] (in)
   ...
   hand-off sdc build/handoff/A/bahia_mcf/bahia_mcf_func.sdc: PASS (1956 port delays against clk at
   u_crossbar.g_launch[0].launch_sum[46]$_DFF_P_/CLK; pclk at u_apb_bridge.request$_DFFE_PP_/CLK;
   worst setup 29.2 ps, hold 20.9 ps)

Bad inputs
----------

Each of these was read with ``checks/handoff_sdc.tcl`` on A's folder, and
each failed (logs in ``build/handoff/checks/sdc_bad``):

.. code-block:: text

   old copy, sdc.tcl path renamed in a temp copy:
     FAIL (read_sdc: Error: mcf_lane_func.sdc, 10 it sources /tmp/sdcw/bad/old/mcf_lane_common.tcl)
   old copy as handed off before:
     FAIL (read_sdc: Error: mcf_lane_func.sdc, 10 it sources /tmp/sdcw/bad/mcf_lane_common.tcl)
   top func file with psel renamed psel_n:
     FAIL (3 warnings while reading, the first: Warning 366: bahia_mcf_func_renamed.sdc line 569, port 'psel_n' not found.)
   top shift file with the gated reference pin: FAIL, as above
   C's top func file from a first version that merged continued set_max_delay lines:
     FAIL (read_sdc: Error: bahia_mcf_func.sdc, 1982 invalid command name "-from")

The old copy with ``/opt/signoff/sdc.tcl`` renamed, read in plain OpenSTA
without the check's refusal of ``source``, stops as a customer's timer
would:

.. code-block:: text

   Error: mcf_lane_func.sdc, 20 couldn't read file "/tmp/sdcw/bad/old/signoff_absent/sdc.tcl": no such file or directory

Against the working constraints
-------------------------------

In one-off OpenSTA sessions (not a make target) we read the working SDC with
``sdc.tcl`` at one corner, as sign-off does, on the same hand-off netlists
and SPEF. Every mode had the same count of endpoints without a check as its
stand-alone file (0 in func, 768 in the lanes' shift mode, 2,280 in the
tops', all behind gates held open by ``scan_en``). The sign-off's reference
for each corner lies at the mean that it measures there, and ours differs
from it by:

.. list-table:: Our reference minus the sign-off's mean (ps)
   :header-rows: 1

   * - Level, clock
     - func SS / TT / FF
     - shift SS / TT / FF
   * - A lane, clk
     - +0.02 / 0.00 / -0.08
     - -1.41 / -0.87 / -0.60
   * - C lane, clk
     - +0.08 / 0.00 / -0.08
     - -1.11 / -0.77 / -0.57
   * - A top, clk
     - +1.45 / -0.19 / -0.59
     - +11.60 / +7.22 / +5.44
   * - A top, pclk
     - +1.05 / -0.84 / -2.08
     - +0.08 / +0.10 / +0.13
   * - C top, clk
     - +0.33 / +0.69 / +0.59
     - +7.35 / +6.10 / +5.04
   * - C top, pclk
     - +0.63 / -0.45 / -1.50
     - -0.89 / -0.15 / +0.19

B1 matches A within 0.02 ps. In shift mode the sign-off measures its mean
without the registers behind clock gates, which OpenSTA leaves unclocked
there, so at the top that mean lies 5 to 12 ps before the mean of all
registers that the files use in both modes. The worst port slacks at SS
moved accordingly:

.. list-table:: Worst port slack at SS, working / stand-alone (ps)
   :header-rows: 1

   * - Level, mode
     - Input hold
     - Output hold
   * - A lane, func
     - 48.31 / 48.81
     - 112.62 / 112.13
   * - A top, func
     - 18.17 / 20.94
     - 127.72 / 127.88
   * - A top, shift
     - 10.73 / 20.94
     - 144.58 / 137.56
   * - C top, func
     - 20.39 / 20.62
     - 148.92 / 146.66
   * - C top, shift
     - 15.13 / 20.62
     - 145.93 / 146.66

Revision D
----------

D's top is a revision with a top only in ``tools/handoff.mk``
(``HANDOFF_LEVELS_D := bahia_mcf``, ``HANDOFF_LANE_REVISION_D := C``), so
its folder holds the top and a user reads the lane from C's folder. On D's
final layout (run record d_signoff_1) ``make handoff-d`` and the check of
both files gave:

.. code-block:: text

   build/handoff/D/bahia_mcf/MANIFEST: 9 files
   hand-off sdc build/handoff/D/bahia_mcf/bahia_mcf_func.sdc: PASS (1956 port delays against clk at u_capture_pass.cap_out[89]$_SDFF_PP0_/CLK; pclk at u_pclk_reset.stage2$_DFF_PN0_/CLK; worst setup 29.7 ps, hold 22.6 ps)
   hand-off sdc build/handoff/D/bahia_mcf/bahia_mcf_shift.sdc: PASS (1956 port delays against clk at u_capture_pass.cap_out[89]$_SDFF_PP0_/CLK; pclk at u_pclk_reset.stage2$_DFF_PN0_/CLK; worst setup 596.3 ps, hold 22.6 ps)

Not checked
-----------

- The stand-alone files were read at SS only, in OpenSTA only.
- A's top func file is 2.8 ps kinder on the worst input hold
  (``cap_in[254]``) than the sign-off's own reading. Hold counts from the
  reference's early arrival, and at SS ours comes 2.8 ps after that of
  the sign-off's pin, though their midpoints lie 1.45 ps apart. The shift
  files differ more, as above. Whether shift mode should rather count from
  the sign-off's own shift mean is open.
- The sign-off command was not run on the new files, and it still reads the
  working constraints.
- While this run ended, a revision D make was rebuilding C's lane again
  (``final.odb`` of 18:46, ``final.v`` still the same bytes). C's folders
  stand on the lane of 17:59 and need ``make handoff-c`` once that ends.
- The check lists the endpoints without a check in shift mode but does not
  judge them.
