#!/usr/bin/env python3
"""Port-hop figures of a routed run from measure.tcl's tables and scan_metrics' net list."""
import csv
import sys
from collections import defaultdict

folder, nets_path, plan_path, metrics_total = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])


def table(name):
    with open(f"{folder}/{name}") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


# scan wire per net, as scan_metrics counted it
scan_um, total_um, kind = {}, {}, {}
with open(nets_path) as handle:
    for line in handle:
        if line.startswith("#"):
            continue
        fields = line.split()
        kind[fields[0]] = fields[1]
        scan_um[fields[0]] = float(fields[2])
        total_um[fields[0]] = float(fields[3])
decoded = {}
with open(f"{folder}/nets.tsv") as handle:
    for line in handle:
        name, length = line.rstrip("\n").split("\t")
        decoded[name] = float(length)

# classes from the plan
element_class = {}
with open(plan_path) as handle:
    for line in handle:
        if line.startswith("elem "):
            fields = line.split()
            element_class[fields[2]] = fields[-1]

elements = defaultdict(list)
for row in table("elements.tsv"):
    elements[int(row["chain"])].append(row)
hops = defaultdict(list)
for row in table("hops.tsv"):
    hops[int(row["chain"])].append(row)
ports = {(int(row["chain"]), row["side"]): row for row in table("ports.tsv")}
chains = sorted(elements)


def net_scan(names):
    return sum(scan_um.get(name, 0.0) for name in names)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# consistency: every chain net once, sum against the metrics total
seen = set()
chain_wire = {}
for chain in chains:
    names = []
    for row in hops[chain]:
        names += row["nets"].split(",")
    for side in ("in", "out"):
        names += ports[(chain, side)]["nets"].split(",")
    duplicates = seen.intersection(names)
    if duplicates or len(set(names)) != len(names):
        sys.exit(f"chain {chain}: net counted twice")
    seen.update(names)
    chain_wire[chain] = net_scan(names)
chain_sum = sum(chain_wire.values())
missing = [name for name, value in scan_um.items() if value > 0 and name not in seen and kind[name] != "tie"]
print(f"chain nets scan wire {chain_sum:.3f} um, metrics total {metrics_total:.3f} um, "
      f"difference {chain_sum - metrics_total:.3f} um, scan-wire nets off the chains {len(missing)}")
if abs(chain_sum - metrics_total) > 0.01:
    sys.exit("chain nets do not add up to the metrics total")

# port hops
print("\nport hops")
print("chain side port element elem_xy manhattan scan_um net_total_um decoded_um cells")
port_total = 0.0
port_rows = {}
for chain in chains:
    for side in ("in", "out"):
        row = ports[(chain, side)]
        names = row["nets"].split(",")
        scan = net_scan(names)
        net_total = sum(total_um[name] for name in names)
        decoded_sum = sum(decoded[name] for name in names)
        cells = [cell for cell in row["cells"].split(",") if cell]
        port_total += scan
        port_rows[(chain, side)] = (scan, float(row["manhattan_um"]), len(cells))
        print(f"{chain} {side} {row['port']} {row['element']} ({float(row['elem_x_um']):.1f},{float(row['elem_y_um']):.1f}) "
              f"{float(row['manhattan_um']):.1f} {scan:.1f} {net_total:.1f} {decoded_sum:.1f} {len(cells)}")
print(f"port hops scan wire {port_total:.1f} um of {metrics_total:.1f} um, {100 * port_total / metrics_total:.2f}%")
print(f"port hops of 100 um or more: {sum(1 for value in port_rows.values() if value[0] >= 100)}")
long_hops = sorted((scan_um[name], name) for name in seen if scan_um.get(name, 0) >= 60)
print(f"chain nets with 60 um or more scan wire: {len(long_hops)}, of 100 um or more: {sum(1 for value, _ in long_hops if value >= 100)}")

# per chain
print("\nchains")
print("chain flops classes first(x,y) last(x,y) chain_scan_um port_um share")
for chain in chains:
    rows = elements[chain]
    flops = sum(1 for row in rows if not row["inst"].startswith("scan_lockup"))
    classes = []
    for row in rows:
        value = element_class[row["inst"]]
        if not classes or classes[-1] != value:
            classes.append(value)
    first, last = rows[0], rows[-1]
    ports_um = port_rows[(chain, "in")][0] + port_rows[(chain, "out")][0]
    print(f"{chain} {flops} {'+'.join(classes)} ({float(first['x_um']):.1f},{float(first['y_um']):.1f}) "
          f"({float(last['x_um']):.1f},{float(last['y_um']):.1f}) {chain_wire[chain]:.1f} {ports_um:.1f} "
          f"{100 * ports_um / chain_wire[chain]:.1f}%")

# ends chosen near the ports: Manhattan between instance centres and port pin centres
position = {chain: [(float(row["x_um"]), float(row["y_um"])) for row in elements[chain]] for chain in chains}
pieces = {}
for chain in chains:
    names = [row["inst"] for row in elements[chain]]
    count = len(names)
    latch = [name.startswith("scan_lockup") for name in names]
    last_start = count - 1
    while last_start > 0 and not latch[last_start - 1] and element_class[names[last_start - 1]] == element_class[names[-1]]:
        last_start -= 1
    first_end = 0
    while first_end < count - 1 and not latch[first_end] and element_class[names[first_end + 1]] == element_class[names[0]]:
        first_end += 1
    pieces[chain] = (first_end, last_start)


def end_moves(chain, side, port):
    """Port hop now, nearest flop of the end piece, best tail reversal and best segment move."""
    points = position[chain]
    count = len(points)
    first_end, last_start = pieces[chain]
    if side == "out":
        order, piece = points, range(last_start, count)
    else:
        # scan-in side mirrored so that the port hop is the last one
        order, piece = points[::-1], range(count - 1 - first_end, count)
    now = manhattan(order[-1], port)
    nearest = min(piece, key=lambda index: manhattan(order[index], port))

    # tail reversal: ... k, n, n-1, ..., k+1, port
    reversal = (0.0, now)
    for k in range(max(piece.start - 1, 0), count - 2):
        delta = (manhattan(order[k], order[-1]) + manhattan(order[k + 1], port)
                 - manhattan(order[k], order[k + 1]) - now)
        if delta < reversal[0]:
            reversal = (delta, manhattan(order[k + 1], port))

    # a run of one to six flops of the piece moved to the end, either way round
    segment = (0.0, now)
    for i in piece:
        if i == 0:
            continue
        for j in range(i, min(i + 6, count - 1)):
            removed = (manhattan(order[i - 1], order[i]) + manhattan(order[j], order[j + 1])
                       - manhattan(order[i - 1], order[j + 1]))
            for head, tail in ((i, j), (j, i)):
                delta = manhattan(order[-1], order[head]) + manhattan(order[tail], port) - now - removed
                if delta < segment[0]:
                    segment = (delta, manhattan(order[tail], port))
    index = nearest if side == "out" else count - 1 - nearest
    return now, manhattan(order[nearest], port), index, reversal, segment


def joint_bound(chain, pair):
    """Both port hops with the ends free among the end pieces, two distinct flops."""
    points = position[chain]
    count = len(points)
    first_end, last_start = pieces[chain]
    starts = sorted((manhattan(pair[0], points[index]), index) for index in range(0, first_end + 1))[:2]
    ends = sorted((manhattan(points[index], pair[1]), index) for index in range(last_start, count))[:2]
    return min(a + b for a, i in starts for b, j in ends if i != j)


pairs = []
for chain in chains:
    pairs.append(((float(ports[(chain, "in")]["port_x_um"]), float(ports[(chain, "in")]["port_y_um"])),
                  (float(ports[(chain, "out")]["port_x_um"]), float(ports[(chain, "out")]["port_y_um"]))))

print("\nend choice, own ports (Manhattan um)")
print("chain side now nearest nearest_flop_idx reversal_gain reversal_new_hop segment_gain segment_new_hop")
sums = defaultdict(float)
for chain in chains:
    for side, port in (("in", pairs[chain][0]), ("out", pairs[chain][1])):
        now, nearest, index, reversal, segment = end_moves(chain, side, port)
        sums["now"] += now
        sums["reversal"] += reversal[0]
        sums["segment"] += segment[0]
        sums["best"] += min(reversal[0], segment[0])
        print(f"{chain} {side} {now:.1f} {nearest:.1f} {index} {reversal[0]:.1f} {reversal[1]:.1f} "
              f"{segment[0]:.1f} {segment[1]:.1f}")
    sums["bound"] += joint_bound(chain, pairs[chain])
print(f"port hops now {sums['now']:.1f}; gains: reversal {sums['reversal']:.1f}, segment {sums['segment']:.1f}, "
      f"better of the two per end {sums['best']:.1f}; ends free with no in-chain cost {sums['bound']:.1f} "
      f"({sums['bound'] - sums['now']:.1f})")


def assign(cost):
    size = len(cost)
    best = {0: (0.0, [])}
    for row in range(size):
        step = {}
        for mask, (value, picks) in best.items():
            for column in range(size):
                if mask >> column & 1:
                    continue
                key = mask | 1 << column
                candidate = value + cost[row][column]
                if key not in step or candidate < step[key][0]:
                    step[key] = (candidate, picks + [column])
        best = step
    return best[(1 << size) - 1]


def report(title, cost):
    own = sum(cost[chain][chain] for chain in chains)
    value, picks = assign(cost)
    print(f"{title}: own pairs {own:.1f} um, best pairs {value:.1f} um ({value - own:.1f}), "
          f"pairs {' '.join(f'{chain}->{pick}' for chain, pick in zip(chains, picks))}")
    return picks


print("\nport pairs permuted among the chains (Manhattan um, both port hops)")
report("orders unchanged", [[manhattan(pair[0], position[chain][0]) + manhattan(position[chain][-1], pair[1])
                             for pair in pairs] for chain in chains])
local = []
for chain in chains:
    row = []
    for pair in pairs:
        total = 0.0
        for side, port in (("in", pair[0]), ("out", pair[1])):
            now, nearest, index, reversal, segment = end_moves(chain, side, port)
            total += now + min(reversal[0], segment[0])
        row.append(total)
    local.append(row)
picks = report("with the better end move per end, in-chain change included", local)
report("ends free, no in-chain cost", [[joint_bound(chain, pair) for pair in pairs] for chain in chains])
