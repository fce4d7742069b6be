Design review
=============

The plan was reviewed before design work against the statement of work
alone, by working concrete cases through it. A second review of the plan
added six cases (C1 to C6). Each row gives the failing case, its severity,
the fix now in the specification, and the test or run that covers it.
Runs are the testbench runs named in ``design.json`` (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Flow F has 400 packets in isolation queue Q5 when its tree is
       released. Three cycles later its hits get the normal queue, and a
       new packet leaves ahead of up to 399 older ones.
     - high
     - Draining trees keep their flows on the isolation queue. A slice
       frees a tree only when its own marker has returned and it made no
       isolated assignment since; otherwise it sends a final marker.
     - release model; run ``test=release``
   * - R2
     - Both lanes learn flows A and B into one empty set and pick way 0,
       so A is lost. Lookups searched before an insert queue duplicates.
       A refresh built from an old entry undoes a command.
     - high
     - Pipeline writes are checked on entry against the other lane's
       write and every entry added since their search. Lane 1 takes the
       other way or drops. A refresh changes only the age.
     - pipeline model; run ``test=hazards``
   * - R3
     - Slice 3 learns a flow of tree T just before the release while the
       mask names slice 0 only. Q5 is freed on slice 0's marker and given
       to tree U with slice 3's packets still inside.
     - high
     - Every slice answers every release with a marker. Markers carry the
       queue generation and the sending port.
     - release model; run ``test=release``
   * - R4
     - An incast of new flows fills the buffer in about 13 cycles, every
       freed entry goes to a retrying learn, and the release of that tree
       waits for an acknowledgment as long as the traffic lasts.
     - high
     - Two entries are reserved for installs, learns enter at most once
       in four cycles, and tree-state commands need no entry.
     - pipeline model; run ``test=hazards``
   * - R5
     - Flow F keeps its entry of tree 9 after the tree is freed. Index 9
       is reused, and F's next packet goes to a queue that no tree owns.
     - high
     - A 2-bit generation per tree in each slice and in each entry. A hit
       on a free tree or an old generation is a miss.
     - release model; run ``test=reuse``
   * - R6
     - Markers from before a core reset return after a new tree took the
       queue and free it with its packets inside. A marker that never
       returns holds its queue for ever.
     - high
     - Purge markers after a core reset; the queue stays off the free
       list until its purge marker returns. Overdue markers are sent again
       with a new generation.
     - release model; run ``test=core_reset``
   * - R7
     - The descriptors of port 3 and the crossbar need more tracks than a
       12 um band channel has.
     - high
     - Ports 2 and 3 run along a 26 um south margin. The band channel
       carries the crossbar, the configuration and port 0's assignments.
     - top global route congestion map
   * - R8
     - With the buffer merge in the SRAM read cycle the path is about
       1.27 ns against 1.08 ns at SS.
     - medium
     - The set match and the newest-entry priority move into the hash
       cycle and give a registered one-hot select.
     - slice placed timing at SS
   * - R9
     - About 65 north pins lie in the strip that the second revision
       cedes.
     - medium
     - Every north pin and its register lie west of 0.57 W.
     - floorplan check in CI
   * - R10
     - The registered ``desc_ready`` is still 1 at the edge after the reset
       starts, so eight descriptors are lost. An AHB write in the first
       cycle after ``rst_fab_n`` rises completes while the slave is still
       in reset.
     - medium
     - Each ready output is ANDed after its register with the
       asynchronously asserted reset of its edge. The AHB slave inserts
       wait states until its own reset is released.
     - runs ``test=core_reset``, ``test=fab_reset``
   * - R11
     - Holding ``scan_en`` in both modes leaves it untimed. A chain hop from
       a ``clk_fab`` flop to a ``clk_core`` flop misses hold and is never
       reported between asynchronous clocks.
     - medium
     - The shift mode holds only ``test_mode`` and times ``scan_en``. A
       chain keeps one clock, and both clocks are one synchronous pair in
       shift.
     - sign-off timing in ``shift``; scan shift simulation
   * - R12
     - Two registered-ready stages with a slot every fourth cycle give
       waits of two cycles, and a release waits for buffer space.
     - medium
     - The specification defines contention, the slot limiter announces
       each slot one cycle ahead, and tree-state commands need no buffer
       entry.
     - runs ``test=workload``, ``test=latency``
   * - R13
     - After a core reset alone the core's configuration returns to
       defaults while AHB reads show the programmed values.
     - medium
     - Configuration crosses as one snapshot and is copied again after
       every core reset before ``desc_ready`` rises.
     - run ``test=core_reset``
   * - R14
     - Four trees released together return 16 markers in 4 cycles, which
       the single-port tree table cannot track.
     - medium
     - Drain tracking lives in registers.
     - run ``test=markers``
   * - R15
     - A 12 um channel beside a partition is a short row that the stock
       tap step leaves without taps.
     - low
     - The project's own tap script places taps in every row.
     - sign-off placement check at every level

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Flows A, B and C share a set of active tree T. C is learned into
       the way that holds A while A has packets in T's paused queue. A's
       next packet misses and goes to the normal queue, ahead of its
       earlier packets. The scrubber or a dropped learn does the same.
     - high
     - A learn, install or scrub never replaces a live entry. A packet
       that misses always goes to its normal queue, even when its flow is
       learned in that cycle.
     - pipeline model; run ``test=release``
   * - C2
     - A flow that keeps sending while its tree drains makes a new
       isolated assignment before every marker returns, so the tree and
       its queue are never freed.
     - high
     - The second marker of a slice is final: the slice frees the tree
       at once, and the traffic manager holds that slice's later
       normal-queue packets to the port until the final marker has left
       the isolation queue.
     - release model; run ``test=release``
   * - C3
     - Learning by egress port puts every flow through port 2 into the
       queue of a downstream root that only flow A feeds.
     - high
     - A downstream tree takes only the flows that CIMs name, by install
       commands. Learning by egress port is kept for locally rooted trees.
     - run ``test=cim``
   * - C4
     - After a core reset alone, a flow's next packet misses in the
       cleared table and overtakes its packets in a paused isolation
       queue.
     - high
     - ``desc_ready`` stays low after a core reset until every purge marker
       has returned.
     - release model; run ``test=core_reset``
   * - C5
     - The 2-bit tree generation wraps after four reuses and a stale entry
       of generation 0 hits again.
     - high
     - A tree index is reused only after two scrub epochs, in which every
       slice completed a full scrub pass, and a dropped scrub write is
       retried.
     - run ``test=reuse``
   * - C6
     - An AHB write addressed in the first cycle after ``rst_fab_n`` rises,
       with ``ahb_hready`` high from another slave, is completed with OKAY
       but never performed.
     - medium
     - The address-phase register captures selected transfers whenever
       ``ahb_hready`` is high, and a transfer captured from the first edge
       after the pin rises is performed after release with
       ``ahb_hreadyout`` low until then. While in reset, a cycle with
       ``ahb_hready`` low clears the register unless the edge before loaded
       it, which also removes its value at power-up (a probe showed a
       spurious write from that value on a single-slave bus).
     - run ``test=fab_reset``

Faults found by the protocol models
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A purge marker from before a core reset completes a later purge,
       and a drain marker behind it is taken as current.
     - high
     - Purge completes only on a marker sent after its command; core reset
       again only after core ready.
     - ``tests/cases/release_reset_during_purge.txt``; tree-manager bench ``purge``, run ``test=markers`` (the old RTL passes them too)
   * - M2
     - Four timeouts wrap the 2-bit queue generation onto a marker still in
       the queue.
     - high
     - Count outstanding markers per generation; never move onto one with
       markers outstanding.
     - ``tests/cases/release_generation_wrap.txt``; tree-manager bench ``release``, run ``test=markers``
   * - M3
     - Drain sent again to a slice that already freed the tree.
     - medium
     - A drain on a freed tree sets it draining again.
     - ``tests/cases/release_drain_after_final.txt``; slice bench ``directed``
   * - M4
     - An install moves a flow to a second isolation queue, whose packets
       leave ahead of older ones behind a final marker.
     - high
     - The final-marker hold covers every later packet of that slice to
       that port.
     - ``tests/cases/release_install_behind_final.txt``; run
       ``test=release``
   * - M5
     - A timeout while a check is outstanding makes its final marker stale.
     - medium
     - A timeout acts only with no command outstanding for the queue. The
       RTL did not gate its retry so for a ``MARKER_TIMEOUT`` of 0 or 1,
       where the timer can fire one cycle after a command; it now does.
     - ``tests/cases/release_overdue_during_check.txt``; tree-manager bench at ``MARKER_TIMEOUT`` 0 and 1
   * - M6
     - An install overwrites a flow learned after its lookup.
     - high
     - An install looks its set up again after any newer entry of its set.
     - ``tests/cases/pipeline_install_overwrites_learn.txt``; slice bench ``directed``
   * - M7
     - Lane 1 learns a flow that an install just wrote into the other way,
       giving two live entries.
     - high
     - A learn is dropped after any newer entry of its set, whatever the way.
     - ``tests/cases/pipeline_learn_duplicate.txt``; slice bench ``directed``
   * - M8
     - An entry enters and leaves the buffer before a later lookup checks
       against it, and that lookup's write overwrites it.
     - high
     - An entry is written no earlier than two cycles after it enters.
     - ``tests/cases/pipeline_write_slot_in_window.txt``; slice bench ``directed`` (the write time itself is not visible at the ports)
