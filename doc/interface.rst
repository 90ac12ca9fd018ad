==========================================
Kermesite-CRIC external interface
==========================================

Kermesite-CRIC has 38 signal pins in four groups.
The ADC interface is on the west side, the host link on the north side, the output link on the east side, and clock, reset and test on the south side.
The ADC interface and the output link are synchronous to ``clk``.
The host link is synchronous to ``host_clk``, which has no phase relation to ``clk``.
``rst_n`` and ``test_mode`` are asynchronous.
Every output pin is driven by a flip-flop clocked by ``clk``.
Rows such as H-3 and C-7 are those of the Kermesite-CRIC specification.
Frames, frame cycles and sample counts are those of its section Clocks, frames and sample counts.
"The edge that starts cycle X" is the rising ``clk`` edge after which the frame cycle is X.

Pins
====

Inputs use ``sg13g2_IOPadIn``.
Outputs use ``sg13g2_IOPadOut16mA`` and drive a board load of at most 10 pF.
Pad instances are named ``u_pad_`` followed by the port name and bit (``u_pad_adc_sdo0``) or by the supply name (``u_pad_vss_n1``).

===================== ==== ===== ============= ======== ==========================================
Pin                   Dir  Side  Clock         In reset Function
===================== ==== ===== ============= ======== ==========================================
``adc_sdo[3:0]``      in   West  ``adc_sclk``           Serial data, ADC c on bit c
``adc_sclk``          out  West  ``clk``       0        ADC bit clock, ``clk`` / 3
``adc_cnv``           out  West  ``clk``       0        ADC conversion strobe
``host_clk``          in   North                        Host link clock, 25 MHz
``host_frm``          in   North ``host_clk``           1 during a packet
``host_dat[7:0]``     in   North ``host_clk``           Packet byte, bit 7 most significant
``olink_clk``         out  East  ``clk``       0        Output link clock, ``clk`` / 4
``olink_frm``         out  East  ``olink_clk`` 0        1 with byte 0 of an output frame
``olink_dat[7:0]``    out  East  ``olink_clk`` 0        Output frame byte, bit 7 most significant
``clk``               in   South                        Core clock, 120 MHz (8.333 ns)
``rst_n``             in   South asynchronous           Reset, active low
``test_mode``         in   South static                 1 selects test mode
``scan_en``           in   South ``clk``                1 shifts the scan chains
``scan_in[3:0]``      in   South ``clk``                Scan chain inputs
``scan_out[3:0]``     out  South ``clk``       0        Scan chain outputs
===================== ==== ===== ============= ======== ==========================================

The ring also holds 12 core supply pads and 9 IO supply pads.
``clk`` takes the westernmost slot of the south side, beside the IO ground pad ``iovss_s0``.

===== ======================================================= =================================================
Side  Core supply (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``)  IO supply (``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``)
===== ======================================================= =================================================
West  ``vdd_w``, ``vss_w``                                    ``iovdd_w``, ``iovss_w``
North ``vdd_n0``, ``vdd_n1``, ``vss_n0``, ``vss_n1``          ``iovdd_n``, ``iovss_n``
East  ``vdd_e``, ``vss_e``                                    ``iovdd_e``, ``iovss_e``
South ``vdd_s0``, ``vdd_s1``, ``vss_s0``, ``vss_s1``          ``iovdd_s``, ``iovss_s0``, ``iovss_s1``
===== ======================================================= =================================================

Timing at the pins
------------------

Delays are at the pins, against the clock named.
A setup budget is the time by which a signal settles before the sampling edge.
A hold budget is the time for which it stays after that edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget at the pins
     - Row
   * - ``adc_sdo[3:0]``
     - func
     - Changes 0 to 11 ns after the ``adc_sclk`` rise that starts a bit period. Sampled at the next ``adc_sclk`` rise, 25 ns later.
     - PB-1, A-3
   * - ``adc_cnv``
     - func
     - Changes at or after the ``adc_sclk`` rise that starts cycle 0 or 6. Settles at least 10 ns before the next ``adc_sclk`` rise.
     - PB-4
   * - ``host_frm``, ``host_dat[7:0]``
     - func
     - Change 0 to 18 ns after a ``host_clk`` rise. Sampled at the next rise, 40 ns later.
     - PB-2
   * - ``olink_frm``, ``olink_dat[7:0]``
     - func
     - Setup 14 ns and hold 0 ns against the ``olink_clk`` rise that samples them (33.33 ns period).
     - PB-3, O-2
   * - ``scan_in[3:0]``, ``scan_en``
     - shift
     - Change 0 to 10 ns after a ``clk`` rise (50 ns period).
     - PB-5
   * - ``scan_out[3:0]``
     - shift
     - Setup 10 ns and hold 0 ns against the next ``clk`` rise.
     - PB-6
   * - ``rst_n``
     - all
     - Asserts at any time. Its release is synchronised (Reset and test).
     - PB-7, X-1
   * - ``test_mode``
     - all
     - Static.
     - PB-7

Clocks and frames
=================

============= ============================================================================================ ==========
Item          Value                                                                                        Row
============= ============================================================================================ ==========
``clk``       120 MHz, 8.333 ns                                                                            P-1
Frame         60 ``clk`` cycles, 500 ns, one sample at 2 MS/s, frames without gaps from frame 0            F-1
``adc_sclk``  Rises at the edges that start cycles 3p (p = 0 to 19), high 2 cycles, low 1, period 25 ns    A-1
``adc_cnv``   1 in cycles 0 to 5 (50 ns) of every frame                                                    A-2
``olink_clk`` Rises at the edges that start cycles 4q (q = 0 to 14), high 2 cycles, low 2, period 33.33 ns O-1
``host_clk``  25 MHz, 40 ns, any phase against ``clk``                                                     PB-2
Sample count  24 bits, (f - 1) mod 2^24 in frame f, 2^24 - 1 in frame 0, which processes no sample         F-3, S-7
============= ============================================================================================ ==========

``adc_cnv``, ``adc_sclk`` and ``olink_clk`` rise together at the edge that starts cycle 0.
The rise of ``adc_cnv`` marks the start of every frame at the pins.
Sample counts compare modulo 2^24.
Count a is later than b when (a - b) mod 2^24 lies in 1 to 2^23 - 1 (F-4).
Station state changes only between frames, and "at sample c" means from the start of the frame that processes sample c (F-6).

ADC interface
=============

Four ADCs share ``adc_sclk`` and ``adc_cnv``.
ADC c drives ``adc_sdo[c]`` and feeds channel c.
The ADC converts sample f on the rising edge of ``adc_cnv`` at the start of frame f (F-2).
Bit period p is cycles 3p to 3p+2 and starts with an ``adc_sclk`` rise.

==================== ================= =============================================== ===============
Bit period           Cycles            ``adc_sdo[c]`` carries                          Sampled at the
                                                                                       edge that
                                                                                       starts cycle
==================== ================= =============================================== ===============
0 to 2               0 to 8            ignored
3 + b (b = 0 to 15)  9 + 3b to 11 + 3b bit 15 - b of the word, most significant first  12 + 3b
19                   57 to 59          ignored
==================== ================= =============================================== ===============

The first bit is driven from the ``adc_sclk`` rise 75 ns after ``adc_cnv`` rises.
Each bit is sampled by ``clk`` at the ``adc_sclk`` rise that ends its bit period, three ``clk`` periods after the rise that launches it (A-4).
The word is 16-bit two's complement with an integer LSB (N-1).
The sample converted in frame f is processed in frame f+1 under sample count f and sent on the output link in frame f+2 (A-5, F-5).

Host link
=========

Signalling
----------

The chip samples ``host_frm`` and ``host_dat[7:0]`` at every rising ``host_clk`` edge.
Each rising edge with ``host_frm`` at 1 takes one byte.
A packet is one run of bytes with ``host_frm`` at 1.
Packets are separated by at least one rising edge with ``host_frm`` at 0.
``host_clk`` may stop after ``rst_n`` rises and between packets, after the edge that samples ``host_frm`` at 0.
Multi-byte fields are sent most significant byte first.
The last byte is a checksum chosen so that the sum of all bytes of the packet, the checksum included, is 0 modulo 256 (H-2).
Byte 0 is the header, with the type in bits [7:4] and the station in bits [3:0] (H-1).

Packet formats
--------------

All fields are unsigned unless the format says otherwise.
Bits named zero must be 0, or the packet is dropped as malformed (H-11).

The ASSIGN packet, type 1, has 20 bytes.

===== ================================= ==========================================================================
Bytes Field                             Format and range
===== ================================= ==========================================================================
0     Header                            0x1 in bits [7:4], station 0 to 7 in bits [3:0]
1-3   ``GRI``, samples                  24 bits, 20000 to 262143
4-6   Initial coarse delay D, samples   24 bits, below ``GRI``
7-9   Group start G0                    24-bit sample count (H-12)
10    Parity and pulse count            Bit 7 parity of the group at G0 (0 A, 1 B), bits [6:4] zero, bits [3:0] pulse count 8 or 9
11-12 Phase code A                      Bits [8:0], bits [15:9] zero, bit j at 1 makes pulse j negative (T-3)
13-14 Phase code B                      As phase code A
15-16 Initial gain g0                   16-bit two's complement, 14 fraction bits (N-5)
17    mu                                Bits [5:0], 0 to 63, bits [7:6] zero (N-7)
18    alpha                             Bits [3:0], 0 to 15, bits [7:4] zero (N-8)
19    Checksum                          H-2
===== ================================= ==========================================================================

The UNASSIGN packet, type 2, has 5 bytes.

===== ================================= ==========================================================================
Bytes Field                             Format and range
===== ================================= ==========================================================================
0     Header                            0x2 in bits [7:4], station 0 to 7 in bits [3:0]
1-3   Apply sample A                    24-bit sample count (H-12)
4     Checksum                          H-2
===== ================================= ==========================================================================

The TIMING packet, type 3, has 9 bytes.

===== ================================= ==========================================================================
Bytes Field                             Format and range
===== ================================= ==========================================================================
0     Header                            0x3 in bits [7:4], station 0 to 7 in bits [3:0]
1-3   New coarse delay D', samples      24 bits, bits [23:18] zero, 0 to 262143
4     New fraction F', 1/64 sample      Bits [5:0], 0 to 63, bits [7:6] zero (N-11)
5-7   Stated sample S                   24-bit sample count (H-12)
8     Checksum                          H-2
===== ================================= ==========================================================================

Receiver start-up
-----------------

The receiver arms at the first rising ``host_clk`` edge at which ``host_frm`` is 0 once both domains are out of reset (H-3).
That edge is the fifth or later rising ``host_clk`` edge after ``rst_n`` rises.
The host reset synchroniser and the synchroniser that carries the core reset into the host domain take two edges each, and either may take one edge more by the phase of the release.
Bytes count from the edge after the arming edge.
A packet running when the receiver arms is ignored and is not counted as a drop.

Decoder timing
--------------

Each byte enters the host FIFO (16 entries, H-4) at the rising ``host_clk`` edge after it, where ``host_frm`` shows whether it was the last byte of its packet.
The decoder takes one entry per ``clk`` cycle and never stalls (H-5).
The write pointer reaches the decoder through a two-stage synchroniser on ``clk``.
With the FIFO drained, as it always is at 25 MHz, the decoder takes an entry in the second or third ``clk`` cycle after the cycle in which the writing ``host_clk`` edge falls.
The take frame of a packet is the frame in which the decoder takes its last entry.
The verdict on a packet falls in the ``clk`` cycle after the one in which its last entry is taken.
The verdict cycle is the third or fourth ``clk`` cycle after the cycle of the ``host_clk`` edge that samples ``host_frm`` at 0 after the last byte.
Which of the two it is depends on the phase of the clocks and is not fixed (Orders left free).

.. list-table::
   :header-rows: 1

   * - Verdict
     - Effect at the ports
     - Row
   * - Any drop
     - The drop count (3 bits, modulo 8) increments and the last drop kind takes the drop code at the end of the verdict cycle. The output frame of the sample processed in the verdict frame shows them if the verdict cycle is 0 to 58. A verdict in cycle 59 shows from the next frame's sample on.
     - H-6, H-7
   * - ASSIGN or UNASSIGN accepted
     - The packet enters the setup slot at the end of the verdict cycle and applies at its stated sample.
     - C-1
   * - TIMING accepted, verdict in cycles 0 to 44 of frame f
     - Stored as the station's pending TIMING at the end of the next cycle. It takes part in the decision for window starts from frame f+1.
     - C-5
   * - TIMING accepted, verdict in cycles 45 to 59 of frame f
     - Stored at the end of cycle 0 or 1 of frame f+1, in arrival order. It takes part in the decision for window starts from frame f+2.
     - C-5

Drops
-----

The checks run in the order of the table.
The first that fails names the kind.

.. list-table::
   :header-rows: 1

   * - Code
     - Kind
     - Condition
     - Row
   * - 4
     - FIFO overflow
     - A byte of the packet was lost (Host FIFO overflow)
     - H-8, H-5
   * - 1
     - malformed
     - Header type not 1, 2 or 3, or station 8 to 15
     - H-9
   * - 2
     - cut-off
     - ``host_frm`` fell before the type's length
     - H-10
   * - 1
     - malformed
     - More bytes than the type's length, wrong checksum, a zero bit set, ASSIGN pulse count not 8 or 9, ``GRI`` outside 20000 to 262143, or D not below ``GRI``
     - H-11
   * - 3
     - late
     - (stated sample - count of the take frame) mod 2^24 outside 8 to 2^23 - 1. The stated sample is G0, A or S.
     - H-12
   * - 5
     - busy
     - ASSIGN or UNASSIGN while the setup slot holds a packet
     - H-13

A dropped packet has no other effect (H-6).
Its fields are not stored and no station state changes.
Drop kind 0 means no drop since reset.
A packet ignored at start-up (H-3) or cut by a reset (X-5) is not counted.

Output link
===========

One output frame of 15 bytes is sent in every frame from frame 2 on.
Byte q of a frame is driven on ``olink_dat`` from the edge that starts cycle 4q+1 to the edge that starts cycle 4q+5, one ``clk`` period after ``olink_clk`` rises (O-2).
The receiver samples byte q at the ``olink_clk`` rise that starts cycle 4q+4, three ``clk`` periods after launch.
Byte 14 is sampled at the ``olink_clk`` rise that starts cycle 0 of the next frame.
``olink_frm`` is 1 with byte 0 only, from the edge that starts cycle 1 to the edge that starts cycle 5 (O-3).
Output frames follow each other without an idle byte.
In frames 0 and 1, ``olink_clk`` runs and no output frame is sent (O-4).
``olink_frm`` and ``olink_dat`` stay 0 until the edge that starts cycle 1 of frame 2 (O-4).
The output frame sent in frame f carries sample f - 2 (F-5).
The first output frame after reset carries sample count 0.

======== ========= ====================================== ================================================== ===============
Byte     Bits      Field                                  Format                                             Row
======== ========= ====================================== ================================================== ===============
2c, 2c+1 15:8, 7:0 Cleaned sample y of channel c (0 to 3) 16-bit two's complement, high byte first           N-9, E-10, E-12
8-10     23:0      Sample count n                         24 bits, most significant byte first               F-3
11       7:5       Last drop kind                         Code of the drop table, 0 none                     H-6
11       4:2       Zero
11       1:0       Window mask bits 9:8                   0 with eight stations                              T-6
12       7:0       Window mask bits 7:0, bit i station i  1 when sample n lies in a window of station i      T-6
13       7:0       Busy count of the sample               Unsigned, 0 to 57                                  E-9
14       7:5       Drop count                             Unsigned, modulo 8                                 H-6
14       4         Re-alignment busy                      1 when a re-alignment ran in the frame of sample n Q-6
14       3         Output saturated                       1 when y of any channel clipped                    E-10
14       2         Gain or estimate saturated             1 when any g or e of the sample clipped            E-5, E-6
14       1         Refresh saturated                      1 when any refresh word of the frame clipped       R-1, R-3
14       0         Zero
======== ========= ====================================== ================================================== ===============

The frame of sample n is the frame that processes it.
Bit 1 of byte 14 also counts a refresh word whose write C-4 cancels.
Every field describes the frame of sample n, except the drop count and kind (Decoder timing).

======================================================== ========== =========
From the ``adc_cnv`` rise that converts sample n to      clk cycles Time
======================================================== ========== =========
the ``olink_frm`` rise for the output frame of sample n  121        1008.3 ns
the ``olink_clk`` rise that samples byte 0               124        1033.3 ns
the ``olink_clk`` rise that samples byte 14              180        1500.0 ns
======================================================== ========== =========

Cleaned samples
---------------

The cleaned samples, the busy count and the flags of byte 14 follow from the ADC samples and the commands applied.
Station timing T-1 to T-7 sets the windows, replica indices and signs.
Engine rows E-1 to E-12 set the estimates and y.
Refresh rows R-1 to R-4 set the replica words, with the LFSR reset values of R-4.
Resampler rows Q-1 to Q-6 set the words after a re-alignment.
With no station assigned, y = x, the window mask is 0, the busy count is 0 and bits 1 to 4 of byte 14 are 0 (E-12).

Commands
========

Setup slot
----------

One ASSIGN or UNASSIGN at a time waits to apply, chip-wide (C-1).
It applies at its stated sample, ASSIGN at G0 and UNASSIGN at A.
It leaves the slot at the end of cycle 59 of the frame before the frame that processes its stated sample.
An ASSIGN or UNASSIGN whose verdict falls in the apply frame or later finds the slot free.

An ASSIGN applying at sample a has these effects.

* The station is assigned with the packet's fields, F = 0 and the stated parity for the group at G0 (C-2).
* An open window of the station closes at a.
* The four gains of the station are g0 in the frame of a (E-11).
* The empty flag is set. Every replica word the station reads counts as zero until its first complete window ends (T-7).
* The pending TIMING of the station is deleted if S is earlier than a, and kept otherwise (C-4).
* A kept TIMING loses its deferred mark (C-4). A kept TIMING that was deferred selects the first pulse of the new group, which is granted without the resampler (C-9).
* A re-alignment that the station runs or has reserved stops before the frame of a (C-4).
* The station's refresh writes left from the frame before a that fall in the frame of a are cancelled (C-4). A window that opens at a writes its words.

An UNASSIGN applying at sample a unassigns the station (C-3).
An open window closes at a.
The pending TIMING is deleted or kept, and any re-alignment stops, as for an ASSIGN (C-4).
An unassigned station opens no window, and its window mask bit stays 0.

TIMING
------

A TIMING becomes the station's pending TIMING when it is stored (Decoder timing), replacing an earlier pending TIMING and its deferred mark (C-5).
A pending TIMING never applies to an unassigned station.
Coarse delay and fraction switch together when the window of the selected pulse opens (C-6).
The selected pulse is the first pulse j, not yet opened, whose new start n = base(j) + D' is not earlier than S and lies at least 513 samples after the station's last window start (C-7).
After an ASSIGN, G0 - 513 counts as the last window start until the station opens a window (C-7).
A window opened before the ASSIGN does not count, and every n not earlier than G0 meets the 513-sample rule.
Pulses before the selected pulse open at their old start o = base(j) + D with the old timing.
The decision for the selected pulse is made at sample min(n, o) (C-8).

.. list-table::
   :header-rows: 1

   * - Outcome
     - Condition
     - Seen at the ports
     - Row
   * - Granted without the resampler
     - F' = F, or the empty flag is set
     - The window opens at n with D' and F'. The pending TIMING is cleared.
     - C-8, C-9
   * - Granted with the resampler
     - F' differs from F, the empty flag is clear, and the resampler is free for n (Resampler arbitration)
     - The window opens at n with D' and F'. A re-alignment runs in the 74 frames from n, and byte 14 bit 4 is 1 for samples n to n+73. The station's refresh pauses in those frames.
     - C-11, Q-4, R-2
   * - Refused
     - F' differs from F, the empty flag is clear, and the resampler is not free for n
     - The window opens at o with the old timing unless a newer TIMING selects the pulse. The TIMING stays pending, marked deferred, for later pulses.
     - C-8

A granted TIMING with n later than o holds the pulse until n.
No window of the station opens at o in that case.

Resampler arbitration
---------------------

The resampler is free for a request with new start n in a decision frame when all of these hold (C-9).

* No other station holds a reservation. A reservation whose start n falls in the decision frame counts as a re-alignment that starts in that frame.
* Any running re-alignment has ended before n. Its start plus 74 frames is not later than n.
* No station of higher priority asks in the same decision frame.

Deferred requests have priority over others, and among equals the lowest station number wins (C-10).
Only the request of highest priority can be granted.
If the resampler is not free for it, every request of that frame is refused.
At most one request is granted per frame.
A granted request with n later than the decision frame reserves the resampler from the decision until n (C-11).
A reservation or a re-alignment of a station whose ASSIGN or UNASSIGN applies in the decision frame does not count.

Reset and test
==============

Reset
-----

``rst_n`` is the only reset (X-1).
Its minimum low time is 200 ns (X-2).
When ``rst_n`` falls, ``adc_sclk``, ``adc_cnv``, ``olink_clk``, ``olink_frm``, ``olink_dat`` and ``scan_out`` go to 0 without waiting for a clock edge (X-3).
They stay 0 until frame 0 starts.
In functional mode, frame 0 starts at the third rising ``clk`` edge after ``rst_n`` rises.
A rise of ``rst_n`` within the recovery window of the first edge may add one edge.
``adc_cnv``, ``adc_sclk`` and ``olink_clk`` rise at that edge.
Reset sets every station to unassigned, empties the setup slot, deletes every pending TIMING, stops the resampler, clears the drop count and kind, empties the FIFO and sets the refresh LFSRs to their R-4 values (X-4).
Replica banks keep their contents, which never reach the ports (T-7).
A reset during traffic drops the packet in flight without a count and cuts the output frame in flight (X-5).

Test mode
---------

============= =========== ========= ======== =================
``test_mode`` ``scan_en`` Mode      ``clk``  Use
============= =========== ========= ======== =================
0             0           func      120 MHz  Normal operation
1             1           shift     20 MHz   Scan chain shift
1             0           capture   20 MHz   Stuck-at capture
0             1           not used
============= =========== ========= ======== =================

``test_mode`` and ``scan_en`` are held at 0 in functional mode.
``scan_en`` at 1 opens every clock gate and makes every scan flip-flop load from its chain (G-3).
With ``test_mode`` at 1, ``rst_n`` resets every register directly and the host domain runs on ``clk`` (X-6).
Only the two reset synchronisers are bypassed.
The FIFO pointer synchronisers and the core-ready synchroniser stay in their paths and run on ``clk``.
``host_clk`` is then unused, and frame 0 starts at the first rising ``clk`` edge after ``rst_n`` rises.
The host receiver arms at the third rising ``clk`` edge after ``rst_n`` rises, if ``host_frm`` is 0.
The decoder timing of H-7 holds with ``clk`` edges in place of ``host_clk`` edges (X-6).
There are four chains, from ``scan_in[c]`` to ``scan_out[c]``.
Their order and length are fixed when the chains are stitched and are not part of this interface.
The SRAM contents are not on any chain.
In functional mode after frame 0, ``scan_out`` carries no meaning and is not checked.

Requests that meet
==================

Every case in which requests meet on one station, one setup slot, the resampler or the host FIFO has the outcome below.
Order means the order of the verdicts, which is the order of the packets on the host link.
The decoder gives one verdict at a time, so two packets never meet in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 34 50 10

   * - Case
     - Requests
     - Outcome at the ports
     - Rows
   * - IC-1
     - ASSIGN or UNASSIGN, for any station, while another waits in the setup slot
     - The second is dropped as busy (5).
     - C-1, H-13
   * - IC-2
     - ASSIGN, then TIMING of the same station with S earlier than G0
     - The TIMING is pending when the ASSIGN applies and is deleted.
     - C-4
   * - IC-3
     - ASSIGN, then TIMING of the same station with S not earlier than G0
     - The TIMING is kept and switches timing at its selected pulse. While the empty flag is set it is granted without the resampler.
     - C-4, C-9, C-12
   * - IC-4
     - TIMING, then ASSIGN of the same station
     - As IC-2 and IC-3, by S against G0.
     - C-4
   * - IC-5
     - TIMING and UNASSIGN of the same station, in either order
     - S earlier than A deletes the TIMING. Otherwise it is kept and never applies while the station is unassigned. A later ASSIGN deletes it if S is earlier than G0.
     - C-4, C-5
   * - IC-6
     - ASSIGN and UNASSIGN of the same station, in either order, before the first applies
     - The second is dropped as busy (5).
     - H-13
   * - IC-7
     - TIMING, then TIMING of the same station, before the first is decided
     - The second replaces the first. A deferred mark of the first is cleared.
     - C-5
   * - IC-8
     - TIMING of a station whose earlier TIMING is granted for a pulse that has not opened yet
     - The pulse opens at the first TIMING's n with its timing. The second TIMING is decided at a later pulse.
     - C-7, C-8
   * - IC-8a
     - TIMING of a station whose earlier TIMING was refused for a pulse that has not opened yet
     - The second TIMING may select that pulse (C-7).
     - C-7, C-8
   * - IC-9
     - ASSIGN or UNASSIGN applying while the station's window is open
     - The window closes at the apply sample. Its mask bit is 0 from that sample unless a new window opens there. The station's refresh writes left from the frame before the apply sample that fall in the frame of the apply sample are cancelled, and the LFSR still steps. A window that opens at the apply sample writes its words.
     - C-2, C-3, C-4, R-4
   * - IC-10
     - ASSIGN or UNASSIGN applying while the station runs or has reserved a re-alignment
     - The re-alignment stops before the frame of the apply sample. Byte 14 bit 4 is 0 from that sample unless another re-alignment runs.
     - C-4, Q-6
   * - IC-11
     - TIMING stored while the station's window is open
     - The open window keeps its timing. The selected pulse starts at least 513 samples after the open window's start.
     - C-6, C-7
   * - IC-12
     - TIMING of a station whose own re-alignment runs
     - Decided at its selected pulse like any other. The running re-alignment ends within 74 frames, before the station's next window.
     - C-7, Q-4
   * - IC-13
     - TIMING needing the resampler while another station's re-alignment runs or is reserved
     - Granted only if no reservation is held and the run ends before n. Otherwise refused and deferred.
     - C-8, C-9
   * - IC-14
     - Two or more stations needing the resampler in one decision frame
     - Deferred first, then the lowest station number. At most one is granted. The others are refused and deferred.
     - C-10
   * - IC-15
     - Two or more stations whose TIMING needs no resampler in one decision frame
     - All are granted.
     - C-9
   * - IC-16
     - TIMING whose verdict falls in cycles 45 to 59
     - The decision at the start of the next frame uses the pending TIMING stored before it, or none. The new TIMING takes part from the frame after (Decoder timing).
     - C-5
   * - IC-17
     - Bytes that find the host FIFO full
     - The byte is lost, the rest of its packet is discarded and the packet is dropped as FIFO overflow (4). A byte of the next packet that arrives while the end mark of the overflowing packet still waits for room is also lost, and that packet is dropped as FIFO overflow as well. If that packet ends while the mark still waits, the mark closes both packets and they count as one drop.
     - H-5, H-8
   * - IC-18
     - Engine reads, refresh writes and resampler accesses on one bank
     - A fixed schedule separates them. No access conflict reaches the ports.
     - B-1 to B-7

The FIFO fills only when ``host_clk`` runs above about 100 MHz (H-5).
At 25 MHz no byte is lost.

Orders left free
================

These orders are left free by the specification and by the design.
A bench either keeps its stimulus clear of them or accepts every outcome listed.

.. list-table::
   :header-rows: 1

   * - Order
     - Range
     - Outcomes that follow
   * - Verdict cycle of a packet against the host pins
     - Third or fourth ``clk`` cycle after the cycle of the ``host_clk`` edge that samples ``host_frm`` at 0 after the last byte
     - The output frame that first shows a drop (H-7). Whether a packet is late (H-12). Whether an ASSIGN or UNASSIGN finds the slot busy when its verdict is next to the apply frame of the waiting one. Whether a TIMING takes part in the decision at the frame boundary next to its verdict.
   * - Start of frame 0 after ``rst_n`` rises
     - Third or fourth rising ``clk`` edge
     - Sample numbering against time.
   * - Arming of the host receiver after ``rst_n`` rises
     - Fifth or sixth rising ``host_clk`` edge, if ``host_frm`` is 0
     - Whether a packet that starts at that edge is received.
   * - Scan chain order and length
     - Set when the chains are stitched
     - Shift patterns.

Differences settled
===================

Each row was a difference between the specification and the RTL.
The specification now states the RTL's behaviour, with its reason in the row named.
The model follows it, and the bench run named compares the RTL with the model there.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Row
     - Behaviour now specified
     - Status
   * - C-5
     - A TIMING accepted in cycles 45 to 59 is stored in cycle 0 or 1 of the next frame and misses the decision at the start of that frame.
     - Settled; bench ``one`` (missed decision), ``contention`` (4 ns burst joins at once)
   * - C-4, C-8
     - An ASSIGN that keeps a pending TIMING clears its deferred mark. No outcome at the ports changes.
     - Settled; bench ``contention``
   * - C-7
     - After an ASSIGN, G0 - 513 counts as the last window start. A window opened before the ASSIGN does not count.
     - Settled; bench ``contention``
   * - H-7
     - The phase between ``host_clk`` and ``clk`` also decides the late check, the busy check and the first decision that a TIMING joins, next to the boundaries named in H-7.
     - Settled; no bench run: the bench keeps its packets clear of these boundaries (Orders left free)
   * - H-5
     - A packet whose bytes arrive while the end mark of an overflowing packet waits is also dropped as FIFO overflow.
     - Settled; no bench run: the bench sends packets at frame starts only, and the mark waits for a few ``host_clk`` cycles
   * - X-6
     - Test mode bypasses the two reset synchronisers only. The FIFO pointer synchronisers and the core-ready synchroniser stay in their paths.
     - Settled; no bench run: the bench runs in functional mode only
