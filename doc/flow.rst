Implementation flow
===================

The slice is built in two levels. The bank partition ``llc_bank`` is
synthesized, placed and timed on its own. Its abstract (an abstract LEF and
one Liberty model per corner), taken once its clock tree is built, stands for
all four banks while the top ``llc_data`` is synthesized, placed, given its
clock tree and routed. The top's ECO, GDS and views read the routed bank's
views instead (Clock tree, routing and finishing chapter). The flow is a set
of Tcl scripts, one for each stage, that both levels share. Everything that
differs between the levels is in the block's setup file
(``flow/llc_bank/setup.tcl``, ``flow/llc_data/setup.tcl``): the RTL, the
macros, the die, the macro and pin placement, the power grid and the paths to
report. Make runs the stages in order, and each stage reads the database of
the one before and writes its own under ``build/NAME/``.

Stages
------

=====  ==================  ========================  =====================================================
Stage  Script              Output                    Work
=====  ==================  ========================  =====================================================
1      ``synth.tcl``       ``1_synth.v``             Yosys, flat, SS Liberty of LVT, RVT and SLVT
2      ``scan_swap.tcl``   ``2_scan.odb``            every DFFHQN swapped for its SDFH twin
3      ``floorplan.tcl``   ``3_floorplan.odb``       die, core, tracks, macros, pins, keep-outs
4      ``pdn.tcl``         ``4_pdn.odb``             power grid, macro connections, row-end straps
5      ``taps.tcl``        ``5_taps.odb``            tap and end cells
6      ``place.tcl``       ``6_gplace.odb``          port buffers, the top's lane repeaters and stations,
                                                     timing-driven global placement
7      ``resize.tcl``      ``7_place.odb``           ``repair_design``, setup repair, detailed placement
-      ``report.tcl``      ``reports/``              timing at SS, worst path of each kind, picture
-      ``abstract.tcl``    ``abstract/``             LEF and Liberty views of the block after its clock
                                                     tree (stage 9), for the parent
=====  ==================  ========================  =====================================================

Synthesis maps for delay at the clock period with ABC and no adder map,
because the stock full-adder map was slower at this size. DFFHQx4 is barred,
so every flop maps to DFFHQN, which has a scan twin. Registers keep the names
of the wires they drive. The SRAMs are black boxes read from their Liberty
views. The first flavour read (LVT) gives the flops.

The scan swap keeps each flop's name and connects ``SE`` to ``scan_en``.
``SI`` is tied low until the chains are stitched by location after placement,
and the floorplan gives each tie load its own tie cell. Buffers from
synthesis are removed at the floorplan, and placement puts back the ones
that the wires need.

Electrical repair at placement holds every net of both levels to a fanout of
24 and 100 um of wire. A set-select net of the bank that repair had given one
buffer for 104 loads across the columns broke the slew limit once routed,
and later stages cannot split such a net.

The abstract is taken from the clock tree stage, with the constraints read as
after the tree and the clock wires estimated as the tree stage estimates
them, so that clocks propagate. The parent then sees the block's clock
latency, and the stitched scan outputs have their arcs.

Running
-------

======================================  ==================================================
Target                                  Runs
======================================  ==================================================
``make llc_bank-synth``                 stage 1 (likewise ``-scan``, ``-floorplan``,
                                        ``-pdn``, ``-taps``, ``-gplace``, ``-place``)
``make llc_bank-report``                the timing report of the placed bank
``make llc_bank-abstract``              the bank's abstract for the top, from its clock
                                        tree stage, one session a corner
``make ci-flow``                        the bank through global placement, then
                                        ``check-floorplan``
``make check-floorplan``                the placed bank held to its setup and to the scan
                                        target
``make check-floorplan-bad``            each bank case under ``tests/cases/floorplan_*``
                                        must fail
``make check-floorplan-llc_data``       the top after global placement held to its setup
                                        (outside CI)
``make check-floorplan-llc_data-bad``   each case under ``tests/cases/floorplan_top_*``
                                        must fail (outside CI)
======================================  ==================================================

The same targets exist for ``llc_data``. CI's early checks take the bank's
abstract at placement instead (``make llc_bank-abstract
llc_bank_ABSTRACT_STAGE=7_place``), because CI does not build the bank's tree.
A stage reruns only when the content of one of its inputs changes (script,
setup, constraints, RTL or the database before it). Make keeps a ``.sum`` file
of their hashes beside each output and rewrites it only when it differs, so
dates alone never start a stage. Every OpenROAD session uses the four threads
of the setup file, except those of detailed routing and the ECO, which set
eight. The count of each stage is fixed, so a rerun gives the same database.
Logs are in ``build/NAME/logs/``.

Checks
------

A stage fails, with the tool's lines in its log, on any of these faults:

* a constraint that matches nothing (``read_sdc`` warns that an object is not
  found), at the floorplan and again at each later read;
* an endpoint without a constraint, an unclocked register, a loop or a
  clock problem (``check_setup``), at the floorplan and after placement;
* a macro that is not fixed, lies outside the core, overlaps another or is
  turned by 90 degrees;
* a macro or port that the floorplan does not place, or a pin pattern that
  matches no port;
* a supply pin of any instance that is not on ``VDD`` or ``VSS``, after the
  grid, the taps and each placement step, and a grid shape or instance that
  the grid does not reach (``check_power_grid``), once cells sit in rows.

``scripts/check_floorplan.tcl`` holds a placed database to its setup file:
utilization within three points of the target, every macro at its place and
orientation, no row inside a macro's keep-out, any channel blockage, every
port on its edge and layer, every register a scan flop whose ``SE`` comes
from ``scan_en`` through buffers only, and no shape above the routing layer
that the limits allow. On the top it also checks the mesh lane and the bank
pins:

* no cell lies in a channel outside the bays;
* a bay holds only lane cells (those that the lane script left fixed and
  kept from repair) and physical cells (taps, end cells and fillers), and
  exactly one lane cell per bit of its group;
* every other lane cell (a station's buffer or inverter) lies in its group's
  station box, exactly one per bit;
* no bank M6 signal pin lies within the M6 spacing of a top supply shape on
  M6 between the bank's edge and the far side of the spine, with the pins
  taken through each bank instance, so in its own orientation.

Bank floorplan
--------------

The bank is 236.52 x 126.36 um. Its height is that of the data SRAM (84 um)
and a logic strip of about 40 um. Its width was set for 52% utilization at
the floorplan, counted as macros and cells of the scan netlist over the core.
With the six-beat write buffer the bank reads 53.8% after global placement,
within the floorplan check's 3 points of 52%. The core stops 0.216 um short of the west edge and 0.54
um short of the east edge, the pin edge. The 0.54 um holds the pins' depth of
0.24 um and more than the deck's spacing, so that the top's wires into the M6
pins never run beside the end of a bank strap. The floorplan is drawn for the
north-west bank (R0), and the other three are mirror images of it.

The ten SRAMs stand in one row along the north edge as five facing pairs,
from west to east data columns 0 and 1, the parity pair, then columns 2 and
3. The macros have all their pins on the left edge on M4, so set 1 of each
pair is mirrored (MY) and faces set 0 across a pin channel of 17.06 um, which
is what the ten macro widths leave of the core divided by five. Pairs stand
back to back, and the row is flush with the north, west and east edges of
the core. Each macro's y is on the M4 track pitch (0.048 um) so that its pins
land on tracks. The parity pair is 42 um tall, so the logic strip reaches up
under it.

Rows stop 2 um short of every macro, and the channels between the pairs
stay open to cells. Global placement runs at a density of 50%, which leaves
room beside the SRAM pins for the hold buffers that their inputs will need
after the clock tree (about five an input). A partial blockage over the
upper channels was tried first: detailed placement treated it as a hard
blockage and could not legalize the flops that global placement had put
there (DPL-0036), so the channels were left to the density target.

All ports are on the east edge, from the south-east corner up, which is the
corner nearest the die centre: the clock first, then the command, reset and
control ports, then ``rd_data``, ``dl_data`` and ``wb_data`` interleaved bit by
bit, and the scan ports last. Pins alternate between M4 and M6 on every
second track of each and keep clear of the M6 power straps. The top's spine
straps run in the phase of the north banks' own, and a south bank, flipped
about x, stands 9.576 um below the mirror image of a north one. Beside a
south bank the spine's straps therefore fall on the image of the bank's
straps about y = 0.612 um (-9.576 mod 5.4 = 1.224 um), so the M6 pins keep
off those tracks too. The M4 pins reach 42 um up the edge, and the M6 pins,
which have fewer free tracks, 77 um.

Bank power grid
---------------

============  ============================================  ==========================
Layer         Shape                                         Role
============  ============================================  ==========================
M1, M2        0.018 um rails on every row                   cell supply
M5            0.12 um straps, pairs every 5.4 um            over cells and SRAMs
M6            0.288 um straps, pairs every 5.4 um, ending    block power pins
              with the core
M5            a 0.12 um strap of each supply within 2 um    row ends in the SRAM pin
              of each row end away from the core edge       channels
============  ============================================  ==========================

The M5 straps run over the SRAMs, which obstruct only M1 to M4, and a macro
grid joins them to each SRAM's M4 supply pins. Nothing is drawn above M6.

Rows that end at a macro, as in the SRAM pin channels, may lie several
microns of rail from the nearest strap, and the SRAM clock buffers at those
row ends drew the worst static drop, 5 um of rail from a via stack. Every
row end away from the core edge therefore gets an M5 strap of each supply
that has none within 2 um, with the via stacks down to the rails and up to
the M6 straps copied from the grid (``flow/row_end_straps.tcl``).

Top floorplan
-------------

The top is 596.11 x 282.69 um. The banks stand in the quadrants as their
abstract (north-west R0, north-east MY, south-west MX, south-east R180),
1.51 um from the west and east edges and about 10.2 um from the north and
south edges, which leaves a spine of 120.04 um and a centre channel of
9.58 um. The store SRAMs stand in the spine as a facing pair from y = 188 to
235 um, above the north banks' logic strips. Request, ring, clock, reset and
scan ports are spread over the north edge of the spine, 2 um in from each of
its sides, and data ports over its south edge in the same way. ``mesh_in``
is on the west edge and ``mesh_out`` on the east edge, a third in each
channel.

Rows stand only in the spine and in the mesh lane's repeater bays
(Specification chapter, section Mesh lane). The bays are centred on M7 strap
pairs, which stand every 10.8 um symmetric about the die's centre line, so
the east bays mirror the west ones. The rest of each channel and the edge
margins beside the banks are closed to cells. During placement
``flow/lane_repeaters.tcl`` takes the port buffer that ``buffer_ports`` gave
each lane port, inserts a repeater in each further bay (``BUFx6f_ASAP7_75t_SL``
on outputs, whose port buffers become the same master, and
``BUFx4f_ASAP7_75t_L`` on inputs), and places the buffers bit by bit in the
order of the pins, fixed and kept from repair with the wires between them.
It places and fixes the station registers in their boxes at the spine's
edges in the same order, with each output station's inverter beside its
register as an ``INVx4_ASAP7_75t_SL`` and a ``BUFx2_ASAP7_75t_R`` in front
of each input station's register, each kept with the wire from or to the
nearest repeater, and
then blocks what is left of each bay row. The global router takes no M2 in
the channels outside the bays, at the first route and at the ECO's
incremental one.

The target density of global placement is the cells' share of the rows plus
0.10, so that the cells spread over the spine's rows rather than pack at a
fixed density. Legalisation moved cells of the spine up to 54 um and cost
200 ps of setup, so setup is repaired again after it and the rows are
legalised once more.

The bank's pins on M4 and M6 must meet the track grid in copies flipped about
x as well. The platform starts the M4 tracks at 0.012 um on a 0.048 um pitch
and the M6 tracks at 0.016 um on 0.064 um, which no bank position can satisfy
in both orientations. Both levels therefore start the M6 tracks at 0.012 um
too. With the bank's height of 126.36 um both grids are then symmetric about
the bank's centre line, and every bank stands on a multiple of 0.192 um
(north banks at 146.112 um, south banks at 10.176 um) with all 837 M4 and M6
pins on track.

Top power grid
--------------

============  ============================================  ==========================
Layer         Shape                                         Role
============  ============================================  ==========================
M1, M2        0.018 um rails on every row                   cell supply
M5            0.12 um straps, pairs every 5.4 um, in the    over the rails and the
              spine and the bays                            store SRAMs
M5            a 0.12 um strap of each supply within 2 um    row ends at the spine's
              of each row end away from the core edge       edges and in the bays
M6            0.288 um straps, pairs every 5.4 um, in the   joins M5 to M7
              spine and the bays
M7            0.544 um straps, pairs every 10.8 um          joins the banks' M6 pins
M8            1.6 um straps, pairs every 25 um, horizontal  joins M7 to M9
M9            1.6 um straps, pairs every 25 um, vertical    block power pins, bumps
============  ============================================  ==========================

The lower grid (M5 and M6) is kept out of the channels but for the bays, and
its M6 straps out of the 3 um beside each bank. These keep-outs stand as
obstructions while ``pdngen`` runs, so that it cuts its straps and vias
around them, and are removed afterwards. The M6 straps take the phase of the
north banks' own straps (Bank floorplan). The M8 pairs sit 3 um above the
south edge and 1.5 um below the north edge, so that each rail has a strap
within 15 um of both.

The grid joins M1 to M2, M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to
M9. No stack runs from M2 straight to M7, which has no legal cut
arrangement. The macro grid joins the banks' M6 pins to M7 and the store
SRAMs' M4 pins to M5. The default via arrays of ``pdngen`` break the deck's
spacing above M6, so the cut pitches of those connections are given (0.34 by
0.08 um between M6 and M7, 0.114 um between M8 and M9).
