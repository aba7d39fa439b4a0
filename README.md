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

**`llc_bank` is signed off: SIGNOFF PASS. `llc_data` is signed off:
SIGNOFF PASS.** Release `v1.0` is tagged. Both verdicts, the project's own
checks and flat timing (port-register skew 29.2 ps against 30 ps) come from
the release run of runs/release.rst: one uninterrupted `make -k -j 3
signoff` and `make handoff` of 3ee726f from an empty `build/`, 3 h 15 min
in all. The tag is on the commit that records that run, which differs from
3ee726f only in runs/, doc/specification.rst and this README. Commit
683929e, after the tag, shares the block clock stages' opening in
flow/block_clock.tcl; on the release run's databases its four changed
stages gave the same databases byte for byte and no later stage ran again
(runs/release.rst, section After the tag). Figures
marked SRAM-based rest on the SRAMs' typical-only views and are estimates.

**Release 1.1 (error log ECO) is in progress and not signed off.** It
changes LOG to keep the most severe event since it was last cleared, adds an
overflow bit and a clear that compares the value software read (Interface
chapter, section Error log), as an ECO on the routed v1.0 top: `eco/rtl.patch`
and `eco/bench.patch` on a copy of the frozen sources, the hand netlist
`eco/log_cells.v` merged by `flow/eco_log.tcl`, and the configuration
`signoff/llc_data_eco.toml`. What has run is in runs/llc_data-eco.rst.
The bench, coverage and mutants of the patched copy pass, and so does the
reset check on it. The ECO stage of 306c534 ran on the v1.0 final database:
221 cells added (one of them a read-net buffer, ten by repair), 99 removed,
355 nets routed with no marker, in 68 minutes. Its new registers are spread
over five clock leaves, at most five on each, and the untouched nets with a
non-default rule keep their v1.0 wires. Its final database reads setup
+9.5 ps and hold +6.6 ps in the flow's report. On it, scan flush (12
chains, 21,003 flops) and check-targets pass, and the sign-off command's
clocks (clock slew 53.4 ps against 60; it was 83.2 ps in the run of
fbbbd2f), frozen and the ECO's goals (221 cells added, none moved, 562 nets
rerouted against 600) pass. The full `signoff run
signoff/llc_data_eco.toml -j 10 --record` on it passed 29 checks, drc,
LVS, equiv, slack, clocks and mutants among them, and ended SIGNOFF FAIL on
one item alone: the pending row for nets_rerouted, which the run read at
its start and which no longer fails. The row is gone since 4e8d809, but no
run has yet given SIGNOFF PASS. It does not pass yet:

- flat port-register skew is 30.2 ps for u_bank0, against 30. The bank's
  clock path keeps its shapes, but its clock leaf lost 1.8 fF of coupling to
  two `event_line` nets that the stage routes again whole because new cells
  read them. Keeping those nets' wires and routing only their new branches
  was tried in a probe: the router takes a net with wires as routed and
  leaves the new pin open;
- ten buses lose more than 2 ps of SS slack (`inj` 10.6 to 13.4 ps,
  `status` 4.6 to 7.2 ps, `cmd` of u_bank0 3.6 ps, `dl` of u_bank3
  2.1 ps), and three more than 2 ps of FF slack; for `inj` the cause is new
  coupling to the same rerouted `event_line` nets, and the `status` buses'
  nets were routed again for a cause not traced;
- both stand in signoff/pending with these figures;
- the stage of 306c534 cleared v1.0's do-not-touch marks on 2,304 cells
  (the mesh lane's own) and 2,304 nets. The stage script at HEAD puts them
  back (seen in a trial up to the route), and it routes again only the clock
  leaves that take new registers (a trial gave the same leaves and anchors),
  but it has not been run, so the
  figures above come from a database without the marks, and the next
  `make` reruns the stage.

The bus table and budgets in doc/ are those of v1.0. The v1.0 flow, RTL
and constraints are unchanged, and `make` builds v1.0 as before.

The RTL is frozen at commit 31a5976 (the bank's RTL is unchanged since
36935e5). The die is 596.106 x 282.69 um and the bank outline 236.52 x
126.36 um, within the outline goals of the limits. Every figure below comes
from the release run's databases (3ee726f, whose stage scripts are those
of 8c4ef29) unless the row says otherwise.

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
| Throughput | one line in and one out every 2 cycles | 2.00 and 2.00 cycles per line | bench `test=workload` |
| Bank cells | about 25,300 | 25,270 after synthesis, 30,694 routed (fill and taps aside) | sign-off run, `make check-targets` |
| Top cells (own) | about 24,700 | 24,683 after synthesis, 33,242 routed | `make check-targets` |
| SRAMs | 42 | 42 (10 per bank, 2 in the store) | RTL |
| Bank utilization | 52% at the start | 54.0% routed | `make check-targets` |
| SLVT share | at most 25% per level | bank 10.74%, top 5.97% | `make check-targets` |
| Top channels | under 12 um | 1.5, 9.6, 10.2 um; spine 120 um | `make check-targets` |
| Coverage | 90% of lines and branches | passes at both levels | sign-off runs, CI |
| Mutants | 26 of 30 and 14 of 20 | both levels pass; three survivors, each argued from the RTL to change no port in two-state simulation, none proved: two at the bank (parity-flip decode, write-buffer head pointer) and one at the top (bank control), listed in the Specification chapter, section Verification | sign-off runs, CI |
| Scan and reset | every chain flushes, no X after reset | every chain of both levels flushes (8 chains of 3,481 flops, 12 of 20,978); the four-state reset check passes | `make own-checks` |
| Bus table | generated | doc/bus_table.rst, from the routed top and the flat run | `make bus-table` |

The records are at the end of runs/llc_bank-closure.rst and
runs/llc_data-closure.rst, and every run is a row of runs/runs.rst.

Closed: both levels at SIGNOFF PASS in one uninterrupted release run from
an empty `build/`, with the hand-off views of both levels; flat
port-register skew (71.3 to 29.2 ps) by aligning the banks again until none changes,
against the top registers that exchange data with each bank, by counting
the banks' delay buffers again on the routed wires and by choosing the
flavours of each bank's own clock buffers; the top's global route after
timing repair (a full reroute when the incremental one stops on GRT-0116);
a bad case for flat timing's mesh channel guard, which fails as it must.

Open:
- Release 1.1:
  - the misses above, after three attempts (the read buffer, the wires of
    the ruled nets, and the probe of kept wires);
  - the ECO stage with the do-not-touch marks put back, its sign-off run
    and its views;
  - bus table and budgets in doc/ from a passing ECO database;
  - the tag v1.1.

  The v1.0 top's sign-off run on the rebuilt database was stopped for
  memory in an earlier session. Its final database reads the release
  figures (setup +10.3 ps, hold +6.8 ps).
- Flat skew has 0.8 ps of margin. Each bank's own port registers spread from
  29 ps before to 27 ps after their mean (write buffer slot 0 early, delta
  high half late), and bringing that in has not been tried.
- Known weaknesses: each full reroute of an ECO round moves paths by 10 to
  30 ps, so the rounds do not converge and the last misses are closed by
  the flavour swap; the eco.tcl delay-buffer loop repeats `move_sinks` of
  cts.tcl; `split_supply_straps` cuts only along x, so it assumes
  horizontal M6 straps; the bank's global route database is not the same
  byte for byte from run to run (its DEF and route guides are, and so are
  the figures and every later bank database); the mesh channels' bit
  ranges are written in three places; the three surviving mutants are
  argued, not proved (Specification chapter, section Verification).

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS is
signed off), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, read in
place. `make model` also needs Debian's rumur, and the release 1.1 copy
needs `patch`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the continuous-integration test: `make -j 3 test` |
| `make test` | bench, coverage and mutants at both levels and on the release 1.1 copy, the bank through global placement with its checks, the floorplan check and its bad cases, the early sign-off of both levels, and the four-state reset check, the bank's scan flush, the bench's write buffer depth check, the hand-off packager and the budget generator, each with its bad case |
| `make model` | the two Murphi models (not in CI) |
| `make llc_bank-views` | the bank from RTL to GDS and its views (about 35 minutes to detailed route on this machine, then three ECO rounds of about 25 minutes and the flavour swap) |
| `make llc_data-final llc_data-views` | the top to GDS and its views (about 55 minutes to detailed route, 34 minutes of it in detailed routing, then one ECO round of about 40 minutes and the flavour swap), with the bank's abstract at its clock tree for the stages up to routing and the routed bank's views for the ECO, GDS and views |
| `make check-floorplan-llc_data` | the top's floorplan, repeater bays and bank pins after global placement, outside CI |
| `make bumps` | the top's supply sources at its bumps (signoff/llc_data.bumps.toml) from its grid |
| `make -k signoff` | both levels to GDS, the sign-off command at each, and the project's own checks |
| `make flat-timing`, `make budgets`, `make bus-table`, `make check-targets` | flat timing of the slice, the measured port budgets, the bus table, the SLVT, utilization and channel targets |
| `make handoff` | the hand-off views of both levels and of the release 1.1 ECO (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) with a manifest naming the commit (and the ECO), under build/handoff, after `make signoff`; it builds the views first |
| `make scan-flush-llc_data`, `make reset-x` | the scan flush and the four-state reset check |
| `make eco-src` | the release 1.1 copy of RTL, model and bench, patched, in build/llc_data_eco/src |
| `make llc_data_eco-final llc_data_eco-views` | the error log ECO on the v1.0 top's final database, its GDS and views |
| `make signoff-llc_data_eco own-checks-eco` | the sign-off command on the ECO, and scan flush, reset check, flat timing with bus table and budgets, and check-targets on it (part of `make signoff`) |

`build/` holds every result and is rebuilt from the committed files; make
reruns a stage only when the content of its inputs changes.
