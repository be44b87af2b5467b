Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below gives the failing
case, its severity, the fix now in the specification, and the test or run
that covers it. Bench runs are named by their plusargs (tb/kt_trg_tb.sv).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - Sum, BX and configuration were kept in a context double-buffered by
       parity. With jets at offset 21 and 2 lanes, event k reads its context
       74 cycles after its start, after event k+2 has rewritten it (50 and
       77 cycles), so records carry BX+2.
     - A four-entry event store indexed by bx[1:0], read at most 82 cycles
       after its start and rewritten after 100.
     - ``test=offset21``: jets at offset 21, a new sum and configuration per
       event; every record's BX, sum and count checked.
   * - DR-2
     - high
     - Jet offsets 21, 5, 5 in consecutive slots: the middle frame is
       dropped, and the third overwrites the first event's leading jets and
       masses before its record is assembled.
     - Jet frames start at least 25 cycles apart, else they are dropped.
       The jet-path buffers toggle with each accepted jet frame.
     - ``test=framing``: offsets 21, 5, 5 and 21, 0, 21 and a missing jet
       frame.
   * - DR-3
     - medium
     - The vertex of event k arrives in slot k-1, so matching it by slot
       gave it to event k-1.
     - A pending vertex register, taken at offset 0 of the event's slot.
     - ``test=framing``: vertex at every offset of the previous slot and at
       offset 0, no vertex, two vertices.
   * - DR-4
     - low
     - A request for an event still in flight found the record of 256
       crossings earlier marked valid.
     - The SRAM write is no later than ``res_valid``, and the requester
       reads the outcome from the BX difference.
     - ``test=readout``: a request in the ``res_valid`` cycle, an in-flight
       BX and an overwritten BX.
   * - DR-5
     - high
     - A core reset alone left the request toggle at 1 and the acknowledge
       at 0, so the core copied a shadow that an APB write was changing. An
       APB reset alone never told the core of the defaults.
     - A four-phase handshake in which each side resets its own line, the
       APB side holds the shadow while its request is high and sends the
       configuration after either reset, and the core takes no event until
       it has arrived.
     - ``test=core_reset`` and ``test=apb_reset``: each reset alone in
       mid-traffic with an APB write during it and in the first cycle after.
   * - DR-6
     - high
     - Slots were opened by track starts, so a missing crossing did not
       advance BX and every later record was stored one BX low.
     - A 25-cycle slot grid anchored at the first track start after reset,
       with BX advancing every slot.
     - ``test=framing``: gaps of one and two slots and an off-grid track
       start. ``test=wrap``: the BX wrap from 4095 to 0 with readout across
       it.
   * - DR-7
     - medium
     - A core reset during a held readout response lost the remaining beats
       and ``rdo_rsp_last``.
     - A core reset ends a response at its third ``clk`` edge after
       ``rst_n`` falls, and the requester is in the core's reset domain.
     - ``test=core_reset``: reset during a held response, then a request in
       the first cycle after release.
   * - DR-8
     - high
     - A lane stage holding the whole 28x17 product needs about 1.03 ns at
       SS, and the 14x14 stage 0.91 to 0.99 ns.
     - Five rebalanced lane stages with carry-save registers.
     - Placed timing at SS (runs/).
   * - DR-9
     - medium
     - The eastern SRAM column blocks M1 to M4 along most of the east edge,
       so result pins on M4 had no room, and the readout had no space south
       of the SRAMs.
     - Result pins beside the SRAM band on M6, M4 only above it, readout
       west of the western SRAM column.
     - The floorplan check in CI and global-route overflow at the band.
   * - DR-10
     - medium
     - A synchronous reset on every register adds a gate on about 8,700
       flops.
     - Only control state is reset.
     - Cell count at the first synthesis (runs/synthesis_lanes.rst).
   * - DR-11
     - low
     - Synthesis removes constant inverted-index key bits of the sorter, so
       a script placing 5 x 288 stage registers by name finds fewer.
     - The slice map is built from the netlist, and the count is stated.
     - The slice placement script's count, and the 1 um check on the routed
       database.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-12
     - high
     - The grid was anchored at the first track start after the
       configuration arrived, which depends on the ``pclk`` phase, so the
       first BX after a core reset could fall on either of two crossings
       and a requester counting crossings read the neighbour's record.
     - The grid is anchored at the first track start after a core reset,
       configuration or not, and events are dropped until it arrives.
     - ``test=core_reset``: BX of the first records after release.
   * - DR-13
     - high
     - A core reset shorter than a ``pclk`` period was not seen by the APB
       side, so no configuration was sent and every later event was
       dropped.
     - The core asks for the configuration with a level that stays high
       from its reset until a configuration arrives.
     - ``test=core_reset``: a reset of a few ``clk`` cycles.
   * - DR-14
     - high
     - After a slot lost its track frame and the next vertex, the following
       event took the vertex of two crossings earlier.
     - The pending vertex is emptied at offset 0 of every slot.
     - ``test=framing``: a lost slot, after which the next event must be
       dropped for lack of a vertex.
   * - DR-15
     - medium
     - The synchronized reset fell with the asynchronous assertion of the
       raw reset, so control flops near a clock edge could split or go
       metastable.
     - Two more flops without reset follow each reset synchronizer, so
       control state sees a synchronous reset on both edges.
     - Static timing of the reset paths (constraints) and the crossings
       check of sign-off.
   * - DR-16
     - low
     - The plan did not say which BX was subtracted from which, so a
       requester could read an overwritten slot as in flight.
     - D = (requested BX - record BX) mod 4096 is defined in the interface.
     - ``test=readout``: an in-flight and an overwritten request.

Release 2.0 review
------------------

The plan of release 2.0 (each SRAM's clock and the slot-valid register
behind a clock gate, a new layout from the RTL in the frozen outline) was
reviewed in the same way before its RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R2-1
     - high
     - The clock tree scripts of releases 1.0 to 1.2 take every macro clock
       pin off the clock and hang it on an SRAM clock buffer of the free
       tree, so the new gates would be bypassed. The SRAMs would still be
       clocked on every edge, the gates' outputs would float, and the power
       check would stay near 49.6 mW; only the final equivalence would see
       it.
     - The SRAM clock scripts act on each gate's clock pin and leave the
       macro's clock pin on the gate's output. The first ECO stage taps the
       SRAM clock buffers about 21 ps earlier in the tree.
     - ``make sram-gates-check`` on the routed DEF: each SRAM clock pin
       driven by its own gate, the gate clocked from ``clk`` through
       buffers alone (fails on a copy with SRAM 0 ahead of its gate, ``make
       sram-gates-bad``); equivalence of the placed and final netlists with
       the RTL; the power check.
   * - R2-2
     - high
     - The slot-valid gate's enable listed a response end, which never
       changes the register, and left out ``slot_clear``. A slot cleared at
       offset 22 with no jet frame then stays valid, and a request 256
       crossings later returns the old record with its valid bit set.
     - The enable is ``mem_write``, ``drop_clear``, ``slot_clear`` or the
       core reset.
     - ``test=readout``: a slot without an accepted jet frame, then a
       readout of that BX. The fault ``tests/faults/slot_gate_no_clear.patch``
       (enable without ``slot_clear``) is planted in every sign-off run and
       fails the bench there; the event buffer's unit testbench fails on it
       too.
   * - R2-3
     - medium
     - Release 1.0's flow repaired hold on placement parasitics and signed
       off at +5.5 ps at FF. Balancing the SRAM clocks to 25 ps took away
       early clocks that helped hold at the SRAM inputs (-25.5 ps before
       repair in release 1.1), so the same flow would land under +10 ps.
     - A hold stage after routing, on the sign-off extraction with a 12 ps
       margin, is part of the flow (second ECO stage).
     - Whole sign-off at FF in both modes, and the count of endpoints under
       12 ps in ``make timing-checks``.
   * - R2-4
     - medium
     - The rule of gating where the saving beats the gate's power selects
       a synchronizer's first flop (held on 96.7% of its edges) and the
       track input register. A gate on an asynchronous enable gives runt
       clock pulses, and a gate's 17 to 28 ps on a port register breaks the
       50 ps hold to the mean arrival.
     - Synchronizers and the track input register are never gated. Release
       2.0 adds no gate beyond the SRAMs and the slot-valid register, and
       the port registers that already sit behind gates (jet, vertex,
       readout request, result and response) are timed through them.
     - The crossings check of sign-off, and its port budgets and port
       register checks, which time the port registers at their clock pins.
   * - R2-5
     - low
     - Behind its gate the SRAM model no longer makes its read data unknown
       on disabled edges, so a response buffer that loads one cycle late is
       seen only when a write lands in that cycle, about 1 in 25.
     - The event buffer's unit testbench asserts the load cycle and writes
       a record in the cycle after every read.
     - ``make unit/kt_event_buffer_tb``, which fails on
       ``tests/faults/response_load_late.patch`` with "response buffer
       misloaded"; that fault is planted in every sign-off run.

Release 2.1 review
------------------

The plan of release 2.1 (release 2.0's netlist laid out a second time at
62% starting utilization, beside the frozen-outline layout) was reviewed in
the same way before the layouts were split.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R21-1
     - high
     - The slice script scaled only the sorter's start. The lanes kept 31 um
       from the sorter and 3.0 um between stages, so in the 110.4 um core
       the last lane column (``m2_q``) wanted 72.4 to 73.8 um where the
       rows beside the band end at 70.3 um, and the script stopped on every
       lane (seen in the first floorplan at this outline, "no free column
       near x = 71.526 um for 24 registers"). The row step also followed the
       core's height.
     - Lane start, stage gap and row step are settings whose defaults are
       release 2.0's values. The derivative sets 30 um, 2.0 um and 2.
     - The derivative's first floorplan placed all 1,784 scripted registers
       and printed the count, and ``make eco-checks LAYOUT=compact`` finds
       every one within 0.000 um of its site on the routed DEF.
   * - R21-2
     - high
     - Layout, view and check folders were fixed under build/, and the
       layout stamp hashed ``flow/config.mk`` and ``flow/*.tcl`` by name, so a
       derivative run would have deleted release 2.0's results and written
       its views where sign-off reads release 2.0's, and a derivative setting
       elsewhere would have left a stale layout.
     - ``LAYOUT`` selects the layout, and every folder, the flow
       configuration, the floorplan check's targets and the sign-off
       configuration follow from it. The derivative's configuration
       includes release 2.0's and is part of its own layout stamp.
     - After both layouts were built, release 2.0's final DEF is still
       ``63bb915c...`` and sign-off's rebuilt check passes on its committed
       views. In a clean clone a changed derivative setting makes the
       derivative's layout out of date and leaves release 2.0's as it is
       (runs/release_2_1.rst).
   * - R21-3
     - medium
     - The plan squeezed the sorter and let record logic move into the SRAM
       channel, which has no rows and a placement blockage. The rows above
       the band lose 34% and the lanes' space 15 to 19%, while the sorter
       keeps its pitch and rows.
     - The lanes and the strip above the band are judged first, at
       placement and at global routing.
     - ``make region-report LAYOUT=compact``: density, overflow and routing
       demand by region at placement and global routing, for both layouts
       (runs/release_2_1.rst).
   * - R21-4
     - medium
     - The die area goal was locked before any outline had closed, and what
       decides closure comes after routing (hold on the sign-off
       extraction, the SRAM clock window, DRC).
     - The outline was judged at placement, at global routing and in a
       routed trial with the ECO stages before it was fixed. A goal that
       three floorplans miss would stay open with its best figure.
     - The routed trial missed only func SS setup (+24.9 ps), which the
       second ECO stage's setup part mends (+38.6 ps by the own timing
       checks). The run records give both.
   * - R21-5
     - medium
     - The lock check compares every locked file, so the new limits file
       fails it at HEAD until copied in, and at every older commit, where
       the README reports SIGNOFF PASS.
     - The first landing copies the file. The README says that releases
       1.0 to 2.0 passed against the lock of their time.
     - CI at the first landing, and the whole run of
       ``signoff/kecapi_trg.toml`` at HEAD on the rebuilt release 2.0
       layout.

Release 2.2 review
------------------

The plan of release 2.2 (the readout's BX match as a functional ECO in
metal on both released layouts) was reviewed in the same way before the
patch set and the ECO stages were written.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R22-1
     - high
     - A record sits at address req[7:0], so D = 256 x ((req[11:8] -
       rec[11:8]) mod 16). The testbench's readouts gave D = 0, 256 or 3840
       only, and two values of bits 11:8 that differ by one always differ
       in bit 8, so a compare of bit 8 alone gave the same bit 383 in every
       case. A compare that
       left out bit 9, 10 or 11, or an ECO wired to the wrong SRAM 5 read
       pin for one of them, would have passed the bench and gate-level
       simulation.
     - The patched testbench also asks for BX values whose record differs
       in exactly one of bits 9, 10 and 11 (D = 512, 1024, 2048), in the
       readout run below BX 256 and in the wrap run for events 512, 1024
       and 2048 crossings old. The event buffer's unit testbench does the
       same at its ports.
     - Five planted faults on the patched copy (the compare dropped, and
       each of bits 8 to 11 left out), each caught by the bench and by the
       unit testbench (ten entries of the faults check); gate-level
       simulation of both ECO netlists in their whole sign-off runs.
   * - R22-2
     - high
     - The shared sign-off settings named design.json, allowed
       rdo_req_bx[11:8] as unread inputs and planted faults in rtl/.
       Included files add up, so an ECO configuration that included them
       would have compared the ECO netlist with the frozen RTL, run the
       frozen bench on it, failed the structure check on an allow that no
       longer matches, and planted faults that its bench never reads.
     - The settings of every configuration (modes, SRAM model, scan,
       crossings, constant outputs) stay in kecapi_trg.common.toml. The
       frozen design's design file, unread-input allow and faults move to
       kecapi_trg.base.toml, and the ECO's own (eco/design.json with
       KT_REVISION 16'h0202, the allow without rdo_req_bx, faults on the
       patched copy) to kecapi_trg.eco.toml.
     - Whole and release runs of kecapi_trg_bxmatch and
       kecapi_trg_compact_bxmatch; whole runs of both base configurations
       at HEAD with the same checks.
   * - R22-3
     - medium
     - Sign-off's electrical check wants a buffer on every digital port.
       rdo_req_bx[11:8] passed only because nothing read them. The plan
       wired them straight to spare flops and counted spare buffers only
       for hold, and the only BUFx2 within about 11 um of the pins are the
       four of groups 3 and 4.
     - Port buffers from groups 3 and 4, the nearest free buffer to each
       pin. Hold needed more than the plan counted (about 45 ps at FF on
       the frozen outline), so the hold stage adds the nearest free
       buffers, then inverter pairs, on the sign-off extraction: 43 spares
       in all on release 2.0's layout and 36 on the derivative.
     - The electrical and clocks checks of both ECO sign-off runs; the
       spare tables of both layouts (doc/spares_bxmatch.csv and
       doc/spares_compact_bxmatch.csv).
   * - R22-4
     - low
     - The ECO flow copied the base layout's scan chain report, and the
       scan shift simulation fails when a chain's length or order differs
       from it. The spare table script failed a REVISION bit whose own tie
       cell drives nothing, which is what the bit 1 move leaves.
     - The patch stage writes the variant's own chain report. Each new
       flop joins chain 8 (clk) right after a request address flop whose
       successor is one too, so both ends of its shift paths are on the
       request clock, and the chain grows from 539 to 543 flops. The spare
       table accepts a bit driven by its spare tie cell and says which cell
       drives it.
     - Scan shift simulation of both ECO netlists through all 16 chains
       (make bxmatch-checks, at ``b971bc0``); the REVISION tables of both
       ECO layouts; make bxmatch-spares-bad at ``b971bc0``, in which the
       table fails when both or neither tie cell of bit 1 drive its load.

Release 2.3 findings
--------------------

Release 2.3 repairs the status crossing. The rows give the failing cases
at the ports, what the repair met on the layouts, and the tests that cover
each.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R23-1
     - high
     - Core reset alone, with 27 records and 23 drops counted: RECORD_COUNT
       and DROP_COUNT read 27 and 23 through a reset of 2.4 us and still
       39 ns after ``rst_n`` rose. The core side takes no snapshot while it
       is in reset, and the APB side had no sign of the reset.
     - The APB side holds both copies at 0 while it sees the core reset,
       through the configuration crossing's synchronizer of it
       (``core_in_reset_apb``).
     - Unit testbench of the crossings, three long core resets with reads
       through them; top-level ``test=status_reset``, case 1; the planted
       fault status_clear_core_reset_dropped (bench and unit testbench).
   * - R23-2
     - high
     - APB reset alone of 300 ns with traffic running: a request raised
       before the reset stayed high with its snapshot, and the first copy
       after the reset returned 20 while the count was 28, a value 386 ns
       old.
     - An APB reset sets the status acknowledge, so the core drops a
       request raised before or during the reset without a copy, and the
       first copy after it is of a snapshot taken once the acknowledge has
       fallen.
     - Unit testbench, APB resets of 2 ns to 350 ns between reads with the
       counters moving; top-level ``test=status_reset``, case 2; the
       planted fault status_acknowledge_reset_low (bench and unit
       testbench).
   * - R23-3
     - medium
     - The configuration crossing holds the shadow for its handshake, so
       either reset could in principle deliver a held value late. A core
       reset drops the APB request once seen, and the next transfer sends
       the shadow as it then stands. An APB reset drops the request, and
       the shadow takes the defaults only once the request is low, a
       ``pclk`` cycle later, while the core can copy for three ``clk``
       cycles after the request falls, which a pclk period of at least four
       ``clk`` periods puts before that edge. The APB side keeps no copy of
       its own, so nothing held is delivered after either reset. No
       change.
     - None needed.
     - Unit testbench: every configuration the core takes must equal the
       shadow as it stands, with ten core resets and ten APB resets that
       cut a transfer off and eight nested resets. The check fired on two
       scratch variants of the crossing that keep a held copy of the
       shadow across a cut-off handshake; neither is a planted fault.
   * - R23-4
     - medium
     - The copies' reset term (``~prst``, pin A3 of the AO32 in front of
       each copy) is a net that other APB logic shares on both layouts, and
       the derivative's repair rebuffered it differently from release 2.0's
       layout, so the term cannot take the new clear by moving one driver.
     - The patch stage finds ``prst`` from the acknowledge's NOR, checks
       the term against it, and moves the 32 term pins to a spare inverter
       of the new clear on both layouts.
     - Equivalence of both routed netlists with the synthesis of the
       patched copy and gate-level simulation in the whole sign-off runs.
   * - R23-5
     - low
     - The mutant draw on the patched copy left alive a copy loaded in the
       cycles after the acknowledge rises (``!acknowledge`` inverted in the
       copy term). The copies then take the same holding register one
       ``pclk`` period later, which the 100 ns rule at the ports cannot
       tell.
     - The unit testbench checks at every ``pclk`` edge that the copies
       take the holding register at the edge that raises the acknowledge,
       are cleared while either reset is seen, and hold otherwise.
     - The planted fault status_copy_after_acknowledge (unit testbench).

Release 2.4 findings
--------------------

Release 2.4 makes the status crossing see a core reset of any width. The
rows give the failing case, the other users of the synchronized core reset
that were checked for the same pattern, and what the change met on the
layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R24-1
     - high
     - Core reset of 0.7 ns in traffic, RECORD_COUNT and DROP_COUNT read
       back to back from the fall of ``rst_n``: DROP_COUNT returned 19,
       which the core had left 130 ns before the read completed. The
       synchronized reset is high for as little as two ``clk`` cycles, so
       ``core_in_reset_apb`` can miss it, while the core side drops the
       snapshot in flight and takes the next one 31 ``clk`` cycles after
       the reset.
     - The status crossing takes its own level across: settling
       (``!settle_count[4]``), high from the reset until 16 ``clk`` cycles
       after it, through a two-flop ``pclk`` synchronizer, and the APB side
       clears the copies while ``prst`` or settling is seen.
     - Unit testbench of the crossings, 60 core resets of 0.3 to 9 ns with
       reads from their fall and a bound on the first copy after each;
       top-level ``test=status_reset``, case 3, 200 such resets in traffic;
       the planted faults shortreset_settling_reset_only and
       shortreset_clear_dropped (bench and unit testbench).
   * - R24-2
     - medium
     - The other users of ``core_in_reset_apb`` can miss a short core reset
       too. The configuration crossing drops its request and raises no new
       one while it sees the reset, and otherwise holds nothing across it:
       the core asks again with ``cfg_valid``, a level that stays low until
       a configuration arrives, so a missed reset still gets a new
       transfer. CORE_STATUS bit 0 shows the synchronized reset as it is
       and holds nothing. The APB reset reaches the core side only as the
       status and configuration handshake levels, which it holds for at
       least two ``pclk`` periods. No change.
     - None needed. CORE_STATUS bit 0 may not show a core reset shorter
       than a ``pclk`` period (interface, APB registers).
     - Unit testbench: 60 short core resets, every configuration the core
       takes equal to the shadow; scratch runs of 40,000 short core resets
       on release 2.3's RTL lost and repeated no transfer.
   * - R24-3
     - medium
     - Settling must end before the first snapshot after the reset reaches
       the APB side, or that snapshot's request meets the clear, is
       acknowledged without a copy and leaves 0 for one more handshake.
     - Settling ends 15 ``clk`` cycles before that snapshot's request
       rises, more than one ``pclk`` period, so the settling synchronizer
       releases no later than the request synchronizer rises even when one
       of them resolves a cycle late.
     - Derivation only. RTL simulation models no metastability, and a
       scratch variant that ends settling with the snapshot passed both
       testbenches.
   * - R24-4
     - low
     - The two new flops need ``pclk`` and scan without new cells.
     - The patch stage wires two spare scan flops on the nearest ``pclk``
       leaves and stitches both into the ``pclk`` chain after its nearest
       flop, with that flop's scan enable.
     - Hold at FF on the sign-off extraction at least 17.7 ps on the new
       paths; scan shift simulation of the new chains (own checks);
       equivalence and gate-level simulation in the whole sign-off runs.
