"""Picture tile transform and color."""

SIZE = 16


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def inverse_lifting(values):
    low = values[0::2]
    high = values[1::2]
    out = [0] * SIZE

    # Update step, with d[-1] = d[0]
    for i in range(8):
        left = high[i - 1] if i > 0 else high[0]
        out[2 * i] = signed16(low[i] - ((left + high[i] + 2) >> 2))

    # Predict step, with x[16] = x[14]
    for i in range(8):
        right = out[2 * i + 2] if i < 7 else out[14]
        out[2 * i + 1] = signed16(high[i] + ((out[2 * i] + right) >> 1))
    return out


def forward_lifting(values):
    high = []
    for i in range(8):
        right = values[2 * i + 2] if i < 7 else values[14]
        high.append(signed16(values[2 * i + 1] - ((values[2 * i] + right) >> 1)))
    out = [0] * SIZE
    for i in range(8):
        left = high[i - 1] if i > 0 else high[0]
        out[2 * i] = signed16(values[2 * i] + ((left + high[i] + 2) >> 2))
        out[2 * i + 1] = high[i]
    return out


def transpose(plane):
    return [list(column) for column in zip(*plane)]


def inverse_2d(plane):
    """Rows first, then columns, as the chip does."""
    rows = [inverse_lifting([signed16(v) for v in row]) for row in plane]
    return transpose([inverse_lifting(column) for column in transpose(rows)])


def forward_2d(plane):
    """Columns first, then rows, so that inverse_2d undoes it exactly."""
    columns = transpose([forward_lifting([signed16(v) for v in column]) for column in transpose(plane)])
    return [forward_lifting(row) for row in columns]


def clamp8(value):
    return min(max(value, 0), 255)


def ycocg_to_rgb(y, co, cg):
    # Eighteen bits hold every intermediate exactly, so no wrap is modelled
    t = y - (cg >> 1)
    green = cg + t
    blue = t - (co >> 1)
    red = blue + co
    return (clamp8(red) << 16) | (clamp8(green) << 8) | clamp8(blue)


def rgb_to_ycocg(pixel):
    red = (pixel >> 16) & 0xFF
    green = (pixel >> 8) & 0xFF
    blue = pixel & 0xFF
    co = red - blue
    t = blue + (co >> 1)
    cg = green - t
    y = t + (cg >> 1)
    return y, co, cg


def coefficients_to_pixels(coefficients):
    """Turn three planes of 16x16 coefficients into 256 pixels in raster order."""
    planes = [inverse_2d(plane) for plane in coefficients]
    return [ycocg_to_rgb(planes[0][r][k], planes[1][r][k], planes[2][r][k])
            for r in range(SIZE) for k in range(SIZE)]


def pixels_to_coefficients(pixels):
    planes = [[[0] * SIZE for _ in range(SIZE)] for _ in range(3)]
    for position, pixel in enumerate(pixels):
        for p, value in enumerate(rgb_to_ycocg(pixel)):
            planes[p][position // SIZE][position % SIZE] = value
    return [forward_2d(plane) for plane in planes]
