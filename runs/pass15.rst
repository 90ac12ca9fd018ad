Release run pass-15: make signoff of dd422df from an empty build, interrupted
============================================================================

Pass-15 is ``make signoff`` in a clean checkout of commit ``dd422df`` with an empty build folder.
It started at 00:52:54 UTC on 2026-12-26.
It was ended by a machine restart after fill, during the final extraction or the sign-off run that follows it; the time of the restart was not recorded.
Its build folder was lost with the machine; the figures below were read from its stage-time table and its databases before the restart.
It gives no verdict. Run pass-16 repeats it.

Stage wall times
----------------

From the build's ``flow/stage_times.csv``, written by ``scripts/stage_time.sh``.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - 1_synth
     - 148
   * - 2_floorplan
     - 88
   * - 3_1_global_place
     - 710
   * - 3_place
     - 333
   * - 4_1_scan
     - 10
   * - 4_1_tree
     - 69
   * - 4_2_balance
     - 207
   * - 4_cts
     - 146
   * - 5_1_grt
     - 614
   * - 5_2_route
     - 1,687
   * - route_parasitics
     - 322
   * - 5_3_eco
     - 1,610
   * - eco_parasitics
     - 312
   * - 5_4_eco
     - 2,788
   * - hold_parasitics
     - 329
   * - 5_5_hold
     - 1,102
   * - 6_final
     - 98
   * - 6_1_merge
     - 20
   * - 6_2_seal_ring
     - 34
   * - 6_3_fill
     - 765

Start to the end of fill: 11,390 s (3 h 10 min), with trial-15b beside it at 4 threads from ECO round 2 on.
The final extraction had started (about 04:03 UTC). Pass-14's final extraction took 515 s and its sign-off run 4,453 s; at those figures the whole run would have taken about 16,400 s (4 h 33 min).

Databases against pass-14
-------------------------

Compared by md5 sum with pass-14's build before the restart.

* Byte-identical: ``1_synth.v``, the databases of floorplan, placement, clock tree, global route, detailed route, both ECO rounds, hold stage and final stage, ``6_final.def`` and ``6_final.gds`` (md5 ``2fe2a5550ebf...``).
* The route stages' SPEF files differ only in their header lines.

So the stage inputs of ``dd422df`` rebuild pass-14's layout from an empty build, and pass-14's DRC extra verdict (PASS 3 of 3) applies to the same GDS bytes.
