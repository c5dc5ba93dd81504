import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--limit-ps", type=float, default=30.0)
args = parser.parse_args()

work = Path(args.work)
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)

# Copies of a real report whose west edge line is rewritten one tenth of a
# picosecond over the limit, exactly at it, or removed; only the copy at the
# limit may pass.
text = Path(args.report).read_text()
pattern = re.compile(r"^(west edge port registers on clk\s+\d+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+)([-\d.]+)$", re.M)
if len(pattern.findall(text)) != 1:
    print(f"FAIL: {args.report} has no single west edge line to damage")
    sys.exit(1)
cases = {
    "over_limit": (pattern.sub(lambda m: m.group(1) + f"{args.limit_ps + 0.1:7.1f}", text), False),
    "at_limit": (pattern.sub(lambda m: m.group(1) + f"{args.limit_ps:7.1f}", text), True),
    "line_missing": (pattern.sub("", text), False),
}
failures = 0
for name, (damaged, passes) in cases.items():
    copy = work / f"{name}.rpt"
    copy.write_text(damaged)
    checked = subprocess.run([sys.executable, "scripts/check_port_skew.py", str(copy), "--limit-ps", str(args.limit_ps)],
                             capture_output=True, text=True)
    if (checked.returncode == 0) != passes:
        print(f"FAIL {name}: exit {checked.returncode}, expected {'0' if passes else 'non-zero'}\n{checked.stdout}")
        failures += 1
    else:
        print(f"PASS {name}: {checked.stdout.strip()}")

sys.exit(1 if failures else 0)
