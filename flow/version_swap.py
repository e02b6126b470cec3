#!/usr/bin/env python3
"""Copy of a netlist with the tie pair of one version bit swapped, for a bench that must then fail."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--bit", type=int, required=True)
    args = parser.parse_args()
    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"version_swap: {error}", file=sys.stderr)
        return 2

    prefix = re.escape(f"\\u_tap_controller.g_version[{args.bit}].u_version_bit.")
    high = re.compile(r"(sg13g2_tiehi\s+" + prefix + r"u_high\s+\(\s*\.L_HI\()([^)]*)(\)\s*\);)")
    low = re.compile(r"(sg13g2_tielo\s+" + prefix + r"u_low\s+\(\s*\.L_LO\()([^)]*)(\)\s*\);)")
    high_match = high.search(text)
    low_match = low.search(text)
    if not high_match or not low_match or len(high.findall(text)) != 1 or len(low.findall(text)) != 1:
        print(f"version_swap: no single tie pair for version bit {args.bit} in {args.netlist}", file=sys.stderr)
        return 2
    high_net = high_match.group(2)
    low_net = low_match.group(2)
    text = high.sub(lambda match: match.group(1) + low_net + match.group(3), text)
    text = low.sub(lambda match: match.group(1) + high_net + match.group(3), text)
    open(args.out, "w").write(text)
    print(f"version_swap: bit {args.bit}: the tie-high now drives '{low_net}', the tie-low '{high_net}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
