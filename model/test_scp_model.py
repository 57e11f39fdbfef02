import random
import unittest

import scp_model as m
from scp_model import Hit, Settings


def fwd(ref, offset=0, length=20):
    return Hit(ref, offset, length, 0)


def rev(ref, offset=0, length=20):
    return Hit(ref, offset, length, 1)


class HitFormat(unittest.TestCase):
    def test_pack_fields(self):
        word = Hit(0x12345678, 0xABCD, 0x1F, 1).pack()
        self.assertEqual(word, 0x011FABCD12345678)

    def test_reserved_bits_ignored(self):
        word = Hit(5, 6, 7, 0).pack(reserved=0x7F)
        self.assertEqual(word >> 57, 0x7F)
        self.assertEqual(Hit.unpack(word), Hit(5, 6, 7, 0))

    def test_beat_fields(self):
        word = m.beat(0xA5, 1, hit1=0x1111, last_mate=True, last_pair=True, filler=(0x77, 0))
        self.assertEqual(word & (2**64 - 1), 0x77)
        self.assertEqual((word >> 64) & (2**64 - 1), 0x1111)
        self.assertEqual((word >> 128) & 0xFF, 0xA5)
        self.assertEqual((word >> 136) & 0x1F, 0b11101)
        self.assertEqual(word >> 141, 0)

    def test_empty_mate_is_one_beat(self):
        beats = m.mate_beats(3, 0, [])
        self.assertEqual(len(beats), 1)
        self.assertEqual((beats[0] >> 137) & 0xF, 0b0100)


class Diagonal(unittest.TestCase):
    def test_negative_diagonal_sorts_first(self):
        # ref 10 - offset 50 = -40 comes before ref 0 - offset 0 = 0
        mate = m.chain_mate([fwd(0, 0), fwd(10, 50)], gap=16)
        self.assertEqual([c.ref_start for c in mate.chains], [10, 0])

    def test_negative_diagonal_joins_across_zero(self):
        # diagonals -10 and +5 differ by 15
        mate = m.chain_mate([fwd(0, 10), fwd(5, 0)], gap=15)
        self.assertEqual(len(mate.chains), 1)
        mate = m.chain_mate([fwd(0, 10), fwd(5, 0)], gap=14)
        self.assertEqual(len(mate.chains), 2)

    def test_diagonal_is_33_bits(self):
        # 0xFFFFFFF0 - 0 is far above 0 - 0x10, no 32-bit wrap
        mate = m.chain_mate([fwd(0xFFFFFFF0, 0), fwd(0, 0x10)], gap=0xFFFF)
        self.assertEqual(len(mate.chains), 2)
        self.assertEqual(mate.chains[0].ref_start, 0)


class Ordering(unittest.TestCase):
    def test_forward_strand_first(self):
        mate = m.chain_mate([rev(100), fwd(5000), rev(50)], gap=16)
        self.assertEqual([(c.strand, c.ref_start) for c in mate.chains],
                         [(0, 5000), (1, 50), (1, 100)])

    def test_strands_never_join(self):
        mate = m.chain_mate([fwd(100), rev(100)], gap=16)
        self.assertEqual(len(mate.chains), 2)

    def test_equal_diagonal_any_order(self):
        hits = [fwd(100, 0, 10), fwd(100, 0, 30), fwd(120, 20, 12)]
        a = m.chain_mate(hits, gap=0).chains
        b = m.chain_mate(list(reversed(hits)), gap=0).chains
        self.assertEqual(a, b)
        self.assertEqual(len(a), 1)


class Gap(unittest.TestCase):
    def test_step_equal_to_gap_joins(self):
        mate = m.chain_mate([fwd(100), fwd(116)], gap=16)
        self.assertEqual(len(mate.chains), 1)

    def test_step_above_gap_splits(self):
        mate = m.chain_mate([fwd(100), fwd(117)], gap=16)
        self.assertEqual(len(mate.chains), 2)

    def test_step_compared_with_previous_hit(self):
        # 100, 110, 120, 130: each step 10 within gap 10 although the span is 30
        mate = m.chain_mate([fwd(r) for r in (130, 100, 120, 110)], gap=10)
        self.assertEqual(len(mate.chains), 1)
        self.assertEqual(mate.chains[0].hits, 4)

    def test_gap_zero(self):
        mate = m.chain_mate([fwd(100), fwd(100), fwd(101)], gap=0)
        self.assertEqual([c.hits for c in mate.chains], [2, 1])


class ChainFields(unittest.TestCase):
    def test_fields(self):
        hits = [Hit(1000, 10, 20, 0), Hit(1005, 12, 30, 0), Hit(1010, 25, 15, 0)]
        chain = m.chain_mate(hits, gap=16).chains[0]
        self.assertEqual(chain.ref_start, 1000)
        self.assertEqual(chain.ref_end, 1035)        # max of 1020, 1035, 1025
        self.assertEqual(chain.read_start, 10)
        self.assertEqual(chain.read_end, 42)         # max of 30, 42, 40
        self.assertEqual(chain.score, 65)
        self.assertEqual(chain.hits, 3)

    def test_reference_end_33_bit_rule(self):
        # 0xFFFFFFF0 + 0x20 = 0x1_00000010 is the greater sum and keeps 0x10
        hits = [Hit(0xFFFFFFF0, 0, 0x20, 0), Hit(0xFFFFFFE0, 0, 0x28, 0)]
        chain = m.chain_mate(hits, gap=0xFFFF).chains[0]
        self.assertEqual(chain.ref_end, 0x10)
        self.assertEqual(chain.ref_start, 0xFFFFFFE0)

    def test_read_end_17_bit_rule(self):
        hits = [Hit(0x10000, 0xFFF0, 0x20, 0), Hit(0x10000 + 0x8, 0xFFF8, 0x10, 0)]
        chain = m.chain_mate(hits, gap=16).chains[0]
        self.assertEqual(chain.read_end, 0x10)

    def test_score_of_full_mate(self):
        hits = [fwd(1000, 0, 255) for _ in range(128)]
        chain = m.chain_mate(hits, gap=0).chains[0]
        self.assertEqual(chain.score, 32640)
        self.assertEqual(chain.hits, 128)


class Limits(unittest.TestCase):
    def test_hits_beyond_128_dropped_in_arrival_order(self):
        hits = [fwd(100000 * k) for k in range(130)]
        mate = m.chain_mate(hits, gap=16)
        self.assertEqual(mate.hits_dropped, 2)
        self.assertTrue(mate.too_many_hits)
        self.assertEqual(len(mate.chains), 64)
        self.assertEqual(mate.chains_dropped, 64)

    def test_128_hits_exactly(self):
        mate = m.chain_mate([fwd(100) for _ in range(128)], gap=16)
        self.assertEqual(mate.hits_dropped, 0)
        self.assertFalse(mate.too_many_hits)

    def test_chains_beyond_64_dropped_in_walk_order(self):
        # 65 chains: the last one in walk order is the reverse hit
        hits = [rev(0)] + [fwd(1000 * k) for k in range(64)]
        mate = m.chain_mate(hits, gap=16)
        self.assertEqual(len(mate.chains), 64)
        self.assertEqual(mate.chains_dropped, 1)
        self.assertTrue(all(c.strand == 0 for c in mate.chains))

    def test_64_chains_exactly(self):
        mate = m.chain_mate([fwd(1000 * k) for k in range(64)], gap=16)
        self.assertEqual(mate.chains_dropped, 0)

    def test_drop_counts(self):
        hits0 = [fwd(1000 * k) for k in range(200)]
        self.assertEqual(m.drop_counts(hits0, []), (72, 64))


class Pairing(unittest.TestCase):
    s = Settings(gap=16, insert_min=100, insert_max=1000, orientation=0x6)

    def test_insert_size(self):
        a = m.chain_mate([fwd(1000, 0, 20)], 16).chains[0]
        b = m.chain_mate([rev(1300, 0, 30)], 16).chains[0]
        self.assertEqual(m.insert_size(a, b), 330)   # 1330 - 1000
        self.assertEqual(m.insert_size(b, a), 330)

    def test_insert_size_wraps(self):
        a = m.chain_mate([fwd(0xFFFFFF00, 0, 16)], 16).chains[0]
        b = m.chain_mate([rev(0x100, 0, 16)], 16).chains[0]
        # max end 0xFFFFFF10 minus min start 0x100
        self.assertEqual(m.insert_size(a, b), 0xFFFFFE10)

    def test_window_edges(self):
        a = m.chain_mate([fwd(1000, 0, 20)], 16).chains[0]
        for end, ok in ((1100, True), (1099, False), (2000, True), (2001, False)):
            b = m.chain_mate([rev(end - 20, 0, 20)], 16).chains[0]
            self.assertEqual(m.compatible(a, b, self.s), ok, end)

    def test_orientation_bits(self):
        for s0 in (0, 1):
            for s1 in (0, 1):
                a = m.chain_mate([Hit(1000, 0, 20, s0)], 16).chains[0]
                b = m.chain_mate([Hit(1300, 0, 20, s1)], 16).chains[0]
                for bit in range(4):
                    settings = Settings(orientation=1 << bit)
                    self.assertEqual(m.compatible(a, b, settings), bit == 2 * s0 + s1)

    def test_default_orientation(self):
        a = m.chain_mate([fwd(1000)], 16).chains[0]
        b = m.chain_mate([rev(1300)], 16).chains[0]
        self.assertTrue(m.compatible(a, b, self.s))
        self.assertTrue(m.compatible(b, a, self.s))
        self.assertFalse(m.compatible(a, a, self.s))

    def test_partner_highest_score_lowest_index(self):
        first = m.chain_mate([fwd(1000)], 16).chains[0]
        second = [m.make_chain([rev(1300, 0, 20)]),
                  m.make_chain([rev(1400, 0, 30)]),
                  m.make_chain([rev(1500, 0, 30)]),
                  m.make_chain([rev(1600, 0, 25)])]
        self.assertEqual(m.partner(first, second, self.s), 1)

    def test_partner_skips_incompatible_higher_score(self):
        first = m.chain_mate([fwd(1000)], 16).chains[0]
        second = [m.make_chain([rev(5000, 0, 60)]), m.make_chain([rev(1300, 0, 20)])]
        self.assertEqual(m.partner(first, second, self.s), 1)

    def test_empty_window(self):
        settings = Settings(insert_min=500, insert_max=400)
        a = m.chain_mate([fwd(1000)], 16).chains[0]
        b = m.chain_mate([rev(1430)], 16).chains[0]
        self.assertFalse(m.compatible(a, b, settings))


class Rescue(unittest.TestCase):
    s = Settings(insert_min=100, insert_max=1000)

    def test_forward(self):
        chain = m.make_chain([fwd(5000, 0, 20)])
        self.assertEqual(m.rescue_window(chain, self.s), (5100, 6000))

    def test_reverse(self):
        chain = m.make_chain([rev(5000, 0, 20)])
        self.assertEqual(m.rescue_window(chain, self.s), (4020, 4920))

    def test_wrap(self):
        chain = m.make_chain([fwd(0xFFFFFF00, 0, 20)])
        self.assertEqual(m.rescue_window(chain, self.s), (0x64 - 0x100 & m.MASK32, 0x2E8))
        chain = m.make_chain([rev(0x10, 0, 20)])
        self.assertEqual(m.rescue_window(chain, self.s), ((0x24 - 1000) & m.MASK32, (0x24 - 100) & m.MASK32))


class Records(unittest.TestCase):
    def test_pair_record_layout(self):
        a = m.make_chain([Hit(0x11223344, 0, 20, 0)])
        b = m.make_chain([Hit(0x11223400, 0, 30, 1)])
        word = m.pair_record(0x5A, 3, 7, a, b)
        f = m.record_fields(word)
        self.assertEqual(f, dict(type=0, tag=0x5A, index0=3, index1=7, strand0=0, strand1=1,
                                 start0=0x11223344, start1=0x11223400, insert=0xDA, score=50))
        self.assertEqual(word & 0xFF, 0)

    def test_rescue_record_layout(self):
        chain = m.make_chain([rev(5000, 7, 20), rev(5010, 9, 31)])
        word = m.rescue_record(0xFF, 1, 63, chain, Settings())
        f = m.record_fields(word)
        self.assertEqual(f, dict(type=1, tag=0xFF, mate=1, index=63, strand=1, start=4041,
                                 length=900, score=51, read_start=7, read_end=40, hits=2))
        self.assertEqual(word & 0x7F, 0)

    def test_rescue_record_bits(self):
        chain = m.Chain(strand=0, ref_start=0x89ABCDEF, ref_end=0x89ABCE00, read_start=0xA5C3,
                        read_end=0x5A3C, score=0x7FFF, hits=128)
        word = m.rescue_record(0x3C, 0, 21, chain, Settings(insert_min=0x0102, insert_max=0x8070))
        expected = (1 << 126) | (0x3C << 118) | (0 << 117) | (21 << 111) | (0 << 110) \
            | (0x89ABCEF1 << 78) | (0x7F6E << 62) | (0x7FFF << 47) | (0xA5C3 << 31) \
            | (0x5A3C << 15) | (0x80 << 7)
        self.assertEqual(word, expected)

    def test_rescue_window_length_wraps(self):
        chain = m.make_chain([fwd(1000)])
        for low, high, length in ((500, 400, 0xFF9C), (0, 0xFFFF, 0xFFFF), (300, 300, 0),
                                  (0xFFFF, 0, 1), (100, 1000, 900)):
            f = m.record_fields(m.rescue_record(1, 0, 0, chain, Settings(insert_min=low, insert_max=high)))
            self.assertEqual(f["length"], length, (low, high))
            self.assertEqual(f["start"], 1000 + low)

    def test_rescue_length_matches_window(self):
        for strand in (0, 1):
            chain = m.make_chain([Hit(0x10, 0, 20, strand)])
            settings = Settings(insert_min=100, insert_max=1000)
            start, end = m.rescue_window(chain, settings)
            f = m.record_fields(m.rescue_record(1, 0, 0, chain, settings))
            self.assertEqual((f["start"] + f["length"]) & m.MASK32, end)

    def test_rescue_hits_128_and_read_end_wrap(self):
        hits = [Hit(0x20000 + k, 0xFF80 + k, 0x20, 1) for k in range(128)]
        records = m.pair_records(6, hits, [])
        f = m.record_fields(records[0])
        self.assertEqual((f["type"], f["hits"], f["read_start"], f["read_end"]), (1, 128, 0xFF80, 0x1F))
        self.assertEqual(f["score"], 128 * 0x20)

    def test_extension_record_layout(self):
        a = m.Chain(strand=0, ref_start=0, ref_end=0, read_start=0x1234, read_end=0xFEDC, score=1, hits=1)
        b = m.Chain(strand=1, ref_start=0, ref_end=0, read_start=0xA55A, read_end=0x0F0F, score=1, hits=128)
        word = m.extension_record(0x81, a, b)
        self.assertEqual(m.record_fields(word), dict(type=3, tag=0x81, read_start0=0x1234, read_end0=0xFEDC,
                                                     hits0=1, read_start1=0xA55A, read_end1=0x0F0F, hits1=128))
        expected = (3 << 126) | (0x81 << 118) | (0x1234 << 102) | (0xFEDC << 86) | (1 << 78) \
            | (0xA55A << 62) | (0x0F0F << 46) | (0x80 << 38)
        self.assertEqual(word, expected)
        self.assertEqual(word & (2**38 - 1), 0)

    def test_extension_follows_pair_record(self):
        hits0 = [fwd(1000, 12, 20), fwd(1008, 15, 25)]
        hits1 = [rev(1300, 40, 30)]
        records = m.pair_records(0x33, hits0, hits1)
        fields = [m.record_fields(r) for r in records]
        self.assertEqual([f["type"] for f in fields], [m.TYPE_PAIR, m.TYPE_EXTENSION, m.TYPE_END])
        self.assertEqual(fields[1], dict(type=3, tag=0x33, read_start0=12, read_end0=40, hits0=2,
                                         read_start1=40, read_end1=70, hits1=1))
        self.assertEqual(fields[2]["pairs"], 1)

    def test_extension_hits_128_and_read_end_wrap(self):
        hits0 = [Hit(0x10000, 0xFFF0, 0x20, 0), Hit(0x10008, 0xFFF8, 0x10, 0)]
        hits1 = [Hit(0x10200 + k, 0x100 + k, 0x14, 1) for k in range(128)]
        records = m.pair_records(2, hits0, hits1)
        f = m.record_fields(records[1])
        self.assertEqual(f, dict(type=3, tag=2, read_start0=0xFFF0, read_end0=0x10, hits0=2,
                                 read_start1=0x100, read_end1=0x100 + 127 + 0x14, hits1=128))

    def test_order_of_records(self):
        hits0 = [fwd(1000), rev(90000), fwd(50000)]
        hits1 = [rev(1300), fwd(70000)]
        records = m.pair_records(9, hits0, hits1)
        kinds = [m.record_fields(r) for r in records]
        # mate 0 chains in walk order: fwd 1000, fwd 50000, rev 90000
        self.assertEqual(kinds[0]["type"], m.TYPE_PAIR)
        self.assertEqual((kinds[0]["index0"], kinds[0]["index1"]), (0, 1))
        self.assertEqual((kinds[1]["type"], kinds[1]["tag"]), (m.TYPE_EXTENSION, 9))
        self.assertEqual((kinds[2]["type"], kinds[2]["mate"], kinds[2]["index"]), (1, 0, 1))
        self.assertEqual((kinds[3]["type"], kinds[3]["mate"], kinds[3]["index"]), (1, 0, 2))
        self.assertEqual((kinds[4]["type"], kinds[4]["mate"], kinds[4]["index"]), (1, 1, 0))
        self.assertEqual(kinds[5], dict(type=2, tag=9, chains0=3, chains1=2, pairs=1,
                                        many_hits0=0, many_hits1=0, many_chains0=0, many_chains1=0))
        self.assertEqual(len(records), 6)

    def test_shared_partner_sent_once(self):
        hits0 = [fwd(1000), fwd(1100 + 100)]
        hits1 = [rev(1300)]
        records = m.pair_records(1, hits0, hits1, Settings(gap=16))
        kinds = [m.record_fields(r)["type"] for r in records]
        self.assertEqual(kinds, [m.TYPE_PAIR, m.TYPE_EXTENSION, m.TYPE_PAIR, m.TYPE_EXTENSION, m.TYPE_END])
        self.assertEqual(m.record_fields(records[-1])["pairs"], 2)

    def test_record_count_with_one_shared_partner(self):
        # every mate-0 chain pairs with mate-1 chain 1, which leaves the other mate-1 chains to rescue
        hits0 = [fwd(1000 + 40 * k, 3 * k, 20 + k) for k in range(8)]
        hits1 = [rev(90000), rev(1400, 0, 30), rev(1450, 5, 60), rev(200000)]
        records = m.pair_records(5, hits0, hits1, Settings(gap=16))
        fields = [m.record_fields(r) for r in records]
        pairs = [f for f in fields if f["type"] == m.TYPE_PAIR]
        self.assertEqual(len(pairs), 8)
        self.assertEqual({f["index1"] for f in pairs}, {1})
        self.assertEqual(len(records), 2 * 8 + 4)
        self.assertLessEqual(len(records), 2 * 8 + 4 + 1)
        self.assertEqual([f["type"] for f in fields[:16]], [m.TYPE_PAIR, m.TYPE_EXTENSION] * 8)
        self.assertEqual([(f["mate"], f["index"]) for f in fields[16:19]], [(1, 0), (1, 2), (1, 3)])
        self.assertEqual(fields[-1]["pairs"], 8)

    def test_record_count_bound(self):
        # at most 2 n0 + n1 + 1 records, reached only without mate-0 chains
        rng = random.Random(7)
        self.assertEqual(len(m.pair_records(1, [], [rev(1000), rev(50000), fwd(90000)])), 4)
        for _ in range(300):
            anchors = [rng.randrange(0, 40000) for _ in range(rng.randrange(1, 6))]
            hits0 = [Hit(rng.choice(anchors) + rng.randrange(0, 80), rng.randrange(0, 300),
                         rng.randrange(12, 40), rng.randrange(2)) for _ in range(rng.randrange(0, 20))]
            hits1 = [Hit(rng.choice(anchors) + rng.randrange(0, 900), rng.randrange(0, 300),
                         rng.randrange(12, 40), rng.randrange(2)) for _ in range(rng.randrange(0, 20))]
            settings = Settings(orientation=rng.randrange(16))
            n0 = len(m.chain_mate(hits0, settings.gap).chains)
            n1 = len(m.chain_mate(hits1, settings.gap).chains)
            records = m.pair_records(1, hits0, hits1, settings)
            self.assertLessEqual(len(records), 2 * n0 + n1 + 1)
            if n0:
                self.assertLessEqual(len(records), 2 * n0 + n1)

    def test_every_pair_record_has_its_extension(self):
        rng = random.Random(11)
        for tag in range(200):
            anchors = [(rng.randrange(2), rng.randrange(0, 2**32)) for _ in range(rng.randrange(1, 6))]
            hits0 = []
            hits1 = []
            for _ in range(rng.randrange(0, 30)):
                strand, base = rng.choice(anchors)
                offset = rng.randrange(0, 0x10000)
                hits0.append(Hit((base + offset) & m.MASK32, offset, rng.randrange(12, 33), strand))
            for _ in range(rng.randrange(0, 30)):
                strand, base = rng.choice(anchors)
                offset = rng.randrange(0, 0x10000)
                hits1.append(Hit((base + 400 + offset) & m.MASK32, offset, rng.randrange(12, 33), 1 - strand))
            settings = Settings(gap=0xFFFF, insert_min=0, insert_max=0xFFFF, orientation=rng.randrange(16))
            mate0 = m.chain_mate(hits0, settings.gap)
            mate1 = m.chain_mate(hits1, settings.gap)
            records = m.pair_records(tag, hits0, hits1, settings)
            fields = [m.record_fields(r) for r in records]
            for k, f in enumerate(fields):
                self.assertEqual(f["tag"], tag)
                if f["type"] == m.TYPE_PAIR:
                    self.assertEqual(fields[k + 1]["type"], m.TYPE_EXTENSION)
                    first = mate0.chains[f["index0"]]
                    second = mate1.chains[f["index1"]]
                    self.assertEqual(records[k + 1], m.extension_record(tag, first, second))
                elif f["type"] == m.TYPE_EXTENSION:
                    self.assertEqual(fields[k - 1]["type"], m.TYPE_PAIR)
            pairs = sum(f["type"] == m.TYPE_PAIR for f in fields)
            self.assertEqual(sum(f["type"] == m.TYPE_EXTENSION for f in fields), pairs)
            self.assertEqual(fields[-1]["pairs"], pairs)

    def test_zero_hit_mates(self):
        self.assertEqual(m.pair_records(4, [], []), [2 << 126 | 4 << 118])
        records = m.pair_records(4, [fwd(1000)], [])
        self.assertEqual([m.record_fields(r)["type"] for r in records], [m.TYPE_RESCUE, m.TYPE_END])
        records = m.pair_records(4, [], [rev(1000)])
        f = m.record_fields(records[0])
        self.assertEqual((f["mate"], f["index"], f["start"], f["length"]), (1, 0, 20, 900))
        self.assertEqual((f["read_start"], f["read_end"], f["hits"]), (0, 20, 1))

    def test_end_record_flags(self):
        hits0 = [fwd(1000 * k) for k in range(130)]
        hits1 = [rev(1000 * k) for k in range(70)]
        f = m.record_fields(m.pair_records(2, hits0, hits1)[-1])
        self.assertEqual((f["chains0"], f["chains1"], f["many_hits0"], f["many_hits1"],
                          f["many_chains0"], f["many_chains1"]), (64, 64, 1, 0, 1, 1))


class Credits(unittest.TestCase):
    def test_standing_queue(self):
        self.assertEqual(m.standing_queue_latency(7), 5)
        self.assertEqual(m.standing_queue_latency(3), 9)
        self.assertEqual(m.standing_queue_latency(10), 5)

    def test_initial_credits_and_first_beat(self):
        latency = m.credit_latencies(1, 3)
        self.assertEqual(latency[0], (26, 37))

    def test_after_stall(self):
        for loop in (3, 7):
            result = m.credit_latencies(loop, 300, stall=(150, 200))
            after = [c - a for a, c in result if a > 220]
            self.assertTrue(after)
            self.assertEqual(max(after), 12 - loop)
            self.assertEqual(min(after), 12 - loop)

    def test_full_rate_with_seven_cycle_loop(self):
        result = m.credit_latencies(7, 200)
        arrivals = [a for a, _ in result[50:]]
        self.assertEqual(arrivals[-1] - arrivals[0], len(arrivals) - 1)


if __name__ == "__main__":
    unittest.main()
