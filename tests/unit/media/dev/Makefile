# Media path smoke tests

# Set RTL to a copy of rtl to run the tests on a planted fault.
ROOT := $(abspath ../../../..)
RTL ?= $(ROOT)/rtl
MODEL := $(ROOT)/model/code
OUT := $(ROOT)/build/media/dev
COMMON := $(addprefix $(RTL)/common/,hdc_pkg.sv cdc_sync.sv reset_bridge.sv toggle_sync.sv async_fifo.sv)
ENCODER := $(addprefix $(RTL)/code/,rs_enc_page.sv rs_encoder.sv)
MEDIA := $(addprefix $(RTL)/media/,media_fifo.sv media_serial.sv media_seq.sv formatter.sv)
CXXFLAGS := -O1 -I$(MODEL)
VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -CFLAGS "$(CXXFLAGS)"

.PHONY: all encoder media xcheck pads clean

all: encoder media xcheck pads

encoder:
	@echo "dev: building tb_encoder"
	mkdir -p $(OUT)/encoder
	$(VERILATOR) --top-module tb_encoder -Mdir $(OUT)/encoder $(COMMON) $(ENCODER) \
	  tb_encoder.sv model_dpi.cpp $(MODEL)/sector_code.cpp
	$(OUT)/encoder/Vtb_encoder

media:
	@echo "dev: building tb_media"
	mkdir -p $(OUT)/media
	$(VERILATOR) --top-module tb_media -Mdir $(OUT)/media $(COMMON) $(ENCODER) $(MEDIA) \
	  channel_model.sv code_stub.sv tb_media.sv model_dpi.cpp $(MODEL)/sector_code.cpp
	$(OUT)/media/Vtb_media

xcheck:
	@echo "dev: building tb_reset_x in Icarus"
	mkdir -p $(OUT)/xcheck
	iverilog -g2012 -o $(OUT)/xcheck/tb_reset_x.vvp $(COMMON) $(ENCODER) $(MEDIA) tb_reset_x.sv
	vvp -n $(OUT)/xcheck/tb_reset_x.vvp

pads:
	./pads_check.sh

clean:
	rm -rf $(OUT)
