import argparse
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--results", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--work", required=True)
args = parser.parse_args()

work = Path(args.work)
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)
results = Path(args.results)

# each fault: the item that must fail, and the damage done to a copy of the placed database
faults = {
    "macro_orientation": """
macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
macro.setPlacementStatus("PLACED")
macro.setOrient("MY")
""",
    "pin_sides": """
bterm = block.findBTerm("sch_req_valid")
for bpin in list(bterm.getBPins()):
    odb.dbBPin.destroy(bpin)
bpin = odb.dbBPin.create(bterm)
layer = block.getDataBase().getTech().findLayer("M5")
x = block.getDieArea().xMax() // 2
odb.dbBox.create(bpin, layer, x, block.getDieArea().yMax() - 100, x + 24, block.getDieArea().yMax())
bpin.setPlacementStatus("PLACED")
""",
    "keepouts": """
macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
row = next(iter(block.getRows()))
box = macro.getBBox()
odb.dbRow.create(block, "row_in_halo", row.getSite(), box.xMax() + 54, box.yMin(), "R0", "HORIZONTAL", 10, row.getSite().getWidth())
""",
    "scan_flops": """
library = next(lib for lib in block.getDataBase().getLibs() if lib.findMaster("DFFHQNx1_ASAP7_75t_L"))
flop = odb.dbInst.create(block, library.findMaster("DFFHQNx1_ASAP7_75t_L"), "plain_flop")
flop.setLocation(block.getCoreArea().xMin(), block.getCoreArea().yMin())
flop.setPlacementStatus("PLACED")
""",
    "outline": """
die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() + die.dy() // 4))
""",
    "chains": """
buffer, flop = chain_end(2)
move(flop.findITerm("SI"), flop.findITerm("QN").getNet())
""",
    "chain_clocks": """
buffer, flop = chain_end(7)
move(flop.findITerm("CLK"), block.findBTerm("clk").getNet())
""",
    "chain_balance": """
for _ in range(2):
    out_buffer, flop = chain_end(1)
    before = driver(flop.findITerm("SI").getNet())
    move(out_buffer.findITerm("A"), before.findITerm("QN").getNet())
    end_buffer, end = chain_end(0)
    move(flop.findITerm("SI"), end.findITerm("QN").getNet())
    move(end_buffer.findITerm("A"), flop.findITerm("QN").getNet())
""",
    "chain_ends": """
first = next(inst for inst in block.getInsts() if "sync.first_stage" in inst.getName() and inst.getMaster().getName().startswith("SDF"))
buffer, flop = chain_end(3)
move(buffer.findITerm("A"), first.findITerm("QN").getNet())
""",
    "chain_end_control": """
out_buffer, end = chain_end(4)
before = driver(end.findITerm("SI").getNet())
move(end.findITerm("SI"), before.findITerm("SI").getNet())
move(before.findITerm("SI"), end.findITerm("QN").getNet())
move(out_buffer.findITerm("A"), before.findITerm("QN").getNet())
""",
}

# for the scan faults: the port buffer at a chain's end and the flop before it
helpers = """
def driver(net):
    return next(iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal())


def chain_end(bit):
    buffer = driver(block.findBTerm(f"scan_out[{bit}]").getNet())
    return buffer, driver(buffer.findITerm("A").getNet())


def move(iterm, net):
    iterm.disconnect()
    iterm.connect(net)
"""

def run_fault(item, damage):
    damaged = work / f"{item}.odb"
    script = work / f"{item}.py"
    script.write_text(f"""import odb
database = odb.dbDatabase.create()
odb.read_db(database, "{results / '3_3_place_gp.odb'}")
block = database.getChip().getBlock()
{helpers}
{damage}
odb.write_db(database, "{damaged}")
""")
    made = subprocess.run(["openroad", "-python", "-exit", str(script)], capture_output=True, text=True)
    if made.returncode != 0 or not damaged.exists():
        return f"FAIL {item}: the damaged copy could not be written\n{made.stdout[-2000:]}{made.stderr[-2000:]}", False
    checked = subprocess.run(["openroad", "-python", "-exit", "scripts/check_floorplan.py",
                              "--floorplan", str(results / "2_floorplan.odb"), "--placed", str(damaged),
                              "--tech-lef", args.tech_lef], capture_output=True, text=True)
    caught = checked.returncode != 0 and re.search(rf"^FAIL {item}:", checked.stdout, re.M)
    return f"{'PASS' if caught else 'FAIL'} {item}: the check {'fails' if caught else 'does not fail'} on the damaged copy", bool(caught)


# four at a time, each in its own openroad session
failures = 0
with ThreadPoolExecutor(max_workers=4) as pool:
    for line, caught in pool.map(lambda entry: run_fault(*entry), faults.items()):
        print(line)
        failures += not caught

# a flow setting routed above M7
config = work / "config.mk"
config.write_text(re.sub(r"(?m)^(export\s+MAX_ROUTING_LAYER\s*=\s*).*$", r"\1M8", Path("flow/config.mk").read_text()))
checked = subprocess.run(["openroad", "-python", "-exit", "scripts/check_floorplan.py",
                          "--floorplan", str(results / "2_floorplan.odb"), "--placed", str(results / "3_3_place_gp.odb"),
                          "--config", str(config), "--tech-lef", args.tech_lef], capture_output=True, text=True)
caught = checked.returncode != 0 and re.search(r"^FAIL routing_layers:", checked.stdout, re.M)
print(f"{'PASS' if caught else 'FAIL'} routing_layers: the check {'fails' if caught else 'does not fail'} with MAX_ROUTING_LAYER = M8")
failures += not caught

print(f"{len(faults) + 1 - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
