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
entries, counted from 0 after the core reset over UMTS entries only. In GSM it
is bypassed and the FIFO entries go straight to the FIR.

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

In UMTS the FIR outputs are numbered n = 0, 1, 2 ... from the core reset over
UMTS outputs only, and outputs 4k to 4k+3 are the four samples of chip k. The
sample phase of output n is n mod 4. The chip strobe follows output 4k+3. In
GSM there is no chip strobe.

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

A write of delay or code to a running finger is held pending. At the finger's
next frame start under its old settings the finger stops: it sends the result
buffer already loaded, then no more, and waits under the new settings. If the
new settings give a frame start on that same chip, it starts again at once. A
write to a waiting finger takes effect at once. The finger waits under the new
settings from the write on, and the 8,192 cycles of a new code count to its
frame start under them. Disabling a finger stops it at once and drops its
result buffer.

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
the next load, 352 cycles later at the nominal rate and at least 336 cycles
later at the fastest strobe spacing (16 strobes 21 cycles apart).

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
index n_f that it will deliver. A finger is counted while it runs and, after
it stops, until its loaded result buffer is sent. It delivers all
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
stale sums. Periods that had passed every counted finger by then are read out
first, and both RAMs are cleared after them. Results that arrive during a clear
are dropped.

Port 0 of both RAMs alternates between a read slot and a write slot, cycle by
cycle, so the combiner starts at most one read-modify-write every two cycles,
on either RAM. A readout word goes before a result. Waiting results are taken
in turn, starting from the finger after the one taken last (finger 0 first
after the core reset), and a finger whose result waits holds its next one. A
read can miss only the write of the result taken just before it. When both are
for one word, the sum is taken from the add stage instead of the read data. A
run of results for one word, one from each finger at most, is therefore added
without loss. A result for the period being read out cannot arrive, because
that period has passed every counted finger.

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
register within about 100 um of the pins, with no logic in between. Every
macro but the output FIFO RAM uses port 0 only, and its port 1 is deselected
(csb1 high, clk1 and addr1 low). The delay RAM holds two chips a word, the
even chip in bits 15:0 (I in 15:8, Q in 7:0) and the odd chip in bits 31:16,
at address (f div 2) mod 256.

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
   delay RAMs of fingers 0 and 1,      north    R0      at the core top, from x = 700 um, 60 um
   even partial-sum RAM                                 apart
   delay RAM of finger 2, odd          south    MX      at the core bottom, from x = 700 um, 60 um
   partial-sum RAM                                      apart
   output FIFO RAM                     middle   R0      below the even RAM, its west edge in line
                                                        with the even RAM's, midway between the rows
   ==================================  =======  ======  ==============================================

The south row is mirrored so that every port 0 faces the middle band, where
the finger and combiner logic lies next to its RAM's pins. Macro top edges
stand within 0.5 um of 0.8 um above a multiple of 6.9 um, which routes cleanly
past the macro pins. A macro whose top would miss that on the core edge is
moved into the core by less than one row (2.72 um) until it meets it. On the
core bottom of 10.88 um this lifts the odd RAM by 1.18 um, while the delay
RAMs' tops (408.38 um) already meet it.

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

A pin never clears a register of another clock domain at once when a register
or an output port of that domain that it does not clear reads it. The sample FIFO's read side,
and the configuration FIFO's read side with the decoder's parser, take the mod
and fab resets from a reset synchronizer on core_clk and two flops behind it,
whose output clears them on a core_clk edge. The configuration FIFO's write
side and s_axis_tready take the core reset in the same way on fab_clk, so the
port, the input port's packet flag, the end of a dropped tail and the FIFO
write all see the fabric's handshake at the same edges, and the port meets
its output delay in every cycle. s_axis_tready is low by the fourth fab_clk
edge after core_rst_n falls, and words taken before that edge are dropped
with the packet they belong to (interface specification, Resets). The reset synchronizer
holds even a pulse shorter than a cycle until the flops have seen it. The
sample FIFO's write side is cleared by core_rst_n at once, since nothing in
mod_clk outside it reads it. The FIFO entries have no reset, so a word that
the reading side takes before the clear reaches it never changes under it.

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
Within a chain the falling-edge flops shift first and the rising-edge flops
follow by domain, in the order fab_clk, core_clk, mod_clk. Every join between
two domains' rising-edge flops passes a lockup latch, whatever the clocks'
arrivals. Release 1.2 has four, in chains 0, 5, 6 and 7 (hand-over report,
Chain joins). No chain ends on a synchronizer's first stage. Clock gates take
scan_en on their test enable. The scan ports stand in the RTL, with scan_out
tied low until insertion.

Status counters of release 1.2
------------------------------

Release 1.2 changes the two counters of status reply word 4 and adds the read
count to the reply's header (interface specification, Status counters). The
change is a patch in eco/ that is applied to a copy of the RTL, the model and
the bench, and the copy is laid out whole by the release's stage scripts with
release 1.1's outline and pins.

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

The drop counter cannot be brought to 0xFFFF in the chip bench (one symbol
packet every 352 core cycles gives 23 million cycles), so its saturation is
tested in a unit bench of the decoder and the arbiter.

Four-finger derivative
----------------------

unzha_rake_f4 is release 1.2 with four fingers and seven SRAM macros, laid
out in an outline of its own. Its top cell is named unzha_rake_f4 in the
netlist and in the GDS, LEF and Liberty views. Its ports, clocks, timing modes
and port constraints keep release 1.2's names and values, and it is signed off
against every target of release 1.2 (section Targets), none of them relaxed,
with a die area of at most 4,840,000 um2 as a further goal.

The derivative's RTL is release 1.2's hand-written RTL, the status counter
patch's copy, which the build copies with NUM_FINGERS set to 4 and the top
module renamed. Both blocks therefore come from one source, and no line of RTL
belongs to the derivative alone. The layout runs release 1.2's stage scripts,
which read a settings file of the derivative's own after the release's
settings, and keeps the outline and pins of release 1.3's first layout.

Function
~~~~~~~~

The derivative does what release 1.2 does, with a fourth finger. Finger
numbers 0 to 3 are valid in a FINGER packet. Finger 3, whose FINGER packet
release 1.2 discards as malformed, is a finger like the others, and a FINGER
packet for finger 4 or above is malformed and counted in status reply word 4.
Bits 31:28 of word 5 read 4, bits 7:0 give the states of fingers 0 to 3, and
bits 27:8 are 0. The unzha_rake interface gives these differences in its
section Four-finger derivative. The combiner, the partial-sum RAMs and the
output FIFO are those of release 1.2, and four fingers cannot make a partial
sum wrap (4 x 6,048 < 32,768).

Combiner load
~~~~~~~~~~~~~

The combiner was planned for four fingers in release 1.2 (design review, R5).
Each finger offers at most one result every 5 cycles, 15 for each symbol
with every code enabled, and the combiner takes one every two cycles in turn
(section Combiner). In one symbol period the four fingers' 60 results and the
readout of one period, its header and 15 words, take 76 slots of the port, or
152 cycles. That is 45% of the 336 cycles at the fastest strobe spacing. R5
counted 150 cycles, without the header's slot.

.. table:: Combiner load with four fingers and all 15 codes

   ===============================  =================================  ==================================
   Figure                           Smallest delay spread (four        Largest delay spread (delays of 0
                                    fingers at one chip delay)         and 2,047 quarter chips)
   ===============================  =================================  ==================================
   buffers loaded on one strobe     4                                  1, or up to 4 where the chip
                                                                       delays differ by a multiple of 16
                                                                       chips (0, 32, 64 and 96 chips in
                                                                       R5)
   results for one word in a run    up to 4, one from each finger      1, since the fingers deliver one
                                                                       symbol about 32 symbols apart
   port cycles in a symbol period   152 of 336                         152 of 336
   last result taken after the      about 145 cycles, or 177 with a    at most the same
   buffers' load                    readout between
   ===============================  =================================  ==================================

With four fingers at one chip delay the buffers load on one strobe and offer
their first results 25 cycles later. The combiner then limits the rate. It
takes code c from fingers 0, 1, 2 and 3 in turn, four results for one word {j,
c} in a run, and each read misses only the write of the result just before it,
whose sum the add stage forwards. Each finger waits 8 cycles between its
results, and the 60 results take 120 cycles. A readout that falls between them
adds 32. With delays of 0 and 2,047 quarter chips the fingers' results for one
symbol leave about 32 symbols apart, so no two meet on one word, and the
buffers load on different strobes unless the chip delays differ by a multiple
of 16 chips. In every case each buffer is empty about 180 cycles after its
load at the latest, against the 336 cycles to its next load.

Size
~~~~

.. table:: First synthesis of unzha_rake_f4

   ===============================  ===============  ====================================
   Figure                           unzha_rake_f4    Plan or limit
   ===============================  ===============  ====================================
   cells                            41,326           about 38,000 planned, at most 76,000
   cells without buffers and ties   41,029
   registers                        11,908
   SRAM macros                      7                NUM_FINGERS + 3
   cell area                        503,306.5 um2
   macro area                       1,616,465.6 um2
   ===============================  ===============  ====================================

The derivative has 3,670 cells more than the synthesis of release 1.2's
patched RTL (37,656), a little more than the 3,300 cells that a finger costs
(run record Finger count from the first synthesis). It is 8.8% over the
planned 38,000 cells and uses 54% of the limit of 76,000, which is twice the
plan. The macro area is that of four 256x32 macros of 479.78 by 397.5 um
(190,712.6 um2 each) and three 512x32 macros of 683.1 by 416.54 um (284,538.5
um2 each).

Outline and macros
~~~~~~~~~~~~~~~~~~

The outline follows the rule of section Floorplan. Cells and macros of
2,119,772 um2 at 45% need a core of 4,710,605 um2. At 1.6 to 1, in whole rows
of 2.72 um and whole sites, this gives a core of 2,760.46 by 1,716.32 um in
631 rows (4,737,833 um2) and a utilization of 44.74% at the floorplan. With
release 1.2's margins (10.12 um at the sides, 10.88 um at the top and bottom)
the die is 2,780.70 by 1,738.08 um, or 4,833,079 um2, which is within the
limit of 4,840,000 um2. Release 1.2's die is 2,624.30 by 1,640.16 um.

The goal leaves 6,921 um2 (0.14%). The core takes about 12,250 um2 more of
cells (2.4%) before the rule of 45% needs one more row, and that row gives a
die of about 4,848,600 um2, over the goal. A later synthesis of the derivative
that grows by more than that therefore misses the goal, which the derivative's
sign-off checks.

.. table:: Macro placement of unzha_rake_f4 (first floorplan)

   ========================  ======  ======  ===================  =====================
   Macro                     Row     Orient  Lower left (um)      Upper right (um)
   ========================  ======  ======  ===================  =====================
   delay RAM of finger 0     north   R0      700.12, 1,328.30     1,179.90, 1,725.80
   delay RAM of finger 1     north   R0      1,239.70, 1,328.30   1,719.48, 1,725.80
   even partial-sum RAM      north   R0      1,779.28, 1,309.26   2,462.38, 1,725.80
   delay RAM of finger 2     south   MX      700.12, 10.88        1,179.90, 408.38
   delay RAM of finger 3     south   MX      1,239.70, 10.88      1,719.48, 408.38
   odd partial-sum RAM       south   MX      1,779.28, 12.06      2,462.38, 428.60
   output FIFO RAM           middle  R0      1,779.28, 660.66     2,462.38, 1,077.20
   ========================  ======  ======  ===================  =====================

The rows are placed by release 1.2's rule (section Floorplan). The delay RAMs
of the first half of the fingers and the even RAM stand in the north row at
the core top, and the others and the odd RAM in the south row at the core
bottom, mirrored so that every port 0 faces the middle band. Both rows start
at x = 700 um and keep gaps of 60 um (59.8 um on the site grid). Each finger's
logic then lies at the port-0 edge of its own RAM, and the fingers send their
results east to the combiner, which lies between them and the partial-sum RAMs
at the east end of both rows. With two delay RAMs in each row both rows end at
x = 2,462.38 um, and the two partial-sum RAMs stand one above the other. The
output FIFO RAM stands between them, its west edge in line with theirs and its
centre midway between them, 232.06 um from each. The stream arbiter, in the
combiner region west of it, hands its packets to the output FIFO's write side
below it at port 0, and the fabric logic at the east edge reads port 1.

Every macro top stands within 0.5 um of 0.8 um above a multiple of 6.9 um. The
north row is therefore 1.40 um below the core top (1,727.20 um), with its tops
at 1,725.80 um (250 x 6.9 + 0.8). In the south row the delay RAMs stand on the
core bottom, their tops 1.28 um above 59 x 6.9 um, and the odd RAM is lifted
by 1.18 um to put its top at 428.60 um (62 x 6.9 + 0.8). Release 1.2's south
row has the same core bottom and macro heights, so its delay RAM and odd RAM
stand exactly so.

Placement regions
~~~~~~~~~~~~~~~~~

.. table:: Placement regions of unzha_rake_f4

   ==============  ======================================  =============================
   Region          Units                                   Box, left bottom right top
                                                           (um)
   ==============  ======================================  =============================
   modulator       front_decimator, sample_fifo, the       10, 519, 210, 1,219
                   mod_clk reset and gsm_mode
                   synchronizers
   filter          channel_filter                          210, 11, 690, 1,727
   finger0         finger 0                                700, 1,039, 1,180, 1,299
   finger1         finger 1                                1,240, 1,039, 1,719, 1,299
   finger2         finger 2                                700, 439, 1,180, 699
   finger3         finger 3                                1,240, 439, 1,719, 699
   decoder         config_decoder                          700, 709, 1,100, 1,029
   configuration   config_fifo, its reset synchronizers    1,110, 709, 1,310, 1,029
                   and its read multiplexer
   combiner        combiner, chip_timer, stream_arbiter    1,320, 709, 1,769, 1,029
   output          output_fifo                             1,779, 439, 2,462, 651
   fabric          axis_input, axis_output, the fab_clk    2,472, 439, 2,771, 1,299
                   synchronizers
   ==============  ======================================  =============================

The modulator, filter, finger, output and fabric regions follow release 1.2's
rules (section Floorplan) on the larger outline. The modulator region is
200 by 700 um and centred on mod_clk, as before. In release 1.2 the combiner
region lies east of the single south finger and north of the odd RAM, from the
configuration region to the output FIFO RAM. In the derivative finger 3's
region reaches as far east as finger 1's (x = 1,719 um) and the odd RAM lies
under the output FIFO RAM, so that region has no width. The centre band
between the north and south finger regions (y = 709 to 1,029 um) takes the
three units instead, west to east. The decoder, 400 um wide, stands between
the fingers that it configures, and the configuration FIFO stands beside it.
The combiner fills the band from there to the output FIFO RAM, between the
fingers whose results it adds and the partial-sum RAMs.

The modulator and filter regions abut, as in release 1.2, and every other pair
of neighbouring regions stands at least 10 um apart (the macro halo). The
table rounds the edges to whole um. The modulator region starts at the core's
left edge (10.12 um) and the fabric region ends at its right edge (2,770.58
um).

Section Memories asks for every read register within about 100 um of its pins,
whatever the region of its unit. After global placement the flow moves every
register that takes a dout pin's net directly to just outside the macro's
halo, opposite its pin, and the floorplan check measures each such register's
distance from its pin against 100 um. A register that the timing-driven
placement has already put behind a repeater is neither moved nor measured, as
in release 1.2 (run record Floorplan and checks for three fingers, Not
checked). In the derivative this holds for every read register of the
partial-sum RAMs and of the output FIFO RAM's port 1, which stay in the
combiner and output regions, 500 to 1,160 um from their pins, and for a few
of the delay RAMs'. Timing is met on these paths, but the rule of section
Memories is not. Strips of their own at the pins, which the derivative's
settings were given in three layouts, put core_clk's latest sink at 4.08 to
4.18 ns at global route, over its limit of 4.0 ns, so the derivative keeps
the release's placement of these registers. The run record Four-finger
derivative gives the distances and the three layouts.

Pins, supply and scan
~~~~~~~~~~~~~~~~~~~~~

The pins follow the rules of section Floorplan on the larger outline. mod_clk
and fab_clk stand at the middle of the west and east edges (y = 869.38 um) and
core_clk at x = 39.79 um on the south edge. Each scan chain's scan_in and
scan_out stand 10 um apart at the middle of one eighth of the south edge,
from x = 168.59 um for scan_in[0], about 347.6 um from one pair to the next.

The power grid is release 1.2's, with the same layers, widths and pitches over
the larger die, among them met5 straps 1.6 um wide every 27.2 um. Its met5
straps cross all seven macros and connect each macro's met4 supply pins, and
each strap ends in a block supply pin at the west and east edges. Each edge
has 63 VDD pins (y = 38.08 to 1,724.48 um) and 63 VSS pins (y = 24.48 to
1,710.88 um), every 27.2 um. The static drop analysis takes 5 mW for each of
the seven macros, 35 mW in all, and the logic's power from the derivative's
own activity. Release 1.2's worst rail dropped 4.97 mV, or 0.28% (run record
Status counter ECO). The derivative has about a tenth more cells, and its
straps are 6% longer, which raises the drop by the square of the length
(1.12), so about 6 mV (0.34% of 1.8 V) is expected against 3%. The figure is
the sign-off's (see the run record Four-finger derivative).

The eight chains are stitched by the same rules after the first global
placement, and hold 1,488 or 1,489 flops each (11,908 in all). Every join
between two domains' rising-edge flops passes a lockup latch (section Resets
and test). The mod_clk flops lie in the west strip, so chain 0 passes from
core_clk to mod_clk. The fab_clk flops of the configuration FIFO's write side
and of the east end fall in three more strips, whose chains pass from fab_clk
to core_clk (chains 4, 5 and 7 in run f4a). The derivative thus has four
lockup latches, as release 1.2 has, and the other chains stay on core_clk.
Every chain ends on a flop with an asynchronous reset. A load takes 1,489
shift cycles, which is 59.56 us at the 40 ns scan_clk period, against 1,332
cycles (53.28 us) in release 1.2.

In shift all three trees run from scan_clk. Its branches from the south pin to
the three clock switches are buffered like trunks, and delay cells on the
shallower trees' branches bring each tree's mean shift insertion within 0.1 ns
of the deepest one's when the trees are built, as in release 1.2 (section
Clocks). The paths between domains are then closed by hold buffers, which took
6.00% of the cell area in run release2, whose layout release 1.2 keeps,
against the limit of 8%. The derivative's share and its hold slack in shift
are run figures (see the run record Four-finger derivative).

Clock trees
~~~~~~~~~~~

The trees are built by release 1.2's script with the same settings (section
Clocks). The larger die moves the centre of core_clk's main box and lengthens
its trunk and some of its H-tree branches. The budget below is the planned
late arrival at ss_100C_1v60 with the 5% late derate, stage by stage, against
the limits of section Targets. Each line is the stage that run release2
measured on the latest sink of release 1.2's main box (section Clocks), on the
flow's extraction, plus the change that the longer wires make, rounded up to
the next 10 ps. The change is taken from the cells' tables at ss with 0.195 fF
per um of trunk-rule wire. Release 1.2's root gives that value (0.229 pF for
2 x 399 um and two clkinv_16 inputs of 0.038 pF), and it is the largest that
its extracted level loads give (level 1 gives about 0.155 fF per um and
level 4 about 0.125), so the change errs long.

core_clk has about 10,300 sinks, which are every register that is not on
mod_clk or fab_clk and the port-0 clock pins of all seven macros. The main box
holds the leaf inputs west of x = 1,700 um. It reaches from about x = 200 um,
where the filter region starts, to 1,700 um, and over the core height less the
leaves' inset, so it is about 1,500 by 1,690 um against 1,500 by 1,600 um in
release 1.2. Its centre lies near (950, 870) um, 1,750 um (width plus height)
from the switch's clock inverter at about (43, 25) um. The trunk therefore
keeps one inverter, at its middle, and two stretches of about 875 um (840 um
in release 1.2). The box still halves six times, to taps of about 188 by 212
um. The root and levels 2 and 4 cut the taller side, and their branches grow
from 399, 199 and 100 um to 424, 212 and 106 um each way. Levels 1, 3 and 5
cut the width as before (375, 188 and 94 um). Finger 3's logic and delay RAM
fill the south-east part of the main box, and its farthest sinks pass every
stage below.

.. table:: core_clk budget to finger 3's farthest sinks (main box)

   ============================  ====================  =====================  =========  ===========
   Stage                         Cell                  Wire driven (um),      Run        Budget
                                                       release 1.2 /          release2   (ns)
                                                       unzha_rake_f4          (ns)
   ============================  ====================  =====================  =========  ===========
   switch: functional clock      sdlclkp_4             in the switch          0.391      0.40
   gate
   switch: NOR gate              nor2_8                in the switch          0.122      0.13
   switch: clock inverter        clkinv_16             840 / 875              0.201      0.21
   trunk inverter                clkinv_16             840 / 875              0.299      0.31
   H-tree root                   clkinv_16             2 x 399 / 2 x 424      0.318      0.33
   H-tree level 1                clkinv_16             2 x 375 / 2 x 375      0.293      0.30
   H-tree level 2                clkinv_16 (clkinv_4)  2 x 199 / 2 x 212      0.299      0.32
   H-tree level 3                clkinv_16             2 x 188 / 2 x 188      0.258      0.26
   H-tree level 4                clkinv_16             2 x 100 / 2 x 106      0.190      0.20
   H-tree level 5                clkinv_16             2 x 94 / 2 x 94        0.169      0.17
   tap                           clkinv_16 (clkinv_8)  box 188 x 200 /        0.335      0.35
                                                       188 x 212
   clock gate or matched         sdlclkp_4 or          beside its leaf        0.555      0.56
   driver                        clkbuf_2
   leaf buffer, up to 24 sinks   clkbuf_16             within 150 um          0.345      0.35
   total, with the 5% late                                                    3.774      3.89
   derate
   ============================  ====================  =====================  =========  ===========

The longer wires add about 0.052 ns: 0.005 ns in the switch's clock inverter,
0.009 ns in the trunk inverter, 0.011 ns at the root, 0.016 ns at level 2,
0.003 ns at level 4 and 0.008 ns at the tap. Level 2 costs most because its
cell on this path is the clkinv_4 that the balance left there, which adds about
3 ns per pF at ss against about 1.1 ns for clkinv_16. Release 1.2's 3.774 ns
thus becomes about 3.83 ns in the main box, and the rounding of each line
brings its budget to 3.89 ns. A cell in parentheses is the weaker size that
the balance gave it in release 1.2.

The leaf inputs east of x = 1,700 um take the far branch. They serve the clock
pins of the even RAM (1,780, 1,351 um), the odd RAM (1,780, 387 um) and the
output FIFO RAM's port 0 (1,780, 702 um), the output FIFO's write side, the
combiner's cells east of 1,700 um and any leaves of fingers 1 and 3 east of
that line. In release 1.2 the odd RAM stood west of that line. No region bounds these sinks.
The write side drives the FIFO RAM's port-0 input pins, all within 300 um of
its west edge. The box of these leaf inputs reaches from the
odd RAM's clock pin up to the even RAM's, about 960 um. It is about 240 um
wide, with its centre near (1,820, 870) um, while the leaves stay near the
RAMs' west edges. That centre is about 2,620 um from the branch's first cell
beside the switch (2,500 um in release 1.2). The branch keeps three trunk
inverters, two for the distance and one for the polarity, now about 655 um
apart, and an H-tree of a root and two levels, whose branches grow to about
241 and 121 um each way. The nodes that fall on the output FIFO RAM's halo
stand west of it, at about x = 1,767 um.

The script splits a box across its longer side until each tap's box is at
most 300 um wide and tall (section Clocks). A box of up to 300 by 1,200 um
keeps the levels of the table below. Leaves at the partial-sum RAMs' dout0
pins widen the box to up to about 530 um and add one level, and a box wider
than 600 um would add two, each about 0.2 ns. The far branch would then end
at about 3.6 or 3.8 ns at full size, within the latest-sink budget but with
less for the balance to take out. The clock tree stage's log gives the far
box and its levels.

.. table:: core_clk budget to the even and odd RAMs' clock pins (far branch)

   ==================================  =====================  ================  ===========
   Stage                               Cell                   Wire driven (um)  Budget (ns)
   ==================================  =====================  ================  ===========
   switch: gate, NOR gate, clock       sdlclkp_4, nor2_8,     as above          0.74
   inverter                            clkinv_16
   first cell of the branch            clkbuf_16              655               0.48
   trunk inverters 1, 2 and 3          clkinv_16              655 each          0.28, 0.26,
                                                                                0.26
   H-tree root                         clkinv_16              2 x 241           0.26
   H-tree level 1                      clkinv_16              2 x 121           0.22
   tap                                 clkinv_16              box 240 x 241     0.20
   clock gate or matched driver        sdlclkp_4 or clkbuf_2  beside its leaf   0.38
   leaf buffer                         clkbuf_16              within 150 um     0.33
   total at full size, derated                                                  3.41
   after the balance                                                            3.91 at most
   ==================================  =====================  ================  ===========

At full size the far branch reaches its sinks about 0.42 ns ahead of the main
box. The balance slows it, by weaker first and trunk cells and slower matched
drivers, until its latest sink is within the main box's latest. It works in
whole cell sizes on estimated wires, and in release 1.2 it overshot. There the
far branch ended last, at the even RAM's clock pin at 3.793 ns, 0.019 ns
after the main box's latest at 3.774 ns (run release2, flow's extraction), so
core_clk's latest sink lay on the far branch. The derivative's latest-sink
budget is therefore the main box's 3.89 ns plus that 0.02 ns, which is
3.91 ns and 0.09 ns under the limit of 4.0 ns. Its estimate is release 1.2's
latest sink plus the 0.052 ns of longer wires, about 3.85 ns.

The skew budget of 0.40 ns is the balance's target rather than a sum of
stages. Its basis is the spread that the balance left in release 1.2 from the
sources of section Clocks (taps and leaves, the gate against the matched
driver, nodes beside macros), 0.342 ns in run release2 on the clock report.
About 0.06 ns is added for what the derivative adds, which is the far branch's
earlier arrival to be taken out (about 0.42 ns at full size) and its nodes
beside the output FIFO RAM. The tree as first built may exceed the budget
before the balance on the extracted wires at the start of the ECO stage. The
limit of 0.6 ns is judged over all sinks on the clock report after routing.

mod_clk's tree is the same as in release 1.2, because its region keeps its
size and its place beside the pin. The switch drives one trunk inverter over
about 80 um, and an H-tree of a root and two levels covers the box of about
180 by 670 um.

.. table:: mod_clk budget to its latest sink

   ========================================  ============================  ==================  ==================
   Stage                                     Cell                          Run release2,       Budget (ns)
                                                                           flow's extraction
                                                                           (ns)
   ========================================  ============================  ==================  ==================
   switch: gate, NOR gate, clock inverter    sdlclkp_4, nor2_8, clkinv_16  0.414, 0.126,       0.42, 0.13, 0.11
                                                                           0.101
   trunk inverter                            clkinv_16                     0.100               0.10
   H-tree root, level 1, tap                 clkinv_16                     0.155, 0.182,       0.16, 0.19, 0.25
                                                                           0.241
   clock gate or matched driver              sdlclkp_4 or clkbuf_2         0.392               0.40
   leaf buffer                               clkbuf_16                     0.322               0.33
   total, with the 5% late derate                                          2.033               2.09
   ========================================  ============================  ==================  ==================

The mod_clk budget is 2.09 ns against 3.0 ns, and its skew budget 0.20 ns
against 0.5 ns (0.167 ns in run release2).

fab_clk's 485 sinks lie at the east end and in the configuration FIFO's write
side, and its tree comes from the tree builder, as in release 1.2. The
configuration region now spans x = 1,110 to 1,310 um, so its west edge lies
about 1,616 um west of the fab_clk switch's clock inverter. In release 1.2 the
region starts at x = 1,190 um (the east edge of finger 2's delay RAM and the
halo) and the inverter stands at about x = 2,569 um, 1,380 um apart, so the
distance is 236 um longer. The inverter stands about 55 um from the east edge
in both, at about x = 2,726 um here. The longer wire adds 0.046 pF to the
path, about 0.06 ns through a clkbuf_16 at ss with the derate. The fab_clk
budget is release 1.2's latest sink on the clock report (2.694 ns in run
release2) plus that, 2.76 ns against 3.5 ns. Should the tree builder add one
more clkbuf_16 level on that path, about 0.48 ns, the latest sink would be at
3.24 ns, still within the limit. No reading of fab_clk on the flow's
extraction is recorded. If that extraction read fab_clk up to 0.15 ns later,
as it reads core_clk, these would be 2.91 and 3.39 ns. The skew budget is
0.25 ns against 0.6 ns (0.141 ns in run release2).

.. table:: Clock budgets of unzha_rake_f4 at ss_100C_1v60, derated

   ========  ==================  ===============  ================  ==========
   Clock     Latest sink budget  Skew budget      Run release2,     Limit (ns)
             (ns)                (ns)             clock report,
                                                  latest / skew
                                                  (ns)
   ========  ==================  ===============  ================  ==========
   core_clk  3.91                0.40             3.656 / 0.342     4.0 / 0.6
   mod_clk   2.09                0.20             2.021 / 0.167     3.0 / 0.5
   fab_clk   2.76                0.25             2.694 / 0.141     3.5 / 0.6
   ========  ==================  ===============  ================  ==========

The budgets of core_clk and mod_clk rest on the flow's extraction with the
kit's maximum rules. It reads core_clk's latest sink 0.1 to 0.15 ns later than
the clock report (3.793 against 3.656 ns for its latest sink) and mod_clk's
0.012 ns later (2.033 against 2.021 ns), so those budgets hold on either
reading. The fab_clk budget rests on the clock report, which is the reading
that the limits are judged on.

Verification and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The equivalence tool proves the derivative's placed netlist, with its scan
chains, against the RTL copy that the build makes, every compare point
proven, as release 1.2's netlist is proven against its RTL.

The reference model generates the chip bench's cases with four fingers. They
are release 1.2's cases by name (workload, aligned_fingers, finger_restart,
resets, gsm, backpressure, malformed, status_counters, status_saturation and
the rest), and each list of finger delays gains a fourth delay. The smoke
case, written by hand, writes finger 3 and sends a FINGER packet for finger 4.
The cases run on the derivative's RTL, and ``make ci`` runs sign-off's twelve
of them beside release 1.2's bench. The workload case measures the core cycles per chip
against the throughput target. Release 1.2's mutant runs and the status
counter unit benches are not repeated, because they run on units with three
fingers, so the derivative's decoder and combiner are tested by the chip bench
only.

The derivative has a sign-off configuration of its own with release 1.2's
limits, the cell limit of 76,000 and the die area goal. Its own checks are
release 1.2's, run on its layout: the clock, hold, hand-over and utilization
reports, the scan shift and capture simulations and the floorplan check. Run
f4a is the derivative's first full layout and release5 its release run. Their
figures are in the run record Four-finger derivative.

Power
-----

Release 1.4 is a revision of release 1.2 with lower power. It does what
release 1.2 does on every cycle, keeps its top cell unzha_rake, its ports,
pin edges and order, clocks, modes, port constraints and outline, and meets
every target of section Targets unchanged. Its further goal is at most 83.0
mW on the bench's workload, against release 1.2's 92.47 mW (run release4).
Power is sign-off's power check on the locked bench's workload case over its
whole run, at tt_025C_1v80, with extracted parasitics and no glitch power.
The workload is UMTS. Sign-off runs core_clk, the clock with the most
registers, at its period (84.48 MHz) and lets the others run at the bench's
rates, 58.27 MHz for mod_clk (the modulator rate of the workload case) and
50 MHz for fab_clk. The limits add 5.0 mW for each SRAM macro, 30 mW in all,
so the measures act on the 62.47 mW of cells and macro Liberty power that
release 1.2 draws (run record Power of release 1.2, run power12). The
revision's layout draws 70.88 mW in all, 40.88 mW of it in cells and macro
Liberty power (run release7); the run record Power recovery gives each
measure's measured saving beside the plan below.

The revision's RTL is release 1.2's, the status counter patch's copy, with one
patch of power measures that the build applies to a copy. Release 1.2's files
stay as they are. Its layout runs release 1.2's stage scripts, which read the
revision's settings after the release's, as the four-finger derivative's do.

.. table:: Power measures, savings planned from run power12

   ===========================  ==========================================  ==============  ==============================================
   Measure                      Applies to                                  Saving planned  Cost
   ===========================  ==========================================  ==============  ==============================================
   SRAM clock gates             port 0 of the six macros and port 1 of the  11.9 mW         7 gates, 7 select registers; the select meets
                                output FIFO RAM                             (estimate)      the gate's setup 0.9 ns ahead of csb's
   register banks behind gates  banks with a load enable that are clocked   5.9 mW          34 gates; enable timing as for the SRAMs
                                on every cycle (table below)
   leaves sized by load         every leaf buffer of the three trees        0.4 mW          a trial leaf at the tree stage
   fab_clk's own tree           fab_clk's 485 sinks                         none (+0.07)    more skew; a balanced leaf for the output
                                                                                            RAM's read gate
   hold margins by cause        every hold repair                           0.27 mW, 5.5%   none at sign-off, if the causes hold on the
                                                                            of cell area    revision's layout
   ===========================  ==========================================  ==============  ==============================================

The SRAM figure is an estimate on the macros' typical-only Liberty, which
charges every clock edge the same energy. The plan reaches about 74 mW with
it and about 86 mW without it. Sign-off's power check runs the locked
bench's workload, which is UMTS. In GSM the fingers and the combiner are
idle, so the SRAM and bank gates save more there, while the GSM buffer's one
gate clocks all 512 bits on each of its loads. The project's own estimate on
the gsm case (run record Power recovery, section Power at the GSM rate) gives
54.0 mW for the revision against 76.5 mW for release 1.2, each with the
limits' 30 mW for the SRAMs.

SRAM clocks
~~~~~~~~~~~

The SRAMs' Liberty view charges the same internal energy on every clock pin
edge whether the port is selected or not, so holding a chip select inactive
saves nothing in it, and a port whose clock runs draws 1.62 mW (256 words)
or 2.33 mW (512 words) at 84.48 MHz. The workload selects the delay RAMs on
2 to 3% of cycles, the partial-sum RAMs on 8% and the output FIFO RAM's ports
on 1.4% and 2.3% (run power12). In each wrapper the used port's clock
therefore passes a clock gate that opens on the cycles on which the port is
selected and on the cycle after each. On that second cycle the port registers
its deselect, as it did on every idle edge in release 1.2, so it never rests
with an access registered while its clock is held low, a state that the
typical view does not describe. This costs about 0.5 mW of the 12.4 mW that
the selected cycles alone would save. Every reader takes read data only on
the cycle after a selected read (the finger's read word, the combiner's add
step, the output FIFO's capture), so no captured value changes.

A gated port is a gated sink like a gated register: the tap drives the gate
and the gate one leaf buffer, where a free sink has the matched driver and
its leaf buffer. The select reaches the gate's enable, whose latch closes at
the gate's clock edge, about 0.9 ns (gate and leaf) ahead of the macro's
clock on core_clk's latest path. The selects come from registers or one gate
level after them. The output FIFO RAM's read gate is on fab_clk, whose tree
is then built by the project's script.

Register banks
~~~~~~~~~~~~~~

A register with a load enable that is clocked on every cycle draws over 3 uW
at the workload, and under 1 uW behind a closed gate, and a leaf of free sinks
draws 21 uW on its own. Release 1.2 has 2,166 such registers (9.15 mW). The
banks below take a clock gate whose enable covers every cycle on which the
register's next state may differ from its value: its load condition and each
synchronous clear. Each register therefore takes the same value on the same
cycle. A gate is the project's clock_gate (sdlclkp with its test enable on
scan_en). It stands between a tap and its leaf buffer as the existing gates
do, and never behind another gate. Registers keep their names, resets and
scan.

.. table:: Register banks behind clock gates (savings planned from run power12)

   ================  ==============================================  =====  ====================================  =========  ======
   Unit              Registers                                       Bits   Gate enable                           Load rate  Saving
   ================  ==============================================  =====  ====================================  =========  ======
   stream_arbiter    gsm_buffer[0..15]                               512    gsm_take                              0          2.05
   stream_arbiter    out_data, out_last                              33     word written to the output FIFO       1.4%       0.12
   stream_arbiter    dropped                                         16     drop_now or count_read                0          0.06
   channel_filter    queue_data[0..3]                                192    result_valid                          14%        0.68
   channel_filter    paced_data                                      48     release_output                        14%        0.16
   fir_filter        result_0, result_1, result_2                    180    sum_done and the emit phases          5 to 15%   0.63
   power_meter       energy                                          40     square_valid                          28%        0.12
   power_meter       block_power                                     32     square_valid and square_closes        0.05%      0.12
   combiner          issue and add stage registers                   91     write_slot                            50%        0.18
   combiner          write_data                                      32     start_clear or an add with access     6.9%       0.12
   combiner          queue_data_0, _1, _2                            96     a push to that entry                  0.5%       0.39
   config_decoder    reply, mode, offset, finger, coefficient,       133    the packet's words or header          0          0.51
                     opcode and held fields
   config_decoder    error_count                                     16     an error or the read of status        0          0.06
                                                                            word 3
   chip_timer        chip_index, frames, no_chip_yet                 33     chip_end                              3.5%       0.12
   chip_timer        offset_value                                    16     offset_write                          0          0.06
   finger, each      chip_offset, chip_early, symbol_high,           14     chip_strobe                           3.5%       0.05
                     frame_start, pending_frame_start
   finger, each      code_mask                                       15     the start of a 16-chip block          0.2%       0.06
   finger, each      u_weighting.remaining                           15     drop, load or select                  2.5%       0.06
   ================  ==============================================  =====  ====================================  =========  ======

Savings are in mW, the finger rows for each of the three fingers, 5.9 mW in
all. The decoder's mode, offset and finger gates open on every payload word
of their packet and its reply gate on every header, while each register keeps
its own last-word condition behind the gate, because the exact enables would
read the configuration FIFO's words, which fab_clk writes. The GSM buffer and
the channel filter's queue take one gate for the whole array, with the entry
index kept behind it. These banks, and the decoder's, keep a multiplexer in
front of their registers; the others lose it. The FIR's sums (loaded on 78%
of cycles), the multiplier operands and products, the read registers of the
RAMs and the asynchronous FIFOs' entries stay as they are, and the half-band
filters' registers already stand behind the even and odd gates of release
1.2.

A gate in front of registers with an asynchronous reset also opens while the
domain's synchronized reset is asserted. The reset needs no edge in the
cells, but an RTL simulation that starts with the reset already low sees no
reset edge, and with a closed gate its registers would keep their random
start. The term changes only with the synchronizer's output, so it is timed
like any enable.

Enable timing
~~~~~~~~~~~~~

A gate latches its enable at its own clock edge, which leads its registers by
the gate and the leaf buffer (0.90 ns on core_clk's latest path, section
Clocks). An enable therefore has the period less the uncertainty, that lead
and the gate's setup, about 10.6 ns at ss, where it had about 11.5 ns as a
multiplexer select. Sign-off's setup check times every gate's enable at ss
with OCV in the functional mode, and the run record Power recovery gives the
worst enable slack among the new gates. In shift and capture the gates behave
as the existing ones do: scan_en opens every gate for shift, the SRAM ports
then take every scan_clk edge as in release 1.2, and capture takes the
functional enables.

Clock trees of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most of the trees' power is the switching of their wires and sink pins, which
no cell size changes: in the trial on release 1.1's netlist (run lptree) the
leaf nets drew about 5.5 mW and the trunk and H-tree wires 3.4 mW. A leaf
takes at most 0.09 pF on estimated wires, which keeps about 15% of a
clkbuf_16's reach at 0.19 ns for the routed wire, and at most 40 sinks within
200 um, so the load cap binds first at about 28 sinks. Each leaf then takes
the smallest of clkbuf_4, clkbuf_8 and clkbuf_16 whose edge stays within
0.19 ns at ss at its output and at every pin it drives. The sizing runs again
at the ECO stage on the extracted wires, after the balance's return to full
size and before it balances. The H-tree nodes keep clkinv_16. fab_clk's tree
is built by the same script as the other two, so the output FIFO RAM's read
gate gets a gated leaf like the others. Each tree's stage table with the
gates in place, measured on the revision's layout, is in the run record
Power recovery.

A gated SRAM port's leaf drives one macro pin, so the leaf slew keeps it at
clkbuf_2 or stronger, and the branch above it is a chain of H-tree nodes that
the balance has already made clkinv_2. Such a port reached its pin up to
0.6 ns ahead of core_clk's latest sink at the tree stage, and after routing
the registers' long leaf wires grew by more than the macros' short ones:
core_clk's skew came to 0.66 ns in run lp2 and 0.74 ns in run lp3a, over the
0.6 ns limit. Each gated SRAM port therefore takes a clkbuf_2 between its
gate and its leaf, unless that puts its pin past the tree's latest sink on
the estimated wires. That cell drives one leaf input within the node slew, so
the balance can slow it through clkbuf_1 and the delay buffers, at the tree
stage and again on the extracted wires of the ECO stage. Its path is tap,
gate, that cell and the leaf, one stage more than a gated register's. In run
lp3 the six core_clk ports took one each, fab_clk's read port none (it was
within the tree's span already), and core_clk's skew after the ECO stage was
0.320 ns, with the macros' pins from 3.444 to 3.683 ns.

Hold repair
~~~~~~~~~~~

Release 1.2's 8,219 hold buffers came from fixed margins rather than from
misses at sign-off (trial run lphold on release 1.1's netlist). Of the scan
inputs they load, none needs delay at sign-off without them but one chain
head, and D pins on paths within one tree never fall below zero in shift.
Each margin of the revision covers the worst loss of hold slack, over release
1.2's buffered ends at any corner, between the timing that its stage repairs
on and sign-off's: 0.083 ns from the tree stage's estimates and 0.074 ns from
global routing's give 0.085 ns there, and 0.054 ns from the ECO stage's
extraction gives 0.055 ns there. The registers that take data from another
tree, timed against it only in shift, keep 0.2 ns in the ECO stage's shift
repair: the difference between the ECO stage's extraction and sign-off's at
tt (0.124 ns) and the later repairs' moves (0.072 ns). The chains keep their
order, since sharing leaves would save about 8 buffers at these margins. The
revision's count and share are measured by endpoint kind in the run record.

Outline, cells and equivalence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision's synthesis has 37,698 cells (sign-off's count, run release7)
against release 1.2's 37,656 (run release4): the gated banks lose their
multiplexers, and the 41 gates, the 7 select registers and the enables' logic
come in. Its 457,985 um2 of cells and the macros' 1,425,753 um2 at 45% would
give a core 0.7% smaller than release 1.2's; in release 1.2's
core they fill 44.70% at the floorplan, within the floorplan check's one
point of 45%. The revision therefore keeps release 1.2's outline, rows and
signal pins, each pin on release 1.2's box.

The equivalence tool proves the revision's synthesis against its RTL, every
compare point. It also compares the revision with release 1.2's patched RTL
both ways (``make lp-equivalence-release``): each RTL is synthesized with its
registers and clock gates kept, and each synthesis is proved against the
other design's RTL, with the library's clock gates taken as the enables of
their registers, scan_en and test_mode held at 0, registers free to be
related by behaviour rather than one to one, and the release of a
synchronized reset taken to come after the clock edge that releases it. The
SRAMs are compared at their pins, but the clock pins of the seven used ports
differ by design and are cut from both designs. So the proof covers every
register, output and SRAM data, address, select and write-enable pin, and
not the clock edges that each port receives: that the gated ports see an
edge on every cycle that selects them, and on the cycle after, rests on the
locked bench, on which every case gives release 1.2's outputs on the same
cycles, and on the gates' enables in the RTL.

Sign-off's bench
~~~~~~~~~~~~~~~~

Sign-off runs the same twelve cases on the revision's RTL as on release 1.2's.
They are the locked bench's cases with status_counters and gsm_gain, less
frame_offset, fast_modulator and finger_start. delay_change reaches two
control mutants in a finger's deferred restart and gsm_gain the GSM clip
threshold, which the mutant draws of the reset-mended RTL need. Each UMTS
case writes the frame offset, and ``make ci`` runs frame_offset,
fast_modulator and finger_start on each RTL in the simulator, and ``make
lp-signoff`` runs every case. The choice and
its trials are in the run records Power recovery and Reset crossings.

Not taken
~~~~~~~~~

Holding the SRAM chip selects inactive on idle cycles saves nothing in the
SRAMs' Liberty. Sizing the H-tree's inverters by their branch saved 0.17 mW on
estimated wires in run lptree, was undone by the extracted wires at the ECO
stage, and put mod_clk's root and first level over their budget lines. Cells
sized down after routing were not tried.
