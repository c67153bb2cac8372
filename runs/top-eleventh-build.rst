Top, eleventh build
===================

The tenth build ended with setup -16.4 ps on the register block's table
flags through the ingress stall into the queue entry gates, hold -5.6 ps at
FF and a final report that stopped on enable registers placed off the grid.
The eleventh build carries the fixes for those. It was built in a clone of
the repository in the build cache, on the slice of the tenth build (slice10),
with ``make -o build/atc_slice/views-placed/atc_slice_slow.lib
TOP_SLICE_VIEW= FLOW_THREADS=6 top-final top-bumps``.

What changed
------------

- RTL, top (reasons in the specification's freeze section): each ingress
  pipe stalls on its own registered copy of the table-access flags
  (``table_busy_tx``, ``table_busy_rx``), and the invalidation's scrub
  wake-up is a register. The bench's 12 runs pass; the top's bench, coverage
  and mutant checks pass (96.7% and 95%, survivors 16 and 97 as before).
- Flow of commit 02163ef on, first built here: the HB delay cells are free
  for the tree stage's hold repair, with every port net kept out of it.
- Pins 8 M7 pitches apart (82fa324) and the enable registers beside their
  gates in the gate's own row (de53fc3), first built here.
- ECO: drivers that the slew rule upsizes are found against a limit 10%
  tighter; the rule for pins under kept wires (``FLW-0097``) ran for the
  first time; hold margin 12 ps in place of 4.

The first run stopped in the tree stage::

  [WARNING DPL-0005] Overlap check failed (2).
   u_slice_gate1.u_icg (ICGx5_ASAP7_75t_R) overlaps _29781_ (INVx1_ASAP7_75t_R)
  [ERROR DPL-0033] detailed placement checks failed.

The tree stage swaps each root gate for an ICGx5, which grows to the right
over the enable inverter that the floorplan had placed beside the ICGx1.
Commit 88962c1 leaves that room, and the second run, from the floorplan,
went through.

The build
---------

=================== ==================================================
stage               figure (flow's own)
=================== ==================================================
synthesis           28,709 cells, 46,652 um2
repair after place  4 hold cells (tenth build: 1,378)
tree                2,555 hold cells to its 10 ps margin (tenth: 7,387);
                    setup -8.8 ps after repair
global route        overflow 0; setup +0.1 ps, TNS 0; hold +10.0 ps;
                    45,553 cells (tenth: 49,624)
detailed route      14,746 -> 2,038 -> 1,415 -> 31 -> 3 -> 3 -> 0
                    (80 min on 6 threads)
ECO before          setup -27.1 ps, TNS -336.2 ps; hold func SS -19.9 ps,
                    func FF -6.3 ps, shift SS -13.2 ps, shift FF -10.8 ps;
                    67 clock pins over 60 ps at TT
ECO edits           5 clock leaves split; 27 slow drivers upsized;
                    861 cells added, 113 resized, 19 moved; 587 hold
                    buffers; 24 pins under kept wires routed again;
                    9,161 nets routed again (54 min)
ECO after           setup -16.3 ps, TNS -101.9 ps; hold func SS -26.3 ps,
                    func FF -18.7 ps, shift SS -12.4 ps, shift FF -5.2 ps;
                    15 clock pins over 60 ps at TT
final report, GDS   complete
=================== ==================================================

The tree stage's hold cells fell from 7,387 to 2,555, and the build has
4,071 cells fewer at global route than the tenth.

Sign-off
--------

``signoff run signoff/atc_top.toml -j 5`` on the ECO database, not
recorded. The clone lay outside the project's folder, so ``lock`` was not
applicable. It ended SIGNOFF FAIL with 24 checks passing, DRC, LVS, IR
(1.955%, top share 2.08%), routing, gate-level simulation, equivalence,
crossings, power and mutants among them::

  fail setup/func/SS: -0.016261 ns (at least 0), g_voq[1].u_voq_tx.not_empty$_SDFF_PN0_/QN to u_slice1/lkp_page[23]; 20 of 16133 endpoints miss, by 0.1019 ns in all
  fail hold/func/SS: -0.026258 ns (at least 0), fill_valid to u_registers.event_q[5]$_SDFF_PN0_/D; 4 of 16052 endpoints miss, by 0.04954 ns in all
  fail hold/func/FF: -0.01871 ns (at least 0), fill_valid to u_registers.event_q[5]$_SDFF_PN0_/D; 2 of 16052 endpoints miss, by 0.02045 ns in all
  fail slew/func/TT: 91.998 ps (at most 60), u_registers.dropped_q[0]$_SDFF_PN0_/CLK; 15 of 7409 pins over
  fail pending/*: nothing fails under the pending row atc_top:electrical: remove the row
  fail atc_slice: build/signoff/atc_slice/report.json says PASS, but changed since: rtl/top/atc_ingress.sv, ...

The ``levels`` failure comes from the clone, which held the slice's
sign-off run of an older commit. Data slew passes at both corners, so the
``atc_top:electrical`` row is removed.

============================ ================== ==================
figure (sign-off)            tenth build        eleventh build
============================ ================== ==================
setup at SS                  -16.4 ps, 17 ends  -16.3 ps, 20 ends
setup TNS                    -140.9 ps          -101.9 ps
hold at SS                   +8.7 ps            -26.3 ps, 4 ends
hold at FF                   -5.6 ps, 6 ends    -18.7 ps, 2 ends
data slew pins at SS         2                  0
clock pins over 60 ps (TT)   0                  15
IR drop, top                 not reached        1.955%
DRC, LVS                     not reached        pass
============================ ================== ==================

Reading the misses
------------------

The table flags and the invalidation state no longer appear among the
failing paths. The worst setup path now runs from a queue head's
``not_empty`` through the lookup arbiter's select, which drives 86 loads
through two buffers, into the lookup pins of slice 1. The slice's view
gives those pins 226 ps of setup.

Both hold misses and the clock slew miss come from one leaf of the register
tree. ``clknet_leaf_9_clk_regs`` has 27 sinks spread over 50 by 30 um: the
enable registers of the lower root gates, the scan stage registers along
the lower spine edge, and registers of the register block and the gate
control. Before the ECO, 67 clock pins of the top saw up to 104 ps at TT.
The ECO split this leaf among five, hung the copy on the same balance buffer (a BUFx4) and moved five
sinks to it. Once routed, ``u_registers.event_q[5]`` was clocked through
``eco_clock_buffer_1`` 58.6 ps after its balance buffer, and the input
``fill_valid``, timed from a reference register in a gated branch, missed
hold by 26.3 ps, although the ECO had repaired it to its margin with 12 ps
more uncertainty on every sink of a split leaf. The near half of the leaf
kept 92 ps.

A second ECO pass
-----------------

To see whether a second pass on the routed ECO database converges, the ECO
was run again on it (hold margin 4 ps). The figures are the ECO's own,
which matched sign-off's within 0.05 ps on the first pass.

=================== ==================================================
ECO before          setup -16.3 ps, TNS -101.9 ps; hold func SS -26.3 ps,
                    func FF -18.7 ps
ECO edits           2 clock leaves split again (leaf 9: 6 of 26 sinks);
                    37 cells resized to "no setup violations" at its
                    13 ps margin; 7 hold buffers; 1,042 nets routed
                    again (30 min)
ECO after           setup -23.7 ps, TNS -834.4 ps; hold func SS -7.0 ps,
                    func FF -5.9 ps, shift SS +11.3 ps, shift FF +0.3 ps;
                    no clock pin over 60 ps at TT
=================== ==================================================

The second pass mended the clock slew and most of the hold, but setup fell
by 7.4 ps and TNS eightfold, since the new split moved the register tree's
arrivals again (spread 81.6 ps against 67.6 ps). It was not taken into the
flow. The leaf's spread is a clock tree matter, to be settled at the tree
stage (a smaller cluster diameter than the top's 60 um) so that the ECO has
no leaf to split.

A tree with a smaller cluster diameter
--------------------------------------

The tree stage and global route were run again from the build's placement
with ``CTS_CLUSTER_DIAMETER`` 30 in place of 60 (the top's only change).
Half-perimeters of the clock nets at global route, from the databases:

=========================== ================== ==================
figure (global route)       diameter 60        diameter 30
=========================== ================== ==================
widest register-tree leaf   128.2 um (leaf 9)  none over 90 um
clock nets over 60 um       25                 17, all trunk or
                                               delay nets
tree-stage hold cells       2,555              2,444
setup, flow                 +0.1 ps            +0.1 ps, TNS 0
overflow                    0                  0
cells                       45,553             45,697
=========================== ================== ==================

The leaves that the ECO had split (4, 6 and 9 of the register tree) are
gone at the tree stage, at no cost in setup at global route. Commit
``CTS_CLUSTER_DIAMETER`` 30 follows from this. The trial was not routed, so
its clock slews at TT and its hold after routing are not known.

The slice of the same commit
----------------------------

A clean ``make signoff`` at commit 88962c1 built the slice, whose ECO
carried the 12 ps hold margin. It met no pin without access point, and
``FLW-0097`` routed 20 pins' nets again first. The ECO added 774 hold
buffers, and the slice's sign-off ended SIGNOFF FAIL on one check::

  fail setup/func/SS: -0.001909 ns (at least 0), lkp_valid to _37466_/ENA; 1 of 12666 endpoints miss, by 0.001909 ns in all

Every other check passed, DRC and IR among them. The hold margin is back at
4 ps (commit 5f67607), with which slice10 had passed (setup +7.4 ps, hold
+0.4 ps at FF). That run's top build was stopped in its floorplan once the
eleventh build's sign-off was read, since it had no fix for these misses.

Not done
--------

- The own checks (power ratios, flat timing and skew, SLVT, utilization, IR
  sum, scan flush, reset simulation, SRAM enables) were not run on this
  build. The routed floorplan check found every north and south port wire
  on M7 over the partitions (676 nets), and 7 port cells up to 5.40 um into
  the spine or 9.82 um along it after the ECO, which had upsized and moved
  them (``miss_vpn[8]`` to ``[12]``, ``tx_rsp_tag[5]`` and ``[6]``).
- The second ECO pass got no final report or sign-off.
- No views or hand-off were written.
