Slew and load after the clock tree
==================================

The first partial sign-off run on the routed block (``signoff run
--only placement,macros,grid,routing,antenna,slack,clocks,electrical``)
passed every group but electrical::

   fail slew/func/ss_100C_1v60: 209 pins over; worst u_fab_clock_switch.u_func_gate.u_cell/GATE 9.536 ns (at most 0.75), ...
   fail capacitance/func/ss_100C_1v60: 5 pins over; worst _32394_/X 160.2 fF (at most 105.3), _32365_/Y 39.54 fF (at most 26.56)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: m_axis_tready, s_axis_tdata[29]

Cause
-----

Slew and load were last repaired after detailed placement. The clock tree
stage then moved the three clock switches to their pins, so the enables of
their gates, which one gate drives for all three, came to span the die. The
tree builder also moved the RTL clock gates toward their registers, which
stretched the enable nets behind them (the gold generator's start gate of
finger 2 behind _32394_, the half-band gates behind _32365_ and _32366_). The
bypass selects of the reset synchronizers and the scan_en tree were over the
limit too. Setup repair at the global route had taken out the buffers behind
two input ports.

Fix
---

The clock tree and global route stages now repair slew and load after their
own moves, and every signal port that reaches logic without a buffer gets a
buf_2 after the last timing repair. With no margin the second run still had::

   fail slew/func/ss_100C_1v60: 152 pins over; worst u_front_decimator.u_cic_clock_gate.u_cell/SCE 1.154 ns (at most 0.75), ...

These were scan_en, test_mode and the bypass selects, which the estimates of
the flow put under 0.75 ns. Margins of 30% of the slew limit and 20% of the
load limit, with the nets of ports under case analysis buffered too, left 144
pins over (worst u_mod_reset_sync.u_bypass/S at 1.082 ns). The timer of the
flow saw none of them: with test_mode and scan_en held by case analysis it
gives the nets behind them no slew, and with the case lifted it reported 124
violators on the same routed database. The repairs now lift the case of
test_mode and scan_en, repair slew and load, and read the constraints again.
That left two pins, both on new port buffers, which the last repair of the
stage now covers.

.. table:: Electrical items of sign-off on the routed block (pins over the slew limit at ss)

   =================================================  ==========  ===========  ============
   Repair                                             Slew (ss)   Capacitance  Port buffers
   =================================================  ==========  ===========  ============
   after detailed placement only                      209         5            2 ports
   also after the tree and the global route           152         0            0
   with margins and case ports                        144         0            0
   with the case of test_mode and scan_en lifted      2           0            0
   and again after the port buffers                   0           0            0
   =================================================  ==========  ===========  ============

Each row is a separate run of the flow, and the RTL changed between some of
them (the clock switches got enables of their own), so the counts show the
trend and not the effect of one change alone. The last row passed all 19
electrical items, at every corner and in both modes.
