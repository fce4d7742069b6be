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

![Top level after routing](doc/figures/cie_top_rev2_pass8_routed.png)

The picture shows the second revision of the L-shaped top after routing
(run pass-8, its final database from the clean `make signoff` at 58fe14b,
written by the flow's `image.tcl`), with the four slices and the tree
manager as blocks. The first revision from the same run is
`doc/figures/cie_top_pass8_routed.png`. Earlier pictures (pass-3, pass-5,
pass-6, pass-7) and the partitions' pictures are in `doc/figures/`.

## Status

Not signed off, and release 1.0 is not made: the first revision of the
top fails two checks of the latest clean run. Both partitions and the
second revision pass.

Run pass-8 (`runs/2026-12-27-eighth-pass.rst`) is `make signoff` at
58fe14b in a fresh clone with an empty build folder; its partitions were
built by make from the same clone at 8557bbc, whose files that the
partitions' stages read are the same as at 58fe14b, so make's content
stamps kept them. On this machine's `signoff` 1.6d:

- `cie_slice`: SIGNOFF PASS (27 checks). Setup +18.5 ps at SS, hold
  +10.7 ps at FF, clock slew 51.1 ps at TT, port skew 49.3 ps, drop 1.16%.
- `cie_tm`: SIGNOFF PASS (27 checks). Setup +62.1 ps, hold +11.6 ps,
  port skew 36.8 ps, drop 0.35%.
- `cie_top-base`: SIGNOFF FAIL, 28 checks pass (slack, routing, LVS,
  electrical, crossings, `[frozen]`, gatesim among them): setup +2.3 ps at
  SS, hold +12.8 ps at FF (+7.1 ps in shift), clock slew 38.0 ps, detailed
  route with 0 markers and no ECO needed. `ir` fails at 1.552% of VDD in
  the north margin, and `clocks` at a port-register skew of 104.3 ps at SS
  (`u_east.depth` registers late, their leaf's clock sent 130 um south and
  back by a balance chain). Both are fixed in the flow since (24f0d6d,
  ddd7bed), and not yet through a clean run.
- `cie_top-rev2`: SIGNOFF PASS (30 checks). Setup +15.6 ps at SS, hold
  +9.7 ps at FF (+3.1 ps in shift), port-register skew 56.7 ps (58.8 ps
  allowed, little margin), clock slew 21.0 ps, drop 1.25% of VDD and of
  VSS, detailed route with 0 markers and no ECO needed.

Fixes in pass-8, each tried first in a probe: the second revision
balances its clock again on its final global routes (port skew in pass-7:
146.8 ps), its M6 straps run a pair along the north margin (drop in
pass-7: 1.66%), and its reset synchronizer moves to the band channel with
its second stage clocked 30 ps early (north ready outputs in pass-7:
-18.6 ps); both revisions repair hold at global route to 45 ps (the first
revision's ECO stage, needed for -5.9 ps in pass-7, had stopped on
DRT-1231); and the first revision's router keeps off the partitions'
side edges inside their outline too (10 shorts in pass-7, 0 now). Causes
and figures are in the run record.

Nothing is listed in `signoff/pending`: the first revision's two misses
of pass-8 have fixes in the flow that no run has yet judged. Open items
says where each stands. The RTL is as frozen at d739715.

| item | state |
| --- | --- |
| Specification, plan, review table | `doc/`; every review row and model rule names its test and its state on the final netlists |
| Integration guide | `doc/integration.rst`; hand-off views by `make handoff`, pin orders in `doc/pins/` |
| Murphi models | `make model`: release (two sizes) and slice pipeline pass within five minutes each |
| RTL | every unit at full size; `PUB_DEPTH` = 17; as frozen at d739715 |
| Testbench | 12 top runs and two unit benches (slice 3 runs, tree manager 7), all passing on the RTL; `make -C tests/reset` from random power-up states passes on the netlists and fails on the RTL (a simulation artifact at time 0, listed) |
| Coverage | lines/branches 100/100% slice, 100/99.2% tree manager, 99.2/98.7% top (pass-5) |
| Mutants | slice 30/30 and 19/20, tree manager 27/30 and 18/20, top 30/30 and 19/20 (the one left, 109, is proved equivalent by `make mutant-109`) |
| Layout | both partitions and both revisions of the top routed with 0 router markers in run pass-8 (the clean `make signoff` at 58fe14b), neither top needing its ECO stage |
| Sign-off | pass-8: `cie_slice` PASS (27 checks), `cie_tm` PASS (27), `cie_top-base` FAIL (ir, clocks; 28 pass), `cie_top-rev2` PASS (30) |
| Second revision | built on the current flow in run pass-8 from the first revision's netlist and scan order; `[frozen]` logic passes against the first revision's final netlist (pass-8); pins of the unchanged edges match the first revision exactly (`make pin-match`, pass-5) |

## Targets and measured results

Figures of the timing, drop, skew, slew and routing rows come from run
pass-8, the clean `make signoff` at 58fe14b (sign-off runs with
`--record`, whose figures are in `runs/signoff.csv`), for all four names;
other rows name their run. Paths that touch the SRAMs are estimates,
since their Liberty views are typical only. Where the two top revisions
differ, the second revision's figure follows the first's after a slash.

| target | specification | measured | source |
| --- | --- | --- | --- |
| Throughput, worst port | at least 1,190 M/s | 1,278 M/s | bench `test=workload` (`FIGURE port_mdps`) |
| Descriptor to queue assignment without contention | at most 7 cycles | 6 | bench `test=latency` |
| Command to fourth acknowledgment | at most 9 cycles | 5 | bench `test=latency` (STATUS.cmd_ack_max) |
| Cells at synthesis | slice about 22,000, tree manager 19,000, top 10,000 of its own | 22,450, 17,487, 12,806 | sign-off `size` |
| Placed WNS at SS | no worse than -59 ps | slice +52.4 ps, tree manager +138.9 ps, top +45.1 / +45.9 ps (pass-5 / pass-5b) | flow, repair stage |
| Setup slack, SS (func) | at least 0 | slice +18.5 ps, tree manager +62.1 ps, top +2.3 ps / +15.6 ps | sign-off `slack` |
| Hold slack, FF (func) | at least 0 | slice +10.7 ps, tree manager +11.6 ps, top +12.8 ps / +9.7 ps; in shift, top +7.1 ps / +3.1 ps | sign-off `slack` |
| Static IR drop | 1.5% each level | slice 1.16%, tree manager 0.35%, top 1.552% VDD (FAIL, north margin; fixed in the flow since, not yet run) / 1.25% VDD and VSS (the worst node now at the channel west of slice 2) | sign-off `ir` |
| Routing and LVS | no violation, clean | partitions clean; top: 0 router markers and no ECO needed in both revisions; `routing` and `lvs` pass / the same | sign-off `routing`, `lvs` |
| Port-register skew | 5% of the period (58.8 ps) | slice 49.3 ps, tree manager 36.8 ps, top 104.3 ps at SS (FAIL, `u_east.depth` registers late; fixed in the flow since, not yet run) / 56.7 ps | sign-off `clocks`, `make checks` (clock-skew) |
| Clock-pin slew at TT | at most 60 ps (sign-off, ASAP7) | slice 51.1 ps, tree manager 17.9 ps, top 38.0 ps / 21.0 ps | sign-off `clocks`, `electrical` |
| SLVT share | at most 25% | 5.6% slice, 3.4% tree manager, 1.3% top (pass-2) | `make checks` (slvt-share) |
| Partition start utilization | 52% | 51.9% slice (102.6 x 109.62 um), 52.0% tree manager (55.08 x 100.17 um) | `make checks` (utilization) |
| Channels between partitions | at most 12 um | 11.34 to 11.88 um | `make checks` (channels, pass-2) |
| North pins west of 0.57 W | every one | all, west of 199.45 um, in both revisions | floorplan check |
| Die | L outline, notch 0.35 W x 0.45 H | 349.92 x 271.08 um, notch 122.47 x 122.04 um, 79,910 um2 | pass-3 |
| Second revision | strip of 8% of W ceded along the notch's east-facing edge, other pins unmoved | notch edge at 199.422 um (28.026 um, 8.01%); 1,724 pins on unchanged edges match exactly, 291 moved in order | `make pin-match` |
| Coverage | 90% lines and branches | 100/100% slice, 100/99.2% tree manager, 99.2/98.7% top | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 control | slice 30 and 19, tree manager 27 and 18, top 30 and 19 (the survivor 109 is proved equivalent by `make mutant-109`) | sign-off `mutants` |
| Placed cells | about 117,000 | 146,840 without fill, taps and macros, 20,862 of them hold buffers (pass-8, first revision) | `make checks` (cell-classes) |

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
  done. Run pass-8 (58fe14b) passes both partitions and the second revision; the first
  revision fails `ir` and `clocks` (below). Release 1.0 waits for a clean
  run that passes.
- First revision, static drop (pass-8): 1.552% of VDD at
  `clkbuf_3_6_0__09967_` at (137.0, 269.2) um, in the north margin 1.9 um
  below the die's edge, 9.5 um beyond the last M6 strap pair. The second
  revision's M6 offset, which puts a pair 0.6 um inside the core's north
  edge, passed in pass-8 (1.25% of VDD and of VSS); both revisions take it since
  24f0d6d. Not yet run on the first revision.
- First revision, port-register skew (pass-8): 104.3 ps at SS, 77.0 ps at
  TT, 62.4 ps at FF; the `u_east.depth` registers late (624.5 ps against a
  mean of 520.2 ps at SS). The balance had put one chain in front of a
  leaf beside its driver and five loads 134 um south, at their centre, so
  the leaf's clock ran 130 um south and back. Since ddd7bed, early loads
  more than 40 um apart get chains of their own; probe pass-10p (tree
  stage and global route): latest sink 30.0 ps after the target, against
  133.6 ps, and +31.1 ps of setup at global route (pass-8: +21.0 ps). Not
  yet run through detailed routing and sign-off.
- First revision: setup is +2.3 ps at SS at sign-off (the flow read the
  same), little margin for the next run's changes.
- Own checks (`make checks`, run by `make signoff` on pass-8's databases):
  the four-state simulation, SLVT share (5.3%, 3.4%, 1.1%), utilization,
  channels, scan shift through every chain of every level, pin match
  (1,724 pins on the unchanged edges match exactly) and the partitions'
  clock skew at SS, TT and FF pass. Two fail on the first revision:
  flat timing at SS in the functional mode (setup -17.7 ps, from the
  input `cim_rx_data[80]` to `u_north.g_port[1].u_rx.main_data[16]_reg`,
  where sign-off's `slack`, which times the partitions through their
  views and the ports by their budgets, reads +2.3 ps at worst; FF and
  the shift mode pass, hold +6.5 ps at FF), and the clock skew (104.3 ps
  at SS, as sign-off's). `make checks-rev2` on the second revision: SLVT
  share, channels, flat timing at FF and in the shift mode pass; flat
  timing at SS in the functional mode fails, setup -164.0 ps (TNS
  -996.3 ps) from `u_xbar.grant[1]_reg` into slice 0's
  `reports.count[1]_reg`, a path that sign-off times through the slice's
  view and passes (+15.6 ps at worst): the views' optimism on paths into
  the partitions (below) is the suspected cause, not traced (pass-5b read
  -221.1 ps the same way). Its scan shift, clock skew and cell classes had
  not ended at the time of writing.
- Cells (pass-8, `make checks` cell classes, first revision's chip): 146,840
  placed without fill, taps and macros against the planned 117,000;
  20,862 of them hold buffers (9,093 in the top, 2,188 in each slice,
  3,017 in the tree manager), 12,206 other repair cells, 6,273 clock tree
  and balance cells.
- The clock-path slew check reads the constraints for a clock-path slew
  limit, which the project does not set, so it measures nothing; the
  clock-pin slew limit of 60 ps at TT is judged by sign-off's `clocks`
  check, and no own check of the flow compares routed clock-pin slew at
  TT against it (a weakness).
- `flow/global_route_final.tcl` (fresh global route, balance on those
  routes, repair) runs only for the second revision. The first
  revision's balance is judged on the tree stage's measured detours only.
- The second revision's reset synchronizer is placed by a flow step at a
  fixed place in the band channel, and its second stage is balanced 30 ps
  early; the ready gating net is still buffered through the west margin,
  since it feeds the west ready ports too.
- ECO stage: in pass-8 neither top needed it. In pass-7 its reroute of
  the first revision (2 shorted nets, 8 changed cells, the 80 nets around
  them) restarted from hundreds of markers over the whole die and stopped
  three times on DRT-1231 at pins that no change touched; the cause in
  the router was not traced, and the stage then passes the routed
  database on unchanged.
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
