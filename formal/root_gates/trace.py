#!/usr/bin/env python3
"""Print a counterexample trace: per cycle, the inputs that changed and the compared outputs
that differ between the copy with the gate as designed and the copy with the gate held open."""
import sys


def read_vcd(path):
    names = {}
    frames = []
    values = {}
    time = None
    with open(path) as vcd:
        for line in vcd:
            line = line.strip()
            if line.startswith('$var'):
                fields = line.split()
                names.setdefault(fields[3], []).append(fields[4])
            elif line.startswith('#'):
                if time is not None:
                    frames.append((time, dict(values)))
                time = int(line[1:])
            elif line.startswith('b'):
                bits, code = line[1:].split()
                values[code] = bits
            elif line and line[0] in '01xz':
                values[line[1:]] = line[0]
    if time is not None:
        frames.append((time, dict(values)))
    return names, frames


def show(bits):
    if bits is None:
        return '?'
    if len(bits) <= 8:
        return bits
    try:
        text = hex(int(bits, 2))
    except ValueError:
        text = bits
    return text if len(text) <= 24 else text[:10] + '..' + text[-10:]


def main():
    names, frames = read_vcd(sys.argv[1])
    patterns = sys.argv[2:]
    code_of = {}
    for code, signals in names.items():
        for signal in signals:
            code_of[signal] = code
    inputs = sorted(n for n in code_of if n.startswith('in_') and n != 'in_clk')
    watched = sorted(n for n in code_of if any(n.startswith(p) for p in patterns))
    outputs = sorted(n[5:] for n in code_of if n.startswith('gold_'))
    previous = {}
    step = 0
    for time, values in frames:
        if time % 10:
            continue
        changed = []
        for name in inputs + watched:
            value = values.get(code_of[name])
            if previous.get(name) != value:
                changed.append('%s=%s' % (name, show(value)))
            previous[name] = value
        differing = []
        for name in outputs:
            designed = values.get(code_of['gold_' + name])
            held_open = values.get(code_of.get('gate_' + name))
            if designed != held_open:
                differing.append('%s designed %s open %s' % (name, show(designed), show(held_open)))
        print('cycle %d: %s' % (step, ' '.join(changed) if changed else '-'))
        for line in differing:
            print('    differs: %s' % line)
        step += 1


if __name__ == '__main__':
    main()
