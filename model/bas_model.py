# ============================================================================
# bas_model.py        Bit-exact reference model of an iteration
# ============================================================================

from dataclasses import dataclass, field

from bas_numerics import (bf16_mul, exp_weight, fp32_add, fp32_gt, fp32_mul,
                          fp32_rcp, fp32_rsqrt, is_finite, neg, round_bf16)

# ============================================================================
# Sizes and store addressing
# ============================================================================

MAX_KF          = 8
STORE_WORDS     = 316
GRADIENT_BASE   = 300
POSITIVE_ZERO   = 0x00000000

ROWS = ((0, 0), (0, 1), (1, 0), (1, 1))


def _block_bases():
    bases = {}
    base = 0
    for a in range(MAX_KF):
        for b in range(a, MAX_KF):
            bases[(a, b)] = base
            base += 6 if a == b else 9
    assert base == GRADIENT_BASE
    return bases


BLOCK_BASE = _block_bases()


def diagonal_index(u, v):
    return u * (11 - u) // 2 + v


def block_entry(a, u, b, v):
    """Flat entry (4 * word + position) of row u of keyframe a, column v of keyframe b."""
    if a == b:
        if u > v:
            u, v = v, u
        index = diagonal_index(u, v)
    else:
        assert a < b
        index = 6 * u + v
    return 4 * BLOCK_BASE[(min(a, b), max(a, b))] + index


def gradient_entry(k, u):
    return 4 * (GRADIENT_BASE + 2 * k + u // 4) + u % 4


def sequential_sum(products):
    total = products[0]
    for product in products[1:]:
        total = fp32_add(total, product)
    return total


# ============================================================================
# Configuration
# ============================================================================

@dataclass
class Config:
    nkf: int = 8
    fixed: int = 0x01
    npix: int = 256
    lm_damping: int = 0x00000000
    depth_damping: int = 0x3A83126F
    pivot_threshold: int = 0x358637BD

    def window(self):
        return (self.npix << 16) | (self.fixed << 8) | self.nkf

    def unknowns(self):
        return 6 * self.nkf

    def is_free(self, j):
        return not (self.fixed >> (j // 6)) & 1


# ============================================================================
# Observation stream
# ============================================================================

def bf16_field(word, n):
    return (word >> (16 * n)) & 0xFFFF


@dataclass
class Observation:
    pixel: int
    source: int
    target: int
    last: bool
    residual: list
    log_confidence: list
    depth: list
    pose: list          # pose[k] = source row k (6) + target row k (6)


def decode_observation(beats):
    header = beats[0]
    values = [bf16_field(beats[1 + n // 8], n % 8) for n in range(24)]
    return Observation(
        pixel=header & 0x3FF,
        source=(header >> 10) & 0x7,
        target=(header >> 13) & 0x7,
        last=bool((header >> 16) & 1),
        residual=[bf16_field(header, 2), bf16_field(header, 3)],
        log_confidence=[bf16_field(header, 4), bf16_field(header, 5)],
        depth=[bf16_field(header, 6), bf16_field(header, 7)],
        pose=[values[0:6] + values[12:18], values[6:12] + values[18:24]])


def encode_observation(pixel, source, target, residual, log_confidence, depth,
                       source_rows, target_rows, last=False, reserved=0):
    """Four beats of one observation; rows are 2 x 6 BF16 patterns."""
    header = pixel | (source << 10) | (target << 13) | (int(last) << 16) | (reserved << 17)
    for n, value in enumerate(list(residual) + list(log_confidence) + list(depth)):
        header |= value << (32 + 16 * n)
    values = list(source_rows[0]) + list(source_rows[1]) + list(target_rows[0]) + list(target_rows[1])
    beats = [header, 0, 0, 0]
    for n, value in enumerate(values):
        beats[1 + n // 8] |= value << (16 * (n % 8))
    return beats


@dataclass
class Group:
    beats: list
    tlast: list

    def length_ok(self):
        count = len(self.beats)
        return count in (4, 8) and self.tlast[-1] and not any(self.tlast[:-1])

    def observations(self):
        return [decode_observation(self.beats[4 * o:4 * o + 4]) for o in range(len(self.beats) // 4)]


def split_groups(stream):
    """A group ends at the beat with tlast or at its eighth beat, whichever comes first."""
    groups = []
    current = Group([], [])
    for data, last in stream:
        current.beats.append(data)
        current.tlast.append(bool(last))
        if last or len(current.beats) == 8:
            groups.append(current)
            current = Group([], [])
    if current.beats:
        groups.append(current)
    return groups


# ============================================================================
# Pixel word
# ============================================================================

@dataclass
class PixelWord:
    cross: list         # 18 BF16: S u0..5, T1 u0..5, T2 u0..5
    hessian: int        # C, FP32
    gradient: int       # W, FP32
    pixel: int
    source: int
    target1: int
    target2: int
    two: bool
    iteration: int
    valid: bool = True

    def slots(self):
        slots = [(self.source, 0), (self.target1, 6)]
        if self.two:
            slots.append((self.target2, 12))
        return slots


# ============================================================================
# Per-pixel terms
# ============================================================================

@dataclass
class PoseSlot:
    keyframe: int
    position: int       # column offset of the pose in J_ok (0 source, 6 target)
    observations: tuple


def pixel_terms(observations, iteration):
    """Block terms [(entry, term)] of an accepted group and its pixel word."""
    two = len(observations) == 2
    zero_rows = [[0] * 13, [0] * 13]
    jacobian = []
    weighted = []
    residual = []
    for o in range(2):
        if o < len(observations):
            obs = observations[o]
            rows = [obs.pose[k] + [obs.depth[k]] for k in range(2)]
            weights = [exp_weight(obs.log_confidence[k]) for k in range(2)]
            jacobian.append(rows)
            residual.append(list(obs.residual))
            weighted.append([[round_bf16(bf16_mul(weights[k], rows[k][i])) for i in range(13)]
                             for k in range(2)])
        else:
            jacobian.append(zero_rows)
            residual.append([0, 0])
            weighted.append(zero_rows)

    first = observations[0]
    slots = [PoseSlot(first.source, 0, (0, 1)), PoseSlot(first.target, 6, (0,))]
    if two:
        slots.append(PoseSlot(observations[1].target, 6, (1,)))

    terms = []

    # diagonal blocks
    for slot in slots:
        p = slot.position
        for u in range(6):
            for v in range(u, 6):
                products = [bf16_mul(weighted[o][k][p + u], jacobian[o][k][p + v])
                            for o in slot.observations for k in range(2)]
                terms.append((block_entry(slot.keyframe, u, slot.keyframe, v), sequential_sum(products)))

    # source-target blocks
    for observation, target in enumerate(slots[1:]):
        source = slots[0]
        low, high = (source, target) if source.keyframe < target.keyframe else (target, source)
        for u in range(6):
            for v in range(6):
                products = [bf16_mul(weighted[observation][k][low.position + u],
                                     jacobian[observation][k][high.position + v]) for k in range(2)]
                terms.append((block_entry(low.keyframe, u, high.keyframe, v), sequential_sum(products)))

    # pose gradients
    for slot in slots:
        for u in range(6):
            products = [bf16_mul(weighted[o][k][slot.position + u], residual[o][k])
                        for o in slot.observations for k in range(2)]
            terms.append((gradient_entry(slot.keyframe, u), sequential_sum(products)))

    # depth terms
    cross = []
    for u in range(6):
        cross.append(sequential_sum([bf16_mul(weighted[o][k][u], jacobian[o][k][12]) for o, k in ROWS]))
    for o in range(2):
        for u in range(6):
            cross.append(sequential_sum([bf16_mul(weighted[o][k][6 + u], jacobian[o][k][12]) for k in range(2)]))
    hessian = sequential_sum([bf16_mul(weighted[o][k][12], jacobian[o][k][12]) for o, k in ROWS])
    gradient = sequential_sum([bf16_mul(weighted[o][k][12], residual[o][k]) for o, k in ROWS])

    word = PixelWord(cross=[round_bf16(e) for e in cross], hessian=hessian, gradient=gradient,
                     pixel=first.pixel, source=first.source, target1=first.target,
                     target2=observations[1].target if two else 0, two=two, iteration=iteration)
    return terms, word


def fold_terms(word, depth_damping):
    damped = fp32_add(word.hessian, depth_damping)
    reciprocal = round_bf16(fp32_rcp(damped))
    scaled = [round_bf16(bf16_mul(e, reciprocal)) for e in word.cross]
    gradient = round_bf16(word.gradient)
    slots = word.slots()

    terms = []
    for x in range(len(slots)):
        for y in range(x, len(slots)):
            kx, qx = slots[x]
            ky, qy = slots[y]
            if x == y:
                for u in range(6):
                    for v in range(u, 6):
                        terms.append((block_entry(kx, u, kx, v),
                                      neg(bf16_mul(scaled[qx + u], word.cross[qx + v]))))
            else:
                (kl, ql), (kh, qh) = ((kx, qx), (ky, qy)) if kx < ky else ((ky, qy), (kx, qx))
                for u in range(6):
                    for v in range(6):
                        terms.append((block_entry(kl, u, kh, v),
                                      neg(bf16_mul(scaled[ql + u], word.cross[qh + v]))))
    for keyframe, q in slots:
        for u in range(6):
            terms.append((gradient_entry(keyframe, u), neg(bf16_mul(scaled[q + u], gradient))))
    return terms


# ============================================================================
# Solve
# ============================================================================

@dataclass
class Solution:
    dx: list
    pivot_count: int
    nonfinite: bool


def solve(store, config):
    n = config.unknowns()
    finite = True

    def read(i, j):
        a, u = divmod(i, 6)
        b, v = divmod(j, 6)
        return store[block_entry(a, u, b, v)]

    gradient = [store[gradient_entry(j // 6, j % 6)] for j in range(n)]
    finite &= all(is_finite(g) for g in gradient)

    upper = [[POSITIVE_ZERO] * n for _ in range(n)]
    inverse = [POSITIVE_ZERO] * n
    pivot_count = 0

    # factorization
    for j in range(n):
        free = config.is_free(j)
        values = {}
        for i in range(j, n):
            entry = read(j, i)
            finite &= is_finite(entry)
            if i == j and free:
                entry = fp32_add(entry, config.lm_damping)
            dot = POSITIVE_ZERO
            if j > 0:
                dot = sequential_sum([fp32_mul(upper[k][j], upper[k][i]) for k in range(j)])
            values[i] = fp32_add(entry, neg(dot))
            finite &= is_finite(values[i])
        pivot = values[j]
        if (free and is_finite(pivot) and fp32_gt(pivot, POSITIVE_ZERO)
                and fp32_gt(pivot, config.pivot_threshold)):
            inverse[j] = fp32_rsqrt(pivot)
        else:
            inverse[j] = POSITIVE_ZERO
            pivot_count += int(free)
        for i in range(j + 1, n):
            if inverse[j] != POSITIVE_ZERO:
                upper[j][i] = fp32_mul(values[i], inverse[j])
            finite &= is_finite(upper[j][i])

    # forward substitution
    forward = [POSITIVE_ZERO] * n
    for j in range(n):
        if inverse[j] != POSITIVE_ZERO:
            total = POSITIVE_ZERO
            if j > 0:
                total = sequential_sum([fp32_mul(upper[k][j], forward[k]) for k in range(j)])
            forward[j] = fp32_mul(fp32_add(gradient[j], neg(total)), inverse[j])
        finite &= is_finite(forward[j])

    # back substitution
    x = [POSITIVE_ZERO] * n
    for i in reversed(range(n)):
        if inverse[i] != POSITIVE_ZERO:
            total = POSITIVE_ZERO
            if i < n - 1:
                total = sequential_sum([fp32_mul(upper[i][k], x[k]) for k in range(i + 1, n)])
            x[i] = fp32_mul(fp32_add(forward[i], neg(total)), inverse[i])
        finite &= is_finite(x[i])

    dx = x if finite else [POSITIVE_ZERO] * n
    return Solution(dx=dx, pivot_count=pivot_count, nonfinite=not finite)


# ============================================================================
# Iteration
# ============================================================================

@dataclass
class Result:
    increments: list = field(default_factory=list)     # [(tdata, tlast)]
    pivot_count: int = 0
    accepted: int = 0
    malformed: int = 0
    nonfinite: bool = False
    beats_taken: int = 0
    store: list = field(default_factory=list)          # 316 words of 128 bits
    dx: list = field(default_factory=list)
    depth: list = field(default_factory=list)          # per pixel (increment, observed, zeroed)

    def group_count(self):
        # The malformed field saturates, as the register does
        return (min(self.malformed, 1023) << 16) | self.accepted


def group_error(group, config, previous_pixel):
    """Reason a group is malformed, or None."""
    if not group.length_ok():
        return 'tlast'
    observations = group.observations()
    first = observations[0]
    if len(observations) == 2:
        second = observations[1]
        if second.pixel != first.pixel:
            return 'pixel mismatch'
        if second.source != first.source:
            return 'source mismatch'
    if first.pixel >= config.npix:
        return 'pixel range'
    if first.source >= config.nkf or any(obs.target >= config.nkf for obs in observations):
        return 'keyframe range'
    if any(obs.target == first.source for obs in observations):
        return 'target is source'
    if len(observations) == 2 and observations[0].target == observations[1].target:
        return 'targets equal'
    if previous_pixel is not None and first.pixel <= previous_pixel:
        return 'pixel order'
    return None


class BasModel:
    """Core state that outlives an iteration: the iteration number."""

    def __init__(self):
        self.pixel_buffer = {}
        self.iteration = 0

    def run(self, config, stream, log=None):
        self.iteration = (self.iteration + 1) & 0xFF

        # both stores are cleared at START
        self.pixel_buffer = {}
        store = [POSITIVE_ZERO] * (4 * STORE_WORDS)
        result = Result()

        # accumulation
        previous_pixel = None
        pending_fold = None
        for group in split_groups(stream):
            result.beats_taken += len(group.beats)
            error = group_error(group, config, previous_pixel)
            if error is None:
                observations = group.observations()
                terms, word = pixel_terms(observations, self.iteration)
                for entry, term in terms:
                    store[entry] = fp32_add(store[entry], term)
                if pending_fold is not None:
                    for entry, term in fold_terms(pending_fold, config.depth_damping):
                        store[entry] = fp32_add(store[entry], term)
                self.pixel_buffer[word.pixel] = word
                pending_fold = word
                previous_pixel = word.pixel
                result.accepted += 1
            else:
                result.malformed += 1
                if log is not None:
                    log.append((result.accepted + result.malformed - 1, error))
            if (group.beats[0] >> 16) & 1:
                break
        if pending_fold is not None:
            for entry, term in fold_terms(pending_fold, config.depth_damping):
                store[entry] = fp32_add(store[entry], term)
        result.store = [sum(store[4 * a + j] << (32 * j) for j in range(4)) for a in range(STORE_WORDS)]

        # solve
        solution = solve(store, config)
        result.dx = solution.dx
        result.pivot_count = solution.pivot_count
        result.nonfinite = solution.nonfinite

        # pose beats
        n = config.unknowns()
        for i in range((n + 3) // 4):
            data = 0
            for j in range(4):
                if 4 * i + j < n:
                    data |= solution.dx[4 * i + j] << (32 * j)
            result.increments.append([data, False])

        # depth increments
        rounded = [round_bf16(value) for value in solution.dx] + [0] * (6 * MAX_KF - n)
        for p in range(config.npix):
            word = self.pixel_buffer.get(p)
            increment, observed, zeroed = POSITIVE_ZERO, False, False
            if word is not None and word.valid and word.iteration == self.iteration:
                # entry u of every pose on lane u, then a fixed tree across the lanes
                partial = [sequential_sum([bf16_mul(word.cross[q + u], rounded[6 * keyframe + u])
                                           for keyframe, q in word.slots()])
                           for u in range(6)]
                total = fp32_add(fp32_add(fp32_add(partial[0], partial[1]), fp32_add(partial[2], partial[3])),
                                 fp32_add(partial[4], partial[5]))
                damped = fp32_add(word.hessian, config.depth_damping)
                reciprocal = fp32_rcp(damped)
                value = fp32_mul(fp32_add(word.gradient, neg(total)), reciprocal)
                observed = True
                if is_finite(value):
                    increment = value
                else:
                    zeroed = True
            result.depth.append((increment, observed, zeroed))
            data = increment | (p << 32) | (int(observed) << 48) | (int(zeroed) << 49)
            result.increments.append([data, False])
        result.increments[-1][1] = True
        result.increments = [tuple(beat) for beat in result.increments]
        return result
