Josselin-ATC model checking
===========================

The invalidation protocol and the miss, merge and fill rules of ``atc_slice``
are checked with two Murphi models before the slice RTL is written. The message
model treats the top, two slices and the walker as parties that exchange
messages in any order. The pipeline model follows one slice set cycle by
cycle, from the slice input register to the output queues, with every table
that the slice keeps. Both follow the specification (Josselin-ATC
specification, sections "Misses and merges", "Fills" and "Invalidation").

Running the models
------------------

``make -f model/murphi/model.mk model`` runs both models and every variant that
must fail. The models are checked with rumur 2025.02.02 (Debian package
``rumur``), whose verifiers are compiled with ``cc -std=c11 -O2 -mcx16`` and run
on 4 threads. A run that passes must end with "No error found". A variant must
stop with its own error message. Anything else, including a time-out of 300 s,
fails the target. The target is not part of CI. Logs, verifiers and the
counterexample traces are written to ``build/murphi``.

=============== ========== ========== ======= ============================
model           states     rules      seconds result
=============== ========== ========== ======= ============================
message model   3,010,985  12,231,591 143     no error, liveness holds
pipeline model  7,352,586  15,481,162 159     no error, liveness holds
=============== ========== ========== ======= ============================

About 100 s of each run is the liveness check, which starts once the state
space is complete. The 27 runs that must fail take a few seconds together, and
the verifiers are compiled four at a time, so the whole target takes about
six minutes (353 s on the last run).

Message model
-------------

The message model (``model/murphi/atc_messages.m``) has two ports, two
slices, one region with two pages, two walk entries and three request slots per
slice. Page A hashes to slice 0 and page B to slice 1. Each step is one message
handled by one party:

- A request reads the region table (generation, epoch) and goes to its slice.
  Reads are blocked while a generation wrap holds the region stages.
- The slice hits when its way for the page is valid with the lookup's
  generation. A miss merges into a WAIT or FILLING entry of the same page and
  generation, or takes a free entry and sends one walk.
- The walker answers each walk once, in any order. A fill for a marked entry
  goes to ANSWER at once, any other to FILLING and then installs.
- An entry in ANSWER answers its slots one at a time, and each answer later
  leaves its port as a response.
- Software changes the page table of the region and writes ``INV_CMD``. The
  bump raises the generation, flips the epoch and broadcasts to both slices,
  which mark their WAIT entries when the broadcast arrives. The invalidation
  completes when the older-lookup counters of both ports are zero.
- On a wrap the region stages are held until both counters are zero, both
  slices scrub, and only then is generation 0 written and the epoch flipped.

A frame is named by the page table version that the walker read. Every lookup
records the number of generation changes made before its region read, which is
the oldest version that it may be given.

The checks are these:

- Ownership. A used slot names a live entry and a waiting request, a waiting
  request owns exactly one slot in its own slice, a live entry has a slot, a
  walk is outstanding exactly while its entry waits, and one page and
  generation has one pending walk at most.
- Data. No response carries a frame older than the version that its lookup
  needs.
- Order. When an invalidation completes (or a wrap releases), no lookup that
  read the region table before it is still in flight. The counters always
  equal the lookups in flight of each port and epoch.
- Messages. A fill for an entry that is not waiting, and an answer for a
  request that is not waiting, stop the run.
- Deadlock. Rumur's stuttering check, and a liveness property: from every
  state a state with no request in flight and no invalidation running can be
  reached.

Pipeline model
--------------

The pipeline model (``model/murphi/atc_slice_pipe.m``) holds one set of one
slice. One rule is one rising edge, and between edges the walker may present
a fill, the return arbiter may take a response, and software may change the
page table and bump the generation. Every edge does the following, all from
the state before the edge:

========== ===================================================================
edge       work
========== ===================================================================
e5         slice input register takes the read slot, the write slot, or a
           lookup presented while ``lkp_ready`` of its port is 1
e6         lookup: tag read and compare in four ways; read slot: both tag rows,
           victim choice; write slot: tag row written
e7         write slot at W+1: its entry leaves WAIT/FILLING for ANSWER
e8         hit: frame read of the hit way; miss: merge or new entry and walk;
           read slot: victim's frame row read; write slot: frame row written
e9         hit into the port's output queue
any        one answer into unreserved room; fill taken when the fill register
           is free
========== ===================================================================

The tables are the four tag ways in two rows, the four frame ways in two rows,
two walk entries, three request slots, an output queue of one response per
port, the fill register and the round-robin counter. A tag row or frame row is
always written whole, with the partner way as it was read by the read slot.
Ways 1 to 3 start out either empty or all holding pages of other regions, so
that the round-robin victim is reached early.

``lkp_ready`` of a port is registered from the state after the edge. It is 1
when no read or write slot enters at the next edge, free entries and free slots
both exceed the lookups at e5 to e7, and the port's queue has room for every
lookup of that port inside the slice.

The checks are these:

- Frames. A hit returns exactly the frame that was installed with the tag it
  hit (design review R1 and R2), of its own page and not older than its
  generation. Outside a fill every valid tag has its frame in the frame
  macro. A set holds a page and generation in one way at most, and no two
  ways hit.
- Ownership and one response. A lookup is in exactly one pipeline stage, slot
  or queue. A used slot names a live entry, and a live entry has a slot. An
  answer must find its lookup waiting.
- Resources. A miss always finds a free entry and a free slot, no output queue
  overflows, and no lookup is presented while a fill slot enters.
- No redundant walk. A miss never sends a walk for a page and generation that
  the set already holds.
- Deadlock. The stuttering check, and a liveness property: from every state a
  state with every lookup answered can be reached.

Findings
--------

- The old merge rule (region, page and size, without the generation) fails in
  both models. A lookup made after a bump merges into a walk started before
  it and is answered with the frame that the walker read before the page
  table change. The no-install mark does not help, because a marked entry
  still answers every merged slot with its frame. The default rule compares
  the generation, and both models pass with it.
- A wrap needs both the drain and the scrub. Without the scrub a lookup of the
  new generation 0 hits a translation installed before the wrap. Scrubbing
  before the drain lets the invalidation complete with an older lookup in
  flight.
- The no-install mark is not needed for correct frames. With the mark removed
  the message model passes with 1,290,275 states (55 s) and the pipeline model
  with 6,349,514 states (147 s). These runs, and the one for the next point,
  are made by ``run_models.py --findings``. The mark stays because it keeps
  dead translations out of the ways. It does not cover an older lookup that
  misses after the bump, which starts an unmarked walk of the old generation
  that installs.
- The entry must stay matchable through the merge decision at W+1. If it
  leaves at W, the lookup that read the tags at W-1 misses on the old tag and
  sends a second walk for a page that the set now holds. Nothing in the model
  needs it to stay matchable longer, because later lookups read the new tag.
- A fill never finds its own page and generation in the set, so with the
  victim matched as for a hit, the first victim choice ("the way that already
  holds the page") is never taken. A page and generation is walked only while
  the set does not hold it, which the no-redundant-walk check confirms. With
  an error in that branch the pipeline model still passes (7,352,586 states).
  The choice only matters if a miss could fail to merge. Either the victim is
  matched without the generation, which makes a fill replace the older
  generation's way of its page, or the choice can go, leaving the lowest
  invalid way and the round-robin counter. Until then a bench cannot reach
  that branch of the RTL.
- R1 and R2 are confirmed. Without the write-back of the partner frame, a hit
  on the partner way returns unknown bits. With the frame written at W instead
  of W+2, a lookup that read the old tag at R+1 reads the new page's frame.

Decisions
---------

These points are not fixed by the specification, and the models take them as
follows.

- ``lkp_ready`` is registered from the state after the edge, as above. A ready
  computed from the state before the edge must count the lookup taken in that
  cycle as one more lookup inside. Such a ready accepts a subset of what the
  model accepts, so the model covers it.
- The fill register is held from the accepted fill until the write slot writes
  the frame row at W+2, and the next fill is accepted at the following edge.
  Fills can then be taken 8 cycles apart, well above the 0.05 fills per cycle
  of full load.
- Each entry keeps its fill's frame until it is freed, so the answers of one
  entry do not hold back the next fill.
- The way that "already holds the page" is matched on region, generation,
  size and page, the compare of a hit, as the slice RTL does. One page can then
  sit in two ways of different generations until the round-robin counter
  evicts the older one.
- The miss decision at e8 sees the walk entries as they were before the edge.
  An entry freed at an edge can be taken from the next edge on.
- Answers go one per cycle, lowest slot first, into the port's queue when its
  occupancy, the lookups of that port inside the slice and a lookup of that
  port taken in the same cycle leave room. The queue takes a hit from e9 and
  an answer in the same cycle.
- The walker reads the page table when it takes the walk, which is the oldest
  version it could return.
- The bump reaches each slice after any delay, and completion does not wait
  for it.

What the models leave out
-------------------------

The message model first had two requests per port, ingress faults, walker
faults and evictions by other pages. It passed 16 million states in five
minutes without finishing, so it was cut down to:

- three requests (two tags on tx, one on rx), one region, generations 0 and 1
  (every second invalidation wraps) and at most three invalidations
- one page per slice, so two pages never compete in one slice's miss queue
  (the pipeline model covers that)
- no faults at ingress or from the walker (a walker fault takes the same path
  as a marked entry), and no evictions by other pages

The pipeline model first had two tags per port and passed 21 million states in
three minutes. Ways 1 to 3 first started out holding any number of other pages,
which took it past five minutes once the victim was matched on the generation.
It is cut down to:

- one set, two pages, ways 1 to 3 either all empty or all holding other
  pages, two tags on tx and one on rx, two walk entries, three slots and one
  output queue entry per port, one invalidation and no wrap
- no crossbar arbitration or virtual output queues: any lookup may be
  presented while ``lkp_ready`` of its port is 1
- no walker faults, page permissions, IOVA merging or scrub slots

Neither model has resets, register-port table writes, clock gating or the
init sequence. The liveness properties show that every state can drain, not
that a port is never starved under a fair arbiter. The real sizes (12 walk
entries, 16 slots, 8 queue entries, 16-bit generations) are not reached, so
the rules are checked at their smallest colliding size only.

Checks seen to fail
-------------------

Each check was made to fail once by a change to the model. These runs are
part of the target and must stop with the named error.

========================================= =============================================== ===============================================
run                                       change                                          error
========================================= =============================================== ===============================================
messages_merge_any_generation             merge without the generation                    response carries an older frame
messages_wrap_without_scrub               no scrub on a wrap                              response carries an older frame
messages_scrub_before_drain               scrub without waiting for older lookups         invalidation completed before an older lookup
messages_counter_not_counted              region read does not count the lookup           counters match the lookups in flight
messages_slot_kept_after_answer           answer keeps its slot                           used slot names a waiting request
messages_slot_taken_twice                 a miss takes every free slot                    a waiting request owns exactly one slot
messages_entry_never_freed                the last answer does not free the entry         a live entry has a slot
messages_walk_kept_after_fill             fill leaves the walk outstanding                walk outstanding exactly while waiting
messages_no_merge                         misses never merge                              one pending walk per page and generation
messages_marked_walks_never_filled        walker ignores marked walks                     deadlock
messages_walker_silent                    walker never answers, deadlock check off        liveness
pipe_merge_any_generation                 merge without the generation                    response frame older than the lookup
pipe_partner_not_written_back             partner frame not written back                  hit returns a frame not installed with its tag
pipe_partner_frame_invariant              the same, with the frame invariant              valid tag has its frame outside a fill
pipe_frame_written_at_w                   frame row written at W                          hit returns a frame not installed with its tag
pipe_merge_ends_at_w                      entry leaves merging at W                       walk sent for a page the set holds
pipe_could_miss_without_e7                stall rule counts e5 and e6 only                miss with no free entry or slot
pipe_answer_ignores_reservations          answer room ignores lookups inside              output queue overflow
pipe_ready_ignores_write_slot             ``lkp_ready`` ignores the write slot            lookup presented while a write slot enters
pipe_slot_kept_after_answer               answer keeps its slot                           used slot names a waiting lookup
pipe_response_not_queued                  e9 does not move the lookup to the queue        a lookup is in one place
pipe_no_merge_victim_ignores_page         no merges, no victim by page, no walk check     one way per page and generation
pipe_fill_presented_twice                 walker presents one walk twice                  fill presented only for a waiting entry
pipe_marked_walks_never_filled            walker ignores marked walks                     deadlock
pipe_walker_silent                        walker never answers, deadlock check off        liveness
========================================= =============================================== ===============================================

Two more runs stop on an invariant written to fail, to give the testbench a
trace of a decision: ``witness_two_walks_one_page`` and
``witness_page_in_two_ways``.

Test cases
----------

Each counterexample and each witness is written as a short trace in
``tests/cases/murphi``, with the expected outcome on the last lines. Message
traces list steps in order. Pipeline traces count slice clock edges from the
edge at which the first lookup enters the input register, and a dash marks an
event between edges.

=================================== ===============================================================
trace                               bench case
=================================== ===============================================================
merge_any_generation_messages       lookup after an invalidation, walk of the old generation pending
merge_any_generation_pipe           the same at cycle level, with the fill arriving after the bump
wrap_without_scrub                  generation wrap with the page cached before the wrap
scrub_before_drain                  wrap while a lookup of the current generation is in flight
partner_not_written_back            fill into a set whose partner way is valid, then a hit on it (R1)
frame_written_at_w                  lookup of a set around a fill that replaces its way (R2)
merge_ends_at_w                     second lookup of a pending page reading tags at W-1
two_walks_one_page                  one page walked in two generations
page_in_two_ways                    one page cached in two ways of two generations
=================================== ===============================================================
