"""Compare the wiring of two DEF files of one design, net by net and layer by layer."""

import argparse
import collections
import re
import sys

SECTIONS = ('VIAS', 'NONDEFAULTRULES', 'COMPONENTS', 'PINS', 'BLOCKAGES', 'SPECIALNETS', 'NETS')
WIRING_KEYWORDS = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')
NAMED_BLOCKS = ('LAYER', 'VIA', 'VIARULE', 'SITE', 'MACRO', 'NONDEFAULTRULE')
UNNAMED_BLOCKS = ('UNITS', 'PROPERTYDEFINITIONS', 'SPACING')


class Technology:
    """Layer widths and via boxes of the technology LEF, in microns."""

    def __init__(self, paths):
        self.widths = {}
        self.vias = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        block = None
        name = None
        layer = None
        for line in open(path):
            words = line.split('#')[0].replace(';', ' ; ').split()
            if not words:
                continue
            if block is None and words[0] in NAMED_BLOCKS and len(words) >= 2:
                block, name, layer = words[0], words[1], None
                if block == 'VIA':
                    self.vias[name] = []
            elif block is None and words[0] in UNNAMED_BLOCKS:
                block, name = words[0], words[0]
            elif block and words[:2] == ['END', name]:
                block = None
            elif block == 'LAYER' and words[0] == 'WIDTH' and name not in self.widths:
                self.widths[name] = float(words[1])
            elif block == 'VIA' and words[0] == 'LAYER':
                layer = words[1]
            elif block == 'VIA' and words[0] == 'RECT' and layer:
                self.vias[name].append((layer, *map(float, words[1:5])))


def split_sections(text):
    """Header lines and each section's body, keyed by section name."""
    sections = {}
    header = []
    position = 0
    pattern = re.compile(r'^(%s)\s+\d+\s*;\s*$(.*?)^END \1\s*$' % '|'.join(SECTIONS), re.M | re.S)
    for match in pattern.finditer(text):
        header.append(text[position:match.start()])
        sections[match.group(1)] = match.group(2)
        position = match.end()
    header.append(text[position:])
    sections['header'] = ''.join(header)
    return sections


def statements(body):
    """Each '- NAME ... ;' entry of a section as (name, tokens)."""
    entries = {}
    for entry in re.split(r'^\s*- ', body, flags=re.M)[1:]:
        tokens = entry.replace(';', ' ; ').split()
        while tokens and tokens[-1] == ';':
            tokens.pop()
        entries[tokens[0]] = tokens[1:]
    return entries


def def_vias(body):
    """Boxes of the vias that the DEF defines, as (layer, x1, y1, x2, y2) in its units."""
    vias = {}
    for name, tokens in statements(body).items():
        values = {}
        boxes = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == 'RECT':
                numbers = [int(value) for value in tokens[index + 2:index + 9] if value not in '()']
                boxes.append((tokens[index + 1], *numbers[:4]))
            elif token in ('CUTSIZE', 'CUTSPACING', 'ORIGIN'):
                values[token] = [int(value) for value in tokens[index + 1:index + 3]]
            elif token in ('ENCLOSURE', 'OFFSET'):
                values[token] = [int(value) for value in tokens[index + 1:index + 5]]
            elif token == 'ROWCOL':
                values[token] = [int(value) for value in tokens[index + 1:index + 3]]
            elif token == 'LAYERS':
                values[token] = tokens[index + 1:index + 4]
            index += 1
        if 'LAYERS' in values:
            boxes = generated_via(values)
        vias[name] = boxes
    return vias


def generated_via(values):
    bottom, cut, top = values['LAYERS']
    cut_x, cut_y = values['CUTSIZE']
    space_x, space_y = values.get('CUTSPACING', [0, 0])
    rows, columns = values.get('ROWCOL', [1, 1])
    origin_x, origin_y = values.get('ORIGIN', [0, 0])
    bottom_x, bottom_y, top_x, top_y = values.get('ENCLOSURE', [0, 0, 0, 0])
    offset_bottom_x, offset_bottom_y, offset_top_x, offset_top_y = values.get('OFFSET', [0, 0, 0, 0])
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left = origin_x - width / 2
    low = origin_y - height / 2
    boxes = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            boxes.append((cut, x, y, x + cut_x, y + cut_y))
    boxes.append((bottom, left - bottom_x + offset_bottom_x, low - bottom_y + offset_bottom_y,
                  left + width + bottom_x + offset_bottom_x, low + height + bottom_y + offset_bottom_y))
    boxes.append((top, left - top_x + offset_top_x, low - top_y + offset_top_y,
                  left + width + top_x + offset_top_x, low + height + top_y + offset_top_y))
    return boxes


def def_rules(body):
    """Wire widths of the non-default rules, by rule and layer."""
    rules = {}
    for name, tokens in statements(body).items():
        widths = {}
        for index, token in enumerate(tokens[:-3]):
            if token == 'LAYER' and tokens[index + 2] == 'WIDTH':
                widths[tokens[index + 1]] = int(tokens[index + 3])
        rules[name] = widths
    return rules


def net_wiring(tokens):
    """Connections of a net, its other properties, and its wiring statements."""
    connections = []
    properties = []
    wiring = []
    index = 0
    while index < len(tokens) and tokens[index] != '+':
        connections.append(tokens[index])
        index += 1
    statement = None
    keyword = None
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ''
        if token == '+' and following in WIRING_KEYWORDS:
            wiring.append(statement)
            keyword = following
            statement = [keyword]
            index += 2
            continue
        if token == '+' and following in ('SHAPE', 'MASK') and statement is not None:
            statement += [token, following]
            index += 2
            continue
        if token == '+':
            wiring.append(statement)
            statement = None
        elif token == 'NEW' and statement is not None:
            wiring.append(statement)
            statement = [keyword]
            index += 1
            continue
        if statement is None:
            properties.append(token)
        else:
            statement.append(token)
        index += 1
    wiring.append(statement)
    return ' '.join(connections), ' '.join(properties), [item for item in wiring if item and len(item) > 1]


def statement_layers(statement, via_layers):
    # a statement counts on its own layer and on every layer of a via in it
    touched = {statement[1]}
    for token in statement[2:]:
        if token in via_layers:
            touched |= via_layers[token]
    return touched


def statement_shapes(statement, width, vias):
    """Wire boxes (layer, x1, y1, x2, y2) and vias (name, x, y) of one
    regular wiring statement, or None where it holds what this script does
    not draw."""
    layer = statement[1]
    boxes = []
    placed = []
    tokens = statement[2:]
    index = 0
    point = None
    extension = width / 2
    while index < len(tokens):
        token = tokens[index]
        if token in ('TAPER', 'MASK', 'STYLE', 'TAPERRULE'):
            index += 1 if token == 'TAPER' else 2
            continue
        if token in ('(', 'VIRTUAL'):
            virtual = token == 'VIRTUAL'
            if virtual:
                index += 1
            end = tokens.index(')', index)
            values = tokens[index + 1:end]
            x = point[0] if values[0] == '*' else int(values[0])
            y = point[1] if values[1] == '*' else int(values[1])
            new_extension = int(values[2]) if len(values) > 2 else width / 2
            if point is not None and not virtual:
                boxes.append(segment_box(layer, point, (x, y), width, extension, new_extension))
            point = (x, y)
            extension = new_extension
            index = end + 1
            continue
        if token == 'RECT':
            values = [int(value) for value in tokens[index + 1:index + 7] if value not in '()']
            boxes.append((layer, point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3]))
            index += 7
            continue
        if token in vias:
            if index + 1 < len(tokens) and tokens[index + 1] in ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'):
                if tokens[index + 1] != 'N':
                    return None
                index += 1
            placed.append((token, *point))
            index += 1
            continue
        return None
    return boxes, placed


def segment_box(layer, start, end, width, start_extension, end_extension):
    (x1, y1), (x2, y2) = start, end
    half = width / 2
    if y1 == y2:
        if x1 > x2:
            (x1, start_extension), (x2, end_extension) = (x2, end_extension), (x1, start_extension)
        return (layer, x1 - start_extension, y1 - half, x2 + end_extension, y1 + half)
    if y1 > y2:
        (y1, start_extension), (y2, end_extension) = (y2, end_extension), (y1, start_extension)
    return (layer, x1 - half, y1 - start_extension, x1 + half, y2 + end_extension)


def same_area(before, after):
    # compare on the union of both grids, so that cells line up
    xs = sorted({value for box in before + after for value in (box[0], box[2])})
    ys = sorted({value for box in before + after for value in (box[1], box[3])})

    def split(boxes):
        cells = set()
        for x1, y1, x2, y2 in boxes:
            columns = [value for value in xs if x1 <= value <= x2]
            rows = [value for value in ys if y1 <= value <= y2]
            for left, right in zip(columns, columns[1:]):
                for low, high in zip(rows, rows[1:]):
                    cells.add((left, low, right, high))
        return cells

    return split(before) == split(after)


class Design:
    def __init__(self, path, technology):
        text = open(path).read()
        self.sections = split_sections(text)
        units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', self.sections['header'], re.M)
        scale = int(units.group(1)) if units else 1000
        self.widths = {layer: round(width * scale) for layer, width in technology.widths.items()}
        self.vias = {name: [(layer, *(round(value * scale) for value in box)) for layer, *box in boxes]
                     for name, boxes in technology.vias.items()}
        self.vias.update(def_vias(self.sections.get('VIAS', '')))
        self.via_layers = {name: {box[0] for box in boxes} for name, boxes in self.vias.items()}
        self.rules = def_rules(self.sections.get('NONDEFAULTRULES', ''))
        self.nets = {}
        for section in ('SPECIALNETS', 'NETS'):
            for name, tokens in statements(self.sections.get(section, '')).items():
                self.nets[(section, name)] = net_wiring(tokens)

    def statements_by_layer(self, key):
        by_layer = collections.defaultdict(collections.Counter)
        for statement in self.nets[key][2]:
            for layer in statement_layers(statement, self.via_layers):
                by_layer[layer][' '.join(statement)] += 1
        return by_layer

    def shapes_by_layer(self, key):
        """Wire boxes and vias of a regular net by layer, with a via on each
        of its layers, or None where some statement cannot be drawn."""
        if key[0] != 'NETS':
            return None
        properties = self.nets[key][1].split()
        rule = properties[properties.index('NONDEFAULTRULE') + 1] if 'NONDEFAULTRULE' in properties else None
        wires = collections.defaultdict(list)
        vias = collections.defaultdict(collections.Counter)
        for statement in self.nets[key][2]:
            layer = statement[1]
            width = self.widths.get(layer)
            if 'TAPERRULE' in statement:
                width = self.rules.get(statement[statement.index('TAPERRULE') + 1], {}).get(layer)
            elif rule and 'TAPER' not in statement:
                width = self.rules.get(rule, {}).get(layer, width)
            if width is None:
                return None
            shapes = statement_shapes(statement, width, self.vias)
            if shapes is None:
                return None
            for box_layer, *box in shapes[0]:
                wires[box_layer].append(tuple(box))
            for via in shapes[1]:
                for via_layer in self.via_layers[via[0]]:
                    vias[via_layer][via] += 1
        return wires, vias

    def mask_boxes(self, shapes, layer):
        wires, vias = shapes
        boxes = list(wires.get(layer, []))
        for (name, x, y), count in vias.get(layer, {}).items():
            for via_layer, x1, y1, x2, y2 in self.vias[name]:
                if via_layer == layer:
                    boxes.append((x + x1, y + y1, x + x2, y + y2))
        return boxes


def compare(before_path, after_path, lef_paths):
    technology = Technology(lef_paths)
    before = Design(before_path, technology)
    after = Design(after_path, technology)

    other_sections = [name for name in ('header',) + SECTIONS if name not in ('NETS', 'SPECIALNETS')
                      and before.sections.get(name) != after.sections.get(name)]
    rewritten = {}
    reshaped = {}
    reconnected = []
    added = sorted(set(after.nets) - set(before.nets))
    removed = sorted(set(before.nets) - set(after.nets))
    layers = collections.defaultdict(lambda: {'nets': 0, 'shapes': 0, 'removed': 0, 'added': 0, 'mask': False})
    mask_before = collections.defaultdict(list)
    mask_after = collections.defaultdict(list)
    undrawn = set()
    for key in sorted(set(before.nets) & set(after.nets)):
        if before.nets[key] == after.nets[key]:
            continue
        if before.nets[key][:2] != after.nets[key][:2]:
            reconnected.append(key)
        old_statements = before.statements_by_layer(key)
        new_statements = after.statements_by_layer(key)
        touched = []
        for layer in sorted(set(old_statements) | set(new_statements)):
            old = old_statements.get(layer, collections.Counter())
            new = new_statements.get(layer, collections.Counter())
            if old != new:
                touched.append(layer)
                layers[layer]['nets'] += 1
                layers[layer]['removed'] += sum((old - new).values())
                layers[layer]['added'] += sum((new - old).values())
        if not touched:
            continue
        rewritten[key] = touched

        # As in the frozen check, a layer changes where a net's wires cover
        # another area or a via on it is gone or new, so a wire cut in two
        # or joined where a via was is no change.
        old_shapes = before.shapes_by_layer(key)
        new_shapes = after.shapes_by_layer(key)
        if old_shapes is None or new_shapes is None:
            shaped = touched
            undrawn.update(touched)
        else:
            shaped = [layer for layer in touched
                      if not same_area(old_shapes[0].get(layer, []), new_shapes[0].get(layer, []))
                      or old_shapes[1].get(layer) != new_shapes[1].get(layer)]
            for layer in touched:
                mask_before[layer] += before.mask_boxes(old_shapes, layer)
                mask_after[layer] += after.mask_boxes(new_shapes, layer)
        reshaped[key] = shaped
        for layer in shaped:
            layers[layer]['shapes'] += 1
    for design, keys in ((after, added), (before, removed)):
        for key in keys:
            for layer, counted in design.statements_by_layer(key).items():
                layers[layer]['nets'] += 1
                layers[layer]['shapes'] += 1
                layers[layer]['added' if design is after else 'removed'] += sum(counted.values())
                undrawn.add(layer)

    # The other nets are the same, so a layer's mask changes where the
    # changed nets' shapes on it, taken together, cover another area, vias'
    # metal and cuts included. A via that moves from one net to another on
    # the same pin leaves it as it was.
    for layer in layers:
        layers[layer]['mask'] = layer in undrawn or not same_area(mask_before[layer], mask_after[layer])
    return {
        'nets': len(before.nets), 'rewritten': rewritten, 'reshaped': reshaped, 'reconnected': reconnected,
        'added': added, 'removed': removed, 'layers': dict(layers), 'other_sections': other_sections,
    }


def layer_order(name):
    match = re.match(r'^([A-Za-z]+)(\d+)$', name)
    if not match:
        return (99, 0, name)
    return (int(match.group(2)), 0 if match.group(1).upper().startswith('M') else 1, name)


def net_label(key):
    section, name = key
    return name if section == 'NETS' else f'{name} (special)'


def report(result, allowed, out):
    def mark(key):
        return '' if allowed is None or key[0] == 'NETS' and key[1] in allowed else '  not in the list'

    masks = sorted((layer for layer, figures in result['layers'].items() if figures['mask']), key=layer_order)
    changed = sorted((layer for layer, figures in result['layers'].items() if figures['shapes']), key=layer_order)
    rewritten = sorted(result['layers'], key=layer_order)
    print(f"nets compared: {result['nets']}", file=out)
    print(f"nets with new wiring: {len(result['rewritten'])}", file=out)
    print(f"nets with new connections: {len(result['reconnected'])}", file=out)
    print(f"nets added: {len(result['added'])}, removed: {len(result['removed'])}", file=out)
    print(f"sections changed besides the nets: {' '.join(result['other_sections']) or 'none'}", file=out)
    print(f"layers changed: {' '.join(changed) or 'none'}", file=out)
    print(f"layers whose mask changed: {' '.join(masks) or 'none'}", file=out)
    print(f"layers with rewritten wiring: {' '.join(rewritten) or 'none'}", file=out)
    print('', file=out)
    print(f"{'layer':8} {'changed':>8} {'mask':>5} {'rewritten':>10} {'removed':>8} {'added':>8}", file=out)
    for layer in rewritten:
        figures = result['layers'][layer]
        mask = 'new' if figures['mask'] else 'same'
        print(f"{layer:8} {figures['shapes']:>8} {mask:>5} {figures['nets']:>10} {figures['removed']:>8} "
              f"{figures['added']:>8}", file=out)
    print('', file=out)
    for key, touched in sorted(result['rewritten'].items()):
        shaped = result['reshaped'].get(key, touched)
        print(f"net {net_label(key)}: changed {' '.join(sorted(shaped, key=layer_order)) or 'none'}, "
              f"rewritten {' '.join(sorted(touched, key=layer_order))}{mark(key)}", file=out)
    for key in result['reconnected']:
        if key not in result['rewritten']:
            print(f"net {net_label(key)}: connections only{mark(key)}", file=out)
    for key in result['added']:
        print(f"net {net_label(key)}: added{mark(key)}", file=out)
    for key in result['removed']:
        print(f"net {net_label(key)}: removed{mark(key)}", file=out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--lef', action='append', default=[], help='technology LEF with the layers and library vias')
    parser.add_argument('--nets', help='file of the nets that may change, one a line; any other change fails')
    parser.add_argument('--report', help='file for the report, besides standard output')
    arguments = parser.parse_args()

    result = compare(arguments.before, arguments.after, arguments.lef)
    allowed = None
    if arguments.nets:
        allowed = {line.strip() for line in open(arguments.nets) if line.strip()}
    outputs = [sys.stdout] + ([open(arguments.report, 'w')] if arguments.report else [])
    for out in outputs:
        report(result, allowed, out)

    if allowed is None:
        return 0
    changed = set(result['rewritten']) | set(result['reconnected']) | set(result['added']) | set(result['removed'])
    held = sorted(net_label(key) for key in changed if key[0] != 'NETS' or key[1] not in allowed)
    problems = []
    if held:
        problems.append(f"{len(held)} nets outside the list changed, such as {held[0]}")
    moved = [name for name in result['other_sections'] if name != 'VIAS']
    if moved:
        problems.append(f"sections changed: {' '.join(moved)}")
    for problem in problems:
        print(f"{arguments.after}: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
