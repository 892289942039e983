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

The picture shows the L after the trial route (run r16, commit 150c19a,
fill left out): the read-buffer row in the west body, the read-header and
request-FIFO macros at the inner corner, the write buffers along the east
arm, CHI pins on the north edge and AXI pins on the notch.

## Status

The block is **not signed off**. The RTL, its testbench, the protocol models
and the flow through global routing are complete at full size, and the RTL
is frozen (below). A first GDS was made from a trial route of the RTL
before the freeze, cut after two detailed-route iterations with 3,606
router markers (r14, r16). A sign-off run on it stopped before its verdict,
so no whole sign-off run has been made yet. The function figures below come from commit b018415 and the bench
run of commit c10253c (`signoff run signoff/snb.toml --only
lock,design,bench`), and the layout figures from the run named in each row
(records in `runs/`).

The targets and the measured results are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench, 12 runs | all pass | 12 of 12 pass | signoff bench, CI |
| Read throughput (workload, B 40, R 60) | <= 2.0 cycles per line | 2.000 | bench `workload` |
| Write throughput (workload) | <= 2.0 cycles per line | 1.999 | bench `workload` |
| Write throughput at B latency 63 | <= 2.0 cycles per line | **2.610, open** | bench `write_b63` |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 19 of 20 (commit 7dd505e) | signoff mutants |
| Coverage, lines / branches | 90% / 90% | 99.82% / 99.79% | signoff coverage |
| One-cycle match and allocate | 1 `mesh_clk` cycle | assertion holds in every run | RTL assertion |
| Completion to first data flit | <= 5 `mesh_clk` cycles | 4 cycles, assertion holds | RTL assertion |
| Mux narrowest pulse / switch time | >= 469 ps / <= 7.5 ns | **468.3 ps, open** / 5.12 ns with the r15 database delays at SS (placement parasitics); 469.0 ps / 4.74 ns zero-delay | `tests/clk_mux` |
| No unknown control output after reset | none | none (18 passed) | `tests/xprop` |
| Placed instances | about 48,000 planned | 80,944 | r15 |
| Starting utilization | 52% | 51.4% of the L core, 55.4% placed | r15 |
| Setup at SS after placement, high / low | within about 5% of the period | +30.9 / +48.5 ps | r15 |
| SLVT share | <= 25% | 1.06% of 84,865 cells after routing | r16 |
| Utilization of the L after routing | none given | 59.0% | r16 |
| Static IR drop per rail | <= 3% | 0.58% VDD, 0.84% VSS (early estimate at TT; sign-off ir not run) | r12 |
| Clock insertion, `mesh_clk` / `mem_clk` | <= 350 / 400 ps | 320.6 / 362.7 ps at SS, routed (old tree); 273.4 / 298.8 ps with the SRAM tap buffers at the tree stage | r16, r15 |
| Skew per domain, SRAM pins included | <= 80 ps | **136.0 / 166.8 ps at SS, routed (old tree), open**; 73.3 / 92.6 ps with the SRAM tap buffers at the tree stage | r16, r15 |
| SRAM clock pins 40 to 60 ps ahead | all 32 | **23 of 32** (tree stage) | r15 |
| Hold at SS and FF, all modes | met | met after each repair session (tree stage); not yet timed on the routed design | r13, r15 |
| Global route overflow | 0 | 0, setup 0.0 ps and hold +0.9 ps after repair | r15 |
| Detailed route markers | 0 | **3,606 after a two-iteration trial, open** | r14 |
| Sign-off run, all checks | SIGNOFF PASS | **no verdict yet**: the run on r16 passed size, design, placement, grid, bench and coverage, failed lvs (89 shorts of the cut route), could not read the netlist for crossings, equiv, power and ir (a name clash, since fixed in the flow), and failed gatesim at power-up (open); timing on the trial route: setup -44.4 ps at SS, hold -9.8 ps at FF, 5 slew pins over, 51 AXI inputs without a port buffer | r16 |

## RTL freeze

The RTL is frozen at commit c10253c (the clock mux's NAND gating). A later
change to `rtl/` needs a reason from a report, a review or a failing test,
named in its commit message. Changes since the freeze:

| Commit | Change | Reason |
|---|---|---|
| 7dd505e | The five AXI handshake outputs pass an AND gate with the synchronized memory reset | sign-off gatesim, run r16: every gate-level run of the synthesized netlist failed at power-up with `axi_arvalid` high at the second memory edge of the first memory reset |

## Open items

- The sign-off gate-level runs of the synthesized netlist failed every test
  at power-up (r16): `axi_arvalid` was high at the second memory edge of the
  first memory reset, because the clock mux stops `mem_clk` through a memory
  reset and the AXI registers reset synchronously. Commit 7dd505e gates the
  five handshake outputs with the synchronized reset; the 12 gate-level runs
  of its synthesized netlist pass (`signoff run --only
  lock,design,bench,gatesim`). Its routed netlist is not built yet.
- No whole sign-off run has been made. The trial route (r14) was cut
  after two iterations of the detailed router, which took 16,081 markers
  down to 3,606 in 74 minutes at 12 threads. A full route will take several
  more iterations. The frozen RTL (r15) is routed globally and waits for
  detailed routing.
- The write rate at a B latency of 63 cycles is 2.610 cycles per line.
  A DBID is busy from its DBIDResp to its Comp, 81.3 ns at that latency,
  and 32 DBIDs carry a line every two cycles only below 64 ns. Write-staging
  entries alone cannot close it. It needs more DBIDs than trackers, which
  changes the interface (specification section 8.2).
- The clock mux's narrowest output pulse is 468.3 ps at SS with the delays
  of the r15 database, against 469 ps. mem_pll_a's half period is exactly
  469 ps, so any difference between the rise and fall delays of the path
  shortens one phase. The NAND gating of the frozen RTL keeps that
  difference under 2 ps (AND and OR gates gave 5 to 16 ps). No glitch was
  seen in 400 switches at swept phases.
- The `mem_clk` skew is 92.6 ps at the tree stage, against 80 ps. Four read
  buffer `wclk` taps end at the largest tap buffer 12 to 15 ps late and need
  a tap one level higher. Nine of 32 SRAM clock pins lie outside the 40 to
  60 ps lead.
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
| `make final` (or `make eco`), `make gds` | Timing ECO steps on the routed database (`ECO_STEPS`, default `high:SS high:FF shift:FF`: setup and slew with SS loaded, hold with FF alone), whose last step gives `build/snb/final`, then its GDS |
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
