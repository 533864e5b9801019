#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CHAINS = 16
CYCLES = 1000
WINDOW = 200
SECONDS = 600

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("chains")
parser.add_argument("out")
parser.add_argument("--edit", help="openroad script run on the database before the netlist is written")
args = parser.parse_args()


def fail(message):
    print(f"FAIL scan: {message}")
    sys.exit(1)


def describe(delay, inverted):
    return f"{delay} cycles, {'inverted' if inverted else 'not inverted'}"


def run(command, log, seconds):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=seconds)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran over {seconds} s, see {log}")
    if result.returncode:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


for tool in ("openroad", "iverilog", "vvp"):
    if not shutil.which(tool):
        fail(f"{tool} not found")
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
for path in (args.database, args.chains, kit, args.edit):
    if path and not os.path.exists(path):
        fail(f"{path} not found")
os.makedirs(args.out, exist_ok=True)

# expected delay and polarity of each chain
flops = {}
with open(args.chains) as stream:
    for number, line in enumerate(stream, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{args.chains}:{number}: cannot parse '{line.strip()}'")
        chain = int(fields[0])
        if not 0 <= chain < CHAINS:
            fail(f"{args.chains}:{number}: no chain {chain}")
        master = fields[3]
        if master.startswith("SDF"):
            flops[chain] = flops.get(chain, 0) + 1
        elif not re.match(r"(DLL|DHL)x", master):
            fail(f"{args.chains}:{number}: {master} is neither a scan flop nor a lockup latch")
if sorted(flops) != list(range(CHAINS)):
    fail(f"{args.chains} lists chains {sorted(flops)}, not 0 to {CHAINS - 1}")
if max(flops.values()) + WINDOW > CYCLES:
    fail(f"a chain of {max(flops.values())} flops is too long for {CYCLES} cycles")

# netlist without the tap cells
netlist = os.path.join(args.out, "netlist.v")
script = os.path.join(args.out, "write_netlist.tcl")
with open(script, "w") as stream:
    stream.write(f"read_db {args.database}\n")
    if args.edit:
        stream.write(f"set chain_file {args.chains}\n")
        stream.write(f"source {args.edit}\n")
    stream.write(f"write_verilog -remove_cells {{TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}} {netlist}\n")
started = time.time()
run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script], os.path.join(args.out, "write_netlist.log"), 300)

# the kit has models for RVT only: copies under the LVT and SLVT names
cells = os.path.join(args.out, "cells.v")
with open(cells, "w") as stream:
    stream.write("// written by scripts/scan_shift.py from the kit's RVT models\n")
    for name in sorted(os.listdir(kit)):
        if not name.startswith("asap7sc7p5t_"):
            continue
        text = open(os.path.join(kit, name)).read()
        for threshold in ("R", "L", "SL"):
            stream.write(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{threshold} "))
            stream.write("\n")

# simulation
macros = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "macros")
models = sorted(os.path.join(macros, name) for name in os.listdir(macros) if name.endswith(".v"))
testbench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan_shift_tb.v")
program = os.path.join(args.out, "scan_shift.vvp")
run(["iverilog", "-g2005", "-o", program, f"-Pscan_shift_tb.CYCLES={CYCLES}", "-s", "scan_shift_tb",
     testbench, netlist, cells, *models], os.path.join(args.out, "compile.log"), 600)
log = os.path.join(args.out, "simulation.log")
run(["vvp", "-n", program], log, SECONDS)
elapsed = time.time() - started

inputs = []
outputs = []
finished = False
with open(log) as stream:
    for line in stream:
        if line.startswith("SHIFT END"):
            finished = True
        elif line.startswith("SHIFT "):
            fields = line.split()
            if len(fields) != 4 or int(fields[1]) != len(inputs) or len(fields[2]) != CHAINS or len(fields[3]) != CHAINS:
                fail(f"{log}: cannot parse '{line.strip()}'")
            inputs.append(fields[2][::-1])
            outputs.append(fields[3][::-1])
if not finished or len(inputs) != CYCLES:
    fail(f"{log}: the simulation stopped after {len(inputs)} of {CYCLES} cycles")

# Each chain's delay is the one lag at which every later output bit follows the input, all
# inverted or all not. Random bits make any other lag fail within a few cycles.
failed = False
for chain in range(CHAINS):
    sent = [inputs[cycle][chain] for cycle in range(CYCLES)]
    seen = [outputs[cycle][chain] for cycle in range(CYCLES)]
    found = None
    for lag in range(1, CYCLES - WINDOW + 1):
        if all(seen[cycle] == sent[cycle - lag] for cycle in range(lag, CYCLES)):
            found = (lag, False)
            break
        if all(seen[cycle] in "01" and seen[cycle] != sent[cycle - lag] for cycle in range(lag, CYCLES)):
            found = (lag, True)
            break
    expected = (flops[chain], flops[chain] % 2 == 1)
    if found is None:
        unknown = sum(bit not in "01" for bit in seen[expected[0]:])
        problem = f"scan_out[{chain}] follows scan_in[{chain}] at no delay"
        if unknown:
            problem += f" ({unknown} unknown bits after cycle {expected[0]})"
        print(f"FAIL chain {chain}: {problem}; expected {describe(*expected)}")
        failed = True
    elif found != expected:
        print(f"FAIL chain {chain}: {describe(*found)}; expected {describe(*expected)}")
        failed = True
    else:
        print(f"PASS chain {chain}: {describe(*found)}")

print(f"scan: {CHAINS} chains, {CYCLES} shift cycles in {elapsed:.0f} s")
sys.exit(1 if failed else 0)
