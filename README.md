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

The routed top of the last complete run: the four banks around the 120 um
spine, the store pair at the spine's north end, and the mesh lane's channels
between the banks and along the north and south edges. The rebuilt top, with
the lane's repeater bays in those channels, is in runs/llc_data-droute.png.

## State

**Latest rebuild (commits 294feeb to 0396d9e, records at the end of runs/llc_bank-closure.rst and runs/llc_data-closure.rst):** the bank was rebuilt to views with the ECO's clock steps; its complete sign-off run is SIGNOFF FAIL (setup -104.7 ps, hold -3.1 ps, 3 slew pins; port-register skew now within its limit, so its pending row goes; DRC, LVS, routing and drop pass), worse than the figures below, because the second ECO round's hold buffers landed on SRAM write data. The top was rebuilt on 2.0 um M8 and M9 straps to detailed route (-46.3 ps, no marker, estimates); its ECO, GDS and sign-off have not run on this grid. The table below still gives the earlier pass.

The RTL is frozen at commit 31a5976 (the bank's RTL is unchanged since
36935e5). The die is 596.106 x 282.69 um and the bank outline 236.52 x
126.36 um, within the outline goals of the limits. The design is not signed
off.

Both levels were rebuilt in this pass with the fixes of each sign-off miss
(runs/llc_bank-closure.rst, runs/llc_data-closure.rst): the bank up to
detailed routing on the flow of commit 47f6e86 (its clock tree stage rerun
at 0c66381 gave the same database byte for byte), the top on that of
0c66381. Both are routed with no router
marker. The bank's first ECO round stopped three times on a pin without an
access point (DRT-1231); with every net routed again from its global route
it completed with no marker, and its second round was stopped so that this
work could land. Neither level has a new GDS or views, and the top's ECO,
which reads the bank's routed views, has not run. The figures of the
rebuilt levels below come from sign-off runs of selected checks on their
detailed-route databases (the top's with the bank's abstract views, so they
are estimates); figures marked "last complete run" come from the complete
sign-off runs of the previous pass (bank flow 8c5972f: SIGNOFF OPEN; top:
SIGNOFF FAIL, see signoff/pending and the records). Every miss stands in
signoff/pending with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, bank | setup at SS and hold at FF met, extracted | rebuilt bank before its ECO: setup -32.0 ps (101 endpoints, SRAM write data), output -53.1 ps, hold -13.9 ps at FF; after its first ECO round (sign-off command): -38.2 ps on 15 endpoints (TNS -218.5 ps, was -1,112), hold -14.2 ps on 54 SRAM inputs; last complete run after two ECO rounds: setup -5.1 ps, hold +9.4 ps | runs/llc_bank-closure.rst |
| Bank layout | legal placement, grid, no marker, open or short, DRC, LVS | placement, grid and routing pass on the rebuilt bank; DRC and LVS met in the last complete run | runs/llc_bank-closure.rst |
| Bank electrical | Liberty and SDC limits | met after the first ECO round (before it: 16 pins up to 378 ps on the read register's scan-in wires; the set-select net within the limit) | rebuilt bank after its first ECO round, sign-off command |
| Bank clocks | port-register skew, clock slew | clock slew 27 ps at TT; port-register skew 53.8 ps against 44.45 ps (write buffer's gated registers) | rebuilt bank before its ECO |
| Bank static drop | 0.8% of the 3% share | 0.378% VDD, 0.398% VSS (was 1.28% and 1.10%) | rebuilt bank, runs/llc_bank-closure.rst |
| Core clock, top | setup at SS and hold at FF met | setup -2.8 ps (1 endpoint), mesh_out -44.9 ps (21), hold -12.1 ps at FF (60); mesh inputs and shift mode met (last complete run: -118 ps, -64 ps, -12 ps, shift -3.7 ns) | rebuilt top before its ECO, estimates |
| Top electrical | Liberty limits, clock slew | slew up to 358 ps on 22 pins, none on the mesh lane; clock slew 65.6 ps on 9 pins at TT (last complete run: 980 ps on 217 pins, 87 ps on 24) | rebuilt top before its ECO |
| Top layout | no marker, open or short, DRC, LVS | routed with no marker, open or short in 7 passes and 1 h 14 min (last complete run: 21 markers after 3 h 13 min); DRC on five windows of the new grid: no V6 marker left; no GDS of the rebuilt top yet | runs/llc_data-closure.rst |
| Top static drop | 2.2% | 10.8% VDD, 8.65% VSS inside the banks, now that their current passes through the top's grid (last complete run: 4.28%, 7.27% at the spine's corners) | rebuilt top before its ECO |
| Flat timing | met, port-register skew within 30 ps | last run: func setup -100.0 ps (573 endpoints), hold -6.9 ps; skew 56.1 ps; shift setup -3.7 ns, hold -4.3 ps; not rerun | `make flat-timing` on the previous final netlists |
| Read latency | 6 cycles, equal for every bank (7 at most) | 6 cycles on every READ of the workload | bench `test=workload` |
| Throughput | one line in and one out every 2 cycles | 2.00 and 2.00 cycles per line | bench `test=workload` |
| Bank cells | about 25,300 (first estimate 22,000) | 25,270 after synthesis, 28,524 routed (fill and taps aside) | sign-off run, `make check-targets` |
| Top cells (own) | about 24,700 (first estimate 16,000) | 24,689 after synthesis, 30,961 routed | runs/llc_data-route.rst, `make check-targets` |
| SRAMs | 42 | 42 (10 per bank, 2 in the store) | RTL |
| Bank utilization | 52% at the start | 53.1% routed | `make check-targets` |
| SLVT share | at most 25% per level | bank 4.7%, top 3.5%, both routed | `make check-targets` |
| Top channels | under 12 um | 1.5, 9.6, 10.2 um; spine 120 um | `make check-targets` |
| Coverage | 90% of lines and branches | passes at both levels | sign-off runs of both levels, and CI |
| Mutants | 26 of 30 and 14 of 20 | pass at both levels, 2 survivors at `llc_data` (Specification chapter, section Verification) | sign-off runs of both levels, and CI |
| Bus table | generated | doc/bus_table.rst, from the routed top | `make bus-table` |

After synthesis the bank is 15% and the top 54% above the first estimates,
with nothing padded or cut. The plan was corrected from the trial synthesis
(Specification chapter of the manual, section Size).

Closed: the specification and review table (doc/), the RTL of both levels at
full size, frozen, the testbench and reference model, the Murphi models, the
four-state reset check, scan chains with flushes, both levels from RTL to
GDS and views with a complete sign-off run each in the previous pass, the
bus table, and in this pass the bank's static drop and slew, the
ring chain's constraints, the top's V6 grid markers (on five windows) and
router markers, and the mesh lane's inputs.

Open:
- Bank: its second ECO round; setup -38.2 ps and hold -14.2 ps after the
  first (the SRAM pairs' delay buffers moved the hold burden to the SRAM
  inputs); port-register skew from the write buffer's gated registers; then
  GDS, views and a complete sign-off run.
- Top: its ECO round and GDS (they read the bank's routed views); mesh_out
  of the south-east station (-45 ps); hold into the write FIFO; static drop
  now that the banks' current passes through the grid above them (M7 to M9
  and the bumps over the banks are the next change); DRC and LVS of a new
  GDS; the levels check.
- Flat timing, the bus table and check-targets on new final netlists.
- Placement regions for the return mux, write fan-out and delta selection
  diverged three times in the placer; the top is placed without them, and
  the read bus met its timing at global route.
- Known weaknesses, found by reading: the lane script and the clock tree
  script each have a small driver-lookup procedure of the same shape; the
  top's clock alignment leaves late leaves late.
## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS is
signed off), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, read in
place. `make model` also needs Debian's rumur.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the continuous-integration test: `make -j 3 test` |
| `make test` | bench, coverage and mutants at both levels, the bank through global placement with its checks, the floorplan check and its bad cases, the early sign-off of both levels, and the four-state reset check, the bank's scan flush and the bench's write buffer depth check, each with its bad case |
| `make model` | the two Murphi models (not in CI) |
| `make llc_bank-views` | the bank from RTL to GDS and its views (about 1 h 20 min to detailed route on this machine, then two ECO rounds) |
| `make llc_data-final llc_data-views` | the top to GDS and its views (about 2 h 40 min to detailed route, 1 h 14 min of it in detailed routing, then one ECO round), with the bank's abstract at its clock tree for the stages up to routing and the routed bank's views for the ECO, GDS and views |
| `make check-floorplan-llc_data` | the top's floorplan, repeater bays and bank pins after global placement, outside CI |
| `make bumps` | the top's supply sources at its bumps (signoff/llc_data.bumps.toml) from its grid |
| `make -k signoff` | both levels to GDS, the sign-off command at each, and the project's own checks |
| `make flat-timing`, `make bus-table`, `make check-targets` | flat timing of the slice, the bus table, the SLVT, utilization and channel targets |
| `make scan-flush-llc_data`, `make reset-x` | the scan flush and the four-state reset check |

`build/` holds every result and is rebuilt from the committed files; make
reruns a stage only when the content of its inputs changes.
