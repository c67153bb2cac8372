Slice: reset-over-enable gating, and the ECO's pins without access point
========================================================================

Quarter-load power has read 40.0%, 39.3% and 38.8% of full load over the
last three top builds (limit 40%). At the top, register groups whose
synchronous reset overrides their enable are rewritten at synthesis so that
they get a clock gate (``ATC_GATE_RESET_GROUPS``, specification section
"Clock trees"). This run turned the same step on for the slice and built the
slice from synthesis to sign-off with ``make signoff-slice`` (8 threads, flow
of commit 7bd69c7 with the one setting changed). The change is not on the
main line.

Synthesis
---------

============================ ============== ==============
                             ninth build    gated
============================ ============== ==============
inferred clock gates         98             105
flops                        6,006          6,006
flops behind a gate          5,757          5,822
cells                        22,499         22,305
cell area                    9,036.4 um2    8,990.9 um2
============================ ============== ==============

The 65 newly gated flops are the init row counter, the scrub set, the miss
queue's answer registers and the output queues' head and write selects.

Layout and sign-off
-------------------

The clock balance step saw 125 branches in place of 111 and put 139 balance
buffers in place of 53, every one of them ahead of a clock gate, where it
toggles at every load. Repair after the tree took 2,114 s (460 s before).
Detailed routing took 1 h 14 min, and its first pass 14 min without a stall.

::

  SIGNOFF FAIL atc_slice (not signed off): 27 passed; failed: slack, record
  fail setup/func/SS: -0.022017 ns (at least 0), u_frame0.u_macro/rd_out[42] to u_rx_queue.entries[1][73]$_DFFE_PP_/D; 67 of 12673 endpoints miss
  fail hold/func/FF: -0.000692 ns (at least 0), tag_row[1][84]$_DFFE_PP_/QN to e6_page[27]$_DFFE_PP_/SI

============================ ============== ==============
figure (sign-off)            slice10        gated
============================ ============== ==============
setup at SS                  +7.4 ps        -22.0 ps
hold at FF                   +0.4 ps        -0.7 ps
clock power (workload)       1.270 mW       1.544 mW
power (workload)             22.42 mW       22.58 mW
============================ ============== ==============

The ECO took setup from -8.1 ps to -22.0 ps: its slew repair put a buffer on
a 49-load net (``place4925``) that a later step sized up to BUFx24, and the
worst path's arrival at ``place4924/Y`` moved 22 ps later while repair had
predicted +13 ps. The quarter-load ratio was not measured, since only the
top's power check gives it, but the slice's clock power rose at full load,
and the balance buffers ahead of the gates toggle at every load. The gating
is therefore not taken. Putting the balance delay behind the gates, where
it stops with them, is the next step for this item.

Pins without access point in the ECO
------------------------------------

Every slice ECO met ``DRT-1231`` on the same two scan enables in the miss
queue, and this build met two others of the same kind
(``entry_frame[1][300]/SE``, ``request_entry[0][74]/D``). Each retry cost
3.5 to 5 minutes.

The SDFH flop's D, SI and SE pins are M2 bars. The plain route leaves a break
in its wires at every edge of its routing tiles, and the first pass's tiles
are 7 grid cells (3,990 nm) wide. The ECO keeps those wires. Where a break
lands on the pin's own bar, the tile beyond that edge takes the pin from the
wire's end but holds none of its access points, and the router stops. On
slice10's database ``request_tag[0][52]`` has its kept M2 wire end at x
139,650 (35 x 3,990), with the access point at 139,653, and
``request_entry[0][103]`` at 143,640 (36 x 3,990) against 143,649. Nothing
near either pin was changed by the ECO.

The ECO now takes the wires off every net that has such an end over one of
its own pins before the incremental route
(``FLW-0097``). Read on its own, the rule flags 28 pins on slice10's
ECO database and 34 on this build's, the failing pins among them. It has not
yet run inside a full ECO.

The 23-minute stall in the ninth build's first routing pass of the slice
was the router waiting for the processor: the same work took 16 minutes in
an earlier attempt with less processor time, and a top ECO ran unpinned on
8 threads over the same span.
