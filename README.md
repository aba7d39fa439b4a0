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

![routed top](runs/llc_data-final.png)

The routed top (release run of 3ee726f): the four banks around the 120 um
spine, the store pair at the spine's north end, and the mesh lane's channels, with
their repeater bays, between the banks and along the north and south edges.

## State

**The RTL has a three-line write buffer since facf99a, and its new layout
is not yet signed off.** Release 1.0 held two lines in each bank's write
buffer and freed a line only for the decision in D+7, so WRITEs to one bank
ran at 3.5 cycles a line. The RTL now sets `WB_BEATS` to 6 once for both
levels (rtl/common/llc_config.vh) and frees a line for the decision in
D+6. The bench's run `one_bank` gives 2.00 cycles a line with every READ
at six cycles, both with every WRITE to one bank and with random banks, and
the RTL of 68d5fe1 fails it (3.499 and 2.305 cycles a line). Flat timing
now gives the banks' SRAMs their 10% derate too. `.ci/run` on a clean
clone of 796684e passed in 21 min 22 s. One `make -k -j 3 signoff` from an
empty `build/` at 7d36b53 (runs/write-buffer.rst) laid out the bank to
its final database (setup +8.2 ps, hold +8.9 ps) and ran its sign-off:
SIGNOFF FAIL, with 27 checks passed (slack, clocks, DRC, LVS, drop, bench,
coverage and mutants among them). Ten clock-buffer inputs on the SRAM clock
root's net read up to 365.9 ps against the 320 ps Liberty limit, because
the first ECO round split each SRAM pair's clock leaf for slew and so
doubled that long net's loads, and the record check fails because the
figures moved with the design. Both stand in signoff/pending. The run was
stopped while the top's ECO round ran. The top's detailed route read
setup -38.9 ps and hold -8.3 ps (release 1.0's read -29.7 ps and -9.4 ps
there, and its ECO round and flavour swap closed them).
The top's ECO round, its final database, its sign-off run, flat timing with
the derate (and that check's new bad case), the budgets, the bus table and
the hand-off views of this layout have not run yet, so no figure below
comes from them.

**Release `v1.0` (tag v1.0) is signed off at both levels**, with the
two-line write buffer: SIGNOFF PASS for `llc_bank` and `llc_data`, the
project's own checks and flat timing (port-register skew 29.2 ps against
30 ps) from the release run of runs/release.rst, one uninterrupted `make
-k -j 3 signoff` and `make handoff` of 3ee726f from an empty `build/`,
3 h 15 min in all. The table below gives that run's figures unless a row
says otherwise. Figures marked SRAM-based rest on the SRAMs' typical-only
views and are estimates. Its flat timing read the bank SRAMs without their
10% derate, which the flat run of the new layout will include.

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
| Core clock, bank | setup at SS and hold at FF met, extracted | setup +11.58 ps, hold +4.81 ps, output budgets met | bank SIGNOFF PASS, runs/llc_bank-closure.rst |
| Bank layout | legal placement, grid, no marker, open or short, DRC, LVS | all pass | bank SIGNOFF PASS |
| Bank electrical, clocks | Liberty and SDC limits, port-register skew, clock slew | all pass | bank SIGNOFF PASS |
| Bank static drop | 0.8% of the 3% share | passes (0.378% VDD, 0.398% VSS before the ECO rounds; the grid is unchanged by them) | bank SIGNOFF PASS, runs/llc_bank-closure.rst |
| Core clock, top | setup at SS and hold at FF met | setup +10.27 ps, hold +6.79 ps, in both modes | top SIGNOFF PASS, runs/release.rst |
| Top electrical, clocks | Liberty limits, port-register skew, clock slew | pass: port skew 31.9 ps (at most 44.45), clock slew 54.2 ps at TT (at most 60) | top SIGNOFF PASS |
| Top layout | no marker, open or short, DRC, LVS | pass: 0 router markers, DRC with no judged marker on 348 of 1,740 windows, LVS | top SIGNOFF PASS |
| Top static drop | 2.2% | 1.253% worst (8.77 mV) | top SIGNOFF PASS, SRAM-based power |
| Levels | the top reads a bank that passes | passes (bank SIGNOFF PASS in the default folder) | top SIGNOFF PASS |
| Flat timing | met, port-register skew within 30 ps | func setup +4.8 ps, func hold +5.4 ps, shift setup +404.8 ps, shift hold +9.0 ps; skew 29.2 ps | `make flat-timing`, runs/llc_data-closure.rst |
| Port budgets | one set for all four banks | doc/budgets_flat.inc from the release run's flat run: every bus met | `make budgets` |
| Read latency | 6 cycles, equal for every bank (7 at most) | 6 cycles on every READ of the workload | bench `test=workload` |
| Throughput | one line in and one out every 2 cycles | 2.00 and 2.00 cycles per line; with the three-line buffer (facf99a) also 2.00 with every WRITE to one bank and with random banks, every READ at six cycles | bench `test=workload`, `test=one_bank` |
| Bank cells | about 25,300, and about 800 more for the six-beat buffer | 25,270 after synthesis, 30,694 routed (fill and taps aside); 26,061 after synthesis at facf99a | sign-off run, `make check-targets`, runs/write-buffer.rst |
| Top cells (own) | about 24,700 | 24,683 after synthesis, 33,242 routed; 24,697 after synthesis at facf99a | `make check-targets` |
| SRAMs | 42 | 42 (10 per bank, 2 in the store) | RTL |
| Bank utilization | 52% at the start | 54.0% routed; 53.8% after global placement at facf99a | `make check-targets`, `make check-floorplan` |
| SLVT share | at most 25% per level | bank 10.74%, top 5.97% | `make check-targets` |
| Top channels | under 12 um | 1.5, 9.6, 10.2 um; spine 120 um | `make check-targets` |
| Coverage | 90% of lines and branches | passes at both levels | sign-off runs, CI |
| Mutants | 26 of 30 and 14 of 20 | both levels pass (at facf99a, CI of 796684e: bank 29 of 30 and 20 of 20, top 30 of 30 and 19 of 20); two survivors, each argued from the RTL to change no port in two-state simulation, neither proved: the bank's parity-flip decode and the top's bank control, listed in the Specification chapter, section Verification | sign-off runs, CI |
| Scan and reset | every chain flushes, no X after reset | every chain of both levels flushes (8 chains of 3,481 flops, 12 of 20,978); the four-state reset check passes | `make own-checks` |
| Bus table | generated | doc/bus_table.rst, from the routed top and the flat run | `make bus-table` |

The records are at the end of runs/llc_bank-closure.rst and
runs/llc_data-closure.rst, the new layout's in runs/write-buffer.rst, and
every run is a row of runs/runs.rst.

Closed: both levels of v1.0 at SIGNOFF PASS in one uninterrupted release run
from an empty `build/`, with the hand-off views of both levels; flat
port-register skew (71.3 to 29.2 ps) by aligning the banks again until none changes,
against the top registers that exchange data with each bank, by counting
the banks' delay buffers again on the routed wires and by choosing the
flavours of each bank's own clock buffers; the top's global route after
timing repair (a full reroute when the incremental one stops on GRT-0116);
a bad case for flat timing's mesh channel guard, which fails as it must;
the write buffer's release and depth in the RTL, with the bench runs that
show them (`one_bank`, and four WRITEs to one bank in `collide`).

Open:
- The bank's SRAM clock root: its net spans the bank's height and width and
  already read 277 to 312 ps of slew against 320 with five loads; the ECO
  round's slew split must not add loads there, and the root wants a
  repeater near the SRAM row. Not yet changed in the flow, since it needs
  the bank's rounds to run again.
- The layout of the three-line write buffer: the top's ECO round and final
  database, the sign-off runs, flat timing with the SRAM derate and the bad
  case of its new check (`flat_timing_sram_derate`, not yet run, since it
  needs both routed levels), scan flush and check-targets on it, the bus
  table and budgets in doc/ (still v1.0's), and the hand-off views. Every
  stage of its run took about twice the release run's time on this machine.
- Release 1.1: its ECO stage with the do-not-touch marks, a sign-off run
  that passes, its views and the tag v1.1; it runs only on v1.0's
  databases, at 68d5fe1.
- Flat skew has 0.8 ps of margin in v1.0. Each bank's own port registers
  spread from 29 ps before to 27 ps after their mean (write buffer slot 0
  early, delta high half late), and bringing that in has not been tried.
- Known weaknesses: each full reroute of an ECO round moves paths by 10 to
  30 ps, so the rounds do not converge and the last misses are closed by
  the flavour swap; the eco.tcl delay-buffer loop repeats `move_sinks` of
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
| `make llc_bank-views` | the bank from RTL to GDS and its views (about 35 minutes to detailed route on this machine, then three ECO rounds of about 25 minutes and the flavour swap) |
| `make llc_data-final llc_data-views` | the top to GDS and its views (about 55 minutes to detailed route, 34 minutes of it in detailed routing, then one ECO round of about 40 minutes and the flavour swap), with the bank's abstract at its clock tree for the stages up to routing and the routed bank's views for the ECO, GDS and views |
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
