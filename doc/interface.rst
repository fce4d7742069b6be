Gumala-CIE interface specification
==================================

Gumala-CIE is the congestion isolation engine for four 800G ports of a
lossless switch. It receives two packet descriptors per cycle from each
port's parser, looks every flow up in a flow table, and returns a queue
assignment per descriptor to the traffic manager. Flows that feed a
congestion tree are assigned to an isolation queue of their egress port.
The engine detects congestion from egress depth samples, follows the
tree's root downstream through congestion isolation messages (CIMs), and
frees an isolation queue only after its in-order drain markers have
returned from egress.

This document specifies what you see at every top port and register, the
messages between the levels, and the outcome wherever two requests meet
on one address or resource. It is the reference for the testbench and the
reference model. The plan (floorplan, clocking and budgets) is in the
Gumala-CIE design plan.

Levels and clocks
-----------------

=============  ========================================================
Level          Contents
=============  ========================================================
``cie_top``    Port registers, command and acknowledge crossbar, AHB-Lite
               slave and register block, configuration and status
               crossings, reset synchronizers
``cie_slice``  One port: hash, flow table (four ``fakeram_256x64``),
               pending-update buffer, tree state, queue decision.
               Placed four times, ``port_id`` tied to 0 to 3
``cie_tm``     Tree manager: congestion detection, tree table (one
               ``fakeram7_128x64``), queue allocation, CIM receive and
               transmit, drain tracking, command issue
=============  ========================================================

=============  ==========  ===============================================
Clock          Period      Logic
=============  ==========  ===============================================
``clk_core``   1.176 ns    Everything but the AHB slave and its registers
``clk_fab``    2.5 ns      AHB-Lite slave, configuration registers, status
                           registers; asynchronous to ``clk_core``
=============  ==========  ===============================================

In the ``shift`` mode both clocks run at 10 ns.

Top ports
---------

Index ``2*p+l`` selects port ``p`` (0 to 3) and lane ``l`` (0 or 1).
Bus slices are little-endian: lane ``i`` of ``desc_data`` is
``desc_data[128*i+127:128*i]``.

=====================  =====  ======  ========  ===========================
Port                   Dir    Width   Clock     Description
=====================  =====  ======  ========  ===========================
``clk_core``           in     1                 Core clock
``rst_core_n``         in     1       async     Core reset, active low
``clk_fab``            in     1                 Fabric clock
``rst_fab_n``          in     1       async     Fabric reset, active low
``desc_valid``         in     8       core      Descriptor valid per lane
``desc_ready``         out    8       core      Equal on a port's lanes
``desc_data``          in     1024    core      128 bits per lane
``qa_valid``           out    8       core      Queue assignment valid
``qa_queue``           out    128     core      16 bits per lane
``cim_tx_valid``       out    4       core      CIM to the MAC of port p
``cim_tx_ready``       in     4       core
``cim_tx_data``        out    256     core      64 bits per port
``cim_rx_valid``       in     4       core      CIM from the MAC of port p
``cim_rx_ready``       out    4       core
``cim_rx_data``        in     256     core      64 bits per port
``dep_valid``          in     4       core      Egress depth sample valid
``dep_data``           in     128     core      32 bits per port
``drn_valid``          in     4       core      Returned marker valid
``drn_data``           in     64      core      16 bits per port
``ahb_hsel``           in     1       fab       AHB-Lite slave select
``ahb_haddr``          in     8       fab       Byte address
``ahb_htrans``         in     2       fab
``ahb_hwrite``         in     1       fab
``ahb_hsize``          in     3       fab       Only word transfers (2)
``ahb_hburst``         in     3       fab       Not used
``ahb_hprot``          in     4       fab       Not used
``ahb_hwdata``         in     32      fab
``ahb_hready``         in     1       fab       Bus ready (all slaves)
``ahb_hreadyout``      out    1       fab       This slave's ready
``ahb_hrdata``         out    32      fab
``ahb_hresp``          out    1       fab       Always OKAY (0)
``scan_en``            in     1                 Scan shift enable
``test_mode``          in     1                 Test mode
``scan_in``            in     8                 Scan chain inputs
``scan_out``           out    8                 Scan chain outputs
=====================  =====  ======  ========  ===========================

Every valid/ready pair transfers in a cycle in which both are high. A
valid, once high, may not fall and its data may not change until the
transfer. The engine never holds ``qa_valid`` to wait for the traffic
manager: the traffic manager accepts every queue assignment. Depth samples
and markers have no ready, so the engine accepts one of each per port in
every cycle. The two lanes of a port share one ready, so
``desc_ready[2*p]`` and ``desc_ready[2*p+1]`` always read the same.

Every top input is registered at the top before it is used and every top
output comes from a register at the top. The AHB-Lite inputs are the one
exception: the address phase is decoded into the address-phase register,
and a read's data is selected into the read-data register in the same
cycle, so that reads need no wait state. Every ready output
(``desc_ready``, ``cim_rx_ready``, ``ahb_hreadyout``) is the AND of its
register with the asynchronously asserted reset of its clock domain, so it
falls when the reset pin falls, without waiting for a clock edge.

Scan chain ``k`` of ``scan_in`` and ``scan_out``: 0 to 3 are slices 0 to
3, 4 is the tree manager, 5 and 6 are the top's ``clk_core`` registers and
7 is the top's ``clk_fab`` registers. ``scan_out`` is tied low in the RTL
and is driven by the chains once scan is inserted.

Field layouts
-------------

Descriptor (``desc_data``, 128 bits per lane)

=========  =======  ===================================================
Bits       Field    Meaning
=========  =======  ===================================================
31:0       sip      IPv4 source address
63:32      dip      IPv4 destination address
79:64      sport    Source port
95:80      dport    Destination port
103:96     proto    IP protocol
105:104    egress   Egress port of the engine (0 to 3)
108:106    tc       Traffic class (0 to 7)
127:109    --       Reserved, ignored
=========  =======  ===================================================

Queue assignment (``qa_queue``, 16 bits per lane)

=========  ==========  ===============================================
Bits       Field       Meaning
=========  ==========  ===============================================
15:14      kind        0 normal queue, 1 isolation queue,
                       2 drain marker, 3 purge marker
13:12      egress      Egress port of the queue
11:9       tc          Kind 0: traffic class. Other kinds: 0
11:10      iq          Kinds 1 to 3: isolation queue of the egress port
9:8        qgen        Kinds 1 to 3: queue generation
7:6        sender      Kinds 2 and 3: port of the slice that sent it
5          final       Kind 2: final marker of this slice for the tree
4:0        --          0
=========  ==========  ===============================================

For kind 0 bits 8:0 are zero; for kind 1 bits 7:0 are zero. A descriptor
always gets a kind 0 or kind 1 assignment, on its own lane, in order. A
marker (kind 2 or 3) is not a descriptor's assignment. It is sent on lane 1
of the slice's port in a cycle in which lane 1 has no assignment, and the
traffic manager puts it at the tail of the named isolation queue. In one
cycle lane 0 is ahead of lane 1, so a marker is behind every assignment
that the slice sent before it or with it on lane 0. Descriptors accepted in
one cycle on the two lanes of a port keep that lane order and are assigned
in the same cycle, and no assignment comes ahead of that of a descriptor
accepted in an earlier cycle on the other lane of the port.

Each egress port has eight normal queues (by traffic class) and four
isolation queues (``iq`` 0 to 3). The 16 isolation queues are the pool of
the tree manager.

Returned marker (``drn_data``, 16 bits per port): the marker exactly as
it was sent on ``qa_queue``, given back by egress port ``p`` when it
leaves the head of the isolation queue. Bits 13:12 equal ``p``.

Depth sample (``dep_data``, 32 bits per port): bits 19:0 are the total
depth of the port's normal queues in bytes, bits 31:20 are ignored.

CIM (``cim_tx_data`` and ``cim_rx_data``, 64 bits per port)

=========  =========  ================================================
Bits       Field      Meaning
=========  =========  ================================================
63:62      kind       1 isolate, 2 release, 0 and 3 invalid
61:50      root       Root name of the sending switch
49:48      --         0
47:40      set        Flow's set index (isolate only, else 0)
39:0       sig        Flow's signature (isolate only, else 0)
=========  =========  ================================================

A CIM received on port ``p`` comes from the neighbor behind egress port
``p``: it names a congestion root downstream of that port. A CIM sent on
port ``p`` goes to the neighbor behind ingress port ``p``, the upstream
side of the flows that enter on ``p``. The engine's own root name is
``{switch_id, tree}`` (5 and 7 bits).

Flow hash
---------

Every engine uses the same hash, so that a set and signature in a CIM
name the same flow everywhere. With ``t`` the 104-bit 5-tuple (bits 103:0
of the descriptor):

.. code-block:: text

   a = t[47:0]
   b = t[95:48]
   c = {40'd0, t[103:96]}
   h = a ^ rotl48(b, 19) ^ rotl48(c, 11)
   set = h[7:0]
   sig = h[47:8]

``rotl48(x, n)`` rotates the 48-bit value ``x`` left by ``n`` bits.

Flow-table entry
----------------

Each slice has two ways of 256 sets, and each lane a replica of both ways
(four ``fakeram_256x64``). Every write goes to the same set and way of both
replicas in one cycle.

=========  =========  ================================================
Bits       Field      Meaning
=========  =========  ================================================
63         valid
62:23      sig        Signature
22:16      tree       Tree index
15:14      tgen       Tree generation when written
13         role       0 learned by egress port, 1 installed by command
12:11      egress     Egress port of the queue
10:9       iq         Isolation queue
8:7        qgen       Queue generation
6:5        age        Scrub passes since the last hit, saturating at 3
4:0        --         0
=========  =========  ================================================

An entry is **live** when it is valid, its tree is active or draining in
the slice, and its ``tgen`` equals the tree's generation. An entry that is
valid but not live is **dead**. A lookup **hits** when the newest copy of
one way (buffer or SRAM) is live, its ``sig`` equals the descriptor's and
its ``egress`` equals the descriptor's egress port. Everything else is a
miss.

Slice behaviour
---------------

Tree state
~~~~~~~~~~

Each slice holds, in registers, for each of the 128 trees: a state
(free, active, draining), a 2-bit generation, and an assignment bit set by
every isolated assignment to the tree since the slice's last marker for
it. For each egress port it holds a learn register: valid, tree index,
``iq`` and ``qgen`` of the active locally rooted tree of that port. Only
commands write these registers. All trees are free after reset.

Queue decision
~~~~~~~~~~~~~~

For each descriptor:

1. On a hit, the assignment is kind 1 with the entry's ``egress``, ``iq``
   and ``qgen``, and the tree's assignment bit is set.
2. On a miss, the assignment is kind 0 with the descriptor's egress port
   and traffic class. A packet that misses always goes to its normal
   queue, even when its flow is learned in the same cycle.
3. On a miss whose egress port has a valid learn register, with learning
   enabled (``CONTROL.learn``), the lane learns the flow: an entry with
   the learn register's tree, the tree's generation, role 0, its ``iq``
   and ``qgen`` and age 0, into a way that is invalid, else into a dead
   way (the higher age first, way 0 on a tie). A live entry is never
   replaced. With no such way the learn is dropped and counted.
4. On a hit whose age is not 0, a refresh writes the newest copy again
   with age 0.

A learned flow is reported to the tree manager (``rpt_``) with its set,
signature and tree. The report queue holds four flow reports besides the
report output register. A flow report that finds the queue full is dropped
and not counted. A completed-pass report goes into the output register
ahead of waiting flow reports, and the scrubber waits until it is there.

Pending-update buffer
~~~~~~~~~~~~~~~~~~~~~

Every table write (learn, refresh, scrub, install) enters the
pending-update buffer of ``PUB_DEPTH`` entries (set, way, 64-bit entry).
Every lookup searches it, and the newest entry of a matching set and way
overrides the SRAM data of that way. Entries leave in order, one in each
write slot, into both replicas.

A learn, refresh or scrub write is checked when it enters the buffer. It
is dropped when its set and way match the other lane's write in the same
cycle, or any entry that entered the buffer after its own lookup searched
it. When both lanes learn into one set in one cycle, lane 0 takes the way
of rule 3 and lane 1 takes the other way if that way is invalid or dead,
and drops otherwise. A refresh changes only the age of the newest copy.
Every entry, an install's too, is held until the end of its write slot. A
learn, refresh or scrub write enters only while at most ``PUB_DEPTH`` - 3
entries are held, counting the first write of the same cycle, so two stay
free for installs. A learn that finds no room is dropped and counted, and
a refresh that finds none is dropped. At most one learn enters the buffer
in any four cycles. A dropped learn is retried by the flow's next packet.

Update slots
~~~~~~~~~~~~

An update slot is a cycle in which neither lane of the slice starts a
lookup. A slot limiter allows at most one slot in any four cycles, and
announces each slot one cycle ahead by lowering ``desc_ready`` of both
lanes. A slot is requested while the buffer holds an entry, a scrub read
or install is due, or a marker waits. The slot is used, in this order of
priority, for a waiting install lookup, a buffer write, or a scrub read,
with a buffer write never passed over more than twice in a row. Each slot
leaves lane 1 of the output empty, where a waiting marker is sent.

A descriptor is **without contention** when it is accepted in a cycle in
which ``desc_ready`` has been high for the previous four cycles, no update
slot falls in its first two cycles in the slice, and the engine is not in
reset. Its assignment then appears in ``qa_valid`` in cycle 6, counted
from the cycle in which it was accepted at the top (cycle 0). At the top a
slot is not visible, so a descriptor accepted after four cycles of
``desc_ready`` high gets its assignment in cycle 6, or 7 when a slot falls
in its first two cycles in the slice.

Scrubber
~~~~~~~~

When enabled (``CONTROL.scrub``), the scrubber reads one set at a time, in
a slot, through the lookup pipeline. Scrub reads are max(4, ``SCRUB_GAP``
+ 2) cycles apart while no install or buffer write takes the slots. A dead
entry is invalidated, and a live entry with an age below 3 is written with
its age plus one. A scrub write that is dropped is retried by reading the
set again, and the scrubber moves to the next set only when every write of
the set has entered the buffer or none was needed. After set 255 the slice
reports a completed pass to the tree manager.

Commands
~~~~~~~~

The tree manager sends commands on ``cmd_`` and gets one acknowledgment
per command on ``ack_``. A slice accepts a command in every cycle. Command
``cmd_data`` (72 bits):

=========  =========  ================================================
Bits       Field
=========  =========  ================================================
71:69      op         1 activate, 2 drain, 3 check, 4 install, 5 purge
68         learn      Activate: the tree is rooted at its egress port
67:61      tree
60:59      tgen       Tree generation
58:57      egress     Egress port of the tree's queue
56:55      iq
54:53      qgen
52:48      --         0
47:40      set        Install
39:0       sig        Install
=========  =========  ================================================

Acknowledgment ``ack_data`` (16 bits): bits 15:13 the op, 12:6 the tree,
5:3 the status below, 2:0 zero.

========  ============================================================
Op        Slice action and status
========  ============================================================
activate  State active, generation ``tgen``. If ``learn``, the learn
          register of ``egress`` takes the tree, ``iq`` and ``qgen``;
          if not, a learn register that holds this tree is cleared.
          Status 0.
drain     State draining, except that a free tree stays free. Clear the
          learn register holding the tree and the tree's assignment bit,
          and queue a drain marker (kind 2, ``egress``, ``iq``, ``qgen``,
          final 0). Status 0.
check     If the assignment bit is clear: state free, status 1. Else
          clear the bit and queue a final marker (final 1), status 2;
          the tree stays draining until the final marker is sent.
install   Look the set up in a slot. If the flow hits, leave it (status
          1). Else write an entry (role 1, age 0) into an invalid or dead
          way as for a learn (status 0), or none is free (status 2).
          Uses the reserved buffer entries.
purge     Queue a purge marker (kind 3, ``egress``, ``iq``, ``qgen``).
          Status 0.
========  ============================================================

Activate, drain and check change only registers and acknowledge in the
cycle after the command is captured. A tree-state command is accepted
whatever the buffer holds. A lookup sees a command's tree-state change
when it reaches its decision stage after the change, and a check with
status 2 changes the state when its final marker leaves. A lookup and an
install on one set meet in the buffer: the lookup sees the install only
if the install entered the buffer before the lookup searched it.

Further rules of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The tree state is read in the compare cycle and registered, and the
  decision stage applies the one command that changed a tree at the last
  edge, so a lookup sees the same state as if it had read it at its
  decision.
- Writes enter the buffer one cycle after the decision stage, so the
  window of "entered after its own search" is three cycles. The use of each
  slot and the oldest entry are chosen in the cycle before the slot, from
  the entries that were in the buffer before the last edge, so an entry
  that enters at edge e is written no earlier than cycle e+2. Lookups
  check against a record of the entries that entered in the last three
  edges, not against the buffer itself.
- On a same-cycle match of set and way, lane 0's write enters and lane 1's
  is dropped. Lane 1 avoids lane 0's way whenever lane 0 tries to learn into
  the same set with a free way.
- An install looks its set up again when any entry of that set entered the
  buffer after its lookup, so that it never overwrites a flow just learned.
  Its entry takes the command's generation and chooses its way as a learn
  does. A second install while one is outstanding is ignored.
- An install's lookup takes a slot announced (``desc_ready`` low) two or
  more cycles after its command was on ``cmd_valid``, and a repeated
  lookup a slot announced five or more cycles after the one before.
- A dead entry is invalidated by writing an all-zero word. After a dropped
  scrub write the set is read again; the ways whose write entered are
  skipped and the others are judged again, so no way is aged twice.
- A slot goes to a waiting install, then a buffer write, then a scrub
  read.
- Markers leave in the order queued, each in the first cycle in which lane
  1 has no assignment and it may leave: a drain or purge marker from the
  cycle after its command's acknowledgment, a final marker from the cycle
  after that and not in a cycle in which the slice acknowledges an
  activate, drain or check. A drain or purge marker may leave in such a
  cycle.
- If both ways hit, way 0 is taken. A drain clears the assignment bit even
  against an isolated assignment in the same cycle; a check counts that
  assignment (status 2).
- An activate updates the generation in every learn register that holds
  the tree. A check does not touch the learn registers. Purge and unknown
  ops are acknowledged in the cycle after capture; unknown ops do nothing.
- ``stat_learn_drop`` gives one pulse for every learn that does not enter
  (no free way, entry check, no room, admission limit). Up to two can drop
  in a cycle, and the pulses still owed are held in a 16-bit count that
  saturates at 0xFFFF, so every drop reaches ``LEARN_DROPS`` until it
  saturates. Refresh and report drops are not counted.
- ``rpt_ready`` loads the report output register directly, the one slice
  input that is not captured by a register first.

Tree manager behaviour
----------------------

Congestion detection
~~~~~~~~~~~~~~~~~~~~

For each port, a sample at or above ``ON_THR`` starts congestion, and
congestion ends when ``HOLD`` consecutive cycles pass in which every
sample was below ``OFF_THR``. A cycle without a sample counts as below.
At the start, the tree manager activates a locally rooted tree on the
port (if none is active there) with a free isolation queue of the port.
At the end, it releases that tree if it is still locally rooted.

Queues and trees
~~~~~~~~~~~~~~~~

The tree manager holds in registers, for each of the 16 isolation queues:
its state (free, purging, active, draining), its owner tree, its
generation, the root (local, or downstream with its root name), the last
refresh time of a downstream root, and for each slice its drain state.
The tree table SRAM holds, for each of the 128 tree indices: valid, root
kind, egress port, root name, branch mask (the slices that reported
flows), ``iq``, ``qgen``, tree generation and the scrub epoch at which it
was freed.

A tree index is allocated round-robin, skipping indices in use and
indices freed fewer than two scrub epochs ago. A scrub epoch ends when
every slice has reported a completed pass since the epoch began. With
``CONTROL.scrub`` clear no epoch ends, so a freed index is not reused
until scrubbing runs again: at most 128 trees are allocated after a core
reset. Each allocation increments the tree generation.

CIM receive
~~~~~~~~~~~

An isolate CIM on port ``p`` with root ``R``:

1. If a queue of port ``p`` is owned by a downstream tree of root ``R``,
   that tree takes the CIM and its refresh time is renewed.
2. Otherwise, if a locally rooted tree is active on port ``p``, it
   follows the root downstream: its root becomes ``R``, and an activate
   with learn 0 is sent, so that the slices stop learning into it.
3. Otherwise a new downstream tree is allocated on port ``p``.

The flow is then installed in every slice. A release CIM of root ``R`` on
port ``p`` releases that tree. A release CIM that matches no active
downstream tree of its port is ignored and not counted. A downstream tree
whose refresh time is older than ``ROOT_TIMEOUT`` is released. Invalid
kinds are dropped and counted.

Further rules of the tree manager:

- Rule 1 and release CIMs match only active downstream trees, not
  draining ones. A CIM of a sixth root on a port, or an allocation that
  finds no free queue or tree index, is dropped and counted in
  ``CIM_DROPS``. A congestion start that finds no free queue or tree index
  is dropped and not counted, and the port gets no local tree until its
  congestion ends and starts again.
- Congestion detection works on levels: a start and an end that both
  happen before the tree manager takes them cancel out, and a ``HOLD`` of
  0 acts as 1.
- ``ROOT_TIMEOUT`` counts from allocation, from following the root or from
  the last refresh, in units of 256 cycles. It fires between 256 (T-1)+1
  and 256 T cycles after that, a value of 0 acting as 1.
- The scrub epoch counter is 8 bits and free epochs are compared modulo
  256; after a wrap an index may be refused for up to two more epochs.
  A core reset starts the counter at 0 and counts every index as freed in
  epoch 254, so in epochs 254 and 255 an index that was not used since
  the reset is refused like one freed then.
- Every flow report of a valid tree sends an isolate CIM, also when the
  slice is already in the branch mask. A report of a tree that is not in
  use is ignored. Flow reports are taken about once in seven cycles,
  because each needs a read and a write of the single-port tree table.
- Install and activate with learn 0 go to all four slices. Purge carries
  tree 0 and generation 0.

CIM transmit
~~~~~~~~~~~~

For each flow report of slice ``s`` into tree ``T``, an isolate CIM with
root ``{switch_id, T}`` and the flow's set and signature is sent on port
``s``, and ``s`` joins the tree's branch mask. When a tree is freed, a
release CIM with its root is sent on every port of its branch mask. With
``CONTROL.cim`` clear no CIM is queued; queued CIMs are still sent. Change
``switch_id`` only while ``STATUS.live trees`` reads 0, because every CIM,
a release CIM too, carries the ``switch_id`` in force when it was queued.
A CIM that finds the port's transmit queue full is dropped and counted.

Release
~~~~~~~

1. The tree manager sends drain to all four slices and waits for four
   acknowledgments. The queue is draining.
2. For each drain marker of the queue's current generation that returns
   from slice ``s``, the tree manager sends check to slice ``s``. Status 1
   ends the slice's part. Status 2 means that a final marker is on its
   way, and the slice's part ends when it returns.
3. When every slice's part has ended, the queue becomes free with its
   generation incremented, the tree index is freed, and the release CIMs
   are sent.

A marker whose generation or kind the queue does not expect is counted
and ignored. When a queue's awaited markers are overdue by
the marker timeout, the queue's generation is incremented and drain is
sent again to the slices whose part has not ended, at most three times
while the late markers stay out, and the timeout doubles (see `Overdue and
lost markers`_).

After a final marker the slice assigns the flows to their normal queues.
The traffic manager must hold each later packet from that slice to that
egress port, in a normal queue or in another isolation queue, until the
final marker has left the isolation queue. A flow can reach another
isolation queue straight away when an install puts it into a second tree.

Further rules of the release:

- A check is sent in one command to every slice whose drain marker has
  returned. A final marker that returns before its check acknowledgment
  is recorded, and the slice's part ends only when both are in.
- When markers are overdue, drain is sent again only to the slices that
  still wait for a marker (a drain marker, or a final marker after status
  2). A drain on a tree that the slice has already freed leaves it free,
  so its entries stay dead and its flows never return behind the final
  marker. The slice still answers with a drain marker of the new
  generation, and the check that follows gets status 1 and no marker.
- A marker of kind 0 or 1, or whose egress bits differ from the port it
  returns on, is stale.
- The release CIM carries the root ``{switch_id, tree}`` that the upstream
  switches learned from the isolate CIMs, also for a tree that followed a
  downstream root.
- The marker timeout runs only while some slice waits for a marker of the
  queue. It restarts at every command for the queue and at every marker of
  the queue that returns, of any generation or kind. It fires between
  P (T-1)+1 and P T cycles after the last restart, where T is
  ``MARKER_TIMEOUT`` (a value of 0 acting as 1) and P is 16 cycles at the
  release's first drain, doubled at each drain sent again in that release
  up to 16 x 2^15 cycles. A ``MARKER_TIMEOUT`` below the time a marker
  spends in the isolation queue sends drain again without need, less often
  at each round.

Core reset and purge
~~~~~~~~~~~~~~~~~~~~

After ``rst_core_n`` the 16 queues are purging with generation 0. The tree
manager sends purge for each isolation queue of port ``p`` to slice ``p``,
and a queue becomes free when its purge marker of the current generation
returns. An overdue purge is sent again with the generation incremented,
under the same limit as a drain, and the queue's timeout doubles in the
same way from 16 cycles a unit at the core reset.
``desc_ready`` stays low until every queue has left the purging state.

Overdue and lost markers
~~~~~~~~~~~~~~~~~~~~~~~~

The tree manager cannot tell a marker that egress has lost from one that
waits in a paused isolation queue, because a lossless port can hold a
queue for any length of time. It therefore never reuses a queue
generation, and never gives a queue to a new tree, while a marker of that
queue may still return. A marker that returned after its queue had been
given away would free the queue with the new tree's packets inside. This
hold is intended, and you see it in two forms.

A marker that is only late holds its queue for as long as the queue is
paused. Drain (or purge) is sent again at each timeout with the next
generation, at most three times while the late markers stay out, because a
fourth would bring the generation back onto the oldest one with a marker
still out. Every marker that returns restarts the timeout, so drain is
sent again only after a whole timeout in which none came back, and each
drain sent again doubles the timeout for the rest of the release (see the
release's rules above). The queue then stays draining (or purging) until
the late markers return. They are stale and counted, and the release ends
without a reset. A queue that runs for R cycles in every L, with pauses
longer than the timeout, ends its release within 3 L + R cycles of its
first drain marker, as long as each run can give back everything queued
before it: the markers (up to 16, four generations from four slices, at
one a cycle) and the packets queued among them. With shorter runs a run
can give back only older generations while the current one waits behind
them, and a release takes more rounds: once P (T-1)+1, the earliest that
the timeout fires, has grown longer than the queue's pauses, no drain is
sent again, so no marker is queued behind the current ones, and the runs,
however short, give them back. The release (or purge) therefore ends as
long as the queue keeps getting runs and its pauses are shorter than
2^15 x 16 x (T-1) cycles. A ``MARKER_TIMEOUT`` of 0 or 1 gives no such
bound. No bound in cycles is given for the release's length.

A marker that egress never returns (for example, one flushed with its
queue) stays outstanding. The drain sent again at the timeout, however
long that has grown in the release, is answered,
so the release itself ends: the tree is freed, its flows go back to their
normal queues and the release CIMs are sent. The queue becomes free but
goes to no new tree until the next core reset, whose purge starts the
count again. A lost purge marker acts in the same way: ``STATUS.core
ready`` rises when the purge sent again returns, and that queue stays out
of use.

==================  =========================================================
Case                What you see
==================  =========================================================
Marker late         ``STATUS.live trees`` counts the tree and ``STATUS.free
                    queues`` leaves the queue out until the release ends.
                    ``STALE_MARKERS`` counts every marker of an older
                    generation when it returns.
Marker lost         Nothing when it is lost. ``STATUS.free queues`` counts
                    the queue, although no tree can have it. An isolate CIM
                    on that port that finds no other free queue is dropped
                    and counted in ``CIM_DROPS``, and a congestion start
                    there is dropped without a count.
==================  =========================================================

No register names a held queue. With the RTL as frozen, only a core reset
(``rst_core_n``) gives it back.

Open miss of the RTL: a lost marker must hold its queue no longer than its
own release. Markers of one slice leave an isolation queue in the order in
which the slice sent them. When a marker of generation g returns from
slice ``s``, every marker of an older generation that slice ``s`` sent
into the same queue has therefore returned or been lost, and the tree
manager must then clear the outstanding markers of slice ``s`` in those
older generations. Older is well defined, because the generation never
wraps onto one with markers out. The RTL frozen at commit d739715 clears
only the generation that returns, so a lost marker keeps its queue out of
use until a core reset, and every lost marker of a port takes one of its
four isolation queues until then.

Scheduling rule for the traffic manager
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the start of isolation a flow moves from its normal queue to an
isolation queue. The traffic manager must not send a packet from an
isolation queue ahead of an earlier packet of the same ingress port,
egress port and traffic class that is still in a normal queue. At the end
of isolation it keeps the final-marker rule of the release above.

Rules from the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Murphi models of the release protocol and the slice pipeline (see the
model record) found the cases behind these rules. The model record lists
which tests in ``tests/cases/`` show each.

- The tree manager counts, per queue and generation, the markers it has
  asked for and not yet seen. A timeout never moves the generation onto a
  value with markers outstanding, and a free queue goes to a new tree only
  when none is outstanding. A marker that egress never returns therefore
  keeps its queue from every new tree until a core reset. That is intended
  while the marker may still return, and an open miss once a later marker
  of the same slice has come back through the queue (see `Overdue and lost
  markers`_).
- A purge completes only on a purge marker that returns after its purge
  command was sent. Drain and final markers that return during a purge
  are stale.
- ``rst_core_n`` may be asserted again only after ``STATUS.core ready`` has
  risen, or while no isolation queue holds a marker of the engine (as at
  power-up), because no generation value can tell an old purge marker from
  a new one. This is a rule for chip integration.
- The final-marker hold of the traffic manager covers every later packet of
  that slice to that egress port, also in another isolation queue.
- A marker timeout acts only while no command for the queue is
  outstanding.
- A learn is dropped when any entry of its set entered the buffer after its
  search, whatever the way.
- An entry that enters the buffer at edge e is written into the SRAMs no
  earlier than cycle e+2.

Command and acknowledge crossbar
--------------------------------

The tree manager sends one command at a time, to one slice or to all four
(``cmd_dest``), and sends the next only when every addressed slice has
acknowledged. Commands and acknowledgments pass one crossbar register
each way. Flow reports from the four slices are arbitrated round robin.
Without contention the fourth acknowledgment of a tree-state command
reaches the tree manager's input register 5 cycles after the command left
its output register (limit 9). ``STATUS.cmd_ack_max`` holds the largest
such count of an activate, drain or check since reset.

Registers
---------

The AHB-Lite slave serves single word transfers (``ahb_hsize`` 2) on
``clk_fab`` with no wait state after reset. Other sizes are taken as
word transfers. Bursts are served as single transfers. ``ahb_hresp`` is
always OKAY. An unmapped address reads 0 and ignores writes.

=======  ==============  ====  ==========  ===============================
Offset   Name            Type  Reset       Fields
=======  ==============  ====  ==========  ===============================
0x00     ID              RO    0x47434945
0x04     CONTROL         RW    0x00000007  0 learn, 1 scrub, 2 cim,
                                           12:8 switch_id
0x08     COMMIT          RW    0           Write bit 0 = 1: send the
                                           snapshot. Read bit 0: busy
0x10+4p  ON_THR[p]       RW    0x10000     19:0, bytes
0x20+4p  OFF_THR[p]      RW    0x08000     19:0, bytes
0x30     HOLD            RW    0x0400      15:0, cycles of clk_core
0x34     MARKER_TIMEOUT  RW    0x1000      15:0, units of 16 cycles,
                                           doubled at each drain or
                                           purge sent again
0x38     ROOT_TIMEOUT    RW    0x0400      15:0, units of 256 cycles
0x3C     SCRUB_GAP       RW    0x0010      15:0, cycles
0x40     STATUS          RO    0           0 core ready, 1 commit busy,
                                           12:8 free queues, 20:16 live
                                           trees, 27:24 cmd_ack_max
0x44     LEARN_DROPS     RO    0           15:0, all slices, saturating
0x48     STALE_MARKERS   RO    0           15:0, saturating
0x4C     CIM_DROPS       RO    0           15:0, saturating
=======  ==============  ====  ==========  ===============================

Configuration takes effect in the core only as one snapshot. A write of
COMMIT copies the RW registers into a shadow that is held until the core
has taken it. A write to a register during a transfer changes the
register and takes effect at the next commit. A commit written while a
transfer is busy is kept and starts one more transfer when the first ends.
After a core reset the core asks for the snapshot again, and the last
committed values (the reset values if none) are sent. The core's status
is copied to the status registers continuously through a handshake, so a
read returns a value at most a few microseconds old.

Resets
------

Each reset pin is synchronized at the top with asynchronous assertion and
synchronous release, and reaches the logic as a synchronous reset. In
``test_mode`` the synchronized resets follow their pins.

==============  =========================================================
Reset           Effect
==============  =========================================================
``rst_core_n``  All core logic: slices, tree manager, crossbar, port
                registers, the core side of both crossings. The slices
                then clear their tables for 256 cycles, the snapshot is
                taken again from the fabric side and the purge completes
                before ``desc_ready`` rises. ``STATUS.core ready`` is 0
                until then. The fabric registers keep their values.
``rst_fab_n``   The AHB slave, the registers (to reset values) and the
                fabric side of both crossings. The core keeps its last
                snapshot and keeps running.
==============  =========================================================

The minimum length of each reset is 8 cycles of its own clock, with the
clock running. Each domain's logic enters reset at the first edge after
its pin falls and leaves it two cycles after the synchronizer releases.
The partitions' reset register asserts one cycle later and releases on the
same edge, so the logic sees at least 10 reset cycles for a pin held 8.

At power-up a pin can be low from the start. The synchronizer's flops
clear while the pin is low, so every ready output is low from power-up,
before any clock edge, and no port accepts a transfer. The valid outputs
``qa_valid`` and ``cim_tx_valid`` come from registers with a synchronous
reset. They hold their power-up values until the first ``clk_core`` edge
with the pin low, so you must ignore them at that edge. They are low from
then until the release.

In simulation of the RTL, a pin that is low from time 0 gives the
simulator no falling edge, so ``cie_reset_sync``'s flops keep their start
value until the first edge of their clock, and the RTL's ``desc_ready``,
``cim_rx_ready`` and ``ahb_hreadyout`` can be high (or unknown in a
four-state simulator) until that edge. The netlist's cells clear on the
level of the pin and are low from time 0. Start an RTL simulation with the
pins high and drop them after time 0, as the top testbench does. ``make -C
tests/reset`` shows both cases from random start states, and its RTL runs
fail. Gating the synchronizer's output with the pin cures the RTL model,
but the pin then reaches the logic past the two flops, which the reset
crossing must not do, so the RTL keeps the synchronizer as it is.

A reset of one domain alone acts on the crossings as follows, provided
that the clocks keep the relation given in the Gumala-CIE integration
guide, section Clocks.

=====================  ===================================================
Case                   Outcome
=====================  ===================================================
Core reset alone,      The core's snapshot returns to the reset values,
configuration          and the core asks for the snapshot again. The
                       fabric sends its shadow unchanged: the last
                       committed values, or the reset values if none was
                       committed since the last fabric reset. A transfer
                       that the reset cuts is taken again from the shadow.
Fabric reset alone,    The request falls at once and a pending commit is
configuration          cancelled. The shadow keeps its value for three
                       more fabric cycles and then takes the reset values.
                       The core keeps its snapshot. A cut transfer leaves
                       the core with either the old or the new snapshot,
                       never a mix, and is not sent again.
Core reset alone,      ``STATUS.core ready`` reads 0 within about three
status                 fabric cycles of the reset. The other status fields
                       keep their last values until the first transfer
                       after the release.
Fabric reset alone,    The status registers read 0 until the next transfer,
status                 about 15 ns later.
=====================  ===================================================

While ``rst_fab_n`` is low and until its synchronized release, the slave
holds ``ahb_hreadyout`` low. This departs from the AHB-Lite rule that a
slave drives HREADYOUT high in reset, so that no transfer is completed
that the slave cannot perform. The address-phase register captures a
selected transfer in every cycle in which ``ahb_hready`` is high, also
while the slave is in reset. While the synchronized reset is asserted
(until the second ``clk_fab`` edge after the pin rises), a cycle with
``ahb_hready`` low clears the register unless the edge before loaded it.
This drops a data phase that the reset cut, and the value at power-up
(such a data phase is completed after the release with no effect and reads
0). A transfer captured at the first edge after the pin rises, or later,
is performed after the release. ``ahb_hreadyout`` rises at the fifth
``clk_fab`` edge after ``rst_fab_n`` rises, the third in ``test_mode``. A
transfer captured while the pin is low is dropped in the same way, because
no state of the slave can tell it from the value at power-up.

A commit written while a transfer is busy copies the registers as they are
when its own transfer starts. ``COMMIT`` busy and ``STATUS.commit busy``
also cover a transfer that the core asked for after its reset.

Without contention
------------------

For the latency figures a descriptor is without contention as defined
under update slots. A command is without contention when it is a
tree-state command (activate, drain, check) and no other command is
outstanding.

Partition ports
---------------

The partitions connect only to the top. Every partition input is captured
by a register near its pin, and every partition output comes straight
from a register. ``rst_core_n`` of a partition is the top's synchronized
reset, used synchronously.

``cie_slice`` (parameter ``PUB_DEPTH``, 8 to 24, default 17):

========================  ====  =====  ======================================
Port                      Dir   Width  Description
========================  ====  =====  ======================================
``clk_core``              in    1
``rst_core_n``            in    1      Synchronous, active low
``port_id``               in    2      Tied at the top
``desc_valid``            in    2      West edge
``desc_ready``            out   2      Low until ``stat_ready`` rises
``desc_data``             in    256
``qa_valid``              out   2      South edge
``qa_queue``              out   32
``cmd_valid``             in    1      North edge
``cmd_data``              in    72
``ack_valid``             out   1
``ack_data``              out   16
``rpt_valid``             out   1      Flow report or completed scrub pass
``rpt_ready``             in    1
``rpt_data``              out   56     55 pass, 54:48 tree, 47:40 set,
                                       39:0 sig
``cfg_learn``             in    1      Snapshot fields
``cfg_scrub``             in    1
``cfg_scrub_gap``         in    16
``stat_learn_drop``       out   1      One pulse per dropped learn
``stat_ready``            out   1      Table clear done
``scan_en``               in    1
``test_mode``             in    1
``scan_in``               in    1
``scan_out``              out   1      Tied low in the RTL
========================  ====  =====  ======================================

A report with bit 55 set is a completed scrub pass and is never dropped.

In ``cie_tm`` the ``cim_tx_valid`` register is loaded through one gate from
``cim_tx_ready``, because a registered valid cannot follow a registered
ready in the same cycle, and its data register loads only while valid is
low. A port therefore sends at most one CIM every two cycles. ``cie_tm``
captures ``rst_core_n`` in a register before it distributes it.

``stat_stale_marker`` and ``stat_cim_drop`` give at most one pulse a cycle.
Up to four markers are ignored in a cycle, and the pulses still owed are
held in a 16-bit count that saturates at 0xFFFF, so every stale marker
reaches ``STALE_MARKERS`` until it saturates. The tree manager takes one
job at a time (a congestion change, a received CIM, a flow report or a
freed tree), a job drops at most four CIMs, and at least four cycles pass
between two jobs that drop one, so the owed count of ``stat_cim_drop``
never exceeds 3.

``cie_tm``:

========================  ====  =====  ======================================
Port                      Dir   Width  Description
========================  ====  =====  ======================================
``clk_core``              in    1
``rst_core_n``            in    1      Synchronous, active low
``cmd_valid``             out   1
``cmd_dest``              out   4      One bit per slice
``cmd_data``              out   72
``ack_valid``             in    4      One per slice
``ack_data``              in    64     16 bits per slice
``rpt_valid``             in    1      From the crossbar's arbiter
``rpt_ready``             out   1
``rpt_data``              in    58     57:56 slice, 55:0 as the slice's
``cim_tx_valid``          out   4
``cim_tx_ready``          in    4
``cim_tx_data``           out   256
``cim_rx_valid``          in    4
``cim_rx_ready``          out   4
``cim_rx_data``           in    256
``dep_valid``             in    4
``dep_data``              in    128
``drn_valid``             in    4
``drn_data``              in    64
``cfg_cim``               in    1      Snapshot fields
``cfg_switch_id``         in    5
``cfg_on_thr``            in    80     20 bits per port
``cfg_off_thr``           in    80
``cfg_hold``              in    16
``cfg_marker_timeout``    in    16
``cfg_root_timeout``      in    16
``stat_ready``            out   1      Purge complete
``stat_free_queues``      out   5
``stat_live_trees``       out   5
``stat_cmd_ack_max``      out   4
``stat_stale_marker``     out   1      One pulse per ignored marker
``stat_cim_drop``         out   1      One pulse per dropped CIM
``scan_en``               in    1
``test_mode``             in    1
``scan_in``               in    1
``scan_out``              out   1      Tied low in the RTL
========================  ====  =====  ======================================
