Constraints against the sign-off limits
=======================================

Both SDCs were read by ``signoff run ... --early`` on the placed databases of
the second top placement, in ``func`` and ``shift`` at every corner.

Top
---

The first run failed one item::

    FAIL  sdc          20 of 21 items passed
            fail load/shift: dma_out_data[0], dma_out_data[100], ... and 751 more: 5 fF (above 0 and at least 10)

The 5 fF loads of the north ports and the bus are a ``func`` budget, and in
``shift`` every port carries 10 fF. The SDC now sets the loads by mode, and
the run gives::

    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    figures: timed_endpoints=30880 exceptions=6 excepted_endpoints=580 max_delays_ns=10.909
    SIGNOFF PARTIAL atc_top (not signed off)

Slice
-----

The slice's limits name no port, so the run failed ``sdc`` on every port
("no [[timing.port]] gives input_ns"). With the partition budgets added to a
trial configuration (360 ps in and out, BUFx4 drivers and 10 fF in ``func``,
half the period in ``shift``) it gives::

    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          20 of 20 items passed
    figures: timed_endpoints=23114 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL atc_slice (not signed off)

The same entries belong in the slice's sign-off configuration.

Not checked
-----------

The early run uses ideal clocks, so the budgets' reference pins, the slack and
the clock checks wait for a routed layout.
