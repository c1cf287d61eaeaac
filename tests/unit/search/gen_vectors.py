#!/usr/bin/env python3
import argparse
import cmath
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import ercolano_model as model  # noqa: E402

LIBRARY_SEED = 21
NOISE = 60.0
ATTEMPTS = 40
TWIN = 40                                      # pattern TWIN + 1 is TWIN turned a quarter


def search_library():
    library = model.random_library(LIBRARY_SEED)
    for byte in range(8):
        value = 0
        for index in range(4):
            re, im = model.qpsk(model.pattern_code(library, TWIN, 4 * byte + index))
            value |= model.qpsk_code((-im, re)) << (2 * index)
        library[8 * (TWIN + 1) + byte] = value
    return library


def burst(start, pattern, gain, phase, symbols=128):
    return {'start': start, 'pattern': pattern, 'gain': gain * cmath.exp(1j * phase), 'symbols': symbols}


def settings(nom=96, cand_base=0, cand_count=16, thr_rel=16, thr_abs=64):
    return {'nom': nom, 'cand_base': cand_base, 'cand_count': cand_count,
            'thr_rel': thr_rel, 'thr_abs': thr_abs, 'burst_len': 1024}


# SLOTS
# abort_cycle counts from the start (0 for none, 0xFFFF during the first LS pattern
# load, 0xFFFE during the LS reads). abort_mode 0 restarts 10 cycles after the
# abort and 1 in the abort cycle. want is the expected outcome of the search and
# want_swap whether the LS gains must put the second peak's burst on A (None when
# either is accepted). want_paired asks for a second peak, so that an abort comes
# from the LS. seed replaces the search for a noise seed. A slot marked limit
# expects a result that is known to be wrong.

def slot(name, bursts, config=None, abort_cycle=0, abort_mode=0, want=True, want_swap=None, noise=NOISE,
         want_paired=None, seed=None, limit=False):
    return {'name': name, 'bursts': bursts, 'config': config or settings(), 'abort_cycle': abort_cycle,
            'abort_mode': abort_mode, 'want': want, 'want_swap': want_swap, 'noise': noise,
            'want_paired': want_paired, 'seed': seed, 'limit': limit}


def slots():
    twins = settings(cand_base=32, cand_count=10)
    return [
        slot('spaced', [burst(60, 2, 1.0, 0.4), burst(120, 9, 0.6, 2.2)]),
        slot('reversed', [burst(150, 5, 1.0, 1.1), burst(71, 12, 0.6, -0.8)]),
        slot('close', [burst(90, 14, 1.0, -2.0), burst(95, 1, 0.7, 0.3)]),
        slot('samepreamble', [burst(150, 7, 1.0, 0.4), burst(60, 7, 0.5, 2.2)]),
        slot('single', [burst(100, 4, 0.55, 0.8)], settings(thr_abs=200), want=False),
        slot('nom700', [burst(620, 3, 1.0, 2.5), burst(760, 11, 0.6, -1.5)], settings(nom=700)),
        slot('window_edges', [burst(604, 125, 1.0, 0.1), burst(796, 2, 0.8, 1.7)],
             settings(nom=700, cand_base=120, cand_count=13)),
        slot('wrap_five', [burst(40, 127, 1.0, -0.6), burst(170, 1, 0.8, 2.9)],
             settings(cand_base=126, cand_count=5, thr_rel=24, thr_abs=80)),
        slot('one_candidate', [burst(20, 6, 1.0, 0.0), burst(133, 6, 0.8, 1.0)],
             settings(cand_base=6, cand_count=1)),
        slot('clipped', [burst(110, 8, 3.0, 0.7), burst(30, 10, 1.5, -2.5)], want=None),
        slot('abort_in_load', [burst(60, 2, 1.0, 0.4), burst(120, 9, 0.6, 2.2)], abort_cycle=5),
        slot('abort_restart', [burst(150, 5, 1.0, 1.1), burst(71, 12, 0.6, -0.8)],
             abort_cycle=400, abort_mode=1),
        slot('abort_ls_load', [burst(90, 14, 1.0, -2.0), burst(95, 1, 0.7, 0.3)], abort_cycle=0xFFFF),
        slot('abort_ls_read', [burst(60, 2, 1.0, 0.4), burst(120, 9, 0.6, 2.2)],
             settings(cand_count=10), abort_cycle=0xFFFE, abort_mode=1),

        # The weaker burst starts an even number of samples after the stronger one,
        # inside its preamble, and its correlation peak comes out higher.
        slot('swap_overlap', [burst(60, 6, 1.0, 1.5), burst(66, 15, 0.75, -0.3)], want_swap=True),
        slot('swap_spaced', [burst(110, 11, 1.0, 0.0), burst(150, 0, 0.7, 2.8)], want_swap=True),

        # Two noiseless preambles apart give equal peaks and gains of equal size, so
        # the first peak stays on A. A starts after B, because the rebuild of A runs
        # for BURST_LEN symbols and would take phantom data off a preamble after it.
        slot('tie', [burst(130, 2, 1.0, 0.0, 32), burst(60, 9, 1.0, cmath.pi / 2, 32)],
             want_swap=False, noise=0.0),

        # One preamble, B 9 dB down and four samples early. The half-height value one
        # sample before A's peak is not a local maximum, so it cannot take B's place.
        slot('shoulder', [burst(100, 1, 1.0, 0.4), burst(96, 1, 0.355, 0.0)]),

        # Two preambles that start together or two samples apart are both paired,
        # because nearness holds only within one pattern.
        slot('same_start', [burst(120, 1, 1.0, 0.4), burst(120, 14, 0.7, 2.0)]),
        slot('two_apart', [burst(70, 5, 1.0, -0.6), burst(72, 6, 0.7, 1.2)]),

        # Pattern 41 is pattern 40 turned a quarter, so both give equal magnitudes. When
        # the burst on 40 gives the strongest entry, its image on 41 is F2, which the
        # residual does not confirm, so the second search pairs the burst on 35. When
        # the burst on 40 is the weaker, its image is not above it.
        slot('twin_strong', [burst(60, TWIN, 1.0, 0.4), burst(120, 35, 0.6, 2.2)], twins),
        slot('twin_weak', [burst(60, TWIN, 0.6, 0.4), burst(120, 35, 1.0, 2.2)], twins),

        # Known limits. A strong burst's image on another candidate can outrank a weak
        # burst (B 9 dB down, lost), or pair with a lone burst above a high THR_ABS.
        slot('ghost_far', [burst(185, 12, 1.0, 0.3), burst(34, 1, 0.35, 1.0)], want=None, limit=True),
        slot('single_ghost', [burst(172, 14, 1.0, 0.3)], settings(thr_abs=200), want=None, seed=1002,
             limit=True),
    ]


# The burst order after the LS is taken from the model's slot rule (gain_size and
# swap_bursts), as in process_slot.

def solve(samples, library, config):
    search = model.find_bursts(samples, library, config)
    if search['second'] is None:
        return search, None, None, False
    _, t_a, k_a = search['first']
    _, t_b, k_b = search['second']
    ls = model.ls_solve(samples, t_a, model.pattern(library, k_a), t_b, model.pattern(library, k_b))
    if ls['det'] <= 0:
        return search, ls, None, False
    results = {'position_a': t_a, 'position_b': t_b, 'pattern_a': k_a, 'pattern_b': k_b,
               'gain_a': ls['gain_a'], 'gain_b': ls['gain_b'],
               'angle_a': ls['angle_a'], 'angle_b': ls['angle_b']}
    swapped = model.gain_size(ls['gain_b']) > model.gain_size(ls['gain_a'])
    if swapped:
        results = model.swap_bursts(results)
    return search, ls, results, swapped


def as_planned(plan, search, results, swapped):
    found = results is not None
    if plan['want_paired'] is not None and (search['second'] is not None) != plan['want_paired']:
        return False
    if plan['want'] is None:
        return True
    if found != plan['want']:
        return False
    if not found:
        return True
    if plan['want_swap'] is not None and swapped != plan['want_swap']:
        return False
    starts = sorted(b['start'] for b in plan['bursts'])
    found_starts = sorted((search['first'][1], search['second'][1]))
    return all(abs(planned - seen) <= 1 for planned, seen in zip(starts, found_starts))


def pack_samples(samples):
    return [((q & 0xFFF) << 12) | (i & 0xFFF) for i, q in samples]


def signed(value, bits):
    return value & ((1 << bits) - 1)


def expected_word(search, results):
    paired = int(search['second'] is not None) << 109
    if results is None:
        return paired
    fields = [(1, 1), (results['position_a'], 11), (results['position_b'], 11),
              (results['pattern_a'], 7), (results['pattern_b'], 7),
              (signed(results['gain_a'][0], 12), 12), (signed(results['gain_a'][1], 12), 12),
              (signed(results['gain_b'][0], 12), 12), (signed(results['gain_b'][1], 12), 12),
              (results['angle_a'], 12), (results['angle_b'], 12)]
    word = 0
    for value, bits in fields:
        word = (word << bits) | value
    return paired | word


def write_hex(path, values, digits):
    with open(path, 'w') as handle:
        for value in values:
            handle.write('%0*x\n' % (digits, value))


def slot_vectors(out):
    library = search_library()
    samples_all = []
    configs = []
    expects = []
    entries = []
    thresholds = []
    names = []
    swaps = 0
    for index, plan in enumerate(slots()):
        name = plan['name']
        config = plan['config']
        seeds = [plan['seed']] if plan['seed'] is not None else [1000 * index + attempt for attempt in range(ATTEMPTS)]
        for seed in seeds:
            samples, _ = model.make_slot(library, plan['bursts'], plan['noise'], seed)
            search, ls, results, swapped = solve(samples, library, config)
            if as_planned(plan, search, results, swapped):
                break
        else:
            raise SystemExit('slot %s: no seed gives the planned outcome' % name)
        samples_all += pack_samples(samples)
        slot_entries = [0] * 32
        for number, entry in enumerate(search['entries']):
            if entry is not None:
                slot_entries[number] = (1 << 29) | (entry[0] << 18) | (entry[1] << 7) | entry[2]
        entries += slot_entries
        thresholds.append(search['threshold'])
        configs.append((plan['abort_mode'] << 57) | (plan['abort_cycle'] << 41) | (config['thr_abs'] << 30)
                       | (config['thr_rel'] << 22) | (config['cand_count'] << 17)
                       | (config['cand_base'] << 10) | config['nom'])
        expects.append(expected_word(search, results))
        names.append(name)
        swaps += swapped
        detail = ''
        if results is not None:
            detail = ' A %d/%d B %d/%d gA %s gB %s%s' % (results['position_a'], results['pattern_a'],
                                                        results['position_b'], results['pattern_b'],
                                                        results['gain_a'], results['gain_b'],
                                                        ' swapped' if swapped else '')
        elif ls is not None:
            detail = ' det %d' % ls['det']
        if plan['limit']:
            detail += ' (known limit)'
        print('slot %2d %-14s found %d%s' % (index, name, results is not None, detail))
    print('%d of %d slots swap A and B' % (swaps, len(names)))

    write_hex(os.path.join(out, 'samples.hex'), samples_all, 6)
    write_hex(os.path.join(out, 'library.hex'), library, 2)
    write_hex(os.path.join(out, 'config.hex'), [len(configs)] + configs, 15)
    write_hex(os.path.join(out, 'expect.hex'), expects, 28)
    write_hex(os.path.join(out, 'entries.hex'), entries, 8)
    write_hex(os.path.join(out, 'threshold.hex'), thresholds, 3)
    with open(os.path.join(out, 'names.txt'), 'w') as handle:
        handle.write('\n'.join(names) + '\n')


# DIVIDER AND CORDIC
# Random and corner operands for the two serial units, checked against the model's
# ls_divide and cordic_angle.

def arithmetic_vectors(out, count):
    generator = random.Random(5)
    divisions = [(0, 4), (1 << 22, 4), (-(1 << 22), 4), (2048 * 100 - 50, 100), (-2048 * 100, 100),
                 (-2048 * 100 - 1, 100), (2047 * 64, 64), (127 * 4096, 16384), (-5, 16384), (3, 1)]
    while len(divisions) < count:
        det = 4 * generator.randint(1, 4096)
        scale = generator.choice((1, 64, 4096, 1 << 22))
        num = generator.randint(-scale, scale)
        num = max(-(1 << 22), min(1 << 22, num))
        divisions.append((num, det))
    words = []
    for num, det in divisions:
        quotient = model.ls_divide(num, det)
        words.append((signed(num, 24) << 27) | (det << 12) | signed(quotient, 12))
    write_hex(os.path.join(out, 'divide.hex'), [len(words)] + words, 13)

    gains = [(0, 0), (-2048, 0), (2047, 0), (0, -2048), (0, 2047), (-2048, -2048), (2047, 2047),
             (-2048, 2047), (2047, -2048), (-1, 0), (-1, -1), (1, -1)]
    while len(gains) < count:
        gains.append((generator.randint(-2048, 2047), generator.randint(-2048, 2047)))
    words = []
    for real, imaginary in gains:
        words.append((signed(real, 12) << 24) | (signed(imaginary, 12) << 12) | model.cordic_angle(real, imaginary))
    write_hex(os.path.join(out, 'cordic.hex'), [len(words)] + words, 9)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('out')
    parser.add_argument('--arithmetic', type=int, default=2000)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    slot_vectors(arguments.out)
    arithmetic_vectors(arguments.out, arguments.arithmetic)


if __name__ == '__main__':
    main()
