# Drop map picture

import struct
import zlib

import numpy as np


# Colours from no drop to the limit
RAMP = np.array([
    [20, 30, 110],
    [30, 110, 200],
    [40, 180, 110],
    [230, 210, 40],
    [220, 60, 30],
], dtype=float)
BACKGROUND = (235, 235, 235)
OVER_LIMIT = (255, 0, 255)
TAP = (0, 0, 0)


def ramp_colour(values):
    """Map values in 0..1 to RGB rows."""
    position = np.clip(values, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(RAMP) - 1)
    fraction = (position - low)[..., None]
    return RAMP[low] * (1.0 - fraction) + RAMP[high] * fraction


def write_png(path, pixels):
    """Write an RGB uint8 array of shape (rows, columns, 3) as a PNG file."""
    rows, columns, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(rows))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def drop_map(path, points, die, limit, taps, width=600, cell=4):
    """Draw the worst drop in each square of cell pixels over the die, north up.

    points holds rows of x, y (um) and drop (V); die is (width, height) in um;
    taps is a list of (x, y) in um. Squares without a node stay grey, and
    squares over the limit are magenta.
    """
    die_width, die_height = die
    columns = width // cell
    rows = max(1, int(round(columns * die_height / die_width)))
    scale = columns / die_width
    coarse = np.full((rows, columns), -1.0)
    if len(points):
        column_index = np.clip((points[:, 0] * scale).astype(int), 0, columns - 1)
        row_index = np.clip(rows - 1 - (points[:, 1] * scale).astype(int), 0, rows - 1)
        np.maximum.at(coarse, (row_index, column_index), points[:, 2])
    worst = np.kron(coarse, np.ones((cell, cell)))
    height, width = worst.shape
    scale = width / die_width

    # Colour the nodes
    pixels = np.empty((height, width, 3), dtype=np.uint8)
    pixels[:] = BACKGROUND
    filled = worst >= 0.0
    pixels[filled] = ramp_colour(worst[filled] / limit).astype(np.uint8)
    pixels[worst > limit] = OVER_LIMIT

    # Mark the taps
    for x, y in taps:
        column = int(x * scale)
        row = height - 1 - int(y * scale)
        pixels[max(0, row - 3):row + 4, max(0, column - 3):column + 4] = TAP

    # Add the ramp below the map
    bar = np.empty((10, width, 3), dtype=np.uint8)
    bar[:4] = BACKGROUND
    bar[4:] = ramp_colour(np.linspace(0.0, 1.0, width))[None, :, :].astype(np.uint8)
    write_png(path, np.concatenate([pixels, bar]))
    return width, height + 10
