Top: the tenth build
====================

The ninth build (``make signoff`` in a clean clone) ended SIGNOFF FAIL at the
top with setup -29.9 ps, hold -7.8 ps at FF, three slew pins and flat timing
at -44.8 ps. The tenth build carries the fixes for what that run showed. It
was built in a clone of the repository in the build cache, on the slice of
the ninth build's route with the current ECO (slice10, SIGNOFF PASS at this
build's commit, not recorded), whose timing views were written again with the
current view script.

What changed
------------

- RTL, top (reasons in the specification's freeze section):

  - each root gate's enable is one register beside its gate, set a cycle
    ahead of the work, with a lookup seen as it leaves the hash;
  - a push into a full slice queue whose head leaves in the same cycle is
    stored a cycle later from the spill register, so ``lkp_ready`` reaches no
    clock-gate enable in the top;
  - ``lkp_valid`` no longer waits for ``lkp_ready``, which had come back into
    the slice's input register gate;
  - the fault queue's push is written from its own full flag.

  A reading of the change against the requirements and the specification
  found the fault queue's push still built through the slice queues' room,
  which the last item then rewrote. The bench's new ``test=wake`` and its
  other eleven runs pass (hit_stream 1.9973, latency 12), mutants 96.7% and
  95%, coverage 99.8% and 99.8%.
- Slice timing views: check arcs carry the 5% derates, and the clock pin
  takes the root gate's slew (47, 30 and 22 ps). The top's sign-off with
  these views reads the ninth build's slice-edge paths within 4 ps of flat
  timing (``u_slice1/lkp_ready`` into the queue gate: -48.8 ps against -44.8
  flat, -29.9 with the old view). A capture inside a slice still reads up to
  22 ps better in the view, since the view assumes a sharp edge at its data
  pins, so the ECO keeps 22 ps of setup uncertainty on the slices' clock pins
  and drops it on the top's registers. Slice outputs get the macros' early
  derate for hold, since the view has one arc a pin.
- North and south pins stand a channel width (12 um) from the channel mouths,
  and each port's first cell is placed at the spine edge under its pin before
  resizing. The clocks and resets stay in the lower channel with the clock
  trunks.
- The ECO prints hold for func and shift at SS and FF before and after, and
  repairs hold with the shift-mode reference offset on input captures and
  12 ps more on split clock leaves.

Global route probes
-------------------

Before the build, the RTL of commit 29d96e9 (root gate register and late
queue store, without the two later RTL items) was taken to global route on
the ninth build's slice views:

==================== ================= =================
figure (flow)        ninth build       probe
==================== ================= =================
setup at the tree    -30.5 ps          -11.6 ps
setup, global route  -28.7 ps          +0.2 ps
TNS, global route    -654.5 ps         0
hold, global route   -6.7 ps           -1.6 ps
cells                45,548            50,114
==================== ================= =================

The late queue store adds about 4,600 cells at synthesis, a two-way select in
front of every queue entry bit (28,694 cells against 24,288).

The build's first pass freed the HB delay cells for hold repair after the
tree. It took 3,731 hold cells at the tree stage in place of about 7,400
buffers, but at global route setup was -109.1 ps:

::

  dma_in_data[164] (in)                 30.61  1483.19 ^
  hold12907/Y (HB4xp67_ASAP7_75t_R)    267.19  1750.38 ^   17.79 fF, slew 420.89
  input167/Y (BUFx2_ASAP7_75t_L)        56.05  1831.64 ^
                                                 -109.12   slack (VIOLATED)

The delay cell stood on the bus input's port net and drove the wire to the
input buffer. The build was taken back to its tree stage with the stock
buffers. A trial from the same placement with the delay cells freed and
every port net kept out of the repair then reached global route with
setup +0.5 ps, hold -2.4 ps, 3,731 hold cells at the tree stage and 45,561
cells in all (the build: +0.2 ps, -2.7 ps, about 7,400 and 49,624). That is
the flow from commit 02163ef on; the tenth build does not have it.

The build
---------

The clone was made at commit 9f33d01. Its first run stopped in resizing on
``cfg_rst_n`` (``FLW-0100``: the port-cell step found no partition under a
pin of the lower channel), which commit 1540eb3 mended. The second run at
1540eb3 is the HB first pass above. The third ran from the tree stage with
``ATC_HOLD_DELAY_CELLS`` empty on ``make``'s command line, which is the flow
of commit c0c3fba, and ``make`` was given ``TOP_SLICE_VIEW=`` and ``-o`` on
the slice's placed views, so that it took the slice as it stood. The clone
was brought to c0c3fba before the ECO stage, whose script is the same.

=================== ==================================================
stage               figure (flow's own)
=================== ==================================================
synthesis           28,694 cells, 46,652 um2
port cells          675 moved to the spine edge under their pins
repair after place  1,378 hold cells (HB4xp67 from the placer's repair)
tree                setup -2.6 ps; 7,387 hold buffers to its 10 ps margin
global route        overflow 0; setup +0.2 ps; hold -2.7 ps; 10 slew pins
detailed route      14,118 -> 1,825 -> 1,169 -> 26 -> 4 -> 4 -> 0 (58 min)
ECO before          setup -36.5 ps, TNS -562.5 ps; hold func SS -13.6 ps,
                    func FF -8.6 ps, shift SS -6.3 ps, shift FF -5.2 ps;
                    46 slew pins
ECO edits           338 cells added, 118 resized, 4 moved, 5,149 nets
                    routed again; setup repair 96 Vt swaps to "no setup
                    violations" at its estimates; 259 hold buffers
ECO route           incremental, no pin without access point,
                    8,040 -> 328 -> 162 -> 6 -> 0 (39 min in all)
ECO after           setup -16.4 ps, TNS -140.9 ps; hold func SS +8.7 ps,
                    func FF -5.6 ps (6), shift SS +8.8 ps, shift FF -5.6 ps
                    (6); 2 slew pins
final report        stopped: ``PSM-0069 Check connectivity failed on VDD``
=================== ==================================================

The final report found 16 pins cut off from each supply: the four root gate
enable registers and their four inverters, which the floorplan had placed
one row off their gates, on M1 rail pieces that the grid does not reach::

  [WARNING PSM-0039] Unconnected instance u_gate_control.enable\[2\]$_SDFF_PN1_/VDD at location (175.203um, 120.960um).
  [ERROR PSM-0069] Check connectivity failed on VDD.

So the build has no GDS. Commit de53fc3 places these cells beside their
gates in the gates' own rows; ``check_power_grid`` on a floorplan of this
netlist finds the old placement's eight cells cut off and none of the new
one's. The ECO's routed database is complete otherwise, and the sign-off
command and the own checks were run on it to read the rest.

Sign-off
--------

``signoff run signoff/atc_top.toml -j 8 --record`` ran on the ECO database
without a GDS, and was stopped after 20 checks, before DRC, LVS, mutants,
levels and record, once the missing GDS was known. What it read::

  fail setup/func/SS: -0.016369 ns (at least 0), u_registers.table_ep_write$_SDFF_PN0_/QN to _45990_/ENA; 17 of 16127 endpoints miss, by 0.1409 ns in all
  fail hold/func/FF: -0.005598 ns (at least 0), u_registers.table_write_data[114]$_SDFFE_PN0P_/QN to u_invalidate.state[1]$_SDFFE_PN0P_/D; 6 of 16046 endpoints miss
  fail slew/func/SS: 2 pins over; worst u_bus_stage2.out_data[189]$_DFFE_PP_/D 0.3386 ns (at most 0.32), _43940_/Y 0.3254 ns
  fail connected/VDD: 16 pins and shapes are cut off: _30100_/VDD, _30098_/VDD, u_gate_control.enable[2]$_SDFF_PN1_/VDD, ...
  error drop/VDD: VDD is not in one piece; see the check grid

======================== ================== ==================
figure                   ninth build        tenth build
======================== ================== ==================
setup at SS (sign-off)   -29.9 ps, 9 ends   -16.4 ps, 17 ends
setup TNS                -144.5 ps          -140.9 ps
hold at FF               -7.8 ps, 6 ends    -5.6 ps, 6 ends
slew pins at SS          3                  2
flat timing, setup       -44.8 ps           -16.4 ps
flat timing, hold        -9.3 ps (shift)    -5.6 ps (func FF)
tree-stage hold buffers  7,752              7,387
======================== ================== ==================

No path from a partition pin reaches a clock-gate enable among the failing
ones. The worst setup endpoint is again a queue entry gate
(``g_voq[3].u_voq_rx.entry[1]``, ``_45990_``), now from the register
block's ``table_ep_write``: a table access stalls the ingress, and the stall
reaches every queue write enable. The register is clocked 982 ps into the
cycle and the gate at its early branch. Placement, structure, design,
equivalence, parasitics, corners, crossings, bench, coverage, macros, power,
gatesim and RTL passed.

Root gate enables
-----------------

Every setup endpoint at SS in ``func`` with its worst start, from the sign-off
run's timing table (``timing/func/SS/sta.tsv``), for the four root gates and
for every clock-gate enable whose worst start is a partition pin::

  u_slice_gate0.u_icg/ENA   +0.033375  u_gate_control.enable[0]$_SDFF_PN1_/QN
  u_slice_gate2.u_icg/ENA   +0.063292  u_gate_control.enable[2]$_SDFF_PN1_/QN
  u_slice_gate3.u_icg/ENA   +0.070517  u_gate_control.enable[3]$_SDFF_PN1_/QN
  u_slice_gate1.u_icg/ENA   +0.086055  u_gate_control.enable[1]$_SDFF_PN1_/QN
  _46018_/ENA               +0.033871  u_slice3/fill_ready
  _46008_/ENA               +0.092315  u_slice1/rx_rsp_valid
  _46016_/ENA               +0.096483  u_slice0/tx_rsp_valid
  (five more from response valids, +0.123 to +0.203)

Each root gate's enable comes from its own register alone, and its worst
path passes by 33.4 ps. No ``lkp_ready`` reaches a clock-gate enable. The
partition pins that still reach clock gates of the top's own registers (a
fill's ready into the walker's present stage, response valids into the
return arbiter's holding registers) pass by 34 ps and more.

Flat timing now reads the same worst figures as the top's sign-off (setup
-16.4 ps, hold -5.6 ps), against 14.9 ps and 1.5 ps apart in the ninth
build, with the worst slice-edge setup path at -6.2 ps. The slice's views
with derated check arcs took that gap out.

Own checks
----------

The own checks ran by their ``make`` recipes in the clone on the ECO
database and the stopped sign-off run's netlist and parasitics (``make
own-checks`` there would have rebuilt the slice, which the clone took as it
stood). The first power and SRAM runs shared one simulation folder and both
failed to build; they were run again one after the other.

========================= ============================================ ======
check                     figure                                       result
========================= ============================================ ======
flat timing               setup -16.4 ps, hold -5.6 ps at FF           fail
flat clk skew             77.8 ps (limit 100)                          pass
power ratios              idle 7.9%, quarter 39.1% (limits 15, 40)     pass
SRAM enables              none enabled without an access               pass
SLVT share                3.1% flat                                    pass
utilization, channels     51.6%, 11.954 um                             pass
IR sum                    no figure: the sign-off's IR did not run     fail
scan flush                slice 4 chains, top 21 chains, 31,426 flops  pass
reset simulation          RTL and netlists of both levels              pass
floorplan (placed)        3 port cells 5.13 um into the spine          fail
port wires (routed)       11 nets below M7 over a partition            fail
========================= ============================================ ======

Standard-cell power at TT on extracted parasitics, in mW, from the bench
runs ``workload``, ``quarter`` and ``idle`` (``make power-breakdown``)::

  kind               workload    quarter       idle
  clock tree           11.421      6.901      2.305
  registers            11.811      4.667      0.847
  clock gates           0.509      0.298      0.037
  combinational        19.431      5.542      0.334
  hold buffers          4.006      1.414      0.442
  bus stages            2.882      0.758      0.004
  standard cells       50.060     19.581      3.969
  SRAMs                34.117     10.605      2.578

Against the ninth build (48.960, 18.982 and 3.710 mW) full load rose by
1.1 mW, most of it combinational (the queues' late store), and the quarter
ratio from 38.8% to 39.1%, still short of two points under the limit.

The first flat timing runs failed on an input rule, that some path leaves a
slice and comes back into one within a cycle. The top has had no such path
since ``lkp_valid`` stopped waiting for ``lkp_ready``, so the rule now gives a
figure (commit d9b8723), and the runs above are the second ones.

Not done
--------

- No GDS, so no DRC, LVS, grid, IR drop or IR sum on this build, and no
  views or hand-off. The sign-off run was stopped before DRC, LVS, mutants,
  levels and record; it was not recorded.
- The flow of commit 02163ef on (HB delay cells with the port nets kept out
  of hold repair), the pins 8 M7 pitches apart (82fa324) and the enable
  registers beside their gates (de53fc3) were each judged at global route or
  at the floorplan only, not built through.
- The setup miss on the register block's table write into the queue entry
  gates and the hold miss on ``u_invalidate.state[1]`` at FF were read, not
  worked on.
- The ECO's rule for pins without access point (``FLW-0097``) is not in this
  build's ECO, which met no such pin.
