Slice size against the miss-queue depth
=======================================

The slice was synthesized at three values of ``MISSQ_DEPTH`` with the flow's
own script (``flow/synth.tcl``: ICG clock gating, RVT mapping, ``-noabc`` and
no adder map). Cells count every instance of the netlist, the four macros
included.

============== ======= ================
MISSQ_DEPTH    cells   area (um2)
============== ======= ================
8              17,893  8,220
12             19,849  8,582
16             22,000  8,980
============== ======= ================

Each walk entry costs about 510 cells, so the accepted range (8 to 16) ends
short of 24,000. Depth 16 comes nearest, at 22,000. The first netlist of the
slice, before the miss queue was reworked, had 22,264 cells at depth 12.

The top had 22,645 cells of its own at its first synthesis (the four slices
and four macros aside), 1,180 of them the bus flops, against the estimate of
16,000.
