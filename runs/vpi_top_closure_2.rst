..
   ==========================================================================
   vpi_top_closure_2.rst: fabric ready, W queue, flat timing and the audit
   ==========================================================================

==================================================
vpi_top: second closure round
==================================================

The top's whole sign-off run on the layouts of commit aca65a7 ended SIGNOFF
FAIL (``vpi_top_closure.rst``, section 7). This record takes its four open
classes: func setup on the fabric ready inputs into u_partition3, capture
hold on axi_wready, the scan-mode hold misses that only flat timing sees,
and the timing audit that ran past its limit. The runs are ``make
final-vpi_partition_L views-vpi_partition_L`` and ``make final-vpi_top`` on
eight threads, followed by ``signoff run ... --only slack,electrical`` and
``make flat-timing shift-windows`` unless a whole run is named.

1. Fabric ready inputs into u_partition3
=========================================

1.1 Report
----------

At SS in func the top missed setup by 28.1 ps from fabric_in7_ready and by
17.9 ps from fabric_in6_ready, both into u_partition3, and flat timing missed
the first by 19.9 ps. The partition's own run met the same pin
(fabric_in1_ready) with +48.0 ps::

    +48.0  u_partition.g_input_port[1].u_input_port.u_vector_fifo.g_entry[0].u_gate.u_icg/ENA
    +59.3  u_partition.g_input_port[1].u_input_port.u_vector_fifo.g_entry[1].u_gate.u_icg/ENA
    +70.4  u_partition.g_input_port[1].u_input_port.u_output_gate.u_icg/ENA
    +88.8  u_partition.g_input_port[1].u_input_port.output_last$_DFFE_PP_/D
    +111.4 u_partition.g_input_port[1].u_input_port.u_vector_fifo.count[1]$_DFF_P_/D

1.2 Diagnosis
-------------

The flat path shows where the 76 ps between the two runs go. The external
delay counts from the reference register's late arrival, 758.4 ps at SS,
and the capturing clock gate's clock pin is reached early at 493.2 ps. In the
partition's own run the same two pins are reached at 422.9 ps (late) and
241.6 ps (early). The uncredited derate window is therefore 62 ps at the top
(36 ps on the reference register's 722 ps, 26 ps on the gate's 519 ps) and
33 ps in the partition (20 ps on 403 ps, 13 ps on 254 ps), 29 ps apart. The
rest is the clock structure: flat timing clocks u_partition3's registers at
a mean of 715.2 ps at SS, against 761.0 to 763.4 ps for the other three
partitions and 776.9 ps for the top's registers. Its trim was held back at
the tree because the partition was only 4.1 ps early at FF and a trim would
have put it past the latest there. Every endpoint behind fabric_ready that
failed was a clock gate enable, whose clock pin lies ahead of the gated tree
and which needs about 70 ps of setup at SS.

1.3 Attempts
------------

The attempts are listed in the table below.

=====  =========================================================  ===========================================
Run    Attempt                                                    Result
=====  =========================================================  ===========================================
none   fabric_ready kept off the FIFO push, the output register   not built: the output register's gate
       still loading from the FIFO head (branch h-port)           (+70.4 ps in the partition's run) would
                                                                  leave about -6 ps at the top
r6     the top's trims measured on global routes, so that         taken back: repair after the tree ended at
       u_partition3 is balanced in func                           -68.2 ps, hold repair at its limit, and the
                                                                  route left shorts that extraction refused
r7,    the port FIFO's head drives the fabric port (no output     see section 5
r8     register, FIFO one entry deeper) and the partition's
       fabric budget derived as 435 ps (specification, section
       7.2)
=====  =========================================================  ===========================================

2. axi_wready capture hold
==========================

At SS in capture axi_wready missed hold by 3.1 ps on six W queue entries,
and in func it missed setup by 4.1 ps at the gate enable of
``u_w_queue.g_entry[2]``, so hold buffers had no room. The W queue's pop
reached every entry's gate enable, its 129-bit data select and its full flag.
Capture clocks the top's registers later than func because the test clock
runs through a tree of three buffers to the phase gates, the phase gate
itself and the shift balance buffers ahead of each group mux (two in run
*r5*, two to four after), about 130 ps more than the core clock's port
buffer. That length is set by the partitions' shift pins, which the group
muxes must follow in capture, so it was not shortened. The W queue is now a
head register and a circular store of three entries, and axi_wready reaches
only the head's gate enable, its valid flag, the read pointer and the count
(review row D5). Synthesis with ideal clocks gives the head gate +184.4 ps
of setup at SS, against +57.0 ps for the worst entry gate before.

3. Flat timing in the scan modes
================================

3.1 Report and diagnosis
------------------------

Flat timing on the layouts of aca65a7 missed hold by 39.4 ps at FF in shift
(reg_rdata outputs) and by 36.8 ps at FF in capture (fabric_out3_data into
u_partition3's output FIFO). Both are u_partition3 clocked late. The mean
late arrival of each scope's registers in flat timing is given in the table
below (ps).

=========  ======  ======  ============  ============  ============  ============
Mode       Corner  Top     u_partition0  u_partition1  u_partition2  u_partition3
=========  ======  ======  ============  ============  ============  ============
func       SS      776.9   761.0         760.9         763.4         715.2
capture    SS      884.9   908.0         880.8         872.1         931.9
capture    FF      500.5   519.2         510.3         489.9         547.3
=========  ======  ======  ============  ============  ============  ============

In shift the flat reference register of clk_shift3 is one of u_partition3's,
49 ps after the top's phase 3 registers at FF, which is the reg_rdata miss.
The shift trims are sized after the tree from placement estimates. On the
routed layout those put u_partition3's clk_core 32 ps later at SS than its
extracted wires did, and its clk_shift 13 ps earlier, so its shift trim
came out 45 ps too long.

3.2 Attempts
------------

Run *r6* measured every trim on global routes, which came within 6 ps of
extraction in func and 14 ps in capture, relative to u_partition0, but the
new trims moved the whole balance and were taken back (section 1.3). The
routed repair now sets the partitions' shift trims again from the extracted
routes (``flow/vpi_top/shift_trim.tcl``): each partition's capture arrival,
its clk_shift pin plus its view's insertion delay at the pin's slew derated
late, against the mean of the top's registers, at SS and FF. On the layouts
of aca65a7 that measure put u_partition3 49.8 ps late at SS and 45.4 ps at
FF, against 47.0 and 46.8 ps in flat timing.

4. Timing audit
===============

The shift audit at SS took 44 minutes alone on the layouts of aca65a7 and
the func audit 54 minutes beside other jobs, against a limit of 60 minutes.
The audit traces every port of the top on its own, before and after the
exceptions. On those layouts in sta, alone, a trace from one of the 1,282
inputs took 0.5 to 0.7 s at SS in shift (and 10 to 16 s where the graph had
to be timed again), while a trace to an output took under 1 ms, and a
search of all paths between two clocks took 0.3 to 0.5 s (25 clock pairs in
shift). The audit's record of the killed run stopped in its second pass over
the ports, 354 of 460 ports with paths done. The time is the number of
ports and the size of the graph, not the constraints: they hold 11 path
exceptions, five clocks in shift and one reference register for each clock,
so no constraint was lightened. The top's configuration now sets ``patience
= 2`` with this reason beside it, and the whole run is made with nothing
else heavy on the machine.

5. Runs
=======

The runs of this round are listed in the table below. None of the top's
builds reached GDS, so the top's layouts in hand are still those of
aca65a7, which were built on the earlier partitions, and the top's figures
of ``vpi_top_closure.rst`` stand.

=====  ===================================================  ==========================================
Run    Change                                               Result
=====  ===================================================  ==========================================
r6     new RTL (FIFO head, W queue), fabric budget 435 ps,  partitions 120.96 x 119.88 um (goal
       trims on global routes                               failed, 14,501 um2); top after the tree
                                                            -68.2 ps, route shorts, RCX-0577
r7     as r6, trims from placement again                    top route shorts under u_partition2 with
                                                            the larger partitions, RCX-0577
r8     utilization target 0.552 (partitions back at         both partitions SIGNOFF PASS, 28 checks
       119.88 x 118.80 um), shift trim step after routing   (setup +33.4 and +31.0 ps, hold +15.3 and +16.3 ps; north had +19.1 ps before the outline
                                                            fix; figures in runs/signoff.csv); top
                                                            routed, the shift trim step measured
                                                            u_partition3 43.8 ps late at SS and FF,
                                                            then stopped on a kept net (ODB-0372),
                                                            and after that fix on a destroyed net;
                                                            the fix of the second is committed and
                                                            not yet run
=====  ===================================================  ==========================================

In run *r8* the step's measure put u_partition0 to u_partition2 7 to 30 ps
early and u_partition3 43.8 ps late, and taking two of u_partition3's three
trim buffers off would leave it 3.8 ps late at SS and 17.8 ps at FF. No
whole sign-off run of the top was made in this round, and flat timing, the
netlist checks and the shift workload's IR were not run on new layouts.
