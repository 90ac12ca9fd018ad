==========================================
Kermesite-CRIC specification
==========================================

Kermesite-CRIC is an eLoran cross-rate interference canceller.
It sits between four serial ADCs, fed by two crossed-loop H-field antennas, and the timing processor that tracks weak stations.
For up to ``NSTA`` strong stations it keeps an adaptive replica of each station's pulse, aligns it to the station's group repetition interval and phase code, and subtracts it from every channel.
This document is the reference for the RTL, the model (``model/cric_model.py``) and the testbench.
Every numbered row is a requirement that a test or a run checks.
Figures that rest on estimates are marked (est.).
Physical figures name the run that made them; the run table in ``runs/`` gives each run's commit.

Sizes
=====

.. list-table::
   :header-rows: 1

   * - Row
     - Item
     - Value
   * - S-1
     - Stations (``NSTA``), one replica bank each
     - 8 (range 6 to 10 in the plan; 6 to 8 by R-3)
   * - S-2
     - Passes per sample (``NPASS``)
     - floor(48 / ``NSTA``) = 6
   * - S-3
     - Channels
     - 4
   * - S-4
     - Replica length (``RLEN``)
     - 512 samples (256 us at 2 MS/s)
   * - S-5
     - Replica word
     - 64 bits: channel c in bits [16c+15:16c]
   * - S-6
     - Resampler taps, phases
     - 8 taps, 64 phases
   * - S-7
     - Sample counter
     - 24 bits, wraps after 8.39 s

Clocks, frames and sample counts
================================

All core logic runs on ``clk`` (120 MHz, 8.333 ns).
Time is divided into frames of 60 ``clk`` cycles (500 ns, one sample at 2 MS/s).
The frame cycle ``fc`` counts 0 to 59.
"Cycle X" below means frame cycle X, and a register "loaded in cycle X" takes its new value at the clock edge that ends cycle X.

.. list-table::
   :header-rows: 1

   * - Row
     - Rule
   * - F-1
     - After reset the first frame is frame 0. Frames follow without gaps.
   * - F-2
     - The ADC converts sample F at the start of frame F. Sample F is shifted in during frame F and processed during frame F+1.
   * - F-3
     - The sample count of the frame is the count of the sample that it processes: F-1 modulo 2^24 in frame F. Frame 0 processes no sample.
   * - F-4
     - All stated samples in host packets are sample counts. Comparisons between counts are modulo 2^24: count a is later than b when (a - b) mod 2^24 lies in 1 to 2^23 - 1.
   * - F-5
     - The cleaned output of sample n is sent on the output link during frame n+2.
   * - F-6
     - Station state (window, timing, assignment) changes only between frames. "At sample c" means "from the start of the frame that processes sample c".

Number formats
==============

All values are two's complement.
``sat16(v)`` clips v to -32768 .. 32767.
``>>>`` is an arithmetic shift right (rounding toward minus infinity).

.. list-table::
   :header-rows: 1

   * - Row
     - Quantity
     - Format
   * - N-1
     - ADC sample x
     - 16 bits signed, integer LSB
   * - N-2
     - Residual r
     - 20 bits signed. Never saturated: \|x\| + 8 x 32768 < 2^19.
   * - N-3
     - Replica word R[k], per channel
     - 16 bits signed
   * - N-4
     - Signed replica sR = s x R, s = +1 or -1 from the phase code
     - 17 bits signed
   * - N-5
     - Gain g, per station and channel
     - 16 bits signed, 14 fraction bits (1.0 = 16384)
   * - N-6
     - Estimate e, per station and channel
     - 16 bits signed, integer LSB
   * - N-7
     - Gain step shift mu
     - 6 bits, 0 to 63
   * - N-8
     - Refresh shift alpha
     - 4 bits, 0 to 15
   * - N-9
     - Cleaned sample y
     - sat16(r) after the last estimate of the sample
   * - N-10
     - Resampler tap h
     - 16 bits signed, 14 fraction bits
   * - N-11
     - Fractional timing offset F
     - 6 bits, units of 1/64 sample

Station timing
==============

Each assigned station has a group start G, a group repetition interval ``GRI`` (samples), a pulse count (8 or 9), two phase codes A and B, the parity of the current group (A or B), a coarse delay D (samples) and a fractional offset F.

.. list-table::
   :header-rows: 1

   * - Row
     - Rule
   * - T-1
     - Pulse j of a group (j = 0 .. count-1) has the nominal time base(j) = G + 2000 j for j < 8 and G + 18000 for j = 8 (the master's ninth pulse, 2 ms after the eighth).
   * - T-2
     - The window of pulse j opens at W = base(j) + D and covers the 512 samples W .. W+511. Sample W+k has replica index k.
   * - T-3
     - The sign s of every sample of pulse j's window is -1 when bit j of the group's phase code is 1, else +1. A group of parity A uses code A; parity alternates each group.
   * - T-4
     - After the last pulse of a group, G advances by ``GRI`` and the parity toggles.
   * - T-5
     - A window never opens while the same station's window is open.
   * - T-6
     - The window mask bit of a station is 1 in each frame that processes a sample of one of its windows.
   * - T-7
     - An empty flag, set when an ASSIGN applies, clears at the end of the station's first complete window. While it is set, every replica word that the station reads counts as zero.

Host link and packets
=====================

The host link carries bytes on ``host_dat[7:0]`` at the rising edge of ``host_clk`` (25 MHz) while ``host_frm`` is 1.
A packet is one run of bytes with ``host_frm`` at 1.
Packets are separated by at least one ``host_clk`` cycle with ``host_frm`` at 0.
``host_clk`` may stop after ``rst_n`` rises and between packets, after the edge that samples ``host_frm`` at 0.
Multi-byte fields are sent most significant byte first.

.. list-table::
   :header-rows: 1

   * - Row
     - Rule
   * - H-1
     - Byte 0 is the header: bits [7:4] type (1 ASSIGN, 2 UNASSIGN, 3 TIMING), bits [3:0] station.
   * - H-2
     - The last byte is a checksum: the sum of all bytes of the packet is 0 modulo 256.
   * - H-3
     - After reset the receiver accepts nothing until both clock domains are out of reset and ``host_frm`` has been 0 for one ``host_clk`` cycle. A packet already running at that time is ignored and not counted.
   * - H-4
     - Bytes pass through an asynchronous FIFO of 16 entries. Each entry holds a byte, a last-byte mark and a lost mark.
   * - H-5
     - The decoder takes one entry a cycle and never stalls, so the FIFO cannot fill at the specified clock rates. At a ``host_clk`` above about 100 MHz it can: a byte that finds the FIFO full is lost, the rest of its packet is discarded, and the packet is dropped as FIFO overflow. The packet then ends with a mark entry, which takes the next free entry. A byte that arrives while the mark waits finds no free entry: it is lost, and its packet is also dropped as FIFO overflow. A packet that ends while the mark still waits shares that mark: the two packets count as one drop.
   * - H-6
     - A dropped packet has no effect. It increments a 3-bit drop count and sets the last drop kind, both shown in every output frame.
   * - H-7
     - The decoder takes the last byte of a packet in the second or third ``clk`` cycle after the cycle of the ``host_clk`` edge that samples ``host_frm`` at 0 after it, and gives its verdict in the next cycle. The phase between the two clocks decides which, and no design can fix it, since the clocks have no phase relation. If the two possible take cycles lie on either side of a frame boundary, the phase decides the sample count of the late check (H-12). If the two possible verdict cycles do, it decides the output frame that first shows a drop and whether the setup slot is still busy (H-13). If they lie on either side of the boundary between cycles 44 and 45, it decides the first window decision that a TIMING joins (C-5). Every other output field depends on the phase only through these outcomes. The drop count and kind change within 4 frames of the end of the packet.

ASSIGN, type 1, 20 bytes:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - header
   * - 1-3
     - ``GRI`` in samples, 20000 to 262143
   * - 4-6
     - initial coarse delay D, below ``GRI``
   * - 7-9
     - group start G0 (sample count)
   * - 10
     - bit 7: parity of the group at G0 (0 A, 1 B); bits [3:0]: pulse count, 8 or 9; bits [6:4] zero
   * - 11-12
     - phase code A, bits [8:0] (bit j: pulse j negative)
   * - 13-14
     - phase code B, bits [8:0]
   * - 15-16
     - initial gain g0
   * - 17
     - mu, bits [5:0]
   * - 18
     - alpha, bits [3:0]
   * - 19
     - checksum

UNASSIGN, type 2, 5 bytes: header, apply sample A (bytes 1-3), checksum.

TIMING, type 3, 9 bytes: header, new coarse delay D' (bytes 1-3, below 2^18), new fraction F' (byte 4, 0 to 63), stated sample S (bytes 5-7), checksum.

.. list-table::
   :header-rows: 1

   * - Row
     - Drop kind (code)
     - Cause
   * - H-8
     - FIFO overflow (4)
     - see H-5
   * - H-9
     - malformed (1)
     - unknown type or station at or above ``NSTA`` in the header
   * - H-10
     - cut-off (2)
     - ``host_frm`` fell before the type's length
   * - H-11
     - malformed (1)
     - more bytes than the type's length, wrong checksum, or a field out of its range (unused bits set, pulse count not 8 or 9, ``GRI`` or D out of range, F' above 63)
   * - H-12
     - late (3)
     - the stated sample (ASSIGN: G0; UNASSIGN: A; TIMING: S) is less than 8 samples after the sample count of the frame in which the decoder takes the packet's last byte
   * - H-13
     - busy (5)
     - an ASSIGN or UNASSIGN arrives while another ASSIGN or UNASSIGN waits to apply

Checks are made in the order of the table; the first that fails names the kind.

Commands
========

.. list-table::
   :header-rows: 1

   * - Row
     - Rule
   * - C-1
     - One ASSIGN or UNASSIGN at a time waits to apply, chip-wide (the setup slot). It applies at its stated sample: ASSIGN at G0, UNASSIGN at A.
   * - C-2
     - ASSIGN applies: the station is assigned with the packet's fields, F = 0, the group at G0 has the stated parity, the four gains are set to g0, the empty flag is set. An open window of the station closes.
   * - C-3
     - UNASSIGN applies: the station is unassigned. An open window closes. An unassigned station opens no window and its bank is never enabled.
   * - C-4
     - When an ASSIGN or UNASSIGN applies at sample a, the station's pending TIMING is deleted if its S is earlier than a and kept otherwise. An ASSIGN clears the deferred mark of the TIMING that it keeps. A deferred TIMING has S not later than the new start of a pulse of the old group, so a kept one selects the first pulse of the new group (C-7), which is granted without the resampler while the empty flag is set (C-9): the mark would change no outcome. A re-alignment that the station runs or holds a reservation for is stopped before the frame of a, so that its bank sees no access from the start of that frame. The station's refresh writes left from the frame before a that fall in the frame of a are cancelled. A window that opens at a writes its words.
   * - C-5
     - A TIMING is stored in the station as its pending TIMING, replacing an earlier pending one and its deferred mark. A TIMING accepted in cycles 0 to 44 is stored at the end of the next cycle. A TIMING accepted in cycles 45 to 59 is stored in cycle 0 or 1 of the next frame, in arrival order: the timers decide the next frame's window starts from cycle 46 on and need a steady pending TIMING. The delay never makes a TIMING miss its new start: the late check (H-12) puts S at least 8 samples after the count of the frame that takes the packet, and the TIMING joins the decisions for the frames that process that count plus 2 and later. A pending TIMING never applies to an unassigned station.
   * - C-6
     - A pending TIMING applies at a window start only: coarse delay and fraction switch together when the window of the selected pulse opens.
   * - C-7
     - The selected pulse is the first pulse j, not yet opened, whose new start n = base(j) + D' is not earlier than S and is at least 513 samples after the station's last window start. After an ASSIGN, G0 - 513 counts as the last window start until the station opens a window: the ASSIGN has closed any earlier window at G0 and cancelled its refresh writes in the frame of G0 (C-2, C-4), so the bank is free for a window from G0 on. Every n not earlier than G0 then meets the rule. Pulses before the selected pulse open with the old timing.
   * - C-8
     - The decision for pulse j is made at sample min(n, o), where o = base(j) + D is its old start. If the TIMING is granted, pulse j opens at n with the new timing and the pending TIMING is cleared. If it is refused, pulse j opens at o with the old timing unless a newer TIMING selects it, and the pending TIMING stays for later pulses, marked deferred.
   * - C-9
     - A TIMING is granted if F' equals F, or the station's empty flag is set, or the resampler can start the station at n: no other station holds a reservation, any running re-alignment has ended before n (its start plus 74 frames is not later than n), and no other station with a higher priority asks in the same frame.
   * - C-10
     - Priority among stations that ask for the resampler in one frame: deferred requests first, then the lowest station number. At most one is granted per frame.
   * - C-11
     - A granted TIMING that changes F on a station whose empty flag is clear reserves the resampler from the decision until n. The re-alignment starts in the frame of n, which is the first frame of the window.
   * - C-12
     - No re-alignment runs for an empty or unassigned station.

The outcome of every order of ASSIGN, TIMING and UNASSIGN on one station follows from C-1 to C-12:

.. list-table::
   :header-rows: 1

   * - Order (by arrival)
     - Outcome
   * - ASSIGN, then TIMING with S before G0
     - The TIMING is pending when the ASSIGN applies and is deleted (C-4).
   * - ASSIGN, then TIMING with S at or after G0
     - The TIMING is kept; it switches timing at the first eligible window. While the empty flag is set no re-alignment runs (C-12).
   * - TIMING, then ASSIGN
     - As the two rows above, by the TIMING's S against G0.
   * - TIMING, then UNASSIGN
     - With S before A: deleted. With S at or after A: kept but never applied while the station is unassigned; a later ASSIGN deletes it if S is before its G0.
   * - UNASSIGN, then TIMING
     - Same as the row above.
   * - ASSIGN, then UNASSIGN (or the reverse) before the first applies
     - The second is dropped as busy (H-13).
   * - ASSIGN or UNASSIGN while a re-alignment of the station runs
     - The re-alignment stops at its last frame before the apply sample (C-4); the bank contents are not used again, because the station is unassigned or empty.
   * - TIMING, then TIMING
     - The second replaces the first while the first has not applied.
   * - TIMING on a station whose re-alignment runs
     - Decided at its selected pulse like any other; the running re-alignment always ends within 74 frames, before the station's next window.

Engine
======

The engine has four channel lanes.
Each lane keeps one running residual r.
Stations are issued one per cycle; an issue of station i in cycle t uses the residual as it stands in cycle t.

.. list-table::
   :header-rows: 1

   * - Row
     - Rule
   * - E-1
     - At the start of the frame r = x (sign-extended) in every lane.
   * - E-2
     - The stations in window are issued in a fixed order for all passes of the frame: stations whose window was already open in the previous frame (k at least 1), ascending, then stations whose window opens in this frame (k = 0), ascending. N is the number of stations in window and q the position in the order.
   * - E-3
     - The pass length is P = max(N, 6). The first issue is at cycle d, with d = max(0, 3 - N_old) if any station opens this frame and d = 0 otherwise (the word for k = 0 is usable from cycle 3).
   * - E-4
     - Pass p (0 .. ``NPASS``-1) issues position q in cycle t = d + p P + q.
   * - E-5
     - Pass 0 of station i: g unchanged, e = sat16((g x sR) >>> 14).
   * - E-6
     - Passes 1 and later: g = sat16(g + ((r x sR) >>> mu)), then e = sat16((g x sR) >>> 14), both with the residual r of the issue cycle.
   * - E-7
     - The estimate of an issue in cycle t is added in cycle t+5: from cycle t+6 on, r = r + e_old - e, where e_old is the station's estimate from its previous pass in this frame (0 in pass 0).
   * - E-8
     - Gains persist from sample to sample and from window to window. An ASSIGN sets them to g0.
   * - E-9
     - The busy count of the sample is t_last + 7, where t_last is the last issue cycle; it is 0 when no station is in window. Its largest value is 57 (d = 3, N = 8): 3 + 48 + 6.
   * - E-10
     - The cleaned sample of lane c is y = sat16(r) after the last estimate lands.
   * - E-11
     - An ASSIGN's g0 is loaded at the start of the frame in which it applies.
   * - E-12
     - A frame with no station in window gives y = x and busy count 0.

The residual loop (read r, multiply, gain add, multiply, estimate, sum) holds six registered stages, so a station issued in cycle t can be issued again in cycle t+6 with its own estimate already in r.

Replica refresh
---------------

.. list-table::
   :header-rows: 1

   * - Row
     - Rule
   * - R-1
     - After the last estimate of the frame lands, each station in window whose refresh is not paused writes back word k: R' = sat16(R + ((s x (r + e) - R + dither) >>> alpha)), with r the lane's final residual, e the station's final estimate and R the word it read (0 while empty).
   * - R-2
     - A station's refresh is paused in every frame in which its re-alignment runs (the first 74 frames of the window in which it starts).
   * - R-3
     - Two refresh lanes compute one station each per cycle: stations 2m and 2m+1 in cycle 60 - ceil(``NSTA``/2) + m (56 to 59 for 8 stations). Lane 0 takes the even stations, lane 1 the odd ones. For 9 or 10 stations the first writes would fall in cycle 57, on the look-ahead read (B-4), so this schedule holds for 6 to 8 stations only.
   * - R-4
     - Dither: each refresh lane has a 32-bit Galois LFSR, shifted right with feedback mask 0x80200003 (x^32 + x^22 + x^2 + x + 1, period 2^32 - 1). Reset values: lane 0 0x00000001, lane 1 0x8BADF00D. The dither of channel c is the low alpha bits of the state rotated right by 8c. The LFSR steps once after each refresh word that its lane computes, including a word whose write C-4 cancels; a paused word (R-2) is not computed and does not step it.

The dither makes the expected refresh step exact. Without it, truncation would bias every word by about -2^(alpha-1).

Resampler
=========

A re-alignment rewrites a station's 512 words in place so that they match its new fractional offset.

.. list-table::
   :header-rows: 1

   * - Row
     - Rule
   * - Q-1
     - With old fraction F and new F', phase ph = (F' - F) mod 64 and shift sh = 1 if F' < F, else 0.
   * - Q-2
     - New word R'[k] = sat16((sum over t = 0..7 of h[ph][t] x R[k - 4 + sh + t] + 8192) >>> 14), per channel, with R[m] = 0 for m outside 0..511. R is the content at the start of the re-alignment.
   * - Q-3
     - The taps h[ph][t] are the ROM in ``rtl/resampler_taps.svh``, generated by ``scripts/gen_taps.py``. Phase 0 is the identity (h[0][4] = 16384, other taps 0). Every phase sums to 16384.
   * - Q-4
     - One re-alignment runs at a time. It lasts 74 frames from the window's first frame.
   * - Q-5
     - The engine reads the old word 0 and the new words 1 to 511 in that window.
   * - Q-6
     - The re-alignment busy flag of an output frame is 1 when a re-alignment ran in the frame that processed its sample.

Bank access order
=================

Each bank is one single-port SRAM.
The cycle given is the one at whose ending edge the SRAM is clocked.
Commands are made two cycles earlier and pass a register at the engine and one at the SRAM's pin edge.
Read data pass a register at the pin edge and one at the engine, and are usable three cycles after the access.

.. list-table::
   :header-rows: 1

   * - Row
     - Cycle
     - Access
   * - B-1
     - 0
     - read of word 0 for a station whose window opens in this frame
   * - B-2
     - 0, 1
     - refresh writes of the previous frame, stations 4-5 and 6-7 (R-3)
   * - B-3
     - 1 to 56
     - resampler reads and writes, on the bank being re-aligned only
   * - B-4
     - 57
     - look-ahead read of word k+1 for each station in window with k at most 510
   * - B-5
     - 58, 59
     - refresh writes of stations 0-1 and 2-3

Resampler slots.
In the first frame of a re-alignment, words 0 to 4 are read in cycles 1 to 5, and steps start at cycles 9 + 8s (s = 0..5).
In later frames, steps start at cycles 1 + 8s (s = 0..6).
Step j (j = 0 .. 512, counted from the start) reads word j+5 in its first cycle if j+5 is at most 511, computes word j over eight cycles, and writes word j-1 in its fifth cycle if j is at least 1.
Step 512 falls in frame 73, so the re-alignment lasts 74 frames.
Word j (j at least 1) is written before the engine's look-ahead read of it in frame j-1.

.. list-table::
   :header-rows: 1

   * - Row
     - Rule
   * - B-6
     - A bank is enabled (A_MEN = 1) only in its station's window, in the two cycles of refresh writes that follow the window's last frame, or while its re-alignment runs. An unassigned station's bank is never enabled.
   * - B-7
     - No two accesses to one bank fall in the same cycle. The order above makes this so: a station whose window opens has no refresh pending, and the re-aligned bank has no refresh writes.

ADC interface
=============

.. list-table::
   :header-rows: 1

   * - Row
     - Rule
   * - A-1
     - ``adc_sclk`` = ``clk`` / 3: it rises at the start of cycles 3p (p = 0..19), is high for two cycles and low for one. 20 bit periods of 25 ns make a frame.
   * - A-2
     - ``adc_cnv`` is 1 in cycles 0 to 5 of every frame. The ADC converts on its rising edge.
   * - A-3
     - Each ADC drives its word MSB first on ``adc_sdo[c]``: bit 15-b during bit period 3+b (b = 0..15), changing at most 11 ns after the rising ``adc_sclk`` edge that starts the period.
   * - A-4
     - Bit 15-b is captured by ``clk`` at the edge at which ``adc_sclk`` rises again (the start of cycle 12 + 3b). The capture is a multicycle path of three ``clk`` periods from the launching ``adc_sclk`` edge; an assertion in ``adc_rx`` checks the capture phase.
   * - A-5
     - The complete sample is handed to the engine at the end of cycle 59.

Output link
===========

.. list-table::
   :header-rows: 1

   * - Row
     - Rule
   * - O-1
     - ``olink_clk`` = ``clk`` / 4: it rises at the start of cycles 4q (q = 0..14), high for two cycles, low for two.
   * - O-2
     - Byte q of a frame is driven on ``olink_dat`` from the start of cycle 4q+1 to the end of cycle 4q+4, launched one ``clk`` period after ``olink_clk`` rises, so the receiver's ``olink_clk`` edge comes three ``clk`` periods after launch. An assertion in ``olink_tx`` checks the launch phase.
   * - O-3
     - ``olink_frm`` is 1 with byte 0 only.
   * - O-4
     - Frames 0 and 1 after reset send no output frame. ``olink_frm`` and ``olink_dat`` stay 0 until the edge that starts cycle 1 of frame 2.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0-7
     - y of channels 0 to 3, each high byte then low byte
   * - 8-10
     - sample count
   * - 11
     - bits [7:5] last drop kind (0 none), bits [4:2] zero, bits [1:0] window mask bits 9:8
   * - 12
     - window mask bits 7:0 (bit i: station i; bits at or above ``NSTA`` are 0)
   * - 13
     - busy count of the sample (E-9)
   * - 14
     - bits [7:5] drop count, bit 4 re-alignment busy (Q-6), bit 3 output saturated (any channel, E-10), bit 2 gain or estimate saturated in this sample, bit 1 replica refresh saturated in this frame's refresh (R-1, R-3), bit 0 zero

Reset
=====

.. list-table::
   :header-rows: 1

   * - Row
     - Rule
   * - X-1
     - ``rst_n`` is the only reset. It is asserted asynchronously and released synchronously in each clock domain by two-stage synchronisers.
   * - X-2
     - Minimum low time: 200 ns (24 ``clk`` and 5 ``host_clk`` cycles), which covers both synchronisers and the FIFO pointers.
   * - X-3
     - During reset and until frame 0 starts: ``adc_sclk``, ``adc_cnv``, ``olink_clk``, ``olink_frm``, ``olink_dat`` and ``scan_out`` are 0.
   * - X-4
     - Reset clears every station to unassigned, the setup slot, every pending TIMING, the resampler, the drop count and kind, and the FIFO. Replica banks keep their contents, which are never read before an ASSIGN's first window ends (T-7).
   * - X-5
     - There is no reset of one domain alone. A reset in mid-traffic drops the packet in flight and the output frame in flight.
   * - X-6
     - In test mode (``test_mode`` = 1) the two reset synchronisers are bypassed, so ``rst_n`` resets every register directly, and the host domain runs on ``clk``. The FIFO pointer synchronisers and the core-ready synchroniser stay in their paths and run on ``clk``: with one clock they are two-stage delays, tested through the scan chains like any other register. The host receiver arms at the third rising ``clk`` edge after ``rst_n`` rises. The decoder timing of H-7 holds with ``clk`` edges in place of ``host_clk`` edges.

Clock gating
============

.. list-table::
   :header-rows: 1

   * - Row
     - Rule
   * - G-1
     - Chip-level gates, one per unit branch: engine, banks, resampler, station timers, host decoder.
   * - G-2
     - Unit and station gates on register groups, whose enables combine the unit term (function, pipeline valid) and the station term.
   * - G-3
     - At most two gate cells on any clock path. Every gate is an ``sg13g2_slgcp_1`` with ``scan_en`` on its test enable.
   * - G-4
     - Each station's bank gate clocks its SRAM and pin-edge registers.
   * - G-5
     - At least 90% of flip-flops sit behind a gate. Always clocked: reset synchronisers, frame and sample counters, ADC and output-link shift control, host-link synchronisers.

Performance
===========

.. list-table::
   :header-rows: 1

   * - Row
     - Item
     - Target
   * - P-1
     - Core clock
     - 120 MHz at slow_1p08V_125C, 5% OCV, 0.25 ns setup uncertainty
   * - P-2
     - Engine cycles per sample, all eight windows open
     - at most 60 (E-9 gives 57 at most)
   * - P-3
     - Standard-cell power, no station assigned
     - at most 15% of full load
   * - P-4
     - Standard-cell power, two stations in window
     - at most 35% of full load
   * - P-5
     - Static IR drop per rail at full-load power
     - at most 1.6% (2% at 1.25 times full load)
   * - P-6
     - Clock insertion delay, clk pad to every register and SRAM clock pin
     - at most 3.5 ns at every corner
   * - P-7
     - Clock skew
     - at most 0.6 ns
   * - P-8
     - Flip-flops behind a clock gate
     - at least 90%

Pins
====

Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` (board load at most 10 pF).
The ring holds 38 signal pads, 12 core supply pads and 9 IO supply pads.
The clock pad takes the westernmost slot of the south edge, beside an IO ground pad.

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Supply pads
   * - West
     - ``adc_sdo[3:0]`` in, ``adc_sclk`` out, ``adc_cnv`` out
     - ``vdd_w``, ``vss_w``, ``iovdd_w``, ``iovss_w``
   * - North
     - ``host_clk``, ``host_frm``, ``host_dat[7:0]`` in
     - ``vdd_n0``, ``vdd_n1``, ``vss_n0``, ``vss_n1``, ``iovdd_n``, ``iovss_n``
   * - East
     - ``olink_clk``, ``olink_frm``, ``olink_dat[7:0]`` out
     - ``vdd_e``, ``vss_e``, ``iovdd_e``, ``iovss_e``
   * - South
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[3:0]`` in; ``scan_out[3:0]`` out
     - ``vdd_s0``, ``vdd_s1``, ``vss_s0``, ``vss_s1``, ``iovdd_s``, ``iovss_s0``, ``iovss_s1``

Pad instances are named ``u_pad_`` followed by the port name and bit (``u_pad_adc_sdo0``) or the supply name (``u_pad_vss_n1``).

Port budgets
============

Delays are at the pins, against the clock named.

.. list-table::
   :header-rows: 1

   * - Row
     - Ports
     - Mode
     - Budget
   * - PB-1
     - ``adc_sdo[3:0]`` in
     - func
     - 0 to 11 ns after ``adc_sclk`` rises (25 ns bit period)
   * - PB-2
     - ``host_frm``, ``host_dat[7:0]`` in
     - func
     - 0 to 18 ns after ``host_clk`` rises (40 ns period)
   * - PB-3
     - ``olink_frm``, ``olink_dat[7:0]`` out
     - func
     - output delay 0 to 14 ns before ``olink_clk`` rises (33.33 ns period)
   * - PB-4
     - ``adc_cnv`` out
     - func
     - output delay 0 to 10 ns against ``adc_sclk``
   * - PB-5
     - ``scan_in[3:0]``, ``scan_en`` in
     - shift
     - 0 to 10 ns after ``clk`` rises (50 ns period)
   * - PB-6
     - ``scan_out[3:0]`` out
     - shift
     - output delay 0 to 10 ns before ``clk`` rises
   * - PB-7
     - ``rst_n``, ``test_mode`` in
     - all
     - asynchronous; ``rst_n`` is synchronised (X-1), ``test_mode`` is static

Size
====

We keep eight stations.
The requirements name eight SRAMs and define full load as all eight windows open.
The plan estimated about 32,000 cells: 31,600 logic cells and 5,600 flip-flops (est.).
Synthesis of the full design gives three times as many logic cells.
The planned size is corrected to the measured figures below, and the estimate stays beside them.

Measured figures are from run pass-5, synthesis of the RTL at commit ``350e0c5``.
Cells are logic cells without buffers and SRAMs.
Buffers are those that synthesis inserts, and the floorplan stage removes them again.
Flops are ``sg13g2_dfrbp*`` cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (est.)
     - Flops (est.)
     - Cells (pass-5)
     - Buffers (pass-5)
     - Flops (pass-5)
   * - engine (8 multipliers, gains, estimates, pipeline)
     - 12,000
     - 2,100
     - 50,150
     - 53,506
     - 3,815
   * - 8 bank interfaces
     - 2,400
     - 1,200
     - 1,192
     - 0
     - 1,120
   * - 8 station timers
     - 3,400
     - 900
     - 25,991
     - 1,017
     - 2,072
   * - resampler (4 MACs, ROM, delay line)
     - 7,000
     - 700
     - 14,464
     - 1,120
     - 1,048
   * - host link, ADC, output link, clocks, core glue
     - 2,300
     - 700
     - 3,705
     - 191
     - 896
   * - tree and repair buffers
     - 4,500
     - 
     - added after synthesis
     - 
     - 
   * - chip
     - 31,600
     - 5,600
     - 95,502
     - 55,834
     - 8,951

* The engine alone has 50,150 logic cells (run pass-5).
* Its eight multipliers are about 12,000 cells: 1,640 cells for 20 x 17 bits and 1,340 for 16 x 17 bits (run trial-1).
* A station timer has about 3,200 cells against 425 planned. It holds its pending TIMING, the selected-pulse arithmetic and several 24-bit count comparisons (run trial-1).
* Runs trial-1 to pass-4 synthesised 94,869 logic cells and 8,876 flops.
  Pass-5 includes the engine change of commit ``36e8ec2`` and the setup decode and sample registers of commit ``350e0c5``, and gives 95,502 and 8,951.
* Run pass-5 placed 107,726 cells (47.5% utilisation, 47.4% predicted at the floorplan).
* The final layout of run pass-4 holds 116,459 cells. 21,590 of them were added after synthesis by repair, scan lockup latches, the clock tree and the ECO rounds.
* Trial synthesis at six stations gives 77,556 logic cells (trial record, earlier RTL). No station count comes near 32,000 cells, because the engine and the resampler hardly scale with ``NSTA``.
* ``NSTA`` stays 8. Nine and ten stations also break the refresh schedule (R-3).

Floorplan
=========

The die is square.
The core is sized so that the final layout, not the synthesised netlist, sits at 52% utilisation.
Utilisation is the area of cells and SRAMs over the core area.

Cell growth
-----------

Repair, scan, the clock tree and the ECO rounds add cell area after synthesis.
The growth factors are taken from the runs that went through to a final layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell area
     - Over synthesis
     - Run
   * - synthesis, without synthesis buffers
     - 1,232,732 um2
     - 1.000
     - trial-1 to pass-4 (94,869 logic cells)
   * - placement
     - 1,503,798 um2
     - 1.220
     - trial-3, kept by pass-1 to pass-4
   * - final layout
     - 1,727,180 um2
     - 1.401
     - pass-3
   * - final layout
     - 1,730,671 um2
     - 1.404
     - pass-4

We take the larger final factor, 1.404.

Die and core
------------

Core side = sqrt((1.404 x synthesis cell area + SRAM area) / 0.52), rounded to the nearest 30.24 um step.
It is never less than the SRAM ring needs.
30.24 um is 63 sites of 0.48 um and 8 rows of 3.78 um.
Figures are from the floorplan report of run pass-5 (RTL of commit ``350e0c5``).

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - synthesis cell area
     - without synthesis buffers
     - 1,233,186 um2
   * - SRAM area
     - 8 x 784.48 um x 191.34 um
     - 1,200,819 um2
   * - predicted final cell area
     - 1.404 x 1,233,186 um2
     - 1,731,393 um2 (est.)
   * - core side for 52% final
     - sqrt((1,731,393 + 1,200,819) um2 / 0.52)
     - 2,374.6 um
   * - core side for the SRAM ring
     - 2 x 784.48 + 40 + 191.34 + 60 um
     - 1,860.3 um
   * - core side
     - 79 x 30.24 um
     - 2,388.96 um
   * - core margin
     - 140 um (bond pad and seal ring) + 180 um (pad) + 40 um (core ring) = 360 um, up to 12 x 30.24 um
     - 362.88 um
   * - die side
     - 2,388.96 + 2 x 362.88 um
     - 3,114.72 um
   * - die area
     - 3,114.72 um squared
     - 9.70 mm2
   * - utilisation at synthesis
     - (1,233,186 + 1,200,819) um2 / core area
     - 42.6%
   * - predicted utilisation at placement
     - (1.220 x 1,233,186 + 1,200,819) um2 / core area
     - 47.4% (est.)
   * - predicted utilisation of the final layout
     - (1,731,393 + 1,200,819) um2 / core area
     - 51.4% (est.)

* 78 steps (2,358.72 um) would give 52.7% final, and 79 steps give 51.4%. 79 is nearer 52%.
* The specification's die-area goal is 9.33 to 9.91 mm2: the frozen design's final cell and SRAM area (2,931,490 um2) at 54% to 50%, plus the pad ring. 9.70 mm2 lies inside it.
* Runs trial-0 to pass-4 used a 2,177.28 um core and a 2,903.04 um die, sized for 52% at synthesis. The final layout of run pass-4 sat at 61.8%, and 57.1% at placement.
* The utilisation check fails outside 50% to 54% on the final layout.
* Run pass-5 placed its design at this outline at 47.5% (47.4% predicted). The final figure rests on pass-4's growth until a pass-5 final layout exists.

SRAM ring
---------

The SRAMs block Metal1 to Metal4.
Metal5 is horizontal and is the only signal layer over an SRAM.
A bus can therefore cross an SRAM only east-west, and nothing crosses the north and south rows north-south.
So no bank bus crosses an SRAM: the eight SRAMs form a pinwheel ring along the core edges, pin edges facing the centre.

* Each row or column stands flush with the core corner where it starts, going clockwise, and leaves a gap at the next corner.
* The two SRAMs of a row or column stand 40 um apart. The rows in that gap are removed, so no cell stands there.
* Rows are cut 5 um around each SRAM.
* Stations are numbered clockwise from the clock entry at the south-west gap. A change of ``NSTA`` moves no station.
* At six stations the north and south rows keep two SRAMs and the west and east columns one. At nine and ten, a second SRAM stands inside the west and east columns behind a 40 um pin-access channel. R-3 limits the RTL to eight.

Places of run pass-5 (lower left corner of the turned outline):

.. list-table::
   :header-rows: 1

   * - Station
     - Place
     - Orientation
     - x, um
     - y, um
     - Pin edge
   * - 0
     - west column, south
     - R90
     - 362.88
     - 362.88
     - east
   * - 1
     - north row, west
     - R0
     - 362.88
     - 2,559.06
     - south
   * - 2
     - north row, east
     - R0
     - 1,187.04
     - 2,559.06
     - south
   * - 3
     - east column, north
     - R270
     - 2,560.32
     - 1,965.60
     - west
   * - 4
     - south row, east
     - MX
     - 1,967.04
     - 362.88
     - north
   * - 5
     - south row, west
     - MX
     - 1,142.88
     - 362.88
     - north
   * - 6
     - west column, north
     - R90
     - 362.88
     - 1,186.92
     - east
   * - 7
     - east column, south
     - R270
     - 2,560.32
     - 1,141.56
     - west

* Corner gaps: 2,388.96 - (2 x 784.48 + 40) - 191.34 = 588.66 um, within 1.5 um after the site and row grid.
* The clock trunk enters through the south-west gap.
* North and south pad signals enter through the gaps. The host signals enter through the north-east gap.
* West and east pad signals cross the columns on Metal5.
* Each bank bus carries 64 read bits, 64 write bits, 9 address bits and a few controls, registered at both ends.
* A pin edge lies about 1,000 um from the core centre at the pass-5 outline (north row: 2,559.06 - 1,557.36 = 1,001.7 um).
* The engine sits at the centre, the resampler beside it, the bank interfaces along each pin edge, and the station timers between banks and engine. ``adc_rx`` is on the west, ``olink_tx`` on the east, the host logic below the north-east gap.

Pad order
---------

Pads are listed in order of rising coordinate: west to east on the north and south sides, south to north on the west and east sides.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Count
   * - West
     - ``vdd_w``, ``iovss_w``, ``adc_sdo0`` to ``adc_sdo3``, ``adc_sclk``, ``adc_cnv``, ``iovdd_w``, ``vss_w``
     - 10
   * - North
     - ``vdd_n0``, ``iovdd_n``, ``vss_n0``, ``iovss_n``, ``host_clk``, ``host_frm``, ``host_dat0`` to ``host_dat7``, ``vdd_n1``, ``vss_n1``
     - 16
   * - East
     - ``vss_e``, ``iovss_e``, ``olink_clk``, ``olink_frm``, ``olink_dat0`` to ``olink_dat7``, ``iovdd_e``, ``vdd_e``
     - 14
   * - South
     - ``clk``, ``iovss_s0``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in0`` to ``scan_in3``, ``scan_out0`` to ``scan_out3``, ``vdd_s0``, ``vss_s0``, ``iovdd_s``, ``vdd_s1``, ``vss_s1``, ``iovss_s1``
     - 19

* The pads of a side's signal group stand at a 90 um pitch: an 80 um pad and a 10 um filler.
* Supply pads share out the rest of the side, at least 10 um from the next pad.
* Pads stand 140 um inside the die edge (70 um bond pad, 70 um to the seal ring) and are 180 um deep.
* The west and east groups are centred on their side.
* The north group is centred over the north-east gap of the SRAM ring, at x = 2,266 um at the pass-5 outline.
* The south group starts at the westernmost slot with ``clk``, and ``iovss_s0`` stands beside it.
* The pass-5 netlist holds 22 ``sg13g2_IOPadIn``, 16 ``sg13g2_IOPadOut16mA``, 6 ``sg13g2_IOPadVdd``, 6 ``sg13g2_IOPadVss``, 4 ``sg13g2_IOPadIOVdd`` and 5 ``sg13g2_IOPadIOVss``: 59 pads.

Clock tree
==========

The ``clk`` pad is in the south-west corner, and the far banks are in the north row and the east column.
The tree is built in three stages: a hand-placed trunk and spines, leaf trees below every gate, then balancing.

Structure
---------

* Trunk: ``sg13g2_buf_16`` from the ``clk`` pad through the south-west gap to the core centre, one every 700 um, wired at double width and spacing.
* Three taps at the centre: the trunk end for the ungated registers, one for the chip-level bank gate, and one for the other chip-level gates (engine, resampler, station timers, host decoder).
* Ring spines: the chip bank gate drives one root buffer and four spines of ``sg13g2_buf_16``, one a side, at 700 um. Each spine ends at the middle of its side's two ``A_CLK`` pins, where one buffer drives both bank gates.
* Each station's bank gate stands 8 um inside its SRAM's ``A_CLK`` pin. It clocks the SRAM and its pin-edge registers (G-4).
* Every clock gate with four or more loads drives one fixed ``sg13g2_buf_16`` beside it. Gates and registers below one gate get separate drivers, so that the register branch can be delayed to match.
* Leaf trees: clusters of at most 8 sinks within 80 um, two levels of clusters, a buffer stage every 250 um, ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``.
* Fanout: a clock net with more than 8 loads is split by location into groups of at most 8, each behind an ``sg13g2_buf_16``. The split runs in the tree stage, ahead of the balance.
* Balance: delay cells (``sg13g2_dlygate4sd1_1`` to ``sg13g2_dlygate4sd3_1``) ahead of the branch drivers, top down, then at the leaves, up to the latest sink less 0.15 ns (slow corner, placement parasitics).
* At most two gate cells lie on any clock path: a chip-level gate, then a unit or station gate (G-3).
* Run pass-1 built 10 trunk and spine buffers, 127 gate drivers and 137 leaf trees.

The spines were planned at 500 um.
At 500 um the bank branch was one buffer stage too deep: 3.512 ns insertion and 1.650 ns skew before balancing, slow corner (run pass-1).

Insertion budget
----------------

Insertion delay is measured from the ``clk`` pad pin to every register, latch and SRAM clock pin, in shift mode, so that every register is clocked from ``clk``.
The limits are 3.5 ns insertion and 0.6 ns skew at every corner (P-6, P-7).
They are judged on sign-off's extraction of the final layout: max RC at slow, nominal at typical, min RC at fast, late arrivals with the 5% derate.

Plan budget at the slow corner (est.):

.. list-table::
   :header-rows: 1

   * - Segment
     - Delay
   * - pad
     - 0.20 ns
   * - trunk and spine
     - 1.55 ns
   * - two gate cells
     - 0.55 ns
   * - three leaf levels
     - 0.60 ns
   * - sum
     - 2.90 ns
   * - with 5% derate
     - 3.05 ns
   * - margin to the limit
     - 0.45 ns

Path lengths at the pass-5 outline (est., from the floorplan coordinates):

* ``clk`` pad to the south-west gap: about 0.5 mm.
* Gap to the core centre: about 1.9 mm.
* Centre to the middle of a side's two ``A_CLK`` pins: about 1.37 mm.
* On to each bank gate: about 0.41 mm.
* Farthest bank gate: about 4.2 mm from the pad.
* This is about 0.3 mm more than at the 2,177.28 um core of runs pass-1 to pass-4. At the design review's 0.7 ns/mm that adds about 0.2 ns (est.).

Measured:

.. list-table::
   :header-rows: 1

   * - Run
     - Database and parasitics
     - Corner
     - Insertion
     - Skew
   * - pass-1
     - after the tree, placement parasitics
     - slow
     - 3.453 ns
     - 0.513 ns
   * - pass-1
     - after the tree, placement parasitics
     - typical
     - 2.400 ns
     - 0.377 ns
   * - pass-1
     - after the tree, placement parasitics
     - fast
     - 1.781 ns
     - 0.326 ns
   * - pass-1
     - final layout, OpenRCX nominal
     - slow
     - 2.512 ns
     - 0.614 ns (over)
   * - pass-4
     - final layout, OpenRCX nominal
     - slow
     - 2.530 ns
     - 0.632 ns (over)
   * - pass-4
     - final layout, OpenRCX nominal
     - typical
     - 1.612 ns
     - 0.397 ns
   * - pass-4
     - final layout, OpenRCX nominal
     - fast
     - 1.090 ns
     - 0.272 ns

* Sign-off's clocks check on the final layout of run pass-1 reported a latency of 2.852 ns and a skew of 1.127 ns (max RC, early and late derates) and a clock slew of 132 ps against 150 ps. That skew counts early against late arrivals and is not the measure of P-7.
* No run has yet measured insertion and skew on sign-off's extraction. The final clock report reads it from commit ``ed8be34``.
* After the tree, the slow insertion of run pass-1 leaves 47 ps. The longer trunk and spines of the pass-5 outline have to be taken from that.
* Pass-4's skew misses by 32 ps. The latest sinks are the ADC receiver's registers at 2.530 ns, below ECO round 1's split buffer ``clock_split_18`` (0.100 ns), which the balance did not see. The earliest are bank registers at 1.898 ns.
* The fanout split now runs ahead of the balance (commit ``ed8be34``). No run has used it yet.

Power grid and IR drop
======================

IR budget
---------

The requirement is a static IR drop of at most 2% per rail at 1.25 times full-load power.
Sign-off simulates full-load power, so the limit is carried to full load.

* Static drop is I x R. The grid is linear, and at a fixed supply I = P / VDD, so the drop is proportional to power.
* Drop at 1.25 P = 1.25 x drop at P.
* Drop at P <= 2% / 1.25 = 1.6%.
* At 1.20 V this is 19.2 mV per rail at full load, and 24.0 mV at 1.25 times full load.
* The chip is laid out flat, as one level, so the whole 1.6% belongs to it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - core power at full load: standard cells 51.71 mW, SRAM 0.58 mW
     - 52.29 mW
     - pass-4
   * - core current at 1.20 V
     - 43.6 mA
     - pass-4
   * - core current at 1.25 times full load
     - 54.5 mA
     - pass-4
   * - current per VDD pad, six pads, even share
     - 7.3 mA (est.)
     - pass-4
   * - largest effective grid resistance for 19.2 mV at 43.6 mA
     - 0.44 ohm (est.)
     - pass-4
   * - static drop at full load, VDD
     - 5.31 mV, 0.442%
     - pass-4
   * - static drop at full load, VSS
     - 5.01 mV, 0.417%
     - pass-4
   * - the same at 1.25 times full load, VDD and VSS
     - 0.553%, 0.521% (by the linear rule)
     - pass-4

No IR run has been made at the pass-5 outline.

Core grid
---------

The core grid uses TopMetal1 and TopMetal2, as the requirements ask.
Signals keep Metal1 to Metal5.

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width
     - Pitch
     - Note
   * - core ring
     - TopMetal1, TopMetal2
     - 10 um
     - 5 um spacing
     - 5 um outside the core; joined to the 12 core supply pads
   * - cell rails
     - Metal1
     - 0.44 um
     - one row, 3.78 um
     - follow the cells' supply pins, extended to the ring
   * - mesh
     - TopMetal1, vertical
     - 5 um
     - 75.6 um (20 rows), offset 18.9 um
     - via stacks down to Metal1
   * - mesh
     - TopMetal2, horizontal
     - 5 um
     - 75.6 um, offset 18.9 um
     - vias to TopMetal1
   * - north and south SRAM rows
     - Metal5, horizontal
     - 4 um
     - 24 um, offset 2 um
     - across the SRAMs' vertical Metal4 supply pins; vias Metal4 to Metal5 and Metal5 to TopMetal1
   * - west and east SRAM columns
     - TopMetal1
     - 4 um
     - 20 um, offset 2 um
     - across the turned, horizontal Metal4 supply pins; via stacks Metal4 to TopMetal1 and TopMetal1 to TopMetal2

* Two 5 um stripes every 75.6 um take 13.2% of each top layer.
* An SRAM's ``VDD!`` pins cover only the 38.8 um next to its pin edge, and ``VDDARRAY!`` the rest. The 24 um and 20 um strap pitches put a strap of each net inside that band.
* TopMetal1 runs parallel to the Metal4 pins of the north and south rows and never crosses them. Metal5 straps join them, and no signal crosses these rows.
* The west and east columns take TopMetal1 via stacks at each crossing, so Metal5 stays free for the west and east pad signals.
* The IO ring has its own supply pads (4 IOVDD, 5 IOVSS) and is joined by abutment.

Checks:

* Grid check of run pass-5's floorplan: VDD, VSS, IOVDD and IOVSS connected.
* Vias on each SRAM's Metal4 supply pins, run pass-5: 132 to 136 on ``VDD!``, 408 to 480 on ``VDDARRAY!``, 544 to 680 on ``VSS!``. The floorplan stage stops on an SRAM supply pin without vias.
* Sign-off's grid check (11 of 11 items) and IR check (2 of 2) pass on the final layout of run pass-4.
