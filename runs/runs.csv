run,date,rtl,level,stage_reached,wns_ss_ps,tns_ss_ps,hold_ff_ps,overflow,drc,core_area_um2,cells,note
trial-1,2026-12-24,PUB_DEPTH 16 (before 44fa9c2),cie_slice,repair (placed),49.9,0.0,-9.9,not run,not run,10306.3,20881,ideal clocks; hold repaired after the tree
trial-1,2026-12-24,372bc04,cie_tm,repair (placed),158.6,0.0,-12.0,not run,not run,4898.9,15330,ideal clocks
trial-1,2026-12-24,4db8e07,cie_top,repair (placed),-174.9,-174.9,-9.7,not run,not run,75136.2,13395,one endpoint: rst_fab_n to ahb_hreadyout
trial-1,2026-12-24,PUB_DEPTH 16 (before 44fa9c2),cie_slice,global route,7.3,0.0,5.3,see record,not run,10306.3,24514,after the clock tree; detailed route started
trial-2,2026-12-24,849e946,cie_slice,repair (placed),16.1,0.0,-9.9,not run,not run,10306.3,21561,PUB_DEPTH 17; ideal clocks
trial-2,2026-12-24,849e946,cie_tm,repair (placed),158.6,0.0,-12.0,not run,not run,4898.9,15330,same netlist as trial-1
trial-2,2026-12-24,849e946,cie_top,repair (placed),-178.2,-178.2,-5.8,not run,not run,75136.2,13431,one endpoint: rst_fab_n to ahb_hreadyout; next worst +11.8
trial-1,2026-12-24,PUB_DEPTH 16 (before 44fa9c2),cie_slice,detailed route,not read,not read,not read,0 (global route),0 router violations,10306.3,24514,211555 um of wire and 313604 vias; no extraction or sign-off yet
route-1,2026-12-24,RTL of about 20:10 (PUB_DEPTH 16),cie_slice,GDS,6.7,0.0,4.1,0,0 router violations,10306.3,24514,extracted; static drop 1.29%/1.21%; skew 188 ps; no signoff run
route-1,2026-12-24,RTL of about 22:15,cie_tm,GDS,86.0,0.0,5.8,0,0 router violations,4898.9,,extracted; static drop 1.57%/1.53% over the 1.5% limit; no signoff run
pass-1,2026-12-25,d739715,cie_slice,GDS,-4.3,-6.7,-0.8,0,0 router violations; signoff drc pass,11019.0,23868,extracted at the final stage; start 51.9% on 102.6 x 109.62 um; flow's static drop 1.59%/1.54% (sign-off's ir passes on the workload's power); skew 232 ps
pass-1,2026-12-25,d739715,cie_tm,GDS,77.3,0.0,1.8,0,0 router violations; signoff drc pass,5350.9,20947,extracted; start 52.0% on 55.08 x 100.17 um; static drop 0.35% at a 5.4 um strap pitch; skew 185 ps
pass-1,2026-12-25,d739715,cie_top,GDS,-25.9,-119.3,-39.6,0,4 router markers (M2 spacing at the notch edge),79240.3,19612,sign-off figures (setup SS func; hold FF func); flow final +1.9/-64.5 ps; port-register skew 86.9 ps; flow static drop 1.87%/3.09%; sign-off drop 2.83%/3.04%; drc pass
pass-2,2026-12-25,d739715 (flow 6790067),cie_slice,GDS,12.0,0.0,7.5,0 (no congestion report),0 router violations; signoff drc pass,11019.0,24841,SIGNOFF PASS (27 checks); shift hold +7.5 ps FF; static drop 1.16%; port-register skew 45.3 ps; routed utilization 58.6%
pass-2,2026-12-25,d739715 (flow 6790067),cie_tm,GDS,26.5,0.0,10.3,0 (no congestion report),0 router violations; signoff drc pass,5350.9,21904,SIGNOFF PASS (27 checks); shift hold +10.3 ps FF; static drop 0.35%; port-register skew 37.0 ps
pass-2a,2026-12-25,d739715 (flow 6790067),cie_top,GDS,-31.5,-484.4,-17.1,0 (no congestion report),0 router violations; M2 notch markers gone,79240.3,,sign-off run stopped before DRC; port-register skew 103.7 ps; drop 1.63%/3.47%; shift hold -17.1 ps (was -331.8)
pass-2,2026-12-25,d739715 (flow 15ef055),cie_top,GDS,29.3,0.0,-13.9,0 (no congestion report),0 router violations; signoff drc pass,79240.3,21716,SIGNOFF FAIL (22 pass); shift hold -25.0 ps; port-register skew 99.7 ps; drop 1.575%/1.15%; balance 347 buffers; hold buffers 3141+1874+479
pass-3,2026-12-25,d739715 (flow 8b64807),cie_top,GDS (no ECO),40.6,0.0,-2.0,0 (guides none on M8/M9),4 router shorts (M6 at partition edges),79240.3,22168,first revision; SIGNOFF FAIL (25 pass): routing (4 M6 shorts); hold -2.0 ps on two endpoints; port-register skew 69.0 ps; VDD drop 1.486% passes; placed WNS +44.9 ps; ECO stopped twice on DRT-1231
pass-3,2026-12-25,d739715 (flow 8b64807),cie_top_rev2,GDS (no ECO),12.2,0.0,-1.0,0 (guides none on M8/M9),4 router shorts (M6 at the tree manager's east edge),75820.0,22451,second revision; SIGNOFF FAIL (24 pass): routing and lvs (net4157 short); hold -1.0 ps on one endpoint; VDD drop 1.509%; port-register skew 28.1 ps; placed WNS +45.7 ps; ECO database lost
pass-4,2026-12-25,d739715 with the reset gate of 5b64bf8 (flow 366e97e; M6 at half pitch 80a38d5),cie_top,GDS (no ECO),57.9,0.0,-0.6,0 (guides none on M8/M9),12 router shorts at partition pins beside their M6 strap ends,79240.3,22915,first revision against the pass-2 partitions; SIGNOFF FAIL (25 pass): routing and lvs (2 supply shorts); crossings (reset gate; taken back); hold -0.6 ps on one endpoint; port-register skew 30.3 ps; VDD drop 1.00%; flat timing and scan shift pass; ECO stopped on DRT-1231 and was still routing
pass-4,2026-12-25,d739715 with the reset gate of 5b64bf8 (flow 39900d2),cie_top_rev2,detailed route (stopped),-0.8,-0.8,-131.0,0 (guides none on M8/M9),not reached,75820.0,23809,second revision with the M6 offset; global route put 14173 um of signal and 23 um of clock on M7 and detoured north port 2's clock leaves; hold -131.0 ps at FF after global routing (global-route stage figures)
pass-5,2026-12-26,d739715 (clean make signoff at e554380),cie_slice,GDS,12.0,0.0,7.5,0 (guides none on M8/M9),0,11019.0,24841,fresh clone and empty build folder; M6 supply straps end at the core edge; SIGNOFF PASS (27 pass); drop VDD 1.00% VSS 1.16%; figures equal pass-2
pass-5,2026-12-26,d739715 (clean make signoff at e554380),cie_tm,GDS,26.5,0.0,10.3,0 (guides none on M8/M9),0,5350.9,21904,fresh clone and empty build folder; M6 supply straps end at the core edge; SIGNOFF PASS (27 pass); drop 0.35%; figures equal pass-2
pass-5,2026-12-26,d739715 (clean make signoff at e554380),cie_top,GDS (ECO: nothing to repair),32.9,0.0,-0.3,0 (guides none on M8/M9),0,79240.3,23789,first revision; SIGNOFF FAIL (28 pass): hold -0.3 ps on one endpoint (desc_data[617]); drop VDD 2.29% VSS 2.25% at slice 3's node; routing LVS DRC crossings frozen rebuilt clocks pass; port-register skew 43.3 ps; placed WNS +45.1 ps; global route +18.7 / +30.0 ps
pass-5,2026-12-26,d739715 (clean make signoff at e554380),cie_top_rev2,detailed route (stopped),-193.7,-482.1,-128.3,0 (guides none on M8/M9),not reached,75820.0,-,second revision; clock balance detours 171.4 230.4 212.4 ps over three rounds; global-route stage figures; stopped at 04:25 in detailed route
probe-r1,2026-12-26,d739715 (flow e554380 with one balance round),cie_top_rev2,global route,3.6,0.0,30.0,0 (guides none on M8/M9),not reached,75820.0,-,second revision against the pass-2 partitions with one round of detour measurement; global-route stage figures
pass-5b,2026-12-26,d739715 (flow 3836e36),cie_top_rev2,GDS (ECO stopped; routed database taken to GDS),-42.0,-154.7,-5.5,0 (guides none on M8/M9),0,75820.0,24975,second revision with one round of detour measurement against pass-5's partitions and first revision; global route -6.6 / +27.8 ps; SIGNOFF FAIL (26 pass): setup on 8 endpoints; hold on 50; clock slew 0.53 ns at wire4873/A; port skew 76.6 ps at FF; drop 2.29%; record (not recorded); routing LVS DRC crossings frozen rebuilt pin-match pass
pass-6a,2026-12-26,d739715 (flow 5837caa; pass-5 partitions with new abstracts),cie_top,GDS (ECO killed by the out-of-memory killer; routed database taken to GDS),39.7,0.0,-0.7,0 (guides none on M8/M9),not run,79240.3,23674,probe; flow read -3.5 ps of hold at FF after routing; sign-off --only ir slack clocks electrical: drop 1.34% VDD 1.43% VSS (partitions' nodes 0.22% at most); hold -0.68 ps on one endpoint; clocks pass (port skew 52.3 ps)
pass-6a,2026-12-26,d739715 (flow 5837caa: channels closed to the tree's buffers),cie_top_rev2,global route (stopped),-1.6,-1.6,-113.7,0 (guides none on M8/M9),not reached,75820.0,26526,probe; north margin's registers fed from the band channel; north port 2's receive registers 141 ps after the reference register; change dropped
pass-6b,2026-12-26,d739715 (flow 27fc60d: slice 0's clock pin on slice 1's leaf net),cie_top_rev2,global route (detailed route stopped),-4.4,-9.3,25.9,0 (guides none on M8/M9),not reached,75820.0,-,probe against pass-5's partitions; detours 54.1 ps at most; balance target 667.8 ps
pass-6,2026-12-26,d739715 (clean make signoff at 27fc60d),cie_slice,GDS,1.7,0.0,7.4,0,clean,11019.0,24856,SIGNOFF FAIL (26 pass): clocks; slew 64.1 ps at TT on 4 pins of one gated-clock leaf net drawn on M2 and M3
pass-6,2026-12-26,d739715 (clean make signoff at 27fc60d),cie_tm,GDS,62.1,0.0,11.6,0,clean,5350.9,21795,SIGNOFF PASS (27 checks); signed off by hand in the same folder since make does not start it after the slice's failure
pass-6,2026-12-26,d739715 (clean make signoff at 27fc60d),cie_top,detailed route (ECO running); routed database taken to GDS in a folder of its own,19.6,0.0,2.7,-,not run,79240.3,-,global route +31.2 / +30.0 ps; flow after routing +19.6 / +7.3 ps; sign-off subset on the routed database (not a sign-off): slack clocks ir electrical lvs crossings frozen pass (drop 1.33% VDD 1.37% VSS; port skew 36.7 ps); routing 1 marker; levels fails on the slice
pass-6,2026-12-26,d739715 (clean make signoff at 27fc60d),cie_top_rev2,detailed route (stopped),-33.0,-,25.4,-,not reached,75820.0,-,global-route stage figures (u_slice1/scan_out to scan_out[1]); detours 140.4 ps at most; detailed route stopped at 14:42 to keep memory for the first revision's ECO
pass-7p,2026-12-26,d739715 (flow ce4b6a3: edge keep-out; scan output buffers at the pin),cie_top,detailed route (stopped in its second pass),12.2,0.0,30.0,0 (guides none on M8/M9),not reached,79240.3,-,probe against pass-6's partitions; global-route stage figures; detailed route 3295 and 348 markers after its first two passes when stopped for the clean run's memory
pass-7p,2026-12-26,d739715 (flow ce4b6a3; then 14cb63c's global_route_final.tcl by hand),cie_top_rev2,global route,0.1,0.0,30.0,0 (guides none on M8/M9),not reached,75820.0,-,probe against pass-6's partitions; before the fresh route: +11.0 / -79.5 ps and 474 ps of clock slew (clknet_5_15__leaf_clk_core on 375.6 um round slice 0); after it: no slew miss
pass-7,2026-12-26,d739715 (clean make signoff at 14cb63c; partitions built at ce4b6a3 with the same inputs),cie_slice,GDS,18.5,0.0,10.7,0,clean,11019.0,24858,SIGNOFF PASS (27 checks); clock slew 51.1 ps at TT; port skew 49.3 ps; drop 1.16%
pass-7,2026-12-26,d739715 (clean make signoff at 14cb63c; partitions built at ce4b6a3 with the same inputs),cie_tm,GDS,62.1,0.0,11.6,0,clean,5350.9,21795,SIGNOFF PASS (27 checks); clock slew 17.9 ps at TT; port skew 36.8 ps; drop 0.35%
pass-7,2026-12-26,d739715 (clean make signoff at 14cb63c),cie_top,detailed route; ECO stage running at the time of writing,41.2,-,-5.9,0 (guides none on M8/M9),10 markers (shorts of 2 nets at the tree manager's east edge),79240.3,-,global route +16.2 / +30.0 ps; detailed-route figures from the ECO stage's log before its changes
pass-7,2026-12-26,d739715 (clean make signoff at 14cb63c),cie_top_rev2,GDS (after its ECO),-18.6,-0.069,6.1,0 (guides none on M8/M9),clean (0 markers),75820.0,-,"flow: global route -16.5 / +30.0 ps after the fresh route; routed -22.1 / +4.9 ps; ECO -18.7 ps. Sign-off subset by hand (not a sign-off): slack FAIL (setup -18.6 ps on cim_rx_ready[3]), clocks FAIL (port skew 146.8 ps at SS, north port registers early), ir FAIL (1.57% VDD, 1.66% VSS); routing, lvs, electrical, crossings, placement, grid, macros, sdc pass"
pass-8p,2026-12-27,d739715 (flow 8912656),cie_top,detailed route,-,-,-2.3,0 (guides none on M8/M9),clean (0 markers),79240.3,-,"probe on pass-7's partitions from global route: +17.6 / +30.0 ps at global route; routed 5238, 532, 257, 2, 0 markers; ECO stage's first report +46.7 / -2.3 ps, then stopped"
pass-9p,2026-12-27,d739715 (flow 14fd806 to 48d257f),cie_top_rev2,global route,-4.6,-,30.5,0 (guides none on M8/M9),not reached,75820.0,-,"probe on pass-7's partitions: balance on the fresh routes left every sink between -15.6 and +42.7 ps of the target; reset synchronizer moved (repair stage +141.2 ps against +90.4); detailed route stopped for the clean run"
pass-10p,2026-12-27,d739715 (flow ddd7bed),cie_top,global route,31.1,0.0,45.0,0 (guides none on M8/M9),not reached,79240.3,-,"probe on pass-8's first-revision repair database: chains by group of loads; latest clock sink 30.0 ps after the balance target (pass-8: 133.6 ps)"
pass-8,2026-12-27,d739715 (clean make signoff at 58fe14b; partitions built at 8557bbc with the same inputs),cie_slice,GDS,18.5,0.0,10.7,0,clean,11019.0,24858,SIGNOFF PASS (27 checks); clock slew 51.1 ps at TT; port skew 49.3 ps; drop 1.16%
pass-8,2026-12-27,d739715 (clean make signoff at 58fe14b; partitions built at 8557bbc with the same inputs),cie_tm,GDS,62.1,0.0,11.6,0,clean,5350.9,21795,SIGNOFF PASS (27 checks); clock slew 17.9 ps at TT; port skew 36.8 ps; drop 0.35%
pass-8,2026-12-27,d739715 (clean make signoff at 58fe14b),cie_top,GDS (no ECO needed),2.3,0.0,7.1,0 (guides none on M8/M9),clean (0 markers),79240.3,25613,"SIGNOFF FAIL (28 pass): ir 1.552% VDD in the north margin; clocks: port skew 104.3 ps at SS (u_east.depth late); hold +12.8 ps func, +7.1 ps shift; global route +21.0 / +45.0 ps"
pass-8,2026-12-27,d739715 (clean make signoff at 58fe14b),cie_top_rev2,GDS (no ECO needed),15.6,0.0,3.1,0 (guides none on M8/M9),clean (0 markers),75820.0,27196,"SIGNOFF PASS (30 checks); port skew 56.7 ps; clock slew 21.0 ps; drop 1.25% VDD and VSS; hold +9.7 ps func, +3.1 ps shift; global route +30.7 / +40.8 ps after the balance on routes"
pass-9,2026-12-27,d739715 (make signoff at 77e63d1 in pass-8's clone and build folder; partitions' stages kept their stamps),cie_slice,GDS,18.5,0.0,10.7,0,clean,11019.0,24858,SIGNOFF PASS (27 checks); views written again with the 320 ps input slew limit; figures as pass-8
pass-9,2026-12-27,d739715 (make signoff at 77e63d1 in pass-8's clone and build folder; partitions' stages kept their stamps),cie_tm,GDS,62.1,0.0,11.6,0,clean,5350.9,21795,SIGNOFF PASS (27 checks); views written again with the 320 ps input slew limit; figures as pass-8
pass-9,2026-12-27,d739715 (make signoff at 77e63d1),cie_top,GDS (no ECO needed for timing),25.4,0.0,6.6,0 (guides none on M8/M9),clean (0 markers),79240.3,25547,"SIGNOFF FAIL (29 pass): electrical, 4 slice 0 inputs over 320 ps at SS (worst 339.4 ps); port skew 25.7 ps; drop 1.04%; hold +11.2 ps func, +6.6 ps shift; global route +30.2 / +45.0 ps"
pass-9,2026-12-27,d739715 (make signoff at 77e63d1),cie_top_rev2,GDS (no ECO needed),14.1,0.0,11.4,0 (guides none on M8/M9),clean (0 markers),75820.0,27106,"SIGNOFF PASS (30 checks); port skew 35.6 ps; clock slew 22.9 ps; drop 1.21% VDD, 1.33% VSS; setup +20.2 ps into registers; global route +11.9 / +45.0 ps after the balance on routes"
pass-10,2026-12-27,d739715 (make signoff at 19c2a41 in pass-9's clone and build folder; partitions' stages kept their stamps),cie_slice,GDS,18.5,0.0,10.7,0,clean,11019.0,24858,SIGNOFF PASS (27 checks); figures as pass-8
pass-10,2026-12-27,d739715 (make signoff at 19c2a41 in pass-9's clone and build folder; partitions' stages kept their stamps),cie_tm,GDS,62.1,0.0,11.6,0,clean,5350.9,21795,SIGNOFF PASS (27 checks); figures as pass-8
pass-10,2026-12-27,d739715 (make signoff at 19c2a41),cie_top,GDS (no ECO needed),17.6,0.0,19.9,0 (guides none on M8/M9),clean (0 markers),79240.3,27194,"SIGNOFF PASS (30 checks) in the sign-off run started again by hand (the first failed levels only, on a slice release report); worst partition input 284.9 ps; port skew 32.9 ps; drop 1.00%; hold +21.1 ps func, +19.9 ps shift; global route +30.4 / +45.0 ps"
pass-10,2026-12-27,d739715 (make signoff at 19c2a41),cie_top_rev2,ECO stage (stopped),-28.3,,28.2,0 (guides none on M8/M9),0 markers routed; ECO reroute 583/501/501 markers,75820.0,29038,"routed setup -28.3 ps at SS (desc_data[783] into west lane 6), 2 pins over the slew limit; ECO repair met both, its incremental reroute stayed at 501 M1/M2 spacing markers; run stopped; global route +9.1 / +25.7 ps"
pass-10b,2026-12-27,d739715 (cie_top_rev2-gds from its ECO stage at 1242ec5 on a copy of pass-10's build),cie_top_rev2,GDS (ECO applied),6.8,0.0,5.2,0 (guides none on M8/M9),clean (0 markers after the ECO's reroute from guides),75820.0,29038,"SIGNOFF PASS (30 checks); hold +20.0 ps func, +5.2 ps shift; port skew 31.3 ps; clock slew 26.0 ps; drop 1.487% VDD, 1.443% VSS; worst slew 257.7 ps; ECO reroute 7263/851/614/19/4/1/0"
pass-11,2026-12-28,dba89dc (stages by make in one clone from an empty build folder; sign-off runs at b46755b),cie_slice,GDS,0.2,0.0,6.1,0,clean,11019.0,26274,"SIGNOFF FAIL (25 pass; clocks: 28 clock pins over 60 ps at TT, worst 326.3 ps; electrical: 5 pins over 320 ps at SS, worst 330.4 ps, one leaf net of the publication table's gated clock); sign-off setup +0.18 ps, hold +6.1 ps"
pass-11,2026-12-28,dba89dc (as the slice),cie_tm,GDS,101.9,0.0,4.4,0,clean,5350.9,21806,"SIGNOFF PASS (27 checks); hold +4.4 ps at FF"
pass-11,2026-12-28,dba89dc (as the slice),cie_top,GDS (no ECO needed),12.9,0.0,6.9,0,clean (0 markers),79240.3,27266,"SIGNOFF FAIL (28 pass; gatesim: markers run over its long-pause bound on the netlists; levels: slice fails); drop 1.16% VDD / 1.14% VSS; port skew 34.1 ps; clock slew 24.6 ps; global route +17.5 / +20.5 ps"
pass-11,2026-12-28,dba89dc (as the slice),cie_top_rev2,global route (failed),84.4 (repair),,,17 after the repair's incremental route (M4 14 M5 1 M6 2),not run,75820.0,27591,"GRT-0116 after repair at global route; the first global route had 0 overflow; stopped there"
pass-12,2026-12-28,dba89dc (pass-11's build folder; flow 666997e and 143a9ef; sign-off runs at f115828),cie_slice,GDS (ECO: shift-mode round applied),4.6,0.0,10.1,0,clean (0 markers after the ECO's reroute),11019.0,26222,"SIGNOFF PASS (27 checks); clock split 103 BUFx12f on 53 leaves; clock-pin slew 53.9 ps at TT (pass-11: 326.3 ps); first sign-off run failed hold/shift/FF -13.4 ps (scan_en to pub.entries[849]_reg/SE), mended by the shift-mode ECO round (1 cell); drop 1.13% VDD / 0.97% VSS; port skew 20.3 ps; global route +4.5 ps"
pass-12,2026-12-28,dba89dc (as the slice),cie_tm,GDS (unchanged from pass-11),101.9,0.0,4.4,0,clean,5350.9,21806,"SIGNOFF PASS (27 checks); clock-tree and global-route stages rerun by make with the same databases; mutants 30/30 and 20/20 with the bench of d6d0df8"
pass-12,2026-12-28,dba89dc (as the slice),cie_top,GDS (no ECO needed),21.3,0.0,21.1,0,clean (0 markers),79240.3,27052,"SIGNOFF PASS (30 checks); hold +5.7 ps in shift; drop 1.17% VDD / 1.15% VSS; port skew 36.3 ps; clock slew 25.2 ps; balanced to the slice views before its shift-mode ECO (270.18 against 270.33 ps); own checks pass; global route +17.5 ps"
pass-12,2026-12-28,dba89dc (as the slice),cie_top_rev2,GDS (no ECO needed),0.13,0.0,24.4,0 (guides none on M8/M9),clean (0 markers),75820.0,29022,"SIGNOFF PASS (30 checks); hold +8.8 ps in shift; drop 1.43% VDD / 1.38% VSS; port skew 34.1 ps; clock slew 28.1 ps; own flat timing at SS -0.7 ps (listed); first sign-off run failed rebuilt (no pin order written, the command run without make); global route +8.8 / +24.2 ps"
pass-13,2026-12-28,c6e380a (pass-12's build folder; flow ac722e0 and c654c2c; make signoff at dfe2ab6),cie_slice,GDS (pass-12's layout; the ECO stage ran again and wrote the same database),4.6,0.0,10.1,0,clean,11019.0,26222,"SIGNOFF PASS (27 checks); figures as pass-12; bench of dfe2ab6 with the markers run's short-run cases"
pass-13,2026-12-28,c6e380a (as the slice),cie_tm,GDS (ECO applied: 1 cell resized),20.4,0.0,8.7,0 (M5 adjustment 0.15; the first route at 0.25 overflowed 20),clean (0 markers after the ECO's reroute),5350.9,22846,"SIGNOFF PASS (27 checks); routed -4.1 ps before the ECO (global route +35.2 ps); synthesis 18,518 cells (17,576 before); start utilization 54.0% (own check fails, listed); mutants 29/30 and 18/20 (survivors listed)"
pass-13,2026-12-28,c6e380a (as the slice),cie_top,GDS (no ECO needed: routed +12.6 ps at or above the 10 ps floor),12.6,0.0,26.9,0,clean (0 markers),79240.3,26910,"SIGNOFF PASS (30 checks); hold +17.8 ps in shift; drop 1.11% VDD / 1.02% VSS; port skew 41.0 ps; clock slew 24.3 ps; own checks pass but tree-manager utilization; flat timing +4.6 ps at SS; global route +30.1 ps"
pass-13,2026-12-28,c6e380a (as the slice),cie_top_rev2,routed (ECO stopped),-61.0,,-49.5,0,clean (0 markers),75820.0,29018,"not signed off: global route -32.6 ps setup and -37.9 / -21.1 ps hold (SS / FF); ECO stopped by signal 11 in UnbufferMove, then by RSZ-0074 with buffer removal skipped; cause not traced"
pass-14,2026-12-29,c6e380a (pass-13's build folder; flow 057fe80; make signoff at 80d45d9),cie_slice,GDS (pass-12's layout; ECO stages ran again and wrote the same database),4.6,0.0,10.1,0,clean,11019.0,26222,"SIGNOFF PASS (27 checks); figures as pass-13"
pass-14,2026-12-29,c6e380a (as the slice),cie_tm,GDS (pass-13's layout; ECO stage ran again and wrote the same database),20.4,0.0,8.7,0,clean,5350.9,22846,"SIGNOFF PASS (27 checks); mutants 29/30 and 20/20 with the bench's backoff run (survivor 24); start utilization 54.0% (own check fails, listed)"
pass-14,2026-12-29,c6e380a (as the slice),cie_top,GDS (pass-13's layout; ECO stage ran again: no repair),12.6,0.0,26.9,0,clean,79240.3,26910,"SIGNOFF PASS (30 checks); figures as pass-13; flat timing +4.6 ps at SS"
pass-14,2026-12-29,c6e380a (as the slice),cie_top_rev2,GDS (ECO: no functional repair; shift-mode round 33 cells),19.7,0.0,24.2,0 (M4 and M6 adjustment 0.15),clean (0 markers),75820.0,28152,"SIGNOFF PASS (30 checks, at bace126); hold +5.7 ps in shift (-17.3 ps at SS before the shift round, first sign-off run); drop 1.42% VDD / 1.28% VSS; port skew 31.2 ps; clock slew 33.2 ps; global route +17.8 ps setup, +55.3 / +45.0 ps hold; flat timing +4.6 ps at SS"
pass-15,2026-12-29,c6e380a (pass-14's build folder in a fresh clone; make signoff at 8afad53),cie_slice,GDS (pass-12's layout; the ECO stage ran again and wrote the same database),4.6,0.0,10.1,0,clean,11019.0,26222,"SIGNOFF PASS (27 checks); figures as pass-14"
pass-15,2026-12-29,c6e380a (as the slice),cie_tm,GDS (ECO: nothing to repair),70.1,0.0,10.0,0 (M5 adjustment 0.15),clean (0 markers),5555.0,22593,"SIGNOFF PASS (27 checks); outline 55.08 x 103.95 um, start utilization 52.0% (own check passes; 54.0% in the outline before); global route +67.2 ps setup, +11.8 ps hold; drop 0.35% VDD / 0.39% VSS; mutants 29/30 and 20/20"
pass-15,2026-12-29,c6e380a (as the slice),cie_top,GDS (ECO: 2 cells resized for slew and 14 VT swaps for setup; reroute from the guides),15.6,0.0,19.8,0,clean (0 markers),79240.3,27190,"SIGNOFF PASS (30 checks); routed -7.9 ps on 13 north-port input paths before the ECO; hold +8.4 ps in shift; drop 1.19% VDD / 1.16% VSS; port skew 34.6 ps; clock slew 25.5 ps; global route +4.2 ps; own clock skew at SS failed on the tree manager's deleted SS latency view (make), passed at f4b4393"
pass-15,2026-12-29,c6e380a (as the slice),cie_top_rev2,GDS (ECO: nothing to repair in either round),17.0,0.0,26.4,0 (M4 and M6 adjustment 0.15),clean (0 markers),75820.0,28215,"SIGNOFF PASS (30 checks); hold +0.9 ps in shift at FF; drop 1.17% VDD / 1.14% VSS; port skew 39.8 ps; clock slew 26.6 ps; global route +23.5 ps setup, +25.2 ps hold after the fresh route; own clock skew at SS failed as the first revision's, passed at f4b4393"
pass-15b,2026-12-29,c6e380a (make signoff at 9249156 in a fresh clone with a copy of pass-15's build folder; no layout stage ran),cie_slice,GDS (pass-12's layout),4.6,0.0,10.1,0,clean,11019.0,26222,"SIGNOFF PASS (27 checks); release run PASS (28); every own check of the run passes"
pass-15b,2026-12-29,c6e380a (as the slice),cie_tm,GDS (pass-15's layout),70.1,0.0,10.0,0 (M5 adjustment 0.15),clean (0 markers),5555.0,22593,"SIGNOFF PASS (27 checks); release run PASS (28); start utilization 52.0%"
pass-15b,2026-12-29,c6e380a (as the slice),cie_top,GDS (pass-15's layout),15.6,0.0,19.8,0,clean (0 markers),79240.3,27190,"SIGNOFF PASS (30 checks); release run PASS (31); hold +8.4 ps in shift; flat timing +4.6 ps at SS, +6.9 ps hold at FF; own clock skew passes at every corner; make hold-paths (script of ab79b2e) 9,438 top hold buffers"
pass-15b,2026-12-29,c6e380a (as the slice),cie_top_rev2,GDS (pass-15's layout),17.0,0.0,26.4,0 (M4 and M6 adjustment 0.15),clean (0 markers),75820.0,28215,"SIGNOFF PASS (30 checks); release run PASS (31); hold +0.9 ps in shift at FF; flat timing +4.6 ps at SS, +0.9 ps hold in shift at FF; clock skew across the levels at most 46.8 ps"
slice-16,2026-12-30,c6e380a (slice bench of 2e2622e; make cie_slice-gds from an empty build folder in the checkout at ed2be34, whose RTL, constraints and flow 2e2622e keeps; signoff at 98a03ad),cie_slice,GDS (every stage from an empty folder; ECO: nothing to repair),4.6,0.0,10.1,0,clean,11019.0,26222,"SIGNOFF PASS (30 checks, faults 2 of 2, record passes); every figure equal to pass-15b's, so pass-12's layout again; CI at 98a03ad passed in 1,448 s"
