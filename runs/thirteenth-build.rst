Thirteenth build: make signoff at 08dda8e
=========================================

The twelfth build's slice passed sign-off, and its top missed setup by
16.65 ps on two paths that each ended in an HB4xp67 hold cell at the capture
pin, and the 320 ps data slew limit on two pins. Nine port cells also stood
5 to 7 um into the spine after placement. Commits bd62f0c and 55a4259 carry
the fixes below, and this run is the next ``make signoff`` of both levels
from a clean clone at one commit, recorded. It ran in a clone under the
project's parent folder, so ``lock`` compared the locked limits, with::

  make signoff SIGNOFF_FLAGS=--record SLICE_THREADS=14 TOP_THREADS=10 \
    SIGNOFF_SLICE_CORES=5 SIGNOFF_CORES=14

It started at 16:52.

What changed
------------

- Hold repair after the tree and after global routing keeps 30 ps of setup
  slack on the path that it delays, and setup is repaired first
  (``ATC_HOLD_SETUP_MARGIN``). The repair inserts a delay cell only where
  the setup slack less that margin exceeds the cell's delay. Setup at SS fell
  by 36 ps from the tree stage to the routed database in the twelfth build,
  and by 20 ps from global routing.
- The ECO steps each delay cell whose output misses its 13 ps setup margin
  down to the next shorter delay (HB4xp67 to HB1xp67), while its hold slack
  at every corner, with the repair's extra hold uncertainties still set,
  stays over the 4 ps hold margin.
- The top's legalizer holds the north and south port cells (FIRM) while it
  runs, so that the other cells move. A second pass with them free runs only
  when the placement check fails afterwards.
- The top's ECO takes a second pass on its own routed result for data slew
  alone (``ATC_ECO_PASS=slew``). It reads the slews of the first pass's
  routes and swaps the drivers still over 288 ps for the strongest of their
  kind. The first pass's reroute of nearby nets had taken the twelfth
  build's two failing nets from 267 and 278 ps to 331.7 and 327.0 ps.
- The own checks gain ``make ir-map``, the top's worst drop instances and its
  drop map from the sign-off run's voltages.

Trials before the run
---------------------

The delay cell rule was first read on the twelfth build's final database
with its own extracted parasitics, at SS in ``func`` only (one corner, so
hold at FF was not read). It took 16 steps (15 cells HB4xp67 to HB3xp67,
``hold11543`` to HB2xp67), and setup went from -16.6 to +10.0 ps with hold
at SS +5.8 ps. Both hold cells on the failing paths had over 190 ps of hold
slack at SS::

  u_fault_queue_rx.entry[0][13] -> hold11543 -> u_return_rx.rsp_tag[4]   hold +194.4 ps at SS
  u_walker_arbiter.grant[2] -> hold11258 -> u_walker_arbiter.skid_walk[43]  hold +207.4 ps at SS

A trial from the twelfth build's resized placement (the same netlist and
global placement) ran the new placement, tree and global route stages at
8 threads:

=========================== =================== ===================
figure (flow's own)         twelfth build       trial
=========================== =================== ===================
port cells over 5 um,       9                   0 (675 within 5 um)
placed
tree: hold endpoints,       4,083, 1,989        4,072, 1,990
cells inserted
tree: setup after repair    -22.8 ps            -15.3 ps
global route: overflow      0                   0
global route: setup         -35.3 ps, TNS       -11.1 ps, TNS
                            -144.6 ps           -20.4 ps
global route: hold cells    437                 35
global route: hold left     none                -2.8 ps, TNS -6.8 ps
port cells over 5 um,       not read            0
global route
=========================== =================== ===================

The hold that the global route's repair left for want of setup room goes to
the ECO. The trial was not routed.

The slew pass ran on a copy of the twelfth build's final database at 4
threads. It swapped five drivers (``place9380`` and ``place9327``, BUFx2 to
BUFx24, on the bus's middle segment; ``_43676_``, ``_43693_`` and ``_43703_``,
INVx4 to INVx13, on the fill data broadcast to the four slices) and routed
109 nets again, which took 50 minutes. Read afterwards in one session per
corner, as sign-off reads them, no pin was over 320 ps at SS, TT or FF, and
``place9380`` drove its 180 um wire with a 17 ps edge. Setup went from -16.6
to -17.1 ps, since that pass repairs nothing else, and hold stayed at +5.9
ps (SS) and +1.5 ps (FF) in both modes. The ECO's own count of slew
violations, read in its three-corner session, rose from 2 to 19; which pins
it counted was not found, and the three single-corner sessions above found
none.

The slice
---------

None of the changes reaches the slice's flow: it has no HB delay cells and
no port cells of that kind, and it takes one ECO pass. It came out as in the
twelfth build, the same ECO (one clock net split, 34 cells added, 99
resized, no delay cell step) and the same figures. Its sign-off passed and
was recorded::

  SIGNOFF PASS atc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================== ==================== ====================
figure (sign-off)    twelfth build        this run
==================== ==================== ====================
setup at SS          +9.8 ps              +9.8 ps
hold at FF           +0.3 ps              +0.3 ps
IR drop              0.159%               0.159%
power (workload)     22.42 mW             22.42 mW
placed cells         30,112               30,112
utilization          51.6%                51.6%
==================== ==================== ====================

The slice took 2 h 13 min from synthesis to its views at 14 threads (16:52
to 19:05), its detailed routing about 55 minutes of that.

The top
-------

Up to global routing the run gave the trial's figures exactly.

=================== ==================================================
stage               figure (flow's own)
=================== ==================================================
synthesis           28,751 cells, 46,663 um2
repair after place  57 hold cells; setup -0.7 ps; every port cell
                    within 5 um of the spine edge (675)
tree                4,072 hold endpoints, 1,990 hold cells (twelfth:
                    1,989); setup -15.3 ps after repair (twelfth:
                    -22.8 ps)
global route        overflow 0; setup -11.1 ps, TNS -20.4 ps (twelfth:
                    -35.3 ps, -144.6 ps); 35 hold cells (twelfth: 437),
                    hold -2.8 ps left; 46,254 cells
detailed route      10,084 -> 1,780 -> 1,324 -> 13 -> 7 -> 7 -> 0
                    (52 min on 10 threads)
ECO before          setup -42.3 ps, TNS -356.9 ps (twelfth: -55.2 ps,
                    -775.1 ps); hold func SS -12.0 ps, func FF -15.3 ps,
                    shift SS -18.1 ps, shift FF -13.2 ps; no clock pin
                    over 60 ps at TT (worst 52.6 ps)
ECO edits           no clock leaf split; 71 slow drivers upsized; no
                    delay cell on a path under the setup margin, so no
                    step taken; 477 cells added, 109 resized, 25 moved;
                    22 pins under kept wires routed again; 5,133 nets
                    routed again
ECO after           setup -1.6 ps on 1 endpoint; hold func SS -1.8 ps,
                    shift SS -0.2 ps (1 endpoint each), FF +3.0 ps in
                    both modes; no clock pin over 60 ps
slew pass           5 drivers upsized, 119 nets routed again; setup
                    -1.6 ps; hold func SS -1.0 ps, shift SS -0.2 ps
GDS                 21:41, 4 h 49 min after the start
=================== ==================================================

The hold repair's setup margin did what it was meant to at the tree and at
global routing: setup at global route was 24 ps better than the twelfth
build's, and the ECO started 13 ps better. The delay cell rule took no step,
because the ECO's own timing, read from Steiner estimates of the nets it had
changed, put every delay cell's path over its 13 ps margin. Once routed, one
of them ended 1.6 ps short::

  513.6  ^ u_slice0/clk (atc_slice)
  651.9  1165.6 ^ u_slice0/miss_vpn[35] (atc_slice)
   75.6  1241.2 ^ wire17538/Y (BUFx24_ASAP7_75t_R)
   ...
   99.3  1654.2 ^ hold11165/Y (HB4xp67_ASAP7_75t_R)
   42.1  1696.3 ^ _35618_/Y (OA21x2_ASAP7_75t_R)
         1696.3 ^ u_walker_arbiter.out_walk[41]$_DFFE_PP_/D
         -1.6   slack (VIOLATED)

It is the class of the twelfth build's second path (a slice's walk field
through the walker arbiter's merge and a tree-stage hold cell). The hold
miss is one port capture whose repair the ECO judged with 4 ps to spare::

  836.2  v input external delay
   25.7  861.9 v rx_req_tag[4] (in)
   29.8  891.7 v input845/Y (BUFx2_ASAP7_75t_L)
   31.4  923.1 v place10728/Y (BUFx3_ASAP7_75t_L)
   36.8  959.9 v u_ingress_rx.skid_entry[1][4]$_DFFE_PP_/D
   -1.8   slack (VIOLATED)  (after the first pass, read at SS)

Both misses come from the gap between the ECO's estimate and its routes,
which the slew pass showed can be read exactly on the routed result. The
next step is to let that pass, on its own routes, also step delay cells down
and repair hold where they miss, with the same margins.

Sign-off
--------

Both levels' runs were recorded into ``runs/signoff.csv``. The top::

  fail setup/func/SS: -0.001624 ns (at least 0), u_slice0/miss_vpn[35] to u_walker_arbiter.out_walk[41]$_DFFE_PP_/D; 1 of 16141 endpoints miss, by 0.001624 ns in all
  fail hold/func/SS: -0.000994 ns (at least 0), rx_req_tag[4] to u_ingress_rx.skid_entry[1][4]$_DFFE_PP_/D; 1 of 16060 endpoints miss, by 0.000994 ns in all
  fail hold/shift/SS: -0.000994 ns (at least 0), rx_req_tag[4] to u_ingress_rx.skid_entry[1][4]$_DFFE_PP_/D; 1 of 16059 endpoints miss, by 0.000994 ns in all
  SIGNOFF FAIL atc_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

====================== ================ ================ ================
figure (sign-off)      twelfth build    this run         limit
====================== ================ ================ ================
setup at SS            -16.65 ps, 6     -1.62 ps, 1      0
                       endpoints        endpoint
hold at SS / FF        +5.8 / +1.5 ps   -0.99 / +3.0 ps  0
data slew at SS        331.7 ps         315.5 ps         320 ps
clock slew at TT       55.0 ps          56.5 ps          60 ps
port skew at SS, clk   not read         31.1 ps          45.5 ps
IR drop, top share     1.954%           1.954% (VDD),    2.08%
                                        1.868% (VSS)
power (workload)       135.89 mW        135.94 mW
placed cells           not read         40,371
wire length            739,563 um       741,480 um
====================== ================ ================ ================

DRC, LVS, routing, clocks, electrical, equivalence, gate-level simulation,
mutants, coverage and the rest pass. ``make ir-map`` on this run's voltages
gives the worst drop at the slices' supply pins (13.68 mV on VDD at
``u_slice3``, 13.08 mV on VSS at ``u_slice1``), then the top's two
endpoint-table SRAMs (10.7 and 10.4 mV) and the spine's east end.

.. image:: atc_top_ir_vdd.png

Own checks
----------

``make signoff`` runs them after the top's sign-off, one after the other.
Those that had not finished when the session ended were run afterwards in
the same clone, with the same commands (flat timing took 5 minutes).

==================== =========================================================
check                result
==================== =========================================================
scan flush           pass: slice 4 chains, 6,006 flops; top 21 chains,
                     31,433 flops (2,063 cycles)
reset simulation     pass: RTL and netlists of both levels, 82 control
                     outputs
SRAM enables         pass: no macro enabled without an access in the
                     workload, quarter and idle runs, flat netlist
power ratios         pass: idle 8.4%, quarter load 39.7% of full load
                     (limits 15% and 40%), extracted wires at both levels;
                     48.56 mW of standard cells at full load
floorplan (placed)   pass, read by hand with the same script on the placed
                     database: 675 port cells within 5 um of the spine edge
port wires (routed)  fail, read by hand with the same script on the final
                     database: every port cell within 5 um of the edge, every
                     north and south port wire on M7 but ``rx_rsp_attr[1]``,
                     which runs on M4 and M5 up the channel between the
                     upper partitions (x 188.2 um, y 217 to 339 um)
flat timing          fail, run after the make signoff in the same clone (the
                     run had stopped with the session): func at SS, setup
                     -5.2 ps on 2 endpoints (``u_slice3/e5_access[1]`` from
                     the lookup arbiter, -5.22 ps; ``u_return_tx.held_frame
                     [64]`` from ``u_slice1``, -0.25 ps), hold -7.5 ps on 4
                     port captures (``rx_req_tag[4]`` into
                     ``u_ingress_rx.skid_entry[1][4]``, then
                     ``u_ingress_tx.skid_entry[0][14]`` -5.3 ps); shift hold
                     -0.2 ps; FF passes
flat skew            pass: 65.9 ps at SS in func (limit 100); slice 48.3 ps,
                     top 59.5 ps, boundary 9.9 ps
SLVT share           pass: slice 3.2%, top 3.5%, flat 3.3% (limit 35%)
utilization          pass: slice 51.6%, widest channel 11.954 um
IR sum               pass: VDD 2.631% at 1.25 times full load (top 2.443%,
                     slice 0.189%), limit 3% a rail
==================== =========================================================

The flat hold misses are the sign-off's port capture read against another
reference. Flat timing takes the port budgets from the mean clock arrival
over the top's and the slices' registers, and the slices' registers arrive
9.9 ps ahead of the top's, so its reference at SS (830.4 ps in the hold
report) stood 6.5 ps ahead of sign-off's (``u_ingress_rx.r3_rg_base[17]``,
836.9 ps). Sign-off's -0.99 ps became -7.5 ps flat. The quarter load ratio
is again 0.3 points under its limit, short of the two-point aim.

Hand-off
--------

The top's abstract ran afterwards in the same clone, the three corners side
by side at 2 threads each (22:54 to 01:48, under a machine shared with other
runs). ``make handoff`` then wrote 34 files into ``build/handoff`` (the
clone's make file predates ``make ir-map``). Its manifest first failed::

  handoff-manifest: FAIL (tracked files differ from commit 08dda8ed2acc, so the commit does not name the sources)

The only changed file was ``runs/signoff.csv``, into which the recorded
sign-off run had written its figures. Commit ee61732 leaves ``runs/`` out of
that test. The manifest of this clone was written with
``--allow-modified`` and says so (``commit 08dda8e... with local changes``).
``make handoff-readback`` passed at both levels::

  lef: atc_top 365.850 x 338.850 um, 1873 pins, each with a shape (OpenROAD)
  liberty slow: 1873 pins, 2787 timing arc sets (OpenSTA)
  liberty typical: 1873 pins, 2787 timing arc sets (OpenSTA)
  liberty fast: 1873 pins, 2787 timing arc sets (OpenSTA)
  gds: atc_top 366.106 x 339.106 um, 231 cells, 48 layers (KLayout)
  handoff-readback atc_top: PASS
  handoff-readback atc_slice: PASS
