# hand-off views of psch from a variant's final database

VIEWS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

VIEWS_DIR ?= $(ROOT)/build/views/$(VARIANT)
VIEWS_DB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_CORNERS ?= slow fast typ
VIEWS_THREADS ?= 2
STA ?= sta

# A placed database (VIEWS_STAGE = placed) serves to try the views before routing. Its SPEF files are
# then estimated from placement, its clocks stay ideal, and no GDS is copied.
VIEWS_STAGE ?= routed

VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_SDC = $(VIEWS_DIR)/psch.sdc

# libraries of each corner, from the flow's vars.sh
VIEWS_LIBS_slow = $$SLOW_LIB_FILES
VIEWS_LIBS_fast = $$FAST_LIB_FILES
VIEWS_LIBS_typ = $$TC_NLDM_LIB_FILES $$ADDITIONAL_LIBS

VIEWS_ENV = cd $(ROOT) && . $(OBJECTS)/vars.sh && \
  export VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_DIR=$(VIEWS_DIR) VIEWS_STAGE=$(VIEWS_STAGE) \
  VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_SDC=$(VIEWS_SDC) &&
VIEWS_RUN = $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_NEED = test -s $(1) || { echo "views: $(1) is missing" >&2; exit 1; }

.PHONY: views views-inputs views-copies views-layout views-parasitics views-liberty views-check views-check-case

# one OpenROAD session at a time, even under make -j
.NOTPARALLEL: views views-liberty

views: views-copies views-layout views-liberty
	@cd $(VIEWS_DIR) && ls -l psch.* psch_* approved_cells.txt

views-inputs:
	@case "$(VIEWS_STAGE)" in routed|placed) ;; *) echo "views: VIEWS_STAGE must be routed or placed" >&2; exit 1 ;; esac
	@$(call VIEWS_NEED,$(OBJECTS)/vars.sh)
	@$(call VIEWS_NEED,$(VIEWS_DB))
	@if [ "$(VIEWS_STAGE)" = routed ]; then $(call VIEWS_NEED,$(VIEWS_GDS)); fi
	@$(call VIEWS_NEED,$(ROOT)/constraints/psch_func.sdc)
	@$(call VIEWS_NEED,$(ROOT)/flow/psch.pins)
	@$(call VIEWS_NEED,$(APPROVED))
	mkdir -p $(VIEWS_LOGS)

# GDS, constraints, pin order and cell list
views-copies: views-inputs
	rm -f $(VIEWS_DIR)/psch.gds $(VIEWS_SDC) $(VIEWS_DIR)/psch.pins $(VIEWS_DIR)/approved_cells.txt
	@if [ "$(VIEWS_STAGE)" = routed ]; then cp $(VIEWS_GDS) $(VIEWS_DIR)/psch.gds; \
	else echo "views: no psch.gds, since VIEWS_STAGE is placed"; fi
	tclsh $(ROOT)/flow/psch/views/sdc.tcl $(ROOT)/constraints/psch_func.sdc $(VIEWS_SDC)
	cp $(ROOT)/flow/psch.pins $(VIEWS_DIR)/psch.pins
	cp $(APPROVED) $(VIEWS_DIR)/approved_cells.txt

# abstract and netlist
views-layout: views-inputs
	rm -f $(VIEWS_DIR)/psch.lef $(VIEWS_DIR)/psch.v
	$(VIEWS_ENV) $(VIEWS_RUN) -log $(VIEWS_LOGS)/layout.log flow/psch/views/layout.tcl

views-parasitics: views-copies
	rm -f $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/psch_$(corner).spef)
	$(VIEWS_ENV) $(VIEWS_RUN) -log $(VIEWS_LOGS)/parasitics.log flow/psch/views/parasitics.tcl

# Each corner's Liberty comes from a session of its own, because with several corners loaded
# write_timing_model gives every view the slow corner's clock-to-output.
views-liberty: $(addprefix views-liberty-,$(VIEWS_CORNERS))

views-liberty-%: views-parasitics
	rm -f $(VIEWS_DIR)/psch_$*.lib
	$(VIEWS_ENV) export VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" && \
	  $(VIEWS_RUN) -log $(VIEWS_LOGS)/liberty_$*.log flow/psch/views/timing_model.tcl

# the LEF in OpenROAD and the Liberty in OpenSTA, each against the netlist's ports
VIEWS_CHECK = $(VIEWS_ENV) export VIEWS_DIR=$(1) && mkdir -p $(1)/logs && \
  $(VIEWS_RUN) -log $(1)/logs/check_lef.log flow/psch/views/check_lef.tcl && \
  $(STA) -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/psch/views/check_liberty.tcl

views-check:
	@$(call VIEWS_NEED,$(OBJECTS)/vars.sh)
	@for file in psch.lef psch.v $(foreach corner,$(VIEWS_CORNERS),psch_$(corner).lib); do \
	  $(call VIEWS_NEED,$(VIEWS_DIR)/$$file); done
	$(call VIEWS_CHECK,$(VIEWS_DIR))
	python3 $(ROOT)/scripts/view_figures.py $(VIEWS_DIR) $(VARIANT) > $(VIEWS_DIR)/figures.rst

# The check must fail on a LEF that lacks a pin and on a Liberty view with a pin renamed.
VIEWS_CASE = $(ROOT)/build/views/cases/$(VARIANT)
views-check-case:
	rm -rf $(VIEWS_CASE)
	mkdir -p $(VIEWS_CASE)/lef $(VIEWS_CASE)/liberty
	cp $(VIEWS_DIR)/psch.lef $(VIEWS_DIR)/psch.v $(VIEWS_DIR)/psch_*.lib $(VIEWS_CASE)/lef
	cp $(VIEWS_DIR)/psch.lef $(VIEWS_DIR)/psch.v $(VIEWS_DIR)/psch_*.lib $(VIEWS_CASE)/liberty
	sed -i '/^  PIN txd_valid$$/,/^  END txd_valid$$/d' $(VIEWS_CASE)/lef/psch.lef
	sed -i 's/pin("txd_ready")/pin("txd_go")/' $(VIEWS_CASE)/liberty/psch_$(firstword $(VIEWS_CORNERS)).lib
	! ( $(call VIEWS_CHECK,$(VIEWS_CASE)/lef) ) > $(VIEWS_CASE)/lef.log 2>&1
	grep "port txd_valid has no pin in psch.lef" $(VIEWS_CASE)/lef.log
	! ( $(call VIEWS_CHECK,$(VIEWS_CASE)/liberty) ) > $(VIEWS_CASE)/liberty.log 2>&1
	grep "port txd_ready has no pin in psch_$(firstword $(VIEWS_CORNERS)).lib" $(VIEWS_CASE)/liberty.log

# Included ahead of the first target, this fragment would otherwise set the default goal.
.DEFAULT_GOAL := $(VIEWS_DEFAULT_GOAL)
