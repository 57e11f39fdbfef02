import random
import sys
from pathlib import Path

import scp_model as m
from scp_model import Hit, Settings

OP_SETTINGS = 0x01
OP_BEAT = 0x02
OP_RECORD = 0x03
OP_DROPS = 0x04
OP_CASE = 0x10
OP_END = 0xFF

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def fwd(ref, offset=0, length=20):
    return Hit(ref & m.MASK32, offset, length, 0)


def rev(ref, offset=0, length=20):
    return Hit(ref & m.MASK32, offset, length, 1)


class Case:
    def __init__(self, name, hits0, hits1, settings=Settings(), slots0=None, slots1=None,
                 reserved=0, fillers=False):
        self.name = name
        self.hits0 = hits0
        self.hits1 = hits1
        self.settings = settings
        self.slots0 = slots0
        self.slots1 = slots1
        self.reserved = reserved
        self.fillers = fillers

    def beats(self, tag, rng):
        beats = []
        for mate, hits, slots in ((0, self.hits0, self.slots0), (1, self.hits1, self.slots1)):
            words = [h.pack(self.reserved) for h in hits]
            count = len(slots) if slots else max(1, (len(words) + 1) // 2)
            fillers = [(rng.getrandbits(64), rng.getrandbits(64)) for _ in range(count)] if self.fillers else None
            beats += m.mate_beats(tag, mate, words, slots, fillers)
        return beats


def single_slots(count, rng):
    # one hit per beat in either position, with some empty beats between
    slots = []
    while count:
        if rng.random() < 0.1:
            slots.append((False, False))
            continue
        slots.append((True, False) if rng.random() < 0.5 else (False, True))
        count -= 1
    return slots


def mixed_slots(count, rng):
    slots = []
    while count:
        choice = rng.choice([(True, True), (True, False), (False, True), (False, False)])
        used = sum(choice)
        if used > count:
            continue
        slots.append(choice)
        count -= used
    return slots


def directed(rng):
    cases = []
    add = cases.append

    add(Case("both mates empty", [], []))
    add(Case("mate 0 empty", [], [rev(5000)]))
    add(Case("mate 1 empty", [fwd(5000)], []))
    add(Case("one hit each, paired", [fwd(1000)], [rev(1300)]))
    add(Case("one hit each, same strand", [fwd(1000)], [fwd(1300)]))

    add(Case("negative diagonals across zero", [fwd(0, 10), fwd(5, 0), fwd(3, 40)], [rev(400)],
             Settings(gap=15)))
    add(Case("negative diagonal split", [fwd(0, 10), fwd(5, 0)], [rev(400)], Settings(gap=14)))
    add(Case("diagonal is 33 bits", [fwd(0xFFFFFFF0, 0), fwd(0, 0x10)], [],
             Settings(gap=0xFFFF)))

    add(Case("strand order", [rev(9000), fwd(20000), rev(100), fwd(300), rev(9010)],
             [fwd(500), rev(20500), fwd(9500)]))

    add(Case("gap boundary", [fwd(1000), fwd(1005), fwd(1011), fwd(1016), fwd(1022)],
             [rev(1400)], Settings(gap=5)))
    add(Case("gap zero", [fwd(1000), fwd(1000, 0, 30), fwd(1001), fwd(2001, 1000)],
             [rev(1300)], Settings(gap=0)))
    add(Case("gap at maximum", [fwd(1000), fwd(1000 + 0xFFFF), fwd(1000 + 2 * 0xFFFF + 1)],
             [rev(1300)], Settings(gap=0xFFFF, insert_max=0xFFFF)))

    add(Case("reference end 33-bit rule",
             [Hit(0xFFFFFFF0, 0, 0x20, 0), Hit(0xFFFFFFE0, 0, 0x28, 0)],
             [Hit(0x100, 0, 20, 1)], Settings(gap=0xFFFF)))
    add(Case("read end 17-bit rule",
             [Hit(0x10000, 0xFFF0, 0x20, 0), Hit(0x10008, 0xFFF8, 0x10, 0)], [rev(0x10200)]))

    add(Case("partner tie takes lowest index", [fwd(1000)],
             [rev(1300, 0, 20), rev(1400, 0, 30), rev(1500, 0, 30), rev(1600, 0, 25)]))
    add(Case("partner skips incompatible high score", [fwd(1000)],
             [rev(5000, 0, 60), rev(1300, 0, 20), fwd(1300, 0, 40)]))
    add(Case("shared partner", [fwd(1000), fwd(1200), fwd(1400)], [rev(1300, 0, 30), rev(9000)]))

    both = [fwd(1000), rev(31000)]
    other = [fwd(1500), rev(31500)]
    for bit in range(4):
        add(Case(f"orientation bit {bit}", both, other, Settings(orientation=1 << bit)))
    add(Case("orientation none", both, other, Settings(orientation=0)))
    add(Case("orientation all", both, other, Settings(orientation=0xF)))

    edge = Settings(insert_min=300, insert_max=700)
    add(Case("window edges", [fwd(1000), fwd(11000), fwd(21000), fwd(31000)],
             [rev(1300 - 20), rev(11299 - 20), rev(21700 - 20), rev(31701 - 20)], edge))
    add(Case("window at minimum and maximum", [fwd(1000)], [rev(1000, 0, 0)],
             Settings(insert_min=0, insert_max=0)))
    add(Case("empty window", [fwd(1000)], [rev(1430)], Settings(insert_min=500, insert_max=400)))
    add(Case("full window", [fwd(1000), rev(70000)], [rev(66000), fwd(5000)],
             Settings(insert_min=0, insert_max=0xFFFF, orientation=0xF)))
    add(Case("insert size wraps", [fwd(0xFFFFFF00, 0, 16)], [rev(0x10, 0, 16)],
             Settings(insert_min=0, insert_max=0xFFFF)))

    add(Case("rescue windows wrap",
             [fwd(0xFFFFFF00), rev(0x10)], [fwd(0xFFFFFFF0), rev(0x20, 0, 5)],
             Settings(insert_min=100, insert_max=1000, orientation=0)))

    add(Case("equal diagonals", [fwd(1000, 0, 10), fwd(1000, 0, 30), fwd(1020, 20, 12),
                                 fwd(1020, 20, 40)], [rev(1200)]))
    add(Case("tag and slots", [fwd(4000 + 7 * k, k) for k in range(9)],
             [rev(4300 + 5 * k, k) for k in range(7)],
             slots0=mixed_slots(9, rng), slots1=mixed_slots(7, rng), reserved=0x55, fillers=True))
    add(Case("hit 1 only", [fwd(4000), fwd(4010)], [rev(4400)],
             slots0=[(False, True), (False, True)], slots1=[(False, False), (False, True)]))

    add(Case("64 chains", [fwd(1000 * k) for k in range(64)], [rev(1000 * k + 400) for k in range(64)]))
    add(Case("65 chains", [rev(0)] + [fwd(1000 * k) for k in range(64)], [fwd(50)]))
    add(Case("128 hits in single-hit beats", [fwd(2000 + 3 * k, k % 150, 25) for k in range(128)],
             [rev(2300 + 4 * k, k % 150, 31) for k in range(128)],
             slots0=single_slots(128, rng), slots1=single_slots(128, rng)))
    add(Case("129 hits", [fwd(5000 * k) for k in range(129)], [rev(300)]))
    add(Case("200 hits, all chains", [fwd(1000 * k) for k in range(200)],
             [rev(1000 * k + 500) for k in range(130)]))
    add(Case("full score", [fwd(1000, 0, 255) for _ in range(128)],
             [rev(1100, 0, 255) for _ in range(128)], Settings(insert_max=2000)))

    add(Case("eight chains share one partner", [fwd(1000 + 40 * k, 3 * k, 20 + k) for k in range(8)],
             [rev(90000), rev(1400, 0, 30), rev(1450, 5, 60), rev(200000)]))
    add(Case("extension read extents",
             [fwd(0x30000 + 0xA5A5 + k, 0xA5A5 + k, 0x20 + k) for k in range(3)]
             + [fwd(0x50000 + 0x5A5A, 0x5A5A, 0x1E)],
             [rev(0x30400 + 0x0F0F, 0x0F0F, 0x11), rev(0x30400 + 0xFFF0, 0xFFF0, 0x1F),
              rev(0x30400 + 0xFFFF, 0xFFFF, 0x01)],
             Settings(gap=0xFFFF, insert_min=0, insert_max=0xFFFF)))
    add(Case("hits 127 and 85", [fwd(3000 + k, k) for k in range(85)] + [fwd(9000)],
             [rev(3400 + 2 * k, k) for k in range(127)], Settings(gap=2)))
    add(Case("hits 42 and 128", [fwd(5000 + k, 200 + k, 16) for k in range(42)],
             [rev(5500 + k, 300 + k, 18) for k in range(128)]))
    add(Case("rescue of 128 hits", [Hit(0x20000 + k, 0xFF80 + k, 0xC0 + k % 64, 1) for k in range(128)], [],
             Settings(insert_min=0x1234, insert_max=0x0FED)))
    add(Case("window length wraps", [fwd(70000, 0x8001, 25)], [rev(800000, 0x7FFE, 30)],
             Settings(insert_min=0xFF00, insert_max=0x0100)))
    add(Case("window length at maximum", [rev(70000, 0x3C3C, 25), fwd(10, 0xC3C3, 13)], [rev(500000, 1, 1)],
             Settings(insert_min=0, insert_max=0xFFFF)))
    return cases


def random_hits(rng, count, anchors, spread):
    hits = []
    for _ in range(count):
        strand, base, low = rng.choice(anchors)
        offset = low + rng.randrange(0, 151)
        diagonal = base + rng.randrange(0, spread)
        hits.append(Hit((diagonal + offset) & m.MASK32, offset, rng.randrange(12, 33), strand))
    return hits


def read_low(rng):
    # least read offset of a chain, near the top of the 16 bits at times so that the read end wraps
    choice = rng.randrange(4)
    if choice == 0:
        return 0
    if choice == 1:
        return 0xFFFF - 150 - rng.randrange(40)
    return rng.randrange(0, 0xFFFF - 150)


def random_cases(rng, count):
    cases = []
    for n in range(count):
        settings = Settings(gap=rng.choice([0, 4, 16, 40, 0xFFFF]),
                            insert_min=rng.randrange(0, 400), insert_max=rng.randrange(300, 1500),
                            orientation=rng.randrange(16))
        chains = rng.randrange(1, 10)
        anchors0 = [(rng.randrange(2), rng.randrange(0, 2**32), read_low(rng)) for _ in range(chains)]
        anchors1 = [(1 - s, (a + rng.randrange(-200, 1200)) & m.MASK32, read_low(rng)) for s, a, _ in anchors0]
        hits0 = random_hits(rng, rng.randrange(0, 49), anchors0, 60)
        hits1 = random_hits(rng, rng.randrange(0, 49), anchors1, 60)
        cases.append(Case(f"random {n}", hits0, hits1, settings,
                          slots0=mixed_slots(len(hits0), rng), slots1=mixed_slots(len(hits1), rng),
                          fillers=True))
    return cases


def word(op, payload):
    return f"{(op << 152) | payload:040x}"


def write(path, cases, first_tag, rng):
    lines = ["// generated by model/make_cases.py, do not edit",
             "// words: op in bits 159:152, payload below"]
    for number, case in enumerate(cases):
        tag = (first_tag + number) & 0xFF
        s = case.settings
        lines.append(f"// case {number}: {case.name}")
        lines.append(word(OP_CASE, (number << 8) | tag))
        lines.append(word(OP_SETTINGS, (s.gap << 48) | (s.insert_min << 32) | (s.insert_max << 16) | s.orientation))
        lines += [word(OP_BEAT, b) for b in case.beats(tag, rng)]
        lines += [word(OP_RECORD, r) for r in m.pair_records(tag, case.hits0, case.hits1, s)]
        hits, chains = m.drop_counts(case.hits0, case.hits1, s)
        lines.append(word(OP_DROPS, (hits << 32) | chains))
    lines.append(word(OP_END, 0))
    path.write_text("\n".join(lines) + "\n")
    return len(lines)


def main():
    rng = random.Random(20240601)
    CASES.mkdir(parents=True, exist_ok=True)
    outputs = [("directed.hex", directed(rng), 0xF0), ("random.hex", random_cases(rng, 24), 0x40)]
    for name, cases, first_tag in outputs:
        count = write(CASES / name, cases, first_tag, rng)
        print(f"{name}: {len(cases)} cases, {count} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
