r17 Full detailed route of the frozen RTL and the first whole sign-off run
==========================================================================

The global-route database of r15 (RTL of commit c10253c, flow of commit
f9b8af2) was routed in detail to the end with the ``route.tcl`` of commit
405cdcc at 10 router threads, filled and written out by ``finish.tcl``,
turned into GDS, and signed off with ``signoff run signoff/snb.toml
--record -j 6`` from commit a03347a of the branch that holds that RTL. That
commit differs from the main line only in the ECO steps of ``back.mk`` and
``eco.tcl``, and it was built with ``ECO_STEPS=`` (no ECO step), so the
signed database is the finish stage's. It does not hold the post-freeze
RTL change of commit 7dd505e or the port buffers of commit d974a16.

Detailed route
--------------

The router's own lines, one per iteration (``build/snb/logs/route.log``)::

    0th optimization iteration  elapsed 00:30:54  24,922 MB  violations 25,606
    1st                         elapsed 00:28:49  26,749 MB  violations  3,250
    2nd                         elapsed 00:20:39  26,104 MB  violations  2,351
    3rd                         elapsed 00:09:01  26,098 MB  violations     70
    4th                         elapsed 00:01:45  26,034 MB  violations     10
    5th                         elapsed 00:00:20  26,034 MB  violations     10
    6th                         elapsed 00:03:43  26,191 MB  violations      0
    FIGURE router_violations 0
    FIGURE unrouted_nets 0
    FIGURE detail_route_seconds 6353

Pin access took about ten minutes before the first iteration. The finish
stage renamed 33 nets that shared an instance's name (``FIGURE
renamed_nets 33``) and found no unconnected supply pin.

Post-route ECO trial
--------------------

The first ECO step (``MODE=high ECO_CORNERS=SS``) read the routed database
and its SPEF and saw the same setup miss as sign-off below::

    eco: high SS before
    worst slack max -44.27
    worst slack min 6.46
    tns max -388.47

It inserted 9 slew buffers and resized 43 cells, 50 changed cells in all.
The detailed router then assigned tracks to the whole design::

    [INFO DRT-0184] Done with 389539 vertical wires in 10 frboxes and 286833 horizontal wires in 5 frboxes.

and was at 20% of its first iteration with 26 GB in use when it was stopped.
A session that starts from a database has no global routes of its own, so
the global router gives every net a guide, and the detailed router routes
every net with a guide. ``eco.tcl`` now clears the guides of every net that
still has its wires, so that only the nets of changed cells (258 in this
step) are routed again. That version has not yet reached the detailed
router: its first trial was stopped in pin access to keep memory for the
sign-off run.

Sign-off run
------------

The command's summary lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 63 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  placement    4 of 4 items passed, 118 s
    PASS  grid         7 of 7 items passed, 164 s
    PASS  bench        18 of 18 items passed, 184 s
    PASS  crossings    11 of 11 items passed, 282 s
    PASS  coverage     3 of 3 items passed, 481 s
    PASS  equiv        6 of 6 items passed, 495 s
    FAIL  lvs          7 of 8 items passed, 701 s
            fail pending/*: nothing fails under the pending row snb:lvs: remove the row
    PASS  parasitics   3 of 3 items passed, 857 s
    FAIL  electrical   9 of 19 items passed, 857 s
            fail slew/high/SS: 56 pins over; worst _085319_/C 0.3478 ns (at most 0.32), ...
            fail port_buffers: 32 ports meet logic with no buffer or pad between: axi_arready, axi_awready, axi_rdata[10], ...
    PASS  corners      14 of 14 items passed, 863 s
    FAIL  slack        67 of 78 items passed, 866 s
            fail setup/high/SS: -0.044269 ns (at least 0), u_mesh_ctrl.u_req_sched.s1_id[1]_reg/QN to u_req_fifo.u_ram_lo.u_ram/wdata_in[35]; 43 of 29793 endpoints miss, by 0.3885 ns in all
            fail hold/high/FF: -0.008345 ns (at least 0), scan_in[11] to u_cmpl_fifo.u_rc_fifo.store[27][4]_reg/SI; 18 of 29759 endpoints miss, by 0.0424 ns in all
            fail hold/shift/FF: -0.009384 ns (at least 0), chi_rxdat_flitv to u_chi_link.rxdat_flitv_reg/D; 15 of 29789 endpoints miss, by 0.04013 ns in all
    PASS  power        6 of 6 items passed, 1252 s
    PASS  macros       15 of 15 items passed, 1539 s
    PASS  ir           2 of 2 items passed, 2060 s
    OPEN  gatesim      12 of 24 items passed, 2859 s
            fail synth/test=workload: fails from seed1, seed2, seed3: BENCH FAIL, after: 2000 ERROR: review row 5: at mem edge 2 after mem_rst_n fell: arvalid 1 ...
    FAIL  routing      5 of 6 items passed, 3113 s
            fail pending/*: nothing fails under the pending row snb:routing: remove the row
    FAIL  drc          3 of 4 items passed, 3565 s
            fail rule/M6.W.2: 954 of 'Max. vertical width of M6 : 640nm' at (40.45, 114.86) in snb, ...; stock blocks have none
    PASS  mutants      2 of 2 items passed, 3768 s
    FAIL  rtl          3 of 6 items passed, 5208 s
            fail outputs: 57 of 956 outputs differ from the RTL: axi_arlock, axi_awlock, axi_rready, axi_arlen[1], axi_arlen[2] and 52 more
            fail registers: 1545 of 14654 registers' next states differ from the RTL: axi_araddr[0], ...
            fail macros: 215 of 2162 macro inputs differ from the RTL: u_req_fifo.u_ram_lo.u_ram/wdata_in[0], ...
    PASS  exceptions   3 of 3 items passed, 6675 s
    PASS  constrained  26 of 26 items passed, 6676 s
    FAIL  clocks       18 of 21 items passed, 6676 s
            fail tree/high: mem_pll_a, mem_pll_b: drives 2 registers with no tree between
    PASS  sdc          35 of 35 items passed, 6681 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_write_cycles_per_line_b63: 2.61 (at most 2) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL snb (not signed off): 19 passed; failed: rtl, routing, drc, lvs, slack, clocks, electrical; open: gatesim, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures that passed: static IR drop 1.83% on VDD (12.8 mV at the request
FIFO's low macro) and 1.69% on VSS against 3%, with the bump feed of
``power.sources``; power 186 mW on the workload at TT in high mode; port
skew at most 22.5 ps on ``mem_clk`` and 12.7 ps on ``mesh_clk``; clock pin
slew at most 33.6 ps at TT; worst pin capacitance 18.3 fF against 23.0 fF.

Slack also lists hold misses of 2 to 3 endpoints at SS and TT in every mode
(worst -8.6 ps, ``axi_rdata[32]``), and low mode reads the same setup and
hold as high mode. The slew items fail alike in all three modes (56 pins
at SS, 17 at TT, 40 at FF).

Diagnosis
---------

- Routing and LVS pass on their own; the routed database has no router
  marker and no short. Their only failing items are the pending rows of the
  trial route, which are removed.
- Setup and slew have one cause. ``s1_id[1]`` of the request scheduler
  reaches its loads through two placement buffers in series, ``place3765``
  (``BUFx5``, 44 loads) and ``place3764`` (``BUFx5``, 79 loads on a 60.8
  fF net), whose far pins see 347.8 ps of slew at SS. The ``OA211x2`` at one of them takes 224 ps, and the
  path ends 44.3 ps late at the request FIFO's write data. The repairs at
  placement and global route, on estimated wires, found this net within the
  320 ps limit.
- The hold misses lie on input ports (``axi_rdata``, ``chi_rxdat_flitv``,
  ``scan_in``) and are at most 9.4 ps. Thirty-two AXI inputs still meet
  logic without a port buffer in this database; commit d974a16 buffers every
  data input.
- gatesim: the synthesized netlist of this RTL fails every run at power-up,
  as in r16; the RTL change of commit 7dd505e is the fix, and its
  synthesized netlist passes all 12 runs. The routed netlist passes all 12.
- DRC M6.W.2: every marker is 1.174 um tall and 54 nm wide, one per M5
  stripe (2.7 um pitch) under each M8 strap. They are the M6 landing pads
  of the M5 to M8 via stacks, drawn as tall as the 1.2 um M8 strap. The
  fix is a via stack no taller than 640 nm on M6 (fewer cut rows in the
  M5 to M8 connection, or a second, narrower connection layer), which
  changes the floorplan stage and so the whole flow.

- clocks tree: the four flops of the clock mux that the PLL clocks drive
  directly (``a_stage1``, ``en_a``, ``b_stage1``, ``en_b``) have no clock
  buffer between the PLL pin and their clock pins. The mux's gates are on
  the pins by design; the flops are not, and a buffer of their own on each
  PLL clock would give them a tree.
- rtl: the comparison with the RTL left 1,135 registers of the RTL
  unmatched (``axi_wdata`` 256, ``out_store`` 186, ``head_flit`` 127 and
  more) and 387 with no partner, so the next-state proofs of their readers
  fail, among them constant outputs such as ``axi_arlock``. The equivalence
  of the final netlist with the synthesized one passes (equiv, 6 of 6) and
  the gate-level runs of the routed netlist pass, so this points at register
  matching across synthesis rather than at the layout. The command's help
  says that proofs go better when flip-flops keep their names through
  synthesis; ``flow/synth.tcl`` does not yet do so. Not diagnosed further.

Own checks
----------

``make own`` on the same database (``build/snb/own``)::

    own: scan_shift PASS 16 chains, longest 915 flops
    own: xprop PASS 18 passed, 0 failed
    own: clock_tree FAIL insertion mesh_clk 268.7 ps, mem_clk 283.7 ps, skew 84.5 ps, 6 of 6 reports
    own: slvt_share PASS 1.11%
    own: l_utilization PASS 58.2%
    own: clk_mux FAIL narrowest pulse 468.4 ps, switch 5118.3 ps
    own: 4 passed, 2 failed

The clock report at SS gives ``mesh_clk`` skew 79.7 ps and ``mem_clk`` skew
84.5 ps (81.3 ps at FF) with the SRAM pins included; insertion is at most
337.8 ps on ``mesh_clk`` (shift mode) and 322.3 ps on ``mem_clk``, within
350 and 400 ps.

Records
-------

The run wrote ``runs/signoff.csv``. Layout, timing and DRC figures of this
record come from that run's reports in the build folder, which is not
committed.
