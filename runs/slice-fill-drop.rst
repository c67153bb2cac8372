Slice fill drops at the slice's ports
=====================================

A one-line fault in the slice's fill intake passed every CI test at commit
ade3761. In ``atc_miss_queue.sv`` the register update
``fill_dropped <= fill_drop;`` was removed, so ``fill_dropped`` stays at its
reset value of 0 and the slice never reports a dropped fill.

Cause
-----

The bench drives the top's ports. Inside the top the walker arbiter passes a
slice only fills whose walk was taken on ``miss_`` (its ``walk_out`` flags).
Each such walk names an entry in WAIT whose walk has already left the
slice's own ``miss_`` port, and the first fill of a walk clears its flag, so a
duplicate is dropped in the arbiter as well. No slice inside the top ever
drops a fill. The register ``FILL_DROPPED`` counts the arbiter's drops, which
is why the bench's ``test=miss`` checks of that register pass with the fault.

We checked this in a copy of the bench, outside the repository, with a probe
that counted the cycles in which any of the four slices' ``fill_dropped`` was
high. Over the 12 sign-off runs and ``test=wake`` every run passed and every
count was 0.

Fix
---

A second testbench drives one slice at its own ports (commit 2ea333c,
``make sim-slice-fill``, part of ``make ci``). It builds the slice at
``MISSQ_DEPTH`` 8 and 16. Each step starts and ends with the slice quiet and
counts the cycles with ``fill_dropped`` high, the walks and the responses.

============================================ ============= ======== =====
step                                         drop cycles   answers  walks
============================================ ============= ======== =====
fill for each of the entry numbers 0 to 15   1 each        0        0
six fills for free entries back to back      6             0        0
fill for a walk still at the slice's miss\_  1             0        0
the walk's own fill after its handshake      0             1        1
second fill for the answered entry           1             0        0
two fills for one walk back to back          1             1        1
faulted fill for a walk                      0             1        1
============================================ ============= ======== =====

At depth 8 the entry numbers 8 to 15 name no entry and are dropped like a
free entry.

Results
-------

================================================ =========== ===========
RTL                                              depth 8     depth 16
================================================ =========== ===========
as committed                                     PASS        PASS
``fill_dropped <= fill_drop;`` removed           FAIL        FAIL
``fill_dropped <= fill_held;``                   FAIL        FAIL
``&& entry_sent[e]`` removed from the fill check FAIL        not run
``entry_state[e] == ENTRY_WAIT`` removed         FAIL        not run
================================================ =========== ===========

The removed update fails at the first step, with the lines::

    slice fill: MISSQ_DEPTH 8 FAIL
        SLICE FILL FAIL: fill for free entry 0: fill_dropped high for 0 cycles, 1 expected (cycle 310)

On the committed RTL each depth ends with ``FIGURE fills_taken 28`` and
``FIGURE fill_dropped_cycles 25``. The first two faults are kept as pytest
cases (``tests/slice``), which apply them to a copy of the RTL. The last two
were applied by hand. With ``entry_sent`` removed, the fill for a walk still
at the slice's port is answered and not dropped. With the WAIT test removed,
the miss queue's own assertion stops the run.

Not covered
-----------

Sign-off's mutant check runs the top bench with the slice in place, so it
cannot see this testbench. A fault in the slice's drop rule that sign-off
draws will still be counted as a survivor there. The same holds for the two
hand-applied faults of the fill check, which the top bench cannot show by the
argument above. That argument is reasoning about the walker arbiter and the
slice's entry states, backed by the probe's 13 runs, and was not proved
formally.
