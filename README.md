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

![Top level after routing](doc/figures/cie_top_pass10_routed.png)

The picture shows the first revision of the L-shaped top after routing
(run pass-10, its final database from `make signoff` at 19c2a41, written
by the flow's `image.tcl`), with the four slices and the tree manager as
blocks. The second revision from run pass-10b is
`doc/figures/cie_top_rev2_pass10b_routed.png`. Earlier pictures and the
partitions' pictures are in `doc/figures/`.

## Status

Not signed off. The RTL changed at dba89dc (lane order on a port, a drain
that revived a freed tree, the marker timer under long pauses, the owed
counts of stale markers and learn drops), and run pass-11
(`runs/2026-12-28-eleventh-pass.rst`) laid every level out again from an
empty build folder. On this machine's `signoff` 1.6d:

- `cie_tm`: SIGNOFF PASS (27 checks). Setup +101.9 ps at SS, hold +4.4 ps
  at FF.
- `cie_slice`: SIGNOFF FAIL (25 pass): `clocks` and `electrical`, 28 clock
  pins over 60 ps at TT (worst 326.3 ps) and 5 over 320 ps at SS, on a
  leaf of the publication table's gated clock whose route detours. Setup
  +0.18 ps, hold +6.1 ps.
- `cie_top-base`: SIGNOFF FAIL (28 pass): `gatesim` (the markers run's
  long-pause case over the bench's own bound on the netlists, 1959 against
  1578 cycles; the RTL run passes) and `levels` (the slice). Setup +12.9 ps
  at SS, hold +6.9 ps at FF, drop 1.16% VDD / 1.14% VSS, port skew
  34.1 ps, clock slew 24.6 ps, routing, LVS and DRC pass, no ECO needed.
- `cie_top-rev2`: stopped at global route (GRT-0116, 17 overflows after
  the repair's incremental route).

The misses are listed in `signoff/pending`. The own checks, `make
release` and `make handoff` were not run on pass-11. The figures in the
tables below are those of pass-10 and pass-10b on the RTL before dba89dc,
except where a row names pass-11, and the layout pictures are of pass-10.
`make ci` passes at 9bd8f73. With every bench, mutants at dba89dc: slice
30 of 30 and 19 of 20 control, tree manager 30 and 18, top 30 and 19; the
bench cases of 19336cd kill the tree manager's and the top's survivors in
probe runs (30 and 20 at both levels).

| item | state |
| --- | --- |
| Specification, plan, review table | `doc/`; every review row and model rule names its test and its state on the final netlists |
| Integration guide | `doc/integration.rst`; hand-off views by `make handoff`, pin orders in `doc/pins/` |
| Murphi models | `make model`: release (two sizes) and slice pipeline pass within five minutes each |
| RTL | every unit at full size; `PUB_DEPTH` = 17; as mended at dba89dc |
| Testbench | 12 top runs and two unit benches (slice 3 runs, tree manager 7), all passing on the RTL; `make -C tests/reset` from random power-up states passes on the netlists and fails on the RTL (a simulation artifact at time 0, listed) |
| Coverage | lines/branches 100/100% slice, 100/99.2% tree manager, 99.2/98.7% top (pass-5) |
| Mutants | with every bench at dba89dc: slice 30/30 and 19/20, tree manager 30/30 and 18/20, top 30/30 and 19/20; with the cases of 19336cd (probe runs): tree manager and top 30/30 and 20/20 |
| Layout | both partitions and the first revision routed with 0 router markers in run pass-10 (`make signoff` at 19c2a41), the first revision needing no ECO; the second revision routed with 0 markers, then through its ECO stage at 1242ec5 with 0 markers (pass-10b) |
| Sign-off | pass-10: `cie_slice` PASS (27 checks), `cie_tm` PASS (27), `cie_top-base` PASS (30); pass-10b: `cie_top-rev2` PASS (30); release bars: `cie_slice` and `cie_tm` PASS (28 each, f2e2a89) |
| Second revision | built from the first revision's netlist and scan order (pass-10, ECO stage pass-10b); `[frozen]` logic passes against the first revision's final netlist; pins of the unchanged edges match the first revision exactly (`make pin-match`, pass-10b) |

## Targets and measured results

Figures of the timing, drop, skew, slew and routing rows come from run
pass-10, `make signoff` at 19c2a41, for the partitions and the first
revision, and from run pass-10b at 1242ec5 for the second revision (the
figure after the slash); the sign-off runs used `--record`, whose figures
are in `runs/signoff.csv`. Other rows name their run. Paths that touch the SRAMs are estimates,
since their Liberty views are typical only. Where the two top revisions
differ, the second revision's figure follows the first's after a slash.

| target | specification | measured | source |
| --- | --- | --- | --- |
| Throughput, worst port | at least 1,190 M/s | 1,278 M/s | bench `test=workload` (`FIGURE port_mdps`) |
| Descriptor to queue assignment without contention | at most 7 cycles | 6 | bench `test=latency` |
| Command to fourth acknowledgment | at most 9 cycles | 5 | bench `test=latency` (STATUS.cmd_ack_max) |
| Cells at synthesis | slice about 22,000, tree manager 19,000, top 10,000 of its own | 22,450, 17,487, 12,806 | sign-off `size` |
| Placed WNS at SS | no worse than -59 ps | slice +52.4 ps, tree manager +138.9 ps, top +45.1 / +45.9 ps (pass-5 / pass-5b) | flow, repair stage |
| Setup slack, SS (func) | at least 0 | slice +18.5 ps, tree manager +62.1 ps, top +17.6 ps / +6.8 ps | sign-off `slack` |
| Hold slack, FF (func) | at least 0 | slice +10.7 ps, tree manager +11.6 ps, top +21.1 ps / +20.0 ps; in shift, top +19.9 ps / +5.2 ps | sign-off `slack` |
| Static IR drop | 1.5% each level | slice 1.16%, tree manager 0.35%, top 1.00% VDD and 1.00% VSS / 1.487% VDD and 1.443% VSS | sign-off `ir` |
| Routing and LVS | no violation, clean | partitions clean; top: 0 router markers; `routing`, `lvs` and `drc` pass / the same | sign-off `routing`, `lvs`, `drc` |
| Port-register skew | 5% of the period (58.8 ps) | slice 49.3 ps, tree manager 36.8 ps, top 32.9 ps / 31.3 ps at SS | sign-off `clocks`, `make checks` (clock-skew) |
| Clock-pin slew at TT | at most 60 ps (sign-off, ASAP7) | slice 51.1 ps, tree manager 17.9 ps, top 25.6 ps / 26.0 ps | sign-off `clocks` |
| Slew, capacitance | Liberty's and the SDC's limits | partitions pass; top: 0 pins over, worst partition input 284.9 ps at SS against the views' 320 ps (pass-9: 339.4 ps, FAIL) / 0 over, worst 257.7 ps | sign-off `electrical` |
| SLVT share | at most 25% | 5.3% slice, 3.4% tree manager, 1.6% / 1.9% top | `make checks` (slvt-share) |
| Partition start utilization | 52% | 51.9% slice (102.6 x 109.62 um), 52.0% tree manager (55.08 x 100.17 um) | `make checks` (utilization) |
| Channels between partitions | at most 12 um | 11.34 to 11.88 um | `make checks` (channels, pass-2) |
| North pins west of 0.57 W | every one | all, west of 199.45 um, in both revisions | floorplan check |
| Die | L outline, notch 0.35 W x 0.45 H | 349.92 x 271.08 um, notch 122.47 x 122.04 um, 79,910 um2 | pass-3 |
| Second revision | strip of 8% of W ceded along the notch's east-facing edge, other pins unmoved | notch edge at 199.422 um (28.026 um, 8.01%); 1,724 pins on unchanged edges match exactly, 291 moved in order | `make pin-match` |
| Coverage | 90% lines and branches | 100/100% slice, 100/99.2% tree manager, 99.2/98.7% top | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 control | slice 30 and 19, tree manager 30 and 18, top 30 and 19 (dba89dc) | sign-off `mutants` (`make function`) |
| Placed cells | about 117,000 | 148,421 / 150,265 without fill, taps and macros, 21,039 / 21,947 of them hold buffers (each revision's chip) | `make checks` (cell-classes) |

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
`runs/2026-12-27-tenth-pass.rst`.

- One `make signoff` at one commit that signs off all four names, in a
  build folder that starts empty, has not been done. Pass-10 (19c2a41)
  signs off both partitions and the first revision (in its sign-off run
  started again by hand, since the first had read a release report of the
  slice), and pass-10b (1242ec5) the second revision; the two flows differ
  in the ECO stage only, which the first revision passed through
  unchanged.
- Second revision, margins (pass-10b): the VDD drop is 1.487% against
  1.5%, at the clock buffers of the south margin (pass-9: 1.21%); hold in
  shift +5.2 ps at FF; setup +6.8 ps at SS. Routed before its ECO, it read
  -28.3 ps of setup (`desc_data[783]` into west lane 6, +54.0 ps on the
  global routes: the net from `wire2401` grew from 26.6 to 41.6 fF and the
  capture clock came 45.7 ps earlier), and its global-route hold was
  +25.7 ps at FF against the 45 ps margin (RSZ-0064).
- ECO reroute: before 1242ec5 the ECO stage's incremental reroute stayed
  at hundreds of M1 and M2 spacing markers (pass-7, probe pass-12p,
  pass-10); an unchanged routed database, routed again in a session of
  its own, shows such markers too. The stage now routes every signal net
  again from the guides, which takes about as long as the detailed-route
  stage (about 75 minutes for the second revision beside other runs).
- Release bars: at a release only the top bench counts for mutants. The
  new cases of ef7b043 bring the top bench alone to 30 of 30 in the slice
  and 29 of 30 in the tree manager; the tree manager's survivor 24 changes
  `act_kind` only while `act_valid` is low, and a Yosys equivalence proof
  of a hand-made copy of that mutant completed, which the project does
  not keep. The sign-off runs of pass-10 and pass-10b ran with the bench
  before those cases; the release runs at f2e2a89 ran with them.
- Own checks: both revisions pass every own check (pass-10 first
  revision by hand, pass-10b second revision by `make -k checks-rev2
  pin-match`). Flat timing with the constraints as written (the method
  before b59389a) failed the first revision at SS by -2.9 ps, where
  sign-off reads +17.6 ps; with b59389a's reference (the top's own
  registers, whose mean equals sign-off's) it passes: setup +15.5 ps /
  +9.4 ps at SS, hold +6.5 ps / +5.2 ps at FF.
- Cells (`make checks` cell classes): the first revision's chip has
  148,421 placed without fill, taps and macros against the planned
  117,000, 21,039 of them hold buffers (9,270 in the top), 13,592 other
  repair cells and 6,291 clock tree and balance cells; the second
  revision's chip 150,265, 21,947 hold buffers (10,178 in the top).
  `make hold-paths` was not run on pass-10.
- The clock-path slew check reads the constraints for a clock-path slew
  limit (`set_max_transition -clock_path`), which the project does not
  set, so it measures nothing and fails if one is added; the clock-pin
  slew limit of 60 ps at TT is judged by sign-off's `clocks` check, of
  which the project writes no copy.
- `flow/global_route_final.tcl` (fresh global route, balance on those
  routes, repair) runs only for the second revision. The first
  revision's balance is judged on the tree stage's measured detours only.
- The second revision's reset synchronizer is placed by a flow step at a
  fixed place in the band channel, and its second stage is balanced 30 ps
  early; the ready gating net is still buffered through the west margin,
  since it feeds the west ready ports too.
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
- The bench takes 44 s on the RTL (over the 40 s that keeps `gatesim` and
  `mutants` quick), since the scrub-epoch test of mutant 106 runs 255 scrub
  passes.
- Rule M2: a drain marker lost for good keeps its queue from every new tree
  until a core reset. The specification calls this intended while the
  marker may return and an open miss of the RTL once a later marker of the
  same slice has come back; the bench case `markers_lost_for_good` checks
  the RTL as it is. The RTL also moves such a queue's generation back onto
  that of the lost marker when its release ends.
- The partitions' views take each input's setup and hold at an ideal
  edge, so an input edge of up to the 320 ps limit costs nothing in the
  view and slows the first cell inside the partition; flat timing is the
  check on it (pass-9: the worst partition input at 312.6 ps at SS in the
  second revision, whose flat timing into the partitions passes).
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
