from fractions import Fraction

FP32 = 0
FP16 = 1
UNORM8 = 2
SNORM8 = 3
UNORM16 = 4
SNORM16 = 5
UINT16 = 6
DEPTH = 7

FORMAT_NAMES = ["FP32", "FP16", "UNORM8", "SNORM8", "UNORM16", "SNORM16", "UINT16", "DEPTH"]

ONE = 0x3F800000
MINUS_ONE = 0xBF800000


def fraction_to_fp32(value):
    # exact rational to the nearest fp32, ties to even
    if value == 0:
        return 0
    sign = 0
    if value < 0:
        sign = 1
        value = -value

    # find e with 2**e <= value < 2**(e + 1)
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    if Fraction(2) ** (exponent + 1) <= value:
        exponent += 1

    # only normal results occur for the formats of the block
    if exponent < -126 or exponent > 127:
        raise ValueError("value outside the normal FP32 range")

    scaled = value / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        exponent += 1
    return (sign << 31) | ((exponent + 127) << 23) | (whole & 0x7FFFFF)


def fp16_to_fp32(half):
    sign = (half >> 15) & 1
    exponent = (half >> 10) & 0x1F
    mantissa = half & 0x3FF
    if exponent == 0x1F:
        return (sign << 31) | (0xFF << 23) | (mantissa << 13)
    if exponent == 0 and mantissa == 0:
        return sign << 31
    if exponent == 0:
        value = Fraction(mantissa, 1 << 24)
    else:
        value = Fraction(1024 + mantissa, 1 << 10) * Fraction(2) ** (exponent - 15)
    return fraction_to_fp32(-value if sign else value)


def signed(value, bits):
    if value & (1 << (bits - 1)):
        return value - (1 << bits)
    return value


def snorm(value, bits):
    x = signed(value, bits)
    if x == 0:
        return 0
    limit = (1 << (bits - 1)) - 1
    return fraction_to_fp32(max(Fraction(x, limit), Fraction(-1)))


def unpack(texel_format, raw):
    raw &= 0xFFFFFFFF
    if texel_format == FP32:
        return raw
    if texel_format == FP16:
        return fp16_to_fp32(raw & 0xFFFF)
    if texel_format == UNORM8:
        return fraction_to_fp32(Fraction(raw & 0xFF, 255))
    if texel_format == SNORM8:
        return snorm(raw & 0xFF, 8)
    if texel_format == UNORM16:
        return fraction_to_fp32(Fraction(raw & 0xFFFF, 65535))
    if texel_format == SNORM16:
        return snorm(raw & 0xFFFF, 16)
    if texel_format == UINT16:
        return fraction_to_fp32(Fraction(raw & 0xFFFF))
    if texel_format == DEPTH:
        return ONE if raw & 1 else 0
    raise ValueError("texel format %d" % texel_format)


def component(selector, texel_format, texel_raw):
    if selector < 4:
        return unpack(texel_format, texel_raw[selector])
    if selector == 5:
        return ONE
    return 0


class Gather:

    def __init__(self, word):
        self.word = word
        self.lane_mask = word & 0xFFFFFFFF
        self.register = (word >> 32) & 0xFF
        self.swizzle = (word >> 40) & 0xFFF
        self.texel_format = (word >> 52) & 0x7
        self.offset = (word >> 55) & 1
        self.partition = (word >> 56) & 0x3
        self.payload = (word >> 58) & ((1 << 55) - 1)
        self.raw = [[None] * 32 for _ in range(4)]
        self.last_beats = 0

    @property
    def sub_requests(self):
        return 4 if self.offset else 1

    def selector(self, index):
        return (self.swizzle >> (3 * index)) & 0x7

    def sub_request_word(self, sub, tag):
        texel = sub if self.offset else 0
        return (self.lane_mask
                | (tag << 32)
                | (texel << 38)
                | (self.offset << 40)
                | (self.payload << 41))

    def merge(self, sub, texel, row, lanes, last, data):
        if self.offset:
            texel = sub
        for index in range(8):
            if lanes >> index & 1:
                lane = 8 * row + index
                if not self.lane_mask >> lane & 1:
                    raise ValueError("beat returns an inactive lane")
                self.raw[texel][lane] = (data >> (32 * index)) & 0xFFFFFFFF
        if last:
            self.last_beats += 1

    def complete(self):
        return self.last_beats == self.sub_requests

    def writes(self):
        result = []
        for port in range(4):
            index = (port - self.register) % 4
            selector = self.selector(index)
            register = (self.register + index) % 256
            for row in range(4):
                mask = (self.lane_mask >> (8 * row)) & 0xFF
                data = 0
                for position in range(8):
                    if not mask >> position & 1:
                        continue
                    lane = 8 * row + position
                    texels = [self.raw[texel][lane] for texel in range(4)]
                    if selector < 4 and texels[selector] is None:
                        raise ValueError("active lane never returned")
                    data |= component(selector, self.texel_format, texels) << (32 * position)
                result.append((port, row, register, mask, data))
        return result


def instruction(lane_mask, register, swizzle, texel_format, offset, partition, payload):
    return (lane_mask
            | (register << 32)
            | (swizzle << 40)
            | (texel_format << 52)
            | (offset << 55)
            | (partition << 56)
            | (payload << 58))


def expected_writes(words, beats):
    # beats are (gather, sub, texel, row, lanes, last, data) in arrival order, and
    # writes come back as (gather, port, row, register, mask, data)
    gathers = [Gather(word) for word in words]
    for gather, sub, texel, row, lanes, last, data in beats:
        gathers[gather].merge(sub, texel, row, lanes, last, data)
    result = []
    for number, gather in enumerate(gathers):
        if not gather.complete():
            continue
        for port, row, register, mask, data in gather.writes():
            result.append((number, port, row, register, mask, data))
    return result
