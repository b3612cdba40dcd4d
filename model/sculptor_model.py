"""Reference model of the Sculptor-OSU slicer arithmetic and port formats."""

KIND_A = 0
KIND_B = 1

ROWS = 32
COLS = 32
PLANES = 7
WORDS = 16
BEATS = 128
SCALE_BITS = 11
SPECIAL_EXPONENT = 2047
SIGNIFICAND_BITS = 53


def decode(element):
    """Return (sign, effective exponent, significand, special) of a 64-bit element."""
    sign = (element >> 63) & 1
    field = (element >> 52) & 0x7FF
    fraction = element & ((1 << 52) - 1)
    if field == SPECIAL_EXPONENT:
        return sign, field, 0, True
    if field == 0:
        return sign, 1, fraction, False
    return sign, field, (1 << 52) | fraction, False


def is_special(element):
    return decode(element)[3]


def scale_of(elements):
    exponents = [decode(x)[1] for x in elements if not is_special(x)]
    return max(exponents, default=1)


def tile_scales(tile, kind):
    """32 scales: one per row of an A tile, one per column of a B tile."""
    if kind == KIND_A:
        return [scale_of(tile[r]) for r in range(ROWS)]
    return [scale_of([tile[r][c] for r in range(ROWS)]) for c in range(COLS)]


def aligned(element, scale):
    sign, exponent, significand, special = decode(element)
    if special:
        return 0
    shift = scale - exponent
    assert shift >= 0
    magnitude = significand >> shift if shift < SIGNIFICAND_BITS else 0
    assert magnitude < (1 << SIGNIFICAND_BITS)
    return -magnitude if sign else magnitude


def balanced_digits(value):
    """Seven signed digits d0 (most significant) to d6 of an aligned value."""
    assert -(1 << 53) < value < (1 << 53)
    unsigned = value & ((1 << 56) - 1)
    digits = [0] * PLANES
    carry = 0

    # bytes 6 down to 1, unsigned with carry in
    for k in range(PLANES - 1, 0, -1):
        byte = (unsigned >> (8 * (PLANES - 1 - k))) & 0xFF
        v = byte + carry
        if v >= 128:
            digits[k] = v - 256
            carry = 1
        else:
            digits[k] = v
            carry = 0

    # top byte read as signed
    top = (unsigned >> 48) & 0xFF
    if top >= 128:
        top -= 256
    digits[0] = top + carry

    assert sum(d << (8 * (PLANES - 1 - k)) for k, d in enumerate(digits)) == value
    assert all(-128 <= d <= 127 for d in digits)
    assert -32 <= digits[0] <= 32
    return digits


def slice_tile(tile, kind):
    """Return (scales, digits) with digits[p][r][c] the plane-p digit of element (r, c)."""
    scales = tile_scales(tile, kind)
    digits = [[[0] * COLS for _ in range(ROWS)] for _ in range(PLANES)]
    for r in range(ROWS):
        for c in range(COLS):
            scale = scales[r] if kind == KIND_A else scales[c]
            value = aligned(tile[r][c], scale)
            for p, d in enumerate(balanced_digits(value)):
                digits[p][r][c] = d
    return scales, digits


def line_bytes(digits, kind, plane, line):
    """32 bytes of one line. Byte 8j+m holds K index 4m+j."""
    out = []
    for n in range(32):
        j, m = divmod(n, 8)
        k = 4 * m + j
        d = digits[plane][line][k] if kind == KIND_A else digits[plane][k][line]
        out.append(d & 0xFF)
    return out


def feed_words(tile, kind):
    """112 tuples (plane, word, last, data) in feed order."""
    _, digits = slice_tile(tile, kind)
    words = []
    for p in range(PLANES):
        for w in range(WORDS):
            low = line_bytes(digits, kind, p, 2 * w)
            high = line_bytes(digits, kind, p, 2 * w + 1)
            data = int.from_bytes(bytes(low + high), "little")
            last = p == PLANES - 1 and w == WORDS - 1
            words.append((p, w, last, data))
    return words


def sideband_beats(tile, kind):
    scales = tile_scales(tile, kind)
    beats = []
    for k in range(4):
        beat = 0
        for i in range(8):
            beat |= scales[8 * k + i] << (SCALE_BITS * i)
        beats.append(beat)
    return beats


def ingress_beats(tile):
    """128 beats, beat b holding row b/4 and columns 8(b mod 4) to 8(b mod 4)+7."""
    beats = []
    for b in range(BEATS):
        r, q = divmod(b, 4)
        beat = 0
        for j in range(8):
            beat |= tile[r][8 * q + j] << (64 * j)
        beats.append(beat)
    return beats


def tile_has_special(tile):
    return any(is_special(x) for row in tile for x in row)


def self_check():
    assert balanced_digits((1 << 53) - 1) == [32, 0, 0, 0, 0, 0, -1]
    assert balanced_digits(-((1 << 53) - 1)) == [-32, 0, 0, 0, 0, 0, 1]
    assert balanced_digits(-1) == [0, 0, 0, 0, 0, 0, -1]
    assert balanced_digits(128) == [0, 0, 0, 0, 0, 1, -128]
    assert balanced_digits(127) == [0, 0, 0, 0, 0, 0, 127]
    assert balanced_digits(0x7F7F7F7F7F7F) == [0, 127, 127, 127, 127, 127, 127]

    one = 0x3FF0000000000000
    assert aligned(one, 1023) == 1 << 52
    assert aligned(one, 1023 + 52) == 1
    assert aligned(one, 1023 + 53) == 0
    assert aligned(one | (1 << 63), 1023 + 52) == -1
    assert aligned(0x7FF0000000000000, 1) == 0
    assert aligned(0x0000000000000001, 1) == 1
    assert scale_of([0, 1 << 63, 0x7FF8000000000000]) == 1


if __name__ == "__main__":
    self_check()
    print("model self-check passed")
