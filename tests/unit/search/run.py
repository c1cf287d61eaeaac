#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, '..', '..', '..'))

SEARCH_SOURCES = ['search_engine.v', 'search_ctrl.v', 'residual_tracker.v', 'corr_delay.v', 'corr_lane.v',
                  'onset_range.v', 'residual_confirm.v', 'peak_pair.v', 'ls_solver.v', 'serial_divider.v',
                  'cordic_angle.v', 'clock_gate.v']
ARITHMETIC_SOURCES = ['serial_divider.v', 'cordic_angle.v']

# (lanes, load latency): the usual library latency at every size, and a slow
# library at 4 lanes whose loads outlast a round of reads
SEARCH_RUNS = [(2, 11), (3, 11), (4, 11), (4, 80)]


def run(command, cwd=None):
    result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def build(top, sources, build_dir, name, parameters=()):
    command = ['verilator', '--binary', '--timing', '-j', '2', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--top-module', top, '--Mdir', os.path.join(build_dir, 'obj_' + name), '-o', top]
    command += ['-G%s=%d' % item for item in parameters]
    command += [os.path.join(HERE, top + '.v'), os.path.join(HERE, 'clock_gate_cell.v')]
    command += [os.path.join(ROOT, 'rtl', source) for source in sources]
    code, output = run(command)
    if code != 0:
        print(output)
        raise SystemExit('build of %s failed' % name)
    return os.path.join(build_dir, 'obj_' + name, top)


def lint():
    failures = 0
    for lanes in (2, 3, 4):
        command = ['verilator', '--lint-only', '-Wall', '-GCORR_LANES=%d' % lanes, '--top-module', 'search_engine',
                   os.path.join(HERE, 'lint.vlt'), os.path.join(HERE, 'clock_gate_cell.v')]
        command += [os.path.join(ROOT, 'rtl', source) for source in SEARCH_SOURCES]
        code, output = run(command)
        status = 'PASS' if code == 0 else 'FAIL'
        print('%s lint CORR_LANES %d' % (status, lanes))
        if code != 0:
            print(output)
            failures += 1
    return failures


def icarus_with_cells(build_dir, vectors):
    cells = os.path.join(os.environ['PDK_ROOT'], 'sky130A', 'libs.ref', 'sky130_fd_sc_hd', 'verilog')
    binary = os.path.join(build_dir, 'search_bench_cells.vvp')
    command = ['iverilog', '-g2012', '-DFUNCTIONAL', '-DUNIT_DELAY=#0', '-o', binary, '-s', 'search_bench',
               '-P', 'search_bench.CORR_LANES=2', os.path.join(HERE, 'search_bench.v'),
               os.path.join(cells, 'primitives.v'), os.path.join(cells, 'sky130_fd_sc_hd.v')]
    command += [os.path.join(ROOT, 'rtl', source) for source in SEARCH_SOURCES]
    code, output = run(command)
    if code != 0:
        print(output)
        return 1
    return simulate_command(['vvp', '-n', binary], vectors)


def simulate(binary, vectors):
    return simulate_command([binary], vectors)


def simulate_command(command, vectors):
    code, output = run(command, cwd=vectors)
    lines = [line for line in output.splitlines() if not line.startswith('-')]
    print('\n'.join(lines))
    return 0 if code == 0 and any(line.startswith('PASS') for line in lines) else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', default=os.path.join(ROOT, 'build', 'unit_search'))
    parser.add_argument('--cells', action='store_true', help='also run Icarus with the PDK clock-gate cell')
    arguments = parser.parse_args()
    arguments.build = os.path.abspath(arguments.build)
    vectors = os.path.join(arguments.build, 'vectors')
    os.makedirs(vectors, exist_ok=True)

    code, output = run([sys.executable, os.path.join(HERE, 'gen_vectors.py'), vectors])
    print(output, end='')
    if code != 0:
        raise SystemExit('vector generation failed')

    failures = lint()
    binary = build('arithmetic_bench', ARITHMETIC_SOURCES, arguments.build, 'arithmetic')
    failures += simulate(binary, vectors)
    for lanes, latency in SEARCH_RUNS:
        name = 'search_%d_%d' % (lanes, latency)
        binary = build('search_bench', SEARCH_SOURCES, arguments.build, name,
                       (('CORR_LANES', lanes), ('LOAD_LATENCY', latency)))
        failures += simulate(binary, vectors)

    if arguments.cells:
        failures += icarus_with_cells(arguments.build, vectors)

    print('%d failed' % failures)
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
