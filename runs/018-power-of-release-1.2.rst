Power of release 1.2 (run power12)
==================================

Run power12 is sign-off's power check alone (``signoff run
signoff/unzha_rake_eco.toml --only power``, 4 threads) on release 1.2's
layout as rebuilt at commit c8f97fe, where release 1.1's routed DEF matched
run release2's digest. It gives 92.474 mW, the figure of run release4, on the bench's workload at
tt_025C_1v80 with core_clk at 84.48 MHz, mod_clk at 58.3 MHz and fab_clk at
50 MHz. The project's power report (``make power-report``,
``scripts/power_report.py``) sums its instance table by unit and by class
from the routed netlist. The report and its class table are kept in
``runs/power/release_1.2.txt`` and ``runs/power/release_1.2_classes.tsv``,
both written by that script.

The instance table holds 62.474 mW. Sign-off adds 5.0 mW for each of the six
SRAM macros (the limits' power.macro_mw), 30.0 mW in all, which no measure of
the block can change.

.. table:: Release 1.2 by class (run power12)

   =============================  ======  ========
   Class                          Cells   mW
   =============================  ======  ========
   SRAM macros, Liberty power     6       13.326
   registers with a load enable   3,049   10.759
   registers behind a clock gate  6,274   2.569
   registers on a free clock      1,300   5.608
   clock gates                    554     1.602
   clock tree cells               1,357   13.918
   lockup latches                 4       0.006
   hold buffers                   8,219   0.280
   other repeaters                10,551  6.938
   logic                          26,907  7.467
   total of the table                     62.474
   =============================  ======  ========

SRAM macros
-----------

The SRAMs' Liberty gives every clock pin edge the same internal energy,
whatever the chip select, so a macro draws its full 1.62 mW (256 words) or
2.33 mW (512 words) a port whenever its clock runs. The workload selects
them on few cycles, read from the activity that sign-off applied:

.. table:: SRAM ports (run power12)

   ====================  ========  ========  ================
   Macro port            Clock     mW        Selected cycles
   ====================  ========  ========  ================
   delay RAMs, port 0    core_clk  3 x 1.62  1.9 to 2.9%
   even RAM, port 0      core_clk  2.33      8.0%
   odd RAM, port 0       core_clk  2.33      7.8%
   output RAM, port 0    core_clk  2.33      1.4%
   output RAM, port 1    fab_clk   1.38      2.3%
   ====================  ========  ========  ================

Holding the chip select inactive saves nothing in these views. A clock that
runs only on selected cycles would save about 12.4 mW of the 13.3.

Registers by clock activity
---------------------------

A flop clocked on every cycle draws over 3 uW at the workload and one behind
a closed gate under 1 uW, so a register's own figure gives its clock
activity. Of the 3,049 registers with a load enable, 2,166 draw over 3 uW
(9.15 mW): they are clocked on every cycle and hold their value through the
multiplexer in front of them. 307 stand behind a clock gate already.

.. table:: Registers by band (run power12)

   =============================  ======  =========  ===========  ============
   Class                          Clock   Over 3 uW  1 to 3 uW    Under 1 uW
   =============================  ======  =========  ===========  ============
   with a load enable             free    2,166      576          0
   with a load enable             gated   0          0            307
   without enable                 gated   0          416          5,858
   without enable                 free    1,148      152          0
   =============================  ======  =========  ===========  ============

The largest banks clocked on every cycle behind an enable are the stream
arbiter's GSM buffer (16 words of 32 bits, 2.14 mW, never loaded in the
UMTS workload), the channel filter's queue and paced words (240 bits, 1.02
mW, loaded on 3.5% of cycles), the FIR's three results and six sums (357
bits, 1.66 mW), the power meter's energy and block power (72 bits, 0.30
mW), the combiner's queue, operand, write and index words (213 bits, 0.89
mW, queue words loaded on 0.5% of cycles), the decoder's reply, offset,
error count and codes (79 bits, 0.32 mW) and the chip timer's counters (32
bits, 0.13 mW).

Clock trees
-----------

The trees draw 13.9 mW, core_clk 11.9 of it. Its 267 leaf buffers of free
sinks draw 5.73 mW, and the 783 gated leaves and matched drivers 2.21 mW.
The 69 last H-tree inverters draw 2.20 mW. mod_clk's tree draws 1.10 mW and
fab_clk's 0.88 mW. Moving a bank behind a gate stops its flops' clock pins
and its leaf buffer on the cycles it does not load.

.. code-block:: text

   clock     level  cells  internal mW  switching mW  leakage mW  total mW
   core_clk      8     69        0.236         1.962       0.000     2.198
   core_clk      9    783        1.118         1.091       0.000     2.209
   core_clk     10    267        2.325         3.407       0.000     5.732
   fab_clk     all     43        0.377         0.499       0.000     0.876
   mod_clk     all    106        0.386         0.715       0.000     1.101

Hold buffers and repeaters
--------------------------

The 8,219 hold buffers draw 0.28 mW, so their cost is area (6.00% of the cell
area), not power. The other repeaters draw 6.94 mW, 6.07 of it in the
channel filter's long nets, in switching power.

Not measured
------------

Power at the GSM rate was not measured in this run: the locked bench's
workload runs UMTS only. The record Power recovery (section Power at the GSM
rate, run r12g) later estimated it on the bench's gsm case at 76.5 mW with
the limits' 30 mW for the SRAMs. Glitch power is left out by sign-off's
check, as its note says.
