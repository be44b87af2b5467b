Timing and power analysis
=========================

The routed four-lane layout of commit ``e31e185`` was examined for hold at FF,
the worst setup paths at SS, the power figure and the SRAM clock. The figures
come from the whole sign-off run at e31e185, which gave SIGNOFF PASS (29
checks passed, five not applicable). Where we needed more paths than its
reports hold, we ran our own timing sessions in OpenROAD on the run's database
with its parasitics, effective constraints and libraries, one corner at a
time. Those sessions gave the run's worst slacks exactly (+35.22 and +20.20 ps
at SS, +308.41 and +5.46 ps at FF, func). The earlier whole run of the
identical layout gave the same slack at every endpoint in both modes at all
three corners, and the same power for every instance.

Hold at FF
----------

Both modes report the same hold paths, because hold does not depend on the
period and the scan input checks are timed in both. The worst six, in ps:

================== =================================== ==================================== ===== ======= ====
block              start                               end (SI)                             slack capture data
================== =================================== ==================================== ===== ======= ====
port, pclk         ``scan_in[15]``                     ``u_apb_regs.apb_pready``            +5.46 +10.9   31.6
``u_pair_scan``    ``g_pipe[2].stage_valid[11]``       ``g_pipe[1].stage_valid[0]``         +8.86 +29.0   32.1
``u_event_buffer`` ``response[203]``                   ``response[259]``                    +9.18 +24.9   31.3
``u_jet_capture``  ``g_quarter[1].entry_q[3][2]``      ``g_quarter[1].entry_q[2][2]``       +9.24 +28.1   32.8
``u_pair_scan``    ``g_pipe[0].g_bit[7].remainder[3]`` ``g_pipe[0].g_bit[7].divisor[17]``   +9.32 +26.0   29.6
``u_pair_scan``    ``g_pipe[0].g_bit[10].divisor[0]``  ``g_pipe[0].g_bit[10].remainder[0]`` +9.39 +25.2   29.3
================== =================================== ==================================== ===== ======= ====

In ``u_pair_scan``, ``g_pipe[i]`` stands for ``g_pipe[i].u_divider`` and
``g_bit[j]`` for ``g_bit[j].g_lower_bit.g_remainder``. "Capture" is how much
later the capture clock arrives than the launch clock (early launch, late
capture), and "data" runs from the launch clock pin to the end.

Every register path here is a scan step: QN feeds the next flop's SI
directly, and that flop sits on another leaf. Its clock comes 24 to 29 ps
later, of which pessimism removal gives back 20 to 22 ps, and after 10 ps of
hold uncertainty and a 5 to 7 ps hold time, the 30 ps clock-to-output leaves
about 9 ps. The port path is the scan input of chain 15. Its minimum input
delay is 0 at the reference register of the port budgets, its data pass one
input buffer, and its flop is clocked 10.9 ps after that reference, with
nothing given back because the reference is not on its clock path::

                    0.0116    0.0011    0.0805 ^ u_apb_regs.shadow[41]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0000    0.0805 v input external delay
     1    5.1654    0.0176    0.0084    0.0889 v scan_in[15] (in)
     1    3.0634    0.0099    0.0222    0.1111 v input369/Y (BUFx4_ASAP7_75t_R)
                    0.0103    0.0010    0.1121 v u_apb_regs.apb_pready$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
                    0.0123    0.0008    0.0914 ^ u_apb_regs.apb_pready$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0100    0.1014   clock uncertainty
                              0.0000    0.1014   clock reconvergence pessimism
                              0.0053    0.1066   library hold time
                                        0.0055   slack (MET)

No SRAM pin is among them. The worst SRAM pin is ``wd_in[51]`` of SRAM 2
at +23.24 ps, against the 50 ps hold time of the typical view, and SRAM 2
has the latest clock of the six (see SRAM clock). The repair leaves many
endpoints just above its margin: of 17,303 hold endpoints at FF, 17 are
under 10 ps, 145 under 12 ps and 2,444 under 15 ps.

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

The flow repairs hold after the tree and again after global routing, at both
corners, with ``HOLD_SLACK_MARGIN = 10`` (ps, on top of the 10 ps hold
uncertainty). The repair after global routing ended at +10.0 ps on the
global-route estimate, and nothing repairs after detailed routing. The final
report then reads +9.36 ps (clk) and +6.10 ps (pclk) at the fast corner. We
repeated the flow's view of the fast corner (its SPEF, constraints and
libraries) in a session of our own, which gave the report's slacks to within
0.05 ps, and then swapped in sign-off's constraints and libraries. Slack in
ps:

==================================== ========== ======================= ========
endpoint (SI)                        flow final flow SPEF, sign-off SDC sign-off
==================================== ========== ======================= ========
``u_apb_regs.apb_pready``            +6.13      +5.73                   +5.46
``g_pipe[1].stage_valid[0]``         +9.41      +9.41                   +8.86
``u_event_buffer.response[259]``     +9.61      +9.61                   +9.18
``g_quarter[1].entry_q[2][2]``       +9.85      +9.85                   +9.24
``g_pipe[0].g_bit[7].divisor[17]``   +9.49      +9.49                   +9.32
``g_pipe[0].g_bit[10].remainder[0]`` +9.37      +9.37                   +9.39
``u_apb_regs.shadow[41]``            +12.00     +12.00                  +11.77
==================================== ========== ======================= ========

Sign-off reads at most 0.67 ps less than the flow on these paths. Up to 0.61
ps comes from sign-off's own extraction. On the port path another 0.40 ps
comes from the constraints, whose input delay counts from another reference
register (``u_apb_regs.shadow[41]`` at sign-off, ``u_apb_reset.reset_hold`` in
the flow). The sign-off command's notes on closing (ASAP7) warn that a stock
final report, which reads the SPEF once, was 6 ps off at the fast corner. That
does not apply here. The flow's corner report already reads the SPEF for each
corner, and the stock report gives the same slack (+9.36 and +6.10 ps against
+9.4 and +6.1 ps).

The margin was spent between the global-route estimate and the routed
layout, within the flow's own figures: at least 3.9 ps on the port path
(+10.0 to +6.1 ps) and about 0.6 ps on the scan steps. Nothing needs to
change to pass. If FF should keep 10 ps at sign-off, the change the paths
support is a larger margin for the repair after global routing, about 15 ps,
to cover the port path's loss and the extraction gap. That was not tried,
and its cost in hold buffers is not known.

Setup at SS
-----------

The ten worst setup endpoints in func at SS all start at the lane issue
counter ``u_mass.step_q`` and end in the lanes
(``u_mass.g_lane[i].u_lane``):

==== ============= ============================= ===== ===== ==== ======= ===== ====
path start         end                           slack cells wire fan-out skew  CRPR
==== ============= ============================= ===== ===== ==== ======= ===== ====
1    ``step_q[2]`` ``g_lane[0] dphi_index_q[6]`` 35.2  26    1.0% 38      -50.5 25.6
2    ``step_q[1]`` ``g_lane[0] deta_index_q[1]`` 38.1  21    1.5% 39      -50.3 25.6
3    ``step_q[2]`` ``g_lane[0] dphi_index_q[3]`` 38.2  26    0.9% 38      -50.5 25.6
4    ``step_q[2]`` ``g_lane[0] dphi_index_q[2]`` 38.7  26    0.9% 38      -50.5 25.6
5    ``step_q[2]`` ``g_lane[2] dphi_index_q[3]`` 40.8  27    0.8% 38      -52.7 18.8
6    ``step_q[2]`` ``g_lane[2] dphi_index_q[4]`` 41.1  26    0.8% 38      -52.7 18.8
7    ``step_q[2]`` ``g_lane[0] dphi_index_q[5]`` 42.4  26    0.9% 38      -50.5 25.6
8    ``step_q[2]`` ``g_lane[0] dphi_index_q[1]`` 43.1  26    1.0% 38      -50.5 25.6
9    ``step_q[2]`` ``g_lane[0] dphi_index_q[0]`` 43.4  26    1.0% 38      -50.6 25.6
10   ``step_q[2]`` ``g_lane[0] dphi_index_q[4]`` 45.4  27    0.9% 38      -50.5 25.6
==== ============= ============================= ===== ===== ==== ======= ===== ====

Slack, skew and CRPR are in ps. "Cells" counts the cells between the two
registers, "wire" is the interconnect share of the data path delay (a wire's
load on its driver counts as cell delay), "fan-out" is the largest on the
path, and "skew" is the capture clock arrival less the launch clock arrival.

All ten have the same shape. The counter is buffered out to the lanes'
operand selects with fan-outs of 34 to 39, and on path 1 an INVx2 drives 22
loads at 98 ps of slew. The select takes 220 to 310 ps from the counter's
output. The phi difference, its wrap-around fold and the index then take
about 600 ps of adder and compare logic (on path 2, the eta difference is a
ripple of eight FAx1 carries). The counter also sits four leaf buffers deep,
while the lane registers hang behind their stage clock gate, so the capture
clock comes 50 ps before the launch clock and pessimism removal gives back
19 to 26 ps of it. From our SS session, path 1::

     9   11.06   25.57   48.08  318.35 ^ clkbuf_leaf_52_clk/Y (BUFx12_ASAP7_75t_R)
     1    0.63   21.28   60.90  381.09 ^ u_mass.step_q[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    38   28.06   43.30   33.82  428.08 v rebuffer1087/Y (BUFx6f_ASAP7_75t_SL)
    34   22.43   64.54   49.48  480.52 v rebuffer1089/Y (BUFx3_ASAP7_75t_SL)
    22   18.04   98.32   44.57  558.76 ^ rebuffer3640/Y (INVx2_ASAP7_75t_SL)
     7    3.83  113.94   95.52  969.13 v _64847_/SN (FAx1_ASAP7_75t_SL)
                 11.31    0.03 1207.80 ^ u_mass.g_lane[0].u_lane.dphi_index_q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                 28.32    1.94 1269.70 ^ u_mass.g_lane[0].u_lane.dphi_index_q[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                        -30.00 1239.70   clock uncertainty
                         25.64 1265.34   clock reconvergence pessimism
                                 35.22   slack (MET)

If the clock were raised, slack would fall by the change of period while
the 30 ps uncertainty stays, so at SS 11 endpoints would fall short at
1.05 GHz, 266 at 1.1 GHz and 1,992 at 1.2 GHz (analysis only). The first
thing to try would be a copy of the step counter in each lane, or a decoded
select register per lane, so that the select fan-out is paid a cycle
earlier, together with a launch clock for the counter nearer the lanes' own
and a faster adder for the eta and phi differences. At 1.1 GHz the sorter's
first two compare-exchange stages (105 endpoints), the lanes' cosh-minus-cos
product (35) and the fan-out of the track start and valid flags into the
track gate (37) would follow, and at 1.2 GHz the pair scan's dividers.

Power
-----

The power check runs the workload on the routed netlist at TT, with the
activity of all 181,349 pins, and reports:

================ ===== =======================================
figure           mW    made of
================ ===== =======================================
internal         22.04 Liberty, of which SRAMs 16.15
switching        2.97  Liberty, of which SRAMs 0.02
leakage          0.82  Liberty, of which SRAMs 0.77
sum of the three 25.84 every instance by its Liberty view
clock network    2.17  clock buffers and clock gates
sequential       4.11  registers
combinational    2.61  the rest
macro            40.94 6 x 2.82 by Liberty, and 6 x 4.00 added
total            49.84 25.84 + 24.00
================ ===== =======================================

Each SRAM's typical view gives it 2.82 mW on the workload: 2.69 mW is the
clock pin's internal energy (1.345 pJ an edge at 1 GHz) and 0.13 mW is
leakage. The limits file's ``macro_mw.fakeram_256x64 = 4.0`` is added to
each SRAM instance on top of that, not put in its place, so each SRAM counts
6.82 mW. The 24 mW go into the total and the macro figure, but into none of
internal, switching and leakage. The drop analysis is given the same power
for each instance (6.82 mW on each SRAM, 49.84 mW in all), so the 4 mW
enters both the power figure and the drop, and the worst drop lies at the
SRAMs::

  PASS  power        4 of 4 items passed, 2123 s
          note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  total     49.84 mW on the run test=workload, mode func, corner TT
  drop/VDD  0.41814 % (at most 3), 2.93 mV at u_event_buffer.u_sram0.u_ram (87.176, 22.272)
  drop/VSS  0.40271 % (at most 3), 2.82 mV at u_event_buffer.u_sram1.u_ram (87.176, 64.176)

The statement that each SRAM is counted at 4 mW was therefore wrong. The
specification (Power grid) and the whole sign-off record now say that each
SRAM counts with the power of its typical view on the workload (about
2.8 mW) plus the 4 mW that the sign-off limits add to every SRAM instance,
about 6.8 mW each and 41 mW for the six of the block's 49.8 mW, in the power
figure and in the drop analysis alike.

SRAM clock
----------

The clock tree stage takes the SRAM clock pins off the clock before the tree
is built, and afterwards gives each SRAM a copy of the leaf buffer nearest to
its clock pin, fed from that buffer's input net and placed 2 um west of the
pin before legalization. On the routed layout at SS, with each arrival taken
as the mean of early and late arrival, as for the registers' mean of
292.5 ps:

==== ======= ======================= ================== ====================== ======== ======= =======
SRAM buffer  copy of                 its loads          fed from               distance arrival to mean
==== ======= ======================= ================== ====================== ======== ======= =======
0    BUFx12f ``clkbuf_leaf_37_clk``  2 gates, 3 buffers ``clknet_leaf_5_clk``  4.5 um   252.3   -40.2
1    BUFx6f  ``clkbuf_leaf_1_clk``   1 gate             ``clknet_2_0__f_clk``  4.0 um   186.6   -105.9
2    BUFx6f  ``clkbuf_leaf_119_clk`` 12 registers       ``clknet_6_64__f_clk`` 3.7 um   324.1   +31.6
3    BUFx12f ``clkbuf_leaf_37_clk``  2 gates, 3 buffers ``clknet_leaf_5_clk``  29.3 um  256.8   -35.7
4    BUFx6f  ``clkbuf_leaf_1_clk``   1 gate             ``clknet_2_0__f_clk``  29.4 um  193.1   -99.5
5    BUFx24  ``clkbuf_leaf_32_clk``  7 gates            ``clknet_3_5__f_clk``  5.0 um   214.7   -77.9
==== ======= ======================= ================== ====================== ======== ======= =======

Arrivals are in ps, and the distance runs from the buffer's origin to the
SRAM's clock pin. The search for leaves counts a clock gate as a sink,
because it is a sequential cell, so only SRAM 2's buffer copies a buffer
that drives registers. The others copy buffers that drive clock gates and
stand a clock gate and one or more buffers ahead of the registers.
``clkbuf_leaf_1_clk`` is only three buffers below the root. The buffers of
SRAMs 3 and 4 were legalized west of the western column, because the
channel has no rows. The registers of clk arrive between 305.5 and 332.3 ps
late, and those whose data reach an SRAM at 314 to 322 ps late on average,
so the SRAMs are not clocked with the flops that feed them. The record
Clock tree, routing and finish (section Fix) says that the SRAMs see about
the leaf latency, which holds within 40 ps only for SRAMs 0, 2 and 3. The paths into the SRAMs keep at least +166 ps
of setup slack at SS (SRAM 1, the earliest) and +23 ps of hold slack at FF
(SRAM 2, the latest), and the paths out of them +581 ps and +79 ps at SS.
The specification's clock tree section now describes what was built.

Not checked
-----------

The SRAMs have typical views only, so their paths, power and drop are
estimates. The flow records only the worst hold slack after its global-route
repair, so the routing loss on each path is a lower bound. The larger hold
margin and the changes named for a faster clock were not tried, and the
endpoint counts for a faster clock shift today's slack by the change of
period on this layout. The activity comes from a run without cell delays,
so glitch power is left out.
