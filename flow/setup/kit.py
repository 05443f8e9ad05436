"""Readers for the installed ASAP7 kit files that the set-up is built from."""

import bisect
import gzip
import hashlib
import re
import struct
from pathlib import Path


class KitError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise KitError(f"{path}: missing or empty kit file")
    return path


def read_text(path):
    path = need(path)
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt") as handle:
                return handle.read()
        return path.read_text()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise KitError(f"{path}: cannot be read ({error})") from error


def sha256(path):
    digest = hashlib.sha256()
    with open(need(path), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def blank_comments(text, pattern):
    # comments become blanks so that line numbers stay right
    return re.sub(pattern, lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)


# liberty

LIB_OPEN = re.compile(r'([A-Za-z_][\w.]*)\s*\(((?:"[^"]*"|[^()"])*)\)\s*\{')
LIB_SIMPLE = re.compile(r'([A-Za-z_][\w.]*)\s*:\s*("(?:[^"\\]|\\.)*"|[^";{}]+?)\s*(;|$)')
LIB_COMPLEX = re.compile(r'([A-Za-z_][\w.]*)\s*\(((?:"[^"]*"|[^()"])*)\)\s*(;|$)')


class Cell:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.pins = {}
        self.ff = None
        self.latch = None
        self.statetable = False

    @property
    def outputs(self):
        return {name: pin for name, pin in self.pins.items() if pin.get("direction") == "output"}

    @property
    def inputs(self):
        return {name: pin for name, pin in self.pins.items() if pin.get("direction") == "input"}


def unquote(value):
    value = value.strip()
    if len(value) >= 2 and value[0] == value[-1] == '"':
        return value[1:-1]
    return value


def read_liberty(path):
    """Every piece of every line must be a group head, an attribute or a closing brace."""
    text = blank_comments(read_text(path), r"/\*.*?\*/")
    raw = text.split("\n")
    library = None
    cells = {}
    stack = []
    cell = None
    number = 0

    def fail(start, rest):
        raise KitError(f"{path}:{start + 1}: line not understood: {rest[:80]}")

    while number < len(raw):
        start = number
        line = raw[number].strip()
        number += 1
        while line.endswith("\\"):
            if number >= len(raw):
                raise KitError(f"{path}:{start + 1}: continuation runs past the end")
            line = line[:-1] + " " + raw[number].strip()
            number += 1
        rest = line
        while rest:
            if rest[0] == "}":
                if not stack:
                    raise KitError(f"{path}:{start + 1}: closing brace without a group")
                if stack.pop()[0] == "cell":
                    cell = None
                rest = rest[1:].lstrip().lstrip(";").lstrip()
                continue
            match = LIB_OPEN.match(rest)
            if match:
                kind, argument = match.group(1), unquote(match.group(2))
                if kind == "library":
                    if stack:
                        raise KitError(f"{path}:{start + 1}: library group inside another group")
                    library = argument
                elif kind == "cell" and len(stack) == 1:
                    if argument in cells:
                        raise KitError(f"{path}:{start + 1}: cell {argument} defined twice")
                    cell = Cell(argument)
                    cells[argument] = cell
                elif cell is not None and len(stack) == 2:
                    if kind == "pin":
                        cell.pins[argument] = {}
                    elif kind == "ff":
                        cell.ff = {"vars": [name.strip() for name in argument.split(",")]}
                    elif kind == "latch":
                        cell.latch = {"vars": [name.strip() for name in argument.split(",")]}
                    elif kind == "statetable":
                        cell.statetable = True
                stack.append((kind, argument))
                rest = rest[match.end():].lstrip()
                continue
            match = LIB_SIMPLE.match(rest) or LIB_COMPLEX.match(rest)
            if not match:
                fail(start, rest)
            if not stack:
                raise KitError(f"{path}:{start + 1}: attribute outside the library group")
            if match.re is LIB_SIMPLE and cell is not None:
                name, value = match.group(1), unquote(match.group(2))
                if len(stack) == 2:
                    cell.attributes[name] = value
                elif len(stack) == 3:
                    kind, argument = stack[2]
                    if kind == "pin":
                        cell.pins[argument][name] = value
                    elif kind == "ff":
                        cell.ff[name] = value
                    elif kind == "latch":
                        cell.latch[name] = value
            rest = rest[match.end():].lstrip()
    if stack:
        raise KitError(f"{path}: {len(stack)} groups left open at the end")
    if library is None:
        raise KitError(f"{path}: no library group")
    return library, cells


# boolean functions of liberty, for flop polarity

def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = alternatives()
            if take() != ")":
                raise KitError(f"unbalanced function {expression!r}")
        elif token in ("0", "1"):
            value = token == "1"
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            if token not in values:
                raise KitError(f"function {expression!r} names {token}, which has no value")
            value = values[token]
        else:
            raise KitError(f"function {expression!r} not understood at {token!r}")
        while peek() == "'":
            take()
            value = not value
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = value != product()
        return value

    def alternatives():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    result = alternatives()
    if position != len(tokens):
        raise KitError(f"function {expression!r} has words left over")
    return result


# lef

LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;"]+|"')
LEF_OPENERS = {"LAYER", "MACRO", "PIN", "SITE", "VIA", "VIARULE", "NONDEFAULTRULE",
               "PORT", "OBS", "UNITS", "PROPERTYDEFINITIONS"}


def lef_statements(path):
    """Yields (line, words, closed) for each statement; closed is False for block heads and END."""
    text = blank_comments(read_text(path), r"#[^\n]*")
    starts = [0] + [match.end() for match in re.finditer("\n", text)]
    words, first, last_line = [], None, None
    for match in LEF_TOKEN.finditer(text):
        token = match.group(0)
        line = bisect.bisect_right(starts, match.start())
        if token == '"':
            raise KitError(f"{path}:{line}: string without its closing quote")
        if words and line != last_line and (words[0] in LEF_OPENERS or words[0] == "END"):
            yield first, words, False
            words, first = [], None
        last_line = line + token.count("\n")
        if token == ";":
            if not words:
                raise KitError(f"{path}:{line}: empty statement")
            yield first, words, True
            words, first = [], None
            continue
        if first is None:
            first = line
        words.append(token)
    if words and (words[0] in LEF_OPENERS or words[0] == "END"):
        yield first, words, False
    elif words:
        raise KitError(f"{path}:{first}: statement without an end: {' '.join(words)[:80]}")


def read_lef(path):
    """Layers and macros with their size, class and pins; every block must close."""
    layers, macros = {}, {}
    stack = []
    for line, words, closed in lef_statements(path):
        head = words[0]
        inside = stack[-1] if stack else None
        if head == "END" and not closed:
            if len(words) == 1:
                if not inside or inside[0] not in ("PORT", "OBS"):
                    raise KitError(f"{path}:{line}: END without an open PORT or OBS")
                stack.pop()
            elif words[1] == "LIBRARY" and len(words) == 2:
                if stack:
                    raise KitError(f"{path}:{line}: END LIBRARY inside {inside[0]} {inside[1]}")
            elif len(words) == 2 and inside and inside[1] == words[1]:
                stack.pop()
            else:
                raise KitError(f"{path}:{line}: {' '.join(words)} does not close {inside}")
            continue
        macro = next((entry[1] for entry in reversed(stack) if entry[0] == "MACRO"), None)
        if head in ("PORT", "OBS") and not closed:
            if len(words) != 1 or not macro:
                raise KitError(f"{path}:{line}: {head} outside a macro")
            stack.append((head, ""))
        elif head in ("UNITS", "PROPERTYDEFINITIONS") and not closed:
            if len(words) != 1 or inside is not None:
                raise KitError(f"{path}:{line}: {head} inside another block")
            stack.append((head, head))
        elif head in LEF_OPENERS and not closed:
            if len(words) < 2:
                raise KitError(f"{path}:{line}: {head} without a name")
            stack.append((head, words[1]))
            if head == "LAYER":
                layers[words[1]] = {"line": line}
            elif head == "MACRO":
                macros[words[1]] = {"pins": {}, "class": None, "size": None, "layers": set()}
            elif head == "PIN":
                if not inside or inside[0] != "MACRO":
                    raise KitError(f"{path}:{line}: PIN outside a macro")
                macros[macro]["pins"][words[1]] = {}
        elif inside and inside[0] == "LAYER" and head in ("TYPE", "DIRECTION", "PITCH", "WIDTH", "SPACING", "OFFSET"):
            layers[inside[1]].setdefault(head.lower(), words[1:])
        elif inside and inside[0] == "MACRO" and head == "CLASS":
            macros[macro]["class"] = " ".join(words[1:])
        elif inside and inside[0] == "MACRO" and head == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise KitError(f"{path}:{line}: SIZE not understood")
            macros[macro]["size"] = (float(words[1]), float(words[3]))
        elif inside and inside[0] == "PIN" and head in ("DIRECTION", "USE"):
            macros[macro]["pins"][inside[1]][head.lower()] = words[1]
        elif inside and inside[0] in ("PORT", "OBS") and head == "LAYER":
            macros[macro]["layers"].add(words[1])
            if inside[0] == "PORT":
                pin = next(entry[1] for entry in reversed(stack) if entry[0] == "PIN")
                macros[macro]["pins"][pin].setdefault("layers", set()).add(words[1])
    if stack:
        raise KitError(f"{path}: {stack[-1][0]} {stack[-1][1]} is never closed")
    return layers, macros


# gds structure names

def read_gds_names(path):
    data = need(path).read_bytes()
    names = set()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise KitError(f"{path}: cut record at byte {offset}")
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise KitError(f"{path}: bad record length {length} at byte {offset}")
        if record == 0x0606:
            names.add(data[offset + 4:offset + length].rstrip(b"\0").decode("ascii"))
        if record == 0x0400:
            return names
        offset += length
    raise KitError(f"{path}: no end-of-library record")


# parasitics

SETRC_LAYER = re.compile(r"^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$")
SETRC_VIA = re.compile(r"^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)$")
SETRC_WIRE = re.compile(r"^set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$")


def read_setrc(path):
    layers, vias, wires = {}, {}, {}
    for number, line in enumerate(read_text(path).split("\n"), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        try:
            match = SETRC_LAYER.match(line)
            if match:
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
                continue
            match = SETRC_VIA.match(line)
            if match:
                vias[match.group(1)] = float(match.group(2))
                continue
            match = SETRC_WIRE.match(line)
            if match:
                wires[match.group(1)] = (float(match.group(2)), float(match.group(3)))
                continue
        except ValueError as error:
            raise KitError(f"{path}:{number}: number not understood ({error})") from error
        raise KitError(f"{path}:{number}: line not understood: {line[:80]}")
    return layers, vias, wires


RCX_HEAD = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)((?: \d+)?(?: UNDER \d+)?)$")
RCX_DIST = re.compile(r"^DIST count (\d+) width ([\d.eE+-]+)$")
RCX_KNOWN = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate \d+\s+\d+|"
                       r"(END )?DensityModel \d+|WIDTH Table \d+ entries:(\s+[\d.eE+-]+)*|END DIST)$")


def read_rcx_resistance(path):
    """Wire resistance per um of each metal, from the RESOVER 0 tables; every line is checked."""
    lines = read_text(path).split("\n")
    resistance = {}
    number = 0
    while number < len(lines):
        line = lines[number].strip()
        number += 1
        if not line or RCX_KNOWN.match(line):
            continue
        head = RCX_HEAD.match(line)
        if not head:
            raise KitError(f"{path}:{number}: line not understood: {line[:80]}")
        if number >= len(lines) or not RCX_DIST.match(lines[number].strip()):
            continue
        count = int(RCX_DIST.match(lines[number].strip()).group(1))
        rows = []
        for offset in range(1, count + 1):
            row_line = lines[number + offset].strip()
            try:
                row = [float(word) for word in row_line.split()]
            except ValueError as error:
                raise KitError(f"{path}:{number + offset + 1}: table row not understood") from error
            if len(row) != 4:
                raise KitError(f"{path}:{number + offset + 1}: table row has {len(row)} numbers, not 4")
            rows.append(row)
        number += count + 1
        metal, kind, level = int(head.group(1)), head.group(2), head.group(3).strip()
        if kind == "RESOVER" and level == "0" and rows:
            values = {row[3] for row in rows}
            if len(values) != 1:
                raise KitError(f"{path}: metal {metal} resistance varies with spacing ({sorted(values)})")
            resistance[f"M{metal}"] = values.pop()
    if not resistance:
        raise KitError(f"{path}: no RESOVER 0 table found")
    return resistance


# platform make file

def read_make_variables(path, names):
    """The first plain assignment of each named variable, with the kit's own += lines appended."""
    text = re.sub(r"\\\n", " ", read_text(path))
    values = {}
    for line in text.split("\n"):
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\?=|\+=|:=|=)\s*(.*?)\s*$", line)
        if not match or match.group(1) not in names:
            continue
        name, operator, value = match.groups()
        value = re.sub(r"\s+", " ", value)
        if operator == "+=":
            if name not in values:
                raise KitError(f"{path}: {name} is appended to before it is set")
            values[name].append(value)
        elif name not in values:
            values[name] = [value]
    missing = [name for name in names if name not in values]
    if missing:
        raise KitError(f"{path}: no value for {', '.join(missing)}")
    return values
