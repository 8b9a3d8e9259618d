import operator
from dataclasses import dataclass
from functools import lru_cache
from typing import NamedTuple

# SIZES
BLOCKS = 256
TERMS = 8
TOP_K = 32
ELEMENTS = 256
QUERY_BEATS = 19
POSTINGS_PER_BLOCK = 4
DOC_BITS = 22
WORD_MASK = (1 << 24) - 1
SCORE_MIN = -(1 << 23)
SCORE_MAX = (1 << 23) - 1
FRACTION_BITS = 14

# PACKET TYPES
PACKET_QUERY = 1
PACKET_INDEX = 2
PACKET_CONFIG = 3

# RESULT KINDS
KIND_ENTRY = 0
KIND_TRAILER = 1
KIND_STATUS = 2

ALL_CARE = (1 << 64) - 1
TRAILER_READ_ERROR = 1 << 8
TRAILER_BOUND_EXCEEDED = 1 << 9

# RESERVED FIELDS
QUERY_HEADER_RESERVED = ((1 << 24) - 1) << 104
DESCRIPTOR_RESERVED = 0xFF << 24
INDEX_HEADER_RESERVED = ((1 << 104) - 1) << 24
BLOCK_RESERVED = ((1 << 6) - 1) << 122
CONFIG_RESERVED = (((1 << 28) - 1) << 4) | (0xFF << 32) | (((1 << 64) - 1) << 64)


class ModelError(Exception):
    pass


# FIELD HELPERS

def bits_of(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def put(value, low, width, signed=False):
    if signed:
        if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
            raise ModelError(f"{value} does not fit a signed {width}-bit field")
    elif not 0 <= value < (1 << width):
        raise ModelError(f"{value} does not fit an unsigned {width}-bit field")
    return (value & ((1 << width) - 1)) << low


# FUSION ARITHMETIC

def rnd(product):
    magnitude = (abs(product) + (1 << (FRACTION_BITS - 1))) >> FRACTION_BITS
    return magnitude if product >= 0 else -magnitude


def sat(value):
    return min(max(value, SCORE_MIN), SCORE_MAX)


class Coefficients(NamedTuple):
    a0: int
    a1: int
    a2: int
    b: int


class Fusion(NamedTuple):
    m1: int
    h1: int
    m0: int
    c: int
    l: int
    s: int
    clamped: tuple          # per step: +1 clamped from above, -1 from below, 0 in range


def fuse(x, lex, coefficients):
    clamped = []

    def step(value):
        result = sat(value)
        clamped.append((value > result) - (value < result))
        return result

    m1 = step(rnd(coefficients.a2 * x))
    h1 = step(m1 + coefficients.a1)
    m0 = step(rnd(h1 * x))
    c = step(m0 + coefficients.a0)
    l = step(rnd(coefficients.b * lex))
    s = step(c + l)
    return Fusion(m1, h1, m0, c, l, s, tuple(clamped))


def lexical_term(b, lex):
    return sat(rnd(b * lex))


def fused_bound(dense_bound, b, lex_bound):
    if b < 0:
        return dense_bound
    return sat(dense_bound + lexical_term(b, lex_bound))


# EMBEDDING MEMORY

@lru_cache(maxsize=None)
def embedding(word):
    elements = []
    for element in range(ELEMENTS):
        x = (word * 0x9E3779B1 + element * 0x85EBCA77 + 0x5BD1E995) & 0xFFFFFFFF
        x ^= x >> 15
        x = (x * 0x2C1B3C6D) & 0xFFFFFFFF
        x ^= x >> 12
        elements.append(to_signed(x, 8))
    return tuple(elements)


def document_word(base, doc):
    return (base + doc) & WORD_MASK


def dot_product(query_embedding, word):
    return sum(map(operator.mul, query_embedding, embedding(word)))


# PACKET ENCODERS

class Beat(NamedTuple):
    data: int
    last: bool


class Term(NamedTuple):
    first: int
    count: int
    weight: int
    reserved: int = 0


class Block(NamedTuple):
    postings: tuple         # (document ID, impact), 1 to 4 of them
    spare: tuple = ()       # raw 30-bit contents of the unused posting slots
    reserved: int = 0


def term_descriptor(term):
    return (put(term.first, 0, 8) | put(term.count, 8, 8) | put(term.weight, 16, 8)
            | put(term.reserved, 24, 8))


def query_packet(query_id, terms, dense_bound, coefficients, query_embedding,
                 term_count=None, junk=0):
    if term_count is None:
        term_count = len(terms)
    if len(terms) > TERMS or len(query_embedding) != ELEMENTS:
        raise ModelError("a query carries 8 descriptors and 256 elements")
    header = (put(PACKET_QUERY, 0, 4) | put(term_count, 4, 4) | put(query_id, 8, 8)
              | put(dense_bound, 16, 24, signed=True)
              | put(coefficients.a0, 40, 16, signed=True)
              | put(coefficients.a1, 56, 16, signed=True)
              | put(coefficients.a2, 72, 16, signed=True)
              | put(coefficients.b, 88, 16, signed=True)
              | (junk & QUERY_HEADER_RESERVED))
    descriptors = [term_descriptor(term) for term in terms]
    descriptors += [0] * (TERMS - len(descriptors))
    beats = [header]
    for group in range(2):
        beats.append(sum(descriptors[4 * group + t] << (32 * t) for t in range(4)))
    for row in range(16):
        beats.append(sum(put(query_embedding[16 * row + e], 8 * e, 8, signed=True)
                         for e in range(16)))
    return [Beat(data, index == QUERY_BEATS - 1) for index, data in enumerate(beats)]


def block_beat(block):
    count = len(block.postings)
    if not 1 <= count <= POSTINGS_PER_BLOCK:
        raise ModelError("a block holds 1 to 4 postings")
    data = put(count - 1, 120, 2) | (block.reserved & BLOCK_RESERVED)
    for slot, (doc, impact) in enumerate(block.postings):
        data |= put(doc, 30 * slot, DOC_BITS) | put(impact, 30 * slot + 22, 8)
    for slot, raw in enumerate(block.spare[:POSTINGS_PER_BLOCK - count], start=count):
        data |= put(raw, 30 * slot, 30)
    return data


def index_packet(first, blocks, junk=0):
    if not 1 <= len(blocks) <= BLOCKS:
        raise ModelError("an index load carries 1 to 256 blocks")
    header = (put(PACKET_INDEX, 0, 4) | put(first, 8, 8) | put(len(blocks) - 1, 16, 8)
              | (junk & INDEX_HEADER_RESERVED))
    beats = [header] + [block_beat(block) for block in blocks]
    return [Beat(data, index == len(beats) - 1) for index, data in enumerate(beats)]


def config_packet(base_address, junk=0):
    data = put(PACKET_CONFIG, 0, 4) | put(base_address, 32, 32) | (junk & CONFIG_RESERVED)
    return [Beat(data, True)]


# MALFORMED PACKETS

def index_header_packet(first, count_field, blocks, junk=0):
    """Index load whose header count field is given as is, for field errors."""
    header = (put(PACKET_INDEX, 0, 4) | put(first, 8, 8) | put(count_field, 16, 8)
              | (junk & INDEX_HEADER_RESERVED))
    beats = [header] + [block_beat(block) for block in blocks]
    return [Beat(data, index == len(beats) - 1) for index, data in enumerate(beats)]


def unknown_packet(type_field, header_byte, body=(), junk=0):
    if type_field in (PACKET_QUERY, PACKET_INDEX, PACKET_CONFIG):
        raise ModelError("type is a known one")
    header = (junk & ~0xFFFF & ((1 << 128) - 1)) | put(header_byte, 8, 8) | put(type_field, 0, 4)
    beats = [header] + list(body)
    return [Beat(data, index == len(beats) - 1) for index, data in enumerate(beats)]


def cut_early(packet, length):
    if not 1 <= length < len(packet):
        raise ModelError("an early tlast needs a shorter packet")
    return packet[:length - 1] + [Beat(packet[length - 1].data, True)]


def without_last(packet, tail):
    if not tail or not tail[-1].last:
        raise ModelError("the tail must end with tlast")
    return packet[:-1] + [Beat(packet[-1].data, False)] + list(tail)


# RESULT BEATS

class Expected(NamedTuple):
    value: int
    care: int
    last: bool


def entry_beat(doc, score, query_id, rank):
    value = (put(doc, 0, DOC_BITS) | put(score, 24, 24, signed=True) | put(query_id, 48, 8)
             | put(rank, 56, 6) | put(KIND_ENTRY, 62, 2))
    return Expected(value, ALL_CARE, False)


def trailer_beat(count, read_error, bound_exceeded, query_id):
    value = put(count, 0, 6) | put(query_id, 48, 8) | put(KIND_TRAILER, 62, 2)
    care = ALL_CARE
    for flag, bit in ((read_error, TRAILER_READ_ERROR), (bound_exceeded, TRAILER_BOUND_EXCEEDED)):
        if flag is None:
            care &= ~bit
        elif flag:
            value |= bit
    return Expected(value, care, True)


def status_beat(type_field, header_byte, length_error, unknown_type, field_error):
    value = (put(type_field, 0, 4) | put(int(length_error), 8, 1) | put(int(unknown_type), 9, 1)
             | put(int(field_error), 10, 1) | put(header_byte, 48, 8) | put(KIND_STATUS, 62, 2))
    return Expected(value, ALL_CARE, True)


# QUERY SCORING

@dataclass
class Query:
    query_id: int
    terms: list             # the descriptors below the term count
    dense_bound: int
    coefficients: Coefficients
    embedding: tuple
    base: int | None        # None when a malformed configuration left it unknown
    lists: list | None      # postings of each term, None when a block is unknown


@dataclass
class Document:
    doc: int
    lex: int
    word: int
    x: int
    fusion: Fusion
    failed: bool


@dataclass
class Result:
    query: Query
    documents: list         # the union, by increasing document ID
    ranked: list            # top 32 without failed documents
    read_error: bool | None
    bound_exceeded: bool | None
    beats: list


def rank_key(document):
    return (-document.fusion.s, document.doc)


def score(query, error_words=frozenset()):
    if query.lists is None:
        raise ModelError(f"query {query.query_id} reads a block whose content is unknown")
    if query.base is None:
        raise ModelError(f"query {query.query_id} has an unknown embedding base")

    # Lexical scores of the union
    lex = {}
    for term, postings in zip(query.terms, query.lists):
        documents = [doc for doc, _ in postings]
        if any(later <= earlier for earlier, later in zip(documents, documents[1:])):
            raise ModelError(f"query {query.query_id} has a list without increasing IDs")
        for doc, impact in postings:
            lex[doc] = lex.get(doc, 0) + term.weight * impact

    # Dense and fused scores
    documents = []
    for doc in sorted(lex):
        word = document_word(query.base, doc)
        x = dot_product(query.embedding, word)
        documents.append(Document(doc, lex[doc], word, x,
                                  fuse(x, lex[doc], query.coefficients), word in error_words))
    return documents


def evaluate(query, error_words=frozenset()):
    documents = score(query, error_words)
    ranked = sorted((d for d in documents if not d.failed), key=rank_key)[:TOP_K]

    # Read-error bit
    if not any(d.failed for d in documents):
        read_error = False
    elif any(d.failed for d in sorted(documents, key=rank_key)[:TOP_K]):
        read_error = True
    else:
        read_error = None

    # Bound-exceeded bit
    bound = query.dense_bound
    if len(documents) < TOP_K:
        if any(d.fusion.c > bound for d in documents if not d.failed):
            bound_exceeded = True
        elif any(d.fusion.c > bound for d in documents):
            bound_exceeded = None
        else:
            bound_exceeded = False
    elif any(d.fusion.c > bound for d in documents):
        raise ModelError(f"query {query.query_id} has 32 or more documents and a dense score "
                         "above its bound, so its pruned result is not defined")
    else:
        bound_exceeded = False

    beats = [entry_beat(d.doc, d.fusion.s, query.query_id, rank) for rank, d in enumerate(ranked)]
    beats.append(trailer_beat(len(ranked), read_error, bound_exceeded, query.query_id))
    return Result(query, documents, ranked, read_error, bound_exceeded, beats)


# SLICE STATE

class Slice:
    def __init__(self, error_words=()):
        self.error_words = frozenset(error_words)
        self.blocks = [None] * BLOCKS       # None until written, or after a cut load
        self.base = 0
        self.touched = set()                # blocks an index load of this reset period may write
        self.pending = []
        self.queries = []                   # queries after the last reset
        self.statuses = []

    def reset(self):
        # A load cut by reset leaves its blocks partly written, and the testbench may reset
        # while a completed load is still writing, so every block loaded since the last
        # reset is treated as unknown.
        for block in self.touched:
            self.blocks[block] = None
        self.touched.clear()
        self.pending = []
        self.base = 0
        self.queries = []
        self.statuses = []

    def accept(self, beat):
        self.pending.append(beat)
        if len(self.pending) == 1 and bits_of(beat.data, 0, 4) == PACKET_INDEX:
            first = bits_of(beat.data, 8, 8)
            last = min(first + bits_of(beat.data, 16, 8), BLOCKS - 1)
            self.touched.update(range(first, last + 1))
        if beat.last:
            packet, self.pending = self.pending, []
            self.packet(packet)

    def run(self, beats, resets=()):
        for index, beat in enumerate(beats):
            for _ in range(list(resets).count(index)):
                self.reset()
            self.accept(beat)
        for _ in range(list(resets).count(len(beats))):
            self.reset()
        return [evaluate(query, self.error_words) for query in self.queries]

    def packet(self, beats):
        header = beats[0].data
        type_field = bits_of(header, 0, 4)
        header_byte = bits_of(header, 8, 8)

        # Expected length and field check
        if type_field == PACKET_QUERY:
            term_count = bits_of(header, 4, 4)
            expected = QUERY_BEATS
            if term_count > TERMS:
                field_error = True
            elif len(beats) > (term_count + 3) // 4:
                terms = self.descriptors(beats, term_count)
                field_error = any(term.first + term.count > BLOCKS for term in terms)
            else:
                field_error = None      # descriptors cut off by an early tlast
        elif type_field == PACKET_INDEX:
            first = bits_of(header, 8, 8)
            count = bits_of(header, 16, 8) + 1
            expected = 1 + count
            field_error = first + count - 1 > BLOCKS - 1
        elif type_field == PACKET_CONFIG:
            expected = 1
            field_error = False
        else:
            self.statuses.append(status_beat(type_field, header_byte, False, True, False))
            return
        length_error = len(beats) != expected

        # Malformed packets
        if length_error and field_error is not False:
            raise ModelError("a packet with a length error and a possible field error has no "
                             "defined status")
        if field_error:
            self.statuses.append(status_beat(type_field, header_byte, False, False, True))
            return
        if length_error:
            self.statuses.append(status_beat(type_field, header_byte, True, False, False))
            if type_field == PACKET_INDEX:
                self.partial_load(first, beats[1:expected])
            elif type_field == PACKET_CONFIG and self.base != bits_of(header, 40, 24):
                self.base = None
            return

        # Well-formed packets
        if type_field == PACKET_QUERY:
            self.query(beats, term_count)
        elif type_field == PACKET_INDEX:
            for offset, beat in enumerate(beats[1:]):
                self.blocks[first + offset] = decode_block(beat.data)
        else:
            self.base = bits_of(header, 40, 24)

    def partial_load(self, first, block_beats):
        # Blocks ahead of the beat where the error shows are written. Whether that beat's
        # own block is written is not defined, so it becomes unknown.
        for offset, beat in enumerate(block_beats[:-1]):
            self.blocks[first + offset] = decode_block(beat.data)
        if block_beats:
            self.blocks[first + len(block_beats) - 1] = None

    @staticmethod
    def descriptors(beats, term_count):
        terms = []
        for t in range(term_count):
            word = bits_of(beats[1 + t // 4].data, 32 * (t % 4), 32)
            terms.append(Term(bits_of(word, 0, 8), bits_of(word, 8, 8), bits_of(word, 16, 8)))
        return terms

    def query(self, beats, term_count):
        header = beats[0].data
        terms = self.descriptors(beats, term_count)
        lists = []
        for term in terms:
            blocks = self.blocks[term.first:term.first + term.count]
            if any(block is None for block in blocks):
                lists = None
                break
            lists.append(tuple(posting for block in blocks for posting in block))
        query_embedding = tuple(to_signed(bits_of(beats[3 + e // 16].data, 8 * (e % 16), 8), 8)
                                for e in range(ELEMENTS))
        coefficients = Coefficients(*(to_signed(bits_of(header, low, 16), 16)
                                      for low in (40, 56, 72, 88)))
        self.queries.append(Query(bits_of(header, 8, 8), terms, to_signed(bits_of(header, 16, 24), 24),
                                  coefficients, query_embedding, self.base, lists))


def decode_block(data):
    count = bits_of(data, 120, 2) + 1
    return tuple((bits_of(data, 30 * slot, DOC_BITS), bits_of(data, 30 * slot + 22, 8))
                 for slot in range(count))
