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

The routed `atc_top` of the fifteenth build after its post-route ECO: the
four slices in two rows around the spine, the tables' SRAMs at its ends, the
bus stages' fences (yellow) and the north and south pin rows (magenta).

## Status

The design is not signed off, and release 1.0 has not been made. The last
run is a recorded `make signoff` from a clean clone at commit bd4b42a
(`runs/fifteenth-build.rst`), which built both levels and ran both sign-offs
and every own check without a hand step. The slice passed sign-off
(SIGNOFF PASS, 28 checks). The top ends SIGNOFF FAIL with 28 checks passing
and only `electrical` failing: one data pin of the bus's second stage at
385.6 ps of slew against 320 ps. Setup (+8.08 ps at SS) and hold (+3.62 ps
at FF) pass in both modes, as do clocks, DRC, LVS and IR drop. Of the
project's own checks, all pass but flat timing, which misses setup by 2.7 ps
on one path into a slice. Every miss stands in `signoff/pending` with its
figure and cause. A third ECO pass on the top's routes, now part of the
flow (commit 4990e57), cleared the slew pin when tried by hand on a copy of
that run's database; it has not been through a full run.

## Targets and results

Figures come from the run at bd4b42a (`runs/fifteenth-build.rst`) unless a
row says otherwise. Placed and routed timing rests on the fakeram's
typical-only timing view, so paths through the SRAMs are estimates.

| target | limit | result | run |
|---|---|---|---|
| setup and hold, slice | closed at SS, hold at FF too | pass: setup +9.8 ps at SS, hold +0.3 ps at FF; SIGNOFF PASS, 28 checks, recorded | runs/fifteenth-build.rst |
| setup, top | closed at SS | pass: +8.08 ps, both modes | runs/fifteenth-build.rst |
| hold, top | closed at SS and FF | pass: +12.0 ps at SS, +3.62 ps at FF, both modes | runs/fifteenth-build.rst |
| root gate enables | from top registers alone | each from its own register; no `lkp_ready` reaches a clock-gate enable | runs/top-tenth-build.rst |
| data slew, top | 320 ps | 385.6 ps on 1 pin (`u_bus_stage2.out_data[207]/D`), both modes | runs/fifteenth-build.rst |
| clock slew, top | 60 ps at TT | pass, 51.1 ps | runs/fifteenth-build.rst |
| DRC, LVS, top | clean | pass | runs/fifteenth-build.rst |
| IR drop, top share | 2.08% | 1.956% (worst instances and drop map of the thirteenth build: `make ir-map`, `runs/atc_top_ir_vdd.png`) | runs/fifteenth-build.rst |
| IR drop, slice share | 0.32% | 0.159% | runs/fifteenth-build.rst |
| IR drop, levels added | 3% at 1.25 times full load | VDD 2.633% | `make ir-sum`, runs/fifteenth-build.rst |
| flat timing | closed | setup -2.7 ps on 1 endpoint (`u_slice0/e5_iova_low[12]` from the lookup arbiter), func at SS; hold passes | `make flat-timing`, runs/fifteenth-build.rst |
| flat clk skew | at most 100 ps | 72.7 ps | `make flat-skew`, runs/fifteenth-build.rst |
| idle and quarter-load power | 15% and 40% of full load | idle 8.4%, quarter load 39.8% | `make power-ratio`, runs/fifteenth-build.rst |
| SRAM enables without an access | none, flat netlist | pass | `make sram-enable-check`, runs/fifteenth-build.rst |
| SLVT share | at most 35% of cells | 3.0% flat (slice 3.2%, top 2.2%) | `make slvt-share`, runs/fifteenth-build.rst |
| partition utilization, channels | 53%, at most 12 um | 51.6%, 11.954 um | `make utilization`, runs/fifteenth-build.rst |
| north and south port wires | M7 over partitions, none in a channel, first cell at the spine's edge | pass: 675 port cells within 5 um of the spine edge, all 676 wires on M7 over the partitions | `make port-wires-check`, runs/fifteenth-build.rst |
| scan flush | every chain, both levels | pass: slice 4 chains, 6,006 flops; top 21 chains, 31,433 flops | `make scan-flush-slice`, `make scan-flush-top`, runs/fifteenth-build.rst |
| reset simulation (Icarus) | no control output unknown | pass on both levels' RTL and netlists, 82 control outputs | `make reset-sim`, runs/fifteenth-build.rst |
| register port reset race (formal) | no replay of a previous access | pass, by induction | `make reset-race` |
| hit translations per cycle | at least 1.98 | 1.9973 | bench `test=hit_stream`, runs/fifteenth-build.rst |
| hit latency | at most 12 cycles | 12; the first lookup into an idle slice also 12 | bench `test=latency`, `test=wake` |
| mutants | 85% and 70% | slice 90% and 80%, top 93.3% and 95%; of the top's three survivors, two have tests since, one of them outside sign-off's count; the slice's seven survivors and one of the top's have no test yet (runs/fifteenth-build.rst) | sign-off |
| coverage | 90% lines and branches | slice 100% and 100%, top 99.85% and 99.82% | sign-off |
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
Icarus Verilog, SymbiYosys (`sby`) with Yices, KLayout and Python 3 with pytest. `make model` also needs
rumur (`apt-get install rumur`).

## Build

| command | what it does |
|---|---|
| `make ci` | what CI runs: model and script tests, the register port's reset race, the idle slice-clock probe, the slice's fill intake at its own ports, bench, mutants and coverage sign-off of both levels, the slice's flow check to global placement, the slice placed and held to its floorplan and scan targets, early sign-off of both levels |
| `make signoff` | both levels from a clean checkout to GDS, ECOs included, `signoff run` at each level (the slice's beside the top's build) and the project's own checks (the netlist simulations beside the sign-off runs, the rest after the top's sign-off, in three groups side by side); each step runs whatever the one before gave, and the target fails if any failed. `SIGNOFF_FLAGS=--record` records the run, and `SLICE_THREADS` and `TOP_THREADS` (8 unless set) give each level's flow threads, since a build repeats exactly only at the same count |
| `make ir-map` | the top's worst IR drop instances on each rail and its VDD drop map (`runs/atc_top_ir_vdd.png`), from the sign-off run's voltages |
| `make handoff`, `make handoff-readback` | both levels' database, GDS, LEF, Liberty (three corners), netlist, SPEF per corner and SDC per mode, with the IR, power and IR-sum reports and a manifest, in `build/handoff`; then each level's views read back into OpenROAD, OpenSTA and KLayout |
| `make slice-final`, `make top-final` | each level to GDS |
| `make sim` | the testbench locally with Verilator |
| `make sim-clock-probe`, `make sim-slice-fill`, `make reset-race` | the idle case with the slices' clock pins probed (RTL only), one slice's fill intake driven at its own ports at `MISSQ_DEPTH` 8 and 16, and the formal check that `cfg_rst_n` reaching the register port's loads one `cfg_clk` edge apart never replays an access |
| `make model` | the Murphi models (outside CI) |

`.ci/run` installs what CI needs and calls `make ci`. A clean-clone run of `.ci/run` with an empty HOME took 20 minutes (1,224 s) at commit ee3518e, alone on a new machine.
