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
u_partition1 and u_partition3. The same scenes in the repair on the routed
database alone cleared both scan modes again (+5.2 ps) and cost 90 ps of
functional setup at axi_wready, whose hold buffers in the scan modes sit on
a path with 490 ps of input budget. The repairs therefore keep to the
functional mode, and the scan modes' hold misses at the register port, AXI4
and scan inputs stay open.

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
scan modes in the routed repair        -90.4     -2.3     +24.3       0.0         n/a
final, routed repair with slew margin  -20.5     -2.4     -97.0       0.0         4,400
=====================================  ========  =======  ==========  ==========  =========

The first routed top's -325.8 ps was a scan input timed into a clk_reg
register against clk_core, now a false path with its reason, and its capture
setup miss was the register port's read decode against 560 ps of input
delay, now 200 ps in capture.

5. Sign-off of the final top
============================

The whole sign-off run of the final top (``signoff run signoff/vpi_top.toml``)
meets setup and hold in func at SS, TT and FF on its own extraction, where the
routed report above read -20.5 ps on a fabric ready input. It leaves these
items open, each in ``signoff/pending``::

    fail hold/shift/SS: -0.077172 ns (at least 0), scan_in[41] to u_cmd_crossing.gen_entry[7].stored[35]$_DFF_P_/SI; 136 of 25397 endpoints miss
    fail hold/capture/SS: -0.097697 ns (at least 0), scan_in[41] to u_cmd_crossing.gen_entry[7].stored[35]$_DFF_P_/SI; 191 of 25391 endpoints miss
    fail slew/func/SS: 75 pins over; worst rebuffer30666/A 0.4666 ns (at most 0.32)
    fail drop/VSS: 4.9207 % (at most 1.8), 34.4 mV at fabric_out3_data_240_band3007 (120.555, 395.82)

The VSS drop rises steadily along the west arm's port buffer band, from
14 mV at the bend to 34 mV at its far end. The band's VSS strap gets no via
to M8, because the M8 VSS straps end at x = 110.2 um while the VDD straps
reach the band, so the band is fed from the bend alone. That grid fault was
found after the last layout run and is not yet mended.

The project's own checks on the final top: shift through all 11 top chains
and BIST on all 14 macros pass on the final netlist, no control output is
unknown after reset, SLVT is 11.8% of the top's cells, and the shift windows
are at least 931 ps apart (SS, phase 3 to phase 0). Flat timing across the
hierarchy meets func setup, misses func hold by 3.2 ps at SS, and misses
hold in both scan modes (-91.4 ps in capture at SS).
