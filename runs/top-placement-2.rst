Second placement of atc_top
===========================

The top RTL was changed after the first placement of the top
(see First placement of atc_top), and the whole chain was rebuilt from the
committed files by ``make top-place``: the slice from its floorplan on, its
abstract, then the top from synthesis. The floorplan generator had changed,
which restarted the slice at its floorplan although its netlist was the same,
and the slice came out identical to its previous run (same slack, cells and
utilization).

A second rebuild from the committed files, with the results one folder deep
(``make flow-check floorplan-check timing-report``), gave the same figures at
both levels, and both floorplan checks passed.

Figures
-------

============================ ============ ============
item                         first run    second run
============================ ============ ============
WNS at SS, ``func``          -234.9 ps    -26.8 ps
TNS                          -26229.5 ps  -236.4 ps
worst hold                   +38.6 ps     +41.1 ps
endpoints failing            about 1,100  14
cells placed (no taps)       26,034       25,343
LVT / SLVT share             21.6% / 1.5% 18.2% / 0.5%
global placement overflow    0.100        0.099
============================ ============ ============

The report's own lines::

    wns -26.8 ps
    tns -236.4 ps
    hold 41.1 ps
    u_ingress_tx   -26.8  5  u_ingress_tx.r2_ep[7] -> u_ingress_tx.r3_last[48]
    (top level)    -26.7  3  u_walker_arbiter.last[1] -> u_slice0/miss_ready
    u_ingress_rx   -24.3  6  u_ingress_rx.r3_rg_base[2] -> u_ingress_rx.r4_page[19]

The root gate enables no longer fail. What is left is within the target of
-45 ps:

- e2 to e3 of each ingress pipe, the end offset of a request
  (``r3_last``), 16 levels of logic of which the last six are a carry chain of
  AND4 and AND5 cells.
- The walker arbiter's grant to a slice's ``miss_ready``, a boundary path
  that the slice's timing view charges with its 360 ps budget.
- e3 to e4, the region base added to the offset and the page number taken
  from the sum.

Not checked
-----------

The top reads the slices only through their abstract, written from placement
with ideal clocks, so boundary paths are not timed flat. The bus stages and the
root gates were held to their places by the floorplan check, but no clock tree
or routing exists yet, so no skew, DRC or IR figure exists.
