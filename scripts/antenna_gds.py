#!/usr/bin/env python3
import csv
import re
import sys
import xml.etree.ElementTree as ElementTree

GEOMETRY = re.compile(r"^(polygon|box|edge|edge-pair|path): *\((.*)\)$")
PROPERTY = re.compile(r"^\[#(\w+)\] float: (-?[\d.e+-]+|nan|inf)$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def category_names(element, prefix=""):
    names = []
    for category in element.findall("category"):
        name = prefix + category.findtext("name", "").strip("'")
        names.append(name)
        sub = category.find("categories")
        if sub is not None:
            names += category_names(sub, name + ".")
    return names


def main(lyrdb, items_csv):
    root = ElementTree.parse(lyrdb).getroot()
    categories = category_names(root.find("categories"))

    # A report without the cumulative metal rules is a deck that stopped early.
    if "Ant.b_Metal1" not in categories or "Ant.d_Via1" not in categories:
        print("report lacks the cumulative metal and via rules: " + " ".join(categories))
        return 1

    # The deck marks each gate of a net once for every layer at which the
    # net's cumulative ratio is over the limit. The gates of one net carry
    # the same ratios, so they are grouped by them.
    nets = {}
    count = 0
    for item in root.find("items").findall("item"):
        category = item.findtext("category", "").strip("'")
        box = None
        ratios = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = GEOMETRY.match(text)
            if match:
                numbers = [float(number) for number in NUMBER.findall(match.group(2))]
                xs, ys = numbers[0::2], numbers[1::2]
                box = (min(xs), min(ys), max(xs), max(ys))
                continue
            match = PROPERTY.match(text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
                continue
            print(f"item of {category} with an unread value: {text}")
            return 1
        if box is None:
            print(f"item of {category} without geometry")
            return 1
        count += 1
        sums = [value for key, value in ratios.items() if key.startswith("sum_") or key == "m1_ratio"]
        worst = max(sums) if sums else float("nan")
        key = tuple(sorted((name, round(value, 6)) for name, value in ratios.items() if not name.startswith("sum_"))) or (category, box)
        if key not in nets:
            nets[key] = [category, box, worst]
        else:
            nets[key][2] = max(nets[key][2], worst)

    rows = [[category, *[f"{coordinate:.3f}" for coordinate in box], f"{worst:.1f}"]
            for category, box, worst in sorted(nets.values(), key=lambda net: -net[2])]
    with open(items_csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["first_rule", "x_min", "y_min", "x_max", "y_max", "worst_ratio"])
        writer.writerows(rows)

    print(f"rules in report {len(categories)}")
    print(f"gates marked {count} times, on {len(rows)} nets")
    print(f"antenna items {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
