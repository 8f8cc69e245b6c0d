Clock trees built by the project's own script
=============================================

The tree builder gave core_clk 12 to 15 levels in every setting tried in the
run record Clock trees against the insertion limits, with a latest sink at
5.155 ns against the specification's 4.0 ns at ss. The core_clk and mod_clk
trees are now built by flow/clock_distribution.tcl from the placement: a trunk
of clkbuf_16 from the switch to the middle of the sinks, then nodes that split
the sinks into four parts of equal count down to leaves of at most 36 sinks,
each buffer at the centre of what it drives. A clock gate counts with its
sinks, hangs from the node where its branch has a sixteenth of the sinks or
more, and is followed by a buffer, so that gated and free sinks pass the same
number of levels. Long branches get repeaters next to their driver, a leaf is
split until it spans no more than 150 um, and branches that reach their sinks
early get pad cells up to 0.4 ns behind the latest sink. fab_clk keeps the
builder's tree.

Attempts against the insertion limits
-------------------------------------

Three attempts of different kinds were made on core_clk. The first, the
builder's settings, is that record. The second built the own tree on the
placement of that time, where the channel filter lay at the east end and the
front decimator 1,800 um from mod_clk. The third built it on the placement by
data flow (run record Floorplan by data flow). The figures of the second and
third attempts below are from the tree stage, with estimated wires, latest
arrival of the rising edge at ss with the 5% late derate.

.. table:: Tree trials at the clock tree stage (ss, estimated wires, ns)

   ======  ========================================================  =====================  =====================
   Trial   Tree                                                      core_clk min/mean/max  mod_clk min/mean/max
   ======  ========================================================  =====================  =====================
   2a      quarters to 36, earlier placement                         3.28 / 4.40 / 5.30     2.56 / 4.00 / 5.15
   2b      the same, halves above 3,000 sinks                        3.58 / 4.62 / 5.48     2.99 / 3.75 / 4.61
   3a      quarters to 36, placement by data flow                    3.55 / 4.11 / 4.80     1.66 / 2.47 / 3.44
   3b      repeaters every 400 um, leaves of 250 um                  4.09 / 4.82 / 6.31     1.66 / 2.48 / 3.70
   3c      repeaters at the driver of long branches (0.15 pF)        3.26 / 4.08 / 5.02     1.66 / 2.47 / 3.44
   3d      nodes at the centre of their box                          4.03 / 4.60 / 5.13     2.37 / 2.81 / 3.34
   3e      pads on early branches                                    3.87 / 4.33 / 4.87     2.36 / 2.88 / 3.38
   3f      buffer behind every clock gate                            3.72 / 4.15 / 4.68     2.19 / 2.68 / 3.10
   3g      gates from a sixteenth of the sinks                       3.68 / 4.12 / 4.69     2.44 / 2.68 / 3.11
   3h      the same with the builder for mod_clk                     3.68 / 4.12 / 4.69     1.81 / 3.19 / 4.78
   ======  ========================================================  =====================  =====================

The builder's tree for mod_clk (3h) left the nets behind its clock gates
unbalanced and reached 4.78 ns, so mod_clk keeps the own tree. For fab_clk,
whose 483 sinks have no clock gate, the builder gave a skew of 0.08 ns against
0.70 ns from the own tree, so fab_clk keeps the builder's.

The latest core_clk sink is reached over about ten buffers, each 0.3 to
0.6 ns at ss, after 0.8 ns in the clock switch. The farthest core_clk sinks
(the output FIFO's write side and the even RAM's clock pin) lie about
3,000 um from the core_clk pin, and a clkbuf_16 covers 600 to 900 um of clock
wire per stage with a sharp edge, so the distance alone takes four to five
stages, and the fan-out to 9,000 sinks another four to five. More and shorter
stages (2b, 3b) and nodes at the centre of the box around what they drive in
place of the centre of their sinks (3d) made the latest sink later.

Results after routing
---------------------

.. table:: Clock trees after routing (ss, extracted, latest sink and skew, ns)

   ========  =======================  =======================  =======================  ===============
   Clock     Builder, earlier record  Run full5 (own tree)     Run full13, release1     Limit
   ========  =======================  =======================  =======================  ===============
   core_clk  5.155, skew 0.342        4.455, skew 0.889        4.890, skew 1.211        4.0 / 0.6
   mod_clk   3.764, skew 0.097        3.063, skew 0.661        3.066, skew 0.859        3.0 / 0.5
   fab_clk   2.582, skew 0.145        2.732, skew 0.621        2.591, skew 0.129        3.5 / 0.6
   ========  =======================  =======================  =======================  ===============

The own tree takes the latest core_clk sink 0.3 to 0.7 ns earlier than the
builder's and mod_clk's 0.7 ns earlier, but core_clk stays 0.9 ns over its
insertion limit and mod_clk 0.07 ns, and neither meets its skew limit: the
pads can only delay a branch as far as its own latest sink allows, and a
branch that mixes early and late sinks is left as it is. Sign-off's clock
check on run full5 also found 1,170 register clock pins over its 150 ps slew
limit at tt, all behind leaf buffers whose sinks were spread over 500 um or
more. Leaves split until they span 200 um left 28 pins at 157 ps (run full12);
at 150 um every pin passed (runs full13 and release1), at the price of
0.17 ns more on the latest core_clk sink and 0.12 ns more skew, since the
nodes above the leaves then drive more of them.

The insertion limits of core_clk and mod_clk stay open after these three
attempts, with their best figures and the cause above, in the pending list.
