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

The picture shows the L-shaped top after routing, with the four slices and
the tree manager as blocks (run pass-2, flow of commit 15ef055,
`runs/2026-12-25-second-pass.rst`; the partitions' pictures are in
`doc/figures/`).

## Status

Second pass (run pass-2): every level is rebuilt from the RTL of commit
d739715 with the flow fixes that the first pass called for, routed, filled,
extracted, streamed to GDS and run through the whole sign-off in both modes.
`cie_slice` and `cie_tm` are SIGNOFF PASS (27 checks each). `cie_top` is SIGNOFF FAIL: 22 checks pass (DRC, LVS, equivalence, crossings and mutants among them), and `gatesim`, `routing`, `electrical` and `levels` passed every item but failed on stale rows of the first pass. Hold at FF (-13.9 ps) and in the shift mode (-25.0 ps), the port-register skew (99.7 ps) and the VDD drop (1.575%) are open.
Every miss is listed with its figure and cause in `signoff/pending` and
below. The RTL is frozen at commit d739715: from there an RTL change needs a
reason from a report, a review or a failing test.

| item | state |
| --- | --- |
| Specification, plan, review table | `doc/`; the rules that the protocol models found (M1 to M8) are in the specification and in the RTL |
| Murphi models | `make model`: release (two sizes) and slice pipeline pass within five minutes each (rerun on 2026-12-25 with the frozen RTL's specification) |
| RTL | every unit at full size; `PUB_DEPTH` = 17; frozen at d739715 |
| Testbench | 12 top runs and two unit benches (slice 3 runs, tree manager 7), all passing on the RTL and on both netlists of each partition |
| Coverage | lines/branches 100/100% slice, 100/99.2% tree manager, 99.2/98.7% top |
| Mutants | slice 30/30 and 19/20, tree manager 27/30 and 18/20, top 30/30 and 17/20 (all pass) |
| Layout | every level routed to GDS with no router violation (run pass-2) |
| Sign-off | `cie_slice` PASS, `cie_tm` PASS, `cie_top` FAIL (22 checks pass; `slack` failed on hold, `clocks` and `ir` open; `gatesim`, `routing`, `electrical` and `levels` failed only on rows of the first pass in `signoff/pending` whose checks now pass, removed since) |

## Targets and measured results

Figures come from run pass-2 (RTL d739715; partitions built with the flow
of 6790067, the top with flow of commit 15ef055), from the sign-off runs recorded in
`runs/signoff.csv`, and from `make checks` on the final databases. Paths
that touch the SRAMs are estimates, since their Liberty views are typical
only.

| target | specification | measured | source |
| --- | --- | --- | --- |
| Throughput, worst port | at least 1,190 M/s | 1,278 M/s | bench `test=workload` (`FIGURE port_mdps`) |
| Descriptor to queue assignment without contention | at most 7 cycles | 6 | bench `test=latency` |
| Command to fourth acknowledgment | at most 9 cycles | 5 | bench `test=latency` (STATUS.cmd_ack_max) |
| Cells at synthesis | slice about 22,000, tree manager 19,000, top 10,000 of its own | 22,450, 17,487, 12,806 (placed and routed: 24,841, 21,904 and 21,716, with tree, repair and hold buffers; 143,984 in all against about 117,000) | sign-off `size` |
| Setup slack, SS (func) | at least 0 | slice +12.0 ps, tree manager +26.5 ps, top +29.3 ps | sign-off `slack` |
| Hold slack, FF (func) | at least 0 | slice +7.5 ps, tree manager +10.3 ps, top -13.9 ps (33 endpoints, open) | sign-off `slack` |
| Hold slack, shift mode | at least 0 | slice +7.5 ps, tree manager +10.3 ps, top -25.0 ps at FF, -14.8 ps at SS (clk_fab to clk_core, open) | sign-off `slack` |
| Flat timing | at least 0 | func SS setup +9.5 ps and hold +15.7 ps, func FF setup +184.5 ps and hold -11.5 ps, shift SS hold -14.8 ps, shift FF hold -25.0 ps | `make checks` (flat-timing) |
| Static IR drop | 1.5% each level | slice 1.16%, tree manager 0.35%, top 1.575% VDD (open), 1.15% VSS | sign-off `ir` |
| DRC | no class beyond a stock block's | slice and tree manager pass, top passes (sampled windows) | sign-off `drc` |
| Port-register skew | 5% of the period (58.8 ps) | slice 45.3 ps, tree manager 37.0 ps, top 99.7 ps (193 of 2,793 registers over, open) | sign-off `clocks` |
| SLVT share | at most 25% | 5.6% slice, 3.4% tree manager, 1.3% top | `make checks` (slvt-share) |
| Partition start utilization | 52% | 51.9% slice (102.6 x 109.62 um), 52.0% tree manager (55.08 x 100.17 um) | `make checks` (utilization) |
| Channels between partitions | at most 12 um | 11.34 to 11.88 um | `make checks` (channels) |
| North pins west of 0.57 W | every one | all, west of 199.45 um | floorplan check |
| Die | L outline, notch 0.35 W x 0.45 H | 349.92 x 271.08 um, notch 122.47 x 122.04 um, 79,910 um2 | pass-2 |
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
| `make signoff` | every level from a clean checkout to GDS, `signoff run` of each level, then `make checks` |
| `make checks` | the project's own checks on the final databases (four-state simulation, SLVT share, utilization, channels, clock-path slew, flat timing, scan shift, clock skew) |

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
`signoff/pending`; the causes and fixes are in
`runs/2026-12-25-second-pass.rst`.

- The top's hold at FF (-13.9 ps on 33 endpoints) and its port-register
  skew (99.7 ps): the clock branches from the band channel to the west
  lanes in the south margin are routed round slice 2 on M5 and M6 (227 um
  for `clknet_5_22`) instead of crossing it on M7, which the clock wires
  were allowed to use, so their leaves come about 120 ps late at FF. The
  tree's balance reads placement parasitics and does not see this. Next:
  balance on global-route parasitics, or lead those branches through the
  channel between the slices.
- The top's shift-mode hold (-25.0 ps on 318 endpoints, the configuration
  shadow into `core_config`): the shift-mode repair now leaves the scan
  flops' D pins to the functional repair (which had put HB4 cells on tight
  descriptor inputs), but the functional constraints drop hold between
  the two clocks, so no stage repairs these crossings. Next: keep the
  exclusion to paths within one clock.
- The top's VDD drop, 1.575% against 1.5%, at a cluster of 77 buffers (15
  of them clock-balance buffers) within 10 x 6 um of the south margin.
- The top's sign-off verdict also counts four rows of `signoff/pending`
  from the first pass whose checks passed in this run (`gatesim`,
  `routing`, `electrical`, `levels`); they are removed.
- The top's tree is balanced at the slow corner on placement parasitics,
  with a target taken from the partitions' views. Its registers sit about
  590 ps after the clock pin at SS, so each path between the top and a
  partition carries the derate of that latency, which hold repair pays for
  with delay cells (3,141 after the tree, 479 at global route, and 1,874 for
  the shift mode).
- Placed and routed cells total 143,984 against the plan's 117,000,
  mostly clock-tree, repair and hold buffers.
- No ECO stage is in the flow: a scripted ECO on a routed database in the
  first pass re-routed every net and was stopped.
- `make signoff` was not run end to end from a clean checkout; its parts
  were run one by one in this pass.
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
- The shift-hold stage and the tree stage share their eight hold-repair
  lines; they are not yet one procedure.
- Top mutants 106 and 109 and slice mutant 99 of the top's draw survive with
  no better test yet: 106 needs more than 16 live trees or an epoch wrap,
  109 looks equivalent (the prover timed out), and 99 needs a lane-1 write
  into an install's set in one exact cycle.
- The second outline revision has not started.
