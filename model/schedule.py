#!/usr/bin/env python3
import itertools
import math
import sys

SLOT_SAMPLES = 2048
SLOT_LIMIT = 4096                      # cycles between last beats
CANDIDATES = 16
BURST_LEN = 1024
PASSES = 3
SLOTS = 8

# FIRST SEARCH AND LS
# Counted on the RTL bench at two lanes: 2,088 cycles from the window's landing
# to the end of the correlation with 16 candidates, 512 fewer with 12.
ROUND_READS = 256
SEARCH_OVERHEAD = 40
LS_CYCLES = 194                        # end of the correlation to the LS end, both pattern loads
PASS_START = 3                         # LS end to the start of pass 1
SLOT_PASSES = 3224                     # pass starts of consecutive slots at 3 x 1,024 (workload run)

# SECOND SEARCH
GAIN_PASS = 55
RESIDUAL_PASS = 274
ROUND_POSITIONS = 49                   # t-16 to t+32
ROUND_OVERHEAD_SHORT = 17              # on top of the positions of a restored round
PATTERN_LOAD = 12
CHOICE = 2

# INTERFACE FIGURES
ABORT_STEP_LIMIT = 4103                # SLOTS_ABORTED after the slot's 2,048th sample
FIRST_BEAT_DELAY = 699                 # LS end after the fill at the nominal rate, NOM 700, two lanes


def rounds(lanes):
    return math.ceil(CANDIDATES / lanes)


def first_search(lanes):
    return rounds(lanes) * ROUND_READS + SEARCH_OVERHEAD


def second_search(lanes, positions=ROUND_POSITIONS):
    later = max(positions + ROUND_OVERHEAD_SHORT, PATTERN_LOAD * lanes)
    return GAIN_PASS + RESIDUAL_PASS + (rounds(lanes) - 1) * later + CHOICE


def run(nom, lanes, cycles_per_sample, outcomes):
    """outcomes: 'done' or 'aborted' per slot; an aborted slot frees its buffer when its LS ends."""
    count = len(outcomes)
    fill_end = [0] * count
    ls_end = [0] * count
    release = [0] * count
    pass_start = None
    search = first_search(lanes) + second_search(lanes)
    waits = 0
    late = 0
    starts = []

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

        # The pass machine takes the next slot one full period after it took this one
        earliest = max(fill_end[n], ls_end[n] + PASS_START)
        pass_start = earliest if pass_start is None else max(earliest, pass_start + SLOT_PASSES)
        release[n] = pass_start + SLOT_PASSES
        starts.append(pass_start)

    # The last beat comes a fixed time after the pass start, so the starts give its intervals
    intervals = [b - a for a, b in zip(starts[1:], starts[2:])]
    return search, intervals, waits, late


def main():
    failures = []
    print('%5s %5s %6s %7s %9s %9s %7s %6s' % ('NOM', 'lanes', 'rate', 'search', 'shortest', 'longest', 'wait',
                                                 'late'))
    for cycles_per_sample in (2, 1):
        for nom in (96, 700):
            for lanes in (2, 3, 4):
                search, intervals, waits, late = run(nom, lanes, cycles_per_sample, ['done'] * SLOTS)
                print('%5d %5d %6s %7d %9d %9d %7d %6d' % (nom, lanes, '1/%d' % cycles_per_sample, search,
                                                            min(intervals), max(intervals), waits, late))
                if max(intervals) > SLOT_LIMIT:
                    failures.append('slot interval %d > %d at NOM %d, %d lanes, 1/%d'
                                    % (max(intervals), SLOT_LIMIT, nom, lanes, cycles_per_sample))
                if cycles_per_sample == 2 and waits:
                    failures.append('ingress waits %d cycles at the nominal rate, NOM %d, %d lanes'
                                    % (waits, nom, lanes))
                if (nom, lanes, cycles_per_sample) == (700, 2, 2) and late != FIRST_BEAT_DELAY:
                    failures.append('LS ends %d cycles after the fill at NOM 700, 2 lanes, 1/2, not %d'
                                    % (late, FIRST_BEAT_DELAY))

    # Latest end of a slot's search and LS after its 2,048th sample, over every mix of done
    # and aborted slots. SLOTS_ABORTED steps one cycle after it.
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
    if worst[0] + 1 > ABORT_STEP_LIMIT:
        failures.append('SLOTS_ABORTED can step %d cycles after the last sample, over %d'
                        % (worst[0] + 1, ABORT_STEP_LIMIT))

    for failure in failures:
        print('FAIL ' + failure)
    print('schedule %s' % ('FAILED' if failures else 'holds'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
