# Archival drive controller

SHELL := /bin/bash
export TMPDIR := /tmp

BUILDS := dual single golden
SEEDS ?= 1 2 3 4
SEED ?= 1
FIRMWARE := build/fw/firmware.hex
GOLDEN_FIRMWARE := build/fw/golden.hex
RTL := $(shell grep -v '^\#' rtl/files.f)

.PHONY: help lint synth pack pnr release model test ci clean \
        $(addprefix synth-,$(BUILDS)) $(addprefix pack-,$(BUILDS)) $(addprefix pnr-,$(BUILDS))

help:
	@echo "targets: lint synth pack test ci (CI set), model, pnr-<build> SEED=n, release"

# lint every build
lint:
	@for params in "-GACTUATORS=2 -GGOLDEN=0" "-GACTUATORS=1 -GGOLDEN=0" "-GACTUATORS=1 -GGOLDEN=1"; do \
	  echo "lint: hdc_top $$params"; \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Itests/sim $$params \
	    tests/sim/ecp5_cells.sv $(RTL) --top-module hdc_top || exit 1; \
	done
	@echo "lint: clean"

# synthesis
synth: $(addprefix synth-,$(BUILDS))

synth-dual synth-single: synth-%: $(FIRMWARE)
	./flow/synth.sh $* $(FIRMWARE)

synth-golden: $(GOLDEN_FIRMWARE)
	./flow/synth.sh golden $(GOLDEN_FIRMWARE)

# packing for the device, CI
pack: $(addprefix pack-,$(BUILDS))

pack-%: synth-%
	./flow/pnr.sh $* 1 pack

# full place and route, outside CI
pnr-%: synth-%
	./flow/pnr.sh $* $(SEED)

# unit and model fragments
include model/code/code.mk

clean:
	rm -rf build/synth build/pnr build/fw build/tests
