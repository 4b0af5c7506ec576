# nextpnr-ecp5 --pre-place script: fixes every MULT18X18D of the design to a
# site before placement, one contiguous run of sites per unit.
#
# Without it, on some seeds the static placer puts actuators 2 and 3 and the
# tracker's multiplier into all 52 sites of row 58, interleaved. Each unit's
# multipliers then spread over the whole width of the device, their partial
# products cross 40 to 110 columns to the adders, and router1 spends most of
# its time on those arcs (runs/route-time-1.3.md). Here each unit keeps its
# multipliers within 40 columns, and no row holds more than 42 of its 52 sites.
#
# Sites of one row in column order; the LFE5U-85F has 52 in each of rows 10,
# 34 and 58, in the columns below.
SITE_COLUMNS = [4, 5, 8, 9, 13, 14, 17, 18, 22, 23, 26, 27, 31, 32, 35, 36, 40, 41, 44, 45, 49, 50, 53, 54,
                58, 59, 62, 63, 69, 70, 73, 74, 78, 79, 82, 83, 87, 88, 91, 92, 96, 97, 100, 101, 105, 106,
                109, 110, 114, 115, 118, 119]

# (name prefix of the unit's multipliers, row, first column, number of sites).
# The actuators sit on the right beside the transmit bridges, one row each for
# actuators 0 to 2 and the middle of row 58 for actuator 3. The tracker's
# multiplier takes the middle of row 34, and the interpolator the left end of
# row 34 beside the bank.
UNITS = [
    ("subsystem.path_actuator[0].actuator.", 10, 82, 18),
    ("subsystem.path_actuator[1].actuator.", 34, 82, 18),
    ("subsystem.path_actuator[2].actuator.", 58, 82, 18),
    ("subsystem.path_actuator[3].actuator.", 58, 40, 18),
    ("subsystem.path_tracker.multiplier.", 34, 40, 16),
    ("subsystem.bank.interpolator.", 34, 4, 8),
    ("subsystem.sensor.", 10, 35, 1),
    ("subsystem.probe_groups", 10, 69, 1),
]


def sites_of(row, first_column, count):
    start = SITE_COLUMNS.index(first_column)
    columns = SITE_COLUMNS[start:start + count]
    if len(columns) != count:
        raise RuntimeError(f"row {row} has fewer than {count} sites from column {first_column}")
    return [(column, row) for column in columns]


def main():
    bels = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "MULT18X18D":
            location = ctx.getBelLocation(bel)
            bels[(location.x, location.y)] = bel

    # The cell map's iterator has no __iter__ of its own, so it is walked by hand.
    cells = {}
    iterator = iter(ctx.cells)
    while True:
        try:
            item = next(iterator)
        except StopIteration:
            break
        cells[str(item.first)] = item.second
    multipliers = sorted(name for name, cell in cells.items() if cell.type == "MULT18X18D")
    claimed = set()
    used_sites = set()
    for prefix, row, first_column, count in UNITS:
        sites = sites_of(row, first_column, count)
        members = [name for name in multipliers if name.startswith(prefix)]
        if not members:
            raise RuntimeError(f"no multiplier is named {prefix}*")
        if len(members) > len(sites):
            raise RuntimeError(f"{prefix}* has {len(members)} multipliers for {len(sites)} sites")
        for name, site in zip(members, sites):
            if name in claimed or site in used_sites:
                raise RuntimeError(f"{name} or site X{site[0]}/Y{site[1]} is assigned twice")
            bel = bels[site]
            ctx.bindBel(bel, cells[name], STRENGTH_USER)
            if not ctx.isBelLocationValid(bel, False):
                raise RuntimeError(f"{name} is not valid at X{site[0]}/Y{site[1]}")
            claimed.add(name)
            used_sites.add(site)
        print(f"multiplier floorplan: {prefix}* {len(members)} in row {row} from column {first_column}")

    left = [name for name in multipliers if name not in claimed]
    if left:
        raise RuntimeError(f"{len(left)} multipliers belong to no unit of the floorplan, first {left[0]}")
    print(f"multiplier floorplan: {len(claimed)} of {len(multipliers)} multipliers fixed")


main()
