#!/usr/bin/env python3
import argparse
import itertools
import sys
from dataclasses import dataclass, field

LANES = 4
BANKS = 4
CLASSES = 4
HASH_BITS = 46
HASH_MASK = (1 << HASH_BITS) - 1
TAG_BITS = 37
BUCKETS = 128
WAYS = 4
STASH_SLOTS = 16
ID_COUNT = 512
STACK_DEPTH = 32
EXCESS_LIMIT = 65535
CONFLICT_LIMIT = 127
COUNTER_LIMIT = 0xFFFF_FFFF
INPUT_BUFFER_DEPTH = 2

KIND_RESERVED = 0
KIND_KEY = 1
KIND_CLOSE = 2
KIND_VALUE = 3

SUBSTITUTION = (0xC, 0x5, 0x6, 0xB, 0x9, 0x0, 0xA, 0xD,
                0x3, 0xE, 0xF, 0x8, 0x4, 0x7, 0x1, 0x2)

ADDRESS_CTRL = 0x000
ADDRESS_STATUS = 0x004
ADDRESS_SEED_LO = 0x008
ADDRESS_SEED_HI = 0x00C
ADDRESS_INSERT = 0x100
ADDRESS_CONFLICT = 0x110
ADDRESS_FULL = 0x120
ADDRESS_STALL = 0x130
ADDRESS_FORMAT = 0x140


class ModelError(Exception):
    pass


class CheckFailure(Exception):
    pass


def rotate_left(word, amount):
    amount %= HASH_BITS
    return ((word << amount) | (word >> (HASH_BITS - amount))) & HASH_MASK


def fold(hash_value, key):
    folded_key = (key & HASH_MASK) ^ ((key >> HASH_BITS) & ((1 << 18) - 1))
    mixed = (hash_value ^ folded_key) & HASH_MASK
    rotated = rotate_left(mixed, 7) ^ rotate_left(mixed, 23)

    substituted = 0
    for nibble in range(11):
        substituted |= SUBSTITUTION[(rotated >> (4 * nibble)) & 0xF] << (4 * nibble)

    top = ((rotated >> 44) ^ (substituted >> 2) ^ (substituted >> 26)) & 0x3
    return (top << 44) | (substituted & ((1 << 44) - 1))


def hash_bank(hash_value):
    return (hash_value >> 44) & 0x3


def hash_bucket(hash_value):
    return (hash_value >> 37) & 0x7F


def hash_tag(hash_value):
    return hash_value & ((1 << TAG_BITS) - 1)


# token words

def key_token(key):
    return (KIND_KEY << 126) | (key & ((1 << 64) - 1))


def close_token():
    return KIND_CLOSE << 126


def value_token(value_type, row, value):
    return ((KIND_VALUE << 126) | ((value_type & 0x7) << 123)
            | ((row & 0xFFFFFF) << 64) | (value & ((1 << 64) - 1)))


def reserved_token(payload=0):
    return payload & ((1 << 126) - 1)


def token_kind(word):
    return (word >> 126) & 0x3


@dataclass(frozen=True)
class Request:
    lane: int
    hash_value: int
    value_type: int
    row: int
    value: int
    too_deep: bool

    @property
    def bank(self):
        return hash_bank(self.hash_value)

    @property
    def bucket(self):
        return hash_bucket(self.hash_value)

    @property
    def tag(self):
        return hash_tag(self.hash_value)

    @property
    def output_class(self):
        return self.value_type >> 1


@dataclass(frozen=True)
class Result:
    value: int
    row: int
    path_id: int
    value_type: int
    lane: int
    new_path: bool = False
    conflict: bool = False
    table_full: bool = False
    too_deep: bool = False

    @property
    def output_class(self):
        return self.value_type >> 1

    def pack(self):
        return ((self.value & ((1 << 64) - 1))
                | (self.row & 0xFFFFFF) << 64
                | (self.path_id & 0x7FF) << 88
                | (self.value_type & 0x7) << 99
                | (self.lane & 0x3) << 102
                | int(self.new_path) << 104
                | int(self.conflict) << 105
                | int(self.table_full) << 106
                | int(self.too_deep) << 107)

    @classmethod
    def unpack(cls, word):
        if word >> 112:
            raise ModelError(f"result word {word:#x} is wider than 112 bits")
        if (word >> 108) & 0xF:
            raise ModelError(f"result word {word:#x} has bits 111:108 set")
        return cls(value=word & ((1 << 64) - 1),
                   row=(word >> 64) & 0xFFFFFF,
                   path_id=(word >> 88) & 0x7FF,
                   value_type=(word >> 99) & 0x7,
                   lane=(word >> 102) & 0x3,
                   new_path=bool((word >> 104) & 1),
                   conflict=bool((word >> 105) & 1),
                   table_full=bool((word >> 106) & 1),
                   too_deep=bool((word >> 107) & 1))


class Lane:
    def __init__(self, number, seed):
        self.number = number
        self.reset(seed)

    def reset(self, seed):
        self.seed = seed
        self.hash_value = seed
        self.depth = 0
        self.excess = 0
        self.stack = []
        self.format_errors = 0

    @property
    def at_boundary(self):
        return self.depth == 0 and self.excess == 0

    def load_seed(self, seed):
        if self.depth != 0:
            raise ModelError(f"lane {self.number} takes a new seed at depth {self.depth}")
        self.seed = seed
        self.hash_value = seed

    def process(self, word):
        kind = token_kind(word)

        if kind == KIND_KEY:
            if self.depth < STACK_DEPTH:
                self.stack.append(self.hash_value)
                self.hash_value = fold(self.hash_value, word & ((1 << 64) - 1))
                self.depth += 1
            elif self.excess < EXCESS_LIMIT:
                self.excess += 1
            else:
                self.format_errors += 1
            return None

        if kind == KIND_CLOSE:
            if self.excess > 0:
                self.excess -= 1
            elif self.depth > 0:
                parent = self.stack.pop()
                self.depth -= 1
                # depth 0 always takes the active seed, never the stack
                self.hash_value = self.seed if self.depth == 0 else parent
            else:
                self.format_errors += 1
            return None

        if kind == KIND_VALUE:
            return Request(lane=self.number,
                           hash_value=self.hash_value,
                           value_type=(word >> 123) & 0x7,
                           row=(word >> 64) & 0xFFFFFF,
                           value=word & ((1 << 64) - 1),
                           too_deep=self.excess > 0)

        self.format_errors += 1
        return None


@dataclass
class Entry:
    tag: int
    path_id: int
    types_seen: int
    conflicts: int = 0
    bucket: int = 0


class Bank:
    def __init__(self, number):
        self.number = number
        self.insert_events = 0
        self.conflict_events = 0
        self.full_events = 0
        self.clear()

    def clear(self):
        self.ways = [[None] * WAYS for _ in range(BUCKETS)]
        self.stash = [None] * STASH_SLOTS
        self.next_count = 0

    def find(self, bucket, tag):
        for entry in self.ways[bucket]:
            if entry is not None and entry.tag == tag:
                return entry
        for entry in self.stash:
            if entry is not None and entry.bucket == bucket and entry.tag == tag:
                return entry
        return None

    def lookup(self, request):
        base = dict(value=request.value, row=request.row,
                    value_type=request.value_type, lane=request.lane)
        if request.too_deep:
            return Result(path_id=0, too_deep=True, **base)

        own_type = 1 << request.value_type
        entry = self.find(request.bucket, request.tag)

        # hit
        if entry is not None:
            conflict = not (entry.types_seen & own_type)
            if conflict:
                entry.conflicts = min(CONFLICT_LIMIT, entry.conflicts + 1)
                self.conflict_events += 1
            entry.types_seen |= own_type
            return Result(path_id=entry.path_id, conflict=conflict, **base)

        # miss
        if self.next_count < ID_COUNT:
            path_id = (self.number << 9) | self.next_count
            new_entry = Entry(tag=request.tag, path_id=path_id,
                              types_seen=own_type, bucket=request.bucket)
            ways = self.ways[request.bucket]
            free_ways = [way for way in range(WAYS) if ways[way] is None]
            free_slots = [slot for slot in range(STASH_SLOTS) if self.stash[slot] is None]
            if free_ways:
                ways[free_ways[0]] = new_entry
            elif free_slots:
                self.stash[free_slots[0]] = new_entry
            else:
                new_entry = None
            if new_entry is not None:
                self.next_count += 1
                self.insert_events += 1
                return Result(path_id=path_id, new_path=True, **base)

        self.full_events += 1
        return Result(path_id=0, table_full=True, **base)


def saturate(count):
    return min(count, COUNTER_LIMIT)


class Kpd:
    def __init__(self):
        self.seed_register = 0
        self.outputs = [[] for _ in range(CLASSES)]
        self.core_reset()

    def core_reset(self):
        self.active_seed = self.seed_register
        self.lanes = [Lane(number, self.active_seed) for number in range(LANES)]
        self.banks = [Bank(number) for number in range(BANKS)]
        self.clear_seeds = []
        self.stopped = [False] * LANES
        self.held = []

    def apb_reset(self):
        self.seed_register = 0

    @property
    def clear_busy(self):
        return bool(self.clear_seeds)

    # registers

    def apb_write(self, address, data):
        if address == ADDRESS_CTRL:
            if data & 1:
                self.request_clear()
            return False
        if address == ADDRESS_SEED_LO:
            self.seed_register = (self.seed_register & ~0xFFFF_FFFF & HASH_MASK) | (data & 0xFFFF_FFFF)
            return False
        if address == ADDRESS_SEED_HI:
            self.seed_register = (self.seed_register & 0xFFFF_FFFF) | ((data & 0x3FFF) << 32)
            return False
        return True

    def apb_read(self, address):
        if address == ADDRESS_CTRL:
            return 0, False
        if address == ADDRESS_STATUS:
            return int(self.clear_busy), False
        if address == ADDRESS_SEED_LO:
            return self.seed_register & 0xFFFF_FFFF, False
        if address == ADDRESS_SEED_HI:
            return self.seed_register >> 32, False
        if address % 4 == 0 and ADDRESS_INSERT <= address < ADDRESS_FORMAT + 16:
            group = (address - ADDRESS_INSERT) // 16
            index = (address % 16) // 4
            if group == 0:
                return saturate(self.banks[index].insert_events), False
            if group == 1:
                return saturate(self.banks[index].conflict_events), False
            if group == 2:
                return saturate(self.banks[index].full_events), False
            if group == 3:
                raise ModelError("stall counters depend on cycle timing and are not modelled")
            return saturate(self.format_errors(index)), False
        return 0, True

    def format_errors(self, lane):
        return self.lanes[lane].format_errors

    # clear

    def request_clear(self):
        self.clear_seeds.append(self.seed_register)
        if len(self.clear_seeds) == 1:
            self.stopped = [lane.at_boundary for lane in self.lanes]
            self.advance_clear()

    def advance_clear(self):
        while self.clear_seeds and all(self.stopped):
            seed = self.clear_seeds.pop(0)
            for bank in self.banks:
                bank.clear()
            self.active_seed = seed
            for lane in self.lanes:
                lane.load_seed(seed)
            self.stopped = [True] * LANES if self.clear_seeds else [False] * LANES

        if not self.clear_seeds and self.held:
            held, self.held = self.held, []
            for lane, word in held:
                self.token(lane, word)

    # traffic

    def token(self, lane, word):
        if self.clear_seeds and self.stopped[lane]:
            self.held.append((lane, word))
            return None

        request = self.lanes[lane].process(word)
        result = None
        if request is not None:
            result = self.banks[request.bank].lookup(request)
            self.outputs[result.output_class].append(result)

        if self.clear_seeds and self.lanes[lane].at_boundary:
            self.stopped[lane] = True
            self.advance_clear()
        return result


# trace files

@dataclass
class TraceLine:
    number: int
    verb: str
    arguments: list


@dataclass
class Trace:
    lines: list = field(default_factory=list)


def parse_number(text, line_number):
    try:
        return int(text, 0)
    except ValueError:
        raise ModelError(f"line {line_number}: '{text}' is not a number") from None


def parse_trace(text):
    trace = Trace()
    seen_token = False
    for number, raw in enumerate(text.splitlines(), start=1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        verb, rest = words[0], words[1:]

        if verb in ("reset", "preset"):
            if rest:
                raise ModelError(f"line {number}: '{verb}' takes no argument")
            if verb == "reset" and seen_token:
                raise ModelError(f"line {number}: a core reset after traffic is not checked")
            arguments = []
        elif verb in ("tok", "col"):
            if len(rest) != 2:
                raise ModelError(f"line {number}: '{verb}' needs an index and a word")
            index = parse_number(rest[0], number)
            word = parse_number(rest[1], number)
            limit = LANES if verb == "tok" else CLASSES
            if not 0 <= index < limit:
                raise ModelError(f"line {number}: index {index} out of range")
            if word < 0 or word >> (128 if verb == "tok" else 112):
                raise ModelError(f"line {number}: word too wide")
            arguments = [index, word]
            seen_token |= verb == "tok"
        elif verb in ("write", "read"):
            if len(rest) not in (2, 3) or (len(rest) == 3 and rest[2] != "error"):
                raise ModelError(f"line {number}: '{verb}' needs an address, data and an optional 'error'")
            arguments = [parse_number(rest[0], number), parse_number(rest[1], number), len(rest) == 3]
        else:
            raise ModelError(f"line {number}: unknown line '{raw.strip()}'")
        trace.lines.append(TraceLine(number, verb, arguments))
    if not trace.lines:
        raise ModelError("trace is empty")
    return trace


def register_writable(address):
    return address in (ADDRESS_CTRL, ADDRESS_SEED_LO, ADDRESS_SEED_HI)


def register_readable(address):
    if address in (ADDRESS_CTRL, ADDRESS_STATUS, ADDRESS_SEED_LO, ADDRESS_SEED_HI):
        return True
    return address % 4 == 0 and ADDRESS_INSERT <= address < ADDRESS_FORMAT + 16


# exact model over a trace

def expect(trace):
    model = Kpd()
    lines = []
    for line in trace.lines:
        if line.verb == "reset":
            model.core_reset()
            lines.append("reset")
        elif line.verb == "preset":
            model.apb_reset()
            lines.append("preset")
        elif line.verb == "write":
            address, data, _ = line.arguments
            error = model.apb_write(address, data)
            lines.append(f"write {address:#05x} {data:#010x}" + (" error" if error else ""))
        elif line.verb == "read":
            address = line.arguments[0]
            if ADDRESS_STALL <= address < ADDRESS_STALL + 16:
                continue
            data, error = model.apb_read(address)
            lines.append(f"read {address:#05x} {data:#010x}" + (" error" if error else ""))
        elif line.verb == "tok":
            lane, word = line.arguments
            lines.append(f"tok {lane} {word:#034x}")
            before = [len(output) for output in model.outputs]
            model.token(lane, word)
            for output_class, output in enumerate(model.outputs):
                for result in output[before[output_class]:]:
                    lines.append(f"col {output_class} {result.pack():#030x}")
    return lines


# order-free checker

@dataclass
class Expected:
    lane: int
    position: int
    line: int
    epoch: int
    request: Request
    result: Result = None


def signature(item):
    return (item.lane, item.value_type, item.row, item.value, item.too_deep)


def boundary_positions(words):
    lane = Lane(0, 0)
    positions = [0]
    for count, word in enumerate(words, start=1):
        lane.process(word)
        if lane.at_boundary:
            positions.append(count)
    return positions


class Checker:
    def __init__(self, trace):
        self.trace = trace
        self.words = [[] for _ in range(LANES)]
        self.token_lines = [[] for _ in range(LANES)]
        self.clears = []
        self.initial_seed = 0
        seed_register = 0

        for line in trace.lines:
            if line.verb == "reset":
                self.initial_seed = seed_register
            elif line.verb == "preset":
                seed_register = 0
            elif line.verb == "write":
                address, data, error = line.arguments
                if error != (not register_writable(address)):
                    raise CheckFailure(f"line {line.number}: write to {address:#x} "
                                       f"{'ended' if error else 'did not end'} with an error")
                if address == ADDRESS_SEED_LO:
                    seed_register = (seed_register & ~0xFFFF_FFFF & HASH_MASK) | (data & 0xFFFF_FFFF)
                elif address == ADDRESS_SEED_HI:
                    seed_register = (seed_register & 0xFFFF_FFFF) | ((data & 0x3FFF) << 32)
                elif address == ADDRESS_CTRL and data & 1:
                    counts = [len(words) for words in self.words]
                    self.clears.append((line.number, seed_register, counts))
            elif line.verb == "tok":
                lane, word = line.arguments
                self.words[lane].append(word)
                self.token_lines[lane].append(line.number)

        self.boundaries = [boundary_positions(words) for words in self.words]

    def split_candidates(self, lane, accepted, line_number):
        # a lane can stop up to three tokens before the count it had accepted when the
        # clear write ended, two in its input buffer and one in processing
        positions = self.boundaries[lane]
        later = [q for q in positions if q >= accepted]
        if not later:
            raise ModelError(f"the trace ends before lane {lane} returns to depth 0 after the "
                             f"clear of line {line_number}")
        low = accepted - (INPUT_BUFFER_DEPTH + 1)
        return [q for q in positions if low <= q < accepted] + [later[0]]

    def run(self, combination_limit=20000):
        lane_choices = []
        for lane in range(LANES):
            per_clear = [self.split_candidates(lane, counts[lane], line_number)
                         for line_number, _, counts in self.clears]
            sequences = itertools.product(*per_clear)
            lane_choices.append([s for s in sequences if list(s) == sorted(s)])

        total = 1
        for choices in lane_choices:
            total *= len(choices)
        if total == 0:
            raise CheckFailure("the clears cannot be placed in the order they were written")
        if total > combination_limit:
            raise ModelError(f"{total} ways to place the clears, more than {combination_limit}")

        first_failure = None
        for splits in itertools.product(*lane_choices):
            try:
                return self.check_with_splits(splits)
            except CheckFailure as failure:
                if first_failure is None:
                    first_failure = failure
        raise first_failure

    def replay(self, splits):
        expected = [[] for _ in range(LANES)]
        format_errors = [[] for _ in range(LANES)]
        seeds = [seed for _, seed, _ in self.clears]
        for lane_number in range(LANES):
            lane = Lane(lane_number, self.initial_seed)
            switch_points = list(splits[lane_number])
            epoch = 0
            for position, word in enumerate(self.words[lane_number]):
                while epoch < len(switch_points) and switch_points[epoch] == position:
                    lane.load_seed(seeds[epoch])
                    epoch += 1
                request = lane.process(word)
                format_errors[lane_number].append(lane.format_errors)
                if request is not None:
                    expected[lane_number].append(Expected(
                        lane=lane_number, position=position,
                        line=self.token_lines[lane_number][position],
                        epoch=epoch, request=request))
        return expected, format_errors

    def check_with_splits(self, splits):
        expected, format_errors = self.replay(splits)

        queues = {}
        for lane_values in expected:
            for item in lane_values:
                key = (item.lane, item.request.output_class, item.request.hash_value)
                queues.setdefault(key, []).append(item)
        heads = {key: 0 for key in queues}
        waiting = {}
        for key, items in queues.items():
            waiting.setdefault(signature(items[0].request), set()).add(key)

        path_ids = {}
        matched = []
        counts = {"insert": [0] * BANKS, "conflict": [0] * BANKS, "full": [0] * BANKS}
        stall_seen = {}

        for line in self.trace.lines:
            if line.verb == "col":
                output_class, word = line.arguments
                try:
                    result = Result.unpack(word)
                except ModelError as error:
                    raise CheckFailure(f"line {line.number}: {error}") from None
                if result.output_class != output_class:
                    raise CheckFailure(f"line {line.number}: value type {result.value_type} "
                                       f"on class {output_class}")

                key = self.match(line, result, queues, heads, waiting, path_ids)
                item = queues[key][heads[key]]
                waiting[signature(item.request)].discard(key)
                heads[key] += 1
                if heads[key] < len(queues[key]):
                    waiting.setdefault(signature(queues[key][heads[key]].request), set()).add(key)

                item.result = result
                matched.append(item)
                if not result.too_deep:
                    bank = item.request.bank
                    counts["insert"][bank] += result.new_path
                    counts["conflict"][bank] += result.conflict
                    counts["full"][bank] += result.table_full
                    if not result.table_full:
                        path_ids.setdefault((item.epoch, item.request.hash_value), result.path_id)
            elif line.verb == "read":
                self.check_read(line, expected, format_errors, counts, stall_seen)

        for key, items in queues.items():
            if heads[key] < len(items):
                item = items[heads[key]]
                raise CheckFailure(f"line {item.line}: no result seen for the value of lane {item.lane}")

        self.check_paths(matched)
        return len(matched)

    def match(self, line, result, queues, heads, waiting, path_ids):
        candidates = []
        for key in waiting.get(signature(result), ()):
            item = queues[key][heads[key]]
            known = path_ids.get((item.epoch, item.request.hash_value))
            if result.too_deep or result.table_full or known is None:
                rank = 1
            elif known == result.path_id:
                rank = 0
            else:
                rank = 2
            candidates.append((rank, item.line, key))

        if not candidates:
            raise CheckFailure(f"line {line.number}: result of lane {result.lane} matches no pending value "
                               "at the head of its path")
        return min(candidates)[2]

    def check_read(self, line, expected, format_errors, counts, stall_seen):
        address, data, error = line.arguments
        if error != (not register_readable(address)):
            raise CheckFailure(f"line {line.number}: read of {address:#x} "
                               f"{'ended' if error else 'did not end'} with an error")
        if error:
            return
        if ADDRESS_INSERT <= address < ADDRESS_STALL:
            for lane_values in expected:
                for item in lane_values:
                    if item.line < line.number and item.result is None:
                        raise ModelError(f"line {line.number}: counter read while the value of "
                                         f"line {item.line} is still in flight")
            group = ("insert", "conflict", "full")[(address - ADDRESS_INSERT) // 16]
            want = counts[group][(address % 16) // 4]
        elif ADDRESS_STALL <= address < ADDRESS_FORMAT:
            lane = (address % 16) // 4
            if data < stall_seen.get(lane, 0):
                raise CheckFailure(f"line {line.number}: stall counter of lane {lane} went down")
            stall_seen[lane] = data
            return
        elif ADDRESS_FORMAT <= address < ADDRESS_FORMAT + 16:
            lane = (address % 16) // 4
            taken = sum(1 for number in self.token_lines[lane] if number < line.number)
            want = format_errors[lane][taken - 1] if taken else 0
        elif address == ADDRESS_STATUS:
            if data & ~1:
                raise CheckFailure(f"line {line.number}: STATUS reads {data:#x}")
            return
        elif address == ADDRESS_CTRL:
            want = 0
        else:
            return
        if data != saturate(want):
            raise CheckFailure(f"line {line.number}: read of {address:#x} gave {data}, expected {want}")

    def check_paths(self, matched):
        paths = {}
        for item in matched:
            result = item.result
            if result.too_deep:
                if result.path_id or result.new_path or result.conflict or result.table_full:
                    raise CheckFailure(f"line {item.line}: too-deep result carries an ID or a flag")
                continue
            paths.setdefault((item.epoch, item.request.bank, item.request.hash_value), []).append(item)

        tables = {}
        for (epoch, bank, hash_value), items in paths.items():
            table = tables.setdefault((epoch, bank), {"ids": {}, "buckets": {}, "full": []})
            full = [item for item in items if item.result.table_full]
            found = [item for item in items if not item.result.table_full]
            where = f"path {hash_value:#014x} (lines {items[0].line} and on)"

            if full and found:
                raise CheckFailure(f"{where}: table-full and looked-up results in one clear period")
            for item in full:
                if item.result.path_id or item.result.new_path or item.result.conflict:
                    raise CheckFailure(f"line {item.line}: table-full result carries an ID or a flag")
            if full:
                table["full"].append((hash_bucket(hash_value), full[0].line))
                continue

            path_ids = {item.result.path_id for item in found}
            if len(path_ids) != 1:
                raise CheckFailure(f"{where}: IDs {sorted(path_ids)} for one path")
            path_id = path_ids.pop()
            if path_id >> 9 != bank:
                raise CheckFailure(f"{where}: ID {path_id:#x} does not belong to bank {bank}")

            inserts = [item for item in found if item.result.new_path]
            if len(inserts) != 1:
                raise CheckFailure(f"{where}: {len(inserts)} results flagged new-path")
            insert = inserts[0]
            if insert.result.conflict:
                raise CheckFailure(f"line {insert.line}: new-path result flagged type-conflict")

            by_lane = {}
            for item in found:
                by_lane.setdefault(item.lane, []).append(item)
            for lane_items in by_lane.values():
                lane_items.sort(key=lambda item: item.position)
                if insert in lane_items and lane_items[0] is not insert:
                    raise CheckFailure(f"line {insert.line}: new-path after a hit of the same lane")
                seen_types = set()
                for item in lane_items:
                    if item.result.conflict and item.request.value_type in seen_types:
                        raise CheckFailure(f"line {item.line}: type-conflict on a type the lane already sent")
                    seen_types.add(item.request.value_type)

            conflict_types = [item.request.value_type for item in found if item.result.conflict]
            all_types = {item.request.value_type for item in found}
            if (len(set(conflict_types)) != len(conflict_types)
                    or insert.request.value_type in conflict_types
                    or set(conflict_types) | {insert.request.value_type} != all_types):
                raise CheckFailure(f"{where}: type-conflict flags do not match the types sent")

            if path_id in table["ids"]:
                raise CheckFailure(f"{where}: ID {path_id:#x} also used by another path")
            table["ids"][path_id] = hash_value
            bucket = hash_bucket(hash_value)
            table["buckets"][bucket] = table["buckets"].get(bucket, 0) + 1

        for (epoch, bank), table in tables.items():
            counts = sorted(path_id & 0x1FF for path_id in table["ids"])
            if counts != list(range(len(counts))):
                raise CheckFailure(f"bank {bank}, clear period {epoch}: IDs are not 0 to {len(counts) - 1}")
            stash_used = sum(max(0, count - WAYS) for count in table["buckets"].values())
            if stash_used > STASH_SLOTS:
                raise CheckFailure(f"bank {bank}, clear period {epoch}: {stash_used} paths in the stash")
            for bucket, line in table["full"]:
                bucket_full = table["buckets"].get(bucket, 0) >= WAYS and stash_used == STASH_SLOTS
                if not bucket_full and len(counts) < ID_COUNT:
                    raise CheckFailure(f"line {line}: table-full while bucket {bucket} of bank {bank} "
                                       "could still take the path")


def check(trace):
    if not any(line.verb in ("col", "read") for line in trace.lines):
        raise ModelError("the trace holds no result and no register read to check")
    return Checker(trace).run()


def main(argv=None):
    parser = argparse.ArgumentParser(prog="kpd_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    check_parser = commands.add_parser("check", help="check a trace against the order-free rules")
    check_parser.add_argument("trace")
    expect_parser = commands.add_parser("expect", help="print the results for the tokens in trace order")
    expect_parser.add_argument("trace")
    arguments = parser.parse_args(argv)

    try:
        with open(arguments.trace) as handle:
            trace = parse_trace(handle.read())
        if arguments.command == "check":
            count = check(trace)
            print(f"PASS {count} results checked")
        else:
            print("\n".join(expect(trace)))
    except CheckFailure as failure:
        print(f"FAIL {failure}", file=sys.stderr)
        return 1
    except (ModelError, OSError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
