Seventh pass: edge keep-out, scan output buffers and the second revision's clock routes
=======================================================================================

Three misses of run pass-6 were traced to their causes and fixed in the
flow, the slice's clock fix of probe pass-6c was carried into a clean run,
and ``make signoff`` was run from a fresh clone in an empty build folder
(run ``pass-7``).

- ``pass-7p``: probe of commit ce4b6a3 in a git worktree whose build
  folder was seeded with pass-6's build (files and make's content stamps
  copied, so pass-6's partitions), both tops from global placement on by
  hand, 4 threads each. The partitions' slow-corner latency files, which
  pass-6's folder had lost, were written again from pass-6's view logs.
  The first revision's detailed route was stopped in its second pass when
  the clean run's tops reached detailed routing, to keep memory for them.
- ``pass-7``: ``make -k -j 4 NUM_THREADS=7 signoff-cie_slice
  signoff-cie_tm`` from a fresh clone of ce4b6a3 in an empty build folder,
  started at 17:43 UTC. At 19:11, with both partitions' views written and
  before any top stage had started, that make and the slice's first
  sign-off run were stopped, the clone was moved to 14cb63c, and ``make
  signoff`` was started there. The commits between change ``flow.mk``
  (recipes and the latency files' keep rule) and add
  ``global_route_final.tcl``, which only the second revision's recipe
  runs; no file that a partition's stage reads changed, so make's content
  stamps kept the partitions' stages and the slice's and tree manager's
  sign-off runs ran once, from ``make signoff`` at 14cb63c.

Routing markers at the partitions' side edges (pass-6: 1 M6 short)
------------------------------------------------------------------

Cause. The net ``u_west.g_lane[6].u_skid.main_data[24]`` reaches
``desc_data[24]``, an M4 pin on slice 3's west edge (x = 238.896 um),
from an M7 track beside the edge: its detailed route (pass-6's
``detail_route.odb``, read by script) runs M7 from y = 25.8 to 36.5 um at
x = 238.848 to 238.880 um, drops to M6 there and ends that M6 wire at
238.880 um, 0.016 um from the abstract's M6 obstruction, which covers the
whole partition. The obstruction is a wide shape, so the technology LEF
asks 0.072 um; the router's own report listed the spacing and end-of-line
markers, and the ECO's reroute turned them into a 0.03 um short.

Fix (ce4b6a3). The global-route stage puts a routing obstruction on M6
and M7, 0.2 um wide, along each partition's west and east edges, over the
partition's height (10 strips per revision). The edge pins stay reachable
on M4 and from M5; the strips draw nothing in the GDS. A script check of
probe pass-7p's first revision found no strip over a supply wire.

Scan output buffers of the partitions' chains (pass-6: -33.0 ps)
---------------------------------------------------------------

Cause. The stitch script brings each partition's chain out through a
buffer, and placed it at the partition instance's lower-left corner. For
slice 1 that is 103 um west of its scan output (an M4 pin on its east
edge, 5.76 um above its corner), and the net from the pin went west to
the buffer and back east across the die to ``scan_out[1]`` on the east
edge (second revision, global route: -33.0 ps at SS; first revision
+37.7 ps on the same detour).

Fix (ce4b6a3). The buffer starts beside the partition's pin, 1 um clear
of the partition's nearest edge. Probe pass-7p: ``scan_out[1]`` is no
longer among the 40 worst endpoints of either revision at global route.

The second revision's clock trunk round slice 0 (pass-6: slew 363 ps)
----------------------------------------------------------------------

Cause. The global-route stage routes the netlist that it opens, repairs
on those routes, and then routes again only the nets that repair changed.
A net that repair leaves alone keeps the route of the first pass, taken
before repair's buffers existed. In probe pass-7p's second revision, the
tree buffer ``clkbuf_5_15__f_clk_core`` in the band channel
(112.5, 141.8 um) drives eight leaf buffers above slice 0 (x 91.7 to
98.4 um, y 259 to 269 um); its guides ran 375.6 um on M5 and M6, west
along the band channel, up slice 0's west margin and east along the north
margin, for a half-perimeter of 148.3 um. Its pins did not move between
the stage's input and output, so the route is the first pass's. Global
route read 474 ps of slew at SS on its loads and hold -79.5 ps at FF
(total -2,028 ps). Pass-6's second revision had the same net on 340 um
(363 ps). A fresh global route of the repaired database, with or without
timing-driven net ordering, took it straight over slice 0 on 116 um of M7.

Fix (14cb63c). The second revision's global-route stage ends with
``global_route_final.tcl``: a fresh global route of the repaired
netlist, then repair again on those routes with the clock's drivers held
in place while repair legalizes (1,044 cells in pass-7), and the
incremental route of what repair changed. A fresh route alone moved
signal nets (probe: setup -114.4 ps at SS with no repair after it). Probe
pass-7p, second revision at global route: setup +0.1 ps at SS, hold
+30.0 ps at FF, no slew or capacitance miss. The first revision's clock
guides run at most 64.6 um beyond their half-perimeter (pass-6 and
pass-7p alike), so its stage is unchanged.

Flow: latency files
-------------------

The partitions' slow-corner latency files, which the top's tree reads,
were missing from pass-6's folder after its later runs. ``flow.mk`` now
keeps every ``.latency`` file as precious (3d4fa37).

Pass-7: the partitions
----------------------

Both partitions were built by make from the fresh clone (ce4b6a3) with
7 threads each, side by side with probe pass-7p's tops at 4 threads. The
slice's detailed route took from 17:58 to about 19:05 UTC.

===============================  ===================  ===================
Figure (sign-off, ``--record``)  ``cie_slice``        ``cie_tm``
===============================  ===================  ===================
Verdict                          SIGNOFF PASS (27)    SIGNOFF PASS (27)
Setup, SS (func)                 +18.5 ps             +62.1 ps
Hold, FF (func and shift)        +10.7 ps             +11.6 ps
Clock slew, TT                   51.1 ps              17.9 ps
Port-register skew               49.3 ps              36.8 ps
Static drop                      1.16%                0.35%
Placed cells                     24,858               21,795
===============================  ===================  ===================

The slice's figures equal those of probe pass-6c, which routed pass-6's
slice again from global route with the clock wires from M5 up; the tree
manager's equal pass-6's.

Pass-7: the tops
----------------

Both tops ran from the floorplan on at 7 threads each, side by side,
from 19:11 UTC. At the end of this session (about 00:00 UTC) the first
revision's ECO stage was in its third routing attempt and neither top's
sign-off run had been started by make (the second revision's waits for
the first revision's GDS).

First revision (``cie_top-base``):

- Global route: setup +16.2 ps at SS (the ready outputs), hold +30.0 ps
  at FF, no slew or capacitance miss; the clock balance measured detours
  of up to 148.4 ps in its first round and 58.7 ps in its third, and
  left 54 registers of ``u_east`` (``depth[*]``, not port registers) up
  to 133.7 ps after its target of 590.1 ps (pass-6: within the
  tolerance). Not traced.
- Detailed route: 10 markers, all shorts of ``tm_free_queues[0]`` and
  ``tm_live_trees[2]`` at the tree manager's east edge: the router
  reached the M4 pins ``stat_free_queues[0]`` and its neighbour from M7
  at x = 179.33 to 179.36 um, just inside the outline (179.496 um), where
  the abstract has no M7 obstruction, and dropped through M6 and M5 to
  them. The strip outside the edge had closed M6 and M7 there, and the
  router's cost for a short against an obstruction let it take the inside.
- ECO stage: before it, setup +41.2 ps and hold -5.9 ps in the flow; it
  resized or added 8 cells and took the wires off the 2 shorted nets and
  80 around the changed cells. Its router stopped twice on DRT-1231 at
  pins that no change touched (``u_status.hold[23]_reg/SI``, then
  ``hold[24]_reg/SI``), and each time the stage took the wires off that
  net and routed again (474 markers after the first pass of its third
  attempt at 23:37). Not ended at the time of writing.

Fix for the next run (8912656, not yet run in a clean pass): the keep-out
gets a 0.6 um M7 band inside each side edge too, cut short of the top's
supply straps (at slices 0 and 1's east edges a VDD strap lies 0.29 um
inside, so the band there is 0.188 um). Probe pass-8p (this flow from
pass-7's first revision at the stage before global route, 4 threads):
setup +17.6 ps, hold +30.0 ps at global route; its detailed route was
stopped in its first pass to keep memory for the clean run's ECO stage
and sign-off.

Second revision (``cie_top-rev2``):

- Global route, after the fresh route of ``global_route_final.tcl``: setup
  -16.5 ps at SS on the ready outputs, hold +30.0 ps, no slew or
  capacitance miss. The tree stage's balance had measured detours of up
  to 183.8 ps.
- Detailed route: 0 markers.
- ECO stage: before it, setup -22.1 ps and hold +4.9 ps; repair reached
  -18.7 ps on ``cim_rx_ready[3]`` (1 cell swapped to a faster Vt, 1 pin
  swap, 1 hold buffer), routed with 0 markers, ``eco_applied yes``.
- Sign-off on a subset of checks (``signoff run signoff/cie_top.toml -D
  rev=rev2 ... --only slack, clocks, ir, electrical, routing, lvs,
  crossings, placement, grid, macros, sdc --out
  build/signoff/p7_rev2_subset``; not a sign-off, and ``[frozen]`` could
  not run before the first revision's final netlist exists): routing,
  LVS, electrical, crossings, placement, grid, macros and sdc pass;
  clock slew 28.3 ps at TT; hold +6.1 ps at FF in both modes. Three
  checks fail:

  - ``slack``: setup -18.6 ps at SS on ``u_core_reset.u_sync.stage2_reg``
    to ``cim_rx_ready[3]``, 4 of 388 output endpoints. The synchronizer's
    second stage sits in the band channel at (195.4, 148.8) um and
    reaches the north ready ports at x = 99 to 100 um through five
    long-wire buffers (about 300 ps at SS); in the first revision it sits
    at (185.4, 148.5) um and the same path reads +16.2 ps at global route.
  - ``clocks``: port-register skew 146.8 ps at SS (58.8 ps allowed), 165
    of 2,793 port registers over; ``u_north.g_port[2].u_rx.skid_data[7]``
    at 437.7 ps against a mean of 584.4 ps, that is, early. Cause: the
    balance delays each branch by what it measures on the tree stage's
    global routes, where the north margin's clock nets ran round slice 0
    (detours of up to 183.8 ps), so those branches got less delay; the
    fresh route at the end of the global-route stage then took them
    straight over slice 0, and their registers now come early by about
    what the detours were. The fix of the clock's slew thus undoes the
    balance. Next: measure the balance's detours on the routes that the
    router keeps (route the clock once, before the balance, and hold
    those routes), or balance again after the fresh route.
  - ``ir``: 1.57% of VDD and 1.66% of VSS (1.5% allowed) at the balance
    buffer ``clkbal_3715301`` at (108.1, 269.2) um, in the north margin
    1.9 um below the die's edge, above slice 0's east end. Not traced
    further; the second revision's north margin holds the registers that
    the narrower notch pushed west of x = 112 um, and their balance
    buffers.

Own checks
----------

``make checks checks-rev2`` run at the end of ``make signoff``, after
every sign-off run; they had not started at the end of this session.
