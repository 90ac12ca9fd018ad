Engine bus write registers beside their drivers (trial-16c, not taken)
=====================================================================

Trial-16c judges a second place-stage change at placement, on top of ``f983b38`` (trial-16b's change).
Cause: after global placement the engine's bank-bus write registers (``u_engine.bus_din[*]_reg``) stand on the line between the refresh adders and the banks; ``bus_din[181]_reg`` of station 2 is 1,293 um from the gate that drives it, and the worst setup paths at placement (pass-16: -0.048 ns) and after global route (trial-16b: -0.348 ns) end at station 2's ``bus_din`` registers.
Change (``runs/trial16c/place_tcl.diff``): after the strips, each of the 512 registers, with the plain buffers before it, is moved onto the first gate that drives its D pin; the legaliser then places them.
Input: run pass-16's ``3_1_global_place.odb``. Run: ``flow/place.tcl`` at 8 threads on 4 cores, beside pass-16; 244 s.

.. list-table::
   :header-rows: 1

   * - figure at placement, slow corner, func
     - pass-16 (``dd422df``)
     - trial-16b (``f983b38``)
     - trial-16c
   * - worst setup, clk group
     - -0.048 ns (5 failing)
     - -0.048 ns (5 failing)
     - -0.026 ns
   * - worst reset recovery (asynchronous group)
     - +0.185 ns
     - +0.099 ns
     - -0.136 ns (bank ``sram_din`` and engine ``bus_din`` registers; 14 failing)
   * - HPWL after detailed placement
     - 6,451,488 um
     - 5,849,171 um
     - not read
   * - global route estimate, wirelength and demand
     - 8,830,202 um, 21.24%
     - 8,158,428 um, 19.25%
     - 8,210,008 um, 19.39%

Verdict: not taken. The data paths gain 0.022 ns and the reset to the moved registers and to station 1's bank loses 0.235 ns against trial-16b, below zero. The reset tree's recovery at the moved registers was not traced.
The change is not on main. ``runs/trial16c/place_wns_by_unit.rpt`` holds the unit table.
