Gumala-CIE integration guide
============================

Gumala-CIE is the congestion isolation engine for four 800G ports of a
lossless switch, in ASAP7 at 850 MHz. It is a hard block with an L-shaped
outline. Four port slices (``cie_slice``) and a tree manager (``cie_tm``)
are hardened partitions under the top ``cie_top``, which holds the
registers of every port, the crossbar and the AHB-Lite registers. This
guide gives you what you need to place the block on a chip and to hook it
up. What the block does at its ports is in the Gumala-CIE interface
specification.

The figures in this guide come from run pass-2 for the partitions and from
run pass-3 for both tops, whose routed databases were taken to GDS without
the ECO stage, unless a figure names another run. Each figure names its
run, in its table or beside it. The block is signed off on run pass-15b:
one ``make signoff`` on the layout of run pass-15 gave SIGNOFF PASS at
every level and passed the project's own checks (see Caveats).

The block
---------

The block comes in two outline revisions. Both have the same die box and
the same partitions, and differ only in the width of the notch cut out of
the north-east corner. The second revision cedes a strip of 28.026 um (8%
of the width) along the notch's east-facing edge, over the notch's full
height. The 291 pins on that edge move with it, in the same order and at
the same heights, and every other pin stays exactly where it is. Both
revisions are delivered, so you can plan for either. The outlines are
those of run pass-3.

==========================  ===============================  ===============================
Item (um)                   First revision                   Second revision
==========================  ===============================  ===============================
Die box                     (0, 0) to (349.92, 271.08)       (0, 0) to (349.92, 271.08)
L outline, corners          (0, 0), (349.92, 0),             (0, 0), (349.92, 0),
                            (349.92, 149.04),                (349.92, 149.04),
                            (227.448, 149.04),               (199.422, 149.04),
                            (227.448, 271.08), (0, 271.08)   (199.422, 271.08), (0, 271.08)
Notch                       x 227.448 to 349.92,             x 199.422 to 349.92,
                            y 149.04 to 271.08               y 149.04 to 271.08
Notch size                  122.472 x 122.04                 150.498 x 122.04
Area of the L (um2)         79,910                           76,490
==========================  ===============================  ===============================

The notch is for the packet buffer. The block places nothing in it, and
the top's LEF will have no obstruction over it. The pins on the notch's
east-facing edge, and ``clk_core`` and ``rst_core_n`` on its north-facing
edge, are reached from inside the notch, so the buffer must leave your
routes to them a way through.

The block uses M1 to M7, and its partitions M1 to M6. M8 and
above are free over the whole block for your routing and your grid.

Pins
----

The table gives each group of pins by edge, from run pass-3. The span
gives the centres of the group's first and last pin along the edge. Pins
reach 0.3 um into the block. Both revisions have these positions, except
that the notch's east-facing edge lies at x = 227.448 um in the first and
at x = 199.422 um in the second. The full order of each revision is in the
generated pin-order files under ``doc/pins``.

.. list-table::
   :header-rows: 1
   :widths: 22 32 18 14 7 7

   * - Interface
     - Ports
     - Edge
     - Span (um)
     - Layer
     - Count
   * - Descriptors, port 0
     - ``desc_valid[1:0]``, ``desc_ready[1:0]``, ``desc_data[255:0]``
     - west (x = 0)
     - y 149.10 to 247.31
     - M4
     - 260
   * - Descriptors, port 1
     - ``desc_valid[3:2]``, ``desc_ready[3:2]``, ``desc_data[511:256]``
     - west
     - y 28.19 to 125.82
     - M4
     - 260
   * - Descriptors, ports 2 and 3
     - ``desc_valid[7:4]``, ``desc_ready[7:4]``, ``desc_data[1023:512]``
     - west
     - y 0.64 to 25.36
     - M4, M6
     - 260 + 260
   * - Queue assignments, port 1
     - ``qa_valid[3:2]``, ``qa_queue[63:32]``
     - south (y = 0)
     - x 14.70 to 59.34
     - M5
     - 34
   * - Queue assignments, port 0
     - ``qa_valid[1:0]``, ``qa_queue[31:0]``
     - south
     - x 104.36 to 128.65
     - M5
     - 34
   * - Queue assignments, port 2
     - ``qa_valid[5:4]``, ``qa_queue[95:64]``
     - south
     - x 131.63 to 174.35
     - M5
     - 34
   * - Queue assignments, port 3
     - ``qa_valid[7:6]``, ``qa_queue[127:96]``
     - south
     - x 243.71 to 289.31
     - M5
     - 34
   * - CIM from the MACs
     - ``cim_rx_valid``, ``cim_rx_ready``, ``cim_rx_data``
     - north (y = 271.08)
     - x 8.17 to 101.82
     - M5
     - 264
   * - CIM to the MACs
     - ``cim_tx_valid``, ``cim_tx_ready``, ``cim_tx_data``
     - north
     - x 102.16 to 195.80
     - M5
     - 264
   * - Depth samples
     - ``dep_valid``, ``dep_data``
     - notch, east-facing
     - y 151.16 to 188.46
     - M4
     - 132
   * - Drain markers
     - ``drn_valid``, ``drn_data``
     - notch, east-facing
     - y 188.75 to 207.85
     - M4
     - 68
   * - AHB-Lite slave
     - ``ahb_*``
     - notch, east-facing
     - y 209.29 to 261.52
     - M4
     - 89
   * - Fabric clock and reset
     - ``clk_fab``, ``rst_fab_n``
     - notch, east-facing
     - y 262.09, 262.72
     - M4
     - 2
   * - Core clock and reset
     - ``clk_core``, ``rst_core_n``
     - notch, north-facing (y = 149.04)
     - x 229.02, 229.98
     - M5
     - 2
   * - Test
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``test_mode``
     - east (x = 349.92)
     - y 32.22 to 107.77
     - M4
     - 18

That is 2,015 signal pins. On the east edge ``scan_en`` sits at
y = 32.22 um, ``scan_in`` from 36.68 to 67.79 um, ``scan_out`` from 72.20
to 103.36 um and ``test_mode`` at 107.77 um. The easternmost north pin is
at x = 195.80 um, west of the second revision's notch edge, so no north
pin moves in the second revision.

Every input is captured by a register beside its pin and every output
comes from one. The ready outputs (``desc_ready``, ``cim_rx_ready`` and
``ahb_hreadyout``) are the exception: each is the AND of its register and
the asynchronously asserted reset of its clock domain, so it falls as soon
as the reset pin falls. The AHB-Lite inputs also pass through the address
decode before their register.

Power
-----

``VDD`` and ``VSS`` are pins on the block's M7 straps, which run north to
south over the whole block, the partitions included, and stop at the
notch. A strap is 0.544 um wide, with 0.192 um between VDD and VSS, and
the pairs repeat every 10.8 um (33 straps of each net, VSS at
x = 3.24 + 10.8 k um and VDD 0.736 um east of it). Below them, the top's
M5 and M6 straps repeat every 10.8 um in its own regions, with the M6
straps placed to run 2.9 um below the south row of partitions (run
pass-3 had them 10 um away there).

Feed the block from your M8 straps, crossing the M7 straps of both nets,
with V7 cuts at the crossings. Both drop analyses of run pass-3 held every
M7 strap at the supply along its whole length, which stands for a grid
that feeds every strap everywhere. No analysis with feed points at a
given M8 pitch has been run, so treat the figures below as the drop under
an ideal feed. The worst VDD point of both revisions lies in the south
margin at about x = 172 um, y = 22 to 25 um, among the clock-balance
buffers, at the south end of the M7 straps. The worst VSS point lies in
the channel between slices 1 and 2, at about x = 114 um.

The static drop limit is 3% of the supply on each rail, counted from the
M7 straps, and the drop of your own grid down to them comes on top of it.
The limits files share it out as 1.5% for the top and 1.5% inside each
partition, since the two drops add.

.. list-table:: Static drop at TT, 0.7 V, with the power of the sign-off workload
   :header-rows: 1
   :widths: 30 10 25 25 10

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - ``cie_top``, first revision
     - 1.5%
     - 1.483% (10.4 mV)
     - 1.339% (9.37 mV)
     - pass-3
   * - ``cie_top``, second revision
     - 1.5%
     - 1.509% (10.6 mV), over
     - 1.349% (9.44 mV)
     - pass-3
   * - ``cie_slice``
     - 1.5%
     - 0.997% (6.98 mV)
     - 1.158% (8.11 mV)
     - pass-2
   * - ``cie_tm``
     - 1.5%
     - 0.353% (2.47 mV)
     - 0.353% (2.47 mV)
     - pass-2

At the sign-off workload (``test=workload``, 45.7 us of sustained traffic
at the largest update load) the block takes 145.7 mW in the first
revision and 145.5 mW in the second, at TT (run pass-3). At 0.7 V that is
a mean current of 208 mA into VDD and out of VSS. The partitions account
for 131.2 mW of it (30.27 mW for each slice and 10.18 mW for the tree
manager, run pass-2) and the top's own cells for 14.5 mW. The activity
comes from a simulation without cell delays, so glitch power is left out,
and the SRAM power rests on their typical-only views.

Clocks
------

===============  ===================================  ==========  ==========
Clock            Pin                                  ``func``    ``shift``
===============  ===================================  ==========  ==========
``clk_core``     notch, north-facing, x = 229.02 um,  1176 ps     10 ns
                 M5
``clk_fab``      notch, east-facing, y = 262.09 um,   2500 ps     10 ns
                 M4
===============  ===================================  ==========  ==========

``clk_core`` (850 MHz) clocks everything but the AHB-Lite slave and its
registers, which run on ``clk_fab`` (400 MHz). In the functional mode the
two clocks are asynchronous and need no phase relation. The block crosses
between them in two places only. The configuration goes to the core as one
snapshot when software writes ``COMMIT``, and the status comes back
continuously. Both cross through a four-phase request and acknowledge
handshake on two-flop synchronizers (``cie_sync``), and each word is held
from its request until its acknowledgment. The SDC bounds every path
between the clocks to one core period (1176 ps, ignoring clock latency)
and removes its hold check.

A reset of the sending side reloads its word while the receiving side
may still take it: a fabric reset reloads the configuration shadow three
``clk_fab`` cycles into the reset, and a core reset reloads the status
word about eleven ``clk_core`` cycles after its request falls. The
receiving side must have taken the word by then, which holds when the
periods meet both of

- 3 T(``clk_core``) + 1.2 ns <= 3 T(``clk_fab``), and
- 3 T(``clk_fab``) + 1.2 ns <= 11 T(``clk_core``).

With ``clk_fab`` at 400 MHz, ``clk_core`` must lie between about 476 MHz
and 1.26 GHz. The outcomes of a reset of one domain alone in the
Gumala-CIE interface specification, section Resets, hold under this
relation. ``clk_fab`` may stop while ``rst_fab_n`` is high. The core then
keeps its snapshot, and the status registers are updated again when
``clk_fab`` runs.

In the ``shift`` mode both clocks must come from one tester source, in
phase, at 10 ns, because the SDC times them as one synchronous pair. The
block balances ``clk_fab`` with ``clk_core`` for this.

Both SDCs assume a clock uncertainty of 35 ps for setup and 8 ps for hold
on every clock in both modes, which must cover the jitter of the clocks
you supply. Cell and net delays are derated by 5% early and late, and the
SRAMs by 10%.

The insertion delay is the clock arrival at the top's registers, counted
from the block's clock pin. The table gives the mean, which the port
budgets count from, and the earliest and latest register, all midway
between the early and the late arrival (run pass-3).

.. list-table:: Insertion delay in ps: mean (earliest to latest register)
   :header-rows: 1
   :widths: 16 14 24 23 23

   * - Revision
     - Clock
     - SS
     - TT
     - FF
   * - First
     - ``clk_core``
     - 512.3 (478.1 to 581.3)
     - 380.5 (359.9 to 448.3)
     - 304.9 (290.5 to 370.8)
   * - First
     - ``clk_fab``
     - 523.7 (513.2 to 537.6)
     - 383.8 (375.6 to 394.2)
     - 302.1 (295.0 to 310.3)
   * - Second
     - ``clk_core``
     - 562.2 (539.0 to 590.2)
     - 417.7 (402.3 to 437.1)
     - 334.4 (321.4 to 351.2)
   * - Second
     - ``clk_fab``
     - 577.5 (569.9 to 598.2)
     - 423.4 (417.9 to 439.8)
     - 332.9 (328.0 to 346.0)

The block's registers therefore see each edge about 290 to 600 ps after it
reaches the pin, depending on the corner. Either balance your tree so
that the block's clock pin gets its edge that much ahead of your own
registers at the block's ports, or time the block through its Liberty
views, whose arcs count from the clock pins and include the insertion
delay, as the partitions' views do. The top's tree balances its own
registers to the partitions' port registers.

The skew at the port registers is limited to 5% of the period, measured
from the mean at each corner.

.. list-table:: Skew at the port registers, functional mode, worst corner (SS)
   :header-rows: 1
   :widths: 34 14 18 34

   * - Level and clock
     - Limit
     - Measured
     - Run
   * - ``cie_top`` first revision, ``clk_core``
     - 58.8 ps
     - 69.0 ps, over
     - pass-3 (32 of 2,793 registers over, west lane 3)
   * - ``cie_top`` second revision, ``clk_core``
     - 58.8 ps
     - 28.1 ps
     - pass-3
   * - ``cie_top`` first / second revision, ``clk_fab``
     - 125 ps
     - 13.9 / 20.7 ps
     - pass-3
   * - ``cie_slice``, ``clk_core``
     - 58.8 ps
     - 45.3 ps
     - pass-2
   * - ``cie_tm``, ``clk_core``
     - 58.8 ps
     - 13.0 ps
     - pass-2

Ports, resets and test
----------------------

Port budgets
~~~~~~~~~~~~

Each budget is the delay outside the block, the share left to your side of
the port. It counts from the clock edge at the block's registers, not at
its clock pin. The SDC takes it from the register whose clock arrival is
nearest the mean of all the block's registers of that clock, at every
corner. Every ``-min`` delay is 0, so your side must hold each input until
that edge and may take each output from it. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

.. list-table:: Functional mode (``constraints/cie_top.func.sdc``)
   :header-rows: 1
   :widths: 46 10 14 15 15

   * - Ports
     - Clock
     - Direction
     - Outside
     - Inside
   * - ``desc_valid``, ``desc_data``
     - core
     - in
     - 530 ps
     - 611 ps
   * - ``desc_ready``
     - core
     - out
     - 530 ps
     - 611 ps
   * - ``qa_valid``, ``qa_queue``
     - core
     - out
     - 590 ps
     - 551 ps
   * - ``cim_tx_ready``, ``cim_rx_valid``, ``cim_rx_data``
     - core
     - in
     - 640 ps
     - 501 ps
   * - ``cim_tx_valid``, ``cim_tx_data``, ``cim_rx_ready``
     - core
     - out
     - 640 ps
     - 501 ps
   * - ``dep_*``, ``drn_*``
     - core
     - in
     - 470 ps
     - 671 ps
   * - ``ahb_*``
     - fab
     - in, out
     - 1250 ps
     - 1215 ps
   * - ``scan_in``, ``scan_out`` 0 to 6
     - core
     - in, out
     - 470 ps
     - 671 ps
   * - ``scan_in``, ``scan_out`` 7
     - fab
     - in, out
     - 1000 ps
     - 1465 ps

The inside share is what the block keeps of the period after the outside
delay and the setup uncertainty. The reset pins have no budget in the
functional mode, because each reaches only its own synchronizer, which it
must reach within one core period. In the ``shift`` mode
(``constraints/cie_top.shift.sdc``) every port, ``scan_en`` and the reset
pins included, has 4000 ps outside and 5965 ps inside.

Resets
~~~~~~

``rst_core_n`` and ``rst_fab_n`` are active low and asynchronous at the
pins. Each is synchronized at the top, with asynchronous assertion and
synchronous release, and reaches the logic as a synchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 14 20 33 33

   * - Reset
     - Minimum assertion
     - Resets
     - After the release
   * - ``rst_core_n``
     - 8 cycles of ``clk_core`` (9.41 ns), with the clock running
     - The slices, the tree manager, the crossbar, the port registers and
       the core side of both crossings
     - The slices clear their tables for 256 cycles, the core takes the
       configuration snapshot again and the isolation queues are purged.
       ``desc_ready`` stays low and ``STATUS.core ready`` reads 0 until
       then.
   * - ``rst_fab_n``
     - 8 cycles of ``clk_fab`` (20 ns), with the clock running
     - The AHB-Lite slave, the registers (to their reset values) and the
       fabric side of both crossings
     - ``ahb_hreadyout`` rises as the Gumala-CIE interface specification,
       section Resets, gives.

Each domain's logic enters reset at the first edge of its clock after the
pin falls, and leaves it two cycles after the synchronizer releases. Its
ready outputs fall at once, so no port accepts a transfer while the logic
behind it is in reset. While ``rst_fab_n`` is low and until its
synchronized release, the slave holds ``ahb_hreadyout`` low. This departs
from AHB-Lite, whose slaves drive HREADYOUT high in reset, so that no
transfer completes that the slave cannot perform. A transfer captured
while the pin is low is dropped, and one captured at the first edge after
the pin rises, or later, is performed after the release.

Either reset can be used alone:

- A core reset alone leaves the fabric registers as they are. The core
  asks for the snapshot again and receives the last committed values, or
  the reset values if none was committed since the last fabric reset.
  ``STATUS.core ready`` reads 0 within about three fabric cycles.
- A fabric reset alone leaves the core running on its last snapshot. A
  commit in progress is cancelled, and the core keeps either the old or
  the new snapshot, never a mix. The status registers read 0 until the
  next status transfer, about 15 ns later.

When you assert both, each domain is reset as above. The core's new
snapshot is the fabric's shadow, which holds the reset values from three
fabric cycles into the fabric reset until software commits again. The
specification has no separate case for both together.

Assert ``rst_core_n`` again only after ``STATUS.core ready`` has risen, or
while no isolation queue holds a marker of the engine (as at power-up),
because no generation value can tell an old purge marker from a new one.
This rule is in the Gumala-CIE interface specification, section Rules from
the protocol models, and the behaviour of each reset in its section
Resets.

Scan and test controls
~~~~~~~~~~~~~~~~~~~~~~

Scan replaces every flop but the synchronizers. There are eight chains,
each on one clock, so no chain has a lockup latch. Chains 0 to 4 are the
partitions' own chains, which pass through the top without a register.
The lengths are those of run pass-3 (top) and run pass-2 (partitions),
and the second revision keeps the first revision's order.

=========  ==========================  ============  ======
Chain      Flops of                    Clock         Length
=========  ==========================  ============  ======
0 to 3     slices 0 to 3               ``clk_core``  3,534
4          tree manager                ``clk_core``  4,038
5          top                         ``clk_core``  1,822
6          top                         ``clk_core``  1,821
7          top                         ``clk_fab``   571
=========  ==========================  ============  ======

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. At the 100 MHz
shift clock the longest chain loads in 40.4 us.

=========  =============  ==========================  ==========================
Mode       ``test_mode``  ``scan_en``                 Clocks and resets
=========  =============  ==========================  ==========================
``func``   0              0                           Clocks asynchronous, resets
                                                      through their synchronizers
``shift``  1              1 to shift, 0 to capture,   Both clocks 10 ns from one
                          timed as an input (4 ns)    source, resets follow
                                                      their pins
=========  =============  ==========================  ==========================

With ``test_mode`` at 1 the synchronized resets follow their pins, so hold
both reset pins high through shift and capture unless you mean to reset.
The clock gates open on ``scan_en``. The ``shift`` mode leaves ``scan_en``
free, so it times shift and a capture at 10 ns. No capture at the
functional frequency is constrained.

Caveats
-------

The SRAMs (``fakeram_256x64`` in the slices and ``fakeram7_128x64`` in the
tree manager) have a typical Liberty view only. Their delays are derated
by 10% at every corner instead of being characterized, so every figure on
a path through an SRAM is an estimate. That covers the slices' lookup
cycle, the tree table and the SRAM power. The top's sign-off did not
compare the SRAM views, since no SRAM is placed at that level.

The views leave out:

- Crosstalk and noise. No signal integrity analysis was run.
- Electromigration. ASAP7 has no EM limits. The sign-off's drop analysis
  saw at most 3.66 mA in one segment of the grid, with nothing to hold it
  to.
- Corners of the parasitics. The kit has one set of extraction rules, so
  the SPEF of every corner carries the same parasitics (53.63 pF of wire
  at SS and FF in the first revision, run pass-3).
- Dynamic drop. The drop figures are static.
- Antennas. The kit has no antenna rules.
- A full DRC and LVS. DRC ran on 196 of the die's 980 windows, and 45,914
  markers in 18 rules that stock blocks also break were not judged. LVS
  traced the metal to the cells' pins without extracting devices, and
  took the partitions as blocks.

The top is timed with the partitions' Liberty views, not flat; the
project's own flat timing of the routed netlists (``make checks``) is the
check across the hierarchy. No fault coverage was measured.

Run pass-15b (``make signoff`` on the layout of run pass-15) signed off
both partitions and both revisions. Setup at SS reads +4.6 ps in the
slice, +70.1 ps in the tree manager and +15.6 / +17.0 ps in the first and
second revision; hold at FF reads +10.1, +10.0 and +8.4 / +0.9 ps, the
tops' in shift mode. The static drop is at most 1.19% of VDD (first
revision), the ``clk_core`` port-register skew 34.6 / 39.8 ps at SS, and
routing, DRC and LVS are clean at every level. Flat timing of the routed
netlists reads +4.6 ps of setup at SS in both revisions and +6.9 / +0.9 ps
of hold at FF. The second revision's shift hold of +0.9 ps is the
thinnest margin of the run.

Liberty views against the routed blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the comparison of each Liberty view with its
routed block into ``liberty_check.txt`` in the view's folder. Both sides
read the same SDC without its driving cells, so only the difference
matters. On the databases of run pass-15 (``make handoff`` of run
pass-15b) the views read optimistic against their blocks (view slack less
block slack, in ps, SS to FF):

==============  ============  ===========  ============  ============
View            Input setup   Input hold   Output setup  Output hold
==============  ============  ===========  ============  ============
cie_top-base    +16 to +67    +20 to +38   +0.3 to +35   -8 to +160
cie_top-rev2    +18 to +68    +13 to +39   +0.3 to +42   -10 to +300
cie_slice       +12 to +27    +11 to +22   +0.3 to +32   -21 to +22
cie_tm          +9 to +19     +9 to +18    +0.3 to +7    +3 to +23
==============  ============  ===========  ============  ============

Two causes were traced. The views leave out the 5% on-chip-variation
derate of the SDC, so every input check reads optimistic by a few tens of
ps. Each view also keeps one arc per pin pair, the longest path, so hold
at ``desc_ready`` and ``cim_rx_ready`` reads up to 300 ps too good (the
second revision's ``desc_ready`` at SS: 633.8 ps of hold slack in the
block, 933.3 ps in the view; in run pass-3 the shortest such path in the
block was 557 ps, against 828 ps in the view). The first revision's
``ahb_hreadyout`` reads 124 ps too good at SS and was not traced. Each input's setup and hold check in a view is one
number, taken at an ideal input transition, so a slow edge at the pin
costs nothing in the view while the first cell behind the pin slows down
(run pass-8, second revision: 828 ps of slew at slice 0's ``rpt_ready``,
a path that the view passed read -164.0 ps flat). Since 77e63d1 every
input pin and bus of a view carries ``max_transition : 320`` (ps), the
kit's limit on the cells' inputs, so that your repair and your electrical
check hold the nets into the block to it; keep the edges well below it
where a path into the block is short of slack. The top's views also lose the max-delay bound from
``rst_core_n`` and ``rst_fab_n`` to their synchronizers. Time the block
through its views for planning only, add at least the 5% derate on your
side, and check hold at the block's ports with the block's netlist and
SPEF, which ``make handoff`` delivers.

Hand-off views
--------------

``make handoff`` writes one folder for each view under
``build/handoff/``: ``cie_top-base`` (first revision), ``cie_top-rev2``
(second revision), ``cie_slice`` and ``cie_tm``. Each folder holds:

- GDS
- LEF
- Liberty at SS, TT and FF
- the final netlist
- SPEF for each corner
- SDC for each mode (``func`` and ``shift``)

The top's GDS already holds the partitions' layout, so for the chip you
need only the ``cie_top`` folder of the revision that you place. The
partitions' folders serve flat timing of the whole block, with each
level's netlist and SPEF.

A partition's LEF draws each M6 supply strap as one pin shape and, on top
of it, one shape over each of the strap's cuts down to the partition's M5
straps, where the partition's current leaves the strap (108 shapes a
net in the slice, 190 in the tree manager). The extra shapes lie on metal
that the strap already has. A drop analysis that spreads a block's
current over the shapes of its supply pins, as the sign-off's does, then
loads each strap along its length instead of at its middle alone
(run pass-5 read 2.29% at slice 3's straps with one shape a strap;
run pass-6a read 0.22% at most with the cut shapes).

How the figures were measured
-----------------------------

The figures come from the sign-off reports of each run, except these.
The insertion delays were measured with OpenSTA (``sta``) on each top's
final netlist and SPEF of run pass-3, one corner at a time, with the
cells' and the partitions' Liberty of that corner. Each run read
``constraints/cie_top.func.sdc`` with ``clock_tree_built`` set to 1,
propagated the clocks, and took the midway point of the early and the late
arrival at the clock pin of every top register, the partitions left out.
The means agree with the sign-off's to 0.1 ps. The pin spans come from
the pin order that ``make pin-match`` wrote from the final databases, and
the strap positions from the final DEF of each top.
