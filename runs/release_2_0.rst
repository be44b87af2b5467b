Release 2.0
===========

Release 2.0 is the power re-spin that the power breakdown of release 1.2
recommended (runs/power_breakdown.rst). Each SRAM's clock is gated on its
enable and the slot-valid register's on the causes of its change, REVISION
reads 0x0200 from kept tie cells, and the block is laid out anew from the
RTL in release 1.0's outline, pins, SRAM placement, slice script and grid.
It is signed off with ``signoff/kecapi_trg.toml``, whose own goal is a power
check of at most 35.0 mW.

.. image:: img/layout_2_0.png

The picture (``make eco-picture``) draws cell area in grey (fill, decap and
taps left out), the six SRAMs, M7 wiring in blue, the 1,784 slice registers
in orange and the 530 spare cells in magenta: five columns west of the SRAM
band, the fifth in the strip next to it, and three groups above the band.

RTL
---

* ``kt_sram_256x64`` has a ``kt_clock_gate`` in front of the macro's clock
  pin, enabled by ``mem_write || read_pending``, with ``scan_en`` as its test
  enable like the other 99 gates.
* ``u_event_buffer.u_slot_gate`` clocks the 256 slot-valid registers on
  ``mem_write``, ``drop_clear``, ``slot_clear`` or the core reset.
* No other free register is gated. The rows of the release 1.2 breakdown
  that pass the power rule, synchronizers and port registers aside, are 53
  groups worth at most 0.28 mW together (specification, Clock gating and
  power).
* REVISION is 0x0200. Each bit is a ``kt_revision_bit`` with a kept tie
  cell and a spare tie cell of the other value, and design.json's bench
  define ``KT_REVISION`` is ``16'h0200``.

Synthesis gave 38,420 cells (8,211 registers, 106 clock gates, the 32
REVISION tie cells), against 38,441 for release 1.0's RTL. The locked
testbench and model are those of ``3ee35fc``.

Layout
------

The flow is release 1.0's with three changes. The clock tree preparation
takes the six SRAM gates' clock pins off the clock, not the macros'; the
stage after the tree hangs each gate on a copy of the nearest leaf buffer;
and 530 spare cells in 53 groups are placed at the end of that stage,
before routing. After detailed placement each REVISION bit's spare tie cell
is legalized beside its own and both are fixed. Two ECO stages then run on
the routed database: the SRAM clock buffers are re-driven, and hold is
repaired at both corners on the sign-off extraction with a 12 ps margin.

``make layout-final`` took 3.4 minutes at 8 threads, ``make eco-final`` 7.0
minutes at 4. The base flow's last report read +27.3 ps of setup, global
routing ended with an overflow of 4 tracks on 4 gcell edges, and detailed
routing with 0 violations. The first ECO stage found the SRAMs from -37.1 to
+69.9 ps off their registers' mean at SS and brought them within -10.6 to
+12.4 ps in four rounds::

  ECO clock: u_event_buffer.u_sram2.u_ram at 405.7 ps, its 211 registers at 335.8 ps, on clkbuf_sram_2 from clknet_6_49__f_clk
  ECO clock round 1: u_event_buffer.u_sram2.u_ram +69.9 ps off, buffer delay 105.7 ps; clkbuf_sram_2 to clknet_leaf_12_clk (228.5 ps, 5.3 um)
  ECO clock: u_event_buffer.u_sram2.u_ram at 348.2 ps, +12.4 ps from its registers' mean, clkbuf_sram_2 fed from clknet_leaf_12_clk

The buffer delay in these lines is buffer, wire and gate together. The hold
stage needed one round::

  ECO hold: start, setup 37.74 ps, hold 3.43 ps
  ECO hold round 1: setup 37.76 ps, hold 12.83 ps
  ECO hold: 1303 cells added, 46403 removed, 0 resized, 0 moved

(the 46,403 removed are the fill, laid again at the end). The final DEF is
``63bb915ce5c71b579a8f191bc393ae9c``, the same from ECO runs at 8 and at 4
threads. The LEF of the views is byte for byte that of releases 1.0 to 1.2,
so pins and outline are unchanged.

The clock tree came out smaller and later than release 1.0's. With the same
settings the tree builder made 396 buffers in 8 levels for ``clk`` and 7
for ``pclk``, where release 1.0, rebuilt at ``caf24e7`` on this machine to
the same DEF as released (``7f32e273...``), has 612 in 9 levels and 14. The
registers of ``clk`` now arrive at 326.2 ps on average at SS (282.2 ps in
release 1.2) and those of ``pclk`` at 128.0 ps (146.9 ps), by ``make
insertion-delay`` on the views (doc/integration.rst). The tree's power fell
from 2.08 to 1.53 mW. The cause of the smaller tree was not established
beyond the different placement. Setup, hold, skew and the port budgets,
which count from the registers' mean arrival, all pass at sign-off.

``make sram-gates-check`` on the routed DEF::

  PASS SRAM clock gate u_event_buffer.u_sram0.u_ram: clk driven by u_event_buffer.u_sram0.u_clock_gate.u_icg (ICGx2_ASAP7_75t_L/GCLK), 1 load, gate clocked from clk through 5 buffers (clkbuf_sram_0)

and likewise for the other five; ``make sram-gates-bad`` sees it fail on a
copy in which SRAM 0's clock pin is moved to its gate's clock net::

  FAIL SRAM clock gate u_event_buffer.u_sram0.u_ram: clk driven by clkbuf_sram_0 (BUFx12f_ASAP7_75t_R/Y), 2 load, gate clocked from clk through 0 buffers ()

Sign-off
--------

The first whole run of ``signoff/kecapi_trg.toml`` (files of ``4242889``,
-j 4, 52 minutes) passed 30 checks and failed the record check, because
runs/signoff.csv still held release 1.0's figures::

  FAIL  record       13 of 17 items passed, 0 s
          fail cell_area_um2: 6894.8, recorded as 6743.7 (within 135)
          fail power_mw: 33.603, recorded as 49.836 (within 0.997)
  figures: ... power_mw=33.603 period_ns=1 setup_slack_ns=0.042955 hold_slack_ns=0.012825 ...
  SIGNOFF FAIL kecapi_trg (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

In the same run::

  PASS  goals        4 of 4 items passed, 0 s      power_mw 33.603 (at most 35)
  PASS  faults       3 of 3 items passed, 368 s
  PASS  mutants      2 of 2 items passed, 2725 s   29 of 30, 20 of 20
  PASS  coverage     3 of 3 items passed, 2153 s   99.858% lines, 99.057% branches
  PASS  ir           2 of 2 items passed, 1969 s   0.260% VDD, 0.250% VSS

A run of the checks that give the recorded figures (``--only
bench,size,placement,routing,power,slack,constrained,exceptions --record``,
36 minutes) then wrote release 2.0's 15 figures into runs/signoff.csv,
which ``c7cc09c`` commits. The run with the release bars on the files of
``c7cc09c`` (-j 4, 52 minutes, beside a clean-clone rebuild and DRC seed
runs) passed every check, the record included::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 17 s
  PASS  equiv        6 of 6 items passed, 458 s
  PASS  slack        42 of 42 items passed, 716 s
  PASS  drc          3 of 3 items passed, 2599 s
  PASS  mutants      2 of 2 items passed, 2760 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       3 of 3 items passed, 339 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kecapi_trg: 31 passed; not applicable: frozen, antenna, levels

A clean clone of ``c7cc09c`` with an empty build folder ran ``make
signoff`` in 73 minutes beside the release run. It rebuilt the same base
DEF (``8c7986ee...``), final DEF (``63bb915c...``) and LEF, its whole run
gave ``SIGNOFF PASS kecapi_trg: 31 passed`` with the same 15 figures (the
record check compared them), and ``make eco-checks`` passed. CI
(``.ci/run`` with an empty HOME) passed on a clean clone of ``ea1ed40`` in
1,192 s, beside the record run and a DRC seed run, and on a clean clone of
``1ddbfda`` in 1,071 s.

The three planted faults were caught: the crossings' survivor
(``make unit-cdc``), the slot-valid gate without ``slot_clear`` (the bench
fails) and the late response buffer load (``make unit/kt_event_buffer_tb``
says "misloaded").

Own checks
----------

``make eco-checks`` passed every check: 16 chains trace and shift (the 53
spare flops on none), every control output known after reset from unknown,
SLVT 5.39% (2,493 of 46,211), every slice register on its site, and::

  PASS setup func SS: worst 42.95 ps, at least 30
  PASS hold func FF: worst 12.82 ps at u_mass.g_lane[3].u_lane.m2_q[8]$_DFF_P_/SI, at least 10
  hold func FF: 17581 endpoints timed, under 10 ps 0, under 12 ps 0, under 15 ps 1469
  PASS hold func SS: worst 33.93 ps at u_pair_scan.g_pipe[2].u_divider.g_bit[11].quotient[5]$_DFF_P_/D, at least 10
  PASS SRAM clock u_event_buffer.u_sram2.u_ram SS: +15.1 ps from its registers' mean, within 25
  PASS SRAM clock u_event_buffer.u_sram4.u_ram FF: -15.7 ps from its registers' mean, within 25
  PASS setup shift SS: worst 312.08 ps, at least 30

``make top-test`` on the new views joined the supplies and routed all 1,002
pins with 0 violations, and ``make top-test-bad`` failed as it must.

Power
-----

``make power-breakdown`` on the release 2.0 layout (runs/power/) adds up to
the power check's 33.6026 mW. By row, against release 1.2
(runs/power_1_2/):

====================================== =========== ===========
row                                    release 1.2 release 2.0
====================================== =========== ===========
SRAM clock pins                        16.140 mW   0.621 mW
SRAM other pins and leakage            0.805 mW    0.788 mW
SRAM adder of the limits (4 mW each)   24.000 mW   24.000 mW
clock tree buffers                     2.081 mW    1.526 mW
register clock pins                    2.142 mW    1.898 mW
register data and internal             1.946 mW    1.905 mW
hold delay cells                       0.661 mW    0.693 mW
clock gates                            0.086 mW    0.110 mW
port buffers                           0.207 mW    0.215 mW
logic                                  1.757 mW    1.796 mW
leakage of standard cells              0.049 mW    0.050 mW
total (power check)                    49.874 mW   33.603 mW
====================================== =========== ===========

The SRAM clock pins fell by exactly their enable duty (0.0385), as the
SRAM's view charges its clock energy on each edge that reaches the pin. The
clock tree lost 0.56 mW. It has 396 buffers where release 1.0's tree has
612 (see Layout), and the SRAM clock buffers now drive a gate's clock pin
rather than a macro's; the share of each was not measured. The register
clock pins lost 0.24 mW, close to the 0.26 mW that the breakdown gave for
the slot-valid register, which now sits behind its gate. The estimate before the
re-spin was 34.0 mW. All SRAM figures rest on the SRAM's typical-only view
and are estimates: a real memory's clock energy on a disabled edge, and its
saving, may differ.

Before and after
----------------

====================================== ======================= =======================
figure                                 release 1.2             release 2.0
====================================== ======================= =======================
power, TT workload                     49.87 mW                33.60 mW (estimate)
setup, func SS                         +35.77 ps               +42.96 ps
setup, shift SS                        +206.88 ps              +312.08 ps
hold at FF, both modes                 +12.23 ps               +12.83 ps
hold ends at FF under 10 / 12 / 15 ps  0 / 0 / 1,649           0 / 0 / 1,469
hold at SS                             +34.20 ps               +33.93 ps
SRAM clock offset at SS                -3.3 to +10.8 ps        -12.4 to +15.1 ps
SRAM clock offset at FF                -2.8 to +3.3 ps         -15.7 to +0.5 ps
clock gates                            99                      106
placed cells, taps aside               45,870                  46,211
cell area                              6,862 um2               6,895 um2
spare cells                            430 in 43 groups, 32    530 in 53 groups, none
                                       in use                  in use
REVISION tie pairs                     none                    16
SLVT share                             5.42%                   5.39%
IR drop VDD / VSS                      0.418% / 0.403%         0.260% / 0.250%
routed wire                            297,471 um              300,789 um
DRC windows checked                    189 of 192 (39 runs)    167 of 192 (21 runs)
====================================== ======================= =======================

Setup and hold are sign-off's; the SRAM offsets and the counts of hold ends
are ``make eco-checks``'s. The SRAM offsets widened because the gate adds a
stage whose delay the ECO's tap choice can only approach in steps of the
tree's nets; they stay within the 25 ps of the specification at both
corners.

DRC windows
-----------

The deck checks 39 of the die's 192 windows a run. Besides the whole run's
default sample, 20 runs of ``signoff run signoff/kecapi_trg.toml --only drc
--seed N -j 3``, three at a time and each with its own output folder, took
the seeds that drew the most new windows on release 1.0 (runs/drc_windows.rst):
1, 26, 4, 11, 30, 22, 7, 35, 17, 10, 47, 18, 185, 194, 116, 86, 82, 106, 104
and 107. Every run passed, and ``scripts/drc_windows.py`` counts the
windows they checked::

  checked 167 of 192 windows in 21 runs
  never checked (column, row): (10,0) (11,0) (8,1) (11,1) (8,2) (9,2) (10,2) (11,2) (9,4) (8,5) (10,5) (11,5) (10,6) (11,6) (9,8) (10,8) (11,8) (8,10) (9,10) (10,10) (11,11) (8,12) (9,12) (10,12) (0,15)

All but (0,15), the north-west corner, lie in columns 8 to 11, over the
SRAM band and its channel. The seed runs were stopped at the landing of
the release, so the other seeds that release 1.0 used were not tried.

What failed or went unchecked
-----------------------------

* 25 DRC windows were not checked (above).

* The first whole run failed the record check, as described above, because
  the figures of release 1.0 were still recorded.
* SRAM power, drop and timing rest on the typical-only view (estimates).
* The power breakdown script's new branch for a gated SRAM was seen to fail
  once, on a copy of the dump in which ``read_pending``'s clock pin hangs on
  SRAM 0's gate (``its clock gate u_event_buffer.u_sram0.u_clock_gate.u_icg
  drives other loads``); its other checks were seen to fail at ``1bbdb81``.
* The spare cells and the spare tie cells have no function in this release
  and are exercised by no test.
