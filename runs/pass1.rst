First full pass (pass-1)
========================

The trial placement (trial-3) was taken through scan stitching, the clock tree, global and detailed routing, the final database and the GDS.
The stage scripts are those of commit ``2e348bb``; they were run one by one from the placed database of trial-3, whose SDC lacked only the func false paths on the scan ports.
Excerpts are in ``runs/pass1/``.

Scan
----

Four chains of 2,216, 2,216, 2,216 and 2,215 flops are stitched by placement.
Clock groups (one per gate output and one for the root) are taken clockwise round the core from the scan pads, nearest neighbour inside a group.
A chain changes clock group 132 times, and each change has a lockup latch (sg13g2_dllrq_1, RESET_B tied high).
The flush test passes on the stitched netlist and on the clock-tree netlist, and fails on a chain with two swapped scan inputs and on one with a flop's scan input tied to its own output.

Clock tree
----------

The trunk runs from the clk pad through the south-west gap of the SRAM ring to the core centre, four sg13g2_buf_16 at about 700 um.
The chip bank gate has its own tap at the centre, and four spines carry its clock to the middle of each side's pair of A_CLK pins.
Every other gate on the root net takes a second tap at the centre.
Each clock gate drives one sg13g2_buf_16 beside it, placed fixed, and the tree builder builds the leaf trees below those buffers.
Delay cells are then added at branch drivers and at leaves up to the latest sink less 0.15 ns.

At 500 um spacing and before balancing, insertion was 3.512 ns and skew 1.650 ns at the slow corner.
The first drivers were moved by the tree builder to their sinks' centre, so the gate drove the wire again; fixing them cut the gate delay.
With the balancing, 700 um spacing and two levels of sink clustering:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, ns
     - skew, ns
     - limit
   * - slow_1p08V_125C
     - 3.453
     - 0.513
     - 3.5, 0.6
   * - typ_1p20V_25C
     - 2.400
     - 0.377
     - 3.5, 0.6
   * - fast_1p32V_m40C
     - 1.781
     - 0.326
     - 3.5, 0.6

These are placement parasitics after the tree (``make clock_cts``); the final-layout figures are in the README.

Repair and routing
------------------

Setup repair after the tree made no progress in 20 minutes with buffer removal on; without it, setup went from -1.245 to -0.081 ns and 1,110 hold buffers were added.
Repair also strung fanout-one rebuffer chains (one 40 long); global route removes chains of three or more (237 cells) and repairs again.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, ns
     - setup TNS, ns
     - hold WNS, ns
     - note
   * - clock tree, before repair
     - -1.245
     - -53.9
     - 
     - placement parasitics
   * - clock tree, repaired
     - -0.607
     - -9.89
     - 
     - after legalisation of 1,110 hold buffers
   * - global route
     - -0.100
     - -0.39
     - +0.015
     - no overflow; Metal2 38.9%, Metal3 34.9%
   * - detailed route, sign-off timing
     - -1.197
     - -103.9
     - -2.354 (shift, scan_in)
     - extracted, slow corner at max RC

Detailed routing needed 9 iterations to reach 0 violations (40,483 after the first).
The first complete routing was lost: repair_antennas found no room beside the fill cells (DPL-0036) and the stage had not saved its database.
The stage now saves the routed database first and takes the fill cells out for the diodes; 83 antenna nets went to 3 after one round.

What the sign-off timing of the routed database shows
-----------------------------------------------------

- Setup misses 1.197 ns on the engine's issue path (slot to issue_signed) at 408 endpoints. The flow's estimates at global route read -0.100 ns; the extracted slow corner at max RC is 1.1 ns worse.
- scan_in to the first flop of each chain misses hold by 2.354 ns (slow) to 1.121 ns (fast) in shift and capture: the input has no delay while the clock arrives 3.4 ns late.
- 27 clock-tree root buffers below the bank gate drivers drive 32 loads against Liberty's 8.
- Output pads at the 10 pF board load exceed their Liberty limits; bank bus registers drive up to 382 fF against 300 fF.

None of these was repaired in this pass: the ECO stage ran without rounds (ECO_ROUNDS=0).
