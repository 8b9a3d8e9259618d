import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from kudus_hrs_model import (SCORE_MAX, SCORE_MIN, TOP_K, Block, Coefficients, Slice, Term,  # noqa: E402
                             config_packet, fuse, fused_bound, index_packet, lexical_term,
                             query_packet, rnd, sat)
from make_cases import READ_LAG, read_limit, walk_length  # noqa: E402

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(name)
        print(f"FAIL {name}: got {got}, expected {expected}")
    else:
        print(f"ok   {name}")


def package_round(product):
    # round_product of the RTL package, arithmetic shift after a sign-dependent bias
    return (product + (8191 if product < 0 else 8192)) >> 14


# ROUNDING
check("rnd +0.5 ulp", rnd(8192), 1)
check("rnd -0.5 ulp", rnd(-8192), -1)
check("rnd +1.5 ulp", rnd(3 * 8192), 2)
check("rnd -1.5 ulp", rnd(-3 * 8192), -2)
check("rnd just below +0.5", rnd(8191), 0)
check("rnd just below -0.5", rnd(-8191), 0)
check("rnd just above -0.5", rnd(-8193), -1)
check("rnd 1.0 x 1.0", rnd(16384 * 16384), 16384)
check("rnd agrees with the package",
      [p for p in range(-70000, 70000) if rnd(p) != package_round(p)], [])
check("fusion tie +0.5 in step 1", fuse(1, 0, Coefficients(0, 0, 8192, 0)).m1, 1)
check("fusion tie -0.5 in step 1", fuse(-1, 0, Coefficients(0, 0, 8192, 0)).m1, -1)
check("fusion tie -0.5 in step 3", fuse(-1, 0, Coefficients(0, 8192, 0, 0)).m0, -1)
check("fusion tie -0.5 in step 5", lexical_term(-8192, 1), -1)
check("fusion tie -1.5 in step 5", lexical_term(-8192, 3), -2)

# HAND-WORKED FUSION
# x = 1.0, a2 = 0.5, a1 = 1.0, a0 = -0.25, b = 1.0, L = 0.5
check("fusion 1.25 + 0.5", fuse(16384, 8192, Coefficients(-4096, 16384, 8192, 16384))[:6],
      (8192, 24576, 24576, 20480, 8192, 28672))
# x = -1.5, a2 = -0.25: m1 = 0.375, h1 = 0.375 - 2, m0 = 2.4375, c = 2.4375 + 2
check("fusion negative x", fuse(-24576, 0, Coefficients(32767, -32768, -4096, 0))[:6],
      (6144, -26624, 39936, 72703, 0, 72703))

# SATURATION
check("sat top", sat(SCORE_MAX + 1), SCORE_MAX)
check("sat bottom", sat(SCORE_MIN - 1), SCORE_MIN)
check("sat inside", (sat(SCORE_MAX), sat(SCORE_MIN)), (SCORE_MAX, SCORE_MIN))
cases = {
    "step 1 top": (SCORE_MAX, 0, Coefficients(0, 0, 32767, 0), (1, 0, 1, 0, 0, 0), SCORE_MAX),
    "step 1 bottom": (SCORE_MAX, 0, Coefficients(0, 0, -32768, 0), (-1, 0, -1, 0, 0, 0), SCORE_MIN),
    "step 2 top": (SCORE_MAX, 0, Coefficients(0, 1, 16384, 0), (0, 1, 1, 0, 0, 0), SCORE_MAX),
    "step 2 bottom": (SCORE_MIN, 0, Coefficients(0, -1, 16384, 0), (0, -1, 1, 0, 0, 0), SCORE_MAX),
    "step 3 top": (SCORE_MAX, 0, Coefficients(0, 32767, 0, 0), (0, 0, 1, 0, 0, 0), SCORE_MAX),
    "step 3 bottom": (SCORE_MAX, 0, Coefficients(0, -32768, 0, 0), (0, 0, -1, 0, 0, 0), SCORE_MIN),
    "step 4 top": (SCORE_MAX, 0, Coefficients(1, 16384, 0, 0), (0, 0, 0, 1, 0, 0), SCORE_MAX),
    "step 4 bottom": (SCORE_MIN, 0, Coefficients(-1, 16384, 0, 0), (0, 0, 0, -1, 0, 0), SCORE_MIN),
    "step 5 top": (0, 1 << 23, Coefficients(0, 0, 0, 32767), (0, 0, 0, 0, 1, 0), SCORE_MAX),
    "step 5 bottom": (0, 1 << 23, Coefficients(0, 0, 0, -32768), (0, 0, 0, 0, -1, 0), SCORE_MIN),
    "step 6 top": (SCORE_MAX, 1, Coefficients(0, 16384, 0, 8192), (0, 0, 0, 0, 0, 1), SCORE_MAX),
    "step 6 bottom": (SCORE_MIN, 1, Coefficients(0, 16384, 0, -8192), (0, 0, 0, 0, 0, -1), SCORE_MIN),
}
for name, (x, lex, coefficients, clamped, s) in cases.items():
    fusion = fuse(x, lex, coefficients)
    check(f"saturation {name}", (fusion.clamped, fusion.s), (clamped, s))

# A 16-bit b and a 19-bit L stay inside 24 bits, so step 5 cannot saturate in use.
check("step 5 largest", lexical_term(32767, (1 << 19) - 1), 1048542)
check("step 5 smallest", lexical_term(-32768, (1 << 19) - 1), -1048574)

# FUSED BOUND
check("bound b >= 0", fused_bound(1000, 16384, 50), 1050)
check("bound b >= 0 saturates", fused_bound(SCORE_MAX - 10, 16384, 100), SCORE_MAX)
check("bound b < 0 is B", fused_bound(1000, -16384, 50000), 1000)
check("bound b < 0 ignores a huge L", fused_bound(-7, -1, (1 << 19) - 1), -7)
worst = max(fuse(16384, lex, Coefficients(-16384, 16384, 0, -16384)).s for lex in range(0, 4000, 7))
check("bound b < 0 covers every L", worst <= fused_bound(0, -16384, 0), True)


# TOP 32 ORDER
def run(packets, error_words=()):
    beats = [beat for packet in packets for beat in packet]
    return Slice(error_words).run(beats)


flat = Coefficients(100, 0, 0, 16384)
zeros = (0,) * 256
ties = [((5 + 2 * i), 10) for i in range(40)] + [(200, 50)]
load = index_packet(0, [Block(tuple(ties[i:i + 4])) for i in range(0, len(ties), 4)])
result, = run([load, query_packet(7, [Term(0, 11, 1)], 100, flat, zeros)])
check("ties: best first", [(d.doc, d.fusion.s) for d in result.ranked[:2]], [(200, 150), (5, 110)])
check("ties: lower IDs win", [d.doc for d in result.ranked[1:]], [5 + 2 * i for i in range(31)])
check("ties: entry beat", result.beats[1].value, (7 << 48) | (1 << 56) | (110 << 24) | 5)
check("ties: trailer", (result.beats[-1].value, result.beats[-1].care),
      ((1 << 62) | (7 << 48) | 32, (1 << 64) - 1))

# A failed read at rank 5 leaves it out and pulls the 33rd document in.
failed, = run([load, query_packet(7, [Term(0, 11, 1)], 100, flat, zeros)], error_words=[13])
check("failed read: left out", [d.doc for d in failed.ranked[1:]],
      [5 + 2 * i for i in range(32) if 5 + 2 * i != 13])
check("failed read: flagged", failed.read_error, True)
late, = run([load, query_packet(7, [Term(0, 11, 1)], 100, flat, zeros)], error_words=[81])
check("failed read outside the top 32", (late.read_error, late.beats[-1].care >> 8 & 1), (None, 0))

# The embedding base moves every document word.
moved, = run([load, config_packet(0x100), query_packet(7, [Term(0, 11, 1)], 100, flat, zeros)],
             error_words=[13])
check("base 1 word: not failed", (moved.read_error, moved.documents[0].word), (False, 6))


# SKIPPED BLOCK
def skip_walk(lists, weights, dense_bound, b, every_cursor):
    """Document-at-a-time walk with the block skip of the specification, for c = 0."""
    cursors = [[blocks, 0, 0] for blocks in lists]      # blocks, current block, position
    top = []
    while True:
        active = [cursor for cursor in cursors if cursor[1] < len(cursor[0])]
        if not active:
            return [(doc, s) for s, doc in top]
        threshold = top[-1][0] if len(top) == TOP_K else None

        # Block skip
        bound = sum(weight * max(impact for _, impact in blocks[block])
                    for (blocks, block, _), weight in zip(cursors, weights) if block < len(blocks))
        smallest_last = min(blocks[block][-1][0] for blocks, block, _ in active)
        if threshold is not None and fused_bound(dense_bound, b, bound) <= threshold:
            for cursor in active:
                if every_cursor or cursor[0][cursor[1]][-1][0] == smallest_last:
                    cursor[1], cursor[2] = cursor[1] + 1, 0
            continue

        # Next candidate
        doc = min(blocks[block][position][0] for blocks, block, position in active)
        lex = 0
        for cursor, weight in zip(cursors, weights):
            blocks, block, position = cursor
            if block < len(blocks) and blocks[block][position][0] == doc:
                lex += weight * blocks[block][position][1]
                position += 1
                cursor[1:] = [block + 1, 0] if position == len(blocks[block]) else [block, position]
        if threshold is not None and fused_bound(dense_bound, b, lex) <= threshold:
            continue
        top = sorted(top + [(lexical_term(b, lex), doc)], key=lambda entry: (-entry[0], entry[1]))[:TOP_K]


filler = [[(doc, 100) for doc in range(i, i + 4)] for i in range(0, 40, 4)]
long_block = [[(100, 10), (500, 60), (700, 60), (1000, 5)]]
short_blocks = [[(100, 30), (150, 20), (200, 10)], [(300, 40), (500, 200), (700, 50), (900, 20)]]
lists = [long_block, short_blocks, filler]
check("skip: U(S) <= T at the two blocks", fused_bound(0, 16384, 60 + 30) <= 100, True)


# SKIP LIMIT
# The walker decides U(S) <= T as b' x S < ((T - B + 1) << 14) - 2^13 with b' = max(b, 0), or T at
# the largest score (Kudus-HRS specification, Term walker, Block skip).
def skip_limit(dense_bound, b, lex_bound, threshold):
    negated_limit = ((dense_bound - threshold - 1) << 14) + (1 << 13)
    return threshold == SCORE_MAX or max(b, 0) * lex_bound + negated_limit < 0


def skip_limit_misses(draws=200_000, seed=7):
    draw = random.Random(seed)
    edges_b = [-32768, -1, 0, 1, 2, 8191, 8192, 16384, 32767]
    edges_score = [SCORE_MIN, SCORE_MIN + 1, -1, 0, 1, SCORE_MAX - 1, SCORE_MAX]
    edges_lex = [0, 1, 2, 255, (1 << 19) - 2, (1 << 19) - 1]
    misses = []
    for index in range(draws):
        b = draw.choice(edges_b) if index % 3 == 0 else draw.randint(-32768, 32767)
        dense_bound = draw.choice(edges_score) if index % 5 == 0 else draw.randint(SCORE_MIN, SCORE_MAX)
        lex = draw.choice(edges_lex) if index % 7 == 0 else draw.randint(0, (1 << 19) - 1)
        upper = fused_bound(dense_bound, b, lex)
        # Thresholds at the bound and its neighbours, where a wrong limit shows
        if index % 2:
            threshold = min(max(upper + draw.choice([-1, 0, 1]), SCORE_MIN), SCORE_MAX)
        else:
            threshold = draw.choice(edges_score) if index % 11 == 0 else draw.randint(SCORE_MIN, SCORE_MAX)
        if skip_limit(dense_bound, b, lex, threshold) != (upper <= threshold):
            misses.append((dense_bound, b, lex, threshold))
    return misses


check("skip limit equals U(S) <= T", skip_limit_misses()[:3], [])

blocks = long_block + short_blocks + filler
packets = [index_packet(0, [Block(tuple(postings)) for postings in blocks]),
           query_packet(1, [Term(0, 1, 1), Term(1, 2, 1), Term(3, 10, 1)], 0,
                        Coefficients(0, 0, 0, 16384), zeros)]
exhaustive = [(d.doc, d.fusion.s) for d in run(packets)[0].ranked]
check("skip: exhaustive keeps both", exhaustive[:2], [(500, 260), (700, 110)])
check("skip: rule of the specification", skip_walk(lists, [1, 1, 1], 0, 16384, False), exhaustive)
check("skip: dropping every block loses them",
      skip_walk(lists, [1, 1, 1], 0, 16384, True) == exhaustive, False)


# READ LIMIT

winners = [(doc, 200) for doc in range(TOP_K)]
losers = [(100 + doc, 10) for doc in range(200)]
chain = winners + losers
load = index_packet(0, [Block(tuple(chain[i:i + 4])) for i in range(0, len(chain), 4)])
pruned, = run([load, query_packet(1, [Term(0, len(chain) // 4, 1)], 100, flat, zeros)])
check("read limit: winners and the lag", read_limit(pruned.documents, 100, flat.b), TOP_K + READ_LAG)
check("read limit: bound above every score", read_limit(pruned.documents, SCORE_MAX, flat.b), len(chain))
failed, = run([load, query_packet(1, [Term(0, len(chain) // 4, 1)], 100, flat, zeros)], error_words=[5])
check("read limit: a failed read does not count", read_limit(failed.documents, 100, flat.b),
      TOP_K + READ_LAG + 1)



# WALK LENGTH
# Two cursors whose blocks end together on 9 and then on 19, 14 documents in all.
pairs = [[[(1, 1), (3, 1), (5, 1), (9, 1)], [(11, 1), (13, 1), (15, 1), (19, 1)]],
         [[(2, 1), (4, 1), (6, 1), (9, 1)], [(12, 1), (14, 1), (16, 1), (19, 1)]]]
check("walk: no threshold", walk_length(pairs, [1, 1], 0, 16384), 14)
check("walk: U(S) above the threshold", walk_length(pairs, [1, 1], 0, 16384, 1, lag=0, valid_after=0), 14)
check("walk: skips two candidates after each change", walk_length(pairs, [1, 1], 0, 16384, 100, lag=2,
                                                                   valid_after=0), 4)
check("walk: threshold valid after five", walk_length(pairs, [1, 1], 0, 16384, 100, lag=2, valid_after=5), 7)
# The first cursor drops its block ending on 9 while the second keeps its block ending on 30,
# so 2 and 4 still leave.
check("walk: only the block ending first", walk_length([pairs[0], [[(2, 1), (4, 1), (6, 1), (30, 1)]]], [1, 1],
                                                       0, 16384, 100, lag=1, valid_after=0), 3)

if failures:
    print(f"FAIL: {len(failures)} check(s) failed")
    sys.exit(1)
print("PASS")
