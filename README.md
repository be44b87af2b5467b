# Kecapi-TRG

Kecapi-TRG is the track-sum and multijet trigger engine of a Level-1
track-trigger correlator ASIC. Every 25 cycles of its 1.0 GHz clock it takes
the tracks, vertex and jet candidates of one bunch crossing and returns a
384-bit record: the six leading jets, the scalar sum of the selected tracks,
the number of jets over a threshold and the best split of four leading jets
into two pairs of similar mass. Every record is also kept in six 256x64
SRAMs for readout by bunch-crossing number. The block is hardened flat in
ASAP7 as `kecapi_trg`, with four pair-mass lanes, in two layouts of the
same netlist: release 2.0's in its frozen outline, and the compact
derivative of release 2.1, 9.6% smaller, for a chip floorplan that takes a
smaller macro. A chip uses one of the two. Three later releases change both
layouts in metal: in release 2.2 a readout response's valid bit also says
that the record is the one for the requested bunch crossing, in release
2.3 the status registers no longer show counts from before a reset, and in
release 2.4 a core reset of any width clears them.

![Routed layouts of release 2.4 on release 2.0's outline (left) and on the compact derivative (right): cell area in grey (fill, decap and taps left out), the six SRAMs, M7 wiring in blue, the 1,784 scripted slice registers in orange, the free spare cells in magenta and the 48 and 41 spares that releases 2.2 to 2.4 use in green](runs/img/layout_2_4.png) ![](runs/img/layout_2_4_compact.png)

**Signed off: release 2.4**, on both layouts (what stays open is listed
under What is closed and what is open). After a core reset of any width
RECORD_COUNT and DROP_COUNT read 0 from at most 33 ns after `rst_n` falls
until the first copy after the reset, at most 66 ns after `rst_n` rises;
they never show a snapshot from before an APB reset, and are otherwise
copies at most 100 ns old. REVISION reads 0x0204 in both layouts. The
change is a metal-only ECO on release 2.3's final database of each layout,
wired from two spare flops and REVISION bit 2's spare TIEHI, with no cell
added, moved, resized or removed, each LEF its base layout's byte for
byte. The frozen RTL, testbench, model, constraints and flow are
unchanged, and the base layouts and the layouts of releases 2.2 and 2.3
rebuild at HEAD to their released final DEFs.

A clean clone of `87ca4ad` with an empty build folder, set beside a copy
of the lock, ran `make -j2 signoff SIGNOFF_ARGS=--release` in 4,332 s. It
rebuilt all ten final DEFs (base, release and the DEFs of releases 2.2,
2.3 and 2.4 of each layout, all as in the work area) with the committed
views unchanged, and gave SIGNOFF PASS with the release bars for all four
configurations it runs: `signoff/kecapi_trg.toml` and
`signoff/kecapi_trg_compact.toml` (31 checks each) and
`signoff/kecapi_trg_shortreset.toml` and
`signoff/kecapi_trg_compact_shortreset.toml` (32 checks each, lock, record
and `[frozen]` included, all 21 fault entries caught), and the own checks
(`make eco-checks`, `make shortreset-checks`) passed on all four layouts.
CI passed on a clean clone of `87ca4ad` with an empty HOME in 676 s. At
HEAD (`2297731` and later) the hold stages of releases 2.3 and 2.4 share
one procedure, and the REVISION moves of releases 2.2 to 2.4 stand
together among the shared spare procedures; the work area rebuilt the same
DEFs of releases 2.2 to 2.4 and the same views with them, and CI passed on
clean clones of `4b2c297` in 687 s, of `0ce176a` in 696 s, of `47463de`,
whose changes to release 2.4's comments made both stages run again to the
same DEFs, in 590 s, and of `1e4db4e`, at which the REVISION moves and the
hold stages' copy pins are one procedure each and all six ECO DEFs and the
release 2.4 views rebuilt the same, in 587 s.

The figures below come from the whole runs with `--record` of
`signoff/kecapi_trg_shortreset.toml` and
`signoff/kecapi_trg_compact_shortreset.toml` on the files of `864a5b5`
(SIGNOFF PASS, 31 checks each, all 21 fault entries caught; written to
runs/signoff.csv at `87ca4ad`) and from `make shortreset-checks` on the
same layouts (runs/release_2_4.rst).

| target | specification | release 2.4 on release 2.0's layout | release 2.4 on the derivative | run, commit |
|---|---|---|---|---|
| outline | die area at most 18,140 um2 (release 2.0) and 16,420 um2 (derivative), height 1.3 x width | 18,139 um2, release 2.0's LEF byte for byte | 16,401 um2, the derivative's LEF byte for byte | whole sign-off runs, files of `864a5b5` |
| metal only | no cell added, moved, resized or removed; ports, pins, pin order, outline and base layers as in the base final DEF | 0 changes in each; the DEF's COMPONENTS section is the base's byte for byte (sign-off counts 3 cells removed, see the open list) | the same | whole sign-off runs (frozen), files of `864a5b5`; DEF comparison |
| clock | 1.0 GHz, setup at func SS at least +30 ps | +43.00 ps (func SS), +310.7 ps (shift SS) | +38.53 ps (func SS), +226.4 ps (shift SS) | whole sign-off runs; make shortreset-checks, files of `864a5b5` |
| hold | met at SS; at least +10 ps at FF in both modes on the sign-off extraction | +33.9 ps at SS, +12.8 ps at FF | +35.6 ps at SS, +11.9 ps at FF (`request_addr[5]`) | whole sign-off runs; make shortreset-checks, files of `864a5b5` |
| new paths | the settling synchronizer and its shift paths, all on `pclk` | hold at least +50.6 ps at SS and +17.7 ps at FF; setup at SS at least +839 ps into the first flop (the crossing's max delay) | hold at least +81.9 ps at SS and +28.8 ps at FF; setup at SS at least +857 ps | the release 2.4 stages' reports on the sign-off extraction, files of `864a5b5` |
| SRAM clock | each SRAM clock pin on its own gate, within 25 ps of its registers' mean arrival at SS and FF | each on its own gate; -13.6 to +14.4 ps at SS, -16.3 to +0.2 ps at FF | each on its own gate; -9.1 to +4.5 ps at SS, -10.5 to -0.9 ps at FF | make shortreset-checks, files of `864a5b5` |
| power | at most 35.0 mW on the workload at TT | 33.62 mW (estimate: the SRAM has a typical view only) | 33.56 mW (estimate) | whole sign-off runs (goals), files of `864a5b5` |
| REVISION | 0x0204 in both layouts | 0x0204; bit 2 on the TIEHI beside its TIELO, bits 0 and 1 on their TIELO | the same | whole sign-off runs (bench, gatesim); doc/revision_ties_shortreset.csv and doc/revision_ties_compact_shortreset.csv |
| spare cells | spares only, nearest the logic they change | 48 of 530 in use (release 2.3's 46 and the flops of groups 10 and 5), doc/spares_shortreset.csv | 41 of 530 (39 and the flops of groups 21 and 20), doc/spares_compact_shortreset.csv | make shortreset-spares-table, files of `864a5b5` |
| throughput | one event per 25 cycles | 25.000 cycles per event | 25.000 | bench `test=workload` in the whole runs, files of `864a5b5` |
| latency | 47 cycles (at most 58) | 47 cycles | 47 cycles | bench, files of `864a5b5` |
| size | about 50,000 placed cells; the synthesized netlist at most 75,000 cells, buffers and ties aside | 46,211 placed cells, taps aside; 38,595 synthesized from the patched copy, 38,406 of them counted by the size check (at most 75,000) | 46,679 placed cells | whole sign-off runs (size), files of `864a5b5` |
| SLVT share | at most 25% of cells | 5.39% | 4.84% | make shortreset-checks, files of `864a5b5` |
| slices | scripted registers within 1 um of their sites | 1,784 registers, worst 0.000 um | 1,784 registers, worst 0.000 um | make shortreset-checks, files of `864a5b5` |
| IR drop | within 3% per rail | 0.26% VDD, 0.25% VSS | 0.27% VDD, 0.27% VSS | whole sign-off runs, files of `864a5b5` |
| layers | signals on M1 to M7, M8 and M9 for power | no signal net above M7; the stage routes on M2 to M7, and its two new nets lie on M2 to M6 | no signal net above M7; the two new nets on M2 to M7 | whole sign-off runs; make shortreset-wires (runs/shortreset_wires*.csv) |
| DRC, LVS | clean | 0 router violations, LVS pass; DRC pass in the 39 windows of the whole run, which hold group 10's flop, and in a run of `--seed 2`, which checked group 5's | 0 router violations, LVS pass; DRC pass in the 36 windows of the whole run and in runs of `--seed 1` and `--seed 3`, which checked the windows of both new flops | whole sign-off runs and `--only drc --seed N`, files of `864a5b5` and later |
| scan | full scan, 16 chains | 8,213 scan flops, all 16 chains shift; chain 15 has 123 flops | the same | make shortreset-checks (scan shift simulation), files of `864a5b5` |
| verification | the sign-off bars, on the patched copy | 99.86% lines, 99.07% branches, mutants 28 of 30 and 20 of 20; all 21 fault entries caught (release 2.2's 13, release 2.3's four and release 2.4's four, for two new faults); gate-level simulation and equivalence of the routed netlist pass | the same | whole sign-off runs, files of `864a5b5` |

The base layouts keep release 2.0's and 2.1's figures (the table of
Release 2.1 below), and the layouts of releases 2.2 and 2.3 rebuild to
their final DEFs (`9e0fcc44...` and `2c5b8457...`, `e9b1dd8f...` and
`d28c54b9...`, MD5). Release 2.4's are `2f260e09...` and `1c98ba82...`.
The supply join and pin access of the trial top (`make top-test`) were not
run again for releases 2.2 to 2.4, whose LEFs are the base layouts' byte
for byte.

## Release 2.4

- **The change.** The status crossing takes its own level across:
  settling (`!settle_count[4]`), high from a core reset until 16 `clk`
  cycles after it, through a two-flop `pclk` synchronizer, and the APB
  side holds both copies at 0 while it sees it (doc/specification.rst,
  Clocks and resets; doc/interface.rst, APB registers). Before, the APB
  side saw the core reset only as `core_in_reset_apb`, which a reset of a
  few `clk` cycles could pass between two `pclk` edges, while the core
  side dropped its snapshot in flight and took the next one 31 `clk`
  cycles later, so a copy from before the reset was read up to 130 ns
  after the core had left the value. The configuration crossing and
  CORE_STATUS, the other users of `core_in_reset_apb`, hold nothing across
  a missed reset and are unchanged (doc/design_review.rst, R24-2).
  REVISION reads 0x0204.
- **Patched copy.** `make shortreset-src` copies release 2.3's patched
  copy to `build/shortreset/src` and applies eco/shortreset/ (RTL,
  top-level testbench, crossings' unit testbench), with its own design file
  (eco/shortreset/design.json, `KT_REVISION` 16'h0204). The top-level run
  `test=status_reset` gains a third case of 200 core resets of 0.3 to 9 ns
  in traffic, and the unit testbench 60 such resets with a bound on the
  first copy after each; both fail on release 2.3's RTL.
- **Metal only.** Two scripted stages on each layout's release 2.3 final
  database (`make shortreset-final`, flow/shortreset/): the patch stage
  wires two spare scan flops on the nearest `pclk` leaves, feeds the first
  from the inverter already on `settle_count[4]`'s QN, puts the second
  one's QN at release 2.3's status clear NAND in place of
  `~core_in_reset_apb`, stitches both into chain 15 after its nearest flop,
  moves REVISION bits 0 and 1 back to their TIELO and bit 2 to its TIEHI,
  and routes the changed nets on M2 to M7; the hold stage found every new
  endpoint at least 17.7 ps at FF, so it changed nothing.
- **Sign-off.** `signoff/kecapi_trg_shortreset.toml` and
  `signoff/kecapi_trg_compact_shortreset.toml` include their layout's
  locked limits, the shared settings and release 2.4's own
  (signoff/kecapi_trg.shortreset.toml: eco/shortreset/design.json, the
  settling synchronizer's crossing, 21 fault entries), with a `[frozen]`
  table against the base final DEF and the power goal of 35.0 mW. `make
  signoff` and `make ci` run them.
- **Hand-off.** views/shortreset/ and views/compact/shortreset/ hold the
  LEF and the SS and FF Liberty of both modes; doc/integration.rst
  (Release 2.4) gives what changed for a top, chain 15's two new flops
  among it.
- **Records.** doc/design_review.rst rows R24-1 to R24-4,
  doc/verification.rst (Release 2.4) and runs/release_2_4.rst.
- **Earlier ECOs.** Release 2.4 starts from release 2.3's final database,
  which starts from release 2.2's, so the patch sets and stages of both
  (eco/, eco/status/, flow/bxmatch/, flow/status/) still build the
  release. Their own sign-off configurations, views, checks, spare tables,
  pictures, benches and synthesis targets are kept in the tree but have
  left the build and CI; they run at `b971bc0` (`make signoff` there runs
  release 2.3's configurations, and the release 2.2 targets run there as
  its README gives them).

## Release 2.3 (previous release)

Release 2.3 was signed off at `b971bc0`: a clean clone of `fc50e32`
rebuilt its layouts and gave SIGNOFF PASS with the release bars for
`kecapi_trg_status` and `kecapi_trg_compact_status` (32 checks each, 19
fault entries) and the base configurations, and CI passed on clean clones
of `fc50e32` and `1bbdb06` (runs/release_2_3.rst holds its table and
runs). It holds both copies at 0 while the APB side sees the core reset
and lets an APB reset set the status acknowledge, from three spare gates
and REVISION bit 0's TIEHI. Its layouts are the start of release 2.4's and
rebuild at HEAD.

## Release 2.2 (previous release)

Release 2.2 was signed off at `5a6344d`: a clean clone of `8d639cb`
rebuilt its layouts and gave SIGNOFF PASS with the release bars for all
four configurations, and CI passed on a clean clone of `f523061`
(runs/release_2_2.rst holds its table and runs). Its layouts are the start
of release 2.3's and rebuild at HEAD. With the locked limits' planned size
of 50,000 cells (a bar of 75,000 synthesized cells), `make -j2 signoff
SIGNOFF_ARGS=--record` in the work area, started on the files of
`b6700ab`, rebuilt the four layouts of releases 2.0 to 2.2 to their
released final DEFs and gave SIGNOFF PASS for `kecapi_trg`,
`kecapi_trg_compact`, `kecapi_trg_bxmatch` and
`kecapi_trg_compact_bxmatch` (30, 30, 31 and 31 checks with the record
written, the record unchanged; the size check read 38,245 cells against
75,000 for the base design) in 3,759 s. Release 2.2's own sign-off
configurations, views and checks stay in the tree and run at `b971bc0`;
at HEAD only `make eco-src`, `make unit-bxmatch` and `make
bxmatch-assert-bad` remain of them.


- **The change.** A readout response's bit 383 is 1 only when the slot is
  valid and the record's BX (bits 331:320) equals the requested 12-bit BX;
  every other bit is as stored, a slot that is not valid still returns six
  zero words, and REVISION reads 0x0202 in both layouts
  (doc/specification.rst, Event buffer and readout; doc/interface.rst,
  Readout port). A valid slot at address bx[7:0] always holds a record with
  that bx[7:0], so the event buffer compares bits 11:8 alone: four request
  flops take `rdo_req_bx[11:8]` with the request, and their compare with
  SRAM 5's read data is ANDed into response bit 383 as it is loaded.
- **Frozen sources, patched copy.** The RTL, testbench, model,
  design.json, constraints and flow of releases 2.0 and 2.1 are
  unchanged. The change is a patch set in eco/ (RTL, model, top-level
  testbench, event buffer unit testbench) that `make eco-src` applies to a
  copy under `build/bxmatch/src`, with its own design file
  (eco/design.json, `KT_REVISION` 16'h0202). The ECO's bench, coverage,
  mutants, synthesis, equivalence and gate-level simulation read that
  copy.
- **Metal only.** Two scripted stages on each layout's final database
  (`make bxmatch-final`, flow/bxmatch/): the patch stage wires 24 spare
  cells (four port buffers of groups 3 and 4, four flops clocked from the
  request clock gate's output, an AO22 with two inverters for each XNOR,
  two NANDs, a NOR and an AO21), stitches the four flops into scan chain
  8, moves REVISION bit 1 to the TIEHI beside it and routes the changed
  nets on M2 to M7; the hold stage measures hold at FF on the sign-off
  extraction and puts spare buffers or inverter pairs in front of the new
  flops and of the request address flops that the four new clock pins
  made late. No cell is added, moved, resized or removed, and each LEF is
  its base layout's byte for byte.
- **Sign-off.** `signoff/kecapi_trg_bxmatch.toml` and
  `signoff/kecapi_trg_compact_bxmatch.toml` include their layout's locked
  limits, the settings that every configuration shares
  (signoff/kecapi_trg.common.toml) and the ECO's own
  (signoff/kecapi_trg.eco.toml: eco/design.json and 13 faults planted in
  the patched copy), and add a `[frozen]` table against the base final
  DEF (ports, pins, pin order, outline, base layers) and the power goal of
  35.0 mW. The frozen design's own settings moved to
  signoff/kecapi_trg.base.toml, and both base configurations give the same
  checks as before.
- **Hand-off.** views/bxmatch/ and views/compact/bxmatch/ hold the LEF and
  the SS and FF Liberty of both modes. doc/integration.rst (Release 2.2)
  gives the rule, the new `rdo_req_bx[11:8]` arcs and the readout inputs'
  hold need, and doc/spares_bxmatch.csv and doc/spares_compact_bxmatch.csv
  list every spare used with its group, site and net.
- **Records.** The design review has rows R22-1 to R22-4, doc/verification.rst
  a section on release 2.2's bench, faults and mutants, and
  runs/release_2_2.rst the patch and hold stages, the new paths' slack,
  the wire lengths, the sign-off runs and what failed or went unchecked.

## Release 2.1 (previous release)

Release 2.1, signed off, adds the compact derivative
(`kecapi_trg_compact`, `make ... LAYOUT=compact`): release 2.0's RTL and
netlist, unchanged, laid out a second time at 62% starting utilization
(die 112.570 x 145.693 um, 16,401 um2, against 18,139 um2). Both layouts
build and sign off from one commit, and release 2.0's layout, which stays
the product in the frozen outline, rebuilds to its released final DEF
(`63bb915c...`). On the files of `9222215` the whole run of
`signoff/kecapi_trg_compact.toml` (with `--record`) and the whole run of
`signoff/kecapi_trg.toml` each gave SIGNOFF PASS (30 checks with the
record written, and 31), with the locked testbench (runs/release_2_1.rst).
The run of the derivative's configuration with the release bars
(`--release`) on the files of `232c382` gave SIGNOFF PASS (31 checks, lock
and record included). A clean clone of `e051c06` with an empty build folder
rebuilt both layouts to the same DEFs and views with `make -j2 signoff
SIGNOFF_ARGS=--release` in 73 minutes, and both configurations gave
SIGNOFF PASS there with the recorded figures (30 checks each; the clone
lay outside the work area, so the lock check had no lock to compare), and
the project's own checks passed on both layouts. CI passed on a clean
clone of `e051c06` in 997 s, both layouts included.

| target (release 2.1) | specification | release 2.0, frozen outline | compact derivative | run, commit |
|---|---|---|---|---|
| outline | die area at most 18,140 um2 (release 2.0) and 16,420 um2 (derivative), height 1.3 x width | 18,139 um2: 118.373 x 153.237 um, release 1.0's LEF | 16,401 um2: 112.570 x 145.693 um, 62.1% starting utilization | whole sign-off runs, `9222215` |
| clock | 1.0 GHz, setup in every mode at SS 0.63 V 100 C with 5% OCV; the flow keeps 30 ps at func SS | +42.96 ps (func SS), +312.1 ps (shift SS), TNS 0 | +38.58 ps (func SS), +226.5 ps (shift SS), TNS 0 | whole sign-off runs, `9222215` |
| hold | met at SS and FF; 10 ps at FF after the 10 ps uncertainty, from the hold stage on the sign-off extraction | +33.9 ps at SS, +12.8 ps at FF; none under 12 ps, 1,469 under 15 at FF | +35.6 ps at SS, +13.0 ps at FF; none under 12 ps, 1,625 under 15 at FF (1,624 in the first run) | whole sign-off runs, `9222215`; make eco-checks, clean clone of `e051c06` |
| SRAM clock | each SRAM clock pin on its own gate, within 25 ps of its registers' mean arrival at SS and FF | each on its own gate; -12.4 to +15.1 ps at SS, -15.7 to +0.5 ps at FF | each on its own gate; -7.3 to +5.6 ps at SS (-7.4 in the first run of the checks), -10.2 to -0.5 ps at FF | make eco-checks (sram-gates-check, timing-checks), clean clone of `e051c06` |
| power | at most 35.0 mW on the workload at TT (release 2.0's goal) | 33.60 mW (estimate: the SRAM has a typical view only) | 33.55 mW (estimate) | whole sign-off runs (goals), `9222215`; make power-breakdown, `6abfab3` |
| REVISION | reads the RTL's release, 0x0200 in both layouts | 0x0200; each bit on a kept tie cell with a spare tie cell beside it | the same, pairs in doc/revision_ties_compact.csv | whole sign-off runs (bench, gatesim), `9222215`; make spares-table, `7082635` |
| spare cells | about 1% of the cells, over the whole core, placed before routing | 530 in 53 groups (1.15%), the strip west of the SRAM band included | 530 in 53 groups (1.14%), the same strip included, doc/spares_compact.csv | make spares-table, `7082635` |
| throughput | one event per 25 cycles | 25.000 cycles per event | 25.000 | bench `test=workload` in the whole runs, `9222215` |
| latency | at most 58 cycles at every lane count | 47 cycles | 47 cycles | bench, `9222215` |
| size | about 50,000 placed cells | 46,211 placed cells, taps aside (38,420 synthesized) | 46,679 placed cells | whole sign-off runs, `9222215` |
| SLVT share | at most 25% of cells | 5.39% | 4.84% | make eco-checks, clean clone of `e051c06` |
| slices | scripted registers within 1 um of their sites | 1,784 registers, worst 0.000 um | 1,784 registers, worst 0.000 um | make eco-checks, clean clone of `e051c06` |
| IR drop | within 3% per rail at the workload's power (SRAMs at their view's figure plus 4 mW each) | 0.26% VDD, 0.25% VSS | 0.27% VDD, 0.27% VSS | whole sign-off runs, `9222215` |
| layers | signals on M1 to M7, M8 and M9 for power | no signal net above M7 | no signal net above M7 | whole sign-off runs, `9222215` |
| DRC, LVS | clean | 0 router violations, LVS pass; DRC pass in 167 of the 192 windows (whole run and 20 seed runs, release 2.0) | 0 router violations, LVS pass; DRC pass in 138 of the 180 windows (whole and release runs and 10 seed runs) | whole sign-off runs, `9222215`; seed runs on the layout of `4242889` (release 2.0) and of `9222215` (derivative) |
| scan | full scan, 16 chains | 8,207 scan flops, all chains shift; the 53 spare flops on none | the same | make eco-checks, clean clone of `e051c06` |
| supply join | a top's grid joins the block's M9 straps | VDD and VSS each one piece, all 1,002 pins routed with 0 violations | the same, with 10 VDD and 11 VSS straps | make top-test, `7082635` |
| verification | the sign-off bars | 99.86% lines, 99.06% branches, mutants 29 of 30 and 20 of 20 | the same testbench and netlist, the same figures | whole sign-off runs, `9222215` |


Release 2.0's layout rebuilt at HEAD is the one it was released with
(final DEF `63bb915c...`), and its whole run at `9222215` gave release
2.0's figures again. The derivative's figures come from its whole run at
`9222215` and its own checks. Releases 1.0 to 2.0 passed against the lock
of their time. The lock now also holds the derivative's limits file, so at
their commits the lock check fails on that file alone.


- **Two layouts in one tree.** `LAYOUT` (`frozen`, the default, or
  `compact`) selects the layout. The layout's folder (`build/` or
  `build/compact/`) and everything under it (flow work, stamps, views,
  checks, equivalence, power, trial top), its flow configuration
  (flow/config.mk, or flow/compact/config.mk, which includes it), the
  floorplan check's outline and utilization, the committed views (views/
  or views/compact/) and the sign-off configuration follow from it. Each
  layout's stamp hashes its own configuration, so a setting of the
  derivative redoes the derivative's layout alone.
- **Slices.** The lane start, stage gap and row step of the slice script
  are settings, with release 2.0's values as defaults. The derivative sets
  30 um, 2.0 um and 2, because release 2.0's lanes would end past the rows
  beside the SRAM band in the narrower core.
- **Setup by ECO.** The derivative's first routed trial met every target
  but func SS setup (+24.9 ps, lane paths from a launch register on a late
  leaf of the tree). The second ECO stage now repairs setup on the sign-off
  extraction before hold where the layout asks for it; the derivative aims
  at 36 ps, release 2.0 asks for nothing and its layout is unchanged.
- **Hand-off.** The derivative's views are in views/compact/ (LEF and the
  SS and FF Liberty of both modes), under the macro name `kecapi_trg`,
  with REVISION 0x0200 as in release 2.0. doc/integration.rst gives its
  outline, pins, supplies, port figures and insertion delays (clk at 275.5
  ps at SS against 326.2 ps, so a top timed against release 2.0 must be
  re-timed for the derivative).
- **Records.** The specification derives the outline and the area of each
  region in both layouts, the design review has rows R21-1 to R21-5, and
  runs/release_2_1.rst has the floorplan, region, trial and sign-off
  records with release 2.0 against the derivative.

## Release 2.0 (the layout in the frozen outline)

Release 2.0 was signed off at `c7cc09c`: the run of
`signoff/kecapi_trg.toml` with the release bars gave SIGNOFF PASS (31
checks), a clean clone rebuilt the same layouts and views with `make
signoff` in 73 minutes and gave SIGNOFF PASS with the same figures, and CI
passed on clean clones of `ea1ed40` and `1ddbfda` (runs/release_2_0.rst).

The power breakdown of release 1.2 (runs/power_breakdown.rst) found 16.1
of the 25.9 mW that Liberty gives on the workload in the six SRAM clock
pins, which were clocked on every cycle while the SRAMs are enabled on
3.85% of them. Release 2.0 removes that:

- **RTL.** `kt_sram_256x64` puts a clock gate in front of the macro's clock
  pin, enabled by `mem_write || read_pending` and opened by `scan_en` like
  the other 99 gates, so every access happens in the cycle it did before.
  The 256 slot-valid registers have one gate, enabled by `mem_write`,
  `drop_clear`, `slot_clear` or the core reset. No other free register is
  gated: synchronizers never are, the track input register loads on most
  edges, and the rest would save at most 0.28 mW (doc/specification.rst,
  Clock gating and power). The jet and vertex input registers, the readout
  request register, the result register and the response buffer sit behind
  gates, through which sign-off's port budget and port register checks time
  them.
  REVISION reads 0x0200, each bit from a tie cell that synthesis keeps,
  with a spare tie cell of the other value beside it.
- **Layout.** The flow of release 1.0 runs from the netlist synthesized at
  HEAD. Its clock tree scripts now act on the SRAM gates' clock pins and
  leave each macro clock pin on its gate; 530 spare cells are placed before
  routing; and two ECO stages on the routed database re-drive the SRAM clock
  buffers from the tree net that balances each SRAM (the gate adds about
  21 ps) and repair hold at both corners on the sign-off extraction with a
  12 ps margin (`make eco-final`).
- **Verification.** The testbench and model are held fixed at those of
  `3ee35fc`; the bench define `KT_REVISION` is `16'h0200`. The event
  buffer's unit testbench writes a record in the cycle after every read and
  asserts the response buffer's load cycle, because the SRAM model no longer
  sees disabled edges behind its gate. Two faults are planted in every
  sign-off run: a slot-valid gate without `slot_clear` (the bench fails)
  and a response buffer that loads a cycle late (the unit testbench fails).

| figure | release 1.2 | release 2.0 |
|---|---|---|
| power, TT workload | 49.87 mW | 33.60 mW |
| SRAM clock pins | 16.14 mW | 0.62 mW |
| setup, func SS / shift SS | +35.8 / +206.9 ps | +43.0 / +312.1 ps |
| hold at FF / SS | +12.2 / +34.2 ps | +12.8 / +33.9 ps |
| SRAM clock offset at SS / FF | -3.3 to +10.8 / -2.8 to +3.3 ps | -12.4 to +15.1 / -15.7 to +0.5 ps |
| clock gates | 99 | 106 |
| placed cells, taps aside | 45,870 | 46,211 |
| spare cells | 430, 32 in use | 530, none in use |
| IR drop VDD / VSS | 0.42% / 0.40% | 0.26% / 0.25% |

Release 1.2's sign-off configuration, its metal-only ECO stage and release
1.0's committed netlist were retired at HEAD, since the RTL at HEAD no
longer describes those layouts. `make layout-final` now builds release
2.0's base layout and `make eco-final` its final layout.

## Release 1.2 (previous release)

Release 1.2 is commit `6fa7cb9`, a metal-only change of the routed layout
of release 1.1 that adds the read-only REVISION register (APB 0x02C,
0x0102) on 32 spare cells. At that commit the whole and release sign-off
runs of `signoff/kecapi_trg_rev.toml` and a clean-clone `make signoff` gave
SIGNOFF PASS (32 checks), and CI passed (runs/release_1_2.rst). It also
builds and signs off at `3ee35fc`, the last commit before release 2.0's
RTL, where the testbench takes REVISION from design.json and the whole run
gave SIGNOFF PASS with the same figures; the power breakdown of its layout
is runs/power_breakdown.rst with tables in runs/power_1_2/.

## Release 1.1 (previous release)

Release 1.1 is commit `06c96bf`, a scripted ECO on the routed database of
release 1.0 (flow variant `eco`): the SRAM clock buffers were re-driven so
that each SRAM is clocked within 25 ps of its registers, hold at FF was
repaired to 12 ps with 1,242 delay cells, and 430 spare cells were added.
At that commit its whole sign-off run, the release run and a clean-clone
`make signoff` gave SIGNOFF PASS (31 and 32 checks), and CI passed
(runs/release_1_1.rst).

## Release 1.0 (previous release)

Release 1.0 is commit `caf24e7`. At that commit a clean clone with an empty
build folder rebuilt the same layout with `make signoff`, its whole and
release sign-off runs gave SIGNOFF PASS (30 checks), and CI passed
(runs/release_1_0.rst, layout picture runs/img/layout.png).

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
in doc/ (rows R2-1 to R2-5 for release 2.0, R21-1 to R21-5 for release
2.1, R22-1 to R22-4 for release 2.2, R23-1 to R23-5 for release 2.3 and
R24-1 to R24-4 for release 2.4); the RTL of release 2.0; the testbench
(eleven runs, both goals met, held fixed since release 2.0) and twelve unit
testbenches; the patch sets of releases 2.2 to 2.4 and release 2.4's
bench, unit testbenches, faults, coverage and mutants on its patched copy;
constraints for `func` and `shift`; synthesis, scan, floorplan, placement,
clock tree, spare cells, routing and GDS of both layouts; the ECO stages on
the routed database (SRAM clock, setup where the layout asks for it, hold
at FF) and the metal-only stages (patch, hold) of releases 2.2 to 2.4 on
both; the hand-off views of both layouts and of releases 2.2 to 2.4 on
both, of which the LEF and the SS and FF Liberty views are committed in
views/, views/compact/ and the release folders under them (bxmatch/,
status/, shortreset/), those of the base layouts and release 2.4 compared
with the rebuilt ones at every sign-off run; the power breakdowns of both
layouts; the supply join and pin access at a trial top for both base
layouts; the whole sign-off runs of the base and release 2.4
configurations at HEAD, and those of releases 2.2 and 2.3 at `b971bc0`.
`signoff/pending` is empty, and no locked limit misstates the
requirements.

`make top-test` places the macro alone in a top, builds the top's grid with
the grid generator, joins its M9 straps to the block's and routes all 1,002
signal pins to ports; it passes only when OpenROAD's grid check finds VDD
and VSS each one piece with the top's and the router reports no violation.
`make top-test-bad` sees it fail on straps moved by half a pitch, on an
origin off the M6 tracks and on a LEF that differs from the GDS
(doc/integration.rst, Supplies; runs/top_join.rst). Both pass as they
should with `LAYOUT=compact` too.

Open, or checked only in part:

- DRC: the sign-off deck checks a sample of the die's windows in each run.
  On release 2.0 the whole run and 20 seed runs checked 167 of 192
  windows, all clean; the 25 left are 24 windows over the SRAM band and
  its channel, where the GDS holds only straps and a few wires, and the
  north-west corner (runs/release_2_0.rst, runs/drc_windows.rst). On the
  derivative the whole run, the release run and 10 seed runs checked 138
  of 180 windows, all clean; of the 42 left, 41 lie over the SRAM band,
  its halo and its channel, and one is the north-west corner
  (runs/release_2_1.rst).
- SRAM timing, power and drop are estimates, because the SRAM has only a
  typical view. The power saving of release 2.0 rests on that view's clock
  energy, which it charges on every edge that reaches the pin, so a real
  memory may save less.
- Mutants: 29 of 30 at the top level; the survivor is caught only by the
  unit testbench of the crossings (planted as a fault in sign-off).
- Behind its clock gate the SRAM model no longer turns its read data
  unknown on disabled edges, so the top-level testbench, which is held
  fixed, catches a late use of the read data only when a write falls in the
  next cycle. The event buffer's unit testbench covers it
  (doc/verification.rst).
- What releases 1.0 and 1.1 answer at 0x02C rests on their own runs, not on
  the testbench at HEAD (doc/verification.rst).
- Spare cells: releases 2.2 to 2.4 use 48 spares on release 2.0's
  layout and 41 on the derivative, and the spare TIEHI of REVISION bit 2.
  Those are exercised by the ECO sign-off runs (gate-level simulation of
  the routed netlist with the patched bench, equivalence with the patched
  RTL's synthesis, scan shift through chains 8 and 15 in the own checks).
  The other 482 and 489 spares and the other 15 spare tie cells have no
  function and are exercised by no test.
- DRC on release 2.2: the whole runs checked 39 of 192 and 36 of 180
  windows, all clean. With 16 seed runs on release 2.0's layout and 8 on
  the derivative's, 162 of 192 and 134 of 180 windows were checked, all
  clean, among them every window that holds a used spare; the windows
  left lie over the SRAM band, its halo and its channel, but for two
  corners of release 2.0's die and (2,13) and (0,14) of the derivative's
  (runs/release_2_2.rst). The router reported 0 violations after
  every ECO step, and LVS passed on both. On release 2.3 the whole runs
  checked 39 and 36 windows, all clean, and two seed runs on the
  derivative more; the windows of the three spares that release 2.3 adds
  (group 10 and group 21) were all checked, and 6 of the 20 windows that
  hold a used spare on the derivative, and 11 of 19 on release 2.0's
  layout, were not checked on release 2.3.
- DRC on release 2.4: the whole runs checked 39 and 36 windows, all clean,
  and seed runs (`--seed 2` on release 2.0's layout, `--seed 1` and `3`
  on the derivative) more, all clean. The windows of the two flops that
  release 2.4 uses were all checked; 7 of the 20 windows that hold a used
  spare on release 2.0's layout and 6 of 21 on the derivative were not
  checked on release 2.4 (`scripts/drc_windows.py --spares`).
- Sign-off's `[frozen]` figures read 1 cell removed on both release 2.2
  layouts, 2 on both release 2.3 layouts and 3 on both release 2.4
  layouts, while the check passes and the COMPONENTS sections of the base
  and ECO DEFs are equal byte for byte. In release 2.4 the only cells that
  had a net in the base DEF and now have none are the TIEHI of REVISION
  bits 0 and 1, whose one-pin nets the move to the bit's net had removed
  in releases 2.2 and 2.3, and the TIELO of bit 2; that these are the
  cells counted is an inference, not read from the command.
- Hold at FF on the derivative's release 2.2 and 2.3 layouts is 11.03 ps,
  and 11.90 ps on release 2.4's, 1.03 and 1.90 ps above the target, at
  `u_event_buffer.request_addr[5]`, whose request clock arrives later
  since release 2.2's four new flops load it. Own checks and sign-off
  agree on it; an earlier hold stage timed in the router's own session and
  read 12.30 ps where sign-off found 10.01 (runs/release_2_2.rst).
- Mutants of the patched copies: release 2.2's sign-off draw gives
  release 2.0's 29 of 30 and 20 of 20. A second draw with `--seed 2`, run
  twice, passed the bars but left four survivors outside the ECO's logic
  (`kecapi_trg.sv:291`, `kt_pair_scan.sv:116`, `kt_apb_regs.sv:76`,
  `kt_status_cdc.sv:43`). The last is caught by the crossings' unit
  testbench and planted as a fault of release 2.3; the other three have no
  better test yet (doc/verification.rst, Release 2.2). Release 2.3's draw
  gives 28 of 30 and 20 of 20: release 2.0's survivor and one in the new
  copy term, which the unit testbench's copy-edge check catches and which
  is planted as a fault; the top-level bench cannot see it. Release 2.4's
  draw leaves the same two.
- Release 2.3's tests (doc/verification.rst, Release 2.3): APB resets of 2
  and 5 ns did not fail on release 2.2's RTL in either testbench; the read
  checks allow one `pclk` period beyond 100 ns for the registered
  response; the configuration check has failed only on scratch variants of
  the crossing, never on a planted fault.
- Release 2.4's tests (doc/verification.rst, Release 2.4): the ordering of
  settling and the first snapshot after a core reset rests on a
  derivation, since RTL simulation models no metastability and a variant
  that ends settling with that snapshot passed both testbenches; the
  top-level case caught release 2.3's RTL on about one reset in 37, with
  stale reads of 110.3 to 115.3 ns against its 110 ns; the crossings'
  unit testbench misses its requirement of a transfer cut by a core reset
  before its copy on 16 of 200 seeds, and `test=status_reset` stops with
  "bench error: two jet beats planned" on seeds 17, 23 and 31 (sign-off
  runs seed 1 of each).
- CORE_STATUS bit 0 can miss a core reset shorter than a `pclk` period,
  as in every release (interface, APB registers).
- The bx[7:0] assertions of release 2.2 fire only on bad inputs that other
  checks also catch: the unit one on a bad stimulus alone, the top-level
  one only after the readout check has rejected the same response (make
  bxmatch-assert-bad; doc/verification.rst).
- A valid slot whose record is all zeros (BX 0, no jets, no tracks), asked
  for another BX, returns six zero words, as a slot that is not valid
  does; both mean that the requested event is not there.
- At the commits of releases 1.0 to 2.0 the lock check now fails, on the
  derivative's limits file that the lock gained later (and, before release
  2.0, on the RTL that the lock now holds).

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the testbench,
coverage and mutant checks under the sign-off command, the same checks on
release 2.4's patched copy (`make shortreset-bench`, the design and bench
checks of `signoff/kecapi_trg_shortreset.toml`, which both release 2.4
configurations share), the unit testbenches and synthesis, and then for
both layouts side by side the layout flow through placement, equivalence
of the placed netlist with the RTL, the early sign-off run on the placed
design and the floorplan check.

`LAYOUT=compact` on a make line selects the derivative for every layout,
view, check and sign-off target below; without it they act on release
2.0's layout. `make signoff` is the release target of both layouts. It
synthesizes the RTL and release 2.4's patched copy once and then, for each
layout (`make -j2 signoff` runs
them side by side), builds the base layout (`make layout-final`), runs the
ECO stages on the routed database (`make eco-final`), writes the views of
the release layout (`make eco-views`), runs the whole sign-off of the
layout's configuration (`SIGNOFF_ARGS=--release` adds the release bars)
and then the project's own checks on the release layout (`make
eco-checks`: scan shift through every chain, reset from unknown, SLVT
share, slice sites, the SRAM clock gates, and setup, hold and SRAM clock
arrival at SS and FF), and then the same for release 2.4 on that layout:
release 2.2's stages on the release layout's database (`make
bxmatch-final`), release 2.3's on theirs (`make status-final`) and
release 2.4's on those (`make shortreset-final`), the views (`make
shortreset-views`), the whole sign-off of
`signoff/kecapi_trg_shortreset.toml` or
`signoff/kecapi_trg_compact_shortreset.toml` and the own checks on the
release 2.4 layout (`make shortreset-checks`). `make eco-src`, `make
status-src` and `make shortreset-src` write the patched copies of
releases 2.2, 2.3 and 2.4 under build/bxmatch/src, build/status/src and
build/shortreset/src, each from the one before; `make unit-shortreset`
runs the unit testbenches on release 2.4's copy and `make unit-bxmatch` on
release 2.2's; `make shortreset-spares-table`, `make shortreset-wires`
and `make shortreset-picture` write release 2.4's spare and tie tables,
the routed lengths of its new nets and its picture. The views, checks,
tables and benches of releases 2.2 and 2.3 run at `b971bc0`. `make
layout-grt` stops after global routing and
`make region-report` writes density, overflow and routing demand by
region. `make eco-views-update` copies the committed views into views/ or
views/compact/ after a layout change. `make top-test` and `make
top-test-bad` run the trial top of the views. `make spares-table` writes
doc/spares.csv and doc/revision_ties.csv (doc/spares_compact.csv and
doc/revision_ties_compact.csv for the derivative), `make eco-picture` the
layout picture, and `make sram-gates-bad` shows the SRAM clock gate check
failing on a copy with SRAM 0 clocked ahead of its gate. `make
power-breakdown` runs the power check in its own folder and writes the
breakdown of its total into runs/power/ or runs/power_compact/, and `make
bench-revision-bad` and `make unit-revision-bad` show the top-level and
APB unit testbenches failing without their REVISION define and on a wrong
value. `make bxmatch-assert-bad` shows the two bx[7:0] assertions of
release 2.2 firing, each testbench on its own copy of the patched sources
with a fault of eco/faults. Give `build/` a link to a folder outside the checkout if space is
short.

Tools needed: the `signoff` command, which is the project's sign-off;
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`; OpenROAD,
Verilator, Yosys and KLayout; and the four tools named in
[tools/README.rst](tools/README.rst), which gives their versions and which of
them runs each step.

## Documents

- [doc/specification.rst](doc/specification.rst): function, formats, arithmetic, latency, clocks, floorplan
- [doc/interface.rst](doc/interface.rst): ports, budgets, readout, APB registers, resets
- [doc/integration.rst](doc/integration.rst): placing, connecting and timing the macro, and its views
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/verification.rst](doc/verification.rst): bench runs, coverage, mutants, what is not covered
- [runs/](runs/): the table of runs and a record of each deciding run

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `kecapi_trg` |
| model/ | bit-exact reference model and the generator of the cosh and cos tables |
| tb/ | self-checking top-level testbench |
| tests/ | unit testbenches, simulation models, scan and reset testbenches, the trial top of the views, hand-worked cases |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | layout settings and scripts, the derivative's settings (flow/compact), ECO stages (flow/eco), the stages of releases 2.2 (flow/bxmatch), 2.3 (flow/status) and 2.4 (flow/shortreset), view scripts, layout picture |
| views/ | committed LEF and Liberty views of release 2.0 for integration, and of the derivative in views/compact/, generated by `make eco-views`; release 2.2's in views/bxmatch/ and views/compact/bxmatch/, release 2.3's in views/status/ and views/compact/status/ (both built at `b971bc0`), release 2.4's in views/shortreset/ and views/compact/shortreset/ (`make shortreset-views`) |
| eco/ | release 2.2's patch set (RTL, model, testbench, unit testbench), its design file, make include and the faults of `make bxmatch-assert-bad`; the patch sets and design files of releases 2.3 and 2.4 in eco/status/ and eco/shortreset/, with their make includes eco/status.mk and eco/shortreset.mk |
| scripts/ | the project's own checks, the testbench's source list, the power breakdown |
| signoff/ | sign-off configurations of release 2.0, the derivative and releases 2.2 to 2.4 on each, the settings they share (kecapi_trg.common.toml) and those of the frozen design (kecapi_trg.base.toml), of release 2.2 (kecapi_trg.eco.toml), release 2.3 (kecapi_trg.status.toml) and release 2.4 (kecapi_trg.shortreset.toml), locked limits and open items |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| doc/ | specification, interface, integration notes, design review, verification |
| runs/ | table of runs and a record of each deciding run |
