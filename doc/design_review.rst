Design review
=============

The design was reviewed from the requirements and its first specification by
working concrete cases through it. Rows DR-1 to DR-14 are the faults of that
first version, and rows DR-15 to DR-20 were found on a second reading. DR-21
was found by the four-state reset check, DR-22 by the top's clock tree and
DR-23 by the top's first sign-off run. DR-24 and DR-25 were found when the
floorplan and power grid revised after that run were reviewed against the
requirements and the measured figures. DR-26 to DR-30 were found when the
release 1.1 error log and its ECO on the v1.0 top were reviewed. Each fix is
part of the Interface and Microarchitecture chapters or of the ECO stage. The last column
names the testbench run, the Murphi model or the flow run that must show the
case handled, and "open" where nothing covers it yet.

.. list-table::
   :header-rows: 1
   :widths: 6 7 37 35 15

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-1
     - high
     - A WRITE whose beat 1 is accepted two cycles after the request. Issued
       at once, it writes half a line at the gate with fresh parity and a
       delta that matches the wrong line, so no check can find it. Waiting for
       the beats at the bank instead gives four cycles per line.
     - Beats enter an unsteered eight-beat FIFO at the south port and may lead
       their request. A WRITE or FILL issues only when both of its beats are
       in the FIFO (see DR-20), so full rate needs the data no later than the
       request.
     - ``test=random``, ``test=workload``
   * - DR-2
     - high
     - A READ of line L one cycle after a WRITE of L returns the old data. An
       EVICT of L and a WRITE of L two cycles later read a stale dirty bit,
       and the store word ends at X^A^B instead of X^B. Two WRITEs of L read
       the old row.
     - Same-line hold. A request to the ``{bank, line}`` of a WRITE, FILL or
       EVICT issues at least three cycles after it, so it reads the array and
       the dirty bit after the older one's gate.
     - ``test=collide``, ``pipeline``
   * - DR-3
     - high
     - Two WRITEs of dirty lines two cycles apart in one bank and set. The
       first one's array write and the second one's old-copy read fall on the
       same edge of a single-port SRAM.
     - Dispatch reserves SRAM edges per bank and set. A WRITE or FILL takes
       the old read and the write two cycles later, a READ or EVICT one edge.
     - ``test=collide``
   * - DR-4
     - medium
     - A clean WRITE two cycles after a dirty WRITE has no old read, so its
       delta leaves early and both deltas reach the store in one cycle. An
       EVICT of a dirty line after a WRITE is admitted, because dispatch cannot
       see the dirty bit.
     - Every WRITE, FILL and EVICT reads the old copy and commits at the gate,
       four cycles after issue. Each takes a store slot, and slots are at
       least two cycles apart over all banks.
     - ``test=collide``, ``pipeline``
   * - DR-5
     - medium
     - READs to two banks one cycle apart need the return mux in the same
       cycle, and a beat is lost. A dirty WRITE's old read reloads the bank
       read register while a READ's beat 1 waits in it.
     - READ and EVICT issue at least two cycles apart over all banks. The
       delta register takes the old copy from the set mux, not from the read
       register.
     - ``test=collide``
   * - DR-6
     - high
     - A dirty line fails parity at the gate while a younger WRITE to another
       line of its group is in the bank. The rebuild reads that line's old
       value while the store already holds the new one, and writes back a
       wrong line with status OK.
     - The bank squashes every younger request at a gate failure. The rebuild
       reads the group only after that, and its REBUILD_SEND takes a store
       slot after the deltas of every older request.
     - ``pipeline``, ``test=rebuild``
   * - DR-7
     - high
     - With the dirty bit written at the command stage, an EVICT whose old
       copy fails parity clears the bit while its delta is blocked, and the
       line stays in the store word for good. Written after the gate but read
       earlier, the bit gives the stale read of DR-2.
     - The dirty bit is written at the gate under the same parity condition
       as the array and the delta. It is read one stage earlier, which the
       same-line hold makes safe.
     - ``pipeline``, ``test=rebuild``
   * - DR-8
     - high
     - Two dirty lines of one group fail parity. The rebuild of the first
       finds the second and fails, and the replayed request fails again
       without end. The bank stays held, ``req_ready`` falls for the whole
       slice, and the store word keeps both lost values.
     - The group is uncorrectable. The store word is set to the XOR of the
       lines that passed, and the failed lines become clean and poisoned. A
       READ or EVICT of a poisoned line returns FATAL, and a WRITE or FILL of
       it is handled as for a clean line and clears the poison. The held
       requests replay once.
     - ``messages``, ``pipeline``, ``test=rebuild``
   * - DR-9
     - medium
     - A READ that returns RETRY and is also replayed by dispatch gives one
       tag two responses, and a reused tag takes the wrong data.
     - A READ or EVICT gets exactly one response. A squashed one gives none at
       its gate and answers once after its replay. RETRY is not returned
       (DR-15).
     - ``messages``, ``test=rebuild``
   * - DR-10
     - medium
     - A ring without ready. In a core reset, a counter read waits for an
       acknowledge that never comes and stalls the ring of 64 slices. A slice
       that leaves ring reset a cycle after its neighbour drops a frame.
       Ready falls only two cycles after ``rst_n``.
     - Valid and ready ring ports, with ready low in ring reset. Counters and
       log are copied to ring-domain shadows, so a read never waits for the
       core. STATUS reports the core in reset. The two-cycle window in which
       an accepted transfer is discarded is specified.
     - ``test=ring``, ``test=ring_reset``, ``test=core_reset``
   * - DR-11
     - high
     - The 288-bit mesh lane in one 10 um channel needs 288 of its 364
       horizontal tracks (M4 208, M6 156), more than the 273 left after 25%
       derating. Its ports also crowd a 4 um gap at the die edge.
     - The lane is split over three channels (north edge, centre, south edge),
       96 bits each on M4 and M6, and repeated in bays in each channel
       (DR-23). The banks stand 10 um from the north and south edges.
     - ``llc_data`` global route, the bus table (Bus table chapter), and
       the complete sign-off run of the top (run record Clock tree and
       routing of the top, section Detailed route and GDS, 120 um spine). The lane's
       budgets and slew are covered under DR-23.
   * - DR-12
     - high
     - With the store pair at the spine centre, 66.5 of 76 um are blocked on
       M1 to M4 where every bank bus enters the spine. Mesh stations, store
       XORs and SRAM hold buffers then need 97% of the 445 um2 left.
     - The store pair sits at the north end of the spine, beside the north
       banks' SRAM rows and above their logic strips. No macro lies between
       it and the south edge.
     - ``llc_data`` placement (run record Placement of the top, runs 3 and
       4) and global route (run record Clock tree and routing of the top).
       The floorplan check runs on the bank in CI and on the top outside
       it (``make check-floorplan-llc_data``).
   * - DR-13
     - high
     - Each bank's read and write buses running down the spine to the south
       end give about 2,110 vertical nets at one cut, against 2,078 usable M5
       and M7 tracks.
     - Return mux, write fan-out and delta merge sit at the spine centre. One
       read bus and one write bus run south, and one delta bus north, about
       530 nets at the cut.
     - ``llc_data`` global route with no overflow, and the bus table (Bus
       table chapter)
   * - DR-14
     - medium
     - The read path had seven register stages, so the first beat came seven
       cycles after the request, with no spare cycle for a bus station.
     - The return mux feeds the output register directly. Six stages give a
       latency of six, with one spare station before the limit of seven.
     - ``test=collide``, and flat timing of both levels (``make
       flat-timing``), which passes in the release run (run record Release
       1.0 run, section Verdicts)
   * - DR-15
     - high
     - A squashed EVICT of a dirty line returns RETRY, and the FILL of the same
       line behind it is replayed first. The rebuilt dirty line is then
       overwritten clean and lost. A squashed READ likewise returns, when sent
       again, the data of a WRITE that followed it.
     - Squashed READ and EVICT are replayed as well, in issue order with the
       WRITE and FILL, and each gets its one response after the replay. RETRY
       is never returned.
     - ``pipeline``, ``messages``, ``test=rebuild``
   * - DR-16
     - high
     - The rebuild's XOR had no store slot, so it could meet another bank's
       delta on the delta bus and one of the two was lost.
     - The bank asks for a store slot with ``rb_request``. Dispatch issues
       REBUILD_SEND under the store-slot rule and reserves the write fan-out
       cycles of the corrected line, which goes past the write buffer into the
       delta register.
     - ``messages``, ``test=rebuild``
   * - DR-17
     - high
     - A WRITE or FILL over a clean line whose old copy failed parity was
       dropped. The SRAMs power up with random contents, so nearly every first
       write of a line was lost.
     - A parity error in the old copy blocks a WRITE or FILL only on a dirty
       line. REFETCH applies to READ and EVICT.
     - ``test=errors``; gate-level runs from random SRAMs are open
   * - DR-18
     - medium
     - With parity-bit flips alone the data of a failing dirty line is right,
       so a delta that leaks past the gate leaves the store word right too.
       No test could show that the XOR update is blocked.
     - The INJECT register can also flip a chosen data bit at the array write
       port, after parity generation and after the delta is formed.
     - ``test=errors``, ``test=rebuild``
   * - DR-19
     - medium
     - A core reset between the two beats of a WRITE. Beat 1 is taken after
       the reset as beat 0 of the next WRITE, and every later line is shifted
       by half a line.
     - When ``rst_n`` is asserted, the tag pipeline and the mesh stop drop
       every request and beat not yet transferred, and the slice drops what it
       holds. The first beat after the reset is beat 0 of a new request.
     - ``test=core_reset``
   * - DR-20
     - medium
     - A READ behind a WRITE took eight cycles, because the WRITE waited for
       its beats to reach the bank before it issued.
     - A WRITE issues once both beats are in the south FIFO. The beats pass
       the write fan-out register in the two cycles after issue and reach the
       bank's write buffer before its gate.
     - ``test=collide``, ``test=workload``
   * - DR-21
     - medium
     - At power-up ``rst_n`` is released before the ring reset has acted. The
       core's injector takes a request from ring registers that hold no
       defined value yet and may arm a false flip for the next array write.
     - The interface asks for both resets at power-up, with ``rst_n`` held low
       until ``ring_rst_n`` has been low for four ring cycles.
     - ``make reset-x``
   * - DR-22
     - high
     - With the top's clock tree built, the write FIFO's entry gates missed
       setup by up to 262 ps, because their enable passed through
       ``wr_valid`` (400 ps of input budget) and a gate is clocked ahead of
       its registers by its own branch of the tree. The read output
       register's gate missed by 73 ps through ``rd_ready`` in the same way.
     - The FIFO entry at the write pointer is clocked while ``wr_ready`` is
       high and keeps the beat of the cycle with ``wr_valid``, so its gate
       enable comes from registers. The read output register loads through a
       mux and has no gate. Port behaviour is unchanged.
     - ``test=random``, ``test=workload``, the top's clock-tree stage
   * - DR-23
     - high
     - The mesh lane's 240 um from each port to its station has no repeater
       (DR-11). Routed and extracted, the input wire took 320 ps and left up
       to 980 ps of slew at the input buffers, against the 480 ps budget and
       the 320 ps limit. With a BUFx12f at each port the station still saw
       640 ps of slew at global route, and on M6 alone 713 ps.
     - Each channel has three repeater bays on either side of the spine, at
       the die edge and centred on the M7 strap pairs about 76.7 and 163.1 um
       in from it. A bay is 6 um long and as tall as the channel, less the
       1 um macro halo where a bank is beside it. Each bit gets its port
       buffer in the edge bay and a repeater in each of the other two
       (BUFx6f in SLVT on outputs, BUFx4f in LVT on inputs), inserted by script, placed in pin order, fixed and kept from repair
       with the wires between them. The stations stand within 12 um of the
       spine's edges, so the segments are about 3, 73, 86 and 80 um long. The
       rest of each bay is blocked, and M2 is closed in the channels outside
       the bays, so the lane runs on M4 and M6. This replaces the unrepeated
       channels of DR-11.
     - the release run (run record Release 1.0 run, section Verdicts), in
       which the top's slack and electrical checks, the lane's budgets and
       slew among them, and flat timing pass
   * - DR-24
     - high
     - The top's static drop was 7.27% on VSS, and 4.28% on VDD at the same
       point (run record Clock tree and routing of the top, section Sign-off
       of the top). Below M7 both rails are built alike and every cell draws
       the same current from each, so at least 2.99% of the VSS drop lies in
       M7 to M9 and the bumps, and no change to the lower grid brings VSS
       within the top's 2.2% share. The rails alternate every 25 um, so one
       rail's nearest M8 strap and bump row is about 41 um from the north and
       south edges.
     - The M8 pairs sit 3 um above the south edge and 1.5 um below the north
       edge, so each rail has an M8 strap within 15 um of both. Both rails
       have a bump row 16 um from the south edge and 16.7 um from the north,
       alternating along it. The lower grid (M5 and M6 over the rails) stands
       in the spine and the bays only and joins M7 through M5 and M6, with no
       stack from M2 straight to M7. Each row end away from the core edge
       has an M5 strap of each supply within 2 um.
     - the release run's static drop check, which passes on both rails (run
       record Release 1.0 run, section Verdicts). Both rails' worst instances
       on this grid are in run record Closing the top's sign-off misses,
       section ECO, GDS and complete sign-off on the new grid (flow 3586796)
   * - DR-25
     - medium
     - The spine's new M6 straps would end on the banks' M6 bus pins at the
       bank edges. The banks are mirrored, so a pin at height y from a bank's
       inner edge lands at 0.4 + y (mod 5.4 um) in the strap pattern beside
       the north banks and at 1.6 - y beside the south banks. A pin pattern
       clear of the straps beside one bank lands on them beside another.
     - The spine's M6 straps stop at least 3 um short of the bank edges,
       where the M5 straps alone feed the cells, and run in the phase of the
       north banks' own M6 straps. A bank's M6 pins keep off its own strap
       tracks and their mirror image, where the spine's straps lie beside a
       south bank, so no spine strap meets a bank M6 pin in any orientation.
       The bank's core and M6 straps end 0.54 um short of its pin edge.
     - the release run (run record Release 1.0 run, sections Course of the
       run and Verdicts), in which ``make check-floorplan-llc_data`` passes
       on the top, ``make check-floorplan-llc_data-bad`` sees its M6 case
       fail, and the top's detailed route leaves no marker. The check tests
       every bank M6 pin against the top's M6 supply shapes in each
       orientation.
   * - DR-26
     - high
     - The log holds FATAL for bank 0, line 5. Software reads it, and the
       response and then the clear each travel the ring of 64 slices, about
       128 ring cycles. Meanwhile bank 1 answers FATAL for line 9, which is
       not logged (equal kind) and sets overflow. A clear that empties the
       log unconditionally then wipes both, so the second FATAL is seen
       nowhere.
     - A write to LOG carries the value that software read, held beside the
       clear request. The core clears the log and overflow only when they
       still equal that value, and otherwise leaves them, so that software
       reads again. The held value has its own entry in the crossings of the
       ECO's sign-off configuration.
     - bench ``test=log`` (clear with a matching and with a stale value) on
       the patched RTL and on the ECO netlist (gate simulation)
   * - DR-27
     - high
     - v1.0 passed with setup +10.3 ps, hold +6.8 ps and a flat
       port-register skew of 29.2 ps against 30. An ECO route that reroutes
       neighbouring or clock wires at the spine's north end, or a repair
       that touches the tree, can fail hold, flat skew or the frozen clock
       tree. On the bank, routing only the changed nets once cost 22 ps of
       setup and 6 ps of hold.
     - Only the new and rewired nets are routed, every other net keeps its
       wires, and no repair touches existing cells or nets: the ECO's
       repair sizes and buffers only its own. The new registers hang on
       existing ungated clock leaves that clock no port register, with no
       new clock buffer. Flat timing runs on the ECO database.
     - the ECO stage's route figures, the ECO's sign-off run and
       ``make flat-timing-eco`` (run record Error log ECO (release 1.1))
   * - DR-28
     - medium
     - The log holds UNCORRECTABLE with overflow 0. A FATAL arrives and
       replaces it. With overflow set only for events that are dropped,
       software reads FATAL with no sign that an UNCORRECTABLE was discarded.
     - Overflow is set whenever an event arrives while the log is valid,
       whether it replaces the held event or not, and in every cycle with
       events of two or more banks.
     - bench ``test=log`` (overflow on replace and on a dropped event)
   * - DR-29
     - medium
     - The clear's request rises at ring edge E1. The core takes it just
       after loading a snapshot that still holds the old event, and the next
       snapshot reaches the shadow only after a full handshake loop and a
       capture, about 10 to 11 ring cycles after E1 with no synchronizer
       missing an edge. A bound read as one loop (about 7.7 ring cycles) or
       one capture (about 4) lets a read at 9 ring cycles return the old
       event.
     - The Interface chapter derives the bound from each synchronizer's worst
       case as the handshake, one full snapshot loop and one shadow capture:
       a read whose frame is taken 14 ring cycles after the write's frame
       returns the cleared log.
     - bench ``test=log`` (a read at the derived bound)
   * - DR-30
     - medium
     - The ECO adds clocked registers and removes the v1.0 log select. The
       frozen clock_tree item lists every clocked cell and the placement
       item counts each removed start cell, so a [frozen] table that keeps
       both with no exceptions fails on the ECO's own changes.
     - The new registers and the removed cells are listed by name under the
       frozen exceptions of signoff/llc_data_eco.toml, with their reason.
       Logic is not kept, since the function changes.
     - the ECO's sign-off run (frozen)
