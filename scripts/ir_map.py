#!/usr/bin/env python3
import argparse
import csv
import sys

import numpy


# COLOUR SCALE
# Dark blue at no drop, through green and yellow, to red at the scale's top
STOPS = numpy.array([
    [0.00, 20, 30, 120],
    [0.25, 30, 110, 220],
    [0.50, 40, 190, 90],
    [0.75, 240, 220, 40],
    [1.00, 220, 30, 30],
])


def colour(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0)
    channels = [numpy.interp(fraction, STOPS[:, 0], STOPS[:, column]) for column in (1, 2, 3)]
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)


def read_drops(path, rail, nominal):
    points = []
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        for column in ("X location", "Y location", "Voltage"):
            if column not in rows.fieldnames:
                sys.exit(f"{path}: no column '{column}'")
        for row in rows:
            voltage = float(row["Voltage"])
            drop = nominal - voltage if rail == "VDD" else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"{path}: no nodes")
    return numpy.array(points)


def raster(points, width_um, height_um, pixel_um):
    columns = int(numpy.ceil(width_um / pixel_um))
    rows = int(numpy.ceil(height_um / pixel_um))
    image = numpy.full((rows, columns), numpy.nan)
    column = numpy.clip((points[:, 0] / pixel_um).astype(int), 0, columns - 1)
    row = numpy.clip(((height_um - points[:, 1]) / pixel_um).astype(int), 0, rows - 1)
    worst = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(worst, row * columns + column, points[:, 2])
    worst = worst.reshape(rows, columns)
    image[numpy.isfinite(worst)] = worst[numpy.isfinite(worst)]

    # Pixels between the rails take the mean of their filled neighbours, a few passes at most
    for _ in range(4):
        empty = numpy.isnan(image)
        if not empty.any():
            break
        padded = numpy.pad(image, 1, constant_values=numpy.nan)
        neighbours = numpy.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                                  for dy, dx in ((-1, 0), (1, 0), (0, -1), (0, 1))])
        counts = numpy.sum(~numpy.isnan(neighbours), axis=0)
        sums = numpy.nansum(neighbours, axis=0)
        fill = empty & (counts > 0)
        image[fill] = sums[fill] / counts[fill]
    return image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True, help="VDD.voltage.csv of the run")
    parser.add_argument("--vss", required=True, help="VSS.voltage.csv of the run")
    parser.add_argument("--nominal", type=float, required=True, help="supply in volts")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--pixel", type=float, required=True, help="um per pixel")
    parser.add_argument("--scale", type=int, default=1, help="pixels per map pixel in the output")
    parser.add_argument("--out", required=True, help="PPM file")
    arguments = parser.parse_args()

    maps = []
    for rail, path in (("VDD", arguments.vdd), ("VSS", arguments.vss)):
        points = read_drops(path, rail, arguments.nominal)
        maps.append(raster(points, arguments.width, arguments.height, arguments.pixel))
        worst = points[:, 2].max()
        print(f"{rail}: {len(points)} nodes, worst drop {worst * 1000:.3f} mV "
              f"({100 * worst / arguments.nominal:.3f}%)")

    # Both rails share one scale, up to the worse of the two drops
    top = max(numpy.nanmax(image) for image in maps)
    if top <= 0:
        sys.exit("no drop on either rail")
    gap = numpy.full((2, maps[0].shape[1]), numpy.nan)
    legend = numpy.tile(numpy.linspace(0.0, top, maps[0].shape[1]), (3, 1))
    stacked = numpy.vstack([maps[0], gap, maps[1], gap, legend])
    pixels = colour(numpy.nan_to_num(stacked, nan=0.0) / top)
    pixels[numpy.isnan(stacked)] = 255
    pixels = pixels.repeat(arguments.scale, axis=0).repeat(arguments.scale, axis=1)

    with open(arguments.out, "wb") as handle:
        handle.write(f"P6 {pixels.shape[1]} {pixels.shape[0]} 255\n".encode())
        handle.write(pixels.tobytes())
    print(f"0 to {top * 1000:.3f} mV ({100 * top / arguments.nominal:.3f}% of {arguments.nominal} V)")


if __name__ == "__main__":
    main()
