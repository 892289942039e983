r26 SRAM clock tap trim in the ECO stage, trial on the finished r23 database
============================================================================

Run r26 tried the new ECO step list, ``high:SS high:FF shift:FF``, on a
copy of the finished database of run r23 (the database from which r24 made
release 1.0), with ``flow/snb/eco.tcl`` of commit 33c068a and, from the
second attempt of its second step, of commit c6900b6. Each step ran in an
OpenROAD session of 4 threads, beside run r25. Nothing of r26 was
released; it decided the trim and the repair of the ECO's reroute path.

Cause
-----

On r24, the skew of ``mesh_clk`` at SS with the SRAM clock pins included
was 88.4 ps. The arrivals of that run's clock report give its cause: the
registers span 243.5 to 281.4 ps and the SRAM pins 193.1 to 221.4 ps, and
one pin stands alone at the early end::

    193.05 sram u_rbuf.g_macro\[4\].u_sram.u_ram/rclk
    201.87 sram u_wbuf.g_macro\[4\].u_sram.u_ram/wclk
    202.64 sram u_rbuf.g_macro\[3\].u_sram.u_ram/rclk
    203.09 sram u_rbuf.g_macro\[0\].u_sram.u_ram/rclk
    ...
    281.42 register u_chi_link.rxdat_pin\[308\]_reg/CLK

Its tap, ``mesh_sram_tap5632``, a BUFx8 LVT, hangs on the root net of the
tree (``clkbuf_0_mesh_clock``). The taps are sized on global-route wires,
and the routed wires took this one 8.8 ps ahead of the next SRAM pin.

On the extracted r24 wires, OpenSTA gave the arrival at that pin for each
tap master (first trial, ps at SS)::

    BUFx8_R 205.3   BUFx8_L 193.0   BUFx8_SL 186.0
    BUFx6f_R 200.9  BUFx4_L 209.5   BUFx3_L 210.1   BUFx12_R 199.4

A threshold flavour of the same size moves a pin by 12 to 14 ps and keeps
the cell's outline and pins (the LEF macros of BUFx8 LVT and RVT differ
only in their threshold layer), so its wires can stay.

The trim
--------

The SS step of high mode finds, in each domain, the SRAM pins more than
78 ps (the 80 ps limit less a 2 ps guard) before the latest register, and
gives each tap the master whose arrival is the earliest at or after that
floor. Masters of the same outline come first. A master is refused that
takes the pin's lead under 30 ps, its read data under 10 ps of setup or
its slew over 250 ps. On the finished r23 database::

    eco: trim mesh registers mean 256.7 latest 281.0 ps, SRAM pins from 203.0 to 226.7 ps
    eco: trim u_rbuf.g_macro\[4\].u_sram.u_ram/rclk tap mesh_sram_tap5632 BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R, 192.5 -> 204.9 ps, slew 147 ps
    eco: trim u_rbuf.g_macro\[3\].u_sram.u_ram/rclk tap mesh_sram_tap5633 BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R, 202.8 -> 215.6 ps, slew 60 ps
    eco: trim mem registers mean 266.1 latest 287.4 ps, SRAM pins from 209.4 to 236.1 ps
    FIGURE eco_trim_swaps 2
    FIGURE eco_swapped_in_place 2
    FIGURE eco_changed_nets 2

The two swaps kept their wires; the two changed nets are those of the
``axi_rready`` port buffer.

The reroute path
----------------

The hold step of high mode at FF inserted 4 hold buffers, and its router
ended with one short on M2 between a new net and ``net8260``, a net
between two hold buffers of the global route that the step had not
touched. The step wrote that net to its reroute file and ran again, which
stopped::

    Error: eco.tcl, 459 eco: 1 nets without wire have no guide

The incremental global route gives guides only to nets that the resizer
made or reconnected. Three trials on the same database (pin disconnected
and connected again, driver set to its own origin, driver moved and moved
back) each left ``net8260`` with 0 guides; the net made anew with its name,
type and pins got 8. Commit c6900b6 makes such nets anew, and the step
then passed::

    FIGURE eco_recreated_nets 1
    FIGURE eco_rerouted_nets 9
    FIGURE eco_router_iterations 5
    FIGURE eco_router_violations 0
    FIGURE eco_hold_wns_after_ps 3.9

Results
-------

=============================  ===========  ============  =======  =========  ===================
Step                           Hold before  New cells     Markers  Route (s)  Hold after
=============================  ===========  ============  =======  =========  ===================
high:SS (trim, port buffer)    +10.3        1, 2 swapped  0        954        +10.3 (setup +23.3)
high:FF                        +1.1         4             0        1,039      +3.9
shift:FF                       -4.0         8             0        1,093      +5.6
=============================  ===========  ============  =======  =========  ===================

The steps took 1,230, 1,247 and 1,294 s at 4 threads. ``make
clock_report``'s script on the result (high mode)::

    Clock trees, mode high, corner SS (ps)
    domain clock      sinks srams earliest     mean   latest     skew sram_lead    limit
    mesh   mesh_clk    8761    20    202.1    257.6    281.6     79.5      45.2    350.0
    mem    mem_clk     6171    12    215.5    266.1    287.4     71.9      43.6    400.0
    Clock trees, mode high, corner FF (ps)
    mesh   mesh_clk    8761    20    137.8    176.6    196.4     58.7      32.4    350.0
    mem    mem_clk     6171    12    133.0    177.8    194.9     61.9      30.3    400.0

The trim took the ``mesh_clk`` skew from 88.4 to 79.5 ps at SS. The
earliest pin is now ``u_wbuf.g_macro[4]`` wclk at 202.1 ps, which the trim
had read at 203.0 ps or later: the later steps routed the clock roots again
and took 0.9 ps of the 2 ps guard. The sign-off run and the other own checks
were not run on this database.
