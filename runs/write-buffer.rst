Layout of the three-line write buffer
=====================================

A bank that takes a WRITE every two cycles holds three write-buffer lines
between the decision in D and the decision in D+6, so the two lines of
release 1.0, each freed only for the decision in D+7, held one bank's WRITEs
to 3.5 cycles a line. facf99a sets ``WB_BEATS`` to 6 once for both levels
and frees a line for the decision in D+6. The change adds 512 scan flops
and about 800 cells to each bank and a few gates to the dispatch, so both
levels are laid out again from synthesis, and flat timing now gives every
SRAM of both levels its 10% derate (7d36b53).

Bench
-----

The bench's new runs, built with Verilator from the RTL of 68d5fe1 (before)
and of facf99a (after):

====================================  ==========================  ==========================
Run                                   68d5fe1                     facf99a
====================================  ==========================  ==========================
``one_bank``, 2,000 pairs to bank 0   3.499 cycles a line, 999    2.000 cycles a line, no
                                      READs later than 6 cycles   READ late
``one_bank``, 3,000 random pairs      2.305 cycles a line, 463    2.000 cycles a line, no
                                      late                        READ late
``collide``, four WRITEs to one bank  third in D1+7, fourth in    third in D1+4, fourth in
                                      D1+9, BENCH FAIL            D1+6, BENCH PASS
====================================  ==========================  ==========================

``.ci/run`` on a clean clone of 796684e passed in 21 min 22 s (``ci: 6
passed, 0 failed``), with bench, coverage and mutants at both levels (bank
bench 14 of 14 items, top bench 15 of 15), the bank through global
placement and its floorplan check (utilisation 0.538, target 0.52 +- 0.03,
3,993 scan flops), the early sign-off of both levels, the bench depth check
and its bad case, which now builds bank 2 with four beats.

Layout run
----------

``make -k -j 3 signoff`` from an empty ``build/`` at 7d36b53, started at
05:28 UTC on 2026-12-25. The stage scripts are those of release 1.0; the
bench files that the sign-off runs read are those of ac34f19 and later.
Synthesis gave 26,061 cells in a bank (3,993 flops) and 24,697 in the top's
own logic.

Times below mark the end of each step (the stage logs' dates).

=========  ==================================================================
Time       Step
=========  ==================================================================
05:42      bank to its tree and abstract views (SS, TT, FF)
05:52      bank global route
06:13      top tree, on the bank's abstract (20 min)
06:25      top global route, no overflow and no GRT-0116
06:47      bank detailed route (55 min)
07:57      top detailed route, 1 h 27 min beside the bank's first ECO round,
           0 violations after the fourth iteration, 27.2 GB peak; memory in
           use reached 45.5 GB of 47 while both ran
08:02      bank ECO round 1
08:54      bank ECO round 2
09:53      bank ECO round 3
09:56      bank flavour swap (6 cells to SLVT, and ``ram_clock_root`` to SLVT
           for the slew at ``ram_clock_4/A``)
09:59      bank final database and GDS, setup +8.2 ps and hold +8.9 ps in
           the flow's report
10:01      bank views (SS, TT, FF, one session each)
10:02      bank sign-off run starts beside the top's delay-buffer count and
           ECO round
=========  ==================================================================

Every stage ran about twice as long as in the release run (runs/release.rst),
on the same thread counts.

Slack through the stages, from each stage log (setup at SS, hold at FF, on
ideal clocks before the tree and estimated wires before detailed route; the
SRAM views are typical only, so these are estimates):

==================  =================  =================  =================
Stage               bank setup / TNS   bank hold          top setup / TNS
==================  =================  =================  =================
tree                -2.8 / -15.4 ps    -4.5 ps            -14.3 / -14.6 ps
global route        -2.3 / -4.2 ps     +10.1 ps           -32.6 / -831.5 ps
detailed route      -18.4 / -218.9 ps  -5.1 ps            -38.9 / -565.2 ps
ECO 1, routed       -32.9 / -67.4 ps   -18.1 ps
ECO 2, routed       -23.7 / -34.9 ps   -0.1 ps
ECO 3, routed       -31.7 / -31.7 ps   +6.0 ps
swap, final         +8.2 / 0 ps        +8.9 ps
==================  =================  =================  =================

The top's hold after detailed route was -8.3 ps. The release run read -12.3
ps and -82.3 ps of TNS at the top's global route and -29.7 ps at its
detailed route; here the worst paths at global route are the mesh lane's
input ports into the north and south stations (``mesh_in[39]`` to
``u_mesh.north[39]``, -32.6 ps) and the return path into
``u_read_output.out_beat``, as they were then. The top's own logic that
changed, the write-buffer credit in ``llc_inflight_list``, has room: on the
detailed-route database with its parasitics, the worst path from the lists'
``write_count`` registers ends 256.6 ps early and the worst from
``gate_done_q`` 155.4 ps early, both at the request queue's head register.

The routed bank of this run:

.. image:: llc_bank-write-buffer.png

Bank sign-off
-------------

``signoff run signoff/llc_bank.toml -j 12`` on the final bank, as part of
``make signoff``, from 10:02 to 10:31 (1,738 s):

::

   FAIL  electrical   7 of 13 items passed, 187 s
           fail slew/func/SS: 10 pins over; worst ram_clock_4/A 0.3659 ns (at most 0.32), ram_clock_4_net_11_eco_split/A 0.3653 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 189 s
   PASS  clocks       10 of 10 items passed, 833 s
   PASS  drc          3 of 3 items passed, 1550 s
   PASS  mutants      2 of 2 items passed, 1578 s
   PASS  ir           2 of 2 items passed, 1738 s
   FAIL  record       13 of 18 items passed, 0 s
           fail synth_cells: 26051, recorded as 25270 (within 505)
   SIGNOFF FAIL llc_bank (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ===================  ===================
Figure                      release 1.0          this run
==========================  ===================  ===================
Setup at SS                 +11.58 ps            +8.23 ps
Hold at FF                  +4.81 ps             +8.87 ps
Port-register skew                               28.9 ps
Clock slew                                       34.5 ps
Power                       82.63 mW             83.07 mW
Cell area                   4,070.1 um2          4,363.1 um2
Wire length                 376,980 um           395,954 um
Static drop                                      0.452%
Utilisation                                      55.4%
==========================  ===================  ===================

The record check fails because the main figures moved with the design
(synthesis 26,051 cells against 25,270, 19,446 timed endpoints against
17,396, and the area and wire length above) and because the bench's new
figures are not in runs/signoff.csv. The file is renewed by a run with
``--record`` on a bank that passes; both misses stand in signoff/pending.

The same ten pins fail in every mode and corner. They are the inputs of the
five SRAM clock buffers ``ram_clock_1`` to ``ram_clock_5`` and of the five
buffers that the first ECO round added beside them
(``ram_clock_N_net_11_eco_split``). All ten hang on ``ram_clock_root``'s
net, which runs from the logic strip (126.6, 25.7 um) about 100 um north to
the SRAM row and 200 um across it. The round's slew split gives a clock leaf
whose slowest sink passes 58 ps at SS a second buffer among the far half of
its sinks, fed from the leaf's own input. Here each SRAM pair's leaf passed
that mark, so each pair was split, and the root net went from five loads to
ten. On the detailed-route database, before any round, that net read 277
to 312 ps at the five buffer inputs against the Liberty limit of 320 ps;
on the final one it reads 327 to 366 ps. The flavour swap set
``ram_clock_root`` to SLVT for it, which was not enough. In the release run
no SRAM leaf passed the split's mark.

The miss stands in signoff/pending under ``llc_bank:electrical:slew/*``.
The fix belongs in the next run, with its effect on the SRAMs' clock
arrival read at global route: the split must not add a load to a net that
is already near its slew limit, and the SRAM root's net wants a repeater
near the SRAM row, so that no single net spans the bank's height and width.

The top's ECO round, which was running when the run was stopped, also
split six clock leaves for slew; whether the store pair's SRAM clock root
was among them was not read.

What the first run left
-----------------------

The top's ECO round, clock alignment, flavour swap and final database, the
top's sign-off run, flat timing with the SRAM derate (and the bad case
``flat_timing_sram_derate``), scan flush of the top's chains, the reset
check on the final netlists, check-targets, the budgets, the bus table and
``make handoff`` of this layout. The run was stopped at about 10:40 with
them unfinished.

Second run: the clock repeater
------------------------------

The databases of the first run were kept in ``build/``. e11aa3d adds
``flow/clock_repeater.tcl`` as a stage after each level's last ECO round
(Backend chapter, section Stages): a clock net whose slowest load reads
more than 256 ps of slew at SS gets a repeater at its loads' centre, with
delay buffers in front of it, and every signal net is routed again. make
reran only the stages from there on, on 2026-12-25 (UTC).

A first version of the stage, not committed, added no delay buffer and
routed only the two changed nets. Its router's first pass left 58 markers
(where they lay was not read), and its second pass stopped after 17 minutes
with DRT-1231 (``u_write_buffer.line_slot[2].high[250]$_DFFE_PP_/SI`` has no
access point), on a net that the stage had not touched, as the ECO rounds
had met before. The committed stage adds the delay buffers and routes every
signal net again; it ran from 11:44.

On the bank's third-round database the stage found one net,
``ram_clock_root_net``, with ten loads up to 372.2 ps. It placed the
repeater at (117.70, 124.20) um, beside the SRAM pairs' buffers. On
placement estimates the repeater alone clocked the SRAMs about 38 ps
earlier, and one BUFx12 delay buffer in front of it brought their mean from
350.9 ps before to 336.9 ps (a second buffer of any of the four sizes
overshot the 2 ps allowance). The detailed route took 51 minutes (17.9 GB
peak) and ended with no marker. On the extracted wires the SRAMs' clock
came out 31 ps earlier than before, not 14 as estimated (mean 319.5 ps
against 350.9 ps), so the SRAM writes lost setup and gained hold:

=================================  ====================  ====================
SRAM (``u_array.``)                before the stage      after, routed
=================================  ====================  ====================
``u_col2.u_set0`` writes           -31.7 ps (hold 6.0)   -59.9 ps (hold 54.9)
``u_col1.u_set0`` writes           +24.2 ps (hold 9.8)   -3.0 ps (hold 57.5)
``u_colp.u_set0`` writes           +16.2 ps (hold 12.3)  -4.6 ps (hold 61.8)
``u_col3.u_set0`` reads            +19.7 ps              +83.2 ps
=================================  ====================  ====================

The full reroute also moved three data nets over the slew limit (worst
``dl_data[100]$_DFF_P_/D``, 349.7 ps). The flavour swap then set 40 cells
on the SRAM write paths to SLVT and the driver of ``dl_data[100]`` to SLVT,
and ended at setup +12.7 ps and hold +8.9 ps with no slew, capacitance or
fanout miss. The SRAMs' mean clock on placement estimates (336.9 ps) was
17 ps later than on the extracted wires (319.5 ps), so the stage's delay
buffer count rests on a poor estimate; the write holds of 55 to 62 ps left
room for a second buffer, which was not tried.

==============================  ==========================================
Time                            Step
==============================  ==========================================
12:41                           bank clock repeater stage (57 min)
12:44                           bank flavour swap
12:46 to 12:52                  bank final database, GDS and views
12:53                           top: delay buffers counted again on the
                                bank's new views (setup -45.7 ps, TNS
                                -717.6 ps, hold -8.8 ps before its round)
14:22                           top ECO round (89 min, 81 of them in
                                detailed route, 29.3 GB peak)
14:24                           top clock repeater stage: no net over
                                256 ps, database and wires kept
14:24                           top clock alignment
14:27                           top flavour swap
14:35                           top final database, GDS and views
==============================  ==========================================

The bank's sign-off ran twice on its final database with ``-j 6``, beside
the top's ECO round. The first, with ``--record``, renewed
runs/signoff.csv and failed only on the two pending rows, whose misses were
gone (``nothing fails under the pending row``); with the rows removed, the
second, from 13:43 to 14:25, gave:

::

   SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ===================  ===================
Figure                      release 1.0          this run
==========================  ===================  ===================
Setup at SS                 +11.58 ps            +12.72 ps
Hold at FF                  +4.81 ps             +8.87 ps
Port-register skew                               29.4 ps
Clock slew                                       34.5 ps
Power                       82.63 mW             83.03 mW
Cell area                   4,070.1 um2          4,363.6 um2
Wire length                 376,980 um           396,002 um
Static drop                                      0.399%
Utilisation                                      55.4%
Mutants                                          29 of 30, control 20
                                                 of 20
==========================  ===================  ===================

The routed bank of the second run:

.. image:: llc_bank-repeater.png

The top's ECO round started from setup -45.7 ps (TNS -717.6 ps) and hold
-8.8 ps on the new bank views, after ``block_delays.tcl`` had taken one
delay buffer from u_bank1, u_bank2 and u_bank3. It kept both store SRAM
pairs' delay buffers, split six clock leaves for slew and changed 406
cells; routed, it read setup -38.4 ps (TNS -422.0 ps) and hold +2.0 ps.
The repeater stage found no clock net over 256 ps at the top. Clock
alignment left each bank's port registers within -28.6 to +28.2 ps of the
top registers' mean, and the flavour swap set 137 cells to SLVT and one
slower, for setup +11.3 ps and hold +5.3 ps at the final database.

Top sign-off
------------

``signoff run signoff/llc_data.toml -j 11 --record`` on the final top, from
14:35, beside flat timing and the other own checks:

::

   SIGNOFF PASS llc_data: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It ended at about 15:50; DRC took 3,890 s of it, on 348 of the die's
1,740 windows with no judged marker. The record check is not applicable in
a ``--record`` run: it wrote the top's figures to runs/signoff.csv. The
levels check read the bank's SIGNOFF PASS in the default folder.

==========================  ===================  ===================
Figure                      release 1.0          this run
==========================  ===================  ===================
Setup at SS, func           +10.27 ps            +11.42 ps
Hold at FF                  +6.79 ps             +5.31 ps
Setup at SS, shift                               +425.6 ps
Port-register skew, clk     31.9 ps              14.9 ps
Clock slew at TT            54.2 ps              50.6 ps
Static drop                 1.253%               1.266% (8.86 mV)
Power                                            379.4 mW
Cell area                                        5,262.7 um2
Wire length                                      769,521 um
Mutants                                          30 of 30, control 19
                                                 of 20
Coverage                                         lines 100%, branches
                                                 99.7%
==========================  ===================  ===================

``make handoff`` then wrote the views of both levels (eleven files each,
with a manifest naming 5126760 and its uncommitted record and README
changes) under ``build/handoff``.

Flat timing and own checks
--------------------------

At 4927c32, on both final netlists and their parasitics, with
constraints/llc_data.flat.sdc giving the bank SRAMs their 10% derate
(``srams: 42 instances of fakeram7_256x32, fakeram7_64x256,
fakeram_256x128, derated: fakeram7_256x32, fakeram7_64x256,
fakeram_256x128``):

=======  ======  =====================================================
Mode     Corner  Result
=======  ======  =====================================================
func     SS      setup +10.3 ps, 0 violating endpoints; port-register
                 skew 28.8 ps (limit 30), banks' means within 1.4 ps
func     FF      hold +5.5 ps
shift    SS      setup +425.6 ps
shift    FF      hold +9.7 ps
=======  ======  =====================================================

Release 1.0's flat run, without the bank SRAMs' derate, read func setup
+4.8 ps and hold +5.4 ps on its own layout. ``make flat-timing-bad`` failed
each of its four cases as it must, the new one with ``SRAM masters without
the 10% derate: fakeram7_256x32``. ``make bus-table budgets`` regenerated
doc/bus_table.rst and doc/budgets_flat.inc from this flat run (every bus
met, the least slack 20.3 ps setup on u_bank3's ``wb`` and 25.2 ps hold on
u_bank0's ``status``). ``make check-targets`` passed at both levels (SLVT
9.22% and 5.82%, bank utilisation 0.550 routed, channels 1.5 to 10.2 um)
and its three bad cases failed as they must. ``make scan-flush-llc_bank
scan-flush-llc_data scan-flush-bad reset-x reset-x-bad bench-depth
bench-depth-bad check-floorplan-llc_data check-floorplan-llc_data-bad``
passed (12 chains of 23,026 flops at the top, 8 of 3,993 in the bank), with
every bad case failing as it must.
