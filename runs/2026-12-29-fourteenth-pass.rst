Fourteenth pass: the second revision's global route
===================================================

Run ``pass-14`` lays out the second revision of the top again on the RTL of
c6e380a, in pass-13's build folder, with the flow of 057fe80. Make's
content stamps reran the partitions' and the first revision's ECO stages
(``flow/eco.tcl`` had changed at eb530d8); each wrote the database that
pass-13 had, so nothing after them ran again. The second revision ran from
its taps stage, since its settings file changed. Every stage ran with 7
threads. ``make signoff`` then ran at 80d45d9, whose tree-manager bench has
the ``backoff`` run (4c5d2bf).

Cause
-----

In pass-13 the second revision read -32.6 ps of setup at SS after its
global-route stage (``cim_rx_data[221]`` into
``u_north.g_port[3].u_rx.main_data[29]_reg``), where the shift-hold stage's database had read
+152.9 ps on that path on placement parasitics. The stage's setup repair started at -274.2 ps.
The path's receive mux sits at (106.1, 259.2) um and its two registers at
(144.4, 255.2) um, both in the north margin, yet eleven BUFx12f wire
buffers lay on the net between them. Its hold, -37.9 ps at SS, was on the
mux's other register, ``skid_data[29]``, once the setup repair had swapped
the input's hold cell for a BUFx6f.

A probe on pass-13's placement repeated the stage's first global route and
wrote the guides (``runs/excerpts/pass-14/cie_top_rev2.global_route_probe.txt``).
The mux's net took 511 um: west on M2 to the die's west margin, down past
slice 0, east through the band channel and north again between slice 0
and the tree manager. 65 nets of the north margin went round the same way,
each about 490 um for a bounding box of about 140 by 125 um, and the route
read -1046 ps before any repair. The north margin carries every north
port's data east to the tree manager on M2, M4 and M6 alone, since the
partitions take M1 to M6 and M7 runs north and south. Across the
margin at x = 116 um (y 254 to 270.5 um) the guides crossed on 235 M4
tracks, against about 257 that a 25% adjustment leaves. The second revision's shorter north edge
puts more of its logic into that margin than the first revision's. The
detours also follow small changes of the netlist, since the same probe
without the stage's single output buffer routed the net in 54 um.

Fix
---

The second revision's global router keeps 15% of M4 and M6 back instead of
25% (057fe80). On the same placement the first route then sent no net
round slice 0 and read -1.6 ps before repair. With 15% on every layer from
M2 to M6 it read -8.9 ps, so only M4 and M6 were changed.

Results
-------

===============================  =======================  =======================
Second revision                  pass-13                  pass-14
===============================  =======================  =======================
Placed (repair), setup SS        +16.1 ps                 +16.1 ps
Tree stage, setup SS             +31.9 ps                 +32.8 ps
Global route, repair start       -274.2 ps                +4.3 ps
Global route, setup SS           -32.6 ps                 +17.8 ps
Global route, hold SS / FF       -37.9 / -21.1 ps         +55.3 / +45.0 ps
Routed, setup SS                 -61.0 ps (236 ends)      +15.5 ps
Routed, hold FF                  -49.5 ps                 +24.0 ps
Router markers                   0                        0
ECO, functional round            stopped (signal 11)      no repair (at or above the 10 ps floor)
ECO, shift round                 not run                  33 cells (bf83643)
Final, setup SS / hold FF        not reached              +19.7 / +24.2 ps
Cells (final)                    not reached              28,152
===============================  =======================  =======================

Sign-off
--------

``make signoff`` at 80d45d9 (``--record``) signed off the slice, the tree
manager and the first revision. Its run of the second revision was open
on one path, shift-mode hold::

    fail hold/shift/SS: -0.017257 ns (at least 0), u_status.u_alive_sync.data_in[0]_reg/QN
         to u_status.u_alive_sync.stage1[0]_reg/D; 2 of 14611 endpoints miss

The launch register is on ``clk_core`` and the synchronizer's first stage
on ``clk_fab``, whose leaf came 113 ps later at SS. The functional
constraints do not time that pair and the shift mode times it as
synchronous, so only the shift-hold stage repairs it, at placement. The
ECO stage's shift-mode round, which the slice already had, now runs for
the second revision too and keeps off the scan flops' data pins within
one clock as the shift-hold stage does (bf83643). It started at -17.3 ps,
resized or added 33 cells and routed again with 0 router markers
(``runs/excerpts/pass-14/cie_top_rev2.eco_shift.txt``). The round and the
fill, final and GDS stages after it ran with the Makefile's command lines
by hand, as did the sign-off run at bace126, after the pending list lost
the revision's rows (a first run failed ``slack`` on the stale row alone).

=====================  ==================  ==================  ==================  ===================
Figure                 ``cie_slice``       ``cie_tm``          ``cie_top-base``    ``cie_top-rev2``
=====================  ==================  ==================  ==================  ===================
Verdict                PASS (27)           PASS (27)           PASS (30)           PASS (30)
Setup, SS              +4.6 ps             +20.4 ps            +12.6 ps            +19.7 ps
Hold, FF (func)        +10.1 ps            +8.7 ps             +26.9 ps            +24.2 ps
Hold, shift            +10.1 ps            +8.7 ps             +17.8 ps            +5.7 ps (FF)
Drop, VDD / VSS        1.13 / 0.97%        0.35%               1.11 / 1.02%        1.42 / 1.28%
Mutants, all/control   30/30, 19/20        29/30, 20/20        30/30, 20/20        30/30, 20/20
=====================  ==================  ==================  ==================  ===================

The tree manager's ``backoff`` run caught mutant 102; survivor 24 stays
(``act_kind`` while ``act_valid`` is low). The release runs of
``cie_slice``, ``cie_tm`` and ``cie_top-base`` passed (28, 28 and 31
checks).

Own checks: both revisions pass all but the tree manager's utilization.
Flat timing of the second revision reads +4.6 ps of setup at SS and
+5.7 ps of shift hold at FF (``runs/excerpts/pass-14/checks-rev2.txt``);
before the shift round it missed that hold by 18.1 ps at SS.

Not run or not checked
----------------------

- The ECO stage's repair did not run on this revision, so OpenROAD's crash
  in ``UnbufferMove`` on pass-13's routed database was not met again; the
  stage still skips buffer removal.
- The tree manager's start utilization stays at 54.0% (listed).
- ``make signoff`` ran in pass-13's build folder and not from an empty one,
  and make was not run after bf83643, which would rerun every level's ECO
  stage.
- The second revision's release run and ``make handoff`` were not run.
