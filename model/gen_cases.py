#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import sys

import numpy as np

import ercolano_model as model
import lane_figures

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
ATTEMPTS = 40
MARGIN_LEAD = 6                                # U or V ahead at the deciding peak
MARGIN_CLEAR = 12                              # every other entry this far below it


def burst(start, pattern, gain, phase, symbols, offset=0.0):
    return {'start': start, 'pattern': pattern, 'gain': gain * cmath.exp(1j * phase),
            'symbols': symbols, 'offset': offset}


def pair(start_a, pattern_a, start_b, pattern_b, symbols, gain_b=0.6, phase_a=0.4, phase_b=2.2, offset_b=0.0):
    return [burst(start_a, pattern_a, 1.0, phase_a, symbols),
            burst(start_b, pattern_b, gain_b, phase_b, symbols, offset_b)]


def settings(nom=96, cand_base=0, cand_count=16, thr_rel=16, thr_abs=64, kp=3, ki=2, sb_shift=8,
             burst_len=1024, passes=3):
    return {'nom': nom, 'cand_base': cand_base, 'cand_count': cand_count, 'thr_rel': thr_rel,
            'thr_abs': thr_abs, 'kp': kp, 'ki': ki, 'sb_shift': sb_shift,
            'burst_len': burst_len, 'passes': passes}


# SLOT CHECKS

def found_as_planned(bursts, slot):
    if slot['outcome'] != 'done':
        return False
    results = slot['results']
    return (abs(results['position_a'] - bursts[0]['start']) <= 1
            and abs(results['position_b'] - bursts[1]['start']) <= 1)


def paired_exactly(bursts, slot):
    if slot['outcome'] != 'done':
        return False
    results = slot['results']
    found = (results['position_a'], results['pattern_a'], results['position_b'], results['pattern_b'])
    return found == (bursts[0]['start'], bursts[0]['pattern'], bursts[1]['start'], bursts[1]['pattern'])


def paired_by_first_search(bursts, slot):
    # The first search's own pair, so that the second search cannot stand in for its rules
    return paired_exactly(bursts, slot) and slot['search']['first_second'] == slot['search']['second']


def done(bursts, slot):
    return slot['outcome'] == 'done'


def spacing(residue):
    def accept(bursts, slot):
        if not found_as_planned(bursts, slot):
            return False
        results = slot['results']
        return (results['position_b'] - results['position_a']) % 4 == residue
    return accept


def aborted(bursts, slot):
    return slot['outcome'] == 'aborted'


def swapped(bursts, slot):
    if not found_as_planned(list(reversed(bursts)), slot):
        return False
    return slot['search']['first'][1] == slot['results']['position_b']


def last_entry_pairs(bursts, slot):
    if not paired_exactly(bursts, slot):
        return False
    found = slot['search']
    first, second = model.peak_pair(found['entries'][:-1], found['threshold'])
    # The residual must give no R2 either, or it would stand in for a lost last entry
    return first is not None and second is None and found['residual']['r2'] is None


def image_dropped(bursts, slot):
    # F2 is another candidate's image of the lone burst, strong enough for rule 1 but for its confirmation
    if slot['outcome'] != 'aborted':
        return False
    found = slot['search']
    f2 = found['first_second']
    return f2 is not None and 2 * f2[0] >= found['first'][0] and found['residual']['r2'] is None


def shoulder(config):
    """Both starts exact, and B's peak lost if every value entered the two-peak rule."""
    def accept(bursts, slot, samples, library_bytes):
        if slot['outcome'] != 'done':
            return False
        found = slot['search']
        if found['first_second'] != found['second']:
            return False
        if (found['first'][1], found['second'][1]) != (bursts[0]['start'], bursts[1]['start']):
            return False
        symbols = model.pattern(library_bytes, bursts[1]['pattern'])
        values = [(model.correlate(samples, symbols, t)[2], t) for t in model.search_window(config)]
        return all(peak is None or peak[1] != bursts[1]['start'] for peak in model.lane_peaks(values))
    accept.wants_samples = True
    return accept


def component_lead(samples, library_bytes, entry, residual=None):
    # Lanes sum U = (Re C + Im C) / 2 and V = (Re C - Im C) / 2, and the magnitude is 2 max(|U|, |V|)
    if residual is None:
        c_re, c_im, _ = model.correlate(samples, model.pattern(library_bytes, entry[2]), entry[1])
    else:
        c_re = 0
        c_im = 0
        for m, (a, b) in enumerate(model.pattern(library_bytes, entry[2])):
            t = entry[1] + 2 * m
            xr = residual[t][0] + residual[t + 1][0]
            xi = residual[t][1] + residual[t + 1][1]
            c_re += a * xr + b * xi
            c_im += a * xi - b * xr
    return abs(c_re + c_im) // 2 - abs(c_re - c_im) // 2


def negative_count(library_bytes, k, part):
    bit = 0 if part == 'u' else 1
    return sum((model.pattern_code(library_bytes, k, m) >> bit) & 1 for m in range(model.PREAMBLE_SYMBOLS))


def deciding_entry(found):
    """F2 or the best residual entry, whichever leads the other by MARGIN_CLEAR, and whether it is residual."""
    first = found['first']
    f2 = found['first_second']
    residual = found['residual']
    kept = [e for e in residual['entries'] if e is not None and not model.near(first, e)] if residual else []
    best = max(kept, key=lambda e: e[0]) if kept else None
    if f2 is not None and (best is None or f2[0] >= best[0] + MARGIN_CLEAR):
        return f2, False
    if best is not None and (f2 is None or best[0] >= f2[0] + MARGIN_CLEAR):
        return best, True
    return None, False


def margin(part):
    """One entry decides the slot alone and is led by U (part 'u') or V (part 'v').

    The entry is F2 when the weaker burst's peak in the first search leads its peak on the
    residual, and that residual peak otherwise."""
    def accept(bursts, slot, samples, library_bytes):
        if not found_as_planned(bursts, slot):
            return False
        found = slot['search']
        first = found['first']
        deciding, on_residual = deciding_entry(found)
        if deciding is None or deciding[1:] != (bursts[1]['start'], bursts[1]['pattern']):
            return False
        if not on_residual and 2 * deciding[0] < first[0]:
            return False
        residual = found['residual']['v'] if on_residual else None
        lead = component_lead(samples, library_bytes, deciding, residual)
        if (lead if part == 'u' else -lead) < MARGIN_LEAD:
            return False
        others = found['entries'] + found['residual']['entries']
        for entry in others:
            if entry is None or entry == first or entry == deciding or model.near(first, entry):
                continue
            if entry[0] > deciding[0] - MARGIN_CLEAR:
                return False
        return True
    accept.wants_samples = True
    return accept


def decided_by_second_search(bursts, slot):
    # Both bursts exact, where the first search's own P2 was another entry
    return paired_exactly(bursts, slot) and slot['search']['first_second'] != slot['search']['second']


def choice_rules(found):
    first = found['first']
    f2 = found['first_second']
    r2 = found['residual']['r2']
    r3 = found['residual']['r3']
    strong = 2 * f2[0] >= first[0]
    flat = r2 is None or (r3 is not None and 16 * (r2[0] - r3[0]) < 5 * r2[0])
    agree = r2 is not None and model.near(r2, f2)
    return strong and flat, agree


def kept_by_power(bursts, slot):
    """F2 kept by the power rule alone, over an R2 that would have replaced it."""
    if not paired_exactly(bursts, slot):
        return False
    found = slot['search']
    if found['first_second'] is None or found['second'] != found['first_second']:
        return False
    power, agree = choice_rules(found)
    return power and not agree and found['residual']['r2'] is not None


def kept_by_agreement(bursts, slot):
    """F2 kept because R2 lies 1 to D samples from it on its pattern, and not by the power rule."""
    if not paired_exactly(bursts, slot):
        return False
    found = slot['search']
    if found['first_second'] is None or found['second'] != found['first_second']:
        return False
    power, agree = choice_rules(found)
    return agree and not power and found['residual']['r2'][1] != found['first_second'][1]


def single_done(bursts, slot):
    return slot['outcome'] == 'done' and slot['search']['first'][1:] == (bursts[0]['start'], bursts[0]['pattern'])


def chosen_empty(bursts, slot):
    # P1 found, then aborted because the choice leaves P2 empty
    return slot['outcome'] == 'aborted' and slot['search']['first'] is not None and slot['search']['second'] is None


def positions_full(accept):
    def check(bursts, slot):
        residual = slot['search'] and slot['search']['residual']
        if not residual or residual['positions'] is None:
            return False
        low, high = residual['positions']
        return high - low + 1 == model.RANGE_BEFORE + model.RANGE_AFTER + 1 and accept(bursts, slot)
    return check


def rounds_between(low, high, accept):
    # positions lo and hi of the residual rounds, both None for an onset with lo > hi
    def check(bursts, slot):
        residual = slot['search'] and slot['search']['residual']
        if not residual or residual['onset'] is None:
            return False
        return residual['positions'] == ((low, high) if low is not None else None) and accept(bursts, slot)
    return check


def gain_held(bursts, slot):
    # P1's rebuilt gain runs past 2,047 on the imaginary axis and is held there
    if not paired_exactly(bursts, slot):
        return False
    return any(gain[1] == 2047 for gain in slot['search']['residual']['gains'])


def both_branches(config):
    """F2 on P1's pattern ahead of it, kept, after its lane took both branches of the two-peak rule's first step."""
    def accept(bursts, slot, samples, library_bytes):
        if not paired_exactly(bursts, slot):
            return False
        found = slot['search']
        first, f2 = found['first'], found['first_second']
        if f2 is None or found['second'] != f2 or f2[2] != first[2]:
            return False
        symbols = model.pattern(library_bytes, first[2])
        peaks = model.local_peaks([(model.correlate(samples, symbols, t)[2], t) for t in model.search_window(config)])
        places = [peak[1] for peak in peaks]
        own, later = places.index(f2[1]), places.index(first[1])
        if own == 0 or later < own:
            return False

        # F2's peak replaces a best 1 to D samples ahead of it and keeps b2, and b2 then
        # stays as it is until P1's peak moves F2 into it
        before, _ = model.lane_peaks(peaks[:own])
        best, second = model.lane_peaks(peaks[:own + 1])
        _, kept = model.lane_peaks(peaks[:later])
        return (before == peaks[own - 1] and f2[1] - before[1] <= model.SUPPRESS
                and best == peaks[own] and kept == second)
    accept.wants_samples = True
    return accept


def twin_aborted(bursts, slot):
    # P2 is the twin's image at P1's own start, so the LS runs and its determinant is zero
    ls = slot['ls']
    return slot['outcome'] == 'aborted' and ls is not None and ls['det'] <= 0


# CASES

def case_basic():
    config = settings(burst_len=256, passes=3)
    slots = [
        {'tag': 0x01, 'bursts': pair(60, 2, 120, 9, 256), 'accept': spacing(0)},
        {'tag': 0x02, 'bursts': pair(150, 5, 71, 12, 256), 'accept': spacing(1)},
        {'tag': 0x03, 'bursts': pair(90, 14, 140, 1, 256), 'accept': spacing(2)},
        {'tag': 0x04, 'bursts': pair(30, 7, 133, 3, 256), 'accept': spacing(3)},
    ]
    return {'seed': 11, 'config': config, 'slots': slots, 'noise': 60.0}


def case_workload():
    config = settings(burst_len=1024, passes=3)
    plans = [(20, 4, 95, 11), (130, 0, 41, 15), (7, 9, 180, 2), (101, 13, 12, 6), (64, 3, 160, 8), (170, 10, 111, 1)]
    slots = [{'tag': 0x20 + index, 'bursts': pair(*plan, 1024, phase_a=0.5 * index, phase_b=1.3 * index + 0.2)}
             for index, plan in enumerate(plans)]
    return {'seed': 12, 'config': config, 'slots': slots, 'noise': 60.0}


def case_nominal():
    config = settings(cand_base=120, burst_len=512, passes=2, kp=2, ki=1, sb_shift=7)
    slots = [
        {'tag': 0x30, 'bursts': pair(40, 125, 150, 3, 512)},
        {'tag': 0x31, 'bursts': pair(175, 121, 66, 127, 512, phase_a=1.9, phase_b=-0.7)},
        {'tag': 0x32, 'bursts': pair(112, 0, 9, 6, 512, gain_b=0.7, phase_a=-2.4)},
    ]
    return {'seed': 13, 'config': config, 'slots': slots, 'noise': 60.0}


def case_tail():
    config = settings(burst_len=1024, passes=3, kp=4, sb_shift=9)
    slots = [
        {'tag': 0x40, 'bursts': pair(186, 5, 14, 10, 1024)},
        {'tag': 0x41, 'bursts': pair(183, 8, 31, 2, 1024, phase_a=2.8, phase_b=-1.0)},
    ]
    return {'seed': 14, 'config': config, 'slots': slots, 'noise': 60.0}


def case_stalls():
    config = settings(burst_len=300, passes=1, kp=4, ki=3, sb_shift=7)
    slots = [
        {'tag': 0x50, 'bursts': pair(77, 1, 140, 4, 300)},
        {'tag': 0x51, 'bursts': pair(25, 15, 98, 0, 300, phase_a=-1.2)},
        {'tag': 0x52, 'bursts': pair(160, 6, 43, 9, 300, phase_b=0.9)},
    ]
    return {'seed': 15, 'config': config, 'slots': slots, 'noise': 60.0}


def case_outcomes():
    seed = 16
    config = settings(burst_len=256, passes=2)
    # At one sample a cycle the window of 0x65 lands while the late search of 0x64 (NOM 500)
    # still runs, so the end of that search starts the lanes and the next search together.
    later = settings(nom=500, burst_len=400, passes=1)
    # An idle slot (noise alone) has no peak above the threshold
    single = []
    slots = [
        {'tag': 0x60, 'bursts': pair(50, 1, 120, 2, 256), 'length': 200},
        {'tag': 0x61, 'bursts': pair(70, 3, 10, 5, 256), 'length': 1200},
        {'tag': 0x62, 'bursts': single, 'accept': aborted},
        {'tag': 0x63, 'bursts': pair(140, 7, 45, 11, 256)},
        {'tag': 0x64, 'bursts': pair(430, 9, 561, 13, 400), 'config': later},
    ]

    # Three candidates, one a lane, so every lane ends the search of 0x65 on a burst's peak.
    # In 0x66 the three bursts start together at the first position of the window, so each
    # lane peaks there and two of them are paired. A lane that offered the earlier slot's
    # stronger peak would change the pair.
    # The third burst of 0x65 starts after the pair. The second search looks for the earliest
    # burst left once P1 is taken off, so a third burst ahead of the pair would become P2.
    lone = settings(cand_base=20, cand_count=3, thr_abs=300, burst_len=40, passes=1)
    slots += [
        {'tag': 0x65, 'bursts': pair(100, 21, 160, 20, 40, gain_b=0.9) + [burst(185, 22, 0.8, 1.0, 40)],
         'config': lone},
        {'tag': 0x66, 'bursts': [burst(0, 20 + k, 0.6, 0.3 + 2.1 * k, 40) for k in range(3)]},
    ]

    # Near-equal bursts whose LS gains reverse the order of their peaks
    slots.append({'tag': 0x67, 'bursts': pair(70, 6, 152, 8, 64, gain_b=1.0, phase_b=-1.1), 'accept': swapped,
                  'config': settings(burst_len=64, passes=2)})

    # Threshold pairs on each lane (candidate j runs on lane j mod 3), with the
    # deciding peak led by U or by V. Its pattern has the fewest or the most negative
    # components of that part, so the lane's inversion count reaches both ends.
    # Burst B starts first so that lane A rebuilds it in pass 3, and every length is
    # 1 mod 4 so that each pass ends on a one-symbol decision group. The loop gains
    # go to their extremes, where a small error in the integral path soon moves the phase.
    library_bytes = model.random_library(seed)
    plans = [(0x68, 0, 'u', min, 33, 0.8, 0, 7), (0x6A, 0, 'v', max, 37, -0.8, 7, 0),
             (0x6C, 1, 'u', max, 41, 0.8, 1, 6), (0x6E, 1, 'v', min, 45, -0.8, 6, 1),
             (0x70, 2, 'u', min, 49, 0.8, 5, 5), (0x72, 2, 'v', max, 53, -0.8, 2, 7)]
    for tag, lane, part, pick, length, phase, kp, ki in plans:
        weaker = pick(range(model.PATTERNS), key=lambda k: (negative_count(library_bytes, k, part), k))
        first = (weaker - lane) % model.PATTERNS
        base = settings(cand_base=first, cand_count=6, burst_len=length, passes=3, kp=kp, ki=ki)
        slots += [
            {'tag': tag, 'bursts': pair(64, (first + 4) % model.PATTERNS, 40, weaker, length, phase_b=phase),
             'accept': margin(part), 'config': base, 'threshold': 'pass'},
            {'tag': tag + 1, 'bursts': [], 'samples_of': tag, 'config': base, 'threshold': 'miss'},
        ]

    # Second search. 0x75 has a 16-symbol BURST_LEN and whole 32-symbol preambles, so the
    # rebuild must take the stronger preamble off whole. In 0x76 the rebuild must follow a
    # carrier ramp of 1/500 cycle a symbol by the preamble's slope to find a burst 12 dB down
    # that starts late. 0x77 is a lone burst at 1,760 a component whose image on another
    # candidate is F2 and fails its confirmation. 0x78 repeats 0x76 at 1,760, where the
    # stronger burst's samples clip and the weaker burst is lost.
    weak12 = 10 ** (-12 / 20)
    slots += [
        {'tag': 0x75, 'bursts': [burst(20, 5, 1.5, 0.3, 32), burst(150, 9, 1.5 * weak12, 2.0, 32)],
         'accept': paired_exactly, 'config': settings(burst_len=16, passes=1)},
        {'tag': 0x76, 'bursts': [burst(0, 3, 1.5, 3.0, 256, 0.002), burst(170, 12, 1.5 * weak12, 1.1, 256)],
         'accept': paired_exactly, 'config': settings(burst_len=256, passes=1)},
        {'tag': 0x77, 'bursts': [burst(40, 11, 2.2, 0.7, 256, 0.002)], 'accept': image_dropped},
        {'tag': 0x78, 'bursts': [burst(0, 3, 2.2, 3.0, 256, 0.002), burst(170, 12, 2.2 * weak12, 1.1, 256)],
         'accept': aborted},
    ]

    # Pair completed by the last entry
    # The last entry offered is b2 of the last candidate, so both bursts sit on that pattern, and
    # THR_ABS keeps every other entry out. The pairing result must be read after that entry lands.
    last = settings(cand_base=112, cand_count=16, thr_rel=0, thr_abs=320, burst_len=64, passes=1)
    slots.append({'tag': 0x74, 'bursts': pair(60, 127, 150, 127, 64, gain_b=0.75), 'accept': last_entry_pairs,
                  'config': last})
    refused = [(model.REGISTER_ADDRESS['NOM'], 701)]
    return {'seed': seed, 'config': config, 'slots': slots, 'noise': 60.0, 'refused': refused}


def case_offset():
    config = settings(burst_len=1024, passes=3, ki=3)
    slots = [
        {'tag': 0x70, 'bursts': pair(150, 3, 20, 7, 1024, offset_b=0.001)},
        {'tag': 0x71, 'bursts': pair(40, 12, 131, 6, 1024, offset_b=0.001, phase_b=-2.0)},
    ]
    return {'seed': 17, 'config': config, 'slots': slots, 'noise': 50.0}


def case_samepreamble():
    config = settings(burst_len=256, passes=2)
    slots = [
        {'tag': 0x80, 'bursts': pair(150, 3, 60, 3, 256, gain_b=0.5)},
        {'tag': 0x81, 'bursts': pair(150, 10, 60, 10, 256, gain_b=0.5, phase_a=-1.5, phase_b=0.3)},
    ]
    return {'seed': 18, 'config': config, 'slots': slots, 'noise': 40.0}


def case_shoulder():
    config = settings(burst_len=256, passes=3)
    weaker = 10 ** (-9 / 20)
    slots = [
        {'tag': 0xB0, 'bursts': pair(100, 1, 96, 1, 256, gain_b=weaker, phase_b=0.0), 'accept': shoulder(config)},
        {'tag': 0xB1, 'bursts': pair(100, 7, 96, 7, 256, gain_b=weaker, phase_a=1.0, phase_b=-1.0),
         'accept': shoulder(config)},
    ]
    return {'seed': 21, 'config': config, 'slots': slots, 'noise': 60.0}


def case_closepair():
    # Two patterns whose starts are 0 to 3 samples apart, the stronger one first
    seed = 22
    generator = np.random.RandomState(seed)
    config = settings(burst_len=900)
    plans = [(1, 166, 14, 166, 3.5), (0, 133, 4, 134, 6.0), (6, 24, 5, 22, 4.5), (8, 65, 11, 68, 5.0)]
    slots = []
    for index, (pattern_a, start_a, pattern_b, start_b, ratio) in enumerate(plans):
        phase_a, phase_b = generator.uniform(0.0, 2.0 * math.pi, 2)
        slots.append({'tag': 0xC0 + index, 'accept': paired_by_first_search,
                      'bursts': pair(start_a, pattern_a, start_b, pattern_b, 900, gain_b=10 ** (-ratio / 20),
                                     phase_a=phase_a, phase_b=phase_b)})
    return {'seed': seed, 'config': config, 'slots': slots, 'noise': 20.0, 'sent': True}


def weak_pair(generator, ratio, length):
    # Two of the 16 candidates at NOM = 96, starts at least 8 samples apart in the window,
    # offsets within 1/2,000 cycle a symbol
    patterns = generator.choice(16, 2, replace=False)
    starts = generator.randint(0, 2 * model.WINDOW + 1, 2)
    while abs(starts[0] - starts[1]) < 8:
        starts = generator.randint(0, 2 * model.WINDOW + 1, 2)
    phases = generator.uniform(0.0, 2.0 * math.pi, 2)
    offsets = generator.uniform(-0.0005, 0.0005, 2)
    return [burst(int(starts[0]), int(patterns[0]), 1.0, phases[0], length, offsets[0]),
            burst(int(starts[1]), int(patterns[1]), 10 ** (-ratio / 20), phases[1], length, offsets[1])]


def case_weak():
    # The weaker burst 6.0 to 12.0 dB down, anywhere in the window
    seed = 23
    generator = np.random.RandomState(seed)
    length = 928
    config = settings(burst_len=length)
    slots = []
    for index, ratio in enumerate((6.0, 7.2, 8.4, 9.6, 10.8, 12.0)):
        slots.append({'tag': 0xD0 + index, 'bursts': weak_pair(generator, ratio, length), 'accept': done})
    return {'seed': seed, 'config': config, 'slots': slots, 'noise': 20.0, 'sent': True}


# WEAK LANES
# Pairs 10.8 and 12.0 dB apart drawn by the input rules alone, each with the first noise seed,
# whatever the model makes of them. Each ratio has its own draw, so the bench's pairs are the
# first ones of model/lane_rates.py.
WEAK_LANES_SEED = 28
WEAK_LANES_RATIOS = (10.8, 12.0)
WEAK_LANES_PAIRS = 32
LANE_FIRST_SYMBOL = 32
LANE_ERROR_PERCENT = 1


def weak_lane_pairs(ratio, count, length=928):
    tenths = int(round(10 * ratio))
    generator = np.random.RandomState([WEAK_LANES_SEED, tenths])
    return [(weak_pair(generator, ratio, length), 1000 * tenths + k) for k in range(count)]


def lane_errors(bursts, slot, codes, burst_len):
    """Errors and judged symbols of lane A on the stronger burst and lane B on the weaker one.

    Symbols 32 to BURST_LEN-1 whose two samples lie inside the slot are judged, and every one of
    them counts as an error when the slot is not done."""
    counts = []
    for lane in range(2):
        errors = 0
        judged = 0
        for n in range(LANE_FIRST_SYMBOL, min(burst_len, len(codes[lane]))):
            if bursts[lane]['start'] + 2 * n + 1 >= model.SLOT_SAMPLES:
                break
            judged += 1
            if slot['outcome'] != 'done':
                errors += 1
                continue
            data = slot['beats'][n][1] >> (12 * lane)
            errors += (((data >> 5) & 1) | (((data >> 11) & 1) << 1)) != codes[lane][n]
        counts.append((errors, judged))
    return counts


def lane_passes(errors, judged):
    return 100 * errors < LANE_ERROR_PERCENT * judged


# Any outcome, so that the slot keeps its first noise seed
def drawn(bursts, slot):
    return True


def case_weak_lanes():
    # Slot 0x40 is a known lane B failure (starts 7 and 31, 12.0 dB), with its patterns and phases drawn
    seed = WEAK_LANES_SEED
    length = 928
    generator = np.random.RandomState(seed)
    patterns = generator.choice(16, 2, replace=False)
    phases = generator.uniform(0.0, 2.0 * math.pi, 2)
    slots = [{'tag': 0x40, 'accept': drawn, 'noise_seed': 1000 * seed,
              'bursts': [burst(7, int(patterns[0]), 1.0, phases[0], length, 0.000457),
                         burst(31, int(patterns[1]), decibels(12.0), phases[1], length, -0.000398)]}]
    for ratio in WEAK_LANES_RATIOS:
        for bursts, noise_seed in weak_lane_pairs(ratio, WEAK_LANES_PAIRS, length):
            slots.append({'tag': 0x40 + len(slots), 'accept': drawn, 'noise_seed': noise_seed, 'bursts': bursts})
    return {'seed': seed, 'config': settings(burst_len=length), 'slots': slots, 'noise': 20.0, 'sent': True}


# KEPT INTEGRAL
# Pairs 58 and 22 of model/lane_figures.py at 12.0 dB with two passes, with its library and noise
# seeds, where lane B's last pass starts from the stronger burst's carrier offset. Then a stronger
# burst at +0.00196 cycle a symbol with three passes, whose integral must go past 2^23 - 1.
KEPT_INTEGRAL_PAIRS = (58, 22)


def case_kept_integral():
    length = 928
    two_passes = settings(burst_len=length, passes=2)
    slots = []
    for index in KEPT_INTEGRAL_PAIRS:
        slots.append({'tag': 0x81 + len(slots), 'accept': drawn, 'noise_seed': 100 + index,
                      'bursts': lane_figures.pair_plan(index, 12.0, 1 / 2000, length)})
    slots.append({'tag': 0x81 + len(slots), 'accept': drawn, 'noise_seed': 0,
                  'config': settings(burst_len=length, passes=3),
                  'bursts': [burst(10, 1, 1.0, 0.0, length, 0.00196), burst(150, 2, decibels(12.0), 0.0, length)]})
    return {'seed': lane_figures.LIBRARY_SEED, 'config': two_passes, 'slots': slots,
            'noise': lane_figures.NOISE, 'sent': True}


def case_weak_shared():
    # One pattern for both bursts, B at half amplitude, at the reset configuration
    seed = 24
    generator = np.random.RandomState(seed)
    slots = []
    for index in range(6):
        pattern = int(generator.randint(0, 16))
        phase_a, phase_b = generator.uniform(0.0, 2.0 * math.pi, 2)
        slots.append({'tag': 0xE0 + index, 'accept': done,
                      'bursts': pair(150, pattern, 60, pattern, 1024, gain_b=0.5, phase_a=phase_a, phase_b=phase_b)})
    return {'seed': seed, 'config': settings(), 'slots': slots, 'noise': 20.0, 'sent': True}


# SECOND SEARCH CASES
# The three cases share one library, so that the bench writes it once.
def twin_library():
    # Pattern 41 is pattern 40 turned a quarter, so a burst on 40 pairs with its own image
    library_bytes = model.random_library(25)
    for m in range(model.PREAMBLE_SYMBOLS):
        code = model.pattern_code(library_bytes, 40, m)
        turned = ((code & 1) << 1) | (1 - ((code >> 1) & 1))
        byte = 8 * 41 + (m >> 2)
        shift = 2 * (m & 3)
        library_bytes[byte] = (library_bytes[byte] & ~(3 << shift)) | (turned << shift)
    return library_bytes


def decibels(ratio):
    return 10 ** (-ratio / 20)


def case_second():
    # The first three slots keep the base configuration, since the bench cuts them in the second search.
    # Slot 0xF1 also has the weaker burst ahead of the stronger one. The second burst of 0xFA starts
    # after the window, where only the onset sees it.
    config = settings(cand_count=8, burst_len=160, passes=2)
    slots = [
        {'tag': 0xF0, 'bursts': pair(60, 2, 110, 5, 160, gain_b=decibels(15.0)), 'accept': decided_by_second_search},
        {'tag': 0xF1, 'bursts': [burst(120, 3, 1.0, 1.1, 160, 0.0019), burst(40, 6, decibels(9.0), 4.0, 160, -0.0017)],
         'accept': decided_by_second_search},
        {'tag': 0xF2, 'bursts': pair(63, 1, 123, 3, 160, gain_b=decibels(1.9), phase_a=-0.7, phase_b=-2.9),
         'accept': kept_by_power},
        {'tag': 0xF3, 'bursts': pair(0, 1, 192, 4, 160, gain_b=decibels(8.0), phase_a=0.3, phase_b=1.9),
         'accept': decided_by_second_search},
        {'tag': 0xF4, 'bursts': pair(493, 6, 304, 0, 160, gain_b=decibels(8.0), phase_a=2.5, phase_b=-1.0),
         'config': settings(nom=400, cand_count=8, burst_len=160, passes=2)},
        {'tag': 0xF5, 'bursts': [burst(100, 5, 1.0, 0.7, 160)], 'accept': chosen_empty, 'outcome': 'aborted',
         'config': config},
        {'tag': 0xF6, 'bursts': pair(150, 5, 40, 5, 160, gain_b=decibels(12.0)), 'accept': decided_by_second_search,
         'config': settings(cand_base=5, cand_count=1, burst_len=160, passes=2)},
        {'tag': 0xF7, 'bursts': pair(20, 4, 70, 1, 40, gain_b=decibels(9.0)), 'accept': decided_by_second_search,
         'config': settings(cand_count=8, burst_len=40, passes=2)},
        {'tag': 0xF8, 'bursts': [burst(77, 3, 1.8, 2.4, 160, 0.00049), burst(106, 2, 1.212, 2.0, 160, -0.00032)],
         'accept': kept_by_agreement, 'config': config},
        {'tag': 0xF9, 'bursts': pair(40, 2, 192, 3, 160, gain_b=decibels(16.0), phase_b=0.3),
         'accept': rounds_between(192, 192, paired_exactly)},
        {'tag': 0xFA, 'bursts': pair(40, 2, 216, 6, 160, gain_b=decibels(6.0), phase_b=1.0),
         'accept': rounds_between(None, None, aborted), 'outcome': 'aborted'},
    ]

    # 0xFB puts P1 at 2,040 a component on the imaginary axis, turning at 1/500 cycle a symbol,
    # so the preamble gain extended back from its two halves passes 2,047 on the imaginary axis
    # at the first symbols and must be held there. In 0xFC the weaker burst starts 8 samples
    # ahead of the stronger on the same pattern, 2 dB down, and the choice keeps the lane's b2.
    slots += [
        {'tag': 0xFB, 'bursts': [burst(0, 3, 2.55, 1.57, 160, 0.002), burst(150, 5, 2.55 * decibels(9.0), 1.1, 160)],
         'accept': gain_held},
        {'tag': 0xFC, 'bursts': pair(90, 6, 82, 6, 160, gain_b=decibels(2.0), phase_a=0.4, phase_b=2.2),
         'accept': both_branches(config)},
    ]
    return {'seed': 25, 'library': twin_library(), 'config': config, 'slots': slots, 'noise': 20.0, 'sent': True}


def case_nominal_late():
    # The latest window with the longest second search (49 positions), taken at the nominal rate
    config = settings(nom=700)
    plans = [(640, 3, 700, 11, 7.0, 0.8, 2.9), (760, 14, 690, 6, 9.0, -1.4, 0.5), (610, 9, 725, 0, 6.0, 2.2, -2.6)]
    slots = [{'tag': 0x10 + index, 'accept': positions_full(paired_exactly),
              'bursts': pair(start_a, pattern_a, start_b, pattern_b, 1024, gain_b=decibels(ratio),
                             phase_a=phase_a, phase_b=phase_b)}
             for index, (start_a, pattern_a, start_b, pattern_b, ratio, phase_a, phase_b) in enumerate(plans)]
    return {'seed': 26, 'library': twin_library(), 'config': config, 'slots': slots, 'noise': 20.0, 'sent': True}


def case_aborts():
    # One candidate at NOM 96 first, so that both searches end well before the slot's last sample.
    # Then a burst on pattern 40 with its twin among the candidates, and a weaker burst below
    # THR_ABS that fires the onset in mid-window, so each slot runs both searches in full and the
    # LS before it is aborted.
    config = settings(cand_count=1, burst_len=160, passes=1)
    twins = settings(nom=700, cand_base=32, cand_count=16, thr_abs=300, burst_len=160, passes=1)
    slots = [
        {'tag': 0x18, 'bursts': [], 'accept': aborted},
        {'tag': 0x19, 'bursts': [burst(120, 0, 1.0, 1.3, 160)], 'accept': chosen_empty, 'outcome': 'aborted'},
    ]
    plans = [(650, 700, 35, 0.4, 2.0), (700, 640, 44, -1.9, 0.6), (620, 690, 38, 2.8, -0.8), (730, 660, 46, 1.0, -2.4)]
    for index, (start, start_weaker, pattern_weaker, phase, phase_weaker) in enumerate(plans):
        slots.append({'tag': 0x1A + index, 'config': twins, 'outcome': 'aborted',
                      'accept': positions_full(twin_aborted),
                      'bursts': [burst(start, 40, 1.0, phase, 160),
                                 burst(start_weaker, pattern_weaker, decibels(12.0), phase_weaker, 160)]})
    return {'seed': 27, 'library': twin_library(), 'config': config, 'slots': slots, 'noise': 20.0,
            'slot_outcomes': True}


def case_reset():
    config = settings(burst_len=256, passes=3)
    slots = [
        {'tag': 0x90, 'bursts': pair(33, 2, 101, 8, 256)},
        {'tag': 0x91, 'bursts': pair(120, 11, 52, 14, 256, phase_a=2.0)},
        {'tag': 0x92, 'bursts': pair(88, 6, 170, 0, 256, phase_b=-2.9)},
    ]
    return {'seed': 19, 'config': config, 'slots': slots, 'noise': 60.0}


def case_library():
    config = settings(burst_len=256, passes=2)
    slots = [
        {'tag': 0xA0, 'bursts': pair(72, 9, 145, 4, 256)},
        {'tag': 0xA1, 'bursts': pair(16, 1, 109, 13, 256, phase_a=-0.6)},
    ]
    return {'seed': 20, 'config': config, 'slots': slots, 'noise': 60.0}


CASES = {'basic': case_basic, 'workload': case_workload, 'nominal': case_nominal, 'tail': case_tail,
         'stalls': case_stalls, 'outcomes': case_outcomes, 'offset': case_offset,
         'samepreamble': case_samepreamble, 'shoulder': case_shoulder, 'closepair': case_closepair,
         'reset': case_reset, 'library': case_library, 'weak': case_weak, 'weak_shared': case_weak_shared,
         'weak_lanes': case_weak_lanes, 'kept_integral': case_kept_integral,
         'second': case_second, 'nominal_late': case_nominal_late, 'aborts': case_aborts}


# GENERATION

def slot_samples(library_bytes, plan, config, noise, seed, sent=False):
    accept = plan.get('accept', found_as_planned)
    if accept is drawn:
        return model.make_slot(library_bytes, plan['bursts'], noise, plan.get('noise_seed', seed))
    for attempt in range(ATTEMPTS):
        samples, codes = model.make_slot(library_bytes, plan['bursts'], noise, seed + attempt)
        if 'length' in plan:
            return samples[:plan['length']], codes
        slot = model.process_slot(samples, library_bytes, config)
        if sent and slot['outcome'] == 'done' and not lanes_follow(plan, slot, codes, config['burst_len']):
            continue
        if getattr(accept, 'wants_samples', False):
            if accept(plan['bursts'], slot, samples, library_bytes):
                return samples, codes
        elif accept(plan['bursts'], slot):
            return samples, codes
    raise RuntimeError('no seed from %d gives the planned slot with tag 0x%02x' % (seed, plan['tag']))


def register_writes(config, previous=None):
    registers = model.registers_from_config(config)
    before = model.registers_from_config(previous) if previous else {}
    return [(model.REGISTER_ADDRESS[name], registers[name]) for name in ('NOM', 'CAND', 'THRESH', 'LOOP', 'BURST')
            if registers[name] != before.get(name)]


def planned_outcome(plan):
    if 'outcome' in plan:
        return plan['outcome']
    if 'length' in plan:
        return 'short'
    if plan.get('threshold') == 'miss':
        return 'aborted'
    return 'aborted' if plan.get('accept') in (aborted, image_dropped) else 'done'


# A threshold slot sets THR_ABS so that its deciding peak passes by one unit ('pass') or
# equals it and is dropped ('miss'), so any change of that magnitude flips the outcome.
def threshold_config(samples, library_bytes, config, kind):
    deciding, _ = deciding_entry(model.find_bursts(samples, library_bytes, config))
    return dict(config, thr_rel=0, thr_abs=deciding[0] - (1 if kind == 'pass' else 0))


def build(case):
    library_bytes = case['library'] if 'library' in case else model.random_library(case['seed'])
    config = case['config']
    stream = []
    midwrites = []
    current = config
    refused = list(case.get('refused', []))
    by_tag = {}
    sent = []
    for index, plan in enumerate(case['slots']):
        slot_config = plan.get('config', current)
        seed = 1000 * case['seed'] + 50 * index
        if 'samples_of' in plan:
            samples = by_tag[plan['samples_of']]
        else:
            samples, codes = slot_samples(library_bytes, plan, slot_config, case['noise'], seed, case.get('sent', False))
            if case.get('sent') and planned_outcome(plan) == 'done':
                sent.append(sent_slot(plan, codes, slot_config['burst_len']))
        by_tag[plan['tag']] = samples
        if 'threshold' in plan:
            slot_config = threshold_config(samples, library_bytes, slot_config, plan['threshold'])
        if slot_config != current:
            midwrites += [(len(stream), address, data) for address, data in register_writes(slot_config, current)]
            midwrites += [(len(stream), address, data) for address, data in refused]
            refused = []
            current = slot_config
        stream += [(plan['tag'], i, q) for i, q in samples]

    writes = [(model.LIBRARY_BASE + 4 * word,
               sum(library_bytes[4 * word + k] << (8 * k) for k in range(4)))
              for word in range(model.LIBRARY_BYTES // 4)]
    writes += register_writes(config)
    expected = model.run_stream(stream, library_bytes, model.registers_from_config(config), midwrites)
    outcomes = [slot['outcome']['outcome'] for slot in expected['slots']]
    if outcomes != [planned_outcome(plan) for plan in case['slots']] or expected['open_slot'] is not None:
        raise RuntimeError('stream outcomes %s differ from the plan' % outcomes)

    stepping_b = model.run_stream(stream, library_bytes, model.registers_from_config(config), midwrites,
                                  stepping_b=True)
    return {'writes': writes, 'stream': stream, 'midwrites': midwrites, 'expected': expected,
            'stepping_b': stepping_b, 'sent': sent, 'slot_outcomes': case.get('slot_outcomes', False)}


# SENT SYMBOLS
# Symbol n of a burst is whole when both of its samples lie inside the slot.
# A slot with one burst leaves the weaker one's entries empty.
def sent_slot(plan, codes, burst_len):
    stronger = plan['bursts'][0]
    weaker = plan['bursts'][1] if len(plan['bursts']) > 1 else None
    symbols = []
    for n in range(burst_len):
        entry = 0
        for shift, burst, burst_codes in ((0, stronger, codes[0]), (3, weaker, codes[-1])):
            if burst is None:
                continue
            if n < len(burst_codes) and burst['start'] + 2 * n + 1 < model.SLOT_SAMPLES:
                entry |= (4 | burst_codes[n]) << shift
        symbols.append(entry)
    ratio = 0
    if weaker is not None:
        ratio = round(-200 * math.log10(abs(weaker['gain']) / abs(stronger['gain'])))
    return {'tag': plan['tag'], 'stronger': stronger, 'weaker': weaker, 'ratio': ratio, 'symbols': symbols}


# The bench's own rule: over the whole symbols, either lane may carry either burst, the assignment
# with fewer differences in all is judged, and a lane fails on more than a third.
def lanes_follow(plan, slot, codes, burst_len):
    symbols = sent_slot(plan, codes, burst_len)['symbols']
    differ = [[0, 0], [0, 0]]
    whole = [0, 0]
    for n, (last, data) in enumerate(slot['beats']):
        decisions = (((data >> 5) & 1) | (((data >> 11) & 1) << 1), ((data >> 17) & 1) | (((data >> 23) & 1) << 1))
        for burst in range(2):
            entry = symbols[n] >> (3 * burst)
            if entry & 4:
                whole[burst] += 1
                for lane in range(2):
                    differ[lane][burst] += decisions[lane] != entry & 3

    def share(lane, burst):
        return differ[lane][burst] / whole[burst] if whole[burst] else 0.0
    lane_burst = (0, 1) if share(0, 0) + share(1, 1) <= share(0, 1) + share(1, 0) else (1, 0)
    return all(3 * differ[lane][lane_burst[lane]] <= whole[lane_burst[lane]] for lane in range(2))


# FILES

def write_hex(path, entries, digits):
    with open(path, 'w') as handle:
        handle.write('%x\n' % len(entries))
        for entry in entries:
            handle.write('%0*x\n' % (digits, entry))


def write_case(name, built):
    folder = os.path.join(CASES_DIR, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, 'README'), 'w') as handle:
        handle.write('Generated by model/gen_cases.py; regenerate rather than edit.\n')

    write_hex(os.path.join(folder, 'config.hex'), [(address << 32) | data for address, data in built['writes']], 11)
    write_hex(os.path.join(folder, 'samples.hex'),
              [(tag << 24) | ((q & 0xFFF) << 12) | (i & 0xFFF) for tag, i, q in built['stream']], 8)
    write_hex(os.path.join(folder, 'beats.hex'),
              [(last << 32) | (tag << 24) | data for last, tag, data in built['expected']['beats']], 9)
    write_hex(os.path.join(folder, 'status.hex'), list(built['expected']['status']), 4)

    midwrites_path = os.path.join(folder, 'midwrites.hex')
    if built['midwrites']:
        write_hex(midwrites_path, [(index << 44) | (address << 32) | data
                                   for index, address, data in built['midwrites']], 15)
    elif os.path.exists(midwrites_path):
        os.remove(midwrites_path)

    write_hex(os.path.join(folder, 'beats_b.hex'),
              [(last << 32) | (tag << 24) | data for last, tag, data in built['stepping_b']['beats']], 9)

    symbols_path = os.path.join(folder, 'sent_symbols.hex')
    bursts_path = os.path.join(folder, 'sent_bursts.hex')
    if built['sent']:
        symbols = [entry for slot in built['sent'] for entry in slot['symbols']]
        if len(symbols) != len(built['expected']['beats']):
            raise RuntimeError('%s: %d sent symbols for %d beats' % (name, len(symbols), len(built['expected']['beats'])))
        write_hex(symbols_path, symbols, 2)
        # a slot without a weaker burst gives it start 0x7FF and pattern 0x7F
        write_hex(bursts_path, [(slot['tag'] << 44) | (slot['stronger']['start'] << 33)
                                | (slot['stronger']['pattern'] << 26)
                                | ((slot['weaker']['start'] if slot['weaker'] else 0x7FF) << 15)
                                | ((slot['weaker']['pattern'] if slot['weaker'] else 0x7F) << 8)
                                | slot['ratio'] for slot in built['sent']], 13)
    else:
        for path in (symbols_path, bursts_path):
            if os.path.exists(path):
                os.remove(path)

    # outcome of every slot in stream order, 1 done, 2 short, 3 aborted, under its tag
    outcomes_path = os.path.join(folder, 'slots.hex')
    if built['slot_outcomes']:
        codes = {'done': 1, 'short': 2, 'aborted': 3}
        write_hex(outcomes_path, [(slot['tag'] << 4) | codes[slot['outcome']['outcome']]
                                  for slot in built['expected']['slots']], 3)
    elif os.path.exists(outcomes_path):
        os.remove(outcomes_path)


def summary(name, built):
    expected = built['expected']
    done, short, aborted_count = expected['status']
    return '%-13s %d slots (done %d, short %d, aborted %d), %d samples, %d beats%s' % (
        name, len(expected['slots']), done, short, aborted_count, len(built['stream']),
        len(expected['beats']), ', %d midwrites' % len(built['midwrites']) if built['midwrites'] else '')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('names', nargs='*', help='cases to write (all when none are given)')
    args = parser.parse_args()
    names = args.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        sys.exit('unknown case: %s' % ', '.join(unknown))

    total = 0
    for name in names:
        built = build(CASES[name]())
        write_case(name, built)
        total += len(built['stream'])
        print(summary(name, built))
    print('%d samples in all' % total)


if __name__ == '__main__':
    main()
