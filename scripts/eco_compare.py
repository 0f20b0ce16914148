#!/usr/bin/env python3
# ============================================================================
# eco_compare.py
# Cells, nets and mask layers changed between two DEFs
# ============================================================================

import argparse
import json
import re
import sys


# ============================================================================
# Via layers
# ============================================================================
def lef_via_layers(paths):
    layers = {}
    for path in paths:
        via = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'VIA' and len(words) >= 2:
                via = words[1]
                layers[via] = []
            elif words[0] == 'LAYER' and via is not None:
                layers[via].append(words[1].rstrip(';'))
            elif words[0] == 'END' and len(words) > 1 and words[1] == via:
                via = None
    return layers


# ============================================================================
# DEF
# ============================================================================
def read_def(path, via_layers):
    text = open(path).read()
    components, nets, vias = {}, {}, dict(via_layers)
    units = re.search(r'^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.M)
    if not units:
        raise SystemExit(f'{path}: no UNITS DISTANCE MICRONS')
    read_def.units = int(units.group(1))

    section = re.search(r'^VIAS \d+ ;(.*?)^END VIAS', text, re.S | re.M)
    if section:
        for entry in section.group(1).split(';'):
            match = re.search(r'-\s+(\S+)', entry)
            if not match:
                continue
            found = re.search(r'\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)', entry)
            if found:
                vias[match.group(1)] = list(found.groups())
            else:
                vias[match.group(1)] = re.findall(r'\+\s+RECT\s+(\S+)', entry)

    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M)
    if not section:
        raise SystemExit(f'{path}: no COMPONENTS section')
    for entry in section.group(1).split(';'):
        match = re.match(r'\s*-\s+(\S+)\s+(\S+)(.*)', entry, re.S)
        if not match:
            continue
        place = re.search(r'\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', match.group(3))
        components[match.group(1)] = (match.group(2), place.groups() if place else None)

    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M)
    if not section:
        raise SystemExit(f'{path}: no NETS section')
    for entry in section.group(1).split(';'):
        match = re.match(r'\s*-\s+(\S+)(.*)', entry, re.S)
        if not match:
            continue
        name, body = match.group(1), match.group(2)
        pins = tuple(sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', body.split('+')[0])))
        shapes = set()
        routed = re.search(r'\+\s+ROUTED(.*)', body, re.S)
        if routed:
            for part in re.split(r'\bNEW\b', routed.group(1)):
                words = re.findall(r'\(\s*[^)]*\)|\S+', part)
                if not words:
                    continue
                layer = words[0]
                points = []
                for word in words[1:]:
                    if word.startswith('('):
                        points.append(tuple(word.strip('()').split()))
                    elif word == '+':
                        break
                    elif word in ('RECT', 'VIRTUAL', 'MASK', 'STYLE', 'TAPER', 'TAPERRULE'):
                        points.append(word)
                    else:
                        shapes.add(('via', word, points[-1] if points and isinstance(points[-1], tuple) else None))
                shapes.add(('wire', layer, tuple(points)))
        nets[name] = (pins, shapes)
    return components, nets, vias


def shape_layers(shape, vias):
    if shape[0] == 'wire':
        return [shape[1]]
    return vias.get(shape[1], [shape[1]])


def shape_extent(shape, units):
    """Bounding box of a wire's or a via's points in microns, or None.

    A '*' repeats the previous point's coordinate; a RECT patch or a
    point's extension counts at the point that it follows.
    """
    if shape[0] == 'via':
        points = [shape[2]] if shape[2] else []
    else:
        # The offsets that follow RECT are relative to the point before
        points, after_rect = [], False
        for point in shape[2]:
            if point == 'RECT':
                after_rect = True
            elif isinstance(point, tuple):
                if not after_rect:
                    points.append(point)
                after_rect = False
    xs, ys = [], []
    last_x = last_y = None
    for point in points:
        if len(point) < 2:
            continue
        x = last_x if point[0] == '*' else int(point[0])
        y = last_y if point[1] == '*' else int(point[1])
        if x is None or y is None:
            continue
        xs.append(x)
        ys.append(y)
        last_x, last_y = x, y
    if not xs:
        return None
    return [min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units]


def main():
    parser = argparse.ArgumentParser(description='Cells, nets and mask layers changed between two DEFs.')
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--lef', action='append', default=[], help='LEF with the technology vias')
    parser.add_argument('--json', help='summary file')
    parser.add_argument('--metal-only', action='store_true', help='fail if a cell was added, removed or moved')
    arguments = parser.parse_args()

    via_layers = lef_via_layers(arguments.lef)
    cells_before, nets_before, vias_before = read_def(arguments.before, via_layers)
    cells_after, nets_after, vias_after = read_def(arguments.after, via_layers)
    vias = {**vias_before, **vias_after}

    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    moved = sorted(name for name in set(cells_before) & set(cells_after)
                   if cells_before[name] != cells_after[name])

    rerouted, reconnected, layers, extents = [], [], {}, []
    for name in sorted(set(nets_before) | set(nets_after)):
        pins_before, shapes_before = nets_before.get(name, ((), set()))
        pins_after, shapes_after = nets_after.get(name, ((), set()))
        if pins_before != pins_after:
            reconnected.append(name)
        difference = shapes_before ^ shapes_after
        if difference:
            rerouted.append(name)
            # In a fixed order, so that the summary repeats from run to run
            for shape in sorted(difference, key=repr):
                for layer in shape_layers(shape, vias):
                    layers[layer] = layers.get(layer, 0) + 1
                extent = shape_extent(shape, read_def.units)
                if extent is None:
                    raise SystemExit(f'{name}: a changed shape without a point')
                extents.append([shape_layers(shape, vias)[0]] + extent)

    summary = {
        'cells_added': len(added),
        'cells_removed': len(removed),
        'cells_moved': len(moved),
        'nets_reconnected': len(reconnected),
        'nets_rerouted': len(rerouted),
        'layers_changed': dict(sorted(layers.items())),
        'nets_rerouted_list': rerouted,
        'nets_reconnected_list': reconnected,
        'cells_added_list': added,
        'cells_removed_list': removed,
        'cells_moved_list': moved,
        'changed_shapes_um': extents,
    }
    print(f'cells added {len(added)}, removed {len(removed)}, moved {len(moved)}')
    print(f'nets reconnected {len(reconnected)}, rerouted {len(rerouted)}')
    print('layers changed (shapes): ' + (', '.join(f'{k} {v}' for k, v in sorted(layers.items())) or 'none'))
    not_reconnected = [name for name in rerouted if name not in reconnected]
    if not_reconnected:
        print(f'rerouted without a change of pins: {len(not_reconnected)} ({", ".join(not_reconnected[:8])})')
    if arguments.json:
        json.dump(summary, open(arguments.json, 'w'), indent=2)
    if arguments.metal_only and (added or removed or moved):
        print('FAIL: the change is not metal-only')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
