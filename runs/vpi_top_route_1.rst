..
   ==========================================================================
   vpi_top_route_1.rst: first clock tree and routing of the top
   ==========================================================================

=============================================
vpi_top: first clock tree and routing attempt
=============================================

The top was rebuilt on the partition abstracts of 119.88 x 118.80 um
(``PORT_FIFO_DEPTH`` of 2) and taken through the clock tree to global and
detailed routing. No routed database came out of it. The global route
overflowed and the detailed route ended with shorts, so extraction refused
the layout and there is no GDS, no ``final.def`` and no sign-off run of the
top yet.

1. Placement with timing views
==============================

With the partitions' slow views loaded, timing-driven global placement
stopped with an internal error of the router::

    [CRITICAL LPN-0009] internal error: panicked at crates/lp-gpl/src/engine.rs:681:39:
    index out of bounds: the len is 1 but the index is 1

The same stage passed with the views left out, and also passed without
timing-driven placement. Placement without timing-driven mode left the top
at -1,039 ps on paths inside the dispatcher, so the stages up to detailed
placement now run with ``PARTITION_TIMING`` empty, as before the views
existed, and the clock tree stage is the first to read them. The placed top
has no overflow over all tracks and 124 gcell edges over the adjusted
capacity, none of them in the corridor. The top's own paths read from
-101 to -260 ps at SS between builds of the same settings.

2. Clock tree
=============

The tree builder took the partitions' insertion delay from their slow
views (370 to 460 ps) and delayed the top's registers to match. The
clk_core tree came out with 1,221 buffers over 25 levels::

    [INFO CTS-0901]  Latency 234.8 - 730.8 ps, skew 496.0 ps, largest slew at a register 33.4 ps, wire 32995 um
    [WARNING CTS-0928] By the timer the registers of clk_core lie 159.5 ps apart, over all ways and edges, derates included.

The balance holds at SS only. At FF the partitions' internal tree takes
about half its slow delay while the top's deep tree keeps about 0.6 of
its own, so partition registers clock 60 to 100 ps ahead of the top's. The
partition pins were reached at 145 ps and the top's port registers at 409
to 471 ps at FF. The repair after the tree found 5,111 endpoints that
missed hold, mostly on paths out of the partitions and on AXI4 inputs, and
added 6,785 hold buffers until the rows near the band ran out
(``RSZ-9913``). Setup repair added 4,949 buffers, many of them repeaters of
u_partition3's buses in the channel below it.

3. Global route
===============

Every global route failed with ``GRT-0116``. The measures tried are given
in the table below, with the overflow of the last congestion iteration.

=============================================  ===============  ====================================
Setting                                        Overflow         Where
                                               (tracks)
=============================================  ===============  ====================================
tree with the default rules, 25% reserve       15,204           channel under u_partition3, south
                                                                band at u_partition1
``-apply_ndr none``, 10% reserve               9,597            the same
hold repair held back (trial only)             4,984            channel under u_partition3 (3,335),
                                                                west band on M3 and M5 (about 1,200)
=============================================  ===============  ====================================

Without the non-default rule (the default gives every clock net double
width and spacing once blocks cover a quarter of the core) and with a 10%
reserve, the settings were kept. The hold chains filled the south band
across from u_partition1 (302% of capacity at 303, 174 um). With hold
repair held back the band cleared, and what remains is the channel of
10.8 um between u_partition2 and u_partition3::

    [INFO GRT-1286] Routing has little room in the area from (90.1, 278.7) to (384.7, 438.5) um:
    857 nets must cross its edge, and at these settings the router counts 933 tracks across it.

4. Detailed route trial
=======================

To see the layout checks, the route was forced through with hold repair
held back, congestion allowed and the detailed route cut short. None of
this is in the committed settings. After 20 iterations the router left
about 12,000 violations, two thirds of them shorts on M7 over u_partition2
between repeater nets, and extraction stopped::

    [ERROR RCX-0577] 918 faults of the layout; no parasitics are kept.

A second trial of five iterations ended at 15,064 violations, led by
shorts on M2, M4 and M5 in the channel under u_partition3
(``more nets than tracks`` at 87.5, 313.9 um).

5. Next steps
=============

The hold problem comes from balancing the top against views of one corner
only, so the first fix belongs to the tree: the partitions' clk_core pins
need a later arrival, or the top a shallower tree, so that both corners
stay within the hold margin without thousands of buffers. The channel
under u_partition3 cannot grow past the 12 um limit, so its repeaters must
move to the bend, or the buses must run on M7 to a point over the channel
closer to their pins. The ``scan_in`` to partition paths in functional mode
(-254 ps, ``scan_in[13]`` to ``u_partition1/scan_in[5]``) need a decision
on their budget, not more buffers.

An early sign-off run on the placed DEF
(``signoff run signoff/vpi_top.toml --early build/vpi_top/place.def``)
ended ``SIGNOFF PARTIAL`` with lock, placement, sdc, constrained and
exceptions passed, once the partitions' typical views had been written.
Without them it stopped on ``there is no file
build/vpi_partition_north/vpi_partition_north_typical.lib``.

Not run: the detailed route with the committed settings, the final
report, the GDS merge, the router's repair after detailed routing, the IR
check, and every sign-off check of the top except an early run.
