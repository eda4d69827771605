run,date,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,area_um2
001-first-synthesis,2026-12-19,c2a3aac+worktree,synthesis,,,,,,56486,13175
002-widened-crossing-exceptions,2026-12-19,c2a3aac+worktree,placement (repair stopped),-1808,,,2.28,,,
003-placement-core-and-pins-a,2026-12-20,6a3c550,placement,-42.9,-42.9,-0.5,2.07,,61048,14296
003-placement-core-and-pins-b,2026-12-20,6a3c550,placement,-8.7,-9.5,0.2,3.34,,60914,14292
004-placement-chroma-update,2026-12-20,1cf3319,placement,-14.1,-14.1,0.4,3.34,,64125,14608
005-ci-flow,2026-12-20,1cf3319,global placement (CI),,,,3.34,,,
006-placement-four-lanes,2026-12-20,b7d3750,placement,-11.1,-14.9,0.3,,,59810,14015
007-placement-four-lanes-core,2026-12-20,6882999,placement,-7.4,-7.4,0.2,0.195,,59662,13999
008-first-clock-tree,2026-12-20,c081a5b,clock tree (stopped in hold repair),-6.8,,-46.2,,,,
009-clock-tree-hold,2026-12-20,1aaa81f,clock tree (stopped in hold repair),1.6,,-67.9,,,,
010-first-route,2026-12-20,4b8a048,global route (detailed routing running),0.03,0.0,5.0,0,,61023,15066
011-first-signoff,2026-12-20,7242e66+fcb016c,sign-off (routed; ECO stopped),-10.9,-43.2,-1.3,0,86,61095,14891
012-second-signoff,2026-12-20,fae472b,global route (detailed routing stopped at 18 violations),-14.6,-14.6,8.0,0,,61501,
014-clock-spares,2026-12-21,ad3f5b9,clock tree on run 012's placement (tree step only),-8.2,-15.5,2.6,,,,
015-respin-dry-run,2026-12-21,53eaf2d,respin dry run on run 012's global route database (13 spare gates and 2 spare flops for change b; 4 moved pins for change a),,,,,,,
016-respin-script,2026-12-21,10c03ae,respin script: run 012 and 013 global route databases to the router (15 spares and 38 pins on 43 nets; nothing added or moved); gcd example routed end to end,,,,,,,
017-respin-bench,2026-12-21,b8986d9,respin RTL and bench on the 28a077e base (12 of 12 runs; 100% lines and branches; 26 of 30 and 16 of 20 mutants),,,,,,,
018-ready-tag-path,2026-12-21,2df3c7d,global route (scratch; 2 threads),-16.4,-16.4,1.5,0,,61839,
019-port-room-ready,2026-12-21,350309b,global route (scratch; 2 threads),6.9,0.0,8.0,0,,61954,
013-third-signoff,2026-12-21,ad3f5b9,ECO (routed: 0 violations; ECO routing unfinished),-5.7,-5.7,1.8,0,0,61710,
021-handoff-views,2026-12-21,94ae0b4,hand-off views of the base on run 013's routed database (stand-in; 2 threads),,,,,,,
022-respin-xor-gcd,2026-12-21,497b2bd,respin of the gcd example (base and respin routed; 2 threads),,,,,0,,
020-fourth-signoff,2026-12-21,03190b7 (routing to finish 50ea570),sign-off (SS; clocks and record open),26.7,0.0,5.8,0,0,65296,9888
023-wide-clock-leaves,2026-12-21,2fa1d88+clock step,global route (scratch from run 020's placement; 3 threads),11.4,,11.7,0,,65828,
024-respin-on-run020,2026-12-21,2fa1d88,respin on run 020's final database (12 threads; whole block rerouted after DRT-1231),,,,,111,,
025-fifth-signoff,2026-12-21,fff0741,sign-off (SS; clocks (port skew 54.8 ps) and record open),21.5,0.0,5.3,0,0,65828,9943
027-respin-held-nets,2026-12-21,467b7bb (base fff0741),respin on run 025's final database (4 threads; 4 held-net rounds; XOR below V1 PASS; routing check 19 corner-spacing markers),,,,,19,,
026-sixth-signoff,2026-12-21,08d5f43,sign-off (SS; clocks (slew 66.8 ps at TT) and record open),14.7,0.0,7.0,0,0,65750,9969
029-respin-checker-trials,2026-12-21,working tree before the commit of this record (base fff0741; respin of 467b7bb),respin routing trials on run 027 (3 threads; checker 19 markers = sign-off's 19; blockages not converged),,,,,19,,
028-seventh-signoff,2026-12-21,1b67aad (record run at 8813217),sign-off (SS; make signoff FAIL on the stale clocks pending row only; signoff run --record: SIGNOFF PASS),7.4,0.0,8.1,0,0,65719,9965
030-respin-on-run028,2026-12-22,8813217 (base 1b67aad; run 028),respin on run 028's passing base (8 threads; 3 rounds 22/1/0 M1 shapes; respin check PASS; sign-off FAIL: routing 1 corner marker; hwdata[1] port buffer; hold func FF -2.4 ps and shift -117.7 ps; XOR below V1 PASS),7.4,,-117.7,,1,65719,
031-eighth-signoff,2026-12-22,a0fc0db,sign-off (SS; make signoff from a clean checkout without a restart in 3 h 58 min: base SIGNOFF PASS and --release PASS; respin FAIL on record only then --record SIGNOFF PASS; XOR below V1 PASS),7.4,0.0,8.1,0,0,65719,9965
032-hold-buffers,2026-12-22,67a1b33,make finish (release 1.0's flow rebuilt on a new machine in 55.6 min; final database byte for byte run 031's) and make hold-buffers (5 623 hold buffers: 95% on scan links; 638/1 282/5 079 added at 0/5/14 ps),7.4,0.0,8.1,0,0,65719,9965
033-hold-margin-trials,2026-12-22,93e3bdc,detailed route of cand1 (chains by leaf and 9 ps hold margin; 543 hold buffers at global routing; 52.5% there); setup at SS and hold at FF from its extraction before any ECO,14.2,0.0,4.7,0,0,60610,9443
035-ninth-signoff,2026-12-22,191ec05,sign-off (SS; make signoff from a clean checkout in 2 h 15 min: base and respin FAIL on record only (cell area moved) then --record SIGNOFF PASS and --release SIGNOFF PASS on both; 52.5% utilization; 559 hold buffers; XOR below V1 PASS; ECO routed the whole block after DRT-1231),11.2,0.0,6.5,0,0,60626,9444
037-clock-plan-in-flow,2026-12-22,a7df3b5 (trial 4; record da4f3d3),detailed route of the planned clk tree with memory clocks on the plan and the trunk rule (run 035's placement; 8 threads); setup at SS and hold at FF from its extraction before any ECO; clk 34.6 ps of spread and 245.8 ps mean at SS,18.3,0.0,3.4,0,0,,
038-trunk-rule-held-routing,2026-12-22,be70243,held ECO and respin routing with the trunk rule on copies of run 035's databases (trunk check fails on 996 shapes without routing; 92 ECO nets at the rule with blockages),,,,,,,
039-router-markers-and-clock-count,2026-12-22,6376578,reading of release 1.1's 21 router markers (none in the final database) and clock cells by one count (1.1: 2 569 and 582.2 um2; run 036's plan: 994 and 326.5 um2),,,,,,,
040-handoff-view-comparison,2026-12-23,1f6eac5,hand-off views of release 1.1 against the block per port group (comparison fails on 1.1's views as written; views written again pass within 0.1 ps in hold at FF),,,,,,,
041-tenth-signoff,2026-12-23,06c564e,sign-off (SS; make signoff of the planned clk tree in two parts (stopped at the trunk check in the ECO; ECO onward redone after 06c564e): base and respin FAIL on record only (cell area moved) then --record SIGNOFF PASS on both; clk spread 33.3 ps and mean 246.9 ps at SS; 51.5% utilization; 440 hold buffers; XOR below V1 PASS),18.5,0.0,5.99,0,0,58644,9150
042-grade-read-and-flow-at-833,2026-12-23,4657639+b298be0 ECO,sign-off at 833 ps of the flow built for the grade (release 1.2 read first at 833 ps: -57.5 ps and 557 endpoints short; built: every path group closed with no RTL change; FAIL on routing (one marker left by detailed routing) and IR (2.016% on release 1.2's grid) and record),4.2,0.0,7.14,0,1,59353,9216.6
043-eleventh-signoff,2026-12-23,a14b13b,sign-off (SS; make signoff of four configurations from a clean checkout in one run: base cclm_sync and cclm_sync_1200 FAIL on record only then --record SIGNOFF PASS on both; both respin configurations FAIL on routing (four end-of-line markers on M3 next to a net of change (a)) and record; clk spread 32.8 ps and mean 239.6 ps at SS; 51.7% utilization; 397 hold buffers; every clock pin class under 60 ps at TT),11.5,0.0,6.75,0,0,59351,9231.6
044-twelfth-signoff,2026-12-23,7914e52+6cce8ff ECO,sign-off (partial; the flow from a clean checkout of 7914e52 with the context mends and the timed scan enable; the first ECO left 128 nets open (LVS; parasitics; hold -3.07 ps at FF) from sizing trials in the incremental global route; with 6cce8ff the second ECO routed them: parasitics; slack; LVS and equiv PASS at both grades and electrical FAIL on one 139-load net (347.9 ps slew at SS); 8 markers left by the ECO; runs stopped before routing and bench; respin not run),,,,0,8,,
045-slew-split-eco,2026-12-24,e59d087 ECO on run 044's layout,sign-off (partial; ECO and finish redone on run 044's build with the slew split (2 nets; 11 buffers; setup -72.3 to +16.0 ps at 833 with 33 swaps): cclm_sync FAIL on routing alone (one end-of-line gap of 27 nm on M2 made by a lengthened line end; 26 passed; electrical PASS; worst slew 258.1 ps at SS); cclm_sync_1200 stopped after slack and electrical PASS; respin not run in the run),50.8,0.0,5.37,0,4,59033,9204.0
046-thirteenth-signoff,2026-12-24,ef4f751 (stages to routing from run 044),sign-off (SS; make signoff --record of four configurations from the ECO on; parts side by side: all four SIGNOFF PASS; XOR below V1 PASS; slew split of 2 nets; ECO line end cut back; respin checker left 2 markers at u_chroma/_0208_ on M3 that the sign-off passes; hold +5.37 ps at FF under the 6 ps kept; 51.6% utilization),50.8,0.0,5.37,0,0,59033,9204.0
047-release-2.0-clean-build,2026-12-24,7d3f957,sign-off (SS; make signoff SIGNOFF_ARGS=--release of four configurations from a clean checkout and an empty build folder in one run of 163 minutes: all four SIGNOFF PASS with --release; XOR below V1 PASS; every figure equal to run 046's; release 2.0 closed),50.8,0.0,5.37,0,0,59033,9204.0
