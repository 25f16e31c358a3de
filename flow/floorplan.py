#!/usr/bin/env python3
# ============================================================================
# floorplan.py : die, macro places and pin order of one level
# ============================================================================
"""Work out the floorplan of a level from its inventory and settings.

The router writes the inventory (macros, ports, standard cell area), and this
script writes the Tcl that the router sources to make the floorplan.
"""

import argparse
import math
import re
import tomllib

ROW_HEIGHT = 270          # nm
M5_PITCH = 48
M5_OFFSET = 12
M4_PITCH = 48
M4_OFFSET = 12


def nm(value):
    return int(round(value * 1000))


def um(value):
    return f"{value / 1000:.3f}"


def snap_up(value, grid):
    return -(-value // grid) * grid


def snap_down(value, grid):
    return (value // grid) * grid


def bit_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


def read_inventory(path):
    macros, ports = [], []
    cell_area, flops = 0.0, 0
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro":
                macros.append({"name": fields[1], "master": fields[2],
                               "width": nm(float(fields[3])),
                               "height": nm(float(fields[4]))})
            elif fields[0] == "port":
                ports.append({"name": fields[1], "direction": fields[2]})
            elif fields[0] == "cells":
                cell_area, flops = float(fields[1]), int(fields[2])
    return macros, ports, cell_area, flops


def ports_of_group(ports, prefixes):
    """Ports whose bus name is one of the prefixes, in the listed order."""
    chosen = []
    for prefix in prefixes:
        members = [port for port in ports if bit_key(port["name"])[0] == prefix]
        if not members:
            raise SystemExit(f"floorplan: no port is named {prefix}")
        chosen.extend(sorted(members, key=lambda port: bit_key(port["name"])[1]))
    return chosen


def spread_pins(names, start, end, min_pitch, track_pitch=M5_PITCH, track_offset=M5_OFFSET):
    """Centres of pins spread evenly over [start, end] on the layer's tracks."""
    count = len(names)
    span = end - start
    pitch = span // max(count, 1)
    if pitch < min_pitch:
        raise SystemExit(f"floorplan: {count} pins need {count * min_pitch / 1000:.1f} um "
                         f"but get {span / 1000:.1f} um")
    places = []
    for index, name in enumerate(names):
        centre = start + pitch // 2 + index * pitch
        track = snap_down(centre - track_offset, track_pitch) + track_offset
        places.append((name, track))
    return places


# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------
def lane_floorplan(settings, macros, ports, cell_area, flops):
    plan = settings["floorplan"]
    macro_settings = settings["macros"]
    pin_settings = settings["pins"]
    grid_x, grid_y = nm(plan["grid_x"]), nm(plan["grid_y"])
    margin = nm(plan["core_margin"])

    latents = [m for m in macros if m["master"] == macro_settings["latent_master"]]
    weights = [m for m in macros if m["master"] == macro_settings["weight_master"]]
    if len(latents) != 4 or len(weights) != 1:
        raise SystemExit(f"floorplan: expected 4 latent banks and 1 weight SRAM, "
                         f"found {len(latents)} and {len(weights)}")
    banks = {}
    for macro in latents:
        match = re.search(macro_settings["bank_pattern"], macro["name"])
        if not match:
            raise SystemExit(f"floorplan: no bank number in {macro['name']}")
        banks[int(match.group(1))] = macro
    if sorted(banks) != [0, 1, 2, 3]:
        raise SystemExit(f"floorplan: bank numbers {sorted(banks)}")
    weight = weights[0]

    # Core size from the utilization and the aspect ratio, and at least as
    # many rows as the weight SRAM needs
    macro_area = sum(m["width"] * m["height"] for m in macros) / 1e6
    needed = (cell_area + flops * plan["scan_flop_growth"] + macro_area) / plan["utilization"]
    height = math.sqrt(needed / plan["aspect_ratio"])
    rows = max(plan["min_rows"], math.ceil(nm(height) / ROW_HEIGHT))
    rows = snap_up(rows, grid_y // ROW_HEIGHT)
    core_height = rows * ROW_HEIGHT
    core_width = snap_up(nm(needed / (core_height / 1000)), grid_x)
    # A level that must drop into another build's outline gives its core
    # width, with min_rows for its height.
    if "core_width" in plan:
        rows = snap_up(plan["min_rows"], grid_y // ROW_HEIGHT)
        core_height = rows * ROW_HEIGHT
        core_width = nm(plan["core_width"])
        if core_width % grid_x:
            raise SystemExit("floorplan: core_width is off the grid")
    if core_height < weight["height"]:
        raise SystemExit("floorplan: the core is lower than the weight SRAM")

    bank_width = banks[0]["width"]
    bank_height = banks[0]["height"]
    front_end = nm(macro_settings["front_end_width"])
    stagger = nm(macro_settings["stagger_gap"])

    # Macro columns, in core coordinates
    bank2_x = snap_up(bank_width + front_end, grid_x)
    bank3_x = snap_up(bank2_x + bank_width + stagger, grid_x)
    weight_x = snap_down(core_width - weight["width"], grid_x)
    upper_y = snap_down(core_height - bank_height, M4_PITCH)
    least_mlp = nm(20.0)
    if weight_x - (bank3_x + bank_width) < least_mlp:
        raise SystemExit("floorplan: the core is too narrow for the MAC array")

    # Banks 0 and 1 stack at the west edge, at the bottom and the top of the
    # core, and the weight SRAM stands at the middle of the east edge. Bank 2
    # takes the lower half and bank 3 the upper half. The spare height goes
    # between banks 0 and 1, because an abutting pair left the lowest pin of
    # bank 1 too close to bank 0 for M4 spacing.
    weight_y = snap_down((core_height - weight["height"]) // 2, M4_PITCH)
    places = [
        (banks[0], 0, 0, "MY"),
        (banks[1], 0, upper_y, "MY"),
        (banks[2], bank2_x, 0, "R0"),
        (banks[3], bank3_x, upper_y, "R0"),
        (weight, weight_x, weight_y, "R0"),
    ]

    die_width = core_width + 2 * margin
    die_height = core_height + 2 * margin
    die = [f"initialize_floorplan -site {plan['site']} "
           f"-die_area {{0 0 {um(die_width)} {um(die_height)}}} "
           f"-core_area {{{um(margin)} {um(margin)} {um(margin + core_width)} {um(margin + core_height)}}}"]
    lines = ["# Macros"]
    for macro, x, y, orient in places:
        lines.append(f"place_macro -macro_name {{{macro['name']}}} "
                     f"-location {{{um(margin + x)} {um(margin + y)}}} -orientation {orient} -exact")

    # Strips in front of the SRAM pins stay half empty for hold buffers.
    room = nm(macro_settings["pin_side_room"])
    halo = nm(macro_settings["halo"])
    density = macro_settings["pin_side_density"]
    lines += ["", "# Room for hold buffers at the SRAM pins"]
    for macro, x, y, orient in places:
        if orient == "MY":
            left, right = x + macro["width"] + halo, x + macro["width"] + halo + room
        else:
            left, right = x - halo - room, x - halo
        lines.append(f"create_blockage -region {{{um(margin + left)} {um(margin + y)} "
                     f"{um(margin + right)} {um(margin + y + macro['height'])}}} -max_density {density}")

    # Every east-west route turns at the staggered corners of banks 2 and 3,
    # so a corridor from bank 2's pin strip to just past bank 3 is kept thin
    # of cells, which leaves its tracks to the routes.
    corridor = nm(macro_settings["corridor_half_height"])
    middle = core_height // 2
    lines += ["", "# Route corridor at the staggered banks"]
    lines.append(f"create_blockage -region {{{um(margin + bank2_x - halo - room)} "
                 f"{um(margin + middle - corridor)} {um(margin + bank3_x + bank_width + halo + room)} "
                 f"{um(margin + middle + corridor)}}} -max_density {macro_settings['corridor_density']}")

    # Pins on the south edge in data-flow order
    groups = {name: ports_of_group(ports, pin_settings[name]) for name in pin_settings["groups"]}
    placed = {port["name"] for group in groups.values() for port in group}
    missing = [port["name"] for port in ports if port["name"] not in placed]
    if missing:
        raise SystemExit(f"floorplan: ports in no pin group: {' '.join(missing[:8])}")

    # No pin stands below a macro, whose routes would have to go round it.
    # The clock pin stands at the centre of the edge, or further east where
    # a narrow core leaves the fill pins too little room west of it.
    min_pitch = nm(pin_settings["min_pitch"])
    control_half = nm(3.0)
    fill_start = bank2_x + bank_width + halo
    fill_room = len(groups["fill"]) * min_pitch * 5 // 4
    centre = max(core_width // 2, fill_start + fill_room + control_half)
    spans = {
        "query": (bank_width + halo, bank2_x - halo),
        "fill": (fill_start, centre - control_half),
        "control": (centre - control_half, centre + control_half),
        "result": (centre + control_half, weight_x - halo),
    }
    length = nm(pin_settings["length"])
    layer = pin_settings["layer"]
    lines += ["", "# Pins"]
    for name in pin_settings["groups"]:
        start, end = spans[name]
        names = [port["name"] for port in groups[name]]
        if name == "control":
            pins = control_pins(names, centre, min_pitch)
        else:
            pins = spread_pins(names, start, end, min_pitch)
        for pin, x in pins:
            lines.append(f"place_pin -pin_name {{{pin}}} -layer {layer} "
                         f"-location {{{um(margin + x)} {um(length // 2)}}} "
                         f"-pin_size {{0.024 {um(length)}}}")

    summary = {"core_width": core_width, "core_height": core_height,
               "die_width": die_width, "die_height": die_height}
    return die, lines, summary


def control_pins(names, centre, min_pitch):
    """The clock pin stands at the centre, the other control pins beside it."""
    if "clk" not in names:
        raise SystemExit("floorplan: the control group has no clk")
    index = names.index("clk")
    places = []
    pitch = 4 * min_pitch
    for offset, name in enumerate(names):
        x = centre + (offset - index) * pitch
        track = snap_down(x - M5_OFFSET, M5_PITCH) + M5_OFFSET
        places.append((name, track))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["nts_lane", "nts"])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--inventory", required=True)
    parser.add_argument("--die", required=True)
    parser.add_argument("--places", required=True)
    args = parser.parse_args()

    with open(args.settings, "rb") as stream:
        settings = tomllib.load(stream)
    macros, ports, cell_area, flops = read_inventory(args.inventory)

    if args.level == "nts_lane":
        die, places, summary = lane_floorplan(settings, macros, ports, cell_area, flops)
    else:
        die, places, summary = block_floorplan(settings, macros, ports, cell_area, flops)

    for path, lines in ((args.die, die), (args.places, places)):
        with open(path, "w") as stream:
            stream.write("# written by flow/floorplan.py\n" + "\n".join(lines) + "\n")
    print(f"floorplan: core {um(summary['core_width'])} x {um(summary['core_height'])} um, "
          f"die {um(summary['die_width'])} x {um(summary['die_height'])} um")


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------
def block_floorplan(settings, macros, ports, cell_area, flops):
    plan = settings["floorplan"]
    macro_settings = settings["macros"]
    pin_settings = settings["pins"]
    grid_x, grid_y = nm(plan["grid_x"]), nm(plan["grid_y"])
    margin = nm(plan["core_margin"])

    lanes = {}
    for macro in macros:
        if macro["master"] != macro_settings["lane_master"]:
            raise SystemExit(f"floorplan: unexpected macro {macro['name']} ({macro['master']})")
        match = re.search(macro_settings["lane_pattern"], macro["name"])
        if not match:
            raise SystemExit(f"floorplan: no lane number in {macro['name']}")
        lanes[int(match.group(1))] = macro
    columns = macro_settings["columns"]
    if sorted(lanes) != list(range(2 * columns)):
        raise SystemExit(f"floorplan: lane numbers {sorted(lanes)}")

    # Two rows of lanes with the spine between them, from the measured lane size
    lane_width, lane_height = lanes[0]["width"], lanes[0]["height"]
    channel = snap_up(nm(macro_settings["channel"]), grid_x)
    spine = snap_up(nm(macro_settings["spine"]), grid_y)
    core_width = columns * lane_width + (columns - 1) * channel
    core_height = 2 * lane_height + spine
    die_width = core_width + 2 * margin
    die_height = core_height + 2 * margin

    # Rows above the north lanes give the clock root a place right below its
    # pin, since the channels between lanes hold no rows.
    north_rows = snap_up(nm(plan.get("north_rows", 0.0)), ROW_HEIGHT)
    die = [f"initialize_floorplan -site {plan['site']} "
           f"-die_area {{0 0 {um(die_width)} {um(die_height)}}} "
           f"-core_area {{{um(margin)} {um(margin)} {um(margin + core_width)} "
           f"{um(margin + core_height + north_rows)}}}"]

    # North-row lanes stand R0 and south-row lanes MX, so that every lane's
    # pin edge faces the spine.
    lines = ["# Lanes"]
    north_y = margin + lane_height + spine
    for number, macro in sorted(lanes.items()):
        column = number % columns
        x = margin + column * (lane_width + channel)
        if number < columns:
            y, orient = north_y, "R0"
        else:
            y, orient = margin, "MX"
        lines.append(f"place_macro -macro_name {{{macro['name']}}} "
                     f"-location {{{um(x)} {um(y)}}} -orientation {orient} -exact")

    # The strips of the spine along the lanes' pin edges are kept thin of
    # cells, so the wires into about 260 pins of each lane find tracks there.
    strip = nm(macro_settings["pin_strip"])
    lines += ["", "# Room for the lanes' pin wires"]
    for column in range(columns):
        left = margin + column * (lane_width + channel)
        for low in (margin + lane_height, north_y - strip):
            lines.append(f"create_blockage -region {{{um(left)} {um(low)} {um(left + lane_width)} "
                         f"{um(low + strip)}}} -max_density {macro_settings['pin_strip_density']}")

    # Pins by interface and edge
    groups = {name: ports_of_group(ports, pin_settings[name]) for name in pin_settings["groups"]}
    placed = {port["name"] for group in groups.values() for port in group}
    missing = [port["name"] for port in ports if port["name"] not in placed]
    if missing:
        raise SystemExit(f"floorplan: ports in no pin group: {' '.join(missing[:8])}")

    min_pitch = nm(pin_settings["min_pitch"])
    length = nm(pin_settings["length"])
    spine_low = margin + lane_height
    spine_high = spine_low + spine
    lines += ["", "# Pins"]

    # West edge: the query, AXI and scan pins over the height of the spine
    west = [port["name"] for name in pin_settings["west_groups"] for port in groups[name]]
    for pin, y in spread_pins(west, spine_low, spine_high, min_pitch, M4_PITCH, M4_OFFSET):
        lines.append(f"place_pin -pin_name {{{pin}}} -layer {pin_settings['side_layer']} "
                     f"-location {{{um(length // 2)} {um(y)}}} -pin_size {{{um(length)} 0.024}}")

    # North edge: the fill port and the clock above the channel between the
    # second and third lanes, with clk at its middle
    middle_column = columns // 2
    channel_centre = margin + middle_column * (lane_width + channel) - channel // 2
    north = [port["name"] for name in pin_settings["north_groups"] for port in groups[name]]
    north.remove("clk")
    north.insert(len(north) // 2, "clk")
    half = (len(north) * min_pitch) // 2
    for pin, x in spread_pins(north, channel_centre - half, channel_centre + half, min_pitch):
        lines.append(f"place_pin -pin_name {{{pin}}} -layer {pin_settings['layer']} "
                     f"-location {{{um(x)} {um(die_height - length // 2)}}} "
                     f"-pin_size {{0.024 {um(length)}}}")

    # South edge: the result port at the east end, below the collector
    south = [port["name"] for name in pin_settings["south_groups"] for port in groups[name]]
    span = len(south) * 2 * min_pitch
    east_end = margin + core_width - nm(pin_settings["result_inset"])
    for pin, x in (spread_pins(south, east_end - span, east_end, min_pitch) if south else []):
        lines.append(f"place_pin -pin_name {{{pin}}} -layer {pin_settings['layer']} "
                     f"-location {{{um(x)} {um(length // 2)}}} -pin_size {{0.024 {um(length)}}}")

    # East edge: groups centred on the spine over east_span, on the tracks of
    # east_layer, as the ECO revision places the result pins
    east = [port["name"] for name in pin_settings.get("east_groups", []) for port in groups[name]]
    if east:
        span = nm(pin_settings["east_span"])
        step = span // len(east)
        if step < min_pitch:
            raise SystemExit(f"floorplan: {len(east)} pins do not fit in {pin_settings['east_span']} um")
        start = (spine_low + spine_high - span) // 2
        for index, pin in enumerate(east):
            y = start + step // 2 + index * step
            y = snap_down(y - M4_OFFSET, M4_PITCH) + M4_OFFSET
            lines.append(f"place_pin -pin_name {{{pin}}} -layer {pin_settings['east_layer']} "
                         f"-location {{{um(die_width - length // 2)} {um(y)}}} "
                         f"-pin_size {{{um(length)} 0.024}}")

    # Regions at the ends of the spine hold the units that the plan puts there
    for name, region in settings.get("regions", {}).items():
        length = nm(region["length"])
        if region["end"] == "east":
            left, right = margin + core_width - length, margin + core_width
        else:
            left, right = margin, margin + length
        lines += ["", f"# Region {name}",
                  f"set region [odb::dbRegion_create [ord::get_db_block] {name}]",
                  "$region setRegionType INCLUSIVE",
                  f"odb::dbBox_create $region {left} {spine_low} {right} {spine_high}",
                  f"set group [odb::dbGroup_create $region {name}]",
                  "foreach inst [[ord::get_db_block] getInsts] {"]
        for pattern in region["patterns"]:
            lines += [f"    if {{[string match {{{pattern}}} [$inst getName]]}} {{",
                      "        $group addInst $inst",
                      "    }"]
        lines += ["}"]

    summary = {"core_width": core_width, "core_height": core_height,
               "die_width": die_width, "die_height": die_height}
    return die, lines, summary


if __name__ == "__main__":
    main()
