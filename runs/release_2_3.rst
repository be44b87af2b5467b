Release 2.3: status crossing repair, a second functional ECO in metal
=====================================================================

Release 2.3 makes RECORD_COUNT and DROP_COUNT true through both resets.
In release 2.2 a core reset alone left both registers at their counts from
before it for the whole reset and for some 40 to 80 ns after it, and an APB
reset could deliver, once it ended, a snapshot that the core had taken
before it (a read returned 20 while the count was 28, 386 ns after the
counter had left 20). Both came from ``kt_status_cdc``: the core side
takes no snapshot while it is in reset and the APB side had no sign of the
core reset, and an APB reset cleared the acknowledge while the core's
request stayed high with its old snapshot. The repair holds both copies at
0 while the APB side sees the core reset, taken from the configuration
crossing's synchronizer of it, and lets an APB reset set the acknowledge,
so that a request raised before or during the reset completes without a
copy. REVISION reads 0x0203.

The change is a patch set in ``eco/status/`` over release 2.2's copy
(``make status-src``) and a metal-only ECO on release 2.2's final database
of both layouts, with its own sign-off configurations
(``signoff/kecapi_trg_status.toml`` and
``signoff/kecapi_trg_compact_status.toml``), a ``[frozen]`` table against
the base final DEF and the power goal of 35.0 mW.

.. image:: img/layout_2_3.png

The picture (``make status-picture``, release 2.0's outline) marks the 46
spares in use in green: release 2.2's, and group 10's NAND, inverter and
AO21 at about (10, 38) um near the APB corner.

What the ECO builds
-------------------

The patch follows the structure that synthesis gave the crossing in
release 2.0's netlist. On both layouts the synchronized APB reset ``prst`` drives the
NOR that gives the acknowledge's next state (``request_apb & ~prst``) and
the OR that enables the copies, and ``~prst`` is the copies' reset term,
pin A3 of the AO32 in front of each of the 32 copy flops. That ``~prst``
net also feeds other APB logic (40 loads on release 2.0's layout, 38 on
the derivative, where repair had rebuffered it and turned the polarity of
the inverter between the two), so the term cannot change at its driver.
The patch stage (``flow/status/status_patch.tcl``) finds ``prst`` as the
acknowledge NOR's input that is not the request synchronizer's output,
checks the OR and the 32 AO32s against it, and wires:

- ``status_clear = NAND(~prst, ~core_in_reset_apb)`` from a spare NAND, the
  second input being the QN of the configuration crossing's core reset
  synchronizer, in ``prst``'s place at the enable OR;
- ``status_clear_n`` from a spare inverter of it, onto which the 32 A3
  pins move;
- ``status_acknowledge_next = AO21(next, next, prst)`` from a spare AO21 in
  front of the acknowledge's D pin, which is ``prst | request_apb``;
- REVISION bit 0's load from its TIELO to the TIEHI beside it.

Both layouts reported::

  status: prst is _09609_; enable _43071_, acknowledge _71372_
  status patch: 0 cells added, 0 removed, 0 resized, 0 moved
  bxmatch spare spare_10_nand    NAND2x1_ASAP7_75t_R  at   10.368   38.340  A=_09554_ B=_08131_ Y=status_clear
  bxmatch spare spare_10_inv0    INVx2_ASAP7_75t_R    at    8.424   38.610  A=status_clear Y=status_clear_n
  bxmatch spare spare_10_ao21    AO21x1_ASAP7_75t_R   at   11.232   39.150  A1=_41390_ A2=_41390_ B=_09609_ Y=status_acknowledge_next

  status: prst is _09774_; enable _43071_, acknowledge _71372_
  bxmatch spare spare_21_nand    NAND2x1_ASAP7_75t_R  at   23.814   66.150  A=net1751 B=_08131_ Y=status_clear
  bxmatch spare spare_21_inv0    INVx2_ASAP7_75t_R    at   22.032   65.610  A=status_clear Y=status_clear_n
  bxmatch spare spare_21_ao21    AO21x1_ASAP7_75t_R   at   24.354   65.070  A1=_41390_ A2=_41390_ B=_09774_ Y=status_acknowledge_next

(the spare report lines carry release 2.2's prefix, since the stages share
its spare procedures). The router reported 0 violations. The first version
of the stage expected the term to come from an inverter of ``prst`` used
by the copies alone and moved that inverter's input; it stopped on the
derivative ("the copies' reset term ... is neither ~prst nor an inverter
of prst for them alone") and, on release 2.0's layout, found that inverter
shared with the configuration crossing and other APB logic, so the 32 pins
now move in both.

All changed paths are on ``pclk`` (10 ns). On the sign-off extraction the
patch stage read, at SS, setup of at least 839.9 ps and hold of at least
83.2 ps (release 2.0's layout) and 81.5 ps (derivative) into the 33 flops,
and the hold stage read at FF at least 34.62 ps and 33.64 ps, with every
endpoint of the block above 11 ps, so it added nothing::

  status hold: every endpoint at least 11.0 ps at FF
  status hold: 0 cells added, 0 removed, 0 resized, 0 moved

The three new nets are 13.0, 12.3 and 41.0 um long on release 2.0's layout
(M2 to M5) and 11.1, 10.5 and 45.1 um on the derivative (M2 to M6),
runs/status_wires.csv and runs/status_wires_compact.csv.

Tests
-----

The repair was tested from the ports' rule before the layout stages ran.
doc/verification.rst (Release 2.3) gives the new top-level run
``test=status_reset``, the unit testbench's cases and what they miss. On
release 2.2's RTL the unit testbench stopped in the first long core reset
("status registers RECORD_COUNT 2167 and DROP_COUNT 1448 in a core reset,
77.0 ns after rst_n fell: the core did not hold the pair in the last 100.0
ns"), and the top-level run ended in BENCH FAIL with 12 mismatches, for
example::

  core reset after 27 records and 10 drops: 76 of 80 reads of RECORD_COUNT and DROP_COUNT were older than 110.0 ns
  DROP_COUNT read 17 at 5218.3 ns, 83.8 ns after presetn rose from an APB reset of 300.0 ns: the counter last held 17 at 4882.0 ns, 336.3 ns before the read

On release 2.3's copy both pass (``make unit-status``, ``make
status-bench``). ``make status-bench`` on the files of ``8cbc76d`` ended::

  PASS  bench        16 of 16 items passed, 118 s
  PASS  coverage     3 of 3 items passed, 123 s
  PASS  mutants      2 of 2 items passed, 226 s
        note: survivor 14 (all): .../kt_status_cdc.sv:98: '!acknowledge' inverted, in the logic of u_status_cdc.drop_count_apb
        note: survivor 30 (all): .../kt_config_cdc.sv:99: u_config_cdc.acknowledge stuck at 0 in '!acknowledge', in the logic of u_config_cdc.copy

Survivor 14 loads the copies one ``pclk`` cycle after the acknowledge
rises, with the same holding register. The unit testbench then gained a
check at every ``pclk`` edge that the copies load only at the edge that
raises the acknowledge, which stops it ("status copies 00000000 after the
pclk edge, expected 000e000c"), and it is planted as the fault
status_copy_after_acknowledge.

Sign-off
--------

The whole runs of both release 2.3 configurations with ``--record``, side
by side on the files of ``8cbc76d`` in 1,561 and 1,603 s, passed 30 checks
each and failed one::

  FAIL  faults       17 of 18 items passed, 338 s
        fail status_clear_core_reset_dropped_unit: the command exited with 2 and did not print 'did not hold the pair'
  SIGNOFF FAIL kecapi_trg_status (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

With the copy-edge check in place that fault's unit run stops at the new
check first ("status copies 0a8b06fd after the pclk edge, expected
00000000"), so the entry now expects "status copies"; the fault is still
caught by the bench's case 1 in the same runs. Those runs wrote the
recorded figures (``fc50e32``). Excerpts of release 2.0's layout, then the
derivative's::

  PASS  frozen       5 of 5 items passed        ports, pins, pin_order, outline, base_layers: 0 changes (cells_removed 2)
  PASS  equiv        6 of 6 items passed        8221 of 8221 registers' next states proved equal to the synthesised netlist
  PASS  size         38397 cells (at most 75000), buffers and ties aside; 50000 planned
  PASS  slack        setup/func/SS 0.042994 ns; hold/func/SS 0.033926 ns
  PASS  power        33.61 mW on the run test=workload, mode func, corner TT
  PASS  ir           drop/VDD 0.25957 %, drop/VSS 0.25 %
  PASS  drc          ran 258 rules; the deck ran on 39 of the die's 192 windows

  PASS  slack        setup/func/SS 0.038529 ns
  PASS  power        33.56 mW
  PASS  drc          the deck ran on 36 of the die's 180 windows

The own checks (``make status-checks``) passed on both layouts with
release 2.2's figures: setup at func SS +42.99 and +38.53 ps, hold at FF
+12.82 ps and +11.03 ps (``u_event_buffer.request_addr[5]``), SRAM clocks
within -16.3 to +14.4 ps of their registers, all 16 chains shifting, SLVT
5.39% and 4.84%.

A clean clone of ``fc50e32`` with an empty build folder, beside a copy of
the lock, ran ``make -j2 signoff SIGNOFF_ARGS=--release THREADS=4`` in
3,943 s. It rebuilt the eight final DEFs, base and release of each layout
and the release 2.2 and 2.3 DEFs, to the work area's (MD5 ``8c7986ee...``,
``63bb915c...``, ``9e0fcc44...``, ``e9b1dd8f...`` on release 2.0's outline
and ``edc35299...``, ``71fcc094...``, ``2c5b8457...``, ``d28c54b9...`` on
the derivative), left the committed views unchanged, and ended::

  SIGNOFF PASS kecapi_trg_compact: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS kecapi_trg: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS kecapi_trg_compact_status: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kecapi_trg_status: 32 passed; not applicable: antenna, levels

with ``PASS faults 19 of 19 items passed`` and ``PASS record 17 of 17
items passed`` in both release 2.3 runs, and the own checks passing on all
four layouts. CI (``.ci/run``) passed on a clean clone of ``fc50e32`` with
an empty HOME in 644 s.

At ``b49dc5c`` the stages of releases 2.2 and 2.3 share the REVISION move
and the routing of touched nets as procedures. Rebuilt in the work area,
the release 2.2 and 2.3 final DEFs were the same bytes, and the release 2.3
GDS files differ from the clean clone's only in their date records.

With the new locked limits (a planned size of 50,000 cells), ``make -j2
signoff SIGNOFF_ARGS=--record`` in the work area, started on the files of
``b6700ab``, rebuilt all four layouts of releases 2.0 to 2.2 from an empty
build folder to their released final DEFs (MD5 ``8c7986ee...`` and
``63bb915c...``, ``edc35299...`` and ``71fcc094...``, ``9e0fcc44...`` and
``2c5b8457...``) in 3,759 s, and gave::

  SIGNOFF PASS kecapi_trg_compact: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS kecapi_trg: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS kecapi_trg_compact_bxmatch: 31 passed; not applicable: antenna, levels, record
  SIGNOFF PASS kecapi_trg_bxmatch: 31 passed; not applicable: antenna, levels, record

with the size check at 38,245 cells (base) and 38,357 (release 2.2)
against 75,000, and the record unchanged.

What failed or went unchecked
-----------------------------

- The first whole runs failed the faults check on one expected message,
  as above.
- DRC: the whole runs checked 39 and 36 windows, which hold group 10's
  spares on release 2.0's layout but not group 21's on the derivative. Two
  runs of ``--only drc --seed 1`` and ``--seed 2`` on the derivative
  (``8cbc76d``) passed and checked that window, (2,6); with them 14 of the
  20 windows that hold a used spare on the derivative were checked, and 8
  of 19 on release 2.0's layout, where no seed run was made
  (``scripts/drc_windows.py --spares``).
- The trial top (``make top-test``) was not run; the LEFs are unchanged.
- The testbenches' gaps are listed in doc/verification.rst (Release 2.3).
