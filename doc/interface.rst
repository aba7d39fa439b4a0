Interface
=========

``llc_data`` is the data array of one last-level cache slice. It holds 2048
lines of 64 bytes in four banks and answers the slice's tag pipeline over a
request port, takes write data from the mesh stop and returns read data to it.
Every dirty line is protected by a per-group XOR kept in a central store, so a
parity error in a dirty line is corrected without loss. This chapter gives
everything that can be seen at the ports and through the register ring.

Ports
-----

=======================  ===  ============  ==================================================
Port                     Dir  Clock         Meaning
=======================  ===  ============  ==================================================
``clk``                  in                 core clock, 889 ps
``rst_n``                in   async         core reset, active low
``ring_clk``             in                 register ring clock, 4 ns, asynchronous to ``clk``
``ring_rst_n``           in   async         ring reset, active low
``scan_en``              in   any           scan shift enable, 0 in functional mode
``scan_in[10:0]``        in   ``clk``       scan chain inputs, chains 0 to 10
``scan_out[10:0]``       out  ``clk``       scan chain outputs, chains 0 to 10
``scan_in[11]``          in   ``ring_clk``  scan chain input, chain 11 (ring domain)
``scan_out[11]``         out  ``ring_clk``  scan chain output, chain 11 (ring domain)
``req_valid``            in   ``clk``       a request is on ``req_data``
``req_ready``            out  ``clk``       the slice takes a request this cycle
``req_data[31:0]``       in   ``clk``       request, format below
``wr_valid``             in   ``clk``       a write-data beat is on ``wr_data``
``wr_ready``             out  ``clk``       the slice takes a beat this cycle
``wr_data[255:0]``       in   ``clk``       write-data beat
``rd_valid``             out  ``clk``       a read-data beat is on ``rd_data``
``rd_ready``             in   ``clk``       the mesh stop takes the beat this cycle
``rd_data[255:0]``       out  ``clk``       read-data beat
``rd_status[1:0]``       out  ``clk``       outcome, same on both beats of a line
``rd_tag[7:0]``          out  ``clk``       tag of the request, same on both beats
``ring_in_valid``        in   ``ring_clk``  frame from the previous slice
``ring_in_ready``        out  ``ring_clk``  the slice takes the frame this cycle
``ring_in_data[31:0]``   in   ``ring_clk``  frame
``ring_out_valid``       out  ``ring_clk``  frame to the next slice
``ring_out_ready``       in   ``ring_clk``  the next slice takes the frame this cycle
``ring_out_data[31:0]``  out  ``ring_clk``  frame
``mesh_in[287:0]``       in   ``clk``       mesh data lane, west
``mesh_out[287:0]``      out  ``clk``       mesh data lane, east
=======================  ===  ============  ==================================================

Every valid and ready pair follows the usual rule. A transfer takes place in a
cycle in which both are high, at the rising edge of the port's clock that ends
it. A sender keeps valid and its data unchanged until the transfer. The slice
drives ``req_ready``, ``wr_ready``, ``ring_in_ready`` and all its valid outputs
from registers, and holds ``rd_data``, ``rd_status`` and ``rd_tag`` unchanged
while ``rd_valid`` is high and ``rd_ready`` is low. While ``rd_valid`` is low
they keep the last beat, except in the first two cycles of a core reset and
while a rebuild squashes a READ or EVICT, whose empty beat slots still load
the output register. A receiver must not read them without ``rd_valid``.

Requests
--------

==============  =======================================================
Bits            Field
==============  =======================================================
``[2:0]``       operation: 0 READ, 1 WRITE, 2 FILL, 3 EVICT, 4 to 7 reserved
``[4:3]``       bank
``[13:5]``      line within the bank (``line[8]`` is the set)
``[21:14]``     tag, returned on ``rd_tag``
``[31:22]``     ignored
==============  =======================================================

A group is the 32 lines of one bank that share ``line[8:5]``.

============  ============================================  ===========
Operation     Effect                                        Response
============  ============================================  ===========
READ          none                                          two beats
WRITE         the line takes the write data and is dirty    none
FILL          the line takes the write data and is clean    none
EVICT         the line is clean afterwards                  two beats
reserved      none; counted in BADOP                        none
============  ============================================  ===========

A READ or EVICT returns the line's data as it stood after every request
accepted before it. A request with a reserved operation is accepted and
dropped.

Write data
----------

Every WRITE and FILL takes two beats from ``wr_data``, beat 0 (line bits
255:0) then beat 1 (bits 511:256). Beats are paired with WRITE and FILL
requests in the order in which those requests are accepted, and are matched
by order alone. A beat may be accepted before, with or after its request. The
slice buffers eight beats.

Responses
---------

A READ or EVICT gets exactly one response: two beats on ``rd_data``, beat 0
(bits 255:0) then beat 1 (bits 511:256), each carrying the request's tag on
``rd_tag`` and the same status.

=======  ========  ===================================================================
Code     Status    Meaning
=======  ========  ===================================================================
0        OK        the data is the line's
1        REFETCH   the line is clean and failed parity; the data is not the line's
                   and the tag pipeline should fetch the line again
2        RETRY     not returned by this slice
3        FATAL     the line was lost to an uncorrectable group error; the data is
                   not the line's
=======  ========  ===================================================================

Responses come in the order of their requests, except that the requests of a
bank that is rebuilding are answered after the rebuild (see below), later
than younger requests to other banks. Responses for one bank are always in
request order. ``rd_tag`` tells them apart.

Read latency
------------

A READ or EVICT accepted in cycle 0 gives beat 0 with ``rd_valid`` in cycle 6
and beat 1 in cycle 7, the same for every bank, when nothing holds it in
dispatch and ``rd_ready`` has been high. Dispatch holds a request when:

* it goes to the same bank and line as a WRITE, FILL or EVICT issued less
  than three cycles before it would issue
* it would use an SRAM of its bank and set in the same cycle as an older
  request (a WRITE or FILL uses the set twice, two cycles apart)
* it is a WRITE, FILL or EVICT less than two cycles after another one
  (the store takes one update every two cycles)
* it is a READ or EVICT less than two cycles after another one
* it is a WRITE or FILL whose two beats were not both accepted at least two
  cycles before its issue
* its bank's write buffer (three lines) is full, or the return path has no room
* its bank is rebuilding or replaying
* an older request is held

A held request holds every request behind it. The request queue holds two
requests, the one waiting to issue and one behind it, so ``req_ready`` falls a
cycle after a hold begins.

Throughput
----------

The slice takes one line in and gives one line out every two cycles when
WRITE and READ alternate, consecutive requests go to different banks, each
WRITE goes to another bank or set than the WRITE before it, both
beats of every WRITE are accepted before the cycle in which its request is
accepted, and ``rd_ready`` stays high. Every READ then has the latency of six
cycles.

Requests that meet
------------------

==============================================  =========================================================
Case                                            Outcome
==============================================  =========================================================
READ after WRITE or FILL, same line             returns the new data; held until the older one's gate
WRITE after READ, same line                     the READ returns the old data
two writes to one line                          the later one's data stays; the store takes both deltas
EVICT then WRITE or FILL, same line             EVICT returns the line before the write
requests to one group, different lines          order free; the store word follows every dirty change
requests to one bank and set                    taken in order; a conflict holds the younger one
requests to different banks                     taken in order; only a rebuild reorders their responses
a request to a line under rebuild               held in dispatch until the rebuild and replay are done
==============================================  =========================================================

Errors, rebuild and replay
--------------------------

Every line has 32 parity bits, one per 16-bit chunk, checked on every access.

* A clean line that fails parity: a READ or EVICT returns REFETCH and nothing
  changes. A WRITE or FILL writes the line as usual, with fresh parity.
* A dirty line that fails parity: the request does not take effect. The
  bank rebuilds the line from the store and the other dirty lines of its
  group. The failing request and every younger request already issued to that
  bank are then replayed in order, and answered as if no error had happened.
* If the rebuild finds a second line of the group failing, the group cannot be
  corrected. Both lines (and any further failing line of the group) become
  clean and poisoned, and the store word drops them. The replayed request then
  sees a poisoned line.
* A READ or EVICT of a poisoned line returns FATAL and changes nothing. A
  WRITE or FILL of a poisoned line is handled as for a clean line and clears
  the poison.

While a bank rebuilds and replays, dispatch takes no new request for that bank.
A request for another bank that is behind one for the rebuilding bank waits.

Error injection
---------------

The INJECT register arms one flip for a bank. It is applied to the next array
write of that bank (a WRITE, a FILL, or the corrected line of a rebuild) after
the parity bits are generated and after the delta to the store is formed. A
data flip (bit 0 to 511) leaves the data wrong and the parity bit of its chunk
unchanged. A parity flip (bit 0 to 31) leaves the data right and one parity
bit wrong. STATUS shows the flip pending until the ring side has seen the
core take it, and armed from the take until it is applied.

The core takes the flip at most 2 ``ring_clk`` cycles and 4 ``clk`` cycles
after the write's frame is taken, and a read whose frame is taken 5 or more
``ring_clk`` cycles after it no longer shows the flip pending. A write with
bit 15 set while a flip is armed and none is pending stays pending until the
armed flip is applied, and is then armed. When the write's frame is taken in
the cycle at whose end pending clears for an earlier flip, or in the next
cycle, its request waits while the core's acknowledge of that flip is still
seen on the ring side, and both bounds grow by 2 ``ring_clk`` cycles.

Register ring
-------------

The ring joins the 64 slices of the processor through valid and ready ports
on ``ring_clk``. A frame has 32 bits.

==============  ================================================
Bits            Field
==============  ================================================
``[31:26]``     hop count
``[25]``        response
``[24]``        write
``[23:16]``     register address
``[15:0]``      data
==============  ================================================

A slice forwards a response frame unchanged. It forwards a request frame with
a hop count above zero after decrementing it. It executes a request frame
with a hop count of zero and sends on, in its place, a response frame with
the same address and write bit, a hop count of zero and the register's value
after the access as data. The slice holds one frame at a time. A frame
leaves ``ring_out`` at least two ``ring_clk`` cycles after it was taken.

=======  ==================  ====  ============  =====================================================
Addr     Register            Acc   Reset         Bits
=======  ==================  ====  ============  =====================================================
0x00     STATUS              RO    see bits      0 core in reset, 1 injection pending, 2 injection armed
0x01     CONTROL             RW    0x0003        0 count enable, 1 log enable
0x02     INJECT              RW    0x0000        15 arm (reads as pending), 14 parity (1) or data (0),
                                                 13:12 bank, 8:0 bit
0x03     CNT_CLEAN           RO    0             READ and EVICT answered REFETCH
0x04     CNT_CORRECTED       RO    0             rebuilds that corrected a line
0x05     CNT_UNCORRECTABLE   RO    0             rebuilds that poisoned a group's lines
0x06     CNT_FATAL           RO    0             READ and EVICT answered FATAL
0x07     CNT_BADOP           RO    0             requests with a reserved operation
0x08     LOG                 RW    0             15 valid, 14:13 kind, 12:11 bank, 9 overflow, 8:0 line,
                                                 a write asks for a clear (release 1.1)
=======  ==================  ====  ============  =====================================================

Other addresses read as zero and ignore writes. Bits that the table does not
list read 0 and ignore writes, apart from bit 10 of a write to LOG (see Error
log). A write to INJECT with bit 15 set arms the flip unless one is pending,
and one with bit 15 clear only sets the fields. A write to INJECT while a flip
is pending is ignored whole. Pending is judged in the write's access cycle,
the cycle after its frame is taken, so a write in the cycle at whose end
pending clears is ignored, and its response frame shows bit 15 clear with the
old fields. Counters are 16 bits, saturate, and count while CONTROL bit 0 is
set. Kind 0 is CLEAN, 1 CORRECTED, 2 UNCORRECTABLE and 3 FATAL. Counters, the
log and the armed flag live on ``clk`` and are copied to the ring side
continuously, so a read never waits for the core and returns a value at most
24 ``ring_clk`` cycles old. Counters and log are cleared by a core reset.
The log is described below for release 1.1, the error log ECO of the release
1.0 layout. The RTL and layout of the three-line write buffer keep release
1.0's log, which differs where its subsection says.

Error log
~~~~~~~~~

An *event* is one bank's error report in one ``clk`` cycle: a READ or EVICT
answered REFETCH (kind 0) or FATAL (3), or a rebuild that corrected a line (1)
or poisoned a group (2), with the bank and the index of the line that the
bank reports (the same events that the counters count). For a poisoned group
that is one of the group's poisoned lines. The severity of an event is its kind, so FATAL is
above UNCORRECTABLE, which is above CORRECTED, which is above CLEAN. Events are
logged only while CONTROL bit 1 is set as the core sees it, at most 1
``ring_clk`` cycle and 4 ``clk`` cycles after the frame of a CONTROL write is
taken. The same bound holds for counting under CONTROL bit 0. While bit 1 is 0 no event
is logged and overflow is not set, and the log keeps what it holds.

*What the log holds.* LOG bit 15 (valid) is 0 while the log is empty. In each
``clk`` cycle with at least one event, the event *taken* is the most severe of
that cycle's events, the lowest bank among events of equal kind. The taken
event enters the log when the log is empty or the event's kind is higher than
the held kind. Otherwise the log keeps what it holds, so among events of
equal kind the first is kept. Bits 14:13, 12:11 and 8:0 give the held event's
kind, bank and line.

*Overflow* (bit 9) is set in a cycle with an event while the log is valid,
whether or not the taken event replaces the held one, and in a cycle with
events of two or more banks, for the events that are not taken. Once set it
stays set until the log is cleared. Overflow is never set while the log is
empty and no event arrives.

*Clear.* A ring write to LOG carries, as data, the 16-bit value that software
read from LOG (bit 10 reads 0, so a write with bit 10 set never clears). The
core compares that value with its log and overflow, all 16 bits of the
register as LOG would read, and clears valid, kind, bank, line and overflow
to 0 only when they are equal. When they differ, because an event has been
logged or overflow set since the value was read, the log is left as it is and
software reads it again. A write with value 0 to an empty log leaves it empty.
An event in the ``clk`` cycle in which a matching clear takes effect is
logged after the clear, as if into an empty log. The compare is made in the
core, so a clear never wipes a held event or an overflow that software has
not read. An event that does not replace the held one while overflow is
already set changes nothing, so a value read with overflow set means that
any number of events may have been lost since the held one. A clear works
whatever CONTROL bit 1 holds.

The write starts a request to the core and holds the written value beside it
until the core acknowledges the request. A write to LOG while the previous
clear's request or its acknowledge is still seen on the ring side starts no
clear and is otherwise ignored. Software then sees on its next read that the
log is not cleared, and writes again. The response frame of a write to LOG carries,
as for every register, LOG's value on the ring side after the access, which
is the value before the clear.

*When a read reflects the clear.* A read whose frame is taken at least 14
``ring_clk`` cycles after the LOG write's frame was taken returns the log as
the clear left it (empty, or holding events logged since). The bound is
counted from each synchronizer's worst case: a signal that changes just after
an edge of the receiving clock reaches the flops that act on it at the fourth
edge of that clock at the latest (the first edge can miss it, two edges pass
it through the synchronizer, and the next one acts). The request rises at the
ring edge that ends the write frame's access cycle, one cycle after the frame
is taken, and the core acts on it within 4 ``clk`` cycles. At that same edge the
core may have loaded its snapshot with the old log. The next snapshot is
loaded after one full round of the snapshot handshake, 4 ``ring_clk`` plus
4 ``clk`` cycles for each of its four crossings (within 8 ``ring_clk`` and 8
``clk`` cycles), and the shadow captures it within 4 more ``ring_clk`` cycles.
In all the shadow holds the cleared log 12 ``ring_clk`` plus 12 ``clk``
cycles (58.7 ns, 14.7 ``ring_clk`` cycles) after the request rose, so at a
ring edge at most 14 cycles after it, or 15 cycles after the write's frame
was taken. A read samples LOG one cycle after its frame is taken, hence 14.
The handshake itself takes about half of that when no synchronizer misses an
edge.

*Resets.* A core reset clears the log and overflow, as in release 1.0, and
drops the core's acknowledge. A clear request still held by the ring is then
taken after the reset, compared with the emptied log and, unless its value
is 0, leaves the log as it is. A ring reset alone leaves the log and overflow
as they are, drops a clear request that the core has not acknowledged, and
never starts a clear: a request starts only from a LOG write. Because the
request reaches the core through a two-flop synchronizer, a request that the
ring drops can still be taken by the core up to 4 ``clk`` cycles after the
ring enters reset. That clear uses the value written with it, since
the written value is not changed by the reset. Counters, the armed flag and
CONTROL behave on each reset as described under Resets.

*Release 1.0 log.* In release 1.0, and in the RTL of the three-line write
buffer, LOG is read-only and ignores writes. It holds the most recent event:
in each cycle with events it takes the lowest bank's event whatever the
kinds, and replaces what it holds, so a FATAL or UNCORRECTABLE event is
overwritten by any later event, a CLEAN refetch included. Bit 9 reads 0, and
the log is cleared only by a core reset.

Mesh lane
---------

``mesh_out`` equals ``mesh_in`` of exactly two ``clk`` cycles before, in every
cycle, through both resets. The slice only carries the lane.

Resets
------

Both resets are asynchronous at the port and take effect through a two-stage
synchronizer on their own clock. Hold each one low for at least four cycles
of its clock. A domain enters reset at the second or third rising edge of its
clock after its reset falls, and exactly at the second when the reset falls
just after an edge. It leaves reset the same number of edges after the reset
rises. At power-up both must be asserted, and ``rst_n`` must stay low
until ``ring_rst_n`` has been low for four ``ring_clk`` cycles, because the
core takes injection requests from ring registers that hold no defined value
before the ring's first reset.

*Core reset alone* (``rst_n``). The core domain is in reset from two to three
``clk`` cycles after ``rst_n`` falls until two to three cycles after it rises.
From the first cycle of reset ``req_ready``, ``wr_ready`` and ``rd_valid`` are
low. Requests, write beats and responses that were not complete are dropped,
including a transfer accepted in the two cycles before the reset took effect.
When ``rst_n`` is asserted the tag pipeline and the mesh stop must drop every
request and write beat not yet transferred, so the first beat after the reset
is beat 0 of the next WRITE or FILL. After reset the store clears its 64
words, and ``req_ready`` and ``wr_ready`` rise 65 cycles after the domain
leaves reset. A request or beat offered in that first cycle is taken. Every
line is then clean and unpoisoned. The array keeps its contents, but a READ or
EVICT of a line not written since the reset may return any data, with status
OK or REFETCH. Counters and the log read zero. STATUS bit 0 reads 1 in a read
whose frame is taken from 2 ``ring_clk`` cycles and 1 ``clk`` cycle after the
core enters reset until ``req_ready`` rises, and 0 in one taken 2 ``ring_clk``
cycles or more after ``req_ready`` rises. A flip armed in the core is dropped.
One still pending on the ring side is armed after the reset, unless the core
had already taken it, in which case it is either dropped or armed again. The
ring works throughout.

*Ring reset alone* (``ring_rst_n``). From two to three ``ring_clk`` cycles after
``ring_rst_n`` falls until two to three cycles after it rises, ``ring_in_ready``
and ``ring_out_valid`` are low and a frame held in the slice is dropped,
including one accepted in the two cycles before the reset took effect. CONTROL
returns to its reset value, which reaches the core at most 1 ``ring_clk``
cycle and 4 ``clk`` cycles after the ring domain enters reset. A pending
injection that the core has not taken by 1 ``ring_clk`` cycle and 3 ``clk``
cycles after the ring enters reset is dropped, and one that it has taken stays
armed. A frame offered in the first cycle that ``ring_in_ready`` is high is
taken. Requests on ``clk`` go on as usual.

Scan
----

With ``scan_en`` high every flip-flop shifts from ``scan_in`` to ``scan_out``
on its own clock. Chains 0 to 7 pass through the four banks, chains 8 to 10
hold the rest of the core domain, and chain 11 the ring domain. In functional
mode ``scan_en`` is 0 and ``scan_out`` carries no meaning.
