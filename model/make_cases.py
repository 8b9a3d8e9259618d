import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from kudus_hrs_model import (SCORE_MAX, SCORE_MIN, TERMS, TOP_K, Beat, Block, Coefficients, ModelError,  # noqa: E402
                             Query, Slice, Term, config_packet, cut_early, document_word,
                             embedding, fuse, fused_bound, index_header_packet, index_packet,
                             query_packet, rank_key, rnd, sat, score, unknown_packet,
                             without_last)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

README = """Test cases
==========

Every folder here is written by ``model/make_cases.py`` from the reference model
(``model/kudus_hrs_model.py``). The files are inputs and expected results for the testbench,
read with ``$readmemh``. They must not be edited by hand. We change the generator and run
``python3 model/make_cases.py`` again instead.
"""


# READ LIMIT
# The walker emits a query's documents in increasing ID order and the candidate queue and the
# gather ring keep that order, so reads are issued in ID order and documents reach top K in it.
# A read whose document has not reached top K yet holds one of the 32 gather slots (a slot is
# reused only after its document has been scored), waits in the fusion pipeline, or sits in a
# gather stage behind the compare. Because the dense array takes 256 / LANES cycles a document,
# at least 8 for up to 32 lanes, each of the last two holds only a few documents, and the 4
# cycles in which an insert reaches the compares add at most one more. We allow 16 documents for
# all of them, which covers 128 cycles of such latency. So when the gather compares a candidate, every document read more than
# READ_LAG reads earlier is in top K and the threshold seen is at least the 32nd score among
# them. A candidate with U(L) at or below that score is certainly not read, and every other one
# is counted as read. The count is exact for queries that nothing can prune.
READ_LAG = 32 + 16
GATHER_SLOTS = 32
QUEUE_ENTRIES = 64


def read_limit(documents, dense_bound, b):
    read = []
    settled = []
    entered = 0
    for document in documents:
        while entered < len(read) - READ_LAG:
            if not read[entered].failed:
                settled = sorted(settled + [read[entered]], key=rank_key)[:TOP_K]
            entered += 1
        if len(settled) == TOP_K:
            bound = fused_bound(dense_bound, b, document.lex)
            if bound <= settled[-1].fusion.s:
                continue
        read.append(document)
    return len(read)


# WALK LENGTH
# Before a query's threshold is valid every candidate is read. The walker then stops once the
# candidate queue is full, and the queue moves on only as the ring frees a slot, which happens
# when a document is scored. When the 32nd document has been scored, at most the 32 ring slots,
# the queue and a few candidates in the stages between them lie beyond it.
# A skip decision is pipelined, so the walker goes on emitting while it is formed. We allow it
# SKIP_LAG candidates, more than the walker emits in the decision's cycles at one a cycle. The
# walker's target is one candidate a cycle, and a query must save at least half a cycle for
# each candidate that its skips remove.
SKIP_LAG = 12
THRESHOLD_AFTER = TOP_K + GATHER_SLOTS + QUEUE_ENTRIES + 8
SKIP_CREDIT = 0.5


def walk_length(term_blocks, weights, dense_bound, b, threshold=None, lag=SKIP_LAG,
                valid_after=THRESHOLD_AFTER, skips=None):
    """Candidates that the walker emits. With a threshold, every block skip that the rule of the
    specification allows under it is taken lag candidates after the last block change of any
    cursor, once valid_after candidates have left. The number of cursors that drop a block in
    each skip is appended to skips."""
    cursors = [[blocks, 0, 0, weight] for blocks, weight in zip(term_blocks, weights) if blocks]
    emitted = 0
    age = 0
    while True:
        active = [cursor for cursor in cursors if cursor[1] < len(cursor[0])]
        if not active:
            return emitted

        # Block skip
        if threshold is not None and emitted >= valid_after and age >= lag:
            bound = sum(weight * max(impact for _, impact in blocks[block])
                        for blocks, block, _, weight in active)
            smallest_last = min(blocks[block][-1][0] for blocks, block, _, _ in active)
            if fused_bound(dense_bound, b, bound) <= threshold:
                dropped = [cursor for cursor in active if cursor[0][cursor[1]][-1][0] == smallest_last]
                for cursor in dropped:
                    cursor[1], cursor[2] = cursor[1] + 1, 0
                if skips is not None:
                    skips.append(len(dropped))
                age = 0
                continue

        # Next candidate
        doc = min(blocks[block][position][0] for blocks, block, position, _ in active)
        moved = False
        for cursor in active:
            blocks, block, position, _ = cursor
            if blocks[block][position][0] == doc:
                if position + 1 == len(blocks[block]):
                    cursor[1], cursor[2] = block + 1, 0
                    moved = True
                else:
                    cursor[2] = position + 1
        emitted += 1
        age = 0 if moved else age + 1


# CASE BUILDER
MARK_WINDOW, MARK_RATE, MARK_SKIP = range(3)


class Case:
    def __init__(self, name, seed, junk=False):
        self.name = name
        self.rng = random.Random(seed)
        self.junk = junk
        self.beats = []
        self.resets = []
        self.error_words = set()
        self.shadow = Slice()
        self.next_id = 0
        self.hold = 0           # input beats taken before the result stream opens
        self.batch = 0          # input beat that opens the batch phase, 0 for none
        self.marks = []         # measured windows: pause, start and end beats, kind, reference, amount

    def noise(self, width=128):
        return self.rng.getrandbits(width) if self.junk else 0

    def send(self, packet):
        self.beats.extend(packet)
        for beat in packet:
            self.shadow.accept(beat)

    def reset(self):
        self.resets.append(len(self.beats))
        self.shadow.reset()

    # Index
    def blocks(self, postings, sizes=None):
        blocks = []
        position = 0
        while position < len(postings):
            size = 4 if sizes is None else self.rng.randint(1, 4)
            chunk = tuple(postings[position:position + size])
            spare = tuple(self.noise(30) for _ in range(4 - len(chunk)))
            blocks.append(Block(chunk, spare, self.noise()))
            position += len(chunk)
        return blocks

    def load(self, first, lists, sizes=None):
        """One index load holding the lists one after another, giving their (first, count)."""
        blocks = []
        ranges = []
        for postings in lists:
            list_blocks = self.blocks(postings, sizes)
            ranges.append((first + len(blocks), len(list_blocks)))
            blocks += list_blocks
        self.send(index_packet(first, blocks, self.noise()))
        return ranges

    def config(self, base_address):
        self.send(config_packet(base_address, self.noise()))

    # Queries
    def preview(self, terms, query_embedding, coefficients):
        lists = []
        for term in terms:
            blocks = self.shadow.blocks[term.first:term.first + term.count]
            if any(block is None for block in blocks):
                raise ModelError(f"{self.name}: a query reads a block that is not loaded")
            lists.append(tuple(posting for block in blocks for posting in block))
        query = Query(0, terms, 0, coefficients, tuple(query_embedding), self.shadow.base, lists)
        return score(query, frozenset(self.error_words))

    def ask(self, terms, query_embedding, coefficients, bound="loose", query_id=None, ignored=()):
        terms = [Term(first, count, weight, self.noise(8)) for first, count, weight in terms]
        documents = self.preview(terms, query_embedding, coefficients)
        if bound == "loose":
            # above every fused score, so that nothing is pruned
            bound = min(SCORE_MAX, max([d.fusion.c for d in documents]
                                       + [d.fusion.s for d in documents] + [0]) + 1000)
        elif bound == "tight":
            bound = max([d.fusion.c for d in documents] + [SCORE_MIN])
        if query_id is None:
            query_id = self.next_id
            self.next_id = (self.next_id + 1) & 0xFF
        descriptors = terms + [Term(*d, self.noise(8)) for d in ignored]
        self.send(query_packet(query_id, descriptors, bound, coefficients, query_embedding,
                               term_count=len(terms), junk=self.noise()))
        return documents

    # Measured windows
    def window(self, terms, query_embedding, coefficients, marker, bound="loose"):
        """A query that starts on an empty slice, followed by the index load marker. The marker's
        header waits in the input buffer until the query has left the walker, and its last beat,
        which closes the window, then follows at the input rate."""
        pause = len(self.beats)
        documents = self.ask(terms, query_embedding, coefficients, bound=bound)
        start = len(self.beats) - 1
        self.send(marker)
        self.marks.append([pause, start, len(self.beats) - 1, MARK_WINDOW, 0, 0])
        return len(self.marks) - 1, documents

    def term_blocks(self, terms):
        return [self.shadow.blocks[first:first + count] for first, count, _ in terms]

    # Output
    def write(self):
        model = Slice(self.error_words)
        results = model.run(self.beats, self.resets)
        expected = [beat for result in results for beat in result.beats]
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)

        def lines(name, rows, empty):
            (folder / name).write_text("\n".join(rows or [empty]) + "\n")

        lines("input.hex", [f"{int(b.last)}{b.data:032x}" for b in self.beats], None)
        lines("expect.hex", [f"{int(b.last)}{b.care:016x}{b.value:016x}" for b in expected], None)
        lines("status.hex", [f"{int(b.last)}{b.care:016x}{b.value:016x}" for b in model.statuses],
              "0" * 33)
        lines("errors.hex", [f"{word:06x}" for word in sorted(self.error_words)], "000000")
        lines("resets.hex", [f"{index:08x}" for index in self.resets], "00000000")

        # Reads of each query where nothing can prune it, all ones elsewhere
        exact = [len(result.documents) if len(result.documents) < TOP_K
                 or result.query.dense_bound > max(d.fusion.s for d in result.documents) else (1 << 32) - 1
                 for result in results]
        lines("reads.hex", [f"{reads:08x}" for reads in exact], "ffffffff")

        # Windows, with the result and status beats ahead of each pause
        rows = []
        for pause, start, end, kind, reference, amount in self.marks:
            earlier = Slice(self.error_words)
            ahead = sum(len(result.beats) for result in earlier.run(self.beats[:pause]))
            rows += [pause, ahead, len(earlier.statuses), start, end, kind, reference, amount]
        lines("marks.hex", [f"{word:08x}" for word in rows], "00000000")
        reads = sum(read_limit(result.documents, result.query.dense_bound, result.query.coefficients.b)
                    for result in results)

        # Result and status beats ahead of the batch phase
        ahead = [0, 0]
        if self.batch:
            if self.resets:
                raise ModelError(f"{self.name}: a batch phase and resets do not go together")
            earlier = Slice(self.error_words)
            ahead = [sum(len(result.beats) for result in earlier.run(self.beats[:self.batch])),
                     len(earlier.statuses)]
        if self.marks and (self.resets or self.batch):
            raise ModelError(f"{self.name}: windows do not go with resets or a batch phase")
        meta = [len(self.beats), len(expected), len(model.statuses), len(self.error_words),
                len(results), len(self.resets), reads, self.hold, self.batch, *ahead,
                len(self.marks)] + [0] * 4
        lines("meta.hex", [f"{word:08x}" for word in meta], None)

        # Documents read for certain: no pruning below 32 documents or under a loose bound
        scored = sum(len(result.documents) for result in results)
        certain = sum(len(result.documents) for result in results
                      if len(result.documents) < TOP_K
                      or result.query.dense_bound > max(d.fusion.s for d in result.documents))
        return (self.name, len(self.beats), len(expected), len(model.statuses), len(results),
                scored, certain, reads)


# SHARED HELPERS

def postings(rng, count, low, high, impacts=(1, 255)):
    return [(doc, rng.randint(*impacts)) for doc in sorted(rng.sample(range(low, high), count))]


def random_embedding(rng):
    return [rng.randint(-128, 127) for _ in range(256)]


def aimed_embedding(rng, word, strength, jitter=0):
    """Query that follows the signs of one document, which gives that document a large x."""
    result = []
    for element in embedding(word):
        value = strength if element >= 0 else -strength
        result.append(max(-128, min(127, value + rng.randint(-jitter, jitter))))
    return result


def typical(rng, negative_b=False):
    b = rng.randint(-12000, -1000) if negative_b else rng.randint(0, 16384)
    return Coefficients(rng.randint(-8000, 8000), rng.randint(4096, 20000), rng.randint(-400, 400), b)


def lexical_only(b=16384):
    return Coefficients(0, 0, 0, b)


def union_size(lists, choice):
    return len({doc for index in choice for doc, _ in lists[index]})


def sustained(name, seed, list_sizes, low, high, target):
    """Long queries under a loose bound, for the dense rate."""
    case = Case(name, seed)
    rng = case.rng
    lists = [postings(rng, size, low, high) for size in list_sizes]
    ranges = case.load(0, lists)
    total = 0
    while total < target[0]:
        choice = rng.sample(range(len(lists)), rng.choice([1, 2, 2, 3]))
        size = union_size(lists, choice)
        if total + size > target[1]:
            continue
        terms = [(*ranges[index], rng.randint(1, 255)) for index in choice]
        case.ask(terms, random_embedding(rng), typical(rng, negative_b=rng.random() < 0.2))
        total += size
    return case


# CASES

def workload():
    return sustained("workload", 1, [120, 126, 110, 130, 124, 118, 128, 124], 0, 3000, (1350, 1550))


def inorder():
    return sustained("inorder", 2, [80, 70, 90, 64, 76, 84], 10000, 12000, (420, 520))


def stalls():
    case = Case("stalls", 3)
    rng = case.rng
    lists = [postings(rng, size, 0, 800) for size in (52, 44, 40)]
    singles = [[(doc, rng.randint(1, 255))] for doc in (17, 333, 4095, 70000)]
    (a, b, c), (s1, s2, s3, s4) = case.load(0, lists), case.load(100, singles)
    empty = (5, 0, 200)

    def one(single):
        case.ask([(*single, rng.randint(1, 255))], random_embedding(rng), typical(rng))

    case.ask([(*a, 90)], random_embedding(rng), typical(rng))
    case.ask([], random_embedding(rng), typical(rng))
    one(s1)
    case.ask([(*s2, 10), (*s2, 20)], random_embedding(rng), typical(rng))
    case.ask([empty, empty], random_embedding(rng), typical(rng))
    one(s3)
    case.ask([(*c, 120)], random_embedding(rng), typical(rng), bound="tight")
    one(s4)
    one(s1)
    case.ask([], random_embedding(rng), typical(rng))
    one(s2)
    case.ask([(*b, 200), (*a, 30)], random_embedding(rng), typical(rng, negative_b=True))
    for single in (s3, s4, s1, s2):
        one(single)
    case.ask([empty], random_embedding(rng), typical(rng))
    case.ask([(*b, 60), (*c, 60)], random_embedding(rng), typical(rng))
    one(s3)

    # Status beats while results wait
    for index in range(6):
        case.send(unknown_packet(rng.choice([0, 4, 9, 15]), 0x60 + index, junk=rng.getrandbits(128)))
        case.ask([(*a, 40 + index)], random_embedding(rng), typical(rng))
        case.send(cut_early(query_packet(0x70 + index, [Term(*b, 3)], 0, typical(rng),
                                         random_embedding(rng)), 3))
        one(s1)

    # One-candidate queries back to back, so that stalls of every length meet their reads
    for index in range(240):
        one((s1, s2, s3, s4)[index % 4])

    # Return buffer at its high-water mark
    # In the batch phase the result stream is open, so a result of 15 entries leaves in 16
    # cycles, exactly as the end marker of a following one-document query arrives. The
    # stall is then two cycles long and repeats the lanes' last tile read, and the empty
    # query after it puts a read into that cycle. A run of beats for the bank read there
    # then leaves three beats waiting.
    rng = random.Random(30)
    case.batch = len(case.beats)
    fifteen = case.load(140, [postings(rng, 15, 1000 * i, 1000 * i + 900) for i in range(4)])
    single = case.load(160, [postings(rng, 1, 20000 + 1000 * i, 20900 + 1000 * i) for i in range(4)])
    eight = case.load(170, [postings(rng, 8, 40000 + 1000 * i, 40900 + 1000 * i) for i in range(4)])
    for index in range(40):
        for terms in ([fifteen[index % 4]], [single[index % 4]], [], [eight[index % 4]]):
            case.ask([(*r, 50) for r in terms], random_embedding(rng), typical(rng))
    return case


def phases():
    case = Case("phases", 4)
    rng = case.rng
    lists = [postings(rng, size, 0, 5000) for size in (3, 5, 9, 14, 20, 26, 33, 7, 11, 16)]
    ranges = case.load(0, lists)
    for index in range(18):
        choice = [index % len(lists)] if index % 3 else rng.sample(range(len(lists)), 2)
        terms = [(*ranges[i], rng.randint(1, 255)) for i in choice]
        case.ask(terms, random_embedding(rng), typical(rng))
    return case


def protocol():
    case = Case("protocol", 5, junk=True)
    rng = case.rng
    lists = [postings(rng, size, 0, 4000) for size in (20, 30, 12, 36, 5)]
    ranges = case.load(10, lists, sizes="random")
    for index in range(5):
        terms = [(*ranges[i], rng.randint(1, 255)) for i in rng.sample(range(len(lists)), 2)]
        case.ask(terms, random_embedding(rng), typical(rng))
    case.send(unknown_packet(9, 0x3C, [rng.getrandbits(128)], junk=rng.getrandbits(128)))
    case.config(0x0345_6700 | 0x5A)
    replacement, = case.load(200, [postings(rng, 45, 4000, 8000)], sizes="random")
    for index in range(5):
        terms = [(*ranges[i], rng.randint(1, 255)) for i in rng.sample(range(len(lists)), 2)]
        case.ask(terms, random_embedding(rng), typical(rng, negative_b=index == 2), query_id=0x77)
    case.ask([(*replacement, 255)], random_embedding(rng), typical(rng), bound="tight")
    return case


def index():
    case = Case("index", 6, junk=True)

    # Eight slots taken with the result stream held
    # The testbench holds m_axis_tready low until the ninth query is in. The first query is
    # short and the second long, so the first result is copied to the result buffer while the
    # second still scores, and the ninth header must then take the freed slot. A random source
    # of its own keeps the rest of the case as it was.
    rng, case.rng = case.rng, random.Random(60)
    short, long_list, *rest = case.load(200, [postings(case.rng, 6, 7000, 7100),
                                              postings(case.rng, 120, 7100, 9000)]
                                        + [postings(case.rng, case.rng.randint(2, 5), 9000, 9100)
                                           for _ in range(7)])
    for terms in [short, long_list] + rest:
        case.ask([(*terms, case.rng.randint(1, 255))], random_embedding(case.rng), typical(case.rng))
    case.hold = len(case.beats)
    case.rng = rng
    lists = [postings(rng, size, 0, 3000) for size in (40, 20, 20)]
    small = [postings(rng, rng.randint(3, 9), 5000, 6000) for _ in range(6)]
    (a, b, c), small_ranges = case.load(0, lists), case.load(40, small)

    # Queries before and after a reload of list a
    case.ask([(*a, 100), (*b, 80)], random_embedding(rng), typical(rng))
    case.ask([(*a, 255)], random_embedding(rng), typical(rng))
    old = case.ask([(*a, 40)], random_embedding(rng), typical(rng))
    case.load(a[0], [postings(rng, 40, 3000, 6000)])
    fresh = case.ask([(*a, 40)], random_embedding(rng), typical(rng))
    if {d.doc for d in old} & {d.doc for d in fresh}:
        raise ModelError("the reload must change every document of list a")

    # Base change while earlier queries still gather
    query_embedding, coefficients = random_embedding(rng), typical(rng)
    case.ask([(*a, 70), (*c, 90)], query_embedding, coefficients)
    case.ask([(*a, 70), (*c, 90)], query_embedding, coefficients)
    case.config(0x0012_3400 | 0xC3)
    case.ask([(*a, 70), (*c, 90)], query_embedding, coefficients)

    # More than 8 queries back to back, then a reload behind them
    for index in range(12):
        choice = rng.sample(range(len(small)), 1 + index % 2)
        terms = [(*small_ranges[i], rng.randint(1, 255)) for i in choice]
        case.ask(terms, random_embedding(rng), typical(rng), query_id=0x40 + index % 5)
    reloaded, = case.load(small_ranges[2][0], [postings(rng, len(small[2]), 6000, 7000)])
    case.ask([(*reloaded, 33), (*small_ranges[3], 44)], random_embedding(rng), typical(rng))
    case.ask([(*b, 12)], random_embedding(rng), typical(rng, negative_b=True), bound="tight")
    return case


def walker(name="walker"):
    case = Case(name, 8, junk=True)
    rng = case.rng
    flat = Coefficients(0, 0, 0, 16384)

    # Block-skip lists
    filler, = case.load(0, [[(doc, 100) for doc in range(10, 210)]])
    long_block, = case.load(50, [[(300, 10), (500, 60), (700, 60), (1000, 5)]])
    case.send(index_packet(51, [Block(((300, 30), (310, 20), (320, 10))),
                                Block(((330, 40), (500, 200), (700, 50), (900, 20)))]))
    case.send(index_packet(53, [Block(((300, 20), (320, 20))),
                                Block(((330, 10), (500, 150), (700, 30), (800, 5))),
                                Block(((310, 10), (320, 10))),
                                Block(((340, 5), (500, 50), (700, 20), (950, 1)))]))
    case.send(index_packet(57, [Block(((300, 255), (310, 1), (320, 1), (330, 1))),
                                Block(((340, 1), (350, 255), (360, 2), (370, 1))),
                                Block(((380, 1), (390, 1), (400, 1), (410, 255)))]))
    weight = 64
    skip_cases = [
        [(*long_block, weight), (51, 2, weight), (*filler, weight)],
        [(51, 2, weight), (0, 0, weight), (*filler, weight), (*long_block, weight)],
        [(*long_block, weight), (53, 2, weight), (55, 2, weight), (*filler, weight)],
    ]
    zeros = [0] * 256
    for terms in skip_cases:
        documents = case.ask(terms, zeros, flat, bound=0)
        ranked = sorted(documents, key=lambda d: (-d.fusion.s, d.doc))
        if [d.doc for d in ranked[:2]] != [500, 700] or ranked[1].fusion.s <= ranked[TOP_K - 1].fusion.s:
            raise ModelError("skip case must rank 500 and 700 above the threshold")
    documents = case.ask([(*filler, weight), (57, 3, weight)], zeros, lexical_only(-16384), bound=0)
    ranked = sorted(documents, key=lambda d: (-d.fusion.s, d.doc))[:TOP_K]
    if sum(d.doc >= 300 for d in ranked) != 9:
        raise ModelError("b < 0 skip case must keep the nine small scenario documents")

    # Eight identical lists
    identical = postings(rng, 39, 2000, 2500) + [(2600, 255)]
    same, = case.load(70, [identical], sizes="random")
    case.ask([(*same, 255)] * 8, random_embedding(rng), Coefficients(0, 16384, 0, 16384), bound="tight")
    case.ask([(*same, w) for w in (1, 2, 3, 5, 8, 13, 21, 34)], random_embedding(rng),
             typical(rng), bound="tight")

    # Eight different lists, empty lists and term count 0
    distinct = case.load(90, [postings(rng, rng.randint(3, 8), 3000, 3060) for _ in range(8)],
                         sizes="random")
    case.ask([(*r, rng.randint(1, 255)) for r in distinct], random_embedding(rng), typical(rng))
    case.ask([(90, 0, 7), (*distinct[3], 200), (255, 0, 9)], random_embedding(rng), typical(rng),
             ignored=[(255, 255, 255), distinct[0] + (1,), (0, 40, 3), (200, 100, 5), (1, 2, 3)])
    case.ask([], random_embedding(rng), typical(rng),
             ignored=[(*distinct[i], 9) for i in range(7)] + [(*filler, 1)])
    case.ask([(0, 0, 1), (40, 0, 2), (100, 0, 3), (255, 0, 4)], random_embedding(rng), typical(rng))
    case.ask([(*distinct[5], 17), (*distinct[5], 0), (*distinct[6], 255)], random_embedding(rng),
             typical(rng))

    # Tight block bounds
    # The filler sets T at 6400. Each scenario block ends on a winner at 6656, and the block
    # maxima have bit 3 set, so a maximum that loses 8 lets the walker skip the winner. Spacer
    # lists of weight 1 hold the walker on the block while their own small bounds keep U(S)
    # above T.
    single, = case.load(120, [[(1100, 20), (1110, 30), (1120, 40), (1200, 104)]])
    pair = case.load(121, [[(1400, 5), (1410, 6), (1420, 7), (1500, 44)],
                           [(1405, 3), (1415, 2), (1425, 1), (1500, 60)]])
    spacers = case.load(123, [[(start + 10 * s + k, rng.randint(1, 7)) for k in range(3)]
                              + [(start + 200 + s, rng.randint(1, 7))]
                              for start in (1130, 1430) for s in range(6)])
    tight_cases = [
        ([(*filler, weight), (*single, weight)] + [(*r, 1) for r in spacers[:6]], flat, 1200),
        ([(*filler, weight), (*pair[0], weight), (*pair[1], weight)]
         + [(*r, 1) for r in spacers[6:11]], flat, 1500),
        ([(*filler, weight), (*single, weight)] + [(*r, 1) for r in spacers[:6]], lexical_only(8192),
         1200),
    ]
    for terms, coefficients, winner in tight_cases:
        documents = case.ask(terms, zeros, coefficients, bound=0)
        ranked = sorted(documents, key=lambda d: (-d.fusion.s, d.doc))
        threshold = ranked[TOP_K - 1].fusion.s
        maxima = [(w, max(i for _, i in case.shadow.blocks[first])) for first, _, w in terms[1:]]
        bound = sum(w * maximum for w, maximum in maxima)
        lowered = bound - 8 * maxima[0][0]
        if (ranked[0].doc != winner or not maxima[0][1] & 8
                or not fused_bound(0, coefficients.b, lowered) <= threshold
                or not threshold < fused_bound(0, coefficients.b, bound)):
            raise ModelError("tight skip case must rank its winner first and lose it to a lower maximum")

    # Compare matrix
    # Every ordered pair of cursors is adjacent once in the tour, so each cursor holds the
    # smallest head while each other one holds the next. Unions stay below 32 documents, so
    # every candidate shows in the result.
    tour = cursor_tour(rng)
    groups = [[{t} for t in tour[:29]], [{t} for t in tour[28:]],
              [set(p) for p in rng.sample([(i, j) for i in range(8) for j in range(i + 1, 8)], 28)]]
    first = 140
    for index, group in enumerate(groups):
        doc = 5000 + 1000 * index
        lists = [[] for _ in range(8)]
        for cursors in group + [set(range(8))]:
            doc += rng.randint(1, 3)
            for t in cursors:
                lists[t].append((doc, rng.randint(1, 255)))
        ranges = case.load(first, lists, sizes="random" if index == 1 else None)
        first = ranges[-1][0] + ranges[-1][1]
        documents = case.ask([(*r, rng.randint(1, 255)) for r in ranges], random_embedding(rng),
                             typical(rng))
        if len(documents) >= TOP_K:
            raise ModelError("compare-matrix query must stay below 32 documents")

    # Block ends one apart
    # Cursor 5's block ends at 2048 and cursor 4's at 2049, IDs that differ in bit 0 alone,
    # so only cursor 5 may drop its block. Document 2049 wins only with both of its
    # postings, the one in cursor 4's current block and the one in cursor 5's next block.
    # Spacers of weight 1 end later and hold the walker on these blocks until the decision
    # lands. A random source of its own keeps the cases above as they were.
    rng = random.Random(81)
    end_first = [(2031, 1), (2036, 1), (2041, 1), (2048, 1)] + [(2049, 100), (2300, 1)]
    end_second = [(2030, 1), (2035, 1), (2040, 1), (2049, 50)]
    taken = {doc for doc, _ in end_first + end_second}
    free = sorted(rng.sample([doc for doc in range(2000, 2048) if doc not in taken], 15))
    spacer_lists = [[(doc, rng.randint(1, 7)) for doc in free[s::5]] + [(2100 + s, rng.randint(1, 7))]
                    for s in range(5)]
    first_end, second_end, *spacer_ranges = case.load(190, [end_first, end_second] + spacer_lists)
    terms = ([(*filler, weight)] + [(*r, 1) for r in spacer_ranges[:3]]
             + [(*second_end, weight), (*first_end, weight)] + [(*r, 1) for r in spacer_ranges[3:]])
    documents = case.ask(terms, zeros, flat, bound=0)
    ranked = sorted(documents, key=lambda d: (-d.fusion.s, d.doc))
    threshold = ranked[TOP_K - 1].fusion.s
    blocks = [case.shadow.blocks[first] for first, _, _ in terms[1:]]
    bound = sum(w * max(i for _, i in block) for (_, _, w), block in zip(terms[1:], blocks))
    lasts = [block[-1][0] for block in blocks]
    if (ranked[0].doc != 2049 or bound > threshold or weight * 100 > threshold
            or lasts[4] != 2048 or lasts[3] != 2049 or min(lasts[:3] + lasts[5:]) <= 2049):
        raise ModelError("block-end case must rank 2049 first on both postings and skip cursor 5 alone")
    walk_windows(case)
    return case


# The main testbench has no run to spare, so its walker run reads this case. It is the walker case
# followed by rate windows for the cursor counts left out there. The skip windows overwrite the
# rate lists, so they are loaded again.
def walker_rates():
    case = walker("walker_rates")
    walk_windows(case, rates=(3, 5, 6, 7), skip=False)
    return case


def walk_windows(case, rates=(1, 2, 4, 8), skip=True):
    """Walks measured at the ports, for the walker's rate at the given cursor counts and for
    block skips."""
    rng = random.Random(82)
    zeros = [0] * 256
    flat = lexical_only()
    marker = index_packet(248, [Block(((4_000_000 + block, 1),)) for block in range(8)])

    def winners(start, impact):
        return [(doc, impact) for doc in range(start, start + 2 * TOP_K, 2)]

    def checked(terms, documents, skippable):
        # The winners come first, so the threshold is final once it is valid.
        threshold = sorted(documents, key=rank_key)[TOP_K - 1].fusion.s
        blocks = case.term_blocks(terms)
        weights = [weight for _, _, weight in terms]
        every = walk_length(blocks, weights, 0, flat.b, threshold, lag=0, valid_after=TOP_K)
        if (every < len(documents)) != skippable or walk_length(blocks, weights, 0, flat.b) != len(documents):
            raise ModelError(f"walk window {'without' if skippable else 'with'} skippable blocks")
        return walk_length(blocks, weights, 0, flat.b, threshold)

    def pair(reference_terms, terms, kind, cursors):
        reference, earlier = case.window(reference_terms, zeros, flat, marker, bound=0)
        checked(reference_terms, earlier, False)
        _, documents = case.window(terms, zeros, flat, marker, bound=0)
        if kind == MARK_SKIP:
            amount = math.ceil(SKIP_CREDIT * (len(documents) - checked(terms, documents, True)))
        else:
            amount = checked(terms, documents, False) - len(earlier)
        case.marks[-1][3:] = [kind | cursors << 8, reference, amount]

    # Walker rate, one to four cursors
    # Every term reads the same list, so each candidate advances every cursor. The spacer's one
    # block lies past the list with a bound far above the threshold, so no block is skipped, and
    # its document wins last. The long query has 100 more blocks than the short one, and the
    # difference of the two walks is the walker's time for those candidates.
    shared = winners(100_000, 200) + postings(rng, 4 * 160, 100_100, 104_000, (1, 150))
    listed, spacer = case.load(0, [shared, [(3_000_000, 255)]])
    for cursors in (k for k in rates if k <= 4):
        pair(*([(listed[0], 8 + count, 1)] * cursors + [(*spacer, 255)] for count in (60, 160)),
             MARK_RATE, cursors)

    # Walker rate, five to eight cursors
    # All terms but the last read one list and the last a list of the same documents. In each
    # block the first list peaks at the first posting and the second at the third, so the summed
    # block bound (100 a term) stays 50 above the winners while no loser reaches them.
    documents = list(range(200_000, 200_000 + 2 * TOP_K, 2)) + sorted(rng.sample(range(200_100, 204_000), 400))
    first_list, second_list = [], []
    for index, doc in enumerate(documents):
        if index < TOP_K:
            first_list.append((doc, 100))
            second_list.append((doc, 50))
        else:
            first_list.append((doc, 100 if index % 4 == 0 else rng.randint(1, 20)))
            second_list.append((doc, 100 if index % 4 == 2 else rng.randint(1, 20)))
    common, last = case.load(0, [first_list, second_list])
    for cursors in (k for k in rates if k > 4):
        pair(*([(common[0], 8 + count, 1)] * (cursors - 1) + [(last[0], 8 + count, 1)] for count in (40, 100)),
             MARK_RATE, cursors)
    if not skip:
        return

    # Block skip and its twin
    # Seven loser lists hold groups of 22 documents in which every list's block ends on the
    # group's last document, and the first term holds the winners and one posting past the
    # losers. In the twin that posting's impact keeps U(S) above the threshold, so no block is
    # skipped. In the skipping query every group may be dropped once the threshold is valid.
    groups = 32
    losers = [[] for _ in range(7)]
    for group in range(groups):
        low = 500_100 + 100 * group
        spread = sorted(rng.sample(range(low, low + 99), 21))
        for term in range(7):
            losers[term] += sorted((doc, rng.randint(1, 255)) for doc in spread[term::7])
            losers[term].append((low + 99, rng.randint(1, 255)))
    strong, weak, *loser_ranges = case.load(0, [winners(500_000, 200) + [(900_000, 255)],
                                                winners(500_000, 200) + [(900_000, 1)]] + losers)
    pair(*([(*head, 200)] + [(*r, 1) for r in loser_ranges] for head in (strong, weak)), MARK_SKIP, 7)


def cursor_tour(rng, cursors=8):
    """Cursor sequence in which every ordered pair of different cursors is adjacent once."""
    successors = {c: rng.sample([d for d in range(cursors) if d != c], cursors - 1)
                  for c in range(cursors)}
    stack, tour = [0], []
    while stack:
        if successors[stack[-1]]:
            stack.append(successors[stack[-1]].pop())
        else:
            tour.append(stack.pop())
    return tour[::-1]


def tune_m0(x, target):
    """Coefficients a2 and a1 that bring m0 of a document with x > 0 next to target."""
    a2 = max(-32768, min(32767, round(target * (1 << 28) / (x * x))))
    low, high = -32768, 32767
    while low < high:
        middle = (low + high) // 2
        if fuse(x, 0, Coefficients(0, middle, a2, 0)).m0 < target:
            low = middle + 1
        else:
            high = middle
    return a2, low


def fusion():
    case = Case("fusion", 9)
    rng = case.rng
    plain = [postings(rng, 14, 20000 * i, 20000 * i + 3000, (200, 255)) for i in range(8)]
    ranges = case.load(0, plain)
    tie_list = [(doc, 10) for doc in sorted(rng.sample(range(200000, 210000), 45))]
    flat_list = [(doc, 33) for doc in sorted(rng.sample(range(220000, 230000), 40))]
    wide = postings(rng, 40, 240000, 250000)
    tie_range, flat_range, wide_range = case.load(100, [tie_list, flat_list, wide])

    def aimed(index):
        doc, _ = plain[index][rng.randrange(len(plain[index]))]
        word = document_word(0, doc)
        query_embedding = aimed_embedding(rng, word, 127)
        return doc, query_embedding, sum(a * e for a, e in zip(query_embedding, embedding(word)))

    def saturating(index, step, direction, make, bound, weight=1):
        doc, query_embedding, x = aimed(index)
        documents = case.ask([(*ranges[index], weight)], query_embedding, make(x), bound=bound)
        clamped = [0] * 6
        clamped[step - 1] = direction
        target = next(d for d in documents if d.doc == doc)
        if list(target.fusion.clamped) != clamped:
            raise ModelError(f"fusion list {index} does not saturate step {step} alone: {target.fusion}")

    def tuned(target, a0, b):
        return lambda x: Coefficients(a0, *reversed(tune_m0(x, target)), b)

    # Saturation of steps 3, 4 and 6 at both ends
    saturating(0, 3, 1, lambda x: Coefficients(-8000, 0, 16384, 256), "tight")
    saturating(1, 3, -1, lambda x: Coefficients(8000, 0, -16384, 256), SCORE_MIN)
    saturating(2, 4, 1, tuned(SCORE_MAX - 10000, 32767, -4096), "tight")
    saturating(3, 4, -1, tuned(SCORE_MIN + 10000, -32768, 4096), SCORE_MAX)
    saturating(4, 6, 1, tuned(SCORE_MAX - 60000, 0, 32767), "tight", weight=255)
    saturating(5, 6, -1, tuned(SCORE_MIN + 60000, 0, -32768), SCORE_MAX, weight=255)

    # Ties at the 32nd place
    for a1 in range(1, 200):
        query_embedding = random_embedding(rng)
        coefficients = Coefficients(rng.randint(-50, 50), a1, 0, 16384)
        documents = case.preview([Term(*tie_range, 1)], query_embedding, coefficients)
        ranked = sorted(documents, key=lambda d: (-d.fusion.s, d.doc))
        if ranked[TOP_K - 1].fusion.s == ranked[TOP_K].fusion.s:
            break
    else:
        raise ModelError("no tie at the 32nd place")
    case.ask([(*tie_range, 1)], query_embedding, coefficients, bound="tight")
    case.ask([(*flat_range, 7)], [0] * 256, lexical_only(), bound=0)

    # b < 0, extreme coefficients and the bound-exceeded bit
    case.ask([(*wide_range, 150)], random_embedding(rng), Coefficients(2000, 16384, 300, -8000),
             bound="tight")
    case.ask([(*ranges[6], 255)], random_embedding(rng), Coefficients(32767, 32767, -32768, -32768),
             bound="tight")
    query_embedding, coefficients = random_embedding(rng), Coefficients(100, 9000, 50, 2000)
    documents = case.preview([Term(*ranges[7], 5)], query_embedding, coefficients)
    case.ask([(*ranges[7], 5)], query_embedding, coefficients,
             bound=max(d.fusion.c for d in documents) - 1)
    case.ask([(*ranges[7], 3)], random_embedding(rng), typical(rng), bound=SCORE_MIN)

    # Pruning and the read limit
    # The 32 lowest IDs score far above the 400 documents after them, whose U(L) is below the
    # 32nd score, so a slice that prunes reads few of those. The giants at the end hold all 8
    # terms at full weight and impact, and b puts their b x L just above 2^33, so that a bound
    # that loses the top bits of that product prunes them.
    winners = [(doc, 255) for doc in range(300000, 300064, 2)]
    losers = [(doc, rng.randint(1, 100)) for doc in sorted(rng.sample(range(300100, 302000), 400))]
    giants = [(doc, 255) for doc in (302100, 302300, 302500, 302700)]
    pruned, = case.load(132, [winners + losers + giants])
    boosters = case.load(32, [giants] * 7)
    giant_b = -(-(1 << 33) // (8 * 255 * 255))
    boosted = [(*pruned, 255)] + [(*r, 255) for r in boosters]
    for terms, b in (([(*pruned, 255)], 16384), (boosted, giant_b)):
        small = [rng.randint(-3, 3) for _ in range(256)]
        coefficients = typical(rng)._replace(b=b)
        documents = case.ask(terms, small, coefficients, bound="tight")
        ranked = sorted(documents, key=lambda d: (-d.fusion.s, d.doc))
        threshold = ranked[TOP_K - 1].fusion.s
        bound = max(d.fusion.c for d in documents)
        below = [d for d in documents if fused_bound(bound, b, d.lex) <= threshold]
        if len(below) != len(losers) or read_limit(documents, bound, b) > TOP_K + READ_LAG + len(giants):
            raise ModelError("pruning case must put every loser below the threshold")
    giant_documents = [d for d in ranked if d.doc in dict(giants)]
    product = giant_b * giant_documents[0].lex
    if (ranked[:len(giants)] != giant_documents or not 1 << 33 <= product < 1 << 34
            or sat(bound + rnd(product - (1 << 33))) > threshold):
        raise ModelError("giants must lead and need bit 33 of b x L")
    return case


def errors():
    case = Case("errors", 10)
    rng = case.rng
    p, q, r, s = (postings(rng, size, 1000 * i, 1000 * i + 900) for i, size in
                  enumerate((50, 20, 60, 30)))
    (p_range, q_range, r_range, s_range) = case.load(0, [p, q, r, s])
    old_y = postings(rng, 24, 4000, 4900)
    y_range, = case.load(100, [old_y])
    edge_list = postings(rng, 22, 5000, 5900)
    edge, = case.load(250, [edge_list])
    if edge != (250, 6):
        raise ModelError("edge list must fill blocks 250 to 255")

    def ranked_docs(terms, query_embedding, coefficients):
        documents = case.preview([Term(*t) for t in terms], query_embedding, coefficients)
        return sorted(documents, key=lambda d: (-d.fusion.s, d.doc))

    def good(terms, **options):
        query_embedding, coefficients = random_embedding(rng), typical(rng)
        return case.ask(terms, query_embedding, coefficients, **options)

    # Failed reads inside the top 32, below 32 documents and outside the top 32
    query_embedding, coefficients = random_embedding(rng), typical(rng)
    ranked = ranked_docs([(*p_range, 90)], query_embedding, coefficients)
    case.error_words |= {ranked[3].doc, ranked[40].doc}
    case.ask([(*p_range, 90)], query_embedding, coefficients)
    case.send(unknown_packet(0, 0x11, junk=rng.getrandbits(128)))

    query_embedding, coefficients = random_embedding(rng), typical(rng)
    ranked = ranked_docs([(*q_range, 200)], query_embedding, coefficients)
    case.error_words.add(ranked[-1].doc)
    case.ask([(*q_range, 200)], query_embedding, coefficients)
    bad = query_packet(0x21, [Term(*p_range, 1)], 0, typical(rng), random_embedding(rng), term_count=9)
    case.send(bad)

    query_embedding, coefficients = random_embedding(rng), typical(rng)
    ranked = ranked_docs([(*r_range, 60)], query_embedding, coefficients)
    case.error_words |= {ranked[45].doc, ranked[59].doc}
    case.ask([(*r_range, 60)], query_embedding, coefficients, bound="tight")
    case.send(unknown_packet(15, 0xA5, [rng.getrandbits(128), rng.getrandbits(128)]))
    case.send(query_packet(0x22, [Term(*s_range, 1), Term(251, 6, 1)], 0, typical(rng),
                           random_embedding(rng)))

    # Field limits at block 255
    good([(*s_range, 77)], ignored=[(255, 255, 1), (251, 6, 2), (0, 0, 0)])
    case.send(index_header_packet(250, 9, case.blocks(postings(rng, 40, 9000, 9900))))
    case.send(index_header_packet(255, 1, case.blocks(postings(rng, 8, 9000, 9900))))
    good([(*edge, 123), (*q_range, 3)])
    case.send(query_packet(0x23, [Term(*s_range, 1)], 0, typical(rng), random_embedding(rng),
                           term_count=15))

    # Length errors
    case.send(cut_early(query_packet(0x24, [Term(*p_range, 9)], 0, typical(rng),
                                     random_embedding(rng)), 6))
    case.send(cut_early(query_packet(0x25, [], 0, typical(rng), random_embedding(rng)), 1))
    new_y = postings(rng, 24, 6000, 6900)
    case.send(cut_early(index_packet(100, case.blocks(new_y)), 4))
    good([(100, 2, 50)])
    good([(103, 3, 60), (100, 0, 9)])
    tail = config_packet(0x0055_0000)
    case.send(without_last(query_packet(0x26, [Term(*r_range, 9)], 0, typical(rng),
                                        random_embedding(rng)), tail))
    good([(*p_range, 10), (*s_range, 20)])
    case.send(without_last(config_packet(0), config_packet(0x0077_0000)))
    z = postings(rng, 8, 7000, 7900)
    stray = query_packet(0x27, [], 0, typical(rng), random_embedding(rng))[0]
    case.send(without_last(index_packet(60, case.blocks(z)), [Beat(stray.data, True)]))
    case.send(cut_early(index_packet(70, case.blocks(z)), 1))
    good([(60, 1, 99)])

    # A new base moves the failed words away from list p
    case.config(0x0000_1000)
    good([(*p_range, 90)])
    case.config(0)
    good([(*r_range, 60), (*q_range, 2)], bound="tight")
    return case


def reset():
    case = Case("reset", 11)
    rng = case.rng
    lists = [postings(rng, size, 0, 1500) for size in (60, 50, 45)]

    # Traffic cut by the first reset
    (a, b, c) = case.load(0, lists)
    case.config(0x00AB_C000)
    for terms in ([(*a, 50), (*b, 60)], [(*c, 80)], [(*a, 20), (*c, 30)], [(*b, 99)]):
        case.ask(terms, random_embedding(rng), typical(rng))
    case.send(query_packet(0x55, [Term(*a, 1)], 0, typical(rng), random_embedding(rng))[:7])
    case.reset()

    # A query cut by the second reset, then an index load cut by the third
    case.load(0, lists)
    case.ask([(*a, 50), (*b, 60), (*c, 70)], random_embedding(rng), typical(rng))
    case.reset()
    case.send(index_packet(0, case.blocks(lists[0] + lists[1]))[:6])
    case.reset()

    # Reloaded index, base back at 0
    (a, b, c) = case.load(0, lists)
    case.ask([(*a, 50), (*b, 60)], random_embedding(rng), typical(rng))
    case.ask([(*c, 80)], random_embedding(rng), typical(rng), bound="tight")
    case.config(0x0000_2000)
    case.ask([(*a, 20)], random_embedding(rng), typical(rng))
    case.ask([(*b, 1), (*c, 255)], random_embedding(rng), typical(rng, negative_b=True))
    return case


# REFILL CASES
# Each list below is cut into blocks of chosen sizes, so that cursors on the same documents
# change block together (full blocks every 4 candidates, partial ones every 1 to 3) or apart.
LIST_LIMIT = 248        # window marker and single-posting lists above


def split_sizes(rng, count, low=1, high=4):
    sizes = []
    while sum(sizes) < count:
        sizes.append(min(rng.randint(low, high), count - sum(sizes)))
    return sizes


def load_split(case, first, lists, splits, limit=LIST_LIMIT):
    """One index load of the lists cut into blocks of the given sizes, giving their (first, count)."""
    blocks = []
    ranges = []
    for postings, sizes in zip(lists, splits):
        if sum(sizes) != len(postings):
            raise ModelError(f"{case.name}: block sizes do not add up to the list")
        ranges.append((first + len(blocks), len(sizes)))
        position = 0
        for size in sizes:
            chunk = tuple(postings[position:position + size])
            blocks.append(Block(chunk, tuple(case.noise(30) for _ in range(4 - size)), case.noise()))
            position += size
    if first + len(blocks) > limit:
        raise ModelError(f"{case.name}: a load of {len(blocks)} blocks at {first} passes block {limit}")
    case.send(index_packet(first, blocks, case.noise()))
    return ranges


def shaped_lists(rng, cursors, shape, low):
    """Lists over one set of at most 32 documents, each with its own impacts, and their block
    sizes. The ragged shape leaves one descriptor free for a term without blocks."""
    if shape == "full":
        docs = sorted(rng.sample(range(low, low + 400), TOP_K))
        splits = [[4] * 8] * cursors
    elif shape == "partial":
        docs = sorted(rng.sample(range(low, low + 400), 20))
        splits = [split_sizes(rng, len(docs), 1, 3)] * cursors
    elif shape == "ragged":
        docs = sorted(rng.sample(range(low, low + 400), TOP_K))
        sizes = split_sizes(rng, len(docs))
        counts = [len(sizes)] + [rng.randint(1, len(sizes)) for _ in range(min(cursors, TERMS - 1) - 1)]
        rng.shuffle(counts)
        splits = [sizes[:count] for count in counts]
    else:
        docs = sorted(rng.sample(range(low, low + 400), 28))
        lengths = [len(docs)] + [rng.randint(6, len(docs)) for _ in range(cursors - 1)]
        rng.shuffle(lengths)
        splits = [split_sizes(rng, length) for length in lengths]
    lists = [[(doc, rng.randint(1, 255)) for doc in docs[:sum(sizes)]] for sizes in splits]
    return lists, splits


def shaped_terms(rng, ranges, shape):
    terms = [(*r, rng.randint(1, 255)) for r in ranges]
    if shape == "ragged":
        terms.insert(rng.randrange(len(terms) + 1), (rng.randrange(LIST_LIMIT), 0, rng.randint(1, 255)))
    return terms


def shaped_queries(case, cursors, shapes, low, marker=None):
    """One index load for the lists of every shape, then a query a shape, each in a measured
    window when a marker is given. Unions stay at 32 documents or fewer, so that every posting
    shows in the result."""
    rng = case.rng
    made = [shaped_lists(rng, cursors, shape, low + 1000 * index) for index, shape in enumerate(shapes)]
    ranges = load_split(case, 0, [postings for lists, _ in made for postings in lists],
                        [sizes for _, splits in made for sizes in splits])
    for (lists, _), shape in zip(made, shapes):
        terms = shaped_terms(rng, ranges[:len(lists)], shape)
        ranges = ranges[len(lists):]
        query = (terms, random_embedding(rng), typical(rng))
        documents = case.window(*query, marker)[1] if marker else case.ask(*query)
        if len(documents) > TOP_K:
            raise ModelError(f"{case.name}: a {shape} query has more than 32 documents")


def refill_cursors(case):
    for index, cursors in enumerate((2, 3, 4, 5, 8)):
        shaped_queries(case, cursors, ("full", "partial"), 100_000 * index)
        shaped_queries(case, cursors, ("ragged", "offset"), 100_000 * index + 50_000)


def refill_skips(case):
    rng = case.rng
    zeros, flat = [0] * 256, lexical_only()
    weight = 100

    # Winners, then losers in groups of one block a cursor
    # The winners set T at 200 x weight, and a block of losers has a bound of at most
    # 20 x weight. In every other group all cursors end their block on the group's last
    # document and drop it together. In the others a set of at least two ends there and the
    # rest end 32 IDs later, so the set drops its blocks first. A keeper of impact 230 or
    # more holds the walker on its group and must show in the result, so a block lost by a
    # skip shows too. The first term also holds the winners and 100 losers, which cover the
    # walk until T is valid.
    for index, cursors in enumerate((4, 5, 6, 8, 7, 4)):
        base = 100_000 * (index + 1)
        lists = [[] for _ in range(cursors)]
        splits = [[] for _ in range(cursors)]
        keepers = []
        for group in range(24):
            start = base + 2000 + 64 * group
            keeper = rng.randrange(cursors) if group % 4 == 3 else None
            enders = range(cursors) if group % 2 == 0 else rng.sample(range(cursors), rng.randint(2, cursors - 1))
            early = iter(rng.sample(range(start, start + 31), 3 * cursors))
            for term in range(cursors):
                docs = sorted(next(early) for _ in range(3)) + [start + 31 if term in enders else start + 63]
                impacts = [rng.randint(1, 20) for _ in docs]
                if term == keeper:
                    impacts[1] = rng.randint(230, 255)
                    keepers.append(docs[1])
                lists[term] += zip(docs, impacts)
                splits[term].append(len(docs))

        head = [(base + 2 * i, 200) for i in range(TOP_K)]
        head += [(doc, rng.randint(1, 20)) for doc in sorted(rng.sample(range(base + 100, base + 1000), 100))]
        ranges = load_split(case, 0, [head + lists[0]] + lists[1:], [[4] * 33 + splits[0]] + splits[1:],
                            limit=256)
        terms = [(*r, weight) for r in ranges]
        documents = case.ask(terms, zeros, flat, bound=0)
        ranked = sorted(documents, key=rank_key)
        skips = []
        walk_length(case.term_blocks(terms), [weight] * cursors, 0, flat.b, ranked[TOP_K - 1].fusion.s,
                    skips=skips)
        if (ranked[TOP_K - 1].fusion.s != 200 * weight or {d.doc for d in ranked[:len(keepers)]} != set(keepers)
                or sum(count == cursors for count in skips) < 4 or not any(1 < count < cursors for count in skips)):
            raise ModelError("skip case must keep its keepers and skip blocks of several cursors at once")


def refill_stalls(case):
    rng = case.rng
    singles = case.load(LIST_LIMIT, [[(doc, rng.randint(1, 255))] for doc in (17, 333, 4095, 70000)])

    def short():
        if rng.random() < 0.6:
            case.ask([(*rng.choice(singles), rng.randint(1, 255))], random_embedding(rng), typical(rng))
        else:
            case.ask([(LIST_LIMIT + 4, 0, 9)] * rng.randint(0, 2), random_embedding(rng), typical(rng))

    # Full queries, each followed by seven short ones
    # The short queries take the other seven query slots, so the next full query is accepted
    # only when the result before them is copied to the result buffer. Its walk then starts
    # on an almost empty slice while the short queries' end markers reach top K one after
    # another, and each marker that meets a result still waiting for m_axis_tready stalls the
    # walk. The lists are reloaded for every full query.
    shapes = ("full", "partial", "ragged", "offset")
    pattern = (2, 3, 4, 5, 8, 6, 7)
    for index in range(42):
        shape = shapes[index % len(shapes)]
        lists, splits = shaped_lists(rng, pattern[index % len(pattern)], shape, 100_000 + 10_000 * index)
        ranges = load_split(case, 0, lists, splits)
        case.ask(shaped_terms(rng, ranges, shape), random_embedding(rng), typical(rng))
        for _ in range(7):
            short()


def refill_reset(case):
    rng = case.rng

    def walk(cursors, partial):
        docs = sorted(rng.sample(range(4000), 60 if partial else 96))
        sizes = split_sizes(rng, len(docs), 1, 3) if partial else split_sizes(rng, len(docs), 4, 4)
        ranges = load_split(case, 0, [[(doc, rng.randint(1, 255)) for doc in docs] for _ in range(cursors)],
                            [sizes] * cursors, limit=200)
        case.ask([(*r, rng.randint(1, 255)) for r in ranges], random_embedding(rng), typical(rng))

    # First reset, on a held stall
    # The short queries' results fill the result stream, so the walks behind them are frozen.
    shorts = case.load(200, [postings(rng, 2, 5000 + 100 * i, 5100 + 100 * i) for i in range(3)])
    for short in shorts:
        case.ask([(*short, rng.randint(1, 255))], random_embedding(rng), typical(rng))
    walk(4, False)
    walk(3, True)
    case.reset()

    # Resets in walks
    # Each reset lands on the first read of the walk before it, while its cursors refill.
    for cursors, partial in ((2, True), (8, False), (5, True), (3, False)):
        walk(cursors, partial)
        case.reset()

    # Resets with beats gone through and held in the input buffer
    # The second bad packet waits a cycle for the first one's status, so the two configuration
    # beats behind it pass through the input buffer. They are the last beats before the reset
    # point, so the buffer then stands empty two places on, and the reset lands with no read
    # outstanding. The last walk has a two-block index load behind it whose header waits for the
    # walk, so the last reset lands with the header and both blocks held in the buffer.
    case.send(unknown_packet(0, 0x31))
    case.send(unknown_packet(4, 0x32))
    case.send(config_packet(0x00DE_F000))
    case.send(config_packet(0x00DE_E000))
    case.reset()
    walk(4, True)
    side = random.Random(13)        # a generator of its own leaves the case's other draws as they were
    held = [Block(tuple(postings(side, 4, 9000 + 100 * i, 9100 + 100 * i)), (), side.getrandbits(128))
            for i in range(2)]
    case.send(index_packet(0, held))
    case.reset()


def refill_index(case):
    rng = case.rng
    busy, = case.load(200, [postings(rng, 64, 0, 3000)])

    # Reloads behind running queries
    # Each round reads its lists, reloads them with other documents and block sizes behind
    # that query, and reads them again, alone and with a list that the load leaves alone.
    rounds = ((2, "full", "partial"), (3, "partial", "ragged"), (4, "ragged", "full"),
              (5, "offset", "partial"), (8, "full", "offset"), (3, "full", "full"))
    for index, (cursors, old_shape, new_shape) in enumerate(rounds):
        low = 100_000 * (index + 1)
        lists, splits = shaped_lists(rng, cursors, old_shape, low)
        ranges = load_split(case, 0, lists, splits, limit=busy[0])
        case.ask([(*busy, rng.randint(1, 255))] * cursors, random_embedding(rng), typical(rng))
        old = case.ask(shaped_terms(rng, ranges, old_shape), random_embedding(rng), typical(rng))
        lists, splits = shaped_lists(rng, cursors, new_shape, low + 50_000)
        ranges = load_split(case, 0, lists, splits, limit=busy[0])
        fresh = case.ask(shaped_terms(rng, ranges, new_shape), random_embedding(rng), typical(rng))
        case.ask([(*ranges[0], rng.randint(1, 255)), (*busy, rng.randint(1, 255))], random_embedding(rng),
                 typical(rng))
        if {d.doc for d in old} & {d.doc for d in fresh} or len(old) > TOP_K or len(fresh) > TOP_K:
            raise ModelError("a reload must change every document of the lists it rewrites")


# The bench takes at most 12 runs, so the refill parts share one case, run in the stalls mode.
# Results are checked only after the last reset, so the resets come first.
def refill():
    case = Case("refill", 12, junk=True)
    for part in (refill_reset, refill_cursors, refill_skips, refill_index, refill_stalls):
        part(case)
    return case


BUILDERS = [workload, inorder, stalls, reset, errors, index, walker, walker_rates, fusion, protocol, phases,
            refill]


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    (CASES / "README.rst").write_text(README)
    print(f"{'case':12} {'beats':>6} {'results':>7} {'status':>6} {'queries':>7} "
          f"{'scored':>6} {'read':>6} {'limit':>6}")
    for builder in BUILDERS:
        name, beats, results, statuses, queries, scored, certain, reads = builder().write()
        print(f"{name:12} {beats:6} {results:7} {statuses:6} {queries:7} {scored:6} {certain:6} "
              f"{reads:6}")


if __name__ == "__main__":
    main()
