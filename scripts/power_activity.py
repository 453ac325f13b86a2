#!/usr/bin/env python3
"""Duty and toggle density of every bit below one scope of a VCD file, over a window."""

import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: power_activity.py VCD SCOPE WINDOW_NS OUT   (SCOPE as bridge_tb.dut)")
    vcd_file, scope, window_text, out_file = sys.argv[1:]
    window_ns = float(window_text)
    scope_path = scope.split('.')

    units = {'s': 1e9, 'ms': 1e6, 'us': 1e3, 'ns': 1.0, 'ps': 1e-3, 'fs': 1e-6}
    timescale_ns = None
    scopes = []
    signals = {}      # identifier -> list of (name, width, lsb, step)
    handle = open(vcd_file)

    # header: timescale, scopes and variables
    header = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == '$timescale':
            header = words[1:]
            while '$end' not in header:
                header += next(handle).split()
            text = ''.join(header[:header.index('$end')])
            number = text.rstrip('munpfs')
            timescale_ns = float(number or 1) * units[text[len(number):]]
        elif words[0] == '$scope':
            scopes.append(words[2])
        elif words[0] == '$upscope':
            scopes.pop()
        elif words[0] == '$var':
            if words[1] == 'real' or scopes[:len(scope_path)] != scope_path:
                continue
            width = int(words[2])
            identifier = words[3]
            name = '/'.join(scopes[len(scope_path):] + [words[4]])
            if len(words) > 6 and words[5].startswith('['):
                bounds = words[5].strip('[]').split(':')
                msb = int(bounds[0])
                lsb = int(bounds[-1])
                bit_names = ["%s[%d]" % (name, msb - i if msb >= lsb else msb + i) for i in range(width)]
            elif width == 1:
                bit_names = [name]
            else:
                bit_names = ["%s[%d]" % (name, width - 1 - i) for i in range(width)]
            # bit_names runs from the most significant bit, as VCD values do
            signals.setdefault(identifier, []).append(bit_names)
        elif words[0] == '$enddefinitions':
            break
    if timescale_ns is None:
        sys.exit("power_activity: no $timescale in " + vcd_file)

    # Value changes. Each identifier keeps its value as an integer, the time each bit last
    # rose, and its counts; only bits that change cost work.
    value = {identifier: 0 for identifier in signals}
    width = {identifier: len(names[0]) for identifier, names in signals.items()}
    toggles = {identifier: {} for identifier in signals}
    high_time = {identifier: {} for identifier in signals}
    rose_at = {identifier: {} for identifier in signals}
    start = None
    now = 0
    first = True

    def change(identifier, new):
        old = value[identifier]
        if first:
            rose_at[identifier] = {}
            bits = new
            while bits:
                low = bits & -bits
                rose_at[identifier][low.bit_length() - 1] = now
                bits ^= low
        else:
            flipped = old ^ new
            counts = toggles[identifier]
            highs = high_time[identifier]
            rises = rose_at[identifier]
            while flipped:
                low = flipped & -flipped
                bit = low.bit_length() - 1
                counts[bit] = counts.get(bit, 0) + 1
                if new & low:
                    rises[bit] = now
                else:
                    highs[bit] = highs.get(bit, 0) + now - rises.pop(bit)
                flipped ^= low
        value[identifier] = new

    for line in handle:
        head = line[0]
        if head == '#':
            now = int(line[1:])
            if start is None:
                start = now
            elif now != start:
                first = False
        elif head in '01xzXZ':
            identifier = line[1:].strip()
            if identifier in value:
                change(identifier, 1 if head == '1' else 0)
        elif head in 'bB':
            bits_text, identifier = line[1:].split()
            if identifier in value:
                change(identifier, int(bits_text.translate(str.maketrans('xzXZ', '0000')), 2))
        elif line.startswith('$dumpvars') or line.startswith('$end'):
            continue
    handle.close()
    if start is None:
        sys.exit("power_activity: no value changes in " + vcd_file)

    end = start + window_ns / timescale_ns
    if now > end + 1:
        sys.exit("power_activity: changes at %.0f ns, after the window ends" % (now * timescale_ns))
    span = end - start
    written = 0
    with open(out_file, 'w') as out:
        out.write("# window_ns %.3f start_ns %.3f\n" % (window_ns, start * timescale_ns))
        for identifier, names_list in signals.items():
            for bit, rise in rose_at[identifier].items():
                high_time[identifier][bit] = high_time[identifier].get(bit, 0) + end - rise
            for bit_names in names_list:
                size = len(bit_names)
                for position, name in enumerate(bit_names):
                    bit = size - 1 - position
                    duty = high_time[identifier].get(bit, 0) / span
                    density = toggles[identifier].get(bit, 0) / window_ns
                    out.write("%s %.6g %.6g\n" % (name, duty, density))
                    written += 1
    print("activity: %d bits over %.0f ns from %.0f ns" % (written, window_ns, start * timescale_ns))


if __name__ == '__main__':
    main()
