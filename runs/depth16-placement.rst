Placement at MISSQ_DEPTH 16
===========================

The slice was rebuilt at a miss-queue depth of 16, the depth nearest the
planned 24,000 cells, and the top after it (``make top-place``, then
``make timing-report`` and ``make floorplan-check``). Timing is read as in the
earlier records: SS, ``func``, scan flops, clock gates, 5% derates and the
uncertainty, ideal clocks and placement parasitics.

The first top of this depth had -100.4 ps from the ``fill_id`` pins through the
walker arbiter's new 64-way select of held walks, which judges a fill against
the walks that the walker has taken. The input arrives 450 ps into the cycle,
so the select now reads the registered id in the fill's first capture cycle.

The report's own lines, after that change::

    wns -16.3 ps
    tns -36.7 ps
    hold 40.7 ps
    (top level)    -16.3  2  u_walker_arbiter.last[1] -> u_slice0/miss_ready
    u_invalidate    -3.8  2  u_invalidate.rx_zero[1] -> u_invalidate.completed[15]

============================ ============ ============ ============
item                         slice        top, first   top, after
============================ ============ ============ ============
cells at synthesis           22,000       22,249 own   22,249 own
WNS at SS                    -5.8 ps      -100.4 ps    -16.3 ps
TNS                          -12.8 ps     -242.1 ps    -36.7 ps
worst hold                   +13.7 ps     +41.3 ps     +40.7 ps
utilization / floorplan      54.6%, pass  pass         pass
============================ ============ ============ ============

The slice's worst path is the free-entry count of the miss queue, now over 16
entries (``request_used`` to ``free_entries``). Nothing was routed, so no DRC
count or clock figures exist.
