Twelfth pass: the slice's clock leaves, its shift-mode hold, and the markers run
================================================================================

Run ``pass-12`` took the build folder of pass-11 (RTL of dba89dc) and
changed the flow at 666997e and 143a9ef and the bench at d6d0df8. Make's
content stamps reran what those changes reached: the slice from its
placement, the tree manager's clock-tree and global-route stages (their
databases came out as before, so nothing after them ran again), and both
tops from their clock trees (the first revision) and their floorplans (the
second). Every stage ran with 7 threads, as ``make signoff`` runs them.
The sign-off runs ran at f115828 with ``--record``, the partitions side
by side and the tops side by side after them.

Slice: clock leaves across the SRAM column
------------------------------------------

Pass-11 failed ``clocks`` (28 clock pins over 60 ps at TT, worst
326.3 ps) and ``electrical`` (5 pins over 320 ps at SS). The publication
table's 17 gated clocks each reach 68 registers spread over about 45 by
60 um, on both sides of the west SRAM column (x 55.3 to 72.0 um, y 9.3 to
93.3 um). The tree builder's buffers for those sub-regions fall on the
column and are moved to its west edge, so 53 leaf nets drive registers on
both sides of it. The global router holds only the tree's inner nets to
M5 and above and routes a leaf as a signal net, which went round the
column on M3 and M4. Pass-11's worst, ``clknet_3_6__leaf__21792_``,
carried 33.1 fF of wire for registers 27 um from its buffer.

After the tree, ``flow/clock_split.tcl`` gives the loads on each side of
a macro that both L-shaped routes from the driver cross a buffer of their
own, so the leaf then drives buffers alone. With BUFx4 the router still
routed such a net as a leaf (probe, ``clknet_3_6__leaf__21794_``: 155
guides on M3 and 54 on M4, round the column as far as x 26 um), and with
the tree's own BUFx12f on M5 and M6 (140 and 47 guides), so the split
uses BUFx12f. At global route the probe read no slew miss (pass-11:
435.7 ps) and setup +4.5 ps at SS (pass-11: -24.3 ps).
Only the slice sets it. The split added 103 buffers on 53 leaves
(``runs/excerpts/pass-12/cie_slice.clock_split.txt``).

Slice: hold in the shift mode
-----------------------------

The first sign-off run of the routed slice failed one item::

    fail hold/shift/FF: -0.01343 ns (at least 0), scan_en to pub.entries[849]_reg/SE; 1 of 10964 endpoints miss

The register's gated clock now comes through two split buffers (the leaf
that feeds the publication table's clock gates crosses the column too),
and arrives 235 ps after the edge against 161 ps at the reference
register of ``scan_en``. The shift-hold stage had repaired that path on
the placement estimate, and the functional ECO holds ``scan_en`` at 0.
The ECO stage of the slice now runs a second round under the shift
constraints (``flow/eco_shift.tcl``, hold repair alone, on the functional
round's database extracted again)::

    ECO: before, setup 2122.1 ps, hold -11.0 ps
    ECO: 1 cells new or resized
    router_markers 0 before, 0 after

The round routes every signal net again from the guides, as the tops' ECO
does, which took about 40 minutes beside the tops' routing.

Results
-------

=====================  =====================  =====================
Figure                 ``cie_slice``          ``cie_tm``
=====================  =====================  =====================
Verdict                SIGNOFF PASS (27)      SIGNOFF PASS (27)
Setup, SS              +4.6 ps                +101.9 ps
Hold, FF (func/shift)  +10.1 / +10.1 ps       +4.4 / +4.4 ps
Clock-pin slew, TT     53.9 ps (60 allowed)   19.1 ps
Worst slew, SS         272.2 ps (320)         222 ps (320)
Port skew, SS          20.3 ps                20.0 ps
Drop, VDD / VSS        1.13% / 0.97%          0.35% / 0.35%
Mutants, all/control   30 of 30, 19 of 20     30 of 30, 20 of 20
Lines / branches       100 / 100%             100 / 99.2%
Placed cells           26,222                 21,806
=====================  =====================  =====================

Pass-11 for comparison: slice clock-pin slew 326.3 ps, setup +0.18 ps,
hold +6.1 ps, 26,274 cells.

Tops
----

Both tops were built again from their clock trees against the slice's
new views (the first revision) and from the floorplan (the second). Their
global routes read +17.5 / +8.8 ps of setup at SS and +20.5 / +24.2 ps of
hold at FF, and neither ECO stage found anything to repair (``before
setup_ps 21.3 hold_ps 18.5`` and ``before setup_ps 0.1 hold_ps 22.3``).

=====================  =====================  =====================
Figure                 ``cie_top-base``       ``cie_top-rev2``
=====================  =====================  =====================
Verdict                SIGNOFF PASS (30)      SIGNOFF PASS (30)
Setup, SS              +21.3 ps               +0.13 ps
Hold, FF (func/shift)  +21.1 / +5.7 ps        +24.4 / +8.8 ps
Drop, VDD / VSS        1.17% / 1.15%          1.43% / 1.38%
Port skew, SS          36.3 ps                34.1 ps
Clock-pin slew, TT     25.2 ps                28.1 ps
Mutants, all/control   30 of 30, 20 of 20     30 of 30, 20 of 20
Placed cells           27,052                 29,022
=====================  =====================  =====================

Both ran ``gatesim`` with the markers run passing on the synthesized and
the routed netlist at every start state. The second revision's first
sign-off run failed ``rebuilt`` alone::

    error run: rebuilt.built: there is no file build/cie_top_rev2/views/pin_order.txt

The sign-off commands were run by hand rather than through make, whose
targets write the pin order first. ``make handoff-pins-cie_top-base
handoff-pins-cie_top-rev2`` wrote both (the first revision's equal to the
file that its run had read, left from pass-11), and the second
revision's run was started again.

Own checks
----------

``make -k checks`` on the first revision: the four-state simulation, SLVT
share, utilization, channels, flat timing, scan shift and pin match
passed. The clock skew failed across the levels (slices 0 and 2 at 67.9
and 69.4 ps from the top registers that talk to them, against 58.8 ps),
and the cell classes found the 103 ``clksplit_*`` buffers in no class.
The clock-skew check took a partition's insertion delay as the middle of
its view's earliest and latest register, which the split leaves of the
publication table moved to 300.4 ps against the port registers' mean of
270.3 ps. Since 82f4149 it reads the mean that the views publish, and
both checks pass (slice 0 at 37.8 ps at SS, 55.9 ps at FF).
``clock-skew-levels-selftest`` moves the slice's mean 100 ps late and
expects the check to fail (``SELFTEST PASS``, slice 0 at 137.8 ps). ``make
-k checks-rev2``: SLVT share, channels, scan shift, clock skew and cell
classes pass (155,716 cells without fill, taps and macros, 23,549 hold
buffers), and flat timing misses setup at SS::

    FLAT TIMING: func ss setup WNS -0.7 ps TNS -0.7 ps

on ``cim_rx_data[165]`` into ``u_north.g_port[2].u_rx.main_data[37]_reg``,
the path that sign-off reads at +0.13 ps through the partitions' views.
It is listed in ``signoff/pending``; an ECO of the second revision routes
every signal net again and was not run.

The markers run on the netlists
-------------------------------

Pass-11's first revision failed ``gatesim`` on ``test=markers`` (queue
2's release 1959 cycles against the bench's bound of 1578) while the RTL
passed. The netlists were not at fault. With ``clk_fab`` started 0.37 ns
late, its edges fell in the time step of a ``clk_core`` edge every
735 ns, and the bench's blocks of both clocks draw from one random
generator. Verilator ordered the two blocks one way in the RTL build and
the other in the netlist builds, so the stimulus parted at cycle 7808
(``ahb_haddr`` 5c against b4). Given the netlist's draws, the RTL run
repeated the netlist run cycle for cycle, the 1959-cycle release
included. ``clk_fab`` now starts 0.371 ns late, an odd number of
picoseconds, and the bench fails when a period setting brings the edges
together again.

The bound 3 L + R holds only while every run of the queue gives back
everything queued before it. The queues also held their flows' packets
(up to 17 in a period), and a run needs up to 25 cycles to give back 16
markers among them, so runs of 18 cycles left the current generation
behind. The case now runs with 18-cycle runs, where every release must
end, and with 32-cycle runs, where the bound (1592) is checked and a run
that leaves a marker behind fails the case. RTL: 18-cycle runs end 2175
cycles after the release CIMs, 32-cycle runs 1474 (longest release 1010).

Second revision: global route
-----------------------------

The incremental route after repair in the second revision's global-route
stage may now end congested, since the next stage routes the repaired
netlist again from scratch and stops on any overflow. In pass-12 the
incremental route ended without overflow, so that setting was not
exercised, and the fresh route ended without overflow too.

Method
------

- The slice's views after its shift-mode ECO give a mean clock arrival of
  270.33 ps at its port registers, against 270.18 ps in the views that
  both tops' clock trees were built to. Make would build the tops again
  from their trees for that change. That rebuild was stopped, and the
  first revision's GDS was merged again by hand with the slice's final
  GDS, so the tops that were signed off were balanced to a latency
  0.15 ps off the slice's final one.
- The slice's ``ss.latency`` view file was deleted by make at the end of
  the first build, although the flow marks it precious. It was written
  again by ``views.tcl`` for the SS corner alone, and the Liberty view
  came out the same.
- The sign-off runs ran in a clone whose parent holds no lock folder, so
  ``lock`` is N/A in each.

Not run
-------

``make release``, ``make handoff`` and ``make hold-paths``, and one
``make signoff`` from an empty build folder.
