# Device models of the top-level testbench

MODELS_DIR := tests/models
MODELS_BUILD := build/tb-models
MODELS_VERILATOR := verilator --binary --timing -j 2 -Wall -Wno-DECLFILENAME

# files for the top-level testbench
MODELS_SV := $(MODELS_DIR)/sdram_model.sv

.PHONY: models-test models-sdram

models-test: models-sdram

models-sdram: $(MODELS_BUILD)/sdram/Vtb_sdram_model
	@echo "models: SDRAM model self-test"
	$(MODELS_BUILD)/sdram/Vtb_sdram_model

$(MODELS_BUILD)/sdram/Vtb_sdram_model: $(MODELS_DIR)/sdram_model.sv $(MODELS_DIR)/tb_sdram_model.sv
	@mkdir -p $(@D)
	$(MODELS_VERILATOR) --top-module tb_sdram_model -Mdir $(@D) $^
