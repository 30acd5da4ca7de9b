"""Sanetsch-RDD reference model."""

from lossless_code import decode_tile
from picture import SIZE, coefficients_to_pixels

CONFIG = 1
LOSSLESS = 2
REFINEMENT = 3

SOT = 1 << 32

FRAME_WIDTH = 0x01
FB_BASE = 0x02
CACHE_LOG2 = 0x03
STATUS_CLEAR = 0x04


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def link_bits(words):
    """Payload bit string: bit 15 down to bit 0 of each link word, in link order."""
    bits = []
    for word in words:
        for half in (word & 0xFFFF, word >> 16):
            bits += [(half >> position) & 1 for position in range(15, -1, -1)]
    return bits


class Chip:
    """Takes link words and gives pixel port beats, without timing.

    Every wait in the chip ends without changing an outcome, so the beats and
    status_error depend only on the link words. Each change of status_error is
    kept in flag_changes as (link word that causes it, new level, arrival
    number of the next tile), since the parser handles packets in link order.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.frame_width = 0
        self.fb_base = 0
        self.cache_log2 = 4
        self.status_error = False
        self.slots = [None] * 8
        self.low_half = None
        self.words = []
        self.parsed = 0
        self.arrivals = 0
        self.beats = []
        self.events = []
        self.flag_changes = []

    def receive(self, link_words):
        for link_word in link_words:
            if self.low_half is None:
                self.low_half = link_word & 0xFFFF
                continue
            self.words.append(self.low_half | ((link_word & 0xFFFF) << 16))
            self.low_half = None
            self.parse()
        return self

    def parse(self):
        while self.parsed < len(self.words):
            head = self.words[self.parsed]
            packet_type = head >> 28
            length = (head >> 16) & 0xFFF
            occupied = max(1, (length + 1) // 2)
            if len(self.words) - self.parsed < occupied:
                return
            start = self.parsed
            packet = self.words[start:start + occupied]
            self.parsed += occupied

            # A dropped packet sets the flag at its header, and none of its writes apply
            error = self.check(packet_type, length, head & 0xFFFF)
            if error:
                self.error(error, head, start)
            elif packet_type == CONFIG:
                self.configure(packet[1:], start + 1)
            elif packet_type == LOSSLESS:
                self.lossless(packet)
            else:
                self.refine(packet)

    def check(self, packet_type, length, fields):
        if length % 2:
            return "odd length"
        if packet_type not in (CONFIG, LOSSLESS, REFINEMENT):
            return "unknown type"
        if length < 2:
            return "length below 2"
        if packet_type == LOSSLESS and length < 6:
            return "lossless length below 6"
        if packet_type == REFINEMENT:
            width_log2 = (fields >> 4) & 7
            if width_log2 > 4:
                return "width_log2 above 4"
            if length != 4 + 48 * (1 << width_log2):
                return "refinement length"
            # A queued slot is waited for, and is empty once the transform has read it
            first = (fields >> 15) & 1
            slot = (fields >> 11) & 7
            if not first and self.slots[slot] is None:
                return "no tile in slot"
        return None

    def set_flag(self, level, index):
        """Drive status_error from the 32-bit word at index, which ends at link word 2 x index + 1."""
        if self.status_error != level:
            self.status_error = level
            self.flag_changes.append((2 * index + 1, int(level), self.arrivals))

    def error(self, reason, word, index):
        self.set_flag(True, index)
        self.events.append(("error", reason, word))

    def configure(self, payload, index):
        for offset, word in enumerate(payload):
            address = word >> 24
            value = word & 0xFFFFFF
            if address == FRAME_WIDTH:
                self.frame_width = value & 0xFF
            elif address == FB_BASE:
                self.fb_base = value
            elif address == CACHE_LOG2 and (value & 7) <= 4:
                self.cache_log2 = value & 7
            elif address == STATUS_CLEAR:
                if value & 1:
                    self.set_flag(False, index + offset)
            else:
                self.error("configuration write", word, index + offset)
                continue
            self.events.append(("config", address, value))

    def take_arrival(self, position_word):
        x = position_word & 0xFF
        y = (position_word >> 8) & 0xFF
        address = (self.fb_base + 256 * (y * self.frame_width + x)) & 0xFFFFFF
        arrival = self.arrivals
        self.arrivals += 1
        return arrival, address

    def send(self, address, pixels):
        self.beats.append(SOT | address)
        self.beats += pixels

    def lossless(self, packet):
        cache_log2 = self.cache_log2
        arrival, address = self.take_arrival(packet[1])
        pixels, bins = decode_tile(link_bits(packet[2:]), cache_log2)
        self.events.append(("lossless", arrival, address, cache_log2, bins))
        self.send(address, pixels)

    def refine(self, packet):
        fields = packet[0] & 0xFFFF
        first = (fields >> 15) & 1
        final = (fields >> 14) & 1
        slot = (fields >> 11) & 7
        shift = (fields >> 7) & 15
        n = 1 << ((fields >> 4) & 7)

        # A first packet writes every coefficient without reading it
        if first:
            self.slots[slot] = [[[0] * SIZE for _ in range(SIZE)] for _ in range(3)]
        coefficients = self.slots[slot]

        per_word = 16 // n
        for w, word in enumerate(packet[2:]):
            lane = w % 6
            plane = lane // 2
            for i in range(per_word):
                group = (w // 6) * per_word + i
                row = 2 * (group // 8) + lane % 2
                column = 2 * (group % 8)
                chunk = word >> (2 * n * i)
                for offset, value in ((0, chunk), (1, chunk >> n)):
                    addend = sign_extend(value, n) << shift
                    old = coefficients[plane][row][column + offset]
                    coefficients[plane][row][column + offset] = (old + addend) & 0xFFFF
        self.events.append(("refinement", slot, first, final, shift, n))

        if final:
            arrival, address = self.take_arrival(packet[1])
            self.slots[slot] = None
            self.events.append(("picture", arrival, address, slot))
            self.send(address, coefficients_to_pixels(coefficients))


def run(link_words):
    """Return the beats and the final status_error for a stream of link words."""
    chip = Chip().receive(link_words)
    return chip.beats, chip.status_error
