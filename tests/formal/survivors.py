import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# MUTANTS
# Each change follows the sign-off command's mutant list at the top. The strip packs its four
# tiles with tile 0 at the high bits, so bits [6:0] of a stage's index belong to tile 3.
MUTANTS = {
    90: ("survivor", "results admission flag set to one in every cycle without a first beat", [
        ("obw_top_results.sv",
         "    end else if (second_beat) begin\n      admitted <= 1'b0;\n    end",
         "    end else begin\n      admitted <= 1'b1;\n    end"),
    ]),
    92: ("survivor", "results FIFO clock gate held open", [
        ("obw_top_gates.sv",
         "results_enable <= searcher_enable_next || (results_occupancy_next != '0);",
         "results_enable <= 1'b1;"),
    ]),
    96: ("survivor", "strip stage S1 index of tile 3 kept through a reset", [
        ("obw_top_strip.sv",
         "          index[s][t] <= '0;",
         "          if (!(s == 1 && t == 3)) index[s][t] <= '0;"),
    ]),
    98: ("survivor", "apply taken from the level, without the edge detection", [
        ("obw_top_commands.sv",
         "assign apply = command_apply && !apply_previous;",
         "assign apply = command_apply;"),
    ]),
    100: ("survivor", "tile 0 writes no zero into its average bank on a clear slot", [
        ("obw_tile_average.sv",
         "loop_write <= bin || (kind == SLOT_CLEAR);",
         "loop_write <= bin;"),
    ]),
    101: ("survivor", "strip stage S1 row of tile 0 kept through a reset", [
        ("obw_top_strip.sv",
         "          row[s][t] <= '0;",
         "          if (!(s == 1 && t == 0)) row[s][t] <= '0;"),
    ]),
    102: ("survivor", "strip stage S0 last mark of a trace kept through a reset", [
        ("obw_top_strip.sv",
         "      trace_last[0] <= 1'b0;\n      abandon[0] <= 1'b0;",
         "      abandon[0] <= 1'b0;"),
    ]),
    107: ("survivor", "strip stage S0 I sample of tile 3 kept through a reset", [
        ("obw_top_strip.sv",
         "        sample_i[0][t] <= '0;",
         "        if (t != 3) sample_i[0][t] <= '0;"),
    ]),
    3: ("caught", "tile 0's readout read of the density loop held high", [
        ("obw_tile_density.sv",
         "      loop_readout_read <= 1'b0;\n      loop_readout_forward <= 1'b0;",
         "      loop_readout_read <= 1'b1;\n      loop_readout_forward <= 1'b0;"),
        ("obw_tile_density.sv",
         "      loop_readout_read <= read_decay;",
         "      loop_readout_read <= 1'b1;"),
    ]),
    29: ("caught", "tile 0's reset held", [
        ("obw_top.sv",
         "tile_reset_n <= {TILES{core_reset_n}};",
         "tile_reset_n <= {{(TILES - 1){core_reset_n}}, 1'b0};"),
    ]),
    93: ("caught", "enable setting stuck at one", [
        ("obw_top_registers.sv",
         "setting_enable <= write_data[0];",
         "setting_enable <= 1'b1;"),
    ]),
    104: ("caught", "control port write enable inverted", [
        ("obw_top_axil.sv",
         "(write_state == WRITE_READY) && ctl_awvalid",
         "!((write_state == WRITE_READY) && ctl_awvalid)"),
    ]),
}

# changed in tile 0 only
TILE_ZERO_ONLY = {3, 100}

# REGIONS
# Every instance that a proof does not keep is cut out like the macros. Its outputs become inputs
# shared by both designs and its inputs are compared as outputs, which can only add behaviours.
INSTANCES = [
    "u_core_reset", "u_control_reset", "u_axil", "u_registers", "u_commands", "u_status",
    "u_framer", "u_sequencer", "u_gates", "u_gate_tile0", "u_gate_tile1", "u_gate_tile2",
    "u_gate_tile3", "u_gate_searcher", "u_gate_strip", "u_gate_readout", "u_gate_results",
    "u_strip", "u_tile0", "u_tile1", "u_tile2", "u_tile3", "u_searcher", "u_readout", "u_results",
]
KEEP = {
    96: ["u_core_reset", "u_strip", "u_gate_strip", "u_tile3", "u_gate_tile3"],
    29: ["u_core_reset", "u_strip", "u_gate_strip", "u_tile0", "u_gate_tile0"],
    101: ["u_core_reset", "u_strip", "u_gate_strip", "u_tile0", "u_gate_tile0"],
    90: ["u_core_reset", "u_searcher", "u_gate_searcher", "u_results", "u_gate_results"],
    92: ["u_core_reset", "u_gates", "u_searcher", "u_gate_searcher", "u_results",
         "u_gate_results"],
    98: ["u_core_reset", "u_control_reset", "u_axil", "u_registers", "u_commands"],
    100: ["u_core_reset", "u_commands", "u_sequencer", "u_strip", "u_gate_strip", "u_tile0",
          "u_gate_tile0"],
    3: ["u_core_reset", "u_commands", "u_sequencer", "u_strip", "u_gate_strip", "u_tile0",
        "u_gate_tile0"],
    93: ["u_core_reset", "u_control_reset", "u_axil", "u_registers", "u_commands"],
    104: ["u_core_reset", "u_control_reset", "u_axil", "u_registers", "u_commands"],
    102: ["u_core_reset", "u_strip", "u_gate_strip", "u_tile0", "u_gate_tile0", "u_tile1",
          "u_gate_tile1", "u_tile2", "u_gate_tile2", "u_tile3", "u_gate_tile3", "u_searcher",
          "u_gate_searcher"],
    107: ["u_core_reset", "u_strip", "u_gate_strip", "u_tile3", "u_gate_tile3"],
}

# MODEL
ICG_MODEL = """module ICGx2_ASAP7_75t_R(output GCLK, input CLK, input ENA, input SE);
  reg enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def formal_top():
    text = open(os.path.join(ROOT, "rtl", "obw_top.sv")).read()
    values = {}
    package = open(os.path.join(ROOT, "rtl", "obw_pkg.sv")).read()
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([\w\s*+()-]+);", package):
        try:
            values[name] = int(eval(expression, {"__builtins__": {}}, dict(values)))
        except (NameError, SyntaxError):
            pass
    if "SCAN_CHAINS" not in values:
        raise SystemExit("survivors: SCAN_CHAINS of obw_pkg.sv was not read")
    head = text[text.index("module obw_top"):text.index(");")]
    ports = re.findall(r"(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", head)
    if len(ports) < 30:
        raise SystemExit("survivors: the ports of obw_top were not read")
    held = {"clk": "phase[0]", "ctrl_clk": "phase == 2'd1 || phase == 2'd2",
            "rst_n": "!core_reset", "ctrl_rst_n": "!control_reset",
            "test_mode": "1'b0", "scan_en": "1'b0"}
    declared = []
    connected = []
    for direction, width, name in ports:
        width = (width or "").replace("SCAN_CHAINS", str(values["SCAN_CHAINS"]))
        if name not in ("clk", "ctrl_clk", "test_mode", "scan_en"):
            declared.append("  %s %s%s" % (direction, width + " " if width else "", name))
        connected.append("    .%s(%s)" % (name, held.get(name, name)))
    return "\n".join([
        "module obw_formal (", ",\n".join(declared), ");",
        "  // A step is half a period of clk; ctrl_clk rises with every second rising edge of clk,",
        "  // as on the chip and in the testbench. Test mode and scan are held low (functional mode).",
        "  reg [1:0] phase = 2'd0;",
        "  always @($global_clock) phase <= phase + 2'd1;",
        "  // A reset that falls stays low for at least 32 steps, the specified 16 cycles of clk and",
        "  // 8 of ctrl_clk; a longer one is passed on as it is.",
        "  reg [5:0] core_count = 6'd0;",
        "  reg [5:0] control_count = 6'd0;",
        "  wire core_reset = !rst_n || (core_count != 6'd0 && core_count < 6'd32);",
        "  wire control_reset = !ctrl_rst_n || (control_count != 6'd0 && control_count < 6'd32);",
        "  always @($global_clock) begin",
        "    core_count <= !core_reset ? 6'd0 : (core_count == 6'd32 ? 6'd32 : core_count + 6'd1);",
        "    control_count <= !control_reset ? 6'd0",
        "                   : (control_count == 6'd32 ? 6'd32 : control_count + 6'd1);",
        "  end",
        "  obw_top dut (", ",\n".join(connected), "  );",
        "endmodule", ""])


def design_files():
    with open(os.path.join(ROOT, "designs", "top.json")) as handle:
        return json.load(handle)["files"]


# Both designs hold at zero the macro pins that a macro ignores while idle (its read address
# without a read, its write address and data without a write), so a change there alone is no
# difference.
RAM_VIEW = [
    ("sram_1r1w_128x64.sv", "    .raddr_in (read_address),",
     "    .raddr_in (read_enable ? read_address : 7'd0),"),
    ("sram_1r1w_128x64.sv", "    .waddr_in (write_address),",
     "    .waddr_in (write_enable ? write_address : 7'd0),"),
    ("sram_1r1w_128x64.sv", "    .wdata_in (write_data),",
     "    .wdata_in (write_enable ? write_data : 64'd0),"),
    ("sram_1rw_128x64.sv", "    .we_in  (write_enable),",
     "    .we_in  (enable && write_enable),"),
    ("sram_1rw_128x64.sv", "    .addr_in(address),",
     "    .addr_in(enable ? address : 7'd0),"),
    ("sram_1rw_128x64.sv", "    .wd_in  (write_data),",
     "    .wd_in  (enable && write_enable ? write_data : 64'd0),"),
]


def change(rtl, name, old, new, what):
    path = os.path.join(rtl, name)
    text = open(path).read()
    if text.count(old) != 1:
        raise SystemExit("survivors: %s: the text to change is not found once in %s" % (what, name))
    open(path, "w").write(text.replace(old, new))


def gold_copy(out):
    rtl = os.path.join(out, "rtl")
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    for name, old, new in RAM_VIEW:
        change(rtl, name, old, new, "the macros' view")
    return rtl


def patch_copy(number, out):
    rtl = gold_copy(out)
    _, _, changes = MUTANTS[number]
    if number in TILE_ZERO_ONLY:
        # tile 0's own copy
        tile = open(os.path.join(rtl, "obw_tile.sv")).read()
        tile = re.sub(r"\bmodule obw_tile\b", "module obw_tile_m", tile, count=1)
        for name in sorted(set(name for name, _, _ in changes)):
            module = name[:-len(".sv")]
            text = open(os.path.join(rtl, name)).read()
            text = re.sub(r"\bmodule %s\b" % module, "module %s_m" % module, text, count=1)
            open(os.path.join(rtl, module + "_m.sv"), "w").write(text)
            if len(re.findall(r"\b%s\s+\w+\s*\(" % module, tile)) != 1:
                raise SystemExit("survivors: no single instance of %s in obw_tile.sv" % module)
            tile = re.sub(r"\b%s(\s+\w+\s*\()" % module, module + r"_m\1", tile)
        renamed = [(name[:-len(".sv")] + "_m.sv", old, new) for name, old, new in changes]
        open(os.path.join(rtl, "obw_tile_m.sv"), "w").write(tile)
        top = os.path.join(rtl, "obw_top.sv")
        text = open(top).read()
        if text.count("obw_tile u_tile0 (") != 1:
            raise SystemExit("survivors: no single instance u_tile0 in obw_top.sv")
        open(top, "w").write(text.replace("obw_tile u_tile0 (", "obw_tile_m u_tile0 ("))
        changes = renamed
    for name, old, new in changes:
        change(rtl, name, old, new, "mutant %d" % number)
    return rtl


def read_design(rtl, files, name, keep):
    sources = " ".join(os.path.join(rtl, os.path.basename(f)) for f in files)
    cut = [i for i in INSTANCES if keep is not None and i not in keep]
    return "\n".join([
        "read_verilog -sv -lib %s/tb/macros/fakeram7_128x64.sv %s/tb/macros/fakeregfile_128x64.sv"
        % (ROOT, ROOT),
        "read_verilog icg_model.v",
        "read_slang --top obw_top --single-unit --ignore-assertions %s-I%s %s"
        % ("--keep-hierarchy " if cut else "", rtl, sources),
        "read_verilog -sv -formal obw_formal.v",
        "hierarchy -top obw_formal",
        "proc",
    ] + (["select -assert-count %d obw_top/c:%s" % (len(cut), " obw_top/c:".join(cut)),
          "setattr -set keep_hierarchy 1 obw_top/c:%s" % " obw_top/c:".join(cut)]
         if cut else []) + [
        "flatten",
    ] + (["select -assert-count %d obw_formal/c:dut.%s" % (len(cut), " obw_formal/c:dut.".join(cut)),
          "expose -evert obw_formal/c:dut.%s" % " obw_formal/c:dut.".join(cut)]
         if cut else []) + [
        "expose -evert t:fakeram7_128x64 t:fakeregfile_128x64",
        "select -assert-none t:fakeram7_128x64 t:fakeregfile_128x64 t:obw_*",
        "opt_clean",
        "memory -nomap",
        "memory_map",
        "opt -fast",
        "rename obw_formal %s" % name,
        "design -stash %s" % name,
    ])


def run(command, log, cwd, seconds):
    with open(log, "w") as handle:
        try:
            done = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=seconds)
        except subprocess.TimeoutExpired:
            return None
    return done.returncode


def judge(number, out, seconds):
    work = os.path.join(out, str(number))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    open(os.path.join(work, "icg_model.v"), "w").write(ICG_MODEL)
    open(os.path.join(work, "obw_formal.v"), "w").write(formal_top())
    files = design_files()
    gold_rtl = gold_copy(os.path.join(work, "gold"))
    gate_rtl = patch_copy(number, os.path.join(work, "gate"))
    if number in TILE_ZERO_ONLY:
        extra = ["rtl/%s_m.sv" % name[:-len(".sv")]
                 for name in sorted(set(name for name, _, _ in MUTANTS[number][2]))]
        at = files.index("rtl/obw_tile.sv") + 1
        files = files[:at] + extra + ["rtl/obw_tile_m.sv"] + files[at:]
    def miter(options):
        return [
            read_design(gold_rtl, design_files(), "gold", KEEP.get(number)),
            read_design(gate_rtl, files, "gate", KEEP.get(number)),
            "design -copy-from gold -as gold gold",
            "design -copy-from gate -as gate gate",
            "miter -equiv -flatten %sgold gate miter" % options,
            "hierarchy -top miter",
            "opt -fast",
            "clk2fflogic",
            # Both designs start where eight periods of clk with both resets low leave them.
            "sim -resetn in_rst_n -resetn in_ctrl_rst_n -rstlen 16 -n 16 -zinit -w miter",
            "opt -fast",
            "setundef -zero -init",
        ]

    script = "\n".join(miter("") + [
        "techmap",
        "opt -fast",
        "setundef -undriven -anyseq",
        "flatten",
        "opt_clean",
        "aigmap",
        "write_aiger -zinit miter.aig",
    ]) + "\n"
    open(os.path.join(work, "miter.ys"), "w").write(script)
    status = run(["yosys", "-q", "-l", "miter.log", "-s", "miter.ys"],
                 os.path.join(work, "yosys.out"), work, 3600)
    if status != 0 or not os.path.exists(os.path.join(work, "miter.aig")):
        return "undecided", "the miter was not built (see %s/miter.log)" % work

    # SIGNAL CORRESPONDENCE
    abc = ("read_aiger miter.aig; strash; &get; &scorr; &put; scleanup; print_stats; "
           "write_aiger reduced.aig")
    if run(["yosys-abc", "-c", abc], os.path.join(work, "scorr.log"), work, seconds) != 0:
        return "undecided", "signal correspondence did not end (see %s/scorr.log)" % work
    stats = open(os.path.join(work, "scorr.log")).read()
    latches = re.search(r"lat\s*=\s*(\d+)", stats)
    if not latches:
        return "undecided", "no statistics line in %s/scorr.log" % work
    if int(latches.group(1)) == 0:
        abc = "read_aiger reduced.aig; orpos; dsat"
        if run(["yosys-abc", "-c", abc], os.path.join(work, "sat.log"), work, seconds) != 0:
            return "undecided", "the final SAT call failed (see %s/sat.log)" % work
        text = open(os.path.join(work, "sat.log")).read()
        if "UNSATISFIABLE" in text:
            return "proved", "no output differs (signal correspondence)"
        if "SATISFIABLE" in text:
            return "differs", "an output differs in the first step%s" % explain(
                work, miter("-make_outputs "), 1, seconds)
        return "undecided", "no SAT verdict in %s/sat.log" % work
    abc = "read_aiger reduced.aig; orpos; pdr -T %d" % seconds
    status = run(["yosys-abc", "-c", abc], os.path.join(work, "pdr.log"), work, seconds + 60)
    text = open(os.path.join(work, "pdr.log")).read()
    if status is None:
        return "undecided", "no verdict in %d s" % seconds
    if "Property proved" in text:
        return "proved", "no output differs (%s latches left after signal correspondence, PDR)" \
            % latches.group(1)
    frame = re.search(r"asserted in frame (\d+)", text)
    if frame:
        return "differs", "an output differs after %s steps of the clocks%s" % (
            frame.group(1), explain(work, miter("-make_outputs "), int(frame.group(1)) + 1, seconds))
    if "Reached timeout" in text:
        return "undecided", "no verdict in %d s (PDR on %s latches)" % (seconds, latches.group(1))
    return "undecided", "no verdict in %s/pdr.log" % work


def explain(work, miter, steps, seconds):
    script = "\n".join(miter + [
        "setundef -undriven -anyseq",
        "opt_clean",
        "sat -seq %d -prove trigger 0 -show-outputs miter" % steps,
    ]) + "\n"
    open(os.path.join(work, "explain.ys"), "w").write(script)
    if run(["yosys", "-q", "-l", "explain.log", "-s", "explain.ys"],
           os.path.join(work, "explain.out"), work, seconds) is None:
        return " (the outputs were not named in %d s)" % seconds
    values = {}
    for line in open(os.path.join(work, "explain.log")):
        found = re.match(r"\s+(\d+)\s+\\(gold|gate)_(\S+)\s+\S+\s+\S+\s+(\S+)\s*$", line)
        if found:
            values[(int(found.group(1)), found.group(3), found.group(2))] = found.group(4)
    differing = sorted((step, name) for (step, name, side), value in values.items()
                       if side == "gold" and values.get((step, name, "gate"), value) != value)
    if not differing:
        return " (the SAT run named no output; see %s/explain.log)" % work
    first = differing[0][0]
    return ": %s" % ", ".join(name for step, name in differing if step == first)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", default="")
    parser.add_argument("--seconds", type=int, default=2400)
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    chosen = [int(n) for n in args.only.split(",") if n] or sorted(MUTANTS)
    for number in chosen:
        if number not in MUTANTS:
            raise SystemExit("survivors: no mutant %d in the table" % number)
    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            raise SystemExit("survivors: %s is not installed" % tool)
    os.makedirs(args.out, exist_ok=True)
    def one(number):
        start = time.time()
        verdict, detail = judge(number, os.path.abspath(args.out), args.seconds)
        return number, verdict, detail, time.time() - start

    failed = []
    lines = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for number, verdict, detail, seconds in pool.map(one, chosen):
            expected, reason, _ = MUTANTS[number]
            line = "%4d  %-8s  %-9s  %5.0f s  %s: %s" % (number, expected, verdict, seconds,
                                                         reason, detail)
            print(line, flush=True)
            lines.append(line)
            if verdict == "undecided" or (expected == "caught") != (verdict == "differs"):
                failed.append(number)
    with open(os.path.join(args.out, "survivors.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if failed:
        print("SURVIVORS FAIL: %s" % " ".join(str(n) for n in failed))
        sys.exit(1)
    print("SURVIVORS PASS")


if __name__ == "__main__":
    main()
