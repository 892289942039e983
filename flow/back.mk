# ============================================================================
# back.mk
# Clock tree, routing, finishing and ECO rules for snb
# ============================================================================

SNB_BUILD     ?= build/snb
OPENROAD      ?= openroad
PYTHON_EXE    ?= python3
FLOW_THREADS  ?= 6
ROUTE_THREADS ?= 8

BACK_LOGS  := $(SNB_BUILD)/logs
BACK_FINISH := $(SNB_BUILD)/finish
BACK_ECO    := $(SNB_BUILD)/eco
BACK_FINAL  := $(SNB_BUILD)/final
BACK_SETUP := flow/snb/setup.tcl flow/lib/platform.tcl flow/lib/settings.tcl \
              flow/lib/rc.tcl flow/lib/checks.tcl flow/lib/floorplan.tcl
BACK_SDC   := constraints/snb_high.sdc constraints/snb_low.sdc \
              constraints/snb_shift.sdc constraints/snb_functional.sdc

back_openroad = BUILD_DIR=$(SNB_BUILD) $(OPENROAD) -threads $(FLOW_THREADS) -no_splash -exit
back_router   = BUILD_DIR=$(SNB_BUILD) ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) -threads $(ROUTE_THREADS) -no_splash -exit

.PHONY: cts grt route finish eco final gds clock_report

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The trees are built in high mode. Low and shift each repair hold on the
# same trees in a session of their own, and shift repairs slew first.
cts: $(SNB_BUILD)/cts.odb

$(SNB_BUILD)/cts.odb: $(SNB_BUILD)/place.odb flow/snb/clock.tcl flow/snb/taps.tcl $(BACK_SETUP) $(BACK_SDC)
	mkdir -p $(BACK_LOGS)
	MODE=high STAGE_IN=$< STAGE_OUT=$(SNB_BUILD)/cts_high.odb \
	  $(back_openroad) flow/snb/clock.tcl > $(BACK_LOGS)/cts_high.log 2>&1
	MODE=low STAGE_IN=$(SNB_BUILD)/cts_high.odb STAGE_OUT=$(SNB_BUILD)/cts_low.odb \
	  $(back_openroad) flow/snb/clock.tcl > $(BACK_LOGS)/cts_low.log 2>&1
	MODE=shift REPAIR=design STAGE_IN=$(SNB_BUILD)/cts_low.odb STAGE_OUT=$(SNB_BUILD)/cts_slew.odb \
	  $(back_openroad) flow/snb/clock.tcl > $(BACK_LOGS)/cts_slew.log 2>&1
	MODE=shift STAGE_IN=$(SNB_BUILD)/cts_slew.odb STAGE_OUT=$@ \
	  $(back_openroad) flow/snb/clock.tcl > $(BACK_LOGS)/cts_shift.log 2>&1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
grt: $(SNB_BUILD)/grt.odb

$(SNB_BUILD)/grt.odb: $(SNB_BUILD)/cts.odb flow/snb/route.tcl flow/snb/taps.tcl $(BACK_SETUP) $(BACK_SDC)
	mkdir -p $(BACK_LOGS)
	STAGE=global $(back_openroad) flow/snb/route.tcl > $(BACK_LOGS)/grt.log 2>&1

route: $(SNB_BUILD)/route.odb

$(SNB_BUILD)/route.odb: $(SNB_BUILD)/grt.odb flow/snb/route.tcl
	mkdir -p $(BACK_LOGS)
	STAGE=detail $(back_router) flow/snb/route.tcl > $(BACK_LOGS)/route.log 2>&1

# ----------------------------------------------------------------------------
# Fill and views of the routed design
# ----------------------------------------------------------------------------
finish: $(BACK_FINISH)/snb.odb

$(BACK_FINISH)/snb.odb: $(SNB_BUILD)/route.odb flow/snb/finish.tcl $(BACK_SETUP)
	mkdir -p $(BACK_LOGS)
	STAGE_IN=$< FINAL_DIR=$(BACK_FINISH) \
	  $(back_openroad) flow/snb/finish.tcl > $(BACK_LOGS)/finish.log 2>&1

# ----------------------------------------------------------------------------
# Timing ECO on the routed database, then the final views and GDS
# ----------------------------------------------------------------------------
# Each step is MODE:CORNERS and runs eco.tcl in a session of its own on the
# previous step's database and parasitics. Slew is repaired in every step,
# setup in the steps that load SS, hold in the steps that load FF alone, in
# each mode whose clocks differ (low mode shares the trees and the hold
# paths of high mode; shift has its own). A step that changes no cell
# routes nothing. The last step's views become final/.
# The SS step of high mode also trims the SRAM clock taps on the extracted
# wires (eco.tcl), which takes lead from the SRAM inputs; the FF steps of
# high and shift mode then repair the hold that this and the routed wires
# leave. Run r23's routed database missed hold only in shift at FF
# (-3.7 ps), and high mode at FF held +1.1 ps. Low mode shares the trees
# and hold paths of high mode.
# A file flow/snb/eco_mends_MODE_CORNERS.tcl, where present, adds the
# delay cells of its step (see eco.tcl).
# A step that ends with nets that only a new route can mend (DRT-1231, or
# markers on nets that the router may not rip up) lists them in its
# .reroute file and exits with code 3. It then runs again, and routes those
# nets as well.
ECO_STEPS ?= high:SS high:FF shift:FF
ECO_MENDS := $(wildcard flow/snb/eco_mends_*.tcl)

eco: $(BACK_FINAL)/snb.odb
final: $(BACK_FINAL)/snb.odb

# The step list is an input of the stage, kept in a file that is rewritten
# only when the list changes
$(BACK_ECO)/steps: FORCE
	@mkdir -p $(@D)
	@echo '$(ECO_STEPS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BACK_FINAL)/snb.odb: $(BACK_FINISH)/snb.odb $(BACK_ECO)/steps flow/snb/eco.tcl $(ECO_MENDS) \
    $(BACK_SETUP) $(BACK_SDC)
	mkdir -p $(BACK_LOGS) $(BACK_ECO) $(BACK_FINAL)
	view=$(BACK_FINISH)/snb; step=0; \
	for eco_step in $(ECO_STEPS); do \
	  step=$$((step + 1)); mode=$${eco_step%%:*}; corners=$${eco_step#*:}; \
	  out=$(BACK_ECO)/step$${step}_$${mode}_$${corners}; \
	  mends=flow/snb/eco_mends_$${mode}_$${corners}.tcl; \
	  [ -f $$mends ] || mends=; \
	  rm -f $$out.reroute; \
	  for attempt in 1 2 3; do \
	    log=$(BACK_LOGS)/eco_$${step}_$${mode}_$${corners}_$$attempt.log; \
	    MODE=$$mode ECO_CORNERS=$$corners ECO_MENDS=$$mends \
	    STAGE_IN=$$view.odb SPEF_IN=$$view.spef STAGE_OUT=$$out.odb \
	      $(back_router) flow/snb/eco.tcl > $$log 2>&1 && break; \
	    status=$$?; \
	    if [ $$status -ne 3 ] || [ $$attempt -eq 3 ]; then \
	      echo "eco step $$step ($$eco_step) failed, see $$log"; exit 1; \
	    fi; \
	  done; \
	  grep -h '^FIGURE' $$log; \
	  view=$$out; \
	done; \
	for ext in def v spef; do cp $$view.$$ext $(BACK_FINAL)/snb.$$ext; done; \
	cp $${view}_pg.v $(BACK_FINAL)/snb_pg.v; \
	cp $$view.odb $@

gds: $(BACK_FINAL)/snb.gds

$(BACK_FINAL)/snb.gds: $(BACK_FINAL)/snb.odb scripts/gds.py
	$(PYTHON_EXE) scripts/gds.py --def $(BACK_FINAL)/snb.def --out $@ > $(BACK_LOGS)/gds.log 2>&1

# ----------------------------------------------------------------------------
# Clock figures, every mode at both corners
# ----------------------------------------------------------------------------
CLOCK_MODES   := high low shift
CLOCK_CORNERS := SS FF

clock_report: $(BACK_FINAL)/snb.odb scripts/clock_report.tcl
	mkdir -p $(BACK_LOGS)
	status=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    MODE=$$mode CORNER=$$corner $(back_openroad) scripts/clock_report.tcl \
	      > $(BACK_LOGS)/clock_$${mode}_$${corner}.log 2>&1 || status=1; \
	    sed -n '/^Clock trees/,$$p' $(BACK_LOGS)/clock_$${mode}_$${corner}.log | grep -v '^CLOCK FAIL\|^Error' || true; \
	    grep -h '^CLOCK FAIL\|^Error' $(BACK_LOGS)/clock_$${mode}_$${corner}.log || true; \
	  done; \
	done; \
	exit $$status

