Power breakdown of release 1.2 on the workload
==============================================

Where the 49.87 mW of the power check go on the routed layout of release
1.2, measured from the workload's activity, and which savings a power re-spin
from the RTL could take. This is analysis only: the RTL and the layout are
those of release 1.2 (final DEF MD5 ``2387882f197767a32b7d0d185749180d``).

Setup
-----

``make power-breakdown`` at commit ``1bbdb81``, 4 threads:

1. ``signoff run signoff/kecapi_trg_rev.toml --only power --out
   build/signoff-power``: the power check itself, SIGNOFF PARTIAL with power
   passing at ``power_mw=49.874``. It runs the testbench's ``test=workload``
   on the final netlist without cell delays and writes the activity of
   every pin, extracts the parasitics at TT and sets the func mode's port
   loads.
2. ``scripts/power_dump.tcl`` in OpenROAD: the TT Liberty of the three
   threshold voltages and the SRAM view of the check's run, the release 1.2
   DEF, the check's TT parasitics, port loads and activity, as the check
   sets up its own session. It writes each instance's internal, switching
   and leakage power twice: once at the workload's activity, and once with
   every pin of the registers and SRAMs other than the clock pin at zero,
   so that the internal power left in them is their clock pins'. All
   184,725 connected pins took the workload's activity.
3. ``scripts/power_breakdown.py`` sorts the instances into the rows below
   and writes the tables, which stand in ``runs/power_1_2/`` since release
   2.0 wrote its own into ``runs/power/``. It fails when the rows miss the
   check's total by more than 1%.

Corner TT, mode func, clocks at 1 GHz and 100 MHz, activity of the whole
workload run: 10,782 ``clk`` cycles, 400 events (one every 25 cycles, no
drops) and 15 readouts. The stock SRAM view gives its read data a clocked
arc, and with it the timer drops the annotated activity of the SRAM outputs
and of the 768 pins that they drive (the first dump, with the stock view,
missed the check's total by 0.04% and was refused by the script for those
pins). The check's run-time copy of the view has a combinational arc, and
the dump uses it.

Breakdown
---------

The rows add up to the power check's total: 49.8738 mW against
``power_mw=49.874`` (runs/power_1_2/breakdown.csv).

=============================================== ======== =======
row                                             mW       share
=============================================== ======== =======
SRAM clock pins                                 16.1395  32.4%
SRAM other pins and leakage                     0.8054   1.6%
SRAM adder of the sign-off limits (4 mW each)   24.0000  48.1%
clock tree buffers                              2.0812   4.2%
clock gates                                     0.0862   0.2%
register clock pins                             2.1415   4.3%
register data and internal                      1.9460   3.9%
hold delay cells                                0.6612   1.3%
port buffers                                    0.2067   0.4%
logic: track sum                                0.2056   0.4%
logic: event control                            0.0105   0.0%
logic: jet capture and sorter                   0.0967   0.2%
logic: gather                                   0.0319   0.1%
logic: mass lanes                               0.4849   1.0%
logic: score divider and pairing scan           0.8378   1.7%
logic: record and event buffer                  0.0866   0.2%
logic: APB registers and crossings              0.0014   0.0%
logic: scan outputs                             0.0014   0.0%
leakage: LVT cells                              0.0260   0.1%
leakage: RVT cells                              0.0028   0.0%
leakage: SLVT cells                             0.0203   0.0%
tie cells, fill and taps; logic reaching        0.0000   0.0%
no endpoint
sum                                             49.8738  100.0%
=============================================== ======== =======

How the rows are formed:

- SRAM rows: the clock pass gives the clock pin's internal power; the rest
  of the SRAM's internal and switching power and its leakage (0.1289 mW
  each, 0.773 mW for six) form the second row. The adder is the limits
  file's ``macro_mw.fakeram_256x64 = 4.0``, which the check adds to every
  SRAM instance.
- Clock tree buffers are the 632 buffers and inverters between the clock
  ports and the clock pins, the six SRAM clock buffers among them; their
  switching power holds the leaf nets and the clock pins' capacitance.
  Clock gates are the 99 ICG cells.
- Register clock pins are the clock pass's internal power of the 8,254
  registers (the 43 spare flops among them, whose clocks are tied); register data and internal is the rest of their internal and
  switching power, the switching of their output nets included.
- Hold delay cells are the cells of release 1.1's hold stage (names
  ``hold*``), port buffers the flow's input and output buffers.
- Logic is every other cell with power, given to the units of the
  registers, SRAMs, clock gate enables and output ports that its outputs
  reach, in equal shares per load through the logic between.
- Leakage is that of every standard cell, by its threshold voltage. At TT
  it is 0.049 mW in all; at SS it is about seven times that.

Of the 25.87 mW that come from Liberty, the six SRAM clock pins are 62%.
The 24 mW adder does not depend on the activity, so no change of the RTL
or the layout moves it.

Measured activity
-----------------

SRAMs (runs/power_1_2/srams.csv). The enable duty is the share of the run's
time with ``ce_in`` high, which in a run without delays is the share of
cycles; writes and reads follow from ``we_in``. They agree with the
testbench's own count (400 records, 15 readouts):

====== =========== ======= ====== ===== ================ ===================
SRAM   enable duty enabled writes reads clock pin, mW    clock buffer, mW
====== =========== ======= ====== ===== ================ ===================
0 to 5 0.0385      415     400    15    2.6899 each      0.0153 to 0.0226
====== =========== ======= ====== ===== ================ ===================

The SRAMs are enabled on 3.85% of the cycles: one record write every 25
cycles and a readout on 15 of the 10,782 cycles (1.4 readouts per
microsecond, one per 27 events). Their clock pins switch on every cycle,
and the SRAM's typical view charges 1.345 pJ on each clock edge whatever
``ce_in`` is, so 96% of the 16.14 mW is spent on cycles with the SRAMs
disabled.

Clock gates (runs/power_1_2/clock_gates.csv, each gate's enable duty, the share
of ``clk`` edges that it passes and the registers behind it). The two agree
within 0.0007 for every gate:

============================== ===== ========= ================== ========
unit                           gates registers enable duty         power
                                               (min / mean / max)  uW
============================== ===== ========= ================== ========
track sum                      5     248       0.037 / 0.549 / 0.890 6.5
event control                  6     98        0.009 / 0.019 / 0.039 2.6
jet capture and sorter         10    1,782     0.037 / 0.048 / 0.148 5.3
gather                         2     442       0.019 / 0.019 / 0.019 0.9
mass lanes                     29    1,818     0.019 / 0.102 / 0.148 19.1
score divider and pairing scan 42    2,029     0.037 / 0.404 / 0.556 49.5
record and event buffer        5     850       0.001 / 0.024 / 0.037 2.4
============================== ===== ========= ================== ========

Over the 99 gates, a gate's own power fits 0.459 uW plus 1.743 uW times the
share of edges that it passes.

Registers without a clock gate (runs/power_1_2/registers.csv by unit,
runs/power_1_2/free_registers.csv by name). The held share is the share of their
clock edges at which the output does not change:

============================== ===== ===== ====== =========== ===================
unit                           free  gated free   clock pins  of it at held edges
                                           held   of free, mW mW
============================== ===== ===== ====== =========== ===================
track sum                      257   248   0.586  0.2611      0.1529
event control                  80    98    0.939  0.0813      0.0763
jet capture and sorter         5     1,782 0.926  0.0051      0.0047
gather                         14    442   0.987  0.0142      0.0140
mass lanes                     21    1,818 0.926  0.0213      0.0198
score divider and pairing scan 68    2,029 0.929  0.0691      0.0642
record and event buffer        269   850   0.999  0.2733      0.2730
APB registers and crossings    230   0     0.997  0.1218      0.1215
============================== ===== ===== ====== =========== ===================

Of the APB registers and crossings, 123 run on ``pclk``. The largest free
groups are ``u_event_buffer.slot_valid`` (256 registers, held at 0.9999 of
their edges, 0.260 mW), the track input register ``u_track_sum.track_q``
(248, held at 0.574, 0.252 mW, loaded on every track beat) and the core's
configuration copy ``u_config_cdc.cfg`` (58, held at 0.9999, 0.059 mW).
The registers behind gates hold at 0.54 to 0.79 of the edges that their
gates pass.

Recovery candidates
-------------------

Savings at TT on the workload, from the tables above
(runs/power_1_2/candidates.csv), against the check's 49.87 mW:

========================================= ========= =========================================
candidate                                 saving    risk
========================================= ========= =========================================
gate each SRAM's clock on its enable,     15.62 mW  setup: the enable (``mem_write`` or
one gate per SRAM ahead of its clock      (31%)     ``read_pending``, both register outputs)
buffer: SRAM clock pins and buffers at              meets the gate one buffer earlier than the
duty 0.0385, plus six gates at 0.53 uW              SRAM pin, whose inputs keep +192 ps or
                                                    more at SS. SRAM clock: a gate adds its clock-
                                                    to-output delay, 17.4 to 27.7 ps (mean
                                                    20.7) at SS over the block's 99 gates, to
                                                    each SRAM's clock; the SRAMs sit at -3.3
                                                    to +10.8 ps from their registers' mean, so
                                                    the SRAM clock buffers must take an
                                                    earlier tap to stay within 25 ps. Hold:
                                                    the SRAM inputs keep +18.8 ps or more at
                                                    FF, which a later SRAM clock reduces.
                                                    Scan:
                                                    the gate's test enable takes ``test_en``
                                                    as every gate of the block, so shift mode
                                                    clocks the SRAMs as now.
gate ``u_event_buffer.slot_valid`` on     up to     One gate for 256 registers on a branch of
its write, drop and end clears            0.26 mW   its own; the enable is the OR of three
                                                    strobes that exist. Hold and scan as for
                                                    the other gates.
gate ``u_config_cdc.cfg`` on its load     up to     The crossings check knows this copy as
strobe                                    0.06 mW   ``qualified``, loaded by an enable; a
                                                    gated clock in its place is a structure
                                                    that the check has not seen on this block.
gate the other free registers             up to     0.14 mW of it is the track input
                                          0.41 mW   register's held edges, most of them beats
                                                    that repeat a bit's value: it loads on
                                                    every beat (89% of cycles), so a gate on
                                                    its load would pass most edges, and it is
                                                    a port register whose clock arrival the
                                                    port skew limits judge. The
                                                    synchronizers must stay free. The rest
                                                    are small groups of counters and valid
                                                    bits.
hold delay cells, clock tree, leakage     --        0.66, 2.08 and 0.05 mW. The hold cells and
                                                    the tree follow from the layout, not the
                                                    RTL, and leakage at TT is 0.1% of the
                                                    total.
========================================= ========= =========================================

The re-spin should take the SRAM clock gates, inside the SRAM wrapper
(``kt_sram_256x64``) so that the six SRAMs stay alike and the gate stays
behind its own wrapper, and the ``slot_valid`` gate: together up to 15.9 mW,
which would bring the check's figure from 49.87 to about 34.0 mW (the
Liberty part from 25.87 to about 10.0 mW). The SRAM clock buffers then need
their taps chosen again, and the own checks' SRAM clock check shows whether
they land within 25 ps. The SRAM input slacks above were measured on
release 1.1's layout (its record, section Before and after); release 1.2
gives the same SRAM clock offsets and the same worst setup and hold. The
other candidates save 0.47 mW together at best, less with real enables, and
carry the risks above.

What the figures rest on
------------------------

- The SRAM figures come from the SRAM's typical view alone, which charges
  the same clock energy on every edge, enabled or not. A real memory's
  clock power while disabled is lower, so the saving of the SRAM gates on
  a real memory is smaller than the 15.62 mW that this view and the check
  give.
- The activity comes from a run without cell delays, so glitches are not
  counted, and from one workload (400 events, 15 readouts). A readout rate
  higher than one per 27 events raises the SRAM duty and lowers the saving
  in proportion.
- The logic rows share each cell among the units that its outputs reach; a
  cell that feeds two units counts half in each.
- Only TT was analysed, the check's corner.

Checks of the script
--------------------

The script was seen to fail on three bad inputs: the dump made with the
stock SRAM view ("768 pins have no workload activity in the dump"), a dump
with the power lines of 8,230 instances removed ("8230 instances have pins
but no power") and a copy of the check's report with the total set to
51.0 mW ("the rows add up to 49.874 mW, 2.21% from the check's 51.000
mW"). It writes no table when it fails.
