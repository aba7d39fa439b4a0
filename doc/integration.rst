Integration
===========

``llc_data`` is delivered as a hard block, with its four ``llc_bank``
partitions and the store SRAMs merged in, to be placed once per slice. It is
built in ASAP7 for a core clock of 1.125 GHz. The views below are built by
``make handoff`` after ``make signoff``, with a manifest naming the commit.
Those of the signed-off release 1.0 came from its release run (run record
Release 1.0 run), and those of the present layout, with the in-flight list
freed for the decision in D+6, from ``make handoff`` at 006c9c2 (run
record In-flight list freed for the decision in D+6). Release
1.1, the error log ECO of the release 1.0 layout, writes the same views
from its own database under ``build/handoff/llc_data_eco`` at commit
68d5fe1.

Views
-----

Every view is built by make from a clean checkout.

========  ========================================================  ========
View      Content                                                   Status
========  ========================================================  ========
GDS       ``llc_data`` with the banks, kit cells and SRAMs merged   built
LEF       outline, signal pins, supply pins on M9, obstructions      built
Liberty   timing model of ``llc_data``, one file per corner (SS,    built
          TT, FF)
netlist   Verilog of ``llc_data`` and ``llc_bank`` after routing     built
SPEF      parasitics from the kit's one set of extraction rules,    built
          for every corner
SDC       constraints of mode ``func`` as the flow wrote them,      built
          and ``constraints/llc_data.shift.sdc`` for ``shift``
========  ========================================================  ========

The block uses every layer from M1 to M9, so nothing at the chip level may be
routed over it. The Liberty views rest on the SRAMs' typical-only timing
views, derated by 10%, so their figures for paths through an SRAM are
estimates.

Outline and pins
----------------

The outline is 596.1 x 282.7 um, with the origin at the south-west corner. The
ports and their meaning are given in the Interface chapter.

=====  ==========================================  ===========================  ========
Edge   Ports                                       Place and layers             Status
=====  ==========================================  ===========================  ========
north  ``req_*``, ``ring_*``, ``clk``,             x = 240 to 356 um (the       placed
       ``ring_clk``, ``rst_n``, ``ring_rst_n``,    spine less 2 um at each
       ``scan_*``                                  side), spread evenly, M5
                                                   and M7
south  ``wr_*``, ``rd_*``                          x = 240 to 356 um, spread    placed
                                                   evenly, M5 and M7
west   ``mesh_in[95:0]``                           y = 272 to 282 um, M4, M6    placed
west   ``mesh_in[191:96]``                         y = 136 to 146 um, M4, M6    placed
west   ``mesh_in[287:192]``                        y = 0 to 10 um, M4, M6       placed
east   ``mesh_out``                                the same heights and bits    placed
                                                   as ``mesh_in``
=====  ==========================================  ===========================  ========

The south edge carries about 530 pins within the spine's 120 um, where M5
and M7 offer 4,375 tracks. The mesh lane's 96 bits in each channel have 364 M4
and M6 tracks.

Port budgets
------------

Budgets are in the ``func`` mode, timed from the mean arrival of ``clk`` or
``ring_clk`` at the block's registers. The minimum delay of every input and
output is zero. Each port has a BUFx4 driver and a 4 fF load.

====================  ============  ===========  ============
Ports                 Clock         Input delay  Output delay
====================  ============  ===========  ============
``req_*``             ``clk``       355 ps       355 ps
``wr_*``              ``clk``       400 ps       400 ps
``rd_*``              ``clk``       400 ps       400 ps
``mesh_*``            ``clk``       480 ps       480 ps
``ring_in_*``,        ``ring_clk``  1.6 ns       1.6 ns
``ring_out_*``
``scan_en``,          ``clk``       300 ps       300 ps
``scan_in[10:0]``,
``scan_out[10:0]``
``scan_in[11]``,      ``ring_clk``  300 ps       300 ps
``scan_out[11]``
====================  ============  ===========  ============

The scan ports have these budgets in the ``func`` mode only. In the
``shift`` mode both clocks run at 10 ns and the scan ports have 4 ns, on the
same clocks. Chain 11 holds the ring's flops, so its ports are timed on
``ring_clk``.

Between two slices joined ring port to ring port, the 1.6 ns budgets on both
sides leave 0.8 ns of the 4 ns ``ring_clk`` period for the wire between them.

Clocks
------

==============  ========  ================  ==========================================
Clock           Period    Shift mode        Entry and loads
==============  ========  ================  ==========================================
``clk``         889 ps    10 ns             north edge of the spine, trunk down the
                                            spine to the four bank clock pins at the
                                            die centre, and every top register
``ring_clk``    4 ns      10 ns             north edge of the spine, ring logic at the
                                            north end only
==============  ========  ================  ==========================================

``ring_clk`` is asynchronous to ``clk``. Both clocks must run while their
resets are asserted, because the resets act synchronously inside the block.
The Liberty view gives the insertion delay from each clock pin. At SS the
block's port registers are clocked 569.9 ps after ``clk`` on average (late
arrival over 2,959 registers, written with the views of the layout of
8420b1e as ``llc_data_clock.txt``), and the bank's own port registers 285.8
ps after its clock pin. The top's
tree taps each bank's clock pin so that the bank's port registers are clocked
at the mean arrival of the top registers that exchange data with that bank.

Resets
------

Both resets are active low and asynchronous at the port. Each passes a
two-flop synchronizer on its own clock and then acts synchronously. Each must
be held low for at least four cycles of its own clock, as given in the
Interface chapter (section Resets), which also gives what a reset of one
domain alone does.

==============  ============  ====================================================
Reset           Clock         After release
==============  ============  ====================================================
``rst_n``       ``clk``       ``req_ready`` and ``wr_ready`` rise after two to three
                              cycles of synchronizer and 64 cycles of store clear
``ring_rst_n``  ``ring_clk``  ``ring_in_ready`` rises after two to three cycles
==============  ============  ====================================================

When ``rst_n`` is asserted, the tag pipeline and the mesh stop must drop
every request and write beat not yet transferred. The mesh lane is not reset
and keeps passing data through both resets.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, brought out as vertical M9
straps. The straps lie under the flip-chip bumps, whose pads are 16 um wide
and placed 50 um apart for each rail. Both rails have a row of bumps 16 um
from the south edge and 16.7 um from the north edge, with the rails
alternating along each row, which gives 72 bumps per rail. The block's static
drop is budgeted at 3% per rail from the bumps to the cells (2.2% in the top's
grid and 0.8% in a bank's), so any drop in the bumps and the package comes on
top. The grid layers of each level are given in the Specification chapter
(section Power).

Scan
----

With ``scan_en`` high, every flop of the block shifts on its own clock at
10 ns. The chain lengths are those of the stitched top (Scan and reset
checks chapter, section Chains).

=========  ==============  ===============================================  ============
Chain      Clock           Contents                                         Flops
=========  ==============  ===============================================  ============
0 to 7     ``clk``         chain i of ``u_bank0`` to ``u_bank3``, in turn   1,740 (1,744
                                                                            on chain 6)
8 to 10    ``clk``         the rest of the core domain                      2,295
11         ``ring_clk``    the ring domain                                  169
=========  ==============  ===============================================  ============

``scan_in`` and ``scan_out`` carry no meaning in functional mode, where
``scan_en`` must be held low.

Register ring
-------------

The slice is one stop of the register ring that joins the 64 slices.
``ring_in_*`` comes from the previous slice and ``ring_out_*`` goes to the
next one. Frames are addressed by hop count, so the slice needs no number
strap. A slice executes the request frames that arrive with a hop count of
zero, so the slice at position k, counted from 0 after the ring's master,
executes the frames sent with hop count k. Each slice holds a frame for at least two
``ring_clk`` cycles, so a frame crosses the 64 slices in no less than 128
cycles. The frame format and the registers are given in the Interface
chapter (section Register ring).

Release 1.1 replaces LOG's rule and adds its clear (Interface chapter,
section Error log). Software that clears the log must write back the value
it read and may read again 14 ring cycles after its write frame was taken.
A slice of release 1.0 ignores the write, so the same software runs on
both.

Spare cells and later changes
-----------------------------

Neither level of release 1.0 has spare cells. Every placed cell serves the
function, and the free sites of the rows hold fill cells only, so a later fix
cannot be made in the metal layers alone. It needs new cells in free sites
and their base layers, as the release 1.1 ECO on the routed top does
(Backend chapter, section Error log ECO). Release 1.1 adds no spare cells
either.
