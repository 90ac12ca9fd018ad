Hold stage estimate against sign-off at A_DIN[37] (probe-15a)
=============================================================

Probe-15a traces why pass-14's hold stage counted no fast-corner hold endpoint under its 0.05 ns margin after repair, while sign-off read +0.0233 ns at ``u_core.gen_station[2].u_bank.u_sram/A_DIN[37]`` on the final layout.
It ran on pass-14's build: ``5_4_eco.odb`` (the hold stage's input) and sign-off's extraction of it, with ``flow/hold_eco.tcl`` and ``flow/eco_common.tcl`` of ``dd422df`` (the same content as in pass-14).
Five OpenROAD sessions, 4 threads each, nice 10, peak 4.7 GB each; about 30 minutes in all.
Scripts in ``runs/probe15a/`` (``run_probe.sh`` names the build folders of that machine); the term table ``runs/probe15a/out_compare_table.md`` is written by ``compare_paths.py`` from the path reports.
Nothing in the flow was changed.

Path: ``sram_din[37]_reg/Q`` to ``hold24984`` (``sg13g2_dlygate4sd3_1``) to ``A_DIN[37]``, func mode, fast corner.

.. list-table::
   :header-rows: 1

   * - point
     - slack
     - Q net load
     - CLK to Q
     - data arrival
   * - one corner loaded, stage input and its extraction
     - 0.0309 ns
     - 39.98 fF
     - 0.1860 ns
     - 1.8558 ns
   * - three corners, first parasitics load (as the stage)
     - 0.0309 ns
     - 39.98 fF
     - 0.1860 ns
     - 1.8558 ns
   * - after fill removal, cell locks, incremental global route, second load
     - 0.0309 ns
     - 39.98 fF
     - 0.1860 ns
     - 1.8558 ns
   * - after ``repair_timing -hold``, func mode
     - 0.0803 ns
     - 60.52 fF
     - 0.2157 ns
     - 1.9051 ns
   * - parasitics loaded again after the repair
     - 0.0309 ns
     - 39.98 fF
     - 0.1860 ns
     - 1.8558 ns
   * - sign-off, final layout
     - 0.0233 ns
     - 36.57 fF
     - 0.1805 ns
     - 1.8482 ns

The clock side is the same at every point and equals sign-off's: A_CLK arrival 1.5208 ns, reconvergence pessimism -0.1292 ns, library hold 0.3833 ns, uncertainty 0.05 ns.

Cause
-----

* ``repair_timing -hold`` inserted a buffer (``hold27162``) after ``sram_din[37]_reg/Q`` and then restored the netlist (resizer journal trace).
* After the restore, net ``u_core.gen_station[2].u_bank.sram_din[37]`` carries a placement estimate, 55.81 fF of wire (its global route is 280.8 um), in place of the extracted 35.27 fF.
* With that load the stage read the path at 0.0803 ns and counted it repaired.
* The same restore happened at ``sram_din[53]_reg/D`` and ``sram_addr[6]_reg/D``: these are sign-off's other two fast-corner endpoints under 0.05 ns (0.0469 ns, 0.0491 ns).
* Setup did not cause the restores: worst setup slack stayed at +0.030 ns, above the 0 ns setup margin. The remaining condition in OpenROAD's RepairHold source is the driver's slew after the insertion against before it, above 1.20; before comes from the SPEF, after from an estimate. This was read in the public source, not traced in the installed binary.
* RSZ-0032 "Inserted 2 hold buffers" counts from the last restore; the stage kept 16 buffers (the stage report's 16 new or moved cells). Pass-14's record says 2 hold buffers; the correct count is 16.
* The last 0.0076 ns (0.0309 to 0.0233 ns) arose after the stage: the restore made the incremental router drop the net's wires (GRT-0304); it was routed again and took antenna diode ``ANTENNA_1113``; its load fell from 39.98 to 36.57 fF.
* Excluded: corner mixing (one corner and three corners give the same path); the order of estimate and SPEF read; fill removal, locks and incremental global route.

Candidate change to the hold stage (dry runs only, not applied)
---------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - change
     - dry-run result
   * - after each ``repair_timing -hold``: load sign-off's SPEF again, then placement estimates for the nets of new or resized cells
     - the stage reports 3 endpoints under 0.05 ns, sign-off's 3; a second repair on those parasitics restores all 3 buffers again
   * - as above, and layer RC at 1.0 of nominal in place of 1.25 in the hold stage
     - the buffer at ``A_DIN[37]`` is kept: the probe path reads 0.2725 ns; after a second repair 1 endpoint is left, ``sram_din[53]_reg/D`` at 0.0468 ns

The release flow keeps the hold stage of pass-14. The change needs a full layout run to judge it.
