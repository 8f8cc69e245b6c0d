Floorplan and checks for three fingers
======================================

With NUM_FINGERS at 3 the block has six SRAM macros, so the south row holds
only the delay RAM of finger 2 and the odd partial-sum RAM, while the north
row holds fingers 0 and 1 and the even RAM. The two partial-sum RAMs then no
longer stand one above the other, and the output FIFO RAM, which had been
placed under the even RAM, was moved to the centre between them in both
directions. Its vertical gaps are now derived from the core height in the
floorplan check, in place of the fixed 220 um of the four-finger floorplan.

The three-finger sizes below come from ``make ci-flow`` on 20 December 2026,
whose synthesis record has the digest db3d4fc1d14e (37,800 cells, 8 threads),
and the four-finger ones from the run before this change.

.. table:: Floorplan, four fingers and three

   ==========================  =======================  =======================
   Figure                      Four fingers             Three fingers
   ==========================  =======================  =======================
   cell and macro area         0.502 and 1.616 mm2      0.458 and 1.426 mm2
   die                         2,780.7 by 1,738.1 um    2,624.3 by 1,640.2 um
   core rows                   631                      595
   utilization at floorplan    44.72%                   44.70%
   FIFO RAM gaps               232.1 and 232.1 um       183.8 and 183.8 um
   ==========================  =======================  =======================

Chain ends
----------

The four-state reset check found scan_out[2:0] at X after reset, because
those chains ended on registers without a reset. The stitch now ends every
chain on a flop with an asynchronous reset or set that is not a synchronizer's
first stage, and the floorplan check fails a chain that ends otherwise. With
the final placement density one strip (chain 0) had no such flop in its last
section, and it traded one flop with strip 1, so all chains stay at 1,326 or
1,327 flops. The floorplan check of the routed DEF reads every chain end as a
flop with a reset.

Checks on bad inputs
--------------------

The floorplan check was run on two edited DEFs. On the placed DEF with finger
2's delay RAM turned to R0 and the FIFO RAM moved back under the even RAM::

   FAIL macro_rows             g_finger\[2\].u_finger.u_delay_ram.u_macro is R0, not MX
   FAIL fifo_ram               output fifo RAM 269.79 um off the centre between the partial-sum RAMs
   FAIL keepouts               161 rows in a macro halo of 10.0 um, 6 halos of which 5 under hard blockages, ...
   FAIL read_registers         20 of 73: g_finger\[2\].u_finger.read_word\[0\]$_DFF_P_ 425 um from ...

On the routed DEF with one wire moved to met5 and the reset pin of chain 0's
last flop disconnected::

   FAIL routing_layers         _00033_ on met5
   FAIL scan_chains            chain 0 ends on g_finger\[2\].u_finger.u_weighting.remaining\[10\]$_DFFE_PN0P_, which has no asynchronous reset
   floorplan check: FAIL, 2 of the checks above

The routing-layer check had never met a routed DEF before and stopped on a
method that the database does not have. It now reads the routed nets of the
DEF as text, and on the unedited routed DEF it passes with 945,807 routed
segments read. The routed DEF of the final run passes every item of the
check, the halo cells included (0 cell centres in a halo).

Not checked
-----------

Only 69 registers (73 in earlier syntheses) take a dout pin directly. The check does not follow the
other dout pins through logic, so a read register behind a gate is not held to
the 100 um. The early sign-off run reads the global placement only.
