Sign-off at the frozen outline
==============================

The limits now carry the outline fixed at RTL freeze as a goal: a die area
of at most 18,140 um2 (118.373 x 153.237 um). We rebuilt the layout at
commit ``e31e185`` from synthesis, which gave the same final DEF and netlist
as the layout of ``a5f315d`` and a GDS that KLayout's comparison finds equal
(only the GDS date stamps differ). On that layout the whole sign-off run and
the run with ``--release`` were made side by side, each with its own output
folder. Both passed, with the same figures.

Whole run::

  PASS  lock         2 of 2 items passed
  PASS  size         2 of 2 items passed
          note: the design has 38313 of the 100000 cells planned
  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 39 of the die's 192 windows; --seed draws others
  PASS  mutants      2 of 2 items passed
          note: survivor 30 (all): rtl/kt_config_cdc.sv:99: u_config_cdc.acknowledge
          stuck at 0 in '!acknowledge', in the logic of u_config_cdc.copy
  PASS  goals        3 of 3 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS kecapi_trg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release run (``--release``), the same 29 checks::

  PASS  goals        3 of 3 items passed
          die_area_um2: 18139 (at most 18140)
          bench_cycles_per_event: 25 (at most 25)
          bench_max_latency_cycles: 47 (at most 58)
  SIGNOFF PASS kecapi_trg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

========================================= ===================================
figure                                    both runs
========================================= ===================================
setup WNS (func SS)                       +35.2 ps
hold WNS (FF)                             +5.5 ps
die area, goal                            18,139 um2, at most 18,140
core area                                 17,539 um2
cell area                                 6,743.7 um2
wire length                               294,850 um
power on the workload (TT)                49.8 mW
cycles per event, latency                 25, 47
========================================= ===================================

The outline goal passes with 1 um2 to spare, because it was set from this
outline. Nothing is pending, so the release bars add nothing that fails.
Rebuilt views, the fault and the levels check had nothing to judge at this
commit. The committed views and the fault came later, and the release run
of the final commit (``runs/release_1_0.rst``) judges them.

What was not checked: the DRC deck ran on the default sample of 39 of 192
windows in both runs. Further samples are recorded in
``runs/drc_windows.rst``.
