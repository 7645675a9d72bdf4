..
   ==========================================================================
   netlist_checks.rst: scan, BIST, unknown-output and SLVT checks
   ==========================================================================

=============================
Netlist checks of the levels
=============================

1. Run
======

The checks were run on the routed partitions of north route 4 and east
route 3 in the table of runs (``build/LEVEL/final.v``) and on the RTL of
the top, whose layout is placed but not routed. Each check is a make target
of ``tools/netlist.mk`` that prints one result line and fails on a failed
check, an unreadable input or a simulator exit other than 0. The netlists
are simulated from X, without delays, with the kit's cell models (the RVT
models renamed for the LVT and SLVT cells) and the project's model of the
scratchpad macro.

The targets and their results are listed in the table below.  The first
run showed axi_wlast unknown after reset in the top's RTL, since the W
queue's entries hold no reset; WLAST is now qualified by WVALID.  The second
run, on the routed partitions of commit da374d9 (``make -k netlist-scan
netlist-bist netlist-known``, two threads each), passed every target.

=================================  ===========================  ===========================
Target                             vpi_partition_north          vpi_partition_east
=================================  ===========================  ===========================
netlist-scan-LEVEL                 pass, 8 chains               pass, 8 chains
netlist-bist-LEVEL                 pass, 1,033 cycles           pass, 1,033 cycles
netlist-known-LEVEL                pass, 619 cycles             pass, 619 cycles
netlist-known-vpi_top (RTL)        pass, 893 cycles             (top level)
netlist-slvt                       1.2% of 42,294 cells         1.8% of 41,651 cells
=================================  ===========================  ===========================

The top has no final netlist, so its SLVT share, its shift and the BIST of
its six macros on a netlist are not run.

2. Scan shift and capture
=========================

Each chain is flushed with zeros and with ones at test_mode = 1 and
scan_enable = 1, with clk_shift at 5 ns. The flush gives the chain's
inversion, since every SDFH flop inverts. A pseudo-random pattern of twice
the longest chain is then shifted through. The unloaded bits must equal the
loaded ones, delayed by exactly the length in the chain report
(``scan_chains.txt``, traced in the placed database), and the flop states,
taken in the order that ``scripts/scan_order.py`` traces in the final
netlist, must hold the pattern. One capture pulse (scan_enable = 0 for one
clock) follows, and every captured bit must come out once and in order.

The per-chain results of both partitions are given in the table below.
Length is the chain report's, and the shift and the traced netlist gave the
same figure for every chain.

=====  ======  =========  ================  ================  ===============
Chain  Length  Inversion  North, changed    East, changed     Captured bits
                          by capture        by capture        unloaded wrong
=====  ======  =========  ================  ================  ===============
0      1,320   no         105               67                0
1      1,321   yes        57                74                0
2      1,320   no         37                40                0
3      1,321   yes        19                59                0
4      1,321   yes        0                 64                0
5      1,320   no         1                 36                0
6      1,321   yes        87 (64 unknown)   86                0
7      1,321   yes        117 (64 unknown)  67                0
=====  ======  =========  ================  ================  ===============

The 128 unknown bits of the north partition are the scratchpad read-data
register (``u_spad_engine.line_data``), which captures the output of a bank
that was never written. They are unloaded as unknown in their own places,
which the check accepts. Chain 2 of the east partition passes through a
clock inverter cell (CKINVDCx20) on its way between two flops.

3. Memory BIST
==============

The partition is reset in functional mode, and BIST is started through
bist_start with bist_seed = 0x1D872B41. Both banks finish in 1,033 cycles
with bist_fail = 0. A probe bound into each macro counts 512 writes and 512
reads in each of the two banks, so both macros were tested over every line.

4. Control outputs after reset
==============================

After 40 cycles of reset, every valid, ready, last, credit, done, fail and
status output is sampled on each falling clock edge through 300 idle cycles,
a little traffic and 300 more idle cycles. The partition's traffic is a fill
of bank 0 from the output port, a read of it into port 0, a feed beat into
port 1 and a drain of one vector. The top's traffic is the same fill and
read, given through the register port, and a MEM_READ of two AXI4 beats
into port 2. AXI4 identifiers, lengths, sizes and burst types are checked
while their valid is high.

Both partition netlists pass. The top's RTL fails because axi_wlast is
unknown in every sampled cycle, including the whole traffic, since no write
burst was issued. It is the last bit of the head register of the memory
engine's W queue (``u_w_queue`` in ``vpi_mem_engine``), which is stored with
the write data and has no reset. axi_wvalid is low throughout, so an AXI4
slave ignores it, but the rule of the check counts every last output. The
fix is a reset of that bit, or a last flag kept apart from the data.

5. SLVT share
=============

``scripts/slvt_share.py`` counts the standard cells of each final netlist,
without macros, partition blocks, taps and fillers, and the share whose
name ends in ``_SL``. The results are given in the table below.

===================  ======  =====  =====  ======
Level                Cells   SLVT   Share  Result
===================  ======  =====  =====  ======
vpi_partition_north  42,373  795    1.9%   pass
vpi_partition_east   42,449  1,033  2.4%   pass
vpi_top              n/a     n/a    n/a    FAIL
===================  ======  =====  =====  ======

The top fails because it has no final netlist yet.

6. Checks seen to fail
======================

Each check was run once on a bad input, held outside the repository. The
results are given in the table below.

==================  =====================================  ==============================================
Check               Bad input                              Result
==================  =====================================  ==============================================
scan                north netlist with the SI pins of      chain 5 traced at 620 flops, shifted at 620,
                    chain 5 positions 200 and 900 swapped  report 1,320, 995 captured bits wrong, FAIL
scan                north netlist with SI pins swapped     the chain tracer stops with chain 0 open
                    between chain 0 and chain 3            after 721 flops
BIST                macro model with read bit 12 stuck     bist_fail = 1 on both banks, FAIL
                    at 1
control outputs     partition RTL without the reset of     drain_valid, drain_last, fabric_out_ready and
                    the drain sender's credit counter      status_out_done unknown, traffic stalls, FAIL
SLVT                north netlist with every RVT cell      95.7%, FAIL
                    renamed to SLVT
SLVT                north netlist cut short                not ending with endmodule, FAIL
==================  =====================================  ==============================================

7. Not checked
==============

The top has no scan chains yet and no final netlist, so its shift, its
BIST of the six 128x64 macros and its own netlist simulation are not run
here. The partition checks run without delays, so shift timing and the
stagger of the phases are left to sign-off's timing. The chain report is
read from the placed database, and a chain changed after placement would
show as a difference between the report and the final netlist.

8. Final layouts
================

The checks were run again on the final netlists of every level built from
commit aca65a7 (``make netlist-checks``, four threads), whose partition
chains are ordered by clock leaf after the tree.  Every target passed: the
shift through every chain from an unknown phase-generator state, BIST on
both banks of each partition (1,033 cycles) and on all 14 macros of the top
(about 1,066 cycles, seed 1d872b41), the unknown-output runs (619 and 893
cycles), and the SLVT share (3.0%, 3.2% and 11.7%).  Each chain and its
result are listed in the table below.

=====================  =====  ======  ======
Level                  Chain  Flops   Result
=====================  =====  ======  ======
vpi_partition_north    0      1,320   pass
vpi_partition_north    1      1,321   pass
vpi_partition_north    2      1,320   pass
vpi_partition_north    3      1,321   pass
vpi_partition_north    4      1,321   pass
vpi_partition_north    5      1,320   pass
vpi_partition_north    6      1,321   pass
vpi_partition_north    7      1,321   pass
vpi_partition_east     0      1,320   pass
vpi_partition_east     1      1,321   pass
vpi_partition_east     2      1,320   pass
vpi_partition_east     3      1,321   pass
vpi_partition_east     4      1,321   pass
vpi_partition_east     5      1,320   pass
vpi_partition_east     6      1,321   pass
vpi_partition_east     7      1,321   pass
vpi_top                32     1,315   pass
vpi_top                33     1,316   pass
vpi_top                34     1,316   pass
vpi_top                35     1,315   pass
vpi_top                36     1,316   pass
vpi_top                37     1,316   pass
vpi_top                38     1,316   pass
vpi_top                39     1,315   pass
vpi_top                40     1,316   pass
vpi_top                41     1,316   pass
vpi_top                42     1,316   pass
=====================  =====  ======  ======

9. Top chains through the partitions
====================================

The top's scan check drove only the top's own 11 chains, 32 to 42, and
each partition's chains were shifted in that partition's netlist alone, so
no check covered the top's wiring of the partitions' scan and clock pins.
``netlist-scan-vpi_top`` now drives and compares all 43 chains through the
top's final netlist with the partitions' final netlists in place.
``scripts/scan_order.py``, given each variant's netlist with ``--partition``,
traces chain 8p+k from scan_in[8p+k] through the top's port and hold
buffers into chain k of u_partition{p}, through that chain and out at
scan_out[8p+k]. Partition p's chains shift on clk_shift{p}, in whole frames
of four clk_test cycles, 1,321 frames for the longest chain, with a capture
pulse between load and unload. The length of each partition chain is read
from its variant's chain report. The bench also checks that each partition
chain enters its own partition chain, leaves at its own port and changes
scan_out only on its partition's phase.

The bench prints one line per chain, for example::

    CHAIN  2  length 1321  report 1321  shift 1321  inversion 1  phase 0  u_partition0/2  ok
    CHAIN  42  length 1317  report 1317  shift 1317  inversion 1  phase 3  top  ok

The fields are listed in the table below.

================  ==============================================================
Field             Meaning
================  ==============================================================
length            flops traced in the netlists
report            length in the chain report of the chain's level
shift             frames between a loaded bit and its return at scan_out
inversion         value at scan_out after a flush of zeros
phase             clk_test cycle of the frame in which scan_out changes
u_partition{p}/k  partition instance and chain entered, or ``top``
ok                ``ok``, or ``FAIL`` on any error of the chain
================  ==============================================================

The check was run on two bad copies of the top's final netlist
(``make netlist-scan-bad``), each with the nets of two pins swapped, and
failed on both, as the table below lists.

=============================================  ================================================
Bad input                                      Result
=============================================  ================================================
scan_in[2] and scan_in[5] of u_partition0      SCAN FAIL, 8 errors.  Chains 2 and 5 enter each
                                               other's partition chain, leave at each other's
                                               port, and unload 675 of 2,650 bits and 682
                                               captured bits wrong
clk of u_partition0 and u_partition1           SCAN FAIL, 16 errors.  Chains 0 to 7 shift on
                                               phase 1 and chains 8 to 15 on phase 0
=============================================  ================================================

Some lines of the two logs::

    ERROR  chain 2: netlist leads into u_partition0 chain 5, u_partition0 chain 2 expected
    ERROR  chain 2: netlist leads to scan_out[5]
    ERROR  chain 5: 675 of 2650 unloaded bits wrong, shift length 2648, report 1321
    SCAN FAIL  8 errors
    ERROR  chain 0: shifts on phase 1, phase 0 expected
    ERROR  chain 15: shifts on phase 0, phase 1 expected
    SCAN FAIL  16 errors

On the final netlists of the latest build all 43 chains pass in about one
minute. The 32 chains through the partitions hold 1,320 flops (chain 0 of
each partition) or 1,321, and the top's 11 chains hold 1,316 or 1,317
(chain 42). On every chain the traced, reported and shifted lengths agree,
each partition chain shifts on its own phase, and no captured bit is
unloaded wrong. The check before and after is compared in the table below.

=======================================  ======================  ========================
Item                                     Before                  After
=======================================  ======================  ========================
chains driven at the top's ports         11 (32 to 42)           43
partition chains                         in each variant's own   through the top's
                                         netlist                 netlist
partition chain entered and port left    not checked             checked
phase of each partition chain            not checked             checked
=======================================  ======================  ========================

The netlists are simulated without delays, so shift timing and the stagger
of the phases are left to timing. Both north partitions, and both
east ones, share their variant's netlist and chain report. One seed was run.
