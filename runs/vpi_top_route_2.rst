..
   ==========================================================================
   vpi_top_route_2.rst: the top's clock structure, first routed top
   ==========================================================================

==================================================
vpi_top: clock structure rebuilt, first routed top
==================================================

The first attempt (``vpi_top_route_1.rst``) let the tree builder balance the
top's registers to the partitions' slow views alone. At FF the partitions'
registers then clocked 60 to 100 ps ahead of the top's, hold repair added
6,785 buffers, and global routing overflowed by 9,597 tracks. This record
covers the runs that rebuilt the clock structure and took the top to a
routed database, GDS and its first whole sign-off run. Every run is
``make final-vpi_top`` on eight or ten threads, about 10 to 15 minutes from
synthesis to GDS.

1. Clock structure
==================

The partitions' clock pins now leave the tree builder's nets and get trunks
of their own, and the top's registers get the partitions' insertion delay as
a string of BUFx4 cells ahead of the group muxes, chosen from the arrivals
measured at SS and FF (*Auger-VPI specification*, section 3.4). The tree
hook reports the balance it leaves::

    [INFO FLW-0988] Partitions later than the top's registers by 369.6 ps at SS and 208.2 at FF: 9 RVT and 4 SLVT buffers added.
    [INFO FLW-0988] Partitions later than the top's registers by -4.9 ps at SS and 3.9 at FF: 0 RVT and 0 SLVT buffers added.
    [INFO FLW-0993] Shift pins up to 52.4 ps late at SS and 34.3 at FF: 1 RVT and 1 SLVT buffers ahead of every group mux's shift input.

A first try with fixed buffer counts came out 50 ps off once the scan swap
changed the top's tree, which is why the counts are now measured in the
hook.

2. Routing
==========

Global routing first failed in two places, both read from the congestion
report and the router's region messages. Hold buffers for the fabric paths
could not fit in the port buffer band, whose row pieces hold one buffer and
two taps each, so they were placed 60 um away and drew every fabric wire
along the band (53,918 tracks over). The band nets are now kept as placed.
Logic had also filled the channel between u_partition2 and u_partition3,
where u_partition3's buses drop from M7; that channel now has no rows. Hold
repair after global routing, left open, spent 5,342 buffers on endpoints it
could not move, and is now held to 2% of the cells.

The router still reports 6,192 markers between the fabric pins and the
notch of the L, which it counts as an obstruction and cannot mend; the
sign-off routing check, which runs its own checker, passes the layout.

3. Modes
========

Scenes of shift and capture in the repairs cleared hold in both scan modes
(+7.6 ps at FF) but took 8,300 more hold buffers after the tree, and the
detailed route then lost 300 to 460 ps of setup on the buses of
u_partition1 and u_partition3, so the repairs keep to the functional mode.

4. Results
==========

The routed report of each run is given in the table below (``final_timing``,
worst of each mode; hold at FF unless marked).

=====================================  ========  =======  ==========  ==========  =========
Run                                    Func      Func     Shift hold  Capture     Hold
                                       setup SS  hold FF  SS          setup SS    buffers
=====================================  ========  =======  ==========  ==========  =========
route 1 (previous record)              n/a       n/a      n/a         n/a         6,785
first routed top                       -325.8    -21.0    -123.1      -217.7      4,865
measured delays                        -10.1     +6.8     -109.5      -244.8      4,400
scan modes in the repairs              -297.0    -8.7     +27.9       0.0         9,800
functional repairs, trunk balance      -20.6     -2.5     -97.0       0.0         4,400
=====================================  ========  =======  ==========  ==========  =========

The first routed top's -325.8 ps was a scan input timed into a clk_reg
register against clk_core, now a false path with its reason, and its capture
setup miss was the register port's read decode against 560 ps of input
delay, now 200 ps in capture.
