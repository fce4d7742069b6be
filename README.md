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
the tree manager as blocks (run pass-1, commit d739715,
`runs/2026-12-25-first-full-pass.rst`; the partitions' pictures are in
`doc/figures/`).

## Status

This is the first full pass: every level is clock-tree built, routed, filled,
extracted and streamed to GDS from one RTL, and run through the whole sign-off in both
modes. No level is SIGNOFF PASS yet; every miss is listed with its figure
and cause in `signoff/pending` and below. The RTL is not frozen.

| item | state |
| --- | --- |
| Specification, plan, review table | `doc/`; the rules that the protocol models found (M1 to M8) are in the specification and in the RTL |
| Murphi models | `make model`: release (two sizes) and slice pipeline pass within five minutes each (run on 2026-12-24, not rerun since) |
| RTL | every unit at full size; `PUB_DEPTH` = 17 |
| Testbench | 12 top runs and two unit benches (slice 3 runs, tree manager 7), all passing on the RTL |
| Coverage | lines/branches 100/100% slice, 100/99.2% tree manager, 99.2/98.7% top |
| Mutants | slice 30/30 and 19/20, tree manager 27/30 and 18/20 (pass); top 26/30 and 12/20, under the 14/20 that control logic needs (open) |
| Layout | every level routed to GDS from commit d739715 (run pass-1): the partitions with no router violation, the top with four M2 spacing markers at the notch edge |
| Sign-off | whole `signoff run` in both modes: `cie_slice` OPEN (25 checks pass; slack, gatesim open), `cie_tm` OPEN (24 pass; slack, gatesim, electrical open); `cie_top` FAIL (21 pass, DRC among them; failed `slack`, `clocks`, `electrical`, `routing`, `ir` and `gatesim`; `mutants` and `levels` open), every miss now listed |

## Targets and measured results

Figures come from run pass-1 (commit d739715), from the sign-off runs
recorded in `runs/signoff.csv`, and from `make checks` on the final
databases. Paths that touch the SRAMs are estimates, since their Liberty
views are typical only.

| target | specification | measured | source |
| --- | --- | --- | --- |
| Throughput, worst port | at least 1,190 M/s | 1,278 M/s | bench `test=workload` (`FIGURE port_mdps`) |
| Descriptor to queue assignment without contention | at most 7 cycles | 6 | bench `test=latency` |
| Command to fourth acknowledgment | at most 9 cycles | 5 | bench `test=latency` (STATUS.cmd_ack_max) |
| Cells at synthesis | slice about 22,000, tree manager 19,000, top 10,000 of its own | 22,450, 17,487, 12,811 (placed and routed: 23,868, 20,947 and 19,612, with tree, repair and hold buffers; 136,031 in all against about 117,000) | sign-off `size`, `runs/excerpts/` |
| Setup slack, SS (func) | at least 0 | slice -4.3 ps, tree manager +78.0 ps, top -25.9 ps | sign-off `slack` |
| Hold slack, FF (func) | at least 0 | slice -0.8 ps, tree manager +1.8 ps, top -39.6 ps | sign-off `slack` |
| Hold slack, shift mode | at least 0 | slice -26.7 ps, tree manager -38.0 ps, top -331.8 ps (clk_fab against clk_core) | sign-off `slack`, `scan_en` to SE pins |
| Flat timing, func | at least 0 | SS setup -26.1 ps, SS hold -36.1 ps, FF hold -32.2 ps | `make checks` (flat-timing) |
| Static IR drop | 1.5% each level | slice 1.34%, tree manager 0.36%, top 2.83% VDD, 3.04% VSS (open) | sign-off `ir` (flow estimate at the top 1.87% VDD, 3.09% VSS) |
| DRC | no class beyond a stock block's | slice and tree manager pass; top passes (sampled windows) | sign-off `drc` |
| Port-register skew | 5% of the period (58.8 ps) | slice 42.3 ps, tree manager 25.7 ps, top 86.9 ps (274 of 2,795 registers over) | sign-off `clocks` |
| SLVT share | at most 25% | 5.5% slice, 3.5% tree manager, 1.3% top | `make checks` (slvt-share) |
| Partition start utilization | 52% | 51.9% slice (102.6 x 109.62 um), 52.0% tree manager (55.08 x 100.17 um) | `make checks` (utilization) |
| Channels between partitions | at most 12 um | 11.34 to 11.88 um | `make checks` (channels) |
| North pins west of 0.57 W | every one | all, west of 199.45 um | floorplan check |
| Die | L outline, notch 0.35 W x 0.45 H | 349.92 x 271.08 um, notch 122.47 x 122.04 um, 79,910 um2 | pass-1 |
| Coverage | 90% lines and branches | 100/100% slice, 100/99.2% tree manager, 99.2/98.7% top | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 control | slice 30 and 19, tree manager 27 and 18, top 26 and 12 (open) | sign-off `mutants` |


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
`signoff/pending`; the causes are in `runs/2026-12-25-first-full-pass.rst`.

- Hold in the shift mode at every level: the flow's hold repair never times
  `scan_en` into the scan flops' SE pins, since the functional constraints
  hold it at 0 with no input delay (slice -26.7 ps, tree manager -38.0 ps,
  top -331.8 ps between the two clocks). Next: a hold repair with the shift constraints after
  the clock tree.
- Gate-level simulation fails `test=fab_reset` (slice from one random
  start, tree manager from every start): synthesis ties the test enable of
  the ICGs that it infers to `test_mode`, so in test mode every gated
  register loads each cycle where the RTL holds it. Next: tie it to
  `scan_en` in `flow/synth.tcl`, which needs every level rebuilt; the
  databases of this pass still have the old tie.
- The slice misses setup by 4.3 ps (5 endpoints) and hold by 0.8 ps after
  routing. A scripted ECO stage on the routed database was tried and
  stopped: its detailed route took up every net again. No ECO stage is in
  the flow yet.
- The tree manager's `scan_en` input drives the scan flops with no buffer.
- The top (whole run of pass-1): setup -25.9 ps at SS on the CIM inputs,
  hold -39.6 ps at FF on descriptor inputs and west skid buffers, port
  registers up to 86.9 ps from the mean, and slew up to 0.441 ns against
  0.32 ns on 57 pins. The top's tree balances its registers to the
  partitions' insertion delay with chains of delay buffers that sit on
  some leaf groups only, which spreads the port registers, and its shift
  mode misses hold by up to 331.8 ps because clk_fab is not balanced to
  clk_core. Four M2 spacing markers remain at the notch's east-facing edge,
  and 34 input ports meet logic without a buffer. Its static drop is 2.83%
  (VDD) and 3.04% (VSS) against 1.5%: the M7 straps at a 21.6 um pitch are
  too sparse.
- Flat timing of the whole block (`make checks`, every level's netlist and
  SPEF): SS setup -26.1 ps (the CIM inputs into the north receive
  registers) and FF hold -32.2 ps (skid-buffer register pairs of the west
  lanes). Both are the top's own paths, which lost the flow's hold margin
  between the tree's estimate at global route and the routed clock wires.
- The top misses its control-logic mutant bar (12 of 20, 14 needed).
- Under rule M2 a marker that egress never returns holds its queue until a
  core reset, which takes back part of the overdue-marker recovery of
  review row R6; the specification does not yet say whether that is
  intended.
- Probes found that the top bench, from some random starts (seeds 5, 6, 8,
  13 and others of `+verilator+rand+reset`), reports `desc_ready` or
  `ahb_hreadyout` high in the first cycle of reset, on the RTL as well; the
  sign-off command runs seeds 1 to 3 and all ones, which pass. Not yet
  traced.
- Placed and routed cells total 136,031 against the plan's 117,000, mostly
  clock-tree, repair and hold buffers.
- The Murphi models were not rerun after the RTL changes of this pass
  (they model the specification, which did not change in the rules they
  check).
- The RTL is not frozen, and the second outline revision has not started.

