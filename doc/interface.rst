Josselin-ATC interface
======================

Every port of ``atc_top`` is synchronous to ``clk`` except the register port,
which is synchronous to ``cfg_clk``. A handshake transfers on a rising edge at
which both valid and ready are 1. A request or fill may be withdrawn or changed
while its ready is 0. Only the values at the transfer edge count. Widths and
field layouts are those of the specification (Josselin-ATC specification,
sections "Translation" and "Entry formats").

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ============================================================
port           dir   bits  description
============== ===== ===== ============================================================
clk            in    1     1.1 GHz main clock (909 ps); 100 MHz in ``shift``
rst_n          in    1     reset of the ``clk`` domain, asserted low, asynchronous
                           assertion, at least 4 ``clk`` cycles
cfg_clk        in    1     200 MHz register-port clock, asynchronous to ``clk``
cfg_rst_n      in    1     reset of the ``cfg_clk`` domain, at least 4 ``cfg_clk`` cycles
scan_en        in    1     scan shift enable, every clock gate passes, 0 in functional operation
test_mode      in    1     1 in scan modes: reset synchronizers bypassed
scan_in        in    21    chains 0 to 3 top ``clk``, 4 top ``cfg_clk``, 5 + 4s + c slice s chain c
scan_out       out   21    chain outputs, same order
============== ===== ===== ============================================================

Requests (``tx_req_``, ``rx_req_``, north)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ==================================================
port             dir   bits  description
================ ===== ===== ==================================================
\*_req_valid     in    1     request present
\*_req_ready     out   1     register output, 0 during reset and init
\*_req_endpoint  in    8     endpoint table index
\*_req_offset    in    48    byte offset in the endpoint's window
\*_req_length    in    16    bytes; zero faults
\*_req_access    in    8     bits 3:0 read, write, atomic, execute; 7:4 ignored
\*_req_tag       in    16    returned with the response
================ ===== ===== ==================================================

Responses (``tx_rsp_``, ``rx_rsp_``, north)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ==================================================
port             dir   bits  description
================ ===== ===== ==================================================
\*_rsp_valid     out   1     one response in this cycle; there is no ready
\*_rsp_tag       out   16    the request's tag
\*_rsp_frame     out   40    4 KiB frame number, low bits merged from the IOVA
\*_rsp_attr      out   16    the page's attributes from the walker
\*_rsp_fault     out   8     0, a fault code of the specification, or the walker's
================ ===== ===== ==================================================

An engine must issue a request only when it has room for the response. Each
request gets exactly one response. Responses to one port may come in any order
and are matched by tag. Two outstanding requests of one port may carry the same
tag, and the engine then can't tell their responses apart.

Walks (``miss_``, south) and fills (``fill_``, south)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ==================================================
port             dir   bits  description
================ ===== ===== ==================================================
miss_valid       out   1     walk request, register output
miss_ready       in    1     walker takes the walk
miss_id          out   6     {slice, entry}; echo it in ``fill_id``
miss_region      out   8     region of the page
miss_vpn         out   40    IOVA bits 51:12 of the page's first byte
miss_size        out   2     page size
miss_access      out   8     the allocating request's access[3:0], zero above
fill_valid       in    1     walk result
fill_ready       out   1     register output, 0 during reset and init
fill_id          in    6     ``miss_id`` of the walk
fill_frame       in    40    frame of the page's first 4 KiB
fill_attr        in    16    bits 3:0 the page's permissions, others passed on
fill_fault       in    8     0, or a code of 0x10 and above (unmapped page)
================ ===== ===== ==================================================

``miss_valid`` and the walk fields hold until the walker takes the walk, or
until ``rst_n`` is asserted. The walker answers each walk with exactly one
fill, in any order. It returns the page's permissions whatever the access type
and faults only for unmapped pages. It must drop every outstanding walk when
``rst_n`` is asserted, and send no fill for them afterwards. A fill whose
``fill_id`` names no pending walk is dropped and counted in ``FILL_DROPPED``.

DMA write-data bus (``dma_in_`` west, ``dma_out_`` east)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ==================================================
port             dir   bits  description
================ ===== ===== ==================================================
dma_in_valid     in    1     beat present
dma_in_data      in    512   write data
dma_in_strb      in    64    byte strobes
dma_in_tag       in    12    transfer tag
dma_in_last      in    1     last beat
dma_out_*        out   590   the same signals, two cycles later
================ ===== ===== ==================================================

Apart from the cycles around ``rst_n`` below, each beat appears at
``dma_out_`` exactly two cycles after it was at ``dma_in_``, and
``dma_out_valid`` follows ``dma_in_valid`` two cycles later. The other outputs
change only with a valid beat and otherwise hold the last beat.
``dma_in_valid`` must be 0 during ``rst_n`` and the first three ``clk`` cycles
after its release, since beats there may be dropped. During ``rst_n`` and the
cycle after, ``dma_out_valid`` is 0, and a beat still in the stages when
``rst_n`` is asserted is lost.

Register port (``cfg_``, south, ``cfg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ==================================================
port             dir   bits  description
================ ===== ===== ==================================================
cfg_req          in    1     level request, held until ``cfg_ack``
cfg_write        in    1     1 write, 0 read
cfg_addr         in    16    byte address, 8-byte aligned (bits 2:0 ignored)
cfg_wdata        in    64    write data
cfg_ack          out   1     one-cycle acknowledge
cfg_rdata        out   64    read data, valid with ``cfg_ack`` (0 for a write)
================ ===== ===== ==================================================

``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` must be stable while ``cfg_req``
is 1. After ``cfg_ack``, ``cfg_req`` may stay 1 for the next access from the
following cycle. The handshake holds for any ratio of the two clock
frequencies. With ``clk`` at 1.1 GHz, an access other than ``INV_CMD`` is
acknowledged within ten ``cfg_clk`` cycles of ``cfg_req``. An ``INV_CMD`` also waits for a running
invalidation, and in a wrap for the scrub (see "Invalidation"). No access is
acknowledged during ``cfg_rst_n``, or during ``rst_n`` and init, except one
that the ``clk`` side completed just before ``rst_n`` fell (Josselin-ATC
specification, section "Reset and initialization"). ``cfg_clk`` must run
during ``cfg_rst_n`` and while an access is pending. It may stop while the
port is idle.

Registers
---------

Addresses are byte addresses of 64-bit registers. Addresses that are not
listed, and bits that a register does not list, read 0 and ignore writes.
Counters are 32 bits, wrap, and clear on ``rst_n``.

============= =============== ====== ============= ==================================================
address       name            access reset         description
============= =============== ====== ============= ==================================================
0x0000        ID              RO     0x41544301    block identifier and version
0x0008        GATE_HOLDOFF    RW     4             [7:0] idle cycles before a slice's root gate closes
0x0010        INV_CMD         WO     \-            [7:0] region to invalidate; reads 0
0x0018        INV_STATUS      RO     0             [0] busy, [1] wrap scrub running, [31:16] completed count
0x0020        FILL_DROPPED    RO     0             fills that named no pending walk
0x0028        TX_REQUESTS     RO     0             requests accepted on tx
0x0030        RX_REQUESTS     RO     0             requests accepted on rx
0x0038        TX_FAULTS       RO     0             tx responses with a nonzero fault
0x0040        RX_FAULTS       RO     0             rx responses with a nonzero fault
0x0048        WALKS           RO     0             walks taken by the walker
0x0050        FILLS           RO     0             fill handshakes, dropped fills included
0x0058        TEST_CTRL       RW     0             [0] generation load: REGION_HI writes take the written generation
0x1000+8e     ENDPOINT[e]     RW     0             endpoint entry e (0 to 255)
0x2000+16r    REGION_LO[r]    RW     0             region entry r, bits 63:0
0x2008+16r    REGION_HI[r]    RW     0             region entry r, bits 127:64
============= =============== ====== ============= ==================================================

Tables
~~~~~~

- A write of ``ENDPOINT[e]`` writes both copies in one cycle and stalls both
  ingress pipes for that cycle.
- A write of ``REGION_LO[r]`` goes to a staging register only. One staging
  register serves all regions, so the ``REGION_LO`` and ``REGION_HI`` writes of
  one region must not be interleaved with those of another. A write of
  ``REGION_HI[r]`` writes ``{hi, staged lo}`` to both copies in one cycle, except
  the generation (bits 115:100), which keeps its stored value. The generation
  changes only by invalidation and clears only by ``rst_n``, unless
  ``TEST_CTRL[0]`` is 1, when the written generation is taken. That bit serves
  bring-up and tests of the generation wrap, and must be 0 in operation.
- Reads of a table return the transmit copy and stall the transmit pipe for a
  cycle.
- After a table write, software must invalidate the region (for a region
  entry, or the region that an endpoint used) before relying on the new
  translation for lookups that may have cached the old one.

Invalidation
~~~~~~~~~~~~

A write of ``INV_CMD`` starts an invalidation of region ``wdata[7:0]`` and is
acknowledged once it has started (the generation is bumped). If one is running,
the write is acknowledged only when that one has completed and the new one has
started. For a generation wrap it is acknowledged after generation zero has
been written, so ``INV_STATUS[1]`` can't be seen through the register port and
reads 0 in practice. ``INV_STATUS.busy`` stays 1 until every lookup that read the region
table before the bump has left as a response. After busy falls, no response
carries a translation cached under the old generation.

Where requests meet
-------------------

================================================ ==========================================================
case                                             outcome
================================================ ==========================================================
tx and rx lookups for one slice in one cycle     round robin; the loser waits in its queue; order free
two lookups of one page, same port               both answered; order of responses free
miss while a walk for the same page is pending   merges (same region, generation, size, page): no new walk
miss after an invalidation of its region         never merges into an older walk; a new walk is sent
lookup of a set while a fill writes that set     sees the old tag and frame until the fill's write slot,
                                                 then the new; both consistent
fill for the page of a pending walk in another   each walk is filled separately; both may install, the later
generation                                       one of the older generation installs nothing if marked
two fills in one cycle at the port               impossible: one fill per cycle
fill that names a free entry                     dropped, counted
table write and lookup of that entry             a lookup reading the table after the write's cycle sees the
                                                 new entry; one in flight keeps the old; order free
register read and write of one register          in the order of the register port; one access at a time
INV_CMD while an invalidation runs               waits (see above)
table write while an invalidation runs           done in the order the accesses reach the ``clk`` side
hits, fill answers and faults on one port        one response per cycle, round robin over sources
``rst_n`` during a register access               access answered after init, with the one exception that
                                                 "Register port" gives
``cfg_rst_n`` during a register access           done in full or not at all; not acknowledged. A request
                                                 still held after the reset is taken as a new access, so
                                                 the access that the reset cut off may be done twice
================================================ ==========================================================
