#!/usr/bin/env python3
import argparse
import cmath
import math
import multiprocessing
import sys

import numpy as np

import ercolano_model as model

LIBRARY_SEED = 31
NOISE = 20.0
FIRST_DATA = model.PREAMBLE_SYMBOLS


# SLOTS
# Every condition draws the same patterns, starts, phases and noise for pair i,
# so conditions differ only in the weaker burst's level and the offsets.
def pair_plan(index, decibels, offset_limit, burst_len):
    generator = np.random.RandomState(7919 * index + 1)
    patterns = generator.choice(16, 2, replace=False)
    starts = generator.randint(0, 2 * model.WINDOW + 1, 2)
    while abs(int(starts[0]) - int(starts[1])) < 8:
        starts = generator.randint(0, 2 * model.WINDOW + 1, 2)
    phases = generator.uniform(0.0, 2.0 * math.pi, 2)
    offsets = generator.uniform(-1.0, 1.0, 2) * offset_limit
    levels = (1.0, 10 ** (-decibels / 20))
    return [{'start': int(starts[k]), 'pattern': int(patterns[k]), 'gain': levels[k] * cmath.exp(1j * phases[k]),
             'symbols': burst_len, 'offset': float(offsets[k])} for k in range(2)]


def fixed_plan(index, offset_a, offset_b, burst_len):
    # B 4.4 dB below A, tA = 150, tB = 20
    generator = np.random.RandomState(6007 * index + 3)
    patterns = generator.choice(16, 2, replace=False)
    phases = generator.uniform(0.0, 2.0 * math.pi, 2)
    levels = (1.0, 10 ** (-4.4 / 20))
    return [{'start': (150, 20)[k], 'pattern': int(patterns[k]), 'gain': levels[k] * cmath.exp(1j * phases[k]),
             'symbols': burst_len, 'offset': (offset_a, offset_b)[k]} for k in range(2)]


def lane_errors(task):
    plan, config, stepping_b, seed = task
    library = model.random_library(LIBRARY_SEED)
    samples, codes = model.make_slot(library, plan, NOISE, seed)
    slot = model.process_slot(samples, library, config, stepping_b)
    if slot['outcome'] != 'done':
        return None
    results = slot['results']
    found = {(results['position_a'], results['pattern_a']): 'A', (results['position_b'], results['pattern_b']): 'B'}
    errors = []
    for burst, burst_codes in zip(plan, codes):
        lane = found.get((burst['start'], burst['pattern']))
        if lane is None:
            return None
        decisions = slot['passes'][-1][lane]['decisions']
        errors.append(sum(decisions[n] != burst_codes[n] for n in range(FIRST_DATA, config['burst_len'])))
    return found[(plan[0]['start'], plan[0]['pattern'])], errors


# CONDITIONS
def run(tasks, processes):
    with multiprocessing.Pool(processes) as pool:
        return pool.map(lane_errors, tasks)


def pairs_condition(arguments, decibels, offset_limit, pool_size):
    config = dict(model.DEFAULT_CONFIG, burst_len=arguments.burst_len, kp=arguments.kp, ki=arguments.ki, passes=arguments.passes)
    tasks = [(pair_plan(i, decibels, offset_limit, arguments.burst_len), config, arguments.stepping_b, 100 + i)
             for i in range(arguments.pairs)]
    outcomes = run(tasks, pool_size)
    data = arguments.burst_len - FIRST_DATA
    limit = data / 100.0
    found = [o for o in outcomes if o is not None]
    stronger = sum(1 for _, errors in found if errors[0] < limit)
    weaker = sum(1 for _, errors in found if errors[1] < limit)
    swapped = sum(1 for lane, _ in found if lane != 'A')
    failed = [i for i, o in enumerate(outcomes) if o is not None and o[1][1] >= limit]
    print('%5.1f dB  offsets %-8s  found %3d  stronger resolved %3d  weaker resolved %3d  on swapped lanes %d'
          '  errors %d / %d' % (decibels, '1/%d' % round(1 / offset_limit) if offset_limit else 'none',
                                len(found), stronger, weaker, swapped,
                                sum(e[0] for _, e in found), sum(e[1] for _, e in found)))
    if arguments.list_failures:
        print('          weaker unresolved in pairs %s' % failed)


def fixed_condition(arguments, offset_a, offset_b, pool_size):
    config = dict(model.DEFAULT_CONFIG, burst_len=arguments.burst_len, kp=arguments.kp, ki=arguments.ki, passes=arguments.passes)
    tasks = [(fixed_plan(i, offset_a, offset_b, arguments.burst_len), config, arguments.stepping_b, 500 + i)
             for i in range(2 * arguments.slots)]
    outcomes = [o for o in run(tasks, pool_size) if o is not None][:arguments.slots]
    data = arguments.burst_len - FIRST_DATA
    weaker = sum(1 for _, errors in outcomes if 20 * errors[1] <= data)
    print('4.4 dB  offset A %+.6f B %+.6f  slots %d  weaker resolved %d'
          % (offset_a, offset_b, len(outcomes), weaker))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--decibels', type=float, nargs='*', default=[12.0, 10.8, 9.0, 6.0])
    parser.add_argument('--offset', type=float, default=1 / 2000, help='offset limit, cycles a symbol (0: none)')
    parser.add_argument('--pairs', type=int, default=200)
    parser.add_argument('--burst-len', type=int, default=928)
    parser.add_argument('--kp', type=int, default=3)
    parser.add_argument('--passes', type=int, default=3)
    parser.add_argument('--ki', type=int, default=2)
    parser.add_argument('--stepping-b', action='store_true')
    parser.add_argument('--fixed', type=float, nargs=2, action='append', metavar=('OFFSET_A', 'OFFSET_B'),
                        help='the 4.4 dB slots (tA 150, tB 20) with these offsets instead of the pairs')
    parser.add_argument('--slots', type=int, default=20)
    parser.add_argument('--processes', type=int, default=4)
    parser.add_argument('--list-failures', action='store_true')
    arguments = parser.parse_args()

    print('KP %d KI %d%s, BURST_LEN %d, noise %.0f, library seed %d'
          % (arguments.kp, arguments.ki, ', stepping B' if arguments.stepping_b else '', arguments.burst_len,
             NOISE, LIBRARY_SEED))
    if arguments.fixed:
        for offset_a, offset_b in arguments.fixed:
            fixed_condition(arguments, offset_a, offset_b, arguments.processes)
        return 0
    for decibels in arguments.decibels:
        pairs_condition(arguments, decibels, arguments.offset, arguments.processes)
    return 0


if __name__ == '__main__':
    sys.exit(main())
