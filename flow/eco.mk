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
# Rounds on the ECO's routed result run while the worst hold of any corner, by our extraction, is
# below ECO_HOLD_FLOOR, the worst setup below ECO_SETUP_FLOOR or any pin over its max slew,
# capacitance or fanout limit in either mode, at most ECO_ROUNDS times. After the
# ECO, sign-off read hold at FF within 0.04 ps of our extraction (+4.16 against +4.2 ps on r6, +8.20
# against +8.2 on r8, +2.77 against +2.8 on r9) and setup within 0.02 ps (+3.32 against +3.3 on r9),
# and the figure's one decimal hides up to 0.05 ps more. So the hold floor is the 6 ps that sign-off
# needs plus 0.1 ps, and one more tenth because the gap rests on only four runs, and the setup floor
# is 0.1 ps. On r10 routing took 6.0 ps of setup back (+3.2 estimated, -2.8 extracted).
ECO_HOLD_FLOOR ?= 6.2
ECO_SETUP_FLOOR ?= 0.1
ECO_ROUNDS ?= 2
# A round repairs setup to 6 ps, the gap that routing took back on r10.
ECO_ROUND_SETUP_MARGIN ?= 6
# register clock pins' slew above which their leaf net is split, at the slow corner; sign-off's limit
# is 60 ps at the typical corner, and on run r3 the two corners' clock pin slews were within 4 ps
ECO_CLOCK_SLEW ?= 45
# Margins in percent of the Liberty and SDC limits to which every pass of the repair mends max slew
# and capacitance: nets whose extracted slew passes the margin get a buffer half way to their slow
# loads, and repair_design mends to the margins. A net that a pass changes is timed from its global
# route until the next extraction, and 10% (32 ps of the 320 ps slew limit at SS) leaves room for
# detailed routing to add to it. On r17 the flow's routed database read 24 pins over the limit, up to
# 358.9 ps, where global routing had read none (worst slew slack +5.2 ps at SS), so detailed routing
# added at least 44 ps there.
ECO_SLEW_MARGIN ?= 10
ECO_CAP_MARGIN ?= 10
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
  ECO_PATCH=$(ECO_WORK)/patch.txt ECO_CHANGES=$(ECO_WORK)/changes.txt ECO_DRC=$(ECO_WORK)/route_drc.rpt \
  ECO_ESTIMATE=$(ECO_WORK)/estimate.txt ECO_ROUND=0 \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_ROUTE_RETRIES=$(ECO_ROUTE_RETRIES) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) &&
ECO_NEED = test -s $(1) || { echo "eco: $(1) is missing" >&2; exit 1; }

# worst setup and worst hold of a figures file, which must hold one parsed row for each corner
ECO_WORST = . $(ECO_OBJECTS)/vars.sh && awk -v corners="$$CORNERS" \
  'BEGIN {expected = split(corners, names)} \
  NR > 1 {rows++; if (NF != 5 || $$2 !~ /^-?[0-9]+\.[0-9]$$/ || $$4 !~ /^-?[0-9]+\.[0-9]$$/) bad = 1; \
    else {if (rows == 1 || $$2 < setup) setup = $$2; if (rows == 1 || $$4 < hold) hold = $$4}} \
  END {if (bad || rows != expected) exit 1; print setup, hold}' $(1) || { echo "eco: unparsed figures in $(1)" >&2; exit 1; }
# Pins over their max slew, capacitance and fanout limits in an electrical figures file, which must
# hold one parsed row for each mode, func and shift.
ECO_OVER_LIMITS = awk 'NR == 1 {if ($$0 !~ /^mode +slew +capacitance +fanout +slew_slack_ps *$$/) bad = 1} \
  NR > 1 {rows++; if (NF != 5 || $$1 != (rows == 1 ? "func" : "shift") || $$2 !~ /^[0-9]+$$/ || $$3 !~ /^[0-9]+$$/ || \
    $$4 !~ /^[0-9]+$$/ || $$5 !~ /^-?[0-9]+\.[0-9]$$/) bad = 1; else over += $$2 + $$3 + $$4} \
  END {if (bad || rows != 2) exit 1; print over + 0}' $(1) || { echo "eco: unparsed electrical figures in $(1)" >&2; exit 1; }
ECO_BELOW_FLOOR = awk -v setup=$(1) -v hold=$(2) -v setup_floor=$(ECO_SETUP_FLOOR) -v hold_floor=$(ECO_HOLD_FLOOR) \
  'BEGIN {exit !(setup < setup_floor || hold < hold_floor)}'

# The repair and the routing run in sessions of their own, and the variant's final report and GDS
# come from the flow's own targets. The source variant is only read.
.PHONY: eco eco-rounds
eco:
	@for file in 6_final.odb 6_1_fill.sdc 1_2_yosys.v scan_chains.txt; do $(call ECO_NEED,$(RESULTS)/$$file); done
	@$(call ECO_NEED,$(ECO_SDC))
	@if [ -n "$(ECO_SPEF_DIR)" ]; then for corner in slow fast; do $(call ECO_NEED,$(ECO_SPEF)/$$corner.spef); done; fi
	rm -rf $(ECO_RESULTS) $(ECO_WORK) $(BUILD)/logs/asap7/psch/$(ECO_VARIANT) $(BUILD)/reports/asap7/psch/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)
	date +%s > $(ECO_WORK)/started
	$(MAKE) --no-print-directory VARIANT=$(ECO_VARIANT) vars

	$(ECO_ENV) export ECO_DB=$(RESULTS)/6_final.odb ECO_FIGURES=$(ECO_WORK)/before.txt \
	  ECO_ELECTRICAL=$(ECO_WORK)/before_electrical.txt $(ECO_BEFORE) && \
	  $(RUN) -log $(ECO_WORK)/before.log flow/psch/eco/timing.tcl
	$(ECO_ENV) export ECO_DB=$(RESULTS)/6_final.odb ECO_FIGURES=$(ECO_WORK)/before.txt $(ECO_BEFORE) && \
	  $(RUN) -log $(ECO_WORK)/repair.log flow/psch/eco/repair.tcl
	$(ECO_ENV) export ECO_DB=$(RESULTS)/6_final.odb ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb && \
	  $(RUN) -log $(ECO_WORK)/route.log flow/psch/eco/route.tcl
	$(MAKE) --no-print-directory VARIANT=$(VARIANT) eco-rounds

# Rounds on the routed result, then the final report, GDS and figures. This also runs alone on an
# ECO whose first routing is done. Each round repairs from our extraction of the routed result that
# the round before left, since the repair's own figures rest on global routes for every net that it
# has touched, kept or not (on r9 a launching net that the patch leaves as it was read 7.0 fF in the
# repair and 3.9 fF by extraction).
eco-rounds:
	@echo "$(ECO_HOLD_FLOOR) $(ECO_SETUP_FLOOR) $(ECO_ROUNDS) $(ECO_ROUND_SETUP_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN)" | \
	  grep -Eq '^[0-9]+(\.[0-9]+)? [0-9]+(\.[0-9]+)? [0-9]+ [0-9]+(\.[0-9]+)? [0-9]+(\.[0-9]+)? [0-9]+(\.[0-9]+)?$$' || \
	  { echo "eco: ECO_HOLD_FLOOR, ECO_SETUP_FLOOR, ECO_ROUNDS, ECO_ROUND_SETUP_MARGIN, ECO_SLEW_MARGIN and ECO_CAP_MARGIN must be numbers" >&2; exit 1; }
	@for file in $(ECO_RESULTS)/6_1_fill.odb $(ECO_WORK)/before.txt $(ECO_WORK)/estimate.txt $(ECO_WORK)/started; do \
	  $(call ECO_NEED,$$file); done
	rm -rf $(ECO_WORK)/routed* $(ECO_WORK)/round*
	$(MAKE) --no-print-directory VARIANT=$(ECO_VARIANT) vars

	@round=1; while [ $$round -le $(ECO_ROUNDS) ]; do \
	  routed=$(ECO_WORK)/routed$$round; repair=$(ECO_WORK)/round$$round; \
	  ( $(ECO_ENV) export ECO_DB=$(ECO_RESULTS)/6_1_fill.odb ECO_FIGURES=$$routed.txt ECO_EXTRACT=1 \
	    ECO_SPEF_DIR=$$routed ECO_ELECTRICAL=$${routed}_electrical.txt && \
	    $(RUN) -log $$routed.log flow/psch/eco/timing.tcl ) || exit 1; \
	  worst=$$($(call ECO_WORST,$$routed.txt)) || exit 1; \
	  over=$$($(call ECO_OVER_LIMITS,$${routed}_electrical.txt)) || exit 1; \
	  if ! $(call ECO_BELOW_FLOOR,$${worst% *},$${worst#* }) && [ $$over -eq 0 ]; then break; fi; \
	  echo "eco: round $$round, worst setup and hold $$worst ps against the floors of $(ECO_SETUP_FLOOR) and $(ECO_HOLD_FLOOR) ps, $$over limit violations of max slew, capacitance or fanout in the two modes"; \
	  ( $(ECO_ENV) export ECO_ROUND=1 ECO_SETUP_MARGIN=$(ECO_ROUND_SETUP_MARGIN) ECO_DB=$(ECO_RESULTS)/6_1_fill.odb ECO_FIGURES=$$routed.txt \
	    ECO_EXTRACT=0 ECO_SPEF_DIR=$$routed ECO_ESTIMATE=$${repair}_estimate.txt ECO_PATCH=$${repair}_patch.txt \
	    ECO_CHANGES=$${repair}_changes.txt && $(RUN) -log $${repair}_repair.log flow/psch/eco/repair.tcl ) || exit 1; \
	  ( $(ECO_ENV) export ECO_DB=$(ECO_RESULTS)/6_1_fill.odb ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb \
	    ECO_PATCH=$${repair}_patch.txt ECO_DRC=$${repair}_drc.rpt && \
	    $(RUN) -log $${repair}_route.log flow/psch/eco/route.tcl ) || exit 1; \
	  round=$$((round + 1)); \
	done

	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory VARIANT=$(ECO_VARIANT) orfs-do-6_report
	$(MAKE) --no-print-directory VARIANT=$(ECO_VARIANT) orfs-do-gds
	# the netlist and chains that sign-off and the scan test read, and the floorplan that our
	# floorplan and target checks compare the final layout with
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/scan_chains.txt $(RESULTS)/2_floorplan.odb $(ECO_RESULTS)/

	$(ECO_ENV) export ECO_DB=$(ECO_RESULTS)/6_final.odb ECO_FIGURES=$(ECO_WORK)/after.txt \
	  ECO_ELECTRICAL=$(ECO_WORK)/after_electrical.txt ECO_EXTRACT=1 ECO_SPEF_DIR=$(ECO_WORK)/after && \
	  $(RUN) -log $(ECO_WORK)/after.log flow/psch/eco/timing.tcl

	@for file in 6_final.odb 6_final.gds 1_2_yosys.v scan_chains.txt; do $(call ECO_NEED,$(ECO_RESULTS)/$$file); done
	@echo "ECO of $(VARIANT) into $(ECO_VARIANT), worst slack and total negative slack in ps"
	@echo "before, extracted:" && cat $(ECO_WORK)/before.txt $(ECO_WORK)/before_electrical.txt
	@echo "after the repair, estimated on changed nets:" && cat $(ECO_WORK)/estimate.txt
	@grep "^ECO cells" $(ECO_WORK)/repair.log
	@for round in $$(seq $(ECO_ROUNDS)); do \
	  test -s $(ECO_WORK)/routed$$round.txt || break; \
	  echo "after routing $$round, extracted:" && cat $(ECO_WORK)/routed$$round.txt $(ECO_WORK)/routed$${round}_electrical.txt; \
	  test -s $(ECO_WORK)/round$${round}_estimate.txt || break; \
	  echo "after round $$round, estimated on changed nets:" && cat $(ECO_WORK)/round$${round}_estimate.txt; \
	  grep "^ECO cells" $(ECO_WORK)/round$${round}_repair.log; \
	done
	@echo "after, extracted:" && cat $(ECO_WORK)/after.txt $(ECO_WORK)/after_electrical.txt
	@worst=$$($(call ECO_WORST,$(ECO_WORK)/after.txt)) || exit 1; \
	  if $(call ECO_BELOW_FLOOR,$${worst% *},$${worst#* }); then \
	    echo "eco: worst setup and hold $$worst ps after the ECO, below the floors of $(ECO_SETUP_FLOOR) and $(ECO_HOLD_FLOOR) ps"; fi
	@over=$$($(call ECO_OVER_LIMITS,$(ECO_WORK)/after_electrical.txt)) || exit 1; \
	  if [ $$over -ne 0 ]; then echo "eco: $$over limit violations of max slew, capacitance or fanout in the two modes after the ECO"; fi
	@echo "ECO took $$(( ($$(date +%s) - $$(cat $(ECO_WORK)/started)) / 60 )) minutes, changes in $(ECO_WORK)"


# Planted case of the repair's agreement check, on a variant whose ECO has run: the repair's first
# steps without reading the extraction again after global_route must stop the session.
.PHONY: eco-check-case
eco-check-case:
	@$(call ECO_NEED,$(ECO_WORK)/before.txt)
	@$(call ECO_NEED,$(RESULTS)/6_final.odb)
	$(ECO_ENV) export ECO_DB=$(RESULTS)/6_final.odb ECO_FIGURES=$(ECO_WORK)/before.txt $(ECO_BEFORE) && \
	  ! $(RUN) flow/psch/eco/case_agreement.tcl > $(ECO_WORK)/case_agreement.log 2>&1
	grep "the repair's timing differs from the extraction in $(ECO_WORK)/before.txt" $(ECO_WORK)/case_agreement.log

# Planted case of the ECO's electrical figures, on a variant whose ECO has read its routed database:
# with the functional SDC's max transition tightened to 20 ps for the whole design, the figures must
# count pins over the limit, and a figures file with a row cut short must stop their parse.
ECO_CASE = $(ECO_WORK)/case_electrical
.PHONY: eco-electrical-case
eco-electrical-case:
	@$(call ECO_NEED,$(ECO_WORK)/before/slow.spef)
	@$(call ECO_NEED,$(RESULTS)/6_final.odb)
	rm -rf $(ECO_CASE)
	mkdir -p $(ECO_CASE)
	{ cat $(ECO_SDC); echo "set_max_transition 20 [current_design]"; } > $(ECO_CASE)/tight.sdc
	$(ECO_ENV) export ECO_SDC=$(ECO_CASE)/tight.sdc ECO_DB=$(RESULTS)/6_final.odb ECO_FIGURES=$(ECO_CASE)/figures.txt \
	  ECO_ELECTRICAL=$(ECO_CASE)/electrical.txt ECO_EXTRACT=0 ECO_SPEF_DIR=$(ECO_WORK)/before && \
	  $(RUN) -log $(ECO_CASE)/timing.log flow/psch/eco/timing.tcl > /dev/null
	cat $(ECO_CASE)/electrical.txt
	@over=$$($(call ECO_OVER_LIMITS,$(ECO_CASE)/electrical.txt)) || exit 1; \
	  if [ $$over -eq 0 ]; then echo "eco-electrical-case: no pin over a max transition of 20 ps" >&2; exit 1; fi; \
	  echo "eco-electrical-case: $$over limit violations under a max transition of 20 ps"
	sed '2s/ [^ ]*$$//' $(ECO_CASE)/electrical.txt > $(ECO_CASE)/cut.txt
	@if over=$$($(call ECO_OVER_LIMITS,$(ECO_CASE)/cut.txt)); then \
	  echo "eco-electrical-case: a row cut short was parsed" >&2; exit 1; fi; \
	  echo "eco-electrical-case: a row cut short stops the parse"
