#!/usr/bin/env python3
"""DSLASH test case generator."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dslash_model as model

CASES_DIRECTORY = os.path.join(model.REPOSITORY, "tests", "cases")
SIZE_LIMIT_PER_OUTPUT_PLANE = 600_000


# Random parts

def uniform_part(rng):
    return rng.randrange(-32768, 32768)


def extreme_part(rng):
    choice = rng.randrange(16)
    if choice < 3:
        return -32768
    if choice == 3:
        return 32767
    if choice == 4:
        return 0
    if choice == 5:
        return -1
    return uniform_part(rng)


def scaled_part(rng, bits):
    if bits == 0:
        return 0
    return rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))


def random_matrices(rng, part):
    return [[[(part(rng), part(rng)) for _ in range(3)] for _ in range(3)]
            for _ in range(model.HOPS)]


def zero_matrices():
    return [[[(0, 0)] * 3 for _ in range(3)] for _ in range(model.HOPS)]


def empty_vectors(planes):
    return [[[None] * model.SITES_PER_PLANE for _ in range(model.RHS_COUNT)]
            for _ in range(planes)]


def fill_links(rng, part, planes):
    return {plane: [random_matrices(rng, part) for _ in range(model.SITES_PER_PLANE)]
            for plane in model.output_planes(planes)}


# Cases random and long

def random_case(rng, planes):
    vectors = empty_vectors(planes)
    for plane in range(planes):
        for rhs in range(model.RHS_COUNT):
            for address in range(model.SITES_PER_PLANE):
                mantissas = tuple(uniform_part(rng) for _ in range(6))
                vectors[plane][rhs][address] = (mantissas, rng.randint(120, 136))
    return vectors, fill_links(rng, uniform_part, planes)


# Case pointsource

# Large vectors as (rhs, plane, address), no two in one site's neighbors.
POINT_SOURCES = [
    (0, 3, 85), (0, 6, 10),
    (1, 4, 170), (1, 0, 200),
    (2, 2, 37), (2, 5, 240),
    (3, 1, 128), (3, 7, 64),
]


def pointsource_case(rng, planes):
    vectors = empty_vectors(planes)
    for plane in range(planes):
        for rhs in range(model.RHS_COUNT):
            for address in range(model.SITES_PER_PLANE):
                mantissas = tuple(uniform_part(rng) for _ in range(6))
                vectors[plane][rhs][address] = (mantissas, 100)
    for rhs, plane, address in POINT_SOURCES:
        mantissas, _ = vectors[plane][rhs][address]
        vectors[plane][rhs][address] = (mantissas, 140)
    return vectors, fill_links(rng, uniform_part, planes)


# Case extremes

ZERO_LINK_SITES = [(3, 17), (4, 222)]

# Single-element sites as (plane, address, hop, a_re, a_im, b_re, b_im).
# The neighbor's component 0 in RHS 3 is (a_re, a_im), and W[hop][0][0] is
# (b_re, b_im), so row 0 of RHS 3 holds one known product.
CORNER_SITES = [
    (3, 5, 0, 32767, -2, 32767, 32767),          # 2^30 - 1 rounds to 32768
    (3, 42, 0, 32767, -23, 32767, 2137),         # 2^30 - 2^14 rounds to 32768
    (3, 99, 0, 32767, -2, 32767, 24575),         # 2^30 - 2^14 - 1 rounds to 32767
    (3, 140, 0, -32768, -1, 32767, -32768),      # -2^30
    (3, 187, 0, -32768, 5, 32767, 3277),         # -2^30 + 2^14 - 1 rounds to -32768
    (3, 230, 0, -3, 0, 10923, 0),                # -32769, tie at k = 1
    (4, 9, 0, 3, 0, 10923, 0),                   # 32769, tie at k = 1
    (4, 54, 0, -32768, -32768, -32768, -32768),  # imaginary part 2^31
    (4, 101, 1, -32768, -32768, -32768, -32768), # backward, real part -2^31
    (4, 146, 1, 32767, 2, -32767, -32767),       # backward, 2^30 - 1 after negation
    (4, 195, 0, -32768, -1, 32767, 16384),       # -2^30 + 3 * 2^14, tie at k = 15
]

CORNER_EXPONENT = 200


def extremes_case(rng, planes):
    vectors = empty_vectors(planes)
    for plane in range(planes):
        for address in range(model.SITES_PER_PLANE):
            # draw RHS 0 near the top of the range, mostly saturating
            mantissas = tuple(extreme_part(rng) for _ in range(6))
            if rng.randrange(8) == 0:
                mantissas = (0,) * 6
            vectors[plane][0][address] = (mantissas, rng.randint(245, 255))

            # draw RHS 1 small vectors near zero, often flushing
            bits = rng.randint(0, 8)
            mantissas = tuple(scaled_part(rng, bits) for _ in range(6))
            vectors[plane][1][address] = (mantissas, rng.randint(0, 6))

            # draw RHS 2 small vectors near 255 beside large vectors near 0
            if rng.randrange(2):
                bits = rng.randint(0, 14)
                mantissas = tuple(scaled_part(rng, bits) for _ in range(6))
                exponent = rng.randint(250, 255)
            else:
                mantissas = tuple(extreme_part(rng) for _ in range(6))
                exponent = rng.randint(0, 5)
            if rng.randrange(8) == 0:
                mantissas = (0,) * 6
            vectors[plane][2][address] = (mantissas, exponent)

            # draw RHS 3 at one exponent, for the rounding corners
            mantissas = tuple(uniform_part(rng) for _ in range(6))
            vectors[plane][3][address] = (mantissas, CORNER_EXPONENT)

    links = fill_links(rng, extreme_part, planes)
    for plane, address in ZERO_LINK_SITES:
        links[plane][address] = zero_matrices()

    # place the corner products
    used = set()
    for plane, address, hop, a_re, a_im, b_re, b_im in CORNER_SITES:
        neighbor = model.neighbor(plane, address, hop)
        assert neighbor not in used
        used.add(neighbor)
        neighbor_plane, neighbor_address = neighbor
        mantissas, exponent = vectors[neighbor_plane][3][neighbor_address]
        vectors[neighbor_plane][3][neighbor_address] = ((a_re, a_im) + mantissas[2:], exponent)
        matrices = zero_matrices()
        matrices[hop][0][0] = (b_re, b_im)
        links[plane][address] = matrices
    return vectors, links


# Plane endings
# Each plane of the stream ends with the last words of one RHS, so that this RHS
# completes the plane well after the others. Its partition then holds up the first
# site of any output plane that waits for this plane.
CLOSING_WORDS = 16


def close_planes(words, offset):
    """Move the last CLOSING_WORDS words of RHS (plane + offset) mod 4 to the end of each plane."""
    words_per_plane = model.RHS_COUNT * model.SITES_PER_PLANE
    closed = []
    for first in range(0, len(words), words_per_plane):
        plane_words = words[first:first + words_per_plane]
        closing_rhs = (first // words_per_plane + offset) % model.RHS_COUNT
        positions = [index for index, word in enumerate(plane_words)
                     if model.decode_vector(word)[2] == closing_rhs][-CLOSING_WORDS:]
        moved = set(positions)
        closed.extend(word for index, word in enumerate(plane_words) if index not in moved)
        closed.extend(plane_words[index] for index in positions)
    return closed


# Seed, builder, planes per sweep and plane-ending offset
# Thirteen planes give output planes 3 to 9, so planes 8 to 12 must wait for the
# reads of output planes 3 to 7, and output planes 8 and 9 sit in banks 0 and 1
# after the bank index wraps. A sweep's first site waits for plane 6, which the
# offsets close with RHS 0, 1, 2 and 3 in random, long, pointsource and extremes.
# The long case also closes plane 9, where the bench starves the window, with RHS 0.
CASES = {
    "random": (0x5EED0001, random_case, 8, 2),
    "pointsource": (0x5EED0002, pointsource_case, 8, 0),
    "extremes": (0x5EED0003, extremes_case, 8, 1),
    "long": (0x5EED0004, random_case, 13, 3),
}


def build_case(name, lanes):
    """Return the case's file texts and its results."""
    seed, builder, planes, closing_offset = CASES[name]
    rng = random.Random(seed)
    vectors, links = builder(rng, planes)

    results = model.compute_sweep(vectors, links)
    reserved_seed = seed + 1 if builder is random_case else None
    vector_words = close_planes(model.vector_stream(vectors, seed + 2, reserved_seed), closing_offset)
    flits = model.link_stream(links, planes, lanes)
    words = model.result_words(results)
    meta = [planes, len(vector_words), len(flits), len(words)]

    texts = {
        "vectors.hex": model.format_hex(vector_words, model.VECTOR_DIGITS),
        "links.hex": model.format_hex(flits, model.FLIT_DIGITS),
        "results.hex": model.format_hex(words, model.VECTOR_DIGITS),
        "meta.hex": model.format_hex(meta, model.META_DIGITS),
    }
    return texts, results, planes


def summarize(results):
    counts = {
        "flushed": sum(result.flushed for *_, result in results),
        "saturated": sum(result.saturated for *_, result in results),
        "clamped": sum(any(result.clamped) for *_, result in results),
        "exponent 0": sum(not result.flushed and result.final_exponent == 0
                          for *_, result in results),
        "exponent 255": sum(not result.saturated and result.final_exponent == 255
                            for *_, result in results),
        "zero": sum(not result.flushed and not any(result.mantissas)
                    for *_, result in results),
    }
    references = sorted({result.reference for *_, result in results})
    return counts, references


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", default=list(CASES),
                        help="cases to write (default: all)")
    parser.add_argument("--out", default=CASES_DIRECTORY,
                        help="output directory (default: tests/cases)")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing them, "
                             "and exit 1 on any difference")
    arguments = parser.parse_args()

    lanes = model.read_lanes()
    print(f"make_cases: LANES = {lanes}")
    failures = 0
    for name in arguments.names:
        if name not in CASES:
            parser.error(f"unknown case {name}")
        print(f"make_cases: building {name}")
        texts, results, planes = build_case(name, lanes)
        directory = os.path.join(arguments.out, name)
        size = sum(len(text) for text in texts.values())

        # compare or write
        if arguments.check:
            for filename, text in texts.items():
                path = os.path.join(directory, filename)
                if not os.path.exists(path):
                    print(f"make_cases: FAIL {path} is missing")
                    failures += 1
                    continue
                with open(path) as handle:
                    if handle.read() != text:
                        print(f"make_cases: FAIL {path} differs from the generator")
                        failures += 1
        else:
            os.makedirs(directory, exist_ok=True)
            for filename, text in texts.items():
                with open(os.path.join(directory, filename), "w", newline="\n") as handle:
                    handle.write(text)

        size_limit = len(model.output_planes(planes)) * SIZE_LIMIT_PER_OUTPUT_PLANE
        if size > size_limit:
            print(f"make_cases: FAIL {name} is {size} bytes, over {size_limit}")
            failures += 1
        counts, references = summarize(results)
        print(f"make_cases: {name}: {len(results)} results, {size} bytes, "
              + ", ".join(f"{key} {value}" for key, value in counts.items()))
        print(f"make_cases: {name}: reference exponents {references[0]} to {references[-1]}")

    if failures:
        print(f"make_cases: {failures} failures")
        return 1
    print("make_cases: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
