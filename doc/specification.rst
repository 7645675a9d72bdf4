..
   ==========================================================================
   specification.rst: datasheet of the Auger-VPI vector port interface
   ==========================================================================

=========================
Auger-VPI specification
=========================

1. Design
=========

Auger-VPI is the vector port interface of one tile of a 16-tile
stream-dataflow accelerator.  It feeds the tile's reconfigurable compute
fabric, which sits in the inside corner of the block, from three sources: the
scratchpad banks of its four partitions, the tile's L2 slice over AXI4, and
the fabric's output ports through the recurrence engine.  Software queues
affine 2-D stream descriptors through a register port, and each descriptor
then moves its data without further help.  Ports, registers, descriptor
formats, ordering rules and reset behaviour are specified in *Auger-VPI
interface*, which this document cites and does not repeat.

The block is built in ASAP7 for 1.125 GHz (889 ps at SS, 0.63 V, 100 C).  It
holds about 120,000 placed cells and 14 SRAM macros, arranged as four
instances of one partition under a shared top level.  Scan shift is staggered
over four phases because the package cannot carry the current of a full-chip
shift.

1.1 Levels
----------

The design is signed off at the three levels listed in the table below.  The
partition RTL (``vpi_partition``) is hardened twice because the two arms of
the top meet the fabric on perpendicular edges, and the kit fixes the
direction of fins and gates.  A hardened block may be mirrored (MX, MY) but is
never rotated.  Each variant is a port-for-port wrapper around
``vpi_partition`` with no logic, so both variants share one netlist.

===================  ==========================  ===========  ============  =============  ========================  ========
Level                Instances                   Fabric edge  Top-facing    Planned cells  Macros                    Routing
                                                              edge
===================  ==========================  ===========  ============  =============  ========================  ========
vpi_top              1                           inner edges  n/a           16,000 own     6 x fakeregfile_128x64    M1 to M7
                                                 of the L
vpi_partition_north  u_partition0 (near),        north        south         26,000         2 x fakeram_256x128       M1 to M6
                     u_partition1 (far)
vpi_partition_east   u_partition2 (near),        east         south         26,000         2 x fakeram_256x128       M1 to M6
                     u_partition3 (far)
===================  ==========================  ===========  ============  =============  ========================  ========

The near partition of each arm is the one next to the bend.  The sizing
parameter ``PORT_FIFO_DEPTH`` in package ``vpi_pkg`` is planned at 4 and may
be set from 2 to 6 after the first synthesis, to bring the total nearest
120,000 cells.  It sets how much back-pressure a stream absorbs.  Sections 2.4
and 2.6 show that no sustained rate depends on it.

2. Data flow
============

2.1 Units
---------

The units and their clocks are listed in the table below.  SRAMs, clock
gates, clock muxes and synchronizers sit behind wrappers.

==================  =========  ========  ==============================================================
Unit                Level      Clock     Function
==================  =========  ========  ==============================================================
vpi_reg_port        top        clk_reg   register port, descriptor words, BIST control
vpi_cmd_crossing    top        both      asynchronous FIFO of 8 descriptors, Gray pointers
vpi_dispatcher      top        clk_core  8-entry queue, per-resource order, partition descriptors,
                                         completion count
vpi_mem_engine      top        clk_core  AXI4 master, four slots, memory buffer
vpi_recur_engine    top        clk_core  recurrence buffer, bypass, write-port arbitration
vpi_crossbar        top        clk_core  feed output register per partition, 16 credit counters
vpi_drain_receiver  top (x4)   clk_core  drain entries of one partition, routing by stream type
vpi_bist_master     top        clk_core  starts BIST on all 14 macros and collects the results
vpi_phase_gen       top        clk_test  shift phase counter, decoder and four clock gates
vpi_feed_receiver   partition  clk_core  feed register, landing buffers per port and per bank, credits
vpi_input_port      partition  clk_core  element packer, repeat counter, port FIFO, output register
                    (x2)
vpi_output_port     partition  clk_core  port FIFO, lines for fills, whole vectors for the drain
vpi_drain_sender    partition  clk_core  drain register and drain credits
vpi_spad_engine     partition  clk_core  read slots, fill slots, swap interlock, bank strip
==================  =========  ========  ==============================================================

2.2 Data paths
--------------

The data paths and their sustained rates are listed in the table below.

========================================  =====  =================================================
Path                                      Bits   Rate
========================================  =====  =================================================
bank read to the input ports              128    one line per cycle per partition
bank fill from the partition's output     128    one line per cycle into the bank not being read
feed, crossbar to one partition           256    one beat per cycle per partition
drain, one partition to the top           256    one beat per cycle per partition
AXI4 read data and write data             128    one beat per cycle, shared by all memory streams
memory buffer                             128    one write and one read per cycle
recurrence buffer                         256    one write and one read per cycle
========================================  =====  =================================================

The four partitions together deliver 512 bits per cycle to the fabric from
their scratchpads.  This is the figure the workload run measures (section 8).
AXI4 brings a quarter of that, so a sustained workload reuses each fill
through its descriptor's rows with stride 0, or fills from the output ports.

2.3 Scratchpad streams
----------------------

A partition reads one bank while the other fills.  A bank fills from the
partition's output port (SPAD_FILL) or from the feed with a bank
destination (BANK_FEED), which carries data from L2 or from the recurrence
engine.  The swap interlock lets a read enter a bank only after the bank's
fill has completed, and a fill only after the read has left.  The scratchpad
engine takes the bank's state when it accepts a descriptor, so the interlock
follows queue order.

Each input port has two read slots, one for the running stream and one for
the next.  They give the start without a lost cycle that *Auger-VPI
interface*, section 4.4 requires.  Bank reads of two ports that use one bank
alternate.

Both banks turn their pins toward one strip of logic that holds the bank mux
and the read-data register.  The macro's clock-to-output of 240 ps (derated,
section 4) leaves 624 ps of the cycle for at most a 2:1 mux, the strip wire
and the register's setup, so the read data is registered in the cycle the
macro returns it.

2.4 Feed and drain flow control
-------------------------------

Each partition has a feed bus of its own from the crossbar.  Inside the top a
feed target is ``{partition[1:0], destination[1:0]}``, with destinations 0 and
1 for the input ports and 2 and 3 for the banks.  The crossbar keeps one
credit counter per target, preset to the landing depth and decremented when a
source loads a beat.  A source loads a beat for a target only when that
target's counter is nonzero.  At most one source feeds a target at a time,
because the dispatcher starts a feed stream only into an idle port or a free
fill slot.

The feed credit loop is traced in the table below, from the edge at which the
crossbar output register loads a beat to the first edge at which the same
credit can be used again.

====  =============================================================
Edge  Event
====  =============================================================
k     crossbar output register loads a beat for target t
k+1   feed receiver register in the partition
k+2   landing buffer entry written
k+3   entry leaves for the port FIFO, feed_credit pulse registered
k+4   crossbar counter of target t incremented
k+5   next beat for target t loaded on that credit
====  =============================================================

The loop is 5 cycles, so a port needs 5 credits for one beat per cycle.
``PORT_LANDING_DEPTH`` is 6, one more than the loop.  A bank writes one
128-bit line per cycle, so a bank fill runs at half a beat per cycle, and a
bank credit is returned only when both lines of its beat are written.  The
bank loop is then 6 cycles at half rate, which needs 3 credits against a
``BANK_LANDING_DEPTH`` of 4.  The rate of a top-fed stream therefore depends
on the landing depth and not on ``PORT_FIFO_DEPTH``.

The drain credit loop is traced in the table below in the same way.

====  =============================================================
Edge  Event
====  =============================================================
k     drain sender register loads a beat
k+1   arm receive register in the top
k+2   beat leaves the drain receiver, drain_credit pulse registered
k+3   drain credit counter in the partition incremented
k+4   next beat loaded on that credit
====  =============================================================

The loop is 4 cycles, so a drain at one beat per cycle needs 4 credits.  With
the 2 credits of ``DRAIN_CREDITS`` an output port drains half a beat per
cycle.  That still matches AXI4's 128 bits per cycle for a MEM_WRITE stream,
but it holds a recurrence stream to half rate.  This is open as row D1 of
*Auger-VPI design review*.

2.5 Recurrence engine
---------------------

The recurrence buffer is four 128x64 macros side by side, 256 bits by 128
entries, with one write and one read per cycle.  Each output port has a
share of 32 entries.  The round trip, from a beat accepted at a fabric output
port to the same data valid at a fabric input port, must not exceed 10 cycles
without contention, because the fabric's compiler schedules against that
figure.  The stages of both paths are listed in the table below, by the edge
at which each register loads.  The output port, drain sender, feed receiver,
landing buffer and input port are in the partition, and the rest are in the
top at the bend.

=====  ================================  ================================
Edge   Bypass path                       Path through the macro
=====  ================================  ================================
0      output port register              output port register
1      drain sender register             drain sender register
2      arm receive register              arm receive register
3      bypass register                   macro write
4      crossbar output register          macro read
5      feed receiver register            read-data register
6      landing buffer, port FIFO         crossbar output register
7      input port output register        feed receiver register
8      valid at the fabric pin           landing buffer, port FIFO
9                                        input port output register
10                                       valid at the fabric pin
=====  ================================  ================================

The bypass gives 8 cycles and the macro 10.  In the partition a feed beat
registered at edge N is valid at ``fabric_in*_valid`` in cycle N+3 when the
port is empty.  A vector accepted at the fabric output port at edge 0 is on
``drain_valid`` from edge 1.

A beat takes the bypass only when its stream's queue is empty and no read of
that stream is in the macro's read or read-data stage.  The queue count falls
when data leaves the read-data register, and the read-data register wins over
the bypass at the crossbar, so beats keep their order.  An output port
carries one stream at a time.  When the single write port is contested, it
goes first to streams whose input port has credit.  A beat that loses waits
in its arm receive register and stalls only its stream.

2.6 Memory stream engine
------------------------

The memory stream engine has four slots, and slot s uses AXI ID s on both
read and write channels.  Its memory buffer is two 128x64 macros side by side
(128 bits by 128 entries, one write and one read per cycle), divided into 8
blocks of 16 entries.  The buffer holds read responses and write data alike.
A burst is at most 16 beats and reserves one block.  Starts are 256-byte
aligned and a burst is at most 256 bytes, so no burst crosses a 4 KB boundary.

A read slot reserves a block when it issues the AR.  R data of ID s goes to
the oldest block of slot s that is still filling, because R data of one ID
arrives in order while different IDs may interleave.  Each read slot reads
its blocks out in order and pairs two entries into one 256-bit feed beat, with
``half`` set for a lone last entry and ``last`` on the final beat.  Read-out
picks round robin among slots that have a beat ready and a credit for its
target, so a stalled target stalls only its stream.  ``axi_rready`` is low
in any cycle in which R data cannot be written.

A write slot reserves a block, stages drain beats into it (two entries per
beat) until the burst's data is complete, and only then issues the AW and
streams W from the block.  W therefore never waits on the fabric, and the
burst length does not depend on ``PORT_FIFO_DEPTH``.  A block is freed when
its last entry has been read out, to the feed or to W.  ``write_done`` pulses
when the B responses of all bursts of a write stream are in.  The write port
is shared by R data and staging, the read port by read-out and W, both round
robin.

A slot may reserve a new block only if at least one free block remains after
it for every other slot that holds none, active or idle.  A lone stream can
then hold 5 blocks (80 entries), and a stream dispatched later always finds a
block.  A block's turnaround is the L2 latency L plus 18 cycles for the AR,
the 16 R beats and the last read-out, so a slot holding b blocks sustains
``min(1, 16 b / (L + 18))`` R beats per cycle.  The figures for the required
latencies are given in the table below.

=========  ===========  =============  ==================================
Latency L  Turnaround   One block      Five blocks (lone stream)
=========  ===========  =============  ==================================
20         38 cycles    0.42 beats     1.0 beats (AXI4-limited, 2.1)
60         78 cycles    0.21 beats     1.0 beats (AXI4-limited, 1.03)
=========  ===========  =============  ==================================

A lone memory stream must reach at least 0.9 R beats per cycle at 20 and at 60
cycles of L2 latency.  At 60 cycles this holds for a turnaround of up to 88
cycles, which leaves 10 cycles for arbitration.  A lone write stream stages a
block at 128 bits per cycle while W drains the previous one, so it must reach
at least 0.9 W beats per cycle, whatever ``PORT_FIFO_DEPTH`` is.

2.7 Dispatch
------------

The dispatcher keeps order per resource and lets a descriptor pass older ones
that wait for other resources, as *Auger-VPI interface*, section 4.4 states.
It turns each register-port descriptor into the partition descriptors and
engine starts listed in the table below.

==========  ==================================================  ======================
Kind        Partition descriptors                               Top engine
==========  ==================================================  ======================
SPAD_READ   SPAD_READ to partition k/2                          none
SPAD_FILL   SPAD_FILL to partition p                            none
MEM_READ    PORT_FEED to partition k/2, or BANK_FEED to         memory read slot
            partition bank/2
MEM_WRITE   OUT_DRAIN to partition p, ceil(length x rows / 2)   memory write slot
            beats
RECUR       OUT_DRAIN to partition p, length x rows beats,      recurrence share of p
            and PORT_FEED or BANK_FEED to the destination
==========  ==================================================  ======================

CMD_DONE counts ``status_port_done``, ``status_fill_done``, ``write_done`` and
illegal descriptors.  ``status_out_done`` does not count, because the
destination of the same descriptor completes later.

3. Clocks, modes and resets
===========================

3.1 Clocks
----------

The clocks are listed in the table below.  SDC clock names equal the port
names.

======================  ===========================  ======================  ================================================
Clock                   Source                       Period                  Domain
======================  ===========================  ======================  ================================================
clk_core                port                         0.889 ns                stream logic, AXI4, fabric ports, memory BIST
clk_reg                 port                         4.0 ns, asynchronous    register port, write side of the crossing
clk_test                port                         1.25 ns                 phase generator, capture pulse
clk_shift0 to 3         clock gates on clk_test      5.0 ns, rising 1.25 ns  shift phase of partition p and top group p
                                                     apart
======================  ===========================  ======================  ================================================

The partition has two clock ports.  ``clk_shift`` of partition p is driven by
the top's clk_shift{p}, and a clock mux inside selects it when ``test_mode``
is 1.  In the partition's constraints ``clk_shift`` is a 5.0 ns clock in
shift mode and carries clk_test (1.25 ns) in capture mode.  In the top each
phase group has a clock mux.  Group 0 holds the memory stream engine, group 1
the recurrence engine, group 2 the crossbar and drain receivers, and group 3
the dispatcher, BIST master and read side of the crossing.  The clk_reg
domain is muxed onto clk_shift3.

3.2 Modes
---------

The three modes are set by two inputs, as the table below shows.
``scan_enable`` changes only while clk_test is stopped.

=========  =========  ===========  ======================================================
Mode       test_mode  scan_enable  Clocks that run
=========  =========  ===========  ======================================================
func       0          0            clk_core, clk_reg (memory BIST included)
shift      1          1            clk_test into the phase generator, clk_shift0 to 3
capture    1          0            clk_test on all four phases at once, one pulse
=========  =========  ===========  ======================================================

3.3 Resets
----------

``rst_core_n`` and ``rst_reg_n`` are asserted asynchronously and
synchronized into both clock domains.  All other flops have a synchronous
reset, because no ASAP7 scan flop has an asynchronous one.  Each
synchronizer (``vpi_reset_sync``) has two flops with asynchronous clear
followed by two plain flops, so that assertion as well as release reaches the
logic on a clock edge.  The copies of the two resets are listed in the table
below.

==========  ========  ===========================================  ==================================================
Reset       Domain    After the synchronizer                       Clears
==========  ========  ===========================================  ==================================================
rst_core_n  clk_core  2 pipeline flops in the top, 1 in each       partitions, engines, dispatcher and queue, read
                      partition (depth 3), top logic tapped at 3   side of the crossing, core counters and flags
rst_core_n  clk_reg   none                                         write side of the crossing, clk_reg copy of the
                                                                   core-ready flag
rst_reg_n   clk_reg   none                                         register port, write side of the crossing
rst_reg_n   clk_core  any depth d, of which d = 0 is the worst     read side of the crossing, undispatched
                      case for the minimum length                  descriptors
==========  ========  ===========================================  ==================================================

The partitions and the top's core logic therefore enter and leave reset on the
same edge.  Core registers are acknowledged only after the core-ready flag
(STATUS bit 0) has passed two clk_reg flops.

A synchronizer output asserts by the third edge after its reset input falls,
since the first plain flop may resolve late.  Logic that sits d pipeline
stages after the synchronizer is cleared by edge 4 + d.  On release the output
falls after at least four edges, so that logic first runs on edge 5 + d, which
can come as early as 4 + d periods after the release.  A reset of length T is
safe when each side of the command crossing is cleared before the other side
leaves reset, because a side that ran first would see the other's old pointer.
The worst case of each reset is worked out in the table below.

==========  ======================================  =============================================  ============
Reset       Side cleared last                       Other side out of reset, earliest              Needs
==========  ======================================  =============================================  ============
rst_core_n  clk_reg side by edge 4, 4 x 4.0 =       core side (d = 3), T + 7 x 0.889 = T + 6.2 ns  T > 9.8 ns
            16.0 ns
rst_reg_n   clk_reg side by edge 4, 16.0 ns         core side (d = 0), T + 4 x 0.889 = T + 3.6 ns  T > 12.4 ns
==========  ======================================  =============================================  ============

The opposite orders need nothing, because the core side is cleared by
6.2 ns and the clk_reg side cannot run before T + 16 ns.  The derived minimum
is therefore 12.5 ns for either reset with both clocks running.  The 32 ns
(8 clk_reg cycles, 36 clk_core cycles) of *Auger-VPI interface*, section 6 is
confirmed as the specified minimum.  It covers the derived bound with 19.5 ns
to spare, which leaves room for a late-resolving release flop in each
synchronizer and for further pipeline stages without a change to the
contract.  The testbench applies resets at 32 ns.

4. Memories
===========

The 14 macros are listed in the table below.  Each sits behind a wrapper that
also holds its memory BIST.  All macros have their pins on the west edge, on
M4. The power figures are estimates from abstract models.

===================  ==================  =====  ============  =====  ============  ==================  =============
Macro                Kit cell            Ports  Size (um)     Count  Level         Placement           Power, access
                                                                                                       / shift (mW)
===================  ==================  =====  ============  =====  ============  ==================  =============
scratchpad bank      fakeram_256x128     1RW    16.72 x 84.0  8      2 per         pins facing the     3.0 / 0.1
                                                                     partition     bank strip
memory buffer        fakeregfile_128x64  1R1W   8.36 x 33.6   2      top           outer corner, next  1.6 / 0.1
                                                                                   to the AXI4 logic
recurrence buffer    fakeregfile_128x64  1R1W   8.36 x 33.6   4      top           inner corner, next  1.6 / 0.1
                                                                                   to the crossbar
===================  ==================  =====  ============  =====  ============  ==================  =============

The kit gives both cells a typical view only (0.7 V, 25 C), with a
clock-to-output of 218 ps and 50 ps of setup and hold.  Their timing arcs are
derated by 10% in the pessimistic direction at both corners, which makes the
clock-to-output 240 ps at SS.  Timing figures that rest on these views are
estimates.  The kit's simulation models are not used, because the 1R1W model
is wrong.  The project writes its own models of both cells from their LEF and
Liberty pins, with the read data registered on the clock edge.

Memory BIST covers all 14 macros at clk_core.  Its data backgrounds come from
a reseedable 32-bit LFSR (x^32 + x^22 + x^2 + x + 1, seed 0 taken as 1),
after the generator of *Design of a Power-Aware Reconfigurable and
Parameterizable Pseudorandom Pattern Generator for BIST-Based Applications*,
section 3.  Each macro gets a write pass, a reseed and a read-and-compare
pass, and then the same with inverted data.  BIST is started and read through
the register port, as *Auger-VPI interface*, sections 3 and 3.2 describe.

5. Test
=======

5.1 Scan structure
------------------

Scan uses mux-D scan flops, swapped in after the floorplan and stitched by
location after the first global placement.  Each partition has 8 chains on the
partition's phase, on ``scan_in[7:0]`` and ``scan_out[7:0]``.  The top's
registers are divided into four phase groups by location, and each group's
chains shift on its phase.  Chains 8p to 8p+7 of the top run through partition
p, and chains 32 and up belong to the top.  The macros, the phase generator
and the reset synchronizers are not scanned, and no chain ends on the first
flop of a synchronizer.

5.2 Phase generator
-------------------

The phase generator is a 2-bit counter on clk_test with a decoder and four
clock gates, so every state is legal.  In shift mode decoder output g enables
gate g for one clk_test cycle in four, and clk_shift{g} pulses at 200 MHz.
With clk_test at 50% duty each pulse is 0.625 ns wide.  While ``scan_enable``
is low the counter is loaded with the state that selects phase 0 next and all
four gates are enabled.  The capture pulse therefore reaches all phases at
once, and the shift that follows runs in the order 0, 1, 2, 3 from any
power-up state.  One shift frame is four clk_test cycles (5 ns), in which
phase g rises at 1.25 g ns and each chain moves by one flop.

5.3 Lockup latches
------------------

A chain that passes from a flop on phase a to a flop on phase b needs the
destination to take, in each frame, the value the source held before the
source edge of that frame.  A crossing from phase 3 to phase 0 counts as a
crossing to an earlier phase, because phase 0 shifts first after capture.

For a crossing to a later phase (b > a) the destination edge comes 1.25 to
3.75 ns after the source edge.  Without a latch the destination would take the
value the source has just received, and the source's captured bit would never
be unloaded.  A latch that is transparent while clk_shift{b} is high opens at
the destination's edge, after the destination has sampled, and closes
0.625 ns later holding the source's new value until the next frame.  A latch
on the source phase cannot work here, because both of its windows pass the
source's new value before t_b.  The capture pulse opens the latch together
with the flops, so the latch takes the source's captured value and presents
it at the destination's first shift edge.

For a crossing to an earlier phase (b < a) the destination samples before
the source moves, and the chain works without a latch, with 1.25 to 3.75 ns
of setup and of hold.  A latch there must not hold across the destination's
edge.  A latch that is transparent while clk_shift{b} is high delays each
bit by one more frame and unloads the captured bit twice.  A latch that is
transparent while clk_shift{a} is low is closed during the capture pulse,
opens 0.625 ns later with the captured value, and keeps hold margin against
the source.

The four possible latches are compared in the table below.

==============  ============  =================================  =================================
Latch clock     Transparent   Crossing to a later phase          Crossing to an earlier phase
==============  ============  =================================  =================================
clk_shift{b}    high          safe                               fails, one frame late
clk_shift{b}    low           fails, captured bit lost           safe
clk_shift{a}    high          fails, captured bit lost           safe
clk_shift{a}    low           fails, captured bit lost           safe
==============  ============  =================================  =================================

A crossing to a later phase gets a high-transparent latch (DHLx1) on the
destination's phase, and a crossing to an earlier phase gets a
low-transparent latch (DLLx1) on the source's phase.  In the first case the
destination's hold is a zero-cycle check against the latch opening on the
same edge, as between two flops on one clock, and the latch closes at least
0.625 ns before the source launches again.

5.4 Chains
----------

The chain lengths follow from the flop counts, which are estimated in the
table below from the storage of the units until the first synthesis.

======================================================  ================
Partition storage                                       Flops (estimate)
======================================================  ================
feed register (valid, tag, data)                        261
port landing buffers, 2 x 6 x 258                       3,096
bank landing buffers, 2 x 4 x 258                       2,064
input port FIFOs, 2 x 4 x 256                           2,048
input port packers and output registers, 2 x 513        1,026
output port register and FIFO, 257 + 4 x 256            1,281
drain sender register                                   258
bank strip, stream slots, descriptor, BIST              1,040
total                                                   11,074
======================================================  ================

A partition chain is thus about 11,074 / 8 = 1,384 flops long.  The top's
estimate by phase group is given in the table below, with the number of
chains that brings each group nearest that length.

=====  ====================================================  ================  ======  ======
Group  Units                                                 Flops (estimate)  Chains  Length
=====  ====================================================  ================  ======  ======
0      memory stream engine, BIST of its two macros          1,780             1       1,780
1      recurrence engine, BIST of its four macros            940               1       940
2      crossbar, four drain receivers                        4,192             3       1,397
3      dispatcher, BIST master, crossing, register port      2,530             2       1,265
=====  ====================================================  ================  ======  ======

Each chain in a phase group should have the partition chain's length to
within one flop.  That is possible only when the top's total is within N flops
of N x 1,384 for its N chains.  The estimated 9,442 flops come nearest with 7
chains of about 1,349, once the group borders are drawn by location to hold
2, 2, 2 and 1 chains.  *Auger-VPI interface*, section 2.1 provides 8 top
chains (two per phase), which gives about 1,180 flops each.  The count and
the ports are settled from the synthesized flop counts, and row D3 of
*Auger-VPI design review* tracks the spread.

6. Floorplan
============

6.1 Top outline
---------------

The top is an L whose bend lies at its south-west corner, with the fabric to
the north-east.  The south arm runs east and holds u_partition0 then
u_partition1.  The west arm runs north and holds u_partition2 then
u_partition3.  The top's logic and its six macros sit in the bend, with the
memory buffer and the AXI4 logic at the outer corner and the crossbar and the
recurrence buffer at the inner corner.  AXI4, the register port, clocks,
resets and scan pins lie on the outer edge at the bend.  Channels between
partitions, and between the bend and the near partitions, are at most 12 um
wide.  The fabric's corner of the bounding box holds no cells, rows or wires.

A band of five rows (1.35 um) runs along each fabric edge of the top and
holds one port buffer for each of the 774 fabric pins of the partition
behind it, in the pin order of section 6.4.  The 3,096 buffers count in the
top's 16,000 cells.  At 0.27 um per buffer (BUFx2) an edge needs 209 um of
row, which is 34% of the 622 um that five rows along a 124.47 um edge give.

The outline that follows from the partition sizes of section 6.2, the
corridor of section 6.5 and 12 um channels is estimated in the table below.

===========================  =====================================================  ================
Dimension                    Derivation                                             Estimate (um)
===========================  =====================================================  ================
south arm depth              corridor 53 + partition 120.42 + band 1.35             174.77
west arm depth               partition 120.42 + band 1.35                           121.77
bend                         west arm depth x south arm depth                       121.77 x 174.77
bounding box, east-west      121.77 + 12 + 124.47 + 12 + 124.47                     394.71
bounding box, north-south    174.77 + 12 + 124.47 + 12 + 124.47                     447.71
===========================  =====================================================  ================

The bend offers 21,282 um2.  The top's cells outside the bands (about
3,720 um2 of cell area, with the flop count of section 5.4) and its six
macros with halos (5,181 um2) need about 11,400 um2 at 60% utilization, a
little over half of the bend.

6.2 Partition outlines
----------------------

The outline of each variant is derived in the table below from the planned
26,000 cells at 54% utilization, with the kit's cell areas.  Flops are taken
as the scan flop SDFHx1 (1.35 x 0.27 um = 0.3645 um2).  The other cells are
taken at an average width of 0.30 um (0.081 um2), a mix of simple gates, AO22
and buffers.  Each bank keeps a 5.5 um halo on all four sides.  These figures
are the estimate before the first synthesis, and the synthesized figures will
replace them.

=================================  ==================================  ==================================
Item                               vpi_partition_north                 vpi_partition_east
=================================  ==================================  ==================================
cells                              26,000 (11,074 flops)               26,000 (11,074 flops)
cell area                          11,074 x 0.3645 + 14,926 x 0.081    same
                                   = 5,246 um2
cell region at 54%                 5,246 / 0.54 = 9,714 um2            same
macro area                         2 x 16.72 x 84.0 = 2,809 um2        same
macro area with halos              2 x 27.72 x 95.0 = 5,267 um2        same
core area                          9,714 + 5,267 = 14,981 um2          same
width x height                     124.47 x 120.42 um                  120.42 x 124.47 um
utilization of the outline         5,246 / (14,989 - 5,267) = 54.0%    same
=================================  ==================================  ==================================

Both variants have the same area and a 124.47 um fabric edge (461 rows).  The
north variant's fabric edge is its width and the east variant's is its height.
The banks stand upright in both, so each variant holds a 95 um bank column
with 25 to 29 um left for the logic bands above and below it.  The banks face
their pins toward the bank strip, the fabric-port logic lies along the fabric
edge, and the feed receiver, drain sender, descriptor, BIST and scan logic lie
along the top-facing edge.  Region density must stay at or below 60% after
global placement.

6.3 Pin edges
-------------

The pin edges of the two variants are listed in the table below.  All 652
top-facing pins of the north variant lie on its south edge, which is the
arm's outer edge where the corridor runs.

===================  ===============================  =========================================
Variant              Fabric pins                      Top-facing pins (feed, drain, desc,
                                                      status, BIST, clocks, reset, test, scan)
===================  ===============================  =========================================
vpi_partition_north  north edge, from the west end    south edge, western half (62.2 um)
vpi_partition_east   east edge, from the south end    south edge, toward the bend
===================  ===============================  =========================================

The 652 pins need half of the 1,296 M5 tracks along a 62.2 um half edge.

6.4 Fabric pin order
--------------------

Along each partition's fabric edge the pins run in the order given in the
table below, starting at the end nearer the bend.  The top's fabric pins
follow the same order on the inner edge of the L facing partition p, under
the top's names.

========  ===========================================  =====================================
Position  Partition pin                                Top pin (partition p)
========  ===========================================  =====================================
1         fabric_in0_valid                             fabric_in{2p}_valid
2         fabric_in0_ready                             fabric_in{2p}_ready
3-258     fabric_in0_data[0] to [255]                  fabric_in{2p}_data[0] to [255]
259       fabric_out_valid                             fabric_out{p}_valid
260       fabric_out_ready                             fabric_out{p}_ready
261-516   fabric_out_data[0] to [255]                  fabric_out{p}_data[0] to [255]
517       fabric_in1_valid                             fabric_in{2p+1}_valid
518       fabric_in1_ready                             fabric_in{2p+1}_ready
519-774   fabric_in1_data[0] to [255]                  fabric_in{2p+1}_data[0] to [255]
========  ===========================================  =====================================

The order holds for the partitions as placed in ``vpi_top``, which is without
mirroring.

6.5 South-arm corridor
----------------------

ASAP7's M7 runs north to south only, so the top cannot route east over a
partition.  The south arm's buses therefore run in a corridor along the arm's
outer edge, beneath the two partitions.  Its wire list is the top-facing
ports of *Auger-VPI interface*, section 7, counted in the table below.

==========================  =================================================  =====
Group                       Ports                                              Wires
==========================  =================================================  =====
clocks, reset, test, scan   clk_core, clk_shift, rst_core_n, test_mode,        21
                            scan_enable, scan_in[7:0], scan_out[7:0]
feed                        feed_valid, feed_tag[3:0], feed_data[255:0],       265
                            feed_credit[3:0]
drain                       drain_valid, drain_last, drain_data[255:0],        259
                            drain_credit
descriptors and status      desc_valid, desc_ready, desc_data[63:0],           71
                            status_port_done[1:0], status_fill_done[1:0],
                            status_out_done
memory BIST                 bist_start, bist_seed[31:0], bist_done,            36
                            bist_fail[1:0]
total                                                                          652
==========================  =================================================  =====

The corridor runs east-west on M4 (0.048 um pitch) and M6 (0.064 um pitch),
which give 1/0.048 + 1/0.064 = 36.46 tracks per um of width.  The top has no
M4 or M6 straps there, and the wires may use at most 68% of the tracks.  East
of the near partition's pin segment the corridor carries the far partition's
652 wires.  Because the near partition's pins also lie on its south edge, its
652 wires join them between its pin segment and the bend.  The widths that
follow are given in the table below.

===========================================  =====  =========================  ============
Cross-section                                Wires  Tracks at 68%              Width (um)
===========================================  =====  =========================  ============
east of the near partition's pin segment     652    652 / 0.68 = 959           26.3
from that segment to the bend                1,304  1,304 / 0.68 = 1,918       52.6
===========================================  =====  =========================  ============

The corridor is 53 um wide along the whole arm, which keeps the L's outer
edge straight.  It also holds the repeaters of the far partition's buses.

The track count at each turn is given in the table below.  No bus turns into
the channel between the partitions or between the bend and u_partition0.

====================================  ===================================  ============================  ======
Turn                                  Resource                             Tracks                        Use
====================================  ===================================  ============================  ======
u_partition1 pins down into the       M5 along the 62.2 um pin segment     1,296                         50%
corridor
u_partition0 pins down into the       M5 along the 62.2 um pin segment     1,296                         50%
corridor
corridor into the bend                M4 and M6 across 53 um               1,932                         67%
====================================  ===================================  ============================  ======

6.6 West arm
------------

In the west arm the top-facing pins of u_partition2 face the bend across the
12 um channel, and its buses drop straight into the bend.  The far
partition's 652 wires run on M7 over u_partition2, which routes only to M6.
The 120.42 um width of the east variant holds 1,881 M7 tracks, so the buses
use 35% of them before the top's M7 straps.  The pins of u_partition3 sit
under the M7 tracks they use, so they rise through the channel between the
partitions without a turn.

6.7 Power grid
--------------

The power grid layers are listed in the table below.

==========  ========  ====================================================
Level       Layers    Use
==========  ========  ====================================================
partition   M1        rails along the rows
partition   M5, M6    straps, with the supply pins on M6
top         M1        rails along the top's rows
top         M7        straps that reach the partitions' M6 pins
top         M8, M9    meshes over the whole L, fed from bumps at 50 um pitch
==========  ========  ====================================================

Static IR drop is at most 3% per rail at 1.25 times the power of each
workload.  Static drop scales with current, so the limit at the workload's
power is 3% / 1.25 = 2.4%.  Because the drops of the two levels add, the
2.4% is shared as 1.8% for the top (bumps to the partitions' M6 pins, and the
top's cells) and 0.6% inside a partition (M6 pins to the cells).  The two
workloads are all ports streaming with recurrence active, and all chains
shifting random data with the SRAMs idle.  Their SRAM power is estimated at
no more than 8 x 3.0 + 6 x 1.6 = 33.6 mW and at 14 x 0.1 = 1.4 mW.

7. Budgets
==========

7.1 Top ports
-------------

The port budgets at ``vpi_top``'s pins are given in the table below, as
external delays against the mean clock arrival at the port registers.

==============  ==================  =====================  ======================
Ports           Prefix              Clock                  Input and output delay
==============  ==================  =====================  ======================
fabric          fabric\_            clk_core               355 ps
AXI4            axi\_               clk_core               490 ps
register port   reg\_               clk_reg                1.8 ns
scan            scan_in, scan_out   the chain's clk_shift  2.25 ns
==============  ==================  =====================  ======================

7.2 Partition ports
-------------------

The partition's fabric ports sit behind the top's port buffer.  That buffer
takes 26 to 35 ps at SS, and the wire from the band to the partition pin
takes about 10 ps more with its slew, so the partition's fabric budget is
355 + 35 + 10 = 400 ps.

The partition's top-facing ports are registered on its side (feed receiver,
drain sender, descriptor and status registers), and the top's arm wire uses
most of the cycle.  The farthest pin is at the east end of u_partition1's
pin segment, 222 um east and 112 um south of the crossbar, which makes 335 um
of Manhattan wire.  A repeated M4 wire with BUFx6f every 140 um takes
0.72 ps per um at SS (73 ps buffer and 28 ps wire per segment, from the
kit's SS Liberty and the platform's M4 resistance and capacitance).  The
top's side of the path is then a register's clock-to-output of 102 ps plus
335 x 0.72 = 241 ps of wire, 343 ps in all.  The top-facing ports get 550 ps,
which leaves the top 207 ps for detours and congestion and leaves the
partition 889 - 25 - 550 = 314 ps from pin to register, against about 100 ps
needed.  The west arm's farthest pin is 270 um away, on M7, and is covered by
the same figure.  The scan ports add about 400 um of wire from the outer
corner of the bend (0.29 ns) to the top's 2.25 ns, which rounds to 2.6 ns.
The partition budgets are listed in the table below.

=================================================  ==========  ==================
Ports                                              Clock       Input and output
                                                               delay
=================================================  ==========  ==================
fabric_in0\_, fabric_in1\_, fabric_out\_           clk_core    400 ps
feed\_, drain\_, desc\_, status\_, bist\_          clk_core    550 ps
scan_in, scan_out                                  clk_shift   2.6 ns
=================================================  ==========  ==================

In capture mode the same delays apply against clk_test.

7.3 Other targets
-----------------

The remaining targets are listed in the table below.

=========================================  ==========================================================
Target                                     Value
=========================================  ==========================================================
setup and hold                             all three modes, SS and FF corners
clock uncertainty                          25 ps setup, 8 ps hold, all clocks
on-chip variation                          5% early and late on cells and nets
SLVT cells                                 at most 32% of all cells
static IR drop at workload power           1.8% top, 0.6% partition (section 6.7)
shift arrival windows                      adjacent phase groups at least 0.9 ns apart, SS and FF
scratchpad throughput                      at least 512 bits per cycle at the eight input ports
recurrence round trip                      at most 10 cycles without contention
memory read stream, alone                  at least 0.9 R beats per cycle at 20 and 60 cycles of L2
                                           latency
memory write stream, alone                 at least 0.9 W beats per cycle
reset length                               32 ns (*Auger-VPI interface*, section 6)
=========================================  ==========================================================

With the 1.25 ns phase spacing, the 0.9 ns separation leaves 0.35 ns for the
combined spread of two adjacent phase trees at each corner.

8. Verification
===============

8.1 Reference model and protocol models
---------------------------------------

A Python reference model of the descriptors, streams, element packing, bank
contents and register counters comes before the RTL.  It is transaction-level
and untimed, and it generates the test cases in ``tests/cases/``.

The ordering rules of the memory stream engine are a main job of the block,
so two Murphi models check them before the engine's RTL is relied on.  The
first covers AXI4 messages between the engine and L2 at the smallest size at
which requests collide, with an in-order W channel and a source that can
stall, and treats a message that a state does not expect as an error.  The
second follows the memory-buffer reservation pipeline cycle by cycle, with
its tables, the starvation rule, write staging and W order, and only the
stalls and bypasses stated in section 2.6.  Both check block ownership, data,
order and deadlock, and each must finish in under five minutes.  Their
results and each counterexample's test are tracked in *Auger-VPI design
review*.

8.2 Testbench runs
------------------

The self-checking testbench is written from this specification apart from
the RTL.  It drives only ``vpi_top``'s ports and runs in Verilator for
sign-off, in at most twelve runs that take under 40 s together.  The same
bench runs in a four-state simulator and on netlists.  The runs are listed in
the table below.

============  ===================================================================================
Run           Checks
============  ===================================================================================
workload      all four partitions stream from their scratchpads with at least two bank swaps
              each inside the window and the fabric always ready, print
              ``FIGURE fabric_bits_per_cycle N`` and give the activity for power
recurrence    round trip, order at the bypass (R3), write-port priority (R4)
memory        AXI4 protocol checker, stalled write stream (R2), rates at 20 and 60 cycles
              (R5), later stream not starved (S1), passing a busy port (S4), write rate (S6)
reset_core    rst_core_n alone in mid-traffic, with the L2 model reset with it (L2, L5)
reset_reg     rst_reg_n alone at every crossing pointer value (L3)
reset_both    both resets from a random start state and in each cycle of a crossing transfer
bist          memory BIST passes on all 14 macros, register behaviour during BIST
shift_power   test mode with random scan data and idle SRAMs, the activity for shift power
cases         model-generated cases from ``tests/cases/``
registers     all registers, illegal descriptors, unmapped addresses, full queue
random        random legal descriptors against a scoreboard
============  ===================================================================================

Each reset run also makes an access in the first cycle after the reset
ends, and asserts that no port handshakes while the logic behind it is in
reset.

8.3 What runs where
-------------------

The checks and where they run are listed in the table below.

==================================================================  ==========================
Check                                                               Where
==================================================================  ==========================
``signoff run --only lock,design,bench`` on each level, mutants     CI, every landing
once the bench passes, coverage from RTL freeze
pytest of the reference model and of the floorplan check            CI
flow through global placement of vpi_partition_north, failing on    CI
an unconstrained endpoint, an unmatched constraint, an illegal
macro or an unconnected supply
equivalence of that netlist to the RTL                              CI
``signoff run --early`` on each level                               CI
floorplan and scan check of the placed design against section 6     CI
and section 5 (utilization, keep-outs, pin sides, macro
orientation, chains, routing layers)
Murphi models (``make model``)                                      outside CI
full rebuild to GDS and sign-off of all levels (``make signoff``)   outside CI
scan shift simulation through all chains on the netlist             outside CI
four-state simulation, no control output unknown after reset        outside CI
flat timing across the hierarchy at SS and FF                       outside CI
==================================================================  ==========================

None of these has run on the design yet.  Results are recorded in the run
table and in *Auger-VPI design review*.
