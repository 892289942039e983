r20 Detailed route, sign-off and a timing ECO
=============================================

Run r20 (runs/r20_frozen_outline.rst) was routed in detail from its
global-route database with the flow of commit 1317001, which has the same
``route.tcl`` as commit 72bf6e9 that routed it globally. It was finished,
streamed and put through the whole sign-off run with the tree of commit e3b8927
(``signoff run signoff/snb.toml --record -j 3``), beside the clock trees and
global route of r21. It carries the frozen outline but not commit 1811497
(output buffers, shift crossing delay cells) nor the global-route slew repair
of the scan-enable tree.

Detailed route
--------------

The router reached zero markers in five passes::

    [INFO DRT-0199]   Number of violations = 28543.     (pass 0, 23:45)
    [INFO DRT-0199]   Number of violations = 3879.      (pass 1, 29:43)
    [INFO DRT-0199]   Number of violations = 2881.      (pass 2, 21:18)
    [INFO DRT-0199]   Number of violations = 121.       (pass 3, 8:07)
    [INFO DRT-0199]   Number of violations = 2.         (pass 4, 1:14)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 14:58:50, elapsed time = 01:24:20, memory = 25916.61 (MB), peak = 30261.11 (MB)
    FIGURE detail_route_seconds 5501

r19 had taken 27 passes and 12,367 s. Its first pass took 57 minutes for
the same CPU time (5.3 hours), because it shared the machine with r20's
placement and trees. Its last 22 passes worked on 5 to 16 markers, all on M5
(metal spacing and shorts), which were the notch pins that touched the ends
of VSS stripes on r19's unfrozen outline (the lvs and routing misses of
r19). The frozen outline has none, so that tail is gone. The layer balance
was not the cause, and raising the M2 and M3 adjustments made the clock
estimates worse (runs/r21a_layer_adjustment.rst).

Sign-off
--------

=============  ====================================================================
Check          Result on r20
=============  ====================================================================
lvs            clean; fails only on the stale r19 row in ``signoff/pending``
routing        clean; fails only on the stale r19 row
ir             meets; fails only on the stale r19 row
slack          meets in every mode and corner; fails only on the stale r19 row
electrical     slew met everywhere; ``axi_rready`` feeds logic with no buffer
               (open, fixed by commit 1811497 in r21)
=============  ====================================================================

The shift-mode hold and removal misses of r19 (-8.8 and -8.4 ps at FF) did
not recur on r20, which has no crossing delay cells: its placement and tree
gave those pins positive slack.

The sign-off run was cut off after about 4,300 s by a stop of the machine,
before it wrote its table, so ``runs/signoff.csv`` has no r20 row. The
results above are the lines that it had printed by then; size, structure,
design, placement, crossings, grid, equiv, parasitics, corners, power,
coverage, bench (18 of 18), macros and gatesim (24 of 24) had passed. The
checks drc, clocks, sdc, exceptions, constrained, rtl, mutants and goals had
not reported, and the own checks were not run. The database was lost with
the machine.

Timing ECO
----------

The ECO stage (``make final ECO_STEPS=shift:FF``, eco.tcl of commit
e3b8927) was run on a copy of r20's finish views. With FF loaded alone in
shift mode the worst hold slack was +2.3 ps, under the stage's 4 ps margin,
so the repair inserted one hold buffer (``rd_hold_index[113]_reg/SI``, +7.0
ps after). Two nets were changed; the router assigned their tracks only::

    [INFO DRT-0184] Done with 163 vertical wires in 10 frboxes and 139 horizontal wires in 5 frboxes.
    [INFO DRT-0199]   Number of violations = 40.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    FIGURE eco_route_seconds 2130
    FIGURE eco_router_violations 0
    FIGURE eco_other_nets_changed 14

The step ended with zero markers and no open net in 2,130 s at 6 threads
(pin access 15.5 minutes, first pass 14.5 minutes over the whole die at up
to 17 GB). This is the first ECO on snb that routes clean. Its weakness is
the 14 other nets that the router changed: all are clock nets that keep
their guides (the SRAM taps, ``clknet_*`` and both clock roots), which the
later passes may rip up near a marker. The clock figures of the ECO
database were not measured, and no sign-off run was made on it, so
``ECO_STEPS`` stays empty.
