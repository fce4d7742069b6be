Ninth pass: the partitions' views take an input slew limit, and the first revision's drop and skew fixes
=======================================================================================================

Run pass-8 left the first revision with two sign-off misses (drop in the
north margin, port-register skew) whose fixes were in the flow but not
yet run, and both revisions with own-check misses in flat timing. One of
those was traced to the partitions' views and fixed in the flow before
the run; then ``make signoff`` was run once more (run ``pass-9``).

- ``pass-9``: the clone of pass-8 (``make signoff`` at 58fe14b, its
  partitions built by make from the same clone at 8557bbc), moved to
  77e63d1 with ``git pull`` and ``make signoff`` started at 09:02 UTC, in
  the same build folder. The partitions' stages kept their content stamps
  (no file that they read changed); their timing views were written again
  (``flow/views.tcl`` and the new ``flow/view_limits.tcl`` changed), and
  both partitions' sign-off runs ran again. Both tops rebuilt from their
  floorplans, since the partitions' views and ``cie_top.tcl`` changed.
  A first start of ``make signoff`` at e919d7c at 08:51 was stopped at
  09:00, during the tops' global placement, when the cause below was
  found.

Flat timing into the partitions (pass-8, second revision: -164.0 ps at SS)
--------------------------------------------------------------------------

Traced on pass-8's databases with OpenSTA (``report_checks -through
u_slice0/hold3980/A -fields {slew cap input_pins}`` in the flat setup of
``scripts/flat_timing.tcl``). The path runs from ``u_xbar.grant[1]_reg``
through three wire buffers of the top to slice 0's input ``rpt_ready``.
The last top net, from ``wire4167`` (BUFx16f at (113.7, 201.2) um) to the
pin at (9.9, 146.9) um, is 69.6 fF and 7.7 kOhm in the extraction (the
flow's SPEF and the sign-off's agree on it), so the edge reaches the pin
at 828 ps: 272.5 ps of wire and 348.3 ps in the slice's first cell, a
hold buffer (HB4xp67) at the pin.

In the top's flow and in sign-off the slice is its Liberty view. The
view's setup and hold constraints at each input are scalars, taken at an
ideal edge, and the view gives its inputs no ``max_transition``, so
nothing held the top's nets into the partitions to a slew limit: the
repair stages left them as placement made them, and the sign-off's
electrical check had no limit to hold them to. On pass-8's databases,
timed with the views at SS, 538 of 2,248 partition inputs of the second
revision and 480 of the first were over 100 ps, and 12 and 14 over
320 ps, the kit's limit on its cells' inputs.

Fix (77e63d1). After ``write_timing_model`` the flow adds
``max_transition : 320`` to every input pin and bus of each view
(``flow/view_limits.tcl``, in the flow's views and the hand-off views).
With the new views, OpenSTA lists the 12 pins of pass-8's second revision
as slew violations (``rpt_ready`` at 828.2 ps first); the top's repair
now holds these nets to the limit less its slew margin (35% at the top).
What stays: the view's input checks are still taken at an ideal edge,
so an input at up to 320 ps reads optimistic in the view by what the
first cell inside loses to it; flat timing is the check on that.

First revision's drop and port-register skew
--------------------------------------------

The fixes of 24f0d6d (the M6 straps' offset of the second revision, a
pair 0.6 um inside the core's north edge) and ddd7bed (early loads more
than 40 um apart get balance chains of their own) ran for the first time
through routing and sign-off; causes are in the eighth pass's record.

Clean run pass-9
----------------

``make signoff`` at 77e63d1 on this machine's ``signoff`` 1.6d; the tops'
stages at 7 threads each, the sign-off runs at 4.

Partitions (their databases are pass-8's; only their views were written
again):

- ``cie_slice``: SIGNOFF PASS (27 checks), with the same figures as
  pass-8: setup +18.5 ps at SS, hold +10.7 ps at FF, clock slew 51.1 ps
  at TT, port skew 49.3 ps, drop 1.16%.
- ``cie_tm``: SIGNOFF PASS (27 checks): setup +62.1 ps, hold +11.6 ps,
  port skew 36.8 ps, drop 0.35%.

First revision (``cie_top-base``):

- Tree stage: the balance's last pass left every clock sink between the
  target of 609.3 ps at SS and 29.3 ps after it (pass-8: 133.6 ps after
  it); setup +41.6 ps at SS (pass-8: +14.6 ps).
- Repair stage: 222 slew violations repaired (pass-8: 402), with the
  views' new input limit.
- Global route: setup +30.2 ps at SS, hold +45.0 ps at FF; no slew or
  capacitance violation in the stage's report, so every partition input
  was within 320 ps less the 35% margin on the global-route estimate.
- Detailed route: 5,731 markers after the first pass, then 603, 295, 7,
  1, 0 (55 minutes).
- ECO stage: setup +25.4 ps, hold +11.6 ps on the extracted database, no
  router marker: nothing to repair (the stage then judged setup, hold and
  router markers only).
- Sign-off: SIGNOFF FAIL, 29 checks pass, ``electrical`` fails. Slew at
  SS: 4 partition inputs over 320 ps, the worst slice 0's
  ``cfg_scrub_gap[5]`` at 339.4 ps and ``cmd_data[33]`` at 330.3 ps, in
  both modes (at TT 312.1 ps, at FF 298.0 ps). The routed nets into
  slice 0 are slower than the global-route estimate that the repair had
  met with margin. Everything else passes: setup +25.4 ps at SS
  (``cim_rx_data[74]`` into north port 1), hold +11.2 ps at FF in the
  functional mode and +6.6 ps in shift, port-register skew 25.7 ps at SS
  for ``clk_core`` (pass-8: 104.3 ps; 58.8 ps allowed), clock slew
  27.3 ps at TT, drop 1.04% of VDD and 0.94% of VSS (pass-8: 1.552%),
  ``routing``, ``lvs``, ``drc``, ``[frozen]``, ``gatesim`` and
  ``mutants``.

Second revision (``cie_top-rev2``):

- Global route: +20.1 ps of setup before the fresh route; after it, the
  balance on routes (four passes, 14 sinks left early, the latest
  52.1 ps after the target of 693.5 ps) and repair: setup +11.9 ps at SS
  (``cim_rx_ready[2]`` from the reset synchronizer), hold +45.0 ps at FF.
- Detailed route: 6,995 markers after the first pass, then 823, 517, 22,
  0.
- ECO stage: setup +14.1 ps, hold +13.0 ps, no marker, nothing to repair.
- Sign-off: SIGNOFF PASS (30 checks). Setup +14.1 ps at SS on the output
  ``cim_rx_ready[2]`` and +20.2 ps into registers, hold +11.4 ps at FF in
  both modes, port-register skew 35.6 ps at SS (pass-8: 56.7 ps), clock
  slew 22.9 ps at TT, drop 1.21% of VDD and 1.33% of VSS, the worst
  partition input at 312.6 ps at SS (slice 0's ``cmd_data[23]``, within
  the 320 ps); ``routing``, ``lvs``, ``drc``, ``[frozen]``, ``gatesim``
  and ``mutants`` pass.

The first revision's miss (``electrical``, pass-9)
--------------------------------------------------

Cause. The global-route stage repairs slew to the limit less the top's
margin of 35%, on the global router's estimate of each net. Slice 0 sits
at the west edge, and several of its inputs come from logic more than
100 um east; routed, four of these nets reached slice 0's pins at 330 to
339 ps at SS, above the estimate by more than the margin. The ECO stage,
the place for what the routed database still misses, judged setup, hold
and router markers only, so it passed the database on unchanged.

Fix (1ebb1e9). The ECO stage counts the pins over their slew limit on the
extracted routes too and, where there are any, repairs them with
``repair_design`` at a 10% margin in its incremental global route, with
every placed cell locked, before its timing repair; the new and resized
cells and their neighbours' nets are then routed again as before. The
second revision has no pin over, so its ECO stage passes it on unchanged.

Probe pass-12p: the ECO stage of 1ebb1e9 on pass-9's first revision
-------------------------------------------------------------------

In a git worktree of 1ebb1e9 whose build folder held pass-9's partitions'
views and final files and a copy of pass-9's first-revision routed
database, its extraction and reports; ``flow/eco.tcl`` at 4 threads,
started at 12:08.

- Before: setup +25.4 ps, hold +11.6 ps, 4 pins over their slew limit,
  no router marker.
- ``repair_design`` at a 10% margin: 0 pins over after it; 12 cells new
  or resized; the wires of their nets and of 23 more nets beside them
  taken off.
- The incremental detailed route worked over the whole die: 483 markers
  after its first optimization pass, then 278; it then stopped on
  DRT-1231 at ``u_north.g_port[2].u_rx.main_data[28]_reg/D`` (net
  ``_05194_``), a pin that no change touched, as pass-7's ECO did three
  times. The stage took that net's wires off and routed again.
- The second try's detailed route started from 761 markers after its
  first pass over the die; it had not ended at the time of writing.

Own checks
----------

``make checks checks-rev2`` run at the end of ``make signoff``, after
every sign-off run, on pass-9's databases.

- Pass: the four-state simulation (4,000 cycles, no unknown control
  output), SLVT share (5.3% slice, 3.4% tree manager, 1.0% first
  revision, 1.4% second), utilization (51.9% and 52.0%), channels (at
  most 12 um, both revisions), the scan shift through every chain of the
  partitions and of the first revision, the clock skew of every level at
  SS, TT and FF on the first revision's chip (the tree manager's
  registers 1.4 ps from the top registers that talk to it at SS), pin
  match (1,724 pins on the unchanged edges match exactly; 291 moved with
  the notch's edge in order), and flat timing of the first revision in
  both modes at SS and FF: setup +5.1 ps at SS, hold +6.6 ps at FF.
- Fail: the second revision's flat timing at SS in the functional mode,
  -3.2 ps (TNS -5.7 ps) from the input ``cim_rx_data[236]`` into
  ``u_north.g_port[3].u_rx.main_data[44]_reg`` and -2.5 ps on
  ``cim_rx_data[197]``; FF and the shift mode pass. Sign-off reads
  +20.2 ps on the same path. Cause (traced on the two reports): the input
  delay counts from the register at the clock's mean arrival, which the
  SDC's helper measures on the netlist that the session reads. In the
  flat session the registers inside the partitions count, and the
  reference is ``u_slice1/trees.generation[231]_reg/CLK`` at 672.0 ps at
  SS; sign-off, which reads the partitions as views, takes
  ``u_east.depth[46]_reg/CLK`` at 648.6 ps. The data path and the capture
  clock are the same in both, so the 23.4 ps of reference is the whole
  difference. The first revision's flat setup reads 20.3 ps under
  sign-off's in the same way. The check was not changed; it stays a
  listed miss, and which mean the budgets should count from in a flat
  session is open.
- The second revision's scan shift (8 chains of the top, and the
  partitions') and clock skew at SS, TT and FF pass; its chip has
  148,333 cells placed without fill, taps and macros, 21,763 of them hold
  buffers (9,994 in the top).

Placed cells by class (``make checks``, first revision's chip), against
about 117,000 planned:

===================================  ========  ==========
class                                cells     area (um2)
===================================  ========  ==========
logic                                84,420    8,448.8
flops                                22,404    8,166.5
clock gates                          186       48.8
clock tree buffers and inverters     5,901     1,106.5
clock balance buffers                370       37.8
hold buffers                         20,838    2,125.6
other repair cells                   12,166    1,238.9
tie cells                            489       21.4
placed, less fill, taps and macros   146,774   21,194.2
===================================  ========  ==========

Of the hold buffers, 9,069 are in the top. ``make hold-paths`` was not
run on pass-9.

What stays open
---------------

- The first revision's ``electrical`` miss, with the ECO fix of 1ebb1e9
  that no clean run has judged; the next clean run reruns the first
  revision's ECO stage and what follows it. The ECO's reroute of the
  whole die and its stops on DRT-1231 (pass-7, probe pass-12p) were not
  traced in the router.
- The second revision's flat timing at SS (-3.2 ps, the port budgets'
  reference in a flat session).
- The second revision's setup margin at sign-off: +14.1 ps on the
  ``cim_rx_ready`` outputs.
