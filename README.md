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

## Targets and results

| target | limit | result | run | commit |
|---|---|---|---|---|
| clock | 909 ps at SS | not measured yet | | |
| hit translations per cycle | at least 1.98 | not measured yet | | |
| hit latency | at most 12 cycles | not measured yet | | |
| partition cells | about 24,000 | not measured yet | | |
| top own cells | about 16,000 | not measured yet | | |
| placed WNS at SS, both levels | no worse than -45 ps (trial netlist) | not measured yet | | |
| setup and hold, both modes | closed at SS, hold at FF | not run yet | | |
| IR drop | 2.08% top, 0.32% partition | not run yet | | |
| idle power | at most 15% of full load | not run yet | | |
| quarter-load power | at most 40% of full load | not run yet | | |
| clk skew | at most 100 ps | not run yet | | |
| SLVT share | at most 35% of cells | not run yet | | |

The design is not signed off. Every open item stands in `signoff/pending`.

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
| `make ci` | what CI runs: model tests, bench sign-off of both levels, flow to global placement of the slice, floorplan checks, early sign-off |
| `make sim` | the testbench locally with Verilator |
| `make model` | the Murphi models (outside CI) |
| `make test-model` | the Python reference model's tests |

`.ci/run` installs what CI needs and calls `make ci`.
