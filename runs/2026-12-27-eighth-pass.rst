Eighth pass: the second revision's clock balance on its final routes, its north margin and its ready outputs
============================================================================================================

The three misses of the second revision in run pass-7 (setup on the north
ready outputs, port-register skew, static drop) and the first revision's
routing markers and hold were traced to their causes and fixed in the
flow, each first in a probe, and ``make signoff`` was run from a fresh
clone in an empty build folder (run ``pass-8``).

- ``pass-8p``: probe of commit 8912656 (the 0.6 um M7 band inside the
  partitions' side edges) in a git worktree, from pass-7's first-revision
  database before global route, against pass-7's partitions, 4 threads.
  Global route, detailed route, extraction; the ECO stage was stopped
  after its first timing report.
- ``pass-9p``: probe of commits 14fd806 to 48d257f for the second
  revision in a git worktree whose build folder held pass-7's partitions'
  views, pass-7's second-revision synthesis and taps database and the
  first revision's chain order; every stage from the power grid to
  global route by hand, 4 threads, then detailed route.
- ``pass-9pb``: the tree stage alone of commit 58fe14b on pass-9p's
  repaired database, to try the synchronizer's early clock.
- ``pass-10p``: the tree, shift-hold and global-route stages of commit
  ddd7bed (the balance's grouping of loads) on pass-8's first-revision
  repair database, in a git worktree with pass-8's partitions' views, 4
  threads, while pass-8's sign-off runs went on.
- ``pass-8``: ``make -k -j 4 NUM_THREADS=7 signoff-cie_slice
  signoff-cie_tm`` from a fresh clone of 8557bbc in an empty build folder,
  started at 00:50 UTC. At 02:46, with both partitions' views written
  and before any top stage had started, that make and the slice's first
  sign-off run were stopped, the clone was moved to 58fe14b, and ``make
  signoff`` was started there. The commits between change only files that
  the tops' stages read (``cie_top.tcl``, ``cie_top_rev2.tcl``,
  ``clock_balance.tcl``, ``global_route_final.tcl``) and ``flow.mk``'s
  recipes, so make's content stamps kept the partitions' stages.

Flow files that the partitions read (8557bbc)
---------------------------------------------

The top's edge keep-out, which only the top uses, lived in the
global-route stage's script, so each change to it rebuilt both
partitions from global route. It moved to ``flow/edge_keepout.tcl``,
which the top's settings call before the first global route through the
existing hook ``level_before_global_route``; and every stage's save now
calls the level's hook ``level_before_save`` if the level has one. Both
are no-ops for the partitions, so their results are those of pass-7 at
the same thread count.

First revision: routing markers at the tree manager's east edge (pass-7: 10 shorts)
-----------------------------------------------------------------------------------

Cause and fix are in the seventh pass's record (8912656: an M7 band
0.6 um inside each side edge, cut short of the top's supply straps).
Probe pass-8p: global route +17.6 ps of setup and +30.0 ps of hold; the
detailed route converged from 5,238 markers in its first pass to 532,
257, 2 and 0, and its report lists none.

First revision: hold after routing (pass-7: -5.9 ps at FF, ECO not applied)
---------------------------------------------------------------------------

Cause. The global-route stage repairs hold to 30 ps at FF on global-route
parasitics; on the extracted routed database the worst hold reads 22 to
36 ps lower: +2.9 ps from 25 (pass-4), -3.5 ps (pass-6), -5.9 ps and
+4.9 ps (pass-7, both revisions), and -2.3 ps in probe pass-8p. The ECO
stage then had to repair and route again, and its reroute of the whole
die stopped three times on DRT-1231 at pins that no change touched (the
scan inputs of ``u_status`` registers), so pass-7's first revision had no
ECO and no sign-off.

Fix (9a55d64). The global-route stages repair hold to 45 ps at FF on the
top, which covers the loss measured in four runs.

Second revision: port-register skew (pass-7: 146.8 ps at SS)
------------------------------------------------------------

Cause (pass-7's record): the tree stage balances each branch on the
detours that it measures on its own global routes; the fresh route at the
end of the second revision's global-route stage (added in 14cb63c to
cure a clock trunk's 474 ps of slew) takes some of those detours away, so
the branches that had been given less delay for them come early.

Fix (14fd806, 48d257f). ``global_route_final.tcl`` balances the clock
again on its fresh routes, before its repair: each pass times the clock
on the global routes, adds chains to the loads that come early against
the latest partition's port registers (as the tree stage does, never
taking delay away), legalizes the new buffers with the clock's other cells
held, and routes what changed. The tree stage's passes became procedures
that both stages call; the tree stage's balance is unchanged. The first
try stopped with SIGFPE in the legalizer at the first chain, since the
stage had not legalized before (48d257f legalizes once first).

Probe pass-9p: 1,178 of 4,235 clock sinks were early after the fresh
route; four passes added 28, 31, 10 and 3 buffers and left 40 early; on
the global routes every sink lies between 15.6 ps before and 42.7 ps
after the target of 660.6 ps at SS. The late end is the west lanes 6 and
7's skid registers, late since the fresh route (the balance cannot make a
sink earlier).

Second revision: static drop in the north margin (pass-7: 1.66% of VSS)
-----------------------------------------------------------------------

Cause. The top's M6 straps run every 10.8 um; at the first revision's
offset the last pair in the north margin lies at y = 260.6 um, 4.1 um
above the north row of partitions and 9.5 um short of the core's edge, so
the rails of the margin's top rows draw their current through 0.12 um M5
straps. The second revision's north margin holds the registers that the
narrower notch pushed west and their balance buffers; the worst node was
a balance buffer at (108.1, 269.2) um.

Fix (14fd806). The second revision shifts its M6 straps 1.5 um south
(offset 10.2 um), so that a pair runs at y = 269.9 um along the north
margin, 0.6 um inside the core's edge; the pairs beside the rows of
partitions then lie 4.4 um below the south row, 4.9 um above it, 6.5 um
below the north row and 2.7 um above it. The first revision keeps its
grid (1.33% and 1.37% in pass-6).

Second revision: setup on the north ready outputs (pass-7: -18.6 ps at SS)
---------------------------------------------------------------------------

Cause. Each ready output is the AND of its port's register and the core's
ready, which the clk_core reset synchronizer gives; the output budget
leaves 501 ps at SS from the clock edge. The synchronizer follows the
reset pin, which the second revision keeps on the notch's north edge
where the first revision has it, 29 um east of the notch's corner; from
(195.4, 148.8) um its gating reached the north ready ports at x = 100 um
through five long-wire buffers.

Fixes. (14fd806) After global placement the synchronizer's flops, with
the cells that they join by nets of at most three pins, move to the band
channel west of the tree manager, at (118.5, 141.0) um. Probe pass-9p: the
repair stage's worst setup at SS (ideal clocks) rose from +90.4 ps to
+141.2 ps, and after the fresh route and repair the ready path read
-4.6 ps (pass-7 -16.5 ps); the net is still buffered through the west
margin, since it feeds the west ready ports too. (58fe14b) The
synchronizer's second stage is balanced 30 ps ahead of the target
(``balance_early``); its branch is shared with the registers beside it,
which come early with it. Probe pass-9pb (tree stage): the second stage at
40.9 ps before the target, within the port-register limit of 58.8 ps
from the mean if the rest stay within the balance's tolerance.

Clean run pass-8
----------------

``make signoff`` at 58fe14b (partitions built by make from the same clone
at 8557bbc, with the same inputs), on this machine's ``signoff`` 1.6d.

Partitions (their figures equal pass-7's, as their inputs and thread
count did):

- ``cie_slice``: SIGNOFF PASS (27 checks). Setup +18.5 ps at SS, hold
  +10.7 ps at FF, clock slew 51.1 ps at TT, port skew 49.3 ps, drop 1.16%,
  24,858 placed cells.
- ``cie_tm``: SIGNOFF PASS (27 checks). Setup +62.1 ps, hold +11.6 ps,
  port skew 36.8 ps, clock slew 17.9 ps, drop 0.35%, 21,795 placed cells.

First revision (``cie_top-base``):

- Global route: setup +21.0 ps at SS, hold +45.0 ps at FF.
- Detailed route: 6,016 markers after the first pass, then 509, 280, 3,
  1, 1, 1, 0; the report lists none.
- ECO stage: setup +2.3 ps, hold +12.2 ps on the extracted database, no
  router marker, so nothing to repair (``no repair: nothing misses``).
- Sign-off: SIGNOFF FAIL, 28 checks pass; ``slack`` passes (setup
  +2.3 ps at SS, hold +12.8 ps at FF in the functional mode and +7.1 ps
  in shift), ``routing`` and ``lvs`` pass, clock slew 38.0 ps. Two fail:

  - ``ir``: 1.552% of VDD (1.5% allowed), 10.9 mV at
    ``clkbuf_3_6_0__09967_`` at (137.0, 269.2) um, the north margin 1.9 um
    below the die's edge, where the first revision still has the M6
    straps' old offset. Fixed in the flow since (24f0d6d): both revisions
    take the second revision's offset, which passed. Not yet run on the
    first revision.
  - ``clocks``: port-register skew 104.3 ps at SS, 77.0 ps at TT and
    62.4 ps at FF (58.8 ps allowed), 45 of 2,793 port registers over, the
    latest ``u_east.depth[9]_reg`` at 624.5 ps against a mean of 520.2 ps.
    Cause (traced on the final database): its leaf buffer sits at
    (183.1, 152.0) um beside its branch's driver, but the balance had put
    one chain of four buffers in front of that leaf and five loads 134 um
    south of it, at the loads' centre: the chain's buffers stand at y =
    136.6, 85.6 and 24.6 um, so the leaf's clock runs 130 um south and
    back. The tree stage's listing showed these registers 66.6 ps after
    the target from the pass that added the chain, and 133.6 ps after it
    at the end. Fix (ddd7bed): early loads of a net more than 40 um apart
    get chains of their own. Probe pass-10p (the tree stage of ddd7bed on
    pass-8's first-revision repair database, 4 threads): the latest sink
    30.0 ps after the target (pass-8: 133.6 ps), ``u_east.depth`` 4.8 ps
    before it, and setup at the tree stage +39.4 ps at SS (pass-8:
    +14.6 ps); at global route +31.1 ps of setup at SS (pass-8: +21.0 ps)
    and +45.0 ps of hold at FF. Not yet run through detailed routing.

Second revision (``cie_top-rev2``):

- Global route: -12.0 ps of setup at SS and -13.4 ps of hold at FF
  before the fresh route; after it, the balance
  on routes (992 sinks early; 36, 24, 7 and 5 buffers; 73 left early
  within the balance's reach) and repair: setup +30.7 ps at SS (pass-7:
  -16.5 ps), hold +40.8 ps at FF. On the global routes every clock sink
  lies between 18.5 ps before and 31.3 ps after the target of 660.0 ps;
  the synchronizer's second stage 32.7 ps before it.
- Detailed route: 7,236 markers after the first pass, then 848, 511, 17,
  4, 4, 0; none in the report.
- ECO stage: setup +15.6 ps, hold +9.7 ps, no marker, nothing to repair.
- Sign-off: SIGNOFF PASS (30 checks). Setup +15.6 ps at SS, hold +9.7 ps
  at FF in the functional mode and +3.1 ps in shift, port-register skew
  56.7 ps (58.8 ps allowed), clock slew 21.0 ps, drop 1.25% of VDD and
  1.25% of VSS (the worst node now a tree buffer in the channel between
  slices 1 and 2, at (114.2, 50.0) um; the north margin no longer the
  worst); ``routing``, ``lvs``, ``[frozen]`` (against the first
  revision's final netlist), ``gatesim``, ``drc`` and ``mutants`` pass.

Own checks
----------

``make checks checks-rev2`` run at the end of ``make signoff``, after
every sign-off run, on pass-8's databases.

- Pass: the four-state simulation (4,000 cycles, no unknown control
  output), SLVT share (5.3% slice, 3.4% tree manager, 1.1% top),
  utilization (51.9% and 52.0%), channels (at most 12 um), the scan shift
  through every chain of every level, the partitions' clock skew at SS,
  TT and FF, and pin match (1,724 pins on the unchanged edges match the
  first revision exactly; 291 moved with the notch's edge in the same
  order).
- Fail, first revision: flat timing at SS in the functional mode, setup
  -17.7 ps (TNS -19.9 ps) from the input ``cim_rx_data[80]`` to
  ``u_north.g_port[1].u_rx.main_data[16]_reg`` and -2.3 ps on
  ``cim_rx_data[84]``; sign-off's ``slack`` read +2.3 ps at worst. FF
  and the shift mode pass (hold +6.5 ps at FF, +20.6 ps at SS). The
  difference was not traced; the first revision's setup margin is small
  in both.
- Fail, first revision: clock skew, 104.3 ps at SS, 77.0 ps at TT,
  62.4 ps at FF at ``u_east.depth[9]_reg``, as sign-off's.
- ``make checks-rev2``, second revision: SLVT share (1.8%) and channels
  pass; flat timing at FF and in the shift mode passes; flat timing at SS
  in the functional mode fails, setup -164.0 ps (TNS -996.3 ps) from
  ``u_xbar.grant[1]_reg`` into slice 0's ``reports.count[1]_reg`` (and
  four more such paths to -116.4 ps), where sign-off, which times slice 0
  through its Liberty view, reads +15.6 ps at worst. The views' optimism
  on paths into the partitions is the suspected cause and was not traced;
  pass-5b read -221.1 ps the same way. Its scan shift, clock skew and cell
  classes had not ended at the time of writing.

Placed cells by class (``make checks``, first revision's chip: the top
with four slices and the tree manager), against about 117,000 planned:

===================================  ========  ==========
class                                cells     area (um2)
===================================  ========  ==========
logic                                84,420    8,450.8
flops                                22,404    8,166.5
clock gates                          186       48.8
clock tree buffers and inverters     5,888     1,105.7
clock balance buffers                385       39.3
hold buffers                         20,862    2,127.7
other repair cells                   12,206    1,298.6
tie cells                            489       21.4
placed, less fill, taps and macros   146,840   21,258.8
===================================  ========  ==========

Of the hold buffers, 9,093 are in the top, 2,188 in each slice and 3,017
in the tree manager. Where they sit by path class is ``make hold-paths``,
not run on pass-8; the cause recorded in earlier passes (two top
registers share only part of a long clock latency, so on-chip variation
on the rest is repaired with buffers) was not changed.

What stays open
---------------

- The first revision's drop and port-register skew, with fixes in the
  flow (24f0d6d, ddd7bed) that no clean run has judged yet; the next clean
  run rebuilds both tops (every top stage reads ``cie_top.tcl``), and the
  partitions' stages keep their content stamps.
- The first revision's setup margin at sign-off (+2.3 ps at SS), and the
  second revision's port-register skew margin (56.7 ps of 58.8 ps).
- The ECO stage's reroute on DRT-1231 (pass-7), not needed in pass-8 and
  not traced.

After pass-8, b687fdb makes the clock cells' hold for legalization one
procedure that the balance on routes and the fresh route's repair share;
probe pass-11p ran ``global_route_final.tcl`` of b687fdb on pass-9p's
global-route database (balance 1,931 sinks early, then 221, 27; setup
+17.8 ps at SS, hold +45.0 ps at FF, 1,107 clock cells held).
