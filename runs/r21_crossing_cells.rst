r21 Shift crossing delay cells, output buffers and slew repair at global route
==============================================================================

Run r21 took the synthesis and floorplan of run r20 (same content hashes)
and ran placement, clock trees and global route with commit 57b1682 and,
for the second global route, commit 7d4de11. It carries what r20 lacks:
the buffers in front of the inside loads of an output port and the 25 ps
hold margin of delay cells on the shift crossings (commit 1811497), and the
slew repair of the scan-enable tree at global route with the case analysis
of ``scan_en`` and ``scan_mode`` lifted (commit 57b1682). It was lost with
the machine at the start of detailed routing, so it has no routed figures.

Placement and clock trees
-------------------------

Placement took 1,364 s at 3 threads and gave 83,432 instances, with six
output buffers named ``*_inside``, and +10.9 ps of setup at SS with ideal
clocks. The clock trees were identical to r20's apart from 47 delay cells on
27 of the 34 shift crossing pins.

Global route
------------

The first global route at raised M2 and M3 adjustments is run r21a
(runs/r21a_layer_adjustment.rst). The second, at 0.50 and 0.35, took 3,333 s
at 6 threads. The release run r22 repeated every figure below from the same
inputs and thread counts, and its log gives the slack lines::

    route: before repair
    worst slack max -67.13
    worst slack min -7.42
    route: after repair
    worst slack max 29.84
    worst slack min 15.00


==================================  =================  ==================
Figure                              Before repair      After the stage
==================================  =================  ==================
Worst setup / hold slack (ps)       -67.13 / -7.42     +29.84 / +15.00
Slew violations                     362                0 (374 buffers)
Overflow                            n/a                0
Skew estimate, mesh / mem (ps)      88.3 / 105.5       78.6 / 74.9
SRAM clock pins outside the band    n/a                6 of 32
==================================  =================  ==================

The slew repair put 374 buffers on the scan-enable tree, whose 362 misses
the earlier runs had left for sign-off to find at 323.9 ps. Tap sizing took
712 s. The setup figure before repair was -16.15 ps in r20, whose placement
and tree differ only by the six output buffers and the 47 delay cells. The
cause of the drop was not found: it did not come from the layer
adjustments (r21a read -58.78 ps on the same tree), and the repair closed
it in the stage.

Not done
--------

Detailed route, GDS, the sign-off run and the own checks were not run on
r21. The release run rebuilds the same flow from an empty build.
