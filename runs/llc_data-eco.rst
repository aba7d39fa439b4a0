Error log ECO (release 1.1)
===========================

Release 1.1 changes the error log (Interface chapter, section Error log) as
an ECO on the v1.0 top. This record holds what has run so far. The section
"ECO stage on the final database" at the end gives the first complete run
of the stage and what it left open.

Function of the patched copy
----------------------------

``signoff run signoff/llc_data_eco.toml --only bench,coverage,mutants -j 4``
on the sources that ``make eco-src`` patched at 1a401a0's patches:

========================  ======================================================
Check                     Result
========================  ======================================================
bench                     12 of 12 runs pass (the ten v1.0 runs and ``test=log``,
                          ``test=log_reset``), 7.3 s of simulation in all
coverage                  lines 100% (656 of 656), branches 99.72% (356 of 357)
mutants                   30 of 30 caught, 19 of 20 in control logic
frozen bench              ``signoff/llc_data.toml`` bench 14 of 14 on the
                          unchanged ``rtl/``, ``model/`` and ``tb/``
reset check               ``tclsh scripts/reset_x.tcl`` on the patched RTL:
                          RESET X PASS, 374 ``clk`` and 80 ``ring_clk`` cycles
========================  ======================================================

The uncovered branch is the saturation of the 16-bit counters, which no run
reaches. The survivor is the bank-control mutant listed in the Specification
chapter, section Verification. Only 4 of the 50 drawn mutants fell in the
changed modules, all caught, by the older ``core_reset``, ``mesh`` and
``ring_reset`` runs, so the draw says little about the new runs. No second
seed was drawn. The new runs fail at once on the v1.0 RTL.

Merge and equivalence on the stitched database
----------------------------------------------

This and the next section ran with the first netlist (187 cells), whose
timing the section "Timing trial and the second netlist" below replaced.

``flow/eco_log.tcl``, cut before its route, merged ``eco/log_cells.v`` into
``build/llc_data/8_stitch.odb`` (no clock tree yet, so the leaf test was
left out for that run). It removed the 99 cells of the v1.0 log select and
added the 187 cells of the netlist, and detailed placement moved only the
new cells (39.5 um in all, 0.8 um at most). ``signoff run`` of a scratch
configuration with that database and the ECO's synthesis, ``--only equiv``:

::

   PASS  equiv        6 of 6 items passed, 49 s

The first try failed on 20 registers: frame bit 9, whose OR of the overflow
bit did not keep the frame's own priority (a frame taken or forwarded in
the same cycle), and 19 registers of the dispatch unit that read the 24
registers Yosys clones and numbers. The netlist now gates the OR with the
same conditions, and ``flow/clone_names.py`` gives each clone in the ECO's
synthesis the v1.0 number of the clone of the same named register.

Rehearsals on the v1.0 rebuild
------------------------------

On ``9_cts.odb`` the stage chose the leaf of ``u_regs.u_counters.log[12]``
for the core flops (chain 9) and that of ``u_regs.u_registers.shadow[35]``
for the ring flops (chain 11). A first version took ``ring_out_data[12]``,
a ring port register, because it compared escaped and unescaped names.

On ``10_groute.odb`` the incremental global route gave guides to all 187
new nets, with 131 existing nets rewired, in 47 s and 2.0 GB.

On ``11_droute.odb`` the whole stage ran into the router's first pass,
which was stopped at 30% after 10 minutes because it held 26 GB beside the
bank's ECO round and left 1 GB free. The router works over the whole die.
It showed no marker after the first tenth and 506 after the second. Whether the router keeps every other net's wires, as DR-27
requires, is not known until the stage runs on the final database, where
the frozen check counts the rerouted nets.

Timing trial and the second netlist
-----------------------------------

A trial of the stage on ``11_blocks.odb`` of the v1.0 rebuild (the routed
top with the bank delay buffers), stopped after the incremental global
route, timed the new paths with wires estimated from global routing
(``estimate_parasitics -global_routing``, SS for setup, FF for hold). It
was a scratch copy of ``flow/eco_log.tcl`` with reports added; its scripts
are not committed. With the first netlist:

::

   setup clk        u_regs.u_counters.log[7]/D     -820.5 ps
                    (event_kind[2] -> 16 gates -> log[7]; RVT x1 cells,
                    up to 370 ps of slew on the select's fanout of 14)
   setup ring->clk  clear_value[1] -> log[7]/D      -149.4 ps against the
                    889 ps crossing bound
   max slew         scan enable of the ring leaf    533 ps (limit 320): the
                    20 ring flops hung on one existing enable net of 25 loads

The netlist was rewritten (208 cells): each bank's select is the AND of its
valid and of "beats every other valid bank", from the six pairwise kind
comparisons and their complements, so the selects are five gates from the
registers; replacement is taken from "some valid event is above the held
kind" in parallel with the selects; the critical cells are SLVT and the
select and replace nets are driven by x2 cells; each group's flops take
the scan enable through a BUFx4f of their own. The old and new netlists
were compared in Yosys (cells read from the kit's Liberty, flops matched
by the names of their QN nets, ``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct -seq 2``, ``equiv_status -assert``): equal. The same script
fails on a copy with one select input swapped (11 unproven points). This
was a scratch check; the sign-off equivalence of the ECO database against
the patched RTL's synthesis is the check that counts.

The stage now also repairs the new logic with every start cell and net
untouchable (backend chapter, section Error log ECO). The same trial with
the second netlist and the repair, wires estimated from placement:

::

   repair           4 buffers on 2 nets (slew); setup and hold repair found
                    only existing endpoints, which it may not touch
   setup clk        log[7]/D                        +131.3 ps
   setup ring->clk  log[7]/D                        +240.6 ps
   hold  clk        u_clear_sync.q/SI               +16.6 ps
   hold  ring_clk   u_clear_sync.q/SI               +12.9 ps
   max slew         no new pin; three existing pins over the limit by up to
                    16 ps under this estimate

ECO stage on the final database
-------------------------------

The v1.0 top was rebuilt from the stages a previous run had left in
``build/`` (``make llc_data-final`` at e13c259, from the top's ECO round on;
the bank, its views and its sign-off run, SIGNOFF PASS, came from that
earlier run). Its final database read setup +10.3 ps and hold +6.8 ps in the
flow's own report, as in the release run.

``make llc_data_eco-route`` at 1443be0 (the 208-cell netlist, eight
threads), then ``make llc_data_eco-final``:

::

   cells added          212 (208 of the netlist, 4 repair buffers on 2 nets)
   cells removed        99 (the v1.0 log select)
   fill lifted          18,291 around the targets, 22,849 around the new
                        cells, 254 around the repair's buffers
   fill removed         1,143 (under new cells); the rest restored
   nets to route        343 (new and rewired)
   detailed route       0th pass 38 min; markers 1,605, 389, 367, 20, 0
                        after passes 0 to 4; 1 h 25 min, peak 32.8 GB
   router markers       0, unrouted nets 0; the stage took 1 h 33 min
   chains               9: 2,300 flops, 11: 189 flops
   final, flow report   setup SS +9.4 ps, TNS 0, hold FF +6.2 ps
   max slew, flow       3 pins over 320 ps: u_read_output.out_beat[253]/SI
                        358.5 ps (the chain's next register after the new
                        core flops, driven by the last new flop's QN),
                        eco_line_8/A2 342.9 ps and event_line[35]/QN
                        333.5 ps (an existing net with a new far load)

Two earlier attempts of the stage stopped before routing: one could not
place 33 cells because the final database is filled (DPL-0036), and one
tried to remove fill that the repair's marks still protected (ODB-0362);
both were mended in 1443be0. A third attempt, run beside the v1.0 top's
sign-off command at six jobs, was killed by the kernel for memory in its
router's first pass (32 GB), and the v1.0 top's sign-off run was stopped
with it; the stage was then run alone.

The slew misses were not seen in the trial, whose estimate read
out_beat[253]/SI 5 ps over and did not list event_line[35]. The repair
could not mend them, since it was allowed only the new nets. The netlist
now gives each chain's exit a buffer (210 cells; the same scratch Yosys
comparison with the first netlist passes), and repair_design runs with 20%
slew and load margins. A trial that also let the repair buffer the existing
nets that new cells read stopped on RSZ-3006: it would have put a buffer
before out_beat[253]/SI, a pin of an untouchable cell. That change was
dropped. event_line[35] stays open: its new load needs a buffer of its own,
for example by insert_buffer on the new cells' load pins of each read net
whose estimated slew passes the limit with margin. None of this has been
routed yet. A trial of the committed stage up to its route (the 210-cell
netlist, margins, only new nets repairable) on the v1.0 final database added
10 repair buffers and ran to the end; its placement estimate still reads
out_beat[253]/SI at 324.8 ps, so the chain exit is not mended by the buffer
alone.

Checks on the ECO database of 1443be0
-------------------------------------

=========================  ==================================================
Check                      Result
=========================  ==================================================
scan flush                 ``make scan-flush-llc_data_eco``: FLUSH PASS, 12
                           chains, 21,003 flops (chain 9: 2,300, chain 11:
                           189)
reset check                ``make reset-x-eco``: RESET X PASS (374 clk and 80
                           ring_clk cycles)
flat timing                ``make flat-timing-eco``: func SS setup +5.3 ps,
                           func FF hold +5.2 ps, shift SS setup +216.5 ps,
                           shift FF hold +5.2 ps; port-register skew 30.4 ps
                           for u_bank0 (27.9, 29.2, 28.5 for u_bank1 to 3)
                           against 30: FAIL. v1.0: 28.0, 28.0, 29.2, 28.6
budgets                    from that flat run: the SS slack of ``inj`` into
                           u_bank1 fell from 370.5 to 357.7 ps, the largest
                           change of the 24 rows. doc/budgets_flat.inc and
                           doc/bus_table.rst stay those of v1.0, since the
                           ECO is not signed off
check-targets              scripts/check_targets.tcl on the ECO database (run
                           directly, see below): meets its targets
frozen, goals              ``signoff run signoff/llc_data_eco.toml --only
                           frozen,goals``: frozen PASS (placement: 99 listed
                           removals, clock_tree: 25 listed registers);
                           cells_added 212, cells_removed 99, cells_resized 0,
                           cells_moved 0, nets_rerouted 654 against the goal
                           of 600: FAIL. A first run with the pattern
                           ``FILLER_*`` in the exceptions failed, because fill
                           is not counted as a change and the pattern matched
                           nothing; it was taken out
=========================  ==================================================

``make check-targets-eco`` did not run its check: its recursive make found
the ECO stage's inputs changed (the stage script had been edited while the
checks ran) and started the stage again, which stopped on RSZ-3006 before
writing a database. The routed databases of 1443be0 were left as they were,
and the check was then run by its command line on them. The stage log under
``build/`` is that of the stopped run.

The layout picture runs/llc_data-eco.png is ``reports/layout_eco_log.png``
of ``make llc_data_eco-final`` (the added cells highlighted, signal wires
shown), reduced in colours with pngquant.

Sign-off run on the ECO database of 1443be0
-------------------------------------------

``signoff run signoff/llc_data_eco.toml -j 12`` was started at 08:31 on the
databases above, with the first [frozen] exceptions (the ``FILLER_*``
pattern still in them). It had not ended when this record was written
(09:35); the checks that had reported:

::

   PASS  lock, size, structure, design, grid, lvs, rtl, placement,
         coverage, bench (16 of 16), corners, crossings, gatesim, macros,
         clocks (16 of 16), constrained, exceptions, sdc, routing (6 of 6)
   PASS  equiv        6 of 6 items passed, 967 s (the merged layout netlist
                      against the patched RTL's synthesis)
   PASS  slack        36 of 36 items passed, 1940 s
   FAIL  frozen       the FILLER_* pattern matched no change (mended since,
                      see the checks above)
   FAIL  electrical   slew/func/SS and slew/shift/SS: 3 pins over;
                      worst u_read_output.out_beat[253]/SI 0.3585 ns,
                      eco_line_8/A2 0.3429 ns (at most 0.32)
   FAIL  parasitics   SS, TT, FF: 43 of 36,545 loaded nets have no or
                      partial parasitics: _00976_, clknet_leaf_99_clk_regs,
                      eco_log_clear_value_d_14, eco_log_clear_value_d_8,
                      eco_log_clear_value_d_2 and 38 more
   PASS  mutants (reported after 09:32)
   not reported yet: drc, power, ir, goals, levels, record

The routing check finds no open or short, and the sign-off command's own
SPEF of eco_log_clear_value_d_14 has both pins and a resistor path from the
driver to the load. The check takes its list from the timer's
report_parasitic_annotation (build/signoff/llc_data_eco/timing/*/sta.tcl).
The 43 nets are those that reach a new register whose name has a bus
bracket (clear_value[n], snapshot[94], shadow[94]), the clock leaves among
them. The v1.0 registers carry escaped brackets in the database
(``clear_value\[14\]``), while the stage created the new ones with bare
brackets, which the timer reads as a bit index, so the SPEF's escaped name
finds no cell. That is the probable cause; it is not yet shown by a run.
The stage now creates the new registers with escaped brackets (not routed
yet). After this run the fill lifting also looks up each fill cell by all
four corners' bins, where it looked up only its lower-left corner's, which
could miss a box that overlaps a fill cell across a bin's edge; also not
routed yet.

ECO stage of fbbbd2f
--------------------

Two causes were traced on the database of 1443be0 before this run.

All three slew pins lie on one net. ``event_line[35]``'s QN drives its
chain successor ``out_beat[253]/SI`` 75 um away, and the ECO hung
``eco_line_8/A2`` on it 40 um the other way. The stage now estimates, after
placing the new cells, the slew of every net that they read, and moves the
new loads of a net over 256 ps (the 320 ps limit less the repair's 20%)
behind a BUFx4f beside its register. Only ``event_line[35]`` qualified (325
ps estimated, 258 ps after the buffer).

A comparison of the two DEF files of the frozen check showed that the router
had rerouted 63 of the 72 nets with a non-default rule, every upper level of
the clock tree among them, though the stage had not touched their wires. On
a copy of the bank's final database, the same route with those nets' rules
taken off kept all their shapes; they came back as tapered segments, which
have the same widths as the rules. The stage now does that for every
untouched net with a rule (70) and restores the rules after the route.

::

   cells added          221 (210 of the netlist, 1 read buffer, 10 repair)
   cells removed        99 (the v1.0 log select); fill removed 1,185
   nets to route        352; router markers 1,580, 212, 193, 10, 0 after
                        passes 0 to 4; 0 unrouted
   detailed route       53 min, peak 31.7 GB; the stage took 61 min
   final, flow report   setup SS +9.5 ps, hold FF +4.3 ps (a new ring_clk
                        path into clear_value[1]), no slew or load miss

Against the v1.0 final database, none of the 70 nets with a rule changed
shape (their text differs by the taper mark only). 237 other existing nets
changed shape, 99 were removed with the old select and 221 are new.

Checks on the ECO database of fbbbd2f
-------------------------------------

=========================  ==================================================
Check                      Result
=========================  ==================================================
scan flush                 scripts/scan_flush.tcl on the ECO netlist: FLUSH
                           PASS, 12 chains, 21,003 flops
check-targets              scripts/check_targets.tcl: meets its targets
flat timing                ``make flat-timing`` on the ECO netlist and SPEF:
                           func SS setup +3.1 ps, func FF hold +4.3 ps, shift
                           SS +233.5 ps, shift FF hold +4.3 ps; port-register
                           skew 30.2 ps for u_bank0 (28.0, 29.3, 28.6 for
                           u_bank1 to 3) against 30: FAIL
frozen, goals              ``signoff run --only frozen,goals``: frozen PASS
                           (6 of 6); cells_added 221, cells_moved 0,
                           nets_rerouted 627 against the goal of 600: FAIL
electrical, parasitics     ``signoff run --only electrical,parasitics``:
                           PASS (13 of 13) and PASS (3 of 3)
budgets                    scripts/budgets.py on that flat run, written
                           outside doc/: see below
=========================  ==================================================

The two mended misses are closed: no pin passes the slew limit, and every
loaded net has parasitics, so the escaped register names were the cause of
the parasitics miss.

The skew is not mended. The clock path of u_bank0 keeps its shapes from the
pin ``clk`` to the bank, yet the bank's registers arrive 2.3 ps earlier than
in v1.0 while the top's move by +0.5 ps on average. The SPEF of
``clknet_leaf_0_clk``, which drives u_bank0's clock delay chain, reads 9.09 fF
against 10.88 fF in v1.0, with the same resistance. The lost capacitance is
coupling to ``_01782_`` and ``_01785_`` (2.11 to 0.39 fF and 1.43 to 0.32 fF),
the QN nets of two ``event_line`` registers. Both are nets that the new cells
read, so the stage destroys and reroutes their wires, and they no longer run
beside the leaf. The NDR change was therefore not the cause of this shift.
Keeping a read net's old wires and adding only the branch to its new load
would keep the coupling. A probe on a copy of the bank's final database
connected a new buffer to a routed three-pin net without destroying its
wires, and ran the stage's incremental global route and detailed route.
The net's wires were already gone when the DEF was written before the
detailed route, which then routed the net whole (45 segments, no marker).
Which step dropped them (the new connection or the incremental global
route) was not found, so that way is not open as it stands.

nets_rerouted counts the 70 nets with a rule, whose text changed, with the
237 reshaped nets, the 99 removed and the 221 new ones (627). The goal of
about 600 is missed by the new and removed nets of the change itself.

The budgets of this flat run, written by scripts/budgets.py to a file
outside doc/, change as follows against v1.0 (SS setup slack in ps; rows
within 2 ps are left out):

============  =======  =======  =======
Bus           v1.0     ECO      change
============  =======  =======  =======
inj u_bank0   351.7    338.1    -13.6
inj u_bank1   370.5    357.5    -13.0
inj u_bank2   350.6    339.8    -10.8
inj u_bank3   369.0    355.4    -13.6
status u0     396.5    391.5    -5.0
status u1     411.7    404.1    -7.6
status u2     393.8    386.2    -7.6
status u3     391.1    383.6    -7.5
cmd u_bank0   266.7    263.2    -3.5
============  =======  =======  =======

The worst hold of a bus, ``status`` into u_bank0's event registers, fell
from 15.9 to 14.0 ps. The ``inj`` loss has the same cause as the skew.
``inj_bit[6]``, whose wires did not change, gained 3.2 fF (31.9 to 35.1 fF),
of which 4.9 fF is new coupling to ``_01784_``, another rerouted
``event_line`` QN net. Its driver slowed from 119.2 to 128.2 ps. The
``status`` and ``cmd`` losses were not traced. The issue's bound of 2 ps a
bus is missed for these nine rows. doc/budgets_flat.inc and
doc/bus_table.rst stay those of v1.0.

Sign-off run on the ECO database of fbbbd2f
-------------------------------------------

``signoff run signoff/llc_data_eco.toml -j 12`` was started at 15:40 on
that database and stopped at 16:30 by the landing time. The checks that had
reported:

::

   PASS  lock, size, structure, design, crossings, placement, grid, lvs,
         rtl, coverage, macros, electrical, parasitics, corners, gatesim,
         power
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  frozen       6 of 6 items passed, 348 s
   PASS  bench        16 of 16 items passed, 1036 s
   PASS  slack        36 of 36 items passed, 2165 s
   not reported: drc, ir, clocks, mutants, goals (fails on nets_rerouted in
   the --only run above), levels, record and the rest

The full run was started again on the same database with ``-j 8`` and ran
to its end (2 h 0 min):

::

   PASS  lock, size, structure, equiv, design, frozen, crossings, grid, lvs,
         placement, power, electrical, parasitics, slack, corners,
         coverage, macros, rtl, exceptions, constrained, sdc, ir, bench,
         gatesim, routing, mutants, levels
   PASS  drc          3 of 3 items passed, 7151 s (348 of 1740 windows)
   FAIL  clocks       14 of 16 items passed, 2927 s
         fail slew/func/TT: 83.171 ps (at most 60),
         u_regs.clear_value[2]$_DFFE_PP_/CLK; 19 of 7079 pins over
         fail slew/shift/TT: the same
   OPEN  goals        nets_rerouted 627 (at most 600), listed in
         signoff/pending
   ERROR record       runs/signoff.csv has no row for llc_data_eco
   SIGNOFF FAIL llc_data_eco: 28 passed; failed: clocks, record;
   open: goals

The clock slew miss is the ECO's: the 20 new ring registers all hang on
``clknet_4_1__leaf_ring_clk``, the anchor's leaf, which had 8 sinks in v1.0
and has 28 after the stage; the core leaf ``clknet_leaf_99_clk_regs`` went
from 12 to 17 sinks and is within the limit. The ``record`` error needs a
run with ``--record`` on the database that is committed as signed off.

Probe: keeping the wires of nets that only gain loads
-----------------------------------------------------

The third attempt at the flat skew and the ``inj`` budgets was to keep the
wires of every net that the ECO only adds loads to, so that only their new
branches are routed. A probe on a copy of the bank's final database
(scratch script, not committed) gave one routed net a new buffer load 20 um
away, and another net a new load while losing one:

- ``global_route -end_incremental`` drops the wires of both nets. A copy
  taken before it and put back after is byte for byte the v1.0 wire.
- ``detailed_route`` (two iterations) then leaves both nets exactly as
  they were and does not connect the new pins: a net with wires counts as
  routed to the router, and it is not given to the route again.

So the approach gives open nets with this router, and it was dropped. A
trial of the stage up to the route on the v1.0 database also showed that
the ``event_line`` QN nets whose coupling moved the skew and ``inj``
(``_01782_``, ``_01784_``, ``_01785_``) lose loads as well (the removed
log select read them), so their old wires would dangle where they were
kept. The flat skew and the ``inj`` budgets stay open with the figures of
the run that follows.

ECO stage of 306c534
--------------------

Two changes to the stage, each from a cause found above:

- New registers hang on the leaves of their clock port that clock no port
  register, nearest the target by their driver first, at most five on a
  leaf. A trial up to the route on the v1.0 database put the 5 core
  registers on ``clknet_leaf_99_clk_regs`` as before and the 20 ring
  registers on ``clknet_4_14``, ``clknet_4_1``, ``clknet_4_11`` and
  ``clknet_4_12`` of ``ring_clk``. Estimated from placement, their clock
  slews were 25.3 to 37.5 ps (the highest on ``clknet_4_1``).
- Untouched nets with a rule take back their own v1.0 wires after the
  route wherever the router kept their shapes. They were copied before the
  route as wires of no net, which the router does not see.

``make llc_data_eco-route llc_data_eco-final``, run alone from 19:29 to
20:37 (``build/llc_data_eco/reports/eco_log.txt``):

::

   cells added          221 (210 of the netlist, 1 read buffer, 10 by repair)
   cells removed        99
   fill removed         1185
   nets to route        355
   rule wires restored  70 of 70
   router markers       0, unrouted nets 0
   flow report          setup +9.5 ps at SS, hold +6.6 ps at FF

The 20 ring registers hang on ``clknet_4_14``, ``clknet_4_1``,
``clknet_4_11`` and ``clknet_4_12__leaf_ring_clk``, five on each, and the
5 core registers on ``clknet_leaf_99_clk_regs``.

Checks on the ECO database of 306c534
-------------------------------------

=========================  ==================================================
Check                      Result
=========================  ==================================================
clocks, frozen, goals      ``signoff run --only frozen,goals,clocks``: clocks
                           16 of 16 (clock slew 53.4 ps, at most 60), frozen
                           6 of 6; nets_rerouted 562, cells_added 221,
                           cells_moved 0, all three within the goals (the
                           run has no bench or size figures, so goals reports
                           the other three as not measured)
scan flush                 ``scripts/scan_flush.tcl``: FLUSH PASS, 12 chains,
                           21,003 flops
check-targets              ``scripts/check_targets.tcl``: meets its targets
flat timing                ``make flat-timing`` on the ECO's netlist and
                           parasitics: func SS setup +4.4 ps, FF hold
                           +5.4 ps, shift SS +236.6 ps; port-register skew
                           30.2 ps for u_bank0 against 30: FAIL
budgets                    ``scripts/budgets.py`` on that run, written
                           outside doc/
=========================  ==================================================

The skew is that of the run of fbbbd2f, with the same cause: the read nets
are still routed whole. Budgets against v1.0 (rows that lose more than 2 ps
of SS or FF slack):

============  ======  ======  ======  ======  ======  ======
Bus           SS 1.0  SS ECO  change  FF 1.0  FF ECO  change
============  ======  ======  ======  ======  ======  ======
cmd u_bank0   266.7   263.1   -3.6    60.0    62.4    +2.4
cmd u_bank2   266.8   265.9   -0.9    68.7    66.5    -2.2
inj u_bank0   351.7   338.3   -13.4   76.5    74.2    -2.3
inj u_bank1   370.5   357.7   -12.8   71.4    71.8    +0.4
inj u_bank2   350.6   340.0   -10.6   90.8    88.5    -2.3
inj u_bank3   369.0   355.7   -13.3   73.9    74.2    +0.3
dl u_bank3    92.9    90.8    -2.1    94.2    94.0    -0.2
status u_b0   396.5   391.9   -4.6    15.9    14.0    -1.9
status u_b1   411.7   404.5   -7.2    36.8    36.6    -0.2
status u_b2   393.8   386.6   -7.2    29.8    29.6    -0.2
status u_b3   391.1   384.0   -7.1    35.3    35.2    -0.1
============  ======  ======  ======  ======  ======  ======

The bus table generated from this database (``make bus-table`` with the
ECO's database, not committed) gives the ``status`` buses 1.18 to 1.66 mm of
wire against 1.01 to 1.22 mm in v1.0, so status nets were routed again;
which of the stage's edits touch them was not traced. The same table counts
none of the mesh lane's cells as its own repeaters (768 a channel in
v1.0), because it tells them by their do-not-touch mark, and the stage
cleared that mark on every cell and net after its repair. A trial of the
stage up to its route on the v1.0 database found 2,304 cells and 2,304
nets so marked in v1.0. The stage script after 306c534 keeps the marks and
puts them back; that trial gave back all 4,608, but the stage itself has
not been run with it, and the database of 306c534 lacks the marks. The
bus table and budgets in doc/ stay those of v1.0.

Sign-off run on the ECO database of 306c534
-------------------------------------------

``signoff run signoff/llc_data_eco.toml -j 10 --record``, from 20:38 to
22:17, on that database (the figures it wrote are in runs/signoff.csv):

::

   PASS  lock, size, structure, design, crossings, frozen, equiv, grid,
         lvs, coverage, placement, rtl, power, bench, macros, parasitics,
         electrical, slack, corners, gatesim, constrained, clocks,
         exceptions, sdc, ir, routing, mutants, levels
   PASS  drc          3 of 3 items passed, 5372 s (348 of 1740 windows)
   FAIL  goals        6 of 7 items passed
         fail pending/nets_rerouted: nothing fails under the pending row
         llc_data_eco:goals:nets_rerouted: remove the row
   N/A   record       17 figures were written to runs/signoff.csv
   figures: setup_slack_ns=0.009474 hold_slack_ns=0.006612
            power_mw=377.98 wire_length_um=7.7772e+05
   SIGNOFF FAIL llc_data_eco: 29 passed; failed: goals

The run read signoff/pending at its start, before the row for
nets_rerouted was removed (4e8d809), and every measured item passed. No
run has given SIGNOFF PASS for the ECO yet, and the next one needs the
stage rerun with the do-not-touch marks put back.
