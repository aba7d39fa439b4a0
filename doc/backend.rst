Clock tree, routing and finishing
=================================

Each level is taken from its stitched, placed database to GDS and to its
hand-off views, the bank first. The top is synthesized, placed, given its
tree and routed against the bank's abstract, which is taken at the bank's
clock tree stage, and its ECO, GDS and views read the routed bank's views.
Each stage is one OpenROAD script that reads the database of the stage
before and saves its own in ``build/NAME/``. Every stage after the tree
loads the SS and FF Liberty (the SRAMs' and the bank's views in both) as two
corners of one session, so that one repair sees setup at SS and hold at FF.
The SRAM views are typical only and carry the 10% derate of the functional
constraints at both corners. The shared steps (loading both corners,
reading the constraints with the tree built, extraction and the stage
summary) are procedures in ``flow/backend.tcl``.

Stages
------

=====  ========================  ==================  ========================================================
Stage  Script                    Output              Work
=====  ========================  ==================  ========================================================
9      ``cts.tcl``               ``9_cts.odb``       register tree, clock gates, SRAM branch, constraints
                                                     again, setup and hold repair, detailed placement
10     ``groute.tcl``            ``10_groute.odb``   pin access, global route, electrical, setup and hold
                                                     repair on the routed wires, incremental route
11     ``droute.tcl``            ``11_droute.odb``   detailed route on eight threads, extraction
11     ``block_delays.tcl``      ``11_blocks.odb``   the top only, each bank's delay buffers counted again
                                                     on the extracted wires, incremental global route
11     ``eco.tcl``               ``11_eco.odb``      repair on the extracted wires, detailed route of the
                                                     changed nets, extraction
11     ``eco.tcl``               ``11_eco2.odb``,    the bank only, further rounds, each on the extracted
                                 ``11_eco3.odb``     wires of the round before
11     ``clock_repeater.tcl``    ``11_repeat.odb``   a repeater on each clock net whose loads read over
                                                     256 ps of slew, delay buffers in front of it, full
                                                     detailed route, extraction; without such a net the
                                                     database and wires stay as they are
11     ``clock_align.tcl``       ``11_align.odb``    the top only, flavours of each bank's own clock
                                                     buffers on the extracted wires, no reroute
11     ``eco_vt.tcl``            ``11_eco4.odb``     flavour swaps on the routed database (the top's is
                                 (top ``11_eco2``)   ``11_eco2.odb``), no reroute, extraction
11     ``clock_hold.tcl``        ``11_hold.odb``     the top only, faster clock buffers above registers
                                                     whose hold the flavour swap could not mend, no reroute
12     ``finish.tcl``            ``12_final.odb``    fill, netlist, DEF, extraction, SPEF, SDC, picture, GDS
-      ``views.tcl``             ``views/``          abstract LEF, one Liberty model per corner, the port
                                                     registers' clock latency
=====  ========================  ==================  ========================================================

Each stage writes its figures to ``reports/STAGE.txt``: setup WNS and TNS at
SS, hold WNS at FF and the instance count, and after routing the router's
marker count and the number of nets without a wire.

============================  ==========================================
Target                        Runs
============================  ==========================================
``make llc_bank-cts``         stage 9
``make llc_bank-groute``      stages 9 and 10
``make llc_bank-route``       stages 9 to 11
``make llc_bank-eco``         stages 9 to the last ECO round
``make llc_bank-final``       stages 9 to 12
``make llc_bank-views``       the views of the final database
``make bumps``                the top's supply sources for sign-off
============================  ==========================================

The same targets exist for ``llc_data``. Its stages up to detailed routing
read the bank's abstract (``build/llc_bank/abstract``, made by ``make
llc_bank-abstract``), and its ECO, GDS and views read the routed bank's views
and GDS (``build/llc_bank/views``) in its place. The abstract comes from the
bank's tree, which the bank's ECO rounds leave as it is, so a bank closed by
ECO reruns only those stages of the top. As in the placement flow, a stage
reruns only when the content of one of its inputs changes. Every session uses
the setup file's four threads, except detailed routing and the ECO, whose
scripts set eight for the whole session. ``make signoff`` runs the sign-off
command with twelve jobs.

Clock tree
----------

The tree is built from ``BUFx12`` of the flop flavour (LVT), root and sinks
alike, with sink clustering. The top clusters at most 12 sinks within a
diameter of 30 um, because the stock cluster size and diameter left 24
register pins of the dispatch lists at 87 ps of slew at TT, over the 60 ps
limit. While it is built, the tree's wires are estimated with the M5
resistance (19 ohm/um) instead of the platform's clock wire (51 ohm/um),
because the clock is routed on M4 to M6 and the platform's figure sizes the
tree for wires almost three times as resistive.

The SRAMs are taken off the clock net before the tree is built, because the
tree builder puts them on a macro tree of their own that is clocked well ahead
of the registers. In the bank their clock pins all lie on the north edge,
about 85 um from the logic strip and up to 110 um from the nearest leaf of the
register tree, so a pin hung straight on a leaf was clocked 60 to 130 ps after
the registers. Instead, each facing pair gets a buffer beside its pins, and
the pair buffers are driven by one buffer at the mouth of the middle channel
(in the top, between the two store SRAMs). The branch's own delay is measured
from the nearest leaf. The root buffer is then moved to the net of the ungated
register tree that clocks the latest SRAM as late as possible but no later
than the registers' median, or to the earliest net if none is early enough. An
early SRAM clock is the better error, because the SRAMs need about 50 ps of
hold at every input. The taps of the tree lie 30 to 70 ps apart, so the SRAMs
can still be clocked well before the registers, which cost the bank's parity
SRAM 33 ps on its write data. Delay buffers therefore go in front of the
branch's root, one at a time, while the latest SRAM stays before the
registers' median, and the buffer that would take it past the median is
removed again. The log gives the tap and the arrivals after each step. In the
bank's last run no net was early enough, and the branch hung on the clock
input buffer (latest SRAM 324 ps against a median of 311 ps at placement, run
record Clock tree and routing of the bank, section Pass 3). In the top the
store SRAMs were clocked at 598 ps against a median of 580 ps (run record
Clock tree and routing of the top, section Clock tree and routes, 120 um
spine).

The tree builder hangs each clock gate on a leaf and builds the gate's own
tree below it, which clocked the gated registers up to 190 ps after the
free ones. After the tree is built, each gate's clock pin climbs the tree
that feeds it, one buffer at a time, while its registers' mean arrival is
10 ps or more after the median of the free registers. A step that takes the
mean further from the median is undone, and that gate climbs no further.
The bank's five gates ended within 12 ps of the median (run record Clock
tree and routing of the bank, section Pass 3), and the top's 19 gates within
14 ps (the top's run record, as above). The log lists each gate's figures.
Buffers that the climb leaves without a load are removed. The mean is
matched, not each register, so scan chains keep the registers of one gate
together (Scan and reset checks chapter, section Chains).

The top's four banks stay on the clock net, and the tree builder balances
each bank's clock pin to the insertion delay in the bank's timing views. The
port budgets need something else, namely the bank's port registers clocked
at the mean arrival of the top's registers. The latency from the bank's
clock pin to its port registers is written by the bank's views
(``llc_bank_clock.txt``, section Views). The tree stage reads it from the
bank's abstract, whose figure (276.8 ps late at SS) lies within 1 ps of the
routed bank's. The reference is the mean late arrival of the top registers
that exchange data with the bank, as in the port budgets and in flat
timing's skew check, and not the mean of every top register, which lay 19.5
ps later on the top of 08565af. After the tree is built, a bank whose port
registers arrive more than 10 ps before that mean gets delay buffers in
front of its clock pin, one at a time, and one that arrives more than 10 ps
after it takes its clock from higher up the tree, one buffer at a time. A
step that takes the bank further from the mean is undone. The banks' clock
pins load the leaves that they share, so a bank moved behind a buffer speeds
up the other banks on its leaf. On 08565af, u_bank3's four buffers moved
u_bank1, aligned before it, 49 ps earlier, and flat timing then read u_bank1
42.5 ps early. The banks are therefore aligned again, pass by pass, until no
bank changes (four passes at most). The log gives each bank's offset in
every pass.

Timing repair
-------------

The placement flow's own repair is not repeated after the tree. Instead
``::clock_tree_built`` is set and the functional constraints are read
again, so that clocks propagate and the port budgets count from the
registers' mean clock arrival on the built tree. Setup is then repaired,
and hold after it with a margin of 10 ps. The margin covers the 4 to 6 ps
by which hold inside a bank reads worse in flat timing of the slice than in
the bank alone. The scan enable is left free, as in placement, so that
shift paths get hold repair too. Its own setup and that of every scan
input pin are left out of the flow's repair. They belong to shift mode,
where the period is 10 ns, and in the functional constraints the scan
enable's paths into the ring domain would otherwise be held to the ring's
bounded crossing delay. Sign-off reads the constraints as written.

The tree's placement estimate misses the detours of long nets, and on the
first global route the worst paths were high-fanout control nets whose
last buffer drove a long wire (a BUFx3 at 178 ps). The global route stage
therefore repairs again on the routed wires: electrical repair, then setup
and hold with the same margin, each followed by detailed placement and an
incremental route.

ECO
---

The ECO stage repairs the routed block on the parasitics extracted at the
end of detailed routing, as sign-off reads them. It fixes slew first, then
setup at SS with a margin of 15 ps and hold at FF with a margin of 10 ps,
because the router also moves wires beside the changed nets.
Before the repair, each SRAM pair whose writes miss gets delay buffers in
front of its clock buffer, enough to split the difference between the
pair's worst write and read slacks at about 25 ps a buffer, three at most,
counted from the extracted slacks. The SRAM branch taps the tree near its
root, so it shares little of the registers' clock path and carries the full
on-chip variation, which the tree's placement estimate does not show.
Every cell that existed before is locked while the new and resized cells
are legalized. Each net whose pins changed, or that touches a new, moved or
resized cell, loses its wires before an incremental global route. Every
signal net is then routed again from its global route: routing only the
changed nets, the router stopped three times on scan-in pins of the bank's
read register that it found no access point for (DRT-1231), a different one
each time. Nets are extracted again once the database is saved. The
stage fails if the router leaves a net without a wire. Router markers that
remain are counted in the stage summary and left to sign-off, whose routing
and DRC checks fail on them, so that a block still reaches its GDS and a
complete sign-off run.

One script serves every round: ``ECO_IN`` names the stage that it reads
(database and parasitics) and ``ECO_OUT`` the stage that it writes. The bank
takes three rounds. The first round's estimate of the rerouted nets read 22 to
27 ps of setup better than their extraction (run record Clock tree and routing
of the bank, section Pass 3), and 42 pins of one set-select net stayed over
the slew limit at FF. Each later round reads the round before's extraction,
so it repairs what the reroute changed. Because every round reroutes every
signal net, each one also moves the other paths by 10 to 30 ps, and the
rounds do not converge on their own. The top has one round.

On the top, ``block_delays.tcl`` first counts each bank's delay buffers
again on the wires of detailed routing. Routing clocked the banks of 3cdf4b5
8 to 13 ps later against the top's registers than the tree stage's
estimate, and u_bank1 and u_bank3, which the tree stage had left 11 ps late,
came out 24 ps late, more than the flavours of their own buffers can take
back. A late bank loses the delay buffer in front of its pin, and an early
one gains one, while that brings the middle of its port registers nearer to
the mean of the top registers that exchange data with it. New buffers are
legalised among the locked cells, and the rewired nets get an incremental
global route and are routed in detail by the ECO round, with every other
net. The counts stand in ``reports/block_delays_11_blocks.txt``.

After the ECO round, ``clock_align.tcl`` sets each bank's clock on the
extracted wires. The port registers of a bank spread from 29 ps before to
27 ps after their own mean at SS, and flat timing allows 30 ps between any of
them and the mean of the top registers that exchange data with the bank. The
bank must therefore sit within a few ps of that mean, which is finer than
one delay buffer (about 18 ps) and finer than the tree stage's estimate,
which routing moved by about 10 ps against the top's registers. The stage
times the design at SS alone, midway between early and late as flat timing
does, since with the fast corner loaded the early arrival would be the fast
corner's. For each bank it takes the buffers from the clock pin up to the
first one that also drives something else, tries every choice of flavour
(RVT, LVT, SLVT) on them, and keeps the one that puts the bank's earliest and
latest port registers nearest to the mean. A flavour step on one buffer
moves the pin by about +9 ps (RVT) or -5 ps (SLVT) against LVT. The wires
stay as routed, so the parasitics carry over. The bank's earliest, mean and
latest port register come from its views (``llc_bank_clock.txt``). Each
bank's figures before and after stand in ``reports/clock_align_11_align.txt``.

After the last round, ``clock_repeater.tcl`` gives a repeater to each clock
net whose slowest load reads more than 256 ps of slew at SS (the Liberty
limit of 320 ps less 20%). The bank's SRAM branch root sits beside the
registers whose tree it taps, so its net runs about 100 um north and 200 um
across the SRAM row to the pairs' buffers. Routed, its five loads read 277
to 312 ps, and once the first round had split each pair's leaf for the SRAM
pins' clock slew, its ten loads read up to 372 ps. The repeater stands at the
centre of the net's loads and takes them all. Because it shortens the wire's
delay by more than it adds, delay buffers go in front of it, one at a time,
each the first of BUFx12, BUFx6f, BUFx4f and BUFx2 that keeps the mean clock
arrival at the pins the loads drive no more than 2 ps later than before.
Both means are read on placement estimates, since the new nets have no
extracted wires yet. Only the new cells are legalised, and every signal net
is routed again, as in a round: routing only the two changed nets, the
router stopped on a write-buffer scan-in pin without an access point
(DRT-1231) on a net that had not been touched. The stage's choices stand in
``reports/clock_repeaters_11_repeat.txt``, and the SRAMs' clock arrival and
slack before and after in ``reports/sram_clock_11_repeat*.txt``.

The flavour swap, ``eco_vt.tcl``, mends what the rounds leave
without touching a wire. A cell and its twins in the other flavours share
footprint and pins, so only the masters change and the nets are extracted
again. Cells that drive a path within 10 ps of setup at SS go to SLVT, pass
by pass, until no path is left. Cells on a path within 2 ps of hold at FF go
to the next slower flavour (SLVT to LVT, LVT to RVT), the launching flop
included, wherever setup through the cell keeps 30 ps. The driver of a pin
over the slew limit goes to SLVT. Flops, clock gates and latches never go
faster. The mesh lane's fixed stages are swapped like any other cell, since
a swap keeps their place and their wires. Every swap is listed
in ``reports/vt_swaps_STAGE.txt``.

A hold miss can remain where every cell of the data path is already RVT,
as on an input port's buffers up to its register. At the top,
``clock_hold.tcl`` then mends it on the capture side. For each register
within 2 ps of hold at FF, the clock buffers above it take the next faster
flavour, the leaf first and then its parent, up to three levels and never
past a clock gate. A swap is kept only if the register's hold improves,
the worst hold at FF does not fall and setup at SS keeps 10 ps, because the
same buffers launch the paths that leave their registers. The wires stay as
routed and the parasitics carry over. The swaps stand in
``reports/clock_hold_11_hold.txt``. ``mk/backend.mk`` lists the rounds of
each level, and the GDS stage reads the output of the last one
(``ECO_LAST``).

Error log ECO
-------------

Release 1.1 changes the error log (Interface chapter, section Error log) on
the routed and signed-off v1.0 top, which stays buildable as it is: the
frozen RTL, constraints and stage scripts are not touched. The ECO runs at
commit 68d5fe1, whose ``mk/eco.mk`` holds the targets below. From facf99a on,
the RTL has the three-line write buffer and the layout is built anew, so the
ECO is outside this tree's build, sign-off and CI, and its make file is kept
as ``eco/eco.mk``. ``eco/rtl.patch``
and the bench's patch are applied to a copy of the sources in
``build/llc_data_eco/src`` (``make eco-src``), which the ECO's sign-off
configuration (``signoff/llc_data_eco.toml``) and its synthesis read. That
synthesis is only the reference for the equivalence check. Registers that
Yosys clones from a named one carry numbers, which move when the RTL adds
cells, so ``flow/clone_names.py`` gives each clone the v1.0 number of the
clone of the same named register.

The gate change is the hand-written netlist ``eco/log_cells.v``: 181 logic
cells, for each clock a scan enable buffer and a buffer from the last new
flop to the chain's next register, and 25 scan flops, whose inputs
are the QN pins of existing registers, the reset, scan enable and clock
nets, and whose outputs are the D pins of the 14 log registers and of frame
bit 9. The bank selects come from pairwise comparisons of the four banks'
kinds, side by side, and the decision to replace the held event from "some
valid event is above the held kind", beside them, so that the log registers'
paths are about eight gates deep, in SLVT cells. A first netlist that
compared the banks as a tournament and then the winner with the held event
(16 gates, RVT) missed setup by 820 ps at SS in a trial on the v1.0
rebuild's block-delay database with estimated wires (runs/llc_data-eco.rst). ``flow/eco_log.tcl`` merges it into
``build/llc_data/12_final.odb``:

#. It finds the v1.0 log select, the cells whose outputs reach only the log
   registers' D pins, and removes them (the list stands in
   ``reports/eco_log_removed.txt``).
#. It takes each reset and the ring's valid input from the buffered copy
   nearest the new cells. The anchor of each clock is the nearest register
   that is reached from its port through buffers alone and whose leaf
   clocks no register that a data, ring or scan port reaches. The new flops
   extend the anchor's chain, ahead of its successor, so chain 9 grows by 5
   flops and chain 11 by 20, and ``reports/scan_chains.txt`` gives the new
   lengths. The flops hang on the leaves of the same port that clock no
   such register, nearest the target by their driver first, at most five
   on each. In the run of fbbbd2f all 20 ring flops hung on the anchor's
   leaf of 8 sinks, whose driver lies 16 um away, and its slew at TT
   reached 83 ps against the 60 ps limit (sign-off check clocks).
#. Every existing cell is locked, and each new cell starts at the mean of
   the existing pins that it connects to. The final database is filled, so
   the fill within 9 um of the log registers and of the ring registers, and
   within 3 um and two rows of each new cell's starting point, is lifted
   before detailed placement (a first run that lifted only the first kind
   could not place 33 cells, DPL-0036). Lifted fill comes back wherever it
   overlaps no new cell, with its name and status.
#. Timing repair (repair_design with 20% slew and load margins, then setup
   with a 30 ps margin and hold with 10 ps) runs with every start cell and
   every net that the ECO did not make marked untouchable, so it can only
   resize new cells and buffer new nets, with wires estimated from
   placement. The marks that v1.0 set (the mesh lane's own cells and nets)
   are put back after it, and every other mark is cleared; the stage of
   306c534 cleared them all. The margins stand for the routed wires, which the estimate
   reads low. Its buffers are added cells like the netlist's, get fill
   lifted around them in the same way, and are placed again;
   ``reports/eco_log_added.txt`` lists all added cells.
#. Before that repair, each existing net that new cells read is estimated.
   Where its slew passes 256 ps (the 320 ps limit less the repair's margin),
   the new loads are moved behind a BUFx4f beside the net's driver, since
   repair may not touch that net. In the first complete run, the new load of
   ``event_line[35]``, 40 um from its register, took the net to 358 ps at
   its chain successor.
#. The rewired nets lose their wires, and only they and the new nets are
   routed, after an incremental global route. The stage fails on a router
   marker or a net without a wire. Untouched nets with a non-default rule
   (the clock tree's upper levels) are routed without their rule, which is
   restored after. With the rule, the router rerouted 63 of those 72 nets
   in the first complete run. Without it, it keeps their shapes but writes
   every segment as tapered, so that 70 nets counted as rerouted in the run
   of fbbbd2f by their text alone. Each such net's wire is therefore copied
   aside before the route (as a wire of no net, which the router does not
   see), and where the routed net has the same shapes, the copy replaces
   it, byte for byte.

A rerouted net changes its neighbours' coupling. The nets that the new cells
read are rerouted whole, and in the run of fbbbd2f that took 1.8 fF of
coupling from u_bank0's clock leaf and added 4.9 fF to ``inj_bit[6]``, which
is why the flat skew and the ``inj`` budgets moved (runs/llc_data-eco.rst).
Keeping such a net's wires and routing only its new branch does not work
with this router: a net that has wires is taken as routed, and in a probe on
a copy of the bank's final database the new pin of a net whose wires were
kept was left open after the route (same record).

The top's finishing stage then fills the rows and writes the GDS, netlist
and parasitics in ``build/llc_data_eco``, and the view stage writes its views.

==================================  ==============================================
Target at 68d5fe1                   Runs
==================================  ==============================================
``make llc_data_eco-route``         the ECO stage on the top's final database
``make llc_data_eco-final``         and the finishing stage
``make llc_data_eco-views``         the views of the ECO database
``make signoff-llc_data_eco``       the sign-off command on the ECO
``make own-checks-eco``             scan flush, reset check, flat timing with bus
                                    table and budgets, and check-targets on it
==================================  ==============================================

Routing
-------

In the bank, signals use M2 to M6 and the clock M4 to M6. Nothing is routed
above M6, where the bank's power straps are its supply pins. The top routes
signals on M2 to M7 over its M7 to M9 grid. In the mesh lane's channels,
outside the bays, the global router takes no M2, which is too resistive for
the lane's wires, so the lane runs on M4 and M6. The first route and the
ECO's incremental route set the same layers and adjustments. The global router keeps
the platform's layer adjustment of 0.25. Detailed routing starts only from a
global route with no overflow, and it stops after 20 passes, so that a block
that is not converging does not run on. Its markers stand in
``reports/drc_11_droute.rpt`` and the stage summary, and the ECO stage routes
again. The stage fails if any signal net has no wire.

Finishing
---------

Fill uses the filler cells only. Decaps placed after routing can break the
spacing to the wires beside them. The database, the netlist (without taps
and fillers) and the DEF are written before extraction, which drops the
router's patches. Parasitics come from the kit's extraction rules, which
serve both corners. The GDS is streamed by KLayout with the installed
flow's merge script, from a copy of the platform's technology file whose
LEF paths are absolute. KLayout resolves relative paths from the DEF's
folder, and a GDS streamed without its LEFs loses its vias with only a
warning. The standard cells stay instances of their own GDS cells. The
fakeram models ship no layout, so their cells stay empty. The top's GDS
takes in the bank's GDS, which lies beside its LEF in the bank's views.

Supply sources
--------------

The top is fed from flip-chip bumps. ``make bumps`` writes
``signoff/llc_data.bumps.toml`` from the top's grid with
``scripts/bump_sources.tcl``. Each rail's bumps stand 50 um apart. Both
rails have a row 16 um from the south edge, and so 16.7 um from the north
edge, and the two rails alternate along each row. Each bump is three source
points, 6 um apart, on the M9 strap of its net under the 16 um pad. The file
is committed and included by the top's sign-off configuration, so ``make
bumps`` must be run again whenever the top's grid changes.

Views
-----

The views of the routed bank are written to ``build/llc_bank/views/``, one
OpenROAD session for each corner (SS, TT and FF), from the extracted
parasitics. With several corners in one session every view would get the
slow corner's clock-to-output and hide hold misses at the top. The
constraints are read with ``set_driving_cell`` turned off, because
``write_timing_model`` would otherwise count the clock port's driving cell
into every arc. The SS session also writes the abstract LEF and copies the
netlist, SPEF, SDC and GDS beside it. It writes as well the mean clock
latency of the block's port registers at SS (``views/NAME_clock.txt``), to
which the parent's tree taps the block's clock pin, and the same registers'
mean, earliest and latest arrival midway between early and late, to which
the parent's clock alignment sets it. Port registers are those
that an input reaches or from which an output is reached, the clock, reset
and scan ports aside.
