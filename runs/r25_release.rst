r25 Release 1.1: make signoff from a clean clone, UE_COUNT fix and ECO steps in three modes
===========================================================================================

Run r25 is ``make SYNTH_THREADS=4 FLOW_THREADS=6 ROUTE_THREADS=12
SIGNOFF_JOBS=10 signoff`` from a clean clone of commit 6016b22 with an
empty build folder, on this machine. Commit 6016b22 changes the RTL (UE_COUNT
counts each W beat that holds an uncorrectable word, commit 33c068a), adds
the SRAM clock tap trim to the ECO stage and sets the ECO step list to
``high:SS high:FF shift:FF``. The ECO trial of run r26 ran beside it on the
r23 database.

Run r26 found that the incremental global route gives no guide to a net
that is to be routed again without a change of its pins. Commit c6900b6,
which changes only ``flow/snb/eco.tcl``, was pulled into the clone while
r25 routed in detail, before its ECO stage began. That stage then stopped
in its third step on such a net (below). Commit 9884d71, which again
changes only ``flow/snb/eco.tcl``, was pulled, and ``make signoff`` was run
again in the same build. Make kept synthesis, the floorplan, placement,
the clock trees, the routes and the finish, and redid the ECO stage, the
GDS, the sign-off run and the own checks. No input of a stage before the
ECO stage differs between 6016b22 and 9884d71, so a clean checkout of
9884d71 runs the stages of this record.

Stages
------

==============================  =======  ==========================================
Stage                           Seconds  Figures
==============================  =======  ==========================================
Synthesis (4 threads)           128      81,239 cells
Floorplan                       51       263.52 by 131.76 um, notch corner (144.72, 51.84)
Placement (6)                   666      3,254 hold buffers at placement
Clock trees, four sessions (6)  634      high 375, low 76, shift 61 and 46
Global route and repair (6)     1,705    +1.36 ps setup, +8.73 ps hold; 1,074 hold buffers; overflow 0
Detailed route (12)             2,234    0 markers
Finish                          90
ECO stage, first make           972      stopped in step 3 before its detailed route (below)
ECO stage, second make          2,141    0 markers
GDS                             10
Sign-off run (-j 10)            1,570    SIGNOFF PASS, 28 checks
Own checks                      522      5 pass, ``clk_mux`` fails
==============================  =======  ==========================================

Synthesis to the finished database took 5,509 s (1 hour 32 minutes), and
the second make 4,242 s (1 hour 11 minutes). A clean checkout of 9884d71
runs the first without the failed ECO stage and then the second, about
2 hours 43 minutes on this machine.

The global route closed with a setup slack of +1.36 ps, against +29.84 ps
in r21 to r23. The RTL change is small (2 bits a write tracker and 1 bit a
write response entry), so the thinner slack reads as the spread of
placement after a new synthesis. The skew estimate at the global route was
74.9 ps on ``mesh_clk`` and 74.8 ps on ``mem_clk``.

ECO stage
---------

The routed database came with +1.1 ps of setup at SS in high mode and
-13.6 ps of hold at FF in shift mode. The steps did as below (second
make; the first made the same edits)::

    eco: high SS before
    worst slack max 1.1
    eco: output axi_bready driven by NOR2x1_ASAP7_75t_L gets a buffer
    eco: output axi_rready driven by NOR2x1_ASAP7_75t_L gets a buffer
    eco: trim mesh registers mean 262.9 latest 289.5 ps, SRAM pins from 211.5 to 232.9 ps
    eco: trim mem registers mean 264.1 latest 292.3 ps, SRAM pins from 214.3 to 234.1 ps
    FIGURE eco_trim_swaps 0
    FIGURE eco_setup_wns_repaired_ps 13.0
    FIGURE eco_route_seconds 470
    FIGURE eco_router_violations 0
    FIGURE eco_setup_wns_after_ps 12.8

    eco: high FF before
    FIGURE eco_hold_wns_before_ps 6.3
    FIGURE eco_new_cells 0

    eco: shift FF before
    FIGURE eco_hold_wns_before_ps -13.6
    [INFO RSZ-0046] Found 40 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 41 hold buffers.
    FIGURE eco_unguided_nets 1
    eco: no guide on net15306 (hold15307/Y hold15662/A), made anew
    FIGURE eco_router_violations 5
    eco: 5 nets go to build/snb/eco/step3_shift_FF.reroute, the step runs again
    ...
    FIGURE eco_recreated_nets 5
    FIGURE eco_router_violations 0
    FIGURE eco_hold_wns_after_ps 4.2

No SRAM pin of r25 lay more than 78 ps before the latest register, so the
trim changed no tap. In its first make, step 3 stopped with ``eco: 1 nets
without wire have no guide``: of the 82 nets that its 41 hold buffers
changed, the global route gave ``net15306`` no guide, although its pins had
changed. Commit 9884d71 names such nets, makes them anew and gives them a
second incremental round. Its router then left 5 shorts on M2 near the
north edge, each between a new net and an untouched net without guides
(``_042908_``, ``net1242``, ``net5584``, ``net8644``, ``net8654``); the
second attempt of the step made those nets anew as well and routed clean
in 376 s. The steps took 643, 141 and 563 s (the last after a first
attempt of about 720 s). Besides their own nets, the routes of steps 1 and
3 routed 14 and 8 clock nets again.

Sign-off run
------------

::

    SIGNOFF PASS snb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================================  =====================  =====================
Figure                                      r24 (release 1.0)      r25
==========================================  =====================  =====================
Setup slack, SS, high and low               +23.3 ps               +12.9 ps
Hold slack, high and low at FF              +1.1 ps                +6.3 ps
Hold slack, shift at FF                     +3.2 ps                +4.9 ps
Removal slack, shift at FF                  +20.2 ps               +24.8 ps
Worst slew / capacitance                    280.1 ps / 19.4 fF     287.1 ps / 21.1 fF
Static drop VDD / VSS at TT                 2.57% / 2.43%          2.57% / 2.42%
Power, workload, high, TT                   187.9 mW               188.5 mW
Placed cells                                88,658                 90,285
Synthesized cells                           79,689                 81,239
Wire length                                 615,503 um             638,024 um
Mutants, all / control                      28 of 30 / 19 of 20    28 of 30 / 19 of 20
Coverage, lines / branches                  99.82% / 99.79%        99.82% / 99.79%
==========================================  =====================  =====================

The worst setup path at SS runs from the CHI header register
``u_chi_link.head_flit[88]`` through 15 cells into the read-hold flag of
the request decoder (excerpt of ``timing/high/SS/setup.rpt``)::

    Startpoint: u_chi_link.head_flit[88]_reg
    Endpoint: u_mesh_ctrl.u_req_decode.rd_held[58]_reg
      0.2749 ^ u_chi_link.head_flit[88]_reg/CLK (SDFHx1_ASAP7_75t_L)
      0.3957 v place4854/Y (BUFx6f_ASAP7_75t_L)        fanout 22
      1.0958 v place1304/Y (BUFx10_ASAP7_75t_L)        fanout 25
      1.1665 v u_mesh_ctrl.u_req_decode.rd_held[58]_reg/D (SDFHx1_ASAP7_75t_L)
      1.2139 ^ u_mesh_ctrl.u_req_decode.rd_held[58]_reg/CLK (SDFHx1_ASAP7_75t_L)
      0.0129   slack (MET)

The worst hold paths start at input ports: +6.3 ps at FF in high and low
mode (``axi_rdata[10]`` to ``u_axi_issue.r_data[10]_reg``) and +4.9 ps at
FF in shift mode (``chi_rxreq_flit[40]`` through three hold buffers to
``u_chi_link.rxreq_pin[40]_reg``).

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

The clock report at SS in high mode::

    domain clock      sinks srams earliest     mean   latest     skew sram_lead    limit
    mesh   mesh_clk    8762    20    213.1    263.3    290.1     77.0      41.9    350.0
    mem    mem_clk     6235    12    221.0    263.6    291.7     70.6      31.5    400.0

The skew of both domains meets 80 ps at SS and FF in every mode, for the
first time on a routed database. The tap sizing on global-route wires set
it here (estimate 74.9 ps, routed 77.0 ps), and the trim of the ECO stage
had nothing to do; on the r23 database the trim took it from 88.4 to
79.5 ps (run r26).

The clock mux with the routed delays::

    SS: mem_pll_a high / low         469.9 / 468.1 ps, distortion 1.8 ps
    SS: narrowest pulse, one clock   468.1 ps
    SS: longest switch               4989.6 ps
    FF: mem_pll_a high / low         469.2 / 468.8 ps, distortion 0.5 ps
    FF: narrowest pulse, one clock   468.8 ps
    FF: longest switch               4814.1 ps

Release bars
------------

``signoff run signoff/snb.toml --release -j 10 --out build/signoff_release``
on the same database, after the own checks, passed in 1,585 s::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS snb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared every figure that r25 wrote to
``runs/signoff.csv`` with this run's.

Views and picture
-----------------

``make -j2 VIEWS_THREADS=1 -o build/snb/finish/snb.odb views`` built every
view from the r25 database beside the sign-off run in about 475 s, and each
read back::

    views: readback snb.gds PASS 384491 instances, 288719 fill, 16 register files without layout
    views: readback snb.lef, snb.pins and snb.v PASS 1856 pins, 384491 instances
    views: readback snb_high_SS.lib and snb_high_SS.sdc PASS 3472 port slacks within 0.00 ps (worst chi_rxdat_flit[141] setup)
    views: readback snb_shift_FF.lib and snb_shift_FF.sdc PASS 3476 port slacks within 0.00 ps (worst axi_wready setup)

``doc/images/snb_route.png`` was drawn from ``build/snb/final/snb.def`` of
this run by ``flow/snb/image.py``.
