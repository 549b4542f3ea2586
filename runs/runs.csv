run,stage,wns_ns,tns_ns,hold_ns,overflow,area_um2,utilization_pct,synth_cells,synth_area_um2,minutes_to_stage,note
queue-depth-32,synthesis,,,,,,,61813,479374,1.3,QUEUE_DEPTH 32 (first synthesis of the full RTL)
queue-depth-28,synthesis,,,,,,,54712,428582,1.3,QUEUE_DEPTH 28
queue-depth-24,synthesis,,,,,,,49049,382954,1.3,QUEUE_DEPTH 24 (chosen: nearest the planned 36000)
td-global,global (stopped),,,,,,,57041,453024,25+,timing-driven global placement stopped after 25 min
first-place,repair,-3.353,-1609.015,0.052,0.0997,2837652,51,57041,453024,38,ripple carries; repair_design with two corners took 30 min
first-place,detail,-3.387,-1739.309,0.053,0.0997,2837652,51,57041,453024,40,ECO room blockages made soft for the legalizer
kogge-stone,repair,-2.065,-157.193,0.054,0.0997,2872460,51,61813,479374,44,Kogge-Stone carries and a newer RTL
kogge-stone,detail,-2.115,-170.344,0.054,0.0997,2872460,51,61813,479374,44,
queue-cluster,repair,-1.787,-145.359,0.053,0.0989,2882870,52,62200,480704,40,queue registers held above the lane channel
queue-cluster,detail,-1.927,-167.805,0.053,0.0989,2882870,52,62200,480704,40,
placed-met,repair,-0.122,-0.190,0.051,0.0993,2732655,51,49677,386780,26.9,RTL of about 22:05 with the queue cluster
placed-met,detail,-0.192,-0.385,0.053,0.0993,2732655,51,49677,386780,27.1,
first-tree,cts,-0.029,-0.029,0.034,,2772876,52,49677,386780,29.6,automatic clusters; 56 delay cells ahead of early gates; macro clocks on register leaves
first-tree,route_global,-1.658,-157.735,-0.372,49536,2772876,52,49677,386780,31.3,overflow here is global-route overflow on met1 to met5 after five rounds; no repair after routing
frozen-place,repair,-0.033,-0.033,0.051,0.0991,2740298,51,50946,390994,26.8,RTL of commit 8575035 (final for this landing)
frozen-place,detail,-0.049,-0.049,0.053,0.0991,2740298,51,50946,390994,27.0,RTL of commit 8575035 (final for this landing)
spread-route,route_global,,,,43106,,,50946,390994,,density 0.35 with derates 0.45/0.35/0.10; overflow is the congestion report's sum
spread-route,route_global,,,,11979,,,50946,390994,,derates 0.15/0.10/0 on the same tree
first-route,cts,-0.882,-2.056,0.050,,,,50946,390994,,tree stage after repair; placement parasitics; only the rst_n bound and two paths near it miss
first-route,route_global,-1.862,-74.778,-0.069,1344,,,50946,390994,,global-route estimate with no repair after routing
first-route,route_detail,,,,,,,50946,390994,,78921 router violations after four rounds on 14 threads (148221 after the first)
pad-trial-x,detail,-3.617,-148.743,,,2828125,52,50946,390994,,cells padded 2 sites in global placement and 1 in legalization; HPWL 5.71 m against 4.66 m
pad-trial-x,cts,-0.063,-0.063,,,,,50946,390994,,tree of run clock-feed with gate feeders; placement parasitics
pad-trial-x,route_global,-1.181,-92.331,-0.071,3174,,,50946,390994,,derates 0.15/0.10/0; wire length 9.22 m
pad-trial-x,route_detail,,,,,,,50946,390994,,router violations by round 114622 73661 69939 31044 18386 13874 12567 11222; stopped after eight rounds on 7 threads
pad-trial-v2,cts,0.030,0.000,,,,,50946,390994,,placement of run first-route with the tree of run clock-feed
pad-trial-v2,route_global,-2.865,-199.576,-0.425,9109,,,50946,390994,,derates 0.30/0.25/0.10/0.05; wire length 8.24 m; detailed routing stopped in its first round
pad-route,cts,-0.132,-0.132,,,,,50938,390994,,padding 2/1 and queue box at 65%; tree with gate feeders; placement parasitics
pad-route,route_global,-1.401,-85.978,-0.065,5207,,,50938,390994,,derates 0.15/0.10/0
pad-route,route_detail,,,,,,,50938,390994,,router violations by round 81669 77573 37778 25044 22713 21393 19324 on 14 threads
pc,route_global,,,,1195,,,50938,390994,,as pad-route with the narrow channels blocked softly over their whole length; detailed routing stopped in its first round
lo,route_global (trial),,,,1131,,,50938,390994,,blocked channels and pin-face strips; unrepaired global placement at 0.35; derates 0.15/0.10 (old floorplan 3176)
ta,route_global (trial),,,,23231,,,50938,390994,76,as lo with derates 0.45/0.35/0.1/0.1/0.1
run3,route_global,-3.430,-208.292,-0.357,1623,,,50938,390994,,flow of b0cc0da; no repair on the overflowing route
run3,route_detail,,,,,,,50938,390994,72,router violations by round 118257 74666 71541 28611 19166 15857 14421 13627 12022 on 14 threads over 9 cores
run5,route_global,-2.011,-83.225,0.059,112,2910953,54,50946,390994,26,flow of 6e52524; repair on the global route (before repair -3.903 ns; 1099 to 161 slew pins); overflow after the incremental routes not counted
run5,route_detail,,,,,,,50946,390994,70,router violations by round 112926 70755 64005 21327 11219 8267 6935 5790 4615 3236 1597 845 on 14 threads
run5,signoff (trial5),-5.060,,-0.004,,,,50946,390994,,signoff of the route stage's final database in a scratch configuration; SIGNOFF OPEN with 18 checks passed
run6,cts,0.058,0.000,,,,,50946,390994,,clock nets over 500 um buffered (143 buffers); 41 delay cells; placement parasitics
run6,route_global,-2.259,-31.171,0.068,144,,,50946,390994,26,before repair -2.958 ns; 32 congested gcells; global-route wire length 10.05 m; lane-to-select skew 0.546 ns
run6,route_detail,,,,,,,50946,390994,87,router violations by round 111831 68751 64223 20467 10077 6971 5834 4969 4116 3024 1494 908 on 14 threads
run6,signoff,-4.540,,0.005,,771346,54,50946,390994,,SIGNOFF OPEN with 22 checks passed; route repair's extraction had rewritten the wires (2191 m3.6 results); fixed in d631406
run7,route_global,-2.259,-31.171,0.068,144,,,50946,390994,25,met5 blocked outside the strap ends; every figure equals run6's
run7,route_detail,,,,,,,50946,390994,,router violations by round 111975 69485 64685 19815 on 12 threads; stopped after four rounds in favour of run8
run8,route_global,-1.252,-9.675,0.100,129,,,50946,390994,28,2796 cells in run6's three violation boxes spread with three sites of padding; before repair -3.710 ns; 32 congested gcells; global-route wire length 10.07 m
run8,route_detail,,,,,,,50946,390994,90,router violations by round 113493 69566 64042 20652 12421 8805 6818 5518 4081 3169 1326 1022 on 12 threads
run8,signoff,-3.243,,0.035,,770838,54,50946,390994,,SIGNOFF OPEN with 22 checks passed (mcs_eco: 23 passed; setup -3.758 ns); both abstracts accepted
run9,route_global,-1.252,-9.675,0.100,129,,,50946,390994,33,rebuild from commit 4354966's tree stage; every figure equals run8's
run9,route_detail,,,,,,,50946,390994,85,router violations by round equal to run8's (113493 ... 1326 1022) on 12 threads
run9,route_repair,-5.063,-194.746,0.030,,,,50946,390994,64,repair on the unconverged route (flow extraction): before -2.637 ns; 983 cells resized and 34 buffers added; 2764 nets rerouted; router violations 29694 ... 845 632
run9,signoff,-6.731,,0.032,,774744,,50946,390994,,SIGNOFF OPEN with 22 checks passed; 589 router violations; not adopted (commit 0adca2c)
eco-r8c,signoff,-3.733,,,,,,50946,390994,,mcs_eco on run8's base with the ECO of commit 5272f41; SIGNOFF OPEN with 24 checks passed; no seek-copy dout pin over 27.56 fF (worst 24.90 fF); 146 instances (116 by sign-off's count)
run10,detail,-1.216,-42.623,,,2815806,52,50946,390994,42,flow of 5718b02: one site of global padding and density 0.45 (placement trials P0 to P5); run5's placement read -3.338 ns here
run10,cts,-0.248,-0.293,,,,,50946,390994,,clock skew at ss 1.451 ns over all sinks (run6 1.782 ns); placement parasitics
run10,route_global,-0.878,-2.267,0.072,345,,,50946,390994,30,before repair -2.243 ns; 234 congested gcells at x 1400 to 1500 um between EM1 and SP0; global-route wire length 8.96 m (run8 10.07 m)
run10,route_detail,,,,,,,50946,390994,70,router violations by round 128785 93531 89891 44633 32501 26697 on 12 threads; stopped after six rounds; not adopted
G1,route_global (trial),,,,3045,,,50946,390994,,run10's tree with met1 0.35 and met2 0.25; 2199 congested gcells
ecot3,signoff,-3.915,,,,,,50946,390994,,mcs_eco on run8's base with the select chain of commit 340cdb5; SIGNOFF OPEN with 24 checks passed; worst seek-copy dout 25.36 fF; 118 cells added by sign-off's count; no capacitance miss of the ECO's own
L2,cts (trial),,,,,,,50946,390994,,leaf buffers on clock nets spanning over 200 um on run6's tree: 1612 clkbuf_8; 20 clock pins over 150 ps at tt against 1234; skew 2.244 ns against 1.782 ns
run11,cts,-0.563,-2.852,,,,,50946,390994,,branch leaf-clock (b964ef8): 1510 leaf buffers on gated nets; 24 clock pins over 150 ps at tt against 1234; skew 2.615 ns; not merged
run11,route_global,-1.856,-39.710,0.087,325,,,50946,390994,30,branch leaf-clock: before repair -3.942 ns; 33 congested gcells; global-route wire length 10.21 m; not routed in detail
run11,route_detail,,,,,,,50946,390994,144,branch leaf-clock: router violations by round 116925 71505 67118 23498 14232 10354 8334 7576 5752 4506 2520 1835 on 12 threads beside other runs; flow extraction setup -3.149 ns; not signed off
A1,route_detail (trial),,,,,,,50946,390994,,antenna repair (5 iterations; margin 30) on run8's route: 8907 diodes and 520 jumpers; the router's first round then read 92190 violations; stopped
A2,route_global (trial),,,,,,,50946,390994,35,antenna repair (1 iteration; margin 10) on the global route of run8's tree: 2203 diodes; its incremental route stopped with GRT-0232
L3,cts (trial),-0.033,-0.042,,,,,50946,390994,,register root and first trunk split off; leaf copies on gated nets over 200 um; free/gated mean 4.162/4.552 ns; 45 clock pins over 150 ps at tt
L5,cts (trial),0.047,0.000,,,,,50946,390994,,leaf copies only (main's tree otherwise): free/gated mean 4.590/4.860 ns; skew 2.216 ns; 35 clock pins over 150 ps at tt
run12,cts,-0.033,-0.042,,,,,50946,390994,,branch run12 (4bf7c44): as trial L3; 1147 leaf copies; skew 1.881 ns; 45 clock pins over 150 ps at tt
run12,route_global,-2.565,-31.549,0.086,121,,,50946,390994,75,slew repair 30% under the limit (4463 cells resized; 1092 buffers); before repair -3.980 ns; 20 congested gcells; global-route wire length 10.10 m
run12,route_detail,,,,,,,50946,390994,78,router violations by round 110456 67653 62482 19149 10690 7211 5274 4183 3330 2505 1084 624 on 12 threads
run12,signoff,-4.927,,0.038,,833778,,50946,390994,,SIGNOFF OPEN with 22 checks passed; 595 router violations; 88 slew and 6 capacitance pins; clock-pin slew 311 ps; rst_n recovery met; not merged
run13,route_global,-2.198,-28.418,0.100,119,,,50946,390994,52,branch leaf-copies (70f499c): tree as trial L5; slew repair 30% under the limit (4461 cells resized; 1049 buffers); before repair -3.506 ns; 25 congested gcells; global-route wire length 10.16 m
run13,route_detail,,,,,,,50946,390994,91,router violations by round 115727 70711 65146 23441 14724 11298 9194 7693 6524 5490 2602 2061 on 12 threads; the first start was stopped in its first round by the session's end and the stage run again from the global route
run13,signoff,-4.012,,-0.054,,832450,,50946,390994,,SIGNOFF OPEN with 22 checks passed; 1934 router violations; 81 slew and 5 capacitance pins; clock-pin slew 611 ps (47 pins); rst_n recovery -0.161 ns; hold -0.054 ns at tt; not adopted
run14,route_global,-1.841,-15.916,0.100,119,,,50946,390994,73,branch useful-skew (b125ea6): run13's tree; useful skew on the select (19 registers on 10 chains; 22 delay cells) after setup repair; before repair -3.506 ns; 25 congested gcells; global-route wire length 10.16 m
run14,route_detail,,,,,,,50946,390994,79,router violations by round 114841 69996 65217 22904 13641 9726 7979 6976 5763 4777 2409 1477 on 12 threads
run14,signoff,-3.735,,-0.034,,832755,,50946,390994,,SIGNOFF OPEN with 22 checks passed; 1392 router violations; 77 slew and 8 capacitance pins; clock-pin slew 591 ps (56 pins); rst_n recovery -0.169 ns; hold -0.034 ns at tt; not adopted
run15,route_global,-0.500,-3.681,0.100,129,,,50946,390994,19,branch skew-on-run8 (4d1fe6a): run8's tree; useful skew in three passes after setup repair (7 registers; 11 delay cells); before repair -3.710 ns; 32 congested gcells; global-route wire length 10.07 m; not routed in detail
run15,route_detail,,,,,,,50946,390994,63,router violations by round 112961 70506 63729 21223 11566 8048 6236 5236 3988 2873 1397 799 on 12 threads; route repair's extraction -1.642 ns
run15,signoff,-2.282,,0.039,,770982,54,50946,390994,,SIGNOFF OPEN with 22 checks passed; 755 router violations; 890 slew and 9 capacitance pins; clock-pin slew 724 ps (1603 pins); rst_n recovery -0.080 ns; adopted (main's flow from the merge of skew-on-run8)
run15-eco,eco,-5.014,,0.033,,,,50946,390994,,mcs_eco on run15's base (branch skew-on-run8): SIGNOFF OPEN with 23 checks passed; 866 router violations; net778 routed again from 705 to 4278 um (wire779/X 882 fF); not adopted
run16,route_global,-1.785,-19.432,0.055,184,,,50946,390994,43,branch cap-scale (0cdecd0): run15's tree; estimate's layer capacitance scaled by 1.25; before repair -4.858 ns with 3721 slew and 70 capacitance violations; useful skew 29 cells; 36 congested gcells; global-route wire length 10.07 m
run16,route_detail,,,,,,,50946,390994,66,router violations by round 114170 68893 64815 22284 12588 8832 7127 5822 4534 3412 1398 1052 on 12 threads over 9 cores; route repair's extraction -1.693 ns with 73 slew and 1 capacitance violations
run16,signoff,-2.053,,0.049,,792322,54,50946,390994,,SIGNOFF OPEN with 22 checks passed; 996 router violations; 130 slew and 1 capacitance pins; clock-pin slew 742 ps (1580 pins); shift port spread 1.922 ns; rst_n recovery -0.074 ns; adopted
run16-eco,eco,-2.070,,0.051,,,,50946,390994,,mcs_eco on run16's base with the base's derates (branch cap-scale): SIGNOFF OPEN with 23 checks passed; 1081 router violations; 2 dout pins over 27.56 fF; not adopted
run17,eco,-2.153,,0.050,,793572,,50946,390994,,mcs_eco on run16's base without derates (branch eco-derate 398dd76): SIGNOFF OPEN with 23 checks passed; 1124 router violations; 117 instances added; no dout pin over 27.56 fF (26.57 fF); adopted
run18,route_global,-1.953,-35.529,0.052,191,,,50946,390994,37,branch skew-cap (f8fa9c6): run16's tree with the reset nets kept from the tree stage's repair; useful skew held within 0.95 ns of the mean (14 cells; 3 registers held); before repair -4.381 ns; 33 congested gcells; global-route wire length 10.08 m
run18,route_detail,,,,,,,50946,390994,60,router violations by round 114665 69268 65171 20759 12448 8819 7287 6414 5093 3768 1858 1247 on 12 threads beside two ECO runs; route repair's extraction -2.172 ns
run18,signoff,-2.982,,0.015,,792982,54,50946,390994,,SIGNOFF OPEN with 22 checks passed; rst_n recovery met (+0.063 ns); 1155 router violations; 166 slew pins; clock-pin slew 1158 ps; port spread func 0.535 and shift 1.472 ns; not adopted
run19,route_global,-1.813,-29.777,0.052,191,,,50946,390994,40,branch mouth-derate (3c8701a): run16's placement and tree; reset ports' nets kept from the tree stage's repair; before repair -4.381 ns; 33 congested gcells; global-route wire length 10.08 m
run19,route_detail,,,,,,,50946,390994,78,router violations by round 116060 69345 64614 21689 13224 10076 8468 7128 5812 4361 2116 1352 on 12 threads over 8 cores; 1126 at the EM0/EM1 mouth; route repair's extraction -1.786 ns
run19,signoff,-2.458,,,,,,50946,390994,,stopped after 24 checks (no DRC); rst_n recovery met; 1268 router violations; 1472 antenna nets; 87 LVS shorts; clock-pin slew 1119.7 ps; not adopted
run20,place_detail,-3.483,-210.267,,,2845194,53,50946,390994,,branch mouth-thin (40d255c): the EM0/EM1 mouth held to 20% of the placement density; HPWL 6.82 m
run20,route_global,-2.483,-33.371,0.032,116,,,50946,390994,46,before repair -4.628 ns with 3201 slew and 84 capacitance violations; 12 congested gcells; global-route wire length 10.12 m; 2015 cells in the spread boxes
run20,route_detail,,,,,,,50946,390994,72,router violations by round 111222 66931 61258 18051 8852 6011 4295 3556 2637 1705 687 192 on 12 threads over 6 cores; 57 at the EM0/EM1 mouth; route repair's extraction -2.271 ns and hold -0.087 ns
run20,signoff,-2.613,,0.023,,796697,,50946,390994,,SIGNOFF OPEN with 22 checks passed; 180 router violations; 34 DRC; 33 LVS shorts; 1421 antenna nets; rst_n func recovery met; shift removal of rst_n -0.304 ns; clock-pin slew 1098 ps; adopted
run20-eco,eco,-3.568,-99.14,0.022,,797949,,50946,390994,28,mcs_eco on run20's base: SIGNOFF OPEN with 23 checks passed; 118 instances added and 0 moved; the ECO's route left 202 router violations on its 510 nets; sign-off 369 router violations; 272 slew and 7 capacitance pins; 3 seek-copy dout pins over 27.56 fF (33.61 fF); adopted with its base
run21,route_box,,,,,,,50946,390994,17,branch route-more (67968d1): one further routing call on run20's routed database; router violations by round 192 192 192 179 166 166 142 139 135 117 107 90; a second call (commit 8138b39) went from 90 to 178
run21,signoff,-2.613,,0.023,,796697,,50946,390994,,SIGNOFF OPEN with 22 checks passed; 84 router violations; 10 DRC; 12 LVS shorts; 1421 antenna nets; timing as run20; adopted
run21-eco,eco,-3.577,-96.22,0.022,,,,50946,390994,28,mcs_eco on run21's base: SIGNOFF OPEN with 23 checks passed; 124 instances added and 0 moved; the ECO's route left 350 router violations on its 510 nets; sign-off 402 router violations; 31 DRC; 78 LVS shorts; 279 slew and 7 capacitance pins; 1 seek-copy dout pin over 27.56 fF (30.44 fF); adopted with its base
run22,route_global,-0.910,-8.322,0.045,0,,,49674,386249,23,main at 65c335f from synthesis on a new machine (RTL of 55f633c): before repair -3.355 ns with 2349 slew and 58 capacitance violations; no overflow; global-route wire length 9.27 m; worst path u_select.transfer_q to u_seek_table.u_copy0.u_macro/addr1[0]
run22,route_detail,,,,,,,49674,386249,115,sixteen rounds on 12 threads: router violations by round 104307 64072 59836 15389 7032 4531 3304 2473 1840 1377 581 297 201 188 186 161 and 157 in the report
run22,route_box,,,,,,,49674,386249,57,one further routing call of sixteen rounds: 158 158 158 156 156 156 150 150 150 150 109 106 106 106 106 81; routed wire 7.95 m
run22,signoff,-0.430,-1.085,-0.021,,,,49674,386249,,SIGNOFF OPEN with 22 checks passed; 77 router violations; 6 DRC; 17 LVS shorts; 1297 antenna nets; register paths -0.175 ns; worst the rst_n bypass bound; shift removal of rst_n -0.091 ns; clock-pin slew 302 ps; port spread 0.622 / 0.802 ns; 58 slew and 1 capacitance pins; adopted
run22-eco,eco,-0.437,-2.18,-0.073,,,,49867,,47,mcs_eco on run22's base (ECO stage of a2ee942): SIGNOFF OPEN with 23 checks passed; 106 instances added (141 with 35 diodes) and 0 moved; the ECO's first route left 109 router violations on its 480 nets; sign-off 157 router violations; 15 DRC; 52 LVS shorts; 91 slew and 1 capacitance pins; R8 holds (worst dout 25.41 fF); adopted with its base
run23,route_hold,-0.451,-1.072,0.036,,,,49674,386249,13,main at 3f8c1dd on run22's routed database: extraction at each flow corner with the kit's rules; 2 endpoints under the 20 ps hold margin (entry_home[186]/SCD at -0.021 ns; entry_home[139]/D at +0.016 ns); 2 dlygate4sd1_1; held routes of 13 19 and 24 nets left 7 9 and 1 router violations; the last kept
run23,signoff,-0.430,-1.09,0.036,,,,49674,386249,,SIGNOFF OPEN with 22 checks passed; hold met in func and shift at every corner (+0.187 ss +0.054 tt +0.036 ff); 77 router violations; 6 DRC; 17 LVS shorts; 1296 antenna nets; register paths -0.173 ns; worst the rst_n bypass bound; shift removal of rst_n -0.091 ns; clock-pin slew 302 ps (1661 pins); 58 slew and 1 capacitance pins; adopted
run23-eco,eco,-0.920,-3.915,0.029,,,,49867,,44,mcs_eco on run23's base (ECO stage of 3f8c1dd): SIGNOFF OPEN with 23 checks passed; hold met at every corner and mode (+0.029 ns ff); the ECO's hold pass found no endpoint under 20 ps; 110 instances added and 0 moved; its first route left 93 router violations on its 480 nets; sign-off 154 router violations; 13 DRC; 43 LVS shorts; 1278 antenna nets; setup -0.920 ns (lane 0 seek bit 8 through eco_seek_mux_0_8 at 167.7 fF); 87 slew and 1 capacitance pins; R8 holds (worst dout 24.68 fF); adopted with its base
run24,route_hold,-0.451,-1.096,0.036,,,,49674,386249,14,main at e4d3077 on run22's routed database: new cells placed where they free the fewest held wires and none of a clock tree's; widen rounds keep clock nets held; 2 dlygate4sd1_1 (hold_delay_1 frees no net; hold_delay_0 frees 2); held routes of 6 9 and 13 nets left 3 4 and 1 router violations; the last kept
run24,signoff,-0.430,-1.114,0.036,,,,49674,386249,,SIGNOFF OPEN with 22 checks passed; clock-pin slew 302 ps with 1655 pins over 150 ps (1661 in run23); hold met in func and shift at every corner (+0.187 ss +0.055 tt +0.036 ff); 77 router violations; 6 DRC; 17 LVS shorts; 1297 antenna nets; register paths -0.179 ns; worst the rst_n bypass bound; adopted
run24-eco,eco,-0.443,-1.789,0.035,,,,49867,,68,mcs_eco on run24's base (ECO stage of 7b27eb6): SIGNOFF OPEN with 22 checks passed (lock not applicable in the second checkout); lane-0 selects sized after the first route (5 to mux2_8; 1 to mux2_4); u_lane0.seek_q[8] -0.133 ns; worst the rst_n bypass bound at -0.443 ns; register paths -0.218 ns; 108 instances added and 0 moved; 166 router violations; 18 DRC; 46 LVS shorts; 1270 antenna nets; 69 slew and 0 capacitance pins; R8 holds (worst dout 25.94 fF on the kit's rules); adopted with its base
run25,route_global,-0.862,-17.872,-0.042,0,2915096,54,49674,386249,30,main at 42ac29f from synthesis on a new machine: repair_antennas on the global routes (diode_2; 5 iterations; 30% margin) took its count from 3086 to 19 with 3947 jumpers and 4334 diodes; before repair -3.355 ns with 2349 slew and 58 capacitance violations as in run22
run25,route_detail,,,,,,,49674,386249,216,sixteen rounds on 12 threads: router violations by round 115887 79896 74720 19820 8114 4843 3572 2906 2031 1738 528 320 274 214 156 152 and 152 in the report; 542 nets over the antenna ratio by check_antennas; GDS antenna check on its database streamed in a scratch folder: 1854 failing gates (1792 also over by check_antennas)
run25,route_box,,,,,,,49674,386249,54,further call on the detailed route's wires (a3858f0): router violations by round 152 152 152 150 150 146 146 146 146 146 143 129 98 97 97 97 9; at 42ac29f the same call after 2269 diodes stopped with DRT-1231 in its sixth round at 1794
run25,route_repair,-0.459,-7.111,-0.235,,,,49674,386249,2,extraction of the route-box database: register paths -0.448 ns (candidate_kind[41] to offer_index[0]); 499 slew and 2 capacitance pins; 9 router violations so the route passes through
run25,route_clean,,,,,,,49674,386249,15,held routes of the 14 nets that the 9 violations cite then 19 and 27 left 11 each time so the input stands
run25,route_hold,-0.458,-2.323,0.024,,,,49674,386249,28,23 dlygate4sd1_1 (worst endpoint entry_home[186]/SCD at -0.235 ns); 17 on held wires and none on a clock tree's; held routes of 81 98 and 108 nets left 23 16 and 6 router violations; the last kept; second pass found none under 20 ps
run25,signoff,-0.449,-2.378,0.023,,,,49666,,,SIGNOFF FAIL (the pending DRC row names the base's drc which now passes) with 22 checks passed; 10 router violations; 0 DRC; 7 LVS shorts; 543 antenna nets; register paths -0.266 ns; removal in shift -0.032 ns; hold met at every corner (+0.023 ff); 510 slew and 2 capacitance pins at ss; clock-pin slew 304 ps with 1744 pins over 150 ps; GDS antenna check 1784 failing gates all also over by check_antennas; not adopted (run24 stays adopted)
run25-eco,eco,-0.492,-7.446,0.023,,,,49867,,106,mcs_eco on run25's base (ECO stage of caf1cc2): SIGNOFF OPEN with 23 checks passed; worst u_select.transfer_q to u_lane0.prefetch_target_q[7] through base nets that its held routes routed again (net13421 408.8 fF; net1527 297.0 fF); reset bypass -0.446 ns; 119 instances added and 0 moved; 292 router violations; 23 DRC; 80 LVS shorts; 540 antenna nets; 580 slew and 1 capacitance pins; removal -0.029 ns; R8 holds (worst dout 25.70 fF); six diodes removed from clock wires and one dout buffer left on one; not adopted (run24 stays adopted)
run27,route_diodes,,,,0,,,49674,386249,8,main at 5f74038 from synthesis on a new machine: the first global route (9.27 m; no layer overflow; 3 gcells over on the 2D grid) and repair_antennas ahead of any repair: 3246 to 37 violations in ten iterations with 5358 diodes; 99 diodes on the clock trees' nets taken off
run27,route_global,,,,0,,,49674,386249,44,main at 56df8d6: before repair -3.680 ns with 3824 slew and 64 capacitance violations (run25 -3.355 ns; 2349; 58); setup repair ended at -2.183 ns (u_copy0 addr0[5]); rst_n path sized -0.876 to -0.839 ns (buf_6; mux2_2); 135 hold buffers; the first form (repair_antennas after the resizer) stopped with a segmentation fault
run27,route_antennas,-2.489,-352.518,0.017,0,,,49674,386249,3,main at 1330c45: the diode stage's diodes renamed first (the first form crashed in repair_antennas on their names); 2731 to 8 violations with 2568 diodes and 92 taken off the clock trees' nets; 212 slew and 4 capacitance violations; 7735 diodes in all (run25 4334); worst u_select.transfer_q to u_copy0 addr0[5]; detailed route not finished in the session
