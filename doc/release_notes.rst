..
   ==========================================================================
   release_notes.rst: release 1.0 of Auger-VPI
   ==========================================================================

============================
Auger-VPI release 1.0 notes
============================

1. Design
=========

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

6. After release 1.0
====================

Release 1.0 stays buildable from commit ``d1ca842``.  The work toward
release 1.1 gives every mode one clock path (*Auger-VPI specification*,
section 3.4).  Its closure layouts, at commit ``1af7b7b``, meet flat timing
in every mode at SS and FF, where release 1.0 missed scan-mode hold by up
to 37.9 ps, and both partitions give SIGNOFF PASS on them (*Auger-VPI runs*,
release 1.1 closure).  Release 1.1 is not yet released, because the run
from a clean checkout and the ``--release`` runs have not been made on it
and two partition pins of the top exceed the views' slew limit.
