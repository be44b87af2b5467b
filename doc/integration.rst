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
on the south edge. Signals use M1 to M7, so the top can route over the macro
on M8 and M9 only. The supply pins are the M9 straps of the macro's own mesh
(VDD and VSS), which the top's grid joins from above.

The track and jet finders should abut the west edge, because the input
budget of 350 ps leaves little for wire. The result record has 400 ps to
the global trigger.

Clocks and resets
-----------------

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
(``build/.../scan_chains.txt``). ``scan_mode`` must be 0 in functional
operation, because it replaces the synchronized resets by the raw reset
ports.

Power
-----

The IR-drop limit of the specification (3% per rail) covers the block alone,
with each SRAM counted at 4 mW. The top's own drop comes on top of it and
must be budgeted there.
