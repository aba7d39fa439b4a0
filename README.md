# Illimani-LLC data slice

`llc_data` is the data array of one last-level cache slice: 2048 lines of
64 bytes in four bank partitions (`llc_bank`, one design placed four times,
ten SRAMs each), with 32 parity bits a line and a per-group XOR of the dirty
lines kept in a central store of two SRAMs, so a parity error in a dirty line
is rebuilt without loss. It is built in ASAP7 for a 1.125 GHz core clock
(889 ps at SS, 0.63 V, 100 C). The manual is in doc/ (start at
doc/index.rst), the run records in runs/.

![placed top](runs/llc_data-place.png)

The placed top: the four banks in the quadrants (north-west R0, north-east MY,
south-west MX, south-east R180), the spine between them with the store pair
at its north end, and the three mesh channels along the north edge, the
centre and the south edge.

## State

Figures come from commit 36935e5 (RTL), c922685 (flow through placement) and
2177e28 (clock tree to GDS), and from the runs named beside them. The design
is not signed off: the bank is routed with a GDS and its views, 18 ps short of
setup; the top is placed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, bank placed | 889 ps, WNS no worse than -45 ps at placement | WNS -3.2 ps, TNS -5.0 ps, ideal clocks (estimate) | runs/llc_bank-place.rst, run 4 |
| Core clock at SS, bank routed | 889 ps, setup at SS and hold at FF met | setup -18.3 ps on 16 endpoints (TNS -109 ps), hold +0.2 ps, extracted (estimate) | runs/llc_bank-route.rst, pass 2, sign-off slack check |
| Bank layout | no router marker, open or short; legal placement; grid | all met on the routed bank | sign-off placement, macros, grid, routing checks |
| Core clock at SS, top placed | 889 ps, WNS no worse than -45 ps at placement | WNS -2.0 ps, TNS -2.5 ps, ideal clocks (estimate) | runs/llc_data-place.rst, run 4 |
| Hold at FF, 8 ps uncertainty | met | bank routed +0.2 ps; top not timed at FF yet | runs/llc_bank-route.rst |
| Read latency | 6 cycles, equal for every bank (7 at most) | 6 cycles on every READ of the workload | bench `test=workload` |
| Throughput | one line in and one out every 2 cycles | 2.00 and 2.00 cycles per line | bench `test=workload` |
| Bank cells | about 22,000 | 25,280 after synthesis, 34,344 placed | runs/synthesis-trial.rst |
| Top cells (own) | about 16,000 | 23,873 after synthesis, 35,718 placed | runs/llc_data-place.rst |
| SRAMs | 42 | 42 (10 per bank, 2 in the store) | RTL |
| Bank utilisation | 52% at the start | 53% placed | runs/llc_bank-place.rst |
| SLVT share | at most 25% per level | bank 1.8%, top 0.7% (placed) | runs/*-place.rst |
| Coverage | 90% of lines and branches | 100% and 99.7% at `llc_data` | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 | `llc_data` 30 and 19, `llc_bank` 28 and 20 | `signoff --only mutants` |
| Electrical limits | Liberty and SDC | 288 `mesh_in` buffers over the 320 ps slew limit at placement | runs/llc_data-place.rst |
| Routing, IR drop, DRC, LVS, flat timing | signoff/*.limits.toml | not run yet | signoff/pending |

The bank is 15% and the top 49% above their planned cell counts, with nothing
padded or cut; the top's write FIFO and return buffer (eight beats each) and
the mesh stations account for 5,000 of its 7,053 flops.

Closed: the specification and review table (doc/), the RTL of both levels at
full size, the testbench and reference model (ten runs pass at both levels),
the Murphi models, the four-state reset check, and the flow of both levels
through detailed placement with constraints by mode, scan chains stitched by
location (a flush through all twelve chains of the top passes).

Open: the bank's last 18.3 ps of setup and eleven slew faults, the top's
clock tree and routing, the top's use of the routed bank's views, flat
timing, the bus table, and a complete `signoff run` at both levels. Every
check that cannot pass yet stands in signoff/pending.

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS is
signed off), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, read in
place. `make model` also needs Debian's rumur.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the continuous-integration test: `make -j 3 test` |
| `make test` | bench with mutants at both levels, the bank through global placement with its checks, the floorplan check and its bad cases, and the early sign-off of both levels |
| `make model` | the two Murphi models (not in CI) |
| `make llc_bank-place` | the bank through detailed placement, into build/llc_bank/ |
| `make llc_bank-final llc_bank-views` | the bank's clock tree, routing, GDS and views (about 1.5 hours) |
| `make llc_data-place` | the top through detailed placement, with the bank's abstract |
| `make scan-flush-llc_bank`, `make reset-x` | the scan flush and the four-state reset check |

`build/` holds every result and is rebuilt from the committed files; make
reruns a stage only when the content of its inputs changes.
