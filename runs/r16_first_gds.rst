r16 First GDS, own checks and a first sign-off run
==================================================

The r14 database was taken through ``flow/snb/finish.tcl`` (fill, views and
extraction) and ``scripts/gds.py``. This is the first GDS of the full-size
block. Its route was cut after two iterations and holds 3,606 router
markers, and its RTL is that of commit 150c19a, before the freeze (the clock
mux still has AND and OR gates). The own checks and ``signoff run
signoff/snb.toml --record`` were run on it from a checkout of e4f968e with
that one RTL file of 150c19a, so that the RTL matches the netlist.

Finish and GDS
--------------

``filler_placement`` stopped at first with ``DPL-0050`` (no fillers for
SLVTN) beside the SLVT clock buffers. With fillers of every Vt it placed
306,520 fillers. The stage reported no unrouted net and no unconnected
supply pin, and extraction took 86,645 nets. The GDS holds 904,865
top-level metal shapes, and the three register-file masters stay empty
cells, because the kit's register files have no layout.

Own checks
----------

The own checks were run one by one on the final database and its SPEF.

==================  ======================================================  ======
Check               Figure                                                  Result
==================  ======================================================  ======
Clock tree, SS      insertion 320.6 ps ``mesh_clk``, 362.7 ps ``mem_clk``;   FAIL
                    skew 136.0 and 166.8 ps against 80 ps
Clock tree, FF      insertion 227.8 and 262.3 ps; skew 106.2 and 137.7 ps   FAIL
SLVT share          1.06% of 84,865 cells                                   PASS
Utilization of L    59.0% (52% at the start)                                PASS
Clock mux, routed   narrowest pulse 463.4 ps (AND and OR gates), switch     FAIL
                    5.13 ns
Four-state reset    18 passed, 0 failed                                     PASS
Scan shift          16 chains of 870 to 915 flops flushed                   PASS
==================  ======================================================  ======

Low mode read the same skew as high mode, and ``mem_clk`` insertion 2.4 ps
less. In shift mode both trees run from ``scan_clk``, with the same skew.
The insertion limits are met at SS on the routed database, although the
SRAM pins still break the skew limit, as in r13.

The first attempt at the scan shift simulation and the sign-off netlist
checks failed before any simulation::

    %Error: build/snb/final/snb.v:696572:11: Found definition of 'mem_sram_delay4351' as a CELL but expected a variable
    ERROR: Cannot add cell `\mem_sram_delay4351' because a signal with the same name was already created

``insert_buffer`` numbers both the buffer and its net from the name it is
given, so a tap buffer and a net of the tree came out with one name. The
tree's nets now get names of their own, and ``finish.tcl`` renames any net
that still bears an instance's name. A second finish of the same route
database renamed 8 nets, and the scan shift simulation was run on that
netlist::

    chain 4 length 915
    chain 9 length 870
    SCAN PASS 16 chains

Worst paths
-----------

The routed database was timed in high mode at SS alone, with its SPEF and
propagated clocks (``report_checks``, not the sign-off timing). Setup WNS
was -44.4 ps and TNS -0.54 ns, and hold WNS -0.77 ps. The worst setup path
runs from the scheduler's selected tracker to the request FIFO macro, whose
clock pin the old tree clocks about 90 ps ahead of the registers::

    Startpoint: u_mesh_ctrl.u_req_sched.s1_id[1]_reg
    Endpoint: u_req_fifo.u_ram_lo.u_ram
       20   12.8   20.7   31.9  267.5 ^ clkbuf_leaf_256_mesh_clock/Y (BUFx12_ASAP7_75t_SL)
       58   48.4  100.3   76.6  567.5 v place3799/Y (BUFx5_ASAP7_75t_L)
        1    7.0   44.0   53.1 1151.7 v _083883_/Y (OA21x2_ASAP7_75t_L)
                  33.4    2.8 1154.5 v u_req_fifo.u_ram_lo.u_ram/wdata_in[40] (fakeregfile_32x46)
        7  101.3   79.7   32.0 1152.6 ^ clkbuf_3_1_0_mesh_clock/Y (BUFx16f_ASAP7_75t_SL)
                  86.3   24.1 1176.7 ^ u_req_fifo.u_ram_lo.u_ram/wclk (fakeregfile_32x46)
                        -50.0 1110.1   library setup time
                               -44.4   slack (VIOLATED)

The macro's clock pin hangs on an inner tree net with 101 fF of load, the
cause that the tap buffers of r15 remove. The worst ``mem_clk`` path, from
the write buffer's syndrome to ``u_axi_issue.wbuf_err[27]_reg``, met with
36.3 ps.

Sign-off run
------------

The whole run was started on the first netlist, with the clash above in
it, so the checks that read the final netlist stopped there::

    ERROR crossings    0 of 1 items passed, 48 s
    ERROR equiv        0 of 1 items passed, 97 s
    PASS  size         2 of 2 items passed, 100 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  placement    4 of 4 items passed, 156 s
    PASS  grid         7 of 7 items passed, 215 s
    PASS  bench        18 of 18 items passed, 228 s
    PASS  coverage     3 of 3 items passed, 257 s
    FAIL  lvs          6 of 7 items passed, 577 s
            fail shorts: 89 shorts: VDD to VSS to _000479_ to _000982_, ...
    ERROR power        0 of 1 items passed, 744 s
    ERROR ir           0 of 1 items passed, 744 s
    PASS  macros       15 of 15 items passed, 925 s
    FAIL  gatesim      0 of 13 items passed, 928 s
            fail synth/test=workload: fails from seed1, seed2, seed3: BENCH FAIL, after: 2000 ERROR: review row 5:
            at mem edge 2 after mem_rst_n fell: arvalid 1 awvalid 0 wvalid 0 rready 0 bready 0

The run then reached the timing checks on its own extraction::

    FAIL  parasitics   0 of 3 items passed, 1166 s
            fail SS: 8 of 86505 loaded nets have no or partial parasitics (unrouted or open?): mem_sram_delay4353, ...
    FAIL  electrical   15 of 19 items passed, 1166 s
            fail slew/high/SS: 5 pins over; worst _106741_/A1 0.3747 ns (at most 0.32)
            fail port_buffers: 51 ports meet logic with no buffer or pad between: axi_arready, axi_awready, axi_rdata[0], ...
    PASS  corners      14 of 14 items passed, 1170 s
    FAIL  slack        68 of 78 items passed, 1172 s
            fail setup/high/SS: -0.044359 ns, u_mesh_ctrl.u_req_sched.s1_id[1]_reg/QN to u_req_fifo.u_ram_lo.u_ram/wdata_in[40]; 37 of 29793 endpoints miss
            fail hold/high/FF: -0.009837 ns, axi_rdata[250] to u_axi_issue.r_data[250]_reg/D; 84 of 29759 endpoints miss
            fail hold/shift/FF: -0.007531 ns, ...wr_hold_index[1][16]_reg/QN to ...wr_hold_index[1][58]_reg/SI; 63 of 29789 endpoints miss

The lvs shorts come from the router markers that the cut route left. The
parasitics misses are the eight nets of the name clash. Low mode read the
same setup and hold as high mode. The hold misses lie on the AXI read data
inputs and on scan chain links, which the global-route repair, run in high
mode with SS and FF together, left short at FF. The 51 AXI inputs without a
port buffer drive logic directly, so the flow's port buffering does not
reach them.

The gate-level runs of the synthesized netlist fail every test at
power-up, where the same tests pass on the RTL. The check asks that no AXI
handshake output is high from the second memory edge of a memory reset.
The AXI output registers (``snb_axi_out``) are reset synchronously by the
memory domain's synchronized reset, and the clock mux stops ``mem_clk``
while that reset is asserted. A register that powers up at 1 therefore
keeps ``axi_arvalid`` high until the reset ends. The gate-level runs start
from random register values and the RTL runs do not. This reading comes
from the RTL and the failing line, and has not been confirmed in a
waveform. A fix needs an RTL change, for example gating the five handshake
outputs with the synchronized reset, which asserts without a clock.

Not run
-------

The sign-off run had not ended when work stopped, so it gave no verdict and
``runs/signoff.csv`` was not written. DRC, power and static IR drop have no
sign-off figures yet, and the checks after slack were not read. The netlist clash also holds in the r15
database, whose tree came from the same ``insert_buffer`` calls, and the
rename in the finish stage covers it.
