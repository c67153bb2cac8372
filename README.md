# Josselin-ATC

Josselin-ATC is the shared address translation cache of an HPC NIC. Two request
ports (transmit and receive engines) each send one translation a cycle. The top
level `atc_top` translates through per-port endpoint and region tables, checks
bounds and permissions, and hashes the page to one of four cache slices. Each
slice (`atc_slice`, hardened once and placed four times) is a 4-way cache of
256 sets with its own miss queue toward the external page walker. A 590-signal
DMA write-data bus crosses the die in two pipeline stages. The design is in
ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C), with 20 SRAMs.

![placed top level](runs/atc_top_placed.png)

The top level after placement: four slice partitions around the west-east
spine with the table macros and the bus stages.

## Targets and results

| target | limit | result | run | commit |
|---|---|---|---|---|
| clock at SS, placed (trial netlist) | WNS no worse than -45 ps | slice -5.8 ps, top -16.3 ps (MISSQ_DEPTH 16) | runs/depth16-placement.rst | this landing |
| hit translations per cycle | at least 1.98 | 1.995 | bench `test=hit_stream` | d3dac90 |
| hit latency | at most 12 cycles | 12 | bench `test=latency` | d3dac90 |
| partition cells | about 24,000 planned | 22,000 at synthesis (MISSQ_DEPTH 16) | runs/slice-size.rst | 87709ae |
| top own cells | about 16,000 planned | 22,249 at synthesis | runs/depth16-placement.rst | this landing |
| partition utilization | 53% | 54.6% placed | runs/depth16-placement.rst | this landing |
| top channels | at most 12 um | 12 um, floorplan check passes | runs/floorplan-check.rst | 343b2c0 |
| bench mutants, top | 85% and 70% caught | 93.3% and 90.0% | `signoff run --only mutants` | e20fc2e |
| bench mutants, slice | 85% and 70% caught | 83.3% (miss, listed in signoff/pending) and 75% | `signoff run --only bench,mutants` | this landing |
| setup and hold, both modes, routed | closed at SS, hold at FF | not run (no clock tree or routing yet) | | |
| IR drop | 2.08% top, 0.32% partition | not run | | |
| idle power | at most 15% of full load | not run | | |
| quarter-load power | at most 40% of full load | not run | | |
| clk skew | at most 100 ps | not run | | |
| SLVT share | at most 35% of cells | 0.5% placed, both levels | runs/top-placement-2.rst | 343b2c0 |

Placed timing is with ideal clocks and placement parasitics, and rests on the
fakeram's typical-only timing view (an estimate). Mutants that survive at
the top (the gate hold-off counter, the register port's address capture, a
slice's answer room and `entry_has_request`) and in the slice (listed in
`signoff/pending`) still need sharper bench cases.

The design is not signed off: the trial netlist is placed at both levels, and
clock trees, scan stitching, routing and the full sign-off run are the next
work. Scan chains are not stitched yet, and the RTL's `scan_out` ports are
tied low until they are. No full `signoff run` has been made yet.
`signoff/pending` lists the slice's mutant score, the one miss of the checks
that CI runs.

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
| `make ci` | what CI runs: model tests, bench and mutants sign-off of both levels, the slice's flow check to global placement, the slice placed and held to its floorplan targets, early sign-off of both levels |
| `make slice-place`, `make top-place` | the flow of each level through placement |
| `make floorplan-check`, `make timing-report` | floorplan targets and placed timing of both levels |
| `make sim` | the testbench locally with Verilator |
| `make model` | the Murphi models (outside CI) |
| `make test-model` | the Python reference model's tests |

`.ci/run` installs what CI needs and calls `make ci`.
