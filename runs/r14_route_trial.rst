r14 Global and detailed route of the r13 database
=================================================

``make grt`` and the detailed route stage were run on the r13 clock-tree
database (commit 150c19a for the tree, RTL before the freeze). Global
routing ran to its end for the first time, with pin access, 50 congestion
iterations allowed, and repair at global-route parasitics in high mode.

Global route
------------

The route needed seven extra iterations and ended without overflow::

    M2              411453        205529           49.95%             0 /  0 /  0
    M3              697023        327592           47.00%             0 /  0 /  0
    M4              655411        233235           35.59%             0 /  0 /  0
    M7              596032          8839            1.48%             0 /  0 /  0
    Total          3558462       1005033           28.24%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 743102 um

The repair at global-route parasitics, with SS and FF loaded, is given
below. The stage took 2,159 s, of which pin access was about 600 s.

=======================  ===============  ===============
Figure, high mode        Before repair    After repair
=======================  ===============  ===============
Setup WNS (ps)           -64.0            +0.45
Setup TNS (ns)           -9.15            0.00
Hold WNS (ps)            -42.2            -0.01
Setup endpoints          439              0
Hold endpoints           358              n/a
Cells added              n/a              44 setup, 434 hold
=======================  ===============  ===============

Detailed route
--------------

The first detailed route, at 8 threads and up to 64 iterations, took
42.6 min for iteration 0 and left 16,081 markers, most of them on M2 and M3::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       62      0    452      0   2161      0    306      0     96
    Recheck             24      0   5668      0   3694      0   1079      0    237
    Short                0      1   1811     70    538     57    455     47    132
    eolKeepOut           0      0   5916      0    689      0    891      0     44

Iteration 1 ran at about the same pace, so that route was stopped after
52 min. The stage was then run with ``ROUTE_ITERATIONS=1`` at 12 threads,
which runs iterations 0 and 1 and writes the database with the markers
left, for a trial GDS. Iteration 0 gave the same 16,081 markers in 29 min,
and iteration 1 cut them to 3,606 in 32 min::

    [INFO DRT-0199]   Number of violations = 3606.
    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     M7
    Metal Spacing       23     37    812      0     69      0      4      0    174      1
    Short                0     73    140      0     94      0      2      0      8      0
    eolKeepOut           0    822    131      0    211      0      3      0      1      1
    FIGURE router_violations 3606
    FIGURE unrouted_nets 0
    FIGURE detail_route_seconds 4449

The router was converging when it was cut short, so the markers say little
about the floorplan yet. Half of the stage's 74 min went to the first
iteration, and pin access took another 9 min.

Not checked
-----------

The routed database was not timed at this stage, and the markers were not
located on the layout. The route of the frozen RTL (r15) is not run yet.
