stage,start_utc,wall_s,status
1_synth,2026-12-26T16:46:43Z,92,0
2_floorplan,2026-12-26T16:48:16Z,47,0
3_1_global_place,2026-12-26T16:49:06Z,661,0
3_place,2026-12-26T17:00:09Z,300,0
4_1_scan,2026-12-26T17:05:13Z,6,0
4_1_tree,2026-12-26T17:05:20Z,38,0
4_2_balance,2026-12-26T17:05:59Z,133,0
4_cts,2026-12-26T17:08:13Z,110,0
5_1_grt,2026-12-26T17:10:04Z,410,0
5_2_route,2026-12-26T17:16:56Z,1152,0
route_parasitics,2026-12-26T17:36:10Z,220,0
5_3_eco,2026-12-26T17:39:52Z,1045,0
eco_parasitics,2026-12-26T17:57:19Z,217,0
5_4_eco,2026-12-26T18:00:58Z,1826,0
hold_parasitics,2026-12-26T18:31:26Z,203,0
5_5_hold,2026-12-26T18:34:51Z,1280,0
6_final,2026-12-26T18:56:12Z,56,0
6_1_merge,2026-12-26T18:57:21Z,13,0
6_2_seal_ring,2026-12-26T18:57:35Z,22,0
5_6_final_eco,2026-12-26T19:04:22Z,1412,0
6_final,2026-12-26T19:27:56Z,65,0
6_1_merge,2026-12-26T19:29:14Z,14,0
6_2_seal_ring,2026-12-26T19:29:30Z,20,0
6_3_fill,2026-12-26T19:29:51Z,523,0
final_parasitics,2026-12-26T19:38:42Z,192,0
5_6_final_eco,2026-12-26T20:15:47Z,2614,0
6_final,2026-12-26T20:59:25Z,136,0
6_1_merge,2026-12-26T21:02:01Z,20,0
6_2_seal_ring,2026-12-26T21:02:24Z,31,0
6_3_fill,2026-12-26T21:02:58Z,811,0
final_parasitics,2026-12-26T21:16:42Z,243,0
clock_final_slow_1p08V_125C,2026-12-26T21:44:00Z,26,0
clock_final_typ_1p20V_25C,2026-12-26T21:44:24Z,28,0
clock_final_fast_1p32V_m40C,2026-12-26T21:44:26Z,28,0
own-check clock_final,2026-12-26T21:43:52Z,62,0
own-check flush NETLIST=build/flow/6_final.v CHAINS=build/flow/reports/scan_chains.txt,2026-12-26T21:44:54Z,100,0
own-check gated-flops GATED_NETLIST=build/flow/6_final.v,2026-12-26T21:46:34Z,4,0
own-check def-layers LAYERS_DEF=build/flow/6_final.def,2026-12-26T21:46:38Z,7,0
own-check utilisation UTILISATION_ODB=build/flow/6_final.odb,2026-12-26T21:46:45Z,3,0
own-check bank-enable,2026-12-26T21:46:48Z,15,0
own-check -j 3 power-runs,2026-12-26T21:47:03Z,579,0
own-check power-ratio,2026-12-26T21:56:42Z,4,0
own-check ir-map,2026-12-26T21:56:46Z,4,0
own-check pin-check PIN_DEF=build/flow/6_final.def,2026-12-26T21:56:50Z,3,0
signoff_record,2026-12-26T21:20:54Z,3535,0
