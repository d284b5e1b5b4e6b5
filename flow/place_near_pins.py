# nextpnr-ecp5 --pre-place script: puts the fabric registers next to the
# SDRAM pins on the free slice flip-flops nearest to their I/O cells. These
# are the DQ capture registers, which the I/O logic drives, and the last
# fabric stage of every SDRAM output, which drives the I/O logic. Left to the
# placer, both were pulled towards the controller, up to 160 tiles away. The
# placer leaves cells with a BEL attribute where they are put.
#
# An output stage is put part of the way from its pins towards the centroid
# of all SDRAM output pins, near which the controller settles, so that the
# route from the controller to a lane at the far corner of the top edge is
# split between the two cycles instead of falling whole into the first.

import re

SCOPE = 'memory.pins.'
EXPECTED_CAPTURE = 96
EXPECTED_OUTPUT = 140
REACH = 10
OUTPUT_PULL = 0.46
IO_LOGIC = ('IOLOGIC', 'SIOLOGIC')
SLICE_SETTINGS = ('SRMODE', 'GSR', 'CLKMUX', 'CEMUX', 'LSRMUX')


def items(container):
    iterator = iter(container)
    while True:
        try:
            item = next(iterator)
        except StopIteration:
            return
        yield item.first, item.second


def location(bel):
    loc = ctx.getBelLocation(bel)
    return loc.x, loc.y


def site(cell):
    # I/O logic gets its site from the packer by attribute and is bound only
    # at placement
    if cell.bel is not None:
        return location(cell.bel)
    for key, value in items(cell.attrs):
        if key == 'BEL':
            match = re.match(r'X(\d+)/Y(\d+)/', str(value))
            if match:
                return int(match.group(1)), int(match.group(2))
    return None


def port_net(cell, name):
    for port_name, port in items(cell.ports):
        if port_name == name:
            return port.net
    return None


def net_name(cell, name):
    net = port_net(cell, name)
    return None if net is None else str(net.name)


def capture_site(cell):
    for name in ('M', 'DI'):
        net = port_net(cell, name)
        if net is not None and net.driver.cell is not None and net.driver.cell.type in IO_LOGIC:
            return site(net.driver.cell)
    return None


def output_site(cell):
    net = port_net(cell, 'Q')
    if net is None:
        return None
    sites = []
    for user in net.users:
        if user.cell is not None and user.cell.type in IO_LOGIC:
            place = site(user.cell)
            if place is None:
                raise RuntimeError(f'place_near_pins: I/O logic {user.cell.name} has no site')
            sites.append(place)
    if not sites:
        return None
    return (round(sum(x for x, _ in sites) / len(sites)), round(sum(y for _, y in sites) / len(sites)))


def control_set(cell):
    params = dict(items(cell.params))
    return (net_name(cell, 'CLK'), net_name(cell, 'CE'), net_name(cell, 'LSR'),
            tuple(str(params.get(name, '')) for name in SLICE_SETTINGS))


# registers to place, with the tile of their pins
captures = []
outputs = []
for name, cell in items(ctx.cells):
    if cell.type != 'TRELLIS_FF' or not str(name).startswith(SCOPE):
        continue
    place = capture_site(cell)
    if place is not None:
        captures.append((str(name), cell, place))
        continue
    place = output_site(cell)
    if place is not None:
        # a LUT in front would be packed with the register into one slice,
        # which a fixed place of the register alone cannot follow
        data = port_net(cell, 'DI')
        if data is not None and data.driver.cell is not None and data.driver.cell.type == 'TRELLIS_COMB':
            raise RuntimeError(f'place_near_pins: {name} takes its data through a LUT')
        outputs.append((str(name), cell, place))
if len(captures) != EXPECTED_CAPTURE or len(outputs) != EXPECTED_OUTPUT:
    raise RuntimeError(f'place_near_pins: found {len(captures)} capture and {len(outputs)} output registers, '
                       f'expected {EXPECTED_CAPTURE} and {EXPECTED_OUTPUT}')

centre = (sum(pin[0] for _, _, pin in outputs) / len(outputs), sum(pin[1] for _, _, pin in outputs) / len(outputs))
outputs = [(name, cell, (round(pin[0] + OUTPUT_PULL * (centre[0] - pin[0])),
                         round(pin[1] + OUTPUT_PULL * (centre[1] - pin[1]))))
           for name, cell, pin in outputs]

# free slice flip-flops by tile
flops = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == 'TRELLIS_FF' and ctx.checkBelAvail(bel):
        flops.setdefault(location(bel), []).append(bel)

# nextpnr allows one clock, set/reset and mode per tile, so every register
# put in a tile must share them with the others there
tile_sets = {}
taken = set()
farthest = 0
for name, cell, pin in sorted(captures) + sorted(outputs):
    wanted = control_set(cell)
    best = None
    for dx in range(-REACH, REACH + 1):
        for dy in range(-REACH, REACH + 1):
            tile = (pin[0] + dx, pin[1] + dy)
            if tile_sets.get(tile, wanted) != wanted:
                continue
            for bel in flops.get(tile, []):
                bel_name = str(bel)
                if bel_name in taken:
                    continue
                key = (abs(dx) + abs(dy), bel_name)
                if best is None or key < best[0]:
                    best = (key, bel_name, tile)
    if best is None:
        raise RuntimeError(f'place_near_pins: no free flip-flop within {REACH} tiles of the pins of {name}')
    taken.add(best[1])
    tile_sets[best[2]] = wanted
    cell.setAttr('BEL', best[1])
    farthest = max(farthest, best[0][0])

# The block RAMs of the write data FIFO are read in mem_clk by the SDRAM
# controller, whose read side settles near RAM_ANCHOR on every seed. Left to
# the placer, one of its three slices went to X37 on one seed, and the read
# address route took 5.0 of the 8 ns cycle. The slices are put on the free
# EBR sites nearest to the anchor, the write side in core_clk having the
# slack for the longer route.
RAM_ANCHOR = (112, 58)
RAM_SCOPE = 'memory.write_data_fifo.block_ram.'
EXPECTED_RAMS = 3
rams = sorted(str(name) for name, cell in items(ctx.cells)
              if cell.type == 'DP16KD' and str(name).startswith(RAM_SCOPE))
if len(rams) != EXPECTED_RAMS:
    raise RuntimeError(f'place_near_pins: found {len(rams)} write data FIFO block RAMs, expected {EXPECTED_RAMS}')
sites = []
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == 'DP16KD' and ctx.checkBelAvail(bel):
        x, y = location(bel)
        sites.append((abs(x - RAM_ANCHOR[0]) + abs(y - RAM_ANCHOR[1]), str(bel)))
sites.sort()
if len(sites) < len(rams):
    raise RuntimeError('place_near_pins: too few free EBR sites for the write data FIFO')
for name, (_, bel_name) in zip(rams, sites):
    ctx.cells[name].setAttr('BEL', bel_name)

print(f'place_near_pins: {len(captures)} capture and {len(outputs)} output registers placed, '
      f'farthest {farthest} tiles from their targets, output stages pulled {OUTPUT_PULL} of the way '
      f'towards ({centre[0]:.0f}, {centre[1]:.0f}), write data FIFO RAMs on {", ".join(b for _, b in sites[:len(rams)])}')
