run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,util_pct,note
synth-first,2026-12-25,6dff939^,synth,,,,,,39543,4776.3,,first synthesis of the whole RTL at REPLAY_DEPTH 32 (RTL before its first commit)
place-d32,2026-12-25,6dff939^,place,31.6,0.0,-12.2,0,,36135,4893.1,53.1,REPLAY_DEPTH 32; ideal clocks; hold before any tree
synth-d40,2026-12-25,6dff939^,synth,,,,,,43435,5347.3,,sizing trial
synth-d44,2026-12-25,6dff939,synth,,,,,,46618,5765.3,,chosen depth
place-d44,2026-12-25,df0b3b0,place,5.6,0.0,-12.2,0,,46866,6318.7,53.4,REPLAY_DEPTH 44; SS func; ideal clocks; early sign-off PARTIAL with 0 failed
cts-trial-d32,2026-12-25,df0b3b0,cts,0.6,0.0,-14.2,,,39459,5360.0,55.6,trial of the cts stage on the depth-32 placement; leaf room estimate and cluster diameter changed; u_data1 write-data pins kept -14 ps hold at FF
cts-d44,2026-12-25,df0b3b0,cts,11.0,0.0,0.5,,,50796,6907.4,56.1,SS setup and FF hold; 11 axi_clk root buffers; 2287 hold buffers; shift SS +1055.8 and FF hold +2.4
route-d44,2026-12-25,df0b3b0,route,1.5,0.0,-26.1,0,0,50933,6921.3,56.2,router 18641 to 0 in 7 iterations; FF hold -26.1 from leaf buffers legalised far from their sinks (clock pin slew up to 162 ps); not streamed since the RTL changed
cts-05843ed,2026-12-25,05843ed,cts,5.4,0.0,3.4,,,50275,6848.8,56.7,stage failed its leaf room gate (a gated leaf of 38.5 fF at 76 ps with four more flops); 67 far leaf buffers moved back to their sinks; gate then narrowed to the mask copy's leaves
cts-05843ed-pass,2026-12-25,01e9415,cts,5.4,0.0,3.4,,,50275,6848.8,56.7,leaf gate on the mask copy's leaves; 67 leaf buffers moved back to their sinks; shift SS +1051.2 and FF hold +4.5
route-05843ed,2026-12-25,01e9415,route,-9.8,-9.8,-3.9,0,0,50501,6872.1,56.8,global route 86 s with 0 overflow; router 17786 to 0 in 7 iterations; one clock-gate enable misses setup
signoff-first,2026-12-25,01e9415,signoff,-9.8,-9.8,-3.9,0,0,50501,6872.1,56.8,SIGNOFF FAIL on structure slack clocks electrical record; clock slew 69.9 ps at TT; 98 slew misses led by a 198-pin tie net; DRC LVS IR 2.25% pass
route-trial2,2026-12-25,01e9415,route,-35.7,-75.3,-6.5,0,0,,,,scratch run with tie cells repaired at cts and repair_design at global route; worst slew 394 ps from 5.6 ns; setup 26 ps worse so repair_design was removed again
place-d41,2026-12-25,01e9415,place,58.2,0.0,-10.2,,,44080,5983.3,53.8,REPLAY_DEPTH 41 trial; die 102.816 x 205.2 um; ideal clocks
cts-d41,2026-12-25,01e9415,cts,3.8,0.0,3.2,,,47920,6545.2,,REPLAY_DEPTH 41 trial (44080 placed); shift SS +1063.4 and FF hold +4.9; nearest the planned 48000 after the tree
ci-clone,2026-12-25,50ad9fe,place,2.8,0.0,,,,46438,,53.2,.ci/run in a fresh clone at 4 threads: 7 passed 0 failed in 14 minutes
ci-clone-2,2026-12-25,665e0b4,place,6.8,0.0,,,,44381,,,.ci/run in a fresh clone at 8 threads with REPLAY_DEPTH 41: 10 passed 0 failed in about 20 minutes; the keep attribute sat on the copies' wires only; so synthesis still merged them (23 of 92 flops)
place-d41-final,2026-12-25,9765f01,place,36.0,0.0,-11.8,,,43580,5890.0,53.3,frozen RTL at depth 41 with all 92 pipe copy flops; ideal clocks
cts-d41-final,2026-12-25,9765f01,cts,1.8,0.0,4.6,,,47610,6474.7,56.2,6 clock leaves split; 153 cells moved out of the TLB strips; shift FF hold +1.4
route-d41-final,2026-12-25,9765f01,route,-9.3,-17.8,-5.0,0,0,47785,6494.1,56.3,repair_design at global route; flow's extraction
postroute-d41-first,2026-12-25,9765f01,postroute,8.0,0.0,3.7,,0,47956,6514.9,56.4,third run of the post-route repair (then named eco): 171 cells added (6 delay cells before endpoints missing on the extraction); 394 nets rerouted
signoff-d41,2026-12-25,9765f01,signoff,7.95,0.0,3.72,0,0,47956,6514.9,56.4,SIGNOFF PASS 28 passed; hold is FF in both modes; clock-pin slew 43.6 ps TT; IR 2.27%; 68.2 mW; recorded in runs/signoff.csv
ci-clone-3,2026-12-25,1b0267d,place,36.0,0.0,,,,43580,,,.ci/run in a fresh clone with an empty HOME at 8 threads: 10 passed 0 failed in 17.5 minutes; flow self-test 18 of 18
postroute-d41,2026-12-25,72b6110,postroute,8.0,0.0,3.7,,0,47956,6514.9,56.4,post-route repair stage renamed from eco and rerun on the signed-off routed database: the same figures and cells as postroute-d41-first
tree-rebuild-cts,2026-12-25,fc02e17,cts,-0.3,-0.3,5.0,,,46237,6397.6,,clock gates cloned by region and one tree for gated and free sinks: 1309 hold buffers against 2234; clk arrivals at SS 255 to 326 ps
tree-rebuild-route,2026-12-25,fc02e17,route,-16.7,-35.1,-2.4,0,0,,,,rebuilt tree routed; -80.3 ps at global route before repair and +0.9 ps after
tree-rebuild-postroute,2026-12-25,fc02e17,postroute,11.4,0.0,4.5,,0,,,,142 cells added and 403 nets rerouted; shift hold +5.1 ps at FF on the flow's view
tree-rebuild-signoff,2026-12-25,fc02e17,signoff,11.38,0.0,4.59,0,0,46585,6447.7,56.0,SIGNOFF FAIL 27 passed: electrical (23 clock-gate SE pins up to 384 ps of slew against 320) and rebuilt (views of the other tree); skew 90 ps; port skew 40.2 ps; clock slew 34.4 ps; tree not kept
signoff-base,2026-12-25,83637e9,signoff,7.95,0.0,3.72,0,0,47956,6514.9,56.4,SIGNOFF PASS 29 passed with the die-area goal and the committed views; the kept tree rebuilt by make from committed files; the frozen base
views-a,2026-12-25,8f78757,views,7.95,0.0,3.72,,,,,,make views views-check views-cases on the base's final database at 3 threads: LEF with 9 M7 bands open; 4680 Liberty figures within 3.9 ps of the netlist at SS and FF; views-check-ocv shows inputs optimistic by up to 37.6 ps at SS; all four bad inputs fail
eco-revb,2026-12-25,5490675,eco,7.9,0.0,3.7,0,0,48087,6531.9,56.4,GOOD_MASK_B ECO on the frozen base's routed database: 131 cells added (100 by the edit and 31 delay cells) 0 moved 0 resized 214 nets rerouted; byp_kill slack at SS 276.2/276.0/163.9/197.2 to 239.5/249.2/162.7/110.8 ps in pipes 0 to 3
signoff-revb,2026-12-25,7a15c45,signoff,7.92,0.0,3.72,0,0,48087,6531.9,56.4,SIGNOFF PASS rbu_eco 30 passed (equiv and rtl against revision B; frozen with the 20 new flops excepted; cells_moved 0); scan shift 8 chains of 845/845/843/845/850/842/842/60; xcheck on revision B's RTL; recorded in runs/signoff.csv
release-base,2026-12-25,b158d11,signoff,7.95,0.0,3.72,0,0,47956,6514.9,56.4,signoff run --release on the base: SIGNOFF PASS rbu 30 passed (record compared)
release-1.0,2026-12-25,b33a02c,signoff,7.95,0.0,3.72,0,0,47956,6514.9,56.4,signoff run --release on both configurations: SIGNOFF PASS rbu 30 passed and SIGNOFF PASS rbu_eco 31 passed (revision B: 48087 cells; +7.92 ps setup)
ci-clone-4,2026-12-25,06693a5,place,,,,,,,,,.ci/run in a fresh clone with an empty HOME: 10 passed 1 failed (scan-shift took /dev/null as the newest database); fixed in b33a02c
ci-clone-5,2026-12-25,b33a02c,place,,,,,,,,,.ci/run in a fresh clone with an empty HOME at 8 threads: 11 passed 0 failed in 15.6 minutes
bench-depths,2026-12-25,a57801a,bench,,,,,,,,,make bench-depths: 11 of 11 runs pass at REPLAY_DEPTH 24 32 41 and 48 (and at every depth 24 to 48); the old stimulus failed at 48
views-ocv,2026-12-26,9cd7345,views,7.95,0.0,3.72,,,,,,make views views-check on both revisions: models with 5% OCV; func 4680 and shift 4688 figures within 5 ps (+1.5/-3.2 ps); inputs valid to about 17 ps edges
abstract-a,2026-12-26,a4712b6,views,,,,,0,,,,make abstract-check on views/rbu/rbu.lef: 714 of 714 pins connected; 9 of 9 bands crossed; 0 violations; 16 of 16 supply pins joined
abstract-b,2026-12-26,a4712b6,views,,,,,0,,,,make abstract-check on views/revb/rbu.lef: same counts as abstract-a
release-1.0.1-build,2026-12-26,70f9c34,signoff,7.95,0.0,3.72,0,0,47956,6514.9,56.4,make signoff THREADS=8 in a fresh clone with no build: both revisions from synthesis in 89 min; SIGNOFF PASS rbu 29 passed and SIGNOFF PASS rbu_eco 30 passed (lock not applicable without the locked limits beside the clone); every own check passed on both
release-1.0.1,2026-12-26,70f9c34,signoff,7.95,0.0,3.72,0,0,47956,6514.9,56.4,signoff run --release on that build: SIGNOFF PASS rbu 30 passed and SIGNOFF PASS rbu_eco 31 passed (revision B: 48087 cells; +7.92 ps setup)
ci-clone-6,2026-12-26,70f9c34,place,,,,,,,,,.ci/run in a fresh clone with an empty HOME at 4 threads beside the rebuild: 11 passed 0 failed in 16.5 minutes
power-area-1.0.1,2026-12-26,70f9c34,signoff,7.95,0.0,3.72,,,47956,6514.9,,make power-area on release 1.0.1's build (both revisions): standard cells 9.975 mW of 68.208; clock network 3.847 mW; leakage at SS without macros 621.2 uW; 2534 hold cells (2565 in B); byp_kill at SS one corner a session +240.1/+249.8/+163.3/+111.4 in B
tree-1.1-tA,2026-12-26,389a7c8^,cts,1.2,0.0,5.0,,,46373,6418.8,,trial tree (gate copies 16 flops 20 um) with scan_en buffered after the cloning: clock power estimate 5.018 mW against 3.858; 179 tree pins over 45 ps (branch nets and 65 dummy loads)
tree-1.1-tC,2026-12-26,389a7c8^,cts,0.0,0.0,5.0,,,45873,6280.8,,gate copies 32 flops 30 um; no dummy loads; branch relief: 3.529 mW; level-2 branch nets over the slew check
tree-1.1-tG,2026-12-26,389a7c8^,cts,-1.8,-2.1,5.0,,,46774,,,gate copies hung one level up: 4.516 mW; free flops 19 ps after gated; dropped
tree-1.1-tJ,2026-12-26,389a7c8^,cts,0.0,0.0,5.0,,,45853,,,BUFx8 leaves: 3.192 mW; 71 tree pins over the check
tree-1.1-tK,2026-12-26,389a7c8^,cts,-0.6,-0.7,5.0,,,45985,,,splits and relief in rounds after the constraints too: 3.318 mW; 1 tree pin over after repair
tree-1.1-tV,2026-12-26,389a7c8,cts,0.9,0.0,5.1,,,45436,6220.3,54.9,kept tree: split target 45 ps and check 50 ps; scan order by leaf; every check passes; 3.202 mW; 872 hold buffers (2234 in 1.0.1); clk at SS 227-308 ps mean 275.1; port skew estimate 32.0 ps
ci-clone-7,2026-12-26,389a7c8,place,,,,,,,,,.ci/run in a fresh clone with an empty HOME at 4 threads: 13 passed 0 failed in 16.8 minutes (bench at every depth and the pin check now included)
build-1.1-route,2026-12-26,389a7c8,route,-10.5,-61.0,1.2,0,0,45480,6226.5,,rebuilt base routed: 22 min at 8 threads
build-1.1-postroute,2026-12-26,389a7c8,postroute,7.3,0.0,1.7,0,0,45514,6232.5,,post-route repair: 34 cells added; 91 nets routed again
build-1.1-recover,2026-12-26,2306c6f,recover,8.4,0.0,7.8,0,0,45555,6206.4,,38275 cells to RVT; 1278 resized; leakage at SS without macros 568.6 to 190.1 uW; byp_kill at SS +241.8/+232.7/+155.2/+142.4; 21 min at 8 threads
recover-1.0.1,2026-12-26,2306c6f^,recover,7.5,0.0,6.0,0,0,47986,6490.8,,recovery on a copy of release 1.0.1's routed database with the RVT views read in: 39245 cells to RVT; 1137 resized; leakage at SS without macros 621.2 to 250.3 uW; 27 min at 4 threads; not signed off
build-1.1-signoff-recovered,2026-12-26,2306c6f,signoff,8.43,0.0,7.81,0,0,45555,6206.4,54.2,make signoff on the recovered base: SIGNOFF FAIL rbu on routing (12563 M2 min-area and 4388 M3 corner-spacing markers); drc (11935 V1 enclosure); lvs (7 shapes missing from the GDS); record; power 67.216 mW; revision B's ECO stopped in detailed routing (checkConnectivity break on ld_value[212]; 8832 pins not visited); views stopped on a template name that the model script took as fixed
build-1.1-signoff-base,2026-12-26,2c714c5,signoff,7.27,0.0,1.69,0,0,45514,6232.5,55.0,make signoff on the rebuilt base before recovery (the ECO from 5_postroute): SIGNOFF FAIL rbu 28 passed and rbu_eco 29 passed; failed only rebuilt (committed views are 1.0.1's) and record; power 67.569 mW; clock 3.209 mW; clock skew 84.7 ps; port skew 32.8 ps; 894 hold cells; every own check passed on both; release-targets 9 of 13 met (missed clock skew; power; leakage; kill +83.7 in B); run overlapped the last own checks of build-1.1-signoff-recovered in the same build folder for about 10 minutes
ci-clone-8,2026-12-26,2997f9d,place,,,,,,,,,.ci/run in a fresh clone with an empty HOME at 4 threads: 13 passed 0 failed in 16.8 minutes
build-1.1-signoff-recovered2,2026-12-26,00f98bb+,signoff,9.07,0.0,7.83,0,0,45555,6206.4,,make signoff THREADS=8 on the rebuilt base with recovery in the chain again and its database written before extraction (working tree of 00f98bb; landed in the next commit): SIGNOFF OPEN rbu with 28 passed and only rebuilt and record open (routing; drc and lvs passed where the first recovered run failed them); power 67.216 mW; clock 3.199 mW; clock skew 84.5 ps; leakage at SS 190.1 uW; revision B's ECO report stopped on setup -54.7 ps at ss (mask_b_copy through the kill logic into the TLB addresses; 53 endpoints) and byp_kill[3] +89.2 ps; 50 min
recover-kg3,2026-12-26,00f98bb+,recover,3.4,0.0,6.0,0,0,45554,6206.9,,trial copy at 6 threads: recovery with the kill guard (170 ps) and the cells downstream of the testers and kill cells left out (2052 left out in all): byp_kill at SS +241.1/+232.4/+173.5/+180.9; leakage at SS 191.5 uW; failed its setup floor at 3.4 ps (u_backend.u_correction.m_kill; AND3x1 and AND4x1 in RVT on a path that had kept the swap guard); the trim added afterwards took 5 cells back to LVT on its database: 3.4 to 8.3 ps
tree-1.1-lift22,2026-12-26,00f98bb+,cts,,,,,,,,,trial at the end of cts: gates whose flops arrive over 22 ps after the mean take their clock one level up; 2 gates lifted (arrivals keyed by the timer's escaped names); clock power estimate 3.212 mW
tree-1.1-lift15,2026-12-26,00f98bb+,cts,,,,,,,,,trial at the end of cts: the lift at 15 ps with arrivals keyed by database names; 165 gates in two rounds; root net slew 80.2 ps against the 50 ps check; register spread at SS 232.8 to 307.3 ps; dropped
tree-1.1-shrink2,2026-12-26,00f98bb+,cts,2.9,0.0,5.0,,,45390,,,trial at the end of cts: every leaf takes the smallest buffer that keeps its slew and its arrival; axi_clk balance in 12 BUFx4f; clock power estimate 3.052 mW; register spread at SS 222.1 to 308.2 ps
tree-1.1-shrink5,2026-12-26,1171bbd,cts,2.9,0.0,5.0,,,45440,6212.3,54.9,kept tree at the end of cts on a copy: 156 leaves shrunk with the ECO leaves kept; 23 free leaves over 40 ps early delayed; clock power estimate 3.074 mW (3.212 before); register spread at SS 235.3 to 308.2 ps (227.0 to 308.3 before)
eco-kg3,2026-12-26,27904f4,eco,8.4,0.0,6.0,,0,,,,revision B's ECO at 4 threads on the trial copy recover-kg3 after the trim: 135 cells added; 0 moved; byp_kill at SS (flow's three-corner session) +222.7/+201.2/+171.3/+120.1; setup at SS +8.4 ps where the ECO on the first recovered base read -54.7 ps
ci-clone-13,2026-12-26,2de71f8,place,,,,,,,,,.ci/run in a fresh clone with an empty HOME at 4 threads: 12 passed 1 failed in 19 minutes; the flow self-test failed because its new log-check cases were .log files; which the repository ignores (fixed in the next commit)
build-1.1-cand-cts,2026-12-26,1171bbd,cts,2.9,0.0,5.0,,,45440,6212.3,54.9,candidate base: tree-1.1-shrink5 again at 8 threads with the same figures; 10 min
build-1.1-cand-route,2026-12-26,1171bbd,route,-1.9,-4.9,2.0,0,0,45483,6218.5,54.9,candidate base routed: 24 min at 8 threads
build-1.1-cand-postroute,2026-12-26,1171bbd,postroute,10.7,0.0,5.2,0,0,45520,6225.4,55.0,post-route repair: 37 cells added; 136 nets routed again; one DRT-1231 answered by the stage; which the log check then failed (fixed in 2de71f8; the stage's database was kept); 14 min
build-1.1-cand-recover,2026-12-26,2de71f8,recover,8.3,0.0,7.0,0,0,45556,6199.3,54.8,37945 cells to RVT; 1245 resized; 2084 left out; kill repair 176.3 ps on pipe 3 (8 cells to SLVT); no trim needed; leakage at SS without macros 566.5 to 189.4 uW; byp_kill at SS +242.2/+230.2/+237.0/+172.7; 22 min at 8 threads
build-1.1-candidate,2026-12-26,2de71f8,signoff,8.25,0.0,7.0,0,0,45556,6199.3,54.2,make signoff THREADS=8 on the candidate base (tree-1.1-shrink5 and the recovery with its kill guard and trim): revision A SIGNOFF OPEN with 28 passed and only rebuilt and record open; power 67.074 mW; clock 3.069 mW; clock skew 77.0 ps; port skew 39.8 ps; clock-pin slew 40.7 ps; revision B's ECO read byp_kill[3] +98.4 ps at SS (the mask_b_copy path's tail in BUFx2); its sign-off was stopped by hand once the ECO's kill repair was written
eco-kg4,2026-12-26,2de71f8+,eco,10.5,0.0,6.9,,0,,,,revision B's ECO at 5 threads on a copy of the candidate base with its kill repair (135 ps over the output delay on placement estimates; 8 cells resized): byp_kill at SS +229.2/+202.6/+233.7/+132.1; setup +10.5 ps
build-1.1-record-a,2026-12-26,2de71f8+,signoff,8.25,0.0,7.0,0,0,45556,6199.3,54.2,make base-signoff SIGNOFF_ARGS=--record on the candidate base with its views saved: figures written to runs/signoff.csv; rebuilt and record failed only because their pending rows then covered nothing; the rows were removed
build-1.1-signoff-a,2026-12-26,2de71f8+,signoff,8.25,0.0,7.0,0,0,45556,6199.3,54.2,make base-signoff on the recorded base: SIGNOFF PASS rbu: 30 passed; every own check passed (views; views-check; abstract-check; abstract-pins; check-floorplan; vt-mix; m7-bands; scan-shift; xcheck; bench-depths); power-area A: standard cells 8.841 mW; leakage at SS 189.5 uW; 866 hold cells (cts 846; route 11; post-route 9); byp_kill at SS +240.7/+228.7/+235.5/+171.2
build-1.1-record-b,2026-12-26,5014ffa+,signoff,10.46,0.0,6.9,0,0,45694,6216.9,,make eco-signoff SIGNOFF_ARGS=--record on the recorded base with revision B's views saved: SIGNOFF PASS rbu_eco: 30 passed (record not applicable while recording); every own check passed (views; check-floorplan; vt-mix; m7-bands; macros-frozen; scan-shift; xcheck; views-check; abstract-check; abstract-pins); ECO: 138 cells added; 0 moved; 8 resized; byp_kill at SS +229.2/+202.6/+233.7/+132.1
build-1.1-power-area,2026-12-26,5014ffa+,signoff,,,,,,,,,make power-area A and B and make release-targets on the recorded build: 13 of 13 targets met; standard cells 8.841/8.833 mW; workload power 67.074/67.069 mW; clock 3.069/3.068 mW; leakage at SS 189.5/191.0 uW; hold cells 866/900; clock skew 77.0 ps; port skew 39.8 ps
ci-clone-14,2026-12-26,5014ffa,place,,,,,,,,,.ci/run in a fresh clone with an empty HOME at 4 threads beside revision B's sign-off: 13 passed 0 failed in 21 minutes
ci-clone-15,2026-12-26,f66a76e,place,,,,,,,,,.ci/run in a fresh clone with an empty HOME at 4 threads: 13 passed 0 failed in 23 minutes (the flow step took 11 minutes; the Makefile's default is 8 threads)
ci-clone-16,2026-12-26,7ac3b57,place,,,,,,,,,.ci/run in a fresh clone with an empty HOME at 4 threads beside the release rebuild: 13 passed 0 failed in 19.6 minutes (1178 s) with the steps one after another
ci-clone-17,2026-12-26,e0d5c0b,place,,,,,,,,,.ci/run in a fresh clone with an empty HOME at 4 threads beside the release rebuild: 13 passed 0 failed in 12 minutes (720 s) with the flow lane and the RTL lane side by side (flow lane 12 minutes; RTL lane 5 minutes)
release-1.1-build,2026-12-26,7ac3b57,signoff,8.25,0.0,7.0,0,0,45556,6199.3,54.2,make signoff THREADS=8 in a fresh clone with an empty build/ and the locked limits beside it: 123 minutes; SIGNOFF PASS rbu: 30 passed; SIGNOFF PASS rbu_eco: 31 passed; every own check passed on both; release-targets 13 of 13 met; every stage database and both final databases equal to the recorded build's (SHA-1)
release-1.1,2026-12-26,7ac3b57,signoff,8.25,0.0,7.0,0,0,45556,6199.3,54.2,signoff run --release on both configurations of release-1.1-build: SIGNOFF PASS rbu: 30 passed (not applicable: frozen; antenna; levels; faults); SIGNOFF PASS rbu_eco: 31 passed (not applicable: antenna; levels; faults); record 21 of 21 on each
ci-clone-18,2026-12-26,a07ec90,place,,,,,,,,,.ci/run in a fresh clone with an empty HOME at the Makefile's default threads with no other run: 13 passed 0 failed in 12 minutes (725 s)
spares-trial,2026-12-26,5224c38,cts,0.2,,5.0,0,,44115,5945.4,,spare step on release 1.1's global placement in a copy of the build folder at 4 threads: 44 groups 535 cells 55.4 um2 2.71 uW at SS; 3_place figures equal to the recorded build's (WNS +36.0 ps); tree took all 5999 flops on chains; clock skew in the flow's figure 9 ps higher
build-1.2-recover-1,2026-12-26,6c11fcf,recover,-1.9,-2.4,7.6,0,0,46145,6260.1,55.1,spare base through recovery at 8 threads: post-route left a port-leaf path to a cloned clock gate's enable at -0.03 ps and recovery failed its 5 ps setup floor at -1.9 ps
build-1.2-recover-2,2026-12-26,4285c24,recover,8.2,0.0,5.9,0,0,46145,6260.1,55.1,SLVT step on every LVT cell of every path under 8 ps: 106 cells to SLVT; leakage at SS 205.7 uW over the 199.0 uW target
revc-trial-1,2026-12-26,c3f5020,signoff,10.3,0.0,5.9,0,,,,,first metal-only edit on the first revision B of the spare base: 11 spares 24 nets; timing equal to revision B's; frozen with every layer listed found M5 M6 M7 V4 V5 V6 changed on six nets
revc-trial-2,2026-12-26,2c69bab,signoff,,,,,,,,,edit with low taps and kept upper wiring on the same revision B: 12 spares 25 nets; frozen found no change on M5 to M9 V4 to V9 Pad; nets_rerouted 25
ci-clone-19,2026-12-26,58c7a13,place,,,,,,,,,.ci/run in a fresh clone with an empty HOME at 4 threads beside the release 1.2 build: 15 passed 0 failed in 14 minutes
build-1.2-record-a,2026-12-26,44c00ac,signoff,8.38,0.0,7.55,0,0,46145,6260.1,55.1,release 1.2 base (spares and SLVT step) signed off with make base-signoff SIGNOFF_ARGS=--record: SIGNOFF PASS rbu: 29 passed; every own check passed; power 67.173 mW; leakage at SS 194.6 uW; hold cells 910; clock skew 73.6 ps; port skew 40.6 ps
build-1.2-record-b,2026-12-26,44c00ac,signoff,5.22,0.0,7.55,0,0,46280,6277.3,55.1,revision B's ECO on the release 1.2 base with the pin pockets kept clear: 135 added 0 moved 8 resized 241 nets rerouted; make eco-signoff SIGNOFF_ARGS=--record: SIGNOFF PASS rbu_eco: 30 passed; every own check passed; byp_kill +212.4 +210.8 +182.7 +123.9 ps
build-1.2-record-c,2026-12-26,5807613,signoff,5.22,0.0,7.55,0,2,46280,6277.3,55.1,revision C by connections alone on revision B's final database: 14 spares 28 nets; make revc-signoff SIGNOFF_ARGS=--record: SIGNOFF FAIL rbu_revc: 28 passed; failed: routing (9 Corner_Spacing markers on M3) and drc (2 M3.S.6); frozen passed with no change on M5 to M9 V4 to V9 Pad and nets_rerouted 28; every own check passed; release-targets 12 of 13 met with metal_only listed pending
revc-corner-1,2026-12-27,9aff1b3,signoff,5.2,0.0,7.6,0,1,46280,6277.3,55.1,revision C routed again with held metal within 3 um of the routed nets' pins mirrored as routing obstructions (487191 shapes): the route check (boxes 2 um around pins) found 0 markers on changed nets; make revc-signoff SIGNOFF_ARGS=--record: SIGNOFF FAIL rbu_revc: 27 passed; failed: rebuilt (views saved after the run started); open: routing and drc with 1 M3 corner marker each where revc_no_install_far1 ran 3.7 um beyond its pins' box
revc-check-case,2026-12-27,bb32c67,route,,,,,,,,,make revc-check-case THREADS=8: the same edit routed without the mirrors gives the recorded build's layout; the route check (boxes 1 um around each whole wire) failed with 9 markers on changed nets (Corner Spacing on M3) and 83 between unchanged nets
revc-corner-2,2026-12-27,bb32c67,signoff,5.22,0.0,7.55,0,0,46280,6277.3,55.1,revision C routed with every held net's metal on M1 to M4 mirrored as routing obstructions (1713388 shapes): 0 router markers on routed nets; route check (boxes 1 um around each whole wire) 0 markers on changed nets and 87 between unchanged nets (the same 87 as revision B's); make revc-signoff SIGNOFF_ARGS=--record: every check passed but routing and drc on their stale pending rows and rebuilt on the previous route's committed views; every own check passed
build-1.2-record-c2,2026-12-27,bb32c67,signoff,5.22,0.0,7.55,0,0,46280,6277.3,55.1,signoff run signoff/rbu_revc.toml --record on the revc-corner-2 build with its views saved and signoff/pending empty: SIGNOFF PASS rbu_revc: 30 passed; frozen 18 of 18 with nets_rerouted 28; make release-targets 13 of 13 met
ci-clone-20,2026-12-27,9aff1b3,place,,,,,,,,,.ci/run in a fresh clone with an empty HOME at 4 threads beside revision C's route and sign-off: 15 passed 0 failed in 16.6 minutes
release-1.2-build,2026-12-27,bb32c67,signoff,8.38,0.0,7.55,0,0,46145,6260.1,55.1,make signoff THREADS=8 in a fresh clone with no build/ and the locked limits beside it: 151 min (9080 s); SIGNOFF PASS rbu: 30 passed; SIGNOFF PASS rbu_eco: 31 passed; SIGNOFF PASS rbu_revc: 31 passed; every own check passed on each revision; release-targets 13 of 13 met; every database bit for bit the recorded build's
release-1.2,2026-12-27,bb32c67,signoff,8.38,0.0,7.55,0,0,46145,6260.1,55.1,signoff run --release on the release-1.2-build build for rbu rbu_eco rbu_revc side by side at 5 jobs each in 19 to 20 min: SIGNOFF PASS rbu: 30 passed; SIGNOFF PASS rbu_eco: 31 passed; SIGNOFF PASS rbu_revc: 31 passed; lock rebuilt and record passed on each
ci-clone-21,2026-12-27,1d3c83a,place,,,,,,,,,.ci/run in a fresh clone with an empty HOME at 4 threads beside the rebuild of release 1.2: 15 passed 0 failed in 25.3 minutes (1518 s)
size-48000-rbu,2026-12-27,1d3c83a,synth,,,,,,43770,,,signoff run signoff/rbu.toml --only lock size against cells = 48000: lock 3 of 3; size 2 of 2 with 39528 cells buffers and ties aside (at most 72000); synth_cells 43770; registers 5952
size-48000-rbu-eco,2026-12-27,1d3c83a,synth,,,,,,44129,,,signoff run signoff/rbu_eco.toml --only lock size against cells = 48000: lock 2 of 2; size 2 of 2 with 40001 cells buffers and ties aside (at most 72000); synth_cells 44129; registers 5972
size-48000-rbu-revc,2026-12-27,1d3c83a,synth,,,,,,42535,,,signoff run signoff/rbu_revc.toml --only lock size against cells = 48000: lock 2 of 2; size 2 of 2 with 38424 cells buffers and ties aside (at most 72000); synth_cells 42535; registers 5973
release-1.2-rebuild,2026-12-27,1d3c83a,signoff,8.38,0.0,7.55,0,0,46145,6260.1,55.1,make signoff THREADS=8 from an empty build/ with the locked cells = 48000 on a 2.0 GHz machine: 275 min; SIGNOFF PASS rbu: 30 passed; SIGNOFF PASS rbu_eco: 31 passed; SIGNOFF PASS rbu_revc: 31 passed; rebuilt 11 of 11 and record 21 of 21 on each; every own check passed; release-targets 13 of 13 met; IR drop 2.27% VDD 1.99% VSS on each revision; SLVT 0.11% 0.13% 0.13%
release-1.2-margins,2026-12-27,1d3c83a,signoff,8.38,0.0,7.55,,,,,,make margins on the three final databases of release-1.2-rebuild with sign-off's parasitics: 12 of 12 worst figures equal to sign-off's on each; worst hold at FF axi_clk to clk +36.19 +33.76 +33.90 ps and clk to axi_clk +35.08 +35.55 +35.58 ps in A B C; crossing setup at SS at least +350.36 ps
ci-clone-22,2026-12-27,32b0974,place,,,,,,,,,.ci/run in a fresh clone with an empty HOME at 4 threads with nothing beside it on a machine with 2.0 GHz cores: 15 passed 0 failed in 25.7 minutes (1541 s)
