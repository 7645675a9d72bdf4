..
   ==========================================================================
   vpi_top_place_1.rst: first placement of the top's L
   ==========================================================================

=====================================
vpi_top: first placement of the L
=====================================

The top was taken from synthesis through detailed placement with both
partitions as abstracts of 125.28 x 124.74 um and no timing views. Four
faults of the floorplan showed on the way and were fixed in the hooks
before the figures below held.

The fabric pins first landed on the outer edges. The pin hook pushed each
pin to the die boundary, which moves it to the nearer edge of the bounding
box, and the inner edges of the L are not on it. Every fabric net then
crossed its arm, and the congestion report of the global route listed
20,000 gcell edges over capacity. The pins are now placed with one end on the inner edge, and
the hook fails on any pin off that edge.

The top row of the south band had no supply. The grid drops a rail that
lies half outside an inner edge of the die, and the power grid check found
VDD open at the taps of that row. The core now stops one row short of the
south arm's inner edge.

Timing repair put the repeaters of u_partition3's buses into the west band,
the only rows beside the partitions, and the global route then crowded it
with 1,158 edges over the adjusted capacity. Taking most of the band's M3
and M5 capacity from the global route alone did not help (1,223 edges).
Each band along a partition is now an exclusive region that holds only its
port buffers.

The logic that serves u_partition0 spread from the bend into the channel
beside it and into the corridor's repeater rows, and the corridor's entry
had 81 edges over the adjusted capacity. The channels beside the north
partitions now have no rows, the repeater rows lie along the outer edge
under a soft blockage, and the placement density is 0.45.

The measures before and after each fix are given in the table below.

===================  ======================================  ================  =====================
Fault                Measure                                 Before            After
===================  ======================================  ================  =====================
fabric pins          gcell edges over the adjusted capacity  20,000            184
top row of the band  VDD grid                                open              connected
west band            gcell edges over the adjusted capacity  1,158             261
corridor entry       such edges in the corridor              81                0 to 20, none over
                                                                               all tracks
===================  ======================================  ================  =====================

These lines of ``build/vpi_top/place_floorplan.txt`` are from the latest
build::

    corridor nets entry into the bend        M2 320, M4 284, M6 185       (M4 and M6 24.4% of 1919 tracks)
    gcell edges over all tracks              0                            0 in the corridor, largest excess 0
    gcell edges over adjusted capacity       252                          11 in the corridor, largest excess 6
    fabric ports buffered in their band      3096

Placed at SS in functional mode, the latest build had +20.3 ps of setup
slack, with the worst paths inside the memory stream engine. One build
before it, with an earlier version of that engine, missed by 8.9 ps on a
path into the write data of the response buffer macro. Paths into and out
of the partitions were not timed, because no timing view of them existed.
Not run were the clock tree, the top's scan swap and stitching, and the IR
check. The corridor's count of edges over the adjusted capacity moved
between 0 and 20 from build to build.
