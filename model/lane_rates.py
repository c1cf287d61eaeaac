#!/usr/bin/env python3
import argparse
import multiprocessing

import ercolano_model as model
import gen_cases

LENGTH = 928
NOISE = 20.0


def judge(job):
    ratio, index, bursts, noise_seed = job
    library_bytes = model.random_library(gen_cases.WEAK_LANES_SEED)
    config = gen_cases.settings(burst_len=LENGTH)
    samples, codes = model.make_slot(library_bytes, bursts, NOISE, noise_seed)
    slot = model.process_slot(samples, library_bytes, config)
    found = gen_cases.paired_exactly(bursts, slot)
    (errors_a, judged_a), (errors_b, judged_b) = gen_cases.lane_errors(bursts, slot, codes, LENGTH)
    return ratio, index, found, errors_a, judged_a, errors_b, judged_b


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--pairs', type=int, default=200, help='pairs at each ratio')
    parser.add_argument('--processes', type=int, default=4)
    parser.add_argument('--list', action='store_true', help='print every pair')
    args = parser.parse_args()

    jobs = [(ratio, index, bursts, noise_seed)
            for ratio in gen_cases.WEAK_LANES_RATIOS
            for index, (bursts, noise_seed) in enumerate(gen_cases.weak_lane_pairs(ratio, args.pairs, LENGTH))]
    with multiprocessing.Pool(args.processes) as pool:
        results = pool.map(judge, jobs, chunksize=4)

    # Lane B under the limit is a resolved pair. The bench's pairs are the first WEAK_LANES_PAIRS.
    bench_pairs = gen_cases.WEAK_LANES_PAIRS
    print('ratio  pairs  found  lane A  lane B  both   bench pairs: lane B  both')
    for ratio in gen_cases.WEAK_LANES_RATIOS:
        rows = [row for row in results if row[0] == ratio]
        found = sum(row[2] for row in rows)
        lane_a = [gen_cases.lane_passes(row[3], row[4]) for row in rows]
        lane_b = [gen_cases.lane_passes(row[5], row[6]) for row in rows]
        both = [a and b for a, b in zip(lane_a, lane_b)]
        print('%4.1f  %5d  %5d  %6d  %6d  %4d   %14d of %d  %d of %d' % (
            ratio, len(rows), found, sum(lane_a), sum(lane_b), sum(both),
            sum(lane_b[:bench_pairs]), min(bench_pairs, len(rows)),
            sum(both[:bench_pairs]), min(bench_pairs, len(rows))))
        if args.list:
            for row in rows:
                print('  %4.1f dB pair %3d: found %d, lane A %d of %d, lane B %d of %d' % row)


if __name__ == '__main__':
    main()
