# Kecapi-TRG

Kecapi-TRG is the track-sum and multijet trigger engine of a Level-1
track-trigger correlator ASIC. Every 25 cycles of its 1.0 GHz clock it takes
the tracks, vertex and jet candidates of one bunch crossing and returns a
384-bit record: the six leading jets, the scalar sum of the selected tracks,
the number of jets over a threshold and the best split of four leading jets
into two pairs of similar mass. Every record is also kept in six 256x64
SRAMs for readout by bunch-crossing number. The block is hardened flat in
ASAP7 as `kecapi_trg`, with four pair-mass lanes.

![Routed layout: placement density, the SRAM band in the south-east and the scripted register slices in yellow](runs/img/clock_tree_route.png)

**Signed off:** the whole sign-off run on the routed layout gives SIGNOFF PASS
in both modes at SS, TT and FF (28 checks passed; frozen, antenna, rebuilt,
levels, faults and record not applicable), and the project's own checks pass
on the same layout.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz, setup in every mode at SS 0.63 V 100 C with 5% OCV | +35.2 ps WNS (func SS), +284.8 ps (shift SS), TNS 0 | sign-off |
| hold | met at SS and FF | +20.2 ps at SS, +5.5 ps at FF | sign-off |
| throughput | one event per 25 cycles | 25.000 cycles per event | bench `test=workload` |
| latency | at most 58 cycles at every lane count | 47 cycles (51 / 48 / 47 at 2 / 3 / 4 lanes) | bench, scripts/bench_lanes.sh |
| size | about 50,000 placed cells | 44,198 placed cells, taps aside (38,457 synthesized) | sign-off |
| utilization | 56% at the start, height 1.3 x width | 56.1%, core 116.208 x 150.930 um, aspect 1.299 (62.8% routed) | runs/rtl_freeze.rst |
| SLVT share | at most 25% of cells | 5.62% (2,484 of 44,198) | make slvt-check |
| slices | scripted registers within 1 um of their sites | 1,784 registers, worst 0.000 um | make slices-check |
| IR drop | within 3% per rail, SRAMs at 4 mW | 0.42% VDD, 0.40% VSS | sign-off |
| layers | signals on M1 to M7, M8 and M9 for power | no signal net above M7 | sign-off routing |
| DRC, LVS | clean | 0 router violations; DRC (39 of 192 windows) and LVS pass | sign-off |
| scan | full scan, 16 chains | 8,207 scan flops, all chains shift | make scan-shift-sim |

The figures come from the whole sign-off run recorded in `runs/signoff.csv`
and `runs/signoff_whole.rst`, on the layout of commit `a5f315d` (RTL frozen at
`3dcdd26`, see `runs/rtl_freeze.rst`), and from the project's own checks on
the same layout. `make signoff` in a clean clone of commit `96dd8f1` rebuilt
the layout with an identical final DEF and gave SIGNOFF PASS (29 checks,
figures within 2% of the record) with every own check passing.

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
in doc/; the RTL, frozen at four lanes; the testbench (eleven runs, both
goals met, 99.86% of lines and 99.05% of branches, 29 of 30 and 20 of 20
mutants caught); constraints for `func` and `shift`; synthesis, scan,
floorplan, placement, clock tree, routing, GDS and the hand-off views; the
whole sign-off; CI. `signoff/pending` is empty.

Open, or checked only in part:

- The block's supplies are its M9 straps, and joining them from a top has
  not been shown: in a trial top the grid generator stopped the top's M9
  straps at the block's edge (doc/integration.rst).
- The sign-off DRC deck ran on a sample of 39 of 192 windows.
- The SRAMs have typical-only timing and power views, so SRAM paths, power
  and drop are estimates.
- One mutant survives (the acknowledge term of the configuration copy); no
  port shows it at the specified clocks (doc/verification.rst).
- Hold at FF has 5.5 ps of margin.


## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the testbench,
coverage and mutant checks under the sign-off command, synthesis, the layout
flow through placement, equivalence of the placed netlist with the RTL, the
early sign-off run on the placed design and the floorplan check, in about 15
minutes. `make signoff` rebuilds everything from synthesis to GDS, runs the
whole sign-off and then the project's own checks (scan shift through every
chain, reset from unknown, SLVT share, slice sites). `make views` writes the
hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) into
`build/views/`. Give `build/` a link to a folder outside the checkout if space
is short.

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
| flow/ | layout settings and scripts, views |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| doc/ | specification, interface, integration notes, design review, verification |
| runs/ | table of runs and a record of each deciding run |
