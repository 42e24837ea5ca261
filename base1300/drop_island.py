#!/usr/bin/env python3
# ==============================================================================
# drop_island.py
# Copies a DEF without one spare island
# ==============================================================================

import argparse
import os
import re
import sys

CONNECTION = re.compile(r"[ \t]*\(\s*([^\s()]+)\s+([^\s()]+)(\s+\+\s+\w+)?\s*\)")
TOKEN = re.compile(r"\S+")


def head_end(text):
    """Offset of the first option or semicolon after a net's connections, or None."""
    depth = 0
    for match in TOKEN.finditer(text):
        word = match.group()
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        elif depth == 0 and word == "+":
            return match.start()
        if ";" in word:
            return match.start() + word.index(";")
    return None


def copy_lines(path, prefix, counts, kept, dropped):
    """Lines of the copy without the components named PREFIX*.

    The header counts are taken from COUNTS when it is given. KEPT receives
    the counts of the copy and DROPPED what was left out.
    """
    section = None
    statement = []
    wiring = skipping = False
    with open(path) as handle:
        for line in handle:

            # outside COMPONENTS and NETS
            if section is None:
                words = line.split()
                if len(words) == 3 and words[0] in ("COMPONENTS", "NETS") and words[2] == ";":
                    section = words[0]
                    kept[section] = 0
                    if counts is not None:
                        line = "%s %d ;\n" % (section, counts[section])
                yield line
                continue

            # wiring of a net
            if wiring or skipping:
                if not skipping:
                    yield line
                if ";" in line:
                    wiring = skipping = False
                continue

            if not statement:
                words = line.split()
                if words[:2] == ["END", section]:
                    section = None
                    yield line
                    continue
                if not words or words[0] != "-":
                    yield line
                    continue
            statement.append(line)

            # components
            if section == "COMPONENTS":
                if ";" not in line:
                    continue
                text = "".join(statement)
                statement = []
                if text.split()[1].startswith(prefix):
                    dropped["components"] += 1
                    continue
                kept[section] += 1
                yield text
                continue

            # net connections
            if "+" not in line and ";" not in line:
                continue
            text = "".join(statement)
            end = head_end(text)
            if end is None:
                continue
            statement = []
            head, tail = text[:end], text[end:]
            cut = []
            if prefix in head:
                cut = [match for match in CONNECTION.finditer(head) if match.group(1).startswith(prefix)]
            if not cut:
                kept[section] += 1
                wiring = ";" not in tail
                yield text
                continue
            dropped["pins"] += len(cut)
            head = CONNECTION.sub(lambda match: "" if match.group(1).startswith(prefix) else match.group(0), head)
            if not CONNECTION.search(head):
                dropped["nets"] += 1
                skipping = ";" not in tail
                continue
            kept[section] += 1
            wiring = ";" not in tail
            yield head + tail
    if section is not None or statement:
        raise ValueError("%s ends inside %s" % (path, section))


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF without one spare island")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--island", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if os.path.realpath(arguments.out) == os.path.realpath(arguments.def_file):
        print("drop_island: the copy would overwrite %s" % arguments.def_file)
        return 2

    # The section headers come ahead of their statements, so a first pass
    # counts what the copy keeps and the second pass writes it.
    try:
        island = "%03d" % int(arguments.island)
        prefix = "spare_%s_" % island
        kept = {}
        dropped = {"components": 0, "nets": 0, "pins": 0}
        for _ in copy_lines(arguments.def_file, prefix, None, kept, dropped):
            pass
        if dropped["components"] == 0:
            print("drop_island: no component of island %s in %s" % (island, arguments.def_file))
            return 2
        if set(kept) != {"COMPONENTS", "NETS"}:
            print("drop_island: %s lacks COMPONENTS or NETS" % arguments.def_file)
            return 2
        with open(arguments.out, "w") as handle:
            for line in copy_lines(arguments.def_file, prefix, dict(kept), {}, dropped.copy()):
                handle.write(line)
    except (OSError, ValueError) as error:
        print("drop_island: %s" % error)
        return 2

    print("drop_island: island %s left out of %s, %d components, %d pins, %d nets dropped" %
          (island, arguments.out, dropped["components"], dropped["pins"], dropped["nets"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
