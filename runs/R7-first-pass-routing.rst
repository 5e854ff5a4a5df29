.. ===========================================================================
.. runs/R7-first-pass-routing.rst    R6's global route, detailed routing on 12 threads
.. ===========================================================================

=======================================================
R7: detailed routing of R6's global route on 12 threads
=======================================================

Commit 99b59df (flow of f3b32aa for every stage up to global routing), RTL
of d2d5256. The global-route database of R6 (runs/ record R6) was routed
again, alone on the machine, at ``FLOW_DRT_THREADS = 12``.

First pass
==========

The first pass took 56.4 minutes (10.8 hours of CPU) and 28.0 GB at peak,
against 89.5 minutes on 8 threads in R5. The router's own summary at its
end (``build/flow/drt.out``)::

    [INFO DRT-0199]   Number of violations = 50969.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    922      0    895      0     65      0     46      0
    EOL                  0   2864      0   1234      0    597      0    143      0     16      0      3
    Metal Spacing       92   1338      0   3903      0   1054      0    608      0     45      0     22
    Recheck              4   2336      0   1739      0    953      0    291      0     73      0     15
    Short                0   4203    274   2481     51   1132     89    855     16    141      9     58
    eolKeepOut           0  14676      0   3863      0   3074      0    708      0     72      0      9
    Total wire length = 913989 um.
    Total number of vias = 971200.

The count rose evenly through the pass (13,621 at 30%, 24,745 at 60%,
36,576 at 80%), so the violations are spread over the die rather than
gathered at a few spots. M2 end-of-line keep-out is still the largest
kind (14,676), then M2 and M3 shorts and M3 spacing: the pin-access layers,
as in R5 (58,273 after its first pass).

Second pass and stop
====================

The run asked for passes up to 5. Its second pass ran at about 17 minutes
for each tenth (20% after 16.8 minutes, memory 28.5 GB), so the remaining
passes would have taken about five more hours, and it was stopped. A second
run with the limit at 1 repeated the first pass with the same figures (the
router is deterministic at a fixed thread count) and went on into the
second pass, since ``-droute_end_iter`` counts passes from 0; it was
stopped too. ``FLOW_DRT_END_ITER`` is now 0, the first pass alone.

No routed database was written from this global route. The next routing
run (runs/ record R8) starts from a new clock tree, which also meets the
power ratios.
