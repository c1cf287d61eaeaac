#!/usr/bin/env python3
"""Writes random phase-loop steps, with the model's loop arithmetic, for tb_phase_loop."""
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))
import ercolano_model as model


def steps(generator, run, edge=False):
    kp = generator.randint(0, 7)
    ki = generator.randint(0, 7)
    angle = generator.randint(0, 4095)
    length = generator.randint(1, 300)
    style = generator.random()
    if edge:
        # Table index 0 or 32 and small samples give products with one zero
        # component in every quadrant, where the slicer's tie rule matters.
        angle = (generator.randint(0, 3) << 10) | (generator.choice([0, 32]) << 4) | generator.randint(0, 15)
        length = generator.randint(1, 60)
        style = 1.0
    acc = angle << 12
    integ = 0
    e_prev = 0
    for n in range(length):
        if edge:
            w = generator.choice([(1, -1), (-1, 1), (1, 1), (-1, -1), (1, 0), (0, 1), (-1, 0), (0, -1), (0, 0)])
        elif style < 0.3:
            w = (generator.randint(-127, 127), generator.randint(-127, 127))
        elif style < 0.6:
            w = (generator.choice([-127, 127, 0, 1, -1]), generator.choice([-127, 127, 0, 1, -1]))
        else:
            v = model.rotate(model.qpsk(generator.randint(0, 3)), (3 * n + 17 * run) % 256)
            w = (model.clamp(2 * v[0] + generator.randint(-5, 5), -127, 127),
                 model.clamp(2 * v[1] + generator.randint(-5, 5), -127, 127))
        z = model.derotate(w, acc >> 16)
        d = model.slicer(z)
        e = d[0] * z[1] - d[1] * z[0]
        acc = (acc + (e << kp) + (integ >> 8)) % (1 << 24)
        integ = model.clamp(integ + (e_prev << ki), -(1 << 23), (1 << 23) - 1)
        e_prev = e
        # {first, kp, ki, angle, w re, w im, acc >> 12 after the step}
        yield ((int(n == 0) << 48) | (kp << 44) | (ki << 40) | (angle << 28)
               | ((w[0] & 255) << 20) | ((w[1] & 255) << 12) | (acc >> 12))


def main():
    folder = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    generator = random.Random(seed)
    entries = [entry for run in range(40) for entry in steps(generator, run)]
    entries += [entry for run in range(40) for entry in steps(generator, run, edge=True)]
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, 'loop.hex'), 'w') as handle:
        handle.write('%x\n' % len(entries))
        for entry in entries:
            handle.write('%013x\n' % entry)
    print('loop: %d steps, seed %d' % (len(entries), seed))


if __name__ == '__main__':
    main()
