# Kecapi-TRG

Kecapi-TRG is the track-sum and multijet trigger engine of a Level-1
track-trigger correlator ASIC. Every 25 cycles of its 1.0 GHz clock it takes
the tracks, vertex and jet candidates of one bunch crossing and returns a
384-bit record: the six leading jets, the scalar sum of the selected tracks,
the number of jets over a threshold and the best split of four leading jets
into two pairs of similar mass. Every record is also kept in six 256x64
SRAMs for readout by bunch-crossing number. The block is hardened flat in
ASAP7 as `kecapi_trg`, with four pair-mass lanes.

![Routed layout of release 2.0: cell area in grey (fill, decap and taps left out), the six SRAMs, M7 wiring in blue, the 1,784 scripted slice registers in orange and the 530 spare cells in magenta](runs/img/layout_2_0.png)

**Signed off: release 2.0**, the power re-spin of the block:
each SRAM's clock is gated on its enable, the slot-valid register's clock
on the causes of its change, REVISION reads 0x0200, and the layout is built
anew from the RTL in release 1.0's outline, pins, SRAM placement, slice
script and grid. The run of `signoff/kecapi_trg.toml` with the release
bars (`--release`) on the files of `c7cc09c` gives SIGNOFF PASS (31 checks;
frozen, antenna and levels not applicable), the record check included,
after a first whole run at `4242889` had passed every check but the
record, which still held release 1.0's figures (runs/release_2_0.rst).
A clean clone of `c7cc09c` with an empty build folder rebuilt the same base
and final layouts (final DEF MD5 `63bb915c...`) and the same views with
`make signoff` in 73 minutes, gave SIGNOFF PASS (31 checks) with the same
figures, and passed the project's own checks. CI passed on clean clones
of `ea1ed40` (1,192 s) and `1ddbfda` (1,071 s).

| target | specification | release 2.0 | run, commit |
|---|---|---|---|
| clock | 1.0 GHz, setup in every mode at SS 0.63 V 100 C with 5% OCV; the flow keeps 30 ps at func SS | +42.96 ps WNS (func SS), +312.1 ps (shift SS), TNS 0 | whole sign-off, `4242889` |
| hold | met at SS and FF; 10 ps at FF after the 10 ps uncertainty | +33.9 ps at SS, +12.8 ps at FF; no end under 12 ps, 1,469 under 15 at FF | whole sign-off and make eco-checks, `4242889` |
| SRAM clock | each SRAM clock pin on its own gate, within 25 ps of its registers' mean arrival at SS and FF | each driven by its own gate; -12.4 to +15.1 ps at SS, -15.7 to +0.5 ps at FF | make eco-checks (sram-gates-check, timing-checks), `4242889` |
| power | at most 35.0 mW on the workload at TT (release goal) | 33.60 mW (estimate: the SRAM has a typical view only), 49.87 mW in release 1.2 | whole sign-off (goals), `4242889`; make power-breakdown, `0c2155b` |
| REVISION | reads the layout's release, 0x0200 in release 2.0 | 0x0200 in the bench and gate-level runs; each bit on a kept tie cell with a spare tie cell of the other value beside it | whole sign-off (bench, gatesim), `4242889`; make spares-table, `cdf9b47` |
| spare cells | about 1% of the cells, over the whole core, placed before routing | 530 in 53 groups (1.15%), the strip west of the SRAM band included, listed in doc/spares.csv | make spares-table, `cdf9b47` |
| throughput | one event per 25 cycles | 25.000 cycles per event | bench `test=workload`, `4242889` |
| latency | at most 58 cycles at every lane count | 47 cycles | bench, `4242889` |
| size | about 50,000 placed cells | 46,211 placed cells, taps aside (38,420 synthesized) | make eco-checks, `4242889` |
| outline | die area at most 18,140 um2, release 1.0's outline and pins | 18,139 um2: die 118.373 x 153.237 um; the LEF is byte for byte release 1.0's | whole sign-off, `4242889` |
| SLVT share | at most 25% of cells | 5.39% (2,493 of 46,211) | make eco-checks, `4242889` |
| slices | scripted registers within 1 um of their sites | 1,784 registers, worst 0.000 um | make eco-checks, `4242889` |
| IR drop | within 3% per rail at the workload's power (SRAMs at their view's figure plus 4 mW each) | 0.26% VDD, 0.25% VSS at 33.6 mW | whole sign-off, `4242889` |
| layers | signals on M1 to M7, M8 and M9 for power | no signal net above M7 | whole sign-off, `4242889` |
| DRC, LVS | clean | 0 router violations, LVS pass; DRC pass in 167 of the 192 windows, checked by the whole run and 20 seed runs | whole sign-off and `--only drc --seed N` runs on the layout of `4242889` (runs/release_2_0.rst) |
| scan | full scan, 16 chains | 8,207 scan flops, all chains shift; the 53 spare flops on none | make eco-checks, `4242889` |
| supply join | a top's grid joins the block's M9 straps | VDD and VSS each one piece, all 1,002 pins routed with 0 violations | make top-test, `4242889` |
| verification | the sign-off bars | 99.86% lines, 99.06% branches, mutants 29 of 30 and 20 of 20 | whole sign-off, `4242889` |

The figures come from the whole sign-off run of `signoff/kecapi_trg.toml`
on the files of commit `4242889` and from the project's own checks on the
same layout (runs/release_2_0.rst). The release run and the clean-clone run
at `c7cc09c` gave the same figures, since later commits change no RTL,
constraint, layout command or view.

## Release 2.0

The power breakdown of release 1.2 (runs/power_breakdown.rst) found 16.1
of the 25.9 mW that Liberty gives on the workload in the six SRAM clock
pins, which were clocked on every cycle while the SRAMs are enabled on
3.85% of them. Release 2.0 removes that:

- **RTL.** `kt_sram_256x64` puts a clock gate in front of the macro's clock
  pin, enabled by `mem_write || read_pending` and opened by `scan_en` like
  the other 99 gates, so every access happens in the cycle it did before.
  The 256 slot-valid registers have one gate, enabled by `mem_write`,
  `drop_clear`, `slot_clear` or the core reset. No other free register is
  gated: synchronizers and port registers never are, and the rest would
  save at most 0.28 mW (doc/specification.rst, Clock gating and power).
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
in doc/ (rows R2-1 to R2-5 for release 2.0); the RTL of release 2.0; the
testbench (eleven runs, both goals met, held fixed for release 2.0) and
twelve unit testbenches; constraints for `func` and `shift`; synthesis,
scan, floorplan, placement, clock tree, spare cells, routing and GDS; the
ECO stages on the routed database (SRAM clock, hold at FF); the hand-off
views, of which the LEF and the SS and FF Liberty views are committed in
views/ and compared with the rebuilt ones at every sign-off run; the power
breakdown of release 2.0; the supply join and pin access at a trial top;
CI. `signoff/pending` is empty.

`make top-test` places the macro alone in a top, builds the top's grid with
the grid generator, joins its M9 straps to the block's and routes all 1,002
signal pins to ports; it passes only when OpenROAD's grid check finds VDD
and VSS each one piece with the top's and the router reports no violation.
`make top-test-bad` sees it fail on straps moved by half a pitch, on an
origin off the M6 tracks and on a LEF that differs from the GDS
(doc/integration.rst, Supplies; runs/top_join.rst).

Open, or checked only in part:

- DRC: the sign-off deck checks a sample of 39 of the die's 192 windows in
  each run. On release 2.0 the whole run and 20 seed runs checked 167
  windows, all clean. The 25 left are 24 windows over the SRAM band and its
  channel, where the GDS holds only straps and a few wires, and the
  north-west corner (0,15), which none of the 201 samples tried on release
  1.0 drew either (runs/release_2_0.rst, runs/drc_windows.rst).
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
- The spare cells and the REVISION bits' spare tie cells have no function
  and are exercised by no test.

The limits file's `cells = 100000` is a ceiling at twice the planned count,
since synthesis settings alone move the count by half; it is not a target.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the testbench,
coverage and mutant checks under the sign-off command, the unit testbenches,
synthesis, the layout flow through placement, equivalence of the placed
netlist with the RTL, the early sign-off run on the placed design and the
floorplan check, in about 15 minutes.

`make signoff` is the release target of release 2.0. It synthesizes the
RTL, builds the base layout (`make layout-final`), runs the ECO stages on
the routed database (`make eco-final`), writes the views of the release
layout (`make eco-views`), runs the whole sign-off of
`signoff/kecapi_trg.toml` (`SIGNOFF_ARGS=--release` adds the release bars)
and then the project's own checks on the release layout (`make
eco-checks`: scan shift through every chain, reset from unknown, SLVT
share, slice sites, the SRAM clock gates, and setup, hold and SRAM clock
arrival at SS and FF). `make eco-views-update` copies the committed views
into `views/` after a layout change. `make top-test` and `make
top-test-bad` run the trial top of the views. `make spares-table` writes
doc/spares.csv and doc/revision_ties.csv, `make eco-picture` the layout
picture, and `make sram-gates-bad` shows the SRAM clock gate check failing
on a copy with SRAM 0 clocked ahead of its gate. `make power-breakdown`
runs the power check in its own folder and writes the breakdown of its
total into runs/power/, and `make bench-revision-bad` and `make
unit-revision-bad` show the top-level and APB unit testbenches failing
without their REVISION define and on a wrong value. Give `build/` a link to
a folder outside the checkout if space is short.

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
| flow/ | layout settings and scripts, ECO stages (flow/eco), view scripts, layout picture |
| views/ | committed LEF and Liberty views of release 2.0 for integration, generated by `make eco-views` |
| scripts/ | the project's own checks, the testbench's source list, the power breakdown |
| signoff/ | sign-off configuration of release 2.0, its shared settings, locked limits and open items |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| doc/ | specification, interface, integration notes, design review, verification |
| runs/ | table of runs and a record of each deciding run |
