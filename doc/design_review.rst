Design review
=============

The plan was reviewed before design work against the statement of work
alone, by working concrete cases through it. A second review of the plan
added six cases (C1 to C6). Each row gives the failing case, its severity,
the fix now in the specification, the test or run that covers it, and its
state on the final netlists. Runs are the testbench runs named in
``design.json`` (``test=NAME``). The release and pipeline models are those
of ``make model``, which pass (see the model record).

The last column reads as follows:

- **Passes (gatesim)**: the sign-off ``gatesim`` check ran that top-bench
  run on each level's final netlist, with the other levels as RTL, from
  three random starts and from all ones, and it passed. That is run pass-2
  for the partitions and run pass-3 for both top revisions. No sign-off run
  has simulated the three final netlists together.
- **RTL only**: the unit benches (slice bench ``cie_slice_tb``, tree-manager
  bench ``cie_tm_tb``) count for coverage and mutants and run on the RTL
  alone, so the case's state on the netlists is unknown unless a top-bench
  run also makes it.
- **Protocol**: a model checks the protocol, not a netlist.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 22 18 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - On the final netlists
   * - R1
     - Flow F has 400 packets in isolation queue Q5 when its tree is
       released. Three cycles later its hits get the normal queue, and a
       new packet leaves ahead of up to 399 older ones.
     - high
     - Draining trees keep their flows on the isolation queue. A slice
       frees a tree only when its own marker has returned and it made no
       isolated assignment since; otherwise it sends a final marker.
     - release model; run ``test=release``
     - Passes (gatesim). Protocol for the model.
   * - R2
     - Both lanes learn flows A and B into one empty set and pick way 0,
       so A is lost. Lookups searched before an insert queue duplicates.
       A refresh built from an old entry undoes a command.
     - high
     - Pipeline writes are checked on entry against the other lane's
       write and every entry added since their search. Lane 1 takes the
       other way or drops. A refresh changes only the age.
     - pipeline model; run ``test=hazards``
     - Passes (gatesim).
   * - R3
     - Slice 3 learns a flow of tree T just before the release while the
       mask names slice 0 only. Q5 is freed on slice 0's marker and given
       to tree U with slice 3's packets still inside.
     - high
     - Every slice answers every release with a marker. Markers carry the
       queue generation and the sending port.
     - release model; run ``test=release``
     - Passes (gatesim).
   * - R4
     - An incast of new flows fills the buffer in about 13 cycles, every
       freed entry goes to a retrying learn, and the release of that tree
       waits for an acknowledgment as long as the traffic lasts.
     - high
     - Two entries are reserved for installs, learns enter at most once
       in four cycles, and tree-state commands need no entry.
     - pipeline model; run ``test=hazards`` (incast during a release)
     - Passes (gatesim).
   * - R5
     - Flow F keeps its entry of tree 9 after the tree is freed. Index 9
       is reused, and F's next packet goes to a queue that no tree owns.
     - high
     - A 2-bit generation per tree in each slice and in each entry. A hit
       on a free tree or an old generation is a miss.
     - release model; run ``test=reuse``
     - Passes (gatesim).
   * - R6
     - Markers from before a core reset return after a new tree took the
       queue and free it with its packets inside. A marker that never
       returns holds its queue for ever.
     - high
     - Purge markers after a core reset; the queue stays off the free
       list until its purge marker returns. Overdue markers are sent again
       with a new generation. A marker lost for good still holds its queue
       until a core reset (row V1).
     - release model with a core reset; runs ``test=core_reset``,
       ``test=markers`` (markers held across a core reset, overdue for
       five periods, one slice overdue)
     - Passes (gatesim) for held and overdue markers. A marker lost for
       good is case ``markers_lost_for_good`` of ``test=markers`` (row
       V1), which passes on the RTL.
   * - R7
     - The descriptors of port 3 and the crossbar need more tracks than a
       12 um band channel has.
     - high
     - Ports 2 and 3 run along a 26 um south margin. The band channel
       carries the crossbar, the configuration and port 0's assignments.
     - top global route congestion map
     - Passes: global route overflow 0 in both revisions (run pass-3).
   * - R8
     - With the buffer merge in the SRAM read cycle the path is about
       1.27 ns against 1.08 ns at SS.
     - medium
     - The set match and the newest-entry priority move into the hash
       cycle and give a registered one-hot select.
     - slice sign-off timing at SS
     - Passes: setup +12.0 ps at SS on the routed slice (run pass-2).
   * - R9
     - About 65 north pins lie in the strip that the second revision
       cedes.
     - medium
     - Every north pin and its register lie west of 0.57 W.
     - floorplan check in CI; ``make pin-match``
     - Passes: every north pin west of 199.45 um, and 1,724 pins of the
       unchanged edges match (run pass-3).
   * - R10
     - The registered ``desc_ready`` is still 1 at the edge after the reset
       starts, so eight descriptors are lost. An AHB write in the first
       cycle after ``rst_fab_n`` rises completes while the slave is still
       in reset.
     - medium
     - Each ready output is ANDed after its register with the
       asynchronously asserted reset of its edge. The AHB slave inserts
       wait states until its own reset is released.
     - runs ``test=core_reset``, ``test=fab_reset``, ``test=resets``;
       ``make -C tests/reset`` for pins low from power-up
     - Passes (gatesim). With the pins low from time 0 the three netlists
       together keep every ready low in 20 of 20 random starts and in
       Icarus (run reset-start); the RTL does not (row V2).
   * - R11
     - Holding ``scan_en`` in both modes leaves it untimed. A chain hop from
       a ``clk_fab`` flop to a ``clk_core`` flop misses hold and is never
       reported between asynchronous clocks.
     - medium
     - The shift mode holds only ``test_mode`` and times ``scan_en``. A
       chain keeps one clock, and both clocks are one synchronous pair in
       shift.
     - sign-off timing in ``shift``; scan shift simulation
       (``make checks``)
     - Partitions pass: shift hold +7.5 and +10.3 ps, scan shift passed
       (run pass-2). Top fails: shift hold -2.0 ps on two endpoints, -1.0
       ps in the second revision (run pass-3, open). Scan shift was not
       run on the pass-3 tops, so its state there is unknown.
   * - R12
     - Two registered-ready stages with a slot every fourth cycle give
       waits of two cycles, and a release waits for buffer space.
     - medium
     - The specification defines contention, the slot limiter announces
       each slot one cycle ahead, and tree-state commands need no buffer
       entry.
     - runs ``test=workload``, ``test=latency``
     - Passes (gatesim). The figures (6 and 5 cycles, 1,278 M/s) are
       those of the RTL runs.
   * - R13
     - After a core reset alone the core's configuration returns to
       defaults while AHB reads show the programmed values.
     - medium
     - Configuration crosses as one snapshot and is copied again after
       every core reset before ``desc_ready`` rises.
     - run ``test=core_reset``
     - Passes (gatesim).
   * - R14
     - Four trees released together return 16 markers in 4 cycles, which
       the single-port tree table cannot track.
     - medium
     - Drain tracking lives in registers.
     - run ``test=release`` (markers returned in a burst)
     - Passes (gatesim).
   * - R15
     - A 12 um channel beside a partition is a short row that the stock
       tap step leaves without taps.
     - low
     - The project's own tap script places taps in every row.
     - sign-off placement check at every level
     - Passes at every level (runs pass-2 and pass-3).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 22 18 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - On the final netlists
   * - C1
     - Flows A, B and C share a set of active tree T. C is learned into
       the way that holds A while A has packets in T's paused queue. A's
       next packet misses and goes to the normal queue, ahead of its
       earlier packets. The scrubber or a dropped learn does the same.
     - high
     - A learn, install or scrub never replaces a live entry. A packet
       that misses always goes to its normal queue, even when its flow is
       learned in that cycle.
     - pipeline model; run ``test=hazards`` (dead way, full set, long
       pause with the scrubber)
     - Passes (gatesim).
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
     - Passes (gatesim).
   * - C3
     - Learning by egress port puts every flow through port 2 into the
       queue of a downstream root that only flow A feeds.
     - high
     - A downstream tree takes only the flows that CIMs name, by install
       commands. Learning by egress port is kept for locally rooted trees.
     - run ``test=cim``
     - Passes (gatesim).
   * - C4
     - After a core reset alone, a flow's next packet misses in the
       cleared table and overtakes its packets in a paused isolation
       queue.
     - high
     - ``desc_ready`` stays low after a core reset until every purge marker
       has returned.
     - release model; run ``test=core_reset``
     - Passes (gatesim).
   * - C5
     - The 2-bit tree generation wraps after four reuses and a stale entry
       of generation 0 hits again.
     - high
     - A tree index is reused only after two scrub epochs, in which every
       slice completed a full scrub pass, and a dropped scrub write is
       retried.
     - run ``test=reuse``; slice bench ``test=directed`` (scrub pass
       beside lane writes, scrub read again after a dropped write)
     - ``test=reuse`` passes (gatesim). The slice bench is RTL only.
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
     - Passes (gatesim).

Faults found by the protocol models
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 22 18 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - On the final netlists
   * - M1
     - A purge marker from before a core reset completes a later purge,
       and a drain marker behind it is taken as current.
     - high
     - Purge completes only on a marker sent after its command; core reset
       again only after core ready.
     - ``tests/cases/release_reset_during_purge.txt``; tree-manager bench
       ``purge``; run ``test=markers`` (the old RTL passes them too)
     - ``test=markers`` passes (gatesim). The tree-manager bench is RTL
       only.
   * - M2
     - Four timeouts wrap the 2-bit queue generation onto a marker still in
       the queue.
     - high
     - Count outstanding markers per generation; never move onto one with
       markers outstanding.
     - ``tests/cases/release_generation_wrap.txt``; tree-manager bench
       ``release``; run ``test=markers``
     - ``test=markers`` passes (gatesim). The tree-manager bench is RTL
       only. The hold that this rule puts on a lost marker is row V1.
   * - M3
     - Drain sent again to a slice that already freed the tree.
     - medium
     - A drain on a freed tree leaves it free and is answered with a
       drain marker, whose check gets status 1.
     - ``tests/cases/release_drain_after_final.txt``; slice bench
       ``directed``; run ``test=markers`` (drain of a freed tree)
     - Passes on the RTL at dba89dc (slice bench and top bench).
   * - M4
     - An install moves a flow to a second isolation queue, whose packets
       leave ahead of older ones behind a final marker.
     - high
     - The final-marker hold covers every later packet of that slice to
       that port.
     - ``tests/cases/release_install_behind_final.txt``; run
       ``test=release``
     - Passes (gatesim).
   * - M5
     - A timeout while a check is outstanding makes its final marker stale.
     - medium
     - A timeout acts only with no command outstanding for the queue. The
       RTL did not gate its retry so for a ``MARKER_TIMEOUT`` of 0 or 1,
       where the timer can fire one cycle after a command; it now does.
     - ``tests/cases/release_overdue_during_check.txt``; tree-manager
       bench ``release`` at ``MARKER_TIMEOUT`` 0 and 1
     - Unknown: RTL only. The top-bench runs use ``MARKER_TIMEOUT`` 16 and
       above.
   * - M6
     - An install overwrites a flow learned after its lookup.
     - high
     - An install looks its set up again after any newer entry of its set.
     - ``tests/cases/pipeline_install_overwrites_learn.txt``; slice bench
       ``directed``; run ``test=hazards`` (installs meet lane 1 learns at
       every offset)
     - ``test=hazards`` passes (gatesim). The slice bench is RTL only.
   * - M7
     - Lane 1 learns a flow that an install just wrote into the other way,
       giving two live entries.
     - high
     - A learn is dropped after any newer entry of its set, whatever the way.
     - ``tests/cases/pipeline_learn_duplicate.txt``; slice bench
       ``directed``; run ``test=hazards`` (as M6)
     - ``test=hazards`` passes (gatesim). The slice bench is RTL only.
   * - M8
     - An entry enters and leaves the buffer before a later lookup checks
       against it, and that lookup's write overwrites it.
     - high
     - An entry is written no earlier than two cycles after it enters.
     - ``tests/cases/pipeline_write_slot_in_window.txt``; slice bench
       ``directed`` (the write time itself is not visible at the ports)
     - Unknown: RTL only.

Found in verification
---------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 22 18 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - On the final netlists
   * - V1
     - Egress loses slice 1's drain marker of queue 8 (generation 0). The
       drain sent again with generation 1 is answered and the release
       ends, but generation 0 stays outstanding, so queue 8 goes to no new
       tree until a core reset while ``STATUS.free queues`` still counts
       it. Once the other three queues of port 2 are taken, the next
       isolate CIM on port 2 is dropped.
     - medium
     - Specified: the hold is intended while the marker may return. A
       later marker of the same slice through the queue must clear the
       older generations. Open miss of the RTL frozen at d739715, which
       frees the queue only at a core reset. When the release ends, the RTL
       also moves the queue's generation from 3 back onto 0, the lost
       marker's, which is harmless only while the queue stays held: a fix
       of the open miss must not reuse that generation.
     - Run ``test=markers``, case ``markers_lost_for_good``. Egress loses
       slice 1's drain marker of queue 8 (generation 0) and pauses the
       queue at the first drain sent again. The case checks that drain is
       sent again exactly three times, that the release ends with two
       stale markers and a release CIM, that ``STATUS`` counts queue 8
       free, that three isolate CIMs on port 2 take the other queues and
       the fourth is dropped and counted, that a congestion start there
       makes no tree, and that queue 8 takes a root after a core reset.
       It checks the hold as the frozen RTL keeps it, so it must change
       when the open miss is fixed.
     - Passes on the RTL (run lost-marker). An RTL copy that gives a free
       queue with markers outstanding to a new tree fails it. Unknown on
       the netlists: no gatesim run has simulated this case yet.
   * - V2
     - With ``rst_core_n`` and ``rst_fab_n`` low from time 0, the RTL's
       reset synchronizer keeps its random start value until the first
       clock edge. ``desc_ready``, ``cim_rx_ready`` or ``ahb_hreadyout``
       were high at the first edge in 13 of 20 Verilator starts, with 78
       transfers accepted, and unknown in Icarus (run reset-start).
     - low
     - A simulation artifact of the RTL, specified as such; the cells
       clear while the pin is low. Gating the synchronizer's output with
       its pin cured the RTL runs (20 of 20 and Icarus, run reset-fix), but
       the pin then reached the logic past the two flops, and sign-off's
       ``crossings`` failed on ``rst_core_n`` (run pass-4), so the fix was
       taken back out.
     - ``make -C tests/reset``
     - Passes on the netlists of runs pass-2 and pass-3: every ready low
       from time 0 in 20 of 20 random starts and in Icarus (run
       reset-start). The RTL runs fail, as stated; a listed miss.
   * - V3
     - An isolation queue runs 8 cycles in every 520 while a release is
       under way, or 2 in every 520 after a core reset, with
       ``MARKER_TIMEOUT`` 8. Each pause sends drain (or purge) again with
       the next free generation, whose markers queue behind those that the
       next run cannot reach, so the current markers always return stale:
       the release never ends, and after a core reset ``desc_ready`` stays
       low.
     - high
     - The queue's marker timeout doubles at each drain or purge sent
       again in one release or purge, up to 2^15 times. Once its
       earliest firing, P (T-1)+1, outlasts the pauses nothing more is
       queued behind the current markers, and the runs give them back. A lost marker is still answered.
     - Run ``test=markers``, cases ``markers_long_pauses`` with runs of 8
       (sixteen trees released together must end) and
       ``markers_purge_short_runs`` (``desc_ready`` must rise within six
       periods). The RTL before the fix fails both. The tree-manager
       bench ``backoff`` holds one slice's drain markers of queue 3
       through 17 drains sent again, and each must come within the rule's
       window, whose unit reaches 16 x 2^15 cycles at the 15th and must
       stay there.
     - ``test=markers`` passes (gatesim, run pass-14) on the netlists of
       the slice, the tree manager and both revisions of the top. The
       tree-manager bench is RTL only.
