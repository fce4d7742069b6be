Sixth pass: the partitions' drop, the flow's port budgets and the second revision's clock pin
=============================================================================================

Three misses of run pass-5 and pass-5b were traced to their causes and
fixed in the flow, each first tried in a probe against pass-5's
partitions, and then ``make signoff`` was started from a fresh clone in an
empty build folder (run ``pass-6``).

- ``pass-6a``: probe of commit 5837caa (branch of c25f412) in a folder
  seeded with pass-5's build (files and make's content stamps copied):
  the partitions' abstracts written again with the new supply pin shapes
  (their databases, GDS and timing views otherwise as in pass-5), both
  tops from the floorplan on, 7 threads each.
- ``pass-6b``: probe of the second revision's clock pin fix in a folder
  seeded the same way, to global route.
- ``pass-6``: ``make signoff`` from a fresh clone of 27fc60d, started at
  11:08 UTC. At 12:22, before any sign-off run of it had started, the
  clone was moved forward to 6172b83, which empties ``signoff/pending``
  and changes nothing that the flow reads.

Static drop at the partitions' nodes (pass-5: 2.29% of VDD, 2.25% of VSS)
------------------------------------------------------------------------

Cause. Sign-off's drop analysis of the top sees a partition through its
abstract: it spreads the partition's power evenly over the shapes of its
supply pins, with one node at the centre of each shape. With the M6
straps ending at the core edge (the fix of pass-4's edge shorts), each
strap was one shape, so each of slice 3's ten VDD straps took 4.3 mA at
its middle, x = 290.196 um, 5.4 um from the nearest M7 strap of the top on
either side (284.776 and 295.576 um); sign-off's current file shows
2.15 mA in each of those M6 segments, and 16.0 mV of drop at the node.
Slice 2's middle lies 1.06 um from an M7 strap and read 0.94%. In pass-3
and pass-4 each strap had two 0.032 um boundary stubs as well, so the
middle took a third of the current (0.73 mA a side) and read 0.78%.

Fix (commit 004759e). The abstract of each partition gets a supply pin
shape over each cut from its M6 straps down to its own M5 straps of the
same net, where the partition's current actually leaves the strap: 108
shapes a net in the slice, 190 in the tree manager. The partitions'
databases and GDS are unchanged. The top's grid got the same 1,484 M6-to-
M7 via arrays as with the old abstract (compared on pass-6a's pdn stage).

Result (pass-6a, first revision, ``--only ir``): the partitions' nodes
read 0.04% to 0.22% of VDD (1.56 mV at slice 2) and 0.03% to 0.18% of VSS.
The worst points are now the top's own cells at the north edge above the
tree manager (``clkbuf_leaf_97_clk_core`` and north port 2's receive
registers at (137.8, 268.9) um): 1.34% of VDD and 1.43% of VSS against
1.5%. Pass-5 read 9.94 mV (1.42%) of VSS at the same cells, so the top's
own margin there is thin (0.5 mV) and was not widened in this pass.

The flow's port budgets against sign-off's (pass-5: hold -0.3 ps at FF where the flow read +13.7 ps)
--------------------------------------------------------------------------------------------------

Cause. The constraints reference each port's delay to the register
nearest the mean clock arrival (``at_mean_arrival``). With several
corners loaded, as in every flow stage, that is the register nearest the
mean at all of them together; sign-off loads one corner a session and
takes the register nearest that corner's own mean. On pass-5's routed
first revision the flow, with SS, FF and TT loaded, referenced
``u_west.g_lane[4].u_skid.skid_data[101]_reg/CLK`` and read +13.7 ps of
hold at FF on ``desc_data[617]``; sign-off's FF session referenced
``u_north.g_port[3].u_rx.skid_data[60]_reg/CLK``, about 20 ps earlier at
FF, and read -0.3 ps.

Fix (commit 5de9462). After the constraints are read and the parasitics
set, the flow adds to every port delay that has a reference pin a second
delay of the same value: its ``-min`` referenced to the register nearest
the fast corner's mean, its ``-max`` to the one nearest the slow corner's.
OpenSTA then times each port path against the worse of the two. It runs
before every hold repair and in the ECO and final stages.

Result. On pass-5's routed first revision the flow then chose the same
registers as sign-off at SS and FF, and read -2.6 ps at FF on
``desc_data[617]``. In pass-6a the first revision's routed database read
-3.5 ps of hold at FF in the flow (so its ECO stage set out to repair 10
cells), and sign-off, on that database taken to GDS without the ECO, read
-0.68 ps on one endpoint (``desc_data[776]`` into west lane 6's skid
register) in both modes. The ECO stage repairs it in pass-6 (below).

Second revision: slice 0's clock pin (pass-5b: clock slew 0.53 ns, port skew 76.6 ps)
--------------------------------------------------------------------------------------

Cause. Slice 0's clock pin lies on its north edge at (22.5, 256.5) um.
The tree builder put the branch point for it inside slice 0 and moved it
to the nearest free place, the channel east of slice 0, at
(113.7, 211.7) um. From there the net must cross slice 0 east to west,
where the partitions block M2 to M6 and M7 runs north and south only; the
router took it 334 um round slice 0's south and west sides (pass-5b's DEF:
down the channel on M5, west along the band channel on M6, up the west
margin on M5), 5.5 kOhm and 60 fF, so ``wire4873`` saw 0.53 ns of slew and
the registers behind it came late.

First fix tried (pass-6a): the channels between partitions closed to the
tree's buffers while the tree is built (hard blockages, taken off after
it). The tree builder then merged slice 0, the channel and the tree
manager into one blockage and moved branch points to its far sides: the
north margin's registers were fed from the band channel through a buffer
in the channel, and north port 2's receive registers clocked 141 ps after
the reference register; global route read -113.7 ps of hold at FF. The
run was stopped and the change dropped.

Fix (commit 27fc60d). Slice 0's clock pin stays off the clock net while
the tree is built, and then joins the leaf net of slice 1's clock pin,
which runs in the band channel straight south of it; the wire between
them crosses slice 0 north and south on M7, and ``repair_clock_nets``
buffers it. The clock balance then measures and balances it as any other
branch.

=============================  ==================  ==================
Figure (flow, second revision) pass-5b             pass-6b
=============================  ==================  ==================
Detours, first round           171.4 ps at most    54.1 ps at most
Balance target                 781.3 ps            667.8 ps
Global route, setup SS         -6.6 ps             -4.4 ps
Global route, hold FF          +27.8 ps            +25.9 ps
=============================  ==================  ==================

Pass-6b's detailed route was stopped to give pass-6 the cores and memory;
its sign-off is pass-6's.

Memory
------

The detailed router takes about 17 GB on a top, and the ECO stage's
route as much. Pass-6a's ECO on the first revision was killed by the
kernel's out-of-memory killer while pass-6b's detailed route and pass-6's
two partition routes ran beside it (47 GB on this machine), so pass-6a's
routed database went to GDS without the ECO (``reports/eco.txt`` of that
folder says so) for its drop reading. Two top routes and the partitions'
sign-off runs fit side by side; a third route does not.

Clean run (pass-6)
------------------

``make signoff`` from a fresh clone of 27fc60d in an empty build folder,
started at 11:08 UTC (moved to 6172b83 at 12:22, see above). The first
hour shared the machine with probes pass-6a and pass-6b, which slowed the
partitions' detailed routes to about 1.5 hours.

Partitions
~~~~~~~~~~

=============================  ==================  ==================
Figure (sign-off)              Slice               Tree manager
=============================  ==================  ==================
Verdict                        SIGNOFF FAIL        SIGNOFF PASS
Checks                         26 pass, clocks     27 pass
                               fails
Setup, func, SS                +1.72 ps            +62.10 ps
Hold, func and shift, FF       +7.40 ps            +11.63 ps
Drop VDD / VSS                 1.01% / 1.18%       0.35% / 0.35%
Port-register skew             46.0 ps             36.8 ps
Clock slew, TT                 64.1 ps, 4 of       17.9 ps
                               3,534 pins over 60
Placed cells                   24,856              21,795
Routing, DRC, LVS              clean               clean
=============================  ==================  ==================

The slice's miss: ``clknet_3_3__leaf__21601_``, a leaf of the
publication table's gated clock with 8 registers over 34 x 15 um, driven
by a BUFx12f at (53.2, 24.3) um, was drawn on 86.6 um of wire of which
51.2 um on M2 and M3 (pass-5 drew the same net, from the same buffer
places, on 90.9 um with 35.1 um on M2 and M3 and 36.5 um on M5 and M6).
M2 and M3 carry about twice the resistance of M4 and M5 a um, and
``pub.entries[870]_reg/CLK``, the farthest register, saw 64.1 ps at TT
against sign-off's 60 ps (pass-5: 56.8 ps at the worst pin, 3.2 ps of
margin). The slice's netlist is the one pass-5 had; the flow's change of
port references added 15 cells and moved placement and routing a
little. The flow has no check of routed clock-pin slew at TT against
sign-off's limit. Since the slice failed, ``make signoff`` did not start
the tree manager's or the tops' sign-off runs (each depends on the
slice's); the tree manager's was run by hand in the same folder with
``--record``.

A probe (pass-6c) routes the slice again from its global route with
clock wires from M5 up, as the tree's parasitic estimate already assumes
(``set_wire_rc -clock -layer M5``); its result is below, where it was
reached.

Tops
~~~~

Both tops were built on the pass-6 partitions. The first revision's
global route read +31.2 ps of setup at SS and +30.0 ps of hold at FF; the
second's -33.0 ps of setup at SS on ``u_slice1/scan_out`` to
``scan_out[1]`` (slice 1's clock pin now shares its leaf net with slice
0's; pass-6b read -4.4 ps there) and +25.4 ps of hold. The second
revision's clock balance measured detours of up to 140.4 ps (54.1 ps in
pass-6b with the pass-5 partitions), and 241 of its registers ended more
than 20 ps after the balance target at SS (west lane 1's main registers
36.7 ps after it). Its detailed route was stopped at 14:42 in its third
iteration, to keep the machine's memory for the first revision's ECO and
the slice probe (42 of 47 GB were in use); the second revision was not
signed off in pass-6.

The first revision's detailed route ended with 2 markers on one net; the
flow's timing of it read +19.6 ps of setup at SS and +7.3 ps of hold at
FF with the new port references, so its ECO stage set out to route that
net again (0 cells changed). The ECO's router took about 17 GB and went
194, 194 and 1 markers over its first passes.

Since ``make signoff`` starts no top's sign-off after the slice's
failure, the routed database (before the ECO) was copied to a folder of
its own, taken to GDS with the flow's fill, final and GDS scripts, and
signed off there on a subset of checks (``--only slack, clocks,
electrical, ir, routing, lvs, crossings, frozen, rebuilt, placement,
grid, macros, sdc, constrained, exceptions, levels``; not a sign-off):

=============================  ==================  ==================
Figure (sign-off, first rev.)  pass-5              pass-6, routed, no ECO
=============================  ==================  ==================
Setup, func, SS                +32.9 ps            +19.6 ps
Hold, func and shift, FF       -0.3 ps (one)       +2.7 ps
Port-register skew             43.3 ps             36.7 ps
Clock slew, TT                 37.9 ps             34.3 ps
Drop VDD / VSS                 2.29% / 2.25%       1.33% / 1.37%
Routing                        clean               1 marker (M6 spacing at
                                                   slice 3's west edge, the
                                                   net the ECO reroutes)
LVS, crossings, frozen         pass                pass
Levels                         pass                fail (the slice's FAIL)
=============================  ==================  ==================

So the three fixes hold on the first revision: hold passes at FF in both
modes, where the flow and sign-off now agree within 5 ps (+7.3 and
+2.7), and the drop is within its limit with 0.13% to spare.

The ECO stage then ended with ``eco_applied yes`` and 1 router marker
(2 before). The final database after it, taken to GDS by ``make
signoff``, was signed off by hand in pass-6's folder on the same subset
(``--out build/signoff/p6_base_subset``): setup +22.7 ps at SS, hold
+2.8 ps at FF in both modes, drop 1.33% VDD and 1.37% VSS, port skew
37.0 ps, clock slew 34.3 ps; slack, clocks, ir, electrical, LVS,
crossings, ``[frozen]``, ``rebuilt``, placement, grid and macros pass.
``routing`` fails on one M6 short: the net
``u_west.g_lane[6].u_skid.main_data[24]`` ends at (238.925, 36.432) um,
0.03 um inside slice 3's west edge (238.896 um), where the abstract
obstructs M6 over the whole partition. Before the ECO the same place was
an M6 spacing and end-of-line marker, 0.003 um outside the edge. The
top's router reaches the partitions' M4 edge pins there from above, as
in pass-4's edge shorts; a keep-out for the top's M5 and M6 along the
partitions' edges is the next fix. ``levels`` fails on the slice's FAIL.

Own checks (``make checks``, started by ``make signoff`` on pass-6's
databases; the second revision has none to check)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Four-state simulation, SLVT share (5.3%, 3.4%, 1.1%), utilization
  (51.9%, 52.0%) and channels pass.
- Flat timing across the hierarchy on the routed netlists and SPEF: the
  functional mode at SS fails setup by 1.17 ps on ``cim_rx_data[83]``
  into ``u_north.g_port[1].u_rx.main_data[19]_reg`` (sign-off, which
  times the partitions by their views, reads +22.7 ps at worst); FF and
  the shift mode pass. Flat, the partitions' registers join the mean
  clock arrival that the port budgets count from, so the reference
  register differs from sign-off's; that the 24 ps between the two
  comes from it was not checked.
- Clock-path slew: the project's check wrote "no clock-path slew limit
  in 6 files, so no measurement is needed" and measured nothing. It
  looks for a limit in the SDC and not for sign-off's 60 ps at TT, so it
  did not see the slice's miss: a weakness of the check, listed.
- The scan shift passes on every chain (the partitions' and the top's
  8). The clock skew passes at SS, TT and FF for both partitions and the
  first revision. The parts that read the second revision fail on a
  missing input (the pin order: no ``build/cie_top_rev2/final.odb``; the
  clock skew: no ``build/cie_top_rev2/final.v``), since its route was
  stopped. The cell table was still running at the time of writing.

Probe pass-6c: pass-6's slice from its global-route stage on, with the
slice's clock wires from M5 up (commit after this record's first
version), routed to 0 markers and taken to GDS in a folder of its own,
then signed off on ``--only clocks, slack, electrical, routing`` (not a
sign-off): all four pass; clock slew 51.1 ps at TT (pass-6: 64.1 ps),
setup +18.5 ps at SS (+1.7 ps), hold +10.7 ps at FF, port skew 49.3 ps.
The leaf net ``clknet_3_3__leaf__21601_`` now runs 62.7 um, 25.9 um of it
on M2 and M3 and 26.2 um on M6. The slice's other checks were not run on
it. The pending rows of the slice's clock slew stand for pass-6 and are
to be taken out before the next clean run, since sign-off fails a row
under which nothing fails.

