import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", required=True, help="database after floorplan, before placement")
parser.add_argument("--placed", required=True, help="database after placement")
parser.add_argument("--config", default="flow/config.mk")
parser.add_argument("--pins", default="flow/pin_order.txt")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--chains", type=int, default=8, help="scan chains, the last one on reg_clk")
args = parser.parse_args()

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def config_value(text, key):
    match = re.search(rf"^export\s+{key}\s*[:?]?=\s*(.*)$", text, re.M)
    return match[1].strip() if match else None


def read_db(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def expand(word):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
    if not match:
        return [word]
    first, last = int(match[2]), int(match[3])
    step = 1 if last >= first else -1
    return [f"{match[1]}[{bit}]" for bit in range(first, last + step, step)]


config = open(args.config).read()

# pin order file
groups = []
for line in open(args.pins):
    words = line.split("#")[0].split()
    if words:
        groups.append((words[0], words[1], [pin for word in words[2:] for pin in expand(word)]))

# outline
block = read_db(args.placed)
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() / units
height = die.dy() / units
check("outline", abs(height / width - 2.0) < 0.04, f"{width:.2f} x {height:.2f} um, ratio {height / width:.3f} (2:1, taller than wide)")

# starting utilization
start = read_db(args.floorplan)
core = start.getCoreArea()
core_area = core.dx() * core.dy() / units ** 2
used = 0.0
for inst in start.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or master.isFiller():
        continue
    used += master.getWidth() * master.getHeight() / units ** 2
utilization = 100 * used / core_area
check("utilization", abs(utilization - 52.0) <= 2.0, f"{utilization:.1f}% of the core at floorplan, cells at scan size and macros counted (52% +- 2)")

# pins: every port once, on its edge, layer and order
ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
listed = [pin for _, _, pins in groups for pin in pins]
check("pin_list", sorted(listed) == sorted(ports), f"{len(listed)} pins listed, {len(ports)} signal ports; "
      f"missing {sorted(set(ports) - set(listed))[:5]}, unknown {sorted(set(listed) - set(ports))[:5]}, "
      f"repeated {len(listed) - len(set(listed))}")

layers = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5"}}


def pin_place(name):
    bterm = ports.get(name)
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()] if bterm else []
    if not boxes:
        return None
    box = boxes[0]
    x = (box.xMin() + box.xMax()) / 2 / units
    y = (box.yMin() + box.yMax()) / 2 / units
    return x, y, box.getTechLayer().getName()


def on_edge(edge, x, y):
    tolerance = 0.5
    if edge == "west":
        return x <= die.xMin() / units + tolerance
    if edge == "east":
        return x >= die.xMax() / units - tolerance
    if edge == "north":
        return y >= die.yMax() / units - tolerance
    return y <= die.yMin() / units + tolerance


misplaced = []
centres = {}
for edge, name, pins in groups:
    places = [pin_place(pin) for pin in pins]
    for pin, place in zip(pins, places):
        if place is None or not on_edge(edge, place[0], place[1]) or place[2] not in layers[edge]:
            misplaced.append(f"{pin} {place}")
    along = [place[1] if edge in ("west", "east") else place[0] for place in places if place]
    if along and along != sorted(along):
        misplaced.append(f"group {name} out of order")
    if along:
        centres[(edge, name)] = (min(along), max(along), sum(along) / len(along))
check("pin_sides", not misplaced, f"{len(listed) - len(misplaced)} pins on their edge and layer, in order; wrong: {misplaced[:4]}")

order_errors = []
for edge in layers:
    means = [centres[(group_edge, name)][2] for group_edge, name, _ in groups if group_edge == edge and (group_edge, name) in centres]
    if means != sorted(means):
        order_errors.append(edge)
check("pin_groups", not order_errors, f"groups follow the file's order along each edge; out of order on {order_errors or 'none'}")

east_middle = []
for pin in ("clk", "rst_n", "scan_en"):
    place = pin_place(pin)
    if place is None or abs(place[1] - (die.yMin() + die.yMax()) / 2 / units) > height / 6:
        east_middle.append(pin)
check("east_pins", not east_middle, f"clk, rst_n and scan_en in the middle third of the east edge; off: {east_middle or 'none'}")

# macros
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check("macro_count", len(macros) == 10, f"{len(macros)} macros placed")
turned = [inst.getName() for inst in macros if inst.getOrient() != "R0" or not inst.isFixed()]
check("macro_orientation", not turned, f"every macro fixed and unflipped (R0), pins facing west; others: {turned or 'none'}")


def box_um(inst):
    box = inst.getBBox()
    return box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units


def lane_span(lanes):
    spans = [centres[("west", f"byte{byte}")] for lane in lanes for byte in range(8 * lane, 8 * lane + 8) if ("west", f"byte{byte}") in centres]
    return (min(span[0] for span in spans) + max(span[1] for span in spans)) / 2 if spans else None


core_left = block.getCoreArea().xMin() / units
core_right = block.getCoreArea().xMax() / units
# the hold buffer's low_lanes macro serves lanes 0 and 1, high_lanes lanes 2 and 3
hold = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram7_64x256"), key=lambda inst: "high_lanes" in inst.getName())
hold_errors = []
for inst, lanes in zip(hold, ((0, 1), (2, 3))):
    left, bottom, right, top = box_um(inst)
    target = lane_span(lanes)
    if not 25.0 <= left - core_left <= 45.0:
        hold_errors.append(f"{inst.getName()} starts {left - core_left:.1f} um from the core edge")
    if target is None or abs((bottom + top) / 2 - target) > 15.0:
        hold_errors.append(f"{inst.getName()} centre {(bottom + top) / 2:.1f} um, lanes {lanes} at {target}")
check("hold_buffer_macros", len(hold) == 2 and not hold_errors, f"behind the 30 um band and centred on their lanes; {hold_errors or 'as planned'}")

cache = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"]
west_of_middle = [inst.getName() for inst in cache if (box_um(inst)[0] + box_um(inst)[2]) / 2 < (die.xMin() + die.xMax()) / 2 / units]
check("check_cache_macros", len(cache) == 2 and not west_of_middle, f"in the east half; west of the middle: {west_of_middle or 'none'}")

small = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_64x28"]
off_edge = [inst.getName() for inst in small if core_right - box_um(inst)[2] > 10.0]
check("table_macros", len(small) == 6 and not off_edge, f"along the east edge; further than 10 um: {off_edge or 'none'}")

# keep-outs around macros: no row, so no legal cell place, inside a macro's halo
halo_x = float(config_value(config, "MACRO_ROWS_HALO_X") or 0)
halo_y = float(config_value(config, "MACRO_ROWS_HALO_Y") or 0)
keepouts = [(left - halo_x, bottom - halo_y, right + halo_x, top + halo_y) for left, bottom, right, top in map(box_um, macros)]
intruders = []
for row in block.getRows():
    box = row.getBBox()
    left, bottom, right, top = box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units
    for keep_left, keep_bottom, keep_right, keep_top in keepouts:
        if left < keep_right - 1e-3 and right > keep_left + 1e-3 and bottom < keep_top - 1e-3 and top > keep_bottom + 1e-3:
            intruders.append(row.getName())
            break
check("keepouts", halo_x >= 1.0 and halo_y >= 1.0 and not intruders,
      f"halo {halo_x} x {halo_y} um around each macro holds no row; rows inside: {intruders[:4] or 'none'}")

# scan
flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential() and not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("ICG")]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
synchronizers = [name for name in plain if re.search(r"reset_sync", name)]
others = sorted(set(plain) - set(synchronizers))
check("scan_flops", len(flops) > 0 and not others, f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops; "
      f"{len(synchronizers)} reset synchronizer flops stay plain; others plain: {others[:4] or 'none'}")
scan_ports = [name for name in ["scan_en"] + [f"scan_in[{bit}]" for bit in range(8)] + [f"scan_out[{bit}]" for bit in range(8)] if name not in ports]
check("scan_ports", not scan_ports, f"scan_en, scan_in[7:0], scan_out[7:0] present; missing {scan_ports or 'none'}")

# scan chains: each traced from its input port, flop to flop through
# buffers, to its output port
BUFFER = re.compile(r"^(BUF|HB)")


def reached(net):
    """Pins and ports that a net reaches through buffers."""
    pins, names, stack, seen = [], [], [net], set()
    while stack:
        net = stack.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        names += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if BUFFER.match(inst.getMaster().getName()):
                stack += [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal()]
            else:
                pins.append(iterm)
    return pins, names


def clock_port(net):
    while net is not None:
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.match(master) or master.startswith("INV"):
            net = next(pin.getNet() for pin in inst.getITerms() if pin.isInputSignal())
        else:
            return None
    return None


def driving_flop(bterm):
    """The flop whose QN reaches an output port through buffers."""
    net = bterm.getNet()
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith("SDF"):
            return inst
        if not BUFFER.match(inst.getMaster().getName()):
            return None
        net = next(pin.getNet() for pin in inst.getITerms() if pin.isInputSignal())
    return None


scan_flops = {inst.getName() for inst in flops if inst.getMaster().getName().startswith("SDF")}
chains, broken = [], []
for bit in range(args.chains):
    chain, net = [], ports[f"scan_in[{bit}]"].getNet() if f"scan_in[{bit}]" in ports else None
    while net is not None:
        pins, names = reached(net)
        shift_inputs = [iterm for iterm in pins if iterm.getMTerm().getName() == "SI"]
        if f"scan_out[{bit}]" in names and not shift_inputs:
            break
        if len(shift_inputs) != 1 or shift_inputs[0].getInst().getName() in chain:
            broken.append(f"chain {bit} after {len(chain)} flops")
            break
        chain.append(shift_inputs[0].getInst().getName())
        net = shift_inputs[0].getInst().findITerm("QN").getNet()
    chains.append(chain)
covered = [name for chain in chains for name in chain]
check("chains", not broken and len(covered) == len(set(covered)) and set(covered) == scan_flops,
      f"{len(chains)} chains from scan_in to scan_out hold {len(set(covered))} of {len(scan_flops)} scan flops; "
      f"broken: {broken or 'none'}, on two chains: {len(covered) - len(set(covered))}")

clock_ports = {}
mixed = []
for bit, chain in enumerate(chains):
    clocks = {clock_port(block.findInst(name).findITerm("CLK").getNet()) for name in chain}
    expected = "reg_clk" if bit == args.chains - 1 else "clk"
    if clocks != {expected}:
        mixed.append(f"chain {bit} on {sorted(map(str, clocks))}")
check("chain_clocks", bool(chains) and not mixed, f"one clock a chain, clk on chains 0 to {args.chains - 2} and reg_clk "
      f"on chain {args.chains - 1}; others: {mixed or 'none'}")

core_lengths = [len(chain) for chain in chains[:-1]]
check("chain_balance", bool(core_lengths) and max(core_lengths) - min(core_lengths) <= 1,
      f"clk chains of {min(core_lengths, default=0)} to {max(core_lengths, default=0)} flops (at most one apart); "
      f"reg_clk chain of {len(chains[-1]) if chains else 0}")

first_stages = []
for bit in range(args.chains):
    last = driving_flop(ports[f"scan_out[{bit}]"]) if f"scan_out[{bit}]" in ports else None
    if last is None or re.search(r"sync\.first_stage", last.getName()):
        first_stages.append(f"scan_out[{bit}] from {last.getName() if last else 'no flop'}")
check("chain_ends", not first_stages, f"every scan output driven by a flop that is no synchronizer's first stage; "
      f"others: {first_stages or 'none'}")

# Each chain ends on the register behind a control output, the only scan
# flop in front of that port, so that scan_out is known after reset whenever
# the output is. A flop that reset clears can still load an unknown value
# later, from a macro for one.
CONTROL_OUTPUTS = ["sch_req_ready", "sch_wdata_ready", "sch_rdata_valid", "phy_cmd_valid", "phy_wdata_valid",
                   "phy_rdata_ready", "reg_ack", "reg_error", "reg_irq"] + [f"sch_rdata_error[{bit}]" for bit in range(4)]


def flops_behind(bterm):
    """Scan flops in the logic in front of an output port, up to the first flops."""
    found, stack, seen = set(), [bterm.getNet()], set()
    while stack:
        net = stack.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDF"):
                found.add(inst.getName())
            elif not master.startswith("DFF"):
                stack += [pin.getNet() for pin in inst.getITerms() if pin.isInputSignal()]
    return found


control_registers = {}
for name in CONTROL_OUTPUTS:
    behind = flops_behind(ports[name]) if name in ports else set()
    if len(behind) == 1:
        control_registers[next(iter(behind))] = name
uncontrolled = []
for bit in range(args.chains):
    last = driving_flop(ports[f"scan_out[{bit}]"]) if f"scan_out[{bit}]" in ports else None
    if last is None or last.getName() not in control_registers:
        uncontrolled.append(f"scan_out[{bit}] from {last.getName() if last else 'no flop'}")
check("chain_end_control", not uncontrolled, f"every scan output driven by the only register behind a control output "
      f"({len(control_registers)} such registers); others: {uncontrolled or 'none'}")

# routing layers
low = config_value(config, "MIN_ROUTING_LAYER")
high = config_value(config, "MAX_ROUTING_LAYER")
check("routing_layers", low == "M2" and high == "M7", f"the flow routes on {low} to {high} (M2 to M7)")
tech_layers = {layer.getName() for layer in block.getDataBase().getTech().getLayers()}
lef_layers = set(re.findall(r"^\s*LAYER\s+(\S+)", open(args.tech_lef).read(), re.M))
above = sorted((tech_layers | lef_layers) & {"M8", "M9", "V7", "V8", "Pad"})
check("stack", not above, f"no layer above M7 in the database or the technology LEF; found {above or 'none'}")

failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
