#!/usr/bin/env python3
import itertools
import math
import sys

SLOT_SAMPLES = 2048
SLOT_LIMIT = 4096                      # cycles between last beats
ROUND_READS = 256
ROUND_OVERHEAD = 15
LS_CYCLES = 200
PASS_OVERHEAD = 40
CANDIDATES = 16
BURST_LEN = 1024
PASSES = 3
SLOTS = 8

# SECOND SEARCH
GAIN_PASS = 55
RESIDUAL_PASS = 274
ROUND_POSITIONS = 49                   # t-16 to t+32
ROUND_OVERHEAD_SHORT = 17              # on top of the positions of a restored round
PATTERN_LOAD = 12
CHOICE = 2


def rounds(lanes):
    return math.ceil(CANDIDATES / lanes)


def first_search(lanes):
    return rounds(lanes) * (ROUND_READS + ROUND_OVERHEAD)


def second_search(lanes, positions=ROUND_POSITIONS):
    later = max(positions + ROUND_OVERHEAD_SHORT, PATTERN_LOAD * lanes)
    return GAIN_PASS + RESIDUAL_PASS + (rounds(lanes) - 1) * later + CHOICE


def run(nom, lanes, cycles_per_sample, outcomes):
    """outcomes: 'done' or 'aborted' per slot; an aborted slot frees its buffer when its LS ends."""
    count = len(outcomes)
    fill_end = [0] * count
    ls_end = [0] * count
    release = [0] * count
    passes_end = 0
    pass_cycles = PASSES * (BURST_LEN + PASS_OVERHEAD)
    search = first_search(lanes) + second_search(lanes)
    waits = 0
    late = 0
    last_beats = []

    for n in range(count):
        ready = fill_end[n - 1] if n else 0
        fill_start = max(ready, release[n - 2] if n > 1 else 0)
        waits += fill_start - ready
        fill_end[n] = fill_start + SLOT_SAMPLES * cycles_per_sample
        window_landed = fill_start + (nom + 160) * cycles_per_sample
        search_start = max(window_landed, ls_end[n - 1] if n else 0)
        ls_end[n] = search_start + search + LS_CYCLES
        late = max(late, ls_end[n] - fill_end[n])
        if outcomes[n] == 'aborted':
            release[n] = ls_end[n]
            continue
        passes_end = max(fill_end[n], ls_end[n], passes_end) + pass_cycles
        release[n] = passes_end
        last_beats.append(passes_end)

    interval = max([b - a for a, b in zip(last_beats[1:], last_beats[2:])] or [0])
    return search, interval, waits, late


def main():
    failures = []
    print('%5s %5s %6s %7s %9s %7s %6s' % ('NOM', 'lanes', 'rate', 'search', 'interval', 'wait', 'late'))
    for cycles_per_sample in (2, 1):
        for nom in (96, 700):
            for lanes in (2, 3, 4):
                search, interval, waits, late = run(nom, lanes, cycles_per_sample, ['done'] * SLOTS)
                print('%5d %5d %6s %7d %9d %7d %6d' % (nom, lanes, '1/%d' % cycles_per_sample, search, interval,
                                                        waits, late))
                if interval > SLOT_LIMIT:
                    failures.append('slot interval %d > %d at NOM %d, %d lanes, 1/%d'
                                    % (interval, SLOT_LIMIT, nom, lanes, cycles_per_sample))
                if cycles_per_sample == 2 and waits:
                    failures.append('ingress waits %d cycles at the nominal rate, NOM %d, %d lanes'
                                    % (waits, nom, lanes))

    # Latest end of a slot's search and LS after its 2,048th sample, over every mix of done
    # and aborted slots, which bounds the step of SLOTS_ABORTED
    worst = None
    for cycles_per_sample in (2, 1):
        for nom in (96, 700):
            for lanes in (2, 3, 4):
                for mix in itertools.product(('done', 'aborted'), repeat=SLOTS):
                    late = run(nom, lanes, cycles_per_sample, list(mix))[3]
                    if worst is None or late > worst[0]:
                        worst = (late, nom, lanes, cycles_per_sample, ''.join(m[0] for m in mix))
    print('latest search and LS end: %d cycles after the 2,048th sample (NOM %d, %d lanes, 1/%d, slots %s)'
          % worst)

    for failure in failures:
        print('FAIL ' + failure)
    print('schedule %s' % ('FAILED' if failures else 'holds'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
