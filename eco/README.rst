Functional ECO: poison marks through two upsets
================================================

This folder holds the functional ECO that was written to carry the poison
mark through two upsets (specification section 4.6) into the routed
database of release 1.2. The mark is now part of ``rtl/``, ``tb/`` and
``model/``, and release 1.3 is laid out from that RTL, so the patch no longer
applies to this tree. The ECO stage is outside the build and CI. Its
scripts, patch and configuration stay as they were, and they run at commit
5936467, whose ``make`` rebuilds release 1.2 and applies the ECO to it.

The ECO's own files are ``eco/``, ``flow/eco.mk``, ``flow/eco_patch.py``,
``flow/frozen_except.py``, ``flow/snb/eco_func.tcl``,
``flow/snb/eco_func_lib.tcl``, ``flow/snb/eco_func_route.tcl``,
``flow/snb/eco_func_mend.tcl``, ``flow/snb/eco_changed_cells.tcl`` and
``signoff/snb_eco.toml``. The text below describes them as they run at that
commit.

Files
-----

``poison_mark.patch``
  The change to the RTL, the testbench and the reference model, a unified
  diff against ``rtl/``, ``tb/`` and ``model/``. ``make eco-src`` copies the
  three folders to ``build/eco/src`` and applies it there.

``make_patch.sh``
  Writes ``poison_mark.patch`` from two trees that sit side by side, the
  released sources and the changed ones:
  ``sh eco/make_patch.sh OLD NEW``.

``design.json``
  The design description of the ECO: that of release 1.2 with its files,
  testbench and model under ``build/eco/src``, and the run ``errors`` with
  ``+double_upset`` in the run list.

``../signoff/snb_eco.toml``
  The sign-off configuration of the ECO. It includes the locked limits
  unchanged, takes the netlist of the patched RTL as ``files.synth``, and
  holds a ``[frozen]`` table whose start is the released database.

Targets
-------

==================  =========================================================
Target              What it does
==================  =========================================================
``eco-src``         Copies ``rtl/``, ``tb/`` and ``model/`` to
                    ``build/eco/src`` and applies the patch
``eco-bench``       Runs the checks lock, design, bench, coverage and mutants
                    of ``signoff/snb_eco.toml``
``eco-synth``       Synthesizes the patched copy with ``flow/synth.tcl``,
                    unchanged, into ``build/snb/eco_func/synth``
==================  =========================================================

Stage
-----

The ECO stage runs on the released final database in four steps.

1. ``flow/eco_patch.py`` simulates the released netlist and the netlist
   of the patched RTL on the same random values of every register, macro
   output and input port, and lists the endpoints (register and macro data
   inputs, output ports) whose values differ. Registers that synthesis
   named after another alias of their output are paired by their next
   state. An endpoint whose new function is its old net ANDed, ORed or
   XORed with a net of the new cone, or with the AND of a net of each
   cone, takes one or two gates after its old net; Yosys proves each such
   mend on the two cones first. Every other endpoint takes a copy of its
   fan-in cone from the new netlist, in which a net whose values equal
   those of a database net, or their inverse, is taken from the database.
2. ``flow/snb/eco_func.tcl`` applies the list to the released database,
   sweeps the gates left without a load, gives each net with more than 24
   new loads a tree of buffers placed among those loads, buffers the
   other new loads, places the new cells with every start cell of
   unchanged size locked, joins each new flop to a nearby leaf net of its
   domain's tree that reaches its sinks at least 4 ps before the domain's
   latest register, and stitches it into the shortest chain near it. It
   then reads the mark crossing's bound (``poison_mark.sdc``) and, with SS
   and FF loaded in high mode, repairs slew and setup on placement
   estimates (start cells that the repair resizes may move; the others
   stay locked; the case analysis of scan_en and scan_mode is lifted for
   the slew repair so that the new scan enables are buffered), destroys
   every signal wire except those of the clock nets that the patch left
   alone, routes the design globally with the released route's settings,
   and repairs slew, setup and hold again on global-route wires. It writes
   ``step0_grt.odb``. ``flow/snb/eco_func_route.tcl`` routes that database
   in detail with the router's own schedule, the kept clock nets held as
   routed. Router markers left at the end stop it with exit code 4;
   ``flow/snb/eco_func_mend.tcl`` then makes each net named in a marker
   anew (a supply net in a marker stays as it is), routes it with the
   timing ECO's pass schedule, and writes the step's database, views and
   SPEF. A pin without access point (DRT-1231) ends a mend session with
   exit code 3 and its net in the again file, made anew in the next
   session; a mend that leaves markers of its own writes its database in
   place of its input (exit code 4) and runs again on its own marker
   report, eight sessions in all at most (``flow/eco.mk``).
   ``make eco-except`` lists the start cells that the ECO removed, or
   resized and moved, for the frozen check's ``except`` list
   (``flow/snb/eco_changed_cells.tcl``, ``flow/frozen_except.py``).
3. The released timing steps (``flow/snb/eco.tcl``, unchanged) repair slew,
   setup and hold in high mode at SS, high mode at FF and shift mode at FF,
   with the mark crossing's bound (``poison_mark.sdc``) in the functional
   modes.
4. ``scripts/gds.py`` streams the GDS.

Status
------

At commit 5936467 the patched RTL, testbench and model passed the ECO
configuration's lock, design, bench, coverage and mutant checks. The stage
was run on two rebuilds of release 1.2 (``runs/r29_eco.rst`` to
``runs/r32_eco.rst``). No ECO database passed the timing steps: the first
timing step's route did not converge in three attempts (r32), so the ECO
configuration has no sign-off run.
