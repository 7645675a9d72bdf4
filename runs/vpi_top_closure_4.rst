..
   ==========================================================================
   vpi_top_closure_4.rst: chain 40's end, the reference, the extraction
   ==========================================================================

==================================================
vpi_top: fourth closure round
==================================================

This record follows ``vpi_top_closure_3.rst``. It takes back the stitch rule
for the top's chain ends, mends the two checks that run r12 lost with it,
defines the reference register of the top's port budgets for both analyses
and brings the flow's extraction to sign-off's. Every top run here is ``make
BUILD=/var/cache/... PARTITION_VIEWS=build final-vpi_top`` on eight threads
in a build folder of its own, on the partition layouts of ``7fc4b04``,
followed by ``signoff run signoff/vpi_top.toml --only
slack,electrical,crossings`` unless a whole run is named.

1. Reference register of the port budgets
=========================================

The constraints took each port budget from the register nearest the mean
arrival of every register of the budget's clock. In the top's sign-off the
partitions are timing views, so that mean was the top's own registers. In
flat timing the partitions' netlists are read and their registers counted
too, and the reference of every mode moved into ``u_partition0``. The
specification (section 7.1) now names the registers that set the mean in
each mode: the top's own registers of the mode's clock, with the partitions
and the buffer macros left out. ``constraints/reference.tcl`` takes sign-off's
own measurement of the arrivals and drops the partitions' pins from it, and
all three top SDCs use it.

On run r11's layouts sign-off's slack check gives the same figures with the
new constraints (setup 0 ps on the lockup latches, hold +1.7 ps), since the
views already left the partitions out. Flat timing moved as the table below
gives. Its remaining misses no longer sit at the AXI4 outputs but at the
partitions' fabric ports, which the clock structure must mend (section 5).

=========  ======  ===================  ===================
Mode       Corner  Reference in         Reference of the
                   u_partition0 (ps)    top alone (ps)
=========  ======  ===================  ===================
func       SS      setup -13.8          setup -13.8, hold -6.0
func       FF      hold -11.2           hold -12.5
shift      SS      hold -37.9           hold -18.7
shift      FF      hold -28.6           hold -22.9
capture    SS      hold -38.2           hold -31.1
capture    FF      hold -28.7           hold -21.9
=========  ======  ===================  ===================

2. Extraction
=============

The flow extracted with the router, whose files differ from sign-off's.
Thirteen nets were compared between the two files of run r11: eight arm
nets of ``u_partition1``, the partition clock net beside them, five crossbar
credit nets and five band nets. Cut and layer resistance, the rules file,
the corner index, the coupling threshold and segment merging all agree
within 3%. The difference is in how a long wire is cut. Sign-off's OpenRCX
keeps one resistor on a straight run and puts the run's coupling on its far
node, where the router cuts the run into pieces of about 48 ohm and spreads
the coupling along them. On the 52 to 55 um M7 arms the Elmore delay of
sign-off's file is 35 to 89% higher. On short M2 to M4 nets the router puts
10 to 16% more capacitance, mostly to ground. The table below gives some
of the nets (capacitance in fF, resistance in ohm, Elmore delay in ps).

=====  ==========================  ========  ========  ==========  ==========  ===========
Class  Net                         C flow    C sign-   Resistors   Largest R   Elmore flow
                                             off       flow / s-o  sign-off    / sign-off
=====  ==========================  ========  ========  ==========  ==========  ===========
arm    u_partition1/drain_data     8.31      8.47      18 / 5      680         3.03 / 4.78
       [176]
arm    u_partition1/drain_data     9.98      11.07     18 / 5      655         3.48 / 6.59
       [253]
arm    partition clock, M6 112 um  29.43     29.88     36 / 13     746         24.04 / 30.43
credit _046955_/Y                  2.22      1.97      29 / 26     108         0.48 / 0.45
credit rebuffer7427/Y              8.13      7.24      86 / 86     93          1.32 / 1.23
band   fabric_in7_ready            0.13      0.10      2 / 2       44          0.01 / 0.01
=====  ==========================  ========  ========  ==========  ==========  ===========

Timed in one OpenSTA session on each file, the flow's slack less sign-off's
is given in the table below (ps). The last column is OpenRCX run in
openroad on the router's DEF with sign-off's cut resistances, whose file
equals sign-off's but for its date line.

===========  ==================  ====================  =====================
Paths        Router, full        Router, selective     OpenRCX from the DEF
===========  ==================  ====================  =====================
arm (5)      +10.4 to +18.8      +7.1 to +17.7         0.00
credit (3)   -13.0 to -13.7      -13.4 to -16.6        0.00
band (5)     -0.7 to -1.6        -0.8 to -1.8          0.00
===========  ==================  ====================  =====================

The hand-off SPEF, flat timing and the top's shift trim and scan-mode hold
steps now extract with OpenRCX on the routed DEF (``flow/common/extract.tcl``).
The routed repair keeps the router's selective extraction, and its 20 ps
aim covers the largest measured residue on the arms (17.7 ps). Its own
timer also reads the credit paths about 10 ps worse than OpenSTA on the
same file, which was seen on one path and not traced further.

3. Mode nets
============

In run r12 one wire of 5.8 kOhm carried scan_enable past ``u_partition0``
to ``u_partition1``. On r12's global-route estimates, with the case analysis
lifted, that pin read 425 ps of slew against its 312 ps limit, and the
global-route repair did not mend it. A repair round after routing with the
case analysis lifted was tried on r12's routed database. It put in 452
buffers on 432 nets, stopped when a pass left more nets over their limits
(RSZ-9985), and left the pin at 355 ps, so it was not taken.

Each partition's scan_enable and test_mode pin now has a kept BUFx12f of its
own, 4 um outside the partition's edge (``flow/vpi_top/route_repair.tcl``), so
that the repairs size the nets up to it in open rows. On run r13 the eight
pins read 12 to 128 ps with the flow's extraction, and sign-off's
electrical check passes on runs r14, r16 and r17 (19 of 19 items).

4. Func hold on the north partitions' fabric inputs
===================================================

The fabric inputs of the north partitions kept 4.4 ps of func hold at FF in
run r11, and run r12's tree, whose reference register came 10 ps later,
left 92 of ``u_partition1``'s inputs 4.6 ps short. The band is now sized for
that spread. Run r13 gave these inputs an HB2xp67 in the band, which
drives up to 21 fF of band-to-pin wire in 247 ps at SS and missed setup by
112 ps there. Run r14 and later give each north input a second BUFx2 ahead
of its band buffer (518 inputs), about 11 ps at FF and 22 ps at SS.

5. Chain 40 and the runs
========================

The stitch rule of run r12, which ends no top chain on a register port
flop, is back. The runs below were made on it.

======  ========  ====================================================================
Run     Commit    Result
======  ========  ====================================================================
r13     bbdda0a   func setup -112 ps at SS behind the HB2xp67 band cells; mode pins
                  12 to 128 ps; not signed off
r14     ccd94b6   crossings, electrical pass; setup -3.1 ps at SS on two buffer macro
                  data inputs, hold +0.3 ps
r15     59cee0d   built afresh in its own folder: the same DEF as r14, byte for byte
r16     56cf3ef   hold strings placed beside their pins; same -3.1 ps
r17     6a383fb   last string buffer as a BUFx4: -8.9 ps, 6 ps slower into the macro
r18     e9eb363   last string buffer as its SLVT twin: see below
======  ========  ====================================================================

The two setup misses of runs r14 to r17 lie on the drain receivers' read
pointers into ``u_mem_engine.u_buffer_high``'s data inputs, behind a hold
string of two BUFx2. The hold step prices a BUFx2 at 26 ps of setup at SS,
and these two took 39.5 and 42.5 ps, the second into the macro's 5 fF pin.
The capture hold that the strings serve keeps 22 to 28 ps at FF. A setup
check now runs after the final route (``flow/vpi_top/scan_hold_setup.tcl``)
and gives the last buffer of such a string its SLVT twin, which keeps the
footprint and the routes.

On run r18 the check gave two buffers their SLVT twin and left no endpoint
under 2 ps. Sign-off's slack and electrical checks passed (63 of 63 and 19
of 19 items, hold +0.7 ps).

6. Whole runs
=============

Both partitions' whole runs at commit ``8ccd7f7`` (``signoff run
signoff/vpi_partition_L.toml --record -j 3``, side by side, 39 and 35
minutes, beside the top's builds) ended SIGNOFF PASS with 28 checks, at the
figures of the third round: their layouts are unchanged. The top's whole run
on run r18 (``signoff run signoff/vpi_top.toml --record -j 12``, 54 minutes,
alone but for a flat timing run in its first minutes) ended SIGNOFF PASS with
29 checks: slack 63 of 63 items, crossings 13 of 13, IR VDD 0.95% and VSS
1.25% of the functional workload (90.6 mW), mutants 28 of 30 and 17 of 20,
DRC, LVS and the timing audits, which finished at 54 minutes.

The project's own checks on run r18: SLVT 12.3% of the top (2.0% and 1.6%
of the partitions), shift windows at least 995.4 ps apart at SS and
1,122.3 ps at FF, and the shift workload's IR drop at the top VDD 0.90% and
VSS 0.80% (82.6 mW, ``--only power,ir``). The netlist shift, BIST and
four-state runs and the census were not run on r18.

7. Flat timing
==============

Flat timing on run r18, with sign-off's extraction of every level, meets
func hold at both corners and misses func setup at SS by 0.2 ps into a
buffer macro's data input, which sign-off meets. The scan modes still miss
hold, as the table below gives.

=========  ======  ==========  =======================================================
Mode       Corner  Hold (ps)   Worst endpoint
=========  ======  ==========  =======================================================
shift      SS      -35.1       fabric_in6_data[144], from u_partition3's FIFO head
shift      FF      -12.3       the same
capture    SS      -37.9       the same
capture    FF      -18.7       axi_wdata[78] (output); u_partition1's inputs -6.1
=========  ======  ==========  =======================================================

The trim step found u_partition3's capture clock 92.4 ps late at SS and
90.6 ps at FF against the top's registers, took off its three trims, and
left it 12.7 ps early at SS and 24.9 ps late at FF. Its shift trunk scales
between the corners otherwise than the top's registers do, so no number of
the step's buffers suits both corners; a trunk with its own threshold mix
would be needed, and was not tried. The row in ``signoff/pending`` carries
these figures. Five rounds are recorded for this check (trims on global
routes, fixed routed trims, trims by extracted arrivals, the reference of
the top's own registers, sign-off's extraction).

8. Not checked
==============

The netlist shift, BIST and four-state runs, the census and the views and
their check were not run on run r18. ``make signoff`` from a clean checkout
and ``signoff run --release`` were not run.
