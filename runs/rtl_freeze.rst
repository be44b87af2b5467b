RTL freeze
==========

The RTL is frozen at commit ``3dcdd26`` (the last change to ``rtl/`` moved
shared constant functions into the package and left the netlist
byte-identical). From here on an RTL change needs a reason from a report, a
review or a failing test, written in its commit.

The freeze rests on these results of the frozen RTL at four lanes:

================================ ==========================================
figure                           value
================================ ==========================================
synthesized cells                38,463 (5,619 um2 without the SRAMs)
placed cells, taps aside         41,427
cells after routing              44,198 with 2,186 hold buffers, taps aside
testbench                        11 runs, 25.000 cycles per event, latency 47
line and branch coverage         99.86% and 99.05%
mutants caught                   29 of 30, and 20 of 20 in control logic
routed setup (SS) and hold (FF)  +35.2 ps and +5.5 ps in sign-off timing
================================ ==========================================

Outline
-------

The outline follows from 56% utilization at the final cell count, with the
height 1.3 times the width (doc/specification.rst, Floorplan):

========== ======================= ======================
item       size (um)               grid
========== ======================= ======================
core       116.208 x 150.930       2,152 sites, 559 rows
die        118.373 x 153.237       core offset 1.08, 1.08
========== ======================= ======================

The flow sized the core from each netlist until now. It now takes this
outline as fixed numbers (DIE_AREA and CORE_AREA in ``flow/config.mk``), so a
later netlist change can no longer move the pins or the SRAM band. A
floorplan run with the fixed numbers gave a DEF identical to the one sized
from the netlist. Coverage joins the CI checks from here on.
