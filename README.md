# Buttercup-SNB (`snb`)

`snb` is a CHI subordinate node (SN-F) that bridges one mesh cross-point to the
256-bit AXI4 manager port of a 32-bit LPDDR5X controller. The SoC carries 16
identical instances. It is one flat ASAP7 block with 16 two-port register-file
SRAMs, two asynchronous domains (`mesh_clk` at 1 GHz and `mem_clk` at 1,066 or
800 MHz through a glitch-free mux) and three modes (`high`, `low`, `shift`) on
one database. The specification is in [doc/spec.rst](doc/spec.rst), the ports,
flits, registers and ordering rules in [doc/interface.rst](doc/interface.rst),
and the conditions on the neighbours in [doc/integration.rst](doc/integration.rst).

![snb after routing](doc/images/snb_route.png)

The picture shows the L after the full route of run r17 (the r15 database
of the frozen RTL, commit c10253c; fill left out): the read-buffer row in the west body, the read-header and
request-FIFO macros at the inner corner, the write buffers along the east
arm, CHI pins on the north edge and AXI pins on the notch.

## Status

The block is **not signed off**. The RTL, its testbench, the protocol models
and the flow to GDS are complete at full size, and the RTL is frozen
(below). The frozen RTL was routed to zero router markers and signed off as
a whole in run r17: `SIGNOFF FAIL`, with 19 checks passed and rtl,
routing, drc, lvs, slack, clocks and electrical failed (routing and lvs
only on pending rows left from the trial route), and gatesim and goals
open. `runs/signoff.csv` holds that run's figures. The rebuild of run r18
(commit d974a16) was routed to zero markers and passed gatesim (all 24
gate-level runs), equiv and lvs in a partial sign-off run, with slack and
electrical still open. Run r19 (flow of commits f610031 to fa37702, RTL of
commit 1030cf1) changes synthesis so that every RTL register keeps its
name, and the comparison with the RTL (sign-off rtl) now passes on its
floorplan and clock-tree databases; r19 was built through global route in
this state and is not yet routed in detail, so the power via stacks of
commit eee9001, the fanout limit and the repair margins have no routed
figure yet. Every failing item is in `signoff/pending` with its figure and
in the open items below. The function figures below come from commit
1030cf1 (`signoff run signoff/snb.toml --only lock,design,bench,coverage`
and `--only mutants`), and the layout figures from the run named in each
row (records in `runs/`).

The targets and the measured results are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench, 12 runs | all pass | 12 of 12 pass | signoff bench, CI |
| Read throughput (workload, B 40, R 60) | <= 2.0 cycles per line | 2.000 | bench `workload` |
| Write throughput (workload) | <= 2.0 cycles per line | 1.999 | bench `workload` |
| Write throughput at B latency 63 | <= 2.0 cycles per line | **2.610, open** | bench `write_b63` |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 19 of 20 (commits 7dd505e and 1030cf1) | signoff mutants |
| Coverage, lines / branches | 90% / 90% | 99.82% / 99.79% | signoff coverage |
| One-cycle match and allocate | 1 `mesh_clk` cycle | assertion holds in every run | RTL assertion |
| Completion to first data flit | <= 5 `mesh_clk` cycles | 4 cycles, assertion holds | RTL assertion |
| Mux narrowest pulse / switch time | >= 469 ps / <= 7.5 ns | **468.4 ps (r17), 468.2 ps (r18), open** / 5.12 and 5.16 ns with the routed delays at SS; 469.0 ps / 4.74 ns zero-delay | r17, r18, `tests/clk_mux` |
| No unknown control output after reset | none | none (18 passed) | r17, `tests/xprop` |
| Scan shift through 16 chains | all pass | 16 chains, longest 915 flops | r17, r18 |
| Placed instances | about 48,000 planned | 80,944 (r15); 82,016 with a buffer at every data input (r18); 83,463 with every RTL register kept and a fanout limit (r19) | r15, r18, r19 |
| Starting utilization | 52% | 51.4% of the L core, 55.4% placed (r15); 51.5% and 55.8% (r18); 55.2% placed (r19) | r15, r18, r19 |
| Setup at SS after placement, high / low | within about 5% of the period | +30.9 / +48.5 ps (r15); +37.0 / +37.0 ps (r18); -19.3 / -19.3 ps (r19, repaired to +2.3 ps at the clock stage) | r15, r18, r19 |
| SLVT share | <= 25% | 1.11% after routing (r17); 1.16% (r18) | r17, r18 |
| Utilization of the L after routing | none given | 58.2% (r17); 58.6% (r18) | r17, r18 |
| Static IR drop per rail | <= 3% | 1.83% VDD, 1.69% VSS (sign-off ir, bump feed) | r17 |
| Clock insertion, `mesh_clk` / `mem_clk` | <= 350 / 400 ps | 268.7 / 283.7 ps at SS in high mode, routed (r17); 284.4 / 280.3 ps (r18). `scan_clk` in shift mode, not limited: 337.8 / 322.3 ps (r17), 378.3 / 341.2 ps (r18) | r17, r18 |
| Skew per domain, SRAM pins included | <= 80 ps | r17: 79.7 ps on `mesh_clk`, **84.5 ps on `mem_clk`**; r18: **84.2 and 93.2 ps, open** (SS, routed) | r17, r18 |
| SRAM clock pins 40 to 60 ps ahead | all 32 | **23 of 32** at the tree stage (r15); 28 of 32, all within 36.7 to 61.8 ps, with taps moved up (r18); 24 of 32 at the tree stage and **14 of 32** on global-route wires, 30.4 to 75.3 ps (r19) | r15, r18, r19 |
| Setup at SS, routed, all modes | met | **-44.3 ps in high and low, 43 endpoints (r17); -29.1 ps, 64 endpoints (r18), open** | r17, r18 |
| Hold at SS, TT and FF, routed, all modes | met | **-9.4 ps worst, 18 endpoints at FF (r17); -2.6 ps in high and low, -13.9 ps in shift at FF (r18), open** | r17, r18 |
| Recovery and removal | met | **-10.3 ps removal at FF in shift on `mem_rst_n` (r18), open**; met in r17 | r17, r18 |
| Slew at every corner | <= 320 ps | **347.8 ps, 56 pins at SS (r17); 391.3 ps, 159 pins (r18), open** | r17, r18 |
| Gate-level runs, synthesized and routed netlists | all pass | 24 of 24 (r18); the r17 RTL failed all 12 of its synthesized netlist at power-up | r17, r18 |
| Routed netlist against the RTL (sign-off rtl) | pass | **fails on r17 and r18** (r18: 57 outputs, 1,349 registers, 213 macro inputs); passes on the r19 floorplan and clock-tree databases (393 of 47,578 points rest on random cycles); the routed r19 is not yet compared | r18, r19 |
| Global route overflow | 0 | 0 | r15, r18, r19 |
| Detailed route markers | 0 | 0 after 7 iterations (6,353 s at 10 threads, r17); 0 after 8 (8,998 s at 8 threads, r18) | r17, r18 |
| DRC | no class beyond a stock block's | **954 M6.W.2 markers (power via pads), open** | r17 |
| LVS | clean | clean (r17: only its stale pending row failed; r18: passed) | r17, r18 |
| Sign-off run, all checks | SIGNOFF PASS | **SIGNOFF FAIL** (r17, whole run): 19 passed; failed rtl, routing, drc, lvs, slack, clocks, electrical; open gatesim, goals. r18, ten checks only: passed lock, design, bench, equiv, lvs, parasitics, corners; gatesim failed only on its stale pending row; slack and electrical open | r17, r18 |

## RTL freeze

The RTL is frozen at commit c10253c (the clock mux's NAND gating). A later
change to `rtl/` needs a reason from a report, a review or a failing test,
named in its commit message. Changes since the freeze:

| Commit | Change | Reason |
|---|---|---|
| 7dd505e | The five AXI handshake outputs pass an AND gate with the synchronized memory reset | sign-off gatesim, run r16: every gate-level run of the synthesized netlist failed at power-up with `axi_arvalid` high at the second memory edge of the first memory reset |
| 1030cf1 | The request scheduler's 1-bit fast-queue array `fq_two` is declared packed; no function changes | sign-off rtl on the floorplan of the register-true netlist: `fail registers: 5 of 15212 registers' next states differ from the RTL: u_mesh_ctrl.u_req_sched.fq_two[0]` and three more and `s1_two`. An unpacked 1-bit array flattens with element 0 at the top bit, so flop `fq_two[0]` holds element 3 and the comparison paired the wrong elements |

## Open items

The first whole sign-off run (r17, on the frozen RTL before commit 7dd505e)
leaves these items, each also in `signoff/pending`:

- slack and electrical: in r17 setup misses by 44.3 ps at SS in high and
  low (43 endpoints) and 56 pins exceed the 320 ps slew limit (worst 347.8
  ps). Both come from one net: `u_req_sched.s1_id[1]` fans out through two
  placement buffers in series to 123 loads, and its far pins see 347.8 ps at
  SS. The repairs at placement and global route, on estimated wires, kept it
  under the limit. In r18 the same path misses by 29.1 ps and 159 pins
  exceed the slew limit (worst 391.3 ps, the 113 loads of one placement
  buffer). The flow now limits repaired nets to 32 loads and repairs at
  global route with slew and capacitance margins, 30 ps of setup margin and
  15 ps of hold margin; in r19 these left +7.17 ps of setup and +14.67 ps
  of hold in high mode on global-route wires, with no net over 32 loads.
  r19 is not routed in detail, so the routed figures are still r18's.
  Hold: r17 missed by up to 9.4 ps at input ports; with port buffers (r18)
  high and low miss by 2.6 ps at 6 AXI inputs, and shift misses by 13.9 ps
  at FF on the request FIFO's write-pointer synchronizer and by 10.3 ps of
  removal on `mem_rst_n`. Shift-mode hold is repaired only at the clock
  stage, with 4 ps of margin. A 30 ps margin there (r19) put nearly every
  scan-chain hop under repair and was stopped at 11,373 buffers, so the
  crossings need a margin of their own.
- port_buffers (r18): every data input meets a buffer; `mem_pll_a` and
  `mem_pll_b` meet the clock mux's NAND gates directly. A buffer there adds
  its rise and fall difference to the narrowest mux pulse, already 0.6 ps
  short; no fix is chosen yet.
- The timing ECO on the routed database (`make final`, `ECO_STEPS`) is not
  yet usable: a session that starts from a database gave every net a
  global-route guide, and the detailed router began to route the whole
  design again (r17). `eco.tcl` now keeps guides only on the nets of changed
  cells (258 in the first step); that version has not reached the detailed
  router yet, so `ECO_STEPS` is empty by default and `make final` copies the
  finish stage's views, as in r17.
- drc: 954 markers of M6.W.2 (M6 at most 640 nm tall) in the windows drawn.
  They are the 1,174 nm M6 pads of the M5 to M8 power via stacks. Commit
  eee9001 limits those stacks to four cut rows, which gives 294 nm pads
  and an early drop of 0.83% on VDD and 0.97% on VSS on the floorplan. r19
  carries it through global route; it is not yet routed or checked.
- clocks: `mem_pll_a` and `mem_pll_b` each reach two clock mux flops with no
  clock buffer between, in every mode (r17). Commit fc43977 gives each PLL
  clock a buffer for its two flops; r19 has them, but the clocks check has
  not run on it.
- rtl (passes on the r19 clock-tree database, not yet on a routed r19): the
  comparison of the routed netlist with the RTL failed in r17 and r18
  (r18: 57 outputs, 1,349 registers and 213 macro inputs, with 336 RTL
  registers that had no partner). Synthesis had folded registers with no
  reset that load a constant or the same value as another, and had mapped
  unpacked arrays to memories and back to flops under names that match no
  RTL register. Synthesis now keeps don't-care bits and every register,
  reads unpacked arrays as registers, and one 1-bit array is declared
  packed (commit 1030cf1). The check passes on the floorplan and
  clock-tree databases of that netlist, with 393 of 47,578 points resting
  on random cycles (runs/r19_register_true_synthesis.rst), and the
  `snb:rtl` pending row is removed.
- gatesim (closed in r18): the synthesized netlist of the r17 RTL failed at
  power-up, as in r16 (`axi_arvalid` high at the second memory edge of the
  first memory reset, because the clock mux stops `mem_clk` through a memory
  reset and the AXI registers reset synchronously). Commit 7dd505e gates the
  five handshake outputs with the synchronized reset; in r18 all 12 runs
  pass on its synthesized netlist and all 12 on its routed netlist.
- routing and lvs failed only on their pending rows from the trial route,
  which are removed: the r17 route has no marker and no short.
- The write rate at a B latency of 63 cycles is 2.610 cycles per line.
  A DBID is busy from its DBIDResp to its Comp, 81.3 ns at that latency,
  and 32 DBIDs carry a line every two cycles only below 64 ns. Write-staging
  entries alone cannot close it. It needs more DBIDs than trackers, which
  changes the interface (specification section 8.2).
- The clock mux's narrowest output pulse is 468.4 ps at SS with the routed
  delays of r17 (468.2 ps in r18), against 469 ps. mem_pll_a's half period is exactly
  469 ps, so any difference between the rise and fall delays of the path
  shortens one phase. The NAND gating of the frozen RTL keeps that
  difference under 2 ps (AND and OR gates gave 5 to 16 ps). No glitch was
  seen in 400 switches at swept phases.
- Skew with the SRAM pins included misses 80 ps. On the routed r17
  database `mem_clk` has 84.5 ps at SS (81.3 ps at FF) and `mesh_clk` 79.7
  ps. In r18, whose clock stage moves a late SRAM tap one level up the tree
  (10 taps) and left 4 of 32 SRAM pins just outside the 40 to 60 ps lead at
  the tree stage, the routed skew is worse: 84.2 ps on `mesh_clk` and 93.2
  ps on `mem_clk` at SS. The skew is the SRAM pins' lead plus the late tail
  of the registers (for `mesh_clk` in r18: earliest 200.2 ps, mean 262.6
  ps, latest 284.4 ps), so with a 40 to 60 ps lead the registers may spread
  only 20 to 40 ps past the mean. In r19 the taps aim at a 41 to 49 ps
  lead, and 8 of 32 pins were outside 40 to 60 ps at the clock stage, but
  on global-route wires the leads spread from 30.4 to 75.3 ps (18 outside).
  The taps are sized on placement estimates that global routing does not
  bear out. Sizing them again on global-route wires stopped the next repair
  with EST-0104 (inconsistent parasitics state) in r19, so the flow only
  reports the leads there; a tighter register tree is needed as well.
- The `reset_mem` testbench run holds every R response while it expects every
  write's AW. A write whose 20-bit folded line tag equals an open read's tag then
  waits for ever, which the specification allows. The bench's addresses avoid
  this today only by chance (about 0.2% a run), so a change in memory-side timing
  can make that run fail without a design fault.
- The mutant draw passes at exactly its bar (26 of 30). The survivors are the
  write-header read enable (a power saving), a check-bit correction constant in
  read-buffer word 2 (ECC injection reaches word 0 only), bit 5 of the write
  buffer's syndrome stuck at 1 in word 2 (a clean word then reads as a
  corrected check bit, which nothing outside counts, and the poison syndrome
  already has bit 5 set), and the run term of the write-response push
  (redundant under legal stimulus). None of the four can be seen at the
  ports with the stimulus the interface allows, because ECC injection reaches
  word 0 only. Since commit 7dd505e the control draw has one survivor: the
  read-buffer read enable of the read return stuck at 1
  (`rtl/snb_rd_return.sv` line 365), which reads the register file in
  cycles whose data nothing takes. The command's set-aside analysis for
  unused reads did not decide it, and no test catches it.
- No test injects an error into a poisoned write-buffer word, so the rule of
  interface section 5.4 for that case (Comp with DERR) is not checked.
- CI takes about 35 to 45 minutes, over the 20 minutes aimed at.
- Every miss stands in `signoff/pending` with its figure.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of the sign-off command (lock, design, bench, coverage, mutants)
beside the flow through placement, then the floorplan and scan check on the
placed database, the early sign-off run, the SEC-DED unit test and the clock
mux netlist simulation, and ends with a line `ci: N passed, N failed`. It takes
about 45 minutes on 15 cores.

| Target | What it does |
|---|---|
| `make synth` | Yosys synthesis at SS into `build/snb/synth/snb.v` |
| `make floorplan` | L floorplan, SRAMs, pins, taps and power grid |
| `make drop` | Early static drop estimate on the floorplan |
| `make place` | Scan swap, placement, stitching, repair, reports in high and low |
| `make check` | Floorplan, pin, macro and scan rules on the placed database |
| `make bench` | `signoff run signoff/snb.toml --only lock,design,bench,coverage,mutants` |
| `make early` | `signoff run signoff/snb.toml --early build/snb/place.odb` |
| `make model` | Both Murphi models (Rumur); not part of CI |
| `make unit`, `make clk-mux` | SEC-DED unit test, clock mux netlist simulation |
| `make cts`, `make grt`, `make route`, `make finish` | Clock trees and repair in each mode, global route with repair, detailed route, fill and views of the routed design in `build/snb/finish` |
| `make final` (or `make eco`), `make gds` | Timing ECO steps on the routed database (`ECO_STEPS`, for example `high:SS high:FF shift:FF`: setup and slew with SS loaded, hold with FF alone; empty by default, see the open items), whose last step gives `build/snb/final`, then its GDS |
| `make clock_report` | Insertion and skew per domain from the final database, every mode at SS and FF |
| `make signoff` | Builds snb from synthesis to GDS, runs `signoff run signoff/snb.toml --record` into `build/signoff_full`, then the own checks; fails if either fails |
| `make own` | The own checks alone on `build/snb/final`: scan shift, four-state reset simulation, clock tree report, SLVT share, utilization of the L, clock mux with routed delays |

A stage reruns when the content of its inputs changes. `build/` may be a link
to a folder elsewhere.

## Own checks

Each check that the project writes for itself was seen to fail once on a bad
input, as listed below. None of them repeats a check of the sign-off command.

| Check | Command | Bad input that made it fail |
|---|---|---|
| SEC-DED unit test | `make unit` | A poison mark equal to a code column (48 failures) |
| Clock mux netlist simulation | `make clk-mux` | Enable flops on the rising edge (0 ps high pulse) and the cross-feedback removed (3 ps low pulse) |
| Four-state simulation | `tests/xprop/run.sh` | A valid register without its reset (four unknown outputs) |
| Floorplan and scan check | `make check` | A write buffer turned R90 and `axi_arid[0]` moved to the north edge (6 faults) |
| Scan shift simulation | `tests/scan/scan_shift.sh` | A broken chain and a missing file, on a small design |
| Clock tree report | `scripts/clock_report.tcl` | Arrival files with a missing section, an unparsed line and limits exceeded |
| SLVT share, utilization of the L | `scripts/final_checks.tcl` | SLVT limit set below the measured share |
| Clock mux with routed delays | `tests/clk_mux/run.sh DATABASE [SPEF]` | An SDF path or instance that does not match; a 458.8 ps pulse on the placed netlist |
| Murphi models | `make model` | Each rule broken in turn (table in doc/protocol_models.rst) |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, the ASAP7
platform at `$FLOW_HOME/platforms/asap7`, and Rumur (Debian package `rumur`)
for `make model`. Only a SIGNOFF PASS of `signoff run signoff/snb.toml` signs
the block off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | Simulation models of the three register files |
| `tb/`, `model/` | Top-level testbench and its reference model; `model/murphi/` holds the protocol models |
| `tests/` | Unit test, clock-mux and four-state simulations, scan shift simulation, Murphi counterexample cases |
| `constraints/` | SDC for each mode |
| `flow/` | Tcl flow library and per-block stage scripts |
| `signoff/` | Sign-off configuration, locked limits, pending list |
| `doc/` | Specification, interface, integration notes, review table, protocol models |
| `runs/` | Table of runs and a record of each run that decided something |
