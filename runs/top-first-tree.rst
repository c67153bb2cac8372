Top: first clock tree
=====================

The top was floorplanned and placed on the first routed slice's views (LEF
from the routed database, Liberty one corner a session, clock latency 292.9 ps
at SS) and taken through its clock tree. Placement met timing at ideal clocks
in ``func`` (-0.7 ps on one scan output, hold +32 ps), after the flow SDC
stopped giving ``test_mode`` and the scan inputs setup budgets that exist in
neither mode. The scan stitch made four ``clk`` chains of 1,633 flops and one
``cfg_clk`` chain of 152.

The first balance of the top's branches diverged:

::

  [INFO FLW-0041] clock balance: 91 branches, spread of means 241.3 ps, 30.0 ps a buffer, 191 buffers
  [INFO FLW-0041] clock balance: 91 branches, spread of means 772.8 ps, 31.0 ps a buffer, 2115 buffers

The slices' clock pins were the earliest branches (560 ps with the slice's
latency). Their buffers were placed on the slice instance's origin, up to
160 um from the pin, so each raised its branch by 500 to 980 ps instead of
about 240. The buffers now go on the pin, and the second run balanced to
31.5 ps with 191 buffers.

Timing repair after that tree stopped at -447 ps on the root clock gates'
enables (``u_slice_gate1.u_icg/ENA``, TNS -25.8 ns) and the run was stopped
before routing. The root gates are clocked one slice latency ahead of the
registers that the balance matches to the slice, while ``busy`` leaves the
first slice through logic after its registers, so the enable has about a
third of the period. The second slice pass registers ``busy``. The gate's
enable budget has to be checked again on the second slice's views, and the
top's registers must not be raised past the point where the root gates lose
their enable time.

Not run: top routing, GDS and the top's layout checks.
