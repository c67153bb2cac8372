Slice: first pass to GDS
========================

The partition went from RTL to GDS for the first time: scan swap and
stitching, clock tree with the SRAM pins off the tree and the branch balance,
global and detailed routing, fill and GDS. The flow and RTL are those of commit
39a1754. Sign-off ran in full on the result (``signoff run
signoff/atc_slice.toml -j 6``) and ended SIGNOFF FAIL.

Clock tree
----------

The first tree (default settings, clock gates on every enable group) put
registers behind different gates 117 ps apart, and the gate enables lost up to
227 ps. Four causes were found and fixed before this pass:

- The tree builder puts clock gates on a tree of their own and pads the free
  registers' tree with delay buffers to match. Registers behind shallow gated
  branches came early. A balance step now raises each early branch by buffers
  ahead of its gate or leaf buffer (``flow/clock_balance.tcl``).
- 30 gates drove a single flop and 49 drove eight or fewer. Synthesis now
  gates groups of eight or more only (102 gates instead of 151).
- An SRAM's own gate stood 80 um from the macro's clock pin, with a 500 ps
  slew. The gate is now moved beside the pin before the tree.
- The enable of a request slot's registers came through a linear chain of
  twelve OR gates. Mapping for 650 ps instead of 909 ps shortened it, and the
  placed slice met timing at ideal clocks (+0.2 ps).

A balance round that used the tool's ``insert_buffer`` and took branch roots
on shared tree nets delayed the whole tree (spread 93 ps, 1,815 buffers). The
step now inserts its own buffers and roots a free register on its own clock
pin where its leaf net also feeds the tree.

::

  [INFO FLW-0041] clock balance: 111 branches, spread of means 109.2 ps, 30.0 ps a buffer, 89 buffers
  [INFO FLW-0041] clock balance: 111 branches, spread of means 35.6 ps, 29.5 ps a buffer, 1 buffers
  [INFO FLW-0041] clock balance: 111 branches, spread of means 33.2 ps, 31.4 ps a buffer, 0 buffers

Routing
-------

Global routing had no overflow (M2 33%, M3 34%). Detailed routing took four
iterations, about 19 minutes each on 8 threads: 12,885, 2,154, 1,585, 10 and
then 0 violations, mostly M2 end-of-line keep-outs and M3 spacing. Hold repair
after the tree added about 3,600 buffers, most on scan paths.

Sign-off
--------

============ ======================================================== =========
check        result                                                   verdict
============ ======================================================== =========
slack        setup -24 ps (``busy`` output, 1 endpoint); hold -15 ps   FAIL
             at SS (9 endpoints, input ports), -5 ps at FF
clocks       port register skew 76 ps (limit 45 ps), clock slew 65 ps  FAIL
             at TT on one pin (limit 60)
electrical   SRAM gate outputs 382 ps slew (limit 320), 4 pins        FAIL
ir           VDD 0.45%, VSS 0.39% (limit 0.32%)                       FAIL
gatesim      every run: an RTL invariant in ``atc_invalidate`` fired   FAIL
             before reset from a random start
record       no ``runs/signoff.csv`` yet                              FAIL
drc, lvs,    pass (DRC sampled on 39 of 192 windows)                  PASS
routing,
equiv, rtl,
mutants,
coverage
============ ======================================================== =========

Figures: 22,782 cells at synthesis, 33,556 placed (8,643 repair buffers),
utilization 58% of the 18,213 um2 core (ORFS report), 258,170 um of wire,
22.2 mW in the workload run.

What follows
------------

- The RTL checks now arm once reset has been seen (commit 55dae74), which
  clears the gatesim failure without touching the netlist.
- A second pass registers ``busy`` and selects the free counts from sums
  made ahead, makes each SRAM gate an ICGx3, doubles the M5 straps and ends
  each scan chain on a flop that the reset clears. With a 20 ps hold margin
  its repair after the tree stopped at the buffer limit (RSZ-0060, 5,364 hold
  buffers), so the margin stays at 10 ps. It had not reached routing when
  this record was written.
- Keeping the clock cells out of repair stalled repair at -127 ps after the
  tree, against -45 ps when repair may size them; that setting was dropped.
