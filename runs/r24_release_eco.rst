r24 Release 1.0: the ECO stage and sign-off on the routed r23 database
======================================================================

Run r24 is ``make SYNTH_THREADS=4 FLOW_THREADS=6 ROUTE_THREADS=12
SIGNOFF_JOBS=10 signoff`` of commit 919f1d3 in the build folder of run r23
(runs/r23_release.rst). The commit changes no input of synthesis, the
floorplan, placement, the clock trees, the routes or the finish, so make
kept those stages and redid the ECO stage (its script and its step list
changed), the GDS, the sign-off run and the own checks. The views and the
layout picture were made again from the new database beside the sign-off
run.

ECO stage
---------

The default step list is now ``shift:FF``. The step reads the extracted
parasitics before the SDC, as sign-off does, so its worst hold slack before
repair is sign-off's, and it buffers every output port whose driver is a
logic gate::

    eco: shift FF before
    worst slack min -3.7
    eco: output axi_rready driven by NOR2x1_ASAP7_75t_L gets a buffer
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    [INFO DRT-0199]   Number of violations = 52.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    FIGURE eco_route_seconds 609
    FIGURE eco_router_violations 0
    FIGURE eco_other_nets_changed 14
    eco: shift FF after
    worst slack min 3.0

Six new cells changed 12 nets, and the router routed those again with zero
markers in 609 s at 12 threads. It also routed 14 clock nets again (both
clock roots, the first two levels of each tree and seven SRAM taps),
whose effect on the trees the clock report below includes. The stage took 941 s and the GDS 14 s.

Sign-off run
------------

The sign-off run took 2,247 s at ``-j 10`` and passed::

    SIGNOFF PASS snb: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record
    PASS  slack        78 of 78 items passed
    PASS  electrical   19 of 19 items passed

The main figures are given below beside r23's.

==========================================  =====================  =====================
Figure                                      r23                    r24
==========================================  =====================  =====================
Verdict                                     SIGNOFF FAIL           SIGNOFF PASS
Setup slack, SS (high and low)              +22.5 ps               +23.3 ps
Hold slack, high and low at FF              +1.1 ps                +1.1 ps
Hold slack, shift at FF                     -3.7 ps                +3.2 ps
Removal slack, shift at FF                  met                    +20.2 ps
Port buffers                                ``axi_rready`` misses  every port
Worst slew, any corner                      under 320 ps           280.1 ps
Static drop at TT, VDD / VSS                2.57% / 2.43%          2.57% / 2.43%
Power, workload, high mode at TT            187.9 mW               187.9 mW
Cells placed                                88,652                 88,658
Wire length                                 615,482 um             615,503 um
==========================================  =====================  =====================

The ECO timing and sign-off's agree now: the stage read -3.7 ps before and
+3.0 ps after on its own extraction, and sign-off reads +3.2 ps.

Own checks
----------

The own checks took 782 s at 8 threads, so ``make signoff`` ended with
exit code 2 after 3,984 s in all.

=============  ======  ===============================================================
Check          Result  Figure
=============  ======  ===============================================================
scan_shift     pass    16 chains, longest 971 flops
xprop          pass    18 passed, 0 failed
clock_tree     fail    skew 88.4 ps on mesh_clk at SS (80 ps); mem_clk 71.9 ps
slvt_share     pass    1.24%
l_utilization  pass    60.5%
clk_mux        fail    narrowest pulse 468.4 ps at SS, 469.0 ps at FF; switch 4.88 ns
=============  ======  ===============================================================

The clock nets that the ECO route touched moved the ``mesh_clk`` figures
at SS by under 1 ps (insertion 281.0 to 281.4 ps, skew 88.5 to 88.4 ps).
The clock mux figures did not change.

Views
-----

``make -j2 VIEWS_THREADS=1 -o build/snb/finish/snb.odb views`` rebuilt every
view from the new database in 587 s beside the sign-off run, and each read
back::

    views: readback snb.gds PASS 387408 instances, 293263 fill, 16 register files without layout
    views: readback snb.lef, snb.pins and snb.v PASS 1856 pins, 387408 instances
    views: readback snb_high_SS.lib and snb_high_SS.sdc PASS 3472 port slacks within 0.00 ps (worst axi_rdata[91] setup)
    views: readback snb_shift_FF.lib and snb_shift_FF.sdc PASS 3476 port slacks within 0.01 ps (worst axi_wready setup)

A first try with ``-o build/snb/final/snb.odb``, the mark that the README
gave for a copied final folder, kept the views of r23 and rebuilt nothing.

What went unchecked
-------------------

- The early stages were not run again from commit 919f1d3. They are the
  stages of r23, whose inputs 919f1d3 does not change.
- Only the ``shift:FF`` step of the ECO sequence ran. High and low mode
  keep +1.1 ps of hold at FF, which no step repaired.
- The two testbench runs that fail on the design (``+double_upset`` and
  ``+ue_both_beats``) are outside the run list, so sign-off's bench does
  not see them.

Worst paths
-----------

The worst setup path at SS is the one that r18 missed by 29.1 ps, from the
request scheduler's ``s1_id[1]`` through four buffers and eight gates into
the request FIFO's write data; the SRAM tap's 46 ps lead on the capture
clock holds it at +23.3 ps (excerpt of ``timing/high/SS/setup.rpt``)::

    Startpoint: u_mesh_ctrl.u_req_sched.s1_id[1]_reg
    Endpoint: u_req_fifo.u_ram_lo.u_ram
      0.2526 ^ u_mesh_ctrl.u_req_sched.s1_id[1]_reg/CLK (SDFHx1_ASAP7_75t_L)
      0.6145 v place4187/Y (BUFx2_ASAP7_75t_L)              fanout 26
      1.0956 v u_req_fifo.u_ram_lo.u_ram/wdata_in[44] (fakeregfile_32x46)
      1.1857 ^ u_req_fifo.u_ram_lo.u_ram/wclk (fakeregfile_32x46)
     -0.0500   library setup time
      0.0233   slack (MET)

The worst hold paths start at input ports: +1.1 ps at FF in high and low mode
(``scan_in[10]`` to ``u_cmpl_fifo.u_rc_fifo.store[477]_reg/SI``) and +3.2 ps
at FF in shift mode (``chi_rxdat_flit[27]`` to
``u_chi_link.rxdat_pin[27]_reg/D``).

Release bars
------------

``signoff run signoff/snb.toml --release -j 6 --out build/signoff_release``
on the same database, after the own checks, passed in 3,138 s::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS snb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared every figure that r24 wrote to
``runs/signoff.csv`` with this run's.
