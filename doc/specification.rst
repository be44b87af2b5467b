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
configuration until the whole set has crossed again, at most 48 ns after
``rst_n`` rises while the APB side is out of reset. Events whose track start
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
edge that loads the result register, and a read in the cycle of the write
follows it, so a readout request taken two cycles before the cycle in which
``res_valid`` is high, or later, finds it. A 256-bit slot-valid register,
cleared by a core reset, marks the addresses written since then. An address
is marked not valid when its slot ends without an accepted jet frame (at
offset 22), when its accepted jet frame breaks, and when its event is
dropped at record assembly. A request finds the address not valid when it
is taken at offset 23 of the slot or later, in the cycle after the breaking
beat or later, or, for an event dropped at record assembly, one cycle
before the cycle in which its ``res_valid`` would have been high, or later.
When a record is written in the cycle after the request (its first beat
then comes in the fourth cycle), the read waits a cycle and sees the first
two marks one cycle earlier: from offset 22, and from the breaking beat's
cycle. A request taken earlier finds the address as it was.

A readout request (``rdo_req_valid`` with ``rdo_req_ready``) names a 12-bit
BX. The block reads all six SRAMs at bx[7:0] in one cycle into a response
buffer, so a later write can't tear the record, and returns six 64-bit beats
on a valid/ready port, word 0 first, with ``rdo_rsp_last`` on the sixth. A
record write has priority over the read in the same cycle, and the read
follows in the next cycle with the new data. The response buffer takes the
read data in the cycle after the read, the only cycle in which the SRAM's
read data is defined. A request for an address that
is not valid returns six zero words, whose valid bit (record bit 383) is
therefore 0. Only one request is served at a time, and ``rdo_req_ready`` is
low from the acceptance of a request until its last beat has been taken.

A valid slot need not hold the requested event, because every event whose
BX has the same bits 7:0 is written to the same address. The distance

  D = (requested BX - record BX) mod 4096

tells the cases apart:

===== =======================================================================
D     meaning
===== =======================================================================
0     the requested event
256   the requested event has not been written yet (it is in flight)
other the slot has been overwritten by a later event
===== =======================================================================

In releases 2.0 and 2.1 a valid slot returns its record as stored, with bit
383 at 1, and the requester must compute D itself. From release 2.2 the
block compares the two BX values, and bit 383 of a response is 1 only when
the slot is valid and the record's BX (bits 331:320) equals the requested
12-bit BX. Every other bit is returned as stored, so D can still be
computed, and a slot that is not valid still returns six zero words.

A record always stands at its own bx[7:0], so in a valid slot the low eight
bits of the two BX values are equal and

  D = 256 x ((requested bx[11:8] - record bx[11:8]) mod 16).

The block therefore compares only bits 331:328 of the record (bits 11:8 of
SRAM 5's word) with bits 11:8 of the request, which four flops keep beside
the read address. All four bits are needed. For example, a request for BX
3000 (0xBB8) that finds the record of BX 2488 (0x9B8) gives
D = 256 x ((11 - 9) mod 16) = 512, an overwritten slot, although the two
BX values differ in bit 9 alone. Its response has bit 383 at 0 from release
2.2 and at 1 in releases 2.0 and 2.1.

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
100 ns old. The core side of the status crossing is settling from a core
reset until 16 ``clk`` cycles after it ends, and the APB side holds both
status copies at 0, the value of the cleared counters, while it sees that
level through a synchronizer of its own. The synchronized reset alone can
be high for two ``clk`` cycles, less than a ``pclk`` period, while settling
always lasts longer than one, so a core reset of any width clears the
copies. Settling ends 15 ``clk`` cycles before the first snapshot after the
reset, so the copies are released before it arrives. An APB reset clears the
copies and sets the APB side's acknowledge, so that a request raised before
or during it completes without a copy, and the first copy after it is of a
snapshot taken after it. The interface specification (APB registers) gives
the times that software sees. Each handshake line and each reset seen
across domains passes a two-flop synchronizer.

The core reset acts at the third ``clk`` edge after ``rst_n`` falls. Until
that edge the block runs on, so a record, a response beat or
``rdo_req_ready`` can still appear at its ports. At that edge a core reset
alone clears the event pipeline, the event store, the BX counter, the slot
grid, the slot-valid register, the status counters and the readout port,
and ends a response in progress. From then until the synchronizer releases
(interface, Resets) the streams are ignored and ``rdo_req_ready`` is low.
The SRAM contents are kept but are no longer marked valid. On the APB side
writes complete without waiting while the core is in reset, and the shadow
keeps its values. After the core leaves reset the configuration is sent
again, and the first track start anchors the grid.

An APB reset alone returns the APB registers to their defaults and sends the
defaults to the core, where they are at most 63 ns after ``presetn`` rises
and are used from its next track start after they arrive. The core keeps
running throughout.

Clock gating and power
----------------------

Registers that load on an enable are clocked through clock gates. Each gate
is an ICG cell behind ``kt_clock_gate``, whose enable is the register
group's load condition and whose test enable is ``scan_en``, so that every
gate passes the clock while the chains shift. Releases 1.0 to 1.2 have 99
gates, on the pipeline stages of the track sum, the lanes, the sorter, the
divider and the pairing scan, and on the record and the response buffer.
Registers without a gate are clocked on every edge.

Release 2.0 adds seven gates, because the power breakdown of release 1.2
showed most of the clock power in registers and SRAMs that hold
(runs/power_breakdown.rst). The six SRAM clock pins took 16.1 mW of the
25.9 mW that Liberty gives on the workload at TT, while the SRAMs are
enabled on 3.85% of the cycles.

* Each SRAM has its own gate in front of the macro's clock pin, inside
  ``kt_sram_256x64``. Its enable is the SRAM's enable,
  ``mem_write || read_pending``, both register outputs. The macro samples
  ``ce_in`` at the edge that the gate passes, so a write or a read happens
  in exactly the cycle in which it happened without the gate, and the read
  data is taken by the response buffer in the next cycle as before. Between
  enabled edges the macro sees no clock and holds its read data.
* The 256-bit slot-valid register has one gate. Its enable is every cause
  of a change: a record write (``mem_write``), a drop at record assembly
  (``drop_clear``), a slot that ends without an accepted jet frame or whose
  jet frame breaks (``slot_clear``), and the synchronous core reset. A
  response end never changes the register and is not in the enable.

The test enable of the new gates is ``scan_en``, as for the other 99, so in
shift mode the SRAMs are clocked on every edge, as they were in releases 1.0
to 1.2.

Other registers without a gate would be gated only where the power
breakdown shows a saving larger than the gate's own power, which is
0.459 uW plus 1.743 uW times the share of edges that the gate passes.
Synchronizers (``kt_sync``, ``kt_reset_sync``) are never gated, because a
synchronizer changes only on its asynchronous input, which a gate's enable
would have to sample. Port registers can be gated, because sign-off's port
budgets and its check of the registers on port paths time them at their
clock pins, behind their gates, so a gate's 17 to 28 ps at SS is part of
their port figures. These port registers sit behind clock gates: the jet
input register (``jet_q``, enabled by ``jet_valid``), the vertex register
(``vtx_z0_q``, enabled by ``vtx_valid``), the readout request register
(``request_addr`` and, from release 2.2, ``request_bx_high``, enabled when
a request is taken), the result register behind ``res_data`` (enabled by
``mem_write``) and the response buffer behind ``rdo_rsp_data`` (enabled
when a read ends or a beat is taken). From release 2.2 the request gate's
output also clocks the four BX flops, so the request register is clocked
later, which raises the readout inputs' hold need (integration notes,
Release 2.2), and ``request_addr[5]`` holds the lowest hold slack of the
compact derivative, 11.03 ps at FF. Only the track input register, the
valid, start and handshake flops and the APB registers are on the free
clock. The track input register, held on 57% of its edges, loads on every
track beat (89% of the cycles on the workload), so a gate on its load would
pass most edges. The rows that pass the rule without being synchronizers
or port registers are 53 groups, from the 58 configuration copy registers
(59 uW) down to single control flops, and together they would save at most
0.28 mW. Each needs an enable of its own and another branch of a tree that
is balanced to 30 ps, so release 2.0 leaves them free.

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
repair raise the utilization to about 61% after placement. Release 2.0's
netlist (5,612 um2) starts at 56.0% in the same core and ends at 63.7% routed.

The compact derivative
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 adds a second layout of release 2.0's netlist, the compact
derivative, for a chip floorplan that takes a smaller macro. Its core is
sized in the same way at 62%. The netlist's cells (5,612 um2) and the SRAMs
(4,213 um2) give

* core area = 9,826 / 0.62 = 15,848 um2;
* width = sqrt(15,848 / 1.3) = 110.41 um, height = 143.53 um;
* on the grid a core of 110.376 x 143.370 um (2,044 sites, 531 rows),
  62.1% utilized, aspect 1.299.

The die is the unsnapped core plus 1.08 um on each side, 112.570 x 145.693
um (16,401 um2, 9.6% below release 2.0's 18,139 um2), which is what the
flow's own sizing from the netlist gives at 62% (flow/compact/config.mk
writes it in). The core starts 1.08 um from the die's south-west corner, as
in release 2.0. The derivative keeps the SRAM band, its halo and channel,
the pin edges, order and layer rules, the slice script, the grid pitches
and the spare grid. Fewer result pins fit above the band, so 45 of them
are on M4 there and 340 on M6 beside the band (62 and 323 in release
2.0). Taps, scan, the tree and repair take it to 67.6% after
placement and 70.6% routed.

The band keeps its size, so the rows lose unevenly. The regions below are
cut at the layout's own landmarks: the first sorter column less 1 um, the
last sorter column plus 2 um, the top of the lane bands plus three rows,
and the band with its halo. Row areas are from the placed DEFs
(``make region-report``).

============== ========================================== ========= ========= ======
region         extent                                     release   compact   change
                                                          2.0 (um2) (um2)
============== ========================================== ========= ========= ======
west           core west edge to the first sorter column  2,832     2,543     -10%
sorter         the five sorter columns                    3,713     3,527     -5%
lanes          last sorter column to the band's halo,     3,870     3,152     -19%
               up to the top of the lane bands
north          the same columns above the lane bands      906       696       -23%
above the band rows above the SRAM band and its halo       912       601       -34%
all rows                                                  12,233    10,519    -14%
============== ========================================== ========= ========= ======

The band (41.2 um wide with its halo and channel) stays 128.8 um tall, so
the rows above it fall from 82 to 54 and those beside it lose only the
narrower core. In the 110.4 um core the rows beside the band end 70.3 um
from the core's west edge, and release 2.0's lane geometry (lanes from 31
um east of the first sorter column, 3.0 um between stages) would put the
last lane column (``m2_q``) past them. The derivative starts the lanes 30 um
east of the first sorter column, with 2.0 um between stages and a fixed row
step of 2, which keeps one bit every two rows and ends the lanes about
2.7 um short of the halo. The spare grid gives 53 groups again (530 cells,
1.1% of the placed cells), with columns at x = 8, 22, 36, 50 and 63 um west
of the band, the last in the strip beside it, and three groups above the
band at x = 77, 91 and 105 um (doc/spares_compact.csv).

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

The block holds 530 spare cells for functional changes in metal only, about
1.1% of its cells. They stand in 53 groups of ten on a grid of 8 columns
and 10 rows over the core, about 14.5 um apart across and 15.1 um apart up,
wherever a grid point lies on rows and at least 4 um from an SRAM. Five
columns, at x = 8, 23, 37, 52 and 66 um, cover the logic west of the SRAM
band from the south edge to the top rows, and the fifth stands in the strip
of about 18 um between the lanes and the band, where the readout and the
lanes' eastern columns are. Three more groups stand in the top rows above
the band, at x = 81, 95 and 110 um, near the record and the pairing scan.
The spares are placed by the flow at the end of the clock tree stage, before
routing, and the router then treats them as any other cell. Each group has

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

REVISION (interface, APB registers) is set in the same way. Each of its 16
bits is driven by a tie cell of its own (``kt_revision_bit``), kept through
synthesis and layout, into the read data multiplexer of the APB slave, and a
tie cell of the other value stands beside it with its output free. The
flow puts the spare tie cell on the sites next to the bit's own after
detailed placement, legalizes it and fixes both, so each pair stands in one
row or in two neighbouring rows, at most 1 um apart. A later metal-only
change sets another number by moving, for each bit that changes, the one
connection from the bit's tie cell to its neighbour. Going from 0x0200 to
0x0201, for example, moves the load of ``u_apb_regs.g_revision[0].u_bit.g_zero.u_tie``
(a TIELO) to ``u_apb_regs.g_revision[0].u_bit.g_zero.u_other`` (a TIEHI)
beside it. doc/revision_ties.csv lists the 16 pairs with their masters,
sites and nets; ``make spares-table`` writes it too.

Release 1.2 made the first metal-only change, on the layout of release
1.1: its REVISION value 0x0102 came from 32 spares wired to the existing
read decode (README.md, release 1.2). Release 2.0 has the register in its
RTL, so all its spares are free.

Power grid
~~~~~~~~~~

Signals use M1 to M7. The grid has the M1 and M2 rails, M5 straps over the
whole core that also reach the SRAMs' M4 supply pins, and a mesh on M8 and
M9. The block's supply pins are its M9 straps. Static drop must stay within
3% of the supply on each rail at the power of the sign-off workload at TT. In
that power each SRAM counts with what its typical Liberty view gives on the
workload plus 4 mW that the sign-off limits add to every SRAM instance. In
release 2.0 the view gives about 0.23 mW an SRAM, because the gated clock
pin is charged only on enabled edges, so the six SRAMs are taken at 25.4 mW
of the block's 33.6 mW (about 2.8 mW from the view and 41 mW in all, of
50 mW, in releases 1.0 to 1.2). An SRAM-only M5 grid could not be built by the grid generator,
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

Each SRAM clock pin hangs on its own clock gate (Clock gating and power).
The gates' clock pins are taken off the clock before the tree is built,
because the tree builder would otherwise give them a tree of their own,
clocked well ahead of the registers, and the SRAM clock pins stay on the
gates' outputs. Once the tree exists, each gate gets a clock buffer of its
own (``clkbuf_sram_0`` to ``clkbuf_sram_5``) that drives only its clock pin.
The buffer is a copy of the buffer on the free-running clock that stands
nearest to the gate, placed 2 um west of the gate's clock pin and legalized.
No rows are left in the channel between the SRAM columns, so the gates of
SRAMs 3 and 4 stand west of the western column, about 26 and 28 um from their
macro pins. The others stand 4 to 10 um from their pins, those of SRAMs 2
and 5 in the rows above the band.

The copy is fed from the net of the leaf buffer that it copies, which is
chosen by distance alone, so after the tree stage the SRAMs were clocked
from 37 ps before to 70 ps after the registers around them at SS. The first ECO stage on the routed database (flow/eco) corrects this, as
release 1.1 did for the SRAM clock buffers of release 1.0. Each buffer keeps
its place and size, and its input moves to the net of the free-running tree
(reached from ``clk`` through buffers alone, never behind a clock gate) on
which the SRAM's clock pin, behind buffer and gate, lands nearest the mean
arrival of its own registers, those that drive its inputs and take its
outputs. The gate adds about 21 ps at SS, so the chosen taps lie that much
earlier in the tree than those of release 1.1. The gates' enables come from
``mem_write`` and ``read_pending`` beside the SRAM band, and their setup is
taken at the gate's clock pin, about 21 ps earlier than at the SRAM's.

Each SRAM clock pin must arrive within 25 ps of its registers' mean arrival
at SS and at FF (``make timing-checks``). Arrivals are the mean of early and
late arrival, measured on the routed layout of release 2.0:

==== ======================== ========= ========= =========
SRAM buffer fed from          registers SS        FF
==== ======================== ========= ========= =========
0    ``clknet_leaf_9_clk``    211       -1.4 ps   -5.9 ps
1    ``clknet_3_0__f_clk``    211       +10.6 ps  -1.9 ps
2    ``clknet_leaf_12_clk``   211       +15.1 ps  +0.5 ps
3    ``clknet_leaf_9_clk``    171       +3.8 ps   -3.6 ps
4    ``clknet_2_0__f_clk``    131       -12.4 ps  -15.7 ps
5    ``clknet_2_2__f_clk``    86        -11.5 ps  -9.4 ps
==== ======================== ========= ========= =========

The offsets are the SRAM's clock arrival less the mean arrival at its
registers (about 333 to 339 ps at SS and 180 to 184 ps at FF). Later SRAM
clocks cost hold on the SRAM inputs, which the second ECO stage repairs on
the sign-off extraction with a 12 ps margin, so every hold endpoint of both
modes keeps at least 12 ps at FF.

In releases 1.0 to 1.2 the SRAMs had no gate and their clock buffers drove
the macro pins directly. Release 1.1's ECO moved those buffers' inputs in
the same way and brought the SRAMs from -109.4 to +28.1 ps to -3.3 to
+10.8 ps at SS (runs/release_1_1.rst).
