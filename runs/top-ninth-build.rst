Top: the ninth build, from make signoff in a clean clone
========================================================

``make signoff`` ran in a clean clone of the repository in the build cache,
with nothing taken from earlier builds. It is the ninth top build and the
first with the RTL of commit abbbd43 (fault events counted from the
response register).

How the run went
----------------

- The clone was made at commit d2ab30b. Its first ``make -k signoff`` was
  stopped by hand in the slice's detailed routing, to leave memory for other
  runs, and started again; it was then cut off during the slice's ECO,
  when every run on the machine was stopped. Synthesis, floorplan, placement, the tree
  and routing of the slice are from that flow, which no later commit
  changed.
- The clone was brought to commit 0db6f35 and ``make -k signoff`` taken up
  again. ``make``'s content stamps kept every stage whose inputs were
  unchanged, so it ran the slice's ECO, finish, GDS and views and the
  slice's sign-off. It was stopped during that sign-off's mutant check to
  take up commit bcca4ff, which changed the ECO.
- At commit bcca4ff ``make -k signoff`` ran the slice's ECO again, its
  finish, GDS and views and the slice's sign-off, which failed on data slew
  (``runs/slice-make-eco.rst``), then built the top from synthesis to GDS
  (19:42 to 21:55, 8 threads). Before the top's ECO stage the clone was
  brought to commit cb96169, so the top's ECO is that commit's.
- The top's sign-off did not run: ``signoff-top`` depended on
  ``signoff-slice``, and under ``make -k`` the slice's failed sign-off kept
  it from running. ``make`` went on to the own checks, and was stopped there,
  since they read the top's sign-off netlist and SPEF. Commit bab49e1 takes
  that dependency out and runs the three steps in turn.
- The top's sign-off then ran by hand with ``signoff-top``'s recipe,
  ``signoff run signoff/atc_top.toml -j 8``, in the clone at bab49e1: at
  that commit ``make signoff-top`` would have run the slice's ECO again,
  whose script had changed (commit 656642f). The bump file that
  ``top-bumps`` writes from this build's floorplan was written again and is
  the committed one, unchanged.
- The own checks ran by hand with their ``make`` targets in the clone, once
  the top's sign-off had written its netlist and SPEF.

Stages of the top
-----------------

=================== ==================================================
stage               figure (flow's own)
=================== ==================================================
synthesis           24,288 cells, 48,602 um2
repair after place  384 hold buffers
tree                setup -28.2 ps at its view (``_36965_/ENA``); 7,752 hold buffers to its 10 ps margin
global route        overflow 0; setup -27.3 ps (``_36965_/ENA``)
detailed route      13,099 -> 1,603 -> 957 -> 13 -> 1 -> 1 -> 0
ECO before          setup -31.3 ps, TNS -167.1 ps; hold -20.2 ps at SS, -15.6 ps at FF; 24 slew pins
ECO edits           96 cells added, 226 resized, 25 moved, 3,300 nets routed again
ECO route           incremental, no pin without access point, 0 violations (35 minutes)
ECO after           setup -29.9 ps, TNS -144.5 ps; hold +4.8 ps at SS, -7.8 ps at FF; 3 slew pins
=================== ==================================================

The ECO's setup repair stopped on ``_36965_/ENA`` (``RSZ-0062``).

Sign-off
--------

``signoff run signoff/atc_top.toml -j 8`` on the ninth build's GDS and
netlist (without ``--record``)::

  SIGNOFF FAIL atc_top (not signed off): 25 passed; failed: levels, record; open: slack, electrical

=============================== ========================= =========================
item                            eighth build, third ECO   ninth build
=============================== ========================= =========================
setup at SS, func               -8.6 ps, 3 endpoints      -29.9 ps, 9 endpoints
hold at FF                      +0.9 ps                   -7.8 ps, 6 endpoints (SI pins)
data slew at SS                 387 ps, 6 pins            348 ps, 3 pins
clocks                          pass                      pass
=============================== ========================= =========================

The worst setup paths run from a slice's ``lkp_ready`` (710 ps after the
slice's clock pin in its timing view) through twelve gates of the top into
the enables of the top's clock gates ``_36965_`` and ``_36967_``, which take
their clock 652 ps into the cycle::

  u_slice1/lkp_ready -> _36967_/ENA   -29.9 ps at SS

The hold misses are scan inputs, the worst
``u_ingress_rx.r2_length_m1[11]`` into ``u_return_tx.held_attr[51]/SI``
(-7.8 ps at FF). The slew misses are ``wire6316/A`` (347.6 ps) and the port
driver ``output1008/Y`` (322.5 ps) among three. The six port wires of the
eighth build are not among them.

``levels`` failed because the slice's own report in the clone says FAIL
(its data slew), and ``record`` because setup (-29.9 ps) is further from
the recorded figure (-8.6 ps) than its tolerance. DRC, LVS, routing, IR
(1.952% VDD), clocks (clock-pin slew 57.1 ps at TT), power (134.9 mW),
gate-level simulation, bench, coverage and mutants (100% and 95%) pass.

Own checks, by their ``make`` targets in the clone::

  power-ratio: PASS (idle 7.6% of full load, within the limit of 15%; quarter 38.8% of full load, within the limit of 40%; wire load top extracted, slice extracted)
  sram-enable-check: PASS (no macro enabled without an access, flat netlist)
  flat-timing FAIL: setup WNS -44.8 ps (func slow, 39 violators), hold WNS -9.3 ps (shift slow, 20 violators), worst boundary setup -44.8 ps (func slow)
  flat-skew PASS: clk skew 74.9 ps (func slow, limit 100), shares slice 46.4/30, top 67.0/40, boundary 16.9/30 ps
  slvt-share PASS: SLVT atc_slice 3.2%, atc_top 3.3%, flat 3.2% of standard cells (limit 35%)
  utilization PASS: slice utilization 51.6%, slice widest channel 11.954 um, top widest channel 11.954 um (target 53 +- 3%, channels at most 12 um)
  SCAN FLUSH PASS chains=4 flops=6006 cycles=1758 longest=1502 seconds=47
  SCAN FLUSH PASS chains=21 flops=31424 cycles=2060 longest=1804 seconds=352
  RESET SIM PASS runs=4 (slice rtl, top rtl, slice netlist, top netlist) outputs=82 misses=0 seconds=38
  ir-sum PASS: VDD 2.631% at 1.25 times full load (top 2.440, slice 0.192; limit 3.0% each rail)

Flat timing's worst paths are the same lookup-ready paths (slice 1 into
``_36967_/ENA`` at -44.8 ps; slice 2's ``lkp_ready`` into a clock gate in
the same slice at -30.9 ps). The lookup arbiter's paths into the slices,
-18.5 ps in the eighth build, now have +10.3 ps. Hold fails at -9.3 ps in
shift mode at SS on register port inputs (``u_cfg_port.held_data[6]/D``)
and at -7.8 ps at FF on the scan input that sign-off lists.

The floorplan check (``make floorplan-check``) was not run on this build.

Not done
--------

- The slice of this run failed its sign-off on data slew, and its ECO has
  changed since; ``make`` at the current commit runs the slice's ECO again
  and builds the top again after it.
- The lookup-ready paths into the top's clock gates need a change beyond
  sizing, which was not made.
- ``make handoff`` was not run from this build.
- The top's LEF and Liberty views were not written from this build.
