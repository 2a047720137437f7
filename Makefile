# psch: RTL to placement, checks and sign-off

SIGNOFF_CONFIG = signoff/psch.toml
VARIANT ?= base
RESULTS = build/flow/results/asap7/psch/$(VARIANT)
PLACED = $(RESULTS)/3_6_place_repair_timing.odb
FINAL = $(RESULTS)/6_final.odb
SIGNOFF_JOBS ?= 8

.PHONY: all ci signoff-ci flow-ci signoff signoff-run own-checks layout-checks views views-check release bench rates xprop scan cells synth floorplan place repair cts route final clean

all: place

# CI: sign-off's function checks beside the flow through global placement
ci: signoff-ci flow-ci

# The function checks run at a lower priority, since synthesis (one thread, 4 to 7 minutes of ABC)
# is the head of CI's longest chain and shared the cores with them.
signoff-ci:
	nice -n 10 signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci

flow-ci:
	$(MAKE) -C flow ci

# Sign-off: the flow from RTL to GDS, the scripted ECO on its routed database (written as the variant
# $(VARIANT)-eco), the hand-off views of the ECO's results, then side by side the signoff command on
# them, our own checks of the final layout and the checks of the views. The views come first, since
# sign-off holds the committed views to them. Each step after the ECO runs even if another failed, and
# make fails if any did.
signoff:
	$(MAKE) -C flow final VARIANT=$(VARIANT)
	$(MAKE) -C flow eco VARIANT=$(VARIANT)
	views=0; $(MAKE) views VARIANT=$(VARIANT)-eco || views=1; \
	  $(MAKE) -k -j3 signoff-run layout-checks views-check rates VARIANT=$(VARIANT)-eco SIGNOFF_ARGS=--record && exit $$views

# make signoff records the run's figures in runs/signoff.csv, to be committed with the run's record:
# placement does not repeat exactly, so a new layout moves wire length, area and power by a few
# percent, beyond the record check's 2%.
SIGNOFF_ARGS ?=
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

own-checks:
	$(MAKE) -k -j1 layout-checks views-check rates VARIANT=$(VARIANT)

# one at a time, since they share the machine with sign-off
layout-checks:
	$(MAKE) -k -j1 scan-final xprop cells-final check-final VARIANT=$(VARIANT)

scan-final:
	scripts/scan_shift.sh $(FINAL) $(RESULTS)/scan_chains.txt build/dft/scan_$(VARIANT)

cells-final:
	CHECK_DB=$(FINAL) openroad -no_init -no_splash -exit scripts/check_cells.tcl

check-final:
	$(MAKE) -C flow check-final VARIANT=$(VARIANT)

# hand-off views of the final layout, written ahead of sign-off, and their checks
# the three corners' timing models in sessions of their own, side by side
VIEWS_JOBS ?= 3
views:
	$(MAKE) -C flow -j$(VIEWS_JOBS) views VARIANT=$(VARIANT)

views-check:
	$(MAKE) -C flow views-check VARIANT=$(VARIANT)

# every view of a variant, packed with a manifest; GDS, netlists and SPEF never leave build/
RELEASE = build/release/$(VARIANT)
release: views
	python3 flow/psch/views/release.py build/views/$(VARIANT) $(RELEASE) \
	  "Views of psch, variant $(VARIANT), from make release" $$($(MAKE) -s --no-print-directory -C flow views-files VARIANT=$(VARIANT))

# own checks
bench:
	scripts/run_bench.sh

# Header orders that the sign-off runs leave out, held to one header and one token a cycle.
# It stays outside the sign-off bench, whose every run must pass for the mutant draw.
rates:
	BENCH_BUILD=build/verif/rates scripts/run_bench.sh +test=bank_order

xprop:
	scripts/xprop_check.sh

scan:
	scripts/scan_shift.sh $(PLACED) $(RESULTS)/scan_chains.txt

cells:
	CHECK_DB=$(PLACED) openroad -no_init -no_splash -exit scripts/check_cells.tcl

# implementation
synth floorplan place repair cts route final:
	$(MAKE) -C flow $@

-include model/model.mk

clean:
	rm -rf build/*
