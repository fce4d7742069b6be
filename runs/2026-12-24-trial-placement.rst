Trial netlist: first synthesis and placement of every level
============================================================

Every level was synthesized at full size with the project's flow and
placed: the slice and the tree manager on their own outlines, the top with
both partitions as blocks read from the views of the placed partitions.
Timing is at the SS corner with scan flops, clock gates, 5% derates and
35 ps of uncertainty in, with ideal clocks (no tree yet).

Cell counts at first synthesis
------------------------------

==============  ==========  ========================================
Level           Estimate    First synthesis (ASAP7 cells)
==============  ==========  ========================================
``cie_slice``   22,000      21,689 at ``PUB_DEPTH`` 16
``cie_tm``      19,000      15,644
``cie_top``     10,000      13,395 placed (the top's own logic)
==============  ==========  ========================================

The slice was then synthesized at other depths of the pending-update
buffer (``build/lead/pubNN``, the same flow script):

==============  ==========
``PUB_DEPTH``   Cells
==============  ==========
8               17,014
16              21,689
17              22,102
18              22,833
24              25,688
==============  ==========

``PUB_DEPTH`` 17 comes nearest 22,000 (102 cells over) and is the value
set in the RTL. The unit bench of the slice passes at 8, 16, 17 and 24.

The top's own logic is about a third above its estimate. Most of it is
port registers: the west skid buffers alone are 2 x 109 flops per lane.

Placed timing
-------------

From ``*/reports/repair.summary.txt`` of each level:

==============  ===========  ==========  ============  =============
Level           WNS SS (ps)  TNS SS      Hold FF (ps)  Utilization
==============  ===========  ==========  ============  =============
``cie_slice``   +49.9        0           -9.9          54.4% start
``cie_tm``      +158.6       0           -12.0         52.1% start
``cie_top``     -174.9       -174.9      -9.7          65.3%
==============  ===========  ==========  ============  =============

Hold is repaired after the clock tree, so the negative hold before it is
expected. The slice's first run used ``PUB_DEPTH`` 16.

The top's only failing endpoint is the asynchronous path from
``rst_fab_n`` to ``ahb_hreadyout``:

.. code-block:: text

   slack_ps   levels startpoint   endpoint
   -174.9     3      rst_fab_n    ahb_hreadyout

The ready output is the AND of its register and the asynchronously
asserted reset, so the reset pin reaches the port through the
synchronizer's clear and one gate. The constraints bound the reset pins to
one core period (1,176 ps) and also give ``ahb_hreadyout`` its 1.25 ns
output budget, which together leave no time for the path. The constraint
has to be split for this pin-to-pin path; until then it is open.

The worst register paths of the slice run through the install command into
the buffer's one-hot select (16 logic levels, +48 ps) and from the
synchronous reset input into the buffer pointers.

Second run at ``PUB_DEPTH`` 17
------------------------------

All three levels were built again from commit 849e946 (``PUB_DEPTH`` 17,
the slice's final-marker fix and the top's tied constant fields), with 4
threads per run. Excerpts are in ``runs/excerpts/``.

==============  ===========  ==========  ============  =============  ======
Level           WNS SS (ps)  TNS SS      Hold FF (ps)  Utilization    Cells
==============  ===========  ==========  ============  =============  ======
``cie_slice``   +16.1        0           -9.9          55.5% start    21,561
``cie_tm``      +158.6       0           -12.0         52.1% start    15,330
``cie_top``     -178.2       -178.2      -5.8          65.3%          13,431
==============  ===========  ==========  ============  =============  ======

The slice lost 34 ps against the first run. Its worst paths still run from
the install command into the buffer's one-hot select. The top's worst
endpoint is still the reset path to ``ahb_hreadyout``, and its next worst
is +11.8 ps.

What is not met
---------------

- The slice starts at 54.4% utilization (55.0% at ``PUB_DEPTH`` 17) on its
  102.6 x 102.6 um outline, against the 52% start. The outline was sized
  for the first synthesis at depth 16; growing it moves every position of
  the top's floorplan, which was not redone in this run.
- The top WNS misses the -59 ps target on the reset path above.
- Nothing here is routed. The slice has since reached global route with
  +7.3 ps setup at SS and +5.3 ps hold at FF after the clock tree.
