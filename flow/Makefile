# psch implementation flow, ORFS on the asap7 platform

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build/flow
VARIANT ?= base
THREADS ?= 8
APPROVED ?= $(ROOT)/flow/approved_cells.txt
OPENROAD ?= openroad
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CELLS = $(BUILD)/cells/$(VARIANT)
RESULTS = $(BUILD)/results/asap7/psch/$(VARIANT)
LOGS = $(BUILD)/logs/asap7/psch/$(VARIANT)
REPORTS = $(BUILD)/reports/asap7/psch/$(VARIANT)

# A run can take the RTL of one commit, so that edits landing in rtl/ meanwhile don't restart it.
ifneq ($(RTL_COMMIT),)
SNAPSHOT = $(BUILD)/rtl/$(RTL_COMMIT)
SNAPSHOT_FILES := $(shell mkdir -p $(SNAPSHOT) && git -C $(ROOT) archive $(RTL_COMMIT) rtl design.json | tar -x -C $(SNAPSHOT) && \
  python3 -c "import json; print(' '.join(json.load(open('$(SNAPSHOT)/design.json'))['files']))")
ORFS_ARGS += VERILOG_FILES="$(addprefix $(SNAPSHOT)/,$(SNAPSHOT_FILES))"
endif

# A fixed thread count for every step (eight unless THREADS says otherwise), one step at a time, so that
# runs repeat exactly. The platform overwrites DONT_USE_CELLS from its own config,
# so the approved list reaches ORFS on the command line.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/psch/config.mk WORK_HOME=$(BUILD) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$$(cat $(CELLS)/dont_use.txt)" CTS_BUF_LIST="$$(cat $(CELLS)/clock_buffers.txt)" \
  CTS_ARGS="$(CTS_FLAGS) -buf_list {$$(cat $(CELLS)/clock_buffers.txt)}" $(ORFS_ARGS)

# The tree builder's dummy loads come from any inverter, SLVT and x1 among them, outside the
# approved clock cells, so there are none.
CTS_FLAGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

OBJECTS = $(BUILD)/objects/asap7/psch/$(VARIANT)

# Checks run in the flow's own environment, which ORFS writes out as vars.sh.
ENV = cd $(ROOT) && . $(OBJECTS)/vars.sh && export PLACED=$(PLACED) PSCH_ROOT=$(ROOT) &&
RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: cells synth floorplan place repair cts grt route finish final check-final check-final-floorplan check-final-targets ci ci-checks ci-check-func ci-check-shift ci-check-floorplan ci-check-early check-floorplan check-floorplan-case early vars paths congestion picture clean

cells: $(CELLS)/dont_use.txt

$(CELLS)/dont_use.txt: $(APPROVED) psch/cell_lists.py
	mkdir -p $(CELLS)
	$(PYTHON) psch/cell_lists.py $(APPROVED) $(CELLS) $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

synth: cells
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# timing repair at both corners after detailed placement
repair: place
	$(ORFS) place_repair_timing

# clock tree with its own repair, global route with repair, detailed route, fill, GDS
cts: repair
	$(ORFS) cts

grt: cts
	$(ORFS) grt

route: grt
	$(ORFS) route

finish: route
	$(ORFS) finish

# the files that sign-off reads, with the flow's timing and stage times
final: finish
	@for file in 1_2_yosys.v 6_final.odb 6_final.gds scan_chains.txt; do \
	  test -s $(RESULTS)/$$file || { echo "FLOW FAIL: $(RESULTS)/$$file is missing"; exit 1; }; done
	@echo "final database of $(VARIANT): $(RESULTS)/6_final.odb"

# CI: synthesis through global placement, then the checks and the early sign-off run. CI judges
# constraints, legality, supplies and the floorplan, not timing, so its global placement is not
# timing-driven: that saves 11 to 16 of its minutes.
CI_ARGS = GPL_TIMING_DRIVEN=0 SKIP_REPORT_METRICS=1
ci: cells
	$(ORFS) synth $(CI_ARGS)
	$(ORFS) floorplan $(CI_ARGS)
	@# The two steps ahead of global placement change nothing here: the footprint places every pin,
	@# so the first skips its placement ("All pins are placed") and the second has no pin to place.
	@# In CI at 3e0f3d8 both wrote the floorplan's database unchanged (same checksum), in a session
	@# of about 50 s each, so CI takes that database for them. The floorplan check fails on any pin
	@# off its side or layer.
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/3_1_place_gp_skip_io.odb
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp $(CI_ARGS)
	@test -s $(RESULTS)/3_3_place_gp.odb || { echo "ci: no 3_3_place_gp.odb" >&2; exit 1; }
	$(MAKE) ci-checks PLACED=$(RESULTS)/3_3_place_gp.odb

PLACED ?= $(RESULTS)/3_6_place_repair_timing.odb

# The four checks are independent and run side by side (CI took 25 to 28 minutes with them one
# after the other, 9 of them here, on a machine shared with flow runs).
ci-checks:
	$(MAKE) -j4 --no-print-directory ci-check-func ci-check-shift ci-check-floorplan ci-check-early PLACED=$(PLACED)

ci-check-func ci-check-shift: ci-check-%: vars
	$(ENV) PSCH_MODE_SDC=constraints/psch_$*.sdc $(RUN) -log $(REPORTS)/ci_checks_$*.log flow/psch/ci_checks.tcl

ci-check-floorplan: vars
	$(ENV) $(RUN) -log $(REPORTS)/check_floorplan.log scripts/check_floorplan.tcl

ci-check-early:
	cd $(ROOT) && signoff run signoff/psch.toml --early $(PLACED)

# the floorplan and scan targets, and those that sign-off does not measure, on the final layout
# two targets, so that make -k runs the second when the first fails (r8-eco's targets went unchecked)
check-final: check-final-floorplan check-final-targets

check-final-floorplan: vars
	$(ENV) export PLACED=$(RESULTS)/6_final.odb && $(RUN) -log $(REPORTS)/check_floorplan_final.log scripts/check_floorplan.tcl

check-final-targets: vars
	$(ENV) export PLACED=$(RESULTS)/6_final.odb && $(RUN) -log $(REPORTS)/check_targets.log scripts/check_targets.tcl

check-floorplan: vars
	$(ENV) $(RUN) -log $(REPORTS)/check_floorplan.log scripts/check_floorplan.tcl

early:
	cd $(ROOT) && signoff run signoff/psch.toml --early $(PLACED)

# The floorplan check must fail on a copy of the placed database with one macro turned, on one with a
# die wider than the frozen outline, and beside a floorplan that lost one standard cell in six.
CASE = $(BUILD)/cases/rotated_macro
check-floorplan-case: vars
	mkdir -p $(CASE)
	cp $(RESULTS)/2_floorplan.odb $(CASE)/2_floorplan.odb
	$(ENV) BAD_DB=$(CASE)/placed.odb $(RUN) tests/cases/rotated_macro.tcl
	$(ENV) export PLACED=$(CASE)/placed.odb && ! $(RUN) -log $(CASE)/check_floorplan.log scripts/check_floorplan.tcl
	grep -q "u_pull_queue.u_pq1.u_macro is R180, expected R0" $(CASE)/check_floorplan.log
	$(ENV) BAD_DB=$(CASE)/wider.odb $(RUN) tests/cases/wider_die.tcl
	$(ENV) export PLACED=$(CASE)/wider.odb && ! $(RUN) -log $(CASE)/check_floorplan_wider.log scripts/check_floorplan.tcl
	grep -q "die is .* expected the frozen" $(CASE)/check_floorplan_wider.log
	mkdir -p $(CASE)/emptier
	$(ENV) FLOORPLAN=$(RESULTS)/2_floorplan.odb BAD_DB=$(CASE)/emptier/2_floorplan.odb $(RUN) tests/cases/emptier_floorplan.tcl
	ln -sf $(PLACED) $(CASE)/emptier/placed.odb
	$(ENV) export PLACED=$(CASE)/emptier/placed.odb && ! $(RUN) -log $(CASE)/check_floorplan_emptier.log scripts/check_floorplan.tcl
	grep -q "floorplan utilization .* at least 51% expected" $(CASE)/check_floorplan_emptier.log
	$(ENV) BAD_DB=$(CASE)/clock_layers.odb $(RUN) tests/cases/clock_layers.tcl
	$(ENV) export PLACED=$(CASE)/clock_layers.odb && ! $(RUN) -log $(CASE)/check_floorplan_clock_layers.log scripts/check_floorplan.tcl
	grep -q "the database routes clock nets on M4 to M7, expected M5 to M7" $(CASE)/check_floorplan_clock_layers.log

vars: cells
	$(ORFS) vars

# worst paths by unit on the placed database
paths: vars
	$(ENV) $(RUN) -log $(REPORTS)/unit_paths.log flow/psch/unit_paths.tcl

# global route of the placed database for its congestion, and a placement picture by unit
congestion: vars
	$(ENV) export CONGESTION_REPORT=$(REPORTS)/congestion.rpt && $(RUN) -log $(REPORTS)/congestion.log flow/psch/congestion.tcl

picture: vars
	mkdir -p $(REPORTS)
	$(ENV) export PICTURE_DB=$(PLACED) PICTURE_BOXES=$(REPORTS)/placement.boxes && $(RUN) flow/psch/picture.tcl
	$${PYTHON_EXE:-python3} psch/picture.py $(REPORTS)/placement.boxes $(REPORTS)/placement.png

clean:
	rm -rf $(BUILD)/results/asap7/psch/$(VARIANT) $(LOGS) $(REPORTS) $(BUILD)/objects/asap7/psch/$(VARIANT)

# any ORFS target, for example make orfs-do-2_2_floorplan_macro
orfs-%: cells
	$(ORFS) $*

# hand-off views of a variant's final database
include $(ROOT)/flow/views.mk

# scripted ECO on a variant's routed database
include $(ROOT)/flow/eco.mk
