# Kecapi-TRG

Kecapi-TRG is the track-sum and multijet trigger engine of a Level-1
track-trigger correlator ASIC. Every 25 cycles of its 1.0 GHz clock it takes
the tracks, vertex and jet candidates of one bunch crossing and returns a
384-bit record: the six leading jets, the scalar sum of the selected tracks,
the number of jets over a threshold and the best split of four leading jets
into two pairs of similar mass. Every record is also kept in six 256x64
SRAMs for readout by bunch-crossing number. The block is hardened flat in
ASAP7 as `kecapi_trg`, with four pair-mass lanes.

![Routed layout: cell area in grey (fill, decap and taps left out), the six SRAMs, M7 wiring in blue and the 1,784 scripted slice registers in orange](runs/img/layout.png)

**Signed off:** the whole sign-off run on the routed layout gives SIGNOFF PASS
in both modes at SS, TT and FF, and so does the run with the release bars
(`--release`). The project's own checks pass on the same layout.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 1.0 GHz, setup in every mode at SS 0.63 V 100 C with 5% OCV | +35.2 ps WNS (func SS), +284.8 ps (shift SS), TNS 0 | whole sign-off, `e31e185` |
| hold | met at SS and FF | +20.2 ps at SS, +5.5 ps at FF | whole sign-off, `e31e185` |
| throughput | one event per 25 cycles | 25.000 cycles per event | bench `test=workload`, `e31e185` |
| latency | at most 58 cycles at every lane count | 47 cycles (51 / 48 / 47 at 2 / 3 / 4 lanes) | bench, `e31e185`; scripts/bench_lanes.sh, `3dcdd26` |
| size | about 50,000 placed cells | 44,198 placed cells, taps aside (38,457 synthesized) | whole sign-off, `e31e185` |
| outline | die area at most 18,140 um2 | 18,139 um2: die 118.373 x 153.237 um, core 116.208 x 150.930 um | whole sign-off, `e31e185` |
| utilization | 56% at the start, height 1.3 x width | 56.1% at the start, 62.8% routed, aspect 1.299 | runs/rtl_freeze.rst, `ab57a00` |
| SLVT share | at most 25% of cells | 5.62% (2,484 of 44,198) | make slvt-check, `caf24e7` |
| slices | scripted registers within 1 um of their sites | 1,784 registers, worst 0.000 um | make slices-check, `e31e185` and `caf24e7` |
| IR drop | within 3% per rail at the workload's power (SRAMs at their view's 2.8 mW plus 4 mW each) | 0.42% VDD, 0.40% VSS | whole sign-off, `e31e185` |
| layers | signals on M1 to M7, M8 and M9 for power | no signal net above M7 | whole sign-off, `e31e185` |
| DRC, LVS | clean | 0 router violations, LVS pass; DRC pass in 39 samples that checked 189 of 192 windows | whole sign-off and 38 DRC runs, `e31e185` (runs/drc_windows.rst) |
| scan | full scan, 16 chains | 8,207 scan flops, all chains shift | make scan-shift-sim, `caf24e7` |
| verification | the sign-off bars | 99.86% lines, 99.05% branches, mutants 29 of 30 and 20 of 20 | whole sign-off, `e31e185` |
| release bars | `signoff run --release` passes | SIGNOFF PASS (29 checks at `e31e185`; 30 with the rebuilt views and the fault at `caf24e7`) | release runs, `e31e185` and `caf24e7` |

The figures come from the whole sign-off run and the release run at
`e31e185` (runs/signoff_outline.rst, runs/signoff.csv), whose layout has the
same final DEF and netlist as the layouts of `a5f315d` and `caf24e7`, and
from the project's own checks. The timing paths behind the slack figures, the power breakdown
and the SRAM clock arrivals are in runs/timing_power_analysis.rst.

## Release 1.0

Release 1.0 is commit `caf24e7` (tag `v1.0`). A clean clone of it with an
empty build folder ran `make signoff` and rebuilt the same layout (final DEF
and netlist identical to those of `e31e185`, views byte for byte the
committed ones). Its whole sign-off run gave SIGNOFF PASS with 30 checks
(the lock check is not applicable outside the working checkout), the
project's own checks passed, and the release run (`--release`) on the same
build gave SIGNOFF PASS with 30 checks. Both gave the figures of the table
above. CI passed on a clean clone of the same commit. The run record is
runs/release_1_0.rst.

The release contains the RTL, testbench and unit testbenches, the
constraints of both modes, the flow and its placement scripts, the sign-off
configuration, the documents in doc/, and the hand-off views. The LEF and
the Liberty views of `func` and `shift` at SS and FF are committed in
`views/`; `make views` writes them and the GDS, netlist, SPEF, SDC and the
TT Liberty views into `build/views/`. doc/integration.rst gives the
integrator the outline, pins, supplies, clocks, budgets, resets, scan and
the placement scripts. Later commits change only the README files and the
run records.

Open at the release, with figure and cause:

- Supply join from a top: not shown. A trial top's grid generator stopped
  its M9 straps at the block's edge.
- DRC coverage: 189 of 192 windows checked in 39 samples, all clean; no
  sample of 201 drawn picked windows (8,2) and (9,2) over the SRAM column
  or the corner window (0,15).
- SRAM timing, power and drop: estimates, because the SRAM has only a
  typical view (each SRAM counts 2.8 mW from it plus 4 mW from the limits).
- Mutants: 29 of 30 at the top level; the survivor is caught only by the
  unit testbench of the crossings.
- Hold at FF: +5.5 ps, at the scan input of chain 15; the flow repairs hold
  to 10 ps on the global-route estimate and loses the rest in routing.
- SRAM clock arrival: 36 to 106 ps before the registers' mean at SS for five
  SRAMs, because their buffers copy clock-gate drivers; the SRAM paths keep
  at least 166 ps of setup and 23 ps of hold slack.

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
in doc/; the RTL, frozen at four lanes; the testbench (eleven runs, both
goals met) and eleven unit testbenches; constraints for `func` and `shift`;
synthesis, scan, floorplan, placement, clock tree, routing and GDS; the
hand-off views, of which the LEF and the SS and FF Liberty views are
committed in views/ and compared with the rebuilt ones at every sign-off
run; the whole sign-off and the release bars; CI. `signoff/pending` is empty.

Open, or checked only in part: the six items listed under Release 1.0.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the testbench,
coverage and mutant checks under the sign-off command, the unit testbenches,
synthesis, the layout flow through placement, equivalence of the placed
netlist with the RTL, the early sign-off run on the placed design and the
floorplan check, in about 15 minutes. `make signoff` rebuilds everything from
synthesis to GDS, builds the views, runs the whole sign-off and then the
project's own checks (scan shift through every chain, reset from unknown, SLVT
share, slice sites). `make views` writes the hand-off views (GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF, SDC) into `build/views/`, and `make
views-update` copies the committed ones into `views/` after a layout change.
`make picture` draws the layout picture. Give `build/` a link to a folder
outside the checkout if space is short.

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
| flow/ | layout settings and scripts, view scripts, layout picture |
| views/ | committed LEF and Liberty views for integration, generated by `make views` |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| doc/ | specification, interface, integration notes, design review, verification |
| runs/ | table of runs and a record of each deciding run |
