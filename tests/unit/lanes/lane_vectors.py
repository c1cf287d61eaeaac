#!/usr/bin/env python3
"""Writes lane_engine test vectors from the reference model into a folder."""
import argparse
import cmath
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))
import ercolano_model as model

LIBRARY_SEED = 11

# name: (tA, pattern A, tB, pattern B, burst length, passes, kp, ki, sb_shift, egress stalls)
CASES = {
    'spacing0': (100, 3, 140, 17, 301, 3, 3, 2, 8, 0),
    'spacing1': (96, 40, 117, 7, 258, 3, 2, 1, 7, 1),
    'spacing2': (130, 9, 60, 66, 333, 2, 4, 3, 8, 1),
    'spacing3': (50, 21, 153, 90, 129, 1, 3, 2, 9, 0),
    'tail': (180, 5, 20, 77, 1024, 3, 3, 2, 8, 1),
    'short': (10, 12, 12, 30, 5, 3, 0, 7, 0, 1),
    'gains': (70, 101, 75, 14, 197, 3, 7, 0, 15, 1),
    'oddspan': (201, 33, 64, 120, 700, 3, 3, 2, 8, 1),
    'single': (60, 3, 40, 17, 64, 3, 5, 3, 8, 0),
    'end': (90, 100, 30, 7, 66, 3, 7, 1, 8, 1),
}


def write_hex(path, entries, digits):
    with open(path, 'w') as handle:
        handle.write('%x\n' % len(entries))
        for entry in entries:
            handle.write('%0*x\n' % (digits, entry))


def pattern_word(library, k):
    return sum(library[8 * k + b] << (8 * b) for b in range(8))


def build(name, folder):
    t_a, k_a, t_b, k_b, length, passes, kp, ki, sb_shift, stalls = CASES[name]
    library = model.random_library(LIBRARY_SEED)
    bursts = [
        {'start': t_a, 'pattern': k_a, 'gain': 1.0 * cmath.exp(0.7j), 'symbols': length, 'offset': 0.0004},
        {'start': t_b, 'pattern': k_b, 'gain': 0.7 * cmath.exp(2.1j), 'symbols': length, 'offset': -0.0007},
    ]
    samples, _ = model.make_slot(library, bursts, noise=60.0, seed=len(name) * 7 + t_a)
    symbols_a = model.pattern(library, k_a)
    symbols_b = model.pattern(library, k_b)
    ls = model.ls_solve(samples, t_a, symbols_a, t_b, symbols_b)
    if ls['det'] <= 0:
        raise SystemExit('%s: LS determinant not positive' % name)
    results = {'position_a': t_a, 'position_b': t_b, 'pattern_a': k_a, 'pattern_b': k_b,
               'pattern_symbols_a': symbols_a, 'pattern_symbols_b': symbols_b,
               'gain_a': ls['gain_a'], 'gain_b': ls['gain_b'],
               'angle_a': ls['angle_a'], 'angle_b': ls['angle_b']}
    config = {'burst_len': length, 'passes': passes, 'kp': kp, 'ki': ki, 'sb_shift': sb_shift}
    passes_run = model.run_passes(samples, results, config)
    beats = model.slot_beats(passes_run[-1], length)

    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, 'samples.hex'),
              [((q & 0xFFF) << 12) | (i & 0xFFF) for i, q in samples], 6)
    settings = [t_a, t_b, k_a, k_b,
                ls['gain_a'][0] & 0xFFF, ls['gain_a'][1] & 0xFFF, ls['gain_b'][0] & 0xFFF, ls['gain_b'][1] & 0xFFF,
                ls['angle_a'], ls['angle_b'], length, passes, kp, ki, sb_shift, stalls,
                pattern_word(library, k_a), pattern_word(library, k_b),
                model.gain_shift(ls['gain_a'], ls['gain_b'])]
    write_hex(os.path.join(folder, 'settings.hex'), settings, 16)
    write_hex(os.path.join(folder, 'beats.hex'), [(last << 24) | data for last, data in beats], 7)
    past = sum(1 for n in range(length) if t_a + 2 * n >= model.SLOT_SAMPLES or t_b + 2 * n >= model.SLOT_SAMPLES)
    slopes = ['%d/%d' % (lanes['A']['slope'], lanes['B']['slope']) for lanes in passes_run[:-1]]
    print('%s: %d beats, %d passes, tB - tA = %d, %d symbols with a past-end lane, last slopes %s'
          % (name, len(beats), passes, t_b - t_a, past, ' '.join(slopes) or 'none'))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('case', choices=sorted(CASES))
    parser.add_argument('folder')
    arguments = parser.parse_args()
    build(arguments.case, arguments.folder)


if __name__ == '__main__':
    main()
