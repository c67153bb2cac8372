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

The routed `atc_top` of the eleventh build after its post-route ECO: the
four slices in two rows around the spine, the tables' SRAMs at its ends, the
bus stages' fences (yellow) and the north and south pin rows (magenta).

## Status

The design is not signed off, and release 1.0 has not been made. The top's
last build (the eleventh, `runs/top-eleventh-build.rst`) is routed to GDS
through its post-route ECO. Its sign-off passed 24 checks, DRC, LVS, IR
drop and routing among them, and data slew is within its limit. It fails setup by 16.3 ps (the lookup
arbiter's select into a slice's lookup pins), hold by 26.3 ps at SS and
18.7 ps at FF, and the 60 ps clock slew limit on 15 pins. The hold and
clock slew misses come from one widely spread leaf of the register tree,
which the ECO splits. The slice passed sign-off at commit 1540eb3; a clean
`make signoff` at commit 88962c1 failed the slice's setup by 1.9 ps, with an
ECO hold margin that has since been set back. Every miss stands in
`signoff/pending` with its figure and cause.

## Targets and results

Slice figures come from `signoff run signoff/atc_slice.toml` at commit
1540eb3 on the slice of the ninth build's route with that commit's ECO,
unless a row says otherwise. Top figures come from the eleventh top build
and its sign-off run (`runs/top-eleventh-build.rst`, commit 88962c1), or
from the tenth where the row says so. Placed and routed timing rests on the
fakeram's typical-only timing view, so paths through the SRAMs are
estimates.

| target | limit | result | run |
|---|---|---|---|
| setup and hold, slice | closed at SS, hold at FF too | pass: setup +7.4 ps at SS, hold +0.4 ps at FF; SIGNOFF PASS, 28 checks (not recorded). At 88962c1, with a 12 ps ECO hold margin: setup -1.9 ps on 1 endpoint | slice sign-off at 1540eb3; runs/top-eleventh-build.rst |
| setup, top | closed at SS | -16.3 ps on 20 endpoints (a queue head's `not_empty` through the lookup arbiter's select into slice 1's lookup pins) | runs/top-eleventh-build.rst |
| hold, top | closed at SS and FF | -26.3 ps at SS, -18.7 ps at FF (`fill_valid` into a register on a clock leaf that the ECO split) | runs/top-eleventh-build.rst |
| root gate enables | from top registers alone | each from its own register, worst +33.4 ps at SS; no `lkp_ready` reaches a clock-gate enable | runs/top-tenth-build.rst |
| data slew, top | 320 ps | pass at SS and FF in both modes | runs/top-eleventh-build.rst |
| clock slew, top | 60 ps at TT | 15 pins up to 92.0 ps | runs/top-eleventh-build.rst |
| DRC, LVS, top | clean | pass | runs/top-eleventh-build.rst |
| IR drop, top share | 2.08% | 1.955% | runs/top-eleventh-build.rst |
| IR drop, slice share | 0.32% | 0.159% | slice sign-off at 1540eb3 |
| IR drop, levels added | 3% at 1.25 times full load | not run on the eleventh build; 2.631% in the ninth | runs/top-ninth-build.rst |
| flat timing | closed | not run on the eleventh build; tenth build: setup -16.4 ps, hold -5.6 ps at FF | `make flat-timing`, tenth build |
| flat clk skew | at most 100 ps | 77.8 ps | `make flat-skew`, tenth build |
| idle and quarter-load power | 15% and 40% of full load | idle 7.9%, quarter load 39.1% (tenth build) | `make power-ratio`, tenth build |
| SRAM enables without an access | none | none, flat netlists of both levels | `make sram-enable-check`, tenth build |
| SLVT share | at most 35% of cells | 3.1% flat (slice 3.2%, top 2.6%) | `make slvt-share`, tenth build |
| partition utilization, channels | 53%, at most 12 um | 51.6%, 11.954 um | `make utilization`, tenth build |
| north and south port wires | M7 over partitions, none in a channel | every one on M7 over the partitions (676 nets); 7 port cells moved by the ECO stand up to 5.40 um into the spine | runs/top-eleventh-build.rst |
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
| `make signoff` | both levels from a clean checkout to GDS, ECOs included, `signoff run` at each level (the slice's beside the top's build), then the project's own checks; each step runs whatever the one before gave, and the target fails if any failed. `SIGNOFF_FLAGS=--record` records the run |
| `make handoff`, `make handoff-readback` | both levels' database, GDS, LEF, Liberty (three corners), netlist, SPEF per corner and SDC per mode, with the IR, power and IR-sum reports and a manifest, in `build/handoff`; then each level's views read back into OpenROAD, OpenSTA and KLayout |
| `make slice-final`, `make top-final` | each level to GDS |
| `make sim` | the testbench locally with Verilator |
| `make model` | the Murphi models (outside CI) |

`.ci/run` installs what CI needs and calls `make ci`. A clean-clone run of `.ci/run` with an empty HOME took 20 minutes (1,170 s) at commit 81b8d6b.
