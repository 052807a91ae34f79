#!/usr/bin/env python3
"""Joins the trial's extracted wires and each engine's own parasitics into one SPEF for the top."""

import argparse
import re
import sys

HEADER_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
SHARED_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
NODE_SPLIT = re.compile(r"^(.*[^\\]):([^:]+)$")


class JoinError(Exception):
    pass


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.ports = []         # (port, rest of the line)
        self.pins = []          # (node, rest of the line)
        self.grounds = []       # (node, capacitance)
        self.couplings = []     # (node, node, capacitance)
        self.resistors = []     # (node, node, resistance)


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.names = {}
        self.ports = []
        self.port_names = set()
        self.net_names = set()
        self.nets = {}
        self.read()
        self.resolve()

    def fail(self, number, text):
        raise JoinError("%s line %d: %s" % (self.path, number, text))

    def name(self, token):
        if token.startswith("*"):
            if token not in self.names:
                raise JoinError("%s: %s is not in the name map" % (self.path, token))
            return self.names[token]
        return token

    # READING
    def read(self):
        section = "header"
        net = None
        with open(self.path) as source:
            for number, line in enumerate(source, 1):
                fields = line.split()
                if not fields or fields[0].startswith("//"):
                    continue
                key = fields[0]
                if key in HEADER_KEYS:
                    if section != "header":
                        self.fail(number, "%s after the header" % key)
                    self.header[key] = line.strip()[len(key):].strip()
                elif key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    if len(fields) != 3 or net is not None:
                        self.fail(number, "unexpected *D_NET")
                    net = Net(fields[1], float(fields[2]))
                    section = "net"
                elif key in ("*CONN", "*CAP", "*RES"):
                    if net is None:
                        self.fail(number, "%s outside a net" % key)
                    section = key
                elif key == "*END":
                    if net is None:
                        self.fail(number, "*END outside a net")
                    if net.name in self.nets:
                        self.fail(number, "net %s given twice" % net.name)
                    self.nets[net.name] = net
                    net = None
                    section = "nets"
                elif section == "names" and len(fields) == 2 and key.startswith("*"):
                    self.names[key] = fields[1]
                elif section == "ports" and len(fields) == 2 and fields[1] in ("I", "O", "B"):
                    self.ports.append((key, fields[1]))
                elif section == "*CONN" and key == "*P" and len(fields) >= 3:
                    net.ports.append((fields[1], fields[2:]))
                elif section == "*CONN" and key == "*I" and len(fields) >= 3:
                    net.pins.append((fields[1], fields[2:]))
                elif section == "*CAP" and len(fields) == 3:
                    net.grounds.append((fields[1], float(fields[2])))
                elif section == "*CAP" and len(fields) == 4:
                    net.couplings.append((fields[1], fields[2], float(fields[3])))
                elif section == "*RES" and len(fields) == 4:
                    net.resistors.append((fields[1], fields[2], float(fields[3])))
                else:
                    self.fail(number, "unparsed line: %s" % line.strip())
        if net is not None:
            raise JoinError("%s: net %s has no *END" % (self.path, net.name))
        if "*SPEF" not in self.header or not self.nets:
            raise JoinError("%s: no SPEF header or no net" % self.path)

    # NAMES
    # Every node becomes ("port", name), ("node", net, index) or ("pin", instance, pin).
    def resolve(self):
        self.port_names = {self.name(port) for port, _ in self.ports}
        self.nets = {self.name(token): net for token, net in self.nets.items()}
        self.net_names = set(self.nets)
        for name, net in self.nets.items():
            net.name = name
            net.ports = [(self.name(port), rest) for port, rest in net.ports]
            net.pins = [(self.node(pin), rest) for pin, rest in net.pins]
            net.grounds = [(self.node(node), value) for node, value in net.grounds]
            net.couplings = [(self.node(first), self.node(second), value) for first, second, value in net.couplings]
            net.resistors = [(self.node(first), self.node(second), value) for first, second, value in net.resistors]

    def node(self, token):
        match = NODE_SPLIT.match(token)
        if match is None:
            name = self.name(token)
            if name not in self.port_names:
                raise JoinError("%s: node %s is neither a port nor a net's node" % (self.path, token))
            return ("port", name)
        owner = self.name(match.group(1))
        suffix = match.group(2)
        if suffix.isdigit() and owner in self.net_names:
            return ("node", owner, int(suffix))
        return ("pin", owner, suffix)


class Writer:
    def __init__(self):
        self.indices = {}
        self.lines = []

    def index(self, name):
        if name not in self.indices:
            self.indices[name] = "*%d" % (len(self.indices) + 1)
        return self.indices[name]

    def net(self, name, total, ports, pins, grounds, couplings, resistors):
        lines = self.lines
        lines.append("*D_NET %s %.6g" % (self.index(name), total))
        lines.append("*CONN")
        lines.extend("*P %s %s" % (port, " ".join(rest)) for port, rest in ports)
        lines.extend("*I %s %s" % (pin, " ".join(rest)) for pin, rest in pins)
        lines.append("*CAP")
        number = 0
        for node, value in grounds.items():
            number += 1
            lines.append("%d %s %.6g" % (number, node, value))
        for first, second, value in couplings:
            number += 1
            lines.append("%d %s %s %.6g" % (number, first, second, value))
        lines.append("*RES")
        for number, (first, second, value) in enumerate(resistors, 1):
            lines.append("%d %s %s %.6g" % (number, first, second, value))
        lines.append("*END")
        lines.append("")


def highest_indices(spef):
    highest = {}
    for net in spef.nets.values():
        nodes = [node for node, _ in net.grounds]
        nodes += [node for first, second, _ in net.couplings + net.resistors for node in (first, second)]
        for node in nodes:
            if node[0] == "node":
                highest[node[1]] = max(highest.get(node[1], 0), node[2])
    return highest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trial", help="the trial's SPEF, with the engines as blocks")
    parser.add_argument("engine", help="the engine's own SPEF from the hand-off")
    parser.add_argument("--cell", default="match_engine", help="the engines' cell in the trial")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    trial = Spef(arguments.trial)
    engine = Spef(arguments.engine)
    for key in SHARED_KEYS:
        if trial.header.get(key) != engine.header.get(key):
            raise JoinError("%s differs: %s in %s, %s in %s" % (key, trial.header.get(key), trial.path,
                                                                engine.header.get(key), engine.path))
    divider = trial.header["*DIVIDER"]

    # ENGINE PORT NETS
    port_nets = {}
    for net in engine.nets.values():
        for port, _ in net.ports:
            if port in port_nets:
                raise JoinError("%s: port %s on nets %s and %s" % (engine.path, port, port_nets[port], net.name))
            port_nets[port] = net.name
    missing = engine.port_names - set(port_nets)
    if missing:
        raise JoinError("%s: ports without a net: %s" % (engine.path, " ".join(sorted(missing))))

    # ENGINES IN THE TRIAL
    engines = sorted({pin[1] for net in trial.nets.values() for pin, rest in net.pins
                      if pin[0] == "pin" and rest[-2:] == ["*D", arguments.cell]})
    if not engines:
        raise JoinError("%s: no instance of %s" % (trial.path, arguments.cell))

    # JUNCTIONS
    # Each engine pin that a trial net meets becomes one internal node of that trial net, and the
    # engine's port net is numbered after the trial's own nodes.
    trial_highest = highest_indices(trial)
    engine_highest = highest_indices(engine)
    junctions = {}
    owners = {}
    for net in trial.nets.values():
        next_index = trial_highest.get(net.name, 0)
        met = [pin for pin, _ in net.pins if pin[0] == "pin" and pin[1] in engines]
        for _, instance, port in met:
            if port not in port_nets:
                raise JoinError("trial net %s meets %s%s%s, which %s lacks" % (
                    net.name, instance, trial.header["*DELIMITER"], port, engine.path))
            if (instance, port) in junctions:
                raise JoinError("trial nets %s and %s both meet %s:%s" % (
                    junctions[(instance, port)][0], net.name, instance, port))
            owners[(instance, port_nets[port])] = (net.name, next_index)
            next_index += engine_highest.get(port_nets[port], 0)
        for _, instance, port in met:
            next_index += 1
            junctions[(instance, port)] = (net.name, next_index)
    for instance in engines:
        unmet = sorted(port for port in engine.port_names if (instance, port) not in junctions)
        if unmet:
            shown = " ".join(unmet[:8]) + (" and %d more" % (len(unmet) - 8) if len(unmet) > 8 else "")
            raise JoinError("port nets of %s without a trial net: %s" % (instance, shown))

    writer = Writer()

    def trial_node(node):
        if node[0] == "port":
            return node[1]
        if node[0] == "node":
            return "%s:%d" % (writer.index(node[1]), node[2])
        if node[1] in engines:
            net_name, index = junctions[(node[1], node[2])]
            return "%s:%d" % (writer.index(net_name), index)
        return "%s:%s" % (writer.index(node[1]), node[2])

    def engine_node(instance, node):
        if node[0] == "port":
            net_name, index = junctions[(instance, node[1])]
            return "%s:%d" % (writer.index(net_name), index)
        if node[0] == "node":
            if (instance, node[1]) in owners:
                net_name, offset = owners[(instance, node[1])]
                return "%s:%d" % (writer.index(net_name), node[2] + offset)
            return "%s:%d" % (writer.index(instance + divider + node[1]), node[2])
        return "%s:%s" % (writer.index(instance + divider + node[1]), node[2])

    def add_ground(grounds, node, value):
        grounds[node] = grounds.get(node, 0.0) + value

    # NETS INSIDE THE ENGINES
    crossing = set(port_nets.values())
    for instance in engines:
        for net in engine.nets.values():
            if net.name in crossing:
                continue
            grounds = {}
            for node, value in net.grounds:
                add_ground(grounds, engine_node(instance, node), value)
            writer.net(instance + divider + net.name, net.total, [],
                       [(engine_node(instance, pin), rest) for pin, rest in net.pins], grounds,
                       [(engine_node(instance, first), engine_node(instance, second), value)
                        for first, second, value in net.couplings],
                       [(engine_node(instance, first), engine_node(instance, second), value)
                        for first, second, value in net.resistors])

    # TRIAL NETS JOINED TO THE ENGINES' PORT NETS
    for net in trial.nets.values():
        total = net.total
        pins = [(trial_node(pin), rest) for pin, rest in net.pins if not (pin[0] == "pin" and pin[1] in engines)]
        grounds = {}
        for node, value in net.grounds:
            add_ground(grounds, trial_node(node), value)
        couplings = [(trial_node(first), trial_node(second), value) for first, second, value in net.couplings]
        resistors = [(trial_node(first), trial_node(second), value) for first, second, value in net.resistors]
        for pin, _ in net.pins:
            if pin[0] != "pin" or pin[1] not in engines:
                continue
            instance = pin[1]
            part = engine.nets[port_nets[pin[2]]]
            total += part.total
            pins += [(engine_node(instance, inner), rest) for inner, rest in part.pins]
            for node, value in part.grounds:
                add_ground(grounds, engine_node(instance, node), value)
            couplings += [(engine_node(instance, first), engine_node(instance, second), value)
                          for first, second, value in part.couplings]
            resistors += [(engine_node(instance, first), engine_node(instance, second), value)
                          for first, second, value in part.resistors]
        writer.net(net.name, total, net.ports, pins, grounds, couplings, resistors)

    # OUTPUT
    with open(arguments.output, "w") as output:
        output.write("// Written by flow/drop_in/join_spef.py from %s and %s under %s\n" % (
            arguments.trial, arguments.engine, ", ".join(engines)))
        output.write("*SPEF %s\n" % trial.header["*SPEF"])
        for key in HEADER_KEYS[1:]:
            if key == "*PROGRAM":
                output.write('*PROGRAM "join_spef.py"\n')
            elif key == "*VERSION":
                output.write('*VERSION "generated-by: flow/drop_in/join_spef.py"\n')
            elif key in trial.header:
                output.write("%s %s\n" % (key, trial.header[key]))
        output.write("\n*NAME_MAP\n")
        for name, index in writer.indices.items():
            output.write("%s %s\n" % (index, name))
        output.write("\n*PORTS\n")
        for port, direction in trial.ports:
            output.write("%s %s\n" % (trial.name(port), direction))
        output.write("\n")
        output.write("\n".join(writer.lines))
    print("join_spef: %d nets, %d engine pins joined, in %s" % (
        sum(1 for line in writer.lines if line.startswith("*D_NET")), len(junctions), arguments.output))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (JoinError, OSError, ValueError) as error:
        print("join_spef: FAIL %s" % error, file=sys.stderr)
        sys.exit(1)
