from collections import namedtuple

# SIZES
PARTIES = 128
BANK_ENTRIES = 1024
LINE_BITS = 28
LINE_MAX = (1 << LINE_BITS) - 1
NOTIONAL_SATURATED = 1 << LINE_BITS
DATA_BITS = 56
CHECK_BITS = 8
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
DATA_MASK = (1 << DATA_BITS) - 1

# REQUEST KINDS
SCREEN = 0
LINE_WRITE = 1
LINE_ADJUST = 2
LINE_READ = 3
COUNTER_READ = 4
RAW_WRITE = 5
RAW_READ = 6
NO_OPERATION = 7

# RESPONSE STATUS BITS
STATUS_CORRECTED = 1
STATUS_UNCORRECTABLE = 2

# DECODE OUTCOMES
CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2

# COUNTER INDEX
COUNTER_GRANTS = 0
COUNTER_SKIPS = 1
COUNTER_CORRECTED = 2
COUNTER_UNCORRECTABLE = 3
COUNTER_STICKY = 4


def _check_range(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{name} {value:#x} does not fit in {bits} bits")


def to_signed32(value):
    return value - (1 << 32) if value & (1 << 31) else value


# NOTIONAL
def notional(quantity, rate):
    _check_range(quantity, 32, "quantity")
    _check_range(rate, 32, "rate")
    value = (quantity * rate + MASK32) >> 32
    return min(value, NOTIONAL_SATURATED)


# SEC-DED (64,56)
HSIAO_COLUMNS = tuple(value for value in range(1 << CHECK_BITS) if bin(value).count("1") == 3)
COLUMN_TO_BIT = {column: bit for bit, column in enumerate(HSIAO_COLUMNS)}


def secded_check(data):
    _check_range(data, DATA_BITS, "data")
    check = 0
    for bit, column in enumerate(HSIAO_COLUMNS):
        if data >> bit & 1:
            check ^= column
    return check


def secded_encode(data):
    return data | secded_check(data) << DATA_BITS


def secded_decode(half):
    """Return (data, outcome, syndrome); an uncorrectable half keeps its stored data bits."""
    _check_range(half, 64, "half")
    data = half & DATA_MASK
    syndrome = (half >> DATA_BITS) ^ secded_check(data)
    if syndrome == 0:
        return data, CLEAN, syndrome
    if bin(syndrome).count("1") == 1:
        return data, CORRECTED, syndrome
    if syndrome in COLUMN_TO_BIT:
        return data ^ (1 << COLUMN_TO_BIT[syndrome]), CORRECTED, syndrome
    return data, UNCORRECTABLE, syndrome


# ENTRY LAYOUT
def encode_half(first, second):
    _check_range(first, LINE_BITS, "line")
    _check_range(second, LINE_BITS, "line")
    return secded_encode(first | second << LINE_BITS)


def encode_word(lines):
    return encode_half(lines[0], lines[1]) | encode_half(lines[2], lines[3]) << 64


def word_half(word, half):
    return word >> (64 * half) & MASK64


# Status covers the whole word. Bit 0 is dropped when a half is uncorrectable, so bit 0 alone
# also marks a word that may be written back.
def word_status(outcomes):
    if UNCORRECTABLE in outcomes:
        return STATUS_UNCORRECTABLE
    if CORRECTED in outcomes:
        return STATUS_CORRECTED
    return 0


# PAIR MAPPING
PairLocation = namedtuple("PairLocation", "row column entry bank address sram word")


def pair_location(maker, taker):
    _check_range(maker, 7, "maker")
    _check_range(taker, 7, "taker")
    if maker == taker:
        raise ValueError("maker equals taker, such a screen never reaches a bank")

    distance = (taker - maker) % PARTIES
    if distance < 64:
        row, column = maker, distance
    elif distance > 64:
        row, column = taker, PARTIES - distance
    else:
        row, column = min(maker, taker), 64

    entry = row * 64 + column - 1
    address = entry >> 3
    return PairLocation(row, column, entry, entry & 7, address, address & 3, address >> 2)


# GRANT RULE
def screen_grants(lines, quantity, rate):
    return rate != 0 and all(line >= notional(quantity, rate) for line in lines)


# BANK
Request = namedtuple("Request", "kind tag address select quantity rate", defaults=(0, 0, 0, 0, 0))
Response = namedtuple("Response", "tag grant status data")


class CreditBank:
    def __init__(self):
        self.words = [0] * BANK_ENTRIES  # all-zero is a clean word with four empty lines
        self.grants = 0
        self.skips = 0
        self.corrected = 0
        self.uncorrectable = 0
        self.sticky_valid = False
        self.sticky_address = 0

    def lines(self, address):
        return self._load(address)[0]

    def execute(self, request):
        _check_range(request.kind, 3, "kind")
        _check_range(request.tag, 5, "tag")
        _check_range(request.address, 10, "address")
        _check_range(request.select, 3, "select")
        _check_range(request.quantity, 32, "quantity")
        _check_range(request.rate, 32, "rate")

        handlers = {
            SCREEN: self._screen,
            LINE_WRITE: self._line_write,
            LINE_ADJUST: self._line_adjust,
            LINE_READ: self._line_read,
            COUNTER_READ: self._counter_read,
            RAW_WRITE: self._raw_write,
            RAW_READ: self._raw_read,
            NO_OPERATION: self._no_operation,
        }
        grant, status, data = handlers[request.kind](request)
        return Response(request.tag, grant, status, data)

    # WORD ACCESS
    def _load(self, address):
        lines = []
        outcomes = []
        for half in 0, 1:
            data, outcome, _ = secded_decode(word_half(self.words[address], half))
            lines += [data & LINE_MAX, data >> LINE_BITS]
            outcomes.append(outcome)
        return lines, outcomes

    def _store(self, address, lines):
        self.words[address] = encode_word(lines)

    def _record_errors(self, address, status):
        if status & STATUS_CORRECTED:
            self.corrected = (self.corrected + 1) & MASK32
        if status & STATUS_UNCORRECTABLE:
            self.uncorrectable = (self.uncorrectable + 1) & MASK32
            if not self.sticky_valid:
                self.sticky_valid = True
                self.sticky_address = address

    # ENTRY OPERATIONS
    def _screen(self, request):
        amount = notional(request.quantity, request.rate)
        lines, outcomes = self._load(request.address)
        status = word_status(outcomes)

        grant = not status & STATUS_UNCORRECTABLE and screen_grants(lines, request.quantity, request.rate)
        if grant:
            lines = [line - amount for line in lines]
            self.grants = (self.grants + 1) & MASK32
        else:
            self.skips = (self.skips + 1) & MASK32

        if grant or status & STATUS_CORRECTED:
            self._store(request.address, lines)
        self._record_errors(request.address, status)
        return grant, status, amount

    def _line_write(self, request):
        line = request.select & 3
        value = min(request.quantity, LINE_MAX)
        lines, outcomes = self._load(request.address)
        status = word_status(outcomes)

        # Every line of an undecodable half is set to 0, in either half, because the whole
        # word is re-encoded clean and lost bits must not pass for credit.
        for index in range(4):
            if outcomes[index >> 1] == UNCORRECTABLE:
                lines[index] = 0

        lines[line] = value
        self._store(request.address, lines)
        self._record_errors(request.address, status)
        return False, status, value

    def _line_adjust(self, request):
        line = request.select & 3
        lines, outcomes = self._load(request.address)
        status = word_status(outcomes)

        if status & STATUS_UNCORRECTABLE:
            self._record_errors(request.address, status)
            return False, status, lines[line]

        total = lines[line] + to_signed32(request.quantity)
        clamped_low = total < 0
        clamped_high = total > LINE_MAX
        value = min(max(total, 0), LINE_MAX)
        unapplied = abs(total - value)

        lines[line] = value
        self._store(request.address, lines)
        self._record_errors(request.address, status)
        data = value | clamped_low << 28 | clamped_high << 29 | unapplied << 32
        return False, status, data

    def _line_read(self, request):
        line = request.select & 3
        lines, outcomes = self._load(request.address)
        status = word_status(outcomes)

        if status & STATUS_CORRECTED:
            self._store(request.address, lines)
        self._record_errors(request.address, status)
        return False, status, lines[line]

    # COUNTERS
    def _counter_read(self, request):
        counters = {
            COUNTER_GRANTS: self.grants,
            COUNTER_SKIPS: self.skips,
            COUNTER_CORRECTED: self.corrected,
            COUNTER_UNCORRECTABLE: self.uncorrectable,
            COUNTER_STICKY: self.sticky_valid << 31 | self.sticky_address,
        }
        index = request.address & 7
        value = counters.get(index, 0)
        if index == COUNTER_STICKY and request.select & 4:
            self.sticky_valid = False
            self.sticky_address = 0
        return False, 0, value

    # RAW ACCESS
    def _raw_write(self, request):
        half = request.select & 1
        bits = request.rate << 32 | request.quantity
        keep = self.words[request.address] & ~(MASK64 << (64 * half))
        self.words[request.address] = keep | bits << (64 * half)
        return False, 0, 0

    def _raw_read(self, request):
        return False, 0, word_half(self.words[request.address], request.select & 1)

    # UNUSED KIND
    def _no_operation(self, request):
        return False, 0, 0
