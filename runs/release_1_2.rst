..
   ==========================================================================
   release_1_2.rst: release run of release 1.2
   ==========================================================================

===========================================
Release 1.2 run: register port resets
===========================================

Release 1.2 changes the register port around its resets (*Auger-VPI
interface*, sections 1, 5 and 6) and lays the top out again. The partitions'
netlists and layouts are those of release 1.1: their synthesis gives the same
netlist, so every stage after it was kept. The runs below were made in one
build folder, built from an empty folder at the commits named, with
``build/`` linked to it. No ``make signoff`` from a fresh clone was made.

1. RTL change
=============

Two faults were found at the ports of ``vpi_top``. A read of STATUS or
BIST_STATUS in the first clk_reg cycle after rst_reg_n alone returned 0,
because the register port's copies of the core's status were reset by either
reset. A write to CMD_PUSH could be acknowledged while rst_core_n was low and
then be cleared with the command crossing, because reg_ack was gated by the
rst_reg_n pin alone and the port's core-ready flag falls three clk_reg edges
after the pin. The copies are now reset by the clk_reg copy of rst_core_n
alone, and reg_ack of a core register is gated by the rst_core_n pin as well,
with the core-register flag of the acknowledged request taken from a
register. The port's own completion follows the gated acknowledge, so an
access that the requester does not see leaves no push, count or BIST request.

The testbench has two new runs, chained after the existing reset runs so that
the top keeps twelve bench runs: ``reset_reg_status`` reads STATUS and
BIST_STATUS right after rst_reg_n with the sticky bits, core ready and a
finished BIST set, and ``reset_core_push`` sweeps a 32 ns rst_core_n pulse
over 18 clk_reg cycles in 0.8 ns steps against a pending CMD_PUSH (90
offsets), and against reads of CMD_PUSH and BIST_CTRL and BIST_CTRL writes. A
bench assertion fails any core register access that completes while
rst_core_n is low. On the RTL of release 1.1 both runs fail, as the table
below shows, and on release 1.2 both pass.

===========================  ===================================================
Run, RTL of release 1.1      Failure
===========================  ===================================================
reset_reg_status             STATUS reads 0x00000000, expected 0x0000001b;
                             BIST_STATUS reads 0x00000000, expected 0x00010000
reset_core_push              CMD_PUSH writes completed with rst_core_n low at
                             20 of 90 offsets, reads of CMD_PUSH and BIST_CTRL
                             at 20 of 25 each, BIST_CTRL writes at 10 of 13
===========================  ===================================================

The reset pins now reach the registers of the register port's completion,
which sign-off's crossing check lists as a crossing of its own with its
reason (``signoff/vpi_top.toml``), and rst_core_n has the same bound to
reg_ack as rst_reg_n.

2. Layout
=========

The first layout of the new RTL (commit ``c40a9de``) ended with sign-off's
electrical check failing on two pins at SS and its slack check on three
fabric inputs of u_partition2 at FF, as the table below gives.

================================  ============  =========================================
Item                              Sign-off      Cause
================================  ============  =========================================
slew_repeater56633/A              336 ps, 320   the route's slew step put its repeaters
u_partition3/feed_data[249]       299 ps, 288   over u_partition2 or in the full strip
                                                beside the west arm, and the placer moved
                                                them up to 119 um
hold, fabric_out2_data[120] to    -1.3 ps       a kept BUFx2 band buffer, which the
u_partition2 (func, FF)                         flow's hold repair leaves alone
================================  ============  =========================================

The slew step (``flow/vpi_top/pin_slew.tcl``) now puts each repeater into
the free row space nearest the pin's driver, found from the placed cells, so
that the repeater drives the long wire. A new step
(``flow/vpi_top/pin_hold.tcl``) swaps a band buffer that drives a partition
input within 12 ps of hold at FF for the hold cell of the same footprint,
where the pin keeps 60 ps of setup at SS. The release 1.1 slew step is kept,
outside the build, as ``flow/vpi_top/eco/pin_slew_midpoint.tcl``; it runs
at commit ``ecb2c29``.

On the second layout flat timing failed. The register port's completion had
been gated by test_mode as well, which held the enables of the command
registers' and the command crossing's clock gates at 0 in the scan modes.
Flat timing then found 960 registers unclocked in capture, and the shift
paths into the crossing's entries 64.5 ps short of hold, since the route's
scan-mode hold repair had not seen them clocked. test_mode now gates reg_ack
alone (commit ``f2566c1``). Fabric inputs of u_partition0 also missed hold
by up to 1.1 ps in flat timing at FF, where the view at the partition pin
read 8.4 ps, so the band-buffer margin was raised from 5 to 12 ps.

3. Steps and verdicts
=====================

The build folder was made from empty at commit ``c40a9de``: both partitions
from synthesis to GDS and views side by side (2 minutes), then the top. The
partitions' runs below were made at commit ``8db69e0`` and the top's at
``2d0333e``; the partitions' RTL, bench and layouts are the same at both.
Each step and its verdict are given in the table below.

==============================  ===============================================  ========
Step                            Result                                           Minutes
==============================  ===============================================  ========
build, both partitions          pass, same netlists and layouts as release 1.1   2
build, top and hand-off         pass at ``2d0333e``, from synthesis              33
sign-off vpi_partition_north    SIGNOFF PASS, 28 checks, ``--record``            30
sign-off vpi_partition_east     SIGNOFF PASS, 28 checks, ``--record``            25
sign-off vpi_top                SIGNOFF FAIL on levels alone, 28 checks pass,    60
                                ``--record``; section 6
shift IR, each partition        SIGNOFF PARTIAL, power and IR pass               6, 5
shift IR, vpi_top               SIGNOFF PARTIAL, power and IR pass               10
netlist checks                  pass, the top's scan through all 43 chains       1
floorplan checks                pass                                             0
flat timing                     pass                                             1
flat timing against sign-off    FAIL, 1,813 of 1,894 paths within 1 ps           2
shift windows                   pass                                             1
census                          pass                                             0
==============================  ===============================================  ========


4. Figures
==========

The figures of the run are listed in the table below, with release 1.1's
where they differ. The partitions' figures equal release 1.1's.

===============================  =====================  =====================  ==========================
Figure                           north                  east                   top (release 1.1)
===============================  =====================  =====================  ==========================
setup slack, sign-off            +32.8 ps               +39.8 ps               0 ps (lockup latches)
hold slack, sign-off             +20.1 ps               +20.1 ps               +10.0 ps (+2.0 ps)
IR drop, functional              0.18%                  0.36%                  1.22% (1.31%)
power, functional / shift        11.8 / 12.4 mW         11.8 / 13.5 mW         91.2 / 82.9 mW (90.8 /
                                                                               82.7 mW)
IR drop, shift                   0.09%                  0.19%                  0.90% (0.90%)
mutants caught                   28 of 30, control      28 of 30, control      28 of 30, control 18 of
                                 19 of 20               19 of 20               20
SLVT share                       2.4%                   2.2%                   11.5% (10.6%)
netlist shift and BIST           8 chains, 2 banks      8 chains, 2 banks      43 chains through the top
                                                                               and its partitions, 14
                                                                               macros
four-state run                   619 cycles clean       619 cycles clean       893 cycles clean
placed cells (census)            32,335                 32,303                 70,018 (69,831)
hold buffers (census)            2,747                  2,885                  5,282 (4,723)
===============================  =====================  =====================  ==========================

The top's mean clock arrival at its registers is 536.8 ps at SS in func,
518.1 ps in capture and 513.4 to 529.0 ps over the four shift phases, and
356.8 ps at FF in func and 343.6 ps in capture, each lower than in release
1.1. The placed top meets 889 ps (0 ps at the lockup latches). Flat timing
passes in every mode at SS and FF, with a worst hold of +7.6 ps (shift, FF)
against +2.3 ps in release 1.1. The shift windows of adjacent groups are at
least 1,097.9 ps apart at SS and 1,154.8 ps at FF, 2.2 and 4.8 ps less than
in release 1.1. The top's power in both workloads, hold buffers, placed
cells and SLVT share are worse than release 1.1's too, each within its
target. No further layout was made to recover them, and they stand in the
pending list.

The comparison of flat timing with sign-off fails: 1,813 of 1,894 paths lie
within 1 ps, against 1,907 of 1,907 in release 1.1. The other 81 are the
AXI4 port paths at FF in func, each 1.4 ps apart, as these lines show::

  func  fast  min  report  48.8   47.4   -1.4   u_mem_engine.axi_arlen[5]$_DFF_P_/QN  axi_arlen[5]
  func  fast  max  input   169.6  171.0  +1.4   axi_wready  u_mem_engine.u_w_queue.read_pointer[0]$_DFFE_PP_/D

A shift that is the same on every such path points at the clock arrival of
the reference register that the port budgets count from. The cause was not
traced.


5. Release bars
===============

``signoff run signoff/LEVEL.toml --release`` ran on every level at
``09bf1b4``, each in a folder of its own, after the runs with ``--record``.
Its results are listed in the table below. The top's run compared its
figures with those that its run with ``--record`` had written, and passed
the record check (22 of 22 figures). The last lines of the top's run were::

  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS vpi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

===================  ============================================  =======  =======
Level                Result                                        Threads  Minutes
===================  ============================================  =======  =======
vpi_partition_north  SIGNOFF PASS, 29 checks, release bars met      7        16
vpi_partition_east   SIGNOFF PASS, 29 checks, release bars met      7        16
vpi_top              SIGNOFF PASS, 30 checks, release bars met      14       44
===================  ============================================  =======  =======

6. Runs that failed
===================

On the second layout the new hold step stopped the route stage: the
database refuses a new master on a kept instance, and the band buffers are
kept. The step now lets a buffer go for its swap alone (commit
``af6b378``). A whole run of the top with ``--record`` on the second layout
was stopped once flat timing had failed on it; its figures are not used.

The top's run with ``--record`` on the final layout ended SIGNOFF FAIL on
the levels check alone, with 28 checks passed. The partitions' runs beside
it had been made before commit ``f2566c1`` changed ``rtl/vpi_reg_port.sv``,
which their runs read among their sources, so sign-off took them as runs of
another RTL. Its figures are those of the final layout and stand in
``runs/signoff.csv``. The partitions' runs with ``--release`` were made again
at ``09bf1b4``, which holds the code of ``2d0333e``, and then the top's.
