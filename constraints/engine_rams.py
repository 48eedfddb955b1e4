# Partial-parity block RAM sites per engine, for nextpnr-ecp5 --pre-place
#
# nextpnr 0.11.1 reads no UGROUP, REGION or LOCATE of a logic cell from the LPF, so
# the sixteen RAMs of each engine are bound to their sites here and the placer
# builds the array and the loop codecs around them. Each row is one of the four
# block RAM rows (Y 22, 46, 70, 82), and an output's four RAMs sit side by side.

SITES = {
    0: [(46, [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37])],
    1: [(70, [4, 6, 8, 10, 13, 15, 17, 19]), (82, [4, 6, 8, 10, 13, 15, 17, 19])],
    2: [(22, [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37])],
    3: [(82, [87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109, 111, 114, 116, 118, 120])],
}

# bel names by location
ram_bels = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        ram_bels[(location.x, location.y)] = bel

bound = 0
for engine, rows in SITES.items():
    sites = [(x, y) for y, columns in rows for x in columns]
    names = [f"subsystem.engine[{engine}].core.core.pp_buffer.outputs[{output}].ram.free.cells.0.{part}"
             for output in range(4) for part in range(4)]
    if len(sites) != len(names):
        raise RuntimeError(f"engine {engine}: {len(sites)} sites for {len(names)} RAMs")
    for name, site in zip(names, sites):
        if name not in ctx.cells:
            raise RuntimeError(f"no cell {name} in the netlist")
        if site not in ram_bels:
            raise RuntimeError(f"no block RAM site at X{site[0]}/Y{site[1]}")
        ctx.bindBel(ram_bels[site], ctx.cells[name], STRENGTH_LOCKED)
        bound += 1

print(f"engine_rams: {bound} partial-parity RAMs bound to their sites")
