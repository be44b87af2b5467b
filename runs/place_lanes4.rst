Placement at LANES = 4
======================

LANES was raised to 4 after the first placement. This run took the
four-lane netlist (38,463 cells, 8,211 registers) through the same scripts as
the three-lane run, to see that the outline, the slice map and the scan
stitching follow the netlist without changes.

.. image:: img/place_lanes4.png
   :alt: Placement density at four lanes with the scripted slices highlighted

The core grows with the netlist, because the flow sizes it from the cells
until the RTL is frozen:

=========================== =================================================
item                        value
=========================== =================================================
cells of the netlist        5,619 um2
six fakeram_256x64          4,213 um2
core                        116.208 x 150.930 um (2152 sites, 559 rows)
utilization, aspect         56.1%, 1.299
=========================== =================================================

The lane bands are now four, each about 31 um tall, and the slice script
placed 1,784 registers: the same 968 sorter registers and 204 for each lane.
The chains hold 539 or 540 flops on clk and 121 on pclk, and change clock
net 99 times in all.

============================== ==========================
figure                         value
============================== ==========================
setup WNS / TNS at SS          +43.5 ps / 0 ps
cells placed, taps aside       41,427 (SLVT 1,753)
cell area                      6,432 um2
utilization with taps, SRAMs   61.0%
trial global route             5 gcell edges over the adjusted capacity, none short of tracks
scan enable tree               548 buffers and inverters, 14 levels
floorplan check                33 passed, 0 failed
============================== ==========================

The worst path again ends in a lane's first stage
(u_mass.g_lane[1].u_lane.dphi_index_q[6], +43.5 ps).

This netlist was synthesized in the layout's own build folder from the
committed RTL, ahead of the project's own synthesis, so the figures will move
a little when that netlist arrives. Hold and routing were not run at four
lanes.
