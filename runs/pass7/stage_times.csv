stage,start_utc,wall_s,status
1_synth,2026-12-24T23:46:22Z,186,0
2_floorplan,2026-12-24T23:49:30Z,92,0
3_1_global_place,2026-12-24T23:51:09Z,1138,0
3_place,2026-12-25T00:10:10Z,499,0
4_1_scan,2026-12-25T00:18:38Z,14,0
4_1_tree,2026-12-25T00:18:54Z,87,0
4_2_balance,2026-12-25T00:20:23Z,229,0
4_cts,2026-12-25T00:24:14Z,227,0
5_1_grt,2026-12-25T00:28:03Z,850,0
5_2_route,2026-12-25T00:42:15Z,4469,0
route_parasitics,2026-12-25T01:56:47Z,607,0
5_3_eco,2026-12-25T02:06:57Z,5515,0
eco_parasitics,2026-12-25T03:38:55Z,575,0
5_4_eco,2026-12-25T05:31:30Z,6472,0
6_final,2026-12-25T07:19:27Z,164,0
6_1_merge,2026-12-25T07:22:36Z,22,0
6_2_seal_ring,2026-12-25T07:23:01Z,40,0
6_3_fill,2026-12-25T07:23:44Z,1074,0
final_parasitics,2026-12-25T07:41:49Z,536,0
clock_final_slow_1p08V_125C,2026-12-25T07:50:59Z,54,1
clock_final_typ_1p20V_25C,2026-12-25T07:51:01Z,55,0
clock_final_fast_1p32V_m40C,2026-12-25T07:51:57Z,86,0
own-check clock_final,2026-12-25T07:50:51Z,152,2
own-check flush NETLIST=build/flow/6_final.v CHAINS=build/flow/reports/scan_chains.txt,2026-12-25T07:53:23Z,176,0
own-check gated-flops GATED_NETLIST=build/flow/6_final.v,2026-12-25T07:56:19Z,6,0
own-check def-layers LAYERS_DEF=build/flow/6_final.def,2026-12-25T07:56:25Z,17,0
own-check utilisation UTILISATION_ODB=build/flow/6_final.odb,2026-12-25T07:56:42Z,5,0
own-check bank-enable,2026-12-25T07:56:47Z,27,0
own-check -j 3 power-runs,2026-12-25T07:57:14Z,1094,0
own-check power-ratio,2026-12-25T08:15:28Z,6,0
own-check ir-map,2026-12-25T08:15:34Z,6,0
own-check pin-check PIN_DEF=build/flow/6_final.def,2026-12-25T08:15:40Z,5,0
