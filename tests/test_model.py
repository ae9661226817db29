import itertools
import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import gen_vectors  # noqa: E402
from daphne_model import (  # noqa: E402
    CLEAN, CORRECTED, COUNTER_CORRECTED, COUNTER_GRANTS, COUNTER_READ, COUNTER_SKIPS, COUNTER_STICKY,
    COUNTER_UNCORRECTABLE, HSIAO_COLUMNS, LINE_ADJUST, LINE_MAX, LINE_READ, LINE_WRITE, MASK32,
    NO_OPERATION, NOTIONAL_SATURATED, PARTIES, RAW_READ, RAW_WRITE, SCREEN, STATUS_CORRECTED,
    STATUS_UNCORRECTABLE, UNCORRECTABLE, CreditBank, Request, encode_half, encode_word, notional,
    pair_location, secded_check, secded_decode, secded_encode,
)


def read_records(name):
    fields = gen_vectors.FORMATS[name]
    text = (CASES / name).read_text()
    assert text.startswith(gen_vectors.GENERATED + "\n")
    records = []
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("//"):
            continue
        values = line.split(" ")
        assert [len(value) for value in values] == [width for _, width in fields], f"{name}:{number}"
        records.append(tuple(int(value, 16) for value in values))
    return records


def bank_with_lines(address, lines):
    bank = CreditBank()
    for line, value in enumerate(lines):
        bank.execute(Request(LINE_WRITE, 0, address, line, value))
    return bank


def screen(bank, address, quantity, rate=MASK32):
    return bank.execute(Request(SCREEN, 0, address, 0, quantity, rate))


def adjust(bank, address, line, delta):
    return bank.execute(Request(LINE_ADJUST, 0, address, line, delta & MASK32))


def read_line(bank, address, line):
    return bank.execute(Request(LINE_READ, 0, address, line))


def counter(bank, index, clear=False):
    return bank.execute(Request(COUNTER_READ, 0, index, 4 if clear else 0)).data


# NOTIONAL
@pytest.mark.parametrize("quantity, rate, expected", [
    (0, 0x8000_0000, 0),
    (5000, 0, 0),
    (1, 1, 1),
    (1000, 0x8000_0000, 500),
    (1001, 0x8000_0000, 501),
    (600, MASK32, 600),
    ((1 << 30) - 4, 1 << 30, LINE_MAX),
    ((1 << 30) - 4, (1 << 30) + 1, 1 << 28),
    (1 << 30, 1 << 30, 1 << 28),
    (1 << 31, 1 << 30, 1 << 28),
    (MASK32, MASK32, 1 << 28),
])
def test_notional(quantity, rate, expected):
    assert notional(quantity, rate) == expected


def test_notional_rejects_wide_operands():
    with pytest.raises(ValueError):
        notional(1 << 32, 1)


# SEC-DED
def test_hsiao_columns():
    assert len(HSIAO_COLUMNS) == 56
    assert HSIAO_COLUMNS[:5] == (0b0000_0111, 0b0000_1011, 0b0000_1101, 0b0000_1110, 0b0001_0011)
    assert all(bin(column).count("1") == 3 for column in HSIAO_COLUMNS)
    assert list(HSIAO_COLUMNS) == sorted(set(HSIAO_COLUMNS))


def test_check_bits_follow_columns():
    for bit, column in enumerate(HSIAO_COLUMNS):
        assert secded_check(1 << bit) == column
    assert secded_check(0) == 0


def test_single_flips_corrected_and_double_flips_detected():
    rng = random.Random(7)
    for _ in range(4):
        data = rng.getrandbits(56)
        half = secded_encode(data)
        assert secded_decode(half) == (data, CLEAN, 0)
        for bit in range(64):
            decoded, outcome, _ = secded_decode(half ^ 1 << bit)
            assert (decoded, outcome) == (data, CORRECTED)
        for first, second in itertools.combinations(range(64), 2):
            stored = half ^ 1 << first ^ 1 << second
            decoded, outcome, _ = secded_decode(stored)
            assert (decoded, outcome) == (stored & ((1 << 56) - 1), UNCORRECTABLE)


def test_entry_layout():
    word = encode_word([1, 2, 3, 4])
    assert word & LINE_MAX == 1
    assert word >> 28 & LINE_MAX == 2
    assert word >> 56 & 0xFF == secded_check(1 | 2 << 28)
    assert word >> 64 & LINE_MAX == 3
    assert word >> 92 & LINE_MAX == 4
    assert word >> 120 == secded_check(3 | 4 << 28)


# PAIR MAPPING
@pytest.mark.parametrize("maker, taker, location", [
    (0, 1, (0, 1, 0, 0, 0, 0, 0)),
    (1, 0, (0, 1, 0, 0, 0, 0, 0)),
    (0, 64, (0, 64, 63, 7, 7, 3, 1)),
    (64, 0, (0, 64, 63, 7, 7, 3, 1)),
    (127, 0, (127, 1, 8128, 0, 1016, 0, 254)),
    (0, 127, (127, 1, 8128, 0, 1016, 0, 254)),
    (5, 68, (5, 63, 382, 6, 47, 3, 11)),
    (5, 70, (70, 63, 4542, 6, 567, 3, 141)),
])
def test_pair_location(maker, taker, location):
    assert tuple(pair_location(maker, taker)) == location


def test_pair_mapping_covers_matrix():
    entries = {}
    for maker, taker in itertools.permutations(range(PARTIES), 2):
        location = pair_location(maker, taker)
        assert location == pair_location(taker, maker)
        entries.setdefault(location.entry, set()).add(frozenset((maker, taker)))
    assert len(entries) == 8128
    assert all(len(pairs) == 1 for pairs in entries.values())
    assert set(range(8192)) - set(entries) == {row * 64 + 63 for row in range(64, 128)}
    for party in range(PARTIES):
        banks = {pair_location(party, other).bank for other in range(PARTIES) if other != party}
        assert banks == set(range(8))
    with pytest.raises(ValueError):
        pair_location(9, 9)


# SCREENS
def test_second_grant_of_600_against_1000_skips():
    bank = bank_with_lines(5, [1000] * 4)
    assert screen(bank, 5, 600).grant
    assert not screen(bank, 5, 600).grant
    assert bank.lines(5) == [400] * 4
    assert (counter(bank, COUNTER_GRANTS), counter(bank, COUNTER_SKIPS)) == (1, 1)


def test_saturated_notional_never_covered():
    bank = bank_with_lines(9, [LINE_MAX] * 4)
    response = screen(bank, 9, 1 << 31, 1 << 30)
    assert (response.grant, response.data) == (False, NOTIONAL_SATURATED)
    assert bank.lines(9) == [LINE_MAX] * 4
    assert screen(bank, 9, (1 << 30) - 4, 1 << 30).grant
    assert bank.lines(9) == [0] * 4


def test_rate_zero_skips():
    bank = bank_with_lines(3, [1000] * 4)
    response = screen(bank, 3, 0, 0)
    assert (response.grant, response.data) == (False, 0)
    assert counter(bank, COUNTER_SKIPS) == 1


def test_one_short_line_skips_and_changes_nothing():
    bank = bank_with_lines(3, [1000, 1000, 999, 1000])
    assert not screen(bank, 3, 1000).grant
    assert bank.lines(3) == [1000, 1000, 999, 1000]
    assert screen(bank, 3, 999).grant
    assert bank.lines(3) == [1, 1, 0, 1]


# LINE OPERATIONS
def test_adjust_keeps_grants_in_flight():
    bank = bank_with_lines(2, [1000] * 4)
    assert read_line(bank, 2, 0).data == 1000
    assert screen(bank, 2, 300).grant
    assert adjust(bank, 2, 0, 500).data == 1200


def test_adjust_clamp_returns_unapplied():
    bank = bank_with_lines(4, [100] * 4)
    assert screen(bank, 4, 80).grant
    response = adjust(bank, 4, 0, -50)
    assert response.data & LINE_MAX == 0
    assert response.data >> 28 & 3 == 1
    assert response.data >> 32 == 30
    assert adjust(bank, 4, 0, 50 - 30).data == 20

    response = adjust(bank, 4, 1, LINE_MAX)
    assert response.data & LINE_MAX == LINE_MAX
    assert response.data >> 28 & 3 == 2
    assert response.data >> 32 == 20


def test_line_write_stores_at_most_line_max():
    bank = CreditBank()
    assert bank.execute(Request(LINE_WRITE, 0, 7, 2, 1 << 28)).data == LINE_MAX
    assert bank.execute(Request(LINE_WRITE, 0, 7, 1, MASK32)).data == LINE_MAX
    assert bank.lines(7) == [0, LINE_MAX, LINE_MAX, 0]


# ECC IN THE BANK
def raw_write(bank, address, half, bits):
    bank.execute(Request(RAW_WRITE, 0, address, half, bits & MASK32, bits >> 32))


def raw_read(bank, address, half):
    return bank.execute(Request(RAW_READ, 0, address, half)).data


def test_corrected_word_written_back():
    bank = bank_with_lines(6, [500] * 4)
    raw_write(bank, 6, 1, encode_half(500, 500) ^ 1 << 17)
    response = screen(bank, 6, 100)
    assert (response.grant, response.status) == (True, STATUS_CORRECTED)
    assert raw_read(bank, 6, 1) == encode_half(400, 400)
    assert screen(bank, 6, 100).status == 0
    assert counter(bank, COUNTER_CORRECTED) == 1


def test_uncorrectable_screen_and_sticky_address():
    bank = bank_with_lines(10, [500] * 4)
    raw_write(bank, 10, 0, encode_half(500, 500) ^ 0b11)
    raw_write(bank, 11, 1, encode_half(9, 9) ^ 0b101 << 56)
    response = screen(bank, 10, 100)
    assert (response.grant, response.status) == (False, STATUS_UNCORRECTABLE)
    assert screen(bank, 11, 1).status == STATUS_UNCORRECTABLE
    assert counter(bank, COUNTER_UNCORRECTABLE) == 2
    assert counter(bank, COUNTER_STICKY) == 1 << 31 | 10
    assert counter(bank, COUNTER_STICKY, clear=True) == 1 << 31 | 10
    assert counter(bank, COUNTER_STICKY) == 0
    screen(bank, 11, 1)
    assert counter(bank, COUNTER_STICKY) == 1 << 31 | 11


def test_counter_clear_needs_sticky_index():
    bank = CreditBank()
    assert counter(bank, COUNTER_STICKY) == 0
    raw_write(bank, 1, 0, 0b11)
    screen(bank, 1, 0)
    for index in 0, 1, 2, 3, 5, 6, 7:
        counter(bank, index, clear=True)
    assert counter(bank, COUNTER_STICKY) == 1 << 31 | 1
    assert [counter(bank, index) for index in (5, 6, 7)] == [0, 0, 0]
    bank.execute(Request(COUNTER_READ, 0, COUNTER_STICKY, 3))
    assert counter(bank, COUNTER_STICKY) == 1 << 31 | 1


def test_line_operations_on_broken_half():
    bank = bank_with_lines(12, [10, 20, 30, 40])
    broken = encode_half(30, 40) ^ 1 << 29 ^ 1 << 30
    raw_write(bank, 12, 1, broken)

    response = read_line(bank, 12, 3)
    assert (response.status, response.data) == (STATUS_UNCORRECTABLE, 40 ^ 0b110)
    response = adjust(bank, 12, 2, 5)
    assert (response.status, response.data) == (STATUS_UNCORRECTABLE, 30)
    assert raw_read(bank, 12, 1) == broken

    response = read_line(bank, 12, 0)
    assert (response.status, response.data) == (STATUS_UNCORRECTABLE, 10)
    response = adjust(bank, 12, 0, 5)
    assert (response.status, response.data) == (STATUS_UNCORRECTABLE, 10)
    assert screen(bank, 12, 1).status == STATUS_UNCORRECTABLE
    assert bank.words[12] == encode_half(10, 20) | broken << 64

    response = bank.execute(Request(LINE_WRITE, 0, 12, 2, 77))
    assert (response.status, response.data) == (STATUS_UNCORRECTABLE, 77)
    assert bank.words[12] == encode_word([10, 20, 77, 0])
    assert counter(bank, COUNTER_UNCORRECTABLE) == 6
    assert counter(bank, COUNTER_STICKY) == 1 << 31 | 12


def test_line_write_clears_broken_other_half():
    bank = bank_with_lines(13, [10, 20, 30, 40])
    raw_write(bank, 13, 0, encode_half(10, 20) ^ 1 << 2 ^ 1 << 60)
    response = bank.execute(Request(LINE_WRITE, 0, 13, 3, 99))
    assert (response.status, response.data) == (STATUS_UNCORRECTABLE, 99)
    assert bank.words[13] == encode_word([0, 0, 30, 99])


def test_line_write_clears_both_broken_halves():
    bank = bank_with_lines(14, [10, 20, 30, 40])
    raw_write(bank, 14, 0, encode_half(10, 20) ^ 0b11)
    raw_write(bank, 14, 1, encode_half(30, 40) ^ 0b11 << 56)
    assert bank.execute(Request(LINE_WRITE, 0, 14, 1, 55)).status == STATUS_UNCORRECTABLE
    assert bank.words[14] == encode_word([0, 55, 0, 0])


def test_corrected_half_beside_broken_half():
    bank = bank_with_lines(15, [600, 700, 800, 900])
    corrected = encode_half(600, 700) ^ 1 << 40
    broken = encode_half(800, 900) ^ 1 << 1 ^ 1 << 61
    raw_write(bank, 15, 0, corrected)
    raw_write(bank, 15, 1, broken)

    # Bit 0 is cleared and the corrected half stays in the SRAM as it was.
    response = screen(bank, 15, 100)
    assert (response.grant, response.status) == (False, STATUS_UNCORRECTABLE)
    response = read_line(bank, 15, 1)
    assert (response.status, response.data) == (STATUS_UNCORRECTABLE, 700)
    response = adjust(bank, 15, 1, 5)
    assert (response.status, response.data) == (STATUS_UNCORRECTABLE, 700)
    assert raw_read(bank, 15, 0) == corrected
    assert raw_read(bank, 15, 1) == broken

    response = bank.execute(Request(LINE_WRITE, 0, 15, 0, 650))
    assert response.status == STATUS_UNCORRECTABLE
    assert bank.words[15] == encode_word([650, 700, 0, 0])
    assert counter(bank, COUNTER_CORRECTED) == 0
    assert counter(bank, COUNTER_UNCORRECTABLE) == 4
    assert (counter(bank, COUNTER_GRANTS), counter(bank, COUNTER_SKIPS)) == (0, 1)


def test_line_operations_count_errors():
    bank = bank_with_lines(20, [5, 6, 7, 8])
    raw_write(bank, 20, 1, encode_half(7, 8) ^ 1 << 3)
    assert read_line(bank, 20, 0).status == STATUS_CORRECTED
    assert read_line(bank, 20, 0).status == 0
    raw_write(bank, 20, 0, encode_half(5, 6) ^ 0b110)
    assert adjust(bank, 20, 3, 1).status == STATUS_UNCORRECTABLE
    assert counter(bank, COUNTER_CORRECTED) == 1
    assert counter(bank, COUNTER_UNCORRECTABLE) == 1
    assert counter(bank, COUNTER_STICKY) == 1 << 31 | 20
    assert (counter(bank, COUNTER_GRANTS), counter(bank, COUNTER_SKIPS)) == (0, 0)


def test_raw_and_unused_requests_report_nothing():
    bank = bank_with_lines(21, [1, 2, 3, 4])
    broken = encode_half(1, 2) ^ 0b11
    response = bank.execute(Request(RAW_WRITE, 0, 21, 0, broken & MASK32, broken >> 32))
    assert (response.grant, response.status, response.data) == (False, 0, 0)
    assert bank.execute(Request(RAW_READ, 0, 21, 0)).status == 0

    word = bank.words[21]
    response = bank.execute(Request(NO_OPERATION, 9, 21, 7, MASK32, MASK32))
    assert response == (9, False, 0, 0)
    assert bank.words[21] == word
    assert [counter(bank, index) for index in range(8)] == [0] * 8


# COMMITTED VECTORS
def test_notional_vectors():
    for quantity, rate, expected in read_records("notional.hex"):
        assert notional(quantity, rate) == expected


def test_secded_vectors():
    for data, check in read_records("secded_encode.hex"):
        assert secded_check(data) == check
    for stored, data, syndrome, outcome in read_records("secded_decode.hex"):
        assert secded_decode(stored) == (data, outcome, syndrome)


def test_pair_vectors():
    for maker, taker, *location in read_records("pair_map.hex"):
        assert tuple(pair_location(maker, taker)) == tuple(location)


def test_bank_vectors():
    bank = CreditBank()
    for kind, tag, address, select, quantity, rate, grant, status, data in read_records("bank_ops.hex"):
        response = bank.execute(Request(kind, tag, address, select, quantity, rate))
        assert (response.tag, int(response.grant), response.status, response.data) == (tag, grant, status, data)


def test_bank_vectors_write_entries_before_use():
    written = set()
    for kind, _, address, select, *_ in read_records("bank_ops.hex"):
        if kind == RAW_WRITE:
            written.add((address, select & 1))
        elif kind != COUNTER_READ:
            assert {(address, 0), (address, 1)} <= written


@pytest.fixture(scope="module")
def fresh_cases(tmp_path_factory):
    directory = tmp_path_factory.mktemp("cases")
    gen_vectors.generate(directory)
    return directory


@pytest.mark.parametrize("name", sorted(gen_vectors.FORMATS))
def test_vectors_match_generator(name, fresh_cases):
    assert (CASES / name).read_text() == (fresh_cases / name).read_text()


def test_vector_files_are_small():
    for name in gen_vectors.FORMATS:
        assert (CASES / name).stat().st_size < 100_000
