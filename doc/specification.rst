Kecapi-TRG specification
========================

Kecapi-TRG is the track-sum and multijet trigger engine of the Level-1
track-trigger correlator. It takes the track stream and the jet stream of one
bunch crossing every 25 cycles of a 1.0 GHz core clock and returns one 384-bit
result record per event. The record holds the six leading jets, the scalar sum
of the selected tracks, the number of jets over a threshold and the best way
to split four of the leading jets into two pairs of similar mass. Every record
is also kept in six 256x64 SRAMs for readout by bunch-crossing number (BX).

The block is hardened flat in ASAP7 as one level, ``kecapi_trg``. The
parameter ``LANES`` sets the number of pair-mass lanes (2 to 4). This document
is the reference for the RTL, for the reference model in
``model/kt_model_pkg.sv`` and for the testbench. Port and register tables are
in the interface specification (doc/interface.rst). From release 1.2 the
read-only register REVISION gives the release of the layout.

Stream formats
--------------

Track word (32 bits, eight per beat, track ``i`` of a beat in
``trk_data[32i+31:32i]``):

======= ======== ==================================================
bits    field    meaning
======= ======== ==================================================
13:0    pt       transverse momentum, unsigned, 0.25 GeV per LSB
25:14   z0       longitudinal impact parameter, two's complement
29:26   quality  track quality, unsigned
30      valid    the track is present
31      --       ignored
======= ======== ==================================================

Jet word (36 bits, four per beat, candidate ``j`` of a beat in
``jet_data[36j+35:36j]``):

======= ======== ==================================================
bits    field    meaning
======= ======== ==================================================
13:0    pt       transverse momentum, unsigned, 0.25 GeV per LSB
23:14   eta      pseudorapidity, two's complement, pi/720 per LSB
34:24   phi      azimuth, two's complement, pi/720 per LSB
35      tag      flavour tag, carried into the record
======= ======== ==================================================

A candidate with pt = 0 is empty. Candidate ``j`` of jet beat ``b`` has the
input index ``4b + j`` (0 to 15).

Event framing
-------------

Slot grid
~~~~~~~~~

Time is divided into slots of 25 core cycles, one for each bunch crossing.
Offsets within a slot count the cycles in which a beat is present at the
input ports. After a core reset the grid is free. The first cycle with
``trk_valid`` and ``trk_sof`` both high anchors it: that cycle is offset 0 of
BX 0, whether or not the configuration has arrived. From then on the 12-bit
BX advances by one every 25 cycles, wrapping from 4095 to 0, whether or not
an event arrives. Only a core reset frees the grid again.

Before the grid is anchored, jet beats and stray track beats are ignored and
nothing is counted. The vertex port is always taken (see below).

Track frame
~~~~~~~~~~~

A track frame is 24 beats on consecutive cycles, the first with ``trk_sof``.
Its first beat must be at offset 0, so the frame occupies offsets 0 to 23.
The frame is broken, and its event dropped, if ``trk_valid`` is low in any of
beats 1 to 23 or ``trk_sof`` is high in any of them. A ``trk_sof`` beat at an
offset other than 0 is an off-grid start: it is dropped and counted, and its
beats are ignored. A ``trk_valid`` beat outside a frame without ``trk_sof`` is
ignored.

Vertex
~~~~~~

The vertex (``vtx_z0``, signed) is held in a pending register, loaded by
``vtx_valid`` in any cycle. A later vertex replaces an earlier one. Once the
grid is anchored, the event of a slot takes its vertex at offset 0: the word
at the port in that cycle if ``vtx_valid`` is high, else the pending register
if it is loaded. The pending register is then emptied, whether or not a track
frame starts in that slot. The vertex of event k must therefore arrive between
offset 1 of slot k-1 and offset 0 of slot k. An event with no vertex is
dropped. At the anchoring cycle the same rule applies to the vertex that
arrived before it.

Jet frame
~~~~~~~~~

A jet frame is 4 beats on consecutive cycles, the first with ``jet_sof``, and
belongs to the slot in which it starts. It is accepted if it starts at offset
0 to 21 and at least 25 cycles after the start of the previous accepted jet
frame. A ``jet_sof`` beat that fails either rule is rejected: it is dropped,
counted, and its beats are ignored. An accepted frame is broken, dropped and
counted in the cycle where ``jet_valid`` is low or ``jet_sof`` is high in one
of beats 1 to 3. The 25-cycle rule counts from an accepted start even when
that frame is later broken.

Events and drops
~~~~~~~~~~~~~~~~

The event of BX k produces a record when its slot has a complete track frame,
a vertex, an accepted and complete jet frame, and the configuration had
arrived at its track start. Otherwise it produces no record, and the SRAM
slot of BX k is marked not valid. The drop counter advances by one for each
of these, and several can occur in one cycle:

* an off-grid ``trk_sof`` beat;
* a rejected ``jet_sof`` beat;
* an accepted jet frame that breaks;
* a slot whose track frame started at offset 0 but that has no accepted jet
  frame, counted at offset 22 of that slot;
* a complete jet frame whose event lacks a complete track frame, its vertex
  or the configuration, counted when its record would have been assembled.

A slot with neither frame is not counted, but its SRAM slot is marked not
valid at offset 22, like every slot without an accepted jet frame. Because
frames are matched by slot, a lost frame never shifts the pairing of later
events.

Configuration
-------------

The configuration registers are written over APB (doc/interface.rst) and
carried to the core as one word. The core uses, for each event, the
configuration that it holds at the event's track start (offset 0). A value
written over APB is in the core at most 4 ``pclk`` periods plus 4 ``clk``
periods after its APB write completes. After a core reset the core holds no
configuration until the whole set has crossed again. Events whose track start
comes before it has arrived are dropped.

Track gate and sum
------------------

Each of the 192 tracks of a complete frame is selected when all of these
hold, with ``z`` the event's vertex:

* valid = 1;
* abs(z0 - z) <= Z0_WINDOW, computed without overflow (13-bit signed
  difference);
* quality >= QUALITY_MIN;
* pt >= PT_MIN.

A selected track adds min(pt, PT_CLIP) to a 22-bit accumulator, which cannot
overflow (192 x 16383 < 2^22). The event's scalar sum is the accumulator
saturated to 18 bits, min(acc, 262143).

Jets
----

Count over threshold
~~~~~~~~~~~~~~~~~~~~

The count is the number of the 16 candidates with pt > JET_THRESHOLD (0 to
16, 5 bits), with the event's configuration.

Sort
~~~~

Each candidate gets the 18-bit key {pt, 15 - index}. Keys are distinct, so
the order is total, and equal pt goes to the lower input index. A 16-input
bitonic network sorts the keys in descending order, and the six highest keys
give the six leading jets, leading jet 0 first. Leading jets are whole 36-bit
candidate words. With fewer than six non-empty candidates the last leading
jets are empty (pt = 0), and since empty candidates sort last, the non-empty
leading jets are always a prefix.

Pair masses
~~~~~~~~~~~

The 15 pairs of leading jets are numbered in lexicographic order:

==== ===== ==== ===== ==== ===== ==== ===== ==== =====
pair jets  pair jets  pair jets  pair jets  pair jets
==== ===== ==== ===== ==== ===== ==== ===== ==== =====
0    0, 1  3    0, 4  6    1, 3  9    2, 3  12   3, 4
1    0, 2  4    0, 5  7    1, 4  10   2, 4  13   3, 5
2    0, 3  5    1, 2  8    1, 5  11   2, 5  14   4, 5
==== ===== ==== ===== ==== ===== ==== ===== ==== =====

For a pair of jets a and b:

* deta = abs(eta_a - eta_b), 0 to 1023;
* d = abs(phi_a - phi_b), 0 to 2047; if d >= 1440 then d = d - 1440; if
  d > 720 then d = 1440 - d; dphi = d, 0 to 720;
* c = COSH_TABLE[deta >> 3] - COS_TABLE[dphi >> 3], a 17-bit unsigned value
  in units of 1/2048;
* m2 = min((pt_a x pt_b x c) >> 14, 16777215), 24 bits, in GeV^2.

The factor 2 of m2 = 2 pT1 pT2 (cosh deta - cos dphi) and the units of pt
(1/4 GeV) and of the tables (1/2048) make up the shift of 14. The product
pt_a x pt_b is 28 bits and the full product 45 bits. An empty jet gives
m2 = 0.

The tables have 128 entries each, for i = 0 to 127, with x = 8i x pi/720:

* COSH_TABLE[i] = round(2048 cosh x), unsigned 17 bits (2048 to 86228);
* COS_TABLE[i] = round(2048 cos x), signed 13 bits (-2048 to 2048).

Rounding is half away from zero. Since COSH_TABLE >= 2048 >= COS_TABLE, c is
never negative. COS_TABLE entries above 90 are never read. Both tables are
generated by ``model/gen_tables.tcl`` into ``rtl/kt_tables_pkg.sv``, which
the RTL and the model share.

Pairing scan
~~~~~~~~~~~~

A pairing is two pairs with no jet in common. The 45 pairings are numbered in
lexicographic order of their two pair numbers (x, y), x < y:

========= ========= ========= ========= ========= ========= ========= ========= =========
0: 0,9    5: 0,14   10: 1,13  15: 2,10  20: 3,8   25: 4,6   30: 5,12  35: 6,14  40: 8,10
1: 0,10   6: 1,6    11: 1,14  16: 2,11  21: 3,9   26: 4,7   31: 5,13  36: 7,9   41: 8,12
2: 0,11   7: 1,7    12: 2,5   17: 2,14  22: 3,11  27: 4,9   32: 5,14  37: 7,11  42: 9,14
3: 0,12   8: 1,8    13: 2,7   18: 3,5   23: 3,13  28: 4,10  33: 6,10  38: 7,13  43: 10,13
4: 0,13   9: 1,12   14: 2,8   19: 3,6   24: 4,5   29: 4,12  34: 6,11  39: 8,9   44: 11,12
========= ========= ========= ========= ========= ========= ========= ========= =========

A pairing is valid when its four jets are all non-empty. With m2a and m2b the
masses of its first and second pair, s = m2a + m2b (25 bits) and
d = abs(m2a - m2b), its score is 0 if s = 0 and otherwise
floor(1024 d / s), an 11-bit value from 0 to 1024. The winner is the valid
pairing with the lowest score, and of equal scores the one with the lower
number. If no pairing is valid (fewer than four non-empty jets), the record's
pairing-valid bit is 0 and its pairing, score and mass fields are 0.

Result record
-------------

========= =============== =====================================================
bits      field           meaning
========= =============== =====================================================
215:0     leading jets    jet i (36-bit candidate word) in bits [36i+35:36i]
233:216   sum             scalar sum of selected tracks, saturated
238:234   count           candidates with pt > JET_THRESHOLD
244:239   pairing         number of the winning pairing
245       pairing valid   a valid pairing exists
256:246   score           score of the winning pairing
280:257   m2a             mass of the winning pairing's first pair
304:281   m2b             mass of the winning pairing's second pair
319:305   --              0
331:320   bx              bunch-crossing number of the event
382:332   --              0
383       valid           1 in every record
========= =============== =====================================================

The record leaves on ``res_data`` for exactly one cycle with ``res_valid``.
SRAM ``i`` holds bits [64i+63:64i] at address bx[7:0], and the readout
returns word 0 first.

Latency and throughput
----------------------

Latency is counted from the cycle in which the last jet beat is at the input
port to the cycle in which ``res_valid`` is at the output port. It is a fixed
number of cycles for a given ``LANES`` and at most 58 at every accepted lane
count. The block takes one event per 25 cycles indefinitely, with no
back-pressure on any stream.

=============================================== ========= ==================
step                                            cycles    end, LANES = 2/3/4
=============================================== ========= ==================
input register                                  1         1
sorter, 5 register stages of 2 layers           5         6
gather six leading jets and count               1         7
lane issue, ceil(15 / LANES)                    8/5/4     15/12/11
lane depth, five stages                         5         20/17/16
pairing issue, 3 per cycle after the last mass  15        35/32/31
sum and difference, 11 quotient bits, minimum   13        48/45/44
winning masses, record, output register         3         51/48/47
=============================================== ========= ==================

Event buffer and readout
------------------------

Each record is written to all six SRAMs at address bx[7:0] in the same clock
edge that loads the result register, so a readout request made in the cycle
in which ``res_valid`` is high, or later, finds it. A 256-bit slot-valid
register, cleared by a core reset, marks the addresses written since then.
An address is marked not valid when its slot ends without an accepted jet
frame (at offset 22), when its accepted jet frame breaks, and when its event
is dropped at record assembly.

A readout request (``rdo_req_valid`` with ``rdo_req_ready``) names a 12-bit
BX. The block reads all six SRAMs at bx[7:0] in one cycle into a response
buffer, so a later write can't tear the record, and returns six 64-bit beats
on a valid/ready port, word 0 first, with ``rdo_rsp_last`` on the sixth. A
record write has priority over the read in the same cycle, and the read
follows in the next cycle with the new data. A request for an address that
is not valid returns six zero words, whose valid bit (record bit 383) is
therefore 0. Only one request is served at a time, and ``rdo_req_ready`` is
low from the acceptance of a request until its last beat has been taken.

The requester checks a valid response with D = (requested BX - record BX)
mod 4096:

===== =======================================================================
D     meaning
===== =======================================================================
0     the requested event
256   the requested event has not been written yet (it is in flight)
other the slot has been overwritten by a later event
===== =======================================================================

Clocks and resets
-----------------

======= ======= ============================= =====================================
clock   port    period                        domain
======= ======= ============================= =====================================
clk     clk     1.0 ns (func), 10 ns (shift)  everything but the APB slave
pclk    pclk    10 ns (func and shift)        APB slave and configuration shadow
======= ======= ============================= =====================================

The two clocks are asynchronous. ``rst_n`` and ``presetn`` are active low and
may be asserted at any time. Each is taken through a reset synchronizer in
its own domain (asynchronous assertion, two-flop release) followed by two
flops without reset, so that all control state sees a synchronous reset in
both edges. Only control state is reset: valid bits, counters, the BX counter
and slot grid, the slot-valid register, handshakes and the APB registers.
Datapath registers have no reset and are qualified by valid bits.

Configuration crosses from ``pclk`` to ``clk`` by a four-phase request and
acknowledge handshake. The APB side raises its request when the shadow has
changed or when the core asks for the configuration, and holds the shadow
while the request is high. The core copies the shadow once it sees the
request, raises its acknowledge and lowers it when the request falls. An APB
write that arrives while the request is high waits (``apb_pready`` low) until
it has fallen. The core asks for the configuration with a level that stays
high from its reset until a configuration has arrived, so a core reset of any
width is followed by a new transfer. Status counters cross from ``clk`` to
``pclk`` with the same handshake, and the APB status registers are at most
100 ns old. Each handshake line and each reset seen across domains passes a
two-flop synchronizer.

A core reset alone clears the event pipeline, the event store, the BX
counter, the slot grid, the slot-valid register, the status counters and the
readout port, and ends a response in progress at once. While it is asserted
the streams are ignored and ``rdo_req_ready`` is low. The SRAM contents are
kept but are no longer marked valid. On the APB side writes complete without
waiting while the core is in reset, and the shadow keeps its values. After the
core leaves reset the configuration is sent again, and the first track start
anchors the grid.

An APB reset alone returns the APB registers to their defaults and sends the
defaults to the core, which uses them from its next track start after they
arrive. The core keeps running throughout.

Scan
----

In scan shift mode ``scan_mode`` and ``scan_en`` are 1 and both clocks run at
100 MHz. Every register but the reset synchronizers' asynchronous stages is a
scan flop. There are 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, chain
15 on ``pclk`` and chains 0 to 14 on ``clk``. ASAP7's scan flop has only an
inverted output, so a chain inverts data an odd or even number of times,
which the scan test accounts for. Clock gates are ICG cells behind
``kt_clock_gate``, with their test enable on ``scan_en``. With ``scan_mode``
high the synchronized resets are replaced by the raw reset ports.

Floorplan
---------

The block is one flat level. Data flow west to east, and the record turns
south to the SRAMs and the readout port.

Outline
~~~~~~~

The core is sized so that the cells of the synthesized netlist and the six
SRAMs fill 56% of it, with the height 1.3 times the width. At four lanes the
netlist has 38,463 cells of 5,619 um2 (cell outlines, as the layout counts
them), and the SRAMs add 6 x 16.72 x 42 = 4,213 um2:

* core area = (5,619 + 4,213) / 0.56 = 17,557 um2;
* width = sqrt(17,557 / 1.3) = 116.2 um, height = 1.3 x 116.2 = 151.1 um;
* on the site and row grid this gives a core of 116.208 x 150.930 um (2,152
  sites of 0.054 um, 559 rows of 0.27 um), 56.1% utilized, aspect 1.299.

The die adds a margin of 1.08 um (four rows) on each side, which keeps the
tracks of every layer in step with the rows. Taps, scan, the clock tree and
repair raise the utilization to about 61% after placement.

SRAM band
~~~~~~~~~

The six SRAMs stand in two columns of three in the south-east corner, both
columns in R0 so that their pins (all on the west edge, M4) face the logic.
The eastern column is flush with the east core edge and the bottom row with
the south core edge, because rows shorter than 14 um beside a macro get no
taps. Each column is moved by less than one track pitch so that its pins lie
on M4 tracks, and the SRAMs of a column stand 0.288 um apart to keep M4
spacing where they abut. A channel of 5 um between the columns carries the
eastern column's pins, and no rows are left in it. The band is about 127 um
tall, which leaves about 22 um of rows above it.

Pins
~~~~

========== ====================================== =========================
edge       pins                                   layer
========== ====================================== =========================
west       ``trk_*``, ``vtx_*`` (northern two     M4
           thirds)
west       ``jet_*`` (southern third)             M4
east       ``res_*`` above the SRAM band          M4
east       ``res_*`` beside the SRAM band         M6
south      ``rdo_*``, ``apb_*``, clocks, resets,  M5
           scan, west of the SRAM band
========== ====================================== =========================

The SRAMs block M1 to M4, so result pins beside the band are on M6, and the
result wires cross the band on M5 to M7. ``clk`` enters at the middle of the
south edge.

Placement
~~~~~~~~~

The track gate and sum sit in the north-west behind the track pins, and the
jet capture and sorter in the centre-west behind the jet pins. The sorter's
stage registers are placed by script as five bit-ordered columns, row = bit
x 16 + position, so a compare-exchange moves data at most eight rows and only
the swap selects of a layer run the length of a column. Synthesis removes
the key bits that are constant (inverted-index bits after the first stages),
so the column map is built from the netlist and 968 sorter registers are
placed. Each lane has a band east of the sorter, with its operand and product
registers (carry-save registers included) in bit-ordered columns beside its
multipliers, 204 registers a lane. At four lanes 1,784 registers are placed
by script, held fixed, and each must lie within 1 um of its site in the
routed database. The pairing scan lies in the north-east, the record east of
the lanes above the SRAM band, and the readout west of the western SRAM
column.

Spare cells
~~~~~~~~~~~

From release 1.1 the block holds 430 spare cells for functional changes in
metal only, about 1% of its 44,198 cells. They stand in 43 groups of ten on a
grid of 7 columns and 10 rows over the core, about 16.6 um apart across and
15.1 um apart up, wherever a grid point lies on rows and at least 4 um from
an SRAM: four columns of ten groups, at x = 9, 26, 42 and 59 um, over the
logic west of the SRAM band from the south edge to the top rows (the track
gate, the jet capture and the sorter in the west, the lanes further east),
and three groups in the top rows above the band, at x = 75, 92 and 109 um.
The strip between x = 59 um and the band (about 18 um wide), with the
lanes' eastern columns and the readout, has its nearest groups in the fourth
column; the record and the pairing scan above the band have the top groups.
Each group has

* two inverters (INVx2) and two buffers (BUFx2),
* a 2-input NAND (NAND2x1) and NOR (NOR2x1),
* an AND-OR (AO21x1),
* an AO22x1, which stands for a 2-to-1 multiplexer with one of the group's
  inverters on the select, because the library has no multiplexer cell,
* a scan flop (SDFHx1), on no scan chain,
* and a tie-low cell (TIELOx1) that holds every input of the group at 0, the
  flop's clock, scan input and scan enable included.

All are RVT, named ``spare_G_KIND`` (``G`` the group, ``KIND`` one of
``inv0``, ``inv1``, ``buf0``, ``buf1``, ``nand``, ``nor``, ``ao21``,
``ao22``, ``flop``, ``tie``), with their outputs free, and dont_touch, like
the tie nets ``spare_G_tielo``. doc/spares.csv lists every spare with its
master, origin and row, and whether it is in use and on which output net;
``make spares-table`` writes it from the final DEF of the released layout.

A metal-only change takes the spares nearest to the logic it alters: it
lifts the needed inputs off the group's tie net, wires them and the outputs
on M2 and above to the cells that the change reaches, and leaves the base
layers (cells and fill) as they are. A spare flop is clocked by joining its
clock pin to the nearest leaf net of ``clk`` and taking its data off the tie
net; it then needs its own place on a scan chain, or stays off the chains as
a listed exception. Unused inputs stay tied.

Release 1.2 made the first such change. The REVISION register
(interface, APB registers) uses 32 spares of groups 0, 4, 5, 8, 9, 12, 13 and
16, the eight groups nearest the APB read data registers, and keeps no flop
of its own. A NAND and NOR tree decodes a read of 0x02C from nets of the
existing address decode, and its buffered output drives one AND-OR cell
(the group's AO21 or AO22) in front of the D pin of each of the 16 read
data registers, which ORs bit i of the value into the read data. A NOR in
front of the error flag clears ``apb_pslverr`` on that read.
``flow/eco/revision_patch.tcl`` lists every spare used, its pins and its
function.

Each bit of the value is set by one connection. The AND-OR cell of bit i
takes the value on its A2 pin: from the group's tie net for a 0, or from the
output of the group's first inverter (``spare_G_inv0``, whose input stays
tied low) for a 1. A later metal-only change sets its own number by moving
the A2 pins of the bits that change between these two nets. Going from 0x0102 to 0x0103, for example, moves bit 0's A2 (``spare_9_ao21``)
from ``spare_9_tielo`` to the output of ``spare_9_inv0``.

Power grid
~~~~~~~~~~

Signals use M1 to M7. The grid has the M1 and M2 rails, M5 straps over the
whole core that also reach the SRAMs' M4 supply pins, and a mesh on M8 and
M9. The block's supply pins are its M9 straps. Static drop must stay within
3% of the supply on each rail at the power of the sign-off workload at TT. In
that power each SRAM counts with what its typical Liberty view gives on the
workload (about 2.8 mW) plus 4 mW that the sign-off limits add to every SRAM
instance, so each SRAM is taken at about 6.8 mW and the six at 41 mW of the
block's 50 mW. An SRAM-only M5 grid could not be built by the grid generator,
and stacking the rails straight to M9 would have blocked M3 to M7 under every
M9 strap.

Clock tree
~~~~~~~~~~

The root buffer of ``clk`` stands at its pin on the south edge and drives a
trunk to the first branch point at (40.2, 71.0) um. That point is the centre
of the registers, about 19 um west of the core centre, because the SRAM band
holds no register. Skew is bounded in the tree builder, and the registers on
port paths are held near the mean arrival, from which the port budgets
count. ``pclk`` has a small tree of its own along the west edge, in the
southern half of the core.

The SRAM clock pins are taken off the clock before the tree is built, because
the tree builder would otherwise give the macros a tree of their own. Once the
tree exists, each SRAM gets a clock buffer of its own (``clkbuf_sram_0`` to
``clkbuf_sram_5``, six in all) that drives only its clock pin. The buffer is a
copy of the buffer on the free-running clock, driving registers or clock
gates, that stands nearest to that pin, and is placed 2 um west of the pin
and legalized. No rows are left in the channel between the SRAM columns, so
the buffers of SRAMs 3 and 4 stand west of the western column, about 29 um
from their pins. The others stand about 5 um or less from their pins, that of
SRAM 5 in the rows above the band.

In release 1.0 each buffer took its input from the same net as the buffer it
copies. Five of those copy buffers that drive clock gates, which stand a clock
gate and one or more buffers ahead of the registers, so five SRAMs were
clocked 37 to 109 ps before the registers around them at SS and SRAM 2 28 ps
after them. Release 1.1 corrects this by ECO (flow/eco): each buffer keeps
its place and size, and its input moves to the net of the free-running tree
(reached from ``clk`` through buffers alone, never behind a clock gate) on
which the SRAM's clock lands nearest the mean arrival of its own registers,
those that drive its inputs and take its outputs. Each SRAM clock pin must
arrive within 25 ps of that mean at SS and at FF (``make timing-checks``).
Arrivals are the mean of early and late arrival, measured on the routed
layout of each release:

==== ====================== ========= ========= ========= ========= =========
SRAM fed from (1.1)         registers 1.0, SS   1.1, SS   1.0, FF   1.1, FF
==== ====================== ========= ========= ========= ========= =========
0    ``clknet_leaf_37_clk`` 211       -43.9 ps  -3.3 ps   -22.7 ps  -2.8 ps
1    ``clknet_5_1_0_clk``   211       -109.4 ps +6.3 ps   -61.4 ps  -1.2 ps
2    ``clknet_leaf_49_clk`` 211       +28.1 ps  +2.4 ps   +14.0 ps  +0.8 ps
3    ``clknet_leaf_37_clk`` 171       -36.7 ps  +3.4 ps   -16.3 ps  +3.3 ps
4    ``clknet_leaf_38_clk`` 131       -98.6 ps  +10.8 ps  -54.3 ps  +2.9 ps
5    ``clknet_leaf_49_clk`` 86        -80.0 ps  -2.8 ps   -38.7 ps  +2.6 ps
==== ====================== ========= ========= ========= ========= =========

The offsets are the SRAM's clock arrival less the mean arrival at its
registers (about 290 to 294 ps at SS and 162 to 164 ps at FF). Later SRAM
clocks cost hold on the SRAM inputs, which the ECO's hold repair restored:
every hold endpoint of both modes keeps at least 12 ps at FF in release 1.1.
