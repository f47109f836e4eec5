#!/usr/bin/env python3
"""Per-layer routing usage of the top from the global router's heat maps.

Usage: congestion_layers.py DIR

DIR holds heat_M2.csv .. heat_M7.csv (gui::dump_heatmap Routing, one file a
layer: x0,y0,x1,y1,usage in percent of capacity) and regions.txt (die size,
strip top, band and channel edges in um), both written by
flow/tpf/congestion.tcl. Prints, for each layer and region, the mean usage
and the share of gcells over capacity, and draws DIR/congestion_layers.png:
M2 M3 M4 over M5 M6 M7, north up, green under half, red at capacity, magenta
over it, dark grey where the layer has no capacity (the banks below M7).
Fails on a missing or empty file or an unparsed line.
"""
import struct
import sys
import zlib

import numpy as np

LAYERS = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']


def fail(text):
    print(f'congestion_layers: {text}', file=sys.stderr)
    sys.exit(1)


def read_heat(path):
    try:
        with open(path) as f:
            header = f.readline()
            if not header.startswith('x0,y0,x1,y1'):
                fail(f'{path}: unexpected header {header.strip()!r}')
            rows = []
            for number, line in enumerate(f, 2):
                fields = line.strip().split(',')
                if len(fields) != 5:
                    fail(f'{path}:{number}: unparsed line {line.strip()!r}')
                rows.append([float(v) for v in fields])
    except OSError as error:
        fail(str(error))
    if not rows:
        fail(f'{path}: no gcells')
    return np.array(rows)


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b''.join(b'\x00' + rgb[y].astype(np.uint8).tobytes() for y in range(height))

    def chunk(kind, data):
        return (struct.pack('>I', len(data)) + kind + data
                + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff))
    with open(path, 'wb') as f:
        f.write(b'\x89PNG\r\n\x1a\n'
                + chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0))
                + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))


def main():
    if len(sys.argv) != 2:
        fail('usage: congestion_layers.py DIR')
    folder = sys.argv[1]
    edges = {}
    try:
        with open(f'{folder}/regions.txt') as f:
            for line in f:
                name, value = line.split()
                edges[name] = float(value)
    except (OSError, ValueError) as error:
        fail(f'regions.txt: {error}')
    for name in ('die_x', 'die_y', 'strip_top', 'band_y0', 'band_y1', 'chan_x0', 'chan_x1'):
        if name not in edges:
            fail(f'regions.txt has no {name}')
    e = edges
    regions = [
        ('strip', 0, 0, e['die_x'], e['strip_top']),
        ('south channel', e['chan_x0'], e['strip_top'], e['chan_x1'], e['band_y0']),
        ('band, lowest 20 um', 0, e['band_y0'], e['die_x'], e['band_y0'] + 20),
        ('band, middle', 0, e['band_y0'] + 20, e['die_x'], e['band_y1'] - 20),
        ('band, top 20 um', 0, e['band_y1'] - 20, e['die_x'], e['band_y1']),
        ('north channel', e['chan_x0'], e['band_y1'], e['chan_x1'], e['die_y']),
        ('over the south banks', 0, e['strip_top'], e['chan_x0'], e['band_y0']),
    ]
    print('congestion_layers: mean usage / gcells over capacity')
    print(f"{'region':22s}" + ''.join(f'{layer:>14s}' for layer in LAYERS))
    tiles = []
    table = {}
    for layer in LAYERS:
        heat = read_heat(f'{folder}/heat_{layer}.csv')
        cx = (heat[:, 0] + heat[:, 2]) / 2
        cy = (heat[:, 1] + heat[:, 3]) / 2
        usage = heat[:, 4]
        for name, x0, y0, x1, y1 in regions:
            inside = (cx >= x0) & (cx < x1) & (cy >= y0) & (cy < y1) & (usage > 0)
            if inside.any():
                table[name, layer] = f'{usage[inside].mean():4.0f}% {100 * (usage[inside] > 100).mean():3.0f}%'
            else:
                table[name, layer] = 'unused'
        pitch = np.median(heat[:, 2] - heat[:, 0])
        ix = np.round(heat[:, 0] / pitch).astype(int)
        iy = np.round(heat[:, 1] / pitch).astype(int)
        grid = np.zeros((iy.max() + 1, ix.max() + 1))
        grid[iy, ix] = usage
        grid = grid[::-1]
        level = np.clip(grid / 100.0, 0, 1.5)
        rgb = np.zeros(grid.shape + (3,))
        rgb[..., 0] = np.clip(level * 2, 0, 1) * 255
        rgb[..., 1] = np.clip(2 - 2 * level, 0, 1) * 255
        rgb[..., 2] = (level > 1.0) * 255
        rgb[grid == 0] = 40
        tiles.append(rgb)
    for name, *_ in regions:
        print(f'{name:22s}' + ''.join(f'{table[name, layer]:>14s}' for layer in LAYERS))
    height = max(t.shape[0] for t in tiles)
    width = max(t.shape[1] for t in tiles)
    tiles = [np.pad(t, ((0, height - t.shape[0]), (0, width - t.shape[1]), (0, 0)),
                    constant_values=255) for t in tiles]
    gap = np.full((height, 6, 3), 255)
    rows = [np.concatenate([tiles[0], gap, tiles[1], gap, tiles[2]], axis=1),
            np.concatenate([tiles[3], gap, tiles[4], gap, tiles[5]], axis=1)]
    picture = np.concatenate([rows[0], np.full((6, rows[0].shape[1], 3), 255), rows[1]], axis=0)
    write_png(f'{folder}/congestion_layers.png', picture)
    print(f'congestion_layers: picture in {folder}/congestion_layers.png')


if __name__ == '__main__':
    main()
