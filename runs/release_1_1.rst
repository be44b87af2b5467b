Release 1.1
===========

Release 1.1 is a scripted ECO on the routed layout of release 1.0, made as
its own flow variant (``eco``) and signed off with its own configuration
(``signoff/kecapi_trg_eco.toml``). It re-drives the six SRAM clock buffers,
adds 430 spare cells and repairs hold at FF to 10 ps. Nothing in the RTL,
the constraints or the base layout's flow changed: ``git diff caf24e7`` is
empty for ``rtl/``, ``constraints/``, ``flow/config.mk``, ``flow/*.tcl``,
``tools/orfs.mk`` and the synthesis files.

.. image:: img/layout_eco.png

The picture (``make eco-picture``) shows the ECO layout as the README's
picture of release 1.0 does, with the 430 spare cells in magenta.

Start
-----

The ECO starts from the base variant's ``6_final.odb`` as ``make
layout-final`` rebuilds it from committed files. At the start of this work
the base layout was rebuilt in an empty build folder: its final DEF
(``7f32e273679233998f69787e956d7566``) and synthesized netlist are those of
release 1.0 (runs/release_1_0.rst).

Stages
------

``make eco-final`` runs three stages of ``flow/eco`` in the router, each
from the database of the stage before, then the flow's final report and GDS
merge. Each stage restarts when its scripts or the constraints change, with
4 threads. A second run of the whole ECO in another work folder gave the same
final DEF (``01e4a2d2a2eda5beeeee6c2470699742``) and netlist.

1. SRAM clock (``eco_clock.tcl``), read at SS alone. The free part of the
   clock tree (reached from ``clk`` through buffers only) has 218 nets. For
   each SRAM the stage takes the mean arrival of the registers that drive
   its inputs and take its outputs (86 to 211 registers), and moves its
   clock buffer's input to the free net on which its clock should land
   nearest that mean, given the buffer's delay as measured. One round
   moved all six buffers and left every SRAM within 10 ps of its
   registers' mean in the router's timing, so no second round was needed.
   The buffers kept their places and sizes; a trial that gave them the leaf
   buffers' size left 7 shorts where the larger cells overlapped their
   neighbours, and was dropped.

   ========= ======================= ====================== =============
   SRAM      fed from (1.0)          fed from (1.1)         net's driver
   ========= ======================= ====================== =============
   0         ``clknet_leaf_5_clk``   ``clknet_leaf_37_clk`` 8.1 um away
   1         ``clknet_2_0__f_clk``   ``clknet_5_1_0_clk``   18.4 um
   2         ``clknet_6_64__f_clk``  ``clknet_leaf_49_clk`` 8.1 um
   3         ``clknet_leaf_5_clk``   ``clknet_leaf_37_clk`` 5.3 um
   4         ``clknet_2_0__f_clk``   ``clknet_leaf_38_clk`` 23.2 um
   5         ``clknet_3_5__f_clk``   ``clknet_leaf_49_clk`` 19.6 um
   ========= ======================= ====================== =============

   The distance is from the buffer to the nearest pin of the new net.

2. Spare cells (``eco_spares.tcl``): 43 groups of ten on a grid of 7 by 10
   points, those on rows and 4 um or more from an SRAM (specification,
   Floorplan, Spare cells). The fill was taken out and listed, the cells of
   the start database were held in place, and the spares were legalized
   with at most 3.1 um of displacement. Inputs are tied low; cells and tie
   nets are dont_touch.

3. Hold (``eco_hold.tcl``): repair at SS and FF on the extracted wires, to
   a margin of 12 ps, with the start database's cells held in place. The
   later SRAM clocks had opened hold misses on the SRAM inputs, down to
   -24.7 ps in the router's timing, with 201 endpoints under 0. The repair
   inserted 1,214 hold buffers in its first round and resized four of them
   in the second; it also put 44 buffers behind the design's tie cells,
   whose nets it judged too long. It ended at +12.8 ps of hold and +27.8 ps
   of setup in the router's timing. Counted by the pin at which each chain
   of new buffers ends (a comparison of the two final netlists), 667 of the
   1,258 new cells serve scan inputs (SI), 369 data inputs of registers,
   170 SRAM inputs and 52 other pins, the tie cells' loads among them. The fill of the start database was
   laid again where its sites were free (44,491 cells; 1,876 gave way), and
   the gaps were filled anew.

The router's timer and sign-off's read this layout differently: the worst
hold end read +12.8 ps in the router and +10.4 ps in sign-off, and the worst
setup +27.8 ps in the router and +35.7 ps in sign-off. On release 1.0 the
router read the worst hold 0.8 ps lower than sign-off. The 12 ps margin was
chosen before that was known and leaves 0.4 ps above the 10 ps target.

Sign-off
--------

The whole run of ``signoff/kecapi_trg_eco.toml`` on the ECO layout, built
from the files of commit ``eb967e9``, with ``--record`` (which wrote the
configuration's row in runs/signoff.csv), 4 cores, 47 minutes::

  PASS  frozen       7 of 7 items passed, 306 s
          note: logic: frozen.except allows 43 changes
  PASS  equiv        6 of 6 items passed, 909 s
  PASS  slack        42 of 42 items passed, 1131 s
  PASS  ir           2 of 2 items passed, 1403 s
  PASS  drc          3 of 3 items passed, 2763 s
          note: the deck ran on 39 of the die's 192 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2883 s
          note: survivor 30 (all): rtl/kt_config_cdc.sv:99: u_config_cdc.acknowledge stuck at 0 in '!acknowledge', in the logic of u_config_cdc.copy
  PASS  faults       1 of 1 items passed, 97 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kecapi_trg_eco: 31 passed; not applicable: antenna, levels, record

The frozen check compares the ECO layout with the base layout's final DEF
and keeps ports, pins, pin order, outline, logic and placement. Its first
run failed only on the 43 spare flops (``fail logic: 43 changes:
spare_0_flop (added) ...``), registers that the logic of release 1.0 does
not have; they are listed under ``except`` with that reason. Its figures:

============== =====
figure         value
============== =====
cells added    1,688
cells removed  44
cells resized  0
cells moved    0
nets rerouted  2,612
============== =====

The 1,688 added cells are the 1,258 of the hold stage and the 430 spares;
fill is not counted. We did not find which 44 cells the check counts as
removed: by name and master, every cell of the start DEF but fill is in the
ECO's DEF, and the placement item found no start cell moved or removed. The
count equals that of the buffers put behind the design's tie cells.

Equivalence ran against the synthesized netlist of release 1.0 and proved
all 486 outputs, 8,211 registers and 450 SRAM inputs equal; the RTL check
proved the same against the RTL.

Before and after
----------------

Release 1.0's figures are those of its whole run at ``e31e185`` and the own
timing check on its layout; release 1.1's those of the whole run above and
the own checks on the ECO layout. Slack in ps.

============================== ================ ================
figure                         release 1.0      release 1.1
============================== ================ ================
setup, func SS                 +35.22           +35.70
setup, shift SS                +284.84          +284.50
hold, func and shift SS        +20.20           +35.96
hold, func and shift FF        +5.46            +10.42
hold ends at FF under 10 ps    17               0
hold ends at FF under 12 ps    145              1
hold ends at FF under 15 ps    2,444            1,707
SRAM clock offset at SS        -109.4 to +28.1  -3.3 to +10.9
SRAM clock offset at FF        -61.4 to +14.0   -2.8 to +3.3
clk register mean arrival, SS  292.5            290.7
power, TT workload (mW)        49.84            49.88
IR drop VDD / VSS              0.418% / 0.403%  0.418% / 0.403%
placed cells, taps aside       44,198           45,886
cell area (um2)                6,743.7          6,862.4
utilization                    62.8%            63.5%
wire length (um)               294,851          296,865
SLVT share                     5.62%            5.41%
============================== ================ ================

The hold ends are those of the own check (17,581 in func, 17,580 in shift,
the same counts in both modes); the SRAM offsets are the SRAM's clock
arrival less the mean arrival of its registers, each the mean of early and
late arrival. The worst hold end at FF is now
``u_record.result_payload_q[283]$_DFF_P_/D`` at +10.42 ps in both modes; the
scan input of chain 15, the worst in release 1.0, is no longer among those
under 12 ps.

Own checks
----------

``make timing-checks`` on the release 1.0 layout failed, as it should::

  FAIL hold func FF: worst 5.46 ps at u_apb_regs.apb_pready$_SDFF_PP0_/SI, at least 10
  FAIL SRAM clock u_event_buffer.u_sram1.u_ram SS: -109.4 ps from its registers' mean, within 25

and gave sign-off's worst slacks of that layout exactly (+35.22 and +20.20
ps at SS, +5.46 ps at FF). On the ECO layout (``make eco-checks``)::

  PASS setup func SS: worst 35.70 ps, at least 30
  hold func FF: 17581 endpoints timed, under 10 ps 0, under 12 ps 1, under 15 ps 1707
  PASS hold func FF: worst 10.42 ps at u_record.result_payload_q[283]$_DFF_P_/D, at least 10
  PASS SRAM clock u_event_buffer.u_sram4.u_ram SS: +10.9 ps from its registers' mean, within 25

The scan trace was seen to fail on a copy of the ECO netlist in which one
spare flop was renamed (``FAIL flops off the chains: 1 scan flops on no
chain: extra_0_flop``).

The whole of ``make eco-checks`` on the ECO layout passed (76 PASS lines,
no FAIL): all 16 chains trace and shift (8,207 scan flops; ``INFO spare
flops: 43 on no chain, as intended``), every control output is known within
200 cycles of reset from unknown, the SLVT share is 5.41% (2,484 of 45,886
cells), and the 1,784 slice registers are 0.000 um from their sites.
