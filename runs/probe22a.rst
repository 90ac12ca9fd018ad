Probe-22a: scan_en in capture mode after the clock tree stage
=============================================================

Question: whether the clock tree stage's hold repair meets ``scan_en``'s PB-5 budget (0 to 10 ns after a ``clk`` rise at the pin) at every SE and TE pin, once capture mode times it and the repair stages free it with its input delays (``77b0c7b``).
Database: ``4_cts.odb`` of a trial build of ``94f6754`` with the working tree of ``77b0c7b``'s flow (the stages from the clock tree repair on used ``free_scan_enable``).
Script: ``runs/probe22a/scan_en_timing.tcl``: capture mode, one corner a session, placement parasitics, read only.
Outputs: ``runs/probe22a/cts_<corner>.txt``.

Clock tree repair stage (``flow/cts_repair.tcl``, three corners in one session)
-------------------------------------------------------------------------------

* ``repair_timing -hold`` found 4,608 hold endpoints and inserted 193 hold buffers, among them a chain of ``sg13g2_dlygate4sd3_1`` cells behind ``u_pad_scan_en``.
* Its worst hold, -6.890 ns at ``olink_dat[3]``, is the forwarded-clock figure that the three-corner session gives at this stage in every run (pass-1 -7.178 ns, pass-7 -6.785 ns); the later stages make those ports false for hold and sign-off judges them one corner at a time.

scan_en in capture mode (probe)
-------------------------------

.. list-table::
   :header-rows: 1

   * - corner
     - scan_en endpoints timed
     - worst hold slack, ns
     - hold endpoints under 0.05 ns
     - worst setup slack, ns
   * - slow_1p08V_125C
     - 9,101
     - +1.380
     - 0
     - +32.629
   * - typ_1p20V_25C
     - 9,101
     - +0.634
     - 0
     - +35.300
   * - fast_1p32V_m40C
     - 9,101
     - +0.255
     - 0
     - +36.753

* Worst hold path at the fast corner: ``scan_en`` to ``gen_station[0].u_bank.sram_din[60]_reg/SCE``, arrival 2.021 ns through the pad, six delay cells and three fanout buffers, against a clock arrival of 1.828 ns.
* The worst hold of the whole capture mode at this stage is at ``scan_in[0]`` (-1.570 ns fast, -2.974 ns slow), as in earlier runs: the stages before the ECO rounds leave ``scan_in`` hold to them.

On the final layout of run pass-17
----------------------------------

The same script on pass-17's ``6_final.odb`` with sign-off's extraction of each corner (``final_parasitics``), outputs ``runs/probe22a/final17_<corner>.txt``.
Pass-18 changes 10 cells in its final ECO stage. On its final layout the same script gives the same figures at every corner (``runs/probe22a/final18_<corner>.txt``).

.. list-table::
   :header-rows: 1

   * - corner
     - scan_en endpoints timed
     - worst hold slack, ns
     - hold endpoints under 0.05 ns
     - worst setup slack, ns
   * - slow_1p08V_125C
     - 9,101
     - +1.044
     - 0
     - +32.740
   * - typ_1p20V_25C
     - 9,101
     - +0.543
     - 0
     - +35.632
   * - fast_1p32V_m40C
     - 9,101
     - +0.288
     - 0
     - +37.169

Sign-off's port budget check (sdc, 30 of 30) holds the capture mode's ``scan_en`` input delays to PB-5, and its slack check times those paths in capture mode at every corner (pass-17: 56 of 57, the one miss a func setup path).
