First placement of atc_slice
============================

The first slice netlist (``MISSQ_DEPTH`` 12) was taken through synthesis,
floorplan, scan swap, grid, global and detailed placement and the placement
timing repair (``make slice-place``, 8 threads). Timing is read at SS in
``func`` mode with the scan flops, the clock gates, 5% derates and the
uncertainty, with ideal clocks and placement parasitics
(``flow/timing_report.tcl``).

Size
----

==================================== ========
item                                 value
==================================== ========
cells at synthesis (with 4 macros)   22,264
flops swapped to SDFH                5,109
clock gates inferred at synthesis    122
cells placed (no taps)               23,158
LVT / SLVT share of placed cells     11.9% / 0.5%
core                                 148.5 x 116.1 um
utilization (cells, taps, macros)    54.2%
==================================== ========

Timing
------

The report's own lines::

    wns -4.7 ps
    tns -51.7 ps
    hold 13.9 ps
    u_tx_queue   -4.7  18  u_miss_queue.answer_entry[3] -> u_tx_queue.head_data[58]
    u_rx_queue   -3.9  12  u_miss_queue.answer_entry[3] -> u_rx_queue.head_data[58]
    u_miss_queue -2.5  10  lkp_ready -> u_miss_queue.answer_tag[5]

The worst paths run from the miss queue's answer entry through the answer
selection into the head of the slice output queues, 17 levels of logic. They
are within the target of -45 ps, so the slice RTL needs no change for the trial.

Global placement ended at an overflow of 0.099, with 5.9% of routability
inflation. No routing was run, so no DRC count exists yet.
