# Kecapi-TRG

Kecapi-TRG is the track-sum and multijet trigger engine of a Level-1
track-trigger correlator ASIC. Every 25 cycles of its 1.0 GHz clock it takes
the tracks, vertex and jet candidates of one bunch crossing and returns a
384-bit record: the six leading jets, the scalar sum of the selected tracks,
the number of jets over a threshold and the best split of four leading jets
into two pairs of similar mass. Every record is also kept in six 256x64
SRAMs for readout by bunch-crossing number. The block is hardened flat in
ASAP7 as `kecapi_trg`, with four pair-mass lanes.

![Placed layout at four lanes](runs/img/place_lanes4.png)

The design is **not signed off**. The figures below come from the runs named
in each row, at commit `d5f6274` unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV | +43.5 ps WNS after placement | runs/place_lanes4.rst |
| hold | met at SS and FF | not yet measured on a routed four-lane layout | |
| throughput | one event per 25 cycles | 25.000 cycles per event | bench `test=workload` |
| latency | at most 58 cycles | 47 cycles (51 / 48 / 47 at 2 / 3 / 4 lanes) | bench, scripts/bench_lanes.sh |
| size | about 50,000 placed cells | 41,427 placed cells, taps aside | runs/place_lanes4.rst |
| utilization | 56% at the start, height 1.3 x width | 56.1%, 116.208 x 150.930 um core, aspect 1.299 | runs/place_lanes4.rst |
| SLVT share | at most 25% of cells | 4.2% after placement | runs/place_lanes4.rst |
| slices | scripted registers within 1 um of their sites | 1,784 registers, worst 0.000 um after placement | floorplan check |
| IR drop | within 3% per rail, SRAMs at 4 mW | 1.6 to 1.9% estimated at placement | runs/power_grid.rst |
| routing | M1 to M7 for signals, M8 and M9 for power | held by the flow settings and the floorplan check | |

## What is closed and what is open

Closed: the specification, interface and review table in doc/; RTL of every
unit; the testbench (eleven runs, both goals met, mutants caught within the
bars, line and branch coverage over 90%); constraints for `func` and `shift`;
synthesis, floorplan, scan insertion and placement at full size; CI.

Open: the clock tree, routing and GDS of the four-lane design, and a whole
sign-off run. signoff/pending lists what the sign-off command still fails.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the testbench
and mutant check under the sign-off command, synthesis, the layout flow
through placement, equivalence of the placed netlist with the RTL, the early
sign-off run on the placed design and the floorplan check, in about 12
minutes on 4 threads. `make signoff` rebuilds everything to GDS and runs the
whole sign-off and the project's own checks. Give `build/` a link to a
folder outside the checkout if space is short.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with its ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys and
KLayout, and the four tools named in [tools/README.rst](tools/README.rst),
which gives their versions and which of them runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `kecapi_trg` |
| model/ | bit-exact reference model and the generator of the cosh and cos tables |
| tb/ | self-checking top-level testbench |
| tests/ | unit testbenches, simulation models, scan and reset testbenches, hand-worked cases |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | layout settings and scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| doc/ | specification, interface, integration notes, design review |
| runs/ | table of runs and a record of each deciding run |
