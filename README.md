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

![Top level after routing](doc/figures/cie_top_pass13_routed.png)

The picture shows the first revision of the L-shaped top after routing
(run pass-13, its final database, written by the flow's `image.tcl`),
with the four slices and the tree manager as blocks. The second revision
from run pass-14 is `doc/figures/cie_top_rev2_pass14_routed.png`, and the
tree manager from pass-13 is `doc/figures/cie_tm_pass13_routed.png`
(scaled to half size by ImageMagick). The slice is pass-12's layout
(`doc/figures/cie_slice_pass12_routed.png`). Earlier pictures are in
`doc/figures/`.

## Status

Every level is signed off on the current RTL. Run pass-14
(`runs/2026-12-29-fourteenth-pass.rst`) built the RTL of c6e380a, whose
tree manager doubles a queue's marker timeout at each drain or purge sent
again, on this machine's `signoff` 1.6d. It ran in pass-13's build
folder. The second revision was laid out again from its taps stage with
the flow of 057fe80 and finished with the ECO stage's shift-mode round of
bf83643; every other level kept pass-13's layout. The sign-off runs of
the slice, the tree manager and the first revision ran in `make signoff`
at 80d45d9, and the second revision's at bace126:

- `cie_slice`: SIGNOFF PASS (27 checks). Setup +4.6 ps at SS, hold
  +10.1 ps at FF in both modes, clock-pin slew 53.9 ps at TT, drop 1.13%.
- `cie_tm`: SIGNOFF PASS (27). Setup +20.4 ps at SS, hold +8.7 ps at FF,
  drop 0.35%, mutants 29 of 30 and 20 of 20.
- `cie_top-base`: SIGNOFF PASS (30). Setup +12.6 ps at SS, hold +26.9 ps
  at FF (+17.8 ps in shift), drop 1.11% VDD / 1.02% VSS, port skew
  41.0 ps, clock slew 24.3 ps.
- `cie_top-rev2`: SIGNOFF PASS (30). Setup +19.7 ps at SS, hold +24.2 ps
  at FF (+5.7 ps in shift), drop 1.42% VDD / 1.28% VSS, port skew
  31.2 ps, clock slew 33.2 ps.

Every ECO of the layout is a scripted stage of the flow (`flow/eco.tcl`,
`flow/eco_shift.tcl`), run by make; no ECO script or metal patch outside
the build is kept, since none is needed.

Own check misses: the tree manager starts at 54.0% utilization against
52%, which the locked die-area goal of its outline no longer allows for
this RTL (listed). Both revisions pass every other own check; flat timing
reads +4.6 ps of setup at SS in both. Release runs passed for the slice,
the tree manager and the first revision; the second revision's release
run and `make handoff` were not run. CI (`.ci/run`, `make ci`) passed at
80d45d9 from a clean clone with an empty HOME in 18 minutes.

| item | state |
| --- | --- |
| Specification, plan, review table | `doc/`; every review row and model rule names its test and its state on the final netlists |
| Integration guide | `doc/integration.rst`; hand-off views by `make handoff`, pin orders in `doc/pins/` |
| Murphi models | `make model`: release (two sizes) and slice pipeline pass within five minutes each |
| RTL | every unit at full size; `PUB_DEPTH` = 17; tree manager's marker timeout doubling at each drain or purge sent again (c6e380a) |
| Testbench | 12 top runs and two unit benches (slice 3 runs, tree manager 8), all passing on the RTL and, in pass-14, on the netlists of every level (`gatesim`); the markers run's cases with runs of 8 and the purge with runs of 2 fail on the RTL before c6e380a; `make -C tests/reset` from random power-up states passes on the netlists and fails on the RTL (a simulation artifact at time 0, listed) |
| Coverage | lines/branches 100/100% slice, 100/99.2% tree manager, 99.2/98.4% top (pass-14) |
| Mutants | pass-14: slice 30/30 and 19/20, tree manager 29/30 and 20/20 (survivor 24 listed), top 30/30 and 20/20 in both revisions |
| Layout | every level routed with 0 router markers: slice pass-12, tree manager pass-13 (through its ECO), first revision pass-13, second revision pass-14 (through its ECO's shift-mode round) |
| Sign-off | pass-14: `cie_slice` PASS (27 checks), `cie_tm` PASS (27), `cie_top-base` PASS (30), `cie_top-rev2` PASS (30); release runs of the slice, the tree manager and the first revision PASS |
| Second revision | pass-14: global router keeps 15% of M4 and M6 back (057fe80); ECO stage with a shift-mode round (bf83643) |

## Targets and measured results

Rows that name pass-14 come from that run's sign-off runs in `make
signoff` at 80d45d9 (`--record`, figures in `runs/signoff.csv`) and its
own checks; other rows name their run. The slice's, the tree manager's
and the first revision's layouts in pass-14 are those of pass-12, pass-13
and pass-13. Paths that touch the SRAMs are estimates,
since their Liberty views are typical only. Where the two top revisions
differ, the second revision's figure follows the first's after a slash.

| target | specification | measured | source |
| --- | --- | --- | --- |
| Throughput, worst port | at least 1,190 M/s | 1,278 M/s | bench `test=workload` (`FIGURE port_mdps`) |
| Descriptor to queue assignment without contention | at most 7 cycles | 6 | bench `test=latency` |
| Command to fourth acknowledgment | at most 9 cycles | 5 | bench `test=latency` (STATUS.cmd_ack_max) |
| Cells at synthesis | slice about 22,000, tree manager 19,000, top 10,000 of its own | 22,640, 18,518 (17,487 before c6e380a), 12,813 | sign-off `size` (pass-14) |
| Placed WNS at SS | no worse than -59 ps | slice +52.4 ps, tree manager +138.9 ps, top +45.1 / +45.9 ps (pass-5 / pass-5b) | flow, repair stage |
| Setup slack, SS (func) | at least 0 | slice +4.6 ps, tree manager +20.4 ps, top +12.6 / +19.7 ps (pass-14) | sign-off `slack` |
| Hold slack, FF (func) | at least 0 | slice +10.1 ps, tree manager +8.7 ps, top +26.9 / +24.2 ps; in shift, slice +10.1 ps, top +17.8 / +5.7 ps (pass-14) | sign-off `slack` |
| Static IR drop | 1.5% each level | slice 1.13%, tree manager 0.35%, top 1.11 / 1.42% VDD and 1.02 / 1.28% VSS (pass-14) | sign-off `ir` |
| Routing and LVS | no violation, clean | every level 0 router markers; `routing`, `lvs` and `drc` pass at every level (pass-14) | sign-off `routing`, `lvs`, `drc` |
| Port-register skew | 5% of the period (58.8 ps) | slice 20.3 ps, tree manager 20.6 ps, top 41.0 / 31.2 ps at SS (pass-14); across the levels at most 51.9 ps (slice 1 at SS, first revision, pass-13) | sign-off `clocks`, `make checks` (clock-skew) |
| Clock-pin slew at TT | at most 60 ps (sign-off, ASAP7) | slice 53.9 ps, tree manager 20.3 ps, top 24.3 / 33.2 ps (pass-14) | sign-off `clocks` |
| Slew, capacitance | Liberty's and the SDC's limits | every level 0 pins over; worst slice 272.2 ps, tree manager 267.3 ps, top 206.5 / 225.6 ps at TT against 320 ps (pass-14) | sign-off `electrical` |
| SLVT share | at most 25% | 7.3% slice, 3.3% tree manager, 1.6% top in both revisions (pass-14) | `make checks` (slvt-share) |
| Partition start utilization | 52% | 52.1% slice (102.6 x 109.62 um); tree manager 54.0% (55.08 x 100.17 um), a miss since c6e380a that the locked die-area goal of 5,520 um2 does not let a larger outline mend (pass-14, listed) | `make checks` (utilization) |
| Channels between partitions | at most 12 um | 11.34 to 11.88 um | `make checks` (channels, pass-2) |
| North pins west of 0.57 W | every one | all, west of 199.45 um, in both revisions | floorplan check |
| Die | L outline, notch 0.35 W x 0.45 H | 349.92 x 271.08 um, notch 122.47 x 122.04 um, 79,910 um2 | pass-3 |
| Second revision | strip of 8% of W ceded along the notch's east-facing edge, other pins unmoved | notch edge at 199.422 um (28.026 um, 8.01%); 1,724 pins on unchanged edges match exactly, 291 moved in order | `make pin-match` |
| Coverage | 90% lines and branches | 100/100% slice, 100/99.2% tree manager, 99.2/98.4% top (pass-14) | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 control | slice 30 and 19, tree manager 29 and 20, top 30 and 20 (pass-14) | sign-off `mutants` |
| Placed cells | about 117,000 | 154,644 / 155,886 without fill, taps and macros, 22,630 / 23,328 of them hold buffers (chip with each revision, pass-14) | `make checks` (cell-classes) |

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

Each miss that a run on the current flow showed is listed with its figure
and cause in `signoff/pending`. Causes, fixes and what was not done are in
the run records, the last one `runs/2026-12-29-fourteenth-pass.rst`.

- Second revision: its routed database missed shift-mode hold by 17.3 ps
  at SS on a clk_core register into its synchronizer's first stage on
  clk_fab, a pair that only the shift mode times. The ECO stage's
  shift-mode round, which now also runs for this revision, mended it
  (33 cells); the shift hold then reads +5.7 ps at FF. That round and
  the fill, final and GDS stages after it ran by hand with make's own
  command lines in the build folder, not under make (below).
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
  OpenROAD crashed in `UnbufferMove` on pass-13's second revision; pass-14
  ran no setup repair in an ECO, so that path is not exercised.
- `make signoff` ran in pass-13's build folder, not from an empty one;
  make reran the partitions' and the first revision's ECO stages (changed
  `flow/eco.tcl` at eb530d8), which wrote the databases that pass-13 had.
  After bf83643 changed `flow/eco.tcl` again, make was not run: it would
  rerun every level's ECO stage, and was not shown to write the same
  databases. The second revision's sign-off ran after it by hand with
  the Makefile's command line.
- Tree manager: start utilization 54.0% against the specification's 52%
  (own check, listed). The backoff took its netlist from 17,576 to 18,518
  cells in the outline that joined the limits at RTL freeze; 52% needs a
  die of about 5,730 um2, and the locked goal allows at most 5,520 um2.
- Tree manager mutants (pass-14): 29 of 30 and 20 of 20. The `backoff`
  run, which holds one slice's drain markers of queue 3 through 17 drains
  sent again and times each against the rule, catches mutant 102 (and
  fails on a hand-made copy of it); the `purge` run's case with old purge
  markers returning catches mutant 92. Survivor 24 stays (below).
- The tree manager's global router keeps 15% of M5 back (25% elsewhere)
  after its first global route of the backoff RTL overflowed under the
  north pins; the tree manager now has an ECO stage, which resized one
  cell of an input path behind two hold cells.
- The slice's clock split (`flow/clock_split.tcl`) adds a buffer level on
  the 53 leaves that cross its west SRAM column, 103 BUFx12f cells, and
  its clock-pin slew is 53.9 ps against 60 ps at TT. The split is chosen
  by the buffer's master because the global router keeps a clock net on
  the clock layers only when it does not feed registers directly; with
  BUFx4 loads the router treated the net as a leaf (probe).
- The second revision's incremental route after repair may now end
  congested (a fresh route follows); pass-12 did not exercise that, since
  its incremental route ended clean.
- `make release` ran for the slice, the tree manager and the first
  revision (PASS); the second revision's release run and `make handoff`
  were not run on pass-14. `make hold-paths` ran on the first revision.
- Bench: between its long-pause cases the markers run forgets the
  final markers of every queue, since the next case's trees take the
  same queues and can draw the same generations; a slice that isolated a
  flow to such a generation after its own final marker in that window
  would go unseen there.
- Flow: make deleted the slice's `ss.latency` view at the end of one
  pass-12 build although `flow/flow.mk` marks it precious; it was written
  again by `flow/views.tcl` (the same Liberty came out). The cause was not
  traced.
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
- Own checks (pass-14): the first revision passes every own check but the
  tree manager's utilization (above), and so does the second revision;
  its flat timing reads +4.6 ps of setup at SS and +5.7 ps of shift hold
  at FF. The clock skew across
  the levels now reads each partition's published port-register arrival;
  the middle of the view's earliest and latest register, which it read
  before 82f4149, put slices 0 and 2 at 67.9 and 69.4 ps from the top
  registers that talk to them.
- Cells (`make checks` cell classes, pass-14): the first revision's chip
  has 154,644 placed without fill, taps and macros against the planned
  117,000, 22,630 of them hold buffers, 15,002 other repair cells and
  6,812 clock tree and balance cells. `make hold-paths` on the first
  revision (pass-14) puts its hold buffers at 4,457 D pins, 4,539 scan
  inputs, 26 partition pins, 10 output ports and one RESETN.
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
