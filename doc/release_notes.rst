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

=======================  ======================================
Item                     Value
=======================  ======================================
release commit           to be filled from the release run
RTL freeze               commit ``fb824e4``
release run              to be filled from the release run
=======================  ======================================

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
sign-off reports          ``build/signoff-run/NAME/report.json``      *Auger-VPI runs*
interface                 document                                    *Auger-VPI interface*
========================  ==========================================  ================================================

3. Figures
==========

The figures of the release are listed in the table below, against their
targets.  Each is filled from the release run, from sign-off's report of
each level or from the project's own check named in the last column.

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
     - to be filled from the release run
     - to be filled from the release run
     - to be filled from the release run
     - sign-off
   * - setup slack, all modes, SS (ps)
     - at least 0
     - to be filled from the release run
     - to be filled from the release run
     - to be filled from the release run
     - sign-off
   * - hold slack, all modes, SS and FF (ps)
     - at least 0
     - to be filled from the release run
     - to be filled from the release run
     - to be filled from the release run
     - sign-off
   * - slew, capacitance and fanout
     - no pin over
     - to be filled from the release run
     - to be filled from the release run
     - to be filled from the release run
     - sign-off
   * - static IR drop, functional workload
     - 0.6% partition, 1.8% top
     - to be filled from the release run
     - to be filled from the release run
     - to be filled from the release run
     - sign-off
   * - static IR drop, shift workload
     - 0.6% partition, 1.8% top
     - to be filled from the release run
     - to be filled from the release run
     - to be filled from the release run
     - sign-off, shift configuration
   * - power, functional workload (mW)
     - n/a
     - to be filled from the release run
     - to be filled from the release run
     - to be filled from the release run
     - sign-off
   * - DRC markers and LVS
     - none, clean
     - to be filled from the release run
     - to be filled from the release run
     - to be filled from the release run
     - sign-off
   * - die area (um2)
     - 14,242 partition, 168,682 top bounding box
     - to be filled from the release run
     - to be filled from the release run
     - to be filled from the release run
     - sign-off
   * - SLVT share
     - at most 32%
     - to be filled from the release run
     - to be filled from the release run
     - to be filled from the release run
     - netlist checks
   * - flat timing across the hierarchy
     - met in every mode and corner
     - n/a
     - n/a
     - to be filled from the release run
     - flat timing
   * - shift windows of adjacent groups (ps)
     - at least 900, SS and FF
     - n/a
     - n/a
     - to be filled from the release run
     - shift windows
   * - fabric throughput (bits per cycle)
     - at least 512
     - to be filled from the release run
     - to be filled from the release run
     - to be filled from the release run
     - bench
   * - recurrence round trip (cycles)
     - at most 10
     - to be filled from the release run
     - to be filled from the release run
     - to be filled from the release run
     - bench
   * - mutants caught
     - at least 85%
     - to be filled from the release run
     - to be filled from the release run
     - to be filled from the release run
     - sign-off
   * - netlist shift through every chain and BIST on every macro
     - passes
     - to be filled from the release run
     - to be filled from the release run
     - to be filled from the release run
     - netlist checks
   * - placed cells
     - about 120,000 for the block
     - to be filled from the release run
     - to be filled from the release run
     - to be filled from the release run
     - sign-off

Figures of paths through the banks and buffer macros rest on the kit's
typical-only views, derated by 10%, and are estimates.  ASAP7 has one set
of extraction rules, so the slow and fast corners share their parasitics.

4. Open items
=============

The items in the table below were open at commit ``6bb2904``, each with its
figure and reason in the pending list.  The release run decides which stay
open, and an item that stays open is released with its figure.

==========================  ==========================================  ==================================
Item                        Open at commit ``6bb2904``                  At release
==========================  ==========================================  ==================================
scan-mode hold at the top   register port, AXI4 and scan inputs in      to be filled from the release run
                            shift and capture
slew at the top             pins over the limit at SS and FF            to be filled from the release run
VSS drop at the top         west arm's port buffer band                 to be filled from the release run
M9 bump straps              wider than the DRC rule allows              to be filled from the release run
constraint corrections      not yet checked by a whole sign-off run     to be filled from the release run
flat timing                 hold in the scan modes                      to be filled from the release run
cell count                  above the planned 120,000                   to be filled from the release run
top placement               one path of the placed top                  to be filled from the release run
top LEF and Liberty         not among the hand-off views                to be filled from the release run
==========================  ==========================================  ==================================

The design is released as signed off only if every level ends SIGNOFF PASS
in the release run.
