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

5. OpenSTA in the router's place
================================

On the layouts of commit ``865e6b2`` (*Auger-VPI runs*, release 1.1 run) the
comparison in the router held 1,526 of 1,907 paths within 1 ps. The outputs
differ by the reading of the reference register (up to 83.5 ps on
``reg_rdata`` in capture at SS, 0.8 ps once counted from the data side),
the group pairs by the lockup latches' credit (up to 44.2 ps, capture, SS)
and the inputs by up to 3.8 ps in shift. The router thus cannot hold flat
timing within 1 ps of sign-off, and OpenSTA stands in for it at this step
alone (``scripts/flat_against.tcl``, run by ``sta``).

Three things had to be settled for that. OpenSTA keeps the condition on the
clock gates' clock arcs of the kit's sequential libraries, so no register
behind a gate that is held open was clocked (112,591 unconstrained
endpoints in func). The step reads run-time copies without it, as sign-off
does, ten arcs a file. OpenSTA does not join a partition's SPEF to the
top's at the partition pins, and lists those 2,464 top nets and 793 nets of
each partition as partly annotated, which the loader counts apart. Its
path ends give no credit figure, and ``endpoint_clock_pin`` stopped the
session on a path from ``rst_core_n`` that has no clock, so the step takes
the worst path into each endpoint and reads neither.

The step also lists the partition pins that each analysis times. A
partition input counts when sign-off lists it as an endpoint, and when flat
timing times a path through the net inside the partition that it drives. A
partition output counts in flat timing when the top's net that it drives is
timed, and is listed apart when the mode holds its driver constant.

The comparison was run with ``make -j3 flat-against-signoff`` at commit
``40b76a7`` in the checkout and build folder of the release 1.1 run,
against that run's whole sign-off run of the top. A first run in the
working build folder, whose DEF files, netlists and SPEF files (but for the
date line) equal the release run's, against a run of sign-off's slack and
electrical checks there, gave the same figures.
It ended ``FLAT AGAINST SIGN-OFF PASS (1907 of 1907 paths within 1 ps)``.
The largest difference of each session is given in the table below.

=========  ======  ========  ===========  ===========  ===========
Mode       Corner  Paths     Group pairs  Inputs       Outputs
=========  ======  ========  ===========  ===========  ===========
func       SS      348       0.01         0.43         0.43
func       FF      345       0.00         0.20         0.20
shift      SS      260       0.01         0.00         0.00
shift      FF      261       0.00         0.00         0.00
capture    SS      348       0.01         0.97         0.97
capture    FF      345       0.00         0.26         0.26
=========  ======  ========  ===========  ===========  ===========

The partition pins timed are given in the table below. They are the same at
SS and FF and for setup and hold, except that sign-off's worst paths start
at 3,120 to 3,155 partition outputs, since its endpoint table gives one
startpoint for each endpoint.

=========  ============  ============  ===================  =================
Mode       Inputs,       Inputs,       Outputs timed,       Outputs held
           sign-off      flat          flat                 constant, flat
=========  ============  ============  ===================  =================
func       2,484         2,484         3,172                0
shift      2,484         2,484         3,164                8
capture    2,484         2,484         3,164                8
=========  ============  ============  ===================  =================

The eight outputs held constant in the scan modes are the fabric valid
outputs of the four partitions, which test_mode holds low. Sign-off times
them from the views' arcs, which carry no case analysis, so it times more
than flat timing there and nothing less.

The bad inputs ``flat-bad-shifted-signoff`` (every hold figure of a copy of
sign-off's capture run at FF moved by 2 ps) and
``flat-bad-dropped-boundary`` (the endpoint ``u_partition2/bist_seed[0]``
taken out of a copy of its shift run at SS) failed as they must::

  flat-bad-shifted-signoff: failed as it must, capture fast min input axi_wready -> u_mem_engine.u_w_queue.count[0]$_DFF_P_/D: flat 8.7 ps, sign-off 10.9 ps, -2.2 ps apart
  flat-bad-dropped-boundary: failed as it must, shift slow max: partition inputs timed differ, sign-off 2483, flat 2484; only sign-off [], only flat ['u_partition2/bist_seed[0]']

The bad inputs ran in the working build folder, where the five bad inputs
of flat timing itself also failed as they must.

6. What stands
==============

The largest difference, 0.97 ps on the register port's paths in capture at
SS, leaves 0.03 ps of the 1 ps bound. Its cause was not traced. OpenSTA and
sign-off read the output budgets from the reference register's data-side
arrival with no common-path credit, where the router reads them from the
capture side with the credit, which at ``axi_wdata[78]`` on the release 1.0
layouts was 57.8 ps stricter. Flat timing itself, the check of setup and
hold across the hierarchy, stays in the router with its stricter reading,
and passes on the release 1.1 layouts. The endpoint table ``sta.tsv`` is
sign-off's working file and not one of its reports, so a change of its
columns fails the step. Nothing was checked at TT.

7. Release 1.2
==============

On the release 1.2 layouts the comparison fails, with 1,813 of 1,894 paths
within 1 ps (*Release 1.2 run: register port resets*, section 4). The 81
others are the AXI4 port paths at FF in func, each 1.4 ps apart in the same
direction, which points at the clock arrival of the reference register in
the two analyses. The cause was not traced.
