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
The fabric abuts the inner edges of the L, where the vector ports lie.  AXI4 to
the L2 slice, the register port, clocks, resets and scan pins lie on the
outer edges of the bend.  The bounding box is 400.464 um east-west by
457.38 um north-south.  The south arm is 184.68 um deep and the west arm
126.63 um wide, and the L covers 108,490 um2.  The ports, registers and
descriptors are specified in *Auger-VPI interface*, and the floorplan, budgets
and derivations in *Auger-VPI specification*.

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

The block's timing views carry the insertion delay of clk_core to its port
registers.  The tile's clock tree must balance clk_core at the fabric's and
the L2 slice's port registers against it, because the port budgets of
*Auger-VPI specification*, section 7.1 are taken against the mean clock
arrival at the port registers.  The other side of each port must fit in the
same budget, which is 355 ps for the fabric, 490 ps for AXI4 and 1.8 ns for
the register port.

Inside the block, each partition's registers sit behind the partition's own
clock tree.  The top's registers get about 340 to 380 ps at SS (190 to
220 ps at FF) of extra delay ahead of their tree, so that they are clocked
on the same edge as the partitions' registers (*Auger-VPI specification*,
section 3.4).  A user of the block sees this only through the port budgets,
which count from the mean clock arrival at the port registers.

3. Resets
=========

``rst_core_n`` and ``rst_reg_n`` are active low and may be asserted at any
time, without regard to either clock.  Each must be held low for the minimum
length of *Auger-VPI interface*, section 6, with clk_core and clk_reg
running.  At power-up both should stay low until both clocks are stable.
The two resets may be asserted together or alone, and what each one clears
is given in the same section.

``rst_core_n`` is the reset of the block's AXI4 interface.  The L2 slice's
AXI4 port must be reset whenever rst_core_n is asserted, because both ends
of one interface share its reset in the *AMBA AXI and ACE Protocol
Specification*.  Otherwise read data and write responses of transactions
issued before the reset can arrive after it and be taken for new ones.  The
block's AXI4 valids and readies are gated by the rst_core_n pin, so they are
low from the moment the pin is low, and not only after its synchronizer.  The
rst_core_n pulse must also meet the L2 slice's minimum reset length.

A register access is allowed in the first clk_reg cycle after a reset ends.
Registers that need the core are acknowledged only once STATUS bit 0 is set.
In simulation of the top the first core register was acknowledged 36
clk_core cycles after rst_core_n was released.

4. Modes and test pins
======================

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

After the capture pulse, the first clk_test cycle of the shift pulses
clk_shift0, the second clk_shift1, and so on.  ``scan_in`` and ``scan_out``
are 43 bits wide.  Chains 8p to 8p+7 run through partition p and shift on
clk_shift{p}.  The top's 11 chains, 32 to 42, hold 1,315 or 1,316 flops
each and run through the top's phase groups in phase order (*Auger-VPI
specification*, section 5.4).  Chains 34, 36 and 40 cross to the next phase
through a lockup latch, so they take their scan input on one phase and
give their scan output on the next.  The phases of the top's chains are
listed in the table below.

=========  ===============  ================
Chain      scan_in phase    scan_out phase
=========  ===============  ================
32, 33     clk_shift0       clk_shift0
34         clk_shift0       clk_shift1
35         clk_shift1       clk_shift1
36         clk_shift1       clk_shift2
37 to 39   clk_shift2       clk_shift2
40         clk_shift2       clk_shift3
41, 42     clk_shift3       clk_shift3
=========  ===============  ================

Each chain moves by one flop per frame, so its scan_in and scan_out change
once per frame.  Both are timed with a budget of 2.25 ns, scan_in against
the phase of the chain's first flop and scan_out against that of its last.
The partition chains of 1,320 and 1,321 flops are the longest, so a load
takes 1,321 frames.  To leave test mode, stop
clk_test, set scan_enable and test_mode to 0, and apply a functional reset.

5. Register programming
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

6. Fabric pins
==============

The fabric pins of partition p lie on the inner edge of the L facing that
partition.  In the south arm, which holds partitions 0 and 1, they are on the
arm's north edge and run from west to east.  In the west arm, which holds
partitions 2 and 3, they are on the arm's east edge and run from south to
north.  The order of the 774 pins within each partition's segment is given
in *Auger-VPI specification*, section 6.4, and the fabric's pins must follow
the same order.  The pins are on M5 in the south arm and on M4 in the west
arm.  A band of port buffers lies between the block's edge and each
partition, 1.89 um deep in the south arm and 1.35 um in the west arm.

7. Hardened views and placement
===============================

The two partition variants, vpi_partition_north and vpi_partition_east, are
hardened separately and placed inside ``vpi_top`` without mirroring.  Their
views travel with the block's hand-off for timing and checks, and the block
is placed as a whole.  The kit fixes the direction of fins and gates, so a
hardened view may be placed mirrored about either axis (MX or MY) but never
rotated.  Mirroring reverses the pin order along the mirrored edge.

The block routes on M1 to M7, and M8 and M9 carry its power meshes over the
whole L, so no tile signal can cross the block.

8. Power
========

The block has one supply pair, VDD and VSS.  Its M8 and M9 meshes cover the
whole L and take power from bumps at a 50 um pitch on M9 over the L.
Measured from the south-west corner of the bounding box, VDD bumps lie at x
and y of 12.5 + 50k um and VSS bumps at 37.5 + 50k um.  Only the 47 VDD and
36 VSS pads that lie wholly on the L are used.  The block's static IR drop
budget (*Auger-VPI specification*, section 6.7) starts
at the bumps, and the drop in the package and the bumps lies outside it.
The block's power and IR reports are given for its two workloads.

9. Hand-off views
=================

The Makefile builds the views listed in the table below from a clean
checkout.  None of them is kept in the repository.

================================  ==================================  ==========================
View                              Levels                              Corners and modes
================================  ==================================  ==========================
GDS, partitions merged            vpi_top                             n/a
LEF abstract                      vpi_top, both partition variants    n/a
Liberty timing model              vpi_top, both partition variants    SS and FF
gate-level netlist with scan      vpi_top, both partition variants    n/a
SPEF                              vpi_top, both partition variants    SS and FF
SDC                               vpi_top, both partition variants    func, shift, capture
routed database (DEF)             vpi_top, both partition variants    n/a
static IR drop reports            vpi_top, both partition variants    both workloads
netlist simulation results        vpi_top                             shift through all
                                                                      chains, BIST on all
                                                                      macros
================================  ==================================  ==========================
