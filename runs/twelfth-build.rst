Twelfth build: make signoff at one commit
=========================================

The eleventh top build missed setup by 16.3 ps on the lookup arbiter's
select, and its ECO split one spread clock leaf, which broke hold and clock
slew. Commit be7aa1f carries the fixes for those, and this run was meant as the
first uninterrupted ``make signoff`` of both levels from a clean clone at
one commit, recorded. It ran in a clone under the project's parent folder, so
``lock`` compared the locked limits, with::

  make signoff SIGNOFF_FLAGS=--record SLICE_THREADS=14 TOP_THREADS=10 \
    SIGNOFF_SLICE_CORES=5 SIGNOFF_CORES=14

It started at 10:48, and the top's GDS was written at 15:01.

The run did not end as one make. After the top's GDS, the next make in the
target (``signoff-top``) found a new floorplan stamp and began the top again
from its floorplan. The stamp's recipe listed the top's optional floorplan
files with ``$(wildcard ...)``, which make expands before the recipe's first
line writes them, so on a clean build the stamp left them out and the next
make counted them. That second build was stopped in global routing. Its
placement and tree databases carry the same checksums as the first build's
(``b47fa911`` and ``905b1d87`` in the flow's log), and it had not reached
the routed or final databases, which are the first build's. The top's
sign-off and the own checks were then run by hand on the first build, with
``signoff run signoff/atc_top.toml -j 14 --record`` and the own checks'
make targets. Commit aeba61c lists the optional files from the shell.

What changed
------------

- RTL, top: the lookup arbiter's grant is a register set from the queues'
  next flags and the next round-robin bit (reason in the specification's
  freeze section), checked by an assertion. The top's bench, coverage and
  mutants pass.
- Tree: cluster diameter 30 um in place of 60 (commit 81b8d6b), first
  routed here.
- ECO: a resized port cell keeps its place where its new outline is free,
  and the cells under it move. The ECO resized no port cell in this run.

The slice
---------

The slice was built from synthesis with the ECO's 4 ps hold margin. Its ECO
split one clock net and added 34 cells (setup -6.3 to 0.0 ps, hold at FF
+2.5 to +0.3 ps). Its sign-off passed and was recorded::

  SIGNOFF PASS atc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================== ==================== ====================
figure (sign-off)    slice10              this run
==================== ==================== ====================
setup at SS          +7.4 ps              +9.8 ps
hold at FF           +0.4 ps              +0.3 ps
IR drop              0.159%               0.159%
power (workload)     22.43 mW             22.42 mW
utilization          51.6%                51.6%
==================== ==================== ====================

The top
-------

=================== ==================================================
stage               figure (flow's own)
=================== ==================================================
synthesis           28,751 cells, 46,663 um2
repair after place  57 hold cells; setup -2.9 ps
tree                1,989 hold cells (eleventh: 2,555); setup -18.8 ps
                    after repair on 7 endpoints, enables of register
                    group clock gates (eleventh: -8.8 ps)
global route        overflow 0; setup -35.3 ps, TNS -144.6 ps on 8
                    endpoints (eleventh: +0.1 ps); 437 hold cells;
                    46,159 cells
detailed route      15,105 -> 2,069 -> ... -> 0 (54 min on 10 threads)
ECO before          setup -55.2 ps, TNS -775.1 ps; hold func SS -15.7 ps,
                    func FF -3.9 ps, shift SS -18.3 ps, shift FF
                    -13.9 ps; no clock pin over 60 ps at TT (worst
                    51.4 ps); 50 slew pins over the limit
ECO edits           no clock leaf split; 82 slow drivers upsized; 201
                    cells added, 95 resized, 31 moved; 29 pins under kept
                    wires routed again; 4,051 nets routed again
ECO after           setup -16.6 ps, TNS -51.2 ps; hold func SS +5.8 ps,
                    func FF +1.5 ps, shift SS +7.7 ps, shift FF +1.5 ps;
                    no clock pin over 60 ps (worst 55.0 ps); 30 slew pins
                    over the limit
=================== ==================================================

The 30 um cluster diameter did what it was meant to: no clock leaf needed
a split, the ECO moved no clock arrival, and hold closed in every mode and
corner with the 4 ps margin.

Setup is the miss. At global route the worst endpoints were, with placement
parasitics read in a separate STA session on the global route database:

=============================================== ========== ==============
endpoint                                        slack      from
=============================================== ========== ==============
``g_lookup[0].u_lookup_arbiter.lkp_port`` (the  -37.3 ps   ``u_slice0/
grant register)                                            lkp_ready``
``g_voq[0].u_voq_tx.count[1]``                  -33.7 ps   ``u_slice0/
                                                           lkp_ready``
``g_voq[0].u_voq_tx.not_empty``                 -31.1 ps   ``u_slice0/
                                                           lkp_ready``
``u_walker_arbiter.out_walk[29]`` and 9 more    -27.1 ps   slices'
                                                           ``miss_vpn``
register group clock gate enables (3)           -16.2 ps
=============================================== ========== ==============

``lkp_ready`` leaves the slice about 740 ps after the slice's clock pin and
then runs through ten gates of the queue's pop, count and flag logic. The
grant register adds its own next-state logic behind the flags, so the fix
of the top-to-slice select moved the worst path to the slice-to-top
direction. The walker arbiter's merge of the four slices' walk fields
carried a hold cell (``hold11258``, HB4xp67, 126 ps) behind the merge, where
every slice's path passes it. These classes need the ready taken into the
queue logic at its last gate, and the hold cells of the walk fields placed
on the near slices' inputs, not after the merge.

Sign-off
--------

Both levels' runs were recorded into ``runs/signoff.csv``. The top::

  fail slew/func/SS: 2 pins over; worst u_bus_stage2.out_data[186]$_DFFE_PP_/D 0.3317 ns (at most 0.32), _43676_/Y 0.327 ns (at most 0.32)
  fail setup/func/SS: -0.01665 ns (at least 0), u_return_rx.held_valid[0]$_SDFF_PN0_/QN to u_return_rx.rsp_tag[4]$_DFFE_PP_/D; 6 of 16141 endpoints miss, by 0.05119 ns in all
  SIGNOFF FAIL atc_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Hold, clocks, DRC, LVS, IR drop, routing, levels, equivalence, gate-level
simulation, mutants and the rest pass.

====================== ================ ================ ================
figure (sign-off)      eleventh build   this run         limit
====================== ================ ================ ================
setup at SS            -16.3 ps         -16.65 ps        0
hold at SS / FF        -26.3 / -18.7 ps +5.8 / +1.5 ps   0
clock slew at TT       92.0 ps          55.0 ps          60 ps
data slew at SS        pass             331.7 ps         320 ps
IR drop, top share     1.955%           1.954%           2.08%
power (workload)                        135.89 mW
wire length            -                739,563 um
====================== ================ ================ ================

The two worst setup paths each end in an HB4xp67 hold cell placed by the
tree stage's or global route's hold repair at the capture pin, where every
path into the register passes it::

  0.1409  1.1741 ^ place10434/Y (BUFx6f_ASAP7_75t_L)        90 loads
  0.1486  1.3228 ^ place10433/Y (BUFx5_ASAP7_75t_SL)        72 loads
  ...
  0.1065  1.7016 v hold11543/Y (HB4xp67_ASAP7_75t_R)
          1.7017 v u_return_rx.rsp_tag[4]$_DFFE_PP_/D
  -0.0166   slack (VIOLATED)

  0.6570  1.1673 v u_slice0/miss_vpn[37] (atc_slice)
  ...
  0.1234  1.6601 v hold11258/Y (HB4xp67_ASAP7_75t_R)
          1.7092 v u_walker_arbiter.out_walk[43]$_DFFE_PP_/D

The ECO's repair may not resize the HB cells, which the flow's dont-use list
holds for every step but the hold repair, and it removes no buffer. The next
step is an ECO rule that swaps a hold cell on a failing setup path for a
faster one where the hold slack at both corners allows it, and a hold
repair that places its cells on the short branch ahead of a merge.

Own checks
----------

Run on the first build's databases and the top's sign-off outputs.

==================== =========================================================
check                result
==================== =========================================================
scan flush           pass: slice 4 chains, 6,006 flops; top 21 chains,
                     31,433 flops
reset simulation     pass: RTL and netlists of both levels, 82 control bits
flat timing          fail: setup -16.6 ps on 8 endpoints (the top's paths);
                     hold +0.1 ps; worst boundary setup -7.4 ps
IR sum               pass: VDD 2.631%, VSS 2.533% at 1.25 times full load
flat clk skew        pass: 65.1 ps
SLVT share           pass: 3.1% flat
utilization          pass: 51.6%, widest channel 11.954 um
floorplan (placed)   fail: 9 port cells 5.13 to 7.02 um into the spine
                     (rx_rsp_frame[10] to [20]); every other rule passes
port wires (routed)  fail: every port wire on M7 over the partitions, 13
                     port cells beyond 5 um, none moved by the ECO
power ratios         pass: idle 8.4%, quarter load 39.7% of full load
                     (limits 15% and 40%), extracted wires at both levels
SRAM enables         pass: no macro enabled without an access
==================== =========================================================

The placed floorplan check ran on the second build's placement, whose
checksum equals the first's. The SRAM enable check failed once, when make
ran it beside the power ratio check and both compiled the same simulator
folder (a Verilator build error), and passed when run alone. The quarter
load ratio of 39.7% is 0.3 points under its limit, against the aim of two
points. The slice's register gating that was tried for it (run record
"Slice: reset-over-enable gating, and the ECO's pins without access point")
was not taken, and nothing else was tried in this run.
