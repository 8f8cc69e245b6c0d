ECO stage on the routed layout
==============================

The run record Clock trees against the insertion limits left the shift balance
as it was struck on estimated wires (the three trees' shift means 0.39 ns
apart after routing), and the run record Whole sign-off on the final layout
left two pins at 0.772 ns of slew against 0.75 ns behind the scan_in[2] port
buffer. Both are now closed by a scripted stage on the routed database
(9_eco), in two sessions so that the case analysis of one mode does not reach
the other: eco_shift.tcl strikes the shift balance again and repairs shift
hold, eco.tcl repairs slew and load, functional hold and setup, places the new
and changed cells alone and routes their nets again. Both extract the routed
wires with the kit's Calibre-derived rules, as sign-off does: maximum RC for
setup, slew and load, minimum RC for hold.

Causes found on the way
-----------------------

The scan_in ports stand under case analysis in both modes (0 in func, chain
data in shift only through their own budgets), and every repair of slew and
load before lifted the case of test_mode and scan_en alone, so the nets behind
scan_in were never repaired. The repairs now lift scan_in too. Run full6 also
showed a hold cell at the driver's end of a 500 um net with 1.77 ns of slew,
so slew and load are repaired behind the hold cells and once more on the new
wires.

The first shift trim put a clkdlybuf4s50_2 (0.95 ns) where 0.17 ns was
missing, and one later trim was moved 770 um from its switch by the repairs,
which put 2 ns on fab_clk's shift branch (run full11: shift means 5.69, 5.70
and 7.78 ns). A trim now goes in only if it leaves the tree within the
0.1 ns tolerance of the latest, is legalized beside its switch with every
other cell held, and is then held itself. The trims' nets have no wires until
the second session routes them, so shift hold keeps the 0.25 ns margin of the
clock tree stage; in run full9 a 0.05 ns margin left
-0.14 ns on a core_clk to fab_clk pointer at every corner.

.. code-block:: text

   shift balance after routing: u_core_clock_switch 6.100 ns, 0.000 ns before the latest
   shift balance after routing: u_mod_clock_switch 5.951 ns, 0.150 ns before the latest
   shift balance after routing: u_mod_clock_switch takes sky130_fd_sc_hd__clkbuf_2, -0.044 ns left
   shift balance after routing: u_fab_clock_switch 5.839 ns, 0.261 ns before the latest
   shift balance after routing: u_fab_clock_switch takes sky130_fd_sc_hd__clkbuf_2, 0.079 ns left
   eco: 4664 cells new or changed, 8530 nets routed again
   eco: worst setup slack 0.165 ns on the routed wires

Before and after
----------------

.. table:: Run full13, detailed route against the ECO stage (the flow's reports, platform extraction rules)

   ========================================  ==================  ==================
   Figure                                    8_route             9_eco
   ========================================  ==================  ==================
   shift means of the three trees (ss, ns)   5.86, 5.79, 5.60    5.87, 5.98, 5.78
   spread of the shift means                 0.27 ns             0.20 ns
   setup slack, worst (ss, ns)               +0.390              +0.380
   hold slack, func, worst (ns)              +0.138 (fab, ff)    +0.138 (fab, ff)
   hold slack, shift, worst (ns)             +0.072 (ff)         +0.156 (ff)
   hold buffers, share of cell area          4.91%               6.95%
   ========================================  ==================  ==================

On run full13's layout sign-off's electrical check passed every slew,
capacitance and fanout item at every corner in both modes, its slack check
passed all 45 items, and its clock check all 13. Before the ECO stage, sign-off
on run full4 had found the two scan_in pins over their slew limit, and on run
full7 one setup path 0.087 ns short after the repairs of the tree stage
(u_sample_fifo read pointer to the second half-band filter), which the
setup pass on the routed wires now closes.

The shift margin of 0.25 ns added 3,444 hold buffers in the ECO stage, which
takes the hold buffers to 6.95% of the cell area, against the specification's
8%. A smaller margin would need the trims' nets routed before the shift hold
repair, and was not tried.
