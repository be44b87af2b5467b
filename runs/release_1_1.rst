Release 1.1
===========

Release 1.1 is a scripted ECO on the routed layout of release 1.0, made as
its own flow variant (``eco``) and signed off with its own configuration
(``signoff/kecapi_trg_eco.toml``). It re-drives the six SRAM clock buffers,
adds 430 spare cells and repairs hold at FF to 12 ps. Nothing in the RTL,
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

Parasitics
----------

The stages time the layout on the parasitics that sign-off reads. Each time
it needs them, a stage writes its database as DEF, extracts it in OpenROAD
with ``scripts/timing_extract.tcl`` (the platform's rules and the via
resistances that sign-off's extraction sets) and reads the SPEF for every
corner. On the ECO layout that extraction equals sign-off's SPEF line for
line, the date aside. The first version of the ECO timed on the router's
own extraction instead, which on its result read setup at SS 8 ps lower and
hold at FF 2.4 ps higher than sign-off did (+27.8 and +12.8 ps in the
router, +35.7 and +10.4 ps in sign-off). Reading sign-off's SPEF into the
router on that layout gave +33.7 and +10.4 ps, so the gap was the
extraction, with about 2 ps of setup left to the timers. That version was
signed off (SIGNOFF PASS, 31 checks) and then replaced; its figures appear
nowhere else in this record.

Stages
------

``make eco-final`` runs three stages of ``flow/eco`` in the router, each
from the database of the stage before, then the flow's final report and GDS
merge, in about three minutes with 4 threads. Each stage restarts when its
scripts, the extraction script or the constraints change.

1. SRAM clock (``eco_clock.tcl``), read at SS alone. The free part of the
   clock tree (reached from ``clk`` through buffers only) has 218 nets. For
   each SRAM the stage takes the mean arrival of the registers that drive
   its inputs and take its outputs (86 to 211 registers), and moves its
   clock buffer's input to the free net on which its clock should land
   nearest that mean, given the buffer's delay as measured. One round
   moved all six buffers and left every SRAM within 10 ps of its
   registers' mean, so no second round ran. The buffers kept their places
   and sizes; a trial that gave them the leaf buffers' size left 7 shorts
   where the larger cells overlapped their neighbours, and was dropped.

   ========= ======================= ====================== =============
   SRAM      fed from (1.0)          fed from (1.1)         net's nearest
                                                            pin
   ========= ======================= ====================== =============
   0         ``clknet_leaf_5_clk``   ``clknet_leaf_37_clk`` 8.1 um
   1         ``clknet_2_0__f_clk``   ``clknet_5_1_0_clk``   18.4 um
   2         ``clknet_6_64__f_clk``  ``clknet_leaf_49_clk`` 8.1 um
   3         ``clknet_leaf_5_clk``   ``clknet_leaf_37_clk`` 5.3 um
   4         ``clknet_2_0__f_clk``   ``clknet_leaf_38_clk`` 23.2 um
   5         ``clknet_3_5__f_clk``   ``clknet_leaf_49_clk`` 19.6 um
   ========= ======================= ====================== =============

2. Spare cells (``eco_spares.tcl``): 43 groups of ten on a grid of 7 by 10
   points, those on rows and 4 um or more from an SRAM (specification,
   Floorplan, Spare cells). The fill was taken out and listed, the cells of
   the start database were held in place, and the spares were legalized
   with at most 3.1 um of displacement. Inputs are tied low; cells and tie
   nets are dont_touch.

3. Hold (``eco_hold.tcl``): repair at SS and FF to a margin of 12 ps, with
   the start database's cells held in place. The later SRAM clocks had
   opened hold misses on the SRAM inputs: at the start the worst end read
   -25.5 ps and 241 ends were under 0. One round of repair inserted 1,242
   delay cells (HB1 to HB3), legalized them, routed the changed nets and
   extracted again: hold +12.23 ps, setup +33.77 ps in the router's timing
   on sign-off's parasitics, so no second round ran. Counted by the pin at
   which each chain of new cells ends (a comparison of the two final
   netlists), 696 serve scan inputs (SI), 361 data inputs of registers, 174
   SRAM inputs and 11 other pins. The fill of the start database was laid
   again where its sites were free (44,475 cells; 1,892 gave way), and the
   gaps were filled anew.

A second run of the first version of the ECO in another work folder gave the
same final DEF and netlist; the clean-clone build below repeats the check
for this version.

Sign-off
--------

The whole run of ``signoff/kecapi_trg_eco.toml`` on the ECO layout, built
from the files of commit ``97ebdda`` with the views of ``0c38944``, with
``--record`` (which wrote the configuration's rows in runs/signoff.csv), 4
cores, 47 minutes::

  PASS  rebuilt      5 of 5 items passed, 8 s
  PASS  frozen       7 of 7 items passed, 305 s
          note: logic: frozen.except allows 43 changes
  PASS  equiv        6 of 6 items passed, 381 s
  PASS  slack        42 of 42 items passed, 860 s
  PASS  rtl          6 of 6 items passed, 996 s
  PASS  power        4 of 4 items passed, 1900 s
  PASS  ir           2 of 2 items passed, 2147 s
  PASS  drc          3 of 3 items passed, 2610 s
          note: the deck ran on 39 of the die's 192 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2704 s
  PASS  faults       1 of 1 items passed, 86 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: ... setup_slack_ns=0.035774 hold_slack_ns=0.012227 ...
  SIGNOFF PASS kecapi_trg_eco: 31 passed; not applicable: antenna, levels, record

The frozen check compares the ECO layout with the base layout's final DEF
and keeps ports, pins, pin order, outline, logic and placement. A run on the
first version of the ECO failed only on the 43 spare flops (``fail logic: 43
changes: spare_0_flop (added) ...``), registers that the logic of release
1.0 does not have; they are listed under ``except`` with that reason. Its
figures on this layout:

============== =====
figure         value
============== =====
cells added    1,672
cells removed  0
cells resized  0
cells moved    0
nets rerouted  2,614
============== =====

The 1,672 added cells are the 1,242 delay cells of the hold stage and the 430
spares; fill is not counted. Equivalence ran against the synthesized netlist
of release 1.0 and proved all 486 outputs, 8,211 registers and 450 SRAM
inputs equal; the RTL check proved the same against the RTL.

The base configuration (``signoff/kecapi_trg.toml``), which signs off the
base layout of release 1.0 at HEAD, was run whole as well, on the files of ``0c38944``, 4 cores::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kecapi_trg: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures are release 1.0's (setup +35.22 ps, hold +5.46 ps at FF, cell
area 6,743.7 um2), which its record check compared with the rows of
runs/signoff.csv. So both configurations pass at the release commit.

Own checks
----------

``make timing-checks`` on the release 1.0 layout failed, as it should::

  FAIL hold func FF: worst 5.46 ps at u_apb_regs.apb_pready$_SDFF_PP0_/SI, at least 10
  FAIL SRAM clock u_event_buffer.u_sram1.u_ram SS: -109.4 ps from its registers' mean, within 25

and gave sign-off's worst slacks of that layout exactly (+35.22 and +20.20
ps at SS, +5.46 ps at FF). The whole of ``make eco-checks`` on the ECO layout
passed (76 PASS lines, no FAIL)::

  PASS flops off the chains: every scan flop but the spares is on a chain
  INFO spare flops: 43 on no chain, as intended
  PASS SLVT share: 5.42% (2484 of 45870 standard cells, limit 25%)
  PASS slice sites: worst 0.000 um from its site, 0 beyond 1.0 um
  PASS setup func SS: worst 35.77 ps, at least 30
  hold func FF: 17581 endpoints timed, under 10 ps 0, under 12 ps 0, under 15 ps 1649
  PASS hold func FF: worst 12.23 ps at u_track_sum.sum_q[7]$_DFF_P_/SI, at least 10
  PASS SRAM clock u_event_buffer.u_sram4.u_ram SS: +10.8 ps from its registers' mean, within 25

All 16 chains trace and shift (8,207 scan flops), and every control output
is known within 200 cycles of reset from unknown. The scan trace was seen to
fail on a copy of the ECO netlist in which one spare flop was renamed
(``FAIL flops off the chains: 1 scan flops on no chain: extra_0_flop``), and
``make spares-table`` fails on the base layout, which has no spares.

Before and after
----------------

Release 1.0's figures are those of its whole run at ``e31e185`` and of the
own timing check on its layout; release 1.1's those of the whole run above
and of ``make eco-checks``. Slack in ps.

============================== ================ ================
figure                         release 1.0      release 1.1
============================== ================ ================
setup, func SS                 +35.22           +35.77
setup, shift SS                +284.84          +284.66
hold, func and shift SS        +20.20           +34.20
hold, func and shift FF        +5.46            +12.23
hold ends at FF under 10 ps    17               0
hold ends at FF under 12 ps    145              0
hold ends at FF under 15 ps    2,444            1,649
SRAM clock offset at SS        -109.4 to +28.1  -3.3 to +10.8
SRAM clock offset at FF        -61.4 to +14.0   -2.8 to +3.3
clk register mean arrival, SS  292.5            290.7
power, TT workload (mW)        49.84            49.87
IR drop VDD / VSS              0.418% / 0.403%  0.418% / 0.403%
placed cells, taps aside       44,198           45,870
cell area (um2)                6,743.7          6,862.2
utilization                    62.8%            63.5%
wire length (um)               294,851          296,901
SLVT share                     5.62%            5.42%
============================== ================ ================

The hold ends are those of the own check (17,581 in func and 17,580 in
shift, with the same counts in both modes); the SRAM offsets are the SRAM's
clock arrival less the mean arrival of its registers, each the mean of early
and late arrival. The worst hold end at FF is now
``u_track_sum.sum_q[7]$_DFF_P_/SI`` at +12.23 ps in both modes. In a
session of our own on the timing check's files (func), the SRAM inputs keep
at least +192.0 ps of setup at SS (``u_sram2`` ``wd_in[11]``; +166 ps in
release 1.0) and +18.8 ps of hold at FF (``u_sram0`` ``wd_in[9]``; +23 ps in
release 1.0), and the scan input of chain 15, release 1.0's worst hold end,
now has +19.1 ps at FF. The power rose by 0.03 mW and the drop, whose worst points are at the SRAMs,
did not move in the fourth decimal.

DRC
---

The whole run's deck checked the same 39 windows as every default run of
release 1.0, and a seed draws the same windows on both layouts (seed 1 drew
the same 39 cells of the 12 by 16 grid on each). The ECO changed wires over
the whole die, so release 1.0's coverage does not carry over, and the seeds
of runs/drc_windows.rst were run again on the ECO layout, in the order of
the windows they add, each with ``signoff run signoff/kecapi_trg_eco.toml
--only drc --seed N -j 3`` and its own output folder, two to four at a time
beside the other runs. By the time of this record 28 seeds had run, and
every one passed, with no marker beyond the rules that stock blocks break
too (24,588 to 27,228 such markers a run, in 12 to 15 rules)::

  PASS  drc          3 of 3 items passed, 1173 s

Seeds run in full: 1, 4, 7, 10, 11, 17, 18, 22, 26, 30, 35, 47, 56, 81,
82, 86, 104, 106, 107, 116, 120, 124, 125, 133, 135, 136, 185 and 194.
The dispatcher was stopped before it started more; no run was cut short.
With the whole run's default draw, the 29 runs checked 179 of the 192
windows of the ECO layout. The map gives the number of runs that checked
each window, north at the top, as ``scripts/drc_windows.py`` prints it::

  row  0  1  2  3  4  5  6  7  8  9 10 11
   15  0  5  6  6  6  7  3  9  2  1  1  1
   14  2  7  6  3  3  9  9  6  6  5  2  2
   13  5 10  5  4  7 12  7  7  2  1  2  4
   12  6  7  8 10 10  9 11  6  0  0  0  2
   11  6  8 12  7 15  8  7 10  2  1  1  0
   10 11  5 10  8 11 11 12  4  1  0  0  1
    9 12  2  9  3  8  8  5  5  1  1  1  1
    8  4  7  5  4  2  7 12  5  1  1  1  0
    7  5  6  8  7 12  9  9  8  1  2  1  1
    6  9 20 11 18  9  9 10 13  1  1  1  1
    5  4 17 15  9 13 11  8 13  1  1  1  1
    4  7 18 15 18 13  9  6 10  1  0  1  1
    3 10 11 12 13 12 12  8  9  1  1  1  1
    2  3  7  8 16 12  3 11  8  0  0  1  1
    1  3  4 14  9 10  7  8  7  0  1  1  0
    0  2  1  5  8 11  4  5  3  1  1  1  1

Never checked on the ECO layout: (8,1), (11,1), (8,2), (9,2), (9,4),
(11,8), (9,10), (10,10), (11,11), (8,12), (9,12), (10,12) and (0,15),
13 windows, all but (0,15) over the SRAM columns. Ten of them are the
windows that the seeds not yet run (147, 148, 15, 172, 161, 186, 176, 195,
174 and 85) added on release 1.0, and (8,2), (9,2) and (0,15) were drawn by
no sample of release 1.0 either.

Release run and clean clone
---------------------------

Release 1.1 is commit ``06c96bf``. The release run on the main build at
that commit, 4 cores, 45 minutes::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 9 s
  PASS  frozen       7 of 7 items passed, 318 s
  PASS  slack        42 of 42 items passed, 947 s
  PASS  drc          3 of 3 items passed, 2512 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kecapi_trg_eco: 32 passed; not applicable: antenna, levels

A clean clone of ``06c96bf`` beside the locked limits, with an empty build
folder, ran ``make signoff THREADS=4`` in 59 minutes: synthesis, the base
layout, the ECO, its views, the whole sign-off run and the own checks. It
rebuilt the same layouts and views:

============================== ==================================
file                           MD5 in both builds
============================== ==================================
base ``6_final.def``           ``7f32e273679233998f69787e956d7566``
ECO ``6_final.def``            ``b890ed6f64f334a465f9be6518a82cca``
ECO ``6_final.v``              ``705a181ae9d1007b8c718cf8c16f518e``
============================== ==================================

The base layout's final DEF is release 1.0's. The ECO GDS files differ only
in their date stamps and are equal in KLayout's comparison, and the five
views that ``make eco-views`` wrote are byte for byte those in ``views/``.
Its whole run::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 7 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... cell_area_um2=6862.2 ... power_mw=49.874 period_ns=1 setup_slack_ns=0.035774 hold_slack_ns=0.012227 ...
  SIGNOFF PASS kecapi_trg_eco: 32 passed; not applicable: antenna, levels

and the own checks passed with the figures of the README (hold +12.23 ps at
FF, setup +35.77 ps at SS, SLVT 5.42%, slices 0.000 um, 43 spare flops on no
chain). The record check compared the clone's figures with the rows that the
whole run wrote in runs/signoff.csv, so the README's figures are those of
the clean clone too.

CI (``.ci/run`` with an empty ``HOME``) passed on another clean clone of
``06c96bf`` in 763 s.
