Gumala-CIE protocol models
==========================

Two Murphi models check the parts of the engine where requests meet on one
resource: the release protocol between the tree manager, the slices and the
traffic manager (``formal/release.m``), and the slice pipeline around the
pending-update buffer (``formal/pipeline.m``). Both are kept at the
smallest size at which the requests collide. Every rule that the models
needed and the interface specification did not state is listed under
`Rules for the specification`_, and every counterexample has a directed
test in ``tests/cases/``.

You run both models with ``make model``. It needs ``rumur`` (Debian package
``rumur``), generates C with 4 threads and compiles it with
``cc -O2 -mcx16``. Each run has a limit of 300 s, and a run that errs or
times out fails. Logs are in ``build/model/``.

Release protocol model
----------------------

The model holds the tree manager (queue states and generations, the tree
table, drain tracking per slice, the command unit), two slices (tree
state, generation and assignment bit per tree, the learn register, one
flow-table entry, one learn waiting in the buffer, a command and an
acknowledgment register), and the traffic manager of one egress port (the
isolation queues as ordered channels, one normal queue per slice, the
start-of-isolation rule and the final-marker hold). Each slice sends one
flow. A packet carries its rank in its flow, so the traffic manager can
check order when it sends a packet.

Every rule of the specification's Release, Core reset and purge, and
Scheduling rule sections is modelled: activate with learn 1 or 0, a local
root that moves downstream, install, drain, check with status 1 and 2,
purge, markers with generation and sender, final markers, drain sent again
on a timeout, tree index reuse with generations, and a core reset at any
time, during which returning markers are lost. The tree manager sends one
command at a time, and the slices take commands, send markers and answer in
any order. A message that the receiver's state does not expect stops the
model.

The model runs at two sizes. The file's own size exercises index reuse,
resets and unbounded timeouts on one queue; the second, made by
``model.mk``, has two trees live on two queues of one port.

==============================  =================  ====================
Parameter                       ``release``        ``release_queues``
==============================  =================  ====================
Slices, trees                   2, 2               2, 2
Isolation queues, depth         1, 4               2, 3
Slices that send packets        2                  1 (slice 0)
Packets of a flow in queues     2                  2
Queue and tree generations      2 bits each        2 bits each
Overdue events in a run         any number         at most one
==============================  =================  ====================

It checks:

- ownership: a hit names a tree and generation that the tree manager holds
  and that owns the queue, and a queue is never freed or given to a new
  tree while it holds a packet;
- order: no packet leaves the traffic manager ahead of an earlier packet of
  its flow;
- unexpected messages: an acknowledgment that the command unit does not
  await, a marker of the current generation that the queue does not await,
  and a command that the slice's tree state does not allow;
- progress: every marker that the tree manager awaits is queued or its
  command is still in flight, the command unit waits only for commands in
  flight, and the traffic manager's holds never block every queue.

Rumur's liveness check did not finish within the time limit even on an
earlier, smaller form of the model, so progress is checked by the
invariants above. Because a slice's part of a release moves
only forward (marker, check, final marker) and only a timeout sends it
back, steady traffic cannot keep a release from finishing: traffic after
the check goes to the normal queue behind the final marker.

Slice pipeline model
--------------------

The model holds one set of the flow table cycle by cycle: two ways (both
replicas are written together, so one copy stands for them), the
pending-update buffer, and per lane the read stage (one-hot buffer select),
the hit register and the write register, whose writes enter the buffer one
cycle after the decision. It has the slot limiter (one slot in four
cycles, chosen a cycle ahead), the learn limiter (one learn in four
cycles), learns, refreshes, scrub reads and writes, installs, the tree
state of one tree index with its generation, and the two entries reserved
for installs. Tree-state commands and the scrub timer act at any clock
edge.

==============================  ===========================================
Parameter                       Value
==============================  ===========================================
Sets, ways, lanes               1, 2, 2
Flows                           2
Buffer                          3 entries, 2 reserved for installs
Age                             saturates at 1
Tree generation                 1 bit
==============================  ===========================================

It checks:

- data: every lookup reads, for each way, the newest write that entered
  the buffer before its search, from the buffer or the SRAM;
- ownership: no learn, install or scrub replaces a live entry, and no
  refresh or scrub age write restores data that a newer write replaced;
- no flow has two live entries in the set;
- generation reuse: when the index is activated again, no entry of the
  generation that it reuses is left in the table or the pipeline;
- progress: an install repeats its lookup at most twice before it is
  acknowledged, and a tree-state command is taken in any cycle, whatever
  the buffer holds.

Results
-------

Measured with ``make model`` on the project machine (4 threads), with the
models of commit 0dd4ba6:

===================  ==========  ============  ======  ======
Model                States      Rules fired   Time    Result
===================  ==========  ============  ======  ======
``release``          6,946,930   58,335,410    89 s    pass
``release_queues``   11,395,613  72,741,385    151 s   pass
``pipeline``         7,479,939   33,126,785    96 s    pass
===================  ==========  ============  ======  ======

Each fix for a counterexample was checked by taking it out again: the
model then fails.
The guard of the queue generation fails ``release`` through a purge that
is overdue four times, and the extended final-marker hold fails
``release_queues``. The rule that a free queue is given to a new tree only
with no marker outstanding is not needed at these sizes. It is kept,
because freeing a queue advances its generation as a timeout does.

What the models leave out
-------------------------

The release model leaves out congestion detection, CIMs, root timeouts,
branch masks and flow reports: trees are activated, follow their root and
are released at any time. It has one egress port and one traffic class.
An install reaches only the slice whose flow it names. A marker enters
the traffic manager when the slice takes its command, behind every
assignment decided before, and a marker returns to the tree manager when
it leaves the head of its queue. The scrub epochs are replaced by their
effect: an index is reused only with a generation that no entry or waiting
learn holds, and the entries of an index that the tree manager has freed
are removed at once. The two-queue size has traffic on one slice and at
most one timeout, so that it stays within the time limit.

The pipeline model leaves out the other 255 sets, the hash and signature
compare (a flow is a name), the role, queue and egress fields of an entry,
markers and the output path, reports and drop counters. Ages saturate at 1
instead of 3 and the buffer has 3 entries instead of 8 to 24; the refresh
and the scrub's aging meet the same way at any width, and the collisions
need at most one unreserved entry. Tree-state commands have no
acknowledgment latency and the tree manager sends one install at a time.
Both lanes of a port enter the model in the same cycle. At the top the
west port keeps them together in one buffer entry a port, and the top
testbench checks the lane order at the pins.

Generations are held relative to the current one in both models (the
current generation is always 0 and advancing it shifts every stored copy).
This merges states that differ only in the absolute count and leaves the
wrap of a 2-bit field unchanged.

Counterexamples
---------------

========================================  ===================================  ==============
Test                                      What the model showed                Cause
========================================  ===================================  ==============
``release_reset_during_purge``            A purge marker from before a reset   specification
                                          completes a later purge, and a
                                          drain marker behind it is taken as
                                          current
``release_generation_wrap``               Four timeouts bring the queue        specification
                                          generation back onto a marker still
                                          queued
``release_drain_after_final``             Drain sent again to a slice that     specification
                                          had freed the tree (unexpected
                                          message)
``release_install_behind_final``          An install moves a flow to another   specification
                                          isolation queue ahead of its
                                          packets behind a final marker
``release_overdue_during_check``          A timeout during a check makes its   specification
                                          final marker stale, and the part
                                          waits for another timeout
``pipeline_install_overwrites_learn``     An install overwrites a flow         specification
                                          learned after its lookup
``pipeline_learn_duplicate``              Lane 1 learns a flow that an         specification
                                          install wrote into the other way
``pipeline_write_slot_in_window``         An entry leaves the buffer before    specification
                                          a lookup that searched before it
                                          makes its entry check
``pipeline_reuse_with_pending_clear``     The reuse check read an SRAM copy    model
                                          that a buffer entry hides
========================================  ===================================  ==============

Rules for the specification
---------------------------

These rules were decided while the models were written. Each one holds in
the passing runs above.

Release and purge:

- The tree manager counts, for each queue and generation, the markers it
  has asked for and not yet seen return: one for each slice addressed by a
  drain, one for a check (given back on status 1) and one for a purge. A
  timeout never advances a queue's generation onto a generation with
  markers outstanding; the tree manager waits for them instead. A free
  queue is given to a new tree only when none of its markers is
  outstanding.
- ``rst_core_n`` is asserted again only after ``STATUS.core ready`` has
  risen following the previous core reset, or while the traffic manager's
  isolation queues hold no marker of the engine (as at power-up). A reset
  during a purge can leave a purge marker in a queue that no generation
  tells apart from the next purge's.
- During a purge, a purge marker of the current generation completes it
  only after the purge command has been sent. Drain and final markers that
  return during a purge are stale and are not counted against the
  outstanding markers.
- After a final marker, the traffic manager holds every later packet from
  that slice to that egress port, in a normal queue or in another
  isolation queue, until the final marker has left its isolation queue.
- A marker timeout takes effect only while no command for the queue is
  outstanding. The timer restart at every command gives this, because
  ``MARKER_TIMEOUT`` is at least 16 cycles and a command is acknowledged
  within 9. The timer also restarts at every returned marker of the queue.
  The model takes a timeout at any time and has no timing, so whether a
  release or purge under long pauses ends, also with runs shorter than the
  markers queued (the timeout's doubling), is left to the testbenches (the
  top's markers run and the tree manager's release run).
- A drain for a tree that the slice has freed after a status 2 leaves it
  free. The slice answers it with a drain marker of the command's
  generation, and the check that follows gets status 1. Setting the tree
  draining again would make its entries live again, and a flow learned
  meanwhile into the other way for a second tree would return behind the
  final marker, because way 0 wins when both hit. The model holds one
  entry per slice and cannot show that case; the slice testbench's
  directed run and the top testbench's markers run do.
- The tree manager treats a slice as awaiting its drain marker from the
  cycle in which it sends the drain, because the marker can return before
  the acknowledgment.
- A marker of the current generation that the queue does not await never
  occurs. Counting and ignoring applies to older generations and to drain
  and final markers during a purge.

Slice pipeline:

- A learn is dropped when any entry of its set entered the buffer after its
  search, whatever the way. The check by set and way stays for refresh and
  scrub writes.
- An entry that enters the buffer at edge *e* is chosen for a write slot
  no earlier than cycle *e* + 1, so it is written no earlier than cycle
  *e* + 2. It is then still in the buffer when every lookup that searched
  before it makes its entry check, three cycles after its search.
- An install looks its set up again when any entry of the set entered the
  buffer after its search. In the model this happens at most twice for one
  install.
- With the two reserved entries, an install always finds room, because the
  tree manager sends one install at a time.
- Lane 1's choice of the other way matters only when lane 0's learn is
  dropped, because the learn limiter lets in one learn in four cycles.
