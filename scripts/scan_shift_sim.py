#!/usr/bin/env python3
import argparse
import os
import re
import resource
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MACRO_MODELS = [ROOT / "sim/fakeregfile_128x64.sv", ROOT / "sim/fakeregfile_64x64.sv"]
CLOCKS = {"clk": 0, "pclk": 1}

# Partition instances of the top, in the order of their scan ports after the top's own chains
INSTANCES = [("u_slice0", "txg_slice"), ("u_slice1", "txg_slice"), ("u_slice2", "txg_slice"),
             ("u_slice3", "txg_slice"), ("u_combine", "txg_combine")]
ROOT_GATES = ["g_slice_gate[0].u_gate", "g_slice_gate[1].u_gate", "g_slice_gate[2].u_gate",
              "g_slice_gate[3].u_gate", "u_gate_combine", "u_gate_west", "u_gate_east"]


def read_report(report):
    """Chain index to (length, clock, flops in order), from the scan stage's report."""
    chains = {}
    current = None
    for line in report.read_text().splitlines():
        if line.startswith("chain "):
            fields = line.split()
            current = int(fields[1])
            chains[current] = (int(fields[5]), fields[4], [])
        elif line.startswith("  ") and current is not None:
            chains[current][2].append(line.strip().replace("\\", ""))
    for index, (length, _, flops) in chains.items():
        if length != len(flops):
            sys.exit("scan_shift_sim: chain %d of %s lists %d flops for length %d" % (index, report, len(flops), length))
    return chains


def flavour_models(work):
    """The kit models are RVT only. LVT and SLVT cells are the same logic, so
    each gets a module that instantiates its RVT twin."""
    text = []
    for path in sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [KIT_MODELS / "empty.v"]:
        source = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", source, re.M | re.S):
            cell, ports, body = match.group(1), [p.strip() for p in match.group(2).split(",") if p.strip()], match.group(3)
            declarations = re.findall(r"^\s*((?:input|output)\s[^;]*;)", body, re.M)
            connections = ", ".join(".%s(%s)" % (port, port) for port in ports)
            for flavour in ("L", "SL"):
                text.append("module %s_ASAP7_75t_%s (%s);\n" % (cell, flavour, ", ".join(ports)))
                text.extend("  %s\n" % declaration for declaration in declarations)
                text.append("  %s_ASAP7_75t_R twin (%s);\nendmodule\n\n" % (cell, connections))
    path = work / "flavours.v"
    path.write_text("".join(text))
    return path


def tie_pin(text, instance, pin, netlist):
    """The netlist text with one pin of an instance tied low."""
    found = re.search(r"^\s*\w+\s+\\?%s\s" % re.escape(instance), text, re.M)
    if not found:
        sys.exit("scan_shift_sim: %s is not in %s" % (instance, netlist))
    start = found.start()
    end = text.find(";", start)
    tied, count = re.subn(r"\.%s\([^)]*\)" % pin, ".%s(1'b0)" % pin, text[start:end])
    if count != 1:
        sys.exit("scan_shift_sim: %s has no %s pin" % (instance, pin))
    return text[:start] + tied + text[end:]


def clock_gates(netlist):
    return re.findall(r"^\s*ICG\w+\s+\\?(\S+)\s", netlist.read_text(), re.M)


def gate_include(work, gates, roots):
    """Bench tasks on the clock gates: force every enable low for shift, and show
    the root gates' enables before it."""
    lines = ["task automatic close_clock_gates();\n"]
    lines += ["  force %s.ENA = 1'b0;\n" % gate for gate in gates]
    lines.append("endtask\n\ntask automatic report_root_gates();\n")
    lines += ['  $display("root gate %s: enable %%b before shift", %s.ENA);\n' % (name, gate) for name, gate in roots]
    lines.append("endtask\n")
    (work / "clock_gates.svh").write_text("".join(lines))


def reference(prefix, instance):
    return "%s.\\%s " % (prefix, instance)


def main():
    parser = argparse.ArgumentParser(description="Flush random bits through every scan chain of a level's netlist.")
    parser.add_argument("level", choices=["txg_slice", "txg_combine", "txg_top"])
    parser.add_argument("--build", default="build", help="folder holding one folder per level")
    parser.add_argument("--netlist", help="netlist of the level to test (default: the final one, else the scan stage's)")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="tie the SI of the middle flop of the chain on this scan port low; the run must then fail")
    parser.add_argument("--break-gate", metavar="GATE",
                        help="tie the test enable of this clock gate of the level low; the run must then fail")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    levels = [arguments.level] + (["txg_slice", "txg_combine"] if arguments.level == "txg_top" else [])
    netlists = {}
    for level in levels:
        if level == arguments.level and arguments.netlist:
            netlists[level] = Path(arguments.netlist)
        else:
            netlists[level] = next((path for path in (build / level / "6_final.v", build / level / "3_scan.v") if path.exists()),
                                   build / level / "6_final.v")
    reports = {level: build / level / "scan_chains.txt" for level in levels}
    for path in list(netlists.values()) + list(reports.values()):
        if not path.exists():
            print("scan_shift_sim: %s is missing, so the check cannot run" % path)
            return 1
    reports = {level: read_report(path) for level, path in reports.items()}

    # CHAINS BY SCAN PORT
    # Each entry is (length, clock, level, instance, flops). The top's own chains
    # come first, then each partition instance's chains in its port order.
    chains = [(length, clock, arguments.level, None, flops) for _, (length, clock, flops) in sorted(reports[arguments.level].items())]
    if arguments.level == "txg_top":
        for instance, level in INSTANCES:
            chains += [(length, clock, level, instance, flops) for _, (length, clock, flops) in sorted(reports[level].items())]
        width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in;", netlists["txg_top"].read_text(), re.M)
        if not width or int(width.group(1)) + 1 != len(chains):
            print("scan_shift_sim: the chain reports give %d chains, %s has %s scan_in ports"
                  % (len(chains), netlists["txg_top"], int(width.group(1)) + 1 if width else "no"))
            return 1
        first = len(reports["txg_top"])
        for instance, level in INSTANCES:
            print("scan_shift_sim: ports %d to %d reach %s (%s)" % (first, first + len(reports[level]) - 1, instance, level))
            first += len(reports[level])
    for index, (_, clock, _, _, _) in enumerate(chains):
        if clock not in CLOCKS:
            sys.exit("scan_shift_sim: chain %d is on %s, which the bench does not drive" % (index, clock))

    work = build / arguments.level / "scan_shift"
    work.mkdir(parents=True, exist_ok=True)

    # BROKEN INPUTS
    # A chain inside a partition is cut in a renamed copy of that partition, which
    # only the chosen instance uses, so the other instances stay intact.
    replaced = {}
    copy = None
    if arguments.break_chain is not None:
        if not 0 <= arguments.break_chain < len(chains):
            sys.exit("scan_shift_sim: there is no chain %d" % arguments.break_chain)
        length, _, level, instance, flops = chains[arguments.break_chain]
        flop = flops[length // 2]
        text = tie_pin(netlists[level].read_text(), flop, "SI", netlists[level])
        if instance:
            copy = work / ("broken_%s.v" % level)
            copy.write_text(re.sub(r"^module %s\b" % level, "module %s_broken" % level, text, flags=re.M))
            top, count = re.subn(r"^(\s*)%s %s \(" % (level, instance), r"\1%s_broken %s (" % (level, instance),
                                 netlists["txg_top"].read_text(), flags=re.M)
            if count != 1:
                sys.exit("scan_shift_sim: %s is not an instance of %s" % (instance, level))
            replaced["txg_top"] = top
            print("scan_shift_sim: chain %d cut at %s.%s" % (arguments.break_chain, instance, flop))
        else:
            replaced[level] = text
            print("scan_shift_sim: chain %d cut at %s" % (arguments.break_chain, flop))
    if arguments.break_gate:
        level = arguments.level
        replaced[level] = tie_pin(replaced.get(level) or netlists[level].read_text(), arguments.break_gate, "SE", netlists[level])
        print("scan_shift_sim: test enable of %s tied low" % arguments.break_gate)
    sources = []
    for level in levels:
        if level in replaced:
            path = work / ("broken_%s.v" % level)
            path.write_text(replaced[level])
            sources.append(path)
        else:
            sources.append(netlists[level])
    if copy:
        sources.append(copy)

    # CLOCK GATES
    gates = [reference("dut", gate) for gate in clock_gates(netlists[arguments.level])]
    roots = []
    if arguments.level == "txg_top":
        found = set(clock_gates(netlists["txg_top"]))
        for name in ROOT_GATES:
            if name + ".u_icg" not in found:
                print("scan_shift_sim: the root gate %s is not in %s" % (name, netlists["txg_top"]))
                return 1
            roots.append((name, reference("dut", name + ".u_icg")))
        for instance, level in INSTANCES:
            gates += [reference("dut." + instance, gate) for gate in clock_gates(netlists[level])]
    gate_include(work, gates, roots)
    print("scan_shift_sim: %d clock gates held closed, so only scan_en opens them" % len(gates))

    # COMPILE AND RUN
    models = sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [KIT_MODELS / "empty.v", flavour_models(work)]
    binary = work / "scan_shift.vvp"
    if arguments.level == "txg_top":
        bench, top = ROOT / "tests/scan_shift_top_tb.sv", "scan_shift_top_tb"
    else:
        bench, top = ROOT / "tests/scan_shift_tb.sv", "scan_shift_tb"
    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", top, "-I", str(work),
                       "-DDUT=%s" % arguments.level, "-DCHAINS=%d" % len(chains),
                       str(bench)] + [str(path) for path in sources + models + MACRO_MODELS]
    started = time.time()
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    errors = [line for line in (compiled.stdout + compiled.stderr).splitlines()
              if line and "sorry: ifnone with an edge-sensitive path" not in line]
    if compiled.returncode != 0:
        print("\n".join(errors))
        print("scan_shift_sim: the bench does not compile")
        return 1

    plusargs = ["+length%d=%d" % (index, chain[0]) for index, chain in enumerate(chains)]
    plusargs += ["+clock%d=%d" % (index, CLOCKS[chain[1]]) for index, chain in enumerate(chains)]
    run = subprocess.run(["vvp", "-n", str(binary)] + plusargs, capture_output=True, text=True)
    elapsed = time.time() - started
    memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024.0 ** 2

    # Random scan data drives the register files' enables and addresses too, so
    # their model's read-write collision assertion fires. Those are counted only.
    collisions = 0
    shown = []
    skip = False
    for line in run.stdout.splitlines():
        if line.startswith("ERROR:") and "/sim/fakeregfile_" in line:
            collisions += 1
            skip = True
        elif skip:
            skip = False
        else:
            shown.append(line)
    print("\n".join(shown))
    print("scan_shift_sim: %d register file read-write collisions during shift" % collisions)
    result = re.search(r"scan shift: (\d+) passed, (\d+) failed", run.stdout)
    if run.returncode != 0 or not result:
        print(run.stderr, end="")
        print("scan_shift_sim: the simulation did not finish")
        return 1
    passed, failed = int(result.group(1)), int(result.group(2))
    verdict = "PASS" if failed == 0 and passed == len(chains) else "FAIL"
    print("scan_shift_sim: %s, %d of %d chains pass, %.0f s, %.1f GB peak, %s"
          % (sources[0], passed, len(chains), elapsed, memory, verdict))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
