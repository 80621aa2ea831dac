#!/usr/bin/env python3
# ============================================================================
# gen_term_table.py   Lane term table generator
# ============================================================================

"""Schedules the products of one slot onto the lanes and writes
rtl/bas_term_table.sv. Run from the repository root or give the output path."""

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ============================================================================
# Sizes and latencies from the package
# ============================================================================


def package_ints(path):
    """Integer localparams of the package, with expressions over earlier ones."""
    values = {}
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*([\w\s+*/()-]+);")
    for line in path.read_text().splitlines():
        match = pattern.search(line)
        if match:
            expression = re.sub(r"\b([A-Z_][A-Z0-9_]*)\b", lambda m: str(values[m.group(1)]), match.group(2))
            values[match.group(1)] = int(eval(expression.replace("/", "//"), {"__builtins__": {}}))
    return values


PKG = package_ints(ROOT / "rtl" / "bas_pkg.sv")
LANES = PKG["LANES"]
SLOT = 768 // LANES
MUL_LATENCY = PKG["BF16_MUL_LATENCY"]
ADD_LATENCY = PKG["FP32_ADD_LATENCY"]
RCP_LATENCY = PKG["RCP_LATENCY"]
LANE_LATENCY = PKG["LANE_LATENCY"]
SPACING = PKG["LANE_SPACING"]

# The table register of bas_lane_sched precedes the lane inputs
COMPLETE = 1 + LANE_LATENCY

# Schur unit: word register visible 5 cycles after the read at cycle 0,
# then damping add, reciprocal and the rounding register
WORD_READY = 5
RB_READY = WORD_READY + ADD_LATENCY + RCP_LATENCY + 1 + 2

# Products that read the ingress buffer stop one cycle before the slot end,
# because grp_take frees it at the last cycle.
GROUP_LAST_ISSUE = SLOT - 2

# Words that may wait in the lane hold registers at one time
HOLD_TAGS = 4

# The lane keeps no open sum aside: each product after the first of a sum
# must meet the previous one as it leaves the adder.
assert SPACING == ADD_LATENCY, "lane spacing differs from the adder latency"

# ============================================================================
# Operand sources
# ============================================================================

ROWS = ((0, 0), (0, 1), (1, 0), (1, 1))


def row_index(o, k):
    return 2 * o + k


SRC_A = 0           # weighted rows a_ok[i], 52
SRC_J = 52          # Jacobian rows J_ok[i] (i = 12 depth), 52
SRC_W = 104         # weights w_ok, 4
SRC_R = 108         # residuals r_ok, 4
SRC_NF = 112        # negated scaled cross terms -F[q], 18
SRC_E = 130         # cross terms E[q] of the folded pixel, 18
SRC_NRB = 148       # -round_bf16(1/Cd)
SRC_WB = 149        # round_bf16(W)
SOURCES = 150

GROUP_SOURCES = set(range(SRC_J, SRC_R + 4))


def src_a(o, k, i):
    return SRC_A + 13 * row_index(o, k) + i


def src_j(o, k, i):
    return SRC_J + 13 * row_index(o, k) + i


def source_name(s):
    if s < SRC_J:
        r, i = divmod(s - SRC_A, 13)
        return f"a{r >> 1}{r & 1}[{i}]"
    if s < SRC_W:
        r, i = divmod(s - SRC_J, 13)
        return f"J{r >> 1}{r & 1}[{i}]"
    if s < SRC_R:
        r = s - SRC_W
        return f"w{r >> 1}{r & 1}"
    if s < SRC_NF:
        r = s - SRC_R
        return f"r{r >> 1}{r & 1}"
    if s < SRC_E:
        return f"-F[{s - SRC_NF}]"
    if s < SRC_NRB:
        return f"E[{s - SRC_E}]"
    return "-rb" if s == SRC_NRB else "Wb"


# ============================================================================
# Destinations, pairs and orientation codes (mirrored in bas_lane_sched)
# ============================================================================

KIND_NONE, KIND_AROW, KIND_SCALED, KIND_CROSS, KIND_HESS, KIND_GRAD, KIND_RMW, KIND_HOLD = range(8)

SWAP_NONE, SWAP_BLOCK_ST1, SWAP_BLOCK_ST2, SWAP_FOLD_ST1, SWAP_FOLD_ST2, SWAP_FOLD_T1T2 = range(6)

PAIR_SS, PAIR_T1T1, PAIR_T2T2, PAIR_ST1, PAIR_ST2, PAIR_T1T2, PAIR_GS, PAIR_GT1, PAIR_GT2 = range(9)
PAIR_NAMES = ["SS", "T1T1", "T2T2", "ST1", "ST2", "T1T2", "GS", "GT1", "GT2"]

# Pose slot: (cross-term offset q, observations that see it, Jacobian offset)
SLOT_S, SLOT_T1, SLOT_T2 = range(3)
SLOT_CROSS = {SLOT_S: 0, SLOT_T1: 6, SLOT_T2: 12}
SLOT_OBS = {SLOT_S: (0, 1), SLOT_T1: (0,), SLOT_T2: (1,)}
SLOT_POSITION = {SLOT_S: 0, SLOT_T1: 6, SLOT_T2: 6}

DIAG_PAIRS = {PAIR_SS: SLOT_S, PAIR_T1T1: SLOT_T1, PAIR_T2T2: SLOT_T2}
CROSS_PAIRS = {PAIR_ST1: (SLOT_S, SLOT_T1), PAIR_ST2: (SLOT_S, SLOT_T2), PAIR_T1T2: (SLOT_T1, SLOT_T2)}
GRAD_PAIRS = {PAIR_GS: SLOT_S, PAIR_GT1: SLOT_T1, PAIR_GT2: SLOT_T2}
BLOCK_SWAP = {PAIR_ST1: SWAP_BLOCK_ST1, PAIR_ST2: SWAP_BLOCK_ST2}
FOLD_SWAP = {PAIR_ST1: SWAP_FOLD_ST1, PAIR_ST2: SWAP_FOLD_ST2, PAIR_T1T2: SWAP_FOLD_T1T2}


def diag_entries():
    return [(u, v) for u in range(6) for v in range(u, 6)]


def cross_entries():
    return [(u, v) for u in range(6) for v in range(6)]


# ============================================================================
# Tasks
# ============================================================================

class Sum:
    """One lane sum: products [(normal a, normal b, swapped a, swapped b)]."""

    def __init__(self, products, swap, kind, index, preferred, category):
        self.products = products
        self.swap = swap
        self.kind = kind
        self.index = index
        self.preferred = preferred
        self.category = category
        self.lane = None
        self.start = None
        self.tag = 0

    def last(self):
        return self.start + SPACING * (len(self.products) - 1)


class Word:
    def __init__(self, pair, offset, fold, sums):
        self.pair = pair
        self.offset = offset
        self.fold = fold
        self.sums = sums


def plain(a, b):
    return (a, b, a, b)


def weighted_row_sums():
    sums = []
    for i in list(range(12)) + [12]:
        for o, k in ROWS:
            sums.append(Sum([plain(SRC_W + row_index(o, k), src_j(o, k, i))], SWAP_NONE,
                            KIND_AROW, 13 * row_index(o, k) + i, i % 6, "weighted rows"))
    return sums


def depth_sums():
    sums = []
    for u in range(6):
        sums.append(Sum([plain(src_a(o, k, u), src_j(o, k, 12)) for o, k in ROWS],
                        SWAP_NONE, KIND_CROSS, u, u, "depth terms"))
    for o in range(2):
        for u in range(6):
            sums.append(Sum([plain(src_a(o, k, 6 + u), src_j(o, k, 12)) for k in range(2)],
                            SWAP_NONE, KIND_CROSS, 6 + 6 * o + u, u, "depth terms"))
    sums.append(Sum([plain(src_a(o, k, 12), src_j(o, k, 12)) for o, k in ROWS],
                    SWAP_NONE, KIND_HESS, 0, None, "depth terms"))
    sums.append(Sum([plain(src_a(o, k, 12), SRC_R + row_index(o, k)) for o, k in ROWS],
                    SWAP_NONE, KIND_GRAD, 0, None, "depth terms"))
    return sums


def pack_words(pair, fold, entries):
    """Group (index, Sum) entries into RMW words of four."""
    words = {}
    for index, s in entries:
        s.kind = KIND_RMW
        s.index = index % 4
        words.setdefault(index // 4, []).append(s)
    return [Word(pair, offset, fold, sums) for offset, sums in sorted(words.items())]


def block_words():
    words = []
    for pair, slot in DIAG_PAIRS.items():
        p = SLOT_POSITION[slot]
        entries = []
        for u, v in diag_entries():
            products = [plain(src_a(o, k, p + u), src_j(o, k, p + v))
                        for o in SLOT_OBS[slot] for k in range(2)]
            entries.append((u * (11 - u) // 2 + v, Sum(products, SWAP_NONE, 0, 0, v, "block terms")))
        words += pack_words(pair, False, entries)
    for pair in (PAIR_ST1, PAIR_ST2):
        o = 0 if pair == PAIR_ST1 else 1
        entries = []
        for u, v in cross_entries():
            products = [(src_a(o, k, u), src_j(o, k, 6 + v), src_a(o, k, 6 + u), src_j(o, k, v))
                        for k in range(2)]
            entries.append((6 * u + v, Sum(products, BLOCK_SWAP[pair], 0, 0, v, "block terms")))
        words += pack_words(pair, False, entries)
    for pair, slot in GRAD_PAIRS.items():
        p = SLOT_POSITION[slot]
        entries = []
        for u in range(6):
            products = [plain(src_a(o, k, p + u), SRC_R + row_index(o, k))
                        for o in SLOT_OBS[slot] for k in range(2)]
            entries.append((u, Sum(products, SWAP_NONE, 0, 0, u, "block terms")))
        words += pack_words(pair, False, entries)
    return words


def scaled_sums():
    return [Sum([plain(SRC_E + q, SRC_NRB)], SWAP_NONE, KIND_SCALED, q, q % 6, "scaled cross terms")
            for q in range(18)]


def fold_words():
    words = []
    for pair, slot in DIAG_PAIRS.items():
        q = SLOT_CROSS[slot]
        entries = [(u * (11 - u) // 2 + v, Sum([plain(SRC_NF + q + u, SRC_E + q + v)], SWAP_NONE, 0, 0, v,
                                                "fold terms"))
                   for u, v in diag_entries()]
        words += pack_words(pair, True, entries)
    for pair, (low, high) in CROSS_PAIRS.items():
        ql, qh = SLOT_CROSS[low], SLOT_CROSS[high]
        entries = [(6 * u + v, Sum([(SRC_NF + ql + u, SRC_E + qh + v, SRC_NF + qh + u, SRC_E + ql + v)],
                                   FOLD_SWAP[pair], 0, 0, v, "fold terms"))
                   for u, v in cross_entries()]
        words += pack_words(pair, True, entries)
    for pair, slot in GRAD_PAIRS.items():
        q = SLOT_CROSS[slot]
        entries = [(u, Sum([plain(SRC_NF + q + u, SRC_WB)], SWAP_NONE, 0, 0, u, "fold terms"))
                   for u in range(6)]
        words += pack_words(pair, True, entries)
    return words


# ============================================================================
# Scheduler
# ============================================================================

class Table:
    def __init__(self):
        self.busy = [[None] * LANES for _ in range(SLOT)]
        self.completions = set()
        self.rb_ready = SLOT
        self.lane_holds = [[] for _ in range(LANES)]
        self.tag_windows = [[] for _ in range(HOLD_TAGS)]
        self.ready = {}

    def source_ready(self, source):
        if SRC_A <= source < SRC_J:
            return self.ready.get(("a", source - SRC_A))
        if SRC_NF <= source < SRC_E:
            return 0
        if SRC_E <= source < SRC_NRB or source == SRC_WB:
            return 0
        if source == SRC_NRB:
            return self.rb_ready
        return 0

    def product_ok(self, product, cycle):
        if cycle >= SLOT:
            return False
        for source in product:
            ready = self.source_ready(source)
            if ready is None or cycle < ready:
                return False
            if source in GROUP_SOURCES and cycle > GROUP_LAST_ISSUE:
                return False
        return True

    def lane_free(self, s, lane, start):
        return all(self.busy[start + SPACING * j][lane] is None for j in range(len(s.products)))

    def fits(self, s, start):
        return all(self.product_ok(p, start + SPACING * j) for j, p in enumerate(s.products))

    def choose_lanes(self, sums, start):
        taken = set()
        choice = []
        for s in sums:
            order = list(range(LANES))
            if s.preferred is not None:
                order.remove(s.preferred)
                order.insert(0, s.preferred)
            lane = next((l for l in order if l not in taken and self.lane_free(s, l, start)), None)
            if lane is None:
                return None
            taken.add(lane)
            choice.append(lane)
        return choice

    def place(self, sums, start, lanes):
        for s, lane in zip(sums, lanes):
            s.lane = lane
            s.start = start
            for j in range(len(s.products)):
                self.busy[start + SPACING * j][lane] = (s, j)
            if s.kind == KIND_AROW:
                self.ready[("a", s.index)] = s.last() + COMPLETE

    def schedule(self, sums, earliest, latest_completion=SLOT - 1):
        length = len(sums[0].products)
        for start in range(earliest, SLOT - SPACING * (length - 1)):
            completion = start + SPACING * (length - 1)
            if completion > latest_completion:
                break
            if not all(self.fits(s, start) for s in sums):
                continue
            lanes = self.choose_lanes(sums, start)
            if lanes is None:
                continue
            self.place(sums, start, lanes)
            return completion
        raise SystemExit(f"term table does not fit: {sums[0].category}")

    def earliest_entry(self, s, start):
        """First start >= start with a free lane, as (start, lane)."""
        for begin in range(start, SLOT - SPACING * (len(s.products) - 1)):
            if not self.fits(s, begin):
                continue
            lanes = self.choose_lanes([s], begin)
            if lanes is not None:
                return begin, lanes[0]
        return None

    def schedule_word(self, word, earliest, after=-1):
        """Entries run independently; those finishing before the last one wait
        in the hold register of their lane until the word is released."""
        length = len(word.sums[0].products)
        span = SPACING * (length - 1)
        for start in range(earliest, SLOT - span):
            placed = []
            for s in word.sums:
                spot = self.earliest_entry(s, start)
                if spot is None:
                    break
                placed.append(spot)
                self.place([s], spot[0], [spot[1]])
            ok = len(placed) == len(word.sums)
            if ok:
                done = [b + span for b, _ in placed]
                final = max(done)
                holds = [(lane, d) for (b, lane), d in zip(placed, done) if d < final]
                held_lanes = [lane for lane, _ in holds]
                tag = None
                ok = final > after and final not in self.completions and len(held_lanes) == len(set(held_lanes))
                ok = ok and all(final < w[0] or d > w[1] for lane, d in holds for w in self.lane_holds[lane])
                if ok and holds:
                    window = (min(d for _, d in holds), final)
                    tag = next((t for t in range(HOLD_TAGS)
                                if all(window[1] < w[0] or window[0] > w[1] for w in self.tag_windows[t])), None)
                    ok = tag is not None
            if ok:
                self.completions.add(final)
                if holds:
                    self.tag_windows[tag].append(window)
                    for lane, d in holds:
                        self.lane_holds[lane].append((d, final))
                word.final = final
                word.tag = tag
                for s, d in zip(word.sums, done):
                    s.kind = KIND_RMW if d == final else KIND_HOLD
                    s.tag = tag if tag is not None else 0
                return final
            for s, spot in zip(word.sums, placed):
                self.unplace(s)
        raise SystemExit(f"term table does not fit: {word.sums[0].category}")

    def unplace(self, s):
        for j in range(len(s.products)):
            self.busy[s.start + SPACING * j][s.lane] = None
        s.lane = None
        s.start = None


def build():
    """Folds of the group before last open the slot, while the weighted rows
    of the new group are formed. The Schur read of the previous group follows
    the last fold product, and its scaled cross terms end the slot."""
    table = Table()
    rows = weighted_row_sums()
    depth = depth_sums()
    blocks = block_words()
    scaled = scaled_sums()
    folds = fold_words()

    last_fold = -1
    for word in folds:
        last_fold = max(last_fold, table.schedule_word(word, 0))

    for s in rows:
        table.schedule([s], 0)

    for s in depth:
        table.schedule([s], 0, latest_completion=SLOT - 1 - COMPLETE - 2)

    for word in blocks:
        table.schedule_word(word, 0, after=last_fold)

    read_cycle = last_fold + 1
    table.rb_ready = read_cycle + WORD_READY + ADD_LATENCY + RCP_LATENCY + 1 + 2
    for s in scaled:
        table.schedule([s], 0, latest_completion=SLOT - COMPLETE)

    write_cycle = max(s.last() for s in depth) + COMPLETE + 1
    return table, rows, depth, blocks, scaled, folds, read_cycle, write_cycle


# ============================================================================
# Checks and occupancy
# ============================================================================

def check(table, blocks, folds, read_cycle, write_cycle):
    fold_done = max(w.final for w in folds)
    block_first = min(w.final for w in blocks)
    assert fold_done < block_first, "block word before a fold word"
    finals = [w.final for w in blocks + folds]
    assert len(finals) == len(set(finals)), "two words finish in one cycle"
    for w in blocks + folds:
        assert w.final == max(s.last() for s in w.sums)
        held = [s.lane for s in w.sums if s.last() < w.final]
        assert len(held) == len(set(held))
    assert max(s.start for w in folds for s in w.sums) < read_cycle
    assert write_cycle < SLOT - 1 and write_cycle != read_cycle
    for cycle in range(SLOT):
        for lane in range(LANES):
            entry = table.busy[cycle][lane]
            if entry:
                s, j = entry
                assert table.product_ok(s.products[j], cycle)
                assert cycle == s.start + SPACING * j


def occupancy(table, groups, read_cycle, write_cycle):
    print(f"term table: {LANES} lanes x {SLOT} cycles, spacing {SPACING}, "
          f"issue to result {COMPLETE} cycles")
    print(f"  pixel word read at cycle {read_cycle}, 1/Cd usable from cycle {table.rb_ready}")
    total = 0
    for name, count in groups:
        print(f"  {name:20s} {count:4d} products")
        total += count
    used = sum(1 for row in table.busy for entry in row if entry)
    assert used == total
    print(f"  {'total':20s} {total:4d} of {LANES * SLOT} ({100.0 * total / (LANES * SLOT):.1f} %)")
    for lane in range(LANES):
        busy = sum(1 for row in table.busy if row[lane])
        print(f"  lane {lane} busy {busy:3d} cycles")
    print(f"  pixel word written at cycle {write_cycle}")
    line = ""
    for cycle in range(SLOT):
        line += str(sum(1 for entry in table.busy[cycle] if entry))
        if cycle % 64 == 63:
            print(f"  cycles {cycle - 63:3d}-{cycle:3d} lanes busy: {line}")
            line = ""


# ============================================================================
# SystemVerilog output
# ============================================================================

def local_maps(table):
    """Per lane, the (normal, swapped) source pairs of each operand side."""
    maps = {"a": [[] for _ in range(LANES)], "b": [[] for _ in range(LANES)]}
    select = {}
    for cycle in range(SLOT):
        for lane in range(LANES):
            entry = table.busy[cycle][lane]
            if not entry:
                continue
            s, j = entry
            na, nb, sa, sb = s.products[j]
            for side, pair in (("a", (na, sa)), ("b", (nb, sb))):
                if pair not in maps[side][lane]:
                    maps[side][lane].append(pair)
                select[(cycle, lane, side)] = maps[side][lane].index(pair)
    return maps, select


def bits(value):
    return max(1, (value - 1).bit_length())


def sv_array(name, width, lanes_lists, fill, pad):
    lines = [f"  localparam logic [SOURCE_BITS-1:0] {name} [LANES][{pad}] = '{{"]
    for lane, values in enumerate(lanes_lists):
        values = values + [fill] * (pad - len(values))
        body = ", ".join(f"{width}'d{v}" for v in values)
        tail = "," if lane < len(lanes_lists) - 1 else ""
        lines.append(f"    '{{{body}}}{tail}")
    lines.append("  };")
    return lines


def writers(table, kind, count):
    masks = [0] * count
    for row in table.busy:
        for lane, entry in enumerate(row):
            if entry and entry[0].kind == kind:
                masks[entry[0].index] |= 1 << lane
    return masks


def emit(table, read_cycle, write_cycle, path):
    maps, select = local_maps(table)
    a_size = max(len(m) for m in maps["a"])
    b_size = max(len(m) for m in maps["b"])
    sel_bits = max(bits(a_size), bits(b_size))
    source_bits = bits(SOURCES)

    lane_bits = 1 + 1 + 1 + 3 + sel_bits + sel_bits + 3 + 6
    word_bits = 1 + 1 + 1 + 2 + 4 + 4

    def lane_field(cycle, lane):
        entry = table.busy[cycle][lane]
        if not entry:
            return 0
        s, j = entry
        value = 1
        value = (value << 1) | int(j == 0)
        value = (value << 1) | int(j == len(s.products) - 1)
        value = (value << 3) | s.swap
        value = (value << sel_bits) | select[(cycle, lane, "a")]
        value = (value << sel_bits) | select[(cycle, lane, "b")]
        last = j == len(s.products) - 1
        value = (value << 3) | (s.kind if last else KIND_NONE)
        index = s.index
        if s.kind in (KIND_RMW, KIND_HOLD):
            index = (s.tag << 2) | s.index
        value = (value << 6) | (index if last else 0)
        return value

    words_by_cycle = {}
    for w in BLOCKS + FOLDS:
        words_by_cycle[w.final] = w

    lines = [
        "// Generated by scripts/gen_term_table.py; do not edit by hand.",
        "// ============================================================================",
        "// bas_term_table.sv   Lane term table of one slot",
        "// ============================================================================",
        "",
        "package bas_term_table;",
        "",
        "  import bas_pkg::*;",
        "",
        "  // ==========================================================================",
        "  // Sizes",
        "  // ==========================================================================",
        "",
        f"  localparam int TERM_SOURCES   = {SOURCES};",
        f"  localparam int SOURCE_BITS    = {source_bits};",
        f"  localparam int A_MAP_SIZE     = {a_size};",
        f"  localparam int B_MAP_SIZE     = {b_size};",
        f"  localparam int SELECT_BITS    = {sel_bits};",
        f"  localparam int READ_CYCLE     = {read_cycle};",
        f"  localparam int WRITE_CYCLE    = {write_cycle};",
        f"  localparam int FOLD_END_CYCLE = {max(s.start for w in FOLDS for s in w.sums)};",
        "",
        "  // ==========================================================================",
        "  // Operand sources",
        "  // ==========================================================================",
        "",
        f"  localparam int SRC_A   = {SRC_A};",
        f"  localparam int SRC_J   = {SRC_J};",
        f"  localparam int SRC_W   = {SRC_W};",
        f"  localparam int SRC_R   = {SRC_R};",
        f"  localparam int SRC_NF  = {SRC_NF};",
        f"  localparam int SRC_E   = {SRC_E};",
        f"  localparam int SRC_NRB = {SRC_NRB};",
        f"  localparam int SRC_WB  = {SRC_WB};",
        "",
        "  // ==========================================================================",
        "  // Destinations, pairs and orientation selects",
        "  // ==========================================================================",
        "",
        "  localparam logic [2:0] KIND_AROW   = 3'd1;",
        "  localparam logic [2:0] KIND_SCALED = 3'd2;",
        "  localparam logic [2:0] KIND_CROSS  = 3'd3;",
        "  localparam logic [2:0] KIND_HESS   = 3'd4;",
        "  localparam logic [2:0] KIND_GRAD   = 3'd5;",
        "  localparam logic [2:0] KIND_RMW    = 3'd6;",
        "  localparam logic [2:0] KIND_HOLD   = 3'd7;",
        "",
        "  localparam logic [2:0] SWAP_BLOCK_ST1  = 3'd1;",
        "  localparam logic [2:0] SWAP_BLOCK_ST2  = 3'd2;",
        "  localparam logic [2:0] SWAP_FOLD_ST1   = 3'd3;",
        "  localparam logic [2:0] SWAP_FOLD_ST2   = 3'd4;",
        "  localparam logic [2:0] SWAP_FOLD_T1T2  = 3'd5;",
        "",
    ]
    for n, name in enumerate(PAIR_NAMES):
        lines.append(f"  localparam logic [3:0] PAIR_{name:5s} = 4'd{n};")
    lines += [
        "",
        "  typedef struct packed {",
        "    logic                   issue;",
        "    logic                   first;",
        "    logic                   last;",
        "    logic [2:0]             swap;",
        "    logic [SELECT_BITS-1:0] a_sel;",
        "    logic [SELECT_BITS-1:0] b_sel;",
        "    logic [2:0]             kind;",
        "    logic [5:0]             index;",
        "  } lane_term_t;",
        "",
        "  typedef struct packed {",
        "    logic                    word_valid;",
        "    logic                    word_fold;",
        "    logic                    word_release;",
        "    logic [1:0]              word_tag;",
        "    logic [3:0]              word_pair;",
        "    logic [3:0]              word_offset;",
        "    lane_term_t [LANES-1:0]  lane;",
        "  } term_row_t;",
        "",
        "  // ==========================================================================",
        "  // Lane operand maps (select -> source, normal and swapped orientation)",
        "  // ==========================================================================",
        "",
    ]
    lines += sv_array("A_NORMAL", source_bits, [[p[0] for p in m] for m in maps["a"]], 0, a_size)
    lines += sv_array("A_SWAPPED", source_bits, [[p[1] for p in m] for m in maps["a"]], 0, a_size)
    lines += sv_array("B_NORMAL", source_bits, [[p[0] for p in m] for m in maps["b"]], 0, b_size)
    lines += sv_array("B_SWAPPED", source_bits, [[p[1] for p in m] for m in maps["b"]], 0, b_size)
    lines += ["", "  // Lanes that may write each file entry"]
    for name, kind, count in (("AROW_WRITERS", KIND_AROW, 52), ("SCALED_WRITERS", KIND_SCALED, 18),
                              ("CROSS_WRITERS", KIND_CROSS, 18), ("HESS_WRITERS", KIND_HESS, 1),
                              ("GRAD_WRITERS", KIND_GRAD, 1)):
        masks = writers(table, kind, count)
        body = ", ".join(f"{LANES}'b{m:0{LANES}b}" for m in masks)
        lines.append(f"  localparam logic [LANES-1:0] {name} [{count}] = '{{{body}}};")
    lines += [
        "",
        "  // ==========================================================================",
        "  // Table",
        "  // ==========================================================================",
        "",
        "  function automatic term_row_t term_row(input logic [6:0] cycle);",
        "    term_row_t row;",
        "    case (cycle)",
    ]
    width = word_bits + LANES * lane_bits
    for cycle in range(SLOT):
        value = 0
        word = words_by_cycle.get(cycle)
        if word:
            release = any(x.kind == KIND_HOLD for x in word.sums)
            value = ((1 << 12) | (int(word.fold) << 11) | (int(release) << 10) | ((word.tag or 0) << 8)
                     | (word.pair << 4) | word.offset)
        for lane in reversed(range(LANES)):
            value = (value << lane_bits) | lane_field(cycle, lane)
        lines.append(f"      7'd{cycle:<3d}: row = {width}'h{value:0{(width + 3) // 4}x};")
    lines += [
        f"      default: row = '0;",
        "    endcase",
        "    return row;",
        "  endfunction",
        "",
        "endpackage",
    ]
    path.write_text("\n".join(lines) + "\n")
    return maps


# ============================================================================
# Main
# ============================================================================

if __name__ == "__main__":
    TABLE, ROWS_SUMS, DEPTH, BLOCKS, SCALED, FOLDS, READ, WRITE = build()
    check(TABLE, BLOCKS, FOLDS, READ, WRITE)
    occupancy(TABLE, [
        ("weighted rows", len(ROWS_SUMS)),
        ("depth terms", sum(len(s.products) for s in DEPTH)),
        ("block terms", sum(len(s.products) for w in BLOCKS for s in w.sums)),
        ("scaled cross terms", len(SCALED)),
        ("fold terms", sum(len(s.products) for w in FOLDS for s in w.sums)),
    ], READ, WRITE)
    out = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "rtl" / "bas_term_table.sv"
    MAPS = emit(TABLE, READ, WRITE, out)
    held = sum(1 for w in BLOCKS + FOLDS for s in w.sums if s.kind == KIND_HOLD)
    print(f"  fold words {len(FOLDS)} finish in cycles {min(w.final for w in FOLDS)}-"
          f"{max(w.final for w in FOLDS)}, block words {len(BLOCKS)} in cycles "
          f"{min(w.final for w in BLOCKS)}-{max(w.final for w in BLOCKS)}, {held} entries held")
    print("  operand map entries per lane (a/b): " +
          ", ".join(f"{len(MAPS['a'][l])}/{len(MAPS['b'][l])}" for l in range(LANES)))
    print(f"wrote {out}")
