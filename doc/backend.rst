Clock tree, routing and finishing
=================================

The bank is taken from its stitched, placed database to GDS and to the views
that the top reads. Each stage is one OpenROAD script that reads the
database of the stage before and saves its own in ``build/llc_bank/``.
Every stage after the tree loads the SS and FF Liberty (the SRAMs' views in
both) as two corners of one session, so that one repair sees setup at SS
and hold at FF. The SRAM views are typical only and carry the 10% derate of
the functional constraints at both corners.

Stages
------

=====  ===============  ==================  ========================================================
Stage  Script           Output              Work
=====  ===============  ==================  ========================================================
9      ``cts.tcl``      ``9_cts.odb``       register tree, SRAM branch, constraints again, setup and
                                            hold repair, detailed placement
10     ``groute.tcl``   ``10_groute.odb``   pin access, global route, electrical, setup and hold
                                            repair on the routed wires, incremental route
11     ``droute.tcl``   ``11_droute.odb``   detailed route, eight threads
12     ``finish.tcl``   ``12_final.odb``    fill, netlist, DEF, extraction, SPEF, SDC, picture, GDS
-      ``views.tcl``    ``views/``          abstract LEF and one Liberty model per corner
=====  ===============  ==================  ========================================================

The first stage reads ``BACKEND_INPUT``, which is ``8_stitch.odb`` unless it
is given on the command line (``make llc_bank-cts
BACKEND_INPUT=path/to/placed.odb``). Each stage writes its figures to
``reports/STAGE.txt``: setup WNS and TNS at SS, hold WNS at FF and the
instance count, and at detailed route the router's marker count.

============================  ==========================================
Target                        Runs
============================  ==========================================
``make llc_bank-cts``         stage 9
``make llc_bank-groute``      stages 9 and 10
``make llc_bank-route``       stages 9 to 11
``make llc_bank-final``       stages 9 to 12
``make llc_bank-views``       the views of the final database
============================  ==========================================

As in the placement flow, a stage reruns only when the content of one of its
inputs changes (script, setup, constraints, the shared flow files or the
database before it), and every run uses four threads except detailed
routing, which uses eight.

Clock tree
----------

The tree is built from ``BUFx12`` of the flop flavour (LVT), root and
sinks alike, with sink clustering. While it is built, the tree's wires are
estimated with the M5 resistance (19 ohm/um) instead of the platform's
clock wire (51 ohm/um), because the clock is routed on M4 to M6 and the
platform's figure sizes the tree for wires almost three times as
resistive.

The SRAMs are taken off the clock net before the tree is built, because the
tree builder puts them on a macro tree of their own that is clocked well
ahead of the registers. Their clock pins all lie on the north edge of the
bank, about 85 um from the logic strip and up to 110 um from the nearest
leaf of the register tree, so a pin hung straight on a leaf was clocked 60
to 130 ps after the registers. Instead, each facing pair gets a buffer
beside its pins, and the five pair buffers are driven by one buffer at the
mouth of the middle channel. That buffer taps the ungated register tree,
first just above the nearest leaf, and climbs one level at a time until the
latest SRAM clock is no later than the registers' median, or the tree's
root is reached. An early SRAM clock is the better error, because the
SRAMs need about 50 ps of hold at every input and their write data has
setup to spare. The log lists every tap tried.

The write buffer and delta registers sit behind their clock gates, and the
tree builder gives each gated net its own tree below the gate.

Timing repair
-------------

The placement flow's own repair is not repeated after the tree. Instead
``::clock_tree_built`` is set and the functional constraints are read
again, so that clocks propagate and the port budgets count from the
registers' mean clock arrival on the built tree. Setup is then repaired,
and hold after it with a margin of 10 ps. The margin covers the 4 to 6 ps
by which hold inside a bank reads worse in flat timing of the slice than in
the bank alone. The scan enable is left free, as in placement, so that
shift paths get hold repair too.

The tree's placement estimate misses the detours of long nets, and on the
first global route the worst paths were high-fanout control nets whose
last buffer drove a long wire (a BUFx3 at 178 ps). The global route stage
therefore repairs again on the routed wires: electrical repair, then setup
and hold with the same margin, each followed by detailed placement and an
incremental route.

Routing
-------

Signals use M2 to M6 and the clock M4 to M6. Nothing is routed above M6,
where the bank's power straps are its supply pins. The global router keeps
the platform's layer adjustment of 0.25. Detailed routing starts only from a
global route with no overflow, and it stops after 20 passes, so a block that
is not converging fails with its markers in ``reports/drc_11_droute.rpt``
instead of running on. The stage also fails if any signal net has no wire.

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
fakeram models ship no layout, so their cells stay empty.

Views
-----

The views of the routed bank are written to ``build/llc_bank/views/``, one
OpenROAD session for each corner (SS, TT and FF), from the extracted
parasitics. With several corners in one session every view would get the
slow corner's clock-to-output and hide hold misses at the top. The
constraints are read with ``set_driving_cell`` turned off, because
``write_timing_model`` would otherwise count the clock port's driving cell
into every arc. The SS session also writes the abstract LEF and copies the
netlist, SPEF, SDC and GDS beside it.
