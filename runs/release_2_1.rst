Release 2.1: the compact derivative
===================================

Release 2.1 lays out release 2.0's netlist a second time, in an outline
sized at 62% starting utilization, for a chip floorplan that takes a
smaller macro. The derivative is built with ``make ... LAYOUT=compact``
beside release 2.0's layout, which stays the product in its frozen outline
and rebuilds bit for bit. It is signed off with
``signoff/kecapi_trg_compact.toml``, which includes the locked limits of
the derivative (those of ``kecapi_trg`` with a die area goal of at most
16,420 um2).

.. image:: img/layout_2_1.png

The picture (``make eco-picture LAYOUT=compact``) draws cell area in grey,
the six SRAMs, M7 wiring in blue, the 1,784 slice registers in orange and
the 530 spare cells in magenta.

Outline and first floorplan
---------------------------

The flow's own sizing at 62% gives a core of 2,044 sites by 531 rows
(110.376 x 143.370 um) and a die of 112.570 x 145.693 um, 16,401 um2
(specification, Floorplan). The first floorplan in that outline stopped in
the slice script on the last lane column, as the review had found (R21-1)::

  [ERROR FLW-0931] no free column near x = 71.526 um for 24 registers

With the lane start, stage gap and row step as settings (30 um, 2.0 um and
2 in the derivative, release 2.0's 31 um, 3.0 um and the band's own step by
default) the next floorplan placed every scripted register::

  Slices: lane start 30.00 um, stage gap 2.00 um, row step 2
  Slices: 1784 registers placed by script, listed in .../slices.txt

Release 2.0's layout, rebuilt with the new script and its defaults, gave
its base DEF ``8c7986ee...`` and final DEF ``63bb915c...`` again.

Placement and global routing
----------------------------

Placement took about a minute at 8 threads and ended with +59.4 ps of
setup in the flow's estimate (release 2.0: +40.4 ps). The tree and global
routing took 1.7 minutes. Global routing ended with 3 tracks of overflow on
3 gcell edges before repair (release 2.0: 4 on 4), the tightest area at
107% of what detailed routing can fill and 0.2% of the die above 100%.
After the repairs at this stage setup stood at +13.7 ps and hold at its
10 ps margin (release 2.0: +20.1 ps).

``make region-report`` cuts the core at the layout's landmarks (the
specification, Floorplan, gives the regions and their row areas) and gives
density by region, the router's final overflow markers and the demand of
the route guides over the nominal tracks of M2 to M7 (runs/regions_2_1.csv):

============== =========== =========== =========== =========== ========== ==========
region         density at  density at  density at  density at  overflow   guide
               placement   placement   global      global      gcells     demand
               2.0 (%)     compact (%) route 2.0   route       2.0 /      2.0 /
                                       (%)         compact (%) compact    compact (%)
============== =========== =========== =========== =========== ========== ==========
west           43.7        59.7        50.2        67.1        0 / 0      34.7 / 46.2
sorter         55.2        62.0        57.4        64.3        1 / 2      42.9 / 48.3
lanes          61.2        64.2        63.6        67.5        0 / 0      48.2 / 50.3
north          58.0        58.8        60.6        60.8        0 / 0      31.7 / 34.0
above the band 32.9        56.8        34.6        59.1        0 / 0      16.0 / 26.5
SRAM band      no rows     no rows     no rows     no rows     0 / 0      6.7 / 6.7
============== =========== =========== =========== =========== ========== ==========

The lanes and the strip above the band were read first (R21-3). The lanes
lost 19% of their rows but only 3 points of density, because the placer
moved logic west: the lane region holds 14,225 cells against 16,902 in
release 2.0, and the west region 10,042 against 8,331. The strip above the
band lost 34% of its rows and keeps the same cells (2,158 against 1,938),
at 57% instead of 33%, well below the lanes. Neither overflows, and the
two overflow markers that remain lie in the sorter, as release 2.0's one
does. Nothing moved into the SRAM channel, which has no rows. With no
overflow to speak of and setup near its mark, the outline went on to a
routed trial.

Routed trial
------------

Detailed routing ended with 0 violations, and the flow's last report read
+16.2 ps of setup (release 2.0: +27.3 ps). The first ECO stage brought the
SRAM clocks from up to +43.7 ps off their registers' mean to within -4.7
and +7.6 ps at SS in two rounds::

  ECO clock round 1: u_event_buffer.u_sram1.u_ram +43.7 ps off, buffer delay 125.5 ps; clkbuf_sram_1 to clknet_2_0__f_clk (152.4 ps, 23.8 um)
  ECO clock round 2: u_event_buffer.u_sram1.u_ram +11.3 ps off, buffer delay 133.8 ps; clkbuf_sram_1 to clknet_leaf_0_clk (146.4 ps, 37.0 um)
  ECO clock: u_event_buffer.u_sram1.u_ram at 292.5 ps, +7.3 ps from its registers' mean, clkbuf_sram_1 fed from clknet_leaf_0_clk

The hold stage repaired FF hold to +12.2 ps. The project's own checks on
the trial then passed everything but func SS setup::

  FAIL setup func SS: worst 24.87 ps, at least 30

Seven endpoints were under 30 ps, all lane ``dphi_index_q`` registers and
the sorter's last stage. The worst path starts at ``u_mass.step_q[2]``,
whose clock arrives at 309.9 ps, 50 ps after that of the lane register it
ends on (259.7 ps), and fans out through two buffers (fanout 28 and 21)
to all four lanes. The smaller core gives a shorter tree (mean register
arrival 285.7 ps at SS against 331.7 ps in release 2.0, by the same check),
and this launch register sits on one of its late leaves.

Because the miss was 5 ps on a few paths of a routed database, we mended
it by ECO: the second stage now repairs setup on the sign-off extraction
before hold, where the layout's settings ask for it (``ECO_SETUP_MARGIN``
36 ps, ``ECO_SETUP_ENOUGH`` 34 ps in the derivative; release 2.0 sets
neither, and its final DEF is unchanged). The new and resized cells are
legalized with every other cell held. Two rounds resized 30 cells::

  ECO hold: start, setup 22.83 ps, hold 7.86 ps
  ECO setup round 1: setup 33.96 ps, hold 7.86 ps
  ECO setup round 2: setup 37.67 ps, hold 7.86 ps
  ECO hold round 1: setup 37.68 ps, hold 12.96 ps
  ECO hold: 1245 cells added, 40907 removed, 30 resized, 1 moved

(the 40,907 removed are the fill, laid again at the end). The own checks
then passed in both modes at SS and FF: setup +38.57 ps at func SS, hold
+12.96 ps at FF and +35.61 ps at SS, and the SRAM clocks within -7.4 to
+5.6 ps at SS and -10.2 to -0.5 ps at FF. This layout is the derivative's
release layout, and the outline was fixed with it (R21-4). One outline was
enough, so no other floorplan was tried.

The derivative's base DEF is ``edc35299...`` and its final DEF
``71fcc094...``, at 8 layout threads and 4 ECO threads, as for release
2.0.

Sign-off
--------

The whole run of ``signoff/kecapi_trg_compact.toml`` with ``--record`` on
the files of ``9222215`` gave SIGNOFF PASS in 39 minutes (30 checks passed;
frozen, antenna and levels not applicable, and the record written, not
compared)::

  PASS  placement    4 of 4 items passed, 45 s
  PASS  drc          3 of 3 items passed, 1912 s
          note: the deck ran on 36 of the die's 180 windows; --seed draws others
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kecapi_trg_compact: 30 passed; not applicable: frozen, antenna, levels, record

Beside it, in 42 minutes, the whole run of ``signoff/kecapi_trg.toml`` on
the same files, with release 2.0's layout rebuilt there, gave SIGNOFF PASS
(31 checks, the record included) with release 2.0's figures (R21-5)::

  SIGNOFF PASS kecapi_trg: 31 passed; not applicable: frozen, antenna, levels

Clean clone and CI
------------------

A clean clone of ``e051c06`` with an empty build folder, outside the work
area (so that the lock check found no lock and was not applicable), ran
``make -j2 signoff SIGNOFF_ARGS=--release THREADS=4`` in 73 minutes. It
rebuilt both layouts to the same DEFs (release 2.0 base ``8c7986ee...`` and
final ``63bb915c...``, derivative base ``edc35299...`` and final
``71fcc094...``), and sign-off's rebuilt check found both sets of
committed views equal to the rebuilt ones::

  SIGNOFF PASS kecapi_trg_compact: 30 passed; not applicable: lock, frozen, antenna, levels
  SIGNOFF PASS kecapi_trg: 30 passed; not applicable: lock, frozen, antenna, levels

with the recorded figures, and ``make eco-checks`` passed on both layouts.
Its own timing checks gave the derivative's SRAM clocks at SS within -7.3
and +5.6 ps, 0.1 ps off the first run's figures at three SRAMs, and 1,625
endpoints under 15 ps of hold at FF against 1,624, on the same DEF. The
worst setup and hold and every figure of sign-off were the same. We have
not found which step of the own checks' extraction or timing varies by
0.1 ps between runs.

In the same clone we then set the derivative's stage gap to 2.1 um. ``make
-q layout-place`` stayed 0 for release 2.0 and turned 1 for the
derivative, and ``make layout-place LAYOUT=compact`` placed the derivative
again in 68 s with the new gap (``Slices: lane start 30.00 um, stage gap
2.10 um, row step 2``), while release 2.0's placed DEF kept its date and
its final DEF its content (R21-2).

CI (``.ci/run`` with an empty HOME) passed on a clean clone of ``e051c06``
in 997 s, with placement, equivalence (EQUIVALENT for both placed
netlists), the early sign-off runs and the floorplan checks (34 of 34) of
both layouts side by side.

The run of ``signoff/kecapi_trg_compact.toml`` with the release bars on the
files of ``232c382``, in the work area, took 47 minutes and gave SIGNOFF
PASS with the lock and the record included::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kecapi_trg_compact: 31 passed; not applicable: frozen, antenna, levels

Release 2.0 against the derivative
----------------------------------

Figures from the two whole runs, and from ``make eco-checks``,
``make region-report`` and ``make power-breakdown`` on the same layouts.

================================== ======================= =======================
figure                             release 2.0             compact derivative
================================== ======================= =======================
die                                118.373 x 153.237 um,   112.570 x 145.693 um,
                                   18,139 um2              16,401 um2
core                               17,539 um2              15,825 um2
utilization, start / routed        56.0% / 63.7%           62.1% / 70.6%
overflow after global routing      4 tracks, 1 marker      3 tracks, 2 markers
setup func SS / shift SS           +42.96 / +312.1 ps      +38.58 / +226.5 ps
hold FF / SS                       +12.83 / +33.93 ps      +12.96 / +35.61 ps
endpoints under 15 ps at FF        1,469                   1,624
SRAM clock offset SS               -12.4 to +15.1 ps       -7.4 to +5.6 ps
SRAM clock offset FF               -15.7 to +0.5 ps        -10.2 to -0.5 ps
clk mean arrival SS / FF           331.7 / 178.0 ps        285.7 / 159.5 ps
clock tree (clk, pclk)             396 + 7 buffers         420 + 6 buffers
hold cells of the ECO              1,303                   1,245
power (TT workload)                33.603 mW               33.547 mW
IR drop VDD / VSS                  0.26% / 0.25%           0.27% / 0.27%
placed cells, taps aside           46,211                  46,679
cell area                          6,895 um2               6,904 um2
spare cells                        530 in 53 groups        530 in 53 groups
SLVT                               5.39%                   4.84%
wire length                        300,789 um              299,508 um
vias                               445,116                 449,778
DRC windows checked, all clean     167 of 192 (21 runs)     138 of 180 (12 runs)
================================== ======================= =======================

The clock arrivals in this table are the sign-off clock check's means over
all clocked pins. Power by row of ``make power-breakdown`` (runs/power/ and
runs/power_compact/), in mW:

========================================= =========== ==========
row                                       release 2.0 compact
========================================= =========== ==========
SRAM clock pins                           0.621       0.621
SRAM other pins and leakage               0.788       0.788
SRAM adder of the sign-off limits         24.000      24.000
clock tree buffers                        1.526       1.519
hold delay cells                          0.693       0.716
port buffers                              0.215       0.183
register clock pins                       1.898       1.895
register data and internal                1.905       1.910
clock gates                               0.110       0.112
logic: track sum                          0.207       0.202
logic: jet capture and sorter             0.098       0.095
logic: mass lanes                         0.497       0.494
logic: score divider and pairing scan     0.859       0.831
logic: record and event buffer            0.088       0.092
other logic rows and leakage              0.097       0.091
sum, equal to the check's total           33.603      33.547
========================================= =========== ==========

The smaller die saves little power, because wire capacitance is almost the
same (47.86 pF against 47.65 pF): the logic's wires are as long as before,
and only the tree and the port buffers are a little smaller.

DRC windows
-----------

Besides the whole and release runs, 10 runs of ``signoff run
signoff/kecapi_trg_compact.toml --only drc --seed N`` (seeds 1, 26, 4, 11,
30, 22, 7, 35, 17 and 10, at -j 2 or 3, each with its own output folder)
passed on the derivative's layout of ``9222215``. ``scripts/drc_windows.py
112.57 145.693`` on the twelve runs' folders counts the windows::

  checked 138 of 180 windows in 12 runs
  never checked (column, row): (7,0) (8,0) (9,0) (10,0) (11,0) (8,1) (11,1) (8,2) (9,2) (10,2) (9,3) (11,3) (9,4) (10,4) (8,5) (9,5) (10,5) (11,5) (10,6) (11,6) (7,7) (8,7) (10,7) (8,8) (9,8) (10,8) (11,8) (8,9) (9,9) (10,9) (11,9) (8,10) (9,10) (10,10) (8,11) (9,11) (10,11) (11,11) (8,12) (9,12) (10,12) (0,14)

Columns 8 to 11 and rows 0 to 12 lie over the SRAM band and its channel,
and column 7 holds the band's western edge and halo. The only logic window
left is (0,14), the north-west corner, which no run drew on release 2.0
either.

What failed or went unchecked
-----------------------------

* The first floorplan in the outline stopped in the slice script (above),
  and the first routed trial missed func SS setup by 5.1 ps. Both are
  mended as described.
* DRC: the deck checks 36 of the derivative's 180 windows a run. The
  whole run, the release run and 10 seed runs (below) checked 138 of them,
  all clean. 42 windows are unchecked.
* SRAM timing, power and drop rest on the SRAM's typical view, so they are
  estimates, as in release 2.0.
* The spare cells and the REVISION bits' spare tie cells are exercised by
  no test, as in release 2.0.
