"""SplitMix64 generator shared by the generators.

The generators use their own generator rather than the random module, so that
the committed matrix, tables and cases do not depend on the Python version.
"""

MASK64 = (1 << 64) - 1


class SplitMix64:
    def __init__(self, seed):
        self.state = seed & MASK64

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
        return value ^ (value >> 31)

    def below(self, limit):
        """Uniform integer in [0, limit), by rejection."""
        if limit <= 0:
            raise ValueError("limit must be positive")
        bound = (1 << 64) - ((1 << 64) % limit)
        while True:
            value = self.next64()
            if value < bound:
                return value % limit

    def bits(self, count):
        value = 0
        for position in range(0, count, 64):
            value |= self.next64() << position
        return value & ((1 << count) - 1)

    def shuffle(self, items):
        for index in range(len(items) - 1, 0, -1):
            other = self.below(index + 1)
            items[index], items[other] = items[other], items[index]
        return items
