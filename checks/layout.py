# ============================================================================
# layout.py : DEF and LEF reading for the layout checks
# ============================================================================

import re
from pathlib import Path

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
TURNED = ("W", "E", "FW", "FE")


class LayoutError(Exception):
    pass


def read_lef_sizes(paths):
    """Width, height and class of every macro and site in the LEF files, in um."""
    dimensions, classes = {}, {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
                classes[name] = "SITE" if words[0] == "SITE" else ""
            elif name and len(words) >= 2 and words[0] == "CLASS" and classes[name] != "SITE":
                classes[name] = words[1].rstrip(";")
            elif name and len(words) >= 4 and words[0] == "SIZE":
                dimensions[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return {name: size + (classes.get(name, ""),) for name, size in dimensions.items()}


def read_def(path):
    """Die, rows and components of a DEF file, in um."""
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    design = re.search(r"^\s*DESIGN (\S+)", text, re.M)
    if not (units and die and design):
        raise LayoutError(f"{path} has no DESIGN, UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {
        "design": design.group(1),
        "die": tuple(float(value) / scale for value in die.groups()),
        "rows": [],
        "components": [],
    }

    for row in re.finditer(r"^\s*ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(row.group(2)) / scale, int(row.group(3)) / scale
        count_x, count_y = int(row.group(4)), int(row.group(5))
        step_x, step_y = int(row.group(6)) / scale, int(row.group(7)) / scale
        layout["rows"].append((row.group(1), x, y, count_x, count_y, step_x, step_y))

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise LayoutError(f"{path} has no COMPONENTS section")
    statements = [part.strip() for part in section.group(2).split(";") if part.strip()]
    for statement in statements:
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise LayoutError(f"{path}: component statement cannot be read: {statement[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        layout["components"].append({
            "name": words[1],
            "master": words[2],
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        })
    if len(layout["components"]) != int(section.group(1)):
        raise LayoutError(f"{path} declares {section.group(1)} components and holds "
                          f"{len(layout['components'])}")
    return layout


def core_box(layout, sizes):
    """Bounding box of the rows and the macros, which is the core, since the
    macros stand flush with its edges where rows are cut for them."""
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in sizes:
            raise LayoutError(f"no LEF size for site {site}")
        width, height = sizes[site][:2]
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    boxes += [footprint(component, sizes) for component in layout["components"]
              if sizes.get(component["master"], (0, 0, ""))[2] == "BLOCK" and component["x"] is not None]
    if not layout["rows"]:
        raise LayoutError(f"{layout['design']} has no rows")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def footprint(component, sizes):
    width, height = sizes[component["master"]][:2]
    if component["orient"] in TURNED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def flavour(master):
    """Threshold voltage flavour of an ASAP7 standard cell, from its name."""
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
    return FLAVOURS[match.group(1)] if match else None


def is_standard_cell(master, sizes):
    kind = sizes.get(master, (0, 0, ""))[2]
    return kind == "CORE" and not master.startswith(PHYSICAL)
