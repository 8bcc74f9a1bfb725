run,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,core_area_um2,note
synth-1,f8cf450,tile,synthesis,,,,,,11948,,cell and macro area 3900 um2
synth-1,f8cf450,searcher,synthesis,,,,,,20822,,cell and macro area 5120 um2
synth-1,f8cf450,top,synthesis,,,,,,13324,,own logic 1810 um2; blocks are black boxes
place-1,062e38d,tile,placement,74.6,0.0,,,,12351,6532,core 95.63 x 68.31 um; utilization 53.5%
place-1,062e38d,searcher,placement,28.0,0.0,,,,21624,9127,core 104.65 x 87.21 um; utilization 51.2%
place-1,062e38d,top,placement,-27.1,-27.1,,,,14548,92142,core 453.82 x 203.04 um; worst path is a scan output timed in func
trial-eco-1,062e38d,tile,placement,,,,,,,,fade-to-zero patch applied; see loop_slack.csv
route-1,199c4e3,tile,final,159.0,0.0,4.3,0,,,,flow report at SS; hold at FF; loop +160.0 ps; sign-off run not finished
route-1,199c4e3,searcher,final,34.3,0.0,4.6,0,0,22682,,signoff OPEN: structure (constant result bits) and record; IR 0.35%; power 35.7 mW with 30.3 mW of macros
signoff-1,47dc714,tile,sign-off,161.2,0.0,4.3,,0,12988,,signoff OPEN: every check passes but record; IR 0.37%; skew 26.9 ps; power 67.6 mW with 62.5 mW of macros
signoff-1,47dc714,searcher,sign-off,34.3,0.0,4.6,,0,22682,,signoff OPEN: structure (constant result bits; listed since) and record
own-1,55fd846,all,placement,-34.1,-86.8,-2.7,,,85576,,own scripts on place-1 databases: flat timing fails (scan_in into tile 3); SLVT 8.8%; idle power 6.8%; channels 11.61 um; 44 macros
signoff-2,47dc714,tile,sign-off,144.3,0.0,10.6,0,0,13130,6533,every check passes; recorded in runs/signoff.csv; IR 0.37%; skew 25.3 ps; loop +176.1 ps
signoff-2,47dc714,searcher,sign-off,43.5,0.0,9.8,0,0,22978,9127,every check passes; recorded in runs/signoff.csv; IR 0.35%; skew 54.7 ps
route-2,64a570e,top,final,40.4,0.0,-36.5,0,0,,92954,first routed top; one ECO round; hold at FF; flow report
signoff-3,6779734,top,sign-off,27.6,0.0,0.4,0,0,18103,92954,SIGNOFF FAIL: IR 19.3% (no vias to the blocks' M6 pins); test_mode slew 2.5 ns; port skew 87.5 ps; clock slew 112.7 ps at TT; DRC and LVS pass; own skew 125.9 ps at SS
clean-1,64a570e,all,make signoff,27.7,0.0,-36.5,0,0,93488,,MAKE SIGNOFF FAIL after 8998 s: tile and searcher SIGNOFF PASS; top FAIL (hold -36.5 ps at FF; IR 19.3%); own scripts fail scan shift (top compile), flat timing, skew 127.2 ps
signoff-4,576503f,top,sign-off,4.8,0.0,-13.1,0,0,18010,92954,SIGNOFF FAIL: hold -13.1 ps at SS on one scan path; 22 pins over 320 ps slew; port skew 55.7 ps; IR 19.2% (tool: block power on one M1 node); DRC and LVS pass; own skew 93.2 ps SS; flat timing fails on the same hold
clean-2,e535c9e,all,make signoff (unfinished),4.8,0.0,-13.1,0,,,,tile and searcher SIGNOFF PASS; top flow stages equal to signoff-4; top sign-off and own scripts stopped for the landing
own-ir-1,7a7f05b,top,sign-off,,,,,,,,own top IR check on signoff-4: 19.5% VDD and 20.7% VSS against 2.0%; blocks drawn through their pins and vias; 8.1% with a feed on every M7 strap
own-2,9f5204a,all,sign-off (own flat timing),4.8,0.0,-13.1,,,,,flat timing on signoff-4 equals the sign-off timing in both modes at SS and FF: shift hold -13.1 ps (was +21.5 with 9033 gated registers unclocked); func FF setup 265.9; 239 unloaded drivers without parasitics; clock skew 93.2 ps SS unchanged
eco-1,e352bbd,tile-eco,sign-off,97.4,0.0,10.6,,0,13265,6533,fade-to-zero ECO on the signoff-2 tile: SIGNOFF PASS; 144 cells added and 9 removed; none moved; loop slack +97.4 ps
eco-1,f1d8799,top-eco,sign-off (partial),4.8,,-13.1,,,,,signoff-4 top with the revision's tile views; lock frozen macros pass; slack clocks electrical equal signoff-4; levels not matched outside build/
closure-1,a883b24,top,detailed route,-17.2,-33.1,-49.8,0,,,,planned clock tree at 425 ps SS; a chain round tile 2 and a cloned region root; tie fanout 482 ps slew; stopped before the ECO stage
closure-2,b686ea9,top,clock tree,18.3,0.0,9.9,,,,,M7 pairs every 5.4 um (own IR about 1% with a 10.8 um M8 mesh); channel chains; two-corner pads 389.7-422.9 ps SS and 236.7-264.0 ps FF; stopped in detailed route
closure-3,a7829c1,top,sign-off,5.8,0.0,4.8,0,0,15987,92954,SIGNOFF FAIL: grid (142 repeater supply pins on no net); slack and clocks pass under stale pending rows; 2 slew pins at 334.7 ps; own flat timing and skew pass (50.1 ps SS)
closure-4,5948a1c,top,sign-off,7.7,0.0,4.2,0,,,92954,grid slack and clocks pass; 3 slew pins at 337.0 ps; command IR 2.71% (tool); own top IR 0.97% VDD 0.89% VSS
clean-3,292e3bd,all,make signoff (both revisions),3.7,0.0,3.7,0,0,91486,,tile searcher tile-eco SIGNOFF PASS; top and top-eco FAIL (repeater supply pins mended in 5948a1c; stale pending rows; 3 slew pins; mutants; IR tool row; record); base own scripts fail only top IR on the same pins
release-1,292e3bd,tile searcher tile-eco,sign-off --release,,,,,,,,SIGNOFF PASS on all three; tops not run with --release (open rows)
closure-5,5c334d4,top,sign-off,37.1,0.0,4.9,0,0,15948,92954,view slew limits and ECO slew repair: electrical passes (0 pins over 320 ps; was 3 and 67 unseen at partition pins); command IR 2.71% (tool); 12/20 control mutants
clean-5,bc176f8,all,make signoff (both revisions),37.1,0.0,4.9,0,0,91446,,tile searcher tile-eco SIGNOFF PASS; top and top-eco SIGNOFF OPEN (mutants; IR tool row; record); top final DEF identical to closure-5; make handoff 54 views
mutants-2,04fe6e4,top,formal search (make survivors),,,,,,,,control survivors 96 98 101 proved without a port difference; 100 differs only at tile 0's average-bank write pins; 90 92 102 107 undecided after 2400 s; controls 3 29 93 104 differ
clean-6,0a9e8af,all,make signoff (both revisions),37.1,0.0,4.9,0,0,91446,,tile searcher tile-eco SIGNOFF PASS; top and top-eco SIGNOFF OPEN (mutants; IR tool row 2.71%; record); final DEFs identical to clean-5; own scripts pass both revisions; 2 h 47 min
clean-7,8c2ed89,all,make signoff (both revisions; new machine),37.1,0.0,4.9,0,0,91446,,tile searcher tile-eco SIGNOFF PASS; top and top-eco SIGNOFF OPEN (mutants; IR tool row 2.7061%; record); every figure as clean-6; own scripts pass both revisions; 2 h 53 min; handoff sums in runs/clean-7-handoff.sha256
mutants-2b,8c2ed89,top,formal search (make survivors --only 107,90 --seconds 7200),,,,,,,,107 and 90 undecided again after 7200 s
release-2,8c2ed89,all,sign-off --release,,,,,,,,tile searcher tile-eco SIGNOFF PASS; top and top-eco SIGNOFF FAIL on mutants ir record only (their pending rows)
sram-power-1,072864c,all,sign-off at the requirements' SRAM power on clean-7's databases,37.1,0.0,4.9,0,0,91446,,tile searcher tile-eco SIGNOFF PASS; top and top-eco SIGNOFF OPEN (mutants; record); top IR 0.7457% by the command and 0.36%/0.44% by the own check; tile 18.63 mW; searcher 13.35 mW; top 96.53 mW at TT
outline-1,0aef493,top,global route (TOP_OUTLINE=compact; trial outside make),-62.6,-97.4,-52.5,0,,,59932.9,arrangement B: die outline 62806.4 um2 (81.2% of release 1.1); lanes from tile 0 304 um; searcher branch 443.9 ps before pads; -5.0 ps at placement; not routed in detail
outline-2,b6a950f,top,global route (TOP_OUTLINE=compact; clk pin at 0.65 of the south edge; trial outside make),-0.4,-0.4,-19.0,0,,,59932.9,arrangement B: searcher and tile 0 branches 404.0 and 405.2 ps before pads; latency 446.8 ps at SS; misses left on the control port only
clean-8,892bc53,all,make signoff (both revisions; SRAM power as the requirements state it),37.1,0.0,4.9,0,0,91446,,tile searcher tile-eco SIGNOFF PASS; top and top-eco SIGNOFF OPEN (mutants; record); top IR 0.7457% by the command and 0.36%/0.44% by the own check; final DEFs and GDS identical to clean-7; own scripts and bench-fade-gates pass; 2 h 48 min; handoff sums in runs/clean-8-handoff.sha256
release-3,892bc53,all,sign-off --release on clean-8's build,,,,,,,,tile searcher tile-eco SIGNOFF PASS; top and top-eco SIGNOFF FAIL on mutants and record only (their pending rows); IR passes
outline-3,b6a950f,top,final (TOP_OUTLINE=compact; routed and three ECO rounds; trial outside make),-6.9,,4.7,,0,,59932.9,arrangement B routed with 0 router violations; clock latency 520.7 ps at SS against 372.2 released; worst path a control-port input to u_axil.ctl_rdata
outline-4,4867a20,top,"final (TOP_OUTLINE=compact; ctrl_clk regions, strip regions, slew ratio and routing keep-out; trial outside make; sign-off on a copy of the configuration)",-60.7,-966.2,1.1,0,0,16859,59932.9,sign-off 26 pass; fails slack (setup -60.7 ps u_framer.state to u_strip.sample_q: 86 ps of clock skew after the routed balance followed a ctrl_clk region routed 80 ps late) and mutants; clock slew 18.9 ps and pin slew pass (outline-3 failed both); IR 0.697%; outline 62806.4 um2
outline-5,49f3856,top,ECO round 1 balance (TOP_OUTLINE=compact; ctrl_clk chain through the logic column; trial outside make; not finished),-9.3,,-17.1,0,0,,59932.9,"detailed route 0 violations; routed groups 360.8-434.8 ps at SS (ctrl_clk region in the trace channel 400.6 ps against 522.3 in outline-4); 128 routed pads against 264; ECO rounds, final and sign-off not run"
reset-port-1,f054e87,top,bench (RTL before the control port fix; new cases),,,,,,,,resets and reset_release FAIL: ctl_awready/ctl_wready/ctl_arready high in the cycles after a core reset first seen at a control edge; the fix (core_open) passes every run
clean-9,494c58a,all,make signoff (both revisions; control port reset fix in the top),31.5,0.0,1.6,0,0,91477,,tile searcher tile-eco SIGNOFF PASS with release 1.2 layouts byte for byte; top and top-eco SIGNOFF OPEN (mutants; record); top laid out again: GR -60.4 ps repaired to +33.1 ps at detailed route; IR 0.7457% by the command and 0.85%/0.78% by the own check; own scripts and bench-fade-gates pass; 3 h 38 min; handoff sums in runs/clean-9-handoff.sha256
release-4,494c58a,all,sign-off --release on the build of clean-9,,,,,,,,tile searcher tile-eco SIGNOFF PASS; top SIGNOFF FAIL on mutants and record only; top-eco also on rtl under load (12 of 559 macro inputs after an optimised second read of the RTL) and on mutants and record only when run again alone
