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

=====  ======================  ==============  ========  ========  =======  ==========  =======  =============
run    RTL                     stage reached   WNS (ps)  TNS (ps)  hold     overflow    DRC      std-cell area
                                                                            (GPL tiles
                                                                            or GRT)
=====  ======================  ==============  ========  ========  =======  ==========  =======  =============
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
=====  ======================  ==============  ========  ========  =======  ==========  =======  =============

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
