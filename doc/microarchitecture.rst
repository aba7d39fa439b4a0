Microarchitecture
=================

This chapter fixes the cycle timing inside the slice: the dispatch rules, the
bank pipeline, the store and the data paths between them. Cycle numbers count
from the cycle in which a request is accepted on the request port (cycle 0).
Unless a row says otherwise, an event "in cycle n" is visible at a register
output during cycle n and was loaded by the clock edge that ends cycle n-1.

Pipeline of one request
-----------------------

================  ======================================================
Cycle             Stage
================  ======================================================
0                 ``req_valid`` and ``req_ready`` high, request accepted
1 (D)             request register valid, dispatch decides (decision cycle D)
D+1               dispatch issue register (spine, north) drives the banks
D+2 (C)           bank command register valid, SRAM address and enable driven
D+3 (A)           SRAM output, set mux, parity check, dirty and poison bits read
D+4 (G)           gate: commit or squash, beat 0 leaves the bank
D+5               beat 0 in the output register (``rd_valid``), delta beat 0 on the delta bus
D+6               beat 1 in the output register, delta beat 1 on the delta bus
================  ======================================================

A READ accepted in cycle 0 that issues at once therefore gives beat 0 on
``rd_data`` in cycle 6 and beat 1 in cycle 7. The same holds for EVICT.

Request codes
-------------

The operation field of a command uses the codes of the request port, plus one
internal code.

=====  ============  =====================================================
Code   Name          Use
=====  ============  =====================================================
0      READ          request port and bank command
1      WRITE         request port and bank command
2      FILL          request port and bank command
3      EVICT         request port and bank command
4      REBUILD_SEND  bank command only: the store slot granted to a rebuild
                     (reserved on the request port)
5-7    reserved      dropped at the request register, counted as BADOP
=====  ============  =====================================================

Dispatch
--------

Dispatch keeps requests in order. It has a two-entry request queue whose head
is the request register, so ``req_ready`` is a register output (low while the
second entry is full). At most one command is issued per cycle: a
REBUILD_SEND first, then a replay, then the head of the queue. The rebuild
goes first because WRITEs to other banks every two cycles could otherwise take
every store slot. A command is issued in cycle D only
when every condition below holds. Otherwise it waits, and every younger
request waits behind it.

=============================  =================================================
Condition                      Rule
=============================  =================================================
same-line hold                 No WRITE, FILL or EVICT to the same ``{bank, line}``
                               was issued in D-1 or D-2 (issue spacing of at least
                               3 cycles, so the younger request reads the array
                               and the dirty bit after the older one's gate).
SRAM slot                      A READ or EVICT uses the SRAM edge that ends D+2,
                               a WRITE or FILL the edges that end D+2 and D+4,
                               per bank and set. No edge may be used twice.
store slot                     WRITE, FILL, EVICT and REBUILD_SEND are at least
                               2 cycles apart, over all banks.
read spacing                   READ and EVICT are at least 2 cycles apart, over
                               all banks (return mux and output register).
write data                     For a first issue of a WRITE or FILL, two beats not
                               yet claimed are in the write-data FIFO. A beat
                               accepted on the port in cycle k counts from cycle
                               k+2.
write-buffer credit            The bank has a free line in its write buffer.
                               Each of its ``WB_BEATS/2`` lines (three) is held
                               by a WRITE or FILL from its issue in D, squashed
                               ones included, and is free again for the
                               decision in D+6, the cycle after its
                               ``gate_done`` pulse.
return credit                  For a first issue of a READ or EVICT, the return
                               path has room for two more beats.
write-bus reservation          A WRITE or FILL issued in D loads the write fan-out
                               register at the edges that end D+1 and D+2. No
                               such edge may be reserved by a REBUILD_SEND.
bank state                     The bank is neither held (between a squash and the
                               end of its rebuild) nor replaying; replays ignore
                               this rule for their own bank.
in-flight list                 The bank's in-flight list has a free entry.
                               An entry is held by a READ, WRITE, FILL or
                               EVICT from its first issue in D until it passes
                               its gate, and is free again for the decision in
                               the cycle after its ``gate_done`` pulse, D+6
                               when it passes at its first issue.
=============================  =================================================

Requests with a reserved code are dropped at the request register without any
of these checks and count in the BADOP counter.

In-flight list, squash and replay
---------------------------------

Dispatch keeps one in-flight list per bank, in issue order, of every READ,
WRITE, FILL and EVICT issued to that bank and not yet past its gate (six
entries). An entry holds the operation, line and tag. The bank reports each
request that passes its gate with a ``gate_done`` pulse in D+5, and the
entry at the head of the list is removed then. The entry is free again for the
decision in D+6, so a bank that takes a request every cycle has at most five
entries in use at a decision.

When a request fails at the gate, the bank pulses ``squash`` in D+5 instead.
That request is at the head of the list, and every entry behind it is younger
and is dropped by the bank. Dispatch marks the bank held, records the failing
line's group, and issues nothing to the bank until the bank asks for its store
slot (``rb_request``). Dispatch then issues one REBUILD_SEND to the bank, under
the store-slot rule, and reserves the write fan-out edges that end D+7 and D+8
for the corrected line. When the bank pulses ``rb_done``, dispatch replays the
whole list, head first and in order, through the normal issue rules, before any
new request to that bank. A replayed WRITE or FILL claims no FIFO beats and
no new write-buffer line, since its data is still in the bank's write buffer,
and a replayed READ or EVICT claims no new return credit. If a replayed request
fails again at its gate, replay restarts from the head of the list.

Every request therefore gets exactly one outcome, and the requests of one bank
take effect in issue order. RETRY is never returned (see the interface chapter).

Bank pipeline
-------------

The bank receives one command per cycle at most in its command register (C).

*C (D+2).* The command register drives the address, chip enable and (for none
of the request codes) write enable of the five SRAMs of set ``line[8]``, row
``line[7:0]``. REBUILD_SEND accesses no SRAM.

*A (D+3).* The set mux picks the addressed set. The parity of each 16-bit
chunk is compared with its stored parity bit, giving 32 mismatch flags. The
dirty and poison bits of the line are read. At the end of A the line is loaded
into the read register (READ, EVICT) and into the delta register (WRITE, FILL,
EVICT). Each data column ORs its eight flags, and the four column error bits,
the dirty bit and the poison bit are registered.

*G (D+4).* The gate. ``error`` is the OR of the four column error bits.

==========  ==========================  ========================================
Line state  Operation                   Outcome at the gate
==========  ==========================  ========================================
dirty       any, ``error``              squash (no change, no response now)
dirty       READ                        beat 0 out, status OK
dirty       WRITE                       array written, delta = old ^ new
dirty       FILL                        array written, dirty cleared, delta = old
dirty       EVICT                       beat 0 out OK, dirty cleared, delta = old
clean       READ, EVICT                 beat 0 out, status REFETCH if ``error``, else OK
clean       WRITE                       array written, dirty set, delta = new
clean       FILL                        array written, no delta
poisoned    READ, EVICT                 beat 0 out, status FATAL, no change
poisoned    WRITE                       as clean WRITE, poison cleared
poisoned    FILL                        as clean FILL, poison cleared
==========  ==========================  ========================================

A clean or poisoned line never squashes, whatever its parity. A WRITE or FILL
that passes the gate writes the array at the SRAM edge that ends G, with the
write buffer's head line and 32 fresh parity bits, and frees that line of the
write buffer. The dirty and poison bits change at the same edge. Delta beat 0
(bits 255:0) is loaded into the delta output register at the end of G and
beat 1 (bits 511:256) at the end of G+1, so they are on the delta bus in D+5
and D+6. Beat 1 of a READ or EVICT leaves the bank in G+1 from the read
register, with the same status.

The dirty bit may be read in A rather than at the gate, because the same-line
hold keeps every other request to that line out of the pipeline until the
older one has passed its gate.

Squash and rebuild in the bank
------------------------------

A squash at the gate in cycle s kills the requests in C and A during s, and
the bank drops every further command except REBUILD_SEND until its rebuild has
finished. Requests older than the failing one have passed their gates by then,
and their deltas precede the rebuild's in the store.

The rebuild sequencer then steps through the 32 lines of the group
(``line[8:5]``), one every two cycles, and reads each line that is dirty, not
poisoned and not the failing line. Each line goes through the set mux into the
read register with its column error bits. Its error is judged at the gate and
registered, and one cycle later the line, still in the read register, is
XORed into the delta register if it passed. A line that failed is recorded as
failed, and the group is then uncorrectable. The scan takes 64 cycles.
When the last line is in, the bank raises ``rb_request`` until it receives
REBUILD_SEND in C. At the gate of REBUILD_SEND the delta register goes out on
the delta bus like a delta, with kind CORRECT, or SET if the group is
uncorrectable. REBUILD_SEND is not in the in-flight list and gives no
``gate_done``. Dispatch issues exactly one REBUILD_SEND for each squash.

* CORRECT: the store returns ``store[g] ^ xor`` as two beats on the write bus,
  marked as rebuild beats, which the bank takes into its delta register at the
  edges that end D+8 and D+9 of the REBUILD_SEND. It writes the corrected line
  to the array with fresh parity in D+10, keeps it dirty, reports a CORRECTED
  event and pulses ``rb_done``.
* SET: the store word becomes the XOR sent, which leaves out every failed line.
  At the gate of REBUILD_SEND the failing line and every failed line are marked
  clean and poisoned. The bank reports an UNCORRECTABLE event and pulses
  ``rb_done``.

Write buffer
------------

A bank takes every write beat addressed to it, whether it is held or not,
because the beats of WRITEs issued just before a squash still arrive and their
replays will find them in the buffer.

The write buffer holds ``WB_BEATS`` beats (6), that is three lines, in a ring.
``WB_BEATS`` is set once for the block (rtl/common/llc_config.vh), and the
dispatch's in-flight lists count half of it as lines. Three lines are needed
for a WRITE to one bank every two cycles, because a line is held from the
decision in D until the decision in D+6.
Beats are written in arrival order and the gate consumes whole lines in issue
order, so the ring needs no index in the command. A squashed WRITE or FILL
leaves its line in place, and its replay finds it at the head again. Each line
of the ring sits behind its own clock gate.

Store
-----

The store holds 64 words of 512 bits in two fakeram7_64x256 SRAMs, low half
and high half, addressed by ``{bank, group}``. A store slot belongs to the
WRITE, FILL, EVICT or REBUILD_SEND issued in D:

==========  ===================================================================
Edge ends   Store action
==========  ===================================================================
D+5         low SRAM read
D+6         low SRAM write (old ^ beat 0), high SRAM read
D+7         high SRAM write (old ^ beat 1)
==========  ===================================================================

The delta bus from the four banks is merged at the spine centre and loaded
into the store's delta register at the edges that end D+5 and D+6. A write
takes place only if the bank marked the beat valid. Kind SET writes the beat
itself. Kind CORRECT writes nothing and loads ``old ^ beat`` into the store's
return register at the edges that end D+6 and D+7. From there the corrected
line goes into the write fan-out register (ends D+7 and D+8) and into the bank
(ends D+8 and D+9). Slots two cycles apart never share an SRAM edge, and a
read always follows the previous slot's write, so no bypass is needed.

After a core reset the store writes zero to all 64 words, one per cycle in
both SRAMs, before ``req_ready`` and ``wr_ready`` rise.

Write data path
---------------

Write beats enter an eight-beat FIFO at the south end. Dispatch counts the
beats from a registered copy of each accept and claims two for every first
issue of a WRITE or FILL. In D+1 the issue register tells the spine centre to
load the FIFO's head into the write fan-out register and the FIFO to advance,
and again in D+2 for beat 1. The fan-out register drives one write bus to all
four banks, with a valid bit per bank and the beat number, and the bank takes
the beat into its write buffer at the edges that end D+2 and D+3. ``wr_ready``
is a register output, high when the FIFO can take a beat in the next cycle.

Each FIFO entry sits behind its own clock gate. The entry at the write
pointer is clocked in every cycle while ``wr_ready`` is high and keeps the
beat of the cycle with ``wr_valid``, because the pointer then moves on. The
gate's enable therefore comes from registers only. ``wr_valid`` arrives
400 ps into the cycle, and an enable through it missed the gate's setup by
262 ps once the gate's own branch of the tree was built.

Return path
-----------

The four banks' read buses meet in the return mux at the spine centre, which
feeds the output register at the south edge directly. Behind the output
register an eight-beat return buffer absorbs ``rd_ready`` low. A beat goes into
the output register when it is empty or being emptied and the buffer is empty,
and otherwise into the buffer. The output register loads through a mux
and has no clock gate, because ``rd_ready`` arrives too late in the cycle
for a gate's enable. The buffer's entries are gated on registers only, like
the write FIFO's. Dispatch holds one return credit per beat of
room (nine in all) and takes two for every first issue of a READ or EVICT.
A credit comes back two cycles after its beat leaves the output register.
The tag of each READ and EVICT follows it in a delay line from the issue
register and meets beat 0 at the return mux.

Bank ports
----------

The bank's port names are the project's own. All are on ``clk``.

====================  =====  ==========================================================
Port                  Dir    Meaning
====================  =====  ==========================================================
``clk``               in     core clock
``rst``               in     synchronous reset, active high, registered once in the bank
``scan_en``           in     scan shift enable, also the clock gates' test enable
``scan_in[7:0]``      in     scan chain inputs
``scan_out[7:0]``     out    scan chain outputs (tied low until scan is stitched)
``cmd_valid``         in     command in C next cycle (from the issue register)
``cmd_op[2:0]``       in     operation code
``cmd_line[8:0]``     in     line
``wb_valid``          in     write beat for this bank
``wb_beat``           in     0 for bits 255:0, 1 for bits 511:256
``wb_rebuild``        in     the beat is a corrected line for the rebuild
``wb_data[255:0]``    in     beat data
``inj_arm``           in     an injection is armed for this bank
``inj_parity``        in     flip a parity bit (1) or a data bit (0)
``inj_bit[8:0]``      in     bit to flip (data 0 to 511, parity 0 to 31)
``inj_used``          out    pulse: the armed flip was applied to an array write
``rd_valid``          out    a beat of a READ or EVICT, beat 0 in G, beat 1 in G+1
``rd_status[1:0]``    out    OK, REFETCH or FATAL
``rd_data[255:0]``    out    beat data
``dl_valid``          out    delta beat, beat 0 in D+5, beat 1 in D+6
``dl_kind[1:0]``      out    0 DELTA, 1 CORRECT, 2 SET
``dl_data[255:0]``    out    delta beat data
``gate_done``         out    pulse in D+5: the request at the gate passed it
``squash``            out    pulse in D+5: the request at the gate failed, bank held
``rb_request``        out    level: the rebuild asks for its store slot
``rb_done``           out    pulse: rebuild finished, replay may start
``err_valid``         out    pulse: an error event
``err_kind[1:0]``     out    0 CLEAN, 1 CORRECTED, 2 UNCORRECTABLE, 3 FATAL
``err_line[8:0]``     out    line of the event
====================  =====  ==========================================================

Every output is driven by a register, except ``rd_valid`` and ``rd_status``
(gate logic) and ``scan_out``. ``rd_data`` comes straight from the low half of
the read register, into which beat 1 moves at the end of G. ``rd_valid`` for beat 0 depends on the gate decision in
G, so the path from the flag register through the OR, the gate and the bank's
edge to the return mux is budgeted in the constraints.

Error events
------------

==================  ==============================================================
Event               When
==================  ==============================================================
CLEAN               a READ or EVICT of a clean, unpoisoned line answered REFETCH
CORRECTED           a rebuild wrote the corrected line
UNCORRECTABLE       a rebuild found a second failed line and poisoned the group's failed lines
FATAL               a READ or EVICT of a poisoned line
==================  ==============================================================

Each bank reports at most one event per cycle. The top adds them into 16-bit
saturating counters. In release 1.0 the log kept the most recent event (the
lowest bank number won a tie). In release 1.1 it keeps the most severe one
since it was last cleared. The event registers' four kinds are compared in
two pairs and then the pairs' winners, a higher bank winning only with a
strictly higher kind, and the taken event replaces the held one only with a
higher kind or into an empty log. An overflow register beside the log is set
by any event while the log is valid and by two or more events in one cycle.

The ring's write to LOG raises a clear request and holds the written value
beside it (``u_registers.clear_held``), as INJECT holds its fields. The
core takes the request through a two-flop synchronizer, compares the value
with the log and overflow, clears them on a match, and acknowledges through
another synchronizer. The overflow bit travels in the snapshot with the log.
Release 1.1 is built as an ECO on the routed v1.0 top (Backend chapter,
section Error log ECO).

Error injection
---------------

The top holds one armed injection at a time (bank, target, bit) and drives
``inj_arm`` of that bank. The bank applies it to its next array write, a WRITE,
a FILL or the rebuild's corrected line, after parity generation and the delta
logic, and pulses ``inj_used``. The top then disarms it. A data flip leaves
the stored parity of that chunk wrong. A parity flip leaves the data right and
its parity bit wrong.
