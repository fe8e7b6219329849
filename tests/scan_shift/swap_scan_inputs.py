#!/usr/bin/env python3
# Netlist with two scan inputs swapped

import argparse
import re
import sys


def flop_names(report, chain):
    names = []
    with open(report) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0] == str(chain) and fields[1] == "flop":
                names.append(fields[2].replace("\\", ""))
    return names


def scan_input(text, name):
    """Return the span of the net on the SCD pin of one instance."""
    start = re.search(r"\s\\?" + re.escape(name) + r"\s*\(", text)
    if not start:
        sys.exit(f"instance {name} not in the netlist")
    end = text.index(");", start.end())
    pin = re.compile(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, start.end(), end)
    if not pin:
        sys.exit(f"instance {name} has no SCD connection")
    return pin.span(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--first", default="2:100", help="chain:flop index")
    parser.add_argument("--second", default="5:400", help="chain:flop index")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Find both flops and their scan inputs
    spans = []
    for choice in (args.first, args.second):
        chain, index = (int(field) for field in choice.split(":"))
        name = flop_names(args.report, chain)[index]
        span = scan_input(text, name)
        print(f"chain {chain} flop {index}: {name} takes SCD from {text[span[0]:span[1]].strip()}")
        spans.append(span)

    # Swap the two nets, the later span first so the earlier one stays valid
    (first_start, first_end), (second_start, second_end) = spans
    first_net = text[first_start:first_end]
    second_net = text[second_start:second_end]
    for (start, end), net in sorted([(spans[0], second_net), (spans[1], first_net)], reverse=True):
        text = text[:start] + net + text[end:]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
