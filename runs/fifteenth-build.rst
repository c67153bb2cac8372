Fifteenth build: make signoff at bd4b42a
========================================

Two faults in the top's RTL were mended (commits 5168bf6 and bf0df42), so
the top was built again from synthesis, and the slice with it from the same
committed inputs. This is the first full run to carry the ECO's slow delay
cell and slice data pin rules (commits 965fc66 and 3dd5381). It was
recorded and made in a clone under the project's parent folder, with::

  make signoff SIGNOFF_FLAGS=--record SLICE_THREADS=14 TOP_THREADS=14 \
    SIGNOFF_SLICE_CORES=4 SIGNOFF_CORES=13

The machine was new, so the build folder started empty. The slice up to its
views (``make slice-final slice-abstract SLICE_THREADS=14``, 12:27 to 14:30,
started at efdf60b, whose slice inputs are byte for byte those of bd4b42a)
and the top's synthesis (``make top-synth``, 12:52) were built first in the
same clone. ``make signoff`` started at bd4b42a at 14:30 and found both up to
date by their content stamps. The top ran from its floorplan.

What changed
------------

- Walker arbiter: a walk taken at the edge where a stray fill naming it is
  judged stays marked as held (bench ``test=miss``).
- Register port: the held access loads in IDLE on ``cfg_req`` without the
  ``cfg_rst_n`` term (``make reset-race``).

The slice
---------

The slice repeated the thirteenth build's figures exactly: setup +9.8 ps at
SS, hold +0.3 ps at FF, 30,112 placed cells, 51.6% utilization, 22.42 mW
and 0.159% IR drop. Its sign-off passed::

  SIGNOFF PASS atc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top
-------

=================== ==================================================
stage               figure (flow's own), time
=================== ==================================================
synthesis           28,848 cells (thirteenth: 28,751)
floorplan           14:32
repair after place  14 hold cells; setup -1.1 ps; the legalizer's held
                    pass failed its check, and the second pass with the
                    port cells free ran
tree                14:57; 4,256 hold endpoints, 1,347 hold cells
                    (thirteenth: 1,990)
global route        15:03; overflow 0; setup +0.05 ps, 418 hold cells
detailed route      14,289 -> 1,752 -> 1,184 -> 28 -> 2 -> 2 -> 0
                    (35 min on 14 threads, peak 22 GB)
ECO before          setup -33.5 ps, TNS -148.9 ps; hold func SS
                    -5.1 ps, func FF -6.3 ps, shift FF -6.3 ps; 37
                    clock pins over 60 ps at TT (worst 70.8 ps)
ECO first pass      4 clock leaves split; 40 slow drivers upsized; 439
                    slice data pin drivers upsized, 82 with no larger
                    size left over 120 ps; 214 cells added, 496
                    resized, 174 moved; 9,193 nets routed again
                    (25 min); 16:11
ECO second pass     on the first pass's routes: setup -1.7 ps, hold FF
                    -2.6 ps, no slew pin over the limit before it; 8
                    slow drivers upsized (3 tree-stage HB4xp67 to
                    BUFx24), 41 slice pin drivers; 24 cells added, 53
                    resized; 1,374 nets routed again (20 min); 16:37
ECO after           setup 0.0 ps, hold +12.0 ps at SS, +3.6 ps at FF;
                    no clock pin over 60 ps (worst 51.1 ps)
GDS                 16:42, 2 h 10 min after the floorplan
=================== ==================================================

Sign-off
--------

Both levels' runs were recorded into ``runs/signoff.csv``. The top::

  fail slew/func/SS: 1 pins over; worst u_bus_stage2.out_data[207]$_DFFE_PP_/D 0.3856 ns (at most 0.32)
  fail slew/shift/SS: 1 pins over; worst u_bus_stage2.out_data[207]$_DFFE_PP_/D 0.3856 ns (at most 0.32)
  SIGNOFF FAIL atc_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

====================== ================ ================ ================
figure (sign-off)      thirteenth build this run         limit
====================== ================ ================ ================
setup at SS            -1.62 ps         +8.08 ps         0
hold at SS / FF        -0.99 / +3.0 ps  +12.0 / +3.6 ps  0
data slew at SS        315.5 ps         385.6 ps, 1 pin  320 ps
clock slew at TT       56.5 ps          51.1 ps          60 ps
clock skew, clk        not read         48.0 ps
IR drop, top share     1.954%           1.956%           2.08%
power (workload)       135.94 mW        135.89 mW
placed cells           40,371           39,906
wire length            741,480 um       731,726 um
mutants                96.7% and 95%    93.3% and 95%    85% and 70%
coverage, lines and    99.8% and 99.8%  99.85% and       90%
branches                                99.82%
====================== ================ ================ ================

Every other check passes: slack in both modes at SS, TT and FF, DRC, LVS,
routing, clocks, equivalence, crossings, gate-level simulation, bench
(``hit_translations_per_cycle`` 1.9973, ``hit_latency_cycles`` 12), power
and IR drop.

The slew pin is the data input of a bus stage 2 register, driven by a
placement repair buffer (``place8552``, BUFx2) over the bus's middle
segment. Neither pass of the ECO saw it over the limit. The second pass
swapped its neighbour ``place8550`` for a BUFx24 and routed 1,374 nets
again beside its changes, ``net8551`` among them, and that route left the
pin at 385.6 ps. The second pass's own count after its routes was 22 pins
over the limit on three corners, but that count has read high before and
does not stop the flow.

Own checks
----------

All ran inside ``make signoff``, from 17:00.

==================== =========================================================
check                result
==================== =========================================================
scan flush           pass: slice 4 chains, 6,006 flops; top 21 chains,
                     31,433 flops
reset simulation     pass: RTL and netlists of both levels, 82 control
                     outputs
SRAM enables         pass
power ratios         pass: idle 8.4%, quarter load 39.8% of full load
                     (limits 15% and 40%)
flat timing          fail: func at SS, setup -2.7 ps on 1 endpoint; hold
                     passes (func SS +12.0 ps, FF +0.3 ps)
flat skew            pass: 72.7 ps at SS in func (limit 100); slice
                     48.3 ps, top 46.0 ps, boundary 0.1 ps
SLVT share           pass: slice 3.2%, top 2.2%, flat 3.0% (limit 35%)
utilization          pass: slice 51.6%, widest channel 11.954 um
IR sum               pass: VDD 2.633% at 1.25 times full load (top 2.445%,
                     slice 0.189%), limit 3% a rail
floorplan (placed)   pass: 675 port cells within 5 um of the spine edge
port wires (routed)  pass: all 676 north and south port wires on M7 over
                     the partitions
==================== =========================================================

The flat setup miss runs from the lookup arbiter's port select into slice
0's lookup register, through the slice pin ``lkp_iova_low[12]``::

  1069.5 v g_lookup[0].u_lookup_arbiter.lkp_port$_SDFF_PN0_/QN
  1279.2 v place9853/Y (BUFx5_ASAP7_75t_SL)            fan-out 47
  1490.9 v _39998_/Y (AO21x2_ASAP7_75t_R)              slew 106.9 ps at the pin
  1680.8 v u_slice0/hold7695/Y                         five buffers in the slice
  1681.0 v u_slice0/e5_iova_low[12]$_DFFE_PP_/D
  capture clock 811.8 ps against the launch's 934.6 ps
  -2.71 slack (VIOLATED)

The pin's slew is under the ECO's 120 ps rule, so that rule had nothing left
to do here. The slice's own hold buffers (about 190 ps on this input) and a
slice register clocked 123 ps ahead of the top's launch register make the
path, which the slice's timing view reads as passing at sign-off.

The quarter load ratio is 0.2 points under its limit, short of the
two-point aim.

Mutants
-------

The top's mutant check passed at 93.3% and 95% with three survivors, two
in the main draw and one in the control draw. Two of them have tests now:

- ``atc_cfg_port.sv:76``, the register port leaving DROP without waiting for
  the ``clk`` side's acknowledge to fall. At 1.1 GHz the ``clk`` side drops it
  within a ``cfg_clk`` cycle, so no bench run could tell. ``test=register``
  now ends with ``clk`` at 12 ns, slower than ``cfg_clk``, for back-to-back
  accesses (commit 36d006c; a separate 13th bench run failed sign-off's
  design check, which allows 12). With the mutant applied by hand to a copy
  of the RTL, the run fails (the next access is acknowledged after two cycles
  with the previous access's data); on the RTL it passes.
- ``atc_gate_control.sv:49``, bit 5 of the hold-off decrement stuck at 1, which
  keeps every root gate open after its first use and changes no port.
  ``make sim-clock-probe`` (commit 417acf6) counts edges at the slices'
  clock pins in ``test=idle`` and fails on that mutant (2,900 edges on each
  slice over 2,900 idle cycles). The probe builds only on the RTL, since the
  gate-level runs use a flattened netlist without the slices' scopes, so the
  sign-off's mutant count cannot see it.

Neither test was in the recorded run, and the sign-off's mutant figures above
are those of bd4b42a. Still without a test:

- top, control draw: ``atc_registers.sv:86``, the register block's start
  condition ``(state == IDLE) && request_sync && !init_active`` stuck at 1;
- slice, main draw: ``atc_slice.sv:791`` (``free_entries >
  miss_exposure`` stuck at 1), ``atc_slice.sv:242`` (bit 5 of the scrub
  set into ``e5_set`` inverted), ``atc_miss_queue.sv:557``
  (``answer_tag[7]`` stuck at 0);
- slice, control draw: ``atc_miss_queue.sv:531``, ``atc_miss_queue.sv:215``,
  ``atc_output_queue.sv:65`` and ``atc_miss_queue.sv:661``.

The slice's RTL has not changed since the thirteenth build, which drew the
same mutants.

Trial after the run
-------------------

A routed ECO pass was run by hand, at 6 threads, on a copy of this run's
``5_route.odb`` (``ATC_ECO_IN=5_route.odb ATC_ECO_PASS=routed``):

=================================== ================= =====================
figure (the ECO's own)              before the pass   fresh reading after
=================================== ================= =====================
setup at SS                         0.0 ps            0.0 ps
hold at FF                          +3.6 ps           +4.3 ps
slew pins over the limit, 3 corners 1                 0
clock pins over 60 ps at TT         0                 0
=================================== ================= =====================

It swapped ``place8552`` and one tree-stage HB4xp67 for BUFx24, added 9
cells, resized 4 and routed 243 nets again (DRC 645 -> 28 -> 25 -> 3 -> 3 ->
0). The fresh reading is the first lines of a further pass, stopped after
them. Commit 4990e57 makes this third pass part of the flow. It has not been
through a full run, and neither sign-off nor flat timing was run on the
trial's database.

Not done
--------

- The slew pin was not mended in a recorded run, and the flat setup path was
  not worked on.
- The top's abstract views and ``make handoff`` were not run on this build.
