run,commit,stage,nsta,placed_cells,logic_cells_synth,core_um,utilisation_pct,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note,wall_s
trial-0,ecbead8,place,8,107222,90618,2147,56.5,-0.417,-28.05,not timed,0,not run,1477560,RTL before the reset terms in the clock-gate enables; global-route estimate without overflow,
trial-1,3136c46,place,8,107135,94869,2177,56.5,-0.481,-20.06,not timed,log not kept,not run,1476236,worst paths: engine estimate stage -0.481 ns; reset recovery at the bank pin registers -0.453 ns through ten buf_1 levels,
trial-2,3136c46+,repair,8,,94869,2177,,-12.685,,not timed,not run,not run,,"place.tcl with buf_1 and buf_2 barred in repair_design: -12.7 ns before timing repair, stopped and reverted",
trial-3,b1a4a22,place,8,107114,94869,2177,57.1,-0.216,-5.44,not timed,0,not run,1503798,"sg13g2_buf_1 barred for all placement repair; global placement of trial-1; worst: engine gain stage -0.216 ns, resampler accumulator -0.135 ns",
pass-1,f927f43,route,8,114377,94869,2177,60.9,-1.268,-103.1,-2.621,0,running at record time,1687122,signoff timing on 5_2_route (extracted max RC); 0 router violations after 9 iterations; antenna 83 to 0 nets in two rounds; ECO stage without rounds; GDS sealed and filled; drc lvs density still running when recorded,
pass-2,6ada6e9,eco,8,,94869,2177,61.8,-0.152,-1.746,-0.760,0,16,,ECO round 1 on sign-off's extraction of pass-1's routed database: 68 clock split buffers and 1861 new or resized cells; 1316 nets rerouted; router stopped at 16 Metal5 shorts; 1329 nets with partial parasitics at sign-off,
pass-3-wire-dry,f5594dd,eco dry run,8,,94869,2177,,-0.615,-19.33,0.050,not run,not run,,ECO repair only on pass-3's routed database with repair_design -max_wire_length 400: after setup repair -0.615 ns against -0.266 ns without the limit; dropped,
pass-3,98bf50d,eco,8,116263,94869,2177,61.8,-1.815,-132.8,-0.214,0,see signoff.csv,1727180,full rebuild from a clean checkout (stages to detailed route equal pass-1); ECO round 1 with guides for every repair net and antenna rounds after routing; every net routed and extracted; 0 antenna nets; setup miss through one 238 fF net (u_core.u_engine.syn_2014 to fanout3859); scan_in[3] hold the only hold miss,
pass-3-eco2-dry,b524441+,eco2 dry run,8,,94869,2177,,-0.282,-2.76,0.050,not run,not run,,second ECO round repair only on pass-3's ECO database and sign-off's SPEF of it: first line equals sign-off (-1.815 ns); after repair -0.282 ns (sample_count to resampler run_start); clock split fixed (diodes not counted as loads; new names),
pass-4,a6c987e,eco2,8,116459,94869,2177,61.8,-0.093,-0.691,0.030,0,main rules clean (see signoff.csv),1730671,ECO round 2 on sign-off's extraction of pass-3's round 1 (kept with make -o): 210 new or resized cells; 233 nets rerouted; one DRT-1231 retry; antenna rounds 27/2/0; electrical met; every hold met; SIGNOFF OPEN (routing top_layer and slack pending),
pass-4-eco3-dry,a6c987e,eco3 dry run,8,,94869,2177,,-0.052,-0.31,0.052,not run,not run,,third ECO round repair only on pass-4's final database and sign-off's SPEF of it: repair_design first -0.664 ns then repair_timing -0.052 ns; without repair_design repair_timing stops with RSZ-0074,
pass-5,350e0c5,synth,8,,95502,2388.96,,,,,,not run,,yosys; RTL of 350e0c5,216
pass-5,350e0c5,floorplan,8,,95502,2388.96,,,,,,not run,,"core 2388.96 um, die 3114.72 um; predicted 47.4% placed, 51.4% final",134
pass-5,350e0c5,global_place,8,,95502,2388.96,45.1,,,,,not run,,no repair buffers yet,202
pass-5,350e0c5,place,8,,95502,2388.96,,,,,,not run,,"stopped in the legaliser (DPL-0017, a tie cell in a bank strip); run twice",553;580
pass-5,be27ef5,place,8,107726,95502,2388.96,47.5,-0.518,-5.08,not timed,0,not run,,"tie cells out of the bank strips; placement parasitics, ideal clocks",940
pass-5,be27ef5,scan,8,,95502,2388.96,,,,,,not run,,,18
pass-5,be27ef5,tree,8,,95502,2388.96,,,,,,not run,,,101
pass-5,be27ef5,balance,8,,95502,2388.96,,,,,,not run,,829 leaf delay cells; latest sink 3.694 ns before balancing (placement parasitics),174
pass-5,be27ef5,cts,8,,95502,2388.96,,-0.780,-31.70,,,not run,,"clock after the tree, slow: insertion 3.679 ns (FAIL, 3.5), skew 0.485 ns; typical 2.608/0.474; fast 1.971/0.456",411
pass-5,be27ef5,global_route,8,,95502,2388.96,,-0.754,-40.35,-0.011,0,not run,,global-route parasitics; worst lane_control to bus_din in the engine,1552
pass-5,be27ef5,route,8,,95502,2388.96,,,,,0,0 after detailed routing,,"detailed route 45 min; antenna rounds 72, 8, 2 nets, four reroutes",6011
pass-5,be27ef5,route_parasitics,8,,95502,2388.96,,-1.993,-101.08,-2.496,,not run,,"sign-off's extraction, read by ECO round 1 after 60 rebuffer chain cells came out; hold misses are scan_in to first flops",522
pass-5,e59a6bd,eco (repair),8,,95502,2388.96,,-1.230,-73.15,0.050,,not run,,"estimate after repair, before routing: 2125 new, resized or moved cells; two earlier tries stopped (GRT-0703, EST-0104) after 324 s and 154 s; stage 91 min 30 s with two detailed routes (DRT-1231 once); 34 antenna nets left to round 2",5490
pass-6,9c6d70f,synth,8,,95924,2388.96,,,,,,not run,,yosys; RTL of 45d7346; clean checkout,194
pass-6,9c6d70f,floorplan,8,,95924,2388.96,,,,,,not run,,"core 2388.96 um, die 3114.72 um; predicted 47.5% placed, 51.5% final",115
pass-6,9c6d70f,global_place,8,,95924,2388.96,,,,,,not run,,not timing driven,252
pass-6,9c6d70f,place,8,108167,95924,2388.96,47.5,-0.634,-11.49,not timed,0,not run,,"placement parasitics, ideal clocks; worst residual[10] to bus_din[113]",681
pass-6,9c6d70f,scan,8,,95924,2388.96,,,,,,not run,,,12
pass-6,9c6d70f,tree,8,,95924,2388.96,,,,,,not run,,,69
pass-6,9c6d70f,balance,8,,95924,2388.96,,,,,,not run,,,137
pass-6,9c6d70f,cts,8,,95924,2388.96,,-0.845,-19.97,,,not run,,"after the tree's repair; worst residual[9] to bus_din[499]; clock after the tree, slow: insertion 3.602 ns (over 3.5), skew 0.507 ns",330
pass-6,9c6d70f,global_route,8,,95924,2388.96,,-1.306,-28.33,0.034,0,not run,,global-route parasitics; worst residual[9] to bus_din[114],1669
pass-6,9c6d70f,route,8,,95924,2388.96,,,,,0,0 after detailed routing,,"detailed route 39 min 49 s; no antenna reroute (100 nets left to ECO round 1)",2881
pass-6,9c6d70f,route_parasitics,8,,95924,2388.96,,-2.230,-149.83,-2.586,,not run,,"sign-off's extraction; its parasitics item fails on net9137 (partial parasitics, a net with many antenna diodes); first line of ECO round 1",463
pass-6,9c6d70f,eco (repair),8,,95924,2388.96,,-1.834,-65.24,0.050,,not run,,"estimate after repair; 1576 cells, 1422 nets rerouted; 119 antenna nets repaired before the reroute, 35 left to round 2; DRT-1231 once",4579
trial-pass6-gpl,86d1297,place,8,,95924,2388.96,48.0,-0.048,-0.12,not timed,0,not run,,"global placement timing driven (one reweighting at 64%), sg13g2_buf_1 out; on pass-6's floorplan, outside the flow's build folder",
pass-7,86d1297,synth,8,,95924,2388.96,,,,,,not run,,yosys; RTL of 45d7346; clean checkout; nice 10 beside pass-6,186
pass-7,86d1297,floorplan,8,,95924,2388.96,,,,,,not run,,as pass-6,92
pass-7,86d1297,global_place,8,,95924,2388.96,,,,,,not run,,"timing driven, one reweighting at 64% overflow; sg13g2_buf_1 out",1138
pass-7,86d1297,place,8,110523,95924,2388.96,48.0,-0.048,-0.12,not timed,0,not run,,"placement parasitics, ideal clocks; worst bus_din[176]",499
pass-7,86d1297,scan,8,,95924,2388.96,,,,,,not run,,,14
pass-7,86d1297,tree,8,,95924,2388.96,,,,,,not run,,,87
pass-7,86d1297,balance,8,,95924,2388.96,,,,,,not run,,"latest sink before balancing 3.880 ns (engine second-level gates), target 3.730 ns",229
pass-7,86d1297,cts,8,,95924,2388.96,,-0.107,-0.63,,,not run,,"after the tree's repair; clock after the tree, slow: insertion 3.804 ns (over 3.5), skew 0.441 ns",227
pass-7,86d1297,global_route,8,,95924,2388.96,,-0.613,-12.73,-0.141,0,not run,,global-route parasitics; worst residual[1] to bus_din[189]; hold -0.141 ns slow,850
nsta6,9c6d70f,floorplan,6,,,2177.28,,,,,,not run,,"NSTA=6: six SRAMs legal; die 2903.04 um; predicted 47.1% placed, 51.3% final",240
pass-6,9c6d70f,eco_parasitics,8,,95924,2388.96,,-3.087,-82.01,-0.102,,not run,,"sign-off's extraction of ECO round 1; first line of ECO round 2",577
pass-6,9c6d70f,eco2 (repair),8,,95924,2388.96,,-2.238,-70.00,0.051,,not run,,"estimate after repair; 185 cells, 228 nets rerouted; antenna rounds 25, 2, 0 nets; DRT-1231 once; beside pass-7",7828
pass-6,9c6d70f,final,8,117110,95924,2388.96,51.4,,,,,not run,,"utilisation own check run by hand: 51.4% (50 to 54%)",164
pass-7,86d1297,route,8,,95924,2388.96,,,,,0,0 after detailed routing,,"86 antenna nets left to ECO round 1; nice 10 beside pass-6",4469
pass-7,86d1297,route_parasitics,8,,95924,2388.96,,-1.017,-71.40,-2.698,,not run,,"sign-off's extraction; first line of ECO round 1",607
pass-7,86d1297,eco (repair),8,,95924,2388.96,,-0.555,-13.78,0.052,,not run,,"estimate after repair; two detailed routes (DRT-1231 once); nice 10",5515
pass-7,86d1297,eco_parasitics,8,,95924,2388.96,,-0.483,-11.27,-0.167,,not run,,"sign-off's extraction of ECO round 1; first line of ECO round 2 (repair then -0.542 ns estimate)",575
trial-8a,39124b5,grt,8,,95924,2388.96,,-0.098,-0.87,-0.119,,not run,,"pass-7's tree; residual branch advanced 0.30 ns, old delay steps; cts -0.331 ns; clock after the tree 3.804/0.761 ns; record runs/trial8.rst",915
trial-8b,39124b5,grt,8,,95924,2388.96,,-0.437,-6.66,-0.033,,not run,,"pass-7's global placement; bus_din registers snapped onto their D drivers and advance 0.30 ns; place -0.315 ns (bank reset recovery); record runs/trial8.rst",859
trial-8c,39124b5,grt,8,,95924,2388.96,,-0.652,-12.88,0.015,,not run,,"pass-7's global placement; bus_din snap alone; not kept; record runs/trial8.rst",720
trial-8d,39124b5,grt,8,,95924,2388.96,,-0.353,-4.39,0.048,,not run,,"pass-7's tree; advance 0.20 ns, finer delay step (buf_2); cts -0.016 ns; clock after the tree 3.813/0.389 ns; record runs/trial8.rst",686
trial-8e,f7bf300,grt,8,109903,95855,2388.96,48.1,-0.318,-5.94,0.019,,not run,1545678,"RTL change uncommitted: one residual copy per refresh lane; place -0.192 ns; not kept; nice 8 beside four jobs; record runs/trial8.rst",2741
trial-8f,fec35de,grt,8,,95924,2388.96,,-0.198,-1.51,-0.018,,not run,,"pass-7's tree; balance on Metal4's clock wire RC; cts -0.228 ns; clock after the tree on Metal4 RC 3.468/0.443 ns; continued as pass-9; record runs/trial8.rst",821
pass-8,f7bf300,grt,8,,95924,2388.96,,-0.394,-3.60,-0.033,0,not run,,"synthesis to tree from pass-7 by content stamp; residual branch 0.25 ns early, finer balance step; record runs/pass8.rst",757
pass-8,f7bf300,route_parasitics,8,,95924,2388.96,,-0.837,-56.17,-2.825,,not run,,"sign-off's extraction of the routed database (route stage 2282 s, 90 antenna nets left)",626
pass-8,f7bf300,eco (repair),8,,95924,2388.96,,-0.378,-3.67,0.052,,not run,,"estimate after repair; stopped during the round's detailed route (DRT-1231 three times); superseded by pass-9",
pass-7,86d1297,eco2,8,,95924,2388.96,,-0.542,-10.53,0.052,,not run,,"estimate after repair; resumed at 39124b5; DRT-1231 once; antenna rounds 26, 1, 0",6472
pass-7,86d1297,fill,8,,95924,2388.96,,,,,,,,"final 164 s, merge 22 s, seal ring 40 s, fill 1074 s",1074
pass-7,86d1297,final_parasitics,8,119189,95924,2388.96,51.8,,,,,,1755815,"sign-off's extraction of the final database; clock final slow 3.641/0.585 ns (insertion over), typ 2.334/0.374, fast 1.583/0.251",536
pass-7,39124b5,signoff,8,119189,95924,2388.96,51.8,-0.453,-9.10,met,0,PASS,1755815,"SIGNOFF OPEN: 28 pass; routing (tool row) and slack open; 64 setup endpoints; lvs 24/24; record runs/pass7.rst",6210
pass-9,fec35de,route_parasitics,8,,95924,2388.96,,-0.940,-56.28,-2.654,,not run,,"build continues trial-8f; route 3177 s, 76 antenna nets left; record runs/pass9.rst",604
pass-9,fec35de,eco (repair),8,,95924,2388.96,,-0.216,-2.09,0.051,,not run,,"estimate after repair; test-mode hold repair +0.032 to +0.051 ns; detailed route running at the record's commit",
pass-9,fec35de,eco (stopped),8,,95924,2388.96,,,,,,not run,,"ECO round 1 restarted at 11:41 UTC and stopped at 12:07 UTC during its detailed route; superseded by pass-10 on the same build",
trial-10a,6c9759e,eco (dry run),8,,95924,2388.96,,0.000,0.00,0.051,,not run,,"ECO round 1 dry run on pass-9's routed database: 24 weak drivers buffered, setup -0.216 to 0.000 ns; record runs/pass10.rst",
pass-10,6c9759e,eco (stopped),8,,95924,2388.96,,,,,,not run,,"ECO round 1 from 12:08 UTC; DRT-1231 once; stopped at 12:39 UTC in its detailed route; superseded by pass-11",
probe-11a,52487ea,eco (probe),8,,95924,2388.96,,,,,,not run,,"ECO round 1 on pass-9's routed database up to antenna repair: 2,602 nets without wire before repair_antennas, 148 after; record runs/pass11.rst",
pass-11,52487ea,eco,8,,95924,2388.96,,0.000,0.00,0.051,,not run,,"ECO round 1 2065 s (pass-7 5515 s): 24 weak drivers buffered, guide wires removed on 2524 nets; DR iteration 0 14,286 violations; extraction: 4 clock_double nets open; record runs/pass11.rst",2065
pass-11,52487ea,eco_parasitics,8,,95924,2388.96,,,,,,not run,,"sign-off parasitics FAIL: clk_trunk_0_out, clk_gate_tap_out, clk_spine_MX_1_out, clk_spine_R0_1_out partial; stopped at 13:31 UTC in ECO round 2",490
pass-12,b3658f7,eco,8,,95924,2388.96,,0.000,0.00,0.051,,not run,,"ECO round 1: 24 weak drivers buffered; 11 clock_double nets routed again; extraction PASS; record runs/pass12.rst",1814
pass-12,b3658f7,eco2,8,,95924,2388.96,,0.030,0.00,0.051,,not run,,"after round 1 on sign-off extraction -0.182 ns, TNS -0.40 ns; estimate after repair; antenna rounds 5, 1, 0; no DRT-1231",2940
pass-12,b3658f7,final_parasitics,8,,95924,2388.96,,,,,,not run,,"clock final slow 3.499/0.450 ns, typ 2.283/0.331, fast 1.577/0.255 (PASS); sign-off run stopped: final.v names starting with a digit",468
pass-7,39124b5,drc-extra,8,119189,95924,2388.96,51.8,,,,,PASS,1755815,"signoff run signoff/cric_extra.toml --only drc -j 3 on pass-7's final GDS: 3 of 3 items; 771 markers inside pad black boxes not counted; runs/pass7/drc_extra.txt",11110
pass-13,a7dbfc5,final_parasitics,8,119985,95924,2388.96,51.9,,,,,,1759640,"final stage renames 24 instances and 24 nets; clock final slow 3.499/0.450 ns, typ 2.283/0.331, fast 1.577/0.255 (PASS); own checks PASS; power ratios 7.0%/26.9%",598
pass-13,a7dbfc5,signoff,8,119985,95924,2388.96,51.9,0.030,0.00,-0.032,0,PASS,1759640,"SIGNOFF FAIL: 27 pass; rtl FAIL (896 registers not matched); slack open (hold shift/capture fast -0.032 ns at scan_in[2]); routing tool row; lvs 24/24; record runs/pass13.rst",5506
probe-13a,a7dbfc5,rtl (5_2_route),8,,95924,2388.96,,,,,,not run,,"signoff --only rtl alone on pass-9's routed database: PASS 7 of 7",688
probe-13b,a7dbfc5,rtl (5_3_eco),8,,95924,2388.96,,,,,,not run,,"signoff --only rtl alone on pass-12's ECO round 1 database (names prefixed): PASS 7 of 7",658
probe-13c,a7dbfc5,rtl (5_4_eco),8,,95924,2388.96,,,,,,not run,,"signoff --only rtl alone on pass-12's ECO round 2 database (names prefixed): PASS 7 of 7",526
probe-13d,a7dbfc5,rtl (6_final),8,119985,95924,2388.96,51.9,,,,,not run,1759640,"signoff --only rtl alone on pass-13's final database: PASS 7 of 7 (9,043 registers, 8,740 proved); the full sign-off run on the same netlist failed",514
probe-13e,a7dbfc5,rtl+mutants (6_final),8,119985,95924,2388.96,51.9,,,,,not run,1759640,"signoff --only rtl,mutants -j 8 on pass-13's final database: both PASS (rtl 7 of 7, 551 s)",551
probe-13f,a7dbfc5,signoff (6_final),8,119985,95924,2388.96,51.9,0.030,0.00,-0.032,0,PASS,1759640,"full sign-off run alone on pass-13's final database: SIGNOFF OPEN, 29 pass; rtl PASS 7 of 7; slack (hold -0.032 ns at scan_in[2]) and routing (tool row) open; record runs/pass13.rst",4784
pass-14a,61a55bc,5_5_hold,8,,95924,2388.96,,0.030,,0.050,,0,,"hold stage trial on pass-12's ECO round 2 database with sign-off's extraction of it (report label edit made after): 2 hold buffers, 16 cells changed, 36 nets routed, 0 violations, 0 antenna nets; hold fast -0.032 to +0.050 ns (estimate), 19 endpoints under 0.05 ns to 0; setup +0.030 ns unchanged",1302
hold-parasitics,61a55bc,hold_parasitics,8,,95924,2388.96,,,,,,,,"sign-off's extraction of pass-12's ECO round 2 database by the rule's command (signoff --only parasitics -D database=5_4_eco -j 4), run by hand before the rule was committed: PASS 3 of 3",444
pass-14,61a55bc,5_5_hold,8,,95924,2388.96,,0.030,,0.050,,0,,"hold stage in make signoff: 2 hold buffers, 16 cells changed, 36 nets routed, 0 violations, 0 antenna nets; hold fast -0.032 to +0.050 ns (estimate); same figures as pass-14a",1168
pass-14,22e0a70,final_parasitics,8,120002,95924,2388.96,51.9,,,,,,1759906,"final extraction PASS; clock final slow 3.499/0.450 ns, typ 2.283/0.331, fast 1.577/0.255 (PASS); own checks PASS; power ratios 7.0%/26.9%",515
pass-14,e769b17,signoff,8,120002,95924,2388.96,51.9,0.030,0.00,0.023,0,PASS,1759906,"SIGNOFF OPEN: 29 pass; open only routing (top_layer tool row); slack 57 of 57; rtl 7 of 7; drc 3/3; lvs 24/24; run alone; record runs/pass14.rst",4453
probe-14a,8dc4ac3,5_3_eco,8,,95924,2388.96,,0.000,0.00,0.051,,,,"ECO round 1 with flow/eco.tcl sourcing flow/eco_common.tcl, on pass-9's routed database and its extraction: 5_3_eco_unrouted.odb and 5_3_eco.odb byte-identical to pass-12's (md5), same report",1577
pass-14,e769b17,drc_extra,8,120002,95924,2388.96,51.9,,,,,PASS,1759906,"signoff cric_extra.toml --only drc -j 3 on pass-14's final GDS, nice 10: PASS 3 of 3",8634
probe-15a,dd422df,5_5_hold,8,,,,,0.030,,0.0309,,,,"hold stage sequence on pass-14 5_4_eco.odb with its extraction: A_DIN[37] 0.0309 ns on SPEF, 0.0803 ns after repair_timing -hold restored a buffer and left a 55.81 fF estimate on the Q net (SPEF 35.27 fF); 16 buffers kept, not 2; record runs/probe15a.rst",1800
trial-15b,d8abb1c,5_5_hold,8,,95924,2388.96,,0.030,0.00,0.034,,0,,"hold stage with the extraction read again after each repair, nominal layer RC, up to 3 rounds, on pass-14 5_4_eco.odb at 4 threads; then final and sign-off parasitics,slack: PASS 57 of 57; hold fast func 0.0469, shift/capture 0.0340 ns (pass-14 0.0233); 18 buffers; record runs/trial15b.rst",2701
pass-15,dd422df,6_3_fill,8,120002,95924,2388.96,51.9,,,,,,1759906,"make signoff from an empty build; ended by a machine restart during the final extraction or sign-off run; stages to fill 11,390 s; every database byte-identical to pass-14; no verdict; record runs/pass15.rst",11390
probe-16a,dd422df,3_place,8,,,,,,,,,,,"tie cells and bank logic of the turned SRAMs (stations 0, 3, 6, 7) after global placement: +296 um, -296 um from their pins; gpl places a turned instance's pins by half its unturned size; turned banks' SRAM nets 252 to 399 um mean half-perimeter after placement against 46 to 187 um; record runs/probe16a.rst",
trial-16b,beec968,3_place,8,110382,,,47.9,-0.048,-0.12,0.433,0,,1535621,"place stage: bank strips hold every cell on an SRAM net, turned banks placed back by 296.57 um, ties beside pins; on pass-16 global placement: SRAM net half-perimeters 251,316 -> 99,109 um, HPWL -9.3%, route estimate 8,830,202 -> 8,158,428 um, 2,224 repair buffers (2,365); bank worst +0.099 ns (+0.185); record runs/trial16b.rst",215
trial-16c,554d504,3_place,8,110373,,,48.0,-0.136,-1.08,,0,,1536902,"not taken: engine bus_din registers moved onto their first driving gate after global placement (on f983b38): clk-group setup -0.048 -> -0.026 ns but reset recovery -0.136 ns at 14 bank and bus registers (+0.099 in trial-16b); record runs/trial16c.rst",244
pass-16,dd422df,final_parasitics,8,120002,95924,2388.96,51.9,,,,,,1759906,"make signoff from an empty build, stages synthesis to final extraction; every stage 0.49 to 0.70 of pass-15 (new host); GDS md5 2fe2a5550ebf (pass-14, pass-15); clock final slow 3.499/0.450 ns, typ 2.283/0.331, fast 1.577/0.255 (PASS); record runs/pass16.rst",7048
pass-16,dd422df,signoff,8,120002,95924,2388.96,51.9,0.030,0.00,0.023,0,PASS,1759906,"SIGNOFF OPEN: 29 pass; open only routing (top_layer tool row); slack 57 of 57; rtl 7 of 7 alone; drc 3/3; lvs 24/24; own checks and views PASS; make signoff wall 9,986 s; record runs/pass16.rst",2876
trial-16d,22a9c1a,signoff,8,119862,95924,2388.96,51.8,0.0134,0.00,0.0364,0,PASS,1757500,"main flow (place change beec968, hold change d8abb1c) from pass-16 global placement through make signoff: SIGNOFF FAIL (clocks: slew 171.26 ps > 150 ps at one leaf pin, typical); own clock slow insertion 3.525 ns > 3.5 (skew 0.533); other own checks PASS; place change taken off main; record runs/trial16d.rst",3252
pass-17,77b0c7b,hold,8,,,2388.96,,-0.021,-0.03,0.051,0,,,"make signoff from an empty build to the hold stage (stage inputs unchanged through c1da2cd); hold stage on sign-off's extraction of ECO round 2: setup -0.021 ns (rs_req_reg), hold fast 0.042 to 0.051 ns, 2 hold buffers; sign-off clocks on ECO round 1's database FAIL 15/18 (232.17 ps at bus_addr[17]_reg/CLK); record runs/pass17.rst",7768
pass-17,8c88995,signoff,8,119664,,2388.96,51.8,-0.000672,0.00,0.0502,0,PASS,1756729,"continued from the final ECO stage (clock leaf repeater, sizing): SIGNOFF FAIL: 28 pass; slack 56/57 (setup func slow -0.000672 ns at rs_req_reg); routing open (tool row); clocks 18/18; drc 3/3; lvs 24/24; rtl 7/7; own checks PASS (clock slow 3.464/0.467 ns); scan_en capture hold fast +0.288 ns (probe-22a); record runs/pass17.rst",
pass-18,c1da2cd,signoff,8,119666,,2388.96,51.8,0.0537,0.00,0.0502,0,PASS,,"pass-17's build to the hold stage, make signoff continued at c1da2cd from the final ECO stage (clock leaf repeater, sizing, 2 weak drivers buffered): slack 57/57; clocks 18/18; drc 3/3; rtl 7/7; routing open (tool row); own checks PASS (clock slow 3.464/0.467 ns); lvs 24/24; SIGNOFF OPEN 29 pass, only routing tool row; make signoff exit 0; sign-off run 3,535 s; record runs/pass18.rst",
