Release 2.4: core resets of any width at the status crossing, a third functional ECO in metal
=============================================================================================

Release 2.4 makes a core reset of any width clear RECORD_COUNT and
DROP_COUNT. In release 2.3 the APB side learnt of a core reset only through
``core_in_reset_apb``, the configuration crossing's ``pclk`` synchronizer
of a flop copy of the synchronized core reset. A ``rst_n`` pulse of a
fraction of a ns leaves that reset high for two ``clk`` cycles or so, which
can fall between two ``pclk`` edges, and the core side meanwhile dropped
its snapshot in flight and took the next one 31 ``clk`` cycles after the
reset. In the case that showed it, with a 0.7 ns reset, DROP_COUNT returned
19 in a read that completed 130 ns after the core had left 19. The repair
gives the status crossing its own level to synchronize: settling
(``!settle_count[4]``), high from the reset until 16 ``clk`` cycles after
it, which always lasts longer than a ``pclk`` period. The copies are 0
while the APB side sees it, and the first snapshot after the reset comes
15 ``clk`` cycles after settling ends. REVISION reads 0x0204.

The change is a patch set in ``eco/shortreset/`` over release 2.3's copy
(``make shortreset-src``) and a metal-only ECO on release 2.3's final
database of both layouts, with its own sign-off configurations
(``signoff/kecapi_trg_shortreset.toml`` and
``signoff/kecapi_trg_compact_shortreset.toml``), a ``[frozen]`` table
against the base final DEF and the power goal of 35.0 mW.

.. image:: img/layout_2_4.png

The picture (``make shortreset-picture``, release 2.0's outline) marks the
48 spares in use in green: release 2.3's, and the flops of groups 10 and 5
at about (12, 39) and (12, 24) um near the APB corner.

A first version
---------------

The first version of the patch held the configuration crossing's reset
copy high through settling (``core_reset_copy <= rst || settling``), with a
spare AO21 in front of that flop, so that ``core_in_reset_apb`` itself
covered every reset. It routed clean and passed the 24 layout and logic
checks of a sign-off run without the bench (whose goals check then failed
on the bench figures that the run had not measured), but scratch
simulations of 76,800 core resets showed that it
moved the configuration crossing too: the configuration arrived up to
64.0 ns after ``rst_n`` rose instead of 48.0, and a write that completes
in the first 30 ns after ``rst_n`` rises took up to 63.3 ns to reach the
core, over the 4 ``pclk`` plus 4 ``clk`` periods (44 ns) of the write rule.
The configuration crossing needs no change (it holds nothing across a
missed reset, since the core asks again with ``cfg_valid``), so the status
crossing got its own synchronizer and that version was dropped before any
commit.

What the ECO builds
-------------------

The patch stage (``flow/shortreset/shortreset_patch.tcl``) finds
``settle_count[4]``, the inverter already on its QN (which gives the count
bit itself), and release 2.3's status clear NAND, whose second input must
be the QN of the configuration crossing's core reset synchronizer. It
takes the two free spare flops nearest that NAND, hangs each on the
``pclk`` leaf whose flop lies nearest it, and wires:

- flop 1: D from ``settle_count[4]``, QN ``shortreset_settling_first``;
- flop 2: D from flop 1's QN, QN ``shortreset_settling_apb_n``
  (``~settling`` on the APB side), which takes ``~core_in_reset_apb``'s
  place at the NAND, so the copies clear on ``prst | settling_apb``;
- both flops into chain 15 after the nearest flop of that chain, with its
  scan enable, and the new chain order into the variant's
  ``scan_chains.txt``;
- REVISION bits 0 and 1 back to their TIELO, bit 2 to its TIEHI.

Release 2.0's layout, then the derivative::

  shortreset: spare_10_flop on clknet_leaf_0_pclk
  shortreset: spare_5_flop on clknet_leaf_3_pclk
  bxmatch: spare_10_flop joins 'chain 15 clock pclk length 121' after u_status_cdc.drop_count_apb\[15\]$_DFFE_PP_, before u_status_cdc.record_count_apb\[15\]$_DFFE_PP_
  shortreset patch: 0 cells added, 0 removed, 0 resized, 0 moved
  bxmatch spare spare_10_flop    SDFHx1_ASAP7_75t_R   at   12.150   38.880  CLK=clknet_leaf_0_pclk QN=shortreset_settling_first D=_09892_ SE=net3240 SI=_00092_
  bxmatch spare spare_5_flop     SDFHx1_ASAP7_75t_R   at   12.366   23.760  CLK=clknet_leaf_3_pclk QN=shortreset_settling_apb_n D=shortreset_settling_first SE=net3240 SI=shortreset_settling_first

  shortreset: spare_21_flop on clknet_leaf_3_pclk
  shortreset: spare_20_flop on clknet_leaf_3_pclk
  bxmatch: spare_21_flop joins 'chain 15 clock pclk length 121' after u_apb_regs.read_hold\[11\]$_SDFF_PP0_, before u_apb_regs.read_hold\[12\]$_SDFF_PP0_
  bxmatch spare spare_21_flop    SDFHx1_ASAP7_75t_R   at   26.028   65.610  CLK=clknet_leaf_3_pclk QN=shortreset_settling_first D=_09892_ SE=net3001 SI=_00012_
  bxmatch spare spare_20_flop    SDFHx1_ASAP7_75t_R   at   12.312   65.880  CLK=clknet_leaf_3_pclk QN=shortreset_settling_apb_n D=shortreset_settling_first SE=net3001 SI=shortreset_settling_first

The router reported 0 violations on both. The first run of the stage
stopped at ``ODB-0370`` (a pin of the dont_touch NAND moved directly);
the NAND's pin now moves through the spare procedure that lifts
dont_touch. The first run of the hold stage stopped with "no hold path
into spare_10_flop/D": that D comes from ``clk``, where the crossing has a
maximum delay alone, so the stage leaves it out. On the sign-off
extraction the patch stage read, at SS, hold of at least 50.6 ps
(release 2.0's layout) and 81.9 ps (derivative) into the new flops, and
setup of 839.2 and 857.0 ps into the first flop against the crossing's
maximum delay. The hold stage read every one of its 36 endpoints (the 32
copies, both flops' scan inputs, the second flop's D and the scan input
after them) at least 17.69 ps at FF on release 2.0's layout, at
``spare_10_flop/SI``, and 28.80 ps on the derivative, so it added nothing::

  shortreset hold: every endpoint at least 11.0 ps at FF
  shortreset hold: 0 cells added, 0 removed, 0 resized, 0 moved

The two new nets are 16.0 and 31.0 um long on release 2.0's layout (M2 to
M6) and 15.4 and 12.7 um on the derivative (M2 to M7), and the two
``pclk`` leaves that gained a load were routed again
(runs/shortreset_wires.csv, runs/shortreset_wires_compact.csv). The final
DEFs are ``2f260e09...`` and ``1c98ba82...`` (MD5); their COMPONENTS
sections are the base DEFs' byte for byte, and the LEFs and the views'
LEFs are release 2.3's.

Tests
-----

doc/verification.rst (Release 2.4) gives the new cases: a third case of
``test=status_reset`` with 200 core resets of 0.3 to 9 ns in traffic and
reads from each fall, and 60 such resets in the crossings' unit testbench
with a bound on the first copy after each (36 ns plus three ``pclk``
periods after ``rst_n`` rises). On release 2.3's RTL (scratch copies,
seeds 1 to 3) both fail::

  %Fatal: ... status registers RECORD_COUNT 64 and DROP_COUNT 32 48.0 ns after rst_n rose from a core reset of 1.1 ns: the core did not hold the pair in the last 100.0 ns
  MISMATCH at 29144.5 ns (cycle 29144): core reset 74 of 2.50 ns: 1 of 5 reads of RECORD_COUNT and DROP_COUNT were older than 110.0 ns

On the patched copy both pass: the oldest value read was 96.3 ns at
completion in the top-level case and 97.8 to 98.4 ns in the unit runs
(seeds 1 to 5), and the first copy came 55.2 to 65.8 ns after ``rst_n``
rose.

Scratch simulations of the crossings alone (random phases, 40,000 core
resets of 0.3 to 9 ns, 32,000 of 10 to 100 ns, 4,800 of 1 to 2 us, 16,000
bursts of short pulses and 12,000 APB resets, in two simulators, which
agreed within 0.1 ns) gave, for release 2.3 and then release 2.4:

================================================ ============== ==============
figure                                           release 2.3    release 2.4
================================================ ============== ==============
short core resets that never cleared the copies  13,815         0
copies' age at the register, around short resets 129.0 ns       90.7 ns
copies' age at a read's completion, same         139.1 ns       100.8 ns
first copy after a core reset, after rst_n rises 66.2 ns        66.2 ns
copies 0 after rst_n falls, at the register      33.2 ns        33.2 ns
configuration after rst_n rises                  48.0 ns        48.0 ns
defaults after presetn rises                     63.3 ns        63.3 ns
write to the core, within 400 ns of rst_n rising 43.3 ns        43.3 ns
short core resets missed by CORE_STATUS bit 0    13,815         13,815
================================================ ============== ==============

The ``pclk`` period there was 10.004 to 10.078 ns, so the age at a read's
completion, nine and ten ``pclk`` periods less 2 ns in steady state, came
to 100.8 ns in the worst phase; at 10 ns it is 100 ns. The bounds derived
cycle by cycle from the RTL (33 ns, 66 ns, 48 ns) agree with the maxima
seen. These runs were scratch work and are not repeated by a make target.

Sign-off
--------

The whole runs of both release 2.4 configurations with ``--record``, side
by side on the files of ``864a5b5`` in 1,651 and 1,592 s, gave::

  SIGNOFF PASS kecapi_trg_shortreset: 31 passed; not applicable: antenna, levels, record
  SIGNOFF PASS kecapi_trg_compact_shortreset: 31 passed; not applicable: antenna, levels, record

and wrote the recorded figures (``87ca4ad``). Excerpts of release 2.0's
layout, then the derivative's::

  PASS  frozen       5 of 5 items passed        ports, pins, pin_order, outline, base_layers: 0 changes (cells_removed 3)
  PASS  equiv        8223 of 8223 registers' next states proved equal to the synthesised netlist
  PASS  crossings    12 of 12 items passed      synchroniser/u_status_cdc.settle_count: 1 crossings
  PASS  size         38406 cells (at most 75000), buffers and ties aside; 50000 planned
  PASS  slack        setup/func/SS 0.042995 ns; hold/func/SS 0.033926 ns; hold/func/FF 0.012825 ns
  PASS  power        33.62 mW on the run test=workload, mode func, corner TT
  PASS  ir           drop/VDD 0.25957 %, drop/VSS 0.25 %
  PASS  drc          ran 258 rules; the deck ran on 39 of the die's 192 windows
  PASS  mutants      28 of 30 caught; 20 of 20 (control)
  PASS  faults       21 of 21 items passed

  PASS  slack        setup/func/SS 0.038527 ns; hold/func/FF 0.011902 ns (rdo_req_bx[5] to u_event_buffer.request_addr[5])
  PASS  power        33.56 mW
  PASS  drc          the deck ran on 36 of the die's 180 windows
  PASS  faults       21 of 21 items passed

The mutant draw left release 2.3's two survivors, ``!acknowledge``
inverted in the status copy term and the configuration crossing's
acknowledge stuck at 0 in its copy term; both are caught by the crossings'
unit testbench and planted as faults. The own checks (``make
shortreset-checks``) passed on both layouts: setup at func SS +43.00 and
+38.53 ps, hold at FF +12.82 and +11.90 ps, SRAM clocks within -16.3 to
+14.4 ps of their registers, all 16 chains shifting (chain 15 with 123
flops, 72 bits compared, 0 wrong), SLVT 5.39% and 4.84%.

A clean clone of ``87ca4ad`` with an empty build folder, beside a copy of
the lock, ran ``make -j2 signoff SIGNOFF_ARGS=--release THREADS=4`` in
4,332 s. It rebuilt the ten final DEFs, base and release of each layout
and those of releases 2.2 to 2.4, to the work area's (MD5 ``8c7986ee...``,
``63bb915c...``, ``9e0fcc44...``, ``e9b1dd8f...``, ``2f260e09...`` on
release 2.0's outline and ``edc35299...``, ``71fcc094...``,
``2c5b8457...``, ``d28c54b9...``, ``1c98ba82...`` on the derivative), left
the committed views unchanged, and ended::

  SIGNOFF PASS kecapi_trg_compact: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS kecapi_trg: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS kecapi_trg_compact_shortreset: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kecapi_trg_shortreset: 32 passed; not applicable: antenna, levels

with ``PASS faults 21 of 21 items passed`` and ``PASS record 17 of 17
items passed`` in both release 2.4 runs, and the own checks passing on all
four layouts. CI (``.ci/run``) passed on a clean clone of ``87ca4ad`` with
an empty HOME in 676 s.

At ``2297731`` the hold stages of releases 2.3 and 2.4 share their rounds
as one procedure (``flow/status/hold_rounds.tcl``). Rebuilt in the work
area, both stages of both releases ran again on both layouts, and the four
final DEFs were the same bytes as before and the views unchanged.
At ``139d63f`` ``revision_clear`` moved beside ``revision_set`` in
``flow/bxmatch/bxmatch_spares.tcl``, which every ECO stage of releases 2.2
to 2.4 reads; all of them ran again on both layouts and gave the same six
final DEFs, with the views unchanged. A change to the patch stage's
opening comment alone made both release 2.4 stages run again on both
layouts, which gave the same two final DEFs. At ``b010785`` the REVISION
moves share one procedure (``revision_move``) and both hold stages collect
their copy flops with one (``flop_d_pins``); all six ECO stages of releases
2.2 to 2.4 ran again on both layouts and gave the same six final DEFs, and
``make shortreset-views`` on both layouts wrote the committed views byte
for byte.

What failed or went unchecked
-----------------------------

- The stage's first runs stopped twice, as above, before any result.
- DRC: the whole runs checked 39 and 36 windows. Group 10's window (1,4)
  was among release 2.0's, and group 5's, (1,2), was checked by a run of
  ``--only drc --seed 2``; on the derivative runs of ``--seed 1`` and
  ``--seed 3`` checked the windows of groups 21 and 20, (2,6) and (1,6).
  All passed. The seeds were found by starting runs and stopping those
  whose sample missed the window once the window files were written; the
  stopped runs checked nothing and are not counted. With them 13 of the 20
  windows that hold a used spare on release 2.0's layout and 15 of 21 on
  the derivative were checked on release 2.4
  (``scripts/drc_windows.py --spares``).
- The trial top (``make top-test``) was not run; the LEFs are unchanged.
- The testbenches' gaps are listed in doc/verification.rst (Release 2.4),
  among them the ordering of settling and the first snapshot, which rests
  on a derivation.
