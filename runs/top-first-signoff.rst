Top: first routed build and first full sign-off run
===================================================

The fifth top build (flow of commit c45cce1, on the third slice's views) is
the first to reach a routed database and a GDS. Its global route ended
without overflow (see the top's first-route record). Detailed routing ended
clean after six iterations, in 56 minutes on 8 threads::

  [INFO DRT-0199]   Number of violations = 11984.      (iteration 0)
  [INFO DRT-0199]   Number of violations = 0.          (iteration 6)
  [INFO DRT-0267] cpu time = 06:47:44, elapsed time = 00:55:48, memory = 14726.29 (MB), peak = 18496.75 (MB)

The flow then placed fill cells and wrote ``6_final`` and the merged GDS.
``signoff run signoff/atc_top.toml -j 8 --record`` ran on it (run 1),
then ``--only structure,crossings,slack,sdc,exceptions,constrained,ir,electrical,clocks``
after the fixes below (run 2), and the project's own checks.

The picture of the routed top (``flow/layout_picture.py``) is now the
seventh build's, in its own record.

Sign-off run 1
--------------

Run 1 ended SIGNOFF FAIL. Seven checks passed outright (lock, size, design,
bench, coverage, mutants, goals). Eighteen more passed every item of their
own and failed only on their ``signoff/pending`` rows, which had been written
before the top was routed (drc, lvs, routing, antenna, placement, macros,
grid, equiv, rtl, gatesim, power, parasitics, corners, clocks, sdc,
constrained, exceptions, record). Those rows are gone. Six were open:

- structure: ``miss_access[7:4]`` are constant and ``cfg_addr[2:0]`` and
  ``*_req_access[7:4]`` are unread, as the interface document states. They
  are now listed under ``[[allow]]`` with their reasons.
- crossings: the register port's request, acknowledge and held data had no
  ``[[crossing]]`` entries. They are listed now: the two handshake levels as
  synchronizers, the held address, data and read data as qualified by them.
- ir: 2.70% on VDD and 3.01% on VSS at ``u_ep_tab_rx`` (limit 2.08%). The
  bump file had been written for the 332 um die of the first floorplan, so
  the east 34 um of the present 365.9 um die had no bump, and each bump's
  16 um footprint held one strap of one net and two of the other. The
  bumps are now written again from each new top floorplan (``make
  top-bumps``), and the grid is moved 2.26 um so that every bump holds two
  M9 straps of its net.
- slack: the numbers are in the table below. In ``shift`` mode ``rst_n``
  reached ``rx_rsp_valid`` and the other gated outputs through the reset
  bypass, a port-to-port path that can't meet two half-period budgets
  (-524 ps). The tester holds both resets inactive while it shifts, so
  ``shift`` mode now sets them to 1 by case analysis.
- electrical: 14 pins over the 320 ps slew limit at SS, up to 426 ps, on
  the long port nets over the partitions and on their buffers.
- levels: the slice's own run is still open.

Run 2, with the allowances, crossings, bump file and ``shift`` constraints,
passed structure, crossings and ir (1.949% VDD, 1.861% VSS).

============================= ======================== ========================
item                          run 1                    run 2
============================= ======================== ========================
setup at SS, func             -9.2 ps, 2 endpoints     -9.2 ps
output setup at SS, func      -3.3 ps (scan_out[9])    -3.3 ps
output setup at SS, shift     -524 ps (rst_n)          met
removal at SS                 -7.2 ps (rst_n)          -7.2 ps
hold at SS                    -26.1 ps, 8 endpoints    -26.1 ps
hold at FF                    -10.6 ps, 13 endpoints   -10.6 ps
slew at SS                    426 ps, 14 pins          426 ps, 14 pins
IR drop VDD / VSS             2.70% / 3.01%            1.949% / 1.861%
DRC, LVS, routing, antenna    pass                     not run
clocks (tree, port skew)      pass                     pass
============================= ======================== ========================

The hold and removal misses are all on port inputs. The flow's hold repair
ended at +10.0 ps against its margin with global-route parasitics, which did
not hold under extraction. Why these few endpoints lost 36 ps was not looked
into.

Slice views without wires
-------------------------

The flat check across both levels found what the top's own run could not::

  flat-timing FAIL: setup WNS -150.2 ps (func slow, 1125 violators), hold WNS -46.2 ps (shift slow, 12 violators)
  flat-skew FAIL: clk skew 190.3 ps (func slow, limit 100), shares slice 49.8/30, top 44.3/40, boundary 134.6/30 ps

The slices' registers arrive 134.6 ps after the top's. The slice views had
been written by ``flow/abstract.tcl`` straight after ``extract_parasitics``,
and that session timed every driver without parasitics::

  [INFO RCX-0045] Extract 30218 nets, 332686 rsegs, 332686 caps, 525087 ccs
  Found 30675 unannotated drivers.

So the third slice's views carried 302.7 ps of clock latency, and no wire
delay in any arc. The same database, extracted by sign-off and timed with the
clock pin undriven as the views are, gives 399.7 ps. ``flow/abstract.tcl``
now writes the extraction to a SPEF and reads it back (482 drivers left
without parasitics, all without a load), and the new views give 399.7,
287.5 and 223.1 ps at slow, typical and fast. Every top figure above rests on
the old views. A sixth top build on the new views, from placement, was
started after this record.

Sixth build on the corrected views
----------------------------------

From placement on, with the new views and otherwise the same flow (commit
759d5fb), the tree step balanced 92 branches to 33.7 ps between means, and
repair ended at -113.6 ps setup (hold +5.7 ps) with 8,494 hold buffers.
Global routing again ended without overflow, and repair after it left
-113.7 ps on 28 endpoints::

  final |       0 |     173 |        8 |      0 |     8 |    +0.0% | -113.701 |   -19189.1 |    -1070.9 |     28 | u_slice_gate1.u_icg/ENA

The worst path starts inside the slice, whose view now gives 669 ps from its
clock pin to ``busy``, and ends at the enable of that slice's root clock
gate, which is clocked before the slice. The next is the return handshake
into ``u_slice2/tx_rsp_ready``. Both are the RTL-level causes known from the
top's tree trials, now measured on views with wires. Repair met neither
and both call for an RTL change against the freeze.

The sixth build routed without violations (0 after the fifth iteration).
Its full sign-off run (``signoff run signoff/atc_top.toml -j 14 --record``,
with the slice's ECO views and GDS) ended::

  SIGNOFF FAIL atc_top (not signed off): 25 passed; failed: clocks, levels; open: slack, electrical

``levels`` failed only on its pending row, since the slice now passes. The
misses, now timed on views with wires:

- setup at SS -103.6 ps on 50 endpoints. In ``func`` mode the scan inputs
  and outputs that pass straight to and from a slice's chain pins get half
  the period each, and the slice takes 400 ps of clock latency from its pin,
  so ``scan_in[11]`` into ``u_slice1`` misses by 103.6 ps and four scan
  outputs by up to 91.3 ps. The flow times no scan input setup and so did
  not repair these. Slice ``busy`` to its root gate enable misses by 90.2 ps
  and the return handshake by 74.8 ps.
- removal -18.5 ps on ``rst_n`` at the reset synchronizer, and hold
  -11.0 ps on one request input.
- clock-pin slew 80.5 ps at TT on 28 register pins in ``u_registers``.
- data slew up to 419 ps at SS on 16 pins, on the port nets over the
  partitions and their buffers.

Own checks
----------

==================== ====== =====================================================
check                result figure
==================== ====== =====================================================
scan-flush-top       pass   21 chains, 30,714 flops, longest 1,635, on 6_final.v
reset-sim            pass   RTL and netlists of both levels, 82 outputs, no miss
utilization          pass   slice 51.6%, widest channel 11.954 um at both levels
slvt-share           pass   slice 3.5%, top 2.8%, flat 3.4% (limit 35%)
ir-sum               pass   VDD 2.620%, VSS 2.525% at 1.25 times full load (run 2)
flat-timing          fail   -150.2 ps setup at SS, -46.2 ps hold in shift
flat-skew            fail   190.3 ps (limit 100)
power-ratio          pass   idle 8.0%, quarter load 39.5% of full load, extracted
sram-enable-check    pass   no macro enabled without an access, flat netlists
==================== ====== =====================================================

``ir-sum`` read run 2's top figures and the third slice's. Run with run 1's
it failed (3.965% on VSS).

On the sixth build with the ECO slice, the flat checks read::

  flat-timing FAIL: setup WNS -161.2 ps (func slow, 229 violators), hold WNS -5.8 ps (func slow, 1 violators)
  flat-skew PASS: clk skew 82.3 ps (func slow, limit 100), shares slice 50.1/30, top 53.7/40, boundary 19.6/30 ps
  slvt-share PASS: SLVT atc_slice 3.6%, atc_top 2.7%, flat 3.4% of standard cells (limit 35%)

The boundary is now within its 30 ps share. The worst flat paths are the
ones that sign-off reports at the top: ``scan_in[11]`` into a slice chain
(-161.2 ps), the return handshake from ``u_slice3`` to ``u_slice2``
(-141.4 ps) and ``busy`` to the root gate (-104.0 ps). The slice and top
shares (50.1 ps and 53.7 ps) are over the plan's 30 ps and 40 ps, but the
sum is under the 100 ps limit.

Not run or not checked
----------------------

- DRC, LVS, routing and antenna were not run again after run 1. The
  database did not change, only the bump file and constraints.
- The hold, removal, setup and slew misses have not been repaired. The ECO
  stage has not yet been run on the top.
- The power ratio and SRAM enable runs were made on the fifth build and
  not repeated on the sixth. The reset simulation and the scan flush were
  repeated on the sixth build with the ECO slice and pass (82 outputs; 21
  chains, 30,714 flops).
- The top was built on the third slice as it was before its ECO
  (``runs/slice-eco.rst``).
