Finger count from the first synthesis
=====================================

The block was first synthesized at full size with the default of four
fingers. The plan sets NUM_FINGERS from 3 to 5 to the value whose count comes
nearest the planned 38,000 cells, so all three values were synthesized from
the same RTL with the same script (registers kept, the slow corner
ss_100C_1v60, the functional constraints).

.. table:: Cells at synthesis

   ===========  ======  =============================  ================
   NUM_FINGERS  Cells   Cells without buffers or ties  SRAM macros
   ===========  ======  =============================  ================
   3            38,460  38,161                         6
   4            41,110  40,831                         7
   5            45,061  44,795                         8
   ===========  ======  =============================  ================

A finger costs about 3,300 cells (1,272 of them registers) and the channel
filter about 17,000, of which the twelve 13 by 12 multipliers of the FIR take
4,400. Three fingers come nearest 38,000, so NUM_FINGERS defaults to 3 and
the block has six SRAM macros. The bench cases were regenerated for three
fingers. The workload now runs fingers at 0, 100.25 and 511.75 chips, which
keeps the full delay spread of the plan's workload, and the worst load on one
partial-sum RAM is tested with fingers 32 chips apart.

The first four-finger synthesis gave 40,586 cells, of which 11,590 are
registers. Its placed timing is in the placement record, and the figures
there are from four fingers.
