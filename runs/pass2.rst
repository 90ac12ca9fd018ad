ECO round 1 (pass-2)
====================

One ECO round was run on the routed database of pass-1 with the ECO stage of commit ``6ada6e9``, then the final views and the sealed, filled GDS.
The sign-off command ran in full on the result; its drc check had not finished when this was written.
Excerpts are in ``runs/pass2/``.

Cause
-----

Pass-1's ECO stage extracted with OpenRCX and one process corner, so its slow scene carried near-fast delays and read +0.514 ns where sign-off read -1.268 ns.
Sign-off's extraction showed weak cells on long wires (a nand3_1 driving 226 fF over 940 um, 2.42 ns) and 27 leaf-tree roots driving 16 to 32 buffers.

Fix
---

* The ECO reads sign-off's SPEF of the routed database, one a corner, over placement estimates; its first slack line equals sign-off's (-1.268 ns).
* Clock nets over Liberty's fanout of 8 are split by location (68 sg13g2_buf_16).
* repair_design runs at half the Liberty slew limit, then setup and hold repair; hold from scan_in is timed as in shift mode.
* detailed_route is repeated when pins lose their access point (DRT-1231 on three untouched cells beside new ones).

.. list-table::
   :header-rows: 1

   * - figure (sign-off, max RC)
     - pass-1
     - pass-2
   * - setup, func slow, ns
     - -1.268 (402 endpoints)
     - -0.152 (32)
   * - hold, func, ns
     - -0.065 (80)
     - -0.004 (2)
   * - hold, scan_in to first flop, slow, ns
     - -2.621
     - -0.760
   * - fanout over 8
     - 27 clock roots
     - 0
   * - capacitance over limit
     - 31 pins, up to 382 fF
     - 1 SRAM output, 72.9 fF against 64
   * - clock skew, own report, slow, ns
     - 0.614
     - 0.632

What failed
-----------

Incremental global routing was started after the repair, to avoid EST-0104, so the 1,329 nets that the repair created got no guides and stayed unrouted.
Sign-off's parasitics check and LVS both show them (1,329 opens), and the timing above gives them no wire.
The ECO stage now starts incremental global routing before the clock split; the repair then runs without EST-0104 (dry run, same figures), and the reroute is not run yet.
The router stopped at 16 Metal5 shorts of core_scan_in[3] with the supply straps, and the reroute left 32 nets over the antenna ratio.
