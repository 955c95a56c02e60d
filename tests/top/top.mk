# Top-level testbench

# also usable on its own with make -f tests/top/top.mk
RTL ?= $(shell grep -v '^\#' rtl/files.f)
FIRMWARE ?= build/fw/firmware.hex
ifndef FW_DIR
include fw/fw.mk
endif

TB_DIR    := tests/top
TB_BUILD  ?= build/tests/top
TB_JOBS   ?= 4
TB_SEED   ?= 1
TB_CFLAGS := -std=c++17 -O2 -Wall -Wno-unused-parameter $(addprefix -I$(abspath .)/,model/drive model/code tests/models $(TB_DIR))

TB_MODELS := tests/models/media_channel_model.sv tests/models/sdram_model.sv tests/models/uart_model.sv
TB_MODEL_CPP := tests/models/media_channel.cpp $(TB_DIR)/media_adapter.cpp

TB_CPP := $(TB_DIR)/link_layer.cpp $(TB_DIR)/sata_host.cpp $(TB_DIR)/host_dpi.cpp \
          model/drive/drive_model.cpp model/code/sector_code.cpp $(TB_MODEL_CPP)
# RTL from another directory, for the planted-bug runs
TB_RTL_DIR ?= rtl
TB_SV  := tests/sim/ecp5_cells.sv $(patsubst rtl/%,$(TB_RTL_DIR)/%,$(RTL)) $(TB_MODELS) \
          $(TB_DIR)/flash_model.sv $(TB_DIR)/tb_top.sv

TB_VERILATOR := verilator --binary --timing -O3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
                --top-module tb_top -I$(TB_DIR) -Itests/sim -CFLAGS "$(TB_CFLAGS)" -j 2

SMOKE := link crc activate collision comreset reset_tx75 media abort
# port-level rules: write context teardown, read-only registers, COMINIT spacing and ring state after a reset
PORTS := teardown_comreset teardown_line teardown_srst teardown_events read_only_system read_only_regions \
         cominit_pairs reset_rings
REGRESS := $(PORTS) hits misses comreset_loaded reset_ctl50 reset_core90 reset_pll_a reset_sdram125 reset_rx75 \
           reset_nrz0 reset_nrz1 race stale dirty_restart flush dma uart oob link_errors
FULL  := $(SMOKE) $(REGRESS:%=%:+full=1) long_write:+limit_ms=6000 full_rate:+limit_ms=1000 mixed_rate:+limit_ms=1000
# scenarios of the single build
SINGLE := $(SMOKE) hits misses reset_ctl50 reset_core90 reset_pll_a reset_sdram125 reset_rx75 reset_nrz0 \
          reset_nrz1 race stale flush dma oob link_errors cominit_pairs reset_rings

.PHONY: tb-build tb-selftest tb-smoke tb-full tb-single tb-coverage tb-plant

$(TB_BUILD)/%/Vtb_top: $(TB_SV) $(TB_CPP) $(TB_DIR)/scenarios.svh $(wildcard $(TB_DIR)/*.hpp) $(FIRMWARE)
	@mkdir -p $(@D)
	$(TB_VERILATOR) $(if $(filter single,$*),-GACTUATORS=1) $(if $(filter coverage,$*),--coverage-line) \
	  -GFIRMWARE='"$(abspath $(FIRMWARE))"' -Mdir $(@D) $(TB_SV) $(addprefix $(abspath .)/,$(TB_CPP)) \
	  > $(@D)/verilator.log 2>&1 || (tail -40 $(@D)/verilator.log; exit 1)

$(TB_BUILD)/link_loopback: $(TB_DIR)/link_loopback.cpp $(TB_DIR)/link_layer.cpp $(TB_DIR)/link_layer.hpp
	@mkdir -p $(@D)
	g++ $(TB_CFLAGS) -o $@ $(TB_DIR)/link_loopback.cpp $(TB_DIR)/link_layer.cpp

$(TB_BUILD)/drive_selftest: model/drive/drive_selftest.cpp model/drive/drive_model.cpp model/drive/drive_model.hpp
	@mkdir -p $(@D)
	g++ $(TB_CFLAGS) -o $@ model/drive/drive_selftest.cpp model/drive/drive_model.cpp

tb-build: $(TB_BUILD)/dual/Vtb_top $(TB_BUILD)/link_loopback $(TB_BUILD)/drive_selftest

tb-selftest: $(TB_BUILD)/link_loopback $(TB_BUILD)/drive_selftest
	$(TB_BUILD)/link_loopback $(TB_SEED)
	$(TB_BUILD)/drive_selftest

tb-smoke: tb-build tb-selftest
	$(TB_DIR)/run.sh $(TB_BUILD)/dual $(TB_JOBS) $(TB_SEED) $(SMOKE)

tb-full: tb-build tb-selftest
	$(TB_DIR)/run.sh $(TB_BUILD)/dual $(TB_JOBS) $(TB_SEED) $(FULL)

tb-single: $(TB_BUILD)/single/Vtb_top
	$(TB_DIR)/run.sh $(TB_BUILD)/single $(TB_JOBS) $(TB_SEED) $(SINGLE)

# line coverage of the RTL over the smoke scenarios
tb-coverage: $(TB_BUILD)/coverage/Vtb_top
	rm -f $(TB_BUILD)/coverage/logs/*.dat
	-$(TB_DIR)/run.sh $(TB_BUILD)/coverage $(TB_JOBS) $(TB_SEED) \
	  $(foreach s,$(SMOKE) $(REGRESS),$(s):+no_fatal:+verilator+coverage+file+$(abspath $(TB_BUILD))/coverage/logs/$(s).dat)
	verilator_coverage --write-info $(TB_BUILD)/coverage/rtl.info $(TB_BUILD)/coverage/logs/*.dat
	python3 $(TB_DIR)/line_coverage.py $(TB_BUILD)/coverage/rtl.info rtl

# Each planted bug must make its scenario fail.
TB_PLANTS := $(TB_BUILD)/plants
tb-plant: $(TB_BUILD)/link_loopback
	$(TB_DIR)/plant.sh $(TB_PLANTS) $(TB_JOBS)
