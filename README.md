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

![Top level after routing](doc/figures/cie_top_pass4_routed.png)

The picture shows the L-shaped top after routing (run pass-4, first
revision, routed database taken to GDS without the ECO), with the four
slices and the tree manager as blocks. The pass-3 pictures of both
revisions and the partitions' pictures are in `doc/figures/`.

## Status

Not signed off, and release 1.0 is not made. The partitions are SIGNOFF
PASS (run pass-2, 27 checks each, on the flow of 6790067). Both revisions
of the top are SIGNOFF FAIL in their last complete sign-off (run pass-3);
every miss is listed with its figure and cause in `signoff/pending` and
under Open items. The clean `make signoff` from a fresh clone, which
rebuilds the partitions on the current flow, has not been run.

Run pass-4 (`runs/2026-12-25-fourth-pass.rst`) rebuilt both tops with the
closure fixes against the pass-2 partitions, as an iteration in a build
folder of its own. Its first revision, signed off from its routed database
(the ECO was still routing), settled the port-register skew (69.0 to
30.3 ps at SS, the clock balance now sees the detours round the
partitions), the VDD drop (1.486% to 1.00%, with the top's M6 straps at
half the pitch) and nearly hold (-0.6 ps at FF on one endpoint, from
-2.0 ps on two), and passed flat timing in both modes and the scan shift
through every chain. Two causes stay open: the routing shorts at the
partitions' side edges (12) come from partition pins beside the ends of
the partitions' M6 straps, and the second revision's global route detours
clock nets round its crowded north half (hold -131 ps at FF after global
routing; that run did not reach GDS). The flow's grid now uses an M6
offset in place of the half pitch, which no sign-off has seen yet.
The RTL is as frozen at d739715: a change to the reset synchronizer
(5b64bf8), made for a failing power-up test, broke the reset crossing in
sign-off and was taken back (c8f57bb); run pass-4's tops carry it.

| item | state |
| --- | --- |
| Specification, plan, review table | `doc/`; every review row and model rule names its test and its state on the final netlists |
| Integration guide | `doc/integration.rst`; hand-off views by `make handoff`, pin orders in `doc/pins/` |
| Murphi models | `make model`: release (two sizes) and slice pipeline pass within five minutes each |
| RTL | every unit at full size; `PUB_DEPTH` = 17; as frozen at d739715 |
| Testbench | 12 top runs and two unit benches (slice 3 runs, tree manager 7), all passing on the RTL; `make -C tests/reset` from random power-up states passes on the netlists and fails on the RTL (a simulation artifact at time 0, listed) |
| Coverage | lines/branches 100/100% slice, 100/99.2% tree manager, 99.2/98.7% top (pass-3) |
| Mutants | slice 30/30 and 19/20, tree manager 27/30 and 18/20, top 30/30 and 19/20 (the one left, 109, is proved equivalent by `make mutant-109`) |
| Layout | every level and both top revisions routed to GDS in run pass-3; the first revision again in run pass-4 |
| Sign-off | `cie_slice` PASS, `cie_tm` PASS (pass-2); `cie_top-base` FAIL, 25 checks pass (pass-4, without its ECO: routing, LVS, crossings, hold, and `rebuilt` and `record`, which need the real build folder and a recorded row); `cie_top-rev2` FAIL (pass-3) |
| Second revision | built (`make cie_top_rev2-gds`), pins of the unchanged edges match the first revision exactly (`make pin-match`), scan chains in the first revision's order so that its netlist keeps the first's logic |

## Targets and measured results

Figures come from runs pass-2 (partitions, flow of 6790067), pass-3 (both
tops, flow of 8b64807) and pass-4 (the first revision of the top, flow of
366e97e with the M6 straps at half the pitch of 80a38d5), all routed
databases taken to GDS without the ECO stage, from the sign-off runs
(`runs/signoff.csv` holds pass-3's first revision) and from `make checks`.
Paths that touch the SRAMs are estimates, since their Liberty views are
typical only. Where the two top revisions differ, the second revision's
figure follows the first's after a slash.

| target | specification | measured | source |
| --- | --- | --- | --- |
| Throughput, worst port | at least 1,190 M/s | 1,278 M/s | bench `test=workload` (`FIGURE port_mdps`) |
| Descriptor to queue assignment without contention | at most 7 cycles | 6 | bench `test=latency` |
| Command to fourth acknowledgment | at most 9 cycles | 5 | bench `test=latency` (STATUS.cmd_ack_max) |
| Cells at synthesis | slice about 22,000, tree manager 19,000, top 10,000 of its own | 22,450, 17,487, 12,806 | sign-off `size` |
| Placed WNS at SS | no worse than -59 ps | slice +52.4 ps, tree manager +138.9 ps, top +44.9 / +45.7 ps | flow, repair stage |
| Setup slack, SS (func) | at least 0 | slice +12.0 ps, tree manager +26.5 ps, top +57.9 ps (pass-4) / +12.2 ps (pass-3) | sign-off `slack` |
| Hold slack, FF (func) | at least 0 | slice +7.5 ps, tree manager +10.3 ps, top -0.6 ps on one endpoint (pass-4, open) / -1.0 ps on one (pass-3, open); the same in the shift mode | sign-off `slack` |
| Static IR drop | 1.5% each level | slice 1.16%, tree manager 0.35%, top VDD 1.00% (pass-4) / 1.509% (pass-3, open), VSS 0.98% / 1.35% | sign-off `ir` |
| Routing and LVS | no violation, clean | partitions clean; top: 12 shorts at partition pins beside the partitions' M6 strap ends (pass-4, open), LVS 2 supply shorts / 4 and one LVS short (pass-3, open) | sign-off `routing`, `lvs` |
| Port-register skew | 5% of the period (58.8 ps) | slice 45.3 ps, tree manager 37.0 ps, top 30.3 ps (pass-4; 69.0 ps in pass-3) / 28.1 ps (pass-3) | sign-off `clocks`, `make checks` (clock-skew) |
| SLVT share | at most 25% | 5.6% slice, 3.4% tree manager, 1.3% top (pass-2) | `make checks` (slvt-share) |
| Partition start utilization | 52% | 51.9% slice (102.6 x 109.62 um), 52.0% tree manager (55.08 x 100.17 um) | `make checks` (utilization) |
| Channels between partitions | at most 12 um | 11.34 to 11.88 um | `make checks` (channels, pass-2) |
| North pins west of 0.57 W | every one | all, west of 199.45 um, in both revisions | floorplan check |
| Die | L outline, notch 0.35 W x 0.45 H | 349.92 x 271.08 um, notch 122.47 x 122.04 um, 79,910 um2 | pass-3 |
| Second revision | strip of 8% of W ceded along the notch's east-facing edge, other pins unmoved | notch edge at 199.422 um (28.026 um, 8.01%); 1,724 pins on unchanged edges match exactly, 291 moved in order | `make pin-match` |
| Coverage | 90% lines and branches | 100/100% slice, 100/99.2% tree manager, 99.2/98.7% top | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 control | slice 30 and 19, tree manager 27 and 18, top 30 and 19 (pass-4; the survivor 109 is proved equivalent by `make mutant-109`) | sign-off `mutants` |
| Placed cells | about 117,000 | 144,183 without fill, taps and macros, 18,312 of them hold buffers (pass-2 partitions, pass-4 top) | `make checks` (cell-classes) |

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
`signoff/pending`. Causes, fixes and what was not done are in
`runs/2026-12-25-third-pass.rst` and `runs/2026-12-25-fourth-pass.rst`.

- The clean `make signoff` has not been run. It rebuilds the partitions on
  the current flow (they were signed off on the flow of 6790067) and both
  tops with their ECO stages, and takes about five hours on this machine
  with two builds side by side. Run pass-4 was an iteration on the tops
  only, against the pass-2 partitions, and the flow changed between its
  two revisions' runs (clock balance, grid). So figures of the
  committed flow do not exist yet, and release 1.0 waits for that run.
- Routing shorts at the partitions' side edges (first revision 4 in pass-3,
  12 in pass-4 before the ECO; second revision 4 in pass-3, one of them an
  LVS short). They are on the nets of the tree manager's and slice 3's M4
  pins next to the ends of the partitions' M6 supply straps, which run out
  to the partition's edge (`-extend_to_boundary`); the router reaches those
  pins through M5 and M6 inside the partition's obstruction. M6 keep-outs
  along the side edges made it worse and were taken out. The fix belongs
  in the partitions (straps that stop at the core edge, or pins kept off
  the strap rows) and needs a partition rebuild; it was not tried.
- Second revision, clock detours. Its global-route stage fills M7 with
  signal detours (13,415 to 14,173 um against 6,101 in the first revision)
  and leaves the clock 16 to 23 um of M7, so leaf nets in the north half
  go round slice 0 (one ran 419 um for a 24 x 87 um box). The capture
  clocks of north port 2's receive registers then come 100 to 150 ps late,
  hold reads -84 to -131 ps at FF after global routing, and hold repair
  stops because setup is tight on the same paths. The clock balance cannot
  remove a late sink. Open: the stage's congestion north of the band
  channel, and a clock that keeps its routes there.
- The ECO stage has not completed on a top. In run pass-4 the first
  revision's router stopped on DRT-1231 at `u_status.hold[21]_reg/SI`, a
  pin that no change touched, in its third pass; the stage took that net's
  wires off and routed again, and ended with 344 router markers (309 of
  them M1 spacing east of the tree manager and around clock-balance
  buffers) against the detailed route's 12. The routed database was taken
  to GDS without it, and the stage now stops when its routing ends worse
  than it started. Why a second full route of a routed database leaves so
  many markers was not traced.
- The own checks ran on pass-4's first revision only: four-state
  simulation, flat timing in both modes at SS and FF, the scan shift
  through every chain, clock skew at every corner, channels, SLVT share and
  cells by class pass; utilization and the pin match could not run there
  (that build folder has no partition floorplans and no second revision),
  so they fail. `make checks-rev2` was not run.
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
  checks`) is the check on it and was not run on pass-3 or pass-4.
- Hold buffers: 17,499 on the chip (pass-2 and pass-3), most of them on
  scan inputs within the top and on port paths, because two top registers
  share only 32 to 47 ps of a 300 ps clock latency. A common delay above
  the split of the top's register tree and chains stitched within clock
  leaves would remove most of them; neither was tried.
