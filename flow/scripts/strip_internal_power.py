#!/usr/bin/env python3
import sys


# the kit's SRAM views carry placeholder energies, and sign-off adds the specification's power of each
# SRAM on top, so the copies drop every internal_power group and keep leakage only
def strip(text):
    out = []
    index = 0
    key = "internal_power"
    while True:
        start = text.find(key, index)
        if start < 0:
            out.append(text[index:])
            return "".join(out)
        line_start = text.rfind("\n", 0, start) + 1
        brace = text.find("{", start)
        out.append(text[index:line_start])
        depth = 0
        position = brace
        while True:
            if position >= len(text):
                sys.exit("an internal_power group is never closed")
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        line_end = text.find("\n", position)
        index = len(text) if line_end < 0 else line_end + 1


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    result = strip(text)
    if result.count("{") != result.count("}"):
        sys.exit(f"{source}: unbalanced braces after stripping")
    if "internal_power" in result:
        sys.exit(f"{source}: internal_power left")
    with open(target, "w") as handle:
        handle.write(result)


if __name__ == "__main__":
    main()
