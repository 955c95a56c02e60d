# Sector buffer smoke test, Verilator

ROOT := ../../../..
RTL := $(addprefix $(ROOT)/rtl/, common/hdc_pkg.sv buffer/buffer_bank.sv buffer/sector_buffer.sv)
OUT := $(ROOT)/build/buffer/tb_sector_buffer
SEED ?= 1
CYCLES ?= 20000

.PHONY: run build
run: build
	$(OUT)/Vtb_sector_buffer +seed=$(SEED) +cycles=$(CYCLES)

build:
	mkdir -p $(OUT)
	verilator --binary --timing -O2 --output-split-cfuncs 0 --output-groups 0 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module tb_sector_buffer -Mdir $(OUT) -o Vtb_sector_buffer \
	  $(RTL) tb_sector_buffer.sv > $(OUT).log 2>&1 || (tail -30 $(OUT).log; exit 1)
