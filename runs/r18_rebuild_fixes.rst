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
