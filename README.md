# Illimani-LLC data slice

`llc_data` is the data array of one last-level cache slice: 2048 lines of
64 bytes in four bank partitions (`llc_bank`, one design placed four times,
ten SRAMs each), with 32 parity bits a line and a per-group XOR of the dirty
lines kept in a central store of two SRAMs, so a parity error in a dirty line
is rebuilt without loss. It is built in ASAP7 for a 1.125 GHz core clock
(889 ps at SS, 0.63 V, 100 C). The manual is in doc/ (start at
doc/index.rst), the run records in runs/.

![routed bank](runs/llc_bank-route.png)

The routed bank: ten SRAMs along the north edge, facing in pairs across
their pin channels, and the logic strip below them with the bus pins on the
east edge.

![routed top](runs/llc_data-inflight-list.png)

The routed top (the layout of runs/inflight-list.rst): the four banks around the 120 um
spine, the store pair at the spine's north end, and the mesh lane's channels, with
their repeater bays, between the banks and along the north and south edges.

## State

**The in-flight list of 1afd534 is laid out at both levels: SIGNOFF PASS
for `llc_bank` and SIGNOFF PASS for `llc_data`, with flat timing, the project's
own checks, the budgets, the bus table and the hand-off views from the same
layout** (runs/inflight-list.rst). Dispatch now frees an in-flight list
entry for the decision in D+6, the cycle after the bank's `gate_done`
pulse, as it frees a write-buffer line, so one bank takes a request every
cycle with every READ at six cycles. The bench's run `one_bank` ends with
each bank taking a READ and a WRITE in turn every cycle, and the list of
c2d4c53 fails it (the READ accepted in cycle 6 gives beat 0 in cycle 13,
and `req_ready` falls in cycle 8).

**By the requirements the design is not yet signed off**, because no single
`make signoff` from a clean checkout has run on this tree. The layout comes
from `make -k -j 3 signoff` at 1afd534 on the `build/` of earlier runs, and
make redoes only the stages whose inputs changed by content:

- The top ran again from synthesis, since its RTL changed.
- The bank ran again from its clock repeater stage, which dedcf2a had
  mended, to its views and its sign-off run.
- The bank's stages before the repeater were not run again. Their databases
  come from `make -k -j 3 signoff` from an empty `build/` at 7d36b53
  (runs/write-buffer.rst), and their inputs equal this tree's files by
  content.
- The top's final database read hold -0.31 ps, so the run was stopped during
  the top's sign-off. 8420b1e adds the top's clock flavour swap for hold
  (`clock_hold.tcl`). After it, `make llc_data-final`, the top's sign-off
  run and `make own-checks` ran on their own, not as one `make signoff`.

The sign-off runs, flat timing and own checks ran with the flow and
sign-off files of 8420b1e, and the table below gives their figures unless a
row says otherwise. `.ci/run` on a clean clone of 16f65de passed in 20 min
34 s. Figures that rest on the SRAMs' typical-only
views (slack, power, drop, flat timing) are estimates.

**Release `v1.0` (tag v1.0) is signed off at both levels**, with the
two-line write buffer: SIGNOFF PASS for `llc_bank` and `llc_data`, the
project's own checks and flat timing from the release run of
runs/release.rst, one uninterrupted `make -k -j 3 signoff` and `make
handoff` of 3ee726f from an empty `build/`, 3 h 15 min in all. Its flat
timing read the bank SRAMs without their 10% derate.

**Release 1.1 (the error log ECO) is not signed off, and is outside this
tree's build and CI.** It changes LOG on the routed v1.0 top (Interface
chapter, section Error log) with `eco/rtl.patch`, `eco/bench.patch`,
`eco/log_cells.v`, `flow/eco_log.tcl` and `signoff/llc_data_eco.toml`, and
runs at commit 68d5fe1, whose `mk/eco.mk` (kept here as `eco/eco.mk`)
builds it on v1.0's databases. Its last sign-off run (the stage of 306c534)
passed 29 checks and ended SIGNOFF FAIL on a stale pending row; flat
port-register skew read 30.2 ps against 30, and ten buses lost more than
2 ps of slack (runs/llc_data-eco.rst). The stage at 68d5fe1, which puts
back v1.0's do-not-touch marks, has not run.

The die is 596.106 x 282.69 um and the bank outline 236.52 x 126.36 um,
within the outline goals of the limits.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, bank | setup at SS and hold at FF met, extracted | setup +12.72 ps, hold +8.87 ps, output budgets met | bank SIGNOFF PASS |
| Bank layout | legal placement, grid, no marker, open or short, DRC, LVS | all pass | bank SIGNOFF PASS |
| Bank electrical, clocks | Liberty and SDC limits, port-register skew, clock slew | all pass: port skew 29.4 ps, clock slew 34.5 ps | bank SIGNOFF PASS |
| Bank static drop | 0.8% of the 3% share | 0.399% | bank SIGNOFF PASS |
| Core clock, top | setup at SS and hold at FF met | setup +11.81 ps, hold +2.34 ps in the functional mode; shift setup +482.2 ps, hold +2.34 ps | top SIGNOFF PASS |
| Top electrical, clocks | Liberty limits, port-register skew, clock slew | all pass: port skew 33.6 ps at SS (at most 44.45), clock slew 52.8 ps at TT (at most 60) | top SIGNOFF PASS |
| Top layout | no marker, open or short, DRC, LVS | all pass: 0 router markers, DRC with no judged marker on 348 of 1,740 windows, LVS | top SIGNOFF PASS |
| Top static drop | 2.2% | 1.257% worst (8.80 mV), SRAM-based power | top SIGNOFF PASS |
| Levels | the top reads a bank that passes | passes (bank SIGNOFF PASS in the default folder) | top SIGNOFF PASS |
| Flat timing | met, port-register skew within 30 ps, every SRAM with its 10% derate | func setup +9.5 ps, func hold +5.1 ps, shift setup +482.2 ps, shift hold +9.4 ps; skew 28.5 ps (spread of the banks' means 1.6 ps); the derate check's bad case fails as it must | `make flat-timing`, `make flat-timing-bad` |
| Port budgets | one set for all four banks | doc/budgets_flat.inc from this flat run: every bus met | `make budgets` |
| Read latency | 6 cycles, equal for every bank (7 at most) | 6 cycles on every READ of the workload, and with one bank taking a READ and a WRITE every cycle | bench `test=workload`, `test=one_bank` |
| Throughput | one line in and one out every 2 cycles | 2.00 and 2.00 cycles per line, also with every WRITE to one bank and with random banks, every READ at six cycles; one bank takes a request every cycle | bench `test=workload`, `test=one_bank` |
| Bank cells | about 25,300, and about 800 more for the six-beat buffer | 26,051 after synthesis, 32,046 routed (fill and taps aside) | bank sign-off, `make check-targets` |
| Top cells (own) | about 24,700 | 24,722 after synthesis (sign-off's count), 33,467 routed | `make check-targets` |
| SRAMs | 42 | 42 (10 per bank, 2 in the store) | RTL |
| Bank utilization | 52% at the start | 53.8% after global placement, 55.4% routed | `make check-floorplan`, bank sign-off |
| SLVT share | at most 25% per level | bank 9.22%, top 5.96% | `make check-targets` |
| Top channels | under 12 um | 1.5, 9.6, 10.2 um; spine 120 um | `make check-targets` |
| Coverage | 90% of lines and branches | 100% and 100% in the bank; the top's passes | sign-off runs |
| Mutants | 26 of 30 and 14 of 20 | bank 29 of 30 and 20 of 20; top 30 of 30 and 19 of 20; two survivors, each argued from the RTL to change no port in two-state simulation, neither proved: the bank's parity-flip decode and the top's bank control, listed in the Specification chapter, section Verification | sign-off runs |
| Scan and reset | every chain flushes, no X after reset | every chain of both levels flushes (8 chains of 3,993 flops, 12 of 23,026); the four-state reset check passes | `make scan-flush-llc_bank scan-flush-llc_data reset-x` |
| Bus table | generated | doc/bus_table.rst, from the routed top and this flat run | `make bus-table` |

The records are at the end of runs/llc_bank-closure.rst and
runs/llc_data-closure.rst, the three-line write buffer's in
runs/write-buffer.rst, this layout's in runs/inflight-list.rst, and every
run is a row of runs/runs.rst.

Closed: both levels of v1.0 at SIGNOFF PASS in one uninterrupted release run
from an empty `build/`, with the hand-off views of both levels; flat
port-register skew (71.3 to 29.2 ps) by aligning the banks again until none changes,
against the top registers that exchange data with each bank, by counting
the banks' delay buffers again on the routed wires and by choosing the
flavours of each bank's own clock buffers; the top's global route after
timing repair (a full reroute when the incremental one stops on GRT-0116);
a bad case for flat timing's mesh channel guard, which fails as it must;
the write buffer's release and depth in the RTL, with the bench runs that
show them (`one_bank`, and four WRITEs to one bank in `collide`); the
layout of the three-line write buffer at both levels, with the bank's SRAM
clock root repeated; flat timing with every SRAM's 10% derate, and its bad
case (`flat_timing_sram_derate`), which fails as it must; the in-flight
list's entry free for the decision in D+6, with the bench case that the
list of c2d4c53 fails, laid out at both levels with the mended clock
repeater stage; the hand-off views of this layout (`make handoff` at
006c9c2).

Open:
- One `make signoff` from a clean checkout, which the requirements ask
  for to call the design signed off, has not run on this tree (see State).
  The bank's stages up to its third ECO round come from the run at 7d36b53,
  and the top's sign-off and own checks ran after the stopped make run. A
  whole run from an empty `build/` would take about six and a half hours on
  this machine, the bank's three ECO rounds and repeater stage (each a full
  detailed route of about an hour) before the top's ECO round.
- Release 1.1: its ECO stage with the do-not-touch marks, a sign-off run
  that passes, its views and the tag v1.1; it runs only on v1.0's
  databases, at 68d5fe1.
- The top's hold at FF has 2.34 ps of margin, mended on two clock leaves
  after the flavour swap, and its port-register skew at SS rose from 14.9
  to 33.6 ps (at most 44.45), worst on the same late branch of
  `u_write_fifo.entry[3]`; why the tree put that branch late has not been
  read.
- Flat skew has 1.5 ps of margin (28.5 ps against 30). Each bank's own port
  registers spread from 28 ps before to 27 ps after their mean, and
  bringing that in has not been tried.
- Known weaknesses: each full reroute of an ECO round moves paths by 10 to
  30 ps, so the rounds do not converge and the last misses are closed by
  the flavour swaps; the top's clock flavour swap for hold judges each
  swap on setup at SS and hold at FF alone, and the two write-FIFO leaves
  it set to SLVT clock registers 66 ps after the mean arrival that the
  port's input delay counts from, and why the tree put them there was not
  read; the ECO round's slew split still hangs its new buffer
  on the leaf's input net without reading that net's slew, and the clock
  repeater stage mends what that leaves over 256 ps only after the rounds;
  the repeater stage counts its delay buffers on placement estimates, which
  put the bank's SRAM clock 17 ps later than extraction did, so the SRAMs
  are clocked 31 ps earlier than before the stage and the flavour swap
  took 40 cells to SLVT to give the writes that setup back; the stage's
  SRAM slack report repeats the pin reading of eco.tcl's pair loop; the eco.tcl
  delay-buffer loop repeats `move_sinks` of
  cts.tcl; `split_supply_straps` cuts only along x, so it assumes
  horizontal M6 straps; the bank's global route database is not the same
  byte for byte from run to run (its DEF and route guides are, and so are
  the figures and every later bank database); the mesh channels' bit
  ranges are written in three places; the two surviving mutants are
  argued, not proved (Specification chapter, section Verification); the
  one_bank and collide runs read each WRITE's issue cycle from the READ
  behind it, not from the bank's command port, which the bench may not
  reference; the flat derate check compares SRAM masters with the
  constraint files' lists, not the derate that OpenSTA applies.

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS is
signed off), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, read in
place. `make model` also needs Debian's rumur. The release 1.1 ECO, at
68d5fe1, also needs `patch`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the continuous-integration test: `make -j 3 test` |
| `make test` | bench, coverage and mutants at both levels, the bank through global placement with its checks, the floorplan check and its bad cases, the early sign-off of both levels, and the four-state reset check, the bank's scan flush, the bench's write buffer depth check, the hand-off packager and the budget generator, each with its bad case |
| `make model` | the two Murphi models (not in CI) |
| `make llc_bank-views` | the bank from RTL to GDS and its views (about 35 minutes to detailed route on this machine, then three ECO rounds of about 25 minutes, the clock repeater stage, which routes the bank again in full (62 minutes in the run of runs/inflight-list.rst, where stages took about twice the release run's time), and the flavour swap) |
| `make llc_data-final llc_data-views` | the top to GDS and its views (2 h 3 min to detailed route in the run of runs/inflight-list.rst, 1 h 9 min of it in detailed routing, then one ECO round of 65 minutes, the clock repeater stage, which keeps the database when no clock net needs a repeater, the bank clock alignment, the flavour swap and the clock flavour swap for hold), with the bank's abstract at its clock tree for the stages up to routing and the routed bank's views for the ECO, GDS and views |
| `make check-floorplan-llc_data` | the top's floorplan, repeater bays and bank pins after global placement, outside CI |
| `make bumps` | the top's supply sources at its bumps (signoff/llc_data.bumps.toml) from its grid |
| `make -k signoff` | both levels to GDS, the sign-off command at each, and the project's own checks |
| `make flat-timing`, `make budgets`, `make bus-table`, `make check-targets` | flat timing of the slice, the measured port budgets, the bus table, the SLVT, utilization and channel targets |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) with a manifest naming the commit, under build/handoff, after `make signoff`; it builds the views first |
| `make scan-flush-llc_data`, `make reset-x` | the scan flush and the four-state reset check |

The release 1.1 ECO's targets (`eco-src`, `llc_data_eco-final`,
`llc_data_eco-views`, `signoff-llc_data_eco`, `own-checks-eco`) are those
of commit 68d5fe1, where `make signoff` builds v1.0 and the ECO; in this
tree their make file is `eco/eco.mk`, which make does not read.

`build/` holds every result and is rebuilt from the committed files; make
reruns a stage only when the content of its inputs changes.
