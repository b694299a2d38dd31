#!/usr/bin/env python3
"""Scan shift simulation of the merger gate netlist in Icarus, through every chain."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
CHAINS = 16

# Flop outputs get this delay (ns) in the run-time models. With a zero-delay clock tree,
# a flop behind more buffers could otherwise see its neighbour's new value.
FLOP_DELAY = "0.05"


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


# models

def write_models(work):
    """Kit models for every Vt flavor, with delayed flop outputs; returns output pins by cell."""
    kit = sorted((PLATFORM / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not kit:
        fail(f"no cell models under {PLATFORM / 'verilog' / 'stdcell'}")
    text = "\n".join(path.read_text() for path in kit)
    text = re.sub(r"(?m)^(\s*buf) (\((QN?), int_fwire_IQN?\);)", rf"\1 #{FLOP_DELAY} \2", text)

    # The kit builds each flop from UDPs, which made Icarus far too slow on 21,000 scan flops.
    # Flops without set or clear get a model from the next-state function in Liberty instead.
    for name, (state, next_state, functions) in liberty_flops().items():
        kit_model = re.search(rf"module {name}\s*\((.*?)\);(.*?)endmodule", text, re.S)
        if not kit_model:
            continue
        declarations = re.findall(r"(?m)^\s*((?:input|output)\b[^;]*;)", kit_model.group(2))
        lines = [f"module {name} ({kit_model.group(1)});"] + [f"  {line}" for line in declarations]
        lines += [f"  reg {state};", f"  always @(posedge CLK) {state} <= {next_state};"]
        lines += [f"  assign #{FLOP_DELAY} {pin} = {function};" for pin, function in functions.items()]
        text = text.replace(kit_model.group(0), "\n".join(lines + ["endmodule"]))

    # The kit ships RVT models only; the cells of the other flavors have the same function.
    # The primitives are guarded by ifdef, so repeating them is harmless.
    models = work / "cells.v"
    models.write_text("".join(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}")
                              for flavor in ("R", "L", "SL")))
    outputs = {}
    for flavor in ("R", "L", "SL"):
        for name, body in re.findall(r"module (\w+)_ASAP7_75t_R\s*\((.*?)endmodule", text, re.S):
            outputs[f"{name}_ASAP7_75t_{flavor}"] = output_pins(body)
    return models, outputs


def liberty_flops():
    """State variable, next state and output functions of each rising-edge flop without set or clear."""
    path = PLATFORM / "lib" / "NLDM" / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
    if not path.exists():
        fail(f"{path} not found")

    def verilog(expression):
        return expression.replace("!", "~").replace("*", "&").replace("+", "|")

    flops = {}
    for cell in path.read_text().split("\n  cell (")[1:]:
        name = cell.split(")", 1)[0]
        ff = re.search(r"\bff \((\w+),\s*\w+\) \{([^}]*)\}", cell)
        if not ff or re.search(r"\b(clear|preset)\b", ff.group(2)):
            continue
        if not re.search(r'clocked_on : "CLK"', ff.group(2)):
            continue
        next_state = re.search(r'next_state : "([^"]+)"', ff.group(2)).group(1)
        functions = dict(re.findall(r'pin \((\w+)\) \{[^{}]*?function : "([^"]+)"', cell))
        flops[name] = (ff.group(1), verilog(next_state),
                       {pin: verilog(function) for pin, function in functions.items()})
    return flops


def output_pins(body):
    pins = set()
    for names in re.findall(r"\boutput\b(?:\s+(?:reg|wire|logic))?(?:\s*\[[^\]]*\])?\s+([^;]*);", body):
        pins.update(name.strip() for name in names.split(",") if name.strip())
    return pins


def macro_models(work, cells, outputs):
    """Stand-ins for the SRAM macros, with the ports of the platform models and X outputs.

    Shift mode needs nothing from the macros, and an X that reached a chain would show.
    """
    stubs = []
    for cell in sorted(cells - set(outputs)):
        path = PLATFORM / "verilog" / f"{cell}.v"
        if not path.exists():
            fail(f"no simulation model for cell {cell}")
        text = re.sub(r"//[^\n]*", "", path.read_text())
        header = re.search(rf"module\s+{cell}\s*\((.*?)\);", text, re.S)
        declarations = re.findall(r"(?m)^\s*((?:parameter|input|output)\b[^;]*);", text)
        if not header or not declarations:
            fail(f"cannot read the ports of {path}")
        outputs[cell] = output_pins(text)
        lines = [f"module {cell} ({header.group(1).strip()});"]
        lines += ["  " + re.sub(r"\boutput\s+reg\b", "output", item) + ";" for item in declarations]
        lines += [f"  assign {pin} = 'x;" for pin in sorted(outputs[cell])]
        stubs.append("\n".join(lines + ["endmodule", ""]))
    path = work / "macros.v"
    path.write_text("\n".join(stubs))
    return path


# netlist

def read_netlist(path):
    """Top name, declarations, ports, instances and assign aliases of a flat netlist."""
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    # Escaped names may hold any character, so they become plain tokens first.
    escaped = []

    def hide(match):
        escaped.append(match.group(1))
        return f"__escaped{len(escaped) - 1}__ "

    def reveal(token):
        return re.sub(r"__escaped(\d+)__", lambda found: "\\" + escaped[int(found.group(1))], token)

    def net_name(token):
        return "".join(reveal(token).split())

    text = re.sub(r"\\(\S+)\s", hide, text)
    modules = re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, expected one flat module")
    top, port_list, body = modules[0]

    netlist = {"top": top, "header": reveal(port_list), "declarations": [], "ports": [],
               "instances": [], "aliases": {}}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declared = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement)
        if declared:
            direction, msb, lsb, names = declared.groups()
            for name in names.split(","):
                netlist["ports"].append((direction, msb, lsb, net_name(name)))
        if declared or re.match(r"(wire|supply0|supply1|tri)\b", statement):
            netlist["declarations"].append(reveal(statement))
            continue
        assigned = re.fullmatch(r"assign\s+([^=]+)=([^=]+)", statement)
        if assigned:
            netlist["aliases"][net_name(assigned.group(1))] = net_name(assigned.group(2))
            continue
        instance = re.fullmatch(r"(\w+)\s+(\S+)\s*\((.*)\)", statement)
        if not instance:
            fail(f"unparsed netlist statement: {statement[:120]}")
        cell, name, pins = instance.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
            if net.strip():
                connections[pin] = net_name(net)
        netlist["instances"].append((cell, net_name(name), connections))
    return netlist


def find_drivers(netlist, outputs):
    """Driving instance and pin of each net, and the nets with more than one driver."""
    drivers = {}
    shorted = {net for net in netlist["aliases"]}
    for index, (cell, _, connections) in enumerate(netlist["instances"]):
        for pin, net in connections.items():
            if pin in outputs.get(cell, ()):
                if net in drivers or net in netlist["aliases"]:
                    shorted.add(net)
                drivers[net] = (index, pin)
    return drivers, {net for net in shorted if net in drivers}


def trace_chains(netlist, drivers, shorted):
    """Walk from each scan_out bit back to its scan_in; returns (flops, inverted) per chain."""
    instances = netlist["instances"]
    aliases = netlist["aliases"]
    chains = []
    problems = []
    for k in range(CHAINS):
        net = f"scan_out[{k}]"
        flops = []
        inverted = 0
        seen = set()
        while True:
            if net in seen:
                problems.append(f"chain {k}: loop at net {net}")
                break
            seen.add(net)
            if net in shorted:
                problems.append(f"chain {k}: net {net} after {len(flops)} flops has more than one driver")
                break
            if net in aliases:
                net = aliases[net]
                continue
            start = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if start:
                if int(start.group(1)) != k:
                    problems.append(f"chain {k}: starts at {net}, expected scan_in[{k}]")
                elif not flops:
                    problems.append(f"chain {k}: holds no scan flop")
                break
            if net not in drivers:
                problems.append(f"chain {k}: net {net} after {len(flops)} flops has no driver")
                break
            index, pin = drivers[net]
            cell, name, connections = instances[index]
            if cell.startswith("SDFH") and pin == "QN":
                flops.append(name)
                inverted ^= 1
                net = connections.get("SI", "")
            elif re.match(r"(BUF|HB)", cell):
                net = connections.get("A", "")
            elif cell.startswith("INV"):
                inverted ^= 1
                net = connections.get("A", "")
            else:
                problems.append(f"chain {k}: passes through {cell} {name} after {len(flops)} flops")
                break
        chains.append((flops, inverted))

    stitched = {name for flops, _ in chains for name in flops}
    loose = [name for cell, name, _ in instances if cell.startswith("SDFH") and name not in stitched]
    if loose and not problems:
        problems.append(f"{len(loose)} scan flops on no chain, for example {' '.join(loose[:3])}")
    return chains, problems


def write_shift_cone(netlist, drivers, outputs, path):
    """Netlist of the cells that shifting depends on, with the scan flops' D inputs at X.

    This is the fan-in of scan_out and of every scan flop's SI, SE and CLK pins. A chain that
    depended on functional data would see the X, and the cut saves most of the run time.
    """
    instances = netlist["instances"]
    aliases = netlist["aliases"]
    wanted = [f"scan_out[{k}]" for k in range(CHAINS)]
    wanted += [connections[pin] for cell, _, connections in instances if cell.startswith("SDFH")
               for pin in ("SI", "SE", "CLK") if pin in connections]
    seen = set()
    kept = set()
    while wanted:
        net = wanted.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in aliases:
            wanted.append(aliases[net])
        if net not in drivers or drivers[net][0] in kept:
            continue
        index = drivers[net][0]
        kept.add(index)
        cell, _, connections = instances[index]
        wanted += [other for pin, other in connections.items()
                   if pin not in outputs[cell] and not (cell.startswith("SDFH") and pin == "D")]

    def verilog(name):
        return re.sub(r"(\\[^\s,{}]+)", r"\1 ", name)

    lines = [f"module {netlist['top']} ({verilog(netlist['header'])});"]
    lines += [f"  {verilog(statement)};" for statement in netlist["declarations"]]
    lines += [f"  assign {verilog(left)} = {verilog(right)};" for left, right in aliases.items()]
    for index in sorted(kept):
        cell, name, connections = instances[index]
        pins = {pin: verilog(net) for pin, net in connections.items()}
        if cell.startswith("SDFH"):
            pins["D"] = "1'bx"
        pins = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {cell} {verilog(name)} ({pins});")
    path.write_text("\n".join(lines + ["endmodule", ""]))
    return len(kept)


# testbench

def pattern_bits(k, longest):
    """Alternating bits, then a walking one and a walking zero, each chain with its own phase.

    The two halves fill the longest chain twice.
    """
    fill = longest + 8
    period = 3 + k
    bits = [(i >> (k % 2)) & 1 for i in range(fill)]
    bits += [int(i % period == 0) for i in range(fill // 2)]
    bits += [int(i % period != 0) for i in range(fill - fill // 2)]
    return bits


def write_testbench(work, netlist, chains):
    longest = max(len(flops) for flops, _ in chains)
    patterns = [pattern_bits(k, longest) for k in range(CHAINS)]
    length = len(patterns[0])
    top = netlist["top"]
    ports = netlist["ports"]
    with open(work / "pattern.mem", "w") as memory:
        for i in range(length):
            memory.write("".join(str(patterns[k][i]) for k in reversed(range(CHAINS))) + "\n")

    held = {"test_mode": "1'b1", "scan_en": "1'b1", "clk_core": "1'b0", "scan_clk": "1'b0"}
    declarations = []
    for direction, msb, lsb, name in ports:
        width = f"[{msb}:{lsb}] " if msb else ""
        if direction == "input":
            declarations.append(f"  reg {width}{name} = {held.get(name, '0')};")
        else:
            declarations.append(f"  wire {width}{name};")
    lengths = "\n".join(f"    length[{k}] = {len(flops)};" for k, (flops, _) in enumerate(chains))
    inverted = "".join(str(chains[k][1]) for k in reversed(range(CHAINS)))

    (work / "scan_shift_tb.sv").write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
{chr(10).join(declarations)}

  {top} dut (.*);

  reg [{CHAINS - 1}:0] pattern [0:{length - 1}];
  reg [{CHAINS - 1}:0] inverted = {CHAINS}'b{inverted};
  integer length [0:{CHAINS - 1}];
  integer checks [0:{CHAINS - 1}];
  integer errors [0:{CHAINS - 1}];
  integer unknown [0:{CHAINS - 1}];
  integer edge_index;
  integer bit_index;
  integer k;
  integer failed;

  // clk_core keeps running the divider, which the muxes ignore in test mode
  always #0.470588 clk_core = ~clk_core;

  initial begin
    $readmemb("pattern.mem", pattern);
{lengths}
    for (k = 0; k < {CHAINS}; k = k + 1) begin
      checks[k] = 0;
      errors[k] = 0;
      unknown[k] = 0;
    end

    // reset pulse, then shift at 200 MHz
    #10;
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    #10;
    for (edge_index = 0; edge_index < {length + longest}; edge_index = edge_index + 1) begin
      scan_in = edge_index < {length} ? pattern[edge_index] : {CHAINS}'d0;
      #2.5 scan_clk = 1'b1;
      #1.0;
      for (k = 0; k < {CHAINS}; k = k + 1) begin
        bit_index = edge_index - length[k] + 1;
        if (bit_index >= 0 && bit_index < {length}) begin
          checks[k] = checks[k] + 1;
          if (scan_out[k] === 1'bx || scan_out[k] === 1'bz) begin
            unknown[k] = unknown[k] + 1;
          end
          if (scan_out[k] !== (pattern[bit_index][k] ^ inverted[k])) begin
            if (errors[k] == 0) begin
              $display("MISMATCH chain %0d: bit %0d of the pattern, expected %b, got %b",
                       k, bit_index, pattern[bit_index][k] ^ inverted[k], scan_out[k]);
            end
            errors[k] = errors[k] + 1;
          end
        end
      end
      #1.5 scan_clk = 1'b0;
    end

    failed = 0;
    for (k = 0; k < {CHAINS}; k = k + 1) begin
      $display("CHAIN %0d %s length %0d inverted %0d checks %0d errors %0d unknown %0d",
               k, (errors[k] == 0 && checks[k] == {length}) ? "PASS" : "FAIL",
               length[k], inverted[k], checks[k], errors[k], unknown[k]);
      if (errors[k] != 0 || checks[k] != {length}) failed = failed + 1;
    end
    $display("SHIFT %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end
endmodule
""")
    return length


# run

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=Path, help="database with stitched chains")
    source.add_argument("--netlist", type=Path, help="flat gate netlist with stitched chains")
    parser.add_argument("--work", type=Path, default=Path("build/scan_shift"))
    args = parser.parse_args()

    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} not found")

    path = args.netlist
    if args.odb:
        if not args.odb.exists():
            fail(f"{args.odb} not found")
        path = work / "netlist.v"
        result = subprocess.run(["openroad", "-exit", "-no_splash", str(HERE / "write_netlist.tcl")],
                                env=dict(os.environ, SCAN_ODB=str(args.odb.resolve()),
                                         SCAN_NETLIST=str(path)),
                                capture_output=True, text=True)
        (work / "write_netlist.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or not path.exists():
            fail(f"openroad could not write the netlist, see {work / 'write_netlist.log'}")
    if not path.exists():
        fail(f"{path} not found")

    models, outputs = write_models(work)
    netlist = read_netlist(path)
    macros = macro_models(work, {cell for cell, _, _ in netlist["instances"]}, outputs)
    drivers, shorted = find_drivers(netlist, outputs)

    chains, problems = trace_chains(netlist, drivers, shorted)
    for problem in problems:
        print(problem)
    if problems:
        fail(f"{len(problems)} faults in the chains")
    print("chains: " + " ".join(f"{k}:{len(flops)}{'i' if inverted else ''}"
                                for k, (flops, inverted) in enumerate(chains)))

    cone = work / "shift_cone.v"
    cells = write_shift_cone(netlist, drivers, outputs, cone)
    print(f"shift cone: {cells} of {len(netlist['instances'])} cells")

    write_testbench(work, netlist, chains)
    compile_log = work / "compile.log"
    result = subprocess.run(["iverilog", "-g2012", "-o", str(work / "sim.vvp"), "-s", "scan_shift_tb",
                             str(work / "scan_shift_tb.sv"), str(cone), str(models), str(macros)],
                            capture_output=True, text=True)
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"iverilog failed, see {compile_log}")

    result = subprocess.run(["vvp", "-n", str(work / "sim.vvp")], cwd=work, capture_output=True, text=True)
    (work / "sim.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(("CHAIN", "MISMATCH", "SHIFT")):
            print(line)
    verdicts = [line for line in lines if re.match(r"CHAIN \d+ (PASS|FAIL) ", line)]
    if result.returncode != 0 or len(verdicts) != CHAINS or "SHIFT PASS" not in lines:
        failed = [line.split()[1] for line in verdicts if " FAIL " in line]
        fail(f"chains {' '.join(failed) or 'unknown'} failed, see {work / 'sim.log'}")
    print(f"PASS scan_shift: {CHAINS} chains, {sum(len(flops) for flops, _ in chains)} flops")


if __name__ == "__main__":
    main()
