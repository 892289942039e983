r18 Rebuild with the AXI reset gating, port buffers and raised SRAM taps
=========================================================================

``make`` rebuilt snb in a clean build folder from commit d974a16: the RTL of
commit 7dd505e (AXI handshake outputs gated with the synchronized memory
reset), ``buffer_ports -inputs`` at placement, and SRAM taps that move one
level up the tree when the largest tap buffer is still late. It still has the
power grid of the floorplan before commit eee9001 and the global-route repair
of r15. Synthesis ran at 4 threads, placement at 3, the tree and global
route at 4 and the detailed router at 8.

Placement
---------

``buffer_ports`` put a ``BUFx2`` on every data input::

    [INFO RSZ-0027] Inserted 751 BUFx2_ASAP7_75t_L input buffers.
    FIGURE placed_instances 82016
    FIGURE utilization_pct 55.8
    FIGURE setup_wns_high_ps 37.0
    FIGURE setup_wns_low_ps 37.0

Against r15 (80,944 instances, 55.4%, +30.9 and +48.5 ps), the input
buffers add 1,072 instances after repair and leave setup in both modes at
+37.0 ps.

Clock trees
-----------

The high-mode session raised 10 taps and left 4 of 32 SRAM clock pins
outside the 40 to 60 ps lead, none by more than 3.3 ps::

    FIGURE mesh_register_mean_ps 265.6
    FIGURE mem_register_mean_ps 261.0
    FIGURE sram_pins_outside_lead 4
    FIGURE sram_taps_raised 10
    clock: u_wbuf.g_macro\[3\].u_sram.u_ram/wclk        mesh lead   60.9 ps, outside the window
    clock: u_wbuf.g_macro\[1\].u_sram.u_ram/wclk        mesh lead   36.7 ps, outside the window
    clock: u_rbuf.g_macro\[1\].u_sram.u_ram/wclk        mem  lead   61.8 ps, outside the window
    clock: u_rbuf.g_macro\[0\].u_sram.u_ram/wclk        mem  lead   60.6 ps, outside the window

In r15, 9 of 32 pins were outside, four of them read-buffer ``wclk`` pins
12 to 15 ps late. Hold repair added 2,586 buffers in high mode, 14 in low
and 986 in shift; the shift slew repair added 1,660 cells.

Global route
------------

No overflow. Repair at global-route parasitics::

    route: before repair
    worst slack max -49.83
    worst slack min -19.51
    tns max -5134.08
    ...
    route: after repair
    worst slack max 0.03
    worst slack min -4.21
    tns max 0.00
    FIGURE global_route_seconds 2361

Hold repair reached +4.0 ps, and the detailed placement and incremental
route after it left -4.2 ps at ``u_axi_issue.r_data`` (AXI read data inputs),
against +0.93 ps in r15.

Detailed route
--------------

At 8 threads, one line per iteration (``build/snb/logs/route.log``)::

    iteration 0  elapsed 00:41:51  25,199 MB  violations 26,603
    iteration 1  elapsed 00:42:34  26,443 MB  violations  3,769
    iteration 2  elapsed 00:26:41  25,831 MB  violations  2,728
    iteration 3  elapsed 00:13:56  25,030 MB  violations     99
    iteration 4  elapsed 00:03:26  24,966 MB  violations     16
    iteration 5  elapsed 00:01:14  24,966 MB  violations     15
    iteration 6  elapsed 00:01:17  24,966 MB  violations     15
    iteration 7  elapsed 00:08:18  25,531 MB  violations      0
    FIGURE unrouted_nets 0
    FIGURE detail_route_seconds 8998

The first two iterations ran beside the r17 sign-off run and the other
sessions, so their times are longer than r17's at 10 threads.

ECO guide trim, tried on the r17 database
-----------------------------------------

With the guides of every still-wired net cleared, the first ECO step
(``MODE=high ECO_CORNERS=SS``, 50 changed cells, ``FIGURE
eco_rerouted_nets 258``) gave the detailed router a track assignment of::

    [INFO DRT-0184] Done with 1902 vertical wires in 10 frboxes and 1348 horizontal wires in 5 frboxes.

against 389,539 vertical wires without the trim, so only the changed nets
were routed. The router's first iteration still swept the whole die: it was
at 20% after 8 min 47 s with 24 GB in use at 4 threads, and was stopped to
keep memory for the sign-off of this run. An ECO step therefore costs about
an hour at 4 threads as it stands; the router's iteration count and thread
count for the ECO are the next things to settle.

Finish and sign-off of the checks that matter here
--------------------------------------------------

``make gds`` with no ECO step, then ``signoff run signoff/snb.toml --only
lock,design,bench,gatesim,equiv,lvs,parasitics,corners,electrical,slack -j
8`` (the whole run of r17 took almost two hours; rtl, mutants, drc, routing
and the audits were left out for time)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        18 of 18 items passed, 98 s
    PASS  design       14 of 14 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 189 s
    FAIL  gatesim      24 of 25 items passed, 370 s
            fail pending/*: nothing fails under the pending row snb:gatesim: remove the row
    PASS  lvs          7 of 7 items passed, 421 s
    PASS  parasitics   3 of 3 items passed, 582 s
    OPEN  electrical   9 of 19 items passed, 583 s
            fail slew/high/SS: 159 pins over; worst _087125_/B 0.3913 ns (at most 0.32), ...
            fail port_buffers: 2 ports meet logic with no buffer or pad between: mem_pll_a, mem_pll_b
    OPEN  slack        71 of 78 items passed, 587 s
            fail setup/high/SS: -0.029133 ns (at least 0), u_mesh_ctrl.u_req_sched.s1_id[1]_reg/QN to u_req_fifo.u_ram_lo.u_ram/wdata_in[34]; 64 of 29793 endpoints miss, by 0.7376 ns in all
            fail hold/high/FF: -0.00264 ns (at least 0), axi_rdata[6] to u_axi_issue.r_data[6]_reg/D; 6 of 29759 endpoints miss, by 0.00925 ns in all
            fail hold/shift/FF: -0.01388 ns (at least 0), u_req_fifo.wr_gray[1]_reg/QN to u_req_fifo.u_sync_wr_ptr.stage1[1]_reg/D; 11 of 29789 endpoints miss, by 0.08522 ns in all
            fail removal/shift/FF: -0.010256 ns (at least 0), mem_rst_n to u_mem_reset_sync.stage1_reg/RESETN; 2 of 4 endpoints miss, by 0.02006 ns in all
    PASS  corners      14 of 14 items passed, 587 s

What it shows:

- gatesim: all 24 gate-level runs pass, 12 on the synthesized and 12 on the
  routed netlist, from three random starts and from all ones. The AXI reset
  gating of commit 7dd505e closes the power-up failure of r16 and r17.
- equiv and lvs pass on the routed netlist of the changed RTL.
- port_buffers: every data input now meets a buffer. Only the two PLL clock
  pins meet the clock mux's NAND gates directly, which the mux is drawn to
  do; a buffer there would add its rise and fall difference to the
  narrowest output pulse.
- Slew is worse than in r17: 159 pins at SS, worst 391.3 ps, at the 113
  loads of ``place4309``, a ``BUFx10`` from the placement repair. As in r17,
  a high-fanout net that the repairs on estimated wires kept within 320 ps
  exceeds it on the routed wires. The margins now in ``route.tcl`` (commit
  fc43977) act on this; no limit on fanout is set in the SDC.
- Setup misses by 29.1 ps (64 endpoints in high, 48 in low) on the same
  ``s1_id`` path as r17. Hold at FF in high and low is down to -2.6 ps at 6
  AXI input endpoints, which now have port buffers. Shift mode misses hold
  by up to 13.9 ps at FF on the request FIFO's write-pointer synchronizer
  and removal by 10.3 ps on ``mem_rst_n`` into the memory reset
  synchronizer, whose pin now has a port buffer.

Own checks
----------

``make own`` on the same database::

    own: scan_shift PASS 16 chains, longest 915 flops
    own: xprop PASS 18 passed, 0 failed
    own: clock_tree FAIL insertion mesh_clk 284.4 ps, mem_clk 280.3 ps, skew 93.2 ps, 6 of 6 reports
    own: slvt_share PASS 1.16%
    own: l_utilization PASS 58.6%
    own: clk_mux FAIL narrowest pulse 468.2 ps, switch 5162.3 ps
    own: 4 passed, 2 failed

The clock report at SS gives skew 84.2 ps on ``mesh_clk`` and 93.2 ps on
``mem_clk`` (63.6 and 75.2 ps at FF), against 79.7 and 84.5 ps in r17, so
moving late SRAM taps up the tree did not lower the routed skew. The
``mesh_clk`` line reads earliest 200.2 ps, mean 262.6 ps, latest 284.4 ps,
with a mean SRAM lead of 51.7 ps: the skew is the SRAM lead plus the
registers' late tail. ``make check`` (floorplan, pins, macros, scan) and
``make early`` (sign-off early run on the placed database) pass on this
placement.

Trial of the mux flop clock buffers
-----------------------------------

The high-mode clock session of commit fc43977 was run once on this
placement in a separate folder (6 threads, 772 s). Each PLL clock now
reaches its two mux flops through a buffer of its own::

    mem_pll_a_mux_flops5127 BUFx4_ASAP7_75t_SL from mem_pll_a to u_mem_clk_mux.en_a_reg/CLK u_mem_clk_mux.a_stage1_reg/CLK
    mem_pll_b_mux_flops5128 BUFx4_ASAP7_75t_SL from mem_pll_b to u_mem_clk_mux.en_b_reg/CLK u_mem_clk_mux.b_stage1_reg/CLK

The session ended as in r18 (setup +0.88 ps and hold +3.87 ps after its
repair, 2,586 hold buffers, 4 SRAM pins outside the lead). The clocks check
and the mux simulation have not been run on it.
