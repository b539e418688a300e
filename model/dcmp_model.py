"""Kyllini-DCMP reference model"""

FIELD_BITS = {0: 0, 1: 4, 2: 8, 3: 16, 4: 8, 5: 32}
HEADER_BITS = 192
SECTOR_BITS = 256
WORDS = 64
RAW_COUNT = 7
META_BASE = 0xC000000
SECTOR_MASK = (1 << 28) - 1

OKAY = 0
DECODE = 1
META = 2
UNAVAIL = 3
STATUS_NAMES = {OKAY: "OKAY", DECODE: "DECODE", META: "META", UNAVAIL: "UNAVAIL"}


# Address fields

def split_address(address):
    return {
        "line": (address >> 6) & 0x3,
        "channel": (address >> 8) & 0x3,
        "block": (address >> 10) & ((1 << 29) - 1),
        "entry": (address >> 10) & 0xF,
        "meta_line": (address >> 14) & ((1 << 25) - 1),
    }


def block_address(channel, block):
    return (block << 10) | (channel << 8)


def meta_home(channel):
    return (channel + 1) % 4


def meta_sector(meta_line):
    return (META_BASE + 2 * meta_line) & SECTOR_MASK


# Metadata cache key split

def meta_key(address):
    fields = split_address(address)
    return (fields["meta_line"] << 2) | fields["channel"]


def cache_slot(key):
    bank = key & 1
    cache_set = (key >> 1) & 0x3F
    tag = (key >> 7) & 0xFFFFF
    return bank, cache_set, tag


# Word patterns

def signed_fits(word, bits):
    value = word - (1 << 32) if word & 0x80000000 else word
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def smallest_code(word):
    if word == 0:
        return 0
    if signed_fits(word, 4):
        return 1
    if signed_fits(word, 8):
        return 2
    if word == (word & 0xFF) * 0x01010101:
        return 4
    if signed_fits(word, 16):
        return 3
    return 5


def field_of(word, code):
    if code == 4:
        return word & 0xFF
    return word & ((1 << FIELD_BITS[code]) - 1)


def expand(field, code):
    if code == 0:
        return 0
    if code == 4:
        return field * 0x01010101
    if code == 5:
        return field
    bits = FIELD_BITS[code]
    if field >> (bits - 1):
        return (field - (1 << bits)) & 0xFFFFFFFF
    return field


# Block encoding

def pack_compressed(words, codes):
    """Pack a header and payload for the given codes; returns (bits, length)."""
    bits = 0
    for index, code in enumerate(codes):
        bits |= code << (3 * index)
    position = HEADER_BITS
    for word, code in zip(words, codes):
        width = FIELD_BITS.get(code, 0)
        if width:
            bits |= field_of(word, code) << position
            position += width
    return bits, position


def payload_end(codes):
    return HEADER_BITS + sum(FIELD_BITS.get(code, 0) for code in codes)


def to_sectors(bits, count):
    return [(bits >> (SECTOR_BITS * index)) & ((1 << SECTOR_BITS) - 1) for index in range(count)]


def encode_raw(words):
    bits = 0
    for index, word in enumerate(words):
        bits |= word << (32 * index)
    return to_sectors(bits, 8)


def encode_block(words, codes=None):
    """Encode 64 words; returns (count field, sectors). Blocks over 7 sectors go raw."""
    if codes is None:
        codes = [smallest_code(word) for word in words]
    bits, length = pack_compressed(words, codes)
    sectors_needed = -(-length // SECTOR_BITS)
    if sectors_needed > 7:
        return RAW_COUNT, encode_raw(words)
    return sectors_needed - 1, to_sectors(bits, sectors_needed)


# Block decoding

def decode_block(sectors, count):
    """Decode a block from its sectors; returns (status, 64 words)."""
    bits = 0
    for index, sector in enumerate(sectors[: count + 1]):
        bits |= sector << (SECTOR_BITS * index)

    if count == RAW_COUNT:
        return OKAY, [(bits >> (32 * index)) & 0xFFFFFFFF for index in range(WORDS)]

    codes = [(bits >> (3 * index)) & 0x7 for index in range(WORDS)]
    if any(code > 5 for code in codes):
        return DECODE, [0] * WORDS
    if payload_end(codes) > SECTOR_BITS * (count + 1):
        return DECODE, [0] * WORDS

    words = []
    position = HEADER_BITS
    for code in codes:
        width = FIELD_BITS[code]
        field = (bits >> position) & ((1 << width) - 1) if width else 0
        words.append(expand(field, code))
        position += width
    return OKAY, words


def words_to_bytes(words):
    return b"".join(word.to_bytes(4, "little") for word in words)


# Metadata

def meta_entry(valid, count, base):
    return (int(valid) << 31) | ((count & 0x7) << 28) | (base & SECTOR_MASK)


def parse_entry(entry):
    return (entry >> 31) & 1, (entry >> 28) & 0x7, entry & SECTOR_MASK


def meta_line_sectors(entries):
    bits = 0
    for index, entry in enumerate(entries):
        bits |= entry << (32 * index)
    return to_sectors(bits, 2)


# Channel images

class Memory:
    """Sparse sector images of the four channels; unwritten sectors read as zero."""

    def __init__(self):
        self.sectors = [dict() for _ in range(4)]

    def write(self, channel, sector, data):
        self.sectors[channel][sector & SECTOR_MASK] = data

    def read(self, channel, sector):
        return self.sectors[channel].get(sector & SECTOR_MASK, 0)

    def read_run(self, channel, base, count):
        return [self.read(channel, base + index) for index in range(count + 1)]

    def entry_of(self, address):
        fields = split_address(address)
        home = meta_home(fields["channel"])
        first = meta_sector(fields["meta_line"])
        line = self.read(home, first) | (self.read(home, first + 1) << SECTOR_BITS)
        return (line >> (32 * fields["entry"])) & 0xFFFFFFFF


def expected_block(memory, address):
    """Status and 256 data bytes of the block holding a host address."""
    valid, count, base = parse_entry(memory.entry_of(address))
    if not valid:
        return META, bytes(256)
    channel = split_address(address)["channel"]
    status, words = decode_block(memory.read_run(channel, base, count), count)
    return status, words_to_bytes(words)


def expected_response(memory, address, unavailable=frozenset()):
    """Status and 64-byte line for a request; unavailable holds disabled or resetting channels."""
    channel = split_address(address)["channel"]
    if channel in unavailable or meta_home(channel) in unavailable:
        return UNAVAIL, bytes(64)
    status, data = expected_block(memory, address)
    line = split_address(address)["line"]
    return status, data[64 * line: 64 * line + 64]


# Metadata cache

class MetaCache:
    """Two banks, 64 sets, four ways with tree pseudo-LRU, as seen from the lookup."""

    def __init__(self):
        self.tags = [[[None] * 4 for _ in range(64)] for _ in range(2)]
        self.lru = [[0] * 64 for _ in range(2)]

    def _touch(self, bank, cache_set, way):
        bits = self.lru[bank][cache_set]
        if way < 2:
            bits |= 1
            bits = bits | 2 if way == 0 else bits & ~2
        else:
            bits &= ~1
            bits = bits | 4 if way == 2 else bits & ~4
        self.lru[bank][cache_set] = bits

    def _victim(self, bank, cache_set):
        bits = self.lru[bank][cache_set]
        if bits & 1:
            return 3 if bits & 4 else 2
        return 1 if bits & 2 else 0

    def lookup(self, key):
        bank, cache_set, tag = cache_slot(key)
        ways = self.tags[bank][cache_set]
        if tag in ways:
            self._touch(bank, cache_set, ways.index(tag))
            return True
        return False

    def fill(self, key):
        bank, cache_set, tag = cache_slot(key)
        ways = self.tags[bank][cache_set]
        way = ways.index(None) if None in ways else self._victim(bank, cache_set)
        ways[way] = tag
        self._touch(bank, cache_set, way)
        return way


def metadata_reads(addresses, prefetch=True):
    """Metadata lines read by an unhurried stream, in which every fill completes before the next lookup."""
    cache = MetaCache()
    reads = []
    for address in addresses:
        key = meta_key(address)
        hit = cache.lookup(key)
        if not hit:
            cache.fill(key)
            reads.append(key)
        fields = split_address(address)
        if prefetch and (not hit or (fields["entry"] == 0 and fields["line"] == 0)):
            next_key = key + 4
            bank, cache_set, tag = cache_slot(next_key)
            if tag not in cache.tags[bank][cache_set]:
                cache.fill(next_key)
                reads.append(next_key)
    return reads
