In-flight list freed for the decision in D+6
============================================

Dispatch removes the head entry of a bank's in-flight list on the bank's
``gate_done`` pulse of D+5, registered into D+6 as ``gate_done_q``. The
list's ``full`` was computed from the registered count alone, so the entry
of a request issued in D was free only for the decision in D+7. A bank that
takes a request every cycle has seven requests in that window against six
entries, and one bank taking a READ and a WRITE in turn every cycle was held
about every seven cycles, with some READs at seven or eight cycles. The
write-buffer credit, which has the same structure, was mended in facf99a.
1afd534 gives ``full`` the same form (``count + push >= 6 + pop``), so every
entry and credit that dispatch frees on ``gate_done`` is free for the
decision in D+6. The change is in the top's own logic, so only the top is
laid out again.

Bench
-----

eb7bef8 adds a part to the bench's ``one_bank`` run: each bank in turn takes
a READ in even and a WRITE in odd cycles (16 pairs and a closing READ, the
WRITEs in alternate sets, every line its own, write data ahead). The run
fails unless every request is accepted in consecutive cycles, every READ
gives beat 0 six cycles after its acceptance, and every WRITE issues in the
cycle after its acceptance. A WRITE shows nothing at the ports, so its
issue cycle is pinned by the READ behind it, which issues five cycles
before its beat 0. Built with Verilator:

====================================  ===========================  ===========================
``+test=one_bank``, bank 0            in-flight list of c2d4c53    1afd534
====================================  ===========================  ===========================
READ accepted in cycle 6              issued in cycle 8, beat 0    issued in cycle 7, beat 0
                                      in cycle 13                  in cycle 12
``req_ready``                         low from cycle 8             high throughout
checks failed                         40 (four banks alike),       0, 16 WRITEs pinned to the
                                      BENCH FAIL with 16 errors    cycle after acceptance
====================================  ===========================  ===========================

The ``one_bank`` and ``random_bank`` parts of the run still give 2.000
cycles a line in and out with no READ later than six cycles, and
``collide`` and ``workload`` print the same results as before the change.
``.ci/run`` on a clean clone of eb7bef8 passed in 29 min 9 s (``ci: 6
passed, 0 failed``), beside the layout run, with the top's bench at 15 of
15 items.

Layout run
----------

``make -k -j 3 signoff`` at 1afd534 on the ``build/`` kept from the run of
runs/write-buffer.rst, started at 17:25 UTC on 2026-12-25. Make redoes a
stage only when the content of its inputs changes. It found the top's RTL
changed, so the top ran again from synthesis (24,728 cells in its report, 24,697 before),
and the clock repeater stage changed (dedcf2a), so the bank ran again from
that stage. Every bank stage before it has the same inputs, by content, as
this tree's files, and was not run again. The stage scripts are otherwise
those of the write-buffer run.

Times below mark the end of each step (the databases' dates).

=========  ==================================================================
Time       Step
=========  ==================================================================
17:35      top synthesis, floorplan, placement and scan chains
18:04      top tree on the bank's abstract (29 min)
18:15      top global route, no overflow
18:28      bank clock repeater stage (62 min, 58 min of it in detailed
           route, 17.6 GB peak)
18:35      bank flavour swap, final database, GDS and views
19:03      bank sign-off, SIGNOFF PASS
19:28      top detailed route (1 h 9 min, 27.4 GB peak)
19:31      top delay buffers counted again on the bank's views (one fewer
           in each bank)
20:36      top ECO round (59 min of detailed route, 29.4 GB peak)
20:39      top clock repeater stage: no net over 256 ps, database kept
20:41      top clock alignment and flavour swap
20:48      top final database and GDS; hold -0.31 ps at FF
21:05      top clock flavour swap for hold (8420b1e, make run stopped)
21:09      top final database and GDS again
21:25      top views (SS, TT, FF)
22:11      top sign-off, SIGNOFF PASS
=========  ==================================================================

The bank's repeater stage, which now puts every cell back to PLACED after
legalisation, gave the same figures as in the write-buffer run: the repeater
at (117.70, 124.20) with one BUFx12 delay buffer, setup -59.9 ps (TNS -68.6
ps) routed, 40 cells to SLVT in the flavour swap, and setup +12.7 ps and
hold +8.9 ps at the final database. Its final DEF now lists 4,242 FIXED
components (4,232 tap cells and the ten SRAMs); the write-buffer run's
listed 36,288 FIXED cells.

Slack through the top's stages (setup at SS, hold at FF; the SRAM views are
typical only, so these are estimates):

==================  =================  =================
Stage               setup / TNS        hold
==================  =================  =================
tree                +1.7 / 0 ps        +6.0 ps
global route        -43.3 / -575.1 ps  +10.0 ps
detailed route      -46.5 / -473.6 ps  -5.0 ps
before ECO round    -43.6 / -498.4 ps  -8.0 ps
ECO round, routed   -40.4 / -184.6 ps  -2.9 ps
flavour swap        +10.0 / 0 ps       -0.3 ps
clock hold swap     +10.0 / 0 ps       +2.4 ps
==================  =================  =================

The worst paths at global route are again the mesh lane's input ports into
the north and south stations (``mesh_in[39]`` to ``u_mesh.north[39]``) and
the return path into ``u_read_output.out_beat``. The ECO round split one
clock leaf for slew and added 306 hold buffers. The flavour swap set 142
cells to SLVT, three slower for hold and four drivers to SLVT for slew.

One hold miss was left, -0.31 ps at FF from ``wr_data[249]`` to
``u_write_fifo.entry[3].data[249]``. Its data path is the port's hold
buffer, a BUFx6f and the input buffer, all three RVT, so the flavour swap
had nothing slower to give; its register is clocked 66 ps after the mean
arrival that the port's input delay counts from. The make run was stopped
while the top's sign-off ran on that database. 8420b1e adds a stage after
the flavour swap, ``clock_hold.tcl`` (Backend chapter, section Stages),
which gives the register's clock leaf the next faster flavour where setup
keeps its margin. It set two leaf buffers of ``u_write_fifo.entry[3]`` to
SLVT (``clkbuf_leaf_9``: -0.31 to +2.56 ps, ``clkbuf_leaf_8``: +1.43 to
+4.56 ps at ``data[244]``), and the final database read setup +10.0 ps and
hold +2.4 ps. The top's sign-off and own checks then ran on it, started by
hand with ``make llc_data-final``, ``signoff run signoff/llc_data.toml -j
12`` and ``make -k -j 2 own-checks llc_data-views``.

The routed top of this run:

.. image:: llc_data-inflight-list.png

Sign-off
--------

The bank's sign-off ran within the make run, ``signoff run
signoff/llc_bank.toml -j 12`` from 18:36 to 19:03:

::

   SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of the write-buffer run's second bank sign-off: setup
+12.72 ps, hold +8.87 ps, port-register skew 29.4 ps, clock slew 34.5 ps,
static drop 0.399%, power 83.03 mW, cell area 4,363.6 um2, wire length
396,002 um, mutants 29 of 30 and control 20 of 20.

The top's sign-off, ``signoff run signoff/llc_data.toml -j 12`` on the
final database of 8420b1e, ran from 21:09 to 22:11, beside the own checks,
the hand-off and a ``.ci/run``:

::

   SIGNOFF PASS llc_data: 30 passed; not applicable: frozen, antenna, rebuilt, faults

DRC took 3,695 s of it, on 348 of the die's 1,740 windows with no judged
marker. The levels check read the bank's SIGNOFF PASS in the default
folder, and the record check passed 25 of 25 figures against
runs/signoff.csv, which this run did not renew.

==========================  ===================  ===================
Figure                      write-buffer run     this run
==========================  ===================  ===================
Setup at SS, func           +11.42 ps            +11.81 ps
Hold at FF                  +5.31 ps             +2.34 ps
Setup at SS, shift          +425.6 ps            +482.2 ps
Port-register skew, clk     14.9 ps              33.6 ps
Clock slew at TT            50.6 ps              52.8 ps
Static drop                 1.266% (8.86 mV)     1.257% (8.80 mV)
Power                       379.4 mW             379.5 mW
Cell area                   5,262.7 um2          5,286.7 um2
Wire length                 769,521 um           771,619 um
Synthesis cells             24,691               24,722
Mutants                     30 of 30, control    30 of 30, control
                            19 of 20             19 of 20
Coverage                    lines 100%,          lines 100%,
                            branches 99.7%       branches 99.7%
==========================  ===================  ===================

The port-register skew at SS has its worst at
``u_write_fifo.entry[3].data[227]``, clocked 33.6 ps after the mean of
547.0 ps against the limit of 44.45 ps. It is on the same gated branch of
``u_write_fifo.entry[3]`` whose late clock gave the hold miss; why this
run's tree put that branch later than the write-buffer run's was not read.

Flat timing and own checks
--------------------------

``make -k -j 2 own-checks llc_data-views`` at 8420b1e, from 21:09 to 21:31,
on both final netlists and their parasitics, with every SRAM of both levels
given its 10% derate:

=======  ======  =====================================================
Mode     Corner  Result
=======  ======  =====================================================
func     SS      setup +9.5 ps, 0 violating endpoints; port-register
                 skew 28.5 ps (limit 30), banks' means within 1.6 ps
func     FF      hold +5.1 ps
shift    SS      setup +482.2 ps
shift    FF      hold +9.4 ps
=======  ======  =====================================================

The write-buffer run read func setup +10.3 ps, hold +5.5 ps and skew
28.8 ps. ``make flat-timing-bad`` failed each of its five cases as it must.
``make bus-table`` and ``make budgets`` regenerated doc/bus_table.rst and
doc/budgets_flat.inc from this flat run. Every bank bus is met, the least
slack being 13.3 ps setup on u_bank1's ``wb`` and 17.6 ps hold on
u_bank0's ``status`` (20.3 ps and 25.2 ps before), and the mesh lane's
channels read 9.5 to 10.5 ps setup. ``make check-targets`` passed at
both levels (SLVT 9.22% and 5.96%, bank utilisation 0.550 routed, channels
1.5 to 10.2 um), and its three bad cases failed as they must. The scan
flush passed through the bank's 8 chains (3,993 flops) and the top's 12
(23,026 flops), and the four-state reset check, the bench depth check and
the top's floorplan check passed, each with its bad cases failing as they
must.

``make handoff`` at 006c9c2 then wrote the views of both levels (eleven
files each, with a manifest naming 006c9c2 and its uncommitted record and
README changes) under ``build/handoff``. The top's SPEF in it comes from
the parasitics of the top's sign-off run below, which had written them
before the hand-off ran.
