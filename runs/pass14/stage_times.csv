stage,start_utc,wall_s,status
5_5_hold,2026-12-25T19:47:51Z,1302,0
5_5_hold,2026-12-25T20:10:51Z,1168,0
6_final,2026-12-25T20:30:21Z,106,0
6_1_merge,2026-12-25T20:32:29Z,22,0
6_2_seal_ring,2026-12-25T20:32:53Z,35,0
6_3_fill,2026-12-25T20:33:31Z,1024,0
final_parasitics,2026-12-25T20:51:21Z,515,0
signoff_record,2026-12-25T21:16:16Z,4453,0
clock_final_slow_1p08V_125C,2026-12-25T22:30:49Z,46,0
clock_final_typ_1p20V_25C,2026-12-25T22:31:34Z,46,0
clock_final_fast_1p32V_m40C,2026-12-25T22:31:35Z,47,0
own-check clock_final,2026-12-25T22:30:40Z,102,0
own-check flush NETLIST=build/flow/6_final.v CHAINS=build/flow/reports/scan_chains.txt,2026-12-25T22:32:22Z,164,0
own-check gated-flops GATED_NETLIST=build/flow/6_final.v,2026-12-25T22:35:06Z,5,0
own-check def-layers LAYERS_DEF=build/flow/6_final.def,2026-12-25T22:35:11Z,15,0
own-check utilisation UTILISATION_ODB=build/flow/6_final.odb,2026-12-25T22:35:26Z,5,0
own-check bank-enable,2026-12-25T22:35:31Z,26,0
own-check -j 3 power-runs,2026-12-25T22:35:57Z,1024,0
own-check power-ratio,2026-12-25T22:53:01Z,9,0
own-check ir-map,2026-12-25T22:53:10Z,5,0
own-check pin-check PIN_DEF=build/flow/6_final.def,2026-12-25T22:53:15Z,4,0
