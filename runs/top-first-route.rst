Top: first route
================

The top was built on the third slice's routed views (latency 302.7 ps at SS,
212.1 at TT, 159.5 at FF), RTL of commit a3957ab.

First attempt, commit 500ac65
-----------------------------

Floorplan and placement met setup at ideal clocks (+1.0 ps after repair).
The tree step, with the balance ahead of the root gates and the tree kept out
of repair, ended at -4.2 ps setup and +6.7 ps hold in the flow, with 7,051
hold buffers:

::

  [INFO FLW-0041] clock balance: 91 branches, spread of means 404.7 ps, 30.0 ps a buffer, 146 buffers
  [INFO FLW-0041] clock balance: 91 branches, spread of means 64.9 ps, 29.7 ps a buffer, 54 buffers
  [INFO FLW-0041] clock balance: 91 branches, spread of means 35.5 ps, 31.4 ps a buffer, 0 buffers
  [INFO FLW-0035] cts: 1062 tree cells kept out of repair
  worst slack max -4.17
  worst slack min 6.72

Global routing then stopped after 30 extra iterations:

::

  M2             1009593        326454           32.34%             5 /  0 / 11087
  M3             1298971        377807           29.09%             0 /  4 / 10789
  M7              681397          5572            0.82%             0 /  2 / 140
  Total          5659867       1449869           25.62%            10 /  8 / 24560
  [ERROR GRT-0116] Global routing finished with congestion.

The congested nets were the north and south ports (``cfg_wdata``,
``tx_req_offset``, ``rx_req_offset`` and the like), and M7, the only layer
that crosses a partition, carried almost nothing. The guides showed why: the
tree step's hold repair had placed each port's hold buffer in the 12 um
channel between two partitions, the legal site nearest its pin. A wire from a
pin at the die's north edge then ran along the edge on M2 to M6, over the
1.08 um margin, to that channel, instead of straight down on M7 to the spine.

Fix
---

The floorplan puts hard placement blockages over both channels (commit
117f951), so the hold buffers land at the spine's edge, below the partitions,
as the floorplan intends for the ports' first buffers.

Placement blockages over the channels made global placement diverge
(GPL-0307 at the stock step limit, GPL-0305 at ``-max_phi_coef 1.02``). The
floorplan now cuts the rows around both channels instead (commit fde7ad1).
Global placement then converged, but detailed placement stopped after
``optimize_mirroring`` with an index error in its placement check::

  Error: detail_place.tcl, 38 vector::_M_range_check: __n (which is 731) >= this->size() (which is 372)

The rows that the floorplan script splits are not what the detailed placer
expects. The channels are now blocked only after global placement (commit
a2ff363), from a ``channels.tcl`` that the floorplan script writes. Global
placement then converged, and the legalizer failed in two ways:

- At its stock reach (500 sites, 100 rows), 207 cells that global placement
  had left deep in the lower channel, most of them walker-arbiter registers
  near the south ports, found no site (DPL-0036).
- With ``-max_displacement {500 500}`` tried by hand, every cell moved, but
  the check then failed on 1,752 row-edge tap cells that stand inside the
  blockage, 1.0 um in from each partition (DPL-0033, "Placed in rows").

The next attempt insets the blockage past the row-edge taps (about 1.2 um
each side) and raises the legalizer's reach for the top. The top therefore
has no routed database, and its sign-off run has not been made.
