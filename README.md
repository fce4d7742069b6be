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
manager as blocks. The second revision after routing in run pass-7
(its final database from the clean `make signoff` at 14cb63c, the same
script) is `doc/figures/cie_top_rev2_pass7_routed.png`. Pass-5's picture,
the pass-3 pictures of both revisions and the partitions' pictures are in
`doc/figures/`.

## Status

Not signed off, and release 1.0 is not made. The latest clean run
(pass-7, below) passes both partitions. The first revision's ECO stage
had not ended when this was written, and the second revision fails
setup, port-register skew and drop on a subset of sign-off's checks run
by hand.

Run pass-7 (`runs/2026-12-26-seventh-pass.rst`) is `make signoff` at
14cb63c in a fresh clone with an empty build folder; its partitions were
built by make from the same clone at ce4b6a3, whose files that the
partitions' stages read are the same as at 14cb63c, so make's content
stamps kept them. On this machine's `signoff` 1.6d:

- `cie_slice`: SIGNOFF PASS (27 checks). Setup +18.5 ps at SS, hold
  +10.7 ps at FF, clock slew 51.1 ps at TT (pass-6: 64.1 ps, FAIL), port
  skew 49.3 ps, drop 1.16%.
- `cie_tm`: SIGNOFF PASS (27 checks). Setup +62.1 ps, hold +11.6 ps,
  drop 0.35%, port skew 36.8 ps.
- `cie_top-base`: detailed route ended with 10 router markers, shorts of
  two nets (`tm_free_queues[0]`, `tm_live_trees[2]`) that reach the tree
  manager's east-edge pins through M7, M6 and M5 just inside its edge;
  flow setup +41.2 ps at SS, hold -5.9 ps at FF before the ECO stage,
  whose reroute had twice stopped on DRT-1231 at untouched pins and was in
  its third attempt when this was written. Its sign-off had not started.
- `cie_top-rev2`: detailed route clean (0 markers), ECO applied (setup
  -22.1 ps to -18.7 ps in the flow, 0 markers). `make signoff` starts its
  sign-off after the first revision's GDS, so it was run by hand on a
  subset of checks (not a sign-off): routing, LVS, electrical,
  crossings, placement, grid, macros and sdc pass, hold +6.1 ps at FF,
  clock slew 28.3 ps; `slack` fails (setup -18.6 ps at SS on the ready
  outputs), `clocks` fails (port skew 146.8 ps at SS: the north port
  registers come early, since the fresh global route that cured the
  clock's slew took away detours that the balance had already
  compensated), `ir` fails (1.57% VDD, 1.66% VSS at a balance buffer in
  the north margin).

Fixes in pass-7, each tried first in probe pass-7p against pass-6's
partitions:

- The top's router reached the partitions' M4 edge pins from an M7 track
  beside the edge and left M6 within spacing of the abstract's
  obstruction (pass-6: 1 short at slice 3). The global-route stage now
  keeps the top's M6 and M7 0.2 um off each partition's west and east
  edges. The second revision routed clean with it; in the first the
  router went over the edge instead, on M7 inside the tree manager's
  outline, and dropped to the pins there (the 10 markers above).
- The buffer that brings a partition's scan chain out to its port was
  placed at the partition's corner, 103 um from slice 1's scan output
  (second revision, -33.0 ps at global route); it now starts beside the
  pin.
- The second revision's global-route stage kept a clock trunk's first
  route, taken before repair, 375 um round slice 0 (474 ps of slew at
  SS, hold -79.5 ps at FF in probe pass-7p); the stage now ends with a
  fresh route of the repaired netlist and a repair with the clock held.
  Pass-7 at global route: no slew miss, hold +30.0 ps; but the balance
  had been built on the old detours, so the north port registers now
  come 147 ps early at sign-off (above).

Nothing is listed in `signoff/pending`: both partitions pass, and
neither top has had a sign-off run of its own in pass-7 (the second
revision's figures above come from a subset run by hand). Open items
says where each top stands. The RTL is as frozen at d739715.

| item | state |
| --- | --- |
| Specification, plan, review table | `doc/`; every review row and model rule names its test and its state on the final netlists |
| Integration guide | `doc/integration.rst`; hand-off views by `make handoff`, pin orders in `doc/pins/` |
| Murphi models | `make model`: release (two sizes) and slice pipeline pass within five minutes each |
| RTL | every unit at full size; `PUB_DEPTH` = 17; as frozen at d739715 |
| Testbench | 12 top runs and two unit benches (slice 3 runs, tree manager 7), all passing on the RTL; `make -C tests/reset` from random power-up states passes on the netlists and fails on the RTL (a simulation artifact at time 0, listed) |
| Coverage | lines/branches 100/100% slice, 100/99.2% tree manager, 99.2/98.7% top (pass-5) |
| Mutants | slice 30/30 and 19/20, tree manager 27/30 and 18/20, top 30/30 and 19/20 (the one left, 109, is proved equivalent by `make mutant-109`) |
| Layout | both partitions and both revisions of the top routed in run pass-7 (the clean `make signoff` at 14cb63c); the first revision with 10 router markers before its ECO stage, the second with none |
| Sign-off | pass-7: `cie_slice` PASS (27 checks), `cie_tm` PASS (27); tops not signed off (the first revision's ECO stage still running at the time of writing; the second revision on a subset by hand: slack, clocks and ir fail, 8 checks pass); pass-6: `cie_tm` PASS, `cie_slice` FAIL on `clocks` (slew 64.1 ps at TT) |
| Second revision | built on the current flow in run pass-7 from the first revision's netlist and scan order; pins of the unchanged edges match the first revision exactly (`make pin-match`, pass-5), `[frozen]` logic passes against the first revision's final netlist (pass-5b) |

## Targets and measured results

Figures of the partitions come from run pass-7, the clean `make signoff`
at 14cb63c, and figures of the first revision from run pass-5, the clean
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
| Setup slack, SS (func) | at least 0 | slice +18.5 ps, tree manager +62.1 ps, top +22.7 ps (pass-6; pass-5 +32.9 ps) / -42.0 ps on 8 endpoints (pass-5b without its ECO, open) | sign-off `slack` |
| Hold slack, FF (func) | at least 0 | slice +10.7 ps, tree manager +11.6 ps, top +2.8 ps (pass-6, subset of checks; pass-5: -0.3 ps on one endpoint) / -5.5 ps on 50 (pass-5b without its ECO, open); the same in the shift mode | sign-off `slack` |
| Static IR drop | 1.5% each level | slice 1.16%, tree manager 0.35% (pass-7), top 1.33% VDD and 1.37% VSS (pass-6); pass-5 top VDD 2.29% and VSS 2.25% at slice 3's node (the top's own cells 1.42% of VSS); probe pass-6a with the partitions' new abstracts: 1.34% VDD and 1.43% VSS, the partitions' nodes 0.22% at most / 2.29% (pass-5b) | sign-off `ir` |
| Routing and LVS | no violation, clean | partitions clean (pass-7); top: 10 router markers before the ECO stage (pass-7, open) / routing and LVS pass (pass-7, subset by hand) | sign-off `routing`, `lvs` |
| Port-register skew | 5% of the period (58.8 ps) | slice 49.3 ps, tree manager 36.8 ps (pass-7), top 37.0 ps (pass-6, sign-off's `port_skew_ns`; pass-5 top 43.3 ps) / 50.0 ps, and 76.6 ps at FF (pass-5b, open) | sign-off `clocks`, `make checks` (clock-skew) |
| Clock-pin slew at TT | at most 60 ps (sign-off, ASAP7) | slice 51.1 ps (pass-7; pass-6 64.1 ps on 4 of 3,534 pins), tree manager 17.9 ps (pass-7), top 34.3 ps (pass-6) / 0.53 ns at one buffer input (pass-5b, open) | sign-off `clocks`, `electrical` |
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
`runs/2026-12-26-seventh-pass.rst`.

- One clean `make signoff` that signs off all four names has not been
  done. Run pass-7 (14cb63c) passes both partitions; the first revision's ECO stage was still running at the time of writing, and the second revision fails setup, port skew and drop on a subset of sign-off's checks (below). Release
  1.0 waits for a clean run that passes.
- First revision, routing (pass-7): 10 router markers after detailed
  route, shorts of `tm_free_queues[0]` and `tm_live_trees[2]` at the tree
  manager's east edge (x = 179.3 to 179.5 um, y = 229 to 237 um): with the
  new M6 and M7 strip outside the edge, the router ran M7 just inside the
  outline, over the pins, and dropped through the abstract's obstructed M6
  and M5 to them. Fixed in the flow since (8912656, not yet in a clean
  run): a 0.6 um M7 band inside each side edge as well, cut short of the
  top's supply straps (0.188 um at slices 0 and 1's east edges). Probe pass-8p (this flow on pass-7's partitions, first revision from global route) read +17.6 ps of setup and +30.0 ps of hold at global route; its detailed route was stopped in its first pass to keep memory for the clean run.
- Second revision, setup (pass-7): -22.1 ps at SS after routing, -18.7 ps
  after its ECO, -18.6 ps at sign-off (subset), on the ready outputs
  (`cim_rx_ready[*]`, 4 endpoints). The reset synchronizer's second stage
  (`u_core_reset.u_sync.stage2_reg`) sits in the band channel at
  (195.4, 148.8) um, and its net to the north ready ports at x = 99 to
  100 um runs through five long-wire buffers (about 300 ps at SS); in
  the first revision it sits 10 um further west and the same path reads
  +16.2 ps at global route. Not fixed: a placement or clock-skew change
  for that register was not tried.
- Second revision, port-register skew (pass-7, subset): 146.8 ps at SS,
  165 of 2,793 port registers over 58.8 ps, the north port registers
  early (`u_north.g_port[2].u_rx.skid_data[7]` at 437.7 ps against a mean
  of 584.4 ps). The balance delayed each branch by what it measured on the
  tree stage's global routes, where the north margin's clock nets ran
  round slice 0 (up to 183.8 ps of detour); the fresh route that
  `global_route_final.tcl` adds took them straight over the slice, so
  those registers now come early by about the detour. Next: measure the
  detours on the routes that the router keeps (route the clock once
  before the balance and hold those routes), or balance again after the
  fresh route.
- Second revision, static drop (pass-7, subset): 1.57% of VDD and 1.66%
  of VSS at the balance buffer `clkbal_3715301` at (108.1, 269.2) um, in
  the north margin 1.9 um below the die's edge above slice 0's east end.
  Not traced further.
- Clock balance (pass-7, first revision): 54 registers of `u_east`
  (`depth[*]`) end up to 133.7 ps after the balance target of 590.1 ps;
  they are not port registers, the flow read +41.2 ps of setup and
  -5.9 ps of hold on the routed database before the ECO stage. The cause
  (a branch that the balance cannot make earlier) was not traced.
- Own checks: `make checks checks-rev2` run at the end of `make signoff`
  on pass-7's databases after the sign-off runs; they had not run at the time of writing. The last results are pass-6's and pass-5's, in their records.
- The clock-path slew check reads the constraints for a clock-path slew
  limit, which the project does not set, so it measures nothing; the
  clock-pin slew limit of 60 ps at TT is judged by sign-off's `clocks`
  check, which found pass-6's slice miss, and no own check of the flow
  compares routed clock-pin slew at TT against it (a weakness).
- `flow/global_route_final.tcl` runs only for the second revision; the
  first revision's clock guides ran at most 64.6 um beyond their
  half-perimeter in pass-6 and probe pass-7p, against 227.4 um in the
  second's.
- ECO stage: in pass-7 it repaired the second revision (one cell to a
  faster Vt, one pin swap, one hold buffer; routed again with 0 markers)
  but not its setup (-18.7 ps left). On the first revision its reroute of
  the two shorted nets, 8 changed cells and the 80 nets around them
  stopped twice on DRT-1231 at pins that no change touched, and the stage
  took the wires off each such net and routed again; it had not ended
  when this was written. Why a second route of a routed database starts
  from hundreds of markers (474 to 676 here) was not traced.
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
