"""Tile contents for tests."""

from picture import SIZE


def random_color(rng):
    return rng.getrandbits(24)


def noise_tile(rng):
    return [random_color(rng) for _ in range(SIZE * SIZE)]


def palette_tile(rng, colors=24, repeat=0.4, reuse=0.4):
    """Random mix of repeats, recent colors and new colors."""
    palette = [random_color(rng) for _ in range(colors)]
    pixels = []
    for _ in range(SIZE * SIZE):
        draw = rng.random()
        if pixels and draw < repeat:
            pixels.append(pixels[-1])
        elif draw < repeat + reuse:
            pixels.append(rng.choice(palette[:6]))
        else:
            pixels.append(rng.choice(palette))
    return pixels


def text_tile(rng, stroke=0.35, shades=2, edge=0.1, lines=0.7):
    """Glyph strokes in one color on a plain background, with a few edge shades."""
    background = random_color(rng)
    foreground = random_color(rng)
    shade_colors = [random_color(rng) for _ in range(shades)]
    pixels = []
    for row in range(SIZE):
        line = rng.random() < lines
        for column in range(SIZE):
            if line and rng.random() < stroke:
                pixels.append(foreground)
            elif line and shade_colors and rng.random() < edge:
                pixels.append(rng.choice(shade_colors))
            else:
                pixels.append(background)
    return pixels


def photo_tile(rng, noise=6):
    """Smooth gradient with sensor-like noise."""
    base = [rng.randrange(40, 216) for _ in range(3)]
    slopes = [(rng.uniform(-4, 4), rng.uniform(-4, 4)) for _ in range(3)]
    pixels = []
    for row in range(SIZE):
        for column in range(SIZE):
            pixel = 0
            for channel in range(3):
                value = base[channel] + slopes[channel][0] * row + slopes[channel][1] * column
                value = int(round(value)) + rng.randint(-noise, noise)
                pixel = (pixel << 8) | min(max(value, 0), 255)
            pixels.append(pixel)
    return pixels


def random_coding(rng, repeat=0.5, hit=0.35):
    """A coding chooser that also takes hits and literals where a shorter coding fits."""
    def choose(options):
        kinds = {option[0] for option in options}
        draw = rng.random()
        if "repeat" in kinds and draw < repeat:
            return options[0]
        hits = [option for option in options if option[0] == "hit"]
        if hits and draw < repeat + hit:
            return rng.choice(hits)
        return options[-1]
    return choose
