First placement at LANES = 3
============================

This run took the first complete netlist (35,664 cells, 7,942 registers,
LANES = 3) with the functional constraints through floorplan, scan swap,
slice placement, scan stitching, global placement, resizing and detailed
placement at 1.0 GHz. It settled the outline, the pin plan, the SRAM band and
the slice geometry. The power grid and the SRAM positions were changed on the
way, as the power grid and routing trial records explain, and the figures
below are those of the final scripts.

Outline
-------

The core is sized so that the cells of the synthesized netlist and the six
SRAMs fill 56% of it, with the height 1.3 times the width. The cell area is
taken from the cell outlines, as the layout counts it:

=========================== ============
item                        value
=========================== ============
cells of the netlist        5,249 um2
six fakeram_256x64          4,213 um2
core at 56%                 16,897 um2
width, sqrt(area / 1.3)     114.01 um
height                      148.21 um
after snapping to the grid  113.994 x 147.960 um (2111 sites, 548 rows)
utilization, aspect         56.1%, 1.298
=========================== ============

The margin to the die edge is 1.08 um, four rows, which keeps the tracks of
every layer in step with the rows. Until the RTL is frozen the flow sizes the
core from each new netlist (CORE_UTILIZATION), and the outline of the frozen
netlist is then written into the settings.

The SRAM band is two columns of three macros in R0, 16.72 x 42 um each, with
the eastern column flush with the east core edge and the bottom row flush
with the south core edge. Flush here means less than one site away, because
each macro is moved onto the M4 and M5 tracks (2 nm from the east edge and
24 nm from the south edge in this run). Stacked macros stand 0.288 um apart.
The channel between the columns is 5.024 um, and the row halo of 2.7 um on
each side of a column removes the rows in it, so the channel holds wires
only. The band ends 127.7 um above the core origin, which leaves 21 um of
rows above it.

Pins
----

============ ================================= ===== =====================
edge         pins                              layer span (um)
============ ================================= ===== =====================
west         trk_*, vtx_* (271)                M4    51.6 to 148.4
west         jet_* (146)                       M4    1.7 to 49.2
east         res_valid, res_data[383:329] (56) M4    130.5 to 148.4
east         res_data[328:0] (329)             M6    1.7 to 127.0
south        presetn, pclk, apb_* (83)         M5    1.8 to 35.1
south        scan_*, rst_n (35)                M5    36.6 to 56.8
south        clk                               M5    58.09 (core middle)
south        rdo_* (81)                        M5    59.2 to 73.4
============ ================================= ===== =====================

Scan
----

After the floorplan, 7,938 flops were rebuilt as SDFH scan flops. The four
asynchronous stages of the two reset synchronizers stay plain. After a first
placement the flops were stitched into 15 chains of 521 or 522 flops on clk
and one chain of 121 flops on pclk. The chains keep the flops of one clock
net together, so the 16 chains change clock net only 95 times, against 3,083
times when they were stitched by location alone. The scan enable has a
buffer tree of 525 buffers and inverters, 15 levels deep.

Slices
------

The slice script placed 1,580 registers:

=================================== ===========================================
group                               registers
=================================== ===========================================
stage1_key_q to stage5_key_q        256, 272, 272, 144 and 24 of 288 each
each of the three lanes             204: operand_pt_a_q 14, operand_pt_b_q 14,
                                    ptprod_sum_q 27, ptprod_carry_q 21,
                                    ptprod_q 28, product_sum_q 38,
                                    product_carry_q 38, m2_q 24
=================================== ===========================================

Synthesis removes far more sorter bits than the inverted-index bits alone,
because only the six leading keys of the last stages are read. The empty rows
stay empty.

Results
-------

.. image:: img/place_lanes3.png
   :alt: Placement density of the placed design with the scripted slices highlighted


============================== ==========================
figure                         value
============================== ==========================
setup WNS / TNS at SS          +39.0 ps / 0 ps
cells placed, taps aside       38,750 (SLVT 3,152)
cell area                      6,057 um2
utilization with taps, SRAMs   61.2%
trial global route             10 gcell edges over the adjusted capacity, none short of tracks
static drop estimate           1.62% on VDD, 1.88% on VSS
floorplan check                33 passed, 0 failed
early sign-off                 PASS on placement, sdc, constrained and exceptions
============================== ==========================

The worst paths end in the lanes' first stage, and logic sets them, not
wire. This one passes the issue multiplexer and the phi wrap in 28 gates::

  Startpoint: u_gather.g_buffer[0].lead_q[2][24]$_DFF_P_
  Endpoint: u_mass.g_lane[0].u_lane.dphi_index_q[5]$_DFF_P_
       2    1.25   36.04   78.42   78.42 ^ ...lead_q[2][24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      19   11.13   62.88   47.95  595.48 ^ _59070_/Y (OA21x2_ASAP7_75t_SL)
                                889.85   data arrival time
                                928.89   data required time
                                 39.04   slack (MET)

Between runs with the same netlist and scripts but earlier grids and chain
orders, the placed WNS moved between +37 and +64 ps.

The placer put the units where the floorplan intends them, without regions. The
track sum is in the north-west (median at 5, 90 um), the pairing scan fills
the strip above the SRAM band (median at 43, 136 um), and the record and
readout registers line the west edge of the band, next to the SRAM pins. The
APB slave and the crossings sit on the west edge between the jet capture and
the track sum (median at 6, 53 um), not in the south-west corner, because the
jet capture fills the corner behind its pins. Their paths have nanoseconds to
spare, so no region was added.

The check on a faulty layout
----------------------------

A copy of the placed DEF with the first SRAM turned to R180 and jet_data[0]
moved to y = 120 um failed as it should (exit 1)::

  FAIL SRAM u_event_buffer.u_sram0.u_ram orientation: R180
  FAIL pin sides: 1002 pins, 1 misplaced {jet_data[0] on the west edge at (0.05, 120.00)}
  31 passed, 2 failed

Not checked
-----------

Hold is not judged before the clock tree, so the hold column of the run table
is empty for this run. The routing trial took the same scripts to GDS. The
slice registers are mostly SDFHx1 and cannot be resized, because the platform
bars SDF cells from the repairs. The scan enable tree was built by the
repairs for load and slew alone, because the functional constraints leave the
enable untimed. It is deep, up to 32 levels in some runs, though well inside
the 10 ns shift period. The drop figures rest on the placer's power estimate
and the typical SRAM view, so they are estimates.
