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

![Top level after routing](doc/figures/cie_top_pass5_routed.png)

The picture shows the L-shaped top after routing (run pass-5, the first
revision's final database from the clean `make signoff` at e554380), with
the four slices and the tree manager as blocks. The pass-3 pictures of
both revisions and the partitions' pictures are in `doc/figures/`.

## Status

Not signed off, and release 1.0 is not made.

Run pass-5 (`runs/2026-12-26-fifth-pass.rst`) is `make signoff` from a
fresh clone of e554380 in an empty build folder, the clean run that the
closure needs, on this machine's `signoff` 1.6d:

- `cie_slice` and `cie_tm`: SIGNOFF PASS, rebuilt on the current flow.
- `cie_top-base`: SIGNOFF FAIL on two checks (`slack`, `ir`), 28 pass. The routing
  shorts and the LVS supply shorts at the partitions' side edges are gone
  (0 router markers), and the reset crossing, the pin order (`rebuilt`),
  `[frozen]` and the clocks pass. Open: hold -0.3 ps at FF on one input
  port endpoint in both modes, and the static drop at the partitions'
  nodes, 2.29% of VDD and 2.25% of VSS against 1.5%, which the fix of the
  edge shorts (partition straps that end at the core edge) raised from
  0.78%.
- `cie_top-rev2`: not signed off in pass-5. Its clock balance diverged
  (measured detours of 171, 230 and 212 ps over three rounds), its global
  route read -193.7 ps of setup and -128.3 ps of hold, and the run was
  stopped in its detailed route. Commit 3836e36 gives it one round of
  detour measurement, and run pass-5b rebuilt it with that fix against
  pass-5's partitions and first revision: global route -6.6 ps of setup
  and +27.8 ps of hold, detailed route 0 markers. Its ECO stage was
  stopped after its router's first pass (977 markers), and the routed
  database, taken to GDS without it, is SIGNOFF FAIL (26 checks pass;
  `slack`, `electrical`, `clocks`, `ir` and `record` fail): setup -42.0 ps at SS,
  hold -5.5 ps at FF, clock slew 0.53 ns and port-register skew 76.6 ps at
  FF on west lane 1 (one clock leaf net still routed round slice 0), and
  the same partition-node drop as the first revision (2.29%); `record`
  fails since that run, without its ECO, was not recorded. Routing, LVS,
  DRC, crossings, `[frozen]`, the pin order and the pin match pass.

Every miss is listed with its figure and cause in `signoff/pending` and
under Open items. The RTL is as frozen at d739715.

| item | state |
| --- | --- |
| Specification, plan, review table | `doc/`; every review row and model rule names its test and its state on the final netlists |
| Integration guide | `doc/integration.rst`; hand-off views by `make handoff`, pin orders in `doc/pins/` |
| Murphi models | `make model`: release (two sizes) and slice pipeline pass within five minutes each |
| RTL | every unit at full size; `PUB_DEPTH` = 17; as frozen at d739715 |
| Testbench | 12 top runs and two unit benches (slice 3 runs, tree manager 7), all passing on the RTL; `make -C tests/reset` from random power-up states passes on the netlists and fails on the RTL (a simulation artifact at time 0, listed) |
| Coverage | lines/branches 100/100% slice, 100/99.2% tree manager, 99.2/98.7% top (pass-5) |
| Mutants | slice 30/30 and 19/20, tree manager 27/30 and 18/20, top 30/30 and 19/20 (the one left, 109, is proved equivalent by `make mutant-109`) |
| Layout | both partitions and the first revision routed to GDS in run pass-5 (the clean `make signoff`); the second revision in run pass-3, and again in pass-5b |
| Sign-off | `cie_slice` PASS, `cie_tm` PASS, `cie_top-base` FAIL on `slack` (hold -0.3 ps) and `ir` (2.29%), 28 checks pass (all pass-5); `cie_top-rev2` FAIL, 26 checks pass (pass-5b, without its ECO; pass-5 stopped it after global route) |
| Second revision | built on the current flow in run pass-5b (`make cie_top_rev2-gds`, the ECO stage stopped), pins of the unchanged edges match the first revision exactly (`make pin-match`), scan chains in the first revision's order, `[frozen]` logic passes against the first revision's final netlist |

## Targets and measured results

Figures of the partitions and of the first revision come from run pass-5,
the clean `make signoff` at e554380 (sign-off runs with `--record`, whose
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
| Setup slack, SS (func) | at least 0 | slice +12.0 ps, tree manager +26.5 ps, top +32.9 ps / -42.0 ps on 8 endpoints (pass-5b without its ECO, open) | sign-off `slack` |
| Hold slack, FF (func) | at least 0 | slice +7.5 ps, tree manager +10.3 ps, top -0.3 ps on one endpoint (open) / -5.5 ps on 50 (pass-5b without its ECO, open); the same in the shift mode | sign-off `slack` |
| Static IR drop | 1.5% each level | slice 1.00% VDD and 1.16% VSS, tree manager 0.35%, top VDD 2.29% and VSS 2.25% at slice 3's node (open; the top's own cells 1.33%) / the same (pass-5b, open) | sign-off `ir` |
| Routing and LVS | no violation, clean | partitions clean; top clean (0 router markers) / clean (pass-5b) | sign-off `routing`, `lvs` |
| Port-register skew | 5% of the period (58.8 ps) | in the functional mode at SS: slice 45.3 ps, tree manager 13.0 ps, top 43.3 ps / 50.0 ps, and 76.6 ps at FF (pass-5b, open) | sign-off `clocks`, `make checks` (clock-skew) |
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

Each miss of the sign-off command is listed with its figure and cause in
`signoff/pending`. Causes, fixes and what was not done are in the run
records, the last one `runs/2026-12-26-fifth-pass.rst`.

- One clean `make signoff` that signs off all four names has not been
  done. Run pass-5 is the clean run (e554380): both partitions pass, the
  first revision fails on two checks, and the second revision was stopped
  after its global route (below). Its fix (3836e36) changes only the
  second revision's settings and the clock balance's default; the next
  clean run is at a commit with it and with the fixes of the two misses
  below, and release 1.0 waits for it.
- Static drop at the partitions' nodes, first revision: 2.29% of VDD and
  2.25% of VSS at slice 3 against 1.5% (pass-5). The partitions' M6 supply
  straps now end at the core edge, which removed the routing and LVS
  shorts at their side edges (12 and 2 in pass-4, 0 in pass-5), and the
  sign-off's drop analysis then read the partitions' nodes at 0.92 to
  2.29%, against 0.42 to 0.78% in pass-3 and pass-4 with the straps out to
  the outline; the top's own cells read 1.33%. Why the pin extent moves
  those nodes was not traced. Next: straps out to the outline on the rows
  that carry no edge pin, or edge pins kept off the strap rows; either
  rebuilds both partitions and both tops.
- Hold at FF, first revision: -0.3 ps on `desc_data[617]` into west lane
  4's skid register, in both modes (pass-5; -0.6 ps on another west port
  in pass-4). The flow read +13.7 ps at worst on its own extraction of the
  routed database, so the ECO stage, which starts below 0 ps, did not run.
  The gap between the flow's and sign-off's timing of these input-port
  paths (3.5 ps in pass-4, at least 14 ps here) was not traced.
- Second revision, clock tree (pass-5b): the leaf net of
  `clkbuf_5_10__f_clk_core` starts in the channel between slice 0 and
  the tree manager and is routed round slice 0 to the north-west
  registers, so `wire4873` sees a 0.53 ns slew (limit 0.32 ns) and west
  lane 1's skid registers capture 77 ps after the mean at FF: port skew,
  hold (-5.5 ps on 50 endpoints) and clock slew fail. Setup misses by
  42.0 ps on 8 of north port 3's receive registers. One round of detour
  measurement (3836e36) cured the divergence of the balance, not the
  route. Next: a tree whose north-west leaves start in the north-west
  margin.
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
