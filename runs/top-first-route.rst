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

Third build, commits d2f946e and 315c0db
----------------------------------------

The blockage now starts and ends at the inner edges of the row-end taps that
it finds inside each channel (178.038 to 187.704 um), and the top's
legalizer reach is 500 um in placement and in every later legalization
(``ATC_LEGALIZER_REACH``)::

  [INFO FLW-0036] channel blocked from 178.038 to 187.704 um, 876 taps left in place
  [INFO DPL-0005] Max displacement: +/- 9259 sites horizontally, +/- 1851 rows vertically.

Placement then legalized with the channels empty. The first tree step
stopped in its own legalization, on two wire buffers that the tree builder
had put on the ``clk`` and ``cfg_clk`` roots deep in the lower channel, at
the stock reach (``wire10106``, ``wire10107``, ``delaybuf_77_clk``). With the
wider reach in the tree step as well, the tree met hold and came close on
setup::

  [INFO FLW-0041] clock balance: 91 branches, spread of means 409.0 ps, 30.0 ps a buffer, 164 buffers
  [INFO FLW-0041] clock balance: 91 branches, spread of means 34.5 ps, 31.4 ps a buffer, 0 buffers
  [INFO RSZ-0032] Inserted 7067 hold buffers.
  worst slack max -18.68
  worst slack min 7.30

Global routing overflowed as before, with nothing left in the channels::

  M2             1009497        284836           28.22%             5 /  0 / 9984
  M3             1298971        346978           26.71%             0 /  4 / 10612
  M7              681397          5953            0.87%             0 /  1 / 82
  Total          5659771       1408308           24.88%            11 /  7 / 23280
  [ERROR GRT-0116] Global routing finished with congestion.

So the channels were not the cause. The congestion report put the overflow
over the partitions, in the columns below the north and south pins, with a
capacity of zero in both directions. Short global routing runs on the tree
database, without extra iterations, showed why:

- With the partitions removed, M7 has 2,030,988 tracks' worth of resources.
  With them, it has 681,397, as little as M6, which the partitions do
  obstruct. The installed global router therefore blocks M7 over them.
- The slice's abstract obstructs M1 to M6 only. With its M6 obstruction left
  out of a copy of the abstract, M7 is free again over the partitions and
  the vertical overflow goes. The router takes a layer that lies between a
  macro's top obstruction and the top routing layer as unreachable.
- With M8 in the routing range at no capacity, M7 counts over the
  partitions, and no guide uses M8. Overflow before extra iterations went
  from 111,291 to 9,780.

With the 30 extra iterations as well, the same database ended at 2,078,
of which 1,987 on M6::

  M6              673759        197497           29.31%             2 /  0 / 1987
  M7             1319753         62606            4.74%             0 /  1 / 11
  M8                   0             0            0.00%             0 /  0 /  0
  Total          6298127       1386859           22.02%             5 /  1 / 2078

The rest sat in two places: the bus, which crosses the spine SRAMs on M6
alone (capacity 6 a routing cell at the stock 25% derate, against 590 wires
in a 56.5 um band), and the pin columns under the M7 supply pairs, where a
port wire cannot jog because no horizontal layer is free over a partition.

Fix, commit b05e0fc
-------------------

- The top's routing set-up (``flow/top_fastroute.tcl``) puts M8 in the
  global router's range with an adjustment of 1.0. The detailed router gets
  M2 to M7 back before it starts (``flow/top_drt_pre.tcl``), so M8 and M9
  still carry only the supply.
- North and south pins skip the M7 supply pairs, with 0.6 um clearance.
- The bus pins step 4 M6 pitches instead of 3, so the bus spreads over
  75.3 um of the 84 um SRAM height.

Fourth build, commit b05e0fc
----------------------------

From a new floorplan on the same synthesized netlist and slice views, the
tree step ended at -31.3 ps setup and +3.5 ps hold in the flow, with 6,219
hold buffers::

  [INFO FLW-0041] clock balance: 91 branches, spread of means 34.6 ps, 31.4 ps a buffer, 0 buffers
  [INFO RSZ-0032] Inserted 6219 hold buffers.
  worst slack max -31.26
  worst slack min 3.46

Global routing now gives M7 its capacity over the partitions (1,319,753
after derating), and the vertical layers end without overflow. It still
stopped after 30 extra iterations, with 1,661 left::

  M6              673759        183213           27.19%             2 /  0 / 1629
  M7             1319753         66069            5.01%             0 /  0 /  0
  Total          6298152       1343662           21.33%             4 /  0 / 1661
  [ERROR GRT-0116] Global routing finished with congestion.

Every one of the 1,653 reported routing cells is horizontal, over a
partition (x from 101 to 258 um, at every height of both partition rows),
with a capacity of zero, on north and south port nets (``cfg_rdata``,
``rx_req_offset``, ``tx_rsp_attr`` and the like). The bus over the SRAMs
no longer overflows. Why these nets keep a horizontal step over a partition
rather than jogging in the spine has not been found yet, so the top still
has no routed database and its sign-off run has not been made.

The guides of a short global route on the fourth build's tree database show
the pattern on ``tx_rsp_frame[38]``: its output buffer stands at the spine's
edge 3.6 um west of the pin, and the route climbs on M7 beside the buffer and
steps east on M6 in the 1.08 um margin along the die edge, where the
partition's edge leaves too few tracks. Routing obstructions were tried on
M2 to M6 over both die-edge margins, so that the step would be taken in the
spine (commit bf4f5c4). On the same database, without extra iterations, the
overflow over the partitions went from 1,436 routing cells to 820, but after
the 30 extra iterations it ended at 6,980, worse than without them::

  M6              659039        185723           28.18%             3 /  0 / 6528
  Total          6209530       1268645           20.43%             5 /  3 / 6980

The overflow was again horizontal over the partitions, now up to 60 um in
from the north and south die edges. The obstructions were taken out again,
and the M7 columns themselves turned out to be the limit. The same tree
database, routed with M7 at no derate instead of the stock 25%, ended without
overflow in 36 s::

  M6              673759        222440           33.01%             0 /  0 /  0
  M7             1864294        150459            8.07%             0 /  0 /  0
  Total          6842693       1195641           17.47%             0 /  0 /  0

Over the partitions M7 carries only straight port wires without pin access,
so the top's routing set-up now gives M7 its whole track count. A build with
this setting, detailed routing and the top's sign-off run have not been
made.

Fifth build, commits dbfbdc1 to c45cce1
---------------------------------------

From a new floorplan with M7 at no derate (commit dbfbdc1), placement and the
tree ended at -25.7 ps setup and +7.3 ps hold in the flow, with 6,567 hold
buffers. The worst endpoint was ``scan_out[9]``. Global routing then ended
without overflow in 87 s::

  M6              673759        213904           31.75%             0 /  0 /  0
  M7             1864294        151592            8.13%             0 /  0 /  0
  Total          6842572       1220458           17.84%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 755102 um

The repair that follows global routing stopped twice before the stage
wrote its database:

- ``repair_design`` refused to buffer ``bus_valid``, because one of its
  loads is the enable of a clock gate that the tree step had set
  ``dont_touch`` with the other tree cells::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_33774_/ENA' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net bus_valid

  The clock gates are released before the stage (commit 8e18781). Every ICG
  master is ``dont_use``, so repair still cannot resize them.
- Hold repair found 934 endpoints under the 10 ps margin with global-route
  parasitics (-30.8 ps at worst, on the receive port's skid buffer), and one
  of its buffers could not be legalized::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  hold16443
    [ERROR DPL-0036] Detailed placement failed.

  A probe that caught the error found ``hold16443`` on the port net
  ``rx_req_access[0]``, between the pin and its input buffer, at
  (221.7, 270.3) um, which is over the north-east partition. The legalizer
  inside repair reaches 27 um, not the 500 um that the flow gives its own
  legalization calls. Port nets are now kept out of this repair (commit
  c45cce1), so the hold buffers go on the input buffers' side in the spine.

With both changes the stage completed. Repair added 997 hold buffers and
left -16.5 ps setup on four endpoints (hold +10.0 ps against its margin)::

  final |       1 |     336 |        0 |      0 |     0 |    +0.0% |  -16.486 |   -17401.4 |      -42.8 |      4 | scan_out[9]
  final |       0 |     997 |            0 |    +0.1% |  10.002 |   0.000 | u_ingress_rx.skid_entry[1][87]$_DFFE_PP_/D

The worst path runs from ``u_slice1``'s own ``scan_out[0]`` pin straight to
the top's ``scan_out[9]`` port. The slice's view gives 525 ps from its clock
pin to that output, and the unbuffered wire to the south edge adds 133 ps
with a 402 ps slew. ``func`` mode times every scan output against half the
period, as the locked port limits give for ports without a budget of their
own.
