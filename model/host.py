"""Host packet builder."""

from lossless_code import encode_tile
from picture import SIZE, signed16

CONFIG = 1
LOSSLESS = 2
REFINEMENT = 3

FRAME_WIDTH = 0x01
FB_BASE = 0x02
CACHE_LOG2 = 0x03


def header(packet_type, length, fields=0):
    return [fields & 0xFFFF, ((packet_type & 0xF) << 12) | (length & 0xFFF)]


def position(x, y):
    return [((y & 0xFF) << 8) | (x & 0xFF), 0]


def split(word):
    return [word & 0xFFFF, (word >> 16) & 0xFFFF]


def config_packet(writes):
    """Build a configuration packet from (address, value) pairs, written in order."""
    words = header(CONFIG, 2 + 2 * len(writes))
    for address, value in writes:
        words += split(((address & 0xFF) << 24) | (value & 0xFFFFFF))
    return words


def bits_to_link_words(bits):
    """Pack a bit string from bit 15 down to bit 0 of each link word, whole 32-bit words."""
    padded = list(bits) + [0] * (-len(bits) % 32)
    if not padded:
        padded = [0] * 32
    words = []
    for start in range(0, len(padded), 16):
        value = 0
        for bit in padded[start:start + 16]:
            value = (value << 1) | bit
        words.append(value)
    return words


def lossless_packet(x, y, bits, extra_words=()):
    """Build a lossless packet. Any extra_words follow the coded tile and are discarded by the chip."""
    payload = bits_to_link_words(bits) + list(extra_words)
    assert len(payload) % 2 == 0
    return header(LOSSLESS, 4 + len(payload)) + position(x, y) + payload


def lossless_tile_packet(x, y, pixels, cache_log2, choose=None, extra_words=()):
    bits, bins = encode_tile(pixels, cache_log2, choose)
    return lossless_packet(x, y, bits, extra_words), bins


def refinement_fields(slot, first, final, shift, width_log2):
    return (int(first) << 15) | (int(final) << 14) | ((slot & 7) << 11) | ((shift & 15) << 7) | ((width_log2 & 7) << 4)


def refinement_payload(values, width_log2):
    """Pack n-bit signed values[plane][row][column] into 24n payload words of 32 bits."""
    n = 1 << width_log2
    per_word = 16 // n
    mask = (1 << n) - 1
    words = []
    for w in range(24 * n):
        lane = w % 6
        plane = lane // 2
        word = 0
        for i in range(per_word):
            group = (w // 6) * per_word + i
            row = 2 * (group // 8) + lane % 2
            column = 2 * (group % 8)
            even = values[plane][row][column]
            odd = values[plane][row][column + 1]
            assert -(1 << (n - 1)) <= even < (1 << (n - 1)) and -(1 << (n - 1)) <= odd < (1 << (n - 1))
            chunk = (even & mask) | ((odd & mask) << n)
            word |= chunk << (2 * n * i)
        words.append(word)
    return words


def refinement_packet(slot, first, final, shift, width_log2, x, y, values):
    n = 1 << width_log2
    words = header(REFINEMENT, 4 + 48 * n, refinement_fields(slot, first, final, shift, width_log2)) + position(x, y)
    for word in refinement_payload(values, width_log2):
        words += split(word)
    return words


def quantize(coefficients, steps):
    """Split coefficients into refinement values, one set per (width_log2, shift) step.

    Each step codes the rounded remainder left by the steps before it, clamped to
    its width. Returns the value sets and the coefficients that they give.
    """
    reached = [[[0] * SIZE for _ in range(SIZE)] for _ in range(3)]
    value_sets = []
    for width_log2, shift in steps:
        n = 1 << width_log2
        low, high = -(1 << (n - 1)), (1 << (n - 1)) - 1
        values = [[[0] * SIZE for _ in range(SIZE)] for _ in range(3)]
        for p in range(3):
            for r in range(SIZE):
                for k in range(SIZE):
                    remainder = coefficients[p][r][k] - reached[p][r][k]
                    v = min(max((remainder + ((1 << shift) >> 1)) >> shift, low), high)
                    values[p][r][k] = v
                    reached[p][r][k] = signed16(reached[p][r][k] + (v << shift))
        value_sets.append(values)
    return value_sets, reached
