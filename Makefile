# Archival drive controller

SHELL := /bin/bash
export TMPDIR := /tmp

BUILDS := dual single golden
SEEDS ?= 1 2 3 4
comma := ,
FIRMWARE := build/fw/firmware.hex
GOLDEN_FIRMWARE := build/fw/golden.hex
RTL := $(shell grep -v '^\#' rtl/files.f)

.PHONY: help lint synth pack pnr release model test ci clean unit-tests check-builds \
        $(addprefix synth-,$(BUILDS))

help:
	@echo "targets: lint synth pack test ci (CI set), model, pnr-<build> [SEED=n], release"

# lint every build
# Waived: unused parameters of the shared package, file names that differ from
# module names in the cell models, unconnected PLL outputs, and the FIFO flush
# signal that is both an asynchronous reset and a ready qualifier by design.
# The single and golden builds leave the absent units' inputs unused.
LINT_FLAGS := --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET

lint:
	@echo "lint: dual build"
	@verilator $(LINT_FLAGS) -GACTUATORS=2 -GGOLDEN=0 tests/sim/ecp5_cells.sv $(RTL) --top-module hdc_top
	@echo "lint: single build"
	@verilator $(LINT_FLAGS) -Wno-UNUSEDSIGNAL -GACTUATORS=1 -GGOLDEN=0 tests/sim/ecp5_cells.sv $(RTL) --top-module hdc_top
	@echo "lint: golden build"
	@verilator $(LINT_FLAGS) -Wno-UNUSEDSIGNAL -GACTUATORS=1 -GGOLDEN=1 tests/sim/ecp5_cells.sv $(RTL) --top-module hdc_top
	@echo "lint: clean"

# synthesis
synth: $(addprefix synth-,$(BUILDS))

synth-dual synth-single: synth-%: $(FIRMWARE)
	./flow/synth.sh $* $(FIRMWARE)

synth-golden: $(GOLDEN_FIRMWARE)
	./flow/synth.sh golden $(GOLDEN_FIRMWARE)

# packing for the device, CI; pack-<build> packs the netlist already synthesized
pack: synth
	$(MAKE) -j3 $(addprefix pack-,$(BUILDS))

pack-%:
	./flow/pnr.sh $* 1 pack

# committed seed of each build
# Dual seed 1 missed core90 by 0.6 % with the netlist of 11fd3dd while seeds 3
# and 4 met it, so the dual build is committed on seed 4 (runs/pnr).
COMMITTED_SEED_dual := 4
COMMITTED_SEED_single := 1
COMMITTED_SEED_golden := 1

# full place and route, outside CI; SEED=n overrides the committed seed
pnr-%: synth-%
	./flow/pnr.sh $* $(or $(SEED),$(COMMITTED_SEED_$*))

# full-size runs, outside CI: every build on every seed side by side, then
# the timing table, the crossing check, the pad registers and the pictures
COMMITTED_RUN = build/pnr/$(1)/seed$(COMMITTED_SEED_$(1))
COMMITTED_RUNS := $(foreach build,$(BUILDS),$(call COMMITTED_RUN,$(build)))
ROUTES := $(foreach build,$(BUILDS),$(foreach seed,$(SEEDS),route-$(build)-$(seed)))

route-%:
	./flow/pnr.sh $(word 1,$(subst -, ,$*)) $(word 2,$(subst -, ,$*)) || true

release: fw
	$(MAKE) -j3 synth
	$(MAKE) netlist-xcheck-release
	$(MAKE) -j3 check-builds
	$(MAKE) -j12 $(ROUTES)
	set -o pipefail; python3 tools/timing_summary.py $(foreach build,$(BUILDS),$(build):$(subst $(eval) ,$(comma),$(SEEDS))) | tee build/pnr/summary.md
	for build in $(BUILDS); do for seed in $(SEEDS); do \
	  python3 tools/check_half_cycle.py build/pnr/$$build/seed$$seed/routed.json.gz $$build || exit 1; \
	done; done
	for run in $(COMMITTED_RUNS); do \
	  python3 tools/cdc_check.py $$run/routed.json.gz $$run/report.json constraints/cdc_waivers.txt $$run/cdc.txt || exit 1; \
	  python3 tools/placement_png.py $$run/routed.json.gz $$(dirname $$run)/placement.png || exit 1; \
	done
	python3 tools/check_shell.py $(call COMMITTED_RUN,dual)/routed.json.gz $(call COMMITTED_RUN,single)/routed.json.gz

# unit smoke tests, each self-checking
unit-tests: fw
	bash tests/unit/ctl/dev/run.sh
	bash tests/unit/dma_engine/dev/run.sh
	bash tests/unit/rs_decoder/dev/run.sh
	bash tests/unit/sata_link/dev/run.sh
	bash tests/unit/core_regs/dev/run.sh
	$(MAKE) -C tests/unit/media/dev
	$(MAKE) -C tests/unit/sdram_cache/dev
	$(MAKE) -C tests/unit/sector_buffer/dev

# checks on the synthesized and packed builds
check-builds:
	$(MAKE) -j3 $(addprefix pack-,$(BUILDS))
	python3 tools/check_pins.py build/synth/dual/hdc.json
	python3 tools/check_pins.py build/synth/single/hdc.json
	python3 tools/check_pins.py build/synth/golden/hdc.json
	python3 tools/check_iologic.py build/pnr/dual/seed1/packed.json dual
	python3 tools/check_iologic.py build/pnr/single/seed1/packed.json single

# unit and model fragments
include model/code/code.mk
include fw/fw.mk
include tests/unit/unit.mk
include tests/models/models.mk
include model/murphi/murphi.mk
include tests/top/top.mk
include tests/netlist/netlist.mk

# the continuous integration set
# Every check runs through tools/known_miss.sh, so a failing check passes CI
# only while tests/known_misses.txt lists it with its reason. Synthesis of the
# three builds runs in the background from the start, and the simulation
# checks run side by side, each target's output kept together.
CHECK := CHECK_RESULTS=build/ci_results.txt ./tools/known_miss.sh
UNIT_SMOKE := ctl dma_engine rs_decoder sata_link core_regs
CI_CHECKS := top-build lint code-selftest $(addprefix smoke-,$(UNIT_SMOKE) media sdram_cache sector_buffer) \
             $(addprefix official-,$(UNIT_BENCHES)) models-test cdc-selftest half-cycle-selftest rdc-selftest \
             formal-oob
CI_JOBS ?= 8

CI_COMMAND_top-build := $(MAKE) tb-build tb-selftest
CI_COMMAND_lint := $(MAKE) lint
CI_COMMAND_code-selftest := $(MAKE) code-selftest
CI_COMMAND_models-test := $(MAKE) models-test
CI_COMMAND_cdc-selftest := ./tools/cdc_selftest.sh
CI_COMMAND_half-cycle-selftest := ./tools/half_cycle_selftest.sh
CI_COMMAND_rdc-selftest := ./tools/rdc_selftest.sh
CI_COMMAND_formal-oob := sh formal/oob/run.sh
$(foreach unit,$(UNIT_SMOKE),$(eval CI_COMMAND_smoke-$(unit) := bash tests/unit/$(unit)/dev/run.sh))
$(foreach unit,media sdram_cache sector_buffer,$(eval CI_COMMAND_smoke-$(unit) := $(MAKE) -C tests/unit/$(unit)/dev))
$(foreach bench,$(UNIT_BENCHES),$(eval CI_COMMAND_official-$(bench) := $(MAKE) unit-official-$(bench)))

.PHONY: $(addprefix ci-check-,$(CI_CHECKS))
$(addprefix ci-check-,$(CI_CHECKS)): ci-check-%:
	@start=$$SECONDS; $(CHECK) $* $(CI_COMMAND_$*); status=$$?; \
	  echo "check: $* took $$((SECONDS - start)) s"; exit $$status

ci: fw
	@mkdir -p build && rm -f build/ci_results.txt build/ci_synth.status
	@echo "ci: synthesis of the three builds starts in the background, log build/ci_synth.log"
	@( $(MAKE) -j3 synth > build/ci_synth.log 2>&1; echo $$? > build/ci_synth.status ) &
	$(MAKE) -j$(CI_JOBS) -O --no-print-directory $(addprefix ci-check-,$(CI_CHECKS))
	tests/top/run.sh $(TB_BUILD)/dual 8 1 $(SMOKE) $(PORTS) > build/top_smoke.log 2>&1 || true
	for scenario in $(SMOKE) $(PORTS); do \
	  $(CHECK) top-$$scenario grep -qE '^[0-9]+ passed, 0 failed$$' $(TB_BUILD)/dual/logs/$$scenario.log || exit 1; \
	done
	@echo "ci: waiting for synthesis"; while [ ! -f build/ci_synth.status ]; do sleep 10; done
	$(CHECK) synth sh -c 'grep -E "^synth: " build/ci_synth.log; test "$$(cat build/ci_synth.status)" = 0 || { tail -30 build/ci_synth.log; exit 1; }'
	for build in $(BUILDS); do \
	  $(CHECK) rdc-$$build python3 tools/rdc_check.py build/synth/$$build/hdc.json build/synth/$$build/rdc.txt || exit 1; \
	done
	$(CHECK) netlist-xcheck $(MAKE) netlist-xcheck
	$(CHECK) check-builds $(MAKE) check-builds
	$(CHECK) planted-bugs python3 tools/plant_bugs.py run
	@echo "ci: $$(grep -c '^pass' build/ci_results.txt) passed, $$(grep -c '^miss' build/ci_results.txt) failed (listed misses: $$(grep '^miss' build/ci_results.txt | cut -d' ' -f2 | tr '\n' ' '))"

clean:
	rm -rf build/synth build/pnr build/fw build/tests
