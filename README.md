# Kecapi-TRG

Kecapi-TRG is the track-sum and multijet trigger engine of a Level-1
track-trigger correlator ASIC. Every 25 cycles of its 1.0 GHz clock it takes
the tracks, vertex and jet candidates of one bunch crossing and returns a
384-bit record: the six leading jets, the scalar sum of the selected tracks,
the number of jets over a threshold and the best split of four leading jets
into two pairs of similar mass. Every record is also kept in six 256x64
SRAMs for readout by bunch-crossing number. The block is hardened flat in
ASAP7 as `kecapi_trg`, with four pair-mass lanes.

![Routed layout of release 1.1: cell area in grey (fill, decap and taps left out), the six SRAMs, M7 wiring in blue, the 1,784 scripted slice registers in orange and the 430 spare cells in magenta](runs/img/layout_eco.png)

**Signed off: release 1.1**, the ECO layout. Its whole sign-off run gives
SIGNOFF PASS in both modes at SS, TT and FF (31 checks; antenna, levels and
record not applicable), and the project's own checks pass on it. Release
1.1 is commit `06c96bf`: the run with the release bars (`--release`) at it
gives SIGNOFF PASS (32 checks), and a clean clone of it with an empty build
folder rebuilt the same layouts and views with `make signoff` and gave
SIGNOFF PASS (32 checks) and the same figures (runs/release_1_1.rst). The
configuration of the base layout, release 1.0's, also gives SIGNOFF PASS at
HEAD (30 checks).

| target | specification | release 1.1 | run, commit |
|---|---|---|---|
| clock | 1.0 GHz, setup in every mode at SS 0.63 V 100 C with 5% OCV | +35.8 ps WNS (func SS), +284.7 ps (shift SS), TNS 0 | whole sign-off, `0c38944` |
| hold | met at SS and FF; 10 ps at FF after the 10 ps uncertainty (release 1.1 target) | +34.2 ps at SS, +12.2 ps at FF; no end under 12 ps, 1,649 under 15 at FF | whole sign-off and make eco-checks, `0c38944` |
| SRAM clock | each SRAM within 25 ps of its registers' mean arrival at SS and FF (release 1.1 target) | -3.3 to +10.8 ps at SS, -2.8 to +3.3 ps at FF | make eco-checks, `0c38944` |
| spare cells | about 1% of the cells, for metal-only changes (release 1.1 target) | 430 in 43 groups (0.97%), listed in doc/spares.csv | make eco-spares-table, `0c38944` |
| throughput | one event per 25 cycles | 25.000 cycles per event | bench `test=workload`, `0c38944` |
| latency | at most 58 cycles at every lane count | 47 cycles (51 / 48 / 47 at 2 / 3 / 4 lanes) | bench, `0c38944`; scripts/bench_lanes.sh, `3dcdd26` |
| size | about 50,000 placed cells | 45,870 placed cells, taps aside (38,457 synthesized) | whole sign-off, `0c38944` |
| outline | die area at most 18,140 um2 | 18,139 um2: die 118.373 x 153.237 um, core 116.208 x 150.930 um | whole sign-off, `0c38944` |
| utilization | 56% at the start, height 1.3 x width | 56.1% at the start, 63.5% routed, aspect 1.299 | runs/rtl_freeze.rst, `ab57a00`; whole sign-off, `0c38944` |
| SLVT share | at most 25% of cells | 5.42% (2,484 of 45,870) | make eco-checks, `0c38944` |
| slices | scripted registers within 1 um of their sites | 1,784 registers, worst 0.000 um | make eco-checks, `0c38944` |
| IR drop | within 3% per rail at the workload's power (SRAMs at their view's 2.8 mW plus 4 mW each) | 0.42% VDD, 0.40% VSS at 49.9 mW | whole sign-off, `0c38944` |
| layers | signals on M1 to M7, M8 and M9 for power | no signal net above M7 | whole sign-off, `0c38944` |
| DRC, LVS | clean | 0 router violations, LVS pass; DRC pass in 29 samples that checked 179 of 192 windows | whole sign-off and 28 DRC seed runs on the layout of `0c38944` (runs/release_1_1.rst) |
| scan | full scan, 16 chains | 8,207 scan flops, all chains shift; the 43 spare flops on none | make eco-checks, `0c38944` |
| verification | the sign-off bars | 99.86% lines, 99.05% branches, mutants 29 of 30 and 20 of 20 | whole sign-off, `0c38944` |
| equivalence | the ECO changes nothing functional | final netlist proved equal to release 1.0's synthesized netlist and to the RTL | whole sign-off, `0c38944` |

The figures come from the whole sign-off run of `signoff/kecapi_trg_eco.toml`
on the ECO layout built from the files of commit `0c38944`
(runs/release_1_1.rst, runs/signoff.csv) and from the project's own checks on
the same layout; the release commit `06c96bf` and its clean clone gave the
same. Commits after `06c96bf` change README files and run records, and one
rewrites the ECO clock stage without changing its result (same final DEF and
netlist).

## Release 1.1

Release 1.1 is the first change after release 1.0: a scripted ECO on the
routed database of release 1.0, as a block owner makes one on a released
layout. Nothing in the RTL, the constraints or the base layout's flow
changed. `make eco-final` runs three stages of `flow/eco` on the base
layout's final database and writes the flow variant `eco` with its own
final database, DEF, GDS, netlist and SPEF; `make eco-views` writes the
hand-off views from it. The stages time the layout on the same parasitics
as sign-off: they extract each stage's DEF in OpenROAD as sign-off does and
read that SPEF at every corner. Why, and what changed:

- **SRAM clock.** Five of the six SRAM clock buffers of release 1.0 copied
  buffers that drive clock gates, so those SRAMs were clocked 37 to 109 ps
  before the registers around them at SS (SRAM 2 28 ps after). Each buffer
  now takes its clock from the free-running tree net on which its SRAM
  lands nearest its registers' mean arrival: within -3.3 to +10.8 ps at SS
  and -2.8 to +3.3 ps at FF. `make timing-checks` measures this, fails
  beyond 25 ps, and failed on release 1.0 (-109.4 ps).
- **Hold at FF.** Release 1.0 kept +5.5 ps at FF, with 17 ends under 10 ps;
  a block's hold can read a few ps worse in a top's flat timing. The ECO
  repairs hold at both corners to 12 ps: +12.2 ps at FF in sign-off, no end
  under 12 ps. It added 1,242 delay cells; by the pin that each chain of
  them ends at, 696 serve scan inputs, 361 data inputs of registers and 174
  SRAM inputs, which the later SRAM clocks had left short (down to
  -25.5 ps).
- **Spare cells.** 430 spares in 43 groups over the standard-cell area
  (inverters, buffers, NAND2, NOR2, AO21, an AO22 for a multiplexer, a scan
  flop and a tie cell each), inputs tied, outputs free, dont_touch, so that
  a later functional change can be made in metal only (specification,
  Floorplan).

| figure | release 1.0 | release 1.1 |
|---|---|---|
| setup, func SS | +35.2 ps | +35.8 ps |
| hold at FF, both modes | +5.5 ps | +12.2 ps |
| hold ends at FF under 10 / 12 / 15 ps | 17 / 145 / 2,444 | 0 / 0 / 1,649 |
| hold at SS | +20.2 ps | +34.2 ps |
| SRAM clock offset at SS | -109.4 to +28.1 ps | -3.3 to +10.8 ps |
| SRAM clock offset at FF | -61.4 to +14.0 ps | -2.8 to +3.3 ps |
| power, TT workload | 49.84 mW | 49.87 mW |
| IR drop VDD / VSS | 0.42% / 0.40% | 0.42% / 0.40% |
| placed cells, taps aside | 44,198 | 45,870 (+1,242 delay cells, +430 spares) |
| cell area | 6,743.7 um2 | 6,862.2 um2 |

The ECO has a sign-off configuration of its own,
`signoff/kecapi_trg_eco.toml`, which includes the locked limits unchanged
and freezes ports, pins, pin order, outline, logic and placement against the
final DEF of release 1.0; only the 43 spare flops are excepted, as registers
that release 1.0 does not have. Its equivalence runs against the synthesized
netlist of release 1.0. The frozen check counts 1,672 cells added, 0
removed, 0 resized, 0 moved and 2,614 nets rerouted. views/ holds the views
of release 1.1, and doc/integration.rst describes them.

Open at release 1.1, with figure and cause:

- Supply join from a top: shown since release 1.1 by the trial top of
  `make top-test` (see below); it was open when release 1.1 was made.
- DRC coverage: 179 of the 192 windows checked on the ECO layout in 29
  samples, all clean; 13 windows, 12 of them over the SRAM columns, not yet
  drawn there (10 need seeds that were not run again, 3 were drawn by no
  sample of release 1.0 either).
- SRAM timing, power and drop: estimates, because the SRAM has only a
  typical view (each SRAM counts 2.8 mW from it plus 4 mW from the limits).
- Mutants: 29 of 30 at the top level; the survivor is caught only by the
  unit testbench of the crossings.

The limits file's `cells = 100000` is a ceiling at twice the planned count,
since synthesis settings alone move the count by half; it is not a target.

## Release 1.0 (previous release)

Release 1.0 is commit `caf24e7`. A clean clone of it with an empty build
folder ran `make signoff` and rebuilt the same layout (final DEF and netlist
identical to those of `e31e185`, views byte for byte those committed then).
Its whole sign-off run gave SIGNOFF PASS with 30 checks (the lock check is
not applicable outside the working checkout), the project's own checks
passed, and the release run (`--release`) on the same build gave SIGNOFF
PASS with 30 checks: setup +35.2 ps (func SS), hold +20.2 ps at SS and
+5.5 ps at FF, 44,198 placed cells, 49.8 mW, IR drop 0.42% and 0.40%. CI
passed on a clean clone of the same commit. The run record is
runs/release_1_0.rst, and its layout picture is runs/img/layout.png.

At HEAD the base layout is still built by `make layout-final` and signed off
by `make signoff-base` with `signoff/kecapi_trg.toml`; the flow of the base
variant is unchanged since release 1.0, and the layout it builds has the
same final DEF. Commits up to `1d1b589` changed only README files, run
records and the docstring of `scripts/drc_windows.py`; the release 1.0
section said "README files and run records" only (corrected in
runs/release_1_0.rst).

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
in doc/; the RTL, frozen at four lanes; the testbench (eleven runs, both
goals met) and eleven unit testbenches; constraints for `func` and `shift`;
synthesis, scan, floorplan, placement, clock tree, routing and GDS; the ECO
of release 1.1 (SRAM clock, hold at FF, spare cells); the hand-off views,
of which the LEF and the SS and FF Liberty views of release 1.1 are
committed in views/ and compared with the rebuilt ones at every sign-off run
of the ECO configuration; the whole sign-off of release 1.1; CI.
`signoff/pending` is empty.

Closed after release 1.1, on commits of their own: the supply join and pin
access of the hand-off views at a trial top. `make top-test` places the
macro alone in a top, builds the top's grid with the grid generator, joins
its M9 straps to the block's and routes all 1,002 signal pins to ports; it
passes only when OpenROAD's grid check finds VDD and VSS each one piece with
the top's and the router reports no violation (0 at commit `f3a47ef`, all
1,002 nets routed). `make top-test-bad` sees it fail on straps moved by half
a pitch, on an origin off the M6 tracks and on a LEF that differs from the
GDS. The grid generator makes the join itself. A macro grid on the block,
defined before the top's, lays M9 straps across the block's pins onto an M8
ring under the top's straps, so a top needs no step beyond its grid
commands (doc/integration.rst, Supplies; runs/top_join.rst).

Open, or checked only in part: the other items listed under Release 1.1.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the testbench,
coverage and mutant checks under the sign-off command, the unit testbenches,
synthesis, the layout flow through placement, equivalence of the placed
netlist with the RTL, the early sign-off run on the placed design and the
floorplan check, in about 15 minutes. `make signoff` is the release target
of release 1.1: it rebuilds everything from synthesis to the base layout's
GDS, runs the ECO, builds the ECO layout's views, runs the whole sign-off of
`signoff/kecapi_trg_eco.toml` and then the project's own checks on the ECO
layout (scan shift through every chain, reset from unknown, SLVT share,
slice sites, and setup, hold and SRAM clock arrival at SS and FF). `make
signoff-base` does the same for the base layout of release 1.0 with
`signoff/kecapi_trg.toml`. `make eco-views` writes the hand-off views (GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) into `build/views-eco/`,
and `make eco-views-update` copies the committed ones into `views/` after a
layout change. `make eco-picture` and `make picture` draw the layout
pictures, and `make eco-spares-table` writes doc/spares.csv. Give `build/`
a link to a folder outside the checkout if space is short.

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
| tests/ | unit testbenches, simulation models, scan and reset testbenches, hand-worked cases |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | layout settings and scripts, ECO stages (flow/eco), view scripts, layout picture |
| views/ | committed LEF and Liberty views of release 1.1 for integration, generated by `make eco-views` |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations of the base and the ECO layout, their shared settings, locked limits and open items |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| doc/ | specification, interface, integration notes, design review, verification |
| runs/ | table of runs and a record of each deciding run |
