# Scan shift check on a stitched netlist

import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
CLOCKS = ["core_clk", "lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk", "spi_clk"]
CHAIN_CLOCKS = ["core_clk"] * 3 + ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk", "spi_clk"]
EXTRA_BITS = 512
SIM_SECONDS = 240
TOTAL_SECONDS = 290
SIMULATOR = os.path.normpath(os.path.join(HERE, "..", "..", "tools", "scan_sim.sh"))
STARTED = time.time()


def fail(message):
    print(f"scan: {message}")
    print("scan: FAIL")
    sys.exit(1)


def run(command, log_path, seconds):
    seconds = min(seconds, TOTAL_SECONDS - (time.time() - STARTED))
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{command[0]} timed out after {seconds:.0f} s, see {log_path}")
    if status != 0:
        fail(f"{command[0]} exited with {status}, see {log_path}")


# Read the chain lengths that the stitching step printed
def stitched_chains(log_path):
    chains = {}
    for line in open(log_path):
        full = re.match(r"Stitch: chain (\d+) on (\S+) holds (\d+) flops", line)
        empty = re.match(r"Stitch: chain (\d+) on (\S+) has no flops", line)
        if full:
            chains[int(full.group(1))] = (full.group(2), int(full.group(3)))
        elif empty:
            chains[int(empty.group(1))] = (empty.group(2), 0)
    return chains


# Count the scan flops and the plain flops that the netlist instantiates
def count_flops(netlist):
    scan = 0
    plain = 0
    for line in open(netlist):
        cell = re.match(r"\s*(sg13g2_s?df\w+)\s", line)
        if cell and cell.group(1).startswith("sg13g2_sdf"):
            scan += 1
        elif cell:
            plain += 1
    return scan, plain


# List the kit's cell models, the bond pad, the netlist and the bench for the simulator
def source_list(netlist, build_dir):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sources = [
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        f"{kit}/sg13g2_io/verilog/sg13g2_io.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        os.path.join(HERE, "bond_pad.v"),
        netlist,
        os.path.join(HERE, "scan_tb.sv"),
    ]
    for path in sources:
        if not os.path.isfile(path):
            fail(f"missing source {path}")
    files = os.path.join(build_dir, "files.f")
    with open(files, "w") as file:
        file.writelines(path + "\n" for path in sources)
    return files


# Shift random bits through every run of the plan in one simulation and read back what leaves
def shift(files, build_dir, runs, cycles):
    words = []
    plan = os.path.join(build_dir, "plan.txt")
    with open(plan, "w") as file:
        for seed, ((_, running), count) in enumerate(zip(runs, cycles), 1):
            generator = random.Random(seed)
            words.append([generator.getrandbits(8) for _ in range(count)])
            mask = "".join("1" if clock in running else "0" for clock in reversed(CLOCKS))
            file.write(f"{mask} {count}\n")
    patterns = os.path.join(build_dir, "patterns.txt")
    with open(patterns, "w") as file:
        file.writelines(f"{word:08b}\n" for run_words in words for word in run_words)
    leaving = os.path.join(build_dir, "out.txt")
    if os.path.exists(leaving):
        os.remove(leaving)

    print(f"scan: simulating {sum(cycles)} cycles in four states, log in {build_dir}/sim.log")
    started = time.time()
    run([SIMULATOR, files, "1", f"+plan={plan}", f"+patterns={patterns}", f"+out={leaving}"],
        os.path.join(build_dir, "sim.log"), SIM_SECONDS)
    print(f"scan: simulated in {time.time() - started:.0f} s")
    if not os.path.exists(leaving):
        fail("the bench wrote no output")
    lines = [line.strip() for line in open(leaving)]
    if len(lines) != sum(cycles) or any(len(line) != 8 for line in lines):
        fail(f"the bench wrote {len(lines)} lines of 8 bits for {sum(cycles)} cycles")
    outputs = []
    for count in cycles:
        outputs.append(lines[:count])
        lines = lines[count:]
    return words, outputs


# Compare each chain's output with its input delayed by the chain's length
def judge(name, chains, running, words, outputs):
    misses = 0
    cycles = len(words)
    held = []
    for chain, (clock, length) in sorted(chains.items()):
        sent = [str((word >> chain) & 1) for word in words]
        seen = [line[7 - chain] for line in outputs]
        if clock not in running:
            if len(set(seen)) == 1 and seen[0] in "01":
                held.append(str(chain))
            elif len(set(seen)) == 1:
                print(f"scan: {name}: chain {chain} ({clock}) held an unknown output ({seen[0]}) with its clock stopped")
                misses += 1
            else:
                print(f"scan: {name}: chain {chain} ({clock}) changed its output with its clock stopped")
                misses += 1
            continue
        if length == 0:
            good = all(bit == "0" for bit in seen)
        else:
            good = seen[length:] == sent[:cycles - length]
        if good:
            print(f"scan: {name}: chain {chain} ({clock}) returned {cycles - length} bits after {length} cycles")
            continue
        found = [lag for lag in range(1, cycles - 64) if seen[lag:] == sent[:cycles - lag]]
        actual = f"came out after {found[0]} cycles" if found else "never came out"
        errors = sum(a != b for a, b in zip(seen[length:], sent))
        unknown = sum(bit not in "01" for bit in seen[length:])
        print(f"scan: {name}: chain {chain} ({clock}) expected {length} flops, the pattern {actual}, "
              f"{errors} bits differ at the expected delay, {unknown} of them unknown")
        misses += 1
    if held:
        print(f"scan: {name}: chains {' '.join(held)} held their outputs with their clocks stopped")
    return misses


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--build", required=True)
    args = parser.parse_args()

    if not os.access(SIMULATOR, os.X_OK):
        fail(f"missing simulator hook {SIMULATOR}")
    for path in (args.netlist, args.stitch_log):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if os.path.getmtime(args.netlist) < os.path.getmtime(args.stitch_log):
        fail(f"{args.netlist} is older than {args.stitch_log}, so they come from different runs")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)

    # Take the flow's chains and their clocks
    chains = stitched_chains(args.stitch_log)
    if sorted(chains) != list(range(8)):
        fail(f"{args.stitch_log} reports chains {sorted(chains)}, not 0 to 7")
    for chain, (clock, length) in sorted(chains.items()):
        if clock != CHAIN_CLOCKS[chain]:
            fail(f"chain {chain} is on {clock}, not {CHAIN_CLOCKS[chain]}")
        print(f"scan: chain {chain} on {clock} holds {length} flops by the stitching log")

    # Confirm that every flop is a scan flop on some chain
    scan, plain = count_flops(args.netlist)
    stitched = sum(length for clock, length in chains.values())
    print(f"scan: the netlist holds {scan} scan flops and {plain} plain flops, the chains {stitched}")
    if plain or scan != stitched:
        fail("the chains do not hold every flop of the netlist")

    files = source_list(os.path.abspath(args.netlist), args.build)

    # Shift with every clock, then with each clock alone
    runs = [("all", CLOCKS)] + [(clock, [clock]) for clock in CLOCKS]
    cycles = []
    for name, running in runs:
        longest = max(length for clock, length in chains.values() if clock in running)
        cycles.append(longest + EXTRA_BITS)
        print(f"scan: {name}: shifting {cycles[-1]} cycles with {' '.join(running)} running")
    words, outputs = shift(files, args.build, runs, cycles)

    misses = 0
    for (name, running), run_words, run_outputs in zip(runs, words, outputs):
        misses += judge(name, chains, running, run_words, run_outputs)

    if misses:
        fail(f"{misses} chain checks missed")
    print("scan: PASS")


if __name__ == "__main__":
    main()
