===================
snb design review
===================

1 Review of the specification
=============================

Before design work the specification was read by reviewers who had no part
in it and were given only the requirements and the specification. Each looked
for one kind of failure across the whole design (ordinary operation, limits
with errors and mode changes, and the budgets) and reported only faults shown
by a failing case. The specification was then fixed and carries each fix. Rows 20 to 24
were found by a second reading.

The findings are listed below. A covering run is named as a testbench run
and the review row it checks, or as a sign-off check, with its result. An
entry that says "not run yet" has no covering run so far.

===  ========================================  ========  ==================================  ============================================
#    Failing case                              Severity  Fix                                 Covered by
===  ========================================  ========  ==================================  ============================================
1    Eight RXREQ credits into a four-entry     high      Eight-entry buffer, eight credits,  Testbench run credits, check review row 1:
     buffer lose requests when trackers are              one returned per pop                passed
     full
2    A one-flit write is never pushed, or      high      Tracker records its expected        Testbench run opcodes, check review row 2:
     sends a stale second beat                           flits. One flit gives one beat      passed
                                                         from row {DBID, Addr[5]}
3    A held write follows a freed and reused   high      Release clears every hold on the    Murphi pipeline model (passed, 1.51 M
     tracker, and two such waits deadlock                tracker, which leaves the match     states). Testbench run same_line, check
                                                                                             review row 3: passed
4    With the request FIFO full, a newer       high      Ready reads are pushed before       Testbench run same_line, check review row 4:
     write overtakes an ordered read on AXI              writes. Read tag set at pop         passed
5    A one-domain reset moves a Gray pointer   high      Reset handshake between the         Testbench runs reset_mesh and reset_mem at
     on one side only and replays transfers              domains (see row 22)                swept phases, check review row 5: passed on
                                                                                             RTL. The sign-off gate-level runs of the
                                                                                             synthesized netlist failed this check at
                                                                                             power-up (run r16), mended by commit
                                                                                             7dd505e; 24 of 24 gate-level runs pass on
                                                                                             r27
6    Holds on a write that gets no B are       high      A release for every way a write     Testbench runs reset_mem, config and
     never released                                      ends. Window accesses not matched   opcodes, check review row 6: passed
7    Link flits are decoded as requests and    high      Link flits counted at the pin       Testbench run link, check review row 7:
     data, and the TX link stays up                      register. TX link follows RX        passed
8    SRAM drop in the east arm reaches 5.6%    high      16 um pads on a 40 um pitch, at     Early drop estimate on the floorplan (run
     against 3%                                          most two SRAMs per 40 um cell,      r12): 0.58% on VDD and 0.84% on VSS at TT.
                                                         write headers out of the arm        Sign-off ir on the routed r17 database
                                                                                             with the bump feed: 1.83% on VDD and 1.69%
                                                                                             on VSS: passed
9    B latency counted from the request hides  medium    B latency is the AXI B latency,     Testbench run write_hold63, goal
     20 ns of the block's own time                       from the AW handshake to the B      bench_write_cycles_per_line_b63 at most 2.0:
                                                         handshake. The block's own time     2.610 cycles per line at AXI B latency 63,
                                                         and the requester's count in the    missed. Goal
                                                         tracker hold, which 32 trackers at  bench_write_cycles_per_line_hold63 at most
                                                         full rate bound to 64 cycles, so    2.0 with a mean hold of at least 63 cycles:
                                                         full rate leaves an AXI B latency   hold 63.67 cycles, 2.000 cycles per line at
                                                         of 40 mem_clk cycles at 1,066 MHz   AXI B latency 40, met with no margin
                                                         and 42 at 800 MHz (integration
                                                         notes, section 5.2). Full rate up
                                                         to the requirement's 63 cycles is
                                                         missed (specification section 8.2)
10   Completion storage to the mesh side is    medium    0.8 ns max delay and no hold check  Sign-off early run (sdc, constrained,
     timed as synchronous                                on crossing paths, with reasons     exceptions) in every mode: passed. Whole
                                                                                             sign-off run on the routed r17 database:
                                                                                             sdc, constrained, exceptions and crossings
                                                                                             passed in every mode; in high and low mode
                                                                                             no slack miss ends at a crossing (misses end
                                                                                             in the mesh request path and at input ports)
11   Configuration has no data path, and a     medium    Window data taken on the mesh       Testbench run config, check review row 11:
     read-back waits forever                             side, reads through the return      passed
                                                         arbiter
12   Poisoned or bad-parity write data         medium    Poison mark, axi_wuser and          Testbench run errors, check review row 12:
     reaches memory as good data                         axi_ruser, buffer error in the B    passed
                                                         entry
13   Unsupported data-carrying opcodes hang    medium    Full flow with NDERR for every      Testbench run opcodes, check review row 13:
     their requesters                                    opcode                              passed
14   RXREQ stops while TXDAT credits are       medium    None. Known deviation and           Testbench run credits, check review row 14:
     withheld with read trackers full                    integration condition               passed
15   A DMT-enable register sends data to the   medium    Register removed. CompData always   Testbench run opcodes, check review row 15:
     home node and the requester hangs                   to ReturnNID                        passed
16   Mux flops on the unselected PLL are       medium    Both PLL clocks defined in high     Sign-off early run in every mode, no
     unconstrained                                       and low                             unconstrained endpoint: passed. Each clock
                                                                                             stage in every mode (r13, r15): no
                                                                                             unconstrained endpoint. Whole sign-off run
                                                                                             on the routed r17 database: constrained
                                                                                             passed in every mode; the clocks check
                                                                                             failed because the PLL clocks reached four
                                                                                             mux flops with no buffer between; with
                                                                                             buffers there it passes in every mode on
                                                                                             r19 and after (r27: 21 of 21)
17   Asynchronous reset of the mux enables     medium    Reset through a falling-edge        Clock mux netlist simulation (tests/clk_mux)
     can cut a pulse                                     synchronizer                        with resets and switches at swept phases and
                                                                                             the delays of the database: 400 switches, no
                                                                                             glitch. Narrowest pulse 463.4 ps on the routed
                                                                                             r16 database (AND and OR gates), 468.4 ps
                                                                                             with the NAND gates on the routed r17
                                                                                             database and 468.1 ps on r27: open against
                                                                                             469 ps
18   A double-bit read error gives Poison      low       Poisoned word leaves as zero data   Testbench run errors, check review row 18:
     with mismatched DataCheck                           with matching DataCheck             passed
19   Leaving scan mode with resets released    low       Both resets asserted across scan    Scan shift simulation on the routed netlist
     starts from the shifted state                       exit (integration)                  (run r17): 16 chains passed. Four-state
                                                                                             reset simulation (tests/xprop): 18 passed
20   Strict read priority starves a write      high      A ready write waits only for reads  Testbench run same_line, write behind a
     forever under a read stream                         ready by its own ready cycle        waiting read stream: passed. Murphi pipeline
                                                                                             model, bounded waiting: passed
21   After a mesh reset, new write data        high      No DBID until the memory side has   Testbench run reset_mesh, a write that would
     overwrites rows that old AWs still send             sent every pre-reset W beat         reuse the DBID of a stale AW: passed. Murphi
                                                                                             message model: passed
22   Clearing the running side's pointers      high      Synchronized handshake with         Testbench runs reset_mesh and reset_mem with
     asynchronously pops a stale request                 synchronous clearing                short pulses: passed. Murphi message model:
                                                                                             passed
23   One upset turns a poisoned word into      medium    Unused odd-weight syndrome as the   SEC-DED unit test, all 80 flips of a
     clean data when the mark inverts two                poison mark                         poisoned word: 53,152 passed, 0 failed
     check bits
24   At 32 write trackers and a B latency of   medium    None. Same matter as row 9. At an   As row 9. The first stream of testbench run
     63 cycles a line takes about 2.47 cycles            AXI B latency of 63 cycles each     write_hold63: 2.610 cycles per line against
     against 2.0                                         write holds its tracker about 83.3  2.0, missed, as the hold predicts
                                                         mesh_clk cycles, 32 times the
                                                         cycles per line. Full rate would
                                                         need more DBIDs than trackers, an
                                                         interface change that is not built
                                                         (specification section 8.2), so
                                                         the bound is missed
===  ========================================  ========  ==================================  ============================================

2 Review of the poison mark
===========================

The poison flag of specification section 4.6 adds a flop store and a
crossing, so it was reviewed as the specification was. One reviewer who had
no part in it was given the requirements, the plan and the change (the RTL
with section 4.6), worked the cases below through the RTL and in simulation,
and reported only faults shown by a failing case.

The cases worked were a reset of each domain alone in mid-traffic with a
poisoned line held in each buffer, a write-buffer row reused at once after
release, the stability of a row's marks while the memory side reads them,
the read-return latency, the flag flops on the clock trees and scan chains,
and the rule itself. An exhaustive unit run of both buffers (words 0 and 3,
clean and poisoned, with no upset, each of the 80 single upsets and each of
the 3,160 pairs) passed all 25,928 cases with the flag and failed 7,632
without it. The resets, the row reuse and the mark stability showed no
fault: a mark is always written and read with its row, and the shortest time
from a row's last mark write to its read over the bench was 9.57 ns. The
flag's read-buffer path is about 60 ps shorter than the syndrome decode at
unit level, with no stage added. Clock and scan figures come from the
sign-off of the release configuration.

The findings are listed below.

===  ========================================  ========  ==================================  ============================================
#    Failing case                              Severity  Fix                                 Covered by
===  ========================================  ========  ==================================  ============================================
25   The path from ``mark_store`` (mesh_clk)   medium    The path takes the bound of the     Sign-off timing of the release configuration
     to ``mark_read`` (mem_clk) has no                   completion FIFO words: 800 ps max   in high and low mode
     exception, so it is timed as one cycle              delay without clock latency and no
     between unrelated clocks: -331.9 ps in              hold check, in
     high mode and -83.9 ps in low mode at               ``snb_functional.sdc`` and in the
     unit level. The crossing's reason named             sign-off crossing list. The marks
     the completion FIFO, where the request              are read only for a request that
     FIFO gates the read                                 has crossed the request FIFO. The
                                                         crossing's reason is corrected
26   The two-upset run never read the error    medium    The two-upset groups of the         Testbench run ``errors``, two-upset groups:
     registers after its cases, so reverting             ``errors`` run read CE_COUNT,       passed.
     the flag's CE or UE term of the read                UE_COUNT and ERR_STATUS after each  Each counter term of the flag reverted in
     buffer still passed                                 group, for every word position and  turn: the read buffer's CE and UE terms and
                                                         upset pattern in both buffers       the write buffer's UE term fail the run. The
                                                                                             write buffer's CE term reaches no output,
                                                                                             since CE_COUNT counts read-buffer
                                                                                             corrections only, so no test can see it
27   An uncorrectable write word leaves with   medium    Interface section 5.2 states that   Testbench run ``errors`` with 16 partial
     every strobe set, while interface                   such a word leaves with all eight   writes, one uncorrectable word each: passed.
     section 5.2 gives the flit's byte                   strobes set, and the reference      With a
     enables and the reference model                     model predicts them                 model that predicts the flit's BE the run
     predicts them. A partial poisoned write                                                 fails (34 errors, strobes ``769968ff``
     with two upsets fails (strobes                                                          against ``76996801``)
     ``3e5070ff`` against ``3e507029``). A
     clean word with two upsets has the same
     conflict
28   Interface section 5.4 gives a two-bit     low       Section 5.4 gives the outcome of    Document change
     upset of a poisoned word as a miss,                 one and two upsets in both buffers
     which the poison flag removes
===  ========================================  ========  ==================================  ============================================
