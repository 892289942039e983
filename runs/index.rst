=========
snb runs
=========

Each run that decided something has a record beside this table. Slack is at
SS in high mode unless noted, with ideal clocks up to placement. Runs r10 and
r11 are timed after the tree with propagated clocks, r11 with global-route 
parasitics; their hold column is the worst mode and corner (shift at FF in r10).
From r13 on, slack is read after the repair of the stage. A (GR) marks slack
at global-route parasitics, and the DRC column of r14 counts router markers after two iterations.
r17 and r18 give the sign-off command's own slack (SS for setup, the worst corner and
mode for hold) on the extracted routed design, and router markers in the DRC
column. The r20 sign-off row rests on the lines that its run printed before a
stop of the machine cut it off, and r21a gives setup before repair. r23,
r24 and r25 give the sign-off command's slack as r17 and r18 do. r26 gives
the ECO stage's own figures on the r23 database (its hold column is high
mode at FF after its step; shift at FF ended at +5.6 ps). r27 repeats
r25 in one make from a clean clone of d1806a0, with the same figures. r29
rebuilt release 1.2 on a new machine up to its ECO stage; r29a and r29b
are the two attempts of the functional ECO on it, with slack estimated on
placement parasitics before any repair. r30 rebuilt release 1.2 again on a
replaced machine; r30a to r30c are the next attempts, r30a with slack before
repair and r30b after the repair of its patch step, both on placement
parasitics, and r30b's DRC column counts markers at 90% of its first
detailed-route pass. r30c gives the patch step's slack on extracted wires
with the released constraints, before the timing steps. r31a to r31d run
the patch step again on r30's build, with the mark crossing's bound and
SS and FF loaded; their slack and hold are on global-route wires (GR)
after the repair there, and r31a's before it. r32a and r32b mend r31d's
routed database; r32b's slack and hold are on its extracted wires with SS
and FF loaded in high mode. r32c is the first timing step on it: slack
after its repair and before its route, markers after its third and last
route attempt. r33 is a clean clone of cae5fdc, stopped before its detailed
route. r34 builds the mended RTL of release 1.3 from an empty build and
gives the sign-off command's slack as r27 does. r35 runs ``make signoff`` on
a clean clone of a28674c and repeats r34's database byte for byte.

========  =================  ============  ===========  =========  ======  ========  ======  ===============  ===================================
Run       RTL commit         Stage         WNS (ps)     TNS (ns)   Hold    Overflow  DRC     Cells / insts    Record
========  =================  ============  ===========  =========  ======  ========  ======  ===============  ===================================
r01       first full RTL     synthesis     n/a          n/a        n/a     n/a       n/a     78,771 cells     r01_first_synthesis.rst
r02       c44db4f, f6ff211   bench         n/a          n/a        n/a     n/a       n/a     n/a              r02_bench_throughput.rst
r03       first full RTL     placement     -98.0        n/a        n/a     n/a       n/a     74,657 insts     r03_first_placement.rst
r04       f6ff211            placement     -52.8        -4.47      n/a     n/a       n/a     81,404 insts     r04_placement_resynthesis.rst
r05       56a7b8f            placement     +24.2        0.00       n/a     n/a       n/a     81,587 insts     r05_ci_placement.rst
r06       26480f7            placement     -32.5        -0.33      n/a     n/a       n/a     80,691 insts     r06_ci_grid.rst
r07       b018415            placement     +32.2        0.00       n/a     n/a       n/a     81,010 insts     r07_ci_final.rst
r10       f6ff211 (r04 db)   clock tree    -10.5        -0.24      -85.8   n/a       n/a     r04 + tree       r10_cts.rst
r11       f6ff211 (r04 db)   global route  -99.5        -14.9      -18.6   0         n/a     r04 + tree       r11_grt.rst
r12       26480f7 (grid)     floorplan     n/a          n/a        n/a     n/a       n/a     n/a              r12_drop.rst
r13       150c19a (r07 db)   clock tree    +4.7         0.00       +2.4    n/a       n/a     r07 + tree       r13_cts_slew.rst
r14       150c19a (r13 db)   detail route  +0.45 (GR)   0.00 (GR)  -0.01   0         3,606   about 85,000     r14_route_trial.rst
r15       f9b8af2            global route  0.0 (GR)     0.00 (GR)  +0.93   0         n/a     80,944 placed    r15_cts_taps.rst
r16       150c19a (r14 db)   GDS           n/a          n/a        n/a     0         3,606   84,865 cells     r16_first_gds.rst
r17       c10253c (r15 db)   sign-off      -44.3        -0.39      -9.4    0         0       about 87,200     r17_full_route_signoff.rst
r18       7dd505e, d974a16   sign-off      -29.1        -0.74      -13.9   0         0       82,016 placed    r18_rebuild_fixes.rst
r19       1030cf1, fa37702   global route  +7.17 (GR)   0.00 (GR)  +14.67  0         n/a     83,463 placed    r19_register_true_synthesis.rst
r19       (r19 db)           sign-off      +23.1        0.00       -8.8    0         0       83,463 placed    r19_route_signoff.rst
r19 ECO   (r18, r19 db)      ECO trial     +23.1 est    0.00       +20.2   n/a       57      n/a              r19_eco.rst
r19 taps  (r19 db copy)      global route  +6.76 (GR)   0.00 (GR)  +14.51  n/a       n/a     n/a              r19_tap_sizing.rst
r20       bf95452, 72bf6e9   global route  +30.11 (GR)  0.00 (GR)  +12.12  0         n/a     83,426 placed    r20_frozen_outline.rst
r20       (r20 db)           sign-off      met          0.00       met     0         0       83,426 placed    r20_route.rst
r20 ECO   (r20 db copy)      ECO proof     n/a          n/a        +7.0    n/a       0       +1 buffer        r20_route.rst
r21a      57b1682 (r21 db)   global route  -58.78 pre   n/a        n/a     0         n/a     83,432 placed    r21a_layer_adjustment.rst
r21       57b1682, 7d4de11   global route  +29.84 (GR)  0.00 (GR)  +15.00  0         n/a     83,432 placed    r21_crossing_cells.rst
r22       ae8623d            release       +29.84 (GR)  0.00 (GR)  +15.00  0         n/a     83,432 placed    r22_release.rst
r23       33f3f1e            release       +22.5        0.00       -3.7    0         0       88,652 placed    r23_release.rst
r24       919f1d3 (r23 db)   ECO, release  +23.3        0.00       +1.1    0         0       88,658 placed    r24_release_eco.rst
r25       6016b22, 9884d71   release       +12.9        0.00       +4.9    0         0       90,285 placed    r25_release.rst
r26       33c068a, c6900b6   ECO trial     +23.3 est    0.00       +3.9    n/a       0       r23 db + 13      r26_tap_trim_trial.rst
r27       d1806a0            release       +12.9        0.00       +4.9    0         0       90,285 placed    r27_release.rst
r29       d1806a0 rebuild    ECO stage     +12.8        n/a        +4.2    n/a       0       90,285 placed    r29_eco.rst
r29a      ECO patch, mends   patch, stop   -499.1 est   -48.54     n/a     0 unguid  3,731   +4,612 -943      r29_eco.rst
r29b      ECO patch, copies  patch, OOM    -415.2 est   -37.80     n/a     0 unguid  n/a     +4,573 -1,574    r29_eco.rst
r30       d1806a0 rebuild    ECO stage     +12.8        n/a        +4.2    n/a       0       90,285 placed    r30_eco.rst
r30a      ECO patch, padded  patch, stop   -525.9 est   -63.76     n/a     0 unguid  n/a     +4,612 -943      r30_eco.rst
r30b      r30a + repair      patch, stop   -48.9 est    -0.56      +8.4    0 unguid  9,856   +5,306 -943      r30_eco.rst
r30c      r30b, full route   patch, mend   -1127.5      -42.57     -4.5    0         0       +5,306 -943      r30_eco.rst
r31a      98d077b            patch, stop   -182.2 (GR)  -3.34      -2.2    0         n/a     +5,320 -943      r31_eco.rst
r31b      r31a + scan_en     patch, check  -126.0 (GR)  -0.27      +14.0   0         n/a     +6,131 -943      r31_eco.rst
r31c      r31b, split step   patch, stop   -125.3 (GR)  -0.27      +14.0   0         n/a     +6,131 -943      r31_eco.rst
r31d      4a9c668            patch, mend   -5.4 (GR)    -0.01      +14.0   0         7       +6,326 -943      r31_eco.rst
r32a      cae5fdc (r31d db)  mend          n/a          n/a        n/a     n/a       46      +6,326 -943      r32_eco.rst
r32b      cae5fdc (r32a db)  mend          -221.3       -13.39     -6.9    n/a       0       +6,326 -943      r32_eco.rst
r32c      cae5fdc (r32b db)  ECO step 1    +10.1 pre    0.00 pre   +20.6   n/a       109     +45 new cells    r32_eco.rst
r33       cae5fdc clean      global route  n/a          n/a        n/a     n/a       n/a     n/a              r32_eco.rst
r34       91bbf19            release 1.3   +19.3        0.00       +3.7    0         0       90,461 placed    r34_release.rst
r35       a28674c clean      make signoff  +19.3        0.00       +3.7    0         0       90,461 placed    r35_make_signoff.rst
========  =================  ============  ===========  =========  ======  ========  ======  ===============  ===================================

Stage times are given below in seconds of wall clock. r19 and r20 ran
beside other sessions on the machine before, r20 at a lower priority, so
their times are upper bounds. r23 ran alone from an empty build on the
replaced machine, with the views and the layout picture beside its
sign-off run, and r24 redid the ECO stage and everything after it in the
same build. r25 ran from an empty build on this machine; its ECO stage
failed once (972 s) and was redone by a second make in the same build.
r27 ran from an empty build on this machine in one make, with the views
and the layout picture beside its sign-off run; every stage took 2 to 44%
longer than in r25. r34 ran from an empty build on a new machine in one make
to the GDS; the GDS was written again after a fix of ``scripts/gds.py``, and
the sign-off run and the own checks then ran side by side. r35 ran
``make signoff`` as one command in a clean clone, beside testbench runs of
up to 3 jobs.

==============================  ==================  ==================  ==================  ==================  ==================  ==================  ==================  ==================
Stage                           r19                 r20                 r23                 r24                 r25                 r27                 r34                 r35
==============================  ==================  ==================  ==================  ==================  ==================  ==================  ==================  ==================
Synthesis                       about 360           1,760 (beside r19)  154 (4 threads)     kept                128 (4 threads)     139 (4 threads)     163 (4 threads)     173 (4 threads)
Floorplan                       about 120           590                 68                  kept                51                  58                  59                  77
Placement                       about 1,200 (8)     4,150 (6)           764 (6)             kept                666 (6)             956 (6)             819 (6)             991 (6)
Clock trees, four sessions      1,326 (6)           1,773 (6)           856 (6)             kept                634 (6)             882 (6)             764 (6)             778 (6)
Global route and repair         5,188 (8)           not finished (4)    1,871 (6)           kept                1,705 (6)           2,252 (6)           1,509 (6)           1,647 (6)
Detailed route (12 threads)     12,367              5,501               2,961               kept                2,234               2,389               2,836               2,793
Finish and GDS                  about 300           not recorded        231                 kept                90 and 10           106 and 11          133 and 26          107 and 13
ECO stage                       not run             not run             empty               955                 972 failed, 2,141   2,364               4,658               4,871
Whole sign-off run              4,310 (-j 8)        cut off (-j 3)      2,247 (-j 10)       2,247 (-j 10)       1,570 (-j 10)       1,608 (-j 10)       1,890 (-j 9)        2,034 (-j 9)
Own checks                      not recorded        not run             808                 782                 522                 603                 not recorded        780
==============================  ==================  ==================  ==================  ==================  ==================  ==================  ==================  ==================
