Thirteenth pass: the doubling marker timeout, the tree manager again and both tops
===================================================================================

Run ``pass-13`` builds the RTL of c6e380a, whose tree manager doubles a
queue's marker timeout at each drain or purge sent again (review row V3).
It took pass-12's build folder; make's content stamps reran the tree
manager from synthesis, the slice's ECO stage (``flow/eco.tcl`` gained a
setup floor, which the slice leaves at 0 ps) and both tops from their
floorplans. Every stage ran with 7 threads, as ``make signoff`` runs them.

The defect and the mend
-----------------------

A release whose isolation queue runs 8 cycles in every 520 while the
engine keeps up to 16 drain markers in it (four generations from four
slices) never ended: each pause longer than the timeout sent drain again
with the next free generation, and its markers queued behind those that
the next run could not reach, so the current generation always came back
stale. The purge after a core reset did the same with runs of 2 cycles,
and ``desc_ready`` stayed low. The tree manager now keeps a 4-bit count a
queue, cleared by the release and by the core reset and raised by each
drain or purge sent again; its timer ticks every 16 x 2^count cycles.

The markers run gained two cases, run on the RTL before and after the mend
(Verilator, bench of b540b48)::

    before: releases under pauses longer than MARKER_TIMEOUT still running 11077 cycles after the release CIMs
    before: desc_ready never rose after the core reset ... purge of queue 9 sent 14 times
    after:  releases under long pauses ended 5874 cycles after the release CIMs
    after:  purge of queue 9 sent 2 times, ready 531 cycles after rst_core_n fell

With the timeout doubling, the M2 case (a queue held for four timeouts)
waits 8,400 cycles where it waited 2,800. The bench's reference model of
queue generations then reported a legal reuse of generation 0 on queue 8
(generations 1 and 2 only by markers, while the draining tree's flows kept
generation 0, then 3 by a new tree, then 0): its rule refreshed a
generation's time at every assignment. An assignment now refreshes it only
when no other generation came since, or when the queue went round; a probe
of the class alone still reports a stale generation assigned after a newer
tree's, and the old class reports the legal reuse.

Tree manager: global route
--------------------------

The first global route of the new netlist overflowed under the west end of
the north pins (20 overflows: M5 13, up to 3 tracks in one cell, M3 5 and
M4 2; M5 is 27% used over the block). The north pins enter on M5 and M3.
A probe on the same placement with 15% of M5 kept back, in place of 25%,
ended without overflow, as did one with M3 at 20% as well; the tree
manager's settings take M5 at 15% alone (ac722e0).

Tops: setup floor of the ECO
----------------------------

Pass-12's second revision routed at +0.1 ps on ``cim_rx_data[165]`` into
north port 2, behind an HB4xp67 hold cell with 115 ps of output slew,
where flat timing read -0.7 ps. The ECO stage now repairs setup on a top
whose routed slack is under 10 ps, to a 15 ps margin (c6d6414).

Tree manager: setup after routing
---------------------------------

The routed tree manager read -4.1 ps of setup at SS on ``cim_rx_data[169]``
into ``u_cim_rx.g_port[2].in_data[41]_reg``, behind two HB4xp67 hold cells
(136 and 180 ps, the second at 118 ps of output slew), where global route
had read +35.2 ps. The tree manager had no ECO stage; it now has one
(c654c2c). The stage resized one cell and routed every signal net again
from the guides with 0 router markers; the final database reads +20.4 ps
(``runs/excerpts/pass-13/cie_tm.eco.txt``).

How make ran
------------

The first ``make signoff`` (at b540b48) stopped on the tree manager's
global route (above) while the slice's ECO stage ran. That make was
stopped with the slice's ECO left running to its end, the tree manager was
built by ``make cie_tm-gds cie_tm-views`` at ac722e0, stopped again for
its ECO and built at c654c2c, and ``make signoff`` then ran once more in
the same folder. Its make found the slice's ECO output equal in content to
pass-12's, so the slice's later stages did not run again, and built both
tops from their floorplans against the new tree-manager views. The
partitions' and the first revision's sign-off runs ran in that make with
``--record``; the own checks of the first revision ran after it.

The second revision
-------------------

The second revision's global route read setup -32.6 ps at SS
(``cim_rx_data[221]`` into ``u_north.g_port[3].u_rx.main_data[29]_reg``
through 13 levels) and hold -37.9 ps at SS and -21.1 ps at FF on the reset
synchronizer's path to ``u_status.u_ack_sync.stage1[0]_reg/RESETN``
(pass-12: +8.8 ps and +24.2 ps). The flow goes on to detailed routing
with negative slack, and the routed database read -61.0 ps of setup on
236 endpoints and -49.5 ps of hold. Its ECO stage stopped in the setup
repair's first iteration with signal 11 in OpenROAD's ``UnbufferMove``
(``Resizer::stitchTrees``). With buffer removal skipped (eb530d8) the
stage was started again by hand with make's command line, and stopped with
``RSZ-0074`` (no tree from the global routes for ``_16953_/Y``). The
second revision has no final database for the current partitions and was
not signed off in this run; its cause was not traced. The global-route
report's worst path runs from the pin through a hold cell, the input
buffer and the receive mux (``_12408_``, AO21 at 106.1, 259.2 um, near the
north edge) and then eleven BUFx12f wire buffers (about 340 ps, the last
at 118.3, 235.7 um) to the register, so the register of north port 3 was
placed far south of its mux; where and why was not read further. Its files in the
build folder are pass-12's. Changing ``flow/eco.tcl`` made make run the
partitions' ECO stages again (``make cie_top_rev2-gds``); those were still
running when this record was written.

Results
-------

=====================  =====================  =====================  =====================
Figure                 ``cie_slice``          ``cie_tm``             ``cie_top-base``
=====================  =====================  =====================  =====================
Verdict                SIGNOFF PASS (27)      SIGNOFF PASS (27)      SIGNOFF PASS (30)
Setup, SS              +4.6 ps                +20.4 ps               +12.6 ps
Hold, FF (func/shift)  +10.1 / +10.1 ps       +8.7 / +8.7 ps         +26.9 / +17.8 ps
Clock-pin slew, TT     53.9 ps (60 allowed)   20.3 ps                24.3 ps
Worst slew, TT         272.2 ps (320)         267.3 ps (320)         206.5 ps (320)
Port skew, SS          20.3 ps                20.6 ps                41.0 ps
Drop, VDD / VSS        1.13% / 0.97%          0.35% / 0.35%          1.11% / 1.02%
Mutants, all/control   30 of 30, 19 of 20     29 of 30, 18 of 20     30 of 30, 20 of 20
Lines / branches       100 / 100%             100 / 99.2%            99.2 / 98.4%
Placed cells           26,222                 22,846                 26,910
=====================  =====================  =====================  =====================

The slice is pass-12's layout; its figures are unchanged. The tree
manager's synthesis grew from 17,576 to 18,518 cells. Its mutant survivors
are listed in ``signoff/pending``: 24 (as before), 92 (queue 10's timer
restart at a returned marker stuck off: with the timeout doubling, no case
tells a restart missed) and 102 (the backoff count's saturation stuck off,
which only a 16th drain sent again in one release reaches).

Own checks (``make checks``) on the first revision: four-state simulation,
SLVT share (7.3%, 3.3%, 1.6%), channels, flat timing (setup +4.6 ps at
SS, hold +8.7 ps at FF, both modes), scan shift through every chain of
every level, and clock skew at every corner and across the levels pass.
Utilization fails on the tree manager: it starts at 54.0% against 52%
(51% to 53% allowed), because of the backoff's cells in the unchanged
outline. The chip counts 154,644 placed cells without fill, taps and
macros, 22,630 of them hold buffers
(``runs/excerpts/pass-13/checks-base.txt``). ``make checks-rev2`` ran on
the second revision's pass-12 files and was stopped; it judges nothing of
this run.

The markers run's new cases passed on both netlists of every level in the
sign-off runs' ``gatesim`` (24 of 24 each).

Not run: ``make release``, ``make handoff``, ``make hold-paths``.
