#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

# The chip grid meets the block's met5 straps only at the west and east die
# edges, so every strap is fed this far inside each end.
FEED_INSET = 5000


class Unread(Exception):
    pass


def statements(handle, section):
    text = []
    for line in handle:
        if line.startswith(f"END {section}"):
            return " ".join(text).split(";")
        text.append(line.strip())
    raise Unread(f"{section} has no END")


def read_def(path):
    units = die = None
    nets = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("SPECIALNETS"):
                for statement in statements(handle, "SPECIALNETS"):
                    words = statement.split()
                    if not words:
                        continue
                    if words[0] != "-":
                        raise Unread(f"special net statement '{' '.join(words[:6])}'")
                    nets[words[1]] = words
                break
    if units != 1000 or die is None or len(die) != 4 or die[:2] != [0, 0]:
        raise Unread(f"units {units} and die area {die} are not 1000 and from 0 0")
    if not nets:
        raise Unread("no SPECIALNETS section")
    return die[2], nets


def straps(words, die_width):
    use = words[words.index("USE") + 1] if "USE" in words else None
    found = []
    for at, word in enumerate(words):
        if word != "met5" or words[at - 1] not in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            continue
        points = []
        place = at + 2
        while place + 2 < len(words) and words[place] == "+":
            place += 3
        while place + 3 < len(words) and words[place] == "(" and words[place + 3] == ")":
            x, y = words[place + 1], words[place + 2]
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y))
            place += 4
        # a strap runs the whole die width on one centre line
        if len(points) != 2 or points[0][1] != points[1][1] or sorted(p[0] for p in points) != [0, die_width]:
            raise Unread(f"{words[1]}: met5 wire {' '.join(words[at:place + 1])} is not a strap across the die")
        found.append(points[0][1])
    return use, sorted(found)


def sources(def_path):
    die_width, nets = read_def(def_path)
    result = {}
    for use in ("POWER", "GROUND"):
        for name, words in sorted(nets.items()):
            net_use, lines = straps(words, die_width)
            if net_use != use:
                continue
            if not lines:
                raise Unread(f"{name} has no met5 strap")
            result[name] = [["met5", x / 1000, y / 1000] for y in lines for x in (FEED_INSET, die_width - FEED_INSET)]
    if sorted(result) != sorted(nets):
        raise Unread(f"special nets {' '.join(sorted(set(nets) - set(result)))} are neither power nor ground")
    return result


def source_text(point):
    return f'["{point[0]}", {point[1]!r}, {point[2]!r}]'


def lines(result):
    return [f"sources.{name} = [{', '.join(source_text(point) for point in points)}]" for name, points in result.items()]


def check(config_path, def_path):
    try:
        expected = sources(def_path)
        with open(config_path, "rb") as handle:
            config = tomllib.load(handle)
    except (Unread, OSError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  supply sources: cannot read {config_path} or {def_path}: {error}")
        print("0 passed, 1 failed")
        return 1
    given = config.get("power", {}).get("sources", {})
    passed = failed = 0
    for name in sorted(set(expected) | set(given)):
        want = [tuple(point) for point in expected.get(name, [])]
        have = [tuple(point) for point in given.get(name, [])]
        missing = [point for point in want if point not in have]
        extra = [point for point in have if point not in want]
        ok = want == have
        text = f"sources.{name}: {len(have)} in the configuration, {len(want)} from the met5 straps of the DEF"
        if missing:
            text += ", missing " + " ".join(source_text(point) for point in missing[:4])
        if extra:
            text += ", not a strap end " + " ".join(source_text(point) for point in extra[:4])
        if not missing and not extra and not ok:
            text += ", in another order"
        print(("pass  " if ok else "FAIL  ") + text)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", metavar="CONFIG")
    parser.add_argument("def_path", metavar="DEF")
    args = parser.parse_args()
    if args.check:
        return check(args.check, args.def_path)
    try:
        print("\n".join(lines(sources(args.def_path))))
    except (Unread, OSError, ValueError, IndexError) as error:
        sys.exit(f"{args.def_path}: {error}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
