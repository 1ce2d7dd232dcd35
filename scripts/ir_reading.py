#!/usr/bin/env python3
# where the static drop of one rail builds up, from sign-off's voltage and current files of a run
import argparse
import csv
import math
import re
import sys
from pathlib import Path


def bumps_of(config, rail):
    for line in Path(config).read_text().splitlines():
        match = re.match(rf"# {rail}: \d+ bumps at (.*)", line)
        if match:
            return [tuple(map(float, pair)) for pair in re.findall(r"\(([-\d.]+), ([-\d.]+)\)", match.group(1))]
    raise SystemExit(f"{config}: no line naming the {rail} bumps (written by scripts/power_sources.py)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off's output folder of the run")
    parser.add_argument("--config", required=True, help="the configuration of the run, whose header names the bumps")
    parser.add_argument("--rail", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--ring", type=float, default=20.0, help="width of a distance band, in um")
    options = parser.parse_args()

    bumps = bumps_of(options.config, options.rail)
    voltages = Path(options.run) / "ir" / f"{options.rail}.voltage.csv"
    currents = Path(options.run) / "ir" / f"{options.rail}.current.csv"
    ground = options.rail.upper().startswith("VSS") or options.rail.upper().startswith("GND")

    # drop at each instance pin against its distance to the nearest bump
    rows = []
    with open(voltages) as stream:
        for row in csv.DictReader(stream):
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            drop = volts if ground else options.volts - volts
            nearest = min(math.hypot(x - bx, y - by) for bx, by in bumps)
            rows.append((drop / options.volts * 100, nearest, x, y, row["Instance"], row["Layer"]))
    if not rows:
        raise SystemExit(f"{voltages}: no pins")
    worst = max(rows)
    print(f"{options.rail}: {len(rows)} pins, worst {worst[0]:.3f}% at {worst[4]} ({worst[2]:.1f}, {worst[3]:.1f}) "
          f"on {worst[5]}, {worst[1]:.1f} um from the nearest of {len(bumps)} bumps")
    print(f"{'band (um)':>12} {'pins':>7} {'mean %':>7} {'max %':>7}")
    bands = {}
    for drop, nearest, *_ in rows:
        bands.setdefault(int(nearest // options.ring), []).append(drop)
    for band in sorted(bands):
        drops = bands[band]
        print(f"{band * options.ring:5.0f} - {(band + 1) * options.ring:<4.0f} {len(drops):7d} "
              f"{sum(drops) / len(drops):7.3f} {max(drops):7.3f}")
    under = [row[0] for row in rows if row[1] <= 10.0]
    if under:
        print(f"under the pads (within 10 um of a bump centre): least {min(under):.3f}%, most {max(under):.3f}%")

    # current by layer and by via layer
    lateral, vertical, count = {}, {}, 0
    with open(currents) as stream:
        for row in csv.DictReader(stream):
            count += 1
            amps = abs(float(row["Current"]))
            low, high = row["Node0 Layer"], row["Node1 Layer"]
            if low == high:
                length = math.hypot(float(row["Node1 X location"]) - float(row["Node0 X location"]),
                                    float(row["Node1 Y location"]) - float(row["Node0 Y location"]))
                entry = lateral.setdefault(low, [0.0, 0.0, 0])
                entry[0] += amps * length
                entry[1] = max(entry[1], amps)
                entry[2] += 1
            else:
                key = "-".join(sorted((low, high), key=lambda name: int(name[1:])))
                entry = vertical.setdefault(key, [0.0, 0.0, 0])
                entry[0] += amps
                entry[1] = max(entry[1], amps)
                entry[2] += 1
    if not count:
        raise SystemExit(f"{currents}: no resistors")
    print(f"{'layer':>6} {'segments':>9} {'sum I*L (mA um)':>16} {'max I (mA)':>11}")
    for layer in sorted(lateral, key=lambda name: int(name[1:])):
        total, peak, number = lateral[layer]
        print(f"{layer:>6} {number:9d} {total * 1e3:16.1f} {peak * 1e3:11.3f}")
    print(f"{'vias':>6} {'segments':>9} {'sum I (mA)':>16} {'max I (mA)':>11}")
    for key in sorted(vertical, key=lambda name: int(name.split('-')[0][1:])):
        total, peak, number = vertical[key]
        print(f"{key:>6} {number:9d} {total * 1e3:16.2f} {peak * 1e3:11.3f}")


if __name__ == "__main__":
    sys.exit(main())
