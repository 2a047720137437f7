# scripted ECO on a variant's routed database, written as the variant $(VARIANT)-eco

ECO_VARIANT = $(VARIANT)-eco
ECO_RESULTS = $(BUILD)/results/asap7/psch/$(ECO_VARIANT)
ECO_OBJECTS = $(BUILD)/objects/asap7/psch/$(ECO_VARIANT)
ECO_WORK ?= $(ROOT)/build/eco/$(ECO_VARIANT)
ECO_SDC ?= $(ROOT)/constraints/psch_func.sdc

# Margins in ps, the libraries' unit. Sign-off must read hold of at least +6 ps, since a chip's flat
# timing reads hold inside a block 4 to 6 ps worse than the block alone. The repair estimates its
# changed nets from global routes, and detailed routing then moved the worst endpoint by 0.1 ps on r5
# (+5.5 estimated, +5.43 at sign-off) and by 2.9 ps on r6 (+7.1 estimated, +4.16 at sign-off, at an
# SRAM data input). So the hold margin is 6 ps plus the larger gap, rounded up to 9 ps, and one more
# picosecond because the gap has varied that much between two runs.
# Routing after the repair took 0.3 ps of setup back on r8 (+2.5 estimated, +2.2 after) and none on r6,
# so setup is repaired to 2 ps, six times the larger gap.
ECO_SETUP_MARGIN ?= 2
ECO_HOLD_MARGIN ?= 10
# register clock pins' slew above which their leaf net is split, at the slow corner; sign-off's limit
# is 60 ps at the typical corner, and on run r3 the two corners' clock pin slews were within 4 ps
ECO_CLOCK_SLEW ?= 45
# restarts of the detailed router after it stops on a pin without an access point (DRT-1231) or
# ends with markers
ECO_ROUTE_RETRIES ?= 2

# A folder with sign-off's slow.spef and fast.spef of the variant, absolute or from the project's
# root, serves in place of our own extraction for the figures before the ECO and for the repair.
ECO_SPEF_DIR ?=
ECO_SPEF = $(abspath $(if $(filter /%,$(ECO_SPEF_DIR)),,$(ROOT)/)$(ECO_SPEF_DIR))
ifeq ($(ECO_SPEF_DIR),)
ECO_BEFORE = ECO_EXTRACT=1 ECO_SPEF_DIR=$(ECO_WORK)/before
else
ECO_BEFORE = ECO_EXTRACT=0 ECO_SPEF_DIR=$(ECO_SPEF)
endif

ECO_ENV = cd $(ROOT) && . $(ECO_OBJECTS)/vars.sh && export ECO_SDC=$(ECO_SDC) ECO_WORK=$(ECO_WORK) \
  ECO_PATCH=$(ECO_WORK)/patch.txt ECO_CHANGES=$(ECO_WORK)/changes.txt \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_ROUTE_RETRIES=$(ECO_ROUTE_RETRIES) &&
ECO_NEED = test -s $(1) || { echo "eco: $(1) is missing" >&2; exit 1; }

.PHONY: eco

# The repair and the routing run in sessions of their own, and the variant's final report and GDS
# come from the flow's own targets. The source variant is only read.
eco:
	@for file in 6_final.odb 6_1_fill.sdc 1_2_yosys.v scan_chains.txt; do $(call ECO_NEED,$(RESULTS)/$$file); done
	@$(call ECO_NEED,$(ECO_SDC))
	@if [ -n "$(ECO_SPEF_DIR)" ]; then for corner in slow fast; do $(call ECO_NEED,$(ECO_SPEF)/$$corner.spef); done; fi
	rm -rf $(ECO_RESULTS) $(ECO_WORK) $(BUILD)/logs/asap7/psch/$(ECO_VARIANT) $(BUILD)/reports/asap7/psch/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)
	date +%s > $(ECO_WORK)/started
	$(MAKE) --no-print-directory VARIANT=$(ECO_VARIANT) vars

	$(ECO_ENV) export ECO_DB=$(RESULTS)/6_final.odb ECO_FIGURES=$(ECO_WORK)/before.txt $(ECO_BEFORE) && \
	  $(RUN) -log $(ECO_WORK)/before.log flow/psch/eco/timing.tcl
	$(ECO_ENV) export ECO_DB=$(RESULTS)/6_final.odb $(ECO_BEFORE) && \
	  $(RUN) -log $(ECO_WORK)/repair.log flow/psch/eco/repair.tcl
	$(ECO_ENV) export ECO_DB=$(RESULTS)/6_final.odb ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb && \
	  $(RUN) -log $(ECO_WORK)/route.log flow/psch/eco/route.tcl

	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory VARIANT=$(ECO_VARIANT) orfs-do-6_report
	$(MAKE) --no-print-directory VARIANT=$(ECO_VARIANT) orfs-do-gds
	# the netlist and chains that sign-off and the scan test read, and the floorplan that our
	# floorplan and target checks compare the final layout with
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/scan_chains.txt $(RESULTS)/2_floorplan.odb $(ECO_RESULTS)/

	$(ECO_ENV) export ECO_DB=$(ECO_RESULTS)/6_final.odb ECO_FIGURES=$(ECO_WORK)/after.txt \
	  ECO_EXTRACT=1 ECO_SPEF_DIR=$(ECO_WORK)/after && \
	  $(RUN) -log $(ECO_WORK)/after.log flow/psch/eco/timing.tcl

	@for file in 6_final.odb 6_final.gds 1_2_yosys.v scan_chains.txt; do $(call ECO_NEED,$(ECO_RESULTS)/$$file); done
	@echo "ECO of $(VARIANT) into $(ECO_VARIANT), worst slack and total negative slack in ps"
	@echo "before, extracted:" && cat $(ECO_WORK)/before.txt
	@echo "after the repair, estimated on changed nets:" && cat $(ECO_WORK)/estimate.txt
	@echo "after, extracted:" && cat $(ECO_WORK)/after.txt
	@grep "^ECO cells" $(ECO_WORK)/repair.log
	@echo "ECO took $$(( ($$(date +%s) - $$(cat $(ECO_WORK)/started)) / 60 )) minutes, changes in $(ECO_WORK)/changes.txt"


# Planted case of the repair's agreement check, on a variant whose ECO has run: the repair's first
# steps without reading the extraction again after global_route must stop the session.
.PHONY: eco-check-case
eco-check-case:
	@$(call ECO_NEED,$(ECO_WORK)/before.txt)
	@$(call ECO_NEED,$(RESULTS)/6_final.odb)
	$(ECO_ENV) export ECO_DB=$(RESULTS)/6_final.odb $(ECO_BEFORE) && \
	  ! $(RUN) flow/psch/eco/case_agreement.tcl > $(ECO_WORK)/case_agreement.log 2>&1
	grep "the repair's timing differs from the extraction before the ECO" $(ECO_WORK)/case_agreement.log
