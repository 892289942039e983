# Buttercup-SNB (`snb`)

`snb` is a CHI subordinate node (SN-F) that bridges one mesh cross-point to the
256-bit AXI4 manager port of a 32-bit LPDDR5X controller. The SoC carries 16
identical instances. It is one flat ASAP7 block with 16 two-port register-file
SRAMs, two asynchronous domains (`mesh_clk` at 1 GHz and `mem_clk` at 1,066 or
800 MHz through a glitch-free mux) and three modes (`high`, `low`, `shift`) on
one database. The specification is in [doc/spec.rst](doc/spec.rst), the ports,
flits, registers and ordering rules in [doc/interface.rst](doc/interface.rst),
and the conditions on the neighbours in [doc/integration.rst](doc/integration.rst).

![snb after placement](doc/images/snb_place.png)

The picture shows the L after placement (run r07): the read-buffer row in the
west body, the read-header and request-FIFO macros at the inner corner, the
write buffers along the east arm, CHI pins on the north edge and AXI pins on
the notch.

## Status

The block is **not signed off**. The RTL, its testbench, the protocol models
and the flow through placement are complete at full size. Clock trees and global
routing have run once at full size and miss their targets; detailed routing, GDS
and the whole sign-off run are not done yet. The function figures below
come from commit b018415 (`signoff run signoff/snb.toml --only
design,bench,coverage,mutants`), and the layout figures from the run named in
each row (records in `runs/`).

The targets and the measured results are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench, 12 runs | all pass | 12 of 12 pass | signoff bench, CI |
| Read throughput (workload, B 40, R 60) | <= 2.0 cycles per line | 2.000 | bench `workload` |
| Write throughput (workload) | <= 2.0 cycles per line | 1.999 | bench `workload` |
| Write throughput at B latency 63 | <= 2.0 cycles per line | **2.610, open** | bench `write_b63` |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 | signoff mutants |
| Coverage, lines / branches | 90% / 90% | 99.82% / 99.79% | signoff coverage |
| One-cycle match and allocate | 1 `mesh_clk` cycle | assertion holds in every run | RTL assertion |
| Completion to first data flit | <= 5 `mesh_clk` cycles | 4 cycles, assertion holds | RTL assertion |
| Mux narrowest pulse / switch time | >= 469 ps / <= 7.5 ns | 469 ps / 4.74 ns (zero-delay netlist) | `tests/clk_mux` |
| No unknown control output after reset | none | none (18 passed) | `tests/xprop` |
| Placed instances | about 48,000 planned | 81,010 | r07 |
| Starting utilization | 52% | 51.4% of the L core, 55.4% placed | r07 |
| Setup at SS after placement, high / low | within about 5% of the period | +32.2 / +32.2 ps (r06 gave -32.5 ps on the same path) | r07 |
| SLVT share | <= 25% | 0% (LVT only at placement) | r07 |
| Static IR drop per rail | <= 3% | 0.58% VDD, 0.84% VSS (early estimate at TT; sign-off ir not run) | r12 |
| Hold at SS and FF, all modes | met | after the tree, before routing: high and low met; shift at FF **-85.8 ps, open** | r10 |
| Clock insertion, `mesh_clk` / `mem_clk` | <= 350 / 400 ps | **485.8 / 429.6 ps at SS, open** (pre-route, SRAM pins included) | r10 |
| Skew per domain | <= 80 ps | **275 / 184 ps at SS, open** (pre-route, SRAM pins included) | r10 |
| Global route overflow | 0 | 0 after 5 iterations, setup -99.5 ps there before repair | r11 |
| DRC, LVS, antennas, detailed routing | clean | not run | |

## RTL freeze

The RTL is frozen at commit c10253c (the clock mux's NAND gating). A later
change to `rtl/` needs a reason from a report, a review or a failing test,
named in its commit message.

## Open items

- The write rate at a B latency of 63 cycles is 2.610 cycles per line. A write
  tracker holds the whole B latency, and 32 trackers carry a line every two
  cycles only up to about 44 cycles of B latency. Write-staging entries that take
  over a write after its last W beat would close it (specification section 8.2).
- The clock trees miss insertion and skew (r10): the SRAM clock pins set both
  the earliest and the latest arrivals, and 22 of 32 lie outside the 40 to 60 ps
  lead. A small tree of its own for each domain's SRAM pins is the next step.
  Shift-mode hold at FF misses by 85.8 ps when timed with FF alone.
- Global routing reaches zero overflow on the tree database (r11), but setup
  there is 99.5 ps short before repair, so detailed routing has not started.
  The last overflow sat on the strip between the notch edge and the write
  buffer macros, where the W data pins land. GDS, hand-off views and the whole
  sign-off run are not done.
- The `reset_mem` testbench run holds every R response while it expects every
  write's AW. A write whose 20-bit folded line tag equals an open read's tag then
  waits for ever, which the specification allows. The bench's addresses avoid
  this today only by chance (about 0.2% a run), so a change in memory-side timing
  can make that run fail without a design fault.
- The read return's 64-way pending selection sits within about 65 ps of the
  period at placement: it gave -32.5 ps in r06 and +32.2 ps in r07 on nearly the
  same netlist. It is the first path to watch after the clock tree.
- The mutant draw passes at exactly its bar (26 of 30). The survivors are the
  write-header read enable (a power saving), a check-bit correction constant in
  read-buffer word 2 (ECC injection reaches word 0 only), bit 5 of the write
  buffer's syndrome stuck at 1 in word 2 (a clean word then reads as a
  corrected check bit, which nothing outside counts, and the poison syndrome
  already has bit 5 set), and the run term of the write-response push
  (redundant under legal stimulus). None of the four can be seen at the
  ports with the stimulus the interface allows, because ECC injection reaches
  word 0 only.
- No test injects an error into a poisoned write-buffer word, so the rule of
  interface section 5.4 for that case (Comp with DERR) is not checked.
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
| `make cts`, `make grt`, `make route`, `make finish` | Later stages, not yet run at full size |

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
