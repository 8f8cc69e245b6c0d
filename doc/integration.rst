unzha_rake integration notes
============================

unzha_rake is a flat hard block in sky130hd, 2,624.30 um wide and 1,640.16 um
tall, with four clock pins, three asynchronous reset pins, full scan in eight
chains and a met5 supply grid that is fed from its west and east edges. These
notes give what the chip needs to place, clock, reset, test and supply it. The
ports and their timing are specified in the unzha_rake interface, and the
hold slack of every crossing and chain join in the hand-over report (Hand-over
timing of unzha_rake).

The figures come from a frozen snapshot of a routed layout, whose routed stage
gives 53,616 cells, 4,814 of them hold buffers, and 645,424 um2 of cell area,
the cell area recorded for run full4. Each table names the report it was read
from.

Pins
----

Signal pins are on met2 at the south edge and on met3 at the west and east
edges, each at the die boundary. A met2 pin is 0.14 um by about 0.49 um and a
met3 pin 0.80 um by 0.30 um. Positions are pin centres from the southwest die
corner.

.. table:: Signal pins (routed DEF of the snapshot)

   ============================================================================================  =====  =====  ================================
   Pins                                                                                          Edge   Layer  Centre (um)
   ============================================================================================  =====  =====  ================================
   mod_clk                                                                                       west   met3   y = 820.42
   mod_data_i[3:0], then mod_data_q[3:0]                                                         west   met3   y = 780.98 to 790.50, 1.36 apart
   fab_clk                                                                                       east   met3   y = 820.42
   m_axis_tdata[31:0], m_axis_tvalid, m_axis_tlast, m_axis_tready, s_axis_tvalid, s_axis_tready  east   met3   y = 959.14 to 1008.10
   s_axis_tdata[31:0], s_axis_tlast                                                              east   met3   y = 1016.26 to 1091.06
   core_clk                                                                                      south  met2   x = 39.79
   mod_rst_n                                                                                     south  met2   x = 1700.39
   scan_en                                                                                       south  met2   x = 1731.67
   test_mode                                                                                     south  met2   x = 1742.71
   scan_clk                                                                                      south  met2   x = 1746.39
   core_rst_n                                                                                    south  met2   x = 1803.43
   fab_rst_n                                                                                     south  met2   x = 1877.95
   scan_in[7:0], scan_out[7:0]                                                                   south  met2   in the chain table under Scan
   ============================================================================================  =====  =====  ================================

The stream pins are interleaved within their ranges, and the routed DEF gives
each pin's place.

Inside the block signals route on met1 to met4. The supply grid has met4
straps over the core and horizontal met5 straps every 27.2 um across the whole
die, over the macros too. Each met5 strap ends in a supply pin at the west and
at the east edge, and every one of these pins is a feed point of the grid.

.. table:: Supply pins (routed DEF of the snapshot)

   ====  =====  =====  ===============  ===========  =======================================
   Net   Layer  Edges  Pins per edge    Size (um)    Centres (um)
   ====  =====  =====  ===============  ===========  =======================================
   VDD   met5   west,  59               4.0 by 1.6   x = 2.0 and 2622.3, y = 38.08 to
                east                                 1615.68 every 27.2
   VSS   met5   west,  60               4.0 by 1.6   x = 2.0 and 2622.3, y = 24.48 to
                east                                 1629.28 every 27.2
   ====  =====  =====  ===============  ===========  =======================================

The SRAM macros connect their met4 supply pins (vccd1, vssd1) to VDD and VSS
through the met5 straps that cross them.

Clocks
------

Each functional clock enters through its clock switch, which stands near the
pin, and drives its own tree from there. In shift scan_clk reaches the scan
gate of each of the three switches through a buffered branch and then runs
down the same trees. The chip sees the block's clocks at the pins, so its own
trees must reach each pin early by the block's insertion delay.

.. table:: Clock entry points (routed DEF of the snapshot)

   ========  ============================  ========================================
   Clock     Pin                           First cell
   ========  ============================  ========================================
   core_clk  south edge, x = 39.79 um      clock switch at (39.6, 21.8) um
   mod_clk   west edge, y = 820.42 um      clock switch at (24.4, 821.4) um
   fab_clk   east edge, y = 820.42 um      clock switch at (2565.4, 816.0) um
   scan_clk  south edge, x = 1746.39 um    a branch to each of the three switches
   ========  ============================  ========================================

The insertion delay below is the late arrival of the rising edge at every
sink, from the pin, with the 5% late derate of the constraints. The sinks are
the register, latch and SRAM clock pins of each tree. ``make report-clocks`` on
the snapshot read it with the snapshot's parasitics as extracted by OpenROAD.

.. table:: Functional clock trees (make report-clocks on the snapshot)

   ========  =====  ============  ===================================  =========  =================
   Clock     Sinks  Corner        Insertion earliest / mean / latest   Skew (ns)  Limit at ss (ns)
                                  (ns)
   ========  =====  ============  ===================================  =========  =================
   core_clk  9,015  ss_100C_1v60  4.930 / 5.129 / 5.266                0.336      4.0 / 0.6
   core_clk  9,015  tt_025C_1v80  2.816 / 2.928 / 2.989                0.173      n/a
   core_clk  9,015  ff_n40C_1v95  1.928 / 2.017 / 2.065                0.137      n/a
   mod_clk   1,123  ss_100C_1v60  3.528 / 3.571 / 3.608                0.080      3.0 / 0.5
   mod_clk   1,123  tt_025C_1v80  1.976 / 2.005 / 2.024                0.047      n/a
   mod_clk   1,123  ff_n40C_1v95  1.340 / 1.374 / 1.397                0.057      n/a
   fab_clk   486    ss_100C_1v60  2.353 / 2.464 / 2.482                0.129      3.5 / 0.6
   fab_clk   486    tt_025C_1v80  1.320 / 1.395 / 1.407                0.087      n/a
   fab_clk   486    ff_n40C_1v95  0.902 / 0.960 / 0.970                0.068      n/a
   ========  =====  ============  ===================================  =========  =================

core_clk and mod_clk are over the specification's insertion limits at
ss_100C_1v60, which is an open item of the sign-off, and every skew is within
its limit. Six of the core_clk sinks and one of the fab_clk sinks are SRAM
clock pins, whose load comes from the typical SRAM view at every corner.

.. table:: scan_clk in shift, mean arrival over each tree (hand-over report on the snapshot)

   ============  ========  ========  ========  ====================
   Corner        core_clk  mod_clk   fab_clk   Earliest to latest
                 (ns)      (ns)      (ns)      sink (ns)
   ============  ========  ========  ========  ====================
   ss_100C_1v60  6.890     6.874     7.255     6.691 to 7.273
   tt_025C_1v80  3.924     3.878     4.084     3.813 to 4.096
   ff_n40C_1v95  2.694     2.648     2.767     2.604 to 2.777
   ============  ========  ========  ========  ====================

The scan_in and scan_out budgets of the shift constraints count from the mean
scan_clk arrival at the port flops, which the table above gives for each
tree.

Resets
------

Each domain has its own asynchronous, active-low reset pin. A pin asserts the
reset of the logic behind it at once, and each synchronizer behind it releases
its side two cycles of its own clock after the pin rises (unzha_rake
interface, section Resets). The clock of every synchronizer that a pin feeds
must therefore run for the release. The sample and configuration FIFOs are
reset, on both sides, by either of the two domains that they join.

.. table:: Reset pins and their synchronizers (RTL top level)

   ==========  ================================================  ===========================================
   Pin         Resets                                            Released by synchronizers on
   ==========  ================================================  ===========================================
   core_rst_n  the core logic with its configuration, the        core_clk, mod_clk (sample FIFO write side),
               sample and configuration FIFOs, the packet        fab_clk (configuration FIFO write side)
               being written into the output FIFO
   mod_rst_n   the front decimator and the sample FIFO           mod_clk, core_clk (sample FIFO read side)
   fab_rst_n   both stream ports, the output FIFO and the        fab_clk, core_clk (output FIFO write side,
               configuration FIFO                                configuration FIFO read side)
   ==========  ================================================  ===========================================

After power-up the three pins are held low while the clocks start. The
configuration is written through s_axis once core_rst_n and fab_rst_n are
high, and the block starts in UMTS. A change between GSM and UMTS is made with
mod_rst_n low, so for GSM mod_rst_n stays low, with mod_clk running, until the
MODE packet has been accepted. The testbench releases core_rst_n and fab_rst_n
20 cycles of their own clocks after the start and holds mod_rst_n low for at
least three mod_clk cycles before each modulator stream begins.

Each domain can also be reset on its own while the others run. What such a
reset does at the ports is specified in the unzha_rake interface, section
Resets. In short, a core reset returns the configuration to its reset values
and empties the sample and configuration FIFOs but keeps the output packets
already committed, a mod reset restarts the front end and empties the sample
FIFO, and a fab reset returns both ports to their reset values and empties the
output and configuration FIFOs.

In test_mode the synchronizers are bypassed and the pins drive the register
resets directly. The pins must then be held high while the chains shift.

Scan
----

Every flop is a scan flop in one of eight chains, from scan_in[k] to
scan_out[k]. A chain that runs through more than one tree passes a lockup
latch on the launching tree at each join. The latch passes its data within the
shift cycle, so a chain takes one shift cycle per flop. Each chain ends on a
flop with an asynchronous reset or set, so scan_out is known once a reset is
asserted in the functional mode.

A test runs as follows:

1. Hold core_clk, mod_clk, fab_clk and scan_clk low and the three reset pins
   high, then raise test_mode, which stays high for the whole test.
2. Raise scan_en and shift with scan_clk, at most 25 MHz (the shift
   constraints use a 40 ns period). The tester may drive scan_in up to 10 ns
   after each scan_clk edge and needs 10 ns of setup on scan_out before the
   next. The functional clocks stay low.
3. With every clock low, lower scan_en.
4. Give exactly one capture pulse on each functional clock pin whose domain is
   to capture. scan_clk stays low.
5. With every clock low, raise scan_en and shift the result out.

scan_en reaches the clock switches and the clock gates without retiming, and
each switch latches its enables while its own clock is low, so one pulse on a
functional clock pin gives exactly one capture (unzha_rake block
specification, section Resets and test). The constraints time the shift and
the functional mode only, so capture has no timed mode of its own.

.. table:: Scan chains (chain list and routed DEF of the snapshot)

   =====  ===============  ================  =====  ==============  ==============================
   Chain  scan_in x (um)   scan_out x (um)   Flops  Lockup latches  Trees in shift order
   =====  ===============  ================  =====  ==============  ==============================
   0      158.93           169.05            1,326  0               core_clk
   1      486.91           497.03            1,326  0               core_clk
   2      814.89           825.01            1,326  0               core_clk
   3      1143.33          1152.99           1,327  0               core_clk
   4      1471.31          1480.97           1,326  2               fab_clk, core_clk, mod_clk
   5      1799.29          1809.41           1,326  2               fab_clk, core_clk, mod_clk
   6      2127.27          2137.39           1,326  2               fab_clk, core_clk, mod_clk
   7      2455.25          2465.37           1,327  1               fab_clk, core_clk
   =====  ===============  ================  =====  ==============  ==============================

The hold slack of each join in shift is given in Hand-over timing of
unzha_rake, section Chain joins.

Supply
------

The specification gives the block a static drop of 3% of the 1.8 V supply
(54 mV) on each rail, counted from its supply pins. The chip's budget is
therefore shared between its own grid, up to those pins, and the block's 3%.
The SRAM macros have no power model, so the analysis takes 5 mW for each of
the six.

.. table:: Static drop (whole sign-off run full4)

   =======================================  ====================================
   Figure                                   Value
   =======================================  ====================================
   limit on each rail (specification)       3%, 54 mV
   SRAM power taken for the analysis        5 mW each, 30 mW for six (estimate)
   block power on the simulated workload    90.2 mW (estimate)
   static drop measured                     0.30%, 5.5 mV (estimate)
   =======================================  ====================================

The drop of the snapshot layout has not been measured on its own. Its cell
area and hold-buffer share equal those recorded for run full4.

Estimates
---------

The SRAM macros have a typical Liberty view only, which stands in at every
corner with a 10% derate on their delays. These figures rest on it and are
estimates:

- every setup and hold slack at an SRAM pin, at ss, tt and ff,
- the arrival at the seven SRAM clock pins, through the pin load of the
  typical view,
- the block power and the static drop, which take 5 mW for each SRAM macro.
