# Josselin-ATC

Josselin-ATC is the shared address translation cache of an HPC NIC. Two request
ports (transmit and receive engines) each send one translation a cycle. The top
level `atc_top` translates through per-port endpoint and region tables, checks
bounds and permissions, and hashes the page to one of four cache slices. Each
slice (`atc_slice`, hardened once and placed four times) is a 4-way cache of
256 sets with its own miss queue toward the external page walker. A 590-signal
DMA write-data bus crosses the die in two pipeline stages. The design is in
ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C), with 20 SRAMs.

![routed slice](runs/atc_slice_routed.png)

The routed `atc_slice` partition: the four SRAMs on the far (north) edge in
back-to-back pairs, the logic toward the pins on the south edge.

## Targets and results

Slice figures come from `signoff run signoff/atc_slice.toml` on the first
routed slice (flow and netlist of commit 39a1754, RTL checks of commit
55dae74, run record `runs/slice-first-route.rst`). The top has not been
routed yet.

| target | limit | result | run |
|---|---|---|---|
| setup at SS, slice | closed | -24 ps (`busy` output, 1 endpoint) | runs/slice-first-route.rst |
| hold at SS and FF, slice | closed | -15 ps (SS), -5 ps (FF), input ports | runs/slice-first-route.rst |
| setup and hold, top | closed | not run (no routed top) | runs/top-first-tree.rst |
| IR drop, slice share | 0.32% | 0.45% VDD, 0.39% VSS | runs/slice-first-route.rst |
| IR drop, top share | 2.08% | not run | |
| skew inside the slice | 30 ps budget | 135 ps (clock_skew_ns); port registers 76 ps from the mean | runs/slice-first-route.rst |
| flat clk skew | at most 100 ps | not run (no routed top) | |
| idle and quarter-load power | 15% and 40% of full load | not run (no routed top) | |
| slice workload power | (figure only) | 22.2 mW, 18.1 mW of it in the SRAMs | runs/slice-first-route.rst |
| partition utilization | 53% | 57.6% (cells, taps and macros over the core) | runs/slice-first-route.rst |
| DRC, LVS, routing, antennas, slice | clean | clean (DRC sampled on 39 of 192 windows) | runs/slice-first-route.rst |
| scan flush, slice | every chain | pass: 4 chains, 6,005 flops, longest 1,502 | `make scan-flush-slice` |
| reset simulation (Icarus) | no control output unknown | RTL pass at both levels; routed slice fails on `scan_out` | `make reset-sim` |
| hit translations per cycle | at least 1.98 | 1.995 | bench `test=hit_stream` |
| hit latency | at most 12 cycles | 12 | bench `test=latency` |
| mutants, top | 85% and 70% | 96.7% and 90% | `signoff run --only mutants` |
| mutants, slice | 85% and 70% | 90% and 85% | `signoff run` (full) |
| coverage | 90% lines and branches | top 99.8% and 99.8%, slice 100% and 100% | `signoff run --only coverage` |
| partition cells | about 24,000 planned | 22,782 at synthesis, 30,765 placed | `signoff run` (full) |

Placed and routed timing rests on the fakeram's typical-only timing view, so
paths through the SRAMs are estimates.

The design is not signed off. The slice's full run ends SIGNOFF FAIL on
slack, clocks, electrical and IR, each listed in `signoff/pending` with its
figure. The top's first clock tree, built on the first slice's views, missed
the root clock gate enables by up to 447 ps and was stopped before routing,
so every top check that needs a routed database is listed too. A second slice
pass (registered `busy`, stronger SRAM clock gates, denser M5 straps and scan
chains that end on reset flops) is in the flow and RTL but has not been
routed yet; a 20 ps hold margin tried in it stopped repair at the buffer
limit and was dropped. The RTL is not frozen.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/design_review.rst`: review findings and the test or run for each.
- `doc/model_checking.rst`: the Murphi models and what they found.
- `runs/`: run records, layout pictures and report excerpts.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command, whose verdict
alone signs the design off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3 with pytest. `make model` also needs
rumur (`apt-get install rumur`).

## Use

| command | what it does |
|---|---|
| `make ci` | what CI runs: model, scan and reset script tests, bench, mutants and coverage sign-off of both levels, the slice's flow check to global placement, the slice placed and held to its floorplan and scan targets, early sign-off of both levels |
| `make slice-final`, `make slice-abstract`, `make top-final` | each level to GDS; the partition's LEF, Liberty (one corner a session), GDS and clock latency for the top |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, then the project's own checks (use `make -k`) |
| `make scan-flush-slice`, `make scan-flush-top`, `make reset-sim` | scan flush and four-state reset simulation on the final netlists |
| `make floorplan-check`, `make timing-report` | floorplan targets and placed timing of both levels |
| `make sim` | the testbench locally with Verilator |
| `make model` | the Murphi models (outside CI) |
| `make test-model` | the Python reference model's tests |

`.ci/run` installs what CI needs and calls `make ci`.
