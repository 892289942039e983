r22 Release run from an empty build, cut off in detailed routing
=================================================================

Run r22 was the first try at the release: ``make`` of the GDS from a clean
clone of commit ae8623d with an empty build folder, at 4 synthesis threads,
6 flow threads and 12 router threads, with the sign-off run to follow. A
replacement of the machine stopped it in the first pass of the detailed
route, and its build folder went with the machine, so it has no routed
figures and no sign-off table. Run r23 repeats it.

Stage times
-----------

Wall clock from the make log's start at 13:54:13 UTC and the time stamps of
the stage databases. The continuous integration run of the same commit ran
beside the global route.

=============================  ===========  ===========================================
Stage                          Time (s)     Figures
=============================  ===========  ===========================================
Synthesis                      about 360    as r21 (same content hashes of the inputs)
Floorplan                      about 120    die 34,721.4 um2, 52.3% starting utilization
Placement                      about 1,560  83,432 instances, +10.9 ps at SS with ideal clocks, 56.8% placed
Clock trees, four sessions     about 1,800  as r21
Global route and repair        3,515        see below
Detailed route                 cut off      first pass about 12 minutes in at 23 GB
=============================  ===========  ===========================================

Global route
------------

Every figure of the global route repeated run r21's at the same inputs and
thread counts (runs/r21_crossing_cells.rst): worst setup and hold slack
-67.13 and -7.42 ps before repair and +29.84 and +15.00 ps after, hold
buffers 3,328 at placement and 692 at global route, skew estimates of 78.6
ps on ``mesh_clk`` and 74.9 ps on ``mem_clk``, six SRAM clock pins outside
the band, tap sizing in 694 s, no overflow and no antenna violation.

What it decided
---------------

The flow repeats exactly at pinned thread counts from an empty build, so a
run cut off by a machine stop can be started again from the same commit
with the same figures up to the stage where it stopped. The global route's
one-thread repair (about an hour of the 3,515 s) is the longest stage
before detailed routing.
