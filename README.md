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

The routed `atc_top` of the thirteenth build after its post-route ECO: the
four slices in two rows around the spine, the tables' SRAMs at its ends, the
bus stages' fences (yellow) and the north and south pin rows (magenta).

## Status

The design is not signed off, and release 1.0 has not been made. The last
run is a recorded `make signoff` from a clean clone at commit 08dda8e
(`runs/thirteenth-build.rst`), which built both levels and ran both
sign-offs without a hand step. The slice passed sign-off
(SIGNOFF PASS, 28 checks). The top ends SIGNOFF FAIL with 28 checks passing
and only `slack` failing: setup -1.62 ps on one endpoint (a slice's walk
field through a tree-stage hold cell into the walker arbiter) and hold
-0.99 ps at SS on one port capture (`rx_req_tag[4]`). Data slew, clocks,
DRC, LVS and IR drop pass. Of the project's own checks, scan flush at both
levels, the reset simulation, the SRAM enable check, the power ratios (idle
8.4%, quarter load 39.7% of full load), flat skew, SLVT share, utilization,
IR sum and the placed floorplan pass. Flat timing misses setup by 5.2 ps
across a slice edge and hold by 7.5 ps on port captures, and one north port
wire runs in a channel. Flat timing, skew, SLVT share, utilization, IR sum
and the port-wire check finished after the session in which the run was
made, with the same commands in the same clone. Every miss stands in
`signoff/pending` with its figure and cause.

Trials of the top after that run (`runs/fourteenth-trials.rst`, not
recorded, with the thirteenth build's slice) took setup and hold to +4.82 ps
and +4.24 ps at sign-off, put every north and south port wire on M7, and
left three slew pins at 338.9 ps behind one delay cell and one flat setup
path at -11.0 ps into a slice. The ECO rules for both (commits 965fc66 and
3dd5381) have not yet been through a full run.

## Targets and results

Figures come from the run at 08dda8e (`runs/thirteenth-build.rst`) unless a
row says otherwise. Placed and routed timing rests on the fakeram's
typical-only timing view, so paths through the SRAMs are estimates.

| target | limit | result | run |
|---|---|---|---|
| setup and hold, slice | closed at SS, hold at FF too | pass: setup +9.8 ps at SS, hold +0.3 ps at FF; SIGNOFF PASS, 28 checks, recorded | runs/thirteenth-build.rst |
| setup, top | closed at SS | -1.62 ps on 1 endpoint (`u_slice0/miss_vpn[35]` into `u_walker_arbiter.out_walk[41]` through a hold cell) | runs/thirteenth-build.rst |
| hold, top | closed at SS and FF | -0.99 ps at SS on 1 endpoint (`rx_req_tag[4]` into `u_ingress_rx.skid_entry[1][4]`), both modes; +3.0 ps at FF | runs/thirteenth-build.rst |
| root gate enables | from top registers alone | each from its own register; no `lkp_ready` reaches a clock-gate enable | runs/top-tenth-build.rst |
| data slew, top | 320 ps | pass, worst 315.5 ps | runs/thirteenth-build.rst |
| clock slew, top | 60 ps at TT | pass, 56.5 ps | runs/thirteenth-build.rst |
| DRC, LVS, top | clean | pass | runs/thirteenth-build.rst |
| IR drop, top share | 2.08% | VDD 1.954%, VSS 1.868% (worst instances and drop map: `make ir-map`, `runs/atc_top_ir_vdd.png`) | runs/thirteenth-build.rst |
| IR drop, slice share | 0.32% | 0.159% | runs/thirteenth-build.rst |
| IR drop, levels added | 3% at 1.25 times full load | VDD 2.631%, VSS 2.533% | `make ir-sum`, runs/thirteenth-build.rst |
| flat timing | closed | setup -5.2 ps on 2 endpoints across a slice edge, hold -7.5 ps on 4 port captures, func at SS; FF passes | `make flat-timing`, runs/thirteenth-build.rst |
| flat clk skew | at most 100 ps | 65.9 ps | `make flat-skew`, runs/thirteenth-build.rst |
| idle and quarter-load power | 15% and 40% of full load | idle 8.4%, quarter load 39.7%; 48.56 mW of standard cells at full load | `make power-ratio`, `make power-breakdown`, runs/thirteenth-build.rst |
| SRAM enables without an access | none, flat netlist | pass | `make sram-enable-check`, runs/thirteenth-build.rst |
| SLVT share | at most 35% of cells | 3.3% flat (slice 3.2%, top 3.5%) | `make slvt-share`, runs/thirteenth-build.rst |
| partition utilization, channels | 53%, at most 12 um | 51.6%, 11.954 um | `make utilization`, runs/thirteenth-build.rst |
| north and south port wires | M7 over partitions, none in a channel, first cell at the spine's edge | every port cell within 5 um of the spine edge (675); every wire on M7 over the partitions but `rx_rsp_attr[1]`, which runs on M4 and M5 up the channel between the upper partitions | `make port-wires-check`, runs/thirteenth-build.rst |
| scan flush | every chain, both levels | pass: slice 4 chains, 6,006 flops; top 21 chains, 31,433 flops | `make scan-flush-slice`, `make scan-flush-top`, runs/thirteenth-build.rst |
| reset simulation (Icarus) | no control output unknown | pass on both levels' RTL and netlists, 82 control outputs | `make reset-sim`, runs/thirteenth-build.rst |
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
| `make signoff` | both levels from a clean checkout to GDS, ECOs included, `signoff run` at each level (the slice's beside the top's build) and the project's own checks (the netlist simulations beside the sign-off runs, the rest after the top's sign-off, in three groups side by side); each step runs whatever the one before gave, and the target fails if any failed. `SIGNOFF_FLAGS=--record` records the run, and `SLICE_THREADS` and `TOP_THREADS` (8 unless set) give each level's flow threads, since a build repeats exactly only at the same count |
| `make ir-map` | the top's worst IR drop instances on each rail and its VDD drop map (`runs/atc_top_ir_vdd.png`), from the sign-off run's voltages |
| `make handoff`, `make handoff-readback` | both levels' database, GDS, LEF, Liberty (three corners), netlist, SPEF per corner and SDC per mode, with the IR, power and IR-sum reports and a manifest, in `build/handoff`; then each level's views read back into OpenROAD, OpenSTA and KLayout |
| `make slice-final`, `make top-final` | each level to GDS |
| `make sim` | the testbench locally with Verilator |
| `make model` | the Murphi models (outside CI) |

`.ci/run` installs what CI needs and calls `make ci`. A clean-clone run of `.ci/run` with an empty HOME took 24 minutes (1,428 s) at commit 6b8a391, beside a build that held 10 cores.
