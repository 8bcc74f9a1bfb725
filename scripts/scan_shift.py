#!/usr/bin/env python3
import argparse
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ("tile", "searcher", "top")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
EXTRA_CYCLES = 64


def fail(message):
    print(f"scan-shift: {message}")
    print("SCAN FAIL")
    sys.exit(1)


# NETLIST
# SCAN_STAGE=final takes the netlist that the final stage wrote; by default the netlist is
# written from the placed database.
def write_netlist(level, build):
    if os.environ.get("SCAN_STAGE", "place") == "final":
        netlist = build / level / "final.v"
        if not netlist.exists():
            fail(f"no final netlist: {netlist} is missing")
        return netlist
    odb = build / level / "4_place.odb"
    netlist = build / "scan" / f"{level}.v"
    if not odb.exists():
        fail(f"no placed netlist: {odb} is missing")
    if shutil.which("openroad") is None:
        fail("openroad not found")
    netlist.parent.mkdir(parents=True, exist_ok=True)
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        fail(f"openroad could not write {netlist}:\n{result.stdout}{result.stderr}")
    return netlist


def net_name(text):
    text = text.strip()
    return text.rstrip() + " " if text.startswith("\\") else text


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


def parse(path):
    text = pathlib.Path(path).read_text()
    module = re.search(r"^module\s+(\S+)", text, re.M).group(1)
    ports = re.search(r"^\s*output\s+\[(\d+):0\]\s+scan_out;", text, re.M)
    chains = int(ports.group(1)) + 1 if ports else 0
    cells = []
    aliases = []
    body = text.split(";", 1)[1]
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            aliases.append((net_name(left), net_name(right)))
            continue
        match = re.match(r"(\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "module"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|(?:\\\S+\s)|[^()]*)\s*\)", match.group(3)):
            pins[pin] = split_nets(nets)
        cells.append((match.group(1), match.group(2).strip(), pins))
    return module, chains, cells, aliases


# CHAINS
def trace(path, blocks):
    # Walk back from each scan output through its driver, a flop's SI, a buffer or inverter
    # input, or a block's own chain, until the scan input of the same bit is reached.
    module, chains, cells, aliases = parse(path)
    drivers = {}
    flops = set()

    def drive(net, entry):
        drivers.setdefault(net, []).append(entry)

    for left, right in aliases:
        drive(left, ("assign", None, right, 0, 0))
    for master, name, pins in cells:
        if master in blocks:
            length_of, inversions_of = blocks[master]
            for bit, net in enumerate(reversed(pins.get("scan_out", []))):
                source = list(reversed(pins["scan_in"]))[bit]
                drive(net, (master, name, source, length_of[bit], inversions_of[bit]))
            continue
        if master.startswith("SDFH"):
            flops.add(name)
            drive(pins["QN"][0], (master, name, pins["SI"][0], 1, 1))
            continue
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            if master.startswith(("BUF", "HB")):
                drive(nets[0], (master, name, pins["A"][0], 0, 0))
            elif master.startswith(("INV", "CKINV")):
                drive(nets[0], (master, name, pins["A"][0], 0, 1))
            else:
                drive(nets[0], (master, name, None, 0, 0))

    lengths = []
    inversions = []
    problems = []
    on_chain = set()
    for bit in range(chains):
        net = f"scan_out[{bit}]"
        length = 0
        inverted = 0
        seen = set()
        while net != f"scan_in[{bit}]":
            found = drivers.get(net, [])
            if len(found) != 1:
                problems.append(f"chain {bit}: net {net.strip()} has {len(found)} drivers")
                break
            master, name, source, flops_passed, inverts = found[0]
            if source is None or name in seen:
                problems.append(f"chain {bit}: net {net.strip()} is driven by {master} {name}")
                break
            seen.add(name)
            if master.startswith("SDFH"):
                on_chain.add(name)
            length += flops_passed
            inverted += inverts
            net = source
        else:
            if length == 0:
                problems.append(f"chain {bit} has no flops")
        lengths.append(length)
        inversions.append(inverted % 2)
    if not problems:
        for name in sorted(flops - on_chain)[:10]:
            problems.append(f"scan flop {name.strip()} is on no chain")
    return module, lengths, inversions, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--netlist", help="netlist to check in place of the one of the placed database")
    arguments = parser.parse_args()
    build = pathlib.Path(os.environ.get("BUILD", "build"))
    work = build / "scan" / os.environ.get("SCAN_STAGE", "place") / arguments.level
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"

    # TOOLS
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    # Icarus 12 leaves the delayed timing-check nets of the kit models undriven.
    banner = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    version = re.match(r"Icarus Verilog version (\d+)", banner)
    if not version or int(version.group(1)) < 13:
        fail(f"Icarus 13 or later needed, found {banner.splitlines()[0] if banner else 'nothing'}")
    models = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if not models or not (kit / "empty.v").exists():
        fail(f"no cell models under {kit}")

    # CHAINS
    netlists = []
    blocks = {}
    if arguments.level == "top":
        for level in ("tile", "searcher"):
            netlist = write_netlist(level, build)
            module, lengths, inversions, problems = trace(netlist, {})
            if problems:
                fail(f"{level} netlist:\n  " + "\n  ".join(problems))
            blocks[module] = (lengths, inversions)
            netlists.append(netlist)
    netlist = pathlib.Path(arguments.netlist) if arguments.netlist else write_netlist(arguments.level, build)
    if not netlist.exists():
        fail(f"no netlist {netlist}")
    module, lengths, inversions, problems = trace(netlist, blocks)
    netlists.append(netlist)
    if problems:
        fail("\n  ".join([f"broken chains in {netlist}:"] + problems))
    for bit, (length, inverted) in enumerate(zip(lengths, inversions)):
        print(f"chain {bit:2d}: {length} flops, {'inverting' if inverted else 'not inverting'}")
    if not lengths:
        fail(f"{module} has no scan outputs")

    # The kit has Verilog models of the RVT cells only, so the LVT and SLVT cells are
    # simulated as their RVT twins, which have the same function.
    work.mkdir(parents=True, exist_ok=True)
    sources = []
    for path in netlists:
        text = pathlib.Path(path).read_text()
        # The final netlists of all levels share a file name, so each copy is named by its level.
        copy = work / f"{pathlib.Path(path).parent.name}_{pathlib.Path(path).name}"
        copy.write_text(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))
        sources.append(copy)

    # BENCH
    extra = ""
    if module == "obw_top":
        extra = ".ctrl_clk(clk), .rst_n(1'b1), .ctrl_rst_n(1'b1), .test_mode(1'b1), "
    chains = len(lengths)
    wrapper = work / "scan_dut.v"
    wrapper.write_text(
        f"module scan_dut (input clk, input scan_en, input [{chains - 1}:0] scan_in, output [{chains - 1}:0] scan_out);\n"
        f"  {module} dut ({extra}.clk(clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));\n"
        "endmodule\n")

    # PATTERN
    # Each chain returns the bit shifted in length - 1 edges earlier, inverted once per flop
    # (SDFH has only QN) and once per inverter on the way.
    cycles = 2 * max(lengths) + EXTRA_CYCLES
    rng = random.Random(1)
    pattern = [[rng.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
    with open(work / "shift_in.hex", "w") as shift_in, open(work / "expected.hex", "w") as expected:
        for cycle in range(cycles):
            mask = 0
            value = 0
            for bit in range(chains):
                entered = cycle - lengths[bit] + 1
                if entered >= 0:
                    mask |= 1 << bit
                    value |= (pattern[entered][bit] ^ inversions[bit]) << bit
            shift_in.write("%x\n" % sum(pattern[cycle][bit] << bit for bit in range(chains)))
            expected.write("%x\n" % ((mask << chains) | value))

    # FLOP OUTPUT DELAY
    # With zero-delay cells a register behind a longer chain of clock buffers samples after its
    # neighbour's output has already changed, which loses bits behind the top's balanced tree.
    # The simulated models give every flop and latch output 10 ps, so that every register
    # samples before any output moves; hold is timing's to check, not this simulation's.
    delayed_models = []
    for path in models:
        copy = work / f"delayed_{path.name}"
        copy.write_text(re.sub(r"\bbuf \((Q|QN), ", r"buf #0.01 (\1, ", path.read_text()))
        delayed_models.append(copy)
    models = delayed_models

    # SIMULATION
    simulation = work / "sim.vvp"
    command = ["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_shift_tb",
               f"-Pscan_shift_tb.CHAINS={chains}", f"-Pscan_shift_tb.CYCLES={cycles}",
               str(ROOT / "tests/scan_shift_tb.sv"), str(wrapper), *map(str, sources),
               *map(str, sorted((ROOT / "tb/macros").glob("*.sv"))), *map(str, models), str(kit / "empty.v")]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"iverilog failed, see {work / 'build.log'}")
    result = subprocess.run(["vvp", "-n", str(simulation), f"+shift_in={work / 'shift_in.hex'}",
                             f"+expected={work / 'expected.hex'}"], capture_output=True, text=True)
    (work / "sim.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    print("\n".join(lines[-24:]))
    if result.returncode != 0 or not lines or lines[-1] != "SCAN PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
