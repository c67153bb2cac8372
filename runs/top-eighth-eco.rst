Top: the eighth build's post-route ECO
======================================

The eighth build's ECO had made its edits and then stopped in detailed
routing at 808 violations (``runs/top-eighth-build.rst``). That record had
put it down to the edited placement. It was not.

Cause of the 808 markers
------------------------

Of the 808 markers, 643 are metal spacing on M1 and M2 between one of the
193 clock nets that carry the tree's non-default rule (``CTS_NDR_*``, double
spacing, 0.036 um on M1 to M3) and a rail. They sit at the nets' pin vias.
At ``clkbuf_2_0__f__20168_/A``, for example, the via's M1 enclosure is
0.018 um from the VSS rail and its M2 enclosure 0.027 um, both legal under
the default rule. The wires there are the same in the flow's route, which
the router had finished at 0 violations, and in the failed ECO route.

The router ran for one iteration in a new process, first on the failed
ECO database, then on the flow's routed database before any ECO
(``5_2_route.odb``, finished clean)::

  failed ECO route   [INFO DRT-0199]   Number of violations = 692.
                     Metal Spacing      260 (M1)    432 (M2)
  flow route         [INFO DRT-0199]   Number of violations = 706.

So the router counts its own pin vias against the double spacing once it
reads them back from the database, on a route that it reported clean and
that passed sign-off DRC. Every incremental route starts from such wires.

The second route of the eighth ECO ran in the process whose first route had
stopped on ``DRT-1231``. It destroyed every wire and routed from the guides,
yet stood at exactly 808 from its fourth to its 64th iteration. In a new
process the same fresh route reaches 0 (below), so the first run's markers
stayed in the process.

Changes to the ECO stage
------------------------

- Detailed routing runs in a process of its own on the written database, and
  so does the fresh route that follows a failed incremental one (commit
  961ab0e).
- The incremental route runs without the clock nets' non-default rules,
  which are set again before the database is written. An incremental route
  that still has violations after 20 iterations falls back to a fresh route
  (commit d2ab30b).
- After repair, a buffer or inverter that still drives a pin over the slew
  limit is swapped for the strongest of its kind (``BUFx16f``, ``INVx13``).
  The setup margin is 13 ps instead of 5 ps (commit 717555f).

First run
---------

The ECO of commit 961ab0e ran on the eighth build's routed database, with
the same edits as before (55 cells added, 83 resized, 2,193 nets to route).
The incremental route stopped again on ``DRT-1231``, at the pin where the
eighth ECO had stopped, and the fresh route in a new process closed::

  incremental  4554 -> 808, then
  [ERROR DRT-1231] Pin g_voq\[2\].u_voq_tx.entry\[0\]\[76\]$_DFFE_PP_/D does not have access point
  fresh        13724 -> 1787 -> 1225 -> 48 -> 1 -> 1 -> 0 (59 minutes, 8 threads)

The ECO's own figures at the flow's view, before and after::

  ECO before: setup WNS -21.5 ps, TNS -135.7 ps at slow
  ECO before: hold -29.9 ps at slow
  ECO before: clock-pin slew over 60 ps at typical on 25 of 7404 pins
  ECO after: setup WNS -12.7 ps, TNS -32.8 ps at slow
  ECO after: hold 0.2 ps at fast
  ECO after: 15 max slew violations
  ECO after: clock-pin slew over 60 ps at typical on 0 of 7404 pins

The finished database was signed off in full with ``--record``::

  SIGNOFF FAIL atc_top (not signed off): 26 passed; failed: clocks; open: slack, electrical

``clocks`` failed only on its pending row, which no longer has a miss.

=============================== ========================= =========================
item                            before the ECO            first ECO run
=============================== ========================= =========================
setup at SS, func               -21.7 ps, 19 endpoints    -12.7 ps, 4 endpoints
hold, SS and FF                 -29.8 ps, -8.6 ps         +5.8 ps, +0.2 ps
removal                         -10.2 ps (``cfg_rst_n``)  +9.3 ps (FF, ``rst_n``)
port skew                       21.3 ps                   22.1 ps
clock-pin slew at TT            114.7 ps, 25 pins         56.3 ps, passes
data slew at SS                 456 ps, 51 pins           387 ps, 15 pins
IR drop VDD / VSS               1.952% / 1.865%           1.952% / 1.865%
DRC, LVS, routing               pass                      pass
=============================== ========================= =========================

The setup miss is a slice-edge path, ``u_slice0/rx_rsp_valid`` into
``u_registers.event_q[3]`` through an 84-load buffer. Of the 15 slew misses,
nine are the fill data that one inverter drives to all four slices (250 um),
five are port input buffers (``input22`` to ``input26``) and one is a hold
buffer's input on one of those nets. The port nets (``cfg_addr[3]`` to
``cfg_addr[7]``, ``fill_frame[17]``) run 122 to 141 um up the channel between
the lower slices on M3, whose resistance sets their edge. The ECO does not
change port nets.

Own checks on the same netlist and SPEF::

  power-ratio: PASS (idle 8.4% of full load, within the limit of 15%; quarter 39.3% of full load, within the limit of 40%; wire load top extracted, slice extracted)
  sram-enable-check: PASS (no macro enabled without an access, flat netlist)
  flat-timing FAIL: setup WNS -31.4 ps (func slow, 70 violators), hold WNS 0.2 ps (func fast, 0 violators), worst boundary setup -31.4 ps (func slow)
  flat-skew PASS: clk skew 79.6 ps (func slow, limit 100), shares slice 50.1/30, top 79.6/40, boundary 14.6/30 ps
  slvt-share PASS: SLVT atc_slice 3.6%, atc_top 2.6%, flat 3.3% of standard cells (limit 35%)
  utilization PASS: slice utilization 51.6%, slice widest channel 11.954 um, top widest channel 11.954 um
  ir-sum PASS: VDD 2.623% at 1.25 times full load (top 2.440, slice 0.183; limit 3.0% each rail)
  SCAN FLUSH PASS chains=21 flops=31424 cycles=2060 longest=1804 seconds=661
  RESET SIM PASS runs=4 (slice rtl, top rtl, slice netlist, top netlist) outputs=82 misses=0 seconds=57
  check_floorplan top: passed

Flat timing reads the slice-edge paths 18 to 26 ps worse than the top's
sign-off with the slice's timing view: the same ``event_q[3]`` path at
-31.4 ps, and ``g_lookup[3].u_lookup_arbiter.prefer_rx`` into
``u_slice3/e5_tag[1]`` at -29.8 ps. The fresh route changed every net's
parasitics after the ECO had timed them, which the 5 ps margin did not
cover.

Second run
----------

The ECO of commit 717555f ran on the same routed database. It swapped 11
slow drivers (nine fill data inverters to ``INVx13``) and, with the 13 ps
setup margin, resized 150 cells and added 60. Its setup repair did not reach
the margin and stopped at -10.1 ps at its own view (``RSZ-0062``), held by
slice-edge paths (``u_slice2/lkp_valid``). The incremental route without the
non-default rules converged until it stopped on the same pin again, one
iteration later, and the fresh route closed::

  incremental  4963 -> 209 -> 99, then DRT-1231 on g_voq[2].u_voq_tx.entry[0][76]/D
  fresh        13253 -> 1700 -> 1267 -> 40 -> 5 -> 5 -> 0

That pin's net kept its wires through the ECO. Which worker box cuts it off
its access points was not looked into.

Two of the 11 swaps were wrong. Repair had put in two ``BUFx24``, and the
rule swapped them down to ``BUFx16f``, which it took for the strongest
buffer. The rule now names ``BUFx24`` (commit 7e99da3). The second run's
database was made before that fix, so ``make`` at the current commit would
not rebuild it exactly.

Its full sign-off run, with ``--record``::

  SIGNOFF OPEN atc_top (not signed off): 27 passed; open: slack, electrical

DRC, LVS, routing, IR (1.952% and 1.865%), clocks and mutants pass.

=============================== ========================= =========================
item                            first ECO run             second ECO run
=============================== ========================= =========================
setup at SS, func               -12.7 ps, 4 endpoints     -10.0 ps, 3 endpoints
hold at SS, FF                  +5.8 ps, +0.2 ps          +8.9 ps, -0.8 ps (one SI pin)
data slew at SS                 387 ps, 15 pins           384 ps, 7 pins
clock-pin slew at TT            56.3 ps                   55.3 ps
flat timing, setup              -31.4 ps, 70 endpoints    -28.4 ps, 43 endpoints
flat timing, hold               +0.2 ps                   -0.8 ps (FF, same pin)
flat clk skew                   79.6 ps                   76.8 ps
quarter / idle power            39.3% / 8.4%              39.3% / 8.4%
SLVT, flat                      3.3%                      3.4%
=============================== ========================= =========================

The setup miss is the same ``event_q[3]`` path. Its slice drives
``rx_rsp_valid`` 670 ps after the slice's clock pin, through an 84-load
buffer, into the register block's event counter. Sizing cannot take the
boundary margin out of it, so it needs a change in the logic or in where
the counter's inputs are registered. The hold miss is
``g_voq[0].u_voq_rx.entry[1][17]`` into the scan input of
``g_voq[0].u_voq_rx.not_empty``, 0.8 ps at FF. The ECO's hold repair had ended with every endpoint at its
4 ps margin, before the fresh route changed the wires. The slew misses left are the five port
input buffers, a hold buffer on the fill data and one fill data inverter
at 320.1 ps.

Own checks on the second run's netlist and SPEF, with the same commands as
above::

  flat-timing FAIL: setup WNS -28.4 ps (func slow, 43 violators), hold WNS -0.8 ps (func fast, 1 violators), worst boundary setup -28.4 ps (func slow)
  flat-skew PASS: clk skew 76.8 ps (func slow, limit 100), shares slice 50.1/30, top 76.8/40, boundary 13.6/30 ps
  slvt-share PASS: SLVT atc_slice 3.6%, atc_top 2.8%, flat 3.4% of standard cells (limit 35%)
  utilization PASS: slice utilization 51.6%, slice widest channel 11.954 um, top widest channel 11.954 um
  power-ratio: PASS (idle 8.4% of full load, within the limit of 15%; quarter 39.3% of full load, within the limit of 40%; wire load top extracted, slice extracted)
  sram-enable-check: PASS (no macro enabled without an access, flat netlist)
  ir-sum PASS: VDD 2.624% at 1.25 times full load (top 2.440, slice 0.183; limit 3.0% each rail)
  SCAN FLUSH PASS chains=21 flops=31424 cycles=2060 longest=1804 seconds=446
  RESET SIM PASS runs=4 (slice rtl, top rtl, slice netlist, top netlist) outputs=82 misses=0 seconds=48
  check_floorplan top: passed

The top's LEF and its Liberty views (one corner a session) were written
again from this database. The hand-off folder was not filled again.

Mutants
-------

Two new bench cases catch mutants 2 and 101. In the first, three slices
answer eleven merged requests each on one port, hits back up the fourth
slice's output queue until the port stalls, and only then does that slice's
own fill of eleven requests arrive. In the second, a walk entry holds a
page's two merged requests in slots 1 and 2 only. The recorded run's mutant
check reaches 30 of 30 and 19 of 20 in control logic. Mutant 97 survives. It
makes the register block reload its access address and data from the
port's held copy at every clock edge instead of at the start of an access.
By the register port's protocol the held copy changes only when the port is
idle on both sides, so the mutant is taken to be equivalent. This was argued
from the RTL and the interface, not proven.

Third run
---------

Commit 9c01deb changed what the ECO does when the incremental route stops on
``DRT-1231``: the router's messages are kept, the nets on the named pins
lose their wires, and the incremental route runs again in a new process, up
to three times, before any fresh route. The ECO of that commit ran on the
same routed database. It swapped 9 slow drivers (fill data inverters to
``INVx13``, no buffer swapped down), added 60 cells, resized 150 and moved
34, and routed 2,717 nets again. This time the incremental route did not
stop at all::

  incremental  5020 -> 217 -> 112 -> 7 -> 0

ECO, finish and GDS took 33 minutes on 8 threads, against about 95 for the
second run. Since the wires that the ECO had timed survived, its own last
figure and sign-off's agree: setup -8.6 ps at SS in both.

Its full sign-off run, with ``--record``, ran in a checkout of commit
9c01deb, whose RTL is the eighth build's::

  SIGNOFF OPEN atc_top (not signed off): 27 passed; open: slack, electrical

=============================== ========================= =========================
item                            second ECO run            third ECO run
=============================== ========================= =========================
setup at SS, func               -10.0 ps, 3 endpoints     -8.6 ps, 3 endpoints
hold (worst of SS and FF)       -0.8 ps (one SI pin)      +0.9 ps, passes
data slew at SS                 384 ps, 7 pins            387 ps, 6 pins
clock-pin slew at TT            55.3 ps                   56.8 ps (ECO figure), passes
flat timing, setup              -28.4 ps, 43 endpoints    -26.3 ps, 29 endpoints
flat timing, hold               -0.8 ps                   +0.9 ps
flat clk skew                   76.8 ps                   77.0 ps
quarter / idle power            39.3% / 8.4%              39.3% / 8.4%
SLVT, flat                      3.4%                      3.4%
=============================== ========================= =========================

In flat timing the worst path is still ``event_q[3]`` (-26.3 ps), then
``g_lookup[0].u_lookup_arbiter.prefer_rx`` into ``u_slice0/e5_page[20]``
(-18.5 ps) and ``u_slice2/lkp_ready`` into a clock gate in the same slice
(-11.2 ps).

At sign-off the worst setup path is now inside the top:
``g_voq[0].u_voq_rx.not_empty`` into the enable of slice 0's root clock gate
(``u_slice_gate0.u_icg/ENA``). The register is clocked at 976 ps and the
gate at 398 ps into the next cycle (1307 ps), since the gate sits ahead of
the slice's tree. After the 27 ps uncertainty and the gate's 68 ps setup
that leaves 244 ps, and the register's output and four gates take 252 ps. The ``event_q[3]`` path is the
second. All six slew misses are the port input buffers' inputs
(``input22/A`` at 386.6 ps, ``input26/A`` at 378.7 ps at SS), whose port
wires the ECO does not change.

Own checks on the third run's netlist and SPEF::

  power-ratio: PASS (idle 8.4% of full load, within the limit of 15%; quarter 39.3% of full load, within the limit of 40%; wire load top extracted, slice extracted)
  sram-enable-check: PASS (no macro enabled without an access, flat netlist)
  flat-timing FAIL: setup WNS -26.3 ps (func slow, 29 violators), hold WNS 0.9 ps (func fast, 0 violators), worst boundary setup -26.3 ps (func slow)
  flat-skew PASS: clk skew 77.0 ps (func slow, limit 100), shares slice 50.1/30, top 77.0/40, boundary 14.0/30 ps
  slvt-share PASS: SLVT atc_slice 3.6%, atc_top 2.8%, flat 3.4% of standard cells (limit 35%)
  utilization PASS: slice utilization 51.6%, slice widest channel 11.954 um, top widest channel 11.954 um
  ir-sum PASS: VDD 2.624% at 1.25 times full load (top 2.440, slice 0.183; limit 3.0% each rail)
  SCAN FLUSH PASS chains=21 flops=31424 cycles=2060 longest=1804 seconds=427
  RESET SIM PASS runs=4 (slice rtl, top rtl, slice netlist, top netlist) outputs=82 misses=0 seconds=39
  check_floorplan top: passed

The top's LEF and Liberty views (one corner a session) were written again
from this database, and it is the one in the build folder.

Slice-edge paths in flat timing
-------------------------------

Two of the second run's flat paths were read again in full (sta, func, SS,
the second run's top netlist and SPEF with the signed-off slice's)::

  g_lookup[0].u_lookup_arbiter.prefer_rx -> u_slice0/e5_page[20]/D   -23.9 ps
    launch clock 975.2 ps at the top's register, capture 799.2 ps at the
    slice's flop, clock reconvergence pessimism 7.4 ps
    the grant drives 114 selects through BUFx5 (73 loads) and BUFx3 (41 loads): 149 ps
  u_slice2/lkp_ready -> u_slice2/_37466_/ENA (a clock gate in the slice)  -11.5 ps
    out through the top's lkp_valid gate and back in, captured by the gate's
    early clock (697.3 ps against 951.9 ps at launch)

Both clocks branch near the root, so the 5% late and early derates act on
nearly all of both latencies and only 7.4 ps comes back as common path. The
slice's timing view gives its clock latency as a fixed figure, which the
derates do not reach: this is where flat timing reads slice-edge paths 20 to
30 ps worse than the top's sign-off. No change was made for these paths.

After the third run
-------------------

- The top's RTL counts fault events from the response register (commit
  abbbd43), which takes the ``event_q[3]`` path out of the arbiter's grant.
  It needs a new build; the eighth build keeps its RTL.
- Commit bcca4ff keeps the clock nets' non-default rule on the nets that the
  incremental route lays again, after the slice's ECO of commit 0db6f35,
  which routed them without it, left one leaf at 60.006 ps of clock-pin slew
  (limit 60).
- A buffer beside each far port pin was tried (commits ffb231e to f3931c8)
  and taken out again (commit cb96169). The six slow port wires come from
  pins on the south edge under the lower slices (``cfg_addr[3]`` to
  ``cfg_addr[7]`` west of the centre channel, ``fill_frame[17]`` east of
  it). The channels between the slices carry a hard placement blockage over
  their whole height, so the nearest sites are in the spine, where the
  ports' own buffers already stand, and the legalizer placed none of the six
  buffers (``DPL-0036``).

Not done
--------

- Why the router finds no access point on an untouched pin was not looked
  into. The third run did not meet it; the slice's ECO met two such pins,
  one a run, and each retry cost about five minutes.
- The port wires are unchanged. They need the pins moved to where the spine
  meets the edge, or the wires held to the upper layers, at the next
  floorplan.
- The root clock gate enable path and the slice-edge paths of flat timing
  need a change beyond sizing, which was not made.
