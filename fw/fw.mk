# Control core firmware: build/fw/firmware.hex and build/fw/golden.hex

FW_DIR      := fw
FW_BUILD    := build/fw
FW_CC       := riscv64-unknown-elf-gcc
FW_OBJCOPY  := riscv64-unknown-elf-objcopy
FW_SIZE     := riscv64-unknown-elf-size
FW_CFLAGS   := -march=rv32im_zicsr -mabi=ilp32 -Os -g -Wall -Wextra -Werror \
               -ffreestanding -ffunction-sections -fdata-sections -fno-common \
               -I$(FW_DIR)/include --specs=picolibc.specs
FW_LDFLAGS  := -nostartfiles -T $(FW_DIR)/link.ld -Wl,--gc-sections -Wl,--no-relax
FW_SOURCES  := $(wildcard $(FW_DIR)/src/*.c) $(FW_DIR)/src/start.S
FW_HEADERS  := $(wildcard $(FW_DIR)/include/*.h)

.PHONY: fw
fw: $(FW_BUILD)/firmware.hex $(FW_BUILD)/golden.hex

$(FW_BUILD)/firmware.elf: $(FW_SOURCES) $(FW_HEADERS) $(FW_DIR)/link.ld
	@mkdir -p $(FW_BUILD)
	$(FW_CC) $(FW_CFLAGS) $(FW_LDFLAGS) -o $@ $(FW_SOURCES)
	$(FW_SIZE) $@

$(FW_BUILD)/golden.elf: $(FW_SOURCES) $(FW_HEADERS) $(FW_DIR)/link.ld
	@mkdir -p $(FW_BUILD)
	$(FW_CC) $(FW_CFLAGS) -DGOLDEN $(FW_LDFLAGS) -o $@ $(FW_SOURCES)
	$(FW_SIZE) $@

$(FW_BUILD)/%.bin: $(FW_BUILD)/%.elf
	$(FW_OBJCOPY) -O binary $< $@

$(FW_BUILD)/%.hex: $(FW_BUILD)/%.bin $(FW_DIR)/mkhex.py
	python3 $(FW_DIR)/mkhex.py $< $@
