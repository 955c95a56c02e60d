# Device models of the top-level testbench

MODELS_DIR := tests/models
MODELS_BUILD := build/tb-models
MODELS_VERILATOR := verilator --binary --timing -j 2 -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM

# files for the top-level testbench; the C++ needs -I for both directories
MODELS_SV := $(MODELS_DIR)/sdram_model.sv $(MODELS_DIR)/media_channel_model.sv $(MODELS_DIR)/uart_model.sv
MODELS_CPP := $(MODELS_DIR)/media_channel.cpp model/code/sector_code.cpp
MODELS_INCLUDE := -I$(abspath $(MODELS_DIR)) -I$(abspath model/code)

SDRAM_RTL := tests/sim/ecp5_cells.sv rtl/cache/sdram_ctrl.sv rtl/cache/sdram_pads.sv \
             $(MODELS_DIR)/sdram_model.sv $(MODELS_DIR)/tb_sdram_rtl.sv

.PHONY: models-test models-sdram models-media models-uart models-cells

models-test: models-sdram models-media models-uart models-cells

# The sequencer run at a shift of 6.67 ns captures before the read window
# and must fail, which shows that the window check bites.
models-sdram: $(MODELS_BUILD)/sdram/Vtb_sdram_model $(MODELS_BUILD)/sdram_rtl/Vtb_sdram_rtl \
              $(MODELS_BUILD)/sdram_late/Vtb_sdram_rtl
	@echo "models: SDRAM model self-test"
	$(MODELS_BUILD)/sdram/Vtb_sdram_model
	@echo "models: SDRAM model against the sequencer and pads"
	$(MODELS_BUILD)/sdram_rtl/Vtb_sdram_rtl
	@echo "models: sequencer with the forwarded clock 2.67 ns late, must fail"
	@if $(MODELS_BUILD)/sdram_late/Vtb_sdram_rtl > $(MODELS_BUILD)/sdram_late/run.txt 2>&1; then \
	  echo "models: FAIL: a late forwarded clock was not caught"; exit 1; \
	else grep -E 'passed|violations' $(MODELS_BUILD)/sdram_late/run.txt; echo "models: caught"; fi

$(MODELS_BUILD)/sdram/Vtb_sdram_model: $(MODELS_DIR)/sdram_model.sv $(MODELS_DIR)/tb_sdram_model.sv
	@mkdir -p $(@D)
	$(MODELS_VERILATOR) --top-module tb_sdram_model -Mdir $(@D) $^

$(MODELS_BUILD)/sdram_rtl/Vtb_sdram_rtl: $(SDRAM_RTL)
	@mkdir -p $(@D)
	$(MODELS_VERILATOR) --top-module tb_sdram_rtl -Mdir $(@D) $^

$(MODELS_BUILD)/sdram_late/Vtb_sdram_rtl: $(SDRAM_RTL)
	@mkdir -p $(@D)
	$(MODELS_VERILATOR) -GSHIFT_CYCLES=5 --top-module tb_sdram_rtl -Mdir $(@D) $^

FORMATTER_RTL := $(addprefix rtl/common/,hdc_pkg.sv cdc_sync.sv reset_bridge.sv async_fifo.sv) \
                 rtl/code/rs_enc_page.sv rtl/media/formatter.sv

models-media: $(MODELS_BUILD)/media/Vtb_media_channel $(MODELS_BUILD)/media_rtl/Vtb_media_formatter
	@echo "models: media channel model self-test"
	$(MODELS_BUILD)/media/Vtb_media_channel
	@echo "models: media channel model against the formatter"
	$(MODELS_BUILD)/media_rtl/Vtb_media_formatter

$(MODELS_BUILD)/media/Vtb_media_channel: $(MODELS_DIR)/media_channel_model.sv $(MODELS_DIR)/tb_media_channel.sv \
                                         $(MODELS_CPP) $(MODELS_DIR)/media_channel.hpp model/code/sector_code.hpp
	@mkdir -p $(@D)
	$(MODELS_VERILATOR) -CFLAGS "-std=c++17 $(MODELS_INCLUDE)" --top-module tb_media_channel -Mdir $(@D) \
	  $(filter %.sv %.cpp,$^)

# The reset pairs' nets are asynchronous resets and synchronizer inputs at once,
# as the lint waiver in the Makefile says.
$(MODELS_BUILD)/media_rtl/Vtb_media_formatter: $(FORMATTER_RTL) $(MODELS_DIR)/media_channel_model.sv \
                                               $(MODELS_DIR)/tb_media_formatter.sv $(MODELS_CPP) \
                                               $(MODELS_DIR)/media_channel.hpp model/code/sector_code.hpp
	@mkdir -p $(@D)
	$(MODELS_VERILATOR) -Wno-UNUSEDSIGNAL -Wno-TIMESCALEMOD -Wno-SYNCASYNCNET -CFLAGS "-std=c++17 $(MODELS_INCLUDE)" --top-module tb_media_formatter \
	  -Mdir $(@D) $(filter %.sv %.cpp,$^)

UART_RTL := rtl/common/cdc_sync.sv rtl/ctl/ctl_uart.sv

models-uart: $(MODELS_BUILD)/uart/Vtb_uart_model
	@echo "models: UART model loopback and requests to the manufacturing port"
	$(MODELS_BUILD)/uart/Vtb_uart_model
	@echo "models: host 6 % off rate, must fail"
	@if $(MODELS_BUILD)/uart/Vtb_uart_model +uart_rate_ppm=60000 > $(MODELS_BUILD)/uart/off_rate.txt 2>&1; then \
	  echo "models: FAIL: an off-rate host was not caught"; exit 1; \
	else grep -E 'passed' $(MODELS_BUILD)/uart/off_rate.txt; echo "models: caught"; fi

$(MODELS_BUILD)/uart/Vtb_uart_model: $(UART_RTL) $(MODELS_DIR)/uart_model.sv $(MODELS_DIR)/tb_uart_model.sv
	@mkdir -p $(@D)
	$(MODELS_VERILATOR) -Wno-TIMESCALEMOD --top-module tb_uart_model -Mdir $(@D) $^

models-cells: $(MODELS_BUILD)/cells/Vtb_ecp5_cells
	@echo "models: ECP5 cell models, with a PLL_A lock loss planned from the command line"
	$(MODELS_BUILD)/cells/Vtb_ecp5_cells +pll_lock_loss=u_pll_a +pll_lock_loss_at_us=100 +pll_lock_loss_us=10

$(MODELS_BUILD)/cells/Vtb_ecp5_cells: tests/sim/ecp5_cells.sv $(MODELS_DIR)/tb_ecp5_cells.sv
	@mkdir -p $(@D)
	$(MODELS_VERILATOR) --top-module tb_ecp5_cells -Mdir $(@D) $^
