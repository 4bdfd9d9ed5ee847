import os
import shutil
import sys
import tempfile
import unittest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPO, "model"))

import gen_all  # noqa: E402
import gen_cases  # noqa: E402
import gen_code  # noqa: E402
import gen_tables  # noqa: E402
import wpsm_model as model  # noqa: E402
from hexfile import read_hex, read_tables  # noqa: E402
from prng import SplitMix64  # noqa: E402

TABLES = os.path.join(REPO, gen_tables.TABLE_DIR)


def bit(value, index):
    return (value >> index) & 1


def committed_case(name):
    folder = os.path.join(REPO, gen_cases.CASE_DIR, name)
    rate, payload_count, symbol_count = read_hex(os.path.join(folder, "meta.hex"))
    payload = read_hex(os.path.join(folder, "payload.hex"), 32)
    symbols = read_hex(os.path.join(folder, "symbols.hex"), 64)
    return rate, payload_count, symbol_count, payload, symbols


# BASE MATRIX

class BaseMatrixTest(unittest.TestCase):
    def setUp(self):
        self.matrix = gen_code.base_matrix()

    def test_rules_hold(self):
        gen_code.check_base_matrix(self.matrix)
        self.assertEqual(gen_code.four_cycles(self.matrix), [])
        self.assertEqual(gen_code.close_shifts(self.matrix), [])
        self.assertEqual(gen_code.bad_weights(self.matrix), [])
        self.assertEqual(gen_code.bad_parity_part(self.matrix), [])

    def test_four_cycle_is_found(self):
        bad = [row[:] for row in self.matrix]
        rows = [r for r in range(4) if bad[r][0] >= 0 and bad[r][5] >= 0][:2]
        r1, r2 = rows
        bad[r2][5] = (bad[r1][5] - bad[r1][0] + bad[r2][0]) % 256
        self.assertIn((r1, r2, 0, 5), gen_code.four_cycles(bad))
        self.assertRaises(ValueError, gen_code.check_base_matrix, bad)

    def test_four_cycle_with_parity_column_is_found(self):
        bad = [row[:] for row in self.matrix]
        for r in range(4):
            bad[r][3] = -1
        bad[0][3], bad[1][3], bad[2][3] = 10, 10, 200
        self.assertIn((0, 1, 3, 21), gen_code.four_cycles(bad))

    def test_close_shifts_are_found(self):
        bad = [row[:] for row in self.matrix]
        row = next(r for r in range(4) if bad[r][0] >= 0 and bad[r][2] >= 0)
        bad[row][2] = (bad[row][0] + 253) % 256
        self.assertIn((row, 0, 2), gen_code.close_shifts(bad))
        self.assertRaises(ValueError, gen_code.check_base_matrix, bad)

    def test_bad_weight_and_parity_are_found(self):
        bad = [row[:] for row in self.matrix]
        for r in range(4):
            bad[r][7] = -1
        bad[0][7] = 9
        bad[1][20] = 5
        self.assertEqual(gen_code.bad_weights(bad), [7])
        self.assertEqual(gen_code.bad_parity_part(bad), [20])

    def test_committed_files_match_generation(self):
        with tempfile.TemporaryDirectory() as fresh:
            gen_code.generate(fresh)
            for path in (gen_code.PACKAGE_PATH, gen_code.TABLE_PATH):
                with open(os.path.join(fresh, path), "rb") as handle:
                    expected = handle.read()
                with open(os.path.join(REPO, path), "rb") as handle:
                    self.assertEqual(handle.read(), expected, path)

    def test_package_holds_the_matrix(self):
        with open(os.path.join(REPO, gen_code.PACKAGE_PATH)) as handle:
            text = handle.read()
        rows = [line for line in text.splitlines() if line.strip().startswith("'{")]
        self.assertEqual(len(rows), 4)
        for r, line in enumerate(rows):
            values = [int(item) for item in line.strip(" '{},").split(",")]
            self.assertEqual(values, self.matrix[r][:20])


# MODEL STEPS

class StepTest(unittest.TestCase):
    def test_rotate_matches_definition(self):
        rng = SplitMix64(1)
        block = rng.bits(256)
        for shift in (0, 1, 4, 255):
            rotated = model.rotate(block, shift)
            for x in range(256):
                self.assertEqual(bit(rotated, x), bit(block, (x + shift) % 256))

    def test_allotment_bit_order(self):
        rate = 2
        b = model.chunk_bits(rate)
        width = model.allotment_bits(rate)
        for t, offset in ((0, 0), (5, b + 3), (63, 4 * b + 15), (17, 2 * b)):
            position = t * width + offset
            words = [0] * model.frame_words(rate)
            words[position // 128] = 1 << (position % 128)
            result = model.allotments(rate, words)
            for other, (chunks, sign) in enumerate(result):
                if other != t:
                    self.assertEqual((chunks, sign), ([0] * 4, 0))
            chunks, sign = result[t]
            if offset < 4 * b:
                expected = [0] * 4
                expected[offset // b] = 1 << (offset % b)
                self.assertEqual((chunks, sign), (expected, 0))
            else:
                self.assertEqual((chunks, sign), ([0] * 4, 1 << (offset - 4 * b)))

    def test_frame_sizes(self):
        self.assertEqual([model.frame_words(rate) for rate in range(4)], [30, 32, 34, 36])
        for rate in range(4):
            self.assertEqual(64 * model.allotment_bits(rate), 128 * model.frame_words(rate))

    def test_lookup(self):
        sram = [0] * 256
        sram[0x5A] = 0x070605040302E400
        level1 = [0] * 64
        level1[3] = model.make_entry(1, 1, 6, 0)
        labels = model.lookup((3 << 8) | 0x5A, level1, sram)
        self.assertEqual(labels & 0xFF, 0b00011011)
        self.assertEqual(labels >> 8, 0x06)
        self.assertEqual(model.split_entry(level1[3]), (1, 1, 6, 0))

    def test_interleave_is_transpose(self):
        self.assertEqual(sorted(model.interleave(m) for m in range(64)), list(range(64)))
        for m in range(64):
            self.assertEqual(model.interleave(model.interleave(m)), m)
        self.assertEqual([model.interleave(m) for m in (0, 1, 8, 63)], [0, 8, 1, 63])

    def test_sign_sequence_order(self):
        parity = [1, 0, 0, 1 << 255]
        words = [0] * 64
        words[2] = 1 << 64
        words[63] = 1 << 79
        sequence = model.sign_sequence(parity, words)
        expected = (1 | (1 << 1023) | (1 << (1024 + 32)) | (1 << 2047))
        self.assertEqual(sequence, expected)

    def test_map_word_lanes(self):
        level = gen_tables.level_table()
        labels = sum((lane % 4) << (2 * lane) for lane in range(32))
        signs = 0xF0F0F0F0
        word = model.map_word(labels, signs, level)
        for lane in range(32):
            index = (bit(signs, lane) << 2) | (lane % 4)
            self.assertEqual((word >> (8 * lane)) & 0xFF, level[index])

    def test_level_table(self):
        self.assertEqual(gen_tables.level_table(),
                         [0x10, 0x30, 0x50, 0x70, 0xF0, 0xD0, 0xB0, 0x90])

    def test_partial_frame_gives_nothing(self):
        level1, srams, level = read_tables(TABLES, 0)
        self.assertEqual(model.encode(0, level1, srams, level, [0] * 29), [])
        self.assertEqual(len(model.encode(0, level1, srams, level, [0] * 59)), 64)

    def test_enable_restarts_frames(self):
        level1, srams, level = read_tables(TABLES, 0)
        rng = SplitMix64(5)
        first = [rng.next64() | (rng.next64() << 64) for _ in range(30 + 7)]
        second = [rng.next64() | (rng.next64() << 64) for _ in range(30)]
        symbols = model.encode_enabled(0, level1, srams, level, [first, second])
        self.assertEqual(symbols, model.encode(0, level1, srams, level, first[:30] + second))
        self.assertEqual(len(symbols), 128)
        self.assertNotEqual(symbols, model.encode(0, level1, srams, level, first + second))


# LDPC CODE

class CodeTest(unittest.TestCase):
    def test_syndromes_match_bit_level_parity_checks(self):
        matrix = gen_code.base_matrix()
        rng = SplitMix64(2)
        blocks = [rng.bits(256) for _ in range(20)]
        fast = model.syndromes(blocks)
        for r in range(4):
            for x in range(256):
                total = 0
                for c in range(20):
                    if matrix[r][c] >= 0:
                        total ^= bit(blocks[c], (x + matrix[r][c]) % 256)
                self.assertEqual(bit(fast[r], x), total)

    def test_column_blocks_positions(self):
        words = [0] * 64
        words[9] = 1 << (4 * 17 + 2)
        blocks = model.column_blocks(words)
        self.assertEqual(blocks[17], 1 << (4 * 9 + 2))
        self.assertEqual(sum(1 for block in blocks if block), 1)

    def test_random_blocks_encode_to_codewords(self):
        rng = SplitMix64(3)
        for _ in range(8):
            blocks = [rng.bits(256) for _ in range(20)]
            parity = model.parity_blocks(model.syndromes(blocks))
            self.assertEqual(model.check_sums(blocks + parity), [0, 0, 0, 0])
            broken = blocks + parity
            broken[4] ^= 1 << 77
            self.assertNotEqual(model.check_sums(broken), [0, 0, 0, 0])

    def test_every_case_frame_is_a_codeword(self):
        level = read_hex(os.path.join(TABLES, "level.hex"), 2)
        for name in gen_cases.CASES:
            rate, _, symbol_count, payload, symbols = committed_case(name)
            level1, srams, _ = read_tables(TABLES, rate)
            frames = model.frames(rate, payload)
            self.assertEqual(64 * len(frames), symbol_count)
            for index, words in enumerate(frames):
                frame_symbols = symbols[64 * index:64 * (index + 1)]
                sys_words, parity = model.unmap_frame(frame_symbols, level)
                self.assertEqual(sys_words,
                                 model.systematic_words(rate, words, level1, srams), name)
                blocks = model.column_blocks(sys_words) + parity
                self.assertEqual(model.check_sums(blocks), [0, 0, 0, 0], name)


# TABLES

class TableTest(unittest.TestCase):
    def test_committed_tables_are_injective(self):
        for rate in range(4):
            level1, srams, _ = read_tables(TABLES, rate)
            for j in range(4):
                self.assertEqual(gen_tables.entry_errors(level1[j]), [])
                self.assertEqual(gen_tables.collisions(rate, level1[j], srams[j]), [],
                                 "rate %d matcher %d" % (rate, j))

    def test_non_injective_tables_fail(self):
        level1, srams, _ = read_tables(TABLES, 1)
        table = level1[2][:]
        table[1] = table[0]
        self.assertEqual(len(gen_tables.collisions(1, table, srams[2])), 256)
        self.assertRaises(ValueError, gen_tables.check_matcher, 1, table, srams[2])
        sram = srams[2][:]
        sram[0x11] = sram[0x10]
        self.assertTrue(gen_tables.collisions(1, level1[2], sram))
        self.assertRaises(ValueError, gen_tables.check_matcher, 1, level1[2], sram)

    def test_entry_selecting_one_field_twice_fails(self):
        level1, srams, _ = read_tables(TABLES, 0)
        table = level1[0][:]
        table[40] = model.make_entry(3, 0, 3, 1)
        self.assertEqual(gen_tables.entry_errors(table), [40])
        self.assertRaises(ValueError, gen_tables.check_matcher, 0, table, srams[0])

    def test_shaped_at_every_rate(self):
        for rate in range(4):
            level1, srams, _ = read_tables(TABLES, rate)
            probabilities, mean_energy, entropy = gen_tables.shaping(rate, level1, srams)
            self.assertGreater(probabilities[0], probabilities[3])
            self.assertLess(mean_energy, 21)
            self.assertGreaterEqual(entropy, model.chunk_bits(rate) / 8)

    def test_sram_shared_by_rates_and_matchers_differ(self):
        first = read_tables(TABLES, 0)
        for rate in range(1, 4):
            self.assertEqual(read_tables(TABLES, rate)[1], first[1])
        self.assertEqual(len({tuple(words) for words in first[1]}), 4)
        self.assertEqual(len({tuple(table) for table in first[0]}), 4)

    def test_level1_tables_are_full_permutations(self):
        for rate in range(4):
            level1, _, _ = read_tables(TABLES, rate)
            for table in level1:
                self.assertEqual(len(set(table)), 64)


# GENERATED FILES

class GeneratedFilesTest(unittest.TestCase):
    def test_committed_cases_match_model(self):
        for name, (rate, whole, extra, _) in gen_cases.CASES.items():
            case_rate, payload_count, symbol_count, payload, symbols = committed_case(name)
            self.assertEqual(case_rate, rate)
            self.assertEqual(payload_count, len(payload))
            self.assertEqual(payload_count, whole * model.frame_words(rate) + extra)
            self.assertEqual(symbol_count, len(symbols))
            level1, srams, level = read_tables(TABLES, rate)
            self.assertEqual(model.encode(rate, level1, srams, level, payload), symbols, name)

    def test_hex_files_start_with_generated_comment(self):
        for folder, _, names in os.walk(os.path.join(REPO, gen_cases.CASE_DIR)):
            for name in names:
                with open(os.path.join(folder, name)) as handle:
                    first = handle.readline()
                self.assertRegex(first, r"^// generated by model/gen_(cases|tables)\.py\n$")

    def test_read_hex_rejects_bad_lines(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "bad.hex")
            with open(path, "w") as handle:
                handle.write("// comment\n0a\nzz\n")
            self.assertRaises(ValueError, read_hex, path)
            with open(path, "w") as handle:
                handle.write("0a\n123\n")
            self.assertRaises(ValueError, read_hex, path, 2)

    def test_check_passes_on_repository_and_fails_on_changes(self):
        self.assertEqual(gen_all.check(REPO), [])
        with tempfile.TemporaryDirectory() as copy:
            for path in gen_all.SINGLE_FILES:
                os.makedirs(os.path.dirname(os.path.join(copy, path)), exist_ok=True)
                shutil.copy(os.path.join(REPO, path), os.path.join(copy, path))
            shutil.copytree(os.path.join(REPO, gen_cases.CASE_DIR),
                            os.path.join(copy, gen_cases.CASE_DIR))
            self.assertEqual(gen_all.check(copy), [])
            changed = os.path.join(copy, gen_cases.CASE_DIR, "rate2", "symbols.hex")
            with open(changed, "r+b") as handle:
                handle.seek(40)
                value = handle.read(1)
                handle.seek(40)
                handle.write(b"0" if value != b"0" else b"1")
            extra = os.path.join(copy, gen_cases.CASE_DIR, "rate2", "stale.hex")
            with open(extra, "w") as handle:
                handle.write("00\n")
            os.remove(os.path.join(copy, gen_code.TABLE_PATH))
            rate2 = os.path.join(gen_cases.CASE_DIR, "rate2")
            self.assertEqual(set(gen_all.check(copy)),
                             {"missing: " + gen_code.TABLE_PATH,
                              "differs: " + os.path.join(rate2, "symbols.hex"),
                              "not generated: " + os.path.join(rate2, "stale.hex")})


if __name__ == "__main__":
    unittest.main()
