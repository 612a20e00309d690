"""Power breakdown of one sign-off run, for the low-power revision's plan and run record.

Reads a sign-off run's folder: report.json (the power check's figures), power/instances.tsv
(the power of every leaf instance on the workload) and activity/activity.tcl (each pin's
toggle rate and share of time high, from the workload's own simulation). Prints:
  - sign-off's figures: total, internal, switching, leakage, clock, sequential,
    combinational and macro power;
  - each memory instance: its power in the instance table, and the share of the run in
    which its port 0 and port 1 are selected (csb low) and its clk0 and clk1 toggle rates;
  - the instance table summed by class (memory, clock network, flop, combinational,
    physical) and by unit;
  - the flops of each lane summed by register, and the lanes' stage registers (operands,
    multiplier, leak, A and R) in total.

Usage: python3 scripts/power_breakdown.py [--lanes N] [--memories M] SIGNOFF_RUN_DIR
N is 3 by default and 2 for the two-lane derivative. M is 3N + 1 by default, and N + 1 for
the merged-memory derivative, whose lanes hold one memory each. Every section must be
found, and the instance table must hold exactly N lanes and M memories, or the script fails.
"""

import json
import re
import sys
from collections import defaultdict

args = sys.argv[1:]
LANES = 3
MEMORIES = None
while args[:1] in (["--lanes"], ["--memories"]) and len(args) >= 3:
    if args[0] == "--lanes":
        LANES = int(args[1])
    else:
        MEMORIES = int(args[1])
    args = args[2:]
if len(args) != 1:
    sys.exit("usage: python3 scripts/power_breakdown.py [--lanes N] [--memories M] SIGNOFF_RUN_DIR")
if MEMORIES is None:
    MEMORIES = 3 * LANES + 1
run = args[0]
report = json.load(open(f"{run}/report.json"))
figures = report["figures"]
NAMES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
         "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
missing = [name for name in NAMES if name not in figures]
if missing:
    sys.exit(f"FAIL: report.json lacks {', '.join(missing)}")
print("SIGN-OFF FIGURES (mW)")
for name in NAMES:
    print(f"  {name:26s} {figures[name]:8.3f}")

# ACTIVITY
activity = {}
pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
for line in open(f"{run}/activity/activity.tcl"):
    match = pattern.match(line)
    if match:
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
if not activity:
    sys.exit("FAIL: no activity lines read")

# INSTANCES
rows = []
with open(f"{run}/power/instances.tsv") as table:
    header = table.readline().rstrip("\n").split("\t")
    if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
        sys.exit(f"FAIL: unexpected instance table header {header}")
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(header):
            sys.exit(f"FAIL: unparsed instance line {line!r}")
        rows.append((fields[0], fields[1], *map(float, fields[2:])))
if not rows:
    sys.exit("FAIL: empty instance table")


def kind(name, cell):
    if "sram" in cell:
        return "memory"
    if re.search(r"__(s?dfx|s?dfr|s?dfs|edf|dlx)", cell):
        return "flop"
    if re.search(r"__(clkbuf|clkinv|s?dlclkp|clkdly)", cell) or name.startswith(("clkbuf", "clkload", "clk_trunk")):
        return "clock network"
    if re.search(r"__(tap|decap|fill|diode)", cell):
        return "physical"
    return "combinational"


total = sum(row[-1] for row in rows)
print(f"\nINSTANCE TABLE: {len(rows)} instances, {total * 1e3:.3f} mW")
by_kind = defaultdict(float)
by_unit = defaultdict(float)
for name, cell, *_, power in rows:
    by_kind[kind(name, cell)] += power
    match = re.match(r"(u_lane\[\d+\]|u_[a-z_]+)\.", name)
    by_unit[(match.group(1) if match else "top level", kind(name, cell))] += power
for key in sorted(by_kind):
    print(f"  {key:26s} {by_kind[key] * 1e3:8.3f}")
print("\nBY UNIT AND CLASS (mW; combinational cells carry top-level names after synthesis)")
for (unit, what), power in sorted(by_unit.items()):
    if power * 1e3 >= 0.001:
        print(f"  {unit:20s} {what:16s} {power * 1e3:8.3f}")

# MEMORIES
print("\nMEMORIES: instance power (mW), share of the run selected on each port, clock toggles per second")
memories = [row for row in rows if "sram" in row[1]]
lane_rows = sorted({match.group(1) for match in (re.match(r"(u_lane\[\d+\])\.", row[0]) for row in rows) if match})
if lane_rows != [f"u_lane[{lane}]" for lane in range(LANES)]:
    sys.exit(f"FAIL: lanes {', '.join(lane_rows)} in the instance table, not lanes 0 to {LANES - 1}")
if len(memories) != MEMORIES:
    sys.exit(f"FAIL: {len(memories)} memories in the instance table, not {MEMORIES}")
memory_sum = 0.0
for name, cell, internal, switching, leakage, power in sorted(memories):
    pins = {}
    for pin in ("csb0", "csb1", "clk0", "clk1"):
        key = f"{name}.{pin}"
        if key not in activity:
            sys.exit(f"FAIL: no activity for {key}")
        pins[pin] = activity[key]
    memory_sum += power
    print(f"  {name:30s} {power * 1e3:7.3f}  port0 {1 - pins['csb0'][1]:6.1%}  port1 {1 - pins['csb1'][1]:6.1%}"
          f"  clk0 {pins['clk0'][0]:.4g}  clk1 {pins['clk1'][0]:.4g}")
print(f"  {'sum':30s} {memory_sum * 1e3:7.3f}")

# LANE REGISTERS
print("\nLANE FLOPS BY REGISTER (mW)")
lane_registers = defaultdict(lambda: [0, 0.0])
for name, cell, *_, power in rows:
    if name.startswith("u_lane[") and kind(name, cell) == "flop":
        register = re.sub(r"\$.*$", "", name)
        register = re.sub(r"(\[\d+\])+$", "", register)
        register = re.sub(r"^u_lane\[\d+\]\.", "u_lane[*].", register)
        lane_registers[register][0] += 1
        lane_registers[register][1] += power
stage = [0, 0.0]
for register, (count, power) in sorted(lane_registers.items(), key=lambda item: -item[1][1]):
    if ".read_data" in register:
        role = "memory read data"
    elif re.search(r"\.(partial_|host_|issue_delay|read_delay)", register):
        role = "gated or control"
    else:
        role = "stage register"
        stage[0] += count
        stage[1] += power
    print(f"  {register:36s} {count:4d} {power * 1e3:7.3f}  {role}")
print(f"  stage registers of the {LANES} lanes      {stage[0]:4d} {stage[1] * 1e3:7.3f}")
