r34 Release 1.3 candidate: the mended write buffer laid out from RTL
======================================================================

Run r34 builds commit 91bbf19, whose RTL carries the three write-buffer
mends (injection set in the cycle after its carrier, DataCheck in bytes
whose BE is 0, and the poison mark store), from an empty build folder on a
new machine with ``make SYNTH_THREADS=4 FLOW_THREADS=6 ROUTE_THREADS=12
THREADS=6 build/snb/final/snb.gds``. The commits after it up to the
sign-off run change the testbench, documents and ``scripts/gds.py`` only,
so the database is that of 91bbf19.

Stages
------

Times are taken from the files that each stage wrote.

==============================  ========  ==============================================
Stage                           Time (s)  Figures
==============================  ========  ==============================================
Synthesis (4 threads)           163       82,425 cells (81,239 in r27)
Floorplan                       59
Placement (6)                   819       setup -11.2 ps at placement, 9 and 7 chains
Clock trees, four sessions (6)  764       high +3.44 ps setup, +3.37 ps hold
Global route and repair (6)     1,509     +4.47 ps setup, +12.15 ps hold, 660 hold buffers
Detailed route (12)             2,836     0 markers after 5 iterations (4,249 after the first)
Finish                          133       0 unrouted nets
ECO stage                       4,658     three steps, 0 markers, details below
GDS                             26
==============================  ========  ==============================================

From synthesis to GDS the make took 10,967 s (3 hours 3 minutes), against
2 hours 33 minutes for r27. The ECO stage took most of the difference.

ECO stage
---------

The SS step of high mode trimmed one SRAM clock tap, which the global-route
tap sizing had left 96.9 ps early on the memory side::

    eco: trim u_wbuf.g_macro\[4\].u_sram.u_ram/rclk tap mem_sram_tap5658
         BUFx16f_ASAP7_75t_SL -> BUFx4_ASAP7_75t_L, 184.4 -> 221.7 ps

Its route needed three attempts. The first stopped on DRT-1231 at
``u_axi_issue.h1[14]_reg/SE``, whose net the second attempt made anew; the
second left 4 markers on one net, and the third routed clean.

========  ===============  =============  ===========  ==========  =========
Step      Setup before     Setup after    Hold after   New cells   Attempts
========  ===============  =============  ===========  ==========  =========
high SS   +1.3 ps          +17.6 ps       +26.6 ps     3           3
high FF   +221.7 ps        +221.7 ps      +9.4 ps      0           1
shift FF  +588.8 ps        +588.8 ps      +3.7 ps      1           1
========  ===============  =============  ===========  ==========  =========

GDS
---

The first sign-off run of this database failed ``lvs``::

    fail gds/wires: 2070944 wires, vias or pins of the database are missing from the GDS
    fail gds/cells: 380264 cells differ between the GDS and the database:
         _078415_ (INVx1_ASAP7_75t_L) is not at its place in the GDS ...

The KLayout module of this machine (0.30.12) did not find the LEF files,
which ``scripts/gds.py`` named relative to the DEF's folder, and its DEF
reader invented every macro without a size (``Macro not found in LEF file:
... creating dummy macro``). Each FS cell then sat one row low. The
script now names the LEF files by absolute path and stops when the first
FS cell of the DEF is not in its row. The GDS was written again from the
same DEF (41 via cells against 35), and the sign-off run was started anew.
The views' GDS read-back had passed the faulty file, since it counts
instances and does not place them.

Sign-off run
------------

``signoff run signoff/snb.toml --record -j 9 --out build/signoff_full``
on the GDS written again, with ``make own THREADS=4`` beside it (1,890 s
for the sign-off run)::

    PASS  lvs          7 of 7 items passed, 265 s
    PASS  slack        78 of 78 items passed, 324 s
    PASS  gatesim      24 of 24 items passed, 794 s
    PASS  drc          3 of 3 items passed, 965 s
    PASS  mutants      2 of 2 items passed, 1031 s
    PASS  clocks       21 of 21 items passed, 1884 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail bench_write_cycles_per_line_b63: 2.61 (at most 2) [open: ...]
    SIGNOFF OPEN snb (not signed off): 27 passed; open: goals; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

    own: scan_shift PASS 16 chains, longest 1004 flops
    own: xprop PASS 18 passed, 0 failed
    own: clock_tree PASS insertion mesh_clk 272.3 ps, mem_clk 296.9 ps, skew 73.1 ps, 6 of 6 reports
    own: slvt_share PASS 1.34%
    own: l_utilization PASS 61.7%
    own: clk_mux FAIL narrowest pulse 468.4 ps, switch 4991.1 ps

The figures against release 1.2 (r27) are given below.

=======================  ============  ============
Figure                   r27           r34
=======================  ============  ============
Synthesized cells        81,239        82,409
Cell area (um2)          12,786.4      12,964.4
Setup, high at SS        +12.9 ps      +19.3 ps
Hold, worst (shift FF)   +4.9 ps       +3.7 ps
Skew mesh / mem at SS    77.0 / 70.6   67.8 / 73.1
Power (mW)               188.5         189.8
Narrowest mux pulse      468.1 ps      468.4 ps
=======================  ============  ============

The mark store's crossing (800 ps from ``u_wbuf.mark_store*`` to
``mem_clk``) passed the crossings and slack checks. The views were built
and read back (``make views``), the GDS view again after the new GDS.
``make signoff`` was not run as one command on this database.

The margins below were read out of the sign-off run's report afterwards.

============================  =================================================
Check                         Worst margin
============================  =================================================
Recovery, high and low        +579.0 ps at SS, ``mesh_rst_n`` to
                              ``u_mesh_reset_sync.stage1_reg/RESETN``
Recovery, shift               +6,944.9 ps at SS
Removal (timed in shift only) +33.9 ps at FF, ``mem_rst_n`` to
                              ``u_mem_reset_sync.stage2_reg/RESETN``
Slew                          285.7 ps at SS (``_124917_/A1``), against 320 ps
Capacitance                   17.45 fF at FF (``_134237_/Y``), against 23.04 fF
============================  =================================================

The fanout reports of the sign-off run are empty; the kit's INVBUF Liberty
at SS has no ``max_fanout`` attribute, and the SDC sets no fanout limit.
