# Cache controller smoke test, Verilator

ROOT := ../../../..
RTL := $(addprefix $(ROOT)/rtl/, common/hdc_pkg.sv common/cdc_sync.sv common/reset_bridge.sv \
  common/async_fifo.sv cache/sdram_pads.sv cache/sdram_ctrl.sv cache/cache_copy.sv cache/cache_pipe.sv \
  cache/cache_front.sv cache/sdram_cache.sv)
OUT := $(ROOT)/build/cache/tb_sdram_cache
RESPONSE_OUT := $(ROOT)/build/cache/tb_response_queue
SEED ?= 1
OPERATIONS ?= 300

.PHONY: run build response-queue
run: build response-queue
	$(OUT)/Vtb_sdram_cache +seed=$(SEED) +operations=$(OPERATIONS)

build:
	mkdir -p $(OUT)
	verilator --binary --timing -O2 --output-split-cfuncs 0 --output-groups 0 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module tb_sdram_cache -Mdir $(OUT) -o Vtb_sdram_cache \
	  $(RTL) sdram_model.sv tb_sdram_cache.sv > $(OUT).log 2>&1 || (tail -30 $(OUT).log; exit 1)

response-queue:
	mkdir -p $(RESPONSE_OUT)
	verilator --binary --timing -O2 --output-split-cfuncs 0 --output-groups 0 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module tb_response_queue -Mdir $(RESPONSE_OUT) -o Vtb_response_queue \
	  $(RTL) sdram_model.sv tb_response_queue.sv > $(RESPONSE_OUT).log 2>&1 || (tail -30 $(RESPONSE_OUT).log; exit 1)
	$(RESPONSE_OUT)/Vtb_response_queue +seed=$(SEED)
