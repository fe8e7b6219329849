#!/usr/bin/env python3
# Quarter-wave TABLE8 for the rotator

import math
import sys

SIZE = 256
AMPLITUDE = 127


def table_value(angle):
    return math.floor(AMPLITUDE * angle + 0.5)


def folded(index, quarter):
    quadrant = index >> 6
    offset = index & 63
    cos_level = quarter[64 - offset] if quadrant & 1 else quarter[offset]
    sin_level = quarter[offset] if quadrant & 1 else quarter[64 - offset]
    cos_value = -cos_level if quadrant in (1, 2) else cos_level
    sin_value = -sin_level if quadrant & 2 else sin_level
    return cos_value, sin_value


def main():
    quarter = [table_value(math.cos(2 * math.pi * m / SIZE)) for m in range(65)]

    # Check the fold against the full table
    print("checking the fold against all 256 entries", file=sys.stderr)
    nearest_tie = 1.0
    for index in range(SIZE):
        cos_exact = AMPLITUDE * math.cos(2 * math.pi * index / SIZE)
        sin_exact = AMPLITUDE * math.sin(2 * math.pi * index / SIZE)
        expected = (math.floor(cos_exact + 0.5), math.floor(sin_exact + 0.5))
        if folded(index, quarter) != expected:
            print(f"FAIL index {index}: fold {folded(index, quarter)}, table {expected}", file=sys.stderr)
            return 1
        for exact in (cos_exact, sin_exact):
            if abs(exact) > 1e-9:
                nearest_tie = min(nearest_tie, abs(exact - math.floor(exact) - 0.5))
    print(f"fold matches, nearest value to a rounding tie is {nearest_tie:.4f} away", file=sys.stderr)

    # Print the case items
    for m, value in enumerate(quarter[:64]):
        print(f"      7'd{m}: return 7'd{value};")
    print(f"      default: return 7'd{quarter[64]};")
    return 0


if __name__ == "__main__":
    sys.exit(main())
