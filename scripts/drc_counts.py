#!/usr/bin/env python3
"""Markers per rule in the KLayout reports of two DRC runs, baseline and result."""
import argparse
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path


class CountError(Exception):
    pass


# READING
def category_names(element, prefix=()):
    names = []
    for category in element.findall("category"):
        name = category.findtext("name")
        if name is None:
            raise CountError("a category without a name")
        full = (*prefix, name.strip())
        names.append(full)
        inner = category.find("categories")
        if inner is not None:
            names += category_names(inner, full)
    return names


def category_path(text):
    # KLayout joins nested names with dots and quotes a name that holds one
    # (density.'M1.j').
    parts, part, quoted = [], "", False
    for character in text.strip():
        if character == "'":
            quoted = not quoted
        elif character == "." and not quoted:
            parts.append(part)
            part = ""
        else:
            part += character
    parts.append(part)
    return tuple(parts)


def report_counts(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CountError(f"{path}: {error}") from error
    if root.tag != "report-database":
        raise CountError(f"{path}: not a KLayout report database")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise CountError(f"{path}: no categories or items section")
    counts = {name: 0 for name in category_names(categories)}
    for item in items.findall("item"):
        name = category_path(item.findtext("category") or "")
        if name not in counts:
            raise CountError(f"{path}: a marker of unknown rule {'.'.join(name)!r}")
        counts[name] += 1
    return {".".join(name): count for name, count in counts.items()}


def run_counts(folder):
    reports = sorted(Path(folder).glob("*.lyrdb"))
    if not reports:
        raise CountError(f"{folder}: no .lyrdb report")
    total = {}
    for report in reports:
        for name, count in report_counts(report).items():
            total[name] = total.get(name, 0) + count
    return total


# TABLE
def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("baseline", help="folder of the baseline's .lyrdb reports")
    parser.add_argument("result", help="folder of the result's .lyrdb reports")
    options = parser.parse_args(arguments)
    try:
        baseline = run_counts(options.baseline)
        result = run_counts(options.result)
    except CountError as error:
        print(f"drc_counts: error: {error}", file=sys.stderr)
        return 2

    rules = sorted(set(baseline) | set(result))
    worse = [rule for rule in rules if result.get(rule, 0) > baseline.get(rule, 0)]
    print("| rule | baseline | result |")
    print("|---|---|---|")
    for rule in rules:
        if baseline.get(rule, 0) or result.get(rule, 0):
            print(f"| {rule} | {baseline.get(rule, 0)} | {result.get(rule, 0)} |")
    print(f"\n{len(rules)} rules, {sum(baseline.values())} markers on the baseline and "
          f"{sum(result.values())} on the result; worse: {', '.join(worse) or 'none'}")
    return 1 if worse else 0


if __name__ == "__main__":
    sys.exit(main())
