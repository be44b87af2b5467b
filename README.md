# Kecapi-TRG

Kecapi-TRG is the track-sum and multijet trigger engine of a Level-1
track-trigger correlator ASIC. Every 25 cycles of its 1.0 GHz clock it takes
the tracks, vertex and jet candidates of one bunch crossing and returns a
384-bit record: the six leading jets, the scalar sum of the selected tracks,
the number of jets over a threshold and the best split of four leading jets
into two pairs of similar mass. Every record is also kept in six 256x64
SRAMs for readout by bunch-crossing number. The block is hardened flat in
ASAP7 as `kecapi_trg`, with four pair-mass lanes.

![Routed layout of release 1.2: cell area in grey (fill, decap and taps left out), the six SRAMs, M7 wiring in blue, the 1,784 scripted slice registers in orange, the free spare cells in magenta and the 32 spares that release 1.2 uses in green](runs/img/layout_rev.png)

**Signed off: release 1.2**, a metal-only change of the routed layout of
release 1.1 that adds the read-only REVISION register (APB 0x02C, 0x0102).
Its whole sign-off run gives SIGNOFF PASS in both modes at SS, TT and FF
(31 checks; antenna, levels and record not applicable), with the base layers
of release 1.1 kept (no cell added, removed, moved or resized, fill
included), and the project's own checks pass on it. Release 1.2 is commit
`6fa7cb9`: the run with the release bars (`--release`) at it gives SIGNOFF
PASS (32 checks), and a clean clone of it with an empty build folder
rebuilt the same three layouts and the same views with `make signoff` in 54
minutes and gave SIGNOFF PASS (32 checks) and the same figures
(runs/release_1_2.rst). CI passed on a clean clone of it in 680 s. After
the release the testbench was changed so that it stays the same across
layouts, with no change to the RTL or the layout; the whole sign-off of
release 1.2 at that commit, `aae075f`, and again at `8eb8bc4` and
`3ee35fc`, after the power breakdown's scripts and the APB unit testbench's
change, gives SIGNOFF PASS (32 checks) with the same figures, and CI passed
on a clean clone of `3ee35fc` in 857 s (section After release 1.2). Later
commits change README.md and runs/ only.

| target | specification | release 1.2 | run, commit |
|---|---|---|---|
| clock | 1.0 GHz, setup in every mode at SS 0.63 V 100 C with 5% OCV | +35.8 ps WNS (func SS), +206.9 ps (shift SS), TNS 0 | whole sign-off, `b62a5dd` |
| hold | met at SS and FF; 10 ps at FF after the 10 ps uncertainty | +34.2 ps at SS, +12.2 ps at FF; no end under 12 ps, 1,649 under 15 at FF | whole sign-off and make rev-checks, `b62a5dd` |
| SRAM clock | each SRAM within 25 ps of its registers' mean arrival at SS and FF | -3.3 to +10.8 ps at SS, -2.8 to +3.3 ps at FF | make rev-checks, `b62a5dd` |
| REVISION | reads the layout's release, 0x0102 in release 1.2, with `apb_pslverr` low; a write is refused | 0x0102 read in the gate-level runs of the final netlist; equivalence with the RTL proved | whole sign-off (gatesim, equiv, rtl), `b62a5dd` |
| metal only | release 1.2 changes only connections and metal of release 1.1 | 0 cells added, removed, moved or resized, fill included; 66 nets rerouted | whole sign-off (frozen: base_layers), `b62a5dd` |
| spare cells | about 1% of the cells, for metal-only changes | 430 in 43 groups (0.97%), 32 in use for REVISION, listed in doc/spares.csv | make spares-table, `b62a5dd` |
| throughput | one event per 25 cycles | 25.000 cycles per event | bench `test=workload`, `b62a5dd` |
| latency | at most 58 cycles at every lane count | 47 cycles (51 / 48 / 47 at 2 / 3 / 4 lanes) | bench, `b62a5dd`; scripts/bench_lanes.sh, `3dcdd26` |
| size | about 50,000 placed cells | 45,870 placed cells, taps aside (38,441 synthesized from the RTL at HEAD) | whole sign-off, `b62a5dd` |
| outline | die area at most 18,140 um2 | 18,139 um2: die 118.373 x 153.237 um, core 116.208 x 150.930 um | whole sign-off, `b62a5dd` |
| utilization | 56% at the start, height 1.3 x width | 56.1% at the start, 63.5% routed, aspect 1.299 | runs/rtl_freeze.rst, `ab57a00`; whole sign-off, `b62a5dd` |
| SLVT share | at most 25% of cells | 5.42% (2,484 of 45,870) | make rev-checks, `b62a5dd` |
| slices | scripted registers within 1 um of their sites | 1,784 registers, worst 0.000 um | make rev-checks, `b62a5dd` |
| IR drop | within 3% per rail at the workload's power (SRAMs at their view's 2.8 mW plus 4 mW each) | 0.42% VDD, 0.40% VSS at 49.9 mW | whole sign-off, `b62a5dd` |
| layers | signals on M1 to M7, M8 and M9 for power | no signal net above M7 | whole sign-off, `b62a5dd` |
| DRC, LVS | clean | 0 router violations, LVS pass; DRC pass in 39 samples that checked 189 of 192 windows | whole sign-off and 38 DRC seed runs on the layout of `b62a5dd` (runs/release_1_2.rst) |
| scan | full scan, 16 chains | 8,207 scan flops, all chains shift; the 43 spare flops on none | make rev-checks, `b62a5dd` |
| supply join | a top's grid joins the block's M9 straps | VDD and VSS each one piece with a trial top's grid, all 1,002 pins routed with 0 violations | make top-test, `f3a47ef` |
| verification | the sign-off bars | 99.86% lines, 99.06% branches, mutants 29 of 30 and 20 of 20 | whole sign-off, `b62a5dd` |

The figures come from the whole sign-off run of `signoff/kecapi_trg_rev.toml`
on the release 1.2 layout built from the files of commit `b62a5dd`
(runs/release_1_2.rst, runs/signoff.csv) and from the project's own checks
on the same layout. The release commit `6fa7cb9` differs from `b62a5dd` in
the trial top's grid script (tests/top), the integration notes, README.md
and runs/, which neither the layout nor the sign-off run reads, and its
release run and clean clone gave the same figures. Commits after `6fa7cb9`
change no RTL, constraint, layout script or view: they change the
testbench and the APB unit testbench, their source list and defines, the
records and the power breakdown's scripts (section After release 1.2).

## Release 1.2

Release 1.2 adds a read-only REVISION register at APB address 0x02C, so
that software and production test can tell the layouts apart: it reads
0x0102 (major release in bits 15:8, minor in 7:0). Releases 1.0 and 1.1
answer there as at an unmapped address, 0 with `apb_pslverr` high
(doc/interface.rst). The register was made as a block owner makes a
change on a released layout, in metal only, so that the masks of the base
layers stay those of release 1.1:

- **RTL and testbenches.** The RTL decodes 0x02C into the read data and the
  error response and adds no flop. The testbench reads REVISION and writes
  it at power-up and after the APB and core resets, and a new unit
  testbench drives the APB registers directly (doc/verification.rst).
- **Layout chain.** The layouts no longer follow the RTL at HEAD: release
  1.0's layout is built from release 1.0's synthesized netlist, committed
  in tools/release_1_0 with its checksum, the 1.1 ECO stages run on it, and
  the new stage on 1.1's final database. The netlist synthesized from the
  RTL at HEAD is the reference of the equivalence checks.
- **ECO.** `make rev-final` runs `flow/eco/eco_revision.tcl`, which applies
  the patch `flow/eco/revision_patch.tcl` as the flow variant `rev`. The
  patch names each of the 32 spares it uses, with its pins, function and
  group, and the script finds the seven tapped nets by the logic that
  drives them (from the APB ports and the read data registers). A NAND and
  NOR tree of five spares and a buffer decodes a read of 0x02C from the
  existing decode, an AND-OR cell in front of each of the 16 read data
  registers ORs in the value, and a NOR clears the error flag. Each bit of
  the value comes from the group's tie net (0) or a tied inverter (1), so a
  later change sets another number by moving one pin a bit (specification,
  Spare cells). Only the 63 changed nets were routed again, with no
  violation, and the layout was timed on sign-off's parasitics at SS and FF.
- **Sign-off.** `signoff/kecapi_trg_rev.toml` includes the locked limits
  unchanged and keeps ports, pins, pin order, outline and base layers
  against release 1.1's final DEF, with no exception. Equivalence and the
  RTL check prove the final netlist equal to the RTL at HEAD, and the
  gate-level runs of the final netlist read REVISION as 0x0102.

| figure | release 1.1 | release 1.2 |
|---|---|---|
| setup, func SS | +35.8 ps | +35.8 ps |
| setup, shift SS | +284.7 ps | +206.9 ps |
| hold at FF, both modes | +12.2 ps | +12.2 ps |
| hold ends at FF under 10 / 12 / 15 ps | 0 / 0 / 1,649 | 0 / 0 / 1,649 |
| hold at SS | +34.2 ps | +34.2 ps |
| SRAM clock offset at SS / FF | -3.3 to +10.8 / -2.8 to +3.3 ps | -3.3 to +10.8 / -2.8 to +3.3 ps |
| paths through the REVISION cells | none | setup +5,158 ps at SS, hold +45.9 ps at FF |
| power, TT workload | 49.87 mW | 49.87 mW |
| IR drop VDD / VSS | 0.42% / 0.40% | 0.42% / 0.40% |
| placed cells, taps aside | 45,870 | 45,870 (none added, removed, moved or resized) |
| spares in use | 0 of 430 | 32 of 430 |
| REVISION (0x02C) | 0, `apb_pslverr` high | 0x0102, `apb_pslverr` low |

The REVISION paths are APB paths on the 100 MHz `pclk`, so they have ample
setup; their hold at FF is above the 10 ps target. In scan shift mode the
raw `presetn` reaches the read data registers through the reset bypass and
now also through the REVISION strobe, against its 1 ns maximum delay, which
takes the shift mode's worst setup from +284.7 to +206.9 ps. The APB inputs need
10.4 ps more setup at SS in the views (the decode's extra load on the
address OR), and `pclk` arrives up to 0.5 ps earlier (doc/integration.rst).
views/ holds the views of release 1.2; its LEF is byte for byte that of
releases 1.0 and 1.1.

## After release 1.2

These commits prepare a power re-spin from the RTL and change neither the
RTL nor the layout; the release 1.2 layout and views are unchanged.

- **Testbench.** The REVISION value that the testbench expects is the bench
  define `KT_REVISION` in design.json (`16'h0102`), which each layout's
  release sets, and tb/ holds only the testbench's own sources:
  `scripts/bench_sources.py` derives the source list from design.json, in
  place of tb/bench.f, so an added RTL file needs no edit under tb/. `make
  bench-revision-bad` sees the testbench fail without the define and on
  0x0103, and pass on design.json's value; the APB unit testbench takes
  the same define (`make unit-revision-bad`, doc/verification.rst). The whole
  sign-off of `signoff/kecapi_trg_rev.toml` at `aae075f` gives SIGNOFF PASS
  (32 checks, 43 minutes) with the figures of the table above unchanged (its
  record check compared them), and `make rev-checks` passes. The whole runs on
  the files of `8eb8bc4` and of `3ee35fc` gave SIGNOFF PASS (32 checks)
  with the same figures, and CI (`.ci/run`, empty HOME) passed on clean
  clones of `8eb8bc4` in 898 s and of `3ee35fc` in 857 s, beside those
  runs.
- **Power breakdown** (runs/power_breakdown.rst, tables in runs/power/,
  `make power-breakdown` at `1bbdb81`). On the workload at TT the
  rows add up to the power check's 49.874 mW. 24 mW of it is the limits'
  fixed 4 mW for each SRAM, and of the 25.87 mW from Liberty, 16.14 mW is
  the six SRAMs' clock pins, which the SRAM's typical view charges on every
  edge while the SRAMs are enabled on only 3.85% of the cycles (400 writes
  and 15 reads in 10,782 cycles). Gating each SRAM's clock on its enable
  would save about 15.6 mW, and gating the 256 slot-valid registers, which
  hold on 99.99% of their edges, up to 0.26 mW more; the other registers without a clock gate
  spend 0.47 mW of clock-pin power on edges at which they hold.
  The SRAM figure rests on the typical view's clock energy, so a real
  memory would save less.
- **Records.** runs/top_join.rst marks its scripted strap join as the first
  version, replaced by the join that pdngen makes at `f3a47ef`.

## Release 1.1 (previous release)

Release 1.1 is commit `06c96bf`, a scripted ECO on the routed database of
release 1.0 (flow variant `eco`): the SRAM clock buffers were re-driven so
that each SRAM is clocked within 25 ps of its registers, hold at FF was
repaired to 12 ps with 1,242 delay cells, and 430 spare cells were added.
At that commit its whole sign-off run, the release run and a clean-clone
`make signoff` gave SIGNOFF PASS (31 and 32 checks), and CI passed
(runs/release_1_1.rst). Its sign-off configuration,
`signoff/kecapi_trg_eco.toml`, was retired from signoff/ in release 1.2
because the RTL at HEAD no longer describes its layout; the layout is still
built by `make eco-final`, since release 1.2 starts from it.

## Release 1.0 (previous release)

Release 1.0 is commit `caf24e7`. At that commit a clean clone with an empty
build folder rebuilt the same layout with `make signoff`, its whole and
release sign-off runs gave SIGNOFF PASS (30 checks), and CI passed
(runs/release_1_0.rst, layout picture runs/img/layout.png). Its
configuration, `signoff/kecapi_trg.toml`, was retired with release 1.2. Its
layout is still built by `make layout-final`, now from its committed
synthesized netlist, and the base flow is unchanged since release 1.0.

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
in doc/; the RTL, frozen at four lanes except for the REVISION register of
release 1.2; the testbench (eleven runs, both goals met) and twelve unit
testbenches; constraints for `func` and `shift`; synthesis, scan,
floorplan, placement, clock tree, routing and GDS; the ECO of release 1.1
(SRAM clock, hold at FF, spare cells); the metal-only ECO of release 1.2
(REVISION on spares); the hand-off views, of which the LEF and the SS and
FF Liberty views of release 1.2 are committed in views/ and compared with
the rebuilt ones at every sign-off run; the whole sign-off of release 1.2;
the supply join and pin access at a trial top; CI. `signoff/pending` is
empty.

The supply join and pin access of the hand-off views were closed after
release 1.1, on commits of their own. `make top-test` places the macro
alone in a top, builds the top's grid with the grid generator, joins its M9
straps to the block's and routes all 1,002 signal pins to ports; it passes
only when OpenROAD's grid check finds VDD and VSS each one piece with the
top's and the router reports no violation (0 at commit `f3a47ef`, all 1,002
nets routed). `make top-test-bad` sees it fail on straps moved by half a
pitch, on an origin off the M6 tracks and on a LEF that differs from the
GDS. The grid generator makes the join itself. A macro grid on the block,
defined before the top's, lays M9 straps across the block's pins onto an M8
ring under the top's straps, so a top needs no step beyond its grid
commands (doc/integration.rst, Supplies; runs/top_join.rst).

Open, or checked only in part:

- DRC windows (8,2), (9,2) and (0,15) of the 192 were never drawn by the
  sign-off deck's sampling (201 samples tried on release 1.0). The other
  189, every window that a sample of release 1.0 or 1.1 drew, were checked
  on the release 1.2 layout in the whole run and 38 seed runs, all clean
  (runs/release_1_2.rst).
- SRAM timing, power and drop are estimates, because the SRAM has only a
  typical view (each SRAM counts 2.8 mW from it plus 4 mW from the limits).
- Mutants: 29 of 30 at the top level; the survivor is caught only by the
  unit testbench of the crossings (planted as a fault in sign-off).
- What releases 1.0 and 1.1 answer at 0x02C rests on their own runs, not on
  the testbench at HEAD: release 1.0's testbench lists 0x02C as unmapped and
  passed on its RTL and netlists, and release 1.1 passed the same testbench
  on its final netlist and was proved equal to release 1.0's netlist
  (doc/verification.rst).
- Power: 16.1 of the 25.9 mW that Liberty gives on the workload are the
  SRAMs' clock pins, clocked on every cycle while enabled on 3.85% of them;
  the SRAM wrapper has no clock gate. Gating them would save about 15.6 mW
  by the SRAM's typical view (runs/power_breakdown.rst). The 24 mW that the
  limits add for the SRAMs stay whatever the design does.

The limits file's `cells = 100000` is a ceiling at twice the planned count,
since synthesis settings alone move the count by half; it is not a target.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the testbench,
coverage and mutant checks under the sign-off command, the unit testbenches,
synthesis, the layout flow through placement (the base layout, from release
1.0's netlist), equivalence of the synthesized netlist with the RTL, the
early sign-off run on the placed design and the floorplan check, in about
15 minutes.

`make signoff` is the release target of release 1.2. It synthesizes the RTL,
builds release 1.0's layout from its committed netlist (`make
layout-final`), runs the ECO of release 1.1 (`make eco-final`) and the
metal-only ECO of release 1.2 (`make rev-final`), writes the views of the
1.2 layout (`make rev-views`), runs the whole sign-off of
`signoff/kecapi_trg_rev.toml` and then the project's own checks on the 1.2
layout (`make rev-checks`: scan shift through every chain, reset from
unknown, SLVT share, slice sites, and setup, hold and SRAM clock arrival at
SS and FF). `make rev-views-update` copies the committed views into
`views/` after a layout change. `make top-test` and `make top-test-bad` run
the trial top of the views. `make spares-table` writes doc/spares.csv,
`make rev-picture` the layout picture. `make power-breakdown` runs the
power check in its own folder and writes the breakdown of its total into
runs/power/, and `make bench-revision-bad` and `make unit-revision-bad` show the
top-level and APB unit testbenches failing without their REVISION define
and on a wrong value. `make eco-views`, `make views` and
`make eco-checks`, `make own-checks` still serve the layouts of releases 1.1
and 1.0. Give `build/` a link to a folder outside the checkout if space is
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
| flow/ | layout settings and scripts, ECO stages (flow/eco), view scripts, layout picture |
| views/ | committed LEF and Liberty views of release 1.2 for integration, generated by `make rev-views` |
| scripts/ | the project's own checks, the testbench's source list, the power breakdown |
| signoff/ | sign-off configuration of release 1.2, its shared settings, locked limits and open items |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, and release 1.0's synthesized netlist |
| doc/ | specification, interface, integration notes, design review, verification |
| runs/ | table of runs and a record of each deciding run |
