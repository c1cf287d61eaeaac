import math

import numpy as np

SLOT_SAMPLES = 2048
WINDOW = 96
PREAMBLE_SYMBOLS = 32
PREAMBLE_SPAN = 2 * PREAMBLE_SYMBOLS
SUPPRESS = 3                                   # peak suppression distance D
PATTERNS = 128
LIBRARY_BYTES = 1024
PHASE_STEP = 64                                # symbols between stored phases
ATAN = (512, 302, 160, 81, 41, 20, 10, 5, 3, 1)


def clamp(value, low, high):
    return max(low, min(high, value))


def wrap_signed(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) % (1 << bits)) - half


# ROUNDING

def r4(v):
    return clamp((v + 128) >> 8, -8, 7)


def r8(v):
    return clamp((v + 8) >> 4, -128, 127)


# SYMBOLS AND PATTERNS

def qpsk(code):
    return (1 - 2 * (code & 1), 1 - 2 * ((code >> 1) & 1))


def qpsk_code(symbol):
    return int(symbol[0] < 0) | (int(symbol[1] < 0) << 1)


def pattern_code(library_bytes, k, m):
    byte = library_bytes[8 * k + (m >> 2)]
    return (byte >> (2 * (m & 3))) & 3


def pattern_symbol(library_bytes, k, m):
    return qpsk(pattern_code(library_bytes, k, m))


def pattern(library_bytes, k):
    return [pattern_symbol(library_bytes, k, m) for m in range(PREAMBLE_SYMBOLS)]


def candidates(config):
    return [(config['cand_base'] + j) % PATTERNS for j in range(config['cand_count'])]


# CORRELATION AND PEAKS

def correlate(samples, pattern_symbols, t):
    c_re = 0
    c_im = 0
    for m, (a, b) in enumerate(pattern_symbols):
        # Both samples of each symbol are summed, so the peak is unique at the burst's start
        first = samples[t + 2 * m]
        second = samples[t + 2 * m + 1]
        xr = r4(first[0]) + r4(second[0])
        xi = r4(first[1]) + r4(second[1])
        c_re += a * xr + b * xi
        c_im += a * xi - b * xr
    return c_re, c_im, abs(c_re) + abs(c_im)


def search_window(config):
    return range(config['nom'] - WINDOW, config['nom'] + WINDOW + 1)


def local_peaks(values):
    # A position at either end of the window has one neighbour only.
    kept = []
    for index, (mag, t) in enumerate(values):
        before = values[index - 1][0] if index > 0 else mag
        after = values[index + 1][0] if index + 1 < len(values) else mag
        if mag >= before and mag >= after:
            kept.append((mag, t))
    return kept


def lane_peaks(values):
    best = None
    second = None
    for mag, t in values:
        if best is None or mag > best[0]:
            if best is not None and t - best[1] <= SUPPRESS:
                best = (mag, t)
            else:
                best, second = (mag, t), best
        elif t - best[1] > SUPPRESS and (second is None or mag > second[0]):
            second = (mag, t)
    return best, second


def noise_floor_and_threshold(samples, config):
    first = config['nom'] - WINDOW
    last = config['nom'] + WINDOW + 2 * PREAMBLE_SYMBOLS - 1
    floor = 0
    for t in range(first, last + 1):
        i, q = samples[t]
        floor += abs(r4(i)) + abs(r4(q))
    threshold = max(config['thr_abs'], (floor * config['thr_rel']) >> 8)
    return floor, threshold


def near(peak, entry):
    return peak is not None and peak[2] == entry[2] and abs(entry[1] - peak[1]) <= SUPPRESS


def peak_pair(entries, thr):
    first = None
    second = None
    for entry in entries:
        if entry is None or entry[0] <= thr:
            continue
        if first is None or entry[0] > first[0]:
            old = first
            first = entry
            if not near(old, entry):
                second = old
            if near(second, entry):
                second = None
        elif not near(first, entry) and (second is None or entry[0] > second[0]):
            second = entry
    return first, second


def search(samples, library_bytes, config):
    entries = []
    for k in candidates(config):
        symbols = pattern(library_bytes, k)
        mags = [(correlate(samples, symbols, t)[2], t) for t in search_window(config)]
        for peak in lane_peaks(local_peaks(mags)):
            entries.append(None if peak is None else (peak[0], peak[1], k))
    floor, threshold = noise_floor_and_threshold(samples, config)
    first, second = peak_pair(entries, threshold)
    return {'entries': entries, 'floor': floor, 'threshold': threshold,
            'first': first, 'second': second}


# SECOND SEARCH

GAIN_STEP_SHIFT = 4                            # decision-directed step of 1/16
GAIN_STEP_DELAY = 3                            # step of symbol n enters the gain of symbol n+3
ACCUMULATOR_LIMIT = 1 << 17                    # G is 18 bits, Q.4 of the gain
SLICER_BITS = 5
ONSET_LENGTH = 8
ONSET_LEVEL = 8
RANGE_BEFORE = 16
RANGE_AFTER = 32
KEEP_STRONG = (1, 2)                           # 2 F2.mag >= P1.mag
KEEP_FLAT = (5, 16)                            # 16 (R2.mag - R3.mag) < 5 R2.mag
KEEP_CLOSE = (3, 4)                            # 4 F2.mag >= 3 P1.mag


def read_span(config):
    return range(config['nom'] - WINDOW, config['nom'] + WINDOW + PREAMBLE_SPAN)


def half_gains(samples, start, symbols):
    gains = []
    for half in range(2):
        c_re = 0
        c_im = 0
        for m in range(16 * half, 16 * half + 16):
            a, b = symbols[m]
            t = start + 2 * m
            yr = r8(samples[t][0])
            yi = r8(samples[t][1])
            c_re += a * yr + b * yi
            c_im += a * yi - b * yr
        # All 16 products at -256 give 2,048, one past the 12-bit range
        gains.append((min((c_re + 1) >> 1, 2047), min((c_im + 1) >> 1, 2047)))
    return gains


def slicer_gain(gain):
    shift = max(0, max(abs(gain[0]), abs(gain[1])).bit_length() - (SLICER_BITS - 1))
    return (gain[0] >> shift, gain[1] >> shift)


def gain_step(error, d):
    return ((error[0] * d[0] + error[1] * d[1]) >> GAIN_STEP_SHIFT,
            (error[1] * d[0] - error[0] * d[1]) >> GAIN_STEP_SHIFT)


def rebuild_residual(samples, config, first, library_bytes):
    """Residual of P1's rebuilt burst over the search reads: w, v = r4(w), and the tracker's symbols."""
    start = first[1]
    symbols = pattern(library_bytes, first[2])
    g0, g1 = half_gains(samples, start, symbols)
    slope = (g1[0] - g0[0], g1[1] - g0[1])

    # The preamble is always sent whole, even when BURST_LEN is shorter
    length = max(config['burst_len'], PREAMBLE_SYMBOLS)
    accumulator = None
    gains = []
    steps = []
    decisions = []
    w = {}
    rebuilt = (0, 0)
    for s in read_span(config):
        x = samples[s]
        k = s - start
        if k < 0 or (k >> 1) >= length:
            w[s] = x
            continue
        n = k >> 1
        if k & 1 == 0:
            if n < PREAMBLE_SYMBOLS:
                accumulator = (16 * g0[0] + (n - 8) * slope[0], 16 * g0[1] + (n - 8) * slope[1])
                d = symbols[n]
            else:
                late = steps[n - GAIN_STEP_DELAY]
                accumulator = tuple(clamp(accumulator[index] + slope[index] + 16 * late[index],
                                          -ACCUMULATOR_LIMIT, ACCUMULATOR_LIMIT - 1) for index in range(2))
            gain = (clamp(accumulator[0] >> 4, -2048, 2047), clamp(accumulator[1] >> 4, -2048, 2047))
            if n >= PREAMBLE_SYMBOLS:
                c = slicer_gain(gain)
                y = (r8(x[0]), r8(x[1]))
                z = (c[0] * y[0] + c[1] * y[1], c[0] * y[1] - c[1] * y[0])
                d = slicer(z)
            rebuilt = (gain[0] * d[0] - gain[1] * d[1], gain[0] * d[1] + gain[1] * d[0])
            gains.append(gain)
            decisions.append(d)
            steps.append(gain_step((x[0] - rebuilt[0], x[1] - rebuilt[1]), d))
        w[s] = (clamp(x[0] - rebuilt[0], -2048, 2047), clamp(x[1] - rebuilt[1], -2048, 2047))
    v = {s: (r4(w[s][0]), r4(w[s][1])) for s in w}
    return {'half_gains': (g0, g1), 'gains': gains, 'decisions': decisions, 'w': w, 'v': v}


def residual_threshold(v, config):
    floor = sum(abs(a) + abs(b) for a, b in v.values())
    return floor, max(config['thr_abs'], (floor * config['thr_rel']) >> 8)


def onset(v, config):
    terms = [abs(v[s][0]) + abs(v[s][1]) for s in read_span(config)]
    low = config['nom'] - WINDOW
    for index in range(len(terms) - ONSET_LENGTH + 1):
        if sum(terms[index:index + ONSET_LENGTH]) >= ONSET_LEVEL:
            return low + index
    return None


def round_positions(t, config):
    if t is None:
        return None
    lo = max(config['nom'] - WINDOW, t - RANGE_BEFORE)
    hi = min(config['nom'] + WINDOW, t + RANGE_AFTER)
    return (lo, hi) if lo <= hi else None


def correlate_rounded(v, pattern_symbols, t):
    c_re = 0
    c_im = 0
    for m, (a, b) in enumerate(pattern_symbols):
        xr = v[t + 2 * m][0] + v[t + 2 * m + 1][0]
        xi = v[t + 2 * m][1] + v[t + 2 * m + 1][1]
        c_re += a * xr + b * xi
        c_im += a * xi - b * xr
    return abs(c_re) + abs(c_im)


def residual_entries(v, library_bytes, config, positions):
    lo, hi = positions
    entries = []
    for k in candidates(config):
        symbols = pattern(library_bytes, k)
        mags = [(correlate_rounded(v, symbols, t), t) for t in range(lo, hi + 1)]
        for peak in lane_peaks(local_peaks(mags)):
            entries.append(None if peak is None else (peak[0], peak[1], k))
    return entries


def choose_second(first, f2, r2, r3, confirmation, threshold):
    if f2 is None:
        return r2
    strong = KEEP_STRONG[1] * f2[0] >= KEEP_STRONG[0] * first[0]
    if r2 is None:
        flat = True
    elif r3 is None:
        flat = False
    else:
        flat = KEEP_FLAT[1] * (r2[0] - r3[0]) < KEEP_FLAT[0] * r2[0]

    # Another candidate's image of P1 leaves almost nothing at F2 once P1 is
    # removed. A failed rebuild near equal powers can remove the weaker
    # preamble too, so an F2 within 3/4 of P1 needs no confirmation.
    confirmed = 2 * confirmation > threshold or KEEP_CLOSE[1] * f2[0] >= KEEP_CLOSE[0] * first[0]
    agree = r2 is not None and near(r2, f2)
    return f2 if (strong and flat and confirmed) or agree else r2


def second_search(samples, library_bytes, config, found):
    first = found['first']
    f2 = found['second']
    residual = rebuild_residual(samples, config, first, library_bytes)
    floor, threshold = residual_threshold(residual['v'], config)
    confirmation = None if f2 is None else correlate_rounded(residual['v'], pattern(library_bytes, f2[2]), f2[1])
    t = onset(residual['v'], config)
    positions = round_positions(t, config)
    entries = []
    r2 = r3 = None
    if positions is not None:
        entries = residual_entries(residual['v'], library_bytes, config, positions)
        kept = [e for e in entries if e is not None and not near(first, e)]
        r2, r3 = peak_pair(kept, threshold)
    residual.update(floor=floor, threshold=threshold, confirmation=confirmation, onset=t, positions=positions,
                    entries=entries, r2=r2, r3=r3)
    return residual


def find_bursts(samples, library_bytes, config):
    """First search, then the second search on P1's residual; 'second' is the P2 that goes to the LS."""
    found = search(samples, library_bytes, config)
    found['first_second'] = found['second']
    found['residual'] = None
    if found['first'] is None:
        found['second'] = None
        return found
    residual = second_search(samples, library_bytes, config, found)
    found['residual'] = residual
    found['second'] = choose_second(found['first'], found['first_second'], residual['r2'], residual['r3'],
                                    residual['confirmation'], residual['threshold'])
    return found


# JOINT LEAST SQUARES

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def known_symbol(t, start, pattern_symbols):
    offset = t - start
    if 0 <= offset < PREAMBLE_SPAN:
        return pattern_symbols[offset >> 1]
    return (0, 0)


def ls_divide(num, det):
    quotient = (abs(num) * 16 + (det >> 1)) // det
    return clamp(quotient if num >= 0 else -quotient, -2048, 2047)


def ls_solve(samples, tA, pA, tB, pB):
    raa = 0
    rbb = 0
    rab = (0, 0)
    ca = (0, 0)
    cb = (0, 0)
    instants = [tA + 2 * m for m in range(PREAMBLE_SYMBOLS)] + [tB + 2 * n for n in range(PREAMBLE_SYMBOLS)]
    for t in instants:
        a = known_symbol(t, tA, pA)
        b = known_symbol(t, tB, pB)
        y = (r8(samples[t][0]), r8(samples[t][1]))
        raa += a[0] * a[0] + a[1] * a[1]
        rbb += b[0] * b[0] + b[1] * b[1]
        rab = cadd(rab, cmul(conj(a), b))
        ca = cadd(ca, cmul(conj(a), y))
        cb = cadd(cb, cmul(conj(b), y))

    det = raa * rbb - (rab[0] * rab[0] + rab[1] * rab[1])
    num_a = csub((rbb * ca[0], rbb * ca[1]), cmul(rab, cb))
    num_b = csub((raa * cb[0], raa * cb[1]), cmul(conj(rab), ca))
    result = {'raa': raa, 'rbb': rbb, 'rab': rab, 'ca': ca, 'cb': cb, 'det': det,
              'num_a': num_a, 'num_b': num_b,
              'gain_a': None, 'gain_b': None, 'angle_a': None, 'angle_b': None}
    if det > 0:
        result['gain_a'] = (ls_divide(num_a[0], det), ls_divide(num_a[1], det))
        result['gain_b'] = (ls_divide(num_b[0], det), ls_divide(num_b[1], det))
        result['angle_a'] = cordic_angle(*result['gain_a'])
        result['angle_b'] = cordic_angle(*result['gain_b'])
    return result


def cordic_angle(gr, gi):
    return cordic_vector(gr << 2, gi << 2)


def cordic_vector(x, y):
    a = 0
    if x < 0:
        x, y, a = -x, -y, 2048
    for i, step in enumerate(ATAN):
        if y >= 0:
            x, y, a = x + (y >> i), y - (x >> i), a + step
        else:
            x, y, a = x - (y >> i), y + (x >> i), a - step
    return a % 4096


# PHASE TABLE

COS_TABLE = [int(math.floor(63 * math.cos(2 * math.pi * i / 256) + 0.5)) for i in range(64)]
SIN_TABLE = [int(math.floor(63 * math.sin(2 * math.pi * i / 256) + 0.5)) for i in range(64)]


def derotate(w, f):
    quadrant = (f >> 6) & 3
    c = COS_TABLE[f & 63]
    s = SIN_TABLE[f & 63]
    wr, wi = w
    wr, wi = ((wr, wi), (wi, -wr), (-wr, -wi), (-wi, wr))[quadrant]
    return (wr * c + wi * s, wi * c - wr * s)


def phase_vector(f):
    quadrant = (f >> 6) & 3
    c = COS_TABLE[f & 63]
    s = SIN_TABLE[f & 63]
    return ((c, s), (-s, c), (-c, -s), (s, -c))[quadrant]


def rotate(d, f):
    return cmul(d, phase_vector(f))


# CANCELLATION LANE

def slicer(z):
    return (-1 if z[0] < 0 else 1, -1 if z[1] < 0 else 1)


def loop_gains(config, n, stepping_b, shift=0):
    kp = min(config['kp'] + shift, 7)
    ki = min(config['ki'] + shift, 7)
    counter = min(n, 48)
    if stepping_b and counter == 48:
        return max(kp - 2, 0), max(ki - 2, 0)
    return kp, ki


def gain_shift(gain_a, gain_b):
    # Lane B's loop gains rise by about log2 |gA| / |gB|, at most 3
    a = gain_size(gain_a)
    b = gain_size(gain_b)
    return sum(1 for k in (1, 2, 3) if a >= (b << (2 * k - 1)))


def last_slope(phases, end_phase, burst_len):
    # The last segment's phase change, scaled to 64 symbols
    length = burst_len - PHASE_STEP * (len(phases) - 1)
    delta = wrap_signed(end_phase - phases[-1], 12)
    quotient = (abs(delta) * PHASE_STEP + (length >> 1)) // length
    return clamp(quotient if delta >= 0 else -quotient, -2048, 2047)


def interpolate_phase(phases, slope, m):
    j = m >> 6
    rest = m & 63
    if j + 1 < len(phases):
        delta = wrap_signed(phases[j + 1] - phases[j], 12)
    else:
        delta = slope
    return ((phases[j] + ((delta * rest) >> 6)) % 4096) >> 4


def pass_amplitude(total, count):
    if count == 0:
        return 0
    return min(4095, (8 * max(total, 0) + ((63 * count) >> 1)) // (63 * count))


def rebuild_other(t, other, use_decisions, previous, burst_len):
    m = (t - other['start']) >> 1
    if not use_decisions:
        if 0 <= m < PREAMBLE_SYMBOLS:
            p = other['preamble'][m]
            g = cmul(other['gain'], p)
            return ((g[0] + 8) >> 4, (g[1] + 8) >> 4)
        return (0, 0)
    if 0 <= m < burst_len:
        d = qpsk(previous['decisions'][m])
        v = rotate(d, interpolate_phase(previous['phases'], previous['slope'], m))
        amplitude = previous['amplitude']
        return ((amplitude * v[0] + 512) >> 10, (amplitude * v[1] + 512) >> 10)
    return (0, 0)


def cancel_pass(samples, own, other, pass_number, previous_other, config, stepping_b):
    burst_len = config['burst_len']

    # Lane B (the weaker burst) trusts A's decisions from pass 2, but lane A
    # waits for B's decisions of pass 2, the first taken with A removed.
    use_decisions = pass_number >= own['first_decision_pass']
    acc = own['angle'] << 12
    shift = own.get('gain_shift', 0)
    preamble_re = 0
    preamble_im = 0
    integ = own.get('integ', 0)
    e_prev = 0
    total = 0
    count = 0
    trace = []
    decisions = []
    phases = []
    soft_bits = []

    for n in range(burst_len):
        t = own['start'] + 2 * n
        past = t >= SLOT_SAMPLES
        if past:
            x = (0, 0)
            r = (0, 0)
        else:
            x = (r8(samples[t][0]), r8(samples[t][1]))
            r = rebuild_other(t, other, use_decisions, previous_other, burst_len)
        w = (clamp(x[0] - r[0], -127, 127), clamp(x[1] - r[1], -127, 127))

        # Correlation of the own preamble with the cancelled input
        if n < PREAMBLE_SYMBOLS:
            a, b = own['preamble'][n]
            preamble_re += a * w[0] + b * w[1]
            preamble_im += a * w[1] - b * w[0]

        if n % PHASE_STEP == 0:
            phases.append(acc >> 12)
        f = acc >> 16
        z = derotate(w, f)
        d = slicer(z)
        e = 0 if past else d[0] * z[1] - d[1] * z[0]

        # The integral step takes the previous error, which keeps it out of the one-cycle loop
        kp, ki = loop_gains(config, n, stepping_b, shift)
        acc = (acc + (e << kp) + (integ >> 8)) % (1 << 24)
        integ = clamp(integ + (e_prev << ki), -(1 << 23), (1 << 23) - 1)
        e_prev = e

        if past:
            soft = (0, 0)
        else:
            soft = (clamp(z[0] >> config['sb_shift'], -32, 31), clamp(z[1] >> config['sb_shift'], -32, 31))
            total += d[0] * z[0] + d[1] * z[1]
            count += 1
        decisions.append(qpsk_code(d))
        soft_bits.append(soft)
        trace.append({'n': n, 't': t, 'past': past, 'x': x, 'r': r, 'w': w, 'f': f, 'z': z,
                      'd': d, 'e': e, 'acc': acc, 'integ': integ, 'soft': soft})

    end_phase = acc >> 12
    if (preamble_re, preamble_im) == (0, 0):
        next_angle = own['angle']
    else:
        next_angle = cordic_vector(preamble_re, preamble_im)
    return {'trace': trace, 'decisions': decisions, 'phases': phases, 'soft': soft_bits,
            'end_phase': end_phase, 'slope': last_slope(phases, end_phase, burst_len),
            'amplitude': pass_amplitude(total, count), 'sum': total, 'count': count,
            'correlation': (preamble_re, preamble_im), 'next_angle': next_angle, 'integ': integ}


def lane_bursts(results):
    a = {'start': results['position_a'], 'preamble': results['pattern_symbols_a'],
         'gain': results['gain_a'], 'angle': results['angle_a'], 'first_decision_pass': 3, 'gain_shift': 0}
    b = {'start': results['position_b'], 'preamble': results['pattern_symbols_b'],
         'gain': results['gain_b'], 'angle': results['angle_b'], 'first_decision_pass': 2,
         'gain_shift': gain_shift(results['gain_a'], results['gain_b'])}
    return a, b


def run_passes(samples, results, config, stepping_b=False):
    burst_a, burst_b = lane_bursts(results)
    passes = []
    previous = {'A': None, 'B': None}
    for pass_number in range(1, config['passes'] + 1):
        lane_a = cancel_pass(samples, burst_a, burst_b, pass_number, previous['B'], config, stepping_b)
        lane_b = cancel_pass(samples, burst_b, burst_a, pass_number, previous['A'], config, stepping_b)
        previous = {'A': lane_a, 'B': lane_b}
        passes.append(previous)

        # The next pass starts from the angle of the own preamble in this pass's
        # input, and its loop keeps the integral of this pass's end. Lane B's
        # pass 1 follows A's carrier under A's data, so its integral is kept
        # only from pass 2 on.
        burst_a = dict(burst_a, angle=lane_a['next_angle'], integ=lane_a['integ'])
        burst_b = dict(burst_b, angle=lane_b['next_angle'], integ=lane_b['integ'] if pass_number >= 2 else 0)
    return passes


def pack_beat(soft_a, soft_b):
    fields = (soft_a[0], soft_a[1], soft_b[0], soft_b[1])
    data = 0
    for index, value in enumerate(fields):
        data |= (value & 63) << (6 * index)
    return data


def slot_beats(last_pass, burst_len):
    beats = []
    for n in range(burst_len):
        data = pack_beat(last_pass['A']['soft'][n], last_pass['B']['soft'][n])
        beats.append((int(n == burst_len - 1), data))
    return beats


# SLOT

def gain_size(gain):
    return gain[0] * gain[0] + gain[1] * gain[1]


def swap_bursts(results):
    swapped = {}
    for key, value in results.items():
        if key.endswith('_a'):
            swapped[key[:-2] + '_b'] = value
        elif key.endswith('_b'):
            swapped[key[:-2] + '_a'] = value
    return swapped


def process_slot(samples, library_bytes, config, stepping_b=False):
    slot = {'outcome': None, 'search': None, 'ls': None, 'results': None,
            'passes': [], 'beats': []}
    if len(samples) < SLOT_SAMPLES:
        slot['outcome'] = 'short'
        return slot

    found = find_bursts(samples, library_bytes, config)
    slot['search'] = found
    if found['second'] is None:
        slot['outcome'] = 'aborted'
        return slot

    mag_a, t_a, k_a = found['first']
    mag_b, t_b, k_b = found['second']
    symbols_a = pattern(library_bytes, k_a)
    symbols_b = pattern(library_bytes, k_b)
    ls = ls_solve(samples, t_a, symbols_a, t_b, symbols_b)
    slot['ls'] = ls
    if ls['det'] <= 0:
        slot['outcome'] = 'aborted'
        return slot

    results = {'position_a': t_a, 'position_b': t_b, 'pattern_a': k_a, 'pattern_b': k_b,
               'pattern_symbols_a': symbols_a, 'pattern_symbols_b': symbols_b,
               'gain_a': ls['gain_a'], 'gain_b': ls['gain_b'],
               'angle_a': ls['angle_a'], 'angle_b': ls['angle_b']}

    # Lane A takes the stronger burst by its LS gain, since interference can
    # lift the weaker burst's correlation peak above the stronger one's.
    if gain_size(ls['gain_b']) > gain_size(ls['gain_a']):
        results = swap_bursts(results)
    slot['results'] = results
    slot['passes'] = run_passes(samples, results, config, stepping_b)
    slot['beats'] = slot_beats(slot['passes'][-1], config['burst_len'])
    slot['outcome'] = 'done'
    return slot


# REGISTERS

REGISTER_ADDRESS = {'NOM': 0x004, 'CAND': 0x008, 'THRESH': 0x00C, 'LOOP': 0x010, 'BURST': 0x014}
READ_ONLY = (0x000, 0x018, 0x01C, 0x020, 0x024)
LIBRARY_BASE = 0x400
LIBRARY_END = 0x7FC


def reset_registers():
    return {'NOM': 96, 'CAND': 16 << 8, 'THRESH': (64 << 16) | 16,
            'LOOP': (8 << 8) | (2 << 4) | 3, 'BURST': (3 << 16) | 1024}


def register_value(name, data):
    if name == 'NOM':
        value = data & 0x3FF
        return value if 96 <= value <= 700 else None
    if name == 'CAND':
        value = data & 0x1F7F
        return value if 1 <= (value >> 8) <= 16 else None
    if name == 'THRESH':
        return data & 0x07FF00FF
    if name == 'LOOP':
        return data & 0xF77
    value = data & 0x307FF
    length = value & 0x7FF
    passes = value >> 16
    return value if 1 <= length <= 1024 and 1 <= passes <= 3 else None


def register_write(registers, library_bytes, address, data):
    if address % 4 != 0:
        return False
    if LIBRARY_BASE <= address <= LIBRARY_END:
        word = (address - LIBRARY_BASE) >> 2
        for index in range(4):
            library_bytes[4 * word + index] = (data >> (8 * index)) & 0xFF
        return True
    for name, register_address in REGISTER_ADDRESS.items():
        if address == register_address:
            value = register_value(name, data)
            if value is None:
                return False
            registers[name] = value
            return True
    return False


def config_from_registers(registers):
    return {'nom': registers['NOM'],
            'cand_base': registers['CAND'] & 0x7F,
            'cand_count': (registers['CAND'] >> 8) & 0x1F,
            'thr_rel': registers['THRESH'] & 0xFF,
            'thr_abs': (registers['THRESH'] >> 16) & 0x7FF,
            'kp': registers['LOOP'] & 7,
            'ki': (registers['LOOP'] >> 4) & 7,
            'sb_shift': (registers['LOOP'] >> 8) & 15,
            'burst_len': registers['BURST'] & 0x7FF,
            'passes': (registers['BURST'] >> 16) & 3}


def registers_from_config(config):
    return {'NOM': config['nom'],
            'CAND': config['cand_base'] | (config['cand_count'] << 8),
            'THRESH': config['thr_rel'] | (config['thr_abs'] << 16),
            'LOOP': config['kp'] | (config['ki'] << 4) | (config['sb_shift'] << 8),
            'BURST': config['burst_len'] | (config['passes'] << 16)}


DEFAULT_CONFIG = config_from_registers(reset_registers())


# STREAM

def run_stream(stream, library_bytes, registers=None, midwrites=(), stepping_b=False):
    """stream: (tag, i, q) per sample; midwrites: (sample_index, address, data)."""
    registers = dict(reset_registers() if registers is None else registers)
    library_bytes = list(library_bytes)
    pending = sorted(enumerate(midwrites), key=lambda item: (item[1][0], item[0]))
    pending = [write for _, write in pending]
    beats = []
    slots = []
    status = {'done': 0, 'short': 0, 'aborted': 0}
    current = None

    def close(slot):
        outcome = process_slot(slot['samples'], library_bytes, slot['config'], stepping_b)
        status[outcome['outcome']] += 1
        slot['outcome'] = outcome
        slots.append(slot)
        for last, data in outcome['beats']:
            beats.append((last, slot['tag'], data))

    for index, (tag, i, q) in enumerate(stream):
        while pending and pending[0][0] <= index:
            _, address, data = pending.pop(0)
            # Library timing against a running search is free, so the model cannot predict it.
            if LIBRARY_BASE <= address <= LIBRARY_END:
                raise ValueError('library writes in mid-stream are not modelled')
            register_write(registers, library_bytes, address, data)

        if current is not None and tag != current['tag']:
            close(current)
            current = None
        if current is None:
            current = {'tag': tag, 'start': index, 'samples': [],
                       'config': config_from_registers(registers)}
        current['samples'].append((i, q))
        if len(current['samples']) == SLOT_SAMPLES:
            close(current)
            current = None

    counters = tuple(status[name] % (1 << 16) for name in ('done', 'short', 'aborted'))
    return {'beats': beats, 'status': counters, 'slots': slots, 'open_slot': current}


# SIGNAL GENERATION

SAMPLE_MAX = 2047
UNIT_GAIN = 800                                # 12-bit units a component for gain 1.0


def random_library(seed):
    generator = np.random.RandomState(seed)
    return [int(v) for v in generator.randint(0, 256, LIBRARY_BYTES)]


def burst_symbols(library_bytes, k, length, generator):
    codes = [pattern_code(library_bytes, k, m) for m in range(min(length, PREAMBLE_SYMBOLS))]
    if length > PREAMBLE_SYMBOLS:
        codes += [int(c) for c in generator.randint(0, 4, length - PREAMBLE_SYMBOLS)]
    return codes


def burst_waveform(codes, start, gain, offset, length=SLOT_SAMPLES):
    position = np.arange(length)
    index = (position - start) >> 1
    active = (position >= start) & (index < len(codes))
    table = np.array([complex(*qpsk(c)) for c in codes] + [0j])
    symbols = table[np.where(active, index, len(codes))]
    turn = np.exp(2j * np.pi * offset * (position - start) / 2.0)
    return UNIT_GAIN * gain * symbols * turn


def make_slot(library_bytes, bursts, noise, seed, length=SLOT_SAMPLES):
    """bursts: dicts with start, pattern, gain (complex), symbols, optional offset (cycles a symbol)."""
    generator = np.random.RandomState(seed)
    signal = np.zeros(length, dtype=complex)
    codes = []
    for burst in bursts:
        burst_codes = burst_symbols(library_bytes, burst['pattern'], burst['symbols'], generator)
        codes.append(burst_codes)
        signal += burst_waveform(burst_codes, burst['start'], burst['gain'], burst.get('offset', 0.0), length)
    signal += noise * (generator.standard_normal(length) + 1j * generator.standard_normal(length))
    i = np.clip(np.round(signal.real), -SAMPLE_MAX - 1, SAMPLE_MAX).astype(int)
    q = np.clip(np.round(signal.imag), -SAMPLE_MAX - 1, SAMPLE_MAX).astype(int)
    samples = [(int(a), int(b)) for a, b in zip(i, q)]
    return samples, codes


def symbol_errors(decisions, codes, start, burst_len):
    errors = 0
    checked = 0
    for n in range(min(burst_len, len(codes))):
        if start + 2 * n >= SLOT_SAMPLES:
            break
        checked += 1
        errors += decisions[n] != codes[n]
    return errors, checked
