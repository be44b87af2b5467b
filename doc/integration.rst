Integration notes
=================

``kecapi_trg`` is one hard macro in ASAP7, 118.373 um wide and 153.237 um
tall, with 1,002 signal pins on its west, east and south edges and its
supplies on M9. The streams come in on the west edge, the result record
leaves on the east edge, and the readout port, APB, clocks, resets and scan
sit on the south edge. This page gives what the correlator top needs to
place, connect, time and test it, and the files it gets for that. It
describes release 1.2, the layout of the stage eco_revision of
``flow/eco`` (flow variant ``rev``), whose outline, pins and supplies are
those of release 1.0. Unless a figure names another source, it was measured
on the committed LEF abstract or on the views that ``make rev-views`` writes
from that layout, whose scripts are those of commit ``65efb1f`` (the
clean-clone build of the release commit gave the same layout, run record
"Release 1.2"). Where release 1.1 differs, its figure is given beside.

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
detail on M2 to M7. At commit ``40a8785`` all 1,002 nets were routed with 0
violations, and the macro at (57.6, 57.6) um or at x = 60 um gave the same
result, since 60 um is a multiple of 0.048 um. At y = 60 um the origin is
off the M6 grid (60 / 0.064 = 937.5), the 323 M6 pins of the east edge lie
half a track off, and the router stops with no access point for them
(DRT-0073).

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

The test passes only if every check below passes. At commit ``f3a47ef`` it
gave:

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
The top's own grid must still be checked for connectivity into the macro
before it is signed off.

The specification allows the block a static drop of 3% of the supply on
each rail at the power of the sign-off workload, 49.9 mW at TT. In it each
SRAM counts about 6.8 mW, the 2.8 mW that its typical view gives on the
workload plus 4 mW that the sign-off limits add to every SRAM. The whole
sign-off run of release 1.2 (run record "Release 1.2") measured 0.42% on VDD
(0.41814%) and 0.40% on VSS (0.40271%), as for releases 1.0 and 1.1, with
the M9 straps held at the supply over their whole length. That is the
share the block takes of the chip's limit, and the top's own drop up to the
straps comes on top of it. The worst points are at the SRAMs, so the figure
rests on their estimated power.

Clocks
------

``clk`` (1.0 GHz) and ``pclk`` (100 MHz) are asynchronous, and the top must
treat every path between them as a crossing. Inside the block every crossing
passes a two-flop synchronizer or is qualified by one. ``clk`` enters at the
middle of the south edge and ``pclk`` near its west end.

The insertion delay below was measured in OpenSTA on the netlist and SPEF of
``make rev-views``, one corner a session, from the clock pin with no input
slew and no derate. The registers' figures are the late rise arrival at their
clock pins. The Liberty views carry the same tree as clock-tree arcs
(``min_clock_tree_path`` and ``max_clock_tree_path``), whose first table
entry is given for comparison.

===== ====== ======================= ================= ===================
clock corner registers, min / mean   SRAM clock pins   Liberty arcs,
             / max (ps)              (ps)              min / max (ps)
===== ====== ======================= ================= ===================
clk   SS     274.0 / 282.2 / 295.7   280.3 to 290.7    257.9 / 295.7
clk   FF     151.9 / 158.5 / 166.1   156.3 to 162.4    144.8 / 166.1
pclk  SS     144.8 / 146.9 / 147.7   none              140.2 / 147.7
pclk  FF      81.6 / 83.1 / 83.8     none               78.9 / 83.8
===== ====== ======================= ================= ===================

``make insertion-delay`` prints the registers' and SRAMs' columns from the
views (``VIEWS_DIR=build/views-rev`` for this release).

Release 1.2 rerouted no clock net, and the figures of ``clk`` are those of
release 1.1. Some of the APB read data nets that it rerouted ran beside the
root net and the first branch of the ``pclk`` tree, which lost part of their
coupling capacitance (``clknet_0_pclk`` went from 6.64 to 6.52 fF). The
registers of ``pclk`` therefore arrive 0.2 to 0.5 ps earlier than in
release 1.1, whose figures were 145.3 / 147.3 / 148.1 ps at SS and
81.8 / 83.3 / 84.1 ps at FF, with Liberty arcs of 140.6 / 148.1 ps and
79.2 / 84.0 ps.

From release 1.1 the SRAM clock pins arrive with the registers around them
(specification, Clock tree). Its ECO moved the SRAM clock buffers off three
upper tree nets, so the registers of ``clk`` arrive up to 2 ps earlier than
in release 1.0, whose figures were:

===== ====== ======================= ================= ===================
clock corner registers, min / mean   SRAM clock pins   Liberty arcs,
             / max (ps), 1.0         (ps), 1.0         min / max (ps), 1.0
===== ====== ======================= ================= ===================
clk   SS     274.0 / 284.1 / 298.0   172.1 to 316.4    166.9 / 316.3
clk   FF     152.5 / 159.6 / 168.0    96.5 to 175.2     93.5 / 175.2
===== ====== ======================= ================= ===================

That ECO left ``pclk`` as it was. The Liberty arcs of ``clk`` span the
earliest and the latest clock pin of the block, registers and SRAMs
together. The top's tree should be balanced to the registers' mean, 282 ps
at SS and 159 ps at FF, because the port budgets count from it.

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
column of the functional reports at SS and FF that ``make rev-views``
writes (``build/views-rev/check/func_ss.rpt`` and ``func_ff.rpt``), where
each agrees with flat timing of the netlist within 5.3 ps.

=============== ============ ================ ================
group           figure       SS (ps)          FF (ps)
=============== ============ ================ ================
west inputs     setup, hold  -43.0, 193.8     -45.9, 118.4
readout inputs  setup, hold  -7.1, 170.4      -15.9, 108.3
APB inputs      setup, hold  800.8, 70.7      363.8, 47.3
result outputs  late, early  634.3, 384.8     324.6, 208.2
readout outputs late, early  492.6, 362.4     258.0, 197.7
APB outputs     late, early  352.0, 270.9     181.4, 143.7
=============== ============ ================ ================

Against release 1.1 only the APB figures moved by more than 0.1 ps. The
APB inputs need 10.4 ps more setup at SS and 5.5 ps more at FF (790.4 and
358.3 ps in release 1.1). The worst of their paths starts at
``apb_paddr[11]`` and passes the OR of ``apb_paddr[11:8]`` in the address
decode. That OR now also drives a NOR of the REVISION decode (see Spare
cells), so its output carries 10.5 fF instead of 8.5 fF and switches later.
Their hold need fell by 0.4 ps at SS
and 0.2 ps at FF (71.1 and 47.5 ps), as much as ``pclk`` moved. The APB
outputs leave 1.9 ps earlier at SS and 1.0 ps at FF (353.9 and 182.4 ps).
The worst of them is ``apb_pslverr``, whose register output net lost its
coupling to a rerouted net and whose clock arrives earlier. The west inputs'
setup at FF, the readout outputs' late delay at FF and the APB outputs'
early delay at FF moved by 0.1 ps (-45.8, 257.9 and 143.8 ps).

Release 1.1 had added 9.8 ps to the setup need of the west inputs at SS
against release 1.0 (-52.8 ps then), because its hold repair put delay
cells on some of their paths, and moved every other figure by 6 ps or
less, mostly with the earlier register clock.

A negative setup need means that the data may arrive that long after the
edge at the pin, because the registers are clocked later. The large hold
needs are the same insertion delay seen from the other side. Each is below
the registers' mean arrival at its corner, so a top whose tree is balanced
to that mean keeps the difference as hold margin.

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
core reset asserted            The event pipeline, slot grid, BX counter, slot-valid register,
                               status counters and readout port are cleared, and a response in
                               progress ends at once. Streams are ignored and
                               ``rdo_req_ready`` is low. SRAM contents are kept but marked
                               not valid.
core reset released            A few ``clk`` cycles later the synchronizer releases,
                               ``rdo_req_ready`` rises and a request is taken. Stream beats
                               are taken, and the first ``trk_sof`` with ``trk_valid``
                               anchors BX 0. The core asks for the configuration again by
                               itself, and events are dropped until it has arrived.
APB write during a core reset  Completes without waiting, and the shadow takes the value.
APB reset                      The APB registers return to their defaults, which are sent to
                               the core and used from its next track start after they arrive.
                               The core keeps running.
APB reset released             A transfer is taken normally. A configuration write may wait
                               (``apb_pready`` low) while the defaults are being sent.
============================== =============================================================

A configuration write reaches the core at most 4 ``pclk`` periods plus 4
``clk`` periods after it completes. The readout requester must be in the
core's clock and reset domain, since a core reset ends a response at once.
A requester that counts crossings itself should count from the first track
start-of-event after the core reset, which is BX 0, and compare the
response's BX as (requested BX - record BX) mod 4096.

Test
----

Every register but the two asynchronous stages of each reset synchronizer
is a scan flop, 8,207 in 16 chains from ``scan_in[k]`` to ``scan_out[k]``.
ASAP7's scan flop has only an inverted output, so a chain inverts when its
flops and the inverters on it add up to an odd number. The table gives each
chain as the flow's chain report and the scan shift check on the routed
netlist (``make scan-shift-sim``) found it.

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
Clock gates are held open by their test enable on ``scan_en``. With
``scan_mode`` at 1 the raw reset ports replace the synchronized resets, so
the tester must hold ``rst_n`` and ``presetn`` steady while the chains
shift. In functional operation ``scan_mode`` and ``scan_en`` must both be 0.
The chain order can be traced in the netlist of ``make rev-views``. The 43
spare flops are on no chain, and release 1.2 uses none of them (see Spare
cells).

SRAM estimates
--------------

The six ``fakeram_256x64`` SRAMs have a typical view only, which stands in
at every corner with twice the cells' derate (10%). These figures rest on it:

* the setup and hold slack at SS and FF of the paths into and out of the
  SRAMs inside the block;
* the clock pin loads of the SRAMs in the clock tree;
* the power, where 40.9 mW of the 49.9 mW on the workload at TT is SRAM
  power (whole sign-off run of release 1.2): 24 mW added by the sign-off
  limits, 16.1 mW of clock pin energy that the view charges on every clock
  edge, enabled or not, and 0.8 mW of other pins and leakage
  (runs/power_breakdown.rst);
* the IR drop, whose worst points are at the SRAMs.

No port path passes through an SRAM, since every input is registered and
every output leaves a register, so the Liberty views' port figures do not
depend on the SRAM view.

Spare cells
-----------

The block holds 430 spare cells in 43 groups spread over the standard-cell
area, added in release 1.1: in each, two inverters, two buffers, a NAND2, a
NOR2, an AO21, an AO22 (in place of a multiplexer, which the library lacks),
a scan flop and a tie-low cell that holds all their inputs at 0. Their names
begin with ``spare_``. doc/spares.csv lists each with its master and site
and marks those in use with their output nets (``make spares-table`` writes
it), and the specification (Floorplan, Spare cells) says how a metal-only
change uses them.

Release 1.2 uses 32 of them, in eight groups near the APB read data
registers, for the read-only REVISION register at 0x02C (interface, APB
registers), which reads 0x0102 and has no flop of its own. They decode a
read of 0x02C from nets of the existing address decode and OR the value
into the D pins of the read data registers and the error flag. No spare
drives a port. The APB inputs reach the spares in use, but only on paths
that end at those registers, and the APB figures under Port budgets include
them. The other 398 spares do not
change the views: their outputs are free and no port reaches them.

Hand-off
--------

The LEF abstract and the Liberty views of both modes at SS and FF are
committed in ``views/``, those of release 1.2. Each begins with a line that
marks it as written by ``make views``, and none carries a date, a path or a
tool version, so a rebuild of the same layout gives the same file. The LEF
is byte for byte that of release 1.0, and only the Liberty views changed
against release 1.1, in their APB timing.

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
its mode and corner (``kecapi_trg_func_ss``). ``make rev-views`` writes
these and the rest of the views of the release 1.2 layout into
``build/views-rev/``. ``make eco-views`` still writes those of release 1.1
into ``build/views-eco/``, and ``make views`` those of the base layout
(release 1.0) into ``build/views/``.

=================================== ==============================================
file in ``build/views-rev/``        content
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

Each Liberty view is written in a session of its own, with only its
corner's Liberty loaded and from its mode's SDC without the input driver
(``flow/views_timing.tcl``), so that no corner's delays reach another's view
and no driver cell is counted into the arcs. The clock-to-output arc of
``res_valid``, for instance, starts at 229.8 ps in ``kecapi_trg_func_ff.lib``
and at 433.4 ps in ``kecapi_trg_func_ss.lib`` (first table entry).

``make views`` checks what it writes. The LEF is read in OpenROAD, and its
pins are held to their edges and layers and compared with the Liberty ports.
Each Liberty view is timed in OpenSTA in a wrapper and compared with flat
timing of the netlist and SPEF at the same corner, with zero port delays and
the 5% derates. A view may be up to 10 ps more pessimistic than flat timing
and never more than 3 ps less. After a layout change, ``make
rev-views-update`` rebuilds and checks the views of the release 1.2 layout
and copies the five committed files into ``views/``. It must be run before
sign-off, whose rebuilt check (in signoff/kecapi_trg_rev.toml) compares the
committed views with the built ones.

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
