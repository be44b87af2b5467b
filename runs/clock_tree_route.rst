Clock tree, routing and finish
==============================

The placed four-lane netlist was taken through the clock tree, routing and
finish stages with the settings now in ``flow/config.mk``. The tree is built
with clock wires estimated on M5 and a skew limit of 30 ps. The SRAM clock
pins are taken off the clock before the tree is built, because the tree
builder would otherwise give the macros a tree of their own. Timing repair
waits until the tree exists. The clock tree stage then reads the functional
constraints again, so that the port budgets count from the mean clock
arrival, and repairs setup and hold at both corners with a hold margin of
10 ps. Global routing repairs once more and detailed routing follows with
the stock settings.

.. image:: img/clock_tree_route.png
   :alt: Routed layout with placement density and the scripted slices highlighted

First run
---------

In the first run each SRAM clock pin was joined to the free-clock leaf net
whose driver stood nearest to it. The layout routed with no violation and
met setup and hold in the flow, and the sign-off timing checks passed slack,
electrical, corners and parasitics. The clock check failed at the slow
corner::

  FAIL  clocks  15 of 16 items passed
    fail port_skew/func/SS/clk: 0.072625 ns (at most 0.05),
    u_record.result_payload_q[84]$_DFF_P_/CLK at 0.3684, mean 0.2958;
    322 of 831 port registers over

We grouped the port registers by the clock gate in front of them and
measured their arrival on the extracted layout. Only one group was out of
line. The 317 registers behind ``u_record.u_result_gate`` arrived 62 to 70 ps
after the mean, and every other group was within 50 ps. That gate took its
clock from ``clknet_leaf_1_clk``, one of the leaves that also carried two
SRAM clock pins up to 39 um away. The extra load and wire slowed the leaf,
and everything behind the gate with it. The same groups were already 50 ps
late on the placement estimate right after the tree.

Fix
---

Each SRAM now gets a clock buffer of its own. The buffer is a copy of the
nearest leaf buffer, is fed from the same net as that leaf buffer and is
placed next to the SRAM pin row, so the SRAMs see about the leaf latency and
no register leaf carries them. The second run used the same placement.

============================== ============== ============== ==============
figure                         routing trial  first run      second run
============================== ============== ============== ==============
hold buffers, tree and route   6,404          2,512          2,186
setup WNS / TNS after routing  +2.3 / 0 ps    +15.6 / 0 ps   +27.3 / 0 ps
worst hold after routing       +6.8 ps        +9.5 ps        +9.4 ps
port register skew at SS       not measured   72.6 ps        13.0 ps
global route overflow (edges)  5              0              3
routing violations             0              0              0
cell area incl. SRAM           10,993 um2     11,045 um2     11,016 um2
utilization                    65.2%          63.0%          62.8%
============================== ============== ============== ==============

The slack figures are those of the final report, and the hold figure is the
fast corner with the parasitics read for each corner. The port register skew
of the second run comes from our own measurement on the extracted layout,
which read 70.5 ps on the first run.

Tree
----

The clk tree has 8,088 sinks, 612 buffers and nine levels at most. Its
latency is 305 to 318 ps by the tree builder's estimate, and the register
skew is 12 ps. The root buffer stands at the south-edge pin and drives a
trunk to the first branch point at (40.2, 71.0) um. That point is the
centre of the registers, 19 um west of the core centre, because the SRAM
band holds no register. The pclk tree has 123 sinks, 14 buffers and four
levels, with 162 ps of latency. Global routing left three gcell edges over
capacity (one on M2, two on M6), which detailed routing resolved with no
violation.

Sign-off timing
---------------

The timing checks of sign-off (slack, electrical, clocks, sdc, constrained,
exceptions, parasitics and corners) all passed on the second run. Slack in
ps, with no negative slack anywhere:

====== ====== ============ ==========
mode   corner setup WNS    hold WNS
====== ====== ============ ==========
func   SS     +35.2        +20.2
func   TT     +253.4       +11.9
func   FF     +308.4       +5.5
shift  SS     +284.8       +20.2
shift  TT     +520.7       +11.9
shift  FF     +645.7       +5.5
====== ====== ============ ==========

The mean clk arrival is 292.5 ps at SS, 210.6 ps at TT and 163.8 ps at FF.
The clock skew is 26.1 ps, the port register skew 15.6 ps against a limit of
50 ps, and the worst clock slew at TT 26.5 ps against 60 ps. In the first run
that slew had been 59.8 ps, on the leaves that carried SRAM pins. The first
run also failed the exceptions check on two constraints whose reasons it
could not find, because the constraint files were being edited while it ran
and the line numbers had moved. It passed on the second run.

Whole sign-off
--------------

The whole sign-off ran on the second run in 32 minutes. Of the 34 checks,
26 passed, five had nothing to judge (frozen, antenna, rebuilt, levels and
faults) and three failed (verdict FAIL):

=========== =====================================================================
check       cause
=========== =====================================================================
structure   83 constant outputs and 30 unread inputs, all as the specification
            defines the record and the registers, with no [[allow]] entry yet
crossings   the core reset crosses to pclk from its flop copy
            ``u_config_cdc.core_reset_copy``, and the [[crossing]] entry still
            names ``u_core_reset.reset_hold``
record      ``runs/signoff.csv`` has no row yet
=========== =====================================================================

None of these concerns the layout. Each now has a row in ``signoff/pending``.
The old pending row for the reset crossing was removed, because nothing
failed under it. A second whole run on the same layout, with these rows,
gave the same figures and the verdict OPEN. The main figures:

=============================== ==============================
figure                          value
=============================== ==============================
placed cells, taps aside        44,198
cell area, taps aside           6,744 um2
utilization with SRAMs, taps    62.8%
wire length                     294,851 um
router violations, DRC          0, 0 (39 of 192 windows)
power on the workload           49.8 mW (SRAMs 40.9 mW)
static drop, VDD / VSS          0.42% / 0.40%
cycles per event, latency       25, 47 cycles
=============================== ==============================

Project checks
--------------

The project's own checks passed on the routed netlist and DEF of the second
run: all 16 chains shift (48 passed, 0 failed), the outputs that must be
known after reset are known (6 passed), SLVT cells are 5.62% of the standard
cells, and the 1,784 scripted slice registers are still on their sites.

Not checked
-----------

The DRC deck of sign-off ran on 39 of the die's 192 windows. The port register
skew of the flow runs was measured with a scratch script, which is not kept,
so the flow itself does not report it. The final report's drop estimate
(1.2% on VDD and 1.3% on VSS) rests on the placer's power figures and was
not compared in detail with the drop that sign-off reads.
