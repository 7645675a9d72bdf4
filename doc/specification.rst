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
holds 14 SRAM macros and four instances of one partition under a shared top
level.  Scan shift is staggered over four phases because the package cannot
carry the current of a full-chip shift.

1.1 Levels
----------

The design is signed off at the three levels listed in the table below.  The
partition RTL (``vpi_partition``) is hardened twice because the two arms of
the top meet the fabric on perpendicular edges, and the kit fixes the
direction of fins and gates.  A hardened block may be mirrored (MX, MY) but is
never rotated.  Each variant is a port-for-port wrapper around
``vpi_partition`` with no logic, so both variants share one netlist.

===================  ==========================  ===========  ============  ========================  ========
Level                Instances                   Fabric edge  Top-facing    Macros                    Routing
                                                              edge
===================  ==========================  ===========  ============  ========================  ========
vpi_top              1                           inner edges  n/a           6 x fakeregfile_128x64    M1 to M7
                                                 of the L
vpi_partition_north  u_partition0 (near),        north        south         2 x fakeram_256x128       M1 to M6
                     u_partition1 (far)
vpi_partition_east   u_partition2 (near),        east         south         2 x fakeram_256x128       M1 to M6
                     u_partition3 (far)
===================  ==========================  ===========  ============  ========================  ========

The near partition of each arm is the one next to the bend.

1.2 Size
--------

The plan's estimate, its correction, the synthesized netlist and the placed
cells of each level are given in the table below.  Placed cells are the
standard cells of the final netlist without the macros, partitions, taps,
endcaps, fillers and decaps.  The synthesized and placed counts of every
level come from its netlist and layout in the release run at commit
``d1ca842`` (``make census``).

===================  ========  =========  ===========  ======  =======
Level                Plan      Corrected  Synthesized  Flops   Placed
===================  ========  =========  ===========  ======  =======
vpi_partition_north  26,000    26,000     25,507       10,567  35,159
vpi_partition_east   26,000    26,000     25,507       10,567  35,155
vpi_top, own cells   16,000    41,000     40,732       14,494  71,785
whole block          120,000   145,000    142,760              212,413
===================  ========  =========  ===========  ======  =======

The first synthesis of a partition loaded every storage entry through a
load-enable mux and gave 39,994 cells.  Each landing buffer, FIFO entry and
wide data register now loads through a clock gate of its own, which gave
27,398 cells with ``PORT_FIFO_DEPTH`` (package ``vpi_pkg``) at its planned
value of 4.  The design is built at the lowest accepted depth of 2, which
removes two entries from each of the three FIFOs of a partition, about 1,540
flops, and gave 24,643 synthesized cells at commit 9774579.  The input ports'
FIFOs were later made one entry deeper in place of their output registers
(section 2.3), which adds one flop per port and leaves the count of clock
gates as it was.  In the release run a partition synthesizes to 25,507
cells.  The depth sets how much back-pressure a stream absorbs, and sections
2.4 and 2.6 show that no sustained rate depends on it.

The plan gave the top's own logic 16,000 cells, of which 3,096 were the
fabric port buffers of its bands (section 6.1).  At the RTL freeze (commit
fb824e4) the top synthesizes to 40,453 cells, and its estimate is corrected
to about 41,000.  Its 14,491 flops alone come close to the first estimate,
and 8,096 of them are bits of registers 128 bits wide or wider.  The release
run synthesizes the top to 40,732 cells with 14,494 flops.
The units of the top, synthesized once with their hierarchy kept (41,611
cells in all), are listed in the table below.

===========================  ======  =====  ==========================================
Unit                         Cells   Flops  Registers that set the size
===========================  ======  =====  ==========================================
memory stream engine         12,013  3,733  128-bit AXI4 data, four slots, memory
                                            buffer control
dispatcher                   6,669   2,025  8-entry queue of descriptors
recurrence engine            5,904   1,790  256-bit bypass and read-data registers,
                                            write-port arbitration
crossbar                     5,838   1,108  four 256-bit feed output registers and
                                            their source muxes, 16 credit counters
drain receivers, 4 x         7,431   4,152  256-bit drain entries of each partition
command crossing             1,574   992    8 descriptors
register port                907     316
descriptor decode            666     209
BIST master, done counter,   609     166
status, resets, phase
generator and glue
===========================  ======  =====  ==========================================

The memory stream engine alone is about the size that the plan gave all of
the top's logic, and the crossbar, the recurrence engine and the four drain
receivers each register 256-bit beats.

The placed cells of each level in the release run are listed by kind in the
table below, with their area in um2 from the cells' LEF sizes.  Each
instance is classed by the name that synthesis or the flow step that added
it gives, and by whether the synthesized netlist holds it
(``scripts/cell_census.py``, which fails on an instance in no kind or in
two).

=================  ===============  ===============  ================
Kind               North            East             Top
                   cells (um2)      cells (um2)      cells (um2)
=================  ===============  ===============  ================
synthesized logic  14,488 (1,643)   14,383 (1,631)   25,985 (2,780)
scan flops         10,567 (3,853)   10,567 (3,853)   14,476 (5,277)
tie cells          1 (0)            1 (0)            458 (20)
port buffers       1,415 (110)      1,401 (110)      4,149 (304)
clock tree         722 (177)        629 (146)        883 (154)
delay strings      0                0                85 (9)
lockup latches     0                0                3 (1)
design repair      58 (5)           9 (1)            10,974 (1,040)
setup repair       3,863 (278)      3,770 (279)      8,437 (740)
hold repair        4,045 (334)      4,395 (354)      6,335 (492)
placed cells       35,159 (6,399)   35,155 (6,374)   71,785 (10,815)
macros             2 (2,809)        2 (2,809)        10 (58,652)
taps and endcaps   2,071 (60)       2,071 (60)       5,226 (152)
fillers            17,601 (366)     17,648 (366)     38,266 (797)
decaps             19,599 (3,465)   19,877 (3,490)   54,742 (11,326)
=================  ===============  ===============  ================

The top's macros are its six buffer macros and the four partitions.  Setup
repair counts the buffers, inverters and rebuilt gates that it adds, and
the cells that it only resizes stay under their synthesized kind.

The partitions' chains are ordered by clock leaf after the tree (section
5.1), which took each partition's hold buffers from about 11,700 at commit
6bb2904 to 4,045 (north) and 4,395 (east) in the release run.  Of these,
2,488 and 2,564 delay the inputs from the arm and the fabric, whose minimum
input delay of 0 counts from the mean clock arrival.  When they were traced
at commit 6bb2904, the port registers were clocked about 35 ps after that
arrival at FF.  The top's design repair is nearly all added after global
routing, where the release run's repair inserted 10,749 buffers.  In the
layout of commit 6bb2904, which held 12,405 design-repair buffers, about
5,100 sat on the nets to and from the partitions, most of them on the far
partitions' drain buses, about 850 on the scan_enable tree, and about 6,400
on the top's own nets.  The causes are traced in *Cell count by kind*,
section 2.  The whole block is 77% above the plan's 120,000 placed cells,
and 46% above the corrected estimate of 145,000.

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
vpi_phase_gen       top        root      phase counter, decoder and eight phase gates behind the
                                         root mux
vpi_feed_receiver   partition  clk_core  feed register, landing buffers per port and per bank, credits
vpi_input_port      partition  clk_core  element packer, repeat counter, port FIFO at the fabric port
                    (x2)
vpi_output_port     partition  clk_core  port FIFO, lines for fills, whole vectors for the drain
vpi_drain_sender    partition  clk_core  drain register and drain credits
vpi_desc_intake     partition  clk_core  descriptor register and handshake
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
their scratchpads.  This is the figure the workload run measures (section
8.3).  AXI4 brings a quarter of that, so a sustained workload reuses each
fill through its descriptor's rows with stride 0, or fills from the output
ports.

2.3 Scratchpad streams
----------------------

A partition reads one bank while the other fills.  A bank fills from the
partition's output port (SPAD_FILL) or from the feed with a bank
destination (BANK_FEED), which carries data from L2 or from the recurrence
engine.  The swap interlock is taken when the scratchpad engine accepts a
descriptor, so it follows queue order.  A fill starts once every earlier read
of its bank has issued its last read, and a read starts once the earlier fill
of its bank has issued its last write.

Each input port has two read slots, one for the running stream and one for
the next.  They give the start without a lost cycle that *Auger-VPI
interface*, section 4.4 requires.  The dispatcher sends a SPAD_READ as a
port's next stream only behind another SPAD_READ, and a feed stream (PORT_FEED)
only to an idle port, because the feed receiver has a single stream per port.
The two ports of a partition share one bank read per cycle and alternate when
both want it.

An input port packs lines or feed beats into vectors and pushes every vector
into its port FIFO, whose head drives the fabric port.  The FIFO holds
``PORT_FIFO_DEPTH`` + 1 vectors (3 at the built depth), because no output
register follows it.  ``fabric_in*_valid`` is decoded from the FIFO's count
register and ``fabric_in*_data`` is its read mux, selected by the registered
read pointer.  ``fabric_in*_ready`` reaches only the read pointer, the count
and the stream's done pulse.  No clock gate enable depends on it, because the
ready input arrives late in the cycle and a gate's enable must settle earlier
than a flop's data input.  A vector is valid at the fabric port in the cycle
after its chunk is complete.

The partition takes a descriptor through a registered ``desc_ready``, which
is low in the cycle after each handshake, so it accepts one descriptor every
two cycles.  Vectors from the fabric are accepted at an output port before
any stream has been set up for it, and wait in the port FIFO for the next
OUT_DRAIN or SPAD_FILL.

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
source takes a credit.  A source takes a credit for a target only when that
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

The loop is 4 cycles, and ``DRAIN_CREDITS`` is 4, so an output port drains
one beat per cycle.  The first plan gave 2 credits, which held a recurrence
stream to half rate.  An output port is freed for its next stream when the
last drain beat of the current one leaves the top's drain receiver.

2.5 Recurrence engine
---------------------

The recurrence buffer is four 128x64 macros side by side, 256 bits by 128
entries, with one write and one read per cycle.  Each output port has a
share of 32 entries.  The round trip, from a beat accepted at a fabric output
port to the same data valid at a fabric input port, must not exceed 10 cycles
without contention for a beat accepted after its RECUR has been dispatched,
because the fabric's compiler schedules against that figure.  A beat
accepted before the dispatch waits for it.  The stages of both paths are
listed in the table below, by the edge at which each register loads.  The
output port, drain sender, feed receiver, landing buffer and input port are
in the partition, and the rest are in the top at the bend.

=====  ================================  ================================
Edge   Bypass path                       Path through the macro
=====  ================================  ================================
0      output port register              output port register
1      drain sender register             drain sender register
2      arm receive register              arm receive register
3      bypass register                   macro write
4      crossbar output register          macro read
5      feed receiver register            read-data register
6      landing buffer, chunk register    crossbar output register
7      input port FIFO entry             feed receiver register
8      valid at the fabric pin           landing buffer, chunk register
9                                        input port FIFO entry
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

A bypass register is reloaded in the cycle in which the crossbar takes its
beat only when it is the sole request at its partition's feed.  Under
contention this costs one cycle per beat.  The rule takes the crossbar's
grant out of the reload path, which missed 889 ps by 115 ps in synthesis.

2.6 Memory stream engine
------------------------

The memory stream engine has four slots, and slot s uses AXI ID s on both
read and write channels.  Its memory buffer is two 128x64 macros side by side
(128 bits by 128 entries, one write and one read per cycle), divided into 16
blocks of 8 entries.  The buffer holds read responses and write data alike.
A burst is at most 8 beats and reserves one block.  Starts are 256-byte
aligned and a burst is at most 128 bytes, so no burst crosses a 4 KB
boundary.

A read slot reserves a block when it loads its AR, and only while
``axi_arvalid`` is low.  R data of ID s goes to the oldest block of slot s
that is still filling, because R data of one ID arrives in order while
different IDs may interleave.  ``axi_rready`` is low in any cycle in which R
data cannot be written.  The write port is shared by R data and write
staging, and the read port by read-out and W, both round robin.

Each read slot reads its blocks out in order and pairs its entries into
256-bit feed beats, low half first, over the whole stream.  A pair can
straddle two blocks when a burst has an odd length, so the low entry waits in
a 128-bit low register that belongs to the slot.  A shared register would be
overwritten by another slot's low entry.  A block is freed when its last
entry is read, even when that entry is the low half of a pair.  ``half`` is
set for a lone last entry, and ``last`` on the stream's final beat.

The credit of a feed beat is taken when its low entry is read, and only while
the target has credit.  Every beat in the shared output queue toward the
crossbar therefore already holds a landing entry, the crossbar can always
take the head beat, and a stalled target never blocks the queue.  The credit
take is registered, so the crossbar counter falls two cycles after the read.
Read-out picks round robin among slots that have an entry ready and, for a
low entry, a credit.

A write slot reserves a block, stages drain beats into it (two entries per
beat) until the burst's data is complete, and only then issues the AW and
streams W from the block.  W does not wait for AWREADY, because a slave may
wait for a W beat before it raises AWREADY.  W therefore never waits on the
fabric, and the burst length does not depend on ``PORT_FIFO_DEPTH``.  A write
slot holds at most two blocks that are not yet fully staged.  ``write_done``
pulses when the B responses of all bursts of a write stream are in.

One reservation is chosen per cycle, round robin among the slots, and made in
the next cycle, in which no slot may choose.  Two rules limit what a slot
may reserve:

- Starvation rule.  A slot may reserve a block only if it holds none, or if
  free blocks outnumber the slots that hold none.  Every slot that holds no
  block can then always take one, so a stream dispatched beside a stalled
  one always starts.
- Share cap.  A slot holds at most (16 - 2 x idle slots) / busy slots
  blocks, rounded down.  A slot that holds more when another stream starts
  keeps its blocks and reserves no more until it falls below the new cap.

The cap for each number of busy slots is given in the table below.

==========  ===========  ======================
Busy slots  Cap          Entries
==========  ===========  ======================
1           10 blocks    80
2           6 blocks     48
3           4 blocks     32
4           4 blocks     32
==========  ===========  ======================

A lone stream whose target stalls holds at most 10 blocks.  A stream
dispatched after it finds 6 free blocks, and the starvation rule leaves one
of them for each of the two idle slots, so it can hold 4 blocks (32 entries).
A third stream then gets one block and a fourth the last.

A block turns around in L + 8 + p cycles, where L is the L2 latency, 8 cycles
are its R beats, and p covers the engine's own stages (AR register, R
register, macro read and read-out).  A slot that holds b blocks sustains
``min(1, 8 b / (L + 8 + p))`` R beats per cycle, and streams that flow share
AXI4's one beat per cycle.  The 16-entry blocks of the first design measured
0.416 beats per cycle from one block at L = 20, a turnaround of 38.5 cycles,
which puts p near 2.5 cycles.  The derived figures in the table below take
p = 10 to cover the reworked pipeline.  The measured ones come from the
memory run of the testbench (seed 1, commit ad0f1b0), which counts a
stream's own R beats from its first beat to its last.

=======================================  ======  =======  ========  =======  ========
Case                                     Blocks  Derived  Measured  Derived  Measured
                                                 L = 20   L = 20    L = 60   L = 60
=======================================  ======  =======  ========  =======  ========
lone read stream                         10      1.0      1.000     1.0      1.000
read stream beside a stalled stream      4       0.84     1.000     0.41     0.478
read stream beside a flowing stream      6       0.5      0.516     0.5      0.516
=======================================  ======  =======  ========  =======  ========

A lone read stream must reach at least 0.9 R beats per cycle at 20 and at 60
cycles of L2 latency for rows of a multiple of 8 beats.  A shorter burst
holds a whole block, so a lone stream of 1-beat rows gets 0.33 R beats per
cycle at L = 20.  At 60 cycles the bound holds for p up to 20.  A read stream
beside a stalled one must reach at least 90% of its rate beside a flowing
stream at L = 20, and the derivation gives 0.84 against 0.9 x 0.5 = 0.45.
At L = 60 the same stream gets 0.41 to 0.45, which is 82% to 91% of the 0.5
beside a flowing stream.  The testbench holds this case to its bound at
L = 20 only, and at L = 60 it measures 93% of the rate beside a flowing
stream.  In the run the later stream has at most 4 bursts in flight beside
a stalled stream and 6 beside a flowing one, as the share cap gives, and its
measured rates lie above the derived ones, which take p = 10.

A lone write stream stages one entry per cycle while W drains an earlier
block, so it must reach at least 0.9 W beats per cycle, whatever
``PORT_FIFO_DEPTH`` is.  In the same run a lone write stream reaches 1.000 W
beats per cycle in 32 bursts of 8 beats, and so does a write stream beside a
stalled one.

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
destination of the same descriptor completes later.  An illegal descriptor
is counted when it is decoded, which can be ahead of older legal ones.
Streams dispatched before a register-port reset are marked stale and are not
counted when they complete, so CMD_DONE can lag the streams that ran but
never runs ahead of CMD_PUSHED.  A descriptor that the dispatcher has already
selected when rst_reg_n arrives is still issued.

3. Clocks, modes and resets
===========================

3.1 Clocks
----------

The clocks are listed in the table below.  SDC clock names equal the port
names, and clk_shift0 to clk_shift3 are the names of the four shift phases.

======================  ===========================  ======================  ================================================
Clock                   Source                       Period                  Domain
======================  ===========================  ======================  ================================================
clk_core                port                         0.889 ns                stream logic, AXI4, fabric ports, memory BIST
clk_reg                 port                         4.0 ns, asynchronous    register port, write side of the crossing
clk_test                port                         1.25 ns                 every register in shift and capture
clk_shift0 to 3         phase gates behind the root  5.0 ns, rising 1.25 ns  shift phase of partition p and top group p
                        mux, in shift                apart
======================  ===========================  ======================  ================================================

The mode is selected once, at the clock root.  The root mux ``u_root_mux``
passes clk_core while ``test_mode`` is 0 and clk_test while it is 1, and
every clock cell behind it is shared by every mode.  Behind the root mux the
phase generator (section 5.2) drives eight phase gates, one for each
partition and one for each phase group of the top's registers.  Group 0
holds the memory stream engine, group 1 the recurrence engine, group 2 the
crossbar and drain receivers, and group 3 the dispatcher, BIST master and
read side of the crossing.  The register port has a mux of its own, which
selects clk_reg in func and, in the scan modes, clk_test through a ninth
phase gate (``u_register_gate``) that opens with phase 3.  That gate sits on
clk_test ahead of the mux, as in release 1.0, because group 3's gate carries
clk_core in func, and every timer would then see clk_core at the register
port's registers through the mux's gates.

The partition has one clock pin, ``clk``, and no clock mux.  Partition p's
pin is driven by the phase gate of partition p, so it carries clk_core in
func, the partition's shift phase in shift and the capture pulse in capture.
The partition's constraints define one clock on ``clk`` in each mode, under
the names that the partition's sign-off limits use: clk_core (0.889 ns) in
func, clk_shift (5.0 ns) in shift and clk_test (1.25 ns) in capture.  The
top's shift constraints define clk_shift0 to clk_shift3 as generated clocks
on the outputs of the phase gates, each passing one clk_test pulse in four.

3.2 Modes
---------

The three modes are set by two inputs, as the table below shows.
``scan_enable`` changes only while clk_test is stopped.

=========  =========  ===========  ======================================================
Mode       test_mode  scan_enable  Clocks that run
=========  =========  ===========  ======================================================
func       0          0            clk_core through the root mux and the open phase
                                   gates, clk_reg (memory BIST included)
shift      1          1            clk_test through the root mux, clk_shift0 to 3 behind
                                   the phase gates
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
rst_core_n  clk_reg   none                                         write side of the crossing, the register port's
                                                                   copies of the core's status (STATUS,
                                                                   BIST_STATUS)
rst_reg_n   clk_reg   none                                         register port apart from its copies of the
                                                                   core's status, write side of the crossing
rst_reg_n   clk_core  any depth d, of which d = 0 is the worst     read side of the crossing, undispatched
                      case for the minimum length                  descriptors
==========  ========  ===========================================  ==================================================

The partitions and the top's core logic therefore enter and leave reset on the
same edge.  Core registers are acknowledged only after the core-ready flag
(STATUS bit 0) has passed two clk_reg flops.  Besides the synchronizers, the
rst_core_n pin gates the five AXI4 valids and readies and a core register's
``reg_ack``, and the rst_reg_n pin gates ``reg_ack``, so that each falls as
soon as its reset is asserted and not only after the synchronizer.  An AXI4
master in reset must hold its valids low, and the L2 slice's port is reset
by the same pin.  rst_core_n gates a core register's ``reg_ack`` at the pin
because STATUS bit 0 falls only after the synchronizer.  The request stays
pending through the reset and completes once STATUS bit 0 is set again.  The
fabric ports fall with the partition's reset, which closes them from the
cycle in which it is asserted.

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
the specified minimum.  It covers the derived bound with 19.5 ns to spare,
which leaves room for a late-resolving release flop in each synchronizer and
for further pipeline stages without a change to the contract.  The testbench
applies resets at 32 ns.  In simulation of the top the first core register
was acknowledged 36 clk_core cycles after rst_core_n was released.

Either reset clears CMD_PUSHED and CMD_DONE.  rst_core_n alone clears the
register port's copies of the core's status, which are STATUS, bit 0
included, and BIST_STATUS.  rst_reg_n alone clears CMD0 to CMD3 and
BIST_SEED.

3.4 Top clock structure
-----------------------

The top's registers and the partitions' registers must be clocked on one
edge in every mode and at both corners.  The mode is therefore selected only
at the clock root at the bend, and every clock cell behind the root is shared
by every mode.  Release 1.0 selected the mode at a clock mux in each partition
and in each of the top's phase groups, behind trunks and delay strings of
their own, and its flat timing missed hold by up to 37.9 ps in capture at SS
at u_partition3's fabric outputs, whose shift trunk scaled between the
corners otherwise than the top's registers (*Auger-VPI release notes, 1.0 and 1.1*,
section 4).  The structure below replaces it.

The pieces of the block's clock network are listed in the table below, from
the clock ports to the registers.

=====================  ======================================  ==========================================  ===========================================
Piece                  Cells                                   Place                                       Drives
=====================  ======================================  ==========================================  ===========================================
port buffers           one SLVT buffer at each clock port      west edge of the bend                       the root mux, or the register port's mux
root mux               ``u_root_mux``                          clock cluster at the bend, beside the       the partition gates, the phase counter and
                                                               clock ports                                 the common string
partition gates        ``gen_phase[g].u_partition_gate``,      clock cluster                               partition g's trunk
                       ICGx3 of SLVT
partition trunks       SLVT repeaters on M7 and M6, a short    from each partition gate to the             the partition's ``clk`` pin
                       trim at each earlier pin                partition's pin
common string          SLVT buffers                            between the root mux and the group gates    the four group gates
group gates            ``gen_phase[g].u_group_gate``,          behind the common string                    top group g's tree
                       ICGx3 of SLVT
top trees              SLVT buffers from the tree builder      behind each group gate                      the group's registers and buffer macros
register port mux      ``u_register_clock_mux``, behind        ahead of the register port's tree           the register port's tree, from clk_reg in
                       ``u_register_gate`` on clk_test                                                     func and the phase-3 gate on clk_test in
                                                                                                           shift and capture
partition port buffer  BUFx4 of SLVT                           at the partition's ``clk`` pin              the partition tree
partition tree         BUFx24 SLVT root, BUFx4 to BUFx24 of    inside the partition, each gate at the      the partition's registers and banks
                       SLVT, ICGx3 SLVT clock gates            centre of the registers that it clocks
=====================  ======================================  ==========================================  ===========================================

The phase counter runs on the root clock.  A phase gate is held open in
func, opens on its own phase in shift and opens with the other seven for the
capture pulse (section 5.2).  The RTL's gates are ICGx1 of RVT, and layout
swaps them for ICGx3 of SLVT.

Each partition's trunk starts at its own phase gate and runs on M7 and M6.
Its repeaters stand where the floorplan has rows, so u_partition3's trunk
crosses u_partition2 and the channel beyond it on 130 um of M7 without one.
The tree builder balances one trunk from the cluster to the four partition
pins, and each partition's trunk is a copy of that trunk's branch to its pin,
so the four copies keep the balance behind four gates.  The earlier partitions
get short trims at their pins.  Each partition has one clock pin, so one trunk
and one trim serve every mode.

The top's delay string lies between the root mux and the top's four group
gates.  It is common to every top register, so no path between two groups
pays derate on it, and shift and capture keep the balance of func.  Its
length is chosen from the arrivals measured at SS and FF, so that the mean
arrival at the top's registers equals the arrival at the partitions'
registers, which is the pin arrival plus the tree midpoint that the
partition's timing view gives.  In the scan modes the register port's mux
takes clk_test through its own phase-3 gate, and a string of SLVT buffers
ahead of the mux's scan input brings the register port to group 3's edge.
clk_test is stopped in func, so that string is sized on the functional
clocks: the mean clk_core arrival at the top's registers against the mean
clk_reg arrival at the register port's registers, less one gate.

Every clock tree, trunk, string, port buffer and gate of the block is built
from one SLVT family, BUFx4 to BUFx24 of SLVT and ICGx3 of SLVT, so every
clock path scales alike between SS and FF.  Between SS and FF an RVT BUFx4
scales by 1.88 and an SLVT BUFx4 by 1.54, and two paths of different
families that are balanced at one corner part at the other.  The partition
tree is built for a short insertion delay.  Its root is a BUFx24, the tree
builder is given only the SLVT buffers, and each clock gate is an ICGx3 of
SLVT placed at the centre of the registers that it clocks, so that its
subtree spans those registers alone.

The family was chosen on the placed partitions of release 1.0, with
estimated parasitics and the partition's own clock mux taken out, from trees
that the tree builder built with the same settings apart from the family.
The arrivals at every register are given in the table below, from the run
named tree family trials on the placed partitions of release 1.0.

=======  ==============================================  =======================  =======================  ===========
Variant  Family (buffers, gates)                         SS min / mid / max       FF min / mid / max       SS/FF of
                                                         (ps)                     (ps)                     mid
=======  ==============================================  =======================  =======================  ===========
north    release 1.0 tree as built (RVT, with mux)       433.0 / 448.0 / 463.0    231.6 / 240.9 / 250.2    1.86
north    RVT, ICGx1 RVT                                  400.1 / 417.4 / 434.6    216.0 / 230.5 / 245.0    1.81
north    LVT, ICGx1 LVT                                  276.2 / 293.5 / 310.9    163.2 / 176.8 / 190.4    1.66
north    SLVT, ICGx1 RVT                                 264.2 / 275.9 / 287.6    164.8 / 173.9 / 183.0    1.59
north    SLVT, ICGx1 SLVT                                257.0 / 266.6 / 276.2    165.1 / 175.3 / 185.5    1.52
north    SLVT, ICGx3 SLVT                                230.3 / 240.9 / 251.4    145.2 / 155.3 / 165.5    1.55
north    SLVT, ICGx3 SLVT, gates among their registers   245.6 / 255.1 / 264.6    158.3 / 167.4 / 176.5    1.52
east     RVT, ICGx1 RVT                                  381.6 / 393.5 / 405.4    205.2 / 216.4 / 227.6    1.82
east     SLVT, ICGx3 SLVT                                244.1 / 254.4 / 264.7    156.7 / 168.2 / 179.8    1.51
east     SLVT, ICGx3 SLVT, gates among their registers   229.5 / 242.4 / 255.3    147.1 / 158.5 / 169.9    1.53
=======  ==============================================  =======================  =======================  ===========

The partition tree's aim is a midpoint of at most 300 ps at SS, which is
derived below with the arrival aim.  Only SLVT meets it with margin, since
LVT comes within 6.5 ps of it and RVT lies above it by about 100 ps, so SLVT
is the family.  The design takes the last
row of each variant.  Placing the gates among their registers raised the
north midpoint by 14.2 ps and lowered the east one by 12.0 ps at SS, and
kept the ratio between the corners at 1.52 and 1.53, close to the 1.54 of an
SLVT BUFx4 in the top's trunks and string.

The aim for the mean clock arrival at the top's registers is at most 560 ps
at SS in every mode.  The port budgets count from a reference register with
no common path credited (section 7.1), so every port path carries 5% of the
insertion at both of its ends.  In release 1.0 that came to about 70 ps at
SS in func and 80 ps in capture.  The release 1.0 figures that the aim is
derived from are listed in the table below.

====================================================================  ==================  ==================
Figure of release 1.0                                                 SS (ps)             FF (ps)
====================================================================  ==================  ==================
clock at the partition pins after the clk_core port, trims included   274.1 to 314.8      193.3 to 204.0
partition tree, north, shortest to longest (midpoint)                 372.7 to 426.6      202.3 to 231.5
                                                                      (399.6)             (216.9)
partition tree, east, shortest to longest (midpoint)                  350.5 to 447.4      189.9 to 235.5
                                                                      (398.9)             (212.7)
delay that the top's registers needed ahead of their trees            334.6               196.4
mean clk_core arrival at the top's registers, func                    688.7               400.7
mean clk_test arrival at the top's registers, capture                 793.3               455.5
====================================================================  ==================  ==================

Of the arrival at the partition pins, 40.8 ps at SS is the port buffer, and
the trunk's root sat 75.2 ps after the port.  The far partition's trunk is
about 260 ps at SS, and a partition tree midpoint of at most 300 ps added
to it gives the aim of 560 ps, against the 688.7 ps of release 1.0 in func.

The pieces were built as listed in the table below, on the release 1.1
closure layouts (*Auger-VPI runs*, release 1.1 closure).  The string starts
with a copy of the latest partition's trunk, laid along a loop through the
bend, because a trunk is partly wire, whose delay does not scale between the
corners as a buffer's does.  A string of buffers alone that matched the
trunks at SS left the partitions 23.6 ps late at FF.

=======================================  ==========================================================
Piece                                    Built
=======================================  ==========================================================
partition trunks                         5 to 7 SLVT buffers from each partition gate, no trims
                                         needed (partitions within 5.3 ps at SS)
group trims                              2 SLVT BUFx4 behind groups 1 and 3, whose trees came out
                                         32.7 and 35.7 ps early at SS
common string                            u_partition0's trunk copied, 7 cells on a 422 um loop,
                                         and 3 SLVT BUFx4, leaving 6.4 ps at SS and 3.8 ps at FF
register port string                     18 SLVT BUFx4 ahead of the mux's scan input
partition tree midpoint, north / east    224.2 / 219.2 ps at SS, 146.8 / 146.1 ps at FF
mean arrival at the top's registers      556.9 ps (func), 539.7 ps (capture) and 531.1 to
at SS                                    548.3 ps (shift phases)
=======================================  ==========================================================

4. Memories
===========

The 14 macros are listed in the table below.  Each sits behind a wrapper that
also holds its memory BIST.  All macros have their pins on the west edge, on
M4.  The power figures are estimates from abstract models.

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

Two plusargs of these models add faults for the testbench and leave the
models unchanged otherwise.  From the time given by ``+macro_fault_ns`` on,
address bit 2 of every macro is held at 0, so words four apart share one
row.  From the time given by ``+macro_collision_ns`` on, a read of a 128x64
macro at the row written on the same edge returns the written bits
inverted.  The kit leaves the result of such a collision undefined, and the
inverted bits are a pessimistic model of it.  The bist run of section 8.3
uses both.

Memory BIST covers all 14 macros at clk_core.  Its data backgrounds come from
a reseedable 32-bit LFSR (x^32 + x^22 + x^2 + x + 1, seed 0 taken as 1),
after the generator of *Design of a Power-Aware Reconfigurable and
Parameterizable Pseudorandom Pattern Generator for BIST-Based Applications*,
section 3.  Each macro gets a write pass, a reseed and a read-and-compare
pass, and then the same with inverted data.  A scratchpad bank takes about
1,033 cycles, and BIST leaves the macros' contents undefined.  The seed is
taken when BIST_CTRL is written, and BIST starts once every running stream has
completed.  BIST is started and read through the register port, as
*Auger-VPI interface*, sections 3 and 3.2 describe.

5. Test
=======

5.1 Scan structure
------------------

Scan uses mux-D scan flops, swapped in after the floorplan and stitched by
location after the first global placement.  Each partition has 8 chains on the
partition's phase, on ``scan_in[7:0]`` and ``scan_out[7:0]``.  Once a
partition's clock tree is built, the inner flops of each chain are grouped
by the leaf net that clocks them, in the order of the groups' mean places
along the chain, and the chain keeps its flops and both ends.  Neighbours on
one leaf see almost no skew, while the tree lets two leaves differ by up to
40 ps, and most links between leaves took one or two hold buffers.  In the
release run the reordering leaves 1,188 of the north variant's 10,559 links
between leaves instead of 8,805, and 1,079 of the east variant's instead of
8,748.  The top's registers are divided into four phase groups by the
units' places at the bend, each group behind a phase gate of its own
(section 3.1), and each group's chains shift on its phase.  Chains 8p to 8p+7 of the top
run through partition p, and chains 32 and up belong to the top.  The
macros, the phase generator and the reset synchronizers are not scanned,
and no chain ends on the first flop of a synchronizer.

5.2 Phase generator
-------------------

The phase generator sits behind the root mux, so it runs on clk_core in
func and on clk_test in the scan modes.  It is a 2-bit counter with a
decoder and eight clock gates, so every state is legal.  Decoder output g
enables both gates of phase g, ``gen_phase[g].u_partition_gate`` for
partition g and ``gen_phase[g].u_group_gate`` for top group g.  While
``test_mode`` is 0 every gate is held open.  In shift mode decoder output g
enables its gates for one clk_test cycle in four, and clk_shift{g} pulses at
200 MHz.  With clk_test at 50% duty each pulse is 0.625 ns wide.  While
``scan_enable`` is low the counter is loaded with the state that selects
phase 0 next and all eight gates are enabled.  The capture pulse therefore
reaches all phases at once, and the shift that follows runs in the order 0,
1, 2, 3 from any power-up state.  One shift frame is four clk_test cycles
(5 ns), in which phase g rises at 1.25 g ns and each chain moves by one flop.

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

The chain lengths follow from the synthesized flop counts.  The partition's
flops by unit, from its first synthesis, are listed in the table below.

======================================================  ======
Partition unit                                          Flops
======================================================  ======
feed receiver (of which landing buffers 5,160)          5,457
input ports, 2 x 2,097                                  4,194
output port                                             1,033
scratchpad engine and bank strip                        1,070
drain sender                                            293
descriptor intake                                       59
======================================================  ======

These units hold 12,106 of the partition's flops at the first synthesis,
with PORT_FIFO_DEPTH of 4.  At the depth of 2 that was chosen (section 1.2),
the partition has 10,565 scan flops, which make 8 chains of 1,320 and 1,321
flops, with ``scan_in[k]`` feeding ``scan_out[k]``.  The input ports' deeper
FIFOs (section 2.3) add 2 flops, and 10,567 flops still make 8 chains of
1,320 and 1,321.  The partition holds no synchronizers.

Each chain in a phase group should have the partition chain's length to
within one flop.  That is possible only when the top's total lies within N
flops of N x 1,321 for its N chains.  The top has 14,477 scan flops (all
its flops less the 2 of the phase generator and the 16 of the reset
synchronizers), of which 3,736 are in group 0, 1,790 in group 1, 5,260 in
group 2 and 3,691 in group 3.  Eleven chains of 1,321 would need 14,531
flops and ten chains would be 1,448 long, so the top has 11 chains, ten of
1,316 flops and one of 1,317.  They are 3 to 5 flops shorter than the
partition chains, which never lengthens a shift.  The top's chains are
``scan_in[42:32]`` and ``scan_out[42:32]``, and chain 42 is the one of
1,317.

The groups are chained in phase order, so a chain that runs out of one
group's flops continues in the next group.  Chains 34, 36 and 40 cross to a
later phase, each through one DHLx1 lockup latch (section 5.3) clocked by the
destination group's clock.  No chain crosses to an earlier phase.  The
chain-length report of each phase group is written by the top's placement
(``build/vpi_top/scan_groups.txt``), and an excerpt stands in
*Auger-VPI runs*.

6. Floorplan
============

6.1 Top outline
---------------

The top is an L whose bend lies at its south-west corner, with the fabric to
the north-east.  The south arm runs east and holds u_partition0 then
u_partition1.  The west arm runs north and holds u_partition2 then
u_partition3.  The die is the L polygon itself, so the fabric's corner of the
bounding box holds no cells, rows or wires.  The top's logic and its six
macros sit in the bend, with the memory buffer and the AXI4 logic at the
outer corner and the crossbar and the recurrence buffer at the inner corner.
AXI4, the register port, clocks, resets and scan pins lie on the outer edges
of the bend.

The outline follows from the partition abstracts (section 6.2), the corridor
(section 6.5) and the port buffer bands, as derived in the table below.

=========================  ==========================================  ================
Dimension                  Derivation                                  Value (um)
=========================  ==========================================  ================
west arm width             east variant width 119.88 + west band 1.35  121.23
south arm depth            corridor 58.05 + north variant height       178.74
                           118.80 + south band 1.89
bend                       west arm width x south arm depth            121.23 x 178.74
bounding box               east end of u_partition1 x north end of     384.696 x 438.48
                           u_partition3
area of the L              384.696 x 178.74 + 121.23 x 259.74          100,249 um2
=========================  ==========================================  ================

All four partitions are placed without mirroring, so that the fabric pin
order holds at the top.  Each origin keeps the partition's pins on the top's
tracks.  The north partitions have all their pins on M5, so their x is
rounded to 0.432 um, the least common multiple of the 0.054 um site and the
0.048 um M5 pitch, and their y is the corridor's width, a whole number of
0.27 um rows.  The east partitions stand at x = 0, and their y is rounded to
2.16 um, the least common multiple of the 0.27 um row and the 0.048 um M4
pitch of their fabric pins.  The placements and channels are listed in the
table below.  Every channel is under the limit of 12 um.

============  ====================  ==================  ==================  ==============================
Instance      Variant               Origin (um)         Channel (um)        Channel holds
============  ====================  ==================  ==================  ==============================
u_partition0  vpi_partition_north   133.056, 58.050     11.826 to the bend  routing only
u_partition1  vpi_partition_north   264.816, 58.050     11.880 to           routing only
                                                        u_partition0
u_partition2  vpi_partition_east    0, 190.080          11.340 to the bend  rows, facing u_partition2's
                                                                            pins
u_partition3  vpi_partition_east    0, 319.680          10.800 to           routing, and rows for the port
                                                        u_partition2        buffer band at its fabric end
============  ====================  ==================  ==================  ==============================

The channels beside the north partitions have no rows because no bus turns
into them.  With rows there, placement drew the logic that serves
u_partition0 out of the bend, and its wires crowded the corridor's entry.
The channel between u_partition2 and u_partition3 keeps only the rows of the
port buffer band.  Logic placed in it was drawn toward the pins and left no
room for u_partition3's buses where they drop from M7, so the arm's
receivers and repeaters stay at the bend.

The six buffer macros stand at the bend with halos of 1.08 um in x and
0.54 um in y.  They are placed at R0 or MY only, so that their M4 pins stay
on the track grid.  The two memory buffer macros sit flush with the
outer corner, pins facing east into the memory stream engine.  The four
recurrence buffer macros stand in two columns under the inner corner, facing
each other across a 10.8 um strip that holds the write-data and read-data
registers of all 256 bits.

Every fabric port of the top has one BUFx2 in a band along the partition
behind it, placed across from its pin and in pin order, and each band is an
exclusive region for that partition's buffers.  The bands are sized in the
table below.

=========  ===============================================  ================================  =========
Band       Depth                                            Places                            Use by
                                                                                              774
=========  ===============================================  ================================  =========
south arm  7 rows (1.89 um), 5 of buffers, one clear row    5 rows x 119.88 um = 599 um       209 um,
           at the partition and one at the die edge                                           35%
west arm   5 rows across (1.35 um)                          440 row pieces, 4 places each,    44%
                                                            1,760 places
=========  ===============================================  ================================  =========

The row next to a north partition stays clear because its rail would lie
half on the partition's obstruction.  The row at the south arm's inner edge
is outside the core because the grid drops a rail that lies half outside an
inner edge of the die.

6.2 Partition outlines
----------------------

Both variants have the same outline, derived in the table below from the
synthesized netlist at 54% utilization (the synthesis of commit 7fc4b04, the
same for both variants and repeated exactly by the release run).  The cell
area counts every flop as its scan twin.  The banks stand upright in a
corner of the core, so each bank keeps its halo only toward the logic.  The
core's width is rounded up to 20 sites (1.08 um) and its height to two rows
(0.54 um).

=================================  ==============================================  ==============
Item                               Derivation                                      Value
=================================  ==============================================  ==============
cells, synthesized                 both variants                                   25,509
flops                                                                              10,567
cell area, synthesized             7,512.0 um2 less 2,751.9 um2 of banks           4,760.1 um2
cell area with scan twins                                                          5,530.5 um2
logic region at 54%                5,530.5 / 0.54                                  10,241.7 um2
banks and halos                    (2 x 16.72 + 3 x 3.0) x (84.0 + 2.7)            3,679.5 um2
core                               10,241.7 + 3,679.5, rounded to sites and rows   118.80 x 117.72 um
die                                core with a margin of 0.54 um (two rows)        119.88 x 118.80 um
utilization of the logic region    5,530.5 / (13,985.1 - 3,679.5)                  53.7%
=================================  ==============================================  ==============

The die is 14,241.7 um2, within the 14,242 um2 of the RTL freeze.  The input
port's FIFO head took the cell area with scan twins from 5,420.9 to
5,530.5 um2 after the freeze; the margin of two rows, in place of four, keeps
the die at the freeze's outline with the core sized at 54%.  The plan
estimated a partition at about 12,000 um2.  The core is 17% larger because
flops, which are larger than the average cell, make 41% of the
cells.  The two banks face their pins toward
each other across a bank strip of 15.12 um of rows, which is a gap of
21.12 um with the halos of 3.0 um.  Rows under 14 um would get no taps.  Bank
0 is mirrored (MY) and bank 1 is placed at R0.  The banks sit in the
south-east corner of the north variant and the north-west corner of the east
variant.  The fabric-port logic lies along the fabric edge, and the feed
receiver, drain sender, descriptor, BIST and scan logic lie along the
top-facing edge.  Region density must stay at or below 60% after global
placement.

6.3 Pin edges
-------------

The pin edges of the two variants are listed in the table below.  All 651
top-facing pins of the north variant lie on its south edge, which is the
arm's outer edge where the corridor runs.

===================  ===================================  =========================================
Variant              Fabric pins                          Top-facing pins (feed, drain, desc,
                                                          status, BIST, clocks, reset, test, scan)
===================  ===================================  =========================================
vpi_partition_north  north edge, on M5, from the west     south edge, western half (59.94 um), on M5
                     end
vpi_partition_east   east edge, on M4, from the south     south edge, toward the bend
                     end
===================  ===================================  =========================================

The 651 pins take 52% of the 1,249 M5 tracks along the 59.94 um half edge.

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
mirroring.  Each fabric pin of the top sits straight across the band from the
partition pin that it serves, on M5 in the south arm and on M4 in the west
arm.  The edge, layer and ports of every pin segment are listed in the table
below, with position 1 at the end named in the fourth column.

====================  ===========================  =====  ==========  ==========  ===========  ==========
Segment               Edge                         Layer  Position 1  1 to 258    259 to 516   517 to 774
====================  ===========================  =====  ==========  ==========  ===========  ==========
vpi_partition_north   north                        M5     west end    fabric_in0  fabric_out   fabric_in1
vpi_partition_east    east                         M4     south end   fabric_in0  fabric_out   fabric_in1
vpi_top, partition 0  north edge of the south arm  M5     west end    fabric_in0  fabric_out0  fabric_in1
vpi_top, partition 1  north edge of the south arm  M5     west end    fabric_in2  fabric_out1  fabric_in3
vpi_top, partition 2  east edge of the west arm    M4     south end   fabric_in4  fabric_out2  fabric_in5
vpi_top, partition 3  east edge of the west arm    M4     south end   fabric_in6  fabric_out3  fabric_in7
====================  ===========================  =====  ==========  ==========  ===========  ==========

Within each port the valid pin comes first, then ready, then data bits 0 to
255.  Partition 0's segment lies west of partition 1's, and partition 2's
south of partition 3's.  The floorplan check of section 8.4 fails a level
whose fabric pins leave their edge or this order.

6.5 South-arm corridor
----------------------

ASAP7's M7 runs north to south only, so the top cannot route east over a
partition.  The south arm's buses therefore run in a corridor along the arm's
outer edge, beneath the two partitions.  Its wire list is the top-facing
ports of *Auger-VPI interface*, section 7, counted in the table below.

==========================  =================================================  =====
Group                       Ports                                              Wires
==========================  =================================================  =====
clocks, reset, test, scan   clk, rst_core_n, test_mode, scan_enable,           20
                            scan_in[7:0], scan_out[7:0]
feed                        feed_valid, feed_tag[3:0], feed_data[255:0],       265
                            feed_credit[3:0]
drain                       drain_valid, drain_last, drain_data[255:0],        259
                            drain_credit
descriptors and status      desc_valid, desc_ready, desc_data[63:0],           71
                            status_port_done[1:0], status_fill_done[1:0],
                            status_out_done
memory BIST                 bist_start, bist_seed[31:0], bist_done,            36
                            bist_fail[1:0]
total                                                                          651
==========================  =================================================  =====

The corridor runs east-west on M4 (0.048 um pitch) and M6 (0.064 um pitch),
which give 1/0.048 + 1/0.064 = 36.46 tracks per um of width.  The wires may
use at most 68% of the tracks.  East of u_partition0's pin segment the
corridor carries the far partition's 651 wires, and between that segment and
the bend it carries both partitions' 1,302.  The corridor is sized for the
larger count along the whole arm, which keeps the L's outer edge straight.
The width is derived in the table below.

=============================  =========================================  ===========
Item                           Derivation                                 Value
=============================  =========================================  ===========
routing strip                  1,302 / 0.68 / 36.46 = 52.5 um, in rows    52.65 um
tracks in the strip            1,097 (M4) + 822 (M6)                      1,919
track use at the bend          1,302 / 1,919                              67.8%
repeater rows                  20 rows along the outer edge               5.40 um
corridor                       routing strip + repeater rows              58.05 um
=============================  =========================================  ===========

The routing strip lies outside the core, so it has no rows, rails, via stacks
or M4 and M6 straps.  The repeater rows lie under the strip along the die
edge, where the wires that drop from the partition pins do not cross them,
and a soft blockage keeps the bend's logic out of them.  No bus turns into the
channel between the partitions or between the bend and u_partition0.

6.6 West arm
------------

In the west arm the top-facing pins of u_partition2 face the bend across its
channel, and its buses drop straight into the bend.  The far partition's 651
wires run on M7 over u_partition2, which routes only to M6.  The 119.88 um
width of the east variant holds 1,873 M7 tracks, so the buses use 35% of
them before the top's M7 straps.  The pins of u_partition3 sit under the M7
tracks they use, so they rise through the channel between the partitions
without a turn.

6.7 Power grid
--------------

The power grid layers are listed in the table below.

==========  ========  ===============================================================
Level       Layers    Use
==========  ========  ===============================================================
partition   M1, M2    rails along the rows, doubled on M2
partition   M5, M6    straps (M5 at a 2.7 um pitch), with the supply pins on M6
top         M1, M2    rails along the top's rows
top         M7        VSS and VDD straps of 0.288 um, a pair every 10.8 um, reaching
                      the rails and the partitions' M6 pins, and a pair every
                      1.728 um over each buffer macro, reaching its M4 supply bars
top         M8        VSS straps of 2.0 um and VDD straps of 0.48 um, one of each
                      every 4.68 um, 1.1 um apart
top         M9        five straps of 2.0 um, 1.0 um apart, under each bump column,
                      each rail's columns 50 um apart
==========  ========  ===============================================================

The top's rows have no M3 to M6 straps, so M4 and M6 stay free for the arm
buses.  Bumps sit at a 50 um pitch, VDD at x and y of 12.5 + 50k um and VSS
at 37.5 + 50k um.  Only pads that lie wholly on the L count, 47 for VDD and
31 for VSS.  The IR check feeds each bump at five points along every M9
strap of its rail under the pad.

M8 and M9 straps may be at most 2.0 um wide (rules M8.W.5 and M9.W.5), and
edges of 1.0 um or longer on these layers need 1.0 um of spacing.  Five M9
straps of 2.0 um at a 3.0 um pitch span 14 um, so they fit under a 16 um pad
and give each bump 10 um of M9.

The router keeps the end of a strap one spacing of the LEF's table away from
an inner edge of the L.  The spacing is 1.0 um for a strap of 1.0 um or more
and 0.04 um below 0.5 um, so a 2.0 um M8 strap ends at x = 120.23 um in the
west arm, inside the M7 pair of the west port buffer band (120.12 to
120.99 um).  The pairs therefore start with VSS, whose strap the 2.0 um VSS
straps reach, and the 0.48 um VDD straps reach the VDD strap east of it.
VSS takes the wide straps because its bump columns lie 30 um and 40 um from
the die's west and east edges, against 5.5 um and 15 um for VDD.  The
router drops a strap that lies within about 1.02 um of a strap placed by an
earlier command, so the two rails' M8 straps stand 1.1 um apart.

In the release run the six buffer macros draw 6.2 mW each in the functional
workload by their Liberty power, against the 1.6 mW of section 4, which is
about 22 W/mm2 over 8.36 x 33.6 um.  One core pair
crosses each macro, so each macro has M7 pairs of its own, and the current
of its M4 bars rises through five pairs.

Static IR drop is at most 3% per rail at 1.25 times the power of each
workload.  Static drop scales with current, so the limit at the workload's
power is 3% / 1.25 = 2.4%.  Because the drops of the two levels add, the
2.4% is shared as 1.8% for the top (bumps to the partitions' M6 pins, and the
top's cells) and 0.6% inside a partition (M6 pins to the cells).  The two
workloads are all ports streaming with recurrence active, and all chains
shifting random data with the SRAMs idle.  Their SRAM power is estimated at
no more than 8 x 3.0 + 6 x 1.6 = 33.6 mW and at 14 x 0.1 = 1.4 mW.

Before the workloads' activity exists, the top's drop is estimated at a
uniform 1.6 W/mm2 over the L at 0.63 V, with 0.4 ohm per square on M7 to
M9 as sign-off takes them, layer by layer in the table below.

=====  ====================================================  ========  ========
Layer  Case                                                  VDD (mV)  VSS (mV)
=====  ====================================================  ========  ========
M9     6.35 mA of one bump spread 25 um each way on 10 um    1.6       1.6
M8     0.59 mA over a 50 um span fed at both ends, on a      3.1       0.7
       0.48 um (VDD) or 2.0 um (VSS) strap
M7     0.13 mA over a 4.68 um span fed at both ends          0.1       0.1
M1 M2  7.4 uA over a 10.8 um span, rails in parallel         0.3       0.3
total                                                        5.1       2.7
=====  ====================================================  ========  ========

The 5.1 mV are 0.81% of the supply against the top's 1.8%.  The estimate
leaves out the buffer macros' load, which the static IR check at sign-off
counts.

Sign-off's power check takes one workload per configuration, so each
partition variant has a second sign-off configuration for the shift
workload.  It takes the activity of the shift_power run (section 8.3) in
shift mode, with 0.1 mW on each bank, and runs only the power and IR checks.
The results of both workloads come from the release run, the functional
workload's from the whole sign-off run of each variant and the shift
workload's from its shift configuration.  Both are listed in the table
below.  The macro power rests on the kit's
typical-only model and is an estimate.

==============================  ==========  ==========  ==========  ==========
Figure                          north       north       east        east
                                workload    shift       workload    shift
==============================  ==========  ==========  ==========  ==========
power (mW)                      11.92       12.70       11.78       13.63
macro power (mW)                6.35        1.54        6.37        1.54
drop VDD, limit 0.6%            0.127%      0.121%      0.374%      0.139%
drop VSS, limit 0.6%            0.131%      0.124%      0.308%      0.121%
==============================  ==========  ==========  ==========  ==========

In the release run shift takes slightly more power than the functional
workload and gives about the same drop on north and about a third of it on
east.  The functional drop peaks at buffers of the 1.125 GHz clk_core tree,
while the shift drop peaks at the output buffers on the south edge, since
shift runs at 200 MHz and spreads its power over all 10,567 flops.  The
shift figures are pessimistic for two reasons.  The banks are not idle in
shift, because the bank wrapper does not hold ``ce_in`` and ``we_in`` low in
test mode and the bank clock follows clk_shift, so each bank's Liberty power
of about 0.67 mW is counted on top of the 0.1 mW estimate.  The window is 400 shift cycles, so random data reaches only the
first 400 flops of each chain and the rest shift the alternating pattern of
the reset state.  73% of the flops then toggle in every cycle, about 1.85
times as often as with random data.

The top's shift-workload drop comes from a run of its own on the routed top,
with each partition counted at the power of its own shift-workload run and
each buffer macro at 0.1 mW on top of its Liberty power.  In the functional
workload each partition counts at the power of its own sign-off run.  The
top's drops against its share of 1.8% are listed in the table below, at the
0.7 V of the IR check's typical corner.  Both come from the release run, the
functional workload's from the top's whole sign-off run, with the partitions
at 11.92 and 11.78 mW, and the shift workload's from the top's shift
configuration, with the partitions at 12.70 and 13.63 mW.  The buffer
macros' power is the macro power less the four partitions.

==============================  ==========================  ==========================
Figure                          workload                    shift
==============================  ==========================  ==========================
power (mW)                      90.6                        82.6
buffer macros' power (mW)       37.1                        11.6
drop VDD, limit 1.8%            0.95% (6.64 mV)             0.90% (6.31 mV)
drop VSS, limit 1.8%            1.25% (8.72 mV)             0.80% (5.62 mV)
worst place                     recurrence buffer macro 0   u_partition0 (VDD), a hold
                                (VDD), hold buffer beside   buffer on the south edge
                                the south-west memory       (VSS)
                                buffer macro (VSS)
==============================  ==========================  ==========================

On the routed top of commit fbd843b (top grid 2 in *Auger-VPI runs*) the
functional drop peaked at the clock buffers that drive the buffer macros,
next to the south-west macros on VSS and in the 10.8 um strip between the
two columns of recurrence buffers on VDD, where the rows reach M7 only at
the pair in the strip's east half. In the release run it peaks on VDD at the
supply pins of the recurrence buffer macro u_recur_engine.gen_macro[0]
(97.87 um, 161.66 um) and on VSS at a hold buffer beside the memory buffer
macro at the die's south-west corner (9.69 um, 31.86 um).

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

Each budget counts from one reference register.  It is the register of the
top's own netlist whose clock arrival at the given corner lies nearest the
mean arrival of the top's own registers of that clock.  Registers inside the
partitions and the clock pins of the buffer macros do not count, whether the
partitions are read as timing views (sign-off) or as netlists (flat timing),
so both analyses take the same register.  The registers that set the mean
in each mode are given in the table below, with the ports that count from
them.

=========  ============  ==========================================  =======================================
Mode       Clock         Registers that set the mean                 Ports
=========  ============  ==========================================  =======================================
func       clk_core      every top register on clk_core              fabric, AXI4, scan
func       clk_reg       every top register on clk_reg               register port
shift      clk_shift{p}  the top registers of phase group p          scan chains of phase p, fabric ports
                                                                     of partition p, AXI4 (p = 0) and the
                                                                     register port (p = 3)
capture    clk_test      every top register                          every port
=========  ============  ==========================================  =======================================

A partition's registers must be clocked within the window that its port
budgets leave against this register, at both corners.  A partition register
that is off it is a miss of the top's clock structure (section 3.4).

7.2 Partition ports
-------------------

The partition's fabric ports sit behind the top's port buffer.  That buffer
takes 26 to 35 ps at SS, and the wire from the band to the partition pin
takes about 10 ps more with its slew.  The two levels also count the same
external delay from different clock paths.  The top's 355 ps start at the
late arrival of the top's reference register, and the partition's register
is clocked early, with 5% derates on both whole paths from clk_core, since
the two share only the port buffer.  In the partition's own run the
reference register and the capturing one share the partition's trunk.  On
the path from fabric_in7_ready to u_partition3's port FIFO in the layouts of
commit aca65a7, the uncredited window at SS is 62 ps at the top (36 ps on the
reference register's 722 ps, 26 ps on the clock gate's 519 ps) and 33 ps in
the partition's own run (20 ps on 403 ps, 13 ps on 254 ps), 29 ps apart.
With 5 ps of margin the partition's fabric budget is
355 + 35 + 10 + 29 + 5 = 434 ps, rounded to 435 ps, for inputs and outputs
alike.

The partition's top-facing ports are registered on its side (feed receiver,
drain sender, descriptor and status registers), and the top's arm wire uses
most of the cycle.  The farthest pin is at the east end of u_partition1's
pin segment (x = 311.4 um, y = 58.05 um), 190 um east and 121 um south of the
bend's inner corner, which makes 311 um of Manhattan wire to the crossbar.
A repeated M4 wire with BUFx6f every 140 um takes 0.72 ps per um at SS (73 ps
buffer and 28 ps wire per segment, from the kit's SS Liberty and the
platform's M4 resistance and capacitance).  The top's side of the path is
then a register's clock-to-output of 102 ps plus 311 x 0.72 = 224 ps of wire,
326 ps in all.  The top-facing ports get 500 ps, which leaves the top 174 ps
for detours and congestion and leaves the partition 889 - 25 - 500 = 364 ps
from pin to register, against about 100 ps needed.  The west arm's farthest
pin is nearer, on M7, and is covered by the same figure.  The scan pins lie
on the west edge of the bend, at most 460 um of wire from the far partition's
pins (0.33 ns), which is added to the top's 2.25 ns and rounded to 2.6 ns.

The partition budgets are listed in the table below.

=========================================================  ==========  ==================
Ports                                                      Clock       Input and output
                                                                       delay
=========================================================  ==========  ==================
fabric_in0\_, fabric_in1\_, fabric_out\_                   clk_core    435 ps
feed\_, drain\_, desc\_, status\_, bist\_, rst_core_n       clk_core    500 ps
scan_in, scan_out in shift                                 clk_shift   2.6 ns
=========================================================  ==========  ==================

7.3 Test modes
--------------

In a test mode each port is timed against the clock of the logic behind it.
A port that carries no test data keeps its functional budget (fabric, AXI4,
and the partition's top-facing ports) or, if its functional clock is slower
than the mode's, 45% of the mode's period, which is its share of its own
clock (1.8 of 4.0 ns for the register port, 2.25 of 5.0 ns for scan).  The
register port's inputs in capture are the one exception to this rule and get
200 ps, because the port's read decode was built for the 4.0 ns clock and
takes about 900 ps, while the tester sets these inputs before the capture
pulse and holds them.  The budgets at both levels are listed in the table
below.

=================================  ========================  ==========================  =================================
Ports                              func                      shift                       capture
=================================  ========================  ==========================  =================================
top fabric ports of partition p    355 ps, clk_core          355 ps, clk_shift{p}        355 ps, clk_test
top AXI4                           490 ps, clk_core          490 ps, clk_shift0          490 ps, clk_test
top register port                  1.8 ns, clk_reg           1.8 ns, clk_shift3          200 ps in, 560 ps out, clk_test
top scan                           400 ps, clk_core          2.25 ns, the chain's phase  560 ps, clk_test
partition fabric                   435 ps, clk_core          435 ps, clk_shift           435 ps, clk_test
partition top-facing               500 ps, clk_core          500 ps, clk_shift           500 ps, clk_test
partition scan                     500 ps, clk_core          2.6 ns, clk_shift           500 ps, clk_test
=================================  ========================  ==========================  =================================

The timing exceptions and their reasons are listed in the table below.  They
are the only exceptions at either level.

======================================  ===================================  ============================================
Paths                                   Exception                            Reason
======================================  ===================================  ============================================
clk_reg to clk_core and back            setup bounded to 889 ps,             every such path ends at a synchronizer or at
                                        hold not checked                     held data read after a synchronized pointer
                                                                             or flag, and the bound keeps Gray pointer
                                                                             bits within one cycle of each other
rst_core_n and rst_reg_n pins           setup bounded to 889 ps,             apart from the reset synchronizers they
                                        removal not checked                  reach only the gates of reg_ack and, for
                                                                             rst_core_n, of the five AXI4 valids and
                                                                             readies.  Release is synchronized in each
                                                                             domain
both reset pins to reg_ack, in func     2,689 ps                             one core period plus the register port's
                                                                             outside budget
top scan ports in func and capture      setup over two cycles, hold on the   scan_enable deselects the scan inputs in
                                        launch edge                          these modes, and the tester holds the ports
                                                                             still, which the testbench asserts for
                                                                             scan_in
top scan inputs to clk_reg, in func     setup bounded to 1,778 ps,           an asynchronous crossing that reaches only
                                        hold not checked                     scan data pins, which scan_enable deselects
======================================  ===================================  ============================================

The crossing bounds in the scan modes assume that the tester holds both
resets inactive, as *Auger-VPI integration notes*, section 6.1 asks.

7.4 Other targets
-----------------

The remaining targets are listed in the table below.

=========================================  ==========================================================
Target                                     Value
=========================================  ==========================================================
setup and hold                             all three modes, SS and FF corners
clock uncertainty                          25 ps setup, 8 ps hold, all clocks
on-chip variation                          5% early and late on cells and nets, 10% on the macros
SLVT cells                                 at most 32% of all cells
static IR drop at workload power           1.8% top, 0.6% partition (section 6.7)
shift arrival windows                      adjacent phase groups at least 0.9 ns apart, SS and FF
scratchpad throughput                      at least 512 bits per cycle at the eight input ports
recurrence round trip                      at most 10 cycles without contention, for a beat
                                           accepted after its RECUR has been dispatched
memory read stream, alone                  at least 0.9 R beats per cycle at 20 and 60 cycles of L2
                                           latency, for rows of a multiple of 8 beats, because a
                                           shorter burst holds a whole block
memory read stream beside a stalled one    at least 90% of its rate beside a flowing one, at 20
                                           cycles of L2 latency
memory write stream, alone                 at least 0.9 W beats per cycle
reset length                               32 ns (*Auger-VPI interface*, section 6)
=========================================  ==========================================================

With the 1.25 ns phase spacing, the 0.9 ns separation leaves 0.35 ns for the
combined spread of two adjacent phase trees at each corner.

8. Verification
===============

8.1 Reference model
-------------------

A Python reference model of the descriptors, streams, element packing, bank
contents and register counters comes before the RTL.  It is transaction-level
and untimed, and it generates the test cases in ``tests/cases/``.

8.2 Model checking of the memory stream engine
----------------------------------------------

The ordering rules of the memory stream engine are a main job of the block,
so two Murphi models check them.  ``make model`` runs both, and each must
finish within five minutes.  The AXI4 message model covers the transactions
between the engine and L2, and treats a message that a state does not expect
as an error.  The memory-buffer model follows the engine cycle by cycle.  It
holds the block table, the block list of each slot, the low register of each
slot, the shared output queue toward the crossbar, the feed credits and the
W order.  Both check block ownership, data, order and deadlock.  Each
variant switches off one rule and must fail in the stated way, which shows
that the property can fail.  The results are listed in the table below.

==============  ===================================  ===================  =========
Model           Rules in force                       Result               States
==============  ===================================  ===================  =========
AXI4 messages   as designed                          no error             34,974
AXI4 messages   W held until AWREADY                 liveness violated    14,594
memory buffer   starvation rule and share cap        no error             2,767,944
memory buffer   as designed, one-beat output queue   no error             2,715,884
memory buffer   neither rule                         liveness violated    7,300,356
memory buffer   starvation rule only                 share check fails    189
==============  ===================================  ===================  =========

The findings, and the test that each counterexample became, are listed in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 4 50 46

   * - No.
     - Finding
     - Test
   * - 1
     - Without a limit on reservation, a read stream whose target has stalled
       takes every block.  A stream dispatched later never issues an AR, and
       the fabric waits for it forever.  With the starvation rule and the
       share cap, every stream whose target and source keep running
       completes.
     - Memory run: stream B to a port that is never drained, then stream A to
       another port.  A must complete.
   * - 2
     - With two slots the share cap alone leaves the second slot a block, so
       the deadlock appears only with both rules off.  With four slots the
       cap alone is not enough: a lone stalled stream takes 10 of the 16
       blocks, a second stalled stream the other 6, and a third finds none.
       The starvation rule is therefore kept.
     - Worked by hand in section 2.6, not model-checked.
   * - 3
     - Without the share cap, two stalled streams dispatched in the same
       cycle split the blocks unevenly.  With the cap, every stream holds at
       most its share.
     - Memory run: a stalled read stream and a running one dispatched in the
       same cycle.  The running one keeps its share.
   * - 4
     - Credits, credits held by a slot, queued beats and landing entries
       always add up to the landing depth, and a stalled target never blocks
       the shared output queue, because the credit is taken at the low-entry
       read.
     - Invariant of the model.  The memory runs with a stalled target cover
       it in the RTL.
   * - 5
     - A pair straddles two blocks when a burst has an odd length.  Freeing a
       block at its last entry, even the low half of a pair, needs a low
       register in each slot, because a shared one is overwritten.
     - Memory mixed-traffic run, whose rows of 7 beats make bursts of odd
       length.
   * - 6
     - With one credit per target and two slots a three-beat output queue
       never fills, so the room check is reached only with a one-beat queue.
     - The one-beat variant of the model.
   * - 7
     - W must not wait for AWREADY, because a slave may wait for a W beat
       before it raises AWREADY.
     - Memory run with an L2 mode in which AWREADY rises only after the
       burst's first W beat.

The models were made small enough to finish, with the decisions listed
below.

- The memory-buffer model has 2 slots, 3 blocks of 2 entries, one landing
  entry per target and a three-beat output queue.  Its share cap takes the
  form (blocks - idle slots) / busy slots, which suits that size.
- A read stream has three bursts, and its first burst is one or two entries,
  chosen at dispatch.
- Whether a target stalls, and how much a write source supplies, are fixed at
  dispatch.
- Feed slots take turns on the read port, and feed and W alternate on it.  R
  data and drain staging share the write port.
- Only the last slot writes, with one burst per write stream.
- The AXI4 message model has 2 slots and 2 bursts of 2 beats.  R is always
  taken and a write source supplies 0 to 4 beats.  The slave interleaves R
  across IDs in order per ID, matches W to the oldest AW, and may wait for W
  before it raises AWREADY.

The models leave out the full size (4 slots, 16 blocks of 8 entries, landing
depths of 6 and 4), bursts longer than two entries, the two-cycle delay
before a credit take reaches the crossbar counter, the three-cycle read
latency, and the cycle between choosing and making a reservation.  They also
leave out the four-beat W queue, two write streams at once, multi-burst
writes, short source pauses, reset, error responses, BIST and the four-slot
share-cap case.  These are left to the testbench.

The contract sets no length limit for a MEM_READ to a bank.  The model lets a
stream of more than 256 lines wrap, with later lines overwriting earlier ones,
as the line addresses wrap modulo 256 (*Auger-VPI interface*, section 4.1).

8.3 Testbench runs
------------------

The self-checking testbench is written from this specification apart from
the RTL.  It drives only ``vpi_top``'s ports and runs in Verilator for
sign-off, in at most twelve runs that take under 40 s together.  The same
bench runs in the four-state simulator and on netlists.  The runs are listed
in the table below.

============  ===================================================================================
Run           Checks
============  ===================================================================================
workload      all four partitions stream from their scratchpads with at least two bank swaps
              each inside the window and the fabric always ready, print
              ``FIGURE fabric_bits_per_cycle N`` and give the activity for power
recurrence    round trip, order at the bypass (R3), write-port priority (R4), one beat per
              cycle, two streams into u_partition0 and u_partition1 at once (C2), fills
              into a bank beside a streaming port (S2), both input ports of each partition
              on one bank at 0.45 lines per cycle or more each, with streams of 257 rows in
              both read slots, and the second input port alone at 0.9 lines per cycle or more
memory        AXI4 protocol checker, stalled write stream (R2), rates at 20 and 60 cycles
              (R5), later stream beside a flowing and a stalled one at both latencies (S1,
              C4), passing a busy port (S4), write rate (S6), the Murphi findings of
              section 8.2
reset_core    rst_core_n alone in mid-traffic, with the L2 model reset with it (L2, L5)
reset_reg     rst_reg_n alone at every crossing pointer value (L3)
reset_both    both resets from a random start state and in each cycle of a crossing transfer
bist          memory BIST passes on all 14 macros in 1,024 to 1,129 core cycles, and a second
              seed (0xFFFFFFFF) takes the same length to within 20 cycles.  A BIST_SEED write
              during BIST is accepted and the BIST still passes.  From 6,500 ns collision
              reads are corrupted (section 4) and a BIST must leave all 14 fail flags clear.
              From 7,800 ns the address fault is on and a BIST must set all 14 (0x3FFF).
              Register behaviour during BIST
shift_power   test mode with random scan data, the activity for shift power.  Before it, 1, 3
              and 5 capture pulses (clk_test with test_mode 1 and scan_enable 0) in the middle
              of recurrence streams into bank fills, which must then complete with correct
              data
cases         model-generated cases from ``tests/cases/``
registers     all registers, illegal descriptors, unmapped addresses, full queue.  A
              descriptor passing a stalled port, with 0 to 6 older reads waiting for stalled
              port 0.  A read of the other bank for port 1 must pass them and count exactly
              once in CMD_DONE, and a fill of bank 0 behind them must not pass the reads of
              bank 0
random        random legal descriptors against a scoreboard
============  ===================================================================================

Each reset run also makes an access in the first cycle after the reset ends,
and asserts that no port handshakes while the logic behind it is in reset.
The memory and recurrence runs print each rate with its bound and fail on a
miss.  The plusarg ``+bound_percent=N`` scales every one of these bounds, and
with N = 250 both runs fail on each rate.  The results of each run are kept in
*Auger-VPI design review*, next to the finding that the run covers.  In the
bist run a BIST takes 1,067 core cycles.  The collision reads leave every fail
flag clear, because BIST never reads and writes one buffer row on the same
edge.

The bench's mutants of the top's RTL give the result listed in the table
below, against the 85% that sign-off requires.

===========================  ===========  ========
Level                        Caught       Score
===========================  ===========  ========
vpi_top                      28 of 30     93%
===========================  ===========  ========

Neither survivor points to a missing test, as the table below shows.

=========================  ====================================  ==========================================
Unit                       Mutant                                Reason it survives
=========================  ====================================  ==========================================
dispatcher                 a change to ``queue_valid``           equivalent, because the valid bits are
                                                                 packed from entry 0
recurrence engine          the read arbiter's first grant after  an order that *Auger-VPI interface*
                           reset                                 leaves free
=========================  ====================================  ==========================================

8.4 What runs where
-------------------

The checks and where they run are listed in the table below.

=================  ===============================================================================
Where              Check
=================  ===============================================================================
CI, every landing  ``signoff run --only lock,design,bench`` on each level, mutants once the
                   bench passes, coverage from RTL freeze
CI                 pytest of the reference model, the floorplan check and the parasitics
                   corner check
CI                 flow through global placement of vpi_partition_north, failing on an
                   unconstrained endpoint, an unmatched constraint, an illegal macro or an
                   unconnected supply
CI                 equivalence of that netlist to the RTL
CI                 ``signoff run --early`` on each level
CI                 floorplan and scan check of the placed design against section 6 and section 5
                   (utilization, keep-outs, pin sides, macro orientation, chains, routing layers)
outside CI         Murphi models (``make model``)
outside CI         full rebuild to GDS and sign-off of all levels (``make signoff``)
outside CI         hand-off views of every level, with parasitics at SS, TT and FF in which
                   every loaded net is annotated (``make handoff``)
outside CI         power and IR drop of each partition in the shift workload (section 6.7)
outside CI         scan shift simulation of all 43 chains through the top's netlist, with the
                   partitions' netlists in place
outside CI         memory BIST on all 14 macros on the netlist
outside CI         four-state simulation, no control output unknown after reset
outside CI         flat timing across the hierarchy and shift arrival windows at SS and FF
                   (section 8.5)
=================  ===============================================================================

The top's scan check drives and compares every chain at the top's ports.
Chain 8p+k enters at ``scan_in[8p+k]``, passes the top's port and hold
buffers into chain k of u_partition{p} and leaves at ``scan_out[8p+k]``.
Partition p's chains shift on clk_shift{p}, and chains 32 to 42 run through
the top's own flops.  The bench shifts in whole frames of four clk_test
cycles, so a load of the longest chain takes 1,321 frames, and one capture
pulse separates load and unload.  The length of each chain is taken from
the chain report of its level.  A chain through a partition fails when it
enters another partition chain, leaves at another port or changes
``scan_out`` outside its partition's phase.  Any chain fails when its
traced length differs from its report or when it unloads a bit other than
the one loaded or captured.

The testbench, the Murphi models and the flow of every level have run.  The
release run at commit ``d1ca842`` (``make signoff`` from a clean checkout,
138 minutes) built both partition variants and the top to GDS with their
hand-off views, and the figures of sections 1.2, 3.4, 5.1 and 5.4 come from
these layouts.  The results of that run are listed in the table below.

==============================================  ==============================================
Check                                           Result in the release run
==============================================  ==============================================
sign-off, vpi_partition_north                   SIGNOFF PASS, 29 checks, setup +26.8 ps, hold
                                                +16.3 ps
sign-off, vpi_partition_east                    SIGNOFF PASS, 29 checks, setup +29.9 ps, hold
                                                +15.5 ps
sign-off, vpi_top                               SIGNOFF PASS, 30 checks, setup 0 ps at the
                                                lockup latches, hold +0.7 ps
power and IR, shift workload                    passes on every level (section 6.7)
scan shift through every chain on the netlist   8 chains of each variant and the top's 11 pass
memory BIST on the netlist                      both banks of each variant in 1,033 cycles,
                                                all 14 macros of the top in about 1,066
four-state run after reset                      no unknown control output (619 cycles in
                                                each variant, 893 in the top)
SLVT share                                      2.0%, 1.6% and 12.3%
floorplan and scan targets                      every item passes on every level
shift windows of adjacent groups                995.4 ps at SS, 1,122.3 ps at FF
flat timing                                     fails, section 8.5
cell census                                     passes, section 1.2
==============================================  ==============================================

Each of the simulations and the own checks was seen to fail on a bad input
when it was written.  The placement figures are in *vpi_top: first
placement of the L* and in *Auger-VPI design review*.

8.5 Flat timing and shift windows
---------------------------------

Sign-off times each level on its own, so two checks of the project time
``vpi_top`` with both partition variants linked in as modules.  The top's
routed netlist and the two variants' routed netlists are read together.
u_partition0 and u_partition1 link to ``vpi_partition_north``, and
u_partition2 and u_partition3 to ``vpi_partition_east``.  Each partition
instance reads its variant's extracted parasitics under its own instance
path, and the top reads its own.  The top's constraints of the mode are then
read with the clock tree marked as built and all clocks propagated.  The
top's parasitics are read a second time, because the constraints set the
port loads after the first read.

Each mode is timed at each corner in a session of its own, as sign-off does.
The slow corner reads the kit's SS cell libraries of all three thresholds,
and the fast corner the FF libraries.  The banks and buffer macros have one
typical view, which both corners read, so figures of paths through a macro
are estimates.  ASAP7 has one set of extraction rules, so by default both
corners read the same extracted file of each level (``FLAT_SPEF_slow`` and
``FLAT_SPEF_fast`` can name one file per corner).

The make targets are listed in the table below.  Each prints the files that
it read, its tables, its problems and a last line that ends in PASS or FAIL,
and exits nonzero on FAIL.  The sessions run side by side under ``make -j``,
one thread each unless ``FLAT_THREADS`` is set.

=====================  ==================================================  =============================
Target                 Result                                              Report
=====================  ==================================================  =============================
``flat-timing``        setup and hold WNS and TNS, worst fabric port       ``build/flat/timing.txt``
                       path and worst slack by instance, for each mode
                       and corner
``shift-windows``      clock arrival window of each phase group and the    ``build/flat/windows.txt``
                       gap between adjacent groups, at SS and FF
``flat-bad-inputs``    five bad inputs, each of which must fail with its   ``build/flat/bad/``
                       own message
=====================  ==================================================  =============================

A run fails on any of the faults listed in the table below.  A missing
input, a crash or a report without its last line is a failure, never a pass.

================================  ==========================================================
Fault                             Test
================================  ==========================================================
missing input                     every library, netlist, constraint and parasitics file
                                  named must be readable
link                              every leaf cell has a library cell, and each partition
                                  instance is a module of its own variant
parasitics of another block       the ``*DESIGN`` name of each file must equal the module
                                  of its instance, or the file is not read
unannotated net                   every net with a driver and a load, in each partition and
                                  in the top, has full parasitics
constraint gap                    no unconstrained endpoint, no input that no delay or
                                  exception times, no generated clock without its master
timing                            setup and hold slack at least 0 in every mode and corner,
                                  fabric port paths included
shift windows                     each adjacent pair at least as far apart as section 7.4
                                  requires, at both corners
================================  ==========================================================

The fabric ports carry 355 ps of external delay in the top's constraints, so
a fabric port path with positive slack keeps the budget of section 7.1.
Unclocked registers (the phase generator outside the test modes) are listed
and do not fail a run.  An input port that drives nothing is listed apart
from the unconstrained endpoints, since it has no path to time.

A shift arrival window covers every register clock pin that clk_shift{g}
reaches, the banks included.  Partition g must be clocked by clk_shift{g}
alone, and a register on two phases fails the run.  The window of group g
runs from the earliest early arrival to the latest late arrival of the
rising edge at these pins, with the constraints' 5% derates and without
pessimism removal.  The gap between group g and group g+1 is ::

    gap = (rising edge of g+1 + earliest arrival in g+1) - (rising edge of g + latest arrival in g)

This is 1,250 ps plus the difference of the two latencies.  The pair from
group 3 to group 0 of the next frame is taken across the 5 ns frame.  The
window is compared with the timer's latency report, and a difference of more
than 0.5 ps fails the run.

Until the routed top has its extracted parasitics, the checks can be run on
a development netlist, with ``FLAT_TOP_NETLIST`` set to it and
``FLAT_TOP_SPEF`` left empty.  The top's nets are then timed without wires,
and the run always fails with a line that names the development run.
