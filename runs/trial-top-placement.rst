First placement of atc_top
==========================

The top netlist was synthesized with the four slices as black boxes taken from
the placed slice's abstract (LEF and one Liberty view per corner, written in
flow mode with the clock port undriven), and placed with the floorplan of the
top generator (``make top-place``, 8 threads).

Size
----

==================================== ========
item                                 value
==================================== ========
cells at synthesis (own, no macros)  22,645
flops swapped to SDFH                6,381
clock gates inferred at synthesis    57
cells placed (no taps)               26,034
LVT / SLVT share of placed cells     21.6% / 1.5%
die                                  315.5 x 338.9 um
==================================== ========

The top has 1,180 flops of the two bus stages and about 5,200 of its own,
so its own count is well over the 16,000 of the estimate.

Timing
------

::

    wns -234.9 ps
    tns -26229.5 ps
    hold 38.6 ps
    u_slice_gate1     -234.9    1  u_ingress_rx.r3_offset[13] -> u_slice_gate1.u_icg/ENA
    u_slice_gate0     -218.9    1  u_ingress_rx.r3_offset[21] -> u_slice_gate0.u_icg/ENA
    u_gate_control    -169.5   40  u_ingress_rx.r3_offset[21] -> u_gate_control.ticked[0]/D
    u_fault_queue_rx  -158.9   15  u_ingress_rx.r3_offset[13] -> u_fault_queue_rx.full/D
    (top level)       -141.9  252  u_ingress_rx.r3_offset[21] -> _32881_/ENA
    u_invalidate       -71.0    5  u_invalidate.tx_count[0][5] -> u_invalidate.completed[15]/D
    u_ingress_rx       -60.6   10  u_ingress_rx.r3_offset[21] -> u_ingress_rx.spill_lookup[21]/D

The worst paths all start at the e3 registers of the ingress pipes. In one
cycle they add the region base to the offset, check the bounds, hash the page
to a slice, decide the push into that slice's queue, and from the push open
the root clock gate (``u_gate_control`` to ``u_slice_gateN``). The gate's
enable has 53 ps of setup and lies at the partition's clock pin, about 70 um from
the ingress. The 252 endpoints at the top level are the enables of the clock
gates inferred on the queue entries, fed by the same push. These paths are for
the RTL to split (for example, open the root gate from the registered queue
state and not from the e4 push), since repair left 22 levels of logic on them.

The invalidation counters (-71 ps) are a second, smaller group.

Not checked
-----------

The partition timing inside the top is only that of the abstract, so the
boundary paths are judged against the slice's Liberty model and not flat.
The top was placed with ``scan_in[20]`` taken as the ``cfg_clk`` chain,
which the interface document gives as chain 4; the SDC has been corrected
since.
