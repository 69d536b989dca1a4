#!/usr/bin/env python3

import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]<>|&^*$]+|[(){}:;,]')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise ValueError(f"unparsed text: {skipped.strip()[:40]}")
        position = match.end()
        yield match.group(0)
    if text[position:].strip():
        raise ValueError(f"unparsed text: {text[position:].strip()[:40]}")


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(words, index, group):
    while index < len(words):
        name = words[index]
        if name == "}":
            return index + 1
        if index + 1 >= len(words):
            raise ValueError(f"statement {name} is cut off")
        mark = words[index + 1]
        if mark == ":":
            end = words.index(";", index + 2)
            group.attributes[name] = " ".join(unquote(word) for word in words[index + 2:end])
            index = end + 1
        elif mark == "(":
            end = words.index(")", index + 2)
            arguments = [unquote(word) for word in words[index + 2:end] if word != ","]
            index = end + 1
            if index < len(words) and words[index] == "{":
                child = Group(name, arguments)
                group.groups.append(child)
                index = parse(words, index + 1, child)
            else:
                group.complex[name] = arguments
                if index < len(words) and words[index] == ";":
                    index += 1
        else:
            raise ValueError(f"unparsed statement at {name} {mark}")
    if group.kind != "file":
        raise ValueError(f"group {group.kind}({','.join(group.arguments)}) is not closed")
    return index


def constraint_values(timing, pin):
    found = []
    for kind in ("rise_constraint", "fall_constraint"):
        for table in timing.groups:
            if table.kind != kind:
                continue
            if "values" not in table.complex:
                raise ValueError(f"pin {pin}: {kind} of minimum_period has no values")
            for row in table.complex["values"]:
                for word in row.split(","):
                    try:
                        found.append((kind, float(word)))
                    except ValueError:
                        raise ValueError(f"pin {pin}: unparsed minimum_period value {word.strip()!r}") from None
    if not found:
        raise ValueError(f"pin {pin}: minimum_period without a constraint")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    options = parser.parse_args()

    try:
        with open(options.liberty) as handle:
            words = list(tokens(handle.read()))
        top = Group("file", [])
        parse(words, 0, top)
        libraries = [group for group in top.groups if group.kind == "library"]
        if not libraries:
            raise ValueError("no library group")
        periods = []
        for library in libraries:
            for cell in (group for group in library.groups if group.kind == "cell"):
                for pin in (group for group in cell.groups if group.kind == "pin"):
                    if pin.attributes.get("clock") != "true":
                        continue
                    name = pin.arguments[0]
                    timings = [group for group in pin.groups
                               if group.kind == "timing" and group.attributes.get("timing_type") == "minimum_period"]
                    if not timings:
                        raise ValueError(f"clock pin {name} of cell {cell.arguments[0]} has no minimum_period")
                    values = [value for timing in timings for value in constraint_values(timing, name)]
                    periods.append((cell.arguments[0], name, values))
        if not periods:
            raise ValueError("no clock pin")
    except (OSError, ValueError) as error:
        print(f"FAIL {options.liberty}: {error}")
        return 1

    print(f"VIEW {options.liberty}")
    for cell, pin, values in periods:
        edges = []
        for kind in ("rise_constraint", "fall_constraint"):
            found = [value for label, value in values if label == kind]
            if found:
                edges.append(f"{kind.split('_')[0]} {max(found):.5f}")
        print(f"PERIOD {cell} {pin} {max(value for _, value in values):.3f} ns ({', '.join(edges)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
