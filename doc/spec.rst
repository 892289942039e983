===========================
snb design specification
===========================

1 Design overview
=================

``snb`` is a CHI subordinate node (SN-F) that bridges one mesh cross-point to
the AXI4 manager port of a 32-bit LPDDR5X controller. The SoC carries 16
identical instances, one per controller. The block is one flat hardened level
in ASAP7, about 48,000 placed instances with 16 two-port SRAM macros, and is
signed off at SS (0.63 V, 100 C) for setup and at SS and FF for hold. The
level, the top module and the sign-off configuration are all named ``snb``.

Requests arrive on RXREQ into an eight-entry buffer. Decode takes one request
per cycle, matches its line against the write trackers and allocates a read or
write tracker in the same cycle. Ready work is pushed into a 32-entry request
FIFO that crosses into the memory domain, where AR and AW are issued. R beats
are written into the read buffer in any order across IDs, and each finished
line crosses back as a completion and leaves on TXDAT as two flits, critical
chunk first. Write data is taken from RXDAT into the write buffer after a
DBIDResp, sent as W beats after the AW, and the B response crosses back and
becomes a Comp. What is seen at the ports and registers, and every ordering
outcome, is given in the interface specification (doc/interface.rst).

The sizing parameter is the write tracker count ``WR_TRACKERS``, planned at
32 and accepted from 24 to 32. Section 8 derives it.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The clocks are listed below.

=============  ===================  ==================================  ==============================
Clock          Source               Period                              Use
=============  ===================  ==================================  ==============================
``mesh_clk``   Input, mesh PLL      1.000 ns                            CHI side (mesh domain)
``mem_pll_a``  Input, memory PLL    0.938 ns                            Mux input for high rate
``mem_pll_b``  Input, memory PLL    1.250 ns                            Mux input for low rate
``mem_clk``    Glitch-free mux      0.938 ns in high, 1.250 ns in low   AXI side (mem domain)
``scan_clk``   Input, test pin      10.0 ns                             Every register in shift
=============  ===================  ==================================  ==============================

``mesh_clk`` and the memory clocks are asynchronous. ``mem_clk_sel`` is
synchronized inside ``snb_clk_mux`` by two falling-edge stages on each PLL
clock. The mux removes the old clock on a low phase and starts the new one on
a low phase, so no output pulse is shorter than a high phase of ``mem_pll_a``
(469 ps). Both PLL clocks are defined in the high and low modes, because the
mux's own flops run on both and its gating checks are timed. A DFT clock mux
(``snb_clk_test_mux``) at each tree root selects ``scan_clk`` when
``scan_mode`` is 1. The memory root follows the glitch-free mux, so
``mem_clk`` insertion is counted from the PLL pins through both muxes.

The switch takes two falling edges of the old clock, two of the new clock and
at most one period of phase. From ``mem_pll_a`` to ``mem_pll_b`` that is
2 x 0.938 + 2 x 1.250 + 1.250 = 5.63 ns, and the reverse switch gives the same
sum. Both are within the limit of six ``mem_pll_b`` periods (7.5 ns). The
memory controller switches only with the AXI port idle and its ready signals
low, and requests that arrive meanwhile wait in the request FIFO.

2.2 Modes
---------

The three modes below are timed on one routed database. Each has its own SDC,
which holds the test pins and the mux state by case analysis.

=========  =======================================================  ==========================================
Mode       Case analysis                                            Clocks timed
=========  =======================================================  ==========================================
``high``   ``scan_mode`` 0, ``scan_en`` 0, mux on ``mem_pll_a``     ``mesh_clk``, both PLL clocks,
                                                                    ``mem_clk`` from ``mem_pll_a``
``low``    ``scan_mode`` 0, ``scan_en`` 0, mux on ``mem_pll_b``     ``mesh_clk``, both PLL clocks,
                                                                    ``mem_clk`` from ``mem_pll_b``
``shift``  ``scan_mode`` 1, ``scan_en`` 1                           ``scan_clk`` on both trees
=========  =======================================================  ==========================================

In shift, the former crossings and every chain are timed at 10 ns, and their
hold must close between the two unbalanced trees. The ASAP7 scan flops keep
an unconditional setup and hold arc on D, so functional D paths stay timed
with ``scan_en`` held at 1, and each mode's reports show that they are.

2.3 Resets
----------

``mesh_rst_n`` and ``mem_rst_n`` are asserted asynchronously and released
through a two-stage synchronizer (``snb_reset_sync``) in their own domain. The
synchronized reset rises at the second rising edge after the pin rises. In
``scan_mode`` the synchronizers are bypassed by the pin.

Unit registers use a synchronous reset on their domain's synchronized reset,
because the kit's scan flops have no asynchronous reset. Only
``snb_reset_sync`` has an asynchronous reset. The flops of ``snb_clk_mux``
have no reset, and the request flops of ``snb_xing_ctrl`` are set by the
synchronized reset at an edge of their own clock, which the synchronizer's
stretch of the pulse always provides. Storage (the RXREQ buffer entries, FIFO
storage, data pipeline registers and tracker address flops) has no reset.

The glitch-free mux takes ``mem_rst_n`` only through its two falling-edge
stages, so a reset never cuts a pulse. While the reset is low the mux output
stops low, and after the reset the selected clock starts again on its own low
phase. The memory-domain registers, which reset synchronously, take their
reset on the rising edges that pass before the stop and again on the first
two edges after the restart, while the reset synchronizer still holds its
output low. A reset pulse shorter than the stop is therefore still applied.

3 Units
=======

The RTL is one module per file. The units are listed below.

=====================  ======  ==============================================================
Unit                   Domain  Function
=====================  ======  ==============================================================
``snb_chi_link``       mesh    Pin registers, RX and TX link activation, credit counters,
                               eight-entry RXREQ buffer. Link flits are counted at the pin
                               register and never passed on.
``snb_mesh_ctrl``      mesh    Decode, 64 read and 32 write trackers, line match, holds and
                               releases, read and write header SRAMs, request scheduler,
                               TXRSP generation, configuration registers (``snb_cfg``), read
                               return pipeline and TXDAT assembly.
``snb_wbuf``           both    Write buffer. DataCheck check, SEC-DED encode and poison mark
                               on the mesh side, corrected W data on the memory side.
``snb_rbuf``           both    Read buffer. Byte parity and SEC-DED encode of R beats on the
                               memory side, corrected data and DataCheck on the mesh side.
``snb_req_fifo``       both    Request FIFO, 32 entries of 92 bits in two 32x46 macros, Gray
                               pointers.
``snb_cmpl_fifo``      both    Line completions (64 entries) and write responses (32
                               entries) in flops, Gray pointers.
``snb_axi_issue``      mem     FIFO pop, AR and AW issue, W beats in AW order, read-tag
                               table, R capture into the read buffer, B capture. Two-entry
                               skid buffers behind every ready input.
``snb_xing_ctrl``      both    Reset handshake of the crossings, ``mem_up`` and
                               ``mem_wdrain`` levels.
Wrappers                       ``snb_clk_mux``, ``snb_clk_test_mux``, ``snb_sync``,
                               ``snb_reset_sync`` and the three SRAM wrappers around
                               ``fakeregfile_128x64``, ``fakeregfile_64x64`` and
                               ``fakeregfile_32x46``.
SEC-DED coders                 ``snb_secded_enc`` and ``snb_secded_dec``, SEC-DED over 72 bits
                               (64 data, 8 side bits) with 8 check bits.
=====================  ======  ==============================================================

The units contain no clock gates.

4 Pipelines
===========

4.1 Read path
-------------

A read is decoded and allocated in one cycle, its header is written into the
read header SRAM, and it is pushed into the request FIFO in a later cycle.
After the pointer crossing, ``snb_axi_issue`` pops it and issues one AR. A
64-byte read is a two-beat WRAP burst that starts at the critical chunk, and a
read of 32 bytes or less is one beat. Each R beat is written with its byte
parity and check bits at row {RID, chunk}, and after the last beat the line
completion is pushed into the completion FIFO. The return pipeline then
sends the line on TXDAT.

4.2 Write path
--------------

A write is allocated and its DBIDResp is sent. Its data flits are checked and
written at row {DBID, DataID[1]}. When the expected flits are in and the write
is not held, it becomes ready and is pushed into the request FIFO. On the
memory side the AW is issued and its W beats are read from the write buffer in
AW order, without waiting for the AW handshake. The B response becomes a
write-response entry, crosses back and is turned into Comp, and the tracker is
freed after the Comp. A write of 32 bytes or less is one flit and one W beat
(AWLEN 0) from row {DBID, Addr[5]}, and the tracker records how many flits it
expects.

4.3 Match and allocate
----------------------

Each write tracker holds its 42-bit line address in flops, 1,344 flops at 32
trackers, and a youngest bit. In one ``mesh_clk`` cycle the head request's
line is fanned out to all 1,344 comparator inputs, compared, reduced to one
match, and a free tracker is selected and written. The budget for this path
is given in section 12.

4.4 Read return
---------------

The read return takes five ``mesh_clk`` cycles from the cycle in which a
line's completion is visible in the mesh domain to the cycle in which its
first flit is on the pins, when uncontended. The cycles are given below.

=====  ===============================================================================
Cycle  Work
=====  ===============================================================================
0      The completion is visible at the head of the completion FIFO.
1      The return arbiter registers the read buffer row {tracker, chunk} and the read
       header address.
2      The SRAMs deliver the word (218 ps typical, 240 ps derated), the syndrome trees
       run, and the result is registered beside the macros.
3      The data is corrected and carried north to the TXDAT flit register.
4      The flit register drives the port.
=====  ===============================================================================

The limit of five cycles leaves one cycle for distance. The second flit
follows one cycle behind the first when TXDAT credits allow. Window reads and
NDERR data use the same arbiter and flit register.

4.5 Error protection
--------------------

Each 64-bit word is stored with 8 side bits (byte parity in the read buffer,
byte enables in the write buffer) and 8 SEC-DED check bits over the 72 bits,
which is 80 bits per word and 320 bits per row. Word w holds bits 80w to
80w+79 of its row as {check, side, data}, and macro m of the five holds bits
64m to 64m+63. Byte parity is computed from R data in the memory domain and
stored under SEC-DED, so the return path only corrects and never regenerates
parity.

A poisoned word is stored with an unused odd-weight syndrome as its mark. A
single upset of such a word gives the mark XOR one odd-weight column, which is
a nonzero even-weight syndrome, so the word stays uncorrectable and is never
turned into clean data. A poisoned or uncorrectable word leaves as zero data
with matching DataCheck.

The write-buffer injection of ECC_INJECT (interface specification, section 6)
flips data bits of word 0 as a flit is written. The field clears at the
second edge after the flit that takes it, and a flit in the cycle between is
blocked from taking it again. A window write that sets the field at that
edge wins over the clear, so the next flit takes the new injection.

4.6 Poison through two upsets
-----------------------------

Two upsets can turn the syndrome mark into the column of a data bit (0x7F
becomes 0x62, the column of data bit 31, with the pair of data bits that
ECC_INJECT flips), and the word would then be corrected and leave clean. Each
word of both buffers therefore also carries a poison flag that no upset of
one or two of its 80 stored bits can change, so a poisoned word keeps its
poison through a two-bit upset. The macros keep their 320-bit rows.

The rule is the same in both buffers. A flagged word leaves poisoned. It is
uncorrectable when its syndrome is not the mark 0x7F and is never counted as
corrected. A word without the flag is decoded as section 4.5 gives.

Read buffer. The side bits of a clean word are its byte parity, derived from
its data, so the flag needs no new state. A poisoned word is stored with its
eight DataCheck bits inverted, and with check bits that give the mark 0x7F
for the stored word. Since the eight DataCheck columns XOR to 0xFF, these are
the check bits of the true parity XOR 0x80. On a read, mismatch bit b is set
when stored DataCheck bit b differs from the odd parity of stored data byte
b, and the flag is four or more mismatches. An upset of a data bit or a
DataCheck bit of byte b changes mismatch b only, and an upset of a check bit
changes none, so after k upsets a clean word shows at most k mismatches and a
poisoned word at least 8 - k. With k up to 3 the two stay apart at the
threshold of four.

Write buffer. Its side bits are byte enables, which no other bit derives, so
two upsets can turn any mark inside the word into a correctable word. The flag
is a bit of its own per word per row, 64 rows of 4 bits in flops beside the
macros. It is written on ``mesh_clk`` with the row, from the same poison
(Poison or a DataCheck error) that sets the word's mark, and a whole row and
its four flags are always written together. The memory side reads a row's
flags with the row's data, only for a write request that has crossed the
request FIFO (section 7.1), and holds them beside the held syndrome. The store
has no reset: like the macro rows, a row is written before it is read.

The cases of one word are given below (k upsets in its 80 stored bits).

==================  ====================================  ==========================
Word                k = 1                                 k = 2
==================  ====================================  ==========================
Clean               syndrome is a column: corrected       even, nonzero: uncorrectable
Poisoned            flagged, syndrome 0x7F XOR a column:  flagged, 0x7F XOR two columns:
                    poisoned and uncorrectable            poisoned and uncorrectable
==================  ====================================  ==========================

A flagged word with k = 0 is poisoned and counted as neither. A flagged
uncorrectable word in the write buffer leaves with every strobe set and gives
Comp with DERR, and in the read buffer it counts in UE_COUNT and ERR_STATUS[2],
as section 5.4 of the interface specification gives for one upset.

Timing. The read return keeps its five cycles (section 4.4). In the read
buffer the eight mismatch bits of a word are 9-input parities registered in
cycle 2 beside the held syndrome, in parallel with the 32-input syndrome
trees, and in cycle 3 the threshold runs in parallel with the decode and
joins the zero-data select as a third input. In the write buffer the flag
comes from a register and selects the uncorrectable term, one multiplexer on
the strobe path.

5 Memories
==========

All 16 SRAMs are the platform's two-port register files with separate read
and write clocks and all pins on the left edge on M4. They have no GDS and a
typical timing view only (218 ps clock to output, 50 ps setup and 50 ps
hold), which sign-off derates by 10%, so every figure that rests on them is an
estimate. The project writes their simulation models. The stores are listed
below.

==============  ======================  ===============  ============================================  =========  =========
Store           Macros                  Size (um)        Word                                          Write      Read
==============  ======================  ===============  ============================================  =========  =========
Read data       5 x ``128x64``          8.36 x 33.60     320 bits, 2 rows per read tracker             mem_clk    mesh_clk
Write data      5 x ``64x64``           8.36 x 28.00     320 bits, 2 rows per write tracker            mesh_clk   mem_clk
Read headers    2 x ``64x64``           8.36 x 28.00     128 bits per read tracker                     mesh_clk   mesh_clk
Write headers   2 x ``32x46``           6.08 x 16.80     92 bits per write tracker                     mesh_clk   mesh_clk
Request FIFO    2 x ``32x46``           6.08 x 16.80     92 bits per entry                             mesh_clk   mem_clk
==============  ======================  ===============  ============================================  =========  =========

The macro area is 5 x 280.9 + 7 x 234.1 + 4 x 102.1 = 3,452 um².

6 Ordering and hazards
======================

A write tracker's youngest bit is set while it is the newest unreleased write
to its line. A new access matches only a tracker whose line is equal and whose
youngest bit is set, so at most one tracker matches. A matching access is
allocated at once and held, with its own hold flag and the index of the
tracker it waits on. Window accesses take no part in the match.

A write tracker is released when its B crosses back, or when it completes
without AXI (cancelled, or failed by a memory reset) while it is not itself
held. In the cycle of a release every access that waits on that tracker clears
its hold flag, and the released tracker leaves the match. Nothing reads the
old tracker after that, so it can be freed after its Comp and reused at once,
and a match in the release cycle does not hold.

The scheduler pushes ready reads ahead of ready writes, but a ready write
waits only for the reads that were ready by the cycle in which it became
ready. Strict read priority could hold a write back forever under a steady
read stream. The limited rule still pushes every older same-line read first,
because such a read is always ready no later than the write.

AR and AW are not ordered on AXI. ``snb_axi_issue`` therefore keeps a 20-bit
folded line tag for every read popped from the FIFO (64 entries), set at the
pop and cleared at the last R beat. A write at the head of the FIFO waits while
any tag matches its own. A false match only delays the write. Because of the
push order, every older same-line read has been popped before the write
reaches the head.

7 Crossings
===========

7.1 Crossing paths
------------------

Each crossing carries data only in storage whose write is complete before its
Gray pointer moves. The crossings are listed below.

==========================  =========  ====================  ============================
Crossing                    Direction  Storage               Pointer
==========================  =========  ====================  ============================
Request FIFO                mesh-mem   Two 32x46 SRAMs       Gray, 6 bits
Write data                  mesh-mem   Write buffer SRAMs    Carried by the request FIFO
Read data                   mem-mesh   Read buffer SRAMs     Carried by line completions
Line completions            mem-mesh   Flops, 64 entries     Gray, 7 bits
Write responses             mem-mesh   Flops, 32 entries     Gray, 6 bits
Read buffer injection       mesh-mem   Request FIFO entry    Carried by the request FIFO
Write buffer poison flags   mesh-mem   Flops, 64 x 4 bits    Carried by the request FIFO
Reset status                each way   None                  One synchronized level
``mem_clk_sel``             pin-PLL    None                  Two falling-edge stages
==========================  =========  ====================  ============================

Every pointer bit and each status level passes a two-flop ``snb_sync``. These
paths, and every path from FIFO storage or from the write buffer's poison
flags to the reading domain, have a maximum delay of 0.8 ns with clock latency
ignored, and no hold check. The poison flags are read with their row's data
for a write request that the request FIFO carried. An entry is written at
least one write-clock edge before its pointer moves and is read two read-clock
edges after the pointer is seen. The 0.8 ns bound is below the shortest period
(0.938 ns), so the bits of one pointer value reach the synchronizer within one
read cycle of each other and the Gray code moves by one step at most. The
storage flops have no reset. No other path crosses.

7.2 Reset handshake
-------------------

Neither side clears a pointer asynchronously on the other side's reset,
because clearing the running side's pointers at an arbitrary moment can make
it pop a stale request. The handshake runs as follows:

1. The resetting side raises a status level from a flop that the
   synchronized reset sets at the next edge of its own clock, and holds it
   until the handshake ends. The synchronizer stretches even a short pin
   pulse over that edge, so the pulse is never missed.
2. The running side sees the level through a two-flop synchronizer. It stops
   pushing and popping, clears its pointers and synchronizer copies
   synchronously and acknowledges.
3. When its own reset has ended and it sees the acknowledge, the resetting
   side clears its outgoing pointers synchronously.
4. Both sides run.

The handshake ends at most 4 cycles of each clock after the later of the two
synchronized resets is released. ``mem_up`` (mesh domain) is 0 from a memory
reset, however short, until the handshake ends, and decode takes nothing
from the RXREQ buffer while it is 0. A fall of ``mem_up`` fails with NDERR
every allocated memory access that has not yet ended; the interface
specification, section 8.2, gives the accesses that end normally.

After a mesh reset, the memory side keeps R and B ready, sends the W beats of
every AW already issued, drops the responses of transfers issued before the
reset and pops nothing new until all of them have returned. ``mem_wdrain``
(mesh domain) is 1 from a mesh reset until the memory side has sent every W
beat of those AWs. While it is 1 no DBID is granted, because new write data
would otherwise overwrite write buffer rows that the old AWs still have to
send.

8 Sizing
========

8.1 Trackers
------------

The block carries a 64-byte line every two ``mesh_clk`` cycles in each
direction, a rate of 0.5 lines per cycle. By Little's law a tracker pool of N
entries sustains that rate while each tracker is held for at most N / 0.5
cycles. The figures are given below.

==================  =====  =================================
Pool                N      Longest hold at full rate
==================  =====  =================================
Read trackers       64     128 ``mesh_clk`` cycles (128 ns)
Write trackers      32     64 ``mesh_clk`` cycles (64 ns)
==================  =====  =================================

The write pool sets the size. The requirement asks for full write rate at
32 write trackers while the B latency, from the AW handshake to the B
handshake, stays under 64 cycles. The 64-cycle hold above must also cover the
block's own time and the requester's, so that bound is missed at high rate
(section 8.2).

8.2 Write rate against B latency
--------------------------------

B latency is the memory controller's write response latency, from the AW
handshake to the B handshake (AXI B latency). A write holds its tracker from
the cycle in which it is allocated until the tracker can be allocated again,
which is the cycle after its Comp is sent. At the pins the hold is the time
from DBIDResp to Comp plus two cycles, one from the allocation to the
DBIDResp and one from the Comp to the next allocation. Note that the hold
ends later than the release of section 6, which is the return of the B
response.

The hold is the sum of the block's own cycles, the requester's time to send
its data after DBIDResp, and the AXI B latency. The integration notes
(doc/integration.rst, section 5.2) derive from these parts the AXI B latency
that full write rate allows at each set point and give the measured limit
beside it. At high rate that is 40 ``mem_clk`` cycles, and only while the
requester's data comes within 3.5 ns of its DBIDResp.

The requirement's bound is therefore missed. Under full write load every
tracker is busy, so the mean hold is 32 times the cycles per line. At an AXI
B latency of 63 ``mem_clk`` cycles at high rate each write holds its tracker
for about 83.3 cycles, and a line takes 2.610 cycles against 2.0.

The goal ``bench_write_cycles_per_line_b63`` holds the rate at an AXI B
latency of 63 ``mem_clk`` cycles at high rate to at most 2.0 ``mesh_clk``
cycles per line. The testbench run ``write_hold63`` measures it in its first
stream and prints ``write_cycles_per_line_b63``. Its second stream
characterizes the tracker hold at full rate. The memory model's AXI B
latency is set so that the mean hold is at least 63 cycles, the run prints
``write_tracker_hold_cycles`` and ``write_cycles_per_line_hold63``, and it
fails if the mean hold is under 63 cycles. The goal
``bench_write_cycles_per_line_hold63`` holds that stream to at most 2.0
cycles per line.

The write figures of the testbench are given below. In every row the hold is
the measured time from DBIDResp to Comp plus two cycles.

==============================  ==========  ===========  ========  ========  =============================================  ======
Run                             AXI B       DBIDResp to  Hold      Cycles    Bar                                            Result
                                latency     Comp         (cycles)  per line
                                (cycles)    (cycles)
==============================  ==========  ===========  ========  ========  =============================================  ======
``workload``                    40          60.0         62.0      1.999     2.0 (``bench_write_cycles_per_line``)          Met
``write_hold63``, first stream  63          81.3         83.3      2.610     2.0 (``bench_write_cycles_per_line_b63``)      Missed
``write_hold63``                40          61.67        63.67     2.000     2.0 (``bench_write_cycles_per_line_hold63``)   Met
==============================  ==========  ===========  ========  ========  =============================================  ======

The hold goal is met with no margin, since the mean hold reads about 32
times the cycles per line. At an AXI B latency of 41 cycles the hold is
63.64 cycles at 2.002 cycles per line when that stream runs alone (1.998
after the 63-cycle stream), and at 42 cycles it is 64.02 at 2.015.

Full rate at an AXI B latency of 63 cycles would need more DBIDs than
trackers. The DBID is the tracker number, and a DBID is never granted again
while the write that holds it still owes its Comp (interface specification,
section 7.2). A DBID is therefore busy from its DBIDResp to its Comp
whatever structure holds the write, and staging entries that took over a
write after its last W beat would free its buffer rows but not its DBID.
With a 6-bit DBID of {generation, tracker} and AWID equal to it, a tracker
could take a new write while its previous write waits for B in a staging
entry. About 32 staging entries would be needed (0.5 lines/ns over 54 ns of
B wait and 8.7 ns to the Comp), with a second set of 42-bit line addresses
in the one-cycle match. This changes the interface (DBID, AWID and BID
bit 5) and is not built, so the bound stays missed.

8.3 Credits
-----------

With registered pins on both sides, the credit round trip is about six
cycles: the ``lcrdv`` register, the mesh's input register, its logic and flit
register, the block's input register and the RXREQ buffer write. One request
per cycle therefore needs at least six RXREQ credits, and eight are granted
against an eight-entry buffer, which holds every credited flit while decode
stalls. RXDAT always accepts a flit because the DBID reserves its row, so it
grants the CHI maximum of 15. The mesh needs to grant at least six TXRSP and
six TXDAT credits for full rate.

8.4 Channel rates
-----------------

At full rate in both directions RXREQ carries one read and one write per two
cycles, RXDAT and TXDAT carry two flits per line, and TXRSP carries DBIDResp
and Comp for each write. Each CHI channel is then busy every cycle, so a
ReadReceipt does not fit on TXRSP. With ordered reads and writes both at full
demand, TXRSP carries three flits per read and write pair, and each stream
falls to one line every three cycles. The full-rate workload therefore uses
reads with Order 0.

On AXI a line is two beats. At high rate that is 2 x 0.938 = 1.88 ns per
line on each of R and W, inside the 2 ns of the mesh side. At low rate it is
2.5 ns per line, so at low rate AXI sets the rate.

9 Floorplan
===========

9.1 Die size
------------

The die is an L, a 2:1 rectangle of width W and height H with the south-east
corner removed (0.45 W by 0.40 H) around the memory controller's scheduler.
Its area is (1 - 0.45 x 0.40) W H = 0.82 W H, which is 0.41 W² with H = W/2.
The first estimate and the derivation from the first synthesis are given
below. The outline that this derivation gave was frozen with the RTL at
263.52 by 131.76 um, with the notch corner at (144.72, 51.84) um, and the
flow takes it as given. The starting utilization then follows the netlist:
the register-true netlist of commit 1030cf1 fills 52.3% of the 26,874 um²
core.

=================================  ================  =====================
Item                               First estimate    First synthesis
=================================  ================  =====================
Standard cell area                 7,000 um²         10,394 um²
Macro area                         3,450 um²         3,452 um²
Utilization                        52%               51.5% of the core
Required L area                    20,100 um²        26,600 um²
W by H                             224 by 112 um     263.52 by 131.76 um
Notch corner (x, y)                123.2, 44.8 um    144.72, 51.84 um
Core area                                            26,874 um²
=================================  ================  =====================

The synthesized cell area is 48% over the estimate. The netlist holds 14,302
flops and 56,527 logic cells besides buffers. Every coordinate below is scaled
from W and H, so the regions keep their proportions.

The die is drawn as a polygon, and no row lies in the notch. Signals route on
M1 to M7.

9.2 Regions
-----------

The regions follow the data flow, as given below. Coordinates are from the
south-west corner.

=============  ===================================  =================================================
Region         Place                                Contents
=============  ===================================  =================================================
North band     Full width, top 30% (y > 92.2 um)    CHI pin registers, RXREQ buffer and trackers in
                                                    the centre, TXDAT assembly in the west, RXDAT
                                                    check and ECC encode in the east, TXRSP,
                                                    configuration and the write header macros
West body      x < 144.7 um, below the band         Read buffer macros in one row under the TXDAT
                                                    assembly, read header macros beside them, R
                                                    capture, ECC encode and AR issue against the
                                                    notch's west-facing edge
Inner corner   Around (144.7, 51.8) um              Request FIFO macros and pop, glitch-free mux
                                                    and ``mem_clk`` root
East arm       x > 144.7 um, 51.8 < y < 92.2 um     Write buffer macros spread along the arm, W
                                                    issue, AW issue and B capture against the
                                                    notch's north-facing edge
=============  ===================================  =================================================

The east arm is 118.8 um long and 40.4 um tall, so the 28.0 um write buffer
macros stand upright in it with 12.4 um to spare. The read data macros are
33.6 um tall and stand in the 92.2 um of the west body.

9.3 Pins
--------

The block has 1,854 signal pins, placed as given below. Pins on the north
edge use the vertical layers M5 and M7, and pins on the notch's west-facing
edge use the horizontal layers M4 and M6.

==================================  ======  ===========  ============  ====================
Edge                                Pins    Length (um)  um per pin    Groups
==================================  ======  ===========  ============  ====================
North                               1,077   263.5        0.24          CHI, ``mesh_clk``,
                                                                       ``mesh_rst_n``
Notch, west-facing                  356     51.8         0.15          AR, R, PLL clocks,
                                                                       ``mem_rst_n``,
                                                                       ``mem_clk_sel``
Notch, north-facing                 386     118.8        0.31          AW, W, B
West                                35      131.8        3.8           Test
==================================  ======  ===========  ============  ====================

The notch's west-facing edge is the densest. At every third track of M4
(0.144 um) and M6 (0.192 um) it offers 360 + 270 = 630 positions for 356
pins. Each CHI channel's pins are grouped above its logic, RXREQ at the
centre, and the memory clock and reset pins sit next to the inner corner.

9.4 Macros
----------

Macros stand upright (R0 or MY) with their pins facing the channel that holds
their logic. Each channel is wide enough for about five hold buffers per
input pin. No 40 um by 40 um cell of the bump grid holds more than two SRAMs
(section 10), so the five write buffer macros are spread along the whole arm
and the read header macros sit in a different cell from the read data row.
The placement script finds the macros by query and derives their positions
from the die and the data flow.

10 Power grid
=============

The grid runs from the M1 and M2 followpins to M8 and M9 straps, and the
block's supply pins are on M9. M7 carries signals and routing ends at M7. The
layers are given below, with each width and pitch per rail.

=====  ==========  ==============  =================================================
Layer  Width (um)  Pitch (um)      Use
=====  ==========  ==============  =================================================
M1     0.018       0.54            Followpins on every row
M2     0.018       0.54            Followpins on every row
M5     0.12        2.7             Vertical straps, 1.08 um pitch across the SRAMs'
                                   M4 rails
M6     0.288       5.4             Horizontal straps midway between the M8 straps,
                                   tied to M5
M8     1.2         5.4             Horizontal straps, via stacks to M5 at every
                                   crossing, 1.6 um where they cross an SRAM or its
                                   halo
M9     1.6         8.0             Vertical straps, 2.4 um where they cross an SRAM
                                   or its halo, block pins under the bump pads
=====  ==========  ==============  =================================================

Each rail is fed by the SoC's bumps, taken as 16 um pads on a 40 um pitch per
rail, the VSS pads offset by half a pitch in both axes. A pad feeds the M9
straps of its rail at every point under it, and at the 8 um pitch every pad
covers two of them. A pad that lies partly over the notch or the die edge
feeds the straps under the part that lies on the L. On the 263.52 by
131.76 um die, 18 VDD pads and 22 VSS pads reach the L, of which 3 and 7 only
in part. The same pin pieces give the feed points of the sign-off
configuration, 2 um apart along each piece.

The block is flat, so its own grid holds the whole limit of 3% (18.9 mV at
0.63 V) from the pads. With each SRAM taken as 3 mW, the 16 SRAMs draw
48 mW, about 1.7 W/mm² over the 28,560 um² of the L and 3.1 W/mm² in the
east arm. Two SRAMs in one 40 um cell draw 6 mW, or 9.5 mA per rail through
that cell's pads, and this is the most that any cell may hold. These are
estimates, because the SRAM power is a fixed figure rather than a model.

An early drop estimate on the floorplan checks the grid and the macro
spacing before placement is tuned. It lays the cells evenly along the rows
at an activity of 0.2 per cycle, holds tie cells still, and moves each clock
net's switching power from its root cell to the sinks, doubled for the tree.
Its figures on the frozen outline (``make drop``, commit 33f3f1e) are given
below. The figure after routing comes from sign-off's ir check.

=====  ===================  =====
Rail   Early drop at TT     Limit
=====  ===================  =====
VDD    0.83%                3%
VSS    1.09%                3%
=====  ===================  =====

11 Clock structure
==================

``mesh_clk`` enters at the centre of the north edge and its root is in the
north band. The ``mem_clk`` root is at the inner corner, one short trunk from
the PLL pins. The insertion limits match the neighbours' trees on the same
PLL outputs, so the port budgets hold between balanced clocks. The budgets
are given below.

==========================  ========================================================
Item                        Budget
==========================  ========================================================
``mesh_clk`` insertion      At most 350 ps
``mem_clk`` insertion       At most 400 ps from the PLL pins, of which the glitch-free
                            mux and the test mux take about 100 ps
Skew in each domain         At most 80 ps, SRAM clock pins included
SRAM clock pins             40 to 60 ps ahead of the mean register arrival
==========================  ========================================================

The SRAM clock pins of each domain are balanced as one group and placed early
to cover the macros' 50 ps hold on their inputs, at the cost of the same
amount of setup on paths into the macros. With the SRAM pins up to 60 ps
early and the whole domain within 80 ps, the registers spread over at most
20 ps after the mean.

12 Timing budgets
=================

The budgets at SS, with 30 ps of setup uncertainty and 5% OCV, are given
below.

=========================  ===========  ==========================================================
Path                       Period       Budget
=========================  ===========  ==========================================================
Match and allocate         1,000 ps     Register, fan-out of 42 bits to 1,344 comparator inputs
                                        (about 100 ps of buffering), compare, reduce, tracker
                                        select and state write, in under 800 ps
Read return, cycle 2       1,000 ps     240 ps SRAM, about 200 ps of syndrome, wire within 40 um
CHI ports                  1,000 ps     400 ps outside, 600 ps inside
AXI ports, high            938 ps       420 ps outside, 518 ps inside
AXI ports, low             1,250 ps     560 ps outside, 690 ps inside
Gray pointers, status                   0.8 ns maximum delay
=========================  ===========  ==========================================================

Every port is registered at the pin, so the inside figure holds one clock to
output or one setup and the wire to the pin. SLVT cells are at most 25% of all
cells. The flow names LVT first and allows SLVT only where repair needs it.

13 Test
=======

Full scan uses 16 chains of balanced length. Each chain stays within one clock
domain, and none ends on a synchronizer's first stage. The flops of
``snb_clk_mux`` are not scanned. A scan shift simulation flushes every chain.

14 Design decisions
===================

The decisions below are part of the design and are not found in CHI or AXI.

- Unit registers reset synchronously on the synchronized domain reset, because
  the kit's scan flops have no asynchronous reset.
- A ready write waits only for the reads that were ready by its own ready cycle,
  so reads cannot starve it (section 6).
- The poison mark is an unused odd-weight syndrome, so any single upset of a
  poisoned word stays uncorrectable (section 4.5). A poison flag outside the
  code keeps the poison through two upsets (section 4.6).
- After a mesh reset no DBID is granted until the memory side has sent every W
  beat of the AWs issued before the reset (section 7.2).
- The crossings recover from a reset of one side through the synchronized
  handshake of section 7.2, with no asynchronous clearing of the running
  side's pointers.
- CompData always goes to ReturnNID with ReturnTxnID, so there is no DMT enable.
- Requests that arrive while the memory domain is down wait in the RXREQ
  buffer, and requests that need a write tracker also wait out the write
  drain after a mesh reset.
