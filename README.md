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

![Top level after routing](doc/figures/cie_top_routed.png)

The picture shows the L-shaped top after routing (run pass-3, first
revision, flow of commit 8b64807), with the four slices and the tree
manager as blocks; the pink vertical M7 wires now cross the partitions. The
second revision is in `doc/figures/cie_top_rev2_routed.png`, the
partitions' pictures in `doc/figures/`.

## Status

Not signed off. The partitions are SIGNOFF PASS (run pass-2, 27 checks
each). Both revisions of the top were rebuilt in run pass-3 and are
SIGNOFF FAIL; every miss is listed with its figure and cause in
`signoff/pending` and under Open items. The RTL is frozen at commit
d739715.

Pass-3 closed the top's placed WNS (-85.9 ps to +44.9 ps), and it let the
clock branches and 7,249 um of signal wire cross the partitions on M7. The
ECO stage that the flow now has did not finish on either top in this
session, so both tops were signed off from their routed databases without
it (see `runs/2026-12-25-third-pass.rst`).

| item | state |
| --- | --- |
| Specification, plan, review table | `doc/`; the rules that the protocol models found (M1 to M8) are in the specification and in the RTL |
| Murphi models | `make model`: release (two sizes) and slice pipeline pass within five minutes each |
| RTL | every unit at full size; `PUB_DEPTH` = 17; frozen at d739715 |
| Testbench | 12 top runs and two unit benches (slice 3 runs, tree manager 7), all passing on the RTL and on both netlists of each partition |
| Coverage | lines/branches 100/100% slice, 100/99.2% tree manager, 99.2/98.7% top |
| Mutants | slice 30/30 and 19/20, tree manager 27/30 and 18/20, top 30/30 and 17/20 (all pass) |
| Layout | every level and both top revisions routed to GDS (runs pass-2 and pass-3) |
| Sign-off | `cie_slice` PASS, `cie_tm` PASS (pass-2); `cie_top` FAIL in both revisions (pass-3), see below |
| Second revision | built (`make cie_top_rev2-gds`), pins of the unchanged edges match the first revision exactly (`make pin-match`) |

## Targets and measured results

Figures come from runs pass-2 (partitions, flow of 6790067) and pass-3
(both tops, flow of 8b64807, routed databases without the ECO stage), all on RTL d739715, from the sign-off runs
(`runs/signoff.csv` holds the first revision's) and from `make checks`.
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
| Setup slack, SS (func) | at least 0 | slice +12.0 ps, tree manager +26.5 ps, top +40.6 / +12.2 ps | sign-off `slack` |
| Hold slack, FF (func) | at least 0 | slice +7.5 ps, tree manager +10.3 ps, top -2.0 ps on 2 endpoints / -1.0 ps on one (open; the same in the shift mode) | sign-off `slack` |
| Static IR drop | 1.5% each level | slice 1.16%, tree manager 0.35%, top VDD 1.486% / 1.509% (second revision open), VSS 1.34% / 1.35% | sign-off `ir` |
| Routing and LVS | no violation, clean | partitions clean; top: 4 M6 shorts against the partitions' side edges in each revision (open); LVS passes / fails on one of them | sign-off `routing`, `lvs` |
| Port-register skew | 5% of the period (58.8 ps) | slice 45.3 ps, tree manager 37.0 ps, top 69.0 ps (32 of 2,793 over, open) / 28.1 ps (was 99.7 ps in pass-2) | sign-off `clocks` |
| SLVT share | at most 25% | 5.6% slice, 3.4% tree manager, 1.3% top (pass-2) | `make checks` (slvt-share) |
| Partition start utilization | 52% | 51.9% slice (102.6 x 109.62 um), 52.0% tree manager (55.08 x 100.17 um) | `make checks` (utilization) |
| Channels between partitions | at most 12 um | 11.34 to 11.88 um | `make checks` (channels, pass-2) |
| North pins west of 0.57 W | every one | all, west of 199.45 um, in both revisions | floorplan check |
| Die | L outline, notch 0.35 W x 0.45 H | 349.92 x 271.08 um, notch 122.47 x 122.04 um, 79,910 um2 | pass-3 |
| Second revision | strip of 8% of W ceded along the notch's east-facing edge, other pins unmoved | notch edge at 199.422 um (28.026 um, 8.01%); 1,724 pins on unchanged edges match exactly, 291 moved in order | `make pin-match` |
| Coverage | 90% lines and branches | 100/100% slice, 100/99.2% tree manager, 99.2/98.7% top | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 control | slice 30 and 19, tree manager 27 and 18, top 30 and 17 | sign-off `mutants` |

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
| `make cie_top_rev2-gds` | the second revision of the top, from the first revision's netlist, into `build/cie_top_rev2` |
| `signoff run signoff/cie_top.toml -D top_build=build/cie_top_rev2 --out build/signoff/cie_top_rev2` | sign-off of the second revision |
| `make signoff` | every level and both top revisions from a clean checkout to GDS, `signoff run` of each, then `make checks checks-rev2` |
| `make checks` | the project's own checks on the final databases (four-state simulation, SLVT share, utilization, channels, clock-path slew, flat timing, scan shift, clock skew, pin match) |
| `make checks-rev2` | the own checks on the second revision's top |
| `make pin-match` | each revision's pin order by edge (`build/cie_top*/views/pins.txt`, for the neighbouring blocks), and the second revision held to the first |

CI runs `bash .ci/run`, which calls `make ci`.

## Documents

- `doc/plan.rst`: the plan (structure, pipeline, clocking, floorplan, power, budgets)
- `doc/interface.rst`: what is seen at every port and register
- `doc/constraints.rst`: the budgets and every timing exception
- `doc/models.rst`: the Murphi models of the release protocol and the slice pipeline
- `doc/design_review.rst`: the review of the plan, with fixes and covering tests
- `runs/`: the table of runs, the sign-off figures (`runs/signoff.csv`) and a record of each run that decided something

## Open items

Each miss of the sign-off command is listed with its figure and cause in
`signoff/pending`; the causes, fixes and what was not done are in
`runs/2026-12-25-third-pass.rst`.

- First revision (SIGNOFF FAIL, 25 checks pass): hold at FF -2.0 ps on two
  descriptor inputs of west lane 4, in both modes; four M6 shorts where top
  wires end on the side edges of slice 3 and the tree manager against
  their M6 obstruction; port-register skew 69.0 ps at lane 3's skid
  registers, whose cause is not traced yet. Its VDD drop (1.486%) now
  passes, and the `ir` check failed only on the stale row, since adjusted.
- Second revision (SIGNOFF FAIL, 24 checks pass): hold at FF -1.0 ps on
  `cim_rx_data[0]`; four M6 shorts at the tree manager's east edge, one of
  which (`net4157` to VSS) also fails LVS; VDD drop 1.509% at the
  clock-balance buffers in the south margin. Its `record` check compares
  its figures with the first revision's, since both revisions share the
  level name `cie_top` and `runs/signoff.csv` keeps one record per name.
- Both revisions share `signoff/pending`, so a row that lists one
  revision's miss reads as "remove the row" in the other's run.

- The ECO stage (`flow/extract.tcl`, `flow/eco.tcl`) has not completed on
  either top. On the second revision it repaired 7 cells and routed down to
  3 router markers, and then failed after writing its database, because the
  script was edited while it ran (OpenROAD reads a script command by
  command); make removed the database. On the first revision the router
  stopped twice on DRT-1231 at the same D pin of a lane-7 skid register,
  next to a new hold buffer, although that net's wires had been taken off.
  Both tops' sign-off figures therefore come from their routed databases
  without the ECO, built by hand with the flow's fill, final and GDS
  scripts (`ROUTED_STAGE=detail_route`).
- The ECO repeats the global-route stage's layer settings; they are to
  become one procedure at the next rebuild, as are the eight hold-repair
  lines that the shift-hold and tree stages share.
- The make stamps of this machine's build cache were brought up to date by
  hand (touched) several times in this session, after flow edits behind
  top-only settings; `make signoff` was not run end to end from a clean
  checkout.
- Hold repair pays for the top's 590 ps clock latency with thousands of
  hold buffers; placed and routed cells total about 144,000 against the
  plan's 117,000.
- Under rule M2 a marker that egress never returns holds its queue until a
  core reset, which takes back part of the overdue-marker recovery of
  review row R6; the specification does not yet say whether that is
  intended.
- From some random starts (`+verilator+rand+reset` seeds beyond sign-off's)
  the top bench saw `desc_ready` or `ahb_hreadyout` high in the first cycle
  of reset, on the RTL as well. Reading `cie_reset_sync` gives the cause: a
  reset pin that starts low gives the simulator no falling edge, so the
  synchronizer keeps its random value until the first clock edge, whereas
  the library flop clears while the pin is low. This was not rerun to
  confirm it.
- Top mutants 106 and 109 and slice mutant 99 of the top's draw survive with
  no better test yet: 106 needs more than 16 live trees or an epoch wrap,
  109 looks equivalent (the prover timed out), and 99 needs a lane-1 write
  into an install's set in one exact cycle.
- The own checks (`make checks`, `make checks-rev2`) were not rerun on the
  pass-3 tops, except the floorplan check and the pin match.
