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
paths from the new flops through the compare into response bit 383 keep
425.5 ps of setup at SS on the frozen outline and 439.4 ps on the
derivative (patch stage, before hold), and they are the worst paths into
that bit. Every spare used, with its group, site and net, is in
doc/spares_bxmatch.csv and doc/spares_compact_bxmatch.csv, and the routed
length of every new net by layer in runs/bxmatch_wires.csv and
runs/bxmatch_wires_compact.csv. The longest are the flops' outputs to the
compare (66 to 106 um on the frozen outline, up to M7), and every new net
lies on M2 to M7.
