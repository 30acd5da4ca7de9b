"""Arithmetic code of lossless tiles."""

CONTEXTS = 128
CACHE_ENTRIES = 16


def lps_table():
    probability = [31000]
    for _ in range(63):
        probability.append((probability[-1] * 62208) >> 16)
    return [[max(6, (p * (288 + 64 * q)) >> 16) for q in range(4)] for p in probability]


LPS = lps_table()


def adapt(state, mps, bin_value):
    if bin_value == mps:
        return min(state + 1, 62), mps
    if state == 0:
        mps = 1 - mps
    return max(state - 1 - state // 4, 0), mps


class BinDecoder:
    def __init__(self, bits):
        self.bits = bits
        self.position = 0
        self.state = [0] * CONTEXTS
        self.mps = [0] * CONTEXTS
        self.bins = 0
        self.range = 510
        self.offset = 0
        for _ in range(9):
            self.offset = (self.offset << 1) | self.next_bit()

    def next_bit(self):
        # Read zeros past the end of the payload
        bit = self.bits[self.position] if self.position < len(self.bits) else 0
        self.position += 1
        return bit

    def decode(self, context):
        state = self.state[context]
        mps = self.mps[context]
        lps_range = LPS[state][(self.range >> 6) & 3]
        self.range -= lps_range

        # Split the range
        if self.offset < self.range:
            bin_value = mps
        else:
            bin_value = 1 - mps
            self.offset -= self.range
            self.range = lps_range
        self.state[context], self.mps[context] = adapt(state, mps, bin_value)

        # Renormalize
        while self.range < 256:
            self.range <<= 1
            self.offset = ((self.offset << 1) | self.next_bit()) & 0x1FF
        self.bins += 1
        return bin_value


class BinEncoder:
    def __init__(self):
        self.state = [0] * CONTEXTS
        self.mps = [0] * CONTEXTS
        self.bins = 0
        self.low = 0
        self.range = 510
        self.outstanding = 0
        self.shifts = 0
        self.first_bit = True
        self.bits = []

    def put_bit(self, bit):
        # Drop the first bit, which is always 0 because the first interval lies below 512
        if self.first_bit:
            self.first_bit = False
        else:
            self.bits.append(bit)
        self.bits.extend([1 - bit] * self.outstanding)
        self.outstanding = 0

    def encode(self, context, bin_value):
        state = self.state[context]
        mps = self.mps[context]
        lps_range = LPS[state][(self.range >> 6) & 3]
        self.range -= lps_range

        # Split the range
        if bin_value != mps:
            self.low += self.range
            self.range = lps_range
        self.state[context], self.mps[context] = adapt(state, mps, bin_value)

        # Renormalize
        while self.range < 256:
            if self.low < 256:
                self.put_bit(0)
            elif self.low >= 512:
                self.low -= 512
                self.put_bit(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1
            self.shifts += 1
        self.bins += 1

    def finish(self):
        # Write all ten bits of low, so that the zeros a decoder reads past the end
        # give exactly low, which lies inside the final interval
        self.put_bit((self.low >> 9) & 1)
        for position in range(8, -1, -1):
            self.bits.append((self.low >> position) & 1)
        self.coded_length = len(self.bits)
        while self.bits and self.bits[-1] == 0:
            self.bits.pop()
        return self.bits


def decode_tile(bits, cache_log2):
    """Decode one lossless tile into 256 pixels and a bin count."""
    decoder = BinDecoder(bits)
    previous_bin = 0

    def decode(context):
        nonlocal previous_bin
        previous_bin = decoder.decode(context)
        return previous_bin

    cache = [0] * CACHE_ENTRIES
    pixels = []
    previous_pixel = 0
    repeat_history = 0
    hit_history = 0
    previous_hit = 0
    for _ in range(256):
        # Repeat bin
        repeat = decode(repeat_history)
        repeat_history = ((repeat_history << 1) | repeat) & 31
        hit = 0
        if repeat:
            pixel = previous_pixel
        else:
            # Hit bin
            hit = decode(32 + hit_history)
            hit_history = ((hit_history << 1) | hit) & 31
            if hit:
                index = 0
                for j in range(cache_log2):
                    index = (index << 1) | decode(64 + 4 * j + 2 * previous_bin + previous_hit)
                pixel = cache.pop(index)
                cache.insert(0, pixel)
            else:
                # Literal, red bit 7 first
                pixel = 0
                for channel in range(3):
                    for j in range(8):
                        pixel = (pixel << 1) | decode(80 + 16 * channel + 2 * j + previous_bin)
                cache.insert(0, pixel)
                cache.pop()
        previous_hit = hit
        previous_pixel = pixel
        pixels.append(pixel)
    return pixels, decoder.bins


def encode_tile(pixels, cache_log2, choose=None):
    """Encode 256 pixels into a bit string and a bin count.

    choose(options) picks one of the codings that fit a pixel, given as
    ("repeat",), ("hit", index) or ("literal",). By default a repeat is taken
    before a hit and a hit before a literal.
    """
    encoder = BinEncoder()
    previous_bin = 0

    def encode(context, bin_value):
        nonlocal previous_bin
        encoder.encode(context, bin_value)
        previous_bin = bin_value

    cache = [0] * CACHE_ENTRIES
    previous_pixel = 0
    repeat_history = 0
    hit_history = 0
    previous_hit = 0
    for pixel in pixels:
        # List the codings that fit
        options = []
        if pixel == previous_pixel:
            options.append(("repeat",))
        options += [("hit", i) for i in range(1 << cache_log2) if cache[i] == pixel]
        options.append(("literal",))
        coding = choose(options) if choose else options[0]

        repeat = int(coding[0] == "repeat")
        encode(repeat_history, repeat)
        repeat_history = ((repeat_history << 1) | repeat) & 31
        hit = 0
        if not repeat:
            hit = int(coding[0] == "hit")
            encode(32 + hit_history, hit)
            hit_history = ((hit_history << 1) | hit) & 31
            if hit:
                index = coding[1]
                for j in range(cache_log2):
                    bit = (index >> (cache_log2 - 1 - j)) & 1
                    encode(64 + 4 * j + 2 * previous_bin + previous_hit, bit)
                cache.insert(0, cache.pop(index))
            else:
                for channel in range(3):
                    for j in range(8):
                        bit = (pixel >> (23 - 8 * channel - j)) & 1
                        encode(80 + 16 * channel + 2 * j + previous_bin, bit)
                cache.insert(0, pixel)
                cache.pop()
        previous_hit = hit
        previous_pixel = pixel
    return encoder.finish(), encoder.bins
