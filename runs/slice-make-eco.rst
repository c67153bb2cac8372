Slice: make's route with the current ECO
=========================================

``make signoff`` ran in a clean clone of the repository in the build cache
(``runs/top-ninth-build.rst`` has the whole run). Its slice was
synthesized, placed, given its tree and routed by the flow of commit
d2ab30b. Those stages are unchanged since, so ``make`` kept them each time
the run was taken up again at a later commit, and only the post-route ECO
(its own stage since commit 0db6f35) ran again. This record gives the ECO
runs on that one plain route.

ECO runs
--------

======== ============================================ =============================================
commit   what changed in the ECO                      result
======== ============================================ =============================================
0db6f35  retry after a pin without access point       two retries, route 0; setup 0.0 ps, hold
         (``DRT-1231``)                               +6.5 ps at FF, no slew pin over; one clock
                                                      leaf at 60.006 ps of clock-pin slew at TT
bcca4ff  clock nets that are routed again keep their  setup 0.0 ps, hold +3.5 ps at FF; four data
         non-default rule (25 nets)                   pins over the slew limit after routing;
                                                      sign-off setup +7.8 ps, hold +3.5 ps
47884a2  repair_design aims 10% inside the slew limit setup 0.0 ps, hold +0.4 ps at FF, no slew
                                                      pin over, clock-pin slew 48.2 ps
======== ============================================ =============================================

Each run met the same two pins without access point, both scan enables in
the miss queue::

  [WARNING FLW-0090] eco: the incremental route found no access point on u_miss_queue.request_tag\[0\]\[52\]$_DFFE_PP_/SE; ...
  [WARNING FLW-0090] eco: the incremental route found no access point on u_miss_queue.request_entry\[0\]\[103\]$_DFFE_PP_/SE; ...

and the third incremental route, with both nets' wires destroyed, reached 0
violations.

Sign-off
--------

At bcca4ff, ``make``'s own slice sign-off (``signoff run
signoff/atc_slice.toml -j 8``) failed on data slew alone::

  SIGNOFF FAIL atc_slice (not signed off): 26 passed; failed: electrical
  fail slew/func/SS: 4 pins over; worst _32227_/B 0.3267 ns (at most 0.32), e6_gen[11]$_DFFE_PP_/SI 0.3241 ns (at most 0.32)

``_32227_/B`` hangs on an SRAM output (``u_tag0.read_data[43]``), the
other three on the output of ``e6_gen[4]``. At 0db6f35 the same sign-off
had failed only on the clock leaf (60.006 ps, limit 60); that run was
stopped during its mutant check to take up the next commit.

The ECO of commit 47884a2 then ran on a copy of the same plain route in a
build folder of its own, followed by ORFS ``do-finish`` and ``do-gds`` and
a full sign-off run (without ``--record``)::

  SIGNOFF PASS atc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

============================ =================
figure                       value
============================ =================
setup slack at SS            +7.4 ps
hold slack at FF             +0.4 ps
clock skew                   47.5 ps
clock-pin slew at TT         48.2 ps
clock latency at SS          436.5 ps
IR drop                      0.159%
power (workload)             22.4 mW
DRC violations               0
============================ =================

Commit 47884a2 also carried an input-port buffer rule, which found no pin
in the slice and was taken out again at commit cb96169, so the slice's ECO
at cb96169 makes the same edits. That was argued from the log (``FLW-0095
eco: 0 input pins given a buffer beside them``), not run at cb96169.

Not done
--------

- Hold at FF is +0.4 ps. The ECO's hold repair works to a 4 ps margin
  before routing, and the route took 3.6 ps of it. Flat timing has read
  hold inside a block 4 to 6 ps worse than the block alone.
- The top's ninth build in the same clone was laid out on the views of the
  bcca4ff slice, not on this one.
- This slice was not recorded with ``--record``; the recorded slice figures
  are still those of ``runs/slice-eco.rst``.
