#!/usr/bin/env python3
# ============================================================================
# floorplan.py        Die, memories, pins, taps and power grid
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

# ============================================================================
# Kit and plan figures (um)
# ============================================================================

SITE_WIDTH      = 0.054
ROW_HEIGHT      = 0.270
CORE_MARGIN     = 2.16
TRACK_X         = 0.432
TRACK_Y         = 2.16
HALF_TRACK      = 0.024

HALO            = 1.5
CHANNEL         = 10.0
TAP_ROW_LIMIT   = 14.0

RAM64           = "fakeram_256x64"
RAM128          = "fakeram_256x128"
BANKS           = 3
COLUMNS         = 6
STORES          = 2


def lef_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_area(netlist, sizes):
    cells = 0
    area = 0.0
    macros = 0.0
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w.\[\]$]+)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if not match or match.group(1) not in sizes:
            continue
        width, height = sizes[match.group(1)]
        if match.group(1) in (RAM64, RAM128):
            macros += width * height
        else:
            cells += 1
            area += width * height
    return cells, area, macros


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


# ============================================================================
# Geometry
# ============================================================================

def plan(die, sizes):
    width = round(die[0] - 2 * CORE_MARGIN, 4)
    height = round(die[1] - 2 * CORE_MARGIN, 4)
    if snap(width, SITE_WIDTH) != width or snap(height, ROW_HEIGHT) != height:
        sys.exit(f"floorplan: core {width} x {height} um is off the site and row grid")

    # Seven pairs must fit along the north edge, and a band of logic must
    # stay between the north and south rows.
    ram64 = sizes[RAM64]
    pair = 2 * ram64[0] + CHANNEL + 2 * HALO
    if width < 7 * pair + 2 * HALO or height < 2 * (ram64[1] + 2 * HALO) + 20.0:
        sys.exit(f"floorplan: core {width} x {height} um cannot hold the memory rows")
    return width, height, pair


def macro_slots(width, height, pair, sizes):
    ram64 = sizes[RAM64]
    ram128 = sizes[RAM128]
    origin = CORE_MARGIN
    north64 = origin + height - HALO - ram64[1]
    north128 = origin + height - HALO - ram128[1]
    south = origin + HALO
    slots = {}

    # Each pair puts its left memory mirrored, so that both pin edges face
    # the channel between them.
    def pair_slots(left, y, flipped):
        mirror, plain = ("R180", "MX") if flipped else ("MY", "R0")
        return [(left + HALO, y, mirror), (left + HALO + ram64[0] + CHANNEL, y, plain)]

    # Bank 0 starts at the west edge and bank 1 ends at the pose store, so
    # the width left over opens a channel at the middle of the north row.
    store_left = origin + width - pair
    for b, (first, y, flipped) in enumerate([
        (origin, north64, False),
        (store_left - 3 * pair, north64, False),
        (origin + width / 2 - 1.5 * pair, south, True),
    ]):
        for p in range(3):
            for side, slot in enumerate(pair_slots(first + p * pair, y, flipped)):
                slots[("bank", b, 2 * p + side)] = slot

    for k, slot in enumerate(pair_slots(store_left, north128, False)):
        slots[("store", 0, k)] = slot

    placed = {}
    for key, (x, y, orient) in slots.items():
        # Snap towards the middle of the core, so halos stay inside it.
        if x < origin + width / 2:
            x = snap_up(x, TRACK_X)
        else:
            x = snap_down(x, TRACK_X)
        if y > south:
            y = snap_down(y - origin, TRACK_Y) + origin
        else:
            y = snap_up(y - origin, TRACK_Y) + origin
        # Flipped about x, a memory's pins fall half an M4 track off the grid.
        if orient in ("MX", "R180"):
            y += HALF_TRACK
        placed[key] = (round(x, 4), round(y, 4), orient)
    return placed


# ============================================================================
# Scripts
# ============================================================================

def channel_boxes(slots, sizes):
    boxes = []
    pairs = [(("bank", b, 2 * p), ("bank", b, 2 * p + 1)) for b in range(BANKS) for p in range(COLUMNS // 2)]
    pairs.append((("store", 0, 0), ("store", 0, 1)))
    for left, right in pairs:
        size = sizes[RAM128 if left[0] == "store" else RAM64]
        x0 = slots[left][0] + size[0]
        x1 = slots[right][0]
        y0 = slots[left][1]
        boxes.append((x0, y0, x1, y0 + size[1]))
    return boxes


def macro_script(slots, sizes):
    lines = [
        "# memory slots by kind, bank and column: x y orientation",
        "set memory_slots [dict create \\",
    ]
    for (kind, index, column), (x, y, orient) in sorted(slots.items()):
        lines.append(f"  {kind},{index},{column} {{{x:.4f} {y:.4f} {orient}}} \\")
    lines += [
        "]",
        "",
        "# find each memory by its wrapper's path",
        "set placed 0",
        "foreach inst [[ord::get_db_block] getInsts] {",
        "  if {![[$inst getMaster] isBlock]} continue",
        "  set name [$inst getName]",
        "  if {[regexp {bank(\\d+)_col(\\d+)} $name -> index column]} {",
        "    set key bank,$index,$column",
        "  } elseif {[regexp {store(\\d+)} $name -> column]} {",
        "    set key store,0,$column",
        "  } else {",
        "    set key none",
        "  }",
        "  if {![dict exists $memory_slots $key]} {",
        "    error \"memory $name has no slot in the floorplan\"",
        "  }",
        "  lassign [dict get $memory_slots $key] x y orient",
        "  place_macro -macro_name $name -location [list $x $y] -orientation $orient",
        "  incr placed",
        "}",
        f"if {{$placed != {BANKS * COLUMNS + STORES}}} {{",
        "  error \"$placed memories placed\"",
        "}",
        "",
        "# The placer filled the channels between facing memories with unrelated",
        "# logic, which crowded the memories' pins and the channel mouths. Soft",
        "# blockages keep global placement out, while legalisation may still put",
        "# the memories' own repair buffers there.",
        "set block [ord::get_db_block]",
    ]
    for x0, y0, x1, y1 in channel_boxes(slots, sizes):
        lines.append(f"[odb::dbBlockage_create $block [ord::microns_to_dbu {x0:.4f}] [ord::microns_to_dbu {y0:.4f}] "
                     f"[ord::microns_to_dbu {x1:.4f}] [ord::microns_to_dbu {y1:.4f}]] setSoft")
    lines.append("")
    return "\n".join(lines)


def tap_script():
    return f"""# stock taps and end caps, rows cut at the halos
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \\
  -halo_width_x {HALO} -halo_width_y {HALO}

# The stock rule leaves rows under {TAP_ROW_LIMIT:g} um without taps, which
# are the rows of the channels between facing memories: give each such row
# one tap in its middle.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set limit [ord::microns_to_dbu {TAP_ROW_LIMIT}]
set taps {{}}
foreach inst [$block getInsts] {{
  if {{[$inst getMaster] eq $master}} {{
    lappend taps [$inst getBBox]
  }}
}}
set added 0
foreach row [$block getRows] {{
  set box [$row getBBox]
  if {{[$box dx] >= $limit}} continue
  set covered 0
  foreach tap $taps {{
    if {{[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]}} {{
      set covered 1
      break
    }}
  }}
  if {{$covered}} continue
  set sites [expr {{[$box dx] / $site_width}}]
  set x [expr {{[$box xMin] + ($sites / 2) * $site_width}}]
  set tap [odb::dbInst_create $block $master "CHANNEL_TAP_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}}
puts "channel taps: $added"
"""


def pdn_script():
    return f"""# supplies
add_global_connection -net VDD -inst_pattern {{.*}} -pin_pattern {{^VDD$}} -power
add_global_connection -net VSS -inst_pattern {{.*}} -pin_pattern {{^VSS$}} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The block's supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps, M5 and M6 also over the memories
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0

# mesh
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {{M1 M2}}
add_pdn_connect -grid core -layers {{M2 M5}}
add_pdn_connect -grid core -layers {{M5 M6}}

# The default via arrays above M6 break the cut spacing rules, so these
# connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {{M6 M7}} -cut_pitch 0.078
add_pdn_connect -grid core -layers {{M7 M8}}
add_pdn_connect -grid core -layers {{M8 M9}} -cut_pitch 0.114

# ============================================================================
# Memories
# ============================================================================

# Each memory's M4 supply stripes meet the M5 straps that cross it.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {{{RAM64} {RAM128}}} \\
  -halo {{{HALO} {HALO} {HALO} {HALO}}}
add_pdn_connect -grid memories -layers {{M4 M5}}
"""


def pin_script(width, height, slots, sizes):
    ram64 = sizes[RAM64]
    ram128 = sizes[RAM128]
    top = height
    north_band = top - ram64[1] - 2 * HALO
    east_band = top - ram128[1] - 2 * HALO
    south_west = min(x for (kind, b, c), (x, y, o) in slots.items() if kind == "bank" and b == 2) - CORE_MARGIN
    south_east = max(x for (kind, b, c), (x, y, o) in slots.items() if kind == "bank" and b == 2) \
        + ram64[0] - CORE_MARGIN
    clock_low = slots[("bank", 2, 2)][0] + ram64[0] + 1.0 - CORE_MARGIN
    clock_high = slots[("bank", 2, 3)][0] - 1.0 - CORE_MARGIN
    fmt = lambda v: f"{v + CORE_MARGIN:.3f}"
    return f"""# Pins by interface and edge, on the die's outline. The observation stream
# enters west below bank 0, the increments leave east below the pose store,
# and APB, scan and BIST come from the south. Clocks and resets enter through
# the channel of bank 2's middle pair.
set_io_pin_constraint -region left:{fmt(2.0)}-{fmt(north_band - 2.0)} \\
  -pin_names [get_ports {{obs_tdata[*] obs_tvalid obs_tlast obs_tready}}]
set_io_pin_constraint -region right:{fmt(2.0)}-{fmt(east_band - 2.0)} \\
  -pin_names [get_ports {{inc_tdata[*] inc_tvalid inc_tlast inc_tready}}]
set_io_pin_constraint -region bottom:{fmt(2.0)}-{fmt(south_west - 4.0)} \\
  -pin_names [get_ports {{paddr[*] psel penable pwrite pwdata[*] prdata[*] pready pslverr irq}}]
set_io_pin_constraint -region bottom:{fmt(clock_low)}-{fmt(clock_high)} \\
  -pin_names [get_ports {{core_clk rst_n pclk presetn}}]
set_io_pin_constraint -region bottom:{fmt(south_east + 4.0)}-{fmt(width - 2.0)} \\
  -pin_names [get_ports {{test_mode scan_en scan_in[*] scan_out[*] bist_mode bist_start bist_done bist_fail}}]
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="fixed die outline in um")
    parser.add_argument("--netlist", required=True, help="synthesised netlist, for the utilisation")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    for name in (RAM64, RAM128):
        if name not in sizes:
            sys.exit(f"floorplan: no LEF size for {name}")
    cells, cell_area, macro_area = netlist_area(args.netlist, sizes)
    if cells == 0:
        sys.exit(f"floorplan: no cells found in {args.netlist}")

    width, height, pair = plan(args.die, sizes)
    utilisation = (cell_area + macro_area) / (width * height)
    slots = macro_slots(width, height, pair, sizes)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    die = (width + 2 * CORE_MARGIN, height + 2 * CORE_MARGIN)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA  = 0 0 {die[0]:.3f} {die[1]:.3f}\n"
        f"export CORE_AREA = {CORE_MARGIN} {CORE_MARGIN} {width + CORE_MARGIN:.3f} {height + CORE_MARGIN:.3f}\n"
        f"export MACRO_ROWS_HALO_X = {HALO}\n"
        f"export MACRO_ROWS_HALO_Y = {HALO}\n")
    (out / "macros.tcl").write_text(macro_script(slots, sizes))
    (out / "taps.tcl").write_text(tap_script())
    (out / "pdn.tcl").write_text(pdn_script())
    (out / "pins.tcl").write_text(pin_script(width, height, slots, sizes))
    (out / "floorplan.txt").write_text(
        f"cells {cells}\ncell_area_um2 {cell_area:.1f}\nmacro_area_um2 {macro_area:.1f}\n"
        f"core_width_um {width:.3f}\ncore_height_um {height:.3f}\nutilisation {utilisation:.4f}\n"
        f"halo_um {HALO}\n")
    print(f"floorplan: core {width:.2f} x {height:.2f} um, {cells} cells, {cell_area:.0f} um2, "
          f"{100 * utilisation:.1f}% utilisation")


if __name__ == "__main__":
    main()
