..
   ==========================================================================
   interface.rst: ports, registers and ordering rules of Auger-VPI
   ==========================================================================

=========================
Auger-VPI interface
=========================

1. Overview
===========

Auger-VPI moves vector data between the compute fabric of one accelerator
tile and three sources: the scratchpad banks in its four partitions, the
tile's L2 slice over AXI4, and the fabric's own output ports through the
recurrence engine.  Software writes affine stream descriptors through the
register port.  Each descriptor names one source and one destination, and
the block moves the data without further help.

All transfers on valid/ready ports complete on a rising clock edge at which
both valid and ready are high.  Once fabric_in{k}_valid is high, it and the
data stay until the transfer or a core reset.  The fabric may drop
fabric_out{p}_valid before its transfer.

Every output is driven by a flip-flop, except axi_arvalid, axi_awvalid,
axi_wvalid, axi_rready and axi_bready, which are also gated by the rst_core_n
pin, and reg_ack, which is also gated by the rst_reg_n pin and, for a core
register, by the rst_core_n pin.  Each of them falls as soon as its reset is
asserted.  While test_mode is 1, fabric_in{k}_valid, the AXI4 valids and
readies and reg_ack are held low, because scan shift loads arbitrary data into
the registers behind them.  A data output is defined only while its valid is
high.

2. Top-level ports
==================

2.1 Clocks, resets and test
---------------------------

The clock, reset and test inputs of ``vpi_top`` are listed in the table
below.

==================  =====  ======  =====================================================
Port                Dir    Width   Function
==================  =====  ======  =====================================================
clk_core            in     1       core clock, 889 ps
clk_reg             in     1       register port clock, 4.0 ns, asynchronous to clk_core
clk_test            in     1       test clock, 1.25 ns; stopped in functional mode
rst_core_n          in     1       core reset, active low, asynchronous assertion
rst_reg_n           in     1       register port reset, active low, asynchronous assertion
test_mode           in     1       1 in scan shift and scan capture
scan_enable         in     1       1 in scan shift; changes only while clk_test is stopped
scan_in             in     43      scan chain inputs (chains 0 to 31 in the partitions)
scan_out            out    43      scan chain outputs
==================  =====  ======  =====================================================

Chains 8p to 8p+7 run through partition p.  Chains 32 to 42 belong to the top.
Each starts and ends on the phase given in *Auger-VPI integration notes*,
section 6.3, and chains 34, 36 and 40 pass to the next phase on their way.

2.2 Fabric ports
----------------

Input vector port k (k = 0 to 7) carries data to the fabric.  Output vector
port p (p = 0 to 3) carries data from the fabric.  Input ports 2p and 2p+1 and
output port p are served by partition p.

========================  =====  ======  =========================================
Port                      Dir    Width   Function
========================  =====  ======  =========================================
fabric_in{k}_valid        out    1       vector on fabric_in{k}_data is valid
fabric_in{k}_ready        in     1       the fabric accepts the vector
fabric_in{k}_data         out    256     vector, element 0 in the low bits
fabric_out{p}_valid       in     1       vector from the fabric is valid
fabric_out{p}_ready       out    1       the block accepts the vector
fabric_out{p}_data        in     256     vector, element 0 in the low bits
========================  =====  ======  =========================================

2.3 AXI4 master
---------------

The AXI4 master uses the channel signals below, with the AXI4 meanings.  All
bursts are INCR (axi_arburst and axi_awburst are 2'b01) with 16-byte beats
(axi_arsize and axi_awsize are 3'b100).  No burst is longer than 8 beats or
crosses a 4 KB boundary.  axi_wstrb is all ones.

===============  =====  ======  ===============  =====  ======
Port             Dir    Width   Port             Dir    Width
===============  =====  ======  ===============  =====  ======
axi_arvalid      out    1       axi_awvalid      out    1
axi_arready      in     1       axi_awready      in     1
axi_arid         out    4       axi_awid         out    4
axi_araddr       out    32      axi_awaddr       out    32
axi_arlen        out    8       axi_awlen        out    8
axi_arsize       out    3       axi_awsize       out    3
axi_arburst      out    2       axi_awburst      out    2
axi_rvalid       in     1       axi_wvalid       out    1
axi_rready       out    1       axi_wready       in     1
axi_rid          in     4       axi_wdata        out    128
axi_rdata        in     128     axi_wstrb        out    16
axi_rresp        in     2       axi_wlast        out    1
axi_rlast        in     1       axi_bvalid       in     1
                                axi_bready       out    1
                                axi_bid          in     4
                                axi_bresp        in     2
===============  =====  ======  ===============  =====  ======

rst_core_n is the AXI4 interface reset.  The L2 slice's port must be reset
whenever rst_core_n is asserted.  While rst_core_n is in effect, axi_arvalid,
axi_awvalid, axi_wvalid, axi_rready and axi_bready are low.

Memory stream slot s (s = 0 to 3) uses AXI ID s on both the read and the
write channels.  A nonzero axi_rresp or axi_bresp is recorded in the STATUS
register (bit 4) and the data is used as received.

2.4 Register port
-----------------

The register port runs on clk_reg.  Its signals are listed in the table
below.

============  =====  ======  ==================================================
Port          Dir    Width   Function
============  =====  ======  ==================================================
reg_req       in     1       request; held with its address and data until acknowledged
reg_ack       out    1       high for one clk_reg cycle to complete the request
reg_write     in     1       1 for a write, 0 for a read
reg_addr      in     16      byte address, bits 1:0 are ignored
reg_wdata     in     32      write data
reg_rdata     out    32      read data, valid while reg_ack is high
============  =====  ======  ==================================================

A request completes on the clk_reg edge at which reg_req and reg_ack are both
high.  The requester may change or drop reg_req in the cycle after that edge.
reg_ack is never high in two consecutive cycles, so a request held high across
the completing edge is taken as a new request.  While rst_reg_n is in effect,
reg_ack is low.  For a core register it is also low while rst_core_n is low.
A completion that the requester does not see has no effect in the block.

3. Registers
============

The registers are listed in the table below.  Registers marked "core" need
the core domain.  Their request is acknowledged only while the core-ready
flag, synchronized into clk_reg, is set (STATUS bit 0) and the rst_core_n pin
is high.  All other registers are acknowledged in the cycle after the
request, also while the core is in reset.  Reads of unlisted addresses return
0 and writes to them are ignored.  Bits not listed read 0.

========  ============  ======  =====  ===============================================
Address   Name          Access  Core   Contents
========  ============  ======  =====  ===============================================
0x0000    ID            RO      no     0x56504931
0x0004    STATUS        RO      no     see section 3.1
0x0010    CMD0          RW      no     descriptor word 0 (control)
0x0014    CMD1          RW      no     descriptor word 1 (start)
0x0018    CMD2          RW      no     descriptor word 2 (length, rows)
0x001C    CMD3          RW      no     descriptor word 3 (stride)
0x0020    CMD_PUSH      WO      yes    any write queues CMD0 to CMD3 as one descriptor
0x0024    CMD_PUSHED    RO      no     [15:0] descriptors queued since reset
0x0028    CMD_DONE      RO      no     [15:0] descriptors completed since reset
0x0030    BIST_SEED     RW      no     LFSR seed for memory BIST (0 is taken as 1)
0x0034    BIST_CTRL     WO      yes    bit 0 = 1 starts memory BIST on all 14 macros
0x0038    BIST_STATUS   RO      no     see section 3.2
========  ============  ======  =====  ===============================================

A write to CMD_PUSH is acknowledged only when the command crossing has a free
entry, so a full queue stalls the register port rather than losing a
descriptor.  Both counters wrap at 16 bits.  Software waits for completion by
reading CMD_DONE until it equals CMD_PUSHED.  An illegal descriptor counts in
CMD_DONE when it is decoded, which can be ahead of older legal descriptors.

A register write takes effect on the edge that completes it.  CMD0 to CMD3
and BIST_SEED read back all 32 bits as written.  Writes to RO registers are
acknowledged and ignored.  Reads of write-only registers return 0.  A read of
CMD_PUSH or BIST_CTRL waits for core ready only, not for a free entry.  The
BIST seed is taken when BIST_CTRL is written.  BIST takes about 1,033
clk_core cycles per macro and leaves the contents of every macro undefined.

3.1 STATUS
----------

The STATUS bits are listed in the table below.

=====  ====================================================================
Bit    Meaning
=====  ====================================================================
0      core ready: the core is out of reset and accepts core registers
1      descriptor error seen since the last core reset (an illegal
       descriptor, section 4.3)
2      BIST running
3      BIST done, results in BIST_STATUS
4      AXI4 error response seen since the last core reset
=====  ====================================================================

3.2 BIST_STATUS
---------------

BIST_STATUS bits 13:0 are the per-macro fail flags, valid when bit 16 (done)
is set.  Bits 7:0 are the scratchpad banks in the order partition 0 bank 0,
partition 0 bank 1, partition 1 bank 0 and so on.  Bits 9:8 are the response
buffer macros and bits 13:10 the recurrence buffer macros.  Bit 17 is set
from the BIST_CTRL write until BIST has finished, including the time in which
the request waits for running streams to complete.  STATUS bit 2 follows it.
Bit 16 is clear while bit 17 is set, because a BIST_CTRL write clears bit 16
and STATUS bit 3.  Bit 16 can rise up to two clk_reg cycles after bit 17
falls, so software polls bit 16.

4. Descriptors
==============

4.1 Format
----------

A descriptor is four 32-bit words.  The fields are listed in the table below.

======  =======  ============  ===================================================
Word    Bits     Field         Meaning
======  =======  ============  ===================================================
CMD0    2:0      kind          0 SPAD_READ, 1 SPAD_FILL, 2 MEM_READ, 3 MEM_WRITE,
                               4 RECUR; 5 to 7 are illegal
CMD0    5:3      port          input port k, for a destination that is a port
CMD0    6        to_bank       MEM_READ and RECUR: the destination is a bank
CMD0    9:7      bank          bank index 2p+b (partition p, bank b)
CMD0    11:10    out           output port p, for a source that is an output port
CMD0    13:12    elem          element size: 0 = 8, 1 = 16, 2 = 32, 3 = 64 bits
CMD0    15:14    repeat        element repeat: 0 = 1, 1 = 2, 2 = 4, 3 = 8 times
CMD0    23:16    line          MEM_READ and RECUR to a bank: first line written
CMD1    31:0     start         L2 byte address, or scratchpad line (bits 7:0)
CMD2    15:0     length        units per row, 1 to 65535
CMD2    31:16    rows          rows, 1 to 65535
CMD3    31:0     stride        signed step between row starts (bytes or lines)
======  =======  ============  ===================================================

A row is `length` consecutive units from its start.  Row r starts at
start + r x stride.  L2 addresses wrap modulo 2^32.  Scratchpad line addresses
wrap modulo 256.  A MEM_READ or RECUR to a bank writes consecutive lines from
the line field, two lines per 256-bit beat, so a RECUR of n beats fills 2n
lines.

4.2 Kinds
---------

The five kinds are described in the table below.  The unit is a 128-bit
scratchpad line, a 128-bit AXI4 beat or a 256-bit recurrence beat.

==========  ========================  ========================  ============  ==================================
Kind        Source                    Destination               Unit          Completes when
==========  ========================  ========================  ============  ==================================
SPAD_READ   bank (bank field)         input port (port field)   line          the last vector is accepted
SPAD_FILL   output port (out field)   bank (bank field)         line          the last line is written
MEM_READ    L2 (start, stride)        port, or bank if to_bank  AXI4 beat     the destination completes
MEM_WRITE   output port (out field)   L2 (start, stride)        AXI4 beat     the last B response is received
RECUR       output port (out field)   port, or bank if to_bank  256-bit beat  the destination completes
==========  ========================  ========================  ============  ==================================

Source lines and beats are consumed in order.  A 256-bit vector from the
fabric supplies two lines or two AXI4 beats, low half first.  When a stream
needs an odd number of lines or beats, the high half of its last vector is
discarded.  A stream from L2 to a port or bank pairs its AXI4 beats into
256-bit beats in the same way.

An input port packs its stream into 256-bit vectors.  The stream is a sequence
of elements of `elem` bits, taken from each line or beat from the low bits up.
Each element is issued `repeat` times in a row.  The issued elements fill
vectors from element 0 upward.  A stream that ends with a partly filled vector
issues it with the unused high elements zero.  A SPAD_READ stream of n lines
with repeat r therefore gives ceil(n x r / 2) vectors.  The elem and repeat
fields of SPAD_FILL and MEM_WRITE are ignored.

4.3 Legal descriptors
---------------------

A descriptor is illegal if its kind is 5 to 7, if a SPAD_READ names a bank
outside the port's partition, if a SPAD_FILL names a bank outside the output
port's partition, if length or rows is 0, or if a MEM_READ or MEM_WRITE start
or stride is not a multiple of 256 bytes, or if a RECUR to a bank carries
more than 32,767 beats.  An illegal descriptor moves no
data, counts as completed in CMD_DONE and sets STATUS bit 1.

4.4 Dispatch and order
----------------------

Descriptors wait in an eight-entry queue.  Each cycle the dispatcher starts
the oldest waiting descriptor whose resources are free, and it may pass over
older descriptors that are waiting for other resources.  The resources are
the input port, the output port, the bank, and a memory stream slot (any of
four) for MEM_READ and MEM_WRITE.

Order is kept per resource.  A descriptor never starts ahead of an older
waiting descriptor that names the same input port, output port or bank.  Two
descriptors that share no resource run in either order, and their data may
interleave at any rate.

Each input port accepts one running and one next stream.  The next stream
starts in the cycle after the running stream has issued its last read, so a
port that reads bank 0 and then bank 1 loses no cycle at the swap.  Only a
SPAD_READ can wait as the next stream behind another SPAD_READ.  A MEM_READ
or RECUR to a port starts only when the port is idle.  Each output port
accepts one stream at a time, and each bank one fill, or reads from both input
ports of its partition.

An output port accepts vectors before any stream is set up for it.  They wait
in its FIFO for the next SPAD_FILL, MEM_WRITE or RECUR from that port.  A
MEM_READ to a bank has no length limit: lines past the 256th wrap and
overwrite earlier ones.

5. Outcomes where requests meet
===============================

The table below gives the outcome wherever two requests can meet on one
address or resource.

==============================================  ======================================================
Case                                            Outcome
==============================================  ======================================================
Two SPAD_READ streams on one bank               Both run; the bank alternates reads between them.
A SPAD_READ and a fill of the same bank         The later one waits until the earlier has issued
                                                its last bank access (swap interlock), in queue
                                                order.
Two fills of one bank                           In queue order.
A MEM_READ and a RECUR to one input port        In queue order, one after the other.
A descriptor for a busy port, bank or           It waits in the queue; younger descriptors for
output port                                     free resources pass it.
Fifth memory stream while four run              It waits for a free slot.
Register write during BIST                      Accepted.  Descriptors are queued and start when
                                                BIST has finished.
BIST_CTRL write while streams run               BIST starts when every dispatched stream has
                                                completed.  Descriptors still in the queue start
                                                after BIST.
BIST_CTRL write while BIST runs                 Ignored (acknowledged).
Register access during a core-only reset        Non-core registers answer.  A core register
                                                access is not acknowledged while rst_core_n is
                                                low, and completes once STATUS bit 0 is set
                                                again.
Core register access during a reg-only reset    Not acknowledged while rst_reg_n is in effect.
CMD_PUSH with the queue full                    Acknowledged when an entry frees.
A MEM_WRITE and a MEM_READ, or two MEM_WRITEs,  Order free.  Software that needs an order waits
on the same L2 bytes                            for CMD_DONE to reach the first before it pushes
                                                the second.
==============================================  ======================================================

6. Resets
=========

rst_core_n resets the core domain: every stream, the partitions, the memory
stream engine, the recurrence engine, both pointers of the command crossing
and every queued descriptor.  It abandons a BIST run and leaves the contents
of the banks as they are.  rst_reg_n resets the register port, both pointers
of the command crossing and every descriptor that has not yet been
dispatched.  A descriptor that the dispatcher has already selected is still
issued.  Streams that have already been dispatched keep running, and are not
counted in CMD_DONE when they complete.

The registers that each reset clears are listed in the table below.  rst_reg_n
alone leaves STATUS, bit 0 included, and BIST_STATUS as they are.

=====================================  ==============  ==============
Registers                              rst_core_n      rst_reg_n
=====================================  ==============  ==============
CMD_PUSHED, CMD_DONE                   cleared to 0    cleared to 0
CMD0 to CMD3, BIST_SEED                kept            cleared to 0
STATUS, BIST_STATUS                    cleared         kept
=====================================  ==============  ==============

Each reset must be held low for at least 32 ns (8 clk_reg cycles and 36
clk_core cycles) with both clocks running.  It may be asserted at any time.

While rst_core_n is in effect, fabric_in{k}_valid, fabric_out{p}_ready and
the AXI4 valids and readies listed in section 2.3 are low.  The AXI4 signals
fall with the rst_core_n pin itself.  The fabric ports close when the reset
reaches the partitions, up to 7 clk_core cycles after the pin falls.

No core register access completes at a clk_reg edge at which rst_core_n is
low.  The request stays pending through the reset and completes once STATUS
bit 0 is set again.  A CMD_PUSH then queues its descriptor once, and it
counts once in CMD_PUSHED.

An access may be made in the first clk_reg cycle after a reset ends.  After
rst_reg_n rises, the register port acknowledges nothing until its own
synchronized reset has released, four or five clk_reg edges later.  A core
register also waits for STATUS bit 0.

7. Partition ports
==================

The partition ``vpi_partition`` (hardened as vpi_partition_north and
vpi_partition_east) has the ports below.  rst_core_n here is a synchronous
reset from the top's reset pipeline.  All ports are on ``clk``, the
partition's one clock pin, which the top drives from the partition's phase
gate with clk_core in functional mode, the partition's shift phase in scan
shift and the capture pulse in scan capture.

=======================  =====  ======  ==================================================
Port                     Dir    Width   Function
=======================  =====  ======  ==================================================
clk                      in     1       clock of every register, in every mode
rst_core_n               in     1       synchronous reset, active low
test_mode                in     1       1 in scan shift and capture, holds the fabric
                                        input valids low
scan_enable              in     1       scan shift
scan_in                  in     8       chain inputs
scan_out                 out    8       chain outputs
fabric_in0_*             both   258     input port 2p, as section 2.2
fabric_in1_*             both   258     input port 2p+1
fabric_out_*             both   258     output port p
feed_valid               in     1       feed beat valid
feed_tag                 in     4       [1:0] destination: 0, 1 port; 2, 3 bank;
                                        [2] half: only bits 127:0 carry data;
                                        [3] last beat of the stream
feed_data                in     256     feed beat
feed_credit              out    4       one pulse per beat taken from that destination
drain_valid              out    1       drain beat valid
drain_last               out    1       last beat of the output port's stream
drain_data               out    256     drain beat
drain_credit             in     1       one pulse per entry freed in the top's drain receiver
desc_valid               in     1       descriptor valid
desc_ready               out    1       descriptor accepted; low in reset
desc_data                in     64      partition descriptor, section 7.1
status_port_done         out    2       pulse: stream on port 0 or 1 completed
status_fill_done         out    2       pulse: fill of bank 0 or 1 completed
status_out_done          out    1       pulse: output port stream to drain completed
bist_start               in     1       pulse: start BIST on both banks
bist_seed                in     32      LFSR seed, held while BIST runs
bist_done                out    1       BIST finished; held until the next start
bist_fail                out    2       bank 0 and bank 1 failed
=======================  =====  ======  ==================================================

Each feed destination starts with its landing buffer's depth in credits (6
for each port, 4 for each bank).  The top sends a beat only with a credit.
The drain starts with 4 credits.  The top returns each credit one cycle after
the beat leaves its drain receiver, and the partition sends in the cycle after
it counts a credit, which sustains one drain beat per cycle.

7.1 Partition descriptor
------------------------

The partition descriptor fields are listed in the table below.

=====  ========  ========  =========================================================
Bits   Field     Kinds     Meaning
=====  ========  ========  =========================================================
2:0    kind      all       0 SPAD_READ, 1 SPAD_FILL, 2 PORT_FEED, 3 BANK_FEED,
                           4 OUT_DRAIN
3      port      0, 2      input port 0 or 1
4      bank      0, 1, 3   bank 0 or 1
6:5    elem      0, 2      element size code
8:7    repeat    0, 2      element repeat code
16:9   start     0, 1, 3   first line
24:17  stride    0, 1, 3   step between row starts, in lines, modulo 256
40:25  length    0, 1, 3   lines per row
56:41  rows      0, 1, 3   rows
41:10  count     4         256-bit beats to send to the drain
=====  ========  ========  =========================================================

PORT_FEED makes the port's next stream take feed beats until one tagged last.
BANK_FEED makes the bank's next fill take feed beats for that bank and write
them to consecutive lines from `start` (stride, length and rows are not used),
until the beat tagged last.  A beat tagged half writes one line.  OUT_DRAIN sends the next `count` vectors of the
output port to the drain, the last one tagged with drain_last.  An OUT_DRAIN
with a count of 0 completes at once with a status_out_done pulse.  The
partition leaves reset on the clk edge after rst_core_n returns high, so
the top must send nothing in the cycle in which rst_core_n rises.
