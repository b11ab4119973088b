#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests"))
from netlist import read_liberty, read_netlist  # noqa: E402

# Liberty's maximum fanout of the kit's cells, which every tapped net keeps
MAX_FANOUT = 8

READ_FLOPS = {0: "u_core.u_regs.spi_rdata[0]", 4: "u_core.u_regs.spi_rdata[4]", 5: "u_core.u_regs.spi_rdata[5]"}
TRUNCATING = "u_core.u_evbuf.truncating"
DROPPED = "u_core.u_evbuf.ev_dropped"
REGFILE = "u_core.u_regs."

# the register file's request, from which access, the clear and the two
# address decodes are recognized by their truth tables
LEAVES = [f"u_core.u_spi.req_addr[{bit}]" for bit in range(7)] + [
    "u_core.u_regs.u_sync_req.stage2", "u_core.u_regs.spi_ack_toggle", "u_core.u_spi.req_read",
    "u_core.u_spi.req_wdata[18]"]
ROWS = 1 << len(LEAVES)
FULL = (1 << ROWS) - 1
REG_ID = 0x00
REG_CTRL = 0x01
REG_STATUS = 0x02
CNT_CLR_BIT = 18


def table(function):
    bits = 0
    for row in range(ROWS):
        address = row & 0x7F
        request_sync, acknowledge, read, clear_bit = ((row >> (7 + index)) & 1 for index in range(4))
        if function(address, request_sync != acknowledge, read, clear_bit):
            bits |= 1 << row
    return bits


SIGNALS = {
    "access": table(lambda address, access, read, clear_bit: access),
    "clear": table(lambda address, access, read, clear_bit: access and not read and address == REG_CTRL and clear_bit),
    "select_id": table(lambda address, access, read, clear_bit: address == REG_ID),
    "select_status": table(lambda address, access, read, clear_bit: address == REG_STATUS),
}


def read_places(path):
    places = {}
    entry = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as layout:
        text = layout.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for line in section.splitlines():
        match = entry.match(line)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    return places


class Design:
    def __init__(self, netlist, cells, places):
        self.netlist = netlist
        self.cells = cells
        self.places = places
        self.tables = {}

    def cell(self, instance):
        return self.cells.get(self.netlist.cell_of(instance))

    def driver(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            raise SystemExit(f"spare plan: net {net} has no driver")
        return driver

    def place(self, instance):
        if instance not in self.places:
            raise SystemExit(f"spare plan: {instance} is not placed")
        return self.places[instance]

    def fanout(self, net):
        return len(self.netlist.loads.get(net, []))

    def flop(self, name):
        matches = [instance for instance in self.netlist.instances
                   if instance == name or instance.startswith(name + "$")]
        if len(matches) != 1:
            raise SystemExit(f"spare plan: {len(matches)} registers named {name}")
        return matches[0]

    # truth table of a net over the leaves, or None where its cone leaves them
    def truth(self, net, depth=0):
        if net in self.tables:
            return self.tables[net]
        result = None
        if net in LEAVES:
            index = LEAVES.index(net)
            result = sum(1 << row for row in range(ROWS) if (row >> index) & 1)
        elif depth < 16 and net in self.netlist.drivers:
            instance, pin = self.netlist.drivers[net]
            cell = self.cell(instance)
            if cell and not cell.sequential and not cell.clock_gate and pin in cell.functions:
                inputs = {}
                for name, nets in self.netlist.instances[instance][1].items():
                    if cell.directions.get(name) == "input":
                        inputs[name] = self.truth(nets[0], depth + 1)
                if all(value is not None for value in inputs.values()):
                    result = evaluate(cell.functions[pin], inputs)
        self.tables[net] = result
        return result

    def nets_with(self, bits):
        for net in list(self.netlist.drivers):
            if self.truth(net) == bits:
                yield net


def evaluate(function, inputs):
    text = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Z][A-Z0-9_]*)\b", lambda match: f"inputs['{match.group(1)}']", text)
    return eval(text, {"inputs": inputs}) & FULL


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def clusters_of(design):
    members = {}
    for instance in design.netlist.instances:
        match = re.match(r"spare_([gc]\d{4})_(\w+)_(\d+)$", instance)
        if match:
            members.setdefault(match.group(1), {})[f"{match.group(2)}_{match.group(3)}"] = instance
    centres = {}
    for name, cells in members.items():
        points = [design.place(instance) for instance in cells.values()]
        centres[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return members, centres


def cluster_root(design, cells):
    clock = design.netlist.pin(cells["slgcp_1_0"], "CLK")
    for root in ("core", "link", "spi"):
        if f"u_gate_{root}" in clock:
            return root
    raise SystemExit(f"spare plan: clock gate {cells['slgcp_1_0']} hangs on no group gate ({clock})")


def nearest_cluster(design, members, centres, points, taken):
    # the free core-root cluster with the least wire to the points it joins
    ranking = []
    for name, centre in centres.items():
        if name in taken or cluster_root(design, members[name]) != "core":
            continue
        ranking.append((sum(distance(centre, point) for point in points), name))
    ranking.sort()
    return ranking


def choose_net(design, signal, at, loads):
    # the copy of a signal whose driver is nearest, with room for the new loads
    candidates = []
    for net in design.nets_with(SIGNALS[signal]):
        instance, _ = design.driver(net)
        if design.fanout(net) + loads > MAX_FANOUT or instance not in design.places:
            continue
        candidates.append((distance(design.place(instance), at), net))
    if not candidates:
        raise SystemExit(f"spare plan: no copy of {signal} can take {loads} more loads")
    return min(candidates)[1]


def reset_net(design, at, loads):
    candidates = []
    for instance, (_, pins) in design.netlist.instances.items():
        if not instance.startswith(REGFILE) or "RESET_B" not in pins:
            continue
        net = pins["RESET_B"][0]
        driver, _ = design.driver(net)
        if design.fanout(net) + loads <= MAX_FANOUT and driver in design.places:
            candidates.append((distance(design.place(driver), at), net))
    if not candidates:
        raise SystemExit("spare plan: no reset net of the register file can take the spare flops")
    return min(candidates)[1]


def read_bit(design, bit):
    # the read-data register, the inverter that drives its data input and the
    # gate ahead of it, which gives the complement of the present next state
    flop = design.flop(READ_FLOPS[bit])
    data = design.netlist.pin(flop, "D")
    inverter, _ = design.driver(data)
    if design.cell(inverter).functions.get("Y", "").replace(" ", "") not in ("(!A)", "!A", "!(A)"):
        raise SystemExit(f"spare plan: {flop} is not driven through an inverter ({inverter})")
    return flop, data, inverter, design.netlist.pin(inverter, "A")


def plan(design):
    members, centres = clusters_of(design)
    flops = {bit: read_bit(design, bit) for bit in READ_FLOPS}
    truncating = design.netlist.pin(design.flop(TRUNCATING), "Q")
    dropped = design.netlist.pin(design.flop(DROPPED), "Q")
    status_drivers = [design.place(design.driver(design.netlist.pin(flops[bit][0], "D"))[0]) for bit in (4, 5)]

    # the flag cluster joins the flags' causes, the clear and the ID bit
    first_points = [design.place(design.flop(TRUNCATING)), design.place(design.flop(DROPPED)),
                    design.place(flops[0][0])]
    clear_points = [design.place(design.driver(net)[0]) for net in design.nets_with(SIGNALS["clear"])
                    if design.driver(net)[0] in design.places]
    first_points.append(min(clear_points, key=lambda point: sum(distance(point, other) for other in first_points)))
    flag_ranking = nearest_cluster(design, members, centres, first_points, set())
    flag = flag_ranking[0][1]
    # the status cluster joins the flags to the read-data registers of bits 4 and 5
    status_points = [design.place(flops[4][0]), design.place(flops[5][0])] + status_drivers + [centres[flag]]
    status_ranking = nearest_cluster(design, members, centres, status_points, {flag})
    status = status_ranking[0][1]
    f = members[flag]
    s = members[status]

    at_flag = centres[flag]
    at_status = centres[status]
    nets = {
        "access at the flag cluster": choose_net(design, "access", at_flag, 2),
        "access at the status cluster": choose_net(design, "access", at_status, 1),
        "select_status at the flag cluster": choose_net(design, "select_status", at_flag, 1),
        "clear": choose_net(design, "clear", at_flag, 2),
        "select_id": choose_net(design, "select_id", at_flag, 1),
        "register file reset": reset_net(design, at_flag, 2),
        "truncating": truncating,
        "dropped": dropped,
    }
    status_select = choose_net(design, "select_status", at_status, 1)
    if status_select == nets["select_status at the flag cluster"]:
        status_select = choose_net(design, "select_status", at_status, 2)
    nets["select_status at the status cluster"] = status_select
    trunc_seen = design.netlist.pin(f["sdfrbp_1_0"], "Q")
    drop_seen = design.netlist.pin(f["sdfrbpq_1_0"], "Q")

    edits = [
        # TRUNC_SEEN: next = !clear & (trunc_seen | truncating)
        (f["inv_1_0"], "A", truncating, "TRUNC_SEEN cause, inverted"),
        (f["inv_1_0"], "Y", "eco_truncating_n", ""),
        (f["sdfrbp_1_0"], "Q_N", "eco_trunc_seen_n", ""),
        (f["a21oi_1_0"], "A1", "eco_trunc_seen_n", ""),
        (f["a21oi_1_0"], "A2", "eco_truncating_n", ""),
        (f["a21oi_1_0"], "B1", nets["clear"], ""),
        (f["a21oi_1_0"], "Y", "eco_trunc_seen_next", ""),
        (f["sdfrbp_1_0"], "D", "eco_trunc_seen_next", "TRUNC_SEEN register"),
        (f["sdfrbp_1_0"], "RESET_B", nets["register file reset"], ""),
        # DROP_SEEN: next = !clear & (drop_seen | dropped)
        (f["nor2_1_1"], "A", drop_seen, ""),
        (f["nor2_1_1"], "B", dropped, "DROP_SEEN cause"),
        (f["nor2_1_1"], "Y", "eco_drop_seen_hold_n", ""),
        (f["nor2_1_0"], "A", nets["clear"], ""),
        (f["nor2_1_0"], "B", "eco_drop_seen_hold_n", ""),
        (f["nor2_1_0"], "Y", "eco_drop_seen_next", ""),
        (f["sdfrbpq_1_0"], "D", "eco_drop_seen_next", "DROP_SEEN register"),
        (f["sdfrbpq_1_0"], "RESET_B", nets["register file reset"], ""),
        # the flags are plain registers, so their gate is always open
        (f["slgcp_1_0"], "GATE", design.netlist.pin(f["tiehi_0"], "L_HI"), "gate enable tied high"),
        # ID bit 0: next = old | access & select_id
        (f["nand2_1_0"], "A", nets["access at the flag cluster"], ""),
        (f["nand2_1_0"], "B", nets["select_id"], ""),
        (f["nand2_1_0"], "Y", "eco_id_read_n", ""),
        (f["nand2_1_1"], "A", flops[0][3], ""),
        (f["nand2_1_1"], "B", "eco_id_read_n", ""),
        (f["nand2_1_1"], "Y", "eco_rdata0_next", ""),
        (flops[0][0], "D", "eco_rdata0_next", "ID bit 0 read"),
        # STATUS bit 5: next = old | access & select_status & drop_seen
        (f["nand3_1_0"], "A", nets["access at the flag cluster"], ""),
        (f["nand3_1_0"], "B", nets["select_status at the flag cluster"], ""),
        (f["nand3_1_0"], "C", drop_seen, ""),
        (f["nand3_1_0"], "Y", "eco_drop_read_n", ""),
        (s["nand2_1_1"], "A", flops[5][3], ""),
        (s["nand2_1_1"], "B", "eco_drop_read_n", ""),
        (s["nand2_1_1"], "Y", "eco_rdata5_next", ""),
        (flops[5][0], "D", "eco_rdata5_next", "STATUS bit 5 read"),
        # STATUS bit 4: next = old | access & select_status & trunc_seen
        (s["nand3_1_0"], "A", nets["access at the status cluster"], ""),
        (s["nand3_1_0"], "B", nets["select_status at the status cluster"], ""),
        (s["nand3_1_0"], "C", trunc_seen, ""),
        (s["nand3_1_0"], "Y", "eco_trunc_read_n", ""),
        (s["nand2_1_0"], "A", flops[4][3], ""),
        (s["nand2_1_0"], "B", "eco_trunc_read_n", ""),
        (s["nand2_1_0"], "Y", "eco_rdata4_next", ""),
        (flops[4][0], "D", "eco_rdata4_next", "STATUS bit 4 read"),
    ]
    used = {
        f["sdfrbp_1_0"]: "TRUNC_SEEN register", f["inv_1_0"]: "TRUNCATING inverted",
        f["a21oi_1_0"]: "TRUNC_SEEN next state", f["sdfrbpq_1_0"]: "DROP_SEEN register",
        f["nor2_1_1"]: "DROP_SEEN hold", f["nor2_1_0"]: "DROP_SEEN next state",
        f["slgcp_1_0"]: "clock gate of the flags, always enabled", f["tiehi_0"]: "ties the flags' gate enable high",
        f["nand2_1_0"]: "ID read select", f["nand2_1_1"]: "ID bit 0 read", f["nand3_1_0"]: "DROP_SEEN read select",
        s["nand3_1_0"]: "TRUNC_SEEN read select", s["nand2_1_0"]: "STATUS bit 4 read", s["nand2_1_1"]: "STATUS bit 5 read",
    }
    return {"flag": flag, "status": status, "flag_ranking": flag_ranking[:4], "status_ranking": status_ranking[:4],
            "nets": nets, "edits": edits, "used": used, "centres": centres, "flops": flops}


def check_fanout(design, result):
    added = {}
    for instance, pin, net, _ in result["edits"]:
        cell = design.cell(instance)
        if cell.directions.get(pin) == "input" and not net.startswith("eco_"):
            added[net] = added.get(net, 0) + 1
    for net, count in added.items():
        removed = sum(1 for instance, pin in design.netlist.loads.get(net, [])
                      if any(edit[0] == instance and edit[1] == pin for edit in result["edits"]))
        if design.fanout(net) - removed + count > MAX_FANOUT:
            raise SystemExit(f"spare plan: {net} would drive {design.fanout(net) - removed + count} loads")
    return added


def main():
    parser = argparse.ArgumentParser(description="Plans the release 1.4 metal-only change on the spare cells.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="TSV of pin connections for the layout stage")
    parser.add_argument("--used", required=True, help="TSV of the spare cells used and their function")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    design = Design(read_netlist(arguments.netlist, cells), cells, read_places(arguments.layout))
    result = plan(design)
    added = check_fanout(design, result)

    with open(arguments.edits, "w") as out:
        out.write("instance\tpin\tnet\tpurpose\n")
        for instance, pin, net, purpose in result["edits"]:
            out.write(f"{instance}\t{pin}\t{net}\t{purpose}\n")
    with open(arguments.used, "w") as out:
        out.write("instance\tfunction\n")
        for instance, function in sorted(result["used"].items()):
            out.write(f"{instance}\t{function}\n")

    print(f"flag cluster {result['flag']}, status cluster {result['status']}")
    for label, ranking in (("flag", result["flag_ranking"]), ("status", result["status_ranking"])):
        print(f"{label} cluster ranking: " + ", ".join(f"{name} {length:.0f} um" for length, name in ranking))
    for bit, (flop, data, inverter, hold) in result["flops"].items():
        print(f"bit {bit}: {flop} D {data} from {inverter}, complement {hold}")
    for label, net in result["nets"].items():
        driver, _ = design.driver(net)
        x, y = design.place(driver)
        print(f"{label}: {net} from {driver} at ({x:.1f}, {y:.1f}) um, "
              f"{design.fanout(net)} loads + {added.get(net, 0)}")
    print(f"spare plan: {len(result['edits'])} pin connections, {len(result['used'])} spare cells")


if __name__ == "__main__":
    main()
