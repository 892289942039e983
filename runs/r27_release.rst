r27 Release 1.2: one make signoff from a clean clone of commit d1806a0
=======================================================================

Run r27 is ``make SYNTH_THREADS=4 FLOW_THREADS=6 ROUTE_THREADS=12
SIGNOFF_JOBS=10 signoff`` from a clean clone of commit d1806a0, with an
empty build folder and an empty HOME, on this machine. Commit d1806a0
differs from commit 9884d71 (release 1.1, run r25) only in documents, run
records and ``runs/signoff.csv``. Run r25 built release 1.1 in two makes,
because the ECO script changed twice while it ran; r27 is one make from
start to end, with no change to its checkout.

Stages
------

Times are taken from the files that each stage wrote, counted from the
start of the make.

==============================  =======  =======  ==========================================
Stage                           r27 (s)  r25 (s)  Figures (r27)
==============================  =======  =======  ==========================================
Synthesis (4 threads)           139      128      81,239 cells
Floorplan                       58       51       263.52 by 131.76 um, notch corner (144.72, 51.84)
Placement (6)                   956      666      3,254 hold buffers at placement
Clock trees, four sessions (6)  882      634      high 561, low 98, shift 83 and 54
Global route and repair (6)     2,252    1,705    +1.36 ps setup, +8.73 ps hold; 1,074 hold buffers; overflow 0
Detailed route (12)             2,389    2,234    0 markers
Finish                          106      90
ECO stage                       2,364    2,141    0 markers (second make of r25)
GDS                             11       10
Sign-off run (-j 10)            1,608    1,570    SIGNOFF PASS, 28 checks
Own checks                      603      522      5 pass, ``clk_mux`` fails
Whole make                      11,369   n/a      3 hours 9 minutes
==============================  =======  =======  ==========================================

Each stage took 2 to 44% longer than in r25 on the same machine, with
nothing else running beside the make until the sign-off run (the views
and the layout picture ran beside that, as in r25). The machine's speed
varied between the two sessions; the tools printed the same results.

Repeat of r25
-------------

Every line that the flow printed up to the detailed route matched r25's
log, and every ``FIGURE`` line of the ECO stage matched that of r25's
second make. The ECO stage did as in r25: in its third step (hold, shift
mode at FF) the incremental global route gave ``net15306`` no guide, the
step made it anew, its router left 5 markers, and the second attempt of
the step made those nets anew and routed with 0 markers::

    FIGURE eco_unguided_nets 1
    eco: no guide on net15306 (hold15307/Y hold15662/A), made anew
    FIGURE eco_router_violations 5
    eco: 5 nets go to build/snb/eco/step3_shift_FF.reroute, the step runs again
    ...
    FIGURE eco_router_violations 0

The finished DEF, ``snb.v`` and ``snb_pg.v`` are byte for byte those of
r25, and ``snb.spef`` differs only in its ``*DATE`` line. The sign-off
report (``report.json``) of r27 differs from r25's only in check times,
folder names and the hashes of ``snb.odb`` and ``snb.gds``, whose files
hold the time at which they were written. ``runs/signoff.csv``, which
``--record`` wrote, is the same file.

Sign-off run
------------

::

    PASS  slack        78 of 78 items passed, 324 s
    PASS  corners      14 of 14 items passed, 324 s
    PASS  gatesim      24 of 24 items passed, 569 s
    PASS  drc          3 of 3 items passed, 865 s
    PASS  routing      5 of 5 items passed, 899 s
    PASS  mutants      2 of 2 items passed, 958 s
    PASS  rtl          7 of 7 items passed, 1102 s
    PASS  clocks       21 of 21 items passed, 1605 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS snb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are those of r25 (runs/r25_release.rst): setup +12.9 ps at SS
in high and low (``u_chi_link.head_flit[88]`` to
``u_mesh_ctrl.u_req_decode.rd_held[58]``), hold +6.3 ps in high and low at
FF (``axi_rdata[10]``) and +4.9 ps in shift at FF (``chi_rxreq_flit[40]``),
removal +24.8 ps, slew at most 287.1 ps, capacitance at most 21.1 fF, drop
2.57% on VDD and 2.42% on VSS at TT, 188.5 mW on the workload in high mode
at TT, 90,285 cells, mutants 28 of 30 and 19 of 20, coverage 99.82% and
99.79%.

Own checks
----------

::

    own: scan_shift PASS 16 chains, longest 972 flops
    own: xprop PASS 18 passed, 0 failed
    own: clock_tree PASS insertion mesh_clk 290.1 ps, mem_clk 291.7 ps, skew 77.0 ps, 6 of 6 reports
    own: slvt_share PASS 1.14%
    own: l_utilization PASS 61.0%
    own: clk_mux FAIL narrowest pulse 468.1 ps, switch 4989.6 ps, see build/snb/own/clk_mux.log
    own: 5 passed, 1 failed

The clock mux with the routed delays::

    SS: mem_pll_a high / low         469.9 / 468.1 ps, distortion 1.8 ps
    SS: mem_pll_b high / low         626.9 / 623.1 ps, distortion 3.8 ps
    SS: narrowest pulse, one clock   468.1 ps
    SS: longest switch               4989.6 ps
    FF: narrowest pulse, one clock   468.8 ps

The high and low phases of the mux output add up to the PLL period, so
both reach the 469 ps half period of ``mem_pll_a`` only when the path's
rise and fall delays are equal. The low phase misses it by the
difference, 0.9 ps at SS. The item stays in ``signoff/pending`` with the
three attempts that the README names, and ``make signoff`` ends with
``own: 5 passed, 1 failed`` and exit status 2.

Views and picture
-----------------

``make -j2 VIEWS_THREADS=1 -o build/snb/finish/snb.odb views`` built every
view from the r27 database beside the sign-off run in about 480 s, and
each read back::

    views: readback snb.gds PASS 384491 instances, 288719 fill, 16 register files without layout
    views: readback snb.lef, snb.pins and snb.v PASS 1856 pins, 384491 instances
    views: readback snb_high_SS.lib and snb_high_SS.sdc PASS 3472 port slacks within 0.00 ps (worst chi_rxdat_flit[141] setup)
    views: readback snb_shift_FF.lib and snb_shift_FF.sdc PASS 3476 port slacks within 0.00 ps (worst axi_wready setup)

``flow/snb/image.py`` drew the picture from ``build/snb/final/snb.def``;
it is the same file as ``doc/images/snb_route.png`` of r25.

The README was then followed as a new user would, in another clean clone
of d1806a0 with the final folder and chain report of r27 copied in: ``make
-j2 VIEWS_THREADS=1 -o build/snb/final/snb.odb -o build/snb/final/snb.gds
views`` built and read back every view in 503 s (15 read-backs passed),
and ``make own THREADS=4`` gave the six results above in 690 s, beside the
sign-off run and the own checks of r27.

Release bars
------------

``signoff run signoff/snb.toml --release -j 7 --out build/signoff_release``
on the same database, after the own checks and beside the CI run below,
passed in 2,211 s::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS snb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared every figure that r27 wrote to
``runs/signoff.csv`` with this run's.

CI
--

``.ci/run`` from another clean clone of d1806a0, with an empty HOME and an
empty build, beside the release run::

    ci: secded_unit passed in 8 s
    ci: clk_mux passed in 1 s
    ci: function passed in 188 s
    ci: global_place passed in 1339 s
    ci: floorplan_check passed in 18 s
    ci: early passed in 127 s
    ci: function verdict SIGNOFF PARTIAL
    ci: 7 passed, 0 failed in 25 minutes

The function verdict is PARTIAL because the lock check has no locked
limits beside a clone; the seven steps passed.
