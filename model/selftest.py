#!/usr/bin/env python3
import cmath
import math
import os
import sys

import ercolano_model as model

results = []


def check(name, passed, detail=''):
    results.append(passed)
    print('%s %s%s' % ('PASS' if passed else 'FAIL', name, ': ' + detail if detail else ''))


# A deliberately wrong table entry, to see the self-test fail
if os.environ.get('ERCOLANO_SELFTEST_PERTURB'):
    model.SIN_TABLE[16] += 1


# ROUNDING

r4_cases = {127: 0, 128: 1, -128: 0, -129: -1, 1919: 7, 1920: 7, 2047: 7, -1920: -7, -1921: -8, -2048: -8}
r4_bad = {v: model.r4(v) for v, want in r4_cases.items() if model.r4(v) != want}
check('r4 edges', not r4_bad, 'mismatches %s' % r4_bad if r4_bad else '%d values' % len(r4_cases))

r8_cases = {7: 0, 8: 1, -8: 0, -9: -1, 2023: 126, 2024: 127, 2047: 127, -2040: -127, -2041: -128, -2048: -128}
r8_bad = {v: model.r8(v) for v, want in r8_cases.items() if model.r8(v) != want}
check('r8 edges', not r8_bad, 'mismatches %s' % r8_bad if r8_bad else '%d values' % len(r8_cases))


# PATTERNS AND CORRELATION

library = [0] * model.LIBRARY_BYTES
library[8 * 5 + 2] = 0xE4
symbols = [model.pattern_symbol(library, 5, m) for m in range(8, 12)]
check('pattern symbols', symbols == [(1, 1), (-1, 1), (1, -1), (-1, -1)], str(symbols))

flat = [(256, 0)] * 300
c_re, c_im, mag = model.correlate(flat, model.pattern(library, 0), 10)
check('correlation', (c_re, c_im, mag) == (64, -64, 128), 'C = %d%+dj, mag %d' % (c_re, c_im, mag))

floor_samples = [(256, -256)] * 400
config = dict(model.DEFAULT_CONFIG)
floor_default = model.noise_floor_and_threshold(floor_samples, config)
config['thr_rel'] = 64
floor_scaled = model.noise_floor_and_threshold(floor_samples, config)
check('noise floor and threshold', floor_default == (512, 64) and floor_scaled == (512, 128),
      'floor %d, thr %d at THR_REL 16, %d at 64' % (floor_default[0], floor_default[1], floor_scaled[1]))


# PEAK RULES

peaks = model.lane_peaks([(10, 0), (50, 1), (40, 2), (45, 4), (30, 5), (20, 10), (35, 11)])
check('lane peaks, suppression', peaks == ((50, 1), (35, 11)), str(peaks))

peaks = model.lane_peaks([(30, 95), (185, 100), (190, 101), (150, 102), (60, 105), (90, 160), (40, 170)])
check('lane peaks, weak burst after a strong neighbour', peaks == ((190, 101), (90, 160)), str(peaks))

peaks = model.lane_peaks([(90, 40), (185, 100), (190, 101), (150, 102)])
check('lane peaks, weak burst before a strong neighbour', peaks == ((190, 101), (90, 40)), str(peaks))

# Ties pass, and each end of the window is compared with its one neighbour
kept = model.local_peaks([(5, 0), (5, 1), (3, 2), (4, 3), (4, 4), (2, 5), (6, 6)])
check('local peaks, ties and window ends', kept == [(5, 0), (5, 1), (4, 3), (4, 4), (6, 6)], str(kept))

pair = model.peak_pair([(100, 50, 1), (90, 52, 1), (80, 120, 3), None, (60, 200, 4), (120, 121, 5)], 70)
check('peak pairing', pair == ((120, 121, 5), (100, 50, 1)), str(pair))

pair = model.peak_pair([(100, 50, 1), (80, 56, 1), (110, 53, 1)], 0)
check('peak pairing, second emptied', pair == ((110, 53, 1), None), str(pair))

# Nearness holds within one pattern only
pair = model.peak_pair([(100, 50, 1), (90, 52, 1)], 0)
other = model.peak_pair([(100, 50, 1), (90, 52, 2)], 0)
level = model.peak_pair([(90, 50, 1), (100, 50, 2), (80, 53, 2)], 0)
check('peak pairing, close starts of two patterns',
      pair == ((100, 50, 1), None) and other == ((100, 50, 1), (90, 52, 2)) and level == ((100, 50, 2), (90, 50, 1)),
      '%s %s %s' % (pair, other, level))


# JOINT LEAST SQUARES

library = model.random_library(7)
pattern_a = model.pattern(library, 11)
pattern_b = model.pattern(library, 12)
gain_a = (40, 10)
gain_b = (-15, 25)
samples = [(0, 0)] * model.SLOT_SAMPLES
for t in range(model.SLOT_SAMPLES):
    a = model.known_symbol(t, 100, pattern_a)
    b = model.known_symbol(t, 131, pattern_b)
    y = model.cadd(model.cmul(gain_a, a), model.cmul(gain_b, b))
    samples[t] = (16 * y[0], 16 * y[1])
ls = model.ls_solve(samples, 100, pattern_a, 131, pattern_b)
exact = ls['gain_a'] == (640, 160) and ls['gain_b'] == (-240, 400)
check('LS exact', exact and ls['raa'] == 98 and ls['rbb'] == 96 and ls['det'] > 0,
      'Raa %d Rbb %d det %d gains %s %s' % (ls['raa'], ls['rbb'], ls['det'], ls['gain_a'], ls['gain_b']))

true_a = 1.0 * cmath.exp(0.7j)
true_b = 0.6 * cmath.exp(-2.1j)
bursts = [{'start': 70, 'pattern': 11, 'gain': true_a, 'symbols': 32},
          {'start': 103, 'pattern': 12, 'gain': true_b, 'symbols': 32}]
samples, _ = model.make_slot(library, bursts, 0.0, 1)
ls = model.ls_solve(samples, 70, pattern_a, 103, pattern_b)
error = 0
for got, want in ((ls['gain_a'], true_a), (ls['gain_b'], true_b)):
    want = want * model.UNIT_GAIN
    error = max(error, abs(got[0] - want.real), abs(got[1] - want.imag))
check('LS noiseless two-burst slot', error <= 12, 'worst gain error %.1f (Q.4, limit 12)' % error)



# SECOND SEARCH

library = model.random_library(7)
pattern_a = model.pattern(library, 11)
config = dict(model.DEFAULT_CONFIG, burst_len=256)
samples = [(0, 0)] * model.SLOT_SAMPLES
codes = [model.qpsk_code(p) for p in pattern_a] + [(3 * n + n // 7) % 4 for n in range(32, 256)]
for t in range(40, 40 + 512):
    d = model.qpsk(codes[(t - 40) >> 1])
    samples[t] = tuple(16 * v for v in model.cmul((40, 10), d))
gains = model.half_gains(samples, 40, pattern_a)
residual = model.rebuild_residual(samples, config, (0, 40, 11), library)
span = [s for s in model.read_span(config) if 40 <= s]
check('second search, noiseless burst rebuilt exactly',
      gains == [(640, 160), (640, 160)] and all(residual['w'][s] == (0, 0) for s in span)
      and model.onset(residual['v'], config) is None,
      'half gains %s, residual left at %d samples' % (gains, sum(residual['w'][s] != (0, 0) for s in span)))

# The second half of the preamble at another gain, so the preamble gain is interpolated
for t in range(40 + 32, 40 + 64):
    d = model.qpsk(codes[(t - 40) >> 1])
    samples[t] = tuple(16 * v for v in model.cmul((24, 26), d))
residual = model.rebuild_residual(samples, config, (0, 40, 11), library)
want = [(max(-2048, min(2047, (16 * 640 + (n - 8) * (384 - 640)) >> 4)),
         max(-2048, min(2047, (16 * 160 + (n - 8) * (416 - 160)) >> 4))) for n in range(32)]
check('second search, preamble gain interpolated between the halves',
      residual['half_gains'] == ((640, 160), (384, 416)) and residual['gains'][:32] == want,
      'g(0) %s, g(8) %s, g(24) %s, g(31) %s' % tuple(residual['gains'][n] for n in (0, 8, 24, 31)))

# A gain step at data symbol 40 first reaches the gain of symbol 43
for t in range(40, 40 + 512):
    d = model.qpsk(codes[(t - 40) >> 1])
    gain = (40, 10) if (t - 40) >> 1 < 40 else (48, 10)
    samples[t] = tuple(16 * v for v in model.cmul(gain, d))
residual = model.rebuild_residual(samples, config, (0, 40, 11), library)
changed = [n for n in range(32, len(residual['gains'])) if residual['gains'][n] != (640, 160)]
check('second search, gain step three symbols late', changed[:1] == [43],
      'first changed gain at symbol %s, %s' % (changed[:1], residual['gains'][43]))

# A gain ramp of (8, -6) a symbol, which a step alone would trail by about 200
for t in range(40, 40 + 512):
    n = (t - 40) >> 1
    d = model.qpsk(codes[n])
    samples[t] = model.cmul((400 + 8 * n, 100 - 6 * n), d)
residual = model.rebuild_residual(samples, config, (0, 40, 11), library)
worst = max(max(abs(a), abs(b)) for s in span for a, b in (residual['w'][s],))
check('second search, preamble slope carried into the data', worst <= 32 and model.onset(residual['v'], config) is None,
      'half gains %s, largest residual component %d (limit 32)' % (residual['half_gains'], worst))

# A 16-symbol BURST_LEN still has its whole preamble taken off
short = dict(config, burst_len=16)
samples = [(0, 0)] * model.SLOT_SAMPLES
for t in range(40, 40 + 64):
    samples[t] = tuple(16 * v for v in model.cmul((40, 10), pattern_a[(t - 40) >> 1]))
residual = model.rebuild_residual(samples, short, (0, 40, 11), library)
left = [s for s in range(40, 104) if residual['w'][s] != (0, 0)]
check('second search, preamble rebuilt whole below 32 symbols', not left, 'residual left at %d samples' % len(left))

# Every product at -256 would give a half gain of 2,048
ones = [0xFF] * model.LIBRARY_BYTES
floor_samples = [(-2048, -2048)] * model.SLOT_SAMPLES
clipped = model.half_gains(floor_samples, 40, model.pattern(ones, 0))
check('second search, half gain held to 12 bits', clipped == [(2047, 0), (2047, 0)], str(clipped))

sliced = [model.slicer_gain(g) for g in ((1000, -37), (15, 3), (16, 0), (0, 0), (-2048, 2047))]
check('second search, slicer on five bits of the gain', sliced == [(15, -1), (15, 3), (8, 0), (0, 0), (-8, 7)],
      str(sliced))

config = dict(model.DEFAULT_CONFIG, nom=200)
v = {s: (0, 0) for s in model.read_span(config)}
for s in (150, 151, 152, 153, 154, 155, 156, 158, 159):
    v[s] = (1, 0)
late = model.onset(v, config)
v[157] = (0, -1)
early = model.onset(v, config)
floor2 = model.residual_threshold(v, dict(config, thr_rel=64, thr_abs=1))
check('second search, onset and threshold', (late, early) == (None, 150) and floor2 == (10, 2),
      'onset %s, then %s; floor2 and thr2 %s' % (late, early, floor2))

edges = [model.round_positions(t, config) for t in (104, 110, 200, 280, 312, 313, None)]
check('second search, positions around the onset',
      edges == [(104, 136), (104, 142), (184, 232), (264, 296), (296, 296), None, None], str(edges))

p1 = (400, 100, 1)
choices = [model.choose_second(p1, f2, r2, r3, confirmation, 64) for f2, r2, r3, confirmation in (
    (None, (150, 60, 2), None, None),
    ((200, 50, 3), None, None, 33),
    ((200, 50, 3), None, None, 32),
    ((199, 50, 3), None, None, 33),
    ((200, 50, 3), (150, 60, 2), None, 100),
    ((200, 50, 3), (150, 60, 2), (104, 70, 4), 100),
    ((200, 50, 3), (150, 60, 2), (104, 70, 4), 0),
    ((200, 50, 3), (150, 60, 2), (103, 70, 4), 100),
    ((120, 50, 3), (150, 52, 3), (140, 70, 4), 0),
    ((120, 50, 3), (150, 54, 3), (140, 70, 4), 100),
    ((300, 50, 3), (150, 60, 2), (104, 70, 4), 0),
    ((299, 50, 3), (150, 60, 2), (104, 70, 4), 0))]
check('second search, choice of P2', choices == [(150, 60, 2), (200, 50, 3), None, None, (150, 60, 2), (200, 50, 3),
                                                 (150, 60, 2), (150, 60, 2), (120, 50, 3), (150, 54, 3),
                                                 (300, 50, 3), (150, 60, 2)], str(choices))

# The fault's input: the weaker burst 12 dB down, lost by the first search
config = dict(model.DEFAULT_CONFIG, burst_len=928)
library = model.random_library(23)
bursts = [{'start': 160, 'pattern': 4, 'gain': cmath.exp(0.3j), 'symbols': 928, 'offset': 0.0003},
          {'start': 41, 'pattern': 9, 'gain': 10 ** (-12 / 20) * cmath.exp(2.0j), 'symbols': 928, 'offset': -0.0004}]
samples, _ = model.make_slot(library, bursts, 20.0, 5)
found = model.find_bursts(samples, library, config)
check('second search finds a burst 12 dB down',
      found['first'] == (found['first'][0], 160, 4) and found['second'] == (found['second'][0], 41, 9),
      'P1 %s, F2 %s, P2 %s, onset %s' % (found['first'], found['first_second'], found['second'],
                                          found['residual']['onset']))


# CORDIC

cordic_hand = model.cordic_angle(16, 0)
check('CORDIC hand case', cordic_hand == 9, 'angle(16, 0) = %d' % cordic_hand)

worst = 0
for octant in range(8):
    turn = (octant + 0.5) / 8
    gain = cmath.exp(2j * cmath.pi * turn) * 1500
    angle = model.cordic_angle(int(round(gain.real)), int(round(gain.imag)))
    worst = max(worst, abs(((angle - turn * 4096) + 2048) % 4096 - 2048))
check('CORDIC eight octants', worst <= 3, 'worst error %.1f units of 1/4096' % worst)


# PHASE TABLE

table = [(model.COS_TABLE[i], model.SIN_TABLE[i]) for i in (0, 16, 32, 63)]
check('phase table', table == [(63, 0), (58, 24), (45, 45), (2, 63)], str(table))

turned = [model.derotate((100, 0), 64), model.derotate((10, 20), 160), model.rotate((1, 1), 80)]
check('derotate and rotate', turned == [(0, -6300), (-1350, -450), (-82, 34)], str(turned))


# PHASE LOOP

def single_lane(offset, length=1024):
    library = model.random_library(1)
    config = dict(model.DEFAULT_CONFIG, burst_len=length, passes=1)
    phase = 2.0
    bursts = [{'start': 0, 'pattern': 3, 'gain': cmath.exp(1j * phase), 'symbols': length, 'offset': offset}]
    samples, codes = model.make_slot(library, bursts, 0.0, 2)
    start = model.cordic_angle(int(800 * math.cos(phase)), int(800 * math.sin(phase)))
    own = {'start': 0, 'preamble': model.pattern(library, 3), 'gain': None, 'angle': start, 'first_decision_pass': 2}
    other = {'start': 2000, 'preamble': own['preamble'], 'gain': (0, 0), 'angle': 0}
    lane = model.cancel_pass(samples, own, other, 1, None, config, False)
    errors = sum(d != c for d, c in zip(lane['decisions'], codes[0]))
    return lane, errors, start


lane, errors, start = single_lane(0.0)
drift = max(abs(p - start) for p in lane['phases'])
check('loop holds a constant phase', errors == 0 and drift <= 16,
      '%d symbol errors, stored phases within %d of %d' % (errors, drift, start))

shifts = [model.gain_shift((64, 0), (b, 0)) for b in (46, 45, 16, 8, 1)]
check('gain shift at 2, 8 and 32 times the power', shifts == [0, 1, 2, 3, 3], str(shifts))

error = ((lane['next_angle'] - start + 2048) % 4096) - 2048
check('next pass angle from the own preamble', abs(error) <= 8,
      'angle of C %d against %d' % (lane['next_angle'], start))

lane, errors, start = single_lane(0.001)
steps = [(lane['phases'][j + 1] - lane['phases'][j]) % 4096 for j in range(8, 15)]
check('loop tracks 1/1000 cycle a symbol', errors == 0 and all(236 <= s <= 288 for s in steps),
      '%d symbol errors, late phase steps %s (262 expected)' % (errors, steps))


# The kept integral saturates at the top of its 24 bits instead of wrapping.
library = model.random_library(1)
config = dict(model.DEFAULT_CONFIG, burst_len=1024, passes=1)
bursts = [{'start': 0, 'pattern': 3, 'gain': cmath.exp(2.0j), 'symbols': 1024, 'offset': 0.002}]
samples, codes = model.make_slot(library, bursts, 0.0, 2)
start = model.cordic_angle(int(800 * math.cos(2.0)), int(800 * math.sin(2.0)))
own = {'start': 0, 'preamble': model.pattern(library, 3), 'gain': None, 'angle': start,
       'first_decision_pass': 3, 'integ': 8000000}
other = {'start': 2000, 'preamble': own['preamble'], 'gain': (0, 0), 'angle': 0}
lane = model.cancel_pass(samples, own, other, 2, None, config, False)
integs = [step['integ'] for step in lane['trace']]
errors = sum(d != c for d, c in zip(lane['decisions'], codes[0]))
check('integral saturates at 1/500 cycle a symbol', max(integs) == (1 << 23) - 1 and min(integs) > 0 and errors == 0,
      'integ %d to %d, %d symbol errors' % (min(integs), max(integs), errors))

# PHASE INTERPOLATION
# A 64-symbol burst turning 262 units of 4,096 (1/1,000 cycle a symbol), and a
# 100-symbol burst whose last segment of 36 symbols turns 147 units.
short = [model.interpolate_phase([1000], model.last_slope([1000], 1262, 64), m) for m in (0, 32, 63)]
longer = [model.interpolate_phase([1000, 1262], model.last_slope([1000, 1262], 1409, 100), m) for m in (64, 99)]
clamped = [model.last_slope([0], 100, 1), model.last_slope([0], 4000, 1), model.last_slope([0], 2048, 64)]
check('last segment interpolated to the end phase',
      short == [62, 70, 78] and longer == [78, 87] and clamped == [2047, -2048, -2048],
      'fY %s and %s, clamped slopes %s' % (short, longer, clamped))


# CANCELLATION

def two_burst_slot(bursts, length, passes, seed, noise, stepping_b=False, library_seed=1):
    library = model.random_library(library_seed)
    config = dict(model.DEFAULT_CONFIG, burst_len=length, passes=passes)
    samples, codes = model.make_slot(library, bursts, noise, seed)
    return samples, codes, model.process_slot(samples, library, config, stepping_b)


def pass_errors(slot, codes, length):
    results = slot['results']
    totals = []
    for lanes in slot['passes']:
        errors_a = model.symbol_errors(lanes['A']['decisions'], codes[0], results['position_a'], length)[0]
        errors_b = model.symbol_errors(lanes['B']['decisions'], codes[1], results['position_b'], length)[0]
        totals.append(errors_a + errors_b)
    return totals


# Partial overlap: B's own preamble is clear of A, so B's first pass is decodable.
bursts = [{'start': 180, 'pattern': 3, 'gain': 1.0, 'symbols': 128},
          {'start': 20, 'pattern': 7, 'gain': 0.5 * cmath.exp(2.5j), 'symbols': 128}]
samples, codes, slot = two_burst_slot(bursts, 128, 3, 2, 60.0)
totals = pass_errors(slot, codes, 128) if slot['outcome'] == 'done' else None
check('SER falls from pass 1 to pass 3', totals is not None and totals[2] < totals[0],
      'symbol errors by pass %s of 256' % totals)

# Full overlap: B 6 dB down and 41 samples after A, both 256 symbols long.
bursts = [{'start': 100, 'pattern': 3, 'gain': 1.0, 'symbols': 256},
          {'start': 141, 'pattern': 7, 'gain': 0.5 * cmath.exp(1.2j), 'symbols': 256}]
samples, codes, slot = two_burst_slot(bursts, 256, 3, 0, 40.0)
totals = pass_errors(slot, codes, 256) if slot['outcome'] == 'done' else None
check('full overlap: errors fall by pass 3', totals is not None and totals[2] * 4 < totals[0],
      'symbol errors by pass %s of 512' % totals)

# Lane A keeps its integral from pass 1 on, lane B only from pass 2 on.
kept = None
if slot['outcome'] == 'done':
    passes = slot['passes']
    kept = ([passes[k]['A']['trace'][0]['integ'] == passes[k - 1]['A']['integ'] for k in (1, 2)],
            [passes[1]['B']['trace'][0]['integ'] == 0, passes[2]['B']['trace'][0]['integ'] == passes[1]['B']['integ']])
check('integral kept by lane A from pass 1 and by lane B from pass 2', kept == ([True, True], [True, True]), str(kept))

length = 1024
bursts = [{'start': 150, 'pattern': 3, 'gain': 1.0, 'symbols': length},
          {'start': 20, 'pattern': 7, 'gain': 0.6 * cmath.exp(1.0j), 'symbols': length, 'offset': 0.001}]
samples, codes, slot = two_burst_slot(bursts, length, 3, 8, 40.0)
alone = [dict(burst) for burst in bursts]
alone[1]['gain'] = 0.0
samples_a, _ = model.make_slot(model.random_library(1), alone, 40.0, 8)
residual = 0
power = 0
if slot['outcome'] == 'done':
    for step in slot['passes'][2]['A']['trace'][100:]:
        if step['past']:
            continue
        t = step['t']
        own = (model.r8(samples_a[t][0]), model.r8(samples_a[t][1]))
        residual += (step['w'][0] - own[0]) ** 2 + (step['w'][1] - own[1]) ** 2
        power += (step['x'][0] - own[0]) ** 2 + (step['x'][1] - own[1]) ** 2
ratio = residual / power if power else float('inf')
check('pass 3 removes B at 1/1000 cycle a symbol', ratio < 0.25,
      'B power left in lane A %.3f (limit 0.25)' % ratio)

# A 64-symbol burst has a single stored phase, so its rebuild turns towards the
# phase after its last symbol. The loop gains are high enough to follow 1/1,000.
length = 64
bursts = [{'start': 90, 'pattern': 3, 'gain': 1.0, 'symbols': length},
          {'start': 80, 'pattern': 7, 'gain': 0.6 * cmath.exp(1.0j), 'symbols': length, 'offset': 0.001}]
library = model.random_library(1)
config = dict(model.DEFAULT_CONFIG, burst_len=length, passes=3, kp=5, ki=3)
samples, codes = model.make_slot(library, bursts, 40.0, 0)
slot = model.process_slot(samples, library, config)
alone = [dict(burst) for burst in bursts]
alone[1]['gain'] = 0.0
samples_a, _ = model.make_slot(library, alone, 40.0, 0)
residual = 0
power = 0
if slot['outcome'] == 'done' and slot['results']['position_b'] == 80:
    for step in slot['passes'][2]['A']['trace']:
        t = step['t']
        if (t - 80) >> 1 < 48 or (t - 80) >> 1 >= length:
            continue
        own = (model.r8(samples_a[t][0]), model.r8(samples_a[t][1]))
        residual += (step['w'][0] - own[0]) ** 2 + (step['w'][1] - own[1]) ** 2
        power += (step['x'][0] - own[0]) ** 2 + (step['x'][1] - own[1]) ** 2
ratio = residual / power if power else float('inf')
check('64-symbol burst removed to its last symbol at 1/1000 cycle a symbol', ratio < 0.04,
      'B power left in lane A over B symbols 48 to 63 %.3f (limit 0.04)' % ratio)

bursts = [{'start': 150, 'pattern': 3, 'gain': 1.0, 'symbols': 256},
          {'start': 60, 'pattern': 3, 'gain': 0.5 * cmath.exp(1.3j), 'symbols': 256}]
samples, codes, slot = two_burst_slot(bursts, 256, 1, 4, 40.0)
found = slot['search']['first'], slot['search']['second']
check('weaker burst with the same preamble found',
      slot['outcome'] == 'done' and abs(found[0][1] - 150) <= 1 and abs(found[1][1] - 60) <= 1,
      'peaks %s, threshold %d' % (found, slot['search']['threshold']))

# B 9 dB down and four samples before A, with A's preamble. A's half-height value
# at 99 lies within the suppression distance of B's peak at 96.
bursts = [{'start': 100, 'pattern': 13, 'gain': cmath.exp(0.4j), 'symbols': 256},
          {'start': 96, 'pattern': 13, 'gain': 10 ** (-9 / 20), 'symbols': 256}]
samples, codes, slot = two_burst_slot(bursts, 256, 2, 0, 40.0)
found = slot['search']['first'], slot['search']['second']
check('weaker burst four samples before a stronger one with the same preamble',
      slot['outcome'] == 'done' and found[0][1] == 100 and found[1][1] == 96,
      'peaks %s' % (found,))

bursts = [{'start': 190, 'pattern': 3, 'gain': 1.0, 'symbols': 1024},
          {'start': 10, 'pattern': 7, 'gain': 0.7 * cmath.exp(0.4j), 'symbols': 1024}]
samples, codes, slot = two_burst_slot(bursts, 1024, 1, 5, 40.0)
first_past = None
tail_zero = False
if slot['outcome'] == 'done':
    late = 'A' if slot['results']['position_a'] > slot['results']['position_b'] else 'B'
    position = slot['results']['position_' + late.lower()]
    first_past = (model.SLOT_SAMPLES - position + 1) // 2
    soft = slot['passes'][-1][late]['soft']
    field = 0xFFF if late == 'A' else 0xFFF000
    tail_zero = (all(s == (0, 0) for s in soft[first_past:])
                 and all(data & field == 0 for _, data in slot['beats'][first_past:])
                 and any(s != (0, 0) for s in soft[:first_past]))
check('zero soft bits past 2,047', tail_zero, 'late lane past the end from symbol %s' % first_past)

bursts = [{'start': 60, 'pattern': 3, 'gain': 1.0, 'symbols': 256},
          {'start': 101, 'pattern': 7, 'gain': 0.5 * cmath.exp(0.9j), 'symbols': 256}]
samples, codes, slot_a = two_burst_slot(bursts, 256, 2, 6, 40.0)
_, _, slot_b = two_burst_slot(bursts, 256, 2, 6, 40.0, stepping_b=True)
first_change = []
for lane in ('A', 'B'):
    trace_a = slot_a['passes'][0][lane]['trace']
    trace_b = slot_b['passes'][0][lane]['trace']
    changed = [n for n in range(256) if trace_a[n] != trace_b[n]]
    first_change.append(changed[0] if changed else None)
check('stepping B changes pass 1 only from symbol 48', first_change == [48, 48],
      'first changed symbol A %s, B %s' % tuple(first_change))


failed = results.count(False)
print('%d passed, %d failed' % (len(results) - failed, failed))
sys.exit(1 if failed else 0)
