#!/usr/bin/env python3
"""Core self-test program

Writes an RV32IM assembly program that checks every instruction class of the
control core against results computed here, including the multiply and divide
corner cases and the traps. The program reports through the ctl50 SCRATCH0
register: 600D_nnnn after nnnn checks passed, BAD0_nnnn at the first failing
check nnnn.
"""

import random
import sys

MASK = 0xFFFF_FFFF


def signed(value):
    value &= MASK
    return value - (1 << 32) if value & 0x8000_0000 else value


def unsigned(value):
    return value & MASK


def trunc_div(a, b):
    quotient = abs(a) // abs(b)
    return -quotient if (a < 0) != (b < 0) else quotient


def reference(op, a, b):
    sa, sb = signed(a), signed(b)
    ua, ub = unsigned(a), unsigned(b)
    shamt = ub & 31
    table = {
        "add": lambda: ua + ub,
        "sub": lambda: ua - ub,
        "sll": lambda: ua << shamt,
        "slt": lambda: int(sa < sb),
        "sltu": lambda: int(ua < ub),
        "xor": lambda: ua ^ ub,
        "srl": lambda: ua >> shamt,
        "sra": lambda: sa >> shamt,
        "or": lambda: ua | ub,
        "and": lambda: ua & ub,
        "mul": lambda: sa * sb,
        "mulh": lambda: (sa * sb) >> 32,
        "mulhsu": lambda: (sa * ub) >> 32,
        "mulhu": lambda: (ua * ub) >> 32,
        "div": lambda: -1 if sb == 0 else (sa if (sa, sb) == (-(1 << 31), -1) else trunc_div(sa, sb)),
        "divu": lambda: MASK if ub == 0 else ua // ub,
        "rem": lambda: sa if sb == 0 else (0 if (sa, sb) == (-(1 << 31), -1) else sa - sb * trunc_div(sa, sb)),
        "remu": lambda: ua if ub == 0 else ua % ub,
    }
    return unsigned(table[op]())


class Program:
    def __init__(self):
        self.lines = []
        self.checks = 0

    def emit(self, text):
        self.lines.append(text)

    def check(self, register, expected):
        self.checks += 1
        self.emit(f"  li gp, {self.checks}")
        self.emit(f"  li t6, 0x{unsigned(expected):08x}")
        self.emit(f"  bne {register}, t6, fail")

    def expect_trap(self, cause, body, tval=None):
        """Run body with a trap expected; check mcause, and mtval if given."""
        self.emit("  li s9, 1")
        for line in body:
            self.emit(line)
        self.checks += 1
        self.emit(f"  li gp, {self.checks}")
        self.emit("  bnez s9, fail")
        self.check("s10", cause)
        if tval is not None:
            self.check("s11", tval)


CORNERS = [0, 1, 2, 3, 7, 0x7FFF_FFFF, 0x8000_0000, 0x8000_0001, 0xFFFF_FFFF,
           0xFFFF_FFFE, 0x0000_FFFF, 0xFFFF_0000, 0x1234_5678, 0xFEDC_BA98]


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    rng = random.Random(seed)
    p = Program()

    p.emit("  .section .text")
    p.emit("  .globl _start")
    p.emit("_start:")
    p.emit("  j main")

    # trap entry at 0x4, the core's reset value of mtvec
    p.emit("trap:")
    p.emit("  j trap_handler")
    p.emit("trap_handler:")
    p.emit("  beqz s9, fail_trap")
    p.emit("  li s9, 0")
    p.emit("  csrr s10, mcause")
    p.emit("  csrr s11, mtval")
    p.emit("  csrr t5, mepc")
    p.emit("  addi t5, t5, 4")
    p.emit("  csrw mepc, t5")
    p.emit("  mret")
    p.emit("fail_trap:")
    p.emit("  csrr gp, mcause")
    p.emit("  li t6, 0x0000E000")
    p.emit("  or gp, gp, t6")
    p.emit("  j fail")

    p.emit("main:")
    p.emit("  li s9, 0")
    p.emit("  li s0, 0x10000000")
    p.emit("  li s1, 0x20060000")

    # a bridge access first thing, which a restart in mid-access must not answer
    p.emit("  lw a1, 0x0C(s1)")
    p.check("a1", 0x48444301)

    # upper immediates
    p.emit("  lui a0, 0xABCDE")
    p.check("a0", 0xABCDE000)
    p.emit("auipc_here:")
    p.emit("  auipc a0, 0x1")
    p.emit("  la a1, auipc_here")
    p.emit("  sub a0, a0, a1")
    p.check("a0", 0x1000)

    # register-register and multiply-divide
    operations = ["add", "sub", "sll", "slt", "sltu", "xor", "srl", "sra", "or", "and",
                  "mul", "mulh", "mulhsu", "mulhu", "div", "divu", "rem", "remu"]
    pairs = [(a, b) for a in CORNERS for b in CORNERS]
    rng.shuffle(pairs)
    pairs = pairs[:16] + [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(6)]
    for op in operations:
        chosen = list(pairs)
        if op.startswith(("div", "rem")):
            chosen += [(0x8000_0000, 0xFFFF_FFFF), (5, 0), (0x8000_0000, 0), (0xFFFF_FFF9, 2),
                       (7, 0xFFFF_FFFE), (0xFFFF_FFFF, 0x8000_0000)]
        if op.startswith("mul"):
            chosen += [(0x8000_0000, 0x8000_0000), (0xFFFF_FFFF, 0xFFFF_FFFF),
                       (0x8000_0000, 0x7FFF_FFFF), (0x7FFF_FFFF, 0xFFFF_FFFF)]
        for a, b in chosen:
            p.emit(f"  li a0, 0x{a:08x}")
            p.emit(f"  li a1, 0x{b:08x}")
            p.emit(f"  {op} a2, a0, a1")
            p.check("a2", reference(op, a, b))

    # register-immediate
    for op in ["addi", "slti", "sltiu", "xori", "ori", "andi"]:
        for _ in range(8):
            a = rng.choice(CORNERS + [rng.getrandbits(32)])
            imm = rng.randint(-2048, 2047)
            p.emit(f"  li a0, 0x{a:08x}")
            p.emit(f"  {op} a2, a0, {imm}")
            p.check("a2", reference(op.replace("i", "", 1) if op != "sltiu" else "sltu", a, unsigned(imm)))
    for op in ["slli", "srli", "srai"]:
        for shamt in [0, 1, 4, 15, 16, 31]:
            a = rng.choice(CORNERS)
            p.emit(f"  li a0, 0x{a:08x}")
            p.emit(f"  {op} a2, a0, {shamt}")
            p.check("a2", reference(op[:-1], a, shamt))

    # x0 stays zero
    p.emit("  li x0, 55")
    p.emit("  addi a0, x0, 0")
    p.check("a0", 0)

    # branches, taken and not taken
    branches = {"beq": lambda a, b: a == b, "bne": lambda a, b: a != b,
                "blt": lambda a, b: signed(a) < signed(b), "bge": lambda a, b: signed(a) >= signed(b),
                "bltu": lambda a, b: a < b, "bgeu": lambda a, b: a >= b}
    label = 0
    for name, rule in branches.items():
        for a, b in [(1, 1), (1, 2), (2, 1), (0xFFFF_FFFF, 1), (1, 0xFFFF_FFFF), (0x8000_0000, 0x8000_0000)]:
            label += 1
            p.emit(f"  li a0, 0x{a:08x}")
            p.emit(f"  li a1, 0x{b:08x}")
            p.emit("  li a2, 0")
            p.emit(f"  {name} a0, a1, taken_{label}")
            p.emit("  li a2, 1")
            p.emit(f"taken_{label}:")
            p.check("a2", 0 if rule(a, b) else 1)

    # jumps and links
    p.emit("  jal ra, jal_target")
    p.emit("jal_return:")
    p.emit("  j after_jal")
    p.emit("jal_target:")
    p.emit("  la a0, jal_return")
    p.check("ra", 0)  # placeholder replaced below
    p.lines[-1] = "  bne ra, a0, fail"
    p.emit("  ret")
    p.emit("after_jal:")
    p.emit("  la a0, jalr_target")
    p.emit("  jalr ra, 4(a0)")
    p.emit("jalr_return:")
    p.emit("  j after_jalr")
    p.emit("jalr_target:")
    p.emit("  j fail")
    p.emit("  la a1, jalr_return")
    p.emit("  bne ra, a1, fail")
    p.emit("  ret")
    p.emit("after_jalr:")

    # loads and stores in RAM
    p.emit("  la s2, buffer")
    p.emit("  li a0, 0x80FF7F01")
    p.emit("  sw a0, 0(s2)")
    p.emit("  lw a1, 0(s2)")
    p.check("a1", 0x80FF7F01)
    for offset, value in enumerate([0x01, 0x7F, 0xFF, 0x80]):
        p.emit(f"  lb a1, {offset}(s2)")
        p.check("a1", value - 256 if value & 0x80 else value)
        p.emit(f"  lbu a1, {offset}(s2)")
        p.check("a1", value)
    p.emit("  lh a1, 0(s2)")
    p.check("a1", 0x7F01)
    p.emit("  lh a1, 2(s2)")
    p.check("a1", 0xFFFF80FF)
    p.emit("  lhu a1, 2(s2)")
    p.check("a1", 0x80FF)
    p.emit("  li a0, 0xA5")
    p.emit("  sb a0, 1(s2)")
    p.emit("  li a0, 0x1234")
    p.emit("  sh a0, 2(s2)")
    p.emit("  lw a1, 0(s2)")
    p.check("a1", 0x1234A501)
    p.emit("  sw zero, 4(s2)")
    p.emit("  li a0, 0x5A")
    p.emit("  sb a0, 7(s2)")
    p.emit("  lw a1, 4(s2)")
    p.check("a1", 0x5A000000)
    p.emit("  lw a1, -4(s2)")
    p.check("a1", 0xCAFEF00D)

    # fence and wfi are no-ops
    p.emit("  fence")
    p.emit("  fence.i")
    p.emit("  wfi")

    # CSRs
    p.emit("  li a0, 0x11111111")
    p.emit("  csrw mscratch, a0")
    p.emit("  li a0, 0x0F0F0000")
    p.emit("  csrrs a1, mscratch, a0")
    p.check("a1", 0x11111111)
    p.emit("  li a0, 0x01000001")
    p.emit("  csrrc a1, mscratch, a0")
    p.check("a1", 0x1F1F1111)
    p.emit("  csrrwi a1, mscratch, 0x15")
    p.check("a1", 0x1E1F1110)
    p.emit("  csrrsi a1, mscratch, 0x0A")
    p.check("a1", 0x15)
    p.emit("  csrrci a1, mscratch, 0x01")
    p.check("a1", 0x1F)
    p.emit("  csrr a1, mscratch")
    p.check("a1", 0x1E)
    p.emit("  csrr a1, misa")
    p.check("a1", 0x40001100)
    p.emit("  csrr a1, mhartid")
    p.check("a1", 0)
    p.emit("  csrr a0, mcycle")
    p.emit("  csrr a1, mcycle")
    p.emit("  sub a1, a1, a0")
    p.emit("  sltiu a1, a1, 20")
    p.check("a1", 1)
    p.emit("  csrr a0, minstret")
    p.emit("  nop")
    p.emit("  nop")
    p.emit("  csrr a1, minstret")
    p.emit("  sub a1, a1, a0")
    p.check("a1", 3)
    # counter writes are taken and ignored
    p.emit("  csrr a0, cycle")
    p.emit("  csrw mcycle, zero")
    p.emit("  csrw minstret, zero")
    p.emit("  csrr a1, mcycle")
    p.emit("  sub a1, a1, a0")
    p.emit("  addi a1, a1, -1")
    p.emit("  sltiu a1, a1, 40")
    p.check("a1", 1)

    # traps
    p.expect_trap(11, ["  ecall"], 0)
    p.emit("ebreak_here:")
    p.expect_trap(3, ["  ebreak"])
    p.emit("  la a0, ebreak_here")
    p.emit("  addi a0, a0, 4")
    p.check("s11", 0)
    p.lines[-1] = "  bne s11, a0, fail"
    p.expect_trap(2, ["  .word 0xFFFFFFFF"], 0xFFFFFFFF)
    p.expect_trap(2, ["  .word 0x0000007F"], 0x0000007F)
    p.expect_trap(2, ["  csrr a0, 0x7C0"], 0x7C002573)
    p.expect_trap(2, ["  csrw mhartid, a0"])
    p.expect_trap(4, ["  lw a0, 1(s2)"])
    p.expect_trap(4, ["  lh a0, 3(s2)"])
    p.expect_trap(6, ["  sw a0, 2(s2)"])
    p.expect_trap(5, ["  li a0, 0x30000000", "  lw a1, 0(a0)"], 0x30000000)
    p.expect_trap(7, ["  li a0, 0x30000000", "  sw a1, 0(a0)"], 0x30000000)
    p.expect_trap(5, ["  lb a1, 0(s0)"])
    p.expect_trap(5, ["  li a0, 0x10000F00", "  lw a1, 0(a0)"], 0x10000F00)
    p.expect_trap(7, ["  sw a1, 0(s0)"], 0x10000000)
    p.expect_trap(0, ["  la a0, misaligned_target", "  jalr zero, 2(a0)", "misaligned_target:",
                      "  nop"])

    # stores below the protection limit fault, loads still work
    p.emit("  la a0, buffer")
    p.emit("  addi a0, a0, 16")
    p.emit("  sw a0, 0x3C(s0)")
    p.emit("  lw a1, 0x3C(s0)")
    p.check("a1", 0)
    p.lines[-1] = "  bne a1, a0, fail"
    p.expect_trap(7, ["  sw zero, 0(s2)"])
    p.emit("  lw a1, -4(s2)")
    p.check("a1", 0xCAFEF00D)
    p.emit("  sw zero, 0x3C(s0)")
    p.emit("  sw zero, 0(s2)")

    # ctl50 registers
    p.emit("  lw a1, 0(s0)")
    p.emit("  li a0, 0x48444300")
    p.emit("  srli a1, a1, 8")
    p.emit("  srli a0, a0, 8")
    p.check("a1", 0)
    p.lines[-1] = "  bne a1, a0, fail"
    p.emit("  li a0, 0x5EED1234")
    p.emit("  sw a0, 0x34(s0)")
    p.emit("  lw a1, 0x34(s0)")
    p.check("a1", 0x5EED1234)
    p.expect_trap(7, ["  sw a0, 0x04(s0)"])

    # core90 through the bridge
    p.emit("  lw a1, 0x0C(s1)")
    p.check("a1", 0x48444301)
    p.emit("  li a0, 0xC0FFEE00")
    p.emit("  sw a0, 0x10(s1)")
    p.emit("  lw a1, 0x10(s1)")
    p.check("a1", 0xC0FFEE00)
    p.expect_trap(5, ["  lw a1, 0x100(s1)"])
    p.expect_trap(5, ["  li a0, 0x20010000", "  lw a1, 0(a0)"], 0x20010000)
    p.expect_trap(5, ["  li a0, 0x20070000", "  lw a1, 0(a0)"], 0x20070000)

    # report
    p.emit("pass:")
    p.emit(f"  li a0, 0x600D{p.checks:04x}")
    p.emit("  sw a0, 0x30(s0)")
    p.emit("  j done")
    p.emit("fail:")
    p.emit("  li a0, 0xBAD00000")
    p.emit("  or a0, a0, gp")
    p.emit("  sw a0, 0x30(s0)")
    p.emit("done:")
    p.emit("  j done")

    p.emit("  .section .data")
    p.emit("  .balign 4")
    p.emit("  .word 0xCAFEF00D")
    p.emit("buffer:")
    p.emit("  .space 64")

    if p.checks > 0xFFFF:
        raise SystemExit("too many checks for the report word")
    print("\n".join(p.lines))
    print(f"core test: {p.checks} checks", file=sys.stderr)


if __name__ == "__main__":
    main()
