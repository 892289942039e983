=======================
snb integration notes
=======================

1 Block
=======

``snb`` is a CHI subordinate node (SN-F) that bridges one mesh cross-point to
the AXI4 port of a 32-bit LPDDR5X controller. It is one flat hard block,
placed 16 times in the SoC, once beside each controller. Every instance is
identical and needs no strap. The node ID in each response and data flit is
the TgtID of the request it answers. Every instance decodes the same
configuration window (0xFFFF_FFFF_F000 to 0xFFFF_FFFF_FFFF) from the address
alone, so the system address map must send each instance's window accesses
to that instance's node ID.

The outline is an L, a rectangle of 263.52 by 131.76 um with its south-east
corner (118.80 by 51.84 um) left for the memory controller's scheduler. The
pins are placed on the edges given below.

======================  ==========================================================  ========
Edge                    Pins                                                        Layers
======================  ==========================================================  ========
North                   CHI, ``mesh_clk`` and ``mesh_rst_n`` (RXREQ at the centre)  M5, M7
Notch, west-facing      AR, R, ``mem_pll_a``, ``mem_pll_b``, ``mem_rst_n`` and      M4, M6
                        ``mem_clk_sel`` (the last four next to the inner corner)
Notch, north-facing     AW, W, B                                                    M5, M7
West                    Test                                                        M4, M6
======================  ==========================================================  ========

Signals are routed on M1 to M7. The power grid takes M8 and M9 over the
whole L, and the supply pins are on M9 (section 8). The pin order along each
of the six edges is given with the views in doc/views.rst.

2 Clocks
========

The clocks are listed below with the insertion that the block keeps within.
``mesh_clk`` and the memory clocks are asynchronous, and every crossing
between them lies inside the block.

==============  ===================================  ====================  ======================================
Clock           Pin                                  Period                Insertion
==============  ===================================  ====================  ======================================
``mesh_clk``    ``mesh_clk``                         1.000 ns              At most 350 ps from the pin
``mem_clk``     ``mem_pll_a`` or ``mem_pll_b``,      0.938 ns in high,     At most 400 ps from the PLL pins
                through the glitch-free mux and      1.250 ns in low
                the DFT clock mux
``scan_clk``    ``scan_clk``                         10.0 ns               Not balanced against the functional
                                                                           trees
==============  ===================================  ====================  ======================================

The memory controller's tree runs on the same PLL outputs, and the mesh
cross-point on the same mesh clock. Both are balanced against the block's
insertion, because the port budgets of section 3 assume that the registers
on either side of a port are clocked at the same time. The measured
insertion and skew of each mode are given in the README.

``mem_clk_sel``, ``mesh_rst_n`` and ``mem_rst_n`` are asynchronous to every
clock. Their rules are given in sections 5.3 and 6.

3 Port timing
=============

Every input is captured in a register at its pin and every output is driven
from a register. The budgets below split each period between the outside and
the block. The outside part counts from the mean clock arrival at the
block's registers. The constraints drive each input with a
``BUFx4_ASAP7_75t_R`` and load each output with 5 fF, and the Liberty views
give the ports' timing with the SoC's own drivers and loads.

=================================  ==========  ===========  ===========  =========
Ports                              Mode        Outside      Inside       Period
=================================  ==========  ===========  ===========  =========
``chi_*``                          high, low   400 ps       600 ps       1,000 ps
``axi_*``                          high        420 ps       518 ps       938 ps
``axi_*``                          low         560 ps       690 ps       1,250 ps
Every port                         shift       2.5 ns       7.5 ns       10 ns
=================================  ==========  ===========  ===========  =========

The AXI ports are timed on ``mem_clk`` in each mode, at the period of the PLL
that the mux selects.

4 Mesh cross-point and home node
================================

The block grants the RXREQ and RXDAT credits, and the mesh grants the TXRSP
and TXDAT credits, as given below.

=========  ==========  =====================  ==================================================
Channel    Granted by  Credits                Condition
=========  ==========  =====================  ==================================================
RXREQ      Block       8                      One per free entry of the RXREQ buffer
RXDAT      Block       15                     Returned after each flit, independent of every
                                              other channel
TXRSP      Mesh        At least 6, up to 15   Six cover the credit round trip at one flit per
                                              cycle (specification section 8.3)
TXDAT      Mesh        At least 6, up to 15   As for TXRSP
=========  ==========  =====================  ==================================================

The mesh and the home node must also meet the conditions below.

- The mesh returns TXRSP and TXDAT credits independently of RXREQ. With every
  read tracker allocated and TXDAT credits withheld, RXREQ stops, so inbound
  requests would otherwise wait on outbound data, which CHI does not allow a
  subordinate node. The block has no retry, and this dependence is kept as a
  known deviation (interface specification, section 11).
- The home node sends ReadNoSnp, WriteNoSnpFull, WriteNoSnpPtl and
  PrefetchTgt. Every other opcode completes through its own response flow
  with NDERR and makes no AXI transfer. DoDWT and Excl are ignored.
- CompData always goes to ReturnNID with ReturnTxnID, so the home node
  chooses direct memory transfer for each read by the ReturnNID it sends.
- Full rate in both directions needs reads with Order 0, because ReadReceipts
  share TXRSP with DBIDResp and Comp.
- The requester sends write data promptly after DBIDResp, because that time
  is part of the write tracker's hold (section 5.2).

5 Memory controller
===================

5.1 AXI port
------------

The memory controller must meet the conditions below.

- It accepts W beats ahead of their AW, which AXI4 allows. The block never
  waits for a ready before asserting a valid.
- It stores ``axi_wuser`` with the data and returns it on ``axi_ruser``, one
  bit per 64-bit word. A controller that cannot store poison must return
  ``axi_ruser`` as 0, and poison written to memory is then lost.
- It accepts up to 64 outstanding reads and 32 outstanding writes, each with
  its own ID. R beats of different IDs may interleave.
- Its B latency, from the AW handshake to the B handshake, stays within the
  figures of section 5.2 where full write rate is needed.

``axi_rready`` and ``axi_bready`` are 1 whenever the memory domain runs, so R
and B are never held back by the block.

5.2 Write response latency
--------------------------

The requirement asks for full write rate at 32 write trackers while the AXI
B latency, from the AW handshake to the B handshake, stays under 64 cycles.
The block misses that bound at high rate, as derived below.

At 32 write trackers a write holds its tracker for at most 32 line intervals
at full write rate (specification section 8.2). The line interval is 2 ns at
1,066 MHz, where CHI sets the rate, and two ``mem_clk`` cycles (2.5 ns) at
800 MHz, where the W channel sets it (specification section 8.4). The hold
may therefore last at most 64 ns at high rate and 80 ns at low rate. It is
made of the parts below.

====================================  ===================================  ======================================
Part                                  Time                                 Source
====================================  ===================================  ======================================
Allocation to DBIDResp on the pins,   2 ``mesh_clk`` cycles                Design pipeline
and Comp on the pins to the next
allocation
DBIDResp to the last data flit        3.5 ns                               Requester, as in the workload run
Last data flit to the AW handshake    4.0 ns and 6.5 ``mem_clk`` cycles    10.1 ns measured at high rate
AW handshake to the B handshake       AXI B latency                        Memory controller
B handshake to Comp on the pins       7.0 ns and 2 ``mem_clk`` cycles      8.9 ns measured at high rate
====================================  ===================================  ======================================

The measured times come from the workload run of the testbench at high rate.
The ``mem_clk`` cycles in them are counted in the design. On the way out they
are half a cycle of mean synchronizer phase, the two synchronizer stages of
the request FIFO's write pointer, the FIFO read, two issue stages, the AW pin
register and the handshake. On the way back they are the B pin register and
the write-response FIFO write, after which the pointer crosses on
``mesh_clk``. The rest of each measured time is ``mesh_clk`` time and does
not change with the set point.

The block and the requester therefore take 16.5 ns plus 8.5 ``mem_clk``
cycles of the hold, and what is left of the longest hold is the AXI B
latency that full write rate allows. The derived figures and the limits
measured with the testbench run ``write_hold63`` are given below for each set
point.

=========  ========  ============  ==============  ====================  ====================
Set point  Period    Longest hold  Block and       AXI B latency,        AXI B latency,
                                   requester       derived               measured
=========  ========  ============  ==============  ====================  ====================
1,066 MHz  0.938 ns  64 ns         24.5 ns         42 cycles (39.4 ns)   40 cycles (37.5 ns)
800 MHz    1.250 ns  80 ns         27.1 ns         42 cycles (52.5 ns)   42 cycles (52.5 ns)
=========  ========  ============  ==============  ====================  ====================

At 800 MHz the measurement agrees with the derivation. The W channel holds
writes to 2.5 ``mesh_clk`` cycles per line at any AXI B latency, and the rate
stays at that bound (2.499) up to a latency of 42 cycles. It is 2.507 at 43
cycles and 2.720 at 48. Full write rate at 800 MHz is therefore one line
every two ``mem_clk`` cycles, not every two ``mesh_clk`` cycles.

At 1,066 MHz the measured limit is two cycles below the derived one. The
parts above come from the workload run, whose hold at an AXI B latency of 40
cycles is 62.0 ns. Under the full write load of ``write_hold63`` every
tracker is busy, so the hold reads about 32 times the cycles per line rather
than the sum of its parts, and it is 63.67 ns at the same latency. The rate
is 2.000 cycles per line at 40 cycles, 2.002 at 41, 2.015 at 42, 2.050 at
43 and 2.209 at 48. The measured 40 cycles is the limit to use, and it
holds only while the requester's data comes within 3.5 ns of its DBIDResp.
Each nanosecond by which the data comes later is taken from the AXI B
latency.

Without load (one write every eight cycles) the time from DBIDResp to Comp
is 62.77 ns at an AXI B latency of 44 cycles and 63.99 ns at 45 at 1,066 MHz,
and 62.80 ns at 31 cycles and 64.44 ns at 32 at 800 MHz. These figures
bound the response time of a single write and not the write rate.

At 63 cycles, the longest that the requirement's bound covers, the same sum
gives a hold of 24.5 + 59.1 = 83.6 ns at 1,066 MHz. Under full load the hold
is 32 times the cycles per line, so a line takes 2.61 cycles. The first
stream of ``write_hold63`` measures 2.610 against the goal of 2.0
(``bench_write_cycles_per_line_b63``), and the requirement's bound is
missed.

5.3 Set-point switch
--------------------

The memory controller changes set points with the AXI port idle, in the
steps below. Both PLLs run throughout.

1. It holds ``axi_arready``, ``axi_awready`` and ``axi_wready`` low and
   completes every transfer it has accepted, so that every AR has had its
   last R beat and every AW its B.
2. It changes ``mem_clk_sel`` (0 selects ``mem_pll_a``, 1 selects
   ``mem_pll_b``) and holds the new value for at least 8 ns.
3. It keeps its ready signals low for at least six ``mem_pll_b`` periods
   (7.5 ns) after the change, by which time ``mem_clk`` runs from the new
   PLL, and until its own clock has moved to the same PLL.
4. It raises its ready signals. Requests that arrived during the switch have
   waited in the request FIFO and are issued at the new rate.

A change of ``mem_clk_sel`` back within 8 ns can enable both PLL clocks in
the mux. The mux removes the old clock and starts the new one on low phases,
within the 5.63 ns that the specification derives in section 2.1. The
requirement allows no output phase shorter than the 469 ps high phase of
``mem_pll_a``. The narrowest phase measured with the routed delays of the
release is 468.1 ps at SS (run r27), the low phase of ``mem_pll_a`` in
steady state, which the README lists as open.

6 Resets
========

Each domain has its own reset pin. A reset is asserted asynchronously and
released through a two-stage synchronizer in its own domain, and either pin
may be asserted alone, at any time and for any length. The interface
specification (section 8) gives what each port does during and after each
reset and the first cycle in which it accepts a transfer. The SoC must meet
the conditions below.

- ``mesh_rst_n`` is asserted together with the reset of the mesh
  cross-point, and ``mem_rst_n`` together with the reset of the memory
  controller.
- The memory controller returns no R or B response for a transfer that was
  outstanding when ``mem_rst_n`` fell. The block fails those requests with
  NDERR.
- ``mem_pll_a`` and ``mem_pll_b`` run while ``mem_rst_n`` is low. The clock
  mux takes the reset only through two falling-edge stages on each PLL
  clock, and its enable flops have no other reset, so at power-up each PLL
  must give at least two falling edges before ``mem_rst_n`` rises.
- Each domain's clock runs when its reset pin rises. The unit registers
  reset synchronously, on the two edges after the rise that the
  synchronizer still holds low.
- The CHI control outputs (flitv, lcrdv, flitpend, link activation and
  sactive) are defined once ``mesh_clk`` has had one edge with
  ``mesh_rst_n`` low. The five AXI handshake outputs are held low by the
  memory reset itself, with no clock edge needed.

``mem_clk`` stops low during a memory reset and starts again on the selected
PLL clock after it.

7 Test
======

Full scan has 16 chains on ``scan_clk``, which comes from a test pin at
100 MHz. With ``scan_mode`` at 1 both clock roots take ``scan_clk`` and the
reset pins bypass their synchronizers, and with ``scan_en`` at 1 the chains
shift. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The test ports are
listed in the interface specification (section 2.1), and their pins are on
the west edge.

Each chain holds the flops of one clock domain. The stitching divides the 16
chains between the domains so that the longest chain is as short as it can
be, and orders each chain by location with its falling-edge flops first, so
that every bit moves once per ``scan_clk`` period. The scan input of each
flop is driven from the inverted output of the one before it, so a bit is
inverted at every flop. No chain ends on the first stage of a synchronizer.
The chains of the recent builds are given below.

=====================  ========================================  ========================================
Build                  ``mesh_clk`` chains                       ``mem_clk`` chains
=====================  ========================================  ========================================
r17, r18 (routed)      0 to 8, 914 or 915 flops                  9 to 15, 870 or 871 flops
r19 (placed)           0 to 8, 971 flops                         9 to 15, 879 or 880 flops
r23, r24 (routed)      0 to 8, 971 flops                         9 to 15, 879 or 880 flops
r25, r27 (routed)      0 to 7, 971 flops; 8, 972 flops           9 to 15, 888 or 889 flops
=====================  ========================================  ========================================

Placement writes each build's chain list (chain, domain, length and last
flop) to ``build/snb/scan/chains.txt``, and a pattern generator traces each
chain in the routed netlist from its ``scan_in`` pin. The four flops of the
glitch-free clock mux are not scanned, because they run on the PLL clocks,
and the 16 SRAMs have no test logic of their own and are reached only by
functional accesses.

Both reset pins must be asserted across any exit from ``scan_mode``. The
tester asserts ``mesh_rst_n`` and ``mem_rst_n``, sets ``scan_en`` and then
``scan_mode`` to 0, and releases the resets once the functional clocks run.
The block then starts from reset and not from the shifted state.
``scan_mode`` is static in functional operation.

8 Power
=======

The block has one supply (``VDD``) and its ground (``VSS``). Their pins are
on M9, at the top of a grid that runs from the M1 and M2 followpins through
M5 and M6 to M8 and M9 straps (specification section 10). The M9 straps run
north to south, 1.6 um wide (2.4 um over the SRAMs) at an 8 um pitch per
rail, and each rail's pins are the pieces of its straps that lie under the
SoC's bump pads.

The drop analysis takes the SoC's bumps as 16 um pads on a 40 um pitch per
rail. Measured from the south-west corner of the block, the VDD pads are
centred at (20 + 40i, 20 + 40j) um and the VSS pads at (40i, 40j) um, for
whole numbers i and j. The SoC
must place the block on that grid, so that every pad lies over the pins of
its own rail, or must feed the M9 pins through a grid of its own that is at
least as stiff.

The specification's limit of 3% of the supply per rail is the block's own
share of the SoC's static drop budget, counted from its M9 pins under the
pads to the cells. The drop of the SoC's grid and package up to the pads
adds to it, so the SoC must keep its own part within its total budget less
3%. The block's measured drop is given below. It comes from sign-off's ir
check on the released database (run r27) with the bump feed above, at TT,
where the block draws 188.5 mW on the workload in high mode. Each SRAM is
taken as its Liberty view's power plus 3 mW, about 8.6 mW, so these
figures are estimates and on the high side. The worst drop lies at the
request-FIFO macros at the inner corner.

=====  =====  =================
Rail   Limit  Measured (r27)
=====  =====  =================
VDD    3%     2.57% (18 mV)
VSS    3%     2.42% (17 mV)
=====  =====  =================

9 Hand-off views
================

``make views`` builds the hand-off views from the final routed database into
``build/snb/views/``. Their content, how each was read back and the pin order
table are described in doc/views.rst. The views come from the signed-off
database of the release and carry the open items that the README lists. The use of each view at the SoC is given below.

==============================  ====================================================================
View                            Use at the SoC
==============================  ====================================================================
GDS with fill                   Merged into the SoC layout for DRC and LVS. The platform's register
                                files have no GDS, so the 16 SRAMs have no layout in it, and the
                                SoC's DRC and LVS must treat them as black boxes.
LEF abstract                    Floorplan and routing of the SoC around the L
Pin order table                 Placement of the mesh cross-point's and the controller's pins
                                against the block's edges
Liberty, per mode at SS and FF  Timing of the SoC with the block as a model, setup at SS and hold at
                                FF in each mode
SDC, per mode                   The block's clocks, port budgets and the clock latencies that the
                                Liberty views assume
Netlist without supplies        Gate-level simulation and flat timing. Simulation needs the ASAP7
                                cell models and the register file models in ``sim/``, because the
                                platform's models of two of them have other ports.
Netlist with supplies           LVS of the SoC
SPEF, one for every corner      Flat timing of the SoC with the routed netlist
==============================  ====================================================================
