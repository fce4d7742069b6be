Fourth pass: closure fixes on both tops, against the pass-2 partitions
======================================================================

Run ``pass-4`` took both top revisions from the floorplan to GDS with the
closure fixes of commits a2f9847 to 39900d2 and the reset synchronizer of
5b64bf8 (since taken back), in a build folder of its own, against the partitions of run pass-2 (their views,
GDS and sign-off runs unchanged; make was told to hold them old). It is an
iteration on the tops, not the clean ``make signoff`` run: the flow changed
between the two revisions' runs, as listed below, and the partitions were
not rebuilt. Each top ran at 7 threads, side by side.

Causes and fixes
----------------

Port-register skew (pass-3: 69.0 ps at west lane 3)
   The branch to lane 3's skid registers ran from a buffer in the channel at
   x = 114 um down the channel, west along slice 1's south edge on M6 and
   up the west margin on M5: 223 um where the straight line is 110 um. The
   partitions block M2 to M6 and M7 runs north and south only, so no route
   crosses a partition east to west. Placement's estimate missed the detour
   by 64 ps. The clock balance now adds each sink's detour, measured on
   global routes, to the estimate. The first revision ran an incremental
   version of this (commit a2f9847), the second a version that routed again
   after every pass (533b463), which took 48 minutes on its tree stage.
   The committed version (4a20059) measures the detours once a round.

Hold at FF (pass-3: -2.0 and -1.0 ps)
   The global-route stage now repairs hold to 25 ps at the top (was 15).

Static drop of VDD (pass-3: 1.509% in the second revision)
   Sign-off's analysis holds every M7 strap at the supply, so the drop
   comes from below M7. In the south margin it rose from 1.3 mV at the last
   M6 strap (y = 14.4 um) to 10.6 mV at the rails under the slices
   (y = 24.6 um), along the 0.12 um M5 straps, since the next M6 strap falls
   in the partitions' halo. The first revision was built with the top's M6
   straps at half the pitch (commit 80a38d5). That filled the second
   revision's M7 with signal detours, so the second revision was rebuilt
   with M6 at the old pitch and an offset that puts a strap 2.9 um below
   the south row of partitions (39900d2).

Routing shorts at the partitions' side edges (pass-3: four per revision)
   M6 keep-outs of 0.3 um along the partitions' side edges in the detailed
   route did not help (see below) and were taken out again.

Second revision's frozen logic
   Its scan chains are stitched in the first revision's order, flop for
   flop, so that its netlist keeps the first revision's logic.

Cells and hold buffers
----------------------

``make cell-classes`` counts the placed cells of every level by class, and
``make hold-paths`` sorts the top's hold buffers by the path that each
sits on. Both were run on the databases of runs pass-2 (partitions) and
pass-3 (tops), the last complete set; the chip is four slices, the tree
manager and the top.

==========================  ===============  ===============  ===============  ===============
Class (cells / um2)         Slice            Tree manager     Top (first)      Chip
==========================  ===============  ===============  ===============  ===============
Logic of synthesis          16,166 / 1,680   12,304 / 1,149   7,452 / 582      84,420 / 8,451
Flops                       3,534 / 1,288    4,038 / 1,472    4,230 / 1,542    22,404 / 8,167
Clock gates                 25 / 7           66 / 17          20 / 5           186 / 49
Clock tree                  944 / 182        1,057 / 200      1,059 / 175      5,892 / 1,102
Clock balance               0                0                342 / 35         342 / 35
Hold buffers                2,171 / 222      3,126 / 319      5,689 / 580      17,499 / 1,786
Other repair buffers        1,963 / 174      1,300 / 143      3,052 / 461      12,204 / 1,299
Ties                        38 / 2           13 / 1           324 / 14         489 / 21
Total without taps, fill    24,841 / 3,554   21,904 / 3,300   22,168 / 3,395   143,436 / 20,910
Taps                        3,134            1,380            9,699            23,615
==========================  ===============  ===============  ===============  ===============

The plan counted 117,000 placed cells. The chip's 143,436 hold 17,499 hold
buffers and 12,204 other repair buffers. At the top the hold buffers sit
on these paths (pass-3 first revision, FF, medians in ps):

==================  =======  =========  ===========  ===============  ==========================
Path class          Buffers  Endpoints  Hold delay   Slack without    Stages
==================  =======  =========  ===========  ===============  ==========================
Top to partition    1        1          33.6         +25.5            shift hold
Partition to top    44       44         45.1         +9.3             tree 36, global route 8
Ports               1,467    885        67.2         -18.4            tree 1,229, global route 238
Within the top      4,176    3,981      44.7         +14.2            tree 1,901, shift hold 2,259
==================  =======  =========  ===========  ===============  ==========================

Of the buffers within the top, 3,720 sit on scan inputs (SI), and 3,494 of
4,016 timed ones would still meet hold at the final FF without their
buffers: the tree and shift stages repair on placement's estimate with
margins of 15 and 20 ps, which the routed clock then gives back. On the
port paths the input budget counts from the mean clock arrival, derated
early, while the capture clock is late, so a port register needs about
37 ps of hold against about 30 ps of data.

The cause is the clock structure. Two top registers share only 32 to
47 ps of a latency of about 300 ps at FF, since the balance chains sit
below the first two levels of the tree, and the 5% derate on the unshared
part costs 27 to 30 ps, as much as a flop-to-SI hop's own delay (sample
paths of ``make hold-paths``). One common delay above the split of the
top's register tree, with the partitions' clock pins taken off before it,
would let reconvergence pessimism removal credit about 250 ps; in a sample
with 246 ps shared, the derate term fell to 3.8 ps. Scan chains stitched
within each clock leaf would take the skew term off the SI hops. Neither
was done in this rebuild, since both change the top's tree and its hold
picture and need a full run to judge; they are the next steps to remove
the hold buffers.

Results so far
--------------

Flow figures are from each stage's summary and log.

==============================  ==================  ==================  ==================
Figure                          First revision      Second revision,    Second revision,
                                                    M6 at 5.4 um        M6 offset
==============================  ==================  ==================  ==================
Clock balance                   incremental routes  routes every pass   detours per round
Registers about the target      -15.4 to +29.2 ps   -15.2 to +36.4 ps   -15.1 to +40.8 ps
After the tree, setup SS        +36.5 ps            +39.2 ps            +38.8 ps
After the tree, hold FF         +12.4 ps            +13.1 ps            +13.1 ps
Global route, setup SS          -15.4 ps            -1.9 ps             -0.8 ps
Global route, hold FF           +25.0 ps            -84.1 ps            -131.0 ps
Clock wire on M7 (guides)       462 um              16 um               23 um
Signal wire on M7 (guides)      6,101 um            13,415 um           14,173 um
Detailed route, markers         12 shorts           stopped             stopped
Routed, setup / hold (flow)     +55.7 / +2.9 ps     -                   -
==============================  ==================  ==================  ==================

The first revision held hold through routing: +2.9 ps at FF on the
extracted routed database (pass-3: -2.0 ps at sign-off), with setup at
+55.7 ps. Its detailed route ended on 12 shorts, all at the tree
manager's east edge and slice 3's east edge:

.. code-block:: text

   srcs: inst:u_tm net:tm_free_queues\[1\]
   bbox = (179.3280, 235.7650) - (179.3520, 235.9470) on Layer M5
   srcs: net:tm_live_trees\[2\] net:VSS
   bbox = (178.9970, 229.6960) - (179.4960, 229.7280) on Layer M6
   srcs: obstruction:  net:tm_free_queues\[1\]
   bbox = (179.4960, 230.0160) - (179.6510, 230.0480) on Layer M6

``stat_live_trees[2]`` and ``stat_free_queues[1]`` are M4 pins of the
tree manager's east edge at 89.81 and 88.90 um of its height, beside its
VDD strap at 88.53 to 88.82 um and its VSS strap at 88.15 to 88.43 um,
whose ends are pins at the edge. The second revision had its LVS short at the same place in pass-3
(``net4157``, 229.7 um). Two of the 12 are against the keep-outs, which
were then taken out of the flow.

The second revision's global route is the other finding. Its guides put
twice the first revision's signal wire on M7, and the clock kept almost
none. The leaf net ``clknet_5_12__leaf_clk_core`` ran from the channel at
x = 114 um south to the band channel, west to the west margin, north up it
and east along the north margin, 419 um of guides for a box of 24 x 87 um,
so ``clkbuf_leaf_71`` switched 225 ps after its input at FF. North port 2's
receive registers behind it capture 100 to 150 ps late, and the stage's
hold repair stopped after a few buffers, since setup is tight on the same
paths. The clock balance measures its detours on a global route that
allows congestion, where these nets go straight (detours of -7.1 to
+25.4 ps), so it does not see them; and it could not remove a late sink
anyway. Halving the M6 pitch made it worse, and the M6 offset did not
cure it.

A test of the committed clock balance on the second revision's repaired
database (two threads, 25 minutes) left the estimate within -11 to +4 ps
of a global route taken after it, and the top's registers within 30.3 ps
of their mean.

First revision's sign-off
-------------------------

The first revision's ECO stopped on ``DRT-1231`` at
``u_status.hold[21]_reg/SI`` in its router's third pass, a pin that no
change touched, took that net's wires off and routed again, and ended
after 64 passes with 344 router markers against the detailed route's 12
(309 M1 spacing markers, most of them east of the tree manager and around
clock-balance buffers; not traced). The ECO now stops in that case. The
routed database was therefore taken to GDS without the ECO, with the flow's fill, final and GDS scripts, and
signed off (``signoff run signoff/cie_top.toml -D top_build=... -j 5``).

==============================  ==================  ==================
Figure                          pass-3              pass-4
==============================  ==================  ==================
Port-register skew, SS          69.0 ps             30.3 ps
VDD / VSS drop                  1.486% / 1.34%      1.00% / 0.98%
Hold, func and shift FF         -2.0 ps (two)       -0.6 ps (one)
Routing shorts                  4                   12
LVS                             pass                2 shorts
Flat timing, four runs          not run             pass
Scan shift, every chain         not run             pass
==============================  ==================  ==================

The skew is sign-off's ``port_skew_ns`` (0.0303); the own check reads
31.2 ps (``CLOCK SKEW: cie_top ss clk_core 2800 port registers mean 553.3
min 534.6 max 584.5``). Sign-off's ``clocks`` check passes on every item
and asks for the pending skew row to go. The verdict is SIGNOFF FAIL with
25 checks passing; besides routing, LVS and crossings, ``record`` failed,
since ``runs/signoff.csv`` has no row for the name ``cie_top-base`` yet,
and setup is +57.9 ps at SS. The drop is with the top's M6 straps at 5.4 um,
which the flow no longer uses (see the grid above); the committed offset
was not signed off. ``crossings`` fails on ``rst_core_n``: the reset
synchronizer's new gate let the pin reach the logic past the two flops,
so that change was taken back (c8f57bb). ``rebuilt`` fails only because
the pin file's header names this run's build folder. ``mutants`` passes
with 19 of 20 control mutants caught (the survivor is 109, proved
equivalent by ``make mutant-109``).

Not run or not done
-------------------

- The partitions were not rebuilt, and ``make signoff`` was not run from a
  clean checkout.
- The own checks ran on the first revision without its ECO: flat timing
  (four runs), scan shift (every chain), clock skew at every corner,
  channels and SLVT share pass. Utilization and the pin match failed only
  because this build folder lacks the partitions' floorplans and the
  second revision's final database.
- The second revision did not reach GDS in this run.
