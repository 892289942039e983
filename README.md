# Buttercup-SNB (`snb`)

`snb` is a CHI subordinate node (SN-F) that bridges one mesh cross-point to the
256-bit AXI4 manager port of a 32-bit LPDDR5X controller. The SoC carries 16
identical instances. It is one flat ASAP7 block with 16 two-port register-file
SRAMs, two asynchronous domains (`mesh_clk` at 1 GHz and `mem_clk` at 1,066 or
800 MHz through a glitch-free mux) and three modes (`high`, `low`, `shift`) on
one database. The specification is in [doc/spec.rst](doc/spec.rst), the ports,
flits, registers and ordering rules in [doc/interface.rst](doc/interface.rst),
the conditions on the neighbours in [doc/integration.rst](doc/integration.rst),
and the hand-off views in [doc/views.rst](doc/views.rst).

![snb after routing](doc/images/snb_route.png)

The picture shows the L of 263.52 by 131.76 um after the detailed route
and the ECO stage of run r34 (commit 91bbf19, fill left out).
The read buffers form a row in the west body, the read-header and
request-FIFO macros sit at the inner corner and the write buffers run along
the east arm. The CHI pins are on
the north edge and the AXI pins on the notch.

## 1 Status

snb is not signed off. Release 1.3 is the hand-off: the database of run
r34, built from commit 91bbf19 in one make from an empty build folder.
Its sign-off run gives **SIGNOFF OPEN** (27 checks passed, six not
applicable), and the one open item is the goal
`bench_write_cycles_per_line_b63` (2.610 against 2.0), which stands in
`signoff/pending`. The own checks give 5 passed and 1 failed, `clk_mux`
(468.4 ps against 469 ps). Both misses are in section 7.

Release 1.3 carries three mends of the write buffer that release 1.2
lacks. An injection set in the cycle after the flit that took the previous
one is kept (interface specification, section 6), a DataCheck error in a
byte whose BE is 0 poisons its word (section 4.5), and a poisoned word
keeps its poison through a two-bit upset (section 5.4, specification
section 4.6). The testbench run `errors` checks all three, and each new
test fails on the RTL with its own fault put back.

The functional ECO that was to carry the poison mark into the database of
release 1.2 (`eco/README.rst`, runs r29 to r32) is outside the build and
CI. Its scripts and patch run at commit 5936467.

The figures of release 1.3 come from run r34 (runs/r34_release.rst):
`make SYNTH_THREADS=4 FLOW_THREADS=6 ROUTE_THREADS=12 THREADS=6
build/snb/final/snb.gds` from an empty build, 3 hours 3 minutes to the
GDS. The GDS was then written again after a fix of `scripts/gds.py`
(commit a374711), and `signoff run signoff/snb.toml --record -j 9` and
`make own THREADS=4` ran side by side on it. Run r35
(runs/r35_make_signoff.rst) then ran `make ... signoff` as one command in a
clean clone of commit a28674c with an empty build folder, 3 hours 58
minutes in all. Its final DEF and netlists are byte for byte those of r34,
and its sign-off report gives the same figures, so every figure credited to
r34 below holds for r35 too. The lock check reported itself not applicable
in that clone, because the command found no reference copy of the locked
limits beside it. The testbench changes after a28674c (commits 7c532f7 and
cdf4ec3) were run with the bench, coverage and mutant checks alone (18 of
18, 99.82% and 99.80%, 28 of 30 and 19 of 20), not in a full sign-off run.
Release 1.2 (commit d1806a0, run r27) and the releases before it stay in
the records.

## 2 Targets and results

The targets and the results of release 1.3 are listed below. Every figure
comes from run r34 (commit 91bbf19) unless the run column names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off run, all checks | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed, goals open on `bench_write_cycles_per_line_b63` | r34 |
| Testbench, 12 runs | all pass | 12 of 12 pass (18 items) | r34 |
| Read throughput (workload, B 40, R 60) | <= 2.0 cycles per line | 2.000 | r34, bench `workload` |
| Write throughput (workload) | <= 2.0 cycles per line | 1.999 | r34, bench `workload` |
| Write throughput at a 63-cycle tracker hold | <= 2.0 cycles per line | 2.000 at a hold of 63.67 cycles (AXI B latency 40), met with no margin | r34, bench `write_hold63` |
| Write throughput at AXI B latency 63 | <= 2.0 cycles per line | **2.610, not met** | r34, bench `write_hold63` |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | r34 |
| Coverage, lines / branches | 90% / 90% | 99.82% / 99.80% | r34 |
| One-cycle match and allocate | 1 `mesh_clk` cycle | assertion holds in every run | RTL assertion |
| Completion to first data flit | <= 5 `mesh_clk` cycles | 4 cycles, assertion holds | RTL assertion |
| Gate-level runs, synthesized and routed netlists | all pass | 24 of 24 | r34 |
| Routed netlist against the RTL (sign-off rtl, equiv) | pass | pass; 384 of 48,661 compare points of the RTL check (data inputs of the write-buffer macros) rest on 64 random runs of 20,000 cycles, not on a proof, and scan is held off | r34, r35 |
| Die outline | 263.52 by 131.76 um (34,722 um2) | 263.52 by 131.76 um, 34,721 um2 | r34 |
| Starting utilization | 52% | 61.7% of the L after routing and fill | r34 |
| Placed instances | about 48,000 planned | 90,461 cells after repair (82,409 synthesized) | r34 |
| Setup at SS, all modes | met | +19.3 ps in high, +19.9 ps in low; +544.1 ps in shift | r34 |
| Hold at SS, TT and FF, all modes | met | +9.7 ps in high and low at FF; +3.7 ps in shift at FF | r34 |
| Recovery and removal | met | recovery +579.0 ps in high and low at SS (`mesh_rst_n` to its first synchronizer stage), +6,944.9 ps in shift; removal, timed in shift only, +33.9 ps at FF (`mem_rst_n`) | r34 |
| Slew, capacitance, fanout, port buffers | <= 320 ps at every corner; a buffer at every port | worst slew 285.7 ps at SS (246.1 at FF); worst load 17.45 fF at FF against 23.04 fF; fanout reports empty (no limit in the SDC or the INVBUF Liberty); a buffer at every port (sign-off electrical check, 19 of 19) | r34 |
| Clock insertion, `mesh_clk` / `mem_clk` | <= 350 / 400 ps | 272.3 / 296.9 ps at SS | r34 |
| Skew per domain, SRAM pins included | <= 80 ps | 67.8 ps on `mesh_clk`, 73.1 ps on `mem_clk` (at SS) | r34 |
| Mux narrowest pulse / switch time | >= 469 ps / <= 7.5 ns | **468.4 ps at SS, open**; 469.0 ps at FF / 4.99 ns | r34 |
| No unknown control output after reset | none | none (18 passed) | r34, `tests/xprop` |
| Scan shift through 16 chains | all pass | 16 chains, longest 1,004 flops | r34 |
| SLVT share | <= 25% | 1.34% | r34 |
| Global route overflow | 0 | 0 | r34 |
| Detailed route markers | 0 | 0 (2,836 s); ECO routes 0 | r34 |
| DRC | no class beyond a stock block's | pass | r34 |
| LVS, routing shorts and opens | clean | pass | r34 |
| Static IR drop per rail | <= 3% | 2.57% at TT | r34 |
| Power, workload in high mode at TT | none | 189.8 mW (section 5) | r34 |
| `make signoff` from a clean checkout | well inside one session | 3 hours 58 minutes in one command from a clean clone of a28674c with an empty build: 3 hours 11 minutes to the GDS, 34 minutes for the sign-off run at `-j 9`, 13 minutes for the own checks | r35 |
| CI from an empty build | 20 minutes | 19 minutes (1,157 s, 7 of 7 passed) for commit d304f6c in a clean clone with an empty HOME, partly beside the views of r35 | commit d304f6c |

## 3 Clock trees

Clock insertion and skew of the database in each mode, SRAM clock pins
included, are given below (own check `clock_tree`, run r34). The limits
are 350 ps of insertion on `mesh_clk`, 400 ps on `mem_clk` and 80 ps of
skew in each domain. In shift both domains run on `scan_clk`, which has no
insertion limit.

| Mode | Corner | `mesh_clk` insertion / skew (ps) | `mem_clk` insertion / skew (ps) |
|---|---|---|---|
| high | SS | 272.3 / 67.8 | 296.9 / 73.1 |
| high | FF | 188.8 / 51.3 | 202.6 / 65.2 |
| low | SS | 272.3 / 67.8 | 291.7 / 73.1 |
| low | FF | 188.8 / 51.3 | 200.2 / 65.2 |
| shift | SS | 344.3 / 67.8 | 318.7 / 73.1 |
| shift | FF | 245.5 / 51.3 | 230.1 / 65.2 |

The SRAM clock taps are sized on global-route wires, and the SS step of
high mode in the ECO stage trims on the extracted wires any tap whose pin
lies more than 78 ps before the latest register (runs/r26_tap_trim_trial.rst).
In r34 the global-route sizing left the memory-side read clock of write
buffer 4 96.9 ps early (estimate), and the trim took its tap from
BUFx16f SLVT to BUFx4 LVT (184.4 to 221.7 ps). Sign-off's clocks check
passes in every mode and corner.

## 4 Clock mux

The clock mux netlist simulation (`tests/clk_mux/run.sh`, own check
`clk_mux`) cuts the mux from the database with its SPEF and switches set
points both ways at 25 phase offsets and 8 select points in each
direction, with resets at swept phases. Its results on r34 are listed
below; the bar is 469 ps and 7.5 ns.

| Corner | Narrowest pulse (ps) | `mem_pll_a` high / low (ps) | Duty-cycle distortion, `mem_pll_a` / `mem_pll_b` (ps) | Longest switch (ns) |
|---|---|---|---|---|
| SS | **468.4** | 469.6 / 468.4 | 1.1 / 3.0 | 4.99 |
| FF | 469.0 | 469.0 / 469.0 | see `build/snb/own/clk_mux.log` | see log |

The narrowest pulse is the low phase of `mem_pll_a` in steady state; no
switch makes a narrower one.

## 5 Power

Sign-off's power check runs the sustained workload (`+test=workload`) on
the routed netlist with extracted parasitics, in high mode at TT, with
`mesh_clk` at 1 ns and `mem_pll_a` at 0.938 ns, over 4,290.7 ns, with
all pins annotated. The block draws 189.8 mW (r34), split as listed
below.

| Part | Power (mW) |
|---|---|
| Register files, Liberty views and the power model of 3 mW per macro (16 macros) | 138.7 |
| Registers | 21.7 |
| Clock network | 15.7 |
| Combinational cells | 13.8 |
| Total (internal 122.7, switching 16.9, leakage 2.2, model 48.0) | 189.8 |

The register-file figures are estimates. The locked configuration adds the
3 mW power model of each macro to what its Liberty view gives, so each
register file counts about 8.6 mW. Without the Liberty share the block
would draw about 98 mW. The static drop of section 2 is taken at this
power, so it is pessimistic by the same share.

## 6 RTL freeze

The RTL is frozen at commit c10253c (the clock mux's NAND gating). A later
change to `rtl/` needs a reason from a report, a review or a failing test,
named in its commit message. Changes since the freeze:

| Commit | Change | Reason |
|---|---|---|
| 7dd505e | The five AXI handshake outputs pass an AND gate with the synchronized memory reset | sign-off gatesim, run r16: every gate-level run of the synthesized netlist failed at power-up with `axi_arvalid` high at the second memory edge of the first memory reset |
| 1030cf1 | The request scheduler's 1-bit fast-queue array `fq_two` is declared packed; no function changes | sign-off rtl on the floorplan of the register-true netlist: `fail registers: 5 of 15212 registers' next states differ from the RTL: u_mesh_ctrl.u_req_sched.fq_two[0]` and three more and `s1_two`. An unpacked 1-bit array flattens with element 0 at the top bit, so flop `fq_two[0]` holds element 3 and the comparison paired the wrong elements |
| bf95452 | The clock mux's merge gate goes from NAND2x1 to NAND2x2 (cell choice only) | OpenSTA on the r18 routed wires with the new BUFx2 SLVT port buffer on `mem_pll_a`: fall minus rise at the mux output -0.38 ps at SS (-0.29 ps at FF) with NAND2x1, against -0.06 ps (-0.31 ps) with NAND2x2. On the r19 routed wires NAND2x2 reads +0.46 / -0.10 ps against +0.23 / -0.03 ps for NAND2x1, so the change does not hold up there; the worst case over both sets of wires and the estimates is 0.46 ps against 0.38 ps, and NAND2x1 is the better choice for the next change |
| 33c068a | UE_COUNT adds each W beat that holds an uncorrectable word: the write tracker counts 0 to 2 such beats, the write response FIFO carries the count (9 bits an entry) and the Comp adds it | testbench, run `errors` with the two-beat case of interface section 6: `ERROR: TXDAT flit 0 for #254 error registers after two-bit upsets in both beats` (UE_COUNT 1 against 2, 41 errors in the run) |

## 7 Open items

The first two items stand in `signoff/pending` with their figures. The
others are weaknesses that no check fails on. The register-file power of
section 5 is not a miss: the locked power table is stricter than the
requirement, the drop passes under it, and the drop and power figures are
pessimistic by the 3 mW a register file that it adds.

- The clock mux's narrowest output pulse is 468.4 ps at SS with the routed
  delays of r34 (469.0 ps at FF), against 469 ps, with no glitch in 400
  switches at swept phases. It is the low phase of `mem_pll_a` in steady
  state. The bar is the half period of `mem_pll_a` itself. The high and
  low phases add up to the period, so both reach half of it only when the
  rise and fall delays of the path are equal: any difference between them
  misses the bar in one phase by that difference.
  Three attempts are recorded: AND and OR gates (5 to 16 ps), NAND gating
  (r17, r18), and drive strengths chosen from each PLL pin to the output
  with a port buffer (commit bf95452), which leave 0.5 to 1.8 ps of
  distortion that moves with the wires by as much.
- The write rate at an AXI B latency of 63 cycles misses the requirement:
  2.610 cycles per line against 2.0 (goal
  `bench_write_cycles_per_line_b63`, testbench run `write_hold63`, first
  stream). Under full write load all 32 write trackers are busy, so a line
  takes the tracker hold over 32, and at that latency a write holds its
  tracker 83.3 cycles. Full rate there needs more DBIDs than trackers, an
  interface change that is not built (specification section 8.2).
- The `mem_clk` skew meets 80 ps with 6.9 ps to spare at SS (73.1 ps in
  r34), after the ECO trim of one SRAM tap that the global-route sizing
  had left 96.9 ps early. The tap sizing's estimate for that tap (36.0 ps
  of lead) was far from what it gave, and the cause is not known.
- The write rate at a 63-cycle tracker hold is met with no margin. Under
  full load every tracker is busy, so the hold reads 32 times the cycles
  per line: 2.000 at AXI B latency 40 (hold 63.67), 2.002 at 41 when its
  stream runs alone. At 800 MHz the AXI W channel limits writes to 2.5
  `mesh_clk` cycles per line at any B latency.
- The counting of DataCheck errors on flits that never reach memory
  (window writes, refused window writes, writes with CMO and atomics) is
  checked only once the testbench is idle. The interface specification
  bounds when a count lands by the flit or Comp that carries the error, so
  it gives no bound for dropped data, whose CompDBIDResp goes before the
  flit. It also leaves open which comes first when one window flit both
  clears DCHK_COUNT or ERR_STATUS[0] and carries a DataCheck error. The
  reference model leaves those fields unknown in that case, and no test
  sends such a flit.
- The interface specification does not say what an uncorrectable upset
  injected into a flit that never goes out on W (a window write or dropped
  data) does to UE_COUNT, ERR_STATUS[3] or the RespErr of a window write's
  Comp. The reference model leaves those unknown after such a flit, so the
  testbench checks only that the injection is taken and that the next
  memory write leaves clean. The RTL counts nothing there and sends Comp
  with OK, which no check compares.
- The reference model hands an armed write-buffer injection to flits in
  RXREQ order, while the specification takes RXDAT order, so the tests keep
  data flits in request order while an injection is armed, and random
  traffic never runs with one armed. A 1-bit injection left for the wrong
  flit would be corrected without trace, so the 1-bit cases rest on the
  ECC_INJECT read-back alone. The testbench cancels both flits of a write
  or neither, so a write with one WriteDataCancel and one data flit is not
  sent.
- The mutant draw passes at its bar (28 of 30, control 19 of 20). The two
  survivors of all modules cannot be seen at the ports: the write-header
  read enable (a read that no output uses) and the run term of the
  write-response push (visible only with a B that breaks AXI). The control
  draw's survivor is the read-buffer read enable of the read return stuck
  at 1. The read return sends the read data only in the stage after a
  launch from the read buffer, which reads with or without the mutant, and
  the port register of `chi_txdat_flit` loads only when a flit is sent, so
  the extra reads reach no port. The command's set-aside analysis did not
  decide it, and no proof of this was run here.
- Hold margins are thin. The worst hold is +3.7 ps in shift at FF and
  +9.7 ps in high and low at FF (r34). The sign-off
  command's notes (`signoff help closing`) report hold inside an ASAP7
  block 4 to 6 ps worse in flat timing at its top than alone.
- The ECO steps route clock nets again besides their own (20 in the SS
  step of high mode and 11 in the hold step of shift mode on r34: the
  roots, the first levels of each tree and some SRAM taps). Their effect
  is inside the r34 figures.
- The incremental global route gives no guide to a net that keeps its pins
  (runs/r26_tap_trim_trial.rst), and to an occasional changed one (r25 and r27).
  The ECO stage makes such nets anew, which routed every case seen, but
  the cause inside the router is not known.
- The register-file power counts each macro twice over: its Liberty view
  gives about 5.6 mW on the workload, and the locked configuration adds
  the 3 mW of the power model to it (section 5), where the requirement
  takes each SRAM as 3 mW. The drop passes with this pessimism, and the
  limit is kept as locked.
- The `reset_mem` and `same_line` runs no longer stall on a folded-tag
  collision: the memory model lets R go while a write waits on a shared
  tag (2,000 of 2,000 and 1,000 of 1,000 seeds pass). Sign-off runs one
  seed of each.

## 8 Hand-off views

`make views` builds the views of `build/snb/final` into `build/snb/views`
and reads each back with the tool that will use it; none is committed.
`VIEWS_FROM` names another finished database folder and `VIEWS_DIR` another
output folder. Each OpenROAD session takes `VIEWS_THREADS` threads (2 by
default), so `make -j2 VIEWS_THREADS=1 views` runs two sessions at a time on
two threads. From an empty output folder this took 573 s for the database
of r35 (commit cdf4ec3). The views are described in doc/views.rst.

The integration SDC of each mode and corner is written in an OpenROAD
session of its own, with only that corner's Liberty and `snb.spef` loaded,
so the latency of each `CLOCK_outside` virtual clock is that corner's alone.
With both corners loaded, the timer mixed the corners in the source latency
of the generated `mem_clk` (doc/views.rst, section 7.2). The SS session of
each mode also writes the inner constraints that the timing model needs.
While the mode SDC and the files that it sources are read, every constraint
command is counted by name. When `write_sdc` writes no command of a name
that was called, the session stops with the file and line of the first call,
so a constraint cannot be dropped from the integration SDC unseen.

On the database of r35, which is r34's, every read-back passed, as listed
below. The views of r35 (commit cdf4ec3) and those of r34 are the same
files where compared (the high-mode SS Liberty and SDC, and the abstract).

| View | Read back by | Result on r35 |
|---|---|---|
| `snb.gds`, with fill | KLayout | 378,871 instances, each at its place and orientation (282,923 of them fill), 16 register files without layout (the kit has no GDS for them) |
| `snb.lef`, the L with pins and obstructions per layer | OpenROAD, with the netlists | 1,856 pins, ports match the netlist |
| `snb.v`, `snb_pg.v` | OpenROAD (read_lef, read_verilog, link) | instance counts match the database |
| `snb.spef` (one extraction rule set serves SS, TT and FF) | OpenROAD, in every model session | every driver with a load annotated |
| `snb_MODE_CORNER.lib` and `_min.lib`, high, low and shift at SS and FF | OpenSTA timing a wrapper that instantiates snb (`tests/cases/snb_wrapper.v`) | 3,472 port slacks (3,476 in shift) within 0.01 ps of the routed design |
| `snb_MODE_CORNER.sdc` | The writing session, then OpenSTA with the Liberty | read with no warning |
| `snb.pins`, the pin order along the six edges | OpenROAD, against the LEF | every pin found on its edge |

Not read back or not modelled: DRC and LVS of the views (sign-off runs them
on the same GDS), antenna figures in the abstract, the asynchronous inputs'
800 ps bound (the model cannot leave out clock latency), input transitions
other than the model's 20 ps and output loads other than 5 fF. A tool that
reads `snb_MODE_CORNER.lib` without its `_min` library times hold at the
outputs with the latest arrivals. The model session and the read-back read
the same integration SDC, so the slack comparison cannot show a wrong
latency in it. The SDC check goes by command name, so a lost call of a
command that is written for its other calls passes unseen, and so does an
option or value that `write_sdc` leaves out.

## 9 Building and testing

The test command is `make ci`, which `.ci/run` calls after it installs
Icarus Verilog, make and Python 3 from Debian where they are missing. It
runs the function checks of the sign-off command (lock, design, bench,
coverage, mutants), the SEC-DED unit test and the clock mux netlist
simulation beside the flow through global placement and scan stitching
(`make gpl`). It then runs the floorplan and scan check and the early
sign-off run on that database side by side, and ends with a line
`ci: N passed, N failed in M minutes`. On commit 33f3f1e, from an empty
build and with an empty HOME, `.ci/run` passed all seven steps in 18
minutes (1,047 s) beside the placement and clock trees of release run r23:
synthesis and global placement took 947 s of it, the function checks 163 s
and the early sign-off run 100 s. On commit ae8623d, beside a global
route on the machine before, the same steps took 40 minutes. The CI
service passed it on commit 1ff5f90 in 871 s, and `.ci/run` from a clean
clone of 9884d71 with an empty HOME passed all seven steps in 1,110 s on
this machine (global placement 1,000 s of it). From a clean clone of
d1806a0 with an empty HOME it passed all seven steps in 1,466 s, beside
the `--release` run of r27 at `-j 7` (global placement 1,339 s of it).

The targets are listed below. `make` alone runs `make place`.

| Target | What it does |
|---|---|
| `make synth` | Yosys synthesis at SS into `build/snb/synth/snb.v` |
| `make floorplan` | L floorplan, SRAMs, pins, taps and power grid |
| `make drop` | Early static drop estimate on the floorplan |
| `make gpl` | Scan swap, global placement, stitching and legalization into `build/snb/gpl.odb`, the database that CI checks |
| `make place` | Scan swap, placement, stitching, repair, reports in high and low |
| `make check` | Floorplan, pin, macro, supply-contact and scan rules on `build/snb/gpl.odb`, which is built first when it is missing (`CHECK_DB=build/snb/place.odb` for the full placement) |
| `make image` | Picture of the placed design, `build/snb/place.png`, drawn by KLayout from the DEF |
| `make power-sources` | Bump feed points from the floorplan into `signoff/snb_power.toml`, which is committed |
| `make bench` | `signoff run signoff/snb.toml --only lock,design,bench,coverage,mutants` into `build/signoff_bench`; the lock check reads N/A in a checkout that has no locked limits beside it |
| `make early` | `signoff run signoff/snb.toml --early` on the database of `make check`, into `build/signoff_early` |
| `make model` | Both Murphi models (Rumur, installed with apt-get when it is missing, which needs root), logs in `build/murphi`; not part of CI |
| `make unit`, `make clk-mux` | SEC-DED unit test (`build/unit/secded.log`) and clock mux simulation of `rtl/snb_clk_mux.sv` synthesized to cells, without delays (`build/clk_mux/sim.log`) |
| `make cts`, `make grt`, `make route`, `make finish` | Clock trees and repair in each mode, global route with repair, detailed route, then fill and the database, DEF, netlists and SPEF of the routed design in `build/snb/finish` |
| `make final` (or `make eco`), `make gds` | Timing ECO steps on the routed database (`ECO_STEPS`, by default `high:SS high:FF shift:FF`: slew in every step, setup and the SRAM clock tap trim with SS loaded in a functional mode, hold with FF alone), whose last step gives `build/snb/final`, then its GDS |
| `make views` | Hand-off views from `build/snb/final` into `build/snb/views`, each read back (doc/views.rst) |
| `make clock_report` | Insertion and skew per domain from the final database, every mode at SS and FF |
| `make signoff` | Builds the block from synthesis to GDS, runs `signoff run signoff/snb.toml --record` into `build/signoff_full`, which writes its figures to `runs/signoff.csv`, then the own checks on `build/snb/final`; fails if either fails |
| `make own` | The own checks alone: scan shift, clock tree report, SLVT share, utilization of the L and clock mux with routed delays on `build/snb/final`, and the four-state reset simulation of the RTL |
| `make clean` | Removes the stage databases (`build/snb/*.odb`), the input lists, the placement outputs, the reports and the logs beside them; the folders `synth/`, `logs/`, `scan/`, `eco/`, `own/`, `finish/`, `final/` and `views/` stay, and the next build runs synthesis again because its input list is gone |

From synthesis to placement a stage reruns when the content of its inputs
changes, since make compares their hashes (`build/snb/*.inputs`). The lists
are compared on a real run only, so `make -n` lists every stage. From the
clock trees on, and for the views, make compares file times. `build/` may be
a link to a folder elsewhere.

The thread count of each stage is set by the variables below.

| Variable | Default | Used by |
|---|---|---|
| `SYNTH_THREADS` | 4 | `make synth` |
| `THREADS` | 8 | `make floorplan`, `drop`, `gpl`, `place`, `check`, `own`, `signoff` (own checks); `make ci` runs `gpl` at 8 whatever it is set to |
| `FLOW_THREADS` | 6 | `make cts`, `grt`, `finish`, `clock_report` |
| `ROUTE_THREADS` | 8 | `make route`, `final` |
| `VIEWS_THREADS` | 2 | each session of `make views` |
| `SIGNOFF_JOBS` | 12 | the sign-off run of `make signoff`; `make bench` and `make early` pass no count, so the command chooses its own |

The views, the own checks and `make clock_report` read what the finished
flow leaves: `snb.odb`, `snb.def`, `snb.v`, `snb_pg.v`, `snb.spef` and
`snb.gds` in `build/snb/final`, and the chain report
`build/snb/scan/chains.txt`, which scan stitching writes in `make gpl` and
`make place`. A `final/` folder that is copied in from another build has no
earlier stages behind it, so `make views` and `make clock_report` would
first run the whole flow from synthesis to rebuild it. Mark the copy as old
to avoid that, for example
`make -o build/snb/final/snb.odb -o build/snb/final/snb.gds views` and
`make -o build/snb/final/snb.odb clock_report`. Views already built stay
as they are under that mark, so remove `build/snb/views` first when the
final folder has changed. In a build that holds every stage, mark the
finish stage instead (`make -o build/snb/finish/snb.odb views`), which
rebuilds the views of a newer final database and nothing else. A
`VIEWS_FROM` folder other than `build/snb/final` is always taken as it
stands, and `make own` never starts the flow.

These steps were followed as written in a clean clone of d1806a0 with the
final folder and chain report of r27 copied in: `make -j2
VIEWS_THREADS=1 -o build/snb/final/snb.odb -o build/snb/final/snb.gds
views` built and read back every view in 503 s, and `make own THREADS=4`
gave the six results of r27 in 690 s, beside the sign-off run and own
checks of r27.
For release 1.0 (919f1d3), in another clean clone, `make unit`,
`make clk-mux`, `make bench` (`SIGNOFF PARTIAL`, 4 passed, lock not
applicable there), `make model`, `make synth`, `make floorplan` and `make
drop` ran as the table above says.

## 10 Own checks

Each check that the project writes for itself was seen to fail once on a bad
input, as listed below. None of them repeats a check of the sign-off
command, except that the floorplan check's supply-contact rule finds on the
placed database the pin shorts that sign-off's routing and lvs checks find
only after routing. `make own` runs the six checks, five on the final
database and the four-state simulation on the RTL, each ending in a line
`own: NAME PASS` or `FAIL` with its figure, and then `own: N passed, N
failed`, and fails if any check fails. On the database of r34 it
gives 5 passed and 1 failed, `clk_mux` (468.4 ps), which is in the open
items. It took about 18 minutes at 4 threads in r34, beside the sign-off run.
`make signoff` runs the same checks after the sign-off command, and
`make ci` runs the unit test, the clock mux simulation and the floorplan and
scan check.

| Check | Command | Bad input that made it fail |
|---|---|---|
| SEC-DED unit test | `make unit` | A poison mark equal to a code column (48 failures) |
| Clock mux netlist simulation | `make clk-mux` | Enable flops on the rising edge (0 ps high pulse) and the cross-feedback removed (3 ps low pulse) |
| Four-state simulation | `tests/xprop/run.sh [RTL_DIR [OUT_DIR]]` | A valid register without its reset (four unknown outputs) |
| Floorplan and scan check | `make check` | A write buffer turned R90 and `axi_arid[0]` moved to the north edge (6 faults); the unfrozen 267.84 by 133.92 um die (4 outline faults); the routed r19 database (11 signal pins touching VSS wires) |
| Scan shift simulation | `tests/scan/scan_shift.sh NETLIST [CHAIN_REPORT]` | A broken chain and a missing file, on a small design |
| Clock tree report | `make clock_report` (`scripts/clock_report.tcl`) | Arrival files with a missing section, an unparsed line and limits exceeded |
| SLVT share, utilization of the L | `scripts/final_checks.tcl` | SLVT limit set below the measured share |
| Clock mux with routed delays | `tests/clk_mux/run.sh DATABASE [SPEF]` | An SDF path or instance that does not match; a 458.8 ps pulse on the placed netlist |
| Murphi models | `make model` | Each rule broken in turn (table in doc/protocol_models.rst) |
| Hand-off views and their read-back | `make views` | A LEF cut to 700,000 bytes and a Liberty file cut to 400,000 bytes (make stops with exit 2); a Liberty file without its fix-up (1,824 port slacks off by more than 1 ps); a mode SDC with a false path from a missing port (`STA-0366`), and one with a `set_clock_gating_check` in `snb_functional.sdc` or `snb_high.sdc` (the SDC session stops with its file and line) |
| Write rate at a 63-cycle hold | bench `write_hold63` | A B latency of 42 under the old count of the hold (62.02 cycles, BENCH FAIL) |
| Row upsets in every word of both data buffers | bench `errors` | The write buffer's word-2 syndrome bit 5 forced to 1 in a scratch copy of the RTL (BENCH FAIL on the W beat's `axi_wuser`; the bench before the row upsets passed it) |
| UE_COUNT of a write with uncorrectable words in both W beats | bench `errors` | The RTL of release 1.0, which counts the write once (UE_COUNT 1 against 2, 41 errors, BENCH FAIL) |
| GDS with every cell in its row | `make gds` (`scripts/gds.py`) | LEF files named relative to the DEF's folder, which KLayout 0.30.12 does not find: `gds: ERROR _078415_ (INVx1_ASAP7_75t_L, FS) is not in its row`, no GDS written |
| Nets of an ECO step without a guide or with router markers | `make final` (`flow/snb/eco.tcl`) | The hold steps on the r23 database (run r26) and on the r25 database, where the incremental global route left a net without a guide: the step stopped with `eco: 1 nets without wire have no guide` before the nets were made anew |

## 11 Tools

The project needs the machine's `signoff` command (the sign-off), whose
`/opt/signoff/sdc.tcl` the mode SDCs source for their port budgets,
OpenROAD, OpenSTA (`sta`) for the read-back of the timing models, Yosys with
`read_slang`, Verilator 5, Icarus Verilog 13, KLayout and a Python 3 with
its `klayout` module (given as `PYTHON_EXE`, `python3` by default), GNU make
4.3 or later for the grouped targets of `flow/views.mk`, the ASAP7 platform
at `$FLOW_HOME/platforms/asap7`, and Rumur (Debian package `rumur`) for
`make model`, which installs it with apt-get when it is missing. The machine
has OpenROAD 26Q2, OpenSTA 3.1.0, Yosys 0.69, Verilator 5.046, Icarus
Verilog 13.0, KLayout 0.30.8 and GNU make 4.4.1. Only a SIGNOFF PASS of
`signoff run signoff/snb.toml` signs the block off.

## 12 Layout of the repository

The files are arranged as listed below.

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `design.json` | Top module, RTL and testbench files, clocks and resets, read by make, the sign-off command and the four-state simulation |
| `sim/` | Simulation models of the three register files; with `SNB_UPSET` defined the data buffer models take row upsets armed by the testbench (`sim/snb_upset_pkg.svh`) |
| `tb/`, `model/` | Top-level testbench and its reference model; `model/murphi/` holds the protocol models |
| `tests/` | Unit test, clock-mux and four-state simulations, scan shift simulation; `tests/cases/` holds the Murphi counterexample cases and the wrapper that the views read-back times |
| `constraints/` | SDC for each mode; high and low source `snb_functional.sdc` |
| `flow/` | Make rules (`*.mk`), synthesis, scan and bump feed point scripts, the Tcl flow library (`flow/lib/`) and the stage and view scripts of snb (`flow/snb/`) |
| `scripts/` | Floorplan and scan check, clock report, SLVT and utilization check and the script that runs the own checks; CI steps, pin order and GDS writer |
| `signoff/` | Sign-off configuration, locked limits, bump feed points, pending list |
| `eco/` | The functional ECO of release 1.2 (poison mark), outside the build and CI; it runs at commit 5936467 |
| `doc/` | Specification, interface, integration notes, hand-off views, review table, protocol models, layout pictures |
| `runs/` | Table of runs and a record of each run that decided something |
| `.ci/run` | CI entry point, which calls `make ci` |
| `build/` | Build output, not committed; may be a link |
