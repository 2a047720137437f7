# psch: RTL to placement, checks and sign-off

SIGNOFF_CONFIG = signoff/psch.toml
RESULTS = build/flow/results/asap7/psch/base
PLACED = $(RESULTS)/3_6_place_repair_timing.odb

.PHONY: all ci signoff-ci flow-ci bench xprop scan cells synth floorplan place repair clean

all: place

# CI: sign-off's function checks beside the flow through global placement
ci: signoff-ci flow-ci

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci

flow-ci:
	$(MAKE) -C flow ci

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
synth floorplan place repair:
	$(MAKE) -C flow $@

-include model/model.mk

clean:
	rm -rf build/*
