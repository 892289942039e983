r19 Register-true synthesis and the second rebuild
===================================================

The comparison of the routed netlist with the RTL (sign-off ``rtl``) failed
in r17, and again on the r18 database. This run changes synthesis so that
every RTL register reaches the netlist under its own name, then rebuilds
snb from synthesis with the flow changes that r18 called for: a fanout
limit for repair, SRAM clock taps aimed at the early half of their window
and sized again on global-route wires, and setup and hold margins in the
global-route repair. The flow is that of commits f610031 to d8ab046, the
RTL that of commit 1030cf1. Synthesis ran at 4 threads, placement, the
clock stage and global route at 8, and the detailed router at 12.

Comparison with the RTL
-----------------------

The r18 database (RTL of commit 7dd505e), checked alone with ``signoff run
signoff/snb.toml --only rtl``::

    OPEN  rtl          3 of 6 items passed, 2317 s
        fail outputs: 57 of 956 outputs differ from the RTL: axi_arlock, axi_awlock, axi_rready, ...
        fail registers: 1349 of 14654 registers' next states differ from the RTL: ...
        fail macros: 213 of 2162 macro inputs differ from the RTL: ...
        note: 336 registers of the RTL have no partner: ...

Three causes were found in ``points.txt`` and the netlist:

- Registers with no reset that load a constant (``axi_arlen[7:1]``, unused
  flit fields) were replaced by constants, and registers that load the same
  value as another (the write header beside the read header) were merged.
  Both differ from the RTL until first loaded, so every register that reads
  them could not be paired. The Yosys steps now run with ``-keepdc`` and
  every register held.
- Unpacked arrays were inferred as memories and mapped back to flops under
  word-and-bit names (``rd_stamp[0][108]``) that match no RTL register.
  ``read_slang --no-implicit-memories`` keeps them as registers.
- A 1-bit unpacked array flattens with element 0 at its top bit, so flop
  ``fq_two[0]`` held element 3. The array is now declared packed (commit
  1030cf1, no change of function; bench 18 of 18 and coverage pass).

Each step was checked on the floorplan of its netlist with a copy of the
configuration whose ``odb`` names that floorplan:

.. table:: RTL comparison on floorplan databases

   ================================  =========  =================  ===========  =======
   Netlist                           Registers  Differ             No partner   Time
   ================================  =========  =================  ===========  =======
   r18 routed (before)               14,654     1,349 and 57 out.  336          2,317 s
   ``-keepdc``, registers held       14,735     1,684              175          1,143 s
   and no implicit memories          15,212     5 (``fq_two``)     0            743 s
   and ``fq_two`` packed             15,212     0                  0            772 s
   ================================  =========  =================  ===========  =======

The last line is a pass apart from the pending row, which is removed::

    FAIL  rtl          7 of 8 items passed, 772 s
        fail pending/*: nothing fails under the pending row snb:rtl: remove the row
        note: not a full proof: 394 of 47578 compare points rest on 20000 random cycles (u_wbuf.g_macro[4].u_sram.u_ram/wdata_in[56], ...)

Synthesis now gives 14,904 flops (14,329 in r18) and 79,705 cells.

The same check on the r19 clock-tree database (``cts.odb``: scan flops
swapped and stitched, repair buffers and hold buffers in, trees built)
passes::

    PASS  rtl          7 of 7 items passed, 935 s
        note: compared only with scan_en = 0, scan_mode = 0
        note: not a full proof: 393 of 47578 compare points rest on 20000 random cycles (u_wbuf.g_macro[4].u_sram.u_ram/wdata_in[56], ...)

The routed r19 netlist has not been compared.

Placement
---------

The fanout limit of 32 loads holds: no net outside the clocks, resets and
scan controls has more than 32 loads after repair (r18 had a ``BUFx10``
with 113). Setup before the clock stage is worse than r18's, through a new
slowest path from a CHI data flit register, whose ``SDFHx1`` and ``INVx1``
drive 11 loads at 172 ps of slew, to the configuration scratch register::

    FIGURE placed_instances 83463
    FIGURE utilization_pct 55.2
    FIGURE setup_wns_high_ps -19.3
    FIGURE setup_tns_high_ps -335.1

Placement does not repair setup. The clock stage's repair brought high
mode to +2.32 ps of setup and +4.07 ps of hold.

Clock trees
-----------

With the taps aimed at a 41 to 49 ps lead, 8 of 32 SRAM clock pins were
outside 40 to 60 ps at the end of the high-mode session (4 in r18), and 11
taps were raised one level::

    FIGURE mesh_register_mean_ps 271.6
    FIGURE mem_register_mean_ps 267.0
    FIGURE sram_pins_outside_lead 8
    FIGURE sram_taps_raised 11
    FIGURE hold_buffers_high 2486

A 30 ps hold margin in the shift session, meant for the pointer
synchronizers that missed by 13.9 ps in r18, was stopped: it found 18,369
endpoints below the margin, nearly every scan-chain hop, and had added
11,373 buffers (5.3% of the area) at iteration 9,060 without getting past
-17.4 ps::

    [INFO RSZ-0046] Found 18369 endpoints with hold violations.
         9060 |       0 |   11373 |            0 |    +5.3% | -17.376 | -142.605 | u_cmpl_fifo.u_wc_fifo.u_sync_wr_ptr.stage1[0]_reg/D

The shift session ran again with the 4 ps margin of r18 and finished at
+4.00 ps in 128 s (commit d8ab046). The crossings need a margin of their
own, which the flow does not yet have.

Global route
------------

The first global-route session sized the SRAM taps again on global-route
wires (commit c4ff906). It resized 115 taps in six passes, and the repair
that followed stopped::

    FIGURE sram_taps_resized 115
    [ERROR EST-0104] inconsistent parasitics state

The taps are resized with ``swapMaster`` on the database, outside the
resizer, and the estimator's state no longer matched the design. The
session now only reports the leads (commit fa37702) and was run again.

The second session ran to the end in 5,188 s, with no overflow::

    route: before repair
    worst slack max -36.57
    worst slack min -15.86
    tns max -1595.80
    [INFO RSZ-0094] Found 1344 endpoints with setup violations.
        final |       0 |     332 |       88 |      0 |     0 |    +0.1% |   30.552 | ...
    [INFO RSZ-0046] Found 3098 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3263 hold buffers.
    route: after repair
    worst slack max 7.17
    worst slack min 14.67
    tns max 0.00
    FIGURE global_route_seconds 5188

The 30 ps setup margin and the 15 ps hold margin were met before the
incremental route and detailed placement, which left +7.17 ps and +14.67 ps.
The hold repair alone took about an hour on one thread. Its worst endpoint
at the start was a read-address input of a read-buffer macro (-15.9 ps).

On global-route wires the SRAM clock leads spread from 30.4 to 75.3 ps, and
18 of 32 pins are outside 40 to 60 ps::

    taps: mesh register mean 277.7 ps
    taps: u_wbuf.g_macro\[1\].u_sram.u_ram/wclk        mesh lead   75.3 ps, outside the window
    taps: u_mesh_ctrl.u_whdr_hi.u_ram/wclk             mesh lead   30.4 ps, outside the window
    taps: mem register mean 280.7 ps
    taps: u_req_fifo.u_ram_lo.u_ram/rclk               mem  lead   72.9 ps, outside the window
    FIGURE sram_pins_outside_lead 18

At the clock stage, on placement estimates, 8 pins were outside and none by
more than 6 ps. The tap wires and buffers are sized on estimates that
global routing does not bear out, so the skew of the routed design would
miss 80 ps by more than in r18.

Two scratch sessions on the r19 clock-tree database tried three passes of
tap sizing on global-route wires followed by ``repair_design``, one with
``swapMaster`` and an incremental route and detailed placement after each
pass, one with ``replace_cell``. Both brought the pins outside the window
from 18 to 14 (63 and 61 resizes), and both stopped the repair that
followed::

    FIGURE resized 63
    FIGURE sram_pins_outside_lead 14
    [ERROR EST-0104] inconsistent parasitics state

So the error comes from a repair after a second global-route estimate with
changed cells, not from the way a cell is swapped. Sizing the taps after
the repair, at the end of the session, is the next thing to try; it does
not reach the spread alone, since 14 pins stayed outside.

Results
-------

The run was stopped after global route. Detailed routing (100 to 150 min)
and the checks of the routed design are the next step.

.. table:: r19 against r18

   ==============================  =================  ======================
   Figure                          r18                r19
   ==============================  =================  ======================
   Flops after synthesis           14,329             14,904
   Placed instances                82,016             83,463
   Setup after placement (SS)      +37.0 ps           -19.3 ps
   Largest repaired fanout         113 loads          32 loads
   SRAM pins outside lead, tree    4 of 32            8 of 32
   Setup / hold after GR repair    +0.03 / -4.21 ps   +7.17 / +14.67 ps
   Global route overflow           0                  0
   SRAM pins outside lead, GR      not measured       18 of 32
   RTL comparison                  fails              passes (tree database)
   ==============================  =================  ======================

Not run on r19: detailed route, fill, GDS, the sign-off checks other than
rtl, bench, coverage and mutants, and the own checks on a routed database.
The power via stacks of commit eee9001 are in this floorplan but unrouted,
so the M6.W.2 finding of r17 is not yet rechecked.
