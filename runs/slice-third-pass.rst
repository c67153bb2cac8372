Slice: third pass to GDS
========================

The third slice pass is the one the top is built on. Its RTL is that of
commit e6feb48 (unchanged since in the slice) and its flow that of commit
f652904 up to the tree. Later flow commits change only what acts on the
top's objects (root gates, partition branches, the top's repair limit) and
keep tree cells out of repair; the slice's tree was built before that last
change.

A second pass (registered ``busy``, free counts from sums made ahead, ICGx3
SRAM gates, M5 straps every 2.7 um, chains ending on reset-cleared flops) was
routed to GDS beside it for reference. Its global route missed setup by
46 ps from ``miss_ready`` through the walk queue to ``walk_head``, and its
final report read -35.1 ps. Its detailed routing took 84 minutes.

Causes and fixes
----------------

- ``miss_ready`` selected the next walk-queue entry and then decoded it into
  ``walk_head``. The miss queue now prepares both outcomes of the handshake
  and ``miss_ready`` only picks one (commit e6feb48).
- The floorplan sized the core for 10% growth, and the first routed slice
  grew 40% from synthesis (57.6% against the 53% target). The core is now
  sized for 1.40, 173.7 x 116.1 um. The SRAM channel is rounded down to the
  site grid, 11.954 um instead of 12.008.
- With the SRAM pins off the tree, the tree builder's latency balance put
  14 delay buffers ahead of each SRAM gate, which had no sink, and the SRAMs
  were clocked 450 ps after the registers. The balance then added 1,384
  buffers. The SRAM gates now leave the tree during clock tree synthesis and
  join it at the nearest first-level buffer; the balance added 53 buffers.

::

  [INFO FLW-0041] clock balance: 111 branches, spread of means 181.4 ps, 30.0 ps a buffer, 52 buffers
  [INFO FLW-0041] clock balance: 111 branches, spread of means 38.7 ps, 30.7 ps a buffer, 1 buffers
  [INFO FLW-0041] clock balance: 111 branches, spread of means 35.4 ps, 36.2 ps a buffer, 0 buffers

After the tree, repair met setup in flow mode (+0.09 ps before legalization,
-0.27 ps after) with 4,291 hold buffers (3.1% of the area). Global route
read -13.2 ps, now from ``walk_count`` through the 16-way walk-queue read
that the new code writes as a chain of AND-OR gates.

Detailed routing took 1 hour 40 minutes on 8 threads, against 19 minutes an
iteration in the first pass: 11,125, 2,588, 2,079, 54, 14, 13, 13 and 0
violations. The doubled M5 straps put a VSS via stack every 2.7 um, and the
last 13 were M3 spacings between signals and those stacks.

Sign-off
--------

``signoff run signoff/atc_slice.toml -j 5`` ended SIGNOFF FAIL with 23 checks
passing; ``ir`` failed only on its pending row, which is removed since, and
``record`` on the first pass's figures, written again by a second run with
``--record``.

============ ======================================================== =========
check        result                                                   verdict
============ ======================================================== =========
slack        setup -14.0 ps at SS, 22 endpoints (104 ps in all), from  open
             ``entry_page`` to ``free_entries`` in the miss queue;
             hold met: +12.9 ps at SS, +0.7 ps at FF
clocks       clock-pin slew 64.0 ps at TT on 9 pins (limit 60); port   open
             register skew 22.2 ps (limit 45.5), clock skew 49.8 ps
electrical   slew up to 365 ps at SS on 11 data pins (limit 320)       open
ir           VDD 0.147%, VSS 0.159% (limit 0.32%)                     pass
drc, lvs,    pass                                                     PASS
routing,
equiv, rtl,
gatesim,
mutants,
coverage,
power
============ ======================================================== =========

Figures: 22,495 cells at synthesis, 29,951 placed, utilization 51.6% of the
20,162 um2 core, 260,298 um of wire, 22.4 mW in the workload run (18.3 mW in
the SRAMs), mean clock arrival 435 ps at SS. Mutants 90% and 80%, coverage
100% of lines and branches.

============================== ============= =============
figure                         first pass    third pass
============================== ============= =============
setup at SS                    -24.1 ps      -14.0 ps
hold, worst corner             -15.0 ps      +0.7 ps
clock skew                     135 ps        49.8 ps
port register skew             75.7 ps       22.2 ps
IR drop, VDD                   0.45%         0.147%
utilization                    57.6%         51.6%
SRAM gate slew at SS           382 ps        within limit
detailed routing               76 min        100 min
============================== ============= =============

What follows
------------

- The remaining setup, clock slew and data slew misses are small enough for
  an ECO on the routed database (repair_design and repair_timing, then
  incremental routing); it has not been run.
- ``make slice-abstract`` later found the tree stamp changed by the top's
  flow commits and started the slice's tree again in the cached build. It
  was stopped before routing; the final database, GDS, netlist and SPEF are
  the third pass's, and the views were written from them by the abstract
  step directly.
