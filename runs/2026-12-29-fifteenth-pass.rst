Fifteenth pass: the tree manager's outline for the backoff RTL
==============================================================

Run ``pass-15`` builds the RTL of c6e380a with the tree manager in an
outline 14 rows taller (8afad53). ``make signoff`` ran once, in a fresh
clone of 8afad53, with 7 threads a stage and the build folder of pass-14.
Make's content stamps started the tree manager from its floorplan, both
top revisions from theirs, and the slice from its ECO stage, whose script
had changed at bf83643. The slice's ECO stage wrote the database that it
had before, so its fill, final, GDS and views were kept from pass-12. Every
level's ECO stage ran under make, the second revision's shift-mode round
too. The run took from 15:10 to 18:54 UTC.

Cause
-----

The marker-timeout backoff of c6e380a took the tree manager's netlist from
17,576 to 18,518 cells, and its start utilization rose to 54.0% in the
outline of 55.08 x 100.17 um that was sized for the RTL before it
(``runs/excerpts/pass-15/cie_tm.utilization.txt``)::

    UTILIZATION: cie_tm start (build/cie_tm/floorplan.odb): core 5350.9 um2, cells 2528.0 um2, macros 361.2 um2, 54.0%
    UTILIZATION FAIL: cie_tm starts at 54.0%, outside 51.0% to 53.0% (target 52%)

Fix
---

The outline is now 55.08 x 103.95 um (385 rows), a die of 5,725.6 um2
against the goal of at most 5,760 um2. Its corner in the top stays at
(124.416, 146.88) um, so the north edge moves from 247.05 to 250.83 um,
5.7 um below slice 0's north edge. The channel to slice 0 (11.88 um), the
band channel (11.34 um) and the east edge at 179.496 um, 19.95 um west of
0.57 W, are unchanged, as are the pins' spans along each edge, the SRAM's
place and both tops' settings. The height was chosen over the width
because a wider block would narrow the second revision's gap east of it,
which holds the notch-side registers and the AHB block, while the taller
one leaves 20.3 um of north margin above it, more than the 14.6 um above
slice 0, which the data of the western north ports crosses on its way east.

::

    UTILIZATION: cie_tm start (build/cie_tm/floorplan.odb): core 5555.0 um2, cells 2528.0 um2, macros 361.2 um2, 52.0%
    UTILIZATION PASS: cie_tm starts at 52.0%, within 51.0% to 53.0% (target 52%)

Results
-------

The flow's own figures at each stage (setup at SS, hold at FF):

=========================  ==================  ==================  ==================
Stage                      ``cie_tm``          ``cie_top-base``    ``cie_top-rev2``
=========================  ==================  ==================  ==================
Placed (repair), setup     +119.7 ps           +143.4 ps           +103.9 ps
Tree stage, setup / hold   +94.6 / +8.3 ps     +40.3 / +13.4 ps    +29.8 / +4.2 ps
Global route, setup/hold   +67.2 / +11.8 ps    +4.2 / +45.0 ps     +23.5 / +25.2 ps
Routed, setup / hold       +70.1 / +10.0 ps    -7.9 / +25.0 ps     +17.0 / +26.4 ps
Router markers             0                   0                   0
ECO, functional round      no repair           16 cells (2 for     no repair
                                               slew, 14 VT swaps)
ECO, shift round           not a shift level   not a shift level   no repair (+0.9 ps)
Final, setup / hold        +70.1 / +10.0 ps    +15.6 / +25.3 ps    +17.0 / +26.4 ps
Cells (final)              22,593              27,190              28,215
=========================  ==================  ==================  ==================

The first revision's routed database missed setup by 7.9 ps on 13
north-port input paths (the repair's first iteration named
``u_north.g_port[1].u_rx.main_data[44]_reg``), which the ECO stage met
with 14 threshold-voltage swaps after two resizes for slew; its reroute
from the guides ended with 0 markers
(``runs/excerpts/pass-15/cie_top.eco.txt``). The second revision's
shift-mode round found nothing below its floor of 0 ps, at +0.9 ps of
shift hold. The routes of the second revision's north margin were not
read, since its global route ended without overflow and met timing.

Sign-off
--------

``make signoff`` (``--record``, ``runs/signoff.csv``) gave SIGNOFF PASS at
every level (``runs/excerpts/pass-15/``):

=====================  ==================  ==================  ==================  ===================
Figure                 ``cie_slice``       ``cie_tm``          ``cie_top-base``    ``cie_top-rev2``
=====================  ==================  ==================  ==================  ===================
Verdict                PASS (27)           PASS (27)           PASS (30)           PASS (30)
Setup, SS              +4.6 ps             +70.1 ps            +15.6 ps            +17.0 ps
Hold, FF (func)        +10.1 ps            +10.0 ps            +19.8 ps            +26.4 ps
Hold, shift            +10.1 ps            +10.0 ps            +8.4 ps (FF)        +0.9 ps (FF)
Drop, VDD / VSS        1.13 / 0.97%        0.35 / 0.39%        1.19 / 1.16%        1.17 / 1.14%
Port skew, SS          20.3 ps             15.5 ps             34.6 ps             39.8 ps
Clock slew, TT         53.9 ps             23.4 ps             25.5 ps             26.6 ps
Mutants, all/control   30/30, 19/20        29/30, 20/20        30/30, 20/20        30/30, 20/20
=====================  ==================  ==================  ==================  ===================

The second revision's shift hold of +0.9 ps at FF is the thinnest margin
of the run; sign-off and the flow's own timing agree on it.

Own checks of the same run passed, the tree manager's utilization at
52.0% among them, but for the top's clock skew at SS in both revisions::

    rm build/cie_tm/views/cie_tm_ss.latency
    CLOCK SKEW FAIL: cie_top ss missing input build/cie_tm/views/cie_tm_ss.latency

Make had written the tree manager's SS view and then deleted its latency
file as an intermediate file: the top's tree names it only through its
content stamp, and the pattern ``$(BUILD_DIR)/%.latency`` in ``.PRECIOUS``
keeps only files of a rule whose target pattern is that very string. A
makefile of the same shape deleted the file with the pattern and kept it
once the files were named (f4b4393). Make then wrote the view again at
f4b4393, and its latency and Liberty files came out with the SHA-256 sums
that the top's stamps hold, so the top's tree had read the same content.
``make checks checks-rev2`` at f4b4393 on the same databases then passed
every own check (``runs/excerpts/pass-15/checks.txt``). Flat timing reads
+4.6 ps of setup at SS in both revisions, and hold at FF of +6.9 ps in the
first and +0.9 ps (shift) in the second. The clock skew across the levels
is at most 46.8 ps (slice 0 at FF, second revision) against 58.8 ps.

Not run or not checked
----------------------

- The run started from pass-14's build folder, not an empty one. The
  slice's layout stages up to its ECO were not run again, since their
  inputs had not changed; a run of every level from an empty folder takes
  about eight hours of stages and was not made.
- No ``make signoff`` has run with every own check passing: the checks
  passed in a run of their own.
- The release runs, ``make handoff`` and ``make hold-paths`` were not
  run.
- The sign-off runs ran in the clone, where the locked limits do not lie
  beside the checkout, so their ``lock`` check was not applicable (left
  out of the excerpts); ``signoff lock`` in the checkout passes.

Run pass-15b: one make signoff with every check passing
-------------------------------------------------------

``make signoff`` ran once more at 9249156 (RTL c6e380a, flow f4b4393;
9249156 changed only documents and run records since f4b4393), in a
fresh clone, from 20:40 to 23:22 UTC with 7 threads a stage and 4 a
sign-off run. Its build folder was a copy of pass-15's. Make compared
every stage's inputs by content, found none changed, and ran no layout
stage: the log names only the four sign-off runs (the slice's, then the
tree manager's, then both tops' side by side), the tops' pin orders and
the own checks (``runs/excerpts/pass-15b/make-signoff.txt``). The
databases judged are therefore pass-15's (the tree manager and both top
revisions laid out by ``make signoff`` at 8afad53) and the slice's of
pass-12.

Every sign-off run gave SIGNOFF PASS, with the figures of pass-15
(``runs/signoff.csv`` came out unchanged):

=====================  ==================  ==================  ==================  ===================
Figure                 ``cie_slice``       ``cie_tm``          ``cie_top-base``    ``cie_top-rev2``
=====================  ==================  ==================  ==================  ===================
Verdict                PASS (27)           PASS (27)           PASS (30)           PASS (30)
Setup, SS              +4.6 ps             +70.1 ps            +15.6 ps            +17.0 ps
Hold, worst mode       +10.1 ps            +10.0 ps            +8.4 ps (shift)     +0.9 ps (shift)
Release run            PASS (28)           PASS (28)           PASS (31)           PASS (31)
=====================  ==================  ==================  ==================  ===================

Every own check of the run passed, and make removed no file this time
(no ``rm`` line in the log): four-state simulation, SLVT share (7.3%,
3.4%, 1.4% and 1.8%), utilization (slice 52.1%, tree manager 52.0%),
channels, flat timing of both revisions (setup +4.6 ps at SS in both;
hold at FF +6.9 ps in the first and +0.9 ps in shift in the second), the
scan shift through every chain of every level, the clock skew at every
corner (at most 46.8 ps across the levels, slice 0 at FF in the second
revision, against 58.8 ps) and the pin match of the second revision.

Beside the run, in the same folder:

- ``make release`` (``signoff run --release``, nothing may be open):
  SIGNOFF PASS at every level; the two partitions' runs ran beside the
  slice's and the tree manager's sign-off runs, the tops' once their pin
  orders were written (``runs/excerpts/pass-15b/release-*.verdicts.txt``).
- ``make handoff``: every view written and checked against its block
  (exit status 0). The views' optimism against the blocks is in the
  integration guide; the second revision's ``desc_ready`` reads 299.5 ps
  better in the view than in the block at SS
  (``runs/excerpts/pass-15b/handoff.txt``).
- ``make hold-paths`` on the first revision stopped with STA-2204 after
  9,000 of 9,438 hold buffers, at the output port ``ahb_hrdata[3]``, since
  ``get_cells -of_objects`` on a port gives the cells on its net. Fixed in
  ab79b2e, it ran to the end at 9249156 with that script: 4,772 buffers
  end at D pins, 4,469 at scan inputs, 26 at output ports, 22 at
  partition pins and one at a RESETN; 6,497 are on paths within the top
  and 2,487 on port paths (``runs/excerpts/pass-15b/cie_top.hold_paths.txt``).

Not run or not checked in pass-15b:

- No stage ran from an empty build folder; the stages that the run's
  folder held were made by ``make signoff`` at 8afad53 (pass-15) and, for
  the slice up to its ECO stage, by pass-12's flow, whose inputs make
  found unchanged. A run of every stage from an empty folder takes about
  eight hours and was not made.
- The sign-off runs ran in the clone, where the locked limits do not lie
  beside the checkout, so their ``lock`` check was not applicable (left
  out of the excerpts); ``signoff run --only lock`` in the checkout at
  9249156 passes at every level on the same ``signoff/`` files.
