#!/usr/bin/env python3
"""Makes the flow's stages follow the content of their inputs.

ORFS's make compares file times and does not know the hook scripts and
settings of a stage. The results of a stage whose inputs changed since the
last run are removed, so make redoes it and every stage after it; the results
of the stages that are still current are touched in order, so that a file that
was only touched starts no run.
"""

import argparse
import glob
import hashlib
import os
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Sections of flow/config.mk that each stage reads, its own files and the
# prefixes of its results. The constraints come in at 1_synth: yosys reads
# only the clock period, which the configuration sets.
STAGES = [
    ("yosys", ["cells and corners", "synthesis"], ["design.json", "flow/synth_*.tcl"],
     ["1_1_", "1_2_"]),
    ("synth", [], ["constraints/*.sdc"], ["1_synth"]),
    ("floorplan", ["floorplan"],
     ["flow/post_floorplan.tcl", "flow/pins.tcl", "flow/scan_swap.tcl",
      "flow/pin_order.txt", "flow/macros.tcl", "flow/pdn.tcl"], ["2_"]),
    ("place", ["placement"], ["flow/place_*.tcl"], ["3_"]),
    ("cts", ["clock tree"],
     ["flow/cts_*.tcl", "flow/clock_network.tcl", "flow/port_registers.tcl"], ["4_"]),
    ("route", ["routing"], ["flow/route_*.tcl"], ["5_", "route.guide"]),
    ("final", ["finishing"], ["flow/final_*.tcl"], ["6_"]),
]


def config_sections(path):
    known = {section for stage in STAGES for section in stage[1]}
    sections = {"": []}
    name = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("# ") and line[2:].strip() in known:
                name = line[2:].strip()
                sections.setdefault(name, [])
            sections[name].append(line)
    return sections


def digest_files(digest, patterns):
    for pattern in patterns:
        paths = sorted(glob.glob(os.path.join(ROOT, pattern)))
        for path in paths:
            digest.update(os.path.relpath(path, ROOT).encode())
            with open(path, "rb") as handle:
                digest.update(handle.read())


def stage_digests(arguments):
    sections = config_sections(os.path.join(ROOT, "flow", "config.mk"))
    for needed in {name for stage in STAGES for name in stage[1]}:
        if needed not in sections:
            sys.exit(f"flow_stamp: flow/config.mk has no section '# {needed}'")

    rtl = arguments.rtl
    digest = hashlib.sha256()
    digest.update("".join(sections[""]).encode())
    # the make command names the checkout, and worktrees share one build folder
    digest.update(" ".join(arguments.make).replace(ROOT, ".").encode())
    platform = os.path.join(arguments.platform, "lef", "asap7_tech_1x_201209.lef")
    digest_files(digest, [os.path.relpath(platform, ROOT)])
    for path in rtl:
        if not os.path.isfile(os.path.join(ROOT, path)):
            sys.exit(f"flow_stamp: RTL file {path} does not exist")
    digest_files(digest, rtl)

    digests = []
    for name, section_names, files, prefixes in STAGES:
        for section in section_names:
            digest.update("".join(sections[section]).encode())
        digest_files(digest, files)
        digests.append((name, prefixes, digest.hexdigest()))
        digest = digest.copy()
    return digests


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, from the project's root")
    parser.add_argument("make", nargs="*", help="the flow's make command, whose settings count too")
    arguments = parser.parse_args()

    stamps = os.path.join(arguments.work, "stamps")
    os.makedirs(stamps, exist_ok=True)
    stale = False
    current = []
    for name, prefixes, value in stage_digests(arguments):
        path = os.path.join(stamps, name)
        old = open(path).read().strip() if os.path.exists(path) else ""
        stale = stale or old != value
        outputs = [path for prefix in prefixes
                   for path in sorted(glob.glob(os.path.join(arguments.results, prefix + "*")),
                                      key=os.path.getmtime)]
        if stale:
            for output in outputs:
                os.remove(output)
            if old and old != value:
                print(f"flow_stamp: {name} inputs changed, its results are removed")
        else:
            if name == "yosys":
                # clock_period.txt is an input of yosys, so it must stay older
                period = os.path.join(arguments.results, "clock_period.txt")
                current.extend(path for path in [period] if os.path.exists(path))
            current.extend(outputs)
        with open(path, "w") as handle:
            handle.write(value + "\n")

    # stage by stage, in the order of the last run, and newer than any input
    now = time.time()
    for offset, path in enumerate(current):
        os.utime(path, (now + offset * 0.001, now + offset * 0.001))


if __name__ == "__main__":
    main()
