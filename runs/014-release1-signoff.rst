Whole sign-off of release 1.0 (run release1)
============================================

Run release1 is one ``make signoff`` on a clean checkout of commit 9efce94,
with an empty build folder and 8 threads. It rebuilt the layout from the RTL
through the ECO stage and the GDS, ran ``signoff run signoff/unzha_rake.toml
--record``, then the release run, then the project's own checks of the RTL and
of the routed layout and the hand-off views. Its layout is the same, cell for
cell and figure for figure in every stage report, as that of run full13 built
from the same files in the working tree.

The sign-off run gave SIGNOFF PASS: 28 checks passed, among them slack at
every corner in both modes, electrical, clocks, crossings, equivalence, gate
simulation, DRC (0 markers from 236 KLayout rules), LVS, antennas and IR drop.
Lock, frozen, rebuilt, levels and faults had nothing to judge (the clean
checkout had no locked copy beside it), and the run wrote runs/signoff.csv.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 183 s
   PASS  electrical   19 of 19 items passed
   PASS  clocks       13 of 13 items passed, 312 s
   PASS  drc          3 of 3 items passed, 1640 s
   PASS  lvs          11 of 11 items passed, 1034 s
   SIGNOFF PASS unzha_rake: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. table:: Run release1 against run full4

   ===============================  ==============  ==============
   Figure                           full4           release1
   ===============================  ==============  ==============
   setup slack, worst (ss)          +0.762 ns       +0.360 ns
   hold slack, worst                +0.088 ns       +0.128 ns
   slew items over the limit        2 pins          none
   register clock slew at tt        not recorded    133 ps
   DRC markers                      0               0
   static IR drop                   0.30%           0.28%
   cell area                        645,424 um2     689,384 um2
   hold buffers, share of area      4.49%           6.95%
   core_clk latest sink, skew (ss)  5.155, 0.342    4.738, 1.173
   mod_clk latest sink, skew (ss)   3.764, 0.097    3.016, 0.849
   fab_clk latest sink, skew (ss)   2.582, 0.145    2.566, 0.128
   ===============================  ==============  ==============

The clock figures are the project's clock report (``make report-clocks``,
parasitics extracted by OpenROAD with the platform's rules). The core_clk and
mod_clk trees of the project's own script reach their latest sinks earlier
than the builder's did, but stay over the insertion limits and now over the
skew limits too, and the three attempts of the clock record end there. The
hold buffers grew with the 0.25 ns shift margin of the ECO stage and stay
under the specification's 8%.

The release run (``--release``) that followed gave SIGNOFF PASS with 29 checks,
the recorded figures among them. The project's own checks then ran on the RTL
and the routed layout:

.. code-block:: text

   PASS clock switch with seed 1, 0.5 s
   PASS four-state reset on build/flow/1_synth/unzha_rake.v, 1.5 s
   PASS reset paths on build/flow/1_synth/unzha_rake.v, 6.6 s
   PASS output FIFO first write after a core reset with seed 3, 0.8 s
   PASS scan capture of build/flow/4_place_global/scan_chains.txt on build/flow/4_place_global/unzha_rake.v, 20.2 s
   PASS scan shift of build/flow/4_place_global/scan_chains.txt on build/flow/9_eco/unzha_rake.v, 3.4 s
   PASS hold report on build/flow/9_eco/unzha_rake.v, 85.9 s
   FAIL clock report on build/flow/9_eco/unzha_rake.v, exit 1 after 29.7 s, see build/checks/clock_report.txt
   PASS utilization of build/flow/2_floorplan/unzha_rake.def and build/flow/9_eco/unzha_rake.def, 7.9 s
   PASS hand-over report build/checks/handover.rst, 88.6 s
   PASS scan capture of build/flow/4_place_global/scan_chains.txt on build/flow/9_eco/unzha_rake.v, 23.2 s

All 16 seeds of the output FIFO crossing simulation and all three of its
first-write run passed. The clock report failed on core_clk and mod_clk at ss
and on core_clk's skew at tt, the item that stands in the pending list, so
``make signoff`` ends with a failure. The hand-over report of this run is the
one in ``runs/``. The hand-off views were then written from this layout and
all 15 files read back (``PASS hand-off readback, 15 files in build/handoff``).
The whole ``make signoff`` took 73 minutes on 8 threads.
