Synthesis at two, three and four lanes
======================================

The lane count is the one parameter that sizes the block, and the project
sets it to come nearest to 50,000 placed cells. We synthesized the first
complete RTL three times with the synthesis script in ``tools/`` and the
functional constraints, giving ``LANES`` to the script (``make synth LANES=N``
does the same), and placed the three-lane netlist to see what layout adds. The synthesis log lines behind the
table are kept in ``tools/logs/synthesis_lanes.log``.

Results
-------

The cell counts include the six SRAMs, the clock gates and the flops, which
are swapped one for one to scan flops after the floorplan, so scan adds no
cells. Cell area is given without the SRAMs (4,128 um2 by their Liberty).

====== ======== ========= =========== ========== ========== ========== ================
LANES  cells    registers clock gates area (um2) est. slack ideal      placed, +15/+20%
                                                 (ps)       slack (ps)
====== ======== ========= =========== ========== ========== ========== ================
2      32,603   7,676     97          4,873      +3         -198       37,500 / 39,100
3      35,664   7,942     96          5,249      +1         -203       41,000 / 42,800
4      38,387   8,210     99          5,610      +3         -185       44,100 / 46,100
====== ======== ========= =========== ========== ========== ========== ================

Each lane costs about 2,900 cells and 270 registers, well under the 4,500
cells that the plan allowed for it.

The estimated slack is synthesis' own figure at the slow corner, with its
estimate of wires, buffering and the clock tree. The ideal slack is the
netlist timed with ideal clocks and fan-out wires before any buffering. Its
worst paths are the 16-bit record and drop counters in ``u_event_ctrl``,
whose carry chain starts at an inverter driving 21 loads with a 650 ps slew.
Placement buffers that net, and the placed three-lane design had no such
path (see below).

Placement at three lanes
------------------------

The three-lane netlist was taken through floorplan, scan swap and stitching,
global placement, resizing and detailed placement with the flow settings of
``flow/config.mk``. It gave 40,462 placed instances, of which 1,722 are taps,
so 38,740 cells, or 8.6% over the synthesized count before clock tree and
hold repair. The placed worst slack at the slow corner was +33 ps with no
negative slack, the equivalence check of the placed netlist against the RTL
passed, and the early sign-off run on the placed DEF passed its constraint
and tap checks in both modes.

Choice
------

Four lanes comes nearest to 50,000 placed cells, at about 44,000 to 46,000
once clock tree, hold buffers and repair are added. Two and three lanes stay
near 38,000 and 42,000. Since every accepted lane count meets the latency
bound, we propose ``LANES = 4`` as the RTL default. The three-lane numbers
above remain the only placed data point until that change is made.
