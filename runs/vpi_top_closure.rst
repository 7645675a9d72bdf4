..
   ==========================================================================
   vpi_top_closure.rst: the top's sign-off misses by class, causes and fixes
   ==========================================================================

=======================================
vpi_top: closing the sign-off misses
=======================================

The top's whole sign-off run on the layouts of commit 5a46ac1 ended with
misses in slack, electrical, IR, DRC and the constraint checks
(``vpi_top_route_2.rst``). This record takes them by class. The layouts were
first rebuilt on this machine from commit 6bb2904 with no change to the flow
(run *base*), and ``signoff run signoff/vpi_top.toml --only
slack,electrical,clocks`` gave the starting figures. The runs below are
``make final-vpi_top`` on eight threads, each followed by the same
``--only`` run unless a whole run is named. The power grid and IR class has
a record of its own (``vpi_top_grid.rst``), and so has the cell count
(``cell_count.rst``).

1. Scan-mode hold at the top's inputs
=====================================

1.1 Report
----------

Run *base* missed hold in both scan modes at every corner, and met func
hold::

    fail hold/shift/SS: -0.082337 ns (at least 0), scan_in[41] to u_cmd_crossing.gen_entry[7].stored[35]$_DFF_P_/SI; 157 of 25397 endpoints miss
    fail hold/shift/FF: -0.052528 ns (at least 0), scan_in[41] to u_cmd_crossing.gen_entry[7].stored[35]$_DFF_P_/SI; 266 of 25397 endpoints miss
    fail hold/capture/SS: -0.11141 ns (at least 0), scan_in[41] to u_cmd_crossing.gen_entry[7].stored[35]$_DFF_P_/SI; 167 of 25391 endpoints miss
    fail hold/capture/FF: -0.064662 ns (at least 0), scan_in[41] to u_cmd_crossing.gen_entry[7].stored[35]$_DFF_P_/SI; 445 of 25391 endpoints miss

At SS in shift, 154 of the 157 endpoints are ``reg_wdata`` bits into the
register port's command and seed registers, and the others are scan_in[41],
reg_req and one internal path. At FF in capture the register port's 160
inputs come with about 280 internal paths between phase groups, up to
-16.5 ps (the dispatcher's start registers into the memory stream engine,
the descriptor decoder's command bits into the crossing's scan inputs, and
the drain receivers into the dispatcher).

1.2 Diagnosis
-------------

The clock arrival at the register port's registers was measured in each
mode, midway between early and late, against the mean arrival that the port
budgets count from (the helper's ``mean_clock_arrival``, which averages every
register of the clock).

==========  =====  ============================  ==============================
Mode        Corner Mean of the mode's clock (ps) Register port registers (ps)
==========  =====  ============================  ==============================
func        SS     207.6 (clk_reg)               206.4
func        FF     116.4 (clk_reg)               115.0
shift       SS     835.7 (clk_shift3)            836.9
shift       FF     465.6 (clk_shift3)            464.8
==========  =====  ============================  ==============================

The port registers are therefore on the mean in both modes, within 2 ps,
and the clock structure of the specification, section 3.4, already keeps
the register port mux on group 3's edge. The miss comes from the length of
the clock, not from skew. An input's delay counts from a reference register
near the mean (u_cmd_crossing.gen_entry[3].stored[59] for clk_shift3), and
the timer credits no common path between that register's clock and the
capturing register's beyond the phase gate. With the 5% early and late
derates on both, the window between them is 41 ps in func, where clk_reg
reaches its registers after about 207 ps, and 127 ps in shift, where the
registers sit behind about 840 ps of test clock, phase gate, delay string
and tree. The same window applies to the internal paths between phase
groups in capture, where every group takes the same pulse.

Moving the register port onto a shorter scan-mode clock would put it off
group 3's edge, which its scan chains and the crossing's capture paths need.
The register port's inputs have over 1.3 ns of setup slack in func (1.8 ns
of budget in a 4 ns period), so delay on them costs no functional setup.

1.3 Fix
-------

The routed repair now ends with a scan-mode hold step
(``flow/vpi_top/scan_hold.tcl``). It writes the routed netlist and its
extraction, times func at SS and shift and capture at SS and FF in five
timer runs side by side, and puts a string of BUFx2 ahead of every endpoint
that misses hold in a scan mode, one string for the missing loads of each
net. A string is cut short where the setup slack of any mode at SS at those
endpoints would fall under 15 ps. The new nets are routed by the hook's
second detailed route.

2. Slew
=======

2.1 Report and diagnosis
------------------------

Run *base* had 84 pins over the slew limit at SS::

    fail slew/func/SS: 84 pins over; worst wire31375/A 0.5103 ns (at most 0.32), wire31321/A 0.493 ns (at most 0.32)

Most of them are u_partition3's drain outputs and the first repeaters after
them. u_partition3 sits at the top of the west arm, and its drain bus runs
over u_partition2 on M7, where no repeater can stand, to the first row below
it: 150 to 250 um of wire and 35 to 38 fF extracted on each bit. The
partition's constraints loaded those outputs with 8 fF, so the partition's
output buffers were sized for a fifth of the load they drive.

2.2 Fix
-------

The partitions' arm outputs are now loaded with 40 fF in every mode, in the
constraints and in the port entries of the partitions' sign-off files, so
that their output buffers are sized for the wire over the next partition.
That took the misses from 84 pins to 9 (run *r2*). The rest were the
opposite direction, buses from the bend into u_partition1 and u_partition3,
whose last top driver stood up to 80 um short of the near partition's edge
and left 230 to 280 um of wire to the far pin (0.39 ns against the pin's
0.32 ns limit). The repair after global routing now first puts a BUFx12f
4 um outside the near partition on each such bus (141 nets), kept through
the later repairs, and run *r5* has no pin over its limit.

2.3 u_partition3's shift trunk
------------------------------

The first flat timing run on these layouts missed hold by 76.7 ps in
capture at SS, at u_partition3's fabric registers. Its clk_shift pin
arrived 120 to 150 ps after the other partitions' in capture, against
20 ps or less in func, because the repairs, which time the functional mode,
took the shift trunk for a data net and put two wire-length buffers on it
(75.6 and 61.6 ps at SS). The trunks, trims, delay strings and phase gate
outputs are now kept out of the repairs. The top's sign-off does not see
this, since the partitions' timing views carry no arcs of clk_shift.

3. Constraints
==============

3.1 Exceptions and the scan inputs' crossing
--------------------------------------------

The run on the layouts of 5a46ac1 found two set_max_delay lines (rst_reg_n
to reg_ack in shift and in capture) that match no path, and the scan inputs
into clk_reg registers unbounded in func. Commit a78d03f removed the two
lines and bounds the crossing to 1,778 ps with ``-ignore_clock_latency`` and
no hold check. The whole run of section 6 is the first to judge them.

3.2 Setup slack of exactly zero
-------------------------------

The capture mode's worst setup slack reads 0.000 ns in every routed report
and in sign-off's setup figure. The paths end at the three lockup latches,
which are level-sensitive and open while their receiving group's clock is
high. Capture pulses every phase at once, so the data from the launching
group arrives after the latch has opened and the latch borrows the
difference, which the timer reports as zero slack at its D pin and charges
to the path that leaves the latch. The table below gives both halves at SS
(run *base*, the timer on sign-off's extraction).

================  ==========================================  ========  ===================
Latch             Path into the latch                         Borrowed  Slack after latch
================  ==========================================  ========  ===================
scan_lockup_34_0  u_mem_engine ... stored_stride[18]          204.2 ps  +934.5 ps
scan_lockup_36_0  u_recur_engine.read_data[206]               247.6 ps  +774.4 ps
scan_lockup_40_0  u_crossbar.gen_partition[3].held_data[7]    223.8 ps  +833.7 ps
================  ==========================================  ========  ===================

In shift the same latches borrow nothing and their input paths have 1,002
to 1,046 ps of slack. No constraint sets the zero, so none is changed. The
paths are scan paths only, since capture holds scan_enable low and the flop
after each latch takes its functional input.

4. Cell count
=============

The census and the fix, which reorders each partition's chains by clock
leaf after the tree, are in ``cell_count.rst``. Both partitions were signed
off again on the new layouts (SIGNOFF PASS, 28 checks, recorded in
``runs/signoff.csv``), with setup +28.0 ps (north) and +35.4 ps (east) and
hold +14.0 and +14.6 ps.

5. Placement timing of the top
==============================

The top's placement is timed without the partitions' views, because global
placement stops with them loaded. Its one miss (a drain receiver's read
pointer placed 110 um from its logic) is met after the tree and routing, and
the classes above do not reach it, so it stays listed with that reason.

6. Runs
=======

The runs are given in the table below, worst slack of each kind from
``signoff run --only slack,electrical`` (setup at SS, hold at the corner
named) and the flat timing check where it was run. Each run is
``make final-vpi_top`` at the commit that added its change.

==========  ==============================================  ============  ==================  ==========  ============
Run         Change                                          Func setup    Scan-mode hold      Slew pins   Flat hold
                                                            SS (ps)       worst (ps)          SS          worst (ps)
==========  ==============================================  ============  ==================  ==========  ============
base        none (layouts of 6bb2904 rebuilt)               -31.3         -111.4 capture SS   84          not run
r2          arm loads 40 fF, scan-mode hold repair, input   -91.4         -8.4 capture SS     9           not run
            buffers
r3          partitions with chains ordered by clock leaf    -26.3         -1.4 capture FF     5           not run
r4          new power grid, hold repair to 10 ps            -24.2         -3.8 capture FF     2           -78.4 shift SS
r5          scan-mode clock nets kept, edge repeaters       -28.1         -3.1 capture SS     0           -39.4 shift FF
==========  ==============================================  ============  ==================  ==========  ============

The setup misses move between the same three places from run to run: the
fabric ready inputs into u_partition3, axi_wready into the memory stream
engine's write queue, and in run *r2* the crossbar's feed into
u_partition3. In run *r5* five endpoints miss, all of them fabric ready
inputs into u_partition3 (-28.1 ps) and axi_wready (capture hold -3.1 ps
at SS on six endpoints). Both are ports whose budget is split across the
boundary with little to spare once 5% derates act on 700 to 840 ps of clock
with no common path credited. The fabric ready inputs have 355 ps outside
the top and 400 ps inside the partition, which leaves 45 ps for the band
buffer (32 ps) and the derates. axi_wready has 490 ps outside, its hold
buffers cost the setup that it misses, and in run *r3* its hold slack at FF
in capture was +9.7 ps against about 15 ps for each of them at FF, so taking
one out was not tried.
Neither is closed, and both stand in ``signoff/pending``.

7. Whole sign-off run
=====================

The whole run on the layouts of run *r5* (``signoff run signoff/vpi_top.toml
--record -j 12``, 76 minutes, with a CI run and other jobs on the machine)
ended SIGNOFF FAIL with 24 checks passed, DRC (M9.W.5 no longer found), LVS,
IR (VDD 0.97%, VSS 1.34%), electrical and routing among them, and slack open
on the rows of ``signoff/pending``. The shift audit at SS did not finish::

    ERROR sdc          0 of 1 items passed, 3988 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

It fails clocks, sdc, constrained and exceptions, which all passed on the
same layouts in the ``--only`` run *r5* when the audit ran alone. They are
open until a whole run ends with them judged.
