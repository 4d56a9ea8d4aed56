stage,run,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,notes
synth_slice,synth_1,4b25c07,,,,,,7036.4,,"18,726 cells (7 macros), 7,329 flops, 146 clock gates, 4.5% SLVT; SERVICES 128"
synth_top,synth_1,4b25c07,,,,,,975,,"5,653 cells besides the slices, 2,303 flops"
place_slice,place_1,50ba285,0,0,-2.3,0,,,50.82,"setup slack +48.0 ps at SS; hold at FF on ideal clocks, not yet repaired"
cts_trial_slice,place_1,50ba285,0,0,8.0,0,,4216.3,51.60,"setup +20.7 ps SS, hold +18.5 SS / +8.0 FF; sizing trial"
place_top,place_1,6fc60b7,0,0,1.5,0,,,72.75,"setup slack +41.0 ps at SS, +81.3 on global-route parasitics"
flat_place,place_1,6fc60b7,0,0,1.5,,,,,"func: setup +12.3 ps SS, hold +1.5 ps FF; shift: +693.2 / +5.3 ps; every bus path >= +107.6 ps"
cts_slice,slice_route_1,8e8aff5,0,0,8.2,,,4217.7,51.61,"setup +9.9 ps SS on estimates; 334 tree buffers, 139 port buffers; clock slew 49.5 ps SS; latency 201.7 SS / 120.0 FF"
route_slice,slice_route_1,8e8aff5,0,0,0.3,0,0,4234.1,51.72,"extracted: setup +22.4 ps SS, hold +0.3 FF (feedthrough); +6.3 ps on global routes after repair"
eco_slice,slice_route_1,8e8aff5,0,0,1.3,0,0,4254.5,51.85,"612 cells, 1,613 nets rerouted; every end but the feedthroughs >= 8 ps of hold; setup +22.0 ps SS"
finish_slice,slice_route_1,8e8aff5,0,0,1.3,,0,4254.5,51.85,"filled; shift +1844.0 / +1.3 ps; sign-off copy: setup +44.7, hold +10.6, port skew 15.3 of 47.05 ps"
views_slice,slice_route_1,8e8aff5,,,,,,,,"clock slew 37.5 / 39.3 / 46.0 ps FF / TT / SS; latency 115.7 / 143.9 / 194.0 ps; port registers within 15.4 ps, calendars 24.8 ps"
cts_top,top_route_1,8e8aff5,0,0,6.5,,,1426.7,72.83,"setup +3.6 ps SS on placement estimates, hold +24.1 SS / +6.5 FF; slice registers +5.8 ps of the top mean at most; 484 input hold buffers; flow files uncommitted"
route_top,top_route_1,8e8aff5,0,0,8.0,0,0,1667.5,72.97,"extracted: setup +33.6 ps SS; clock slew 44.6 ps SS; port registers -6.0 to +9.1 ps about the mean"
finish_top,top_route_1,8e8aff5,0,0,8.0,0,0,1667.5,72.97,"func +34.8 / +8.0 ps, shift +246.3 / +8.0 ps; TT clock slew 32.2 ps; sign-off copy: setup +45.9, hold +8.0, sdc fails on func scan port budgets"
flat_route,top_route_1,8e8aff5,0,0,8.0,,,,,"routed top and slice: func +44.4 / +8.0 ps, shift +257.9 / +8.0 ps; bus paths >= +110.7 ps setup, >= +53.1 ps hold"
signoff_slice,signoff_slice_1,30155c2,0,0,10.6,0,78,4173.1,51.85,"whole sign-off run: 24 passed; fails structure (unread cli_in_sof[0], since listed), ir 0.594% VDD, drc 78 V1.S.3, record; setup +44.7 ps"
finish_slice,slice_fix_1,dc858ae,0,0,1.9,,0,4174.1,51.85,"M2 rails under the rows, M5 at 5.4 um; sign-off ir 0.481% VDD / 0.492% VSS, drc 0 V1.S.3; setup +18.2 ps SS; grid change uncommitted"
finish_slice,slice_fix_1,dc858ae,0,0,2.3,,0,4173.7,51.85,"M2 rails and M5 at 2.7 um; setup +20.5 ps SS, hold +6.2 SS / +2.3 FF; grid change uncommitted"
signoff_slice,slice_fix_1,dc858ae,0,0,10.4,,0,4173.7,51.85,"--only ir, drc, slack on the M5 2.7 um layout: drop 0.396% VDD / 0.374% VSS at the state memory, drc 0 in 36 of 169 windows; setup +28.9 ps"
ir_top,top_ir_1,e609e3f,,,,,,,,"before: whole sign-off run, ir 3.764% VDD (26.3 mV, u_slice6) / 4.089% VSS (28.6 mV, u_slice1), one feed point a bump"
ir_top,top_ir_1,e609e3f,,,,,,,,"--only ir: feed points along the 16 um pads, M8 and M9 at 5.4 um: 2.16% VDD / 2.30% VSS, pass"
finish_top,top_ir_1,f583452,0,0,7.7,0,0,1695.4,72.99,"M7 pairs on the slice pins as well: func +19.7 / +7.7 ps, shift +212.0 / +7.7 ps; --only ir 1.25% VDD, VSS 1.39% by hand (no verdict yet); slice views of f583452; grid change uncommitted"
signoff_top,signoff_top_1,3c816ef,0,0,8.0,0,181,1667.5,72.97,"whole sign-off run: 24 passed; fails gatesim (slice assertions from random start), ir 3.76% VDD / 4.09% VSS, drc 181 V1.S.3, levels, stale mutant row; setup +45.9 ps"
signoff_slice,signoff_slice_2,f583452,0,0,10.4,0,0,4173.7,51.85,"whole sign-off run with --record: every applicable check passes (ir 0.396% / 0.374%, drc clean); verdict FAIL only on a stale pending row, since removed; setup +28.9 ps"
signoff_slice,signoff_slice_3,f583452,0,0,10.4,0,0,4173.7,51.85,"whole sign-off run on the configuration of e1a1f0e: SIGNOFF PASS, 29 checks passed"
signoff_slice,signoff_slice_4,4e52b1c,0,0,7.9,0,0,4137.6,51.62,"slice rebuilt with the clock-path slew limit in its SDC; whole run with --record: SIGNOFF PASS, setup +52.2 ps; mutants 30 of 30 with the limits run"
signoff_top,signoff_top_2,4619369,0,0,7.9,0,0,1714.1,73.00,"whole run: 22 passed; drc clean (no V1.S.3), electrical fails 5 unbuffered scan outputs, power and ir without the slice report, gatesim at a model edge, mutants on the old bench"
ir_top,top_ir_2,4619369,,,,,,,,"--only power,ir on the layout of signoff_top_2: 1.250% VDD / 1.386% VSS, 394.47 mW, pass"
signoff_slice,release_1,5eff6d8,0,0,7.9,0,0,4137.6,51.62,"make signoff on a clean clone: slice SIGNOFF PASS, 29 checks, record compared; setup +52.2 ps"
signoff_top,release_1,5eff6d8,0,0,8.6,0,0,1712.2,73.00,"make signoff on a clean clone: top SIGNOFF PASS, 29 checks, --record; setup +20.2 ps, drop 1.250% / 1.386%, mutants 30 of 30 and 19 of 20"
flat_route,release_1,5eff6d8,0,0,8.1,,,,,"flat, both levels routed and extracted: func +11.5 / +8.1 ps, shift +186.2 / +8.1 ps; every bus >= +129.7 ps setup at SS, >= +45.8 ps hold at FF"
signoff,release_1,5eff6d8,,,,,,,,"make signoff: PASS, 53 checks, 80 minutes; own checks all pass, latency 11 cycles to the whole word in every slice"
signoff,release_2,dd20180,0,0,8.6,0,0,1712.2,73.00,"make signoff on a clean clone of the release commit: PASS, 53 checks, 86 minutes; top SIGNOFF PASS with record compared (30 checks), slice 29; figures equal to release_1"
eco_slice,eco_slice_1,9585839,-135.5,,2.2,,0,,,"release 1.1 ECO, counters with the clear in the enable: 299 cells copied, 204 swept; func SS setup -135.5 ps after routing (slice_id to the counters)"
eco_slice,eco_slice_2,9585839,-17.1,,2.2,,0,,,"repair with a hold margin of 8 ps: 613 buffers on 1.0 paths, two feedthroughs negative (-5.5, -10.2 ps); dropped"
eco_slice,eco_slice_3,9585839,0,0,2.3,,0,4142.1,51.65,"counters as two counts and a late select: 218 cells copied, 158 swept, 30 repair buffers; func SS +12.0 ps"
signoff,signoff_slice_eco_1,9585839,0,0,7.9,,0,4142.1,,"ssm_slice_eco whole: FAIL on frozen placement (the 158 swept cells) and on the 1.0 bench; equiv, slack +25.4/+7.9 ps and layout checks pass"
eco_slice,eco_slice_4,13a56de,0,0,2.2,,0,4141.7,,"new logic off the input ports (rst_n 8.65 fF again): 214 cells, 119 cuts, 49 repair buffers; func SS +6.2 ps; sign-off (signoff_slice_eco_2) +12.2/+7.9 ps"
eco_slice,eco_slice_6,16b93de,0,0,2.2,,0,,,"second repair round with -match_cell_footprint at 15 ps: +20.0 ps, but a 1.0 NAND3x1 grew to x2 and moved (signoff_slice_eco_3 frozen FAIL)"
eco_slice,eco_slice_7,16b93de,0,0,2.2,,0,4147.9,,"second round by buffers alone, changed nets only: 172 repair cells, 328 nets; func SS +24.6 ps"
eco_top,eco_top_1,16b93de,0,0,8.8,,0,,,"top ECO: 13 cells copied (13 cuts), 4 swept, 51 nets rerouted, no repair needed; func SS +18.6 ps at the stage"
signoff,signoff_slice_eco_5,39ff53a,0,0,7.9,,0,4147.9,,"ssm_slice_eco whole: SIGNOFF PASS, 29 checks; setup +34.3 ps, hold +7.9 ps; 280 added, 158 removed, 0 moved, 761 nets rerouted"
signoff,release_3,fa74992,,,,,,,,"make signoff of both releases on a clean clone, stopped after 31 minutes: the verdict check wanted the bare line SIGNOFF PASS; every own check of both releases and both slices' sign-off had passed"
signoff,release_4,80306e8,0,0,7.9,0,0,,,"make signoff of both releases on a clean clone: PASS, 109 checks, 108 minutes; SIGNOFF PASS at ssm_slice, icefall_ssm, ssm_slice_eco (+34.3/+7.9 ps) and icefall_ssm_eco (+19.6/+8.6 ps); 1.0 hashes equal"
ci,ci_trial4,f2e030b,,,,,,,,".ci/run on a clean clone with an empty HOME, alone on the machine: 13 steps passed in 1,357 s (both releases' function checks)"
layout,margins_1,68d9fc1,,,,,,,51.94,"trials of the 1.2 layout: spare islands in boxes at both levels; hold-buffer recovery in both route stages (slice 5 of 12, top 15 of 73 taken out), flat func setup +3.7 -> +28.6 ps, flat hold +7.4 ps"
rebuild,rebuild_1,80306e8,,,,,,,,"releases 1.0 and 1.1 rebuilt from the 1.1 release commit on a clone with no lock beside it, 12 min at 4 threads: 8 of 8 hashes equal for each release"
ci,ci_trial5,4272c8b,,,,,,,,".ci/run on a clean clone with an empty HOME, alone on the machine: 11 steps passed in 800 s (release 1.2 alone)"
signoff,release_5,d068e22,0,0,7.5,0,0,,51.94,"make signoff of 1.2 on a clean clone with --record at both levels: SIGNOFF PASS at ssm_slice (+46.6/+10.7 ps) and icefall_ssm (+46.6/+7.5 ps), every own check passed, bad_inputs failed on stale assertion cases (fixed in 512dcf4), 98 minutes"
signoff,release_6,56b8e29,0,0,7.5,0,0,,51.94,"make signoff of 1.2 on a clean clone beside the lock: PASS, 57 checks, 95 minutes; SIGNOFF PASS at ssm_slice (+46.6/+10.7 ps) and icefall_ssm (+46.6/+7.5 ps), records compared; make handoff 38 files"
ci,ci_trial6,48b112a,,,,,,,,".ci/run on a clean clone with an empty HOME, alone on the machine: 11 steps passed in 783 s"
eco_layout,metal_1,5cab27c,0,0,7.4,0,0,,51.94,"ECO stages of 1.3 on the 1.2 databases: 13 slice spares and 24 nets, 6 top spares and 11 nets; flow final slack equal to 1.2's; frozen 19 of 19 and equiv 6 of 6 at both levels (--only); flat +28.6/+7.4 ps func, +169.2/+7.4 ps shift"
ci,ci_trial7,283891b,,,,,,,,".ci/run on a clean clone with an empty HOME, beside the slice ECO sign-off: 15 steps passed in 1148 s"
signoff,signoff_eco_1,7d76ac3,0,0,7.5,0,0,,51.94,"whole sign-off of the 1.3 levels with --record: SIGNOFF PASS ssm_slice_eco (+46.6/+10.7 ps, 48.93 mW) and icefall_ssm_eco (+46.6/+7.5 ps, 395.13 mW), 0 cells added, removed, moved or resized, 24 and 11 nets rerouted"
signoff,release_7,fbd02d2,,,,,,,,"make signoff of 1.3 on a clean clone, stopped after 35 minutes: 1.2 hashes equal, ssm_slice and ssm_slice_eco SIGNOFF PASS, every own check passed but the spare check of 1.3 and its tables, on a used-spare list one layout change behind (fixed in 24840f0)"
signoff,release_8,958075b,0,0,7.5,0,0,,51.94,"make signoff of 1.3 on a clean clone beside the lock: PASS, 117 checks (47 steps), 115 minutes; SIGNOFF PASS at ssm_slice, icefall_ssm, ssm_slice_eco (+46.6/+10.7 ps, 48.93 mW) and icefall_ssm_eco (+46.6/+7.5 ps, 395.13 mW), records compared, 1.2 hashes equal; make handoff-1.3 40 files"
ci,ci_trial8,ceaf833,,,,,,,,".ci/run on a clean clone with an empty HOME, alone on the machine: 15 steps passed in 972 s"
rebuild,rebuild_2,958075b,,,,,,,,"1.2 and 1.3 rebuilt from the release commit on a clone with no lock beside it, 8 threads, 9 min 39 s: both equal their hash lists (8 files each; the 1.3 list from main)"
mutants,mutants_slice_1,522afd0,,,,,,,,"extra slice draws on the folded sources, seeds 2 to 5: 29/30 27/30 30/30 28/30 before the new cases, 30/30 28/30 30/30 29/30 after (control 20/20 each after); left: reset-walk order (two) and a held-half clock gate, no port sees them; own draw 30/30 and 20/20"
mutants,mutants_top_1,c138ee6,,,,,,,,"extra top draws on the folded sources, seeds 2 to 5: 27/30 29/30 29/30 28/30 before, 30/30 29/30 30/30 29/30 after (control 19, 20, 20, 20 of 20); left: walk state write twice, a queue-entry clock gate, multiframe count bit 11; own draw 30/30 and 19/20"
signoff,baseline_trial,522afd0,0,0,7.6,0,0,,51.97,"trial sign-off of the baseline layout in the working build, in parts, with --record: slice SIGNOFF PASS (+54.4/+8.3 ps, 49.36 mW in the window, IR 0.41%), top physical, bench, power and IR passed (+54.3/+7.6 ps, 399.70 mW); every own check passed, flat func +57.9/+3.5 ps"
signoff,baseline_1,d1596c0,,,,,,,51.97,"make signoff of the baseline on a clean clone, stopped after 23 minutes on its one failure: assertions-bad, whose case held the 1.2 copy of ssm_slice_cfg.sv (fixed in 37b9583); layout, whole-run power (49.45 and 399.30 mW) and every own check passed"
signoff,baseline_2,37b9583,,,,,,,,"make signoff of the baseline on a clean clone, stopped after ten minutes (layout and flat timing passed) when a trial of the power study refused the slice on client figures that gate runs reseed (fixed in 06f8f04)"
ci,ci_trial10,40ff079,,,,,,,,".ci/run on a clean clone beside the lock with an empty HOME, at low priority beside the baseline_3 sign-off: 11 steps passed in 932 s"
signoff,baseline_3,06f8f04,0,0,7.6,0,0,,51.97,"make signoff of the power baseline on a clean clone beside the lock: PASS, 60 checks (25 steps), 97 minutes; SIGNOFF PASS ssm_slice (+54.4/+8.3 ps, 49.36 mW in the window, 49.45 whole run, IR 0.41%) and icefall_ssm (+54.3/+7.6 ps, 399.70 and 399.30 mW, IR 1.40%), records compared; flat func +57.9/+3.5 ps"
ci,ci_trial11,ff9d262,,,,,,,,".ci/run on a clean clone of the final code commit beside the lock with an empty HOME, alone on the machine: 11 steps passed in 956 s"
bench,gates_closed_1,2abedae,,,,,,,,"make gates-closed on the 1.4 RTL: 5 of 6 gates held closed fail the locked benches (slice 3 of 3, top 2 of 3); the skid gate of port 5 passes every run, because no run stalls lane 5; 6.0 minutes with make -j 2; own draws 30/30 and 18/20 in the slice (two calendar gate enables left), 30/30 and 19/20 at the top"
layout,gates_layout_1,2abedae,0,0,7.9,0,0,4192.8,51.97,"1.4 layout trials in the working build: slice 4 trials (52.21% with ECO padding; size-down shrank the scan_en tree, electrical FAIL; 51.998%; macro branch slew 55 ps gives 51.97%), top 5 trials (strip gate drivers, port registers from 30.0 and 49.2 ps to 20.4 ps); slice SIGNOFF PASS with --record, 27.86 mW; top partial with --record, 226.94 mW, own logic 4.04 mW"
rebuild,rebuild_3,958075b,,,,,,,,"1.2 and 1.3 rebuilt again from the release commit on a clone with no lock beside it, 4 threads, 10 min 46 s: both equal their hash lists (8 files each; the 1.3 list from main)"
ci,ci_trial12,37b3c8a,,,,,,,,".ci/run on a clean clone of the first 1.4 release candidate beside the lock with an empty HOME, at low priority beside its sign-off run: 11 steps passed in 17 minutes"
signoff,release_9,37b3c8a,0,0,7.9,0,0,4192.8,51.97,"make signoff of the first 1.4 candidate on a clean clone beside the lock: FAIL, 1 of 60 checks (assertions-bad: its slice configuration case was the baseline's copy, fixed in ccfe4dc); SIGNOFF PASS ssm_slice (+50.1/+7.9 ps, 27.86 mW) and icefall_ssm (+58.3/+8.6 ps, 226.94 mW, own logic 4.04 mW), records compared; flat func +43.5/+8.1 ps; 104 minutes"
signoff,release_10,f727b8d,0,0,7.9,0,0,4192.8,51.97,"make signoff of release 1.4 on a clean clone beside the lock: PASS, 60 checks (25 steps), 106 minutes; SIGNOFF PASS ssm_slice (+50.1/+7.9 ps, 27.86 mW in the window, 9.36 without the memory budget, 27.50 whole run, IR 0.21%) and icefall_ssm (+58.3/+8.6 ps, 226.94 and 223.21 mW, own logic 4.04 mW, IR 0.79%), records and goals compared; flat func +43.5/+8.1 ps; make handoff 38 files, release_1.4.sha256 written, release-sums-check PASS"
ci,ci_trial13,e24b2ca,,,,,,,,".ci/run on a clean clone of the release 1.4 documents commit beside the lock with an empty HOME, alone on the machine: 11 steps passed in 871 s"
rebuild,rebuild_4,3d6cdf8,,,,,,,,"release 1.4 rebuilt on a clean clone of main after the ECO hold repair moved into the tool set's hook, 8 threads, 6 min 53 s: 8 of 8 files equal signoff/release_1.4.sha256"
ci,ci_trial14,3d6cdf8,,,,,,,,".ci/run on a clean clone of the last code commit beside the lock with an empty HOME, beside the rebuild_4 build for its first 7 minutes: 11 steps passed in 860 s"
synth_slice,s64_pass_1,faafff1,,,,,,1907.4,,"ssm_slice_s64: 11,022 cells (7 macros), 4,146 flops, 90 clock gates, 2.7% SLVT; SERVICES 64, small memories"
synth_top,s64_pass_1,faafff1,,,,,,942.1,,"icefall_ssm_s64: 5,385 cells besides the slices, 2,303 flops, 14 clock gates"
rebuild,s64_pass_1,faafff1,,,,,,,,"128-service build laid out again in the working build with the build variants in the flow: 8 of 8 files equal signoff/release_1.4.sha256"
cts_trial_slice,s64_pass_1,faafff1,0,0,8.2,0,,2460.3,50.65,"sizing trial on 100.224 x 99.9 um: setup +24.3 ps SS, hold +16.6 SS / +8.2 FF; 52% implies 98.928 x 98.82 um"
place_slice,s64_pass_1,7b656ee,0,0,,,,,50.23,"98.928 x 98.82 um: 11,918 cells, setup +42.7 ps at SS before the tree"
finish_slice,s64_pass_1,7b656ee,0,0,0.9,0,0,2444.2,51.72,"13,164 cells; banks of a column 1.08 um apart, rows 0.81 um from macros; side pins 1.08 to 49.37 um under the 52.854 um floor; setup +30.7 ps SS, hold +0.9 FF (feedthrough)"
place_top,s64_pass_1,7b656ee,0,0,,,,1226.7,70.60,"die 522.288 x 217.62 um, keep-out 10.0%; setup +121.4 ps SS; top region 12.4% full, west strip 18.8%"
finish_top,s64_pass_1,7b656ee,0,0,8.8,0,0,1817.7,71.13,"13,444 cells; func +83.1 / +8.8 ps, shift +301.8 / +8.8 ps; clock slew 50.5 ps SS"
signoff_slice,s64_pass_1,3e8065d,0,0,8.6,0,0,2444.2,51.72,"whole sign-off of ssm_slice_s64 with --record: SIGNOFF PASS, 27 passed; setup +54.8 ps, IR 0.364%, 25.04 mW in the window, mutants 30/30 and 18/20"
signoff_top,s64_pass_1,fa5c4da,0,0,8.6,0,0,1817.7,71.13,"whole sign-off of icefall_ssm_s64 with --record: SIGNOFF PASS, 29 passed; setup +86.1 ps, IR 0.912%, 204.24 mW (own logic 3.92), latency 11/10 spread 0, mutants 30/30 and 18/20"
flat_route,s64_pass_1,7b656ee,0,0,8.5,,,,,"clean clone: func +71.4 / +8.5 ps, shift +290.2 / +8.5 ps; every own check of 1.4 passes on the 64-service build; views equal the working build's, 8 of 8"
gates_closed,s64_pass_1,7319ec4,,,,,,,,"make gates-closed at both builds on the working tree: 12 of 12 cases caught at 128 services and 12 of 12 at 64 (the skid gate of every client port by the workload run, which stalls every lane)"
signoff_slice,s64_pass_1,6fbdd25,0,0,7.9,0,0,4192.8,51.97,"ssm_slice (128 services) signed off whole again with the benches of both sizes, records compared: SIGNOFF PASS, 29 passed; 27.86 mW in the window"
ci,ci_trial15,df960d6,,,,,,,,".ci/run on a clean clone beside the lock with an empty HOME, at low priority beside a sign-off run: 15 of 17 steps passed in 967 s; the 64-service top placement read the 128-service paths that make ci exported (ORD-2010), fixed in 5163cff"
ci,ci_trial16,5163cff,,,,,,,,".ci/run on a clean clone beside the lock with an empty HOME, at low priority beside a sign-off run: 17 of 17 steps passed in 880 s, the 64-service benches and placement among them"
signoff_top,s64_pass_1,7319ec4,0,0,8.6,0,0,1667.5,72.97,"icefall_ssm (128 services) signed off whole again with the benches of both sizes, --record: SIGNOFF PASS, 29 passed; +58.3 / +8.6 ps, 226.94 mW in the same window as 1.4, mutants 30/30 and 19/20"
rebuild,rebuild_5,5163cff,,,,,,,,"release 1.4 rebuilt on a clean clone of main with the sources of both builds, 6 threads, 6 min 30 s: release_sums PASS, 8 of 8 files equal signoff/release_1.4.sha256"
ci,ci_trial17,0c168f0,,,,,,,,".ci/run on a clean clone of main beside the lock with an empty HOME, alone on the machine: 17 of 17 steps passed in 872 s"
ci,ci_trial18,f1af922,,,,,,,,".ci/run on a clean clone of main beside the lock with an empty HOME, at low priority beside two sign-off runs: 17 of 17 steps passed in 1603 s, the slice bench's full case among them"
signoff,release_11,23588d5,,,,,,,,"first release 1.5 candidate, make signoff of each build on its own clean clone: at 128 services every step up to the top's sign-off passed (SIGNOFF PASS ssm_slice, release_sums 8 of 8 equal, bus plan tables equal); at 64 services SIGNOFF FAIL ssm_slice_s64 on electrical (3 pins over the 320 ps slew limit at SS, hold1222/A 327.7 ps), mended by the ECO's slew round in 7ed4415; both runs stopped"
signoff,release_12_s64,9f81e59,0,0,8.9,0,0,2474.4,51.39,"make signoff VARIANT=s64 of release 1.5 on a clean clone beside the lock, --record: PASS, 59 checks, 56 minutes; SIGNOFF PASS ssm_slice_s64 (+51.7/+8.9 ps, 24.86 mW, IR 0.364%) and icefall_ssm_s64 (+91.3/+8.2 ps, 203.10 mW, own logic 4.18 mW, IR 0.905%, mutants 30/30 and 19/20); flat +79.9/+8.4 ps"
rebuild,rebuild_6,1933fe0,,,,,,,,"release 1.5 (128 services) rebuilt on a clean clone of main, 6 threads, 4 min 32 s: release_sums PASS, 8 of 8 files equal signoff/release_1.5.sha256"
signoff,release_12,9f81e59,0,0,7.5,0,0,4259.3,51.88,"make signoff of release 1.5 (128 services) on a clean clone beside the lock, --record: PASS, 64 checks, 84 minutes; SIGNOFF PASS ssm_slice (+50.3/+7.5 ps, 27.77 mW in the window, 9.27 without the memory budget, IR 0.21%) and icefall_ssm (+60.9/+8.5 ps, 226.08 mW, own logic 3.96 mW, IR 0.79%, mutants 30/30 and 19/20); flat +50.3/+8.1 ps; release_sums 8 of 8 equal release_1.5.sha256"
ci,ci_trial19,1df19b6,,,,,,,,".ci/run on a clean clone of main beside the lock with an empty HOME, at low priority, alone on the machine: 17 of 17 steps passed in 743 s, the slice bench's full case among them"
signoff,release_13_s64,5fb8817,0,0,8.9,0,0,2474.4,51.39,"make signoff VARIANT=s64 on a clean clone beside the lock, --record, with the die_area_um2 goals of the specification's 64-service limits: PASS, 60 checks, 60 minutes; goals pass at 9,776.1 um2 (at most 9,777) and 113,660.3 um2 (at most 113,661); SIGNOFF PASS ssm_slice_s64 (28 passed) and icefall_ssm_s64 (29 passed), every recorded figure equal to release_12_s64 (+51.7/+8.9 and +91.3/+8.2 ps, 203.10 mW); flat +79.9/+8.4 ps"
signoff,release_13,5fb8817,0,0,7.5,0,0,4259.3,51.88,"make signoff of the 128-service build on a clean clone beside the lock, --record, beside release_13_s64: PASS, 65 checks (make sdc-check among them), 90 minutes; SIGNOFF PASS ssm_slice and icefall_ssm, every recorded figure equal to release_12 (+50.3/+7.5 and +60.9/+8.5 ps, 226.08 mW); flat +50.3/+8.1 ps; release_sums 8 of 8 equal release_1.5.sha256"
ci,ci_trial20,fa28032,,,,,,,,".ci/run on a clean clone of main beside the lock with an empty HOME, at low priority, alone on the machine: 17 of 17 steps passed in 755 s, the lock compare with the 64-service outline goals among them"
