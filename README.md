# Illimani-LLC data slice

`llc_data` is the data array of one last-level cache slice: 2048 lines of
64 bytes in four bank partitions (`llc_bank`, one design placed four times,
ten SRAMs each), with 32 parity bits a line and a per-group XOR of the dirty
lines kept in a central store of two SRAMs, so a parity error in a dirty line
is rebuilt without loss. It is built in ASAP7 for a 1.125 GHz core clock
(889 ps at SS, 0.63 V, 100 C). The manual is in doc/ (start at
doc/index.rst), the run records in runs/.

![placed bank](runs/llc_bank-place.png)

The placed bank: ten SRAMs along the north edge as five facing pairs, the
logic strip along the south edge, bus pins on the east edge.

## State

Figures come from commit 70af965 (RTL) and the runs named beside them. The
design is not signed off: it has been taken through placement only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, bank placed | 889 ps, WNS >= -45 ps at placement | WNS +2.5 ps, TNS 0 (ideal clocks, estimate) | runs/llc_bank-place.rst, run 3 |
| Core clock at SS, top placed | 889 ps | not yet placed | |
| Read latency | 6 cycles, equal for every bank (7 at most) | 6 cycles on every READ of the workload | bench `test=workload` |
| Throughput | one line in and one out every 2 cycles | 2.00 and 2.00 cycles per line | bench `test=workload` |
| Bank cells | about 22,000 | 25,280 after synthesis, 34,377 placed | runs/synthesis-trial.rst |
| Top cells (own) | about 16,000 | 23,873 after synthesis | flow, `make llc_data-synth` |
| SRAMs | 42 | 42 (10 per bank, 2 in the store) | RTL |
| Bank utilisation | 52% at the start | 53% placed | runs/llc_bank-place.rst |
| SLVT share | at most 25% per level | 1.8% of the placed bank | runs/llc_bank-place.rst |
| Coverage | 90% of lines and branches | 100% and 99.7% at `llc_data` | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 at `llc_data` | `signoff --only mutants` |
| Hold at FF, routing, IR drop, DRC, LVS | limits in signoff/*.limits.toml | not run yet | |

Closed: the specification (doc/), the RTL of both levels at full size, the
testbench and reference model (all ten runs pass at both levels), the Murphi
models, and the flow of the bank through placement.

Open: the top's placement, scan stitching, clock trees, routing, GDS,
hand-off views, and a complete `signoff run` at both levels. Items that are
not met stand in signoff/pending.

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
| `make llc_data-place` | the top through detailed placement |

`build/` holds every result and is rebuilt from the committed files; make
reruns a stage only when the content of its inputs changes.
