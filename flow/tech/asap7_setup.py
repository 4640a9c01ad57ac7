#!/usr/bin/env python3

import argparse
import fnmatch
import gzip
import os
import re
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
LOGIC_GROUPS = ["INVBUF", "SIMPLE", "AO", "OA"]
USED_VTS = {"L": "LVT", "SL": "SLVT"}
SIGNAL_LAYERS = ("M2", "M7")
CLOCK_LAYERS = ("M4", "M7")
POWER_LAYERS = ("M8", "M9")
MACROS = ["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_256x32"]

# cells barred on top of the platform's list, with the reason for each group
EXTRA_DONT_USE = [
    ("DFFHQx4_ASAP7_75t_*", "no scan twin; plain flops must be DFFHQN so that the SDFH swap keeps polarity"),
    ("DFFLQ*_ASAP7_75t_*", "falling-edge flop; the design has rising-edge flops only"),
    ("DHLx*_ASAP7_75t_*", "latch without a scan twin"),
    ("DFFASRHQNx1_ASAP7_75t_*", "asynchronous clear and preset; every flop resets synchronously"),
    ("DLLx*_ASAP7_75t_*", "latch without a scan twin; lock-up latches are placed by the scan script"),
    ("FAx1_ASAP7_75t_*", "full-adder cell with inverted outputs, slow at SS"),
    ("BUFx24_ASAP7_75t_*", "oversized for nets inside a 200 um block"),
    ("CKINVDCx16_ASAP7_75t_*", "oversized for nets inside a 200 um block"),
    ("CKINVDCx20_ASAP7_75t_*", "oversized for nets inside a 200 um block"),
]

# the clock tree is SLVT, since the insertion cap from the far corner leaves no room for LVT stages
CLOCK_BUFFERS = ["BUFx4_ASAP7_75t_SL", "BUFx8_ASAP7_75t_SL", "BUFx12f_ASAP7_75t_SL", "BUFx16f_ASAP7_75t_SL"]
CLOCK_ROOT_BUFFER = "BUFx16f_ASAP7_75t_SL"
HOLD_BUFFERS = ["BUFx2_ASAP7_75t_L"]
TIE_CELLS = {"high": ("TIEHIx1_ASAP7_75t_L", "H"), "low": ("TIELOx1_ASAP7_75t_L", "L")}
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
LOCKUP_LATCH = "DLLx1_ASAP7_75t_L"
PORT_DRIVER = "BUFx4_ASAP7_75t_R"


def make_variables(path):
    """The platform's config.mk as name -> list of words, for plain and += assignments."""
    values = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*(\+?=|\?=|:=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        words = value.split()
        if operator == "+=":
            values.setdefault(name, []).extend(words)
        elif operator == "?=" and name in values:
            continue
        else:
            values[name] = words
    return values


def liberty_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", handle.read(), re.M)


def lef_macros(path):
    sizes = {}
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# The 128x64 register file's M4 supply stripes end 24 nm from its signal pins, where the layer's wide-metal rule
# asks 72 nm, so no wire lands on most of its pins without a marker. The flow reads a copy in the build folder whose
# stripes start 96 nm in from either edge, as the 64x64 register file's do; pins, size and obstructions are unchanged.
STRIPE_INSET = {"fakeregfile_128x64": ("0.048", "8.312", "0.096", "8.264")}


def inset_supply_stripes(path, out_dir, old_start, old_end, new_start, new_end):
    lines = open(path).read().splitlines()
    supply = False
    changed = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            supply = False
        if words[:2] == ["USE", "POWER"] or words[:2] == ["USE", "GROUND"]:
            supply = True
        if supply and words[:1] == ["RECT"] and words[1] == old_start and words[3] == old_end:
            lines[index] = line.replace(f"RECT {old_start} ", f"RECT {new_start} ").replace(f" {old_end} ", f" {new_end} ")
            changed += 1
    if not changed:
        sys.exit(f"asap7_setup: no supply stripe from {old_start} to {old_end} in {path}")
    copy = os.path.abspath(os.path.join(out_dir, os.path.basename(path)))
    with open(copy, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return copy


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = args.platform
    library = os.path.join(platform, "lib", "NLDM")
    lef_dir = os.path.join(platform, "lef")
    config = make_variables(os.path.join(platform, "config.mk"))
    for needed in (platform, args.pdk, library):
        if not os.path.isdir(needed):
            sys.exit(f"asap7_setup: missing kit folder {needed}")

    # liberty by corner
    def logic_file(group, vt, corner):
        pattern = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"
        found = sorted(f for f in os.listdir(library) if fnmatch.fnmatch(f, pattern))
        if not found:
            sys.exit(f"asap7_setup: no liberty for {pattern}")
        # the oldest release is the one that the platform names
        return os.path.join(library, found[0])

    libs = {}
    for role, corner in CORNERS.items():
        files = [logic_file(group, vt, corner) for vt in ("LVT", "SLVT") for group in LOGIC_GROUPS]
        files.append(logic_file("SEQ", "LVT", corner))
        # rvt views only resolve the port driver and instantiated rvt cells; every rvt cell is barred
        files.append(logic_file("INVBUF", "RVT", corner))
        files.append(logic_file("SEQ", "RVT", corner))
        libs[role] = files
    macro_libs = [os.path.join(library, f"{macro}.lib") for macro in MACROS]

    # cells of the kit
    cells = set()
    for role in libs:
        for path in libs[role]:
            cells.update(liberty_cells(path))
    sizes = {}
    cell_lefs = []
    for tag in ("L", "SL", "R"):
        path = os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef")
        cell_lefs.append(path)
        sizes.update(lef_macros(path))

    # dont-use list
    platform_dont_use = config.get("DONT_USE_CELLS", [])
    reasons = {}
    for cell in sorted(cells):
        if any(fnmatch.fnmatch(cell, pattern) for pattern in platform_dont_use):
            reasons[cell] = "barred by the platform"
            continue
        vt = cell.rsplit("_", 1)[1]
        if vt not in USED_VTS:
            reasons[cell] = "threshold is not LVT or SLVT"
            continue
        for pattern, reason in EXTRA_DONT_USE:
            if fnmatch.fnmatch(cell, pattern):
                reasons[cell] = reason
                break
        else:
            if cell.startswith("DFF") and vt == "SL":
                reasons[cell] = "flops are LVT"
    dont_use = sorted(reasons)
    if not set(c for c in cells if any(fnmatch.fnmatch(c, p) for p in platform_dont_use)) <= set(dont_use):
        sys.exit("asap7_setup: dont-use list drops a cell that the platform bars")

    # cell lists, each held to what the kit has and allows
    def allowed(names, what):
        for name in names:
            if name not in cells:
                sys.exit(f"asap7_setup: {what} {name} is not in the kit")
            if name in reasons:
                sys.exit(f"asap7_setup: {what} {name} is barred ({reasons[name]})")
        return names

    allowed(CLOCK_BUFFERS, "clock buffer")
    allowed(HOLD_BUFFERS, "hold buffer")
    allowed([cell for cell, _ in TIE_CELLS.values()], "tie cell")
    if PORT_DRIVER not in cells:
        sys.exit(f"asap7_setup: port driver {PORT_DRIVER} is not in the kit")
    for special in (SCAN_FLOP, LOCKUP_LATCH):
        if special not in cells:
            sys.exit(f"asap7_setup: {special} is not in the kit")

    filler_stems = config.get("FILL_CELLS_T", [])
    fillers = [stem + vt for vt in USED_VTS for stem in filler_stems if stem + vt in sizes]
    if len(fillers) != len(filler_stems) * len(USED_VTS):
        sys.exit("asap7_setup: a filler of the platform has no LEF")
    tap_cell = config["TAP_CELL_NAME"][0].replace("$(PRIMARY_VT_TAG)", "L")
    if tap_cell not in sizes:
        sys.exit(f"asap7_setup: tap cell {tap_cell} has no LEF")

    # layers, never wider than the platform's range
    kit_low = config["MIN_ROUTING_LAYER"][0]
    kit_high = config["MAX_ROUTING_LAYER"][0]
    level = lambda name: int(name[1:])
    if level(SIGNAL_LAYERS[0]) < level(kit_low) or level(SIGNAL_LAYERS[1]) > level(kit_high):
        sys.exit("asap7_setup: signal layers exceed the platform's range")

    tech_lef = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
    macro_lefs = [os.path.join(lef_dir, f"{macro}.lef") for macro in MACROS]
    os.makedirs(args.out, exist_ok=True)
    for index, macro in enumerate(MACROS):
        if macro in STRIPE_INSET:
            macro_lefs[index] = inset_supply_stripes(macro_lefs[index], args.out, *STRIPE_INSET[macro])
    for path in [tech_lef] + cell_lefs + macro_lefs + macro_libs + sum(libs.values(), []):
        if not os.path.isfile(path):
            sys.exit(f"asap7_setup: missing {path}")

    os.makedirs(args.out, exist_ok=True)

    # tcl view
    tcl = [
        f"set tech(platform) {platform}",
        f"set tech(tech_lef) {tech_lef}",
        f"set tech(cell_lefs) {tcl_list(cell_lefs)}",
        f"set tech(macro_lefs) {tcl_list(macro_lefs)}",
        f"set tech(macros) {tcl_list(MACROS)}",
    ]
    for role in CORNERS:
        tcl.append(f"set tech(libs,{role}) {tcl_list(libs[role] + macro_libs)}")
    tcl += [
        f"set tech(site) {config['PLACE_SITE'][0]}",
        f"set tech(row_height) 0.27",
        f"set tech(signal_layers) {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}",
        f"set tech(clock_layers) {CLOCK_LAYERS[0]}-{CLOCK_LAYERS[1]}",
        f"set tech(power_layers) {tcl_list(POWER_LAYERS)}",
        f"set tech(pin_layers,horizontal) M4",
        f"set tech(pin_layers,vertical) M5",
        f"set tech(dont_use) {tcl_list(dont_use)}",
        f"set tech(clock_buffers) {tcl_list(CLOCK_BUFFERS)}",
        f"set tech(clock_root_buffer) {CLOCK_ROOT_BUFFER}",
        f"set tech(hold_buffers) {tcl_list(HOLD_BUFFERS)}",
        f"set tech(fillers) {tcl_list(fillers)}",
        f"set tech(tap_cell) {tap_cell}",
        f"set tech(tie_high) {tcl_list(TIE_CELLS['high'])}",
        f"set tech(tie_low) {tcl_list(TIE_CELLS['low'])}",
        f"set tech(scan_flop) {SCAN_FLOP}",
        f"set tech(lockup_latch) {LOCKUP_LATCH}",
        f"set tech(port_driver) {PORT_DRIVER}",
        f"set tech(tracks) {os.path.join(platform, 'openRoad', 'make_tracks.tcl')}",
        f"set tech(rc) {os.path.join(platform, 'setRC.tcl')}",
        f"set tech(rcx_rules) {os.path.join(platform, 'rcx_patterns.rules')}",
    ]
    with open(os.path.join(args.out, "tech.tcl"), "w") as handle:
        handle.write("\n".join(tcl) + "\n")

    # make view
    mk = [
        f"TECH_LEF := {tech_lef}",
        f"CELL_LEFS := {' '.join(cell_lefs)}",
        f"MACRO_LEFS := {' '.join(macro_lefs)}",
        f"MACRO_LIBS := {' '.join(macro_libs)}",
    ]
    for role in CORNERS:
        mk.append(f"LIBS_{role.upper()} := {' '.join(libs[role])}")
    mk.append(f"DONT_USE := {' '.join(dont_use)}")
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in ("L", "SL", "R")]
    layer_map = os.path.join(platform, "KLayout", "asap7.lyt")
    for path in cell_gds + [layer_map]:
        if not os.path.isfile(path):
            sys.exit(f"asap7_setup: missing {path}")
    mk.append(f"CELL_GDS := {' '.join(cell_gds)}")
    mk.append(f"KLAYOUT_TECH := {layer_map}")
    # the macros of the kit have no layout: they stay empty cells in the GDS
    mk.append("GDS_ALLOW_EMPTY := fake(ram|regfile).*")
    mk.append(f"TIE_CELLS := {' '.join(TIE_CELLS['low'] + TIE_CELLS['high'])}")
    with open(os.path.join(args.out, "tech.mk"), "w") as handle:
        handle.write("\n".join(mk) + "\n")

    with open(os.path.join(args.out, "dont_use.rpt"), "w") as handle:
        for cell in dont_use:
            handle.write(f"{cell}\t{reasons[cell]}\n")

    usable = sorted(cells - set(dont_use))
    print(f"asap7_setup: {len(cells)} cells, {len(dont_use)} barred, {len(usable)} usable, "
          f"signal layers {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}, {len(fillers)} fillers")


if __name__ == "__main__":
    main()
