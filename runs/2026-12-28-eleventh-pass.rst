Eleventh pass: the mended RTL laid out again at every level
============================================================

The RTL changed for four defects found at the top ports (lane order on a
port, a drain that revived a freed tree, releases going round under long
pauses, stale markers and learn drops lost in bursts). Every level was
laid out again from an empty build folder on a new machine (run
``pass-11``). The first revision's top and the tree manager meet every
figure, the slice misses the clock slew on one leaf net, the first
revision fails one bench run on its netlists, and the second revision
stopped at global route.

RTL mends
---------

===========  ==================================================================
Commit       Change
===========  ==================================================================
1adb744      West port: one buffer entry a port holds both lanes and their
             valids under one registered ready (the lanes' own buffers could
             hold different counts, so 481 of 10,756 pairs were assigned lane
             1 first)
0dd4ba6      Slice: a drain on a freed tree leaves it free (it made the
             entries that died with the final marker live again)
f4a2d56      Tree manager: the marker timer restarts at every returned marker
             of the queue
9a87289      Tree manager: the owed stale-marker pulses are held in 16 bits
             (a burst of 8 cycles on four ports gave 23 of 32)
a328533      Slice: the owed learn-drop pulses are held in 16 bits (600 new
             flows gave 413 of 500 drops)
===========  ==================================================================

Each defect has a bench case that failed on the old RTL and passes now
(the commit messages give the lines). With every bench, ``make function``
at dba89dc: slice 30 of 30 and 19 of 20 control mutants, tree manager 30
and 18, top 30 and 19. The cases of 19336cd kill the tree manager's
survivors 97 and 98 and the top's 110 (probe runs, 30 and 20 at both
levels); the sign-off runs below ran before them. The equivalence proof of
the top's queue-7 draining mutant no longer completes (the new timer term
``back`` of queue 7 differs), and the bench now kills that mutant, so the
proof was retired.

Run pass-11
-----------

One clone of main in an empty build folder, 15 cores. The partitions were
started by ``make cie_slice-gds cie_slice-views cie_tm-gds cie_tm-views``
at 06:20 UTC on a working tree whose RTL was later committed unchanged;
the slice was started again at 07:04 once its learn-drop mend was in.
Make's content stamps then matched dba89dc. The tops ran by ``make -k -j 2
NUM_THREADS=7 cie_top-gds cie_top_rev2-gds`` at dba89dc from 08:06. The
sign-off runs ran at b46755b (documents only since dba89dc) with
``--record``, side by side and not in ``make signoff``'s order, so the
top's ``levels`` check ran before the partitions' reports were written.

=====================  =====================  =====================  =====================
Figure                 ``cie_slice``          ``cie_tm``             ``cie_top-base``
=====================  =====================  =====================  =====================
Verdict                SIGNOFF FAIL (25)      SIGNOFF PASS (27)      SIGNOFF FAIL (28)
Failed                 clocks, electrical     none                   gatesim, levels
Setup, SS              +0.18 ps               +101.9 ps              +12.9 ps
Hold, FF               +6.1 ps                +4.4 ps                +6.9 ps
Drop, VDD / VSS        pass                   pass                   1.16% / 1.14%
Port skew, SS          pass                   pass                   34.1 ps
Clock slew, TT         326.3 ps (60 allowed)  pass                   24.6 ps
Placed cells           26,274                 21,806                 27,266
=====================  =====================  =====================  =====================

The top needed no ECO (``ECO: before, setup 12.9 ps, hold 19.1 ps``, 0
pins over their slew limit, 0 router markers). Its detailed route went
6,334, 610, 345, 1 and 0 markers. ``levels`` run again alone after the
partitions' runs: the tree manager passes, the slice fails on its own
report.

Slice: clock slew on a leaf of the publication table's gated clock
--------------------------------------------------------------------

Sign-off::

    fail slew/func/SS: 5 pins over; worst pub.entries[807]_reg/CLK 0.3304 ns (at most 0.32)
    fail slew/func/TT: 326.27 ps (at most 60), pub.entries[807]_reg/CLK; 28 of 3546 pins over

The five worst sinks share the leaf net ``clknet_3_6__leaf__21792_``. Its
BUFx12f at (54, 57) um gives 16 ps at its output and at the load beside
it, while the five flops 20 to 27 um away see 322 to 330 ps. The net
carries 33.1 fF of wire, several times what its span needs, so the route
detours (clock wires from M5 up). The flow's global-route report already
read 435.7 ps there, and no stage repairs a clock net. Not fixed: a
scripted repair on the routed slice was started in a probe and not
finished, and any fix that changes the slice's views rebuilds both tops.
The other 23 pins over 60 ps were not traced.

First revision: the markers run on the netlists
-----------------------------------------------

``gatesim`` fails ``test=markers`` on the synthesized and the routed
netlist at every start state::

    ERROR: cycle 17159: queue 2: release took 1959 cycles from its first drain marker, the bound is 1578

The bound (3 L + R for runs of R = 18 cycles in every L = 520) is the
bench's own, and the RTL run meets it (longest 1,544 cycles). It counts the
markers that a run gives back but not the packets of the queue's flow
that share the run, so it may be too tight, or the mend may need more. Not
settled.

Second revision: global route
-----------------------------

The first global route had no overflow. After the repair (820 buffers for
594 slew violations, 6 hold buffers) the incremental route stopped with
GRT-0116. A probe of the same stage with ``-allow_congestion`` read 17
overflows (M4 14, M5 1, M6 2) on 29,215 nets. Their place was not read,
and the second revision was not routed, signed off or checked.

Not run
-------

The own checks (``make checks``), ``make release``, ``make handoff`` and
the second revision past global route. No layout picture of pass-11 was
written.
