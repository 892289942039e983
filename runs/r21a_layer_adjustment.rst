r21a Global-route layer adjustments on M2 and M3
================================================

Run r21a took the placement and clock trees of run r21 (commit 57b1682)
through global routing with the capacity adjustments of M2 and M3 raised
from 0.50 and 0.35 to 0.65 and 0.50 (commit c58d65f). The aim was a shorter
detailed route. The global route of r20 used M2 to 50% and M3 to 47% of
their adjusted capacity against 20% on M5 and 2% on M7, and the first pass
of the detailed router on r19 had left 28,362 markers, mostly M2 and M3
spacing and end-of-line markers near pins.

Result
------

Demand moved upward as intended, with no overflow:

===========  ===================  ===================
Layer        r20, 0.50 / 0.35     r21a, 0.65 / 0.50
===========  ===================  ===================
M2 demand    204,397 (49.96%)     146,776 (55.69%)
M3 demand    326,220 (46.80%)     291,469 (52.44%)
M4 demand    221,637 (33.82%)     262,381 (40.03%)
M5 demand    141,191 (19.99%)     186,277 (26.38%)
M7 demand    10,678 (1.78%)       18,493 (3.08%)
Wirelength   758,525 um           771,646 um
===========  ===================  ===================

The clock estimates on the global-route wires, read before any repair of
the stage, were worse. The tree and placement were the same as in the
rerun of r21 at the old values (the clock stage reported the same register
means, hold buffers and slack), so the adjustments were the cause::

    r21a, 0.65 / 0.50   taps: mem register mean 294.1, late tail 59.4, largest lead 70.0, skew 129.4 ps
                        taps: mesh register mean 272.1, late tail 26.0, largest lead 65.4, skew 91.5 ps
    r21,  0.50 / 0.35   taps: mem register mean 286.1, late tail 29.1, largest lead 76.5, skew 105.5 ps
                        taps: mesh register mean 271.7, late tail 25.0, largest lead 63.4, skew 88.3 ps

The clock nets' leaf wires reach M1 pins through M2 and M3, and with less
capacity there the global router gave them longer paths: the mem_clk late
tail grew by 30 ps. Setup before repair did not separate the two settings:
it was -58.78 ps in r21a and -67.13 ps in r21, against -16.15 ps in r20,
whose placement and tree differ from r21's only by the six output buffers
and the 47 shift crossing delay cells of commit 1811497.

Decision
--------

The stage was stopped during tap sizing and the adjustments went back to
0.50 and 0.35 (commit 7d4de11). The premise did not hold either: r20, at
the old values, routed in detail to zero markers in five passes and 5,501
s at 12 threads, so r19's 27 passes and 12,367 s did not come from the
layer balance (runs/r20_route.rst). r21 was then routed globally again
from the same tree.
