# Official unit testbenches

# Set UNIT_RTL to a copy of rtl to run the testbenches on a planted fault.
UNIT_RTL ?= rtl
UNIT_BUILD ?= build/unit
UNIT_SEED ?= 1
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

.PHONY: unit-official unit-coverage $(UNIT_OFFICIAL) $(UNIT_COVERAGE)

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

# Line coverage of each unit's own files, common cells left out
unit-coverage: $(UNIT_COVERAGE)

$(UNIT_COVERAGE): unit-coverage-%:
	@echo "unit: building $* with line coverage"
	@mkdir -p $(UNIT_BUILD)/coverage/$*
	@$(UNIT_VERILATOR) --coverage-line --top-module $* -Mdir $(UNIT_BUILD)/coverage/$* -o tb_$* \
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
