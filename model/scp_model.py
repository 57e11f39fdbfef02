from dataclasses import dataclass, field

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF

MAX_HITS = 128
MAX_CHAINS = 64

TYPE_PAIR = 0
TYPE_RESCUE = 1
TYPE_END = 2
TYPE_EXTENSION = 3

CREDITS = 12
BLOCK_LATENCY = 5
SEEDER_LOOP = 7


@dataclass(frozen=True)
class Hit:
    ref: int
    offset: int
    length: int
    strand: int

    def pack(self, reserved=0):
        return ((reserved & 0x7F) << 57) | ((self.strand & 1) << 56) | ((self.length & 0xFF) << 48) \
            | ((self.offset & MASK16) << 32) | (self.ref & MASK32)

    @staticmethod
    def unpack(word):
        return Hit(word & MASK32, (word >> 32) & MASK16, (word >> 48) & 0xFF, (word >> 56) & 1)

    @property
    def diagonal(self):
        return self.ref - self.offset


@dataclass(frozen=True)
class Settings:
    gap: int = 16
    insert_min: int = 100
    insert_max: int = 1000
    orientation: int = 0x6


@dataclass
class Chain:
    strand: int
    ref_start: int
    ref_end: int
    read_start: int
    read_end: int
    score: int
    hits: int


@dataclass
class Mate:
    chains: list = field(default_factory=list)
    hits_dropped: int = 0
    chains_dropped: int = 0

    @property
    def too_many_hits(self):
        return self.hits_dropped > 0

    @property
    def too_many_chains(self):
        return self.chains_dropped > 0


def make_chain(hits):
    return Chain(
        strand=hits[0].strand,
        ref_start=min(h.ref for h in hits),
        ref_end=max(h.ref + h.length for h in hits) & MASK32,
        read_start=min(h.offset for h in hits),
        read_end=max(h.offset + h.length for h in hits) & MASK16,
        score=sum(h.length for h in hits),
        hits=len(hits),
    )


def chain_mate(hits, gap):
    kept = list(hits[:MAX_HITS])
    mate = Mate(hits_dropped=len(hits) - len(kept))

    # walk in strand, diagonal order
    groups = []
    previous = None
    for hit in sorted(kept, key=lambda h: (h.strand, h.diagonal)):
        joins = previous is not None and hit.strand == previous.strand \
            and hit.diagonal - previous.diagonal <= gap
        if joins:
            groups[-1].append(hit)
        else:
            groups.append([hit])
        previous = hit

    mate.chains = [make_chain(g) for g in groups[:MAX_CHAINS]]
    mate.chains_dropped = len(groups) - len(mate.chains)
    return mate


def insert_size(first, second):
    return (max(first.ref_end, second.ref_end) - min(first.ref_start, second.ref_start)) & MASK32


def compatible(first, second, settings):
    if not (settings.orientation >> (2 * first.strand + second.strand)) & 1:
        return False
    return settings.insert_min <= insert_size(first, second) <= settings.insert_max


def partner(first, mate1_chains, settings):
    best = None
    for j, second in enumerate(mate1_chains):
        if compatible(first, second, settings):
            if best is None or second.score > mate1_chains[best].score:
                best = j
    return best


def rescue_window(chain, settings):
    if chain.strand == 0:
        start = chain.ref_start + settings.insert_min
        end = chain.ref_start + settings.insert_max
    else:
        start = chain.ref_end - settings.insert_max
        end = chain.ref_end - settings.insert_min
    return start & MASK32, end & MASK32


def window_length(settings):
    return (settings.insert_max - settings.insert_min) & MASK16


def pair_record(tag, i, j, first, second):
    return (TYPE_PAIR << 126) | (tag << 118) | (i << 112) | (j << 106) \
        | (first.strand << 105) | (second.strand << 104) \
        | (first.ref_start << 72) | (second.ref_start << 40) \
        | ((insert_size(first, second) & MASK16) << 24) \
        | (((first.score + second.score) & MASK16) << 8)


def extension_record(tag, first, second):
    return (TYPE_EXTENSION << 126) | (tag << 118) \
        | (first.read_start << 102) | (first.read_end << 86) | (first.hits << 78) \
        | (second.read_start << 62) | (second.read_end << 46) | (second.hits << 38)


def rescue_record(tag, mate, index, chain, settings):
    start, _ = rescue_window(chain, settings)
    return (TYPE_RESCUE << 126) | (tag << 118) | (mate << 117) | (index << 111) \
        | (chain.strand << 110) | (start << 78) | (window_length(settings) << 62) \
        | (chain.score << 47) | (chain.read_start << 31) | (chain.read_end << 15) | (chain.hits << 7)


def end_record(tag, mate0, mate1, pairs):
    return (TYPE_END << 126) | (tag << 118) | (len(mate0.chains) << 111) \
        | (len(mate1.chains) << 104) | (pairs << 97) \
        | (int(mate0.too_many_hits) << 96) | (int(mate1.too_many_hits) << 95) \
        | (int(mate0.too_many_chains) << 94) | (int(mate1.too_many_chains) << 93)


def pair_records(tag, hits0, hits1, settings=Settings()):
    mate0 = chain_mate(hits0, settings.gap)
    mate1 = chain_mate(hits1, settings.gap)
    records = []
    partnered = set()
    pairs = 0
    for i, first in enumerate(mate0.chains):
        j = partner(first, mate1.chains, settings)
        if j is None:
            records.append(rescue_record(tag, 0, i, first, settings))
        else:
            records.append(pair_record(tag, i, j, first, mate1.chains[j]))
            records.append(extension_record(tag, first, mate1.chains[j]))
            partnered.add(j)
            pairs += 1
    for j, second in enumerate(mate1.chains):
        if j not in partnered:
            records.append(rescue_record(tag, 1, j, second, settings))
    records.append(end_record(tag, mate0, mate1, pairs))
    return records


def drop_counts(hits0, hits1, settings=Settings()):
    mates = [chain_mate(h, settings.gap) for h in (hits0, hits1)]
    return sum(m.hits_dropped for m in mates), sum(m.chains_dropped for m in mates)


def record_fields(record):
    kind = record >> 126
    fields = {"type": kind, "tag": (record >> 118) & 0xFF}
    if kind == TYPE_PAIR:
        fields.update(index0=(record >> 112) & 0x3F, index1=(record >> 106) & 0x3F,
                      strand0=(record >> 105) & 1, strand1=(record >> 104) & 1,
                      start0=(record >> 72) & MASK32, start1=(record >> 40) & MASK32,
                      insert=(record >> 24) & MASK16, score=(record >> 8) & MASK16)
    elif kind == TYPE_RESCUE:
        fields.update(mate=(record >> 117) & 1, index=(record >> 111) & 0x3F,
                      strand=(record >> 110) & 1, start=(record >> 78) & MASK32,
                      length=(record >> 62) & MASK16, score=(record >> 47) & 0x7FFF,
                      read_start=(record >> 31) & MASK16, read_end=(record >> 15) & MASK16,
                      hits=(record >> 7) & 0xFF)
    elif kind == TYPE_EXTENSION:
        fields.update(read_start0=(record >> 102) & MASK16, read_end0=(record >> 86) & MASK16,
                      hits0=(record >> 78) & 0xFF, read_start1=(record >> 62) & MASK16,
                      read_end1=(record >> 46) & MASK16, hits1=(record >> 38) & 0xFF)
    elif kind == TYPE_END:
        fields.update(chains0=(record >> 111) & 0x7F, chains1=(record >> 104) & 0x7F,
                      pairs=(record >> 97) & 0x7F, many_hits0=(record >> 96) & 1,
                      many_hits1=(record >> 95) & 1, many_chains0=(record >> 94) & 1,
                      many_chains1=(record >> 93) & 1)
    return fields


def beat(tag, mate, hit0=None, hit1=None, last_mate=False, last_pair=False, filler=(0, 0)):
    word0 = hit0 if hit0 is not None else filler[0]
    word1 = hit1 if hit1 is not None else filler[1]
    return (word0 & (2**64 - 1)) | ((word1 & (2**64 - 1)) << 64) | (tag << 128) | (mate << 136) \
        | (int(hit0 is not None) << 137) | (int(hit1 is not None) << 138) \
        | (int(last_mate) << 139) | (int(last_pair) << 140)


def mate_beats(tag, mate, words, slots=None, fillers=None):
    # slots lists, for each beat, which of its two hits carry a hit
    if slots is None:
        slots = [(True, True)] * (len(words) // 2) + ([(True, False)] if len(words) % 2 else [])
    if not slots:
        slots = [(False, False)]
    beats = []
    position = 0
    for n, (use0, use1) in enumerate(slots):
        hit0 = hit1 = None
        if use0:
            hit0 = words[position]
            position += 1
        if use1:
            hit1 = words[position]
            position += 1
        last = n == len(slots) - 1
        filler = fillers[n] if fillers else (0, 0)
        beats.append(beat(tag, mate, hit0, hit1, last, last and mate == 1, filler))
    if position != len(words):
        raise ValueError("slots do not match the hit count")
    return beats


def pair_beats(tag, words0, words1, slots0=None, slots1=None):
    return mate_beats(tag, 0, words0, slots0) + mate_beats(tag, 1, words1, slots1)


def standing_queue_latency(loop, block_latency=BLOCK_LATENCY):
    return max(block_latency, CREDITS - loop)


def credit_latencies(loop, beats, stall=(0, 0), block_latency=BLOCK_LATENCY):
    """Edge-level model of the credit loop after rst_n, with R at edge 0.

    Returns (sample edge, credit edge) for each beat. A beat's credit shares
    hit_credit with the initial credits, so no beat leaves before edge 36.
    """
    pending = list(range(25, 25 + CREDITS))
    usable = []
    queue = []
    sent = 0
    result = []
    edge = 25
    while len(result) < beats:
        # seeder samples credits and sends one beat per credit after its loop
        while pending and pending[0] == edge:
            usable.append(pending.pop(0) + loop)
        if usable and usable[0] <= edge and sent < beats:
            usable.pop(0)
            queue.append(edge)
            sent += 1

        # head leaves after the internal latency unless stalled
        stalled = stall[0] <= edge < stall[1]
        ready = queue and edge >= queue[0] + block_latency - 1 and edge >= 25 + CREDITS - 1
        if ready and not stalled:
            arrival = queue.pop(0)
            result.append((arrival, edge + 1))
            pending.append(edge + 1)
        edge += 1
    return result
