Supply join and pin access at a trial top
=========================================

The hand-off views were placed in a trial top of their own (``make
top-test``, scripts in ``tests/top``). It holds the macro alone, from the
committed LEF, at (9.6, 9.6) um in a die of 137.664 x 172.608 um, with a
port on the top's edge for each of the 1,002 signal pins. The router routes
them globally and in detail, and the top's supply grid is built by pdngen
with M9 straps on the macro's own strap positions. The block's GDS from
``make eco-views`` is read only to compare its M9 straps with the LEF. The
run was made at commit ``40a8785`` with 4 threads.

The sections from The first fix to Bad inputs record that first version,
whose join was a scripted edit of the top's wiring. The current test, from
commit ``f3a47ef``, lets pdngen make the join (section Join by the grid
generator); its bad inputs were run again there.

.. image:: img/top_join.png
   :alt: Trial top with the macro, the M9 straps across it, the M8 ring around it and the routed pins on M4, M5 and M6

Why the earlier trial failed
----------------------------

pdngen takes every pin shape of a fixed block, of either net, as an
obstruction for the grids around it, bloated by the spacing of wide metal
(1 um on M9). The top's M9 straps that line up with the block's therefore
stop 2 um short of the macro edge, and nothing joins them to it. A listing
of the grid in a scratch run gives, in database units, a top strap that ends
at y = 7.6 um below the macro at 9.6 um::

  VSS M9 11880 0 13480 7600

The test without its join step (``make top-test TOP_JOIN=0``) then fails as
the earlier trial did::

  [WARNING PSM-0039] Unconnected instance u_kecapi_trg/VDD at location (69.880um, 86.218um).
  [WARNING PSM-0039] Unconnected instance u_kecapi_trg/VSS at location (66.680um, 86.218um).
  FAIL grid: check_power_grid -net VDD: PSM-0069

We tried the two usual cures in scratch runs, with the same result in
OpenROAD and in the router:

* A macro grid over the block (``define_pdn_grid -macro`` on its
  instance) with M9 straps of the block's pitch. pdngen draws them
  over the block's straps and then removes every one, because a strap with
  no via to another layer counts as floating. ``pdngen -skip_trim`` keeps
  them no better::

    [WARNING PDN-0200] Removing floating shape: VSS (11.8800, 9.6000) - (13.4800, 162.8370) on M9

* A halo on that macro grid, or M8 straps inside it. The halo only moves
  the cut, and M8 straps of a macro grid are drawn across the block's M8
  obstruction, where they would short its own mesh. A placed but not fixed
  block stops pdngen (PDN-0235), and ``add_pdn_connect`` refuses a connect
  from M9 to M9 (PDN-0003).

pdngen joins layers only through vias, and M9 has no routing layer above it
but the bump layer, so a join on M9 itself is outside what it builds.

The first fix, since replaced
-----------------------------

This section describes the first version of the join, made at commit
``40a8785``. Commit ``f3a47ef`` removed it: pdngen now makes the join by
itself (section Join by the grid generator), and the integration notes
(Supplies) give that method only. The scripted join below is not the
current method and is kept as the record of the run that used it.

pdngen still built the whole top grid. After it, the test carried each top
M9 strap that lay over a block strap of its own net, and was at least as
wide, across the macro as one rectangle of the net's special wiring. A
strap that missed was left cut, so that a misaligned grid still failed. The
block needed no change.

The test passes only when all of these pass: the GDS straps equal the LEF
pins (traced per net from the block's labels through M8 and V8 in KLayout),
every block strap lies under a top strap of its net, ``check_power_grid``
passes on VDD and on VSS, every signal net is routed from its port to its
pin, and the router reports no violation.

=============================== ================== ==================
figure                          without the join   with the join
=============================== ================== ==================
top M9 straps across the macro  0                  22
block straps met, VDD / VSS     0 / 0 of 11        11 / 11 of 11
``check_power_grid`` VDD, VSS   PSM-0069, PSM-0069 passed, passed
signal nets routed              1,002 of 1,002     1,002 of 1,002
violations after routing        0                  0
GDS against LEF                 equal              equal
=============================== ================== ==================

The router took 0.4 s for the whole script and ``make top-test`` 4.4 to
6.5 s, most of it in the GDS check. Two runs wrote the same DEF. The macro
at (57.6, 57.6) um and at (60, 9.6) um passed as well.

Bad inputs
----------

``make top-test-bad`` runs three bad inputs and passes only if each fails
for its own reason. All three did.

The top's straps moved by half a pitch (``TOP_STRAP_SHIFT=5.4``)::

  FAIL grid: VDD straps met 0 of 11
  FAIL grid: VSS straps met 0 of 11
  [WARNING PSM-0039] Unconnected instance u_kecapi_trg/VDD at location (69.880um, 86.218um).
  [ERROR PSM-0069] Check connectivity failed on VDD.
  FAIL grid: check_power_grid -net VDD: PSM-0069
  FAIL grid: check_power_grid -net VSS: PSM-0069

The macro at y = 60 um, off the M6 tracks (``TOP_ORIGIN="9.6 60"``)::

  top: 1002 ports placed, 323 macro pins off their layer's tracks
  [ERROR DRT-0073] No access point for u_kecapi_trg/res_data[0] (kecapi_trg). 323 pins have none ...
  FAIL router: detailed_route: DRT-0073
  FAIL router: 0 of 1002 nets routed, 1002 ports

A run-time copy of the LEF with the first VDD strap moved by 0.048 um::

  gds: VDD 11 M9 straps in the GDS, 11 in the LEF, 14.707 um2 differ
  FAIL gds: VDD straps differ between LEF and GDS
  FAIL grid: VDD straps met 1 of 11

The last run also shows why the strap count is checked beside the grid
check: with one strap of eleven joined, ``check_power_grid`` on VDD still
passes. The violation count was seen to fail once in a scratch run whose
join carried even misaligned straps across the macro: with the straps moved
by 5.4 um it reported 22 M9 spacing violations against the block's straps of
the other net.

An origin of x = 60 um is not a bad one. 60 um is a multiple of 0.048 um,
the M5 pins of the south edge stay on their tracks, and the test passed
there. The M6 pins run east, so only y decides for them.

Join by the grid generator
--------------------------

From commit ``f3a47ef`` pdngen makes the join itself and the scripted step
is gone. The straps over the block belong to a macro grid on its instance,
defined before the top grid, whose M9 straps lie on the block's and end on
an M8 ring round it. The ring's west sides lie under the top's last VSS and
VDD straps before the block. The commands and offsets are in the
integration notes (Supplies). We tried the options below in scratch runs in
the router. OpenROAD 26Q2 gave the same for the first and the last row, and
for the last one defined after the top grid.

========================================== ==========================================
grid                                       what pdngen did
========================================== ==========================================
macro grid with M9 straps, defined after   straps drawn on the block's, then removed
the top grid (``-grid_over_boundary`` or   as floating (PDN-0232, pdngen stops with
``-grid_over_pg_pins``)                    PDN-0233; PDN-0200 with ``-skip_trim``)
the same with ``-halo`` 0, 2 um or 9.6 um  straps stay inside the block outline, the
and ``-extend_to_boundary`` or             halo only moves the top's cut (at 9.6 um
``-allow_out_of_core`` on the straps       no top strap is left over the block)
macro grid with a ring on M7 and M8,       ring joined to the top's straps, block
defined after the top grid                 straps cut 1 um short of the top's and
                                           removed, PSM-0069 on VDD and VSS
macro grid with a ring on M8 and M9        ring area closed to the top's M8 and M9,
                                           ring and block an island, PSM-0069
top grid alone with ``-snap_to_grid``,     cut at the block as before, or straps off
``-obstructions M9`` or                    the block's, PSM-0069 on VDD and VSS
``-extend_to_core_ring``
``-pins M9`` on the macro grid             no effect with ``-macro``
macro grid with an M8 ring, defined        22 straps across the block, all checks
before the top grid                        pass
========================================== ==========================================

Two things make it work. pdngen builds the grids in the order they are
defined, and a grid built later is cut at the shapes of the earlier ones.
Built first, the macro grid's straps reach the ring and the top's straps
over the block stop 1 um short of them. Built second, the same straps stop
1 um short of the top's and miss the ring. The ring then has to meet the
top grid on M9 outside the block's columns, which is why its sides are
placed under the top's straps.

=============================== ================== ==================
figure                          scripted join      pdngen alone
=============================== ================== ==================
block straps met, VDD / VSS     11 / 11 of 11      11 / 11 of 11
``check_power_grid`` VDD, VSS   passed, passed     passed, passed
signal nets routed              1,002 of 1,002     1,002 of 1,002
violations after routing        0                  0
M9 / M8 shapes, VDD             35 / 61            12 / 4
=============================== ================== ==================

``make top-test`` took 5.1 s. In a margin of 9.6 um the ring leaves no room
for the top's M8 straps, so the top grid is the ring, the 22 straps over
the block and three margin straps of M9. The macro at (57.6, 57.6) um, at
(60, 9.6) um and with a margin of 30 um passed as well. ``make
top-test-bad`` passed, each bad input failing for its own reason. Straps
moved by 5.4 um now also give 21 M9 spacing violations in the router,
because the macro grid draws them 0.6 um from the block's straps of the
other net. The picture above shows this join (``make top-picture`` at
``f3a47ef``): the macro grid's straps across the block and the M8 ring.

Not checked
-----------

The test judges connectivity and routing rules only. It does not judge IR
drop at the top, the top's bumps, antenna rules, timing, or the DRC of the
sign-off deck. In OpenROAD the scripts gave the same grid checks and 0
violations (35 s of detailed routing), but its Tcl returns the wire's bounding
box as a ``std::optional``, so the routed-net count runs in the router only.
