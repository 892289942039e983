r32 Functional ECO of release 1.2, the mend and the timing steps
==================================================================

Run r32 starts from run r31d's routed database with its seven router
markers (``build/snb/eco_func/step0_patch_failed.odb``, the released
database and patch list of run r30, the patch step of commit 4a9c668).
It runs the mend step (``flow/snb/eco_func_mend.tcl``) with the DRT-1231
retry of commit cae5fdc, and then the ECO's timing steps
(``flow/snb/eco.tcl``, high:SS, high:FF, shift:FF). Each mend session ran
at twelve threads (``openroad -threads 12``, ``ROUTE_THREADS=12``), each
timing step at eight (``make ... eco-func ROUTE_THREADS=8``, with ``-o``
on the released database, the patch list, ``step0_grt.odb`` and
``step0_patch.odb`` so that make keeps r31d's steps as they are). The mend
sessions were run by a shell loop with the same environment and exit-code
handling as the recipe in ``flow/eco.mk``, since the make target would
first have routed ``step0_grt.odb`` again. This record holds what the
runs printed up to the moment it was written; what did not run is listed
at the end.

r32a: the mend of r31d's markers
--------------------------------

Session 1 made the three signal nets of r31d's seven markers anew
(``axi_awaddr[34]``, ``axi_awaddr[39]``, ``clknet_0_mem_clock``) and was
stopped in its first pass, as in r31d's mend, by DRT-1231 on
``u_mesh_ctrl.u_req_decode.rd_hold_index[40]_reg/SE``. It now listed that
pin's net (``net9038``, a scan-enable branch) in its again file and ended
with exit code 3 after 560 s.

Session 2 made the four nets anew and routed them: markers by pass 113,
74, 46, then 46 for the five remaining passes (1,326 s, peak 33 GB). All
46 were Metal Spacing markers on M1 and M2 between the kept wires of 14
clock nets (``clknet_1_0_0_mem_clock``, the SRAM tap nets
``mesh_sram_clock5838``, ``mem_sram_clock5854``, ``mem_sram_clock5859``
and others, ``clknet_0_mesh_clock``) and supply shapes, tap cells or other
clock wires. The router does not rip up a wire that has no guide, so no
pass could clear them. The session wrote its database in place of its
input and ended with exit code 4. The mend then learnt to leave supply
nets named in a marker as they are, and to run again on its own marker
report.

r32b: the mend of r32a's markers
--------------------------------

Session 3 made the 14 clock nets anew and was stopped by DRT-1231 on the
same scan-enable pin (583 s): the loop had emptied the again file after
session 2, and the pin again had no access point in a session that did
not make its net anew. The recipe in ``flow/eco.mk`` now keeps the again
file over the rounds. Session 4 made 15 nets anew (the 14 and
``net9038``) and routed them: markers by pass 172, 71, 30, 14, 9, then 1
for three passes (1,252 s). The last marker was an M2 spacing between
mesh_clk root net ``clknet_0_mesh_clock``, one of the 15 made anew, and
VDD.
Session 5 made that net anew and routed it to no marker (486 s), then
finished the step (fill, supplies, DEF, netlists, extraction) and printed,
with SS and FF loaded in high mode on extracted wires::

    FIGURE eco_func_router_violations 0
    FIGURE eco_func_unrouted_nets 0
    FIGURE unconnected_supply_pins 0
    FIGURE eco_func_setup_wns_after_ps -221.3
    FIGURE eco_func_setup_tns_after_ps -13390.5
    FIGURE eco_func_hold_wns_after_ps -6.9
    FIGURE eco_func_hold_violations_after 17
    FIGURE eco_func_slew_violations_after 6
    FIGURE eco_func_seconds 676

The global router disabled the non-default rule of ``clknet_0_mem_clock``
when it was made anew ("Disabled NDR (to reduce congestion)", GRT-0273).

What the extracted wires showed
-------------------------------

A probe of ``step0_patch.odb`` with SS alone loaded (``report_checks``,
high mode with the mark crossing's bound) gave 447 setup endpoints below
zero and no hold miss at SS:

- The mark crossing's bound: ``u_wbuf.mark_read[0]`` -221.3 ps, ``[3]``
  -161.7, ``[1]`` -76.8, ``[2]`` -73.3. The worst path runs from
  ``u_wbuf.mark_store[52]_reg`` through three wire buffers and eight
  gates of the mark multiplexer, two of them (an AND3x1 at 19.3 fF and an
  OA21x2 at 31.7 fF) with slews of 251 and 216 ps.
- mesh_clk: the TXDAT flit registers, ``chi_txdat_flit[160]`` at
  -123.0 ps, from ``u_rbuf.held_mismatch[25]_reg`` (an SDFHx1 at 15.1 fF,
  192 ps of slew) through twelve patch cells.
- mem_clk: ``mark_read[0]`` -54.1 ps, ``h1_match`` -9.3 ps and a few
  write-data slots by up to -5 ps.

On global-route wires the same step had read -5.4 ps (r31d); the
extracted wires of the long patch-cell nets are slower than their
global-route estimate.

r32c: the timing steps
----------------------

Step 1 (high mode at SS, ``eco.tcl`` with the mark crossing's bound)
trimmed one SRAM clock tap (``mesh_sram_tap5847``, BUFx4 SL to L, the
``u_mesh_ctrl.u_rhdr_lo`` read clock from 217.4 to 232.1 ps, which set
the mesh domain's skew at 80.8 ps on the probe below) and repaired the
extracted design in about two minutes::

    FIGURE eco_setup_wns_before_ps -221.3
    FIGURE eco_hold_wns_before_ps 20.6
    FIGURE eco_slew_violations_before 6
    FIGURE eco_trim_swaps 1
    FIGURE eco_setup_wns_repaired_ps 10.1
    FIGURE eco_setup_tns_repaired_ps 0.0
    FIGURE eco_slew_violations_repaired 0
    FIGURE eco_new_cells 45
    FIGURE eco_resized_cells 320
    FIGURE eco_changed_nets 516

Its route is the slow part. Attempt 1 (eight threads): markers by pass
4,551, 3,227, 747, 373, 296, 228, 209, 190, 165, 158, 147, 137, 130, 104,
99, in 2,710 s; 53 nets with markers and no guide went to the reroute
file (exit code 3). The first pass alone took 18 minutes, since it sweeps
the whole die. Attempt 2 was killed by the kernel for want of memory
(see r33 below) and run again at twelve threads: 4,957, 3,478, 976, 534,
373, 306, 258, 187, 140, 121, 96, 68, 68, 68, 43, in 4,197 s (its first
pass took 33 minutes at twelve threads against 18 at eight), and 18
more nets went to the reroute file. Attempt 3, at eight threads:
5,270, 3,868, 1,186, 690, 509, 344, 269, 234, 197, 171, 144, 143, 136,
114, 109, in 3,718 s, and 48 more nets to the reroute file (119 in all).
That was the recipe's last attempt, so step 1 failed and steps 2 and 3
(high at FF, shift at FF) did not run.

Attempt 3's 109 markers are 40 shorts, 36 end-of-line keep-outs, 14 cut
spacings, 10 end-of-line spacings and 9 metal spacings, on M2 (41), M3
and M4 (23 each) and above. They lie on the patch's own nets
(``eco_n71739`` 13, ``eco_fanout_net8`` 12, ``eco_n72065`` 9, other
fanout-tree and patch nets) and 104 of them in one area of about 40 by
40 um (x 40 to 80 um, y 100 to 140 um), where the router could not clear
them in three attempts: the markers moved between the same nets from one
attempt to the next (99, 43, 109) instead of going away. The cause to
look at next is the routing demand of the patch logic in that area (its
placement density and the global route's congestion there), not the
router's schedule.

A clock probe of ``step0_patch.odb`` before the steps
(``scripts/clock_report.tcl``, high mode) gave mesh_clk skew 80.8 ps at
SS (over the 80 ps limit; the latest sinks are new mark registers,
``u_wbuf.mark_store[238]`` and ``[228]`` at 298.2 ps on
``clkbuf_leaf_71_mesh_clock``, and the earliest the trimmed SRAM read
clock at 217.4 ps) and 63.0 ps at FF, mem_clk 68.6 ps at SS and 68.2 ps at
FF; insertion 298.2 and 302.2 ps at SS against 350 and 400 ps. The trim
of step 1 moves the earliest mesh pin to the next SRAM pin at 221.8 ps,
which would leave 76.4 ps if the registers' arrivals stay as they are;
that was not measured on a database after the step. Probes of
``step0_patch.odb`` in the other modes: shift at FF, hold -6.9 ps at 17
endpoints, no setup miss; low at SS, setup -221.3 ps at 438 endpoints
(the mark crossing's bound, as in high mode), hold +20.6 ps.

r33: a clean clone, stopped at its detailed route
-------------------------------------------------

``make SYNTH_THREADS=4 FLOW_THREADS=6 ROUTE_THREADS=12 SIGNOFF_JOBS=10
signoff`` was started in a clean clone of commit cae5fdc with an empty
build folder and an empty HOME, beside r32c, to measure a full build of
both configurations. On this machine it took about 2 minutes for
synthesis, 1 for the floorplan, 8 for placement, 9 for the clock trees
(``clock_high_seconds`` 336) and 22 for the global route
(``global_route_seconds`` 1,299). A script then held its detailed route
(SIGSTOP) while r32c's step routed, so that the two would not run out of
memory together. A stopped process keeps its memory: the held route
already had about 20 GB, r32c's step grew to 25 GB, and the kernel
killed r32c's step (attempt 2 above). The clean run was stopped there and
r32c went on alone. Its build up to ``grt.odb`` stays on this machine; it
is not a record of a full build.

What the runs show
------------------

- The mend with the DRT-1231 retry turns r31d's routed database into a
  routed ECO database with no marker in five sessions (about 70 minutes
  of routing). Its held clock wires left 46 spacing markers that only a
  new route of those clock nets could clear.
- On extracted wires the patch step's database misses setup by up to
  221.3 ps on the mark crossing's bound and 123.0 ps on mesh_clk, against
  -5.4 ps on global-route wires; the first timing step repairs that to
  +10.1 ps before its route.
- The first timing step's route did not converge in the recipe's three
  attempts (45 to 70 minutes each; 99, 43 and 109 markers), all of them
  crowded around the patch logic in one 40 um square. With the patch step's route (163 minutes in r31d), the
  mend and three timing steps, the ECO stage alone takes more than six
  hours, so ``make signoff`` of both configurations from a clean checkout
  does not fit in one session as the flow stands.
- Two detailed routes of this design do not fit in 47 GB together, and
  holding one with SIGSTOP does not free its memory.
