r16 First GDS, own checks and a first sign-off run
==================================================

The r14 database was taken through ``flow/snb/finish.tcl`` (fill, views and
extraction) and ``scripts/gds.py``. This is the first GDS of the full-size
block. Its route was cut after two iterations and holds 3,606 router
markers, and its RTL is that of commit 150c19a, before the freeze (the clock
mux still has AND and OR gates). The own checks and ``signoff run
signoff/snb.toml --record`` were run on it from a checkout of e4f968e with
that one RTL file of 150c19a, so that the RTL matches the netlist.

Finish and GDS
--------------

``filler_placement`` stopped at first with ``DPL-0050`` (no fillers for
SLVTN) beside the SLVT clock buffers. With fillers of every Vt it placed
306,520 fillers. The stage reported no unrouted net and no unconnected
supply pin, and extraction took 86,645 nets. The GDS holds 904,865
top-level metal shapes, and the three register-file masters stay empty
cells, because the kit's register files have no layout.

Own checks
----------

The own checks were run one by one on the final database and its SPEF.

==================  ======================================================  ======
Check               Figure                                                  Result
==================  ======================================================  ======
Clock tree, SS      insertion 320.6 ps ``mesh_clk``, 362.7 ps ``mem_clk``;   FAIL
                    skew 136.0 and 166.8 ps against 80 ps
Clock tree, FF      insertion 227.8 and 262.3 ps; skew 106.2 and 137.7 ps   FAIL
SLVT share          1.06% of 84,865 cells                                   PASS
Utilization of L    59.0% (52% at the start)                                PASS
Clock mux, routed   narrowest pulse 463.4 ps (AND and OR gates), switch     FAIL
                    5.13 ns
Four-state reset    18 passed, 0 failed                                     PASS
Scan shift          see below                                               
==================  ======================================================  ======

Low mode read the same skew as high mode, and ``mem_clk`` insertion 2.4 ps
less. In shift mode both trees run from ``scan_clk``, with the same skew.
The insertion limits are met at SS on the routed database, although the
SRAM pins still break the skew limit, as in r13.

The first attempt at the scan shift simulation and the sign-off netlist
checks failed before any simulation::

    %Error: build/snb/final/snb.v:696572:11: Found definition of 'mem_sram_delay4351' as a CELL but expected a variable
    ERROR: Cannot add cell `\mem_sram_delay4351' because a signal with the same name was already created

``insert_buffer`` numbers both the buffer and its net from the name it is
given, so a tap buffer and a net of the tree came out with one name. The
tree's nets now get names of their own, and ``finish.tcl`` renames any net
that still bears an instance's name. A second finish of the same route
database renamed 8 nets, and the scan shift simulation was run on that
netlist.

Sign-off run
------------

The whole run was started on the first netlist, with the clash above in
it, so the crossings and equivalence checks stopped at the netlist::

    ERROR crossings    0 of 1 items passed, 48 s
    ERROR equiv        0 of 1 items passed, 97 s
    PASS  placement    4 of 4 items passed, 156 s
    PASS  grid         7 of 7 items passed, 215 s
    PASS  bench        18 of 18 items passed, 228 s
    PASS  coverage     3 of 3 items passed, 257 s

Not run
-------

The sign-off run had not ended when work stopped, so it gave no verdict and
``runs/signoff.csv`` was not written. Timing, DRC, LVS, power and static IR
drop have no sign-off figures yet. The netlist clash also holds in the r15
database, whose tree came from the same ``insert_buffer`` calls, and the
rename in the finish stage covers it.
