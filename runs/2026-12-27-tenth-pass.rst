Tenth pass: slew margin on the top's long nets, flat budgets from the top's registers, and the ECO's reroute
============================================================================================================

Run pass-9 left one sign-off miss, the first revision's ``electrical``
check (four nets into slice 0 over the views' 320 ps at SS), and one own
check failing, the second revision's flat timing at SS. Both were traced
and fixed before this run; the run then showed a new miss in the second
revision, whose cause in the ECO stage's router was found and fixed
during it.

- ``pass-10``: the clone and build folder of pass-9, moved to 19c2a41
  with ``git pull`` and ``make signoff`` started at 15:17 UTC. The
  partitions' stages kept their content stamps (no file that they read
  changed since pass-8's build at 8557bbc); both tops rebuilt from their
  floorplans, since ``flow/cie_top.tcl`` changed. Stopped at 19:01 during
  the second revision's ECO stage (below).
- ``pass-10b``: the second revision from its ECO stage on, at 1242ec5, in
  a copy of pass-10's build folder (``make cie_top_rev2-gds``, then its
  sign-off run).

Slew on the long nets into slice 0 (pass-9, first revision)
-----------------------------------------------------------

Traced on pass-9's databases (OpenROAD, ``report_net`` and the wire of
each net, at the global-route stage with its parasitics and on the
routed database with the extraction). The four nets are broadcast inputs
of slices 0 and 1, driven by one BUFx3 each in the channel between the
two slices. Slice 0's pins are on its north edge, so each net runs up the
channel west of the slice: ``net2894`` (``cfg_scrub_gap[5]``) has
120.6 um of its 144 um on M3, 4.5 kOhm in the extraction.

===========================  ==============  ==========  ===============
pin, at SS                   global route    routed      wire cap (fF)
===========================  ==============  ==========  ===============
u_slice0/cfg_scrub_gap[5]    204.3 ps        339.4 ps    23.1 / 31.1
u_slice0/cmd_data[33]        201.3 ps        330.3 ps    30.5 / 41.0
u_slice0/cmd_data[34]        202.3 ps        327.6 ps    30.7 / 40.5
u_slice0/cmd_data[43]        200.6 ps        321.4 ps    28.7 / 44.9
===========================  ==============  ==========  ===============

The routed slew is 1.6 to 1.66 times the global-route estimate, which the
stage's repair had met with the top's 35% margin (208 ps). On the same
estimate, 126 partition inputs read over 160 ps.

Fix (19c2a41): the top's slew margin is 50%, for repair at placement and
on the global routes, so that the global-route repair leaves at most
160 ps, about 270 ps routed at that ratio. The ECO stage's own slew
repair (1ebb1e9) stays as the last step.

Flat timing's port budgets (pass-9, second revision)
----------------------------------------------------

The flat check read the top's constraints as written, and their
``at_mean_arrival`` measured the mean over every register of the flat
netlist, the partitions' included. The top's sign-off, where each
partition is one cell of its view, measures it over the top's own
registers, and the port registers of every top input and output sit at
the top. Fix (b59389a): ``scripts/flat_timing.tcl`` reads a copy of the
constraints in which each ``at_mean_arrival`` is replaced by its own
``top_port_reference``, which takes the mean over the top's own
registers (midpoint of each clock pin's early and late arrival) and the
register nearest it, and logs both means. Constraints without
``at_mean_arrival`` stop the check, which its self-test shows. On pass-9's
second revision at SS (same databases): clk_core from
``u_east.depth[47]_reg`` at a mean of 608.8 ps over 3,649 top registers
(628.3 ps with the partitions' 18,191), setup +14.0 ps (sign-off +14.1 ps;
the old reference read -3.2 ps), hold +21.9 ps.

Clean run pass-10
-----------------

``make signoff`` at 19c2a41 on this machine's ``signoff`` 1.6d; the tops'
stages at 7 threads each, the sign-off runs at 4.

Partitions, whose databases and views are pass-9's:

- ``cie_slice``: SIGNOFF PASS (27 checks): setup +18.5 ps at SS, hold
  +10.7 ps at FF.
- ``cie_tm``: SIGNOFF PASS (27 checks): setup +62.1 ps, hold +11.6 ps.

First revision (``cie_top-base``):

- Repair stage: 889 slew violations repaired with 1,297 buffers in 657
  nets and 281 resized cells (pass-9: 222 violations).
- Global route: 473 slew violations repaired (682 buffers in 455 nets);
  setup +30.4 ps at SS, hold +45.0 ps at FF; 27,194 cells (pass-9:
  25,547). The worst partition input on the estimate is 159.8 ps
  (``u_slice3/cmd_data[27]``; pass-9: 207.9 ps).
- Detailed route: 5,639 markers after the first pass, then 518, 230, 1,
  0.
- ECO stage: setup +17.6 ps, hold +22.1 ps, no pin over its slew limit,
  no router marker: nothing to repair.
- Sign-off, first run (in ``make signoff``): SIGNOFF FAIL, 29 checks pass,
  ``levels`` fails: it read ``build/signoff/release-cie_slice/report.json``,
  the report of a release run of the slice started by hand during the
  run (below), which failed, in place of the slice's sign-off run. That
  folder was moved out of the build folder and the sign-off run was
  started again by hand with the same command (``signoff run
  signoff/cie_top.toml -j 4 --record``, 18:46 to 19:57 UTC), which gave
  SIGNOFF PASS (30 checks) with the same figures.
- Figures (both runs): setup +17.6 ps at SS
  (``cim_rx_data[81]`` into north port 1), hold +21.1 ps at FF in the
  functional mode and +19.9 ps in shift, the worst partition input
  284.9 ps at SS (``u_slice0/cmd_data[33]``; 320 ps allowed), port-register
  skew 32.9 ps at SS for ``clk_core``, clock slew 25.6 ps at TT, drop
  1.00% of VDD and 1.00% of VSS, ``routing``, ``lvs``, ``drc``,
  ``[frozen]``, ``gatesim`` and ``mutants``.

Second revision (``cie_top-rev2``):

- Global route, after the fresh route and the balance on routes: setup
  +9.1 ps at SS (north port inputs), hold +25.7 ps at FF (the repair met
  no more within its setup guard, RSZ-0064); 29,038 cells.
- Detailed route: 7,178 markers after the first pass, then 752, 560, 11,
  0.
- ECO stage: setup -28.3 ps at SS on the extracted routes, hold +28.2 ps,
  2 pins over their slew limit. The worst path, ``desc_data[783]`` into
  ``u_west.g_lane[6].u_skid.main_data[15]_reg``, read +54.0 ps on the
  global routes: routed, the net from ``wire2401`` (BUFx12f) to
  ``_14143_`` went from 26.6 to 41.6 fF and its stage from 42.8 to
  128.9 ps, and the capture clock came 45.7 ps earlier, less the
  reference's 41.6 ps. The repair (2 cells resized for slew, 2 swapped
  in threshold voltage and one pin swap) left +9.7 ps on the extraction
  of the unchanged wires; its incremental detailed route then read 583
  markers after its first pass over the die, then 501 and 501, all metal
  spacing on M1 (344) and M2 (157). The run was stopped there.

The ECO stage's reroute
-----------------------

Probe: the second revision's unchanged routed database (0 markers in its
own stage), opened alone in a session and given ``detailed_route`` with
the stage's layers, read 171 markers at 40% and 250 at 50% of its first
pass. The router started on a routed database leaves spacing markers on
M1 and M2 where nothing changed, which is what the ECO stage's reroutes
of pass-7, probe pass-12p and pass-10 showed, whatever they repaired.

Fix (1242ec5): after its incremental global route, the ECO stage takes
the wires off every signal net and routes the die again from the guides,
as the detailed-route stage does from the global-route stage's database.
The neighbour-net rule that it replaces is gone. A stage that needs no
repair still passes its database on unchanged, so the first revision is
not touched.

Run pass-10b: the second revision from its ECO stage
----------------------------------------------------

A clone at 1242ec5 on a copy of pass-10's build folder (the sign-off
runs of the partitions copied with it), ``make cie_top_rev2-gds`` at 8
threads from 19:24 UTC. Make rewrote the partitions' SS views (the
latency files, which make keeps as intermediate, had been deleted when
pass-10 was stopped) and ran the second revision's extraction, ECO stage,
fill, final stage and GDS; nothing else changed.

- ECO stage: the same repair as in pass-10 (setup -28.3 ps and 2 slew
  pins before; 4 cells resized or swapped), then 30,665 signal nets taken
  off and routed from their guides: 7,263 markers after the first pass,
  then 851, 614, 19, 4, 1, 0 (about 75 minutes beside other runs). Its
  report: ``router_markers 0 before, 0 after``, ``eco_applied yes``.
- Final stage: setup +6.8 ps at SS (``cim_rx_data[84]`` into north port
  1), hold +18.6 ps at FF, no slew or capacitance violation in the flow's
  report.

- Sign-off (``signoff run signoff/cie_top.toml -D rev=rev2 ... -j 6
  --record``, after ``make handoff-pins-cie_top-rev2``, as
  ``make signoff-cie_top_rev2`` runs it, 20:47 to 21:56 UTC): SIGNOFF
  PASS (30 checks). Setup +6.8 ps at SS (``cim_rx_data[84]`` into north
  port 1), hold +20.0 ps at FF in the functional mode and +5.2 ps in shift
  (``u_config.u_want_sync``), port-register skew 31.3 ps at SS for
  ``clk_core``, clock slew 26.0 ps at TT, drop 1.487% of VDD and 1.443%
  of VSS (at ``clkbuf_5_2__f_clk_core`` in the south margin, 0.013 points
  under the limit), the worst slew 257.7 ps at SS, ``routing``, ``lvs``,
  ``drc``, ``[frozen]``, ``gatesim``, ``mutants`` and ``levels``.
- Own checks (``make -k checks-rev2 pin-match`` in the same clone): SLVT
  share 1.9%, channels, flat timing in both modes at SS and FF (setup
  +9.4 ps at SS; hold +9.7 ps at FF in the functional mode, +5.2 ps in
  shift; the reference mean at SS 619.5 ps over the top's registers,
  sign-off's 0.6196 ns), scan shift through every chain (8 in the top),
  clock skew of every level at SS, TT and FF, cell classes, and pin
  match (1,724 pins on the unchanged edges match exactly; 291 moved with
  the notch's edge in order) pass.
- Cells, second revision's chip: 150,265 placed without fill, taps and
  macros, 21,947 of them hold buffers (10,178 in the top), 14,384 other
  repair cells, 6,435 clock tree and balance cells.

Release bars
------------

``make release-cie_slice`` was started by hand in pass-10's clone at
16:33, on the slice's finished sign-off. It failed ``mutants``: at a
release only the main bench counts (``[[extra_bench]]`` does not), and
the top bench alone caught 25 of the 30 mutants drawn in the slice (85%
needed). The tree manager with the main bench alone (its extra bench
taken out of a scratch copy of its configuration, ``--only mutants``)
also caught 25 of 30. New directed cases in the top bench (``reuse``,
``hazards``, ``release`` and ``cim`` runs, no new run) catch the slice's
survivors 18, 23, 26, 27 and 28 and the tree manager's 4, 5, 13 and 22;
with the main bench alone at ef7b043: slice 30 of 30 and 16 of 20 control,
tree manager 29 of 30 and 17 of 20 (``--only mutants``). The tree
manager's survivor 24 changes ``act_kind`` only where ``act_valid`` is
low; a Yosys equivalence proof of a hand-made copy of that mutant against
the RTL completed, and was not committed. The bench passes its 16 items
on the RTL (``--only bench``, cie_top, ef7b043).

Release runs at f2e2a89 (``make -j 2 release-cie_slice release-cie_tm``
in pass-10's clone, on pass-10's databases, 20:14 to 21:08 UTC): SIGNOFF
PASS for ``cie_slice`` (28 checks) and ``cie_tm`` (28 checks), so with
the new cases the bars of both partitions are met. The tops' release
runs were started at 21:10 (the first revision in pass-10's clone, the
second on pass-10b's build folder).

Own checks of the first revision
--------------------------------

Run by hand in pass-10's clone on its databases (``make -k xcheck
slvt-share utilization channels clock-path-slew flat-timing scan-shift
clock-skew cell-classes``), since ``make signoff`` was stopped before its
checks; ``pin-match`` was left out, since the second revision has no
final database on this flow.

- Pass: the four-state simulation (4,000 cycles, no unknown control
  output), SLVT share (5.3% slice, 3.4% tree manager, 1.6% top),
  utilization (51.9% and 52.0%), channels, the scan shift through every
  chain of the partitions and of the top (8 chains), the clock skew of
  every level at SS, TT and FF, and the cell classes (below).
- Flat timing with the constraints as written (``scripts/flat_timing.tcl``
  of 19c2a41): setup -2.9 ps (TNS -5.2 ps) at SS in the functional mode,
  where sign-off reads +17.6 ps, the reference difference of pass-9; FF
  and the shift mode pass (hold +6.5 ps at FF).
- Flat timing with b59389a's reference (``make -f scripts/checks.mk
  flat-timing`` from the main checkout against pass-10's build folder, in
  a check folder of its own): pass in both modes at SS and FF. At SS,
  clk_core counts from ``u_north.g_port[2].u_rx.main_valid_reg`` at a
  mean of 538.0 ps over 3,649 top registers, the mean that sign-off's
  ``clocks`` check gives (0.538 ns; 553.9 ps with the partitions'
  registers); setup +15.5 ps at SS (sign-off +17.6 ps), hold +20.7 ps at
  SS and +6.5 ps at FF in both modes.
- The clock-path slew check measures nothing: no constraint file sets a
  clock-path slew limit.

Placed cells by class (first revision's chip), against about 117,000
planned:

===================================  ========  ==========
class                                cells     area (um2)
===================================  ========  ==========
logic                                84,420    8,452.0
flops                                22,404    8,166.5
clock gates                          186       48.8
clock tree buffers and inverters     5,900     1,105.6
clock balance buffers                391       39.9
hold buffers                         21,039    2,146.5
other repair cells                   13,592    1,428.3
tie cells                            489       21.4
placed, less fill, taps and macros   148,421   21,408.9
===================================  ========  ==========

Of the hold buffers, 9,270 are in the top; the top's other repair cells
(4,440) came from placement (929), the ports (1,061) and the design's
repair (2,450). The slew margin of 19c2a41 added 1,426 repair cells over
pass-9 (12,166). ``make hold-paths`` was not run.

What stays open
---------------

- All four names pass, but from two runs on two commits: pass-10
  (19c2a41) for the partitions and the first revision, pass-10b (1242ec5)
  for the second revision. The two flows differ in the ECO stage only,
  which the first revision's database passed through unchanged; one
  ``make signoff`` at one commit, in a build folder that starts empty, has
  not been run.
- The first revision's first sign-off run failed ``levels`` on a report
  that a hand-started release run had left in the build folder; the run
  that passed is the one started again by hand.
- The second revision's VDD drop, 1.487%, is 0.013 points under its
  limit, at the clock buffers of the south margin (pass-9: 1.21%).
- The second revision's hold in shift is +5.2 ps at FF, and its setup
  +6.8 ps at SS.
- ``make handoff`` and ``make hold-paths`` were not run on pass-10.
