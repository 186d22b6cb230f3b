run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
stub-bringup,2026-12-20,uncommitted,place,-2.246,-35.326,-0.266,,,166876,43.1,stand-in core with 1905 flops; ports pinned on bond pads; global_connect after repair
rtl-place-1,2026-12-20,uncommitted,place,-2.982,-1938.418,-0.200,,,,,first real core; tx_data against an ideal forwarded clock; core path -2.66 in u_response
rtl-place-2,2026-12-20,uncommitted,place,-1.620,-596.355,-1.321,,,914661,54.2,forwarded clock latency; flops named; timing-driven global placement
rtl-place-3,2026-12-20,uncommitted,place,-0.042,-0.188,-0.809,,,982443,55.6,0.75 ns slew and 500 um wire limits for repair_design; crossing bound follows the mode
rtl-place-4,2026-12-20,uncommitted,place,-0.042,-0.188,-0.809,,,982510,55.6,output registers of each macro moved into a band before its pins
rtl-place-5,2026-12-20,uncommitted,place,-0.432,-3.308,-0.757,,,983036,55.6,RTL from design.json; worst path carries 30 chained rebuffers
rtl-place-6,2026-12-20,uncommitted,place,0.001,0.000,-0.757,,,982695,55.6,chained rebuffers removed after repair_timing; 5270 slew violations from one tie cell of each kind
rtl-place-7,2026-12-20,uncommitted,place,0.004,0.000,-0.755,,,1012544,56.3,tie cells repaired per load after global placement; 403 slew and 20 capacitance violations left
rtl-place-8,2026-12-20,uncommitted,place,0.004,0.000,-0.755,,,1013351,56.3,test controls freed of case analysis during placement repair; 280 slew violations left
ci-e691b72,2026-12-20,e691b72,place,0.004,0.000,-0.755,,,1013351,56.3,clean checkout through .ci/run in 21 min 23 s; placed figures equal rtl-place-8
ci-3413ddf,2026-12-20,3413ddf,place,0.004,0.000,-0.755,,,1013351,56.3,second clean-checkout run through .ci/run in 21 min 10 s; same figures
cts-trial-1,2026-12-20,1caf445+,repair,-2.493,-36.900,-0.886,,,,,clock trees and repair on the ci-3413ddf placement; core skew 0.529 ns; not converged
cts-trial-2,2026-12-20,8960381+,hold,-2.361,-135.838,0.030,,,1146035,59.1,clock wires estimated on Metal4 and Metal5; falling-edge link tree; DDR cells at their pads; hold repaired one mode and corner a session; core skew 0.530 ns
route-1,2026-12-20,8960381+,global route,,,,8016,,1146035,59.1,global router merges each SRAM's Metal4 straps into one blockage; routing views and 0.74 of Metal4 over the macros; 30 iterations in 69 min; crashed swapping masters back
route-2,2026-12-20,762f327+,global route,-1.448,-105.729,0.028,881,,,,new floorplan; 441 of the overflow on pad nets; tag channel crowded; stopped in antenna repair
final-1,2026-12-20,84b5ed3,hold,-4.600,-49.651,-0.649,0,,,60.2,frozen RTL; worst at tx outputs; core -0.134 and link -0.045 setup; tx outputs -4.600 setup and -0.649 hold from the forwarded clock's model; skew 0.599 ns; global route 0 overflow
final-1-route,2026-12-20,1eb05b5,detailed route,,,,0,0,,,37 passes to no marker with Metal4 kept off the macros; 73 antenna nets left for repair
final-2-hold,2026-12-20,5c1fd46,hold,-0.152,-0.161,0.030,,,1190000,55.3,tx_clk through a clock gate; falling-edge DDR flops on the forwarded clock's leaf; tx outputs +0.398 setup and +0.032 hold; skew 0.556 ns; placement parasitics
final-2-route,2026-12-20,5c1fd46,global route,-3.033,-423.724,-0.385,0,,,,routes' parasitics; nets and clock nets crossing the tag macros' row routed round it; clock routes 2.4 times their half-perimeter
tag-m4-trial,2026-12-20,uncommitted,global route,-2.967,-248.093,-0.274,0,,,,0.74 of Metal4 held back over the tag macros only; clock routes 6% shorter; not taken further
final-2,2026-12-20,7b2b489,final,-5.476,,-4.000,0,174024,1191000,55.3,signoff run (DRC 173710 of them GFil.j from fill): setup -5.48 (mbist slow) and hold -4.00 (shift slow) on detoured routes and pin-edge input budgets; core skew 1.382 ns extracted; LVS and IR pass; drop 10.59 mV
column-1-place,2026-12-21,uncommitted,hold,-0.951,-6.852,-0.193,,,,,tag column in the middle; core skew 0.344 ns slow at the tree; rx_data delay chain shared by low_capture and flit_high (setup -0.951 at flit_high)
column-1-route,2026-12-21,uncommitted,global route,,,,18507 (Metal4),,,,kit masters in the router: pin rows of the macros lost Metal4; wide rule on every clock net or 1468 trunks did not settle in 60 rounds; stopped
final-3a-route,2026-12-21,9ed1210,global route,,,,2783 (2546 on Metal4),,,,tag column in the middle with logic round it; 2344 nets crossed the column north to south; not settled after 90 rounds; stopped
column-band-route,2026-12-21,uncommitted,global route,,,,not settled,,,,tag column in the middle with cells kept out above and below; 24 rounds in 70 minutes without settling; stopped
column-east-route,2026-12-21,7a7098e,global route,-0.816,-10.655,-0.035,0,,,,tag column at the east end; 5.89 m; -0.795 before repair and -0.043 after in the routing session; one corner a session on the saved routes -0.816 (T2 register to B2's way select); core skew 0.818 ns
column-east,2026-12-21,7a7098e,final,-1.318,-209.1,-0.072,0,5 (router),1185000,55.2,sign-off timing group only: setup -1.32 (u_retire to P0; T2 register to B2's way select) and hold -0.07; flow extracted -0.691/-0.212; core skew 0.850 ns; scan MBIST reset pass; drop 10.25/10.10 mV; 5 Metal5 shorts over T2; one Metal2 fill window at 24.89%
closing-1,2026-12-21,78ff47c,final,-0.453,-6.0,-0.100,0,4 (router),,,one ECO round on column-east's routed database (stages to detailed route from 6704278): ECO session read +0.051/+0.052 on estimates of its new nets; flow extracted -0.453 slow (buf_1 on 0.163 pF to B2's way select) and -0.100 fast hold; core skew 0.980/0.497 ns; 7 wide-rule trunks open; sign-off partial (machine lost)
balance-1-route,2026-12-21,995e085,global route,-0.936,-36.834,-0.095,0,,,,trial from closing-2's stitched database on 6 threads: clock tree balanced after the tree and on a global route of its own; core skew 0.414/0.224 ns on the global routes (closing-2: 0.818/0.421); worst setup at the transmit FIFO's clock gates
eco-2,2026-12-21,c60565e,final,-0.296,-2.125,0.032,0,4 (router),,,trial: a second ECO round on closing-2's database; hold met at both corners; setup left on T2's row[21] register net that repair cannot buffer (RSZ-0075); core skew 0.918/0.462 ns
closing-2,2026-12-21,c60565e,final,-0.366,-3.432,-0.092,0,0 (sign-off drc); 2 routing shorts,1190560,55.3,make signoff from one commit on an empty build folder: one ECO round; SIGNOFF FAIL (slack; routing and LVS on 2 Metal5 shorts over T2; drc only for stale pending rows); output pins met; core skew 0.916/0.456 ns; IR 8.43/8.24 mV; own drop 10.28/10.11 mV; scan MBIST reset pass
balance-1,2026-12-21,995e085,final,-0.296,-10.528,-0.089,0,0 (router),,,trial: balanced tree through detailed routing and one ECO round on 6 threads; core skew 0.574/0.338 ns on the final extraction (closing-2: 0.916/0.456); no router markers; 1 antenna net into T0; no sign-off run
detour-1,2026-12-21,4d65fae (work tree),groute,-0.215,-3.362,-0.081,0,,,,trial: flow/detour.tcl's first form (buffers halfway along the tag column) on 12 threads; setup -0.215 ns after repair on the global routes; repair_timing then repair_antennas stopped with GRT-0232 at T1's upper edge; runs/detour-trial.rst
closing-3,2026-12-21,88d2b55,groute,-0.124,-1.501,-0.079,0,,,,make signoff on an empty build folder on 12 threads: detour buffers at the tag column's corners; stopped at global routing with GRT-0232 in repair_antennas (allow-congestion flag cleared by the incremental route's end)
closing-3,2026-12-21,20dc3bd,groute,-2.199,-179.264,-0.016,0,,,,kept 88d2b55's synthesis to hold stages (same content): repairs inside incremental windows; hold repair set delay cells on setup paths and legalization moved 23000 um; stopped by hand in detailed routing
closing-3,2026-12-21,53405d0,groute,-1.053,-37.879,-0.136,0,88 (router pass 9),,,kept 88d2b55's synthesis to hold stages (same content): repairs outside the windows with congestion allowed; 257 hold buffers on the P0 paths into T1 (clocked late from below T2); stopped by hand in detailed routing; runs/closing-3.rst
clock-detour,2026-12-21,53405d0 (work tree),groute,-0.180,-0.950,0.023,0,,,,trial: clock nets that go round a macro buffered before balancing (commit 1507cde); from closing-3's tree on 4 threads; 109 hold buffers; core_clk sinks 3.374 to 3.779 ns on the global routes
closing-4,2026-12-21,1507cde,eco_1,-0.206,-2.100,0.044,0,0 (router),,,after the first ECO round (extracted; -1.389 ns TNS -311 ns before it); make signoff from an empty build folder on 12 threads: detour buffers on signal and clock nets; -0.180 ns after repair on the global routes; worst clock-pin slew 0.142 ns typical; stopped in the second ECO round routing; no sign-off run; runs/closing-4.rst
hold-pins,2026-12-21,1507cde (work tree),groute,-0.009,-0.026,0.024,0,,,,trial: hold delay on each macro input pin's own branch (commit 3d4d117); from closing-4's tree on 3 threads; 1385 delay cells at 638 pins; 90 hold buffers at global routing
pin-slew,2026-12-21,56efc3c (pin half),eco_2,-0.113,-0.490,0.049,0,0 (router),,,trial: buf_4 beside 59 macro input pins over 90% of their slew limit after repair_design (flow/eco_drv.tcl); second ECO round from closing-4 after its first on 3 threads; no macro pin over its slew limit on the extracted wires (11 before); hold +0.186 slow; runs/pin-slew-trial.rst
closing-5,2026-12-21,0ec4d44 then 56efc3c,final,-0.121,-0.213,0.046,0,1 (pSD.b),1218800,55.9,make signoff on 12 threads from an empty build folder; checkout moved to 56efc3c after detailed routing (ECO files only); two ECO rounds with pin buffers (flow/eco_drv.tcl); sign-off FAIL: setup -0.12073 ns on 4 endpoints and one pSD.b marker; hold slew load clock slew routing and LVS clean; skew 0.591/0.316 ns; runs/closing-5.rst
closing-6,2026-12-22,01f8da3,final,-0.000,-0.001,0.051,0,0 (router),,55.9,third ECO round on closing-5's build folder (no earlier stage redone); flow timing only; sign-off stopped at its start; runs/closing-7.rst
eco-5,2026-12-22,e22c178 (by hand),eco_5,-0.001,-0.001,0.051,0,2008 (router),,,trial: fifth ECO round on closing-7's database on 4 threads; pin swaps on 22 nets only; routing left 2008 markers after a net lost pin access; not in the flow; runs/closing-7.rst
closing-7,2026-12-22,e22c178,final,-0.013,-0.013,0.051,0,1 (pSD.b),1219270,55.9,fourth ECO round on closing-6's build folder (no earlier stage redone); make signoff on 12 threads; SIGNOFF FAIL: 27 passed; failed: slack (setup -0.013344 ns at 1 endpoint) and drc (one pSD.b marker); skew 0.592/0.317 ns; drop 10.26/10.14 mV; runs/closing-7.rst
eco-margin,2026-12-22,bd6fc22 (by hand),eco_5,-0.098,-0.098,0.170,0,2057 (router),,,trial: ECO round with the 0.15 ns setup margin on closing-7's database on 3 threads; repair_timing stopped with RSZ-0074 at +0.049 ns; routing left 2057 markers after a pin lost access; runs/closing-8.rst
closing-8,2026-12-22,bd6fc22,eco_3,-0.145,-0.436,0.051,0,0 (router),,,make signoff on 12 threads from an empty build folder at one commit; buf_1 out of every repair and a 0.15 ns ECO setup margin; GRT -0.100 ns after repair; stopped in the fourth ECO round with RSZ-0074; no sign-off; runs/closing-8.rst
closing-9,2026-12-22,875bfa7,final,-0.117,-0.878,0.052,0,0,1263570,56.7,make signoff and make views on 12 threads from an empty build folder at one commit; buf_1 out of every repair and a 0.05 ns ECO setup margin; ECO rounds -0.611/-0.202/-0.117/-0.117 ns after sessions at +0.03 to +0.05 ns; SIGNOFF FAIL: 27 passed; drc failed only on the pending pSD.b row with nothing under it (row removed); slack open; skew 0.527/0.304 ns; drop 10.27/10.64 mV; runs/closing-9.rst
eco-calibrated,2026-12-22,875bfa7 (by hand),eco_5,,,,,,,,trial: ECO round on closing-9's fourth-round database with each corner's layer capacitance scaled to the extraction (1.069 slow / 0.840 fast); stopped in repair_design with RSZ-0074; not in the flow; runs/closing-9.rst
eco-no-swap,2026-12-22,dd75da9 (by hand),eco_5,-0.117,,0.052,0,0,,,trial: ECO round with -skip_pin_swap on closing-9's fourth-round database on 8 threads; repair_timing stopped at once with RSZ-0074 and changed nothing; rerouting 140 macro-tie nets and 53 clock trunks alone left 0 markers and -0.117 ns; runs/closing-9.rst
closing-9-signoff,2026-12-22,dd75da9,signoff,-0.117,-0.878,0.052,0,0,1263570,56.7,signoff run in full (-j 8) on closing-9's database with the pSD.b row out of signoff/pending; SIGNOFF OPEN: 29 passed; open: slack; runs/closing-9.rst
p1,2026-12-22,a47ebe5 (by hand),groute,-0.121,-0.358,,0,,,,trial: the ECO session with probes on closing-10's global-route database with its own routes' parasitics as SPEF at 1.5 times their capacitance; repair with pin swaps -1.977 to +0.040 ns (389 sized up; 121 pin swaps; 235 swapped nets changed their wire capacitance in the timer); sizing alone to -0.121 ns (458 sized up; no net's wires changed); session only; runs/closing-10.rst
t2,2026-12-22,3ed0811 (by hand),eco_1,0.057,0.000,,,,,,trial: closing-10's first ECO session with the 43 nets changed by repair_design and the slew and load buffers estimated on Steiner trees at 1.3 times the platform's wire RC; the new fanout buffer's arc got no delay in the timer and the session still read +0.057 ns; not in the flow; runs/closing-10.rst
closing-10,2026-12-22,7400515 (flow files of 3ed0811),final,0.079,0.000,0.051,0,0,1264010,56.7,clean checkout on an empty build folder on 12 threads; built through detailed routing at a47ebe5 (same as closing-9) then ECO at 3ed0811 (setup repair by sizing alone on extracted wires) and sign-off at 7400515; ECO rounds -0.311/-0.042/+0.025/+0.079 ns; SIGNOFF PASS: 29 passed; skew 0.562/0.346 ns; drop 10.27/10.66 mV; runs/closing-10.rst
closing-10-release,2026-12-23,7400515,final,0.079,0.000,0.051,0,0,1264010,56.7,trial: signoff run --release on closing-10's final database in its checkout on 3 cores at low priority: SIGNOFF PASS with 30 passed (lock and record among them) in 5381 s; runs/release-1.rst
release-1,2026-12-23,a2730a0,final,0.079,0.000,0.051,0,0,1264010,56.7,release 1.0: make signoff and make views of one commit from start to end in a clean clone on an empty build folder on 12 threads (6 h 07 min); final.def byte for byte closing-10's; SIGNOFF PASS full (28 passed; lock not applicable where the checkout lay; signoff lock passes) and --release (29 passed); skew 0.562/0.346 ns; drop 10.27/10.66 mV; strict antenna deck: 5 nets over 200 (3 over 220) open; runs/release-1.rst
closing-11,2026-12-24,9e6e65e (sign-off at 882b9f0),final,0.049,0.000,0.050,0,0,1314000,57.7,"corrected RTL; make signoff from one commit on an empty build folder on 12 threads; ECO rounds -2.075/-0.292/+0.050/+0.054 ns; SIGNOFF FAIL: 27 passed, slack (shift scan-in hold -0.369 ns) and electrical (4 slew pins) failed; drc and lvs pass; skew 0.443/0.284 ns; drop 10.48/9.84 mV; runs/closing-11.rst"
closing-12,2026-12-24,62afaf3 (GDS and sign-off at 9409ff2),final,0.051,0.000,0.051,0,0,1313711,57.7,"release 1.1: closing-11's stages to detailed routing, then four ECO rounds with shift-mode hold planned and slew drivers buffered (40 delay cells, 2 buffers); SIGNOFF PASS full (29 passed) and --release (30 passed); skew 0.429/0.286 ns; drop 10.48/9.84 mV; strict antenna deck: 6 gate pairs inside macros over 200 (4 over 220) open; runs/closing-12.rst"
closing-13,2026-12-26,d22228b,final,0.060,0.000,0.050,0,0,1338494,58.2,"release 1.2: a diode beside each macro input and each other gate on the nets into the macros; six ECO rounds, the fifth buffering a slow driver and the sixth laying a wandering buffer chain again (-0.489/-0.221/+0.060 ns on the TX FIFO entry 15 clock-gate enable); SIGNOFF PASS full (29 passed); strict antenna check 0 markers (closing-12: 6 gate pairs over 200); core skew 0.708/0.392 ns over the 0.6 ns limit from T1's clock pins; drop 10.48/9.85 mV; runs/closing-13.rst"
closing-14,2026-12-26,4246a75,final,0.058,0.000,0.052,0,0,1339167,58.2,"release 1.3: three free rows before each macro's pins for its diodes and the ECO rounds' buffers there; diodes recorded with their gates; core clock tree balanced on each ECO round's extraction; four ECO rounds; SIGNOFF PASS full (29 passed); core skew 0.519/0.371 ns (closing-13: 0.708/0.392); 2,421 diodes (closing-13: 3,376); strict antenna check passes, 26 markers at 3 gate pairs within 220 (closing-13: none); drop 10.59/9.89 mV; runs/closing-14.rst"
