..
   ==========================================================================
   README.rst: table of the layout and sign-off runs
   ==========================================================================

===============
Auger-VPI runs
===============

1. Table
========

Each row below is a run that decided something, from the Makefile's
targets and ``signoff run`` on the result. Slack is sign-off's where a
sign-off run exists (worst of the three modes, setup at SS and hold at FF),
and the routed report's (``build/LEVEL/final_timing.txt``) otherwise.
Overflow counts the gcell edges over the global route's adjusted capacity
after its last repair, and the DRC count is the detailed router's. Area is
the standard-cell area without fillers and taps. Figures of paths that
touch a bank rest on its typical-only timing view and are estimates.

======================  ==========  ========  =======  =======  ========  =====  ========  ========================================
Run                     Stage       WNS (ps)  TNS      Hold     Overflow  DRC    Area      Record
                                              (ps)     (ps)     (edges)          (um2)
======================  ==========  ========  =======  =======  ========  =====  ========  ========================================
north route 1           sign-off    +42.6     0        +5.7     1         0      7,959     ``vpi_partition_north_route_1.rst``
north route 2           sign-off    +29.3     0        +7.2     0         0      7,894     ``vpi_partition_north_route_1.rst``
both, reserve trials    route       +9.9 to   0        -2.4 to  0 to 10   0      n/a       ``vpi_partition_global_route.rst``
                                    +39.2              +10.4
east route 1            route       +24.0     0        -2.4     0         0      n/a       ``vpi_partition_east_route_1.rst``
north route 3           sign-off    +31.5     0        +9.9     1         0      7,894     ``vpi_partition_north_route_3.rst``
east route 2            sign-off    +32.3     0        +5.9     0         0      7,941     ``vpi_partition_east_route_1.rst``
north route 4           partial     +27.6     0        +10.7    1         0      n/a       this table, section 2
east route 3            route       +28.5     0        +10.2    0         0      n/a       this table, section 2
north route 5           sign-off    +28.7     0        +10.9    1         0      6,951     this table, section 2
east route 4            sign-off    +45.2     0        +10.3    0         0      6,924     this table, section 2
top place 2             place       -260.4    -3,650   n/a      124       n/a    7,808     ``vpi_top_route_1.rst``
top route 1             global      -215.7    -4,620   -119.0   9,597     n/a    n/a       ``vpi_top_route_1.rst``
                        route
top route trial         detailed    n/a       n/a      n/a      4,984     15064  n/a       ``vpi_top_route_1.rst``
                        route
north route 6           sign-off    +28.7     0        +10.9    1         0      6,951     this table, section 2
east route 5            sign-off    +45.2     0        +10.3    0         0      6,924     this table, section 2
top route 2             detailed    -325.8    n/a      -21.0    23        n/a    n/a       ``vpi_top_route_2.rst``
                        route
top route 3             detailed    -297.0    -172k    -8.7     n/a       n/a    n/a       ``vpi_top_route_2.rst``
                        route
top route 4             sign-off    0.0       0        -97.7    0         0      10,713    ``vpi_top_route_2.rst``
north route 7           partial     +42.0     0        +14.5    1         0      6,349     ``cell_count.rst``
east route 6            partial     +39.7     0        +11.0    1         0      6,320     ``cell_count.rst``
north route 8           sign-off    +28.0     0        +14.0    n/a       0      6,365     ``vpi_top_closure.rst``
east route 7            sign-off    +35.4     0        +14.6    n/a       0      6,342     ``vpi_top_closure.rst``
top base                partial     -31.3     n/a      -111.4   n/a       n/a    n/a       ``vpi_top_closure.rst``
top r2                  partial     -91.4     n/a      -8.4     n/a       n/a    n/a       ``vpi_top_closure.rst``
top r3                  partial     -26.3     n/a      -1.4     n/a       n/a    n/a       ``vpi_top_closure.rst``
top r4                  partial     -24.2     n/a      -3.8     n/a       n/a    n/a       ``vpi_top_closure.rst``
top r5                  partial     -28.1     -54      -3.1     n/a       n/a    10,828    ``vpi_top_closure.rst``
top r6, r7              route       n/a       n/a      n/a      n/a       n/a    n/a       ``vpi_top_closure_2.rst``
north route 9           sign-off    +33.4     0        +15.3    n/a       0      n/a       ``vpi_top_closure_2.rst``
east route 8            sign-off    +31.0     0        +16.3    n/a       0      n/a       ``vpi_top_closure_2.rst``
top r8                  route       n/a       n/a      n/a      n/a       n/a    n/a       ``vpi_top_closure_2.rst``
north route 10          sign-off    +26.8     0        +16.3    n/a       0      6,399     ``vpi_top_closure_3.rst``
east route 9            sign-off    +29.9     0        +15.5    n/a       0      6,374     ``vpi_top_closure_3.rst``
top r9                  partial     -16.2     -153     -14.4    n/a       n/a    n/a       ``vpi_top_closure_3.rst``
top r10                 partial     -11.1     -45      -12.6    n/a       n/a    n/a       ``vpi_top_closure_3.rst``
top r11                 sign-off    +3.8      0        +1.7     n/a       0      10,732    ``vpi_top_closure_3.rst``
top r12                 partial     0.0       0        -4.6     n/a       n/a    n/a       ``vpi_top_closure_3.rst``
north route 11          sign-off    +26.8     0        +16.3    n/a       0      6,399     ``vpi_top_closure_4.rst``
east route 10           sign-off    +29.9     0        +15.5    n/a       0      6,374     ``vpi_top_closure_4.rst``
top r13                 route       -112.0    -6,391   -17.2    n/a       n/a    n/a       ``vpi_top_closure_4.rst``
top r14, r15            partial     -3.1      -5       +0.3     n/a       n/a    n/a       ``vpi_top_closure_4.rst``
top r16                 partial     -3.1      -5       +0.7     n/a       n/a    n/a       ``vpi_top_closure_4.rst``
top r17                 partial     -8.9      -17      +0.7     n/a       n/a    n/a       ``vpi_top_closure_4.rst``
top r18                 sign-off    0.0       0        +0.7     n/a       0      10,815    ``vpi_top_closure_4.rst``
release, north          sign-off    +26.8     0        +16.3    n/a       0      6,399     ``release_1.rst``
release, east           sign-off    +29.9     0        +15.5    n/a       0      6,374     ``release_1.rst``
release, top            sign-off    0.0       0        +0.7     n/a       0      10,815    ``release_1.rst``
release, flat timing    flat        0.0       0        -33.0    n/a       n/a    n/a       ``flat_against_signoff.rst``
1.1 north               sign-off    +33.5     0        +20.1    n/a       0      6,134     ``release_1_1_closure.rst``
1.1 east                sign-off    +40.7     0        +20.1    n/a       0      6,179     ``release_1_1_closure.rst``
1.1 top, 8th build      partial     -4.4      -4.4     n/a      n/a       n/a    n/a       ``release_1_1_closure.rst``
1.1 top, 9th build      route       -28.1     n/a      +1.1     n/a       n/a    n/a       ``release_1_1_closure.rst``
1.1 top, closure        sign-off    0.0       0        +2.2     n/a       0      10,724    ``release_1_1_closure.rst``
1.1 flat timing         flat        0.0       0        +2.5     n/a       n/a    n/a       ``release_1_1_closure.rst``
1.1 release, north      sign-off    +32.8     0        +20.1    n/a       0      6,134     ``release_1_1.rst``
1.1 release, east       sign-off    +39.8     0        +20.1    n/a       0      6,179     ``release_1_1.rst``
1.1 release, top        sign-off    0.0       0        +2.0     n/a       0      10,688    ``release_1_1.rst``
1.1 release, flat       flat        0.0       0        +2.3     n/a       n/a    n/a       ``release_1_1.rst``
1.1 against sign-off    flat        n/a       n/a      n/a      n/a       n/a    n/a       ``flat_against_signoff.rst``
1.2 top, 1st layout     partial     0.0       0        -1.3     n/a       n/a    n/a       ``release_1_2.rst``
1.2 top, 2nd layout     flat        0.0       0        -64.5    n/a       n/a    n/a       ``release_1_2.rst``
1.2 release, north      sign-off    +32.8     0        +20.1    n/a       0      6,134     ``release_1_2.rst``
1.2 release, east       sign-off    +39.8     0        +20.1    n/a       0      6,179     ``release_1_2.rst``
1.2 release, top        sign-off    0.0       0        +10.0    n/a       0      10,791    ``release_1_2.rst``
1.2 release, flat       flat        0.0       0        +7.6     n/a       n/a    n/a       ``release_1_2.rst``
======================  ==========  ========  =======  =======  ========  =====  ========  ========================================

2. Notes
========

Every layout run of a partition takes two to four minutes from synthesis
to GDS on eight threads, and a whole sign-off run 12 to 16 minutes, so a
setting is judged on a full route rather than at global route alone.

North route 4 and east route 3 were built from a later RTL with ``PORT_FIFO_DEPTH`` of 2,
which shrank each partition from 27,396 to 24,576 synthesized cells and its
die from 125.28 x 124.74 um to 119.88 x 118.80 um. North route 4 passed
sign-off's slack, electrical, clocks and IR checks (``--only``, 9 minutes),
and east route 3 is given from the routed report. No whole sign-off run has
been made on either.

The top's rows come from ``make place-vpi_top`` and ``make route-vpi_top``
on the abstracts of 119.88 x 118.80 um. Top place 2 times the top's own
paths alone, because the placement stages run without the partitions'
views. Top route 1 gives the slack after the repair that follows the clock
tree (setup at SS and hold at FF, functional mode) and the overflow in
tracks of its last global route. The trial held hold repair back and
forced the detailed route, so its figures show the layout only.

North route 5 and east route 4 were built at commit da374d9, with the
fabric, AXI4 and register handshakes held low in test mode. Both whole
sign-off runs (``signoff run signoff/vpi_partition_L.toml --record -j 4``,
run side by side, 28 and 29 minutes) ended SIGNOFF PASS with 27 checks
passed. Their figures are in ``runs/signoff.csv``. The run before them
failed only gatesim, on two RTL faults that the gate-level shift run
showed: the top's RTL checks fired on the arbitrary data that a netlist
partition shifts onto its outputs, and a partition's fabric valid rose in
test mode.

North route 6 and east route 5 are the same layouts, signed off again
(SIGNOFF PASS, 27 checks) after the bench, the macro models and the top's
RTL changed. Top routes 2 to 4 are ``make final-vpi_top`` with the clock
structure of ``vpi_top_route_2.rst``. Their setup and hold come from the
routed report (setup at SS and hold at FF, functional mode), except top
route 4, whose figures are its whole sign-off run: func met at every
corner, and the hold column gives the worst scan-mode miss (capture, SS).
Overflow is that of the last global route, and the DRC column of top
route 4 is sign-off's routing check, which passes.

North route 7 and east route 6 were built at commit 51991ec, with each
partition's scan chains ordered by clock leaf after the tree, in a build
folder of their own. Sign-off's slack, electrical and clocks checks passed
on both (``--only``, about 20 minutes each), and their slack is sign-off's. No
whole sign-off run has been made on them, and the top was not rebuilt on
them.

North route 8 and east route 7 are the partitions built at commit 9774579,
with their chains ordered by clock leaf and 40 fF on their arm outputs. Both
whole sign-off runs (``signoff run ... --record -j 4``, side by side, about
25 minutes) ended SIGNOFF PASS with 28 checks, and their figures are in
``runs/signoff.csv``. The top rows base to r5 are ``make final-vpi_top``
followed by ``signoff run signoff/vpi_top.toml --only slack,electrical``
and more checks as ``vpi_top_closure.rst`` names; their hold column is the
worst scan-mode hold at any corner.

The release rows are ``make signoff`` from a fresh clone of commit
``d1ca842``, which rebuilt the layouts of north route 11, east route 10 and
top r18 byte for byte and ran the whole sign-off of each level, its
``--release`` run and the project's own checks (``release_1.rst``).

The 1.1 rows are the release 1.1 closure layouts: partitions built at
commit ``1fc5c22`` and the top at ``1af7b7b`` (its eighth and ninth builds
at ``3d3f8ec`` and ``0b28bc3``), with whole sign-off runs ``signoff run
... --record`` of each level and ``make flat-timing`` on the closure
layouts (``release_1_1_closure.rst``). Area there is the census's
placed-cell area.

The flat timing row is ``make flat-timing flat-against-signoff`` at commit
``3816dab`` on the release layouts of ``d1ca842``, after flat timing took
sign-off's timing of gate inputs and analysis settings. Its slack is flat
timing's, the worst of the six mode and corner sessions, with the
partitions' paths included. Its comparison with sign-off's figures failed
on 707 of 2028 paths, every output among them, since the router and
sign-off read the reference register's arrival from opposite sides
(``flat_against_signoff.rst``).
