Whole sign-off
==============

The routed four-lane layout of ``runs/clock_tree_route.rst`` (second run)
went through the whole sign-off command in both modes at SS, TT and FF. The
first whole run gave SIGNOFF OPEN: 26 checks passed, 5 had nothing to judge,
and three were open, none of them on the layout.

.. image:: img/clock_tree_route.png
   :alt: Routed layout with placement density and the scripted slices highlighted

Open items of the first run
---------------------------

::

  structure  constant_output: 83 constant outputs not listed under [[allow]]
             what = "constant_output": apb_prdata[16], ... and 78 more
  structure  unread_input: 30 unread inputs not listed under [[allow]]
             what = "unread_input": apb_pwdata[14], ... and 25 more
  crossings  unlisted/func: 1 crossings with no [[crossing]] entry:
             u_config_cdc.core_reset_copy (clk) to
             u_config_cdc.u_core_reset_sync.sync_first (pclk)
  record     runs/signoff.csv has no row for kecapi_trg

The constant outputs are the reserved record fields (``res_data[319:305]``
and ``res_data[382:332]``), the record's valid bit, which is 1 in every
record, and the upper half of ``apb_prdata``, since no register is wider than
16 bits. The unread inputs are the upper bits of ``apb_pwdata``, the upper
four bits of ``rdo_req_bx`` (the SRAM address is bx[7:0], and the requester
compares the rest itself) and bit 31 of each track word, which the format
ignores. All are as the specification defines them, so they are now listed
under ``[[allow]]`` with that reason. The crossing entry still named the core
reset synchronizer's output, which no longer crosses since the flop copy in
front of the APB side's synchronizer was added, and now names the copy.

Second run
----------

The second whole run, on the same layout with the corrected configuration,
passed and recorded its figures in ``runs/signoff.csv``::

  PASS  structure    7 of 7 items passed
          note: constant outputs that are listed: 83
          note: unread inputs that are listed: 30
  PASS  crossings    11 of 11 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 39 of the die's 192 windows; --seed draws others
          note: 25461 markers lie in 12 rules that stock blocks break too, and are not judged
  SIGNOFF PASS kecapi_trg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks (``make own-checks``) pass on the same layout: all
16 chains trace and shift with the flow's order and length, no control
output is unknown from 10 cycles after reset, the SLVT share is 5.62% (2,484
of 44,198 cells), and all 1,784 scripted registers are on their sites. A
clean clone of commit ``ab57a00`` rebuilt the layout with ``make synth
layout-final``, and its final DEF is identical to the one signed off.

The DRC deck of the sign-off command runs on a sample of windows (39 of
192 in this run), so the DRC result covers that sample.

Figures
-------

====================================== =============================================
figure                                 value
====================================== =============================================
setup WNS, func SS / TT / FF           +35.2 / +253.4 / +308.4 ps
setup WNS, shift SS / TT / FF          +284.8 / +520.7 / +645.7 ps
hold WNS, SS / TT / FF (both modes)    +20.2 / +11.9 / +5.5 ps
worst setup path                       u_mass.step_q[2] to
                                       u_mass.g_lane[0].u_lane.dphi_index_q[6]
clock skew, port register skew at SS   26.1 ps, 15.6 ps (limit 50 ps)
clock slew at TT                       26.5 ps (limit 60 ps)
placed cells, taps aside               44,198
cell area, utilization                 6,744 um2, 62.8%
router violations, DRC, LVS            0, 0 beyond the stock markers, pass
static drop VDD / VSS                  0.42% / 0.40% (limit 3%)
power on the workload at TT            49.8 mW, of which 40.9 mW is SRAM power
gate-level simulation                  all eleven runs from three random starts and
                                       from all ones, on both netlists
coverage, mutants                      99.86% lines, 99.05% branches; 29 of 30 and
                                       20 of 20
====================================== =============================================

The SRAMs have only a typical timing view, so the figures on SRAM paths are
estimates. The power and drop figures take each SRAM at the power of its
typical view on the workload (2.8 mW) plus the 4 mW that the limits file adds
to every SRAM instance, 6.8 mW each and 40.9 mW for the six.
