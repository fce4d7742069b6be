Fifth pass: the clean ``make signoff``, and the second revision again
======================================================================

Run ``pass-5`` is ``make signoff`` from a fresh clone of commit e554380 in
a build folder that started empty: both partitions, both top revisions,
every sign-off run with ``--record``, then ``make checks checks-rev2``,
two builds at 7 threads side by side. It started at 01:57 UTC on
2026-12-26. Run ``pass-5b`` rebuilt the second revision alone with the
fix of commit 3836e36, in a build folder seeded with pass-5's partitions
and first revision (their files and make's content stamps copied), since
pass-5's second revision was stopped at its detailed route (below).
``probe-r1`` took the second revision to global route with that fix
against the pass-2 partitions, to test it before pass-5b.

Fixes that went into pass-5
---------------------------

Routing shorts at the partitions' side edges (pass-4: 12, 2 of them LVS supply shorts)
   The partitions' M6 supply straps ran out to the outline
   (``-extend_to_boundary``), so their ends were pins at the edge, and the
   top's wires to the partitions' M4 edge pins went up through M5 and M6
   just inside the outline and met them: ``VDD`` and
   ``tm_free_queues[1]`` at (179.343, 230.032) um, 0.15 um inside the tree
   manager's east edge at 179.496 um. The straps now end at the core edge,
   0.54 um inside the outline (commit 25e6795).
   Result: the first revision's detailed route ended with 0 markers, and
   sign-off's ``routing`` and ``lvs`` pass.

ECO stage unattended (pass-4: stopped on DRT-1231, then 344 markers)
   Where its routing stops after three attempts, ends with more router
   markers than the routed database had, or leaves a net without wires,
   the stage now passes the routed database on unchanged and writes the
   reason in ``reports/eco.txt``. In pass-5 the first revision's ECO had
   nothing to repair on the flow's own timing (setup +18.7 ps, hold
   +13.7 ps, no router markers) and wrote ``no repair: nothing misses``.

Hold at FF (pass-4: -0.6 ps on one endpoint)
   The top's route hold margin went from 25 to 30 ps.
   Result: -0.3 ps on one endpoint at sign-off (``desc_data[617]`` into
   ``u_west.g_lane[4].u_skid.skid_data[105]_reg/D``), in both modes, while
   the flow's own timing of the routed database read +13.7 ps. See below.

Pending rows
   Sign-off fails a pending row under which nothing fails, so the rows of
   runs pass-3 and pass-4 were taken out before the run (commit e554380);
   the rows that the run still needs were written back from its results.

Partitions
----------

Both partitions are SIGNOFF PASS (27 checks each; lock, frozen, antenna,
rebuilt, levels, faults and record not applicable at a partition). Their
netlists, cell counts, slacks and skews equal those of pass-2; only the
strap ends changed.

=============================  ==================  ==================
Figure (sign-off)              Slice               Tree manager
=============================  ==================  ==================
Setup, func, SS                +11.95 ps           +26.49 ps
Hold, func and shift, FF       +7.48 ps            +10.32 ps
Drop VDD / VSS                 0.997% / 1.158%     0.353% / 0.353%
Port-register skew, SS / FF    45.3 / 26.3 ps      13.0 / 11.6 ps
Placed cells                   24,841              21,904
Routing, DRC, LVS              clean               clean
=============================  ==================  ==================

First revision
--------------

Flow figures from each stage's summary; sign-off from
``build/signoff/cie_top/report.json``.

=============================  ==================
Figure                         pass-5
=============================  ==================
Clock balance detours, rounds  151.3, 50.3, 55.4 ps at most
After the tree, setup SS       +45.4 ps
After the tree, hold FF        +13.4 ps
Global route, setup SS         +18.7 ps
Global route, hold FF          +30.0 ps
Detailed route, markers        0
Routed, setup / hold (flow)    +18.7 / +13.7 ps
ECO                            nothing to repair
=============================  ==================

Sign-off (``signoff run signoff/cie_top.toml --record``, 1.6d): SIGNOFF
FAIL, 28 checks pass, ``slack`` and ``ir`` fail (lock, antenna, faults and
record not applicable; the clone has no lock folder beside it, and a
recording run does not compare).

=============================  ==================  ==================
Figure (sign-off)              pass-4              pass-5
=============================  ==================  ==================
Setup, func, SS                +57.9 ps            +32.9 ps
Hold, func and shift, FF       -0.6 ps (one)       -0.3 ps (one)
Port-register skew, SS / FF    30.3 / 26.6 ps      43.3 / 30.9 ps
Clock slew, TT                 24.6 ps             37.9 ps
Drop VDD / VSS                 1.00% / 0.98%       2.29% / 2.25%
Routing shorts                 12                  0
LVS                            2 supply shorts     clean
DRC (258 rules)                clean               clean
Crossings                      fail (reset gate)   pass
``[frozen]`` logic             pass                pass (0 changes)
Pin order (``rebuilt``)        fail (folder)       pass
Placed cells (sign-off)        22,915              23,789
Power, TT                      145.8 mW            146.1 mW
=============================  ==================  ==================

pass-4's drop is with the top's M6 straps at half the pitch, which the
flow no longer uses. The hold endpoint is ``desc_data[617]`` into
``u_west.g_lane[4].u_skid.skid_data[105]_reg/D``, 1 of 10,367 endpoints
in the functional mode and 1 of 14,607 in the shift mode.

Second revision
---------------

In pass-5 the second revision's clock balance measured detours that grew
from round to round (171.4, 230.4 and 212.4 ps at most; the first
revision's fell from 151.3 to 50.3 and 55.4), since each round's chains
lengthened the routes of the nets that they joined in the crowded north
margin. Its global-route stage then read -193.7 ps of setup at SS and
-128.3 ps of hold at FF (5,918 ps of hold TNS), and the run was stopped in
its detailed route at 04:25.

The same cause was seen on the iteration folder of pass-4 (flow of
e554380 against the pass-2 partitions): the leaf net
``clknet_5_10__leaf_clk_core`` from ``clkbuf_5_10__f_clk_core`` in the
channel between slice 0 and the tree manager at (113.67, 211.68) um to a
buffer at (56.0, 257.6) um, 104 um apart, had 343 um of guides on M5 and
M6 (south to the band channel, west to the west margin and up it), 62.5 fF
and 147 ps of wire delay at FF, and west lane 1's skid register
``skid_data[63]`` captured 130 ps after its scan neighbour launched
(-96 ps of hold on its SI pin).

Commit 3836e36 gives the second revision one round of detour measurement
(``balance_rounds 1`` in its settings; the first revision keeps three).

==============================  ==================  ==================  ==================
Figure                          pass-5 (3 rounds)   probe-r1 (1 round,  pass-5b (1 round)
                                                    pass-2 partitions)
==============================  ==================  ==================  ==================
Detours, first round            171.4 ps            116.6 ps            171.4 ps
After the tree, setup SS        +25.1 ps            -                   +11.9 ps
After the tree, hold FF         +13.0 ps            -                   +13.1 ps
Global route, setup SS          -193.7 ps           +3.6 ps             -6.6 ps
Global route, hold FF           -128.3 ps           +30.0 ps            +27.8 ps
==============================  ==================  ==================  ==================

Pass-5b's detailed route ended with 0 markers (7,062 after its first
pass). On the flow's own extraction the routed database read -32.1 ps of
setup at SS and -17.4 ps of hold at FF, so its ECO stage set out to repair
both (58 cells new or resized, the wires of 863 neighbouring nets taken
off). Its router's first pass ended with 977 markers, as in pass-4's ECO
(368), and the stage was stopped at 07:40 to give the sign-off run the
cores. The routed database was taken to GDS without the ECO, with the
flow's fill, final and GDS scripts (``ROUTED_STAGE=detail_route``), in a
folder that links pass-5's partitions and first revision, and signed off
there (``signoff run signoff/cie_top.toml -D rev=rev2 ... -j 4``, without
``--record``, so that ``record`` fails: a database that skipped its ECO
stage is not the one to record).

``make checks-rev2`` on the same databases: SLVT share (1.7% at the top)
and channels pass; the scan shift passes on every chain of every level;
flat timing fails setup at SS (-221.1 ps) and hold at FF (-7.9 ps) in the
functional mode and hold at FF in the shift mode; the clock skew fails at
FF (76.6 ps on west lane 1, and slice 0's registers 71.8 ps from the top
registers that talk to them) and passes at SS and TT.

=============================  ==================
Figure (sign-off)              pass-5b, no ECO
=============================  ==================
Setup, func, SS                -42.0 ps, 8 endpoints (north port 3's receive registers)
Hold, func and shift, FF       -5.5 ps, 50 endpoints (west lane 1's skid registers)
Port-register skew, SS / FF    50.0 ps / 76.6 ps, 50 of 2,793 registers over at FF (west lane 1)
Clock slew (electrical)        0.529 ns at ``wire4873/A`` against 0.32, 5 pins
Drop VDD / VSS                 2.29% / 2.25% (slice 3's node, as the first revision)
Routing, LVS                   clean (the edge shorts are gone here too)
Crossings, frozen, rebuilt     pass
Pin match (``make``)           pass against pass-5's first revision: 1,724 pins on the
                               unchanged edges match exactly, 291 moved with the east edge
DRC (258 rules)                clean
Verdict                        SIGNOFF FAIL, 26 pass; slack, electrical, clocks, ir, record fail
=============================  ==================

The late branch is the one the probe found: ``wire4873`` hangs on the
leaf net of ``clkbuf_5_10__f_clk_core`` in the channel between slice 0 and
the tree manager, whose detailed route runs round slice 0; its input slew
of 0.53 ns makes west lane 1's skid registers capture 77 ps after the mean
at FF, which fails their port skew and their hold from the west
descriptor inputs. One round of detour measurement cured the global
route's reading of it (+27.8 ps of hold), not the route itself. The fix
belongs in the tree: no leaf net of the north-west registers may start in
the channel; for example a clock buffer placed in the north-west margin
for them, or the tree built with the partitions' blockages in its
clustering.

Static drop at the partitions
-----------------------------

Sign-off's drop analysis of the top models each partition as one node at
its centre, fed through its M6 supply pins. With the straps ending at the
core edge, those nodes read 0.92% to 2.29% of VDD (slice 3 worst, 16 mV),
where pass-3 and pass-4, whose partition straps ran out to the outline,
read 0.42% to 0.78% at the same nodes with two different top grids. The
top's own cells read 1.33% at worst (``clkbuf_leaf_97_clk_core`` at
(137.8, 269.2) um). The V6 cuts between the top's M7 straps and each
partition's M6 pins are the same in number (100 a slice, 95 for the tree
manager) in pass-4 and pass-5. Why the shorter pins move the partition
nodes this much was not traced: the analysis is sign-off's, and the
project does not read its model. The fix of the edge shorts must
therefore keep the straps out to the outline on the rows without edge
pins, or keep the edge pins off the strap rows; neither was tried in this
session, since either needs both partitions and both tops rebuilt (about
five hours).

Hold at the west ports
----------------------

The flow timed the routed first revision at +13.7 ps of hold at FF on its
own extraction, and sign-off read -0.3 ps on ``desc_data[617]``; in pass-4
the two read +2.9 and -0.6 ps on ``desc_data[664]``. The ECO stage starts
only below its floor of 0 ps on the flow's own timing, so it did not run.
The gap on these input-port paths, 3.5 to 14 ps, is larger than the ECO's
margin; the next step is to read both timings of the path side by side
(port driver and slew, input delay, the SPEF of the port net) before
raising the ECO's floor.

Own checks of pass-5
--------------------

``make signoff`` ran ``make checks checks-rev2`` after the sign-off runs.
That make had no ``-k``, so it stopped at the first failing check, flat
timing, and the scan shift, clock skew, cells by class, pin match and
``checks-rev2`` did not run in it (``make signoff`` now passes ``-k``).
The rest were then run by hand in the same build folder with ``make -k
scan-shift clock-skew cell-classes pin-match``, on the same databases.

============================  =======================================================
Check                         Result
============================  =======================================================
Four-state simulation         pass: 4,000 cycles, 22,863 descriptors, no unknown control output
SLVT share                    pass: 5.6% slice, 3.4% tree manager, 1.1% top
Utilization at the start      pass: 51.9% slice, 52.0% tree manager
Channels                      pass: 5 channels, 11.34 to 11.88 um
Clock-path slew               no limit in the six SDC files, nothing to measure
Flat timing at SS             pass in both modes: setup +9.2 ps (func), hold +15.6 ps
Flat timing at FF             fail in both modes: hold -0.18 ps on
                              ``u_west.g_lane[0].u_skid.main_data[14]_reg`` to
                              ``u_slice0/in_lane0[14]_reg``
Scan shift                    pass: every chain shifts as traced (slice 1, tree manager 1,
                              top 8, 145,074 cells)
Clock skew                    pass at SS, TT and FF at every level; top ``clk_core``
                              43.9 ps from the mean at SS (2,794 port registers)
Cells by class                table below
Pin match                     fails: the build folder of pass-5 has no second revision
``checks-rev2``               not run in pass-5 (no second revision there)
============================  =======================================================

The flat hold miss is a top-to-partition path, which sign-off times
through the slice's Liberty view and passes; it is 0.18 ps, within the
4 to 6 ps by which hold inside a block reads worse in flat timing than
alone (``signoff help closing``), and the top's own margin at this path
did not cover it.

Cells by class
--------------

``make cell-classes`` on pass-5's final databases (cells placed, without
taps, fill and macros; the chip is four slices, the tree manager and the
first revision's top):

==========================  ===============  ===============  ===============  ===============
Class (cells / um2)         Slice            Tree manager     Top (first)      Chip
==========================  ===============  ===============  ===============  ===============
Logic of synthesis          16,166 / 1,680   12,304 / 1,149   7,452 / 582      84,420 / 8,451
Flops                       3,534 / 1,288    4,038 / 1,472    4,230 / 1,542    22,404 / 8,167
Clock gates                 25 / 7           66 / 17          20 / 5           186 / 49
Clock tree                  944 / 182        1,057 / 200      1,059 / 175      5,892 / 1,102
Clock balance               0                0                389 / 40         389 / 40
Hold buffers                2,171 / 222      3,126 / 319      7,247 / 737      19,057 / 1,943
Other repair cells          1,963 / 174      1,300 / 143      3,068 / 463      12,220 / 1,301
Ties                        38 / 2           13 / 1           324 / 14         489 / 21
Total                       24,841 / 3,554   21,904 / 3,300   23,789 / 3,559   145,057 / 21,074
==========================  ===============  ===============  ===============  ===============

The partitions' rows equal pass-4's record. The top placed 7,247 hold
buffers (5,689 in pass-3), since the route stage now repairs hold to
30 ps; the causes and the path classes of the top's hold buffers are as in
``runs/2026-12-25-fourth-pass.rst`` (two top registers share 32 to 47 ps
of about 300 ps of clock latency), and ``make hold-paths`` was not run on
pass-5. The plan's 117,000 placed cells stay exceeded by 28,057, of which
the hold buffers are 19,057.
