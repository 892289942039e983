# ============================================================================
# eco.mk
# Functional ECO on the released database: the patched copy of the sources
# ============================================================================
# The released RTL, testbench, reference model and scripts stay as they are,
# so that make rebuilds release 1.2's database unchanged. The ECO's change to
# the RTL, the testbench and the model is eco/poison_mark.patch, applied here
# to a copy.

ECO_SRC := build/eco/src

.PHONY: eco-src eco-bench eco-ci

eco-src: $(ECO_SRC)/.applied

$(ECO_SRC)/.applied: eco/poison_mark.patch $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard model/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < eco/poison_mark.patch
	touch $@

# Lock, design, bench, coverage and mutants of the ECO configuration, and
# the first three alone for CI
eco-bench: $(ECO_SRC)/.applied
	signoff run signoff/snb_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff_eco_bench

eco-ci: $(ECO_SRC)/.applied
	signoff run signoff/snb_eco.toml --only lock,design,bench --out build/signoff_eco_ci

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------
# The released synthesis script, unchanged, on the patched sources. Its
# netlist is files.synth of signoff/snb_eco.toml, so that equiv and rtl judge
# the new function.
ECO_SYNTH_DIR := $(SNB_BUILD)/eco_func/synth
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/snb.v

$(ECO_SYNTH_DIR)/snb.v: $(ECO_SRC)/.applied flow/synth.tcl eco/design.json
	mkdir -p $(ECO_SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	  yosys -q -l $(ECO_SYNTH_DIR)/synth.log -c flow/synth.tcl
	cat $(ECO_SYNTH_DIR)/cells.txt

# ----------------------------------------------------------------------------
# Patch of the released database
# ----------------------------------------------------------------------------
# eco_patch.py compares the released final netlist with the netlist of the
# patched RTL and lists the cells to copy. eco_func.tcl applies the list to
# the released database, places, clocks, stitches and routes the new cells.
# The timing steps of the released ECO (eco.tcl, unchanged) then repair slew,
# setup and hold on the patched database, with the mark crossing's bound in
# the functional modes' constraints.
ECO_BUILD   := $(SNB_BUILD)/eco_func
ECO_FINAL   := $(ECO_BUILD)/final
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
ECO_LIBS    := $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT,\
                 $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
               $(foreach vt,LVT RVT SLVT,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
               $(wildcard $(ECO_LIB_DIR)/fakeregfile_*.lib)
ECO_SDC_HIGH := $(ECO_BUILD)/sdc/snb_high.sdc
ECO_SDC_LOW  := $(ECO_BUILD)/sdc/snb_low.sdc
ECO_FUNC_STEPS ?= high:SS high:FF shift:FF
# The patch step routes the whole design again. The released database's
# route held 28 GB at twelve threads (run r30); the incremental route of
# run r29a held 35 GB at eight. The count is pinned here, apart from
# ROUTE_THREADS.
ECO_ROUTE_THREADS ?= 12
eco_router = BUILD_DIR=$(SNB_BUILD) ROUTE_THREADS=$(ECO_ROUTE_THREADS) \
  $(OPENROAD) -threads $(ECO_ROUTE_THREADS) -no_splash -exit

.PHONY: eco-patch eco-func eco-gds eco-signoff eco-own

# The functional modes read the released constraints and the mark crossing's
$(ECO_BUILD)/sdc/snb_%.sdc: constraints/snb_%.sdc eco/poison_mark.sdc
	mkdir -p $(@D)
	printf 'source constraints/snb_%s.sdc\nsource eco/poison_mark.sdc\n' $* > $@

eco-patch: $(ECO_BUILD)/patch.txt

$(ECO_BUILD)/patch.txt: $(BACK_FINAL)/snb.odb $(ECO_SYNTH_DIR)/snb.v flow/eco_patch.py
	mkdir -p $(ECO_LOGS)
	$(PYTHON_EXE) flow/eco_patch.py --rectify --old $(BACK_FINAL)/snb.v --new $(ECO_SYNTH_DIR)/snb.v \
	  $(addprefix --lib ,$(ECO_LIBS)) --out $@.tmp --report $(ECO_BUILD)/patch_report.txt
	mv $@.tmp $@

# The patch step reads the released constraints, and the mark crossing's
# bound once the patch has made the marks that it names. It ends after the
# global route and its repair (step0_grt.odb); eco_func_route.tcl routes
# that database in detail. Router markers after that route stop it with
# exit code 4, and eco_func_mend.tcl routes the nets that they name again
# and finishes it. A mend that is stopped by DRT-1231 exits with code 3 and
# runs again on the same input with the pin's net in its again file; one
# that ends with markers of its own exits with code 4, writes its database
# in place of its input, and runs again with its own marker report. Eight
# sessions in all at most.
$(ECO_BUILD)/step0_grt.odb: $(ECO_BUILD)/patch.txt flow/snb/eco_func.tcl flow/snb/eco_func_lib.tcl \
    flow/snb/taps.tcl eco/poison_mark.sdc $(BACK_SETUP) $(BACK_SDC)
	mkdir -p $(ECO_LOGS)
	log=$(ECO_LOGS)/patch.log; \
	STAGE_IN=$(BACK_FINAL)/snb.odb SPEF_IN=$(BACK_FINAL)/snb.spef ECO_PATCH=$< STAGE_OUT=$@ \
	SCAN_REPORT=$(ECO_BUILD)/scan/chains.txt \
	  $(eco_router) flow/snb/eco_func.tcl > $$log 2>&1; \
	status=$$?; \
	grep -h '^FIGURE' $$log; \
	if [ $$status -ne 0 ]; then echo "eco_func failed, see $$log"; exit 1; fi

$(ECO_BUILD)/step0_patch.odb: $(ECO_BUILD)/step0_grt.odb flow/snb/eco_func_route.tcl flow/snb/eco_func_lib.tcl \
    flow/snb/eco_func_mend.tcl eco/poison_mark.sdc $(BACK_SETUP) $(BACK_SDC)
	mkdir -p $(ECO_LOGS)
	rm -f $(ECO_BUILD)/step0_patch_failed.odb
	log=$(ECO_LOGS)/patch_route.log; \
	STAGE_IN=$< STAGE_OUT=$@ \
	  $(eco_router) flow/snb/eco_func_route.tcl > $$log 2>&1; \
	status=$$?; \
	grep -h '^FIGURE' $$log; \
	if [ $$status -eq 4 ]; then \
	  drc_in=$(SNB_BUILD)/reports/eco_drc_step0_patch.rpt; \
	  rm -f $(ECO_BUILD)/step0_patch_mend.again; \
	  for attempt in 1 2 3 4 5 6 7 8; do \
	    log=$(ECO_LOGS)/patch_mend_$$attempt.log; \
	    STAGE_IN=$(ECO_BUILD)/step0_patch_failed.odb STAGE_OUT=$@ DRC_IN=$$drc_in \
	    AGAIN_FILE=$(ECO_BUILD)/step0_patch_mend.again \
	      $(eco_router) flow/snb/eco_func_mend.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -h '^FIGURE' $$log; \
	    if [ $$status -eq 4 ]; then \
	      drc_in=$(ECO_BUILD)/step0_patch_mend_in.rpt; \
	      cp $(SNB_BUILD)/reports/eco_drc_step0_patch_mend.rpt $$drc_in; \
	    elif [ $$status -ne 3 ]; then break; fi; \
	  done; \
	fi; \
	if [ $$status -ne 0 ]; then echo "eco_func failed, see $$log"; exit 1; fi

# Timing steps, as the released ECO runs them (back.mk)
eco-func: $(ECO_FINAL)/snb.odb

$(ECO_FINAL)/snb.odb: $(ECO_BUILD)/step0_patch.odb flow/snb/eco.tcl $(ECO_SDC_HIGH) $(ECO_SDC_LOW) \
    $(BACK_SETUP) $(BACK_SDC)
	mkdir -p $(ECO_LOGS) $(ECO_FINAL)
	view=$(ECO_BUILD)/step0_patch; step=0; \
	for eco_step in $(ECO_FUNC_STEPS); do \
	  step=$$((step + 1)); mode=$${eco_step%%:*}; corners=$${eco_step#*:}; \
	  out=$(ECO_BUILD)/step$${step}_$${mode}_$${corners}; \
	  rm -f $$out.reroute; \
	  for attempt in 1 2 3; do \
	    log=$(ECO_LOGS)/eco_$${step}_$${mode}_$${corners}_$$attempt.log; \
	    MODE=$$mode ECO_CORNERS=$$corners ECO_MENDS= SDC_HIGH=$(ECO_SDC_HIGH) SDC_LOW=$(ECO_SDC_LOW) \
	    BUILD_DIR=$(ECO_BUILD) STAGE_IN=$$view.odb SPEF_IN=$$view.spef STAGE_OUT=$$out.odb \
	      $(OPENROAD) -threads $(ROUTE_THREADS) -no_splash -exit flow/snb/eco.tcl > $$log 2>&1 && break; \
	    status=$$?; \
	    if [ $$status -ne 3 ] || [ $$attempt -eq 3 ]; then \
	      echo "eco step $$step ($$eco_step) failed, see $$log"; exit 1; \
	    fi; \
	  done; \
	  grep -h '^FIGURE' $$log; \
	  view=$$out; \
	done; \
	for ext in def v spef; do cp $$view.$$ext $(ECO_FINAL)/snb.$$ext; done; \
	cp $${view}_pg.v $(ECO_FINAL)/snb_pg.v; \
	cp $$view.odb $@

eco-gds: $(ECO_FINAL)/snb.gds

$(ECO_FINAL)/snb.gds: $(ECO_FINAL)/snb.odb scripts/gds.py
	$(PYTHON_EXE) scripts/gds.py --def $(ECO_FINAL)/snb.def --out $@ > $(ECO_LOGS)/gds.log 2>&1

# ----------------------------------------------------------------------------
# Sign-off of the ECO database
# ----------------------------------------------------------------------------
eco-signoff: $(ECO_FINAL)/snb.gds $(ECO_SRC)/.applied
	signoff run signoff/snb_eco.toml --record -j $(SIGNOFF_JOBS) --out build/signoff_eco

# Own checks on the ECO database, with its scan chains
eco-own:
	FINAL_DIR=$(ECO_FINAL) OWN_DIR=$(ECO_BUILD)/own SCAN_REPORT=$(ECO_BUILD)/scan/chains.txt \
	DATABASE=$(ECO_FINAL)/snb.odb SPEF=$(ECO_FINAL)/snb.spef THREADS=$(THREADS) \
	  sh scripts/own_checks.sh

# Hand-off views of the ECO database, each read back, with the mark
# crossing's bound in the functional modes' constraints
.PHONY: eco-views
eco-views: $(ECO_FINAL)/snb.gds $(ECO_SDC_HIGH) $(ECO_SDC_LOW)
	SDC_HIGH=$(ECO_SDC_HIGH) SDC_LOW=$(ECO_SDC_LOW) \
	  $(MAKE) views VIEWS_FROM=$(ECO_FINAL) VIEWS_DIR=$(ECO_BUILD)/views

# ----------------------------------------------------------------------------
# Except list of the frozen check
# ----------------------------------------------------------------------------
# eco_changed_cells.tcl lists the start cells that the ECO removed or
# resized and moved, and stops on a start cell that moved with its own
# master. eco-except compares the lists with the except list of
# signoff/snb_eco.toml; eco-except-write writes them into it.
ECO_CHANGED := $(ECO_BUILD)/changed_removed.txt $(ECO_BUILD)/changed_moved.txt

.PHONY: eco-except eco-except-write
$(ECO_BUILD)/changed_removed.txt: $(ECO_FINAL)/snb.odb $(BACK_FINAL)/snb.odb flow/snb/eco_changed_cells.tcl
	START=$(BACK_FINAL)/snb.odb FINAL=$(ECO_FINAL)/snb.odb \
	OUT_REMOVED=$(ECO_BUILD)/changed_removed.txt OUT_MOVED=$(ECO_BUILD)/changed_moved.txt \
	  $(OPENROAD) -no_splash -exit flow/snb/eco_changed_cells.tcl

eco-except: $(ECO_BUILD)/changed_removed.txt
	python3 flow/frozen_except.py --check --removed $(ECO_BUILD)/changed_removed.txt \
	  --moved $(ECO_BUILD)/changed_moved.txt --toml signoff/snb_eco.toml

eco-except-write: $(ECO_BUILD)/changed_removed.txt
	python3 flow/frozen_except.py --removed $(ECO_BUILD)/changed_removed.txt \
	  --moved $(ECO_BUILD)/changed_moved.txt --toml signoff/snb_eco.toml
