Fourteenth trials: the top's ECO on its own routes, the upper channel and the north pins
==========================================================================================

The thirteenth build's top ended SIGNOFF FAIL on slack alone (setup -1.62 ps
behind a tree-stage HB4xp67, hold -0.99 ps at SS on the port capture
``u_ingress_rx.skid_entry[1][4]``). Its own checks then found flat timing at
-5.2 ps setup and -7.5 ps hold, and one north port wire (``rx_rsp_attr[1]``)
up the channel between the upper partitions. The pin rows also broke the
floorplan's own rule in one place: each north request row started inside its
response row, so 52 pin pairs stood 0.128 to 0.384 um apart. These trials
tried the fixes on the top alone, with the thirteenth build's slice, before
the next ``make signoff``. None of them is a recorded run.

What changed
------------

Commit dc91818:

- The top's second ECO pass (``ATC_ECO_PASS=routed``, was ``slew``) reads
  the extraction of the first pass's routes and, besides the slew rules,
  repairs setup with a 3 ps margin, steps delay cells down and repairs hold
  with the same port-capture and split-leaf margins as the first pass, and
  keeps its setup margin while it delays paths.
- ``clk`` port captures carry at least 7 ps more hold uncertainty in the
  ECO (``ATC_ECO_FLAT_PORT_OFFSET``, top only). Flat timing takes the port
  budgets from the mean clock arrival over the top's and the slices'
  registers, and its reference at SS stood 6.5 ps ahead of sign-off's in the
  thirteenth build (830.4 against 836.9 ps).
- ``flow/top_channels.tcl`` takes the capacity of M2 to M6 out of the
  channel between the upper partitions for global routing, in the flow and
  in the ECO's incremental routes. No net needs that channel. The lower one
  keeps its capacity for the clock and reset nets.
- ``flow/floorplan.py`` starts each north request row where its response
  row ended, gaps under the supply straps included.
- ``make signoff`` runs the scan flushes and the reset simulation beside the
  sign-off runs, and the checks that read the top's sign-off in three
  groups side by side.

Commit 965fc66 adds one ECO rule after the second trial: a delay cell that
drives a pin over the slew limit becomes the strongest buffer of its
threshold, as a slow buffer already did, and hold repair after it restores
what hold needs at the capture.

Trial 1: the routed pass on the thirteenth build
------------------------------------------------

The second pass of dc91818, before the flat port offset, ran at 4 threads on
a copy of the thirteenth build's first-pass ECO database (``5_4_eco.odb``).
It resized 4 cells for setup (threshold swaps, with the slices' 22 ps
boundary margin), gave 135 ``clk`` port captures 5.9 ps more hold
uncertainty and inserted 156 hold buffers; 2,008 nets were routed again::

  ECO after: setup WNS 0.0 ps, TNS 0.0 ps at slow
  ECO after: hold func slow 6.5 ps, 0 endpoints failing
  ECO after: hold func fast 3.4 ps, 0 endpoints failing
  ECO after: hold shift slow 6.5 ps, 0 endpoints failing
  ECO after: hold shift fast 3.4 ps, 0 endpoints failing

A single-corner session at SS in ``func`` on the pass's own extraction, set
up as sign-off's is, read setup +4.0 ps, hold +6.5 ps and the worst data
slew 315.4 ps (``_29843_/A``, limit 320). Sign-off itself was not run on this
database.

Trial 2: the top from synthesis at dc91818
------------------------------------------

The top ran from synthesis (its floorplan changed) through both ECO passes to
GDS at 10 threads, as ``make signoff`` runs it, in a clone with the thirteenth
build's slice copied in. The slice's ECO stamp was written again by hand
for the new ``flow/eco.tcl`` with its old date, so that make did not route
the slice again. The changes reach the slice's ECO only through code that
runs for the top (the second pass, the flat port offset set in the top's
configuration, and the channel, which needs four ``atc_slice`` instances).
The machine was oversubscribed for much of the run, which changes its time
but not its result at a fixed thread count.

=================================== ================ ================
figure                              thirteenth build trial 2
=================================== ================ ================
placed floorplan check              pass             pass (675 port
                                                     cells within 5 um)
repair after placement, WNS / TNS   -0.68 / -1.89 ps -3.39 / -17.25 ps
tree-stage hold buffers             1,990            1,887
global route overflow               0                0
global route WNS / TNS              -11.1 / -20.4 ps -3.34 / -3.34 ps
route-stage hold buffers            35               235
port nets below M7 (guides)         1                0 of 676
ECO pass 1 before, setup            -42.3 ps         -18.5 ps
ECO pass 1 after, setup / hold SS   -1.6 / -1.8 ps   0.0 / +9.3 ps
ECO pass 2 after, setup / hold FF   -1.6 / +3.0 ps   0.0 / +4.2 ps
sign-off setup at SS                -1.62 ps         +4.82 ps
sign-off hold (FF / SS)             +3.0 / -0.99 ps  +4.24 / +16.9 ps
data slew at SS                     315.5 ps         338.9 ps (3 pins)
clock skew, port skew               not read, 31.1   69.0, 18.7 ps
IR drop VDD / VSS, top              1.954, 1.868%    1.955, 1.87%
power (workload)                    135.94 mW        135.67 mW
placed cells                        40,371           39,423
wire length                         741,480 um       729,203 um
=================================== ================ ================

Sign-off ended SIGNOFF FAIL with 27 checks passing::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 3 pins over; worst _34341_/A2 0.3389 ns (at most 0.32),
          u_return_tx.held_frame[57]$_DFFE_PP_/D 0.3388 ns (at most 0.32)
  FAIL  slack        42 of 43 items passed
        fail pending/*: nothing fails under the pending row atc_top:slack: remove the row
  FAIL  record       19 of 20 items passed
        fail cell_area_um2: 5763.5, recorded as 5895.2 (within 118)

No path fails setup or hold in either mode at any corner. The ``slack``
failure is the pending row alone, and ``record`` compares this unrecorded
run with the thirteenth build's recorded figures, from which the cell area
moved by 2.2%. The three slew pins are the two loads of ``hold11298`` and its
output: an HB4xp67 from the tree stage's hold repair, at (192.5, 217.9) um by
the slice pin that it delays, 50 um from its loads. The ECO's slow-driver
rule read the pins but took only buffers and inverters, so it left the delay
cell. Its path had 53.3 ps of setup slack and 309.4 ps of hold slack at SS,
which commit 965fc66 uses.

The own checks ran through ``make signoff``'s new recipe, with the sign-off
command replaced by ``true`` after the real top sign-off above, so that the
recipe's order and groups were exercised on real results:

==================== =========================================================
check                result
==================== =========================================================
scan flush           pass: slice 4 chains, 6,006 flops; top 21 chains,
                     31,433 flops (2,063 cycles), beside the sign-off run
reset simulation     pass, 82 control outputs, beside the sign-off run
SRAM enables         pass
power ratios         pass: idle 8.2%, quarter load 39.6% of full load;
                     47.68 mW of standard cells at full load
flat timing          fail: setup -11.0 ps on 1 endpoint (``u_slice2/e5_tag
                     [0]`` from ``g_lookup[2].u_lookup_arbiter.lkp_port``),
                     the next boundary path +6.1 ps; hold passes (worst
                     +0.3 ps at FF)
flat skew            pass: 75.6 ps (slice 48.3, top 69.0, boundary 9.9 ps)
SLVT share           pass: 3.2% flat
utilization          pass: slice 51.6%, widest channel 11.954 um
IR sum               pass: VDD 2.632%
floorplan (placed)   pass at both levels
port wires (routed)  pass: all 676 north and south port nets on M7 over the
                     partitions, from their wires
==================== =========================================================

The recipe ran its three groups side by side once the netlist checks had
finished, and ended with make's failure status because flat timing failed.

The flat setup miss is a top-to-slice path that the top's sign-off reads at
+41.8 ps. Its last top cell, an AO21x1 (``_36824_``), drives the slice pin
``lkp_tag[0]`` of ``u_slice2`` at 274 ps::

  ^ _36824_/Y (AO21x1_ASAP7_75t_R)       slew 268.9  delay 193.5   1486.6
  ^ u_slice2/hold11457/Y (BUFx2_ASAP7_75t_R)  slew 22.4  delay 96.0  1582.6
  ...                                                              -10.95 slack (VIOLATED)

The slice's timing view holds scalar setup arcs taken with a sharp edge at
its data pins, so the 96 ps that the slice's first hold buffer takes from
the slow edge shows only in flat timing. The ECO's 22 ps boundary margin
covered edges of about 120 ps. Commit 3dd5381 therefore steps the driver of
every slice data pin slower than 120 ps at SS up in size, one size at a
time, until the pin meets that. Read on this trial's final database, 409
drivers step up, and ``lkp_tag[0]`` goes to 154 ps with an AO21x2. The fill
broadcast's INVx13 drivers have no larger size and are named as left.

Trial 3: the delay cell slew rule
---------------------------------

Commit 965fc66 was to be tried from trial 2's routed database (before its
ECO) at 10 threads. That run was stopped during its first ECO pass, on a
misreading: its build folder had been copied from trial 2 with the logs,
and trial 2's own second-pass log was read as the new one. The run's first
pass took the same steps as trial 2's (18 slow drivers, 378 cells added, 53
resized), but routed them differently, and its extraction put
``hold11298/Y`` at 264.8 ps (trial 2: 335.7 ps).

The rule was then replayed on trial 2's own first-pass database: the second
pass's session, stopped after the slow-driver rule, listed
``hold11298/Y 288.00 335.65 -47.65 (VIOLATED)`` against the rule's 10%
tighter limit and swapped the cell::

  [INFO FLW-0088] eco: hold11298 drives a pin over the slew limit, now BUFx24_ASAP7_75t_R (was HB4xp67_ASAP7_75t_R)

Neither the rest of that pass nor a sign-off ran on it.

The rule also runs in the slice's ECO. The thirteenth build's slice ECO
listed no slow driver after its repair (``FLW-0089: 0 slow net drivers
upsized``), and its final layout has no pin over 288 ps at SS (read with the
sign-off run's SS parasitics), so the rule would not change the slice that
these trials take over. The slice data pin rule below needs ``atc_slice``
instances and does nothing in the slice.

Trial 4: the slice data pin rule
--------------------------------

Commit 3dd5381 runs from trial 2's routed database at 6 threads (not the
flow's 10, so its routes are not those that ``make signoff`` would give).
In its first pass the rule stepped 411 drivers up, among them::

  [INFO FLW-0110] eco: u_slice2/lkp_tag[0] 276 ps, now 155 ps with _36824_ as AO21x2_ASAP7_75t_R (was AO21x1_ASAP7_75t_R)

The pass then found 29 endpoints under the setup margin (trial 2: 48),
resized 25 cells and inserted 287 hold buffers (trial 2: 288). With the
rule's swaps it changed 445 cells and moved 180, so 7,193 nets were routed
again (trial 2: 2,666). That run was stopped to give its cores to the same
trial at the flow's 10 threads, whose first pass gave the same counts and
then::

  ECO after: setup WNS 0.0 ps, TNS 0.0 ps at slow
  ECO after: 9 max slew violations
  ECO after: hold func slow 6.4 ps, 0 endpoints failing
  ECO after: hold func fast 0.9 ps, 0 endpoints failing
  ECO after: hold shift slow 12.0 ps, 0 endpoints failing
  ECO after: hold shift fast 0.9 ps, 0 endpoints failing

Its detailed route of the 7,193 nets took about 40 minutes (trial 2's first
pass, 2,666 nets, about 25). In the second pass the delay cell rule acted on
the same cell as in trial 2, and the slice pin rule took 41 more drivers::

  [INFO FLW-0088] eco: hold11298 drives a pin over the slew limit, now BUFx24_ASAP7_75t_R (was HB4xp67_ASAP7_75t_R)
  [INFO FLW-0089] eco: 2 slow net drivers upsized
  [INFO FLW-0111] eco: 41 slice data pin drivers upsized
  [INFO RSZ-0032] Inserted 71 hold buffers.

The second pass was routing when this record was written, so neither its
result nor a sign-off or flat timing of this trial is known.

Flow time
---------

Commit 6b8a391 runs the slice's three abstract corners side by side (the
views of trial 2's slice came out byte for byte the same, in 4 min 50 s at
4 threads a corner against 8 minutes one after another), likewise the
placed slice's two and the top's three, and builds the flat netlist
simulation of the SRAM enable check with 12 jobs (9 minutes to build and
pass beside a 10-thread route, 17 minutes to build before).

Not run
-------

- No trial rebuilt the slice. Its views, sign-off and netlist are the
  thirteenth build's.
- The hand-off views were not written from any trial.
