Floorplan by data flow
======================

The placement of the run record Placement density and global route overflow
had one density for the die and no regions. Logic covered the whole core: the
channel filter, with 42% of the cells, lay at the east end around the output
FIFO RAM, the front decimator and sample FIFO in the southeast, 1,800 um or
more from mod_clk, and the fingers at the west end. The core_clk tree then
spanned the die from its southwest pin, and mod_clk's tree started with the
way back to its pin. The pictures of flow/picture_units.py (placement by unit
and by clock domain, with a table of each unit's spread) made this plain.

Synthesis now keeps every module only to name its cells, with logic still
optimised across the borders (the netlist was the same, cell for cell), so
each cell of the flat netlist carries its unit's instance path. Global
placement holds each unit in a region along the data flow (flow/regions.tcl,
table in the block specification, section Floorplan): the modulator domain at
the west edge beside mod_clk, the channel filter next to it, each finger at the
port-0 edge of its delay RAM, the configuration decoder between the fingers,
the combiner and stream arbiter between the partial-sum RAMs, the output FIFO's
write side at port 0 of its RAM, the configuration FIFO above that RAM and the
fabric ports at the east edge. The macro rows start at x = 700 um, and the
output FIFO RAM stands under the even RAM. The regions are released after
global placement, so that legalization and the repairs can place the buffers
they add.

.. table:: Mean cell place by unit at global placement (um)

   ===================  ====================  ====================
   Unit                 earlier placement     placement by data
                        (rebuilt, B1)         flow (run full8)
   ===================  ====================  ====================
   front decimator      1,844, 208            97, 772
   sample FIFO          2,133, 189            176, 999
   channel filter       2,113, 739            436, 786
   finger 0             331, 1,016            958, 1,068
   finger 1             730, 1,050            1,489, 1,069
   finger 2             364, 631              960, 564
   combiner             864, 813              1,556, 786
   stream arbiter       815, 614              1,520, 567
   output FIFO          1,663, 815            2,182, 507
   config decoder       1,331, 1,003          1,442, 833
   ===================  ====================  ====================

.. table:: Registers by clock domain at global placement

   ========  ==========================  ==========================
   Domain    B1: mean place (um),        full8: mean place (um),
             distance to core_clk pin    distance to core_clk pin
   ========  ==========================  ==========================
   core_clk  1,470, 791; 1,537 um        802, 809; 1,284 um
   mod_clk   1,892, 205; 1,890 um        110, 810; 831 um
   fab_clk   1,936, 1,075; 2,198 um      2,289, 837; 2,381 um
   ========  ==========================  ==========================

mod_clk's registers now lie within 200 um of the west edge, around its pin at
y = 820 um, where they lay about 2,000 um from it. The core_clk registers
moved 250 um nearer the core_clk pin on average.

The first placement with regions put the stream arbiter with the output FIFO
in the 163 um between the FIFO RAM and the odd RAM. Global routing overflowed
by 82 tracks in run full5 and by 697 tracks on 607 gcell edges in run full7,
most of them there and in the finger 1 region. The arbiter, which takes the
combiner's symbols, now shares the combiner's region, and the overflow was 112
tracks on 107 edges in run full8, against 21 tracks in B1. Detailed routing
ended with no marker in every run.

.. table:: Routed results (ss for setup, worst of three corners for hold)

   ==============================  =============  =============  =============
   Figure                          B1             full7          full8
   ==============================  =============  =============  =============
   global route overflow (tracks)  21             697            112
   setup slack, worst (ns)         +0.817         +0.091         +0.421
   hold slack, worst (ns)          +0.112         +0.020         +0.136
   hold buffers, share of area     4.49%          4.77%          4.69%
   cell area (um2)                 645,424        654,374        662,075
   router markers                  0              0              0
   ==============================  =============  =============  =============

The setup slack of full7 and full8 is lower than B1's because the flow's own
clock trees (run record Clock trees built by the project's own script) leave
more skew. The figures are the flow's own reports of the last stage, with the
platform's extraction rules; sign-off's own figures for the final run are in
the run record Whole sign-off of release 1.0.