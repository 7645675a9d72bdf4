..
   ==========================================================================
   flat_against_signoff.rst: flat timing held to sign-off's figures
   ==========================================================================

===================================================
Flat timing against sign-off on the release layouts
===================================================

On the release 1.0 layouts (commit ``d1ca842``) flat timing read -18.7 ps
of hold at ``axi_wdata[78]`` in capture mode at FF, launched from
``u_mem_engine.u_w_queue.head_data[78]``, while sign-off's run of the top
passed every hold item. The path lies wholly in the top. This record gives
the cause, the change to flat timing and a new step that holds flat timing
to sign-off's own figures on paths inside the top.

Three runs give the figures below. The release run is ``make signoff`` at
``d1ca842``, whose flat timing ran in the router and whose sign-off run of
the top is ``build/signoff-run/vpi_top``. The k2 run is ``make -k -j2
FLAT_THREADS=4 flat-timing flat-against-signoff flat-bad-inputs`` at commit
``3816dab`` on branch k2, with the netlists, the SPEF files and sign-off's
run folder of the release run given on the command line. The stage
comparison took sign-off's own inputs of the release run (``final.odb``,
``FF.spef``, its Liberty copies and the partitions' fast views) into an
openroad session of its own, which gave sign-off's slack at
``axi_wdata[78]`` (+40.49 ps) and its reference register.

1. Cause
========

The port budgets count from a reference register of the top. The two
timers read that register's clock arrival from opposite sides. Sign-off's
OpenSTA counts an output's hold budget from the reference register's early
arrival, with no common-path credit, and its setup budget from the late
arrival. The router counts from the capture side, the late arrival for hold
and the early one for setup, and gives the credit of the clock path that
the reference register shares with the launching one. At ``axi_wdata[78]``
the reference register's early-to-late window is 64.9 ps and the credit
6.1 ps, which is 58.7 ps of the 59.2 ps between the two figures. The rest
is the choice of reference register (0.55 ps) and the data path (0.11 ps).

The stages of the hold path in capture mode at FF are given in the table
below (release run, flat timing rerun by hand with the release's scripts).

==================================  ====================================  ====================================
Stage                               Flat timing (router)                  Sign-off (OpenSTA)
==================================  ====================================  ====================================
clk_test at the port                0.42 ps                               0.45 ps
clock at head_data[78]/CLK          414.67 ps                             414.57 ps
clock to QN                         26.78 ps                              26.78 ps
data at axi_wdata[78]               471.08 ps                             470.97 ps
reference register                  u_dispatcher.gen_entry[6].            u_cmd_crossing.gen_entry[1].
                                    stored_entry[93]                      stored[67]
its arrival as counted              487.89 ps, late                       422.48 ps, early
clock uncertainty                   8.00 ps                               8.00 ps
common-path credit                  6.14 ps                               0
required time                       489.74 ps                             430.48 ps
slack                               -18.66 ps                             +40.49 ps
==================================  ====================================  ====================================

Setup at the same port reads 619.1 ps in flat timing (reference 423.03 ps,
early, 6.1 ps of credit) and 678.2 ps in sign-off (reference 486.31 ps,
late, no credit). Its data arrives 2.0 ps later in flat timing, all of it
at the group clock mux ``_043821_`` (OA222), whose two inputs from one
phase string the router timed as switching together.

The other inputs of the two analyses were compared as the table below
gives. None of them moves a path inside the top.

===================  =========================================  =========================================
Input                Flat timing                                Sign-off
===================  =========================================  =========================================
cell Liberty         the kit's FF files of RVT, LVT and SLVT    the same, with its own copies of the SEQ
                                                                files, which drop the ``when`` of the
                                                                clock gates' clock arcs (10 a file)
macros               typical views of both buffer macros        the same
partitions           netlists with their own SPEF               fast timing views
top parasitics       ``vpi_top_slow.spef`` at both corners      ``FF.spef``, equal but for ``*DATE``
derates              the SDC's 5% and 10% on the buffer macro   the same, none added
loads and drivers    the SDC's 8 fF and BUFx4                   the same
uncertainty          8 ps hold, 25 ps setup                     the same
===================  =========================================  =========================================

2. Fix
======

Flat timing now has the router time each input arc of a gate on its own,
as OpenSTA does (``tools/flat_router.tcl``), and sets sign-off's analysis
settings after the constraints: on-chip variation, recovery, removal and
clock-gating checks, and propagated clocks on real clocks only. At FF in capture mode the mean
mid arrival of the top's registers moved from 1.05 ps after sign-off's to
0.13 ps after it, and ``axi_wdata[78]`` reads -17.3 ps.

The reading of the reference register's arrival was not changed. It is the
router's own, and the router counts as it would for a capturing register
outside the top. If the budgets are meant that way, sign-off's output hold
is optimistic by the window less the credit, 57.8 ps at ``axi_wdata[78]``
at FF and 106.7 ps at ``axi_arid[3]`` at SS in capture mode, where flat
timing reads -16.3 ps and sign-off +90.4 ps. This is proposed as a ``tool:``
row for sign-off and is not worked round.

3. Comparison with sign-off
===========================

``make flat-against-signoff`` reads sign-off's run folder of the top
(``FLAT_SIGNOFF``): the slack items of ``report.json`` and each endpoint's
slack and startpoint in ``timing/MODE/CORNER/sta.tsv``. Sign-off's reports
list the worst path only for each kind of check, so the endpoint table is
read as well. From it each session takes every report item that lies in the
top, and the 20 worst paths for each side of each kind: AXI4 and register
port inputs, those outputs, and each ordered pair of clock groups
(``clk_group[0..3]``, the registers that each phase gate reaches through its
group mux). Flat timing times each from the same startpoint, and a path
fails when the two figures differ by more than 1 ps, or when either lacks a
figure or cannot be read. For outputs the figure that sign-off's reading of
the reference would give is printed beside, for diagnosis only.

The k2 run compared 2028 paths, of which 1321 were within 1 ps, as the
table below gives by session (largest difference in ps, and for outputs the
largest difference once counted from the data side). Its summary was
written again by the script of commit ``c2b89cb`` from the same session
files, after the count of paths within 1 ps was corrected.

=========  ======  =============  ============  ============  ===================
Mode       Corner  Failed of      Group pairs   Inputs        Outputs
                   compared
=========  ======  =============  ============  ============  ===================
func       SS      287 of 359     12.3          2.6           47.3 (1.69)
func       FF      76 of 363      6.1           0.1           11.5 (0.43)
shift      SS      115 of 268     4.6           25.5          49.4 (1.44)
shift      FF      84 of 268      2.4           13.5          28.1 (0.79)
capture    SS      102 of 390     4.1           0.2           106.8 (0.72)
capture    FF      43 of 380      2.4           0.2           57.8 (0.47)
=========  ======  =============  ============  ============  ===================

The step ended ``FLAT AGAINST SIGN-OFF FAIL``. Its lines name each path, for
example::

  capture fast min output u_mem_engine.u_w_queue.head_data[78]$_DFF_P_/QN -> axi_wdata[78]: flat -17.3 ps, sign-off 40.5 ps, -57.8 ps apart
  shift slow min input axi_wready -> u_mem_engine.u_w_queue.count[0]$_DFF_P_/D: flat 24.0 ps, sign-off 49.5 ps, -25.5 ps apart
  func slow min group0>1 u_mem_engine.axi_araddr[28]$_DFF_P_/QN -> scan_lockup_34_0/D: flat 313.3 ps, sign-off 325.6 ps, -12.3 ps apart

Besides the reference reading, four differences of the timers remain, each
seen in full paths of both analyses.

* An input delay with a reference pin under a shift clock gets 26.3 ps of
  common-path credit in sign-off and none in the router (shift, SS, from
  ``axi_wready``).
* At the lockup latches the launch edge rises and the capture edge falls on
  the common pins. Sign-off credits 9.4 ps where the router credits 6.6 ps
  (capture, FF), up to 12.3 ps apart at SS in func mode.
* The router gives the group clock muxes a larger output slew on the early
  side (20.7 ps against 17.0 ps at SS), which makes the next buffer 0.7 ps
  slower and reads about 1 ps more slack at SS on paths across groups.
* The router picks the reference register through the helper's public
  fallback, which counts the six buffer macro clock pins and leaves out the
  three lockup latches. Its register differs from sign-off's in every mode,
  by up to 2.6 ps on the inputs at SS in func mode.

The bad input ``flat-bad-shifted-signoff`` moves sign-off's hold figure at
``u_mem_engine.w_outstanding[2]`` by 2 ps in a copy of the capture run at FF.
It failed as it must in the k2 run::

  flat-bad-shifted-signoff: failed as it must, capture fast min input axi_wready -> u_mem_engine.w_outstanding[2]$_DFFE_PP_/D: flat 0.6 ps, sign-off 2.7 ps, -2.1 ps apart

The five earlier bad inputs failed as they must in the same run.

4. Flat figures before and after
================================

The worst setup and hold of each flat session are given in the table below,
before (release run) and after (k2 run). Both include the partitions' paths
and the fabric ports, which sign-off's run of the top reads through views.

=========  ======  ===========  ===========  ===========  ===========
Mode       Corner  Setup (ps)   Setup (ps)   Hold (ps)    Hold (ps)
                   release      k2           release      k2
=========  ======  ===========  ===========  ===========  ===========
func       SS      -0.2         0.0          +14.0        +17.7
func       FF      0.0          0.0          +1.8         +4.0
shift      SS      +311.9       +316.8       -35.1        -30.2
shift      FF      +700.7       +705.7       -12.3        -10.6
capture    SS      0.0          0.0          -37.9        -33.0
capture    FF      0.0          0.0          -18.7        -17.8
=========  ======  ===========  ===========  ===========  ===========

5. Open items
=============

Flat timing still fails in the scan modes, at the partitions' fabric
outputs and at the top's AXI4 and register outputs. The comparison with
sign-off fails on every output and on the differences of section 3, so it
cannot yet stand as a check that passes. Sign-off's timing was not rerun,
and the comparison reads the release run's folder. The endpoint table
``sta.tsv`` is sign-off's working file and not one of its reports, so a
change of its columns fails the step. Nothing was checked at TT, which flat
timing does not time.
