..
   ==========================================================================
   release_notes.rst: releases 1.0, 1.1 and 1.2 of Auger-VPI
   ==========================================================================

=========================================
Auger-VPI release notes, 1.0, 1.1 and 1.2
=========================================

1. Design
=========

Sections 1 to 5 describe release 1.0, section 6 release 1.1 and section 7
release 1.2.

Release 1.0 delivers ``vpi_top``, the vector port interface of one tile,
as a hardened L-shaped block in ASAP7 for 889 ps at SS, with its two
partition variants ``vpi_partition_north`` and ``vpi_partition_east``.  The
release is the commit named in the table below, built from a clean checkout
by ``make signoff``, which rebuilds every level, collects the hand-off views
and runs the sign-off command and the project's own checks on each level.

=======================  ==============================================
Item                     Value
=======================  ==============================================
release commit           ``d1ca842``
RTL freeze               commit ``fb824e4``
release run              ``make signoff`` in a fresh clone of ``d1ca842``,
                         138 minutes, recorded in *Auger-VPI runs*
                         (release run)
=======================  ==============================================

The release run rebuilt the layouts of the closure runs byte for byte (the
partitions of commit ``7fc4b04`` and the top's run r18), apart from the time
stamps in the GDS.  Every level gives SIGNOFF PASS in the release run and
again under ``signoff run --release``.  The block as a whole is not signed
off, because flat timing across the hierarchy misses hold in the scan modes
(section 4).

2. Contents
===========

The release holds the items listed in the table below.  The views are built
and never committed.

========================  ==========================================  ================================================
Item                      Location                                    Described in
========================  ==========================================  ================================================
RTL, one module a file    ``rtl/``, with the macro models in          *Auger-VPI specification*, sections 1 to 5
                          ``models/``
constraints               ``constraints/``, func, shift and capture   *Auger-VPI specification*, section 7
                          of each level
flow and settings         ``flow/``, with the tools' part in          *Auger-VPI specification*, section 6
                          ``tools/``
testbench and model       ``tb/``, ``model/``, ``tests/``             *Auger-VPI specification*, section 8
hand-off views            ``build/handoff/LEVEL/``                    *Auger-VPI integration notes*, section 7
sign-off reports          ``build/signoff-run/NAME/report.json``      *Auger-VPI runs*, release run
interface                 document                                    *Auger-VPI interface*
========================  ==========================================  ================================================

3. Figures
==========

The figures of the release run are listed in the table below, against
their targets.  Each comes from sign-off's whole run of the level or from
the project's own check named in the last column.  Setup is timed at SS with
maximum RC and hold at FF with minimum RC, with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 26 18 12 12 12 20

   * - Figure
     - Target
     - North
     - East
     - Top
     - From
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - sign-off
   * - setup slack, all modes (ps)
     - at least 0
     - +26.8
     - +29.9
     - 0.0 (lockup latches, which borrow time)
     - sign-off
   * - hold slack, all modes, SS and FF (ps)
     - at least 0
     - +16.3
     - +15.5
     - +0.7 (capture, FF)
     - sign-off
   * - slew, capacitance and fanout
     - no pin over
     - none over
     - none over
     - none over
     - sign-off
   * - static IR drop, functional workload
     - 0.6% partition, 1.8% top
     - VDD 0.13%, VSS 0.13%
     - VDD 0.37%, VSS 0.31%
     - VDD 0.95%, VSS 1.25%
     - sign-off
   * - static IR drop, shift workload
     - 0.6% partition, 1.8% top
     - VDD 0.12%, VSS 0.12%
     - VDD 0.14%, VSS 0.12%
     - VDD 0.90%, VSS 0.80%
     - sign-off, shift configuration
   * - power, functional workload (mW)
     - n/a
     - 11.9
     - 11.8
     - 90.6
     - sign-off
   * - DRC markers and LVS
     - none, clean
     - none, clean
     - none, clean
     - none, clean
     - sign-off
   * - die area (um2)
     - 14,242 partition, 168,682 top bounding box
     - 14,242
     - 14,242
     - 168,682
     - sign-off
   * - SLVT share
     - at most 32%
     - 2.0%
     - 1.6%
     - 12.3%
     - netlist checks
   * - flat timing across the hierarchy
     - met in every mode and corner
     - n/a
     - n/a
     - fails: hold -37.9 ps (capture, SS), -35.1 ps (shift, SS), -18.7 ps (capture, FF), -12.3 ps (shift, FF); func setup -0.2 ps, func hold met
     - flat timing
   * - shift windows of adjacent groups (ps)
     - at least 900, SS and FF
     - n/a
     - n/a
     - 995.4 at SS, 1,122.3 at FF
     - shift windows
   * - fabric throughput (bits per cycle)
     - at least 512
     - 512
     - 512
     - 512
     - bench
   * - recurrence round trip (cycles)
     - at most 10
     - 7
     - 7
     - 7
     - bench
   * - mutants caught
     - at least 85%
     - 93% (28 of 30)
     - 93% (28 of 30)
     - 93% (28 of 30), control 85% (17 of 20)
     - sign-off
   * - netlist shift through every chain and BIST on every macro
     - passes
     - 8 chains and 2 banks pass
     - 8 chains and 2 banks pass
     - 11 chains and 14 macros pass
     - netlist checks
   * - unknown control outputs after reset (four-state run)
     - none
     - none (619 cycles)
     - none (619 cycles)
     - none (893 cycles)
     - netlist checks
   * - placed cells
     - about 120,000 for the block
     - 35,159 a copy
     - 35,155 a copy
     - 71,785, block 212,413
     - census

Figures of paths through the banks and buffer macros rest on the kit's
typical-only views, derated by 10%, and are estimates.  ASAP7 has one set
of extraction rules, so the slow and fast corners share their parasitics.

4. Open items
=============

The items in the table below were open at commit ``6bb2904``.  Their state
in the release run is given beside each.  An item that stays open is
released with its figure and stands in the pending list.

==========================  ==========================================  ==================================
Item                        Open at commit ``6bb2904``                  In the release run
==========================  ==========================================  ==================================
scan-mode hold at the top   register port, AXI4 and scan inputs in      closed, sign-off meets hold in
                            shift and capture                           every mode (+0.7 ps)
slew at the top             pins over the limit at SS and FF            closed, no pin over
VSS drop at the top         west arm's port buffer band                 closed, 1.25% against 1.8%
M9 bump straps              wider than the DRC rule allows              closed, DRC passes
constraint corrections      not yet checked by a whole sign-off run     closed, every whole run passes
flat timing                 hold in the scan modes                      open, up to 37.9 ps of hold
                                                                        missed (capture, SS)
cell count                  above the planned 120,000                   open, 212,413 placed cells
top placement               one path of the placed top                  open, 102 ps on one path of the
                                                                        placed top, met once routed
top LEF and Liberty         not among the hand-off views                closed, built and checked
==========================  ==========================================  ==================================

Flat timing misses hold at u_partition3's fabric outputs in both scan modes,
at the AXI4 outputs in capture at FF and at u_partition1's fabric inputs in
capture at FF (6.1 ps).  The top's trim step took off u_partition3's three
shift trims, which left its shift clock 12.7 ps early at SS and 24.9 ps late
at FF, so no single trim suits both corners.  Five rounds are recorded in
*Auger-VPI runs*.  Sign-off times each level against the others' views and
meets every mode, so the misses appear only when the partitions' netlists
are timed with the top's.  Because flat timing is one of the project's own
checks, the block is not signed off as a whole.

5. What was not run
===================

Every step of ``make signoff`` ran in the release run, and ``signoff run
--release`` ran on every level.  The items in the table below were not run.

=========================================  ==============================================
Item                                       Reason
=========================================  ==============================================
LVS with devices                           ASAP7 has no LVS deck, so sign-off traces the
                                           GDS's metal and vias to the cells' pins
antenna check                              the kit has no antenna rules
SRAM layouts in the GDS                    the kit gives the macros as abstracts only
separate RC corners                        ASAP7 has one set of extraction rules
shift-workload power with idle banks       the bank wrapper does not hold the banks idle
                                           in test mode, so the figure is pessimistic
=========================================  ==============================================

6. Release 1.1
==============

Release 1.1 is the code of commit ``ecb2c29``. Release 1.0 stays buildable from commit
``d1ca842``. Release 1.1 gives every mode one clock path (*Auger-VPI
specification*, section 3.4): one root mux of clk_core and clk_test at the
bend, eight phase gates behind it and the register port's own phase-3 gate,
one clock pin on the partition, and one SLVT buffer family for every tree,
trunk and string. The views of every level carry the scan clocks' arcs, so
the top's sign-off in shift and capture times every path across a partition
edge. The partitions' test_mode pin has a port buffer, and the top's route
ends with repeaters on any pin within 20 ps of its slew limit.

The release run is ``make signoff`` from a fresh clone of commit ``865e6b2``
(*Auger-VPI runs*, release 1.1 run). Every level gave SIGNOFF PASS in it, and
flat timing passed in every mode at SS and FF. Three of the project's own
steps failed in it, none on the layouts, and pass at ``40b76a7`` in the same
build folder, where the runs with ``--record`` and ``--release`` were made.
Every level gives SIGNOFF PASS under ``--release``.
Commit ``ecb2c29`` adds only unit tests of the comparison with sign-off.
The figures of the release run are listed in the table below, against those
of release 1.0.

================================================  ==========================  ==========================
Figure                                            Release 1.0 (``d1ca842``)   Release 1.1 (``865e6b2``)
================================================  ==========================  ==========================
Mean arrival at the top's registers, SS, func     688.7 ps                    551.6 ps
Same, capture / shift phases                      793.3 / 785.9 to 800.5 ps   535.2 / 526.4 to 545.7 ps
Mean arrival, FF, func / capture                  400.7 / 455.5 ps            366.4 / 353.9 ps
Partition mean arrival, SS, north / east          401.2 / 381.8 ps            224.8 / 225.1 ps
Sign-off setup / hold, north                      +26.8 / +16.3 ps            +32.8 / +20.1 ps
Sign-off setup / hold, east                       +29.9 / +15.5 ps            +39.8 / +20.1 ps
Sign-off setup / hold, top                        0 / +0.7 ps                 0 / +2.0 ps
Flat timing, worst setup / hold                   -0.2 / -37.9 ps, FAIL       0 / +2.3 ps, PASS
Flat timing against sign-off, within 1 ps         not run                     1,907 of 1,907
Shift windows of adjacent groups, SS / FF         995.4 / 1,122.3 ps          1,100.1 / 1,159.6 ps
Top IR drop, func / shift                         1.25% / 0.90%               1.31% / 0.90%
Hold buffers, north / east / top                  4,045 / 4,395 / 6,335       2,747 / 2,885 / 4,723
Placed cells, block                               212,413                     199,107
SLVT share, north / east / top                    2.0 / 1.6 / 12.3%           2.4 / 2.2 / 10.6%
================================================  ==========================  ==========================

The setup figures of 0 ps are the lockup latches, which borrow time. The
top's functional IR drop rose by 0.06 points and stays within its 1.8%
share.

The items in the table below are open in release 1.1.

==========================================  ==================================================
Item                                        State
==========================================  ==================================================
Release run at the release code             made at ``865e6b2``; its three failed steps were
                                            run again at ``40b76a7``, and no ``make signoff``
                                            from a clean checkout of ``ecb2c29`` was made
Partition shift power and IR                judged under the functional constraints, since
                                            the locked bench stops at a core period of 5 ns
Comparison with sign-off                    0.97 ps on the register port in capture at SS,
                                            0.03 ps inside the bound, cause not traced
Cell count                                  199,107 placed against the planned 120,000
Top placement                               misses 889 ps on one path; the routed top meets it
Bank clocks in shift                        still toggle, so shift power is pessimistic
Partition mutants 11 and 12                 survive
==========================================  ==================================================

7. Release 1.2
==============

Release 1.2 is the code of commit ``2d0333e``. It changes the register port
around its resets (*Auger-VPI interface*, sections 1, 5 and 6). rst_reg_n
alone leaves STATUS, bit 0 included, and BIST_STATUS as they are, since the
port's copies of the core's status are cleared by rst_core_n alone. reg_ack
of a core register is also gated by the rst_core_n pin, so no core register
access completes at a clk_reg edge at which rst_core_n is low. The request
stays pending and completes once STATUS bit 0 is set again, and an access
that the requester does not see has no effect. The testbench checks both,
and the netlist scan check of the top drives and compares all 43 chains
through the top's netlist with the partitions' netlists in place.

The partitions' netlists and layouts are those of release 1.1. The top was
laid out again, with two scripted ECO steps at the end of its route: slew
repeaters in the free row space next to a driver, and the hold cell of the
same footprint in place of a band buffer ahead of a partition input short of
hold. The release run (*Release 1.2 run: register port resets*) made
sign-off's whole runs with ``--record`` and then ``--release`` on every
level, the shift-workload power and IR runs and the project's own checks in
one build folder. Every level gives SIGNOFF PASS, also under the release
bars, and flat timing passes in every mode at SS and FF. Its comparison
with sign-off fails on the AXI4 port paths at FF. The figures of the
release run are listed in the table below, against those of release 1.1.

================================================  ==========================  ==========================
Figure                                            Release 1.1 (``865e6b2``)   Release 1.2 (``2d0333e``)
================================================  ==========================  ==========================
Mean arrival at the top's registers, SS, func     551.6 ps                    536.8 ps
Same, capture / shift phases                      535.2 / 526.4 to 545.7 ps   518.1 / 513.4 to 529.0 ps
Mean arrival, FF, func / capture                  366.4 / 353.9 ps            356.8 / 343.6 ps
Sign-off setup / hold, north                      +32.8 / +20.1 ps            +32.8 / +20.1 ps
Sign-off setup / hold, east                       +39.8 / +20.1 ps            +39.8 / +20.1 ps
Sign-off setup / hold, top                        0 / +2.0 ps                 0 / +10.0 ps
Flat timing, worst setup / hold                   0 / +2.3 ps, PASS           0 / +7.6 ps, PASS
Flat timing against sign-off, within 1 ps         1,907 of 1,907              1,813 of 1,894, FAIL
Shift windows of adjacent groups, SS / FF         1,100.1 / 1,159.6 ps        1,097.9 / 1,154.8 ps
Top IR drop, func / shift                         1.31% / 0.90%               1.22% / 0.90%
Top power, func / shift                           90.8 / 82.7 mW              91.2 / 82.9 mW
Hold buffers, north / east / top                  2,747 / 2,885 / 4,723       2,747 / 2,885 / 5,282
Placed cells, block                               199,107                     199,294
SLVT share, north / east / top                    2.4 / 2.2 / 10.6%           2.4 / 2.2 / 11.5%
Netlist scan check of the top                     11 chains of the top        all 43 chains
Top placement, worst setup                        misses 889 ps on one path   met
================================================  ==========================  ==========================

The items in the table below are open in release 1.2.

==========================================  ==================================================
Item                                        State
==========================================  ==================================================
Release run from a fresh clone              not made; the release run was made in one build
                                            folder at the commits its record names
Figures worse than release 1.1              shift windows, top power in both workloads,
                                            top hold buffers, placed cells and top SLVT
                                            share, each within its target
Flat timing against sign-off                fails, 1,813 of 1,894 paths within 1 ps; the
                                            AXI4 port paths at FF in func are 1.4 ps apart,
                                            cause not traced
Partition shift power and IR                judged under the functional constraints, since
                                            the bench stops at a core period of 5 ns
Cell count                                  199,294 placed against the planned 120,000
Bank clocks in shift                        still toggle, so shift power is pessimistic
Partition mutants 11 and 12                 survive
==========================================  ==================================================
