import random
import sys

POSTINGS = 4
LATENCY = 2          # grant in g, capture at the end of g + 2


# k cursors read lists of full blocks with the same documents, so every candidate advances all
# of them. Candidates are counted after start-up. slots is the prefetched blocks of every cursor,
# or a list with one count for each cursor. holds stops the advance in the first cycles, as a
# full candidate queue does while refills go on, and candidates are counted once it has ended.
def rate(cursors, slots, order, postings=POSTINGS, measured=100, holds=()):
    slots = list(slots)[:cursors] if isinstance(slots, (list, tuple)) else [slots] * cursors
    held = [0] * cursors
    in_flight = [0] * cursors
    has_head = [False] * cursors
    position = [0] * cursors
    captures = []
    candidates = 0
    first = None

    for cycle in range(100_000):
        asking = [held[c] + in_flight[c] < slots[c] for c in range(cursors)]
        if order == "empty first":
            ranked = sorted(range(cursors), key=lambda c: (held[c] != 0, c))
        elif order == "waiting first":
            ranked = sorted(range(cursors), key=lambda c: (has_head[c], held[c] != 0, c))
        else:
            ranked = range(cursors)
        grant = next((c for c in ranked if asking[c]), None)

        arrived = [c for c, at in captures if at == cycle]
        captures = [(c, at) for c, at in captures if at != cycle]

        # WALK
        go = all(has_head) and not (cycle < len(holds) and holds[cycle])
        load = [False] * cursors
        next_head = list(has_head)
        next_position = list(position)
        for c in range(cursors):
            if go and position[c] < postings - 1:
                next_position[c] = position[c] + 1
            elif go or not has_head[c]:
                load[c] = held[c] > 0
                next_head[c] = load[c]
                next_position[c] = 0
        if go and cycle >= len(holds):
            candidates += 1
            if candidates == measured:
                first = cycle
            if candidates == 5 * measured:
                return 4 * measured / (cycle - first)

        # COUNTS
        for c in range(cursors):
            held[c] += (c in arrived) - load[c]
            in_flight[c] += (grant == c) - (c in arrived)
        if grant is not None:
            captures.append((grant, cycle + LATENCY))
        has_head = next_head
        position = next_position

    raise RuntimeError(f"walk of {cursors} cursors did not reach {5 * measured} candidates")


# The lowest rate over walks resumed after random holds, each a random length and density
def resumed(cursors, order, walks=400, seed=1):
    draw = random.Random(seed)
    lowest = 1.0
    for _ in range(walks):
        length = draw.randint(1, 80)
        density = draw.random()
        holds = [draw.random() < density for _ in range(length)]
        lowest = min(lowest, rate(cursors, 2, order, holds=holds))
    return lowest


def main():
    print("cursors  target  one block  two, lowest first  two, empty first  two, waiting first")
    print("                                               start   resumed   start   resumed")
    for cursors in range(1, 9):
        target = min(1.0, POSTINGS / cursors)
        print(f"{cursors:7d}  {target:6.3f}  {rate(cursors, 1, 'lowest first'):9.3f}"
              f"  {rate(cursors, 2, 'lowest first'):17.3f}"
              f"  {rate(cursors, 2, 'empty first'):6.3f}  {resumed(cursors, 'empty first'):8.3f}"
              f"  {rate(cursors, 2, 'waiting first'):6.3f}  {resumed(cursors, 'waiting first'):8.3f}")
    # A second block on the first cursors only, with the empty-first grant
    print()
    print("cursors  target  two on cursors 0 to 3  two on cursors 0 and 1")
    for cursors in range(1, 9):
        target = min(1.0, POSTINGS / cursors)
        print(f"{cursors:7d}  {target:6.3f}  {rate(cursors, [2] * 4 + [1] * 4, 'empty first'):21.3f}"
              f"  {rate(cursors, [2] * 2 + [1] * 6, 'empty first'):22.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
