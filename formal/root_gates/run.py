#!/usr/bin/env python3
"""Root gate proofs: each root clock gate's unit against the same unit with the gate held open,
and the neighbour contracts that those proofs assume. Prints one line per proof and a summary,
and exits 1 unless every proof selected was proved."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

HERE = 'formal/root_gates'
TOP_CUT = ['sbm_ingress', 'sbm_egress', 'sbm_spine', 'sbm_control', 'sbm_bank', 'sbm_top_registers']
CONTROL_CUT = ['sbm_sweep', 'sbm_command', 'sbm_context_table', 'sbm_holders', 'sbm_allocator',
               'sbm_walk_queue', 'sbm_reference_unit']


def top_cut(*kept):
    return [module for module in TOP_CUT if module not in kept]


def control_cut(*kept):
    return [module for module in CONTROL_CUT if module not in kept]


# Unit outputs that a comparison leaves out, with the reason
NOT_COMPARED = {
    'clock_enable': 'the gate\'s own enable',
    'ring_out_valid': 'ring node, outside the gate and cut',
    'ring_out_data': 'ring node, outside the gate and cut',
    'scan_out': 'tied to 0 until scan stitching',
    'ring_scan_out': 'tied to 0 until scan stitching',
}

SIZES = r'i/o =\s*(\d+)/\s*(\d+)(?:\(c=(\d+)\))?\s+lat =\s*(\d+)'

# name: mode, harness file, harness module, cut modules, gate, parameters, unit RTL file. The
# ingress goes straight to the property checker, which was faster there than the merge.
DIRECT = {'ingress'}
PROOFS = {
    'reference_unit': ('equivalence', 'reference_unit.sv', 'root_gate_reference_unit',
                       control_cut('sbm_reference_unit'), 'u_control.u_reference_gate', [],
                       'rtl/sbm_reference_unit.sv'),
    'ingress': ('equivalence', 'ingress.sv', 'root_gate_ingress', top_cut('sbm_ingress'),
                'u_top.u_clock_reset.g_gate[0].u_gate', [], 'rtl/sbm_ingress.sv'),
    'egress0': ('equivalence', 'egress.sv', 'root_gate_egress', top_cut('sbm_egress'),
                'u_top.u_clock_reset.g_gate[1].u_gate', ['PORT=0'], 'rtl/sbm_egress.sv'),
    'egress1': ('equivalence', 'egress.sv', 'root_gate_egress', top_cut('sbm_egress'),
                'u_top.u_clock_reset.g_gate[2].u_gate', ['PORT=1'], 'rtl/sbm_egress.sv'),
    'spine': ('equivalence', 'spine.sv', 'root_gate_spine', top_cut('sbm_spine'),
              'u_top.u_clock_reset.g_gate[3].u_gate', [], 'rtl/sbm_spine.sv'),
    'bank': ('equivalence', 'bank.sv', 'root_gate_bank', ['sbm_bank_registers'],
             'u_bank.u_clock.u_gate', [], 'rtl/sbm_bank.sv'),
    'contract_reset': ('contract', 'reset.sv', 'root_gate_reset', [], '', [], None),
    'contract_lookups': ('contract', 'lookups.sv', 'root_gate_lookups',
                         control_cut('sbm_context_table'), '', [], None),
    'contract_links': ('designed', 'reference_unit.sv', 'root_gate_reference_unit',
                       control_cut('sbm_reference_unit'), 'u_control.u_reference_gate', [], None),
    'contract_credits': ('contract', 'credits.sv', 'root_gate_credits',
                         top_cut('sbm_spine', 'sbm_bank') + ['sbm_bank_registers'], '', [], None),
    'contract_ingress_wake': ('designed', 'ingress.sv', 'root_gate_ingress', top_cut('sbm_ingress'),
                              'u_top.u_clock_reset.g_gate[0].u_gate', [], None),
    'invariants_egress0': ('designed', 'egress.sv', 'root_gate_egress', top_cut('sbm_egress'),
                              'u_top.u_clock_reset.g_gate[1].u_gate', ['PORT=0'], None),
    'invariants_egress1': ('designed', 'egress.sv', 'root_gate_egress', top_cut('sbm_egress'),
                              'u_top.u_clock_reset.g_gate[2].u_gate', ['PORT=1'], None),
    'invariants_egress0_open': ('open', 'egress.sv', 'root_gate_egress', top_cut('sbm_egress'),
                                'u_top.u_clock_reset.g_gate[1].u_gate', ['PORT=0'], None),
    'invariants_egress1_open': ('open', 'egress.sv', 'root_gate_egress', top_cut('sbm_egress'),
                                'u_top.u_clock_reset.g_gate[2].u_gate', ['PORT=1'], None),
    'contract_bank_wake': ('designed', 'spine.sv', 'root_gate_spine', top_cut('sbm_spine'),
                           'u_top.u_clock_reset.g_gate[3].u_gate', [], None),
    'contract_bank_writes': ('contract', 'write_side.sv', 'root_gate_write_side',
                             top_cut('sbm_ingress', 'sbm_spine'), '', [], None),
    'contract_bank_reads': ('contract', 'bank_side.sv', 'root_gate_bank_side',
                            top_cut('sbm_egress', 'sbm_spine', 'sbm_bank') + ['sbm_bank_registers'],
                            '', [], None),
}

# A comparison first merges, by signal correspondence, the registers that the two copies share.
# That leaves the property checker the registers that the gate can make differ, or nothing at all,
# and then a SAT check of the constant output decides.
REDUCE = ('read_aiger model.aig; print_stats; strash; scorr -c; fold; strash; print_stats; '
          'write_aiger reduced.aig')
CHECK = 'read_aiger {model}; print_stats; fold; strash; pdr -T {limit}; write_cex -a cex.aiw'
CONSTANT = 'read_aiger reduced.aig; print_stats; sat'
REPLAY = 'read_aiger model.aig; fold; strash; bmc3 -F {frames} -T {limit}; write_cex -a cex.aiw'


def ports(path, direction):
    """Names of a module's ports of one direction, from its header."""
    text = open(path).read()
    header = text[text.index('(', text.index('module')):text.index(');')]
    names = []
    for line in header.splitlines():
        line = line.split('//')[0].strip()
        if line.startswith(direction):
            names.append(line.rstrip(',').split()[-1])
    return names


def check_table(name, harness_file, unit_file):
    """Every output of the unit must be compared or named in NOT_COMPARED."""
    compared = set(ports(harness_file, 'output'))
    missing = [port for port in ports(unit_file, 'output')
               if port not in compared and port not in NOT_COMPARED]
    if missing:
        return 'outputs of %s missing from the comparison: %s' % (unit_file, ' '.join(missing))
    return None


def run(command, log, environment, limit, directory=None):
    with open(log, 'w') as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                  env=environment, timeout=limit, cwd=directory).returncode
        except subprocess.TimeoutExpired:
            return None


def trace(work, top):
    """Counterexample to a VCD and a table of the cycles. Returns the table's first lines."""
    lines = open(os.path.join(work, 'cex.aiw')).read().splitlines()
    with open(os.path.join(work, 'cex_full.aiw'), 'w') as full:
        full.write('1\nb0\n' + '\n'.join(lines[:-1]) + '\n.\n')
    subprocess.run(['yosys-witness', 'aiw2yw', 'cex_full.aiw', 'model.ywa', 'cex.yw'], cwd=work,
                   stdout=subprocess.DEVNULL, check=True)
    subprocess.run(['yosys', '-q', '-p', 'read_rtlil model.il; sim -r cex.yw -scope %s -vcd cex.vcd'
                    % top], cwd=work, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                   check=True)
    table = subprocess.run([sys.executable, os.path.abspath(os.path.join(HERE, 'trace.py')),
                            'cex.vcd'], cwd=work, capture_output=True, text=True, check=True).stdout
    with open(os.path.join(work, 'trace.txt'), 'w') as output:
        output.write(table)
    cycle = None
    differs = []
    for line in table.splitlines():
        if line.startswith('cycle'):
            if differs:
                break
            cycle = line.split(':')[0].split()[1]
        elif 'differs' in line:
            differs.append(line.strip().replace('differs: ', ''))
    return cycle, differs


def prove(name, build, limit, case):
    mode, harness_file, harness, cut, gate, parameters, unit_file = PROOFS[name]
    work = os.path.join(build, name + ('_' + os.path.splitext(os.path.basename(case))[0] if case else ''))
    os.makedirs(work, exist_ok=True)
    for stale in os.listdir(work):
        os.remove(os.path.join(work, stale))
    harness_path = os.path.join(HERE, harness_file)
    if unit_file:
        problem = check_table(name, harness_path, unit_file)
        if problem:
            return 'FAIL, ' + problem

    environment = dict(os.environ, TMPDIR='/tmp', TERM=os.environ.get('TERM') or 'xterm',
                       PROOF_MODE=mode, PROOF_HARNESS=harness, PROOF_FILES=harness_path,
                       PROOF_CUT=' '.join(cut), PROOF_GATE=gate, PROOF_WORK=work,
                       PROOF_PARAMETERS=' '.join(parameters), PROOF_CASE=case or '')
    start = time.time()
    status = run(['yosys', '-c', os.path.join(HERE, 'proof.tcl')], os.path.join(work, 'yosys.log'),
                 environment, limit)
    if status != 0:
        return 'FAIL, the model was not built (see %s/yosys.log)' % work

    model = 'model.aig'
    if mode == 'equivalence' and name not in DIRECT:
        status = run(['yosys-abc', '-c', REDUCE], os.path.join(work, 'reduce.log'), environment,
                     limit, work)
        reduced = open(os.path.join(work, 'reduce.log')).read() if status == 0 else ''
        sizes = re.findall(SIZES, reduced)
        if len(sizes) != 2 or not os.path.exists(os.path.join(work, 'reduced.aig')):
            return 'FAIL, no reduced model (see %s/reduce.log)' % work
        if int(sizes[0][1]) - int(sizes[0][2] or 0) < 1:
            return 'FAIL, the model has no assertion'
        if sizes[1][3] == '0':
            status = run(['yosys-abc', '-c', CONSTANT], os.path.join(work, 'abc.log'), environment,
                         limit, work)
            result = open(os.path.join(work, 'abc.log')).read() if status == 0 else ''
            seconds = time.time() - start
            if re.search(r'^UNSATISFIABLE', result, re.M):
                return 'PASS, proved in %.0f s (%s latches, all matched)' % (seconds, sizes[0][3])
            return 'FAIL, the reduced model is not constant 0 (see %s/abc.log)' % work
        model = 'reduced.aig'

    status = run(['yosys-abc', '-c', CHECK.format(model=model, limit=limit)],
                 os.path.join(work, 'abc.log'), environment, limit + 60, work)
    seconds = time.time() - start
    result = open(os.path.join(work, 'abc.log')).read() if status is not None else ''
    sizes = re.findall(SIZES, result)
    if not sizes or int(sizes[0][1]) - int(sizes[0][2] or 0) < 1:
        return 'FAIL, the model has no assertion'
    if status == 0 and re.search(r'^Property proved', result, re.M):
        return 'PASS, proved in %.0f s (%s latches)' % (seconds, sizes[0][3])
    failed = re.search(r'was asserted in frame (\d+)', result)
    if not failed:
        return 'FAIL, undecided after %.0f s (see %s/abc.log)' % (seconds, work)
    if model == 'model.aig':
        return counterexample(work, mode, harness, failed.group(1))

    # The reduced model's counterexample is found again on the model as written
    frames = int(failed.group(1)) + 1
    run(['yosys-abc', '-c', REPLAY.format(frames=frames, limit=limit)],
        os.path.join(work, 'replay.log'), environment, limit + 60, work)
    return counterexample(work, mode, harness, failed.group(1))


def counterexample(work, mode, harness, frame):
    if not os.path.exists(os.path.join(work, 'cex.aiw')):
        return 'FAIL, counterexample in cycle %s, not replayed (see %s/abc.log)' % (frame, work)
    cycle, differs = trace(work, 'miter' if mode == 'equivalence' else harness)
    if mode != 'equivalence':
        cycle = frame
    return 'FAIL, counterexample in cycle %s%s (see %s/trace.txt)' % (
        cycle, ': ' + '; '.join(differs) if differs else '', work)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', default='build/own_checks/root_gates')
    parser.add_argument('--limit', type=int, default=600, help='seconds for each proof')
    parser.add_argument('--case', help='a gate module that replaces the designed gate')
    parser.add_argument('--jobs', type=int, default=1, help='proofs run at once, one thread each')
    parser.add_argument('proofs', nargs='+')
    arguments = parser.parse_args()

    failed = 0
    unknown = [name for name in arguments.proofs if name not in PROOFS]
    for name in unknown:
        print('ROOT GATE PROOF %s: FAIL, no such proof' % name)
        failed += 1
    known = [name for name in arguments.proofs if name in PROOFS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        verdicts = {pool.submit(prove, name, arguments.build, arguments.limit, arguments.case): name
                    for name in known}
        for done in concurrent.futures.as_completed(verdicts):
            verdict = done.result()
            print('ROOT GATE PROOF %s: %s' % (verdicts[done], verdict), flush=True)
            failed += not verdict.startswith('PASS')
    total = len(arguments.proofs)
    print('ROOT GATE PROOFS: %s, %d of %d proved' % ('PASS' if not failed else 'FAIL', total - failed,
                                                    total))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
