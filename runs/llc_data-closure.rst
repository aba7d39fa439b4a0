Closing the top's sign-off misses
=================================

The first complete run of the top (RTL of 31a5976) failed on the mesh lane,
its slew, the clock slew of the dispatch lists, the router's markers at the
banks' M6 pins, 44,716 V6 spacing markers in the grid's M2-to-M7 via stacks,
the static drop at the spine's corners and the ring chain's scan ports. The
plan was changed for these (repeater bays, a lower grid in the spine, the
tree balanced to the banks' port registers, the banks' M6 straps held back
from their pin edge; DR-23 to DR-25), and the floorplan, grid, placement,
clock tree and constraints were rebuilt. The top is now placed and routed
against the bank's abstract taken at the bank's clock tree
(build/llc_bank/abstract); its ECO, GDS and views read the routed bank's
views. SRAM and bank figures rest on typical-only or abstract views and are
estimates.

Constraints
-----------

``scan_in[11]`` and ``scan_out[11]``, the ports of the ring chain, are now
timed on ``ring_clk`` in both modes, and the crossing entry that stood in for
that fault (ring_out_data[21] to scan_out[11], scheme "other") is gone.

Power grid: a window of the new via arrangement
-----------------------------------------------

The spine and the bays now carry a bank's lower grid, M5 (0.12 um) and M6
straps over the rails, joined to the M7 straps; no stack runs from M2 to M7.
pdngen makes the lower grid over the whole core, so the channels outside the
bays are keep-outs on M5 and M6 while it runs (obstructions, removed after),
and the spine's M6 straps stop 3 um short of the banks. M6 joins M7 with a
cut pitch of 0.34 by 0.08 um, M8 joins M9 with 0.114 um. The M7 pairs stand
every 10.8 um, symmetric about the die's centre line, and the M8 pairs 3.0
um above the south edge and 1.5 um below the north edge, so that each rail
has a strap within 15 um of both edges (DR-24); the bumps of both rails now
have a row 16 um from the south edge (16.7 um from the north), 72 a rail.

Before the full run, the grid alone (the top's power-grid database with the
banks' GDS, streamed with the flow's def2stream) was cut into five windows
with KLayout: the spine beside a bank's bus pins with the centre channel, the
south-west edge bay, a centre-channel bay at 76.7 um, the north edge of the
spine under its M8 pair, and the store SRAM's side. ``signoff run --only
drc`` on that GDS, in an output folder of its own, judged 209 of its 1,044
windows in 818 s. Every judged marker lay on a cut edge of a window (cells
and wires cut by the clip: GATE, ACTIVE and V0 to V6 width rules at x = 236,
262 or y = 125, 185 um); away from the edges the only markers were in the
five AUX rules that stock blocks break too, which the command does not judge
(V2.M3, V4.M5, V5.M6, V6.M7 and V7.M8 AUX.2). No V6 spacing marker was left.

The first power-grid runs stopped in pdngen with PDN-0179 (channels it
could not repair): rows left beside a bank's corner inside a bay, and the
core's edge rails cut by the keep-outs' halo strips. The bays' rows now keep
the macro halo from the banks above and below them, and no keep-out is laid
outside the core.

Mesh lane
---------

Each lane bit now gets its port buffer (from ``buffer_ports``) in the bay at
the die edge and a BUFx4f_ASAP7_75t_L repeater in each of the bays 76.7 and
163.1 um in, inserted by ``flow/lane_repeaters.tcl``, placed in pin order and
fixed; the buffers and the wires between them are kept from repair, and the
rest of each bay's rows is blocked. The station registers are placed by the
same script in a box within 12 um of the spine's edge. The wires are then
about 3, 74, 86 and 80 um long, and M2 is closed at global route in the
channels, so that the lane runs on M4 and M6.

Placement regions for the return mux, write fan-out and delta selection on
the spine's centre line were tried three times and dropped: with the rows'
low density (0.25) the solver diverged each time (GPL-0304 at the first
iteration, then GPL-0307 and GPL-0305 with the density raised to 0.45 and
the region given only the registers of those units). The top is placed
without regions, timing-driven.

The first global route of the new floorplan stopped in legalisation: 13
output inverters of the north-east station, resized by repair, overlapped
their fixed registers. Only the station registers are fixed now; a
station's output inverter is left to the placer.

Bank M6 pins against the spine's straps
---------------------------------------

The floorplan check (``make check-floorplan-llc_data``) now tests every bank
M6 pin, through the instance in its orientation, against the top's M6 supply
shapes across the spine, with the spacing that the layer's table gives
beside each shape. On the first placed database it failed on four pins:

.. code-block:: text

   FAIL pin wb_data[0] of u_bank0 at y 152.892 is within 0.072 um of the VDD strap on M6 at y 152.535 to 152.823, x 243.648 to 351.768
   FAIL pin rd_data[240] of u_bank2 at y 66.492 is within 0.072 um of the VDD strap on M6 at y 66.135 to 66.423, x 243.648 to 351.768

The bank keeps its pins 0.08 um from a strap's edge by the pin's centre,
which leaves 0.069 um to the edge of a 0.288 um strap. The spine's M6 straps
keep their centre lines and are now 0.16 um wide, the next legal width
(pdngen refused 0.25 with PDN-0114), which leaves 0.133 um. The check also
holds the bays (cells in the channels only in a bay, each bay with exactly
its group's lane cells), and fails on three bad cases in tests/cases.

Clock tree
----------

The tree builder balances a bank's clock pin to the insertion delay in its
view, while the port budgets need the banks' port registers to meet the
top's registers. Each bank's clock pin is now tapped, with delay buffers in
front of it or a climb up the tree, so that its port registers (at the
latency that the bank's own views report, 327.5 ps at its clock tree) meet
the mean arrival of the top's registers. On the first placement of the new
floorplan the four banks came within 3.0 to 9.9 ps without a change. The
same run clocked the mesh stations 102 ps before the mean (``mesh_in[145]``
into ``u_mesh.centre[49]``, +41.1 ps of setup slack on placement parasitics),
so the stations are now brought to the mean leaf by leaf in the same way.
The top's clock clusters are 12 sinks and 30 um, against the stock sizes that
left 87 ps of clock slew at TT on the dispatch lists.

The first tree also tried the opposite for late leaves, hanging their
registers a level up the tree. Three station leaves, 42 to 66 ps late on
placement parasitics, climbed that way, and the global route that followed
read -109.2 ps (TNS -4,866 ps) on ``mesh_out``: the climbs had put 102 sinks
on one buffer of the top's tree, and the north-east station's registers saw
346 ps of clock slew behind 112 ps of wire. Late leaves are now left as
they are.

Global route
------------

``make llc_data-route`` (flow of 0c66381, bank abstract at the bank's clock
tree) built the top from synthesis. Placement density came from the rows
(cells fill 15.4% of them, target 25.4%), and the lane script inserted 1,152
repeaters and fixed 1,728 lane cells. The power grid added 81 row-end strap
pairs with 2,601 via stacks. At the clock tree the four banks' port
registers came within -8.1 to +8.8 ps of the top's mean arrival and the
station leaves within -8.5 to +21.8 ps, so neither needed a change.

===================  ========  ========  =========  ========  ==========
Stage                WNS (ps)  TNS (ps)  Hold (ps)  Overflow  Instances
===================  ========  ========  =========  ========  ==========
9_cts                +0.6      0         +8.1                 37,593
10_groute, before    -58.3                                    
10_groute, repaired  -12.2     -20.0     +10.0      0         37,870
===================  ========  ========  =========  ========  ==========

Global route used 20.5% of the resources with no overflow on any layer (M4
37.7%, M2 30.9%, M6 10.5%). Before repair the worst endpoints were the
north group's ``mesh_out`` ports (-58.3 ps); after it only ``mesh_out[35]``
and ``mesh_out[39]`` missed, by 12.2 and 7.9 ps. The read bus, which missed
by 63 ps at the first global route of the new floorplan, was met. The
density map (runs/llc_data-groute.png) shows the bays as small boxes in the
channels and no crowded area in the spine.

Detailed route
--------------

The same make call went on into detailed route (eight threads), which
converged in seven passes and 1 h 14 min, against 20 passes, 3 h 13 min and
21 markers left in the first complete run:

.. code-block:: text

   Number of violations = 12668, 1100, 548, 17, 4, 4, 0
   [INFO DRT-0267] cpu time = 08:46:08, elapsed time = 01:13:59, memory = 21098.45 (MB), peak = 24339.37 (MB)

On its own extracted wires, with the bank's abstract at its clock tree
(estimates), the stage reads setup -46.7 ps (TNS -275.4 ps) at SS and hold
-1.8 ps at FF (``wr_data[173]`` into the write FIFO), with no marker and no
unrouted net (runs/llc_data-droute.png). The top's ECO round reads the
routed bank's views, which the bank's ECO had not yet written when this
record was made, so it was not run.

Sign-off figures before the ECO
-------------------------------

The sign-off command was run on the routed top (the database of
``11_droute``, ``-D bank_views=build/llc_bank/abstract``, ``--only
placement,macros,grid,routing,power,ir,parasitics,slack,clocks,electrical -j
6``, in an output folder of its own). The bank's abstract views are taken at
its clock tree, so every figure here is an estimate. Power and static drop
need a GDS of the bank, which the abstract has not, and were run again with
a folder holding the abstract's LEF and timing views beside the previous
bank's GDS, which the drop analysis does not read.

.. code-block:: text

   PASS  placement, grid, macros, parasitics, routing (no marker, open or short), power
   fail setup/func/SS: -0.002798 ns, u_return_mux.bank[0]$_DFFE_PP_/QN to u_read_output.out_beat[254]/D; 1 of 15823
   fail output_setup/func/SS: -0.044865 ns, u_mesh.u_south_east.data[2]$_DFF_P_/QN to mesh_out[194]; 21 of 603
   fail hold/func/FF: -0.01207 ns, wr_data[173] to u_write_fifo.entry[2].data[173]/D; 60 of 15813
   fail slew/func/SS: 22 pins over; worst _26479_/A 0.3578 ns (at most 0.32)
   fail slew/func/TT (clock): 65.569 ps (at most 60), u_read_output.entry[5].data[257]/CLK; 9 of 7054 pins over
   fail port_skew/func/SS/clk: 0.053059 ns (at most 0.04445), u_read_output.write_pointer[2]/CLK; 1 of 2964
   fail drop/VDD: 10.825 % (at most 2.2), 75.8 mV at u_bank3 (477.509, 73.337)
   fail drop/VSS: 8.6503 % (at most 2.2), 60.6 mV at u_bank2 (118.445, 73.419)

===================  ===========================  ==============================
Class                Last complete run            Rebuilt top, detailed route
===================  ===========================  ==============================
Setup (func, SS)     -118 ps on 35 endpoints      -2.8 ps on 1 endpoint
Output setup         -64 ps on 20 (mesh_out)      -44.9 ps on 21 (mesh_out)
Mesh lane inputs     -118 ps                      met
Shift setup          -3.7 ns (scan_in[11])        met
Hold (FF)            -12 ps (mesh inputs)         -12.1 ps on 60 (write FIFO)
Slew                 980 ps, 217 pins             358 ps, 22 pins, none on the lane
Clock slew (TT)      87 ps, 24 pins               65.6 ps, 9 pins
Router markers       21 after 20 passes           0 after 7 passes
Static drop          4.28% / 7.27% (spine)        10.8% / 8.65% (at the banks)
===================  ===========================  ==============================

The drop now peaks inside the banks. In the last complete run the bank's
views exported as supply pins only 0.032 um strips at the two ends of its M6
straps, at the die edge, which the top's M7 straps could hardly land on; the
count of vias to them was not read, but most likely the banks' current then
barely passed through the top's grid in the analysis. The bank's straps now
stop short of its edge and its abstract exports them whole; the top's grid
database has 534 M6-to-M7 via arrays a rail over the north-west bank's
area, and the four banks' power, most of the slice's 371 mW, now passes
through M7 to M9 and the bumps. The grid above the banks is the next work on this class (M7
pitch and width over the banks, the bump pattern), judged with the drop map
before the next route. The mesh lane's outputs miss by 45 ps at the south-east
station, whose registers are clocked up to 22 ps after the mean; the ECO
round and the station alignment are the next steps there.

Rebuild on the new upper grid (flow 0396d9e)
--------------------------------------------

Rebuilt from synthesis on the bank's clock-tree abstract with the M8 and M9
straps 2.0 um wide (flow summaries, SS setup and FF hold, estimates)::

   9_cts       setup +0.6 ps   hold +8.1 ps   37,593 instances
   10_groute   setup -12.2 ps  TNS -20.0 ps   hold +10.0 ps
   11_droute   setup -46.3 ps  TNS -280.4 ps  hold -1.7 ps, 0 markers, 40 min

A DRC run of the sign-off command (--only drc, own --out) on seven 40 um
windows of the new grid streamed from 4_pdn: its judged markers (V1.W.1,
V1.M1.EN.1, V7.W.1, V8.W.1) all lie within 0.3 um of a window's cut edge;
none on M8, M9 or their vias inside a window. The top's ECO round was
started and had not ended when this work landed; no static drop, GDS or
sign-off run of this grid exists yet.

Static drop on the new upper grid (flow 0396d9e)
------------------------------------------------

The top was rebuilt again from synthesis on a new machine with the same flow
(detailed route 33 minutes, the same summaries as above). The sign-off
command's drop check was run on its detailed-route database with the bank's
clock-tree abstract (a configuration copy with ``odb`` set to
``11_droute.odb``, the abstract's LEF and Liberty, and an empty bank GDS,
which the check does not read; ``--only ir``, own output folder, 584 s)::

   PASS  ir  2 of 2 items passed
   drop/VDD  0.97043 % (at most 2.2), 6.79 mV at lane_mesh_out_106__2 (430.812, 138.24)
   drop/VSS  0.83343 % (at most 2.2), 5.83 mV at lane_mesh_out_112__2 (430.38, 138.51)

=====================  ==========================  ===========================
Grid                   VDD                         VSS
=====================  ==========================  ===========================
Whole bank straps      10.8% (inside u_bank3)      8.65% (inside u_bank2)
Bank straps in pieces  4.71%                       3.32%
M8/M9 2.0 um straps    0.970% (centre channel)     0.833% (centre channel)
=====================  ==========================  ===========================

The worst points moved from the banks to the mesh lane's repeaters in the
centre channel, east of the spine. The figures are estimates: the database
is not the final one and the banks are their abstracts.

ECO, GDS and complete sign-off on the new grid (flow 3586796)
-------------------------------------------------------------

The top's ECO round read the views of the bank's third round (flow
2366c0e). Its estimate after legalisation was -23.1 ps setup and +10.0 ps
hold; routed, with every signal net rerouted in 35 minutes and no marker::

   11_eco  setup -30.6 ps  TNS -63.8 ps  hold -6.9 ps  (flow, extracted)

Complete sign-off run on 12_final (sign-off command, -j 8, 65 minutes):
SIGNOFF FAIL. DRC, LVS, static drop and clocks now pass, and fail only
because their pending rows had nothing left under them; those rows are
removed::

   drc    deck  ran 258 rules (348 of 1,740 windows); 0 judged markers
   lvs    0 shorts, 0 of 36,655 nets open, 0 of 1,235 ports without a label
   ir     drop/VDD 1.075 % (at most 2.2) at lane_mesh_out_106__2; drop/VSS 0.933 % at lane_mesh_out_112__2
   clocks port skew 36.8 ps at SS (at most 44.45), clock slew 51.7 ps at TT (at most 60)
   OPEN slack  output_setup/func/SS: -0.028255 ns, u_mesh.u_centre_east.data[44] to mesh_out[140]; 7 of 603
               hold/func/FF: -0.006932 ns, u_write_fifo.entry[3].data[26] to u_write_fanout.data_q[26]; 15 of 15813
   OPEN electrical  slew/func/SS: 8 pins over; worst place13442/Y 0.3371 ns (at most 0.32)
   OPEN levels  llc_bank: build/signoff/llc_bank/report.json says FAIL

The levels row read the bank's run of its third round; the bank's fourth
stage has since passed (runs/llc_bank-closure.rst), but the top was not
rerun against it.

Flat timing on the final netlists (the bank's third round, this top;
``make flat-timing``)::

   func  SS setup wns -74.6 ps  TNS -2,390.1 ps  148 endpoints   FAIL
   func  SS skew  worst 96.5 ps  spread 5.7 ps  limit 30 ps     FAIL
   func  FF hold  wns -12.1 ps  TNS -126.3 ps   42 endpoints    FAIL
   shift SS setup wns +478.0 ps                                 PASS
   shift FF hold  wns +4.5 ps                                   PASS

The skew table puts every bank's port registers 60 to 67 ps before the
top's registers (port means 489.4 to 495.0 ps, top mean 556.9 ps). The top's
tree had been balanced to a hand-set bank latency of 327.5 ps, left from an
earlier bank, while this bank's abstract and views give 276.8 and 277.6 ps.
The worst setup paths are on the mesh lane, whose outputs the early banks do
not touch, and the worst hold is ``scan_in[9]`` into the store. Commit
7722e42 makes the abstract write the latency and the top's tree read it;
rerun to the top's global route (not routed further), the banks' port
registers came within 8.0 ps of the top's mean at the tree and the top read
+0.2 ps after its tree and -13.0 ps at global route.

The measured port budgets (doc/budgets_flat.inc, ``make budgets``) and the
bus table (``make bus-table``) were written from this flat run. The worst
bus is the write bus of u_bank0 at -24.5 ps, from the write fan-out register
to the bank's delta register.

Own checks on these databases: the scan flush of every chain at both levels
and the four-state reset check pass, each with its bad case failing as it
must. The final layout is in runs/llc_data-final.png.

Mesh lane stages and station cells (flow 988e58d to a42ce14)
------------------------------------------------------------

The output misses of the last sign-off run sat on the mesh lane. Read at
the top's global route of 7722e42, the worst path ran from the north-east
station to ``mesh_out[35]`` through the station's inverter, two repeaters
and the port buffer, about 80 um apart (x = 349.8, 430.6, 517.0 and
590.4 um)::

   lane_mesh_out_35__2/Y (BUFx4f_ASAP7_75t_L)   90.3 ps
   lane_mesh_out_35__1/Y (BUFx4f_ASAP7_75t_L)   90.9 ps
   output7888/Y (BUFx4_ASAP7_75t_R)            103.7 ps
   mesh_out[35]  slack -13.0 ps

By the kit's layer RC such a segment has about 12 ps of distributed wire
delay on M4, so each stage was mostly the cell's own delay at SS. Four runs
followed, each from synthesis because the lane is set in the top's setup
file:

=======  ==========================================  ===============================================
Flow     Change                                      Result
=======  ==========================================  ===============================================
988e58d  every lane stage and port buffer a BUFx6f   tree stopped (DPL-0036): 1,744 hold buffers,
         in SLVT                                     70 not legalised; not traced to their nets
e5b70fa  output side only; the input side back to    global route -0.7 ps, detailed route -29.9 ps
         BUFx4f in LVT and its RVT port buffer       (37 min 49 s, 0 markers); the ECO stopped in
                                                     repair_design (RSZ-3006)
2e6fc9e  each output station's inverter a fixed      global route stopped (DPL-0036) on two hold
         INVx4 in SLVT, kept with its wire           buffers of mesh_in nets
a42ce14  each input station's register behind a      global route -12.6 ps on the south input
         fixed BUFx2 in RVT, kept with its wire      stations, hold +9.5 ps, no overflow
=======  ==========================================  ===============================================

At e5b70fa the repeaters had left the output side with slack, and repair had
left every station inverter at INVx1 (270 in RVT, 18 in SLVT). Routed, the
76 um from the inverter to the first repeater broke the slew limit on 52 of
the first repeaters' inputs (worst 372.7 ps at ``lane_mesh_out_197__2/A``,
101 pins in all at SS), and the ECO's repair_design stopped on the first of
them::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'lane_mesh_out_102__2/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net7675

At 2e6fc9e the tree's placement estimate gave the mesh inputs +64.5 ps of
setup and +16.7 ps of hold and the outputs +89.4 ps of setup. At global
route the two hold buffers that could not be placed (hold19660 and
hold19649, on the nets of ``mesh_in[159]`` and ``mesh_in[177]``) stood at
x = 201.7 um, halfway between the last repeater (161.0 um) and the station
register (241.8 um), in the closed channel 40 um from any row. The input
station's own buffer leaves repair only the short wire beside the register.
It cost the input side about 62 ps at SS, so the flavour-swap stage now also
swaps the lane's kept cells (a42ce14), which keep their place and wires.

ECO, swap stage and GDS (flow 08565af)
--------------------------------------

The rebuild of a42ce14 was routed in 33 min 46 s with no marker and read
-31.8 ps at SS, worst on ``mesh_in[197]`` into the south input station.
Along that path the port buffer took 50.7 ps, the two repeaters 70.5 and
98.4 ps and the station's buffer 98.6 ps, each with the wire before it,
and the station registers were clocked 75 ps before the ports' reference.
The ECO round (every signal net rerouted in 37 min 27 s, peak 29.3 GB)
mended the other paths and the hold at FF but could not touch the lane's
kept cells. The swap stage then took every stage of 47 input bits to SLVT
(141 lane cells and their port buffers) with the rest of its 194 cells,
and three slew drivers::

   11_droute  setup -31.8 ps  TNS -427.4 ps  hold -2.8 ps
   11_eco     setup -37.9 ps  TNS -336.6 ps  hold +6.2 ps   182 changed cells, 0 markers
   eco_vt: pass 1, 194 cells to SLVT, setup wns SS 10.09 ps
   eco_vt: pass 1, 0 cells slower, hold wns FF 6.22 ps
   eco_vt: place13475 to SLVT for slew at place13475/Y (and two more)
   11_eco2    setup +10.1 ps  TNS 0  hold +6.2 ps   197 cells swapped

The final database reads the same (+10.1 ps at SS, worst ``rd_ready`` into
the read output, +6.2 ps hold at FF), with the banks as their routed views.
The layout is in runs/llc_data-final.png.

Flat timing on the final netlists (the bank of the swap stage, this top;
``make flat-timing``)::

   func  SS setup wns +13.1 ps   0 endpoints   PASS
   func  SS skew  worst 71.3 ps  spread 43.3 ps  limit 30 ps   FAIL
   func  FF hold  wns +5.4 ps    0 endpoints   PASS
   shift SS setup wns +408.4 ps                PASS
   shift FF hold  met                          PASS

=======  ==========  ==========  ==========  ==========
Bank     Port mean   Top mean    Worst       Delay buffers at its pin
=======  ==========  ==========  ==========  ==========
u_bank0  558.1 ps    566.6 ps    37.3 ps     3
u_bank1  524.1 ps    566.6 ps    71.3 ps     2
u_bank2  553.6 ps    566.5 ps    41.7 ps     3
u_bank3  567.4 ps    566.5 ps    27.9 ps     4
=======  ==========  ==========  ==========  ==========

Two causes stand behind the skew. The tree's placement estimate put
u_bank1's port registers 12.0 ps after the top's mean with two delay buffers
and u_bank3's 10.2 ps after it with four, but routed, u_bank1's clock pin is
reached at 281.5 ps and u_bank3's at 327.2 ps (u_bank0 318.5, u_bank2
313.5), from the same leaf. Against u_bank3, the estimate of the path to
u_bank1 was about 48 ps too long; this was not traced further. Second, each bank's
port registers lie up to 28 ps from their own mean (u_bank3, whose mean is
within 1 ps of the top's, reads 27.9 ps), so a bank must sit within about
2 ps of the top's mean to pass 30 ps, finer than one delay buffer (about
34 ps). The bank's own spread of its port registers has to come down
before the limit can be met.

Complete sign-off on the final database (flow 08565af)
------------------------------------------------------

The complete sign-off run (sign-off command, -j 8, 55 minutes, the bank's
run of the same session in the default folder) passed every check of the
design and failed only where the records had fallen behind::

   PASS  slack, electrical, clocks, ir, routing, drc, lvs, equiv, gatesim, bench, mutants (and 13 more)
   FAIL  electrical  nothing fails under the pending row llc_data:electrical: remove the row
   FAIL  slack       nothing fails under the pending row llc_data:slack: remove the row
   FAIL  levels      nothing fails under the pending row llc_data:levels: remove the row
   FAIL  record      setup_slack_ns: 0.012229, recorded as -0.028255 (within 0.0178)
   figures: setup_slack_ns=0.012229 hold_slack_ns=0.006217 power_mw=377.9 cell_area_um2=5274.1
   SIGNOFF FAIL llc_data (not signed off): 26 passed; failed: slack, electrical, levels, record

The pending rows had been removed from the working copy after the run had
read them. The figures are now in runs/signoff.csv, and a second complete
run was started on the same database.

=====================  ==========================  ===========================
Sign-off figure        Flow 3586796                Flow 08565af
=====================  ==========================  ===========================
Setup at SS            -28.3 ps, 7 mesh_out ports  +12.23 ps
Hold at FF             -6.9 ps, 15 endpoints       +6.22 ps
Slew at SS             8 pins over 320 ps          met
Levels                 the bank's FAIL run         met
=====================  ==========================  ===========================

The second complete run (sign-off command, -j 12, 36 minutes) ended::

   PASS  record       19 of 19 items passed
   port_skew 31.9 ps, clock slew 54.2 ps at TT, static drop 1.253 % (8.77 mV), 0 router markers, 0 DRC violations
   SIGNOFF PASS llc_data: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` then wrote the views of both levels, with the SPEF of each
corner from these runs, under build/handoff.

Bank clock alignment (flow 3e94df7 to 8c4ef29)
----------------------------------------------

The skew of 08565af was traced in a copy of the tree stage that timed the
four clock pins after each step. The banks' clock pins load the leaves
that they share: u_bank1 and u_bank3 hang on one leaf, and when u_bank3 got
its four delay buffers, after u_bank1 had been aligned, the leaf lost
u_bank3's pin load and u_bank1 moved 49 ps earlier::

   start u_bank1 (offset -37.9 ps)   u_bank1 299.0 ps   u_bank3 290.0 ps
   end   u_bank1                     u_bank1 348.6 ps   u_bank3 262.2 ps
   end   u_bank3                     u_bank1 299.7 ps   u_bank3 345.8 ps

Two smaller errors added to it. The tree stage measured against the mean
of every top register (586.1 ps late at SS on the final top), while flat
timing measures against the 2,889 top registers that exchange data with the
banks (566.5 ps midway between early and late, 605.8 ps late). And the
tree's estimate is not the routed clock: routed, the banks came 8 to 13 ps
later against those registers than the tree stage had put them.

Three changes were made, each judged on the databases before the next:

=======  ==================================================  ==========================================
Flow     Change                                              Result
=======  ==================================================  ==========================================
3e94df7  tree stage: banks aligned pass by pass until none    converges in three passes, +1.0, +11.4,
         changes, against the registers that exchange data   -2.2, +10.7 ps on the estimate
         with each bank
3e94df7  new stage after the ECO round: flavours of each     on the ECO database of 08565af, three
         bank's own clock buffers chosen on the extracted    banks within 28.3 ps, u_bank1 (two
         wires at SS, midway between early and late           buffers) still at 55 ps
8c4ef29  new stage before the ECO round: a bank's delay      u_bank1 and u_bank3, 24 ps late after
         buffer taken away or added on the extracted wires   routing, lose one buffer each
=======  ==================================================  ==========================================

The bank's views now give the mid arrival of its port registers (mean
258.7 ps, from 229.9 to 285.5 ps after its clock pin), which the two new
stages read. Run on the detailed route of the release run, the flavour
stage alone would have left u_bank1 and u_bank3 at 34.0 and 33.0 ps, with
every one of their five buffers in SLVT; that led to the third change.

The release run (runs/release.rst) built the top on 8c4ef29. Its stages on
the banks' clocks read::

   block u_bank0..3, pass 3   +1.0  +11.4  -2.2  +10.7 ps from the mean of 2,889 neighbours (estimate)
   11_droute                  port registers centred +10.9  +24.1  +6.3  +23.0 ps (extracted)
   11_blocks                  delay buffers +0  -1  +0  -1
   11_eco                     setup -37.0 ps  TNS -308.9 ps  hold +6.8 ps   0 markers, 34 min 29 s
   11_align   u_bank0  -28.4 to +27.2 ps   buffers L,L,L,L -> SL,SL,L,SL
              u_bank1  -28.1 to +27.5 ps   buffers L,L,L,L -> L,SL,R,SL
              u_bank2  -27.2 to +28.4 ps   buffers L,L,L,L -> SL,R,SL,SL
              u_bank3  -27.8 to +27.8 ps   buffers L,L,L,L -> SL,SL,L,R
   11_eco2                    setup +10.3 ps  hold +6.8 ps   200 cells swapped

Flat timing on the final netlists of that run (``make flat-timing``)::

   func  SS setup wns +4.8 ps    0 endpoints   PASS
   func  SS skew  worst 29.2 ps  spread 1.2 ps  limit 30 ps   PASS
   func  FF hold  wns +5.4 ps    0 endpoints   PASS
   shift SS setup wns +404.8 ps                PASS
   shift FF hold  wns +9.0 ps                  PASS

=======  ==================  ==================  ==================  ==================
Bank     Worst, 08565af      Worst, 8c4ef29      Port mean           Top mean
=======  ==================  ==================  ==================  ==================
u_bank0  37.3 ps             28.0 ps             564.2 ps            563.0 ps
u_bank1  71.3 ps             28.0 ps             564.3 ps            563.0 ps
u_bank2  41.7 ps             29.2 ps             565.4 ps            562.9 ps
u_bank3  27.9 ps             28.6 ps             564.8 ps            563.0 ps
=======  ==================  ==================  ==================  ==================

The alignment stage predicted 28.4 ps at worst, and flat timing reads the
banks' port means about 1 ps later than the bank's views give, because the
bank sees a real clock slew at its pin. The margin to the limit is 0.8 ps,
and what limits it is each bank's own spread of its port registers (from 29
ps before to 27 ps after their mean, the write buffer's slot 0 leaves early
and the delta register's high half late). Bringing that spread in, for
instance by the same flavour alignment on the bank's gated leaves, would
widen the margin; it has not been tried.

Setup in flat timing fell from +13.1 to +4.8 ps, because the banks are now
clocked at the top's registers and no longer up to 42 ps early, which had
given the read buses that much more time.
