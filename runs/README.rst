Runs
====

Each row is one layout run of the block at the commit named, with the stage
it reached. Slack is at ss_100C_1v60 for setup and the worst of ss, tt and ff
for hold, over both modes. Figures up to detailed placement use estimated
parasitics and ideal clocks, later ones extracted parasitics and the built
trees. Area is the standard-cell area without fill. The records beside this
table give the cause and fix of each run that decided something.

.. table:: Layout runs

   =====  =======  =======  ===========  ========  ========  ========  ========  ============  ===============
   Run    Commit   Fingers  Stage        WNS (ns)  TNS (ns)  Hold WNS  Overflow  DRC           Cell area (um2)
   =====  =======  =======  ===========  ========  ========  ========  ========  ============  ===============
   P1     86d38e8  4        placement    +0.965    0         n/a       n/a       n/a           not recorded
   full1  f883883  3        routed       +0.795    0         +0.022    0         29 (KLayout)  623,612
   full4  30ff2b5  3        routed       +0.762    0         +0.088    0         0             645,424
   =====  =======  =======  ===========  ========  ========  ========  ========  ============  ===============

.. table:: Records

   ====================================  =======================================================
   Record                                Decided
   ====================================  =======================================================
   001-finger-count.rst                  NUM_FINGERS = 3 from the first synthesis counts
   002-bench-bring-up.rst                FIR output pacing, 7-bit indices, bench handshake
   003-first-signoff.rst                 the first whole sign-off run and its failures
   004-three-finger-floorplan.rst        macro rows, FIFO RAM gaps and chain ends for three fingers
   005-placement-density.rst             placement density 0.35 against global route overflow
   006-clock-trees.rst                   clock tree settings against the insertion limits
   007-slew-after-tree.rst               repair of the test_mode and scan_en nets after the tree
   008-routing-and-gds.rst               routing, antenna repair and the GDS merge
   009-whole-signoff.rst                 the whole sign-off run on the final layout
   ====================================  =======================================================
