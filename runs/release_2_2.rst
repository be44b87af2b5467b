Release 2.2: readout BX match, a functional ECO in metal
========================================================

Release 2.2 makes the readout mark another crossing's record not valid.
Bit 383 of a response is 1 only when the slot is valid and the record's BX
equals the requested BX, and REVISION reads 0x0202. The change was made as
a metal-only ECO on the final database of both released layouts (release
2.0 in its frozen outline and the compact derivative of release 2.1), with
spare cells alone. The frozen RTL, testbench, model, constraints and flow
are untouched. The RTL, model and testbench changes are patches in
``eco/`` that ``make eco-src`` applies to a copy under
``build/bxmatch/src``, and each layout's ECO has its own sign-off
configuration (``signoff/kecapi_trg_bxmatch.toml`` and
``signoff/kecapi_trg_compact_bxmatch.toml``) with the same locked limits, a
``[frozen]`` table against the base final DEF and the power goal of 35.0 mW.

.. image:: img/layout_2_2.png

The picture (``make bxmatch-picture``, release 2.0's outline) draws cell
area in grey, the six SRAMs, M7 wiring in blue, the slice registers in
orange, the free spare cells in magenta and the 43 spares that release 2.2
uses in green: the port buffers and flops by the readout pins on the south
edge, and the compare by the response buffer west of the SRAM band.

What the ECO builds
-------------------

The patched RTL (``eco/rtl.patch``) adds four flops ``request_bx_high`` on
the request register's gated clock, which take ``rdo_req_bx[11:8]`` with
the request, a compare of SRAM 5's read data bits 11:8 (record bits
331:328) against them, and an AND of the match into response bit 383 as it
is loaded. A valid slot at address bx[7:0] always holds a record with that
bx[7:0], so the lower eight bits need no compare, and the patched testbench
asserts that on every response of a valid slot.

The patch stage (``flow/bxmatch/bxmatch_patch.tcl``) finds every object by
query in the final database of the ``eco`` variant and wires, for each bit
i of 8 to 11:

- the port through the free BUFx2 nearest its pin (groups 3 and 4 on both
  layouts) to a spare scan flop, the four flops being those nearest the
  request clock gate, each clocked from the gate's output net;
- eq_i = rec_i XNOR req_i as an AO22 with two inverters of its own group,
  from the flop's inverted output and the SRAM pin's net, in the groups
  nearest the response flop of bit 383;
- the match as NOR(NAND(eq8, eq9), NAND(eq10, eq11)), and an AO21 with its
  third input left on the tie net as the AND of ``rd_out[63]`` and the
  match, which takes the place of ``rd_out[63]`` at the AO32 that loads
  response bit 383.

Each flop joins chain 8 right after a request address flop whose successor
is one too, so both ends of its shift paths are clocked by the request
clock, and takes that neighbour's scan enable. The stage writes the
variant's chain report (chain 8 with 543 flops) and moves REVISION bit 1's
one load from its TIELO to the TIEHI beside it. It then destroys the wires
of every net it touched, tie nets included, and routes them in an
incremental global route and detailed route on M2 to M7 (clock nets M4 to
M7). On both layouts it reported::

  bxmatch patch: 0 cells added, 0 removed, 0 resized, 0 moved
  [INFO DRT-0199]   Number of violations = 0.

and 24 spares in use (4 buffers, 4 flops, 4 AO22, 8 inverters, 2 NAND, a
NOR and an AO21).

Hold on the new inputs
----------------------

The new flops take their inputs with a minimum input delay of 0 while their
clock comes through the tree and the request clock gate, so after the patch
stage they missed hold. In OpenROAD on the sign-off extraction their hold
slack at FF was -25.0, -19.3, -31.4 and -29.2 ps on the frozen outline and
-8.4, -6.6, -20.2 and -15.7 ps on the derivative, where the request
register sits 63 um from the pins and the wire adds delay, against a
target of +10. The request address flops had needed a port buffer and three
hold buffers each for the same reason. The four new clock pins also load
the request clock gate, so the request clock arrives about 23 ps later at
SS and 8 ps later at FF, which took hold at some request address flops
under 11 ps (``request_addr[4]/SI`` at 10.2 ps on the frozen outline,
``request_addr[2]/D`` at 9.4 ps on the derivative, both at FF).

The hold stage (``flow/bxmatch/bxmatch_hold.tcl``) measures hold at FF on
the sign-off extraction in an OpenROAD session of the own timing checks,
and puts the nearest free spare buffers (those within 25 um first, since the
inverters are what a later XOR needs), then inverter pairs, in front of
each new flop under 13 ps and of any other endpoint under 11 ps, routes the
changed nets and measures again.

It took three tries to get there:

- The first counted 10 ps an element and the SS deficit twice, and put 47
  elements in front of the four flops, which took setup at their inputs to
  -315 ps. An element with its wire gave about 18 ps at FF, so the stage
  now counts 15 ps and stops short of the target rather than over it.
- The second measured in laypnr with both corners loaded. It found
  ``request_addr[4]/SI`` and mended it, and the frozen outline then passed
  sign-off with 12.83 ps. On the derivative it read the request address
  flops at 12.30 ps, where sign-off's whole run found 10.01 ps
  (``request_addr[2]/D``) and the own timing checks 9.23 ps. That run
  passed, but 0.01 ps above the target is no margin. Loading the fast
  corner alone with the own checks' Liberty changed nothing in laypnr.
- The third, kept, measures in OpenROAD, as sign-off and the own checks
  do. It mends ``request_addr[2]/D`` and then ``request_addr[6]/D`` on the
  derivative.

================================ ================ ================
hold stage (kept)                release 2.0      derivative
================================ ================ ================
rounds                           2                2
elements in front of the flops   3, 3, 4, 4       2, 2, 3, 3
other endpoints                  request_addr[4]  request_addr[2]
                                 /SI              /D, [6]/D
spares it uses                   19               12
new flops' hold at FF (ps)       18.8 to 29.5     19.3 to 32.0
worst hold at FF, own checks     12.82            11.03
worst hold at SS, own checks     33.93            35.61
================================ ================ ================

The new flops' figures are the stage's last OpenROAD measurement, and the
worst figures come from ``make bxmatch-checks`` on the final layouts. The
paths from the new flops through the compare into response bit 383 kept
425.5 ps of setup at SS on the frozen outline and 439.4 ps on the
derivative after the patch stage, before hold. Every spare used, with its group, site and net, is in
doc/spares_bxmatch.csv and doc/spares_compact_bxmatch.csv, and the routed
length of every new net by layer in runs/bxmatch_wires.csv and
runs/bxmatch_wires_compact.csv. The longest are the flops' outputs to the
compare (66 to 106 um on the frozen outline, up to M7), and every new net
lies on M2 to M7.

Spares used
-----------

Summed up from doc/spares_bxmatch.csv, doc/spares_compact_bxmatch.csv
(each spare with its group, site, row and output net) and
runs/bxmatch_wires.csv, runs/bxmatch_wires_compact.csv (each new or
rewired net's routed length by layer). The site range is that of the
cells' origins, and the wire is the routed length of each cell's output
net.

============ ======== ================= ===================== ==================
layout, role spares   groups            sites x, y (um)       output wires (um)
============ ======== ================= ===================== ==================
2.0: ports   4 BUFx2  3, 4              52.9-68.1, 8.4-8.9    14.9 to 43.9
2.0: flops   4 SDFHx1 2, 3, 7, 8        41.4-55.9, 8.6-24.0   65.8 to 106.0
2.0: compare 16       19, 23, 24, 29    51.7-69.9, 54.3-84.8  0.2 to 32.0
2.0: hold    19       1-4, 7-9, 12      23.1-68.0, 8.1-38.6   0.1 to 18.5
deriv: ports 4 BUFx2  3, 4              50.4-64.6, 7.8-8.4    48.4 to 89.9
deriv: flops 4 SDFHx1 17, 18, 22, 23    39.5-53.6, 51.3-65.6  43.1 to 83.6
deriv: cmp.  16       29, 33, 34, 39    49.7-66.7, 79.9-108.5 0.3 to 30.2
deriv: hold  12       12, 17-19, 22-24, 36.6-64.1, 37.3-79.7  0.5 to 18.1
                      28
============ ======== ================= ===================== ==================

The compare is, on each layout, four AO22, eight inverters, two NAND2, a
NOR2 and an AO21. The 47 nets that release 2.2 made or rewired on release
2.0's layout have 758 um of wire in all, the longest the output of bit
11's flop (106.0 um); the 40 on the derivative have 785 um, the longest
the port buffer's output of bit 9 (89.9 um), since the derivative's
request register sits 63 um from the pins.

Slack of the new paths
----------------------

``make bxmatch-paths`` (``scripts/bxmatch_paths.tcl``) times the new
paths on each final layout in the own checks' sessions (func mode, the
sign-off extraction of ``make bxmatch-checks``, one corner a session) and
writes runs/bxmatch_paths.txt and runs/bxmatch_paths_compact.txt: from
each port ``rdo_req_bx[i]`` to its new flop's D pin, from each new flop to
any endpoint, through each bit's record inverter (SRAM 5's ``rd_out[i]``)
and through the AND (``rd_out[63]``) into response bit 383. Worst of
each kind, in ps, on the files of ``3ea5858``:

============================= ========== ========== ========== ==========
new path                      frozen SS  frozen FF  compact SS compact FF
============================= ========== ========== ========== ==========
port to new flop, setup       218.35     344.56     214.54     344.12
port to new flop, hold        44.50      18.77      52.26      19.26
new flop onwards, setup       426.09     724.37     439.73     726.71
new flop onwards, hold        123.48     51.47      112.79     45.65
SRAM 5 bits 8 to 11, setup    440.11     591.33     442.60     594.74
SRAM 5 bits 8 to 11, hold     275.79     224.41     287.35     227.09
``rd_out[63]`` via AND, setup 426.09     591.33     439.73     594.74
``rd_out[63]`` via AND, hold  206.20     110.04     210.92     111.54
============================= ========== ========== ========== ==========

The new flops' worst hold path ends at the scan input of the request
address flop that follows each of them in chain 8. Through the AND, the
worst setup path starts at a new flop at SS and at SRAM 5 at FF. On a
layout without the ECO (``BX_PATHS_DEF`` set to release 2.0's final DEF) the report stops
with ``net bxmatch_bx8_qn has 0 output pins, 1 expected`` and make fails,
and the committed file is left as it was.

Sign-off
--------

``make -j2 signoff SIGNOFF_ARGS=--record THREADS=4`` in the work area, on
the files of ``8d639cb`` with an empty build folder, rebuilt all four
layouts in 4,237 s. The base final DEFs were the released ones
(``8c7986ee...`` and ``63bb915c...`` on release 2.0's outline,
``edc35299...`` and ``71fcc094...`` on the derivative), and the release
2.2 final DEFs were ``9e0fcc44...`` and ``2c5b8457...``. The four whole
runs ended::

  SIGNOFF PASS kecapi_trg_compact: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS kecapi_trg: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS kecapi_trg_compact_bxmatch: 31 passed; not applicable: antenna, levels, record
  SIGNOFF PASS kecapi_trg_bxmatch: 31 passed; not applicable: antenna, levels, record

with the record written (the base rows unchanged, the release 2.2 rows
committed in ``6374ad2``), and the own checks (``make eco-checks`` and
``make bxmatch-checks``) passed on all four layouts. Excerpts of the
release 2.2 runs, on release 2.0's outline and then on the derivative::

  PASS  frozen       5 of 5 items passed        ports, pins, pin_order, outline, base_layers: 0 changes
  PASS  equiv        6 of 6 items passed        registers: 8221 of 8221 registers' next states proved equal
  PASS  gatesim      final/test=readout: passes from seed1, seed2, seed3, ones (22 items: 11 runs on each netlist)
  PASS  faults       13 of 13, e.g. bxmatch_compare_no_bit9: caught by bench:run/test=readout: BENCH FAIL: 18 mismatches
  PASS  routing      opens: 0 of 49960 signal nets open; rules: 0 violations; top_layer: 0 nets above M7
  PASS  goals        bench_cycles_per_event 25; bench_max_latency_cycles 47; die_area_um2 18139; power_mw 33.614
  PASS  ir           drop/VDD 0.25957 %, drop/VSS 0.25 % (at most 3)
  PASS  drc          note: the deck ran on 39 of the die's 192 windows; --seed draws others
  PASS  lvs          ports: 0 of 1004 ports lack their label on their pin; shorts: 0 shorts
  PASS  rebuilt      views/bxmatch/kecapi_trg.lef: equals build/views-bxmatch/kecapi_trg.lef

  PASS  frozen       5 of 5 items passed        ports, pins, pin_order, outline, base_layers: 0 changes
  PASS  goals        bench_cycles_per_event 25; bench_max_latency_cycles 47; die_area_um2 16401; power_mw 33.561
  PASS  ir           drop/VDD 0.27186 %, drop/VSS 0.27414 % (at most 3)
  PASS  drc          note: the deck ran on 36 of the die's 180 windows; --seed draws others

(The excerpts are shortened from the items of each run's report.) The
own checks of the release 2.2 layouts printed::

  PASS hold func FF: worst 12.82 ps at u_mass.g_lane[3].u_lane.m2_q[8]$_DFF_P_/SI, at least 10
  PASS chain 8 shift: 543 flops, inverting, 72 bits compared, 0 wrong
  PASS hold func FF: worst 11.03 ps at u_event_buffer.request_addr[5]$_DFF_P_/D, at least 10

A clean clone of ``8d639cb``, with an empty build folder and a copy of the
lock beside it, ran ``make -j2 signoff SIGNOFF_ARGS=--release THREADS=4``
beside the work area's run in 4,272 s. It rebuilt the same six final
DEFs and the same views, and gave::

  SIGNOFF PASS kecapi_trg_compact: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS kecapi_trg: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS kecapi_trg_compact_bxmatch: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kecapi_trg_bxmatch: 32 passed; not applicable: antenna, levels

with the lock check (``files: 0 of 27 locked files are missing or
changed``) and the record check (against the record of ``76b9a9c``) among
the passed checks, and the own checks passed on all four layouts there.
In the work area, on the files of ``f523061`` (the record of ``6374ad2``
from the whole runs above) and the layouts those runs built, ``signoff
run signoff/NAME.toml --release -j 4`` with an output folder of its own
gave, for each release 2.2 configuration in about 27 minutes::

  SIGNOFF PASS kecapi_trg_bxmatch: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kecapi_trg_compact_bxmatch: 32 passed; not applicable: antenna, levels

``.ci/run`` on a clean clone of ``f523061`` with an empty HOME and only
PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set passed in 724 s: the
testbench, coverage and mutants of the frozen design and of the patched
copy (``SIGNOFF PARTIAL kecapi_trg_bxmatch (not signed off): 4 passed``,
the lock check not applicable there), the unit testbenches, synthesis, and
for both layouts placement, equivalence, the early run and the floorplan
check.

At ``216f9c1``, on the same layouts, the whole runs of both base
configurations, each with an output folder of its own, gave again::

  SIGNOFF PASS kecapi_trg: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS kecapi_trg_compact: 31 passed; not applicable: frozen, antenna, levels

in about 29 minutes each, with the lock and the record among the passed
checks.

Before and after
----------------

The base layout's figures are from the whole runs and own checks of the
same ``make signoff`` on the files of ``8d639cb``.

================================ ============ ============ ============ ============
figure                           release 2.0  2.2 on 2.0   derivative   2.2 on deriv.
================================ ============ ============ ============ ============
setup, func SS (ps)              42.96        42.99        38.58        38.53
setup, shift SS (ps)             312.08       312.08       226.48       226.46
hold at SS (ps)                  33.93        33.93        35.61        35.61
hold at FF (ps)                  12.83        12.83        12.96        11.03
endpoints under 15 ps at FF      1,469        1,467        1,625        1,626
SRAM clock offset at SS (ps)     -12.4..+15.1 -13.6..+14.4 -7.3..+5.6   -9.1..+4.5
SRAM clock offset at FF (ps)     -15.7..+0.5  -16.3..+0.2  -10.2..-0.5  -10.5..-0.9
clk insertion at SS (ps)         331.7        332.1        285.7        285.8
power, TT workload (mW)          33.603       33.615       33.547       33.561
IR drop VDD / VSS (%)            0.26 / 0.25  0.26 / 0.25  0.27 / 0.27  0.27 / 0.27
wire length (um)                 300,789      301,725      299,508      300,472
vias                             445,116      445,616      449,778      450,285
placed cells, taps aside         46,211       46,211       46,679       46,679
synthesized cells                38,414       38,528       38,414       38,528
scan flops, chain 8              8,207, 539   8,211, 543   8,207, 539   8,211, 543
spare cells in use               0            43           0            36
REVISION                         0x0200       0x0202       0x0200       0x0202
================================ ============ ============ ============ ============

The synthesized count is that of each design's own synthesis (the
patched copy's gives the new cells their own names); the placed cells are
the same instances in both columns of a layout. The derivative's hold at
FF fell by 1.9 ps at the request address flops, whose clock now also
drives the four new flops.

What failed or went unchecked
-----------------------------

* The hold stage took three tries (Hold on the new inputs). The first put
  47 elements in front of the new flops and broke their setup; the
  second, timed in the router's session, passed sign-off on both layouts
  but left the derivative at 10.01 ps, which its own checks read as 9.23;
  the third, kept, times in OpenROAD. The whole runs of the second try are
  the record of ``76b9a9c``.
* Hold at FF on the derivative's release 2.2 layout is 11.03 ps, 1.03 ps
  above the target, at ``u_event_buffer.request_addr[5]``. The stage
  stops at 11 ps for endpoints other than the new flops, so a little more
  margin there would take another spare a flop.
* DRC: the deck checks 39 of the 192 windows of release 2.0's die and 36
  of the derivative's 180 a run (the release runs drew the same windows as
  the whole runs). Besides the whole runs, ``signoff run NAME.toml --only
  drc --seed N -j 2`` passed on release 2.2's layout of release 2.0 with
  seeds 1, 4, 11, 26, 30, 22, 7, 35, 17, 10, 47, 18, 56, 81, 82 and 86, and
  on the derivative's with seeds 1, 4, 11, 26, 30, 22, 7 and 35, each in
  its own output folder. ``scripts/drc_windows.py --spares`` on the whole
  run's and the seed runs' folders (17 and 9 runs) gives::

    checked 162 of 192 windows in 17 runs
    used spares: 43 in 17 windows, 17 checked
    checked 134 of 180 windows in 9 runs
    used spares: 36 in 19 windows, 19 checked

  Every window that holds a used spare's origin was checked, all clean;
  the new wires between them cross windows that no run may have checked.
  The 30 windows left on release 2.0's die are 28 in columns 8 to 11
  over the SRAM band and its channel, and the corners (0,15) and (11,15); the 46 left on the derivative's are columns 8 to 11,
  (7,0) and (7,7) at the band's halo, and (2,13) and (0,14).
* Sign-off's ``[frozen]`` figures read 1 cell removed on both layouts
  while its items pass, and the COMPONENTS sections of the base and
  release 2.2 DEFs are equal byte for byte (95,498 and 90,114
  components). The only cell that had a net and now has none is REVISION
  bit 1's TIELO, and that it is the one counted is an inference.
* ``make top-test`` (supply join and pin access at a trial top) was not
  run on the release 2.2 views; their LEFs are the base layouts' byte for
  byte, which the rebuilt check of each sign-off run compares.
* The mutant draw of sign-off gives release 2.0's figures; a second draw
  with another seed left four survivors outside the ECO's logic, with no
  better test yet (doc/verification.rst, Release 2.2).
* The bx[7:0] assertions fire only on inputs that other checks also
  reject (``make bxmatch-assert-bad``, doc/verification.rst).
* SRAM timing, power and drop are estimates, because the SRAM has only a
  typical view.
* The 487 and 494 spares that release 2.2 leaves free, and 15 REVISION
  spare tie cells, are exercised by no test.
