#!/usr/bin/env python3
# ============================================================================
# cut_scan_chain.py
# Leave one scan input open in a placed DEF
# ============================================================================
"""Drop the SI connection of one scan flop from its net, as a stitch that
left a link of the chain open would."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--register", required=True, help="register bit, such as u_sweeper.chunk_index_q[2]")
    args = parser.parse_args()

    with open(args.layout) as stream:
        text = stream.read()

    # The flop's DEF name escapes the brackets and adds synthesis's own suffix.
    escaped = re.escape(args.register.replace("[", "\\[").replace("]", "\\]"))
    connection = re.compile(r"\( (%s(?:\$\S*)?) SI \) " % escaped)
    found = connection.findall(text)
    if len(found) != 1:
        print("cut_scan_chain: %d scan inputs of %s in %s, 1 expected" % (len(found), args.register, args.layout))
        return 1

    with open(args.layout, "w") as stream:
        stream.write(connection.sub("", text, count=1))
    print("cut_scan_chain: %s SI left open in %s" % (found[0].replace("\\", ""), args.layout))
    return 0


if __name__ == "__main__":
    sys.exit(main())
