# =============================================================================
# sae_model.py
# Bit-exact reference model of the scatter-add engine
# =============================================================================

from dataclasses import dataclass, field

# =============================================================================
# Number format
# =============================================================================

SIGN_BIT = 0x80000000
POSITIVE_INFINITY = 0x7F800000
LARGEST_FINITE = 0x7F7FFFFF
CANONICAL_NAN = 0x7FC00000
NEGATIVE_ZERO = 0x80000000

HIDDEN_BIT = 1 << 23
FRACTION_MASK = HIDDEN_BIT - 1
EXTRA_BITS = 3


def bf16_to_fp32(value):
    return (value & 0xFFFF) << 16


def fp32_sign(word):
    return word >> 31


def fp32_exponent(word):
    return (word >> 23) & 0xFF


def fp32_fraction(word):
    return word & FRACTION_MASK


def fp32_is_nan(word):
    return fp32_exponent(word) == 0xFF and fp32_fraction(word) != 0


def fp32_is_infinity(word):
    return fp32_exponent(word) == 0xFF and fp32_fraction(word) == 0


def flush_subnormal(word):
    if fp32_exponent(word) == 0:
        return word & SIGN_BIT
    return word


def fp32_add(a, b, saturate=False):
    a = flush_subnormal(a & 0xFFFFFFFF)
    b = flush_subnormal(b & 0xFFFFFFFF)
    sign_a, exp_a, frac_a = fp32_sign(a), fp32_exponent(a), fp32_fraction(a)
    sign_b, exp_b, frac_b = fp32_sign(b), fp32_exponent(b), fp32_fraction(b)

    # NaN and infinity
    if fp32_is_nan(a) or fp32_is_nan(b):
        return CANONICAL_NAN
    if exp_a == 0xFF and exp_b == 0xFF:
        return a if sign_a == sign_b else CANONICAL_NAN
    if exp_a == 0xFF:
        return a
    if exp_b == 0xFF:
        return b

    # Zero operands
    if exp_a == 0 and exp_b == 0:
        return SIGN_BIT if sign_a and sign_b else 0
    if exp_b == 0:
        return a
    if exp_a == 0:
        return b

    # Larger magnitude first
    if (exp_b, frac_b) > (exp_a, frac_a):
        sign_a, exp_a, frac_a, sign_b, exp_b, frac_b = sign_b, exp_b, frac_b, sign_a, exp_a, frac_a

    # Align with guard, round and sticky bits
    mant_a = (HIDDEN_BIT | frac_a) << EXTRA_BITS
    mant_b = (HIDDEN_BIT | frac_b) << EXTRA_BITS
    shift = exp_a - exp_b
    if shift >= 24 + EXTRA_BITS:
        aligned = 1
    else:
        aligned = mant_b >> shift
        if mant_b & ((1 << shift) - 1):
            aligned |= 1

    # Add or subtract, then normalize
    sign = sign_a
    exponent = exp_a
    if sign_a == sign_b:
        total = mant_a + aligned
        if total >> (24 + EXTRA_BITS):
            total = (total >> 1) | (total & 1)
            exponent += 1
    else:
        total = mant_a - aligned
        if total == 0:
            return 0
        while total < (1 << (23 + EXTRA_BITS)):
            total <<= 1
            exponent -= 1

    # A sum of two normal numbers below the normal range is always exact, so
    # flushing before rounding gives the same result as flushing after it.
    if exponent <= 0:
        return sign << 31

    # Round to nearest even
    rest = total & ((1 << EXTRA_BITS) - 1)
    half = 1 << (EXTRA_BITS - 1)
    mantissa = total >> EXTRA_BITS
    if rest > half or (rest == half and mantissa & 1):
        mantissa += 1
    if mantissa >> 24:
        mantissa >>= 1
        exponent += 1

    # Overflow
    if exponent >= 0xFF:
        return (sign << 31) | (LARGEST_FINITE if saturate else POSITIVE_INFINITY)

    return (sign << 31) | (exponent << 23) | (mantissa & FRACTION_MASK)


def accumulate(partial_sums, gradients, saturate=False):
    return [fp32_add(total, bf16_to_fp32(value), saturate)
            for total, value in zip(partial_sums, gradients)]


# =============================================================================
# Row layout on the streams
# =============================================================================

ROW_ELEMENTS = 64
INGRESS_BEATS = 4
DRAIN_BEATS = 8
INGRESS_PER_BEAT = ROW_ELEMENTS // INGRESS_BEATS
DRAIN_PER_BEAT = ROW_ELEMENTS // DRAIN_BEATS


def pack_ingress_beats(gradients):
    beats = []
    for beat in range(INGRESS_BEATS):
        data = 0
        for j in range(INGRESS_PER_BEAT):
            data |= (gradients[INGRESS_PER_BEAT * beat + j] & 0xFFFF) << (16 * j)
        beats.append(data)
    return beats


def unpack_ingress_beats(beats):
    return [(beats[e // INGRESS_PER_BEAT] >> (16 * (e % INGRESS_PER_BEAT))) & 0xFFFF
            for e in range(ROW_ELEMENTS)]


def pack_drain_beats(words):
    beats = []
    for beat in range(DRAIN_BEATS):
        data = 0
        for j in range(DRAIN_PER_BEAT):
            data |= (words[DRAIN_PER_BEAT * beat + j] & 0xFFFFFFFF) << (32 * j)
        beats.append(data)
    return beats


def unpack_drain_beats(beats):
    return [(beats[e // DRAIN_PER_BEAT] >> (32 * (e % DRAIN_PER_BEAT))) & 0xFFFFFFFF
            for e in range(ROW_ELEMENTS)]


# =============================================================================
# Slice
# =============================================================================

SLICES = 4
SETS = 8
WAYS = 4
INDEX_MASK = 0xFFFFFF
COUNTER_MASK = 0xFFFFFFFF


def slice_of(index):
    return index & 0x3


def set_of(index):
    return (index >> 2) & 0x7


def tag_of(index):
    return (index >> 5) & 0x7FFFF


def slot_of(set_number, way):
    return set_number * WAYS + way


@dataclass(frozen=True)
class DrainedRow:
    index: int
    words: tuple
    cause: str

    @property
    def slice_id(self):
        return slice_of(self.index)


@dataclass
class Way:
    valid: bool = False
    tag: int = 0
    index: int = 0
    last_use: int = 0
    words: list = field(default_factory=list)


class SliceModel:

    def __init__(self, slice_id, saturate=False):
        self.slice_id = slice_id
        self.saturate = saturate
        self.sets = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.use_stamp = 0
        self.evictions = []

    def find(self, index):
        ways = self.sets[set_of(index)]
        for way, entry in enumerate(ways):
            if entry.valid and entry.tag == tag_of(index):
                return way
        return None

    def choose_way(self, set_number):
        ways = self.sets[set_number]
        for way, entry in enumerate(ways):
            if not entry.valid:
                return way
        return min(range(WAYS), key=lambda way: ways[way].last_use)

    def resident(self):
        return {slot_of(set_number, way): entry.index
                for set_number, ways in enumerate(self.sets)
                for way, entry in enumerate(ways) if entry.valid}

    def accept_row(self, index, gradients):
        if slice_of(index) != self.slice_id:
            raise ValueError(f"index 0x{index:06x} does not belong to slice {self.slice_id}")
        if len(gradients) != ROW_ELEMENTS:
            raise ValueError(f"a row holds {ROW_ELEMENTS} elements")

        set_number = set_of(index)
        way = self.find(index)
        hit = way is not None
        victim = None

        # Allocate on a miss, evicting a valid LRU row
        if not hit:
            way = self.choose_way(set_number)
            entry = self.sets[set_number][way]
            if entry.valid:
                victim = DrainedRow(entry.index, tuple(entry.words), "eviction")
                self.evictions.append(victim)
            entry.valid = True
            entry.tag = tag_of(index)
            entry.index = index
            entry.words = [NEGATIVE_ZERO] * ROW_ELEMENTS

        entry = self.sets[set_number][way]
        self.use_stamp += 1
        entry.last_use = self.use_stamp
        entry.words = accumulate(entry.words, gradients, self.saturate)
        return hit, way, victim

    def drain(self):
        drained = []
        for ways in self.sets:
            for entry in ways:
                if entry.valid:
                    drained.append(DrainedRow(entry.index, tuple(entry.words), "drain"))
                    entry.valid = False
        self.evictions.extend(drained)
        return drained


# =============================================================================
# Registers
# =============================================================================

REGISTER_OFFSETS = {
    "CTRL":         0x000,
    "STATUS":       0x004,
    "ERROR":        0x008,
    "WB_THRESHOLD": 0x00C,
    "ROWS_IN":      0x010,
    "HITS":         0x014,
    "MISSES":       0x018,
    "ROWS_OUT":     0x01C,
}

WRITEBACK_ROWS = 16
THRESHOLD_MASK = 0x1F
ADDRESS_MASK = 0xFFC


# =============================================================================
# Engine
# =============================================================================

class EngineModel:
    """The base revision by default. saturate selects ECO 1,
    writeback_threshold the WB_THRESHOLD field of ECO 2 and drain_ignored the
    ERROR.DRAIN_IGNORED flag of ECO 3."""

    def __init__(self, saturate=False, writeback_threshold=False, drain_ignored=False):
        self.saturate = saturate
        self.writeback_threshold = writeback_threshold
        self.drain_ignored = drain_ignored
        self.core_reset()

    def core_reset(self):
        self.slices = [SliceModel(s, self.saturate) for s in range(SLICES)]
        self.clear_counters()
        self.threshold = 0
        self.drain_ignored_flag = False

    # The AXI reset returns only the slave to idle. Every register, the
    # threshold among them, keeps its value.
    def axi_reset(self):
        pass

    def clear_counters(self):
        self.rows_in = 0
        self.hits = 0
        self.misses = 0
        self.rows_out = 0

    def counters(self):
        return {"ROWS_IN": self.rows_in, "HITS": self.hits,
                "MISSES": self.misses, "ROWS_OUT": self.rows_out}

    def send_row(self, index, gradients):
        index &= INDEX_MASK
        hit, _, victim = self.slices[slice_of(index)].accept_row(index, gradients)
        self.rows_in = (self.rows_in + 1) & COUNTER_MASK
        if hit:
            self.hits = (self.hits + 1) & COUNTER_MASK
        else:
            self.misses = (self.misses + 1) & COUNTER_MASK
        if victim is None:
            return []
        self.rows_out = (self.rows_out + 1) & COUNTER_MASK
        return [victim]

    # Rows of different slices interleave freely on the drain stream, so only
    # the order within one slice is defined.
    def drain(self):
        drained = []
        for slice_model in self.slices:
            drained.extend(slice_model.drain())
        self.rows_out = (self.rows_out + len(drained)) & COUNTER_MASK
        return drained

    def evictions(self, slice_id):
        return list(self.slices[slice_id].evictions)

    # -------------------------------------------------------------------------
    # Register access
    # -------------------------------------------------------------------------

    # Rows leave the writeback buffer as soon as they are released here, so an
    # idle engine has every row free and no drain running. The model sends no
    # framing errors, so ERROR bit 0 reads 0.
    def read_register(self, address, free_rows=WRITEBACK_ROWS, drain_busy=False):
        offset = address & ADDRESS_MASK
        if offset == REGISTER_OFFSETS["STATUS"]:
            return (free_rows << 8) | int(drain_busy)
        if offset == REGISTER_OFFSETS["ERROR"]:
            return int(self.drain_ignored_flag) << 1
        if offset == REGISTER_OFFSETS["WB_THRESHOLD"]:
            return self.threshold
        counters = self.counters()
        for name in counters:
            if offset == REGISTER_OFFSETS[name]:
                return counters[name]
        return 0

    # Every writable bit is in byte 0, so the other strobes change nothing.
    # A drain start returns the drained rows. drain_busy is STATUS.DRAIN_BUSY
    # in the cycle before the write reaches the register. A start that finds
    # it set has no effect, since the running drain's rows were returned by
    # the call that started it. The set of DRAIN_IGNORED comes from a CTRL
    # write and its clear from an ERROR write, so the two never meet.
    def write_register(self, address, data, strobe=0xF, drain_busy=False):
        offset = address & ADDRESS_MASK
        if not strobe & 0x1:
            return []
        drained = []
        if offset == REGISTER_OFFSETS["CTRL"]:
            if data & 0x2:
                self.clear_counters()
            if data & 0x1:
                if not drain_busy:
                    drained = self.drain()
                elif self.drain_ignored:
                    self.drain_ignored_flag = True
        elif offset == REGISTER_OFFSETS["ERROR"]:
            if self.drain_ignored and data & 0x2:
                self.drain_ignored_flag = False
        elif offset == REGISTER_OFFSETS["WB_THRESHOLD"]:
            if self.writeback_threshold:
                self.threshold = data & THRESHOLD_MASK
        return drained

    # -------------------------------------------------------------------------
    # Ingress ready
    # -------------------------------------------------------------------------

    # The rule holds in_ready at 0 only at a row boundary. A field of 0 is
    # never above the count, and a field of 17 to 31 always is.
    def threshold_stop(self, free_rows):
        return free_rows < self.threshold
