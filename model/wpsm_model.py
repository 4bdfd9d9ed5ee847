"""Bit-exact reference of the Witherite-PSM slice in the steady state.

Words are Python integers: payload words of 128 bits, SRAM words of 64 bits,
systematic words of 80 bits, circulant blocks of 256 bits and symbol words of
256 bits, bit 0 the least significant. A level-1 table is a list of 64
entries, an SRAM content a list of 256 words and the level table a list of 8
bytes.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_code  # noqa: E402
from hexfile import read_hex, read_tables, write_hex  # noqa: E402

Z = gen_code.Z
ROWS = gen_code.ROWS
SYS_COLUMNS = gen_code.SYS_COLUMNS
COLUMNS = gen_code.COLUMNS
MATCHERS = 4
SIGN_BITS = 16
FRAME_ALLOTMENTS = 64
PAYLOAD_BITS = 128
LANES = 32
BLOCK_MASK = (1 << Z) - 1


def mask(width):
    return (1 << width) - 1


# RATES AND FRAMES

def chunk_bits(rate):
    if rate not in (0, 1, 2, 3):
        raise ValueError("rate must be 0 to 3")
    return 11 + rate


def allotment_bits(rate):
    return MATCHERS * chunk_bits(rate) + SIGN_BITS


def frame_words(rate):
    return 2 * chunk_bits(rate) + 8


def frames(rate, payload):
    """The payload words of each whole frame, a trailing partial one dropped."""
    size = frame_words(rate)
    return [payload[start:start + size]
            for start in range(0, len(payload) - size + 1, size)]


# GEARBOX

def stream_bits(words):
    value = 0
    for index, word in enumerate(words):
        value |= (word & mask(PAYLOAD_BITS)) << (PAYLOAD_BITS * index)
    return value


def allotments(rate, words):
    """The 64 allotments of one frame, each (four chunks, sign bits)."""
    b = chunk_bits(rate)
    width = allotment_bits(rate)
    bits = stream_bits(words)
    result = []
    for t in range(FRAME_ALLOTMENTS):
        allotment = (bits >> (t * width)) & mask(width)
        chunks = [(allotment >> (j * b)) & mask(b) for j in range(MATCHERS)]
        result.append((chunks, (allotment >> (MATCHERS * b)) & mask(SIGN_BITS)))
    return result


# MATCHER LOOKUP

def split_entry(entry):
    """Level-1 entry as (sel_a, rev_a, sel_b, rev_b)."""
    return (entry >> 5) & 7, (entry >> 4) & 1, (entry >> 1) & 7, entry & 1


def make_entry(sel_a, rev_a, sel_b, rev_b):
    return (sel_a << 5) | (rev_a << 4) | (sel_b << 1) | rev_b


def field_labels(word, field, reverse):
    """Field of an SRAM word as four labels in output order, packed 2 bits each."""
    value = (word >> (8 * field)) & 0xFF
    if not reverse:
        return value
    return sum(((value >> (2 * n)) & 3) << (2 * (3 - n)) for n in range(4))


def lookup(chunk, level1, sram):
    """The 16 label bits of one chunk, label i at bits [2i+1:2i]."""
    sel_a, rev_a, sel_b, rev_b = split_entry(level1[chunk >> 8])
    word = sram[chunk & 0xFF]
    return field_labels(word, sel_a, rev_a) | (field_labels(word, sel_b, rev_b) << 8)


# SYSTEMATIC WORDS

def systematic_word(labels, sign):
    """80-bit word from the four matchers' labels and the 16 sign bits."""
    word = sign << (16 * MATCHERS)
    for j, value in enumerate(labels):
        word |= value << (16 * j)
    return word


def systematic_words(rate, words, level1_tables, srams):
    result = []
    for chunks, sign in allotments(rate, words):
        labels = [lookup(chunks[j], level1_tables[j], srams[j]) for j in range(MATCHERS)]
        result.append(systematic_word(labels, sign))
    return result


# LDPC ENCODER

def column_blocks(sys_words):
    """The 20 systematic blocks: bit 4c+q of word t at position 4t+q of column c."""
    blocks = []
    for c in range(SYS_COLUMNS):
        block = 0
        for t, word in enumerate(sys_words):
            block |= ((word >> (4 * c)) & 0xF) << (4 * t)
        blocks.append(block)
    return blocks


def rotate(block, shift):
    """P^shift times block: bit x of the result is bit (x + shift) mod Z."""
    shift %= Z
    return ((block >> shift) | (block << (Z - shift))) & BLOCK_MASK


def row_sums(blocks, matrix, columns):
    sums = []
    for r in range(ROWS):
        total = 0
        for c in range(columns):
            if matrix[r][c] >= 0:
                total ^= rotate(blocks[c], matrix[r][c])
        sums.append(total)
    return sums


def syndromes(blocks, matrix=None):
    """Row syndromes s0 to s3 of the systematic blocks."""
    matrix = gen_code.base_matrix() if matrix is None else matrix
    return row_sums(blocks, matrix, SYS_COLUMNS)


def parity_blocks(row_syndromes):
    """Dual-diagonal solve, p0 to p3."""
    s0, s1, s2, s3 = row_syndromes
    p0 = s0 ^ s1 ^ s2 ^ s3
    p1 = s0 ^ rotate(p0, 1)
    p2 = s1 ^ p1
    p3 = s2 ^ p0 ^ p2
    return [p0, p1, p2, p3]


def check_sums(codeword_blocks, matrix=None):
    """H times the 24 blocks of a codeword, zero for every row of a codeword."""
    matrix = gen_code.base_matrix() if matrix is None else matrix
    return row_sums(codeword_blocks, matrix, COLUMNS)


# MAPPING

def sign_sequence(parity, sys_words):
    """2,048 sign bits: p0 to p3, then the uniform signs of words 0 to 63."""
    sequence = 0
    for index, block in enumerate(parity):
        sequence |= block << (Z * index)
    for t, word in enumerate(sys_words):
        sequence |= (word >> (16 * MATCHERS)) << (4 * Z + SIGN_BITS * t)
    return sequence


def interleave(m):
    """Systematic word that symbol word m takes its labels from."""
    return 8 * (m % 8) + m // 8


def map_word(labels, signs, level):
    """One symbol word from 64 label bits and 32 sign bits."""
    word = 0
    for lane in range(LANES):
        label = (labels >> (2 * lane)) & 3
        sign = (signs >> lane) & 1
        word |= (level[(sign << 2) | label] & 0xFF) << (8 * lane)
    return word


def map_frame(sys_words, signs, level):
    return [map_word(sys_words[interleave(m)] & mask(64),
                     (signs >> (LANES * m)) & mask(LANES), level)
            for m in range(FRAME_ALLOTMENTS)]


def unmap_frame(symbols, level):
    """Systematic words and sign sequence back from 64 symbol words."""
    index_of = {value & 0xFF: index for index, value in enumerate(level)}
    if len(index_of) != 8:
        raise ValueError("level table entries are not distinct")
    sys_labels = [0] * FRAME_ALLOTMENTS
    signs = 0
    for m, word in enumerate(symbols):
        labels = 0
        for lane in range(LANES):
            index = index_of[(word >> (8 * lane)) & 0xFF]
            labels |= (index & 3) << (2 * lane)
            signs |= (index >> 2) << (LANES * m + lane)
        sys_labels[interleave(m)] = labels
    parity = [(signs >> (Z * index)) & BLOCK_MASK for index in range(4)]
    sys_words = [sys_labels[t] | (((signs >> (4 * Z + SIGN_BITS * t)) & mask(SIGN_BITS))
                                  << (16 * MATCHERS))
                 for t in range(FRAME_ALLOTMENTS)]
    return sys_words, parity


# WHOLE SLICE

def encode_frame(rate, words, level1_tables, srams, level, matrix=None):
    """The 64 symbol words of one frame of 2b + 8 payload words."""
    if len(words) != frame_words(rate):
        raise ValueError("a frame at rate %d is %d words" % (rate, frame_words(rate)))
    sys_words = systematic_words(rate, words, level1_tables, srams)
    parity = parity_blocks(syndromes(column_blocks(sys_words), matrix))
    return map_frame(sys_words, sign_sequence(parity, sys_words), level)


def encode(rate, level1_tables, srams, level, payload, matrix=None):
    """Symbol words of every whole frame of the payload, in order."""
    result = []
    for words in frames(rate, payload):
        result.extend(encode_frame(rate, words, level1_tables, srams, level, matrix))
    return result


def encode_enabled(rate, level1_tables, srams, level, episodes, matrix=None):
    """Symbol words for the payload accepted over several enables, in order.

    Each episode holds the words accepted between setting CTRL.enable and
    clearing it. A frame is complete once its last word is accepted, every
    enable starts a new frame, and the words of a frame left partial when
    the enable clears give nothing.
    """
    result = []
    for words in episodes:
        result.extend(encode(rate, level1_tables, srams, level, words, matrix))
    return result


# STATUS STICKY BITS
# Bits 1 to 3 of STATUS at their register positions, after one access that
# the core executes. An access that a core reset meets is not executed.

STATUS_BUSY_ERROR = 1 << 1
STATUS_ADDR_ERROR = 1 << 2
STATUS_STROBE_ERROR = 1 << 3
STATUS_STICKY = STATUS_BUSY_ERROR | STATUS_ADDR_ERROR | STATUS_STROBE_ERROR
OKAY = 0b00
SLVERR = 0b10

# "mapped" is a register that takes access in any state, other than STATUS
ADDRESS_CLASSES = ("status", "mapped", "idle_only", "unmapped")


def status_access(bits, write, target, busy=False, strobes_full=True, data=0):
    """The sticky bits after one executed access, and its response."""
    if target not in ADDRESS_CLASSES:
        raise ValueError("address class must be one of " + ", ".join(ADDRESS_CLASSES))
    if bits & ~STATUS_STICKY:
        raise ValueError("only STATUS bits 1 to 3 are sticky")
    addr_fault = target == "unmapped"
    busy_fault = target == "idle_only" and busy
    strobe_fault = write and not strobes_full
    after = bits
    if busy_fault:
        after |= STATUS_BUSY_ERROR
    if addr_fault:
        after |= STATUS_ADDR_ERROR
    if strobe_fault:
        after |= STATUS_STROBE_ERROR
    fault = addr_fault or busy_fault or strobe_fault
    if write and target == "status" and not fault:
        after &= ~(data & STATUS_STICKY)
    return after, SLVERR if fault else OKAY


def status_reset(bits, core):
    """The sticky bits after a reset: the core reset clears them and a control reset alone keeps them."""
    return 0 if core else bits


def main():
    parser = argparse.ArgumentParser(description="Encode a payload file with the reference model.")
    parser.add_argument("--rate", type=int, required=True, choices=(0, 1, 2, 3))
    parser.add_argument("--tables", required=True,
                        help="tables folder holding rate<R>/l1.hex, rate<R>/sram.hex and level.hex")
    parser.add_argument("payload", help="payload words, 32 hex digits a line")
    parser.add_argument("symbols", help="symbol words written, 64 hex digits a line")
    args = parser.parse_args()
    level1, srams, level = read_tables(args.tables, args.rate)
    symbols = encode(args.rate, level1, srams, level, read_hex(args.payload, 32))
    write_hex(args.symbols, symbols, 64, "wpsm_model.py")


if __name__ == "__main__":
    main()
