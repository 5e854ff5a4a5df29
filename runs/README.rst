.. ===========================================================================
.. runs/README.rst    table of the implementation runs of bajada_cm
.. ===========================================================================

=================
Bajada-cm: runs
=================

Each row below is one run of the flow that decided something. Figures are
from the run's own reports in its build folder. Slack is the slow corner
(SS, 5% OCV, 10% on the SRAM macros, 35 ps setup uncertainty), with ideal
clocks up to placement and propagated clocks after the tree. Hold is the
worse of the slow and fast corners. Every run used 8 threads, but for the
detailed routing of R7, R8, R9 and R11 and the ECO stages of R9, R10 and
R11 (12 threads) and the tree and global routing of R8 (3 threads). R9, R10
and R11 were built by ``make`` in a clean checkout of their commits, R11
from an empty build folder.

=====  ======================  ==============  ========  ========  ======== ==========  =======  =============
run    RTL                     stage reached   WNS (ps)  TNS (ps)  hold     overflow    DRC      std-cell area
                                                                            (GPL tiles
                                                                            or GRT)
=====  ======================  ==============  ========  ========  ======== ==========  =======  =============
R1     first round, 5e90003    placement       -76.3     -3,893    not run  not read    not run  9,260 um2
R2     first round, 5e90003    placement       -67.6     -3,634    not run  1.45%       not run  9,034 um2
R3     second round, d2d5256   placement       -36.2     -851      not run  1.25%       not run  8,152 um2
R4     second round, d2d5256   placement       -63.2     -4,554    not run  1.09%       not run  8,360 um2
R5     second round, d2d5256   clock tree      15.2      0         1.9      1.09%       not run  9,590 um2
R5     second round, d2d5256   global route    -10.4     -10.4     -5.8     0 (GRT)     not run  9,623 um2
R5     second round, d2d5256   detail route    not read  not read  not run  0 (GRT)     58,273   9,623 um2
R6     second round, d2d5256   clock tree      14.0      0         -31.1    1.09%       not run  9,276 um2
R6     second round, d2d5256   global route    -20.5     -31.4     -4.7     0 (GRT)     not run  9,311 um2
R7     second round, d2d5256   detail route    not read  not read  not run  0 (GRT)     50,969   9,311 um2
                               (first pass)
R8     second round, d2d5256   clock tree      9.8       0         -6.9     1.09%       not run  9,114 um2
R8     second round, d2d5256   global route    -18.9     -32.7     -6.9     0 (GRT)     not run  9,166 um2
R8     second round, d2d5256   routed,         -99.0     -2,192    -9.8     0 (GRT)     50,314   9,166 um2
                               extracted
R9     table gate, 94aceb2     placement       -59.7     -4,453    not run  0.72%       not run  8,524 um2
R9     table gate, 94aceb2     clock tree      1.1       0         1.3      0.72%       not run  9,169 um2
R9     table gate, 94aceb2     global route    -13.4     -73.2     -0.4     0 (GRT)     not run  9,182 um2
R9     table gate, 94aceb2     routed to the   -115.2    -5,398    -9.3     0 (GRT)     0        9,182 um2
                               end, extracted 
R9     table gate, 94aceb2     ECO, routed,    -89.0     -223      4.5      0 (GRT)     0        9,193 um2
                               extracted
R10    table gate, 94aceb2     second ECO      -235.2    -1,388    -13.4    0 (GRT)     0        9,200 um2
       (trial 1)               round, routed, 
                               extracted
R10    table gate, 94aceb2     second ECO      3.2       0         5.0      0 (GRT)     0        9,200 um2
                               round, routed, 
                               extracted
R11    table gate, 94aceb2     as R10, from    3.2       0         5.0      0 (GRT)     0        9,200 um2
       (rebuild)               the sources
R11    table gate, 94aceb2     second ECO      0.8       0         4.9      0 (GRT)     0        9,203 um2
       (trial A)               round, routed, 
                               extracted
R11    table gate, 94aceb2     second ECO      9.0       0         4.9      0 (GRT)     0        9,201 um2
       (trial B)               round, routed, 
                               extracted
R11    table gate, 94aceb2     second ECO      0.8       0         4.9      0 (GRT)     0        9,204 um2
       (trial C)               round, routed, 
                               extracted
R12    table gate, 94aceb2     clock tree      -3.6      not read  -1.8     0.72%       not run  9,095 um2
       (new tree)
R12    table gate, 94aceb2     global route    -16.1     not read  1.8      0 (GRT)     not run  not read
R12    table gate, 94aceb2     ECO, routed,    -111.5    not read  not read 0 (GRT)     3        not read
                               extracted
R12    table gate, 94aceb2     third later     -1.4      -2.6      6.0      0 (GRT)     0        9,165 um2
                               round, final
R13    table gate, 94aceb2     as R12 to the   -90.3     not read  -15.8    0 (GRT)     3        not read
       (run of record)         first ECO
                               stage
R13    table gate, 94aceb2     first later     -34.8     not read  -33.7    0 (GRT)     312      not read
       (run of record)         round, routed,
                               extracted
R13    table gate, 94aceb2     second later    12.8      not read  4.5      0 (GRT)     3        not read
       (run of record)         round
R13    table gate, 94aceb2     third later     11.2      0         6.0      0 (GRT)     3        9,189 um2
       (run of record)         round, final
R14    table gate, 94aceb2     first later     -10.4     not read  -36.5    0 (GRT)     345      not read
       (release 1.1, record)   round
R14    table gate, 94aceb2     second later    1.1       not read  not read 0 (GRT)     0        not read
       (release 1.1, record)   round
R14    table gate, 94aceb2     third later     22.1      0         3.2      0 (GRT)     0        9,195 um2
       (release 1.1, record)   round, final
R15    table gate, 94aceb2     third later     22.1      0         3.2      0 (GRT)     0        9,195 um2
       (release 1.1 again)     round, final
R16    revision 1.2,           ECO stage,      19.3      0         3.2      0 (GRT)     0        not read
       e526247 (release 1.2)   routed,
                               extracted
R16    revision 1.2,           round 1, final  20.6      0         6.0      0 (GRT)     0        9,204 um2
       e526247 (release 1.2)
R17    folded revision 1.2,    clock tree      8.1       0         -5.6     not read    not run  9,067 um2
       6954317 (release 1.3
       attempt)
R17    folded revision 1.2,    ECO stage,      -242.2    -61,571   -14.3    0 (GRT)     0        not read
       6954317                 routed,
                               extracted
R17    folded revision 1.2,    fourth later    -54.6     -1,100    -9.2     0 (GRT)     0        9,296 um2
       6954317                 round, final
R18    folded, tracker         placement       -108.6    -707      not run  not read    not run  8,466 um2
       restructured, c4a7de7
R18    c4a7de7, flow 792745a   clock tree      11.3      0         -5.5     not read    not run  9,013 um2
R18    c4a7de7, flow 792745a   global route    10.6      0         5.0      0 (GRT)     not run  9,098 um2
R18    c4a7de7, flow 792745a   routed,         -9.1      -66       -8.2     0 (GRT)     0        not read
                               extracted
R18    c4a7de7, flow d66f944   fourth round    20.9      0         6.2      0 (GRT)     0        9,167 um2
       (release 1.3)           and closing
                               stage, final
R19    mends T9 to T11,        placement       -26.6     -126      not run  not read    not run  8,497 um2
       29a8e20
R19    29a8e20, flow 3ecf8b2   clock tree      6.4       0         -4.4     not read    not run  9,026 um2
R19    29a8e20, flow 3ecf8b2   global route    10.0      0         5.0      0 (GRT)     not run  9,160 um2
R19    29a8e20, flow 3ecf8b2   first later     not read  not read  not read 0 (GRT)     5,409    not read
                               round, stopped                                           after 6
                                                                                        passes
R20    29a8e20, flow 9b92f7a   placement       -83.8     -2,095    not run  not read    not run  8,541 um2
R20    29a8e20, flow 9b92f7a   global route    9.4       0         not read 0 (GRT)     not run  9,153 um2
R20    29a8e20, flow 6d8d87b   fourth round    23.1      0         2.8      0 (GRT)     0        not read
                               and closing
                               stage, final
R21    29a8e20, variant        first later     not read  not read  -48.5    0 (GRT)     0        not read
       outside the project     round, stopped
R22    29a8e20, flow cbe71ef   global route    11.2      0         2.6      0 (GRT)     not run  9,154 um2
R22    29a8e20, flow c6980fa   fourth round    19.9      0         3.8      0 (GRT)     0        9,174 um2
       (release 1.4)           and closing
                               stage, final
=====  ======================  ==============  ========  ========  ======== ==========  =======  =============

The detailed-route rows of R5 and R7 are first passes, after which each was
stopped (runs/ records R5 and R7). R8 was routed with its first pass alone,
and its last row is the whole sign-off run of that layout. R9 routed to the
end with no marker left. R10 ran a second ECO round on R9's repaired
database, and its last row is the layout of its whole sign-off run. R11
built everything again from the sources and repeated R9 and R10 to the
last digit, then ran three trials of the second ECO round on the same
repaired database; trial C is the layout of record and of release 1.0.
R12 built a new clock tree on R11's placed database and ran the judged
later ECO rounds; its ECO row is the first later round's input as that
round read it (setup before its repairs, hold at SS), and its last row is
the final database after three rounds, which missed the rounds' targets
and was not signed off. R13 is the run of record of release 1.1's
candidate, from an empty build folder: its first row is the first ECO
stage's input as that stage read it (setup and hold at SS before its
repairs, markers after detailed routing), and its later rows are the
rounds' own judges (hold the worst of SS and FF). Its whole sign-off run
read SIGNOFF FAIL on routing and electrical. The records of the runs are in
the files beside this one.

R14 is release 1.1's run of record of commit 56d3101 and its second build
at 6 and 10 threads; both read SIGNOFF OPEN with drc alone open on its
tool: row (runs/ record R14). Its second-round hold and slew are not in the
table since the round's judge listed only its misses.

R15 built release 1.1's database again from an empty build folder, at the
pinned thread counts, as the start of revision 1.2; its final summary and
its rounds' judges equal R14's to the last digit (runs/ record R15).

R16 is release 1.2's run of record: ``make rev12`` in a clean checkout of
e526247 on release 1.1's build folder, the ECO on release 1.1's final
database and one judged repair round that holds every start cell (hold the
worst of SS, TT and FF from the rounds' judges). Its whole sign-off run
read SIGNOFF OPEN with drc on its tool: row and the revision's nets_rerouted
goal on a row of its own (runs/ record R16).

R17 is the first build of release 1.3 from the folded RTL, in a clean
checkout of 6954317 (the tree stage's changes of 891d4c0, the split rounds
with buffering, the fitted global-route estimate). Its rounds did not meet
their targets in four rounds, and no sign-off run was made on it (runs/
record R17).

R18 is release 1.3's run of record: ``make final`` in a clean checkout of
792745a from an empty build folder, then the closing ECO stage of d66f944
and ``make signoff`` on the same folder. Its sign-off run read SIGNOFF OPEN
with drc on its tool: row and the cell-area and power goals on pending rows
(runs/ record R18). Its last row is the sign-off run's slack.

R19 is the first build of the mended RTL, from an empty build folder on a
new machine. Its first later round left 5,409 markers after six passes of
detailed routing and was stopped, so it has no final database or sign-off
run (runs/ record R19).

R20 builds the mended RTL with the port buffers held beside their pins,
from R19's synthesis and floorplan, through four later rounds and two
closing lists; its final database missed the port-register limit at SS
(72.8 ps against 62.5) and its build folder was lost with its machine. R21
was a variant of it, stopped in its first later round. R22 is release 1.4's
run: the same flow from an empty build folder, whose global route did not
repeat R20's, with the closing list of ``c6980fa``; its final row is the
judge of the final database, one session a corner and mode, and its
sign-off run is in runs/signoff.csv (runs/ record R20 to R22).

History from the README
=======================

The README of the project was cut to a hand-off page at release 1.1. What it
said before about the runs and the releases stands below, with the run that
gave each figure.

Release 1.0
-----------

Run R11 built every result again from the sources, in a clean checkout at
the pinned thread counts and from an empty build folder, and its last trial
of the second ECO round is the layout of release 1.0, commit ``b4a2aac``
(RTL of ``94aceb2``). The repository holds no tag for it, and the release
table of the README is the record. Its whole ``signoff run`` in ``func``
and ``shift``, by ``make signoff`` in a clean checkout of that commit, ends
in SIGNOFF OPEN with 27 checks passed and one open, ``drc``, whose only miss
stands on a ``tool:`` row of ``signoff/pending``. Setup, hold, clock slew,
port skew and every electrical limit pass at every corner in both modes,
with routing, LVS, power and IR drop. The release run (``signoff run
--release``, which allows nothing open) ends in SIGNOFF FAIL with 28 checks
passed and ``drc`` failed, since a release counts the ``tool:`` row as a
failure. The own scripts all passed on the final netlist and parasitics:
scan shift, reset X-check, SLVT share, feed points, the floorplan check, the
macro spacing check and both power ratios (the power-ratio step ran again
alone, see below). The routed layers of R11 are drawn in ``runs/routing.png``
(``flow/routing_picture.py``).

That verdict was seen on run R11's machine only. A clean checkout of
``1449e10`` (the flow of ``b4a2aac``) built by ``make signoff`` from an empty
build folder on a second 15-core machine of the same kind, at the same thread
counts, repeated R11 through the tree stage and then diverged at global
routing (setup -12.5 ps and fast hold -10.2 ps, against R11's -13.4 and
-0.4 ps). It read SIGNOFF FAIL with 25 checks passed: ``slack`` (setup
-3.47 ps at SS, hold -3.37 ps at FF), ``clocks`` (6 clock pins up to 62.4 ps
at TT), ``electrical`` (4 pins over 320 ps, up to 477.8 ps) and ``drc`` on
its row. A rebuild at the pinned thread counts therefore repeats R11's
figures only as far as that run saw, and release 1.0's sign-off rested on
under 1 ps of setup margin. Release 1.1 works to margins inside every limit
and judges each ECO round on its own routed result (runs/ record R12).

The ``drc`` miss is a fault of the check, not of the layout: a black-box
macro is to be judged for spacing to its metal, not within it. The deck
counts 8 markers of M4.S.2 (M4 spacing of 40 nm) at the pin edge of the
predictor bank SRAM ``u_pred_bank1``, between the M4 supply rails of the
kit's ``fakeram_256x64`` abstract and its edge pins, 24 nm apart. The deck
ran on 69 of the die's 345 windows, and the other three instances hold the
same pairs (35 at each) in windows that the run did not draw. ``make
check-macro-spacing`` finds 140 such markers in the die, all inside the
four instances of that SRAM alone. The row was tried again under signoff
1.6d in run R11 with the same result. Because of this row the command can
at best read SIGNOFF OPEN on this layout.

RTL
---

The RTL was frozen at commit ``d2d5256`` and changed once since, at commit
``94aceb2``, for a reason from a report. Broken down by group on the routed
netlist of run R8, 42% of the idle window's standard-cell power went to the
720 flops of the memory-domain table, which take every clock edge although
they change only on reset and register writes. They now run on a clock gate
of their own (specification, section 7.5). The same commit adds the port
assertion of the three-cycle write-data rule. The outline is frozen at a
die of 142.56 x 226.80 um (32,333 um2) and a core of 138.24 x 222.48 um,
with eight SRAM macros, and the floorplan script sets it.

Targets of release 1.0
----------------------

Before release 1.1 the README gave each target against the figures of run
R11, in a clean checkout of commit ``b4a2aac`` (release 1.0, RTL of
``94aceb2``), built by ``make`` from an empty build folder, from the whole
sign-off run and the own scripts of ``make signoff``. They are listed in the
following table, with the check or command that gave each.

=======================  ======================  ======================================  ==========================
target                   limit                   R11                                     from
=======================  ======================  ======================================  ==========================
sustained requests per   at least 500            523.6, with a request always waiting    ``bench``,
1,000 cycles                                     at the slice port                       ``+test=workload``
request to broadcast,    at most 6 cycles        5                                       ``bench``,
uncontended                                                                              ``+test=latency``
snoop to partial         at most 5 cycles        2                                       ``bench``,
response                                                                                 ``+test=latency``
bench runs passing       12 of 12                12 of 12, and 24 of 24 on the           ``bench``, ``gatesim``
                                                 synthesized and final netlists
line and branch          at least 90% each       100% (1,062 lines), 100% (455           ``coverage``
coverage                                         branches)
mutants caught           26 of 30 and 14 of 20   29 of 30 and 20 of 20 (one survivor     ``mutants``
                                                 changes power only)
synthesized cells        at most 144,000         55,834                                  synthesis
                         (1.5 x 96,000)
die area                 at most 32,333 um2      32,333 um2 (142.56 x 226.80 um)         ``make check-floorplan``,
                                                                                         ``goals``
scan chains              by domain, no           7 x 1,337 (``clk``) and 58              ``make check-floorplan``,
                         synchronizer end        (``pclk``), 4 reset-synchronizer        ``make scan-shift``
                                                 flops off the chains; shift passes
                                                 on every chain
setup and hold, slow     no negative slack       met at SS, TT and FF in both modes:     ``slack``
and fast corners                                 setup +0.78 ps at SS, hold +7.1,
                                                 +8.6 and +4.9 ps at SS, TT and FF
clock slew and           at most 60 ps,          slew 57.0 ps at TT, none over; port     ``clocks``
port-register skew       62.5 ps                 skew 51.0 ps at SS, none over
slew, capacitance and    Liberty's limits        none over at SS, TT and FF; worst       ``electrical``
fanout                                           slew 311.8 ps at FF against 320 ps
                                                 (R10: 4 pins over, 332.5 ps)
routing, DRC and LVS     clean, no DRC class     routing clean (0 router markers),       ``routing``, ``lvs``,
                         beyond a stock          LVS clean; DRC: 8 markers of M4.S.2,    ``drc``, open on a
                         block's                 each inside the ``fakeram_256x64``      ``tool:`` row
                                                 abstract, and none beyond those by
                                                 ``make check-macro-spacing``
global-route overflow    none                    none on any layer                       as R9
SLVT share of            at most 28%             4.4%                                    ``make vt-share``
standard-cell area
idle and quarter-load    at most 15% and 40%     idle 9.4% and quarter load 37.2% of     make
power ratios                                     18.98 mW, extracted parasitics          ``signoff-power-ratio``
                                                                                         on ``final.v``,
                                                                                         ``final.spef``, run
                                                                                         again alone
static IR drop at        at most 2.4%            1.79% (VDD, 12.5 mV) and 2.08% (VSS,    ``ir``
full-load power                                  14.6 mV)
IR drop at 1.25 times    at most 3% per rail     2.24% (VDD) and 2.60% (VSS)             ``make ir-margin``
full-load power
power at idle, quarter   reported                10.98, 16.26 and 28.18 mW, of which     ``make power``, TT,
and full load                                    9.2 mW of SRAM is an estimate from      extracted
                                                 fixed figures
=======================  ======================  ======================================  ==========================

The README of release 1.0 closed the following: the interface and
specification documents, the integration notes, the review table, the two
protocol models, the reference model and its generated cases, the RTL of
every unit at 40 entries, the bench with all twelve runs passing, also on
the synthesized and final netlists, coverage (100% of lines and branches),
the port assertion with a case that breaks it, the constraints for the
``func`` and ``shift`` modes, scan chains stitched by domain and location,
the four-state reset simulation and the scan shift simulation (each seen to
fail on a bad netlist, each passing on the final netlist), the frozen
outline and its check, the power ratios with margin, SLVT share, IR drop,
and the flow from the RTL to a routed database with no router marker, two
ECO rounds and GDS, which ``make`` rebuilds from an empty build folder to
the same figures (run R11). In the whole sign-off run of record R11, 27
checks pass. The hand-off views pass their own check (``make check-views``,
CHECK-VIEWS PASS on the views of R11, every compared arc within 10.1 ps),
and power at three loads, the IR margin and the clock latency come from
that release database.

Open at release 1.0, beside ``drc``:

* The hold cells numbered 2,626 instances named ``hold*`` in the final
  netlist of R11 (R8: 5,691). By ``make hold-trace`` they fall into four
  classes of similar size: port inputs 806, SRAM input pins 767 (the kit's
  views ask 50 ps of hold on every SRAM pin), scan paths 674 and register
  to register 379 (runs/ record R12). An earlier statement of the README,
  that most sit on port inputs, was wrong. The aim of a few hundred was not
  met.
* The parasitic estimate had not been set from extraction, and setup at SS
  had 0.78 ps to spare in R11.
* The power-ratio step of R11's recorded ``make signoff`` failed on a clash
  with a stopped earlier run in the same build folder and was run again
  alone (runs/ record R11). Each own step now runs in a folder of its own
  under ``build/signoff/steps/``, emptied at its start, and in R13's
  ``make signoff`` every own step passed in its one pass.
* In ``duplicates``, the placement and routing tail that ``flow/eco2.tcl``
  shares with ``flow/eco.tcl`` was left unchanged so that the first ECO
  round's database is not built again. The changes of release 1.1 added
  three: the two buffer-chain loops of ``flow/clock_balance.tcl`` (left,
  since a change there reruns every stage from the tree), the backward and
  forward cone walks of ``scripts/hold_trace.tcl``, and the Liberty-reading
  head that ``scripts/clock_power.tcl`` shares with the view scripts.

Continuous integration
----------------------

Dry runs of ``.ci/run`` on fresh clones of commits ``19e1556`` and
``9dc5d9d``, with an empty HOME, passed their 8 steps in 1,002 s and 975 s
on this machine's 15 cores. The dry runs before them took 1,495 to 1,499 s
on the earlier machine, against the aim of 20 minutes, so the gain comes
from the machine. A dry run on a fresh clone of ``7d0e822`` (release 1.1
work) passed its 8 steps in 1,137 s, beside two ECO stages of run R12 on the
same machine.

Release 1.1 work, R12 and R13
-----------------------------

The plan of release 1.1 was reviewed before its runs against the
specification and the interface alone, and its 12 findings are rows C1 to
C12 of the design review.

Clock tree (specification, section 9.5): every clock gate stands at the
centre of its loads and is an LVT ICG (x4 over 100 registers, else x2), the
tree builder's own latency balance is left out, and early subtrees are
padded from measured arrivals. At the tree stage of R12 (SS, placement
parasitics, late arrivals) ``clk`` reaches its registers at 514 to 629 ps,
mean 561, against R11's 570 to 760, mean 653, and the tree stage holds
1,583 hold cells against R11's 2,458. Routed and extracted (first later
round, SS, late arrivals) it reaches them at 505 to 648 ps, mean 574,
against R11's final 570 to 799, mean 673: the spread of 143 ps misses the
target of 120 and the mean misses 480. The latest registers lie behind two
gates whose subtrees span the die, because a gate's registers are spread by
the bit-sliced data paths. ``make clock-latency`` on R12's final database
gives ``clk`` at 473 to 608 ps, mean 538, at SS (R11: 537 to 748, mean
631): spread 135 ps against 120, mean 538 ps against 480, both missed.

ECO rounds: the last ECO stage runs rounds (``flow/eco_rounds.sh``), each
judged on its own routed and extracted result at SS, TT and FF in both
modes against targets inside the limits (setup +10 ps, hold +3 ps, data
slew 300 ps, clock slew 55 ps at TT, port skew 55 ps, no router marker),
three rounds at most. The first judged round of R12 missed 14 items (setup
-19.8 ps at SS, hold -6.2 ps, data slew 372.7 ps, clock slew 57.0 ps at
TT, port skew 61.8 ps at SS, 357 router markers), after the router stopped
on DRT-1231 and a retry in the same session routed the whole block again.
The second round routed the markers' nets from scratch and ended clean, and
missed 9 items: setup -1.5 ps, FF hold +1.2 ps, port skew 61.8 ps at SS (a
late register, which the rounds did not treat), and data slew up to
410.4 ps on one long net, which sizing in place cannot mend. The third and
last round left 8 misses (setup -1.4 ps, the same port register and net),
and its database became R12's final database: setup -1.4 ps at SS, hold
+13.7 and +6.0 ps at SS and FF, routing clean, 1,981 hold cells (R11:
2,626). It could not pass sign-off, so release 1.1 had no candidate then
and ``make signoff`` was not run on it.

Figures of R12's final database: ``make hold-trace`` counts 1,981 hold
cells (R11: 2,626), port inputs 1,034, scan paths 664, register to
register 209 and SRAM pins 74. Port inputs became the largest class, set by
the port constraints against the tree, and the ceiling of 1,000 was not
met. The power ratios are idle 8.1% and quarter load 36.7% of 18.57 mW
(R11: 9.4% and 37.2% of 18.98 mW), both passing. ``make
parasitics-compare`` (runs/ record R12) gave fitted per-layer values that
bring the estimate within 15.5 ps of extraction on R11's final database but
leave 45 ps on its routed database before the ECO rounds. On R11 at TT,
``make clock-power`` gives the clock network 1.62 mW of 2.81 mW at idle and
19.74 mW of 30.35 mW at full load, of which 10.27 mW is the SRAMs' access
energy that their Liberty charges to the clock pin.

R12's candidate was built a second time, from an empty build folder at 6
threads and 10 for detailed routing and the ECO stages. Through detailed
routing and the first ECO stage its figures are those of the build at 8
and 12 to the last digit. It was stopped in its first later round, to free
the machine for the last measurements of the first build, so the two builds
are compared only up to the first ECO stage.

R13 on its final database: ``make clock-latency`` gives ``clk`` at 474 to
606 ps at SS, mean 537 (targets: spread 120 ps, mean 480 ps, both missed;
R11: 537 to 748, mean 631); ``make hold-trace`` 2,048 hold cells (port
inputs 1,011, scan 667, register 293, SRAM 77; ceiling 1,000 missed); the
clock network 1.344 of 2.540 mW at idle and 19.365 of 30.096 mW at full
load, 10.274 mW of it the SRAMs' clock-pin energy (R11: 1.62 of 2.81 and
19.74 of 30.35); power ratios 8.0% and 36.7%; IR drop 1.71% (VDD) and
2.06% (VSS); the gate-enable path of ``u_predictor.u_bank_gate1`` meets
setup by +46.6 ps (R11: +0.78 ps).

Release 1.1, R14
----------------

Release 1.1 is commit ``56d3101`` (the flow of ``3caa36b``, RTL of
``94aceb2``), and its record is in the commits up to ``4c9de7d``, which
change documents and records alone. Its run of record, R14, was ``make
signoff SIGNOFF_ARGS=--record`` in a clean clone from an empty build folder
at the pinned thread counts, every stage in that one pass. A second build
of the same commit at 6 threads and 10 for detailed routing and the ECO
stages read SIGNOFF OPEN with 28 passed and ``drc`` open, and its final
summary equals the run of record's to the last digit. That is all that was
seen: no claim is made for other machines or thread counts. The three
later ECO rounds of the run of record ended with no miss against their
targets (runs/ record R14).
