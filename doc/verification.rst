Verification
============

The RTL is checked against the bit-exact model in ``model/kt_model_pkg.sv``,
which was written from the specification by a different hand than the RTL.
The top-level testbench (``tb/kt_trg_tb.sv``) drives the ports only and
applies the framing and drop rules in its own scoreboard, so it predicts
which crossings give a record, the BX of each, every readout response and
the APB counters. It runs in Verilator under the sign-off command and in the
four-state simulator.

Testbench runs
--------------

====================== ==========================================================
run                    what it checks
====================== ==========================================================
``test=workload``      400 back-to-back events, readouts and configuration writes
                       during traffic; cycles per event and latency
``test=extremes``      sums and masses at saturation, cuts at their edges, empty
                       and sparse jets, equal keys and scores, eta and phi
                       extremes and the phi wrap, coincident jets
``test=framing``       jet offsets 21, 5, 5 and 21, 0, 21, missing frames, vertex
                       at every offset, no vertex, two vertices, a lost slot,
                       gaps, off-grid and broken frames, drop bursts that take
                       DROP_COUNT past 8192 and through its wrap
``test=offset21``      300 events at jet offset 21 with a new configuration each
``test=readout``       request in the ``res_valid`` cycle, in-flight, overwritten,
                       dropped and never-written BX, back-pressure, collisions
``test=wrap``          the BX wrap from 4095 to 0 with readout across it
``test=core_reset``    core reset in mid-traffic and during a held response, a
                       reset of 3 ns, APB writes during it, re-anchoring, a
                       request in the first cycle after release
``test=apb_reset``     APB reset in mid-traffic, defaults sent and used, a read in
                       the first cycle after
``test=apb``           every register, pslverr, one wait state, writes waiting
                       behind a transfer, refused writes inside a transfer
``test=random``        400 slots of mixed faults, readouts and configuration
(seeds 1 and 2)        writes
====================== ==========================================================

Every run checks that no port takes a transfer while the logic behind it is
in reset and that no output is unknown after reset. ``scripts/bench_lanes.sh``
repeats the workload at two, three and four lanes: 25.000 cycles per event
in each case, with latencies of 51, 48 and 47 cycles.

Each unit also has a unit testbench in ``tests/unit/``, checked against a
behavioural computation in the testbench, and each was seen to fail on a
broken copy of its unit. ``make unit`` builds and runs all twelve in
Verilator, each in its own folder, and passes only on a clean exit with the
pass line and no error. The twelfth, ``kt_apb_regs_tb``, came with REVISION:
it drives the APB registers directly and checks the reset values, every
configuration write, the value of REVISION, ``apb_pslverr`` on reads and
writes of every address kind (configuration, status, REVISION, unmapped),
that a write to REVISION changes no register, and writes held while a
transfer is in progress. It keeps its own register map, taken from the
interface, and was seen to fail on five broken copies of the unit (a wrong
value, a write to REVISION answered without error or landing in PT_CLIP, a
write that does not wait for a transfer, a lost reset of ``apb_pready``).
The crossings' unit testbench lists 0x02C among the read-only registers
since then.

The event buffer's unit testbench (``kt_event_buffer_tb``) checks the
store, the slot-valid register and every beat of the readout port against
its own model. Each SRAM holds its read data behind its clock gate, so a
response buffer that loaded one cycle late would still take the right
record in most cycles. The stimulus therefore writes a record to another
address in the cycle after every read, and every response must carry the
record that was in the store in the read cycle. Inside the unit, the
testbench also checks that the response buffer holds the whole record
until beat 0 is taken and changes only at the edge after a read or on a
taken beat. With ``tests/faults/response_load_late.patch`` applied, which
loads the buffer one cycle late and takes beat 0 straight from the SRAM
output, it fails at the first read after the store is filled ("response
buffer misloaded"). Without the write after every read and the checks
inside the unit, the testbench failed on that patch only once a random
write fell in the cycle after a read, at 8,775 ns of simulated time
instead of 2,745 ns.

The REVISION value that the top-level testbench expects is the bench define
``KT_REVISION`` in design.json (``"bench": {"defines": {"KT_REVISION":
"16'h0200"}}`` in release 2.0), which the release of each layout sets; ``kt_pkg`` keeps
the RTL's value, and the interface's table of REVISION by release stays the
authority for both. The testbench names no release itself, and tb/ holds
only the testbench's own sources: ``scripts/bench_sources.py`` derives the
list of sources and defines from design.json for the runs outside the
sign-off command (``scripts/bench_lanes.sh``), so an added RTL file needs an
edit of design.json alone. ``make bench-revision-bad`` builds the testbench
three times in Verilator and runs ``test=apb``: without the define every run
fails at its start ("the bench define KT_REVISION ... is not set"), with
design.json's value plus one (0x0201) the run fails on "REVISION reads
00000200, expected 00000201", and with design.json's value it passes. The unit testbench
``kt_apb_regs_tb`` takes the same define (``make unit`` passes the bench
defines of design.json to every unit testbench), and ``make
unit-revision-bad`` sees it fail without the define and on 259 (0x103),
each for its own reason. Against the copies that typed 0x0102, both
scripts failed: the top-level testbench passed without the define, and
``kt_apb_regs_tb`` passed in both bad cases.

Releases 1.0 and 1.1 answer at 0x02C as at an unmapped address, as the
interface states. This rests on these runs:

- The testbench of release 1.0 (commit ``caf24e7``) lists 0x02C among its
  unmapped addresses (``unmapped[3]`` in ``test=apb``): it writes the
  address and reads it back, and expects ``apb_pslverr`` high on both, read
  data 0 and no configuration register changed. The whole sign-off of
  release 1.0 at that commit passed its bench and gate-level checks, so this
  ran on the RTL, on the synthesized netlist and on the final netlist of
  release 1.0 (runs/release_1_0.rst, Verdicts).
- The testbench at release 1.1's commit ``06c96bf`` has the same entry, and
  the whole sign-off of release 1.1 passed its gate-level check on the final
  netlist of release 1.1. Its equivalence check proved that netlist equal to
  the synthesized netlist of release 1.0, all 486 outputs, 8,211 registers
  and 450 SRAM inputs (runs/release_1_1.rst, Sign-off).

Coverage and mutants
--------------------

On the RTL of release 2.0 the sign-off command measured 99.86% of lines
(703 of 704) and 99.06% of branches (210 of 212) over all runs, as on the
RTL of release 1.0 (commit ``544236d``). The uncovered points are the
scan-mode arm of the reset synchronizer's bypass and the default arm of the
shadow write, which no write reaches because only configuration addresses
enable it. The new gates' enables and the REVISION tie cells are covered.

Of the drawn mutants of the release 2.0 RTL, 29 of 30 over all modules and
20 of 20 in control logic are caught by the top-level testbench. The survivor drops the
acknowledge term of the configuration copy (``kt_config_cdc``), so the core
copies the shadow in every cycle in which it sees the request, not only the
first. The shadow is held from the request's rise until one ``pclk`` edge
after the core has seen it fall, so every extra copy loads the same value,
and no port shows the difference at the specified clocks. The unit
testbench of the crossings (``make unit-cdc``) therefore counts the copies
in each high period of the synchronized request. It requires exactly one in
every transfer without a core reset, and at most one between resets
otherwise. With the survivor applied from
``tests/faults/config_copy_once.patch`` it fails at its first transfer
(copied 30 times), and the sign-off configuration plants that patch as a
fault at every run. The top-level mutant score stays at 29 of 30, because
the sign-off draw counts only the top-level testbench.

Not covered
-----------

The testbench does not check ``res_data`` while ``res_valid`` is low, and it
checks the slot-valid clearing at offset 22 only within a window of a few
cycles. Counter snapshots are not compared within 300 cycles of a core
reset. Scan shift and the four-state reset behaviour of the routed netlist
are checked by the project's own scripts (``make own-checks``), not by the
testbench.

The SRAM simulation model turns its read data unknown on a clock edge with
``ce_in`` low. Behind its clock gate the SRAM sees no such edge, so that
model no longer exposes a design that uses the read data later than the
cycle after the access. The event buffer's unit testbench covers that case
(above); the top-level testbench, which is held fixed for release 2.0,
catches it only when a record write falls in the cycle after a read.

The spare cells and the spare tie cells of the REVISION bits have no
function in release 2.0 and are exercised by no test. The scan trace checks
that the spare flops are on no chain and every other scan flop is on one,
and ``make spares-table`` fails if an input of a free spare is not on its
group's tie net, if a REVISION bit's tie cell drives no net or if its spare
tie cell is connected. The REVISION tie cells in use are read in the APB
runs of the testbench on the RTL and on the synthesized and final netlists.

Release 2.2
-----------

Release 2.2's testbench is release 2.0's with ``eco/tb.patch`` applied, on
the patched copy of the RTL and model (``make eco-src``), with
``KT_REVISION`` at 16'h0202. Each readout response is checked against the
model's rule for bit 383, and an assertion checks, on every response of a
valid slot, that the record's bx[7:0] equals the requested bx[7:0]. Beside
overwritten, in-flight, empty and requested slots, the readout run asks for
BX values whose record differs in one of bits 9, 10 and 11 alone (612, 1124
and 2168 while BX is below 256), and ends with a readout of every address
with bx[11:8] of the request 0 to 15 above the record's. The wrap run asks
for events 512, 1024 and 2048 crossings older than its last records, and
the random runs change bx[11:8] in half their requests. The event buffer's
unit testbench stores each record at its own bx[7:0], keeps, flips one of
or randomizes bits 11:8 of each request, and requires at least 50
single-bit mismatches on each of bits 8 to 11.

Five faults planted in the patched copy (the compare dropped, and each of
bits 8 to 11 left out) each fail the bench's readout run and the unit
testbench, and release 2.0's three faults, planted in the copy, keep their
guards (``signoff/kecapi_trg.eco.toml``). Coverage and the mutant draw of
sign-off give release 2.0's figures (99.86% lines, 99.06% branches, 29 of
30 mutants and 20 of 20 control mutants), with the same survivor in
``kt_config_cdc``. A second draw with another seed (``--seed 2``), run twice
and not part of sign-off, passed the bars (28 of 30, 18 of 20) but left
four survivors in logic that the ECO does not touch:
``kecapi_trg.sv:291`` (``jet_present[6]``), ``kt_pair_scan.sv:116``
(``buffer_mass[4]``), ``kt_apb_regs.sv:76`` (``apb_pready``) and
``kt_status_cdc.sv:43`` (``request``). They have no better test yet. A
fifth, in the event buffer's slot-drop decode, is caught by the
all-address readout. The same draw run again in this form (``signoff run
signoff/kecapi_trg_bxmatch.toml --only mutants --seed 2``, in its own
output folder, on the files of ``3525640``) passed with the same four
survivors, which its mutant table gives as:

- ``u_pair_scan.jet_present[6]`` stuck at 1 (``kecapi_trg.sv:291``): one
  of the presence flags of the two jet buffers claims a leading jet that
  may be empty. If bit 6 is buffer 1's leading jet 0, the mutant changes
  nothing: every pairing uses four jets, and with jet 0 empty the other
  five are empty too, since the non-empty leading jets are a prefix
  (specification, Sort). Which buffer and jet the flattened bit 6 names
  was not traced; for a later jet, an event with fewer jets than that
  would show it.
- ``buffer_mass[4]`` inverted on pair B of pipe 2's operand mux
  (``kt_pair_scan.sv:116``): one pairing's second mass is off by 16 in its
  low bits, so only an event in which that pairing and another are within
  that step of each other would change the best split.
- ``apb_pready`` stuck at 0 in ``!apb_pready`` of the access term
  (``kt_apb_regs.sv:76``): the slave responds again in the cycle in which
  it already drives PREADY, so PREADY stays high one cycle into the next
  SETUP phase or IDLE, where an APB master does not sample it, and the
  repeated write or read loads the same value again. No transfer of a
  compliant master was found on which a register or a response differs; a
  check that PREADY is low outside the access phase would catch it, but
  it would be stricter than the protocol.
- ``request`` stuck at 0 in ``!request`` of the status crossing's snapshot
  term (``kt_status_cdc.sv:43``): the core side reloads its holding
  register while a request is still open, so the APB side can copy
  counters that changed during the handshake. A read of the status
  registers in the cycles in which a counter changes during the handshake
  would be needed to show it; no run of the bench catches it.

They stay listed: the frozen testbench cannot take a better test, and the
patched testbench has none yet.

Each bx[7:0] assertion has been seen to fire on a bad input (``make
bxmatch-assert-bad``, each case in its own copy of the patched sources
under build/bxmatch/assert_bad with a patch of ``eco/faults``), and
neither catches a fault of the design that no other check catches.

In the event buffer's unit testbench the assertion follows, on the last
beat, the two response checks, which compare the response buffer and each
beat with the bench's own copy of the record. Whenever it is reached, the
response therefore equals that copy, whose bx[7:0] is what the stimulus
wrote, and the assertion can fail only on a stimulus that writes a record
whose bx[7:0] is not its address: no fault of the event buffer reaches it.
Two faults of the event buffer, each record written one address up and
record bit 320 (bx[0]) inverted on its way into SRAM 5, were run once on
the unit testbench, and each stopped at the response buffer check
("response buffer misloaded for address 255") on the first response of a
valid slot, when it was loaded, before its last beat. With the stimulus
writing each record with bx[7:0] one above its address
(``eco/faults/unit_record_bx_off.patch``), the run stopped on the
assertion: "response for bx dff holds record bx c00".
Which check stops such a run depends on the first response of a valid
slot: a record with valid bit 1 whose bx[11:8] equal the request's would
stop it at the valid-bit check, since the event buffer compares bx[11:8]
alone and the bench's copy all twelve bits. With the unit seed (1) the
assertion stopped the run first.

In the top-level testbench the readout check accepts a response only if it
equals the expected response of a state of the slot in the bench's model
of the event buffer. A valid state is entered only with a record that has
matched the model's record of its event, written at the event's own
bx[7:0], and the expected response changes bit 383 alone, so on an
accepted response from a valid slot the assertion restates the bench's
bookkeeping and cannot fail. When the check rejects a response, the bench
counts it as from a valid slot unless it is all zeros, and the assertion
reports the same response a second time. With the event buffer writing
each record one address up (``eco/faults/event_buffer_write_addr.patch``),
the readout run stopped at 30 mismatches; 11 were the assertion's
("readout of bx 10 from a valid slot gave record bx 9" the first), each
directly after the readout check's own report of the same response in the
same cycle. The assertion names the bx[7:0] that differs, but it is never
the only report. With /dev/null for both fault patches, both runs passed
and the target failed ("the run passed").

A valid slot whose record has BX 0 and every other field 0, asked
for another BX, returns six zero words, exactly as a slot that is not
valid, so the requester cannot tell those two apart. Both mean that the
requested event is not there.

Release 2.3
-----------

Release 2.3's testbench is release 2.2's with ``eco/status/tb.patch``
applied, on the copy that ``make status-src`` writes, with ``KT_REVISION``
at 16'h0203. Its new run, ``test=status_reset``, builds the counter history
from what it sees at the ports (a record at ``res_valid``, and drops of the
kinds that the bench counts at the ports: no jet frame, a jet start
rejected at offset 23 and an off-grid track start), with a core reset
clearing the counters at the third ``clk`` edge after ``rst_n`` falls and
three cycles of slack between a port event and the counter. Every read of
RECORD_COUNT and DROP_COUNT must return a value that the counter held
within 100 ns plus one ``pclk`` period before the read completed, since the
slave registers its response, and after an APB reset 0 counts as the reset
value until 100 ns after the reset synchronizer releases. Case 1 runs 32
slots of traffic, holds ``rst_n`` low for 2.4 us with idle streams while
reading back to back, and reads on after the release with traffic again.
Case 2 runs traffic throughout, with an APB reset of 300 ns and then three
each of 100, 40, 12, 5 and 2 ns at random phases, reading back to back
after each. The run takes 12 us of simulated time.

The crossings' unit testbench gets ``eco/status/unit.patch``. Beside the
read check above it checks the status registers at every ``pclk`` edge in
the new cases against a strict 100 ns, with three core resets of 1.8 to
2.4 us and APB resets of 2 to 350 ns between back-to-back reads. It also
checks at every ``pclk`` edge that the copies take the holding register at
the edge that raises the acknowledge, are 0 while either reset is seen and
hold otherwise. For the configuration crossing, every configuration that
the core takes must equal the shadow as it stands, outside an APB reset,
with ten core resets and ten APB resets that cut a transfer off and eight
resets nested in the other one. The run fails if a case is not reached.

On release 2.2's RTL both fail. The unit testbench does not build, since
2.2's crossing has no ``core_in_reset_apb`` input; with that input
declared and unused it stopped in the first long core reset at "status
registers RECORD_COUNT 2167 and DROP_COUNT 1448 in a core reset, 77.0 ns
after rst_n fell: the core did not hold the pair in the last 100.0 ns", and
with that case left out, after the 300 ns APB reset at "... 60.1 ns after
presetn rose from an APB reset of 300.0 ns: the core did not hold the pair
in the last 100.0 ns". The top-level run gave BENCH FAIL with 12
mismatches, among them "core reset after 27 records and 10 drops: 76 of 80
reads of RECORD_COUNT and DROP_COUNT were older than 110.0 ns" and
"DROP_COUNT read 17 at 5218.3 ns, 83.8 ns after presetn rose from an APB
reset of 300.0 ns: the counter last held 17 at 4882.0 ns, 336.3 ns before
the read". Those runs were made on scratch copies and are not repeated by
a make target. On release 2.3's copy both pass, and so do the other eleven
unit testbenches and every other bench run. The oldest value read was
96.3 ns old in the top-level run and 97.9 to 98.7 ns in the unit runs
(seeds 1 to 4).

Four faults planted in release 2.3's copy (``signoff/kecapi_trg.status.toml``,
six entries) each fail where listed, besides release 2.2's thirteen
entries:

========================================= =============================================
fault                                     fails
========================================= =============================================
status_clear_core_reset_dropped           bench (status_reset, case 1); unit testbench,
                                          at the copy-edge check
status_acknowledge_reset_low              bench (status_reset, case 2); unit testbench
status_copy_after_acknowledge             unit testbench, at the copy-edge check
status_snapshot_in_request                unit testbench, at its check of a holding
                                          register that changes just before a copy
========================================= =============================================

Coverage and the sign-off mutant draw on the copy give 99.86% of lines,
99.07% of branches, 28 of 30 mutants and 20 of 20 control mutants. One
survivor is release 2.0's in ``kt_config_cdc``. The other is new:
``!acknowledge`` inverted in the copy term (``kt_status_cdc.sv:98``), so
the copies load in the cycles after the acknowledge rises, with the same
holding register one ``pclk`` period later, which reads at the ports
against the 100 ns rule cannot tell. The copy-edge check of the unit
testbench catches it, and it is planted as the fault
status_copy_after_acknowledge. Release 2.2's seed-2 survivor in the
status snapshot term (the request stuck at 0) was already caught by the
unit testbench's check of a holding register that changes just before a
copy ("status copy of a holding register that changed 2.140 ns before"),
and is now planted as status_snapshot_in_request. The same draw on release
2.3's copy (``--seed 2``, on the files of ``1bbdb06``) passed with the same
four survivors; the other three are outside the status crossing and keep
their entry above.

These are not covered:

- APB resets of 2 and 5 ns did not fail on release 2.2's RTL in either
  testbench. The snapshot that such a reset lets through was 102 to 108 ns
  old when read, inside the read check's 110 ns, and the unit testbench's
  per-edge check caught a 5 ns reset in one of three seeds.
- The read checks allow one ``pclk`` period beyond 100 ns for the
  registered response, so a copy a few ns over 100 ns old passes them.
  Release 2.3 reads up to 98.7 ns, so a strict bound at the port would
  leave 1 to 4 ns. Only the unit testbench's per-edge check is strict.
- The reset value's allowance after an APB reset and the three cycles
  between a port event and its count are the testbenches' reading of the
  documents, which give neither.
- The top-level history counts no drop at record assembly, since the
  bench's model counts those at offset 24.
- The unit testbench makes no status read during an APB reset, and case 1
  of the top-level run has only three reads within 100 ns after ``rst_n``
  rises.
- The configuration check has never failed on a planted fault. It fired on
  two scratch variants of the crossing, and its branch for a copy made
  while the APB side is in reset was never reached.

Release 2.4
-----------

Release 2.4's testbench is release 2.3's with ``eco/shortreset/tb.patch``
applied, on the copy that ``make shortreset-src`` writes, with
``KT_REVISION`` at 16'h0204. ``test=status_reset`` gains a third case after
the first two: 200 core resets of 0.3, 1.0 or 2.5 ns or a width drawn from
0.3 to 9 ns, a quarter each, one every 100 to 350 ns of traffic with an
event in every slot, an off-grid track start at offset 24 in three slots
of four and a jet start rejected at offset 22 in two of five, so that both
counters move. RECORD_COUNT and DROP_COUNT are read back to back from each
fall of ``rst_n`` until the next, each read checked against the counter
history with the 100 ns plus one ``pclk`` period of release 2.3. The
streams are idle from the fall until the first slot start after the
release. The case fails if fewer than 200 resets ran, if a reset had fewer
than two reads or fewer than two within 100 ns after it, or if fewer than
half the resets found both counters above 0. The case is also selectable
alone as ``test=status_short_reset``; it is not a run of its own in the
design file because the bench takes twelve runs at most.

The crossings' unit testbench gets ``eco/shortreset/unit.patch``: 60 core
resets of 0.3 to 9 ns at random phases of both clocks, with the status
registers read back to back from the first falling ``pclk`` edge after the
fall of ``rst_n`` until 200 ns after it, checked by the read check and, at
every ``pclk`` edge, by the strict 100 ns check. The first copy of a
snapshot taken after each reset must come at most 36 ns plus three ``pclk``
periods after ``rst_n`` rises (interface, APB registers: 66 ns). The
copy-edge check now clears the expected copies on the APB reset or the
synchronized settling. The run fails if fewer than 60 such resets ran or
one of them had fewer than six reads or fewer than two within 100 ns after
it.

On release 2.3's RTL both fail, on scratch copies with the copy-edge check
on release 2.3's clear (seeds 1 to 3 each): the
unit testbench at "status registers RECORD_COUNT 64 and DROP_COUNT 32 48.0
ns after rst_n rose from a core reset of 1.1 ns: the core did not hold the
pair in the last 100.0 ns", and the top-level run with mismatches such as
"core reset 74 of 2.50 ns: 1 of 5 reads of RECORD_COUNT and DROP_COUNT
were older than 110.0 ns". In 100 seeds of the unit testbench and 30 of
the top-level case on release 2.3's RTL every run failed. On release 2.4's
copy both pass: the oldest value read was 96.3 ns old in the top-level run
and 97.8 to 98.4 ns in the unit runs (seeds 1 to 5), and the first copy
came 55.2 to 65.8 ns after ``rst_n`` rose. The first-copy check fired on a
scratch variant whose settle count has six bits ("first status copy after
a core reset 91.2 ns after rst_n rose, over 66.1 ns").

Two faults planted in release 2.4's copy (``signoff/kecapi_trg.shortreset.toml``,
four entries) fail where listed. Release 2.3's fault
status_clear_core_reset_dropped acts on the clear line that release 2.4
replaces, so its two entries give way to shortreset_clear_dropped; the
other 17 entries of release 2.3 stay.

========================================= =============================================
fault                                     fails
========================================= =============================================
shortreset_clear_dropped                  bench (status_reset, case 1); unit testbench, at the
                                          copy-edge check
shortreset_settling_reset_only            bench (status_reset, case 3); unit testbench,
                                          at the strict 100 ns check
========================================= =============================================

These are not covered:

- The ordering of settling and the first snapshot after a reset (design
  review, R24-3) rests on a derivation. RTL simulation models no
  metastability, and a scratch variant that ends settling in the cycle of
  that snapshot passed both testbenches.
- The top-level case catches release 2.3's fault narrowly. Only the second
  read after each fall lands in the window where release 2.3 reads a stale
  value, which happened in about one reset in 37; the stale reads were 110.3
  to 115.3 ns old against the check's 110 ns.
- The crossings' unit testbench's existing requirement that some transfer
  be cut by a core reset before its copy is not reached on 16 of 200 seeds
  with the new case (10 of 200 without it). Sign-off runs seed 1, which
  reaches it.
- ``test=status_reset`` fails on seeds 17, 23 and 31 with "bench error:
  two jet beats planned", where a jet frame at offset 20 or 21 meets the
  rejected jet start at offset 23 of case 2. Sign-off runs seed 1.
