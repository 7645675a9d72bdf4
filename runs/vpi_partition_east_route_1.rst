..
   ==========================================================================
   vpi_partition_east_route_1.rst: hold at FF after the detailed route
   ==========================================================================

============================================
vpi_partition_east: hold misses after routing
============================================

The east variant was routed with the flow of the north one. Setup closed
at +24.0 ps at SS, the global route had no edge over its adjusted capacity
and the detailed route no violation, but hold at FF failed by up to 2.4 ps
on five scan paths in the feed receiver. Each runs from a flip-flop's QN
straight into the SI pin of the next flip-flop in its chain, between
landing buffers under different clock gates::

    func fast min  -2.4  ...g_bank_landing[1]...g_entry[3].stored[170]$_DFF_P_/QN -> ...g_port_landing[0]...g_entry[3].stored[54]$_DFF_P_/SI
    func fast min  -1.8  ...g_bank_landing[1]...g_entry[3].stored[223]$_DFF_P_/QN -> ...g_port_landing[0]...g_entry[1].stored[50]$_DFF_P_/SI

The launching branch reached its register 199 ps after the clock port and
the capturing branch 238 ps after it, with no cell between the two pins.
The hold repair after global routing had aimed at 15 ps of margin, but the
detailed routes of the clock nets moved that skew by about 17 ps. Raising
the margin to 25 ps only moved the misses (-6.2 ps), since every branch
moved again.

Hold is now repaired once more on extracted parasitics after the detailed
route, by the router's own repair, which routes its changes and extracts
again. It is the only step of the partition flow that needs the router, so
the hook lies in ``tools/``. On the north variant it found nothing to do.

The figures before and after the repair are given in the table below.

=====================================  ===========  ===========
Figure                                 Before       After
=====================================  ===========  ===========
hold slack, func FF (ps)               -2.4         +7.1
hold slack, func SS (ps)               +10.9        +25.9
setup slack, func SS (ps)              +24.0        +24.2
design area with banks (um2)           10,752       10,813
router violations                      0            0
=====================================  ===========  ===========

The routed database after the repair was signed off as a whole with
``--record`` (12 minutes). Every layout and timing check passed its items,
and only pending rows that no longer cover a failure show as failed. What
fails in its own right is gatesim, where from seed 3 the assertion
``vpi_mem_address: two slots advanced in one cycle`` stops every run in
the top's memory engine (RTL in this bench), and structure, with the
unread inputs ``desc_data[57]`` to ``desc_data[63]``.

The slack of each mode and corner, from the sign-off report, is given in
the table below.

========  ==========  ==========  ==========  ==========  ==========  ==========
Mode      Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
          (ps)        (ps)        (ps)        (ps)        (ps)        (ps)
========  ==========  ==========  ==========  ==========  ==========  ==========
func      +32.3       +23.7       +134.2      +14.3       +176.9      +5.9
shift     +2,059.1    +23.7       +2,168.4    +14.3       +2,226.2    +5.9
capture   +390.8      +23.7       +493.3      +14.3       +536.5      +5.9
========  ==========  ==========  ==========  ==========  ==========  ==========

Sign-off also read 25.7 ps of port skew, 47.0 ps of clock skew, 32.4 ps of
clock slew at most, a static drop of 0.23%, 11.9 mW on the workload and
7,941 um2 of cells at 71.6% utilization, with no router or DRC violation.
