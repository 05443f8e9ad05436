import random
import subprocess
import sys
from pathlib import Path

import pytest

MODEL_DIR = Path(__file__).resolve().parents[1]
REPO = MODEL_DIR.parent
sys.path.insert(0, str(MODEL_DIR))

import kpd_model as kpd  # noqa: E402


def make_hash(bank, bucket, tag):
    return (bank << 44) | (bucket << 37) | tag


def bank_request(hash_value, value_type=0, lane=0, row=0, value=0):
    return kpd.Request(lane=lane, hash_value=hash_value, value_type=value_type,
                       row=row, value=value, too_deep=False)


def random_lane_tokens(generator, lane, records, keys=(1, 2, 3)):
    words = []
    row = 0
    for _ in range(records):
        depth = 0
        for _ in range(generator.randint(1, 8)):
            choice = generator.random()
            if choice < 0.3 and depth < 3:
                words.append(kpd.key_token(generator.choice(keys)))
                depth += 1
            elif choice < 0.45 and depth > 0:
                words.append(kpd.close_token())
                depth -= 1
            else:
                value = generator.getrandbits(64)
                words.append(kpd.value_token(generator.randrange(8), row, value))
        words.extend([kpd.close_token()] * depth)
        row += 1
    return words


def interleave(generator, lanes):
    positions = [0] * len(lanes)
    order = []
    while any(position < len(words) for position, words in zip(positions, lanes)):
        lane = generator.choice([n for n in range(len(lanes)) if positions[n] < len(lanes[n])])
        order.append((lane, lanes[lane][positions[lane]]))
        positions[lane] += 1
    return order


def trace_text(order, prefix=()):
    lines = list(prefix)
    for item in order:
        if isinstance(item, str):
            lines.append(item)
        else:
            lane, word = item
            lines.append(f"tok {lane} {word:#x}")
    return "\n".join(lines)


def expected_trace(text):
    return "\n".join(kpd.expect(kpd.parse_trace(text)))


def check_text(text):
    return kpd.check(kpd.parse_trace(text))


# fold, worked by hand from the specification's steps

@pytest.mark.parametrize("hash_value, key, folded", [
    (0, 0, 0x0CCCCCCCCCCC),
    (0, 1, 0x0CCCCC3CCC3C),
    (0, 1 << 63, 0x25CCC5CCCCCC),
    (1 << 45, 0, 0x0CCCCC9CCC9C),
    (1 << 37, 0, 0x1CCCCCCC9CCC),
    (0, (1 << 46) | 1, 0x0CCCCCCCCCCC),
])
def test_fold_vectors(hash_value, key, folded):
    assert kpd.fold(hash_value, key) == folded


def test_lane_push_pop_and_seed():
    seed = 0x1234_5678_9AB
    lane = kpd.Lane(2, seed)
    assert lane.process(kpd.key_token(5)) is None
    inner = kpd.fold(seed, 5)
    assert (lane.depth, lane.hash_value) == (1, inner)

    lane.process(kpd.key_token(7))
    request = lane.process(kpd.value_token(3, 9, 0xAB))
    assert request.hash_value == kpd.fold(inner, 7)
    assert (request.lane, request.value_type, request.row, request.value, request.too_deep) == (2, 3, 9, 0xAB, False)

    lane.process(kpd.close_token())
    assert lane.hash_value == inner
    lane.process(kpd.close_token())
    assert (lane.depth, lane.hash_value) == (0, seed)


def test_lane_excess_depth_and_format_errors():
    lane = kpd.Lane(0, 0)
    for _ in range(kpd.STACK_DEPTH):
        lane.process(kpd.key_token(1))
    deepest = lane.hash_value
    lane.process(kpd.key_token(2))
    assert (lane.depth, lane.excess, lane.hash_value) == (32, 1, deepest)

    request = lane.process(kpd.value_token(0, 0, 0))
    assert request.too_deep and request.hash_value == deepest
    lane.process(kpd.close_token())
    assert not lane.process(kpd.value_token(0, 0, 0)).too_deep

    for _ in range(kpd.EXCESS_LIMIT):
        lane.process(kpd.key_token(3))
    assert lane.excess == kpd.EXCESS_LIMIT and lane.format_errors == 0
    lane.process(kpd.key_token(3))
    assert lane.excess == kpd.EXCESS_LIMIT and lane.format_errors == 1

    fresh = kpd.Lane(1, 0)
    fresh.process(kpd.close_token())
    fresh.process(kpd.reserved_token(0x55))
    assert fresh.format_errors == 2 and fresh.at_boundary


def test_result_packing():
    result = kpd.Result(value=0x1122334455667788, row=0xABCDEF, path_id=0x5A5,
                        value_type=6, lane=3, new_path=True)
    word = 0x1F5A5ABCDEF_1122334455667788
    assert result.pack() == word
    assert kpd.Result.unpack(word) == result
    assert result.output_class == 3
    flags = kpd.Result(value=0, row=0, path_id=0, value_type=0, lane=0,
                       conflict=True, table_full=True, too_deep=True)
    assert flags.pack() == 0xE << 104
    with pytest.raises(kpd.ModelError):
        kpd.Result.unpack(1 << 108)


def test_hit_conflict_and_types():
    bank = kpd.Bank(2)
    path = make_hash(2, 5, 0x77)
    first = bank.lookup(bank_request(path, value_type=1))
    assert first.new_path and first.path_id == (2 << 9)
    assert not bank.lookup(bank_request(path, value_type=1)).conflict

    second = bank.lookup(bank_request(path, value_type=4))
    assert second.conflict and not second.new_path and second.path_id == first.path_id
    assert not bank.lookup(bank_request(path, value_type=4)).conflict
    entry = bank.find(5, 0x77)
    assert (entry.types_seen, entry.conflicts) == (0b10010, 1)
    assert (bank.insert_events, bank.conflict_events, bank.full_events) == (1, 1, 0)


def test_table_full_through_stash():
    bank = kpd.Bank(1)
    paths = [make_hash(1, 9, tag) for tag in range(100, 121)]
    results = [bank.lookup(bank_request(path)) for path in paths]

    assert [r.path_id & 0x1FF for r in results[:20]] == list(range(20))
    assert all(r.new_path for r in results[:20])
    assert [entry.tag for entry in bank.ways[9]] == list(range(100, 104))
    assert [entry.tag for entry in bank.stash] == list(range(104, 120))

    full = results[20]
    assert full.table_full and full.path_id == 0 and not full.new_path
    assert bank.lookup(bank_request(paths[20])).table_full

    hit = bank.lookup(bank_request(paths[19], value_type=2))
    assert hit.path_id == (1 << 9) | 19 and hit.conflict
    assert (bank.insert_events, bank.conflict_events, bank.full_events) == (20, 1, 2)

    # another bucket still has free ways while the stash is full
    other = bank.lookup(bank_request(make_hash(1, 10, 5)))
    assert other.new_path and other.path_id == (1 << 9) | 20


def test_stash_same_tag_other_bucket_is_a_miss():
    bank = kpd.Bank(0)
    for tag in range(5):
        bank.lookup(bank_request(make_hash(0, 3, tag)))
    assert bank.stash[0].bucket == 3 and bank.stash[0].tag == 4
    other = bank.lookup(bank_request(make_hash(0, 4, 4)))
    assert other.new_path and bank.ways[4][0].tag == 4


def test_id_space_runs_out_before_the_stash():
    bank = kpd.Bank(3)
    for bucket in range(kpd.BUCKETS):
        for way in range(kpd.WAYS):
            assert bank.lookup(bank_request(make_hash(3, bucket, way))).new_path
    assert bank.next_count == kpd.ID_COUNT
    late = bank.lookup(bank_request(make_hash(3, 0, 99)))
    assert late.table_full and all(slot is None for slot in bank.stash)


def test_too_deep_takes_no_table_action():
    bank = kpd.Bank(0)
    request = kpd.Request(lane=1, hash_value=0, value_type=5, row=1, value=2, too_deep=True)
    result = bank.lookup(request)
    assert result.too_deep and result.path_id == 0 and not result.new_path
    assert bank.next_count == 0 and bank.insert_events == 0


def test_seed_write_alone_changes_nothing_and_clear_loads_it():
    model = kpd.Kpd()
    value = kpd.value_token(0, 0, 1)
    before = model.token(0, value)
    assert before.new_path and before.path_id == kpd.hash_bank(0) << 9

    model.apb_write(kpd.ADDRESS_SEED_LO, 0x0000_1000)
    model.apb_write(kpd.ADDRESS_SEED_HI, 0x2000)
    again = model.token(0, value)
    assert not again.new_path and again.path_id == before.path_id

    model.apb_write(kpd.ADDRESS_CTRL, 1)
    assert not model.clear_busy
    seed = (0x2000 << 32) | 0x1000
    assert model.active_seed == seed
    after = model.token(0, value)
    assert after.new_path and after.path_id == kpd.hash_bank(seed) << 9
    assert model.apb_read(kpd.ADDRESS_INSERT + 4 * kpd.hash_bank(seed)) == (1, False)


def test_clear_waits_for_every_lane_to_reach_depth_zero():
    model = kpd.Kpd()
    model.token(0, kpd.key_token(8))
    model.token(0, kpd.value_token(0, 0, 1))
    model.apb_write(kpd.ADDRESS_SEED_LO, 0x99)
    model.apb_write(kpd.ADDRESS_CTRL, 1)
    model.apb_write(kpd.ADDRESS_SEED_LO, 0x77)
    assert model.clear_busy and model.stopped == [False, True, True, True]

    assert model.token(1, kpd.value_token(2, 0, 2)) is None
    inside = model.token(0, kpd.value_token(0, 0, 3))
    assert not inside.new_path and inside.path_id == kpd.hash_bank(kpd.fold(0, 8)) << 9

    model.token(0, kpd.close_token())
    assert not model.clear_busy and model.active_seed == 0x99
    held = model.outputs[1][-1]
    assert held.lane == 1 and held.new_path and held.path_id == kpd.hash_bank(0x99) << 9


def test_clear_written_during_a_clear_runs_after_it():
    model = kpd.Kpd()
    model.token(0, kpd.key_token(8))
    model.apb_write(kpd.ADDRESS_SEED_LO, 0x11)
    model.apb_write(kpd.ADDRESS_CTRL, 1)
    model.apb_write(kpd.ADDRESS_SEED_LO, 0x22)
    model.apb_write(kpd.ADDRESS_CTRL, 1)
    model.token(0, kpd.close_token())
    assert model.active_seed == 0x22 and not model.clear_busy


def test_register_map():
    model = kpd.Kpd()
    assert model.apb_write(kpd.ADDRESS_STATUS, 1) is True
    assert model.apb_write(0x200, 1) is True
    assert model.apb_read(0x200) == (0, True)
    model.apb_write(kpd.ADDRESS_SEED_HI, 0xFFFF_FFFF)
    assert model.apb_read(kpd.ADDRESS_SEED_HI) == (0x3FFF, False)
    assert model.apb_read(kpd.ADDRESS_CTRL) == (0, False)
    model.token(3, kpd.close_token())
    assert model.apb_read(kpd.ADDRESS_FORMAT + 12) == (1, False)
    with pytest.raises(kpd.ModelError):
        model.apb_read(kpd.ADDRESS_STALL)


# order-free checker

def random_workload(seed, lanes=4, records=6):
    generator = random.Random(seed)
    words = [random_lane_tokens(generator, lane, records) for lane in range(lanes)]
    return generator, words


@pytest.mark.parametrize("seed", range(6))
def test_checker_accepts_every_grant_order(seed):
    generator, words = random_workload(seed)
    for _ in range(3):
        text = expected_trace(trace_text(interleave(generator, words)))
        assert check_text(text) > 0


def swap_lines(text, first, second):
    lines = text.splitlines()
    lines[first], lines[second] = lines[second], lines[first]
    return "\n".join(lines)


def result_lines(text):
    return [(index, line) for index, line in enumerate(text.splitlines()) if line.startswith("col")]


def rewrite_result(text, index, **changes):
    lines = text.splitlines()
    _, output_class, word = lines[index].split()
    result = kpd.Result.unpack(int(word, 16))
    fields = {name: getattr(result, name) for name in result.__dataclass_fields__}
    fields.update(changes)
    lines[index] = f"col {output_class} {kpd.Result(**fields).pack():#x}"
    return "\n".join(lines)


def shared_path_trace():
    order = [(0, kpd.key_token(4)), (1, kpd.key_token(4)),
             (0, kpd.value_token(0, 1, 10)), (1, kpd.value_token(1, 2, 20)),
             (0, kpd.value_token(0, 1, 11)), (1, kpd.value_token(2, 2, 21)),
             (0, kpd.close_token()), (1, kpd.close_token())]
    return expected_trace(trace_text(order))


def test_checker_accepts_results_moved_between_lanes():
    text = shared_path_trace()
    rows = result_lines(text)
    moved = swap_lines(text, rows[0][0], rows[1][0])
    assert check_text(moved) == 4


@pytest.mark.parametrize("mutation", [
    "second_new_path", "other_id", "same_lane_swap", "value_changed", "dropped",
    "full_and_found", "extra_conflict", "bank_bits",
])
def test_checker_rejects(mutation):
    reasons = {
        "second_new_path": "2 results flagged new-path",
        "other_id": "IDs .* for one path",
        "same_lane_swap": "matches no pending value",
        "value_changed": "matches no pending value",
        "dropped": "no result seen",
        "full_and_found": "table-full and looked-up",
        "extra_conflict": "type-conflict",
        "bank_bits": "does not belong to bank",
    }
    text = shared_path_trace()
    rows = result_lines(text)
    first, second, third = rows[0][0], rows[1][0], rows[2][0]
    if mutation == "second_new_path":
        bad = rewrite_result(text, second, new_path=True)
    elif mutation == "other_id":
        bad = rewrite_result(text, third, path_id=kpd.hash_bank(kpd.fold(0, 4)) << 9 | 1)
    elif mutation == "same_lane_swap":
        bad = swap_lines(text, first, third)
    elif mutation == "value_changed":
        bad = rewrite_result(text, third, value=12)
    elif mutation == "dropped":
        lines = text.splitlines()
        del lines[third]
        bad = "\n".join(lines)
    elif mutation == "full_and_found":
        bad = rewrite_result(text, third, table_full=True, path_id=0)
    elif mutation == "extra_conflict":
        bad = rewrite_result(text, third, conflict=True)
    else:
        bad = text
        for index, _ in rows:
            bad = rewrite_result(bad, index, path_id=0)
    with pytest.raises(kpd.CheckFailure, match=reasons[mutation]):
        check_text(bad)


def test_checker_places_a_clear_in_mid_record():
    # lane 0 took four tokens after its key-open, so it was inside the record when the
    # clear was written, and lane 1 stood at depth 0, so lane 1's value follows the sweep
    order = [(0, kpd.key_token(4))]
    order += [(0, kpd.value_token(0, 0, value)) for value in range(1, 5)]
    order += ["write 0x000 0x1",
              (1, kpd.key_token(4)), (1, kpd.value_token(0, 0, 9)), (1, kpd.close_token()),
              (0, kpd.value_token(0, 0, 5)), (0, kpd.close_token())]
    text = expected_trace(trace_text(order))
    flags = [kpd.Result.unpack(int(line.split()[2], 16)).new_path for _, line in result_lines(text)]
    assert flags == [True, False, False, False, False, True]
    assert check_text(text) == 6

    lane_one = [index for index, line in result_lines(text) if line.endswith("9")][0]
    with pytest.raises(kpd.CheckFailure, match="0 results flagged new-path"):
        check_text(rewrite_result(text, lane_one, new_path=False))


def test_checker_counter_reads():
    text = shared_path_trace()
    bank = kpd.hash_bank(kpd.fold(0, 4))
    good = text + f"\nread {kpd.ADDRESS_INSERT + 4 * bank:#x} 1\nread {kpd.ADDRESS_CONFLICT + 4 * bank:#x} 2"
    assert check_text(good) == 4
    with pytest.raises(kpd.CheckFailure, match="expected 1"):
        check_text(text + f"\nread {kpd.ADDRESS_INSERT + 4 * bank:#x} 2")
    early = "\n".join(text.splitlines()[:3] + ["read 0x100 0"] + text.splitlines()[3:])
    with pytest.raises(kpd.ModelError, match="in flight"):
        check_text(early)


def test_checker_table_full_needs_a_full_table():
    lines = []
    for tag in range(4):
        lines.append(f"tok 0 {kpd.key_token(tag):#x}")
        lines.append(f"tok 0 {kpd.value_token(0, tag, tag):#x}")
        lines.append(f"tok 0 {kpd.close_token():#x}")
    text = expected_trace("\n".join(lines))
    rows = result_lines(text)
    bad = rewrite_result(text, rows[-1][0], table_full=True, new_path=False, path_id=0)
    with pytest.raises(kpd.CheckFailure, match="could still take the path"):
        check_text(bad)


def test_trace_parse_errors_are_loud():
    with pytest.raises(kpd.ModelError):
        kpd.parse_trace("tok 0 0x1\nbogus line")
    with pytest.raises(kpd.ModelError):
        kpd.parse_trace("")
    with pytest.raises(kpd.ModelError):
        kpd.parse_trace("tok 5 0x1")
    with pytest.raises(kpd.ModelError):
        kpd.parse_trace("tok 0 0x1\nreset")
    with pytest.raises(kpd.ModelError, match="nothing|no result"):
        check_text(f"tok 0 {kpd.key_token(1):#x}")


def run_cli(*arguments):
    return subprocess.run([sys.executable, str(MODEL_DIR / "kpd_model.py"), *arguments],
                          capture_output=True, text=True, timeout=60)


def test_cli_passes_a_good_trace():
    completed = run_cli("check", str(REPO / "tests/cases/model_two_lanes_good.trace"))
    assert completed.returncode == 0, completed.stderr
    assert completed.stdout.startswith("PASS")


def test_cli_rejects_the_bad_trace():
    completed = run_cli("check", str(REPO / "tests/cases/model_two_lanes_two_ids.trace"))
    assert completed.returncode == 1
    assert "FAIL" in completed.stderr and "IDs" in completed.stderr


def test_cli_fails_on_a_missing_file(tmp_path):
    completed = run_cli("check", str(tmp_path / "none.trace"))
    assert completed.returncode == 2


def test_cli_expect_output_checks(tmp_path):
    source = tmp_path / "order.trace"
    generator, words = random_workload(11, records=3)
    source.write_text(trace_text(interleave(generator, words)))
    completed = run_cli("expect", str(source))
    assert completed.returncode == 0, completed.stderr
    result = tmp_path / "result.trace"
    result.write_text(completed.stdout)
    assert run_cli("check", str(result)).returncode == 0
