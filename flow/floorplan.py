# Shell floorplan, applied before placement
#
# The shell units sit in fixed regions that are the same in every build:
# the SATA link in a strip beside banks 6 and 7, the control core, register
# decode and clocking in the top-left corner over DSP row 10 and EBR row 22,
# and the SDRAM controller in a strip beside banks 0 and 1 over EBR row 22.
# The variant units are left to the placer. Pads, pad registers, PLLs and
# clock buffers keep the sites their pins fix.

REGIONS = [
    ("shell_control", (2, 2, 42, 24), ("u_ctl.", "u_bridge.", "u_core_regs.", "u_clk_rst.")),
    ("shell_link", (2, 25, 18, 93), ("u_link.",)),
    ("shell_cache", (43, 2, 124, 23), ("u_cache.",)),
]

PLACEABLE = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}

for name, (x0, y0, x1, y1), _ in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {name: 0 for name, _, _ in REGIONS}
for cell_name, cell in ctx.cells:
    if cell.type not in PLACEABLE:
        continue
    for name, _, prefixes in REGIONS:
        if cell_name.startswith(prefixes):
            ctx.constrainCellToRegion(cell_name, name)
            counts[name] += 1
            break

for name, (x0, y0, x1, y1), _ in REGIONS:
    print("floorplan: %s (%d,%d)-(%d,%d): %d cells" % (name, x0, y0, x1, y1, counts[name]))
