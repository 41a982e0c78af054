import sys

import numpy as np

WINDOW_UM = 20.0


def tracks_in(patterns, low, high):
    count = 0
    for origin, number, step in zip(patterns[0::3], patterns[1::3], patterns[2::3]):
        positions = origin + step * np.arange(number)
        count += int(np.count_nonzero((positions >= low) & (positions < high)))
    return count


def main(path):
    layers = {}
    guides = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[0] == "spine":
                x0, y0, x1, y1, dbu = (int(word) for word in words[1:])
            elif words[0] == "layer":
                layers[words[1]] = (words[2], [int(word) for word in words[3:]])
            elif words[0] == "guide":
                guides.setdefault(words[1], []).append([int(word) for word in words[2:]])
            else:
                raise SystemExit(f"unparsed line: {line.strip()}")
    if not layers:
        raise SystemExit("no layers in the guide file")
    window = int(WINDOW_UM * dbu)
    print(f"spine {x0 / dbu:.2f} to {x1 / dbu:.2f} um, {y0 / dbu:.2f} to {y1 / dbu:.2f} um")
    for name, (direction, patterns) in layers.items():
        boxes = np.array(guides.get(name, []), dtype=np.int64).reshape(-1, 4)
        shares = []
        if direction == "V":
            tracks = tracks_in(patterns, x0, x1)
            centres = (boxes[:, 0] + boxes[:, 2]) // 2
            inside = boxes[(centres >= x0) & (centres < x1)]
            for y in range(y0, y1, dbu // 2):
                crossing = np.count_nonzero((inside[:, 1] <= y) & (inside[:, 3] > y))
                shares.append((crossing / tracks, y))
            label = "worst cut across the spine"
        else:
            centres = (boxes[:, 1] + boxes[:, 3]) // 2
            lows = range(y0, y1 - window + 1, dbu)
            tracks = [tracks_in(patterns, low, low + window) for low in lows]
            for x in range(x0, x1, dbu // 2):
                crossing = np.sort(centres[(boxes[:, 0] <= x) & (boxes[:, 2] > x)])
                for low, available in zip(lows, tracks):
                    count = np.searchsorted(crossing, low + window) - np.searchsorted(crossing, low)
                    shares.append((count / available, x))
            label = f"worst {WINDOW_UM:.0f} um window along the spine"
        worst, where = max(shares)
        mean = sum(share for share, _ in shares) / len(shares)
        print(f"{name} {direction}: {label} {100 * worst:.0f}% at {where / dbu:.1f} um, mean {100 * mean:.0f}%")


if __name__ == "__main__":
    main(sys.argv[1])
