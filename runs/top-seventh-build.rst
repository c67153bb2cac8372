Top: seventh build, after the RTL change against the freeze
============================================================

The sixth build's sign-off run left the top 103.6 ps short of setup on three
kinds of path that no repair could reach (see the top's first sign-off
record). The top's RTL was changed for each of them, with the slice RTL left as
frozen, and the top was built again from synthesis on the ECO slice's views
(commit 45ee5c4 for the RTL, flow of commit ef6c6e7):

================================== ========= =====================================
path at SS, sixth build            slack     change
================================== ========= =====================================
``scan_in[11]`` to a slice chain   -103.6 ps register at each end of every slice
                                             chain, kept a plain flop by
                                             ``flow/top_scan_swap.tcl``
slice ``busy`` to its root gate    -90.2 ps  ``busy`` registered at the top, and
                                             the gate held open for two cycles
                                             after a wake-up
slice response valid to another    -74.8 ps  each slice's ready from a holding
slice's ready                                register in the return arbiter
``fill_valid`` to the capture      -35.7 ps  capture register enabled by
register's clock gate                        ``fill_ready``
================================== ========= =====================================

The bench passes all twelve runs with the same figures as before
(``hit_translations_per_cycle`` 1.9977, ``hit_latency_cycles`` 12). Top
mutants reach 93.3% and 90% (28 of 30 and 18 of 20), coverage 99.8% of lines
and branches. The one new survivor, number 28, sticks bit 0 of ``rank[0]`` in
the comparison of ``rank[0]`` with itself, which is false either way, so it
is equivalent. A bench case was added in which all four slices' fills answer
the transmit port together while faults stream, so that every requester of
the return arbiter backs up at once.

Synthesis gave 24,848 cells, 7,400 flops swapped to SDFH and 32 stage
registers kept plain::

  [INFO FLW-0002] scan swap: 7400 flops now SDFH
  [INFO FLW-0042] scan stage: 32 registers kept as plain flops

The first floorplan stopped on the stage check, because synthesis names the
output side's registers after the ``scan_out`` ports that they drive::

  [ERROR FLW-0041] scan stage: 0 stage registers found, 32 expected

The top's four clk chains now hold 1,804 flops each (1,633 before).

Placement repair ended at +0.3 ps setup with ideal clocks. After the tree,
repair ended at -6.6 ps on 23 endpoints, where the sixth build had
-113.6 ps::

  final |      11 |     544 |       11 |      0 |    12 |    +0.0% |   -6.590 |    -6885.6 |      -71.9 |     23 | _38141_/ENA

Port wires beside the partitions
--------------------------------

The sixth build's data slew misses were on south port nets near the die's
centre line. Their routes show why. ``fill_valid``, ``fill_frame[0]`` and
``fill_fault[2]`` each ran about 125 um up M3, three adjacent tracks at
x = 189.66 to 189.73 um, inside the 1.08 um core margin of ``u_slice3``,
which the partition's abstract leaves unobstructed::

  fill_valid    M3 (189.69, 0.83) to (189.69, 125.63), 124.8 um
  fill_frame[0] M3 (189.73, 0.25) to (189.73, 125.36), 125.1 um
  fill_fault[2] M3 (189.66, 0.20) to (189.66, 122.94), 122.7 um

In sign-off's parasitics ``fill_valid`` carries 31.3 fF, 23.8 fF of it
coupled to the other two, and 3.9 kOhm on that one segment. Three ways to
keep such wires off the low layers were tried, each on this build's
clock-tree database, and none converged in global routing:

- double M7 spacing on the 689 north and south port nets. The router ran its
  30 extra iterations and then began to drop the rule net by net
  (``GRT-0273 Disabled NDR (to reduce congestion)``, 64 nets after
  50 minutes). Without the rule it needs 4 iterations.
- M2 to M6 closed to signals in the channels between the partitions (with
  2 um of each partition's margin) and in the die's edge bands:
  ``GRT-0116``, 929 overflow on M6 over the partitions.
- the channels alone, and the channels stopped 4 um short of the partitions'
  pin edges: still overflowing after 24 and 21 extra iterations, all of it
  at x = 174 to 178 um, y = 1 to 13 um, beside the register port's pins.

The build went on from the global route without any of them, as the sixth
did. The ECO stage now upsizes an output port's driver whose edge is over
300 ps (port nets stay out of repair), and splits clock leaves that a clock
gate drives. The input port nets, driven by the specification's BUFx4, are
left as they route.

Route and ECO
-------------

The routed top's picture (``flow/layout_picture.py``) was drawn from this
build and has since been replaced by the eighth build's, which has the same
floorplan.

Global routing needed 4 extra iterations and ended without overflow, and
detailed routing was clean after its seventh iteration, in 65 minutes on
8 threads::

  [INFO DRT-0199]   Number of violations = 13833.      (iteration 0)
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 07:46:31, elapsed time = 01:05:04, memory = 15722.39 (MB), peak = 18394.85 (MB)

The post-route ECO stage (``flow/eco.tcl``), run on the top for the first
time, found before its edits::

  ECO before: setup WNS -23.4 ps, TNS -51.2 ps at slow
  ECO before: hold -23.9 ps at slow
  ECO before: 15 max slew violations
  ECO before: clock-pin slew over 60 ps at typical on 0 of 7404 pins

Its first run stopped in setup repair with ``GRT-0703`` (no route reaches a
pin position) after removing three buffers, and setup repair now removes
none. The second made its edits (one clock leaf split, 5 cells resized for
slew, 21 for setup, 107 hold buffers, 280 nets to route again) and then
stopped in detailed routing::

  [INFO DRT-0199]   Number of violations = 1271.
  [INFO DRT-0199]   Number of violations = 649.
  [ERROR DRT-1231] Pin u_return_rx.held\[171\]$_DFFE_PP_/SI does not have access point

That pin's net was not among those the ECO touched. The stage now also
routes again the small nets of every cell within a row and half a micron of
a changed one (commit afba4d8). A third run with that change made the same
edits and took 1,239 neighbouring cells and 2,160 nets, and was still in
detailed routing when this record was written (3,704 violations after the
first iteration). So the build was finished and signed off from its routed
database before the ECO.

Sign-off run
------------

``signoff run signoff/atc_top.toml -j 8 --record`` on the routed database
before the ECO, with the ECO slice's views and GDS, ended::

  SIGNOFF FAIL atc_top (not signed off): 24 passed; failed: macros, levels; open: slack, clocks, electrical

DRC, LVS, routing, IR, gatesim, equiv, power, crossings, structure,
mutants and coverage pass.

=============================== ========================= =========================
item                            sixth build               seventh build
=============================== ========================= =========================
setup at SS, func               -103.6 ps, 50 endpoints   -24.4 ps, 11 endpoints
output setup at SS, func        -91.3 ps (scan outputs)   met
removal at SS                   -18.5 ps (``rst_n``)      -9.5 ps (``cfg_rst_n``)
hold at SS                      -11.0 ps, 1 endpoint      -24.6 ps, 4 endpoints
hold or removal at FF           -15.0 ps                  -5.1 ps, 24 endpoints
clock-pin slew at TT            80.5 ps, 28 pins          59.6 ps
port skew                       pass                      49.4 ps on one register
data slew at SS                 419 ps, 16 pins           406 ps, 15 pins
IR drop VDD / VSS               1.949% / 1.861%           1.953% / 1.863%
DRC, LVS, routing               pass                      pass
=============================== ========================= =========================

The worst setup path is now a bus input (``dma_in_data[402]`` into bus
stage 1), and the rest are within 9 ps. The hold misses at SS are on
``scan_in[17]`` to ``scan_in[20]`` into their new stage registers, whose
port nets the flow keeps out of repair; those at FF are on ``fill_frame``
into the capture register. Every one of them is of the kind that the ECO
repairs. The data slew misses are on the broadcast nets to all four slices
(INVx3 and INVx4 drivers, up to 406 ps) and on the port nets discussed
above.

Two checks failed outright:

- macros: the layout was made against the placed slice's LEF. Synthesis
  writes the top's first database with the LEF that it is given (the placed
  slice's, so that synthesis does not wait for a routed slice), and the
  floorplan keeps that master. The placed abstract obstructs the slice only
  up to 117.203 um, the routed one up to 117.827 um. DRC and LVS of the
  merged GDS still pass. The floorplan step now writes the synthesized
  database again from the routed LEF (commit 1ebbe80).
- levels: the slice's recorded run predates the top's RTL change, so the
  check finds the top RTL files changed since. The slice database is
  unchanged and its run was not repeated in this session.

Own checks
----------

On the seventh build's final netlists and sign-off parasitics, with the ECO
slice:

- flat timing (``make flat-timing``): setup -33.8 ps at SS in func on 34
  endpoints, where the sixth build had -161.2 ps. The worst is a slice's
  ``lkp_ready`` through the top's lookup arbiter into the same slice
  (-26.4 ps), then a slice response tag into the return register (-18.0 ps).
  Hold -20.9 ps at SS, -4.4 ps at FF.
- flat skew: 86.4 ps (limit 100). The top's own share is 86.4 ps against
  its 40 ps budget, the boundary 8.5 ps.
- IR sum: 2.624% VDD, 2.527% VSS at 1.25 times full load.
- SLVT 3.2% flat, utilization 51.6% with 11.954 um channels.
- floorplan and scan targets (``scripts/check_floorplan.py top`` on the
  placed database): every check passes, with 7,368 SDFH flops, 32 plain
  stage registers and top chains of 1,804 and 152. On the sixth build's
  placed database, which has no stage registers, the scan swap check fails
  as it should (``0 plain scan stage registers, not 32``).
- scan flush: 21 chains, 31,424 flops, longest 1,804, in 437 s.
- SRAM enable check: no macro enabled without an access.
- reset simulation: the netlists of both levels pass. The top RTL failed to
  compile in Icarus (an assertion in its ``netmisc.cc``) on the return
  arbiter's packed arrays of structs. The arbiter is now written with one
  array a field (commit 4923afd). Sign-off's equivalence check passes
  between that RTL and this build's netlist, and the RTL run passes.
- power ratios (``make power-ratio``, flat netlists at TT with extracted
  parasitics): idle 9.4% and quarter load 40.0% of full load (19.778 of
  49.446 mW), a miss at the limit. The fifth build had 8.0% and 39.5%. The
  RTL change added registers that are clocked in every cycle, the fill
  capture register (now enabled by ``fill_ready``, which is 1 while the
  walker port is idle) and the 32 scan stage registers, and their clock
  power weighs more at quarter load than at full load. Which of them
  accounts for the step was not measured.
