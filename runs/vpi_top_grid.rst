..
   ==========================================================================
   vpi_top_grid.rst: the top's power grid within the width rules
   ==========================================================================

==============================================
vpi_top: power grid within the width rules
==============================================

The whole sign-off run of top route 4 (``vpi_top_route_2.rst``) left two
misses in the top's grid. The IR check failed on VSS along the west arm's
port buffer band::

    fail drop/VSS: 4.9207 % (at most 1.8), 34.4 mV at fabric_out3_data_240_band3007 (120.555, 395.82)

and the DRC check found 15 markers of rule M9.W.5 (2.0 um maximum width) on
the 6.0 um M9 bump straps, at x = 12.5 to 362.5 um. This record covers the
two layouts that mended both, top grid 1 and top grid 2. Each is
``make final-vpi_top`` on the partitions' latest build, 9 to 12 minutes on
eight threads.

1. Diagnosis
============

The router keeps the end of a strap one spacing of the LEF's table away from
an inner edge of the L, 1.0 um for a strap of 1.0 um or more. The 2.0 um M8
straps of the west arm therefore ended at x = 120.23 um, inside the band's
M7 pair, whose VDD strap (120.123 to 120.411 um) they reached and whose VSS
strap (120.699 to 120.987 um) they did not. The router then cut each VSS M8
strap back to its last via, on the VSS strap at x = 110.19 um, which is the
110.2 um of the sign-off run. The band's VSS strap was fed from the bend
alone, 271 um away at the far end. Trial grids on the floorplan showed the
cause: a 0.96 um strap stopped 0.5 um short of the edge, and 0.48 um straps
reached both band straps. For the same reason the VSS M8 strap at
y = 177.5 um never ran along the south arm.

A check now runs after the grid (``flow/vpi_top/grid_check.tcl``). It fails
the floorplan stage where an M7 strap runs more than two M8 pitches without
an M8 via, or a partition's M6 supply pin more than two M7 pitches without a
V6 via. On the grid of top route 4 it fails with::

    FAIL VSS M7 strap at x = 120.843 um goes 271.0 um without an M8 via

and on the new grid with the partitions' grid left out it fails all 176
partition pins.

2. Top grid 1
=============

Top grid 1 (commit 0481716) split each M9 bump strap into five straps of
2.0 um, 1.0 um apart, and narrowed all M8 straps to 0.48 um at a 3.0 um pair
pitch. The band's VSS drop fell from 34.4 mV to 5.4 mV, but the IR check
(``signoff run signoff/vpi_top.toml --only power,ir``) found a new worst
place at the buffer macros in the south-west corner::

    fail drop/VSS: 3.6366 % (at most 1.8), 25.5 mV at u_mem_engine.u_buffer_high.u_macro (4.18, 16.56)

Each buffer macro draws 6.2 mW by its Liberty power in the functional
workload, and its M4 supply bars met a single M7 pair. The VSS current of
the two south-west macros then crossed 28 um of 0.48 um M8 straps to the
nearest VSS bump column at x = 30.5 um, which alone dropped about 16 mV,
summed from the check's segment currents. VDD dropped 9.75 mV at the same
macros with its bump column overhead.

3. Trials
=========

The grid was then rebuilt on the routed database of top grid 1 in the
router, and the drop estimated with OpenROAD's ``analyze_power_grid`` from
the check's power of each instance, the partitions at their own runs'
power, sign-off's sheet resistances and the same feed points. The baseline
gave the check's 25.5 mV and 9.75 mV. These are estimates, and the trial
scripts are not kept. Their results are listed in the table below (worst
drop in mV).

==============================================  ========  ========  ========  ========
Grid                                            VSS       VSS at    VSS in    VDD
                                                worst     south-    west
                                                          west      band
                                                          macros
==============================================  ========  ========  ========  ========
0.48 um M8, both rails, 3.0 um (top grid 1)     25.5      25.5      5.4       9.75
2.0 um M8, both rails, 6.0 um                   30.1      17.0      30.1      8.8
0.48 um M8 and M7 pairs over the macros         19.1      19.1      2.1       8.9
2.0 um M8 and M7 pairs over the macros          28.0      10.6      28.0      8.8
2.0 um VSS and 0.48 um VDD M8 at 4.68 um,       11.1      8.7       2.8       9.7
pairs from VSS, M7 pairs over the macros
==============================================  ========  ========  ========  ========

The last line became top grid 2. The first attempt at it set the two M8
sets 1.0 um apart, and the router dropped nearly every strap of the second
command. It drops a strap within about 1.02 um of one that an earlier
command placed, so the sets stand 1.1 um apart.

4. Top grid 2
=============

Top grid 2 (commit fbd843b) gives VSS 2.0 um M8 straps and VDD 0.48 um
ones, one of each every 4.68 um. The M7 pairs start with VSS, so that the
wide VSS straps reach the band's VSS strap, now the west one of its pair,
and the narrow VDD straps the VDD strap east of it. Each buffer macro has M7
pairs of its own every 1.728 um. The grid check passes all 138 M7 straps and
176 partition pins, and the floorplan report writes 1,175 VDD and 775 VSS
feed points, five along each M9 strap under a pad, the same as in
``signoff/vpi_top.toml``.

The partitions were rebuilt while top grid 2 was first built, so that
build placed the top on the earlier abstracts and timing views and merged
the new GDS. Its IR runs passed (VDD 1.22%, VSS 1.51% in the functional
workload), and its DRC run found no marker of a judged rule but failed
``gds/cells``, because the merged partition cells were not those of the
database. Top grid 2 was then built again on the rebuilt partitions, and
the figures below are from that layout. The runs were::

    signoff run build/vpi_top_func_partitions.toml --only power,ir --out build/so-ir-func-partitions -j 4
    signoff run signoff/vpi_top_shift.toml --only power,ir --out build/so-ir-shift -j 4
    signoff run signoff/vpi_top.toml --only drc --out build/so-drc -j 4

This worktree has no partition runs under ``build/signoff``, so
``signoff/vpi_top.toml`` counts the partitions at 0 mW here (42.9 mW in
all, against 89.1 mW in top route 4). The first run's configuration, which
is not committed, includes ``signoff/vpi_top.toml`` and adds ``macro_mw`` of
11.6083 and 11.5577 mW for the two variants, their own runs' power in
``runs/signoff.csv``. On the first build of top grid 2 the two ways gave
the same drops within 0.01 mV. The functional workload gives::

    drop/VDD pass 1.0341 % (at most 1.8), 7.24 mV at macro_clock_buffer_3 (105.894, 142.29)
    drop/VSS pass 1.3231 % (at most 1.8), 9.26 mV at macro_clock_buffer_0 (9.774, 31.86)

and the shift workload::

    drop/VDD pass 0.90286 % (at most 1.8), 6.32 mV at u_partition0 (192.996, 116.727)
    drop/VSS pass 0.71271 % (at most 1.8), 4.99 mV at u_partition3 (59.94, 377.973)

The run of ``signoff/vpi_top.toml`` on the first build also failed
``pending/*``, because nothing fails any longer under the row
``vpi_top:ir``, which is removed.

The DRC run found no marker of a judged rule in the 344 windows that
sign-off draws, where top route 4 had 15 of M9.W.5::

    pass deck ran 258 rules; markers in .../build/so-drc/drc/violations.txt
    fail gds/cells: 2 cells differ between the GDS and the database: vpi_partition_east is not drawn as in its library, vpi_partition_north is not drawn as in its library

The partition cells of the merged GDS have the same area on every layer as
the partitions' own GDS, but other shape counts (16.2 million shapes
against 0.88 million on layer 17/0 of vpi_partition_north). The GDS merge
is the flow's stock stage, which the grid does not touch, and the run of
top route 4 reported the check under the same open row, so it is not known
whether this failed there too. The row ``vpi_top:drc`` now states this
failure.

5. Results
==========

The before and after figures are listed in the table below. Drops are at the
IR check's 0.7 V against the top's 1.8%.

=================  ==============  ==========  ==========  ==========  ==========
Run                DRC markers     VDD func    VSS func    VDD shift   VSS shift
=================  ==============  ==========  ==========  ==========  ==========
top route 4        15 (M9.W.5)     within      4.92%       at most     at most
                                   1.8%                    0.99%       0.99%
top grid 1         not run         1.39%       3.64%       not run     not run
top grid 2         0 judged        1.03%       1.32%       0.90%       0.71%
=================  ==============  ==========  ==========  ==========  ==========

Top route 4's VDD figure in the functional workload and its shift figure
of each rail were not kept, only that the worst was 0.99%. Top grid
1's functional figures count the partitions at 0 mW. The DRC check of top
grid 2 still fails on ``gds/cells`` (section 4).

The maps below show the drop of each rail of top grid 2 in the functional
workload, drawn by ``make drop-maps-vpi_top
IR_RUN=build/so-ir-func-partitions``. The colour runs from dark blue at no
drop to red at 12.6 mV (1.8% of 0.7 V), and each partition, which the check
gives as one pin, is a framed square. The maps of the shift workload are
``doc/images/vpi_top_drop_shift_VDD.png`` and ``vpi_top_drop_shift_VSS.png``.

.. image:: ../doc/images/vpi_top_drop_func_VDD.png
   :width: 360
   :alt: VDD drop of top grid 2, functional workload

.. image:: ../doc/images/vpi_top_drop_func_VSS.png
   :width: 360
   :alt: VSS drop of top grid 2, functional workload

6. Open and unchecked
=====================

The routed report of top grid 2 misses func setup by 29.6 ps at
fabric_in7_ready and func hold by 12.6 ps at SS and 13.5 ps at FF on
u_partition3's outputs to fabric_in7_data. The top of commit 6bb2904, with
the grid of top route 4, built on the same partitions misses them by 43.5,
26.5 and 19.3 ps on the same paths, so the misses come with the rebuilt
partitions and not with the grid. Top grid 1, on the earlier partitions,
gave -16.1 ps of setup and +2.3 ps of hold. No sign-off timing run has been
made on top grid 2.

No whole sign-off run has been made on top grid 2, and the DRC deck ran on
the 344 windows that sign-off draws of the die's 1,716. The buffer macros'
power is their Liberty's and an estimate, and the partitions' power in the
functional workload is given by hand as above.

7. Whole run on the final layouts
=================================

The top's whole sign-off run on the layouts of commit aca65a7, which carry
top grid 2 and were built on the partitions that they merge, passed all
three DRC items, ``gds/cells`` included, and IR with VDD 0.97% and VSS 1.34%
in the functional workload (``vpi_top_closure.rst``, section 7). The
``gds/cells`` failure above came with the partitions rebuilt under a running
build, and the ``vpi_top:drc`` row is removed.
