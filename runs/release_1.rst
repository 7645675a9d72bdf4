..
   ==========================================================================
   release_1.rst: make signoff from a clean checkout, release 1.0
   ==========================================================================

==================================================
Release run: make signoff from a clean checkout
==================================================

The release run is ``make signoff`` in a fresh clone of commit ``d1ca842``,
with ``build/`` linked to an empty folder and no other job on the machine
(15 cores, 47 GB). It builds both partitions with two serial makes side by
side on eight threads each, then the top and the hand-off views on eight
threads, runs sign-off's whole run on the two partitions side by side
(``-j 6`` each) and then on the top (``-j 12``), the shift-workload power
and IR runs of every level, and the project's own checks. Each step's
verdict and minutes go to ``build/signoff-run/summary.txt``.

1. Steps and verdicts
=====================

The steps of the run, as ``build/signoff-run/summary.txt`` lists them,
are given in the table below.  The whole run took 138 minutes and ended
with make's error, because flat timing failed.  Minutes are rounded, and a
step under half a minute shows 0.

==============================  ========================================  ========
Step                            Result                                    Minutes
==============================  ========================================  ========
build vpi_partition_north       pass                                      2
build vpi_partition_east        pass, side by side with north             2
build top and hand-off          pass, views and view check included       29
sign-off vpi_partition_north    SIGNOFF PASS, 29 checks                   27
sign-off vpi_partition_east     SIGNOFF PASS, 29 checks, side by side     26
sign-off vpi_top                SIGNOFF PASS, 30 checks                   55
shift IR, each level            SIGNOFF PARTIAL, power and IR pass        about 6
netlist checks                  pass                                      0
floorplan checks                pass                                      0
flat timing                     FAIL                                      1
shift windows                   pass                                      1
census                          pass                                      0
==============================  ========================================  ========

The figures of the run are listed in the table below.

===============================  =====================  =====================  =========================
Figure                           north                  east                   top
===============================  =====================  =====================  =========================
setup slack, sign-off            +26.8 ps               +29.9 ps               0 ps (lockup latches)
hold slack, sign-off             +16.3 ps               +15.5 ps               +0.7 ps (capture, FF)
IR drop, functional              0.13% / 0.13%          0.37% / 0.31%          0.95% / 1.25%
IR drop, shift (VDD / VSS)       0.12% / 0.12%          0.14% / 0.12%          0.90% / 0.80%
power, functional / shift        11.9 / 12.7 mW         11.8 / 13.6 mW         90.6 / 82.6 mW
mutants caught                   28 of 30               28 of 30               28 of 30, control 17
                                                                               of 20
SLVT share                       2.0%                   1.6%                   12.3%
netlist shift and BIST           8 chains, 2 banks      8 chains, 2 banks      11 chains, 14 macros
four-state run                   619 cycles clean       619 cycles clean       893 cycles clean
floorplan check                  9 of 9                 9 of 9                 6 of 6, one n/a
placed cells (census)            35,159                 35,155                 71,785
===============================  =====================  =====================  =========================

Flat timing gave the figures of run r18, since the layouts are the same:
func setup -0.2 ps at SS, func hold met, shift hold -35.1 ps at SS and
-12.3 ps at FF, capture hold -37.9 ps at SS and -18.7 ps at FF.  The worst
scan-mode paths lie at u_partition3's fabric outputs, for example::

    timing_capture_fast.txt: path fabric min -14.4 u_partition3/u_partition.g_input_port[0]...stored[144]$_DFF_P_/QN -> fabric_in6_data[144]
    timing_capture_fast.txt: path min -18.7 u_mem_engine.u_w_queue.head_data[78]$_DFF_P_/QN -> axi_wdata[78]

The shift windows of adjacent groups are at least 995.4 ps apart at SS and
1,122.3 ps at FF.

2. Two starts that stopped
==========================

The first start, at commit ``c069342``, built the partitions under one
``make -j2``. The stock flow's floorplan stage copied its database before
the stage had written it (``cp: cannot stat .../2_4_floorplan_pdn.odb``),
because its recipes are not safe under a parallel make. Commit ``5497150``
builds each partition with a serial make of its own, the two side by side.

The second start, at commit ``5497150``, built every level in 31 minutes and
stopped at the top's view check, which failed two of its twelve insertion
items:

::

    typical  clk_core  early      8.9    469.1     445.7    457.0  -11.3  u_mem_engine.ready_entries[3][4]$_DFFE_PP_/CLK
    fast     clk_core  early      6.5    374.7     355.9    361.4   -5.5  u_dispatcher.gen_entry[2].stored_entry[82]$_DFF_P_/CLK
    FAIL  insertion  typical clk_core early: the view gives 445.7 ps, the report 457.0 ps

The view check had last run on run r11, where the early end of clk_core lay
at ``u_partition3/clk_core`` at every corner. On the layouts of run r18 the
derated early end at TT and FF lies at a top register, while the view's
shortest clock tree path, which carries no derate, still ends inside
u_partition3. The check took the derate from the pin of the derated end and
applied the whole 0.95 to a path that has the partition's own tree in it,
so it failed a correct view. The clock arrival report now also gives each
end without derates, with its pin, and the check compares the views with
those (commit ``f59e975``). On the second start's layouts the largest
difference is then 1.1 ps (SS, clk_core late). The check's tests were
changed with it, and it still fails on a shifted end.

Both starts' layouts are the closure runs' layouts. The second start's
``final.def`` and ``final.v`` of every level equal those of the partitions
of commit ``7fc4b04`` and of run r18 byte for byte, and their GDS files
differ only in the time stamps of the library and structure records
(26,486,857 records compared for the top, 321 stamps).

3. Reproduction
===============

The release run's layouts equal the closure runs' layouts.  Its
``final.def`` and ``final.v`` of every level, the partitions' LEF and
Liberty views, and the SPEF files apart from their date line are byte for
byte those of the partitions of commit ``7fc4b04`` and of the top's run r18
(commit ``e9eb363``).  The GDS files differ only in the time stamps of
their library and structure records.  Every sign-off figure of the three
whole runs equals that of the closure runs, and sign-off's record check
passes on each level against ``runs/signoff.csv``.  No figure differs, so
the flow rebuilds its layouts exactly at eight threads.

4. Release bars
===============

``signoff run signoff/LEVEL.toml --release`` ran on every level in the
release checkout, with its own output folder (``build/signoff-release/``).
Its results are listed in the table below.  Each run takes the same checks
as the whole run, with the release bars, and nothing was open under any of
them.

===================  ============================================  =======  =======
Level                Result                                        Threads  Minutes
===================  ============================================  =======  =======
vpi_partition_north  SIGNOFF PASS, 29 checks, release bars met      3        41
vpi_partition_east   SIGNOFF PASS, 29 checks, release bars met      3        44
vpi_top              SIGNOFF PASS, 30 checks, release bars met      8        73
===================  ============================================  =======  =======

Their figures equal those of the whole runs.  The mutant runs left the
same survivors: on each partition a BIST address bit of a bank (survivor 11)
and the LFSR's zero-seed guard (survivor 12), both caught by no bench run,
which the bar of 85% allows.

5. What was not run
===================

Every step of ``make signoff`` ran.  The items below were not run or not
judged.

- The top's layout picture is not a step of ``make signoff``.  It was made
  after the run in the same checkout (``make build/vpi_top/final.png``).
- Sign-off traces the GDS's metal and vias to the cells' pins, since ASAP7
  has no LVS deck, and the kit has no antenna rules.
- The partitions' ``--release`` runs started during the top's build of the
  run, and the top's during its shift-workload runs and own checks, to save
  time.  They read the
  same files as the whole runs.
- The shift windows and flat timing read typical-only macro views, so their
  paths through the banks and buffer macros are estimates.
