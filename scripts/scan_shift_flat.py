#!/usr/bin/env python3
"""Scan shift simulation of a whole level in Verilator, flat through its partitions' own netlists"""
import argparse
import concurrent.futures
import filecmp
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import Netlist, trace_chains  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
OWN_MODELS = ["tests/models/fakeram_256x128.v", "tests/models/fakeram7_256x256.v"]
ICG_MODEL = "tests/models/ICGx1_ASAP7_75t_R.v"
VTS = ["R", "L", "SL"]
PERIOD_NS = 10.0
BUILD_JOBS = 4
SEEDS = (1, 2)

# Shortest stretch of output that a shift latency must explain
WINDOW = 64


def fail(message):
    print(f"scan_shift_flat FAIL: {message}")
    sys.exit(1)


def edited_copy(path, sed_script, work, name):
    copy = os.path.join(work, f"{name}_edited.v")
    with open(copy, "w") as stream:
        subprocess.run(["sed", "-f", sed_script, path], stdout=stream, check=True)
    if filecmp.cmp(copy, path, shallow=False):
        fail(f"{sed_script} changes nothing in {path}")
    return copy


def cell_library(work):
    """Run-time copy of the kit's cell models in every Vt, own clock gate"""
    sources = sorted(glob.glob(f"{CELL_MODELS}/asap7sc7p5t_*.v"))
    if not sources:
        fail(f"no cell models in {CELL_MODELS}")
    sources.append(f"{CELL_MODELS}/empty.v")
    items = {}
    clock_gates = set()
    for source in sources:
        text = open(source).read()
        for item in re.findall(r"^(?:primitive|module)\s.*?^end(?:primitive|module)", text, re.S | re.M):
            name = re.match(r"\w+\s+(\w+)", item).group(1)
            if name.startswith("ICG"):
                clock_gates.add(name)
            else:
                items.setdefault(name, item)

    # Flops and latches get 50 ps on their outputs. Verilator, like Icarus, updates a
    # sequential primitive's output at once, so a flop behind a clock gate would take its
    # neighbour's new value in the same edge.
    lines = ["`timescale 1ns/10ps"]
    for name, item in items.items():
        if item.startswith("primitive"):
            lines.append(item)
            continue
        if name.startswith(("SDF", "DFF", "DLL", "DHL")):
            item = re.sub(r"\bbuf \((QN?),", r"buf #0.05 (\1,", item)
        for vt in VTS:
            lines.append(item.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))
    icg = open(os.path.join(ROOT, ICG_MODEL)).read()
    for name in sorted(clock_gates):
        for vt in VTS:
            lines.append(icg.replace("ICGx1_ASAP7_75t_R", name.replace("_R", f"_{vt}")))
    path = os.path.join(work, "asap7_cells.v")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    models = {item_name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}") for item_name in list(items) + list(clock_gates)
              for vt in VTS}
    return path, models


def pseudo_random(seed, count):
    """Bits of the 31-bit maximal-length sequence x^31 + x^28 + 1"""
    state = seed & 0x7FFFFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & 0x7FFFFFFF
        bits.append(bit)
    return bits


def bench_text(netlist, cycles):
    lines = ["`timescale 1ns/10ps", "module scan_shift_bench;", "  reg clock = 1'b0;",
             f"  always #{PERIOD_NS / 2} clock = !clock;"]

    # shift mode: both clocks from the tester, scan_en and test_mode high, resets released
    for direction, width, name in netlist.ports:
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] {name};")
        elif name.endswith("clk"):
            lines.append(f"  wire {name} = clock;")
        elif name == "scan_in":
            lines.append(f"  reg [{width - 1}:0] scan_in = '0;")
        else:
            held = name in ("scan_en", "test_mode") or name.endswith("rst_n")
            lines.append(f"  wire [{width - 1}:0] {name} = {{{width}{{1'b{int(held)}}}}};")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in netlist.ports)
    lines.append(f"  {netlist.name} dut (\n{connections}\n  );")

    # new bit after the falling edge, output strobed before the rising one
    chain_count = sum(width for _, width, name in netlist.ports if name == "scan_in")
    lines += [f"  reg [{chain_count - 1}:0] stimulus [0:{cycles - 1}];",
              "  integer cycle;",
              "  initial begin",
              "    $readmemb(\"stimulus.mem\", stimulus);",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      @(negedge clock);",
              "      scan_in = stimulus[cycle];",
              f"      #{PERIOD_NS / 4};",
              "      $display(\"OUT %0d %b\", cycle, scan_out);",
              "    end",
              "    $finish;",
              "  end",
              "endmodule"]
    return "\n".join(lines) + "\n"


def timed(command, log, cwd=None, timeout=None):
    """Run under GNU time: return code, wall seconds and peak resident MB of the largest process"""
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["/usr/bin/time", "-v"] + command, cwd=cwd, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log}")
    seconds = time.monotonic() - start
    peak = re.search(r"Maximum resident set size \(kbytes\): (\d+)", open(log).read())
    return result.returncode, seconds, int(peak.group(1)) / 1024 if peak else None


def measured_latency(sent, runs, length, inverting):
    """Latency and polarity that explain every run's output, the traced pair first"""
    cycles = len(sent)
    candidates = [(length, inverting)] + [(lag, flip) for lag in range(cycles - WINDOW + 1) for flip in (0, 1)]
    for lag, flip in candidates:
        if lag > cycles - WINDOW:
            continue
        if all(seen[cycle] == str(sent[cycle - lag] ^ flip) for seen in runs for cycle in range(lag, cycles)):
            return lag, flip
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                        help="a hardened block, bound to its own netlist")
    parser.add_argument("--sed", action="append", default=[], metavar="[NAME=]SCRIPT",
                        help="run on a copy of the netlist, or of block NAME, edited by this sed script")
    parser.add_argument("--chains", type=int, help="scan chains that the level must have")
    parser.add_argument("--expect-broken", action="store_true",
                        help="pass only when the simulation runs and at least one chain fails to flush")
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds for the build and for each run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    for tool in ("verilator", "sed"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            fail(f"no {tool} on the path")

    # netlists, with any edits on copies
    paths = {"": arguments.netlist}
    for entry in arguments.block:
        name, path = entry.split("=", 1)
        paths[name] = path
    for path in paths.values():
        if not os.path.exists(path):
            fail(f"no netlist {path}")
    for entry in arguments.sed:
        name, script = entry.split("=", 1) if "=" in entry else ("", entry)
        if name not in paths:
            fail(f"--sed names {name}, which is not a --block")
        paths[name] = edited_copy(paths[name], script, out, name or "level")

    # structural trace of each block, then of the level through them
    started = time.monotonic()
    blocks = {}
    block_problems = []
    for name, path in paths.items():
        if not name:
            continue
        block = Netlist(path, {})
        if block.name != name:
            fail(f"{path} holds module {block.name}, not {name}")
        chains, flop_count, unchained = trace_chains(block, {})
        blocks[name] = {"ports": block.ports, "chains": chains, "flops": flop_count,
                        "masters": {master for master, _ in block.instances.values()}}
        for chain in chains:
            if chain["error"]:
                block_problems.append(f"{name} chain {chain['index']} is broken: {chain['error']}")
        if unchained:
            block_problems.append(f"{name} has {len(unchained)} flops off every chain ({' '.join(unchained[:3])})")
    netlist = Netlist(paths[""], blocks)
    chains, flop_count, unchained = trace_chains(netlist, blocks)
    trace_seconds = time.monotonic() - started
    widths = {name: width for _, width, name in netlist.ports if name in ("scan_in", "scan_out")}
    if not chains:
        fail(f"{netlist.name} has no scan_in port")
    if widths.get("scan_out") != len(chains):
        fail(f"{netlist.name} has {len(chains)} scan inputs and {widths.get('scan_out', 0)} scan outputs")
    if arguments.chains and len(chains) != arguments.chains:
        fail(f"{netlist.name} has {len(chains)} chains, not {arguments.chains}")

    # every chain of every block instance on exactly one chain of the level
    block_chains = set()
    block_flops = 0
    for instance, (master, _) in netlist.instances.items():
        if master in blocks:
            block_chains |= {f"{instance}:{chain['index']}" for chain in blocks[master]["chains"]}
            block_flops += blocks[master]["flops"]
    visited = {element for chain in chains for element in chain["blocks"]}
    missed_block_chains = sorted(block_chains - visited)
    for chain in chains:
        for element in chain["blocks"]:
            instance, index = element.split(":")
            inner = blocks[netlist.instances[instance][0]]["chains"][int(index)]
            if inner["error"] and not chain["error"]:
                chain["error"] = f"runs through broken {element}"
    json.dump({"ports": netlist.ports, "chains": chains}, open(os.path.join(out, "chains.json"), "w"), indent=1)

    # stimulus: each chain its own sequence, long enough to pass through the longest chain twice
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + WINDOW
    sent = [pseudo_random(0x5A5A5A5 * (chain["index"] + 1) + 17, cycles) for chain in chains]
    with open(os.path.join(out, "stimulus.mem"), "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(sent[index][cycle]) for index in reversed(range(len(chains)))) + "\n")
    bench = os.path.join(out, "scan_shift_bench.sv")
    open(bench, "w").write(bench_text(netlist, cycles))

    # a model for every master
    library, models = cell_library(out)
    sources = [bench, library] + [os.path.join(ROOT, model) for model in OWN_MODELS]
    for model in OWN_MODELS:
        models |= set(re.findall(r"^module\s+(\w+)", open(os.path.join(ROOT, model)).read(), re.M))
    masters = {master for master, _ in netlist.instances.values()}
    for block in blocks.values():
        masters |= block["masters"]
    missing = sorted(masters - models - set(blocks) - {"ASSIGN"})
    if missing:
        fail(f"no model for {' '.join(missing[:8])}")

    # build
    sources += [os.path.abspath(path) for path in paths.values()]
    build = os.path.join(out, "obj_dir")
    shutil.rmtree(build, ignore_errors=True)
    # -O1 halves the C++ build against the default -Os and costs a third more run time; the
    # settling code runs once, so it is built without optimization
    command = ["verilator", "--binary", "--timing", "-j", str(BUILD_JOBS), "--threads", "1",
               "--output-groups", str(4 * BUILD_JOBS), "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_SLOW=-O0",
               "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "--top-module", "scan_shift_bench", "--Mdir", build, "-o", "scan_shift_bench"] + sources
    code, build_seconds, build_peak = timed(command, os.path.join(out, "build.log"), timeout=arguments.timeout)
    binary = os.path.join(build, "scan_shift_bench")
    if code != 0 or not os.path.exists(binary):
        print(open(os.path.join(out, "build.log")).read()[-3000:])
        fail(f"verilator could not build the bench, see {out}/build.log")

    # two runs side by side from different random start states: a bit that differs is unknown
    logs = [os.path.join(out, f"simulation_{seed}.log") for seed in SEEDS]
    with concurrent.futures.ThreadPoolExecutor(len(SEEDS)) as pool:
        started_runs = [pool.submit(timed, [binary, "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], log, out,
                                    arguments.timeout) for seed, log in zip(SEEDS, logs)]
        finished = [run.result() for run in started_runs]
    outputs = []
    for seed, log, (code, _, _) in zip(SEEDS, logs, finished):
        seen = re.findall(r"^OUT \d+ ([01]+)$", open(log).read(), re.M)
        if code != 0 or len(seen) != cycles:
            fail(f"run with seed {seed} gave {len(seen)} of {cycles} cycles, see {log}")
        outputs.append(seen)
    run_seconds = [seconds for _, seconds, _ in finished]
    run_peak = max(peak or 0 for _, _, peak in finished)

    # each chain against its traced length and polarity
    flush_misses = 0
    results = []
    for chain, bits in zip(chains, sent):
        index = chain["index"]
        runs = [[word[::-1][index] for word in seen] for seen in outputs]
        found = measured_latency(bits, runs, chain["length"], chain["inverting"])
        start = found[0] if found else min(chain["length"], cycles)
        unknown = sum(runs[0][cycle] != runs[1][cycle] for cycle in range(start, cycles))
        polarity = "inverting" if chain["inverting"] else "non-inverting"
        line = f"chain {index}: {chain['length']} flops traced, {chain['latches']} lockup latches, {polarity}"
        if chain["blocks"]:
            line += f", through {' '.join(chain['blocks'])}"
        problems = []
        if chain["error"]:
            problems.append(f"trace: {chain['error']}")
        if found is None:
            problems.append("no shift latency fits its output")
        elif found != (chain["length"], chain["inverting"]):
            problems.append(f"shifts as {found[0]} flops, {'inverting' if found[1] else 'non-inverting'}")
        if unknown:
            problems.append(f"{unknown} output bits depend on the start state")
        if found != (chain["length"], chain["inverting"]) or unknown:
            flush_misses += 1
        line += ": " + ("; ".join(problems) if problems else f"flushes in {found[0]} cycles")
        print(line)
        results.append({"index": index, "traced": chain["length"], "inverting": chain["inverting"],
                        "measured": found[0] if found else None, "unknown_bits": unknown, "problems": problems})

    on_chains = sum(chain["length"] for chain in chains)
    total_flops = flop_count + block_flops
    summary = {"netlist": os.path.abspath(paths[""]),
               "blocks": {name: os.path.abspath(path) for name, path in paths.items() if name},
               "chains": results, "shift_cycles": cycles, "scan_flops_on_chains": on_chains,
               "flops": total_flops, "trace_seconds": round(trace_seconds, 1),
               "build_seconds": round(build_seconds, 1), "build_peak_mb": build_peak,
               "run_seconds": [round(seconds, 1) for seconds in run_seconds], "run_peak_mb": run_peak}
    json.dump(summary, open(os.path.join(out, "result.json"), "w"), indent=1)
    print(f"shift cycles {cycles}, build {build_seconds:.0f} s at {build_peak or 0:.0f} MB peak, "
          f"runs {' '.join(f'{seconds:.1f}' for seconds in run_seconds)} s at {run_peak or 0:.0f} MB")

    problems = list(block_problems)
    if unchained:
        problems.append(f"{len(unchained)} flops of {netlist.name} off every chain ({' '.join(unchained[:3])})")
    if missed_block_chains:
        problems.append(f"block chains on no chain of {netlist.name}: {' '.join(missed_block_chains[:8])}")
    if flush_misses:
        problems.append(f"{flush_misses} of {len(chains)} chains do not flush as traced")
    figure = (f"{len(chains) - flush_misses} of {len(chains)} chains flush, "
              f"{on_chains} of {total_flops} flops on chains")
    if arguments.expect_broken:
        if not flush_misses:
            fail(f"the edited netlist flushes ({figure}), but its edit must break a chain")
        print(f"scan_shift_flat PASS: the edited netlist fails to flush as it must ({figure})")
        return
    if problems:
        for problem in problems:
            print(problem)
        fail(figure)
    print(f"scan_shift_flat PASS: {figure}")


if __name__ == "__main__":
    main()
