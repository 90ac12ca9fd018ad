Probe-16a: tie cells and bank logic of the four turned SRAMs after global placement
===================================================================================

Question: why global placement leaves the tie cells of the turned SRAMs (R90 and R270: stations 0, 3, 6, 7) about 296 um from their pins (run pass-5, open since).
Databases: run pass-16's ``2_floorplan.odb``, ``3_1_global_place.odb`` and ``3_place.odb`` (``make signoff`` of ``dd422df``, empty build; the same stage inputs as pass-14).
Script: ``runs/probe16a/tie_offsets.tcl`` (``run_probe.sh``), one OpenROAD session a database, read only.
Outputs: ``runs/probe16a/out_fp_repair.txt`` (floorplan with the flow's ``repair_tie_fanout``), ``out_gp.txt`` (global placement), ``out_pl.txt`` (placement).

Figures
-------

SRAM size: 784.48 x 191.34 um unturned, so (784.48 - 191.34) / 2 = 296.57 um.
Pin centres come from the database (``dbITerm getAvgXY``, which applies the instance's transform).

.. list-table:: Tie cells against their SRAM pins, mean offset (tie centre - pin centre), um
   :header-rows: 1

   * - station, orientation
     - after ``repair_tie_fanout``
     - after global placement
     - after placement
   * - 0, R90
     - +0.96, +1.89
     - +295.25, -237.23
     - +293.97, -236.92
   * - 6, R90
     - +0.96, +1.89
     - +296.04, -296.11
     - +295.50, -296.36
   * - 3, R270
     - +0.96, +1.89
     - +97.84, -284.36
     - -72.91, -284.57
   * - 7, R270
     - +0.96, +1.89
     - +132.83, -311.09
     - +81.30, -334.64
   * - 1, 2 (R0); 4, 5 (MX)
     - +0.96, +1.89
     - within 3.3 um
     - within 49 um (legalised beside the bank strip)

.. list-table:: SRAM signal nets without a tie cell (140 a bank), mean half-perimeter of the pin centres, um
   :header-rows: 1

   * - station
     - 0 (R90)
     - 1 (R0)
     - 2 (R0)
     - 3 (R270)
     - 4 (MX)
     - 5 (MX)
     - 6 (R90)
     - 7 (R270)
   * - global placement
     - 568.5
     - 285.0
     - 106.2
     - 587.0
     - 147.9
     - 132.0
     - 640.1
     - 389.9
   * - placement
     - 365.4
     - 186.8
     - 46.0
     - 381.5
     - 109.7
     - 54.5
     - 398.7
     - 252.6

Examples after placement, station 0: ``A_DIN[5]`` (pin at y 422.5 um) is driven by buffer ``place21280`` at (850.6, 922.3) um; ``A_DOUT[31]`` (pin at y 722.1 um) loads ``bus_dout[31]_reg`` at y 430.9 um in the bank strip.

Cause
-----

* ``repair_tie_fanout`` places each tie cell beside its pin, 2.12 um at most, for every orientation. The offset arises in global placement.
* For R90, global placement moves the tie cells by (+296.04, -296.11) um where no core edge stops them: (+(W - H) / 2, -(W - H) / 2) with W = 784.48 um and H = 191.34 um. Station 0's y figure and the R270 x figures are smaller because the core edge and the SRAM columns stop the cells.
* The global placer's source in OpenROAD's public repository (``src/gpl/src/placerBase.cpp``, ``Pin::updateCoordi``) takes a pin's centre as the instance's lower left corner plus half the master's unturned width and height, plus the pin offset turned about the master's centre. For an instance turned by 90 or 270 degrees the lower left corner belongs to the turned outline, so each of its pins is seen at (+(W - H) / 2, -(W - H) / 2) from its place. That is the offset measured at station 6. The installed build's source was not read; its result matches.
* Standard cells are never turned by 90 degrees, so only the four turned SRAMs are affected.
* The bank logic of the turned SRAMs is pulled the same way. The place stage then clamps it into its bank strip, which keeps the shift along the pin edge: the turned banks' SRAM nets are 2 to 8 times longer than the unturned banks' after placement.

Effect on the layout
--------------------

* The turned banks' SRAM nets carry buffers (``place*``, ``wire*``) and long wires that the unturned banks do not need.
* Placement timing is met in the bank unit (+0.185 ns at the slow corner, ``place_wns_by_unit.rpt``, pass-16); the worst bank endpoints of pass-14's sign-off are in station 2 (R0). No miss of the signed layout is traced to this offset.

Not done
--------

* The flow is unchanged. A change in the place stage (each turned bank's cells, and its tie cells, moved by (-(W - H) / 2, +(W - H) / 2) before the strip clamp, or placed by their SRAM pins' positions along the edge) has not been tried; it changes the layout and needs a run of its own, judged at placement on the SRAM net lengths and timing.
* The offset is a fault of the placement tool. It is not in the sign-off command, so it has no pending row.
