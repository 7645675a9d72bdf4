..
   ==========================================================================
   integration.rst: notes for placing Auger-VPI in a tile
   ==========================================================================

==============================
Auger-VPI integration notes
==============================

1. Design
=========

Auger-VPI is delivered as one hardened block, ``vpi_top``, that wraps the
corner of the tile's compute fabric.  Its outline is an L with the bend at
the south-west corner.  The fabric lies to the north-east, in the corner of
the block's bounding box, which holds no cells, rows or wires of the block.
The fabric abuts the inner edges of the L, where the vector ports lie.  AXI4
to the L2 slice, the register port, clocks, resets and scan pins lie on the
outer edges of the bend.  The ports, registers and descriptors are specified
in *Auger-VPI interface*, and the floorplan, budgets and derivations in
*Auger-VPI specification*.

Inside the L stand four partitions, hardened in two variants, and six buffer
macros at the bend.  The layout figures of this document come from the
release 1.0 run at commit ``d1ca842`` (``make signoff`` from a clean
checkout) unless a section names another run.  Release 1.1 changes the
block's clock structure (section 2), and release 1.2 the register port's
resets, with the top laid out again.  Both keep the outlines of section 1.1.
The figures of the release 1.2 run at commit ``2d0333e`` (*Release 1.2 run:
register port resets*, sections 3 to 5) are given in the table below, and
the open items of the releases in section 8.

========================================  ==================================================
Figure                                    Release 1.2 run
========================================  ==================================================
sign-off, every level                     SIGNOFF PASS, also under the release bars
setup and hold slack, north               +32.8 ps, +20.1 ps
setup and hold slack, east                +39.8 ps, +20.1 ps
setup and hold slack, top                 0 ps at the lockup latches, +10.0 ps
mean arrival at the top's registers, SS   536.8 ps (func), 518.1 ps (capture), 513.4 to
                                          529.0 ps (shift phases)
mean arrival at the top's registers, FF   356.8 ps (func), 343.6 ps (capture)
flat timing                               passes in every mode, worst hold +7.6 ps (shift,
                                          FF)
========================================  ==================================================

1.1 Outlines
------------

The outlines of the three levels are given in the table below.  Coordinates
are in um from the south-west corner of each level.

===================  ==================================================  ==================  ===========
Level                Outline                                             Size (um)           Area (um2)
===================  ==================================================  ==================  ===========
vpi_top              L with corners (0, 0), (384.696, 0),                bounding box        100,249
                     (384.696, 178.740), (121.230, 178.740),             384.696 x 438.480
                     (121.230, 438.480), (0, 438.480)
vpi_partition_north  rectangle                                           119.880 x 118.800   14,242
vpi_partition_east   rectangle                                           119.880 x 118.800   14,242
===================  ==================================================  ==================  ===========

The south arm is 178.740 um deep and the west arm 121.230 um wide.  The
partitions are placed in ``vpi_top`` as listed in the table below, all
without mirroring.  The kit fixes the direction of fins and gates, so a
hardened block may be mirrored about either axis (MX or MY) but never
rotated, and mirroring would reverse the fabric pin order along its edge.

============  ===================  ==================  ===========================
Instance      Variant              Origin (um)         Channel (um)
============  ===================  ==================  ===========================
u_partition0  vpi_partition_north  133.056, 58.050     11.826 to the bend
u_partition1  vpi_partition_north  264.816, 58.050     11.880 to u_partition0
u_partition2  vpi_partition_east   0, 190.080          11.340 to the bend
u_partition3  vpi_partition_east   0, 319.680          10.800 to u_partition2
============  ===================  ==================  ===========================

The block routes signals on M1 to M7, and M8 and M9 carry its power meshes
over the whole L, so no tile signal can cross the block.

1.2 Pin edges
-------------

The pins of each level are grouped by edge in the table below.  Spans
give the pin centres along the edge, in um from the level's origin.

===================  ===========================  =====  ====================  =================================================
Level                Edge                         Layer  Span (um)             Pins
===================  ===========================  =====  ====================  =================================================
vpi_top              west edge of the bend        M4     y 73.884 to 174.684   reg_req, reg_ack, reg_write, reg_addr, reg_wdata,
                                                                               reg_rdata, clk_reg, rst_reg_n, clk_core,
                                                                               rst_core_n, clk_test, test_mode, scan_enable,
                                                                               scan_in, scan_out, from the south
vpi_top              south edge of the bend       M5     x 18.156 to 112.476   AXI4 channels R, W, AR, AW and B, from the west
vpi_top              north edge of the south arm  M5     x 137.340 to 380.412  fabric ports of partitions 0 and 1
vpi_top              east edge of the west arm    M4     y 193.836 to 434.748  fabric ports of partitions 2 and 3
vpi_top              over the whole L             M9     n/a                   VDD and VSS, on their bump straps
vpi_partition_north  north                        M5     x 4.284 to 115.596    774 fabric pins
vpi_partition_north  south, western half          M5     x 15.372 to 46.572    651 top-facing pins
vpi_partition_east   east                         M4     y 3.756 to 115.068    774 fabric pins
vpi_partition_east   south                        M5     x 13.116 to 106.716   651 top-facing pins
both variants        over the partition           M6     n/a                   VDD and VSS straps
===================  ===========================  =====  ====================  =================================================

1.3 Fabric pins
---------------

The fabric pins of partition p lie on the inner edge of the L facing that
partition, one every 0.144 um.  The order of the 774 pins within each
segment, and the edge, layer and ports of each segment, are given in
*Auger-VPI specification*, section 6.4, and the fabric's pins must follow
the same order.  Each top pin sits straight across the port buffer band
from the partition pin that it serves.  The band is 1.89 um deep in the
south arm and 1.35 um in the west arm.  The segments of the top are placed
as given in the table below.

=========  ===========  ====================  ====================  ====================
Partition  Along        fabric_in{2p}         fabric_out{p}         fabric_in{2p+1}
=========  ===========  ====================  ====================  ====================
0          x (um)       137.340 to 174.348    174.492 to 211.500    211.644 to 248.652
1          x (um)       269.100 to 306.108    306.252 to 343.260    343.404 to 380.412
2          y (um)       193.836 to 230.844    230.988 to 267.996    268.140 to 305.148
3          y (um)       323.436 to 360.444    360.588 to 397.596    397.740 to 434.748
=========  ===========  ====================  ====================  ====================

The floorplan check (``make floorplan-checks``) on the placed top of the
release run, with the chain report of that placement, finds the fabric pins
on the inner edges in order and the 570 other pins on the outer edges of the
bend.

2. Clocks
=========

The block has three clock inputs, listed in the table below.  clk_shift0 to
clk_shift3 are generated inside and need no pins.

==========  ===========  ================================================  ===========================================
Clock       Frequency    Source                                            Relation
==========  ===========  ================================================  ===========================================
clk_core    1.125 GHz    the tile's core clock, shared with the fabric     synchronous to the fabric and to the L2
                         and with the L2 slice's AXI4 port                 slice's AXI4 port
clk_reg     250 MHz      the clock of the tile's register bus              asynchronous to clk_core
clk_test    800 MHz      the test clock, stopped in functional mode        used only when test_mode is 1
==========  ===========  ================================================  ===========================================

Inside the block one root mux at the bend selects clk_core while test_mode
is 0 and clk_test while it is 1.  Every register of the block, in the top
and in the four partitions, is clocked through that mux and through the same
phase gates, trunks and trees in every mode (*Auger-VPI specification*,
section 3.4).  clk_reg reaches the register port through a mux of its own,
which takes clk_test through a phase-3 gate of its own in the scan modes.

The tile's clock tree must balance clk_core at the fabric's and the L2
slice's port registers against the block's mean clock arrival at its port
registers, because the port budgets of *Auger-VPI specification*, section
7.1 are taken against that arrival.  The other side of each port must fit
in the same budget, which is 355 ps for the fabric, 490 ps for AXI4 and
1.8 ns for the register port.

The budgets count from one reference register of the top's own netlist in
each mode and corner, the one nearest the mean arrival of the top's own
registers of the mode's clock (*Auger-VPI specification*, section 7.1).
The partitions' registers do not count.  The arrival of that register's
clock pin, midway between early and late, is given in the table below from
sign-off's timing of the top in the release run
(``timing/MODE/CORNER/sta.tsv`` of its report).  These are figures of
release 1.0, whose shift phases reached the top's groups through a clock
mux for each group.  The release run rebuilt the routed top of run r18
unchanged, and the arrivals equal those of run r18's sign-off.

=======  ==============  ==========  ==========  ==========
Mode     Clock           SS (ps)     TT (ps)     FF (ps)
=======  ==============  ==========  ==========  ==========
func     clk_core        686.2       502.3       399.5
func     clk_reg         207.5       149.2       116.9
shift    clk_shift0      783.8       570.0       450.6
shift    clk_shift1      796.4       580.4       459.7
shift    clk_shift2      789.8       576.1       456.6
shift    clk_shift3      798.4       577.1       452.7
capture  clk_test        791.2       575.2       454.4
=======  ==============  ==========  ==========  ==========

2.1 Insertion delay of the top
------------------------------

The mean clock arrival at the top's registers has an aim of at most 560 ps
at SS in every mode in release 1.1 (*Auger-VPI specification*, section
3.4), which its release run meets (section 1).  The arrival of release 1.0
is given in the table below, from ``build/vpi_top/clock_arrival.txt``
(``make build/vpi_top/clock_arrival.txt``) of its release run.  The mean is
the arrival at the port registers against which the budgets count.  The
early and late ends are those of the rising edge at every register clock
pin, with the 5% derates of the constraints and the partitions' own trees
from their views.  The late end of clk_core lies at a buffer macro's clock
pin.  The report also gives each end without derates, with its own pin, for
the view check of section 7.2.

=======  ======  ===============  ==============  ==================
Mode     Corner  Clock            Mean (ps)       Early to late (ps)
=======  ======  ===============  ==============  ==================
func     SS      clk_core         688.7           610.6 to 815.0
func     TT      clk_core         503.9           457.0 to 593.1
func     FF      clk_core         400.7           361.4 to 469.1
func     SS      clk_reg          209.8           184.8 to 237.0
func     TT      clk_reg          150.6           132.0 to 168.4
func     FF      clk_reg          118.0           102.7 to 132.6
capture  SS      clk_test         793.3           321.3 to 930.9
capture  TT      clk_test         576.7           245.8 to 673.6
capture  FF      clk_test         455.5           203.6 to 529.8
shift    SS      clk_shift0 to 3  785.9 to 800.5  712.4 to 930.9
shift    TT      clk_shift0 to 3  571.4 to 581.9  521.3 to 673.6
shift    FF      clk_shift0 to 3  451.7 to 460.8  411.8 to 529.8
=======  ======  ===============  ==============  ==================

The shift rows give the range over the four phases, which the report lists
one by one.

2.2 Insertion delay of the partitions
-------------------------------------

A partition has one clock pin, ``clk``, and no clock mux.  The top drives
it from the partition's own phase gate, so the pin carries clk_core in
functional mode, the partition's shift phase in shift and the capture pulse
in capture.  The partition's registers sit behind its own tree, whose
insertion delay its timing views carry as the clock tree paths of ``clk``
(``build/LEVEL/LEVEL_{slow,typical,fast}.lib``, ``make views-LEVEL``).

The views are written from the functional constraints without their driving
cells and without any case analysis on test_mode and scan_enable.  One view
therefore serves every mode and carries the scan input and output arcs
beside the functional ones, and the top's sign-off in shift and capture
times every path that starts or ends in a partition.

The top balances its own registers against the partitions' registers.  The
four partition trunks are copies of the branches of one trunk that is
balanced to the four partition pins, and the delay string common to every
top register is chosen from the arrivals at SS and FF, so that the mean
arrival at the top's registers equals the pin arrival plus the midpoint of
the view's shortest and longest clock tree path.  The partition trees are
built from the same SLVT buffer family as the top's trunks and string, so
that the balance holds at both corners.  Their aim is a midpoint of at most
300 ps at SS, against about 400 ps in the views of release 1.0 (*Auger-VPI
specification*, section 3.4).  A user of the block sees the partitions only
through the mean arrival of section 2.1.

3. Resets
=========

``rst_core_n`` and ``rst_reg_n`` are active low and may be asserted at any
time, without regard to either clock.  Their minimum lengths are given in
the table below, with clk_core and clk_reg running.

==========  ==========================  ================  ===================================================
Reset       Specified minimum           Derived minimum   Bound of the derivation
==========  ==========================  ================  ===================================================
rst_core_n  32 ns (8 clk_reg and        12.5 ns           the core side (3 stages after its synchronizer) must
            36 clk_core cycles)                           not leave reset before the clk_reg side is cleared
rst_reg_n   32 ns (8 clk_reg and        12.5 ns           the core side (any depth) must not leave reset
            36 clk_core cycles)                           before the clk_reg side is cleared
==========  ==========================  ================  ===================================================

The derivation is in *Auger-VPI specification*, section 3.3, and the 32 ns
are the contract of *Auger-VPI interface*, section 6, which also gives what
each reset clears.  At power-up both resets should stay low until both
clocks are stable.  The two resets may be asserted together or alone.

``rst_core_n`` is the reset of the block's AXI4 interface.  The L2 slice's
AXI4 port must be reset whenever rst_core_n is asserted, because both ends
of one interface share its reset in the *AMBA AXI and ACE Protocol
Specification*.  Otherwise read data and write responses of transactions
issued before the reset can arrive after it and be taken for new ones.  The
block's AXI4 valids and readies are gated by the rst_core_n pin, so they are
low from the moment the pin is low, and not only after its synchronizer.  The
rst_core_n pulse must also meet the L2 slice's minimum reset length.

A register access is allowed in the first clk_reg cycle after a reset ends.
Registers that need the core are acknowledged only while STATUS bit 0 is set
and the rst_core_n pin is high.  In simulation of the top the first core
register was acknowledged 36 clk_core cycles after rst_core_n was released.

4. Register programming
=======================

Software brings the block up and runs streams in the order given in the
table below.  Register addresses and fields are in *Auger-VPI interface*,
sections 3 and 4.

====  ===================================================================================
Step  Action
====  ===================================================================================
1     Read STATUS until bit 0 (core ready) is 1.
2     To test the memories, write BIST_SEED, write 1 to BIST_CTRL, read BIST_STATUS
      until bit 16 is set, and check that bits 13:0 are 0.  BIST leaves the
      contents of every macro undefined, so it runs before any fill.
3     For each descriptor, write CMD0 to CMD3 and then write any value to CMD_PUSH.
      The four words keep their values, so only the words that change need
      writing.  CMD_PUSH is not acknowledged while the queue is full.
4     Read CMD_DONE until it equals CMD_PUSHED.
5     Read STATUS and check bit 1 (descriptor error) and bit 4 (AXI4 error).
====  ===================================================================================

Some descriptors of a typical program are given in the table below, as the
hexadecimal words written to CMD0 to CMD3.

==========  ==========  ==========  ==========  =========================================================
CMD0        CMD1        CMD2        CMD3        Stream
==========  ==========  ==========  ==========  =========================================================
0x00000001  0x00000000  0x00010100  0x00000000  fill bank 0 from output port 0, 256 lines
0x00002000  0x00000000  0x00040100  0x00000000  read bank 0 to input port 0, 32-bit elements, 256 lines
                                                four times over
0x0000301A  0x80000000  0x00040020  0x00001000  read L2 to input port 3, 64-bit elements, 4 rows of 32
                                                beats, 4 KB apart
0x00000803  0x80100000  0x00010040  0x00000000  write output port 2 to L2, 64 beats
0x00001434  0x00000000  0x00010064  0x00000000  loop output port 1 back to input port 6, 16-bit
                                                elements, 100 beats
==========  ==========  ==========  ==========  =========================================================

Because order is kept per resource, the read of bank 0 in the second row
waits for the fill in the first row, while streams on other resources may
run in any order.

5. Power
========

The block has one supply pair, VDD and VSS.  Its pins are the rails' M9
straps over the whole L, which carry the bumps.  The bumps of each rail sit
on a square grid of 50 um, and the two rails' grids are offset by half a
pitch in both directions.  Measured from the
south-west corner of the bounding box, VDD bumps lie at x and y of
12.5 + 50k um and VSS bumps at 37.5 + 50k um.  Only the 16 um pads that lie
wholly on the L are used, which are 47 for VDD and 31 for VSS on the
outline of section 1.1.  The widths and pitches of the M7 to M9 straps are
given in *Auger-VPI specification*, section 6.7.

The partitions bring VDD and VSS on M6 straps, which the top's M7 straps
reach.  The block's static IR drop budget (*Auger-VPI specification*,
section 6.7) starts at the bumps, and the drop in the package and the bumps
lies outside it.  The block's power and IR reports are given for its two
workloads, functional and shift.

6. Test mode
============

6.1 Sequence
------------

The mode is set by ``test_mode`` and ``scan_enable``, as given in
*Auger-VPI specification*, section 3.2.  ``scan_enable`` may change only while
clk_test is stopped.  In test modes every scanned register runs on a shift
phase.  clk_core and clk_reg should then be stopped and both resets held
high, to keep the reset synchronizers, which are not scanned, steady.  The
sequence for one scan pattern is given in the table below.

====  ==========  ===========  ===================  ============================================
Step  test_mode   scan_enable  clk_test             Action
====  ==========  ===========  ===================  ============================================
1     0           0            stopped              functional reset, then stop clk_core and
                                                    clk_reg
2     1           1            stopped              enter shift mode
3     1           1            running              shift in whole frames of four clk_test
                                                    cycles, one frame per flop of the longest
                                                    chain
4     1           1            stopped              end of load
5     1           0            stopped              enter capture mode
6     1           0            one pulse            capture on all four phases at once
7     1           1            stopped              enter shift mode, then step 3 unloads the
                                                    result and loads the next pattern
====  ==========  ===========  ===================  ============================================

To leave test mode, stop clk_test, set scan_enable and test_mode to 0, and
apply a functional reset.

6.2 Phases
----------

The phase generator, behind the root mux, divides clk_test (1.25 ns) into
four shift phases.  One
frame is four clk_test cycles (5 ns), in which clk_shift{g} pulses once,
0.625 ns wide, at 1.25 g ns.  After the capture pulse the first clk_test
cycle pulses clk_shift0, the second clk_shift1, and so on, from any
power-up state, so the phases always shift in the order 0, 1, 2, 3.  Each
chain moves by one flop per frame, so its scan_in and scan_out change once
per frame.  Partition p shifts on clk_shift{p}.  The top's registers are
divided into four phase groups, group g on clk_shift{g}, as listed in the
table below with the flops that the top's chain report (section 6.3) counts
in each.

=====  ==================================================  ======
Group  Units                                               Flops
=====  ==================================================  ======
0      memory stream engine                                3,736
1      recurrence engine                                   1,790
2      crossbar and drain receivers                        5,260
3      dispatcher, BIST master, register port, read side   3,691
       of the command crossing
=====  ==================================================  ======

6.3 Chains and lockup latches
-----------------------------

``scan_in`` and ``scan_out`` are 43 bits wide, and scan_in[k] feeds
scan_out[k].  Chains 8p to 8p+7 run through partition p.  In the release
run's stitching chain 8p holds 1,320 flops and the other seven 1,321, in
both variants.  The top's 11 chains, 32 to 42, run through the top's phase
groups in phase order, as listed in the table below from the top's chain
report (``flow/vpi_top/chain_report.tcl``) on the placed top of the latest
build.

=====  ======  ==========  ===========  ================================
Chain  Flops   scan_in     scan_out     Flops by group and lockup latch
                phase      phase
=====  ======  ==========  ===========  ================================
32     1,316   clk_shift0  clk_shift0   1,316 in group 0
33     1,316   clk_shift0  clk_shift0   1,316 in group 0
34     1,316   clk_shift0  clk_shift1   1,104 in group 0, DHLx1 latch on
                                        group 1, 212 in group 1
35     1,316   clk_shift1  clk_shift1   1,316 in group 1
36     1,316   clk_shift1  clk_shift2   262 in group 1, DHLx1 latch on
                                        group 2, 1,054 in group 2
37     1,316   clk_shift2  clk_shift2   1,316 in group 2
38     1,316   clk_shift2  clk_shift2   1,316 in group 2
39     1,316   clk_shift2  clk_shift2   1,316 in group 2
40     1,316   clk_shift2  clk_shift3   258 in group 2, DHLx1 latch on
                                        group 3, 1,058 in group 3
41     1,316   clk_shift3  clk_shift3   1,316 in group 3
42     1,317   clk_shift3  clk_shift3   1,317 in group 3
=====  ======  ==========  ===========  ================================

Each lockup latch is transparent while the destination phase is high, as
*Auger-VPI specification*, section 5.3 derives for a crossing to a later
phase, so a chain that crosses takes its scan input on one phase and gives
its scan output on the next.  No chain crosses to an earlier phase.  The
partition chains of 1,321 flops are the longest, so a load takes 1,321
frames (6.6 us).  The macros, the phase generator and the reset
synchronizers are not scanned.

6.4 Scan ports
--------------

In shift mode scan_in and scan_out are timed with a budget of 2.25 ns,
scan_in against the phase of the chain's first flop and scan_out against
that of its last, each from that phase's mean arrival (section 2.1).
Outside shift mode scan_in must be held still, which the constraints take
as a path over two cycles and the testbench asserts while scan_enable is
low.  In functional use the tile ties test_mode and scan_enable low and
stops clk_test.

7. Hand-off views
=================

``make handoff`` builds the views listed in the table below from a clean
checkout and collects them in ``build/handoff/LEVEL/``.  None of them is
kept in the repository.  The release run built the whole collection and
gave every file of the table for all three levels.

==========================  ======================================  =============================  ==================================
View                        Path under build/handoff/LEVEL/         Made by                        Levels, corners and modes
==========================  ======================================  =============================  ==================================
GDS                         LEVEL.gds                               ``final-LEVEL``                all three levels, the top with
                                                                                                   both variants merged
routed database             LEVEL.def                               ``final-LEVEL``                all three levels
gate-level netlist          LEVEL.v                                 ``final-LEVEL``                all three levels, with scan
extracted parasitics        LEVEL_slow.spef, LEVEL_typical.spef,    ``spef-LEVEL``                 all three levels, SS with maximum
                            LEVEL_fast.spef                                                        RC, TT, FF with minimum RC
constraints                 vpi_partition_MODE.sdc,                 committed in constraints/      func, shift and capture
                            vpi_top_MODE.sdc
LEF abstract                LEVEL.lef                               ``views-LEVEL``                all three levels
Liberty timing view         LEVEL_slow.lib, LEVEL_typical.lib,      ``views-LEVEL``                all three levels, SS, TT and FF,
                            LEVEL_fast.lib                                                         one view for every mode
clock arrival               clock_arrival.txt                       ``build/vpi_top/               vpi_top, every mode at SS, TT
                                                                    clock_arrival.txt``            and FF
view check                  views_check.txt                         ``check-views-vpi_top``        vpi_top
==========================  ======================================  =============================  ==================================

Each SPEF is extracted from the level's final database in a session of its
own and read back, and the run fails if a net with a load lacks
parasitics.  The three corners of a level must then have the same nets and
a total capacitance that does not rise from SS to FF
(``build/LEVEL/spef_corners.txt``).  ASAP7 ships one set of extraction
rules, which sign-off takes for the maximum, nominal and minimum RC alike,
so the three files of a level are equal, and each equals the flow's own
extraction.  The totals of the release run are given in the table below.

===================  ======  ===================  ======================
Level                Nets    Total capacitance    Drivers without a load
                             (pF, every corner)
===================  ======  ===================  ======================
vpi_partition_north  36,097  69.126               28
vpi_partition_east   36,093  69.454               28
vpi_top              76,678  171.527              284
===================  ======  ===================  ======================

The drivers without a load need no parasitics.  They are the unused carry
outputs of adder cells (273 in the top, 20 in each partition) and the input
ports that reach no cell (the top's axi_bid[3:2], axi_rid[3:2], axi_rlast
and reg_addr[1:0], and each partition's desc_data[63:57]).  The top adds
the four partitions' status_out_done outputs, and each partition one unused
tie cell.

7.1 Views of the top
--------------------

The top's LEF abstract and timing views are written from the routed
database of the top, as the partitions' views are written from theirs.
Each timing view is written in a session of its own with one corner
loaded, which holds the kit's libraries of that corner, the partitions'
views of the same corner and the top's SPEF of that corner, with
propagated clocks.  The files of the latest build are listed in the table
below.

===================  ==================  =======  ==========================================
File                 Corner              Size     Read in the session
===================  ==================  =======  ==========================================
vpi_top.lef          none                0.7 MB   routed database
vpi_top_slow.lib     SS, 0.63 V, 100 C   15.1 MB  SS libraries, the partitions' SS views,
                                                  vpi_top_slow.spef
vpi_top_typical.lib  TT, 0.70 V, 25 C    14.7 MB  TT libraries, the partitions' TT views,
                                                  vpi_top_typical.spef
vpi_top_fast.lib     FF, 0.77 V, 0 C     14.8 MB  FF libraries, the partitions' FF views,
                                                  vpi_top_fast.spef
===================  ==================  =======  ==========================================

The views are written from ``constraints/vpi_top_func.sdc`` without its
set_driving_cell lines, so that each arc starts at the pin and the tile adds
its own drivers.  As for the partitions (section 2.2), the case analysis on
test_mode and scan_enable is left out, so that one view serves every mode
and carries the scan input and output arcs.  The arcs of these views are
counted in the table below, which is the same at all three corners.  The
views of release 1.0 were written with test_mode and scan_enable held at 0
and had no scan arcs.

===========================================  =====  ==========================================
Arcs                                         Pins   Notes
===========================================  =====  ==========================================
setup and hold, inputs                       1,272  1,223 with setup arcs to clk_core, 53 to
                                                    clk_reg and all to clk_test.  rst_core_n
                                                    and rst_reg_n have no hold arcs, and
                                                    test_mode also has a falling-edge setup
                                                    arc to each clock
clocked outputs                              2,358  from clk_core (2,325) or clk_reg (33),
                                                    and all from clk_test
combinational                                14     21 arcs: rst_core_n to the five AXI4
                                                    valids and readies and to reg_ack,
                                                    rst_reg_n to reg_ack, and test_mode to
                                                    those six and to fabric_in0_valid to
                                                    fabric_in7_valid
clock tree paths, minimum period and width   3      clk_core, clk_reg and clk_test
inputs without arcs                          7      inputs that reach no register or output:
                                                    axi_bid[3:2], axi_rid[3:2], axi_rlast,
                                                    reg_addr[1:0]
outputs without arcs                         26     AXI4 size, burst and write strobes, which
                                                    are driven from tie cells
===========================================  =====  ==========================================

The timing model writer leaves out path exceptions that have -to or -through,
so a view can be tighter than the constraints that it was written from.  Of
the func constraints this drops the 2,689 ps bounds from rst_core_n and
rst_reg_n to reg_ack, the multicycle paths to scan_out and the bounds on the
clock crossings, so the tile must set the first two itself at the block's
pins.  The arcs carry no derates, which the tile applies on its side.  The
late arc from clk_core to fabric_in0_data[0] of the SS view, for example, is
the routed top's derated arrival at that pin divided by 1.05.

The insertion delay of each clock stands in the views as its minimum and
maximum clock tree path, read for an ideal clock pin and without derates.
The values at zero input transition, rising, are given in the table below.
A tree builder that reads them sees the ends of the block's tree, not its
mean arrival, which the tile must balance against (section 2).  The
shortest path of clk_core and of clk_test ends at the phase counter, which
runs on the root clock ahead of the top's delay string.

========  ===========  ==========  ==========
Corner    Clock        Shortest    Longest
                       (ps)        (ps)
========  ===========  ==========  ==========
SS        clk_core     254.1       598.7
SS        clk_reg      156.9       189.7
SS        clk_test     237.3       585.8
TT        clk_core     195.0       463.2
TT        clk_reg      120.6       146.6
TT        clk_test     181.6       452.4
FF        clk_core     162.1       396.9
FF        clk_reg      101.7       124.6
FF        clk_test     149.3       387.0
========  ===========  ==========  ==========

The abstract carries the 3,666 signal pins, each a 0.024 by 0.084 um shape
on M4 or M5 with one end on its edge, and VDD and VSS on their M1 and M2
rails and their M7 to M9 straps.  It keeps the size of the bounding box and
carries the L of the DEF's DIEAREA as a polygon on the OVERLAP layer, which
is how LEF describes a rectilinear block.  Its obstructions and pins lie
over the L alone.  The router blocks each of the 20 layers over the whole
bounding box, so ``scripts/lef_footprint.py`` adds the polygon to the
router's abstract and clips every other obstruction to the L.  The bottom
rails end 9 nm past the south edge, and the supply pins keep only the part
of those shapes inside the L.  The step keeps every other pin shape as it
is and fails, writing no abstract, if one lies outside the L.
ASAP7's technology LEF defines no OVERLAP layer, so a reader may drop the
polygon with a warning.  The polygon is written last among the
obstructions, because OpenROAD's reader skips the rest of them after an
undefined layer.  The clipped obstructions leave the corner free without
the polygon.

In the release run the step clipped two VSS shapes, the ends of the bottom
rail on M1 and M2 at x 384.678 to 384.696 um.

7.2 Checks of the top's views
-----------------------------

``make check-views-vpi_top`` reads the abstract and the three views against
the routed netlist, the outline in the routed DEF, the pin edges of the
floorplan and the clock arrival report, and fails on any of the items in
the table below.  Its report is handed off as ``views_check.txt``.  The
results are those of the release 1.0 run, in which each partition still had
a clk_core pin.

==============================  ==================================================  ===========================
Check                           Rule                                                Result
==============================  ==================================================  ===========================
ports                           every port of the netlist is a pin of the           3,666 ports (1,282 inputs,
                                abstract and of each view, with the netlist's       2,384 outputs) in all four
                                direction, and no other signal pin is there         files
supplies                        the abstract has power and ground pins              VDD and VSS
pin edges                       every pin lies on the edge of the L that the        every pin on its edge
                                floorplan gives its group, and on no other
library names                   each view is named after its corner                 vpi_top_slow, _typical,
                                                                                    _fast
insertion                       each end of each functional clock lies within       largest difference 1.1 ps
                                5 ps of the clock arrival report's end without
                                derates
footprint                       the OVERLAP polygon has the vertices of the         polygon equal, 20
                                DIEAREA, and every obstruction on a routing layer   obstructions and 5,078 pin
                                and every pin shape lies inside the L               shapes inside
==============================  ==================================================  ===========================

The footprint is compared with the floorplan's outline in any vertex order
and direction, and an abstract without an OVERLAP polygon fails.

The pins of each group lie on the edges given in the table below.

==========================================  ==========================  =====
Ports                                       Edge                        Pins
==========================================  ==========================  =====
fabric_in0 to fabric_in3, fabric_out0 and   north edge of the south     1,548
fabric_out1                                 arm, inner
fabric_in4 to fabric_in7, fabric_out2 and   east edge of the west arm,  1,548
fabric_out3                                 inner
axi\_                                       south edge of the bend      394
reg\_, clocks, resets, test_mode,           west edge of the bend       176
scan_enable, scan_in and scan_out
==========================================  ==========================  =====

For the insertion, each clock tree path of a view is read at the input
transition that the constraints' BUFx4 driver gives into the clock pin's
capacitance, and compared with the early or late end of the report in
functional mode at the same corner without derates, as the views carry the
tree.  At TT and FF the derated early end of clk_core lies at a top
register, while the end without derates lies at a partition's clock pin,
which the view's shortest path also reaches.  On the layouts of run r11 the
report's ends came 5.0 to 6.0 ps earlier at SS without the driver, which
is why the views are read behind it.  The bound of 5 ps is 0.6% of the
clock period.  The differences, view less report, are given in the table
below.

========  ===========  =====  ==========  ==========  ==========  ==================================
Corner    Clock        End    View (ps)   Report      Difference  Pin of the end
                                          (ps)        (ps)
========  ===========  =====  ==========  ==========  ==========  ==================================
SS        clk_core     early  622.3       622.9       -0.6        u_partition3/clk_core
SS        clk_core     late   775.1       776.2       -1.1        a buffer macro's rclk
SS        clk_reg      early  193.9       194.5       -0.6        a register port flop
SS        clk_reg      late   224.7       225.7       -1.0        a register port flop
TT        clk_core     early  469.1       469.6       -0.5        u_partition3/clk_core
TT        clk_core     late   564.2       564.9       -0.7        a buffer macro's rclk
TT        clk_reg      early  138.5       139.0       -0.5        a register port flop
TT        clk_reg      late   159.7       160.4       -0.7        a register port flop
FF        clk_core     early  374.7       375.0       -0.3        u_partition2/clk_core
FF        clk_core     late   446.2       446.8       -0.6        a buffer macro's rclk
FF        clk_reg      early  107.8       108.1       -0.3        a register port flop
FF        clk_reg      late   125.8       126.3       -0.5        a register port flop
========  ===========  =====  ==========  ==========  ==========  ==================================

The release run's build log gives no time for the view steps alone.  Its
summary gives 29 minutes for the top's whole hand-off build, layout
included.

7.3 What the views leave out
----------------------------

The views leave out the items in the table below, which the tile must
supply or take as estimates.

=========================  ===================================================================
View                       Left out
=========================  ===================================================================
GDS                        the 14 SRAM macros, which the kit gives as abstracts only, so
                           their cells are empty and the tile must merge their layouts
vpi_top LEF                the OVERLAP layer, which the tile's technology LEF must define
                           for a reader to keep the footprint polygon (section 7.1)
vpi_top Liberty            path exceptions with -to or -through (section 7.1), and the
                           derates in the clock tree paths
top SPEF                   the nets inside the partitions, which each partition's own SPEF
                           gives under its instance path (u_partition0 to u_partition3)
SPEF corners               RC corners of their own, because ASAP7 has one set of rules
Liberty views              power data
Liberty views, timing      exact timing through the banks and buffer macros, whose
                           typical-only views (10% derate) make those paths estimates
SDC                        the sign-off command's SDC helper, which each file sources for
                           the mean clock arrival that its port budgets count from
netlist                    fillers, taps and other cells without logic
=========================  ===================================================================

8. Open items
=============

The open items of the release 1.0 run at commit ``d1ca842`` and their state
in the release 1.1 run at commit ``865e6b2`` (*Release 1.1 run: make signoff
and --release*, section 3) and the release 1.2 run at commit ``2d0333e``
(*Release 1.2 run: register port resets*, section 4) are given in the table
below.  The items still open stand with their figures and reasons in the
project's pending list.

==============  =====================================  ==============================  ==============================
Item            Release 1.0                            Release 1.1                     Release 1.2
==============  =====================================  ==============================  ==============================
flat timing     misses hold in the scan modes by up    passes in every mode at SS      passes in every mode at SS
                to 37.9 ps (capture, SS) at            and FF, with a worst hold of    and FF, with a worst hold of
                u_partition3's fabric outputs and      +2.3 ps (shift, FF)             +7.6 ps (shift, FF)
                18.7 ps at the AXI4 outputs
                (capture, FF), and func setup by
                0.2 ps on a path that sign-off meets
cell count      212,413 placed cells against the       199,107 placed cells            199,294 placed cells
                planned 120,000
top placement   the placed top misses 889 ps by        the placed top misses 889 ps    met
                102 ps on one path, which the routed   on one path, which the routed
                top meets                              top meets
==============  =====================================  ==============================  ==============================

Every level gives SIGNOFF PASS in the three release runs.  The block of
release 1.0 is not signed off as a whole, because flat timing fails where the
partitions' netlists are read with the top's.  No ``make signoff`` has been
run from a clean checkout of the release 1.1 code at commit ``ecb2c29`` or of
the release 1.2 code at commit ``2d0333e``.  The hand-off has gaps of its own, listed in section 7.3.
