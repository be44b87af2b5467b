Kecapi-TRG interface
====================

This document gives what a user of ``kecapi_trg`` sees at its ports and
registers. Formats and arithmetic are in the specification
(doc/specification.rst). All stream and readout ports are synchronous to
``clk``, and all APB ports to ``pclk``. Every input is registered at the
block boundary and every output leaves a register.

Ports
-----

======================= ===== ====== ======= ==================================================
port                    dir   width  clock   function
======================= ===== ====== ======= ==================================================
``clk``                 in    1      --      core clock, 1.0 GHz
``rst_n``               in    1      --      core reset, active low, asynchronous assertion
``pclk``                in    1      --      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``             in    1      --      APB reset, active low, asynchronous assertion
``trk_valid``           in    1      clk     track beat present
``trk_sof``             in    1      clk     first beat of a track frame
``trk_data``            in    256    clk     eight 32-bit track words
``vtx_valid``           in    1      clk     vertex word present
``vtx_z0``              in    12     clk     vertex z0, two's complement
``jet_valid``           in    1      clk     jet beat present
``jet_sof``             in    1      clk     first beat of a jet frame
``jet_data``            in    144    clk     four 36-bit jet candidates
``res_valid``           out   1      clk     result record present, for one cycle
``res_data``            out   384    clk     result record
``rdo_req_valid``       in    1      clk     readout request
``rdo_req_ready``       out   1      clk     readout request accepted
``rdo_req_bx``          in    12     clk     requested bunch-crossing number
``rdo_rsp_valid``       out   1      clk     response beat present
``rdo_rsp_ready``       in    1      clk     response beat taken
``rdo_rsp_last``        out   1      clk     sixth beat of a response
``rdo_rsp_data``        out   64     clk     response word
``apb_psel``            in    1      pclk    APB select
``apb_penable``         in    1      pclk    APB access phase
``apb_pwrite``          in    1      pclk    APB write
``apb_paddr``           in    12     pclk    APB byte address
``apb_pwdata``          in    32     pclk    APB write data
``apb_prdata``          out   32     pclk    APB read data
``apb_pready``          out   1      pclk    APB transfer complete
``apb_pslverr``         out   1      pclk    APB error
``scan_en``             in    1      --      scan shift enable, 0 in functional operation
``scan_mode``           in    1      --      scan test mode, 0 in functional operation
``scan_in``             in    16     --      scan chain inputs, chain 15 on ``pclk``
``scan_out``            out   16     --      scan chain outputs
======================= ===== ====== ======= ==================================================

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers.

============================================ ============================ =========
ports                                        edge                         budget
============================================ ============================ =========
``trk_*``, ``vtx_*``, ``jet_*``              west                         input 350 ps
``res_*``                                    east                         output 400 ps
``rdo_*``                                    south                        500 ps each way
``apb_*``                                    south                        4 ns each way on ``pclk``
``clk``, ``pclk``, resets, ``scan_*``        south                        clocks, asynchronous, test
============================================ ============================ =========

Streams
-------

The track, vertex and jet streams have no back-pressure. A frame's beats come
on consecutive cycles, the first with its start-of-event flag. Track frames
start at offset 0 of a 25-cycle slot and last 24 beats. The jet frame of the
same crossing starts at offset 0 to 21 of that slot and lasts 4 beats, and jet
frames start at least 25 cycles apart. The vertex of a crossing arrives
between offset 1 of the previous slot and offset 0 of its own. The slot grid
is anchored by the first track start-of-event after a core reset.

Example: with the grid anchored at cycle 100, crossing 3 occupies cycles 175
to 199. Its track frame is at cycles 175 to 198, its jet frame may start at
cycles 175 to 196, and its vertex may arrive at cycles 151 to 175.

A frame or event that breaks these rules is dropped and counted in
DROP_COUNT, as the specification lists. It gives no record.

Result port
-----------

``res_valid`` is high for one cycle per record, with the record on
``res_data``. Records leave in bunch-crossing order. Consecutive records are
at least 25 cycles apart. The latency from the last jet beat at the input to
``res_valid`` at the output is a fixed number of cycles, at most 58.

Readout port
------------

A request is taken in a cycle with ``rdo_req_valid`` and ``rdo_req_ready``
both high. ``rdo_req_valid`` may fall, and ``rdo_req_bx`` change, before the
request is taken, and the block then takes nothing. Once a request is
taken, ``rdo_req_ready`` stays low and rises in the cycle after the sixth
beat is taken. Response beats are taken in cycles with ``rdo_rsp_valid`` and
``rdo_rsp_ready`` both high. ``rdo_rsp_valid``, ``rdo_rsp_last`` and
``rdo_rsp_data`` stay unchanged until the beat is taken. The first beat is
valid in the third cycle after the request is taken, or in the fourth when
a record is written in the cycle after it (``res_valid`` high in the second
cycle after it). Word i of the record (bits [64i+63:64i]) is beat i, and
``rdo_rsp_last`` is high with beat 5. The requester is in the core's clock
and reset domain.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================== ===============================================================
case                                       outcome
========================================== ===============================================================
request near the record's ``res_valid``    taken two cycles before ``res_valid`` is high, or later: the
                                           response holds that record (its read follows the SRAM write);
                                           taken earlier: as for an event still in flight
read and record write in the same cycle    the write goes first, and the read follows in the next cycle
                                           with the new data
record written while a response is held    the response is unchanged, since it was copied whole
request for an event still in flight       the previous record of that address, or zeros if that address
                                           is not valid; D = 256 for a valid record
request for a dropped event                six zero words (record valid bit 0) once its address is marked
                                           not valid, that is for a request taken at offset 23 of its
                                           slot or later when the slot has no accepted jet frame, in the
                                           cycle after the breaking beat or later when its jet frame
                                           breaks, and one cycle before its ``res_valid`` would have been
                                           high, or later, when it is dropped at record assembly; when a
                                           record is written in the cycle after the request (first beat
                                           in the fourth cycle), from offset 22 and from the breaking
                                           beat's cycle; taken earlier: as for an event still in flight
request for a BX never written             six zero words
request for an overwritten BX              the newer record; D is neither 0 nor 256
========================================== ===============================================================

D is (requested BX - record BX) mod 4096, and 0 means the requested event.
For example a request for BX 1000 that returns record BX 1256 gives D = 3840
(overwritten), and one that returns BX 744 gives D = 256 (not written yet).

Bit 383 of a response is the record's valid bit. In releases 2.0 and 2.1 it
is 1 in every response of a valid address, whatever D is. From release 2.2
it is 1 only when the address is valid and the record's BX (bits 331:320)
equals the requested BX, so it is 0 in the responses of the two examples
above. Every other bit is as stored, and D can still be computed from bits
331:320. Because a record is written at its own bx[7:0], only the upper four
bits of the two BX values can differ, and

  D = 256 x ((requested bx[11:8] - record bx[11:8]) mod 16).

For example, a request for BX 612 (0x264) that returns record BX 100 (0x064)
gives D = 256 x 2 = 512. The requested event is from the previous turn of
the BX counter and has been overwritten, and from release 2.2 the response
has bit 383 at 0.

APB registers
-------------

The APB slave follows APB3 and registers its response, so a transfer has
one wait state (``apb_pready`` rises in the second access cycle), except
just after an APB reset (Resets). A configuration write waits longer, with
``apb_pready`` low, while a transfer to the core is in progress: at most
three more ``pclk`` periods, so ``apb_pready`` rises in its fifth access
cycle at the latest. While the core is in reset, writes complete without
waiting. Unmapped addresses and writes to read-only registers complete with
``apb_pslverr`` high and have no effect, and read data is then 0. Unused
bits read as 0 and ignore writes.

======= ================= ===== ========== ======================================================
address name              bits  reset      function
======= ================= ===== ========== ======================================================
0x000   Z0_WINDOW         11:0  200        track z0 window half-width around the vertex
0x004   QUALITY_MIN       3:0   1          lowest accepted track quality
0x008   PT_MIN            13:0  8          lowest accepted track pt
0x00C   PT_CLIP           13:0  400        track pt is clipped to this value in the sum
0x010   JET_THRESHOLD     13:0  120        jets with pt above this are counted
0x020   RECORD_COUNT      15:0  0          records produced since core reset, read-only
0x024   DROP_COUNT        15:0  0          drops since core reset, read-only
0x028   CORE_STATUS       1:0   --         bit 0 core in reset, bit 1 configuration transfer
                                           to the core in progress, read-only
0x02C   REVISION          15:0  --         layout release, major in 15:8 and minor in 7:0,
                                           read-only, from release 1.2
======= ================= ===== ========== ======================================================

A value written to a configuration register reaches the core at most 4
``pclk`` periods plus 4 ``clk`` periods after its write completes, and is
used from the next track start-of-event after that. RECORD_COUNT and
DROP_COUNT wrap at 65536 and are copies at most 100 ns old. After a core
reset of any width they read 0 from at most 33 ns after ``rst_n`` falls
until the first copy after the reset, at most 66 ns after ``rst_n`` rises.
After an APB reset they read their reset value 0 until the first copy
arrives, at most 90 ns after ``presetn`` rises. CORE_STATUS bit 0 is the
core reset as the APB side samples it, so a core reset shorter than a
``pclk`` period may not show there.

REVISION gives the release of the layout that a part carries, with the major
number in bits 15:8 and the minor number in bits 7:0. A read completes with
``apb_pslverr`` low, and a write completes with ``apb_pslverr`` high and
changes no register, as for the status registers. Neither reset changes the
value, because it is not stored in a flop. In release 2.0 each bit comes from
a tie cell of its own with a spare tie cell of the other value beside it, so
a later metal-only change of the layout sets a number of its own by moving
one connection for each bit that changes (specification, Spare cells).

======= ======================= ============== ===============
release layout                  read at 0x02C  ``apb_pslverr``
======= ======================= ============== ===============
1.0     --                      0 (unmapped)   high
1.1     --                      0 (unmapped)   high
1.2     --                      0x0102         low
2.0     frozen outline          0x0200         low
2.1     compact derivative      0x0200         low
2.2     frozen outline          0x0202         low
2.2     compact derivative      0x0202         low
2.3     frozen outline          0x0203         low
2.3     compact derivative      0x0203         low
2.4     frozen outline          0x0204         low
2.4     compact derivative      0x0204         low
======= ======================= ============== ===============

Releases 1.0 and 1.1 have no REVISION register, so software can tell them
from later releases, but not from each other. Release 2.1's compact
derivative is a second layout of release 2.0's netlist and reads the same
value. Release 2.2 adds the BX match of the readout port to both layouts and
reads 0x0202 in each, which differs from 0x0200 in bit 1 alone. Release 2.3
repairs how RECORD_COUNT and DROP_COUNT cross either reset (APB registers)
and reads 0x0203, which differs from 0x0202 in bit 0 alone. Release 2.4
makes a core reset of any width clear them and reads 0x0204, which differs
from 0x0203 in bits 0 to 2.

Resets
------

======================================= =======================================================
case                                    outcome
======================================= =======================================================
core reset alone                        acts at the third ``clk`` edge after ``rst_n`` falls;
                                        until then the block runs on, and a record, a response
                                        beat or ``rdo_req_ready`` can still appear; at that edge
                                        the event pipeline, grid, BX, slot-valid register and
                                        status counters are cleared and a response in progress
                                        ends; from then until the release the streams are
                                        ignored and ``rdo_req_ready`` is low; SRAM contents kept
                                        but not valid; RECORD_COUNT and DROP_COUNT read 0 (APB
                                        registers)
APB write while the core is in reset    completes without waiting; the shadow takes the value
leaving the core reset                  with ``rst_n`` driven from ``clk`` and cycle 0 the cycle
                                        in which it rises: stream beats in cycles 0 to 3 are
                                        ignored, a track start-of-event among them included;
                                        from cycle 4 beats are taken, and the first track
                                        start-of-event from cycle 4 on anchors BX 0;
                                        ``rdo_req_ready`` is high from cycle 5 (a request then
                                        is taken); events are dropped until the configuration
                                        arrives, at most 48 ns after ``rst_n`` rises
APB reset alone                         APB registers back to their defaults, which are sent to
                                        the core, are there at most 63 ns after ``presetn``
                                        rises and are used from its next track start after
                                        that; RECORD_COUNT and DROP_COUNT read 0 until the first
                                        copy (APB registers); the core keeps running
leaving the APB reset                   with ``presetn`` driven from ``pclk`` and cycle 0 the
                                        ``pclk`` cycle in which it rises: the reset ends at the
                                        fourth ``pclk`` edge after the rise and ``apb_pready``
                                        can rise first at the fifth, so a transfer whose setup
                                        phase is in cycle 1 completes in its fourth access
                                        cycle, one whose setup phase is in cycle 2 in its third,
                                        and one from cycle 3 on has its one wait state; a
                                        configuration write may also wait while the defaults
                                        are being sent (APB registers)
======================================= =======================================================

A core reset of any width is followed by a new configuration transfer,
because the core asks for the configuration until it has arrived.
