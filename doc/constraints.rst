Timing constraints
------------------

Each level has one SDC for each mode, in ASAP7 units (ps and fF).

=============  ==================================  ===================================
Level          Functional mode                     Scan shift mode
=============  ==================================  ===================================
``cie_top``    ``constraints/cie_top.func.sdc``    ``constraints/cie_top.shift.sdc``
``cie_slice``  ``constraints/cie_slice.func.sdc``  ``constraints/cie_slice.shift.sdc``
``cie_tm``     ``constraints/cie_tm.func.sdc``     ``constraints/cie_tm.shift.sdc``
=============  ==================================  ===================================

Every file has the same order: clocks and uncertainty, case analysis,
drivers and loads, derates, the port budgets, and last the exceptions.
The budgets are set after the loads and derates because they are taken
from the mean clock arrival at the registers. Once the clock tree is
built, set ``clock_tree_built`` to 1 and read the SDC again. Each budget
then counts from the register nearest the mean arrival, and the
insertion delay of the level does not use up its share of the period.

Clocks
~~~~~~

=========  ============  ==========  ===================================
Mode       Clock         Period      Relation
=========  ============  ==========  ===================================
func       ``clk_core``  1176 ps     Asynchronous to ``clk_fab``
func       ``clk_fab``   2500 ps     Asynchronous to ``clk_core``
shift      ``clk_core``  10000 ps    One synchronous pair, same phase
shift      ``clk_fab``   10000 ps    One synchronous pair, same phase
=========  ============  ==========  ===================================

The partitions have ``clk_core`` only. Every clock has the
specification's uncertainty of 35 ps for setup and 8 ps for hold. In the
shift mode the tester drives both clocks from one source, so paths
between them are timed like paths within a clock. This also times the
hold of a scan chain that changes clock.

Derates, drivers and loads
~~~~~~~~~~~~~~~~~~~~~~~~~~

Cell and net delays are derated by 5% early and late. The SRAMs
(``fakeram_256x64`` in the slice and ``fakeram7_128x64`` in the tree
manager) have a typical view only, so their cell delays are derated by
10% instead, and every figure that rests on them is an estimate. The top
sets the SRAM derate whenever the SRAM views are loaded, so that a flat
run of the whole block gets it too.

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_R``,
and every output drives 10 fF.

Top budgets
~~~~~~~~~~~

The functional budgets are the specification's edge delays. The inside
share is what remains of the period after the outside delay and the
setup uncertainty. Every ``-min`` delay is 0.

===================================================  =====  =========  =======  =======
Ports                                                Clock  Direction  Outside  Inside
===================================================  =====  =========  =======  =======
``desc_valid``, ``desc_data``                        core   in         530 ps   611 ps
``desc_ready``                                       core   out        530 ps   611 ps
``qa_valid``, ``qa_queue``                           core   out        590 ps   551 ps
``cim_tx_ready``, ``cim_rx_valid``, ``cim_rx_data``  core   in         640 ps   501 ps
``cim_tx_valid``, ``cim_tx_data``, ``cim_rx_ready``  core   out        640 ps   501 ps
``dep_*``, ``drn_*``                                 core   in         470 ps   671 ps
``ahb_*``                                            fab    in, out    1250 ps  1215 ps
``scan_in``, ``scan_out`` 0 to 6                     core   in, out    470 ps   671 ps
``scan_in``, ``scan_out`` 7                          fab    in, out    1000 ps  1465 ps
===================================================  =====  =========  =======  =======

In the functional mode the scan chains carry no data, but their ports
are still timed. Chains 0 to 4 pass through the top without a register,
so their budget is split three ways: 40% of the period outside the top
(470 ps), 236 ps for the top's wires, and the partition's own inside
share of 435 ps. Chain 7 takes the same 40% of the fabric period. The
reset pins are asynchronous and have no input delay (see the exceptions
below). ``scan_en`` and ``test_mode`` are held at 0.

In the shift mode every top port, ``scan_en`` and the reset pins
included, has 4000 ps outside and 5965 ps inside. ``scan_en`` is timed
as an input with this budget. Only ``test_mode`` is held, at 1.

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition input is captured by a register near its pin, and every
partition output comes straight from a register. Each path between the
levels therefore has one partition register at one end, a top register
or another partition's register at the other, and one wire of the top
in between. Each partition port gives 60% of the period to the outside
(706 ps, rounded up from 705.6 ps). The partition keeps 1176 - 706 - 35
= 435 ps for its clock-to-output or its input-to-register path, and the
top has the 706 ps outside for its wire and the register at the far end.
Both levels count from the mean clock arrival, and the top's tree
balances its registers to the partitions' registers, so the two shares
add up to the period.

The shift mode keeps the 60% share of the 10000 ps period (6000 ps) on
every partition port, the scan ports included. The top's ``scan_en`` pin
has 4000 ps outside, the top's wires get up to 2000 ps, and the
partition's 4000 ps inside covers its scan-enable tree. ``rst_core_n``
of a partition is the top's synchronized reset and is timed as an
ordinary input in both modes. ``port_id`` is tied at the top and is
timed as an ordinary input too, because its value differs between the
four slices. A partition's ``test_mode`` port reaches no logic, since its
clock gates take their test enable from ``scan_en``, so the partitions'
constraints leave it free in both modes.

Crossing bound
~~~~~~~~~~~~~~

In the functional mode every path between ``clk_core`` and ``clk_fab`` is
bounded to one core period (1176 ps) with ``set_max_delay
-ignore_clock_latency``, and its hold check is removed. A path between the
clocks is either the first stage of a two-flop synchronizer or a word (the
configuration snapshot or the status) that is held from its request until
its acknowledgment. A reset of the sending side can reload the word before
the acknowledgment, but only after the receiving side can no longer take
it, as long as the clocks keep the relation given in the Gumala-CIE
integration guide, section Clocks. The receiving side loads such a word at
least two of its own cycles after the request was launched, because the
request must pass both synchronizer stages first. One core period is at
most one cycle of either clock, which leaves at least one cycle of margin
and keeps the bits of a word within one cycle of each other. The bound
ignores clock latency because the two trees have no common reference. No
path has a full false path or a clock group, because either would leave
the crossing without a bound.

Reset pins
~~~~~~~~~~

With ``test_mode`` at 0, each reset pin reaches only the clear pins of
the two flops of its synchronizer. The functional mode bounds these
paths to one core period (``-to [all_registers -async_pins]``) and
removes their hold check, because the release is resynchronized in each
domain. From the synchronizer on, the asserted reset is a signal of its
own clock. The ready gates and the logic are timed from the
synchronizer's second flop like from any other register. The timer does
not follow a flop's clear-to-output arc, and the clock-to-output path of
the same flop stands in for it. A ready output therefore falls within
about 1176 ps plus the inside share of its port after the pin (1215 ps
for ``ahb_hreadyout``, 611 ps for ``desc_ready`` and 501 ps for
``cim_rx_ready``).

The bound stops short of the ready outputs on purpose. The outside share
of an output budget is subtracted from every path to the port, also from
one that starts at a pin with no clock. For ``ahb_hreadyout`` that share
(1250 ps) is longer than the bound, so no path could meet it. The only
direct path from a reset pin to a port is the ``test_mode`` bypass
around the synchronizer. It exists only with ``test_mode`` at 1 and is
timed in the shift mode. If you read the functional SDC with the test
controls free, as the flow does for its repair, the bypass shows as an
unclocked path and is not timed.

In the shift mode the tester drives the reset pins on the shift clock,
and they are timed as inputs like every other port, through the bypass
to the logic and the ready outputs. Hold is not checked from the pins to
their own synchronizers, because a synchronizer takes its release at any
time and ``test_mode`` selects the pin around it. With ``test_mode`` at
1 the timer finds no path from either synchronizer to another register
or a port.

Exceptions
~~~~~~~~~~

==========  =====  ============================================  ==================================================
Level       Mode   Constraint                                    Reason
==========  =====  ============================================  ==================================================
top         func   ``set_case_analysis 0`` on ``test_mode``      The logic takes its resets from the synchronizers.
top         func   ``set_case_analysis 0`` on ``scan_en``        Every scan flop captures its functional data.
top         func   ``set_max_delay 1176 -ignore_clock_latency``  Synchronizer inputs and held status words between
                   from ``clk_core`` to ``clk_fab``              asynchronous clocks must settle within one core
                                                                 period.
top         func   ``set_max_delay 1176 -ignore_clock_latency``  Synchronizer inputs and the held configuration
                   from ``clk_fab`` to ``clk_core``              snapshot must settle within one core period.
top         func   ``set_false_path -hold`` between the          The synchronizers resolve any sampling, and a held
                   clocks, each way                              word is stable when it is captured.
top         func   ``set_max_delay 1176 -ignore_clock_latency``  Reset assertion is asynchronous and must reach
                   from ``rst_core_n`` and ``rst_fab_n`` to      both flops of the synchronizer in one core
                   the clear pins                                period. The pins reach nothing else.
top         func   ``set_false_path -hold`` from                 Release is resynchronized by two flops in each
                   ``rst_core_n`` and ``rst_fab_n``              domain.
top         shift  ``set_case_analysis 1`` on ``test_mode``      The resets follow their pins. The clock gates open
                                                                 on ``scan_en``, which is timed as an input.
top         shift  ``set_false_path -hold`` from ``rst_core_n``  A synchronizer takes its release at any time,
                   and ``rst_fab_n`` to their synchronizers      and ``test_mode`` selects the pin around it.
partitions  func   ``set_case_analysis 0`` on ``scan_en``        Every scan flop captures its functional data.
==========  =====  ============================================  ==================================================
