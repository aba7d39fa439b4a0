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

Not run
-------

The top's ECO round, clock alignment, flavour swap and final database, the
top's sign-off run, flat timing with the SRAM derate (and the bad case
``flat_timing_sram_derate``), scan flush of the top's chains, the reset
check on the final netlists, check-targets, the budgets, the bus table and
``make handoff`` of this layout. The run was stopped at about 10:40 with
them unfinished.
