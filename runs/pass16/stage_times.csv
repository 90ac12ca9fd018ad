stage,start_utc,wall_s,status
1_synth,2026-12-26T04:32:55Z,75,0
2_floorplan,2026-12-26T04:34:11Z,43,0
3_1_global_place,2026-12-26T04:34:57Z,388,0
3_place,2026-12-26T04:41:27Z,184,0
4_1_scan,2026-12-26T04:44:35Z,7,0
4_1_tree,2026-12-26T04:44:43Z,43,0
4_2_balance,2026-12-26T04:45:27Z,122,0
4_cts,2026-12-26T04:47:30Z,85,0
5_1_grt,2026-12-26T04:48:56Z,334,0
5_2_route,2026-12-26T04:54:31Z,1072,0
route_parasitics,2026-12-26T05:12:25Z,193,0
5_3_eco,2026-12-26T05:15:40Z,999,0
eco_parasitics,2026-12-26T05:32:21Z,185,0
5_4_eco,2026-12-26T05:35:28Z,1674,0
hold_parasitics,2026-12-26T06:03:24Z,198,0
5_5_hold,2026-12-26T06:06:44Z,709,0
6_final,2026-12-26T06:18:35Z,67,0
6_1_merge,2026-12-26T06:19:55Z,12,0
6_2_seal_ring,2026-12-26T06:20:08Z,18,0
6_3_fill,2026-12-26T06:20:28Z,452,0
final_parasitics,2026-12-26T06:28:07Z,188,0
clock_final_slow_1p08V_125C,2026-12-26T06:54:48Z,25,0
clock_final_typ_1p20V_25C,2026-12-26T06:55:08Z,27,0
clock_final_fast_1p32V_m40C,2026-12-26T06:55:13Z,26,0
own-check clock_final,2026-12-26T06:54:42Z,57,0
own-check flush NETLIST=build/flow/6_final.v CHAINS=build/flow/reports/scan_chains.txt,2026-12-26T06:55:39Z,91,0
own-check gated-flops GATED_NETLIST=build/flow/6_final.v,2026-12-26T06:57:10Z,3,0
own-check def-layers LAYERS_DEF=build/flow/6_final.def,2026-12-26T06:57:13Z,8,0
own-check utilisation UTILISATION_ODB=build/flow/6_final.odb,2026-12-26T06:57:21Z,4,0
own-check bank-enable,2026-12-26T06:57:25Z,16,0
own-check -j 3 power-runs,2026-12-26T06:57:41Z,554,0
own-check power-ratio,2026-12-26T07:06:55Z,5,0
own-check ir-map,2026-12-26T07:07:00Z,3,0
own-check pin-check PIN_DEF=build/flow/6_final.def,2026-12-26T07:07:03Z,3,0
signoff_record,2026-12-26T06:31:22Z,2876,0
