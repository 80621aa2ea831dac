#!/usr/bin/env python3
# ============================================================================
# floorplan.py        Die, memories, regions, pins, taps and power grid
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

PIN_TRACK       = 0.048
PIN_OFFSET      = 0.012
PIN_PITCH       = 0.096

HALO            = 1.5
CHANNEL         = 10.0
SCREEN_DENSITY  = 80
TAP_ROW_LIMIT   = 14.0
UTILISATION     = 0.53
ASPECT          = 2.5

# Taps and end caps grow with the core: the released layout had one for
# each 7.8 um2 of core.
TAP_CELL        = "TAPCELL_ASAP7_75t_R"
CORE_PER_TAP    = 7.8

# Cell area by data bit in the placement regions, measured on the released
# netlist: a read bit of a wrapper with its register and its test and
# write-data multiplexers, the same in the pose store with the port select,
# and a bit of the pixel word with its transport register and bank select.
# The share of a pair's select box, its multiplexer and register alone, is
# from the 2.0 netlist, and the middle box takes the rest.
BANK_BIT_AREA   = 0.60
STORE_BIT_AREA  = 0.72
SELECT_BIT_AREA = 0.70
PAIR_BIT_AREA   = 0.55
REGION_DENSITY  = 0.5
PIXEL_BITS      = 384

RAM64           = "fakeram_256x64"
RAM128          = "fakeram_256x128"
BANKS           = 3
COLUMNS         = 6
STORES          = 2

# Signal pins by interface: group, edge and ports
PIN_GROUPS = [
    ("obs",   "left",   "obs_tdata[*] obs_tvalid obs_tlast obs_tready"),
    ("inc",   "right",  "inc_tdata[*] inc_tvalid inc_tlast inc_tready"),
    ("apb",   "bottom", "paddr[*] psel penable pwrite pwdata[*] prdata[*] pready pslverr irq"),
    ("clock", "bottom", "core_clk rst_n pclk presetn"),
    ("test",  "bottom", "test_mode scan_en scan_in[*] scan_out[*] bist_mode bist_start bist_done bist_fail"),
]


def pin_group(name):
    for group, _, ports in PIN_GROUPS:
        for port in ports.split():
            if port == name or (port.endswith("[*]") and re.fullmatch(re.escape(port[:-3]) + r"\[\d+\]", name)):
                return group
    return None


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

# The core takes the cells, taps and memories at the target utilisation and
# aspect, rounded up to whole rows and sites.
def size_core(cell_area, macro_area, tap_area, utilisation, aspect):
    area = (cell_area + macro_area) / (utilisation - tap_area / CORE_PER_TAP)
    height = snap_up(math.sqrt(area / aspect), ROW_HEIGHT)
    width = snap_up(area / height, SITE_WIDTH)
    return width, height


def plan(core, sizes):
    width, height = core
    if snap(width, SITE_WIDTH) != width or snap(height, ROW_HEIGHT) != height:
        sys.exit(f"floorplan: core {width} x {height} um is off the site and row grid")

    # Seven pairs must fit along the north edge, and a band of logic must
    # stay between the north and south rows.
    ram64 = sizes[RAM64]
    pair = 2 * ram64[0] + CHANNEL + 2 * HALO
    if width < 7 * pair + 2 * HALO or height < 2 * (ram64[1] + 2 * HALO) + 20.0:
        sys.exit(f"floorplan: core {width} x {height} um cannot hold the memory rows")
    return pair


def snap_slot(x, y, orient, origin, width, south):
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
    return (round(x, 4), round(y, 4), orient)


def macro_slots(width, height, pair, sizes):
    ram64 = sizes[RAM64]
    ram128 = sizes[RAM128]
    origin = CORE_MARGIN
    north64 = origin + height - HALO - ram64[1]
    north128 = origin + height - HALO - ram128[1]
    south = origin + HALO
    slots = {}

    # The north row runs unbroken from the west end of the pixel buffer to
    # the pose store at the east edge, so that no logic is shut in between
    # memories and every channel opens south. The width left over lies at
    # the west end. The pairs of banks 0 and 1 alternate, so that the same
    # columns of both banks, which take the same bits of the written word,
    # stand side by side. The pairs stand on a pitch of whole tracks, so
    # that the halos of neighbouring pairs overlap and leave no sliver of
    # rows.
    pitch = snap_down(pair, TRACK_X)
    span = snap_up(ram64[0] + CHANNEL, TRACK_X)
    right = snap_down(origin + width - HALO - ram128[0], TRACK_X)
    north = [("store", 0, 0, north128)] + [("bank", b, p, north64) for p in (2, 1, 0) for b in (1, 0)]
    for k, (kind, index, p, y) in enumerate(north):
        x = round(right - k * pitch, 4)
        y = snap_down(y - origin, TRACK_Y) + origin
        column = 2 * p
        # Each pair puts its left memory mirrored, so that both pin edges
        # face the channel between them.
        slots[(kind, index, column)] = (round(x - span, 4), round(y, 4), "MY")
        slots[(kind, index, column + 1)] = (x, round(y, 4), "R0")

    # Bank 2 stands in the middle of the south row, with its channel pins
    # facing north.
    first = origin + width / 2 - 1.5 * pair
    for p in range(3):
        left = first + p * pair
        slots[("bank", 2, 2 * p)] = snap_slot(left + HALO, south, "R180", origin, width, south)
        slots[("bank", 2, 2 * p + 1)] = snap_slot(left + HALO + ram64[0] + CHANNEL, south, "MX", origin, width, south)
    return slots


# Read-data registers leave each channel at its mouth, southward from the
# north row and northward from bank 2, and the bank select with the
# transport register lies in the centre band below the north row.
def region_boxes(slots, sizes):
    boxes = {}
    origin = CORE_MARGIN

    def depth(area, width):
        return snap_up(area / (REGION_DENSITY * width), ROW_HEIGHT)

    pairs = [("bank", b, p) for b in range(BANKS) for p in range(COLUMNS // 2)] + [("store", 0, 0)]
    for kind, index, p in pairs:
        left = slots[(kind, index, 2 * p)]
        right = slots[(kind, index, 2 * p + 1)]
        size = sizes[RAM128 if kind == "store" else RAM64]
        x0, x1 = left[0], right[0] + size[0]
        area = 2 * 128 * STORE_BIT_AREA if kind == "store" else 2 * 64 * BANK_BIT_AREA
        if kind == "bank" and index == 2:
            y0 = origin + snap_up(left[1] + size[1] + HALO - origin, ROW_HEIGHT)
            y1 = y0 + depth(area, x1 - x0)
        else:
            y1 = origin + snap_down(left[1] - HALO - origin, ROW_HEIGHT)
            y0 = y1 - depth(area, x1 - x0)
        boxes[f"read,{kind},{index},{p}"] = (x0, round(y0, 4), x1, round(y1, 4))

    # Each pair of columns has a select box of its own, centred on the
    # three memory pairs that it selects from and halfway down from the
    # north row's mouths to bank 2's. Its read data come in from north and
    # south, and its share of the transport register's word leaves westward
    # for the lanes. One box a pair wide for the whole word drew every read
    # bit of the north row along the band below it, and sent the word
    # through the 12 um of rows west of the box, where global routing
    # overflowed. The middle box also holds the control registers and the
    # fan-out to several pairs, so it is wider.
    north = min(boxes[f"read,bank,{b},{p}"][1] for b in (0, 1) for p in range(3))
    south = max(boxes[f"read,bank,2,{p}"][3] for p in range(3))
    pitch = slots[("bank", 1, 0)][0] - slots[("bank", 0, 0)][0]
    pair_bits = PIXEL_BITS // 3
    side = snap(pitch / 4, SITE_WIDTH)
    tall = depth(pair_bits * PAIR_BIT_AREA, side)
    rest = PIXEL_BITS * SELECT_BIT_AREA - 2 * pair_bits * PAIR_BIT_AREA
    middle_width = snap_up(rest / (REGION_DENSITY * tall), SITE_WIDTH)
    y0 = origin + snap((north + south - tall) / 2 - origin, ROW_HEIGHT)
    for p in range(3):
        pairs = [boxes[f"read,bank,{b},{p}"] for b in range(BANKS)]
        middle = sum(x0 + x1 for x0, _, x1, _ in pairs) / (2 * BANKS)
        width = middle_width if p == 1 else side
        x0 = snap(middle - width / 2, SITE_WIDTH)
        boxes[f"select,{p}"] = (x0, round(y0, 4), round(x0 + width, 4), round(y0 + tall, 4))
    return boxes


# The words of the middle and east select boxes run west through the
# centre band past the middle box. Its west side held the last overflow of
# global routing, on M2 among short nets of the APB registers, so the
# middle three fifths of the band between the west and middle boxes keep
# fewer cells. The placer fills a partial blockage to that share of its
# own target density, so 80% held the cells there at 0.42 to 0.44, where
# 45% left them at 0.23. The screen is removed before legalisation.
def screen_box(boxes):
    north = min(boxes[f"read,bank,{b},{p}"][1] for b in (0, 1) for p in range(3))
    south = max(boxes[f"read,bank,2,{p}"][3] for p in range(3))
    margin = snap((north - south) / 5, ROW_HEIGHT)
    return (boxes["select,0"][2], round(south + margin, 4), boxes["select,1"][0], round(north - margin, 4))


# ============================================================================
# Scripts
# ============================================================================

# Channels reach from the mouth to the core's edge.
def channel_boxes(slots, sizes, width, height):
    boxes = []
    top = CORE_MARGIN + height
    pairs = [(("bank", b, 2 * p), ("bank", b, 2 * p + 1)) for b in range(BANKS) for p in range(COLUMNS // 2)]
    pairs.append((("store", 0, 0), ("store", 0, 1)))
    for left, right in pairs:
        size = sizes[RAM128 if left[0] == "store" else RAM64]
        x0 = slots[left][0] + size[0]
        x1 = slots[right][0]
        y0 = slots[left][1]
        if left[1] == 2 and left[0] == "bank":
            boxes.append((x0, CORE_MARGIN, x1, y0 + size[1]))
        else:
            boxes.append((x0, y0, x1, top))
    return boxes


# Rows between a memory's halo or a channel's end and the core's edge are
# cut off from the rest of the core.
def edge_strips(slots, sizes, width, height):
    strips = []
    top = CORE_MARGIN + height
    for (kind, index, column), (x, y, orient) in sorted(slots.items()):
        size = sizes[RAM128 if kind == "store" else RAM64]
        if kind == "bank" and index == 2:
            strips.append((x - HALO, CORE_MARGIN, x + size[0] + HALO, y - HALO))
        else:
            strips.append((x - HALO, y + size[1] + HALO, x + size[0] + HALO, top))
    for x0, y0, x1, y1 in channel_boxes(slots, sizes, width, height):
        if y0 == CORE_MARGIN:
            strips.append((x0, y0, x1, min(s[3] for s in strips if s[1] == CORE_MARGIN)))
        else:
            strips.append((x0, min(s[1] for s in strips if s[3] == top and x0 - 2 * HALO < s[2] < x1 + 2 * HALO), x1, y1))
    # A strip that ends within a track group of the core's side reaches it.
    left, right = CORE_MARGIN, CORE_MARGIN + width
    return [(left if x0 - left < TRACK_X else x0, y0, right if right - x1 < TRACK_X else x1, y1)
            for x0, y0, x1, y1 in strips if y1 > y0]


def macro_script(slots, sizes, width, height, screen):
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
    for x0, y0, x1, y1 in channel_boxes(slots, sizes, width, height):
        lines.append(f"[odb::dbBlockage_create $block [ord::microns_to_dbu {x0:.4f}] [ord::microns_to_dbu {y0:.4f}] "
                     f"[ord::microns_to_dbu {x1:.4f}] [ord::microns_to_dbu {y1:.4f}]] setSoft")
    lines += [
        "",
        "# cell density west of the middle select box",
        f"create_blockage -region {{{screen[0]:.4f} {screen[1]:.4f} {screen[2]:.4f} {screen[3]:.4f}}} "
        f"-max_density {SCREEN_DENSITY}",
        "",
    ]
    return "\n".join(lines)


def tap_script(strips):
    boxes = " \\\n  ".join(f"{{{x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f}}}" for x0, y0, x1, y1 in strips)
    return f"""# stock taps and end caps, rows cut at the halos
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \\
  -halo_width_x {HALO} -halo_width_y {HALO}

# The rows left between the memories' halos and the core's edge drew the
# pose accumulator's cells above the pose store, far from the rest of their
# adders. A row that these strips cover goes, with its end caps and taps.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set caps {{}}
foreach inst [$block getInsts] {{
  if {{[$inst getMaster] eq $master}} {{
    dict lappend caps [[$inst getBBox] yMin] $inst
  }}
}}
set strips [lmap box {{
  {boxes}
}} {{ lmap value $box {{ ord::microns_to_dbu $value }} }}]
set removed 0
foreach row [$block getRows] {{
  set box [$row getBBox]
  set spans {{}}
  foreach strip $strips {{
    lassign $strip x0 y0 x1 y1
    if {{$y0 <= [$box yMin] && [$box yMax] <= $y1}} {{
      lappend spans [list $x0 $x1]
    }}
  }}
  set reach [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {{
    lassign $span x0 x1
    if {{$x0 <= $reach && $x1 > $reach}} {{
      set reach $x1
    }}
  }}
  if {{$reach < [$box xMax]}} continue
  set kept {{}}
  foreach inst [dict get $caps [$box yMin]] {{
    set cell [$inst getBBox]
    if {{[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]}} {{
      odb::dbInst_destroy $inst
    }} else {{
      lappend kept $inst
    }}
  }}
  dict set caps [$box yMin] $kept
  odb::dbRow_destroy $row
  incr removed
}}
puts "rows removed at the core's edge: $removed"

# The stock rule leaves rows under {TAP_ROW_LIMIT:g} um without taps, which
# are the rows of the channels between facing memories: give each such row
# one tap in its middle.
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


def pin_ranges(width, height, slots, sizes):
    ram64 = sizes[RAM64]
    ram128 = sizes[RAM128]
    north_band = height - ram64[1] - 2 * HALO
    east_band = height - ram128[1] - 2 * HALO
    south_west = min(x for (kind, b, c), (x, y, o) in slots.items() if kind == "bank" and b == 2) - CORE_MARGIN
    south_east = max(x for (kind, b, c), (x, y, o) in slots.items() if kind == "bank" and b == 2) \
        + ram64[0] - CORE_MARGIN
    clock_low = slots[("bank", 2, 2)][0] + ram64[0] + 1.0 - CORE_MARGIN
    clock_high = slots[("bank", 2, 3)][0] - 1.0 - CORE_MARGIN
    ranges = {
        "obs":   (2.0, north_band - 2.0),
        "inc":   (2.0, east_band - 2.0),
        "apb":   (2.0, south_west - 4.0),
        "clock": (clock_low, clock_high),
        "test":  (south_east + 4.0, width - 2.0),
    }
    return {group: (round(low + CORE_MARGIN, 3), round(high + CORE_MARGIN, 3)) for group, (low, high) in ranges.items()}


def read_pin_map(path):
    pins = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        group, share, name, layer, width, height = words
        if pin_group(name) != group:
            sys.exit(f"floorplan: pin {name} of {path} is not in group {group}")
        pins.append((group, float(share), name, layer, float(width), float(height)))
    return pins


# Each group keeps its pins in the order of the map, near the same shares
# of its range, on whole tracks and at least two tracks apart. Where the
# range has shrunk, pins that come too close are pushed along, and back
# from the range's end.
def pin_places(pins, ranges, die):
    places = []
    edges = dict((group, edge) for group, edge, _ in PIN_GROUPS)

    def track(value):
        return PIN_OFFSET + round((value - PIN_OFFSET) / PIN_TRACK) * PIN_TRACK

    for group, _, _ in PIN_GROUPS:
        low, high = ranges[group]
        members = sorted(p for p in pins if p[0] == group)
        along = [track(low + share * (high - low)) for _, share, *_ in members]
        for k in range(1, len(along)):
            along[k] = max(along[k], along[k - 1] + PIN_PITCH)
        last = PIN_OFFSET + math.floor((high - PIN_OFFSET) / PIN_TRACK + 1e-6) * PIN_TRACK
        along[-1] = min(along[-1], last)
        for k in range(len(along) - 2, -1, -1):
            along[k] = min(along[k], along[k + 1] - PIN_PITCH)
        if along[0] < low - 1e-6:
            sys.exit(f"floorplan: pins of group {group} do not fit their range {low}-{high} um")
        for (_, _, name, layer, width, height), place in zip(members, along):
            location = {"left":   (width / 2, place),
                        "right":  (die[0] - width / 2, place),
                        "bottom": (place, height / 2)}[edges[group]]
            places.append((name, layer, location, (width, height)))
    return places


def pin_script(ranges, places):
    lines = [
        "# Pins by interface and edge, on the die's outline. The observation stream",
        "# enters west below the north row, the increments leave east below the pose",
        "# store, and APB, scan and BIST come from the south. Clocks and resets enter",
        "# through the channel of bank 2's middle pair.",
    ]
    edges = dict((group, (edge, ports)) for group, edge, ports in PIN_GROUPS)
    for group, (low, high) in ranges.items():
        edge, ports = edges[group]
        lines.append(f"set_io_pin_constraint -region {edge}:{low:.3f}-{high:.3f} \\")
        lines.append(f"  -pin_names [get_ports {{{ports}}}]")
    lines += [
        "",
        "# Every signal pin is fixed in the order of the released pin map, so the",
        "# IO placer has nothing left to move.",
    ]
    for name, layer, (x, y), (width, height) in places:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-pin_size {{{width:g} {height:g}}}")
    return "\n".join(lines) + "\n"


def region_script(boxes):
    lines = ["# placement regions by name: x0 y0 x1 y1", "set region_boxes [dict create \\"]
    for name, (x0, y0, x1, y1) in boxes.items():
        lines.append(f"  {name} {{{x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f}}} \\")
    lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="frozen die outline in um; without it the netlist sizes the die")
    parser.add_argument("--utilisation", type=float, default=UTILISATION,
                        help="cells, taps and memories over the core, for the netlist's size")
    parser.add_argument("--aspect", type=float, default=ASPECT, help="core width over height")
    parser.add_argument("--netlist", required=True, help="synthesised netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pin-map", required=True, help="signal pin order (flow/pin_map.txt)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    for name in (RAM64, RAM128, TAP_CELL):
        if name not in sizes:
            sys.exit(f"floorplan: no LEF size for {name}")
    cells, cell_area, macro_area = netlist_area(args.netlist, sizes)
    if cells == 0:
        sys.exit(f"floorplan: no cells found in {args.netlist}")
    tap_area = sizes[TAP_CELL][0] * sizes[TAP_CELL][1]

    if args.die:
        core = (round(args.die[0] - 2 * CORE_MARGIN, 4), round(args.die[1] - 2 * CORE_MARGIN, 4))
    else:
        core = size_core(cell_area, macro_area, tap_area, args.utilisation, args.aspect)
    width, height = core
    pair = plan(core, sizes)
    taps = width * height / CORE_PER_TAP * tap_area
    utilisation = (cell_area + taps + macro_area) / (width * height)
    slots = macro_slots(width, height, pair, sizes)
    boxes = region_boxes(slots, sizes)
    die = (width + 2 * CORE_MARGIN, height + 2 * CORE_MARGIN)
    ranges = pin_ranges(width, height, slots, sizes)
    places = pin_places(read_pin_map(args.pin_map), ranges, die)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA  = 0 0 {die[0]:.3f} {die[1]:.3f}\n"
        f"export CORE_AREA = {CORE_MARGIN} {CORE_MARGIN} {width + CORE_MARGIN:.3f} {height + CORE_MARGIN:.3f}\n"
        f"export MACRO_ROWS_HALO_X = {HALO}\n"
        f"export MACRO_ROWS_HALO_Y = {HALO}\n")
    (out / "macros.tcl").write_text(macro_script(slots, sizes, width, height, screen_box(boxes)))
    (out / "regions.tcl").write_text(region_script(boxes))
    (out / "taps.tcl").write_text(tap_script(edge_strips(slots, sizes, width, height)))
    (out / "pdn.tcl").write_text(pdn_script())
    (out / "pins.tcl").write_text(pin_script(ranges, places))
    (out / "floorplan.txt").write_text(
        f"cells {cells}\ncell_area_um2 {cell_area:.1f}\ntap_area_um2 {taps:.1f}\nmacro_area_um2 {macro_area:.1f}\n"
        f"die_width_um {die[0]:.3f}\ndie_height_um {die[1]:.3f}\ndie_area_um2 {die[0] * die[1]:.1f}\n"
        f"core_width_um {width:.3f}\ncore_height_um {height:.3f}\nutilisation {utilisation:.4f}\n"
        f"halo_um {HALO}\n")
    print(f"floorplan: die {die[0]:.3f} x {die[1]:.3f} um ({die[0] * die[1]:.0f} um2), core {width:.3f} x {height:.3f} um, "
          f"{cells} cells, {cell_area:.0f} um2, {100 * utilisation:.1f}% utilisation")


if __name__ == "__main__":
    main()
