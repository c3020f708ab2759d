# ============================================================================
# rsmp_model.py
# Bit-exact reference model of the Antigua-RSMP data path
# ============================================================================

from collections import namedtuple

Sample = namedtuple("Sample", "start ref beat0 beat1")
Settings = namedtuple("Settings", "first_start step start points set")

# An event's slot is the sample at which the search produced it. A bare
# close has no index or fraction and carries None in both.
Event = namedtuple("Event", "sweep flags data slot index fraction")

FLAG_VALID    = 2
FLAG_END      = 1
GUARD_SAMPLES = 32


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Analytic signal
# ----------------------------------------------------------------------------

HILBERT = {
    1:  2567,
    3:  753,
    5:  348,
    7:  165,
    9:  72,
    11: 26,
    13: 7,
    15: 1,
}


def hilbert(ref, s):
    """I and Q of sample s. Samples outside the list read as zero."""
    def r(n):
        return ref[n] if 0 <= n < len(ref) else 0

    acc = sum(c * (r(s - m) - r(s + m)) for m, c in HILBERT.items())
    return r(s), (acc + 2048) >> 12


# ----------------------------------------------------------------------------
# Vectoring CORDIC
# ----------------------------------------------------------------------------

ATAN_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81,
              41,   20,   10,   5,    3,    1,   1,   0]


def cordic(i, q):
    """Wrapped phase of (i, q) in units of 2^-16 turn, 0 to 65535."""
    x = wrap(i, 18)
    y = wrap(q, 18)
    z = 0

    # negation pre-rotation
    if x < 0:
        x = wrap(-x, 18)
        y = wrap(-y, 18)
        z = 32768

    for step, angle in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
            z += angle
        else:
            x, y = x - (y >> step), y + (x >> step)
            z -= angle
        x = wrap(x, 18)
        y = wrap(y, 18)

    return z & 0xFFFF


# ----------------------------------------------------------------------------
# Fraction divider
# ----------------------------------------------------------------------------

def divide(n, d):
    """6-bit restoring division, floor(64 n / d) for n < d, else 63."""
    remainder = n
    quotient = 0
    for bit in range(5, -1, -1):
        remainder *= 2
        if remainder >= d:
            quotient |= 1 << bit
            remainder -= d
    return quotient


# ----------------------------------------------------------------------------
# Interpolator
# ----------------------------------------------------------------------------

def tap_range(taps=8):
    if taps not in (6, 7, 8):
        raise ValueError("TAPS must be 6, 7 or 8")
    first = 4 - (taps + 1) // 2
    return range(first, first + taps)


def kernel(coef_words, coef_set, f):
    """Taps 0 to 7 of phase f, read as the two coefficient ports read them."""
    def halves(word):
        return [wrap(word, 16), wrap(word >> 16, 16)]

    direct = (coef_set << 6) | f
    mirror = (coef_set << 6) | (63 - f)

    # port 0 gives taps 0 to 3, port 1 gives taps 7 to 4
    low = halves(coef_words[direct]) + halves(coef_words[256 + direct])
    high = halves(coef_words[mirror]) + halves(coef_words[256 + mirror])
    return low + high[::-1]


def saturate16(value):
    return max(-32768, min(32767, value))


def interpolate(coef_words, coef_set, f, window, taps=8):
    """One output channel from the eight beat samples s - 3 to s + 4."""
    k = kernel(coef_words, coef_set, f)
    acc = sum(k[j] * window[j] for j in tap_range(taps))
    return saturate16((acc + 8192) >> 14)


def pack_pair(y0, y1):
    return ((y1 & 0xFFFF) << 16) | (y0 & 0xFFFF)


# ----------------------------------------------------------------------------
# Sweep search and output stream
# ----------------------------------------------------------------------------

def settings_for(schedule, s0):
    chosen = schedule[0]
    for record in schedule:
        if record.first_start <= s0:
            chosen = record
    return chosen


class Sweep:
    def __init__(self, s0, record):
        self.start = s0
        self.step = record.step & 0x7FFFFFFF
        self.target = record.start & 0x7FFFFFFF
        self.points = (record.points & 0xFFFF) or 65536
        self.coef_set = record.set & 3
        self.count = 0
        self.phase = 0


def run(stream, settings_schedule, coef_words, taps=8):
    """Output events in order, as the design sends them from sample 0 on.

    stream holds Sample tuples (or 4-tuples in the same order) with signed
    ADC values. Every flag before sample GUARD_SAMPLES is ignored.
    """
    stream = [Sample(*sample) for sample in stream]
    schedule = sorted((Settings(*record) for record in settings_schedule),
                      key=lambda record: record.first_start)
    ref = [sample.ref for sample in stream]
    events = []
    sweep = None
    overrun_close = None
    previous_phi = 0

    for n, sample in enumerate(stream):
        phi = cordic(*hilbert(ref, n))
        d = wrap(phi - previous_phi, 16)
        previous_phi = phi

        # overrun close, one slot after its pair
        if overrun_close is not None:
            events.append(Event(overrun_close, FLAG_END, 0, n, None, None))
            overrun_close = None

        # accepted start, closing an open sweep in its own slot
        if sample.start and n >= GUARD_SAMPLES:
            if sweep is not None:
                events.append(Event(sweep.start, FLAG_END, 0, n, None, None))
            sweep = Sweep(n, settings_for(schedule, n))
            continue

        if sweep is None:
            continue

        # interval n - 1 to n
        phase = wrap(sweep.phase + d, 32)
        if phase >= sweep.target:
            index = n - 1
            f = divide(sweep.target - sweep.phase, phase - sweep.phase)
            window = stream[index - 3:index + 5]
            y0 = interpolate(coef_words, sweep.coef_set, f,
                             [x.beat0 for x in window], taps)
            y1 = interpolate(coef_words, sweep.coef_set, f,
                             [x.beat1 for x in window], taps)
            sweep.count += 1
            last = sweep.count == sweep.points
            flags = FLAG_VALID | (FLAG_END if last else 0)
            events.append(Event(sweep.start, flags, pack_pair(y0, y1),
                                n, index, f))

            if last:
                sweep = None
                continue
            if phase >= sweep.target + sweep.step:
                overrun_close = sweep.start
                sweep = None
                continue
            sweep.target += sweep.step

        sweep.phase = phase

    return events

