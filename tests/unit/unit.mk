# Official unit testbenches

UNIT_MK := $(lastword $(MAKEFILE_LIST))

# Set UNIT_RTL to a copy of rtl to run the testbenches on a planted fault.
UNIT_RTL ?= rtl
UNIT_BUILD ?= build/unit
UNIT_SEED ?= 1

# Warnings do not stop these builds, because the lint target checks the RTL
# and a planted fault may add width warnings of its own.
UNIT_VERILATOR := verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style
UNIT_CFLAGS := -std=c++17 -O2 -I$(abspath model/code)
UNIT_COMMON := $(addprefix $(UNIT_RTL)/common/,hdc_pkg.sv cdc_sync.sv reset_bridge.sv toggle_sync.sv)

# One entry per testbench: RTL sources, harness sources, and the files whose
# line coverage is reported. The top module has the testbench's name.
UNIT_BENCHES := rs_decoder rs_encoder sector_buffer

UNIT_rs_decoder_RTL := $(UNIT_COMMON) $(addprefix $(UNIT_RTL)/code/,gf_pkg.sv rs_dec_syndrome.sv \
                       rs_dec_ribm.sv rs_dec_chien.sv rs_decoder.sv)
UNIT_rs_decoder_CPP := tests/unit/rs_decoder/tb_rs_decoder.cpp model/code/sector_code.cpp
UNIT_rs_decoder_COVER := code/rs_dec

UNIT_rs_encoder_RTL := $(UNIT_COMMON) $(addprefix $(UNIT_RTL)/code/,rs_enc_page.sv rs_encoder.sv)
UNIT_rs_encoder_CPP := tests/unit/rs_encoder/tb_rs_encoder.cpp model/code/sector_code.cpp
UNIT_rs_encoder_COVER := code/rs_enc

UNIT_sector_buffer_RTL := $(UNIT_RTL)/common/hdc_pkg.sv $(addprefix $(UNIT_RTL)/buffer/,buffer_bank.sv sector_buffer.sv)
UNIT_sector_buffer_CPP := tests/unit/sector_buffer/tb_sector_buffer.cpp
UNIT_sector_buffer_COVER := buffer/

UNIT_OFFICIAL := $(addprefix unit-official-,$(UNIT_BENCHES))
UNIT_COVERAGE := $(addprefix unit-coverage-,$(UNIT_BENCHES))
UNIT_PLANT := $(addprefix unit-plant-,$(UNIT_BENCHES))

.PHONY: unit-official unit-coverage unit-plant $(UNIT_OFFICIAL) $(UNIT_COVERAGE) $(UNIT_PLANT)

unit-official: $(UNIT_OFFICIAL)
	@echo "unit: official testbenches passed"

$(UNIT_OFFICIAL): unit-official-%:
	@echo "unit: building $*"
	@mkdir -p $(UNIT_BUILD)/$*
	@$(UNIT_VERILATOR) --top-module $* -Mdir $(UNIT_BUILD)/$* -o tb_$* -CFLAGS "$(UNIT_CFLAGS)" \
	  $(UNIT_$*_RTL) $(abspath $(UNIT_$*_CPP)) > $(UNIT_BUILD)/$*/build.log 2>&1 \
	  || { tail -30 $(UNIT_BUILD)/$*/build.log; exit 1; }
	@echo "unit: running $*"
	$(UNIT_BUILD)/$*/tb_$* --seed $(UNIT_SEED) --vectors tests/cases/code

# Line coverage of each unit's own files, common cells left out. Verilator's
# -O2 gave implausible counts on these units, so the coverage build omits it.
UNIT_COVERAGE_VERILATOR := verilator --cc --exe --build -j 2 --coverage-line -Wno-fatal -Wno-lint -Wno-style

unit-coverage: $(UNIT_COVERAGE)

$(UNIT_COVERAGE): unit-coverage-%:
	@echo "unit: building $* with line coverage"
	@mkdir -p $(UNIT_BUILD)/coverage/$*
	@$(UNIT_COVERAGE_VERILATOR) --top-module $* -Mdir $(UNIT_BUILD)/coverage/$* -o tb_$* \
	  -CFLAGS "$(UNIT_CFLAGS)" $(UNIT_$*_RTL) $(abspath $(UNIT_$*_CPP)) \
	  > $(UNIT_BUILD)/coverage/$*/build.log 2>&1 || { tail -30 $(UNIT_BUILD)/coverage/$*/build.log; exit 1; }
	@echo "unit: running $* with line coverage"
	$(UNIT_BUILD)/coverage/$*/tb_$* --seed $(UNIT_SEED) --vectors tests/cases/code \
	  --coverage $(UNIT_BUILD)/coverage/$*/coverage.dat > $(UNIT_BUILD)/coverage/$*/run.log \
	  || { tail -30 $(UNIT_BUILD)/coverage/$*/run.log; exit 1; }
	verilator_coverage --write-info $(UNIT_BUILD)/coverage/$*/coverage.info $(UNIT_BUILD)/coverage/$*/coverage.dat
	@awk -F'[:,]' -v unit=$* -v own='$(UNIT_$*_COVER)' \
	  '/^SF:/ { keep = index($$0, own) > 0; file = $$2 } \
	   keep && /^DA:/ { lines[file]++; total++; if ($$3 > 0) { hit[file]++; covered++ } } \
	   END { if (!total) { print "unit: no coverage points for " unit; exit 1 } \
	         for (f in lines) printf "unit: %s %d of %d lines, %.1f %%\n", f, hit[f], lines[f], 100 * hit[f] / lines[f]; \
	         printf "unit: %s line coverage %d of %d, %.1f %%\n", unit, covered, total, 100 * covered / total }' \
	  $(UNIT_BUILD)/coverage/$*/coverage.info

# Planted faults from tests/unit/<testbench>/plants.txt, each in its own copy
# of the RTL. A fault counts as caught only when the testbench ran and reported
# a failed case, so a build error or a missing rule is never taken as a catch.
unit-plant: $(UNIT_PLANT)
	@echo "unit: every planted fault was caught"

$(UNIT_PLANT): unit-plant-%:
	@list=tests/unit/$*/plants.txt; test -s $$list || { echo "unit: $$list missing"; exit 1; }; \
	while IFS='|' read -r -u 3 name file expression; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  copy=$(UNIT_BUILD)/plant/$$name; rm -rf $$copy; mkdir -p $$copy; cp -r $(UNIT_RTL) $$copy/rtl; \
	  sed -i "$$expression" $$copy/rtl/$$file; \
	  if cmp -s $(UNIT_RTL)/$$file $$copy/rtl/$$file; then echo "unit: plant $$name did not apply"; exit 1; fi; \
	  echo "unit: plant $$name in $$file"; \
	  $(MAKE) --no-print-directory -f $(UNIT_MK) unit-official-$* UNIT_RTL=$$copy/rtl UNIT_BUILD=$$copy \
	    > $$copy/run.log 2>&1; \
	  grep -E '^  FAIL' $$copy/run.log | head -3; \
	  if grep -qE ' passed, [1-9][0-9]* failed$$' $$copy/run.log; then echo "unit: plant $$name caught"; \
	  else echo "unit: plant $$name NOT caught, see $$copy/run.log"; exit 1; fi; \
	done 3< $$list
