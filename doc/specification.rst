Specification
=============

``llc_data`` is the data array of one slice of the last-level cache. It stores
128 KB in four banks and protects every dirty line with a per-group XOR held
in a central store, so that a parity error in a dirty line is corrected
without loss. The processor carries 64 slices, 8 MB in all. The block is
built in ASAP7 for a core clock of 1.125 GHz (889 ps), with about 129,000
cells after synthesis and 42 SRAMs.

The ports, the request and response formats and the register ring are given
in the Interface chapter, and cycle timing, dispatch rules and the bank's ports
in the Microarchitecture chapter.

Function
--------

The slice has four banks, one partition design (``llc_bank``) placed four
times as ``u_bank0`` to ``u_bank3``. A bank holds 512 lines of 64 bytes in two
sets. ``line[8]`` selects the set and ``line[7:0]`` the SRAM row. Each set has
four 256x128 data SRAMs, each holding 128 bits of the line, and one 256x32
parity SRAM with an even-parity bit for every 16 data bits. A bank also holds
a 512-bit dirty vector, a 512-bit poison vector, a write buffer of
``WB_BEATS`` beats (6, three lines), the delta register and the parity check.

A group is the 32 lines of a bank that share ``line[8:5]``, so a bank has 16
groups and the slice 64. The store holds one 512-bit word per group, addressed
by ``{bank, group}`` and split over two 64x256 SRAMs (low and high halves).
Each word equals the XOR of the dirty, unpoisoned lines of its group, and is
zero after a core reset. A change in a line's dirty contents sends a delta to
the store, which reads and rewrites one word every two cycles.

==========  =========================  ==============================
Operation   Line clean before          Line dirty before
==========  =========================  ==============================
READ        data out                   data out, stays dirty
WRITE       written, delta = new       written, delta = old ^ new
FILL        written                    written, delta = old
EVICT       data out                   data out, delta = old
==========  =========================  ==============================

WRITE leaves the line dirty, and FILL and EVICT leave it clean. Every WRITE, FILL
and EVICT reads the old copy of its line, clean or dirty, and commits at the
gate, a fixed stage of the bank pipeline. At the gate the bank checks the old
copy's parity and writes the array, the dirty bit and the delta together. The
three are blocked by that bank's own parity result, so a corrupt dirty line
reaches neither the array nor the store. An aggregated error signal would not
be enough here. Understanding Soft Errors in Uncore Components (section 6.2,
QRR Replay Recovery Operation) reports that in the L2 cache controller of a
shipping processor the aggregated parity signal arrived too late to stop a
write to the data array, and that individual error signals had to be routed to
disable those writes. In this slice the write at risk is the XOR update.

A parity error in a dirty line squashes the request and every younger request
in that bank's pipeline. The bank then rebuilds the line from the store word
and the group's other dirty lines, and dispatch replays the squashed requests
in issue order, so that each one is answered once and as if no error had
happened. This follows the replay in arrival order of the same reference
(sections 6.1, QRR Normal Operation, and 6.3, QRR Correctness), kept here per
bank. A second failing line in the group makes it uncorrectable, and the
failed lines become clean and poisoned. An error in a clean line needs no
rebuild, because the line can be fetched again. The outcomes seen at the
ports are given in the Interface chapter (section Errors, rebuild and replay)
and the gate decisions in the Microarchitecture chapter (section Bank
pipeline).

The slice takes one line in and gives one line out every two cycles when WRITE
and READ alternate and the line read stays dirty. Every WRITE then sends one
delta, and the store takes one delta every two cycles, so this traffic keeps
the store fully busy. The requests must also spread over the banks. A WRITE
that follows the previous WRITE two cycles later must go to another bank or set,
because the earlier one's array write and the later one's old-copy read would
fall on the same edge of a single-port SRAM. Full rate also needs both write
beats of a line to be accepted before the cycle of its request.

Size
----

The size was first estimated at 22,000 cells per bank and 16,000 in the top's
own logic. The plan was corrected from the trial synthesis, with nothing
padded or cut, to about 25,300 cells per bank and 24,700 at the top, and the
six-beat write buffer adds about 800 cells to each bank. The flow's synthesis
of the RTL at commit facf99a gives 26,061 cells in a bank, 3,993 of them
flops, and 24,697 in the top's own logic, SRAMs aside, so the slice holds
about 129,000 cells after synthesis. The mesh lane's port buffers
and repeaters will add about 1,700 cells at the top after placement.

The table below shows where the top's cells go. The flow's synthesis flattens
the top, so these counts come from a separate synthesis of the same RTL with
the same script, in which each unit is kept as a module and only its contents
are flattened. It gives 25,073 cells, 390 more than the flat netlist, because
no logic is merged or removed across a unit boundary. Flops are counted before
scan insertion.

===================  ==================================================  ======  =====
Unit                 Contents                                            Cells   Flops
===================  ==================================================  ======  =====
``u_read_output``    eight-beat return buffer and output register        6,161   2,406
``u_write_fifo``     eight-beat write-data FIFO                          5,347   2,060
``u_store``          slot pipeline, delta register, XORs, corrected      3,712   568
                     line and reset clearing (SRAMs not counted)
``u_dispatch``       dispatch, in-flight lists and slot reservations     3,427   675
``u_regs``           ring port, ring registers, error counters and log,  1,728   430
                     injector
``u_return_mux``     return mux and tag delay line                       1,554   34
``u_mesh``           six mesh stations of 96 bits                        1,152   576
``u_write_fanout``   write fan-out register                              1,115   262
``u_delta_merge``    delta selection                                     629     0
``u_request_queue``  request queue                                       235     48
other                reset synchronizers and the bank reset register     13      5
total                                                                    25,073  7,064
===================  ==================================================  ======  =====

Floorplan
---------

Die and banks
~~~~~~~~~~~~~

The die is 596 x 283 um, about twice as wide as tall. The banks sit in the
four quadrants. A vertical spine between the west and east banks holds all
the top's logic and runs from the north edge to the south edge. Three
horizontal channels, one along the north edge, one between the north and south
banks and one along the south edge, carry the mesh lane. The channels are
closed to cells but for the lane's repeater bays (section Mesh lane).

==========  =============================================================
Dimension   Derivation
==========  =============================================================
height      3 channels x 10 um + 2 banks x 126 um = 282 um
width       2 banks x 236.5 um + spine 120 um + 2 edge margins x 1.5 um = 596 um
==========  =============================================================

The SRAM sizes come from the kit's LEF abstracts.

=================  ==============  ======  =======  ==================
Macro              Size (um)       Per     Total    Area (um2)
                                   bank
=================  ==============  ======  =======  ==================
fakeram_256x128    16.72 x 84.0    8       32       1,404.5 each
fakeram7_256x32    8.36 x 42.0     2       8        351.1 each
fakeram7_64x256    33.25 x 46.8    0       2        1,556.1 each
=================  ==============  ======  =======  ==================

The ten SRAMs of a bank form one row along its outer edge, as five facing pairs
that share a pin channel. Set 0 and set 1 of a data column make a pair, and
the parity pair sits in the middle of the row. Every macro has its pins on M4
along one of its long edges and blocks M1 to M4, so the two macros of a pair are mirrored
to face each other across the channel. A logic strip about 40 um tall runs
along the inner edge, toward the centre channel. Each pair's set mux and parity
check sit at the channel's mouth on the strip. The command register, the edge
registers and the clock pin sit at the corner nearest the die centre.

The bank outline is 236.52 x 126.36 um, on the placement site grid.

==========  ================================================================
Dimension   Derivation
==========  ================================================================
height      84.0 um of data SRAM + about 40 um of logic strip + 2 um of halo
width       8 x 16.72 + 2 x 8.36 = 150.5 um of macro + 5 pin channels of
            17.06 um + 0.76 um of core margin (0.22 um west, 0.54 um at the
            east pin edge)
==========  ================================================================

A data pair's channel carries about 400 vertical nets (128 write-data nets
shared by the two sets, 256 read nets to the set mux, and the address and
controls of both macros). A 16 um channel holds 444 M3 and 333 M5 tracks,
about 580 after 25% derating.

The outline is 29,887 um2, of which the macros take 11,938 um2 (40%). Of the
26,061 cells of a bank (section Size), 3,993 scan flops at 0.36 um2
(SDFHx1 is 1.35 x 0.27 um) and 22,068 other cells at about 0.10 um2 add about
3,650 um2, so cells and macros fill about 52% of the outline. Counted on the
placed scan netlist over the core, the bank starts at 53.8%, against the
planned 52% (Implementation flow chapter, section Bank floorplan).

The write buffer holds six beats, because a bank that takes a WRITE every two
cycles holds three lines between the decision in D and the decision in D+6
(Microarchitecture chapter, section Dispatch). The trial synthesis of the bank
gave 25,428 cells with six beats and 24,921 with four (run record Trial
synthesis of the bank).

The banks are placed with their bus corners at the die centre.

========  ========  ===========  =============================
Instance  Quadrant  Orientation  Bus corner (of the bank)
========  ========  ===========  =============================
u_bank0   NW        R0           south-east
u_bank1   NE        MY           south-west
u_bank2   SW        MX           north-east
u_bank3   SE        R180         north-west
========  ========  ===========  =============================

The mirrored placement makes every bank's path to the spine centre the same
length, so one set of bank budgets holds in all four placements.

Spine
~~~~~

The spine is 120 um wide, from x = 238 to 358 um. The store pair takes
2 x 33.25 = 66.5 um of it, and the 53.5 um pin channel between the two facing
macros carries the spine's north-south wiring past them. A spine of 76 um,
whose store channel was 9.5 um, overflowed at global route by 54,000 gcell
tracks, most of them vertical in that channel and beside the banks' bus pins.
The spine is the top's placement region and not a
channel. Outside it only the repeater bays have rows. The gaps that are
channels (the three horizontal channels and the edge margins) are all under
12 um.

North to south, the spine contains the following. Heights are approximate.

================  ===================================================================
y (um)            Contents
================  ===================================================================
272 to 282        north mesh stations at the spine's west and east edges, request and
                  ring port registers at the north edge
about 235 to 272  request queue and dispatch, ring port and registers, shadow registers
                  and synchronizers, error counters and log, injection control
about 188 to 235  store SRAM pair, with the store's delta and return registers and
                  XORs at the south mouth of its pin channel
146 to 188        beside the north banks' logic strips, where their buses enter
136 to 146        centre: delta merge, return mux, write fan-out register, centre
                  mesh stations at the spine's edges
96 to 136         beside the south banks' logic strips, where their buses enter
60 to 96          no macro, repeaters of the read and write buses
10 to 60          write-data FIFO, return buffer and output register, near the south
                  ports
0 to 10           south mesh stations at the spine's edges
================  ===================================================================

Only one 256-bit bus crosses each part of the spine in each direction. The
delta bus runs north from the centre to the store, and the corrected line
returns from the store to the write fan-out register. One read bus and one
write bus join the centre and the south port registers.

Mesh lane
~~~~~~~~~

The 288-bit mesh lane enters on the west edge and leaves on the east edge two
cycles later. It is split over the three channels, 96 bits each, on M4 and
M6. A 10 um channel holds 208 M4 and 156 M6 tracks, 364 in all, or 273 after
25% derating, so 96 bits take 35%. M2 is closed to the global router in the
channels outside the bays, because it is too resistive for the lane's 80 um
wires.

Each channel has two stations. The registers of station 1 stand within 12 um
of the spine's west edge and those of station 2 within 12 um of its east
edge, in a box that reaches 4 um above and below the channel. Where station 2
drives the lane through an inverter, that cell is an INVx4 in SLVT and stands
in the same box. Each register of station 1 takes the lane through a BUFx2
in RVT that stands beside it.

Between a port and its station the lane passes three repeater bays in its
channel. The first lies at the die edge, and the other two are centred on the
M7 strap pairs about 76.7 and 163.1 um in from that edge. The east side
mirrors the west. A bay is 6 um long and spans the channel's height, less the
1 um macro halo where a bank is beside it. Each bit gets its port buffer in
the bay at the die edge and a repeater in each of the other two. On the
output side every stage, the port buffer included, is a BUFx6f in SLVT,
because the output budget is the tight one. The input side uses BUFx4f in
LVT after the port buffer, and keeps their delay for hold at FF. The
cells are placed bit by bit in the order of the pins and fixed, and repair may
not change them or the wires between them. On the input side only the short
wire from the station's buffer to its register is left to repair, because
hold buffers on the 80 um from the last repeater were placed halfway along
it, 40 um from any row, where they could not be legalised. On the output side
the station's inverter and its wire to the first repeater are fixed too,
because repair had left that inverter an INVx1, whose slew at the repeater
broke the limit once routed. The rest of each bay's rows is
blocked, and the channel between the bays is closed to cells.

=====================================  ==================
Segment (input side, output mirrored)  Length
=====================================  ==================
port to port buffer                    about 3 um
port buffer to first repeater          about 73 um
first to second repeater               about 86 um
second repeater to station             about 80 um
=====================================  ==================

The smallest bay, in the centre channel, has 27 rows of 6 um, about 160 um
of row. Its 96 buffers (at most 0.54 um wide) take at most 52 um of it, which
leaves room for the tap and end cells.

The budget from a port to its station is about 350 ps. A 480 ps port delay
leaves 889 - 480 = 409 ps inside the block. The 27 ps setup uncertainty and
the station flop's setup or clock-to-output (30 to 50 ps) leave 330 to
350 ps for the three buffers, the four wire segments and the stations' clock
insertion delay (see Clocking). By the kit's layer RC an unrepeated line of
240 um has a distributed delay of about 85 ps on M4 and 45 ps on M6, but its
slew at the station is far over the limit (Design review chapter, DR-23).
The distributed delay grows with the square of the length, so the longest
segment of 86 um has about 11 ps on M4 and 6 ps on M6 (estimate). The routed
delay and slew of the repeated lane are still to be measured.

Buses and tracks
~~~~~~~~~~~~~~~~

A bank has about 840 pins, most of them its three 256-bit buses (write data
in, read data out, delta out). They sit on M4 and M6 on the bank's
spine-facing edge beside the logic strip. 40 um of that edge holds 833 M4 and
625 M6 tracks, 1,458 in all, so the pins take 58% of them. The buses turn into
the spine on M4 and M6 and run north and south on M5 and M7, so they cross the
mesh lane at right angles. The mesh lane crosses the spine at the channels' heights and the bank buses enter
beside the logic strips, so they do not share horizontal tracks.

A horizontal cut through the spine crosses 120 um of M5 (48 nm pitch, 2,500
tracks) and M7 (64 nm pitch, 1,875 tracks), 4,375 tracks in all, or 3,281
after 25% derating.

===========================  ============================================  =======
Cut                          Nets                                          Count
===========================  ============================================  =======
south of the centre          read bus (256 data, status, tag, valid) 267,  about
                             write bus (256 data, valid) 257, resets and   530
                             scan
north of the centre          delta bus 259, corrected line 257, commands,  about
                             bank status, error events and injection       620
===========================  ============================================  =======

The busier cut uses 30% of the usable tracks. Of the remaining 70%, the power
straps over the spine take about 6% of the M5 tracks (a 0.31 um pair every
5.4 um) and 14% of the M7 tracks (a 1.54 um pair every 10.8 um).

Long paths
~~~~~~~~~~

The longest bank path runs from the far pair's SRAM through the set mux and
the 16-bit parity check to the read register at the bank's corner, about
210 um away. The SRAM's access time is 218 ps in its typical-only timing view,
taken as 240 ps with the 10% derating. Of the 862 ps left after the setup
uncertainty, 622 ps remain for the mux, the four XOR levels, the wire and the
register's setup. These figures are estimates, because the SRAM views are
typical only.

The store reads a word, XORs it with the delta and writes it on the next edge.
After a 240 ps access and the 50 ps setup of the SRAM's data inputs (typical
view), about 570 ps remain for the XOR and the wire in the store's pin channel
(estimate).

Clocking
--------

``clk`` enters on the north edge of the spine and runs a trunk down the spine.
Each bank's clock pin is at its bus corner, so the four pins lie within a few
tens of microns of the die centre. The top's tree taps each bank's clock pin
so that the bank's port registers are clocked at the mean arrival of the top
registers that exchange data with that bank. The latency from the pin to the
port registers inside the bank comes from the bank's views. A bank clocked
early gets delay buffers in front of its pin, and one clocked late takes its
clock from higher up the tree. Once the top is routed, the flavours of each
bank's own clock buffers are chosen so that the bank's earliest and latest
port registers lie as evenly as they can around that mean. The store SRAMs' clock pins are taken off the net before the tree is
built and hang on a branch of their own. The branch taps the ungated register
tree, with delay buffers in front of it, so that the latest SRAM is clocked
as near the registers' median as it can be without passing it (chapter Clock
tree, routing and finishing, section Clock tree).

``ring_clk`` (4 ns, asynchronous to ``clk``) enters on the north edge and
clocks only the ring logic at the north end of the spine. Enables, the
core-in-reset flag and both resets cross through two-flop synchronizers.
Counters and the log are copied into ring-domain shadow registers by a request
and acknowledge handshake. Each crossing path has a bounded delay with a
written reason in the constraints.

In scan shift (mode ``shift``) both clocks run at 10 ns and ``scan_en`` is
high. The clock gates take ``scan_en`` as their test enable, so every flop
shifts. Scan chain 11 holds the ring's flops, so ``scan_in[11]`` and
``scan_out[11]`` are timed on ``ring_clk`` in both modes, and the ports of
chains 0 to 10 on ``clk``.

Port budgets are timed from the mean clock arrival at the registers of each
clock, so a port register clocked later than that mean adds the difference to
an input budget and takes it from an output budget. The east mesh output is
the tightest. Its 382 ps, less about 50 ps of clock-to-output and about
100 ps for the repeated wire and its buffers, leave about 230 ps by which
station 2 may be clocked after the mean (estimate). Every input has a minimum delay of
zero, so at the fast corner each input bit needs hold delay equal to the
time by which its register is clocked after the mean. That applies to the
544 bits of ``wr_data`` and ``mesh_in`` and to the request port.

Power
-----

=====  ==========================================  ============================
Level  Grid                                        Connection
=====  ==========================================  ============================
bank   M1 and M2 rails along the cell rows, M5     M6 straps are the bank's
       and M6 straps over the whole core, M5       supply pins
       straps at the row ends in the SRAM pin
       channels
top    M1 and M2 rails in the spine and the        M2 to M5, M5 to M6 and M6
       bays, M5 and M6 straps over them, M5        to M7
       straps at the row ends
top    M7 straps, vertical, in pairs every         the macro grid joins them to
       10.8 um, symmetric about the die's centre   the banks' M6 pins, and the
       line                                        store SRAMs' M4 pins to the
                                                   M5 straps
top    M8 straps, horizontal, and M9 straps,       each rail's bumps 50 um
       vertical                                    apart, 16 um pads
=====  ==========================================  ============================

No via stack runs from M2 straight to M7, because no cut arrangement of that
stack is legal. The top's M5 and M6 straps stay out of the channels but for
the bays, and its M6 straps stop at least 3 um short of the banks' edges,
where the M5 straps alone feed the cells. The top's M6 straps run in the
phase of the north banks' own, and a bank's M6 pins keep off both its own
strap tracks and their mirror image, so that no top strap meets a bank pin
in any orientation (Design review chapter, DR-25). The M8 straps are placed
so that each rail has one within 15 um of the north and south edges (DR-24).
The widths, pitches and offsets of every layer are given in the
Implementation flow chapter (sections Bank power grid and Top power grid).

The bumps are modelled as source points on the M9 straps under each pad.
Both rails have a row of bumps 16 um from the south edge, and so 16.7 um
from the north edge, with further rows every 50 um. Along a row the two rails
alternate, each rail's bumps 50 um apart, so each rail has 12 columns of six
rows, 72 bumps.

The static drop of 3% per rail is shared between the levels, because their
drops add. The top carries the current of all four banks and the spine from
the bumps down to the banks' M6 straps, while a bank only spreads its own
current from those straps to its cells, so the top takes the larger share. At
the typical corner's 0.7 V the shares are as follows.

=====  ======  =======
Level  Share   Drop
=====  ======  =======
bank   0.8%    5.6 mV
top    2.2%    15.4 mV
sum    3.0%    21.0 mV
=====  ======  =======

The SRAMs are taken at a fixed power, because their views give none.

=================  ===========  =======  ===========
Macro              Power each   Count    Total
=================  ===========  =======  ===========
fakeram_256x128    4.0 mW       32       128.0 mW
fakeram7_256x32    1.5 mW       8        12.0 mW
fakeram7_64x256    4.0 mW       2        8.0 mW
=================  ===========  =======  ===========

A bank's SRAMs take 35 mW and the slice's 148 mW. Cell power is taken from the
workload run on the final netlist.

Test
----

Every flop is a scan flop. ASAP7 scan flops have no asynchronous reset, so
both resets act synchronously after their synchronizers. Chains stay within
one clock domain. A bank has eight chains of 435 flops (436 on one). The top
stitches chain i of the four banks into its own chain i (0 to 7), puts the
rest of the core domain on chains 8 to 10, and the ring domain on chain 11.
The stitched top has 1,740 flops on chains 0 to 7 (1,744 on chain 6) and
2,295 on each of chains 8 to 10, which hold the top's own core flops, most of
them in the write-data FIFO, the return buffer and the mesh stations (Scan
and reset checks chapter, section Chains).

The write buffer lines and the delta registers sit behind integrated clock
gates (ICGx2), with ``scan_en`` on the test enable.

Cells are RVT and LVT, with SLVT only on paths that need it. SLVT is held to at
most 25% of the cells at each level.

Verification
------------

The reference model is written from the Interface chapter. It takes the
accepted requests and write beats in order and gives the data, status and tag
of every response.

Two Murphi models check the store and rebuild protocol at the smallest size at
which requests collide. ``messages`` models the messages between dispatch, a
bank and the store (commands, deltas, ``squash``, ``rb_request``,
``REBUILD_SEND``, the corrected line, ``rb_done``), and treats a message that
a state does not expect as an error. ``pipeline`` models dispatch and the bank
cycle by cycle, with the gate, the same-line hold, squash and replay, the
store's two-cycle update and the poison vector. Both check data, order,
exactly one response per request, and deadlock. ``make model`` runs them
outside CI. What each leaves out is given in the Models chapter.

The self-checking testbench drives ``llc_data`` from the Interface chapter and
compares every response with the reference model. It injects errors through
the register ring. The store cannot be seen at the ports, so it is checked
through rebuilds, which return a dirty line's last data only if its group's
store word is right. The runs are the following.

===================  ==================================================================
Run                  Drives and checks
===================  ==================================================================
``test=workload``    sustained WRITE and READ alternation over the banks, with data
                     ahead of requests. Prints ``FIGURE cycles_per_line_in`` and
                     ``FIGURE cycles_per_line_out`` (limit 2.0 each) and gives the
                     activity for power
``test=one_bank``    WRITE and READ alternation with every WRITE to one bank (sets
                     alternating) and then to random banks, READs to the others and
                     data ahead. Fails unless both give 2.00 cycles per line with
                     every READ at six cycles. Then each bank in turn takes a READ
                     and a WRITE every cycle (16 pairs and a closing READ), and
                     fails unless every request is accepted in consecutive cycles
                     and issues in the cycle after its acceptance, every READ at six
                     cycles
``test=random``      random requests, beats before, with and after their requests,
                     and ``rd_ready`` stalls
``test=collide``     requests that meet on one line, group, bank and set, store slot
                     and return path, with the outcomes and latencies of the
                     Interface chapter, and four WRITEs to one bank two cycles
                     apart, whose third issues in D1+4 and fourth in D1+6
``test=errors``      injected parity and data flips on clean lines, REFETCH,
                     counters, log and the INJECT register
``test=rebuild``     errors on dirty lines with requests behind them, rebuild,
                     replay, uncorrectable groups, poison and FATAL
``test=core_reset``  core reset alone in mid-traffic, including between two write
                     beats, and a request and beat in the first cycle of
                     ``req_ready``
``test=ring_reset``  ring reset alone with a frame in the slice, core traffic going
                     on, and a frame in the first cycle of ``ring_in_ready``
``test=ring``        frame forwarding, hop counts, register access and back-pressure
``test=mesh``        ``mesh_out`` against ``mesh_in`` two cycles earlier, through
                     both resets
===================  ==================================================================

Each counterexample of a Murphi model becomes a case in one of these runs.

Release 1.1 (the error log ECO) has its own copy of the bench and model,
made by ``eco/bench.patch`` in ``build/llc_data_eco/src``. The model keeps the
set of values that LOG may hold, since a rebuild can reorder the events of
different banks, and accepts any poisoned line of a group for an
UNCORRECTABLE event. Two runs are added to the ten of the release 1.0 bench.

=====================  ==============================================================
Run                    Drives and checks
=====================  ==============================================================
``test=log``           the severity order event by event, ties (the first kept),
                       events of two banks in one cycle, overflow on replace, on a
                       dropped and on an equal event, clears with the matching value
                       and with stale ones (overflow missing, bit 10 set, another
                       line, bank or kind), the write's response frame, a clear of
                       an empty log, CONTROL bit 1 at 0, an event swept over 17
                       offsets around the clear's cycle, a read 14 ring cycles after
                       the write at 24 clock phases, and writes while a clear's
                       handshake is busy
``test=log_reset``     ring reset alone in core traffic and at -3 to +3 cycles
                       around a clear, core reset in traffic and at 10 offsets
                       around a clear, each followed by an access in the first cycle
                       after the reset
=====================  ==============================================================

Two cases cannot be reached from the ports: two banks never report events
of the same kind in one cycle (their commands share one issue slot and
their corrected beats arrive one bank a cycle), so the lowest-bank rule
among equal kinds is not exercised, and zero-delay simulation never makes
a synchronizer miss an edge, so the read bound is shown over sampled
phases (the clear showed 8 ring cycles after the write at the earliest),
not at its worst case. A request held across a core reset cannot be seen
either, because no event can arrive before the store is clear.

Every run also checks that ``rd_data``, ``rd_status`` and ``rd_tag`` hold
while ``rd_valid`` is low. The read output register loads without a beat only
in the empty beat slots of a READ or EVICT squashed by a rebuild, so the check
rests from the request that starts a rebuild until its bank answers that
request or a later one, and while the core is in reset.

Two drawn mutants survive every run: one of the draw at ``llc_bank`` (29 of
30 caught, and 20 of 20 of its control draw) and one of the control draw at
``llc_data`` (19 of 20, and 30 of 30 of its full draw), in the CI run of
796684e. Neither can change what the ports show in the bench's two-state
simulation. Each is argued from the RTL; neither has a proof:

========================================  ==========================================
Mutant                                    Why no run sees it
========================================  ==========================================
``flip_bit[0]`` stuck at 0 in the parity  the injected parity flip lands on chunk
decode ``flip_bit[4:0] == index`` (bank   2k instead of 2k + 1; both chunks lie in
write data)                               the same column (eight chunks a column),
                                          and the read register reports errors per
                                          column only, so ``rd_status`` and
                                          ``err_*`` are the same; each write
                                          rewrites the whole line and its parity,
                                          so a line holds at most one flip
``state == STATE_CORRECT`` stuck at 1 in  a rebuild beat reaches a bank only as the
``beat_low_load`` (bank control, at       store's answer to that bank's own
``llc_data``)                             REBUILD_SEND, whose gate stage has already
                                          put the bank in ``STATE_CORRECT``, and the
                                          bank leaves that state only on beat 1, so
                                          the term is true whenever beat 0 arrives
========================================  ==========================================

For the second, the protocol half is checked: the message model's rule "bank
takes corrected line" asserts that the corrected line reaches a bank only in
mode SENT, after that bank's REBUILD_SEND, and ``make model`` at 3ee726f
explored its 2,196,793 states without an error. That the RTL's
``STATE_CORRECT`` stands for the model's SENT is read from the RTL, not
proved.

A bench assertion on the bank's internal state cannot stand for these: the
mutant runs simulate a flattened netlist of the design, in which the bench
cannot name a bank's registers.

The mutant ``~buffer_empty`` stuck at 1 in ``out_load`` (read output) made the
output register load in idle cycles as well, which changed ``rd_status`` from
REFETCH or FATAL to OK after such a response. The hold check catches it.

Sign-off is the installed ``signoff`` command, configured in
``signoff/llc_bank.toml`` and ``signoff/llc_data.toml`` with the locked limits.
``make signoff`` builds both levels from a clean checkout to GDS and runs the
command on the bank and then on the top. The project's own scripts cover what
the command does not: a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, flat
timing across both levels with extracted parasitics, the SLVT share, and the
bus table. Timing is read at SS with 5% OCV and at FF for hold. Figures that
rest on the SRAMs' typical-only views, derated by 10%, are estimates.
