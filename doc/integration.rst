Integration notes
=================

``kecapi_trg`` is delivered as one hard macro with its GDS, LEF, Liberty
views at the slow and fast corners, the final netlist, SPEF and the SDC of
each mode (``make views``). This page gives what the correlator top needs to
place, connect and time it.

Placement and connection
------------------------

The macro is a rectangle 1.3 times as tall as it is wide. Pins follow the
data flow: the track, vertex and jet streams on the west edge (tracks and
vertex in the northern two thirds, jets in the southern third), the result
record on the east edge, and the readout port, APB, clocks, resets and scan
on the south edge. Signals use M1 to M7 and M8 carries the block's mesh, so
the top can route over the macro only on M9, between the supply straps. The
supply pins are the full-height M9 straps of the macro's own mesh (VDD and
VSS). M9 is the top routing layer, so the top must join them with M9 straps
of its own that run on the same tracks and overlap them. This connection has
not yet been shown in a test top: the grid generator of a trial top stopped
its M9 straps at the block's edge and left the block's supplies unconnected.

The track and jet finders should abut the west edge, because the input
budget of 350 ps leaves little for wire. The result record has 400 ps to
the global trigger.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/views/``
from the flow's final database and GDS. They are built for each layout and
never committed.

============================== ==============================================
file                           content
============================== ==============================================
``kecapi_trg.gds``             layout as merged by the flow, top cell
                               ``kecapi_trg``
``kecapi_trg.lef``             abstract, 118.373 um by 153.237 um
``kecapi_trg.v``               final netlist, without fill, decap and tap cells
``kecapi_trg.spef``            parasitics extracted from the routed layout
``kecapi_trg_func_ss.lib``     timing view, functional mode, slow corner
``kecapi_trg_func_tt.lib``     timing view, functional mode, typical corner
``kecapi_trg_func_ff.lib``     timing view, functional mode, fast corner
``kecapi_trg_shift_*.lib``     timing views of scan shift mode, same corners
``kecapi_trg_func.sdc``        constraints of the functional mode
``kecapi_trg_shift.sdc``       constraints of scan shift mode
============================== ==============================================

The abstract has the signal pins on the edges (west on M4, east on M4 and
M6, south on M5) and VDD and VSS as the full-height M9 straps of the block's
mesh, 1.6 um wide on a 10.8 um pitch, with VSS at x = 2.28 um and VDD at
x = 5.48 um. M1 to M8 are obstructed over the whole block. The top's router
reaches the edge pins through the obstruction. The macro origin must lie on a multiple of 0.192 um in x and y,
so that the M4, M5 and M6 pins sit on the top's tracks (pitches of 0.048 um
and 0.064 um). A placement at 60 um, which is off the M6 grid, left the
router of a test top without an access point on the M6 pins (DRT-0073). At
57.6 um the same test top routed all 1,002 pins with no violation.

Each Liberty view holds one cell, ``kecapi_trg``, in a library named after
its mode and corner (``kecapi_trg_func_ss``). It is written in a session
that has only that corner's cell libraries loaded, and the SRAM has its
typical view at every corner, so figures on SRAM paths are estimates. The
input driver of the SDC is left out, because the model would count it into
every arc from ``clk``, and clock uncertainty is left out as well, since the
top adds its own. The setup and hold checks include the block's 5% derates
but the clock-to-output arcs do not, so the top must derate the macro's
delays as it derates any cell (``set_timing_derate -early 0.95 -late 1.05``).
The views carry the insertion delay of ``clk`` and ``pclk`` as clock-tree
arcs, which the top's tree is balanced against.

The platform's extraction rules hold a single RC model, so the one SPEF
serves every corner. The SDC files are the committed ones. They source the
sign-off command's procedures in ``/opt/signoff/sdc.tcl`` for the mean clock
arrival and expect ``::clock_tree_built`` to be 1 once a tree is built.

The target checks its own results, and the reports are in
``build/views/check/``. The LEF is read in OpenROAD and its pins are held
to their edges and layers and compared with the Liberty ports. Each Liberty
view is timed in OpenSTA in a wrapper and compared with flat timing of the
netlist and SPEF at the same corner, with zero port delays and the 5%
derates. A view may be up to 10 ps more pessimistic than flat timing and
never more than 3 ps less. The shift views are compared with flat timing
that leaves ``scan_en`` and ``scan_mode`` free, because OpenSTA passes no
clock through a clock gate whose test enable is held at 1.

Clocks and resets
------------------

``clk`` (1.0 GHz) and ``pclk`` (100 MHz) are asynchronous. The top must
treat every path between them as a crossing. Inside the block all crossings
pass two-flop synchronizers or are qualified by one. ``rst_n`` and
``presetn`` may be asserted asynchronously. Each is synchronized in its own
domain, and the top needs no reset sequencing between them: either may be
reset alone while the other runs.

``clk`` enters at the middle of the south edge. Port budgets count from the
mean clock arrival at the block's registers, which the Liberty view reports
as its clock latency. The top's tree should be balanced to that latency.

Readout requester
-----------------

The readout requester must be in the core's clock and reset domain, since a
core reset ends a response at once. A requester that counts crossings itself
should count from the first track start-of-event after the core reset,
which is BX 0. The response's BX field is compared with the request as
(requested BX - record BX) mod 4096 (doc/interface.rst).

Test
----

In scan shift both clocks run at 100 MHz with ``scan_mode`` and ``scan_en``
at 1. There are 16 chains, chain 15 on ``pclk`` and chains 0 to 14 on
``clk``. The scan flops have an inverting output, so the test program must
use the chain polarity written in the chain report of the build
(``scan_chains.txt`` in the flow's results folder). ``scan_mode`` must be 0 in functional
operation, because it replaces the synchronized resets by the raw reset
ports.

Power
-----

The IR-drop limit of the specification (3% per rail) covers the block alone,
with each SRAM counted at 4 mW. The top's own drop comes on top of it and
must be budgeted there.
