..
   ==========================================================================
   vpi_partition_global_route.rst: global-route reserve of both variants
   ==========================================================================

===========================================
Partitions: global-route overflow and reserve
===========================================

With the platform's reserve of 25% on every layer, the first global route
of the north partition ended 53 gcell edges over the adjusted capacity,
and 10 after the repairs that follow it. The detailed router closed the
same routes with no violation in five passes. Every edge over lay along
the west bank (bank 0) in its 84 um height, at the halo on its west side
and at its pin edge on the east side. Only M6 runs east to west over a
bank, so every wire between the bank strip and the logic to the west
crosses on M6 and climbs at those edges, where the horizontal capacity is
3 to 10 tracks a gcell. The global router reported each time that all
such edges still had free tracks.

The reserve was lowered for global routing alone, in a hook before it,
because the placer reads the floorplan's setting and packed the cells
differently when the reserve there was lowered too. The east variant
settled at a different setting from the north one, so the reserve is a
variant setting (``GLOBAL_ROUTE_RESERVE``). A fresh global route of every
net after the repairs cleared the north's last edge once but left six on
the east variant, and hurt hold there, so it was dropped. A soft blockage
4 um wide beside the bank pair, to give the climbing wires room, raised
the north's count from 1 to 3 and was dropped too.

The trials are listed in the table below, as edges over the adjusted
capacity after the last repair, with slack from the routed report.

=============================================  =======  =======  ===============  ==============
Global-route reserve                           North    East     Setup SS (ps)    Hold FF (ps)
=============================================  =======  =======  ===============  ==============
25% on every layer                             10                +33.3            +6.5
15% on M4 to M6, placer included               9                 +32.9            +5.5
10% on M6 at global route                      2                 +29.1            +7.2
15% on M4, 10% on M6                           1        0        +39.2, +35.4     +5.9, +9.8
15% on M4, 5% on M6                            1                 +39.2            +5.9
15% on M4, 10% on M6, fresh route at the end   0        6        +9.9, +27.6      +9.6, -1.4
15% on M2 to M5, 10% on M6                     5        0        n/a, +24.0       n/a, -2.4
as above, 4 um soft blockage beside the banks  3        0        +12.6, +24.1     +10.1, +10.4
=============================================  =======  =======  ===============  ==============

Where a row has two slack figures the first is the north's and the second
the east's. The clock and IR fixes of ``vpi_partition_north_route_1.rst``
went in between trials, so the slack only shows that no setting cost
timing. The east's hold misses were cured by the router's repair after the
detailed route (``vpi_partition_east_route_1.rst``).

The flow keeps 15% on M4 and 10% on M6 for the north variant and 15% on
M2 to M5 and 10% on M6 for the east one. The north partition still ends
with one gcell edge one track over its adjusted capacity (M6, at the west
edge of bank 0), with free tracks left, and the detailed route of every
run had no violation. That edge is open: a wider bank strip or pins of
bank 0 placed toward the west logic are the next things to try.
