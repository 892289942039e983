==============================
snb interface specification
==============================

1 Design
========

``snb`` is a CHI subordinate node (SN-F) that connects one mesh cross-point to
the AXI4 manager port of a 32-bit LPDDR5X controller. Requests, write data,
responses and read data arrive and leave on four CHI channels in the mesh
clock domain (``mesh_clk``, 1,000 MHz). Memory traffic leaves on one AXI4 port
with 256-bit data and 6-bit IDs in the memory clock domain (``mem_clk``,
1,066 MHz at high rate and 800 MHz at low rate). A line is 64 bytes and
travels as two 256-bit flits on CHI and as two 32-byte beats on AXI.

The block holds 64 read trackers and 32 write trackers (``WR_TRACKERS``). A
newer access to a line that has an older write outstanding is held until that
write's B response has returned. Configuration registers are reached by
Device accesses to a reserved address window. The CHI flit formats are those
of AMBA 5 CHI Issue E with 48-bit addresses, 11-bit node IDs, 256-bit data,
DataCheck and Poison, and no RSVDC.

Every input is captured in a register at its pin, and every output is driven
from a register. The five AXI handshake outputs (``axi_arvalid``,
``axi_awvalid``, ``axi_wvalid``, ``axi_rready``, ``axi_bready``) pass one AND
gate after their register, with the synchronized memory reset as the other
input (section 2.1). Cycle numbers in this document count rising edges of the
clock named for the port.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset, set-point and test pins are listed below.

==================  =====  ===  ===========  ==================================================
Port                Width  Dir  Clock        Meaning
==================  =====  ===  ===========  ==================================================
``mesh_clk``        1      in                Mesh clock, 1.000 ns
``mesh_rst_n``      1      in   async        Mesh domain reset, active low
``mem_pll_a``       1      in                Memory PLL output for high rate, 0.938 ns
``mem_pll_b``       1      in                Memory PLL output for low rate, 1.250 ns
``mem_rst_n``       1      in   async        Memory domain reset, active low
``mem_clk_sel``     1      in   async        Set point: 0 selects ``mem_pll_a``, 1 selects
                                             ``mem_pll_b``
``scan_clk``        1      in                Test clock, 10.0 ns, drives both trees when
                                             ``scan_mode`` is 1
``scan_mode``       1      in   static       Test mode
``scan_en``         1      in   scan_clk     Scan shift enable
``scan_in``         16     in   scan_clk     Scan chain inputs, one per chain
``scan_out``        16     out  scan_clk     Scan chain outputs, one per chain
==================  =====  ===  ===========  ==================================================

``mesh_rst_n`` and ``mem_rst_n`` are asserted asynchronously and released
through a two-stage synchronizer in their own domain. The synchronized reset
rises at the second rising edge of the domain clock after the pin rises, so
the first edge at which the domain's registers leave their reset state is the
third. In this document that edge is called mesh edge 3 or mem edge 3.
``mem_clk`` stops low during a memory reset and starts again on the selected
PLL clock after ``mem_rst_n`` rises, and mem edges are counted on the
restarted clock. The restart waits for two falling edges of the selected PLL
clock, so mem edge 3 is the fourth or the fifth rising edge of that PLL clock
after ``mem_rst_n`` rises, depending on the phase of the rise. A pulse too
short to stop ``mem_clk`` leaves mem edge 3 on the third PLL edge.

Because ``mem_clk`` may stop before any edge reaches the registers, including
at power-up, the five AXI handshake outputs are held low by the synchronized
memory reset itself, from the assertion of ``mem_rst_n`` with no clock edge
needed, until mem edge 3.

2.2 CHI
-------

The CHI pins are listed below. Every CHI pin is timed on ``mesh_clk``.

==========================  =====  ===  ==========================================
Port                        Width  Dir  Meaning
==========================  =====  ===  ==========================================
``chi_rx_linkactivereq``    1      in   RX link activation request from the mesh
``chi_rx_linkactiveack``    1      out  RX link activation acknowledge
``chi_tx_linkactivereq``    1      out  TX link activation request to the mesh
``chi_tx_linkactiveack``    1      in   TX link activation acknowledge
``chi_rx_sactive``          1      in   Mesh has transactions outstanding (not used)
``chi_tx_sactive``          1      out  Block has transactions outstanding
``chi_rxreq_flitpend``      1      in   RXREQ flit pending (not used)
``chi_rxreq_flitv``         1      in   RXREQ flit valid
``chi_rxreq_flit``          148    in   RXREQ flit
``chi_rxreq_lcrdv``         1      out  RXREQ link credit, one per cycle asserted
``chi_rxdat_flitpend``      1      in   RXDAT flit pending (not used)
``chi_rxdat_flitv``         1      in   RXDAT flit valid
``chi_rxdat_flit``          418    in   RXDAT flit
``chi_rxdat_lcrdv``         1      out  RXDAT link credit
``chi_txrsp_flitpend``      1      out  TXRSP flit pending
``chi_txrsp_flitv``         1      out  TXRSP flit valid
``chi_txrsp_flit``          73     out  TXRSP flit
``chi_txrsp_lcrdv``         1      in   TXRSP link credit from the mesh
``chi_txdat_flitpend``      1      out  TXDAT flit pending
``chi_txdat_flitv``         1      out  TXDAT flit valid
``chi_txdat_flit``          418    out  TXDAT flit
``chi_txdat_lcrdv``         1      in   TXDAT link credit from the mesh
==========================  =====  ===  ==========================================

2.3 AXI
-------

The AXI4 manager pins are listed below. Every AXI pin is timed on
``mem_clk``. The user signals carry poison, one bit per 64-bit word, because
AXI4 has no poison field.

=====================  =====  ===  ===============================================
Port                   Width  Dir  Meaning
=====================  =====  ===  ===============================================
``axi_arid``           6      out  Read tracker index
``axi_araddr``         48     out  Read address
``axi_arlen``          8      out  Beats minus one (0 or 1)
``axi_arsize``         3      out  Always 5 (32 bytes)
``axi_arburst``        2      out  INCR or WRAP
``axi_arlock``         1      out  Always 0
``axi_arcache``        4      out  From MemAttr
``axi_arprot``         3      out  From NS
``axi_arqos``          4      out  Request QoS
``axi_arvalid``        1      out  AR valid
``axi_arready``        1      in   AR ready
``axi_rid``            6      in   Read tracker index
``axi_rdata``          256    in   Read data
``axi_rresp``          2      in   Read response
``axi_rlast``          1      in   Last beat of the burst
``axi_ruser``          4      in   Poison, bit w for bytes 8w to 8w+7
``axi_rvalid``         1      in   R valid
``axi_rready``         1      out  R ready, 1 whenever the memory domain runs
``axi_awid``           6      out  {0, write tracker index}
``axi_awaddr``         48     out  Write address
``axi_awlen``          8      out  Beats minus one (0 or 1)
``axi_awsize``         3      out  Always 5 (32 bytes)
``axi_awburst``        2      out  Always INCR
``axi_awlock``         1      out  Always 0
``axi_awcache``        4      out  From MemAttr
``axi_awprot``         3      out  From NS
``axi_awqos``          4      out  Request QoS
``axi_awvalid``        1      out  AW valid
``axi_awready``        1      in   AW ready
``axi_wdata``          256    out  Write data
``axi_wstrb``          32     out  Byte strobes
``axi_wuser``          4      out  Poison, bit w for bytes 8w to 8w+7
``axi_wlast``          1      out  Last beat of the burst
``axi_wvalid``         1      out  W valid
``axi_wready``         1      in   W ready
``axi_bid``            6      in   {0, write tracker index}
``axi_bresp``          2      in   Write response
``axi_bvalid``         1      in   B valid
``axi_bready``         1      out  B ready, 1 whenever the memory domain runs
=====================  =====  ===  ===============================================

3 CHI link layer
================

3.1 Flit layouts
----------------

The request flit is 148 bits wide, with fields in CHI Issue E order from
bit 0. The fields that the block uses are marked.

==================  ========  ====  ==============================================
Field               Bits      Used  Use
==================  ========  ====  ==============================================
QoS                 3:0       yes   Copied to responses and AXI QoS
TgtID               14:4      yes   Becomes SrcID of every response
SrcID               25:15     yes   Home node, target of responses
TxnID               37:26     yes   Returned in responses
ReturnNID           48:38     yes   Target of CompData and DataSepResp
Endian              49
ReturnTxnID         61:50     yes   TxnID of CompData and DataSepResp
Opcode              68:62     yes
Size                71:69     yes   2^Size bytes
Addr                119:72    yes
NS                  120       yes   AxPROT[1]
LikelyShared        121
AllowRetry          122             No retry is ever given
Order               124:123   yes   Nonzero asks for ReadReceipt
PCrdType            128:125
MemAttr             132:129   yes   [0] EWA, [1] Device, [2] Cacheable,
                                    [3] Allocate
SnpAttr             133
DoDWT               134             Direct write transfer is not supported
LPID                142:135
Excl                143             Exclusive accesses are treated as normal
ExpCompAck          144
TagOp               146:145
TraceTag            147       yes   Copied to responses
==================  ========  ====  ==============================================

The response flit is 73 bits wide and is laid out as follows.

==================  ========
Field               Bits
==================  ========
QoS                 3:0
TgtID               14:4
SrcID               25:15
TxnID               37:26
Opcode              42:38
RespErr             44:43
Resp                47:45
FwdState            50:48
CBusy               53:51
DBID                65:54
PCrdType            69:66
TagOp               71:70
TraceTag            72
==================  ========

The data flit is 418 bits wide on both RXDAT and TXDAT and is laid out as
follows. On RXDAT the block uses Opcode, TxnID, DataID, BE, Data, DataCheck
and Poison, and ignores every other field.

==================  ========
Field               Bits
==================  ========
QoS                 3:0
TgtID               14:4
SrcID               25:15
TxnID               37:26
HomeNID             48:38
Opcode              52:49
RespErr             54:53
Resp                57:55
DataSource          61:58
CBusy               64:62
DBID                76:65
CCID                78:77
DataID              80:79
TagOp               82:81
Tag                 90:83
TU                  92:91
TraceTag            93
BE                  125:94
Data                381:126
DataCheck           413:382
Poison              417:414
==================  ========

Byte i of the data is Data[8i+7:8i]. DataCheck[i] is odd parity over byte i,
so the byte and its check bit together hold an odd number of ones. Poison[w]
covers bytes 8w to 8w+7.

3.2 Link activation
-------------------

The RX link (RXREQ and RXDAT) is driven by the mesh through
``chi_rx_linkactivereq`` and goes through STOP, ACTIVATE, RUN and DEACTIVATE.
The block asserts ``chi_rx_linkactiveack`` at most three cycles after the
first ``mesh_clk`` edge at which ``chi_rx_linkactivereq`` is 1, and never
before mesh edge 3. Credits are granted only while the RX link is in RUN.
Flits received in RUN and DEACTIVATE are accepted, and ``flitv`` is ignored in
STOP and ACTIVATE. After the request falls, the mesh returns every credit it
holds, and the block deasserts the acknowledge once all 8 RXREQ and all 15
RXDAT credits are back.

The TX link (TXRSP and TXDAT) follows the RX link. ``chi_tx_linkactivereq``
is asserted once the RX link is in RUN and the TX link is in STOP, and is
deasserted when the RX link leaves RUN. The block sends flits only while the
TX link is in RUN. In DEACTIVATE it returns every TXRSP and TXDAT credit that
it holds with link flits, and the TX link reaches STOP when the mesh
deasserts ``chi_tx_linkactiveack``. Responses and data that are owed while
the TX link is down wait in the block and are sent after the next activation.

``chi_txrsp_flitpend`` and ``chi_txdat_flitpend`` are asserted in every
cycle in which the TX link is in RUN or DEACTIVATE. ``chi_tx_sactive`` is
asserted while a request waits in the RXREQ buffer, a final response or data
flit is owed, or write data is still expected. The flitpend inputs and
``chi_rx_sactive`` are not used.

3.3 Credits
-----------

The credit counts are given in the table below. Each asserted ``lcrdv`` cycle
grants one credit.

=========  ========  =======================================================
Channel    Credits   Rule
=========  ========  =======================================================
RXREQ      8         One per free entry of the eight-entry RXREQ buffer.
                     A credit is returned each time decode takes a request
                     from the buffer.
RXDAT      15        RXDAT always accepts a flit, so each credit is returned
                     after its flit without waiting on any other channel.
TXRSP      up to 15  Granted by the mesh. One is used per flit.
TXDAT      up to 15  Granted by the mesh. One is used per flit.
=========  ========  =======================================================

On entering RUN the block grants its RXREQ and RXDAT credits at one per
cycle on each channel. The block counts every ``chi_txrsp_lcrdv`` and
``chi_txdat_lcrdv`` received while the TX link is out of STOP.

3.4 Link flits
--------------

A flit with opcode 0 (LCrdReturn) is a link flit. On RXREQ and RXDAT a link
flit returns one credit to the block. It is counted at the pin register and
is never decoded as a request or written into the write buffer. The link
flits that the block sends on TXRSP and TXDAT have every field zero.

4 Transactions
==============

4.1 Decode and trackers
-----------------------

Decode takes one request per cycle from the head of the RXREQ buffer, in
arrival order. A request waits at the head, and blocks every request behind
it, while the tracker it needs is busy, while the memory side is down after a
reset (section 8), or, for a request that needs a write tracker, while the
write drain after a mesh reset is in progress. The tracker that each kind of
request holds is given in section 4.2. A read tracker is free again after the
last data flit of its request has been sent, and a write tracker after the
last response of its request has been sent.

An address with Addr[47:12] all ones lies in the configuration window
(0xFFFF_FFFF_F000 to 0xFFFF_FFFF_FFFF). The window is decoded from the address
alone. A window access is never sent to AXI and takes no part in the line
match. All other addresses are memory. The line of an access is Addr[47:6].

4.2 Response flows
------------------

The flows are listed below, with the tracker that each request holds. Every
response named is sent once. NDERR flows make no AXI traffic. Their data
flits are still written into the write buffer, so they are checked against
DataCheck and take a pending write-buffer injection like any other
(sections 4.5 and 6).

=====================  ===========  =======  ===================================================
Request                Opcode       Tracker  Flow
=====================  ===========  =======  ===================================================
ReadNoSnp              0x04         read     ReadReceipt to SrcID at allocation if Order is
                                             nonzero. One AR. CompData to ReturnNID, two flits
                                             for Size 6 (critical chunk first), one flit
                                             otherwise.
ReadNoSnp, window      0x04         read     Device, Size 5 or less. ReadReceipt if Order is
                                             nonzero. One CompData flit with the register
                                             block.
WriteNoSnpFull         0x1D         write    DBIDResp at allocation. Two data flits in. One AW
                                             and two W beats once both flits are in and the
                                             write is not held. Comp after the B response.
WriteNoSnpPtl          0x1C         write    As WriteNoSnpFull for Size 6. For Size 5 or less,
                                             one data flit and one W beat.
WriteNoSnpPtl, window  0x1C         write    Device, Size 5 or less. DBIDResp. One data flit,
                                             which updates the registers. Comp after the
                                             update.
Cancelled write        0x1C, 0x1D   write    Comp with RespErr OK once every expected flit is
                                             in and the write is not held. No AXI.
PrefetchTgt            0x3A         none     No response and no AXI.
PCrdReturn             0x05         none     No response.
CMO                    0x08, 0x09,  write    Comp with NDERR. The opcodes are CleanShared,
                       0x0A, 0x27,           CleanInvalid, MakeInvalid, CleanSharedPersist and
                       0x44                  WriteNoSnpZero.
CleanSharedPersistSep  0x13         write    CompPersist with NDERR.
ReadNoSnpSep           0x11         read     ReadReceipt to SrcID. DataSepResp to ReturnNID,
                                             one or two flits by Size, zero data, Poison clear,
                                             NDERR.
Write with CMO         0x50 to      write    CompDBIDResp with NDERR. The data flits (two for
                       0x52, 0x60            Size 6, otherwise one) are taken and dropped.
                       to 0x62
AtomicStore            0x28 to      write    CompDBIDResp with NDERR. One data flit is taken
                       0x2F                  and dropped.
AtomicLoad             0x30 to      write,   DBIDResp. One data flit is taken and dropped.
                       0x37         read     Then one CompData flit to SrcID with TxnID, zero
                                             data, Poison clear, NDERR.
AtomicSwap             0x38         write,   As AtomicLoad.
                                    read
AtomicCompare          0x39         write,   As AtomicLoad.
                                    read
Any other opcode                    write    Comp with NDERR.
=====================  ===========  =======  ===================================================

A window access that is not listed above as a window flow (for example a
Normal access, a Size of 6 or a WriteNoSnpFull) completes through the flow
of its opcode with NDERR, and its data updates no register. Its data flits
are still checked against DataCheck and counted (sections 4.5 and 6). A window
ReadNoSnp of that kind returns zero data with Poison clear, and a window
write of that kind gets Comp with NDERR also when it is cancelled.

Every DBIDResp carries RespErr OK. The order between a ReadReceipt and the
CompData of the same read is free, as is the order between a ReadReceipt and
a DataSepResp, because they travel on different channels and are consumed by
different nodes (see "ARM CHI Requester Node: DataSepResp and RespSepData
Order Ambiguity", section Memory Coherency and Protocol Compliance in CHI
Separated Responses). A DBIDResp is always sent before the Comp or CompData
of the same request.

4.3 Response fields
-------------------

Every TXRSP flit except a link flit is filled as shown below.

==========  ===========================================================
Field       Value
==========  ===========================================================
QoS         Request QoS
TgtID       Request SrcID
SrcID       Request TgtID
TxnID       Request TxnID
Opcode      Comp 0x04, CompDBIDResp 0x05, DBIDResp 0x06, ReadReceipt 0x08,
            CompPersist 0x0D
RespErr     OK, or as given in sections 4.2 and 5.4
Resp        0
FwdState    0
CBusy       0
DBID        {7'b0, write tracker} in DBIDResp and CompDBIDResp, 0 otherwise
PCrdType    0
TagOp       0
TraceTag    Request TraceTag
==========  ===========================================================

4.4 Data flit fields
--------------------

Every TXDAT flit except a link flit is filled as shown below. CompData always
goes to ReturnNID with ReturnTxnID, so the home node chooses direct memory
transfer for each request by the ReturnNID it sends. The atomic CompData of
section 4.2 is the one exception and goes to SrcID with TxnID.

==========  ==============================================================
Field       Value
==========  ==============================================================
QoS         Request QoS
TgtID       Request ReturnNID
SrcID       Request TgtID
TxnID       Request ReturnTxnID
HomeNID     Request SrcID
Opcode      CompData 0x4, DataSepResp 0xB
RespErr     From the line's AXI response (section 5.4), or NDERR
Resp        UC (0b010)
DataSource  0
CBusy       0
DBID        Request TxnID
CCID        Request Addr[5:4]
DataID      {chunk, 0}, where chunk is the 32-byte half of the line
TagOp       0
Tag         0
TU          0
TraceTag    Request TraceTag
BE          All ones
Data        The 32-byte chunk, zero in every poisoned word
DataCheck   Odd parity of each byte of Data as sent
Poison      Set for each word with an uncorrectable error or received
            with ``axi_ruser`` set
==========  ==============================================================

A read of Size 6 returns two flits, and the first is the critical chunk
(DataID {Addr[5], 0}), followed by the other half. A read of Size 5 or less
returns the whole 32-byte chunk that holds it in one flit with DataID
{Addr[5], 0}. Bytes outside the requested Size carry the memory contents. The
wrap order and the 32-byte chunk follow the unaligned read example in
"Testing OpenNCB through AMBA CHI specs", section Back to the problem.

A poisoned word leaves as zero data with DataCheck bits that match zero data
(all ones for those bytes), so no DataCheck error is seen on a poisoned word.
The two flits of a line are sent in order. Flits of different lines may
interleave, and the order of CompData between different reads is free.

4.5 Write data
--------------

A data flit on RXDAT belongs to the write tracker given by TxnID[4:0] and is
stored in row {TxnID[4:0], DataID[1]}. A write expects two flits when its
Size is 6 and one flit otherwise. The flits of one write may arrive in either
order. A write is complete when its expected flits are in. If any of them has
opcode WriteDataCancel (0x7) the write is cancelled. Other opcodes are taken
as write data (NCBWrData, 0x3).

Each flit except WriteDataCancel is checked against its DataCheck, in every
byte whatever its BE. A 64-bit word with Poison set or with a DataCheck error
in any of its bytes is marked poisoned in the write buffer and leaves on W
with its ``axi_wuser`` bit set. A DataCheck error does not change the RespErr
of the Comp. Data sent with a DBID that is not allocated is a requester error,
and its effect is undefined.

5 AXI transfers
===============

5.1 Addresses
-------------

Each memory request makes one AXI transfer, with the fields given below.

==========  =====================  ===============  =====================  ===============
Field       Read, Size 6           Read, Size <= 5  Write, two flits       Write, one flit
==========  =====================  ===============  =====================  ===============
ID          Read tracker           Read tracker     {0, write tracker}     {0, write tracker}
ADDR        {Addr[47:5], 5'b0}     {Addr[47:5],     {Addr[47:6], 6'b0}     {Addr[47:5],
                                   5'b0}                                   5'b0}
LEN         1                      0                1                      0
SIZE        5                      5                5                      5
BURST       WRAP (2'b10)           INCR (2'b01)     INCR                   INCR
LOCK        0                      0                0                      0
CACHE       See below              See below        See below              See below
PROT        {0, NS, 0}             {0, NS, 0}       {0, NS, 0}             {0, NS, 0}
QOS         Request QoS            Request QoS      Request QoS            Request QoS
==========  =====================  ===============  =====================  ===============

A two-beat read is a WRAP burst that starts at the critical chunk. AxCACHE is
formed from MemAttr: bit 0 is EWA, bit 1 is the inverse of Device, and bits 2
and 3 are each set when Cacheable and Allocate are both set. An ID is never
reused while a transfer with that ID is outstanding, so R beats of one ID
arrive in order and beats of different IDs may interleave freely.

5.2 Write beats
---------------

W beats follow AW order. They do not wait for the AW handshake, so a W beat
can be presented before, with or after its AW. Beat k of a two-beat write
carries bytes 32k to 32k+31 of the line from row {DBID, k}. A one-beat write
carries row {DBID, Addr[5]}. ``axi_wstrb`` is the BE of the flit,
``axi_wlast`` is set on the last beat, and ``axi_wuser[w]`` is set for each
poisoned or uncorrectable word. The data of a word with ``axi_wuser`` set is
undefined. Single-bit errors in the write buffer are corrected. A word that
is uncorrectable in the write buffer leaves with all eight of its strobes
set, whatever the flit's BE, because its stored BE may be damaged and the
whole word must be written poisoned.

5.3 Read and write responses
----------------------------

``axi_rready`` and ``axi_bready`` are held at 1 whenever the memory domain is
out of reset. An R beat with ``axi_ruser[w]`` set marks word w poisoned.
The RRESP of a line is the worst over its beats, in the order OKAY, SLVERR,
DECERR, and EXOKAY counts as OKAY. The read buffer corrects single-bit errors
and marks a word with an uncorrectable error poisoned.

5.4 Error mapping
-----------------

Errors are mapped to CHI as given below.

============================================  ==================================
Event                                         CHI result
============================================  ==================================
RRESP SLVERR on any beat of a line            RespErr DERR on both flits
RRESP DECERR on any beat of a line            RespErr NDERR on both flits
BRESP SLVERR                                  Comp with DERR
BRESP DECERR                                  Comp with NDERR
Uncorrectable word in the write buffer        ``axi_wuser`` set, Comp with DERR
Poison or DataCheck error on write data       ``axi_wuser`` set, Comp from BRESP
``axi_ruser`` set on a word                   Poison set, zero data
Uncorrectable word in the read buffer         Poison set, zero data, RespErr
                                              from RRESP
Memory domain reset with the request open     NDERR (section 8.2)
============================================  ==================================

BRESP DECERR gives NDERR even when the write buffer held an uncorrectable
word.

A poisoned word that takes one or two upsets in either buffer stays poisoned
and is also counted as uncorrectable. In the write buffer such a word
therefore gives Comp with DERR, and in the read buffer it counts in UE_COUNT
and ERR_STATUS[2]. A poisoned word with no upset is poisoned and counted as
neither. A SEC-DED code with a poison syndrome alone cannot tell a poisoned
word with two flips from a single-bit error (with the pair of data bits that
ECC_INJECT flips, the syndrome 0x7F of the mark becomes 0x62, the column of
data bit 31), so each word also carries a poison flag that two upsets cannot
reach (design specification, section 4.6).

6 Configuration registers
=========================

Registers are 64 bits wide at 8-byte offsets from 0xFFFF_FFFF_F000. A window
access reads or writes the aligned 32-byte block at offset Addr[11:5], and the
flit carries the four registers of that block in their own byte lanes (the
register at offset 0x018 occupies bytes 24 to 31). The flit has DataID
{Addr[5], 0}. A read returns all four registers. A write updates each byte
whose BE bit is set. Offsets not listed read as zero and ignore writes.

The register map is given below.

======  ============  ======  ==================================================
Offset  Name          Access  Content
======  ============  ======  ==================================================
0x000   ID            RO      0x534E_4201_4020_0000: [63:48] 0x534E, [47:40] 0x42,
                              [39:32] version 0x01, [31:24] read trackers (64),
                              [23:16] write trackers (32), [15:0] 0
0x008   ECC_INJECT    RW      [1:0] write buffer, [3:2] read buffer. 1 flips one
                              data bit and 2 flips two data bits. 3 is reserved.
0x010   ERR_STATUS    RW1C    [0] DataCheck error on write data, [1] read buffer
                              corrected error, [2] read buffer uncorrectable
                              error, [3] write buffer uncorrectable error, [4]
                              AXI read error response, [5] AXI write error
                              response
0x018   CE_COUNT      RW      [31:0] read buffer corrected errors, saturating.
                              Any write clears it.
0x020   UE_COUNT      RW      [31:0] uncorrectable errors of both buffers,
                              saturating. Any write clears it.
0x028   DCHK_COUNT    RW      [31:0] write data flits with a DataCheck error,
                              saturating. Any write clears it.
0x030   ERR_ADDR      RO      [47:0] Addr of the last read request that returned
                              a read buffer uncorrectable word
0x038   SCRATCH       RW      64 bits
======  ============  ======  ==================================================

A write to a counter clears it when its BE covers at least one byte of that
register. The write-buffer injection applies to word 0 of the next data flit
written into the write buffer after the flit that set it, whichever write that
flit belongs to, and the field then clears, also when that flit sets it again.
Every data flit except WriteDataCancel is written, window writes and dropped
data included. A window write of ECC_INJECT whose data flit arrives in the
cycle after the flit that took an injection takes none itself and sets the
field again, and the next data flit takes the new injection. The read-buffer
injection is carried by the next read pushed to the request FIFO, applies to
word 0 of the first R beat of that read, and the field clears when the read is
pushed. Counters count flits and W beats that hold at least one affected word.
Status bits and counters are updated no later than the cycle in which the flit
or Comp that carries the error is sent. A poison mark received on write data
or on ``axi_ruser`` is not an error of the block and is not counted. Every
register except ID is cleared by a mesh reset and kept through a memory reset.

7 Ordering
==========

7.1 Same-line accesses
----------------------

Each write tracker keeps its line and a youngest flag that is set while it is
the newest write to that line that has not been released. A new memory access
is matched against the write trackers in the cycle it is allocated. It
matches only the youngest write to its line, so at most one tracker matches,
and a matching access is allocated at once and held. A new write becomes the
youngest and clears the flag of the write it matched. Reads are never
matched against.

A write is released when its B response returns, or when it completes without
AXI (cancelled, or failed by a memory reset) while it is not itself held.
Every access held on it is released in that cycle, and it leaves the match in
the same cycle. A held read is sent to AXI after its release. A held write
still gets its DBIDResp at allocation and takes its data, and is sent to AXI
after its release.

Two accesses to one line meet with the outcomes given below. "Older" means
earlier on RXREQ.

========================================  ===============================================
Case                                      Outcome
========================================  ===============================================
Older write, newer write                  The newer AW is issued only after the older
                                          B has been received. Memory holds the newer
                                          bytes over the older ones.
Older write, newer read                   The AR is issued only after the write's B
                                          has been received. The read returns the
                                          written data.
Older read, newer write                   The write is not held. The read is pushed to
                                          the request FIFO first, and the AW waits until
                                          the read's last R beat has been received. The
                                          read returns the data from before the write.
Older read, newer read                    Not ordered. Both return the same data unless
                                          a write lies between them.
Write W1, read R, write W2                R and W2 both wait on W1. At W1's release R is
                                          pushed first and W2's AW waits for R's last
                                          beat. R returns W1's data.
Write W1, write W2, read R                W2 waits on W1, and R waits on W2. R returns
                                          W2's data.
Match in the cycle of a release           The released write no longer matches, so the
                                          new access is not held. Any B of the released
                                          write has already been received.
Cancelled write with waiters              The waiters are released when the cancelled
                                          write completes and is not itself held, so they
                                          never pass the write it waited on.
Access held on a failed write             Released by that failure. If it was allocated
                                          before the memory reset it fails with NDERR,
                                          and otherwise it is served normally.
Comp order of two writes to one line      Free.
========================================  ===============================================

7.2 Shared resources
--------------------

The outcome wherever two accesses can meet on one tracker, buffer row or FIFO
entry is given below.

========================================  ===============================================
Case                                      Outcome
========================================  ===============================================
Write tracker reuse                       A write tracker is freed once its Comp has
                                          been sent and can be allocated in the next
                                          cycle. No access waits on it by then, because
                                          its release cleared every hold on it.
DBID reuse                                A DBID is never granted while an earlier
                                          request that was given it still owes a
                                          response. It can be granted again right after.
Read tracker reuse                        A read tracker, its ARID and its two read
                                          buffer rows are reused only after the last
                                          data flit of the previous read has been sent.
Write buffer rows                         Rows {DBID, 0} and {DBID, 1} are written only
                                          by the write holding that DBID. Its W beats
                                          are sent before its B can return, so the rows
                                          are free before the DBID is reused.
After a mesh reset                        No DBID is granted until every W beat of every
                                          AW issued before the reset has been sent.
Request FIFO entry                        One access per entry. Entries are popped in
                                          push order. AR requests leave in that order,
                                          as do AW requests. The order between an AR
                                          and an AW of different lines is free.
Completion entries                        Completion FIFOs hold one entry per tracker
                                          and cannot overflow.
Two window writes to one register         Applied in RXDAT order of their data flits.
Window write, then window read            A read allocated after the write's Comp has
                                          been sent returns the new value. Otherwise the
                                          order is free.
Window access and memory access           Never ordered. Window accesses are not
                                          matched and release nothing.
Requests to different lines               Not ordered. A write can still be delayed by a
                                          read to another line (section 7.3).
========================================  ===============================================

7.3 Scheduling rules
--------------------

Reads become ready at allocation, or at their release if held. A write
becomes ready when its expected flits are in and it is not held. The request
scheduler pushes ready reads ahead of ready writes, with one limit: a ready
write waits only for the reads that were ready by the cycle in which it became
ready. A read to a line is therefore always pushed before a newer write to that
line, and a write is never delayed indefinitely by later reads.

The AXI side keeps a folded tag of the line of every read taken from the
request FIFO until its last R beat. A write at the head of the FIFO waits
while any tag equals its own, and the requests behind it wait with it. Two
different lines can share a tag, in which case the write is only delayed.

8 Resets
========

8.1 Mesh reset alone
--------------------

A mesh reset clears the CHI link layer, the RXREQ buffer, every tracker and
the configuration registers, and the cross-point is reset with it. While
``mesh_rst_n`` is low the links are in STOP, no credit is granted and no flit
is sent.

The memory side keeps running. AR and AW requests that are already presented
stay valid until their handshake. Every AR and AW issued before the reset
becomes stale: the W beats of stale AWs are still sent, ``axi_rready`` and
``axi_bready`` stay at 1, and stale R and B responses are dropped and set no
status bit. Requests in the request FIFO that had not been taken are
discarded. No new request is taken from the FIFO until every stale transfer
has returned.

After the reset, the block serves no request until the crossing handshake is
complete. It grants no DBID, and takes no request that needs a write tracker,
until the memory side has sent every W beat of the stale AWs. Reads that
reach the head of the RXREQ buffer are allocated meanwhile and wait in
the request FIFO until the stale transfers have returned.

8.2 Memory reset alone
----------------------

A memory reset clears the AXI side and its record of outstanding transfers,
and the memory controller is reset with it. From the first ``mem_clk`` edge
after ``mem_rst_n`` falls, ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``,
``axi_rready`` and ``axi_bready`` are 0.

The mesh side sees the reset within one ``mem_clk`` period and three
``mesh_clk`` cycles, however short the pulse. Every allocated memory access
then fails with NDERR, and no request is taken from the RXREQ buffer. Window
accesses and NDERR flows complete as usual. A read fails with CompData
carrying Poison on every word and zero data, with the flit count of its Size.
A write fails with Comp once its expected flits are in. An access held on a
failed write is released by it and fails the same way. A read whose line
completion reached the mesh side before the reset was seen returns its data
normally, a write whose B had been received gets its normal Comp, and a
cancelled write whose flits were all in and that was no longer held gets Comp
with OK.
The CHI links stay up, and requests that arrive during the reset wait in the
RXREQ buffer and are served once the memory side is up.

8.3 First transfer after a reset
--------------------------------

The crossing handshake completes at most 4 cycles of each clock after the
later of the two synchronized resets is released (mesh edge 2 or mem edge 2).
The first cycle in which each port can accept a transfer is given below. A
port accepts nothing while the logic behind it is in reset.

======================  ===========================================  ============================================
Port                    After a mesh reset                           After a memory reset
======================  ===========================================  ============================================
RX link handshake       From mesh edge 3                             Not interrupted
RXREQ                   From the first credit, which follows the     Throughout, against credits. Requests wait
                        RX link's entry into RUN. Requests wait in   in the buffer and are served after the
                        the buffer until the handshake, and those    handshake.
                        needing a write tracker until the W beats
                        of stale AWs have been sent.
RXDAT                   From the first credit                        Throughout
TXRSP, TXDAT credits    Counted once ``chi_tx_linkactivereq`` is     Throughout
                        asserted
``axi_rready``          Not interrupted                              1 from mem edge 3
``axi_bready``          Not interrupted                              1 from mem edge 3
AR, AW, W offered       Stale W beats continue. New AR and AW        The first AR or AW follows the first request
                        follow the return of every stale transfer.   served after the handshake.
======================  ===========================================  ============================================

When both resets are asserted together, each port behaves as after its own
domain's reset, and the handshake completes at most 4 cycles of each clock
after the later release. Both reset pins must be asserted across any exit
from ``scan_mode``.

9 Set-point switch
==================

The memory controller changes set points with the AXI port idle: every AR
has had its last R beat, every AW its B, and the controller holds
``axi_arready``, ``axi_awready`` and ``axi_wready`` low. Both PLLs run
throughout. After ``mem_clk_sel`` changes, ``mem_clk`` moves to the new clock
within six ``mem_pll_b`` periods (7.5 ns) and never has a high or low phase
shorter than 469 ps. ``mem_clk_sel`` must be held for at least 8 ns after
each change. Requests that arrive during a switch wait in the request
FIFO and are issued at the new rate once the controller raises its ready
signals.

10 Throughput and latency
=========================

Reads and writes each sustain one 64-byte line every two ``mesh_clk`` cycles
at high rate, together, when reads use Order 0. A ReadReceipt uses a TXRSP
slot, so with ordered reads at full rate and writes at full rate TXRSP limits
both streams to one line every three cycles. With reads alone, ordered reads
run at full rate. The first data flit of a line leaves at most five
``mesh_clk`` cycles after its completion reaches the mesh side, when the return
path is uncontended.

Full write rate holds at 32 write trackers while each write holds its
tracker for at most 64 ``mesh_clk`` cycles (specification section 8.2). At
high rate this allows an AXI B latency, from the AW handshake to the B
handshake, of up to 40 ``mem_clk`` cycles (37.5 ns) while the requester's
data comes within 3.5 ns of its DBIDResp. At that latency the testbench run
``write_hold63`` measures a hold of 63.67 cycles and 2.000 cycles per line.
At low rate the W channel limits writes to one line every two ``mem_clk``
cycles (2.5 ``mesh_clk`` cycles), and AXI B latencies up to 42 cycles keep
that rate.

The requirement's bound, full write rate at 32 write trackers while the AXI B
latency stays under 64 cycles, is missed at high rate. Under full load each
write holds its tracker for 32 times the cycles per line, about 83.3 cycles
at an AXI B latency of 63 ``mem_clk`` cycles, and a line then takes 2.610
cycles against 2.0 (``write_hold63``).

11 Known deviation
==================

When every read tracker is allocated and the mesh withholds TXDAT credits,
read data cannot leave, no read tracker frees, and RXREQ stops. Inbound
requests then depend on outbound data progress, which CHI does not allow a
subordinate node. The block has link-credit flow control and no retry, so this
is kept as a deviation. Nothing is lost, and traffic resumes when credits
return. The mesh must return TXDAT and TXRSP credits independently of RXREQ.
