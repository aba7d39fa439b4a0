Scan and reset checks
=====================

Every register of the slice is an SDFH scan flop, with ``SE`` on ``scan_en``
and a clock gate (ICGx2) whose test enable is also ``scan_en``, so in shift
mode every flop moves its chain by one place on each edge of its own clock.
SDFH has only an inverting output (``QN``), so each stage of a chain inverts
the bit that passes through it, and a chain of odd length delivers its input
stream inverted.

Chains
------

Synthesis swaps each flop for its scan twin and ties ``SI`` low. After
detailed placement, ``flow/scan_stitch.tcl`` reads ``7_place.odb``, links the
chains by location and writes ``8_stitch.odb``, the netlist ``8_stitch.v`` and
the chain report ``reports/scan_chains.txt``. Every chain holds the flops of
one clock only. A flop's clock is found by tracing its clock pin back through
buffers, inverters and clock gates to a port, so a register behind a gate
belongs to the gate's source clock (``clk`` or ``ring_clk``).

The free scan ports (those whose ``scan_in`` reaches no cell yet) are shared
between the clock domains: one chain each, then every further chain to the
domain whose chains are longest. Within a domain the flops are cut into bands
of equal count parallel to the edge that holds the scan ports. Each chain is
a loop through its band, out along the far half and back along the near half,
so that both of its ends lie near its ports. Within each half the flops
behind one clock gate are linked together, gate after gate in the order of
their mean position along the walk, and each group is walked in strips 2 um
wide across the band, in alternate directions. The tree balances each
gate's branch against the free registers only on average, so neighbours on
different branches were up to 90 ps apart at FF, and a chain that went
straight across the gated write FIFO entries of the top missed hold in shift
on 3,126 links. A band is given to the
port nearest it. Where the last flop of a chain would be the first stage of
a synchronizer (``stage1`` of ``llc_sync``), the nearest flop before it takes
its place, so that no scan port loads that stage.

Each scan port gets its own BUFx4, as every other port has after placement,
and the tie cells that held ``SI`` and ``scan_out`` low are removed. Detailed
placement then legalizes the new buffers.

=====  ======  ========  ==================================================
Chain  Flops   Clock     Contents
=====  ======  ========  ==================================================
0-7    499     ``clk``   ``llc_bank``, one band each, 500 on chain 6
=====  ======  ========  ==================================================

The bank holds 3,993 flops. Its scan ports lie on the east edge, so the bands
run east to west. The chain report gives for each chain its length, clock,
estimated wire length (Manhattan, between cell centres) and first and last
flop. On the placed bank each chain has 1.0 to 3.9 mm of wire.

At the top, chains 0 to 7 are already wired through the four banks in the
RTL (``scan_in[k]`` into ``u_bank0``, through ``u_bank1`` and ``u_bank2``, out of
``u_bank3`` on ``scan_out[k]``). The stitch script leaves them alone and takes
their length from the bank's report, four times a bank chain. The top's own
flops go on the free ports 8 to 11, which by the rule above gives the core
domain chains 8 to 10 and the ring domain chain 11.

On the placed top the chains are:

=====  ======  ============  ===========================================
Chain  Length  Clock         Flops
=====  ======  ============  ===========================================
0-7    1,996   ``clk``       bank chain k of ``u_bank0`` to ``u_bank3``
                             (2,000 on chain 6)
8-10   2,295   ``clk``       the top's core domain, 15 to 16 mm of wire
11     169     ``ring_clk``  the ring domain, 663 um of wire
=====  ======  ============  ===========================================

The chains hold 23,026 flops in all. A flush through the bank's eight chains
(3,993 flops) passed on the placed bank in CI (796684e). ``make
scan-flush-llc_data`` at e11aa3d, on the stitched netlists of both levels
(run record Layout of the three-line write buffer), passed through all
twelve chains of the top, as ``make scan-flush-llc_bank`` did through the
bank's eight.

Shift simulation
----------------

``scripts/scan_flush.tcl`` simulates the stitched netlist in Icarus with
``scan_en`` at 1 and every clock at 10 ns. Each chain receives runs of one to
eight equal bits and then a pseudo-random tail seeded for that chain, for the
longest chain's length plus 100 cycles. The flops start unknown, so the first
cycle with a known bit on ``scan_out`` measures each chain's length, which must
equal the report's. Every later bit must equal the bit sent that many cycles
before, inverted when the length is odd. A chain passes only when both hold.

The platform's cell models are for RVT only. The script makes run-time copies
under ``build/`` with the LVT and SLVT names, defines the UDPs once for all
copies, and gives each flop a clock-to-output delay of 20 ps. Without that
delay a flop on a gated clock can take its neighbour's new value in the same
edge, because the simulation has no other delay. The SRAMs are the models in
``macros/``. For ``llc_data`` the bank's stitched netlist is read as well.

A copy of the bank netlist in which the first scan input is tied low
(``tests/cases/scan_flush_cut/cut.sed``) must fail the flush.

Reset check
-----------

``scripts/reset_x.tcl`` runs the RTL of ``llc_data`` in Icarus, four-state,
with the macros' models (every SRAM word starts unknown) and a behavioural
model of ICGx2 (``tests/cases/cell_models/``), because the RTL instantiates
that cell directly. Every data input (``req_data``, ``wr_data``,
``ring_in_data``, ``mesh_in``, ``scan_in``) is unknown whenever its valid is
low, and random when it is high. ``rd_ready`` and ``ring_out_ready`` are random
in every cycle.

From three cycles of its own clock after a reset port falls, which is the
latest that the synchronizer allows, the testbench checks in every cycle
that the control outputs are known, and that ``rd_status`` and ``rd_tag`` are
known whenever ``rd_valid`` is 1. It does not stop checking afterwards.

=====  ===============================================================
Phase  Stimulus
=====  ===============================================================
1      both resets from power-up, ``ring_rst_n`` for 6 cycles,
       ``rst_n`` for 32 cycles, then 100 idle cycles
2      two write beats, a WRITE and a READ of the same line, and a
       STATUS read on the ring
3      a READ, then ``rst_n`` alone for 5 cycles while it is in flight,
       then a WRITE and a READ
4      ``ring_rst_n`` alone for 5 cycles during a WRITE and a READ, then a
       STATUS read
=====  ===============================================================

Every READ must give two beats within 200 cycles, and each STATUS read a
frame on ``ring_out``.

At power-up ``rst_n`` must stay low until the ring reset has acted. If the
core leaves reset first, the injector synchronizes the ring's unknown
inject request, and the armed flip (``inj_arm``) stays unknown, so the next
array write is corrupted. The Interface chapter does not order the two
releases, and the check holds the core in reset for 32 cycles (28 ns), past
the ring reset's 12 ns.

A copy of the RTL without the reset of the request queue's ``ready`` register
(``tests/cases/reset_x_ready/``) must fail the check with an unknown
``req_ready``.

Running
-------

============================  ======================================================
Target                        Runs
============================  ======================================================
``make llc_bank-stitch``      the stitch of the placed bank (likewise
                              ``llc_data-stitch``, after the bank's)
``make scan-flush-llc_bank``  the shift simulation of the stitched bank (likewise
                              ``scan-flush-llc_data``)
``make scan-flush-bad``       each case under ``tests/cases/scan_flush_*`` must fail
``make reset-x``              the four-state reset check on the RTL
``make reset-x-bad``          each case under ``tests/cases/reset_x_*`` must fail
============================  ======================================================

The stitch is a flow stage with the same hash stamps as the others. Each
check runs in under a minute on the bank and fails, with its log under
``build/``, when a tool, file or result line is missing or a run times out.
The top's flush simulates about 120,000 cells for 2,400 cycles and takes
about five minutes, so its target allows 600 s of simulation (variable
``FLUSH_SECONDS``) against 150 s elsewhere.

Limits
------

Both simulations have no timing. The flush proves the connectivity, order,
length and inversion of every chain, but neither shift hold times at real
clock skew nor capture mode, which sign-off timing covers in the shift mode.
It runs the netlist before the clock tree, so buffers that later stages add
are not seen. Verilog takes the ``else`` branch of an ``if`` whose condition is
unknown, so the reset check can miss an unknown that reaches a register only
through such a condition. It checks outputs only, never internal state, and runs one seed.
