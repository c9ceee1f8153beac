#!/usr/bin/env python3
"""Routed VIA12 cuts diagonally too close to a V1 cut inside a standard cell.

The technology LEF gives V1 one spacing of 18 nm, which the detailed router keeps to every cut
that it sees, cells' own V1 shapes included. The kit's layout rules also ask 23 nm corner to
corner between two V1 cuts with M2 end caps (27 nm with one cap, 30 nm with none), which the
router does not model. This script reads a routed DEF and the cells' LEFs and lists every routed
V1 cut of a signal net that lies diagonally (no overlap of the two cuts' projections on either
axis, edges in line included) within REACH of a V1 shape of a
placed cell. REACH is 30 nm, the largest of those corner rules, so the list holds every cut that
any of them may flag. It is the flow's input to the V1 mend (flow/v1_mend.tcl), not a layout
check: sign-off judges the layout.

Usage: v1_space.py [--shapes FILE] DEF LEF... > list
Output: one line a cut: net, cut centre x y (DEF units), instance, master, the cell's cut
(x1 y1 x2 y2, DEF units), and the corner distance in nm. The last line is "cuts N checked".
With --shapes, FILE gets every placed cell's V1 shapes, one line a shape: instance, x1 y1 x2 y2
(DEF units). A DEF or LEF that the script cannot read stops it with an error.
"""
import math
import re
import sys

REACH_NM = 30.0


def read_lefs(paths):
    """Return (macros, vias): macros name -> (w, h, [V1 rects in um]); vias name -> [V1 rects]."""
    macros = {}
    vias = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        current = None
        kind = None
        layer = None
        for raw in lines:
            line = raw.split('#', 1)[0].strip()
            if not line:
                continue
            words = line.replace(';', ' ;').split()
            head = words[0]
            if head == 'MACRO':
                current = words[1]
                kind = 'macro'
                macros[current] = [0.0, 0.0, []]
                layer = None
            elif head == 'VIA' and kind is None and len(words) >= 2:
                current = words[1]
                kind = 'via'
                vias[current] = []
                layer = None
            elif head == 'END' and len(words) >= 2 and words[1] == current:
                current = None
                kind = None
                layer = None
            elif current is None:
                continue
            elif head == 'SIZE' and kind == 'macro':
                macros[current][0] = float(words[1])
                macros[current][1] = float(words[3])
            elif head == 'LAYER':
                layer = words[1]
            elif head == 'RECT' and layer == 'V1':
                numbers = [float(w) for w in words[1:] if re.fullmatch(r'-?[0-9.]+', w)]
                if len(numbers) != 4:
                    raise SystemExit(f'v1_space: unreadable RECT in {path}: {raw.strip()}')
                target = macros[current][2] if kind == 'macro' else vias[current]
                target.append(tuple(numbers))
    return macros, vias


def transform(rect, orient, x, y, w, h):
    """Cell rect (um, master frame) to DEF units at the placed location."""
    x1, y1, x2, y2 = rect
    if orient == 'N':
        pts = (x1, y1, x2, y2)
    elif orient == 'FS':
        pts = (x1, h - y2, x2, h - y1)
    elif orient == 'FN':
        pts = (w - x2, y1, w - x1, y2)
    elif orient == 'S':
        pts = (w - x2, h - y2, w - x1, h - y1)
    else:
        raise SystemExit(f'v1_space: orientation {orient} not handled')
    return (x + pts[0], y + pts[1], x + pts[2], y + pts[3])


def statements(lines, start, end_marker):
    """Yield ';'-terminated statements of a DEF section from line index start."""
    buffer = []
    for index in range(start, len(lines)):
        line = lines[index]
        if line.startswith(end_marker):
            return
        buffer.append(line)
        if line.rstrip().endswith(';'):
            yield ' '.join(buffer)
            buffer = []
    raise SystemExit(f'v1_space: no {end_marker} in the DEF')


def main():
    arguments = sys.argv[1:]
    shapes_file = None
    if arguments[:1] == ['--shapes']:
        shapes_file = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 2:
        raise SystemExit(__doc__)
    macros, lef_vias = read_lefs(arguments[1:])
    with open(arguments[0]) as handle:
        lines = handle.read().splitlines()
    units = None
    sections = {}
    for index, line in enumerate(lines):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
        for name in ('COMPONENTS', 'NETS', 'VIAS'):
            if line.startswith(name + ' '):
                sections[name] = index + 1
    if units is None or 'COMPONENTS' not in sections or 'NETS' not in sections:
        raise SystemExit('v1_space: DEF without UNITS, COMPONENTS or NETS')

    # Vias that the DEF defines itself with a V1 RECT (generated vias of signal nets).
    via_cuts = {name: [tuple(v * units for v in r) for r in rects] for name, rects in lef_vias.items()}
    if 'VIAS' in sections:
        for text in statements(lines, sections['VIAS'], 'END VIAS'):
            match = re.match(r'\s*-\s*(\S+)', text)
            if not match:
                continue
            rects = re.findall(r'RECT\s+V1\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
            if rects:
                via_cuts[match.group(1)] = [tuple(float(v) for v in r) for r in rects]
    if 'VIA12' not in via_cuts:
        raise SystemExit('v1_space: the LEFs define no VIA12')

    # Cells' V1 shapes, bucketed on a 1 um grid.
    shapes = open(shapes_file, 'w') if shapes_file else None
    grid = {}
    cells = 0
    unknown = set()
    pattern = re.compile(r'-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
    for text in statements(lines, sections['COMPONENTS'], 'END COMPONENTS'):
        match = pattern.search(text)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in macros:
            unknown.add(master)
            continue
        w, h, rects = macros[master]
        if not rects:
            continue
        cells += 1
        for rect in rects:
            placed = transform(tuple(v * units for v in rect), orient, int(x), int(y), w * units, h * units)
            if shapes:
                shapes.write('%s %d %d %d %d\n' % ((name,) + tuple(int(round(v)) for v in placed)))
            for gx in range(int(placed[0] // units) - 1, int(placed[2] // units) + 2):
                for gy in range(int(placed[1] // units) - 1, int(placed[3] // units) + 2):
                    grid.setdefault((gx, gy), []).append((placed, name, master))
    if shapes:
        shapes.close()
    if unknown:
        sys.stderr.write('v1_space: masters without a LEF here (blocks or macros): %s\n' % ' '.join(sorted(unknown)))

    # Routed V1 cuts of signal nets.
    reach = REACH_NM * units / 1000.0
    checked = 0
    found = 0
    for text in statements(lines, sections['NETS'], 'END NETS'):
        match = re.match(r'\s*-\s+(\S+)', text)
        if not match or 'ROUTED' not in text:
            continue
        net = match.group(1)
        tokens = re.findall(r'\(|\)|[^\s()]+', text[text.index('ROUTED'):])
        last = None
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == '(':
                values = []
                position += 1
                while tokens[position] != ')':
                    values.append(tokens[position])
                    position += 1
                if len(values) >= 2:
                    x = last[0] if values[0] == '*' else int(values[0])
                    y = last[1] if values[1] == '*' else int(values[1])
                    last = (x, y)
            elif token == 'RECT':
                # a patch: RECT ( dx1 dy1 dx2 dy2 ), which is not a point
                position += 1
                while tokens[position] != ')':
                    position += 1
            elif token in via_cuts and last is not None:
                for cut in via_cuts[token]:
                    box = (last[0] + cut[0], last[1] + cut[1], last[0] + cut[2], last[1] + cut[3])
                    checked += 1
                    gx, gy = int(((box[0] + box[2]) / 2) // units), int(((box[1] + box[3]) / 2) // units)
                    seen = set()
                    for placed, name, master in grid.get((gx, gy), ()):
                        key = (placed, name)
                        if key in seen:
                            continue
                        seen.add(key)
                        # Gaps on each axis; a negative gap is an overlap of the projections.
                        # Cuts whose projections overlap on one axis face each other, the router's
                        # own 18 nm case; the corner rules take the rest, edges in line included.
                        dx = max(placed[0] - box[2], box[0] - placed[2])
                        dy = max(placed[1] - box[3], box[1] - placed[3])
                        if dx >= 0 and dy >= 0:
                            distance = math.hypot(dx, dy)
                            if distance < reach:
                                found += 1
                                print('%s %d %d %s %s %d %d %d %d %.1f' % (
                                    net, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2, name, master,
                                    placed[0], placed[1], placed[2], placed[3], distance * 1000.0 / units))
            position += 1
    print('cuts %d checked in %d cells with V1 shapes, %d within %.0f nm diagonally' % (checked, cells, found, REACH_NM))
    if checked == 0:
        raise SystemExit('v1_space: no routed V1 cut read')


if __name__ == '__main__':
    main()
