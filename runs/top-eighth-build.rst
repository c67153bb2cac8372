Top: eighth build, gated reset groups and the routed slice LEF
==============================================================

The seventh build failed two checks that need a new layout rather than an
ECO. Its floorplan was made against the placed slice's LEF (``macros``), and
its quarter-load power was 40.0% of full load, at the limit. The
seventh build's TT power runs were split by instance (``report_power -instances`` over
the same activity files as ``make power-ratio``)::

  group                           full load  quarter    idle   (mW)
  top flops of form $_SDFFE_ (575)    0.834    0.814   0.803
  top flops of form $_DFFE_ (6,436)   7.338    2.156   0.291
  fill capture register (70)          0.165    0.165   0.166
  scan stage registers (32)           0.055    0.045   0.043

Flops with an enable are clock gated at synthesis and draw little at idle.
The 575 whose synchronous reset overrides their enable (``$_SDFFE_``) drew
as much at idle as at full load, because Yosys's ``clockgate`` passes over
that form. 439 of them are the register block's counters and staging
registers. The top's synthesis now rewrites these groups with the enable
over the reset, the gate's enable being the group's enable or the reset,
before ``clockgate`` (``ATC_GATE_RESET_GROUPS``, commit 5101de7). This gave
81 inferred gates instead of 67, and 24,311 cells instead of 24,848. The
slice keeps its signed-off netlist, which was built without the step. The
fill capture register and the scan stage registers were left as they are.
Early sign-off of the new netlist passes (``--early``, 4 checks).

The slice's sign-off run was repeated on its unchanged database, because
the top's RTL had changed since its recorded run: SIGNOFF PASS, 27 checks.

Build
-----

The eighth build ran from synthesis with the flow of commit 5101de7, on the
ECO slice's views, with the top RTL of commit 4923afd. The floorplan writes
the synthesized database again from the routed slice LEF (commit 1ebbe80).
Figures from the flow's logs::

  synthesis           24,311 cells, 81 inferred clock gates
  scan swap           7,400 flops to SDFH, 32 stage registers kept plain
  after the tree      setup -9.95 ps, hold -55.9 ps (seventh: -6.9, +5.6)
  global route        0 overflow; repair ends at setup -9.1 ps, hold met
  detailed route      0 violations after 54 minutes on 8 threads

Hold repair after the tree stopped with ``RSZ-0064``. What was left were the
transmit region table's write data pins (``u_rgn_tab_tx.u_macro/wd_in[*]``,
-57.7 ps), whose data now comes from ``table_write_data`` behind one of the
new gates, and one scan input, ``u_walker_arbiter.present_fill[46]/SI``
(-56.3 ps). On the latter, the launching and capturing flops sit behind two
gates of the walker arbiter whose clock arrivals differ by 104 ps. The
repair after global routing closed both (229 hold buffers).

The first detailed route was killed by the kernel's out-of-memory handler
after 53 minutes (1,125 violations after its third iteration), while two
ECO runs shared the machine. It was run again from the global route.

The routed database before the ECO passes ``macros`` and ``levels``, so
their pending rows are gone.

Boundary margin in the ECO
--------------------------

Flat timing of the seventh build read paths across a slice's pins up to
26 ps worse than the top did through the slice's timing view
(``u_slice3/lkp_valid``: +2.1 ps at the top, -26.4 ps flat). While the ECO
repairs setup, the clock pins that capture such paths now carry 26 ps more
uncertainty (commit f0f41fe): the slices' clock pins, and every top
register or gate that a slice output reaches with less than 31 ps of slack.
That was 43 pins on the seventh build and 38 on the eighth.

ECO routing stops on DRT-1231
-----------------------------

The ECO on the seventh build (runs in a probe folder, 6 threads) made the
same edits each time and stopped in detailed routing on one untouched pin::

  [INFO DRT-0199]   Number of violations = 3704.
  [INFO DRT-0199]   Number of violations = 682.
  [ERROR DRT-1231] Pin u_return_rx.held\[171\]$_DFFE_PP_/SI does not have access point

Pin access had reported an access point for every cell type
(``#stdCellPinNoAp = 0``). The pin's flop stood between two filler cells,
which the ECO removes before it legalizes new cells. A run that gave every
new or changed cell one site of padding crashed in detailed placement
(signal 11 in ``dpl::PlacementDRC::checkPadding``), and the padding was taken
out again. The stage now catches the router's stop, destroys the wires of
every signal net and routes again from the guides, as a fresh route does
(commit 4ec36b4). On the seventh build the stop came again in the second
iteration, and the fresh route then finished its first iteration (14,253
violations) without it. That run was stopped there to free memory.

The eighth build's ECO found before its edits::

  ECO before: setup WNS -21.5 ps, TNS -135.7 ps at slow
  ECO before: hold -29.9 ps at slow
  ECO before: 96 max slew violations
  ECO before: clock-pin slew over 60 ps at typical on 25 of 7404 pins
  ECO before: clock arrival at slow mean 868.8 ps, spread 59.7 ps

It split two clock leaves, resized 6 cells and added 4 buffers for slew,
resized 91 cells for setup (-10.5 ps left on ``u_slice2/lkp_valid`` with the
boundary margin, so +15.5 ps without it) and added 47 hold buffers. Routing
stopped once on DRT-1231, on ``g_voq[2].u_voq_tx.entry[0][76]/D``, after its
first iteration (4,554 violations, 808 after the second), and then routed
every net again. The fresh route did not converge::

  [INFO DRT-0199]   Number of violations = 14532.
  [INFO DRT-0199]   Number of violations = 2595.
  [INFO DRT-0199]   Number of violations = 2033.
  [INFO DRT-0199]   Number of violations = 856.
  [INFO DRT-0199]   Number of violations = 808.
  ...
  [INFO DRT-0195] Start 64th optimization iteration.
  [INFO DRT-0199]   Number of violations = 808.
  [ERROR FLW-0074] eco: 808 routing violations left, see .../eco_route_drc.rpt

This is the first time the stage's ``FLW-0074`` exit was seen to fire; it
kept the failed database for inspection, as written. Of the 808 markers,
674 are metal spacing, 53 shorts and 48 end-of-line keep-outs, 482 on M2
and 244 on M1, and 551 involve the VDD or VSS rails. They lie in the spine's
densest part (x 120 to 220 um, y 120 to 200 um), around the clock gates'
first-level nets (``clknet_0__201*``). The incremental route had also stood
at 808 after its second iteration, so the same markers most likely come
from the cells that the edits added or resized in that area rather than
from either route. This was not
proven, and it was wrong: the markers are the router's re-check of its own
pin vias against the clock nets' double spacing (``runs/top-eighth-eco.rst``). The ECO database was therefore not finished, and the eighth build
stands on its routed database before the ECO.

Sign-off before the ECO
-----------------------

The routed database before the ECO was finished to GDS and signed off in
full (``signoff run signoff/atc_top.toml -j 4`` into a folder of its own,
not recorded)::

  SIGNOFF FAIL atc_top (not signed off): 26 passed; failed: record; open: slack, clocks, electrical

``record`` failed only because the recorded synthesis cell count was the
seventh build's (24,840 against 24,303). ``macros`` and ``levels`` now pass.
The run was repeated with ``--record`` (``-j 8``), which wrote the figures
to ``runs/signoff.csv``::

  SIGNOFF OPEN atc_top (not signed off): 26 passed; open: slack, clocks, electrical

=============================== ========================= =========================
item                            seventh build             eighth build
=============================== ========================= =========================
setup at SS, func               -24.4 ps, 11 endpoints    -21.7 ps, 19 endpoints
hold at SS                      -24.6 ps, 4 endpoints     -29.8 ps, 5 endpoints
hold at FF                      -5.1 ps, 24 endpoints     -8.6 ps, 5 endpoints
removal                         -9.5 ps (``cfg_rst_n``)   -10.2 ps (``cfg_rst_n``),
                                                          -4.7 ps at FF (``rst_n``)
port skew                       49.4 ps on one register   21.3 ps, passes
clock-pin slew at TT            59.6 ps                   114.7 ps, 25 pins
data slew at SS                 406 ps, 15 pins           456 ps, 51 pins
IR drop VDD / VSS               1.953% / 1.863%           1.952% / 1.865%
top mutants                     93.3% and 90%             96.7% and 90%
DRC, LVS, routing, macros       pass, macros failed       pass
=============================== ========================= =========================

The slowest clock pins are the gate control registers for slice 3
(``u_gate_control.ticked[3]`` and its neighbours). Three mutants survived in
this run's draw: 2 (``answer_room`` in the slice's miss queue), 97 (the
register port's idle condition) and 101 (``entry_has_request``). They have no
better test yet.

Power on the same netlist and top SPEF (``make power-ratio`` with
``POWER_TOP_NETLIST`` and ``POWER_TOP_SPEF`` set to that run's files)::

  workload       3636.0    49.144   14.583   22.524   12.042     34.117
  quarter        3636.0    19.318    5.362    6.713    7.245     10.605
  idle           2727.0      4.112    0.845    0.812    2.455      2.578
  idle / full load: 8.4% (limit 15%)
  quarter / full load: 39.3% (limit 40%)

Sequential power fell by 0.6 mW at idle and at quarter load, as the split
above predicted. The summary line of that run said ``wire load top none``
although the SPEF was read; the wording is fixed (commit b8375a2).

Own checks
----------

On the eighth build's final netlist and SPEF before the ECO, as signed off
(``make power-ratio sram-enable-check flat-timing flat-skew slvt-share
utilization``)::

  power-ratio: PASS (idle 8.4% of full load, within the limit of 15%; quarter 39.3% of full load, within the limit of 40%; wire load top extracted, slice extracted)
  sram-enable-check: PASS (no macro enabled without an access, flat netlist)
  flat-timing FAIL: setup WNS -34.6 ps (func slow, 114 violators), hold WNS -23.7 ps (shift slow, 1 violators), worst boundary setup -30.3 ps (func slow)
  flat-skew PASS: clk skew 75.8 ps (func slow, limit 100), shares slice 50.1/30, top 59.7/40, boundary 14.2/30 ps
  slvt-share PASS: SLVT atc_slice 3.6%, atc_top 2.5%, flat 3.3% of standard cells (limit 35%)
  utilization PASS: slice utilization 51.6%, slice widest channel 11.954 um, top widest channel 11.954 um
  ir-sum PASS: VDD 2.623% at 1.25 times full load (top 2.440, slice 0.183; limit 3.0% each rail), VSS 2.529%

``make scan-flush-top reset-sim`` and the floorplan check pass too::

  SCAN FLUSH PASS chains=21 flops=31424 cycles=2060 longest=1804 seconds=475
  RESET SIM PASS runs=4 (slice rtl, top rtl, slice netlist, top netlist) outputs=82 misses=0 seconds=45
  check_floorplan top: passed

Flat setup is as the seventh build's: the worst paths cross a slice edge
(``lkp_ready`` of a slice through the top into the same slice, -30.3 ps),
which the ECO's boundary margin was written for. Flat skew improved from
86.4 ps to 75.8 ps.

The routed top, cells and macros (``flow/layout_picture.py``):

.. image:: atc_top_routed.png
