..
   ==========================================================================
   release_1_1.rst: release run of release 1.1
   ==========================================================================

===========================================
Release 1.1 run: make signoff and --release
===========================================

The release run of release 1.1 is ``make signoff`` in a fresh clone of
commit ``865e6b2``, with ``build/`` linked to an empty folder. It took 101
minutes. Three of the project's own steps failed in it, none of them on the
layouts, and were mended by commits ``e0c8625``, ``d2bc9a1`` and
``40b76a7``, which change no flow, constraint or RTL file. The same
checkout was then brought to commit ``40b76a7``, the three steps were run
again in its build folder, and sign-off's whole runs with ``--record`` and
then with ``--release`` were made there on every level. This record gives
what each run found, and what moved the layouts after the closure layouts
of commit ``1af7b7b``.

1. Changes after the closure layouts
====================================

The top's whole sign-off run on the closure layouts ended SIGNOFF OPEN on
three pins over their slew limit at SS. The table below gives them.

===========================  =========  =========  =============================================
Pin                          Slew (ps)  Limit      Cause
===========================  =========  =========  =============================================
u_partition3/test_mode       332        228        partition pin of 27.4 fF, 208 um of top wire
u_partition1/bist_seed[6]    369        312        196 um from a BUFx24 beside u_partition0
wire37275/A                  326        320        a repair buffer's input, 150 um of wire
===========================  =========  =========  =============================================

The stock port buffering skips inputs under case analysis, so the
partitions' test_mode pin ran bare to two AOI21 gates up to 120 um inside
vpi_partition_east. Its view gave the pin 27.4 fF and a limit of 228 ps.
The top's mode repeater for that pin belongs 4 um below u_partition3, in a
channel without rows, and was legalised at the bend. The global-route
repair of each partition now puts a port buffer on test_mode
(``flow/common/route_repair.tcl``), after which the views give the pin
0.61 fF (east) and 0.72 fF (north, 13.7 fF before) and a limit of 320 ps.

The top's route hook ends with a new step (``flow/vpi_top/pin_slew.tcl``).
It extracts the routed top as sign-off does, lists the pins within 20 ps of
their slew limit at SS, and gives each one a repeater at the middle of an
L-shaped route from its driver, moved onto the nearest row. A trial on the
closure layouts took the three pins to one. The repeater for
u_partition3/test_mode found no free row on its route, since the rows
beside u_partition2 are full. On the layouts rebuilt with the partitions'
port buffers the step listed no pin within the margin, and inserted nothing.

2. Steps and verdicts
=====================

The steps of the run at ``865e6b2``, as ``build/signoff-run/summary.txt``
lists them, and the reruns at ``40b76a7`` are given in the table below.

==============================  ===============================================  ========
Step                            Result                                           Minutes
==============================  ===============================================  ========
build vpi_partition_north       pass                                             2
build vpi_partition_east        pass, side by side with north                    2
build top and hand-off          pass, views and view check included              23
sign-off vpi_partition_north    SIGNOFF PASS, 29 checks                          19
sign-off vpi_partition_east     SIGNOFF PASS, 29 checks, side by side            19
sign-off vpi_top                SIGNOFF PASS, 30 checks                          39
shift IR, vpi_top               SIGNOFF PARTIAL, power and IR pass               7
shift IR, each partition        FAIL at ``865e6b2``; pass at ``40b76a7``         4, 3
netlist checks                  pass                                             0
floorplan checks                pass                                             0
flat timing                     pass                                             1
flat timing against sign-off    FAIL at ``865e6b2``; pass at ``40b76a7``         1
shift windows                   pass                                             1
census                          FAIL at ``865e6b2``; pass at ``40b76a7``         0
==============================  ===============================================  ========

The partitions' shift power runs failed because sign-off compared the
bench's core period of 0.889 ns with the shift mode's 5 ns on the
partition's one clock pin. The bench stops with a scheduling error at a
core period of 5 ns (and at 4.96 and 5.04 ns, not at 4 ns), and the bench
is locked, so the runs are now judged under the functional constraints
while the activity is still counted in the bench's shift window
(``signoff/vpi_partition_*_shift.toml``). The census failed on the new
test_mode port buffer, which no kind named. The comparison with sign-off
failed as on the closure layouts, with 1,526 of 1,907 paths within 1 ps.
It now runs in OpenSTA (*Auger-VPI runs*, flat timing against sign-off,
section 5) and passes.

3. Figures
==========

The figures of the run are listed in the table below. Sign-off's figures
are those of the whole runs at ``865e6b2``. The runs with ``--record`` at
``40b76a7`` (SIGNOFF PASS on every level, the record check not applicable
in a run that writes it) gave the same slack, IR and cell figures, and
their figures are in ``runs/signoff.csv``. The partitions' shift figures
are those of the reruns at ``40b76a7``.

===============================  =====================  =====================  ==========================
Figure                           north                  east                   top
===============================  =====================  =====================  ==========================
setup slack, sign-off            +32.8 ps               +39.8 ps               0 ps (lockup latches)
hold slack, sign-off             +20.1 ps               +20.1 ps               +2.0 ps (shift, FF)
IR drop, functional              0.18%                  0.36%                  1.31%
power, functional / shift        11.8 / 12.4 mW         11.8 / 13.5 mW         90.8 / 82.7 mW
IR drop, shift                   0.09%                  0.19%                  0.90%
mutants caught                   28 of 30, control      28 of 30, control      28 of 30, control 18
                                 19 of 20               19 of 20               of 20
SLVT share                       2.4%                   2.2%                   10.6%
netlist shift and BIST           8 chains, 2 banks      8 chains, 2 banks      11 chains, 14 macros
four-state run                   619 cycles clean       619 cycles clean       893 cycles clean
placed cells (census)            32,335                 32,303                 69,831
hold buffers (census)            2,747                  2,885                  4,723
===============================  =====================  =====================  ==========================

The top's mean clock arrival at its registers, from sign-off's figures, is
551.6 ps at SS in func, 535.2 ps in capture and 526.4 to 545.7 ps over the
four shift phases, and 366.4 ps at FF in func. Flat timing passes in every
mode at SS and FF, with a worst hold of +2.3 ps (shift, FF) and setup of
0 ps at the lockup latches, which borrow. The shift windows of adjacent
groups are at least 1,100.1 ps apart at SS and 1,159.6 ps at FF.

4. Release bars
===============

``signoff run signoff/LEVEL.toml --release`` ran on every level at
``40b76a7``, each in a folder of its own, after the runs with ``--record``.
Its results are listed in the table below.

===================  ============================================  =======  =======
Level                Result                                        Threads  Minutes
===================  ============================================  =======  =======
vpi_partition_north  SIGNOFF PASS, 29 checks, release bars met      4        about 28
vpi_partition_east   SIGNOFF PASS, 29 checks, release bars met      4        about 28
vpi_top              SIGNOFF PASS, 30 checks, release bars met      14       57
===================  ============================================  =======  =======

5. Runs that failed
===================

The first attempt at the release bars combined ``--release`` with
``--record``, which sign-off refuses, since a release compares its figures
with the record. The runs with ``--record`` came first therefore.

The first run of the top with ``--record`` started beside the partitions'
runs with ``--record`` and ended SIGNOFF FAIL on levels, 28 checks passed.
A top's run reads the partitions' runs in the folders beside its own, and
those were emptied as the partitions' runs began, so it found no run of
its own for either partition's GDS and counted its power without the
partitions' (43.5 mW against 90.8 mW). A run of the levels check alone,
beside the finished partition runs, passed. The top's run with
``--record`` was made again after the partitions' runs had ended, and its
figures replace those of the failed one. While the failed run's figures were
taken out of ``runs/signoff.csv``, the partitions' new rows went with them.
They were put back from the file's difference as sign-off had written it,
and equal the figures in the partitions' reports.
