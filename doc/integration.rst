Integration notes
=================

``kecapi_trg`` is one hard macro in ASAP7, 118.373 um wide and 153.237 um
tall, with 1,002 signal pins on its west, east and south edges and its
supplies on M9. The streams come in on the west edge, the result record
leaves on the east edge, and the readout port, APB, clocks, resets and scan
sit on the south edge. This page gives what the correlator top needs to
place, connect, time and test it, and the files it gets for that. It
describes release 2.0, which was laid out anew from the RTL in the outline,
pins, SRAM placement and power grid of release 1.0, so its LEF abstract is
that of releases 1.0 to 1.2 byte for byte. The layout is that of the flow
variant ``eco``, the base flow followed by the two ECO stages of
``flow/eco`` (run record runs/release_2_0.rst). Unless a figure names
another source, it was measured on the committed LEF abstract or on the
views that ``make eco-views`` writes from that layout into
``build/views-eco/``, which are the views committed at ``4242889``. Where it
helps, the figure of release 1.2 is given beside. The compact derivative, a
second layout of the same netlist in a smaller outline, has views of its own,
and the last section (Compact derivative) gives its figures.

Outline and pins
----------------

The abstract is a ``CLASS BLOCK`` macro with its origin at the lower-left
corner. M1 to M8 are obstructed over the whole outline, and M9 holds only
the supply straps, so the top can route across the macro only on M9 between
the straps. Every signal pin is a single rectangle on the die edge, 0.096 um
deep on M4 and M5 and 0.128 um deep on M6. Within a bus the highest bit lies
furthest north on the west and east edges and furthest west on the south
edge.

============ ===== ======================================================== ===== ======================
edge         layer pins                                                     count extent (pin centres)
============ ===== ======================================================== ===== ======================
west         M4    ``trk_data[255:0]``, ``trk_sof``, ``trk_valid``,           271 y = 52.572 to 151.356
                   ``vtx_valid``, ``vtx_z0[11:0]``
west         M4    ``jet_sof``, ``jet_valid``, ``jet_data[143:0]``            146 y = 1.740 to 50.220
east         M4    ``res_valid``, ``res_data[383:323]``                        62 y = 130.524 to 151.356
east         M6    ``res_data[322:0]``, beside the SRAM band                  323 y = 1.808 to 126.928
south        M5    ``presetn``, ``pclk``, ``apb_*``                            83 x = 1.788 to 35.724
south        M5    ``scan_mode``, ``scan_en``, ``scan_in[15:0]`` and           35 x = 37.260 to 57.852
                   ``scan_out[15:0]`` in turn, ``rst_n``
south        M5    ``clk``, at the middle of the edge                           1 x = 59.196
south        M5    ``rdo_req_*``, ``rdo_rsp_*``                                81 x = 60.252 to 75.564
============ ===== ======================================================== ===== ======================

Every pin lies on a track of the platform's grid counted from the macro
origin (M4 and M5 on 0.048 um, M6 on 0.064 um). The origin must therefore
lie on a multiple of 0.048 um in x and of 0.192 um in y, and 0.192 um in
both is the simplest choice.

``make top-test`` checks this in a trial top that holds the macro alone
(``tests/top``). The macro sits at (9.6, 9.6) um with a margin of 9.6 um on
every side, so the die is 137.664 x 172.608 um. Each signal pin gets a port
of the same name, layer and size on the nearest top edge, on the track
nearest to the pin's centre, and the router routes all nets globally and in
detail on M2 to M7. With the views of release 1.2 at commit ``40a8785``
all 1,002 nets were routed with 0 violations, and the macro at
(57.6, 57.6) um or at x = 60 um gave the same result, since 60 um is a
multiple of 0.048 um. At y = 60 um the origin is off the M6 grid
(60 / 0.064 = 937.5), the 323 M6 pins of the east edge lie half a track off,
and the router stops with no access point for them (DRT-0073). The LEF of
release 2.0 is the same file, and with its views the test again routed all
1,002 nets with 0 violations (runs/release_2_0.rst, Own checks).

The track and jet finders should abut the west edge, because the input
budget of 350 ps leaves little for wire.

Supplies
--------

The supply pins are the M9 straps of the block's own mesh. Each net has 11
straps, 1.6 um wide on a pitch of 10.8 um, running the full height of the
macro (y = 0 to 153.237 um).

===== ====== ====== ============================= ===========
net   layer  width  x of the left edge (um)       extent in y
===== ====== ====== ============================= ===========
VSS   M9     1.6    2.28 + 10.8 k, k = 0 to 10     0 to 153.237
VDD   M9     1.6    5.48 + 10.8 k, k = 0 to 10     0 to 153.237
===== ====== ====== ============================= ===========

M9 is the top layer, so nothing can reach these straps from above. The
top's own M9 straps must run on the same x positions (the macro's x plus the
offsets above), at least as wide, and overlap the block's straps where they
meet the macro edge or along their length. A top mesh on another pitch needs
extra straps over the macro that land on these.

The same trial top (``make top-test``) builds such a grid and checks the
join. Its grid generator is OpenROAD's pdngen, and it makes the whole grid,
join included. A top grid alone does not reach the block. pdngen treats
every pin shape of a fixed block, of either net, as an obstruction, so the
top's M9 straps stop 2 um short of the macro edge (1 um of wide-metal
spacing on each side). The straps over the block therefore belong to a
macro grid on its instance, which is not cut at the block's own pins:

* M9 straps of the block's width, pitch and spacing on the top's pattern,
  laid across the block on its pins and extended to the ring;
* an M8 ring round the block, each side as wide as a strap and spaced as the
  straps are, with VDD inside. Its west sides lie under the top's last VSS
  and VDD straps before the block and meet them over their whole length.

The macro grid must be defined before the top grid, because pdngen builds
the grids in the order they are defined. Built first, its straps run out to
the ring and the top grid's straps are cut at them. Built second, they are
cut 1 um short of the top grid's straps, miss the ring and are removed as
floating. The top grid's M9 straps take the macro's width, pitch and
spacing and start with VSS. M8 straps, 0.8 um wide on half the pitch, tie
them together in the margins and stop at the block's M8 obstruction and at
the ring. For the macro at (9.6, 9.6) um the commands are:

.. code-block:: tcl

   define_pdn_grid -macro -name macro_grid -instances u_kecapi_trg \
     -grid_over_boundary -voltage_domains CORE -starts_with GROUND
   add_pdn_ring -grid macro_grid -layers M8 -widths 1.6 -spacings 1.6 \
     -core_offsets 3.72 -starts_with POWER
   add_pdn_stripe -grid macro_grid -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 \
     -offset 3.08 -extend_to_core_ring
   add_pdn_connect -grid macro_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

   define_pdn_grid -name top_grid -voltage_domains CORE -starts_with GROUND -pins M9
   add_pdn_stripe -grid top_grid -layer M8 -width 0.8 -spacing 1.9 -pitch 5.4 -offset 1.0
   add_pdn_stripe -grid top_grid -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 \
     -offset 1.88 -extend_to_boundary
   add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch {0.114 0.114}
   pdngen

pdngen puts the centre of a strap at the offset, counted from the die origin
in the top grid and from the block's lower left corner in the macro grid.
The macro grid's offset is the centre of the block's first VSS strap,
3.08 um, wherever the block is placed. The top grid's is the macro's x plus
3.08 um, reduced modulo the pitch: 9.6 + 3.08 - 10.8 = 1.88 um. The ring's
offset is the pitch less the x of the first VDD strap and less its width,
10.8 - 5.48 - 1.6 = 3.72 um, and the ring reaches 8.52 um out from the
block on every side. In the trial top's margins of about 9.6 um it leaves
no room for the top grid's M8 straps, so the ring takes their place there.
The grid check needs a resistance on M8 and M9 (``set_layer_rc``, as in
``flow/supply_rc.tcl``). The block itself needs no change.

The test passes only if every check below passes. With the views of
release 1.2 at commit ``f3a47ef`` it gave:

===================================== ==========================================
check                                 result
===================================== ==========================================
M9 straps of the GDS against the LEF  11 per net, equal, no other M9 shape
macro straps under a top strap        11 of 11 for VDD and for VSS
``check_power_grid`` on VDD and VSS   passed
signal nets routed                    1,002 of 1,002
violations after detailed routing     0
run time                              0.4 s in the router, about 5 s in all
===================================== ==========================================

With the top's straps moved by half a pitch (5.4 um) the macro grid's straps
fall between the block's, no strap meets them, and the grid check reports
the block's VDD and VSS cut off from the grid (PSM-0069). The router also
reports 21 M9 spacing violations, because those straps lie 0.6 um from the
block's straps of the other net. ``make top-test-bad`` runs this and the
other bad inputs and passes only if each of them fails for its own reason.
With the views of release 2.0, whose LEF is unchanged, ``make top-test``
passed again with the supplies joined, and ``make top-test-bad`` failed as it
must (runs/release_2_0.rst, Own checks). The top's own grid must still be
checked for connectivity into the macro before it is signed off.

The specification allows the block a static drop of 3% of the supply on
each rail at the power of the sign-off workload, 33.6 mW at TT in release
2.0 (release 1.2: 49.9 mW). In it each SRAM counts about 4.2 mW, the
0.23 mW that its typical view gives on the workload, now that its clock pin
sees only the edges that its gate passes, plus 4 mW that the sign-off limits
add to every SRAM. The whole sign-off run of release 2.0
(runs/release_2_0.rst, Sign-off) measured 0.26% on VDD (0.25957%) and 0.25%
on VSS at 33.60 mW, with the M9 straps held at the supply over their whole
length (release 1.2: 0.42% and 0.40%). That is the share the block takes of
the chip's limit, and the top's own drop up to the straps comes on top of
it. The worst points are at the SRAMs, so the figure rests on their
estimated power.

Clocks
------

``clk`` (1.0 GHz) and ``pclk`` (100 MHz) are asynchronous, and the top must
treat every path between them as a crossing. Inside the block every crossing
passes a two-flop synchronizer or is qualified by one. ``clk`` enters at the
middle of the south edge and ``pclk`` near its west end.

Each SRAM's clock pin sits behind a clock gate of its own inside the block,
which passes the clock only in the cycles in which the SRAM is written or
read, and the 256 slot-valid registers sit behind one more gate
(specification, Clock gating and power). The gates are new in release 2.0
and lie wholly inside the macro. They have no effect at its ports, so the
clock pins, the port budgets and the top's connections are as before. Like
the other clock gates they are held open while the chains shift (see Test).

The insertion delay below was measured in OpenSTA on the netlist and SPEF of
``make eco-views``, one corner a session, from the clock pin with no input
slew and no derate. The registers' figures are the late rise arrival at the
clock pins of 8,088 registers of ``clk`` and 123 of ``pclk``, and the SRAM
figures those at the six macros' clock pins, behind their gates. The
Liberty views carry the same tree as clock-tree arcs
(``min_clock_tree_path`` and ``max_clock_tree_path``), whose first table
entry is given for comparison.

===== ====== ======================= ================= ===================
clock corner registers, min / mean   SRAM clock pins   Liberty arcs,
             / max (ps)              (ps)              min / max (ps)
===== ====== ======================= ================= ===================
clk   SS     311.0 / 326.2 / 342.0   316.4 to 340.7    294.2 / 341.8
clk   FF     165.3 / 175.0 / 187.3   164.1 to 176.5    157.2 / 187.3
pclk  SS     126.3 / 128.0 / 128.5   none              120.9 / 128.5
pclk  FF      69.8 / 71.5 / 72.2     none               67.0 / 72.2
===== ====== ======================= ================= ===================

``make insertion-delay`` prints the registers' and SRAMs' columns from the
views (``VIEWS_DIR=build/views-eco`` for this release). Run on the views of
release 1.2 (``build/views-rev``), it gave that release's figures again.

The clock trees were built anew with the layout. The registers of ``clk``
arrive later than in release 1.2, by 44.0 ps at SS and 16.5 ps at FF on
average (release 1.2: 282.2 and 158.5 ps), and those of ``pclk`` earlier, by
18.9 and 11.6 ps (release 1.2: 146.9 and 83.1 ps). Each SRAM clock pin
arrives within 25 ps of the mean of its own registers at SS and at FF
(specification, Clock tree). The first entry of each maximum arc lies
within 0.2 ps of the latest register's arrival, and that of each minimum arc
lies below the earliest register's, for ``clk`` by 16.8 ps at SS and 8.1 ps
at FF. The top's trees should be balanced to the registers' mean, because
the port budgets count from it. For ``clk`` that is 326.2 ps at SS and
175.0 ps at FF (release 1.2: 282.2 and 158.5 ps), and for ``pclk`` 128.0 and
71.5 ps.

Port budgets
------------

The views assume the budgets of the functional constraints, counted from
the mean clock arrival at the block's registers.

==================================== ======= ================= ====================
ports                                clock   budget            load
==================================== ======= ================= ====================
``trk_*``, ``vtx_*``, ``jet_*``      clk     input 350 ps      none
``res_valid``, ``res_data``          clk     output 400 ps     10 fF
``rdo_*``                            clk     500 ps each way   5 fF on outputs
``apb_*``                            pclk    4 ns each way     5 fF on outputs
``scan_in``, ``scan_out`` 0 to 14    clk     400 ps each way   5 fF on outputs
``scan_in``, ``scan_out`` 15         pclk    4 ns each way     5 fF on outputs
``rst_n``, ``presetn``               none    1 ns to the       none
                                             synchronizers,
                                             no hold check
==================================== ======= ================= ====================

Every minimum delay is 0. The constraints also set a clock uncertainty of
30 ps for setup and 10 ps for hold and drive every input from a
``BUFx2_ASAP7_75t_R``. Both are left out of the views, because the top adds
its own uncertainty and drives the pins with its own cells. A driver in the
model would also be counted into every arc from ``clk``. The setup and hold
checks of the views include the block's 5% derates, but the clock-to-output
arcs do not, so the top must derate the macro's delays as it derates any
cell (``set_timing_derate -early 0.95 -late 1.05``).

With zero port delays, the views give these needs and delays at the pins,
counted from the clock edge at the block's clock pin. They are the view
column of the functional reports at SS and FF that ``make eco-views``
writes (``build/views-eco/check/func_ss.rpt`` and ``func_ff.rpt``), where
each agrees with flat timing of the netlist within 0.5 ps (release 1.2:
5.3 ps). The last two columns give the same figures of release 1.2.

=============== ============ ============== ============== ============== ==============
group           figure       SS (ps)        FF (ps)        1.2, SS (ps)   1.2, FF (ps)
=============== ============ ============== ============== ============== ==============
west inputs     setup, hold  -80.9, 232.8   -54.2, 131.3   -43.0, 193.8   -45.9, 118.4
readout inputs  setup, hold  -65.6, 218.5   -39.6, 123.8   -7.1, 170.4    -15.9, 108.3
APB inputs      setup, hold  599.4, 50.1    274.9, 38.2    800.8, 70.7    363.8, 47.3
result outputs  late, early  632.5, 422.4   322.7, 226.2   634.3, 384.8   324.6, 208.2
readout outputs late, early  553.4, 403.3   284.7, 215.2   492.6, 362.4   258.0, 197.7
APB outputs     late, early  343.9, 263.6   174.5, 138.0   352.0, 270.9   181.4, 143.7
=============== ============ ============== ============== ============== ==============

Every figure moved with the new layout, so a top that was timed against
release 1.2 must be timed again. The largest changes are in the inputs.
The west and readout inputs may arrive 37.9 and 58.5 ps later at SS than in
release 1.2 and need 39.0 and 48.1 ps more hold, close to the 44.0 ps by
which the registers of ``clk`` are clocked later on average. The APB inputs
need 201.4 ps less setup at SS and 88.9 ps less at FF.

A negative setup need means that the data may arrive that long after the
edge at the pin, because the registers are clocked later. The large hold
needs are the same insertion delay seen from the other side. Each is below
the registers' mean arrival at its corner, so a top whose tree is balanced
to that mean keeps the difference as hold margin. For the west and readout
inputs that margin is at least 93.4 ps at SS and 43.7 ps at FF, and for the
APB inputs 77.9 and 33.3 ps (release 1.2: 88.4, 40.1, 76.2 and 35.8 ps).

Resets
------

``rst_n`` and ``presetn`` are active low and may be asserted at any time.
Each is synchronized in its own domain (asynchronous assertion, two-flop
release and two further flops), and the top needs no sequencing between
them, since either may be reset alone while the other runs. The
specification (Clocks and resets, Configuration) and the interface
specification (Resets) give the detail, summed up here.

============================== =============================================================
event                          first access and what the top sees
============================== =============================================================
core reset asserted            The reset acts at the third ``clk`` edge after ``rst_n``
                               falls. Until then the block runs on, and a record, a response
                               beat or ``rdo_req_ready`` can still appear. At that edge the
                               event pipeline, slot grid, BX counter, slot-valid register,
                               status counters and readout port are cleared, and a response
                               in progress ends. From then until the release the streams are
                               ignored and ``rdo_req_ready`` is low. SRAM contents are kept
                               but marked not valid.
core reset released            With ``rst_n`` driven from ``clk`` and cycle 0 the cycle in
                               which it rises, stream beats in cycles 0 to 3 are ignored, a
                               ``trk_sof`` among them included. From cycle 4 beats are taken,
                               and the first ``trk_sof`` with ``trk_valid`` from cycle 4 on
                               anchors BX 0. ``rdo_req_ready`` is high from cycle 5, and a
                               request is then taken. The core asks for the configuration
                               again by itself, and events are dropped until it has arrived.
APB write during a core reset  Completes without waiting, and the shadow takes the value.
APB reset                      The APB registers return to their defaults, which are sent to
                               the core and used from its next track start after they arrive.
                               The core keeps running.
APB reset released             With cycle 0 the ``pclk`` cycle in which ``presetn`` rises,
                               the reset ends at the fourth ``pclk`` edge after the rise and
                               ``apb_pready`` can rise first at the fifth. A transfer whose
                               setup phase is in cycle 1 completes in its fourth access
                               cycle, and one whose setup phase is in cycle 2 in its third. A
                               configuration write may wait up to three more ``pclk``
                               periods (``apb_pready`` low) while the defaults are being
                               sent.
============================== =============================================================

A configuration write reaches the core at most 4 ``pclk`` periods plus 4
``clk`` periods after it completes. The readout requester must be in the
core's clock and reset domain, since a core reset ends a response at its
third ``clk`` edge. A requester that counts crossings itself should count
from the first track start-of-event that the block takes after the core
reset, which is BX 0, and compare the response's BX as (requested BX -
record BX) mod 4096. A track start-of-event in cycles 0 to 3 of the table
above is ignored, so the track source should send its first one in cycle 4
or later.

Test
----

Every register but the two asynchronous stages of each reset synchronizer
is a scan flop, 8,207 in 16 chains from ``scan_in[k]`` to ``scan_out[k]``.
ASAP7's scan flop has only an inverted output, so a chain inverts when its
flops and the inverters on it add up to an odd number. The table gives each
chain as the flow's chain report and the scan shift check on the routed
netlist (``make scan-shift-sim``) found it in release 2.0 (``make
eco-checks``, runs/release_2_0.rst). The chains are those of release 1.2.

============ ======= ======= ===========================
chains       clock   flops   scan_in to scan_out
============ ======= ======= ===========================
0 to 13      clk     539     inverting
14           clk     540     true
15           pclk    121     inverting
============ ======= ======= ===========================

In shift mode ``scan_mode`` and ``scan_en`` are 1 and both clocks run at
100 MHz (10 ns). The shift views (``kecapi_trg_shift_*.lib``) are written
from the shift constraints, which give every port 4 ns of the period.
Clock gates are held open by their test enable on ``scan_en``, those of
the SRAMs included, so the SRAMs are clocked on every edge while the chains
shift. With ``scan_mode`` at 1 the raw reset ports replace the synchronized
resets, so the tester must hold ``rst_n`` and ``presetn`` steady while the
chains shift. In functional operation ``scan_mode`` and ``scan_en`` must both be 0.
The chain order can be traced in the netlist of ``make eco-views``. The 53
spare flops are on no chain (see Spare cells).

SRAM estimates
--------------

The six ``fakeram_256x64`` SRAMs have a typical view only, which stands in
at every corner with twice the cells' derate (10%). These figures rest on it:

* the setup and hold slack at SS and FF of the paths into and out of the
  SRAMs inside the block;
* the clock pin loads of the SRAMs on their clock gates;
* the power, where 25.4 mW of the 33.6 mW on the workload at TT is SRAM
  power (power breakdown of release 2.0 in runs/power/breakdown.csv, which
  adds up to the power check of its sign-off run): 24 mW added by the
  sign-off limits, 0.6 mW of clock pin energy that the view charges on each
  edge that the gate passes, and 0.8 mW of other pins and leakage. In
  release 1.2 the clock pins took 16.1 mW of 40.9 mW, charged on every edge
  (runs/power_breakdown.rst);
* the IR drop, whose worst points are at the SRAMs.

No port path passes through an SRAM, since every input is registered and
every output leaves a register, so the Liberty views' port figures do not
depend on the SRAM view.

Spare cells
-----------

The block holds 530 spare cells in 53 groups, placed by the flow before
routing: in each, two inverters, two buffers, a NAND2, a NOR2, an AO21, an
AO22 (in place of a multiplexer, which the library lacks), a scan flop and a
tie-low cell that holds all their inputs at 0. Their names begin with
``spare_``. doc/spares.csv lists each with its master and site and marks
those in use with their output nets (``make spares-table`` writes it), and
the specification (Floorplan, Spare cells) says how a metal-only change uses
them.

Release 2.0 uses none of them. REVISION at 0x02C (interface, APB registers)
reads 0x0200 from 16 tie cells of the RTL, each with a tie cell of the other
value beside it, so that a later metal-only change can set another number by
moving, for each bit that changes, one connection to the neighbouring cell
(doc/revision_ties.csv). Release 1.2 had built its REVISION value 0x0102
from 32 of its 430 spares. No spare drives a port and no port reaches one,
so the spares do not change the views.

Hand-off
--------

The LEF abstract and the Liberty views of both modes at SS and FF are
committed in ``views/``, those of release 2.0 (commit ``4242889``). Each
begins with a line that marks it as written by ``make views``, and none
carries a date, a path or a tool version, so a rebuild of the same layout
gives the same file. The LEF is byte for byte that of releases 1.0 to 1.2,
and the Liberty views changed with the new layout.

============================== ==============================================
file in ``views/``             content
============================== ==============================================
``kecapi_trg.lef``             abstract with pins, supply straps and
                               obstructions
``kecapi_trg_func_ss.lib``     functional mode, SS (0.63 V, 100 C)
``kecapi_trg_func_ff.lib``     functional mode, FF (0.77 V, 0 C)
``kecapi_trg_shift_ss.lib``    scan shift mode, SS
``kecapi_trg_shift_ff.lib``    scan shift mode, FF
============================== ==============================================

Each Liberty view holds one cell, ``kecapi_trg``, in a library named after
its mode and corner (``kecapi_trg_func_ss``). ``make eco-views`` writes
these and the rest of the views of the release 2.0 layout into
``build/views-eco/``, and ``make views`` those of the base layout, before
the ECO stages, into ``build/views/``.

=================================== ==============================================
file in ``build/views-eco/``        content
=================================== ==============================================
``kecapi_trg.gds``                  layout, top cell ``kecapi_trg``
``kecapi_trg.lef``                  abstract, as committed
``kecapi_trg.v``                    final netlist, without fill, decap and tap
                                    cells
``kecapi_trg.spef``                 parasitics of the routed layout, for every
                                    corner
``kecapi_trg_{func,shift}_*.lib``   timing views at SS, TT and FF
``kecapi_trg_{func,shift}.sdc``     constraints of each mode
``check/``                          reports of the view checks
=================================== ==============================================

The platform's extraction rules hold a single RC model, so the one SPEF
serves every corner. The SDC files source the sign-off command's procedures
for the mean clock arrival and expect ``::clock_tree_built`` to be 1 once a
tree is built.

Each Liberty view is still written in a session of its own, with only its
corner's Liberty loaded and from its mode's SDC without the input driver
(``flow/views_timing.tcl``), so that no corner's delays reach another's view
and no driver cell is counted into the arcs. The clock-to-output arc of
``res_valid``, for instance, starts at 266.2 ps in ``kecapi_trg_func_ff.lib``
and at 514.9 ps in ``kecapi_trg_func_ss.lib`` (first table entry, release
1.2: 229.8 and 433.4 ps).

``make views`` checks what it writes. The LEF is read in OpenROAD, and its
pins are held to their edges and layers and compared with the Liberty ports.
Each Liberty view is timed in OpenSTA in a wrapper and compared with flat
timing of the netlist and SPEF at the same corner, with zero port delays and
the 5% derates. A view may be up to 10 ps more pessimistic than flat timing
and never more than 3 ps less. In release 2.0 the LEF passed its six
checks, and every port group of both modes at SS, TT and FF agreed with
flat timing within 0.7 ps (``build/views-eco/check/``). After a layout
change, ``make eco-views-update`` rebuilds and checks the views of the
release layout and copies the five committed files into ``views/``. It must
be run before sign-off, whose rebuilt check (in signoff/kecapi_trg.toml)
compares the committed views with the built ones.

The pins, the SRAM band and the register slices are placed by three
scripts of the layout. The pin plan and the band fix the pin edges and the
outline that the views describe, so a change to either is a change of the
macro.

====================== ======================================= ====================================================
script                 places                                  found by
====================== ======================================= ====================================================
``flow/pins.tcl``      the 1,002 signal pins, in groups spread name lists built from the port names (``trk_data``
                       evenly over one layer's tracks along    bit 255 down to 0 and so on), and the SRAM band's
                       a stretch of one edge                   extent from the instances whose master is a block
``flow/macros.tcl``    the six SRAMs, two columns of three in  instances whose master is ``fakeram_256x64``,
                       R0 in the south-east corner, snapped    taken in order of instance name, with the M4 and
                       to the M4 and M5 tracks, and a          M5 tracks of the block
                       blockage in the channel between them
``flow/slices.tcl``    1,784 registers in fixed bit-ordered    sequential instances whose names match
                       columns, 968 of the sorter and 204 in   ``stage[1-5]_key_q[position][bit]`` and, in each
                       each of the four lanes                  lane, a list of eight registers from the operands
                                                               (``operand_pt_a_q``) to ``m2_q``
====================== ======================================= ====================================================

Compact derivative
------------------

The compact derivative is a second layout of release 2.0's synthesized
netlist, in an outline whose core is sized for 62% starting utilization
instead of 56% (specification, Floorplan, The compact derivative). Its die
is 112.570 x 145.693 um, 9.6% less area than release 2.0's, and its core
runs from (1.08, 1.08) to (111.456, 144.45) um. The RTL is the same, so the ports and their function,
the clocks and resets, the constraints, the scan chains, the spare cells and
the REVISION value (0x0200) are as described above. The SRAM band, the pin
edges and order and the strap pattern are kept. The outline, the pin sites,
the number of VDD straps and every timing figure differ, and each of them
is given below.

Both layouts give a macro named ``kecapi_trg``, as the LEF macro, the
Liberty cell and the GDS top cell, and the Liberty libraries have the same
names in both (``kecapi_trg_func_ss`` and so on). A chip therefore uses the
views of one layout, and the two sets must not be mixed. The figures below
were measured on the views committed in ``views/compact/`` (commit
``70ef9f6``) or on those that ``make eco-views LAYOUT=compact`` writes into
``build/compact/views-eco/``, of which the committed files are exact copies.

Outline and pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract is built as release 2.0's is. It is a ``CLASS BLOCK`` macro
with its origin at the lower-left corner, M1 to M8 are obstructed over the
whole outline and M9 holds only the supply straps. Every signal pin is a
single rectangle of the same size as in release 2.0, and the buses run in
the same order.

============ ===== ======================================================== ===== ======================
edge         layer pins                                                     count extent (pin centres)
============ ===== ======================================================== ===== ======================
west         M4    ``trk_data[255:0]``, ``trk_sof``, ``trk_valid``,           271 y = 50.028 to 143.772
                   ``vtx_valid``, ``vtx_z0[11:0]``
west         M4    ``jet_sof``, ``jet_valid``, ``jet_data[143:0]``            146 y = 1.740 to 47.724
east         M4    ``res_valid``, ``res_data[383:340]``                        45 y = 130.524 to 143.772
east         M6    ``res_data[339:0]``, beside the SRAM band                  340 y = 1.744 to 126.992
south        M5    ``presetn``, ``pclk``, ``apb_*``                            83 x = 1.788 to 33.996
south        M5    ``scan_mode``, ``scan_en``, ``scan_in[15:0]`` and           35 x = 35.436 to 55.020
                   ``scan_out[15:0]`` in turn, ``rst_n``
south        M5    ``clk``, at the middle of the edge                           1 x = 56.268
south        M5    ``rdo_req_*``, ``rdo_rsp_*``                                81 x = 57.324 to 69.708
============ ===== ======================================================== ===== ======================

Every group keeps its edge, but the edges are shorter and the pins are
spread over them again, so every pin site but those of ``jet_data[0]``,
``presetn`` and ``pclk`` differs from release 2.0's. The finders that abut
the west edge and the routing to the other edges must be laid out from this
LEF. Note that the SRAM band keeps its
height in the shorter macro, so fewer result pins fit above it. Bits 323 to
339 of ``res_data`` are on M6 beside the band, where release 2.0 has them on
M4 above it. The pins lie on the same tracks relative to the macro origin
as in release 2.0, so the origin must again lie on a multiple of 0.048 um
in x and of 0.192 um in y.

Supplies of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

The straps keep release 2.0's width, pitch and offsets from the macro
origin. Because the macro is 5.803 um narrower, the eleventh VDD strap
(x = 113.48 um in release 2.0) is gone, and the easternmost strap is a VSS
strap 0.69 um from the east edge.

===== ====== ====== ============================= ============
net   layer  width  x of the left edge (um)       extent in y
===== ====== ====== ============================= ============
VSS   M9     1.6    2.28 + 10.8 k, k = 0 to 10     0 to 145.693
VDD   M9     1.6    5.48 + 10.8 k, k = 0 to 9      0 to 145.693
===== ====== ====== ============================= ============

The first strap of each net lies where it does in release 2.0, so the
offsets derived in Supplies (3.08 um for the macro grid, 3.72 um for the
ring and, with the macro at x = 9.6 um, 1.88 um for the top grid) and the
pdngen commands given there apply unchanged. The derivative's whole
sign-off run gave a static drop of 0.27% on VDD and 0.27% on VSS at
33.5 mW on the workload (runs/release_2_1.rst), against 0.26% and 0.25%
for release 2.0.

``make top-test LAYOUT=compact`` runs the trial top of Outline and pins and
Supplies on the derivative's views, with the macro at (9.6, 9.6) um in a die
of 131.904 x 164.928 um. It passed:

===================================== ==========================================
check                                 result
===================================== ==========================================
M9 straps of the GDS against the LEF  11 VSS and 10 VDD, equal, no other M9
                                      shape
macro straps under a top strap        10 of 10 for VDD, 11 of 11 for VSS
``check_power_grid`` on VDD and VSS   passed
signal nets routed                    1,002 of 1,002
violations after detailed routing     0
===================================== ==========================================

``make top-test-bad LAYOUT=compact`` failed each of its three bad inputs for
its own reason. With the top's straps half a pitch off, no macro strap was
met and the grid check reported the block cut off (PSM-0069). With the
origin at y = 60 um the router stopped with no access point (DRT-0073), and
the LEF with one VDD strap moved was found to differ from the GDS.

Timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is timed with release 2.0's constraints (the SDC files of
the two layouts are identical), so the budgets, loads and derates of Port
budgets apply as they stand. The clock trees were built with the new layout.
The insertion delay was measured as for release 2.0 (``make insertion-delay
LAYOUT=compact VIEWS_DIR=$PWD/build/compact/views-eco``), and the Liberty
arcs are the first table entries of the clock-tree arcs in the functional
views of ``views/compact/``.

===== ====== ======================= ================= ===================
clock corner registers, min / mean   SRAM clock pins   Liberty arcs,
             / max (ps)              (ps)              min / max (ps)
===== ====== ======================= ================= ===================
clk   SS     261.9 / 275.5 / 286.1   262.2 to 279.5    245.7 / 286.1
clk   FF     144.2 / 154.0 / 161.6   144.2 to 154.4    135.7 / 161.6
pclk  SS     120.8 / 122.0 / 122.6   none              115.7 / 122.6
pclk  FF      67.5 / 68.9 / 69.3     none               64.7 / 69.3
===== ====== ======================= ================= ===================

The trees are shorter than release 2.0's. On average the registers of
``clk`` are clocked 50.7 ps earlier at SS and 21.0 ps earlier at FF, and
those of ``pclk`` 6.0 and 2.6 ps earlier. The top's trees must be balanced
to the derivative's means, 275.5 ps at SS and 154.0 ps at FF for ``clk`` and
122.0 and 68.9 ps for ``pclk``, so a top that was timed against release 2.0
must be timed again. As in release 2.0, the first entry of each maximum arc
equals the latest register's arrival to 0.1 ps, and that of each minimum arc
lies below the earliest register's, for ``clk`` by 16.2 ps at SS and 8.5 ps
at FF.

With zero port delays the views give these needs and delays at the pins,
counted from the clock edge at the block's clock pin. They are the view
column of ``build/compact/views-eco/check/func_ss.rpt`` and ``func_ff.rpt``,
and the input figures are the largest first table entries of their groups
in the Liberty views. Each agrees with flat timing of the netlist within
0.7 ps at SS and 0.5 ps at FF. The last two columns repeat release 2.0's
figures from Port budgets.

=============== ============ ============== ============== ============== ==============
group           figure       SS (ps)        FF (ps)        2.0, SS (ps)   2.0, FF (ps)
=============== ============ ============== ============== ============== ==============
west inputs     setup, hold  -25.3, 190.1   -37.4, 112.1   -80.9, 232.8   -54.2, 131.3
readout inputs  setup, hold  14.6, 209.0    1.6, 123.8     -65.6, 218.5   -39.6, 123.8
APB inputs      setup, hold  712.9, 43.0    324.2, 31.2    599.4, 50.1    274.9, 38.2
result outputs  late, early  606.0, 384.2   316.9, 208.0   632.5, 422.4   322.7, 226.2
readout outputs late, early  542.1, 353.5   282.4, 193.5   553.4, 403.3   284.7, 215.2
APB outputs     late, early  407.2, 280.7   205.9, 150.4   343.9, 263.6   174.5, 138.0
=============== ============ ============== ============== ============== ==============

Every figure moved, and the top must be timed against these views. The
inputs of ``clk`` must arrive earlier, the west inputs by 55.6 ps at SS and
16.8 ps at FF and the readout inputs by 80.2 and 41.2 ps. At SS the readout
inputs now need 14.6 ps of setup before the edge at the pin. The APB inputs
need 113.5 ps more setup at SS and 49.3 ps more at FF, although the tree of
``pclk`` changed by only 6.0 and 2.6 ps, so that change lies in the paths
themselves. The outputs of ``clk`` leave earlier, and the early figures
fall by up to 49.8 ps at SS (readout outputs), which the hold checks of the
top's receiving registers must cover. The APB outputs leave later, by 63.3
ps at SS and 31.4 ps at FF at the late figure. A top whose trees are
balanced to the means keeps a hold margin of at least 66.5 ps at SS and
30.2 ps at FF on the west and readout inputs (release 2.0: 93.4 and 43.7
ps), and of 79.0 and 37.7 ps on the APB inputs (release 2.0: 77.9 and
33.3 ps).

The clock-to-output arc of ``res_valid`` starts at 238.2 ps in
``kecapi_trg_func_ff.lib`` and at 454.1 ps in ``kecapi_trg_func_ss.lib``
(release 2.0: 266.2 and 514.9 ps). In the view checks of ``make eco-views
LAYOUT=compact`` the LEF passed its six checks, and every port group of both
modes at SS, TT and FF agreed with flat timing within 0.7 ps
(``build/compact/views-eco/check/``).

Test and spare cells of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan shift check on the derivative's routed netlist found the 16 chains
of the table in Test, with the same flop counts and the same polarity from
``scan_in`` to ``scan_out``. The derivative holds 530 spare cells in 53
groups again, none of them in use, and REVISION reads 0x0200 from the same
16 tie cells. Their sites differ from release 2.0's and are listed in
doc/spares_compact.csv and doc/revision_ties_compact.csv (``make
spares-table LAYOUT=compact``).

Hand-off of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's committed views are the five files of Hand-off, under the
same names in ``views/compact/``. Each begins with the same line that marks
it as written by ``make views``.

============================== ==============================================
file in ``views/compact/``     content
============================== ==============================================
``kecapi_trg.lef``             abstract with pins, supply straps and
                               obstructions
``kecapi_trg_func_ss.lib``     functional mode, SS (0.63 V, 100 C)
``kecapi_trg_func_ff.lib``     functional mode, FF (0.77 V, 0 C)
``kecapi_trg_shift_ss.lib``    scan shift mode, SS
``kecapi_trg_shift_ff.lib``    scan shift mode, FF
============================== ==============================================

``make eco-views LAYOUT=compact`` writes the full set of views of the
derivative into ``build/compact/views-eco/``, with the same files as
release 2.0's ``build/views-eco/`` (GDS, LEF, final netlist, SPEF, the
Liberty views at SS, TT and FF, the SDC files and the check reports).
``make eco-views-update LAYOUT=compact`` rebuilds and checks them and copies
the five committed files into ``views/compact/``, and the derivative's
sign-off (signoff/kecapi_trg_compact.toml) compares the committed views with
the built ones.

Release 2.2
-----------

Release 2.2 changes one rule of the readout port, in metal, on both
layouts: bit 383 of a response is 1 only when the slot is valid and the
record's BX equals the requested 12-bit BX, so a requester can take the
valid bit alone as the answer to its request. Every other bit is as stored,
a slot that is not valid still returns six zero words, and REVISION reads
0x0202 in both layouts. The interface (Readout port) gives the rule and
what D = (requested BX - record BX) mod 4096 still tells. The result port,
latency, throughput and the APB map are unchanged.

The change was made with spare cells on the final database of each layout,
so every cell of release 2.0 and of the derivative keeps its master and
site, and the outline, pins and supply straps are those of the base layout.
Each layout's LEF is therefore the base layout's file byte for byte, and a
top that placed and routed release 2.0 or the derivative needs no change
to its floorplan, pin access or grid. The Liberty views change, because
``rdo_req_bx[11:8]`` now have setup and hold arcs to ``clk`` and a port
buffer each, and because the request register's clock now drives twelve
flops in place of eight and arrives about 23 ps later at SS.

========================== ============== ============== ============== ==============
readout inputs, hold need  frozen SS (ps) frozen FF (ps) compact SS     compact FF
========================== ============== ============== ============== ==============
release 2.0 and 2.1        218.5          123.8          209.0          123.8
release 2.2                247.7          134.8          234.9          133.9
margin to the mean arrival 79.2           40.5           40.7           20.1
========================== ============== ============== ============== ==============

The hold needs are the readout group of the view checks of ``make
bxmatch-views`` at ``b971bc0`` (``build/views-bxmatch/check/func_ss.rpt`` and
``func_ff.rpt``, and the same under ``build/compact/``), where the views
agree with flat timing within 0.2 ps. The margin is the mean clock arrival
at the block's registers (326.9 and 175.3 ps on the frozen outline, 275.6
and 154.0 ps on the derivative, from ``make insertion-delay``) less the
need, that is the hold margin that a top whose tree is balanced to the mean
keeps on these pins. The worst pins are ``rdo_req_bx[7:0]`` and
``rdo_req_bx[11:8]`` alike. The west inputs, outputs and APB pins moved by
under 1 ps.

The committed views are in ``views/bxmatch/`` and
``views/compact/bxmatch/``, with the five files of Hand-off under the same
names. At ``b971bc0``, ``make bxmatch-views`` (and ``LAYOUT=compact``)
writes the full set into ``build/views-bxmatch/`` and
``build/compact/views-bxmatch/``, and ``make bxmatch-views-update`` copies
the five. The spares that the change
uses, with their sites and nets, are listed in doc/spares_bxmatch.csv and
doc/spares_compact_bxmatch.csv (43 and 36 in use), and the REVISION cells in
doc/revision_ties_bxmatch.csv and doc/revision_ties_compact_bxmatch.csv,
where bit 1 is driven by its spare TIEHI.

Scan keeps its 16 chains, ports and modes, and the block now has 8,211
scan flops. The four new flops join chain 8, which grows from 539 to 543
flops and stays inverting, so a full shift takes 543 cycles in place of
540. The 49 other spare flops are on no chain.

Release 2.3
-----------

Release 2.3 changes how RECORD_COUNT and DROP_COUNT cross the two resets
(interface, APB registers): they read 0 during a core reset, and after an
APB reset they never show a snapshot taken before it. REVISION reads
0x0203 in both layouts. Nothing else at the ports changes.

The change uses three spare gates and REVISION bit 0's spare TIEHI on the
final database of release 2.2, so each layout's LEF is still its base
layout's file byte for byte. All new logic is on ``pclk``. The timing
figures of the view checks (``make status-views`` at ``b971bc0``) move by at most 0.5 ps
from release 2.2's, the largest on the APB scan output, and the readout
inputs' hold need is release 2.2's (table above).

The committed views are in ``views/status/`` and
``views/compact/status/``. At ``b971bc0``, ``make status-views`` (and
``LAYOUT=compact``) writes the full set into ``build/views-status/`` and
``build/compact/views-status/``, and ``make status-views-update`` copies
the five. doc/spares_status.csv and doc/spares_compact_status.csv list the
spares in use (46 and 39, release 2.2's and three more), and
doc/revision_ties_status.csv and doc/revision_ties_compact_status.csv the
REVISION cells, with bits 0 and 1 on their spare TIEHI. Scan is release
2.2's: no flop was added.

Release 2.4
-----------

Release 2.4 makes a core reset of any width clear RECORD_COUNT and
DROP_COUNT (interface, APB registers). REVISION reads 0x0204 in both
layouts. Nothing else at the ports changes, and the configuration
crossing, CORE_STATUS and the configuration's timing after either reset
are release 2.3's.

The change uses two spare scan flops on ``pclk`` on the final database of
release 2.3, so each layout's LEF is still its base layout's file byte for
byte. The two flops hang on ``pclk`` leaves, which moves the APB ports'
figures of the view checks (``make shortreset-views``) by up to 1.2 ps on
release 2.0's layout and 1.7 ps on the derivative. The block now has 8,213
scan flops. Both new flops join chain 15, the ``pclk`` chain, which grows
from 121 to 123 flops and stays inverting, so a full shift still takes the
543 cycles of chain 8. The test program needs chain 15's new order, which
can be traced in the netlist of ``make shortreset-views``. The 47 other
spare flops are on no chain.

The committed views are in ``views/shortreset/`` and
``views/compact/shortreset/``. ``make shortreset-views`` (and
``LAYOUT=compact``) writes the full set into ``build/views-shortreset/``
and ``build/compact/views-shortreset/``, and ``make
shortreset-views-update`` copies the five. doc/spares_shortreset.csv and
doc/spares_compact_shortreset.csv list the spares in use (48 and 41,
release 2.3's and two flops), and doc/revision_ties_shortreset.csv and
doc/revision_ties_compact_shortreset.csv the REVISION cells, with bit 2 on
its spare TIEHI and bits 0 and 1 back on their TIELO.
