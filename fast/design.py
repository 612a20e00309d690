import json
import sys

revb, output, *rest = sys.argv[1:]
files, sdc = rest[:-1], rest[-1]
design = json.load(open(revb))
design["files"] = files
for clock in design["clocks"]:
    if clock["port"] == "clk":
        clock["period_ns"] = 11.111
        clock["target_ns"] = 11.111
design["bench"]["plusargs"] = [f"{run} +period_ns=11.111" for run in design["bench"]["plusargs"]]
design["flow"] = {"config": "fast/config.mk", "sdc": [sdc]}
with open(output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
