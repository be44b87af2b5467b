Release 1.0
===========

Release 1.0 is commit ``caf24e7`` (tag ``v1.0``). We cloned it into an
empty folder, gave it an empty build folder and ran ``make signoff``, which
synthesized, laid out the block, built the views, ran the whole sign-off
and then the project's own checks, in 52 minutes. Beside it, once the views
were built, the release run (``signoff run ... --release``) read the same
build with its own output folder.

.. image:: img/layout.png
   :alt: Routed layout with the cell area, the SRAMs, M7 wiring and the scripted slices

Same layout
-----------

The clone rebuilt the layout of ``e31e185``. Its placed and final DEF and its
final netlist have the same checksums, and its GDS is equal in KLayout's
comparison (only the date stamps differ). ``make views`` wrote LEF and
Liberty files that are byte for byte the committed ones in ``views/``.

========================= ==================================
file                      MD5 in both builds
========================= ==================================
``3_place.def``           ``675df32ee6a8d6a61959b360fe47d4b5``
``6_final.def``           ``7f32e273679233998f69787e956d7566``
``6_final.v``             ``bbfd749b6f223cb81ddd3b66373ba9b1``
========================= ==================================

Verdicts
--------

Whole sign-off run::

  PASS  rebuilt      5 of 5 items passed
  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        3 of 3 items passed
  PASS  faults       1 of 1 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS kecapi_trg: 30 passed; not applicable: lock, frozen, antenna, levels

Release run, on the same build::

  PASS  goals        3 of 3 items passed
  PASS  faults       1 of 1 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS kecapi_trg: 30 passed; not applicable: lock, frozen, antenna, levels

The lock check had nothing to compare, because a clone in another folder has
no locked limits beside it. In the working checkout the same configuration
passes the lock check (the runs at ``e31e185``). The rebuilt check compared
the five committed views with those just built, and the fault check planted
the surviving mutant and saw the unit testbench of the crossings fail on it.

Own checks, after the sign-off run::

  views LEF check: 6 passed, 0 failed
  views timing check, func and shift at ss, ff and tt: PASS
  INFO chains: 8207 scan flops in 16 chains
  48 passed, 0 failed                                      (scan shift)
  6 passed, 0 failed                                       (reset from unknown)
  PASS SLVT share: 5.62% (2484 of 44198 standard cells, limit 25%)
  PASS slice sites: worst 0.000 um from its site, 0 beyond 1.0 um

Figures
-------

Both runs gave the figures of the record (``runs/signoff.csv``) and of the
README, unchanged::

  bench_cycles_per_event=25 bench_latency_cycles=47 synth_cells=38457
  die_area_um2=18139 core_area_um2=17539 cell_area_um2=6743.7
  wire_length_um=2.9485e+05 power_mw=49.836 period_ns=1
  setup_slack_ns=0.03522 hold_slack_ns=0.005464 timed_endpoints=34629
  exceptions=16 excepted_endpoints=1726 max_delays_ns=1

Committed views
---------------

The rebuilt check was seen to fail on a stale view, on the layout of
``e31e185``: once with one Liberty value 5% off, once with one LEF pin moved
up an M4 track, each in a run of its own, and the files were restored
afterwards::

  FAIL  rebuilt      4 of 5 items passed
  fail views/kecapi_trg_func_ss.lib: 1 entries differ from build/views/kecapi_trg_func_ss.lib:
       kecapi_trg/res_valid/timing/cell_rise/values (484.41 against 461.34)

  FAIL  rebuilt      4 of 5 items passed
  fail views/kecapi_trg.lef: differs from build/views/kecapi_trg.lef

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of the same
commit in 823 s, with the eleven unit testbenches.

What was not checked: the DRC deck of each run checks 39 windows, and with
further seeds 189 of the 192 (``runs/drc_windows.rst``); the join of a
top's supply straps to the block; SRAM figures beyond the typical view.

Correction
----------

The README's section on this release said that later commits changed only
the README files and the run records. Up to ``1d1b589``, the last commit of
release 1.0's records, they also changed the docstring of
``scripts/drc_windows.py`` (``7ce1f78``), which says how the script infers
its window grid; the script's code did not change. Commits after
``1d1b589`` belong to release 1.1 (runs/release_1_1.rst).
