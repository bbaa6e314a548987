"""Self-test of the reference model and of the generated data files.

With --plant NAME a known fault is put into one input first, and the run
must then fail.
"""

import argparse
import sys

from model import gen_cases, icf

PLANTS = ("cull-vector", "cache-sequence", "batch")


def cull_by_table(ray_mask, ray_flags, rec):
    # the rule written as a truth table over its decisions, not as the model's branches
    ray_fo = ray_flags & 1
    ray_fno = ray_flags >> 1 & 1
    rec_fo = rec >> 9 & 1
    rec_fno = rec >> 10 & 1
    rec_opaque = rec >> 11 & 1
    opaque = [rec_opaque, 0, 1, 1][rec_fo << 1 | rec_fno] if not (ray_fo or ray_fno) else ray_fo
    hit_mask = (ray_mask & rec) & 0xFF
    hidden = rec >> 8 & 1
    skip = (ray_flags >> 5 & 1) if rec >> 12 & 1 else (ray_flags >> 4 & 1)
    cull = (ray_flags >> 2 & 1) if opaque else (ray_flags >> 3 & 1)
    return bool(hit_mask) and not hidden and not skip and not cull


def check_rule(errors):
    for rec_flags in range(32):
        for ray_flags in range(256):
            for ray_mask, rec_mask in ((0x0F, 0x01), (0xF0, 0x0F), (0x00, 0xFF)):
                rec = rec_flags << 8 | rec_mask
                if icf.survive(ray_mask, ray_flags, rec) != cull_by_table(ray_mask, ray_flags, rec):
                    errors.append(f"rule differs at flags {ray_flags:#x} record {rec:#x}")
                    return


def check_vectors(words, errors):
    combos = set()
    for word in words:
        expect = word >> 60 & 1
        ray_flags = word >> 48 & 0xFF
        ray_mask = word >> 40 & 0xFF
        instance = word >> 16 & 0xFFFFFF
        rec = word & 0xFFFF
        if icf.record(instance) != rec:
            errors.append(f"vector record of {instance:#08x} is not the L1's")
        if cull_by_table(ray_mask, ray_flags, rec) != bool(expect):
            errors.append(f"vector {word:016x} has the wrong expected bit")
        combos.add((ray_flags & 0x3F, rec >> 8 & 0x1F, bool(ray_mask & rec & 0xFF)))
    if len(combos) != 64 * 32 * 2:
        errors.append(f"vectors cover {len(combos)} of {64 * 32 * 2} flag combinations")


def check_cache(words, errors):
    # replay the sequence on a plain two-way FIFO cache written here again
    sets = {}
    group = []
    for word in words:
        group.append(word)
        if not word >> 31 & 1:
            continue
        lookups = [w for w in group if not w >> 28 & 1]
        missing = []
        for w in lookups:
            line = (w & 0xFFFFFF) >> 2
            key = (line & 3, line >> 2 & 0x7F)
            ways, victim = sets.get(key, ([None, None], 0))
            if line not in ways and line not in missing:
                missing.append(line)
            if bool(w >> 30 & 1) != (line in missing and not any(
                    (x & 0xFFFFFF) >> 2 == line and x >> 30 & 1 for x in group[:group.index(w)])):
                errors.append(f"request flag of {w:08x} disagrees")
        for line in missing:
            key = (line & 3, line >> 2 & 0x7F)
            ways, victim = sets.get(key, ([None, None], 0))
            ways = list(ways)
            ways[victim] = line
            sets[key] = (ways, victim ^ 1)
        group = []

    # review R2: three fills to one set in order keep the last two
    cache = icf.FlagCache()
    a, b, c = (0x100 << 9 | 5 << 2 | 1, 0x200 << 9 | 5 << 2 | 1, 0x300 << 9 | 5 << 2 | 1)
    if icf.requests_for_group(cache, [a << 2, b << 2, c << 2]) != [a, b, c]:
        errors.append("three cold lines must be requested once each, in order")
    if icf.requests_for_group(cache, [b << 2, c << 2, a << 2]) != [a]:
        errors.append("after fills A, B, C only A must miss")
    if cache.fill(a) is not None or cache.fill(c) is not None:
        errors.append("a fill of a present line must write nothing")


def check_batching(errors):
    candidates = []
    beats = []
    instance = icf.find_instance(3, 9, 2, lambda r: not r & icf.REC_HIDDEN and r & 0xFF)
    hidden = icf.find_instance(3, 10, 2, lambda r: bool(r & icf.REC_HIDDEN))
    for ray in range(40):
        candidates.append((instance, ray, 0xFF, 0))
        candidates.append((hidden, 0x100 + ray, 0xFF, 0))
    rays = list(range(40))
    for start, count in ((0, 32), (32, 8)):
        chunk = rays[start:start + count]
        columns = [chunk[0::2], chunk[1::2]]
        for beat in range(2):
            mask = 0
            words = [0] * 16
            for bank in range(2):
                for position in range(8):
                    column = 8 * beat + position
                    if column < len(columns[bank]):
                        entry = 8 * bank + position
                        mask |= 1 << entry
                        words[entry] = columns[bank][column]
            beats.append((beat, instance, mask, words))
    errors.extend(icf.check_batches(candidates, beats))
    if not icf.beat_mask_ok(0x00FF, 0x000F) or icf.beat_mask_ok(0x00F0, 0x0000):
        errors.append("column fill check is wrong")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plant", choices=PLANTS)
    args = parser.parse_args()
    errors = []

    vectors = gen_cases.cull_vectors()
    sequence = gen_cases.cache_sequence()
    if args.plant == "cull-vector":
        vectors[1234] ^= 1 << 60
    if args.plant == "cache-sequence":
        sequence[5] ^= 1 << 30

    check_rule(errors)
    check_vectors(vectors, errors)
    check_cache(sequence, errors)
    check_batching(errors)
    if args.plant == "batch":
        # a batch that holds a ray whose candidate was culled
        beats = [(0, 0x000104, 0x0001, [1] + [0] * 15), (1, 0x000104, 0, [0] * 16)]
        errors.extend(icf.check_batches([(0x000104, 1, 0x00, 0)], beats))

    for name, text in gen_cases.files().items():
        path = gen_cases.CASES / name
        if not path.exists() or path.read_text() != text:
            errors.append(f"tests/cases/{name} is not what model/gen_cases.py writes")

    for error in errors:
        print("FAIL", error)
    if errors:
        sys.exit(1)
    print("model self-test passed")


if __name__ == "__main__":
    main()
