Second pass: shift-mode hold, clock-gate test enable and the top's tree
======================================================================

Run ``pass-2`` rebuilt every level from the RTL of commit d739715 with the
flow of commit 6790067, to remove the causes that pass-1 had found. The
partitions were built with ``make cie_slice-gds cie_slice-views`` and
``make cie_tm-gds cie_tm-views`` side by side at 7 threads each, then the
top with ``make cie_top-gds`` at 8 threads, and each level went through a
whole ``signoff run``. The top's first build and its sign-off run showed
four more causes, which commits 657ab14 and 15ef055 address; the top was
then rebuilt from its power grid with that flow (6 threads) and signed off
again. Excerpts of the final reports are in ``runs/excerpts/``.

Changes and their reasons
-------------------------

==========================================  ==========================================  ================================
Change                                      Cause in pass-1                             Where
==========================================  ==========================================  ================================
Inferred ICGs take SE from ``scan_en``      Tied to ``test_mode``, every gated          ``flow/synth.tcl``
                                            register loaded each cycle in test mode,
                                            and gatesim failed ``test=fab_reset``
Hold repair under the shift constraints     The functional constraints give             ``flow/shift_hold.tcl``
after the tree                              ``scan_en`` no input delay, so its paths
                                            to the SE pins were never repaired
                                            (slice -26.7 ps, tree manager -38.0 ps)
``buffer_ports -inputs``                    34 top inputs and the tree manager's        ``flow/repair.tcl``
                                            ``scan_en`` met logic unbuffered
Top tree built to the pins, then its own    Chains of delay buffers on some leaf        ``flow/clock_balance.tcl``
registers delayed to the partitions' port   groups spread the top's port registers
registers                                   over 140 ps; clk_fab sat about 300 ps
                                            before clk_core (shift hold -331.8 ps)
Top M7 straps at 10.8 um (was 21.6)         Static drop 2.83% and 3.04% at the top      ``flow/cie_top.tcl``
M2 and M3 obstruction along the notch's     Four M2 spacing markers against the         ``flow/floorplan_cie_top.tcl``
east edge                                   notch at x 227.44 um
More hold and slew margin at the top,       The routed clock wires took the margin      ``flow/cie_top.tcl``,
setup margin 15 ps at global route          of the repair at global route               ``flow/open.tcl``
==========================================  ==========================================  ================================

The top's tree
--------------

The tree builder's own balance put the top's clock gates on the tree of
the partitions. Each gate's pin was matched to the partitions' insertion
delay, and the gated registers then came a branch later. The tree is now
built with ``-no_insertion_delay``, and ``flow/clock_balance.tcl`` puts
chains of BUFx4 cells in front of every branch that arrives early, as high
in the tree as the latest register below allows. Each partition view
carries the mean clock arrival at its port registers (slice 269.8 ps, tree
manager 225.7 ps at SS in this pass), and the target is the latest
partition's clock pin plus that arrival, taken in the first pass. A target
that followed the partitions ran away in a trial on the pass-1 top (from
601 to 759 ps in 15 passes), since each chain that joins a net moves the
partitions on it by some ps.

On the pass-2 top the balance took nine passes and 347 buffers:

.. code-block:: text

   Clock balance: pass 1, target 589.5 ps, 4233 of 4235 sinks early, latest -0.0 ps after it
   Clock balance: pass 6, target 589.5 ps, 193 of 4235 sinks early, latest 32.9 ps after it
   Clock balance: pass 9, target 589.5 ps, 54 of 4235 sinks early, latest 32.9 ps after it

Every register and partition then sat within -20 to +33 ps of the target
at SS (``reports/clock_balance.txt``), against a spread of 140 ps in
pass-1. The cost is latency: the top's registers now see about 590 ps at
SS, so each path between the top and a partition carries about 30 ps of
derate on either side that the common trunk does not remove. Hold repair
after the tree inserted 3,139 buffers, and the shift-mode stage 2,679 more.

The top's first build
---------------------

The first pass-2 top (flow 6790067) reached GDS with no router violation.
Its sign-off run, stopped after the checks below, passed the crossings,
routing (the notch markers are gone), equivalence, bench, LVS, coverage and
``sdc``, and showed:

=========================  =====================  =====================================================
Check                      Figure                 Cause
=========================  =====================  =====================================================
setup, func, SS            -31.5 ps, 27 ends      Four HB4 cells on descriptor inputs (about 110 ps each
                                                  at SS), two of them from the shift-mode repair, which
                                                  sees a 10 ns period on these functional paths
hold, func and shift, FF   -17.1 ps, 21 ends      A branch to the south margin (clknet_5_23) routed
                                                  round slice 2 on 213 um of M4 and M5
port-register skew, SS     103.7 ps (58.8)        The same detour: the west lanes' registers in the
                                                  south margin came about 100 ps late
static drop                1.63% VDD, 3.47% VSS   The first rail outside the partitions' placement halo
                                                  had no cut to M5 over 60 um (24 mV at its middle)
port buffer                ``ahb_hreadyout``      An AND gate drives the pin
shift-mode crossings       pass                   clk_fab now balanced with clk_core (was -331.8 ps)
=========================  =====================  =====================================================

The fixes, all at the top: the shift-mode repair leaves the scan flops' D
pins to the functional repair, hold repair keeps 30 ps of setup margin,
clock wires run on M5 to M7, the partitions' power-grid halo is 0.5 um
(the placement halo stays 1.0 um), and ``ahb_hreadyout`` gets a buffer. On
the rebuilt top the global route met +46.9 ps of setup at SS and +15.0 ps
of hold at FF, and the final stage +36.8 ps and -20.3 ps.

Results
-------

Figures of the whole sign-off runs (``runs/signoff.csv``):

==============  ==========  ==========  ============  ============  ============  ===========
Level           Setup SS    Hold FF     Hold shift    Port-register Static drop   Verdict
                (ps)        (ps)        worst (ps)    skew (ps)
==============  ==========  ==========  ============  ============  ============  ===========
``cie_slice``   +12.0       +7.5        +7.5          45.3          1.16%         PASS (27)
``cie_tm``      +26.5       +10.3       +10.3         37.0          0.35%         PASS (27)
``cie_top``     +29.3       -13.9       -25.0 (FF)    99.7          1.575%/1.15%  FAIL (22)
==============  ==========  ==========  ============  ============  ============  ===========

Both partitions pass every check, among them gatesim (``test=fab_reset``
now passes from every start on both netlists), DRC on the sampled windows,
LVS, the electrical limits with ``scan_en`` buffered, and the shift mode.
Each partition's first run failed only on its rows of pass-1 in
``signoff/pending`` and on ``test_mode``, which now reaches no logic in a
partition and was listed under ``[[allow]]``; the runs above are the
second ones.

The top passes DRC, LVS, equivalence, crossings (the shift mode's
clk_fab-to-clk_core paths included), bench, coverage, mutants (30/30 and
17/20) and ``sdc``. ``gatesim``, ``routing``, ``electrical`` and
``levels`` passed every item but failed on rows of pass-1 in
``signoff/pending`` that were still there; they are removed. Open:

.. code-block:: text

   fail hold/func/FF: -0.013875 ns (at least 0), desc_data[972] to u_west.g_lane[7].u_skid.main_data[76]_reg/D; 33 of 10367 endpoints miss
   fail hold/shift/FF: -0.024968 ns (at least 0), u_config.shadow[33]_reg/QN to core_config[33]_reg/D; 318 of 14607 endpoints miss
   fail port_skew/func/SS/clk_core: 0.099728 ns (at most 0.0588), u_west.g_lane[7].u_skid.main_data[66]_reg/CLK at 0.6223, mean 0.5226; 193 of 2793 port registers over
   fail drop/VDD: 1.575 % (at most 1.5), 11 mV at clkbal_664578 (171.963, 22.41)

- Hold at FF and the port-register skew have one cause. The clock branches
  from the band channel to the west lanes in the south margin are routed
  round slice 2 on M5 and M6 (``clknet_5_22``: 126 um of M5 and 100 um of
  M6) instead of crossing it on M7, so their leaves come about 120 ps late
  at FF. The balance reads placement parasitics, on which those branches
  were on time.
- Hold in the shift mode: the shift-mode repair leaves the scan flops' D
  pins to the functional repair, whose constraints drop hold between the
  two clocks, so no stage repairs the configuration shadow into
  ``core_config``. The exclusion should apply to paths within one clock.
- The VDD drop: 77 buffers, 15 of them clock-balance buffers, sit within
  10 x 6 um of the south margin at (172.0, 22.4) um.

Flat timing (``make checks``, the three netlists with their SPEF): func SS
setup +9.5 ps and hold +15.7 ps, func FF hold -11.5 ps, shift SS hold
-14.8 ps, shift FF hold -25.0 ps. Own checks on the final databases: the
four-state simulation, SLVT share (5.6%, 3.4%, 1.3%), start utilization,
channels, scan shift of every level (the top's eight chains with the
partitions' netlists below them) and clock skew of the partitions pass. The
top's own clock-skew check fails as sign-off does: 193 of 2,794 port
registers beyond 58.8 ps, worst 100.2 ps at SS, 87.7 ps at TT and 80.4 ps
at FF, on ``u_west.g_lane[7]``.

What was not run
----------------

- No ECO stage: the misses above need either a new tree balance on
  global-route parasitics or another top build, which did not fit in this
  pass.
- ``make signoff`` end to end from a clean checkout. The top of this pass
  was built stage by stage in a scratch folder with the committed flow of
  15ef055 and then taken as the top's build.
