..
   ==========================================================================
   README.rst: table of the layout and sign-off runs
   ==========================================================================

====
Runs
====

1. Table
========

Each row below is a run that decided something, from the Makefile's
targets and ``signoff run`` on the result. Slack is sign-off's where a
sign-off run exists (worst of the three modes, setup at SS and hold at FF),
and the routed report's (``build/LEVEL/final_timing.txt``) otherwise.
Overflow counts the gcell edges over the global route's adjusted capacity
after its last repair, and the DRC count is the detailed router's. Area is
the standard-cell area without fillers and taps. Figures of paths that
touch a bank rest on its typical-only timing view and are estimates.

======================  ==========  ========  =======  =======  ========  =====  ========  ========================================
Run                     Stage       WNS (ps)  TNS      Hold     Overflow  DRC    Area      Record
                                              (ps)     (ps)     (edges)          (um2)
======================  ==========  ========  =======  =======  ========  =====  ========  ========================================
north route 1           sign-off    +42.6     0        +5.7     1         0      7,959     ``vpi_partition_north_route_1.rst``
north route 2           sign-off    +29.3     0        +7.2     0         0      7,894     ``vpi_partition_north_route_1.rst``
both, reserve trials    route       +9.9 to   0        -2.4 to  0 to 10   0      n/a       ``vpi_partition_global_route.rst``
                                    +39.2              +10.4
east route 1            route       +24.0     0        -2.4     0         0      n/a       ``vpi_partition_east_route_1.rst``
north route 3           sign-off    +31.5     0        +9.9     1         0      7,894     ``vpi_partition_north_route_3.rst``
east route 2            sign-off    +32.3     0        +5.9     0         0      7,941     ``vpi_partition_east_route_1.rst``
north route 4           partial     +27.6     0        +10.7    1         0      n/a       this table, section 2
east route 3            route       +28.5     0        +10.2    0         0      n/a       this table, section 2
======================  ==========  ========  =======  =======  ========  =====  ========  ========================================

2. Notes
========

Every layout run of a partition takes two to four minutes from synthesis
to GDS on eight threads, and a whole sign-off run 12 to 16 minutes, so a
setting is judged on a full route rather than at global route alone.

North route 4 and east route 3 were built from a later RTL with ``PORT_FIFO_DEPTH`` of 2,
which shrank each partition from 27,396 to 24,576 synthesized cells and its
die from 125.28 x 124.74 um to 119.88 x 118.80 um. North route 4 passed
sign-off's slack, electrical, clocks and IR checks (``--only``, 9 minutes),
and east route 3 is given from the routed report. No whole sign-off run has
been made on either.
