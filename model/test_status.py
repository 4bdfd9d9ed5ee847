import itertools
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from wpsm_model import (ADDRESS_CLASSES, OKAY, SLVERR, STATUS_ADDR_ERROR, STATUS_BUSY_ERROR,  # noqa: E402
                        STATUS_STICKY, STATUS_STROBE_ERROR, status_access, status_reset)

SUBSETS = [sum(bit for n, bit in enumerate((STATUS_BUSY_ERROR, STATUS_ADDR_ERROR, STATUS_STROBE_ERROR))
               if subset >> n & 1) for subset in range(8)]
DATA = [0, 0xFFFF_FFFF, 0xFFFF_FFF1] + SUBSETS


def accesses():
    """Every access the core can execute, with the sticky bits before it."""
    for bits, write, target, busy, full, data in itertools.product(
            SUBSETS, (False, True), ADDRESS_CLASSES, (False, True), (False, True), DATA):
        if write or (full and data == 0):
            yield bits, write, target, busy, full, data


class StrobeErrorTest(unittest.TestCase):
    def test_partial_write_sets_it_with_slverr(self):
        for bits, write, target, busy, full, data in accesses():
            if write and not full:
                after, response = status_access(bits, write, target, busy, full, data)
                self.assertTrue(after & STATUS_STROBE_ERROR)
                self.assertEqual(response, SLVERR)

    def test_partial_write_to_unmapped_address_sets_bits_2_and_3(self):
        self.assertEqual(status_access(0, True, "unmapped", strobes_full=False),
                         (STATUS_ADDR_ERROR | STATUS_STROBE_ERROR, SLVERR))

    def test_partial_write_to_idle_only_register_while_busy_sets_bits_1_and_3(self):
        self.assertEqual(status_access(0, True, "idle_only", busy=True, strobes_full=False),
                         (STATUS_BUSY_ERROR | STATUS_STROBE_ERROR, SLVERR))
        self.assertEqual(status_access(0, True, "idle_only", busy=False, strobes_full=False),
                         (STATUS_STROBE_ERROR, SLVERR))

    def test_partial_write_to_status_clears_nothing(self):
        for bits in SUBSETS:
            self.assertEqual(status_access(bits, True, "status", strobes_full=False, data=0xFFFF_FFFF),
                             (bits | STATUS_STROBE_ERROR, SLVERR))

    def test_full_write_to_status_clears_its_data_bits(self):
        for bits, data in itertools.product(SUBSETS, DATA):
            for busy in (False, True):
                self.assertEqual(status_access(bits, True, "status", busy=busy, data=data),
                                 (bits & ~data, OKAY))

    def test_other_accesses_keep_it(self):
        for bits, write, target, busy, full, data in accesses():
            if not (write and not full) and not (write and target == "status"):
                after, _ = status_access(bits, write, target, busy, full, data)
                self.assertEqual(after & STATUS_STROBE_ERROR, bits & STATUS_STROBE_ERROR)

    def test_no_access_both_sets_and_clears_it(self):
        for bits, write, target, busy, full, data in accesses():
            after, _ = status_access(bits, write, target, busy, full, data)
            if write and not full:
                self.assertTrue(after & STATUS_STROBE_ERROR)
            elif not bits & STATUS_STROBE_ERROR:
                self.assertFalse(after & STATUS_STROBE_ERROR)

    def test_other_bits_and_response_as_before(self):
        for bits, write, target, busy, full, data in accesses():
            if write and not full:
                continue
            after, response = status_access(bits, write, target, busy, full, data)
            fault = target == "unmapped" or (target == "idle_only" and busy)
            expected = bits
            if target == "unmapped":
                expected |= STATUS_ADDR_ERROR
            elif target == "idle_only" and busy:
                expected |= STATUS_BUSY_ERROR
            elif write and target == "status":
                expected &= ~data
            self.assertEqual(after & ~STATUS_STROBE_ERROR, expected & ~STATUS_STROBE_ERROR)
            self.assertEqual(response, SLVERR if fault else OKAY)

    def test_resets(self):
        for bits in SUBSETS:
            self.assertEqual(status_reset(bits, core=True), 0)
            self.assertEqual(status_reset(bits, core=False), bits)

    def test_bad_inputs_are_refused(self):
        self.assertRaises(ValueError, status_access, 0, False, "level")
        self.assertRaises(ValueError, status_access, 1, False, "status")
        self.assertRaises(ValueError, status_access, STATUS_STICKY | 0x10000, True, "status")


if __name__ == "__main__":
    unittest.main()
