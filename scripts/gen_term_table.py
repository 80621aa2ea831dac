#!/usr/bin/env python3
# ============================================================================
# gen_term_table.py   Lane term table generator
# ============================================================================

"""Schedules the products of one slot onto the lanes and writes
rtl/bas_term_table.sv. Run from the repository root or give the output path."""

import itertools
import random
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

# Pose accumulator: a read waits for the write to its macro of the word
# issued this many cycles before it (the sum is ready an add after the
# stored word, which is registered three cycles after the read, and the
# write goes out at an odd distance).
SUM_STAGE = 3 + ADD_LATENCY
WRITE_DISTANCE = SUM_STAGE + 1 - SUM_STAGE % 2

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
    """One lane sum: products [(normal a, normal b, swapped a, swapped b)].
    Row and column are the entry indices u and v (0 to 5) that the lane
    groups follow, or None where the sum has none. A sum that lacks one of
    them goes to the lanes of its home (see Groups)."""

    def __init__(self, products, swap, kind, index, row, column, home, category):
        self.products = products
        self.swap = swap
        self.kind = kind
        self.index = index
        self.row = row
        self.column = column
        self.home = home
        self.category = category
        self.lanes = list(range(LANES))
        self.lane = None
        self.start = None
        self.tag = 0

    def last(self):
        return self.start + SPACING * (len(self.products) - 1)

    def sources(self, side):
        """Sources of one operand side in either orientation."""
        if side == "a":
            return {p[0] for p in self.products} | {p[2] for p in self.products}
        return {p[1] for p in self.products} | {p[3] for p in self.products}


class Word:
    def __init__(self, pair, offset, fold, sums):
        self.pair = pair
        self.offset = offset
        self.fold = fold
        self.sums = sums
        self.final = None
        self.tag = None


def plain(a, b):
    return (a, b, a, b)


def weighted_row_sums():
    sums = []
    for i in list(range(12)) + [12]:
        for o, k in ROWS:
            column, home = (i % 6, "rows") if i < 12 else (None, "extra")
            sums.append(Sum([plain(SRC_W + row_index(o, k), src_j(o, k, i))], SWAP_NONE,
                            KIND_AROW, 13 * row_index(o, k) + i, None, column, home, "weighted rows"))
    return sums


def depth_sums():
    sums = []
    for u in range(6):
        sums.append(Sum([plain(src_a(o, k, u), src_j(o, k, 12)) for o, k in ROWS],
                        SWAP_NONE, KIND_CROSS, u, u, None, "depth", "depth terms"))
    for o in range(2):
        for u in range(6):
            sums.append(Sum([plain(src_a(o, k, 6 + u), src_j(o, k, 12)) for k in range(2)],
                            SWAP_NONE, KIND_CROSS, 6 + 6 * o + u, u, None, "depth", "depth terms"))
    sums.append(Sum([plain(src_a(o, k, 12), src_j(o, k, 12)) for o, k in ROWS],
                    SWAP_NONE, KIND_HESS, 0, None, None, "extra", "depth terms"))
    sums.append(Sum([plain(src_a(o, k, 12), SRC_R + row_index(o, k)) for o, k in ROWS],
                    SWAP_NONE, KIND_GRAD, 0, None, None, "extra", "depth terms"))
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
            entries.append((u * (11 - u) // 2 + v,
                            Sum(products, SWAP_NONE, 0, 0, u, v, None, "block terms")))
        words += pack_words(pair, False, entries)
    for pair in (PAIR_ST1, PAIR_ST2):
        o = 0 if pair == PAIR_ST1 else 1
        entries = []
        for u, v in cross_entries():
            products = [(src_a(o, k, u), src_j(o, k, 6 + v), src_a(o, k, 6 + u), src_j(o, k, v))
                        for k in range(2)]
            entries.append((6 * u + v, Sum(products, BLOCK_SWAP[pair], 0, 0, u, v, None, "block terms")))
        words += pack_words(pair, False, entries)
    for pair, slot in GRAD_PAIRS.items():
        p = SLOT_POSITION[slot]
        entries = []
        for u in range(6):
            products = [plain(src_a(o, k, p + u), SRC_R + row_index(o, k))
                        for o in SLOT_OBS[slot] for k in range(2)]
            entries.append((u, Sum(products, SWAP_NONE, 0, 0, u, None, "grads", "block terms")))
        words += pack_words(pair, False, entries)
    return words


def scaled_sums():
    """-rb takes the a side, so that E[q] is read on the b side, where the
    lanes of its column read it for the fold. The product of two BF16 values
    does not depend on the order of its operands."""
    return [Sum([plain(SRC_NRB, SRC_E + q)], SWAP_NONE, KIND_SCALED, q, None, q % 6, None, "scaled cross terms")
            for q in range(18)]


DIAG_WORDS = (len(diag_entries()) + 3) // 4


def fold_words():
    words = []
    for pair, slot in DIAG_PAIRS.items():
        q = SLOT_CROSS[slot]
        entries = [(u * (11 - u) // 2 + v,
                    Sum([plain(SRC_NF + q + u, SRC_E + q + v)], SWAP_NONE, 0, 0, u, v, None, "fold terms"))
                   for u, v in diag_entries()]
        words += pack_words(pair, True, entries)
    for pair, (low, high) in CROSS_PAIRS.items():
        ql, qh = SLOT_CROSS[low], SLOT_CROSS[high]
        entries = [(6 * u + v, Sum([(SRC_NF + ql + u, SRC_E + qh + v, SRC_NF + qh + u, SRC_E + ql + v)],
                                   FOLD_SWAP[pair], 0, 0, u, v, None, "fold terms"))
                   for u, v in cross_entries()]
        words += pack_words(pair, True, entries)
    for pair, slot in GRAD_PAIRS.items():
        q = SLOT_CROSS[slot]
        entries = [(u, Sum([plain(SRC_NF + q + u, SRC_WB)], SWAP_NONE, 0, 0, u, None, "fold grads",
                            "fold terms"))
                   for u in range(6)]
        words += pack_words(pair, True, entries)
    return words


def all_tasks():
    rows = weighted_row_sums()
    depth = depth_sums()
    blocks = block_words()
    scaled = scaled_sums()
    folds = fold_words()
    sums = rows + depth + scaled + [s for w in blocks + folds for s in w.sums]
    return rows, depth, blocks, scaled, folds, sums


# ============================================================================
# Lane groups
# ============================================================================

# Lane r * (column groups) + c takes the entries (u, v) of row group r and
# column group c, so it reads the a and -F values of its rows u and the J
# and E values of its columns v only. A sum that lacks a row or a column
# may take any lane of the other, and goes first to the lane of its home,
# so that the weights, depth Jacobians, Wb and the depth row a[12] are read
# by few lanes. The order of the products of every sum is fixed by its
# definition; only the lane and the issue cycle are chosen.

# Row and column groups of each shape whose homes are tried
SHAPE_TRIALS = 3

# Products that one lane may take before the first block word (the fold
# terms, the weighted rows and the depth terms), and after it
EARLY = ("fold terms", "weighted rows", "depth terms")
EARLY_LIMIT = 60
LATE_LIMIT = 68

# Homes that are chosen
HOME_NAMES = ("fold grads", "depth", "rows")


def partitions(items, count):
    """Partitions of items into count groups of equal size, in a fixed order."""
    items = list(items)
    size = len(items) // count
    if count == 1:
        yield [tuple(items)]
        return
    first = items[0]
    for rest in itertools.combinations(items[1:], size - 1):
        group = (first,) + rest
        for tail in partitions([x for x in items if x not in group], count - 1):
            yield [group] + tail


class Groups:
    """Row and column groups, and the homes: the column group of the
    gradient fold terms and of the depth terms of each row group, the row
    group of the weighted rows of each column group, and the lane of the
    depth Hessian, the depth gradient and the depth Jacobian rows."""

    def __init__(self, rows, columns, homes, extra):
        self.rows = rows
        self.columns = columns
        self.homes = homes
        self.extra = extra
        self.row_of = {u: n for n, g in enumerate(rows) for u in g}
        self.column_of = {v: n for n, g in enumerate(columns) for v in g}

    def lanes(self, s):
        """Lanes that may take a sum, its home first."""
        width = len(self.columns)
        everywhere = [r * width + c for r in range(len(self.rows)) for c in range(width)]
        if s.home == "extra":
            return [self.extra] + [lane for lane in everywhere if lane != self.extra]
        rows = [self.row_of[s.row]] if s.row is not None else list(range(len(self.rows)))
        columns = [self.column_of[s.column]] if s.column is not None else list(range(width))
        if s.home == "rows" and s.home in self.homes:
            home = self.homes["rows"][columns[0]]
            rows = [home] + [r for r in rows if r != home]
        if s.home in ("fold grads", "depth") and s.home in self.homes:
            home = self.homes[s.home][rows[0]]
            columns = [home] + [c for c in columns if c != home]
        return [r * width + c for r in rows for c in columns]

    def describe(self):
        def text(groups):
            return " ".join("{" + ",".join(str(x) for x in g) + "}" for g in groups)
        homes = ", ".join(f"{name} {list(value)}" for name, value in self.homes.items())
        return f"rows {text(self.rows)}, columns {text(self.columns)}, homes: {homes}, depth rows lane {self.extra}"


class Figures:
    """Lane loads and sources of a set of sums, added up per lane."""

    def __init__(self):
        self.early = [0.0] * LANES
        self.late = [0.0] * LANES
        self.seen = [(set(), set()) for _ in range(LANES)]

    def add(self, groups, sums):
        for s in sums:
            lanes = groups.lanes(s)
            load = self.early if s.category in EARLY else self.late
            shares = lanes[:1] if s.home in groups.homes or s.home == "extra" else lanes
            for lane in shares:
                load[lane] += len(s.products) / len(shares)
            self.seen[lanes[0]][0].update(s.sources("a"))
            self.seen[lanes[0]][1].update(s.sources("b"))
        return self

    def merged(self, groups, sums):
        other = Figures()
        other.early = list(self.early)
        other.late = list(self.late)
        other.seen = [(set(a), set(b)) for a, b in self.seen]
        return other.add(groups, sums)

    def fits(self):
        return max(self.early) <= EARLY_LIMIT and max(self.late) <= LATE_LIMIT

    def sources(self):
        return sum(len(a) + len(b) for a, b in self.seen)


def crowding(groups, words):
    """Lanes given three entries of one word, and entries that share a lane
    within their word, counting the entries that have a row and a column."""
    crowded = 0
    shared = 0
    for w in words:
        count = {}
        for s in w.sums:
            if s.row is None or s.column is None:
                continue
            lane = groups.lanes(s)[0]
            count[lane] = count.get(lane, 0) + 1
        shared += sum(c - 1 for c in count.values())
        crowded += sum(1 for c in count.values() if c > 2)
    return crowded, shared


def candidate_groups():
    """Lane groups and homes of every shape, the fewest sources first, those
    that overload a lane or crowd a word left out."""
    _, _, blocks, _, folds, sums = all_tasks()
    words = blocks + folds
    fixed = [s for s in sums if s.row is not None and s.column is not None]
    flexible = [s for s in sums if s.row is None or s.column is None]
    candidates = []
    for row_count in range(1, LANES + 1):
        column_count = LANES // row_count
        if row_count * column_count != LANES or 6 % row_count or 6 % column_count:
            continue
        shapes = []
        for rows in partitions(range(6), row_count):
            for columns in partitions(range(6), column_count):
                groups = Groups(rows, columns, {}, 0)
                base = Figures().add(groups, fixed)
                shapes.append((crowding(groups, words)[0], base.sources(), max(base.early + base.late), rows, columns,
                               base))
        shapes.sort(key=lambda x: x[:3])
        for _, _, _, rows, columns, base in shapes[:SHAPE_TRIALS]:
            choices = [list(itertools.product(range(column_count), repeat=row_count))] * 2 + \
                      [list(itertools.product(range(row_count), repeat=column_count))]
            for homes in itertools.product(*choices):
                homes = dict(zip(HOME_NAMES, homes))
                for r in range(row_count):
                    groups = Groups(rows, columns, homes, r * column_count + homes["depth"][r])
                    result = base.merged(groups, flexible)
                    if not result.fits():
                        continue
                    crowded, shared = crowding(groups, words)
                    if crowded == 0:
                        candidates.append((result.sources(), max(result.early + result.late), shared,
                                           len(candidates), groups))
    candidates.sort(key=lambda c: c[:4])
    return [c[-1] for c in candidates]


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
        self.used = {"a": [set() for _ in range(LANES)], "b": [set() for _ in range(LANES)]}
        self.finals = {}
        self.hold_after = -1

    def source_ready(self, source):
        if SRC_A <= source < SRC_J:
            return self.ready.get(("a", source - SRC_A))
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

    def chain_free(self, s, lane, start):
        if start < 0 or start + SPACING * (len(s.products) - 1) >= SLOT:
            return False
        return all(self.busy[start + SPACING * j][lane] is None and self.product_ok(p, start + SPACING * j)
                   for j, p in enumerate(s.products))

    def added(self, s, lane):
        """Sources that the sum adds to the operand lists of a lane."""
        return sum(len(s.sources(side) - self.used[side][lane]) for side in "ab")

    def mark(self, s, lane, start, entry):
        for j in range(len(s.products)):
            self.busy[start + SPACING * j][lane] = entry

    def place(self, s, start, lane):
        s.lane = lane
        s.start = start
        for j in range(len(s.products)):
            self.busy[start + SPACING * j][lane] = (s, j)
        for side in "ab":
            self.used[side][lane] |= s.sources(side)
        if s.kind == KIND_AROW:
            self.ready[("a", s.index)] = s.last() + COMPLETE

    def hold_free(self, lane, done, final):
        return all(final < w[0] or done > w[1] for w in self.lane_holds[lane])

    def free_tag(self, window):
        return next((t for t in range(HOLD_TAGS)
                     if all(window[1] < w[0] or window[0] > w[1] for w in self.tag_windows[t])), None)

    def plan_word(self, word, final):
        """Entries of a word finishing at cycle final, as [(sum, start, lane)].
        An entry that shares its lane with another one finishes earlier and
        waits in the hold register of that lane."""
        span = SPACING * (len(word.sums[0].products) - 1)
        order = sorted(word.sums, key=lambda s: len(s.lanes))
        direct = set()
        held = set()
        plan = {}

        def options(s):
            return sorted(s.lanes, key=lambda lane: self.added(s, lane))

        def search(k):
            if k == len(order):
                return bool(direct)
            s = order[k]
            for lane in options(s):
                if lane not in direct and self.chain_free(s, lane, final - span):
                    direct.add(lane)
                    plan[s] = (final - span, lane)
                    self.mark(s, lane, final - span, (s, -1))
                    found = search(k + 1)
                    self.mark(s, lane, final - span, None)
                    if found:
                        return True
                    direct.discard(lane)
                    del plan[s]
            for lane in options(s):
                if lane in held:
                    continue
                for done in range(final - 1, max(final - 1 - SPACING * 4, self.hold_after), -1):
                    if not self.hold_free(lane, done, final):
                        break
                    if not self.chain_free(s, lane, done - span):
                        continue
                    held.add(lane)
                    plan[s] = (done - span, lane)
                    self.mark(s, lane, done - span, (s, -1))
                    found = search(k + 1)
                    self.mark(s, lane, done - span, None)
                    if found:
                        return True
                    held.discard(lane)
                    del plan[s]
            return False

        if final in self.completions or not search(0):
            return None
        holds = [(plan[s][1], plan[s][0] + span) for s in word.sums if plan[s][0] + span < final]
        tag = None
        if holds:
            tag = self.free_tag((min(d for _, d in holds), final))
            if tag is None:
                return None
        return [(s, plan[s][0], plan[s][1]) for s in word.sums], holds, tag

    def commit_word(self, word, final, plan):
        entries, holds, tag = plan
        for s, start, lane in entries:
            self.place(s, start, lane)
        self.completions.add(final)
        if holds:
            self.tag_windows[tag].append((min(d for _, d in holds), final))
            for lane, done in holds:
                self.lane_holds[lane].append((done, final))
        word.final = final
        word.tag = tag
        for s in word.sums:
            s.kind = KIND_RMW if s.last() == final else KIND_HOLD
            s.tag = tag if tag is not None else 0

    def macro_risk(self, word, final):
        """Chance that the word, or the one WRITE_DISTANCE cycles after it,
        waits for the write of the other one to the same macro: 0 or 1 where
        the address parity of both is known, one half where the keyframes
        decide. The neighbours may lie in the slot before or after."""
        risk = 0.0
        for other_final in (final - WRITE_DISTANCE, final + WRITE_DISTANCE):
            other = self.finals.get(other_final % SLOT)
            if other is None:
                continue
            if (word.pair in GRAD_PAIRS and other.pair in GRAD_PAIRS) or \
                    (word.pair == other.pair and word.fold == other.fold):
                risk += float((word.offset - other.offset) % 2 == 0)
            else:
                risk += 0.5
        return risk

    def schedule_dense(self, words, first):
        """One word finishes per cycle from cycle first on: the first in the
        given order that fits. Consecutive words of one block alternate
        between the two store macros."""
        waiting = list(words)
        final = first
        while waiting:
            best = None
            for w in waiting:
                plan = self.plan_word(w, final)
                if plan:
                    best = (w, plan)
                    break
            if best:
                self.commit_word(best[0], final, best[1])
                self.finals[final] = best[0]
                waiting.remove(best[0])
            elif final >= SLOT:
                raise SystemExit(f"term table does not fit: {waiting[0].sums[0].category}")
            final += 1
        return max(w.final for w in words)

    def schedule_sparse(self, words, first, longest_first):
        """Words in store order, or those of the longest sums first, each at
        the final cycle that costs least, a likely wait in the pose
        accumulator counting RISK_CYCLES cycles."""
        if longest_first:
            words = sorted(words, key=lambda w: -len(w.sums[0].products))
        for w in words:
            best = None
            for final in range(first, SLOT):
                if best is not None and final >= best[0]:
                    break
                if final in self.completions:
                    continue
                cost = final + RISK_CYCLES * self.macro_risk(w, final)
                if best is not None and cost >= best[0]:
                    continue
                plan = self.plan_word(w, final)
                if plan:
                    best = (cost, final, plan)
            if best is None:
                raise SystemExit(f"term table does not fit: {w.sums[0].category}")
            self.commit_word(w, best[1], best[2])
            self.finals[best[1]] = w
        return max(w.final for w in words)

    def schedule_sum(self, s, latest_completion=SLOT - 1):
        """Earliest start; a lane that adds a source costs SOURCE_CYCLES."""
        span = SPACING * (len(s.products) - 1)
        best = None
        for start in range(0, SLOT - span):
            if start + span > latest_completion or (best and start >= best[0]):
                break
            for lane in s.lanes:
                if self.chain_free(s, lane, start):
                    cost = start + SOURCE_CYCLES * self.added(s, lane)
                    if best is None or cost < best[0]:
                        best = (cost, start, lane)
        if best is None:
            raise SystemExit(f"term table does not fit: {s.category}")
        self.place(s, best[1], best[2])


# A lane that would read one more source is taken only if no lane that
# reads it already can start the sum within this many cycles.
SOURCE_CYCLES = 8

# Cycles that a likely wait in the pose accumulator is worth
RISK_CYCLES = 4


def build(groups, block_delay, longest_first):
    """Folds of the group before last open the slot, while the weighted rows
    of the new group are formed. The Schur read of the previous group follows
    the last fold product, and its scaled cross terms end the slot. The
    first block word waits block_delay cycles after the last fold word, for
    the pose accumulator to catch up."""
    table = Table()
    rows, depth, blocks, scaled, folds, sums = all_tasks()
    for s in sums:
        s.lanes = groups.lanes(s)

    # The word in cycle 0 cannot use a hold register, and the first words of
    # block SS each have two entries in one lane. Its last word, of one
    # entry, opens the slot instead, which keeps the macros alternating
    # (offsets 5, 0, 1, 2 and so on).
    order = folds[DIAG_WORDS - 1:DIAG_WORDS] + folds[:DIAG_WORDS - 1] + folds[DIAG_WORDS:]
    last_fold = table.schedule_dense(order, 0)

    for s in rows:
        table.schedule_sum(s)

    for s in depth:
        table.schedule_sum(s, latest_completion=SLOT - 1 - COMPLETE - 2)

    # A flush slot ends after the last fold product, so a block entry held
    # by then would never be released.
    table.hold_after = last_fold
    table.schedule_sparse(blocks, last_fold + 1 + block_delay, longest_first)

    read_cycle = last_fold + 1
    table.rb_ready = read_cycle + WORD_READY + ADD_LATENCY + RCP_LATENCY + 1 + 2
    for s in scaled:
        table.schedule_sum(s, latest_completion=SLOT - COMPLETE)

    write_cycle = max(s.last() for s in depth) + COMPLETE + 1
    return table, rows, depth, blocks, scaled, folds, read_cycle, write_cycle


# ============================================================================
# Pose accumulator estimate
# ============================================================================

# The words of a slot reach the pose accumulator in the order of the table.
# A word waits while the same word is between its read and its write, and
# while the word issued WRITE_DISTANCE cycles before it writes the same
# macro (address bit 0). The lanes stall one cycle after the two-word buffer
# fills, and a group slot is followed by one idle cycle in which the next
# group is presented. The estimate runs the table over a stream of
# two-observation pixels with random keyframes. For three tables its
# difference from the table of release 1.1 came within 220 cycles of the
# difference measured by the workload run of the testbench.

ESTIMATE_PIXELS = 256
ESTIMATE_KEYFRAMES = PKG["MAX_KF"]
BUFFER_WORDS = 2
GRADIENT_BASE = PKG["GRADIENT_BASE"]


def block_base(low, high):
    base = 0
    for row in range(ESTIMATE_KEYFRAMES):
        for column in range(row, ESTIMATE_KEYFRAMES):
            if (row, column) == (low, high):
                return base
            base += 6 if row == column else 9
    raise ValueError("no such block")


def word_address(word, s, t1, t2):
    x, y = {PAIR_SS: (s, s), PAIR_T1T1: (t1, t1), PAIR_T2T2: (t2, t2), PAIR_ST1: (s, t1), PAIR_ST2: (s, t2),
            PAIR_T1T2: (t1, t2), PAIR_GS: (s, s), PAIR_GT1: (t1, t1), PAIR_GT2: (t2, t2)}[word.pair]
    if word.pair in GRAD_PAIRS:
        return GRADIENT_BASE + 2 * x + word.offset
    return block_base(min(x, y), max(x, y)) + word.offset


def accumulation_cycles(words, fold_end, seed):
    """Cycles from the first slot to the last write of the pose accumulator."""
    rng = random.Random(seed)
    keyframes = [rng.sample(range(ESTIMATE_KEYFRAMES), 3) for _ in range(ESTIMATE_PIXELS)]
    arrivals = []
    offset = 0
    for slot in range(ESTIMATE_PIXELS + 2):
        for w in words:
            group = slot - 2 if w.fold else slot
            if 0 <= group < ESTIMATE_PIXELS and (w.fold or slot < ESTIMATE_PIXELS):
                arrivals.append((offset + w.final + COMPLETE, word_address(w, *keyframes[group])))
        offset += SLOT + 1 if slot < ESTIMATE_PIXELS else fold_end + 1
    arrivals.sort()
    buffer = []
    request = None
    stages = [None] * WRITE_DISTANCE
    lane_time = 0
    enable = True
    cycle = 0
    arrived = 0
    while arrived < len(arrivals) or buffer or request is not None or any(x is not None for x in stages):
        wait = request is not None and (request in stages
                                        or (stages[-1] is not None and stages[-1] % 2 == request % 2))
        issued = request if request is not None and not wait else None
        if request is None or issued is not None:
            request = buffer.pop(0) if buffer else None
        if enable and arrived < len(arrivals) and arrivals[arrived][0] == lane_time:
            buffer.append(arrivals[arrived][1])
            arrived += 1
        stages = [issued] + stages[:-1]
        cycle += 1
        lane_time += int(enable)
        enable = len(buffer) < BUFFER_WORDS
    return cycle


# ============================================================================
# Checks and occupancy
# ============================================================================

def check(table, blocks, folds, read_cycle, write_cycle):
    fold_done = max(w.final for w in folds)
    block_first = min(w.final for w in blocks)
    assert fold_done < block_first, "block word before a fold word"
    finals = [w.final for w in blocks + folds]
    assert len(finals) == len(set(finals)), "two words finish in one cycle"
    holds = [[] for _ in range(LANES)]
    windows = [[] for _ in range(HOLD_TAGS)]
    for w in blocks + folds:
        assert w.final == max(s.last() for s in w.sums)
        held = [s for s in w.sums if s.last() < w.final]
        assert len({s.lane for s in held}) == len(held)
        for s in held:
            holds[s.lane].append((s.last(), w.final))
        if held:
            windows[w.tag].append((min(s.last() for s in held), w.final))
    fold_end = max(s.start for w in folds for s in w.sums)
    assert all(s.last() > fold_end for w in blocks for s in w.sums), "block entry done in a flush slot"
    for spans in holds + windows:
        spans.sort()
        assert all(a[1] < b[0] for a, b in zip(spans, spans[1:])), "hold windows overlap"
    assert max(s.start for w in folds for s in w.sums) < read_cycle
    assert write_cycle < SLOT - 1 and write_cycle != read_cycle
    for cycle in range(SLOT):
        for lane in range(LANES):
            entry = table.busy[cycle][lane]
            if entry:
                s, j = entry
                assert s.lane == lane and lane in s.lanes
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
        print(f"  lane {lane} busy {busy:3d} cycles, reads {len(table.used['a'][lane]):2d} a sources "
              f"and {len(table.used['b'][lane]):2d} b sources")
    print(f"  pixel word written at cycle {write_cycle}")
    line = ""
    for cycle in range(SLOT):
        line += str(sum(1 for entry in table.busy[cycle] if entry))
        if cycle % 64 == 63:
            print(f"  cycles {cycle - 63:3d}-{cycle:3d} lanes busy: {line}")
            line = ""


# ============================================================================
# Operand lists
# ============================================================================

# A lane reads its operands through one list per side. A swapped product
# reads the entry at its select XOR the mask of its orientation code, so
# the values that trade places sit in aligned groups: a[i] and a[6 + i]
# (J likewise) at 2n and 2n + 1, and -F or E of the S, T1 and T2 slots at
# 4n, 4n + 1 and 4n + 2.
SWAP_MASK = {SWAP_NONE: 0, SWAP_BLOCK_ST1: 1, SWAP_BLOCK_ST2: 1, SWAP_FOLD_ST1: 1, SWAP_FOLD_ST2: 2,
             SWAP_FOLD_T1T2: 3}


def swap_group(source):
    """(group, size, position) of a source that may trade places, or None."""
    if SRC_A <= source < SRC_W:
        base = SRC_A if source < SRC_J else SRC_J
        r, i = divmod(source - base, 13)
        if i < 12:
            return (base, r, i % 6), 2, i // 6
        return None
    if SRC_NF <= source < SRC_NRB:
        base = SRC_NF if source < SRC_E else SRC_E
        return (base, (source - base) % 6), 4, (source - base) // 6
    return None


def operand_lists(table):
    """Per lane and side, the source of each select value (None where free)."""
    swapping = {(side, lane): set() for side in "ab" for lane in range(LANES)}
    for row in table.busy:
        for lane, entry in enumerate(row):
            if entry and entry[0].swap != SWAP_NONE:
                swapping[("a", lane)] |= entry[0].sources("a")
                swapping[("b", lane)] |= entry[0].sources("b")
    lists = {"a": [], "b": []}
    for side in "ab":
        for lane in range(LANES):
            used = sorted(table.used[side][lane])
            groups = {}
            single = []
            for source in used:
                group = swap_group(source)
                if group and source in swapping[(side, lane)]:
                    groups.setdefault(group[:2], {})[group[2]] = source
                else:
                    single.append(source)
            slots = []
            for size in (4, 2):
                for key in sorted(k for k in groups if k[1] == size):
                    block = [None] * size
                    for position, source in groups[key].items():
                        block[position] = source
                    slots += block
            for source in single:
                if None in slots:
                    slots[slots.index(None)] = source
                else:
                    slots.append(source)
            lists[side].append(slots)
    return lists


def selects(table, lists):
    """Select of every issued product, with the swapped entry checked."""
    select = {}
    for cycle in range(SLOT):
        for lane in range(LANES):
            entry = table.busy[cycle][lane]
            if not entry:
                continue
            s, j = entry
            na, nb, sa, sb = s.products[j]
            mask = SWAP_MASK[s.swap]
            for side, normal, swapped in (("a", na, sa), ("b", nb, sb)):
                index = lists[side][lane].index(normal)
                assert lists[side][lane][index ^ mask] == swapped, "swapped operand misplaced"
                select[(cycle, lane, side)] = index
    return select


# ============================================================================
# SystemVerilog output
# ============================================================================

def bits(value):
    return max(1, (value - 1).bit_length())


def sv_array(name, width, lanes_lists, fill, pad):
    lines = [f"  localparam logic [SOURCE_BITS-1:0] {name} [LANES][{pad}] = '{{"]
    for lane, values in enumerate(lanes_lists):
        values = [fill if v is None else v for v in values] + [fill] * (pad - len(values))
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


def emit(table, lists, read_cycle, write_cycle, folds, blocks, path):
    select = selects(table, lists)
    a_size = max(len(x) for x in lists["a"])
    b_size = max(len(x) for x in lists["b"])
    a_bits = bits(a_size)
    b_bits = bits(b_size)
    source_bits = bits(SOURCES + 1)

    lane_bits = 1 + 1 + 1 + 3 + a_bits + b_bits + 3 + 6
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
        value = (value << a_bits) | select[(cycle, lane, "a")]
        value = (value << b_bits) | select[(cycle, lane, "b")]
        last = j == len(s.products) - 1
        value = (value << 3) | (s.kind if last else KIND_NONE)
        index = s.index
        if s.kind in (KIND_RMW, KIND_HOLD):
            index = (s.tag << 2) | s.index
        value = (value << 6) | (index if last else 0)
        return value

    words_by_cycle = {w.final: w for w in blocks + folds}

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
        f"  localparam int A_LIST_SIZE    = {a_size};",
        f"  localparam int B_LIST_SIZE    = {b_size};",
        f"  localparam int A_SELECT_BITS  = {a_bits};",
        f"  localparam int B_SELECT_BITS  = {b_bits};",
        f"  localparam int READ_CYCLE     = {read_cycle};",
        f"  localparam int WRITE_CYCLE    = {write_cycle};",
        f"  localparam int FOLD_END_CYCLE = {max(s.start for w in folds for s in w.sums)};",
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
        "  // Unused list entry, a constant zero",
        f"  localparam logic [SOURCE_BITS-1:0] NO_SOURCE = {source_bits}'d{SOURCES};",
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
        "  // Select mask of a swapped product, by orientation code",
        "  localparam logic [1:0] SWAP_MASK [8] = '{" +
        ", ".join(f"2'd{SWAP_MASK.get(code, 0)}" for code in range(8)) + "};",
        "",
    ]
    for n, name in enumerate(PAIR_NAMES):
        lines.append(f"  localparam logic [3:0] PAIR_{name:5s} = 4'd{n};")
    lines += [
        "",
        "  typedef struct packed {",
        "    logic                     issue;",
        "    logic                     first;",
        "    logic                     last;",
        "    logic [2:0]               swap;",
        "    logic [A_SELECT_BITS-1:0] a_sel;",
        "    logic [B_SELECT_BITS-1:0] b_sel;",
        "    logic [2:0]               kind;",
        "    logic [5:0]               index;",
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
        "  // Lane operand lists (select -> source, normal orientation)",
        "  // ==========================================================================",
        "",
    ]
    lines += sv_array("A_SOURCE", source_bits, lists["a"], SOURCES, a_size)
    lines += sv_array("B_SOURCE", source_bits, lists["b"], SOURCES, b_size)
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
    # A field that nothing reads (a lane field other than issue while the
    # lane is idle, a word field other than valid and release between words)
    # repeats the cycle before, which leaves the table logic less to decode.
    width = word_bits + LANES * lane_bits
    word_value = 0
    lane_values = [0] * LANES
    for cycle in range(SLOT):
        word = words_by_cycle.get(cycle)
        if word:
            release = any(x.kind == KIND_HOLD for x in word.sums)
            word_value = ((1 << 12) | (int(word.fold) << 11) | (int(release) << 10) | ((word.tag or 0) << 8)
                          | (word.pair << 4) | word.offset)
        else:
            word_value &= ~(0b101 << 10)
        value = word_value
        for lane in reversed(range(LANES)):
            if table.busy[cycle][lane]:
                lane_values[lane] = lane_field(cycle, lane)
            else:
                lane_values[lane] &= ~(1 << (lane_bits - 1))
            value = (value << lane_bits) | lane_values[lane]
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


# ============================================================================
# Main
# ============================================================================

# Block word delays after the last fold word that are tried
BLOCK_DELAYS = range(0, 12, 2)

# Lane groups that are scheduled
GROUP_TRIALS = 6

# Keyframe streams of the estimate, and its limit, the estimate of the table
# of release 1.1
ESTIMATE_SEEDS = (1, 2, 3, 4)
ACCUMULATION_LIMIT = 37584


# Estimated cycles that are worth one more source in a lane list
CYCLES_PER_SOURCE = 100


def best_schedule():
    """Of the schedules within the accumulation limit, the one with the
    fewest sources, counting CYCLES_PER_SOURCE estimated cycles as one."""
    best = None
    for groups in candidate_groups()[:GROUP_TRIALS]:
        for delay in BLOCK_DELAYS:
            for longest_first in (False, True):
                try:
                    result = build(groups, delay, longest_first)
                except SystemExit:
                    continue
                table, blocks, folds = result[0], result[3], result[5]
                fold_end = max(s.start for w in folds for s in w.sums)
                cycles = sum(accumulation_cycles(blocks + folds, fold_end, seed)
                             for seed in ESTIMATE_SEEDS) // len(ESTIMATE_SEEDS)
                sources = sum(len(x) for side in "ab" for x in table.used[side])
                rank = (cycles > ACCUMULATION_LIMIT, sources + cycles / CYCLES_PER_SOURCE)
                if best is None or rank < best[0]:
                    best = (rank, groups, result, cycles)
    if best is None:
        raise SystemExit("term table does not fit with any lane groups")
    return best[1:]


if __name__ == "__main__":
    GROUPS, (TABLE, ROWS_SUMS, DEPTH, BLOCKS, SCALED, FOLDS, READ, WRITE), CYCLES = best_schedule()
    check(TABLE, BLOCKS, FOLDS, READ, WRITE)
    occupancy(TABLE, [
        ("weighted rows", len(ROWS_SUMS)),
        ("depth terms", sum(len(s.products) for s in DEPTH)),
        ("block terms", sum(len(s.products) for w in BLOCKS for s in w.sums)),
        ("scaled cross terms", len(SCALED)),
        ("fold terms", sum(len(s.products) for w in FOLDS for s in w.sums)),
    ], READ, WRITE)
    LISTS = operand_lists(TABLE)
    out = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "rtl" / "bas_term_table.sv"
    emit(TABLE, LISTS, READ, WRITE, FOLDS, BLOCKS, out)
    held = sum(1 for w in BLOCKS + FOLDS for s in w.sums if s.kind == KIND_HOLD)
    print(f"  lane groups: {GROUPS.describe()}")
    print(f"  fold words {len(FOLDS)} finish in cycles {min(w.final for w in FOLDS)}-"
          f"{max(w.final for w in FOLDS)}, block words {len(BLOCKS)} in cycles "
          f"{min(w.final for w in BLOCKS)}-{max(w.final for w in BLOCKS)}, {held} entries held")
    print(f"  estimated accumulation of {ESTIMATE_PIXELS} pixels: {CYCLES} cycles (limit {ACCUMULATION_LIMIT})")
    print("  sources per lane (a/b): " +
          ", ".join(f"{len(TABLE.used['a'][l])}/{len(TABLE.used['b'][l])}" for l in range(LANES)))
    print("  list entries per lane (a/b): " +
          ", ".join(f"{len(LISTS['a'][l])}/{len(LISTS['b'][l])}" for l in range(LANES)))
    print(f"wrote {out}")
