# ============================================================================
# Makefile
# Build flow of the snb block
# ============================================================================

THREADS  ?= 8
SIGNOFF_JOBS ?= 12
OPENROAD ?= openroad
PYTHON_EXE ?= python3
BUILD    := build/snb
REPORTS  := $(BUILD)/reports

export BUILD_DIR := $(BUILD)

openroad_run = $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit

.PHONY: all synth floorplan gpl place drop check image model bench early unit clk-mux ci clean signoff own FORCE

all: place

include flow/synth.mk
include flow/back.mk
include flow/views.mk

NETLIST := $(SYNTH_DIR)/snb.v

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes. Its input list holds
# their hashes and is rewritten only when they differ, so a file that is
# touched but not changed reruns nothing.
LIB_TCL    := $(wildcard flow/lib/*.tcl) flow/snb/setup.tcl
SDC_FILES  := $(wildcard constraints/*.sdc)

FLOORPLAN_INPUTS := $(NETLIST) $(LIB_TCL) flow/snb/floorplan.tcl flow/snb/macros.tcl \
                    flow/snb/pins.tcl flow/snb/pdn.tcl
PLACE_INPUTS     := $(BUILD)/floorplan.inputs $(LIB_TCL) $(SDC_FILES) flow/snb/place.tcl \
                    flow/snb/report.tcl flow/snb/report_mode.tcl flow/scan_swap.tcl \
                    flow/scan_stitch.tcl
DROP_INPUTS      := $(BUILD)/floorplan.inputs $(LIB_TCL) $(SDC_FILES) flow/snb/drop.tcl

$(BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $($(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/floorplan.inputs: $(FLOORPLAN_INPUTS)
$(BUILD)/place.inputs: $(PLACE_INPUTS)
$(BUILD)/drop.inputs: $(DROP_INPUTS)

# ----------------------------------------------------------------------------
# Floorplan, power grid and early drop
# ----------------------------------------------------------------------------
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	@mkdir -p $(REPORTS)
	NETLIST=$(NETLIST) $(openroad_run) -log $(BUILD)/floorplan.log flow/snb/floorplan.tcl

drop: $(REPORTS)/drop.log

$(REPORTS)/drop.log: $(BUILD)/drop.inputs $(BUILD)/floorplan.odb
	$(openroad_run) -log $@.tmp flow/snb/drop.tcl
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# CI stops after global placement, scan stitching and legalization
# (gpl.odb). The full placement runs the same script on through repair.
gpl: $(BUILD)/gpl.odb

$(BUILD)/gpl.odb: $(BUILD)/place.inputs $(BUILD)/floorplan.odb
	STAGE=global $(openroad_run) -log $(BUILD)/gpl.log flow/snb/place.tcl

place: $(BUILD)/place.odb

$(BUILD)/place.odb: $(BUILD)/place.inputs $(BUILD)/floorplan.odb
	$(openroad_run) -log $(BUILD)/place.log flow/snb/place.tcl
	MODE=high $(openroad_run) -log $(REPORTS)/place_high.log flow/snb/report_mode.tcl
	MODE=low $(openroad_run) -log $(REPORTS)/place_low.log flow/snb/report_mode.tcl

# ----------------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------------
# Both run on the stitched database that CI builds, or on another given as
# CHECK_DB (for example CHECK_DB=build/snb/place.odb)
CHECK_DB ?= $(BUILD)/gpl.odb

check: $(CHECK_DB)
	ODB=$(CHECK_DB) $(openroad_run) scripts/check_floorplan.tcl

image: $(BUILD)/place.png

# OpenROAD's own picture needs a display, so KLayout draws it from the DEF
$(BUILD)/place.png: $(BUILD)/place.odb flow/snb/image.py
	$(PYTHON_EXE) flow/snb/image.py

# ----------------------------------------------------------------------------
# Model, bench and early sign-off
# ----------------------------------------------------------------------------
# Rumur comes from Debian, so a new machine installs it here
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model/murphi

bench:
	signoff run signoff/snb.toml --only lock,design,bench,coverage,mutants --out build/signoff_bench

early: $(CHECK_DB)
	signoff run signoff/snb.toml --early $(CHECK_DB) --out build/signoff_early

unit:
	mkdir -p build/unit/secded
	verilator --binary --timing -j 2 -Wall -Mdir build/unit/secded --top-module secded_tb \
	  rtl/snb_secded_enc.sv rtl/snb_secded_dec.sv tests/unit/secded_tb.sv
	build/unit/secded/Vsecded_tb +verilator+quiet | tee build/unit/secded.log
	grep -q "^[0-9]* passed, 0 failed" build/unit/secded.log

clk-mux:
	sh tests/clk_mux/run.sh

ci:
	sh scripts/ci.sh

clean:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.inputs $(BUILD)/*.log $(BUILD)/place.* $(REPORTS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The database is built and signed off, then the own checks judge it. Both
# steps run even when one fails. The run's figures go to runs/signoff.csv.
signoff: $(BACK_FINAL)/snb.gds
	status=0; \
	signoff run signoff/snb.toml --record -j $(SIGNOFF_JOBS) --out build/signoff_full || status=1; \
	$(MAKE) own THREADS=$(THREADS) || status=1; \
	exit $$status

# Own checks alone, on the final database as it stands
own:
	THREADS=$(THREADS) sh scripts/own_checks.sh
