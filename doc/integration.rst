Integration notes
=================

Kermesite-CRIC is one flat chip, ``cric_chip``, in IHP SG13G2.
It has 59 pads, eight 512x64 SRAMs and a 120 MHz core clock.
These notes give what the chip needs from the board and the test set, and how its views are rebuilt.
Rows such as X-2 and PB-1 are those of the Kermesite-CRIC specification.
Pin behaviour is in the Kermesite-CRIC external interface.

Supplies and pads
-----------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Nominal
     - Corners timed
     - Pads
   * - core, VDD and VSS
     - 1.20 V
     - 1.08 V (slow, 125 C), 1.20 V (typical, 25 C), 1.32 V (fast, -40 C)
     - 6 ``sg13g2_IOPadVdd``, 6 ``sg13g2_IOPadVss``
   * - IO ring, IOVDD and IOVSS
     - 3.3 V
     - 3.0 V, 3.3 V, 3.6 V (the pad Liberty of each corner)
     - 4 ``sg13g2_IOPadIOVdd``, 5 ``sg13g2_IOPadIOVss``

* Core supply pads stand on all four sides: one VDD and one VSS on the west and east, two of each on the north and south.
* Every core supply pad joins the core ring on TopMetal1 and TopMetal2.
* The IO supply pads feed the pad ring by abutment.
* Signal pads: 22 ``sg13g2_IOPadIn`` and 16 ``sg13g2_IOPadOut16mA``.
* Every pad has a 70 um x 70 um bond pad, 140 um inside the die edge. The die is 3,114.72 um square (the outline of runs pass-5 to pass-9).
* The pad order of each side is in the specification, Floorplan, Pad order.
* Static IR drop on the core grid is budgeted at 1.6% at full load (P-5). The chip is one level, so the whole budget is the chip's.

Clocks and their sources
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Relation
     - Modes
   * - ``clk``
     - board, pad ``clk`` at the westernmost slot of the south side
     - 120 MHz (8.333 ns); 20 MHz (50 ns) in shift and capture
     - reference
     - func, shift, capture
   * - ``host_clk``
     - timing processor, pad ``host_clk`` on the north side
     - 25 MHz (40 ns)
     - asynchronous to ``clk``
     - func only; unused in test mode
   * - ``adc_sclk``
     - the chip, ``clk`` / 3, on an output pad
     - 40 MHz (25 ns)
     - generated from ``clk``
     - func
   * - ``olink_clk``
     - the chip, ``clk`` / 4, on an output pad
     - 30 MHz (33.33 ns)
     - generated from ``clk``
     - func

* The chip's timing is closed with 0.25 ns setup and 0.05 ns hold uncertainty on every clock, and 5% OCV derates.
* ``clk`` insertion from its pad pin to the latest register is 1.577 ns (fast), 2.283 ns (typical) and 3.499 ns (slow) on the final layout of release 1.0, run pass-16, sign-off's extraction (``make clock_final``), against 3.5 ns (P-6). Skew is 0.255, 0.331 and 0.450 ns against 0.6 ns.
* Ports on ``adc_sclk`` and ``olink_clk`` are budgeted against those clocks at the pins, as the ADCs and the output receiver see them.
* The host link crosses into the core through a Gray-pointer FIFO. No phase relation between ``host_clk`` and ``clk`` is needed.

Reset
-----

* ``rst_n`` is the only reset, active low. It asserts asynchronously and is released synchronously in each clock domain (X-1).
* Minimum low time: 200 ns, which covers 24 ``clk`` and 5 ``host_clk`` cycles (X-2).
* While ``rst_n`` is low, ``adc_sclk``, ``adc_cnv``, ``olink_clk``, ``olink_frm``, ``olink_dat`` and ``scan_out`` are 0 (X-3).
* Frame 0 starts at the third or fourth rising ``clk`` edge after ``rst_n`` rises.
* The host receiver arms at the fifth or sixth rising ``host_clk`` edge after ``rst_n`` rises, if ``host_frm`` is 0. Packets sent earlier are ignored.
* There is no reset of one domain alone. A reset during traffic drops the packet in flight and cuts the output frame in flight (X-5).
* The SRAMs keep their contents through reset. No station reads them before its first complete window (T-7).

Board loads and port budgets
----------------------------

* Board load on every output: at most 10 pF.
* Inputs are timed as driven by an ``sg13g2_buf_8``.
* Budgets are at the pins, against the clock named.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget
     - Row
   * - ``adc_sdo[3:0]`` in
     - func
     - 0 to 11 ns after ``adc_sclk`` rises (25 ns bit period)
     - PB-1
   * - ``host_frm``, ``host_dat[7:0]`` in
     - func
     - 0 to 18 ns after ``host_clk`` rises (40 ns period)
     - PB-2
   * - ``olink_frm``, ``olink_dat[7:0]`` out
     - func
     - output delay 0 to 14 ns before ``olink_clk`` rises (33.33 ns period)
     - PB-3
   * - ``adc_cnv`` out
     - func
     - output delay 0 to 10 ns against ``adc_sclk``
     - PB-4
   * - ``scan_in[3:0]`` in
     - shift
     - 0 to 10 ns after ``clk`` rises (50 ns period)
     - PB-5
   * - ``scan_en`` in
     - capture; held by case analysis in func (0) and shift (1)
     - 0 to 10 ns after ``clk`` rises (50 ns period)
     - PB-5
   * - ``scan_out[3:0]`` out
     - shift
     - output delay 0 to 10 ns before ``clk`` rises
     - PB-6
   * - ``rst_n``, ``test_mode`` in
     - all
     - asynchronous; ``test_mode`` is static
     - PB-7

* Sign-off's port budget and slack checks pass on the final layout of release 1.0 (run pass-16) in every mode and corner (slack 57 of 57).
  Release 1.0's constraints hold ``scan_en`` by case analysis in every mode, so its PB-5 budget is not timed in that run.
  Capture mode on main leaves ``scan_en`` free with its PB-5 input delays. On the final layout of run pass-17 its 9,101 SE and TE endpoints meet hold by +0.288 ns (fast), +0.543 ns (typical) and +1.044 ns (slow), and setup by +32.7 ns or more, on sign-off's extraction (probe-22a); sign-off's port budget check passes with it. Setup in func mode at the slow corner has +0.030 ns; hold at the fast corner has +0.023 ns (``gen_station[2]``'s SRAM ``A_DIN[37]``) in func, shift and capture.
* The Liberty models of release 1.0's final database (runs pass-14 and pass-16) give ``olink_dat[0]`` a clock-to-output delay of 12.167 ns (slow), 7.540 ns (typical) and 5.112 ns (fast), at 10 pF (``build/flow/reports/views_liberty.rpt``; pass-7: 10.978, 6.838 and 4.689 ns).

Test mode and the scan procedure
--------------------------------

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - ``scan_en``
     - Mode
     - ``clk``
   * - 0
     - 0
     - func
     - 120 MHz
   * - 1
     - 1
     - shift
     - 20 MHz
   * - 1
     - 0
     - capture
     - 20 MHz

``test_mode`` is static during a test.
In test mode the two reset synchronisers are bypassed, so ``rst_n`` resets every register directly, and the host domain runs on ``clk`` (X-6).
``host_clk`` is unused.

Four chains run from ``scan_in[c]`` to ``scan_out[c]``.
They are stitched by placement.
Runs pass-1 to pass-4 have 2,216, 2,216, 2,216 and 2,215 flops a chain; runs pass-6, pass-7, pass-13, pass-14 and pass-16 have 2,242. Each build has 132 lockup latches where a chain changes clock branch.
The chain list of a build is written by the scan stage (``build/flow/reports/scan_chains.txt``).
The SRAM contents are on no chain.

Procedure:

1. Hold ``rst_n`` at 1 and ``test_mode`` at 1.
2. Set ``scan_en`` to 1 and run ``clk`` at 50 ns.
3. Drive ``scan_in[3:0]`` 0 to 10 ns after each ``clk`` rise. Strobe ``scan_out[3:0]`` at least 10 ns before the next rise.
4. Shift for the longest chain, 2,242 cycles in runs pass-6, pass-7, pass-13, pass-14 and pass-16.
5. Set ``scan_en`` to 0, 0 to 10 ns after a ``clk`` rise (PB-5), and give the capture cycles at 50 ns.
6. Set ``scan_en`` to 1, 0 to 10 ns after a ``clk`` rise, and shift the captured state out while the next pattern shifts in.

``scan_en`` at 1 opens every clock gate and makes every scan flip-flop load from its chain.
Functional inputs and outputs carry no data during shift.
The chain flush test (``make flush``) shifts a pseudo-random sequence through all four chains at once on a gate-level netlist.
It runs from zeros, ones and a random power-up state, and fails on a broken chain.
It passes on the final netlists of runs pass-6, pass-7, pass-13, pass-14 and pass-16.
The project delivers no stuck-at pattern set.

Power
-----

Standard-cell power is total power less SRAM and pad power.
Clock network power (``clock mW``) is the power of the instances that drive the final DEF's ``+ USE CLOCK`` nets, pads left out.
It is part of standard-cell power; register clock pins are not counted.
The activities are three bench runs: ``workload`` (all eight windows open while a re-alignment runs: full load), ``idle`` (no station assigned) and ``two`` (two stations in window).
Figures below are from the final layout of release 1.0, run pass-16 (``make power-runs power-ratio``, ``runs/pass16/power_ratio.rpt``); run pass-14 gave the same figures on the same layout.

.. list-table::
   :header-rows: 1

   * - Bench run
     - Interval
     - Total
     - Standard cells
     - of which clock network
     - SRAM
     - Pads
     - Standard cells over full load
     - Limit
   * - ``workload``
     - 1.200773 to 1.237771 ms
     - 67.649 mW
     - 50.169 mW
     - 17.517 mW
     - 0.575 mW
     - 16.906 mW
     - 100%
     -
   * - ``idle``
     - 0.00132 to 0.48030 ms
     - 18.048 mW
     - 3.508 mW
     - 1.471 mW
     - 0.003 mW
     - 14.537 mW
     - 7.0%
     - 15% (P-3)
   * - ``two``
     - 1.06578 to 1.30677 ms
     - 29.068 mW
     - 13.471 mW
     - 5.474 mW
     - 0.049 mW
     - 15.549 mW
     - 26.9%
     - 35% (P-4)

* Static IR drop: the budget is 2% at 1.25 times full load; the drop scales with current, so at full load it is 2% / 1.25 = 1.6% (P-5).
* Static IR drop at full load, run pass-16 (sign-off's ir check, the workload run's activity): VDD 5.46 mV (0.455%), VSS 4.90 mV (0.408%), against 1.6%; map ``runs/pass14/ir_map.png`` (pass-16's is the same file).
* Bank enables, run pass-16: no bank is enabled outside its window or re-alignment, and the unassigned banks show no enabled cycle (BANK ENABLE PASS).
* Flops behind clock gates, final netlist of run pass-16: 8,886 of 8,981 (98.9%); 95 behind no gate, 817 behind one (chip level), 8,069 behind two (chip, then unit or station level); the 8 SRAM clocks behind two (``make gated-flops``).

Hand-off views
--------------

``make views`` writes the hand-off views of ``build/flow/6_final.odb`` under ``build/views/``; none is committed.
Stamps and logs stay in ``build/flow/`` (``views_*.inputs``, ``logs/views_*.log``).

.. list-table::
   :header-rows: 1

   * - View
     - Path
     - Made by
   * - sealed, filled GDS
     - ``build/views/cric_chip.gds``
     - copy of the ``gds`` target's ``build/flow/6_final.gds``
   * - LEF abstract
     - ``build/views/cric_chip.lef``
     - ``flow/views_lef.tcl``, write_abstract_lef
   * - netlist, without and with supply pins
     - ``build/views/cric_chip.v``, ``build/views/cric_chip_pg.v``
     - ``flow/views_netlist.tcl``, write_verilog; fill cells left out
   * - SPEF, one a corner
     - ``build/views/spef/CORNER.spef``
     - sign-off's extraction (``--only parasitics``), the flow's final extraction
   * - Liberty timing model, one a corner
     - ``build/views/lib/cric_chip_CORNER.lib``
     - ``flow/views_lib.tcl``, write_timing_model, one session a corner, that corner's SPEF
   * - func SDC of the timing models
     - ``build/views/lib/cric_chip_model_func.sdc``
     - ``flow/cric_func.sdc`` without set_driving_cell
   * - SDC, one a mode (func, shift, capture)
     - ``build/views/sdc/cric_chip_MODE.sdc``
     - ``flow/views_sdc.tcl``, write_sdc on the final database, one session a mode
   * - Liberty check
     - ``build/flow/reports/views_liberty.rpt``
     - ``scripts/liberty_check.py``

The pin list is the pin table of the Kermesite-CRIC external interface.

Rebuilding
----------

The build needs the ``signoff`` command, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest, the IHP SG13G2 kit in ``$PDK_ROOT`` and OpenROAD-flow-scripts' ihp-sg13g2 platform in ``$FLOW_HOME``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make synth floorplan place``
     - synthesis, floorplan with pads, SRAMs and grid, and placement, each saving its database under ``build/flow/``
   * - ``make scan cts global_route route eco eco2 hold final gds``
     - scan stitching, clock tree, routing, two ECO rounds on sign-off's extraction, a hold stage on sign-off's extraction of the second round, a final ECO stage (clock leaf repeaters, setup and hold repair), final database, sealed and filled GDS
   * - ``make views``
     - the hand-off views above
   * - ``make own-checks``
     - the project's checks on the final layout, the power runs among them
   * - ``make signoff``
     - every stage from a clean checkout, the final extraction, ``signoff run signoff/cric.toml --record``, alone until its rtl check has ended, then the own checks and the views beside the rest of it; hours
   * - ``make drc-extra``
     - the DRC deck's extra rules alone on the final GDS; hours on one core

Only SIGNOFF PASS from ``make signoff`` signs the design off.
