Gumala-CIE design plan
======================

Gumala-CIE is the congestion isolation engine for four 800G ports of a
lossless switch, built in ASAP7 for 850 MHz at the SS corner (0.63 V,
100 C). The switch carries 16 engines. Each one moves the flows that feed
a congestion tree into a few isolation queues per egress port, following
IEEE 802.1Qcz, and follows the tree's root as it moves downstream. What
you see at the ports and registers is specified in the Gumala-CIE
interface specification. This plan gives the structure, clocking,
floorplan, power and timing budgets.

Structure
---------

The engine is built as three levels.

=============  =======  ===================================================
Level          Copies   Contents
=============  =======  ===================================================
``cie_slice``  4        One port with two lanes: hash, four
                        ``fakeram_256x64`` flow-table replicas, pending-update
                        buffer, tree state, queue decision, markers
``cie_tm``     1        Tree manager: congestion detection, tree table in one
                        ``fakeram7_128x64``, queue allocation, CIM receive and
                        transmit, drain tracking, command issue
``cie_top``    1        Port registers on every edge, command and
                        acknowledge crossbar, AHB-Lite slave and registers,
                        configuration and status crossings, reset
                        synchronizers
=============  =======  ===================================================

The slice and the tree manager are hardened partitions. The top places
them as blocks and reads their abstract and per-corner timing views.

Slice pipeline
--------------

Cycles are counted from the cycle in which a descriptor is accepted at the
top port (cycle 0).

=====  =================================  ===================================
Edge   Register                           Work in the following cycle
=====  =================================  ===================================
1      Top west input register (one       Wire to the slice, up to 400 um
       skid buffer a port for both
       lanes, registered ``desc_ready``)
2      Slice input register               Hash, SRAM address, set match
                                          against the pending-update buffer
                                          and the newest entry per way
3      SRAM read, one-hot buffer select   Buffer data select, override,
                                          signature compare, way select
4      Hit register                       Tree state and generation, queue
                                          decision
5      Slice output register              Wire to the south margin
6      Top queue-assignment register      ``qa_valid`` is high in cycle 6
=====  =================================  ===================================

The latency is 6 cycles against the 7 allowed. Cycle 3 is the critical
cycle: the SRAM gives data about 240 ps after the clock with the 10% derate
of its typical-only view, and the signature compare and way select take
about 420 ps at SS. The buffer match and its priority therefore stay in
the hash cycle and give a registered one-hot select.

Throughput
~~~~~~~~~~

A slot limiter allows at most one update slot in any four cycles, so
lookups get at least 75% of the cycles. With two lanes this is

.. math::

   2 \times 0.75 \times 850\ \text{MHz} = 1275\ \text{M descriptors/s}

per port, against the 1190 M/s that minimum-size 800G traffic needs.

Clocks, resets and test
-----------------------

``clk_core`` (1.176 ns) clocks everything but the AHB slave and its
registers, which run on ``clk_fab`` (2.5 ns, asynchronous). Configuration
crosses to ``clk_core`` as one snapshot through a four-phase request and
acknowledge handshake, and status crosses back the same way. Both use the
two-flop synchronizer wrapper ``cie_sync``. Every crossing and asynchronous
input is bounded to one core period.

Each reset is synchronized at the top with asynchronous assertion and
synchronous release and reaches the logic as a synchronous reset, because
ASAP7 scan flops have no asynchronous reset. Only the synchronizer flops
keep an asynchronous reset, and they stay out of the scan chains. In
``test_mode`` the synchronized resets follow their pins.

Clock gates are ICG cells inserted by synthesis (Yosys ``clockgate``) for
registers with a common enable, with the test enable tied to ``scan_en``:
every flop shifts while ``scan_en`` is high, and in capture each gated
register keeps its enable, as in the RTL. The ``cie_clkgate`` wrapper is
the model of the same cell for a gate written in the RTL.

Scan replaces every flop but the synchronizers. Chains are stitched by
placement within each level and hold flops of one clock. Each partition
declares its scan ports in its RTL, and the top connects them to its own
scan ports (chains 0 to 4). In ``shift`` both clocks run at 10 ns as one
synchronous pair, ``test_mode`` is held at 1 and ``scan_en`` is timed as an
input with a 4 ns budget.

Floorplan
---------

The die is a rectangle of width W and height H with the north-east corner
notched by 0.35 W and 0.45 H for the packet buffer.

.. code-block:: text

    y=H   +-----------------------------------------+
          | north margin: CIM registers, west of 0.57 W
          | [slice 0]  ch  [tree mgr] [notch-side   |  notch
          |                           registers,    |  (0.35 W x 0.45 H)
          |                           AHB, CDC]     |<- dep_, drn_, ahb_, clk_fab
    0.55H |-------- band channel: crossbar ---------+--------------------+
          | [slice 1]  ch  [slice 2]       ch  [slice 3]                  | <- scan_
          | south margin: descriptors of ports 2 and 3, queue registers  |
    y=0   +--------------------------------------------------------------+
           west: desc_ (all four ports)          south: qa_

Slices 0 and 1 take their descriptors straight from the west pins. The
descriptors of ports 2 and 3 enter at the south end of the west edge and
run east along a south margin of about 26 um. The band channel carries the
crossbar, the configuration and the queue assignments of port 0. Every
north pin and its register lie west of 0.57 W, and the tree manager's
east edge lies at least 12 um west of 0.57 W, so that the second revision
can cede the strip from 0.57 W to 0.65 W without moving a partition or a
pin on another edge.

First sizes
~~~~~~~~~~~

=============  ==================================  =======================
Level          Area at 52% utilization             First outline
=============  ==================================  =======================
``cie_slice``  4 x 702 um2 of SRAM and about       about 108 x 107 um
               3,200 um2 of cells
``cie_tm``     361 um2 of SRAM and about           about 64 x 94 um
               2,760 um2 of cells
``cie_top``    two rows of partitions, 12 um       about 366 x 266 um
               channels, margins of 10 (west),
               26 (south), 14 (north), 8 (east)
=============  ==================================  =======================

The first synthesis replaced these figures. The slice's outline dates
from the RTL of the first full pass. The tree manager's was made 3.78 um
taller for the RTL of c6e380a, whose marker-timeout backoff took its cell
area at the floorplan from about 2,420 to 2,528 um2, and its corner in the
top did not move. The outlines are:

=============  ====================  ==================  ===================
Level          Outline (um)          Start utilization   Corner in the top
=============  ====================  ==================  ===================
``cie_slice``  102.6 x 109.62        52.1%               x 9.936, 124.416,
                                                         238.896; y 25.92,
                                                         146.88
``cie_tm``     55.08 x 103.95        52.0%               124.416, 146.88
``cie_top``    349.92 x 271.08, the  partitions as       notch 122.47 x
               notch cut out          blocks             122.04 um
=============  ====================  ==================  ===================

Second revision
~~~~~~~~~~~~~~~

In the second revision the notch's east-facing edge moves west from
0.65 W (227.448 um) to 199.422 um, which is 0.57 W brought onto the
0.054 um site grid. The strip ceded is 28.026 um wide (8.01% of W) over
the notch's full height of 122.04 um, and the top's core shrinks from
79,240 to 75,820 um2. The partitions, their outlines and netlists, and
every pin on the other edges stay exactly where they are. The 291 pins of
the moved edge (``dep_``, ``drn_``, ``ahb_``, ``clk_fab`` and
``rst_fab_n``) move with it and keep their order and heights. The
notch-side registers and the AHB block (703 cells of ``u_config``,
``u_status``, ``u_regs``, ``u_east`` and ``u_ahb`` after placement) fit
in the 19.9 um gap between the tree manager and the moved edge, north of
the band channel's south edge, as they sat east of the tree manager in the
first revision.

The second revision is built by ``make cie_top_rev2-gds`` into
``build/cie_top_rev2`` from the first revision's netlist and constraints.
Its settings (``flow/cie_top_rev2.tcl``) change the outline and nothing
else. ``make pin-match`` writes each revision's pin order, edge by edge,
to ``views/pins.txt`` in its build folder for the neighbouring blocks, and
fails if a pin on an unchanged edge differs from the first revision's.

The partitions' corners sit on multiples of 0.432 um in x and 2.16 um in y,
so that their pins fall on the top's M3 to M5 tracks and its rows. Inside
a slice the two SRAM
pairs sit with their pin edges (M4, on the macro's west side) facing the
lookup logic, clear of the west descriptor pins and the south queue pins.
Every row, however short, gets taps from the project's own tap script.
Partitions route on M1 to M6 and the top on M1 to M7.

Power
-----

Each partition has M1 and M2 rails under M5 and M6 straps and its supply
pins on the M6 straps. The SRAM supply pins are M4 stripes under the M5
straps. The top adds M5 and M6 straps in its own regions and M7 straps
over everything. The static drop limit of 3% per rail is shared out as
1.5% at the top and 1.5% inside each partition, with 3 mW for each
``fakeram_256x64`` and 2 mW for the ``fakeram7_128x64``.

Timing budgets
--------------

All clocks have 35 ps setup and 8 ps hold uncertainty and 5% derates early
and late, with 10% on the SRAMs, which have only a typical view. Every
partition input is captured by a register near its pin and every partition
output comes straight from a register, so every path between levels is
register to register with one wire. A partition's constraints give 60% of
the period (706 ps) to the outside of each port, which leaves 470 ps for
the port's own flop and its buffer. The top's port budgets are the
specification's (descriptors 530 ps, queue assignments 590 ps, CIM ports
640 ps, depth samples and markers 470 ps, AHB 1.25 ns on ``clk_fab``) and
count from the mean clock arrival at the port registers. The partitions'
clock insertion delay is published with their timing views, together with
the mean clock arrival at their port registers. The top's tree is built to
the pins alone, and chains of buffers are then placed in front of every
branch that arrives early (the top's own registers, its clock gates'
branches, ``clk_fab`` and the earlier partitions) until each meets the
latest partition's port registers at the slow corner. ``clk_fab`` is
balanced with ``clk_core``, because the shift mode times both as one tester
clock. The top's clock wires use M5 to M7, so that a branch can cross a
partition on M7.

In the slice, the publication table's gated clocks reach registers on both
sides of the west SRAM column, and the tree builder places their buffers at
the column's west edge. The global router holds only the tree's inner nets
to M5 and above and routes a leaf net as a signal, so such a leaf can go
round the column on M3 and M4. After the tree is built, every leaf that
crosses a macro therefore gets a buffer for its loads on each side, and the
leaf then drives only buffers, which the router keeps on M5 and M6 over the
SRAM.

SLVT cells are at most 25% of each level's cells. The flow repairs at the
slow and the fast corner.
