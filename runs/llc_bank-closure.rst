Closing the bank's sign-off misses
==================================

The complete sign-off run of the bank after its second ECO round (RTL of
36935e5, flow of 8c5972f) was OPEN on three checks: setup by 5.1 ps, the slew
of one set-select net and the static drop. The top's router also found its
wires beside the ends of the bank's M6 straps at the bus-pin edge. Each
class was taken to its cause and fixed in the flow, and the bank was rebuilt
from synthesis (RTL unchanged) with ``make llc_bank-views``, on the flow of
47f6e86 up to detailed routing (the clock tree stage, rerun at 56bdd8a,
116ecd8 and 0c66381 after edits that do not act on the bank, gave the same
database byte for byte each time). SRAM figures rest on their typical-only
views and are estimates.

Electrical: the set-select net
------------------------------

Placement repair had given the set select of the set mux one BUFx12f
(``place13047``) for all of its 104 AND gates across the five column pairs.
The placement estimate kept its slew under the limit, but once routed it was
359 ps at FF, and neither ECO round changed the net, most likely because the
resizer has no wire estimate in an ECO session (EST-0027 in its log). A copy
of the set-select register for each column pair would have changed the RTL
after freeze; a fanout and wire-length limit in placement repair fixes the
cause in the flow. ``flow/resize.tcl`` now sets the block's ``max_fanout``
(24) and ``max_wire_length`` (100 um) for ``repair_design``:

.. code-block:: text

   [INFO RSZ-0035] Found 402 fanout violations.
   [INFO RSZ-0037] Found 465 long wires.
   [INFO RSZ-0038] Inserted 1111 buffers in 867 nets.

Setup: the SRAMs' write data
----------------------------

The last 5.1 ps ran from the write buffer's head pointer through the beat mux
and the 16-bit parity tree to ``wd_in[27]`` of the parity SRAM. Its clock
arrived at 274 ps against 307 ps at the launching register: the SRAM branch
was tapped at the earliest net of the tree, and the next tap would have
clocked the SRAMs 39 ps after the registers' median. A reading of every SRAM
on the routed bank showed 64 to 151 ps of setup slack on the read paths and
22 to 54 ps on the data SRAMs' write paths, so a later SRAM clock was
affordable.

First attempt, at the clock tree: delay buffers in front of the branch's
root while the latest SRAM stays before the registers' median. In the
rebuilt tree the tap alone already put the SRAMs 18 ps after the median on
placement parasitics, so no buffer went in:

.. code-block:: text

   sram clock tap delaynet_1_clk: latest sram 354.1 ps, registers' median 335.8 ps

Routed and extracted, the same branch put the SRAM pairs at 279 to 336 ps
(late arrival; 279 ps early-derated for the parity pair), and the detailed
route read -32.0 ps (TNS -1,010 ps) on the parity SRAM's write data, now
also behind a deeper fan-out of the head pointer (three buffers under the
fanout limit of 24). The branch taps the tree near its root, so its path
shares little with the registers' and carries the full 5% on-chip
variation on both sides.

Second attempt, in the ECO on the extracted wires, against the registers'
median: every pair already sat at it (303 to 333 ps against 321.5 ps), so
that target moved nothing. Third, moving the whole branch's tap to the tree
net that splits the gap between the SRAMs' worst write and read slacks:
one pair's reads have only 25.1 ps, so the move was 5.5 ps.

What the ECO now does (``flow/eco.tcl``): each pair whose writes miss gets
delay buffers in front of its own clock buffer, enough to split the
difference between that pair's worst write and read slacks at about 25 ps a
buffer, three at most, counted from the slacks before the change because
the changed nets have no extracted wires until the next round:

.. code-block:: text

   eco: ram_clock_4, sram writes -7.4 ps, reads 25.1 ps, 0 delay buffers
   eco: ram_clock_5, sram writes -32.0 ps, reads 99.8 ps, 2 delay buffers
   eco: ram_clock_1, sram writes -18.2 ps, reads 124.7 ps, 2 delay buffers
   eco: ram_clock_2, sram writes -33.7 ps, reads 116.8 ps, 3 delay buffers
   eco: ram_clock_3, sram writes -31.6 ps, reads 159.3 ps, 3 delay buffers

The first ECO route with these stopped after three minutes of its second
pass on a pin without an access point, on a net it had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_read_register.line_high\[170\]$_DFFE_PP_/SI does not have access point

The ECO now reroutes that pin's net as well and runs the router again.

Static drop at the SRAM clock buffers
-------------------------------------

The worst instances of the static drop were the SRAM clock buffers at the row
ends in two SRAM pin channels, 5 um of rail from the nearest M2-to-M5 via
stack: the M5 strap nearest the row end stood in the macro's halo, over no
rail, and carried no via. ``flow/row_end_straps.tcl`` now finds every row
that ends away from the core's edge and, where no strap of a supply lies
within 2 um inside the row end, adds one with the via stacks that pdngen puts
at every other strap, copied from one of them:

.. code-block:: text

   row-end straps: 15 added, with 1844 via stacks to the rails

Abstract: the M6 straps at the pin edge
---------------------------------------

The core, and with it the M6 straps, now ends 0.54 um short of the east
(pin) edge: a pin depth of 0.24 um and room beyond the deck's spacing, so
that the top's wires into the M6 pins never run beside a strap end. The M6
pins also keep off the mirror image of the bank's straps, where the spine's
M6 straps fall beside a bank flipped about x (DR-25). That removes about a
sixth of the M6 slots, and the M6 pins now reach 77 um up the edge against
42 um for M4.

Rebuild and sign-off figures
----------------------------

``make llc_bank-views`` took the bank from synthesis through detailed route:
floorplan, grid and placement of 01:25 to 01:30, the clock tree (rerun
twice more by the top's make after edits to ``flow/cts.tcl`` that do not act
on the bank, each time giving the same database byte for byte), global route
in 27 minutes and detailed route in 44 minutes on eight threads, converging
in five passes (9,890, 1,332, 826, 5, 0 markers). Its first ECO round
(flow/eco.tcl as above) inserted the SRAM pairs' delay buffers and repaired
991 cells, but its detailed route stopped three times on a pin without an
access point (DRT-1231), each time in its third pass, on the scan-in pin of
a different read-register flop (``line_high[170]``, then ``[48]``), with that
pin's net rerouted before each new try. The ECO now routes every signal net
again from its global route after the incremental global route (commit
c43e559). Run that way, the first round's detailed route took 50 min 23 s
on eight threads and converged in seven passes with no marker:

.. code-block:: text

   Number of violations = 9692, 1240, 850, 13, 1, 1, 0
   setup wns SS (ps) -38.2    setup tns SS (ps) -218.5    hold wns FF (ps) -13.4
   (before the round: -52.8, -1,112.3 and -14.2, with the output ports)

These are the flow's own figures on its extraction, not the sign-off
command's. The worst setup path now ends at ``dl_data[76]`` from
``u_control.g_op[0]``, and the worst hold at an input of the SRAM
``u_col1.u_set1``, from the write buffer: the pairs' delay buffers moved the
hold burden to the SRAM inputs, and the repair saw the new clock nets
without extracted wires. The sign-off command on that database (``--only
parasitics,slack,clocks,electrical,routing -j 10``) agreed and passed the
slew and capacitance limits at every corner:

.. code-block:: text

   PASS  parasitics, routing; electrical: every slew and capacitance item passes
   fail setup/func/SS: -0.038189 ns, u_control.g_op[0]$_DFF_P_/QN to dl_data[76]$_DFF_P_/D; 15 of 8155 endpoints miss
   fail hold/func/FF: -0.014221 ns, u_write_buffer.line_slot[0].low[235]/QN to u_array.u_col1.u_set1.u_macro/wd_in[107]; 54 of 8155
   fail port_skew/func/SS/clk: 0.053875 ns (at most 0.04445); 71 of 2114 port registers over

The second round, which reads the first round's
extraction, was started and stopped so that this work could land; the bank
has no new GDS or views yet, and the top's ECO, which reads those views, was
not run.

The sign-off command was run on the routed bank before its ECO (``signoff
run`` with the database of ``11_droute`` in [files], ``--only
placement,grid,routing,power,ir,parasitics,slack,clocks,electrical -j 4``,
in an output folder of its own):

.. code-block:: text

   PASS  placement, grid, routing, power, parasitics
   drop/VDD pass 0.378 % (at most 0.8), 2.65 mV at u_array.u_colp.u_set0.u_macro (130.804, 105.216)
   drop/VSS pass 0.39843 % (at most 0.8), 2.79 mV at u_array.u_colp.u_set0.u_macro (130.804, 104.832)
   fail setup/func/SS: -0.031974 ns, u_write_buffer.head_pointer[1]$_SDFFE_PP0P_/QN to
        u_array.u_colp.u_set0.u_macro/wd_in[12]; 101 of 8155 endpoints miss
   fail output_setup/func/SS: -0.05307 ns, dl_data[124]$_DFF_P_/QN to dl_data[124]
   fail hold/func/FF: -0.013889 ns, wb_data[252] to u_write_buffer.line_slot[0].high[252]; 32 of 8155
   fail slew/func/SS: 16 pins over; worst u_read_register.line_high[140]$_DFFE_PP_/SI 0.3782 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.053788 ns (at most 0.04445), u_write_buffer.line_slot[1].low[109]/CLK
        at 0.3571, mean 0.3033; 71 of 2114 port registers over

=====================  =====================  =============================
Class                  Before (8c5972f run)   Rebuilt bank, detailed route
=====================  =====================  =============================
Static drop VDD / VSS  1.28% / 1.10%          0.378% / 0.398%
Set-select slew        359 ps at FF           within the limit
Worst slew             359 ps (42 pins, FF)   378 ps (16 pins) before ECO, passes after ECO 1
Setup at SS            -5.1 ps (after ECO 2)  -32.0 ps (before ECO), -38.2 ps after ECO 1 (flow)
Hold at FF             +9.4 ps (after ECO 2)  -13.9 ps (before ECO), -13.4 ps after ECO 1 (flow)
Port-register skew     passed                 53.8 ps against 44.45 ps
=====================  =====================  =============================

The worst drop points moved from the SRAM clock buffers at the row ends
(``ram_clock_5``, 5 um of rail from a stack) to the parity SRAM itself. The
static drop and the set-select net are closed at this stage; the grid is not
changed by the ECO. Setup, hold and the new slew faults on the read
register's scan-in wires are the ECO's work. The port-register skew is new:
the write buffer's gated registers, whose clock gates climb the tree to the
free registers' median, come 54 ps after the port registers' mean; it was
not traced further.

Rebuild with the ECO's clock steps (flow 294feeb)
-------------------------------------------------

The bank was rebuilt from synthesis on a new machine with the flow of
commit 294feeb: synthesis to clock tree in 6 minutes, detailed route 25
minutes, ECO rounds 30 and 25 minutes (4 threads). The ECO's first round
climbed 40 leaves and delayed 9 (port registers' mean 324.4 ps), the second
climbed 22 and delayed 12 (322.4 ps); one leaf was split for slew. The
views give a port-register latency of 280.7 ps.

Flow summaries (setup at SS, hold at FF)::

   11_droute  setup -32.0 ps  TNS -1,009.7 ps  hold +6.4 ps
   11_eco     setup -17.8 ps  TNS   -143.1 ps  hold -41.3 ps
   11_eco2    setup -104.7 ps TNS   -757.2 ps  hold -1.9 ps

Complete sign-off run on 12_final (sign-off command, -j 8): SIGNOFF FAIL,
failed clocks, electrical and record, slack open; drc, lvs, routing, power
and ir pass::

   fail setup/func/SS: -0.10473 ns, u_control.state[0]$_SDFFE_PP0P_/QN to
        u_array.u_col2.u_set1.u_macro/wd_in[122]; 25 of 8155 endpoints miss
   fail hold/func/FF: -0.00312 ns, u_delta.delta_high[63]$_DFF_P_/QN to
        u_array.u_col2.u_set1.u_macro/wd_in[63]; 3 of 8155 endpoints miss
   fail slew/func/SS: 3 pins over; worst hold17561/A 0.4037 ns

Diagnosis (path_11_eco2_setup.txt): the second round's hold repair put four
hold buffers on the SRAM write path, and the AO21x1 between them drives
16.5 fF at 260 ps of slew (122 ps); the capturing SRAM's clock arrives late
through the first round's three trim buffers (ram_clock_3, 1240.6 ps). The
first round's SRAM trim moved SRAM write hold onto the write data, and the
second round mended it at setup's cost. This rebuild is worse than the
first round alone (-17.8 ps); the next attempt limits the trim to the read
side's need and sizes the write data's drivers instead of buffering them.

The rebuilt bank's final layout (flow 294feeb) is in runs/llc_bank-final.png.

SRAM trim bounded by write hold (flow 2366c0e)
----------------------------------------------

The ECO's SRAM pair trim now adds only the delay buffers that close a pair's
writes with 10 ps to spare, and no more than leave 10 ps on the pair's reads
at SS and on its writes' hold at FF (about 25 and 15 ps a buffer). A later
round takes buffers back from a pair whose writes miss hold. After
legalisation, slew and setup are repaired once more on the legal positions,
keeping the hold buffers. The bank was rebuilt from synthesis on a new
machine (detailed route as before: -32.0 ps, TNS -1,009.7 ps, hold +6.4 ps,
0 markers) and given three ECO rounds, about 25 minutes each::

   round  pair trims           leaves              estimate (SS / FF)   routed (SS / FF)
   1      +2, +1, +1 (3 none)  40 climbed, 9 delayed  -3.5 / +10.0 ps   -16.0 / -16.0 ps
   2      -1 on three pairs    17 climbed, 8 delayed  +15.6 / +10.1 ps  -6.2 / -13.4 ps
   3      none                 5 delayed, 2 split     +15.1 / +10.0 ps  -14.0 / +4.8 ps

The first round's trim stopped at the writes' hold: ``ram_clock_2`` kept
its -33.7 ps writes (hold 24.7 ps), which the repair and the first round's
climbed write-buffer leaves then closed (+72.7 ps in round 2). Taking a
buffer back in round 2 did not move the hold of ``ram_clock_3``'s SRAMs
(-13.4 ps before and after), whose clock arrives through 130 ps of wire
from the branch root; round 3 mended that hold with buffers on the write
data, which no longer cost setup there.

Complete sign-off run on 12_final (sign-off command, -j 6, 23 minutes):
SIGNOFF FAIL, failed electrical and record, slack open; drc, lvs, routing,
clocks, ir, power and the function checks pass::

   OPEN  slack  setup/func/SS: -0.013952 ns, u_control.state[2]$_SDFFE_PP0P_/QN to
         u_control.scan_issue$_SDFF_PP0_/D; 2 of 8155 endpoints miss, by 0.02122 ns in all
   FAIL  electrical  nothing fails under the pending row llc_bank:electrical: remove the row
   FAIL  record  cell_area_um2: 4070.1, recorded as 3836.3; wire_length_um: 3.7698e+05, recorded as 3.6079e+05

The electrical row and the recorded figures are updated with this run. The
remaining setup path runs through about 850 ps of control logic, with a
BUFx3 (``fanout13605``) driving 24 loads at 103 ps of slew; the repair
read it at +15.1 ps on its estimate, and the full reroute of every signal
net in each round moved it by 29 ps. Each round's reroute moves paths by
10 to 30 ps either way, so further rounds of the same kind do not
converge. The next attempt is a sizing step on the routed database that
does not reroute unchanged nets (the router's DRT-1231 stop, which made the
full reroute necessary, was met when only the changed nets were rerouted).

======================  ========================  ========================
Sign-off figure         Flow 294feeb (2 rounds)   Flow 2366c0e (3 rounds)
======================  ========================  ========================
Setup at SS             -104.7 ps, 25 endpoints   -13.95 ps, 2 endpoints
Output setup at SS      -0.5 ps                   met
Hold at FF              -3.1 ps, 3 endpoints      met (+4.8 ps, flow)
Slew                    3 pins over 320 ps        met
Port-register skew      met                       met
======================  ========================  ========================

The final layout is in runs/llc_bank-final.png.

Flavour swap on the routed bank and SIGNOFF PASS (flow 7722e42)
---------------------------------------------------------------

A fourth stage (``flow/eco_vt.tcl``) swaps the cells of every path within
10 ps of failing setup at SS to their SLVT twins on the routed database of
the third round. A cell and its twin share footprint and pins, so no net is
rerouted and the wires of the third round stay. It took 76 s::

   eco_vt: pass 1, 14 cells to SLVT, setup wns SS 11.6 ps
   eco_vt: pass 2, 0 cells to SLVT, setup wns SS 11.6 ps
   11_eco4  setup +11.6 ps  TNS 0  hold +4.8 ps  (flow, extracted)

Complete sign-off run on the new 12_final (sign-off command, -j 6, own
output folder ``build/signoff/llc_bank_eco4``): only the pending row of
slack and the recorded setup figure failed, both because the setup miss was
gone (+11.58 ps). With that row removed and the figure recorded, the next
complete run (``--out build/signoff/llc_bank_pass``, 23 minutes) ended::

   PASS  record       18 of 18 items passed
   SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bank's views have not been written from this database yet, and the
top's last run read the views of the third round.

Rerun on the shared ECO loader and the extended swap stage (flow 988e58d)
-------------------------------------------------------------------------

The bank was rebuilt by ``make llc_bank-views`` from its clock tree, because
cts.tcl, eco.tcl, flow/eco_common.tcl, flow/clock_tree.tcl and
flow/eco_vt.tcl had changed since the passing run. The clock tree came out
byte-identical, so global and detailed routing were not rerun, and the three
ECO rounds and the swap stage gave the same figures as before::

   11_eco   setup -16.0 ps   TNS -55.4 ps   hold -16.0 ps   (00:17)
   11_eco2  setup -6.2 ps    TNS -6.2 ps    hold -13.4 ps   (00:43)
   11_eco3  setup -14.0 ps   TNS -21.2 ps   hold +4.8 ps    (01:12)
   eco_vt: pass 1, 14 cells to SLVT, setup wns SS 11.58 ps
   eco_vt: pass 1, 0 cells slower, hold wns FF 4.81 ps

The swap stage's database was byte-identical to the passing one, so the GDS
stage was not rerun; the views were written again from it, one corner a
session (port-register latency 277.6 ps at SS). The complete sign-off run
in the default folder (``make``'s ``signoff run signoff/llc_bank.toml -j
6``, 26 minutes) ended::

   SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup_slack_ns=0.011582 hold_slack_ns=0.004814 timed_endpoints=17396
