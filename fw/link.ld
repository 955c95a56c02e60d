/* Control core firmware image */

OUTPUT_ARCH(riscv)
ENTRY(_start)

MEMORY
{
  ram (rwx) : ORIGIN = 0x00000000, LENGTH = 32K
}

STACK_SIZE = 1K;

SECTIONS
{
  /* reset vector at 0, trap vector at 4 (reset value of mtvec) */
  .text : {
    KEEP(*(.text.vectors))
    *(.text.start)
    *(.text .text.*)
  } > ram

  .rodata : {
    . = ALIGN(4);
    *(.srodata .srodata.*)
    *(.rodata .rodata.*)
    . = ALIGN(4);
  } > ram

  /* The load image of .data sits here and .data itself right after it, so
     everything below __protect_end is never written and every start copies
     pristine values. The self-reference in the address of .data is resolved
     by the linker's relaxation passes. */
  __data_load = .;

  .data (__data_load + SIZEOF(.data)) : AT(__data_load) {
    __data_start = .;
    *(.sdata .sdata.*)
    *(.data .data.*)
    . = ALIGN(4);
    __data_end = .;
  }

  __protect_end = __data_start;

  .bss (__data_end) (NOLOAD) : {
    __bss_start = .;
    *(.sbss .sbss.*)
    *(.bss .bss.*)
    *(COMMON)
    . = ALIGN(4);
    __bss_end = .;
  }

  __stack_top = ORIGIN(ram) + LENGTH(ram);
  __stack_limit = __stack_top - STACK_SIZE;
  ASSERT(__bss_end <= __stack_limit, "firmware: data and bss overlap the stack")
  ASSERT(LOADADDR(.data) + SIZEOF(.data) == ADDR(.data), "firmware: .data image misplaced")

  /DISCARD/ : { *(.comment) *(.note*) *(.riscv.attributes) *(.eh_frame*) }
}
