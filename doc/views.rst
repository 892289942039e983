====================
snb hand-off views
====================

1 Views
=======

Chip integration takes ``snb`` as the views below. ``make views`` builds them
from the routed and finished database (``build/snb/final``) into
``build/snb/views`` and reads each one back with the tool that will use it.
A view that cannot be built or read back fails the target. None of the views
is committed. ``VIEWS_FROM`` names another finished database folder and
``VIEWS_DIR`` another output folder. Each OpenROAD session takes
``VIEWS_THREADS`` threads (2 by default), and ``make -j2 VIEWS_THREADS=1``
runs two sessions at a time.

The views, their sources and their read-back are listed below.

=====================  =================================  ======================================  ======================
View                   File                               Built from                              Read back by
=====================  =================================  ======================================  ======================
Layout with fill       ``snb.gds``                        ``make gds``                            KLayout
Abstract               ``snb.lef``                        ``write_abstract_lef``, then fixed up   OpenROAD
Netlist                ``snb.v``                          The finished database                   OpenROAD
Netlist for LVS        ``snb_pg.v``                       The finished database                   OpenROAD
Parasitics             ``snb.spef``                       The finish stage's extraction           OpenROAD
Timing model           ``snb_MODE_CORNER.lib``,           ``write_timing_model``, then fixed up   OpenSTA
                       ``snb_MODE_CORNER_min.lib``
Constraints            ``snb_MODE_CORNER.sdc``            The mode's SDC and the routed clocks    OpenSTA
Pin order              ``snb.pins``                       ``scripts/pin_order.tcl``               OpenROAD
=====================  =================================  ======================================  ======================

MODE is ``high``, ``low`` or ``shift`` and CORNER is ``SS`` or ``FF``. Each
read-back prints one line ``views: readback ... PASS`` or ``FAIL``, and the
lines are kept in ``build/snb/views/logs/readback_*.ok``.

2 Layout
========

``snb.gds`` is the GDS that ``make gds`` streams from the final DEF, with
the kit's standard cells merged in. Every row is filled with filler cells,
which is the fill of this flow, because the ASAP7 platform has no metal fill.
The 16 register files (``fakeregfile_128x64``, ``fakeregfile_64x64`` and
``fakeregfile_32x46``) have no GDS in the kit. They stay empty cells of those
names at their placements, so the SoC must supply their layout.

KLayout reads the file back and checks that its only top cell is ``snb``,
that the cell spans the die, and that it holds every instance of the
database, fill and taps included. Each instance must have a GDS instance of
its master at its origin and orientation, and the GDS must hold no other
cell instance. ``flow/snb/views_abstract.tcl`` lists the placements of the
database for the comparison (``work/snb.placements``). Every cell except the
register files must have layout, and the routing must have reached the GDS
as via cells.

3 Abstract
==========

3.1 Content
-----------

``snb.lef`` is a ``CLASS BLOCK`` macro of 263.52 by 131.76 um. The L is drawn
on the ``OVERLAP`` layer as one polygon, the LEF's way of giving a block an
outline other than its rectangle. Every signal pin is one rectangle of
0.5 um on the die edge, on the layers given below.

===========================  ======  ================
Edge                         Pins    Layers
===========================  ======  ================
North                        1,077   M5, M7
Notch, west-facing           356     M4, M6
Notch, north-facing          386     M5, M7
West                         35      M4, M6
===========================  ======  ================

The supply pins ``VDD`` and ``VSS`` are the pieces of the M9 straps under the
SoC's bump pads (specification section 10), 33 for ``VDD`` and 40 for
``VSS``. The obstructions cover the routing and the supply grid on M1 to M9
and are cut away around every pin.

3.2 Fix-up of the written abstract
----------------------------------

OpenROAD's ``write_abstract_lef`` gives the L's bounding rectangle as the
size and nothing else of the outline. It also fills the notch with
obstructions on every layer, lays obstructions over the pins, and writes the
implant, well and device layers. ``flow/snb/views_lef.py`` therefore cuts the
notch and the pin shapes out of every obstruction, keeps M1 to M9 only, and
adds the outline. The outline stands in an ``OBS`` group of its own, so a
reader whose technology has no ``OVERLAP`` layer drops only that group, with
a warning (``ODB-0176``), and keeps every other obstruction.

The kit's technology LEF has its ``OVERLAP`` layer commented out. The
read-back creates the layer (``odb::dbTechLayer_create``) before reading the
abstract, and the SoC's technology LEF needs the same layer.

3.3 Read-back
-------------

OpenROAD reads the technology and cell LEFs, the abstract and each netlist,
and links ``snb``. No read may give a warning, except that the fill and tap
cells have no Liberty (``ORD-2011``). The checks are listed below.

- The macro's size is the die's, and the ``OVERLAP`` shapes cover exactly the
  area of the L and nothing of the notch.
- No obstruction lies in the notch or covers a signal pin on its layer.
- Every signal pin has one shape on M4 to M7 on an edge of the L, and the
  supply pins lie on M9 alone.
- The netlist's ports and the abstract's pins have the same names and
  directions.

4 Netlists
==========

``snb.v`` and ``snb_pg.v`` are written from the routed database by
``write_verilog``, the second with supply connections for LVS at the SoC.
Both hold the fill and tap cells. The read-back links each one against the
kit's LEFs and Liberty and counts the instances of every master against the
database.

The register files' Liberty has no supply pins, so the linker drops their
``VDD`` and ``VSS`` connections with a warning (``STA-0201``). For those 32
connections the read-back looks up the instance in the text of ``snb_pg.v``
instead. Every other supply pin must be linked to ``VDD`` or ``VSS``.

5 Parasitics
============

Sign-off extracts the routed database with the kit's one set of extraction
rules, at one process corner, for every timing corner. ``snb.spef`` is the
finish stage's extraction with the same rules and commands, and it serves
every corner as given below.

======  =============  ====================
Corner  Liberty        SPEF
======  =============  ====================
SS      SS, 0.63 V     ``snb.spef``
TT      TT             ``snb.spef``
FF      FF             ``snb.spef``
======  =============  ====================

Every session that writes a timing model reads ``snb.spef`` and checks with
``report_parasitic_annotation`` that every driver with a load is annotated.
The unread inputs listed in the sign-off configuration drive no wire and
have no SPEF net.

6 Timing models
===============

6.1 Writing
-----------

Each model is written by ``write_timing_model`` in an OpenROAD session of its
own with one corner loaded, from the routed database and ``snb.spef``. With
several corners loaded, every model would take the slow corner's
clock-to-output delays. The session reads the mode's integration SDC
(section 7), the input transitions and loads of
``tests/cases/snb_wrapper.sdc``, and the block's inner constraints. The clock
ports have no driving cell, because ``write_timing_model`` would add its
delay to every arc.

The mode SDCs generate ``mem_clk`` on the output of the clock mux's merge
gate. ``write_timing_model`` relates arcs to clock ports only, so on that
clock the AXI ports would get no arcs. In the model session the memory
registers are clocked from the mode's PLL port through the merge gate, and
the gate's input from the other PLL is disabled. The latency is the same as
that of ``mem_clk``, whose source latency runs through the same gate.

6.2 Content and fix-up
----------------------

The model cell ``snb`` has the arcs given below.

=================================  ===================================================
Arc                                Value
=================================  ===================================================
Setup and hold at each input       Scalar for rise and for fall, the worst over the
                                   input's paths, from the clock port, at a 20 ps
                                   input transition
Clock to each output               Table over the load
Input to output                    Table over the load, where a path runs through
                                   no register (``mem_rst_n`` to the AXI handshake
                                   outputs in shift mode)
Clock tree, each clock port        Minimum and maximum insertion delay
=================================  ===================================================

The writer sets the model's derates aside, so the arcs are nominal and the
SoC applies its own. Three things are fixed up by ``flow/snb/views_model.tcl``:

- The supply ports, which the writer gives as inputs, become ``pg_pin``
  groups with a ``voltage_map``, and the area becomes that of the L,
  28,562.8 um².
- The writer keeps only the latest arrival at each output, and its tables
  take their load slope from the output's lumped driver. At the 5 fF sign-off
  load they read 5 to 47 ps later than the routed wires at SS, and 2 to 22 ps
  at FF. Each table of an output is moved so that at 5 fF it gives the routed
  design's latest arrival.
- ``snb_MODE_CORNER_min.lib`` is the same model with the earliest arrivals in
  the tables of its outputs, for min analysis. The SoC reads it with
  ``read_liberty -min`` beside ``read_liberty -max snb_MODE_CORNER.lib``, and
  propagates the clocks at the ports, so that the clock tree arcs count.

6.3 Read-back
-------------

``tests/cases/snb_wrapper.v`` is a top level that instantiates ``snb`` and
brings out every port. OpenSTA (``sta``) reads the pair of libraries, the
wrapper, the integration SDC and ``tests/cases/snb_wrapper.sdc`` with no
warning, and propagates the clocks at the ports. ``check_setup`` must find
no unclocked register, no register with several clocks, no loop and no
faulty generated clock. The slack of every port, setup and hold, must then
equal the slack that the model session found on the routed design, within
1 ps. The ports that are not compared are given in section 9.

7 Integration constraints
=========================

7.1 Content
-----------

``snb_MODE_CORNER.sdc`` is written by ``flow/snb/views_sdc.tcl`` from the mode's
SDC as the timer reads it on the routed design. Each mode and corner has an
OpenROAD session of its own, in which only that corner's Liberty is loaded,
with ``snb.spef``. The file holds the items below.

- The block's clocks on its ports with their uncertainties.
- The exceptions and case analysis that name ports alone, such as the
  800 ps bound on the asynchronous inputs.
- One virtual clock for each clock that the port budgets count from, named
  ``CLOCK_outside``. Its latency is the mean insertion delay from the clock
  port to the block's own registers in that domain at that corner. The
  budgets of the mode SDC start there, and it is also the clock latency that
  the model's arcs assume of the registers outside.
- Every port budget, against those virtual clocks.

Constraints that name cells, pins or the inner ``mem_clk`` concern paths
inside the block only and are left out. The drivers, loads and derates are
the SoC's own. The constraints that the timing model needs inside the block
(``work/snb_MODE_inner.sdc``) name no corner, so the SS session of each mode
writes them alone. The SDC is read back with the timing model (section 6.3).

7.2 Latencies
-------------

The latencies of run r19 are given below in ps. The first column of each
corner comes from the earlier sessions, which loaded SS and FF together, and
the second from the sessions with one corner each.

=====  ================  ==========  ==========  ==========  ==========
Mode   Clock             SS, two     SS, one     FF, two     FF, one
                         corners     corner      corners     corner
=====  ================  ==========  ==========  ==========  ==========
high   ``mesh_clk``      238.8       238.8       165.4       165.4
high   ``mem_clk``       225.3       228.2       161.9       157.4
low    ``mesh_clk``      238.8       238.8       165.4       165.4
low    ``mem_clk``       223.9       226.4       160.5       156.3
shift  ``scan_clk``      288.3       288.3       207.8       207.8
=====  ================  ==========  ==========  ==========  ==========

Only ``mem_clk`` moved. With both corners loaded, the timer took the source
latency of the generated clock, from the PLL port to the merge gate, as the
earlier of the two corners on early paths and the later of the two on late
paths. In high mode its rising edge had 12.7 and 30.3 ps there, against
22.7 and 30.3 ps with SS alone and 12.7 and 16.3 ps with FF alone. The SS
latency therefore read 2.5 to 2.9 ps low and the FF latency 4.2 to 4.5 ps
high. The port clocks have no source latency and kept their figures. On r19
the new files differ from the earlier ones in the ``mem_clk_outside``
latency alone, and the inner constraints are unchanged.

The high FF latency made the AXI inputs' hold look better than it is. On the
routed design at FF in high mode, the worst hold slack at an AXI input fell
from 27.8 to 23.3 ps (``axi_rdata[11]``) with the new file, and that at an
AXI output rose from 22.1 to 26.6 ps (``axi_wdata[9]``).

The sessions with one corner each give the latencies below on the released
database of run r34, in ps.

=====  ================  ==========  ==========
Mode   Clock             SS          FF
=====  ================  ==========  ==========
high   ``mesh_clk``      239.1       166.0
high   ``mem_clk``       250.2       167.1
low    ``mesh_clk``      239.1       166.0
low    ``mem_clk``       240.4       162.3
shift  ``scan_clk``      288.0       206.2
=====  ================  ==========  ==========

7.3 Commands written back
-------------------------

Both files are built from the constraints that ``write_sdc`` writes, and a
written command that cannot be sorted stops the session. A command that the
timer accepts but ``write_sdc`` does not write would reach neither file, so
the session also compares what the mode SDC calls with what is written.

While the mode SDC is read, every command whose name begins with
``create_``, ``set_``, ``unset_``, ``remove_``, ``reset_``, ``delete_``,
``group_`` or ``current_`` carries a Tcl execution trace. The trace counts
each call by command name, in the mode's file and in every file it sources,
inside loops and procedures too (``at_mean_arrival`` is one), however the
text is written. A call made from inside another traced command is not
counted. Every command that was called must appear at least once in the
written file, or the session stops with the command and the file and line
of its first call. ``set_thread_count`` and ``set_debug_level`` are exempt,
because they set up the session and constrain nothing.

Each session prints its counts. Those of r34 at SS are given below, and the
FF sessions have the same. Against r19, the high and low modes have one more
``set_false_path`` and one more ``set_max_delay``: the hold exception and
the 800 ps bound of the write buffer's poison-mark store. Both name cells,
so they concern paths inside the block only and stay out of the integration
SDC (section 7.1).

==========================  ===========  ===========  ===========
Command                     high         low          shift
                            calls/lines  calls/lines  calls/lines
==========================  ===========  ===========  ===========
``create_clock``            3 / 3        3 / 3        3 / 3
``create_generated_clock``  1 / 1        1 / 1        --
``set_case_analysis``       2 / 2        2 / 2        2 / 2
``set_clock_uncertainty``   2 / 8        2 / 8        2 / 6
``set_disable_timing``      --           --           1 / 1
``set_driving_cell``        1 / 879      1 / 879      1 / 879
``set_false_path``          7 / 7        7 / 7        --
``set_input_delay``         36 / 1,746   36 / 1,746   2 / 1,752
``set_load``                1 / 972      1 / 972      1 / 972
``set_max_delay``           7 / 7        7 / 7        --
``set_output_delay``        36 / 1,944   36 / 1,944   2 / 1,944
``set_propagated_clock``    1 / 4        1 / 4        1 / 3
``set_timing_derate``       4 / 8        4 / 8        4 / 8
==========================  ===========  ===========  ===========

With the check in place, every session on r19 passed and wrote the
integration SDCs, the inner constraints and ``write_sdc``'s own files byte
for byte as before. A copy of the mode SDC with a ``set_clock_gating_check``
stops the session (section 10).

8 Pin order
===========

``snb.pins`` is a text table, written by ``scripts/pin_order.tcl`` from the
routed database. The outline is walked counterclockwise from the south-west
corner, and each of its six edges has a header line with its end points and
its number of pins. The pins of an edge follow in the order of the walk, one
line each with the order, pin, direction, layer and the centre of the pin
shape in um. The edges on the die's rectangle are named by their side
(``south``, ``east``, ``north``, ``west``). The two edges of the notch are
named as in the specification, ``notch_west`` for its west-facing edge and
``notch_north`` for its north-facing edge. A last section lists the supply
pins on M9 by position, with their size.

A pin that does not lie on exactly one edge stops the script. The read-back
of the abstract checks that the table lists every signal pin of the abstract
once, with the same layer and centre, and has six edges.

9 Limits
========

The views carry the limits below, and the read-back leaves out the items
named here.

- The register files have no GDS, so the GDS holds them as empty cells, and
  their layout and LVS rest on the SoC's own views of them.
- ``make views`` runs no DRC or LVS on the GDS. Sign-off's drc and lvs run on
  the same file.
- The abstract has no antenna figures, since ``write_abstract_lef`` writes
  none, so the SoC's antenna check cannot see the gate area behind the pins.
- The asynchronous inputs ``mesh_rst_n``, ``mem_rst_n`` and ``mem_clk_sel``
  are bounded to 800 ps without clock latency. The model's arcs count from
  the clock port, so through the model that bound reads about one insertion
  delay looser than on the routed design (``mesh_rst_n``: 846.6 against
  627.1 ps at SS in high mode). Their slack is not compared, and the routed
  figure of sign-off stands.
- Ports held by case analysis (``scan_en``, ``scan_mode``) have no slack and
  are not compared.
- The input margins are scalars taken at a 20 ps transition. A slower driver
  at the SoC makes the block's first stages slower than the model says.
- The output tables are exact at 5 fF and take their slope from the lumped
  output driver elsewhere. An output reached from several inputs takes the
  latest (or, in the ``_min`` library, the earliest) of them on every input
  arc.
- A tool that reads ``snb_MODE_CORNER.lib`` without its ``_min`` library
  times hold at the outputs with the latest arrivals, up to 203.6 ps later
  than the earliest at SS and 116.9 ps at FF (``axi_rready`` and the other
  handshake outputs in high and low mode).
- The slack comparison of section 6.3 uses the model's own input transition
  and load, so it shows the model exact at those values only.
- ``make views`` was last run on the released database of run r35, which
  is that of r34 (before that, on r34, r27, r25, r24, r23 and r19). From an
  empty output folder it took 573 s with ``-j2 VIEWS_THREADS=1``, and every
  read-back passed: 1,856 pins, 378,871 instances in the GDS, each at its
  place and orientation (282,923 of them fill), and in the netlists, and
  3,472 port slacks (3,476 in shift) within 0.00 ps of the routed design in
  five of the six models and within 0.01 ps in shift at SS. The first table
  of section 7.2, which compares sessions with two corners and with one,
  gives the figures of r19.
- The model session and the read-back read the same integration SDC, so
  the slack comparison cannot show a wrong latency in it.
- The check of section 7.3 goes by command name. A lost call of a command
  that is written for its other calls passes unseen, and so does an object,
  option or value that ``write_sdc`` leaves out of a command it writes.
  Commands of other names, such as Tcl's own and the queries
  (``get_ports``), are not traced. A command that ``write_sdc`` writes
  under another name, and one that undoes a constraint (``unset_`` and the
  like), is never found in the written file, so an SDC that calls one stops
  the session until the command is listed as exempt.

10 Read-back on bad views
=========================

Each read-back was seen to fail on the bad views below. The first three
were given to ``make views``, which failed.

==================================================  ===========================================================
Bad view                                            Result
==================================================  ===========================================================
``snb.lef`` cut to its first 700,000 bytes          ``LEFPARS-1`` and ``ODB-0292`` (LEF data discarded), no
                                                    macro ``snb``, 4 faults
``snb_high_SS.lib`` cut to its first 400,000 bytes  ``read_liberty``: unterminated string constant, 1 fault
``snb_high_SS.lib`` as ``write_timing_model``       1,824 port slacks differ from the routed design by more than
writes it, without the fix-up                       1 ps (``axi_araddr[0]`` hold 132.12 ps against 96.35 ps)
``snb.gds`` of r34 with every cell of orientation   187,973 instances not at their place, and as many GDS
MX moved down one row (0.27 um)                     instances at no place of the database, 2 faults
``snb.gds`` of r34 with one flop moved one site     1 instance not at its place, 2 faults
``snb.gds`` of r34 with one inverter mirrored       1 instance not at its orientation, 2 faults
``work/snb.placements`` with an orientation ``N``   Unparsed line, 1 fault
==================================================  ===========================================================

The last four cases were run with ``flow/snb/views_gds.py`` alone, not
through ``make views``, and the bad GDS files were copies edited in
KLayout. The script exits with 1 on each, which stops the make rule.

The SDC sessions stop on a mode SDC that they cannot read cleanly. A copy of
the high mode's SDC with a false path from a port that does not exist, given
with ``make views SDC_HIGH=FILE``, stopped the high mode's FF session with ``STA-0366``, and
``make views`` failed.

They also stop on a command that ``write_sdc`` does not write back (section
7.3). Copies of the high mode's SDC were given as ``SDC_HIGH`` with
``set_clock_gating_check -setup 20 -hold 10``, which the timer accepts
without a warning, and the high mode's SS constraints were made. On
``[get_cells u_mem_clk_mux.u_merge]`` in the sourced
``snb_functional.sdc``, the session stopped with the line below, and make
failed.

::

  views_sdc: write_sdc wrote back no set_clock_gating_check (called at
  .../snb_functional.sdc:153), so the integration SDC would lose it

On ``[get_clocks mem_clk]`` at the end of ``snb_high.sdc``, it stopped in
the same way at ``snb_high.sdc:11``.
