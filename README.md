# Josselin-ATC

Josselin-ATC is the shared address translation cache of an HPC NIC. Two request
ports (transmit and receive engines) each send one translation a cycle. The top
level `atc_top` translates through per-port endpoint and region tables, checks
bounds and permissions, and hashes the page to one of four cache slices. Each
slice (`atc_slice`, hardened once and placed four times) is a 4-way cache of
256 sets with its own miss queue toward the external page walker. A 590-signal
DMA write-data bus crosses the die in two pipeline stages. The design is in
ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C), with 20 SRAMs.

![routed top](runs/atc_top_routed.png)

The routed `atc_top` of the tenth build after its post-route ECO: the four
slices in two rows around the spine, the tables' SRAMs at its ends, the bus
stages' fences (yellow) and the north and south pin rows (magenta).

## Status

The design is not signed off, and release 1.0 has not been made. The slice
passed sign-off at commit 1540eb3, on the ninth build's route with that
commit's ECO. The ECO has since gained a rule for pins without access point,
which has not yet run. The top's last build (the tenth) is routed and through
its post-route ECO, but its final report stopped on an unconnected supply, so
it has no GDS. The floorplan has been fixed since, not rebuilt. Its sign-off
timing reads setup -16.4 ps and hold -5.6 ps at FF. Every miss stands in
`signoff/pending` with its figure and cause. `make signoff` has not yet run
end to end at the current commit, whose floorplan and hold repair differ from
the tenth build's (see `runs/top-tenth-build.rst`).

## Targets and results

Slice figures come from `signoff run signoff/atc_slice.toml` at commit
1540eb3 on the slice of the ninth build's route with the current ECO.
Top figures come from the tenth top build and its sign-off run
(`runs/top-tenth-build.rst`), at the commit that the record names. Placed and
routed timing rests on the fakeram's typical-only timing view, so paths
through the SRAMs are estimates.

| target | limit | result | run |
|---|---|---|---|
| setup and hold, slice | closed at SS, hold at FF too | pass: setup +7.4 ps at SS, hold +0.4 ps at FF; SIGNOFF PASS, 28 checks (not recorded) | slice of the ninth build's route with the current ECO, sign-off at 1540eb3 |
| setup, top | closed at SS | -16.4 ps on 17 endpoints (register block's table write through the ingress stall into the queue entry gates) | runs/top-tenth-build.rst |
| hold, top | closed at SS and FF | +8.7 ps at SS, -5.6 ps at FF on 6 endpoints | runs/top-tenth-build.rst |
| root gate enables | from top registers alone | each from its own register, worst +33.4 ps at SS; no `lkp_ready` reaches a clock-gate enable | runs/top-tenth-build.rst |
| data slew, top | 320 ps | 2 pins up to 338.6 ps at SS in func, 4 in shift | runs/top-tenth-build.rst |
| DRC, LVS, grid, IR, top | clean; IR top share 2.08% | not reached: the tenth build's final report stopped on enable registers placed off the grid (fixed at de53fc3, not rebuilt); the eighth build's third ECO had DRC and LVS clean and IR 1.952% | runs/top-tenth-build.rst |
| IR drop, slice share | 0.32% | 0.159% | slice sign-off at 1540eb3 |
| IR drop, levels added | 3% at 1.25 times full load | not reached in the tenth build; 2.631% in the ninth | runs/top-ninth-build.rst |
| flat timing | closed | setup -16.4 ps, hold -5.6 ps at FF, the top sign-off's own figures; worst slice-edge path -6.2 ps (ninth build: -44.8 ps) | `make flat-timing`, tenth build |
| flat clk skew | at most 100 ps | 77.8 ps | `make flat-skew`, tenth build |
| idle and quarter-load power | 15% and 40% of full load | idle 7.9%, quarter load 39.1% (tenth build; 7.6% and 38.8% in the ninth) | `make power-ratio`, tenth build |
| SRAM enables without an access | none | none, flat netlists of both levels | `make sram-enable-check`, tenth build |
| SLVT share | at most 35% of cells | 3.1% flat (slice 3.2%, top 2.6%) | `make slvt-share`, tenth build |
| partition utilization, channels | 53%, at most 12 um | 51.6%, 11.954 um | `make utilization`, tenth build |
| north and south port wires | M7 over partitions, none in a channel | 11 nets below M7 over a partition at 4 pin pitches (tenth build); none at global route with 8 pitches (commit 82fa324 on) | runs/top-tenth-build.rst |
| scan flush | every chain, both levels | pass: slice 4 chains, 6,006 flops; top 21 chains, 31,426 flops | `make scan-flush-slice`, `make scan-flush-top`, tenth build |
| reset simulation (Icarus) | no control output unknown | pass on both levels' RTL and netlists | `make reset-sim`, tenth build |
| hit translations per cycle | at least 1.98 | 1.9973 | bench `test=hit_stream` |
| hit latency | at most 12 cycles | 12; the first lookup into an idle slice also 12 | bench `test=latency`, `test=wake` |
| mutants | 85% and 70% | slice 90% and 80%, top 96.7% and 95% | sign-off |
| coverage | 90% lines and branches | slice 100% and 100%, top 99.8% and 99.8% | sign-off |
| outline | slice at most 20,800 um2, top 124,000 um2 | 20,792.9 and 123,968 um2 | sign-off `goals` |

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and every change
  after RTL freeze with its reason.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/integration.rst`: what the chip needs to place and time the block.
- `doc/design_review.rst`: review findings and the test or run for each.
- `doc/model_checking.rst`: the Murphi models and what they found.
- `runs/`: the run table (`runs/index.rst`), a record of each run that
  decided something, the build history (`runs/history.rst`), layout pictures
  and report excerpts.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command, whose verdict
alone signs the design off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3 with pytest. `make model` also needs
rumur (`apt-get install rumur`).

## Build

| command | what it does |
|---|---|
| `make ci` | what CI runs: model and script tests, bench, mutants and coverage sign-off of both levels, the slice's flow check to global placement, the slice placed and held to its floorplan and scan targets, early sign-off of both levels |
| `make signoff` | both levels from a clean checkout to GDS, ECOs included, `signoff run` at each level, then the project's own checks; each step runs whatever the one before gave, and the target fails if any failed |
| `make handoff`, `make handoff-readback` | both levels' database, GDS, LEF, Liberty (three corners), netlist, SPEF per corner and SDC per mode, with the IR, power and IR-sum reports and a manifest, in `build/handoff`; then each level's views read back into OpenROAD, OpenSTA and KLayout |
| `make slice-final`, `make top-final` | each level to GDS |
| `make sim` | the testbench locally with Verilator |
| `make model` | the Murphi models (outside CI) |

`.ci/run` installs what CI needs and calls `make ci`. A clean-clone run of `.ci/run` with an empty HOME took 24 minutes on 6 cores at commit 82fa324, beside other runs.
