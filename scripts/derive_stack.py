#!/usr/bin/env python3
"""Copies the ASAP7 platform and removes every layer above M7 from it.

Cells, macros, Liberty, GDS, the DRC deck and the rules of M1 to M7 are
left as installed.
"""

import argparse
import os
import re
import shutil
import sys

TOP_LAYER = "M7"


def lef_layer_order(text):
    return re.findall(r"^LAYER\s+(\S+)", text, flags=re.M)


def removed_layers(text):
    order = lef_layer_order(text)
    if TOP_LAYER not in order:
        sys.exit(f"derive_stack: {TOP_LAYER} not found in the technology LEF")
    return order[order.index(TOP_LAYER) + 1:]


def strip_tech_lef(text, removed):
    # a block runs from its opening keyword to "END name"
    block = re.compile(
        r"^(LAYER|VIA|VIARULE)\s+(\S+)[^\n]*\n.*?^END\s+\2\s*\n",
        flags=re.M | re.S)
    kept = []
    dropped = []
    position = 0
    for match in block.finditer(text):
        kind, name = match.group(1), match.group(2)
        body = match.group(0)
        if kind == "LAYER":
            drop = name in removed
        else:
            layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, flags=re.M))
            drop = bool(layers & set(removed))
        kept.append(text[position:match.start()])
        if drop:
            dropped.append(f"{kind} {name}")
        else:
            kept.append(body)
        position = match.end()
    kept.append(text[position:])
    return "".join(kept), dropped


def names_removed(line, removed):
    return any(re.search(rf"\b{re.escape(layer)}\b", line) for layer in removed)


def strip_lines(text, removed):
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not names_removed(line, removed)]
    return "".join(kept), len(lines) - len(kept)


def strip_lyt(text, removed):
    count = 0

    def layer_map(match):
        nonlocal count
        entries = re.findall(r"'([^']*)'", match.group(1))
        kept = []
        for entry in entries:
            name = entry.split(":")[0].strip().split(".")[0]
            if name in removed:
                count += 1
            else:
                kept.append(f"'{entry}'")
        return f"<layer-map>layer_map({';'.join(kept)})</layer-map>"

    text = re.sub(r"<layer-map>layer_map\((.*?)\)</layer-map>", layer_map, text)
    lines = text.splitlines(keepends=True)
    kept = []
    for line in lines:
        connection = re.search(r"<connection>(.*?)</connection>", line)
        symbol = re.search(r"<symbols>\s*([^=<\s]+)\s*=", line)
        if connection and set(connection.group(1).split(",")) & set(removed):
            count += 1
            continue
        if symbol and symbol.group(1) in removed:
            count += 1
            continue
        kept.append(line)
    return "".join(kept), count


def strip_lyp(text, removed):
    count = 0

    def properties(match):
        nonlocal count
        name = re.search(r"<name>(.*?)</name>", match.group(0))
        if name and names_removed(name.group(1), removed):
            count += 1
            return ""
        return match.group(0)

    text = re.sub(r"[ \t]*<properties>.*?</properties>\n?", properties, text,
                  flags=re.S)
    return text, count


def strip_tcl_lists(text, removed):
    # entries of a quoted, comma separated list continued over lines
    count = 0

    def quoted(match):
        nonlocal count
        entries = match.group(1).split(",\\\n")
        kept = []
        for entry in entries:
            words = entry.strip().strip("\\").split()
            if words and words[0] in removed:
                count += 1
            else:
                kept.append(entry)
        return '"' + ",\\\n".join(kept) + '"'

    text = re.sub(r'"(\\\n(?:[^"]*?,\\\n)+[^"]*?)"', quoted, text)
    return text, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="installed platform folder")
    parser.add_argument("target", help="folder of the derived platform")
    arguments = parser.parse_args()

    source = os.path.abspath(arguments.source)
    target = os.path.abspath(arguments.target)
    if not os.path.isfile(os.path.join(source, "config.mk")):
        sys.exit(f"derive_stack: no platform in {source}")

    staging = target + ".partial"
    shutil.rmtree(staging, ignore_errors=True)
    shutil.copytree(source, staging, symlinks=False)
    for folder, _, files in os.walk(staging):
        os.chmod(folder, 0o755)
        for name in files:
            os.chmod(os.path.join(folder, name), 0o644)

    tech_lef = os.path.join(staging, "lef", "asap7_tech_1x_201209.lef")
    with open(tech_lef) as handle:
        text = handle.read()
    removed = removed_layers(text)
    text, dropped = strip_tech_lef(text, removed)
    left = lef_layer_order(text)
    if left[-1] != TOP_LAYER or any(layer in left for layer in removed):
        sys.exit(f"derive_stack: layers left in the technology LEF: {left}")
    with open(tech_lef, "w") as handle:
        handle.write(text)
    print(f"technology LEF: removed {', '.join(dropped)}")

    edits = [
        ("setRC.tcl", strip_lines),
        (os.path.join("openRoad", "make_tracks.tcl"), strip_lines),
        (os.path.join("KLayout", "asap7.lyt"), strip_lyt),
        (os.path.join("KLayout", "asap7.lyp"), strip_lyp),
        (os.path.join("openlane", "config.tcl"), strip_tcl_lists),
    ]
    for name, edit in edits:
        path = os.path.join(staging, name)
        with open(path) as handle:
            text = handle.read()
        text, count = edit(text, removed)
        with open(path, "w") as handle:
            handle.write(text)
        print(f"{name}: removed {count} entries")

    # nothing outside the DRC deck, Liberty, GDS and RC rules may still name a removed layer
    untouched = ("drc", "lib", "gds", "rcx_patterns.rules", "README.md")
    for folder, _, files in os.walk(staging):
        for name in files:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, staging)
            if relative.startswith(untouched) or not name.endswith(
                    (".lef", ".tcl", ".lyt", ".lyp", ".mk", ".cfg")):
                continue
            with open(path, errors="replace") as handle:
                for number, line in enumerate(handle, 1):
                    if line.lstrip().startswith("#"):
                        continue
                    if re.search(r"\b(LAYER|layer)\s+(" + "|".join(removed) + r")\b", line) \
                            or re.search(r"['\"<>](" + "|".join(removed) + r")\b[ ,:'=<]", line):
                        sys.exit(f"derive_stack: {relative}:{number} still names a removed layer")

    shutil.rmtree(target, ignore_errors=True)
    os.rename(staging, target)
    print(f"platform written to {target}, top layer {TOP_LAYER}")


if __name__ == "__main__":
    main()
