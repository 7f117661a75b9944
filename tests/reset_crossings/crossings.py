import json
import sys
from collections import defaultdict

RESETS = ("rst_n", "reg_rst_n")

netlist_file, ports_file, accepted_file, report_file = sys.argv[1:5]
netlist = json.load(open(netlist_file))
module = next(m for m in netlist["modules"].values() if m.get("attributes", {}).get("top"))

# port domains: the reset that clears the logic outside which samples an output
port_resets = {}
for line in open(ports_file):
    line = line.split("#")[0].split()
    if line:
        port_resets[line[0]] = frozenset(r for r in line[1:] if r != "-")

names = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        if isinstance(bit, int) and (bit not in names or names[bit].startswith("$") and not name.startswith("$")):
            names[bit] = name

def bits(connection):
    return [b for b in connection if isinstance(b, int)]

# drivers, and the flops and macros that stop a cone
driver = {}
flops = {}
stops = set()
for cell_name, cell in module["cells"].items():
    kind = cell["type"]
    conn = cell["connections"]
    if kind in ("$aldff", "$adff", "$dff", "$dffe", "$adffe"):
        width = len(conn["Q"])
        for i in range(width):
            q = conn["Q"][i]
            if not isinstance(q, int):
                continue
            entry = {"cell": cell_name, "d": conn["D"][i], "clk": conn["CLK"][0]}
            if kind == "$aldff":
                entry["reset"] = [conn["ALOAD"][0]] + bits([conn["AD"][i]])
            elif kind in ("$adff", "$adffe"):
                entry["reset"] = [conn["ARST"][0]]
            else:
                entry["reset"] = []
            if "EN" in conn:
                entry["enable"] = conn["EN"][0]
            flops[q] = entry
            driver[q] = ("flop", cell_name)
            stops.add(q)
        continue
    if kind == "$mux" and conn["S"][0] in ("0", "1"):
        # a select held by the scan pins
        chosen = conn["B" if conn["S"][0] == "1" else "A"]
        for i, b in enumerate(conn["Y"]):
            if isinstance(b, int):
                driver[b] = ("logic", bits([chosen[i]]))
        continue
    if kind.startswith("$"):
        outputs = [p for p in conn if p in ("Y", "Q")]
        inputs = [p for p in conn if p not in outputs]
        for p in outputs:
            for b in bits(conn[p]):
                driver[b] = ("logic", [x for q in inputs for x in bits(conn[q])])
        continue
    directions = cell.get("port_directions", {})
    for p, c in conn.items():
        if directions.get(p) == "output":
            for b in bits(c):
                driver[b] = ("cell", cell_name, kind, p)
                stops.add(b)

inputs = {}
for name, port in module["ports"].items():
    if port["direction"] == "input":
        for b in bits(port["bits"]):
            inputs[b] = name

def cone(start):
    # flops, macro outputs and ports behind a set of bits, through logic only
    seen = set()
    found = set()
    work = list(start)
    while work:
        b = work.pop()
        if not isinstance(b, int) or b in seen:
            continue
        seen.add(b)
        if b in inputs or b in stops:
            found.add(b)
            continue
        d = driver.get(b)
        if d and d[0] == "logic":
            work.extend(d[1])
    return found

roots_memo = {}

def roots(bit):
    # reset pins that change a bit with no clock edge
    if bit in roots_memo:
        return roots_memo[bit]
    roots_memo[bit] = frozenset()
    result = set()
    for b in cone([bit]):
        if b in inputs:
            if inputs[b] in RESETS:
                result.add(inputs[b])
        elif b in flops:
            for r in flops[b]["reset"]:
                result |= roots(r)
    roots_memo[bit] = frozenset(result)
    return roots_memo[bit]

def changes(bit):
    # resets that change a source bit asynchronously
    if bit in flops:
        result = set()
        for r in flops[bit]["reset"]:
            result |= roots(r)
        return frozenset(result)
    return frozenset()

view_memo = {}

def view(bit):
    # the reset pin that a chain of flops without a reset samples as data
    if bit in view_memo:
        return view_memo[bit]
    view_memo[bit] = None
    entry = flops.get(bit)
    if not entry:
        return None
    if entry["reset"]:
        # a first stage that a reset pin clears, whose input is a constant
        # or that pin
        pins = changes(bit)
        if len(pins) == 1:
            pin = next(iter(pins))
            if entry["d"] in ("0", "1") or inputs.get(entry["d"]) == pin:
                view_memo[bit] = pin
        return view_memo[bit]
    sources = cone([entry["d"]])
    if len(sources) == 1:
        source = next(iter(sources))
        if inputs.get(source) in RESETS:
            view_memo[bit] = inputs[source]
        else:
            view_memo[bit] = view(source)
    return view_memo[bit]

def cleared(bit):
    # resets that clear a sink, at once or at a clock edge through a view
    entry = flops[bit]
    result = set(changes(bit))
    for source in cone(entry["reset"]) | cone([entry["d"]]):
        if view(source):
            result.add(view(source))
    return frozenset(result)

# clock gates: a gated clock carries its enable's cone into the flops it clocks
gate_of = {}
for cell_name, cell in module["cells"].items():
    if cell["type"] == "sg13g2_slgcp_1":
        conn = cell["connections"]
        gate_of[conn["GCLK"][0]] = (cell_name, conn["GATE"][0], conn["CLK"][0])

def sampled(entry):
    start = [entry["d"]] + ([entry["enable"]] if "enable" in entry else [])
    clock = entry["clk"]
    while clock in gate_of:
        start.append(gate_of[clock][1])
        clock = gate_of[clock][2]
    return cone(start)

def label(bit):
    return names.get(bit, str(bit)).split("[")[0]

crossings = defaultdict(set)
for q, entry in flops.items():
    if not entry["reset"] and view(q):
        # a synchronizer stage, which samples its reset on purpose
        continue
    sink_resets = cleared(q)
    for source in sampled(entry):
        missing = changes(source) - sink_resets
        if missing:
            crossings[(label(source), label(q), ",".join(sorted(missing)))].add(q)

unknown = []
for name, port in module["ports"].items():
    if port["direction"] != "output":
        continue
    if name not in port_resets:
        unknown.append(name)
        continue
    for source in cone(bits(port["bits"])):
        missing = changes(source) - port_resets[name]
        if missing:
            crossings[(label(source), "port " + name, ",".join(sorted(missing)))].add(name)

accepted = {}
for line in open(accepted_file):
    line = line.split("#")[0].split()
    if line:
        for sink in line[1:]:
            accepted[(line[0], sink)] = 0

failed = []
with open(report_file, "w") as report:
    for (source, sink, missing), sinks in sorted(crossings.items()):
        open_resets = [r for r in missing.split(",") if (r, sink) not in accepted]
        for r in missing.split(","):
            if (r, sink) in accepted:
                accepted[(r, sink)] += 1
        verdict = "fails" if open_resets else "accepted"
        report.write(f"{verdict}\t{missing}\t{source}\t{sink}\t{len(sinks)}\n")
        if open_resets:
            failed.append(f"{','.join(open_resets)}: {source} -> {sink} ({len(sinks)} bits)")

for line in failed:
    print(f"reset_crossings: crossing {line}")
stale = [f"{r} {sink}" for (r, sink), count in accepted.items() if count == 0]
for line in stale:
    print(f"reset_crossings: accepted entry matches no crossing: {line}")
for name in unknown:
    print(f"reset_crossings: output {name} has no entry in {ports_file}")
print(f"reset_crossings: {len(flops)} flop bits, {len(crossings)} crossings, {len(failed)} not accepted, {len(stale)} stale entries")
if unknown:
    sys.exit(2)
sys.exit(1 if failed or stale else 0)
