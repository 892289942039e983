r13 Clock trees on the r07 placement, and the shift slew repair
===============================================================

``make cts`` was run on the placed database of r07 (commit b018415, 81,010
instances) with two changes to ``flow/snb/clock.tcl``: the five mux cells on
the clock paths are swapped to SLVT after the roots are placed, and the shift
session loads FF alone for its hold repair. Figures are at SS with placement
parasitics, so they are pre-route estimates.

Tree
----

The SLVT mux cells brought both register means down, measured from the
``mesh_clk`` port and from ``mem_pll_a`` through both muxes::

    FIGURE mesh_register_mean_ps 251.2
    FIGURE mem_register_mean_ps 255.8
    FIGURE sram_pins_outside_lead 23

The SRAM clock taps did not improve. Nine of 32 pins landed in the 40 to 60
ps lead window. The others led by -85.4 to 36.8 ps on ``mesh_clk`` and
-62.7 to 38.5 ps on ``mem_clk``, so the SRAM pins again set the skew
(report_clock_skew gave 167 ps on ``mesh_clk`` and 156 ps on ``mem_clk``,
both between an SRAM pin and a register or another SRAM pin).

The shift session with FF alone repaired the hold that r10 left open.

=====================================  ============  ============
Figure                                 r10           r13
=====================================  ============  ============
``mesh_clk`` register mean (ps)        297.3         251.2
``mem_clk`` register mean (ps)         315.5         255.8
SRAM pins outside the lead window      22 of 32      23 of 32
Hold buffers, high / low / shift       3,687 / 394   5,239 / 7 /
                                       / 2,086       1,052
Setup / hold WNS after high repair     0.0 / +2.9    +4.7 / +2.4
Shift hold WNS after its repair (ps)   +4.0 (SS      +4.0 (FF
                                       and FF)       alone)
=====================================  ============  ============

The r10 column rests on the r04 placement, so the two differ in netlist as
well as in the tree.

Slew
----

A check of the tree database with ``report_check_types -max_slew
-max_capacitance -max_fanout`` at SS found 14,405 violators in high mode and
68 in shift mode::

    u_axi_issue.u_w_out.slot[2][270]_reg/SE  320.00 138767.56 -138447.56 (VIOLATED)
    u_mem_reset_sync.stage1_reg/SETN      320.00 40030.74 -39710.74 (VIOLATED)
    u_mesh_test_mux.u_mux/B1              320.00  366.25  -46.25 (VIOLATED)

Three causes were found. The 14,322 scan enable pins hung on one net behind
the port buffer. ``scan_en`` is constant in every mode's SDC, and the
placement's ``repair_design`` leaves a constant net alone. One TIEHI cell
drove 961 pins, among them the D and set pins of both reset synchronizers,
and one TIELO drove 94 constant output ports. ``scan_clk`` ran from its pin
to both test muxes on the port's own drive.

A session was added to ``make cts`` between low and shift (``REPAIR=design``,
shift mode at SS). It lifts the case analysis on ``scan_en`` and
``scan_mode`` for ``repair_design`` alone, runs ``repair_tie_fanout`` for
both tie cells and puts a ``BUFx16f`` at the ``scan_clk`` pin::

    [INFO RSZ-0038] Inserted 621 buffers in 7 nets.
    [INFO RSZ-0042] Inserted 960 tie TIEHIx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 93 tie TIELOx1_ASAP7_75t_L instances.

Afterwards the same check found no violator in shift or high mode. Low mode
was not checked separately. It has the same nets and loads as high mode.

Open
----

The SRAM taps still break the skew limit in both domains. The hold repair
in high mode added 5,239 buffers, and where they went was not analysed. The
placement slew repair should run in shift mode as well, ahead of the tree,
so that the tree sees the final loads. That was not changed here.
