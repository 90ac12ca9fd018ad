Design review
=============

The plan was reviewed against the requirements before any RTL was written.
Each row is a failing case that the review showed, the fix that the design now has, and the test or run that covers it.
A second round of cases came from a later reading of the plan; those rows are numbered R2-1 to R2-5.
Status names the run that shows the row, at the commit that the README gives; "open" means that run has not been made.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - Row
     - Failing case
     - Severity
     - Fix as built
     - Test or run
     - Status
   * - DR-1
     - Eight stations in window and six Jacobi passes need 13 cycles a pass, 78 a sample, against 60.
     - high
     - One running residual per lane; stations issue in a fixed order, passes padded to six slots (Engine, E-1 to E-9). At most 57 cycles.
     - bench ``workload`` (FIGURE sample_cycles), bench ``one``
     - bench ``workload`` gives 57 cycles at most, ``one`` 37 and 40; both match the model
   * - DR-2
     - The look-ahead read of word 0 falls in the frame before the window: A_MEN high outside the window.
     - high
     - Word 0 is read in cycle 0 of the window's first frame; new stations issue after the old ones and from cycle 3 (E-2, E-3, B-1).
     - RTL assertion on bank commands in ``engine``; every bench run
     - assertion ``a_bank_enable`` holds in all twelve RTL runs
   * - DR-3
     - Coarse delay and fraction switch at different times, so pulses are cancelled 63/64 sample off.
     - high
     - A TIMING switches coarse and fraction together at a window start; the rewrite starts in that window's first frame (C-6, C-11, Q-4).
     - bench ``carry``
     - bench ``carry`` matches the model
   * - DR-4
     - A re-alignment in the first window leaves words with power-up contents.
     - high
     - Empty flag: reads count as zero until the first complete window ends, and no re-alignment runs while it is set (T-7, C-12).
     - bench ``first_window``; gate-level runs from all-ones and random starts
     - bench ``first_window`` matches the model on RTL, on the synthesised netlist and on the final netlist of run pass-2, from three random starts and all ones (signoff gatesim, 24 of 24)
   * - DR-5
     - UNASSIGN during a queued or running re-alignment enables an unassigned bank.
     - high
     - ASSIGN and UNASSIGN cancel the station's reservation and stop its re-alignment before the apply frame (C-4).
     - bench ``orders``; RTL assertion on bank commands
     - bench ``orders`` matches the model; assertion holds
   * - DR-6
     - Packets, timers and output frames share no time base.
     - high
     - 24-bit sample count; packets state their sample; late packets are dropped; every output frame carries the count and the mask (F-3, H-12, Output link).
     - bench ``count``
     - bench ``count`` matches the model
   * - DR-7
     - Clock insertion to the far banks is about 4.2 ns against 3.5 ns.
     - high
     - Trunk and ring spines of sg13g2_buf_16 at 700 um, a buffer after every gate, delay cells at branch drivers and leaves; at most two gate cells on any clock path; bank gates beside A_CLK.
     - the project's insertion and skew report after the clock tree and on the final layout
     - after the tree (placement parasitics): 3.453/0.513 ns slow, 2.400/0.377 ns typical, 1.781/0.326 ns fast; final layout (run pass-2): 2.530/0.632 ns slow, skew open by 32 ps; typical 1.612/0.397 and fast 1.090/0.272 ns pass
   * - DR-8
     - North and south SRAM rows get no supply connection from vertical TopMetal1.
     - high
     - Horizontal Metal5 straps across their Metal4 pins, joined to TopMetal1.
     - grid check on the floorplan database
     - signoff grid and ir pass on the final layout of run pass-2; run pass-1 gave 0.126% against 1.6% (map in runs/ir_map.png)
   * - DR-9
     - The floorplan fits only eight stations.
     - medium
     - Macro placement for six to ten stations, chosen by ``NSTA``.
     - floorplan script run for the chosen ``NSTA`` and for 8
     - floorplan run at 6 (50.5% at synthesis) and 8 stations (51.9%); 9 and 10 break the refresh schedule (specification, R-3)
   * - R2-1
     - Two stations re-timed in one frame: the second starts its rewrite 75 frames late and its replica runs ahead of the rewrite.
     - high
     - A TIMING that changes the fraction is granted only if the resampler can start the station at its window start; deferred requests first (C-8 to C-11).
     - bench ``retime``; model tests
     - bench ``retime`` and ``contention`` match the model
   * - R2-2
     - Truncation in the refresh biases every replica word by -2^(alpha-1).
     - medium
     - Pseudo-random dither below the shift, two specified LFSRs (R-4).
     - model test of the refresh mean with and without dither
     - model test: mean settles at -0.43 LSB with dither, -127.7 LSB without (alpha 8)
   * - R2-3
     - A TIMING that moves a station earlier cannot switch at the window start that triggers it.
     - high
     - The pulse is selected in advance by its new start; the decision is made at the earlier of the old and new starts (C-7, C-8).
     - bench ``retime``; model tests
     - bench ``retime`` matches the model
   * - R2-4
     - Scan capture cycles are never timed, so host/core crossings can fail hold on the tester.
     - medium
     - A third timing mode, capture: test_mode = 1, scan_en = 0, clk 50 ns, without the host/core exceptions.
     - signoff timing in mode ``capture``
     - routed layout (run pass-2): capture setup met at every corner; hold misses only from scan_in[3] to its chain's first flop (-0.760 ns slow), which shift shares
   * - R2-5
     - A newly opened station issued last in pass 0 and first in pass 1 breaks the six-cycle spacing.
     - high
     - One issue order for all passes (old stations, then new ones), first issue delayed to cycle 3 when needed; 57 of 60 cycles (E-2 to E-4).
     - bench ``retime``, ``workload``; model tests
     - bench ``retime`` and ``workload`` match the model
