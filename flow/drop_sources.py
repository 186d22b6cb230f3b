# Colfax-L2C supply feed points

import sys
import tomllib


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: drop_sources.py CONFIG.toml")
    with open(sys.argv[1], "rb") as handle:
        config = tomllib.load(handle)

    # Print one line per feed point: net, layer, x and y in um
    sources = config.get("power", {}).get("sources", {})
    for net in ("VDD", "VSS"):
        points = sources.get(net)
        if not points:
            sys.exit(f"drop_sources: no [power] sources.{net} in {sys.argv[1]}")
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str) \
                    or not all(isinstance(value, (int, float)) for value in point[1:]):
                sys.exit(f"drop_sources: cannot read {net} feed point {point!r}")
            layer, x, y = point
            print(f"{net} {layer} {x} {y}")


if __name__ == "__main__":
    main()
