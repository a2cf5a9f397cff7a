# ============================================================================
# test_model.py
# Self-test of the reference model
# ============================================================================

import os
import re
import sys
import unittest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import stw_model as model  # noqa: E402


def crc32_bitwise(data):
    """Reflected CRC-32, bit by bit, written apart from zlib."""
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


class CrcTest(unittest.TestCase):

    def test_check_value(self):
        self.assertEqual(model.crc32(b"123456789"), 0xCBF43926)
        self.assertEqual(crc32_bitwise(b"123456789"), 0xCBF43926)

    def test_bucket_matches_bitwise_crc(self):
        key = int.from_bytes(bytes(range(32)), "little")
        crc = crc32_bitwise(bytes(range(32)) + bytes([5]))
        self.assertEqual(model.crc32_bucket(key, 5), crc)
        self.assertEqual(model.bucket_of(key, 5, 10), crc & 0x3FF)

    def test_hand_worked_bucket(self):
        # 32 zero key bytes and table 0: CRC-32 of 33 zero bytes
        self.assertEqual(crc32_bitwise(bytes(33)), 0x7A7C3A8D)
        self.assertEqual(model.bucket_of(0, 0, 22), 0x7A7C3A8D & 0x3FFFFF)
        self.assertEqual(model.bucket_of(0, 0, 0), 0)

    def test_table_byte_follows_key(self):
        self.assertNotEqual(model.crc32_bucket(0, 1), model.crc32_bucket(0, 2))


class FormatTest(unittest.TestCase):

    def test_key_from_profile(self):
        header = sum((0x1000 + word) << (16 * word) for word in range(32))
        selects = [(31 - field, field != 3) for field in range(16)]
        key = model.build_key(header, model.profile_words(selects))
        self.assertEqual(key & 0xFFFF, 0x101F)
        self.assertEqual((key >> 48) & 0xFFFF, 0)
        self.assertEqual((key >> 240) & 0xFFFF, 0x1010)
        self.assertEqual(model.key_bytes(key)[0], 0x1F)

    def test_reserved_selector_bits(self):
        config = model.Config()
        config.write(model.profile_address(2, 0), 0xE1E2E3E4)
        self.assertEqual(config.read(model.profile_address(2, 0)), 0x81828384)

    def test_descriptor(self):
        value = model.encode_descriptor(0x123456789A, 22, 15, 0xAB)
        fields = model.decode_descriptor(value)
        self.assertEqual((fields["base"], fields["size"], fields["miss"], fields["gen"], fields["valid"]),
                         (0x123456789A, 22, 15, 0xAB, 1))
        self.assertTrue(model.descriptor_valid(value))
        self.assertFalse(model.descriptor_valid(model.encode_descriptor(0, 23, 0)))
        self.assertFalse(model.descriptor_valid(model.encode_descriptor(0, 5, 0, valid=False)))

    def test_entry_line_wraps(self):
        descriptor = model.encode_descriptor(model.LINE_MASK, 22, 0)
        bucket = model.bucket_of(0, 9, 22)
        self.assertEqual(model.entry_line(descriptor, 0, 9), bucket - 1)

    def test_error_action(self):
        self.assertEqual(model.error_action(model.CAUSE_CHAIN, 0x45), 0x450303)


class WalkTest(unittest.TestCase):

    def setUp(self):
        self.config = model.Config()
        self.memory = {}
        for table in range(16):
            self.config.descriptors[table] = model.encode_descriptor(table << 20, 12, table)
        for index in range(16):
            self.config.miss[index] = model.end_action(0x100 + index)
        self.key = 0x1234

    def place(self, table, action, key=None, valid=True):
        key = self.key if key is None else key
        line = model.entry_line(self.config.descriptors[table], key, table)
        self.memory[line] = model.encode_entry(key, action, valid)
        return line

    def run_walk(self, start=0, failed=()):
        return model.walk(self.config, self.key, start, self.memory, failed)[0]

    def test_hit_and_miss(self):
        self.place(1, model.end_action(0xAA))
        self.assertEqual(self.run_walk(1), model.end_action(0xAA))
        self.assertEqual(self.run_walk(2), model.end_action(0x102))
        self.place(3, model.end_action(0xBB), valid=False)
        self.assertEqual(self.run_walk(3), model.end_action(0x103))
        self.place(4, model.end_action(0xCC), key=self.key ^ 1)
        self.assertEqual(self.run_walk(4), model.end_action(0x104))

    def test_eight_tables_end(self):
        for table in range(7):
            self.place(table, model.jump_action(table + 1))
        self.place(7, model.end_action(0x77))
        self.assertEqual(self.run_walk(0), model.end_action(0x77))

    def test_ninth_table_is_chain_error(self):
        for table in range(8):
            self.place(table, model.jump_action(table + 1))
        self.place(8, model.end_action(0x88))
        self.assertEqual(self.run_walk(0), model.error_action(model.CAUSE_CHAIN, 7))

    def test_self_loop(self):
        self.place(5, model.jump_action(5))
        self.assertEqual(self.run_walk(5), model.error_action(model.CAUSE_CHAIN, 5))

    def test_descriptor_and_read_errors(self):
        self.place(0, model.jump_action(100))
        self.assertEqual(self.run_walk(0), model.error_action(model.CAUSE_DESCRIPTOR, 100))
        line = self.place(1, model.end_action(1))
        self.assertEqual(self.run_walk(1, failed=(line,)),
                         model.error_action(model.CAUSE_HOST_READ, 1))

    def test_miss_action_jump(self):
        self.config.miss[2] = model.jump_action(6)
        self.place(6, model.end_action(0x66))
        self.assertEqual(self.run_walk(2), model.end_action(0x66))

    def test_stored_opcode_three_returned(self):
        self.place(9, model.end_action(0x99, model.OP_ERROR))
        self.assertEqual(self.run_walk(9), model.end_action(0x99, model.OP_ERROR))

    def test_writes_between_steps(self):
        self.config.profiles[0] = model.profile_words([(0, True)] + [(0, False)] * 15)
        self.assertEqual(self.config.key(0, self.key), self.key)
        self.place(1, model.jump_action(2))
        self.place(2, model.end_action(0x22))
        new = self.config.copy()
        new.descriptors[2] = 0
        outcomes = model.outcomes_across_writes([self.config, new], 0, 1, self.key, self.memory)
        self.assertEqual(sorted(outcomes),
                         sorted([model.end_action(0x22), model.error_action(model.CAUSE_DESCRIPTOR, 2)]))


class EntryCacheTest(unittest.TestCase):

    # Tables 1 to 3 with these buckets all fall in set 5
    ENTRIES = [(0x004, 1), (0x107, 2), (0x286, 3)]

    def test_set_and_tag(self):
        self.assertEqual({model.cache_set(bucket, table) for bucket, table in self.ENTRIES}, {5})
        self.assertEqual(model.cache_tag(0x286, 3), (3 << 15) | 5)

    def test_hit_points_lru_away(self):
        cache = model.EntryCache()
        first, second, third = self.ENTRIES
        self.assertFalse(cache.lookup(*first))
        self.assertFalse(cache.lookup(*second))
        self.assertTrue(cache.lookup(*first))
        self.assertFalse(cache.lookup(*third))
        self.assertTrue(cache.lookup(*first))
        self.assertFalse(cache.lookup(*second))

    def test_fill_points_lru_away(self):
        cache = model.EntryCache()
        first, second, third = self.ENTRIES
        for entry in (first, second, third):
            self.assertFalse(cache.lookup(*entry))
        self.assertTrue(cache.lookup(*second))
        self.assertFalse(cache.lookup(*first))

    def test_serial_reads(self):
        self.assertEqual(model.serial_reads(self.ENTRIES, [0, 1, 0, 2, 0, 1, 2, 1]), [1, 2, 2])
        self.assertEqual(model.serial_reads(self.ENTRIES, [1, 0, 1, 2, 1, 0]), [2, 1, 1])


class RegisterTest(unittest.TestCase):

    def test_staging_shared(self):
        config = model.Config()
        config.write(model.DESC_BASE + 8 * 3, 0x11111111)
        config.write(model.MISS_BASE + 8 * 2 + 4, 0x22222222)
        config.write(model.DESC_BASE + 8 * 4 + 4, 0x80000000)
        self.assertEqual(config.miss[2], 0x2222222211111111)
        self.assertEqual(config.descriptors[4], 0x8000000011111111)
        self.assertEqual(config.descriptors[3], 0)

    def test_map(self):
        config = model.Config()
        self.assertFalse(config.write(0x008, 1))
        self.assertFalse(config.write(0x280, 1))
        self.assertTrue(config.write(model.REG_LOOKUPS, 1))
        self.assertEqual(config.read(model.REG_ID), model.ID_VALUE)
        self.assertEqual(config.read(model.MISS_BASE + 4), 0)


class FigureTest(unittest.TestCase):

    def test_readme_states_missbound_figure(self):
        with open(os.path.join(ROOT, "README.md")) as handle:
            rows = [line for line in handle if line.startswith("| Miss-bound host reads per host latency |")]
        self.assertEqual(len(rows), 1)
        measured = re.match(r"[0-9.]+", rows[0].split("|")[3].strip()).group(0)
        self.assertEqual(round(float(measured) * 10), gen_cases.MISSBOUND_TENTHS,
                         "README states %s, the miss-bound case %.1f" % (measured, gen_cases.MISSBOUND_TENTHS / 10))


if __name__ == "__main__":
    unittest.main()
