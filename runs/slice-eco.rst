Slice: post-route ECO
=====================

The third routed slice ended sign-off with three open checks: setup at SS,
clock-pin slew at TT and data slew at SS. The post-route ECO stage
(``flow/eco.tcl``, make target ``do-atc-eco``) repairs them on the routed
database instead of placing again. It ran on a copy of the third slice's
``6_final.odb`` in a build folder of its own, then ran ORFS ``do-finish`` and
``do-gds`` on the result and signed off the checks that the ECO can change.
All three misses are closed there, and hold, clock skew and port register
skew still pass.

Causes
------

- Setup (-14.0 ps at SS, 22 endpoints) runs from the miss queue's entry
  pages through the compare into ``free_entries``, ``entry_no_install``,
  ``entry_sent`` and one clock gate enable (``lkp_valid``). On the worst
  path the launch register is clocked at 494 ps and the capture register at
  421 ps.
- Clock-pin slew (64.0 ps at TT, limit 60) is on two leaf nets. The BUFx12
  that drives ``clknet_3_5_0__20982_`` stands 30 to 45 um from its ten
  ``e6_page`` registers, and ``clknet_leaf_4_clk_regs`` drives 30 sinks over
  about 40 um.
- Data slew (up to 365 ps at SS, limit 320) is on the ``QN`` nets of
  ``e6_gen[11]`` and ``e6_page[34]``. Each SDFHx1 drives a 40 um wire to an
  XNOR of the compare.

The stage
---------

- The input is extracted with the platform's RCX rules in a second OpenROAD
  session, since ``extract_parasitics`` rewrites the wires that it reads and
  drops the router's patches. The SPEF is read for the slow, typical and
  fast corners, and the constraints after it, because the port budgets count
  from the mean clock arrival as timed when they are read.
- ``remove_fillers``. The input holds 53,515 filler cells and no metal fill.
- Clock leaves with a sink over 57 ps at TT are split in two by location. A
  copy of the leaf buffer hangs on the same input net and takes the half
  further from the original, so that every sink keeps its number of stages.
- ``repair_design``, then ``repair_timing -setup`` with sizing only, then
  with buffering, then ``repair_timing -hold``, with margins of 5 ps for
  setup and 4 ps for hold. Repair estimates the nets that it changes from
  Steiner trees; every other net keeps its extracted parasitics.
- Each edit runs between ``global_route -start_incremental`` and
  ``-end_incremental``, with ``detailed_placement`` on the new and resized
  cells only (the others are locked). ``check_placement`` must pass.
- Nets whose pins changed, or whose cells moved or changed size, lose their
  wires. The stage stops if a net has neither wires nor guides, then runs
  ``detailed_route``, and fails on any violation left or any unrouted net.
  A failed route is written to ``5_4_eco_failed.odb``.
- ``check_antennas``, ``filler_placement``, ``global_connect``,
  ``check_placement``, and ``5_4_eco.odb`` is written. The result is
  extracted again and the same figures are printed.

Incremental routing
-------------------

The installed router (OpenROAD 26Q2) treats every net that has wires in the
database as already routed, and its first three iterations leave those nets
alone. The iterations still work over the whole die. It was tried on the
input with the wires of 176 random nets removed, capped at
``-droute_end_iter 1`` on 6 threads:

======================================= =================== ==================
figure                                  guides on all nets  guides on the
                                                            176 nets only
======================================= =================== ==================
track assignment, vertical wires        143,623             513
memory after track assignment           3.4 GB              0.9 GB
iteration 0                             about 19 min        18 min 50 s
violations after iteration 0            1,731 (ECO run)     933
peak memory                             16.2 GB             13.8 GB
======================================= =================== ==================

Clearing the guides of the other nets only shortens track assignment, which
took 11 s anyway, so the stage keeps every guide and accepts the whole-die
pass. Most of the violations after iteration 0 are M1 and M2 spacing (265
and 478), which the incremental iterations can't touch. The first
iteration that rips up existing wires (the fourth) removes them.

Run
---

The run that produced the result (``do-atc-eco`` with
``ATC_ECO_IN=6_final.odb``, ``NUM_CORES=6``)::

  ECO before: setup WNS -14.0 ps, TNS -92.8 ps at slow
  ECO before: hold 1.2 ps at fast
  ECO before: 11 max slew violations
  ECO before: clock-pin slew over 60 ps at typical on 9 of 6006 pins
  [INFO FLW-0072] eco: clock net clknet_3_5_0__20982_ split, 10 of 11 sinks to eco_clock_buffer_0
  [INFO FLW-0072] eco: clock net clknet_leaf_4_clk_regs split, 4 of 30 sinks to eco_clock_buffer_1
  [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
  [INFO RSZ-0051] Resized 18 instances: 1 up, 0 up match, 0 down, 17 VT
  [INFO RSZ-0032] Inserted 48 hold buffers.
  [INFO FLW-0073] eco: 51 cells added, 19 resized, 1 moved, 176 nets to route again
  [INFO DRT-0199]   Number of violations = 1764.
  [INFO DRT-0199]   Number of violations = 792.
  [INFO DRT-0199]   Number of violations = 770.
  [INFO DRT-0199]   Number of violations = 24.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.
  ECO after: setup WNS 0.0 ps, TNS 0.0 ps at slow
  ECO after: hold 4.1 ps at fast
  ECO after: 0 max slew violations
  ECO after: clock-pin slew over 60 ps at typical on 0 of 6006 pins
  ECO after: clock arrival at slow mean 435.7 ps, spread 50.1 ps

Detailed routing took 67 minutes on 6 threads and peaked at 16.3 GB. Hold
repair started from -21.0 ps on scan inputs of ``u_miss_queue``, which the
unchanged database did not show. These misses followed the clock split,
whose nets had no parasitics during repair, so some of the 48 buffers may be
more than was needed. They cost no setup at sign-off.

The session ended with exit 2 after the last figure (``invalid command name
"r.spef"`` at line 387). The script had been edited during the run, and the
session read the end of the new file at the old offset. The database had
been written before that point and is the one signed off below.

Sign-off
--------

``signoff run build/eco/atc_slice.toml --only slack,clocks,electrical,parasitics,routing,antenna,drc,lvs,placement,grid,equiv -j 3 --out build/eco/signoff``
on the ``do-finish`` and ``do-gds`` result ended SIGNOFF FAIL. Every
item measured on the design passes. The three fails are the pending rows of
slack, clocks and electrical, under which nothing fails any longer.

=========================== ================= =================
figure                      before            after
=========================== ================= =================
setup WNS at SS             -14.0 ps          +0.8 ps
setup TNS at SS             -104.1 ps         0
hold at FF                  +0.7 ps           +4.1 ps
hold at SS                  +12.9 ps          +13.3 ps
clock-pin slew at TT        64.0 ps, 9 pins   46.3 ps, 0 pins
data slew at SS             365 ps, 11 pins   309 ps, 0 pins
clock skew                  49.8 ps           50.1 ps
port register skew at SS    22.2 ps           22.7 ps
mean clock arrival at SS    435.1 ps          435.7 ps
router violations           0                 0
placed cells                29,951            30,002
utilization                 51.6%             51.6%
cells added / resized                         51 / 19
=========================== ================= =================

The before column is the third slice's full sign-off run. Routing, drc,
lvs, placement, grid, parasitics and equiv pass. Antenna is not applicable
on this kit, and ``check_antennas`` in the stage found 0 violations.

What each fix gained:

- The two leaf splits took the worst clock pin from 64.0 to 46.3 ps and
  moved the mean arrival by 0.6 ps.
- One buffer and one resize on the two long ``QN`` nets took the worst data
  slew from 365 to 309 ps.
- 17 Vt swaps and one upsize took setup at SS from -14.0 to +0.8 ps.
- 48 hold buffers took hold at FF from +0.7 to +4.1 ps, against the 4 ps
  margin.

Failure exits
-------------

Each exit was seen to fail once on a bad input, with the make target
returning exit 2:

============= ===================================================== ==========================
exit          input                                                 seen as
============= ===================================================== ==========================
missing input no ``5_3_fillcell.odb`` in the results folder         ORD-0007
placement     a NAND2x1 placed on top of another (``overlap.odb``)  DPL-0033 after timing repair
unguided net  one net with its wire and guides removed              FLW-0077 before routing
              (``unguided.odb``)
unrouted nets the stage before its fix (below), on the real input   FLW-0075 after routing
============= ===================================================== ==========================

The unrouted exit fired on a real fault. Repair ran before
``global_route -start_incremental``, so the global router never saw 24 new
hold-buffer nets and gave them no guides. The detailed router skipped them
without a message and they were found only after an hour of routing. Repair
now runs inside the incremental global route, and the check for nets
without guides was added.

Not run or not checked
----------------------

- The routing-violation exit (FLW-0074) has not been seen to fail. A bad
  input for it (``blocked.odb``, an M2 obstruction over a routed pin) is in
  the scratch folder, but each try costs a whole-die routing pass of at
  least 20 minutes.
- The last edits to the script (the check for nets without guides made to
  cover every net, and ``DETAILED_ROUTE_END_ITERATION`` passed to the
  router) were made after the run started, so the run used the check on
  the changed nets only. The bad-input runs used the final script.
- The sign-off run above covered only the checks named there. The full run
  of record below ran every check on the same result.
- The hold buffers were sized while the split clock nets had no parasitics.
  Whether fewer would do was not checked.

Full run of record
------------------

The ECO result was then copied into the slice's own build folder, and
``signoff run signoff/atc_slice.toml -j 7 --record`` ran every check on it,
with the slice's three pending rows removed::

  SIGNOFF PASS atc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures match the run above (setup +0.8 ps, hold +4.1 ps at FF, clock
skew 50.1 ps, clock-pin slew 46.3 ps, IR 0.159%, 0 DRC violations). The
slice views (LEF, Liberty per corner, latency 400.4 ps at slow) were written
again from this database. The top's sixth build was placed and routed on the
views of the slice before the ECO, and signed off with the new ones.
