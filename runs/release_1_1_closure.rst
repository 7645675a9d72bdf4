..
   ==========================================================================
   release_1_1_closure.rst: one clock path for every mode, built and closed
   ==========================================================================

=====================================================
Release 1.1 closure: one clock path for every mode
=====================================================

Release 1.0 signed off every level, but flat timing across the hierarchy
missed scan-mode hold by up to 37.9 ps, because each mode's clock reached
the registers by a path of its own. This record covers the runs that built
the structure of *Auger-VPI specification*, section 3.4, on the RTL of
commit ``f5da795`` with the register port's gate of ``1d7e99d``, and closed
it. The figures below come from the layouts that ``make final-vpi_top``
built at commit ``1af7b7b`` (both partitions built at ``1fc5c22``, whose
partition files the later commits leave unchanged), from the sign-off
command's whole runs of each level on them (``signoff run ... --record``),
and from the project's own checks run on them. No ``make signoff`` from a
clean checkout and no ``--release`` run was made on them.

1. Runs that decided something
==============================

The runs are listed in the order they were made, each with what it showed.

=====================================  ====================================================================
Run                                    Result
=====================================  ====================================================================
tree family trials                     On the placed partitions of release 1.0, with the partition's clock
                                       mux taken out, the tree builder's tree at SS and FF: RVT 417 / 231
                                       ps midpoint, LVT 294 / 177, SLVT 241 to 276 / 155 to 175. Only SLVT
                                       meets 300 ps at SS with margin (specification, section 3.4).
partitions, first build                One clock pin, SLVT tree, ICGx3 SLVT gates among their registers:
                                       tree midpoint 231.1 / 225.2 ps at SS (release 1.0: 399.6 / 398.9).
                                       Sign-off north: every check passed but the record, hold +11.9 ps,
                                       below release 1.0's +16.3.
top, first build                       Stopped in the clock tree stage (a dont_touch gate could not be
                                       moved). Fixed in the script.
top, second build                      Routed, but the register port's mux passed clk_core in func: its
                                       scan input came from group 3's gate, and its AND-OR gates keep
                                       both clock arcs whatever test_mode holds. Synthesis missed 889 ps
                                       by 1,265 ps and the scan-mode hold step saw -1,306 ps of setup on
                                       the register port. The register port's scan clock now comes from
                                       a phase-3 gate of its own on clk_test, as in release 1.0, and
                                       synthesis misses by 3 ps.
top, third build                       The tree builder had buffered the root net, 217 ps ahead of the
                                       partition gates. Every phase gate now reads the root mux directly.
top, fourth and fifth builds           Extraction refused 24 shorts at the bend's east edge. The
                                       partitions had shrunk to 118.80 x 118.26 um without their mux,
                                       which moved the top's floorplan. Rounds of rerouting on the routed
                                       database did not clear them (24, 13, then 100). The partitions now
                                       keep their frozen outline of 119.88 x 118.80 um, and the top
                                       routed clean.
top, sixth build                       A string of buffers alone matched the trunks at SS and left the
                                       partitions 23.6 ps late at FF (flow estimate); the routed top had
                                       -2.5 ps of fabric input hold at FF. The string now starts with a
                                       copy of the latest partition's trunk along a loop through the bend:
                                       6.2 ps at SS and 11.8 at FF apart.
top, seventh build, flat timing        Shift hold at FF -6.9 ps at u_partition1's and u_partition3's
                                       fabric inputs: the group trees lay up to 35.7 ps apart at SS, and
                                       each partition's fabric ports count from its own group in shift.
                                       Trims behind groups 1 and 3 bring the four group means together;
                                       the string then leaves 6.4 ps at SS and 3.8 at FF.
top, eighth build                      The register port's outputs missed hold by 6.7 ps in shift at FF,
                                       its string being sized at SS alone. It is now sized against both
                                       corners (18 buffers). The flow's final report has no negative slack
                                       in any mode.
top sign-off on the eighth build       Stopped after five minutes, once two items had failed: slew over
                                       the views' limit at u_partition3/test_mode (332 ps against 228 ps
                                       at SS) and u_partition1/bist_seed[6] (369 against 312 ps), and func
                                       setup at SS -4.4 ps at axi_bvalid to u_mem_engine.b_resp_q[0],
                                       behind three hold buffers. The scan-mode hold step's setup check
                                       had read that endpoint above its 2 ps bound.
top, ninth build                       Repeaters before the 84 partition inputs over 180 um from their
                                       drivers took func setup at SS to -30.3 ps on u_partition1's
                                       bist_seed inputs. Taken out again.
top, tenth build (closure layout)      The eighth build with the hold-string setup check at an 8 ps bound
                                       and over the flow's own hold buffers too: two buffers became SLVT.
                                       The flow's final report has no negative slack in any mode.
=====================================  ====================================================================

2. Results against release 1.0
==============================

The figures of the closure layouts are listed against release 1.0's in the
table below. Arrivals are the mean at the top's registers from the clock
arrival report of the handoff; sign-off slacks are the whole runs' worst
items; flat timing is ``make flat-timing``.

=====================================  ========================  ===========================
Figure                                 Release 1.0 (d1ca842)     Closure layout (1af7b7b)
=====================================  ========================  ===========================
mean arrival, top registers, func SS   688.7 ps                  556.9 ps (aim 560)
same, capture SS                       793.3 ps                  539.7 ps
same, shift phases SS                  785.9 to 800.5 ps         531.1 to 548.3 ps
same, func FF / capture FF             400.7 / 455.5 ps          370.8 / 357.8 ps
partition tree midpoint SS, N / E      399.6 / 398.9 ps          224.2 / 219.2 ps (aim 300)
partition tree midpoint FF, N / E      216.9 / 212.7 ps          146.8 / 146.1 ps
north sign-off, setup / hold           +26.8 / +16.3 ps, PASS    +33.5 / +20.1 ps, PASS
east sign-off, setup / hold            +29.9 / +15.5 ps, PASS    +40.7 / +20.1 ps, PASS
top sign-off                           PASS, 0 / +0.7 ps         OPEN (electrical), 0 / +2.2 ps
top IR drop, func workload             1.25% (VSS)               1.31% (worst rail)
flat timing, worst setup               -0.2 ps (func SS)         0.0 ps (lockup latches)
flat timing, worst hold                -37.9 ps (capture SS)     +2.5 ps (shift FF)
flat timing, capture hold SS / FF      -37.9 / -18.7 ps          +25.5 / +8.1 ps
flat timing, shift hold SS / FF        -35.1 / -12.3 ps          +25.5 / +2.5 ps
shift windows, SS / FF                 995.4 / 1,122.3 ps        1,093.7 / 1,160.7 ps
hold buffers, north / east / top       4,045 / 4,395 / 6,335     2,731 / 2,885 / 5,602
placed cells, N / E / top / block      35,159 / 35,155 /         32,318 / 32,302 /
                                       71,785 / 212,413          70,694 / 199,934
SLVT share, N / E / top                2.0 / 1.6 / 12.3%         2.4 / 2.2 / 10.7%
top string                             6 RVT and 7 SLVT BUFx4    u_partition0's trunk copy (7
                                       per group mux, and shift  cells on a 422 um loop) and 3
                                       trunks and trims          BUFx4, trims of 2 BUFx4 behind
                                                                 groups 1 and 3
=====================================  ========================  ===========================

The partitions' figures are the whole runs ``signoff run
signoff/vpi_partition_*.toml --record -j 3`` (SIGNOFF PASS, 28 checks each).
The top's is ``signoff run signoff/vpi_top.toml --record -j 14`` (44 minutes):
SIGNOFF OPEN, 28 checks passed, electrical open on the slew at
u_partition3/test_mode and u_partition1/bist_seed[6] (three pins at SS),
DRC clean, mutants 93% (control 90%).
Flat timing, shift windows, the netlist shift, BIST and four-state runs
(8, 8 and 11 chains, 14 macros, no unknown control output in 619 and 893
cycles), the SLVT share, the floorplan and scan targets (9, 9 and 6 of each)
and the census all pass on the closure layout.

3. What failed or was not run
=============================

- No ``make signoff`` from a clean checkout and no ``signoff run --release``
  was made on these layouts, so release 1.1 is not marked.
- The shift-workload power and IR runs (``signoff/*_shift.toml``) were not
  run on these layouts.
- The comparison of flat timing with sign-off (``make
  flat-against-signoff``) was not run on these layouts. On release 1.0's it
  failed on 707 of 2,028 paths, every output among them, because sign-off
  reads an output's hold budget from the reference register's early arrival
  (``flat_against_signoff.rst``, and its row in the list of open items).
- Two partition pins exceed the slew limit of the partition views at the
  top: u_partition3/test_mode and u_partition1/bist_seed[6] (row
  ``vpi_top:electrical``). The views time test_mode now that it is free in
  them, which release 1.0's views held constant.
- The top's sign-off runs on the eighth build were stopped early, so only
  their first items are known.
- The count of partition-boundary endpoints that sign-off and flat timing
  each time in shift and capture was not taken, so their agreement is not
  shown. The partition views carry the scan arcs (the view checks), and
  sign-off's top run times the partitions through them.
