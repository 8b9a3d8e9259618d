#!/usr/bin/env python3
"""Summarise a jemalloc heap profile (heap_v2) of the detailed router by allocating function.

Usage: heap_profile.py PROFILE [TOP]

The profile is a sampled dump of the live heap, written by jemalloc with MALLOC_CONF=prof:true.
Each stack's sampled bytes are scaled to an estimate of its live bytes the way jemalloc's own
jeprof does (Poisson sampling with the dump's mean interval). Addresses are named from the
dynamic symbol tables of the mapped files (nm -D), since the router's binary is stripped; an
address past the end of the symbol below it is shown as that symbol with a '+?' mark.

Printed: the estimated live heap, then the functions that hold most of it, (1) by the innermost
named frame outside the allocator and the C++ run time, and (2) by every router function (namespace
drt::) that appears anywhere in the stack, inclusive.
"""
import bisect
import math
import re
import subprocess
import sys

ALLOCATOR = re.compile(r"^(je_|imalloc|malloc|calloc|realloc|posix_memalign|aligned_alloc|"
                       r"operator new|__gnu_cxx::new_allocator|std::allocator|std::__new_allocator|"
                       r"std::_Vector_base|std::vector<.*>::_M_|std::_Rb_tree<.*>::_M_|"
                       r"std::__cxx11::basic_string<.*>::_M_|std::_Hashtable<.*>::_M_|"
                       r"std::deque<.*>::_M_|std::_Deque_base|std::__detail::_Hashtable_alloc)")


class Symbols:
    """Dynamic symbols of one mapped file, looked up by file address."""

    def __init__(self, path):
        self.starts, self.ends, self.names = [], [], []
        try:
            out = subprocess.run(["nm", "-D", "--defined-only", "-S", "-C", path], check=True,
                                 capture_output=True, text=True).stdout
        except (OSError, subprocess.CalledProcessError) as error:
            sys.exit(f"heap_profile.py: nm failed on {path}: {error}")
        rows = []
        for line in out.splitlines():
            parts = line.split(" ", 3)
            if len(parts) == 4 and parts[2] in "TtWwiI":
                rows.append((int(parts[0], 16), int(parts[1], 16), parts[3]))
        rows.sort()
        for start, size, name in rows:
            self.starts.append(start)
            self.ends.append(start + size)
            self.names.append(name)

    def name(self, address):
        i = bisect.bisect_right(self.starts, address) - 1
        if i < 0:
            return "?"
        if address < self.ends[i]:
            return self.names[i]
        return self.names[i] + "+?"


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    path = sys.argv[1]
    top = int(sys.argv[2]) if len(sys.argv) == 3 else 25
    with open(path) as file:
        text = file.read()
    head, _, maps = text.partition("MAPPED_LIBRARIES:")
    lines = head.splitlines()
    match = re.match(r"heap_v2/(\d+)$", lines[0])
    if not match or not maps:
        sys.exit(f"heap_profile.py: {path} is not a complete heap_v2 profile")
    period = int(match.group(1))

    # Mappings: file, base address (start minus file offset) and range.
    mappings = []
    for line in maps.splitlines():
        parts = line.split()
        if len(parts) < 6 or "x" not in parts[1] or not parts[5].startswith("/"):
            continue
        start, end = (int(x, 16) for x in parts[0].split("-"))
        mappings.append((start, end, start - int(parts[2], 16), parts[5]))
    mappings.sort()
    tables = {}

    def frame_name(address):
        address -= 1
        for start, end, base, file in mappings:
            if start <= address < end:
                if file not in tables:
                    tables[file] = Symbols(file)
                # The PIE's and libraries' segments are mapped at their file offsets.
                return tables[file].name(address - base)
        return "?"

    names = {}
    innermost, inclusive = {}, {}
    total = 0.0
    stack = None
    for line in lines[1:]:
        if line.startswith("@"):
            stack = [int(x, 16) for x in line[1:].split()]
            continue
        match = re.match(r"\s+t\*: (\d+): (\d+) ", line)
        if not match or stack is None:
            continue
        count, size = int(match.group(1)), int(match.group(2))
        if count == 0:
            stack = None
            continue
        mean = size / count
        live = size / (1 - math.exp(-mean / period))
        total += live
        frames = []
        for address in stack:
            if address not in names:
                names[address] = frame_name(address)
            frames.append(names[address])
        inner = next((f for f in frames if not ALLOCATOR.match(f) and not f.endswith("?")),
                     "?")
        innermost[inner] = innermost.get(inner, 0) + live
        for f in set(frames):
            if f.startswith("drt::"):
                inclusive[f] = inclusive.get(f, 0) + live
        stack = None
    if total == 0:
        sys.exit(f"heap_profile.py: {path} holds no sampled allocation")

    def short(name):
        return re.sub(r"\(.*", "", name)[:90]

    print(f"{path}: estimated live heap {total / 2**20:,.0f} MB (sample period {period} bytes)")
    print(f"\nBy innermost named function outside the allocator (top {top}):")
    for name, live in sorted(innermost.items(), key=lambda kv: -kv[1])[:top]:
        print(f"  {live / 2**20:10,.0f} MB  {100 * live / total:5.1f}%  {short(name)}")
    print(f"\nBy router function anywhere in the stack, inclusive (top {top}):")
    for name, live in sorted(inclusive.items(), key=lambda kv: -kv[1])[:top]:
        print(f"  {live / 2**20:10,.0f} MB  {100 * live / total:5.1f}%  {short(name)}")


if __name__ == "__main__":
    main()
