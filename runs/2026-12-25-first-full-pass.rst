First full pass: every level routed and signed off
==================================================

Run ``pass-1`` took the RTL with the protocol models' rules in it (M1, M2,
M5, M7, M8) through the whole flow at every level: clock trees, routing,
fill, extraction, GDS and hand-off views, then ``signoff run`` in both
modes. The partitions and the top were built from commit d739715 (the slice's inputs were unchanged from 3fa1938, where its build began)
with ``make cie_slice-gds cie_tm-gds``, ``make cie_slice-views
cie_tm-views`` and ``make cie_top-gds``, each partition's ``signoff run``
and the top's with ``--record``. Excerpts of the final reports are in
``runs/excerpts/``.

Outlines
--------

The slice RTL at ``PUB_DEPTH`` 17 started at 55.5% on its 102.6 x 102.6 um
outline. The tree manager grew by 1,844 cells with the outstanding-marker
bits of rule M2 and started at 56.8% on 55.08 x 91.8 um. Both outlines grew
in height only, so that the pins of the west, north and south edges keep
their spans:

==============  ===================  ===================  =================
Level           Outline (um)         Start utilization    Cells (synthesis)
==============  ===================  ===================  =================
``cie_slice``   102.6 x 109.62       51.9%                22,450
``cie_tm``      55.08 x 100.17       52.0%                17,488
==============  ===================  ===================  =================

The die grew by one slice step to 349.92 x 271.08 um. The partitions'
corners now sit on multiples of 0.432 um in x and 2.16 um in y: on the
first top detailed route (a trial on the older partitions) the router found
no access point for each partition's first pin, because the corners at
10.044 um and 147.42 um put every partition pin off the top's M4 and M5
tracks.

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice0/ack_data[0] (cie_slice).
   [ERROR DRT-0073] No access point for u_tm/ack_data[0] (cie_tm).

With the corners on the grid the pin access of the same trial completed
with no error.

Top clock tree and the partition views
--------------------------------------

The top's tree builder balances its registers against the insertion delay
that each partition's Liberty view gives on its clock pin
(``max_clock_tree_path``). With views written from the placed partitions,
whose clock pin was still one unbuffered net of 1,039 fF, the view gave
661 ps and the builder hung chains of 259 delay buffers on the top's
registers (setup -1.6 ns at SS). With views from the routed partitions
(117 to 198 ps) it inserted 118 delay buffers and met +6.7 ps at SS. The
flow therefore writes the views from the final databases, one corner per
session.

Timing ECO on the routed database
---------------------------------

A scripted ECO stage was tried between detailed routing and fill: repair on
extracted parasitics, legalization of the changed cells only, the wires of
the touched nets dropped, and an incremental global and detailed route. On
the slice it changed five cells and 16 nets, but the detailed router took
up every net again (478,868 markers at half of its first pass after 13
minutes, 11.5 GB), as long as the first route. It was stopped and is not
part of the flow; the slice's last misses stay open (below).

Results
-------

Figures of the flow's final stage (``*/reports/final.summary.txt``,
extracted parasitics, every corner loaded) and of the sign-off runs:

==============  ==========  ==========  ===========  ===========  ===========
Level           Setup SS    Hold FF     Hold shift   Static drop  Verdict
                (ps)        (ps)        worst (ps)   (sign-off)
==============  ==========  ==========  ===========  ===========  ===========
``cie_slice``   -4.3        -0.8        -26.7 (SS)   1.34%        OPEN
``cie_tm``      +78.0       +1.8        -38.0 (SS)   0.36%        OPEN
``cie_top``     -25.9       -39.6       -331.8 (SS)  2.83%/3.04%  FAIL
==============  ==========  ==========  ===========  ===========  ===========

The slice passed 25 checks and the tree manager 24, among them equivalence,
the netlist-to-RTL check, crossings, routing, the grid, LVS (traced, as the
kit has no deck), DRC (36 of the windows that the command draws),
electrical limits at the slice, coverage and mutants. Their clocks pass:
port registers within 42.3 ps (slice) and 25.7 ps (tree manager) of the
mean, insertion 266 ps and 234 ps at the slow corner.

Causes of what is open:

- Hold in the shift mode, every level that has scan. The flow repairs hold
  on the functional constraints with ``scan_en`` freed of its case
  analysis, but those constraints give ``scan_en`` no input delay, so its
  paths to the scan flops' SE pins are never timed in the flow. Sign-off's
  shift mode times them and finds up to -38 ps. Fix: a hold repair with the
  shift constraints after the clock tree, before routing.
- Gate-level simulation of ``test=fab_reset``. Synthesis turns register
  enables into ICGs and ties their test enable to ``test_mode``, so while
  the run holds ``test_mode`` at 1 every gated register loads each cycle,
  which the RTL's enables never do. From a random start the slice's learn
  registers are corrupted (seed 2 of the final netlist, and seeds 5, 9, 11,
  16, 22 and 24 of the synthesized one when swept); the tree manager fails
  from every start. A scratch netlist with those test enables tied to 0
  matched the RTL on 24 seeds. Fix: tie them to ``scan_en``, which opens
  every gate in shift and leaves the function alone in test mode. It needs
  every level rebuilt and is not in this pass.
- The slice's -4.3 ps of setup and -0.8 ps of hold. There is no working
  ECO stage yet (above).
- The tree manager's ``scan_en`` port drives the scan flops with no input
  buffer.
- The top's clock tree. It balanced the top's registers against the
  partitions' insertion delay (118 delay buffers in chains on some leaf
  groups), which put the clk_core port registers up to 86.9 ps from the
  mean at SS, against 58.8 ps. The port budgets count from the mean, so the
  CIM inputs miss setup (-25.9 ps) and the descriptor inputs into the
  delayed west lanes miss hold (-39.6 ps at FF). The hold repair at global
  route met +5.1 ps at FF; the routed clock wires took that margin. In the
  shift mode, which times clk_fab and clk_core as one tester clock, the
  clk_fab tree is about 300 ps earlier than clk_core's, and hold misses by
  up to 331.8 ps.
- The top's slew (0.441 ns against 0.32 ns on 57 pins at SS) and its 34
  input ports without a buffer: the flow buffers no ports, and repair at
  global route left long nets that routing made slower.
- The top's static drop, 2.83% (VDD) and 3.04% (VSS) against 1.5%, fed
  over its M7 pins: the M7 straps at a 21.6 um pitch are too sparse.
- Four M2 spacing markers at the notch's east-facing edge, beside the
  ``dep_`` pins, which the router did not clear in 64 passes:

  .. code-block:: text

     violation type: Metal Spacing
       srcs: obstruction: ... net:dep_data[80]
       bbox = (227.4350, 175.1400) - (227.4480, 175.1580) on Layer M2


What failed or was not run
--------------------------

- The top's whole run: FAIL, 21 checks pass (DRC among them); failed
  ``slack``, ``clocks``, ``electrical``, ``routing``, ``ir`` and
  ``gatesim``; ``mutants`` and ``levels`` open.
- No ECO stage, so the slice's -4.3 ps and -0.8 ps stand.
- The flow fixes above (shift-mode hold repair, the ICG test enable, port
  buffers, the top's tree) are diagnosed but not applied: each needs every
  level rebuilt.
- The Murphi models were not rerun.
- Flat timing (``make checks``) reads the three netlists and their SPEF:
  func SS setup -26.1 ps and hold -36.1 ps, func FF hold -32.2 ps, all on
  the top's own paths above.

