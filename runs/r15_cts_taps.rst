r15 Clock trees with SRAM tap buffers, on the frozen RTL
========================================================

``make gds`` was started in a clean build folder from commit f9b8af2, which
holds the frozen RTL (the clock mux with NAND gating) and the new SRAM taps
of ``flow/snb/clock.tcl``. Synthesis gave 78,509 cells, and placement
80,944 instances at 55.4% with +30.9 ps of setup in high mode and +48.5 ps
in low mode. This record covers the tree. Figures are at SS with placement
parasitics, so they are pre-route estimates.

Cause
-----

In r10 and r13 the SRAM clock pins were hung straight on inner tree nets.
Each pin is 25 fF, and one third-level ``mesh_clk`` net carried four of them
(97 fF), which took 99 ps for that stage and put the registers below it
about 50 ps after the mean. With the pins taken off, the register trees
alone spread over less than 40 ps.

Fix
---

Each SRAM clock pin now gets a buffer of its own, placed at the tree net
that it taps, so the net sees a buffer input of 1 to 2 fF. The tap net is
the one whose arrival, with 35 ps for the buffer and 0.6 ps/um for its
wire, is nearest the middle of the 40 to 60 ps lead. Up to six passes then
step each tap buffer one size toward the window, between ``BUFx2`` LVT and
``BUFx16f`` SLVT.

A tree of its own for each domain's pins, from a second run of the tree
builder, was tried on the r07 placement and dropped. The builder did not
cluster 12 to 20 sinks, drove ten pins over 120 um from one buffer, and
spread them over 300 ps.

Before and after
----------------

The r13 column is the r07 placement with the r13 tree. Both databases come
from the same flow up to the tree, apart from the clock mux cells.

=====================================  =================  =================
Figure, high mode at SS                r13                r15
=====================================  =================  =================
``mesh_clk`` register mean (ps)        251.2              259.3
``mem_clk`` register mean (ps)         255.8              262.0
SRAM pins outside the lead window      23 of 32           9 of 32
Setup skew, ``mesh_clk`` (ps)          167.0              104.0
Setup skew, ``mem_clk`` (ps)           155.7              99.3
Setup / hold WNS before repair (ps)    -22.1 / -84.1      +9.5 / -51.2
Hold buffers, high / low / shift       5,239 / 7 / 1,052  2,592 / 0 / 792
Setup / hold WNS after repair (ps)     +4.7 / +2.4        -4.0 / +3.6
Slew repair cells (shift session)      1,673              1,679
=====================================  =================  =================

The setup skew is the figure of ``report_clock_skew``, which adds the 30 ps
uncertainty and takes out the common path. The nine pins outside the window
lead by 24.6 to 35.7 ps (seven on ``mem_clk``, four of them the read buffer
``wclk`` pins) and by 39.9 and 61.3 ps on ``mesh_clk``. Their tap buffers
end at the largest size, so they need a tap one level higher, which the
script does not try yet.

Not checked
-----------

The arrivals were not read with ``scripts/clock_report.tcl`` at this stage,
and FF arrivals were not read. The high mode repair ended 4.0 ps short of
setup, which global route repairs. The SRAMs have a typical view only.
