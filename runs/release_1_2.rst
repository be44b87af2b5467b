Release 1.2
===========

Release 1.2 adds the read-only REVISION register (APB 0x02C, reads 0x0102)
as a metal-only change of the routed layout of release 1.1. It is made on
spare cells by the ECO stage ``flow/eco/eco_revision.tcl`` as the flow
variant ``rev`` and signed off with ``signoff/kecapi_trg_rev.toml``, which
keeps the base layers of release 1.1. The trial top of the views, the other
item closed after release 1.1, has its own record (runs/top_join.rst).

.. image:: img/layout_rev.png

The picture (``make rev-picture``) draws the layout as for release 1.1, with
the free spares in magenta and the 32 spares in use in green, in the eight
groups next to the APB registers at the south-west.

Layout chain
------------

The RTL at HEAD has the register, so it no longer describes the layouts of
releases 1.0 and 1.1. The base layout is therefore built from release 1.0's
synthesized netlist, committed in ``tools/release_1_0/`` (xz, 261,368
bytes) with the command that wrote it at ``caf24e7`` and its SHA-256
(``69f131b2...``). The unpacked file equals the ``1_2_yosys.v`` of the base
layout built before this change, and the make rule stops on a copy with one
cell changed::

  kecapi_trg.v.new: FAILED
  sha256sum: WARNING: 1 computed checksum did NOT match

In the course of this work the release 1.1 stages ran three more times, each
time because their make include had changed; the first and the last of these
runs were seen to rebuild the same final DEF
(``b890ed6f64f334a465f9be6518a82cca``) and netlist
(``705a181ae9d1007b8c718cf8c16f518e``) as release 1.1. The rules of
release 1.2 are in a make include of their own, so that a change to them no
longer restarts the release 1.1 stages.

Patch
-----

The RTL change reads REVISION through the existing read data registers
(``u_apb_regs.read_hold``) and the error flag (``u_apb_regs.apb_pslverr``)
and adds no flop, so it can be made in metal:

* ``rev_read = read_enable & (paddr == 0x02C)``
* ``read_hold[i] = old D | (rev_read & bit i of REVISION)``
* ``apb_pslverr = old D & !rev_read``

The synthesized netlist of release 1.0 decodes each status address from
OR terms of the buffered address bits. The patch taps five nets of that
decode and two control nets, and the stage finds each by the logic that
drives it, starting from the APB ports and the registers, and stops if a
description matches no net or several. In the release 1.1 database they
resolved to:

======================= ======================================================== ===========
tap                     function                                                 net
======================= ======================================================== ===========
``addr_low``            address bit 1 or 0 high                                  ``_09520_``
``addr_high``           any of address bits 11 to 8 high                         ``_09519_``
``addr_off_status``     bits 7:4 not 2                                           ``_09530_``
``addr_2_low``          address bit 2 low                                        ``_09535_``
``addr_3``              address bit 3, after its input buffer                    ``net180``
``read_enable``         read access out of reset (``!prst & access & !pwrite``)  ``_09546_``
``pslverr_d``           D net of the error flag                                  ``net8149``
======================= ======================================================== ===========

Both of the stage's own checks were seen to fail, on scratch copies of the
stage run outside the flow's results: with ``addr_low`` described on
address bits 0 and 2 it stopped with ``ECO revision: 0 cells match or {port
apb_paddr[0]} {port apb_paddr[2]}``, and started on release 1.2's own
database it stopped with ``ECO revision: spare_0_nor is not free``.

The functions were first found by simulating the APB cone of the netlist
with random and decoded addresses and comparing each net with the wanted
function; the stage itself relies only on the structure. The decode takes
two NOR2, two NAND2, one NOR2 and a BUFx2 in groups 0, 4 and 5, the error
flag an INVx2 and a NOR2 in group 8, and the 16 bits the AO21 and AO22 of
groups 0, 4, 5, 8, 9, 12, 13 and 16, each bit on the cell that makes its two
wires shortest. A bit's A2 pin is on the group's tie net for a 0 and on the
group's first inverter (input tied) for a 1, which takes eight more
inverters: 32 spares in all.

ECO run
-------

``make rev-final`` (4 threads) rewired the 32 spares, routed the 63 changed
nets after destroying their wires, and timed the result on the DEF's
extraction at SS and FF, in about two minutes, the final report and GDS
included. The first run stopped before any change on a Tcl quoting error in
the patch (a ``$`` in a register name). The second::

  ECO revision: addr_low is _09520_
  ...
  ECO revision: bit 1 on spare_13_ao22, 1
  ECO revision: bit 8 on spare_4_ao22, 1
  ECO revision: 32 spares used, 63 nets changed
  [INFO DRT-0199]   Number of violations = 8.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  ECO revision: setup 33.77 ps, hold 12.23 ps
  ECO revision: 0 cells added, 0 removed, 0 resized, 0 moved

Its final DEF is ``2387882f197767a32b7d0d185749180d`` and its netlist
``666ddf7c5aeb6e11ed5cccaca5f95ce6``; a second run of the stage, restarted
by a changed make include, gave the same DEF. The setup and hold figures are the stage's own and equal
release 1.1's.

The paths through the new cells, timed in OpenROAD on the DEF and the
extraction of ``make rev-checks`` in the functional mode: worst setup
+5,158 ps at SS (``apb_paddr[5]`` through the decode, the strobe buffer and
``spare_13_ao22`` to ``read_hold[1]``) and worst hold +45.9 ps at FF
(+107.3 ps at SS). The strobe ``rev_read`` carries 25 fF to its 17 loads.

Sign-off
--------

The configuration keeps ports, pins, pin order, outline and base layers
against the final DEF of release 1.1, with no exception: no check counted
the change as a cell change. ``files.synth`` is the netlist synthesized from
the RTL at HEAD. The first whole run (files of ``2849682`` before the
crossings' unit testbench was fixed) failed one check::

  ERROR faults       0 of 1 items passed, 52 s
          error config_copy_once: the command fails without the fault:
          [1219000] %Fatal: kt_cdc_tb.sv:725: Assertion failed ...
          read of 02c: pslverr 0, data 00000102

The crossings' unit testbench listed 0x02C among the unmapped addresses.
It now lists it among the read-only registers (``82bf316``), and the fault
run passed again (the planted fault still fails the testbench with
``copied``). The whole run with ``--record`` on the files of ``b62a5dd``,
4 cores, 36 minutes beside three DRC seed runs::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 8 s
  PASS  frozen       5 of 5 items passed, 209 s
  PASS  equiv        6 of 6 items passed, 231 s
  PASS  lvs          7 of 7 items passed, 328 s
  PASS  slack        42 of 42 items passed, 469 s
  PASS  bench        15 of 15 items passed, 1232 s
  PASS  rtl          6 of 6 items passed, 1232 s
  PASS  ir           2 of 2 items passed, 1402 s
  PASS  drc          3 of 3 items passed, 1858 s
  PASS  gatesim      22 of 22 items passed, 1862 s
  PASS  mutants      2 of 2 items passed, 1997 s
  PASS  faults       1 of 1 items passed, 76 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kecapi_trg_rev: 31 passed; not applicable: antenna, levels, record

The other 18 checks passed as well (antenna and levels are not applicable,
as for release 1.1). Slack: setup +35.774 ps in func at SS, hold +12.227 ps
at FF; IR drop 0.418% (VDD) and 0.403% (VSS) at 49.87 mW; coverage 99.86%
of lines and 99.06% of branches; mutants 29 of 30 (the known survivor in
the crossings, caught by the planted fault's unit testbench) and 20 of 20.

The frozen check's figures: 0 cells added, 0 removed, 0 resized, 0 moved,
66 nets rerouted (the 63 nets that the stage changed and three more whose
wires the router moved). The gate-level runs simulate the testbench on the synthesized and
the final netlist from three random start states and from all ones; the
runs ``apb``, ``apb_reset`` and ``core_reset`` read REVISION and compare it
with 0x0102, and write it and expect the error.

Own checks
----------

``make rev-checks`` on the same layout passed every check: all 16 scan
chains trace and shift (the 43 spare flops on none), every output is known
after reset from unknown, SLVT 5.42%, every slice register on its site,
and in both modes::

  PASS setup func SS: worst 35.77 ps, at least 30
  hold func SS: 17581 endpoints timed, under 10 ps 0, under 12 ps 0, under 15 ps 0
  PASS hold func FF: worst 12.23 ps at u_track_sum.sum_q[7]$_DFF_P_/SI, at least 10
  hold func FF: 17581 endpoints timed, under 10 ps 0, under 12 ps 0, under 15 ps 1649
  PASS SRAM clock u_event_buffer.u_sram4.u_ram SS: +10.8 ps from its registers' mean, within 25
  PASS SRAM clock u_event_buffer.u_sram0.u_ram FF: -2.8 ps from its registers' mean, within 25
  PASS setup shift SS: worst 206.88 ps, at least 30
  PASS hold shift FF: worst 12.23 ps at u_track_sum.sum_q[7]$_DFF_P_/SI, at least 10

Every SRAM lies within -3.3 to +10.8 ps of its registers' mean arrival at
SS and -2.8 to +3.3 ps at FF, as in release 1.1.

Before and after
----------------

====================================== =================== ===================
figure                                 release 1.1         release 1.2
====================================== =================== ===================
setup, func SS                         +35.77 ps           +35.77 ps
setup, shift SS                        +284.66 ps          +206.88 ps
hold at FF, both modes                 +12.23 ps           +12.23 ps
hold ends at FF under 10 / 12 / 15 ps  0 / 0 / 1,649       0 / 0 / 1,649
hold at SS                             +34.20 ps           +34.20 ps
SRAM clock offset at SS                -3.3 to +10.8 ps    -3.3 to +10.8 ps
SRAM clock offset at FF                -2.8 to +3.3 ps     -2.8 to +3.3 ps
power, TT workload                     49.87 mW            49.87 mW
IR drop VDD / VSS                      0.418% / 0.403%     0.418% / 0.403%
placed cells, taps aside               45,870              45,870
cell area                              6,862.2 um2         6,862.2 um2
wire length                            296,901 um          297,471 um
spares in use                          0                   32
REVISION (0x02C)                       0, error            0x0102, no error
====================================== =================== ===================

The shift mode's worst setup moved because the raw ``presetn``, which the
reset bypass passes to the APB registers in scan mode, now also reaches the
read data registers through the REVISION strobe; it is timed against its
1 ns maximum delay.

DRC
---

The router also moved wires next to the changed nets, so the DRC coverage
of release 1.1 does not carry over. The whole run's deck checked the same
39 windows as every default run, and the 38 seeds of runs/drc_windows.rst
ran again on the 1.2 layout's GDS (DEF ``2387882f...``), in the order of
the windows they add, each with ``signoff run signoff/kecapi_trg_rev.toml
--only drc --seed N -j 3`` and its own output folder, three to eight at a
time beside the other runs. Each took 13 to 20 minutes, and every one
passed, with no marker beyond the rules that stock blocks break too (24,201
to 27,274 such markers a run, in 12 to 14 rules)::

  PASS  drc          3 of 3 items passed, 988 s

Seeds run in full: 1, 4, 7, 10, 11, 15, 17, 18, 22, 26, 30, 35, 47, 56, 81,
82, 85, 86, 104, 106, 107, 116, 120, 124, 125, 133, 135, 136, 147, 148,
161, 172, 174, 176, 185, 186, 194 and 195. When the dispatcher of the first
30 was replaced by one that ran the last five at once, a second start of
seeds 174, 176, 186 and 195 was refused at once ("another run is using" the
output folder) and overwrote those seeds' console logs; their verdicts were
read from each run's report.json (``drc`` pass, 0 wires, vias or pins
missing from the GDS, 0 cells differing, 258 rules run).

With the whole run's draw, the 39 runs checked 189 of the 192 windows of
the 1.2 layout, every window that a sample of release 1.0 or 1.1 drew. The
map gives the number of runs that checked each window, north at the top, as
``scripts/drc_windows.py`` prints it::

  row  0  1  2  3  4  5  6  7  8  9 10 11
   15  0  5  7  8  7 10  6 11  4  3  4  1
   14  2 10 10  6  5 12 10  9  9  7  3  2
   13  5 12  7  6 11 16  7  9  2  3  3  7
   12  7 11 11 11 13 11 13  9  1  1  1  2
   11  7 12 20  9 19 10 10 14  2  1  1  1
   10 13 10 13  9 16 13 15  8  1  1  1  1
    9 15  4  9  7 10  9  6  9  1  1  1  1
    8  5 11  5  6  3 12 15  6  1  1  1  1
    7  7  8 14 11 19 13 11 12  1  2  2  1
    6 11 24 16 24 11 10 12 15  1  1  1  1
    5  6 23 23 13 15 13 10 17  1  1  1  1
    4 11 24 20 22 14 13 10 13  1  1  1  2
    3 15 14 17 17 14 15 10  9  1  1  1  1
    2  4  8 13 19 17  5 14 10  0  0  1  2
    1  4  6 20 12 14 12  9  8  1  1  1  1
    0  3  2  8  9 14  7  8  8  1  1  1  1

Never checked: windows (8,2), (9,2) and (0,15), which none of the 201
samples of release 1.0's study (the default draw and seeds 1 to 200)
picked (runs/drc_windows.rst). The first two lie over the western SRAM
column and the channel beside it, the third is the north-west corner. The
REVISION change lies in columns 0 to 3 and rows 0 to 7, where every window
was checked 2 to 24 times.

Release run and clean clone
---------------------------

Release 1.2 is commit ``6fa7cb9``. The release run on the main build at
that commit, 4 cores, 46 minutes beside three DRC seed runs and the clean
clone::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 5 s
  PASS  frozen       5 of 5 items passed, 267 s
  PASS  slack        42 of 42 items passed, 653 s
  PASS  gatesim      22 of 22 items passed, 2102 s
  PASS  drc          3 of 3 items passed, 2288 s
  PASS  mutants      2 of 2 items passed, 2394 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kecapi_trg_rev: 32 passed; not applicable: antenna, levels

A clean clone of ``6fa7cb9`` beside the locked limits, with an empty build
folder, ran ``make signoff THREADS=4`` in 54 minutes: synthesis, release
1.0's layout from its committed netlist, the ECO of release 1.1, the ECO of
release 1.2, its views, the whole sign-off run (SIGNOFF PASS, 32 checks,
the record compared) and ``make rev-checks`` (every check passed). It
rebuilt the same layouts and views:

============================== ==================================
file                           MD5 in both builds
============================== ==================================
base ``6_final.def``           ``7f32e273679233998f69787e956d7566``
release 1.1 ``6_final.def``    ``b890ed6f64f334a465f9be6518a82cca``
release 1.1 ``6_final.v``      ``705a181ae9d1007b8c718cf8c16f518e``
release 1.2 ``6_final.def``    ``2387882f197767a32b7d0d185749180d``
release 1.2 ``6_final.v``      ``666ddf7c5aeb6e11ed5cccaca5f95ce6``
============================== ==================================

The release 1.2 SPEF is the same file in both builds, and the five views
of ``build/views-rev`` equal those committed in ``views/``. The clone's
sign-off figures equal the README's: setup +35.774 ps (func SS) and
+206.882 ps (shift SS), hold +34.197 ps at SS and +12.227 ps at FF, 45,870
placed cells, 6,862.2 um2 of cells, 297,471 um of wire, 49.87 mW, IR drop
0.418% and 0.403%, 0 router violations, and the frozen check's 0 cells
added, removed, resized or moved and 66 nets rerouted.

CI (``.ci/run`` with an empty HOME) on another clean clone of ``6fa7cb9``
passed in 680 s: the testbench, coverage and mutant checks, the twelve unit
testbenches, synthesis, release 1.0's layout through placement from its
committed netlist (checksum ``OK``), equivalence of the synthesized netlist
with the RTL (``EQUIVALENT``), the early sign-off run and the floorplan
check (34 passed).

After the release: the testbench at ``aae075f``
-----------------------------------------------

Commit ``aae075f`` changed the testbench and nothing the layout reads: the
expected REVISION comes from the bench define ``KT_REVISION`` in
design.json, and tb/bench.f gave way to ``scripts/bench_sources.py``. On a
new machine the layout chain rebuilt the base, release 1.1 and release 1.2
DEFs with the checksums above and views equal to ``views/``. The whole run
of ``signoff/kecapi_trg_rev.toml`` at that commit, 4 cores, 43 minutes,
without ``--record``, so that its record check compared the figures with
runs/signoff.csv::

  PASS  rebuilt      5 of 5 items passed, 12 s
  PASS  frozen       5 of 5 items passed, 245 s
  PASS  equiv        6 of 6 items passed, 739 s
  PASS  slack        42 of 42 items passed, 1077 s
  PASS  power        4 of 4 items passed, 1153 s
  PASS  bench        15 of 15 items passed, 1388 s
  PASS  gatesim      22 of 22 items passed, 2393 s
  PASS  drc          3 of 3 items passed, 2444 s
  PASS  mutants      2 of 2 items passed, 2591 s
  PASS  faults       1 of 1 items passed, 56 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... power_mw=49.874 period_ns=1 setup_slack_ns=0.035774 hold_slack_ns=0.012227 ...
  SIGNOFF PASS kecapi_trg_rev: 32 passed; not applicable: antenna, levels

``make rev-checks`` on the same layout passed (49 scan shift checks, 6
reset checks, SLVT 5.42%, slices, and setup +35.77 / +206.88 ps at SS and
hold +34.20 ps at SS and +12.23 ps at FF in func and shift). The layout
picture (runs/img/layout_rev.png) is unchanged.

The whole run was repeated on the files of ``8eb8bc4``, which adds the
power breakdown's scripts (``make power-breakdown``) and records, 4 cores,
42 minutes: SIGNOFF PASS (32 checks; antenna and levels not applicable),
with the record check passing on the same figures. CI (``.ci/run`` with an
empty HOME) passed on a clean clone of ``8eb8bc4`` in 898 s, while that run
took the other cores.

It was run once more on the files of ``3ee35fc``, at which the APB unit
testbench takes the same define and ``make unit`` passes the bench defines
to the unit testbenches (the faults check runs ``make unit-cdc``), 4 cores,
45 minutes::

  PASS  gatesim      22 of 22 items passed, 2272 s
  PASS  drc          3 of 3 items passed, 2311 s
  PASS  mutants      2 of 2 items passed, 2583 s
  PASS  faults       1 of 1 items passed, 124 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kecapi_trg_rev: 32 passed; not applicable: antenna, levels

CI passed on a clean clone of ``3ee35fc`` in 857 s, beside that run.

Not checked
-----------

* What releases 1.0 and 1.1 answer at 0x02C rests on their own runs
  (doc/verification.rst), not on the testbench at HEAD.
* The free spares are exercised by no test.
* The trial top checks the supply join and pin access only
  (runs/top_join.rst); a top's own drop, bumps and timing are not part of
  it.
