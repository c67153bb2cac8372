Josselin-ATC specification
==========================

Josselin-ATC is the shared address translation cache of the NIC. The transmit
and receive engines each send up to one translation request per cycle. The top
level (``atc_top``) turns a request into an I/O virtual address (IOVA) through an
endpoint table and a region table, checks bounds and permissions, hashes the
page to one of four cache slices and returns the frame. A slice
(``atc_slice``, four copies ``u_slice0`` to ``u_slice3``) is a 4-way
set-associative cache of 256 sets. Misses go to the external page walker.

The design is in ASAP7 and runs at 1.1 GHz (909 ps) at the SS corner (0.63 V,
100 C). The slice is hardened once and placed four times. The ports and
registers are specified in the interface document (Josselin-ATC interface).

Levels and sizes
----------------

========== ============= ====== ======================================= ============= =============
level      module        copies SRAMs                                   signal layers cells (plan)
========== ============= ====== ======================================= ============= =============
top        ``atc_top``   1      2 x fakeram_256x64, 2 x fakeram_256x128 M1 to M7      16,000 own
partition  ``atc_slice`` 4      4 x fakeram_256x128                     M1 to M6      24,000
========== ============= ====== ======================================= ============= =============

M8 and M9 carry only power. The sizing parameter is ``MISSQ_DEPTH`` of
``atc_slice`` (walk entries per slice), planned at 12 and accepted from 8 to 16.
Each walk entry costs about 510 cells, and synthesis gave 17,893, 19,849 and
22,000 cells a slice at depths 8, 12 and 16 (run record "Slice size against the
miss-queue depth"). Depth 16 comes nearest the planned 24,000 and is the value
in force. In the thirteenth build the slice synthesized to 22,495 cells
(macros not counted), so the planned partition size is corrected to 22,500
cells. Its final layout holds 30,112 placed cells, with the scan flops,
repair, the clock tree and hold cells. The top synthesized to 28,743 cells of
its own against the planned 16,000 (40,371 placed on its final layout),
mostly the two ingress pipes, the queues and the 1,180 bus flops. About 4,600
of them are the two-way select in front of every queue entry bit that the
late queue store added (run record "Top: the tenth build").

Translation
-----------

A request names an endpoint, a byte offset, a length in bytes, an access type
and a tag. Translation goes in three steps:

1. The endpoint entry gives a region, a base offset and the endpoint's
   permissions. The region offset is ``base + offset``.
2. The region entry gives an IOVA base, a length, a generation and a page size.
   The IOVA is ``region base + region offset``.
3. The page number is the IOVA shifted right by the page size (12, 16, 21 or 30
   bits for 4 KiB, 64 KiB, 2 MiB and 1 GiB), zero-extended to 40 bits. The
   cache is searched for (region, generation, page size, page number).

Endpoint and region bases must be 4 KiB aligned. Their low 12 bits are ignored
by translation (taken as zero), and are stored and read back as written.
Engines must split their transfers at 4 KiB boundaries of the offset. A
request that crosses a page boundary anyway gets a fault.

Checks, in priority order (the first that fails gives the fault code):

============ ==== ============================================================
fault        code condition
============ ==== ============================================================
ENDPOINT     0x01 endpoint entry not valid
REGION       0x02 region entry not valid
PERMISSION   0x03 an access bit (3:0) that the endpoint's permissions lack
BOUNDS       0x04 length is zero, the region offset overflows 48 bits, or region
                  offset + length exceeds the region length, or the IOVA of
                  the first or the last byte overflows 52 bits
PAGE_CROSS   0x05 the first and the last byte lie in different pages of the
                  region's page size
PAGE_PERM    0x06 an access bit (3:0) that the page's permissions (attr 3:0)
                  lack, checked in the slice for hits and for fill answers
============ ==== ============================================================

A nonzero ``fill_fault`` from the walker is returned unchanged. The walker must
use codes of 0x10 and above. Every response with a nonzero fault carries frame
0 and attr 0.

The frame returned for a hit or a fill is the page's frame (a 4 KiB frame
number) with its bits below the page size replaced by the IOVA's: for a page of
2^P bytes, bits ``P-13:0`` of the frame come from IOVA bits ``P-1:12``. The
lookup carries IOVA bits 29:12 for this. The engine forms the physical address
as ``frame * 4096 + offset[11:0]``.

Hash
~~~~

The 10-bit index is ``page[9:0] ^ page[19:10] ^ page[29:20] ^ page[39:30] ^
{region, 2'b00}``. Index bits 1:0 select the slice and bits 9:2 the set. The
tag keeps ``page[39:10]``. Because ``page[9:0]`` follows from the index, the
region and the tag, a (region, generation, size, tag) match in the indexed set
of the indexed slice identifies the page exactly. Uniformly random pages spread
uniformly over slices and sets.

Entry formats
-------------

Endpoint entry, 64 bits (``u_ep_tab_tx``, ``u_ep_tab_rx``, fakeram_256x64):

======= ====================================================
bits    field
======= ====================================================
47:0    base offset (bits 11:0 as in "Translation")
55:48   region
59:56   permissions: read, write, atomic, execute (bit 56 read)
62:60   reserved, written as zero
63      valid
======= ====================================================

Region entry, 128 bits (``u_rgn_tab_tx``, ``u_rgn_tab_rx``, fakeram_256x128):

======= ====================================================
bits    field
======= ====================================================
51:0    IOVA base (bits 11:0 as in "Translation")
99:52   length in bytes
115:100 generation
117:116 page size: 0 4 KiB, 1 64 KiB, 2 2 MiB, 3 1 GiB
126:118 reserved, written as zero
127     valid
======= ====================================================

Tag way, 64 bits. A tag row holds two ways (way 2k in bits 63:0 and way 2k+1
in bits 127:64 of ``u_tag<k>``):

======= ====================================================
bits    field
======= ====================================================
29:0    page tag (page number bits 39:10)
36:30   zero
38:37   page size
54:39   generation
62:55   region
63      valid
======= ====================================================

Frame way, 64 bits, laid out like the tag row in ``u_frame0`` (ways 0 and 1) and
``u_frame1`` (ways 2 and 3): frame in 39:0, attr in 55:40, zero above.

The access field of a request has read, write, atomic and execute in bits 3:0.
Bits 7:4 are ignored, and ``miss_access`` carries zero there. ``attr[3:0]`` of a fill
are the page's permissions in the same order. The walker returns them whatever
the access type and faults only for unmapped pages, so a cached translation
serves every access type and each access is checked against it in the slice.

Pipeline and cycle table
------------------------

Latency counts clock edges from the edge that accepts a request (e0) to the
first edge at which the engine can sample ``*_rsp_valid``. A hit without
contention takes 12 edges, the limit. A request that fails a check is written
into the port's fault queue at e5, answered at e6, and takes 7. Under
contention no latency bound is given. Each arbiter serves its requesters
round robin. In the thirteenth build the sign-off bench measured 12
(``FIGURE hit_latency_cycles``) on the RTL and in four gate-level runs of the
top's final netlist.

==== ========== ===============================================================
edge unit       registered at this edge
==== ========== ===============================================================
e0   ingress    request into the two-entry skid buffer at the port
e1   ingress    endpoint table captures the endpoint as its address
e2   ingress    endpoint entry registered; the region table captures the
                entry's region field as its address; epoch taken
e3   ingress    region entry registered; region offset and last offset
                (``region offset + length - 1``) registered
e4   ingress    IOVA add, page number by page size, page-cross, overflow,
                bounds and permission tests; page, IOVA bits 29:12 and the
                test results registered
e5   ingress    hash, fault priority; written into the port's queue for the
                slice (or into its fault queue)
e6   crossbar   per-slice round robin between the two ports' queue heads;
                lookup into the slice input register
e7   slice      both tag macros capture the set
e8   slice      compare region, generation, size and tag in four ways; hit way
                registered
e9   slice      only the frame macro holding the hit way captures the set;
                miss or merge decided against the walk entries
e10  slice      way select, IOVA bits merged into the frame, page permission
                check, response into the port's output queue of the slice
e11  crossbar   per-port round robin over the four slices' queues and the fault
                queue; response register at the port
==== ========== ===============================================================

The plan kept the twelfth edge spare for a crossbar register. The first placed
top needed it in the ingress instead: the 52-bit IOVA add, the hash and the
queue push did not fit in one cycle (-235 ps at SS, see the run records), so
the add and the push now have a cycle each. No spare edge is left, so the
crossbar trip to the far partition row must fit in its cycle.

The slice RTL and the Murphi models name the slice stages as the first trial
did, e5 (input register) to e9 (output queue), one less than the table above.
Within the slice the offsets between stages are the same.

No adder follows a macro output in the same cycle. Both table outputs are
registered before any arithmetic.

Ingress and stalls
~~~~~~~~~~~~~~~~~~

Each port has its own ingress pipe and its own copy of both tables, so the two
ports never contend before the crossbar. The port's ready is the registered
"not full" of its skid buffer.

The pipe stalls as a whole when the queue that the request at e4 needs is full
(its slice queue or its fault queue), or for one cycle while a table it reads
is used by a register write, a register read or an invalidation. While stalled,
every stage holds its contents, and a table output that has been read is held
in its output register. No macro is read twice for one request. Where a
request passes the region stage while the region table is busy, the region
address is taken from the held endpoint entry when the table is free again.

Crossbar
~~~~~~~~

Each port has a queue of two entries for each slice (a virtual output queue),
written at e4. A request whose queue is full waits in a one-entry spill
register of its port, and the pipe stalls while the spill register is
occupied. The stall therefore depends on registers alone. A slice accepts at most one lookup per cycle and picks between
the two ports' heads by round robin, so a lost arbitration holds only that
queue. Two translations per cycle are sustained on uniformly hashed pages
(1.997 per cycle predicted at a depth of two, goal at least 1.98). The same
build's sign-off bench measured 1.9973 on the RTL (``FIGURE
hit_translations_per_cycle``).

Every slice has an output queue for each port. A slice takes a lookup of a port
only while that port's queue has room for every lookup of that port already
inside the slice, so a result never waits in a pipeline register. The return
arbiter of each port takes one response a cycle from the four slices' queues of
that port and the port's fault queue, round robin. Responses to one port may
return in any order.

A slice's response ready comes from a register at the top. Each return arbiter
has a holding register for every slice, and a response that loses arbitration
waits there while its slice sees ready low. The arbiter picks among the held
responses and the slices' own heads, so an uncontended response still leaves
at e11 and a slice's responses keep their order.

Slice
-----

The slice input register takes, in each cycle, either a lookup from the
crossbar or one of the slots described below. ``lkp_ready`` is a register
output: the top may present a lookup in any cycle in which it is 1, and the
slice guarantees room for it. The slice drops ``lkp_ready`` one cycle ahead of a
slot that it needs for itself, and while its queues could not take the
lookups already inside.

At the slice's ports, ``lkp_port`` is 0 for transmit and 1 for receive.
``inv_valid`` and ``scrub_valid`` are one-cycle pulses. ``scrub_done`` pulses
for one cycle when the scrub ends, ``fill_dropped`` is high for one cycle for
each dropped fill, and a response (``tx_rsp_``, ``rx_rsp_``) holds while its ready
is 0.

Each slot uses the tag macros at e7 and the frame macro at e9 of its own
position. Two slots three cycles apart therefore never meet on a macro.

Misses and merges
~~~~~~~~~~~~~~~~~

The miss queue has ``MISSQ_DEPTH`` walk entries and a separate pool of 16
request slots. A walk entry holds region, generation, page size, page number,
set and state (FREE, WAIT, FILLING, ANSWER) and a no-install mark. A request
slot holds port, tag, access, IOVA bits 29:12, epoch and its entry.

- A miss that matches a WAIT or FILLING entry on region, generation, page size
  and page number takes only a slot and sends no walk (a merge).
- Any other miss takes a free entry and a slot and sends one walk. The walk
  carries ``miss_id = {slice, entry}``.
- The slice stops taking lookups while free entries, or free slots, are no more
  than the lookups inside it that could still miss. Those are the lookups at e6
  to e8 and the one that may arrive while ``lkp_ready`` is 1, since that output
  is registered.
- Walks leave the slice in the order of their misses. ``miss_access`` is the
  access of the lookup that allocated the entry.

The generation is part of the match. A lookup made after an invalidation
therefore never merges into a walk started before it, and gets a translation
walked after the invalidation.

Fills
~~~~~

The walker arbiter at the top takes the slices' walks onto ``miss_`` by round
robin. Its grant is a register, chosen a cycle ahead among the walks that stay
valid, so that a slice's ``miss_ready`` does not depend on the other slices'
walks, which come from across the die. A new walk therefore waits at least one
cycle, and a slice whose walk was just taken sits out the next grant.

The walker arbiter routes each fill by ``fill_id`` to its slice. A
fill naming an entry that is not in WAIT, or whose walk the walker has not yet
taken, is dropped and counted (``FILL_DROPPED``). The walker arbiter drops a
fill whose walk the walker has not taken on ``miss_``. The slice registers a
fill and judges it a cycle later, so it takes at most one fill every two
cycles. The slice drops a fill for an entry that is not in WAIT, for an entry
whose walk has not yet left the slice's own ``miss_`` port, and for an entry
number of ``MISSQ_DEPTH`` or more. Inside the top none of these reaches a
slice, because the walker arbiter passes on only fills for walks taken on
``miss_``, and each such walk names an entry in WAIT whose walk has left the
slice. The slice's own drops are therefore seen only at its ports.
A fill taken at the same edge as its walk's handshake counts as taken, since
the interface sets no minimum walk latency. Each entry keeps the frame, attr and fault of its fill, so its answers never hold up
the next fill. Installing fills follow each other at most every seven cycles
(R, W = R+3 and the frame write at W+2). One fill at a time passes through the slice pipeline as
two slots taken in place of lookups:

- The read slot R reads both tag rows at R and, once the tags have chosen the
  victim, the victim's frame row at R+2.
- The victim is the way that already holds the page, else an invalid way
  (lowest number first), else the way named by the slice's round-robin counter,
  which then advances.
- The write slot W = R+3 writes the merged tag row at W and the merged frame row
  at W+2. The macros have no write mask, so the partner way of each row is
  written back as it was read.

Lookups whose tag read falls between R and W read the old tag and the old frame
(their frame reads at R+3 and R+4 come before W+2), which are still consistent.
A miss among them merges into the pending entry. The entry stays matchable up
to and including the merge decision of the lookup that read tags at W-1 (made
at W+1), then enters ANSWER. In ANSWER the entry answers every slot that names
it, one per cycle, into the slot's port queue when that has unreserved room,
and is freed after the last.

A fill with a nonzero fault, or for an entry with the no-install mark, takes no
slots and installs nothing. Its entry enters ANSWER at once and answers its
slots with the fault (or with the frame, for a marked entry). Answers start one
cycle after the entry enters ANSWER. Each port picks among its slots by round
robin, and the two ports alternate. A walker fault takes priority over
PAGE_PERM.

The victim rule's first case (a way that already holds the page) can't occur
in operation, because a miss merges into the pending walk for its page. It is
kept because it costs nothing and protects against a duplicate fill.

Output queue room. ``lkp_ready`` is one bit for both ports, so it needs room in
both of the slice's queues. Lookups stop at seven claimed places of the eight,
which leaves one for answers. Neither rule can overflow a queue or deadlock,
since the queues drain one response a cycle into the port register.

Invalidation
~~~~~~~~~~~~

A group invalidation is a write of a region number to ``INV_CMD``. It stalls
the region-table stage of both pipes, reads the region entry, and writes the
generation plus one to both copies in the same cycle. That cycle splits lookups
into older and newer. Each lookup carries a one-bit epoch taken at its region
read. A counter per port holds the older lookups that have not yet left the
port as a response (hits, misses and faults alike). The invalidation completes
when both counters are zero. The bump is broadcast to all slices, which put the
no-install mark on their WAIT entries of that region. One invalidation runs at
a time. A second write to ``INV_CMD`` is acknowledged only once the first has
completed and the second has started.

Generation wrap. When the new generation would be zero, both region-table
stages are held first, and the unit waits until every lookup in flight (all
older) has left as a response, which also means that every walk has had its
fill. All four slices then scrub the region's entries in their 256 sets (a read, a
gap and a write, three cycles a set, about 770 cycles). The scrub clears the
valid bit of every way of the region, whatever its generation. No invalidation
broadcast is sent to the slices in a wrap, since no walk is pending. Only then is generation zero written, the epoch
flipped and the stages released. No entry of the region survives the wrap, and
no fill can install one during the scrub.

``cfg_rst_n`` does not cancel an invalidation, whose state lives in the ``clk``
domain. ``rst_n`` cancels it.

Reset and initialization
------------------------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Each is asserted asynchronously and released through a two-flop synchronizer
in its own domain. All other flops take a synchronous reset from that
synchronizer. The slices get the reset through one register stage at the top
and one inside the slice. In ``shift`` mode the synchronizer output is bypassed
by ``test_mode``, and the tester holds both resets inactive while it shifts.

After ``rst_n`` is released, an init sequence writes zero to every table row and
every tag row (256 cycles, all macros in parallel). The readies
(``*_req_ready``, ``fill_ready``) rise at the 260th ``clk`` edge after the
release (two synchronizer edges, one to start init, 256 writes and one for the
ready register), or at the 261st if the synchronizer takes the release an
edge late. The root clock gates are held open from the first ``clk`` edge of a
reset until init ends.

Minimum lengths. ``rst_n`` must be low for at least 4 ``clk`` cycles: one edge
for the top's flops, which sets the init flag that opens the root gates and the
top's reset register of each slice, one for the clock gates' latches, one for
the reset register in the slice, and one for the slice's flops. ``cfg_rst_n`` must be low for
at least 4 ``cfg_clk`` cycles, which clears the two-flop synchronizers of the
register handshake.

The readies, ``*_rsp_valid``, ``miss_valid``, ``dma_out_valid`` and
``cfg_ack`` are registers gated by the synchronized reset, so they fall as soon
as the reset is asserted. Every ready and ``cfg_ack`` then stays low while
the domain behind it is in reset or in init, with one exception. An access
that the ``clk`` side completed just before ``rst_n`` fell can still be
acknowledged, with its read data, up to two ``cfg_clk`` cycles and one ``clk``
cycle after the fall, even if ``rst_n`` has been released by then. If that
acknowledge is lost, the access is done again after init.

Reset of one domain alone:

- ``rst_n`` alone: the tables and the cache are cleared by init, walks are
  forgotten (the walker must drop its outstanding walks), requests and
  responses in flight are lost, counters clear and the gate hold-off returns to
  its reset value. A register access that is pending is answered after init.
- ``cfg_rst_n`` alone: ``cfg_ack`` is low. An access that the ``clk`` side had
  already taken is completed there, but not acknowledged. An access that it had
  not taken is not done. After the reset the register port accepts a new access
  only once the handshake has returned to idle. Tables, counters and a running
  invalidation keep their state.

In the first cycle after each reset ends (and init, for ``rst_n``), every port
works as in any other cycle.

Register port crossing
----------------------

The register port runs on ``cfg_clk`` and its registers on ``clk``. The
crossing is a four-phase handshake, with an extra "active" level from the
``clk`` side so that after ``cfg_rst_n`` no access is taken until both the
acknowledge and the active level are low. The ``cfg_clk`` side captures address,
data and direction when it takes ``cfg_req``, and raises a request level. The
``clk`` side synchronizes the level, performs the access, holds the read data
and raises an acknowledge level. The ``cfg_clk`` side synchronizes that,
pulses ``cfg_ack`` for one cycle with the read data and drops its request. The
``clk`` side then drops its acknowledge. The captured address, data and read
data are stable while their level is up, so they cross as held data qualified by
the synchronized level.

Clocks and power
----------------

Each slice's clock comes from a root gate (``atc_clock_gate``) at the top,
placed beside that partition's clock pin. The gate opens one cycle before work
arrives (a lookup at the head of a queue for that slice, a fill for it in the
walker arbiter, an invalidation or a scrub), and closes after the slice has
reported ``busy`` low for ``GATE_HOLDOFF`` cycles. The gate is clocked a
slice latency ahead of the slice's registers, so its enable is one register
for each slice, placed beside the gate, with nothing between the two. That
register is set one cycle ahead of the work: a lookup counts from the cycle
in which it leaves the hash for the slice's queue, whether or not the queue
has room, a fill from its cycle in the capture stage, an invalidation from
its table write, and ``busy`` is taken straight from the slice's pin. The
gate is therefore open for every edge at which work reaches the slice, as
before, and closes one cycle after the hold-off ends. It stays open for the
two edges after a wake-up while the slice's ``busy`` register catches up,
whatever the hold-off. Register accesses do not
wake the slices, since no register lives in a slice. Inside both levels every
register group with an enable is clock gated at synthesis, and each SRAM
wrapper gates its macro's clock with its enable.

The hold-off reset value comes from weighing the energy of one wake-up against
the clock energy of an idle cycle, as the reference document on low-leakage
datapaths weighs sleep time against transitions (Behavioral Synthesis of Low
Leakage Datapaths, section "Cost modifications"). Closing the gate saves the
slice's clock energy for every idle cycle, and each close and reopen costs the
gate's enable logic and the first edge of the tree. The reset value is taken
as 4 cycles. This is an estimate until the power run gives the two energies.

Clock trees
-----------

Register groups of eight or more flops that share an enable get an ICG at
synthesis. Smaller groups keep their enable as a mux, because a gate and its
branch of the tree cost more than the gate saves, and every branch is one more
for the tree builder to balance.

A group whose synchronous reset overrides its enable is gated as well, with
the gate's enable taken as the group's enable or the reset. Yosys's clock
gating leaves such groups out, and at the top 575 flops were then clocked in
every cycle (0.81 mW of the 19.8 mW at quarter load in the seventh build's
power run), 439 of them the register block's counters and staging registers.
The partition is still synthesized without this step. A slice build with it
(run record "Slice: reset-over-enable gating, and the ECO's pins without
access point") gated 65 more flops, but its balance buffers ahead of the
gates raised the slice's clock power at full load from 1.270 to 1.544 mW,
and it missed setup by 22.0 ps at sign-off, so it was not taken.

The tree builder gives clock gates and free registers separate trees and
balances them only coarsely. The first slice tree left 99 to 117 ps between
registers behind different gates, against the 30 ps budget. Three steps
follow the tree builder:

- Each SRAM's own clock gate is moved beside the macro's clock pin before the
  tree is built. Placed by its enable logic it stood up to 80 um away, and the
  ICGx1 then drove the pin with a 500 ps slew.
- The SRAM clock pins, and their gates' clock pins, are taken off their nets
  before the tree. With no sink behind it, an SRAM gate left on the tree got
  14 delay buffers from the tree builder's latency balance, and the SRAM was
  clocked 450 ps after the registers. After the tree each gate joins it at the
  nearest first-level buffer, well ahead of the registers, and the SRAM pin is
  hung back on the gate.
- A balance step (``flow/clock_balance.tcl``) measures the mean arrival of
  every branch at SS: a gated branch ahead of its gate, a free leaf net ahead
  of its leaf buffer, an SRAM's gate at the macro pin. Each early branch gets
  buffers ahead of its root pin up to the latest branch. At the top, each
  partition's clock pin is a branch too, counted with the partition's own
  latency from its routed database (``atc_slice_latency_slow.txt`` beside the
  views), which matches the top's registers to the slice's. The buffers of a
  partition's branch go ahead of its root gate, so that the gate is clocked
  as late as the partition allows.
- Each root gate drives a partition's clock pin, about 25 fF with the
  partition's port wire, and is an ICGx5. Each SRAM gate is an ICGx3.
- At the top, port budgets count from a reference register whose clock path
  gets no common-path credit against the capture's, so the 5% derates on the
  875 ps insertion cost each input about 72 ps of hold at SS. Hold repair
  after the tree uses the HB delay cells for that, with every port net kept
  out of it, where chains of BUFx2 had taken 7,387 buffers (tenth build).
  An HB cell on a bus input's own port net drove the wire to the input
  buffer with a 421 ps slew.

The root gate is clocked one partition latency (gate, port wire and the
slice's own tree) ahead of the top's registers, so its enable has the period
less that latency, the gate's setup and the launching flop's clock to output.
On the third slice's tree views (latency 444 ps at SS by placement estimate)
that leaves about 140 ps for the enable's logic and wire, which the top's
first trees missed by 300 ps after repair.

Delaying a gated branch ahead of its gate also gives the gate's enable more
time. The buffers step in about 30 ps, so branch means stay within one step
plus 6 ps of each other.

Skew within ``clk`` is budgeted as 30 ps inside a partition, 40 ps in the top
and 30 ps across the boundary, 100 ps in all. The flat skew script measured
the split on the thirteenth build at SS in ``func``:

================================== ====== ========
share                              budget measured
================================== ====== ========
spread inside a slice              30 ps  48.3 ps
spread of the top's registers      40 ps  59.5 ps
boundary, slices' mean to top's    30 ps  9.9 ps
flat, top and four slices          100 ps 65.9 ps
================================== ====== ========

Both levels' spreads are over their shares, but the boundary uses 9.9 ps of
its 30 ps, so the flat skew passes. The slice's latency from its clock pin
is 417.1 ps at SS, 296.5 ps at TT and 228.1 ps at FF (the latency files
beside its views), and the top's registers are clocked 895.1 ps after the
``clk`` pin on average at SS. Each slice's mean lies 0.4 to 17.9 ps ahead of
the top's. The SRAM clock pins arrive between 8.8 ps before and 55.7 ps after
the registers' mean, the latest at the top's table SRAMs.

Scan
----

Every flop is an SDFH. The flow swaps each DFFHQN for the SDFH of the same
drive and threshold after the floorplan (``flow/scan_swap.tcl``) and stitches
the chains by location after global placement (``flow/scan_stitch.tcl``). A
level's flops of one clock are cut into equal chains by vertical strips, and
each chain runs up one half of its strip and back down the other, so both ends
lie near the scan pins on the south edge. SDFH has only QN, so every stage
inverts.

========= ===== ========= ====================== ===================
level     chain clock     flops                  ports
========= ===== ========= ====================== ===================
slice     0-3   clk       1,501 to 1,502         ``scan_in/out[3:0]``
top       0-3   clk       1,806 to 1,807         ``scan_in/out[3:0]``
top       4     cfg_clk   152                    ``scan_in/out[4]``
top       5-20  slice clk slice chain and 2      ``scan_in/out[20:5]``
========= ===== ========= ====================== ===================

The figures are those of the thirteenth build.

A slice chain meets its top ports through a register at each end, which the
flow keeps as a plain flop, so a top chain from 5 to 20 is its slice chain plus
two. The ports' budget counts from the top's registers, and the slice's chain
ends lie one partition latency later.

A slice has 6,006 flops, so its chains are about 1,500 long, half again the
plan's 1,000, with the 21 scan ports of the top kept. The top's own four
chains hold 7,225 flops. A shift of every chain takes 1,807 cycles, 18.1 us
at 100 MHz. No chain ends on a synchronizer's first stage: the stitch
moves such a flop one place inward. Each chain ends on a flop that the
synchronous reset clears, so that a scan output is known after reset outside
shift. A strip without such a flop takes the nearest one from another chain.
The scan outputs are tied low in the RTL and reach their ports through
buffers, and the stitch hangs the chain's last flop on the first of them.

Floorplan
---------

The measured figures in this section are those of the thirteenth build.

- Die 365.85 x 338.85 um. Partition 175.824 x 118.26 um with a core of
  173.664 x 116.1 um, sized for 53% utilization on the final layout, counted
  as standard cells, taps and macros over the core. The floorplan script
  sizes it from the synthesized cell area times 1.40, the growth from
  synthesis to the routed slice in the first pass (scan flops, repair, the
  tree and hold buffers). It read 3,533 um2 of cells and 5,618 um2 of
  macros. The utilization check measured 51.6% on the final layout (window
  50 to 56%) and 48.8% on the placed database.
- Upper row NW (R0) and NE (MY), lower row SW (MX) and SE (R180). Partition pins
  are on the spine-facing edge, grouped by interface, toward the die's vertical
  centre line. The gaps between NW and NE and between SW and SE are 12 um
  (11.928 um as the utilization check measures them) and carry the clock
  trunks.
- The spine, 100.17 um tall between the partition rows, holds the tx ingress
  and its two macros in the west half, the rx ingress in the east half, and
  the crossbar, walker arbiter, invalidation, register block and root gates
  at the centre.
- North and south port wires cross a partition on M7 alone, where no
  repeater can stand, so the first cell of each port stands at the spine's
  edge under its pin. Every such pin stands at least one channel width (12 um)
  from a channel mouth, so that a detour through a channel's free lower layers
  is at least 24 um longer than the straight run. The pins stand 8 M7
  pitches (0.512 um) apart, so that each gets an M7 column of its own over
  the partition. Only the clocks and resets enter in the lower channel, with
  the clock trunks. In the eighth build
  ``cfg_addr[3]`` to ``cfg_addr[7]``, whose pins stood 4 um from that channel,
  ran up it on M3 with slews up to 387 ps (limit 320).
- All 675 port cells stand within 5 um of the spine edge, and every north
  and south port wire crosses on M7 but ``rx_rsp_attr[1]``, which runs on M4
  and M5 up the channel between the upper partitions (x 188.2 um). Where the
  request and response rows of a port meet, the two rows overlap by 8 to 9
  um and their pins interleave as close as 0.128 um. The floorplan script
  now starts each request row where its response row ends, so the next
  build keeps every north pin at least 0.512 um from the next (``tx_req_``
  40.6 to 105.6 um, ``rx_req_`` 259.2 to 324.2 um). The trials after the
  thirteenth build also closed the channel between the upper partitions
  below M7 for global routing, and all 676 port wires then crossed on M7.
- The DMA write-data bus runs west to east on M4 and M6 (M6 alone over macros).
  Stage 1 sits in the west quarter and stage 2 in the east quarter.
- In the partition the four macros stand on the far edge in two back-to-back
  pairs, pins facing the logic, the tag pair nearer the pins. The channel
  between the frame pair and the tag pair measures 11.954 um.

Partition port budgets
----------------------

Every path across the partition's edge is split at its pin. The top keeps
360 ps of the 909 ps period, the same share as the engines' ports, and the
slice the rest:

- The top side of a path is a top flop (about 110 ps clock to output at SS with
  derate), up to 60 um of spine wire with one repeater (about 60 ps), one level
  of top logic such as the return arbiter's grant (about 120 ps) and the 30 ps
  boundary skew, about 320 ps in all.
- The slice keeps 909 - 360 - 27 = 522 ps from pin to flop and from flop to
  pin.
- Slice inputs are driven by a BUFx4 (the top's repeater at the spine edge),
  and outputs carry 10 fF (up to 60 um of wire and the repeater's pin).
- In ``shift`` every port gets half the 10 ns period, as at the top.

No handshake turns around in the top within one cycle. The response ready and
the root gate's view of ``busy`` come from top registers, because the routed
slice gives 230 to 300 ps from its clock pin to an output pin on top of its
400 ps clock latency, which left too little for a second slice's input.

Derived sizes
-------------

================================ ===== ==========================================
item                             value reason
================================ ===== ==========================================
queue per port per slice         2     1.997 translations per cycle predicted
slice output queue per port      8     five lookups in e6 to e10, one in flight
                                       while ready is registered, one for
                                       answers, one unused at the claim limit
fault queue per port             4     faults need no slice, so they drain fast
request slots per slice          16    4 lookups that may miss, plus merges
walk entries per slice           16    ``MISSQ_DEPTH``, nearest 24,000 cells
older-lookup counter per port    8 bit at most 2 + 4 x 2 + 4 x (8 + 16) in flight
================================ ===== ==========================================

Model-checking results
----------------------

The two Murphi models (Josselin-ATC model checking) settled these rules:

- The generation must be part of the merge match. Without it, a lookup after
  an invalidation merges into an older walk and gets the frame read before the
  remap, and the no-install mark does not help.
- A generation wrap needs both the drain and the scrub, in that order.
- A walk entry must stay matchable through the merge decision at W+1.
- The partner way must be written back and the frame row written at W+2 (R1,
  R2).
- The no-install mark is not needed for correct frames. It saves ways and is
  kept.

Verification
------------

The specification comes with a Python reference model (``model/``) and two
Murphi models (``model/murphi``), described in the model-checking notes
(Josselin-ATC model checking). The testbench is written from this document and
the interface document.

The testbench drives the top's ports, where a slice never gets a fill that it
would drop. A second, small testbench therefore drives one slice at its own
ports, at ``MISSQ_DEPTH`` 8 and 16 (``make sim-slice-fill``). It sends fills
for free entries, for entry numbers beyond the depth, for a walk still at the
slice's ``miss_`` port, for an answered entry and twice for one walk, and
counts the cycles in which ``fill_dropped`` is high, the walks and the
responses.

RTL freeze
----------

The RTL is frozen at commit a3957ab, the RTL of the third slice pass and of
the top's builds on it. From here on an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.

The sign-off run of the sixth top build (run records, first top sign-off)
gave the reasons for the top's changes at commit 45ee5c4:

=================================== ========== ===============================
path at SS                          slack      change
=================================== ========== ===============================
``scan_in`` port to a slice chain   -103.6 ps  register at each end of every
                                               slice chain
slice ``busy`` to its root gate     -90.2 ps   ``busy`` registered at the top
slice response valid to another     -74.8 ps   ready from a holding register
slice's ready                                  per slice
``fill_valid`` to the capture       -35.7 ps   capture register enabled by
register's clock gate                          ``fill_ready``
=================================== ========== ===============================

A fairness assertion in the return arbiter (a waiting requester is passed
over at most four times) came in with its bench case at commit b6667b7 and
was taken out again at 8fa6a13. Synthesis of the RTL with it mapped the top
differently (25,033 cells against 24,848 without it, the same flops), and
the seventh top build had been made from the RTL without it. The bench case stays.

The sign-off run of the eighth top build's second ECO database (run records,
eighth top build's ECO) gave the reason for the next top change:

=================================== ========== ===============================
path at SS                          slack      change
=================================== ========== ===============================
``u_slice0`` response valid to the  -10.0 ps   fault events counted from the
register block's event register     (flat      response register, one cycle
(fault counter input)               -28.4 ps)  after the response leaves
=================================== ========== ===============================

The sign-off run of the ninth top build (run records, ninth top build) and
the eighth build's last ECO gave the reasons for the changes at the root gates
and the slice queues:

=================================== ========== ===============================
path at SS                          slack      change
=================================== ========== ===============================
``u_slice1/lkp_ready`` through the  -29.9 ps   a push into a full queue whose
queue push into the enables of a    (flat      head leaves in the same cycle
queue's entry clock gates           -44.8 ps)  is stored a cycle later from
                                               the spill register
``g_voq[0].u_voq_rx.not_empty``     -8.6 ps    each root gate enable is one
into slice 0's root gate enable                register beside the gate, set
(eighth build, third ECO)                      a cycle ahead of the work
``u_slice2/lkp_ready`` through the  -30.9 ps   ``lkp_valid`` no longer waits
lookup arbiter into the slice's     (flat)     for ``lkp_ready``, which the
input register gate                            slice combines with it itself
=================================== ========== ===============================

Every request that meets a full queue is copied into the port's spill
register, whether or not the head leaves. If the head leaves, the request
counts as pushed at once and its entry is written from the spill register at
the next edge, into the slot that it took, which is not the queue's head by
then. The entries' write enables and the spill register's enable then depend
on registers and the hash alone, and ``lkp_ready`` reaches only the queues'
pointers and flags, which are plain flops. The fault queue's push is written
from its own full flag, which it always was in effect, so that it carries no
slice pop either. That came as a change of its own (commit 80ba0da), because
reading the first change against this section showed that the slice queues'
room term still carried ``lkp_ready`` into the fault queue's entry gates.
The order of requests and the cycle at which each reaches its slice are
unchanged, and ``hit_stream`` gives 1.9943 translations per cycle before and
after.

A root gate now opens one edge later for a fill or an invalidation than it
did, still one edge before the slice takes it, and at the same edge for a
lookup. It closes at the same edge with a hold-off of 0 and one edge later
with any other hold-off. Other slice outputs still reach clock gates of the
top's own registers, as they did before (a response valid into the return
arbiter's holding registers, ``busy`` into the hold-off counters, a fill's
ready into the walker's present stage), but none reaches a root gate.

Each fault response is still counted once; the count is seen one ``clk``
cycle later. A register read crosses from ``cfg_clk`` and has no fixed cycle
relation to the responses. The testbench's 16 items pass on the changed RTL.

The sign-off run of the tenth top build (run records, tenth top build) gave
the reasons for two more changes:

=================================== ========== ===============================
path at SS                          slack      change
=================================== ========== ===============================
``u_registers.table_ep_write``      -16.4 ps   each ingress pipe stalls on its
through the ingress stall into the             own registered copy of the
enables of the queue entry gates               table-access flags' OR
``u_invalidate.state[1]`` through   -9.9 ps    the scrub wake-up is a register
the slice wake-up into the root                of its own
gates' hold-off counters
=================================== ========== ===============================

The copies (``table_busy_tx``, ``table_busy_rx``) are set from the flags'
next values, so each equals the OR of the flags that its pipe sees in every
cycle, which an assertion in the top checks. The scrub wake-up register
equals the invalidation's ``SCRUB_WAKE`` state, also under an assertion.
No port or register sees a change.

The slice RTL is unchanged. At commit 4923afd the return arbiter was written
again with one array for each field in place of packed arrays of structs,
because Icarus stopped on those and the four-state reset simulation of the
top RTL failed to compile. Sign-off's equivalence check passes between it
and the netlist of the seventh top build.

The sign-off run of the eleventh top build (run records, eleventh top build)
gave the reason for one more change:

=================================== ========== ===============================
path at SS                          slack      change
=================================== ========== ===============================
``g_voq[1].u_voq_tx.not_empty``     -16.3 ps   the lookup arbiter's grant is a
through the lookup arbiter's                   register, set from the queues'
select (86 loads) into                         next flags and the next
``u_slice1``'s lookup pins                     round-robin state
=================================== ========== ===============================

The grant register equals the grant that the queue flags and the round-robin
bit gave before, in every cycle, which an assertion in the arbiter checks.
The arbitration order and the cycle at which each lookup reaches its slice
are unchanged, and ``hit_stream`` gives 1.9973 translations per cycle. The
top's 16 bench items, coverage and mutants pass on the changed RTL.

The twelfth and thirteenth builds (run records "Twelfth build: make signoff
at one commit" and "Thirteenth build: make signoff at 08dda8e") were made
from that RTL, commit be7aa1f, and their timing misses were worked on in the
flow and the ECO alone. Two failing tests gave the reasons for the next top
changes, which the fifteenth build carries:

=================================== ==================== =====================
failing test                        fault                change
=================================== ==================== =====================
bench ``test=miss``, a stray fill   the walk's own fill  the ``miss_`` hand-
taken one edge before its walk's    is dropped too, and  shake's set of
``miss_`` handshake                 its entry is lost    ``walk_out`` takes
                                                         priority over the
                                                         stray's clear
``make reset-race``, ``cfg_rst_n``  the ``clk`` side     the ``held_*``
reaching ``request_level`` one      repeats the previous enable no longer
edge after the ``held_*`` enable    access               reads ``cfg_rst_n``
=================================== ==================== =====================

The bench's 12 runs pass on the changed RTL, and ``hit_stream`` is unchanged.
