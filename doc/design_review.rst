Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Findings R1 to R11 come from that round. A second
reading of the plan gave P1 to P6. Each row names the test or run that covers
it and its state on the design as it stands. The state names the run that
showed it.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run, state
   * - R1
     - A fill into way 1 of a frame row rewrites way 0's frame, since the
       macros have no write mask, while way 0's tag stays valid.
     - high
     - The fill reads the victim's frame row and writes the merged row. One
       fill at a time per slice.
     - Bench ``test=miss`` (fill beside a valid partner way, then partner
       hits). Murphi pipeline model. State: both pass; the model's variant
       without the write-back fails as it must.
   * - R2
     - A lookup reads tags, a fill writes that way before the lookup's frame
       read, and the lookup returns the new page's frame for the old page.
     - high
     - Read slot and write slot three cycles apart, each using the tag macros
       at e6 and the frame macro at e8 of its own position.
     - Murphi pipeline model. Bench ``test=miss`` (back-to-back lookups of one
       set around a fill). State: both pass; the model's variant writing the
       frame at W fails as it must.
   * - R3
     - The ingress can't stall, so table outputs are lost when two ports
       collide on a slice, on table writes and on invalidations.
     - high
     - Table outputs registered and held, the pipe stalls as a whole, ready
       from a skid buffer.
     - Bench ``test=random`` and ``test=workload`` with slice conflicts, table
       writes and invalidations, and ``test=stall``. Scoreboard counts every
       response. State: passes.
   * - R4
     - Hits, fill answers and faults meet on one response port with no ready,
       and a response is lost.
     - high
     - Slice output queues with reservation, a fault queue per port and a
       round-robin return arbiter.
     - Bench ``test=miss`` (faults among hits, a fill answering many merged
       requests while hits stream, four slices' fills answering one port
       together while faults stream). State: passes, also with the holding
       registers that now give each slice its ready from a register.
   * - R5
     - The miss queue fills while lookups that may miss are still inside.
       Merges to one page are unbounded.
     - high
     - Separate pools of walk entries and request slots, and the slice stops
       taking lookups while free entries or slots are no more than the lookups
       inside it.
     - Bench ``test=miss`` (walker held until every queue is full, 64 requests
       to one pending page). State: passes.
   * - R6
     - One register per port ahead of the slices gives 1.75 translations per
       cycle on uniform pages.
     - high
     - A two-entry queue per port for each slice.
     - Bench ``test=hit_stream``, FIGURE ``hit_translations_per_cycle`` (goal at
       least 1.98). State: 1.995, passes.
   * - R7
     - Root gates closed during reset and init leave slice flops unreset and
       the tag macros uncleared.
     - high
     - Root gates held open from the first edge of a reset until init ends
       (through the init flag, so that the enables stay off the reset tree).
       Init and scrubs count as busy.
     - Four-state reset simulation, gate-level runs from random starts, bench
       ``test=reset``. State: the bench run and the four-state simulation of
       both levels' RTL pass. Gate-level runs from random starts passed in the
       slice's sign-off run; the top's wait for its routed netlist.
   * - R8
     - A walk from before ``rst_n`` or before a generation wrap installs a
       wrong or stale translation under a reused entry.
     - high
     - The walker drops walks on ``rst_n``. Fills naming a free entry are
       dropped and counted. Invalidation marks pending walks. Wrap scrubs
       first.
     - Bench ``test=miss`` (fill for a free entry), ``test=invalidate`` (walks
       pending, wrap with walks pending). State: passes. The walker arbiter
       also drops a fill whose walk it has not handed to the walker, a case
       that this bench run found. The slice's own drops, which the top never
       causes, are driven at the slice's ports by ``make sim-slice-fill``
       (passes at ``MISSQ_DEPTH`` 8 and 16).
   * - R9
     - The fakeram Liberty charges clock energy on every edge, and the fill
       raises the tag rate, so the macro current doubles.
     - high
     - SRAM wrappers gate the macro clock with the enable. IR split 2.6% top
       and 0.4% partition.
     - ``signoff run`` ir at both levels and the IR-sum script. State: with
       the M5 straps doubled, the third routed slice drops 0.147% (VDD) and
       0.159% (VSS) against its 0.32% share and passes (run record "Slice:
       third pass to GDS"). The seventh top build drops 1.953% against its
       2.08% share, and the sum at 1.25 times full load is 2.624% (run
       record "Top: seventh build"). Both pass.
   * - R10
     - A macro output followed by a 48-bit and a 52-bit add in one cycle.
     - medium
     - Both table outputs registered. The adds start from registers.
     - Placed timing at SS of the ingress pipe. State: -26.8 ps at the placed
       top (run record "Second placement of atc_top"), within the trial's
       -45 ps.
   * - R11
     - Root gates, partitions and SRAMs on the macro tree put partition flops
       85 ps after the top's and SRAMs 150 ps before them.
     - medium
     - Skew budget 30 ps partition, 40 ps top, 30 ps boundary. SRAM clock pins
       on the register tree.
     - Flat skew and timing script. State: SRAM pins and their gates are
       taken off the tree and joined after it, and a balance step evens the
       branches, at the top ahead of each root gate. The third routed slice
       reads 49.8 ps of clock skew (over its 30 ps share) and 22.2 ps of port
       register skew. Flat skew of the seventh top build with the ECO slice
       is 86.4 ps and passes, though the top's own share (86.4 ps) is over
       its 40 ps budget and the boundary is 8.5 ps. Flat timing is -33.8 ps
       (run record "Top: seventh build").

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run, state
   * - P1
     - A lookup after an invalidation merges into an older walk (merge on
       region and page only) and receives the frame that software has
       remapped.
     - high
     - The walk entry keeps the generation, and a miss merges only on region,
       generation, size and page.
     - Murphi message model (old merge rule as a failing variant). Bench
       ``test=invalidate``. State: both pass.
   * - P2
     - A merged write gets the result of a read's walk (the slot keeps only
       port and tag), and cached entries serve every access type.
     - high
     - The walker returns page permissions whatever the access. Each lookup
       and slot keeps its access, checked in the slice (PAGE_PERM).
     - Bench ``test=miss`` (read miss and merged write on a read-only page).
       State: passes.
   * - P3
     - For pages above 4 KiB the engine can't form the physical address from
       the frame alone.
     - high
     - Lookups and slots carry IOVA bits 29:12, merged into the frame below
       the page size. Bases are 4 KiB aligned.
     - Bench ``test=miss`` (64 KiB, 2 MiB and 1 GiB pages with unaligned
       offsets). Python model tests. State: both pass.
   * - P4
     - One output queue per slice for both ports gives about 1.75 translations
       per cycle, since a head of the wrong port blocks the other.
     - high
     - An output queue and response pins per port in each slice.
     - Bench ``test=hit_stream``. State: 1.995, passes.
   * - P5
     - Entries installed during the wrap scrub by a late fill survive and
       match again after 65,536 more invalidations.
     - high
     - On a wrap, hold both region stages, wait until every lookup in flight
       has responded, then scrub, write generation zero and release.
     - Bench ``test=invalidate`` (wrap with walks pending, through
       ``TEST_CTRL``). Murphi message model. State: both pass; the model's
       variants without the scrub or with the scrub before the drain fail as
       they must.
   * - P6
     - A request that crosses a page boundary gets one frame and no fault.
     - high
     - A PAGE_CROSS fault at e4. Bases 4 KiB aligned, and engines split at 4
       KiB boundaries of the offset.
     - Bench ``test=miss``. Python model tests. State: both pass.

Changes after the plan
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run, state
   * - C1
     - The first placed top missed 909 ps by 235 ps on paths from the e3
       registers through the IOVA add, the hash and the queue push into the
       root gate enables and the queue entries' clock gates.
     - high
     - The add and the push take a cycle each, which uses the spare edge of
       the latency budget (hit 12 edges, fault 7). Root gates open from
       registered queue state.
     - Bench ``test=latency`` (FIGURE ``hit_latency_cycles``, at most 12) and
       ``test=hit_stream``. The next top placement. State: latency 12 and
       1.995 per cycle pass; the top placed again at -26.8 ps.
   * - C2
     - A root gate is clocked one partition latency ahead of the registers
       that it gates. An enable made as an OR of registers spread over the
       spine (queue flags, fill capture, invalidation state, the slice's busy
       copy) missed by 8.6 ps (eighth build), and a late ``lkp_ready`` reached
       the queues' entry clock gates through the push (-29.9 ps, ninth build).
     - high
     - Each root gate enable is one register beside its gate, set a cycle
       ahead of the work (a lookup as it leaves the hash). A push into a full
       queue whose head leaves is stored a cycle later from the spill
       register.
     - Bench ``test=wake`` (first lookup into each idle slice at exactly 12
       edges, lookups, fills and invalidations at every gap across a closing
       gate), ``test=hit_stream``, ``test=latency`` and the RTL's gate and
       queue assertions. A reading of the change against the requirements and
       the specification found the fault queue's push still built through the
       slice queues' room, which was then rewritten. The next top sign-off
       and flat timing for the enable paths. State: the bench's 12 runs pass
       on RTL, mutants 96.7% and 95%; ``test=wake`` fails with the wake term
       taken out of the enable. Tenth build, sign-off's timing at SS: each
       root gate enable comes from its own register alone, worst +33.4 ps,
       and no ``lkp_ready`` reaches a clock-gate enable; the build stopped
       in its final report (enable registers placed off the grid), so it is
       not signed off. Eleventh build, with each ingress pipe's stall taken
       from its own registered copy of the table flags and a registered
       scrub wake-up: no root gate enable, table flag or invalidation state
       is among the failing setup paths; the worst is a queue head's
       ``not_empty`` through the lookup arbiter's select into slice 1's
       lookup pins (-16.3 ps).
