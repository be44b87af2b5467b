Routing trial
=============

The placement scripts were taken on through the flow's own clock tree,
routing and finish stages, in a folder of their own, to see whether the
floorplan routes. The stages after placement ran with the flow's default
settings. The trial ran four times, and each run decided a change to the
floorplan or scan scripts.

SRAM pins off the tracks
------------------------

The first run stopped in detailed routing::

  [ERROR DRT-0073] No access point for u_event_buffer.u_sram0.u_ram/rd_out[0] (fakeram_256x64).
  834 pins have none ... 834 pins of blocks lie on no track of their layer

The SRAM pins are 24 nm M4 bars whose centres lie 60 nm above the macro
origin, and the M4 tracks run every 48 nm from 12 nm. With the macros exactly
on the core edges, every pin fell between two tracks. The macro script now
moves each column by less than one track pitch, up from the south edge and
west from the east edge, so that the pins sit on M4 and M5 tracks.

Stacked SRAMs
-------------

The second run routed all but 16 places, all on M4 where two SRAMs of a
column abut::

  Violations left: 8 Metal Spacing on M4, 8 Short on M4.
  srcs: net:VDD net:VSS  bbox = (76.6560, 43.0560) - (93.2800, 43.1040) on Layer M4
  [ERROR RCX-0577] 4 faults of the layout; no parasitics are kept.

The supply bars of the SRAM reach its top and bottom edges, so the top bar of
the lower macro faced the bottom bar and the lowest pin of the upper one. The
macros of a column now stand 0.288 um apart (six M4 tracks, one pin pitch),
which keeps the pins on their tracks.

Scan order and hold
-------------------

The third run reached GDS with no routing violation, but the clock tree step
added 6,208 hold buffers and global routing another 566. The worst hold miss
before repair was -311 ps, at the scan input of a readout register. The scan
chains had been stitched by location alone, so they stepped 3,083 times from
one clock net to another (a clock gate's output or the free clock), and the
tree builder balances those branches only roughly. The stitching script now
keeps the flops of one clock net together, which leaves 95 such steps. The
fourth run reached GDS with that order.

================================ ============== ==============
figure                           by location    by clock net
================================ ============== ==============
clock net steps along the chains 3,083          95
hold endpoints before repair     639            512
hold buffers, tree and route     6,774          6,404
setup WNS / TNS after routing    +8.1 / 0 ps    +2.3 / 0 ps
worst hold after routing         +4.8 ps        +6.8 ps
routing violations               0              0
cell area incl. SRAM             11,026 um2     10,993 um2
utilization                      65.4%          65.2%
drop estimate, VDD / VSS         1.27% / 1.39%  1.42% / 1.44%
================================ ============== ==============

Most of the hold buffers now sit on the port paths. The worst miss before
repair in the fourth run was -317 ps at u_jet_capture.jet_q[126], a register
behind a west input with a minimum input delay of 0. In these runs the flow
timed the ports against the ideal clock also after the tree was built, so
every input register missed hold by about the clock latency. The stage that
builds the clock tree must read the constraints again once the tree exists,
so that the port budgets count from the mean clock arrival.

The floorplan check passed on the routed DEF of the third run (33 passed,
0 failed). All 1,580 scripted registers were still exactly on their sites,
and all 16 chains traced from scan_in to scan_out through the hold buffers.

Not checked
-----------

These were trials of the later stages with their default settings, so their
timing and area figures are only a guide. Sign-off was not run on them.
