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

![Top level after routing](doc/figures/cie_top_pass15_routed.png)

The picture shows the first revision of the L-shaped top after routing
(run pass-15, its final database, written by the flow's `image.tcl`),
with the four slices and the tree manager as blocks. The second revision
from the same run is `doc/figures/cie_top_rev2_pass15_routed.png`, and the
tree manager is `doc/figures/cie_tm_pass15_routed.png` (scaled to half
size by ImageMagick). The slice is pass-12's layout
(`doc/figures/cie_slice_pass12_routed.png`). Earlier pictures are in
`doc/figures/`.

## Status

The design is signed off in the sense of the requirements: run pass-15b,
one `make signoff` at 9249156 (RTL c6e380a, flow f4b4393) in a fresh
clone on this machine's `signoff` 1.6d, gave SIGNOFF PASS at every level
and every own check passed (`runs/2026-12-29-fifteenth-pass.rst`). The
clone's build folder held pass-15's stages: make compares each stage's
inputs by content, found none changed, and ran the four sign-off runs and
the own checks only. The layout it judged is pass-15's, in which `make
signoff` at 8afad53 laid out the tree manager in its outline of 55.08 x
103.95 um (52.0% start utilization) and both top revisions, and ran every
level's ECO stage; the slice's layout is pass-12's. A run of every stage
from an empty folder (about eight hours) has not been made.

Since that run the slice bench's directed run has two more cases, on the
scrubber's record of the ways done in a set, and the slice's sign-off
configuration plants two one-line faults of that record, which the
directed run must catch (2e2622e); RTL, constraints and flow are
unchanged. In run slice-16 `make cie_slice-gds` laid out the slice from
an empty build folder, every stage, and `signoff run` of the slice at
98a03ad on it gave SIGNOFF PASS (30 checks, with `faults` and `record`)
with every figure equal to pass-15b's
(`runs/2026-12-30-slice-scrub-cases.rst`). The tree manager's and the
tops' results below are pass-15b's: their sign-off configurations do not
name the slice bench, and they were not run again.

- `cie_slice`: SIGNOFF PASS (30 checks in slice-16 at 98a03ad; 27 in
  pass-15b). Setup +4.6 ps at SS, hold +10.1 ps at FF in both modes,
  clock-pin slew 53.9 ps at TT, drop 1.13%.
- `cie_tm`: SIGNOFF PASS (27). Setup +70.1 ps at SS, hold +10.0 ps at FF,
  drop 0.35% VDD / 0.39% VSS, mutants 29 of 30 and 20 of 20.
- `cie_top-base`: SIGNOFF PASS (30). Setup +15.6 ps at SS, hold +19.8 ps
  at FF (+8.4 ps in shift), drop 1.19% VDD / 1.16% VSS, port skew
  34.6 ps, clock slew 25.5 ps.
- `cie_top-rev2`: SIGNOFF PASS (30). Setup +17.0 ps at SS, hold +26.4 ps
  at FF (+0.9 ps in shift), drop 1.17% VDD / 1.14% VSS, port skew
  39.8 ps, clock slew 26.6 ps.
- Own checks: four-state simulation, SLVT share, utilization (slice
  52.1%, tree manager 52.0%), channels, flat timing of both revisions
  (setup +4.6 ps at SS; hold at FF +6.9 ps in the first, +0.9 ps in shift
  in the second), scan shift through every chain, clock skew across the
  levels (at most 46.8 ps against 58.8 ps) and the pin match all pass.

Beside that run, on the same databases, `make release` gave SIGNOFF PASS
at every level (28, 28, 31 and 31 checks), `make handoff` wrote and
checked every view, and `make hold-paths` ran with the script of ab79b2e.
The sign-off runs' `lock` check was not applicable in the clone, where
the locked limits do not lie beside the checkout; `signoff run --only
lock` in the checkout passes at every level.

Every ECO of the layout is a scripted stage of the flow (`flow/eco.tcl`,
`flow/eco_shift.tcl`), run by make; no ECO script or metal patch outside
the build is kept, since none is needed. CI (`.ci/run`, `make ci`) passed
at a72ef02 from a clean clone with an empty HOME in 22 minutes (13
minutes at 9249156, before the `faults` check joined it).

| item | state |
| --- | --- |
| Specification, plan, review table | `doc/`; every review row and model rule names its test and its state on the final netlists |
| Integration guide | `doc/integration.rst`; hand-off views by `make handoff`, pin orders in `doc/pins/` |
| Murphi models | `make model`: release (two sizes) and slice pipeline pass within five minutes each |
| RTL | every unit at full size; `PUB_DEPTH` = 17; tree manager's marker timeout doubling at each drain or purge sent again (c6e380a) |
| Testbench | 12 top runs, passing on the RTL and on the netlists of every level (`gatesim`, pass-15; the slice's in slice-16), and two unit benches (slice 3 runs, tree manager 8), passing on the RTL only, since `gatesim` runs the top bench alone; the slice bench's directed run catches both planted faults of the scrubber (sign-off `faults`, slice-16); the markers run's cases with runs of 8 and the purge with runs of 2 fail on the RTL before c6e380a; `make -C tests/reset` from random power-up states passes on the netlists and fails on the RTL (a simulation artifact at time 0, listed) |
| Coverage | lines/branches 100/100% slice, 100/99.2% tree manager, 99.2/98.4% top (pass-15) |
| Mutants | pass-15: slice 30/30 and 19/20, tree manager 29/30 and 20/20 (survivor 24 listed), top 30/30 and 20/20 in both revisions |
| Layout | every level routed with 0 router markers: slice pass-12, tree manager, first and second revision pass-15 (the first revision through its ECO stage) |
| Sign-off | pass-15b, one `make signoff` at 9249156 on pass-15's layout: `cie_slice` PASS (27 checks), `cie_tm` PASS (27), `cie_top-base` PASS (30), `cie_top-rev2` PASS (30), every own check passing; release runs PASS at every level. Slice-16 at 98a03ad, the slice from an empty folder with the new bench cases: `cie_slice` PASS (30) |
| Second revision | global router keeps 15% of M4 and M6 back (057fe80); ECO stage with a shift-mode round (bf83643), which had nothing to repair in pass-15 |

## Targets and measured results

Rows that name pass-15 come from that run's layout, judged by the sign-off
runs and own checks of pass-15b (`make signoff` at 9249156, RTL c6e380a,
`--record`, figures in `runs/signoff.csv`, equal to those of pass-15's
own sign-off runs at 8afad53); other rows name their run. The slice's
layout in pass-15 is that of pass-12. Paths that touch the SRAMs are
estimates, since their Liberty views are typical only. Where the two top
revisions differ, the second revision's figure follows the first's after
a slash.

| target | specification | measured | source |
| --- | --- | --- | --- |
| Throughput, worst port | at least 1,190 M/s | 1,278 M/s | bench `test=workload` (`FIGURE port_mdps`) |
| Descriptor to queue assignment without contention | at most 7 cycles | 6 | bench `test=latency` |
| Command to fourth acknowledgment | at most 9 cycles | 5 | bench `test=latency` (STATUS.cmd_ack_max) |
| Cells at synthesis | slice about 22,000, tree manager 19,000, top 10,000 of its own | 22,640, 18,518 (17,487 before c6e380a), 12,813 | sign-off `size` (pass-15) |
| Placed WNS at SS | no worse than -59 ps | slice +10.1 ps (pass-12), tree manager +119.7 ps, top +143.4 / +103.9 ps (pass-15) | flow, repair stage |
| Setup slack, SS (func) | at least 0 | slice +4.6 ps, tree manager +70.1 ps, top +15.6 / +17.0 ps (pass-15) | sign-off `slack` |
| Hold slack, FF (func) | at least 0 | slice +10.1 ps, tree manager +10.0 ps, top +19.8 / +26.4 ps; in shift, slice +10.1 ps, tree manager +10.0 ps, top +8.4 / +0.9 ps (pass-15) | sign-off `slack` |
| Static IR drop | 1.5% each level | slice 1.13%, tree manager 0.35% VDD and 0.39% VSS, top 1.19 / 1.17% VDD and 1.16 / 1.14% VSS (pass-15) | sign-off `ir` |
| Routing and LVS | no violation, clean | every level 0 router markers; `routing`, `lvs` and `drc` pass at every level (pass-15) | sign-off `routing`, `lvs`, `drc` |
| Port-register skew | 5% of the period (58.8 ps) | slice 20.3 ps, tree manager 15.5 ps, top 34.6 / 39.8 ps at SS (pass-15); across the levels at most 46.8 ps (slice 0 at FF, second revision; 41.7 ps in the first) (pass-15) | sign-off `clocks`, `make checks` (clock-skew) |
| Clock-pin slew at TT | at most 60 ps (sign-off, ASAP7) | slice 53.9 ps, tree manager 23.4 ps, top 25.5 / 26.6 ps (pass-15) | sign-off `clocks` |
| Slew, capacitance | Liberty's and the SDC's limits | every level 0 pins over; worst slice 272.2 ps, tree manager 225.7 ps, top 196.3 / 189.7 ps at TT against 320 ps (pass-15) | sign-off `electrical` |
| SLVT share | at most 25% | 7.3% slice, 3.4% tree manager, 1.4 / 1.8% top (pass-15) | `make checks` (slvt-share) |
| Partition start utilization | 52% | 52.1% slice (102.6 x 109.62 um), 52.0% tree manager (55.08 x 103.95 um, a die of 5,725.6 um2 against the goal of at most 5,760 um2) (pass-15) | `make checks` (utilization) |
| Channels between partitions | at most 12 um | 11.34 to 11.88 um | `make checks` (channels, pass-2) |
| North pins west of 0.57 W | every one | all, west of 199.45 um, in both revisions | floorplan check |
| Die | L outline, notch 0.35 W x 0.45 H | 349.92 x 271.08 um, notch 122.47 x 122.04 um, 79,910 um2 | pass-3 |
| Second revision | strip of 8% of W ceded along the notch's east-facing edge, other pins unmoved | notch edge at 199.422 um (28.026 um, 8.01%); 1,724 pins on unchanged edges match exactly, 291 moved in order | `make pin-match` |
| Coverage | 90% lines and branches | 100/100% slice, 100/99.2% tree manager, 99.2/98.4% top (pass-15) | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 control | slice 30 and 19, tree manager 29 and 20, top 30 and 20 (pass-15) | sign-off `mutants` |
| Placed cells | about 117,000 | 154,671 / 155,696 without fill, taps and macros, 22,612 / 23,286 of them hold buffers (chip with each revision, pass-15) | `make checks` (cell-classes) |

## Building and testing

The project needs these tools on the machine: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3,
with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The Murphi
models need `rumur` (Debian package) and run outside CI.

| command | what it does |
| --- | --- |
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants,faults` at every level, `cie_slice` through global placement with the constraint checks, `signoff run --early` at every level, the floorplan check and its self-test |
| `make slice-directed` | the slice bench's directed run on the RTL, built by Verilator (the command of the slice's sign-off faults) |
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

Each miss that a run on the current flow showed is listed with its figure
and cause in `signoff/pending`, which is empty after pass-15b. Causes,
fixes and what was not done are in the run records, the last one
`runs/2026-12-30-slice-scrub-cases.rst` (the last of the whole design
`runs/2026-12-29-fifteenth-pass.rst`).

- No `make signoff` has run every stage from an empty build folder.
  Pass-15b's ran no layout stage, since make found every stage's inputs
  unchanged; pass-15's laid out the tree manager and both tops from
  pass-14's folder and kept the slice's stages of pass-12 up to its ECO
  stage. The slice alone ran every stage from an empty folder in
  slice-16 (2 h 21 min with 8 threads) and gave pass-12's figures.
- The slice bench's scrubber cases of 2e2622e have run on the RTL only
  (`gatesim` runs the top bench alone), and no top-bench run makes them.
- Thin margins in pass-15: the second revision's shift hold is +0.9 ps at
  FF in sign-off and in flat timing, and the ECO stage's shift round,
  whose floor is 0 ps, had nothing to repair; flat timing reads +4.6 ps of
  setup at SS in both revisions.
- `flow/eco.tcl`'s shift round repeats the shift-hold stage's lines that
  keep repair off the scan flops' data pins. Merging them into one file
  changes the shift-hold stage's script, which reruns every level from
  that stage, and was not done.
- The second revision's global router keeps 15% of M4 and M6 back
  (057fe80). At 25%, pass-13's global route sent 65 nets of the north
  margin round slice 0 (about 490 um each) and read -32.6 ps after repair;
  the routes of that margin change with small changes of the netlist
  (probe), so a later netlist can meet the same detours.
- The ECO stage skips buffer removal in its setup repair (eb530d8), since
  OpenROAD crashed in `UnbufferMove` on pass-13's second revision. In
  pass-15 the first revision's ECO repaired setup with 14 threshold-voltage
  swaps and no crash.
- Tree manager mutants (pass-15): 29 of 30 and 20 of 20. The `backoff`
  run, which holds one slice's drain markers of queue 3 through 17 drains
  sent again and times each against the rule, catches mutant 102 (and
  fails on a hand-made copy of it); the `purge` run's case with old purge
  markers returning catches mutant 92. Survivor 24 stays (below).
- The tree manager's global router keeps 15% of M5 back (25% elsewhere)
  after its first global route of the backoff RTL overflowed under the
  north pins. Its ECO stage resized one cell in pass-13 and had nothing
  to repair in pass-15's outline.
- The slice's clock split (`flow/clock_split.tcl`) adds a buffer level on
  the 53 leaves that cross its west SRAM column, 103 BUFx12f cells, and
  its clock-pin slew is 53.9 ps against 60 ps at TT. The split is chosen
  by the buffer's master because the global router keeps a clock net on
  the clock layers only when it does not feed registers directly; with
  BUFx4 loads the router treated the net as a leaf (probe).
- The second revision's incremental route after repair may now end
  congested (a fresh route follows); pass-12 did not exercise that, since
  its incremental route ended clean.
- `make hold-paths` stopped with STA-2204 on pass-15's first revision
  (a port on a hold path, for which `get_cells -of_objects` gave the two
  cells on its net); the script of ab79b2e names no cell for a port and
  ran to the end in pass-15b. Its figures before ab79b2e (pass-14) may
  count a port's wire as hold-buffer delay on paths that end at an output
  port.
- Bench: between its long-pause cases the markers run forgets the
  final markers of every queue, since the next case's trees take the
  same queues and can draw the same generations; a slice that isolated a
  flow to such a generation after its own final marker in that window
  would go unseen there.
- Flow: make deleted a partition's SS latency view at the end of the run
  that wrote it (the slice's in pass-12, the tree manager's in pass-15),
  since the pattern in `.PRECIOUS` matched no rule's target pattern. The
  views are named there since f4b4393; a makefile of the same shape kept
  the file with the names and deleted it with the pattern, and pass-15b's
  `make signoff` removed no file.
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
- Own checks (pass-15b, in `make signoff` at 9249156): both
  revisions pass every own check. Flat timing reads +4.6 ps of setup at
  SS in both, and hold at FF of +6.9 ps in the first revision and +0.9 ps
  in the second (shift). The clock skew across
  the levels now reads each partition's published port-register arrival;
  the middle of the view's earliest and latest register, which it read
  before 82f4149, put slices 0 and 2 at 67.9 and 69.4 ps from the top
  registers that talk to them.
- Cells (`make checks` cell classes, pass-15): the first revision's chip
  has 154,671 placed without fill, taps and macros against the planned
  117,000, 22,612 of them hold buffers, 15,098 other repair cells and
  6,761 clock tree and balance cells. `make hold-paths` on the first
  revision (pass-15b) puts the top's 9,438 hold buffers at 4,772 D pins,
  4,469 scan inputs, 26 output ports, 22 partition pins and one RESETN;
  6,497 are on paths within the top and 2,487 on port paths.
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
- The bench takes about 57 s on the RTL (measured one run at a time
  beside layout runs; over the 40 s that keeps `gatesim` and `mutants`
  quick): the scrub-epoch test of mutant 106 runs 255 scrub passes (31 s),
  and the markers run takes 5 s with its short-run cases.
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
