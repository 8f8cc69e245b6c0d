Clock trees against the insertion limits
========================================

The clock tree stage meets the skew limits of all three clocks and the
insertion limit of fab_clk, but core_clk and mod_clk stay over their insertion
limits of 4.0 and 3.0 ns at ss_100C_1v60. Setup and hold are met at every
corner in both modes.

The first tree, built from the placed switches, started core_clk with two
buffers on the 1,500 um of wire between the core_clk pin and a switch that
global placement had drawn toward the middle of the core, so the switch alone
took 1.1 ns for the clock gate and 0.84 ns for the OR gate. The switches are
now moved to their pins, sized to sdlclkp_4 and or2_4 and fixed, the port nets
get no tree and the builder copies no gate. That took the core_clk switch to
0.33 and 0.50 ns.

The rest of the insertion delay is the depth of the tree itself. The builder
made 12 to 15 levels for the 9,000 or so sinks of core_clk in every trial, with
0.25 to 0.48 ns a level. The deepest sinks lie behind the RTL clock gates,
each of which gets a buffer and a leaf buffer of its own, and the branches
without a gate are padded to match them.

.. table:: Trials, core_clk and mod_clk right after the tree (ss, late, derated)

   =========================================================  ==============  ==============
   Tree                                                       core_clk (ns)   mod_clk (ns)
   =========================================================  ==============  ==============
   clkbuf_4 to clkbuf_16, switches where placed                4.90 to 5.07    3.28 to 3.31
   clkbuf_8 and clkbuf_16, switches at the pins                4.77 to 5.05    3.18 to 3.20
   clkbuf_16 only, switches at the pins                        4.42 to 4.65    3.27 to 3.37
   clkbuf_16, buffer distance 800 um                           4.92 to 5.18    3.32 to 3.38
   clkbuf_16, buffer distance 150 um                           8.27 to 8.54    5.64 to 5.68
   clkbuf_16, sink clusters of 30                              4.75 to 5.02    3.09 to 3.11
   clkbuf_16, clock gates copied                               5.23 to 5.48    3.54 to 3.56
   clkbuf_16, hand-built trunk of two buffers to the centre    4.80 to 5.10    3.93 to 3.96
   clkbuf_16, RTL gates of up to 24 sinks without a tree       4.71 to 5.08    not changed
   =========================================================  ==============  ==============

The trials ran on the placement of the time, and the builder's result moved
by up to 0.3 ns between runs of the same settings on placements a little
apart, so only the large steps are clear. Gates driving their sinks
unbuffered raised the slew at a register to 0.98 ns. The flow keeps
clkbuf_16 alone.

Shift balance
-------------

In the final run (synthesis digest db3d4fc1d14e) scan_clk reaches the three
switches over 4, 7 and 4 buffers of its own (clkbuf_8 every 350 um). The
balance loop then measures the mean shift insertion delay of each tree and
adds delay cells on the scan branches of the shallower trees until each is
within 0.1 ns of the deepest::

   shift balance: u_core_clock_switch 7.365 ns against 7.365 ns
   shift balance: u_mod_clock_switch 7.391 ns against 7.365 ns
   shift balance: u_fab_clock_switch 7.319 ns against 7.365 ns

After routing the three means are 6.841, 6.921 and 7.228 ns, 0.39 ns apart,
since the balance is struck on estimated parasitics and the long scan_clk
branches change most when routed. The joins between domains pass lockup
latches, so this spread costs no hold, but the trees are no longer matched
within 0.1 ns, and no balance is struck again after routing.

Routing took up to 0.14 ns of shift hold slack at tt and ff in one run (from
0.12 to -0.021 ns at ff), so shift hold is now repaired with a margin of
0.25 ns. That repair added 4,592 hold buffers, and after routing the worst
shift hold slack is 0.122 ns at ff.

Results
-------

.. table:: Clock trees after detailed routing, final run (ss_100C_1v60, extracted, all sinks)

   ========  =====  ======================  =========  ======  =========  ==========
   Clock     Sinks  Insertion min/max (ns)  Skew (ns)  Levels  Limit      Verdict
   ========  =====  ======================  =========  ======  =========  ==========
   core_clk  9,017  4.813 / 5.155           0.342      13      4.0 / 0.6  over
   mod_clk   1,123  3.667 / 3.764           0.097      9       3.0 / 0.5  over
   fab_clk   486    2.437 / 2.582           0.145      6       3.5 / 0.6  within
   ========  =====  ======================  =========  ======  =========  ==========

The six SRAM clock pins of core_clk arrive at 4.813 to 4.979 ns, within the
spread of the registers around them, and the output FIFO RAM's clk1 at
2.460 ns on fab_clk. Sign-off's clock checks (13 items: a built tree, clock
pin slew at typical, the port registers near the mean) passed on this
layout.

mod_clk moved between 3.04 and 3.76 ns over the syntheses of the day with
the same settings. Where it was short, the placer had put the front
decimator beside the modulator pins. Where it was long, the decimator lay
beside the channel filter near the south edge, 1,800 um from mod_clk, and its
tree started with that distance.

Unmet and weak
--------------

core_clk is 1.2 ns and mod_clk 0.8 ns over the insertion limit. No tree of
the trials reached 4.0 ns for core_clk. A tree built by the project's own
script, with a trunk and a fanout chosen for the die, has not been tried, nor
a placement that holds the modulator domain at the west edge without pulling
the fingers away from their delay RAMs.

In one run the modulator inputs carried four delay cells each (about 4.0 ns at
ss) where hold at ss needed about 1.8 ns (hold slack 2.2 ns at ss and 1.3 ns at
ff). Which repair round added the extra cells was not traced, and the final
run was not read for it.
