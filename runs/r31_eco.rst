r31 Functional ECO of release 1.2, repair on global-route wires
================================================================

Run r31 starts from run r30's build of release 1.2 (the same released
database, whose hashes are in ``runs/r30_eco.rst``) and its patch list,
and runs the functional ECO's patch step again with the changes that run
r30c's database showed to be needed. Each attempt was one ``make
-o build/snb/final/snb.odb -o build/snb/eco_func/patch.txt
build/snb/eco_func/step0_patch.odb`` (the two ``-o`` keep the released
database and the patch list of r30 as they are), with the router pinned at
twelve threads (``ECO_ROUTE_THREADS``). This record holds what the runs
printed up to the moment it was written; what did not run is listed at
the end.

What r30c's database showed
---------------------------

Three probes on r30c's patched database (``step0_patch.odb`` and its
SPEF, read with one corner loaded) gave the causes of its timing after
the route:

- The clock trees had moved. Every signal wire, clock nets included, had
  been routed again, and at FF in high mode 265 endpoints missed hold (worst
  -30.4 ps), most of them released paths: on the path to
  ``u_axi_issue.rb_wr_data[177]_reg``, the capture leaf buffer
  ``clkbuf_leaf_78_mem_clock`` took 81.4 ps against 39.3 ps on the
  released database, where the same path had +33.3 ps and no endpoint
  missed hold.
- The repairs of the patch step had read only the released constraints,
  so they never saw the mark crossing's bound (800 ps, ``eco/poison_mark.sdc``).
  Read with it, the mark store's paths missed by up to 238 ps, and the path
  from the read row (``u_axi_issue.wb_rd_row[0]_reg``, mem_clk) to
  ``u_wbuf.mark_read[2]_reg`` by 232.7 ps, 400 ps of it in a chain of 14
  buffers that the placement repair had built for the row's fanout to the
  mark multiplexers.
- 145 nets held the 741 slew violations, and one of them most of the pins:
  the root of the scan-enable tree (``net9344``, driven by a BUFx3), on
  which the 296 new scan enables hang, at 3.45 ns. The resizer leaves a
  net with case analysis alone, and scan_en is held at 0 in high mode.

r31a: stopped after the global route
------------------------------------

The patch step (commit 98d077b) now loads SS and FF, reads the mark
crossing's bound once the patch has made the marks, keeps the released
wires of every clock net whose pins and cells the patch left as they were
(791 of 894), and repairs slew, setup and hold again on global-route
wires before the detailed route. It printed the patch figures of r30c
(4,540 patch cells, 296 registers, 943 swept, 103 leaf nets), and with
the mark bound read::

    FIGURE eco_func_setup_wns_patched_ps -688.4
    FIGURE eco_func_hold_wns_patched_ps -70.0
    FIGURE eco_func_slew_violations_patched 1136
    FIGURE eco_func_setup_wns_repaired_ps -82.2
    FIGURE eco_func_slew_violations_repaired 303
    FIGURE eco_func_setup_wns_global_route_ps -182.2
    FIGURE eco_func_hold_wns_global_route_ps -2.2
    FIGURE eco_func_hold_violations_global_route 2
    FIGURE eco_func_slew_violations_global_route 463

The placement estimates' hold figures (-70.0 ps, 381 endpoints) come from
the estimated clock wires; on global-route wires, with the released clock
wires kept, only 2 endpoints missed hold. The 303 slew violations left by
the placement repair were the scan-enable pins again, since this commit
did not yet lift the case analysis for the slew repair. r31a was stopped
during its repair on global-route wires, so that the scan-enable fix
could go in ahead of the route.

r31b: scan enable repaired, stopped by its own check
----------------------------------------------------

The slew repair now lifts the case analysis of scan_en and scan_mode, as
the released route does, and the setup repair on global-route wires may
remove buffers (the chain of 14 above). r31b printed::

    FIGURE eco_func_repair_cells 84
    FIGURE eco_func_setup_wns_patched_ps -694.1
    FIGURE eco_func_slew_violations_patched 889
    FIGURE eco_func_timing_repair_cells 698
    FIGURE eco_func_start_cells_resized 207
    FIGURE eco_func_start_cells_moved 140
    FIGURE eco_func_setup_wns_repaired_ps -50.9
    FIGURE eco_func_slew_violations_repaired 4
    FIGURE eco_func_cells_added 5322
    FIGURE eco_func_clock_nets_kept 789
    FIGURE eco_func_wires_destroyed 90189
    FIGURE eco_func_global_route_seconds 816
    FIGURE eco_func_setup_wns_global_route_ps -140.6
    FIGURE eco_func_hold_wns_global_route_ps -8.4
    FIGURE eco_func_hold_violations_global_route 3
    FIGURE eco_func_slew_violations_global_route 198
    FIGURE eco_func_global_route_repair_cells 809
    FIGURE eco_func_setup_wns_global_route_repaired_ps -126.0
    FIGURE eco_func_setup_tns_global_route_repaired_ps -272.5
    FIGURE eco_func_hold_wns_global_route_repaired_ps 14.0
    FIGURE eco_func_hold_violations_global_route_repaired 0
    FIGURE eco_func_slew_violations_global_route_repaired 0
    FIGURE eco_func_global_route_repair_seconds 269

On global-route wires the repair buffered 211 nets for slew (448
buffers), added 52 buffers and resized 461 cells for setup (the resizer
said it could not repair every setup violation), and put in 309 hold
buffers for 305 endpoints under the 15 ps margin. The global route had no
overflow on any layer. The step then stopped on its own check that every
kept clock net still had its wires: 57 had lost them, because the repair
had resized a sink and legalization had moved it, so the incremental
global route routed those nets again. That is expected, and the step now
counts such nets (``eco_func_clock_nets_rerouted``) instead of stopping.
The step was also split at this point: ``eco_func.tcl`` ends by writing
``step0_grt.odb`` with its guides, and ``eco_func_route.tcl`` routes it in
detail, so that a change to the route restarts from the saved database.

r31c: the split step, stopped at the start of its route
-------------------------------------------------------

r31c ran commit 98d077b's patch step with the split (``step0_grt.odb``)
and the count of rerouted clock nets. It printed r31b's figures up to the
repair, and after it::

    FIGURE eco_func_setup_wns_global_route_repaired_ps -125.3
    FIGURE eco_func_setup_tns_global_route_repaired_ps -273.5
    FIGURE eco_func_hold_wns_global_route_repaired_ps 14.0
    FIGURE eco_func_slew_violations_global_route_repaired 0
    FIGURE eco_func_clock_nets_rerouted 162
    FIGURE eco_func_cells_added_routed 6131
    FIGURE eco_func_cells_removed_routed 943
    FIGURE eco_func_grt_seconds 1063

Three endpoints still missed setup, all of them the mark read registers
(``u_wbuf.mark_read[2]`` -125.3 ps, ``[1]`` -122.3 ps, ``[0]`` -25.9 ps);
the next, ``u_axi_issue.wbuf_ue_beats[34]``, had +3.1 ps. The worst path
runs from ``u_axi_issue.wb_rd_row[0]_reg`` through a wire buffer and a
chain of 19 ``load_slew`` buffers (BUFx12f, about 9 loads each, 470 ps in
all), then 8 gates of the mark multiplexer and two wire buffers, 1,002 ps
from clock pin to data pin in a 938 ps period; the capture register's
clock arrived 48 ps before the launch register's. The setup repair, now
free to remove buffers, had not taken the chain apart. No released buffer
was removed (943 cells removed, the swept gates).

The route step then stopped at once: 57 nets had neither wire nor guide,
all of them leaf clock nets (``clknet_leaf_*``) whose sinks the repair
had resized and moved. A trial of the route step's new start on r31c's
``step0_grt.odb`` (the script cut before ``detailed_route``) made the 57
nets anew inside an incremental global route, after which none was left
without a guide and 732 clock nets kept their released wires.
r31c's detailed route was not run, since its database carries the chain.

r31d: fanout trees, then the route with the clock wires held
------------------------------------------------------------

r31d (commit 4a9c668) gives each net with more than 24 new loads a tree
of BUFx12f buffers, each at the middle of at most 12 of those loads, level
by level, before the slew repair. Its patch step ran with two threads
beside r31c's trial (``openroad -threads 2``; the make recipe pins twelve)
and printed::

    FIGURE eco_func_fanout_nets 20
    FIGURE eco_func_fanout_buffers 168
    FIGURE eco_func_repair_cells 18
    FIGURE eco_func_setup_wns_patched_ps -479.5
    FIGURE eco_func_slew_violations_patched 727
    FIGURE eco_func_timing_repair_cells 674
    FIGURE eco_func_start_cells_resized 236
    FIGURE eco_func_start_cells_moved 128
    FIGURE eco_func_setup_wns_repaired_ps -18.4
    FIGURE eco_func_slew_violations_repaired 0
    FIGURE eco_func_cells_added 5400
    FIGURE eco_func_setup_wns_global_route_ps -175.1
    FIGURE eco_func_hold_wns_global_route_ps -16.2
    FIGURE eco_func_slew_violations_global_route 351
    FIGURE eco_func_global_route_repair_cells 926
    FIGURE eco_func_setup_wns_global_route_repaired_ps -5.4
    FIGURE eco_func_setup_tns_global_route_repaired_ps -5.4
    FIGURE eco_func_hold_wns_global_route_repaired_ps 14.0
    FIGURE eco_func_hold_violations_global_route_repaired 0
    FIGURE eco_func_slew_violations_global_route_repaired 0
    FIGURE eco_func_clock_nets_rerouted 151
    FIGURE eco_func_cells_added_routed 6326
    FIGURE eco_func_cells_removed_routed 943
    FIGURE eco_func_grt_seconds 2046

On global-route wires one endpoint missed setup, by 5.4 ps; the mark
read registers no longer lead the list. The repair there buffered 252
nets for slew (548 buffers), added 59 buffers and resized 402 cells for
setup, and put in 319 hold buffers for 309 endpoints under the margin.
The global route had no overflow. One caveat holds for every r31 figure
on global-route wires: the global router gives no route to a net that
keeps its wires, so the kept clock nets were not estimated on
global-route wires in these repairs.

Its route step (``eco_func_route.tcl`` at twelve threads, the first
version, which holds the wires of all 743 kept clock nets and makes the
46 leaf nets without wire or guide anew) printed router markers by
iteration of 56,944, 9,563, 6,650, 2,413, 1,830, 1,390, 1,168, 1,036,
899, 809 and 588, against 38,672, 7,953, 6,756, 123, 50 for r30c, where
every wire was new: the held clock wires slow the router's cleanup.
A trial of the route step's start on r31d's ``step0_grt.odb``, with a
search of the kept clock wires against the cells that differ from the
released DEF (a trial script, not kept in the flow), found that
706 of the 743 kept clock nets have a wire on M1 to M3 within 0.2 um of
one of the 6,666 new, resized or moved cells, since the new and repair
cells lie all over the core: holding only the clock wires that run clear
of changed cells would keep 37 nets, and route the rest again as r30c
did.

r31d's route and mend
^^^^^^^^^^^^^^^^^^^^^

The route ran its 64 iterations in 9,766 s (peak 35.1 GB at twelve
threads). Markers by iteration after the eleventh: 496, 346, 226, 160,
78, 71, 98, 44, 44, 44, 22, 22, 21, 21, 41, 13, 13, 12 (four times), 11,
6 (seven times), 48, and 7 for the last 15 iterations. It printed::

    FIGURE eco_func_clock_nets_kept_wires 743
    FIGURE eco_func_unguided_nets 46
    FIGURE eco_func_route_seconds 9766
    FIGURE eco_func_router_violations 7
    FIGURE eco_func_unrouted_nets 0

and wrote ``step0_patch_failed.odb``. The mend made the three signal
nets named in the seven markers anew (``axi_awaddr[34]``,
``axi_awaddr[39]`` and the mem_clk root net ``clknet_0_mem_clock``) and
stopped three minutes into its first pass with DRT-1231: the pin
``u_mesh_ctrl.u_req_decode.rd_hold_index[40]_reg/SE``, on a net that the
mend did not touch, had no access point. The released timing ECO meets
this case by routing that pin's net again in a second session (exit code
3); the mend step has no such retry yet. So r31d left no routed ECO
database: there is no extraction, no timing on extracted wires, no clock
figure and no timing step on it.

What the runs show
------------------

- Read with the mark crossing's bound, with the new scan enables
  buffered and with fanout trees for the new loads, the patch step closes
  on global-route wires to -5.4 ps of setup (one endpoint) and +14.0 ps
  of hold at FF, with no slew violation (r31d). The mark multiplexer is no
  longer the worst path there.
- Holding the released clock wires slows the detailed route from 58
  minutes (r30c, every wire new) to 163 minutes, and it ends with 7
  markers; 706 of the 743 held clock nets run within 0.2 um of a changed
  cell on M1 to M3. The global router also gives those nets no route, so
  the repairs on global-route wires did not see their wires.
- The mend needs the DRT-1231 retry of the released timing ECO.
- Not run: the timing steps, GDS, the except list, any sign-off run of
  ``signoff/snb_eco.toml``, own checks and views on an ECO database, and
  ``make signoff`` from a clean checkout with the ECO stage as it now
  stands. The cells added on global-route wires are 6,326 and the cells
  removed 943, against the goals of at most 7,000 and 2,000 set during
  r31.
