#!/usr/bin/env python3
"""Count the markers of a KLayout report database by rule; any marker fails."""
import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"markers: cannot read {args.report}: {error}")
        return 1
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print(f"markers: {args.report} has no categories or items section")
        return 1

    rules = [category.findtext("name") for category in categories.iter("category")]
    counts = collections.Counter(item.findtext("category", "").strip("'") for item in items.iter("item"))
    for rule in sorted(counts):
        print(f"markers: {rule} {counts[rule]}")
    total = sum(counts.values())
    print(f"markers: {total} in {len(counts)} of {len(rules)} rules")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
