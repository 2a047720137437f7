# psch: RTL to placement, checks and sign-off

SIGNOFF_CONFIG = signoff/psch.toml
VARIANT ?= base
RESULTS = build/flow/results/asap7/psch/$(VARIANT)
PLACED = $(RESULTS)/3_6_place_repair_timing.odb
FINAL = $(RESULTS)/6_final.odb
SIGNOFF_JOBS ?= 8

.PHONY: all ci signoff-ci flow-ci signoff signoff-run own-checks views views-check release bench xprop scan cells synth floorplan place repair cts route final clean

all: place

# CI: sign-off's function checks beside the flow through global placement
ci: signoff-ci flow-ci

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci

flow-ci:
	$(MAKE) -C flow ci

# Sign-off: the flow from RTL to GDS, the scripted ECO on its routed database (written as the variant
# $(VARIANT)-eco), the hand-off views of the ECO's results, the signoff command on them, then our own
# checks on that final layout and its views. Each of the last three runs even if another failed, and
# make fails if any did.
signoff:
	$(MAKE) -C flow final VARIANT=$(VARIANT)
	$(MAKE) -C flow eco VARIANT=$(VARIANT)
	$(MAKE) -k views signoff-run own-checks VARIANT=$(VARIANT)-eco

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -j $(SIGNOFF_JOBS)

own-checks:
	$(MAKE) -k scan-final xprop cells-final check-final views-check VARIANT=$(VARIANT)

scan-final:
	scripts/scan_shift.sh $(FINAL) $(RESULTS)/scan_chains.txt build/dft/scan_$(VARIANT)

cells-final:
	CHECK_DB=$(FINAL) openroad -no_init -no_splash -exit scripts/check_cells.tcl

check-final:
	$(MAKE) -C flow check-final VARIANT=$(VARIANT)

# hand-off views of the final layout, written ahead of sign-off, and their checks
views:
	$(MAKE) -C flow views VARIANT=$(VARIANT)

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
