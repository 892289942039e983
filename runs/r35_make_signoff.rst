r35 Release 1.3 rebuilt by make signoff from a clean clone
==========================================================

Run r35 clones commit a28674c into an empty folder, with ``build`` linked to
an empty folder beside it, and runs ``make SYNTH_THREADS=4 FLOW_THREADS=6
ROUTE_THREADS=12 THREADS=6 SIGNOFF_JOBS=9 signoff`` as one command. The
commits after 91bbf19 (r34) up to a28674c change the testbench's records,
documents and ``scripts/gds.py`` only, so the run repeats the layout of
release 1.3 and checks that ``make`` rebuilds it from committed files.

Result
------

The make ended with status 2 after 14,264 s (3 hours 58 minutes), as it
must while the own check ``clk_mux`` fails. The final DEF and the routed
netlist are byte for byte those of r34, and so is the synthesized netlist.
Of the 132 figures of the sign-off report, 131 equal r34's. The one that
differs is the RTL simulation time (1.663 s against 1.199 s)::

    SIGNOFF OPEN snb (not signed off): 26 passed; open: goals; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults, record

    own: scan_shift PASS 16 chains, longest 1004 flops
    own: xprop PASS 18 passed, 0 failed
    own: clock_tree PASS insertion mesh_clk 272.3 ps, mem_clk 296.9 ps, skew 73.1 ps, 6 of 6 reports
    own: slvt_share PASS 1.34%
    own: l_utilization PASS 61.7%
    own: clk_mux FAIL narrowest pulse 468.4 ps, switch 4991.1 ps

The lock check did not run in the clone. The sign-off command looks for the
reference copy of the locked limits in a fixed folder beside the checkout,
which the clone's folder does not have, so it reported the check as not
applicable and compared nothing. The locked files in the repository are
those that r34's run compared and passed.

The ECO stage repeated r34's three route attempts of its first step, the
first again stopping on DRT-1231. Peak memory was 33.7 GB, in the ECO
stage's detailed route at 12 threads.

Stage times
-----------

Times are taken from the files that each stage wrote. Testbench and mutant
runs of up to 3 jobs ran beside the route stages of r35.

==============================  ========  ========
Stage                           r34 (s)   r35 (s)
==============================  ========  ========
Synthesis (4 threads)           163       173
Floorplan                       59        77
Placement (6)                   819       991
Clock trees, four sessions (6)  764       778
Global route and repair (6)     1,509     1,647
Detailed route (12)             2,836     2,793
Finish                          133       107
ECO stage                       4,658     4,871
GDS                             26        13
Sign-off run (-j 9)             1,890     2,034
Own checks                      not       780
                                recorded
==============================  ========  ========

From the clone to the GDS the make took 11,450 s (3 hours 11 minutes).

Views
-----

``make -j2 VIEWS_THREADS=1 views`` then ran in the same build at commit
cdf4ec3, with the final database and GDS held as they were (``make -o``),
in 573 s. Every read-back passed, the GDS read-back now with each
instance's place and orientation::

    views: readback snb.gds PASS 378871 instances at their places, 282923 fill, 16 register files without layout
    views: readback snb_shift_SS.lib and snb_shift_SS.sdc PASS 3476 port slacks within 0.01 ps (worst axi_rdata[77] setup)

The high-mode SS Liberty and SDC and the abstract are the same files as
r34's.
