#!/usr/bin/env python3
"""Compare a block abstract with the one that the chip already uses.

The outline, every pin (name, direction, use, layers, shapes and order, power pins
included), the keep-out and the obstructions of the layers that carry no block
wiring near the edge (M1 to M3, M6 to M8) must be the same. M4 and M5 obstructions
follow the wiring at the pins, so they are only held clear of the keep-out.
"""
import re
import sys

HEADER = ('CLASS', 'ORIGIN', 'FOREIGN', 'SIZE', 'SYMMETRY')
FIXED_LAYERS = ('M1', 'M2', 'M3', 'M6', 'M7', 'M8')


def normalize(text):
    return ' '.join(text.split())


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r'^MACRO (\S+)\n(.*?)^END \1', text, re.S | re.M)
    if not macro:
        raise ValueError(f'{path}: no MACRO block')
    body = macro.group(2)
    header = {}
    for key in HEADER:
        found = re.search(rf'^\s+{key} (.*?) ;', body, re.M)
        if not found:
            raise ValueError(f'{path}: no {key} line')
        header[key] = normalize(found.group(1))
    pins = [(name, normalize(block)) for name, block in re.findall(r'^  PIN (\S+)\n(.*?)^  END \1$', body, re.S | re.M)]
    obstruction = re.search(r'^  OBS\n(.*?)^  END$', body, re.S | re.M)
    if not obstruction:
        raise ValueError(f'{path}: no OBS block')
    layers = {}
    layer = None
    for line in obstruction.group(1).splitlines():
        found = re.match(r'\s+LAYER (\S+)', line)
        if found:
            layer = found.group(1)
            layers[layer] = []
        elif 'RECT' in line:
            layers[layer].append(tuple(float(value) for value in re.findall(r'[-\d.]+', line)))
        elif line.strip():
            raise ValueError(f'{path}: unread obstruction line: {line.strip()}')
    return header, pins, layers


def keepout_side(layers):
    # the M1 obstruction covers the core but the keep-out square at the origin
    corners = [rect for rect in layers.get('M1', []) if rect[0] == 0.0]
    if not corners:
        raise ValueError('no M1 obstruction from the west edge, so the keep-out cannot be read')
    return min(rect[1] for rect in corners)


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: compare_abstract.py USED.lef NEW.lef')
    try:
        used = read_abstract(sys.argv[1])
        new = read_abstract(sys.argv[2])
        used_keepout = keepout_side(used[2])
        new_keepout = keepout_side(new[2])
    except (OSError, ValueError) as error:
        print(f'FAIL unreadable: {error}')
        return 1

    faults = []
    for key in HEADER:
        if used[0][key] != new[0][key]:
            faults.append(f'{key.lower()}: {used[0][key]} became {new[0][key]}')
    used_names = [name for name, _ in used[1]]
    new_names = [name for name, _ in new[1]]
    if used_names != new_names:
        missing = sorted(set(used_names) - set(new_names))
        added = sorted(set(new_names) - set(used_names))
        faults.append(f'pin order or names differ (missing {missing[:5]}, added {added[:5]})')
    new_pins = dict(new[1])
    for name, block in used[1]:
        if name in new_pins and new_pins[name] != block:
            faults.append(f'pin {name}: {block} became {new_pins[name]}')
    if used_keepout != new_keepout:
        faults.append(f'keep-out side {used_keepout} um became {new_keepout} um')
    for layer in FIXED_LAYERS:
        if used[2].get(layer, []) != new[2].get(layer, []):
            faults.append(f'obstructions on {layer} differ ({len(used[2].get(layer, []))} and {len(new[2].get(layer, []))} shapes)')
    for layer, rects in new[2].items():
        for rect in rects:
            if rect[0] < new_keepout and rect[1] < new_keepout:
                faults.append(f'obstruction on {layer} enters the keep-out: {rect}')
                break

    for fault in faults:
        print(f'FAIL {fault}')
    print(f'pins {len(used_names)} and {len(new_names)}, keep-out {used_keepout} and {new_keepout} um, '
          f'{len(faults)} differences')
    if faults:
        return 1
    print('PASS the new abstract keeps the frame of the one in use')
    return 0


if __name__ == '__main__':
    sys.exit(main())
