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

The routed `atc_top`: the four slices in two rows around the spine, the tables'
SRAMs at its ends, the bus stages' fences (yellow) and the top's logic between
them.

## Targets and results

Slice figures come from `signoff run signoff/atc_slice.toml --record` on the
third routed slice after its post-route ECO (slice RTL of commit e6feb48,
ECO stage of commit 2d28152, run records `runs/slice-third-pass.rst` and
`runs/slice-eco.rst`), repeated after the top's RTL change. That run ends
SIGNOFF PASS. Top figures come from the eighth top build (top RTL of commit
4923afd, flow of commit 5101de7, run record `runs/top-eighth-build.rst`),
routed on the ECO slice's views, after the third run of its post-route ECO
(commit 9c01deb, `runs/top-eighth-eco.rst`), and from the full sign-off run
of that database. Where a row names the seventh build, the figure is that build's
(`runs/top-seventh-build.rst`).

| target | limit | result | run |
|---|---|---|---|
| setup at SS, slice | closed | +0.8 ps | runs/slice-eco.rst |
| hold at SS and FF, slice | closed | +13.3 ps SS, +4.1 ps FF | runs/slice-eco.rst |
| setup and hold, top | closed | eighth build after its third ECO: setup -8.6 ps at SS on 3 endpoints (`g_voq[0].u_voq_rx.not_empty` into slice 0's root clock gate enable); hold passes (+0.9 ps at FF); removal and recovery pass | runs/top-eighth-eco.rst |
| IR drop, slice share | 0.32% | 0.159% | runs/slice-eco.rst |
| IR drop, top share | 2.08% | 1.952% VDD, 1.865% VSS (eighth build after its third ECO) | runs/top-eighth-eco.rst |
| IR drop, levels added | 3% at 1.25 times full load | 2.624% VDD, 2.529% VSS (eighth build after its third ECO) | `make ir-sum` |
| skew inside the slice | 30 ps budget | 50.1 ps (clock_skew_ns); port registers 22.7 ps from the mean; clock-pin slew 46.3 ps at TT | runs/slice-eco.rst |
| flat clk skew | at most 100 ps | 77.0 ps (top share 77.0 ps against its 40 ps budget, boundary 14.0 ps), eighth build after its third ECO | `make flat-skew` |
| idle and quarter-load power | 15% and 40% of full load | eighth build after its third ECO: idle 8.4%, quarter load 39.3%, extracted wire load; the seventh build had 9.4% and 40.0% | `make power-ratio` |
| slice workload power | (figure only) | 22.4 mW, 18.3 mW of it in the SRAMs | runs/slice-third-pass.rst |
| SLVT share | at most 35% of cells | 3.4% flat (slice 3.6%, top 2.8%), eighth build after its third ECO | `make slvt-share` |
| partition utilization | 53% | 51.6% (cells, taps and macros over the core) | runs/slice-third-pass.rst |
| channels | at most 12 um | 11.954 um at both levels, routed | `make utilization` |
| DRC, LVS, routing, slice | clean | clean | runs/slice-eco.rst |
| DRC, LVS, routing, top | clean | clean (fifth to eighth builds) | runs/top-eighth-build.rst |
| clocks, top | port registers within 45.5 ps of the mean, clock-pin slew 60 ps | eighth build after its third ECO: pass (clock-pin slew 56.8 ps at TT in the ECO's own figure) | runs/top-eighth-eco.rst |
| data slew, top | 320 ps | eighth build after its third ECO: 6 pins up to 387 ps at SS, 5 at TT, 5 at FF, all on the port wires of `cfg_addr[3]` to `cfg_addr[7]` and `fill_frame[17]`, whose pins lie under the lower slices and whose wires run up the placement-blocked channel on M3 | runs/top-eighth-eco.rst |
| flat timing | closed | eighth build after its third ECO: setup -26.3 ps at SS (29 endpoints; slice-edge paths), hold passes | `make flat-timing` |
| scan flush, slice | every chain | pass: 4 chains, 6,006 flops, longest 1,502 | `make scan-flush-slice` |
| scan flush, top | every chain | pass: 21 chains, 31,424 flops, longest 1,804 (eighth build after its third ECO) | `make scan-flush-top` |
| reset simulation (Icarus) | no control output unknown | pass on both levels' RTL and final netlists (eighth build after its third ECO) | `make reset-sim` |
| SRAM enables without an access | none | none on all 20 macros, flat final netlists of the eighth build after its third ECO | `make sram-enable-check` |
| hit translations per cycle | at least 1.98 | 1.9977 | bench `test=hit_stream` |
| hit latency | at most 12 cycles | 12 | bench `test=latency` |
| mutants, slice | 85% and 70% | 90% and 80% | runs/slice-third-pass.rst |
| mutants, top | 85% and 70% | 100% and 95% (eighth build after its third ECO; 97 survives and is taken to be equivalent, argued, not proven) | runs/top-eighth-eco.rst |
| coverage | 90% lines and branches | slice 100% and 100%, top 99.8% and 99.8% | `signoff run --only coverage` |
| partition cells | about 24,000 planned | 22,495 at synthesis, 29,951 placed | runs/slice-third-pass.rst |
| full rebuild (`make signoff`) | from a clean checkout | ninth build (RTL of abbbd43): top SIGNOFF FAIL, 25 checks pass; setup -29.9 ps, hold -7.8 ps at FF, 3 slew pins, and the slice of that run failed on 4 slew pins (ECO of bcca4ff); own checks pass but flat timing (-44.8 ps); with the current ECO the same slice route passes sign-off | runs/top-ninth-build.rst, runs/slice-make-eco.rst |

Placed and routed timing rests on the fakeram's typical-only timing view, so
paths through the SRAMs are estimates.

The design is not signed off. The slice passed sign-off on the ECO database
recorded in `runs/slice-eco.rst`. The ECO stage has changed since; the
slice that `make` now routes passed a full sign-off run, not recorded, with
the ECO of commit 47884a2, whose edits in the slice are the current ECO's
(see below). The picture above is the eighth build's. The RTL was frozen at commit a3957ab. The top's RTL was then
changed at commit 45ee5c4 for the sixth build's setup misses, at commit
4923afd for Icarus, and at commit abbbd43, which counts fault events from
the response register, for the eighth build's worst setup path; the reasons
are in the specification. The eighth top build adds clock gates for register
groups whose reset overrides their enable (a flow change, for quarter-load
power) and is laid out against the routed slice's LEF. The third run of its
post-route ECO kept its incremental route (a pin without access point now
reroutes only its net) and its sign-off run passes 27 checks. It is open on
setup (-8.6 ps on 3 endpoints) and on data slew at six port wires. Flat
timing fails (-26.3 ps). The other project checks pass. That run predates
the RTL change of abbbd43, and its sign-off ran at commit 9c01deb.

`make signoff` ran from a clean clone of the repository in the build cache
(`runs/top-ninth-build.rst`). It was stopped and taken up again at commits
0db6f35 and bcca4ff, and `make`'s content stamps kept every stage whose
inputs were unchanged. It built both levels from synthesis to GDS: the
ninth top build, the first with the RTL of commit abbbd43. Its slice failed
sign-off on data slew (4 pins up to 326.7 ps at SS, limit 320). Under
`make -k` that kept the top's sign-off from running; commit bab49e1 removed
the dependency, and the top's sign-off and the own checks then ran with
make's own recipe and targets in the clone. The ninth top build ends
SIGNOFF FAIL with 25 checks passing: setup -29.9 ps (lookup-ready paths into
the top's clock gate enables), hold -7.8 ps at FF, 3 slew pins, and `levels`
and `record`, which follow from the slice's failure and the worse setup.
The own checks pass, except flat timing (-44.8 ps). With the current ECO
(commit 656642f onward), the same slice route passes sign-off in full
(`runs/slice-make-eco.rst`), so `make` at the current commit runs the
slice's ECO again and rebuilds the top after it. `make handoff` has not
been run from the ninth build.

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
| `make top-abstract`, `make handoff` | the top's LEF and Liberty; both levels' database, GDS, LEF, Liberty, netlist, SPEF and SDC, with the IR, power and IR-sum reports, in `build/handoff` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, then the project's own checks; each step runs whatever the one before gave, and the target fails if any failed |
| `make scan-flush-slice`, `make scan-flush-top`, `make reset-sim` | scan flush and four-state reset simulation on the final netlists |
| `make floorplan-check`, `make timing-report` | floorplan targets and placed timing of both levels |
| `make sim` | the testbench locally with Verilator |
| `make model` | the Murphi models (outside CI) |
| `make test-model` | the Python reference model's tests |

`.ci/run` installs what CI needs and calls `make ci`.
