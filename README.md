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

![Top level after placement](doc/figures/cie_top_placed.png)

The picture shows the L-shaped top after placement and repair, with the four
slices and the tree manager as blocks (run trial-2, commit 849e946,
`runs/2026-12-24-trial-placement.rst`).

## Status

This is the trial netlist: every level is synthesized at full size and
placed. Only the slice is routed, and nothing is signed off yet.

| item | state |
| --- | --- |
| Specification, plan, review table | written (`doc/`); the six cases of the second review are in the specification and the review table |
| Murphi models | `make model`: release (two sizes) and slice pipeline pass within five minutes each; eight faults of the specification found, rules in `doc/interface.rst`, not all in the RTL yet |
| RTL | every unit at full size; `PUB_DEPTH` = 17 |
| Top testbench | 12 runs; 11 pass, `test=workload` fails (a flow moved straight between two isolation queues, listed in `signoff/pending`) |
| `signoff run --only lock,design,bench` | OPEN at every level (the workload run) |
| Mutants, coverage | not run: mutants wait for a bench that passes in every run |
| Placement | every level placed; the top misses its timing target on one reset path |
| Routing, GDS, sign-off | the slice (its first netlist, `PUB_DEPTH` 16) is detail-routed with no router violation; no GDS, extraction or sign-off run yet |

## Targets and measured results

Figures come from run trial-2 (commit 849e946, placement with ideal
clocks) and from `signoff run --only lock,design,bench` on commit 4dd514a
and later. Nothing below is signed off.

| target | specification | measured | source |
| --- | --- | --- | --- |
| Throughput, worst port | at least 1,190 M/s | 1,281 M/s | bench `test=workload` (`FIGURE port_mdps`, reached before its failing check) |
| Descriptor to queue assignment without contention | at most 7 cycles | 6 | bench `test=latency` |
| Command to fourth acknowledgment | at most 9 cycles | 5 | bench `test=latency` (STATUS.cmd_ack_max) |
| Slice cells at first synthesis | about 22,000 | 22,102 at `PUB_DEPTH` 17 (21,689 at 16) | `runs/2026-12-24-trial-placement.rst` |
| Tree manager cells | about 19,000 | 15,644 | same |
| Top's own cells | about 10,000 | 13,431 placed | same |
| Placed WNS at SS, slice | no worse than -59 ps | +16.1 ps | trial-2 |
| Placed WNS at SS, tree manager | no worse than -59 ps | +158.6 ps | trial-2 |
| Placed WNS at SS, top | no worse than -59 ps | -178.2 ps, one reset path (next worst +11.8 ps) | trial-2, open |
| SLVT share | at most 25% | 5.7% slice, 4.5% tree manager, 1.1% top | trial-2 |
| Partition start utilization | 52% | 55.5% slice (102.6 x 102.6 um), 52.1% tree manager (55.08 x 91.8 um) | trial-2, slice open |
| Channels between partitions | at most 12 um | 11.88 to 11.99 um | `scripts/channels.tcl` on the first top placement |
| North pins west of 0.57 W | every one | all, on 349.92 x 257.04 um die | floorplan check |
| Die | L outline, notch 0.35 W x 0.45 H | 349.92 x 257.04 um, notch 122.47 x 115.56 um | trial-2 |
| Static IR drop, routing, DRC, LVS, hold after the tree | as the limits files | not measured | not routed |


## Building and testing

The project needs these tools on the machine: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3,
with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The Murphi
models need `rumur` (Debian package) and run outside CI.

| command | what it does |
| --- | --- |
| `make ci` | the test command: `signoff run --only lock,design,bench` at every level, `cie_slice` through placement with the constraint checks, `signoff run --early` at every level, the floorplan check and its self-test |
| `make model` | both Murphi models (needs `apt-get install rumur`; outside CI) |
| `make cie_slice-place` (also `cie_tm`, `cie_top`) | one level through placement, a database per stage under `build/LEVEL/` |
| `make checks` | the project's own checks on the final databases |

CI runs `bash .ci/run`, which calls `make ci`.

## Documents

- `doc/plan.rst`: the plan (structure, pipeline, clocking, floorplan, power, budgets)
- `doc/interface.rst`: what is seen at every port and register
- `doc/constraints.rst`: the budgets and every timing exception
- `doc/models.rst`: the Murphi models of the release protocol and the slice pipeline
- `doc/design_review.rst`: the review of the plan, with fixes and covering tests
- `runs/`: the table of runs and a record of each run that decided something

## Open items

Each miss of the sign-off command or of the floorplan check is listed with
its figure and cause in `signoff/pending`.

- `test=workload` fails: after its first tree's final marker, an install put
  a flow straight into a second tree's isolation queue, with no normal-queue
  packet between them. The traffic manager's hold rule covers only
  normal-queue packets behind a final marker, so the second queue can
  overtake the first. The specification needs a rule for this move (hold
  every later packet of that slice to that port, or keep the flow out of a
  new tree until the final marker has returned).
- The top misses its placed timing target on one path, `rst_fab_n` to
  `ahb_hreadyout` (-178.2 ps): the reset bound of one core period and the
  port's 1.25 ns output budget are both applied to this asynchronous path.
- The slice starts at 55.5% utilization against 52%.
- Mutants and coverage are not run, because the bench does not yet pass in
  every run.
- The protocol models found eight faults of the specification
  (`doc/design_review.rst`, M1 to M8). Their rules are now in the
  specification, but the RTL does not yet follow M1, M2, M7 and M8, and
  M4 is the cause of the failing workload run.
- With `ahb_hready` wired to `ahb_hreadyout` (a bus with one slave), the AHB
  slave's address-phase register can power up valid and make one spurious
  write after the first fabric reset, because it is cleared only in the
  first cycle of a reset seen with the slave ready. Found by the four-state
  check's probe; not fixed.
- Only the slice's first netlist is routed, so clock trees at the other
  levels, IR drop, DRC, LVS and the whole sign-off runs are still to come, as are the hand-off views from routed
  partitions and the second outline revision.
