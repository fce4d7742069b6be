# Gumala-CIE

Gumala-CIE is a congestion isolation engine for four 800G ports of a
lossless switch, in ASAP7 at 850 MHz. It looks up two packet descriptors
per cycle per port in a two-way flow table, returns a queue assignment for
each, moves the flows that feed a congestion tree into isolation queues
(IEEE 802.1Qcz), follows the tree's root downstream through congestion
isolation messages, and frees an isolation queue only when its in-order
drain markers have returned. It is built as four port slices (`cie_slice`,
four 256x64 SRAMs each) and a tree manager (`cie_tm`, one 128x64 SRAM) as
hardened partitions under the top `cie_top`.

![Top level after routing](doc/figures/cie_top_pass6_routed.png)

The picture shows the L-shaped top after routing (run pass-6, the first
revision's final database from the clean `make signoff` at 27fc60d,
written by the flow's `image.tcl`), with the four slices and the tree
manager as blocks. Pass-5's picture, the pass-3 pictures of both
revisions and the partitions' pictures are in `doc/figures/`.

## Status

Not signed off, and release 1.0 is not made. The latest clean run
(pass-6, below) fails the slice on one check, so it cannot sign off all
four names.

Run pass-6 (`runs/2026-12-26-sixth-pass.rst`) is `make signoff` from a
fresh clone of 27fc60d in an empty build folder (moved to 6172b83, which
only empties `signoff/pending`, before any sign-off run read it), on this
machine's `signoff` 1.6d:

- `cie_tm`: SIGNOFF PASS (27 checks).
- `cie_slice`: SIGNOFF FAIL on `clocks`, 26 checks pass: clock slew
  64.1 ps at TT against 60 ps on 4 of 3,534 clock pins, at the far end of
  one leaf of the publication table's gated clock, which the router drew
  mostly on M2 and M3 (pass-5: 56.8 ps on the same net). Setup +1.7 ps
  at SS, hold +7.4 ps at FF.
- `cie_top-base`: built to GDS with its ECO stage on pass-6's
  partitions; `make signoff` starts no top's sign-off after the slice's
  failure, so it was signed off by hand on a subset of checks (not a
  sign-off): setup +22.7 ps at SS, hold +2.8 ps at FF in both modes,
  port skew 37.0 ps, clock slew 34.3 ps, drop 1.33% VDD and 1.37% VSS;
  slack, clocks, ir, electrical, LVS, crossings, `[frozen]` and the pin
  order pass. `routing` fails on one M6 short, a top wire that ends
  0.03 um inside slice 3's west edge; `levels` fails on the slice.
- `cie_top-rev2`: its pass-6 detailed route was stopped to keep memory
  for the first revision's ECO; not signed off in pass-6.

Fixes in pass-6, each tried first in a probe against pass-5's
partitions:

- Static drop at the partitions' nodes (pass-5: 2.29% of VDD): sign-off
  spreads a partition's current over its supply pin shapes, and with one
  shape a strap it loaded each strap at its middle, 5.4 um from the top's
  nearest M7 strap. The partitions' abstracts now carry a shape over each
  of a strap's cuts to M5. Probe pass-6a (first revision): the
  partitions' nodes at 0.22% at most; the worst points are the top's own
  cells at the north edge, 1.34% of VDD and 1.43% of VSS against 1.5%.
- Hold at FF where the flow read +13.7 ps and sign-off -0.3 ps (pass-5):
  the flow took each port budget's reference register over all loaded
  corners at once, and sign-off the one nearest each corner's own mean.
  The flow now also times every port against those registers. Probe
  pass-6a: the flow read -3.5 ps on the routed first revision (so its
  ECO stage starts), sign-off -0.68 ps on one endpoint without the ECO;
  its clocks pass (port skew 52.3 ps) and setup reads +39.7 ps.
- Second revision's clock (pass-5b: 0.53 ns of slew, port skew 76.6 ps):
  slice 0's clock pin now joins slice 1's leaf net in the band channel
  after the tree is built, instead of a buffer in the channel east of
  slice 0 whose net the router took 334 um round the partition. Probe
  pass-6b at global route: detours of at most 54.1 ps (171.4 ps),
  setup -4.4 ps, hold +25.9 ps. Not yet signed off.

The slice's miss of pass-6 is listed with its figure and cause in
`signoff/pending`. The first revision's routing short was found by a
subset run by hand, and the second revision was not signed off on the
current flow, so no pending row stands for them; Open items says where
each stands. The RTL is as frozen at d739715.

| item | state |
| --- | --- |
| Specification, plan, review table | `doc/`; every review row and model rule names its test and its state on the final netlists |
| Integration guide | `doc/integration.rst`; hand-off views by `make handoff`, pin orders in `doc/pins/` |
| Murphi models | `make model`: release (two sizes) and slice pipeline pass within five minutes each |
| RTL | every unit at full size; `PUB_DEPTH` = 17; as frozen at d739715 |
| Testbench | 12 top runs and two unit benches (slice 3 runs, tree manager 7), all passing on the RTL; `make -C tests/reset` from random power-up states passes on the netlists and fails on the RTL (a simulation artifact at time 0, listed) |
| Coverage | lines/branches 100/100% slice, 100/99.2% tree manager, 99.2/98.7% top (pass-5) |
| Mutants | slice 30/30 and 19/20, tree manager 27/30 and 18/20, top 30/30 and 19/20 (the one left, 109, is proved equivalent by `make mutant-109`) |
| Layout | both partitions and the first revision routed to GDS in run pass-6 (the clean `make signoff` at 27fc60d); the second revision in pass-5b (pass-6 stopped it in detailed route) |
| Sign-off | pass-6: `cie_tm` PASS, `cie_slice` FAIL on `clocks` (slew 64.1 ps at TT), 26 checks pass; `cie_top-base` on a subset of checks by hand: routing (one short) and levels fail, the other 14 pass. pass-5: `cie_top-base` FAIL on `slack` (hold -0.3 ps) and `ir` (2.29%), 28 checks pass; pass-5b: `cie_top-rev2` FAIL, 26 checks pass (without its ECO) |
| Second revision | built on the current flow in run pass-5b (`make cie_top_rev2-gds`, the ECO stage stopped), pins of the unchanged edges match the first revision exactly (`make pin-match`), scan chains in the first revision's order, `[frozen]` logic passes against the first revision's final netlist |

## Targets and measured results

Figures of the partitions come from run pass-6, the clean `make signoff`
at 27fc60d, and figures of the first revision from run pass-5, the clean
`make signoff` at e554380 (sign-off runs with `--record`, whose
figures are in `runs/signoff.csv`, and `make checks`). Figures of the
second revision come from run pass-3 (flow of 8b64807), the last sign-off
of it, unless pass-5b is named. Paths that touch the SRAMs are estimates,
since their Liberty views are typical only. Where the two top revisions
differ, the second revision's figure follows the first's after a slash.

| target | specification | measured | source |
| --- | --- | --- | --- |
| Throughput, worst port | at least 1,190 M/s | 1,278 M/s | bench `test=workload` (`FIGURE port_mdps`) |
| Descriptor to queue assignment without contention | at most 7 cycles | 6 | bench `test=latency` |
| Command to fourth acknowledgment | at most 9 cycles | 5 | bench `test=latency` (STATUS.cmd_ack_max) |
| Cells at synthesis | slice about 22,000, tree manager 19,000, top 10,000 of its own | 22,450, 17,487, 12,806 | sign-off `size` |
| Placed WNS at SS | no worse than -59 ps | slice +52.4 ps, tree manager +138.9 ps, top +45.1 / +45.9 ps (pass-5 / pass-5b) | flow, repair stage |
| Setup slack, SS (func) | at least 0 | slice +1.7 ps, tree manager +62.1 ps, top +22.7 ps (pass-6; pass-5 +32.9 ps) / -42.0 ps on 8 endpoints (pass-5b without its ECO, open) | sign-off `slack` |
| Hold slack, FF (func) | at least 0 | slice +7.4 ps, tree manager +11.6 ps, top +2.8 ps (pass-6, subset of checks; pass-5: -0.3 ps on one endpoint) / -5.5 ps on 50 (pass-5b without its ECO, open); the same in the shift mode | sign-off `slack` |
| Static IR drop | 1.5% each level | slice 1.01% VDD and 1.18% VSS, tree manager 0.35%, top 1.33% VDD and 1.37% VSS (pass-6); pass-5 top VDD 2.29% and VSS 2.25% at slice 3's node (the top's own cells 1.42% of VSS); probe pass-6a with the partitions' new abstracts: 1.34% VDD and 1.43% VSS, the partitions' nodes 0.22% at most / 2.29% (pass-5b) | sign-off `ir` |
| Routing and LVS | no violation, clean | partitions clean; top clean (0 router markers) / clean (pass-5b) | sign-off `routing`, `lvs` |
| Port-register skew | 5% of the period (58.8 ps) | slice 46.0 ps, tree manager 36.8 ps, top 37.0 ps (pass-6, sign-off's `port_skew_ns`; pass-5 top 43.3 ps) / 50.0 ps, and 76.6 ps at FF (pass-5b, open) | sign-off `clocks`, `make checks` (clock-skew) |
| Clock-pin slew at TT | at most 60 ps (sign-off, ASAP7) | slice 64.1 ps on 4 of 3,534 pins (pass-6, open; 56.8 ps in pass-5), tree manager 17.9 ps (pass-6), top 34.3 ps (pass-6) / 0.53 ns at one buffer input (pass-5b, open) | sign-off `clocks`, `electrical` |
| SLVT share | at most 25% | 5.6% slice, 3.4% tree manager, 1.3% top (pass-2) | `make checks` (slvt-share) |
| Partition start utilization | 52% | 51.9% slice (102.6 x 109.62 um), 52.0% tree manager (55.08 x 100.17 um) | `make checks` (utilization) |
| Channels between partitions | at most 12 um | 11.34 to 11.88 um | `make checks` (channels, pass-2) |
| North pins west of 0.57 W | every one | all, west of 199.45 um, in both revisions | floorplan check |
| Die | L outline, notch 0.35 W x 0.45 H | 349.92 x 271.08 um, notch 122.47 x 122.04 um, 79,910 um2 | pass-3 |
| Second revision | strip of 8% of W ceded along the notch's east-facing edge, other pins unmoved | notch edge at 199.422 um (28.026 um, 8.01%); 1,724 pins on unchanged edges match exactly, 291 moved in order | `make pin-match` |
| Coverage | 90% lines and branches | 100/100% slice, 100/99.2% tree manager, 99.2/98.7% top | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 control | slice 30 and 19, tree manager 27 and 18, top 30 and 19 (the survivor 109 is proved equivalent by `make mutant-109`) | sign-off `mutants` |
| Placed cells | about 117,000 | 145,057 without fill, taps and macros, 19,057 of them hold buffers (pass-5, first revision) | `make checks` (cell-classes) |

## Building and testing

The project needs these tools on the machine: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3,
with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The Murphi
models need `rumur` (Debian package) and run outside CI.

| command | what it does |
| --- | --- |
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` at every level, `cie_slice` through global placement with the constraint checks, `signoff run --early` at every level, the floorplan check and its self-test |
| `make model` | both Murphi models (needs `apt-get install rumur`; outside CI) |
| `make cie_slice-place` (also `cie_tm`, `cie_top`) | one level through placement, a database per stage under `build/LEVEL/` |
| `make cie_slice-gds cie_tm-gds`, then `make cie_slice-views cie_tm-views cie_top-gds` | the partitions to GDS, their views from the final databases (one corner per session), then the top |
| `make cie_top-eco` (also `cie_top_rev2-eco`) | a top's routed database through extraction and the ECO stage |
| `make cie_top_rev2-gds` | the second revision of the top, from the first revision's netlist and scan order, into `build/cie_top_rev2` |
| `make signoff` | every level and both top revisions from a clean checkout to GDS, `signoff run` of each as soon as its GDS is there (the tops' after the partitions'), then `make checks checks-rev2` |
| `signoff run signoff/cie_top.toml -D rev=rev2 -D top_build=build/cie_top_rev2 -D frozen_start=build/cie_top/final.v --out build/signoff/cie_top_rev2` | sign-off of the second revision alone (`cie_top-rev2`); without `-D` it is the first (`cie_top-base`) |
| `make checks` | the project's own checks on the final databases (four-state simulation, SLVT share, utilization, channels, clock-path slew, flat timing, scan shift, clock skew, pin match, cells by class) |
| `make checks-rev2` | the own checks on the second revision's top |
| `make pin-match` | each revision's pin order by edge, and the second revision held to the first |
| `make handoff` | hand-off views under `build/handoff/NAME/` for `cie_top-base`, `cie_top-rev2`, `cie_slice`, `cie_tm`: GDS, LEF (the top's with its L outline), Liberty at SS, TT and FF, netlists, SPEF, SDC per mode, the top's pin order and a check of each Liberty view against its block (see `doc/integration.rst`) |
| `make release` | `signoff run --release` (the release bars: nothing may be open) for `cie_slice`, `cie_tm`, `cie_top-base` and `cie_top-rev2` on what `make signoff` built, each into `build/signoff/release-LEVEL/`; it builds nothing |
| `make hold-paths` | the top's hold buffers by path class, at FF on the final parasitics (about 15 minutes) |
| `make mutant-109` | the proof that mutant 109 of the top's draw cannot change the tree manager |
| `make -C tests/reset` | both resets held low from random power-up states, on the RTL and the final netlists (Verilator and Icarus) |

CI runs `bash .ci/run`, which calls `make ci`.

## Documents

- `doc/plan.rst`: the plan (structure, pipeline, clocking, floorplan, power, budgets)
- `doc/interface.rst`: what is seen at every port and register
- `doc/constraints.rst`: the budgets and every timing exception
- `doc/models.rst`: the Murphi models of the release protocol and the slice pipeline
- `doc/design_review.rst`: the review of the plan, with fixes and covering tests
- `doc/integration.rst`: the guide for the chip integrator (outline, pins, power, clocks, budgets, hand-off views)
- `doc/pins/`: the pin order of each top revision (generated by `make handoff-pins`)
- `runs/`: the table of runs, the sign-off figures (`runs/signoff.csv`) and a record of each run that decided something

## Open items

Each miss of the sign-off command that a run on the current flow showed
is listed with its figure and cause in `signoff/pending`. Causes, fixes
and what was not done are in the run records, the last one
`runs/2026-12-26-sixth-pass.rst`.

- One clean `make signoff` that signs off all four names has not been
  done. Run pass-6 (27fc60d) passed the tree manager and failed the
  slice on its clock slew (below), so `make signoff` started neither
  top's sign-off run. The first revision was signed off by hand on a
  subset of checks (routing fails on one short, below); the second
  revision's route was stopped for memory. Release 1.0 waits for a clean
  run that passes.
- Slice clock slew (pass-6): 64.1 ps at TT against 60 ps at
  `pub.entries[870]_reg/CLK` and three other pins of the leaf net
  `clknet_3_3__leaf__21601_` (8 registers over 34 x 15 um), which the
  router drew on 51 um of M2 and M3 (pass-5: 35 um, 56.8 ps). The flow
  does not check routed clock-pin slew against sign-off's limit. Fixed
  in the flow since: the slice's clock wires now run from M5 up, as the
  tree's estimate assumes; probe pass-6c (pass-6's slice routed again
  from global route) reads 51.1 ps, setup +18.5 ps and hold +10.7 ps,
  with clocks, slack, electrical and routing passing (a subset, not a
  sign-off). Its pending rows stand for pass-6 and come out before the
  next clean run.
- Slice setup margin: +1.7 ps at SS in pass-6 (+12.0 ps in pass-5), on
  the same netlist; +18.5 ps in probe pass-6c.
- Own checks of pass-6: flat timing fails setup at SS by 1.17 ps on a
  north input port path that sign-off passes with +22.7 ps (flat, the
  partitions' registers join the mean arrival that the budgets count
  from; not checked further). The clock-path slew check measured nothing
  ("no clock-path slew limit in 6 files"): it looks for a limit in the
  SDC, not for sign-off's 60 ps at TT, and so missed the slice's clock
  slew; a weakness of the check. Four-state simulation, SLVT share,
  utilization, channels, the scan shift on every chain and the clock
  skew of both partitions and the first revision at every corner pass;
  the parts that read the second revision fail on its missing database.
- Static drop: the partitions' nodes are cured (probe pass-6a: 0.22% at
  most, from 2.29%; pass-6's first revision 1.33% VDD and 1.37% VSS
  overall). The top's own cells at the north edge above the tree manager
  are the worst points and read 1.43% of VSS in pass-6a (1.42% in
  pass-5), a thin margin that no run has widened. The second revision
  has the same abstracts and was not yet measured.
- Hold at FF, first revision: closed in pass-6 (+2.8 ps at sign-off
  after the ECO, +2.7 ps before it, where the flow, which now times port
  paths against sign-off's registers, read +7.3 ps). In probe pass-6a the flow read -3.5 ps,
  its ECO was killed by the out-of-memory killer beside three other
  routes, and sign-off read -0.68 ps without it.
- First revision, routing (pass-6): one M6 short, where the net
  `u_west.g_lane[6].u_skid.main_data[24]` ends at (238.925, 36.432) um,
  0.03 um inside slice 3's west edge, against the abstract's M6
  obstruction (before the ECO: an M6 spacing marker just outside the
  edge). The top's router reaches the partitions' M4 edge pins from
  above, as in pass-4's edge shorts. Next: a keep-out for the top's M5
  and M6 along the partitions' edges.
- Second revision, clock tree: slice 0's clock pin now joins slice 1's
  leaf net (probe pass-6b at global route: detours of at most 54.1 ps,
  setup -4.4 ps, hold +25.9 ps). In pass-6, on the rebuilt partitions,
  the balance measured detours of up to 140.4 ps, west lane 1's main
  registers ended 36.7 ps after the balance target, and global route read
  -33.0 ps of setup on `u_slice1/scan_out` to `scan_out[1]`, whose launch
  now follows the shared leaf net. Not yet signed off.
- The ECO stage has not repaired anything on a top yet. In pass-5 it had
  nothing to repair on the first revision. On the second revision
  (pass-5b) and in pass-4 its router's first pass over a routed database
  with a few dozen new cells ended with 977 and 368 markers, and pass-4's
  later passes stopped on DRT-1231 at a pin no change touched; why a
  second route of a routed database leaves so many markers was not traced.
  The stage passes the routed database on unchanged, with the reason in
  its report, when its routing ends worse.
- Own checks of pass-5 (first revision): flat timing at FF misses hold by
  0.18 ps in both modes on a top-to-partition path
  (`u_west.g_lane[0].u_skid.main_data[14]_reg` to
  `u_slice0/in_lane0[14]_reg`), which sign-off times through the slice's
  view and passes. The four-state simulation, SLVT share, utilization,
  channels, flat timing at SS, the scan shift through every chain of every
  level and the clock skew at every corner pass. `make signoff` ran its
  checks without `-k` and stopped at the first failing one; it now passes
  `-k`, and the rest were run by hand on the same databases. On pass-5b's
  second revision, `make checks-rev2` fails flat timing (setup -221.1 ps
  at SS and hold -7.9 ps at FF) and the clock skew at FF (76.6 ps), and
  passes the scan shift, SLVT share and channels; `make pin-match` passes
  against pass-5's first revision.
- `make -C tests/reset`: with both reset pins low from time 0, the RTL's
  readies are high up to the first clock edge in 13 of 20 random starts,
  since a pin low from the start gives the simulator no falling edge; the
  netlists keep them low. Gating the synchronizer's output with the pin
  cured the RTL runs but failed sign-off's reset crossing, so it was taken
  back, and the RTL runs stay a listed miss.
- Mutant 109 of the top's draw is proved equivalent by the project's own
  proof (`make mutant-109`), which the sign-off command does not read, so
  its `mutants` check still lists it as surviving (19 of 20 control
  mutants caught).
- The bench takes 44 s on the RTL (over the 40 s that keeps `gatesim` and
  `mutants` quick), since the scrub-epoch test of mutant 106 runs 255 scrub
  passes.
- Rule M2: a drain marker lost for good keeps its queue from every new tree
  until a core reset. The specification calls this intended while the
  marker may return and an open miss of the RTL once a later marker of the
  same slice has come back; the bench case `markers_lost_for_good` checks
  the RTL as it is. The RTL also moves such a queue's generation back onto
  that of the lost marker when its release ends.
- The Liberty views of every level read optimistic against their routed
  blocks (by 8 to 63 ps on input checks at SS, since they leave out the 5%
  derate, and up to 279 ps on the hold of the ready outputs, since each
  view keeps only the longest arc); `doc/integration.rst` gives the figures.
  The top is timed in sign-off with the partitions' views, so its
  cross-boundary hold carries the same optimism; flat timing (`make
  checks`) is the check on it.
- Hold buffers: 19,057 on the chip (pass-5; 17,499 in pass-2 and pass-3), most of them on
  scan inputs within the top and on port paths, because two top registers
  share only 32 to 47 ps of a 300 ps clock latency. A common delay above
  the split of the top's register tree and chains stitched within clock
  leaves would remove most of them; neither was tried.
