MASK32 = 0xFFFFFFFF

# candidate and record fields
RAY_FORCE_OPAQUE = 0x01
RAY_FORCE_NON_OPAQUE = 0x02
RAY_CULL_OPAQUE = 0x04
RAY_CULL_NON_OPAQUE = 0x08
RAY_SKIP_TRIANGLES = 0x10
RAY_SKIP_PROCEDURAL = 0x20

REC_HIDDEN = 1 << 8
REC_FORCE_OPAQUE = 1 << 9
REC_FORCE_NON_OPAQUE = 1 << 10
REC_OPAQUE = 1 << 11
REC_PROCEDURAL = 1 << 12

SETS = 128
WAYS = 2
BATCH_ENTRIES = 32
BEAT_ENTRIES = 16


def mix(value):
    x = (value ^ 0x5A17C3E1) & MASK32
    x = (x * 0x9E3779B1) & MASK32
    x ^= x >> 15
    x = (x * 0x85EBCA77) & MASK32
    x ^= x >> 13
    return x & MASK32


def bit(value, index):
    return (value >> index) & 1


def record(instance):
    # the bench's L1 holds these records, so every result is computable
    h = mix(instance & 0xFFFFFF)
    mask = h & 0xFF
    hidden = bit(h, 8) & bit(h, 16) & bit(h, 17)
    force_opaque = bit(h, 9) & bit(h, 18)
    force_non_opaque = bit(h, 10) & bit(h, 19)
    opaque = bit(h, 11)
    procedural = bit(h, 12) & bit(h, 20)
    reserved = (h >> 13) & 0x7
    return (mask | hidden << 8 | force_opaque << 9 | force_non_opaque << 10
            | opaque << 11 | procedural << 12 | reserved << 13)


def survive(ray_mask, ray_flags, rec):
    if ray_flags & RAY_FORCE_OPAQUE:
        opaque = True
    elif ray_flags & RAY_FORCE_NON_OPAQUE:
        opaque = False
    elif rec & REC_FORCE_OPAQUE:
        opaque = True
    elif rec & REC_FORCE_NON_OPAQUE:
        opaque = False
    else:
        opaque = bool(rec & REC_OPAQUE)
    if ray_mask & rec & 0xFF == 0:
        return False
    if rec & REC_HIDDEN:
        return False
    if rec & REC_PROCEDURAL:
        skipped = bool(ray_flags & RAY_SKIP_PROCEDURAL)
    else:
        skipped = bool(ray_flags & RAY_SKIP_TRIANGLES)
    if skipped:
        return False
    culled = ray_flags & (RAY_CULL_OPAQUE if opaque else RAY_CULL_NON_OPAQUE)
    return not culled


def line_of(instance):
    return (instance >> 2) & 0x3FFFFF


def partition_of(instance):
    return (instance >> 2) & 0x3


def set_of(instance):
    return (instance >> 4) & 0x7F


def tag_of(instance):
    return (instance >> 11) & 0x1FFF


def make_instance(tag, set_index, partition, index):
    return (tag << 11) | (set_index << 4) | (partition << 2) | index


def fill_data(line):
    data = 0
    for index in range(4):
        data |= record((line << 2) | index) << (16 * index)
    return data


class FlagCache:
    """Lines held by the four partitions, as the ports see them.

    Two ways a set, first-in first-out replacement that moves only on a
    fill that writes, and a fill of a line already present writes nothing.
    """

    def __init__(self):
        self.ways = {}
        self.victim = {}

    def _key(self, line):
        return (line & 0x3, (line >> 2) & 0x7F)

    def present(self, line):
        return line in self.ways.get(self._key(line), [None, None])

    def fill(self, line):
        key = self._key(line)
        ways = self.ways.setdefault(key, [None, None])
        if line in ways:
            return None
        way = self.victim.get(key, 0)
        evicted = ways[way]
        ways[way] = line
        self.victim[key] = way ^ 1
        return evicted

    def clear(self):
        self.ways.clear()
        self.victim.clear()


def requests_for_group(cache, instances):
    """Lines that one quiescent group must request, in order.

    Every candidate of the group looks up before any of the group's fills
    returns, and the fills return in request order.
    """
    requested = []
    for instance in instances:
        line = line_of(instance)
        if not cache.present(line) and line not in requested:
            requested.append(line)
    for line in requested:
        cache.fill(line)
    return requested


def beat_mask_ok(mask0, mask1):
    """Both beats of a batch fill each bank column from entry 0 upward."""
    for shift in (0, 8):
        column = ((mask0 >> shift) & 0xFF) | (((mask1 >> shift) & 0xFF) << 8)
        if column & (column + 1):
            return False
    return True


def check_batches(candidates, beats):
    """Compare the batches seen at the port with the accepted candidates.

    candidates: (instance, ray, ray_mask, ray_flags) in acceptance order.
    beats: (last, instance, mask, rays) with rays a list of 16 ray IDs.
    Returns a list of error strings, empty when every survivor appears
    exactly once in a batch of its own instance and no culled ray appears.
    """
    errors = []
    expected = {}
    for instance, ray, ray_mask, ray_flags in candidates:
        if survive(ray_mask, ray_flags, record(instance)):
            key = (instance, ray)
            expected[key] = expected.get(key, 0) + 1
    if len(beats) % 2:
        errors.append("odd number of beats")
    for first in range(0, len(beats) - 1, 2):
        last0, instance0, mask0, rays0 = beats[first]
        last1, instance1, mask1, rays1 = beats[first + 1]
        if last0 or not last1:
            errors.append(f"beat {first}: batch_last out of place")
        if instance0 != instance1:
            errors.append(f"beat {first}: instance changes within a batch")
        if not beat_mask_ok(mask0, mask1):
            errors.append(f"beat {first}: mask is not filled from entry 0")
        if mask0 == 0 and mask1 == 0:
            errors.append(f"beat {first}: empty batch")
        for mask, rays in ((mask0, rays0), (mask1, rays1)):
            for entry in range(BEAT_ENTRIES):
                if not (mask >> entry) & 1:
                    continue
                key = (instance0, rays[entry])
                if expected.get(key, 0) == 0:
                    errors.append(f"ray {key[1]:#06x} of instance {key[0]:#08x} not expected")
                else:
                    expected[key] -= 1
    for key, count in expected.items():
        if count:
            errors.append(f"ray {key[1]:#06x} of instance {key[0]:#08x} lost")
    return errors


def find_instance(partition, set_index, index, predicate, start_tag=0, exclude=()):
    for step in range(1 << 13):
        tag = (start_tag + step) & 0x1FFF
        instance = make_instance(tag, set_index, partition, index)
        if instance in exclude:
            continue
        if predicate(record(instance)):
            return instance
    raise ValueError("no instance satisfies the predicate")
