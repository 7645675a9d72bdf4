..
   ==========================================================================
   vpi_partition_north_route_1.rst: first routed north partition
   ==========================================================================

=============================================
vpi_partition_north: first route and sign-off
=============================================

The north partition was taken from synthesis to GDS with the clock tree,
routing and finishing stages added to the flow, and signed off as a whole.
Timing closed at both corners in all three modes (setup +42.6 ps at SS,
hold +5.7 ps at FF), the detailed route had no violation and DRC, LVS,
placement, grid and routing passed. Three faults of the layout failed the
clock, electrical and IR checks. The bench, gate-level and structure
failures of the same run come from the RTL and testbench and are not
covered here.

The banks were hung on the register tree by joining their clock pins to
the nearest leaf net. That leaf buffer (BUFx4f) then drove 14 registers, two
bank clock pins and 19 um of wire to the far bank. Its registers saw 153 ps
of clock slew at TT against a limit of 60 ps, two port registers on it
arrived 92 ps after the mean against 44 ps allowed, and the same buffer
was the worst point of the IR map. Each bank now gets its own copy of the
nearest leaf buffer, driven from that leaf's input net, so it sits at the
leaf level with a net of its own.

The scan_enable tree had one inverter driving 16 loads over 60 um, at
384 ps against the 320 ps limit. Under the functional case analysis the
router gives these nets no slew and every stock repair passes them by. A
hook after global routing now lifts the case analysis on scan_enable and
test_mode for one design repair on global-route parasitics, then reads the
SDC again. The clock ports drove the test_mode mux directly, which the port
buffer check fails, and each now has a BUFx4 of its own at the pin.

The static drop reached 0.85% on VDD and 0.78% on VSS against the
partition's 0.6%. The drop was local: a row segment that starts beside the
bank halo held the overloaded clock buffer and nine hold buffers, 4 um
along the doubled M1 and M2 rail from the nearest via stack. The M5 straps
now stand 2.7 um apart instead of 5.4 um, which halves that distance.

These lines are from the first sign-off report::

    fail port_skew/func/SS/clk_core: 0.091732 ns (at most 0.04445), ...u_vector_fifo.count[1]$_DFF_P_/CLK at 0.4551, mean 0.3634
    fail slew/func/TT: 152.78 ps (at most 60), ...u_input_port.chunk_last$_DFFE_PP_/CLK; 12 of 12110 pins over
    fail slew/func/SS: 17 pins over; worst ...stored[249]$_DFF_P_/SE 0.3845 ns (at most 0.32)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: clk_core, clk_shift
    fail drop/VDD: 0.85243 % (at most 0.6), 5.97 mV at clkbuf_leaf_60__12420_ (90.342, 86.67)

The figures of the two sign-off runs are compared in the table below.

=====================================  ===========  ===========
Figure                                 Route 1      Route 2
=====================================  ===========  ===========
setup slack, func SS (ps)              +42.6        +29.3
hold slack, func FF (ps)               +5.7         +7.2
port skew, func SS (ps)                91.7         20.4
largest clock slew, TT (ps)            152.8        26.9
pins over the slew limit               17           0
static drop (%)                        0.85         0.17
cell area (um2)                        7,959        7,894
gcell edges over adjusted capacity     1            0
router and DRC violations              0            0
=====================================  ===========  ===========

Route 2 cleared its last gcell edge with a fresh global route of every net
after the repairs. That step was later dropped, since on the east variant
it left more edges than it cleared (``vpi_partition_global_route.rst``).
The bank and IR figures rest on the banks' typical-only timing view and on
a power estimate for the macros, and are estimates.
