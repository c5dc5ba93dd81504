import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="clock reports of the routed design, one a corner")
parser.add_argument("--limit-ps", type=float, default=30.0)
args = parser.parse_args()

# west edge port registers within the limit of their mean clock arrival,
# from the line that flow_clock_report.tcl writes for the pooled groups
line = re.compile(r"^west edge port registers on clk\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*$")
failures = 0
for name in args.reports:
    path = Path(name)
    if not path.is_file():
        print(f"FAIL port_skew: {path} not found")
        failures += 1
        continue
    found = [match for match in map(line.match, path.read_text().splitlines()) if match]
    if len(found) != 1:
        print(f"FAIL port_skew: {path} has {len(found)} lines for the west edge port registers on clk, not one")
        failures += 1
        continue
    count, low, mean, high, spread = found[0].groups()
    verdict = "PASS" if float(spread) <= args.limit_ps else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} port_skew: {count} registers, {low} to {high} ps, {spread} ps from the mean of {mean} ps "
          f"(limit {args.limit_ps:g} ps) in {path}")

sys.exit(1 if failures else 0)
