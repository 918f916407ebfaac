#!/usr/bin/env python3

import argparse
import json
import os
import random
import re
import sys

MARGIN = 64


# netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = {}


def split_connections(text):
    """Pin connections of one instance, each as a list of bit nets from MSB to LSB."""
    pins = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        open_paren = text.index("(", start)
        pin = text[start + 1:open_paren].strip()
        depth = 0
        index = open_paren
        while True:
            char = text[index]
            if char == "\\":
                index = re.compile(r"\s").search(text, index).end()
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        body = text[open_paren + 1:index].strip()
        position = index + 1
        if body.startswith("{"):
            pins[pin] = [net_name(part) for part in split_concat(body[1:-1])]
        elif body:
            pins[pin] = [net_name(body)]


def split_concat(text):
    parts = []
    current = ""
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = re.compile(r"\s").search(text, index).end()
            current += text[index:end]
            index = end
            continue
        if char == ",":
            parts.append(current.strip())
            current = ""
        else:
            current += char
        index += 1
    if current.strip():
        parts.append(current.strip())
    return parts


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(net_name(match.group(1)))
        body = match.group(3)
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                for name in declaration.group(5).split(","):
                    width = None
                    if declaration.group(2):
                        width = (int(declaration.group(3)), int(declaration.group(4)))
                    module.ports[net_name(name)] = (declaration.group(1), width)
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                module.assigns[net_name(left)] = net_name(right)
            else:
                instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not instance:
                    sys.exit(f"scan_shift: cannot read statement in {module.name}: {statement[:120]}")
                module.instances.append((instance.group(1), net_name(instance.group(2)),
                                         split_connections(instance.group(3))))
        modules[module.name] = module
    return modules


def split_statements(body):
    statements = []
    index = 0
    start = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            index = re.compile(r"\s").search(body, index).end()
            continue
        if char == ";":
            statements.append(body[start:index].strip())
            start = index + 1
        index += 1
    return statements


def read_cells(path):
    """Output pins of every cell model, and which one-input cells buffer or invert."""
    outputs = {}
    kinds = {}
    text = open(path).read()
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(3)
        ins = re.findall(r"^\s*input\s+(\w+);", body, re.M)
        outs = re.findall(r"^\s*output\s+(\w+);", body, re.M)
        outputs[name] = set(outs)
        if ins == ["A"] and outs == ["Y"]:
            kinds[name] = "invert" if "~" in body else "buffer"
        elif {"SE", "SI", "CLK"} <= set(ins) and outs in (["QN"], ["Q"]):
            kinds[name] = "scan_flop_qn" if outs == ["QN"] else "scan_flop_q"
    return outputs, kinds


# chain trace

class Design:
    def __init__(self, netlists, cells):
        self.modules = {}
        for path in netlists:
            self.modules.update(read_netlist(path))
        self.cell_outputs, self.cell_kinds = read_cells(cells)
        self.traces = {}

    def drivers(self, module):
        table = {}
        for cell, name, pins in module.instances:
            if cell in self.modules:
                outs = {port for port, (direction, _) in self.modules[cell].ports.items() if direction == "output"}
            else:
                outs = self.cell_outputs.get(cell, set())
            for pin, nets in pins.items():
                if pin in outs:
                    width = self.port_width(cell, pin)
                    for position, net in enumerate(nets):
                        table[net] = (cell, name, pin, width - 1 - position, pins)
        return table

    def port_width(self, cell, pin):
        if cell in self.modules:
            width = self.modules[cell].ports[pin][1]
            return abs(width[0] - width[1]) + 1 if width else 1
        return 1

    def scan_flops(self, module_name):
        module = self.modules[module_name]
        count = 0
        for cell, _, _ in module.instances:
            if cell in self.modules:
                count += self.scan_flops(cell)
            elif self.cell_kinds.get(cell, "").startswith("scan_flop"):
                count += 1
        return count

    def chains(self, module_name):
        if module_name in self.traces:
            return self.traces[module_name]
        module = self.modules[module_name]
        drivers = self.drivers(module)
        width = module.ports["scan_out"][1]
        count = abs(width[0] - width[1]) + 1
        result = []
        for chain in range(count):
            result.append(self.trace(module, drivers, chain))
        self.traces[module_name] = result
        return result

    def trace(self, module, drivers, chain):
        net = f"scan_out[{chain}]"
        flops = []
        inverted = 0
        seen = set()
        while True:
            if net in seen:
                return {"chain": chain, "flops": len(flops), "inverted": inverted, "source": None,
                        "broken": f"loop at net {net}", "names": flops}
            seen.add(net)
            bit = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if bit:
                return {"chain": chain, "flops": len(flops), "inverted": inverted, "source": int(bit.group(1)),
                        "broken": None, "names": flops}
            if net in module.assigns:
                net = module.assigns[net]
                continue
            if net not in drivers:
                return {"chain": chain, "flops": len(flops), "inverted": inverted, "source": None,
                        "broken": f"net {net} has no driver", "names": flops}
            cell, name, pin, pin_bit, pins = drivers[net]
            kind = self.cell_kinds.get(cell)
            if cell in self.modules and pin == "scan_out":
                inner = self.chains(cell)[pin_bit]
                flops += [f"{name}/{flop}" for flop in inner["names"]]
                inverted ^= inner["inverted"]
                if inner["broken"]:
                    return {"chain": chain, "flops": len(flops), "inverted": inverted, "source": None,
                            "broken": f"{name}: {inner['broken']}", "names": flops}
                source = inner["source"]
                nets = pins["scan_in"]
                net = nets[len(nets) - 1 - source]
            elif kind in ("buffer", "invert"):
                inverted ^= kind == "invert"
                net = pins["A"][0]
            elif kind in ("scan_flop_qn", "scan_flop_q") and pin in ("QN", "Q"):
                flops.append(name)
                inverted ^= kind == "scan_flop_qn"
                net = pins["SI"][0] if "SI" in pins else "<unconnected SI>"
            else:
                return {"chain": chain, "flops": len(flops), "inverted": inverted, "source": None,
                        "broken": f"driven by {name} ({cell}.{pin})", "names": flops}


# testbench

def stimulus(chains, cycles, seed):
    generator = random.Random(seed)
    rows = []
    for _ in range(cycles):
        rows.append([generator.getrandbits(1) for _ in range(chains)])
    return rows


def generate(args):
    design = Design([args.netlist] + args.block, args.cells)
    top = json.load(open(args.design))
    module = design.modules[top["top"]]
    traced = design.chains(top["top"])
    count = len(traced)
    longest = max(chain["flops"] for chain in traced)
    cycles = longest + args.margin
    os.makedirs(args.out_dir, exist_ok=True)

    rows = stimulus(count, cycles, args.seed)
    with open(os.path.join(args.out_dir, "scan_in.mem"), "w") as out:
        for row in rows:
            out.write("".join(str(bit) for bit in reversed(row)) + "\n")

    info = {"level": top["top"], "cycles": cycles, "seed": args.seed,
            "scan_flops": design.scan_flops(top["top"]),
            "traced": [{key: value for key, value in chain.items() if key != "names"} |
                       {"first": chain["names"][-1] if chain["names"] else None,
                        "last": chain["names"][0] if chain["names"] else None}
                       for chain in traced]}
    json.dump(info, open(os.path.join(args.out_dir, "chains.json"), "w"), indent=1)

    clocks = [clock["port"] for clock in top["clocks"] if clock["port"] != "scan_clk"]
    resets = [top["reset"]["port"]] + [reset["port"] for reset in top.get("more_resets", [])]
    has_mux = "scan_mode" in module.ports
    lines = []
    connections = []
    for port, (direction, width) in sorted(module.ports.items()):
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction != "input":
            continue
        elif port in ("scan_en", "scan_mode"):
            connections.append(f"    .{port}(1'b1)")
        elif port == "scan_clk" or (port in clocks and not has_mux):
            connections.append(f"    .{port}(scan_clk)")
        elif port in clocks:
            connections.append(f"    .{port}({port})")
        elif port in resets:
            connections.append(f"    .{port}(1'b1)")
        else:
            connections.append(f"    .{port}('0)")

    lines.append("// generated by scripts/scan_shift.py from " + args.netlist + "; do not edit")
    lines.append("`timescale 1ns / 1ps")
    lines.append("")
    lines.append("module scan_shift_tb;")
    lines.append("")
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("")
    lines.append("  logic scan_clk = 1'b0;")
    lines.append("  logic [CHAINS-1:0] scan_in = '0;")
    lines.append("  wire [CHAINS-1:0] scan_out;")
    lines.append("  logic [CHAINS-1:0] pattern [CYCLES];")
    if has_mux:
        lines.append("")
        lines.append("  // functional clocks keep running, and the scan muxes must keep them out")
        for clock in top["clocks"]:
            if clock["port"] == "scan_clk":
                continue
            lines.append(f"  logic {clock['port']} = 1'b0;")
            lines.append(f"  always #{clock['period_ns'] / 2:.4f} {clock['port']} = ~{clock['port']};")
    lines.append("")
    lines.append("  always #5.0 scan_clk = ~scan_clk;")
    lines.append("")
    lines.append(f"  {top['top']} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // one bit a chain before each rising edge, scan_out sampled just before it")
    lines.append("  initial begin")
    lines.append("    int trace;")
    lines.append(f"    $readmemb(\"{os.path.join(args.out_dir, 'scan_in.mem')}\", pattern);")
    lines.append(f"    trace = $fopen(\"{os.path.join(args.out_dir, 'scan_out.txt')}\", \"w\");")
    lines.append("    #2.5;")
    lines.append("    for (int t = 0; t < CYCLES; t++) begin")
    lines.append("      $fwrite(trace, \"%b\\n\", scan_out);")
    lines.append("      scan_in = pattern[t];")
    lines.append("      #10.0;")
    lines.append("    end")
    lines.append("    $fclose(trace);")
    lines.append("    $display(\"scan shift done, %0d cycles\", CYCLES);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(os.path.join(args.out_dir, "scan_shift_tb.sv"), "w").write("\n".join(lines) + "\n")
    print(f"scan_shift: {count} chains traced in {args.netlist}, longest {longest} flops, "
          f"{info['scan_flops']} scan flops, {cycles} shift cycles")


# check

def read_report(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"\s*(\d+)\s+(\S+)\s+(\d+)\s", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(3))
    return lengths


def find_lag(sent, seen, limit):
    """Every lag and inversion under which the chain's output repeats its own input."""
    found = []
    cycles = len(seen)
    for lag in range(1, limit + 1):
        for inverted in (0, 1):
            if all(seen[t] == str(sent[t - lag] ^ inverted) for t in range(lag, cycles)):
                found.append((lag, inverted))
    return found


def check(args):
    info = json.load(open(os.path.join(args.dir, "chains.json")))
    count = len(info["traced"])
    sent = [[int(bit) for bit in reversed(line.strip())] for line in open(os.path.join(args.dir, "scan_in.mem"))]
    trace_path = os.path.join(args.dir, "scan_out.txt")
    if not os.path.exists(trace_path):
        sys.exit("scan_shift: no scan_out trace, the simulation did not run")
    seen = [line.strip()[::-1].lower() for line in open(trace_path)]
    cycles = info["cycles"]
    if len(seen) != cycles or any(len(row) != count for row in seen):
        print(f"SCAN-SHIFT FAIL {info['level']}: trace has {len(seen)} rows for {cycles} cycles")
        return 1

    # a two-state simulator starts every flop known, so the first known bit says nothing there
    four_state = any(bit not in "01" for row in seen for bit in row)

    report = read_report(args.chain_report) if args.chain_report else {}
    if args.block_report:
        # chains 6k to 6k+5 run through partition k, so each takes its length from the partition's report
        block = read_report(args.block_report)
        for chain in range(count):
            if chain < 4 * len(block) and chain not in report:
                report[chain] = block[chain % len(block)]
    failed = []
    total = 0
    print(f"{'chain':>5} {'length':>7} {'inverted':>8} {'first known':>11} {'traced':>7} {'report':>7}  result")
    for chain in range(count):
        sent_bits = [row[chain] for row in sent]
        seen_bits = [row[chain] for row in seen]
        known = next((t for t, bit in enumerate(seen_bits) if bit in "01"), None) if four_state else None
        matches = find_lag(sent_bits, seen_bits, cycles - MARGIN // 2)
        traced = info["traced"][chain]
        expected = report.get(chain)
        problems = []
        if len(matches) != 1:
            problems.append("no chain identified" if not matches else f"{len(matches)} lags match")
            length, inverted = None, None
            lag = traced["flops"]
            if not matches and 0 < lag < cycles:
                wrong = min(sum(seen_bits[t] != str(sent_bits[t - lag] ^ parity) for t in range(lag, cycles))
                            for parity in (0, 1))
                problems.append(f"{wrong} of {cycles - lag} bits differ at the traced length")
        else:
            length, inverted = matches[0]
            total += length
            if traced["flops"] != length:
                problems.append(f"traced {traced['flops']}")
            if expected is not None and expected != length:
                problems.append(f"report has {expected}")
        if traced["broken"]:
            problems.append(traced["broken"])
        elif traced["source"] != chain:
            problems.append(f"fed from scan_in[{traced['source']}]")
        result = "PASS" if not problems else "FAIL (" + "; ".join(problems) + ")"
        if problems:
            failed.append(chain)
        print(f"{chain:>5} {length if length is not None else '-':>7} "
              f"{('yes' if inverted else 'no') if inverted is not None else '-':>8} "
              f"{known if known is not None else '-':>11} {traced['flops']:>7} "
              f"{expected if expected is not None else '-':>7}  {result}")

    print(f"flops in chains {total}, scan flops in the netlist {info['scan_flops']}")
    complete = total == info["scan_flops"]
    if not complete:
        print("the chains do not hold every scan flop")
    if not report:
        print("note: no chain report given, lengths are held to the netlist's own trace only")
    if failed or not complete:
        print(f"SCAN-SHIFT FAIL {info['level']}: chains {' '.join(str(chain) for chain in failed) or 'none'} failed"
              + ("" if complete else ", scan flops left out"))
        verdict = 1
    else:
        print(f"SCAN-SHIFT PASS {info['level']}: {count} chains, {total} flops, {cycles} shift cycles")
        verdict = 0

    if args.expect_fail:
        expected = json.load(open(args.expect_fail))["failing"]
        if verdict == 1 and failed == expected:
            print(f"damaged netlist: the check failed on chains {' '.join(str(chain) for chain in expected)}, as it must")
            return 0
        print(f"damaged netlist: expected failures on chains {expected}, got {failed}")
        return 1
    return verdict


# damage

def damage(args):
    design = Design([args.netlist] + args.block, args.cells)
    top = json.load(open(args.design))["top"]
    traced = design.chains(top)
    own = [chain for chain in traced if chain["names"] and "/" not in chain["names"][len(chain["names"]) // 2]]
    if len(own) < 3:
        sys.exit("scan_shift: fewer than three chains with flops of this module to damage")
    first, second, third = own[-3], own[-2], own[-1]
    swap_a = first["names"][len(first["names"]) // 2]
    swap_b = second["names"][len(second["names"]) // 2]
    cut = third["names"][len(third["names"]) // 2]
    text = open(args.netlist).read()

    def si_span(name):
        escaped = ("\\" + name + " ") if re.search(r"[^\w]", name) else name
        start = text.find(" " + escaped + " (")
        if start < 0:
            start = text.find(" " + escaped + "(")
        if start < 0:
            sys.exit(f"scan_shift: instance {name} not found in the netlist text")
        end = text.index(";", start)
        match = re.search(r"\.SI\((\\\S+\s|[^()\s]+)\s*\)", text[start:end])
        return start + match.start(1), start + match.end(1), match.group(1)

    spans = sorted([si_span(swap_a) + ("swap_a",), si_span(swap_b) + ("swap_b",), si_span(cut) + ("cut",)],
                   reverse=True)
    nets = {role: net for _, _, net, role in spans}
    replace = {"swap_a": nets["swap_b"], "swap_b": nets["swap_a"], "cut": "scan_cut_net "}
    for start, end, _, role in spans:
        text = text[:start] + replace[role] + text[end:]
    open(args.out, "w").write(text)
    print(f"scan_shift: SI of {swap_a} (chain {first['chain']}) and {swap_b} (chain {second['chain']}) swapped, "
          f"SI of {cut} (chain {third['chain']}) left floating -> {args.out}")
    json.dump({"failing": sorted([first["chain"], second["chain"], third["chain"]])},
              open(args.out + ".json", "w"))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("generate", "damage"):
        command = commands.add_parser(name)
        command.add_argument("--netlist", required=True)
        command.add_argument("--block", action="append", default=[])
        command.add_argument("--cells", required=True)
        command.add_argument("--design", required=True)
        if name == "generate":
            command.add_argument("--out-dir", required=True)
            command.add_argument("--margin", type=int, default=MARGIN)
            command.add_argument("--seed", type=int, default=1)
        else:
            command.add_argument("--out", required=True)
    command = commands.add_parser("check")
    command.add_argument("--dir", required=True)
    command.add_argument("--chain-report")
    command.add_argument("--block-report")
    command.add_argument("--expect-fail", help="damage record: the check must fail on exactly these chains")
    args = parser.parse_args()
    if args.command == "generate":
        generate(args)
    elif args.command == "damage":
        damage(args)
    else:
        sys.exit(check(args))


if __name__ == "__main__":
    main()
