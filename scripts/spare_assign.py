#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"spare_assign: FAIL {message}")


FORBIDDEN = 1e9


def matching(costs):
    # least-cost assignment of each row to its own column (rows no more than columns), by shortest augmenting paths
    rows, columns = len(costs), len(costs[0])
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    owner = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        least = [float("inf")] * (columns + 1)
        done = [False] * (columns + 1)
        while True:
            done[column] = True
            current = owner[column]
            delta = float("inf")
            following = 0
            for j in range(1, columns + 1):
                if done[j]:
                    continue
                reduced = costs[current - 1][j - 1] - u[current] - v[j]
                if reduced < least[j]:
                    least[j] = reduced
                    way[j] = column
                if least[j] < delta:
                    delta = least[j]
                    following = j
            for j in range(columns + 1):
                if done[j]:
                    u[owner[j]] += delta
                    v[j] -= delta
                else:
                    least[j] -= delta
            column = following
            if owner[column] == 0:
                break
        while column:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
    result = [0] * rows
    for j in range(1, columns + 1):
        if owner[j]:
            result[owner[j] - 1] = j - 1
    return result


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def place(point):
    return f"({point[0]:.1f}, {point[1]:.1f})"


def read_rows(path, header=True):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or (header and number == 1):
                continue
            rows.append(line.split("\t"))
    return rows


class Inventory:
    def __init__(self, path):
        self.spares = {}
        self.points = defaultdict(list)
        self.tap_nets = {}
        self.slacks = {}
        self.loads = {}
        for row in read_rows(path, header=False):
            kind = row[0]
            if kind == "spare":
                name, master, cluster, x, y, free, output = row[1:8]
                self.spares[name] = {"master": master, "cluster": cluster, "place": (float(x), float(y)),
                                     "free": free == "1", "output": output}
            elif kind == "point":
                port, net, x, y = row[1:5]
                self.tap_nets[port] = net
                self.points[port].append((float(x), float(y)))
            elif kind == "slack":
                self.slacks[row[1]] = None if row[2] == "none" else float(row[2])
            elif kind == "load":
                port, pin, x, y = row[1:5]
                self.loads[port] = (pin, (float(x), float(y)))
            else:
                fail(f"{path}: unknown line kind {kind}")

    def free(self, master):
        return [name for name, spare in self.spares.items() if spare["free"] and spare["master"] == master]


class Used:
    def __init__(self, inventory, reach):
        self.inventory = inventory
        self.reach = reach
        self.rows = []

    def take(self, name, role):
        spare = self.inventory.spares[name]
        if not spare["free"]:
            fail(f"spare {name} is taken twice")
        spare["free"] = False
        self.rows.append([name, spare["master"], spare["cluster"], role])

    def nearest_buffer(self, masters, anchors, weights, what):
        best = None
        for master in masters:
            for name in self.inventory.free(master):
                point = self.inventory.spares[name]["place"]
                if any(distance(point, anchor) > self.reach for anchor in anchors):
                    continue
                cost = sum(weight * distance(point, anchor) for anchor, weight in zip(anchors, weights))
                if best is None or cost < best[0]:
                    best = (cost, name)
        if best is None:
            nearest = [(distance(self.inventory.spares[name]["place"], anchors[0]), name)
                       for master in masters for name in self.inventory.free(master)]
            hint = f"; the nearest free one is {min(nearest)[1]} at {min(nearest)[0]:.1f} um" if nearest else ""
            fail(f"{what} needs a buffer ({', '.join(masters)}) within {self.reach:g} um of "
                 f"{' and '.join(place(anchor) for anchor in anchors)}, and no free spare is there{hint}")
        return best[1]


def parse_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    module = re.search(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S)
    if not module:
        fail(f"{path} holds no module")
    body = module.group(3)
    inputs, outputs = [], []
    gates = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output"):
            names = re.sub(r"\[[^]]*\]", " ", words[1]).replace(",", " ").split()
            (inputs if words[0] == "input" else outputs).extend(names)
        elif words[0] == "wire":
            continue
        elif words[0] == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                fail(f"{path}: unparsed assign '{statement}'")
            aliases[match.group(1)] = match.group(2)
        else:
            match = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not match:
                fail(f"{path}: unparsed statement '{statement[:60]}'")
            master, name, pins = match.groups()
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^)\s]*)\s*\)", pins):
                if net:
                    connections[pin] = net
            gates[name] = {"master": master, "pins": connections}
    for name, net in aliases.items():
        if net.startswith("1'b"):
            fail(f"{path}: {name} is the constant {net}, which no spare drives without keeping a tied input")
    return inputs, outputs, gates, aliases


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="mode", required=True)
    assign = sub.add_parser("assign")
    assign.add_argument("--netlist", required=True)
    assign.add_argument("--ports", required=True)
    assign.add_argument("--output-pins", default="Y QN")
    repair_mode = sub.add_parser("repair")
    repair_mode.add_argument("--requests", required=True)
    repair_mode.add_argument("--round", required=True)
    for each in (assign, repair_mode):
        each.add_argument("--inventory", required=True)
        each.add_argument("--reach", type=float, required=True)
        each.add_argument("--buffers", nargs="+", required=True)
        each.add_argument("--prefix", required=True)
        each.add_argument("--connections", required=True)
        each.add_argument("--used", required=True)
    assign.add_argument("--flop-master", required=True)
    assign.add_argument("--tap-slack", type=float, required=True)
    assign.add_argument("--critical-slack", type=float)
    assign.add_argument("--critical-weight", type=float, default=1.0)
    assign.add_argument("--direct-taps", nargs="*", default=[])
    assign.add_argument("--buffered-taps", nargs="*", default=[])
    args = parser.parse_args()

    inventory = Inventory(args.inventory)
    used = Used(inventory, args.reach)
    if args.mode == "assign":
        connections = assign_change(args, inventory, used)
        mode = "w"
    else:
        connections = repair(args, inventory, used)
        mode = "a"
    with open(args.connections, "w") as handle:
        handle.write("instance\tpin\taction\tnet\n")
        for row in connections:
            handle.write("\t".join(row) + "\n")
    with open(args.used, mode) as handle:
        if mode == "w":
            handle.write("instance\tmaster\tcluster\trole\tfarthest_um\n")
        for row in used.rows:
            handle.write("\t".join(row) + "\n")


def assign_change(args, inventory, used):
    inputs, outputs, gates, aliases = parse_netlist(args.netlist)
    ports = {row[0]: {"direction": row[1], "kind": row[2], "target": row[3]} for row in read_rows(args.ports)}
    for port in inputs + outputs:
        if port not in ports:
            fail(f"the netlist port {port} is not in {args.ports}")
    output_pins = set(args.output_pins.split())

    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    # gates, new flops and nets
    movables = {}
    for name, gate in gates.items():
        if gate["master"].startswith("TIELO"):
            fail(f"synthesis left the tie cell {name}, and a used spare may keep no input tied")
        movables[name] = gate["master"]
    drivers = {}
    loads = defaultdict(list)
    for name, gate in gates.items():
        for pin, net in gate["pins"].items():
            net = root(net)
            if pin in output_pins:
                drivers[net] = ("gate", name, pin)
            else:
                loads[net].append(("gate", name, pin))
    new_flops = {}
    for port in inputs:
        kind = ports[port]["kind"]
        if kind == "new":
            new_flops.setdefault(ports[port]["target"], {"reads": None, "data": None})["reads"] = port
        drivers[port] = ("port", port)
    for port in outputs:
        target = ports[port]["target"]
        if port not in inventory.loads:
            if not target.endswith("/D"):
                fail(f"{port} drives {target}, which is neither in the block nor a new flop's D")
            flop = target[:-len("/D")]
            new_flops.setdefault(flop, {"reads": None, "data": None})["data"] = port
            loads[root(port)].append(("flop", flop, "D"))
        else:
            loads[root(port)].append(("load", port, inventory.loads[port][0].rsplit("/", 1)[1]))
    for flop, use in new_flops.items():
        if use["data"] is None:
            fail(f"the new flop {flop} is read, but no port drives its D")
        movables[flop] = args.flop_master
    for net in loads:
        if net not in drivers:
            fail(f"net {net} of the change has no driver")

    # the nets that each movable is on
    nets_of = defaultdict(list)
    for net, driver in drivers.items():
        for end in [driver] + loads.get(net, []):
            if end[0] in ("gate", "flop"):
                nets_of[end[1]].append(net)
    for flop, use in new_flops.items():
        if use["reads"]:
            nets_of[flop].append(use["reads"])

    positions = {}

    def end_points(end, near, settled=None):
        kind = end[0]
        if kind in ("gate", "flop"):
            return [(settled or positions)[end[1]]]
        if kind == "load":
            return [inventory.loads[end[1]][1]]
        port = end[1]
        if ports[port]["kind"] == "new":
            return [(settled or positions)[ports[port]["target"]]]
        points = inventory.points.get(port)
        if not points:
            fail(f"the ECO stage gave no place for the net of port {port}")
        return [min(points, key=lambda point: distance(point, near))]

    # With a critical slack given, the ends on a tapped net with less setup slack than that at the start, and the
    # rewired pins of existing logic, pull their gates harder, so that the paths through them stay short.
    def weight(end):
        if args.critical_slack is None:
            return 1.0
        if end[0] == "port" and ports[end[1]]["kind"] != "new":
            slack = inventory.slacks.get(end[1])
            if slack is not None and slack < args.critical_slack:
                return args.critical_weight
        if end[0] == "load" and not inventory.loads[end[1]][0].endswith("/D"):
            slack = inventory.slacks.get(end[1])
            if slack is not None and slack < args.critical_slack:
                return args.critical_weight
        return 1.0

    def others(movable, near, weighted=None):
        found = []
        for net in nets_of[movable]:
            ends = [drivers[net]] + loads.get(net, [])
            for end in ends:
                if end[0] in ("gate", "flop") and end[1] == movable:
                    continue
                if end[0] == "port" and ports[end[1]]["kind"] == "new" and ports[end[1]]["target"] == movable:
                    continue
                if weighted:
                    found.extend((point, weight(end)) for point in end_points(end, near, weighted))
                else:
                    found.extend(end_points(end, near))
        return found

    # Cone gates start at the centre of the change's fixed pins and move to the mean place of their neighbours, so
    # that a gate between two far registers settles between them.
    fixed = [point for port in inputs if ports[port]["kind"] != "new" for point in inventory.points.get(port, [])]
    fixed += [inventory.loads[port][1] for port in outputs if port in inventory.loads]
    if not fixed:
        fail("the change touches no net of the block")
    centre = (sum(p[0] for p in fixed) / len(fixed), sum(p[1] for p in fixed) / len(fixed))
    for movable in movables:
        positions[movable] = centre
    for _ in range(200):
        for movable in movables:
            if args.critical_slack is None:
                points = others(movable, positions[movable])
                if points:
                    positions[movable] = (sum(p[0] for p in points) / len(points),
                                          sum(p[1] for p in points) / len(points))
            else:
                points = others(movable, positions[movable], weighted=positions)
                if points:
                    total = sum(w for _, w in points)
                    positions[movable] = (sum(p[0] * w for p, w in points) / total,
                                          sum(p[1] * w for p, w in points) / total)
    ideal = dict(positions)

    # wire length, with each length over the reach weighed again, since it takes a buffer. With a critical slack the
    # other gates stand at their settled places, so that a group of gates cannot drift off together to free spares.
    def cost(movable, point):
        if args.critical_slack is not None:
            ends = [(distance(point, other), w) for other, w in others(movable, point, weighted=ideal)]
            return sum(length * w for length, w in ends) + 2 * sum(max(0.0, length - args.reach) for length, _ in ends)
        lengths = [distance(point, other) for other in others(movable, point)]
        return sum(lengths) + 2 * sum(max(0.0, length - args.reach) for length in lengths)

    # Each master's gates take free spares by a least-cost matching within reach of their places, made again with
    # the neighbours' new places until it settles.
    free_of = {master: inventory.free(master) for master in sorted(set(movables.values()))}
    taken = {}
    for _ in range(20):
        moved = False
        for master, spares in free_of.items():
            group = sorted(m for m in movables if movables[m] == master)
            if len(group) > len(spares):
                fail(f"the change needs {len(group)} {master} and {len(spares)} spares of it are free")
            costs = [[cost(m, inventory.spares[name]["place"])
                      if distance(inventory.spares[name]["place"], ideal[m]) <= args.reach else FORBIDDEN
                      for name in spares] for m in group]
            columns = matching(costs)
            for m, column in zip(group, columns):
                if costs[group.index(m)][column] >= FORBIDDEN:
                    near = [name for name in spares
                            if distance(inventory.spares[name]["place"], ideal[m]) <= args.reach]
                    if near:
                        hint = f"the {len(near)} free ones within reach go to other gates of the change"
                    else:
                        nearest = min(spares, key=lambda name: distance(inventory.spares[name]["place"], ideal[m]))
                        hint = (f"the nearest free one is {nearest} at "
                                f"{distance(inventory.spares[nearest]['place'], ideal[m]):.1f} um")
                    fail(f"gate {m} ({master}) at {place(ideal[m])} finds no free spare within {args.reach:g} um; "
                         f"{hint}")
                if taken.get(m) != spares[column]:
                    moved = True
                taken[m] = spares[column]
                positions[m] = inventory.spares[spares[column]]["place"]
        if not moved:
            break

    # net names
    prefix = args.prefix
    net_names = {}
    for net, driver in drivers.items():
        if driver[0] == "port":
            port = driver[1]
            if ports[port]["kind"] == "new":
                net_names[net] = ("existing", inventory.spares[taken[ports[port]["target"]]]["output"])
            else:
                net_names[net] = ("existing", inventory.tap_nets[port])
        else:
            net_names[net] = ("new", prefix + re.sub(r"\W", "_", net).strip("_"))

    for movable, name in sorted(taken.items()):
        role = f"gate {movable}" if movable in gates else f"new flop {movable}"
        used.take(name, role)
    spare_of = dict(taken)

    # A tap whose net has little setup slack left is read through a buffer beside the net, so that the net sees one
    # short stub; the gates of the change hang on the buffer.
    segments = []
    for net, driver in sorted(drivers.items()):
        for end in loads.get(net, []):
            segments.append([net, driver, end])
    buffered_taps = 0
    for port in inputs:
        slack = inventory.slacks.get(port)
        if port in args.buffered_taps and ports[port]["kind"] != "new":
            pass
        elif ports[port]["kind"] == "new" or slack is None or slack >= args.tap_slack or port in args.direct_taps:
            continue
        ends = [segment for segment in segments if segment[0] == port]
        if not ends:
            continue
        targets = [end_points(segment[2], centre)[0] for segment in ends]
        middle = (sum(p[0] for p in targets) / len(targets), sum(p[1] for p in targets) / len(targets))
        stub = end_points(drivers[port], middle)[0]
        reason = f"{slack:.1f} ps" if slack is not None else "no timed path"
        buffer = used.nearest_buffer(args.buffers, [stub] + targets, [4.0] + [1.0] * len(targets),
                                     f"the tap of {inventory.tap_nets[port]} ({reason} of setup slack)")
        used.take(buffer, f"tap buffer of {inventory.tap_nets[port]} ({reason})")
        output = f"{prefix}tap_{re.sub(r'[^A-Za-z0-9]', '_', port)}"
        net_names[output] = ("new", output)
        spare_of[buffer] = buffer
        positions[buffer] = inventory.spares[buffer]["place"]
        segments.append([port, drivers[port], ("buffer", buffer, "A")])
        for segment in ends:
            segment[0] = output
            segment[1] = ("buffer", buffer, "Y")
        buffered_taps += 1

    def driver_point(segment, near):
        driver = segment[1]
        if driver[0] == "buffer":
            return positions[driver[1]]
        if driver[0] == "gate":
            return positions[driver[1]]
        return end_points(driver, near)[0]

    def load_point(end):
        if end[0] == "buffer":
            return positions[end[1]]
        return end_points(end, centre)[0]

    # Long nets: a load farther from its driver than the reach is fed through a chain of buffers, each within reach
    # of the one before; loads of one net share the chain where they can.
    def buffer_choices(segment):
        target = load_point(segment[2])
        start = driver_point(segment, target)
        return sum(1 for master in args.buffers for name in inventory.free(master)
                   if distance(inventory.spares[name]["place"], start) <= args.reach
                   and distance(inventory.spares[name]["place"], target) < distance(start, target))

    long_segments = []
    for segment in segments:
        target = load_point(segment[2])
        if distance(driver_point(segment, target), target) > args.reach:
            long_segments.append(segment)
    long_buffers = 0
    chained = []
    for segment in sorted(long_segments, key=lambda item: (buffer_choices(item), item[0])):
        net, driver, end = segment
        target = load_point(end)
        start = driver_point(segment, target)
        sources = [(start, net, driver)] + [(positions[b], n, ("buffer", b, "Y")) for b, n, origin in chained
                                             if origin == net]
        point, source_net, source = min(sources, key=lambda item: distance(item[0], target))
        while distance(point, target) > args.reach:
            best = None
            for master in args.buffers:
                for name in inventory.free(master):
                    candidate = inventory.spares[name]["place"]
                    if distance(candidate, point) <= args.reach and distance(candidate, target) < distance(point, target):
                        key = (distance(candidate, target), name)
                        if best is None or key < best:
                            best = key
            if best is None:
                fail(f"net {net_names[net][1]} runs {distance(point, target):.1f} um from {place(point)} to "
                     f"{place(target)}, over the reach of {args.reach:g} um, and no free buffer "
                     f"({', '.join(args.buffers)}) lies within reach on the way")
            buffer = best[1]
            long_buffers += 1
            used.take(buffer, f"buffer of long net {net_names[net][1]}")
            positions[buffer] = inventory.spares[buffer]["place"]
            spare_of[buffer] = buffer
            base = net_names[net][1]
            if not base.startswith(prefix):
                base = prefix + re.sub(r"\W", "_", base).strip("_")
            output = f"{base}_b{long_buffers}"
            net_names[output] = ("new", output)
            segments.append([source_net, source, ("buffer", buffer, "A")])
            chained.append((buffer, output, net))
            point, source_net, source = positions[buffer], output, ("buffer", buffer, "Y")
        segment[0] = source_net
        segment[1] = source

    # connections and distances
    connections = []
    farthest = defaultdict(float)

    def spare_name(end):
        return end[1] if end[0] == "buffer" else spare_of[end[1]]

    for net, driver, end in segments:
        action, name = net_names[net]
        target = load_point(end)
        start = driver_point([net, driver, end], target)
        length = distance(start, target)
        if driver[0] in ("gate", "buffer"):
            farthest[spare_name(driver)] = max(farthest[spare_name(driver)], length)
        if end[0] in ("gate", "flop", "buffer"):
            farthest[spare_name(end)] = max(farthest[spare_name(end)], length)
            connections.append((spare_name(end), end[2], action, name))
        else:
            instance, pin = inventory.loads[end[1]][0].rsplit("/", 1)
            connections.append((instance, pin, action, name))
    outputs_done = set()
    for net, driver, end in segments:
        if driver[0] in ("gate", "buffer") and (driver, net) not in outputs_done:
            outputs_done.add((driver, net))
            action, name = net_names[net]
            connections.append((spare_name(driver), driver[2], action, name))
    for row in used.rows:
        row.append(f"{farthest[row[0]]:.1f}")

    # report
    print(f"spare_assign: {len(gates)} gates and {len(new_flops)} new flop(s) on spares, {buffered_taps} tap buffer(s), "
          f"{long_buffers} buffer(s) of long nets, reach {args.reach:g} um")
    for row in used.rows:
        print("spare_assign: {:<14} {:<22} cluster {:>3}  {:>6} um  {}".format(row[0], row[1], row[2], row[4], row[3]))
    return connections


def repair(args, inventory, used):
    connections = []
    count = 0
    for row in read_rows(args.requests):
        kind = row[0]
        count += 1
        tag = f"{args.prefix}{kind}_r{args.round}_{count}"
        if kind == "tap":
            # the change's pins on a tapped net move behind one buffer beside the net
            net, x, y = row[1], float(row[2]), float(row[3])
            pins = [field.rsplit("@", 1) for field in row[4:]]
            places = [tuple(float(value) for value in where.split(",")) for _, where in pins]
            buffer = used.nearest_buffer(args.buffers, [(x, y)] + places, [4.0] + [1.0] * len(places),
                                         f"the tap of {net}")
            used.take(buffer, f"tap buffer of {net}")
            place_of = inventory.spares[buffer]["place"]
            used.rows[-1].append(f"{max(distance(place_of, point) for point in [(x, y)] + places):.1f}")
            connections.append((buffer, "A", "existing", net))
            connections.append((buffer, "Y", "new", tag))
            for pin, _ in pins:
                instance, name = pin.rsplit("/", 1)
                connections.append((instance, name, "new", tag))
            print(f"spare_assign: the tap of {net} goes through {buffer}")
            continue
        instance, pin, net, x, y, driver_x, driver_y, wanted = row[1:]
        end = (float(x), float(y))
        driver = (float(driver_x), float(driver_y))
        current = net
        taken = []
        for index in range(int(wanted)):
            buffer = used.nearest_buffer(args.buffers, [end, driver], [2.0, 1.0], f"the hold of {instance}/{pin}")
            output = f"{tag}_{index}"
            used.take(buffer, f"hold buffer of {instance}/{pin}")
            place_of = inventory.spares[buffer]["place"]
            used.rows[-1].append(f"{max(distance(place_of, end), distance(place_of, driver)):.1f}")
            connections.append((buffer, "A", "existing", current))
            connections.append((buffer, "Y", "new", output))
            taken.append(buffer)
            driver = place_of
            current = output
        connections.append((instance, pin, "new", current))
        print(f"spare_assign: {instance}/{pin} takes {wanted} hold buffer(s): {', '.join(taken)}")
    return connections


if __name__ == "__main__":
    main()
