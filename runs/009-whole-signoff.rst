Whole sign-off on the final layout
==================================

The layout built from commit 30ff2b5 (three fingers, and2_0 unused, the
clock switches with their own enable cells) was judged by the whole sign-off
run full4, which also wrote runs/signoff.csv. Twenty-seven checks passed,
among them slack at every corner in both modes, DRC (0 markers), LVS, IR
drop, gate simulation, equivalence, coverage and mutants.

.. table:: Run full4 against run full1

   ===============================  ==============  ==============
   Figure                           full1           full4
   ===============================  ==============  ==============
   setup slack, worst (ss)          +0.795 ns       +0.762 ns
   hold slack, worst                +0.022 ns       +0.088 ns
   DRC markers                      29              0
   LVS                              failed          clean
   slew over the limit              119 pins        2 pins
   static IR drop                   0.31%           0.30%
   cells at synthesis               38,454          37,861
   ===============================  ==============  ==============

Two items failed. The crossings check found three chain-end flops of the
mod_clk domain at scan_out whose names had changed with the stitch, so the
configuration now names them by their units; the check passed when run again
on the same layout. The electrical check found 0.772 ns of slew against
0.75 ns on two pins behind the scan_in[2] port buffer, a buf_2 that drives a
long wire to the hold delay chain in front of chain 2. An upsized port buffer
by an ECO on the routed database is the next step, and the item stands in the
pending list until then.

The project's clock report on the same layout finds core_clk at 5.13 ns mean
arrival and mod_clk at 3.57 ns at ss, against 4.0 ns and 3.0 ns. The tree
builder made 12 to 15 levels in every setting tried (run record 006), so a
tree built by the project's own script from the southwest pin is the next
attempt. Skew is within its limit on every tree and corner.
