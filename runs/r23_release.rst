r23 Release 1.0: make signoff from a clean checkout
====================================================

Run r23 is the release run. A clean clone of commit 33f3f1e with an empty
build folder ran ``make SYNTH_THREADS=4 FLOW_THREADS=6 ROUTE_THREADS=12
SIGNOFF_JOBS=10 signoff`` in one piece, from synthesis through the GDS to the
whole sign-off run (``signoff run signoff/snb.toml --record -j 10``) and the
own checks. The locked limits lay beside the clone, so the lock check
compared them. The hand-off views and the layout picture were made from the
same database while the sign-off run went on.

Stage times
-----------

Wall clock from the make log and the stage databases, on the replaced
machine. Only the views and the layout picture ran beside the sign-off run.

=============================  ===========  ======================================================
Stage                          Time (s)     Figures
=============================  ===========  ======================================================
Synthesis (4 threads)          154          79,705 cells
Floorplan                      68           die 34,721.4 um2 (263.52 by 131.76 um), 52.3% starting utilization
Placement (6 threads)          764          83,432 instances, +10.9 ps at SS with ideal clocks, 56.8% placed
Clock trees, four sessions     856          2,916 hold buffers in high, 11 in low, 775 and 47 crossing delay cells in shift
Global route and repair        1,871        +29.84 / +12.97 ps, hold repair 161 + 344 s
Detailed route (12 threads)    2,961        zero markers after seven passes
Finish, ECO copy and GDS       231          zero unrouted nets
**To GDS**                     **6,939**
Sign-off run (-j 10)           2,247        SIGNOFF FAIL, 26 checks passed
Own checks (8 threads)         808          4 passed, 2 failed
**Whole make signoff**         **9,994**    2 hours 47 minutes
=============================  ===========  ======================================================

r22 took 3,515 s for the global route on the machine before; the same stage
took 1,871 s here. The hold repair at global route, which had run about an
hour on one thread in r19 over 3,098 endpoints, took 344 s over 698.

Global and detailed route
-------------------------

The global route repeated r21 and r22 up to the hold repair: -67.13 and
-7.42 ps before repair, 362 slew misses repaired with 374 buffers, 24 SRAM
taps resized, and skew estimates of 78.6 ps on ``mesh_clk`` and 74.9 ps on
``mem_clk`` with six SRAM clock pins outside the band. The hold repair then
inserted 691 buffers where r22 inserted 692, and the worst hold slack after
it is +12.97 ps where r22 read +15.00 ps. The thread counts are the same.
The inputs differ from r22's only in the bench defines of ``design.json``,
which synthesis reads but which select testbench models alone, and the
machine differs. Which of the two moved the hold repair was not found::

    [INFO RSZ-0046] Found 698 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    route: after repair
    worst slack max 29.84
    worst slack min 12.97

No layer overflows (28.76% of the resources used, M2 the highest at
50.15%). The router reached zero markers in seven passes::

    [INFO DRT-0199]   Number of violations = 28501.
    [INFO DRT-0199]   Number of violations = 3898.
    [INFO DRT-0199]   Number of violations = 2824.
    [INFO DRT-0199]   Number of violations = 99.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 07:51:13, elapsed time = 00:45:25, memory = 26381.45 (MB), peak = 30208.23 (MB)
    FIGURE detail_route_seconds 2961

Sign-off run
------------

The command's verdict, with the two items that did not pass::

    SIGNOFF FAIL snb (not signed off): 26 passed; failed: slack; open: electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack       hold/shift/FF -0.003709 ns (at least 0), scan_in[6] to
                u_mesh_ctrl.u_rd_return.ret_resp[46]_reg/SI; 2 of 30966 endpoints miss
    electrical  port_buffers: 1 ports meet logic with no buffer or pad between: axi_rready

Every other check passed: lock (against the locked limits), design, bench
(18 of 18), coverage, mutants (28 of 30, control 19 of 20), gatesim (24 of
24), size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained,
exceptions and goals. The main figures are given below.

==========================================  =====================================
Figure                                      r23
==========================================  =====================================
Setup slack, SS (high and low)              +22.5 ps
Hold slack, high and low at FF              +1.1 ps
Hold slack, shift at FF                     -3.7 ps (2 endpoints)
Die area                                    34,721 um2
Wire length                                 615,482 um, 938,968 vias
Static drop at TT, VDD / VSS                2.57% / 2.43% (limit 3%)
Power, workload, high mode at TT            187.9 mW, 138.7 mW of it the 16 SRAMs
DRC                                         0 (53,264 stock markers in 17 rules)
==========================================  =====================================

The two misses have one cause each:

- The two hold misses are input ports in shift mode (``scan_in[6]`` and
  ``chi_rxdat_flit[80]``), whose budgets take a register's clock arrival as
  reference. The ECO stage was empty in this run. Run on a copy with
  ``ECO_STEPS=shift:FF``, it read +2.5 ps on the same path and repaired one
  endpoint only. The port budgets pick the register nearest the mean clock
  arrival when the SDC is read, and ``eco.tcl`` read the SDC before the
  extracted parasitics, so it took a register whose arrival was 190.4 ps
  where sign-off's reads 184.3 ps. With the parasitics read first the ECO
  read -3.7 ps, as sign-off does, and repaired five endpoints to +4.3 ps.
- ``axi_rready`` is driven by a NOR gate. Commit 1811497 put a buffer in
  front of its inside loads, but the port still meets the gate. The ECO
  stage now gives every output port that is driven by a logic gate a buffer
  after the gate; on r23 that is ``axi_rready`` alone.

Both fixes are in commit 919f1d3, whose ``make signoff`` in the same build
is run r24 (runs/r24_release_eco.rst).

Own checks
----------

=============  ======  ===============================================================
Check          Result  Figure
=============  ======  ===============================================================
scan_shift     pass    16 chains, longest 971 flops
xprop          pass    18 passed, 0 failed
clock_tree     fail    skew 88.5 ps on mesh_clk at SS (80 ps); mem_clk 71.9 ps
slvt_share     pass    1.24%
l_utilization  pass    60.5%
clk_mux        fail    narrowest pulse 468.4 ps at SS, 469.0 ps at FF; switch 4.88 ns
=============  ======  ===============================================================

Before and after
----------------

=========================  ==================  ==================
Figure                     r19 routed          r23 routed
=========================  ==================  ==================
Die (um)                   267.84 by 133.92    263.52 by 131.76
Setup at SS                +23.1 ps            +22.5 ps
Hold, shift at FF          -8.8 ps             -3.7 ps
Removal, shift at FF       -8.4 ps             met
Slew over 320 ps           10 pins             none
lvs, routing, ir           fail                pass
Skew, mesh / mem at SS     95.2 / 82.2 ps      88.5 / 71.9 ps
Narrowest mux pulse        468.6 ps            468.4 ps
Router passes, time        27, 12,367 s        7, 2,961 s
=========================  ==================  ==================

What went unchecked
-------------------

The views were built from this database and read back (616 s at two jobs),
but the released views come from r24. The ECO stage was empty, as the
commit had it.
