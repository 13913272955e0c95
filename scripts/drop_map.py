#!/usr/bin/env python3
"""Static drop map of one level from the sign-off run's pin voltages, as a PNG.

Each pixel takes the worst drop of the supply pins in it, on VDD (supply less voltage) or on
VSS (voltage above ground), from blue (none) to red (the scale's top). Pixels with no pin stay
black.
"""
import argparse
import csv
import struct
import sys
import zlib

import numpy


def read_pins(path):
    pins = []
    with open(path) as handle:
        rows = csv.DictReader(handle)
        for row in rows:
            try:
                pins.append((float(row['X location']), float(row['Y location']), float(row['Voltage'])))
            except (KeyError, ValueError):
                sys.exit(f'{path}: unparsed line {rows.line_num}')
    if not pins:
        sys.exit(f'{path}: no pin voltages')
    return numpy.array(pins)


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = numpy.array([[0, 0, 255], [0, 255, 255], [0, 255, 0], [255, 255, 0], [255, 0, 0]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b''.join(b'\x00' + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        handle.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('voltages', help='ir/NET.voltage.csv of a sign-off run')
    parser.add_argument('png')
    parser.add_argument('--net', choices=('VDD', 'VSS'), required=True)
    parser.add_argument('--supply', type=float, required=True, help='volts at the sources')
    parser.add_argument('--die', type=float, nargs=2, required=True, metavar=('WIDTH', 'HEIGHT'))
    parser.add_argument('--scale-mv', type=float, required=True, help='drop at the top of the colour scale')
    parser.add_argument('--pixel-um', type=float, default=1.0)
    args = parser.parse_args()

    pins = read_pins(args.voltages)
    drop = (args.supply - pins[:, 2]) if args.net == 'VDD' else pins[:, 2]
    drop_mv = drop * 1000.0
    width = int(numpy.ceil(args.die[0] / args.pixel_um))
    height = int(numpy.ceil(args.die[1] / args.pixel_um))
    column = numpy.clip((pins[:, 0] / args.pixel_um).astype(int), 0, width - 1)
    row = numpy.clip((pins[:, 1] / args.pixel_um).astype(int), 0, height - 1)
    worst = numpy.full((height, width), -1.0)
    numpy.maximum.at(worst, (row, column), drop_mv)
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    covered = worst >= 0
    image[covered] = colour(worst[covered] / args.scale_mv)
    write_png(args.png, image)
    print(f'{args.net}: worst drop {drop_mv.max():.2f} mV over {len(pins)} pins, '
          f'scale 0 to {args.scale_mv:.2f} mV, {width} x {height} pixels')


if __name__ == '__main__':
    main()
