unzha_rake block specification
==============================

unzha_rake is the receive baseband of a WCDMA/HSDPA modem with a GSM/EDGE
fallback. It takes 4-bit I and Q samples from a sigma-delta modulator,
decimates and filters them, despreads 15 SF16 codes on every rake finger,
weights each finger by its own pilot channel estimate, combines the fingers
and sends the combined symbols to the modem fabric as AXI4-Stream packets. In
GSM mode the filtered samples are sent instead. The block is built in sky130
with the sky130_fd_sc_hd cells and the kit's SRAM macros, flat, as one level
named ``unzha_rake``.

The filter plan and the time-multiplexed despreading follow "A 50mW HSDPA
Baseband Receiver ASIC with Multimode Digital Front-End" (ISSCC 2007, paper
14.4), sections on the digital front-end and the WCDMA/HSDPA receiver. Its
WLAN mode is not built. Everything seen at the ports is specified in the
unzha_rake interface specification, and the findings of the plan's review are
kept in the Design review.

The RTL is frozen from commit a3122ad, the last change that a failing test
called for (the output FIFO's free count, design review S8). A later RTL
change needs a reason from a report, a review or a failing test.

Rates and clocks
----------------

.. table:: Clocks

   ==========  ======================  ===========  ===========================  ==========  =====================
   Clock       Frequency               Period (ns)  Enters                       Setup       Insertion / skew (ns)
                                                                                 unc. (ns)
   ==========  ======================  ===========  ===========================  ==========  =====================
   core_clk    84.48 MHz (22 x chip)   11.837       south edge, west end         0.35        4.0 / 0.6
   mod_clk     61.44 MHz UMTS, 26 GSM  16.276       west edge, with its data     0.50        3.0 / 0.5
   fab_clk     50 MHz                  20.000       east edge, with the streams  0.60        3.5 / 0.6
   scan_clk    25 MHz, shift only      40.000       south edge                   0.60        not specified
   ==========  ======================  ===========  ===========================  ==========  =====================

Hold uncertainty is 0.05 ns on every clock. The three functional clocks are
asynchronous to each other. Their nominal rates give 16 modulator cycles and
22 core cycles per chip (3.84 Mchip/s), but the core paces itself from the
samples that arrive. The chip schedule starts on every fourth filter output
and ends within 21 core cycles, and the filter reaches 3 outputs in 16 cycles,
so the core keeps up with a modulator up to 3% fast (a 1% fast modulator gives
a chip every 21.78 core cycles).

.. table:: Sample rates

   ==========================  ==============  ==============
   Point                       UMTS            GSM
   ==========================  ==============  ==============
   modulator input             61.44 MS/s      26 MS/s
   CIC output (decimate 12)    bypassed        2.167 MS/s
   first half-band output      30.72 MS/s      1.083 MS/s
   second half-band output     15.36 MS/s      bypassed
   FIR output                  15.36 MS/s      1.083 MS/s
   ==========================  ==============  ==============

There are two timing modes. ``func`` has test_mode = 0 and scan_en = 0 and is
timed at the UMTS rates, which cover GSM. ``shift`` has test_mode = 1 and
scan_en = 1, and scan_clk then drives all three trees. Capture is clocked from
the functional clock pins and is not a timed mode.

Targets
-------

.. table:: Implementation targets

   =================================  ===========================================================
   Target                             Limit
   =================================  ===========================================================
   setup                              met at ss_100C_1v60 with 5% OCV, in both modes
   hold                               met at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, in both
                                      modes
   setup uncertainty                  0.35 ns core_clk, 0.50 ns mod_clk, 0.60 ns fab_clk and
                                      scan_clk
   hold uncertainty                   0.05 ns
   insertion delay and skew at ss     core_clk 4.0 / 0.6 ns, mod_clk 3.0 / 0.5 ns, fab_clk
                                      3.5 / 0.6 ns, over all sinks (registers and SRAM clock pins)
   hold buffers                       under 8% of the standard-cell area
   static IR drop                     3% on each rail, with 5 mW for each SRAM macro
   utilization                        45% of the core at the floorplan, by cells and macros
   throughput                         at most 22 core cycles per chip, with all 15 codes of every
                                      finger reaching the output
   =================================  ===========================================================

Setup is signed off at the slow corner only, where the paths are longest. The
core_clk budget is 11.837 ns less 0.35 ns of uncertainty and 5% of derate on
the data path, about 10.9 ns of logic and wire, and the slowest path at the
slow corner is a 13 by 12 multiplier or a 22-bit CIC integrator of some 35
cells.

Units
-----

.. table:: Units

   ===============  ==============  =====================================================
   Unit             Clock           Function
   ===============  ==============  =====================================================
   front_decimator  mod_clk         input registers, CIC (GSM only), first half-band
   sample_fifo      mod to core     8 entries in flops, Gray pointers
   channel_filter   core_clk        second half-band (UMTS), 63-tap FIR, gain cut, power
   chip_timer       core_clk        chip strobe, reference chip index and frame count
   finger           core_clk        NUM_FINGERS copies, each with one delay RAM
   combiner         core_clk        even and odd partial-sum RAMs, period readout
   stream_arbiter   core_clk        merges symbol, sample and status packets
   output_fifo      core to fab     512 words in one RAM, packet commit
   config_fifo      fab to core     8 entries in flops, Gray pointers
   config_decoder   core_clk        packet parser, configuration registers, status
   axis_input       fab_clk         configuration stream port
   axis_output      fab_clk         output stream port
   ===============  ==============  =====================================================

Wrappers hold every cell that is instantiated by name: sram_256x32,
sram_512x32, clock_gate (sky130_fd_sc_hd__sdlclkp with its test enable on
scan_en), clock_switch, sync_2ff and reset_sync.

NUM_FINGERS is a parameter of the top level from 3 to 5, and the macro count
is NUM_FINGERS + 3. The first synthesis gave 38,460 cells with three fingers,
41,110 with four and 45,061 with five (runs, finger count), so NUM_FINGERS is
3, the value nearest the planned 38,000 cells, and the block has six SRAM
macros.

Arithmetic
----------

All signals are two's complement. ``>>`` is an arithmetic shift right, which
rounds toward minus infinity. ``sat_n(x)`` clips x to the signed n-bit range
[-2^(n-1), 2^(n-1)-1]. I and Q are processed alike, and every rule below is
given for one rail. Every filter starts from zero history after the reset of
its own domain.

Front decimator
~~~~~~~~~~~~~~~

The modulator samples are registered on every rising edge of mod_clk. In
UMTS each sample becomes x = d * 256, a 12-bit value. In GSM each sample
enters an order-5 CIC decimating by 12 with a differential delay of one. Its
five integrators run at the input rate and its five combs at the output rate,
all on 22-bit values that wrap. Input samples are counted from 0 after
mod_rst_n is released: sample 0 is the one present at the third rising edge
of mod_clk after the pin rises, which is the first edge with the synchronized
reset released. The integrator value after sample 12k+11 is passed to the
combs to give output k. The CIC gain is 12^5 = 248,832, so the output
lies within +/-1,990,656, and x = c >> 10 is a 12-bit value.

The first half-band filter has the taps::

   h = [3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3] / 512

and decimates by two. Its inputs x[n] are counted from 0, and output m is
computed when x[2m+1] arrives::

   a = sum over i = 0..10 of h_i * x[2m+1-i]
   y[m] = sat_12((a + 256) >> 9)

Each output is a 24-bit FIFO entry, I in bits 23:12 and Q in bits 11:0.

Channel filter
~~~~~~~~~~~~~~

In UMTS the second half-band filter applies the same taps and rule to the FIFO
entries, counted from 0 after the core reset. In GSM it is bypassed and the FIFO entries go straight to the FIR.

The FIR has 63 symmetric taps c_0 .. c_62 with c_k = c_(62-k), set from 32
coefficient registers C[0] .. C[31] (12-bit, C[31] is the centre tap c_31).
With v[n] the FIR input and y[n] its output::

   y[n] = sum over k = 0..62 of c_k * v[n-k]

computed exactly in 30 bits (the bound is 32 * 4094 * 2048 < 2^28). The
hardware forms 31 pre-added pairs and the centre tap, and six
multiply-accumulates per rail reach three outputs in 16 cycles. The order of
the products does not change the result.

The filter works in frames of 16 cycles and gives the outputs of a frame two
cycles apart. The fingers' chip schedule needs 21 cycles, so the outputs are
paced: an output leaves at least 5 cycles after the one before it and at least
16 cycles after the third before it. Consecutive chip strobes are
then 21 or more cycles apart, and at most three outputs wait for their slot.

The gain cut uses the shift s = g + 4, where g (0 to 15) is the configured
gain shift::

   chip    = clip((y + 2^(s-1)) >> s, -127, 127)      (8 bits, UMTS)
   sample  = sat_16((y + 2^(s-1)) >> s)               (16 bits, GSM)

The chip range is symmetric so that descrambling (below) never overflows.

The power measurement takes p = sat_16(y >> 14) on both rails and forms
E = sum of (p_I^2 + p_Q^2) over blocks of 256 FIR outputs, counted from the
first output after the core reset. The status reply gives E >> 8 of the last
complete block, as an unsigned 32-bit value (0 before the first block ends).

Chip timing
~~~~~~~~~~~

In UMTS the FIR outputs are numbered n = 0, 1, 2 ... from the core reset, and
outputs 4k to 4k+3 are the four samples of chip k. The sample phase of output
n is n mod 4. The chip strobe follows output 4k+3. In GSM there is no chip
strobe.

The timer gives each chip a reference chip index r (0 to 38,399) and keeps a
16-bit reference frame count F. After the core reset the first chip has
r = 0. Each later chip has r = (r_previous + 1) mod 38,400, except that the
first chip after a frame offset write has r equal to the written offset. F
counts up by one at every chip whose r is 0 (the first chip after reset
included), and wraps.

Fingers
~~~~~~~

Each finger has an enable, a delay d of 0 to 2047 quarter chips and a
scrambling code number n of 0 to 8191. Its chip delay is D = d >> 2 and its
sample phase p = d mod 4. The finger's chip index for chip k is
f = (r_k - D) mod 38,400, and its frame starts where f = 0. It takes the FIR
sample of chip k with phase p, after the gain cut (an 8-bit complex value x).

A finger is off, waiting or running. Enabling it makes it wait. A waiting
finger starts running at its next frame start, which becomes its chip 0. Its
pilot history and accumulators start from zero there, and its delay RAM holds
nothing yet. The scrambling code generator is prepared from n when n is
written (one core cycle per step, at most 8,191 cycles), so a code must be
written at least 8,192 core cycles before the frame start at which it is to be
used.

A write of delay or code to an enabled finger is held pending. At the finger's
next frame start under its old settings the finger stops: it sends the result
buffer already loaded, then no more, and waits under the new settings. If the
new settings give a frame start on that same chip, it starts again at once.
Disabling a finger stops it at once and drops its result buffer.

Descrambling uses the downlink Gold code n of TS 25.211/25.213 (section 5.2.2
of 25.213). The x register holds x(0..17) with x(0) = 1 and the rest 0, and is
stepped n times when the code is written. The y register starts with all
ones. Both step once a chip::

   x(i+18) = x(i+7) + x(i)                                       mod 2
   y(i+18) = y(i+10) + y(i+7) + y(i+5) + y(i)                    mod 2
   zI(i)   = x(i) + y(i)                                         mod 2
   zQ(i)   = x(i+4) + x(i+6) + x(i+15) + y(i+5) + y(i+6) + y(i+8)
             + y(i+9) + y(i+10) + y(i+11) + y(i+12) + y(i+13)
             + y(i+14) + y(i+15)                                 mod 2

Both registers are reloaded at every frame start of the finger, so chip f
takes zI(f) and zQ(f). The code is rotated by 45 degrees, and the descrambled
chip is x times conj(C) (1+j)/2 with C = (1-2zI) + j(1-2zQ):

   ======  ======  ===================
   zI      zQ      descrambled chip e
   ======  ======  ===================
   0       0       x
   0       1       j x  = (-xQ, xI)
   1       0       -j x = (xQ, -xI)
   1       1       -x
   ======  ======  ===================

e is 8 bits on each rail, since x lies within +/-127.

The pilot symbol m (SF256, code 0) is P_m = sum of e over the finger's chips
f = 256m to 256m+255, a 16-bit value. A frame holds 150 of them, and the
count runs on across frames. The finger keeps the last three complete pilots.
Those before it started are zero.

Chip e of finger chip f is written into the delay RAM and read back 512 chips
later, so the data codes are despread from chip g = f - 512 (mod 38,400) while
chip f is written. Nothing is read before the finger's chip 512. Data symbol
s of chip g is g div 16 (0 to 2,399 in a frame). The OVSF chip of code c
(1 to 15) for chip g is::

   w_c(g) = (-1)^popcount(bitrev4(c) AND (g mod 16))

and code c's accumulator sums w_c(g) * e over the symbol's 16 chips, a
12-bit complex value A_c. A code enable mask (codes 1 to 15) is sampled by
each finger at the start of each of its data symbols, and only enabled codes
are accumulated and sent.

While data symbol s of chip g is despread, the channel estimate is
h = P_(m-1) + P_m + P_(m+1) with m = g div 256. P_(m+1) completes with the
finger's chip 256(m+2) - 1, just before the read side enters pilot period m.
P_(m+2) completes on the last chip of that period, and the symbol that ends
on the same chip must still use P_(m-1), P_m and P_(m+1). h is 18 bits, and
its weight is w = h >> 6, 12 bits on each rail.

On the 16th chip of a symbol the 15 sums and w move into the result buffer.
During the next symbol period each enabled code's sum is weighted by the
conjugate of w::

   R_I = (A_I w_I + A_Q w_Q) >> 10
   R_Q = (A_Q w_I - A_I w_Q) >> 10

each within 16 bits (the bound is 2 * 2032 * 1524 / 1024 = 6,048).

.. table:: Finger slot schedule (cycles after the chip strobe)

   ========  ================================================================
   Cycle     Work
   ========  ================================================================
   0         f mod 512 and the frame-start compares for the active and pending
             delays are registered
   1         start, stop or restart; descrambling; the Gold registers step;
             the delay RAM reads an even chip's word or writes two chips; the
             code enable mask is sampled on a symbol's first chip
   2         the delay RAM's read data is registered
   3 to 17   code c = cycle - 2: its entry is selected, the chip added or
             subtracted and written back through the entry's clock gate
   18        on a symbol's 16th chip the sums, w and k move into the result
             buffer
   19        the pilot sum takes e, and a finished pilot enters the history
             after the load of cycle 18
   20        idle, so the next strobe can come at cycle 21
   ========  ================================================================

The weighting multiplier is one 12 by 12 multiplier used four times a code.
The first result is offered 25 cycles after the strobe that loaded the buffer
and each further code 5 cycles later, so the 15 codes leave 77 cycles after
the load when the combiner takes them at once. The buffer must be empty before
the next load, 352 cycles later at the nominal rate.

Symbol index
~~~~~~~~~~~~

A result goes to the combiner with its code c and its symbol index::

   k = (s + 2400 F_f) mod 128 = (s + 96 (F_f mod 4)) mod 128

where s is the data symbol in the frame and F_f is the reference frame count
at the finger's frame start that began the frame of chip g. k counts symbols
without a break across frames, and every finger gives one transmitted symbol
the same k. The period index is j = k mod 64.

Combiner
~~~~~~~~

The combiner adds each result into the partial sum of period j and code c,
16 bits on each rail, wrapping. The sum therefore does not depend on the
order in which the fingers arrive, and with at most five fingers it never
wraps (5 x 6,048 < 32,768). The RAM is chosen by j mod 2 (even RAM for even
j) and the word address is {(j >> 1) mod 32, c}, so word 0 of each group of 16
is unused. I is in bits 31:16 and Q in bits 15:0.

Each finger tells the combiner whether it is counted and the next symbol
index n_f that it will deliver. A running finger is counted. It delivers all
enabled codes of symbol k and then sets n_f = (k + 1) mod 128, at once if no
code is enabled. When it starts running, n_f is the index of the first symbol
of its frame, 96 (F_f mod 4) mod 128.

The combiner keeps a 7-bit readout index q. Period q has passed a finger when
(n_f - q) mod 128 lies in 1 to 95. Period q is complete when at least one
finger is counted and it has passed every counted finger. It is then read out
as a symbol packet (its 15 words, codes 1 to 15, from period j = q mod 64),
its words are cleared, and q counts up by one. q starts at n_f of the first
finger to be counted, and is reloaded so whenever the count of counted
fingers rises from zero.

The index is 7 bits wide, although the RAMs hold 64 periods, because a finger
that starts during traffic has its n_f up to 65 symbols ahead of q: its delay
buffer holds 32 symbols, the delay spread adds up to 32 more, and the slowest
finger's result is one symbol late. A 64-period window would take such a
finger for one that has not passed q, and its first results would then land
on a period that is still open. In steady state every counted finger lies
within 34 symbols of q.

Both RAMs are cleared in 512 cycles after every core reset, and again when the
last counted finger stops being counted, so that a later start finds no
stale sums. Results that arrive during a clear are dropped.

Two results for one word inside the read-modify-write pipeline are forwarded,
so neither is lost. A result for the period being read out cannot arrive,
because that period has passed every counted finger.

Memories
--------

.. table:: Memories

   ============================  ====================================  =====================  =================================
   Instance                      Macro                                 Ports used             Contents
   ============================  ====================================  =====================  =================================
   g_finger[N].u_finger          sky130_sram_1kbyte_1rw1r_32x256_8     port 0, core_clk       512 descrambled chips
   .u_delay_ram
   u_combiner.u_even_ram         sky130_sram_2kbyte_1rw1r_32x512_8     port 0, core_clk       partial sums, even periods
   u_combiner.u_odd_ram          sky130_sram_2kbyte_1rw1r_32x512_8     port 0, core_clk       partial sums, odd periods
   u_output_fifo.u_ram           sky130_sram_2kbyte_1rw1r_32x512_8     port 0 write, port 1   output packets
                                                                       read (fab_clk)
   ============================  ====================================  =====================  =================================

The macros register their inputs on the rising edge and give read data after
the falling edge. Read data is registered at the next rising edge by a
register within about 100 um of the pins, with no logic in between. On the
six macros that use port 0 only, port 1 is deselected (csb1 high, clk1 and
addr1 low). The delay RAM holds two chips a word, the even chip in bits 15:0
(I in 15:8, Q in 7:0) and the odd chip in bits 31:16, at address (f div 2)
mod 256.

The macros have a typical Liberty view only, so every timing figure at their
pins is an estimate and carries a 10% derate.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as it is tall, and its core is
sized so that the standard cells and macros of the synthesized netlist fill
45% of it. With about 0.46 mm2 of cells and 1.43 mm2 of macros this gives a
core of about 2,600 um by 1,620 um. Data flows from west to east.

.. table:: Macro placement

   ==================================  =======  ======  ==============================================
   Macros, west to east                Row      Orient  Place
   ==================================  =======  ======  ==============================================
   delay RAMs of fingers 0 and 1,      north    R0      flush with the core top, from x = 700 um,
   even partial-sum RAM                                 60 um apart
   delay RAM of finger 2, odd          south    MX      flush with the core bottom, from x = 700 um,
   partial-sum RAM                                      60 um apart
   output FIFO RAM                     middle   R0      below the even RAM, its west edge in line
                                                        with the even RAM's, midway between the rows
   ==================================  =======  ======  ==============================================

The south row is mirrored so that every port 0 faces the middle band, where
the finger and combiner logic lies next to its RAM's pins. Macro top edges
stand about 0.8 um above a multiple of 6.9 um, which routes cleanly past the
macro pins.

Global placement holds every unit in a region of its own, laid out along the
data flow. The regions are inclusive, so the top-level glue and the repair
buffers may enter them, and they are released once global placement ends, so
that legalization and the later repairs are free to place the buffers they add.
Synthesis merges the configuration FIFO's read multiplexer into the decoder, so
the FIFO stands beside the decoder and its 264 entry bits do not cross a
finger. The repeaters that timing-driven placement adds join no region, and
are moved to the median of their pins before legalization.

.. table:: Placement regions

   ==============  =========================================================  ==================================================
   Region          Units                                                      Place
   ==============  =========================================================  ==================================================
   modulator       front_decimator, sample_fifo, the mod_clk reset and        west edge, 200 um wide, 700 um tall, centred on
                   gsm_mode synchronizers                                     mod_clk
   filter          channel_filter                                             from the modulator region to the macro rows, the
                                                                              full core height
   finger0 to 2    each finger                                                260 um deep at the port-0 edge of its delay RAM
   decoder         config_decoder                                             between the north and south fingers
   configuration   config_fifo and both its reset synchronizers               200 um wide at the west end of the combiner
                                                                              band, beside the decoder at its height
   combiner        combiner, chip_timer, stream_arbiter                       from the configuration region to the output
                                                                              FIFO RAM, north of the odd RAM
   output          output_fifo                                                below the output FIFO RAM, at its port 0
   fabric          axis_input, axis_output, the fab_clk synchronizers         east of the output FIFO RAM, at the east edge
   ==============  =========================================================  ==================================================

.. table:: Pins

   =====  ============================================================  ======
   Edge   Pins                                                          Layer
   =====  ============================================================  ======
   west   mod_clk at the middle, mod_data_i and mod_data_q beside it    met3
   east   fab_clk at the middle, s_axis and m_axis                      met3
   south  core_clk within 100 um of the southwest corner, the resets,   met2
          scan_clk, scan_en, test_mode, scan_in and scan_out
   =====  ============================================================  ======

Signals route on met1 to met4. The power grid has met1 rails, vertical met4
straps and horizontal met5 straps every 27.2 um, which also cross and connect
each macro's met4 supply pins (vccd1 and vssd1). Each met5 strap ends in a
block supply pin at the west and east edges, and these are the feed points for
the static drop analysis.

Clocks
------

Each functional clock enters through its clock switch and then drives its
own tree. The limits are met at ss_100C_1v60 with the 5% late derate: the
latest rising edge at any register, latch or SRAM clock pin at most 4.0 ns
after the pin for core_clk, 3.0 ns for mod_clk and 3.5 ns for fab_clk, and the
spread between the earliest and latest sink at most 0.6, 0.5 and 0.6 ns.

core_clk enters at the southwest corner while its 9,022 sinks lie across the
die. Its tree is built by the flow's own script so that every sink passes the
same stages. The switch's clock inverter drives a trunk of clock inverters
(double width and spacing on met3 and met4) to the centre of the box around
the sinks. From there an H-tree of clkinv_16 halves the box across its longer
side at every level, so its branch points follow from the geometry and each
level drives two equal branches. The smallest boxes, about 190 by 200 um, each
hold a tap. A tap drives, for each leaf of up to 24 sinks within 150 um
(width plus height), either the clock gate of those sinks or, for free sinks,
a matched driver, and behind it one leaf buffer (clkbuf_16). A clock gate
whose registers span several leaves is copied once for each further leaf with
the same enable and test pins, and every gated register passes exactly one
gate, so the CIC's comb history is gated from the free mod_clk by the CIC
enable and its own enable together. The few sinks east of x = 1,700 um (the
output FIFO's write side and the even RAM's port) take an H-tree of their own
on a branch from the switch, which moves the main box's centre about 370 um
toward the pin. The SRAM clock pins are sinks of the leaves around them.

The stage budget below is the latest sink's path at ss, derated. The upper
H-tree levels drive about 0.2 pF of wire and inputs each, which is where
clkinv_16 gives the least delay per um. Two stages more (a first trunk buffer after an OR gate
in the switch, or a leaf level behind every gate) would put core_clk over its
limit, and a tree whose gates drive their registers directly has slower gates
and twice the tap loads.

.. table:: core_clk stage budget at ss_100C_1v60, derated

   ==============================================  ====================  =========  ===========  ================
   Stage                                           Cell                  Load (pF)  Budget (ns)  Latest sink (ns)
   ==============================================  ====================  =========  ===========  ================
   switch: functional clock gate                   sdlclkp_4             0.018      0.40         0.391
   switch: NOR of the two gated clocks             nor2_8                0.042      0.15         0.122
   switch: clock inverter, first 840 um of trunk   clkinv_16             0.205      0.25         0.201
   trunk inverter, 840 um                          clkinv_16             0.201      0.33         0.299
   H-tree root                                     clkinv_16             0.229      0.33         0.318
   H-tree level 1                                  clkinv_16             0.192      0.33         0.293
   H-tree level 2                                  clkinv_16 (clkinv_4)  0.075      0.30         0.299
   H-tree level 3                                  clkinv_16             0.153      0.27         0.258
   H-tree level 4                                  clkinv_16             0.101      0.22         0.190
   H-tree level 5                                  clkinv_16             0.107      0.22         0.169
   tap                                             clkinv_16 (clkinv_8)  0.210      0.35         0.335
   clock gate or matched driver                    sdlclkp_4 or          0.010      0.45         0.555
                                                   clkbuf_2
                                                   (clkdlybuf4s15_1)
   leaf buffer, up to 24 sinks                     clkbuf_16             0.077      0.40         0.345
   total, with the 5% late derate                                                   4.00         3.774
   ==============================================  ====================  =========  ===========  ================

The last column is the path of the latest sink west of the far branch in run
release2 (finger 1's despread code register), from the flow's extraction with
the kit's maximum rules. A cell in parentheses is the weaker size that the
balance gave it. On that path the balance slowed the matched driver 0.105 ns
past its line, into the 0.083 ns that levels 4 and 5 and the leaf left under
theirs. The far branch has the switch's clock inverter, a clkbuf_16 beside it,
three trunk inverters over 2,500 um, an H-tree of a root and two levels and the same
gate or driver and leaf (even RAM clock pin, 3.793 ns). The project's clock
report, whose extraction reads 0.1 to 0.15 ns earlier, puts core_clk's latest
sink at 3.656 ns.

The spread comes from the taps' and leaves' loads (up to 0.2 ns each), the
gate against the matched driver (0.1 ns) and H-tree nodes that stand aside
from macros (0.1 ns). These are taken out by slowing the early branches: going
down from the root, a tree cell whose sinks all arrive ahead of the tree's
latest takes the next weaker size of its kind while its latest sink stays
within the tree's latest and its output slew within 0.35 ns, or 0.19 ns where it drives
register or SRAM clock pins, which keeps them within 150 ps at tt. This is
done on estimated wires when the tree is built, and again from full size on
the extracted wires at the start of the ECO stage. Skew is the spread of the
late, derated arrivals over a tree's sinks, so the derate adds no spread.

mod_clk's tree in the modulator region is built by the same script: the
switch, one trunk inverter, an H-tree of a root and two levels over the 180 by 670 um
box and the same gate or matched driver and leaf (0.64, 0.10, 0.58, 0.39 and
0.32 ns on its latest sink, 2.03 ns, in run release2). fab_clk's 485 sinks, at
the east end and in the configuration FIFO's write side beside the decoder,
have no clock gates, and take their tree from the tree builder, whose
insertion is measured rather than derived from its levels.

In shift all three trees run from scan_clk with different insertion delays,
so every FIFO pointer and data path, synchronizer and chain join between
domains becomes a hold path. These are closed by hold buffers, which must stay
under 8% of the standard-cell area. The modulator's capture registers are
clocked at the mean arrival of the mod_clk tree, so the 1.0 ns minimum
clock-to-out lies inside the insertion delay and hold on the modulator inputs
is closed with delay cells.

Resets and test
---------------

Each domain has its own asynchronous, active-low reset pin (core_rst_n,
mod_rst_n, fab_rst_n), asserted asynchronously and released through a
two-stage reset synchronizer in its domain. In test_mode the synchronizers are
bypassed so that the pins control the resets directly. What a reset of each
domain alone does is given in the interface specification.

Each clock root has a clock switch of two clock gates, one on the functional
clock and one on scan_clk, whose outputs are ORed by a NOR gate and a clock
inverter. The functional gate is
enabled when test_mode and scan_en are not both high, and the scan gate when
they are. Each gate latches its enable while its own clock is low, so no
pulse is cut short. scan_en is used without retiming, so one capture pulse on
a functional clock pin gives exactly one capture. The tester holds every clock
low while scan_en changes.

The design has full scan with eight chains, inserted after the floorplan by
swapping flops and stitched by location after the first global placement.
Chains are balanced in length. A chain that crosses between domains does so
from the later-clocked domain to the earlier one, or through a lockup latch.
No chain ends on a synchronizer's first stage. Clock gates take scan_en on
their test enable. The scan ports stand in the RTL, with scan_out tied low
until insertion.

Status counter ECO
------------------

Release 1.2 changes the two counters of status reply word 4 and adds the read
count to the reply's header (interface specification, Status counters), as an
ECO on release 1.1's routed database. Release 1.1's RTL and scripts stay as
they are, so that the flow still rebuilds its database exactly. The change is
a patch in eco/ that is applied to a copy of the RTL, the model and the bench.

The patch changes the next state of 36 registers and adds 4.

.. table:: Registers that the patch changes or adds

   ==================================  =====  ====================================================
   Register                            Bits   Next state
   ==================================  =====  ====================================================
   u_config_decoder.error_count        16     at the read error_seen alone, else the count plus
                                              error_seen, held at 0xFFFF
   u_stream_arbiter.dropped            16     at the read the drop of that cycle alone, else the
                                              count plus the drop, held at 0xFFFF
   u_config_decoder.reply_data         4      bits 27:24 take the read count with the header
   u_config_decoder.read_sequence      4      added: steps at every read, 0 at the core reset
   ==================================  =====  ====================================================

The read is one signal, count_read, formed in the decoder where reply_valid,
status_ready and word index 3 meet, and sent to the stream arbiter. The
arbiter's drop decision becomes one term, taken from its state, the room
checks and the GSM buffer flag, in place of the two increments inside its
state machine. Both counters are clocked by the free core_clk, with no clock
gate. Every other register keeps its function.

The ECO stage starts from release 1.1's routed database, the one its GDS comes
from, as make rebuilds it. It compares the synthesis of the patched RTL with
release 1.1's synthesis to confirm the changed registers, takes their
next-state cones from the patched synthesis, and copies them into the
database. Each new cone starts at register outputs, ports and macro pins that
the database already holds, so that nothing is shared with the old logic. Hold
and repair buffers on the registers' D nets stay, and the new cone drives
their inputs. Cells of the old cones that are left with no load are removed.
The changed registers, their scan connections and the clock tree are not
touched, and the stage runs no clock balancing.

The 4 added registers are scan flops of the kind that the scan swap gives
their neighbours. Each takes its clock from the core_clk leaf net of a
neighbouring decoder register, so it adds a sink to that leaf and no clock
cell. They are inserted into the scan chain of that register, next to it, and
the ECO writes the chains again. That chain becomes four flops longer than
release 1.1's, so the chains differ in length by up to five flops. The scan
shift and capture simulations run on the ECO's netlist with those chains.

Each new cell is placed at the centre of the pins it connects to, and the
detailed placer moves it to free sites nearby while every cell of the start
database is locked. Fillers are taken out and put back around the change, and
are not counted as cells added, removed or moved. Only the nets of new and
removed cells, the registers' D nets and the nets that gain or lose a load are
routed again, incrementally. Every other wire is held while the router runs,
so that it cannot move a neighbour to make room. A held wire that covers every
place for a via onto a pin to be reached, or comes within spacing of a new
cell's metal, is left to the router, and so is one that the router reports in
a violation. Slew, load and timing are repaired on the changed nets alone, by
new buffers and by sizing new cells, so no start cell is resized.

.. table:: ECO plan and goals

   ==================================  =============  ===================================================
   Figure                              Goal           Basis
   ==================================  =============  ===================================================
   cells added                         at most 220    about 150 cells in the cones of the changed and
                                                      added registers in the patched synthesis, the 4
                                                      registers, and repair buffers
   cells removed                       at most 100    87 cells in release 1.1's cones of the counters,
                                                      less those that other logic shares
   cells moved                         0              every start cell is locked
   cells resized                       0              repair sizes new cells only
   nets rerouted                       at most 450    one output net for each added cell, the nets of
                                                      removed cells, and the leaves' nets that gain or
                                                      lose a load
   setup, hold                         not negative   sign-off of the ECO's configuration, every mode
                                                      and corner
   ==================================  =============  ===================================================

The cone sizes were counted on the synthesis of the patched RTL and on release
1.1's synthesis (run release2) by tracing each register's D input back to
register outputs, ports and macro pins. The drop counter cannot be brought to
0xFFFF in the chip bench (one symbol packet every 352 core cycles gives 23
million cycles), so its saturation is tested in a unit bench of the decoder
and the arbiter.

The ECO has its own sign-off configuration with the same limits. Its [frozen]
table holds ports, pins, pin order, outline, clock tree and placement against
release 1.1's routed database, and lists the removed cells and the added
registers with their reason.
