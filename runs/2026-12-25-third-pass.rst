Third pass: the top's clock wires, an ECO stage and the second revision
=======================================================================

Run ``pass-3`` rebuilt the top of both revisions with the flow of commit
8b64807 and the ECO stage of the commit that follows it. The partitions
were not rebuilt: their databases, views and sign-off runs are those of
pass-2. The first revision was rebuilt from its repair stage (its earlier
stages have the same inputs as in pass-2), the second revision from its
floorplan. Each top ran at 6 threads up to detailed routing and at 7
threads through its ECO, side by side.

Causes and fixes
----------------

- Placed WNS -85.9 ps at SS (top). One BUFx16f drove ``scan_out[0]`` over
  340 um to the east edge, and the setup repair does not buffer a long wire
  into an output port. Fix: ``repair_design -max_wire_length 150`` at the
  top.
- Hold -13.9 ps at FF and port-register skew 99.7 ps (top). With M7 as its
  top layer the global router gave M7 no room over the partitions, so the
  clock branch to the south margin went round slice 2 on 227 um of M5 and
  M6. Fix: M8 and M9 given to the global router with no capacity, and M7
  with no adjustment.
- Shift-mode hold -25.0 ps (top). The shift repair left every scan-flop D
  pin to the functional repair, which drops hold between the clocks. Fix:
  D pins excluded only on paths within one clock.
- No ECO stage. A detailed route after extraction in the same session met
  256,732 violations in its first pass, since extraction drops the
  router's patches. Fix: extraction in a stage of its own, whose SPEF the
  ECO reads.

The global router
-----------------

The top's clock wires may use M5 to M7, and M7 is free over the
partitions, whose abstracts block M1 to M6. In pass-2 the branch
``clknet_5_22`` still went from the band channel east along M6 to the
channel between slices 2 and 3, down it on M5 and back west in the south
margin. The global router's resource report showed why. With M7 as the
top routing layer, M7 had the same share of its tracks as M3 and M5, which
the partitions block:

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   M5         Vertical      1031985        769146          25.47%
   M7         Vertical       706256        476712          32.50%

With M8 and M9 added as routing layers, M7's resource rose to 1,236,244 and
its guides crossed the slices. The top now gives the global router M8 and M9
with an adjustment of 1.0, so that nothing is routed on them, and M7 with
none. The stage writes its guides and stops if one lies on M8 or M9
(``Guides: 264274 lines, none on M8 M9``). The detailed router keeps M2 to
M7. The branch to the south margin now crosses slice 2 on M7:

.. code-block:: text

   clknet_5_22__leaf_clk_core
   173280 22800 173850 142500 M7
   173280 141930 181260 142500 M6

The ECO stage
-------------

``flow/eco.tcl`` runs on the routed database of each top. It reads the
parasitics that ``flow/extract.tcl`` writes from that database in a session
of its own, locks every placed cell, repairs setup and hold on them, and
legalizes the new cells alone. It takes the wires off every net whose pins
are new or resized, and off every net that the detailed router left with a
violation, and routes the database again. While it routes, M6 is kept
0.3 um off the partitions' side edges, where both tops' detailed routing
had left M6 shorts against the partitions' M6 supply pins:

.. code-block:: text

   violation type: Short
           srcs: inst:u_tm net:net4157
           bbox = (179.2530, 229.6960) - (179.4960, 229.7280) on Layer M6

A first version extracted in the same session. The detailed router then
met 256,732 violations at 20% of its first pass, against 127 on the same
database without extraction, and it was stopped.

Only one of the ECO runs got through its routing, and neither left a
database:

- Second revision: 7 cells new or resized, 4 nets with router violations
  rerouted, and 392 violations in the first pass down to 3 markers after
  64 passes (``runs/excerpts/cie_top_rev2.eco_drc.rpt``: one M6 spacing
  marker at the tree manager's east edge, and two against the keep-outs,
  which are removed after routing). The script was edited while the stage
  ran, and OpenROAD reads a script command by command, so the stage failed
  after writing its database (``invalid command name "179796"``), and make
  removed that database.
- First revision: 24 cells new or resized. The router stopped twice, about
  35 minutes in, on ``DRT-1231`` at the D pin of
  ``u_west.g_lane[7].u_skid.main_data[44]_reg``, which sits beside a new
  hold buffer, though the nets of every cell within 1 um of a new cell had
  lost their wires first. The stage was stopped.

Both tops were then taken to GDS from their routed databases without the
ECO, with the flow's own fill, final and GDS scripts run by hand
(``ROUTED_STAGE=detail_route``), and signed off.

Results
-------

Flow figures are from each stage's summary (``runs/excerpts/``), sign-off
figures from ``signoff run`` on the final databases.

==============================  =================  =================  =================
Figure                          pass-2 top         pass-3 first       pass-3 second
                                                   revision           revision
==============================  =================  =================  =================
Placed WNS, SS                  -85.9 ps           +44.9 ps           +45.7 ps
Core area                       79,240 um2         79,240 um2         75,820 um2
Setup, func SS (sign-off)       +29.3 ps           +40.6 ps           +12.2 ps
Hold, func FF (sign-off)        -13.9 ps           -2.0 ps (two)      -1.0 ps (one)
Hold, shift FF (sign-off)       -25.0 ps           -2.0 ps (two)      -1.0 ps (one)
Port-register skew, SS          99.7 ps            69.0 ps            28.1 ps
VDD drop                        1.575%             1.486%             1.509%
Router markers at the end       0                  4 (M6 shorts)      4 (M6 shorts)
Sign-off routing                pass               fail               fail
Sign-off LVS                    pass               pass               fail (one short)
Sign-off verdict                FAIL (22 pass)     FAIL (25 pass)     FAIL (24 pass)
==============================  =================  =================  =================

The second revision's one hold miss is ``cim_rx_data[0]`` into
``u_north.g_port[0].u_rx.main_data[0]_reg`` at FF, by 1.0 ps in both modes.
Its routing and LVS fail on one net, ``net4157``, whose M6 wire ends on the
tree manager's M6 supply pin at its east edge (179.375, 229.712 um). Its VDD
drop is highest at the clock-balance buffers in the south margin
(``clkbal_1874914`` at 172.9, 24.6 um).

The second revision's pins were written from both final databases by
``make pin-match``: 1,724 pins on the unchanged edges match the first
revision exactly, and the 291 pins of the moved edge keep their order and
heights at 199.422 um.

Not run in this pass: the own checks (``make checks``, ``make checks-rev2``)
on the new tops, apart from the floorplan check and the pin match, and
``make signoff`` from a clean checkout. The partitions were not rebuilt or
signed off again.
