Power grid
==========

The grid has M1 and M2 rails in every row, vertical M5 straps, and a mesh of
M8 and M9 straps whose M9 straps are the block's supply pins. The M5 straps
also cross the SRAMs' M4 supply bars, which a macro grid joins to them.

.. image:: img/floorplan_grid.png
   :alt: Floorplan with the final grid, the SRAM band and the scripted slices

The first grid had M5 straps 0.12 um wide every 5.4 um and M8 straps 1.2 um
wide every 10.8 um, with only two rows of cuts in each M5 to M8 via stack to
keep the stacks small on M6 and M7. The static drop was estimated on the
placed design with the flow's own analysis, at the typical corner, a switching
activity of 0.2 on the inputs, 67 mW in all, M8 and M9 at the resistances of
the extraction rules and the supply fed over the M9 straps. It came to 4.2%,
above the 3% limit. The worst point was in the lanes'
multipliers, and the loss was mostly along the M5 straps between two M8
crossings and in the small via stacks.

Each variant below was built on the same placement, so only the grid
changed:

======= ================================================ ========= =========
variant grid change                                      worst     global route
======= ================================================ ========= =========
a       first grid                                       4.18%     4 edges over
b       M8 0.8 um every 5.4 um, four rows of cuts        2.39%
c       b with M5 every 2.7 um                           1.51%
d       b with M5 straps 0.216 um wide                   1.50%     7 edges over
e       b with eight rows of cuts                        2.04%
f       M5 over the SRAMs only, rails stacked to M9      not built (PDN-0179)
======= ================================================ ========= =========

"Edges over" counts gcell edges above the adjusted capacity in a trial global
route, none of which was short of tracks. We kept variant d. It gives the
drop of variant c with fewer M5 tracks taken (about 11 of 112 in every 5.4 um)
and with half the rail via stacks. On the final placement, whose estimate
came to 77 mW, it reads 1.62% on VDD and 1.88% on VSS, and the routing trial
read 1.42% and 1.44% after routing.

Variant f is the grid with intermediate straps over the SRAMs alone. pdngen
could not connect it, and the rail stacks from M2 to M9 would in any case put
a via column on every layer at every crossing under the wide M9 straps.

The figures rest on the placer's power estimate and the typical SRAM view, so
they are estimates. Sign-off judges the drop with its own workload and each
SRAM at the power of its typical view plus 4 mW (about 6.8 mW, see the run
record "Timing and power analysis").
